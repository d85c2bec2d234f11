#!/usr/bin/env python3
# =============================================================================
# review_cases.py : design review cases run on the reference model
# =============================================================================

import random
import sys

from tsa_model import (MAX_PAYLOAD, PORTS, RESERVE_ROUNDS, Matcher, Switch, WordSource,
                       make_fragment, looks_like_header)


# -----------------------------------------------------------------------------
# Common procedures
# -----------------------------------------------------------------------------

def switch_to_one_destination(destination, **options):
    switch = Switch(**options)
    for entry in range(64):
        switch.write_map(entry, destination)
    return switch


def drive_matcher(matcher, posts, refresh, edges, watch=None):
    """Posts requests at given edges and reposts a pair three edges after its grant."""
    pending = {}
    for edge, request in posts:
        pending.setdefault(edge, []).append(request)
    next_slice = dict(refresh)
    grants = []
    for edge in range(edges):
        for source, destination, slice_number, words in pending.pop(edge, []):
            matcher.receive(edge, source, destination, slice_number, words)
        if edge % 2:
            continue
        for source, destination, delay, slice_number, words in matcher.round(edge):
            grants.append((edge, source, destination, delay, slice_number, words))
            pair = (source, destination)
            if pair in next_slice:
                request = (source, destination, next_slice[pair], words)
                pending.setdefault(edge + 3, []).append(request)
                next_slice[pair] += 1
        if watch is not None:
            watch(edge)
    return grants


# -----------------------------------------------------------------------------
# R1 back-to-back bursts to one egress
# -----------------------------------------------------------------------------

def back_to_back():
    lengths = [40, 41, 1, 2, 64, 3, 17, 33]
    switch = switch_to_one_destination(2)
    for port in range(PORTS):
        words = []
        for index in range(40):
            length = lengths[(index + 3 * port) % len(lengths)]
            payload = [random.Random(port * 1000 + index).getrandbits(64) for _ in range(length)]
            words += make_fragment(index, payload)
        switch.sources[port] = WordSource()
        switch.sources[port].push(words)
    switch.run(3000)
    switch.check_order()

    # queues are primed by edge 200
    valid = [edge for edge, word in switch.egress[2].output
             if word is not None and edge >= 200]
    first, last = valid[0], valid[-1]
    idle = (last - first + 1) - len(valid)

    print("R1  back-to-back, four sources to egress 2, payloads %s" % lengths)
    print("    egress 2 sends %d words from edge %d to %d with %d idle edges"
          % (len(valid), first, last, idle))
    print("    egress header FIFO holds at most %d entries" % switch.egress[2].fifo_peak)
    print("    %-6s %-6s %-6s %-6s %-7s %-8s" % ("grant", "source", "words", "delay",
                                                 "header", "trailer"))
    shown = 0
    for edge, source, destination, delay, slice_number, words in switch.grant_log:
        if edge < 400:
            continue
        header = edge + 6 + delay
        print("    %-6d %-6d %-6d %-6d %-7d %-8d" % (edge, source, words, delay, header,
                                                     header + words + 1))
        shown += 1
        if shown == 6:
            break
    return idle == 0


# -----------------------------------------------------------------------------
# Uncontended latencies at the partition pins
# -----------------------------------------------------------------------------

def latencies():
    loops = set()
    paths = set()
    for idle_edges in (0, 1):
        switch = switch_to_one_destination(1)
        switch.sources[0] = WordSource()
        switch.run(idle_edges)
        switch.sources[0].push(make_fragment(7, [0x1234] * 5))
        switch.run(60)
        request_edge = switch.request_log[0][0]
        grant_edge = switch.grant_log[0][0]
        header_edge = [edge for edge, word in switch.egress[1].output if word is not None][0]
        loops.add((grant_edge + 1) - request_edge)
        paths.add((header_edge + 2) - (grant_edge + 1))
    print("    uncontended grant loop %s cycles (budget 8), data path %s cycles (budget 10)"
          % (" or ".join(str(v) for v in sorted(loops)),
             " or ".join(str(v) for v in sorted(paths))))
    return max(loops) <= 8 and max(paths) <= 10


