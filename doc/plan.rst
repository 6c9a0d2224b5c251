Caddisfly-DMVR plan
===================

Caddisfly-DMVR is the decoder-side motion vector refinement (DMVR) engine of
an 8K VVC decoder. For each bi-predicted subblock it interpolates both
reference windows with the bilinear filter, computes the sum of absolute
differences (SAD) of mirrored offsets over the 5x5 integer grid on every
other row, applies the early termination, picks the minimum, fits the
parametric error surface to 1/16 sample where the minimum is interior, and
streams the padded luma and chroma windows at the refined position to motion
compensation. The block is one flat level, ``dmvr``, in ASAP7 at 1.1 GHz,
with 14 SRAM macros and about 48,000 placed cells. It is built twice from one
frozen netlist: revision A in the full outline and revision B in an outline
about 5% shorter.

The ports, formats, registers and resets are specified in the interface
guide (doc/interface.rst). This page gives the function, the architecture,
the floorplan and the clocking, and derives the main sizes and margins.

Function
--------

The rules below are those of ITU-T H.266 (VVC), clause 8.5.3, the
decoder-side motion vector refinement process, with its subclauses on the
luma sample bilinear interpolation, the array entry selection (8.5.3.4) and
the parametric motion vector refinement (8.5.3.5). The bit depth is 10. The
Python reference model (``model/dmvr_model.py``) implements exactly these
rules and is the arbiter for the bench.

Let W and H be the subblock's width and height, mv0 and mv1 its vectors in
1/16 luma sample, and w\ :sub:`X`\ [r][c] the luma window of list X
(r = 0 to H+6, c = 0 to W+6).

Bilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~

Each list is interpolated at its vector's fractional phase,
fx = mvX.x & 15 and fy = mvX.y & 15, into a (W+4) by (H+4) array p\ :sub:`X`,
whose sample (j, i) lies at the integer offset -2 + i, -2 + j from the
subblock:

.. code-block:: text

   t(r, i)  = ((16 - fx) * w[r][i+1] + fx * w[r][i+2] + 8) >> 4
   p[j][i]  = ((16 - fy) * t(j+1, i) + fy * t(j+2, i) + 8) >> 4

for j = 0 to H+3 and i = 0 to W+3. The standard writes separate cases for a
zero phase (a copy, since the shift of a full sample is 10 - 10 = 0, or one
filter pass). The two-pass form above gives the same result in every case,
because (16a + 8) >> 4 = a, so the block uses it for every phase.

SAD of the 25 offsets
~~~~~~~~~~~~~~~~~~~~~

For dx and dy in -2 to 2, list 0 is offset by (dx, dy) and list 1 by
(-dx, -dy), and only every other row is summed:

.. code-block:: text

   SAD(dx, dy) = sum over k = 0 .. H/2-1, i = 0 .. W-1 of
                 | p0[2k+2+dy][i+2+dx] - p1[2k+2-dy][i+2-dx] |

Early termination and selection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The centre cost is biased down by a quarter:
E(0, 0) = SAD(0, 0) - (SAD(0, 0) >> 2). Every other offset has
E(dx, dy) = SAD(dx, dy).

- If E(0, 0) < W * H and CTRL.ETERM_EN is 1, the refinement ends early:
  dmv = (0, 0).
- Otherwise the best offset starts at (0, 0) and the 24 others are visited in
  raster order (dy from -2 to 2, and within each dy, dx from -2 to 2). An
  offset replaces the best only if its cost is strictly lower. The result
  does not depend on the order in which the hardware computes the costs: it
  is the lowest cost, with the centre winning a tie, and otherwise the first
  in raster order.
- The integer refinement is dmv = (16 bx, 16 by) for the best offset
  (bx, by).

Parametric error surface
~~~~~~~~~~~~~~~~~~~~~~~~

Where the best offset is interior (\|bx\| < 2 and \|by\| < 2), each direction
gets a fractional part from the costs of the best offset (Ec) and its two
neighbours in that direction (Em at -1, Ep at +1):

