=============================
Canary-TSA integration
=============================

1 Design
========

Canary-TSA (``canary_tsa``) is the time-slice aggregation switch of the
detector readout concentrator, delivered as one hard block in IHP SG13G2 of
3,544.32 x 2,109.24 um. It holds four placements of the hardened partition
``tsa_ingress`` (``u_ingress0`` in the north to ``u_ingress3`` in the south),
whose layout is merged into the block's GDS, and a top strip of 399.84 um
along the east edge. Ingress ports face the deserializers on the west edge,
egress ports face the serializers on the east edge, and the APB slave, the
APB clock and the scan ports sit at the east end of the north edge. Function,
floorplan and bus plan are given in the Canary-TSA specification, and the
ports and registers in the Canary-TSA interface.

Release 1.2 is commit 741032e, built by run 27 from a clean checkout with
``make signoff`` beside the locked limits. Its first candidate, run 26 of
commit 502bb76, passed every check but left the partition's data outputs
using -0.084 ns of their hold budget in flat timing, beyond the minimum of
0.0 ns. Run 27 differs from it only in the top's touch-up stage. Release
1.2 keeps the ports, outline, pin positions, port budgets and bus latencies
of release 1.1 and prepares the block for chip integration. The changes that
an integrator sees are listed below.

- The clock trees of both levels are balanced again with their final
  buffers, and the top meets each partition clock pin so that the
  partitions' registers and the top's share one mean. In run 27 the
  partitions' means lie 0.09 to 0.19 ns ahead of the top's at slow, against
  0.73 to 0.77 ns in release 1.1 (section 4.1).
- Each partition input pin has a diode of its own inside the partition, and
  the partition's abstract gives the gate and diffusion areas behind each
  signal pin (section 2.2).
- Both levels carry groups of spare cells for metal-only changes
  (section 9).
- The hand-off sets add timing models of mode ``shift`` and a clock
  insertion file at each corner (section 2.2).
- The partition has a touch-up stage after its closing ECO, and its views
  come from it. In run 27 it put one ``sg13g2_buf_4`` beside the SRAM pin
  ``u_bank1_low.u_macro/B_ADDR[4]``, whose slew the ECO's reroute had
  raised. The top's touch-up puts delay cells ahead of the 128 snapshot
  inputs and none ahead of a scan input (sections 6 and 8).
- The top's touch-up also keeps the partition's hold budget minimum at the
  data outputs (``req_*``, ``dat_*``, ``cfg_rdata``, ``cfg_ack``) in flat
  timing. In run 27 it put one budget cell ahead of the short loads of each
  of 318 partition output pins, 146 ``sg13g2_buf_1``, 142
  ``sg13g2_dlygate4sd1_1`` and 30 ``sg13g2_dlygate4sd2_1``, with 318 diodes
  beside them (section 10).

Both levels end in SIGNOFF PASS in run 27, with 29 checks passed for the
partition and 30 for the top. Sign-off with the release bars (``signoff run
... --release``) on the same build also ends in SIGNOFF PASS, with 30 checks
passed for the partition and 31 for the top. Flat timing of run 27 passes in
both modes at slow, typical and fast. The scan flush of all 20 chains, the
latency bench on the final netlists, the four-state reset check, the
floorplan and scan check (22 of 22) and the strict antenna probe on the top's
merged layout pass as well. Flat timing gives +0.390 ns of setup at slow and
+0.043 ns of hold at fast (run 23: +0.257 and +0.051 ns). On the throughput
workload at typical the block takes 102.41 mW (run 23: 101.72 mW), within the
goal of 104.9 mW. The figures of each level in sign-off run 27 are listed
below against those of release 1.1 (run 23).

==============================  ========  ==========  ========  ==========
Figure                          Top,      Partition,  Top,      Partition,
                                run 27    run 27      run 23    run 23
==============================  ========  ==========  ========  ==========
setup slack at slow, ns         +0.907    +0.390      +0.918    +0.257
hold slack at fast, ns          +0.043    +0.049      +0.051    +0.051
register spread at slow, ns     0.262     0.486       0.580     0.880
port register skew at slow, ns  0.137     0.168       0.356     0.232
clock pin slew at typical, ps   87        137         82        120
cell area, um2                  483,276   484,125     485,916   481,108
static IR drop                  0.418%    0.111%      0.426%    0.109%
==============================  ========  ==========  ========  ==========

Release 1.1 is commit 7d23515, built by run 23. It took power and area out
of release 1.0 through smaller clock tree buffers, snapshot trunks rooted
behind the first buffer of the top's tree and a configuration write data
port narrowed to bits 2:0. Its hand-off sets have no ``shift`` models and no
clock insertion files. Release 1.0 is commit 945ca1e, built by run 18, and
stays buildable from that commit.

2 Instance and views
====================

2.1 Instance
------------

The block is instantiated once as the module ``canary_tsa``, which has no
parameters. Its views describe it in R0. The chip connects the port groups
below, whose bits are listed in the Canary-TSA interface, section 2.

