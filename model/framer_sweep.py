#!/usr/bin/env python3
# ============================================================================
# framer_sweep.py : lost-boundary sweep of the framer's recovery
# ============================================================================
# By default one payload word of every fragment reads as a header, at every
# position and of every count; with --trailer valid the trailer does
# instead. Each stream is entered at every word of a fragment, as after a
# core reset, and has every wrong count in its first header. With --trailer
# failing, runs of failing trailers of plain and of header form stand in a
# stream whose boundaries are intact. Exit status 1 on any failure.
import argparse
import multiprocessing
import random

from tsa_model import MAX_PAYLOAD, Ingress, WordSource, crc_words, looks_like_header


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------
# Fragments of one payload length whose payload word at one position reads
# as a header of one count. Every other payload word is random and does not
# read as a header.
def plain_word(rng):
    while True:
        word = rng.getrandbits(64)
        if not looks_like_header(word):
            return word


def build_stream(length, position, count, fragments, seed):
    rng = random.Random(seed)
    stream = []
    for slice_number in range(fragments):
        payload = [plain_word(rng) for _ in range(length)]
        payload[position - 1] = (rng.getrandbits(32) << 32) | count
        header = (slice_number << 32) | length
        stream += [header] + payload + [crc_words([header] + payload)]
    return stream


# Fragments of plain payload whose trailer reads as a header of one count.
# The CRC is affine in the message bits, so the low half of the last payload
# word is solved for the trailer that is wanted.
def force_trailer(header, payload, target, rng):
    while True:
        payload[-1] = rng.getrandbits(32) << 32
        if looks_like_header(payload[-1]):
            continue
        base = crc_words([header] + payload)
        columns = []
        for bit in range(32):
            payload[-1] ^= 1 << bit
            columns.append(crc_words([header] + payload) ^ base)
            payload[-1] ^= 1 << bit
        # Gaussian elimination over GF(2): rows of (column value, bit set)
        pivots = []
        for bit, column in enumerate(columns):
            combination = 1 << bit
            for pivot_value, pivot_combination in pivots:
                if column ^ pivot_value < column:
                    column ^= pivot_value
                    combination ^= pivot_combination
            if column:
                pivots.append((column, combination))
                pivots.sort(reverse=True)
        want = base ^ target
        solution = 0
        for pivot_value, pivot_combination in pivots:
            if want ^ pivot_value < want:
                want ^= pivot_value
                solution ^= pivot_combination
        if want:
            continue
        payload[-1] |= solution
        if not looks_like_header(payload[-1]) and crc_words([header] + payload) == target:
            return payload


def build_trailer_stream(length, count, fragments, seed):
    rng = random.Random(seed)
    stream = []
    for slice_number in range(fragments):
        header = (slice_number << 32) | length
        payload = force_trailer(header, [plain_word(rng) for _ in range(length)], count, rng)
        stream += [header] + payload + [crc_words([header] + payload)]
    return stream


# ----------------------------------------------------------------------------
# One port
# ----------------------------------------------------------------------------
# Every map entry is invalid, so the framer takes one word per edge and a
# passing fragment shows as a MAP_DROP count. Returns the stream index of the
# first passing header, or None.
def first_pass(stream, checker_rule=True):
    ingress = Ingress(0, checker_rule=checker_rule)
    source = WordSource()
    source.words.extend(stream)
    for index in range(len(stream)):
        ingress.receive(index, source)
        if ingress.counters["map"]:
            return index - ingress.count - 1
    return None


# Number of fragments that pass, with the stream's boundaries intact
def passes(stream, checker_rule):
    ingress = Ingress(0, checker_rule=checker_rule)
    source = WordSource()
    source.words.extend(stream)
    for index in range(len(stream) + 8):
        ingress.receive(index, source)
    return ingress.counters["map"]


