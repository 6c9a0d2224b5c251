Revision B routed, and its ECO
==============================

This run took revision B from run r16's global-route database (commit
81c3854, on the same machine) through detailed routing at 14 threads to
its end, then into the ECO stage. Nothing in the flow changed, so the
stamps of every earlier stage held and no earlier stage ran again.

Detailed routing
----------------

The stage took 3 h 57 min (14,228 s), of which the router took 3 h 49 min
at a peak of 33.5 GB. It ended with 8 markers, the count after pass 28,
the last that the log gives:

.. code-block:: text

   [INFO DRT-0267] cpu time = 21:29:14, elapsed time = 03:49:27, memory = 27549.90 (MB), peak = 33459.59 (MB)
   [flow 14073.2 s] check macros: 14 macros, 0 faults
   [flow 14212.9 s] check supplies: 0 faults
   [flow 14213.0 s] router markers left: 8

The first eight passes repeated run r16's counts exactly (53,726 to 960),
and ran faster (18.6 minutes for the first pass against 28.3), with nothing
else on the machine. Why r16's first pass at the same thread count was
slower is not known. A probe of the router's memory (below) shared the
machine during passes 17 to 22.

=====  ==========  ==============
Pass   Markers     Elapsed (min)
=====  ==========  ==============
0      53,726      18.6
1      15,481      20.2
2      13,923      14.3
3      3,598       13.8
4      1,945       8.8
5      1,363       6.0
7      960         5.3
9      579         7.8
11     344         12.6
13     150         15.4
15     101         17.5
16     45          13.3
17     45          8.6
18     16          2.4
22     8           10.7
28     8           0.3
=====  ==========  ==============

Passes 0 to 17 took 3 h 24 min, and passes 18 to 28 took 25 minutes and
removed 37 of the last 45 markers. From pass 11 to pass 17 each pass took
7 to 18 minutes with only 1.3 to 2.4 cores busy (cpu time over elapsed),
so one search window held each of those passes up.

Where the markers were
~~~~~~~~~~~~~~~~~~~~~~

The router's marker reports put most late markers at the two mouths of
the middle channel, between luma banks 1 and 3 of each list, on the side
of bank 1 (the channel runs from x 123.7 to 133.9 um). Markers in the
windows x 110 to 140 um, y 38 to 62 um (south mouth) and y 105 to 132 um
(north mouth):

============  =======  ===========  ===========
After pass    Total    South mouth  North mouth
============  =======  ===========  ===========
5             1,363    547          336
10            394      223          108
15            101      31           58
20            13       2            8
End           8        1            5
============  =======  ===========  ===========

After pass 10, the markers within x 115 to 145 um and y 30 to 70 um
named the read data nets of ``u_luma_l1_b1`` 161 times and those of
``u_luma_l1_b3`` 37 times, on M2 to M6. Cell density in 8 by 4 um windows on the global-route databases, by
cell centre:

=================================================  ==========  ==========
Windows                                            Revision A  Revision B
=================================================  ==========  ==========
Whole band between the macro rows                  52.5%       57.3%
South mouth, x 120 to 136 um, y 52 to 60 um        67% to 73%  72% to 73%
=================================================  ==========  ==========

The mouths are as full in both revisions, but revision B's band is 9.18 um
lower and 4.8 points fuller as a whole, so the router has less room around
the mouths to move their wires aside. The 8 markers left at the end:

.. code-block:: text

   Short          M3  bank_rows[2159] and VDD                 125.73, 52.09
   Short          M3  clknet_match_7 and VDD                  77.13, 58.03
   Short          M4  bank_rows[190] and VSS                  125.53, 123.12
   Metal Spacing  M3  _059353_ and VSS                        168.83, 125.26
   Metal Spacing  M3  net8089 and u_luma_l0_b1.u_macro        121.82, 128.15
   Metal Spacing  M3  net7255 and VDD                         125.82, 123.37
   Metal Spacing  M3  net7850 and VSS                         125.63, 122.56
   Metal Spacing  M3  net9452 and u_luma_l0_b1.u_macro        114.52, 128.15

A lower cell density at the middle channel's mouths is the first change to
try if a later run must route faster. It was not tried here.

.. image:: r17_route.png

Revision B after detailed routing (``build/flow/dmvr_b/5_2_route.odb``,
drawn by ``flow/picture.tcl`` and reduced to 640 pixels wide).

Router memory
~~~~~~~~~~~~~