=================================================  ==========================================
Ports                                              Connected to
=================================================  ==========================================
``igN_data``, ``igN_valid``, ``igN_ready``         front-end deserializer N (N = 0 to 3)
``egN_data``, ``egN_valid``                        serializer N towards the event-building
                                                   farm, which has no backpressure
``snap_in``, ``snap_out``                          the monitor's snapshot bus, west and east
                                                   of the block (section 6)
``apb_*``, ``pclk``, ``presetn``                   the APB interconnect with its clock and
                                                   reset
``clk``, ``rst_n``                                 the core clock and core reset (sections 4
                                                   and 5)
``scan_in``, ``scan_out``, ``scan_en``             the tester's scan ports (section 8), with
                                                   ``scan_en`` held low in the application
``test_mode``                                      the tester, held low in the application
``VDD``, ``VSS``                                   the chip grid on TopMetal2 (section 7)
=================================================  ==========================================

2.2 Hand-off views
------------------

``make handoff`` writes the views of the top into
``build/canary_tsa/handoff`` and those of the partition into
``build/tsa_ingress/handoff``, each from the database that the level is
signed off on, ``9_touchup.odb`` with ``touchup.gds`` and the extraction
written beside it. Release 1.1's partition set came from ``8_eco.odb``,
before the partition had a touch-up stage. It starts no layout
stage. It stops when one of those files is missing, and when the timer warns
while it reads the constraints, because a name that matches nothing would
drop its constraint from the written files without a trace. The file
``checksums.md5`` is written last, once the whole set is there. The views are
listed below.

=====================  =================================  ===================================
View                   Top                                Partition
=====================  =================================  ===================================
layout                 ``canary_tsa.gds``, with the       ``tsa_ingress.gds``
                       four partitions merged in
abstract               ``canary_tsa.lef``                 ``tsa_ingress.lef``
func model, slow       ``canary_tsa_slow.lib``            ``tsa_ingress_slow.lib``
func model, typical    ``canary_tsa_typ.lib``             ``tsa_ingress_typ.lib``
func model, fast       ``canary_tsa_fast.lib``            ``tsa_ingress_fast.lib``
shift model, slow      ``canary_tsa_shift_slow.lib``      ``tsa_ingress_shift_slow.lib``
shift model, typical   ``canary_tsa_shift_typ.lib``       ``tsa_ingress_shift_typ.lib``
shift model, fast      ``canary_tsa_shift_fast.lib``      ``tsa_ingress_shift_fast.lib``
netlist                ``canary_tsa.v``                   ``tsa_ingress.v``
parasitics             ``canary_tsa_slow.spef``,          ``tsa_ingress_slow.spef``,
                       ``canary_tsa_typ.spef``,           ``tsa_ingress_typ.spef``,
                       ``canary_tsa_fast.spef``           ``tsa_ingress_fast.spef``
constraints            ``canary_tsa.func.sdc``,           ``tsa_ingress.func.sdc``,
                       ``canary_tsa.shift.sdc``           ``tsa_ingress.shift.sdc``
clock insertion        ``canary_tsa_CORNER_clock.txt``    ``tsa_ingress_CORNER_clock.txt``
=====================  =================================  ===================================

The clock insertion files give, at each corner, the register count and the
earliest, mean and latest register clock arrival behind the ``clk`` pin,
with the pin driven as the model assumes. The partition's abstract gives
each signal pin the gate area (``ANTENNAGATEAREA``) and diffusion area
(``ANTENNADIFFAREA``) on its net inside the partition. Every loaded input pin
(all but ``test_mode``) has a diode of its own within 15 um, joined on the
pin's layer, so the gates behind it do not depend on how the chip reaches
the pin. Run 27 placed 93 such diodes, the farthest 9.84 um from its pin. A
driver inside may reach an output pin only through a higher metal, so the
chip should place a diode beside each gate that a partition output drives,
as the top does.

The corners of the views are listed below. The SRAM macros of the kit have
no view at -40 C, so their -55 C view stands for the fast corner.

=======  ===================  ===============================================
Corner   Cells                Parasitics
=======  ===================  ===============================================
slow     1.08 V, 125 C        extraction with capacitance scaled by 1.12
typ      1.20 V, 25 C         extraction as made by OpenRCX with the kit rules
fast     1.32 V, -40 C        extraction with capacitance scaled by 0.88
=======  ===================  ===============================================

Each timing model is written in an OpenROAD session of its own at its
corner, on the extraction of that corner, with the committed constraints of
its mode. The models of mode ``func`` keep the names that the top's flow
reads, and those of mode ``shift`` carry the mode in their names. Every
model leaves the clock ports undriven (commit 84d10a0; the top's ``func``
models written from run 23's databases still counted a ``sg13g2_buf_4``
driver, 0.138 ns on ``clk`` and 0.094 ns on ``pclk`` at slow). The
partition's models take the clock slew that the top gives at its pin, 0.19,
0.13 and 0.09 ns at slow, typical and fast, as measured on release 1.1's
top. Run 27's top gives 0.164 to 0.168, 0.109 to 0.112 and 0.077 to
0.080 ns.

