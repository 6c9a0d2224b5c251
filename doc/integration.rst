Caddisfly-DMVR integration
==========================

``dmvr`` is a flat hardened block in ASAP7 that runs at 1.1 GHz and holds 14
SRAM macros. It comes in two outlines built from one netlist: revision A,
and revision B with a 9.180 um strip removed along the north edge. This page
gives what you need to place the block in the top, connect its pins and
supplies, balance your clock trees with the block's tree, and time its
ports.

Each figure below names the run that produced it. Runs r24 (revision A)
and r25 (revision B) are the current RTL (commit 003b122) routed in
detail, repaired by the ECO stage's two rounds and the Vt swap stage,
extracted with sign-off's via resistance and taken to GDS. On their final
databases both revisions pass sign-off and the project's own checks
(SIGNOFF PASS for each, with the ``frozen`` check against revision A's
routed database). Run r11 is an earlier routed database of revision A,
run r10 revision B taken to global routing, and run r16 revision B after
its clock tree. The RTL changes since those runs moved no port, pin,
outline or budget, so their pin, outline and layer figures hold for the
current RTL. Figures that are still missing are shown as not yet measured.

Outlines
--------

The origin is the south-west corner of the die. Both revisions have the same
width and the same 1.080 um margin between the die and the core on each
side.

========  ==========================  ==========================  =========  =====
Revision  Die box (um)                Core box (um)               Die um2    Run
========  ==========================  ==========================  =========  =====
A         (0, 0) (257.580, 185.220)   (1.080, 1.080)              47,709     r11
                                      (256.500, 184.140)
B         (0, 0) (257.580, 176.040)   (1.080, 1.080)              45,344     r10
                                      (256.500, 174.960)
========  ==========================  ==========================  =========  =====

The core is 255.420 x 183.060 um in revision A and 255.420 x 173.880 um in
revision B. From revision A (run r11) to revision B (run r10), the north
macro row moves 9.168 um south with the north edge, and the two
refined-vector macros in the centre band move 4.6 um south. The south macro
row stays where it is. The cells are placed anew in each revision.

Pins
----

The block has 1,380 signal pins. Each one is a rectangle on the die edge,
reaching into the die. Pins on M4 and M5 are 0.024 um wide and 0.192 um
deep, and pins on M6 and M7 are 0.032 um wide and 0.256 um deep. Within each
group of the table below, consecutive pins alternate between the group's
two layers.

The full list is in the pin map of the hand-off,
``build/handoff/dmvr_<rev>/dmvr_pins.txt``, which ``make handoff`` copies
from the flow. It has one line per pin, giving the name, the layer, and the
x and y of the pin's centre in um. The table below summarizes it by edge,
from run r11 for revision A and run r10 for revision B, which agree apart
from the y of the north pins. The pitch is the mean, that is the span
divided by the number of gaps between pins, all layers together. The pitch
per layer is twice that.

=====  ==============================  =====  ========  =====  =================
Edge   Ports                           Pins   Layers    Pitch  Span (um)
=====  ==============================  =====  ========  =====  =================
West   ``ref_``                        466    M4, M6    0.163  y 50.064 to 126.012
East   ``win_``                        562    M4, M6    0.135  y 50.064 to 126.012
South  ``cmd_``                        98     M5, M7    0.752  x 33.804 to 106.768
South  ``rst_n``                       1      M5               x 108.780
South  ``scan_en``, ``scan_mode``,     18     M5, M7    1.000  x 109.776 to 126.780
       ``scan_in``
South  ``clk``                         1      M7               x 128.784
South  ``hclk``                        1      M7               x 130.768
South  ``scan_out``                    16     M5, M7    1.001  x 132.780 to 147.792
South  ``hresetn``                     1      M5               x 148.812
South  ``ahb_``                        86     M5, M7    0.859  x 150.780 to 223.760
North  ``tmv_``                        130    M5, M7    0.543  x 119.532 to 189.520
=====  ==============================  =====  ========  =====  =================

Adjacent gaps vary around the mean. The closest same-layer neighbours are
0.288 um (M4) and 0.320 um (M6) apart on the west edge, 0.240 um (M4) and
0.256 um (M6) on the east edge, 1.056 um (M5) and 1.024 um (M7) on the north
edge, and 1.488 um (M5) and 1.472 um (M7) on the south edge. The kit's track
pitches are 0.048 um on M4 and M5 and 0.064 um on M6 and M7.