# -----------------------------------------------------------------------------
# Rule 1: header hunt locked onto payload
# -----------------------------------------------------------------------------

def stored_slices(switch, destination):
    ingress = switch.ingress[0]
    return sorted(set([s for s, _ in ingress.stored[destination]] +
                      [b[0] for b in switch.egress[destination].completed]))


def hunt_lock_on():
    fragments = 60
    stream = []
    for slice_number in range(fragments):
        payload = [((slice_number * 16 + index) << 32) | 10 for index in range(10)]
        stream += make_fragment(slice_number, payload)
    assert all(looks_like_header(word) for word in stream[1:11])

    print("Rule 1  header hunt, fragments of 10 payload words that each read as a header")
    print("    %-7s %-13s %-11s %-11s %-13s" % ("offset", "checker", "first good",
                                                "CRC errors", "hunt discards"))
    worst = 0
    recovered_everywhere = True
    for offset in range(1, 12):
        for checker in (True, False):
            switch = switch_to_one_destination(0, checker_rule=checker)
            switch.sources[0] = WordSource()
            switch.sources[0].push(stream[offset:])
            switch.run(len(stream) + 200)
            ingress = switch.ingress[0]
            stored = stored_slices(switch, 0)
            first_good = min(stored) if stored else None
            if checker:
                if first_good is None or stored != list(range(first_good, fragments)):
                    recovered_everywhere = False
                else:
                    worst = max(worst, first_good)
            print("    %-7d %-13s %-11s %-11d %-13d"
                      % (offset, "applied" if checker else "not applied",
                         "slice %d" % first_good if first_good is not None else "none",
                         ingress.counters["crc"], ingress.counters["hunt"]))
    print("    with the checkers every slice from slice %d on is stored at the latest" % worst)
    return recovered_everywhere and worst <= 2


# -----------------------------------------------------------------------------
# Rule 1: one header-like payload word per fragment
# -----------------------------------------------------------------------------
# Fragments of one length, each with one payload word that reads as a header,
# after a corrupted count, a core reset in mid-payload, and runs of failing
# trailers with intact boundaries.
def plain_payload(rng, length):
    words = []
    while len(words) < length:
        word = rng.getrandbits(64)
        if not looks_like_header(word):
            words.append(word)
    return words


