Read-out rate and the mixed full-rate set
=========================================

The workload run's window latency came only from fully searched 16x16
subblocks, which cannot break the 64-cycle bound. Commit 8cc80e2 holds
every 16x16 window that leaves while ``win_ready`` and ``tmv_ready`` have
stayed at 1 to the bound, in every run, and adds the ``mixed`` set to the
workload run: a CTU of mixed sizes with seven early terminations, then 16
random CTUs of mixed sizes, all at the reset setting of CTRL (commit
73f2c72). On the RTL of release 1.0 the new check fails:

.. code-block:: text

   workload: window latency at most 59 cycles on 48 of 48 16x16 subblocks, judged with win_ready and tmv_ready at 1
   ERROR: clk cycle 3505 (3185.590 ns): window latency: 16x16 subblock 12 of vector set mixed (stream subblock 12) sent its first window row 66 cycles after its last reference row was taken, over 64
   FAIL  bench        15 of 16 items passed, 24 s

Cause
-----

A window row holds room in the read-out from its request to the pop of its
beat, five cycles with ``win_ready`` at 1: the request, the bank read, the
channel mouth, the pick register and the FIFO. The credit gave each list
only the four FIFO entries, so each list read four rows in five cycles and a
34-row window took about 47 cycles. After early terminations the fetch
brings windows faster than that, and a window then waits behind the
read-out of the two before it.

Fix
---

The first trial gave the FIFO a fifth entry (462 more scan flops). It met
the bound, but synthesis grew by 1,908 cells and 234.5 um2 to 75,121 cells
and 10,186.5 um2, and revision A's clock tree stage ended at 12,573.5 um2,
about 240 um2 above the release's. That puts the routed utilization near
46.7% in revision A and 50.9% in revision B, outside the 2-point band of
both. The trial was stopped in revision A's global routing and was not
committed.

Commit 003b122 instead lets the pick register keep its row while the FIFO
is full, and counts it as the fifth row of room. While a row waits there,
the FIFO and the pick register hold all five rows of room, so no row
reaches the mouth. The FIFO keeps four entries, and no wide enable depends
on ``win_ready``.

The bench was seen to fail on two wrong versions of this fix, in a scratch
clone that was not committed. With the pick register not holding its row, 9
of 12 runs fail (window beat 26 of the sizes set, sample field 0 expected
786, got 447). With the FIFO written while full, 6 of 12 runs fail.

Results
-------

.. code-block:: text

   workload: window latency at most 50 cycles on 48 of 48 16x16 subblocks, judged with win_ready and tmv_ready at 1
   mixed: window latency at most 51 cycles on 138 of 138 16x16 subblocks, judged with win_ready and tmv_ready at 1
   figures: bench_subblock_cycles=53 bench_workload_end_ns=2508.9 bench_window_latency_cycles=51 bench_cycles=15021
   PASS  mutants      2 of 2 items passed, 237 s

=====================================  ======================  ======================
Figure                                 Release 1.0             Commit 003b122 (r24)
=====================================  ======================  ======================
Window latency, fully searched set     59 cycles               50 cycles
Window latency, mixed set              66 cycles (fails)       51 cycles
Cycles per 16x16 subblock              53.83                   53.00
Mutants caught, all and control        28 of 30, 19 of 20      27 of 30, 19 of 20
Line and branch coverage               99.7%, 99.1%            99.7%, 99.1%
Synthesis, revision A                  73,213 cells,           73,148 cells,
                                       9,952.0 um2 (r12)       9,946.3 um2
Global routing, revision A             -10.9 ps, 91,158        +0.1 ps, 91,143
                                       cells (r15, r16)        cells, 12,569.5 um2
Global routing, revision B             -3.2 ps, 90,670         +0.1 ps, 90,791
                                       cells (r16)             cells, 12,511.0 um2
=====================================  ======================  ======================

The mutant draw moved with the changed lines. Its four survivors are the
four listed in the plan, all of which change nothing that the ports show.
The sign-off configuration now takes power from the fully searched set
alone (commit 7475358), which ends at 2,508.9 ns of the workload run.

Layout
------

Both revisions went through global routing on commit 003b122 in the flow of
release 1.0, with no overflow on any layer. The stages to global routing
took 27 minutes for revision A, with revision B's beside them on this
machine, which is about three times as fast per core as that of runs r16 to
r23 (synthesis 82 s against 252 s):

.. code-block:: text

   [flow  248.5 s] legalized: setup worst -0.6 ps, total -0.8 ps, hold worst 7.9 ps, 89709 cells, 12326.3 um2
   [flow  682.5 s] routed again: setup worst -17.3 ps, total -289.8 ps, hold worst -5.8 ps, 91056 cells, 12560.4 um2
   [flow  749.3 s] repaired: setup worst 0.1 ps, total 0.0 ps, hold worst 10.0 ps, 91143 cells, 12569.5 um2

Revision A's detailed routing took 1 h 41 min at 14 threads and a peak of
33.8 GB, and left 1 marker after its 31 passes (0 to 30):

=====  ========  ==============
Pass   Markers   Elapsed (min)
=====  ========  ==============
0      49,211    10.5
1      14,834    11.0
2      13,037    6.5
3      3,244     6.4
5      1,348     2.2
10     239       3.2
17     154       4.3
22     12        6.7
29     1         1.0
=====  ========  ==============