Bits are in the following order. On the west edge, from north to south, are
``ref_data[0]`` to ``[231]`` (list 0), then ``ref_valid``, ``ref_ready``,
and ``ref_data[232]`` to ``[463]`` (list 1). On the east edge, from north to
south, are ``win_data[0]`` to ``[231]``, then ``win_valid``, ``win_ready``,
``win_mv[0]`` to ``[95]``, and ``win_data[232]`` to ``[463]``. On the south
and north edges the groups run from west to east in the order of the table,
and each bus starts with bit 0 at its west end.

Revision B keeps all 466 west, 562 east and 222 south pins at the same
coordinates as revision A. Its 130 north pins keep their x coordinates and
their order, and lie on the new edge, 9.180 um lower.

========  =====================  =====================  =====
Revision  North pin centres, M5  North pin centres, M7  Run
========  =====================  =====================  =====
A         y 185.124              y 185.092              r11
B         y 175.944              y 175.912              r10
========  =====================  =====================  =====

Layers and keep-outs
--------------------

Within its die, the block uses all metal layers. Signals are routed on M1
to M7, and power is on M8 and M9, with straps and rails on the lower layers
as well.

=====  =========================================  ==========================
Layer  Use in the block                           Signal wire, run r11 (um)
=====  =========================================  ==========================
M1     Cell pins, rails                           0
M2     Signals, rails                             179,447
M3     Signals                                    224,896
M4     Signals, west and east pins, macro pins    230,738
M5     Signals, south and north pins, supply      83,233
       straps in the centre band and over the
       macros
M6     Signals, west and east pins, supply        184,780
       straps in the centre band
M7     Signals, south and north pins, clock       17,697
       trunk, supply straps at 14.4 um
M8     Supply straps at 20 um                     0
M9     Supply straps at 20 um, the supply pins    0
=====  =========================================  ==========================

The M7 supply straps belong to the current grid (0.544 um wide, 14.4 um
pitch), which feeds the centre band's M6 straps from M8. Run r11 was built
with the previous grid, which had no M7 straps.

The abstract LEF declares an obstruction over the whole die on each metal
layer from M1 to M9, and on the Vt implant layers. In the top, you must not
place cells or route wires inside the outline of the block on any layer.
Reach each signal pin from outside the die edge, on the layer of the pin.
Connect the supplies only on the M9 pin shapes described below.

Supplies
--------

The supply pins are the block's M9 straps, ``VDD`` and ``VSS``. They run
north to south with the same x coordinates in both revisions. Each ``VSS``
strap lies 0.4 um west of a ``VDD`` strap.

=====  ======  =====  =====  ======================  ======================
Net    Straps  Width  Pitch  Centres, x (um)         Extent, y (um)
               (um)   (um)
=====  ======  =====  =====  ======================  ======================
VDD    13      1.6    20.0   8.08 + 20k, k = 0..12   1.071 to 184.149 (A),
                                                     1.071 to 174.969 (B)
VSS    13      1.6    20.0   6.08 + 20k, k = 0..12   as for VDD
=====  ======  =====  =====  ======================  ======================

The strap figures come from run r11's routed database (revision A) and run
r10's global-route database (revision B). The current grid keeps the
same M8 and M9 straps.

The drop of the block is computed with all 26 straps held at the rail.
Connect each strap, onto the strap itself, at points spread along its
length. You can connect from above through V9, or with M9 of the top
placed exactly over the strap. The obstruction leaves no other M9 area over
the die.

The budget for static drop is 2.5% per rail, shared between the block and
the top. The table gives the share that the block takes itself, from the
static analysis of sign-off at the power of each run's workload (TT:
102.76 mW in run r11, 104.3 mW in run r24, 104.2 mW in run r25), with
ideal supplies on the M9 straps.

==============================  ================  ===============  ===============  ==========
Grid                            Database          VDD              VSS              Status
==============================  ================  ===============  ===============  ==========
Previous, without M7 straps     r11, routed       14.51%           5.96%            r11 result
                                                  (101.5 mV)       (41.7 mV)
Current, M7 straps at 14.4 um   r11's placement   1.22%            1.33%            estimate
                                                  (8.54 mV)        (9.30 mV)
Current, revision A routed      r24, routed       1.22%            1.30%            r24 result
                                                  (8.53 mV)        (9.11 mV)
