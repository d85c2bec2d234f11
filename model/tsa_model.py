# =============================================================================
# tsa_model.py : reference model of the Canary-TSA fragment flow
# =============================================================================

import zlib
from collections import deque


# -----------------------------------------------------------------------------
# Sizes and register map
# -----------------------------------------------------------------------------

PORTS          = 4
QUEUE_WORDS    = 256
MAX_PAYLOAD    = 64
MAP_ENTRIES    = 64
DESC_DEPTH     = 16
RESERVE_ROUNDS = 8
SLICE_MASK     = 0xFFFFFFFF

ADDR_MAP         = 0x00
ADDR_FRAG_COUNT  = 0x40
ADDR_HUNT_DROP   = 0x41
ADDR_MAP_DROP    = 0x42
ADDR_CRC_DROP    = 0x43
ADDR_QUEUE_LEVEL = 0x44

TOP_ID        = 0x00
TOP_STATUS    = 0x01
TOP_EG_FRAGS  = 0x04
TOP_EG_ERRORS = 0x08
TOP_GRANTS    = 0x0C
ID_VALUE      = 0x54534101


# -----------------------------------------------------------------------------
# Pipeline offsets in clock edges
# -----------------------------------------------------------------------------

# Request sampled by the matcher at edge E joins the first iteration
# registered at E + 2 or later, because its age bits are registered at E + 1.
AGE_DELAY = 2

# Grant register at edge G, partition grant register at G + 1.
GRANT_FLIGHT = 1

# Partition grant register at edge 0, SRAM address sampled at 1 + delay.
READ_OFFSET = 1

# SRAM address edge to egress output register: B_DOUT capture, partition
# output register, crossbar station, egress input and output registers.
READ_TO_EGRESS = 5

# Egress output register holds the header at G + 6 + delay.
HEADER_OFFSET = 6

# Ingress pin edge to SRAM write and to descriptor push: port register,
# skid buffer, then the write port register or the commit event.
WRITE_DELAY = 3
PUSH_DELAY  = 3

# Partition grant register to the next request of that destination.
REPOST_DELAY = 2

# Egress header FIFO entries, written on the edge after the grant and
# popped when the first payload word enters the egress input register.
HEADER_FIFO_DEPTH = 2

# Draw register of both checkers after a core reset
DRAW_SEED = 0xACE1


# -----------------------------------------------------------------------------
# Fragment building
# -----------------------------------------------------------------------------

def crc_words(words, crc=0):
    for word in words:
        crc = zlib.crc32(word.to_bytes(8, "little"), crc)
    return crc


def looks_like_header(word):
    count = word & 0xFFFF
    return (word >> 16) & 0xFFFF == 0 and 1 <= count <= MAX_PAYLOAD


def make_fragment(slice_number, payload):
    header = ((slice_number & SLICE_MASK) << 32) | len(payload)
    trailer = crc_words([header] + payload)
    return [header] + list(payload) + [trailer]


def egress_header(slice_number, source, count):
    return ((slice_number & SLICE_MASK) << 32) | (source << 16) | count


def is_older(slice_a, slice_b):
    return ((slice_a - slice_b) & SLICE_MASK) >> 31 == 1


# -----------------------------------------------------------------------------
# Word sources
# -----------------------------------------------------------------------------

class WordSource:
    """Offers one word per cycle from a refill function, or nothing."""

    def __init__(self, refill=None):
        self.words = deque()
        self.refill = refill

    def push(self, words):
        self.words.extend(words)

    def peek(self):
        if not self.words and self.refill is not None:
            self.words.extend(self.refill())
        if self.words:
            return self.words[0]
        return None

    def take(self):
        return self.words.popleft()


class FragmentStream:
    """Consecutive slices with uniformly drawn payload lengths."""

    def __init__(self, rng, first_slice, min_payload, max_payload):
        self.rng = rng
        self.slice_number = first_slice
        self.min_payload = min_payload
        self.max_payload = max_payload

    def __call__(self):
        length = self.rng.randint(self.min_payload, self.max_payload)
        payload = [self.rng.getrandbits(64) for _ in range(length)]
        fragment = make_fragment(self.slice_number, payload)
        self.slice_number = (self.slice_number + 1) & SLICE_MASK
        return fragment


# -----------------------------------------------------------------------------
# Ingress partition
# -----------------------------------------------------------------------------

class Queue:
    def __init__(self):
        self.write_offset = 0
        self.words_used = 0
        self.descriptors = deque()
        self.descriptors_held = 0
        self.outstanding = False
        self.post_edge = 0


