Revision B of the mended read-out
=================================

This run took revision B of commit 003b122 from run r24's global-route
database (same machine, same build folder) through detailed routing at 14
threads, the ECO stage's two rounds, the Vt swap stage, the final stage
and GDS, to SIGNOFF PASS. The flow of release 1.0 ran up to the Vt swap
stage, which gained a setup repair by Vt swaps in commit 1699387 (see Vt
swap with setup repair). No earlier stage's inputs changed, so no earlier
stage ran again. The run spans two working sessions: the first stopped the
ECO timing round in its third routing attempt, and the second ran that
attempt again and went on.

Detailed routing
----------------

The stage took 3 h 14 min (11,629 s), the router 3 h 9 min at a peak of
33.9 GB, with nothing else on the machine but a local CI run during passes
16 and 17. It ended with 7 markers after its 31 passes (0 to 30), which the
ECO stage rips up and routes again:

.. code-block:: text

   [flow 11535.1 s] detailed routing done
   [flow 11543.3 s] check macros: 14 macros, 0 faults
   [flow 11620.0 s] check supplies: 0 faults
   [flow 11620.1 s] router markers left: 7

=====  ========  ==============  ============
Pass   Markers   Elapsed (min)   Cores busy
=====  ========  ==============  ============
0      54,880    12.0            12.7
1      17,940    13.1            12.5
2      17,040    10.9            12.3
3      6,105     11.2            9.6
5      2,786     4.7             6.5
9      1,164     8.1             3.4
10     659       10.7            3.3
13     241       11.6            1.8
16     83        8.8             2.0
20     41        5.4             1.1
24     23        0.4             2.4
28     8         6.6             10.4
30     7         1.1             1.6
=====  ========  ==============  ============

Cores busy is the log's cpu time over elapsed time for the pass. From pass
9 on, one to three cores were busy, so a few search windows held each pass
up, as in revision B's routing of release 1.0 (run r17, 3 h 49 min on a
machine about a third as fast per core). Revision A's routing of the same
RTL took 1 h 41 min (run r24). The first four passes took 47 minutes here
against 34 for revision A, and passes 9 to 16 took 74 minutes.

Four of the seven markers lie at the south mouth of the middle channel
(x 120 to 132 um, y 52 to 59 um), two at x 179.6 um, y 54 to 56 um, and one
beside ``u_luma_l0_b3``. Five are on M3, next to or across a supply strap.

ECO stage
---------

On the extraction of the routed database, the worst setup slack was
-22.7 ps and the worst hold slack +1.7 ps (revision B of release 1.0:
-24.0 ps and -1.3 ps, run r18). The timing round repaired to its margins
and picked 1,053 nets to reroute:

.. code-block:: text

   [flow  114.9 s] routed: setup worst -22.7 ps, total -51.9 ps, hold worst 1.7 ps, 396273 cells, 21008.0 um2
   [flow  145.8 s] design repaired: setup worst -22.7 ps, total -51.9 ps, hold worst 0.8 ps, 91023 cells, 12545.2 um2
   [flow  216.5 s] setup repaired: setup worst 40.0 ps, total 0.0 ps, hold worst -9.4 ps, 91064 cells, 12552.2 um2
   [flow  223.4 s] hold repaired: setup worst 22.0 ps, total 0.0 ps, hold worst 10.0 ps, 91156 cells, 12561.5 um2
   [flow  224.9 s] 367 cells added, 164 resized, 254 swapped in Vt, 2 removed
   [flow  229.5 s] 8 more nets on the markers of detailed routing
   [flow  229.5 s] 1053 nets to reroute

Its first two routing attempts stopped on pins without an access point,
after 9 and 17 minutes, on scan inputs of flops and not on SRAM pins this
time:

.. code-block:: text

   [flow  785.0 s] no access point on u_sequencer.g_transport\[0\].top\[115\]$_DFF_P_/SE, its net ripped up
   [flow 1799.4 s] no access point on g_list\[0\].g_pair\[1\].u_arbiter.g_mouth\[0\].mouth_row\[11\]$_DFF_P_/SE, its net ripped up

The third attempt went from 10,651 markers after its first pass to 82
after its seventh:

=====  ========  ==============
Pass   Markers   Elapsed (min)
=====  ========  ==============
0      10,651    6.8
1      1,283     7.0
2      895       1.6
3      212       2.1
4      143       1.7
5      109       1.6
6      82        1.3
=====  ========  ==============

Its eighth pass (pass 7) then ran for 55 minutes on one core and ended
with the same 82 markers. After pass 5, 89 of the 109 markers lay at the
middle channel's south mouth (x 120 to 140 um, y 40 to 60 um), the place
where revision B's routings of release 1.0 were slowest too (runs r17 and
r18). The attempt was in its ninth pass when it was stopped, at 03:45 UTC,
to land the records within the time of that working session, so the stage
wrote no database then.

Third routing attempt, run again
--------------------------------

