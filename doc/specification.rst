==========================
Canary-TSA specification
==========================

1 Design
========

Canary-TSA is the time-slice aggregation switch of the detector readout
concentrator, built in IHP SG13G2 for a core clock of 115 MHz. Four ingress
ports on the west edge take framed time-slice fragments from the front-end
deserializers. Each port is served by one copy of the hardened partition
``tsa_ingress``, which checks the fragment, looks up its destination and stores
it in a queue for that destination. A matcher at the top level schedules
bursts from the queues to four egress ports on the east edge, and a 4x4
crossbar carries the words. Each egress rebuilds the header and appends a
fresh CRC-32. A 128-bit snapshot bus of the monitor block passes through the
outline from west to east, and an APB slave on the north edge gives access to
the map tables and counters.

The design has two levels. Their names, clocks, modes and resets are listed
below.

====================  ==================  =======================================
Item                  Name                Value
====================  ==================  =======================================
top level             ``canary_tsa``      one instance of the matcher, crossbar,
                                          egress units, snapshot stages and APB
                                          bridge
partition             ``tsa_ingress``     instances ``u_ingress0`` to
                                          ``u_ingress3``, hardened once
core clock            ``clk``             8.695 ns (115 MHz) in mode ``func``
APB clock             ``pclk``            20 ns (50 MHz), asynchronous to
                                          ``clk``, top level only
shift clock           ``clk``, ``pclk``   40 ns (25 MHz) in mode ``shift``
modes                 ``func``,           capture is timed in ``func`` with
                      ``shift``           ``scan_en`` at 0
resets                ``rst_n``,          active low, asserted asynchronously,
                      ``presetn``         released through a synchronizer
sizing parameter      ``DESC_DEPTH``      descriptor entries per destination,
                                          16, allowed 8 to 24
====================  ==================  =======================================

Ports, registers and the outcome of every conflict at the ports are given in
the Canary-TSA interface document.

2 Fragments and function
========================

A fragment is a header word, 1 to 64 payload words and a trailer word, all
64 bits wide. The header holds the slice number and the payload word count,
and the trailer holds the CRC-32 of IEEE 802.3 over the header and the
payload. The bit layout is given in the Canary-TSA interface, section 4.

Each ingress partition checks the CRC of every fragment and looks up the
slice in its map table. A fragment with a good CRC and a valid entry is
stored in the queue of its destination and then requested from the matcher.
Every other fragment that the framer takes is discarded and counted, and
fragments lost with a fragment boundary are not counted one by one (section
3.2). The matcher grants one whole
fragment as one burst, and the egress sends it with a new header that also
names the source port, the unchanged payload and a new trailer. Within one
pair of source and destination, fragments leave in the order in which they
arrived.

3 Ingress path
==============

3.1 Port and skid buffer
------------------------

``ig_data`` and ``ig_valid`` are registered at the partition edge and feed a
skid buffer of four entries. Each word is looked up in the map table on its
way into the buffer, one edge after its transfer. ``ig_ready`` is driven by a
register and is high only while the buffer can take every word that may still
arrive, which is the word in the port register, the word that the present
``ig_ready`` lets in and one more. Four entries keep a stream without idle
cycles moving at one word per cycle.

The framer takes a header from the buffer without a check. The first payload
word then waits at the head of the buffer until the queue of its destination
has room for the whole payload and the descriptor FIFO has a free entry, so
the room check is finished before any payload word is written. While it waits
the buffer fills and ``ig_ready`` falls.

3.2 Framer, header hunt and checkers
------------------------------------

The framer expects a header after a core reset and after every trailer. A word
is taken as a header only if bits 31:16 are zero and the count in bits 15:0 is
1 to 64. Every other word in that place is discarded alone and counted in
HUNT_DROP, and the next word is tried.

The framer is in step after a passing trailer and after a passing checker
trailer (below). It leaves step on a failing trailer and on every word that
the hunt discards, and it is out of step after a core reset. A failing
trailer in step is the trailer of its fragment, and the hunt starts at the
next word. Out of step, a failing trailer that has the form of a header
stays at the head of the skid buffer for one cycle, which stalls the buffer,
and is then taken as the next header.

Payload words can look like headers. After a lost fragment boundary (a core
reset in mid-fragment, a corrupted count) the framer can take such a word for
a header, and with fragments of one length every later hunt would land on the
same payload position. Two further CRC registers, the qualified checker and
the plain checker, find the true boundary without reading any word twice.
Each follows one header-like payload word at a time, counts that word's
payload in the stream, checks the word after it as a trailer and writes
nothing. While the framer is in step both checkers are free and take
nothing, so a fragment in step is stored whatever its payload holds, a whole
fragment with a good CRC included. Out of step, the rules below apply to
every word that leaves the skid buffer.

- A header-like word that the framer takes as payload is a candidate. It is
  qualified when the word that left the skid buffer before it has bits 63:32
  zero, as every trailer has, and a qualified candidate is strong when bits
  31:16 of that word are not zero and weak when they are zero. A trailer's
  bits 31:16 are the upper half of its CRC, zero for one CRC in 65,536,
  while payload words of small values, counts or 16-bit samples have them
  zero.
- A free qualified checker takes a qualified candidate. From the word after
  its second failing trailer on a strong candidate since both checkers were
  last freed, and after every later one, it takes one only when bit 6 of a
  16-bit shift register is set, which is one word in two, until it has
  taken one; a candidate on the word of its own failing trailer is taken
  without a draw and ends the drawing. A busy qualified checker that holds a weak
  candidate drops it for a strong one, whatever the draw.
- A free plain checker takes any candidate, also one that the qualified
  checker takes on the same word, when bits 5:0 of the shift register are
  all zero, which is one word in 64. No other rule replaces a checker's
  candidate.
- A busy checker counts every word as its payload, whatever the framer does
  with it, until its count is reached. The next word is its trailer, after
  which the checker is free, and on that word it is already free to take a
  candidate when the trailer fails.
- The shift register holds 0xACE1 after a core reset. On every word that
  leaves the skid buffer while the framer is out of step, as it stands
  before that word, the register shifts left by seven places, each
  place with bit 15 XOR bit 13 XOR bit 12 XOR bit 10 entering at bit 0
  (x^16 + x^14 + x^13 + x^11 + 1), so that bits 6:0 are new on each word.
  A word's draws use the value that the register holds before that word's
  shift. In step the register holds.
- A passing checker trailer shows that the framer is misaligned. A framer in
  a payload drops its fragment on that word, so nothing is written, the queue
  is rewound and its room returned as for a failing trailer, and CRC_DROP
  counts the fragment. A hunting framer discards the word into HUNT_DROP. The
  word is never taken as a header, the framer is in step from the next word,
  and a framer trailer on the same word is checked as usual.
- A passing trailer of the framer or of either checker frees both checkers,
  and the qualified checker then takes the next qualified candidate again
  without a draw.

Once the framer is out of step, every true header that follows is found by
one of the checkers or by the framer itself: the framer takes it as a header
in the hunt or as a held failing trailer, or takes it as payload, and then it
is a candidate. A header that the framer takes is stored with its fragment;
one that a checker finds costs its own fragment, which the framer drops or
has taken from a wrong word, and the next good fragment is stored. A true header follows the trailer of the fragment before it, so it is
a qualified candidate unless that trailer was corrupted in bits 63:32, and a
strong one unless that fragment's CRC has its upper half zero. A corrupted
count in step hides the true headers inside its false count: they are
payload in step, and the framer leaves step only on its false trailer.

Two bounds follow, and they come from the reference model's sweeps (section
19.2) and from the plain checker's draws.

The first bound holds where no word other than a true header reads as a
header after a word with bits 63:32 zero and bits 31:16 not zero, trailers
of header form included, and where the true headers after the event are
strong. No false candidate is then strong, and the qualified checker takes
the first true header that the framer takes as payload, whether it is free
or holds a weak candidate, and never fails on a strong one, so it makes no
draw. The losses in the table then hold however many payload words read as
headers, whatever their bits 63:32 hold. Payloads of small values, such as
counts of 0 to 64 or 16-bit samples in 64-bit words, fall in this case,
since their bits 31:16 are zero and every candidate after them is weak. A
true header is weak after a trailer whose CRC has its upper half zero, one
fragment in 65,536; with small payload values the cut fragment's trailer
being such a one costs the next fragment too, and the first stored header
came up to 189 words after the release in the review's cases (design
review, S1). Where no word other than a true header reads as a header after
any word with bits 63:32 zero, a weak true header is the only qualified
candidate and the bound holds for it as well.

=====================================  ======================================
Event, port still sending              Loss
=====================================  ======================================
core reset in mid-fragment             the cut fragment and at most the next
                                       one, the first stored header at most
                                       131 words after the release
corrupted count                        that fragment and those that begin
                                       less than 196 words after its header
                                       (132 with fragments of one length)
failing trailers, boundaries intact,   the failing fragments only
each after a passing one
=====================================  ======================================

No fixed bound can hold for every payload with a fixed number of CRC
registers: a payload can hold a header-like word at every position, each
holds a register for up to 66 words, and only its trailer tells a true
header from a false one. With any payload of good fragments, the plain
checker's draws bound the loss instead. From
the word on which the framer is out of step, it is free at a true header
unless it took a candidate in the 65 words before it, since a count of 64
keeps it for 66 words, and it takes each candidate with probability 1/64
when free. Taking its draws as fair coins, each true header is therefore
found with probability at least (1/64)(63/64)^65 = 1/178.1, whatever the
stream held before those 65 words. Of the true headers after the framer
leaves step, count the first and then each first one that begins at least
66 words after the last counted, so that counted headers lie at most 131
words apart. The port stores again after at most k counted headers with
probability at least 1 - (178/179)^k: one half by 124 counted headers
(16,300 words), all but one in 1,000 by 1,234 (161,700 words) and all but
one in a million by 2,467 (323,200 words). The draws are a fixed sequence
of the register, which restarts at a core reset and moves only on words out
of step, so a given stream entered at a given word always gives the same
result, and a payload built to match that sequence can keep a port from
storing for as long as it lasts; the bound holds over payloads that are not
so built. The model's figures for streams outside the first bound, in
section 19.2, lie far inside it.

A single failing trailer leaves no draw behind: the qualified checker draws
only from its second failing trailer on a strong candidate since the
checkers were last freed. A failing trailer that follows another failing
trailer is taken out of step. Where it has the form of a header, the
fragments that its false count covers are lost too, and with fragments of
mixed lengths and up to 60% of failing trailers the model lost at most
8 good fragments in a stream of 24 (release 1.3: 21).

Out of step, after a core reset, a corrupted count or a failing trailer, a
whole fragment with a good CRC inside a payload reads the same as a true
one, so the fragment that holds it can be dropped and the inner one stored
as a fragment of its own. No framer can tell the two apart before the outer
trailer, and the bounds above exclude such payloads.

3.3 CRC check
-------------

The CRC-32 runs over the header and every payload word as the words arrive,
eight bytes per word with bits 7:0 first, so it is ready when the trailer
arrives. The trailer check is given in the Canary-TSA interface, section 4. A
fragment with a failing trailer is counted in CRC_DROP whether or not its map
entry is valid.

3.4 Map table
-------------

The map table has 64 entries, indexed by slice bits 5:0. Each entry holds a
valid bit and a 2-bit destination, taken from bits 2:0 of the write data, and
no other write data is stored. The lookup is made one edge after the header
is transferred at the port, whatever the header then waits in the skid
buffer. A fragment with an invalid entry is consumed and checked but not
written, and counted in MAP_DROP if its CRC passes. The edge at which a write
takes effect for a lookup is given in the Canary-TSA interface, section 7.3.

A write from APB goes to one partition or, at the broadcast address, to all
four on the same edge. Software may rewrite an entry only while no slice that
uses it is arriving at any port, for example the entry of a slice well ahead
of the newest one seen.

3.5 Queue write and rewind
--------------------------

Each destination has a circular queue of 256 words (section 9). The room for
the whole payload and one descriptor entry are reserved on the edge after the
first payload word leaves the skid buffer (section 3.1) and are held from then
on. A full queue therefore stalls its own port and no other, and no word is
dropped or overwritten.

Payload words are written as they leave the skid buffer. A failing trailer
rewinds the write pointer to the first word of the fragment and frees the
held room and entry one edge after the trailer is checked. A passing trailer
pushes the descriptor {slice, words, address} into the FIFO of the
destination. The descriptor is 47 bits wide (32 + 7 + 8).

3.6 Read and per-word release
-----------------------------

The read control takes the head descriptor of the granted destination and
reads one word per cycle from port B. Each word is released to the writer on
the edge that clocks its read, so the room check sees it from the next cycle
and a word can be rewritten while the rest of its fragment is still being
read. The macro has no collision logic, and this rule keeps a write and a read
of one address off the same edge.

