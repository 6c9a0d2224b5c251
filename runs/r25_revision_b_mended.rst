Revision B of the mended read-out
=================================

This run took revision B of commit 003b122 from run r24's global-route
database (same machine, same build folder, flow of release 1.0) through
detailed routing at 14 threads, then into the ECO stage. Nothing in the
flow changed, so the stamps of every earlier stage held and no earlier
stage ran again.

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
r18). The attempt was in its ninth pass when the run was stopped, at 03:45
UTC, so the stage wrote no database. ``build/flow/dmvr_b/5_2_route.odb``
and its stamp are kept, and the ECO stage starts again from them.

Not run
-------

Revision B's hold round, Vt swap, final stage and GDS, ``signoff run -D
rev=b`` with the ``frozen`` check against revision A's routed database,
the own checks on its final database (the kept-pin comparison among them)
and its hand-off views did not run in this run.

A local CI run (``.ci/run`` on a clean clone of commit e8a08b6, empty home
folder) passed in 744 s beside the detailed routing.