The stage had saved its repaired, unrouted database
(``5_3_eco_unrouted.odb``) and the rip-up list of its first two attempts
(``net11526`` and ``net11528``) in the build folder. At 04:12 UTC the third
attempt ran again from them, by ``flow/dmvr/eco_route.tcl`` with the
stage's settings and 14 threads, as ``flow/dmvr/eco.tcl`` starts it, and
the stage's closing extraction and timing report followed in a session of
their own. This skipped the 30 minutes of the stage's repair and its first
two attempts, whose results were already saved. The stage's stamp was
unchanged, so ``make`` then took ``5_3_eco.odb`` as the stage's output.
A build from an empty build folder runs the whole stage, both stopped
attempts included.

The first seven passes gave the same marker counts as the stopped attempt,
and pass 7 again took 51 minutes on one core with no gain. The next
stubborn-tiles pass then cut the markers from 82 to 25, and the attempt
ended with none:

=====  ===============  ========  ==============  ============
Pass   Kind             Markers   Elapsed (min)   Cores busy
=====  ===============  ========  ==============  ============
0      optimization     10,651    7.5             12.0
1      optimization     1,283     7.6             12.0
6      optimization     82        1.5             2.5
7      guides tiles     82        51.1            1.0
8      stubborn tiles   25        7.0             10.6
9      guides tiles     25        7.2             1.0
10     guides tiles     4         4.6             1.0
12     stubborn tiles   1         2.3             8.8
31     guides tiles     0         0.0             1.0
=====  ===============  ========  ==============  ============

.. code-block:: text

   [INFO DRT-0267] cpu time = 06:45:47, elapsed time = 01:40:12, memory = 28413.57 (MB), peak = 34121.73 (MB)
   [flow 6253.9 s] detailed routing done, router markers left: 0
   [flow 6263.6 s] check macros: 14 macros, 0 faults
   [flow 6355.7 s] check supplies: 0 faults
   [flow 6357.6 s] wrote 5_3_eco.odb
   [flow  150.5 s] rerouted: setup worst -4.9 ps, total -4.9 ps, hold worst 9.2 ps, 394949 cells, 21008.0 um2

From pass 12 on, one or two markers were left, and passes 13 to 31 took
under 3 minutes in all. The attempt took 1 h 46 min (6,368 s). With the
repair and the first two attempts (30 minutes, from the stopped run's log)
and the closing extraction (2.6 minutes), the stage's work adds up to
about 2 h 19 min.

Once rerouted, one endpoint missed setup by 4.9 ps at SS, against the
+22.0 ps that the repair had estimated:

.. code-block:: text

   slow  setup worst    -4.9 ps, total      -4.9 ps, hold worst   25.9 ps, total     0.0 ps, 1 slew violations
   fast  setup worst   195.7 ps, total       0.0 ps, hold worst    9.2 ps, total     0.0 ps, 0 slew violations

   Startpoint: u_sequencer.g_transport[0].top[141]$_DFF_P_
   Endpoint: u_interp_l0.top_filtered[138]$_DFF_P_
     2   10.8  143.9  123.4  401.8 ^ u_sequencer.g_transport[0].top[141]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     9   10.2   93.8   83.4  485.2 v _119503_/Y (INVx2_ASAP7_75t_R)
     ...
     1    0.6   14.2   48.2 1128.9 v _077603_/Y (XOR2x2_ASAP7_75t_R)
                              -4.9   slack (VIOLATED)

The path is the list 0 interpolator's vertical filter, from a sequencer
transport register whose QN drives 10.8 fF at a slew of 143.9 ps, through
17 cells, all but one of them in the R flavour. The next endpoint had
+4.1 ps.

Hold round
----------

The hold round added 3 hold cells and rerouted 6 nets in one attempt
(25.6 minutes), which left setup where it was:

.. code-block:: text

   [flow  119.6 s] hold repaired: setup worst -4.9 ps, total -4.9 ps, hold worst 10.0 ps, 91159 cells, 12561.8 um2
   [flow 1535.8 s] rerouted: setup worst -5.0 ps, total -5.0 ps, hold worst 10.0 ps, 91159 cells, 12561.8 um2

Vt swap with setup repair
-------------------------

The Vt swap stage repaired slew only, so it could not mend the setup miss.
A Vt swap keeps the cell's outline and pins, and needs no routing. The
stage now also swaps cells of the worst setup path from the R to the L
flavour, one at a time, the one that raises the worst slack most first,
until the worst slack reaches 5 ps, and takes no swap that lowers the
worst hold slack below the lower of its present value and the 10 ps hold
margin (commit 1699387). On revision A's database of run r24 (worst setup
+21.3 ps) the changed stage swapped nothing and wrote a database with the
same SHA-256 as before, so revision A's final database and sign-off of run
r24 stand. On revision B:

.. code-block:: text

   [flow   91.5 s] hold16254: HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L
   [flow   97.8 s] _077603_: XOR2x2_ASAP7_75t_R to XOR2x2_ASAP7_75t_L for setup, worst 4.0 ps
   [flow   98.4 s] _077277_: XOR2x2_ASAP7_75t_R to XOR2x2_ASAP7_75t_L for setup, worst 6.8 ps
   [flow  101.7 s] setup, 2 cells swapped: setup worst 6.8 ps, total 0.0 ps, hold worst 10.0 ps, 394942 cells, 21008.0 um2
   [flow  102.8 s] 0 slew misses left in the flow's timing

