Revision B's ECO, final database and sign-off
=============================================

This run took revision B from run r17's routed database (on the same
machine, with the same build folder) through the ECO stage, the Vt swap
and the final stages to GDS, then ran ``signoff run -D rev=b`` on it. One
change went into the flow first (commit bb6be1a): when a routing attempt of
the ECO stage stops on pins without an access point (DRT-1231), the stage
now rips up the nets of every pin that the attempt names, not only the
first. Only the ECO stage's stamp changed, so detailed routing did not run
again.

ECO
---

Repair ran exactly as in run r17 (same figures, same 941 nets to reroute):

.. code-block:: text

   [flow  176.9 s] routed: setup worst -24.0 ps, total -98.0 ps, hold worst -1.3 ps, 396167 cells, 21008.0 um2
   [flow  337.0 s] setup repaired: setup worst 40.0 ps, total 0.0 ps, hold worst -3.5 ps, 90927 cells, 12540.4 um2
   [flow  348.5 s] hold repaired: setup worst 27.0 ps, total 0.0 ps, hold worst 10.0 ps, 91019 cells, 12549.5 um2
   [flow  351.2 s] 352 cells added, 121 resized, 266 swapped in Vt, 3 removed
   [flow  358.7 s] 941 nets to reroute

The first routing attempt stopped after 8.4 minutes on the same two pins as
in run r17, and both nets were ripped up together:

.. code-block:: text

   [flow  864.2 s] no access point on u_rv_buffer.head_data\[48\]$_DFF_P_/SE, its net ripped up
   [flow  864.2 s] no access point on g_list\[0\].g_pair\[2\].u_arbiter.g_mouth\[1\].mouth_row\[3\]$_DFF_P_/SE, its net ripped up
   [flow 1678.5 s] no access point on u_sequencer.g_transport\[0\].bottom\[145\]$_DFF_P_/SE, its net ripped up

The second attempt stopped on the third pin, as run r17's third attempt
did. The third attempt, with all three nets ripped up, is run r17's fourth
attempt and repeated its first seven passes exactly. It then went on to no
marker:

=====  ==========  ==============
Pass   Markers     Elapsed (min)
=====  ==========  ==============
0      9,136       10.7
1      1,040       9.7
2      864         2.0
3      174         3.9
4      140         2.3
5      92          1.8
6      85          22.6
7      65          14.5
8      19          7.5
9      12          2.0
10     10          1.4
11     8           1.5
12     8           0.6
13     1           5.3
14, 15 1           0.2
16     0           0.5
=====  ==========  ==============

.. code-block:: text

   [INFO DRT-0267] cpu time = 06:44:28, elapsed time = 01:26:31, memory = 27903.01 (MB), peak = 33435.53 (MB)
   [flow 5538.2 s] detailed routing done, router markers left: 0
   [flow 5550.0 s] check macros: 14 macros, 0 faults
   [flow 5657.7 s] check supplies: 0 faults

Of the markers after pass 5, 83 of 92 lay at the middle channel's south
mouth (x 110 to 140 um, y 38 to 62 um), and 6 of 10 after pass 10. Passes 6
to 8 took 45 minutes on about one core there. The whole stage took
2 h 5 min (7,501 s). The rerouted database on the kit's extraction:

.. code-block:: text

   slow  setup worst    11.9 ps, total       0.0 ps, hold worst   26.5 ps, total     0.0 ps, 2 slew violations
   fast  setup worst   191.5 ps, total       0.0 ps, hold worst    4.5 ps, total     0.0 ps, 0 slew violations

Routing took 15.1 ps of setup margin and 5.5 ps of hold margin back from
the repair's estimate (+27.0 and +10.0 ps).

Vt swap and final
-----------------

The Vt swap found the two slew misses on two hold buffers and swapped
them from the R to the L flavour, with no change in slack:

.. code-block:: text

   [flow  137.7 s] hold16030: HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L
   [flow  137.7 s] hold16024: HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L
   [flow  145.7 s] 0 slew misses left in the flow's timing

The final stage (3.7 minutes) and GDS (23 s) followed.

.. image:: r18_route.png

Revision B's final database (``build/flow/dmvr_b/6_final.odb``, drawn by
``flow/picture.tcl`` and reduced to 640 pixels wide).

Sign-off
--------

Revision A's routed database, from which the [frozen] table of both
revisions starts, did not exist when revision B's final database was done,
so ``signoff run -D rev=b`` first ran with ``--only`` on every group but
``frozen``, beside revision A's detailed routing. That run, at 4 jobs, was
stopped by the kernel's out-of-memory killer after 18 groups had passed
(its processes had the higher out-of-memory score, so that the routing
kept its memory), and the rest ran at 2 jobs in runs of their own. No
group failed there. ``goals`` and ``record`` errored, since split runs
measure no bench or area figure and ``runs/signoff.csv`` had no row for
revision B.

