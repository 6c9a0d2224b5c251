Revision A in the 44% outline, with a leaf stage of clock gate copies
====================================================================

Revision A rebuilt from synthesis to global routing in the outline that the
first routed database calls for (run r08), with the RTL, placement, clock
tree and routing changes that each step showed to be needed. Final state on
commit 0b3d91a, with ``make REV=a global-route`` (8 threads).

Outline
-------

The routed database of r08 held 12,026 um2 of standard cells (taps left
out), 1.23 times the synthesized 9,774 um2, against the 1.30 that had sized
the core. Its utilization was 41.6%, outside the floorplan check's band of
42 to 46%. With the measured growth the core is 255.420 x 183.060 um and the
die 257.580 x 185.220 um (47,709 um2). The doc/plan.rst outline table gives
both revisions.

Placement
---------

The first placement in the new outline missed setup by 107.5 ps on the
read-out's request path: the slot register selects one of eight written-row
counters that come from the write unit at the west end. The read-out now
compares against a copy of the counters taken a cycle late beside it
(commit 71a43d1). The bench still gives 53 cycles per subblock and 49 of
latency, and the mutants and coverage are unchanged.

The next placement reached +0.2 ps in repair and then -129.7 ps after
``improve_placement``, whose wire-length swaps moved the logic from
``win_ready`` to the window select apart:

.. code-block:: text

   799+ |  3 |  111 |  12 |  0 |  7 |  +0.0% |   0.243 | ... | u_interp_l0.out_row[198]/D
   [flow  136.7 s] timing repaired: setup worst -129.7 ps, total -5210.4 ps, hold worst -9.8 ps
      3 20.5 325.8 146.0 756.8 ^ _107426_/Y (NAND2x1_ASAP7_75t_R)

The swaps now run before the setup repair. Density strips of 5.4 um at 50%
along the band's north and south edges, where r08's estimated routing was
densest, take 24 to 26% cells in global placement against 49% elsewhere in
the band. The detailed placer treats any blockage as full, so the strips
are removed before legalization. Placement then ends at -3.0 ps, TNS
-7.5 ps, 85,040 cells.

Clock tree
----------

With one clock gate per unit, the 44% placement gave 366.3 ps at SS. The
latest registers sat below gates with trees of their own: the SAD array's
gate clocks 1,290 registers, and each interpolator's 650, through up to four
buffer levels below the gate. Trials on this placement (scripts/clock_tree.tcl,
SS, every register and macro clock pin):

==========================================================  =========  ========
Tree                                                        Insertion  Skew
==========================================================  =========  ========
one gate per unit, delay buffers removed whole (as r07)     366.3 ps   75.0 ps
delay buffers bypassed for the late branch only             361.6 ps   89.7 ps
gate copies per 16 registers, clusters of 20 tree sinks     354.0 ps   102.3 ps
the same, clusters of 10 within 40 um                       353.4 ps   not run
gate copies per 16 registers within a 20 um box (kept)      315.7 ps   54.8 ps
==========================================================  =========  ========

Without a bound on a cluster's extent, a gate copy could drive registers
far apart, and its output wire made the latest branch. In the kept tree
every register hangs on a copy of its ICGx4 gate, or on a matched SLVT
BUFx4 buffer, with at most 16 registers in a box of 20 um half perimeter
(795 gates and 162 buffers), and the builder balances these 957 sinks. At
SS the gates took 28 to 67 ps (median 43 ps) and the matched buffers 29 to
60 ps (median 42 ps). After repair, in the rebuilt placement:

=========  =========  =========  =========  ========
Corner     Insertion  Earliest   Skew       Result
=========  =========  =========  =========  ========
SS         327.7 ps   258.5 ps   69.2 ps    pass
TT         259.2 ps   203.7 ps   55.5 ps    pass
FF         223.3 ps   174.7 ps   48.6 ps    pass
=========  =========  =========  =========  ========