class Ingress:
    """One tsa_ingress partition: framer, queues, poster and read control."""

    def __init__(self, port_id, desc_depth=DESC_DEPTH, checker_rule=True):
        self.port_id = port_id
        self.desc_depth = desc_depth
        self.checker_rule = checker_rule
        self.pending_config = []
        self.reset()

    def reset(self):
        self.state = "hunt"
        self.in_step = False
        self.after_upper_zero = True
        self.after_strong = True
        self.qualified_drawn = False
        self.qualified_failed = False
        self.qualified_weak = False
        self.draw_lfsr = DRAW_SEED
        self.checkers = {"qualified": None, "plain": None}
        self.header = None
        self.destination = None
        self.count = 0
        self.received = 0
        self.crc = 0
        self.fragment_offset = 0
        self.payload = []
        self.counters = {"frag": 0, "hunt": 0, "map": 0, "crc": 0}
        self.map_table = [0] * MAP_ENTRIES
        self.memory = [0] * (PORTS * QUEUE_WORDS)
        self.queues = [Queue() for _ in range(PORTS)]
        self.post_pointer = 0
        self.events = {}
        self.stored = [deque() for _ in range(PORTS)]

    # events keyed by edge
    def schedule(self, edge, item):
        self.events.setdefault(edge, []).append(item)

    # map table and registers
    def config_write(self, address, data):
        self.pending_config.append((address, data))

    def config_read(self, address):
        if address < MAP_ENTRIES:
            return self.map_table[address]
        if address == ADDR_FRAG_COUNT:
            return self.counters["frag"] & SLICE_MASK
        if address == ADDR_HUNT_DROP:
            return self.counters["hunt"] & SLICE_MASK
        if address == ADDR_MAP_DROP:
            return self.counters["map"] & SLICE_MASK
        if address == ADDR_CRC_DROP:
            return self.counters["crc"] & SLICE_MASK
        if ADDR_QUEUE_LEVEL <= address < ADDR_QUEUE_LEVEL + PORTS:
            queue = self.queues[address - ADDR_QUEUE_LEVEL]
            return (len(queue.descriptors) << 16) | queue.words_used
        return 0

    def apply_config(self):
        for address, data in self.pending_config:
            if address < MAP_ENTRIES:
                self.map_table[address] = data & 0x7
        self.pending_config = []

    def room(self, destination, count):
        queue = self.queues[destination]
        if queue.descriptors_held >= self.desc_depth:
            return False
        return queue.words_used + count <= QUEUE_WORDS

    # one clock edge
    def step(self, edge, source):
        grant = None
        reads = []
        writes = []
        for item in self.events.pop(edge, []):
            kind = item[0]
            if kind == "release":
                self.queues[item[1]].words_used -= 1
            elif kind == "read":
                reads.append(item)
            elif kind == "write":
                writes.append(item)
            elif kind == "push":
                queue = self.queues[item[1]]
                if not queue.descriptors:
                    queue.post_edge = max(queue.post_edge, edge + 1)
                queue.descriptors.append(item[2])
                self.stored[item[1]].append(item[3])
            elif kind == "grant":
                grant = item

        # port A and port B of one word never on one edge
        if len(reads) > 1:
            raise AssertionError("two bursts read on one edge")
        arrivals = []
        for _, destination, address, first, last in reads:
            if any(address == write[1] for write in writes):
                raise AssertionError("write and read of one word on one edge")
            self.schedule(edge + 1, ("release", destination))
            arrivals.append((edge + READ_TO_EGRESS, destination, self.port_id,
                             self.memory[address], first, last))
        for _, address, data in writes:
            self.memory[address] = data

        if grant is not None:
            self.start_burst(edge, grant[1], grant[2])

        self.receive(edge, source)
        request = self.post(edge)
        self.apply_config()
        return request, arrivals

    def start_burst(self, edge, destination, delay):
        queue = self.queues[destination]
        slice_number, words, offset = queue.descriptors.popleft()
        queue.descriptors_held -= 1
        queue.outstanding = False
        queue.post_edge = edge + REPOST_DELAY
        first_read = edge + READ_OFFSET + delay
        for index in range(words):
            address = destination * QUEUE_WORDS + (offset + index) % QUEUE_WORDS
            self.schedule(first_read + index,
                          ("read", destination, address, index == 0, index == words - 1))

    # framer with header hunt and checkers
    def receive(self, edge, source):
        if self.state == "wait":
            if not self.room(self.destination, self.count):
                return
            self.start_payload()
            return

        word = source.peek() if source is not None else None
        if word is None:
            return
        source.take()

        # A checker is [remaining count, CRC]; its trailer is due at zero.
        trailers = [name for name, checker in self.checkers.items()
                    if checker is not None and checker[0] == 0]
        passed = [name for name in trailers if word == self.checkers[name][1]]
        realign = bool(passed)
        header_like = looks_like_header(word)
        taken_as_header = False
        taken_as_payload = False
        framer_passed = False
        framer_failed = False
        discarded = False

        if self.state == "hunt":
            if header_like and not realign:
                taken_as_header = True
            else:
                self.counters["hunt"] += 1
                discarded = True
        elif self.state == "payload":
            if realign:
                self.drop_fragment()
                self.state = "hunt"
            else:
                taken_as_payload = True
                self.take_payload(edge, word)
        elif self.state == "trailer":
            framer_passed = self.check_trailer(edge, word)
            framer_failed = not framer_passed
            if framer_failed and header_like and not realign and not self.in_step:
                taken_as_header = True

        if self.checker_rule:
            self.step_checkers(word, header_like, trailers, passed, taken_as_payload,
                               framer_passed or realign)
        if not self.in_step:
            for _ in range(7):
                feedback = (self.draw_lfsr >> 15 ^ self.draw_lfsr >> 13 ^ self.draw_lfsr >> 12
                            ^ self.draw_lfsr >> 10) & 1
                self.draw_lfsr = (self.draw_lfsr << 1 | feedback) & 0xFFFF
        if framer_passed or realign:
            self.in_step = True
        elif framer_failed or discarded:
            self.in_step = False
        self.after_upper_zero = word >> 32 == 0
        self.after_strong = word >> 16 & 0xFFFF != 0
        if taken_as_header:
            self.take_header(word)

    # Checkers: out of step, a header-like payload word after a word with
    # bits 63:32 zero goes to a free qualified checker; from its second
    # failing trailer on a strong candidate it takes one only when bit 6 of
    # the shift register is set, until it takes one. A strong one, after a
    # word with bits 31:16 not zero, replaces a weak one that the busy
    # qualified checker holds. A free plain checker takes any candidate, also
    # one that the qualified checker takes, when bits 5:0 of the shift
    # register are zero.
    def step_checkers(self, word, header_like, trailers, passed, taken_as_payload, clear):
        drawn = self.qualified_drawn
        weak = self.qualified_weak
        qualified_failed = "qualified" in trailers and "qualified" not in passed
        for name in trailers:
            self.checkers[name] = None
        for name, checker in self.checkers.items():
            if checker is not None:
                checker[0] -= 1
                checker[1] = zlib.crc32(word.to_bytes(8, "little"), checker[1])
        taken = False
        if taken_as_payload and header_like and not self.in_step:
            new = [word & 0xFFFF, crc_words([word])]
            if self.after_upper_zero:
                if self.checkers["qualified"] is None:
                    taken = not drawn or bool(self.draw_lfsr >> 6 & 1)
                else:
                    taken = self.after_strong and weak
                if taken:
                    self.checkers["qualified"] = new
                    self.qualified_weak = not self.after_strong
            if self.checkers["plain"] is None and self.draw_lfsr & 0x3F == 0:
                self.checkers["plain"] = list(new)
        if clear or taken:
            self.qualified_drawn = False
        elif qualified_failed and not weak and self.qualified_failed:
            self.qualified_drawn = True
        if qualified_failed and not weak:
            self.qualified_failed = True
        if clear:
            self.checkers = {"qualified": None, "plain": None}
            self.qualified_failed = False

    def take_header(self, word):
        self.header = word
        self.count = word & 0xFFFF
        self.received = 0
        self.payload = []
        self.crc = crc_words([word])
        entry = self.map_table[(word >> 32) & (MAP_ENTRIES - 1)]
        if entry & 0x4:
            self.destination = entry & 0x3
            if self.room(self.destination, self.count):
                self.start_payload()
            else:
                self.state = "wait"
        else:
            self.destination = None
            self.state = "payload"

    def take_payload(self, edge, word):
        self.crc = zlib.crc32(word.to_bytes(8, "little"), self.crc)
        self.payload.append(word)
        if self.destination is not None:
            queue = self.queues[self.destination]
            address = self.destination * QUEUE_WORDS + queue.write_offset
            queue.write_offset = (queue.write_offset + 1) % QUEUE_WORDS
            queue.words_used += 1
            if queue.words_used > QUEUE_WORDS:
                raise AssertionError("queue written beyond its unread words")
            self.schedule(edge + WRITE_DELAY, ("write", address, word))
        self.received += 1
        if self.received == self.count:
            self.state = "trailer"

    def start_payload(self):
        queue = self.queues[self.destination]
        queue.descriptors_held += 1
        self.fragment_offset = queue.write_offset
        self.state = "payload"

    # a failing trailer or a passing checker trailer rewinds the queue
    def drop_fragment(self):
        self.counters["crc"] += 1
        if self.destination is not None:
            queue = self.queues[self.destination]
            queue.write_offset = self.fragment_offset
            queue.words_used -= self.received
            queue.descriptors_held -= 1

    def check_trailer(self, edge, word):
        self.state = "hunt"
        if word != self.crc:
            self.drop_fragment()
            return False
        destination = self.destination
        slice_number = self.header >> 32
        if destination is None:
            self.counters["map"] += 1
            return True
        self.counters["frag"] += 1
        descriptor = (slice_number, self.count, self.fragment_offset)
        self.schedule(edge + PUSH_DELAY,
                      ("push", destination, descriptor, (slice_number, self.payload)))
        return True

    # request poster, one head per edge
    def post(self, edge):
        for step in range(PORTS):
            destination = (self.post_pointer + step) % PORTS
            queue = self.queues[destination]
            if queue.outstanding or not queue.descriptors:
                continue
            if queue.post_edge > edge:
                continue
            queue.outstanding = True
            self.post_pointer = (destination + 1) % PORTS
            slice_number, words, _ = queue.descriptors[0]
            return (destination, slice_number, words)
        return None