Current, revision B routed      r25, routed       1.31%            1.35%            r25 result
                                                  (9.18 mV)        (9.48 mV)
==============================  ================  ===============  ===============  ==========

On revision A's routed database (run r24, 104.3 mW at TT) the current
grid drops 1.22% on ``VDD`` and 1.30% on ``VSS``, as the estimate on run
r11's placement gave, and on revision B's (run r25, 104.2 mW) 1.31% and
1.35%. The figures rest on the estimated macro power (see Estimates). Up
to the straps, the top may drop 1.28% on ``VDD`` and 1.20% on ``VSS`` with
revision A, and 1.19% and 1.15% with revision B, that is about 8.3 mV and
8.0 mV of the 17.5 mV that 2.5% gives at TT. The drop of the previous grid
was worst in the gaps between the macro pairs, north and south of the
centre band.
On the current grid, the worst point of both rails is at a refined-vector
macro in the centre band (``u_rvbuf_l1`` at x 172.9, y 81.5 um in
revision A, run r24). In revision B (run r25) it is the same macro for
``VDD`` and ``u_rvbuf_l0`` for ``VSS``.

Clocks
------

``clk`` and ``hclk`` enter on M7 at the south centre. The tree is the same
in ``func`` and ``shift``, and both modes give the same figures. The table
lists the latest and earliest arrival, from the clock pin, at any register
or macro clock pin, and the skew between the two. The mean arrival at the
registers is the reference for the port budgets. Revisions A (run r24)
and B (run r25) are on the extracted parasitics of their final databases. Run
r16's rows are revision B on the placement parasitics after its clock tree,
for comparison.

==========  ======  ========  ========  ========  ==========  ========  ==========
Revision    Corner  clk       clk       clk       clk mean    hclk      hclk mean
                    latest    earliest  skew      at          latest    at
                                                  registers             registers
==========  ======  ========  ========  ========  ==========  ========  ==========
A, r24      SS      331.5     258.5     73.0      288.8       73.8      72.7
A, r24      TT      270.7     203.0     67.8      227.0       54.4      53.3
A, r24      FF      239.7     174.3     65.4      194.8       44.6      43.6
A, r11      SS      331.7     244.5     87.2      275.0       71.6      65.2
A, r11      TT      265.9     197.5     68.5      217.6       52.9      48.2
A, r11      FF      232.0     173.8     58.2      187.8       43.3      39.5
B, r16      SS      334.1     278.1     56.0      not yet     80.1      not yet
                                                  measured              measured
B, r16      TT      271.6     217.2     54.4      not yet     59.1      not yet
                                                  measured              measured
B, r16      FF      239.5     185.3     54.1      not yet     48.3      not yet
                                                  measured              measured
B, r25      SS      321.3     244.5     76.8      274.7       70.7      69.5
B, r25      TT      260.8     187.8     73.1      213.3       52.1      51.0
B, r25      FF      229.8     158.1     71.7      181.1       42.7      41.7
==========  ======  ========  ========  ========  ==========  ========  ==========

All figures are in ps. The means are taken over the register clock pins
without the 14 macro clock pins (11,865 registers on ``clk``, 57 on
``hclk``), by ``scripts/clock_tree.tcl`` on the final databases of runs
r24 and r25.

The limits are 350 ps for insertion and 80 ps for skew at each corner.
Both revisions meet both limits at every corner, revision B with 3.2 ps
of skew margin at SS. The two revisions' ``clk`` means differ by 14.1 ps
at SS and 13.7 ps at TT and FF, revision B's being the earlier, so balance
your trees to the revision that the top holds.

The port budgets assume that the reference cache and motion compensation
clock their port registers at the block's mean arrival. Balance their trees
so that their mean matches the mean in the table, measured from the block's
``clk`` pin, at each corner. Sign-off's port skew check takes the 3,481
``clk`` registers on port paths against their own mean, which at SS lies
20.7 ps (revision A) and 19.8 ps (revision B) before the mean of all
registers in the table. In run r24 these registers clock within 23.1 ps
of their mean at SS, 19.5 ps at TT and 17.7 ps at FF, and in run r25
within 24.9, 21.2 and 19.2 ps. The limit is 45.5 ps (5% of the period).

Hold
~~~~