Setup was -0.6 ps and hold +6.3 ps after the tree's repair, with 89,282
cells and no hold buffer in front of a macro input. The skew margin at SS
is 10.8 ps on placement parasitics.

Global route
------------

The first route had no overflow after five rounds. The incremental route
after repair then stopped with ``GRT-0116`` once 663 hold buffers had gone
in. The stage now routes again from scratch after the repair, and then
repairs a second time on the new routes, with an incremental route of the
few changed nets:

.. code-block:: text

   [flow   99.2 s] routed: setup worst -337.4 ps, total -37502.6 ps, hold worst -31.4 ps, 89282 cells, 12130.0 um2
   [flow  626.7 s] routed again: setup worst -49.3 ps, total -363.8 ps, hold worst -26.7 ps, 90499 cells, 12302.8 um2
   [flow  687.6 s] repaired: setup worst -0.5 ps, total -0.5 ps, hold worst 10.0 ps, 90581 cells, 12310.9 um2
   Total          7105369       1569182           22.08%             0 /  0 /  0

Before the second repair, the worst path ran from the write unit's head
register at the west end to ``wd_in`` of the east chroma macro
``u_chroma_l1_p0``, about 230 um. A hold buffer (HB4xp67, 134 ps) sat right
after the register, where it serves the near luma macros of the same net,
the wire took four repeaters, and the macro was clocked 83 ps ahead of the
launching register. Hold missed by 26.7 ps on a scan input in the read-out's
FIFO. The second repair closed both to -0.5 ps and +10.0 ps.

On this database: 86,712 standard cells of 12,198 um2 (taps left out),
44.58% utilization, 0.3% SLVT, and the scan shift simulation passes through
all 16 chains of 11,453 flops. The four-state reset simulation passes on
the synthesized netlist.

Sign-off run on the global-route database
-----------------------------------------

``signoff run`` of every check, with ``files.odb`` pointed at this
database in a copy of the configuration (the committed one names the final
database, which does not exist yet), took 6 minutes on 6 jobs:

.. code-block:: text

   SIGNOFF FAIL dmvr-a (not signed off): 14 passed; failed: routing, power, ir, drc, lvs, corners,
   parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record

Design, bench, coverage, mutants, gate-level simulation (synthesized and
this netlist, three random starts and all ones), size, equivalence with the
synthesized netlist, the RTL comparison (5 of 38,457 points on 20,000
random cycles, the rest proved), structure, crossings, placement, macros
and grid passed, and the goals (53 and 49 cycles). The copies of the clock
gates were proved as enables. Every failure comes from the missing detailed
routing: no routed net to extract, so no timing, power or IR drop, open
nets in the routing check, and no GDS for DRC and LVS. ``record`` has no
row until a full run is recorded.

Detailed routing, trial
-----------------------

Detailed routing was started on the database before the second repair, to
see whether the density strips help the router. Its first pass left 50,461
markers in 16.3 minutes, against 54,309 in r08, with the same mix (12,114
end-of-line keep-out markers on M2, against 13,113). The strips therefore
change little, and the markers are spread over the band rather than held
in the strips. The trial was stopped after that pass, because its database
had been replaced.

A second trial routed the repaired database for two passes on 12 threads
(a copy of the stage script with ``-droute_end_iter 1``), to reach the
final stage early: 50,445 markers after pass 0 and 14,188 after pass 1, in
28 minutes. It then stopped in the row fill, before writing its database:

.. code-block:: text

   [flow 1703.8 s] detailed routing done
   [ERROR DPL-0050] No fillers found for LVTN.

The flow filled with RVT fillers only, and the LVT cells' implant needs
LVT fill beside them. The fill list now holds the fillers of every Vt.
Run r08 would have stopped at the same step.

Not done
--------

Detailed routing of the repaired database, which takes about three hours
on 8 threads at r08's rate, and everything after it: GDS, extraction, the
full sign-off run, the hand-off views and revision B's routing.