# -----------------------------------------------------------------------------
# Matcher
# -----------------------------------------------------------------------------

class Request:
    def __init__(self, slice_number, words, ready_edge):
        self.slice_number = slice_number
        self.words = words
        self.ready_edge = ready_edge
        self.passed_over = 0


class Matcher:
    """Two request-grant-accept iterations per round, a round every second edge."""

    def __init__(self, circular_tie=True, reserve_rounds=RESERVE_ROUNDS):
        self.circular_tie = circular_tie
        self.reserve_rounds = reserve_rounds
        self.reset()

    def reset(self):
        self.requests = {}
        self.grant_pointer = list(range(PORTS))
        self.accept_pointer = list(range(PORTS))
        self.source_free = [0] * PORTS
        self.destination_free = [0] * PORTS
        self.reserved_source = [None] * PORTS
        self.reserved_destination = [None] * PORTS
        self.grants = 0
        self.reservations = 0

    def receive(self, edge, source, destination, slice_number, words):
        if (source, destination) in self.requests:
            raise AssertionError("second request for one source and destination")
        self.requests[(source, destination)] = Request(slice_number, words, edge + AGE_DELAY)

    def pick(self, candidates, slices, pointer):
        if not candidates:
            return None
        free = [c for c in candidates
                if not any(is_older(slices[o], slices[c]) for o in candidates if o != c)]
        if not free:
            if not self.circular_tie:
                return None
            free = candidates
        for step in range(PORTS):
            index = (pointer + step) % PORTS
            if index in free:
                return index
        return None

    def allowed(self, source, destination):
        held = self.reserved_source[source]
        if held is not None and held != destination:
            return False
        held = self.reserved_destination[destination]
        if held is not None and held != source:
            return False
        return True

    def round(self, edge):
        active = [key for key, request in self.requests.items()
                  if request.ready_edge <= edge - 1]
        source_ok = [self.source_free[s] <= edge + 1 for s in range(PORTS)]
        destination_ok = [self.destination_free[d] <= edge + 1 for d in range(PORTS)]
        eligible = [(s, d) for (s, d) in active
                    if source_ok[s] and destination_ok[d] and self.allowed(s, d)]

        matched_source = {}
        matched_destination = {}
        for iteration in (1, 2):
            open_pairs = [(s, d) for (s, d) in eligible
                          if s not in matched_source and d not in matched_destination]
            offers = {}
            for d in range(PORTS):
                contenders = [s for (s, dd) in open_pairs if dd == d]
                slices = {s: self.requests[(s, d)].slice_number for s in contenders}
                chosen = self.pick(contenders, slices, self.grant_pointer[d])
                if chosen is not None:
                    offers.setdefault(chosen, []).append(d)
            for s, destinations in offers.items():
                slices = {d: self.requests[(s, d)].slice_number for d in destinations}
                chosen = self.pick(destinations, slices, self.accept_pointer[s])
                if chosen is None:
                    continue
                matched_source[s] = chosen
                matched_destination[chosen] = s
                if iteration == 1:
                    self.grant_pointer[chosen] = (s + 1) % PORTS
                    self.accept_pointer[s] = (chosen + 1) % PORTS

        granted = set(matched_source.items())
        self.take_reservations(granted)

        grants = []
        for s, d in matched_source.items():
            request = self.requests.pop((s, d))
            start = max(self.source_free[s], self.destination_free[d], edge)
            delay = start - edge
            if delay > 1:
                raise AssertionError("start delay above one cycle")
            self.source_free[s] = start + request.words
            self.destination_free[d] = start + request.words + 2
            grants.append((s, d, delay, request.slice_number, request.words))
        self.grants += len(grants)

        # passed over means the destination went to a younger slice
        winner = {d: slice_number for (_, d, _, slice_number, _) in grants}
        for (s, d) in active:
            request = self.requests.get((s, d))
            if request is None or d not in winner:
                continue
            if is_older(request.slice_number, winner[d]):
                request.passed_over += 1
        return grants

    # Reservations are taken on the grant edge of the round after the one
    # that counted, as in the RTL, and restrict the round after that.
    def take_reservations(self, granted):
        held = {(s, d) for s, d in enumerate(self.reserved_source) if d is not None}
        if self.reserve_rounds is not None:
            source_taken = [d is not None for d in self.reserved_source]
            destination_taken = [s is not None for s in self.reserved_destination]
            for d in range(PORTS):
                for s in range(PORTS):
                    request = self.requests.get((s, d))
                    if request is None or request.passed_over < self.reserve_rounds:
                        continue
                    if source_taken[s] or destination_taken[d]:
                        continue
                    source_taken[s] = True
                    destination_taken[d] = True
                    if (s, d) not in granted:
                        held.add((s, d))
                        self.reservations += 1
        held -= granted
        self.reserved_source = [None] * PORTS
        self.reserved_destination = [None] * PORTS
        for s, d in held:
            self.reserved_source[s] = d
            self.reserved_destination[d] = s


