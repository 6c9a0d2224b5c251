Revision A's ECO, final database and sign-off
=============================================

This run took revision A from run r18's routed database (same machine,
same build folder) through the ECO stage, the Vt swap and the final stages
to GDS, then ran ``signoff run -D rev=a`` on it, built its hand-off views
and ran the own checks on both revisions' final databases. Before that, one
attempt to give revision B a larger hold margin at FF was started and
stopped before its routing. The flow in the end is that of commit bb6be1a
(commit 8344d39 restores its ECO script exactly).

A hold margin of 16 ps for revision B
-------------------------------------

Revision B's worst hold slack at FF is +4.5 ps (run r18). That is below the
6 ps by which a flat run of the top can read hold inside the block lower, so
commit e5050ab raised the ECO stage's hold margin for revision B from 10 to
16 ps, leaving revision A at 10 ps. Revision B's ECO stage then ran from its
routed database. Setup repair gave the same figures as in run r18, but hold
repair took in 30 times as many endpoints:

.. code-block:: text

   [flow  317.4 s] setup repaired: setup worst 40.0 ps, total 0.0 ps, hold worst -3.5 ps, 90927 cells, 12540.4 um2
   [INFO RSZ-0046] Found 3112 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3061 hold buffers.
   [flow  393.5 s] hold repaired: setup worst 28.6 ps, total 0.0 ps, hold worst 16.0 ps, 93988 cells, 12852.1 um2
   [flow  396.1 s] 3321 cells added, 121 resized, 266 swapped in Vt, 3 removed
   [flow  403.5 s] 6851 nets to reroute

==========================  ===============  ===============
Figure                      Margin 10 (r18)  Margin 16
==========================  ===============  ===============
Hold endpoints repaired     107              3,112
Hold buffers inserted       92               3,061
Cell area after repair      12,549.5 um2     12,852.1 um2
Nets to reroute             941              6,851
==========================  ===============  ===============

About 3,000 endpoints lie between 10 and 16 ps of hold slack at FF. The
clock tree and global-route stages repair hold to the same 10 ps, which
leaves many endpoints just above it. The extra
302.6 um2 would raise revision B's utilization from 49.74% to about 50.95%
of the core less macros, above the band of 46 to 50% that the floorplan
check holds it to, and 6,851 nets to reroute is seven times run r18's
count in a stage whose routing already took 1 h 26 min. The stage was
stopped in its first routing attempt and the margin went back to 10 ps
(commit 8344d39). Revision B's run r18 database was restored from a copy,
and make found it up to date against the restored script. The hold margin
of revision B stays open (``flat_hold_b``). A repair that reaches only the
few endpoints below 6 ps after rerouting, in a second ECO round, was not
tried.

Revision A's ECO
----------------

The ECO stage ran first with commit e5050ab's script, in which revision A's
margin was the same 10 ps, and again with commit 8344d39's script, since
the script's content had changed. Both runs wrote the same ``5_3_eco.odb``
(equal checksums), and its SPEF differs only in the date line. The Vt swap
and final stages, whose inputs' content had not changed, did not run again.
The first run took 4,787 s and the second 4,871 s, with the CI check of
commit 8344d39 beside its first 17 minutes. Repair:

.. code-block:: text

   [flow  178.1 s] routed: setup worst -11.5 ps, total -20.2 ps, hold worst 6.1 ps, 475180 cells, 23357.9 um2
   [flow  300.2 s] setup repaired: setup worst 31.9 ps, total 0.0 ps, hold worst -1.5 ps, 91363 cells, 12605.4 um2
   [flow  308.2 s] hold repaired: setup worst 31.9 ps, total 0.0 ps, hold worst 10.0 ps, 91445 cells, 12613.7 um2
   [flow  310.8 s] 291 cells added, 117 resized, 227 swapped in Vt, 4 removed
   [flow  317.3 s] 3 more nets on the markers of detailed routing
   [flow  317.3 s] 816 nets to reroute

Setup repair stopped at +31.9 ps, short of its 40 ps margin. The first two
routing attempts each stopped in their first pass on a macro pin without
an access point (12.5 and 15 minutes), and the stage ripped up the net of
each:

.. code-block:: text

   [flow 1066.5 s] no access point on u_luma_l0_b1.u_macro/rd_out[44], its net ripped up
   [flow 1964.8 s] no access point on u_luma_l0_b1.u_macro/wd_in[11], its net ripped up

The third attempt routed to no marker in 37 minutes at a peak of 34.9 GB:

=====  ==========  ==============
Pass   Markers     Elapsed (min)
=====  ==========  ==============
0      6,857       9.7
1      755         9.6
2      513         1.9
3      73          2.6
4      17          4.5
5      17          2.6
6      0           6.2
=====  ==========  ==============

Rerouted and extracted:

.. code-block:: text

   slow  setup worst    14.7 ps, total       0.0 ps, hold worst   24.0 ps, total     0.0 ps, 0 slew violations
   fast  setup worst   186.2 ps, total       0.0 ps, hold worst   10.0 ps, total     0.0 ps, 0 slew violations

Routing took 17.2 ps of setup back from the repair's estimate and no hold.
The worst setup path ends at a write-data pin of ``u_chroma_l1_p1``. The
Vt swap found no slew miss, and the final stage and GDS followed. These are
the figures of run r15's database, made by the flow of commit 9a1f817 on
the previous machine.

.. image:: r19_route.png

Revision A's final database (``build/flow/dmvr_a/6_final.odb``, drawn by
``flow/picture.tcl`` and reduced to 640 pixels wide).

Sign-off
--------

