New grid, corrected estimate and the ECO stage
==============================================

Revision A from the floorplan to GDS on commit ba62fd3 (the flow through
global routing) and dc922de (the ECO stage and the final stage), 8
threads. Against run r12 it adds the grid with M7 straps, the wire
estimate fitted to run r11's extraction, the macro clock buffer sizing and
the 20% slew margin at global routing. Revision B was taken to global
routing with the same flow.

Grid
----

Run r11's grid stacked M5 to M8 through 1.6 um tall M6 and M7 pads. Those
pads made all 126 M6.W.2 markers (M6 wider than 0.64 um) and sat under all
36 V7.M7.EN.1 markers (the end cuts of 21-cut V7 columns in a 54 nm M7
pad). pdngen also left out every stack whose M6 pad would overlap the other
net's M6 strap, 141 of 141 such crossings, so the VSS M8 straps at y 65.28
and 125.28 um and the VDD straps over the gaps had no stack at all:

==================  =============  ==============  ===========================
M8 strap            M5 crossings   Stacks present  Other net's M6 inside it
==================  =============  ==============  ===========================
VDD y = 87.28       42             2               VSS M6 at 87.849
VSS y = 65.28       45             0               VDD M6 at 66.633
VSS y = 125.28      45             0               VDD M6 at 126.033
==================  =============  ==============  ===========================

The north gap rows were then fed by one 0.12 um M5 strap per net from the
band's last stack 55 um away, which is where the 14.5% lay. M7 straps at
14.4 um (0.544 um wide) now join M6 to M8 with ordinary via arrays, and the
macro grid's stacks keep to eight rows of cuts (0.21 x 0.60 um pads). With
the grid swapped into run r11's placement, sign-off's IR check and its DRC
on the grid alone (99 windows, two draws) gave:

======================  ==================  ==================
Figure                  Old grid (r11)      New grid
======================  ==================  ==================
VDD worst drop          14.51%              1.22%
VSS worst drop          5.96%               1.33%
M6.W.2 markers          105                 0
V7.M7.EN.1 markers      22                  0
======================  ==================  ==================

.. image:: r13_drop_before.png
   :alt: Static drop of run r11's grid, worst in the north gaps

.. image:: r13_drop_after.png
   :alt: Static drop of the new grid on run r11's placement

(``scripts/drop_map.py`` on sign-off's ``ir`` folders.) The M7 straps take
about a tenth of the M7 tracks. Run r11's global route used 2.3% of M7.

Wire estimate
-------------

``scripts/estimate_correlation.tcl`` compared run r11's global-route
estimate with its extraction on the same netlist. Extraction was about 95
ps worse on each of the 30 worst paths: 45 ps of cell delay (slower slews),
37 ps of wire and 9 ps of clock skew. The causes, per layer over 82,327
nets: capacitance with coupling above the kit's figure (M4 0.223 against
0.189, M6 0.223 against 0.176, M7 0.203 against 0.147 fF/um), and twice the
global route's cuts in the detailed route (955,160 against 480,698 on V1 to
V3). Resistance per um and M1 were not causes. ``flow/dmvr/parasitics.tcl``
now carries the fitted capacitance and the cut resistance scaled by the cut
ratio. On run r11:

==================  ================  ===============  ==========
Setup at SS         Estimate before   Estimate after   Extraction
==================  ================  ===============  ==========
Worst slack         -0.5 ps           -62.9 ps         -78.4 ps
Total negative      -0.5 ps           -17.2 ns         -26.4 ns
Failing endpoints   1                 1,259            1,056
==================  ================  ===============  ==========

The worst paths, on the read-out's 45-load select net, stayed 61 ps
optimistic: the routed net reached its far loads through 326 cuts against
the guide's 95, and the extractor lumps a long segment's capacitance at its
far end. No set of layer figures closed that without making the rest of
the design 50 ps pessimistic, so the target of 10 ps at the worst path was
not met by the estimate alone. That path class is gone from the design
(run r12), and the ECO stage repairs on the extraction itself.

Clock tree and global routing
-----------------------------

.. code-block:: text

   [flow   65.9 s] mean arrival at 11865 clk registers 307.6 ps
   [flow  134.0 s] macro clock taps, pass 4: 0 moved or resized
   [flow  312.2 s] hold repaired: setup worst 0.1 ps, total 0.0 ps, hold worst 10.0 ps, 89741 cells
   [flow  102.0 s] routed: setup worst -277.5 ps, total -55621.2 ps, hold worst -7.5 ps, 89742 cells
   [flow 1092.5 s] routed again: setup worst -27.8 ps, total -1070.9 ps, hold worst 2.5 ps, 91175 cells
   [flow 1216.3 s] repaired: setup worst -2.1 ps, total -5.8 ps, hold worst 10.0 ps, 91255 cells, 12584.2 um2

The corrected estimate shows the global route 277.5 ps short before repair
(run r12 on the kit's estimate: 105.9 ps). Repair buffered 433 slew misses
with the margin and brought setup to -2.1 ps, on the SAD array's cost
registers. Two macros' buffers were resized (BUFx8 and BUFx4), and every
macro was clocked within 17 ps of its target on the estimate. The
estimate's mean register arrival rose by 13 ps with the fitted
capacitance.

Revision B on the same flow reached global routing with setup at -3.2 ps
(-17.1 ps in all), hold at +10.0 ps and 90,670 cells (12,504.4 um\ :sup:`2`).

Clock tree and kept pins on the clock tree databases
----------------------------------------------------

``make CLOCK_STAGE=4_cts check-clock`` for each revision and ``make
CHECK_STAGE=4_cts check-pins``, on placement parasitics:

============  ======  =================  =================  =================
Revision      Mode    SS                 TT                 FF
============  ======  =================  =================  =================
A             both    329.9 / 75.7 ps    271.7 / 72.0 ps    241.6 / 70.2 ps
B             both    334.1 / 56.0 ps    271.6 / 54.4 ps    239.5 / 54.1 ps
============  ======  =================  =================  =================

(insertion / skew of ``clk``; ``hclk`` is under 81 / 2 ps in both.) All
1,380 pins are kept: the west, east and south pins at identical
coordinates and layers, and the 130 north pins in order on revision B's
edge. Run r11's extraction moved the macros 15 to 20 ps earlier than this
estimate, so the skew on the routed database is still to be measured.

Detailed routing
----------------

The router started at 17:49 and converged more slowly than run r11's,
which ended clean after 17 passes. Markers after each pass:

.. code-block:: text

   48571 13127 12014 2658 1379 926 746 672 606 428 288 141 96 76 75 35 35 35
   14 13 13 7 7 7 7 7 7 6 6 6 6 6 6 6 6 5 5 5 5 5 4 4 4

The last markers all lie at the mouth of the south middle channel, just
above the macros' halo (x 108 to 126 um, y 47.9 to 50.5 um): M3 and M4
spacing and one M2 short, where the channel's macro pins escape into the
band. The run's peak was 30.4 GB. When the session's time for landing ran
out, the router was in its 44th pass with 4 markers, so the ECO stage, the
final stage, the GDS and sign-off have not run on this database. Whether
the new grid's straps crowd that channel mouth has not been read from the
database yet.