# -----------------------------------------------------------------------------
# Egress
# -----------------------------------------------------------------------------

class Egress:
    """Reframes one burst at a time and appends a fresh CRC-32."""

    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        self.slots = {}
        self.headers = deque()
        self.fifo_pops = []
        self.fifo_peak = 0
        self.current = None
        self.fragments = 0
        self.errors = 0
        self.output = []
        self.completed = []

    def book(self, edge, word, kind):
        if edge in self.slots:
            raise AssertionError("two words for one egress edge")
        self.slots[edge] = (word, kind)

    def grant(self, edge, source, delay, slice_number, words):
        header = egress_header(slice_number, source, words)
        start = edge + HEADER_OFFSET + delay
        self.book(start, header, "header")

        # RTL header FIFO, written on grant + 1 and popped on the header edge.
        # An entry popped on the edge of a write frees its slot for that write.
        self.fifo_pops = [pop for pop in self.fifo_pops if pop > edge + 1]
        self.fifo_pops.append(start)
        self.fifo_peak = max(self.fifo_peak, len(self.fifo_pops))
        if len(self.fifo_pops) > HEADER_FIFO_DEPTH:
            raise AssertionError("egress header FIFO overflow")
        self.headers.append([slice_number, source, words, header, crc_words([header]), [], start])

    def payload(self, edge, source, data, first, last):
        if first:
            self.current = self.headers.popleft()
            if self.current[1] != source:
                self.errors += 1
        burst = self.current
        burst[4] = zlib.crc32(data.to_bytes(8, "little"), burst[4])
        burst[5].append(data)
        self.book(edge, data, "payload")
        if last:
            self.book(edge + 1, burst[4], "trailer")
            if len(burst[5]) != burst[2]:
                self.errors += 1
            self.completed.append(burst)
            self.current = None

    def step(self, edge):
        slot = self.slots.pop(edge, None)
        if slot is None:
            self.output.append((edge, None))
            return None
        if slot[1] == "trailer":
            self.fragments += 1
        self.output.append((edge, slot[0]))
        return slot