The block times hold at its ports with a minimum outside delay of 0 from the
mean arrival and 8 ps of hold uncertainty. On this kit, a flat run reads
hold 4 to 6 ps worse inside a block than a run of the block alone. Keep a
hold margin of at least 6 ps on each path into the block, so that no input
changes earlier than 6 ps after the block's mean arrival at any corner.
Expect the hold slacks of the block to read up to 6 ps lower in a flat run.

Revision A, run r24, on its final database:

=======  ======  ================  =============================================
Mode     Corner  Worst hold, r24   Path
=======  ======  ================  =============================================
both     SS      +23.7 ps          sequencer's vertical phase register to the
                                   scan input of a list 1 interpolator register
both     TT      +14.7 ps          the same path
both     FF      +10.0 ps          SAD array difference register to the scan
                                   input of a group sum register
outputs  SS      +89.1 ps          ``win_mv[4]``, minimum output delay 0
outputs  TT      +60.8 ps          ``win_mv[4]``
outputs  FF      +40.1 ps          ``win_mv[91]``
=======  ======  ================  =============================================

Revision B, run r25, on its final database:

=======  ======  ================  =============================================
Mode     Corner  Worst hold, r25   Path
=======  ======  ================  =============================================
both     SS      +25.9 ps          command queue to the scan input of a
                                   sequencer search command register
both     TT      +16.2 ps          the same path
both     FF      +10.0 ps          inside the read-out FIFO of list 1, into a
                                   scan input
outputs  SS      +90.2 ps          ``win_mv[9]``, minimum output delay 0
outputs  TT      +59.7 ps          ``win_mv[9]``
outputs  FF      +40.9 ps          ``win_mv[9]``
=======  ======  ================  =============================================

Every worst hold slack inside the block is at least 10.0 ps, above the
6 ps by which a flat run can read lower, so a flat run of a top with
either revision keeps a positive hold slack inside the block. The ECO
stage's second round repairs hold to 10 ps on the routed database.

Port budgets
------------

Every port is registered inside the block. The outside budget is the
maximum input or output delay of the constraints, counted from the mean
clock arrival at the block's registers. The neighbour's path must fit
within it. The inside budget is the period less 25 ps of uncertainty and
the outside budget. The minimum delay is 0 on all ports. Each input is
driven by a ``BUFx4_ASAP7_75t_R``, and each output drives 4 fF.

========================  ============================================  ======  ========  ========
Interface                 Ports                                         Clock   Outside   Inside
                                                                                ps        ps
========================  ============================================  ======  ========  ========
Commands                  ``cmd_valid``, ``cmd_data`` in,               clk     455       429
                          ``cmd_ready`` out
Reference rows            ``ref_valid``, ``ref_data`` in,               clk     410       474
                          ``ref_ready`` out
Window rows               ``win_ready`` in, ``win_valid``,              clk     365       519
                          ``win_data``, ``win_mv`` out
Refined vectors           ``tmv_ready`` in, ``tmv_valid``,              clk     455       429
                          ``tmv_data`` out
AHB-Lite                  ``ahb_`` inputs and ``hresetn`` in,           hclk    1250      1225
                          ``ahb_hreadyout``, ``ahb_hrdata``,
                          ``ahb_hresp`` out
========================  ============================================  ======  ========  ========

Some ports are constrained differently:

- In ``func``, ``rst_n`` is asynchronous and reaches only the first stage of
  the core reset synchronizer. It is bounded to 909 ps from the pin and has
  no hold check.
- ``hresetn`` into the ``clk`` domain is bounded to 2500 ps from its
  launching ``hclk`` edge.
- In ``func``, ``scan_en`` and ``scan_mode`` must be held at 0. ``scan_in``
  and ``scan_out`` are bounded to one period of their chain's clock (909 or
  2500 ps) and keep their hold checks.
- In ``shift``, both clocks run at 10 ns, and all ports, ``rst_n`` included,
  have 3000 ps outside against their clock.

The derivation of these budgets is in Caddisfly-DMVR plan, Timing budgets.

Resets
------

===========  ======  ==============================  ================================
Reset        Active  Minimum length                  Clock
===========  ======  ==============================  ================================
``rst_n``    low     32 ``clk`` cycles               asynchronous at the pin
``hresetn``  low     8 ``hclk`` cycles (20 ns)       released on an ``hclk`` edge
===========  ======  ==============================  ================================

Both clocks must run during either reset. Your reset network must also meet
the integration rule for ``rst_n``, which concerns the command and window
streams that the neighbours send to this block. That rule, and how the block
behaves during and after each reset, are given in Caddisfly-DMVR interface,
Resets (Core reset, Fabric reset, Both resets).

