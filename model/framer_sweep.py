#!/usr/bin/env python3
# ============================================================================
# framer_sweep.py : lost-boundary sweep of the framer's recovery
# ============================================================================
# By default one payload word of every fragment reads as a header, at every
# position and of every count; with --trailer valid the trailer does
# instead. With --several, two, three or every payload word reads as a
# header, at random positions and counts, and with --trailer valid beside a
# trailer of header form; --zero-upper gives those words and every other
# payload word bits 63:32 of zero. Each stream is entered at every word of a
# fragment, as after a core reset, and has every wrong count in its first
# header. With --trailer failing, runs of failing trailers of plain and of
# header form stand in a stream whose boundaries are intact, and with
# --nested every payload holds a whole fragment with a good CRC. With --small
# every payload word is a value of 0 to 64 with bits 63:32 zero, and with
# --dense every second payload word reads as a header and follows a word with
# bits 63:32 zero and bits 31:16 not zero, so that every such word is a
# qualified candidate. Exit status 1 on any failure.
import argparse
import multiprocessing
import random

from tsa_model import MAX_PAYLOAD, Ingress, WordSource, crc_words, looks_like_header

# Bounds of specification 3.2 for fragments of one length: the first stored
# header at most this many words after a core reset's release, and after a
# corrupted header
RESET_BOUND = 2 * (MAX_PAYLOAD + 2) - 1
COUNT_BOUND = 2 * (MAX_PAYLOAD + 2)
LONG_WORDS = 323200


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


# Fragments of one layout whose payload words at "marks" (position: count)
# read as headers, with bits 63:32 random and not zero or all zero. With a
# trailer count, the last payload word forces a trailer of header form.
def build_marked_stream(length, marks, fragments, seed, zero_upper, trailer_count=0):
    rng = random.Random(seed)
    stream = []
    for slice_number in range(fragments):
        payload = [plain_word(rng) for _ in range(length)]
        if zero_upper == "all":
            payload = [(word & 0xFFFFFFFF) | 0x10000 if looks_like_header(word & 0xFFFFFFFF)
                       else word & 0xFFFFFFFF for word in payload]
        zero_upper_marks = zero_upper == "all"
        for number, (position, count) in enumerate(marks.items()):
            upper = 0 if zero_upper_marks else rng.randrange(1, 1 << 32)
            payload[position - 1] = (upper << 32) | count
            # one word of the layout after a word with bits 63:32 zero
            if zero_upper == "one" and number == 0:
                payload[position - 1] = count
                if position > 1:
                    payload[position - 2] &= 0xFFFFFFFF
        header = ((slice_number + 1) << 32) | length
        if trailer_count and length not in marks:
            payload = force_trailer(header, payload, trailer_count, rng)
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


# Every second payload holds a whole fragment with a good CRC from payload
# word k + 1 on, the first fragment plain: in step, every fragment passes.
def sweep_nested(length, checker_rule):
    rng = random.Random(length * 4447)
    failures = []
    for inner in range(1, min(length - 2, 6) + 1):
        for start in range(1, length - inner - 1):
            stream = []
            for slice_number in range(8):
                header = (slice_number << 32) | length
                payload = [plain_word(rng) for _ in range(length)]
                if slice_number % 2 == 1:
                    inner_header = (rng.getrandbits(32) << 32) | inner
                    inner_payload = [rng.getrandbits(64) for _ in range(inner)]
                    whole = [inner_header] + inner_payload + [crc_words([inner_header] + inner_payload)]
                    payload[start:start + inner + 2] = whole
                stream += [header] + payload + [crc_words([header] + payload)]
            passed = passes(stream, checker_rule)
            if passed != 8:
                failures.append(("nested", length, inner, start, passed))
    return failures


# Two, three or every payload word reads as a header, at random positions
# and counts, 24 layouts each
def several_layouts(length, rng, trailer):
    last = length - 1 if trailer else length
    layouts = []
    for marked in sorted({min(2, last), min(3, last), last}):
        if marked < 2:
            continue
        for _ in range(24):
            positions = rng.sample(range(1, last + 1), marked)
            layouts.append({position: rng.randint(1, MAX_PAYLOAD) for position in positions})
    return layouts