def header_like_payload():
    rng = random.Random(23)
    passed = True
    print("Rule 1  one payload word per fragment reads as a header")

    # count of slice 0 read as 9, payload word 8 of every fragment reads as a
    # header of count 1
    fragments = []
    for slice_number in range(40):
        payload = plain_payload(rng, 7) + [0x12345678_00000001]
        fragments.append(make_fragment(slice_number, payload))
    fragments[0][0] = (fragments[0][0] & ~0xFFFF) | 9
    switch = switch_to_one_destination(1)
    switch.sources[0] = WordSource()
    switch.sources[0].push([word for fragment in fragments for word in fragment])
    switch.run(2000)
    stored = stored_slices(switch, 1)
    print("    count of slice 0 read as 9, payload word 8 of count 1: %d of the 39 slices"
          " after it stored, from slice %d" % (len(stored), stored[0]))
    passed &= stored == list(range(1, 40))

    # payload word 5 of 12 reads as a header of count 11, port entered in
    # mid-fragment
    fragments = []
    for slice_number in range(48):
        payload = plain_payload(rng, 12)
        payload[4] = (0xABC << 32) | 11
        fragments.append(make_fragment(slice_number, payload))
    stream = [word for fragment in fragments for word in fragment]
    for offset in range(1, 14):
        switch = switch_to_one_destination(1)
        switch.sources[0] = WordSource()
        switch.sources[0].push(stream[offset:])
        switch.run(2000)
        stored = stored_slices(switch, 1)
        passed &= bool(stored) and stored == list(range(stored[0], 48)) and stored[0] <= 2
    print("    payload word 5 of 12 of count 11, entered at every word of slice 0:"
          " every slice from slice 2 on is stored")

    # runs of two to four failing trailers with intact boundaries
    fragments = []
    good = []
    slice_number = 0
    for run in range(10):
        for error in range(rng.randint(2, 4)):
            fragment = make_fragment(slice_number, plain_payload(rng, rng.randint(1, 20)))
            fragment[-1] ^= 1 << rng.randrange(32)
            fragments.append(fragment)
            slice_number += 1
        for _ in range(rng.randint(1, 4)):
            fragments.append(make_fragment(slice_number, plain_payload(rng, rng.randint(1, 20))))
            good.append(slice_number)
            slice_number += 1
    switch = switch_to_one_destination(1)
    switch.sources[0] = WordSource()
    switch.sources[0].push([word for fragment in fragments for word in fragment])
    switch.run(2000)
    stored = stored_slices(switch, 1)
    print("    runs of 2 to 4 failing trailers: %d of %d good fragments stored, CRC errors %d"
          % (len(stored), len(good), switch.ingress[0].counters["crc"]))
    passed &= stored == good

    # a failing trailer that reads as a header, taken in step, costs only
    # its own fragment
    fragments = []
    expected = []
    for slice_number in range(40):
        fragment = make_fragment(slice_number, plain_payload(rng, rng.randint(1, 20)))
        if slice_number % 5 == 2:
            fragment[-1] = rng.randint(1, MAX_PAYLOAD)
        else:
            expected.append(slice_number)
        fragments.append(fragment)
    switch = switch_to_one_destination(1)
    switch.sources[0] = WordSource()
    switch.sources[0].push([word for fragment in fragments for word in fragment])
    switch.run(2000)
    stored = stored_slices(switch, 1)
    print("    failing trailers that read as headers in 8 of 40 fragments: %d of the other 32"
          " stored" % len(stored))
    passed &= stored == expected
    return passed


# -----------------------------------------------------------------------------
# R6: corrupted count and core reset in mid-fragment
# -----------------------------------------------------------------------------

def lost_boundary():
    rng = random.Random(5)
    fragments = []
    for slice_number in range(30):
        length = 20 if slice_number == 5 else rng.randint(16, 64)
        payload = [rng.getrandbits(64) for _ in range(length)]
        fragments.append(make_fragment(slice_number, payload))

    # count of slice 5 read as 52 instead of 20
    corrupted = [list(f) for f in fragments]
    corrupted[5][0] += 32
    switch = switch_to_one_destination(3)
    switch.sources[0] = WordSource()
    switch.sources[0].push([word for fragment in corrupted for word in fragment])
    switch.run(3000)
    left = sorted(b[0] for b in switch.egress[3].completed)
    switch.check_order()
    lost = sorted(set(range(30)) - set(left))
    print("R6  count of slice 5 read as 52 instead of 20: slices %s lost, CRC errors %d,"
          " hunt discards %d" % (lost, switch.ingress[0].counters["crc"],
                                 switch.ingress[0].counters["hunt"]))

    # core reset with port 0 twenty words into a payload
    switch = switch_to_one_destination(3)
    switch.sources[0] = WordSource()
    switch.sources[0].push([word for fragment in fragments for word in fragment])
    start_of_slice = sum(len(f) for f in fragments[:8])
    switch.run(start_of_slice + 21)
    switch.reset_core()
    for entry in range(64):
        switch.write_map(entry, 3)
    switch.run(3000)
    left = sorted(b[0] for b in switch.egress[3].completed)
    switch.check_order()
    print("R6  core reset twenty words into slice 8: slices %d to %d leave after the reset"
          % (left[0], left[-1]))
    return lost == [5, 6] and left == list(range(9, 30))