The partition's two models have the same arcs, and their values agree
within 0.3 ps at each corner in run 27's hand-off set. The kit's scan flops
keep their data checks whatever the scan enable, and ``scan_en`` and
``test_mode`` are held in each mode and have no arc in either model. The
top's ``shift`` models differ from its ``func`` models only in the checks of
``rst_n`` and ``presetn``, which reach the flops straight from their pins in
``shift``.

The constraints of each mode are the committed ones, read on
the routed database with its slow and fast extraction and written out again,
so they need no script of the project. Every port budget in them names the
register nearest the mean clock arrival at slow and fast as its
``-reference_pin``.

For chip-level timing the block is read as a macro by its timing model of
the mode. For flat timing the two netlists are linked under ``canary_tsa``,
the top's SPEF is read for the top and the partition's SPEF once for each of
``u_ingress0`` to ``u_ingress3`` (``read_spef -path``), with the SRAM Liberty
of the kit.
Flat timing of run 27 passes in both modes at slow, typical and fast. Its
worst setup slack (+0.390 ns, at slow) lies inside a partition, from an SRAM
output to its read capture register. Its worst hold slack (+0.043 ns, at
fast) lies on a scan path of the top strip from ``u_config`` into the
crossbar, and hold at slow and typical is +0.139 and +0.086 ns. The
partitions' data outputs, whose request bus into the matcher was the worst in
run 26 (+0.037 ns), have at least +0.082 ns. Flat timing references the
port budgets to the register nearest the mean of the whole design, which is
a partition register (section 10).

2.3 Checks of the hand-off set
------------------------------

The sets checked here are those that ``make signoff`` of run 27 wrote with
commit 741032e, and ``checksums.md5`` verifies at both levels. Each level was
timed in OpenSTA from the hand-off files alone: the netlist, the SPEF of the
corner, the written constraints of the mode, the kit Liberty of the corner
and the SRAM Liberty, and for the top the partition's hand-off timing model
of the same mode. One ``sta`` session for each level, mode and corner linked
the netlist, read the constraints and then the SPEF, and timed with on-chip
variation and with the recovery, removal and clock gating checks, as
sign-off does. Every driver that the SPEF leaves without parasitics has no
load: 313 in the partition and 255 at the top, which are spare cell outputs,
the SRAMs' unused read ports and ``apb_pwdata[31:3]``. The worst slacks are
compared below in ns with those of sign-off run 27, which reads the
committed constraints on the database. Setup includes the recovery checks
and the output paths, and hold the removal checks, as in sign-off's figures.

===========  =====  ======  ==========  ==========  ==========  ==========
Level        Mode   Corner  Setup,      Setup,      Hold,       Hold,
                            hand-off    sign-off    hand-off    sign-off
===========  =====  ======  ==========  ==========  ==========  ==========
top          func   slow    0.907       0.907       0.139       0.139
top          func   fast    3.441       3.444       0.043       0.043
top          shift  slow    3.422       3.422       0.139       0.139
top          shift  fast    6.796       6.796       0.043       0.043
partition    func   slow    0.390       0.390       0.156       0.156
partition    func   fast    1.712       1.709       0.049       0.049
partition    shift  slow    24.975      24.974      0.156       0.156
partition    shift  fast    26.586      26.583      0.049       0.049
===========  =====  ======  ==========  ==========  ==========  ==========

The differences of up to 0.003 ns come from the reference register. The
written constraints name one register for slow and fast together, while
sign-off picks the register nearest the mean at each corner. For ``clk`` the
top's written constraints refer to ``u_snapshot.snap_out[67]_reg`` and the
partition's to ``u_map_table.g_entry[22].entry[0]_reg``. Every path that
differs starts at an input port (``snap_in[93]`` for the top's setup at
fast, ``gnt_valid``, ``rst_n`` and ``scan_in[2]`` in the partition), whose
input delay counts from that register. With the registers that sign-off
picked at each corner put into a copy of the written constraints, the
hand-off files give the sign-off figure in every row to 0.1 ps. The
partition views that the top's flow and sign-off read
(``build/tsa_ingress/views``) hold the same GDS, netlist, abstract, ``func``
timing models and clock insertion files as the partition's hand-off set.

Sign-off times the top in both modes with the partition's ``func`` model,
which is the one that the top's flow reads. Timed with the partition's
``func`` models in place of its ``shift`` models, the top's ``shift``
figures above and below change by at most 0.04 ps. The partition's model
supplies the checks and the clock-to-output of the top's paths that end at
or start from a partition pin. The worst of these paths over the four
partitions are compared below in ns with sign-off run 27's worst for the
same pins, taken from its list of endpoint slacks.

=====  ======  =====  ==========  ==========  ==========  ==========
Mode   Corner  Check  Into,       Into,       From,       From,
                      hand-off    sign-off    hand-off    sign-off
=====  ======  =====  ==========  ==========  ==========  ==========
func   slow    setup  1.777       1.777       2.563       2.570
func   slow    hold   0.928       0.935       0.285       0.285
func   fast    setup  3.914       3.917       4.016       4.013
func   fast    hold   0.381       0.379       0.098       0.098
shift  slow    setup  5.267       5.267       27.368      27.375
shift  slow    hold   0.928       0.935       0.285       0.285
shift  fast    setup  8.262       8.262       28.821      28.818
shift  fast    hold   0.381       0.379       0.098       0.098
=====  ======  =====  ==========  ==========  ==========  ==========