# Fragments of mixed lengths with failing trailers at random, plain or of
# header form, payload words reading as headers at random. Returns the most
# good fragments lost beyond the failing ones in one stream, and the stream's
# seed.
def sweep_failing_mixed(seed, checker_rule):
    rng = random.Random(seed)
    marked = rng.choice([0.0, 0.1, 0.3, 1.0])
    failing = rng.choice([0.1, 0.3, 0.6])
    stream = []
    good = []
    for slice_number in range(24):
        length = rng.choice([rng.randint(1, MAX_PAYLOAD), rng.randint(1, 4)])
        payload = [(rng.randrange(1, 1 << 32) << 32) | rng.randint(1, MAX_PAYLOAD)
                   if rng.random() < marked else plain_word(rng) for _ in range(length)]
        header = ((slice_number + 1) << 32) | length
        trailer = crc_words([header] + payload)
        if slice_number and rng.random() < failing:
            upper = rng.choice([0, rng.randrange(1, 1 << 32)])
            trailer = (upper << 32) | rng.randint(1, MAX_PAYLOAD) if rng.random() < 0.6 else plain_word(rng)
        else:
            good.append(slice_number + 1)
        stream += [header] + payload + [trailer]
    ingress = Ingress(0, checker_rule=checker_rule)
    source = WordSource()
    source.words.extend(stream)
    for index in range(len(stream) + 8):
        ingress.receive(index, source)
    return len(good) - ingress.counters["map"], seed


# Random streams of mixed lengths: payload words that read as headers at a
# random rate, bits 63:32 of each not zero, and valid trailers of header
# form at a random rate. Each is entered at a random word of its second
# fragment and, apart, has the second fragment's count corrupted. Returns
# the fragments lost after the next fragment, the corrupted count's span in
# words to the first stored header, and the seed.
def mixed_stream(rng):
    marked = rng.choice([0.1, 0.3, 0.7, 1.0])
    forced = rng.choice([0.0, 0.3, 1.0])
    stream = []
    headers = []
    for slice_number in range(14):
        length = rng.choice([rng.randint(1, MAX_PAYLOAD), rng.randint(1, 6), rng.randint(50, MAX_PAYLOAD)])
        payload = [(rng.randrange(1, 1 << 32) << 32) | rng.randint(1, MAX_PAYLOAD)
                   if rng.random() < marked else plain_word(rng) for _ in range(length)]
        header = (rng.randrange(1, 1 << 32) << 32) | length
        if rng.random() < forced and not looks_like_header(payload[-1]):
            payload = force_trailer(header, payload, rng.randint(1, MAX_PAYLOAD), rng)
        headers.append(len(stream))
        stream += [header] + payload + [crc_words([header] + payload)]
    return stream, headers


def stored_headers(stream):
    ingress = Ingress(0)
    source = WordSource()
    source.words.extend(stream)
    stored = []
    for index in range(len(stream)):
        before = ingress.counters["map"]
        ingress.receive(index, source)
        if ingress.counters["map"] != before:
            stored.append(index - ingress.count - 1)
    return stored


def sweep_mixed(seed):
    rng = random.Random(seed)
    stream, headers = mixed_stream(rng)
    entry = rng.randint(headers[1] + 1, headers[2] - 1) if headers[2] - headers[1] > 1 else headers[1]
    stored = {start + entry for start in stored_headers(stream[entry:])}
    lost = sum(1 for header in headers[3:] if header not in stored)
    corrupted = list(stream)
    corrupted[headers[1]] = (corrupted[headers[1]] & ~0xFFFF) | rng.randint(1, MAX_PAYLOAD)
    stored = stored_headers(corrupted)
    later = [header for header in headers[2:] if header in stored]
    span = later[0] - headers[1] if later else None
    return lost, span, seed


# Payloads of small values, bits 63:32 zero: values of 1 to 64 or of 0 to
# 64, the same layout in every fragment or new values in each. Every entry
# and every ninth wrong count; at most the cut fragment and the next one may
# be lost.
def small_stream(length, fragments, rng, lowest, varying):
    layout = [rng.randint(lowest, MAX_PAYLOAD) for _ in range(length)]
    stream = []
    for slice_number in range(fragments):
        payload = [rng.randint(lowest, MAX_PAYLOAD) for _ in range(length)] if varying else list(layout)
        header = ((slice_number + 1) << 32) | length
        stream += [header] + payload + [crc_words([header] + payload)]
    return stream


def sweep_small(length, checker_rule):
    rng = random.Random(length * 6131)
    frame = length + 2
    fragments = 3 * (3 * (MAX_PAYLOAD + 2)) // frame + 6
    worst_reset = (0, None)
    worst_count = (0, None)
    failures = []
    for layout in range(12):
        lowest, varying = (1, False) if layout < 4 else (0, False) if layout < 8 else (0, True)
        stream = small_stream(length, fragments, rng, lowest, varying)
        for offset in range(1, frame):
            start = first_pass(stream[offset:], checker_rule)
            lost = None if start is None else (start + offset) // frame
            if start is not None and start > worst_reset[0]:
                worst_reset = (start, (layout, offset, lost))
            if start is None or lost > 2 or start > RESET_BOUND:
                failures.append(("small, reset", length, layout, offset, lost))
        for wrong in range(1 + layout % 9, MAX_PAYLOAD + 1, 9):
            if wrong == length:
                continue
            corrupted = list(stream)
            corrupted[0] = (corrupted[0] & ~0xFFFF) | wrong
            start = first_pass(corrupted, checker_rule)
            if start is None or start > COUNT_BOUND:
                failures.append(("small, count", length, layout, wrong))
                continue
            if start > worst_count[0]:
                worst_count = (start, (layout, wrong))
    return length, worst_reset, worst_count, failures


