#!/usr/bin/env python3
import argparse
import os
import random
import sys

import channel
import codes
import issue
import program
import schedule
from decoder import Decoder, hard_bits
from layout import check_passes

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
SEARCH_LIMIT = 400
DEFAULT_OFFSET = 1


class Codeword:
    """How one codeword of a case is drawn, and what its outcome must be."""

    def __init__(self, ebn0_db=None, want=None, port_minus_64=False, seed=0, wrong=(), shows=None):
        self.ebn0_db = ebn0_db          # None gives clean LLRs of full magnitude
        self.want = want
        self.port_minus_64 = port_minus_64
        self.seed = seed
        self.wrong = wrong              # (value, magnitude) pairs sent with the wrong sign
        self.shows = shows              # further test on (decoder, llrs, outcome), with a note for the report


def any_outcome(outcome):
    return True


def full_length(outcome):
    return outcome.passes == outcome.limit


def early(outcome):
    return outcome.decoded and outcome.passes < outcome.limit


def stops_in(iteration):
    return lambda outcome: outcome.decoded and outcome.iteration == iteration


def stops_at_first_window(outcome):
    return outcome.decoded and outcome.passes == outcome.per_iteration


def never(outcome):
    return not outcome.decoded


def late_offset_visible(entries, offset=0):
    """The last write-backs of the last pass, given another offset, change the hard decisions."""
    def shows(decoder, llrs, outcome):
        length = len(decoder.passes[(outcome.passes - 1) % outcome.per_iteration])
        other = decoder.decode(llrs, late_offset=(outcome.passes, length - entries, offset))
        changed = [index for index, (a, b) in enumerate(zip(outcome.words, other.words)) if a != b]
        note = "offset %d on the last %d write-backs changes hard-decision words %s" % (
            offset, entries, ", ".join(str(index) for index in changed))
        return bool(changed), note
    return shows


CASES = {
    "small": dict(lifting=27, iterations=3, order="searched", codewords=[
        Codeword(4.5, early, seed=100),
        Codeword(None, stops_at_first_window, port_minus_64=True, seed=110),
    ]),
    "z27": dict(lifting=27, iterations=8, order="searched", codewords=[
        Codeword(2.5, early, seed=200),
        Codeword(2.0, any_outcome, seed=210),
        Codeword(3.0, early, seed=220),
    ]),
    "z54": dict(lifting=54, iterations=8, order="searched", codewords=[
        Codeword(2.5, early, seed=300),
        Codeword(2.5, any_outcome, seed=310),
        Codeword(3.0, early, seed=320),
    ]),
    "workload": dict(lifting=81, iterations=8, order="searched", codewords=[
        Codeword(1.0, full_length, seed=400 + 10 * index) for index in range(5)
    ]),
    "split": dict(lifting=81, rate="5/6", iterations=8, order="searched", codewords=[
        Codeword(4.0, early, seed=500),
        Codeword(3.5, any_outcome, seed=510),
    ]),
    "early": dict(lifting=81, iterations=8, order="searched", codewords=[
        Codeword(None, stops_at_first_window, seed=600),
        Codeword(3.5, stops_in(4), seed=610),
        Codeword(2.5, stops_in(8), seed=620),
        Codeword(1.0, never, seed=630),
    ]),
    "scoreboard": dict(lifting=81, iterations=2, order="adversarial", codewords=[
        Codeword(2.5, any_outcome, seed=700),
    ]),
    "offset0": dict(lifting=27, iterations=8, order="searched", offset=0, codewords=[
        Codeword(2.5, early, seed=800),
    ]),
    # Every block row of this code has degree 22, so each pass holds RF_DEPTH row-cycles and
    # writes register-file entry 21, which no other case reaches.
    "full_pass": dict(lifting=27, rate="5/6", iterations=8, order="searched", codewords=[
        Codeword(4.0, early, seed=1000),
        Codeword(3.5, stops_in(7), seed=1010),
        Codeword(2.5, never, seed=1020),
    ]),
    # Values 76 of column 19, 79 of column 14 and 16 of column 16 are parity values whose two check
    # nodes share a lane and sub-row, so each stays wrong and keeps both check nodes odd. Value 17 of
    # column 6 is read by the first row-cycle of the schedule.
    "one_error": dict(lifting=81, iterations=8, order="searched", codewords=[
        Codeword(None, never, wrong=[(19 * 81 + 76, 63)], seed=900),
        Codeword(None, early, wrong=[(6 * 81 + 17, 5)], seed=910),
        Codeword(None, never, wrong=[(14 * 81 + 79, 13)], seed=920),
        Codeword(None, never, wrong=[(16 * 81 + 16, 13)], seed=930),
    ]),
    # Offset 0 on only the last four write-backs of the last pass must change the hard decisions,
    # so that a CONFIG write landing as the codeword ends is seen.
    "offset_hold": dict(lifting=27, rate="5/6", iterations=2, order="searched", codewords=[
        Codeword(2.0, full_length, seed=1100, shows=late_offset_visible(4)),
    ]),
    "throughput": dict(lifting=81, rate="5/6", iterations=8, order="naive", codewords=[
        Codeword(1.0, full_length, seed=1200 + 10 * index) for index in range(4)
    ]),
}