3.7 Descriptor FIFOs and request posting
----------------------------------------

Each destination has a FIFO of ``DESC_DEPTH`` descriptors. The poster sends
the head descriptor of every non-empty FIFO to the matcher as one request
{destination, slice, words}, once per head and at most one request per cycle,
taking the destinations in round-robin order. A destination has at most one
request outstanding. The head is popped on the edge after the grant register
samples the grant, and the next request for that destination is launched two
edges after that sample at the earliest. While ``req_valid`` is low every
``req_*`` field is zero.

4 Request and grant protocol
============================

A partition posts a request as a one-cycle pulse on ``req_valid`` with
``req_dest``, ``req_slice`` and ``req_words``. The matcher holds it in the
request matrix until it grants it. The grant is a one-cycle pulse on
``gnt_valid`` with ``gnt_dest`` and ``gnt_delay``. The partition reads the
burst from the queue starting 1 + ``gnt_delay`` cycles after the edge that
samples the grant and sends it on ``dat_*`` one word per cycle. The matcher
gives each egress the slice, word count and source of the burst on the grant
edge (``hdr_valid``, ``hdr_slice``, ``hdr_words``, ``hdr_src``), long before
the first payload word arrives.

Because the matcher knows the length of every burst, it never grants a burst
that would overlap another one at its source or at its destination. There is
no backpressure anywhere between a grant and the egress pins.

5 Matcher
=========

5.1 Request matrix and rounds
-----------------------------

The matcher keeps the newest request of every source and destination in a 4x4
request matrix. A grant round is two request-grant-accept iterations of one
cycle each, and a round starts every second cycle. A request takes part in the
first round whose first iteration is registered at least two edges after the
request was sampled, because its age bits are registered in between. A round
takes only the requests present at its first iteration, and a request written
during the second iteration waits for the next round. The grant loop is
therefore 4 or 5 cycles (section 10).

5.2 Age order
-------------

Slice a is older than slice b when (a - b) mod 2^32 has bit 31 set, which is
serial-number order on 32 bits. The compare is made once per cycle for every
pair of requests that share a destination (24 pairs) or a source (24 pairs),
48 compares of 32 bits in all, and stored as age bits. Each compare gives both
directions, so a pair exactly 2^31 apart sets both. Each iteration is then a
4-way priority pick on age bits with a round-robin tie break, which closes in
one cycle whatever the distance to the partition.

Serial-number order is not transitive. Three requests with slices 0x00000000,
0x60000000 and 0xC0000000 each have an older rival, and two slices exactly
2^31 apart are each older than the other. A pick therefore chooses, among the
eligible requests, those that have no older eligible rival. If none is free of
an older rival, every eligible request is treated as tied. Ties go round-robin
from the pointer.

5.3 Iterations and pointers
---------------------------

In each iteration every unmatched destination grants the eligible request with
the oldest slice, and every source that receives grants accepts the one with
the oldest slice. Ties at a destination go round-robin from its grant pointer
and ties at a source from its accept pointer. The second iteration repeats
this for the ports that the first left unmatched. The age pick follows the
oldest-cell-first matching described in Maximum Weight Matching Dispatching
Scheme in Buffered Clos-network Packet Switches, section IV.

A pointer moves one place beyond the matched port only when its grant is
accepted in the first iteration, as in the round-robin dispatching described
in Static Round-Robin Dispatching Schemes for Clos-Network Switches, section
II.C. The grant pointer of destination d starts at d and the accept pointer of
source s at s, so the pointers start desynchronized as in section III.A of the
same paper.

5.4 Busy counters and start delay
---------------------------------

The matcher keeps a busy counter per source and per destination. On the grant
edge G of a burst of P payload words with start delay t, the source counter is
loaded so that the source is free from edge G + t + P and the destination
counter so that the destination is free from edge G + t + P + 2 (the header
and trailer). A port takes part in the round with grant edge G' when it is
free no later than edge G' + 1. The grant then carries the start delay t' = 1
when the later of its two ports is free only at G' + 1, and t' = 0 otherwise.
Every burst starts at a fixed latency plus its start delay, so bursts follow
each other without a gap and never overlap.

Each counter holds the cycles left until its port is free. On the grant edge
the source counter is loaded with P + t and the destination counter with
P + 2 + t, and both count down by one per edge. The first iteration of a round
sees the counters one edge before the second, so a port takes part in the
round when its counter is at most 3 in the first iteration and at most 2 in
the second. The start delay t' is 1 exactly when the later of the two ports
has a count of 2 in the second iteration.

The request is cleared and both counters take effect on the grant edge. The
ready flags that the next round reads are set on the grant edge from burst
lengths computed beforehand, and the counter registers load one edge later
from the grant register, already counted down once. The next round therefore
sees the cleared request and the loaded counts, so a burst of one or two
words cannot be granted twice.

The worked example below follows back-to-back bursts to egress 2 and one
burst that source 0 starts right after its first. The SRAM reads are the edges
at which the macro samples the read address, and the header and trailer are
the edges at which the egress output register holds them.

=====  ======  ======  =====  =====  =====  ==========  ======  =======
Burst  Source  Egress  Words  Grant  Delay  SRAM reads  Header  Trailer
=====  ======  ======  =====  =====  =====  ==========  ======  =======
A      0       2       40     100    0      102 to 141  106     147
F      0       3       20     140    0      142 to 161  146     167
B      1       2       41     142    0      144 to 184  148     190
C      2       2       1      184    1      187         191     193
D      3       2       2      188    0      190 to 191  194     197
E      0       2       64     192    0      194 to 257  198     263
=====  ======  ======  =====  =====  =====  ==========  ======  =======

Burst A leaves egress 2 free from edge 142, so the round with grant edge 142
takes it and the header of B follows the trailer of A. B leaves the egress
free from 185, which the round at 184 accepts with a delay of one. Source 0 is
free from 140, so burst F to egress 3 reads its first word in the cycle after
the last read of A. Without the one-cycle allowance the round at 144 would
have been the first to see egress 2 free, with two idle cycles after A.

The counter loads of the example, and the counts of the later port in the
round that granted each burst, are listed below. Burst A is granted with both
of its ports idle.

=====  ===========  ===========  ===========  ===========  ===========  =====
Burst  Source load  Egress load  Later port   Iteration 1  Iteration 2  Delay
=====  ===========  ===========  ===========  ===========  ===========  =====
A      40           42           none         0            0            0
F      20           22           source 0     2            1            0
B      41           43           egress 2     2            1            0
C      2            4            egress 2     3            2            1
D      2            4            egress 2     2            1            0
E      64           66           egress 2     2            1            0
=====  ===========  ===========  ===========  ===========  ===========  =====

The count of egress 2 seen by the round of B is 42 - 40 = 2 in the first
iteration and 1 in the second, so B starts at once. At the round of C it is
43 - 40 = 3 and then 2, so C gets the start delay and its header follows the
trailer of B on the next cycle.

5.5 Starvation reservation
--------------------------

Age order alone can starve a request whose source and destination are busy
out of phase. Each time one of its ports becomes free the other is busy, and
the free port goes to a younger request. To bound the wait, a request is
passed over in a round when its destination is granted in that round to a
request with a younger slice. Each request counts these rounds from the round
in which it first takes part until it is granted. When the count reaches
RESERVE_ROUNDS (8), the request reserves its source and its destination.
Neither port then takes part in any other match, and the request is granted
in the first round in which both ports are free.

The count is updated on the edge after the grant edge of its round, from the
registered grants, and reservations are registered only on grant edges. A
request whose count reaches 8 in the round with grant edge G therefore
reserves its ports on grant edge G + 2, one round after the counting round,
and the reservation holds them from the round with grant edge G + 4. Taking
the reservation on edge G would put the reservation chain behind the accept
pick in one cycle. A request granted on edge G + 2 takes no reservation.

New reservations are taken in a fixed order, lower destination index first and
then lower source index. A reservation that shares a port with one already
held waits, keeping its count, until that one is granted. A reservation
released on a grant edge still blocks new ones on that edge.

Only the rounds that break age order against the request are counted. A count
of every round in which a request waits would reserve ports in normal traffic,
because a request waits many rounds behind bursts of up to 66 cycles, and
would cost throughput. The count above costs 0.01 to 0.07 words per cycle on
the reference model against a matcher without reservations, depending on
``DESC_DEPTH`` (section 11).

6 Crossbar and egress
=====================

The crossbar input station registers the four ``dat_*`` buses at mid height
of the top strip. The destination of each bus is decoded ahead of the
station, so each egress gets a registered one-hot select of its sources and
the crossbar is one AND-OR level. Egress e takes the one input whose
``dat_valid`` is high and whose ``dat_dest`` equals e, as an OR of masked
inputs, into its input register beside its pins. The matcher guarantees that
at most one input is selected.