# Runs of 1 to 3 failing trailers, boundaries intact: a trailer of plain
# form costs only its fragment, one of header form (counts 1 to 64) its
# fragment and at most the next one.
def sweep_failing(length, checker_rule):
    rng = random.Random(length * 7919)
    failures = []
    fragments = 8
    for count in range(0, MAX_PAYLOAD + 1):
        for run in range(1, 4):
            stream = []
            for slice_number in range(fragments):
                header = (slice_number << 32) | length
                payload = [plain_word(rng) for _ in range(length)]
                trailer = crc_words([header] + payload)
                if 1 <= slice_number <= run:
                    bad = count if count else plain_word(rng)
                    while trailer == bad:
                        payload[0] = plain_word(rng)
                        trailer = crc_words([header] + payload)
                    trailer = bad
                stream += [header] + payload + [trailer]
            passed = passes(stream, checker_rule)
            allowed = run + 1 if count else run
            if passed < fragments - allowed or passed > fragments - run:
                failures.append(("failing", length, count, run, passed))
    return failures


def sweep_length(arguments):
    length, checker_rule, trailer = arguments
    if trailer == "failing":
        return length, (0, None), (0, None), sweep_failing(length, checker_rule)
    frame = length + 2
    fragments = 3 * (3 * (MAX_PAYLOAD + 2)) // frame + 6
    worst_reset = (0, None)
    worst_count = (0, None)
    failures = []
    # position 0 stands for the trailer
    for position in ([0] if trailer else range(1, length + 1)):
        for count in range(1, MAX_PAYLOAD + 1):
            if trailer:
                stream = build_trailer_stream(length, count, fragments, length * 10007 + count)
            else:
                stream = build_stream(length, position, count, fragments, length * 10007 + position * 101 + count)

            # core reset: the port is entered at every word of a fragment
            for offset in range(1, frame):
                start = first_pass(stream[offset:], checker_rule)
                if start is None:
                    failures.append(("reset", length, position, count, offset))
                    continue
                lost = (start + offset) // frame
                if start > worst_reset[0]:
                    worst_reset = (start, (position, count, offset, lost))
                if lost > 2:
                    failures.append(("reset", length, position, count, offset))

            # corrupted count of the first fragment
            for wrong in range(1, MAX_PAYLOAD + 1):
                if wrong == length:
                    continue
                corrupted = list(stream)
                corrupted[0] = (corrupted[0] & ~0xFFFF) | wrong
                start = first_pass(corrupted, checker_rule)
                if start is None:
                    failures.append(("count", length, position, count, wrong))
                    continue
                if start > worst_count[0]:
                    worst_count = (start, (position, count, wrong))
    return length, worst_reset, worst_count, failures


# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lengths", default="1-64")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--no-checker", action="store_true")
    parser.add_argument("--trailer", choices=["valid", "failing"],
                        help="a valid trailer, not a payload word, reads as a header; or runs of"
                             " failing trailers of header form, boundaries intact")
    options = parser.parse_args()
    first, _, last = options.lengths.partition("-")
    lengths = range(int(first), int(last or first) + 1)

    worst_reset = (0, None)
    worst_count = (0, None)
    failures = []
    with multiprocessing.Pool(options.jobs) as pool:
        for length, reset, count, failed in pool.imap_unordered(
                sweep_length, [(length, not options.no_checker, options.trailer) for length in lengths]):
            if options.trailer == "failing":
                print("payload %2d words: %d failures" % (length, len(failed)), flush=True)
            else:
                print("payload %2d words: reset %3d words, count %3d words, %d failures"
                      % (length, reset[0], count[0], len(failed)), flush=True)
            if reset[0] > worst_reset[0]:
                worst_reset = (reset[0], (length,) + reset[1])
            if count[0] > worst_count[0]:
                worst_count = (count[0], (length,) + count[1])
            failures += failed

    if options.trailer != "failing":
        print("core reset: first stored header at most %d words after the release %s"
              % (worst_reset[0], worst_reset[1]))
        print("corrupted count: first stored header at most %d words after the corrupted header %s"
              % (worst_count[0], worst_count[1]))
    print("failures: %d" % len(failures))
    for failure in failures[:10]:
        print("    %s" % (failure,))
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
