LDPC decoder interface
======================

The block has four streaming ports on dec_clk, an AHB-Lite slave on hclk and the scan ports. Every valid/ready port follows the same rule: a transfer happens at a rising edge of its clock where valid and ready are both high, valid never waits for ready, and data is held while valid is high and ready is low.

Ports
-----

==================  =====  =====  ========  =====  ==================================================
port                dir    width  clock     edge   function
==================  =====  =====  ========  =====  ==================================================
dec_clk             in     1                south  decoder clock, 78 MHz
dec_rst_n           in     1                south  decoder reset, active low, asynchronous assertion
hclk                in     1                south  fabric clock, 50 MHz
hresetn             in     1                south  fabric reset, active low, asynchronous assertion, released synchronously to hclk
iss_valid           in     1      dec_clk   south  instruction offered
iss_ready           out    1      dec_clk   south  instruction taken
iss_instr           in     32     dec_clk   south  instruction word (funct3 in bits 14:12)
iss_opa             in     32     dec_clk   south  first operand
iss_opb             in     32     dec_clk   south  second operand
res_valid           out    1      dec_clk   south  result offered
res_ready           in     1      dec_clk   south  result taken
res_data            out    32     dec_clk   south  result word of a FINISH
llr_valid           in     1      dec_clk   west   LLR beat offered
llr_ready           out    1      dec_clk   west   LLR beat taken
llr_data            in     56     dec_clk   west   eight 7-bit LLRs, value i in bits 7i+6:7i
hd_valid            out    1      dec_clk   east   hard-decision word offered
hd_ready            in     1      dec_clk   east   hard-decision word taken
hd_data             out    32     dec_clk   east   32 hard decisions, bit b is information bit 32w+b
hd_last             out    1      dec_clk   east   last word of the codeword
ahb_hsel            in     1      hclk      south  slave select
ahb_haddr           in     12     hclk      south  byte address
ahb_htrans          in     2      hclk      south  transfer type
ahb_hwrite          in     1      hclk      south  write
ahb_hsize           in     3      hclk      south  size (only 32-bit transfers are supported)
ahb_hwdata          in     32     hclk      south  write data
ahb_hready          in     1      hclk      south  previous transfer complete
ahb_hreadyout       out    1      hclk      south  this slave's transfer complete
ahb_hresp           out    1      hclk      south  always OKAY (0)
ahb_hrdata          out    32     hclk      south  read data
scan_en             in     1      shift     south  scan shift enable, clock gates' test enable
scan_mode           in     1      shift     south  scan mode, synchronized resets follow their ports
scan_in             in     40     shift     south  chain inputs, 0 to 38 on dec_clk, 39 on hclk
scan_out            out    40     shift     south  chain outputs
==================  =====  =====  ========  =====  ==================================================

Every output of the streaming ports, iss_ready included, comes from a register, and no input reaches an output in the same cycle. Out of reset, iss_ready is low only while the instruction queue is full, whatever the instruction offered. The core may therefore form iss_valid and iss_instr from iss_ready in the same cycle.

The instruction set, the result word and the early-stop rule are in ``specification.rst``.

Registers
---------

Addresses are byte offsets on ``ahb_haddr``. Only word transfers are supported and ``ahb_hsize`` is not decoded. A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.

=======  ===========  ====  ==========  ==========================================================
offset   name         type  reset       fields
=======  ===========  ====  ==========  ==========================================================
0x000    ID           RO    0x4C445043  block identification
0x004    CONFIG       RW    0x00000002  [1:0] lifting factor (0: 27, 1: 54, 2: 81, 3: as 2), [6:4] offset
0x008    STATUS       RO    0x00000000  [2:0] buffer 0 state, [6:4] buffer 1 state, [8] codeword open (rises as the buffer turns decoding, falls as FINISH executes in the issue stage, after FINISH is taken and before its result is produced), [9] res_valid
0x00C    DECODED      RO    0x00000000  results with bit 31 set, wrapping
0x010    FAILED       RO    0x00000000  results with bits 31 and 30 clear, wrapping
0x014    LAST_RESULT  RO    0x00000000  the last result word produced
0x018    BRIDGE       RO    0x00000001  [0] dec_clk domain offline
=======  ===========  ====  ==========  ==========================================================

ID, BRIDGE and unused offsets answer with no wait state. Unused offsets read 0 and ignore writes, and so do writes to read-only registers. CONFIG, STATUS, DECODED, FAILED and LAST_RESULT live in the dec_clk domain. An access to one of them holds ``ahb_hreadyout`` low while a four-phase handshake crosses to dec_clk and back, typically 6 to 10 hclk cycles. BRIDGE resets to 1 and reads 0 once the dec_clk domain has left reset and the bridge has completed its reset handshake.