Each egress keeps a FIFO of the header information from the matcher and pops
it when the first payload word of a burst enters its input register. The
header goes to the output register on that edge. The egress then sends the
new header {slice, 14'b0, source, count}, the payload and the trailer
{32'b0, CRC}, one word per cycle with ``egN_valid`` high. The CRC runs over
the new header and the payload. ``egN_data`` is zero whenever ``egN_valid``
is low.

The egress checks the destination, the source against the popped header
information and the parity of every payload word. A word that arrives outside
a burst, or in a burst whose header information was missing, counts as a
source mismatch. Each egress sends one pulse per fragment sent and one per
failing word to the configuration unit, which counts them in EG_FRAGS and
EG_ERRORS.

The header FIFO has two entries. Bursts to one egress start at least three
cycles apart, because the destination counter is loaded with the payload plus
two. An entry is written on edge G + 1 after its grant edge G and popped on
edge G + 6 + t, so measured from the start S = G + t of its burst it is held
from edge S or S + 1 until edge S + 6, at most six edges. An entry popped on
the edge of a write frees its slot for that write. Three entries held at once
would need three starts within six consecutive edges, but three starts at
least three edges apart span seven (S, S + 3, S + 6), so at most two entries
are held. Each station added to the data path (section 10) adds one edge to
the life of an entry, and one more station would allow three. The reference
model and the bench assert that the FIFO never overflows.

7 Snapshot bus
==============

The 128-bit snapshot bus of the monitor block enters on the west edge and
leaves on the east edge exactly three ``clk`` cycles later. It passes three
register stages, placed at about 1/4, 1/2 and 3/4 of the die width, so each of
the four segments is about 1.0 mm long. Bits 63:0 run in the channel between
partitions 0 and 1 and bits 127:64 in the channel between partitions 2 and 3.

The stages are the registers ``snap_stage1``, ``snap_stage2`` and
``snap_stage3`` of ``tsa_snapshot``, placed by name and clocked from a trunk
of their own in each channel (section 15.2). Each ``snap_in`` bit passes a
delay cell (``sg13g2_dlygate4sd3_1``) ahead of its input buffer, added by the
touch-up stage, which keeps the first stage's hold in flat timing. They have no functional
reset. An asynchronous reset would change the outputs outside their 3.9 ns
window and replace the monitor data by zeros, so the bus keeps its three-cycle
flow through a core reset.

8 APB bridge and configuration bus
==================================

The APB bridge sits at the north end of the top strip. Its ``pclk`` side
samples address, direction and write data in the setup phase, holds them and
raises a request to the core side, which starts a four-phase request and
acknowledge handshake. The held transfer is stable while the request is high,
and only the request, the acknowledge, the armed state of the core side and
the APB side's view of that state cross, each through ``tsa_sync2``. The
response is held on the core side while the acknowledge is high.

The core side decodes the address (Canary-TSA interface, section 5) in the
configuration unit ``tsa_config``. Top registers, unmapped addresses and
broadcast reads are answered on the next edge, the last two with PSLVERR and
no effect. A partition access or a broadcast write is performed on the shared
configuration bus. The core side drives ``cfg_valid`` for one cycle with
``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_part`` and ``cfg_bcast``,
and the selected partition acknowledges exactly two edges after it sampled
``cfg_valid``, with its read data. The four ``cfg_rdata`` buses are zero
outside an acknowledge and are ORed on the way back. A broadcast read is never
issued on the bus. ``cfg_wdata`` carries only bits 2:0 of the APB write data,
because the 3-bit map entries are the only writable registers in the
partitions and at the top. The core side raises the acknowledge once the response is
held. The APB side ends the access phase when it sees the acknowledge and
drops the request on the same edge, and the core side drops the acknowledge
when it sees the request low. The wait states that result are given in the
Canary-TSA interface, section 7.2.

The APB side raises a new request only after the last handshake has returned
to zero, and after its own reset it stays unarmed until it has sampled the
acknowledge low. While the APB side sees the core side unarmed it ends every
transfer with PSLVERR and no effect. On the first edge at which it sees the
core side unarmed it drops the request and raises an unarmed-seen flag, which
stays high until it sees the core side armed again, and no request is raised
while the flag is high. After its own reset the core side stays unarmed until
it has sampled the flag high and the request low on 12 edges in a row. A
request raised before the APB side saw the core side unarmed is therefore
never served after the release, however short the reset. The 12 edges cover
a second short reset that follows the first release before the flag has
fallen, since a request raised in between reaches the core side within 3
``pclk`` and 3 ``clk`` edges of that second reset. That holds only while
``pclk`` runs with a period of at most 50 ns, so ``pclk`` must not stop while
``rst_n`` can change (Canary-TSA interface, section 2). Section 16 gives the outcome of each reset for a
transfer in flight.

9 Memories
==========

Each partition holds four RM_IHPSG13_2P_512x32_c2_bm_bist macros of
685.49 x 219.77 um, 16 in the design. Two macros side by side make a 64-bit
bank of 512 words, with bits 31:0 in one macro and bits 63:32 in the other.
The queue address is mapped as listed below.

=============  ===========================================================
Address bit    Use
=============  ===========================================================
bank           destination bit 1 (bank 0 serves destinations 0 and 1)
8              destination bit 0
7:0            word offset in the 256-word circular queue
=============  ===========================================================

Port A only writes and port B only reads. ``A_REN`` and ``B_WEN`` are tied
inactive, the byte masks are all ones, ``A_DLY`` and ``B_DLY`` are tied to 1
and every BIST input is tied inactive with ``A_BIST_EN`` and ``B_BIST_EN`` at
0. The macro is reached only through the wrapper ``tsa_sram_2p512x32``. The
macro has no collision logic, and the release rule of section 3.6 keeps a
write and a read of one word off the same edge.

The read path sets the timing of the partition. The budget of one read is
listed below.

====================================================  ==========
Item                                                  Value
====================================================  ==========
clock period                                          8.695 ns
setup uncertainty                                     0.3 ns
available from ``B_CLK`` to the capture register      8.395 ns
``B_DOUT`` clock-to-output, slow corner, light load   6.62 ns
the same with 5% derate                               6.95 ns
left for the pin-to-register route and setup          1.44 ns
====================================================  ==========

The clock-to-output comes from the kit Liberty at 1.08 V and 125 C and rises to
6.86 ns at the largest slew and load of its table. Every ``B_DOUT`` bit is
therefore captured by a register placed under its pin with no logic between,
which also keeps its load light. The write address, data and enables are
launched by registers placed beside the macro pins.

10 Pipeline and latencies
=========================

The latencies count clock edges at the partition pins, as the latency
testbench samples them. A value launched by a register at edge n is sampled
at edge n + 1. The grant loop runs from the first edge that samples
``req_valid`` high at the partition pin to the first edge that samples
``gnt_valid`` high there. Its stages are listed below.

========================================================  ========
Grant loop stage                                          Edge
========================================================  ========
``req_valid`` sampled at the pin and by the matcher       1
request register
age bits registered                                       2
iteration 1 registered                                    3 or 4
iteration 2 registered in the grant register              4 or 5
``gnt_valid`` sampled at the partition pin                5 or 6
========================================================  ========

The loop is therefore 4 or 5 cycles against a budget of 8. It is 5 when the
request waits one cycle for its round. The data path runs from the edge that
samples ``gnt_valid`` at the partition pin to the first edge that samples the
first payload word at the egress port. Its stages are listed below, with t the
start delay.

========================================================  ========
Data path stage                                           Edge
========================================================  ========
``gnt_valid`` sampled by the partition grant register     0
SRAM read address sampled by the macro                    1 + t
``B_DOUT`` captured                                       2 + t
partition ``dat_*`` output register                       3 + t
crossbar input station at mid height                      4 + t
egress input register beside its pins                     5 + t
egress output register (the header is there at 5 + t)     6 + t
first payload word sampled at the egress port             7 + t
========================================================  ========

The data path is therefore 7 or 8 cycles against a budget of 10. The spare
cycles on each path (3 and 2) are kept for stations that the layout may need.
A station added to a path must be added to this table, to the bus plan and to
the latency testbench, and a station on the data path also needs a third
entry in each egress header FIFO (section 6).

11 Throughput
=============

The throughput workload drives all four ingress ports without idle cycles.
Each port sends consecutive slices, the map table sends slice k to destination
k mod 4, and payload lengths are drawn uniformly from 256 / ``DESC_DEPTH``
(rounded up) to 64 words, independently per port. The figure is every word
leaving the four egress ports (header, payload and trailer) divided by the
cycles of a window that starts after warm-up. The requirement is 3.6 words per
cycle. The ingress ports can deliver at most 4, so the switch runs at full
load, and one idle cycle after every burst would cost about 2% of the
figure.

The reference model (section 19.2) gives the figures below for a window of
30,000 cycles after 5,000 cycles of warm-up, as the mean and the lowest of
three seeds. They include the reservation timing of section 5.5 and the
partition delays of the RTL, and were produced by the command that follows the
table. The random-destination row uses tables that hold every destination on
16 entries in a random order, and is given for information.

=========  ============  =========  ===========  ======  ============  ========  =============
Map        DESC_DEPTH    Payload    Words/cycle  Lowest  Idle per      Mean gap  Reservations
                                                         1000 cycles             per 1000
                                                                                 grants
=========  ============  =========  ===========  ======  ============  ========  =============
k mod 4    8             32 to 64   3.814        3.802   46.4          12.5      35.8
k mod 4    16            16 to 64   3.815        3.782   46.2          10.9      50.1
k mod 4    24            11 to 64   3.797        3.784   50.8          11.1      61.2
random     16            16 to 64   3.764        3.719   59.1          13.2      26.0
=========  ============  =========  ===========  ======  ============  ========  =============

.. code-block:: console

   python3 model/throughput.py

The idle cycles are the egress cycles without a valid word, and a gap is one
run of them between two bursts. A gap opens when every source that holds a
request for the egress is still busy with another burst, or while a
reservation keeps the egress for a busy source. ``DESC_DEPTH`` moves the
figure by less than 0.02 in this workload, so it can be set from the cell
count alone. With the option ``--without-reservations`` the same command gives
3.828, 3.851 and 3.862 words per cycle for the k mod 4 rows and 3.788 for the
random row, which is the cost of rule 3 quoted in section 5.5. The testbench
measures the same figure on the RTL and on the netlists (section 19.1).

12 Floorplan
============

12.1 Outline
------------

The outline is about 1.6 wide to 1 tall with all four ingress ports on the
west edge. Each partition is therefore a full-width horizontal strip, and the
four are stacked from north (``u_ingress0``) to south (``u_ingress3``), all in
R0. Each partition touches the west edge with its own ingress port, and its
east edge faces a vertical top-level strip that holds the matcher and the
crossbar at mid height, the egress units beside their pins and the APB bridge
at the north end. No top-level bus crosses a partition or a macro row. The
regions of the first floorplan are listed below.

===========  ===============  ==================================================
Region       Size             Derivation
===========  ===============  ==================================================
die          4.05 x 2.46 mm   width 0.04 + 3.55 + 0.40 + 0.06 (west margin,
                              partition, top strip, east margin), height
                              0.04 + 4 x 0.55 + 3 x 0.06 + 0.04
partition    3.55 x 0.55 mm   width 0.60 + 2.76 + 0.19 (ingress logic, macro
                              row, port registers), height from section 12.2
macro row    2.76 x 0.22 mm   four macros of 685.49 x 219.77 um with about
                              6 um between them
channel      60 um at most    three channels, snapshot stages with their
                              clock trunks, and power
top strip    0.40 x 2.38 mm   height of the partition stack, width from the
                              track count of section 13.2
===========  ===============  ==================================================

The aspect ratio of the die is 4.05 / 2.46 = 1.65. The west margin holds the
ingress buses, and the east margin holds the egress pins and the feed points
of the power straps.

12.2 Partition area
-------------------

The partition is sized from its standard-cell area at a starting utilization
of 52%. The outline is fixed at RTL freeze from the synthesized area. The
derivation is listed below, with the measured values taken from the trial
synthesis (section 14) and the first floorplan of the flow, with scan flops
in place. The cell area of RTL freeze (419,934 um2) fills 0.516 of the frozen
outline's free core, and release 1.4's RTL, with the framer's two checkers,
fills 0.540.

=================================================  ===========================
Quantity                                           Value
=================================================  ===========================
partition cells, trial synthesis                   16,616
partition standard-cell area at floorplan (A)      0.418 mm2
macro row area                                     2.76 x 0.22 = 0.607 mm2
partition area                                     A / 0.52 + 0.607
                                                   = 1.411 mm2
partition height at a width of 3.55 mm             1.411 / 3.55 = 0.397 mm
first outline, 3.55 x 0.55 mm                      1.953 mm2
standard-cell area that the first outline holds    (1.953 - 0.607) x 0.52
                                                   = 0.700 mm2
average cell area allowed at 16,000 cells          43.7 um2
average cell area measured                         25.2 um2
=================================================  ===========================

The measured area is well below what the first outline holds, so the partition
shrinks rather than grows.

12.2.1 Outline at RTL freeze
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The RTL is frozen (README, section RTL freeze). The outline below is derived
from the frozen RTL by the floorplan stage of the flow (flow/floorplan.tcl with
the settings of flow/tsa_ingress.tcl and flow/canary_tsa.tcl): the partition
core holds the standard-cell area at the floorplan, scan flops in place, at a
utilization of 52%, plus the macro row with its halo, in the aspect of the
first plan (6.45 to 1). Widths snap to the 0.48 um track pitch and heights to
the 3.78 um row pitch. The figures are those of the floorplan reports of the
build that the sign-off runs of run record 09 read.

=================================================  ===========================
Quantity                                           Value
=================================================  ===========================
partition standard-cell area at floorplan (A)      419,934 um2
macro row with its halo (H)                        (4 x 685.49 + 3 x 6 + 2 x 12)
                                                   x (219.77 + 20)
                                                   = 667,510 um2
partition core area                                A / 0.52 + H = 1,475,075 um2
partition core width                               sqrt(1,475,075 x 6.45)
                                                   = 3,084.5, snapped 3,084.96 um
partition core height                              1,475,075 / 3,084.96
                                                   = 478.2, snapped 480.06 um
partition die                                      3,094.56 x 487.62 um (margins
                                                   4.80 um west and east, 3.78 um
                                                   south and north)
cells over free core, at floorplan                 47.8%
cells and macros over core                         69.0%
channel between partitions                         49.14 um (three of them)
west margin of the top                             40.32 um, ingress buses
top strip                                          399.84 um wide, full core height
top core                                           3,534.72 x 2,101.68 um
                                                   (40.32 + 3,094.56 + 399.84
                                                   wide, 3.78 + 4 x 487.62 +
                                                   3 x 49.14 tall)
top die                                            3,544.32 x 2,109.24 um
aspect of the top die                              1.68 to 1
=================================================  ===========================

The die is smaller than the first plan's 4.05 x 2.46 mm because the measured
cell area is smaller than the plan's estimate, as the table above shows. Later
RTL changes need a reason from a report, a review or a failing test, and a
change of the cell area moves this outline through the same derivation.

12.3 Partition layout
---------------------

Inside a partition the four macros form one row along the north edge with
their pins facing south. The pins of this macro lie on Metal2 along the edge
that is south in R0, so no macro needs to be flipped. The write and read buses
and the capture registers run along the standard-cell strip beside the row,
never over it. The macros block Metal1 to Metal4, and Metal5 over them is free
for partition routing in the west-east direction. The framer, CRC checker and
map table sit in the west 0.6 mm beside the ingress pins, and the port
registers of the request, grant, data and configuration buses in the east
0.19 mm.

12.4 Top strip
--------------

The top strip holds the units below, from north to south.

=========================  ===================================================
Position                   Contents
=========================  ===================================================
north end                  APB bridge, top registers, ``pclk`` logic
beside partition 0         egress 0
beside partition 1         egress 1
mid height                 matcher, crossbar input stations, reset synchronizers
beside partition 2         egress 2
beside partition 3         egress 3
=========================  ===================================================

12.5 Pins
---------

Pins follow the data flow. Their sides are listed below.

=============  ============================================================
Side           Pins
=============  ============================================================
west           ``igN_*`` at the height of partition N, ``snap_in`` bits 63:0
               at the channel between partitions 0 and 1 and bits 127:64 at
               the channel between partitions 2 and 3
east           ``egN_*`` at the height of partition N, ``snap_out`` as
               ``snap_in``, ``clk`` and ``rst_n`` at mid height
north          APB, ``pclk``, ``presetn``, ``scan_in``, ``scan_out``,
               ``scan_en`` and ``test_mode`` at the east end
=============  ============================================================

The partition has its ingress port (66 pins) on its west edge and its other
180 pins on its east edge. The east edge is 0.55 mm long and offers about
1,300 tracks on each of Metal3 and Metal5.

12.6 Spare cells
----------------

Both levels carry spare cells so that a released layout can take a
metal-only change. The place stage puts them down after global placement
and before scan stitching and repair, in groups of 11 cells. Each group
stands at one of a set of evenly spaced registers of one unit, so the
groups follow the data flow. A group holds the cells below.

=========================  =====  ==========================================
Cell                       Count  Inputs
=========================  =====  ==========================================
``sg13g2_inv_1``           2      tied low
``sg13g2_inv_2``           1      tied low
``sg13g2_nand2_1``         2      tied high
``sg13g2_nor2_1``          2      tied low
``sg13g2_mux2_1``          1      tied high
``sg13g2_sdfrbpq_1``       1      ``D`` low, ``RESET_B`` high, ``CLK`` on
                                  ``clk``, ``SCE`` on ``scan_en``, on a chain
``sg13g2_tiehi``           1      drives 8 inputs of the group
``sg13g2_tielo``           1      drives 8 inputs of the group
=========================  =====  ==========================================

Gate outputs are left open. The gates and tie cells are marked dont_touch,
so repair neither removes nor resizes them. The flop is not marked, because
the tree builder stops on a dont_touch register. It is clocked from ``clk``
before the tree is built and is stitched into a chain like every other
register, so the tree balances it and the scan shift test flushes it. Its
reset is held off and its data input is tied low.

The partition holds 23 groups and the top 28, sized to each unit's cell
count. The table below gives their share of each level.

==========  ======  =====  =========  ==========  =========  ================
Level       Groups  Cells  Area, um2  Of cells    Of area    Power at typical
==========  ======  =====  =========  ==========  =========  ================
partition   23      253    3,297      1.0%        0.7%       0.18 mW
top         28      308    4,014      1.0%        0.8%       0.19 mW
==========  ======  =====  =========  ==========  =========  ================

The gates' inputs never change, so the spares draw leakage and the spare
flops' clock power, which is almost all of the figure above. The four
partitions and the top together take about 0.9 mW, 0.9% of the 101.72 mW of
release 1.1. Power is estimated by OpenSTA on the clock tree databases of a
development build with estimated wires, not by the sign-off workload.

12.7 Antenna protection at the partition edge
---------------------------------------------

Each loaded input pin of the partition has an ``sg13g2_antennanp`` inside
the partition's core, placed before global routing in the pin's row and
fixed there while the other cells are legalized around it. The stage stops
when a diode ends more than 15 um from its pin, so each diode joins its pin
on the pin's own layer (Metal3), and the gates behind the pin never depend
on the layers on which the top reaches it. The partition's abstract gives
each signal pin the gate area and the diffusion area on its net
(``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA``, summed from the cell LEFs),
so that the top's own antenna check and repair see the gates and diodes
behind the pin. The top places a diode beside each gate that a partition
output drives, because a driver inside the partition may reach its output
pin only through a higher metal. The cells that the top's repairs add on
such a net later, on global routes, in the ECO and in the touch-up, get a
diode beside them too.

Each SRAM input that a logic cell drives (56 of each macro's 312 inputs, 224
in the partition; tie cells drive the others) has an ``sg13g2_antennanp`` in
the row nearest its pin, placed before global routing and fixed there while
the other cells are legalized around it; the stage stops when one ends more
than 30 um from its pin. The SRAM's LEF gives each input its gate area and
the Metal2 inside the macro, but not the Metal3 between the pin and the
gates, so the router reads such a net's ratio below the kit's deck on the
merged layout and leaves it unrepaired (run 29: 187.9 against 255.2 behind
``B_ADDR[5]``).

Release 1.1 placed the top's diodes just outside the partition input pins
instead. In run 23 legalization moved the diode of ``u_ingress0/gnt_dest[0]``
13 um east and 34 um north of the pin, and the router joined it only through
Metal4. At Metal3 the partition's gate ``hold20929`` therefore met the top's
Metal3 route with no diode, which the kit's antenna deck, read without its
credit for a diffusion joined only through a higher metal, gives a ratio of
324.9 against 200. Of those 376 diodes, 24 joined their pin only through
Metal4 and 8 only through Metal5. ``scripts/antenna_probe.sh`` runs that
stricter reading of the deck on the top's merged layout, and ``make signoff``
fails when it finds a gate over the ratio.

The routed stages of both levels (route, finish, ECO and touch-up) judge
every net against the kit's antenna ratios less 10% (``antenna_check_margin``
in the flow's kit settings), so their antenna rounds put a diode on each
gate within 10% of a limit on OpenROAD's reading. OpenROAD and the kit's
deck measure a gate's metal a little apart: release 1.4's layout left the
input of ``place7732`` at 199.83 on OpenROAD's reading and 200.6 on the
strict deck's, against 200.

13 Bus plan
===========

13.1 Routes
-----------

Every bus runs in the top strip, the west margin or a channel. Partitions route
Metal1 to Metal5 with TopMetal1 for their grid. The top routes signals up to
TopMetal1 and keeps TopMetal2 for power. Every bus of the design is listed
below with its route and stations.

.. list-table::
   :header-rows: 1
   :widths: 14 9 22 27 16 7

   * - Bus
     - Bits
     - From, to
     - Route and layers
     - Stations
     - Cycles
   * - ingress ``igN_*``
     - 4 x 66
     - west pins to partition west edge
     - west margin, Metal3 and Metal5, about 40 um
     - none, registered in the partition
     - 0
   * - request ``req_*``
     - 4 x 42
     - partition east edge to matcher
     - top strip, Metal4 and TopMetal1 vertical, 1.2 mm at most
     - none
     - 1
   * - grant ``gnt_*``
     - 4 x 4
     - matcher to partition east edge
     - as request
     - none
     - 1
   * - data ``dat_*``
     - 4 x 72
     - partition east edge to crossbar at mid height
     - top strip, Metal4 and TopMetal1 vertical, 1.0 mm at most
     - crossbar input station
     - 1
   * - egress data
     - 4 x 72
     - crossbar to egress unit beside its pins
     - top strip, Metal4 vertical, 1.0 mm at most
     - egress input register
     - 1
   * - header information ``hdr_*``
     - 4 x 42
     - matcher to egress unit
     - top strip, Metal4 vertical, 1.0 mm at most
     - none
     - 1
   * - configuration request ``cfg_*``
     - 15
     - APB bridge to all partitions, shared, with a partition select
     - top strip, Metal4 vertical, 2.3 mm at most
     - none
     - 1
   * - configuration read ``cfg_rdata``, ``cfg_ack``
     - 33
     - partitions to APB bridge, ORed on the way
     - as configuration request
     - none
     - 1
   * - counter events
     - 12
     - egress units (2 each) and the matcher ``hdr_valid`` (4) to the
       configuration unit
     - top strip, Metal4 vertical
     - none
     - 1
   * - snapshot ``snap_*``
     - 128
     - west pins to east pins
     - bits 63:0 in the channel between partitions 0 and 1, bits 127:64
       between 2 and 3, Metal3 and Metal5
     - three stages at 1/4, 1/2 and 3/4 of the width, clocked from the
       channel's trunk (section 15.2)
     - 3 exactly
   * - egress ``egN_*``
     - 4 x 65
     - egress output register to east pins
     - top strip, Metal3 and Metal5, under 0.15 mm
     - none
     - 0
   * - core reset
     - 5
     - synchronizer at mid height to each partition and the north end
     - top strip, Metal4 vertical
     - two distribution stages on every branch
     - 2
   * - scan
     - 40 + 2
     - north pins to partitions and top chains, ``scan_en`` and
       ``test_mode`` as buffered trees
     - top strip, Metal4 vertical
     - none
     - shift only

The data bus carries data 63:0, valid, first, last, destination 1:0, source
1:0 and even parity over the other 71 bits. The source number comes from the
input ``port_id``, tied at the top per instance. The header information
carries valid, slice 31:0, words 6:0 and source 1:0. The configuration
request carries valid, write, broadcast, partition 1:0, address 6:0 and write
data 2:0.

13.2 Nets per cut of the top strip
----------------------------------

The busiest cut of the top strip lies between partitions 0 and 1, because the
buses of partition 0 and egress 0 must reach the matcher and crossbar at mid
height and the configuration bus must reach partitions 1 to 3. The vertical
nets at that cut, taken from the port lists, are listed below.

=========================================================  ======
Nets between partitions 0 and 1                            Count
=========================================================  ======
request of partition 0                                     42
grant of partition 0                                       4
data of partition 0                                        72
egress data to egress 0                                    72
header information to egress 0                             42
configuration request to partitions 1 to 3                 15
configuration read from partitions 1 to 3                  33
counter events of egress 1 to 3, ``hdr_valid`` 3:1         9
core reset to partition 0 and the north end                2
scan chains of partitions 1 to 3, in and out               24
top scan chains on ``clk``, down and back                  6
``scan_en``, ``test_mode``                                 2
``clk`` trunk                                              1
total                                                      324
=========================================================  ======

The strip is 0.40 mm wide, which gives 833 tracks on Metal4 at its pitch of
0.48 um, so the cut uses 39% of Metal4 before TopMetal1 (122 tracks at
3.28 um) is counted. The cut between partitions 2 and 3 carries the same
buses for partition 3 and egress 3 only, about 300 nets. At mid height the request,
data and egress data buses end in the matcher and crossbar, and about 75
other nets cross. The top global route must show no overflow at these cuts.

The routed top of run record 12 was counted by ``scripts/strip_cuts.tcl``,
which takes a net as crossing a cut where one of its routed wires spans the
cut inside the strip. Those counts include the local nets of the matcher,
crossbar and egress units, which the port lists above leave out, so they are
higher than the plan's. The global route of that run ended with no overflow.
These counts predate the narrowing of ``cfg_wdata`` to 3 bits, when the
configuration request was 44 bits wide.

===========  ======  ======  ======  =========  ==========================
Cut          Nets    Metal2  Metal4  TopMetal1  Tracks Metal2 / 4 / TopMetal1
===========  ======  ======  ======  =========  ==========================
mid 0        241     146     87      9          832 / 832 / 155
channel 0/1  504     188     301     18         832 / 832 / 155
mid 1        776     296     447     32         832 / 832 / 155
channel 1/2  854     297     516     47         832 / 832 / 155
mid 2        949     288     613     51         832 / 832 / 155
channel 2/3  750     268     439     44         832 / 832 / 155
mid 3        382     214     150     20         832 / 832 / 155
===========  ======  ======  ======  =========  ==========================

The busiest cut, the middle of partition 2 just south of the matcher, uses
74% of the Metal4 tracks and 35% of Metal2.

13.3 Measured latencies
-----------------------

The latency testbench measures every bus that has stations or a cycle budget
at the pins of the partitions and of the die, counting edges as in section 10.
The core reset release is counted from the first edge that samples ``rst_n``
high at the die pin to the first edge that samples it high at each partition
pin, which is two synchronizer edges and two stations, and all four partitions
must leave reset on the same edge. Both columns are from run 23, the RTL
of its commit 7d23515 and the final netlists of its sign-off at both levels.
Release 1.0 gave the same figures on its RTL and final netlists (runs 17
and 18). The command that follows the table prints it in this form and
takes about 35 seconds, or 3 seconds for the RTL alone as CI runs it.

=========================  =================  ==========================  ==========  ===========  ===========
Path                       Buses              Stations                    Budget      RTL          Netlists
=========================  =================  ==========================  ==========  ===========  ===========
grant loop, uncontended    request, grant     none                        8 at most   4 to 5       4 to 5
data path, no start delay  data, egress data  crossbar and egress inputs  10 at most  7            7
data path, start delay 1   data, egress data  crossbar and egress inputs  10 at most  8            8
snapshot bus               snapshot           three stages                exactly 3   3            3
core reset release         core reset         two per partition           exactly 4   4            4
=========================  =================  ==========================  ==========  ===========  ===========

.. code-block:: console

   NETLIST="build/signoff/canary_tsa/layout/final.v build/signoff/tsa_ingress/layout/final.v" \
       tests/latency/run.sh

The grant loop and the data path without a start delay come from eight
trials, a fragment of four payload words from each partition to two
egresses, with one idle cycle more or less ahead so that both round phases
are seen. The data path with a start delay comes from four trials in which a
partition sends 15 payload words to one egress and then 4 to another. The
second request waits for its source, which is free one edge after a grant
edge because rounds start on every second edge, so its grant carries a start
delay of 1. A trial whose grant carries another start delay fails. The
snapshot bus gets a new word every cycle, and its lag is checked at every
edge, through the first reset and through a core reset asserted in
mid-cycle.

Each check was seen to fail on the bad inputs listed below. A patch is
applied to a copy of the RTL with ``RTL_PATCH=tests/cases/NAME``, and a
plusarg is given as an argument to ``tests/latency/run.sh``.

================================  ===================================  ==========
Bad input                         Check that fails                     RTL figure
================================  ===================================  ==========
``+inject=late_grant``            grant loop, grant seen 4 edges late  8 to 9
``+inject=silent``                every trial, none measured           none
``latency_data_stations.patch``   data path with a start delay         11
``latency_snapshot_stage.patch``  snapshot bus, a fourth stage         4
``latency_snapshot_reset.patch``  snapshot bus, stages reset           3, 24 lost
``latency_reset_stage.patch``     core reset release, partition 3      4 to 5
                                  one edge late
================================  ===================================  ==========

The three stations of ``latency_data_stations.patch`` bring the data path to
10 cycles without a start delay, which the budget allows, and to 11 with one,
which only the delayed trials catch. With ``latency_snapshot_reset.patch``
the stages are cleared by the core reset, so 24 words never leave the bus.

14 Partition budgets
====================

Every partition port is registered at the partition edge, so its budget
follows from the bus plan. The budgets below are external delays against the
mean clock arrival at the partition registers.

==================================  =========  =======  ===================================
Partition ports                     Direction  Budget   Derivation
==================================  =========  =======  ===================================
``ig_*``                            in, out    4.0 ns   3.5 ns at the die pins plus at most
                                                        0.5 ns in the west margin
``req_*``, ``dat_*``,               out        6.0 ns   the partition keeps 2.4 ns for
``cfg_rdata``, ``cfg_ack``                              clock-to-output and its edge buffer
``gnt_*``, ``cfg_valid``,           in         6.0 ns   the partition keeps 2.4 ns to its
``cfg_write``, ``cfg_bcast``,                           input register
``cfg_part``, ``cfg_addr``,
``cfg_wdata``
``ig_*`` in mode ``shift``          in, out    10.5 ns  10 ns at the die pins plus at most
                                                        0.5 ns in the west margin
``scan_in``, ``scan_out`` in mode   in, out    12.5 ns  10 ns at the die pins plus 2.5 ns
``shift``                                               along the strip, as in mode ``func``
every other port in mode ``shift``  in, out    10 ns    a quarter of the shift period
==================================  =========  =======  ===================================

The 2.4 ns kept by the partition is the period of 8.695 ns less 0.3 ns of
uncertainty and the 6.0 ns budget. In mode ``shift`` the die pins take a
quarter of the 40 ns shift period. The ingress and scan buses run from the
die pins to the partitions with no station (section 13.1), so their
partition budgets add the route that mode ``func`` allows them: 0.5 ns
across the west margin (4.0 less 3.5 ns) and 2.5 ns from the north pins
along the strip (6.0 less 3.5 ns). The partition keeps 27.2 ns of the shift
period on its scan ports.

Every budget above is the maximum; the minimum is 0.0 ns at every port in
both modes. The plan gives no hold figure, and 0.0 ns holds only if the top
register that launches into a port or captures from it clocks exactly at the
copy's mean. The clock plan (section 15.1) lets a copy's mean lie up to
0.15 ns ahead of the top's mean and a top register about 0.20 ns after it at
slow (the register balance's stop rules), 0.35 ns in all, or 0.14 ns at
fast, where the trees take 0.41 of their delay at slow.

A minimum of -0.10 ns at every port (commit 8bc9a84, 0.14 ns less at least
0.04 ns of edge buffer and wire on the top's side) was built once, from a
clean clone, to the partition's ECO, and withdrawn (commit 169b0b6). The
partition's hold repair then delayed the east inputs too: two delay cells
(0.51 ns at fast, 1.37 ns at slow) went onto ``cfg_wdata[2]`` ahead of
``u_config.map_write_entry[2]``, whose clock arrives 0.09 ns after the copy's
mean at fast but 0.35 ns before it at slow, where 0.07 ns at fast would have
done. Its routed setup fell to -0.023 ns against the 6.0 ns budget, and the
ECO's setup repair stopped on GRT-0703. A second build kept 0.0 ns at the
east inputs, which start at a top register whose clock-to-output covers the
offset, and took -0.10 ns only at the die pin inputs and the outputs. It
passed setup and hold but left six clock pins of a spare flop leaf over the
150 ps slew limit. The figures of release 1.2 stay at 0.0 ns.

Flat timing across both levels (``scripts/flat_timing.sh``) measures each
budget group of the partition SDC in the assembled design, over all four
copies. It reports the worst slack of the paths through the group's pins and
the delay that the top uses outside them, against the mean clock arrival at
the registers of that copy, as the budget is defined. For an input this is
the arrival at the first cell inside the partition. For an output it is the
period less the setup uncertainty less the required time at the cell that
drives the pin, and for hold the hold uncertainty less that required time.
The top keeps to a budget when its delay used at slow is at most the maximum
and its delay used at fast is at least the minimum. The figures below are
from release 1.2 (run 27, both levels, extracted parasitics), with setup at
the slow corner and hold at the fast corner, in ns. Flat timing writes the
table in this form to ``budgets.txt`` in its report folder, and one file per
mode and corner with the copy and pin of every worst value. The six sessions
took about 4 minutes in run 27.

======  ==============================  =========  =========  =======  =======  =======  =======
Mode    Partition ports                 Direction  Budget     Setup    Delay    Hold     Delay
                                                   max,       slack    used     slack    used
                                                   min        (slow)   (slow)   (fast)   (fast)
======  ==============================  =========  =========  =======  =======  =======  =======
func    ``ig_data``, ``ig_valid``       in         4.0, 0.0   3.029    3.907    0.244    -0.041
func    ``ig_ready``                    out        4.0, 0.0   3.895    3.539    0.204    0.082
func    ``req_*``, ``dat_*``,           out        6.0, 0.0   4.475    2.930    0.082    0.006
        ``cfg_rdata``, ``cfg_ack``
func    ``gnt_*``, ``cfg_valid``,       in         6.0, 0.0   4.232    2.340    0.627    0.258
        ``cfg_write``, ``cfg_bcast``,
        ``cfg_part``, ``cfg_addr``,
        ``cfg_wdata``
func    ``port_id``                     in         6.0, 0.0   none     none     none     none
func    ``scan_in``                     in         6.0, 0.0   2.427    4.236    0.351    0.040
func    ``scan_out``                    out        6.0, 0.0   2.472    4.837    0.197    0.111
func    ``rst_n``                       in         3.0, 0.0   1.223    2.326    0.762    0.440
shift   east inputs, ``rst_n``,         in         10.0, 0.0  2.532    2.340    0.627    0.258
        ``scan_en``, ``test_mode``
shift   ``req_*``, ``dat_*``,           out        10.0, 0.0  35.780   2.930    0.082    0.006
        ``cfg_rdata``, ``cfg_ack``
shift   ``ig_data``, ``ig_valid``       in         10.5, 0.0  27.834   10.407   0.244    -0.041
shift   ``ig_ready``                    out        10.5, 0.0  28.700   10.039   0.204    0.082
shift   ``scan_in``                     in         12.5, 0.0  27.232   10.736   0.351    0.040
shift   ``scan_out``                    out        12.5, 0.0  27.277   11.337   0.197    0.111
======  ==============================  =========  =========  =======  =======  =======  =======

No slack in the table is negative, and flat timing of run 27 passes setup
and hold in both modes at every corner. The hold of the ingress inputs at
fast exceeds its budget in both modes (-0.041 ns at ``u_ingress2``), and
the partition's own margin covers the excess.

Both hold figures at fast come from the offsets of section 15.1, where the
top's side of the path holds almost no delay. The die pin delays of the
ingress inputs count from flat timing's reference register (in
``u_ingress0``), which clocks at 1.321 ns at fast with the early derate,
while the mean of ``u_ingress2``, whose pin the top reaches 0.054 ns after
those of ``u_ingress0`` and ``u_ingress1``, is 1.406 ns (run 26). The top's
part of the path is the input buffer (0.046 ns). At the data outputs of
release 1.2's first candidate (run 26), the matcher register
``u_matcher.entry_slice[129]_reg`` that captures ``u_ingress1/req_slice[1]``
clocked 0.18 ns after the copy's mean at fast with the late derate, behind
0.014 ns of wire, and the group used -0.084 ns.

The top therefore keeps the minimum at the data outputs itself. Its
touch-up times each copy pin's figure from the top's own timing with the
partition's views, and puts the smallest of ``sg13g2_buf_1``,
``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1`` that brings the hold
figure 0.02 ns above the minimum, while the setup figure stays 0.02 ns under
the maximum, ahead of the pin's short loads (318 cells in run 27). The
ingress inputs of ``u_ingress2`` and ``u_ingress3`` have about 0.2 ns of
setup room at slow and need 0.04 ns at fast, and every cell of the kit
delays about three times as much at slow as at fast, so no cell holds both
(run record 27). A minimum of -0.10 ns at these ports, as in the second
build above, would hold them, but that build moved the partition's hold
repair enough to break its clock slew.

The shift-mode scan figures of 12.5 ns (commit 6480139) and the balanced
trees hold the setup of ``ig_ready``, ``rst_n`` and the scan ports, which
release 1.1 (run 23) used beyond budget. ``port_id`` is tied at the top and
has no timed path.

The cell estimates of the plan and the counts of the trial synthesis
(flow/synth.tcl, slow library, ``DESC_DEPTH`` 16) are listed below. The
partition total is the flattened count of the flow. The partition units were
counted by Yosys on the typical library with the hierarchy kept, and the top
units by Yosys with the ABC script of the flow. The two counts of the
partition differ by library and mapping, so counts are compared only within
one tool. The counts predate the narrowing of ``cfg_wdata`` to 3 bits
(section 8).

==================================================  =========  ======  ======  ========  ========
Unit                                                Level      Plan    Plan    Measured  Measured
                                                               cells   flops   cells     flops
==================================================  =========  ======  ======  ========  ========
ingress receive, CRC check, map table               partition  3,500   500     2,190     631
descriptor FIFOs (4 x 16 x 47 bits)                 partition  8,000   3,000   6,808     3,060
queue write and read control, SRAM capture          partition  2,500   450     1,711     440
request poster, registers, counters                 partition  2,000   350     862       293
partition, sum of units                             partition  16,000  4,300   11,571    4,424
partition, flattened flow count                     partition                  16,616    4,424
matcher with age bits (48 compares of 32 bits)      top        8,000   900     9,637     1,305
crossbar and data stations                          top        2,000   580     1,900     304
egress units with CRC generators (4)                top        5,000   550     7,140     1,044
snapshot stages, APB bridge, registers, resets      top        3,500   750     2,234     868
top, sum of units                                   top        18,500  2,780   20,911    3,521
==================================================  =========  ======  ======  ========  ========

The flattened partition holds 143 clock gates and the matcher 16. Each egress
unit counts 1,785 cells and 261 flip-flops. The last top row splits into the
configuration unit (1,692 cells, 378 flip-flops), the snapshot stages (384,
384), the APB bridge (129, 92) and the reset distribution (29, 14). The top
comes to 20,911 cells, above the 18,500 estimated, because the egress units
and the matcher exceed their estimates.

``DESC_DEPTH`` stays at 16. The requirement to bring the partition nearest
16,000 cells is applied to the flattened flow count, which is 16,616 at a
depth of 16. The hierarchical count gives about 8,200 cells at a depth of 8,
11,571 at 16 and about 15,300 at 24. Scaled by the ratio of the two counts at
16, the flow would give about 11,800 cells at 8 and 22,000 at 24, both further
from 16,000.

15 Clocking
===========

15.1 Trees
----------

One clock tree per level is built from ``clk``. The top tree starts at the
mid-height ``clk`` pin and runs up and down the strip. It balances its own
registers against the partition registers by the insertion delay in the
partition timing views, so each partition clock pin is reached that much
ahead of the strip's registers. ``pclk`` drives a small tree at the north end
that reaches only the APB side of the bridge and its scan chain. The top's
tree is estimated with Metal4 wires upright and Metal5 wires across, the
layers on which clock nets are routed.

Clusters hold at most 8 sinks within 60 um, because the kit's Liberty limits
every net, clock nets included, to a fanout of 8. Branch buffers, clock gate
branches and delay buffers are ``sg13g2_buf_8``. Once the tree is built, every
buffer that drives only registers, clock gates and macros is swapped to
``sg13g2_buf_4``, which drives a full cluster with the wire of its diameter
well within the 150 ps limit on clock pin slew at typical. A buffer goes back
to its size where the estimated slew at one of its loads exceeds 0.20 ns at
slow, about 125 ps at typical. Any clock buffer whose estimated slew at slow
exceeds 0.20 ns at a register or clock gate clock pin then steps up through
``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``. Where the largest
size still leaves a pin over, the wire itself is too long: the pin moves to
the nearest buffer that hangs from the same net and drives fewer than 8
clock pins, or else takes a ``sg13g2_buf_4`` of its own beside its cell. The
sizes follow the power trials of section 18.3.

The builder balances a branch with its own buffer size and balances gated
branches against free ones only coarsely, so the swap to smaller leaves
spread release 1.1's partition registers over 0.92 ns at slow (run 23, 2.24
to 3.16 ns behind the clock pin on the extraction). The late registers were
the descriptor FIFOs of destinations 0 and 3 and the posted request slots,
which sat behind four to eight of the builder's delay buffers ahead of their
clock gates. The early ones were the read capture registers of
``u_burst_read`` and the receive FIFO entries, behind clock gates with no
delay buffer ahead. The top's tree met each partition pin with the view's
latest register, so in flat timing of run 23 the mean of each copy's
registers came 0.74 to 0.79 ns ahead of the mean of the top's registers.

The clock tree stage therefore balances the registers again with their final
buffers, after the slew steps. Registers are grouped by the clock gate that
they hang from, or by their leaf buffer on a free branch. At the top each
partition clock pin is a group as well, whose registers arrive at the pin's
time plus the partition's mean register insertion at slow, which the
partition's views stage writes beside its timing views. The aim is the mean
arrival at slow of all registers of the level, the partitions' included, on
estimated wires.

* While a group has registers more than 0.15 ns after the aim, the builder's
  delay buffer ahead of it that brings the most late registers into that
  window, less those it pushes below it, is removed, one for each group a
  round.
* Each group whose mean then lies before the aim takes ``sg13g2_buf_2`` pad
  buffers ahead of its clock gate or leaf buffer, by the delay that the
  earlier pads gave, as long as its latest register stays within the window.
  A pad that overshoots is removed and its group is left as it is. A chain
  of pads ahead of a partition pin ends in ``sg13g2_buf_16``, which drives
  the wire to the pin.
* The stage stops when the registers of the level spread over more than
  0.40 ns at slow after the balance, or when a partition's mean lies more
  than 0.15 ns from the aim, and writes the figures to its report.
* The SRAM clock pins keep their early arrival, 0.5 to 1.3 ns ahead of the
  registers, which leaves the 6.6 ns read path of section 9 its slack. The
  snapshot stages keep their trunks (section 15.2).

At the top the partitions' registers outnumber the top's own by six to one,
so the aim lies near the partitions' mean, and the balance takes the
builder's delay buffers out from ahead of the top's registers rather than
padding the partition pins.

In run 26, the first candidate of release 1.2, the partition's balance
removed 9 delay buffers and added 62 pads, and the top's removed 18 and
added 10, as in development run 24. The figures below are from run 26's
sign-off extraction at slow, against release 1.1 (run 23). The register
spread is sign-off's ``clock_skew`` figure, between the earliest and the
latest register, each midway between its early and late arrival.

===========================================  ===========  ===========
Figure, slow                                 Run 23       Run 26
===========================================  ===========  ===========
partition register spread                    0.880 ns     0.486 ns
top register spread                          0.580 ns     0.266 ns
top registers' mean behind ``clk``           3.940 ns     3.476 ns
partitions' mean against the top's           -0.73 to     -0.18 to
                                             -0.77 ns     -0.08 ns
hold and delay cells, partition and top      540, 1,220   456, 459
===========================================  ===========  ===========

What remains of the partition's spread lies between the bank 1 read
capture registers of ``u_burst_read`` and the posted request slots, whose
gate branches extract differently from the estimate on which the balance
works. The same difference leaves the partitions 0.08 to 0.18 ns ahead of
the top's mean at slow, where the stage put them within 0.05 ns. At fast
they lie 0.05 to 0.11 ns ahead of it. The top's hold and delay cells
include the touch-up's 128 snapshot input cells. Run 27, the build of
release 1.2, differs from run 26 only in the top's touch-up, whose reroute
moved the top's clock wires by up to 0.02 ns: the top's registers spread
over 0.262 ns, the partitions' means lie 0.09 to 0.19 ns ahead of the top's
at slow, and its 318 budget cells (section 14) join the hold and delay
cells.

The partition's timing views are written with the clock slew that the top
gives at the partition's clock pin in place of a sharp edge: 0.19, 0.13 and
0.09 ns at slow, typical and fast, as measured on release 1.1's top (0.17 to
0.21 ns at slow). Release 1.2's top gives 0.164 to 0.168, 0.109 to 0.112 and
0.077 to 0.080 ns (run 27).

The sign-off check ``clocks`` of run 26 gives the figures below against the
limits of 0.5 ns on port register skew and 150 ps on clock pin slew at
typical.

=================================  ==========  ==========
Figure                             Partition   Top
=================================  ==========  ==========
port register skew, slow           0.168 ns    0.142 ns
port register skew, typical        0.101 ns    0.090 ns
port register skew, fast           0.078 ns    0.072 ns
clock pin slew, typical            137 ps      95 ps
=================================  ==========  ==========

The top's worst port register at slow is an egress output register
(``u_egress0.eg_data[26]_reg``), and the partition's slowest clock pin a
spare flop (section 12.6). Release 1.1 gave 0.356 ns of port register skew
at the top at slow, at a snapshot stage, and 120 and 82 ps of clock pin slew
(run 23).

15.2 Snapshot trunks
--------------------

The six snapshot stages are not clocked from the top tree, whose branches
into a channel were placed and routed round a partition (run 15). Each
snapshot channel has a trunk of its own, built by the clock tree stage after
the tree.

* The trunk starts from the output of ``clkbuf_0_clk``, the tree's first
  buffer behind the ``clk`` port, whose arrival follows neither a partition's
  insertion delay nor the place that the tree builder gives the partition
  pins.
* A ``sg13g2_buf_8`` every 300 um carries it along the strip to the row of
  its channel (between ``u_ingress0`` and ``u_ingress1`` for bits 63:0, and
  between ``u_ingress2`` and ``u_ingress3`` for bits 127:64), and then west
  along the middle of the stage rows, to the stage at 1/4 of the width.
* Each stage takes a tap buffer from the trunk net beside it, and the tap
  net gets a tree of its own (the builder's, with its buffers moved back to
  the centre of their loads).
* Delay buffers (``sg13g2_buf_8``) at the trunk root and at the taps bring
  each stage to 0.10 ns ahead of the mean arrival of the strip's registers
  at the slow corner, because the extraction of run 23 put the stages 0.14 to
  0.34 ns later against the strip than the estimate did. The stage stops
  when a stage lies more than 0.10 ns from that aim after legalization.

The 60 um beside each stage take no cell, so the strip's own logic stays in
the strip. The arrivals of each group, measured by
``scripts/clock_groups.sh`` on the sign-off extraction, are listed below
against the mean of all the top's registers, at slow, typical and fast. A
partition's row is its clock pin plus the mean insertion delay of its view.
The figures are from run 26, the first candidate of release 1.2, whose tree
run 27 keeps within 0.02 ns, and the last column gives release 1.1's at slow
from run 23, whose partition rows counted the view's latest register.

==================  ======  ======  ======  ======
Group               slow    typ     fast    slow,
                                            run 23
==================  ======  ======  ======  ======
strip               -0.003  -0.001  -0.001  -0.032
stage 1, 63:0       +0.059  +0.027  +0.008  +0.286
stage 2, 63:0       +0.029  +0.010  +0.001  +0.232
stage 3, 63:0       -0.025  -0.021  -0.014  +0.147
stage 1, 127:64     +0.059  +0.032  +0.017  +0.346
stage 2, 127:64     +0.031  +0.017  +0.012  +0.291
stage 3, 127:64     -0.012  -0.008  +0.001  +0.153
``u_ingress0``      -0.174  -0.111  -0.106  -0.311
``u_ingress1``      -0.176  -0.112  -0.107  -0.280
``u_ingress2``      -0.080  -0.043  -0.052  -0.281
``u_ingress3``      -0.080  -0.043  -0.052  -0.270
==================  ======  ======  ======  ======

The mean of the top's 3,312 registers is 3.476 ns at slow, 2.168 ns at
typical and 1.460 ns at fast (release 1.1: 3,284 registers, 3.940, 2.459 and
1.661 ns). On the extraction the stages lie from 0.025 ns before to
0.059 ns after the mean at slow (release 1.1: 0.147 to 0.346 ns after), and
the registers of one stage lie within 0.021 ns of each other. In run 15,
before the trunks, stage 1 of bits 127:64 clocked 0.838 ns after the mean at
slow.

15.3 Gates and crossings
------------------------

Enables with several registers behind them (descriptor entries, map table,
counters, request matrix rows) use clock gates with test enable through the
wrapper ``tsa_clock_gate``, whose test enable is ``scan_en``. Every control
bit that crosses between ``pclk`` and ``clk`` goes through ``tsa_sync2``, and
the only such bits are the request, the acknowledge, the armed state of the
core side and the APB side's unarmed-seen flag. The held transfer and the held
response cross without a synchronizer, because each is stable while the signal
that guards it is high. Each reset has its own synchronizer in its own domain
(section 16).

16 Resets
=========

Each domain has one reset synchronizer, ``tsa_reset_sync``, in the top strip.
Behind the core synchronizer five chains of two register stages drive the
four partitions and the top logic, so all of them leave reset on the same
edge. Assertion passes through every stage asynchronously, and each chain ends
in a test-mode multiplexer (section 17). The snapshot stages have no
functional reset. The effect of each reset alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Core reset alone
     - APB reset alone
   * - traffic
     - Queues, map tables and the matcher are emptied. ``igN_ready`` and
       ``egN_valid`` are held low. The fragment in flight at each ingress is
       lost and the one at each egress is cut.
     - Traffic runs on.
   * - snapshot bus
     - Keeps its three-cycle flow.
     - Keeps its three-cycle flow.
   * - APB port
     - Every transfer set up after the APB side has seen the core side
       unarmed ends with PSLVERR and no effect, after one wait state. An
       earlier one ends as a transfer in flight.
     - PREADY is held low.
   * - transfer in flight
     - A transfer that the core side has not yet answered is dropped, whatever
       the length of the reset. The APB side sees the core side unarmed 2 to
       3 ``pclk`` edges after the reset is asserted and ends the transfer with
       PSLVERR on the next edge. If the core side had already performed it and
       its acknowledge reaches the APB side first, it completes normally, a
       read with the data read before the reset. A write is never performed a
       second time.
     - A transfer whose request was already raised is performed once on the
       core side with its own address and data, and the response is
       discarded. A transfer not yet requested is dropped.
   * - after release
     - The core side arms once the APB side has seen it unarmed and the
       request has been low for 12 ``clk`` edges (section 8). The APB side
       sees it armed at most 14 running ``pclk`` cycles after the release,
       and transfers until then end with PSLVERR.
     - The APB side arms once it samples the acknowledge low. The first
       transfer waits with PREADY low until the interrupted handshake has
       returned to zero, then completes normally. An APB reset never causes
       PSLVERR.

A transfer in flight is therefore either completed or dropped, never
performed twice or with changed data. A write that was performed just before
a core reset is lost with the tables that it wrote. After a core reset the
framer of every port hunts for a header. A port that kept sending loses the
fragment that was cut and at most the next one where its payloads fall under
the first bound of section 3.2, and with any payload stores again within the
second. Map tables must be written again before traffic is stored.

17 Test
=======

Every flip-flop is a scan flop. Chains never mix clock domains. The chains are
listed below.

===============  ==========  ========  ========================================
Chains           Clock       Count     Ports
===============  ==========  ========  ========================================
partition p      ``clk``     4 each    ``scan_in[4p+3:4p]``, ``scan_out[4p+3:4p]``
top              ``clk``     3         ``scan_in[18:16]``, ``scan_out[18:16]``
top              ``pclk``    1         ``scan_in[19]``, ``scan_out[19]``
===============  ==========  ========  ========================================

In mode ``shift`` both clocks run at 25 MHz with ``scan_en`` and ``test_mode``
at 1. ``test_mode`` bypasses both reset synchronizers so that the resets are
controlled from the pins. The reset distribution stages are scan flops and
may stay on a chain. To avoid a shifted zero clearing a partition in mid-shift,
a multiplexer after the last stage, at each reset input, takes the reset
straight from the ``rst_n`` pin while ``test_mode`` is 1. Clock gates are
forced open by their test enable. The crossings get their own entries for mode
``shift``. Six scan paths of the top enter or leave a snapshot stage, where
the stage's trunk shares only the ``clk`` input and the first tree buffer
with the strip's tree.

The first registers of the top's ``clk`` chains clock up to 0.86 ns after the
partition register that flat timing takes as the reference of the scan
inputs' budget (section 15.1). The touch-up stage therefore puts two
``sg13g2_dlygate4sd3_1`` in series ahead of the input buffer of
``scan_in[16]`` and one ahead of those of ``scan_in[17]`` and ``scan_in[18]``.

The bypass sits at the top, so ``test_mode`` and ``scan_in`` have no load in
the partition RTL. The chains are stitched by the flow, and until then the
partition ``scan_out`` and the top ``scan_out[19:16]`` are tied to 0 in the
RTL.

18 Power and IR drop
====================

18.1 IR drop
------------

The limit of 3% static IR drop per rail is shared between the levels, because
their drops add. The partition keeps 1.5% of the supply (18 mV at 1.2 V),
measured from its TopMetal1 pins, and the top keeps 1.5%, measured from feed
points at both ends of every TopMetal2 strap on the west and east edges. The
top grid runs TopMetal2 straps west to east across the partitions and connects
them to the TopMetal1 grid of each partition. The channels carry standard-cell
rails and straps for the snapshot stages.

The sign-off check ``ir`` solves each rail of a level with the power of
every cell on the throughput workload at typical. The worst drops of run 23
are listed below with release 1.0's from run 18.

=========  =====  ===================  ===================  ===================
Level      Share  VDD, run 23          VSS, run 23          Worst, run 18
=========  =====  ===================  ===================  ===================
partition  1.5%   0.109% (1.31 mV)     0.088% (1.06 mV)     0.111%
top        1.5%   0.339% (4.07 mV)     0.426% (5.11 mV)     0.492%
=========  =====  ===================  ===================  ===================

The two levels together use 0.535% of the 3% (release 1.0: 0.603%). The
worst drop of the top lies on ``VSS`` at a trunk clock buffer in the channel
between partitions 2 and 3 (x = 1,792.28 um, y = 518.16 um), as in run 17.

18.2 Power of release 1.0
-------------------------

Power is taken on the throughput workload at the typical corner (1.2 V,
25 C), with the activity that the sign-off command records from the workload
run and its typical extraction. The block takes 116.54 mW in release 1.0 (run
18), of which each partition takes 20.09 mW. ``scripts/power_breakdown.sh``
splits a level's figure by group and by unit from its signed-off database.
Its totals equal the sign-off figures. The groups of release 1.0 are listed
below in mW. The register clock pins row is the switching power of the
registers' clock pin capacitance, which is taken out of the clock buffers and
gates that drive them.

========================  =============  =============
Group                     Partition      Top
========================  =============  =============
clock tree buffers        5.557          10.899
clock gates               0.267          0.066
register clock pins       0.344          0.993
registers                 5.037          14.935
combinational logic       3.396          8.752
hold and delay cells      0.148          0.539
SRAM macros               5.338          n/a
total of the level        20.088         36.184
========================  =============  =============

Every clock buffer of release 1.0 is a ``sg13g2_buf_16``, apart from the
snapshot trunks (``sg13g2_buf_8``): 1,122 in the partition for 4,426
registers and 143 clock gates, and 773 at the top for 3,401 registers. The
clock trees are therefore 29% of the partition's power and 33% of the top's.
By unit, the partition's largest shares besides the clock tree (5.90 mW) are
the SRAM banks (6.31 mW with their capture registers), ``u_burst_read``
(1.98 mW), ``u_receive`` (1.94 mW) and ``u_framer`` (1.53 mW). At the top
they are the clock tree (8.52 mW) and the snapshot trunks (3.37 mW), the
snapshot stages (7.36 mW), the four egress units (10.54 mW), the matcher
(3.09 mW) and the crossbar (2.66 mW). A top register that holds its value
and is not clock gated still takes about 4.1 uW from its clock alone (the
reset distribution registers).

18.3 Power reduction
--------------------

The cuts below were weighed against the breakdown before a whole run. Each
expected figure is the clock tree stage's database of that level, timed with
the sign-off workload activity on estimated parasitics (run 19). On release
1.0's clock tree stage this estimate reads 19.70 mW for the partition and
34.64 mW for the top, 2% and 4% under their sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Cut
     - Expected
     - Decision
   * - Partition clock tree: branches ``sg13g2_buf_8``, leaves
       ``sg13g2_buf_4``
     - -2.3 mW a partition, -9.2 mW in all
     - Taken. A buffer whose loads are all register clock pins becomes
       ``sg13g2_buf_4`` unless a load would exceed 0.20 ns of slew at slow.
       The arrivals at slow spread over 0.72 ns (release 1.0: 0.52 ns) and
       the stage inserts 258 hold cells (186). All buffers ``sg13g2_buf_4``
       saved 2.8 mW but spread the arrivals over 1.14 ns and needed 673 hold
       cells. Leaves of ``sg13g2_buf_2`` saved 0.2 mW more for 184 more hold
       cells.
   * - Top clock tree and trunk tap trees: the same sizes
     - -5.6 mW
     - Taken, with each trunk rooted behind the first tree buffer
       (design review, C2), which costs 0.16 mW of trunk delay buffers.
   * - Fanout of clock nets
     - none
     - The kit's Liberty sets ``default_max_fanout`` 8 and the sign-off check
       ``electrical`` holds clock nets to it, so clusters stay at 8 sinks.
       The saving lies in buffer sizes, not in fewer levels.
   * - ``cfg_wdata[31:3]`` off the partition ports
     - under 0.1 mW
     - Taken for area and wire. The bits move only on an APB write. The top
       loses 29 registers and the strip 29 vertical nets.
   * - Clock gates on top registers that load on an enable (egress,
       configuration, matcher)
     - at most about 2 mW
     - Not taken in this release. The clock cuts above meet the power goal,
       and the change would alter the RTL and the clocking plan after the
       freeze. The snapshot stages, the crossbar and the egress data path
       load in every busy cycle, so the gain is limited to registers that
       hold while their unit is idle.

With the three cuts taken, the clock tree stage gives 17.4 mW for the
partition and 29.0 mW for the top, so the block is expected at about 101 mW
against the goal of 104.9 mW.

18.4 Power of release 1.1
-------------------------

Run 23 builds release 1.1 from commit 7d23515 and signs both levels off
with the block at 101.72 mW on the workload at typical (release 1.0, run 18:
116.54 mW), the partition at 17.57 mW (20.09 mW) and the top's own cells at
31.43 mW (36.18 mW). The groups of each level, in mW, from
``scripts/power_breakdown.sh`` on run 23's signed-off databases:

========================  =============  =============
Group                     Partition      Top
========================  =============  =============
clock tree buffers        3.043          5.821
clock gates               0.263          0.065
register clock pins       0.344          0.993
registers                 4.999          15.010
combinational logic       3.435          8.436
hold and delay cells      0.153          1.102
SRAM macros               5.338          n/a
total of the level        17.574         31.427
========================  =============  =============

The clock tree buffers take 2.51 mW less in each partition, which is the
whole saving there, and 5.08 mW less at the top. Registers, logic and macros
in the partition are within 0.04 mW of release 1.0. At the top the hold and
delay cells take 0.56 mW more and the logic 0.32 mW less, so the top's own
cells save 4.76 mW.

19 Verification
===============

19.1 Testbenches
----------------

The self-checking testbench ``tsa_tb`` is written from this specification and
the interface document by an engineer other than the RTL author. It checks
every egress fragment against its ingress source, the order per source within
each destination, the new header and trailer, and the oldest-first grant
order. Its runs are listed below.

====================  ========================================================
Run                   Content
====================  ========================================================
``test=normal``       mixed traffic with map writes and APB reads of every
                      register
``test=workload``     the throughput workload of section 11, printing
                      ``FIGURE aggregate_words_per_cycle``, the egress idle
                      cycles and the random-destination figure, and giving the
                      activity for power
``test=reset_core``   core reset in mid-traffic, during an APB write and during
                      an APB read, with an access in the first cycle after it
                      ends; resets of 3 to 8 cycles in a payload with a
                      header-like word at positions 4 to 12; resets of 3 to 8
                      cycles while a port offers payload word 1 or 2 of
                      8-word fragments whose words 1 and 4 read as headers
                      of 2 and 7 words, the source held while the tables are
                      written again, every fragment after the cut one and
                      the next required; a reset while the qualified
                      checker draws, which the reset must end; 96 resets of
                      0.25 to 6 ``clk`` periods with four transfers right
                      behind the release
``test=reset_apb``    APB reset during a transfer, with an access in the first
                      cycle after it ends, while traffic runs
``test=reset_crc``    core reset on each edge from a failing trailer to its
                      count, held for six cycles and, in test mode, as a pulse
                      between two edges, with CRC_DROP read (0) in the first
                      access after it ends (section 19.3)
``test=queue_full``   a stalled destination across the queue wrap, checking
                      that every stored fragment leaves intact
``test=discards``     CRC errors, invalid entries, a corrupted count and words
                      outside the header pattern, with every counter checked;
                      runs of 2 to 4 one-bit trailer errors, each followed by
                      good fragments
``test=snapshot``     snapshot stream with a core reset in mid-stream, every
                      word leaving exactly three cycles after it entered
``test=mapwrite``     a map write in the cycle of a header lookup of the same
                      entry, and broadcast writes
``test=backtoback``   fragments of 1, 2, 3 and up to 64 words from several
                      sources to one egress, with no idle cycle between trailer
                      and next header
``test=review2``      header hunt locked onto payload, a corrupted count over
                      payloads with a header-like word, payloads with a
                      header-like word entered at every offset; the stream
                      of ``test=reset_core``'s two header-like words entered
                      at payload words 1 to 4 and behind a count of 11 for
                      8 (in step, so read as a corrupted count); 20
                      fragments in step that each carry a whole fragment
                      with a good CRC, all required; streams with
                      header-like words after words with bits 63:32 zero
                      that drive both checkers' draws and the replacement
                      of weak candidates; checker trailers with the right
                      low half and bits 63:32 not zero; 24 probes per port,
                      each after two failing strong trailers, whose draws,
                      after the qualified checker waits at its trailer
                      across idle cycles and the room check, fix the shift
                      register's taps and phase; payloads of 1, 26, 53, 60,
                      41 entered at payload words 1 to 3 out of step and in
                      step, and cut by core resets of 3 to 8 cycles at
                      payload word 1 or 2 on each port; payloads of values
                      1 to 64 new in each fragment (4, 7 and 10 words) and
                      of 16-bit values; one failing fragment after a core
                      reset, with every good fragment from the second
                      after it required; circular ages and starvation out
                      of phase (section 19.2)
``test=normal``       as ``test=normal``, with a second seed
``+seed=2``
====================  ========================================================

The testbench sees only the pins, so two rules of the plan are checked inside
the design by the assertion bench below and by the reference model (section
19.2): that ports A and B never address the same word on the same edge, and
that the egress header FIFO never overflows. The starvation case of
``test=review2`` builds a backlog so that the
reservation is taken, and checks the egress offsets that the reference model
gives for the same traffic, for every source and destination pair and for
two reservations that share a port. A separate latency testbench samples the partition pins of the hierarchy and
prints the latencies of section 13.3 on the RTL and on the final netlists.
The project's own scripts add a scan shift through every chain, a four-state
reset check in Icarus in which no control output is unknown after reset, flat
timing across both levels and the floorplan checks.

The assertion bench (``tests/assert/run.sh``) builds ``tsa_tb`` in Verilator
with monitors bound into every ``tsa_sram_2p512x32`` and every ``tsa_egress``,
and runs all eleven runs of the table above on the RTL. It does not run on
the netlists. Its monitors are listed below.

=================  =========  ===================================================
Monitor            Instances  Violation
=================  =========  ===================================================
queue word rule    16 macros  a write on port A and a read on port B of one
                              address on the same edge (section 3.6)
header FIFO depth  4 egress   a write while two entries are held and none is
                              popped on that edge, a burst start with the FIFO
                              empty, more than two entries held, or pointers
                              that disagree with the count (section 6)
=================  =========  ===================================================

Edges before the first core reset are not judged. The bench fails on any
violation, on a run of ``tsa_tb`` that does not pass, and on an instance that
sees no check in any run (an edge with both ports of its macro busy, or a
write or pop of its FIFO). It prints the checks per instance and the fewest
edges between the read of a word and its next write. It was seen to fail on
two patches applied to a copy of the RTL with ``--mutate``:
``tests/cases/sram_write_at_read_address.patch`` (the write address of the
bank 1 high macro taken from the read address) and
``tests/cases/egress_extra_station.patch`` (one more register after the
crossbar, which lets three header entries be held). A release one edge early
is not a usable bad input, because a released word is written at the earliest
two edges after the edge that clocks its read (room check, then the write
port register), so the write still trails the read by one edge.

19.2 Reference model
--------------------

The Python reference model in ``model/`` (Python 3.11, standard library only)
follows the fragment flow at the level of clock edges and grant rounds. It
models the framer with hunt and both checkers, the CRC check, the map table, the queues
with per-word release, the descriptor FIFOs, the poster, the matcher with age
bits, pointers, busy counters and reservations, and the egress reframing. It
places every SRAM read, egress word and grant on the edges of section 10, and
it checks every egress fragment against its source, every queue access and
the depth of every egress header FIFO. Reservations are taken one round after
the counting round, as in section 5.5. The delays of the partition RTL are
taken as three edges from the ingress pin to the SRAM write and to the
descriptor push, and two edges from the grant register to the next request of
the granted destination. The model does not hold words in the skid buffer, so
a stalled port waits at its source. It does not model the APB handshake in
time, the scan logic or the snapshot bus. The cases of the design review were
run on it, and the outcomes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Outcome in the model
   * - back-to-back bursts, four sources to egress 2 with payloads of 1 to 64
       words
     - 2,800 words from edge 200 to 2,999 with no idle cycle. The egress
       header FIFO holds at most 2 entries.
   * - uncontended latencies
     - Grant loop 4 or 5 cycles, data path 7 cycles (8 with a start delay).
   * - header hunt locked onto payload, fragments of 10 payload words that
       each read as a header, stream entered at every offset
     - Every slice from slice 2 on is stored at the latest. Without the
       checkers, up to slice 10, one CRC error for each payload word
       passed.
   * - count of slice 0 read as 9, payload word 8 of every fragment reads as
       a header of count 1
     - Every later slice is stored. Without the checker none is.
   * - payload word 5 of 12 reads as a header of count 11, stream entered at
       every word of a fragment
     - Every slice from slice 2 on is stored.
   * - runs of 2 to 4 failing trailers with intact boundaries, each followed
       by 1 to 4 good fragments
     - Every good fragment is stored (26 of 26).
   * - failing trailers that read as headers in 8 of 40 fragments, plain
       payloads
     - Each is taken in step and costs only its own fragment: the other 32
       are stored.
   * - count of one fragment corrupted from 20 to 52
     - That fragment and the next one are lost, then the hunt finds the next
       header.
   * - core reset twenty words into a fragment while the port keeps sending
     - Every later fragment is stored and sent.
   * - circular ages, slices 0x00000000, 0x60000000 and 0xC0000000 at one
       destination
     - All three are granted in successive bursts. Without the rule the
       destination grants nothing.
   * - starvation, source 0 and destination 0 busy out of phase with an older
       request between them
     - The count reaches 8 in the round with grant edge 128, the reservation
       is registered on edge 130, and the request is granted on edge 140, 54
       rounds after it entered. Without the reservation it is never granted.

The cases run with the command below in about a second. The throughput
runs of section 11 take about 15 seconds.

.. code-block:: console

   python3 model/review_cases.py

The bounds of section 3.2 come from sweeps of the framer on the model over
every payload length of 1 to 64 words, listed below. Each enters the stream
at every word of a fragment, as after a core reset, and gives the first
fragment every wrong count (every ninth count for three of four layouts of
the several-word sweeps and for the small-value sweep). Where section 3.2's
first bound applies, a stream fails the sweep if it stores nothing more
than 131 words after the entry or 132 after the corrupted header, or loses
more than the cut fragment and the next one. Where only the plain
checker's bound applies (strong false candidates: ``--zero-upper``,
``--dense``), a stream runs for at least 20,000 words and, where it has not
stored by then, again on the same stream drawn on to 323,200 words, the
words within which that bound leaves one entry in a million without a
stored fragment; it fails if it stores nothing there. The figures are those
of the model and sweep script of commit f7bf60b, run on 5 processes.

