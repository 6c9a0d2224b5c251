Capped detailed routing, ECO on the routed database and sign-off
================================================================

Revision A from run r13's global-routing database (the flow up to global
routing is unchanged since commit ba62fd3) through detailed routing on
commit 389c2db, the ECO stage, a Vt swap stage, the final stage, the GDS
and full sign-off runs, all at 8 threads except the ECO (14).

Detailed routing
----------------

Run r13's route was stopped by the end of its session in the 44th pass,
with 4 markers left at the mouth of the south middle channel. Its markers
had stayed between 7 and 4 from pass 21 on, at about 1.6 minutes a pass.
The route now stops after 30 passes (``-droute_end_iter 30``), and the ECO
stage reads the last marker report, rips up every net that a marker names
and routes those nets again with its own changed nets.

The route ran again from the same global-routing database at 8 threads and
repeated run r13's pass counts exactly (48,571 markers after pass 0, 13,127
after pass 1, 13 after pass 20).

A second route, of revision B, was started beside it with
``MALLOC_ARENA_MAX=2`` to find out whether the 30 GB came from allocator
arenas. It grew as fast as revision A's (10 GB three minutes into its first
pass) and was stopped at 14 GB when the machine had 1.5 GB left. The
memory is the router's own data, so detailed routes run one at a time.

The route stopped after pass 30 with 6 markers, all at the north edge of
``u_luma_l1_b1`` where the south middle channel meets the band (x 108.8 to
125.8 um, y 47.88 to 50.54 um): four M3 and M4 spacings to the macro's
obstruction, one M3 spacing to a VDD rail and one M2 short. Run time 2 h
19 min at a 31.9 GB peak.

ECO
---

The first ECO (commit c03aa6d, 14 threads) repaired the extraction of the
routed database without margins and rerouted 782 nets, the six markers'
nets among them. The router left no marker after eight passes. The flow's
own timing of the result read -32.2 ps (a BUFx5 on the read-out's
``mouth_select[1]`` driving 44 loads) and 49 pins over the slew limit, so a
second round with margins was added (commit 3c0d471). Sign-off, run on
that first database while the next ECO ran beside it, was stopped by the
kernel's out-of-memory killer before its drc, routing, clocks, gatesim
and mutants checks ended. The checks that had finished all passed, among
them:

=========================  ==========================================
Check                      First ECO database, sign-off
=========================  ==========================================
slack                      setup +16.5 ps (SS, func), hold +4.7 ps (FF)
electrical                 no slew, capacitance or fanout miss
ir                         VDD 1.22%, VSS 1.30%
equiv, rtl                 proved (5 of 39,855 points by random cycles)
lvs, grid, macros, power   pass
=========================  ==========================================

The flow's timing and sign-off's disagree by 48.7 ps on the same database
(-32.2 against +16.5 ps), although both extractions give the same total
capacitance (171.58 pF over 91,219 nets). In run r11 they agreed to 0.1
ps. The cause was not found in this run. Sign-off is the judge, so the
second round was taken out again (commit 3c4de03) and the margins were
kept: 20 ps on setup, 20% on slew and 10% on capacitance.

The ECO that the final database comes from (commit 3c4de03, same
``eco.tcl`` as 3c0d471):

.. code-block:: text

   [flow  136.0 s] routed: setup worst -67.9 ps, total -5840.8 ps, hold worst -0.7 ps
   [flow  214.6 s] setup repaired: setup worst 20.0 ps, total 0.0 ps, hold worst -15.2 ps
   [flow  226.1 s] hold repaired: setup worst 20.0 ps, total 0.0 ps, hold worst 10.0 ps, 91906 cells, 12673.3 um2
   [flow  227.9 s] 654 cells added, 33 resized, 41 swapped in Vt, 3 removed
   [flow  232.8 s] 1375 nets to reroute
   [flow 2599.9 s] detailed routing done, router markers left: 0
   [flow 2801.8 s] rerouted: setup worst -38.4 ps, total -1263.3 ps, hold worst 8.9 ps

Markers after each pass of its detailed routing: 10954 1474 1035 204 57
30 24 24 0. The stage took 47 minutes at a peak of 35.6 GB.

The global-route estimate of run r13 (-2.1 ps) was 65.8 ps optimistic
against the flow's extraction of the routed database (-67.9 ps), on the
read-out's select again. The 10 ps target for the estimate stays missed.

Own checks on the final database
--------------------------------

=============================  ==========================================  ======
Check                          Figure                                      Result
=============================  ==========================================  ======
Clock tree, ``clk``, SS        insertion 328.7 ps, skew 90.0 ps            fail
Clock tree, ``clk``, TT        insertion 265.9 ps, skew 77.7 ps            pass
Clock tree, ``clk``, FF        insertion 238.0 ps, skew 75.7 ps            pass
Clock tree, ``hclk``           at most 74.3 ps, skew at most 4.0 ps        pass
Utilization                    45.91% (12,560.5 um2, 88,037 cells)          pass
SLVT share                     0.34% (302 cells)                           pass
Scan shift                     16 chains, 11,919 flops                     pass
Four-state reset               every control output known after reset      pass
=============================  ==========================================  ======