The final stage (156 s) and the GDS (16 s) followed:

.. code-block:: text

   [flow  153.3 s] extracted: setup worst 6.8 ps, total 0.0 ps, hold worst 10.0 ps, 394942 cells, 21008.0 um2

.. image:: r25_route.png

Revision B's final database (``build/flow/dmvr_b/6_final.odb``, drawn by
``flow/picture.tcl`` and reduced to 640 pixels wide).

Sign-off
--------

A whole ``signoff run -D rev=b`` (``make REV=b signoff-run RECORD=1``) on
revision B's final database took 22 minutes and gives SIGNOFF PASS, with
the ``frozen`` check against revision A's routed database of run r24:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 327 s
   PASS  slack        36 of 36 items passed, 368 s
   PASS  routing      6 of 6 items passed, 831 s
   PASS  drc          3 of 3 items passed, 1320 s
   figures: bench_subblock_cycles=53 bench_workload_end_ns=2508.9 bench_window_latency_cycles=51 bench_cycles=15021 synth_cells=72891 die_area_um2=45344 core_area_um2=44412 cell_area_um2=12456 wire_length_um=8.9722e+05 power_mw=104.2 period_ns=0.909 setup_slack_ns=0.006751 hold_slack_ns=0.010022 timed_endpoints=56679 exceptions=19 excepted_endpoints=317 max_delays_ns=13.409
   SIGNOFF PASS dmvr-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's worst setup path at SS is the write data of ``u_chroma_l0_p0``
(``wd_in[3]``) at +6.8 ps, the flow's third endpoint before the swaps,
so sign-off and the flow agree to 0.1 ps here too. Revision B against
revision A of the same RTL and against release 1.0:

=========================  =====================  =====================  =====================
Figure                     B, release 1.0 (r20)   A, commit 003b122      B, commit 003b122
                                                  (r24)                  (r25)
=========================  =====================  =====================  =====================
Setup, SS                  +11.9 ps               +21.3 ps               +6.8 ps
Hold, FF / TT / SS         +6.8 / +16.7 / +26.4   +10.0 / +14.7 / +23.7  +10.0 / +16.2 / +25.9
IR drop, VDD / VSS         1.31% / 1.35%          1.22% / 1.30%          1.31% / 1.35%
Power, TT                  102.4 mW               104.3 mW               104.2 mW
Wire                       881,359 um             897,337 um             897,224 um
DRC windows                94 of 468              99 of 494              94 of 468
=========================  =====================  =====================  =====================

The own checks (``make signoff-scripts``, 12 minutes, beside the sign-off
run) pass on both revisions' final databases:

==========================  =================================  =================================
Check                       Revision A (r24)                   Revision B (r25)
==========================  =================================  =================================
Utilization                 45.67%, target 44%                 49.79%, target 48%
SLVT                        0.38% (334 of 87,589 cells)        0.36% (311 of 87,527 cells)
``clk`` at SS               331.5 ps insertion, 73.0 ps skew   321.3 ps insertion, 76.8 ps skew
``clk`` at TT               270.7 ps, 67.8 ps                  260.8 ps, 73.1 ps
``clk`` at FF               239.7 ps, 65.4 ps                  229.8 ps, 71.7 ps
``clk`` mean at registers   288.8 ps (SS)                      274.7 ps (SS)
``hclk``, worst corner      73.8 ps, 2.3 ps                    70.7 ps, 2.1 ps
Scan shift                  16 chains, 11,919 flops            16 chains, 11,919 flops
Four-state reset            pass                               the same synthesized netlist
Kept pins                   the reference                      all 1,380 pins kept
==========================  =================================  =================================

The means of the two revisions' ``clk`` trees at the registers differ by
14.1 ps at SS (13.7 ps at TT and at FF), where release 1.0's differed by
at most 2.6 ps, so a top balances its tree to the revision that it holds.
Revision B's skew at SS leaves 3.2 ps to the limit of 80 ps.

Revision B's hand-off views were then built (``make REV=b handoff``), and
every check of ``make REV=b check-handoff`` passes on them: the abstract
against the pin map and the database, the netlist's 87,541 instances and
1,380 ports, each corner's model against its kit corner and the others
(9,842 of 9,842 clock-to-output points ordered slow, typical, fast), and
the GDS's top cell and 1,406 pin shapes. Its README.txt gives SIGNOFF PASS
for the database. ``make REV=a check-handoff`` passes again on revision
A's views of run r24.

Not run
-------

- A ``make signoff`` from a clean clone with an empty build folder, which
  rebuilds both revisions from the committed files, has not run on commit
  003b122. Revision A's stages of run r24 and revision B's of runs r24 and
  r25 ran in one build folder, each redone where its inputs' content had
  changed. The third routing attempt of revision B's ECO timing round ran
  again outside ``make``, as described above.
- ``signoff run --release``.