====================================  ========================================
Sweep                                 Result
====================================  ========================================
one header-like payload word, every   0 failures, first stored header at most
position and count                    131 words after a reset and 132 after
                                      a corrupted header (45 minutes)
valid trailer of header form, every   0 failures, 131 and 132 words
count (its CRC forced by the last
payload word)
two, three and every payload word     0 failures, 131 and 132 words, also
reading as a header, 24 random        beside a valid trailer of header form
layouts each, bits 63:32 not zero
every payload word a value of 0 to    0 failures, 131 and 132 words
64 (bits 63:32 zero), 12 layouts a
length, fixed or new in each
fragment
runs of 1 to 3 failing trailers of    0 failures; in 3,000 random streams of
plain or header form, boundaries      24 fragments of mixed lengths with up
intact                                to 60% failing trailers, at most 8
                                      good fragments lost beyond the failing
                                      ones (release 1.3: 21)
every second payload a whole          0 failures, every fragment stored
fragment with a good CRC, in step
30,000 random streams of mixed        0 streams losing more than the cut
lengths, reset and corrupted count    fragment and the next one, first
                                      stored header at most 195 words after
                                      a corrupted one
one marked word and the word before   0 streams without a stored fragment;
it with bits 63:32 zero (a strong     the worst first stored header 27,484
false candidate in every fragment)    words after a reset and 9,486 after a
                                      corrupted count