.. code-block:: text

   d = ((Em + Ep) - 2 Ec) << 3
   if d == 0:        f = 0
   elif Em == Ec:    f = -8
   elif Ep == Ec:    f = 8
   else:
       n = |Em - Ep| << 4, q = 0
       repeat 3 times: q = q << 1; if n >= d: n = n - d, q = q + 1;  d = d >> 1
       f = q if Em > Ep else -q

d is never negative, because Ec is the lowest cost. The fractional part f lies
in -8 to 8 and is added to dmv.

Refined vectors and the BDOF decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The refined vectors are mv0' = Clip3(-2^17, 2^17 - 1, mv0 + dmv) and
mv1' = Clip3(-2^17, 2^17 - 1, mv1 - dmv). BDOF is turned off for the subblock
(``bdof_off`` = 1) when the final lowest cost is below 2 * W * H; after an
early termination that cost is E(0, 0), so ``bdof_off`` is then 1. With
CTRL.REFINE_EN at 0 the block sets dmv = (0, 0) and ``bdof_off`` = 0 without
searching.

Padding at the refined position
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Motion compensation filters the refined position with the 8-tap luma and
4-tap chroma filters. Where that needs samples beyond the fetched window,
the standard takes the nearest sample of the window (clause 8.5.6.3, the
reference sample positions are clamped when DMVR applies). The block
therefore sends each window shifted by the integer part of the refinement
and clamped to the fetched window, as the interface guide gives exactly.
Motion compensation then treats the window it receives as starting at the
refined vector's integer position less 3 (luma) or less 1 (chroma).

Throughput
----------

The level 6.1 luma rate is 8192 x 4320 x 120 = 4.25 G samples per second.
At 1.1 GHz and one 16x16 subblock (256 samples) every 64 cycles, the block
refines 4.4 G samples per second, which leaves 3.5% for CU-boundary bubbles
and covers every subblock size, because a smaller subblock takes fewer
cycles. The number of horizontal offsets compared per cycle sets the
cycles per subblock. It is ``SAD_OFFSETS`` in ``dmvr_pkg``, 5 in this design,
which takes a 16x16 subblock in 5 x 8 = 40 search cycles. With 3 offsets the
search takes two passes per row, 80 search cycles and 96 cycles per
subblock, which is still 8K60.

Size
----

The first plan gave about 48,000 placed cells. The trial synthesis of the
full design gave 85,543 cells and 10,400 um\ :sup:`2` (run record
r01_trial_synthesis), and the first placement 94,298 cells (r02). The
interpolators take 46% of the cells: each list computes 60 bilinear blends
per cycle, and each blend, a 10-bit by 4-bit weighted sum with rounding,
maps to about 330 cells in the kit. Three horizontal offsets would save
about 4,500 cells in the SAD array and little elsewhere, at 96 cycles per
subblock, so ``SAD_OFFSETS`` stays 5. The planned size is therefore about
85,000 cells at synthesis and 95,000 placed, which the outline is sized
for. The function is neither padded nor cut to reach a count.

Architecture
------------

Units
~~~~~

=========================================  ===========================  =================================================
Unit                                       Module                       Work per subblock
=========================================  ===========================  =================================================
Command queue                              ``dmvr_cmd_queue``           4-deep queue of commands
Subblock sequencer                         ``dmvr_sequencer``           Window slots, fetch credit, search issue,
                                                                        read-out start, settings
Reference write and padding                ``dmvr_ref_write``           Two-row skid per list, half-beat writes,
                                                                        written-row counters per slot and list,
                                                                        framing check
Bank arbitration                           ``dmvr_bank_arbiter``        One per macro pair; search, window read,
                                                                        fetch write, in that priority
Bilinear interpolators                     ``dmvr_interp`` (2)          Two integer rows in, 20 samples out per cycle
SAD array                                  ``dmvr_sad_array``           80 absolute-difference lanes, five 16-input
                                                                        adder trees, 25 accumulators
