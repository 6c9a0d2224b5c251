Revision B routed from the frozen netlist
=========================================

This run started from an empty build folder on a new machine. Revision A
was built again through global routing, revision B beside it, and revision
B's detailed routing was started. Revision A's detailed routing was started
at 14 threads and stopped, as described below, so neither revision has a
routed database from this run, and nothing was signed off.

Both revisions to global routing
--------------------------------

``make signoff`` now takes revision B to global routing beside revision A,
once revision A's global placement has written the scan netlist. Commit
04e8523 ran the two builds side by side, with a CI run on the same machine
for part of the time. Stage times in seconds:

==================  ==========  ==========
Stage               Revision A  Revision B
==================  ==========  ==========
Synthesis           252         (A's)
Floorplan           34          22
Global placement    480         1,676
Placement           562         631
Clock tree          856         773
Global routing      2,472       2,417
==================  ==========  ==========

Revision A's stages up to global routing took 78 minutes, and revision B's
ended 27 minutes later. Revision A's global routing reached the same figures
as in run r15 (setup -10.9 ps, total -45.1 ps, hold +10.0 ps, 91,158
cells), so its stages up to there repeat exactly. Revision B's global
routing, with no overflow on any layer:

.. code-block:: text

   [flow  223.6 s] routed: setup worst -225.1 ps, total -50485.7 ps, hold worst -26.6 ps, 88883 cells, 12225.9 um2
   [flow 2145.2 s] routed again: setup worst -55.2 ps, total -437.0 ps, hold worst -2.6 ps, 90564 cells, 12493.4 um2
   [flow 2332.7 s] repaired: setup worst -3.2 ps, total -17.1 ps, hold worst 10.0 ps, 90670 cells, 12504.4 um2

Detailed routing threads
------------------------

This machine is slower per core than the one of run r15: synthesis, alone
on the machine in both runs, took 252 s against 130 s.

Commit 04e8523 raised the detailed routing from 8 to 14 threads, since the
stage runs alone. On revision A's global-route database the first pass took
24.4 minutes (cpu time 5 h 6 min, 12.5 cores busy) at a peak of 30.5 GB,
with revision B's global routing beside it for most of the pass. The second
pass was half done after 11.4 minutes at 34.2 GB. Set against run r15's 20
minutes per pass at 8 threads, this looked slower, so commit b59b67e went
back to 8 threads and the stage was stopped. Revision B's detailed routing
then ran at 8 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 53726.
   [INFO DRT-0267] cpu time = 06:09:06, elapsed time = 00:48:44, memory = 26726.41 (MB), peak = 28092.75 (MB)

Its first pass kept 7.6 cores busy for 48.7 minutes, twice revision A's
elapsed time at 14 threads. The comparison with run r15 had set two
machines against each other, so commit 81c3854 returned to 14 threads, and
revision B's detailed routing was started again from its global-route
database. Both runs of revision B on this machine:

==============================  ===============  ===============
Revision B, detailed routing    8 threads        14 threads
==============================  ===============  ===============
Pin access                      8.5 min          5.9 min
First pass                      48.7 min         28.3 min
First pass, 80% to 90%          5.9 min          3.3 min
Violations after the first      53,726           53,726
pass
Peak in the first pass          28.1 GB          30.3 GB
==============================  ===============  ===============

A CI run shared the machine during the 8-thread pin access and the first
21 minutes of its first pass, so the 80% to 90% step, run alone, is the
fairer figure: 14 threads route
1.8 times as fast, for 2.2 GB more. The first pass ends with the same
violations at both counts.

Kept pins and clock on the clock tree databases
-----------------------------------------------

``make check-clock CLOCK_STAGE=4_cts`` for each revision, then ``make
check-pins CHECK_STAGE=4_cts`` (placement parasitics):

.. code-block:: text

   1380 signal ports in a, 1380 in b, supplies {VDD VSS}
   north edge: 185.220 um in a, 176.040 um in b, where 130 of 130 north pins of a lie
   kept pins: pins pass
   revision a: insertion at most 329.9 ps, skew at most 53.0 ps (parasitics estimated)
   revision b: insertion at most 334.1 ps, skew at most 56.0 ps (parasitics estimated)
   kept pins: pass, pins kept and insertion within 350.0 ps, skew within 80.0 ps in both revisions

The script was then given a copy of revision B's database in which
``cmd_data[7]`` was moved one M7 track (0.064 um) east. It exited with 1:

.. code-block:: text

   FAIL cmd_data[7] (south) moved: a {{M7 40576 0 40608 256}}, b {{M7 40640 0 40672 256}}
   kept pins: pins FAIL, 1 faults
   kept pins: FAIL, 1 faults (1 in the pins)

The copy was written by a few lines of ``openroad`` that destroy the pin's
box and create it again one pitch to the east. They are not kept in the
repository.

Revision B's detailed routing at 14 threads
-------------------------------------------

Violations after each pass, against run r15's revision A (8 threads, on the
faster machine):

=====  ==============  ==================  ==============
Pass   Revision B      Elapsed, B (min)    Revision A, r15
=====  ==============  ==================  ==============
0      53,726          28.3                48,756
1      15,481          25.1                13,254
2      13,923          16.3                11,385
3      3,598           13.2                2,707
4      1,945           8.1                 1,284
5      1,363           5.7                 600
6      1,123           4.5                 not recorded
7      960             4.7                 not recorded
=====  ==============  ==================  ==============

Revision B converges more slowly than revision A: it has 960 violations
after pass 7, where revision A had 600 after pass 5. At global routing it
uses more of M2 and M4 (39.1% and 34.2% against 36.3% and 30.7%). The
routing was stopped 20% into pass 8, 1 h 55 min after it started, at a
peak of 33.4 GB, since it could not end in the time left. How many markers
remain after pass 29 is not known.

What was not run
----------------

- Revision B's detailed routing at 14 threads to its end. It was stopped
  in pass 8, so revision B's ECO, Vt swap and final stages, GDS,
  ``signoff run -D rev=b``, its own checks and hand-off views were not run.
- Revision A's detailed routing, ECO and later stages on this machine.
  Revision A's signed-off figures are those of run r15.
- The kept-pin comparison on routed databases, and ``make signoff`` as a
  whole.