# -----------------------------------------------------------------------------
# Switch top
# -----------------------------------------------------------------------------

class Switch:
    """canary_tsa at the level of clock edges and grant rounds."""

    def __init__(self, desc_depth=DESC_DEPTH, checker_rule=True, circular_tie=True,
                 reserve_rounds=RESERVE_ROUNDS, keep_output=True):
        self.ingress = [Ingress(p, desc_depth, checker_rule) for p in range(PORTS)]
        self.matcher = Matcher(circular_tie, reserve_rounds)
        self.egress = [Egress(e) for e in range(PORTS)]
        self.sources = [None] * PORTS
        self.keep_output = keep_output
        self.edge = 0
        self.requests_in_flight = []
        self.arrivals = {}
        self.request_log = []
        self.grant_log = []
        self.valid_edges = [0] * PORTS
        self.idle_edges = [0] * PORTS
        self.gaps = [0] * PORTS
        self.last_valid = [False] * PORTS

    # map table writes, one partition or broadcast
    def write_map(self, entry, destination, valid=True, partition=None):
        value = (0x4 if valid else 0) | (destination & 0x3)
        targets = range(PORTS) if partition is None else [partition]
        for p in targets:
            self.ingress[p].config_write(ADDR_MAP + entry, value)
            self.ingress[p].apply_config()

    def apb_read(self, address):
        target = (address >> 9) & 0x7
        word = (address >> 2) & 0x7F
        if target == 0:
            return self.top_register(word), False
        if 1 <= target <= 4:
            return self.ingress[target - 1].config_read(word), False
        return 0, True

    def apb_write(self, address, data):
        target = (address >> 9) & 0x7
        word = (address >> 2) & 0x7F
        if target == 0:
            return False
        if 1 <= target <= 4:
            self.ingress[target - 1].config_write(word, data)
            return False
        if target == 5:
            for ingress in self.ingress:
                ingress.config_write(word, data)
            return False
        return True

    def top_register(self, word):
        if word == TOP_ID:
            return ID_VALUE
        if word == TOP_STATUS:
            return 1
        if TOP_EG_FRAGS <= word < TOP_EG_FRAGS + PORTS:
            return self.egress[word - TOP_EG_FRAGS].fragments & SLICE_MASK
        if TOP_EG_ERRORS <= word < TOP_EG_ERRORS + PORTS:
            return self.egress[word - TOP_EG_ERRORS].errors & SLICE_MASK
        if word == TOP_GRANTS:
            return self.matcher.grants & SLICE_MASK
        return 0

    def reset_core(self):
        for ingress in self.ingress:
            ingress.reset()
        for egress in self.egress:
            egress.reset()
        self.matcher.reset()
        self.requests_in_flight = []
        self.arrivals = {}

    # one clock edge
    def step(self):
        edge = self.edge

        for source, request in self.requests_in_flight:
            destination, slice_number, words = request
            self.matcher.receive(edge, source, destination, slice_number, words)
            self.request_log.append((edge, source, destination, slice_number))
        self.requests_in_flight = []

        for p, ingress in enumerate(self.ingress):
            request, reads = ingress.step(edge, self.sources[p])
            if request is not None:
                self.requests_in_flight.append((p, request))
            for arrival in reads:
                self.arrivals.setdefault(arrival[0], []).append(arrival[1:])

        if edge % 2 == 0:
            for s, d, delay, slice_number, words in self.matcher.round(edge):
                self.ingress[s].schedule(edge + GRANT_FLIGHT, ("grant", d, delay))
                self.egress[d].grant(edge, s, delay, slice_number, words)
                self.grant_log.append((edge, s, d, delay, slice_number, words))

        for destination, source, data, first, last in self.arrivals.pop(edge, []):
            self.egress[destination].payload(edge, source, data, first, last)

        for e, egress in enumerate(self.egress):
            valid = egress.step(edge) is not None
            if valid:
                self.valid_edges[e] += 1
            else:
                self.idle_edges[e] += 1
                if self.last_valid[e]:
                    self.gaps[e] += 1
            self.last_valid[e] = valid
            if not self.keep_output:
                egress.output.clear()

        self.edge += 1

    def run(self, edges):
        for _ in range(edges):
            self.step()

    # end-to-end check of every completed egress fragment
    def check_order(self):
        checked = 0
        for egress in self.egress:
            for slice_number, source, words, header, crc, payload, _ in egress.completed:
                expected = self.ingress[source].stored[egress.index].popleft()
                if expected[0] != slice_number or expected[1] != payload:
                    raise AssertionError("egress %d fragment differs from source %d"
                                         % (egress.index, source))
                if crc != crc_words([header] + payload):
                    raise AssertionError("egress trailer mismatch")
                checked += 1
            egress.completed.clear()
        return checked