Every path that differs, by up to 0.007 ns, starts or ends at a block port
(``ig3_data[28]``, ``scan_in[14]`` and ``scan_out[15]``) and counts from the
reference register as above. In mode ``func`` the worst setup into a
partition is the core reset from its last distribution stage to
``u_ingress1/rst_n`` at slow and ``scan_in[14]`` into ``u_ingress3`` at
fast, and the worst hold from a partition is the request bus into the
matcher. In mode ``shift`` the worst setup into a partition is the reset
from ``rst_n`` to ``u_ingress1``. In both modes the worst setup from a
partition runs from ``u_ingress3/scan_out[3]`` to the block's
``scan_out[15]``.

The hand-off rule of commit 7d23515 was seen to stop on two bad inputs, run
on run 23's top database outside its build folder. With the top's fast
extraction missing, the checksum step reported the missing file and no
session started. With ``tests/cases/handoff_unmatched_port.sdc``, which adds
an output delay on a port ``eg4_data`` that does not exist, in place of the
top's functional constraints, the first session that read them (the timing
model at slow) logged ``[WARNING STA-0366] port 'eg4_data' not found.`` and
the hand-off session ended with that line as its error, which stops ``make``
before ``checksums.md5`` is written.

The hand-off rule of commit 75dccb4 stops in the same way in mode ``shift``,
run on run 23's databases outside the build folder. With the same file made
to source the ``shift`` constraints of the top, and in a second run those of
the partition, in place of them, the level's ``func`` models were written,
and the first session that read the ``shift`` constraints (the ``shift``
model at slow) logged the same warning. The hand-off session ended with it
as its error, and ``checksums.md5`` was not written at either level.

3 Pins and port budgets
=======================

3.1 Pins
--------

Pins follow the data flow. Their sides, layers and positions in the abstract
of run 27, the same as in run 23, are listed below, in um from the lower left
corner of the die.

=======  ========================================  ==================  ==========================
Side     Pins                                      Layers              Position
=======  ========================================  ==================  ==========================
west     ``ig0_*``                                 Metal3              y 1,722.00 to 1,850.52
west     ``ig1_*``                                 Metal3              y 1,185.24 to 1,313.76
west     ``ig2_*``                                 Metal3              y 648.48 to 777.00
west     ``ig3_*``                                 Metal3              y 111.72 to 240.24
west     ``snap_in[63:0]``                         Metal3, Metal5      y 1,569.12 to 1,617.84
west     ``snap_in[127:64]``                       Metal3, Metal5      y 495.60 to 544.32
east     ``eg0_*``                                 Metal3              y 1,617.84 to 1,706.04
east     ``eg1_*``                                 Metal3              y 1,081.08 to 1,568.28
east     ``eg2_*``                                 Metal3              y 977.76 to 1,031.52
east     ``eg3_*``                                 Metal3              y 441.00 to 494.76
east     ``snap_out[63:0]``                        Metal3, Metal5      y 1,569.12 to 1,617.00
east     ``snap_out[127:64]``                      Metal3, Metal5      y 495.60 to 543.48
east     ``clk``, ``rst_n``                        Metal3              y 1,033.20 and 1,032.36
north    ``apb_*``, ``pclk``, ``presetn``          Metal2, Metal4      x 3,140.16 to 3,542.40
north    ``scan_in``, ``scan_out``, ``scan_en``,   Metal2              x 3,169.92 to 3,512.64
         ``test_mode``
=======  ========================================  ==================  ==========================

Partition N lies at the height of its ingress and egress pins. The snapshot
pins face the channels between partitions 0 and 1 (y 1,568.70 to 1,617.84)
and between partitions 2 and 3 (y 495.18 to 544.32). ``clk`` and ``rst_n``
sit at mid height, in the channel between partitions 1 and 2. The supply pins
are given in section 7. In the abstract of run 17 (release 1.0) the
``eg0_*`` pins reached y 1,717.80 and the scan pins spanned x 3,174.72 to
3,540.48, and every other range was the same as above.

Bits 31:3 of ``apb_pwdata`` have no load inside the block, because the 3-bit
map entries are the only writable registers. The pins stay on the port list
to keep the standard APB width. Since release 1.1 the APB side does not hold
these bits, and the partitions' configuration write data port is
``cfg_wdata[2:0]``.

3.2 Port budgets
----------------

The budgets are external delays against the mean clock arrival at the
block's registers (section 4). An input may change at the pin from the
minimum to the maximum after that edge. An output leaves the chip the
maximum before the next edge for its route and capture, and does not change
before the minimum. Every input is driven as by ``sg13g2_buf_4`` and every
output sees 20 fF. The budgets of mode ``func`` are listed below in ns.

======================================================================  =====  =========  =========
Ports                                                                   Clock  Input      Output
                                                                               max, min   max, min