every payload word with bits 63:32    0 streams without a stored fragment;
zero, two or three marked words       the worst 27,484 and 9,486 words
every second payload word a strong    0 of 8,576 entries without a stored
false candidate, counts fixed or new  fragment; first stored header after a
in each fragment                      median of 209 words, 8,599 at the
                                      99th percentile, 21,406 at the 99.9th
                                      and 34,118 at most
====================================  ========================================

Without the checkers, ports never recover, for example with 8-word payloads
whose first word reads as a header of count 19.

.. code-block:: console

   python3 model/framer_sweep.py --jobs 7
   python3 model/framer_sweep.py --trailer valid --jobs 7
   python3 model/framer_sweep.py --several --jobs 7
   python3 model/framer_sweep.py --several --trailer valid --jobs 7
   python3 model/framer_sweep.py --small --jobs 7
   python3 model/framer_sweep.py --trailer failing --jobs 7
   python3 model/framer_sweep.py --nested --jobs 7
   python3 model/framer_sweep.py --mixed 30000 --jobs 7
   python3 model/framer_sweep.py --several --zero-upper one --jobs 7
   python3 model/framer_sweep.py --several --zero-upper all --jobs 7
   python3 model/framer_sweep.py --dense --jobs 7

19.3 Long runs and directed benches
-----------------------------------