Once revision A's routed database was written, ``make REV=b signoff-run
RECORD=1`` ran every group in one run (27 minutes, 8 jobs) and wrote
revision B's row of ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 423 s
   PASS  slack        36 of 36 items passed, 369 s
   PASS  drc          3 of 3 items passed, 1599 s
   PASS  mutants      2 of 2 items passed, 1613 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_subblock_cycles=53.83 bench_window_latency_cycles=59 bench_cycles=2911 synth_cells=72956 die_area_um2=45344 core_area_um2=44412 cell_area_um2=12444 wire_length_um=8.8121e+05 power_mw=102.39 period_ns=0.909 setup_slack_ns=0.011869 hold_slack_ns=0.004526 timed_endpoints=56747 exceptions=19 excepted_endpoints=317 max_delays_ns=13.409
   SIGNOFF PASS dmvr-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's timing, worst slack by mode and corner (``rev=b``):

======  ======  ==============  =============
Mode    Corner  Setup (ps)      Hold (ps)
======  ======  ==============  =============
func    SS      +11.9           +26.5
func    TT      +131.5          +16.7
func    FF      +191.4          +4.5
shift   SS      +3,565.9        +26.5
shift   TT      +3,685.2        +16.7
shift   FF      +3,752.1        +4.5
======  ======  ==============  =============

The worst setup path ends at the read-out's picked row
(``u_readout.g_list[0].picked[87]``), as in revision A, and the worst hold
path at a write-data pin of ``u_luma_l1_b2``. Static IR drop, on the
workload's power with the estimated SRAM power: VDD 1.31%, VSS 1.35%.

Hand-off views
--------------

``make handoff REV=b`` wrote the views into ``build/handoff/dmvr_b`` in
4 minutes, and their README.txt gives the database's sign-off state from
the whole run above. ``make check-handoff REV=b`` passed:

.. code-block:: text

   pass lef terminals: 1382 database terminals with 1406 boxes, LEF has 1382 pins, 0 missing, 0 differ, 0 extra
   pass netlist instances: module dmvr 87401 instances, database 87401 after 307638 fill and tap cells, 0 missing, 0 extra, 0 of another master
   pass liberty order clock-to-output: 9842 of 9842 clock-to-output table points ordered slow > typical > fast
   pass gds pins: 1406 pin shapes and 1382 labels in dmvr, database 1406 terminal boxes, 0 missing, 0 extra, 0 terminals without a label on their pin
   [views] every check passed for build/handoff/dmvr_b

Against revision A (run r15)
----------------------------

=============================  ==========  ==========
Figure                         A (r15)     B (r18)
=============================  ==========  ==========
Setup, SS (ps)                 +14.7       +11.9
Hold, FF (ps)                  +10.0       +4.5
IR drop VDD / VSS              1.22/1.30%  1.31/1.35%
ECO routing passes to 0        7           17
=============================  ==========  ==========

Revision A's detailed routing
-----------------------------

Revision A's detailed routing ran from run r16's global-route database at
14 threads once revision B's ECO stage had ended, beside revision B's
sign-off. It took 2 h 27 min (8,857 s), the router 2 h 20 min at a peak of
33.7 GB, and ended with 3 markers after 30 passes:

.. code-block:: text

   [INFO DRT-0267] cpu time = 16:28:43, elapsed time = 02:19:46, memory = 27933.78 (MB), peak = 33718.01 (MB)
   [flow 8842.0 s] router markers left: 3

=====  ==========  ==============
Pass   Markers     Elapsed (min)
=====  ==========  ==============
0      48,756      23.4
1      13,254      21.3
2      11,385      14.6
3      2,707       10.4
5      600         2.5
10     175         4.0
15     56          3.1
17     190         6.1
18     39          9.4
21     5           5.5
29     3           0.0
=====  ==========  ==============

After the fifth pass most passes took 2 to 4 minutes and none more than
9.4, against 7 to 18 minutes for each of revision B's passes 11 to 17 in
run r17. Revision A's ECO stage
did not run, since it could not end before the session did.

Kept pins
---------

With revision A's routed database in place of its final one,
``scripts/kept_pins.tcl`` passed against revision B's final database. The
pins do not move after the floorplan, but revision A's clock figures are
those of its clock tree stage on estimated parasitics:

.. code-block:: text

   kept pins: pins pass
     revision a: insertion at most 329.9 ps, skew at most 53.0 ps (parasitics estimated)
     revision b: insertion at most 334.7 ps, skew at most 75.2 ps (parasitics spef)
   kept pins: pass, pins kept and insertion within 350.0 ps, skew within 80.0 ps in both revisions

Revision B's own checks on its final database all passed:

.. code-block:: text

   utilization: pass, 49.74% of 25016.9 um2 (core less macros), target 48.0%, band 46.0 to 50.0%
   slvt share: pass, 301 of 87387 cells are SLVT, 0.34%, limit 25%
   clock tree: pass, insertion and skew within 350.0 and 80.0 ps in every mode and corner
   scan shift: pass, 16 chains of 11919 flops shift alternating bits and a walking one

Revision B's clock skew at SS grew from 56.0 ps on the placement
parasitics (run r16) to 75.2 ps on the extraction, 4.8 ps inside the limit.
The latest register is a list 1 mouth register of the middle pair and the
earliest one in list 0's interpolator.

What was not run
----------------

- Revision A's ECO, Vt swap and final stages on the current flow, its
  sign-off and hand-off views, and so the kept-pin and clock script on
  both final databases.
- A larger hold margin for revision B at FF. Its +4.5 ps is inside the
  block's target but below the 6 ps by which a flat run of the top reads
  lower (integration notes, Hold), so a flat run can show a miss of about
  1.5 ps on that path.