``make REV=a signoff-run RECORD=1`` ran every group in one run at 8 jobs
(30 minutes), with nothing else on the machine:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 401 s
   PASS  slack        36 of 36 items passed, 521 s
   PASS  ir           2 of 2 items passed, 1629 s
   PASS  drc          3 of 3 items passed, 1755 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_subblock_cycles=53.83 bench_window_latency_cycles=59 bench_cycles=2911 synth_cells=72956 die_area_um2=47709 core_area_um2=46757 cell_area_um2=12501 wire_length_um=8.8643e+05 power_mw=102.41 period_ns=0.909 setup_slack_ns=0.014731 hold_slack_ns=0.009987 timed_endpoints=56725 exceptions=19 excepted_endpoints=317 max_delays_ns=13.409
   SIGNOFF PASS dmvr-a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures that it wrote to ``runs/signoff.csv`` equal run r15's, so the
file did not change. Worst slack by corner (both modes give the same hold
figures):

======  ==============  =============  =================================
Corner  Setup (ps)      Hold (ps)      Worst hold path
======  ==============  =============  =================================
SS      +14.7           +24.0          command queue to a list 1 mouth
                                       register's scan input
TT      +134.0          +15.5          inside the read-out FIFO of list 1
FF      +185.6          +10.0          list 0 mouth register to a
                                       sequencer transport register
======  ==============  =============  =================================

The worst setup path runs from the reference write unit's head register to
write data pin 7 of ``u_chroma_l1_p1``. Static IR drop: VDD 1.22%, VSS
1.30%, both at ``u_rvbuf_l1`` in the centre band, on the estimated SRAM
power. Power 102.41 mW at TT. The deck ran on 99 of 494 windows with no
marker of a judged rule.

Hand-off views
--------------

``make handoff REV=a`` wrote the views in 4.5 minutes, and their
README.txt says SIGNOFF PASS. ``make check-handoff REV=a`` passed:

.. code-block:: text

   pass lef pin map: 1380 mapped pins, 0 missing, 0 on another layer, 0 moved, 0 signal pins not in the map, worst centre offset 0.0000 um (allowed 0.001)
   pass netlist instances: module dmvr 87590 instances, database 87590 after 386570 fill and tap cells, 0 missing, 0 extra, 0 of another master
   pass liberty order clock-to-output: 9842 of 9842 clock-to-output table points ordered slow > typical > fast
   pass gds pins: 1406 pin shapes and 1382 labels in dmvr, database 1406 terminal boxes, 0 missing, 0 extra, 0 terminals without a label on their pin
   [views] every check passed for build/handoff/dmvr_a

Own checks on both final databases
----------------------------------

``make signoff-scripts`` ran on both revisions' final databases (16
minutes) and passed:

.. code-block:: text

   utilization: pass, 45.69% of 27361.7 um2 (core less macros), target 44.0%, band 42.0 to 46.0%
   slvt share: pass, 315 of 87576 cells are SLVT, 0.36%, limit 25%
   utilization: pass, 49.74% of 25016.9 um2 (core less macros), target 48.0%, band 46.0 to 50.0%
   slvt share: pass, 301 of 87387 cells are SLVT, 0.34%, limit 25%
   scan shift: pass, 16 chains of 11919 flops shift alternating bits and a walking one
   clock tree: pass, insertion and skew within 350.0 and 80.0 ps in every mode and corner
   reset x: pass, every control output is 0 or 1 for 300 clk cycles after both resets
   kept pins: pins pass
     revision a: insertion at most 318.6 ps, skew at most 60.2 ps (parasitics spef)
     revision b: insertion at most 334.7 ps, skew at most 75.2 ps (parasitics spef)
   kept pins: pass, pins kept and insertion within 350.0 ps, skew within 80.0 ps in both revisions

The scan and clock lines are printed once for each revision. Afterwards the
clock script was given the mean arrival at the registers, which the port
budgets count from and which had been measured only on run r11, and
``make check-clock CLOCK_STAGE=6_final`` ran again on both revisions with
unchanged limits and results:

=========  ===========  ===========  ===========
Corner     A, r19 (ps)  B, r18 (ps)  Difference
=========  ===========  ===========  ===========
SS         287.1        289.2        2.1
TT         226.0        226.6        0.6
FF         194.1        193.9        0.2
=========  ===========  ===========  ===========

What was not run
----------------

- One ``make signoff`` from a clean clone. It takes about 13 hours on this
  machine, more than a session.
- A larger hold margin for revision B that stays within its utilization
  band. On revision B's final database (run r18) a count of hold slack at
  FF after this run (``report_checks -path_delay min -corner fast
  -slack_max 12 -format end`` on ``6_final.odb`` with its SPEF, in a
  session set up as the ECO stage's) found one endpoint
  below 9.6 ps, ``u_luma_l1_b2`` ``wd_in[44]`` at +4.53 ps, then 5 below
  10 ps and 595 below 12 ps. Its path is a head register of the reference
  write unit, an inverter and a wire buffer (``BUFx10``) that also feeds
  the other bank, with no hold buffer. The ECO stage's hold repair at
  10 ps, run alone on that database and its SPEF without saving anything,
  found 5 endpoints and inserted 6 hold buffers (+0.6 um2), with setup at
  SS unchanged at +11.9 ps on the estimate:

  .. code-block:: text

     [INFO RSZ-0046] Found 5 endpoints with hold violations.
     [INFO RSZ-0032] Inserted 6 hold buffers.
     [flow  140.7 s] hold repaired: setup worst 11.9 ps, total 0.0 ps, hold worst 10.0 ps, 395031 cells, 21008.6 um2

  A second ECO round of that size, with its rerouting, was not run, since
  with revision B's sign-off and views it would not end within the
  session.
- ``signoff run --release``, since the pending list is not empty.
