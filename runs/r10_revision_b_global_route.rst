Revision B in the shorter outline, to global routing
====================================================

Revision B rebuilt from revision A's scan netlist of run r09 on commit
0b3d91a, with ``make REV=b global-route`` (8 threads). Its core is 255.420 x
173.880 um, the north strip 9.180 um (5% of revision A's height rounded to a
pair of rows), and the die 257.580 x 176.040 um (45,344 um2).

.. code-block:: text

   [flow  274.5 s] worst slack -3.5 ps, total negative slack -12.8 ps, overflow 0
   [flow  192.4 s] hold repaired: setup worst 0.9 ps, total 0.0 ps, hold worst 10.0 ps, 88877 cells
   [flow  192.5 s] 1 hold buffers in front of macro inputs
   [flow  527.4 s] routed again: setup worst -36.6 ps, total -240.4 ps, hold worst -1.1 ps, 89659 cells
   [flow  594.6 s] repaired: setup worst 0.1 ps, total 0.0 ps, hold worst 8.8 ps, 89798 cells, 12209.6 um2
   Total          6621548       1568373           23.69%             0 /  0 /  0

Global placement took 800 s, against 280 s for revision A, because the
netlist carries revision A's placement buffers into a denser core.

The clock tree (scripts/clock_tree.tcl, placement parasitics, both modes):

=========  =========  =========  =========  ========
Corner     Insertion  Earliest   Skew       Result
=========  =========  =========  =========  ========
SS         315.0 ps   241.2 ps   73.8 ps    pass
TT         247.8 ps   190.0 ps   57.8 ps    pass
FF         213.7 ps   163.4 ps   50.3 ps    pass
=========  =========  =========  =========  ========

scripts/kept_pins.tcl on both clock tree databases: all 1,380 signal pins
kept (466 west, 562 east and 222 south at identical coordinates, the 130
north pins in order on the new edge), and insertion and skew within the
limits in both revisions. On the global-route database the utilization is
48.38% (86,166 standard cells, 12,104 um2) and the SLVT share 0.4%.

The skew margin at SS is 6.2 ps, thinner than revision A's. Detailed
routing, GDS and sign-off of revision B were not run.
