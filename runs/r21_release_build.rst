Release 1.0 build from a clean clone
====================================

Release 1.0 is commit 2326478. Its sign-off needs one ``make signoff``
from a clean clone with an empty build folder, about 15 hours on this
machine, so the build runs in the same clone over several working
sessions and stops only between stages. The make stamps hash each stage's
inputs, so every session picks up where the last finished stage left off
and reruns nothing. This record collects the stages as they finish.

Stages up to global routing of both revisions ran in 88 minutes (run
r20). Revision A's first detailed routing in the clone was stopped in its
17th pass and left no database.

Revision A to GDS
-----------------

``make REV=a final`` then ran alone on the machine, at the flow's fixed 14
threads, from the clone's global-routed database. Each stage's database is
identical, byte for byte (equal SHA-256), to the one of the stage-by-stage
build of runs r18 to r20, whose final database passed sign-off in run r20.
The SPEF files differ only in their ``*DATE`` line.

==================  ==========  ===============  ============================
Stage               Clone (s)   Runs r18 to r20  Database equal to r20's
                                (s)
==================  ==========  ===============  ============================
Detailed routing    8,622       8,856            yes (router markers left: 3)
ECO, timing round   5,515       4,871            yes
ECO, hold round     2,062       2,088            yes
Vt swap             157         137              yes
Final and GDS       241         221              yes, GDS too
==================  ==========  ===============  ============================

The detailed routing passes gave the same marker counts as in run r18,
from 48,756 after the first pass to 3 after the last. The timing round
again needed three routing attempts, the first two stopping on SRAM pins
of ``u_luma_l0_b1`` without an access point (``rd_out[44]``, then
``wd_in[11]``), as in run r19. The stage took 644 s longer than in run r19
with the same database at every step. The cause was not looked into.

.. code-block:: text

   [flow  135.6 s] extracted: setup worst 14.7 ps, total 0.0 ps, hold worst 10.0 ps, 474146 cells, 23357.9 um2
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [flow 1620.0 s] detailed routing done, router markers left: 0
   [flow  208.1 s] extracted: setup worst 15.1 ps, total 0.0 ps, hold worst 10.0 ps, 474141 cells, 23357.9 um2

The last line is the final stage's own extraction. The GDS was compared
record by record with that of run r20, leaving out the dates in the
library and structure headers (139 records), and was equal. The netlists
written by synthesis, scan insertion and the final stage are equal too.

``make REV=a final`` took 16,602 s (4 h 37 min), against 16,173 s for
the same stages in the stage-by-stage build. Revision A's final database
is the one that gave SIGNOFF PASS in run r20, but the clone's own sign-off
run has not been made. ``make signoff`` runs it after both revisions' final
stages.

What is left
------------

- Revision B's detailed routing (3 h 57 min in run r17), its ECO rounds
  (2 h 5 min and 59 minutes, runs r18 and r20) and final stages.
- The sign-off run of each revision (about 30 minutes each) and the own
  checks (about 17 minutes), which ``make signoff`` runs once both final
  databases are up to date.
- ``signoff run --release``, which was not run, because the pending list
  is not empty.