Two benches run outside ``tsa_tb``, each as a step of ``make test``. They are
listed below with the bad input on which each was seen to fail. Each script
applies the patch named by ``PATCH`` to a copy of the RTL.

=============================  ============  ====================  ============================================
Bench                          Step          Check                 Bad input
=============================  ============  ====================  ============================================
``tests/long_counter/run.sh``  long-counter  counters past bit 23  ``tests/cases/long_counter_bit23.patch``
``tests/apb_reset/run.sh``     apb-reset     APB reset during a    ``tests/cases/apb_reset_held_address.patch``
                                             map table write
=============================  ============  ====================  ============================================

The counter bench builds ``canary_tsa`` in Verilator with a C++ harness of
its own. After reset it writes the map tables by broadcast (entry k to
destination k mod 4) and sends 8,392,704 fragments (2^23 + 2^12) of one
payload word at every port without idle cycles, port p sending the slices
k + p. Once every egress has sent its 25,178,112 words, every partition and
top counter is read over APB and checked for its exact value. FRAG_COUNT and
EG_FRAGS must read 0x00801000, GRANTS 0x02004000, and every drop and error
counter 0. The traffic takes 25,180,011 cycles, about four minutes. The patch
holds bit 23 of FRAG_COUNT in partition 3 at 0, and that counter then reads
0x00001000.

