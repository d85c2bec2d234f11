#!/usr/bin/env python3
# ============================================================================
# framer_sweep.py : lost-boundary sweep of the framer's recovery
# ============================================================================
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


def sweep_length(arguments):
    length, checker_rule = arguments
    frame = length + 2
    fragments = 3 * (3 * (MAX_PAYLOAD + 2)) // frame + 6
    worst_reset = (0, None)
    worst_count = (0, None)
    failures = []
    for position in range(1, length + 1):
        for count in range(1, MAX_PAYLOAD + 1):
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
    options = parser.parse_args()
    first, _, last = options.lengths.partition("-")
    lengths = range(int(first), int(last or first) + 1)

    worst_reset = (0, None)
    worst_count = (0, None)
    failures = []
    with multiprocessing.Pool(options.jobs) as pool:
        for length, reset, count, failed in pool.imap_unordered(
                sweep_length, [(length, not options.no_checker) for length in lengths]):
            print("payload %2d words: reset %3d words, count %3d words, %d failures"
                  % (length, reset[0], count[0], len(failed)), flush=True)
            if reset[0] > worst_reset[0]:
                worst_reset = (reset[0], (length,) + reset[1])
            if count[0] > worst_count[0]:
                worst_count = (count[0], (length,) + count[1])
            failures += failed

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
