First detailed routing of revision A
====================================

Revision A in the 42% outline (core 259.902 x 185.760 um), rebuilt on
commit c3ef762 with ``make REV=a final`` (8 threads), which runs synthesis
through global routing, then detailed routing, the final stage and the GDS.
The routing was stopped after 12 passes, so the final stage, the GDS and
the full sign-off run did not take place on this database.

Clock tree and global route
---------------------------

``make cts check-clock`` gave the tree of run r07 again: SS 341.2 ps
insertion and 64.2 ps skew, TT 265.8 and 41.7, FF 226.1 and 34.1, on
placement parasitics. Global routing:

.. code-block:: text

   [flow  112.5 s] routed: setup worst -65.8 ps, total -22951.9 ps, hold worst -17.7 ps, 89482 cells
   [flow  620.6 s] repaired: setup worst -2.4 ps, total -20.3 ps, hold worst 8.7 ps, 90216 cells, 12143.5 um2
   Total          7447684       1526041           20.49%             0 /  0 /  0

The worst path is the interpolator's vertical filter (21 logic levels, 790
ps of cells and wire) with 44 ps of clock skew against it. The database held
86,190 standard cells of 12,026 um2 with the taps left out, which is 41.6%
of the core less the macros. That is below the floorplan check's band of 42
to 46%, so the outline was sized again from this area (run r09).

Structure, crossings, gate-level simulation, equivalence and the RTL
comparison passed on the global-route database of run r06, which has the
same RTL and synthesis, with the [[allow]] and [[crossing]] entries now in
signoff/dmvr.toml (``signoff run --only`` into folders of their own).

Detailed routing
----------------

The router took 3 minutes for pin access and then:

========  ========  =========
Pass      Markers   Minutes
========  ========  =========
0         54,309    24.1
1         21,111    27.4
2         19,470    20.9
3          7,920    18.8
4          5,233    10.6
5          4,144     9.4
6          3,526     8.2
7          3,159     7.9
8          2,730     9.5
9          1,842     8.0
10         1,168    10.8
11           662    13.0
12           497    11.2
========  ========  =========

It peaked at 32.6 GB. After pass 0 most markers were on M2 to M4:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   Short                0      1   7386    353   1943     54   2441     59    323
   eolKeepOut           0      0  13113      0   3114      0   3714      0    645
   Metal Spacing      181      0   1525      0   2457      0   1237      0    131

The placement's estimated routing density (RUDY) was highest in strips
along the inner edges of both macro rows, where the write data, the read
data from the channel mouths and the macro pins' escapes all run. The
routing used M2 to M7 only (895,000 um of wire after pass 0).

The run was stopped after pass 12, three hours in, because at 10 to 13
minutes a pass it could not finish and be signed off within the session,
and because its outline had already been replaced (run r09). The next
outline thins the cells in those strips during global placement.
