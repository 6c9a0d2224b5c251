Release 1.0 build: revision B's final stages and both sign-off runs
===================================================================

This run ends the release build of commit 2326478 in the clean clone of
runs r20 to r22. ``make REV=b final`` ran revision B's ECO rounds and
final stages, and ``make signoff`` followed at once in the same clone. It
found every stage of both revisions up to date, so it ran only the two
sign-off runs and the own checks. Nothing else ran on the machine, and
the flow kept its fixed 14 threads.

Revision B to GDS
-----------------

Each stage's database is identical, byte for byte (equal SHA-256), to
the one of the stage-by-stage build whose final database passed sign-off
in run r20. The SPEF files differ only in their ``*DATE`` line. The final
netlist, DEF, SDC, pin list and scan chain list are equal. The GDS,
compared record by record without the dates in its library and structure
headers (141 records), is equal too. After the run, the databases of
both revisions' earlier stages, from the floorplan to global routing,
were compared in the same way and are equal as well.

==================  ==========  ===============  =======================
Stage               Clone (s)   Runs r18 and     Database equal to r20's
                                r20 (s)
==================  ==========  ===============  =======================
ECO, timing round   8,512       7,501            yes
ECO, hold round     5,199       3,560            yes
Vt swap             191         147              yes
Final and GDS       351         258              yes, GDS too
==================  ==========  ===============  =======================

``make REV=b final`` took 14,257 s (3 h 58 min). Both ECO rounds again
needed three routing attempts, stopping on the same pins without an
access point as before (``SE`` of three scan flops in the timing round,
``rd_out[5]`` of ``u_luma_l0_b1`` and ``rd_out[166]`` of
``u_luma_l1_b1`` in the hold round). In the timing round only the third
attempt was slower than in run r18 (4,914 s against 3,860 s). In the hold
round every attempt took 44 to 52% longer than in run r20. The databases
are the same, and the cause of the longer times was not looked into.

.. code-block:: text

   [flow 6528.5 s] detailed routing done, router markers left: 0
   [flow 6684.8 s] wrote 5_3_eco.odb
   [flow 2191.2 s] detailed routing done, router markers left: 0
   [flow 5197.6 s] rerouted: setup worst 11.8 ps, total 0.0 ps, hold worst 6.8 ps, 91025 cells, 12550.1 um2
   [flow  185.1 s] 0 slew misses left in the flow's timing
   [flow  310.7 s] extracted: setup worst 11.8 ps, total 0.0 ps, hold worst 6.8 ps, 395010 cells, 21008.0 um2

Sign-off
--------

``make signoff`` ran ``signoff run -j 8`` on revision A (2,283 s), then
on revision B (2,213 s), each alone on the machine:

.. code-block:: text

   SIGNOFF PASS dmvr-a: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmvr-b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Each run's figures line is equal, character for character, to the one
of its revision's sign-off run in run r20:

.. code-block:: text

   figures: ... die_area_um2=47709 ... cell_area_um2=12501 wire_length_um=8.8643e+05 power_mw=102.41 period_ns=0.909 setup_slack_ns=0.015091 hold_slack_ns=0.010004 timed_endpoints=56725 ...
   figures: ... die_area_um2=45344 ... cell_area_um2=12444 wire_length_um=8.8136e+05 power_mw=102.39 period_ns=0.909 setup_slack_ns=0.01185 hold_slack_ns=0.006836 timed_endpoints=56747 ...

The first line is revision A's, the second revision B's. In run r20 the ``lock`` check passed and the
``record`` check was not applicable; here it is the other way round,
so the count of passed checks is the same.

Own checks
----------

``make signoff-scripts`` then ran on both final databases (about 29
minutes) and passed, with the same figures as in run r20:

.. code-block:: text

   scan shift: pass, 16 chains of 11919 flops shift alternating bits and a walking one
   utilization: pass, 45.69% of 27361.7 um2 (core less macros), target 44.0%, band 42.0 to 46.0%
   slvt share: pass, 315 of 87578 cells are SLVT, 0.36%, limit 25%
   clock tree: pass, insertion and skew within 350.0 and 80.0 ps in every mode and corner
   scan shift: pass, 16 chains of 11919 flops shift alternating bits and a walking one
   utilization: pass, 49.74% of 25016.9 um2 (core less macros), target 48.0%, band 46.0 to 50.0%
   slvt share: pass, 301 of 87393 cells are SLVT, 0.34%, limit 25%
   clock tree: pass, insertion and skew within 350.0 and 80.0 ps in every mode and corner
   reset x: pass, every control output is 0 or 1 for 300 clk cycles after both resets
     revision a: insertion at most 318.6 ps, skew at most 60.6 ps (parasitics spef)
     revision b: insertion at most 335.1 ps, skew at most 75.2 ps (parasitics spef)
   kept pins: pass, pins kept and insertion within 350.0 ps, skew within 80.0 ps in both revisions

``make signoff`` ended with exit 0 after 6,239 s (1 h 44 min). The
hand-off views were not rebuilt in the clone, because ``make signoff``
does not build them.

The whole build
---------------

The clean clone's ``make signoff`` ran in five invocations over four
working sessions, each stopping only between stages. The stamps hash
each stage's inputs, so no finished stage ran twice.

===========================================  ========  =====
Invocation                                   Time (s)  Run
===========================================  ========  =====
Both revisions to global routing             5,275     r20
Revision A to GDS                            16,602    r21
Revision B's detailed routing                12,266    r22
Revision B's ECO rounds and final stages     14,257    r23
``make signoff``: sign-off runs, own checks  6,239     r23
===========================================  ========  =====

Together that is 54,639 s (15 h 11 min). Revision A's first detailed routing in the
clone, stopped in its 17th pass before run r21, is not counted.

The clone sits outside the project's workspace, so sign-off's ``lock``
check found no locked limits to compare there and gave N/A. In the
project's own checkout, ``signoff lock`` passed (``LOCK PASS``, 0 of 1
locked files missing or changed), and the limits file is the same at
commit 2326478 as there.

What is left
------------

- ``placed_cells``: 87,578 cells in revision A against the plan's first
  figure of about 48,000. It stays in the pending list, so the release
  is not signed off.
- ``signoff run --release`` was not run, because the pending list is not
  empty.