# -----------------------------------------------------------------------------
# Rule 2: circular ages
# -----------------------------------------------------------------------------

def circular_ages():
    slices = [0x00000000, 0x60000000, 0xC0000000]
    outcome = {}
    for rule in (True, False):
        matcher = Matcher(circular_tie=rule)
        posts = [(1, (source, 0, slices[source], 20)) for source in range(3)]
        grants = drive_matcher(matcher, posts, {}, 400)
        outcome[rule] = grants
    order = ", ".join("source %d at edge %d" % (g[1], g[0]) for g in outcome[True])
    print("Rule 2  three requests to destination 0 with slices 0x00000000, 0x60000000,"
          " 0xC0000000 (each older than the next, the last older than the first)")
    print("    rule applied: %s" % order)
    print("    rule not applied: %d grants in 200 rounds" % len(outcome[False]))

    # the same cycle at one source across three destinations
    matcher = Matcher()
    posts = [(1, (0, destination, slices[destination], 20)) for destination in range(3)]
    grants = drive_matcher(matcher, posts, {}, 400)
    print("    at one source: %s" % ", ".join("destination %d at edge %d" % (g[2], g[0])
                                              for g in grants))
    return len(outcome[True]) == 3 and len(outcome[False]) == 0 and len(grants) == 3


# -----------------------------------------------------------------------------
# Rule 3: starvation while source and destination are busy out of phase
# -----------------------------------------------------------------------------

def starvation():
    # source 0 loops on destination 1 and source 1 on destination 0, twelve
    # edges per burst each, with the free rounds six edges apart
    posts = [(1, (0, 1, 1000, 10)), (5, (1, 0, 5000, 10)), (30, (0, 0, 0, 10))]
    refresh = {(0, 1): 1001, (1, 0): 5001}
    outcome = {}
    marks = {}
    for reserve in (RESERVE_ROUNDS, None):
        matcher = Matcher(reserve_rounds=reserve)

        def watch(edge):
            request = matcher.requests.get((0, 0))
            if request is not None and request.passed_over >= RESERVE_ROUNDS:
                marks.setdefault("counted", edge)
            if matcher.reserved_source[0] == 0:
                marks.setdefault("reserved", edge)

        grants = drive_matcher(matcher, posts, refresh, 4000,
                               watch if reserve is not None else None)
        victim = [g for g in grants if g[1] == 0 and g[2] == 0]
        outcome[reserve] = victim[0][0] if victim else None
    print("Rule 3  request (source 0, destination 0, oldest slice) posted at edge 30 while"
          " both ports serve other bursts out of phase")
    granted = outcome[RESERVE_ROUNDS]
    print("    rule applied: count of %d in the round at edge %s, reservation registered on"
          " edge %s, granted at edge %s, %d rounds after it entered the matrix"
          % (RESERVE_ROUNDS, marks.get("counted"), marks.get("reserved"), granted,
             (granted - 32) // 2 if granted is not None else -1))
    print("    rule not applied: %s" % ("granted at edge %d" % outcome[None]
                                        if outcome[None] is not None else
                                        "not granted in 2000 rounds"))
    return granted is not None and outcome[None] is None


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    results = [
        ("R1 back-to-back", back_to_back()),
        ("latencies", latencies()),
        ("rule 1 hunt", hunt_lock_on()),
        ("rule 1 header-like", header_like_payload()),
        ("R6 lost boundary", lost_boundary()),
        ("rule 2 circular ages", circular_ages()),
        ("rule 3 starvation", starvation()),
    ]
    print()
    for name, passed in results:
        print("%-22s %s" % (name, "as expected" if passed else "NOT as expected"))
    return 0 if all(passed for _, passed in results) else 1


if __name__ == "__main__":
    sys.exit(main())