(``func`` and ``shift`` give the same tree figures.) The skew at SS comes
from one clock gate. ``g_list[1].g_pair[2].u_arbiter.g_mouth[0]``'s
``u_icg_copy13`` hangs directly on the level-3 buffer ``clkbuf_3_5_0_clk``,
so its 16 registers skip the leaf stage and are clocked at 238.8 ps. On the
latest branch the leaf buffer alone adds 80.6 ps. It is the only gate of the 864 on a level-2
or level-3 buffer (171 other loads there are leaf buffers). The latest sink
is ``g_list[0].g_pair[1].u_arbiter.g_mouth[1].mouth_row[103]`` at 328.7 ps,
behind a leaf buffer and a gate. The clock tree stage must check that every
gate and matched buffer hangs on a leaf buffer, and put one in front of any
that does not; the fix is not yet in the flow.

Sign-off of the ECO database
----------------------------

``make REV=a signoff-run`` on the final database of commit 3c4de03 (19
minutes, alone on the machine):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 328 s
           fail slew/func/SS: 1 pins over; worst hold24737/Y 0.3237 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 333 s
           fail pending/*: nothing fails under the pending row dmvr:slack: remove the row
   FAIL  drc          3 of 4 items passed, 1163 s
           fail pending/*: nothing fails under the pending row dmvr:drc: remove the row
           note: 57343 markers lie in 17 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL dmvr-a (not signed off): 24 passed; failed: ir, drc, slack; open: electrical

Setup, hold, DRC and the static drop all passed, and failed only on their
pending rows:

==========================  ===================  =====================
Item                        Run r11              Run r14 (ECO database)
==========================  ===================  =====================
Setup, SS, func             -78.4 ps             +1.8 ps
Hold, worst (FF)            -14.4 ps (shift)     +5.6 ps
Pins over the slew limit    195 (SS)             1 (SS, 323.7 ps)
DRC markers, judged rules   162                  0
IR drop, VDD / VSS          14.51% / 5.96%       1.22% / 1.30%
Sign-off's clock check      fail                 pass
Cells (sign-off)            86,712               88,037
Power, TT                   102.76 mW            102.48 mW
==========================  ===================  =====================

Equivalence, the RTL match (5 of 39,855 points on random cycles), gate
simulation on both netlists, coverage and mutants passed on the RTL with
the pick register. The mutant survivors are the three already listed in
the plan.

The one slew miss is ``hold24737``, an HB4xp67 hold cell in RVT that drives
the long write-data wire to ``u_luma_l0_b2``'s ``wd_in[150]``. Its hold slack
at FF is 113.5 ps, so a faster flavour costs nothing there: in the flow's
timing the LVT cell gives 265.5 ps of slew and 94.2 ps of hold slack. The
new ``5_4_vt_swap`` stage (commit fdc534a) swaps the driver of each pin over
its slew limit to the next faster Vt, whose layout is the same, so no wire
changes, and fails on negative hold. On this database it swapped 8 cells in
two passes. The flow's timing still counts 60 slew misses on the SS and FF
extraction that sign-off does not see, the same disagreement as for setup.

Sign-off of the final database
------------------------------

``make REV=a final`` and ``make REV=a signoff-run RECORD=1`` on commit
fdc534a, alone on the machine (20 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 338 s
   PASS  slack        36 of 36 items passed, 345 s
   PASS  ir           2 of 2 items passed, 925 s
   PASS  mutants      2 of 2 items passed, 1177 s
   PASS  drc          3 of 3 items passed, 1194 s
   SIGNOFF PASS dmvr-a: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup +1.8 ps at SS, hold +5.6 ps at FF (+25.0 ps at SS, +16.3 ps at TT),
the same in ``shift``. The run was made in a second working copy of the
repository, beside which no locked copy lies, so its lock check was not
applicable; ``signoff lock`` in the main working copy gave LOCK PASS. The
DRC deck ran on 99 of the 494 windows, as in every run. The own clock
check above still fails at SS, so revision A is not closed.

What was not run
----------------

- Revision B's detailed routing. It cannot run beside another routing or
  an ECO in 47 GB, and this run's time went to revision A.
- The kept-pin comparison of the routed databases, which needs revision
  B's.
- ``make correlation`` on this run, and the cause of the 48.7 ps between
  the flow's timing and sign-off's on the same extraction.
- The fix of the clock gate on the upper tree, which needs the clock tree
  stage and everything after it again.

Leaf buffer for gates on the upper tree
---------------------------------------

After this run the clock tree stage (commit c6c3220) checks every clock gate
and matched buffer, and puts a leaf buffer (the master of the tree's own
leaf buffers) in front of any whose clock comes from another tree buffer.
Run again from run r13's placement in a separate folder, it found the
same gate on ``clkbuf_3_5_0_clk`` and also the matched buffer
``clkbuf_match_3`` on ``clkbuf_3_1_0_clk``. On placement parasitics (``make
check-clock`` on ``4_cts``):

============  ==================  ==================
Corner        Run r13 (``clk``)   With leaf buffers
============  ==================  ==================
SS            329.9 / 75.7 ps     329.9 / 51.0 ps
TT            271.7 / 72.0 ps     271.7 / 51.6 ps
FF            241.6 / 70.2 ps     241.6 / 53.0 ps
============  ==================  ==================

(insertion / skew.) Extraction added 14.3 ps to the SS skew of run r14's
tree. Hold repair at the clock tree put in 4,322 buffers against 4,341.
Nothing after the clock tree was run on this version, so revision A's
signed-off database and views are those of commit fdc534a.