======================================================================  =====  =========  =========
``igN_data``, ``igN_valid``                                             clk    3.5, 0.0
``igN_ready``                                                           clk               3.5, 0.0
``egN_data``, ``egN_valid``                                             clk               3.5, 0.0
``snap_in``                                                             clk    3.9, 0.0
``snap_out``                                                            clk               3.9, 0.0
``scan_in[18:0]``, ``scan_out[18:0]``                                   clk    3.5, 0.0   3.5, 0.0
``scan_in[19]``, ``scan_out[19]``                                       pclk   3.5, 0.0   3.5, 0.0
``apb_psel``, ``apb_penable``, ``apb_pwrite``                           pclk   10.0, 0.0
``apb_paddr``, ``apb_pwdata``                                           pclk   10.0, 0.0
``apb_prdata``, ``apb_pready``, ``apb_pslverr``                         pclk              10.0, 0.0
======================================================================  =====  =========  =========

In mode ``shift`` every input and output has 10.0 ns at most and 0.0 ns at
least, a quarter of the shift period. ``rst_n`` and ``presetn`` are
asynchronous, and the path from each pin to its synchronizer is bounded to
4.0 ns in ``func`` and 10.0 ns in ``shift`` without a removal check.
``scan_en`` and ``test_mode`` are static in each mode.

4 Clocks
========

The block has two clocks, which are asynchronous to each other.

=========  ================  ================  ===================================
Clock      Mode ``func``     Mode ``shift``    Registers
=========  ================  ================  ===================================
``clk``    8.695 ns,         40 ns, 25 MHz     partitions, matcher, crossbar,
           115 MHz                             egress units, snapshot stations,
                                               core side of the APB bridge
``pclk``   20 ns, 50 MHz     40 ns, 25 MHz     APB side of the bridge and its
                                               scan chain
=========  ================  ================  ===================================

4.1 Clock arrival
-----------------

The top's tree starts at the ``clk`` pin at mid height and runs up and down
the strip. The clock tree stage then balances the registers of the strip and
of the partitions together with their final buffers. Each partition clock
pin counts as a group whose registers arrive at the pin's time plus the mean
insertion of the partition's clock insertion file, and the aim is the mean
of all registers at slow (the Canary-TSA specification, section 15.1). The
snapshot stations are clocked from a buffered trunk along each snapshot
channel, which starts behind ``clkbuf_0_clk``, the first buffer of the tree,
and is balanced to the mean of the strip's registers at slow (section 15.2).
The mean arrival of the top's register groups, measured by
``scripts/clock_groups.sh`` on the sign-off extraction of run 27, is listed
below in ns after the ``clk`` pin. Stations ``low`` carry bits 63:0 and
``high`` bits 127:64, numbered by stage. The partitions' clock pins are not
counted as registers.

=================  =========  =========  =========  =========  ==========
Registers          Count      Slow,      Slow,      Typ,       Fast,
                              run 27     run 27,    run 27     run 27
                                         from all
=================  =========  =========  =========  =========  ==========
top strip          2,928      3.481      -0.002     2.172      1.463
station low 1      64         3.531      +0.048     2.193      1.466
station low 2      64         3.502      +0.019     2.177      1.460
station low 3      64         3.448      -0.035     2.145      1.445
station high 1     64         3.540      +0.056     2.203      1.479
station high 2     64         3.512      +0.028     2.188      1.474
station high 3     64         3.468      -0.015     2.163      1.463
all                3,312      3.483                 2.173      1.463
=================  =========  =========  =========  =========  ==========

Every station lies within 0.035 ns before and 0.056 ns after the mean at
slow, well within the 0.5 ns limit on port register skew, and the registers
of one station lie within 0.021 ns of each other.

The partitions' registers see the arrival at their clock pin plus the tree
inside the partition. The partition's clock insertion file of run 27 places
its 4,449 registers 2.208 to 2.693 ns behind the pin at slow, with a mean of
2.470 ns (1.548 ns at typ and 1.028 ns at fast). Its timing view gives an
early and a late clock tree path of 1.066 and 2.693 ns at slow, 0.690 and
1.684 ns at typ and 0.477 and 1.115 ns at fast. The arrival at each
partition pin and the mean arrival at its registers in run 27 are listed
below in ns after the ``clk`` pin.

===========  =========  =========  =========  =========  =========  =========
Partition    Pin,       Mean,      Pin,       Mean,      Pin,       Mean,
             slow,      slow,      typ,       typ,       fast,      fast,
             run 27     run 27     run 27     run 27     run 27     run 27
===========  =========  =========  =========  =========  =========  =========
u_ingress0   0.821      3.291      0.502      2.050      0.321      1.349
u_ingress1   0.822      3.292      0.503      2.051      0.322      1.350
u_ingress2   0.921      3.391      0.574      2.122      0.379      1.407
u_ingress3   0.923      3.393      0.576      2.124      0.380      1.408
===========  =========  =========  =========  =========  =========  =========

The partitions' means lie 0.09 to 0.19 ns ahead of the mean of the top's
registers at slow, 0.05 to 0.12 ns at typ and 0.05 to 0.11 ns at fast
(release 1.1: about 0.75 ns at slow). ``pclk`` reaches its 59 registers with
a mean arrival of 0.774 ns at slow, 0.483 ns at typ and 0.322 ns at fast
(sign-off run 27).