The APB reset bench runs ``canary_tsa`` in Icarus and watches the handshake
through the hierarchy. Edge R is the ``clk`` edge at which the request leaves
its synchronizer, and edge S the one at which the configuration unit samples
the held transfer and raises ``cfg_valid``. The tables of the four partitions
are first filled with different contents. Each trial then writes one entry
with a value that no table holds there, and asserts ``presetn`` 0.2 ns before,
on or 0.2 ns after one of the ``clk`` and ``pclk`` edges from R to S, for
4 ns, 30 ns or 61 ns. The first access after the release reads the entry
back, and must end without PSLVERR within 16 wait states and return the
written value. All 256 entries are then compared with the expected tables. A
run holds 63 trials, and the script runs it with ``pclk`` starting 3.1, 9.7
and 16.3 ns after ``clk``, in about 25 seconds. The ``clk`` period is
8.696 ns in this bench, so that every edge falls on a whole picosecond.

On the RTL, S follows R by two cycles (17.392 ns) in every trial, 182 of the
189 trials assert the reset on an edge of that window, and every trial writes
exactly its own entry. The patch clears the held address with the APB reset,
which sends the write to the top range, and 163 read-backs then fail.

19.4 Mutant survivors
---------------------

The mutant checks of the sign-off runs of run records 09 (partition) and 15
(top) named three survivors, and that of run 29 three more in the
partition. They are answered as listed below.