# Every second payload word reads as a header after a word with bits 63:32
# zero and bits 31:16 not zero, so every one is a qualified candidate: the
# streams that section 3.2 bounds only through the plain checker's draws.
# Counts are random per layout or new in each fragment. Each stream is
# entered at every word of a fragment and runs for at least 20,000 words; an
# entry that does not store again within it runs again on the same stream
# drawn on to LONG_WORDS, the words within which section 3.2's bound gives
# all but one in a million entries a stored fragment, and fails there.
# Returns the words to the first stored header of every entry.
def dense_stream(length, words, rng, varying):
    counts = [rng.randint(1, MAX_PAYLOAD) for _ in range(length)]
    stream = []
    slice_number = 0
    while len(stream) < words:
        slice_number += 1
        payload = []
        for position in range(length):
            if position % 2 == 0:
                payload.append(rng.randrange(1 << 16, 1 << 32))
            else:
                payload.append((rng.getrandbits(32) << 32 if rng.random() < 0.5 else 0)
                               | (rng.randint(1, MAX_PAYLOAD) if varying else counts[position]))
        header = (slice_number << 32) | length
        stream += [header] + payload + [crc_words([header] + payload)]
    return stream


def sweep_dense(length, checker_rule):
    rng = random.Random(length * 3571)
    frame = length + 2
    failures = []
    starts = []
    worst = (0, None)
    for layout in range(4):
        seed = rng.getrandbits(32)
        stream = dense_stream(length, 20000 + 3 * frame, random.Random(seed), layout >= 2)
        for offset in range(1, frame):
            start = first_pass(stream[offset:], checker_rule)
            if start is None:
                longer = dense_stream(length, LONG_WORDS + 3 * frame, random.Random(seed), layout >= 2)
                start = first_pass(longer[offset:], checker_rule)
            if start is None:
                failures.append(("dense", length, layout, offset))
                continue
            starts.append(start)
            if start > worst[0]:
                worst = (start, (layout, offset, (start + offset) // frame))
    return length, worst, (0, None), failures, starts


def sweep_length(arguments):
    length, checker_rule, trailer, several, zero_upper = arguments
    if trailer == "failing":
        return length, (0, None), (0, None), sweep_failing(length, checker_rule)
    if several == "nested":
        return length, (0, None), (0, None), sweep_nested(length, checker_rule)
    if several == "small":
        return sweep_small(length, checker_rule)
    if several == "dense":
        return sweep_dense(length, checker_rule)
    if several:
        return sweep_several(length, checker_rule, trailer, zero_upper)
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
                if lost > 2 or start > RESET_BOUND:
                    failures.append(("reset", length, position, count, offset))

            # corrupted count of the first fragment
            for wrong in range(1, MAX_PAYLOAD + 1):
                if wrong == length:
                    continue
                corrupted = list(stream)
                corrupted[0] = (corrupted[0] & ~0xFFFF) | wrong
                start = first_pass(corrupted, checker_rule)
                if start is None or start > COUNT_BOUND:
                    failures.append(("count", length, position, count, wrong))
                    continue
                if start > worst_count[0]:
                    worst_count = (start, (position, count, wrong))
    return length, worst_reset, worst_count, failures


# Several header-like payload words. Every entry and, for a sample of
# layouts, every wrong count. Where such words follow a word with bits 63:32
# zero (--zero-upper), they are strong candidates and only the plain
# checker's draws bound the loss: the stream then runs for at least 20,000
# words, and only one that never stores again fails.
def sweep_several(length, checker_rule, trailer, zero_upper):
    rng = random.Random(length * 7727 + (1 if trailer else 0) + (2 if zero_upper else 0))
    frame = length + 2
    fragments = 3 * (3 * (MAX_PAYLOAD + 2)) // frame + 6
    worst_reset = (0, None)
    worst_count = (0, None)
    failures = []
    for number, marks in enumerate(several_layouts(length, rng, trailer)):
        trailer_count = rng.randint(1, MAX_PAYLOAD) if trailer else 0
        bounded = not zero_upper
        stream_seed = rng.getrandbits(32)
        stream = build_marked_stream(length, marks, fragments if bounded else max(4 * fragments, 20000 // frame),
                                     stream_seed, zero_upper, trailer_count)
        layout = (tuple(sorted(marks.items())), trailer_count)
        for offset in range(1, frame):
            start = first_pass(stream[offset:], checker_rule)
            if start is None and not bounded:
                longer = build_marked_stream(length, marks, LONG_WORDS // frame + 3, stream_seed, zero_upper,
                                             trailer_count)
                start = first_pass(longer[offset:], checker_rule)
            lost = None if start is None else (start + offset) // frame
            if start is not None and start > worst_reset[0]:
                worst_reset = (start, (layout, offset, lost))
            if start is None or (bounded and (lost > 2 or start > RESET_BOUND)):
                failures.append(("reset" if bounded else "reset, no bound", length, layout, offset, lost))
        for wrong in range(1, MAX_PAYLOAD + 1, 1 if number % 4 == 0 else 9):
            if wrong == length:
                continue
            corrupted = list(stream)
            corrupted[0] = (corrupted[0] & ~0xFFFF) | wrong
            start = first_pass(corrupted, checker_rule)
            if start is None or (bounded and start > COUNT_BOUND):
                failures.append(("count" if bounded else "count, no bound", length, layout, wrong))
                continue
            if start > worst_count[0]:
                worst_count = (start, (layout, wrong))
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
    parser.add_argument("--several", action="store_true",
                        help="two, three or every payload word reads as a header")
    parser.add_argument("--zero-upper", choices=["one", "all"],
                        help="with --several, one marked word or every payload word has bits"
                             " 63:32 zero, and so has the word before it")
    parser.add_argument("--mixed", type=int, default=0, metavar="STREAMS",
                        help="random streams of mixed lengths, entered in mid-fragment and with a"
                             " corrupted count")
    parser.add_argument("--nested", action="store_true",
                        help="payloads hold whole fragments with a good CRC, in step")
    parser.add_argument("--small", action="store_true",
                        help="every payload word a value of 0 to 64, bits 63:32 zero")
    parser.add_argument("--dense", action="store_true",
                        help="every second payload word a qualified candidate")
    options = parser.parse_args()
    several = ("nested" if options.nested else "small" if options.small
               else "dense" if options.dense else options.several)

    if options.mixed:
        with multiprocessing.Pool(options.jobs) as pool:
            results = pool.map(sweep_mixed, range(options.mixed), chunksize=20)
        failures = [result for result in results if result[0] or result[1] is None]
        widest = max((result for result in results if result[1] is not None), key=lambda result: result[1])
        print("mixed lengths: %d streams, %d lose a fragment after the next one after a core reset"
              % (len(results), sum(1 for result in results if result[0])))
        print("corrupted count: first stored header at most %d words after the corrupted header (seed %d)"
              % (widest[1], widest[2]))
        print("failures: %d" % len(failures))
        for failure in failures[:10]:
            print("    %s" % (failure,))
        return 1 if failures else 0
    first, _, last = options.lengths.partition("-")
    lengths = range(int(first), int(last or first) + 1)

    worst_reset = (0, None)
    worst_count = (0, None)
    failures = []
    starts = []
    with multiprocessing.Pool(options.jobs) as pool:
        for length, reset, count, failed, *extra in pool.imap_unordered(
                sweep_length, [(length, not options.no_checker, options.trailer, several, options.zero_upper)
                               for length in lengths]):
            if extra:
                starts += extra[0]
            if options.trailer == "failing" or options.nested:
                print("payload %2d words: %d failures" % (length, len(failed)), flush=True)
            else:
                print("payload %2d words: reset %3d words, count %3d words, %d failures"
                      % (length, reset[0], count[0], len(failed)), flush=True)
            if reset[0] > worst_reset[0]:
                worst_reset = (reset[0], (length,) + reset[1])
            if count[0] > worst_count[0]:
                worst_count = (count[0], (length,) + count[1])
            failures += failed

    if options.trailer == "failing":
        with multiprocessing.Pool(options.jobs) as pool:
            results = pool.starmap(sweep_failing_mixed, [(seed, not options.no_checker) for seed in range(3000)],
                                   chunksize=20)
        worst = max(results)
        print("mixed lengths: 3000 streams, at most %d good fragments of 24 lost beyond the failing ones (seed %d)"
              % worst)
    if options.dense:
        starts.sort()
        print("entries: %d; words to the first stored header: median %d, 99%% %d, 99.9%% %d, most %d %s"
              % (len(starts), starts[len(starts) // 2], starts[len(starts) * 99 // 100],
                 starts[len(starts) * 999 // 1000], worst_reset[0], worst_reset[1]))
    elif options.trailer != "failing" and not options.nested:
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