4.2 What the chip supplies
--------------------------

The chip drives ``clk`` and ``pclk`` with the periods above and a duty cycle
of 50%, which the constraints assume. Registers take data on the rising
edge. The block was closed with 0.3 ns of setup and 0.05 ns of hold
uncertainty on both clocks, which must cover the jitter of the supplied
clocks. The pins load the chip's clock driver with 67.4 fF (``clk``) and
45.0 fF (``pclk``) in the slow timing model of run 27.

Every port budget counts from the mean arrival at the block's registers, so
the chip's registers that exchange data with the block must be clocked at
that time. Sign-off run 27, which drives each clock pin by
``sg13g2_buf_4``, puts it 3.483 ns after the ``clk`` pin at slow, 2.173 ns
at typ and 1.463 ns at fast, and 0.774, 0.483 and 0.322 ns after the
``pclk`` pin. The clock insertion files leave the pin undriven, as the
timing models do, and give 3.334, 2.088 and 1.416 ns for ``clk``.

The clock tree path arcs of ``clk`` in the timing models of run 27 do not
give this mean. The rising ``max_clock_tree_path`` is 0.777 ns at slow,
which is the arrival at the latest partition clock pin, without the
registers of the top or those behind the pin. At typ and fast it is 2.179
and 1.503 ns, the latest register of the clock insertion file, and the
falling one at slow and typ (3.636 and 2.327 ns) counts the top's registers
too. In run 26 the rising one stopped at the partition pins at typ as well.
The ``min_clock_tree_path`` (0.675, 0.419 and 0.275 ns) is the earliest
partition pin. A chip tree that balanced the block to its rising
``max_clock_tree_path`` at slow would clock the chip's registers about
2.5 ns ahead of the block's mean. The chip should take the block's clock
insertion from the clock insertion file (section 10).

5 Resets
========

Each domain has its own active-low reset pin, asserted asynchronously for any
time of 5 ns or more, and released through a two-stage synchronizer
``tsa_reset_sync`` in the top strip. Assertion needs no clock, but the release
needs the clock of its domain running. The sequence of each domain is listed
below.

=========  ===========  ==============================================================
Domain     Reset        Sequence
=========  ===========  ==============================================================
core       ``rst_n``    Behind the synchronizer two distribution stages drive each
                        partition and the top logic, so all of them leave reset on
                        the same edge, the fourth after the first edge that samples
                        ``rst_n`` high at the pin (4 on the RTL and on the final
                        netlists, run 27). ``igN_ready`` rises on that edge, so a
                        word is first taken on the fifth.
                        Every map entry is then invalid, so the map tables must be
                        written before traffic is stored. The core side of the APB
                        bridge arms once the APB side has seen it unarmed and the
                        APB request has been low for 12 ``clk`` edges. The APB
                        side sees it armed at most 14 running ``pclk`` cycles
                        after the release, and transfers end with PSLVERR until
                        then. ``pclk`` must run at 50 MHz while ``rst_n`` can
                        change (interface, section 2).
APB        ``presetn``  ``apb_pready`` is low during the reset. After the release
                        the APB side arms once it samples the acknowledge low, and
                        the first transfer may wait up to 16 wait states.
=========  ===========  ==============================================================

At power-up both resets are held asserted until both clocks run, and are then
released in either order. Software then reads until a transfer ends without
PSLVERR, for example the ID register at 0x000, and writes the map tables
through the broadcast range, which writes all four on one edge. The two resets
also act alone, in mid-traffic. A core reset alone empties queues, tables and
matcher, holds ``igN_ready`` and ``egN_valid`` low, loses the fragment in
flight at each ingress and cuts the one at each egress, and ends APB transfers
with PSLVERR and no effect. The snapshot bus keeps its three-cycle flow. An
APB reset alone holds PREADY low and leaves traffic running. The outcome of
each reset for a transfer in flight is given in the Canary-TSA specification,
section 16, and what each reset does at the ports in the Canary-TSA interface,
section 10.

6 Snapshot bus
==============

The 128-bit snapshot bus of the monitor passes through the block from
``snap_in`` on the west edge to ``snap_out`` on the east edge in three
register stages on ``clk``, placed at about 1/4, 1/2 and 3/4 of the width.
Bits 63:0 run in the channel between partitions 0 and 1 and bits 127:64 in
the channel between partitions 2 and 3, on Metal3 and Metal5 (the
Canary-TSA specification, section 7).

A word sampled at ``snap_in`` on rising edge n is held by stage 1 after edge
n, stage 2 after n + 1 and stage 3, which drives ``snap_out``, after n + 2.
The monitor's receiver samples it on edge n + 3, three cycles edge to edge.
The stages have no functional reset, so every word leaves three cycles after
it entered, through a core reset too. The latency testbench measured 3 at
every edge on the RTL and on the final netlists of run 27. Both ports have
3.9 ns in and out against the mean clock arrival (section 3.2), and setup
and hold at these ports pass at every corner in sign-off run 27. The
touch-up puts a ``sg13g2_dlygate4sd3_1`` right behind each ``snap_in`` pin,
which keeps the first stage's hold in flat timing (section 10). In the final
netlist of run 27 it drives a hold cell of the top's repair on 120 of the
bits and the input buffer on the other 8.