=================================================  ==========  =====================================
Mutant                                             Run record  Answer
=================================================  ==========  =====================================
``u_ingress3.u_config.g_counter[0].value[23]``     15          ``tests/long_counter/run.sh``
stuck at 0 (FRAG_COUNT bit 23)
``u_matcher.u_reserve.passed[8].count[1]`` stuck   15          no output can change, shown below
at 0 in ``count == RESERVE_ROUNDS``
``u_framer.event_crc_drop`` never reset            09          ``test=reset_crc``
``~checker_trailer`` stuck at 0 in the framer's    29          ``test=review2``, the checker's two
``checker_skip`` (no stale mark)                               ways out
``pop`` stuck at 0 in the framer's                 29          ``test=review2``, the checker's two
``checker_done`` (no release on its own trailer)               ways out
``u_queue_write.write_address`` never reset        29          no output can change, shown below
=================================================  ==========  =====================================

The counter mutant first changes a pin after 2^23 fragments at one port,
about 25 million cycles. The sign-off check runs only the bench, so it still
counts this mutant as a survivor.

The reservation count mutant cannot change an output. Each request of
``tsa_match_reserve`` has a 4-bit count, which is cleared while the request
is not waiting and otherwise adds one only in a round that passes the
request over while ``starving`` is low, and ``starving`` is
``count == RESERVE_ROUNDS`` (8). From reset the count therefore takes only
the values 0 to 8, and stays at 8 until the request is granted. The mutant
holds bit 1 of the count at 0 at the input of that compare, which then reads
``(count & 4'b1101) == 4'b1000`` and is true at 8 and at 10. The two compares
differ only at a count of 10, which is never reached, so ``starving``, the
reservations and every output stay the same. The sign-off proof of this
mutant reached its time limit without a result, which leaves it a survivor
rather than equivalent.

The two checker mutants leave the framer's recovery to its other rules. In
the case of ``test=review2`` with 2-word payloads whose second word reads as
a header of 62 words and a first header of count 61, the checker follows a
header-like word while the next one passes as payload, and only the stale
mark frees it at the framer's next header: without it 133 fragments of the
port never leave. With 1-word payloads whose word reads as a header of 2
words and a first header of count 63, the checker must free itself on its
own failing trailer, and the reference model stores every fragment from the
fourth on; without that rule the model loses 20 fragments more, and the
bench fails on the port's egress order. Each mutant, built into the bench by
hand, fails ``test=review2`` in this case (run record 30), where it passed
before the case was added.

The write address register of the queue writer loads on every edge, and
the write enables beside it reset to 0, so the first write takes place at
the earliest one edge after the reset ends, with an address loaded on that
edge. The queue levels use the address only where an enable is 1. Without
its reset the register differs only until the first edge, while no enable
is set, so no output can change.

The flag ``event_crc_drop`` is set on the edge that pops a failing trailer
and counted in CRC_DROP on the next edge. Without its reset the flag outlives
a reset asserted after that edge. A reset that the partitions see through the
synchronizer lasts over at least one edge, on which the framer is held in
its hunt state and the flag loads 0 while the counter is held at 0, so such
a reset cannot show the mutant. In test mode the reset multiplexers carry the
``rst_n`` pin to every flop, and a pulse between two edges clears the counter
but leaves the flag, which the counter then adds on the next edge.
``test=reset_crc`` asserts the core reset on, and 0.1 ns after, each edge
from the transfer of a failing trailer to its count, held for six cycles.
With ``test_mode`` at 1 it also pulses the reset for a quarter cycle, 0.1 ns
and 0.6 cycle after each of those edges. CRC_DROP must read 0 after every
core reset, and it is read in the first access after the reset ends. The
bench, built in Verilator on a copy of the RTL with
``tests/cases/crc_drop_no_reset.patch``, passes every held reset and fails on
the pulse 0.1 ns after the second edge from the trailer, where CRC_DROP reads
1 in every partition.