Scan
----

The block has 16 scan chains, with 11,919 flops in all. All flops are scan
flops except the three of the core reset synchronizer. Shift both clocks at
10 ns with ``scan_en`` and ``scan_mode`` at 1. ``scan_mode`` bypasses the
core reset synchronizer, so ``rst_n`` drives the core domain directly. Each
flop drives the next flop's SI from its QN output, so each position inverts
the shifted bit. Both revisions are built from the same scan netlist. Chain
n runs from ``scan_in[n]`` to ``scan_out[n]``. The lengths below are those
of run r16's scan netlist, which both revisions share. The final
databases of runs r24 and r25 hold the same 11,919 flops in their chains.

==============================  ========  =====
Chains                          Clock     Flops
==============================  ========  =====
0, 1, 3 to 7, 9 to 12, 14       ``clk``   791
2, 8, 13                        ``clk``   790
15                              ``hclk``  57
==============================  ========  =====

Every scan input has a port buffer, inserted after the chains are
stitched (sign-off's electrical check, runs r24 and r25).

Power
-----

Run r24 gives 104.3 mW at TT in ``func`` for revision A, over the fully
searched 16x16 set of the sign-off workload, with ``clk`` at 909 ps and
``hclk`` at 2.5 ns. Glitch power is not counted. The table gives run r11's parts, which total 102.76 mW.

===================  ========
Part, run r11        mW
===================  ========
Macros (estimate)    59.72
Combinational        24.24
Sequential           12.24
Clock                6.55
Total                102.76
===================  ========

Of run r11's total, 1.86 mW is leakage. Revision B takes 104.2 mW over
the same set (run r25).

Estimates
---------

The SRAM macros have only a typical view. All corners use it, with 10%
on its delays and checks. The following figures rest on that view and are
estimates:

- the macros' power of 59.72 mW, which is what their Liberty states plus
  the planned 1.2 mW for each 64x256 macro and 0.5 mW for each 128x64
  macro, and with it the total of 102.76 mW.
- the static drop of both grids, which is computed at that power.
- the timing of each path that starts or ends at a macro, at all corners.
- the clock figures at the 14 macro clock pins, including revision A's
  earliest pin at SS, whose load comes from the typical view.

Hand-off views
--------------

``make handoff REV=a`` and ``make handoff REV=b`` write one revision's views
to ``build/handoff/dmvr_a`` and ``build/handoff/dmvr_b``.

=========================  ==============================================================
File                       Contents
=========================  ==============================================================
``dmvr.gds``               The final GDS
``dmvr.lef``               Abstract LEF with the pins, the M9 supply straps and an
                           obstruction over the die on each layer that the block uses
``dmvr_slow.lib``,         Timing model per corner (SS, TT, FF). Each one is written in a
``dmvr_typical.lib``,      separate session with one corner loaded, because with several
``dmvr_fast.lib``          corners loaded all models take the slow clock-to-output
                           times. The models are written from the ``func`` constraints read
                           without their ``set_driving_cell``, because the tool would
                           otherwise count the clock port's driver (25 ps on ASAP7) into
                           each arc. They carry the insertion delay of the block and no
                           source latency.
``dmvr.v``                 The final netlist
``dmvr.spef``              Extracted parasitics
``func.sdc``,              The block's constraints per mode, as used by the block, drivers
``shift.sdc``              included
``dmvr_pins.txt``          The pin map
=========================  ==============================================================

Time the block in the top with the Liberty models and the drivers of the
top. For a flat run, read the netlist and link it into the top, and read the
SPEF for the block's instance.

Views built from a database that misses a target are marked as such here.
Both revisions' views come from the final databases of runs r24
(revision A) and r25 (revision B), which pass sign-off, and their
README.txt files say SIGNOFF PASS. ``make check-handoff`` passed on both:
each abstract's 1,380 pins against the pin map and its 1,382 pins against
the database, the netlists' instances (87,603 in revision A, 87,541 in
revision B), each model against its corner (9,842 of 9,842
clock-to-output points ordered slow, typical, fast), and each GDS's top
cell and 1,406 pin shapes.

Sign-off of a top that contains the block as a hardened block requires the
sign-off run of the block to pass on the same GDS and RTL. Until the block
passes, the top remains open.