7 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, at 1.20 V nominal. The
top grid runs TopMetal2 straps 8 um wide on a 60 um pitch west to east across
the whole die, alternating ``VSS`` (y = 13.78 + 60k um) and ``VDD``
(y = 43.78 + 60k um), 35 of each (k = 0 to 34). They join the TopMetal1 grid
of each partition and come down to the rails of the strip and the channels
through TopMetal1 stripes. The abstract has a pin at both ends of every
strap, on the west and east die edges, where the chip connects its grid.

Static IR drop was analysed from ideal sources at the feed points of the
sign-off configurations. For the top these are both ends of every strap
(x = 4.00 and 3,540.32 um), 70 points for ``VDD`` and 70 for ``VSS``. A
further ``VSS`` strap in the channel between partitions 2 and 3 (y = 510.00
um) runs from x = 11.70 to 3,173.90 um, reaches neither die edge and is not
fed (commit 6505b55). The partition is fed where the straps cross its
TopMetal1 pins. The 3% limit of the specification is shared between the
levels, since their drops add, and the drop in the chip's grid up to the feed
points comes on top. The shares and measured drops are listed below.

===========  ======  ======================================  ==========================
Level        Share   Measured from                           Worst drop
===========  ======  ======================================  ==========================
partition    1.5%    its TopMetal1 pins under the straps     0.111% (1.33 mV, ``VDD``),
                                                             run 27
top          1.5%    both ends of every TopMetal2 strap      0.418% (5.02 mV, ``VSS``),
                                                             run 27
===========  ======  ======================================  ==========================

The worst drop of the top lies at a pad buffer of a snapshot clock trunk in
the channel between partitions 2 and 3 (x = 1,792.28 um, y = 518.16 um),
beside the strap that is not fed. The worst ``VDD`` drop of the top is
0.327% (3.93 mV). The two levels together use 0.53% of the 3%. On the
throughput workload sign-off run 27 gives 102.41 mW for the block, of which
71.60 mW are the four partitions at 17.90 mW each and 30.80 mW the top's own
cells.

8 Scan
======

Every flip-flop is a scan flop, and no chain mixes the two clocks. The chains
and their lengths, as traced through the final databases of run 27, are
listed below.

===========  =====  ======  ============================  ==============================
Chains       Count  Clock   Ports                         Length
===========  =====  ======  ============================  ==============================
partition p  4      clk     ``scan_in[4p+3:4p]``,         1,112, 1,112, 1,112 and 1,113
                            ``scan_out[4p+3:4p]``
top          3      clk     ``scan_in[18:16]``,           1,104, 1,104 and 1,104
                            ``scan_out[18:16]``
top          1      pclk    ``scan_in[19]``,              59
                            ``scan_out[19]``
===========  =====  ======  ============================  ==============================

In mode ``shift`` both clocks run at 25 MHz with ``scan_en`` and
``test_mode`` at 1. ``scan_en`` also forces every clock gate open.
``test_mode`` bypasses both reset synchronizers and the distribution stages,
so ``rst_n`` and ``presetn`` reach every flop from their pins and must be
held high while shifting. Capture is timed in mode ``func`` with ``scan_en``
at 0. The scan shift simulation (``tests/scan/run.sh``) flushed random
patterns, zeros included, through all 20 chains of the final databases of run
27 and passed. The Canary-TSA specification, section 17, gives the test
structure.

In release 1.2 the touch-up puts no delay cell ahead of a scan input, since
the partitions now clock near the top's mean. In the final netlist of run 27
the top's hold repair leaves one ``sg13g2_dlygate4sd3_1`` ahead of the input
buffer of each of ``scan_in[18:16]``, and the other scan inputs have none.

9 Spare cells
=============

Both levels carry groups of spare cells for metal-only changes. Every
instance is named ``spare_REGION_GROUP_CELL`` (for example
``spare_framer_1_mux0``), where ``CELL`` is one of ``inv0``, ``inv1``,
``inv2`` (``sg13g2_inv_2``), ``nand0``, ``nand1``, ``nor0``, ``nor1``,
``mux0``, ``flop0``, ``tiehigh`` and ``tielow``. The tie nets are
``spare_REGION_GROUP_high`` and ``spare_REGION_GROUP_low``. In the block the
partition's spares appear under each of ``u_ingress0`` to ``u_ingress3``.
The place stage lists each group with its position in
``reports/spares.txt``, in core coordinates.

The groups of the partition are listed below by unit, at placement in run
27, in core coordinates of the partition.

