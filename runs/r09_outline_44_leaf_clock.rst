Revision A in the 44% outline, with a leaf stage of clock gate copies
====================================================================

Revision A rebuilt from synthesis to global routing in the outline that the
first routed database calls for (run r08), with the RTL, placement, clock
tree and routing changes that each step showed to be needed. Final state on
commit 1d66e30, with ``make REV=a global-route`` (8 threads).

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
in. The stage now routes again from scratch after repair:

.. code-block:: text

   [flow   92.3 s] routed: setup worst -337.4 ps, total -37502.6 ps, hold worst -31.4 ps, 89282 cells
   [flow  678.9 s] repaired: setup worst -49.3 ps, total -363.8 ps, hold worst -26.7 ps, 90499 cells, 12302.8 um2
   Total          7105371       1564328           22.02%             0 /  0 /  0

The worst path runs from the write unit's head register at the west end to
``wd_in`` of the east chroma macro ``u_chroma_l1_p0``, about 230 um. A hold
buffer (HB4xp67, 134 ps) sits right after the register, the wire takes four
repeaters, and the macro is clocked 83 ps ahead of the launching register.
Hold misses by 26.7 ps on a scan input in the read-out's FIFO, which the
repair left after the reroute.

Not done
--------

Detailed routing was not started on this database, because setup and hold
are not nearly met and the routing of r08 was still running. Next: launch
the chroma write data from registers nearer the east pairs or clock the
east macros later, then route.