def order(code, name):
    if name == "searched":
        return schedule.searched(code)
    if name == "adversarial":
        return schedule.adversarial(code)
    return schedule.naive(code)


def draw(code, decoder, spec):
    """Try seeds from spec.seed upwards until the outcome is the one wanted."""
    for seed in range(spec.seed, spec.seed + SEARCH_LIMIT):
        rng = random.Random(seed)
        word = channel.encode(code, channel.random_info(code, rng))
        if spec.ebn0_db is None:
            llrs = channel.clean(word)
        else:
            llrs = channel.transmit(code, word, spec.ebn0_db, rng)
        for value, magnitude in spec.wrong:
            llrs[value] = magnitude if word[value] else -magnitude
        outcome = decoder.decode(llrs)
        if not spec.want(outcome):
            continue
        note = ""
        if spec.shows is not None:
            seen, note = spec.shows(decoder, llrs, outcome)
            if not seen:
                continue
        return seed, word, llrs, outcome, note
    raise RuntimeError("no seed in %d tries gives the wanted outcome" % SEARCH_LIMIT)


def beats(llrs, port_minus_64):
    lines = []
    for start in range(0, len(llrs), 8):
        value = 0
        for index, llr in enumerate(llrs[start:start + 8]):
            if port_minus_64 and llr == -channel.LLR_MAX:
                llr = -64
            value |= (llr & 0x7F) << (7 * index)
        lines.append("%014x" % value)
    return lines


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def build(name, spec, directory, verbose=True):
    code = codes.code(spec["lifting"], spec.get("rate", "1/2"))
    iterations = spec["iterations"]
    offset = spec.get("offset", DEFAULT_OFFSET)
    passes = order(code, spec["order"])
    check_passes(code, passes)
    decoder = Decoder(code, passes, iterations, offset)

    llr_lines = []
    instruction_lines = []
    hard_lines = []
    result_lines = []
    summary_lines = []
    report = []
    for number, codeword_spec in enumerate(spec["codewords"]):
        seed, word, llrs, outcome, note = draw(code, decoder, codeword_spec)
        buffer = number % 2
        llr_lines += beats(llrs, codeword_spec.port_minus_64)
        for instr, opa, opb in program.codeword_program(code, passes, iterations):
            instruction_lines.append("%08x%08x%08x" % (instr, opa, opb))
        for index, data in enumerate(outcome.words):
            last = 1 if index == len(outcome.words) - 1 else 0
            hard_lines.append("%09x" % (last << 32 | data))
        result = (1 << 31 if outcome.decoded else 0) | buffer << 16 | outcome.passes
        result_lines.append("%08x" % result)
        summary_lines.append("%08x" % (outcome.passes << 16 | outcome.iteration))
        errors = sum(a != b for a, b in zip(hard_bits(code, outcome.posterior), word))
        report.append("  codeword %d: seed %d, %s, %s at pass %d (iteration %d), %d bit errors"
                      % (number, seed,
                         "clean" if codeword_spec.ebn0_db is None else "Eb/N0 %.2f dB" % codeword_spec.ebn0_db,
                         "decoded" if outcome.decoded else "not decoded",
                         outcome.passes, outcome.iteration, errors))
        if note:
            report.append("    " + note)

    timing = issue.simulate(code, passes, iterations)
    config = [
        codes.LIFTING_CODE[code.lifting] | offset << 4,
        len(spec["codewords"]),
        len(llr_lines),
        len(instruction_lines),
        len(hard_lines),
        len(result_lines),
        code.lifting,
        len(passes),
        iterations,
        code.info_columns,
        timing.cycles_per_codeword(),
    ] + [0] * 5

    folder = os.path.join(directory, name)
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "config.hex"), ["%08x" % value for value in config])
    write(os.path.join(folder, "llr.hex"), llr_lines)
    write(os.path.join(folder, "instr.hex"), instruction_lines)
    write(os.path.join(folder, "hd.hex"), hard_lines)
    write(os.path.join(folder, "result.hex"), result_lines)
    write(os.path.join(folder, "codewords.hex"), summary_lines)
    if verbose:
        print("%s: %s, offset %d, %d iterations, M %d, %d cycles/codeword"
              % (name, code.name, offset, iterations, len(passes), timing.cycles_per_codeword()))
        print("\n".join(report))


def main():
    parser = argparse.ArgumentParser(description="Write the test cases in tests/cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--directory", default=CASES_DIR)
    args = parser.parse_args()

    names = args.names or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error("unknown case %s" % name)
        build(name, CASES[name], os.path.normpath(args.directory))
    return 0


if __name__ == "__main__":
    sys.exit(main())