hresetn is asserted asynchronously and released synchronously to hclk, as the AHB specification defines HRESETn, with the AHB input budget of 10 ns. The AHB-Lite slave is reset by it directly, so it captures an address phase in the first hclk cycle after hresetn rises. A dec_clk register accessed then completes once the handshake has crossed, like any other access. dec_rst_n is released inside the block through a two-flop reset synchronizer. iss_ready and llr_ready rise at the third rising edge of dec_clk after dec_rst_n rises (llr_ready only for a beat offered with a free buffer), so the first transfer is at the fourth. dec_rst_n is asynchronous to dec_clk, so when it rises close enough to an edge for the synchronizer to take it an edge late, both move one edge later. res_valid and hd_valid rise only once there is a result or a word to send. Nothing offered before then is lost. After a dec_clk reset, software reads BRIDGE until bit 0 is 0 before it accesses a dec_clk register.

The bridge tells each side of a dec_clk reset through a handshake of its own. The dec_clk side raises an offline flag at the assertion of dec_rst_n. The AHB side sees the flag through a two-flop synchronizer within three hclk cycles, abandons an access in flight, and acknowledges. The dec_clk side serves requests again only after the acknowledgement has been high, with no request raised, for eight dec_clk cycles, which is longer than the AHB side takes to drop an acknowledgement left from an earlier reset. A request raised before the AHB side saw the reset is therefore never served after it.

After a dec_rst_n held low for at least three hclk cycles, the dec_clk side serves again from the twelfth dec_clk edge after the release. Two edges go to the reset synchronizer, two to the acknowledgement's synchronizer, and eight to the count. The AHB side clears BRIDGE at the third hclk edge after that. With T_d and T_h the two periods, BRIDGE therefore reads 0 from between 11 T_d + 2 T_h and 12 T_d + 3 T_h after dec_rst_n rises, plus about 3 ns for the flip-flops and wires of the two crossings. At 78 and 50 MHz that is 181 to 217 ns.

hresetn sets the acknowledgement, because it also clears the request, so BRIDGE reads 1 for the first three hclk cycles after hresetn rises. An access to a dec_clk register in those three cycles is taken and waits until the slave has seen the state of the dec_clk domain. It is then served like any other access, or completes with reads of 0 and writes dropped if the domain is offline. Nothing on the AHB side is reached by dec_rst_n except through a synchronizer.

Order at shared resources
-------------------------

============================================  ========================================================================================================================
requests that meet                            outcome
============================================  ========================================================================================================================
write-back and loader, posterior port 0       write-back writes, the loader waits for the next free cycle
issue and unloader, posterior port 1          the issue stage reads, the unloader waits
read and write of one posterior row           never at one edge: the read is held until the edge after the write is captured
message row written and read again            the read comes at least three passes later, after the write (M >= 3 and issue rule 3)
FINISH and an untaken result                  the FINISH is taken and closes its codeword, and its result waits in the issue stage until res_valid is low. A further FINISH, and a FINISH without a codeword, waits in the issue stage behind it, and the port takes instructions until the queue is full
CONFIG write and a later read                 the write completes only after the dec_clk side has applied it, so the read returns it
CONFIG write and the loader                   a codeword takes CONFIG whole (lifting factor and offset) as it stands in the first cycle in which its first LLR beat is offered, and its buffer keeps it to the end of that codeword. A write completed before that cycle applies to the codeword, and a write started after it never does, whatever STATUS shows or the issue port has taken. A write still in flight in that cycle gives the codeword the old or the new CONFIG whole, because both fields are taken at one dec_clk edge
STATUS or counter read and an update          the value is sampled at one dec_clk edge, an update at that edge is not included
counter update                                DECODED or FAILED counts up at the edge at which the result is produced
AHB access while BRIDGE reads 1               completes at once, reads return 0, writes are dropped (from the fourth hclk cycle after hresetn rises)
dec_rst_n during an AHB access                the access completes by the fifth hclk edge after the assertion, whatever phase the handshake was in, or by the sixth when the synchronizer takes the offline flag a cycle late. An access whose address phase is at the third edge is still taken and waits one cycle. A read returns 0, or the value from before the reset if the dec_clk side answered before it. A write is dropped, or applied before the reset and then cleared by it
hresetn during an AHB access                  the access is abandoned, a CONFIG write is applied whole or not at all
dec_rst_n and hresetn together                both sides return to idle, and BRIDGE reads 0 after both releases, in either order
dec_rst_n during streaming                    the ports drop ready and valid at once, and the dec_clk state restarts from reset
============================================  ========================================================================================================================

The result of a codeword is produced before its first hard-decision word, because the unloader takes a buffer only once it is ``decoded``. The core may take the result later than the sink takes the words.