Argmin and error-surface fit               ``dmvr_argmin``              Early termination, minimum of 25, fit, BDOF
Window read-out                            ``dmvr_readout``             Padded rows at the refined shift, a 4-row FIFO
                                                                        per list, sideband
Refined-vector buffer                      ``dmvr_rv_buffer``           128-entry queue in CTU order to ``tmv_``
AHB-Lite registers                         ``dmvr_ahb_regs``            CTRL, STATUS, counters, crossing handshakes
=========================================  ===========================  =================================================

Memories
~~~~~~~~

==============================  ================  ==========================================  ============================
Instances                       Macro             Contents                                    Address
==============================  ================  ==========================================  ============================
``u_luma_l{0,1}_b{0..3}``       fakeram7_64x256   Luma rows r of list 0 or 1 with r mod 4 =   slot (3 bits), r / 4 (3 bits)
                                                  bank; bits 229:0 of the half-beat
``u_chroma_l{0,1}_p{0,1}``      fakeram7_64x256   Chroma rows r with r mod 2 = bank           slot (3 bits), r / 2 (3 bits)
``u_rvbuf_l{0,1}``              fakeram7_128x64   Bits 63:0 (l0) and 127:64 (l1) of a         entry (7 bits), shared
                                                  refined-vector beat
==============================  ================  ==========================================  ============================

Each macro is single-ported, behind ``dmvr_sram_64x256`` or
``dmvr_sram_128x64``, with a behavioral model in ``rtl/models``, because the
kit ships none for these sizes. Eight window slots hold the windows of the
subblocks in flight.

Search schedule
~~~~~~~~~~~~~~~

The search runs one pair (row k, vertical offset dy) per cycle. List 0 needs
interpolated row 2k+2+dy, which reads window rows 2k+3+dy and 2k+4+dy, and
list 1 needs row 2k+2-dy, which reads rows 2k+3-dy and 2k+4-dy. The two rows
of a list always lie in different banks. The five horizontal offsets are
fixed shifts of the two interpolated rows, so the array needs no shift
multiplexers. The centre pass (dy = 0) runs first, then dy = -2, -1, 1, 2.
A cycle is issued only when its rows have been written to both lists' banks.

The early termination test is made when the centre pass's last row has left
the accumulate stage. Rows issued meanwhile carry their slot and are
discarded if the test ends the refinement. Pipeline valid bits run on the
free-running clock, and a unit's clock gate closes only when its pipeline is
empty.

Bank demand per list in 64 cycles is 23 luma writes, 80 luma search reads and
23 luma window reads, 126 of 256 luma bank-cycles, and 11 writes and 11 reads
of 128 chroma bank-cycles.

Pipeline
~~~~~~~~

===================  =====  ===============================================================
Stage                Cycle  Work
===================  =====  ===============================================================
Issue                0      The sequencer registers the search request of (k, dy)
Bank read            1      Each pair's arbiter drives the macro address; the macro reads
Channel mouth        2      The read data is registered at the pair's channel mouth
Transport            3      The rows are registered beside the list's interpolator
Horizontal filter    4      Two rows of 21 first-pass samples per list
Vertical filter      5      One row of 20 interpolated samples per list
Absolute difference  6      80 lanes
Adder tree           7, 8   Five 16-input trees in two stages
Accumulate           9      25 accumulators, 5 per dy pass
===================  =====  ===============================================================

The centre pass of a 16x16 subblock issues 8 rows, so its last row is
accumulated about 17 cycles after its first is issued. The argmin then
decides the early termination in one cycle. Rows of the next passes issued
meanwhile are discarded if the refinement ends.

A window row passes five stages of the read-out: the request, the bank
read, the channel mouth, the pick and the shift. The pick stage registers
the row chosen from the list's six banks beside the read-out, because the
channel mouths span the die. With the bank select, the row's wire and the
column shift in one cycle, run r11 missed setup by 78 ps. The shift stage
clamps the columns and writes the row into the list's 4-row FIFO.

