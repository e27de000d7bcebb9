`timescale 1ns / 1ps

module ldpc_decoder_tb;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] DECODED_ADDRESS = 12'h00C;
  localparam logic [11:0] FAILED_ADDRESS = 12'h010;
  localparam logic [11:0] LAST_RESULT_ADDRESS = 12'h014;
  localparam logic [11:0] BRIDGE_ADDRESS = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0002;
  localparam logic [31:0] CONFIG_FIELDS = 32'h0000_0073;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_0377;
  localparam logic [31:0] ALL_BITS = 32'hFFFF_FFFF;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // INSTRUCTIONS
  localparam logic [31:0] INSTR_EDGE = 32'h0000_000B;
  localparam logic [31:0] INSTR_START = 32'h0000_100B;
  localparam logic [31:0] INSTR_FINISH = 32'h0000_200B;
  localparam logic [31:0] INSTR_UNUSED = 32'h0000_500B;
  localparam logic [31:0] RESULT_NOT_OPEN = 32'h4000_0000;

  // BUFFER STATES
  localparam int FREE = 0;
  localparam int LOADING = 1;
  localparam int FULL = 2;
  localparam int DECODING = 3;
  localparam int DECODED = 4;
  localparam int UNLOADING = 5;

  // LIMITS
  localparam int MAX_BEATS = 16384;
  localparam int MAX_LINES = 32768;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_CODEWORDS = 256;
  localparam int UNLIMITED = 1 << 30;
  localparam int AHB_WAIT_LIMIT = 200;
  localparam int STEP_LIMIT = 20000;    // dec_clk cycles for one step of a run
  localparam int STALL_LIMIT = 20000;   // dec_clk cycles without a transfer while one is owed
  localparam int START_HOLD_CYCLES = 400;
  localparam int START_FOLLOWERS = 2;   // instructions the port takes behind a waiting START
  localparam int UNLOAD_HOLD_CYCLES = 300;
  localparam int RESULT_HOLD_CYCLES = 100;
  localparam int FINISH_FOLLOWERS = 3;  // instructions the port takes behind a waiting FINISH
  localparam int UNUSED_TAKE_CYCLES = 4;   // offer to transfer of an unused code, queue empty
  localparam int RATE_MARGIN = 8;       // dec_clk cycles a codeword over the model's issue count
  localparam real HCLK_PERIOD = 20.0;
  localparam real SLOW_DEC_PERIOD = 25.0;
  localparam real SHORT_RESET = 2.0;
  localparam real H_RELEASE_DELAY = 1.0;   // hresetn rises this long after an hclk edge
  localparam longint HCLK_START_PS = 13700;   // first rising edge, half a period after the 3.7 ns delay
  localparam longint HCLK_PERIOD_PS = 20000;

  // BRIDGE RESET HANDSHAKE
  localparam int OFFLINE_SEEN_CYCLES = 3;    // hclk cycles for the AHB side to see a dec_clk reset
  localparam int CUT_ACCESS_CYCLES = 4;      // hclk cycles for an access cut by dec_rst_n to complete
  localparam int SETTLE_DEC_CYCLES = 8;      // dec_clk cycles of acknowledgement before requests are served
  localparam int H_RESET_BRIDGE_CYCLES = 3;  // hclk cycles of BRIDGE at 1 after hresetn rises
  localparam real BRIDGE_CLEAR_MIN = 200.0;  // BRIDGE reads 0 this long after dec_rst_n rises at the
  localparam real BRIDGE_CLEAR_MAX = 280.0;  // earliest and latest, with dec_clk at 78 MHz and hclk at 50 MHz
  localparam real NOMINAL_DEC_PERIOD = 12.82;
  localparam int BRIDGE_POLL_READS = 24;

  // SCAN MODE
  localparam int RESET_SYNC_EDGES = 2;   // dec_clk edges of the two-flop reset synchronizer
  localparam int PORTS_UP_EDGES = 8;     // dec_clk edges watched for the ports to rise after dec_rst_n

  // CLOCKS AND RESETS
  real dec_period = 12.82;
  logic dec_clk = 1'b0;
  logic hclk = 1'b0;
  logic dec_rst_n = 1'b1;
  logic hresetn = 1'b1;
  realtime h_release_time = 0.0;
  realtime dec_assert_time = 0.0;
  realtime dec_release_time = 0.0;
  bit dec_release_scan = 1'b0;   // scan_mode was high when dec_rst_n last rose
  longint dec_cycle = 0;
  longint watchdog_limit = 300000;

  initial begin
    void'($value$plusargs("period_ns=%f", dec_period));
    forever #(dec_period / 2.0) dec_clk = ~dec_clk;
  end

  // hclk starts 3.7 ns late so that its edges never line up with dec_clk
  initial begin
    #3.7;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge dec_clk) dec_cycle <= dec_cycle + 1;

  always @(negedge dec_rst_n)
    dec_assert_time = $realtime;

  always @(posedge dec_rst_n) begin
    dec_release_time = $realtime;
    dec_release_scan = scan_mode === 1'b1;
  end

  // DEVICE UNDER TEST
  logic iss_valid = 1'b0;
  wire iss_ready;
  logic [31:0] iss_instr = '0;
  logic [31:0] iss_opa = '0;
  logic [31:0] iss_opb = '0;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [31:0] res_data;
  logic llr_valid = 1'b0;
  wire llr_ready;
  logic [55:0] llr_data = '0;
  wire hd_valid;
  logic hd_ready = 1'b0;
  wire [31:0] hd_data;
  wire hd_last;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;
  logic ahb_stall = 1'b0;  // another slave's wait state on the shared hready

  assign ahb_hready = ahb_hreadyout & ~ahb_stall;

  ldpc_decoder dut (
    .dec_clk(dec_clk),
    .dec_rst_n(dec_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_instr(iss_instr),
    .iss_opa(iss_opa),
    .iss_opb(iss_opb),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .hd_valid(hd_valid),
    .hd_ready(hd_ready),
    .hd_data(hd_data),
    .hd_last(hd_last),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ERRORS AND VERDICT
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL: %s (dec_clk cycle %0d, %0.2f ns)", message, dec_cycle, $realtime);
    if (error_count >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  function automatic void give_up(input string message);
    fail(message);
    $display("BENCH FAIL: run abandoned");
    $finish;
  endfunction

  // CASE FILES
  logic [31:0] case_config [16];
  logic [55:0] case_beats [MAX_BEATS];
  logic [95:0] case_program [MAX_LINES];
  logic [32:0] case_words [MAX_WORDS];
  logic [31:0] case_results [MAX_CODEWORDS];
  logic [31:0] case_stops [MAX_CODEWORDS];
  int codeword_line_end [MAX_CODEWORDS];   // program line after the codeword's FINISH
  int codeword_finish_line [MAX_CODEWORDS];
  int codeword_start_line [MAX_CODEWORDS];
  int codeword_word_end [MAX_CODEWORDS];   // word after the codeword's hd_last
  string case_name = "";
  int case_codewords = 0;
  int case_line_count = 0;
  int case_word_count = 0;
  int beats_per_codeword = 1;
  int case_sub_rows = 1;

  function automatic string case_for(input string fallback);
    string name;
    if ($value$plusargs("case=%s", name))
      return name;
    return fallback;
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int funct3_of(input logic [95:0] line);
    return int'(line[64 + 12 +: 3]);
  endfunction

  task automatic load_case(input string name);
    string folder;
    string files [6];
    int lifting;
    int beat_count;
    int result_count;
    int starts;
    int finishes;
    int lasts;

    folder = {"tests/cases/", name, "/"};
    files = '{"config.hex", "llr.hex", "instr.hex", "hd.hex", "result.hex", "codewords.hex"};
    foreach (files[i])
      if (!file_exists({folder, files[i]}))
        give_up({"missing test case file ", folder, files[i]});

    for (int i = 0; i < 16; i++)
      case_config[i] = '0;
    $readmemh({folder, "config.hex"}, case_config);
    case_name = name;
    case_codewords = int'(case_config[1]);
    beat_count = int'(case_config[2]);
    case_line_count = int'(case_config[3]);
    case_word_count = int'(case_config[4]);
    result_count = int'(case_config[5]);
    lifting = int'(case_config[6]);

    // consistency of the case itself
    if (!(lifting inside {27, 54, 81}))
      give_up($sformatf("case %s: lifting factor %0d", name, lifting));
    beats_per_codeword = 3 * lifting;
    case_sub_rows = lifting / 27;
    if (case_codewords < 1 || case_codewords > MAX_CODEWORDS || result_count != case_codewords)
      give_up($sformatf("case %s: %0d codewords and %0d results", name, case_codewords, result_count));
    if (beat_count != case_codewords * beats_per_codeword || beat_count > MAX_BEATS)
      give_up($sformatf("case %s: %0d beats for %0d codewords at Z = %0d", name, beat_count, case_codewords, lifting));
    if (case_line_count < 1 || case_line_count > MAX_LINES || case_word_count < 1 || case_word_count > MAX_WORDS)
      give_up($sformatf("case %s: %0d instructions and %0d words", name, case_line_count, case_word_count));

    $readmemh({folder, "llr.hex"}, case_beats, 0, beat_count - 1);
    $readmemh({folder, "instr.hex"}, case_program, 0, case_line_count - 1);
    $readmemh({folder, "hd.hex"}, case_words, 0, case_word_count - 1);
    $readmemh({folder, "result.hex"}, case_results, 0, case_codewords - 1);
    $readmemh({folder, "codewords.hex"}, case_stops, 0, case_codewords - 1);

    // codeword boundaries in the program and in the hard decisions
    starts = 0;
    finishes = 0;
    for (int i = 0; i < case_line_count; i++) begin
      if (funct3_of(case_program[i]) == 1 && starts < case_codewords) begin
        codeword_start_line[starts] = i;
        starts++;
      end
      if (funct3_of(case_program[i]) == 2 && finishes < case_codewords) begin
        codeword_finish_line[finishes] = i;
        codeword_line_end[finishes] = i + 1;
        finishes++;
      end
    end
    lasts = 0;
    for (int i = 0; i < case_word_count; i++)
      if (case_words[i][32] && lasts < case_codewords) begin
        codeword_word_end[lasts] = i + 1;
        lasts++;
      end
    if (starts != case_codewords || finishes != case_codewords || lasts != case_codewords
        || codeword_word_end[case_codewords - 1] != case_word_count)
      give_up($sformatf("case %s: %0d START, %0d FINISH and %0d last words for %0d codewords",
                        name, starts, finishes, lasts, case_codewords));

    $display("case %s: %0d codewords, Z = %0d, CONFIG 0x%02h, M = %0d, %0d iterations, %0d instructions, %0d words, model %0d cycles a codeword",
             name, case_codewords, lifting, case_config[0], case_config[7], case_config[8], case_line_count,
             case_word_count, case_config[10]);
  endtask

  // STREAMS
  logic [95:0] issue_queue [$];
  logic [55:0] beat_queue [$];
  logic [32:0] word_queue [$];
  int word_codeword [$];
  logic [31:0] result_queue [$];
  int result_codeword [$];

  int issue_taken = 0;
  int issue_limit = 0;
  int issue_gap_percent = 0;
  bit issue_flush = 1'b0;
  int beat_taken = 0;
  int beat_limit = 0;
  int beat_gap_percent = 0;
  bit beat_flush = 1'b0;
  int word_seen = 0;
  int word_budget = UNLIMITED;
  int word_stall_percent = 0;
  int word_stall_shortest = 0;
  int word_stall_longest = 0;
  int word_stall_left = 0;
  int result_seen = 0;
  int result_budget = UNLIMITED;
  int result_stall_percent = 0;
  int result_stall_shortest = 0;
  int result_stall_longest = 0;
  int result_stall_left = 0;
  longint codeword_first_beat [MAX_CODEWORDS];
  longint codeword_last_beat [MAX_CODEWORDS];
  longint last_transfer_cycle = 0;
  longint last_start_cycle = 0;
  longint last_finish_cycle = 0;
  longint last_issue_cycle = 0;
  longint last_offer_cycle = 0;   // a new instruction first put on the port
  longint last_beat_cycle = 0;

  function automatic bit streams_owed();
    return issue_taken < issue_limit || beat_taken < beat_limit
        || (word_seen < word_queue.size() && word_seen < word_budget)
        || (result_seen < result_queue.size() && result_seen < result_budget);
  endfunction

  function automatic bit streams_done();
    return issue_taken == issue_queue.size() && beat_taken == beat_queue.size()
        && word_seen == word_queue.size() && result_seen == result_queue.size();
  endfunction

  // Call only while the ports are idle or dec_clk is in reset, because the flush withdraws
  // any offer still waiting for ready.
  task automatic clear_streams();
    issue_flush = 1'b1;
    beat_flush = 1'b1;
    while (issue_flush || beat_flush)
      @(posedge dec_clk);
    issue_queue.delete();
    beat_queue.delete();
    word_queue.delete();
    word_codeword.delete();
    result_queue.delete();
    result_codeword.delete();
    issue_taken = 0;
    issue_limit = 0;
    issue_gap_percent = 0;
    beat_taken = 0;
    beat_limit = 0;
    beat_gap_percent = 0;
    word_seen = 0;
    word_budget = UNLIMITED;
    word_stall_percent = 0;
    word_stall_left = 0;
    result_seen = 0;
    result_budget = UNLIMITED;
    result_stall_percent = 0;
    result_stall_left = 0;
    last_transfer_cycle = dec_cycle;
  endtask

  task automatic queue_instruction(input logic [31:0] instr, input logic [31:0] opa, input logic [31:0] opb);
    issue_queue.push_back({instr, opa, opb});
  endtask

  task automatic queue_result(input logic [31:0] result);
    result_queue.push_back(result);
    result_codeword.push_back(-1);
  endtask

  // EDGE expanded from the selected sub-row before its first one, wrapping
  function automatic logic [95:0] earlier_first_subrow(input logic [95:0] line);
    int first;
    int candidate;
    first = int'(line[5:4]);
    for (int step = 1; step < case_sub_rows; step++) begin
      candidate = (first + step) % case_sub_rows;
      if (line[candidate])
        line[5:4] = 2'(candidate);
    end
    return line;
  endfunction

  // First codewords of the loaded case, after whatever is queued already. Codeword k decodes in
  // buffer k mod 2 after reset, so a repeat from buffer 1 expects bit 16 of each result inverted.
  task automatic queue_case(input int codewords, input bit from_buffer1 = 1'b0, input bit reordered = 1'b0);
    int first_word;
    for (int i = 0; i < codeword_line_end[codewords - 1]; i++)
      if (reordered && funct3_of(case_program[i]) == 0)
        issue_queue.push_back(earlier_first_subrow(case_program[i]));
      else
        issue_queue.push_back(case_program[i]);
    for (int i = 0; i < codewords * beats_per_codeword; i++)
      beat_queue.push_back(case_beats[i]);
    first_word = 0;
    for (int k = 0; k < codewords; k++) begin
      for (int i = first_word; i < codeword_word_end[k]; i++) begin
        word_queue.push_back(case_words[i]);
        word_codeword.push_back(k);
      end
      first_word = codeword_word_end[k];
      result_queue.push_back(case_results[k] ^ {15'd0, from_buffer1, 16'd0});
      result_codeword.push_back(k);
    end
  endtask

  // Codeword k of the loaded case as codeword n of a sequence, which decodes in buffer n mod 2
  task automatic queue_codeword(input int k, input int n);
    int first_word;
    if (codeword_start_line[k] >= codeword_finish_line[k])
      give_up($sformatf("case %s: FINISH of codeword %0d before its START", case_name, k));
    for (int i = codeword_start_line[k] + 1; i < codeword_finish_line[k]; i++)
      if (funct3_of(case_program[i]) inside {1, 2})
        give_up($sformatf("case %s: program line %0d inside codeword %0d is a START or FINISH", case_name, i, k));
    for (int i = codeword_start_line[k]; i <= codeword_finish_line[k]; i++)
      issue_queue.push_back(case_program[i]);
    for (int i = k * beats_per_codeword; i < (k + 1) * beats_per_codeword; i++)
      beat_queue.push_back(case_beats[i]);
    first_word = k == 0 ? 0 : codeword_word_end[k - 1];
    for (int i = first_word; i < codeword_word_end[k]; i++) begin
      word_queue.push_back(case_words[i]);
      word_codeword.push_back(n);
    end
    result_queue.push_back({case_results[k][31:17], 1'(n % 2), case_results[k][15:0]});
    result_codeword.push_back(n);
  endtask

  // Hard-decision words of codeword k of the case when no EDGE has touched it
  task automatic queue_llr_signs(input int codeword, input int info_columns);
    int bits;
    int value;
    logic [31:0] word;
    bits = info_columns * beats_per_codeword / 3;
    for (int first = 0; first < bits; first += 32) begin
      word = '0;
      for (int b = 0; b < 32 && first + b < bits; b++) begin
        value = codeword * beats_per_codeword * 8 + first + b;
        word[b] = case_beats[value / 8][7 * (value % 8) + 6];
      end
      word_queue.push_back({first + 32 >= bits, word});
      word_codeword.push_back(codeword);
    end
  endtask

  task automatic open_streams();
    issue_limit = issue_queue.size();
    beat_limit = beat_queue.size();
    last_transfer_cycle = dec_cycle;
  endtask

  task automatic wait_streams_done(input int drain_cycles);
    longint started;
    started = dec_cycle;
    while (!streams_done())
      @(posedge dec_clk);
    $display("streams of case %s complete after %0d dec_clk cycles", case_name, dec_cycle - started);

    // drain with both sinks ready, so that an extra output is taken and flagged
    word_stall_percent = 0;
    result_stall_percent = 0;
    word_budget = UNLIMITED;
    result_budget = UNLIMITED;
    repeat (drain_cycles)
      @(posedge dec_clk);
    if (res_valid !== 1'b0 || hd_valid !== 1'b0)
      fail($sformatf("res_valid %b, hd_valid %b after every expected output", res_valid, hd_valid));
  endtask

  task automatic wait_issued(input int lines, input string step);
    int waited = 0;
    while (issue_taken < lines) begin
      @(posedge dec_clk);
      if (++waited > STEP_LIMIT)
        give_up($sformatf("%s: %0d of %0d instructions taken", step, issue_taken, lines));
    end
  endtask

  task automatic wait_beats(input int beats, input string step);
    int waited = 0;
    while (beat_taken < beats) begin
      @(posedge dec_clk);
      if (++waited > STEP_LIMIT)
        give_up($sformatf("%s: %0d of %0d LLR beats taken", step, beat_taken, beats));
    end
  endtask

  task automatic wait_results(input int results, input string step);
    int waited = 0;
    while (result_seen < results) begin
      @(posedge dec_clk);
      if (++waited > STEP_LIMIT)
        give_up($sformatf("%s: %0d of %0d results taken", step, result_seen, results));
    end
  endtask

  task automatic wait_words(input int words, input string step);
    int waited = 0;
    while (word_seen < words) begin
      @(posedge dec_clk);
      if (++waited > STEP_LIMIT)
        give_up($sformatf("%s: %0d of %0d hard-decision words taken", step, word_seen, words));
    end
  endtask

  task automatic wait_result_offered(input string step);
    int waited = 0;
    while (res_valid !== 1'b1) begin
      @(posedge dec_clk);
      if (++waited > STEP_LIMIT)
        give_up({step, ": no result offered"});
    end
  endtask

  // ISSUE DRIVER
  always @(posedge dec_clk) begin
    if (issue_flush) begin
      iss_valid <= 1'b0;
      issue_flush = 1'b0;
    end else begin
      if (iss_valid && iss_ready === 1'b1) begin
        if (iss_instr[14:12] == 3'd1)
          last_start_cycle = dec_cycle;
        if (iss_instr[14:12] == 3'd2)
          last_finish_cycle = dec_cycle;
        last_issue_cycle = dec_cycle;
        issue_taken++;
        last_transfer_cycle = dec_cycle;
      end
      if (!iss_valid || iss_ready === 1'b1) begin
        if (issue_taken < issue_limit && issue_taken < issue_queue.size()
            && $urandom_range(99) >= issue_gap_percent) begin
          iss_valid <= 1'b1;
          {iss_instr, iss_opa, iss_opb} <= issue_queue[issue_taken];
          last_offer_cycle = dec_cycle;
        end else begin
          iss_valid <= 1'b0;
        end
      end
    end
  end

  // LLR DRIVER
  always @(posedge dec_clk) begin
    if (beat_flush) begin
      llr_valid <= 1'b0;
      beat_flush = 1'b0;
    end else begin
      if (llr_valid && llr_ready === 1'b1) begin
        if (beat_taken % beats_per_codeword == 0 && beat_taken / beats_per_codeword < MAX_CODEWORDS)
          codeword_first_beat[beat_taken / beats_per_codeword] = dec_cycle;
        if (beat_taken % beats_per_codeword == beats_per_codeword - 1 && beat_taken / beats_per_codeword < MAX_CODEWORDS)
          codeword_last_beat[beat_taken / beats_per_codeword] = dec_cycle;
        last_beat_cycle = dec_cycle;
        beat_taken++;
        last_transfer_cycle = dec_cycle;
      end
      if (!llr_valid || llr_ready === 1'b1) begin
        if (beat_taken < beat_limit && beat_taken < beat_queue.size()
            && $urandom_range(99) >= beat_gap_percent) begin
          llr_valid <= 1'b1;
          llr_data <= beat_queue[beat_taken];
        end else begin
          llr_valid <= 1'b0;
        end
      end
    end
  end

  // HARD-DECISION SINK
  always @(posedge dec_clk) begin
    if (hd_valid === 1'b1 && hd_ready) begin
      if (word_seen >= word_queue.size())
        fail($sformatf("unexpected hard-decision word %08h (hd_last %b) after %0d expected words",
                       hd_data, hd_last, word_queue.size()));
      else if ({hd_last, hd_data} !== word_queue[word_seen])
        fail($sformatf("hard-decision word %0d (codeword %0d): got %08h hd_last %b, expected %08h hd_last %b",
                       word_seen, word_codeword[word_seen], hd_data, hd_last,
                       word_queue[word_seen][31:0], word_queue[word_seen][32]));
      word_seen++;
      last_transfer_cycle = dec_cycle;
    end
    if (word_stall_left > 0)
      word_stall_left--;
    else if (word_stall_percent > 0 && $urandom_range(99) < word_stall_percent)
      word_stall_left = $urandom_range(word_stall_longest, word_stall_shortest);
    hd_ready <= word_stall_left == 0 && word_seen < word_budget;
  end

  // RESULT SINK
  always @(posedge dec_clk) begin
    if (res_valid === 1'b1 && res_ready) begin
      if (result_seen >= result_queue.size())
        fail($sformatf("unexpected result %08h after %0d expected results", res_data, result_queue.size()));
      else if (res_data !== result_queue[result_seen] && result_codeword[result_seen] < 0)
        fail($sformatf("result %0d (FINISH outside a codeword): got %08h, expected %08h",
                       result_seen, res_data, result_queue[result_seen]));
      else if (res_data !== result_queue[result_seen])
        fail($sformatf("result %0d (codeword %0d): got %08h, expected %08h",
                       result_seen, result_codeword[result_seen], res_data, result_queue[result_seen]));
      else if (result_codeword[result_seen] >= 0)
        $display("codeword %0d: result %08h, model stop at iteration %0d after %0d passes",
                 result_codeword[result_seen], res_data, case_stops[result_codeword[result_seen]][7:0],
                 case_stops[result_codeword[result_seen]][31:16]);
      result_seen++;
      last_transfer_cycle = dec_cycle;
    end
    if (result_stall_left > 0)
      result_stall_left--;
    else if (result_stall_percent > 0 && $urandom_range(99) < result_stall_percent)
      result_stall_left = $urandom_range(result_stall_longest, result_stall_shortest);
    res_ready <= result_stall_left == 0 && result_seen < result_budget;
  end

  // HANDSHAKE RULES ON THE OUTPUTS
  logic result_held = 1'b0;
  logic [31:0] result_held_data = '0;
  logic word_held = 1'b0;
  logic [32:0] word_held_data = '0;

  always @(posedge dec_clk) begin
    if (dec_rst_n !== 1'b1) begin
      result_held <= 1'b0;
      word_held <= 1'b0;
    end else begin
      if (result_held && (res_valid !== 1'b1 || res_data !== result_held_data))
        fail($sformatf("result port: valid %b data %08h while %08h waited for res_ready",
                       res_valid, res_data, result_held_data));
      if (word_held && (hd_valid !== 1'b1 || {hd_last, hd_data} !== word_held_data))
        fail($sformatf("hard-decision port: valid %b data %09h while %09h waited for hd_ready",
                       hd_valid, {hd_last, hd_data}, word_held_data));
      result_held <= res_valid === 1'b1 && res_ready !== 1'b1;
      result_held_data <= res_data;
      word_held <= hd_valid === 1'b1 && hd_ready !== 1'b1;
      word_held_data <= {hd_last, hd_data};
    end
  end

  // PORTS IN RESET
  int edges_since_release = 0;
  realtime dec_up_time = 1.0e12;   // the dec_clk domain leaves reset
  bit dec_pulse_seen = 1'b0;

  function automatic void check_ports_low(input string when);
    if (iss_ready !== 1'b0 || llr_ready !== 1'b0 || res_valid !== 1'b0 || hd_valid !== 1'b0)
      fail($sformatf("%s: iss_ready %b, llr_ready %b, res_valid %b, hd_valid %b", when,
                     iss_ready, llr_ready, res_valid, hd_valid));
  endfunction

  // A pulse shorter than a dec_clk period falls between two edges, so its assertion is noted
  // here and the next edge counts as the first after its release. A release in scan mode bypasses
  // the reset synchronizer, so the domain leaves reset as dec_rst_n rises and the ports are not
  // held low after it.
  always @(negedge dec_rst_n) begin
    dec_pulse_seen = 1'b1;
    dec_up_time = 1.0e12;
  end

  always @(posedge dec_clk) begin
    if (dec_rst_n !== 1'b1)
      check_ports_low("dec_rst_n asserted");
    else if (!dec_release_scan && (dec_pulse_seen || edges_since_release < 2))
      check_ports_low($sformatf("dec_clk edge %0d after the release of dec_rst_n",
                                dec_pulse_seen ? 1 : edges_since_release + 1));
    if (dec_rst_n !== 1'b1)
      dec_up_time = 1.0e12;
    else if (dec_release_scan)
      dec_up_time = dec_release_time;
    else if (!dec_pulse_seen && edges_since_release == 1)
      dec_up_time = $realtime;
    if (dec_rst_n !== 1'b1) begin
      edges_since_release <= 0;
    end else if (dec_pulse_seen) begin
      edges_since_release <= 1;
      dec_pulse_seen = 1'b0;
    end else if (edges_since_release < 2) begin
      edges_since_release <= edges_since_release + 1;
    end
  end

  // WATCHDOG
  always @(posedge dec_clk) begin
    if (dec_cycle >= watchdog_limit)
      give_up($sformatf("watchdog: %0d dec_clk cycles", dec_cycle));
    if (streams_owed() && dec_cycle - last_transfer_cycle > STALL_LIMIT)
      give_up($sformatf("no transfer for %0d cycles: %0d of %0d instructions, %0d of %0d beats, %0d of %0d words, %0d of %0d results",
                        STALL_LIMIT, issue_taken, issue_queue.size(), beat_taken, beat_queue.size(),
                        word_seen, word_queue.size(), result_seen, result_queue.size()));
  end

  // AHB-LITE MASTER
  typedef struct packed {
    logic select;
    logic write;
    logic [1:0] trans;
    logic [2:0] size;
    logic [11:0] address;
    logic [31:0] data;
  } ahb_transfer_t;

  bit ahb_monitor_on = 1'b0;
  bit background_running = 1'b0;
  bit background_active = 1'b0;
  logic [31:0] background_config = '0;
  int ahb_done_count = 0;
  realtime ahb_done_time = 0.0;
  realtime ahb_taken_times [$];   // address phase of each transfer of the last burst

  always @(posedge hclk)
    if (ahb_monitor_on && hresetn === 1'b1 && ahb_hresp !== 1'b0)
      fail($sformatf("ahb_hresp %b, expected OKAY", ahb_hresp));

  function automatic ahb_transfer_t ahb_single(input logic write, input logic [11:0] address,
                                               input logic [31:0] data = '0);
    return '{select: 1'b1, write: write, trans: HTRANS_NONSEQ, size: 3'd2, address: address, data: data};
  endfunction

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_stall = 1'b0;
  endtask

  // Master outputs change 1 ns after the hclk edge. Verilator lets a task that resumes at an
  // edge update its outputs before the design's flip-flops sample that same edge.
  task automatic ahb_edge();
    @(posedge hclk);
    #1;
  endtask

  function automatic bit at_hclk_rise();
    longint picoseconds;
    picoseconds = longint'($realtime * 1000.0);
    return picoseconds >= HCLK_START_PS && (picoseconds - HCLK_START_PS) % HCLK_PERIOD_PS == 0;
  endfunction

  // BRIDGE TIMING
  function automatic longint hclk_edges_until(input realtime moment);
    longint picoseconds;
    picoseconds = longint'(moment * 1000.0);
    if (picoseconds < HCLK_START_PS)
      return 0;
    return (picoseconds - HCLK_START_PS) / HCLK_PERIOD_PS + 1;
  endfunction

  // rising hclk edges after one moment, up to and including another
  function automatic longint hclk_edges_between(input realtime from, input realtime to);
    return hclk_edges_until(to) - hclk_edges_until(from);
  endfunction

  // clocks of the clear window
  function automatic bit bridge_window_applies();
    return dec_period > NOMINAL_DEC_PERIOD - 0.005 && dec_period < NOMINAL_DEC_PERIOD + 0.005;
  endfunction

  function automatic bit is_bridge_read(input ahb_transfer_t transfer);
    return transfer.select && transfer.trans[1] && !transfer.write && transfer.address == BRIDGE_ADDRESS;
  endfunction

  // Judges a BRIDGE read by the time of its address phase. It reads 1 in the first three hclk
  // cycles after hresetn rises, and from the fourth hclk cycle after a dec_rst_n assertion until
  // the handshake can be complete: no earlier than eight dec_clk cycles after the dec_clk domain
  // leaves reset, and at 78 and 50 MHz no earlier than 200 ns after dec_rst_n rises. At those
  // clocks it reads 0 from 280 ns after dec_rst_n rises, outside the three cycles after hresetn.
  // The 200 to 280 ns window counts the reset synchronizer's two edges, so a release in scan
  // mode is held only to the eight dec_clk cycles.
  function automatic void check_bridge_read(input realtime taken, input logic [31:0] value);
    realtime offline_from;
    realtime since_release;
    longint after_h;
    longint after_offline;
    bit window;
    bit released;
    bit in_handshake;
    offline_from = dec_assert_time > h_release_time ? dec_assert_time : h_release_time;
    after_h = hclk_edges_between(h_release_time, taken);
    after_offline = hclk_edges_between(offline_from, taken);
    window = bridge_window_applies() && !dec_release_scan;
    released = dec_release_time > dec_assert_time;
    since_release = taken - dec_release_time;
    in_handshake = !released || taken < dec_up_time + SETTLE_DEC_CYCLES * dec_period
                   || (window && since_release < BRIDGE_CLEAR_MIN);
    if (value !== 32'd0 && value !== 32'd1)
      fail($sformatf("BRIDGE reads %08h at %0.2f ns, only bit 0 is defined", value, taken));
    else if (after_h >= 1 && after_h <= H_RESET_BRIDGE_CYCLES && value !== 32'd1)
      fail($sformatf("BRIDGE reads %08h at %0.2f ns, hclk cycle %0d after hresetn rises", value, taken, after_h));
    else if (dec_assert_time <= taken && after_offline > OFFLINE_SEEN_CYCLES && in_handshake && value !== 32'd1)
      fail($sformatf("BRIDGE reads %08h at %0.2f ns: dec_rst_n fell at %0.2f ns and rose at %0.2f ns, the dec_clk domain left reset at %0.2f ns",
                     value, taken, dec_assert_time, dec_release_time, dec_up_time));
    else if (window && released && since_release > BRIDGE_CLEAR_MAX && after_h > H_RESET_BRIDGE_CYCLES
             && value !== 32'd0)
      fail($sformatf("BRIDGE reads %08h at %0.2f ns, %0.2f ns after dec_rst_n rises (window %0.0f to %0.0f ns), hclk cycle %0d after hresetn rises",
                     value, taken, since_release, BRIDGE_CLEAR_MIN, BRIDGE_CLEAR_MAX, after_h));
  endfunction

  // Transfers are pipelined: the address phase of one overlaps the data phase of the one before.
  task automatic ahb_burst(input ahb_transfer_t transfers [$], output logic [31:0] read_data [$], output int waits [$]);
    int stalled;
    read_data = {};
    waits = {};
    ahb_taken_times = {};
    if (at_hclk_rise())
      #1;
    for (int i = 0; i <= transfers.size(); i++) begin
      if (i < transfers.size()) begin
        ahb_hsel = transfers[i].select;
        ahb_haddr = transfers[i].address;
        ahb_htrans = transfers[i].trans;
        ahb_hwrite = transfers[i].write;
        ahb_hsize = transfers[i].size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_hwrite = 1'b0;
      end
      if (i > 0)
        ahb_hwdata = transfers[i - 1].data;
      stalled = 0;
      @(posedge hclk);
      while (ahb_hready !== 1'b1) begin
        if (++stalled > AHB_WAIT_LIMIT)
          give_up($sformatf("ahb_hreadyout low for %0d hclk cycles at 0x%03h", stalled, ahb_haddr));
        @(posedge hclk);
      end
      if (i < transfers.size())
        ahb_taken_times.push_back($realtime);
      if (i > 0) begin
        read_data.push_back(ahb_hrdata);
        waits.push_back(stalled);
        ahb_done_count++;
        ahb_done_time = $realtime;
        if (is_bridge_read(transfers[i - 1]))
          check_bridge_read(ahb_taken_times[i - 1], ahb_hrdata);
      end
      #1;
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer_t transfers [$];
    logic [31:0] read_data [$];
    int waits [$];
    transfers.push_back(ahb_single(1'b0, address));
    ahb_burst(transfers, read_data, waits);
    data = read_data[0];
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_transfer_t transfers [$];
    logic [31:0] read_data [$];
    int waits [$];
    transfers.push_back(ahb_single(1'b1, address, data));
    ahb_burst(transfers, read_data, waits);
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
  endtask

  // BRIDGE may still read 0 in the first three hclk cycles after dec_rst_n falls, before the
  // AHB side has seen the reset, so polling starts only after them.
  task automatic wait_offline_seen();
    while (hclk_edges_between(dec_assert_time, $realtime) < OFFLINE_SEEN_CYCLES)
      @(posedge hclk);
  endtask

  // Each read is judged by check_bridge_read inside ahb_burst.
  task automatic wait_bridge_clear();
    logic [31:0] data;
    wait_offline_seen();
    for (int i = 0; i < 20; i++) begin
      ahb_read(BRIDGE_ADDRESS, data);
      if (data === 32'd0)
        return;
    end
    fail($sformatf("BRIDGE still reads %08h after 20 reads", data));
  endtask

  // Back-to-back BRIDGE reads from just after the release of dec_rst_n, one address phase per
  // hclk cycle. Gives the time from the release to the address phase of the first read of 0.
  task automatic measure_bridge_clear(input string what, output realtime delay);
    ahb_transfer_t transfers [$];
    logic [31:0] read_data [$];
    int waits [$];
    int first_zero;

    delay = -1.0;
    if (!bridge_window_applies())
      fail($sformatf("%s: dec_clk period %0.3f ns, the BRIDGE clear window is given only for %0.2f ns", what,
                     dec_period, NOMINAL_DEC_PERIOD));
    wait_offline_seen();
    for (int i = 0; i < BRIDGE_POLL_READS; i++)
      transfers.push_back(ahb_single(1'b0, BRIDGE_ADDRESS));
    ahb_burst(transfers, read_data, waits);
    if (dec_rst_n !== 1'b1 || dec_release_time <= dec_assert_time || ahb_taken_times[0] < dec_release_time)
      give_up({what, ": BRIDGE clear timed without a release of dec_rst_n before the reads"});

    first_zero = -1;
    foreach (read_data[i])
      if (first_zero < 0 && read_data[i] === 32'd0)
        first_zero = i;
    if (first_zero < 0) begin
      fail($sformatf("%s: BRIDGE still reads %08h %0.1f ns after dec_rst_n rises", what, read_data[$],
                     ahb_taken_times[$] - dec_release_time));
      return;
    end
    if (first_zero == 0) begin
      fail($sformatf("%s: BRIDGE reads 0 at the first read, %0.1f ns after dec_rst_n rises, so its clear was not timed",
                     what, ahb_taken_times[0] - dec_release_time));
      return;
    end
    foreach (read_data[i])
      if (waits[i] != 0 || (i > first_zero && read_data[i] !== 32'd0))
        fail($sformatf("%s: BRIDGE read %0d reads %08h after %0d wait states, following a read of 0 at read %0d",
                       what, i, read_data[i], waits[i], first_zero));

    delay = ahb_taken_times[first_zero] - dec_release_time;
    $display("%s: BRIDGE reads 0 %0.1f ns after dec_rst_n rises (%0.1f dec_clk cycles), window %0.0f to %0.0f ns",
             what, delay, delay / dec_period, BRIDGE_CLEAR_MIN, BRIDGE_CLEAR_MAX);
    if (delay < BRIDGE_CLEAR_MIN || delay > BRIDGE_CLEAR_MAX)
      fail($sformatf("%s: BRIDGE reads 1 at %0.1f ns and 0 at %0.1f ns after dec_rst_n rises, expected the first 0 in %0.0f to %0.0f ns",
                     what, ahb_taken_times[first_zero - 1] - dec_release_time, delay, BRIDGE_CLEAR_MIN,
                     BRIDGE_CLEAR_MAX));
  endtask

  // While BRIDGE reads 1 an access to a dec_clk register completes without wait states, a read
  // returns 0 and a write is dropped.
  task automatic expect_offline_access(input logic write, input logic [11:0] address, input string what);
    ahb_transfer_t transfers [$];
    logic [31:0] read_data [$];
    int waits [$];
    transfers.push_back(ahb_single(write, address, 32'h0000_0041));
    ahb_burst(transfers, read_data, waits);
    if (waits[0] != 0)
      fail($sformatf("%s: %0d wait states, expected none", what, waits[0]));
    if (!write && read_data[0] !== 32'd0)
      fail($sformatf("%s: 0x%03h reads %08h, expected 0", what, address, read_data[0]));
  endtask

  task automatic set_config(input logic [31:0] value);
    ahb_write(CONFIG_ADDRESS, value);
    ahb_expect(CONFIG_ADDRESS, value, ALL_BITS, "CONFIG read-back");
  endtask

  task automatic expect_counters(input int produced, input string step);
    int decoded;
    int failed;
    decoded = 0;
    failed = 0;
    for (int i = 0; i < produced; i++) begin
      if (result_queue[i][31])
        decoded++;
      else if (!result_queue[i][30])
        failed++;
    end
    ahb_expect(DECODED_ADDRESS, decoded, ALL_BITS, {"DECODED ", step});
    ahb_expect(FAILED_ADDRESS, failed, ALL_BITS, {"FAILED ", step});
    ahb_expect(LAST_RESULT_ADDRESS, produced > 0 ? result_queue[produced - 1] : '0, ALL_BITS, {"LAST_RESULT ", step});
  endtask

  function automatic logic [31:0] status_word(input int buffer0, input int buffer1, input bit open, input bit offered);
    return {22'd0, offered, open, 1'b0, 3'(buffer1), 1'b0, 3'(buffer0)};
  endfunction

  // Buffer 0 is decoded or unloading until the unloader offers its first word, and unloading after.
  task automatic expect_status_unloading(input int buffer1, input bit open, input bit offered, input string step);
    logic [31:0] data;
    bit word_offered;
    word_offered = hd_valid === 1'b1;
    ahb_read(STATUS_ADDRESS, data);
    if ((data & 32'h0000_0370) !== status_word(FREE, buffer1, open, offered)
        || !(data[2:0] == UNLOADING || (!word_offered && data[2:0] == DECODED)))
      fail($sformatf("STATUS %s: %08h, expected buffer 0 %s, buffer 1 %0d, open %b, result offered %b", step, data,
                     word_offered ? "unloading" : "decoded or unloading", buffer1, open, offered));
  endtask

  // RESETS
  task automatic release_hresetn();
    @(posedge hclk);
    #(H_RELEASE_DELAY);
    hresetn = 1'b1;
    h_release_time = $realtime;
  endtask

  task automatic reset_all();
    ahb_idle();
    dec_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3)
      @(posedge hclk);
    release_hresetn();
    ahb_monitor_on = 1'b1;
    repeat (3)
      @(posedge dec_clk);
    #(dec_period * 0.3);
    dec_rst_n = 1'b1;
    wait_bridge_clear();
  endtask

  task automatic pulse_hresetn(input string when);
    @(posedge hclk);
    #7.3;
    hresetn = 1'b0;
    disable fork;
    ahb_idle();
    background_running = 1'b0;
    background_active = 1'b0;
    $display("hresetn asserted %s", when);
    repeat (3)
      @(posedge hclk);
    release_hresetn();
  endtask

  // The address phase is driven as hresetn rises, so the slave samples it at the first hclk edge
  // after the release. ahb_hready is taken just before that edge, as the slave sees it.
  task automatic first_cycle_burst(input ahb_transfer_t transfers [$], output logic [31:0] read_data [$],
                                   output int waits [$], input string what);
    logic ready;
    if (hresetn !== 1'b1 || $realtime != h_release_time)
      give_up({what, ": address phase not driven as hresetn rises"});
    fork
      ahb_burst(transfers, read_data, waits);
      begin
        #(HCLK_PERIOD - 2.0 * H_RELEASE_DELAY);
        ready = ahb_hready;
      end
    join
    if (ready !== 1'b1)
      fail($sformatf("%s: ahb_hready %b at the first hclk edge after hresetn", what, ready));
  endtask

  task automatic first_cycle_access(input ahb_transfer_t transfer, output logic [31:0] data, output int waits,
                                    input string what);
    ahb_transfer_t transfers [$];
    logic [31:0] read_data [$];
    int data_waits [$];
    transfers.push_back(transfer);
    first_cycle_burst(transfers, read_data, data_waits, what);
    data = read_data[0];
    waits = data_waits[0];
  endtask

  // BRIDGE reads 1 in the first three hclk cycles after hresetn rises. From the fourth on it
  // reads 0 if the dec_clk side had completed its reset handshake by then.
  task automatic expect_bridge_after_hresetn(input bit dec_online, input string what);
    ahb_transfer_t transfers [$];
    logic [31:0] read_data [$];
    int waits [$];
    logic [31:0] expected;
    for (int i = 0; i < H_RESET_BRIDGE_CYCLES + 3; i++)
      transfers.push_back(ahb_single(1'b0, BRIDGE_ADDRESS));
    first_cycle_burst(transfers, read_data, waits, what);
    foreach (read_data[i]) begin
      expected = i < H_RESET_BRIDGE_CYCLES ? 32'd1 : 32'd0;
      if ((i < H_RESET_BRIDGE_CYCLES || dec_online) && (read_data[i] !== expected || waits[i] != 0))
        fail($sformatf("%s: BRIDGE read in hclk cycle %0d after hresetn rises returns %08h after %0d wait states, expected %08h without",
                       what, i + 1, read_data[i], waits[i], expected));
    end
  endtask

  task automatic first_cycle_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    int waits;
    first_cycle_access(ahb_single(1'b0, address), data, waits, what);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // ONE CASE
  task automatic play_case(input string name);
    load_case(name);
    set_config(case_config[0]);
    clear_streams();
    queue_case(case_codewords);
    open_streams();
    wait_streams_done(500);
  endtask

  // A case with an odd number of codewords is played again from buffer 1, with every EDGE
  // expanded from another first sub-row. The order inside a pass must not change any result.
  task automatic run_case(input string name, input bit fixed = 1'b0);
    reset_all();
    load_case(fixed ? name : case_for(name));
    set_config(case_config[0]);
    clear_streams();
    queue_case(case_codewords);
    if (case_codewords % 2 == 1)
      queue_case(case_codewords, 1'b1, 1'b1);
    open_streams();
    wait_streams_done(500);
    expect_counters(result_queue.size(), "after the case");
    ahb_expect(STATUS_ADDRESS, 32'd0, ALL_BITS, "STATUS after the case");
  endtask

  // WORKLOAD
  task automatic run_workload();
    longint interval;
    longint largest;
    reset_all();
    play_case(case_for("workload"));

    // The first two codewords load into free buffers without waiting for a decode, so the
    // steady-state figure is the largest first-beat to first-beat interval from the third
    // codeword on.
    if (case_codewords < 4) begin
      fail($sformatf("case %s has %0d codewords, at least 4 are needed for a steady-state interval",
                     case_name, case_codewords));
      return;
    end
    largest = 0;
    for (int k = 0; k + 1 < case_codewords; k++) begin
      interval = codeword_first_beat[k + 1] - codeword_first_beat[k];
      $display("codeword %0d to %0d: %0d dec_clk cycles between first LLR beats", k, k + 1, interval);
      if (k >= 2 && interval > largest)
        largest = interval;
    end
    $display("FIGURE codeword_cycles %0d", largest);
  endtask

  // BACK-PRESSURE
  task automatic run_backpressure();
    reset_all();
    load_case(case_for("z27"));
    if (case_codewords < 3)
      give_up($sformatf("case %s needs three codewords, so that a load waits for an unload", case_name));
    set_config(case_config[0]);
    clear_streams();
    queue_case(case_codewords);
    issue_gap_percent = 40;
    beat_gap_percent = 40;
    result_stall_shortest = 100;
    result_stall_longest = 600;
    word_stall_shortest = 100;
    word_stall_longest = 800;

    // both sinks held until well after the first result is offered
    result_budget = 0;
    word_budget = 0;
    open_streams();
    wait_result_offered("first result under back-pressure");
    repeat (700)
      @(posedge dec_clk);
    result_budget = UNLIMITED;
    word_budget = UNLIMITED;
    result_stall_percent = 2;
    word_stall_percent = 2;
    wait_streams_done(800);
    expect_counters(result_queue.size(), "after back-pressure");
  endtask

  // MIXED LIFTING FACTORS
  task automatic run_mixed_z();
    string names [3];
    int source [3];
    logic [31:0] configs [3];
    logic [31:0] stops [3];
    int start_line [3];
    int finish_line [3];
    int beat_end [3];
    int word_end [3];
    logic [31:0] data;

    names = '{"early", "z27", "early"};
    source = '{0, 0, 1};
    reset_all();
    clear_streams();
    foreach (names[n]) begin
      load_case(names[n]);
      if (case_codewords <= source[n])
        give_up($sformatf("case %s has no codeword %0d", case_name, source[n]));
      configs[n] = case_config[0];
      stops[n] = case_stops[source[n]];
      start_line[n] = issue_queue.size();
      queue_codeword(source[n], n);
      finish_line[n] = issue_queue.size() - 1;
      beat_end[n] = beat_queue.size();
      word_end[n] = word_queue.size();
    end
    for (int n = 1; n < 3; n++) begin
      if ((configs[n] & ~32'h3) !== (configs[0] & ~32'h3))
        give_up($sformatf("cases %s and %s: CONFIG %08h and %08h differ outside the lifting factor",
                          names[0], names[n], configs[0], configs[n]));
      if (configs[n][1:0] === configs[n - 1][1:0])
        give_up($sformatf("codewords %0d and %0d of the sequence have the same lifting factor", n - 1, n));
    end

    // The result sink looks up the model's stop by codeword, which here is the place in the sequence.
    foreach (stops[n])
      case_stops[n] = stops[n];
    case_name = {names[0], " and ", names[1]};

    // Each codeword's FINISH is held until CONFIG for the next codeword has been written, so the
    // write lands while the codeword decodes and before the next one's first beat is offered.
    // The write also waits until the codeword two back is unloaded, so that its whole unload runs
    // while CONFIG holds another lifting factor.
    set_config(configs[0]);
    for (int n = 0; n < 3; n++) begin
      if (n > 0) begin
        wait_beats(beat_end[n - 1], $sformatf("codeword %0d loaded", n - 1));
        wait_issued(start_line[n - 1] + 1, $sformatf("START of codeword %0d", n - 1));
        if (n > 1)
          wait_words(word_end[n - 2], $sformatf("codeword %0d unloaded", n - 2));
        set_config(configs[n]);
        ahb_read(STATUS_ADDRESS, data);
        if (data[4 * ((n - 1) % 2) +: 3] != 3'(DECODING) || data[8] !== 1'b1)
          fail($sformatf("STATUS %08h after CONFIG for codeword %0d, expected codeword %0d decoding in buffer %0d",
                         data, n, n - 1, (n - 1) % 2));
      end
      beat_limit = beat_end[n];
      issue_limit = finish_line[n];
    end
    issue_limit = issue_queue.size();
    wait_streams_done(500);
    expect_counters(result_queue.size(), "after mixed lifting factors");
    ahb_expect(STATUS_ADDRESS, 32'd0, ALL_BITS, "STATUS after mixed lifting factors");
  endtask

  // START BEFORE ITS BUFFER IS FULL
  // START and the EDGEs behind it are offered from reset with no LLR beat. The port takes START
  // and the two instructions behind it, and START waits in the issue stage until the codeword is
  // loaded, so the fourth instruction is taken only after the last beat. STATUS is polled while
  // START waits.
  task automatic run_start_before_load();
    logic [31:0] data;
    longint offered_cycle;
    int held;
    int reads;
    int full_reads;

    reset_all();
    load_case("z27");
    set_config(case_config[0]);
    clear_streams();
    queue_codeword(0, 0);
    held = START_FOLLOWERS + 1;
    issue_limit = held + 1;
    offered_cycle = dec_cycle;
    last_transfer_cycle = dec_cycle;
    repeat (START_HOLD_CYCLES)
      @(posedge dec_clk);
    if (issue_taken != held || iss_valid !== 1'b1 || iss_ready !== 1'b0) begin
      ahb_read(STATUS_ADDRESS, data);
      fail($sformatf("%0d instructions taken in %0d cycles with no LLR beat offered, expected START and %0d more, iss_ready %b, STATUS %08h",
                     issue_taken, START_HOLD_CYCLES, START_FOLLOWERS, iss_ready, data));

      // The streams are cleared under reset, because an instruction may still wait at the port.
      dec_rst_n = 1'b0;
      clear_streams();
      return;
    end
    ahb_expect(STATUS_ADDRESS, 32'd0, ALL_BITS, "STATUS with START waiting for its buffer");

    // Loading under the waiting START. A read is judged only when the load was still incomplete
    // as it ended, because START executes within a few cycles of the buffer turning full.
    beat_limit = beat_queue.size();
    reads = 0;
    full_reads = 0;
    while (issue_taken == held) begin
      ahb_read(STATUS_ADDRESS, data);
      if (beat_taken < beat_queue.size() && (data[8] !== 1'b0 || !(int'(data[2:0]) inside {FREE, LOADING, FULL})))
        fail($sformatf("STATUS %08h with %0d of %0d LLR beats taken while START waits, expected buffer 0 free, loading or full and no codeword open",
                       data, beat_taken, beat_queue.size()));
      if (issue_taken == held && int'(data[2:0]) == FULL)
        full_reads++;
      if (++reads > 2000)
        give_up($sformatf("START still waiting after %0d STATUS reads, %0d of %0d beats taken", reads, beat_taken,
                          beat_queue.size()));
    end
    if (beat_taken != beat_queue.size() || last_issue_cycle <= last_beat_cycle)
      fail($sformatf("instruction %0d taken at dec_clk cycle %0d with %0d of %0d beats taken, the last at cycle %0d",
                     held + 1, last_issue_cycle, beat_taken, beat_queue.size(), last_beat_cycle));
    $display("START taken %0d cycles after it was offered with buffer 0 free, instruction %0d taken %0d cycles after the last LLR beat, %0d STATUS reads while START waited, %0d of them full",
             last_start_cycle - offered_cycle, held + 1, last_issue_cycle - last_beat_cycle, reads, full_reads);

    issue_limit = issue_queue.size();
    wait_streams_done(500);
    expect_counters(result_queue.size(), "after START waited for its buffer");
    ahb_expect(STATUS_ADDRESS, 32'd0, ALL_BITS, "STATUS after START waited for its buffer");
  endtask

  // START behind an unload held by hd_ready. Codewords 0 and 1 (Z = 27) are decoded with no
  // word taken, so both buffers are busy. CONFIG is written for codeword 2 (Z = 81, offset 1),
  // whose first beat then waits for a free buffer while its START is taken and waits in the issue
  // stage. CONFIG for codeword 3 (Z = 27, offset 0) is written before the sink takes a word, so
  // neither field may reach codeword 2, whose first beat was offered before the write. At offset 0
  // the model gives 30 of the 31 hard-decision words of codeword 0 of workload differently.
  task automatic run_start_after_unload();
    string names [4];
    int source [4];
    logic [31:0] configs [4];
    logic [31:0] stops [4];
    int start_line [4];
    int finish_line [4];
    int beat_end [4];
    logic [31:0] data;
    longint start_cycle;
    longint config_cycle;

    names = '{"z27", "z27", "workload", "offset0"};
    source = '{0, 1, 0, 0};
    reset_all();
    clear_streams();
    foreach (names[n]) begin
      load_case(names[n]);
      if (case_codewords <= source[n])
        give_up($sformatf("case %s has no codeword %0d", case_name, source[n]));
      configs[n] = case_config[0];
      stops[n] = case_stops[source[n]];
      start_line[n] = issue_queue.size();
      queue_codeword(source[n], n);
      finish_line[n] = issue_queue.size() - 1;
      beat_end[n] = beat_queue.size();
    end
    if (configs[2][1:0] === configs[0][1:0] || configs[3][1:0] === configs[2][1:0]
        || configs[3][6:4] === configs[2][6:4])
      give_up($sformatf("CONFIG %08h, %08h and %08h: the lifting factor must change for codeword 2, and both fields for codeword 3",
                        configs[0], configs[2], configs[3]));
    foreach (stops[n])
      case_stops[n] = stops[n];
    case_name = {names[0], " and ", names[2]};

    // codewords 0 and 1 decoded, FINISH of codeword 1 held, no word taken
    set_config(configs[0]);
    word_budget = 0;
    beat_limit = beat_end[1];
    issue_limit = finish_line[1];
    wait_beats(beat_end[1], "codeword 1 loaded");
    wait_issued(start_line[1] + 1, "START of codeword 1");

    // CONFIG for codeword 2 while codeword 1 decodes, then its first beat and START
    set_config(configs[2]);
    beat_limit = beat_end[2];
    issue_limit = finish_line[2] + 1;
    wait_issued(start_line[2] + 1, "START of codeword 2");
    start_cycle = last_start_cycle;
    if (beat_taken != beat_end[1] || llr_valid !== 1'b1)
      fail($sformatf("test did not reach its condition: START of codeword 2 taken at dec_clk cycle %0d with %0d of its LLR beats taken, llr_valid %b",
                     start_cycle, beat_taken - beat_end[1], llr_valid));

    // CONFIG for codeword 3 while the first beat of codeword 2 still waits
    set_config(configs[3]);
    config_cycle = dec_cycle;
    if (beat_taken != beat_end[1])
      fail($sformatf("test did not reach its condition: CONFIG for codeword 3 written with %0d LLR beats of codeword 2 taken",
                     beat_taken - beat_end[1]));
    repeat (UNLOAD_HOLD_CYCLES)
      @(posedge dec_clk);
    ahb_read(STATUS_ADDRESS, data);
    if (data[8] !== 1'b0 || !(int'(data[2:0]) inside {DECODED, UNLOADING}))
      fail($sformatf("STATUS %08h while START of codeword 2 waits, expected buffer 0 decoded or unloading and no codeword open", data));
    if (issue_taken != start_line[2] + START_FOLLOWERS + 1)
      fail($sformatf("%0d instructions taken from START of codeword 2 while its buffer is busy, expected START and %0d more",
                     issue_taken - start_line[2], START_FOLLOWERS));

    // sink released, codeword 2 loads and decodes at Z = 81
    beat_limit = beat_end[1] + 1;
    word_budget = UNLIMITED;
    issue_limit = issue_queue.size();
    wait_beats(beat_limit, "first LLR beat of codeword 2");
    beat_limit = beat_queue.size();
    $display("START of codeword 2 taken at dec_clk cycle %0d, CONFIG for codeword 3 complete by cycle %0d, first LLR beat of codeword 2 taken at cycle %0d",
             start_cycle, config_cycle, last_beat_cycle);
    if (!(start_cycle < last_beat_cycle && config_cycle < last_beat_cycle))
      fail("test did not reach its condition: the first LLR beat of codeword 2 was taken before its START or before CONFIG for codeword 3");
    wait_streams_done(500);
    expect_counters(result_queue.size(), "after START waited for an unload");
    ahb_expect(STATUS_ADDRESS, 32'd0, ALL_BITS, "STATUS after START waited for an unload");
  endtask

  // OFFSET HELD BY THE CODEWORD
  // Rule checked: CONFIG is taken whole with the first LLR beat offered for a codeword, and the
  // codeword decodes with that offset to its end.
  task automatic run_offset_hold();
    logic [31:0] data;
    logic [31:0] configs [2];
    logic [31:0] stops [2];
    longint finish_cycle;
    realtime finish_time;
    realtime result_time;
    realtime write_time;

    // offset written between FINISH and its result
    reset_all();
    load_case("offset_hold");
    set_config(case_config[0]);
    clear_streams();
    queue_codeword(0, 0);
    open_streams();
    result_time = 0.0;
    fork
      begin
        @(posedge res_valid);
        result_time = $realtime;
      end
    join_none
    wait_issued(codeword_finish_line[0] + 1, "FINISH");
    finish_cycle = last_finish_cycle;
    finish_time = $realtime;
    ahb_read(STATUS_ADDRESS, data);
    ahb_write(CONFIG_ADDRESS, {case_config[0][31:7], 3'd0, case_config[0][3:0]});
    write_time = ahb_done_time;
    wait_streams_done(500);
    $display("FINISH taken at dec_clk cycle %0d, CONFIG write complete %0.1f cycles after it, result produced %0.1f cycles after it",
             finish_cycle, (write_time - finish_time) / dec_period, (result_time - finish_time) / dec_period);
    if (!(result_time > write_time))
      fail($sformatf("test did not reach its condition: CONFIG write complete at %0.2f ns, result produced at %0.2f ns",
                     write_time, result_time));
    expect_counters(result_queue.size(), "after an offset written behind FINISH");

    // Offset written after the first beat of codeword 0 and before its START. Codeword 1 is
    // offered after the write and decodes with the new offset.
    reset_all();
    clear_streams();
    load_case("z27");
    configs[0] = case_config[0];
    stops[0] = case_stops[1];
    queue_codeword(1, 0);
    load_case("offset0");
    configs[1] = case_config[0];
    stops[1] = case_stops[0];
    queue_codeword(0, 1);
    if (configs[0][1:0] !== configs[1][1:0] || configs[0][6:4] === configs[1][6:4])
      give_up($sformatf("CONFIG %08h and %08h: the lifting factor must match and the offset differ", configs[0], configs[1]));
    foreach (stops[n])
      case_stops[n] = stops[n];
    case_name = "z27 and offset0";
    set_config(configs[0]);
    beat_limit = beats_per_codeword / 2;
    wait_beats(beat_limit, "half of codeword 0");
    set_config(configs[1]);
    open_streams();
    wait_streams_done(500);
    expect_counters(result_queue.size(), "after an offset written while codeword 0 loads");
  endtask

  // ISSUE RATE
  // EDGEs refused at the port are counted apart while a result is owed (a FINISH taken and its
  // result not yet taken). The counts are reported and not judged.
  bit rate_watch = 1'b0;
  int starts_taken = 0;
  int finishes_taken = 0;
  longint start_cycles [MAX_CODEWORDS];
  longint finish_cycles [MAX_CODEWORDS];
  int edges_offered [2];
  int edges_refused [2];

  always @(posedge dec_clk) begin
    if (rate_watch && dec_rst_n === 1'b1) begin
      if (iss_valid && iss_instr[14:12] == 3'd0) begin
        edges_offered[finishes_taken > result_seen]++;
        if (iss_ready !== 1'b1)
          edges_refused[finishes_taken > result_seen]++;
      end
      if (iss_valid && iss_ready === 1'b1 && iss_instr[14:12] == 3'd1 && starts_taken < MAX_CODEWORDS)
        start_cycles[starts_taken++] = dec_cycle;
      if (iss_valid && iss_ready === 1'b1 && iss_instr[14:12] == 3'd2 && finishes_taken < MAX_CODEWORDS)
        finish_cycles[finishes_taken++] = dec_cycle;
    end
  end

  // Unloading a buffer and loading it again run only in cycles that the decode leaves free, so
  // at this rate every other START waits for its buffer. A codeword is therefore timed from the
  // FINISH before it to its own FINISH, and only when its START was taken right after that FINISH
  // with all of its LLR beats taken before it.
  task automatic run_issue_rate();
    longint interval;
    longint largest;
    int limit;
    int timed;

    reset_all();
    starts_taken = 0;
    finishes_taken = 0;
    edges_offered = '{0, 0};
    edges_refused = '{0, 0};
    rate_watch = 1'b1;
    play_case("throughput");
    rate_watch = 1'b0;
    if (case_codewords < 4 || starts_taken != case_codewords || finishes_taken != case_codewords)
      give_up($sformatf("case %s: %0d codewords, %0d START and %0d FINISH taken, at least 4 codewords are needed",
                        case_name, case_codewords, starts_taken, finishes_taken));

    limit = int'(case_config[10]) + RATE_MARGIN;
    largest = 0;
    timed = 0;
    for (int k = 1; k < case_codewords; k++) begin
      interval = finish_cycles[k] - finish_cycles[k - 1];
      if (k >= 2 && start_cycles[k] <= finish_cycles[k - 1] + 2 && codeword_last_beat[k] < finish_cycles[k - 1]) begin
        timed++;
        if (interval > largest)
          largest = interval;
        $display("codeword %0d: %0d dec_clk cycles from the FINISH before it to its own", k, interval);
      end else begin
        $display("codeword %0d: %0d dec_clk cycles from the FINISH before it, START %0d cycles after that FINISH, last beat %0d cycles before it, not timed",
                 k, interval, start_cycles[k] - finish_cycles[k - 1], finish_cycles[k - 1] - codeword_last_beat[k]);
      end
    end
    $display("EDGE offers refused: %0d of %0d with a result owed, %0d of %0d without", edges_refused[1],
             edges_offered[1], edges_refused[0], edges_offered[0]);
    if (timed == 0) begin
      fail("test did not reach its condition: no codeword from the third on found its buffer full at START");
      return;
    end
    $display("steady state %0d dec_clk cycles a codeword, model %0d, limit %0d", largest, case_config[10], limit);
    if (largest > limit)
      fail($sformatf("steady state %0d dec_clk cycles a codeword, %0d over the model's %0d issue cycles (at most %0d)",
                     largest, largest - case_config[10], case_config[10], RATE_MARGIN));
  endtask

  // REGISTERS
  task automatic run_ahb();
    logic [31:0] data;
    logic [11:0] ignored [11];
    logic [31:0] values [10];
    ahb_transfer_t transfers [$];
    logic [31:0] read_data [$];
    int waits [$];
    int stalled;
    int outside;
    real nominal_period;
    bit buffer;

    // with dec_clk in reset
    ahb_idle();
    dec_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3)
      @(posedge hclk);
    release_hresetn();
    ahb_monitor_on = 1'b1;
    ahb_expect(ID_ADDRESS, ID_VALUE, ALL_BITS, "ID with dec_clk in reset");
    ahb_expect(BRIDGE_ADDRESS, 32'd1, ALL_BITS, "BRIDGE with dec_clk in reset");
    expect_offline_access(1'b0, CONFIG_ADDRESS, "CONFIG read with dec_clk in reset");
    expect_offline_access(1'b0, STATUS_ADDRESS, "STATUS read with dec_clk in reset");
    expect_offline_access(1'b1, CONFIG_ADDRESS, "CONFIG write with dec_clk in reset");
    @(posedge dec_clk);
    #(dec_period * 0.4);
    dec_rst_n = 1'b1;

    // the handshake after the release still holds BRIDGE at 1
    expect_offline_access(1'b1, CONFIG_ADDRESS, "CONFIG write right after dec_rst_n rises");
    expect_offline_access(1'b0, DECODED_ADDRESS, "DECODED read right after dec_rst_n rises");
    wait_bridge_clear();

    // reset values
    ahb_expect(ID_ADDRESS, ID_VALUE, ALL_BITS, "ID");
    ahb_expect(CONFIG_ADDRESS, CONFIG_RESET, ALL_BITS, "CONFIG reset value after writes in reset and handshake");
    ahb_expect(STATUS_ADDRESS, 32'd0, ALL_BITS, "STATUS reset value");
    ahb_expect(DECODED_ADDRESS, 32'd0, ALL_BITS, "DECODED reset value");
    ahb_expect(FAILED_ADDRESS, 32'd0, ALL_BITS, "FAILED reset value");
    ahb_expect(LAST_RESULT_ADDRESS, 32'd0, ALL_BITS, "LAST_RESULT reset value");
    ahb_expect(BRIDGE_ADDRESS, 32'd0, ALL_BITS, "BRIDGE out of reset");

    // writes to read-only and unused offsets
    ignored = '{ID_ADDRESS, STATUS_ADDRESS, DECODED_ADDRESS, FAILED_ADDRESS, LAST_RESULT_ADDRESS, BRIDGE_ADDRESS,
                12'h01C, 12'h020, 12'h404, 12'h7FC, 12'hFFC};
    transfers = {};
    foreach (ignored[i])
      transfers.push_back(ahb_single(1'b1, ignored[i], ALL_BITS));
    foreach (ignored[i])
      transfers.push_back(ahb_single(1'b0, ignored[i]));
    ahb_burst(transfers, read_data, waits);
    foreach (ignored[i]) begin
      data = ignored[i] == ID_ADDRESS ? ID_VALUE : 32'd0;
      if (read_data[$size(ignored) + i] !== data)
        fail($sformatf("0x%03h reads %08h after a write of ffffffff, expected %08h",
                       ignored[i], read_data[$size(ignored) + i], data));
      if (ignored[i] inside {ID_ADDRESS, BRIDGE_ADDRESS} || ignored[i] > BRIDGE_ADDRESS) begin
        if (waits[i] != 0 || waits[$size(ignored) + i] != 0)
          fail($sformatf("0x%03h: %0d and %0d wait states, expected none", ignored[i], waits[i],
                         waits[$size(ignored) + i]));
      end else if (waits[$size(ignored) + i] == 0) begin
        fail($sformatf("0x%03h: read of a dec_clk register without wait states", ignored[i]));
      end
    end
    ahb_expect(CONFIG_ADDRESS, CONFIG_RESET, ALL_BITS, "CONFIG after writes to other offsets");

    // CONFIG write and read-back
    values = '{32'h00, 32'h01, 32'h02, 32'h03, 32'h10, 32'h20, 32'h40, 32'h70, 32'h52, 32'h33};
    foreach (values[i])
      set_config(values[i]);
    ahb_write(CONFIG_ADDRESS, ALL_BITS);
    ahb_expect(CONFIG_ADDRESS, CONFIG_FIELDS, CONFIG_FIELDS, "CONFIG fields after a write of ffffffff");

    // The handshake must not depend on the clock ratio, so CONFIG is also written and read back
    // with dec_clk slower than hclk.
    nominal_period = dec_period;
    dec_period = SLOW_DEC_PERIOD;
    for (int i = 0; i < 8; i++)
      foreach (values[k])
        set_config(values[k] ^ (i[0] ? CONFIG_FIELDS : 32'd0));
    dec_period = nominal_period;
    repeat (2)
      @(posedge dec_clk);

    // back-to-back transfers
    transfers = {};
    transfers.push_back(ahb_single(1'b1, CONFIG_ADDRESS, 32'h51));
    transfers.push_back(ahb_single(1'b0, CONFIG_ADDRESS));
    transfers.push_back(ahb_single(1'b0, ID_ADDRESS));
    transfers.push_back(ahb_single(1'b0, BRIDGE_ADDRESS));
    transfers.push_back(ahb_single(1'b1, CONFIG_ADDRESS, 32'h20));
    transfers.push_back(ahb_single(1'b0, 12'h100));
    transfers.push_back(ahb_single(1'b0, CONFIG_ADDRESS));
    transfers.push_back(ahb_single(1'b0, STATUS_ADDRESS));
    transfers.push_back(ahb_single(1'b1, 12'h01C, 32'h1234_5678));
    transfers.push_back(ahb_single(1'b0, 12'h01C));
    transfers.push_back(ahb_single(1'b0, ID_ADDRESS));
    transfers[10].size = 3'd0;
    ahb_burst(transfers, read_data, waits);
    if (read_data[1] !== 32'h51 || read_data[2] !== ID_VALUE || read_data[3] !== 32'd0 || read_data[5] !== 32'd0
        || read_data[6] !== 32'h20 || read_data[7] !== 32'd0 || read_data[9] !== 32'd0 || read_data[10] !== ID_VALUE)
      fail($sformatf("back-to-back reads %08h %08h %08h %08h %08h %08h %08h %08h, expected 00000051 %08h 00000000 00000000 00000020 00000000 00000000 %08h",
                     read_data[1], read_data[2], read_data[3], read_data[5], read_data[6], read_data[7],
                     read_data[9], read_data[10], ID_VALUE, ID_VALUE));

    // idle, busy and unselected transfers
    set_config(CONFIG_RESET);
    transfers = {};
    transfers.push_back(ahb_single(1'b1, CONFIG_ADDRESS, 32'h03));
    transfers.push_back(ahb_single(1'b1, CONFIG_ADDRESS, 32'h61));
    transfers.push_back(ahb_single(1'b1, CONFIG_ADDRESS, 32'h31));
    transfers.push_back(ahb_single(1'b0, CONFIG_ADDRESS));
    transfers[0].trans = HTRANS_IDLE;
    transfers[1].trans = HTRANS_BUSY;
    transfers[2].select = 1'b0;
    ahb_burst(transfers, read_data, waits);
    if (read_data[3] !== CONFIG_RESET)
      fail($sformatf("CONFIG reads %08h after idle, busy and unselected writes, expected %08h", read_data[3], CONFIG_RESET));
    if (waits[0] != 0 || waits[1] != 0 || waits[2] != 0)
      fail($sformatf("idle, busy and unselected transfers took %0d, %0d and %0d wait states", waits[0], waits[1], waits[2]));

    // A write waits in its address phase while another slave holds hready low. Taken early,
    // it would pull hreadyout low and could store the wrong data driven until its data phase.
    ahb_edge();
    ahb_stall = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = CONFIG_ADDRESS;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h61;
    repeat (3) begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout low while a transfer waited for ahb_hready");
      #1;
    end
    ahb_stall = 1'b0;
    ahb_edge();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h31;
    stalled = 0;
    @(posedge hclk);
    while (ahb_hready !== 1'b1) begin
      if (++stalled > AHB_WAIT_LIMIT)
        give_up("CONFIG write after a stalled address phase never completes");
      @(posedge hclk);
    end
    #1;
    ahb_expect(CONFIG_ADDRESS, 32'h31, ALL_BITS, "CONFIG after a write held by hready");

    // instructions outside a codeword
    load_case(case_for("small"));
    if (case_codewords < 2)
      give_up($sformatf("case %s needs two codewords for the status sequence", case_name));
    set_config(case_config[0]);
    clear_streams();
    queue_instruction(INSTR_FINISH, 32'd0, 32'd0);
    queue_instruction(INSTR_EDGE, 32'h0001_0305, 32'h0000_0301);
    queue_instruction(INSTR_UNUSED, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    queue_result(RESULT_NOT_OPEN);
    outside = issue_queue.size();
    issue_limit = outside;
    wait_results(1, "FINISH without START");
    repeat (20)
      @(posedge dec_clk);
    ahb_expect(STATUS_ADDRESS, 32'd0, ALL_BITS, "STATUS after instructions outside a codeword");
    expect_counters(1, "after FINISH without START");

    // A second START right after the first is dropped because a codeword is open, whatever its
    // second operand holds. Program line i of the case sits at outside + i, and at outside + i + 1
    // after that START.
    for (int i = 0; i < codeword_line_end[case_codewords - 1]; i++) begin
      issue_queue.push_back(case_program[i]);
      if (i == codeword_start_line[0])
        issue_queue.push_back({case_program[i][95:32], ALL_BITS});
    end
    for (int i = 0; i < case_codewords * beats_per_codeword; i++)
      beat_queue.push_back(case_beats[i]);
    for (int k = 0; k < case_codewords; k++) begin
      for (int i = k == 0 ? 0 : codeword_word_end[k - 1]; i < codeword_word_end[k]; i++) begin
        word_queue.push_back(case_words[i]);
        word_codeword.push_back(k);
      end
      result_queue.push_back(case_results[k]);
      result_codeword.push_back(k);
    end

    // buffer states while loading
    beat_limit = beats_per_codeword / 2;
    wait_beats(beat_limit, "half of codeword 0");
    repeat (20)
      @(posedge dec_clk);
    ahb_expect(STATUS_ADDRESS, status_word(LOADING, FREE, 0, 0), STATUS_FIELDS, "STATUS while codeword 0 loads");
    beat_limit = beats_per_codeword;
    wait_beats(beat_limit, "codeword 0");
    repeat (40)
      @(posedge dec_clk);
    ahb_expect(STATUS_ADDRESS, status_word(FULL, FREE, 0, 0), STATUS_FIELDS, "STATUS with codeword 0 loaded");

    // START, the duplicate and three EDGEs, then the issue port pauses
    result_budget = result_seen;
    word_budget = word_seen;
    issue_limit = outside + codeword_start_line[0] + 5;
    wait_issued(issue_limit, "START of codeword 0");
    repeat (40)
      @(posedge dec_clk);
    ahb_expect(STATUS_ADDRESS, status_word(DECODING, FREE, 1, 0), STATUS_FIELDS, "STATUS while codeword 0 decodes");
    beat_limit = beats_per_codeword + beats_per_codeword / 2;
    wait_beats(beat_limit, "half of codeword 1");
    repeat (20)
      @(posedge dec_clk);
    ahb_expect(STATUS_ADDRESS, status_word(DECODING, LOADING, 1, 0), STATUS_FIELDS, "STATUS while codeword 1 loads");
    beat_limit = 2 * beats_per_codeword;
    wait_beats(beat_limit, "codeword 1");
    repeat (40)
      @(posedge dec_clk);
    ahb_expect(STATUS_ADDRESS, status_word(DECODING, FULL, 1, 0), STATUS_FIELDS, "STATUS with codeword 1 loaded");

    // codeword 0 decoded, its result and words held
    issue_limit = outside + 1 + codeword_line_end[0];
    wait_issued(issue_limit, "FINISH of codeword 0");
    wait_result_offered("result of codeword 0");
    repeat (100)
      @(posedge dec_clk);
    expect_status_unloading(FULL, 0, 1, "with codeword 0 decoded");
    expect_counters(2, "with the result of codeword 0 offered");

    // codeword 1 decodes, its FINISH is taken and closes it, and its result waits behind the
    // untaken one
    issue_limit = outside + 1 + codeword_finish_line[1];
    wait_issued(issue_limit, "EDGEs of codeword 1");
    issue_limit = issue_limit + 1;
    repeat (150)
      @(posedge dec_clk);
    if (issue_taken != issue_limit || result_seen != 1 || res_valid !== 1'b1)
      fail($sformatf("FINISH of codeword 1 %s while the result of codeword 0 waited, %0d results taken, res_valid %b",
                     issue_taken == issue_limit ? "taken" : "not taken", result_seen, res_valid));
    expect_status_unloading(DECODING, 0, 1, "with codeword 1 closed and its result waiting");

    // one result taken, codeword 1 finishes while buffer 0 is still unloading
    result_budget = 2;
    wait_results(2, "result of codeword 0");
    wait_issued(issue_limit, "FINISH of codeword 1");
    wait_result_offered("result of codeword 1");
    repeat (100)
      @(posedge dec_clk);
    expect_status_unloading(DECODED, 0, 1, "with codeword 1 decoded");
    expect_counters(3, "with the result of codeword 1 offered");

    // the rest of the case
    result_budget = UNLIMITED;
    word_budget = UNLIMITED;
    open_streams();
    wait_streams_done(500);
    ahb_expect(STATUS_ADDRESS, 32'd0, ALL_BITS, "STATUS after the case");
    expect_counters(result_queue.size(), "after the case");
    ahb_expect(CONFIG_ADDRESS, case_config[0], ALL_BITS, "CONFIG after the case");

    // Both counters past bit 6. Codeword 0 of the case, closed by FINISH with no EDGE, fails with
    // no pass and sends the signs of its LLRs. Codeword 1 decodes as in the case.
    buffer = 1'b0;
    foreach (result_queue[i])
      buffer ^= !result_queue[i][30];
    for (int k = 0; k < 64; k++) begin
      issue_queue.push_back(case_program[codeword_start_line[0]]);
      issue_queue.push_back(case_program[codeword_finish_line[0]]);
      for (int i = 0; i < beats_per_codeword; i++)
        beat_queue.push_back(case_beats[i]);
      queue_llr_signs(0, int'(case_program[codeword_start_line[0]][36:32]));
      result_queue.push_back({15'd0, buffer, 16'd0});
      result_codeword.push_back(0);
      buffer = !buffer;

      for (int i = codeword_start_line[1]; i < codeword_line_end[1]; i++)
        issue_queue.push_back(case_program[i]);
      for (int i = beats_per_codeword; i < 2 * beats_per_codeword; i++)
        beat_queue.push_back(case_beats[i]);
      for (int i = codeword_word_end[0]; i < codeword_word_end[1]; i++) begin
        word_queue.push_back(case_words[i]);
        word_codeword.push_back(1);
      end
      result_queue.push_back({case_results[1][31:17], buffer, case_results[1][15:0]});
      result_codeword.push_back(1);
      buffer = !buffer;
    end
    open_streams();
    wait_streams_done(500);
    expect_counters(result_queue.size(), "after 64 failed and 64 decoded codewords");
  endtask

  // UNUSED CODES
  // funct3 codes 3, 5, 6 and 7 from reset with no codeword loaded. Each code is offered once the
  // queue has drained behind three FINISHes and an EDGE, whose results are taken at once, and
  // again while a FINISH result is held by res_ready. Two more FINISHes then wait behind the held
  // result, followed by instructions up to the queue's room.
  function automatic logic [31:0] unused_instruction(input int code);
    return INSTR_EDGE | {17'd0, 3'(code), 12'd0};
  endfunction

  task automatic offer_unused(input int code, input string when, output bit taken);
    int waited;
    queue_instruction(unused_instruction(code), ALL_BITS, ALL_BITS);
    issue_limit = issue_queue.size();
    waited = 0;
    while (issue_taken < issue_limit && waited < RESULT_HOLD_CYCLES) begin
      @(posedge dec_clk);
      waited++;
    end
    taken = issue_taken == issue_limit;
    if (!taken) begin
      fail($sformatf("funct3 %0d %s: not taken %0d cycles after it was offered", code, when, waited));
      return;
    end
    $display("funct3 %0d %s: taken %0d cycles after it was offered", code, when, last_issue_cycle - last_offer_cycle);
    if (last_issue_cycle - last_offer_cycle > UNUSED_TAKE_CYCLES)
      fail($sformatf("funct3 %0d %s: taken %0d cycles after it was offered, expected at most %0d", code, when,
                     last_issue_cycle - last_offer_cycle, UNUSED_TAKE_CYCLES));
  endtask

  task automatic run_unused_codes();
    int codes [4];
    int behind;
    bit taken;

    codes = '{3, 5, 6, 7};
    foreach (codes[i]) begin
      reset_all();
      clear_streams();
      case_name = $sformatf("funct3 %0d", codes[i]);

      // three FINISHes and an EDGE outside a codeword, results taken at once
      for (int k = 0; k < 3; k++) begin
        queue_instruction(INSTR_FINISH, 32'd0, 32'd0);
        queue_result(RESULT_NOT_OPEN);
      end
      queue_instruction(INSTR_EDGE, 32'h0001_0305, 32'h0000_0301);
      open_streams();
      wait_results(3, "FINISHes without START");
      wait_issued(issue_limit, "EDGE after the FINISHes");
      repeat (20)
        @(posedge dec_clk);
      offer_unused(codes[i], "with the queue empty", taken);

      // one FINISH result held
      if (taken) begin
        result_budget = result_seen;
        queue_instruction(INSTR_FINISH, 32'd0, 32'd0);
        queue_result(RESULT_NOT_OPEN);
        issue_limit = issue_queue.size();
        wait_result_offered("FINISH result held");
        offer_unused(codes[i], "with a FINISH result held", taken);
      end
      if (!taken) begin
        // The streams are cleared under reset, because the code still waits at the port.
        #(dec_period * 0.37);
        dec_rst_n = 1'b0;
        clear_streams();
        continue;
      end

      // Two FINISHes, the code and two EDGEs behind the held result. The first FINISH waits in
      // the issue stage, so the port must take all but the last EDGE.
      behind = issue_queue.size();
      for (int k = 0; k < 2; k++) begin
        queue_instruction(INSTR_FINISH, 32'd0, 32'd0);
        queue_result(RESULT_NOT_OPEN);
      end
      queue_instruction(unused_instruction(codes[i]), 32'd0, 32'd0);
      queue_instruction(INSTR_EDGE, 32'h0001_0305, 32'h0000_0301);
      queue_instruction(INSTR_EDGE, 32'h0001_0305, 32'h0000_0301);
      issue_limit = issue_queue.size();
      repeat (RESULT_HOLD_CYCLES)
        @(posedge dec_clk);
      if (issue_taken != behind + FINISH_FOLLOWERS + 1 || result_seen != 3 || res_valid !== 1'b1)
        fail($sformatf("funct3 %0d: %0d instructions taken from a FINISH waiting behind a held result, expected FINISH and %0d more, %0d results taken, res_valid %b",
                       codes[i], issue_taken - behind, FINISH_FOLLOWERS, result_seen, res_valid));
      result_budget = UNLIMITED;
      wait_streams_done(100);
      $display("funct3 %0d: %0d results, each %08h", codes[i], result_seen, RESULT_NOT_OPEN);
      expect_counters(result_queue.size(), $sformatf("after funct3 %0d", codes[i]));
      ahb_expect(STATUS_ADDRESS, 32'd0, ALL_BITS, $sformatf("STATUS after funct3 %0d", codes[i]));
    end
  endtask

  // BRIDGE CLEAR TIME
  task automatic time_bridge_clear(output realtime shortest, output realtime longest);
    realtime delay;
    int timed;
    shortest = 1.0e12;
    longest = 0.0;
    timed = 0;
    for (int trial = 0; trial < 10; trial++) begin
      @(posedge dec_clk);
      #(dec_period * (0.05 + 0.09 * trial));
      dec_rst_n = 1'b0;
      repeat (4)
        @(posedge hclk);
      #(1.3 + 1.9 * trial);
      dec_rst_n = 1'b1;
      measure_bridge_clear($sformatf("release %0d", trial), delay);
      if (delay >= 0.0) begin
        timed++;
        if (delay < shortest)
          shortest = delay;
        if (delay > longest)
          longest = delay;
      end
    end
    if (timed == 0)
      give_up("BRIDGE clear not timed after any release of dec_rst_n");
    $display("BRIDGE reads 0 %0.1f to %0.1f ns after dec_rst_n rises over %0d releases, window %0.0f to %0.0f ns",
             shortest, longest, timed, BRIDGE_CLEAR_MIN, BRIDGE_CLEAR_MAX);
  endtask

  // SECOND DECODER RESET IN THE HANDSHAKE
  // A CONFIG write and a BRIDGE read run back to back from before the first pulse until the
  // second, so a write is in flight at both assertions. The second pulse comes a few dec_clk
  // cycles after the first release, then at steps across the time BRIDGE takes to clear. A
  // BRIDGE read of 0 or a write held for the handshake shows that the bridge was back in service.
  task automatic run_double_dec_reset(input realtime shortest, input realtime longest);
    realtime gaps [$];
    realtime first_release;
    realtime second;
    realtime delay;
    realtime online_seen [$];   // BRIDGE reads of 0 and CONFIG writes held for the handshake
    ahb_transfer_t transfers [$];
    logic [31:0] read_data [$];
    int waits [$];
    bit writes_open;
    bit short_second;
    bit cleared;
    int after_clear;
    string length;

    gaps = '{2.3 * dec_period, 3.6 * dec_period, 5.2 * dec_period, 7.9 * dec_period};
    for (int i = 0; shortest - 2.0 * HCLK_PERIOD + 5.3 * i < longest + 4.0 * HCLK_PERIOD; i++)
      gaps.push_back(shortest - 2.0 * HCLK_PERIOD + 5.3 * i);
    transfers = '{ahb_single(1'b1, CONFIG_ADDRESS, 32'h0000_0031), ahb_single(1'b0, BRIDGE_ADDRESS)};
    after_clear = 0;

    foreach (gaps[trial]) begin
      short_second = trial % 2 == 1;
      set_config(32'h0000_0041);
      @(posedge hclk);
      writes_open = 1'b1;
      online_seen = {};
      fork
        while (writes_open) begin
          ahb_burst(transfers, read_data, waits);
          if (waits[0] != 0)
            online_seen.push_back(ahb_taken_times[0]);
          if (read_data[1] === 32'd0)
            online_seen.push_back(ahb_taken_times[1]);
        end
        begin
          #(57.0 + 1.1 * trial);
          dec_rst_n = 1'b0;
          #(CUT_ACCESS_CYCLES * HCLK_PERIOD + 1.7);
          dec_rst_n = 1'b1;
          first_release = $realtime;
          #(gaps[trial]);
          second = $realtime;
          dec_rst_n = 1'b0;
          writes_open = 1'b0;
          #(short_second ? SHORT_RESET : 3 * HCLK_PERIOD + 4.1);
          dec_rst_n = 1'b1;
        end
      join

      // The write completes at the address phase of the read behind it.
      if (ahb_taken_times[0] < second && ahb_taken_times[1] > second
          && ahb_taken_times[1] - second > CUT_ACCESS_CYCLES * HCLK_PERIOD)
        fail($sformatf("write in flight at a second dec_rst_n %0.1f ns after the first rose completed %0.1f ns after the assertion",
                       gaps[trial], ahb_taken_times[1] - second));
      cleared = 1'b0;
      foreach (online_seen[i])
        if (online_seen[i] > first_release && online_seen[i] < second)
          cleared = 1'b1;
      if (cleared)
        after_clear++;

      length = short_second ? "short" : "long";
      measure_bridge_clear($sformatf("%s second dec_rst_n %0.1f ns after the first rose", length, gaps[trial]), delay);
      ahb_expect(CONFIG_ADDRESS, CONFIG_RESET, ALL_BITS,
                 $sformatf("CONFIG after a second dec_rst_n %0.1f ns after the first rose", gaps[trial]));
      set_config(32'h0000_0052);
    end

    // both sides of the clear reached
    $display("%0d of %0d second pulses of dec_rst_n came after the bridge was back in service", after_clear, gaps.size());
    if (after_clear == 0 || after_clear == gaps.size())
      fail($sformatf("%0d of %0d second pulses came after the bridge was back in service, the sweep missed the clear",
                     after_clear, gaps.size()));
  endtask

  // ACCESS AS BRIDGE CLEARS
  // Each trial starts a whole number of common periods of dec_clk and hclk after the first, so
  // both clocks stand in the same phase and BRIDGE clears at the same read in every trial. The
  // last read of 1 and the first read of 0 are then replaced by CONFIG accesses: the first must
  // complete without wait states and be dropped or read 0, the second must be served.
  task automatic run_bridge_edge();
    longint dec_ps;
    longint common_ps;
    longint start_ps;
    longint now_ps;
    longint a;
    longint b;
    longint t;
    ahb_transfer_t transfers [$];
    logic [31:0] reference [$];
    logic [31:0] read_data [$];
    int waits [$];
    int last_one;
    int probe;
    bit probe_write;
    string access;
    string place;
    string what;

    dec_ps = 2 * longint'(dec_period * 500.0);
    a = dec_ps;
    b = HCLK_PERIOD_PS;
    while (b != 0) begin
      t = a % b;
      a = b;
      b = t;
    end
    common_ps = dec_ps / a * HCLK_PERIOD_PS;
    if (common_ps > 64'd50_000_000) begin
      fail($sformatf("dec_clk period %0d ps and hclk repeat their phase only every %0d ps, the clear-edge trials cannot run",
                     dec_ps, common_ps));
      return;
    end

    last_one = -1;
    start_ps = longint'($realtime * 1000.0) + 1000;
    for (int trial = 0; trial < 6; trial++) begin
      now_ps = longint'($realtime * 1000.0);
      if (now_ps > start_ps + trial * common_ps)
        give_up($sformatf("clear-edge trial %0d started late", trial));
      #((start_ps + trial * common_ps - now_ps) / 1000.0);
      dec_rst_n = 1'b0;
      #(4 * HCLK_PERIOD + 7.1);
      dec_rst_n = 1'b1;
      #2.3;

      // trials 1 to 4 replace a read, 0 and 5 read BRIDGE throughout
      transfers = {};
      for (int i = 0; i < BRIDGE_POLL_READS; i++)
        transfers.push_back(ahb_single(1'b0, BRIDGE_ADDRESS));
      probe = trial inside {1, 2} ? last_one : trial inside {3, 4} ? last_one + 1 : -1;
      probe_write = trial inside {1, 3};
      if (probe >= 0)
        transfers[probe] = ahb_single(probe_write, CONFIG_ADDRESS, 32'h0000_0041);
      ahb_burst(transfers, read_data, waits);

      if (trial == 0) begin
        reference = read_data;
        for (int i = 0; i + 1 < BRIDGE_POLL_READS; i++)
          if (last_one < 0 && reference[i] === 32'd1 && reference[i + 1] === 32'd0)
            last_one = i;
        if (last_one < 0 || reference[0] !== 32'd1) begin
          fail($sformatf("clear-edge reference: BRIDGE reads %08h first and never changes from 1 to 0", reference[0]));
          return;
        end
        $display("clear edge: BRIDGE reads 1 up to read %0d at %0.1f ns after dec_rst_n rises", last_one,
                 ahb_taken_times[last_one] - dec_release_time);
      end else if (trial == 5) begin
        foreach (reference[i])
          if (read_data[i] !== reference[i])
            fail($sformatf("clear-edge trials: BRIDGE read %0d returns %08h, %08h in the first trial of the same phase",
                           i, read_data[i], reference[i]));
      end else begin
        access = probe_write ? "write" : "read";
        place = probe == last_one ? "last read of BRIDGE at 1" : "first read of BRIDGE at 0";
        what = $sformatf("CONFIG %s at the %s", access, place);
        for (int i = 0; i < probe; i++)
          if (read_data[i] !== reference[i])
            fail($sformatf("%s: BRIDGE read %0d returns %08h, %08h in the reference", what, i, read_data[i], reference[i]));
        if (probe == last_one) begin
          if (waits[probe] != 0)
            fail($sformatf("%s, %0.1f ns after dec_rst_n rises: %0d wait states, expected none", what,
                           ahb_taken_times[probe] - dec_release_time, waits[probe]));
          if (!probe_write && read_data[probe] !== 32'd0)
            fail($sformatf("%s, %0.1f ns after dec_rst_n rises: reads %08h, expected 0", what,
                           ahb_taken_times[probe] - dec_release_time, read_data[probe]));
        end else if (!probe_write && read_data[probe] !== CONFIG_RESET) begin
          fail($sformatf("%s: reads %08h, expected %08h", what, read_data[probe], CONFIG_RESET));
        end
      end

      wait_bridge_clear();
      if (trial inside {1, 3})
        ahb_expect(CONFIG_ADDRESS, trial == 1 ? CONFIG_RESET : 32'h0000_0041, ALL_BITS, {what, ", read back"});
    end
  endtask

  // SCAN MODE RESETS
  // With scan_mode high and scan_en low, the synchronized resets follow their raw ports. The
  // dec_clk domain then leaves reset as dec_rst_n rises, and the streaming ports must rise two
  // dec_clk edges earlier than after the same release in functional mode. hresetn resets the
  // AHB slave directly in both modes. The loader raises llr_ready only for a beat offered, so
  // one beat waits across each release, and a last functional reset drops the codeword it opens.
  task automatic time_ports_up(output int iss_edge, output int llr_edge);
    iss_edge = -1;
    llr_edge = -1;
    for (int i = 1; i <= PORTS_UP_EDGES; i++) begin
      @(posedge dec_clk);
      #(dec_period * 0.5);
      if (iss_edge < 0 && iss_ready === 1'b1)
        iss_edge = i;
      if (llr_edge < 0 && llr_ready === 1'b1)
        llr_edge = i;
    end
  endtask

  task automatic assert_dec_rst_n(input string mode);
    @(posedge dec_clk);
    #(dec_period * 0.37);
    dec_rst_n = 1'b0;
    #0.1;
    check_ports_low({"right after the assertion of dec_rst_n in ", mode});
  endtask

  task automatic offer_one_beat();
    clear_streams();
    beat_queue.push_back('0);
    open_streams();
  endtask

  task automatic release_dec_rst_n();
    @(posedge dec_clk);
    #(dec_period * 0.45);
    dec_rst_n = 1'b1;
  endtask

  function automatic void expect_port_up(input string port, input int scan_edge, input int func_edge);
    if (func_edge < 0)
      fail($sformatf("%s still low %0d dec_clk edges after dec_rst_n rises in functional mode, no reference for scan mode",
                     port, PORTS_UP_EDGES));
    else if (scan_edge < 0)
      fail($sformatf("%s still low %0d dec_clk edges after dec_rst_n rises in scan mode, up at edge %0d in functional mode",
                     port, PORTS_UP_EDGES, func_edge));
    else if (scan_edge != func_edge - RESET_SYNC_EDGES)
      fail($sformatf("%s up at dec_clk edge %0d after dec_rst_n rises in scan mode and at edge %0d in functional mode, expected edge %0d",
                     port, scan_edge, func_edge, func_edge - RESET_SYNC_EDGES));
  endfunction

  task automatic run_scan_resets();
    int func_iss;
    int func_llr;
    int scan_iss;
    int scan_llr;
    logic [1:0] ports;
    logic [31:0] data;
    int waits;

    // functional mode reference
    assert_dec_rst_n("functional mode");
    offer_one_beat();
    repeat (4)
      @(posedge dec_clk);
    release_dec_rst_n();
    time_ports_up(func_iss, func_llr);
    wait_bridge_clear();
    $display("functional mode: iss_ready and llr_ready rise at dec_clk edges %0d and %0d after dec_rst_n rises",
             func_iss, func_llr);

    // dec_rst_n in scan mode
    scan_en = 1'b0;
    scan_mode = 1'b1;
    set_config(32'h0000_0041);
    assert_dec_rst_n("scan mode");
    offer_one_beat();
    wait_offline_seen();
    ahb_expect(BRIDGE_ADDRESS, 32'd1, ALL_BITS, "BRIDGE with dec_rst_n asserted in scan mode");
    expect_offline_access(1'b0, CONFIG_ADDRESS, "CONFIG read with dec_rst_n asserted in scan mode");
    release_dec_rst_n();
    time_ports_up(scan_iss, scan_llr);
    $display("scan mode: iss_ready and llr_ready rise at dec_clk edges %0d and %0d after dec_rst_n rises",
             scan_iss, scan_llr);
    expect_port_up("iss_ready", scan_iss, func_iss);
    expect_port_up("llr_ready", scan_llr, func_llr);
    wait_bridge_clear();
    ahb_expect(CONFIG_ADDRESS, CONFIG_RESET, ALL_BITS, "CONFIG after dec_rst_n in scan mode");

    // hresetn in scan mode leaves the dec_clk domain as it is
    set_config(32'h0000_0052);
    ports = {iss_ready, llr_ready};
    @(posedge hclk);
    #7.3;
    hresetn = 1'b0;
    repeat (3) begin
      @(posedge hclk);
      if ({iss_ready, llr_ready} !== ports)
        fail($sformatf("iss_ready and llr_ready %b with hresetn asserted in scan mode, %b before",
                       {iss_ready, llr_ready}, ports));
    end
    release_hresetn();
    expect_bridge_after_hresetn(1'b1, "hresetn in scan mode");
    ahb_expect(CONFIG_ADDRESS, 32'h0000_0052, ALL_BITS, "CONFIG after hresetn in scan mode");

    // access in the first hclk cycle after hresetn
    pulse_hresetn("in scan mode");
    first_cycle_access(ahb_single(1'b1, CONFIG_ADDRESS, 32'h0000_0061), data, waits,
                       "CONFIG write in the first hclk cycle after hresetn in scan mode");
    if (waits == 0)
      fail("CONFIG write in the first hclk cycle after hresetn in scan mode completed without wait states");
    ahb_expect(CONFIG_ADDRESS, 32'h0000_0061, ALL_BITS, "CONFIG written after hresetn in scan mode");

    // back to functional mode, loader empty
    scan_mode = 1'b0;
    assert_dec_rst_n("functional mode");
    clear_streams();
    repeat (4)
      @(posedge dec_clk);
    release_dec_rst_n();
    wait_bridge_clear();
  endtask

  // DECODER RESET
  task automatic run_dec_reset();
    string name;
    logic [31:0] data;
    bit write;
    realtime asserted;
    int done_before;
    bit done_first;
    bit short_pulse;
    real delay;
    string access;
    realtime shortest;
    realtime longest;

    name = case_for("z27");
    reset_all();

    // one codeword decoding, the next one half loaded, and words still to come
    load_case(name);
    if (case_codewords < 3)
      give_up($sformatf("case %s needs three codewords", name));
    set_config(case_config[0]);
    clear_streams();
    queue_case(case_codewords);
    open_streams();
    wait_results(1, "first result");
    wait_beats(2 * beats_per_codeword + beats_per_codeword / 2, "codeword 2 half loaded");
    @(posedge dec_clk);
    #(dec_period * 0.37);
    dec_rst_n = 1'b0;
    #0.1;
    check_ports_low("right after the assertion of dec_rst_n");
    $display("dec_rst_n asserted mid-codeword after %0d instructions, %0d beats, %0d words, %0d results",
             issue_taken, beat_taken, word_seen, result_seen);

    // AHB accesses complete while dec_clk is in reset
    repeat (3)
      @(posedge hclk);
    ahb_expect(BRIDGE_ADDRESS, 32'd1, ALL_BITS, "BRIDGE in dec_clk reset");
    expect_offline_access(1'b0, CONFIG_ADDRESS, "CONFIG read in dec_clk reset");
    expect_offline_access(1'b1, CONFIG_ADDRESS, "CONFIG write in dec_clk reset");
    expect_offline_access(1'b0, STATUS_ADDRESS, "STATUS read in dec_clk reset");

    // The next case is offered before the release, so both ports see it at the first edge.
    // Its LLR beats wait for CONFIG unless the case runs at the reset value of CONFIG.
    clear_streams();
    load_case("early");
    queue_case(case_codewords < 2 ? case_codewords : 2);
    issue_limit = issue_queue.size();
    if (case_config[0] == CONFIG_RESET)
      beat_limit = beat_queue.size();
    repeat (3)
      @(posedge dec_clk);
    #(dec_period * 0.45);
    dec_rst_n = 1'b1;
    expect_offline_access(1'b0, CONFIG_ADDRESS, "CONFIG read in the first hclk cycle after dec_rst_n rises");
    wait_bridge_clear();
    ahb_expect(CONFIG_ADDRESS, CONFIG_RESET, ALL_BITS, "CONFIG after dec_rst_n");
    ahb_write(CONFIG_ADDRESS, case_config[0]);
    if (beat_limit == 0) begin
      $display("case %s has CONFIG 0x%02h: LLR beats offered after CONFIG is written", case_name, case_config[0]);
      beat_limit = beat_queue.size();
    end
    wait_streams_done(500);
    expect_counters(result_queue.size(), "after dec_rst_n");

    // dec_rst_n in the middle of an access to a dec_clk register. The last eight pulses are
    // shorter than a dec_clk period, and the write they cut must still be dropped. A read cut
    // by the reset returns 0, or the value from before it if the dec_clk side answered first,
    // which it cannot have done for an access taken after the assertion.
    for (int trial = 0; trial < 16; trial++) begin
      short_pulse = trial >= 8;
      write = short_pulse || trial % 3 == 2;
      delay = short_pulse ? 3.0 + (trial - 8) * 17.1 : 3.0 + trial * 23.3;
      set_config(32'h0000_0041);
      @(posedge hclk);
      done_before = ahb_done_count;
      data = 32'hDEAD_BEEF;
      fork
        begin
          if (write)
            ahb_write(CONFIG_ADDRESS, 32'h0000_0031);
          else
            ahb_read(CONFIG_ADDRESS, data);
        end
        begin
          #(delay);
          done_first = ahb_done_count != done_before;
          asserted = $realtime;
          dec_rst_n = 1'b0;
          if (short_pulse) begin
            #(SHORT_RESET);
            dec_rst_n = 1'b1;
          end
        end
      join
      if (done_first) begin
        if (!write && data !== 32'h0000_0041)
          fail($sformatf("CONFIG read before dec_rst_n reads %08h, expected 00000041", data));
      end else begin
        if (!write && ahb_taken_times[0] > asserted && data !== 32'd0)
          fail($sformatf("CONFIG read taken %0.1f ns after dec_rst_n fell reads %08h, expected 0",
                         ahb_taken_times[0] - asserted, data));
        else if (!write && data !== 32'd0 && data !== 32'h0000_0041)
          fail($sformatf("CONFIG read cut by dec_rst_n %0.1f ns into it reads %08h, expected 0 or 00000041",
                         asserted - ahb_taken_times[0], data));
        access = write ? "write" : "read";
        if (ahb_done_time - asserted > CUT_ACCESS_CYCLES * HCLK_PERIOD)
          fail($sformatf("%s cut by dec_rst_n completed %0.1f ns after the assertion", access, ahb_done_time - asserted));
      end
      if (!short_pulse) begin
        repeat (5)
          @(posedge hclk);
        @(posedge dec_clk);
        #(dec_period * 0.6);
        dec_rst_n = 1'b1;
      end
      wait_bridge_clear();
      ahb_expect(CONFIG_ADDRESS, CONFIG_RESET, ALL_BITS,
                 $sformatf("CONFIG after a %s dec_rst_n %0.1f ns into a %s", short_pulse ? "short" : "long", delay,
                           write ? "write" : "read"));
    end

    // handshake timing and a second pulse inside it
    time_bridge_clear(shortest, longest);
    run_double_dec_reset(shortest, longest);
    run_bridge_edge();
    run_scan_resets();

    // a whole case from scratch
    play_case(name);
    expect_counters(result_queue.size(), "after the last case");
  endtask

  // FABRIC RESET
  task automatic ahb_background();
    logic [31:0] data;
    background_running = 1'b1;
    background_active = 1'b1;
    while (background_running) begin
      ahb_expect(ID_ADDRESS, ID_VALUE, ALL_BITS, "ID during traffic");
      ahb_read(STATUS_ADDRESS, data);
      ahb_expect(CONFIG_ADDRESS, background_config, ALL_BITS, "CONFIG during traffic");
      ahb_read(LAST_RESULT_ADDRESS, data);
    end
    background_active = 1'b0;
  endtask

  task automatic run_h_reset();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    int done_before;
    int waits;
    bit completed;
    real delay;

    reset_all();

    // CONFIG write in the first hclk cycle after hresetn
    set_config(32'h12);
    pulse_hresetn("before a CONFIG write");
    first_cycle_access(ahb_single(1'b1, CONFIG_ADDRESS, 32'h61), data, waits,
                       "CONFIG write in the first hclk cycle after hresetn");
    if (waits == 0)
      fail("CONFIG write in the first hclk cycle after hresetn completed without wait states");
    ahb_expect(CONFIG_ADDRESS, 32'h61, ALL_BITS, "CONFIG after a write in the first hclk cycle after hresetn");

    // ID read in the first hclk cycle after hresetn
    pulse_hresetn("before an ID read");
    first_cycle_expect(ID_ADDRESS, ID_VALUE, "ID in the first hclk cycle after hresetn");

    // BRIDGE reads from the first hclk cycle after hresetn
    pulse_hresetn("before BRIDGE reads");
    expect_bridge_after_hresetn(1'b1, "hresetn alone");

    // hresetn in the middle of a CONFIG write, then a read in the first hclk cycle after it
    for (int trial = 0; trial < 12; trial++) begin
      old_value = trial % 2 == 0 ? 32'h12 : 32'h61;
      new_value = trial % 2 == 0 ? 32'h61 : 32'h12;
      delay = 2.0 + trial * 19.3;
      set_config(old_value);
      @(posedge hclk);
      done_before = ahb_done_count;
      fork
        ahb_write(CONFIG_ADDRESS, new_value);
      join_none
      #(delay);
      hresetn = 1'b0;
      disable fork;
      ahb_idle();
      completed = ahb_done_count != done_before;
      repeat (2)
        @(posedge hclk);
      release_hresetn();
      first_cycle_access(ahb_single(1'b0, CONFIG_ADDRESS), first, waits, "CONFIG read after hresetn cut a write");
      if (first !== old_value && first !== new_value)
        fail($sformatf("CONFIG reads %08h in the first hclk cycle after hresetn %0.1f ns into a write of %08h over %08h",
                       first, delay, new_value, old_value));
      else if (completed && first !== new_value)
        fail($sformatf("CONFIG %08h after a completed write of %08h", first, new_value));
      repeat (30)
        @(posedge hclk);
      ahb_read(CONFIG_ADDRESS, second);
      if (second !== old_value && second !== new_value)
        fail($sformatf("CONFIG %08h after hresetn %0.1f ns into a write of %08h over %08h", second, delay,
                       new_value, old_value));
      else if (second !== first && (first === old_value || first === new_value))
        fail($sformatf("CONFIG changed from %08h to %08h after hresetn %0.1f ns into a write", first, second, delay));
    end

    // hresetn during traffic
    load_case(case_for("z27"));
    if (case_codewords < 2)
      give_up($sformatf("case %s needs two codewords", case_name));
    set_config(case_config[0]);
    background_config = case_config[0];
    clear_streams();
    queue_case(case_codewords);
    open_streams();
    fork
      ahb_background();
    join_none
    wait_beats(beats_per_codeword + beats_per_codeword / 2, "codeword 1 half loaded");
    pulse_hresetn("while codeword 0 decodes");
    first_cycle_expect(ID_ADDRESS, ID_VALUE, "ID in the first hclk cycle after hresetn during traffic");
    ahb_expect(CONFIG_ADDRESS, case_config[0], ALL_BITS, "CONFIG after hresetn");
    fork
      ahb_background();
    join_none
    wait_results(1, "first result");
    pulse_hresetn("after the first result");
    first_cycle_expect(CONFIG_ADDRESS, case_config[0], "CONFIG in the first hclk cycle after hresetn");
    fork
      ahb_background();
    join_none
    wait_streams_done(500);
    background_running = 1'b0;
    while (background_active)
      @(posedge hclk);
    expect_counters(result_queue.size(), "after hresetn pulses");
    ahb_expect(STATUS_ADDRESS, 32'd0, ALL_BITS, "STATUS after the case");
  endtask

  // ACCESS IN THE FIRST HCLK CYCLES AFTER HRESETN
  // A CONFIG access goes in hclk cycle 1 to 4 after hresetn rises, behind BRIDGE reads, with the
  // dec_clk domain online, held in reset, or in its handshake after a dec_rst_n release just
  // before hresetn. In the first three cycles the access is taken and waits for the slave to see
  // the domain. It is then served, or completes with a read of 0 or a dropped write if the
  // domain is offline. From the fourth cycle an access to an offline domain completes at once,
  // so a waiting one must be done by the edge that ends the fourth cycle.
  task automatic run_h_reset_window();
    ahb_transfer_t transfers [$];
    logic [31:0] read_data [$];
    int waits [$];
    logic [31:0] expected;
    longint taken_edge;
    longint done_edge;
    bit write;
    bit online;
    bit early;
    string state;
    string access;
    string what;

    for (int mode = 0; mode < 3; mode++)
      for (int cycle = 1; cycle <= H_RESET_BRIDGE_CYCLES + 1; cycle++)
        for (int kind = 0; kind < 2; kind++) begin
          write = kind == 1;
          online = mode == 0;
          early = cycle <= H_RESET_BRIDGE_CYCLES;
          state = mode == 0 ? "online" : mode == 1 ? "in reset" : "in its reset handshake";
          access = write ? "write" : "read";
          what = $sformatf("CONFIG %s in hclk cycle %0d after hresetn rises, dec_clk domain %s", access, cycle, state);
          set_config(32'h0000_0012);

          // resets
          @(posedge hclk);
          #7.3;
          hresetn = 1'b0;
          if (!online)
            dec_rst_n = 1'b0;
          repeat (3)
            @(posedge hclk);
          if (mode == 2) begin
            #5.1;
            dec_rst_n = 1'b1;
          end
          release_hresetn();

          // BRIDGE reads ahead of the access and one behind it
          transfers = {};
          for (int i = 1; i < cycle; i++)
            transfers.push_back(ahb_single(1'b0, BRIDGE_ADDRESS));
          transfers.push_back(ahb_single(write, CONFIG_ADDRESS, 32'h0000_0061));
          transfers.push_back(ahb_single(1'b0, BRIDGE_ADDRESS));
          first_cycle_burst(transfers, read_data, waits, what);
          taken_edge = hclk_edges_between(h_release_time, ahb_taken_times[cycle - 1]);
          done_edge = hclk_edges_between(h_release_time, ahb_taken_times[cycle]);
          if (taken_edge != cycle)
            give_up($sformatf("%s: address phase taken at hclk edge %0d after hresetn rises", what, taken_edge));

          // completion
          if ((online || early) && waits[cycle - 1] == 0)
            fail($sformatf("%s: completed without wait states, expected to be taken", what));
          if (!online && !early && waits[cycle - 1] != 0)
            fail($sformatf("%s: %0d wait states while BRIDGE reads 1, expected none", what, waits[cycle - 1]));
          if (!online && early && done_edge > H_RESET_BRIDGE_CYCLES + 2)
            fail($sformatf("%s: completed at hclk edge %0d after hresetn rises, after %0d wait states, expected by edge %0d",
                           what, done_edge, waits[cycle - 1], H_RESET_BRIDGE_CYCLES + 2));
          expected = online ? 32'h0000_0012 : 32'd0;
          if (!write && read_data[cycle - 1] !== expected)
            fail($sformatf("%s: reads %08h, expected %08h", what, read_data[cycle - 1], expected));

          // write applied or dropped
          if (mode == 1) begin
            @(posedge dec_clk);
            #(dec_period * 0.3);
            dec_rst_n = 1'b1;
          end
          if (!online)
            wait_bridge_clear();
          expected = online ? (write ? 32'h0000_0061 : 32'h0000_0012) : CONFIG_RESET;
          ahb_expect(CONFIG_ADDRESS, expected, ALL_BITS, {what, ", CONFIG after it"});
        end
  endtask

  // BOTH RESETS
  // dec_rst_n and hresetn overlap, asserted and released in either order, with a CONFIG write
  // in flight. The short gaps release the second reset while the bridge's handshake from the
  // first still runs, the long ones after it would have completed.
  task automatic run_both_resets();
    bit dec_first_down;
    bit dec_first_up;
    bit long_gap;
    realtime gap;
    realtime delay;
    string first_down;
    string first_up;
    string what;

    for (int trial = 0; trial < 8; trial++) begin
      dec_first_down = trial[0];
      dec_first_up = trial[1];
      long_gap = trial[2];
      gap = long_gap ? 23.0 * HCLK_PERIOD + 3.3 : 1.3 * HCLK_PERIOD + 1.9 * trial;
      first_down = dec_first_down ? "dec_rst_n" : "hresetn";
      first_up = dec_first_up ? "dec_rst_n" : "hresetn";
      what = $sformatf("%s asserted first, %s released first, %0.1f ns apart", first_down, first_up, gap);
      set_config(32'h0000_0061);
      @(posedge hclk);
      fork
        ahb_write(CONFIG_ADDRESS, 32'h0000_0033);
      join_none
      #(9.0 + 11.3 * trial);
      if (dec_first_down) begin
        dec_rst_n = 1'b0;
        #(13.1 + 2.7 * trial);
      end
      hresetn = 1'b0;
      disable fork;
      ahb_idle();
      if (!dec_first_down) begin
        #(13.1 + 2.7 * trial);
        dec_rst_n = 1'b0;
      end
      repeat (3)
        @(posedge hclk);
      $display("both resets: %s", what);

      if (dec_first_up) begin
        @(posedge dec_clk);
        #(dec_period * 0.3);
        dec_rst_n = 1'b1;
        #(gap);
        release_hresetn();
        if (ahb_hreadyout !== 1'b1)
          fail($sformatf("%s: ahb_hreadyout %b after hresetn rises", what, ahb_hreadyout));
        expect_bridge_after_hresetn(long_gap, what);
        wait_bridge_clear();
      end else begin
        release_hresetn();
        if (ahb_hreadyout !== 1'b1)
          fail($sformatf("%s: ahb_hreadyout %b after hresetn rises", what, ahb_hreadyout));
        expect_bridge_after_hresetn(1'b0, what);
        #(gap);
        dec_rst_n = 1'b1;
        measure_bridge_clear(what, delay);
      end

      // both sides idle and the bridge in service
      ahb_expect(CONFIG_ADDRESS, CONFIG_RESET, ALL_BITS, {"CONFIG after both resets, ", what});
      ahb_expect(STATUS_ADDRESS, 32'd0, ALL_BITS, {"STATUS after both resets, ", what});
      ahb_write(CONFIG_ADDRESS, 32'h0000_0052);
      ahb_expect(CONFIG_ADDRESS, 32'h0000_0052, ALL_BITS, {"CONFIG written after both resets, ", what});
    end
  endtask

  // RUN SELECTION
  // Each run task is called from one place only, and the runs are shared out between three
  // processes, because the simulator inlines a task into its process at every call and one large
  // process takes the C++ compiler far longer to build than three smaller ones. The plusarg picks
  // a list of steps, and the process that owns them plays them.
  string test;
  string steps [$];
  int    group;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("test %s, dec_clk period %0.3f ns, hclk period %0.3f ns", test, dec_period, HCLK_PERIOD);
    group = 1;
    case (test)
      "workload", "z27", "z54", "scoreboard", "backpressure", "offset_hold", "issue_rate":
        steps = '{test};
      "offset0":
        steps = '{"offset0", "offset_hold"};
      "split":
        steps = '{"split", "full_pass", "issue_rate"};
      "early":
        steps = '{"early", "one_error"};
      "mixed_z": begin
        group = 2;
        steps = '{"mixed_z", "start_before_load", "start_after_unload"};
      end
      "start_wait": begin
        group = 2;
        steps = '{"start_before_load", "start_after_unload"};
      end
      "ahb": begin
        group = 2;
        steps = '{"ahb", "unused_codes"};
      end
      "unused_codes": begin
        group = 2;
        steps = '{test};
      end
      "dec_reset": begin
        group = 3;
        steps = '{test};
      end
      "h_reset": begin
        group = 3;
        steps = '{"h_reset", "h_reset_window", "both_resets"};
      end
      default:
        give_up({"unknown test ", test});
    endcase
  end

  initial begin : streams
    #1;
    if (group != 1)
      disable streams;
    foreach (steps[i]) begin
      case (steps[i])
        "workload":
          run_workload();
        "z27", "z54", "scoreboard", "offset0", "split", "early", "full_pass", "one_error":
          run_case(steps[i], steps[i] == "full_pass" || steps[i] == "one_error");
        "offset_hold":
          run_offset_hold();
        "issue_rate":
          run_issue_rate();
        "backpressure":
          run_backpressure();
        default:
          give_up({"unknown step ", steps[i]});
      endcase
    end
    finish_bench();
  end

  initial begin : port_rules
    #1;
    if (group != 2)
      disable port_rules;
    foreach (steps[i]) begin
      case (steps[i])
        "mixed_z":
          run_mixed_z();
        "start_before_load":
          run_start_before_load();
        "start_after_unload":
          run_start_after_unload();
        "ahb":
          run_ahb();
        "unused_codes":
          run_unused_codes();
        default:
          give_up({"unknown step ", steps[i]});
      endcase
    end
    finish_bench();
  end

  initial begin : resets
    #1;
    if (group != 3)
      disable resets;
    foreach (steps[i]) begin
      case (steps[i])
        "dec_reset":
          run_dec_reset();
        "h_reset":
          run_h_reset();
        "h_reset_window":
          run_h_reset_window();
        "both_resets":
          run_both_resets();
        default:
          give_up({"unknown step ", steps[i]});
      endcase
    end
    finish_bench();
  end

endmodule