On the extraction of the routed database its worst setup slack was +9.2 ps
and its worst hold slack +0.4 ps (release 1.0: -11.5 ps and +6.1 ps, run
r15). The ECO stage's timing round added 305 cells, resized 107 and swapped
145 in Vt, and rerouted 824 nets:

.. code-block:: text

   [flow  111.2 s] routed: setup worst 9.2 ps, total 0.0 ps, hold worst 0.4 ps, 475500 cells, 23357.9 um2
   [flow  210.1 s] hold repaired: setup worst 40.0 ps, total 0.0 ps, hold worst 10.0 ps, 91447 cells, 12606.8 um2
   [flow 4088.3 s] rerouted: setup worst 21.3 ps, total 0.0 ps, hold worst 6.8 ps, 91447 cells, 12606.8 um2

Its first two routing attempts stopped on SRAM pins without an access point
(``u_luma_l0_b1`` ``wd_in[98]`` after 8 minutes, then ``u_luma_l1_b1``
``rd_out[0]`` after 11), as in runs r18 to r20. The third attempt routed to
no marker in 42 minutes, and the round took 68 minutes.

The hold round added 11 hold cells and rerouted 22 nets. Its first three
routing attempts stopped on read-data pins of ``u_luma_l0_b1`` without an
access point (``rd_out[16]``, ``[39]`` and ``[42]``), 8 to 10 minutes each,
and the fourth routed to no marker in 22 minutes. The round took 54
minutes, and the Vt swap found no slew miss:

.. code-block:: text

   [flow  107.8 s] hold repaired: setup worst 21.3 ps, total 0.0 ps, hold worst 10.0 ps, 91458 cells, 12607.9 um2
   [flow 3251.9 s] rerouted: setup worst 21.3 ps, total 0.0 ps, hold worst 10.0 ps, 91458 cells, 12607.9 um2
   [flow   93.0 s] 0 slew misses left in the flow's timing

The own checks pass on revision A's final database:

==========================  =================================  =================================
Check                       Release 1.0 (r20)                  Commit 003b122 (r24)
==========================  =================================  =================================
Utilization                 45.69%                             45.67%
SLVT                        0.36%                              0.38% (334 of 87,589 cells)
``clk`` at SS               318.6 ps insertion, 60.6 ps skew   331.5 ps insertion, 73.0 ps skew
``clk`` at TT               259.4 ps, 57.2 ps                  270.7 ps, 67.8 ps
``clk`` at FF               230.5 ps, 57.6 ps                  239.7 ps, 65.4 ps
``clk`` mean at registers   287.0 ps (SS)                      288.8 ps (SS)
Scan shift                  16 chains, 11,919 flops            16 chains, 11,919 flops
Four-state reset            pass                               pass
==========================  =================================  =================================

A whole ``signoff run -D rev=a`` on the final database took 24 minutes
and gives SIGNOFF PASS, with the ``frozen`` check against revision A's
routed database of this run:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 349 s
   PASS  slack        36 of 36 items passed, 432 s
   PASS  drc          3 of 3 items passed, 1370 s
   figures: bench_subblock_cycles=53 bench_workload_end_ns=2508.9 bench_window_latency_cycles=51 bench_cycles=15021 synth_cells=72891 die_area_um2=47709 core_area_um2=46757 cell_area_um2=12495 wire_length_um=8.9734e+05 power_mw=104.3 period_ns=0.909 setup_slack_ns=0.021292 hold_slack_ns=0.010001 timed_endpoints=56763 exceptions=19 excepted_endpoints=317 max_delays_ns=13.409
   SIGNOFF PASS dmvr-a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================  =====================  =====================
Figure                     Release 1.0 (r20)      Commit 003b122 (r24)
=========================  =====================  =====================
Setup, SS                  +15.1 ps               +21.3 ps
Hold, FF / TT / SS         +10.0 / +15.5 / +24.0  +10.0 / +14.7 / +23.7
IR drop, VDD / VSS         1.22% / 1.30%          1.22% / 1.30%
Power, TT                  102.4 mW               104.3 mW
Wire                       886,432 um             897,340 um
=========================  =====================  =====================

Power now comes from the fully searched set alone, so the two figures are
not taken over the same activity. The run's figures are in
``runs/signoff.csv``.

Revision A's hand-off views were then built (``make handoff``), and every
check of ``make check-handoff`` passes on them: the abstract against the
pin map and the database, the netlist's 87,603 instances and 1,380 ports,
each corner's model against its kit corner and the others, and the GDS's
top cell and 1,406 pin shapes.

Not run
-------

Revision B stopped at global routing, so its detailed routing, ECO rounds,
GDS, sign-off with the ``frozen`` check and own checks, hand-off views and
the kept-pin comparison remain. At this machine's
speed they take about 4 hours. The ECO stage lost 46 of its 122 minutes in
revision A to five routing attempts that stopped on SRAM pins without an
access point. The stage rips up only the net of the pin that the stop names, and
each new attempt then stopped on another pin of the same macro. That was
left as it is, so that the flow stays that of release 1.0.
