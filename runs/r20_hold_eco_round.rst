A second ECO round for hold
===========================

Revision B's worst hold slack at FF was +4.5 ps after its ECO stage (run
r18), below the 6 ps by which a flat run of the top can read hold inside
the block lower. One endpoint lay below 9.6 ps and five below the ECO
stage's 10 ps margin, because the rerouting at the end of the ECO stage
lengthens or shortens wires that hold repair had timed on the placement
estimate. A larger margin in the same stage took in 3,112 endpoints and
would have passed the utilization band (run r19). This run adds a second
ECO round, ``5_3_eco_hold`` (commit 2326478), which repairs hold alone on
the first round's routed and extracted database at the same 10 ps margin,
legalizes the new cells, and reroutes only the nets whose pins changed.
Both revisions went through it to GDS, sign-off and their hand-off views,
on the same machine and build folder as runs r16 to r19.

The round has a script of its own, ``flow/dmvr/eco_hold.tcl``, and uses
the timing round's routing attempt script unchanged. Its extraction,
rerouting and attempt loop repeat those of ``flow/dmvr/eco.tcl``. Merging
the two into shared procedures changes the timing round's inputs and reruns
it (2 h 5 min for revision B, 80 minutes for A), so that was left for the
next full rebuild. The timing round's databases did not run again.

Revision B
----------

.. code-block:: text

   [flow  116.3 s] extracted: setup worst 11.9 ps, total 0.0 ps, hold worst 4.5 ps, 395025 cells, 21008.0 um2
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [flow  134.0 s] hold repaired: setup worst 11.9 ps, total 0.0 ps, hold worst 10.0 ps, 91025 cells, 12550.1 um2
   [flow  141.1 s] 12 nets to reroute

The first two routing attempts stopped in their first pass on an SRAM
output pin without an access point (``u_luma_l0_b1`` ``rd_out[5]``, then
``u_luma_l1_b1`` ``rd_out[166]``), about 14 minutes each, on nets that
were not being rerouted. The stage ripped up the net of each, and the
third attempt routed to no marker in 20 minutes at a peak of 33.2 GB.
Its first two passes cover the whole die and take 9 minutes each, however
few nets are open:

=====  ========  ==============
Pass   Markers   Elapsed (min)
=====  ========  ==============
0      190       9.1
1      16        9.2
2      13        0.4
3      2         0.5
4      2         0.0
5      0         0.7
=====  ========  ==============

The stage took 59 minutes. On its extraction:

.. code-block:: text

   [flow 3558.6 s] rerouted: setup worst 11.8 ps, total 0.0 ps, hold worst 6.8 ps, 91025 cells, 12550.1 um2

The two repaired endpoints of ``u_luma_l1_b2`` (``wd_in[44]`` and
``wd_in[32]``) now have 71.9 and 98.4 ps of hold slack at FF, since their
hold buffers (``HB4xp67``) came out slower on their routed wires than on
the estimate. The new worst endpoint is ``wd_in[33]`` of the same macro,
at +6.84 ps, against +10.88 ps before the round. Its path is a head
register and one inverter, and its routing in the DEF is the same as in
run r18's, but the load on the inverter fell from 31.45 to 27.35 fF and
the wire delay to the pin from 21.8 to 18.7 ps. That points to less
coupling to a neighbouring wire that the round rerouted next to the same
pin row (the neighbour was not identified). The Vt swap then moved
one new hold buffer (``hold16030``, 321.1 ps of slew at SS against
320 ps) to the L flavour, with hold unchanged.

Revision A
----------

Revision A had two endpoints at 9.99 ps, just below the margin. The round
inserted 2 hold buffers and rerouted 4 nets in one attempt (no stop),
which took 21 minutes at a peak of 33.3 GB, and the stage 35 minutes:

.. code-block:: text

   [flow  162.6 s] extracted: setup worst 14.7 ps, total 0.0 ps, hold worst 10.0 ps, 474146 cells, 23357.9 um2
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [flow 2086.4 s] rerouted: setup worst 15.1 ps, total 0.0 ps, hold worst 10.0 ps, 91447 cells, 12613.9 um2

The Vt swap found no slew miss.

Sign-off
--------

``make REV=a signoff-run RECORD=1`` ran every group at 8 jobs (28
minutes), with nothing else on the machine. Revision B's run (the same
target with ``REV=b``, 29 minutes) shared the machine with revision A's
views and own checks, and with the first stages of a clean clone's build
(see the README's release section):

.. code-block:: text

   SIGNOFF PASS dmvr-a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmvr-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Revision B's ``frozen`` check ran against revision A's final database of
this run. Worst slack by corner on sign-off's extraction (both modes give
the same hold figures):

=========  ==========  ==========  ==================================
Revision,  Setup (ps)  Hold (ps)   Worst hold path
corner
=========  ==========  ==========  ==================================
A, SS      +15.1       +24.0       command queue to a list 1 mouth
                                   register's scan input
A, TT      +134.1      +15.5       inside the read-out FIFO of list 1
A, FF      +185.3      +10.0       between two list 0 mouth registers
                                   (scan input)
B, SS      +11.9       +26.4       list 1 interpolator to a sequencer
                                   transport register's scan input
B, TT      +131.5      +16.7       between two list 1 mouth registers
                                   (scan input)
B, FF      +190.8      +6.8        head register to ``wd_in[33]`` of
                                   ``u_luma_l1_b2``
=========  ==========  ==========  ==================================

The worst setup paths end where they did: in revision A at write data
pin 7 of ``u_chroma_l1_p1``, and in revision B at the read-out's picked
row (``u_readout.g_list[0].picked[87]``, +11.85 ps against +11.87 ps).
The deck ran on 99 of 494 windows in A and 94 of 468 in B, with no marker
of a judged rule.

Before and after
----------------

Sign-off's figures, the clock script's and the SLVT script's cell count.
Runs r19 and r18 are the databases that this run started from.

==========================  =========  =========  =========  =========
Figure                      A, r19     A, r20     B, r18     B, r20
==========================  =========  =========  =========  =========
Setup at SS (ps)            +14.7      +15.1      +11.9      +11.9
Hold at FF (ps)             +9.99      +10.00     +4.53      +6.84
Hold at TT (ps)             +15.5      +15.5      +16.7      +16.7
Hold at SS (ps)             +24.0      +24.0      +26.5      +26.4
Hold buffers of the round   n/a        2          n/a        6
Cells                       87,576     87,578     87,387     87,393
Cell area (um2)             12,500.9   12,501.1   12,443.6   12,444.2
Wire length (um)            886,430    886,432    881,214    881,359
IR drop VDD / VSS (%)       1.22/1.30  1.22/1.30  1.31/1.35  1.31/1.35
Power at TT (mW)            102.41     102.41     102.39     102.39
``clk`` at SS, insertion /  318.6/60.2 318.6/60.6 334.7/75.2 335.1/75.2
skew (ps)
``clk`` mean at registers,  287.1      287.0      289.2      289.6
SS (ps)
==========================  =========  =========  =========  =========

The round's repair changed no cell or net of the clock tree. The small
shifts in the clock figures were not traced.

Hand-off views and own checks
-----------------------------

``make handoff`` and ``make check-handoff`` ran for both revisions after
their sign-off runs, revision A's views once more after the own checks so
that their README.txt judges the clock script's figures. Both README.txt
files say SIGNOFF PASS. The checks passed:

.. code-block:: text

   pass netlist instances: module dmvr 87592 instances, database 87592 after 386563 fill and tap cells, 0 missing, 0 extra, 0 of another master
   pass liberty order clock-to-output: 9842 of 9842 clock-to-output table points ordered slow > typical > fast
   pass gds pins: 1406 pin shapes and 1382 labels in dmvr, database 1406 terminal boxes, 0 missing, 0 extra, 0 terminals without a label on their pin
   [views] every check passed for build/handoff/dmvr_a
   pass netlist instances: module dmvr 87407 instances, database 87407 after 307617 fill and tap cells, 0 missing, 0 extra, 0 of another master
   pass liberty order clock-to-output: 9842 of 9842 clock-to-output table points ordered slow > typical > fast
   pass gds pins: 1406 pin shapes and 1382 labels in dmvr, database 1406 terminal boxes, 0 missing, 0 extra, 0 terminals without a label on their pin
   [views] every check passed for build/handoff/dmvr_b

``make signoff-scripts`` ran on both final databases (17 minutes) and
passed:

.. code-block:: text

   scan shift: pass, 16 chains of 11919 flops shift alternating bits and a walking one
   utilization: pass, 45.69% of 27361.7 um2 (core less macros), target 44.0%, band 42.0 to 46.0%
   slvt share: pass, 315 of 87578 cells are SLVT, 0.36%, limit 25%
   utilization: pass, 49.74% of 25016.9 um2 (core less macros), target 48.0%, band 46.0 to 50.0%
   slvt share: pass, 301 of 87393 cells are SLVT, 0.34%, limit 25%
   reset x: pass, every control output is 0 or 1 for 300 clk cycles after both resets
   kept pins: pins pass
     revision a: insertion at most 318.6 ps, skew at most 60.6 ps (parasitics spef)
     revision b: insertion at most 335.1 ps, skew at most 75.2 ps (parasitics spef)
   kept pins: pass, pins kept and insertion within 350.0 ps, skew within 80.0 ps in both revisions

.. image:: r20_route.png

Revision A's final database (``build/flow/dmvr_a/6_final.odb``, drawn by
``flow/picture.tcl`` and reduced to 640 pixels wide). Revision B's
picture is in run r18's record. This run added 6 cells to it.

Clean clone of the release commit
---------------------------------

A clean clone of commit 2326478, with an empty build folder, then ran the
stages of ``make signoff`` up to global routing: revision A to global
placement, then both revisions to global routing side by side, as the
target runs them. They took 88 minutes (5,275 s), beside revision B's
sign-off run and a CI run. Stage times (s):

==========  =====  =========  =========  ======  =====  ============
Revision    Synth  Floorplan  Global     Place   Clock  Global route
                              placement          tree
==========  =====  =========  =========  ======  =====  ============
A           177    23         443        548     656    2,108
B           n/a    20         1,521      551     690    1,847
==========  =====  =========  =========  ======  =====  ============

Both global-routed databases are identical, byte for byte (equal
SHA-256), to those in the build folder of runs r16 to r20, from which runs
r17 to r20 routed. Every stamp up to global routing, and revision A's
stamp of detailed routing, is equal too (91,158 cells and -10.9 ps of estimated setup slack after repair in
revision A, 90,670 cells and -3.2 ps in revision B). Revision A's detailed
routing in the clone then began with the same 48,756 markers after its
first pass as in run r18.

Revision A's detailed routing in the clone was stopped in its 17th pass,
1 h 54 min in, with 56 markers left after the 16th, since it would not have
ended in time. It will run again from its global-routed database.

What failed or was not run
--------------------------

- Revision B's first ``signoff run`` of this run, at 2 jobs beside revision
  A's routing, was stopped by the kernel for memory (``Out of memory:
  Killed process ... (python3) ... oom_score_adj:800``) after its
  equivalence group, with no verdict. The routing beside it went on. The
  run was repeated after revision A's sign-off, with nothing else routing.
- The rest of the clean clone's ``make signoff``: both revisions' detailed routing, ECO rounds and final stages, both
  sign-off runs and the own checks, about 12 more hours. They are left to
  the next sessions, each stopping between stages, in the same clone.
- ``signoff run --release``, since the pending list is not empty.
