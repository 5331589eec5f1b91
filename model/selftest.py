#!/usr/bin/env python3
"""Checks of the reference model and of the committed line vectors."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_vectors
import rs
import tracker
from tracker import ABORT, DEMAND, EXHAUSTED, POISON, RETRY, SCRUB, STATUS_CORRECTED, SUBCHANNEL

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


# field and code

def test_field():
    check(rs.EXP[255] == 1 and rs.EXP[8] == 0x1D, "alpha is not primitive in x^8+x^4+x^3+x^2+1")
    check(len(set(rs.EXP[:255])) == 255, "powers of alpha repeat before 255")
    for a in range(1, 256):
        check(rs.mul(a, rs.div(1, a)) == 1, f"no inverse for {a:#x}")


def test_encode(generator):
    for _ in range(200):
        word = rs.encode_codeword([generator.randrange(256) for _ in range(8)])
        check(rs.syndromes(word) == (0, 0), f"encoded codeword {word} has non-zero syndromes")


def test_every_single_error(generator):
    """Every error value in every position of a few codewords corrects."""
    for _ in range(4):
        word = rs.encode_codeword([generator.randrange(256) for _ in range(8)])
        for position in range(rs.LANES):
            for error in range(1, 256):
                received = list(word)
                received[position] ^= error
                outcome, lane, fixed = rs.decode_codeword(received)
                check(outcome == rs.CORRECTED and lane == position and fixed == word,
                      f"error {error:#x} at {position} not corrected")


def test_line_rules(generator):
    for lane in range(rs.LANES):
        data = generator.getrandbits(512)
        mask = gen_vectors.lane_mask(lane, {k: generator.randrange(1, 256) for k in range(8)})
        outcome, found, fixed = rs.decode_line(rs.encode_line(data) ^ mask)
        check((outcome, found, fixed) == (rs.CORRECTED, lane, data),
              f"single-device error on lane {lane} not corrected")

    data = generator.getrandbits(512)
    mask = gen_vectors.lane_mask(2, {0: 0x11}) | gen_vectors.lane_mask(5, {3: 0x22})
    check(rs.decode_line(rs.encode_line(data) ^ mask)[0] == rs.UNCORRECTABLE,
          "codewords correcting different lanes must make the line uncorrectable")
    check(rs.decode_line(rs.encode_line(data))[0] == rs.CLEAN, "a clean line is not clean")


def test_double_errors(generator):
    flagged_words = 0
    trials = 4000
    for _ in range(trials):
        word = rs.encode_codeword([generator.randrange(256) for _ in range(8)])
        first, second = generator.sample(range(rs.LANES), 2)
        word[first] ^= generator.randrange(1, 256)
        word[second] ^= generator.randrange(1, 256)
        flagged_words += rs.decode_codeword(word)[0] == rs.UNCORRECTABLE
    check(flagged_words / trials > 0.9, f"only {flagged_words}/{trials} double errors flagged")

    flagged_lines = 0
    for _ in range(500):
        data = generator.getrandbits(512)
        first, second = generator.sample(range(rs.LANES), 2)
        mask = gen_vectors.lane_mask(first, {k: generator.randrange(1, 256) for k in range(8)})
        mask |= gen_vectors.lane_mask(second, {k: generator.randrange(1, 256) for k in range(8)})
        flagged_lines += rs.decode_line(rs.encode_line(data) ^ mask)[0] == rs.UNCORRECTABLE
    check(flagged_lines == 500, f"only {flagged_lines}/500 double-device lines flagged")


# tracker

def tags(model, sub=None):
    return [tag for s, tag, _ in model.answers if sub is None or s == sub]


def test_tracker():
    clean, corrected, bad = rs.CLEAN, rs.CORRECTED, rs.UNCORRECTABLE
    x = 0x123

    model = tracker.Tracker()
    model.demand_return(0, 1, x, clean)
    model.demand_return(1, 2, x, corrected)
    check(model.answers == [(0, 1, 0), (1, 2, SUBCHANNEL | STATUS_CORRECTED)], "direct answers wrong")

    # a reissue that fixes the line
    model = tracker.Tracker()
    model.demand_return(0, 5, x, bad)
    check(model.reissues == [(0, 5, x)] and not model.answers, "head not reissued")
    model.retry_return(0, 5, x, corrected)
    check(model.answers == [(0, 5, STATUS_CORRECTED | 1 << 6)], "fixed head status wrong")

    # reissues exhausted
    model = tracker.Tracker()
    model.demand_return(0, 5, x, bad)
    model.retry_return(0, 5, x, bad)
    model.retry_return(0, 5, x, bad)
    check(len(model.reissues) == 2, "exhausted head must be reissued twice")
    check(model.answers == [(0, 5, POISON | EXHAUSTED | 2 << 6)], "exhausted status wrong")

    # held lines follow their head, a held failure becomes the next head
    model = tracker.Tracker()
    model.demand_return(0, 1, x, bad)
    model.demand_return(0, 2, x, clean)
    model.demand_return(0, 3, x, bad)
    model.demand_return(0, 4, x, clean)
    model.demand_return(0, 9, x + 1, clean)
    check(tags(model) == [9], "held lines left early or a different line was held")
    model.retry_return(0, 1, x, clean)
    check(tags(model) == [9, 1, 2], "held lines did not follow their head")
    check(model.reissues[-1] == (0, 3, x), "held failure did not become a head")
    model.retry_return(0, 3, x, clean)
    check(tags(model) == [9, 1, 2, 3, 4], "second head or its held line out of order")

    # the same address on both subchannels never matches
    model = tracker.Tracker()
    model.demand_return(0, 1, x, bad)
    model.demand_return(1, 2, x, clean)
    check(tags(model) == [2], "subchannel B held behind subchannel A")

    # a demand read just behind the retry that completed its head
    model = tracker.Tracker()
    model.demand_return(0, 1, x, bad)
    model.retry_return(0, 1, x, clean)
    model.demand_return(0, 2, x, clean)
    check(tags(model) == [1, 2] and not model.chains, "line behind a completed head not delivered")

    # 33 reads of one hot line, the first uncorrectable
    model = tracker.Tracker()
    model.demand_return(0, 100, x, bad)
    for tag in range(101, 132):
        model.demand_return(0, tag, x, clean)
    model.retry_return(0, 100, x, clean)
    model.demand_return(0, 132, x, clean)
    check(tags(model) == list(range(100, 133)), "hot line order broken")
    check(all(status & POISON == 0 for _, _, status in model.answers), "hot line poisoned")

    # a retry with no head is dropped
    model = tracker.Tracker()
    model.retry_return(0, 7, x, clean)
    check(model.retries_dropped == 1 and not model.answers, "retry without a head not dropped")

    # scrubs and aborts
    model = tracker.Tracker()
    model.scrub_return(0, 2, x, corrected)
    model.scrub_return(0, 3, x, clean)
    check([c[0] for c in model.scrub_commands] == ["write", "done"], "scrub completion wrong")
    model.demand_return(0, 1, x, bad)
    model.demand_return(0, 2, x, clean)
    model.abort(0, queued=[(DEMAND, 8, x + 2), (RETRY, 1, x), (SCRUB, 3, x + 4)])
    check(model.answers[0] == (0, 8, POISON | ABORT), "queued demand not aborted")
    check(model.answers[1] == (0, 1, POISON | ABORT | 1 << 6), "head not ended by abort")
    check(tags(model)[2] == 2 and not model.chains, "held line lost in abort")


# committed vectors

def test_vectors(cases):
    expected_outcomes = {"lines_clean.hex": {rs.CLEAN}, "lines_single.hex": {rs.CORRECTED},
                         "lines_double.hex": {rs.UNCORRECTABLE}}
    for name, outcomes in expected_outcomes.items():
        path = cases / name
        if not path.exists():
            check(False, f"{path} missing")
            continue
        lines = path.read_text().splitlines()
        check(lines[0] == gen_vectors.HEADER, f"{name}: header line changed")
        for number, text in enumerate(lines[1:], start=2):
            value = int(text, 16)
            burst = value & ((1 << 640) - 1)
            data = (value >> 640) & ((1 << 512) - 1)
            lane = (value >> 1152) & 0xF
            outcome = value >> 1156
            found_outcome, found_lane, fixed = rs.decode_line(burst)
            check(found_outcome == outcome and found_outcome in outcomes,
                  f"{name}:{number}: outcome {outcome}, model gives {found_outcome}")
            check((found_lane if found_lane is not None else gen_vectors.NO_LANE) == lane,
                  f"{name}:{number}: lane {lane}, model gives {found_lane}")
            check(found_outcome == rs.UNCORRECTABLE or fixed == data,
                  f"{name}:{number}: corrected data differs from the model's")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=str(pathlib.Path(__file__).resolve().parent.parent
                                               / "tests" / "cases"))
    arguments = parser.parse_args()

    generator = random.Random(7)
    test_field()
    test_encode(generator)
    test_every_single_error(generator)
    test_line_rules(generator)
    test_double_errors(generator)
    test_tracker()
    test_vectors(pathlib.Path(arguments.cases))

    for message in failures[:20]:
        print("FAIL", message)
    if failures:
        print(f"selftest: {len(failures)} failed")
        return 1
    print("selftest: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