A row holds room from its request until its beat leaves, which takes five
cycles with ``win_ready`` at 1, so each list needs five rows of room to read
one row per cycle. The FIFO gives four, and the pick register gives the
fifth, because it keeps its row while the FIFO is full. A row never reaches
the pick register while it waits, since the five rows of room are then all
taken. A window of 34 rows leaves in about 34 cycles when no search read
holds its banks, and the next window's first row follows about 8 cycles
after the last row of the one before, because the read-out takes a subblock
only once the previous window has left.

The fetch credit keeps at most three windows in flight, so after early
terminations a window can wait for the read-out of the two before it. With
their banks free of search reads those two take about 2 x (34 + 8) = 84
cycles, against the 34 cycles of the window's own fetch and the 7 from the
read-out's start to its first row, which puts a 16x16 subblock's window
latency at about 84 + 7 - 34 = 57 cycles, under the limit of 64. The
workload run measures 51 cycles over the fully searched 16x16 set and the
mixed set, and 50 on the fully searched set alone (run r24).

Floorplan
---------

Outline
~~~~~~~

Utilization is standard-cell area over the core area less the macro area,
measured on the routed database with taps and fill left out. The macros
take 12 x 33.25 x 46.8 + 2 x 16.72 x 21.6 = 19,395 um\ :sup:`2`.

The outline is sized from the routed cell area. The first routed database
of revision A (run r08) held 12,026 um\ :sup:`2` of standard cells, 1.23
times the 9,774 um\ :sup:`2` of the synthesized netlist. The floorplan
multiplies the synthesized area (9,788 um\ :sup:`2` once the read-out's
counter copy was added) by that growth, so at 44% the core needs
19,395 + 12,039 / 0.44 = 46,757 um\ :sup:`2`. At 1.4:1 the height is
rounded up to a whole pair of rows and the width to the site, which gives
revision A's outline:

==========  ==================  ===================  ===============
Revision    Core (um)           Die (um)             Die area (um2)
==========  ==================  ===================  ===============
A           255.420 x 183.060   257.580 x 185.220    47,709
B           255.420 x 173.880   257.580 x 176.040    45,344
==========  ==================  ===================  ===============