=============================  ======  ==========================================
Unit                           Groups  Positions (x, y), um
=============================  ======  ==========================================
``u_receive``                  2       (45, 105), (166, 87)
``u_framer``                   3       (136, 337), (597, 204), (810, 157)
``u_map_table``                2       (289, 129), (437, 178)
``u_request``                  1       (1,921, 177)
``u_queue_write``              3       (590, 222), (2,105, 199), (2,447, 197)
``u_burst_read``               2       (1,540, 224), (3,004, 336)
``u_config``                   2       (2,914, 229), (3,041, 305)
``g_descriptors[0]``           2       (1,198, 134), (1,458, 5)
``g_descriptors[1]``           2       (660, 66), (939, 160)
``g_descriptors[2]``           2       (2,058, 23), (2,761, 120)
``g_descriptors[3]``           2       (1,743, 93), (2,331, 84)
=============================  ======  ==========================================

The groups of the top strip are listed below, at placement in run 27, in
core coordinates of the top.

=============================  ======  ==========================================
Unit                           Groups  Positions (x, y), um
=============================  ======  ==========================================
``u_matcher``                  14      (3,207, 346), (3,181, 379), (3,219, 421),
                                       (3,513, 486), (3,306, 582), (3,152, 628),
                                       (3,142, 675), (3,458, 759), (3,381, 925),
                                       (3,303, 984), (3,222, 1,027),
                                       (3,350, 1,061), (3,478, 1,095),
                                       (3,275, 1,158)
``u_crossbar``                 3       (3,173, 256), (3,159, 1,260),
                                       (3,176, 1,691)
``u_egress0``                  2       (3,265, 1,571), (3,512, 1,650)
``u_egress1``                  2       (3,363, 1,279), (3,481, 1,507)
``u_egress2``                  2       (3,459, 1,157), (3,468, 1,351)
``u_egress3``                  2       (3,196, 258), (3,253, 316)
``u_config``                   3       (3,328, 1,758), (3,170, 1,820),
                                       (3,294, 1,888)
=============================  ======  ==========================================

A metal-only change takes the nearest group to the logic that it changes.
Each spare input that the change uses is cut from its tie net and wired to
the new driver, and the spare output is wired to its loads. Base layers stay
as they are. The uses are listed below.

==========================  ======================  ==========================================
Change                      Cells                   Wiring
==========================  ======================  ==========================================
Invert or buffer a net      ``inv0`` to ``inv2``    one inverter, or two in series for a
                                                    buffer, with ``inv2`` for a larger load
AND, OR and their inverses  ``nand0``, ``nand1``,   NAND and NOR with an inverter on the
                                                    output or the inputs
                            ``nor0``, ``nor1``
Select between two nets     ``mux0``                ``A0``, ``A1`` and ``S`` from the new nets
Add a register stage        ``flop0``               ``D`` from the new net, ``Q`` to the
                                                    loads, ``RESET_B`` from the unit's reset
                                                    net where the stage needs a reset
Hold a pin at a constant    ``tiehigh``,            free after the group's last tied input is
                                                    moved, or shared by another load
                            ``tielow``
==========================  ======================  ==========================================

The spare flop is already clocked, balanced in the tree and on a scan chain,
so a change that uses it keeps the chains and the clock tree as they are.
Its ``Q`` keeps driving the next flop's ``SCD`` beside its new loads. A
change that uses a gate moves its inputs off the tie nets, and a tie cell
left with no input can stay in place.

10 Known limits
===============

The limits of this release are listed below.

- The ``snap_in`` inputs keep hold in flat timing through their touch-up
  delay cells. Flat timing takes as the reference of the port budgets the
  register nearest the mean of the whole design, which is a partition
  register. In run 27 the partitions' registers clock 0.09 to 0.19 ns ahead
  of the top's mean at slow. Run 24, with about the same offset, put flat
  hold at fast without the cells at about +0.005 ns (an estimate).
- The partition's ``ig_data`` and ``ig_valid`` use -0.041 ns of their hold
  budget at fast in run 27's flat timing, beyond the minimum of 0.0 ns, with
  +0.244 ns of slack, in modes ``func`` and ``shift``. Their copies in
  ``u_ingress2`` and ``u_ingress3`` cannot take a delay cell within the
  setup maximum of 4.0 ns. The data outputs, which used -0.084 ns in run 26,
  use +0.006 ns behind the touch-up's budget cells. The Canary-TSA
  specification, section 14, explains why the minimum stays.
- The rising ``max_clock_tree_path`` of ``clk`` in the top's timing models
  of run 27 stops at the partition clock pins at slow (section 4.2). The
  cause in the model writer has not been found.
- The testbench cannot watch the SRAM same-word rule or the depth of the
  egress header FIFO on the netlists. The reference model and the assertion
  bench on the RTL check both.
- Sign-off run 27 of the top leaves two surviving mutants, bit 23 of an
  event counter, which only the long counter run
  (``tests/long_counter/run.sh``) reaches, and a reservation count bit that
  cannot show once the count stops at 8. The partition's sign-off run 27
  leaves none.
- The closing ECO reroutes every net that it touches, which moves hold by up
  to 0.07 ns on neighbouring paths (runs 13 and 14) and can raise a slew. The
  touch-up stage of each level mends a few misses with one cell each. In run
  27 the top's found none, and the partition's mended one SRAM address slew.
- ``scan_out`` of chain 16 is unknown after reset, because it ends on a
  register without a functional reset.
