=============================
Canary-TSA interface
=============================

1 Design
========

Canary-TSA (``canary_tsa``) is the time-slice aggregation switch of the
detector readout concentrator. It takes framed time-slice fragments on four
64-bit ingress ports, stores each fragment in a queue for its destination and
sends it out again, with a new header and CRC-32, on one of four 64-bit egress
ports. Each ingress port is served by one copy of the partition
``tsa_ingress``. An APB slave gives access to the map tables and counters, and
a 128-bit snapshot bus of the monitor block passes through with a fixed delay.

This document gives what is seen at the ports of ``canary_tsa`` and
``tsa_ingress`` and at the registers. Function, pipeline and floorplan are in
the Canary-TSA specification.

2 Ports of canary_tsa
=====================

Every port is listed below. Ports on ``clk`` are sampled and launched on its
rising edge. The APB ports are on ``pclk``, which is asynchronous to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Port
     - Dir
     - Bits
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 115 MHz (8.695 ns) in ``func``, 25 MHz in ``shift``.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserted asynchronously for any time of 5 ns
       or more (the registers' minimum reset pulse), and released through a
       synchronizer.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz (20 ns) in ``func``, 25 MHz in ``shift``. It may
       stop while no APB transfer is in progress and ``rst_n`` does not
       change, and otherwise runs with a period of at most 50 ns, which the
       core side's arming after a core reset relies on (section 10). Idle
       cycles (section 7.2) count only while it runs.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low. Asserted asynchronously for any time of 5 ns
       or more, and released through a synchronizer.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in mode ``shift``. Bypasses the reset synchronizers and the reset
       distribution stages so that both resets come straight from the pins.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``scan_in[19:0]``
     - in
     - 20
     - clk, pclk
     - Scan chain inputs. Bits 4p+3 to 4p feed partition p (p = 0 to 3), bits
       18 to 16 the top-level chains on ``clk`` and bit 19 the top-level chain
       on ``pclk``.
   * - ``scan_out[19:0]``
     - out
     - 20
     - clk, pclk
     - Scan chain outputs, numbered as ``scan_in``.
   * - ``igN_data[63:0]``
     - in
     - 64
     - clk
     - Ingress word of port N (N = 0 to 3).
   * - ``igN_valid``
     - in
     - 1
     - clk
     - ``igN_data`` holds a word. A word is transferred on a rising edge that
       samples ``igN_valid`` and ``igN_ready`` both high. The source must hold
       the word until it is transferred.
   * - ``igN_ready``
     - out
     - 1
     - clk
     - Port N takes a word on this edge. Driven by a register. Low during a
       core reset.
   * - ``egN_data[63:0]``
     - out
     - 64
     - clk
     - Egress word of port N. Zero whenever ``egN_valid`` is low.
   * - ``egN_valid``
     - out
     - 1
     - clk
     - High for every header, payload and trailer word, on consecutive cycles
       within a fragment. There is no backpressure. Low during a core reset.
   * - ``snap_in[127:0]``
     - in
     - 128
     - clk
     - Monitor snapshot bus from the west.
   * - ``snap_out[127:0]``
     - out
     - 128
     - clk
     - ``snap_in`` delayed by exactly three ``clk`` cycles. No functional reset.
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - APB select (AMBA 3 APB).
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - APB enable, high in the access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - 1 for a write.
   * - ``apb_paddr[11:0]``
     - in
     - 12
     - pclk
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata[31:0]``
     - in
     - 32
     - pclk
     - Write data. Only bits 2:0 are read, because the map entries are the
       only writable registers.
   * - ``apb_prdata[31:0]``
     - out
     - 32
     - pclk
     - Read data, valid in the cycle in which ``apb_pready`` ends a read
       without error.
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Ends the access phase. Low while ``presetn`` is asserted.
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Valid with ``apb_pready``. 1 means the transfer had no effect.

3 Ports of tsa_ingress
======================

The partition has one parameter, ``DESC_DEPTH``, the number of descriptor
entries per destination. Its default of 16 is the design value and the top
does not override it. Every output below comes straight from a register at the
partition edge, and every input except ``port_id``, ``rst_n``, ``test_mode``
and ``scan_en`` goes straight into a register.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Bits
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Core reset, already synchronized and distributed by the top.
       Asynchronous assertion, synchronous release.
   * - ``test_mode``
     - in
     - 1
     - 1 in mode ``shift``. No load in the RTL, because the reset bypass is
       at the top.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and clock gate test enable.
   * - ``scan_in[3:0]``
     - in
     - 4
     - Scan chain inputs. No load in the RTL, connected by scan insertion.
   * - ``scan_out[3:0]``
     - out
     - 4
     - Scan chain outputs. Tied to 0 in the RTL and connected by scan
       insertion.
   * - ``port_id[1:0]``
     - in
     - 2
     - Partition number, tied at the top (0 to 3). Static.
   * - ``ig_data[63:0]``
     - in
     - 64
     - Ingress word.
   * - ``ig_valid``
     - in
     - 1
     - ``ig_data`` holds a word.
   * - ``ig_ready``
     - out
     - 1
     - The partition takes a word on this edge. High only while the skid
       buffer can take every word that may still arrive.
   * - ``req_valid``
     - out
     - 1
     - One-cycle pulse for each posted head descriptor. The other ``req_*``
       outputs are zero while it is low.
   * - ``req_dest[1:0]``
     - out
     - 2
     - Destination of the request.
   * - ``req_slice[31:0]``
     - out
     - 32
     - Slice number of the head fragment.
   * - ``req_words[6:0]``
     - out
     - 7
     - Payload words of the head fragment, 1 to 64.
   * - ``gnt_valid``
     - in
     - 1
     - One-cycle grant pulse.
   * - ``gnt_dest[1:0]``
     - in
     - 2
     - Destination whose head fragment is granted.
   * - ``gnt_delay``
     - in
     - 1
     - Start delay of the burst, 0 or 1 cycle.
   * - ``dat_data[63:0]``
     - out
     - 64
     - Payload word of the burst.
   * - ``dat_valid``
     - out
     - 1
     - ``dat_data`` holds a payload word. Between bursts every ``dat_*``
       output is zero except ``dat_src`` and ``dat_parity``. While ``rst_n``
       is low every ``dat_*`` output is zero, except that ``dat_data`` keeps
       its last word until the first ``clk`` edge.
   * - ``dat_first``
     - out
     - 1
     - First payload word of the burst.
   * - ``dat_last``
     - out
     - 1
     - Last payload word of the burst. Both flags are high for a one-word
       burst.
   * - ``dat_dest[1:0]``
     - out
     - 2
     - Destination of the burst.
   * - ``dat_src[1:0]``
     - out
     - 2
     - Equal to ``port_id`` from the second edge that samples ``rst_n`` high.
   * - ``dat_parity``
     - out
     - 1
     - Even parity, so that the XOR of all 72 ``dat_*`` bits is 0.
   * - ``cfg_valid``
     - in
     - 1
     - Configuration request, shared by the four partitions. It may be high on
       consecutive edges, and each edge that samples it high starts one access.
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write.
   * - ``cfg_bcast``
     - in
     - 1
     - Write to every partition. Only issued with ``cfg_write`` high.
   * - ``cfg_part[1:0]``
     - in
     - 2
     - Target partition. The partition is selected when ``cfg_part`` equals
       ``port_id`` or ``cfg_bcast`` is high.
   * - ``cfg_addr[6:0]``
     - in
     - 7
     - Register word address in the partition.
   * - ``cfg_wdata[2:0]``
     - in
     - 3
     - Write data bits 2:0 of the APB transfer, stored as a map entry.
   * - ``cfg_rdata[31:0]``
     - out
     - 32
     - Read data with ``cfg_ack``, and 0 in every other cycle, so that the top
       can OR the four buses.
   * - ``cfg_ack``
     - out
     - 1
     - High for one cycle for each access to a selected partition, exactly two
       edges after the edge that sampled its ``cfg_valid``.

4 Fragment format
=================

A fragment is a header word, 1 to 64 payload words and a trailer word, all
64 bits wide. The ingress header and trailer have the layout below.

=============  ========  ======================================================
Word           Bits      Content
=============  ========  ======================================================
header         63:32     slice number
header         31:16     zero
header         15:0      payload word count, 1 to 64
payload        63:0      data
trailer        63:32     zero
trailer        31:0      CRC-32 over the header and the payload words
=============  ========  ======================================================

The CRC is the CRC-32 of IEEE 802.3 (the function ``crc32`` of zlib), taken
over the header and then every payload word, each word as eight bytes with
bits 7:0 first. A trailer passes only when the whole 64-bit word equals
{32'b0, CRC}.

A word can start a fragment only if bits 31:16 are zero and bits 15:0 are 1 to
64. Where a header is expected, every other word is discarded alone and
counted in HUNT_DROP. How the framer finds the boundary again after a lost
one, which decides what HUNT_DROP and CRC_DROP count, is given in the
Canary-TSA specification, section 3.2. The egress sends each fragment with a
new header and trailer, laid out as below, and computes the new CRC in the
same way.

=============  ========  ======================================================
Word           Bits      Content
=============  ========  ======================================================
header         63:32     slice number, as received
header         31:18     zero
header         17:16     source port (ingress port number)
header         15:0      payload word count
payload        63:0      data, unchanged and in the same order
trailer        63:32     zero
trailer        31:0      CRC-32 over the new header and the payload words
=============  ========  ======================================================

5 APB address map
=================

The target of a transfer is chosen by ``apb_paddr[11:9]`` as listed below. The
word index within the target is ``apb_paddr[8:2]``.

=================  ===============  ===========================================
``apb_paddr``      Bits 11:9        Target
=================  ===============  ===========================================
0x000 to 0x1FC     0                top registers
0x200 to 0x3FC     1                partition 0
0x400 to 0x5FC     2                partition 1
0x600 to 0x7FC     3                partition 2
0x800 to 0x9FC     4                partition 3
0xA00 to 0xBFC     5                all four partitions, writes only
0xC00 to 0xFFC     6, 7             none, the transfer ends with PSLVERR
=================  ===============  ===========================================

A read from the broadcast range ends with PSLVERR and has no effect, and it
is never issued to the partitions. A transfer also ends with PSLVERR and no
effect while the core side of the bridge is not armed (section 10).

6 Registers
===========

An APB read returns each register as it stood after one ``clk`` edge between
the setup phase and the end of the transfer.

6.1 Top registers
-----------------

The top registers are listed below. Every unlisted word reads 0. Writes to the
top range are ignored and end without error. A core reset clears every
counter.

=========  ==============  ======  ====  ============  =========================
Address    Name            Access  Bits  Reset         Description
=========  ==============  ======  ====  ============  =========================
0x000      ID              RO      31:0  0x54534101    design identifier
0x004      STATUS          RO      0     0             core side of the bridge
                                                       armed
0x010      EG_FRAGS[0]     RO      31:0  0             fragments sent by egress 0
0x014      EG_FRAGS[1]     RO      31:0  0             fragments sent by egress 1
0x018      EG_FRAGS[2]     RO      31:0  0             fragments sent by egress 2
0x01C      EG_FRAGS[3]     RO      31:0  0             fragments sent by egress 3
0x020      EG_ERRORS[0]    RO      31:0  0             data bus checks failed at
                                                       egress 0
0x024      EG_ERRORS[1]    RO      31:0  0             as above, egress 1
0x028      EG_ERRORS[2]    RO      31:0  0             as above, egress 2
0x02C      EG_ERRORS[3]    RO      31:0  0             as above, egress 3
0x030      GRANTS          RO      31:0  0             grants made by the matcher,
                                                       up to four per round
=========  ==============  ======  ====  ============  =========================

A data bus check fails when a payload word reaches an egress with the wrong
destination, with a source that differs from the granted one, or with odd
parity. A word that arrives outside a burst, or in a burst whose header
information was missing, counts as a source mismatch. Each failing word adds
one to EG_ERRORS. EG_FRAGS counts a fragment when its trailer is sent. Every
counter wraps at 2^32.

Because every transfer made while the core side is not armed ends with
PSLVERR, a read of STATUS that ends without error always returns 1. Software
learns of the unarmed state from PSLVERR.

6.2 Partition registers
-----------------------

Each partition holds the registers below. The APB byte address is the base of
the partition (0x200, 0x400, 0x600 or 0x800) plus four times the word address.
Every unlisted word reads 0, and writes to read-only or unlisted words are
ignored and still acknowledged. A core reset clears every register, which
leaves every map entry invalid.

============  ================  ======  =====  =====  =============================
Word          Name              Access  Bits   Reset  Description
============  ================  ======  =====  =====  =============================
0x00 to 0x3F  MAP[n]            RW      2      0      entry valid
0x00 to 0x3F  MAP[n]            RW      1:0    0      destination of slices with
                                                      bits 5:0 equal to n
0x40          FRAG_COUNT        RO      31:0   0      fragments stored (CRC good,
                                                      entry valid)
0x41          HUNT_DROP         RO      31:0   0      words discarded alone by the
                                                      header hunt
0x42          MAP_DROP          RO      31:0   0      fragments discarded for an
                                                      invalid entry (CRC good)
0x43          CRC_DROP          RO      31:0   0      fragments discarded for a
                                                      CRC error or a lost
                                                      boundary, mapped or not
0x44 to 0x47  QUEUE_LEVEL[d]    RO      8:0    0      words of queue d written and
                                                      not yet read
0x44 to 0x47  QUEUE_LEVEL[d]    RO      20:16  0      descriptors held in the FIFO
                                                      of destination d
============  ================  ======  =====  =====  =============================

MAP bits 31:3 are ignored on a write and read as 0. The word count of
QUEUE_LEVEL rises on the edge at which the macro writes a word and falls on
the edge that clocks its read, so it includes a fragment that is still being
written. The words of a fragment that fails its CRC are removed one edge after
its trailer is checked. The descriptor count is the number of descriptors that
the FIFO holds, from the push after a good trailer until the grant pops the
head. Each counter moves on the third edge after the edge that transfers its
word at ``ig_data``, later by the edges that the word waits in the skid
buffer. That word is the discarded word for HUNT_DROP and the word that ends
the fragment for the others. Every counter wraps at 2^32.

7 Transfer timing
=================

7.1 Ingress and egress
----------------------

An ingress word is taken on every rising edge of ``clk`` that samples
``igN_valid`` and ``igN_ready`` high. The source may leave idle cycles
anywhere. ``igN_ready`` falls when the skid buffer of the port fills, which
happens while the first payload word of a fragment waits for room in its queue
(section 9), and it is low while the core is in reset. The egress sends the
header, the payload and the trailer of a fragment on consecutive cycles with
``egN_valid`` high, and may start the next fragment in the cycle after a
trailer.

7.2 APB
-------

Every transfer follows AMBA 3 APB with at least one wait state, because the
request crosses to ``clk``, is performed there and is acknowledged back. The
phases are listed below.

=========  ===============================================================
Phase      What happens
=========  ===============================================================
setup      ``apb_psel`` high and ``apb_penable`` low. The bridge samples the
           address, direction and data and raises its request to the core side.
access     ``apb_penable`` high. ``apb_pready`` stays low while the request is
           synchronized, performed on the configuration bus and acknowledged.
end        ``apb_pready`` high for one cycle with ``apb_pslverr`` and, for a
           read, ``apb_prdata``.
=========  ===============================================================

The number of wait states depends on the path of the transfer and on the
phase of the two clocks, so a testbench must accept the range listed below.

===============================================================  ===========
Transfer                                                         Wait states
===============================================================  ===========
top register, unmapped address or broadcast read                 4 to 6
partition read or write                                          6 to 7
broadcast write                                                  6 to 7
===============================================================  ===========

The ranges hold when at least two idle ``pclk`` cycles precede the setup
phase. A transfer that follows the previous one more closely waits until the
last handshake has returned to zero, which adds up to two wait states. The
first transfer after an APB reset also waits for the reset synchronizer and for an
interrupted handshake to return to zero, so a testbench must accept up to 16
wait states for it. Every transfer set up after the APB side has seen the core
side unarmed ends with PSLVERR after one wait state, until the APB side sees
the core side armed again (section 10). A transfer set up earlier ends as a
transfer in flight.

7.3 Partition pins
------------------

The timing at the partition pins is listed below, in rising edges of ``clk``.
Edge 0 of each row is the edge named in its first column.

=====================================  ===================================================
From                                   Result
=====================================  ===================================================
``cfg_valid`` sampled                  ``cfg_ack`` and ``cfg_rdata`` launched at edge 2,
                                       read data as held after edge 1
``cfg_valid`` sampled for a map write  map entry changed at edge 1
``gnt_valid`` sampled                  first ``dat_valid`` launched at edge 3 + ``gnt_delay``,
                                       then one payload word per cycle
``gnt_valid`` sampled for destination  next ``req_valid`` for that destination launched at
                                       edge 2 at the earliest
trailer transferred at ``ig_data``     ``req_valid`` launched at edge 4 for a stored
                                       fragment whose descriptor FIFO was empty, later by
                                       the edges that the trailer waits in the skid buffer
=====================================  ===================================================

A header uses the map entry as it stands after the edge at which it is
transferred at ``ig_data``. If the ``cfg_valid`` of a write to its entry is
sampled at edge C and the header is transferred at edge T, the header uses
the new entry exactly when C + 1 <= T, and the old entry otherwise. The time
that the header then waits in the skid buffer does not matter.

A partition posts at most one request per cycle and holds at most one request
per destination. Requests due on one edge go out one per edge, with the
destinations taken round-robin from the one after the last posted. The matcher
grants only a posted request, and never starts a burst before the previous
burst of the same partition has ended. A grant may be sampled at the earliest
on the edge that samples its ``req_valid``.

8 Latencies
===========

The two latencies below are measured at the partition pins when the matcher is
otherwise idle, in rising edges of ``clk``.

=================================  ============================  ========  =======
Latency                            From, to                      Cycles    Budget
=================================  ============================  ========  =======
grant loop                         edge sampling ``req_valid``   4 or 5    8
                                   to edge sampling
                                   ``gnt_valid``
data path                          edge sampling ``gnt_valid``   7 or 8    10
                                   to edge sampling the first
                                   payload word at ``egN_data``
snapshot                           ``snap_in`` to ``snap_out``   3         exactly 3
=================================  ============================  ========  =======

The grant loop is 5 when the request waits one cycle for its round. The data
path is 8 when the grant carries a start delay of one.

9 Where requests meet
=====================

The outcome wherever two requests can meet on one address or resource is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Map table write and a header that uses the same entry
     - The header uses the new entry exactly when the ``cfg_valid`` of the
       write is sampled at an edge C with C + 1 <= T, where T is the edge at
       which the header is transferred (section 7.3).
   * - Broadcast write
     - All four tables are written on the same edge.
   * - Map rewrite while slices that use the entry arrive
     - Each header takes the old or the new entry by the rule of section 7.3.
       Software rewrites an entry only while no slice that uses it is arriving
       at any port, because it cannot tell which headers took which entry.
   * - Two sources with a request for one destination, both sources free
     - The request with the oldest slice is granted first. Slice a is older
       than b when (a - b) mod 2^32 has bit 31 set.
   * - As above with equal slices
     - Round-robin from the destination pointer. The pointer moves one place
       beyond the granted source only when the grant is accepted in the first
       iteration of a round.
   * - As above with circular ages (no request free of an older rival)
     - All eligible requests are tied and the round-robin pointer decides.
   * - One source with grants from two destinations
     - The source accepts the oldest slice. Ties and circular ages go
       round-robin from the source pointer.
   * - Source and destination of a request free at different times
     - The burst starts when the later of the two is free, with a start delay
       of 0 or 1 carried by the grant. Bursts at one egress follow each other
       without a gap when a request is waiting, and never overlap.
   * - A request passed over in 8 rounds
     - It reserves its source and its destination until it is granted. A
       round counts when the destination of the request is granted to a
       younger slice. The reservation is taken on the grant edge of the next
       round and holds the ports from the round after that (Canary-TSA
       specification, section 5.5).
   * - Two reservations on one source or destination
     - The one held first wins. Between new ones, the lower destination index
       and then the lower source index wins, and the other waits.
   * - A burst of one or two payload words
     - The request is cleared and both busy counters are loaded on the grant
       edge, so the request cannot be granted a second time.
   * - Write and read of one queue word
     - Never on the same edge. A word becomes writable in the cycle after its
       read has been clocked.
   * - Queue or descriptor FIFO full when a header arrives
     - The header is taken. The first payload word waits in the skid buffer
       until the queue has room for the whole payload and a descriptor is
       free, and ``ig_ready`` falls as the buffer fills. No word is dropped
       or overwritten, and other ports are not stalled.
   * - Partition register read and a change of the register
     - A read whose ``cfg_valid`` is sampled at edge C returns the value held
       after edge C + 1. A later change is seen by the next read.
   * - Several grants in one round
     - GRANTS adds every grant of the round, up to four.
   * - APB access while the core reset is asserted
     - Ends with PSLVERR and no effect.
   * - APB access while the APB reset is asserted
     - ``apb_pready`` is low.
   * - APB access after a core reset, before the core side is armed again
     - Ends with PSLVERR and no effect.
   * - APB access after an APB reset, before the APB side is armed again
     - Waits with ``apb_pready`` low until the interrupted handshake has
       returned to zero, then completes normally.
   * - Egress reading its header information and the first payload word
     - The header information leaves the matcher on the grant edge, many
       cycles ahead of the first payload word, so it is always there first.

10 Resets at the ports
======================

The two resets act alone. What each one does at the ports is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Core reset (``rst_n``) alone
     - APB reset (``presetn``) alone
   * - Ingress
     - ``igN_ready`` low. The fragment in flight at each port is lost. After
       release the framer hunts for the next header.
     - No effect.
   * - Queues, map tables, matcher, counters
     - Emptied and cleared. Every map entry is invalid after release.
     - No effect.
   * - Egress
     - ``egN_valid`` low. A fragment in flight is cut.
     - No effect.
   * - Snapshot bus
     - No effect. Every word still leaves three cycles after it entered.
     - No effect.
   * - APB transfer in flight
     - Dropped if the core side has not yet answered it, whatever the length
       of the reset. The APB side sees the core side unarmed 2 to 3 ``pclk``
       edges after ``rst_n`` falls and ends the transfer with PSLVERR on the
       next edge. If the core side had already performed it and its
       acknowledge reaches the APB side first, it completes normally, a read
       with the data read before the reset. A write is never performed a
       second time, and a write performed before the reset is lost with the
       tables.
     - ``apb_pready`` is low during the reset. A transfer whose request was
       already raised is performed once on the core side with its own
       address and data, and its response is discarded. A transfer not yet
       requested is dropped.
   * - After release
     - The core side arms once the APB side has seen it unarmed and the
       request from the APB side has been low for 12 ``clk`` edges. The APB
       side sees it armed at most 14 running ``pclk`` cycles after the release.
       Until then every transfer ends with PSLVERR.
     - The APB side arms once it samples the acknowledge from the core side
       low. The first transfer waits with ``apb_pready`` low until then and
       completes normally. No transfer ends with PSLVERR because of an APB
       reset.

``igN_ready`` rises on the fourth ``clk`` edge after the first edge that
samples ``rst_n`` high. A word offered in the
first cycle in which ``igN_ready`` is high is taken.