The die adds a margin of 1.08 um on every side. The core's aspect is
1.395:1. From RTL freeze these outlines are fixed in the floorplan settings,
and the floorplan only reports the sizing, so that a later RTL change (the
read-out's pick register added 114 um\ :sup:`2` of synthesized area) cannot
move the die that the limits hold.

Each list's six 64x256 macros form one row, 6 x 33.25 = 199.5 um plus three
channels of 8 to 12 um, flush with the core's west and east edges, so the
row sets the core width at 223.5 to 235.5 um. If the routed cell area gives
a narrower core at 1.4:1, the core keeps the width that the row needs and
the aspect moves up, to 1.45:1 at most.

Revision B removes a strip of 9.18 um (5% of the height, rounded to a pair
of rows) along the north edge, which raises the utilization to 48.1%. The
west, east and south pins keep their coordinates, and the north pins keep
their order on the new edge, so every west and east pin of revision A lies
below revision B's north edge. The north macro row moves south with the edge.

Macros and channels
~~~~~~~~~~~~~~~~~~~

List 0 lies in the north half and list 1 in the south half, as mirror
images. From west to east each row holds three facing pairs: luma banks 0
and 2, luma banks 1 and 3, and the two chroma banks. A macro's pins all lie
on one edge on M4, so each pair's pin edges face a shared vertical channel.
A channel holds no rows or cells and serves only routing. Each pair's
arbiter, address multiplexer, read registers and write-data drivers sit in
the centre band at the channel's mouth. Signals cross the macros on M5 to
M7.

The centre band holds the logic. The reference write unit lies at the west
end beside the ``ref_`` pins, each interpolator under its list's luma pairs,
and the SAD array between the two interpolators. The argmin and the two
refined-vector macros lie east of the array, and the read-out at the east
end beside the ``win_`` pins. The command queue, sequencer and AHB
registers lie at the south centre, where ``cmd_``, ``ahb_``, ``scan_`` and
the clocks enter. The ``tmv_`` pins are on the north edge above the argmin.

Pins
~~~~

==========  ====================================================  =====
Edge        Ports                                                 Pins
==========  ====================================================  =====
West        ``ref_``                                              466
East        ``win_``                                              562
South       ``cmd_``, ``ahb_``, ``scan_``, resets, ``clk``,        222
            ``hclk`` (clocks at the centre)
North       ``tmv_``                                              130
==========  ====================================================  =====

The west and east pins lie in the centre band, about 70 um high, on M4 and
M6. At 466 and 562 pins this is a pitch of about 0.15 um and 0.13 um on each
edge, against track pitches of 0.048 um (M4) and 0.064 um (M6). The south and
north pins lie on M5 and M7 and cross the macro rows to reach the band.

Clocks, resets and scan
-----------------------

=========  ===================  =========
Clock      ``func``             ``shift``
=========  ===================  =========
``clk``    909 ps (1.1 GHz)     10 ns
``hclk``   2.5 ns (400 MHz)     10 ns
=========  ===================  =========

``clk`` and ``hclk`` are asynchronous. The uncertainty is 25 ps for setup
and 8 ps for hold. Setup is timed at SS (0.63 V, 100 C) and hold at SS, TT
and FF, with 5% OCV on cells and nets and 10% on the macros, which have only
a typical view.

The clock enters at the south centre and runs north on M7 to the middle of
the centre band, and the tree builder makes the rest. Every register hangs
on the same last stage, a clock gate or a buffer matched to its delay, so
every branch has the same number of stages. The 14 macro clock pins hang on
the register tree,
each through its own buffer at the outer end of its channel. Insertion delay
is at most 350 ps and skew at most 80 ps over every register and macro
clock pin, at every corner. The reference cache and motion compensation
balance their trees to these figures.

The core reset is synchronized on both edges (interface guide, Resets).
Every flop except the three of the core reset synchronizer is a scan flop.
About 16 chains, each within one clock domain, are stitched by placement
after global placement, and none ends on a synchronizer's first stage.
Clock gates (``dmvr_clock_gate``) close the interpolators and the SAD array
when their pipelines are empty, and the wide data registers when they do
not load. Their test enable is ``scan_en``.

Power
-----

Signals use M1 to M7. The grid uses M1 and M2 rails, M5 and M6 straps at
5.4 um pitch over the rows, M7 straps at 14.4 um that join M6 to M8, and M8
and M9 straps at 20 um over the whole die. The M9 straps are the block's
supply pins. The M7 pitch puts one pair of straps into each gap between the
macro pairs, whose rows lie away from the band. Each macro's M4 supply pins
are joined by a sparse M5 grid (10.8 um pitch, 5.4 um over the narrow
refined-vector macros) stacked up to M8 through at most eight rows of cuts,
which leaves most of M5 to M7 over the macros to signals. The M7 straps take
about a tenth of the M7 tracks, the layer that the router uses least.

The first grid joined M5 to M8 by via stacks alone. Their M6 and M7 pads,
1.6 um tall under the M8 straps, broke the deck's M6 width and V7 enclosure
rules, and pdngen left out every stack whose pad would overlap the other
net's M6 strap. Whole M8 straps and the gaps' M5 straps were then left
without a connection, and the static drop reached 14.5% in the north gaps
(run r11). On run r11's placement the present grid drops 1.22% (VDD) and
1.33% (VSS), by sign-off's IR check. Static IR drop must stay below 2.5% per rail, with
1.2 mW for each 64x256 macro and 0.5 mW for each 128x64 macro, 15.4 mW in
all, added to the workload's power.

Timing budgets
--------------

The block is timed in two modes. In ``func`` the core clock ``clk`` runs at
909 ps and the fabric clock ``hclk`` at 2500 ps, with ``scan_en`` and
``scan_mode`` at 0. In ``shift`` both clocks run at 10 ns with ``scan_en``
and ``scan_mode`` at 1, so the core reset synchronizer is bypassed and
``rst_n`` drives the core domain directly. The constraints are
``constraints/func.sdc`` and ``constraints/shift.sdc``, in ps and fF. Setup
is timed at SS and hold at SS, TT and FF, with a 5% derate, early and late,
on cells and nets. The SRAM macros have only a typical view and carry 10%,
on their delays and on their setup and hold checks.

Core cycle
~~~~~~~~~~

Two registers on different leaf branches share only the trunk and part of
the upper tree, so up to about 300 ps of each clock path is unshared. The
late derate on the launch side and the early derate on the capture side then
cost 2 x 0.05 x 300 = 30 ps. The kit's LVT scan flop (SDFHx1) needs about
30 ps of setup at SS.

=====================================================  ======
Item                                                   ps
=====================================================  ======
Core period                                            909
Setup uncertainty                                      -25
Derate on the unshared clock path                      -30
Setup of the capturing flop                            -30
Left for clock to output, logic and wire               824
=====================================================  ======

The 824 ps are derated delays. At the library's own figures a register to
register path must therefore stay under about 785 ps (824 / 1.05).

Port budgets
~~~~~~~~~~~~

Every port is registered inside the block. The neighbour takes the stated
outside budget on every path across an interface, in both directions, and
the block keeps the rest of the cycle less the uncertainty. For an input
this is the path from the pin to the first register, including its setup.
For an output it is the path from the last register's clock pin to the pin.

================================================  =========  =======  ======
Ports                                             Direction  Outside  Inside
================================================  =========  =======  ======
``cmd_valid``, ``cmd_data``                       in         455      429
``cmd_ready``                                     out        455      429
``ref_valid``, ``ref_data``                       in         410      474
``ref_ready``                                     out        410      474
``win_ready``                                     in         365      519
``win_valid``, ``win_data``, ``win_mv``           out        365      519
``tmv_ready``                                     in         455      429
``tmv_valid``, ``tmv_data``                       out        455      429
``ahb_`` inputs and ``hresetn``                   in         1250     1225
``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``  out        1250     1225
================================================  =========  =======  ======

The inside budget is 909 - 25 - outside for the ``clk`` ports and
2500 - 25 - outside for the ``hclk`` ports, all in ps. In ``shift`` every
port has 3000 ps outside and so 10000 - 25 - 3000 = 6975 ps inside. The
minimum delay is 0 on every port, so an input path must be longer than the
hold time of its register plus that register's lateness against the mean
clock arrival. The flow adds hold cells where it is not.

Each input is driven by a BUFx4_ASAP7_75t_R, clocks included, and each
output drives 4 fF.

Port delays count from the mean clock arrival at the registers, because the
reference cache and motion compensation balance their trees to ours. Before
the clock tree is built the clocks are ideal and the delays count from the
clock edge. After the tree, the flow sets ``::clock_tree_built`` to 1 and
reads the constraints again. They then propagate the clocks and take as
reference the register whose clock arrives nearest the mean, at every
corner. You should read the constraints again in the same way after any
change to the tree.

Bank arbitration
~~~~~~~~~~~~~~~~

A bank is granted in the cycle in which its address reaches the macro.
Each macro pair computes its own grant from requests that were registered
and broadcast a cycle earlier, so the path runs from the request register
through the pair's arbiter and address multiplexer at the channel mouth to
the macro's address pins.

=====================================================  ======
Step                                                   ps
=====================================================  ======
Request register, clock to output (LVT, SS)            50
Local arbitration and address multiplexer              200
Wire to the macro pin, at most 100 um                  60
Macro setup (50 ps and 10%)                            55
Sum                                                    365
Available (909 - 25 - 30)                              854
Margin                                                 489
=====================================================  ======

The margin of about 490 ps covers a longer wire, where a pair's logic has
to sit further from its channel, and the 5% derate on the 310 ps of logic
and wire.

SRAM hold
~~~~~~~~~

The macro inputs are the hardest hold endpoints. At FF a register and one
gate arrive 35 ps (lightly loaded) to about 60 ps (with the wire along the
channel) after the clock, while the macro needs its data held longer.

=====================================================  ======
Item at FF                                             ps
=====================================================  ======
Macro hold (50 ps and 10% for a typical-only view)     55
Hold uncertainty                                       8
Derate on the unshared clock path (2 x 5% of 100 ps)   10
Data must arrive after the clock edge by               73
Register and one gate                                  35 to 60
Shortfall                                              13 to 38
=====================================================  ======

The flow fixes the shortfall with the kit's hold buffers, HB1xp67 to
HB4xp67, which take about 19, 27, 35 and 44 ps at FF before the 5% early
derate. Most macro inputs need one and some need two. With about 2,960 used
macro inputs this costs 3,000 to 6,000 cells, which are counted within the
48,000. Two measures reduce it:

- Write data and addresses are launched from the centre band and run the
  length of the channel, which adds wire delay.
- The macro clock pins may be tapped up to 30 ps ahead of the register
  leaves, within the skew limit. Each ps of lead is a ps off the shortfall,
  and it costs the same ps of setup margin on the bank arbitration path,
  which has plenty.

Clock tree
~~~~~~~~~~

The insertion delay is at most 350 ps and the skew at most 80 ps, over every
register and macro clock pin, at every corner. The reference cache and
motion compensation meet our ports without retiming only if their trees
balance with ours, so these limits bind the neighbours' budgets too.

=====================================================  ======
Part of the tree at SS                                 ps
=====================================================  ======
Clock input, M7 trunk and upper tree                   250
Leaf buffer and leaf wire                              50
Clock gate, or a buffer matched to it                  50
Insertion delay, at most                               350
=====================================================  ======

The last stage drives at most 16 registers that lie within a box of 20 um
half perimeter. Each clock gate of the RTL is copied once for each such
cluster of its registers and placed at the cluster's centre, and the
ungated registers get a buffer of the same delay in place of the gate. The
tree builder then balances gates and buffers alike as its sinks. A single
gate with a tree of its own below it would otherwise make its registers 34
to 76 ps later than ungated ones at SS, and one that gates over a thousand
registers needs four buffer levels below it. The 14 macro clock pins hang on
the register tree, each through its own buffer at the outer end of its
channel in place of the gate stage. They count against the insertion and
skew limits like any register.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

``clk`` and ``hclk`` are asynchronous. Every path between them ends on a
synchronizer or on data that a synchronized toggle qualifies (the CTRL
shadow, a counter snapshot). Such data is launched no later than its toggle
and held until the handshake completes. The destination first samples the
toggle at some edge and acts on it two destination edges later at the
earliest, so the data has at least two destination periods to settle. The
constraints keep each crossing as a bound with no hold check. They never
use clock groups or full false paths, which would remove the bound.

=====================================================  ===========  =========
Paths                                                  ``func``     ``shift``
=====================================================  ===========  =========
``clk`` to ``hclk``, register to register              909          10000
``hclk`` to ``clk``, register to register              909          10000
``rst_n`` to the core reset synchronizer               909          timed
``hresetn`` to the core                                2500         10000
=====================================================  ===========  =========

All bounds are in ps and ignore clock latency. In ``func`` one core period
is the destination period from ``hclk`` to ``clk``, and well under the
2500 ps ``hclk`` period in the other direction, which costs nothing because
crossing paths are short register to register paths. It leaves the data a
full destination period of margin.

``rst_n`` is asynchronous at the pin. In ``func`` it reaches only the first
stage of the core reset synchronizer and is bounded to 909 ps from the pin,
so the interface guide's count of ``clk`` edges to reset entry and exit
holds to within one cycle. In ``shift`` the synchronizer is bypassed and
``rst_n`` is an ordinary input with the 3000 ps budget against ``clk``.

``hresetn`` is deasserted on an ``hclk`` edge and is timed with the AHB
inputs. Its path into the core's synchronizer starts with the 1250 ps
outside budget, so it is bounded to one ``hclk`` period from its launching
edge, which leaves it the same 1250 ps inside as any AHB input. It
qualifies no data, and the fabric reset lasts at least 8 ``hclk`` cycles.

In ``shift`` every chain stays within one clock, so crossings carry no
shift data. The tester need not align the two clocks, and each crossing is
bounded to one shift period.

Scan ports
~~~~~~~~~~

Chains 0 to 14 shift on ``clk`` and chain 15 on ``hclk``. Each file lists
the ``hclk`` chains in one line (``fabric_chains``), so moving a chain to
the other clock is a one-line change in each. In ``shift`` the scan ports
have the 3000 ps budget against their chain's clock. In ``func`` they carry
no function, because ``scan_in`` reaches only SI pins, which ``scan_en`` = 0
deselects, and nothing reads ``scan_out``. They are then bounded to one
period of their chain's clock (909 or 2500 ps) in place of an interface
budget. Their hold checks stay, so that a flow that optimizes in
``func`` also repairs hold on the paths that shift uses.

Until the chains are stitched after global placement, these bounds match no
path. An early sign-off run on a placed database then reports them as a
note, but on a netlist without scan flops (the synthesis netlist) it fails
them.

Verification
------------

The testbench (``tb/dmvr_tb.sv``) checks every window beat, sideband and
refined vector against the reference model's vector sets in
``tests/cases``. Its twelve runs cover the sustained workload, every size,
early termination and exact SAD ties, the control register, back-pressure
on every port, AHB access, each reset alone and both together, a reset in
each cycle of a transfer between the clocks, CTU marks that arrive late,
and random traffic. The sign-off command also runs it on the synthesized
and the final netlists.

The window latency bound of the interface guide is checked on every 16x16
subblock whose window leaves while ``win_ready`` and ``tmv_ready`` have
stayed at 1 since its stream started, in every run. The workload run
measures the throughput on the fully searched 16x16 set, then streams the
``mixed`` set at full rate with the reset setting of CTRL. That set holds a
CTU of mixed sizes with seven early terminations, followed by 16 random CTUs
of mixed sizes in which two subblocks in five end early. The latency figure
is the worst over both streams.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

The bench catches 27 of 30 mutants over all modules and 19 of 20 in control
logic (the sign-off command's mutants check in run r24). A control mutant
that forced one slot's written-row counter to 32 or more had survived the
draw before, and the backpressure run now holds the reference stream in
every slot to catch it. The four survivors below change nothing that the ports can show, so
no test can catch them:

=================================================  ===================================================
Survivor                                           Why no port shows it
=================================================  ===================================================
test enable of one channel-mouth clock gate        In ``func`` the gate then stays open, which costs
inverted                                           power only
first-row flag of list 0's FIFO entry 1 stuck at   Windows have 34 or 22 rows and the FIFO restarts
0                                                  at entry 0 on reset, so a first row only ever lands
                                                   in entries 0 and 2
``source < 0`` becomes ``source < 1`` in the pad   Sample 14's source column is at least 1 for every
choice of list 0's sample 14                       shift, in luma and in chroma
the written-row counter of an odd slot restarts    Slots are taken in order, so the counter restarts
at the fetch of the slot below it                  one fetch early, 7 subblocks after its last use
=================================================  ===================================================

Line coverage is 99.7% and branch coverage 99.1% (the sign-off command's
coverage check, which CI runs). The uncovered points are a counter read
that is still waiting to be issued when the core enters reset, the argmin's
idle branch while a finished search waits to be handed off, and the scan
bypass of the core reset synchronizer, which only a test mode uses.
