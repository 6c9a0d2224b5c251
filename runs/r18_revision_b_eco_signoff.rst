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
revisions starts, did not exist when revision B's database was done, so
``signoff run -D rev=b`` ran with ``--only`` on every group but
``frozen``. Revision A's detailed routing ran beside it at 14 threads.
The first run, at 4 jobs, was stopped by the kernel's out-of-memory killer
after 18 of its groups had passed (the run's processes had been given the
higher out-of-memory score, so that the routing would keep its memory).
The groups that it had not finished ran again at 2 jobs, in runs of their
own. No group failed.

.. code-block:: text

   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  placement    4 of 4 items passed, 78 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  lvs          7 of 7 items passed, 475 s
   PASS  grid         7 of 7 items passed, 535 s
   PASS  electrical   13 of 13 items passed, 734 s
   PASS  parasitics   3 of 3 items passed, 736 s
   PASS  slack        36 of 36 items passed, 739 s
   PASS  corners      11 of 11 items passed, 740 s
   PASS  coverage     3 of 3 items passed, 850 s
   PASS  crossings    8 of 8 items passed, 888 s
   PASS  bench        16 of 16 items passed, 900 s
   PASS  power        4 of 4 items passed, 1119 s
   PASS  rtl          7 of 7 items passed, 1229 s
   PASS  macros       11 of 11 items passed, 1072 s
   PASS  routing      6 of 6 items passed, 1554 s
   PASS  ir           2 of 2 items passed, 1652 s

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

What was not run
----------------

- ``frozen`` for revision B, and so a whole ``signoff run -D rev=b`` with
  one verdict: it needs revision A's routed database.
- The kept-pin and clock script on both final databases, and revision B's
  hand-off views.