During pass 17 the router's 29.6 GB resident memory lay mostly in the
C library's per-thread allocation arenas (23.6 GB in mappings of 64 MB or
less), against 3.7 GB on the main heap, so most of it is probably memory
that finished search windows had freed but that the arenas kept. A copy of the
stage with ``MALLOC_ARENA_MAX=2`` and 12 threads, on the same global-route
database and beside the last passes, was still in pin access after 22
minutes, where the stage takes 3.6 minutes, and was stopped. Fewer arenas
are not a way to run two detailed routings side by side.

ECO
---

The ECO stage timed the routed database on the kit's extraction:

.. code-block:: text

   [flow  208.5 s] routed: setup worst -24.0 ps, total -98.0 ps, hold worst -1.3 ps, 396167 cells, 21008.0 um2
   [flow  363.5 s] setup repaired: setup worst 40.0 ps, total 0.0 ps, hold worst -3.5 ps, 90927 cells, 12540.4 um2
   [flow  374.8 s] hold repaired: setup worst 27.0 ps, total 0.0 ps, hold worst 10.0 ps, 91019 cells, 12549.5 um2
   [flow  377.7 s] 352 cells added, 121 resized, 266 swapped in Vt, 3 removed
   [flow  384.8 s] 7 more nets on the markers of detailed routing
   [flow  384.8 s] 941 nets to reroute

Its timing report of the routed database, by corner:

.. code-block:: text

   slow  setup worst   -24.0 ps, total     -98.0 ps, hold worst   24.5 ps, total     0.0 ps, 7 slew violations
   fast  setup worst   191.7 ps, total       0.0 ps, hold worst   -1.3 ps, total    -3.5 ps, 0 slew violations

The global-route estimate (-3.2 ps) was 20.8 ps optimistic at the worst
slack, against 0.6 ps for revision A in run r15. Repairing hold took
13 ps of the setup margin back.

Three of the four routing attempts stopped on a scan flop's ``SE`` pin
with no access point (DRT-1231), each on a net that had kept its wires:

.. code-block:: text

   [flow  895.3 s] no access point on u_rv_buffer.head_data\[48\]$_DFF_P_/SE, its net ripped up
   [flow 1405.3 s] no access point on g_list\[0\].g_pair\[2\].u_arbiter.g_mouth\[1\].mouth_row\[3\]$_DFF_P_/SE, its net ripped up
   [flow 2208.0 s] no access point on u_sequencer.g_transport\[0\].bottom\[145\]$_DFF_P_/SE, its net ripped up

The first attempt's log names two pins, the first two listed above, since
the router's threads report them before it stops. The stage rips up the
net of the first pin only, so the second attempt stopped on the second pin
8.5 minutes later. Ripping up the nets of every pin that an attempt names
would have saved that attempt. The flow was not changed in this run, since
that would have started the stage again.

The fourth attempt routed on:

=====  ==========  ==============
Pass   Markers     Elapsed (min)
=====  ==========  ==============
0      9,136       10.3
1      1,040       9.9
2      864         2.1
3      174         3.8
4      140         2.4
5      92          1.9
6      85          25.3
=====  ==========  ==============

Markers after pass 5 of the fourth attempt: 82 of 92 lay at the south
mouth of the middle channel (x 120 to 130 um, y 50 to 60 um), the same
place as in detailed routing, on the read data of ``u_luma_l1_b1``, the
``bank_rows`` nets and a clock net of a mouth's gate.

Pass 6 took 25.3 minutes with about one core busy (cpu time 26.8
minutes) and removed 7 markers. The stage was stopped 3 s into pass 7,
1 h 39 min after it started, at a peak of 33.6 GB, since it could not end
in the time left. It writes its database only once routing ends
with no marker, so it left none.

Revision A's ECO in run r15 took 7 passes to reach 0 markers from 6,857.
In both stages of this run the mouths of the middle channel set the pace,
and a lower cell density there is the change to judge next, at placement
and global routing first.

What was not run
----------------

- The end of revision B's ECO stage, its Vt swap and final stages, GDS,
  ``signoff run -D rev=b``, its own checks and hand-off views. The ECO
  stage was stopped in its fourth routing attempt, since it could not end
  in the time left, and left no database.
- Revision A's detailed routing, ECO and later stages on the current flow.
  Revision A's signed-off figures are still those of run r15, and revision
  A's routed database, which the [frozen] table of both revisions starts
  from, does not exist on this machine.
- The kept-pin comparison on final databases, and ``make signoff`` as a
  whole.
- A lower cell density at the mouths of the middle channel, and ripping up
  the nets of every pin that an ECO routing attempt names. Both are changes
  to the flow that make its detailed routing and ECO stages run again.
