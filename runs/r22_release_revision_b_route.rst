Release 1.0 build: revision B's detailed routing
================================================

This run goes on with the release build of commit 2326478 in the same
clean clone as runs r20 and r21 (see the record of run r21 for the build
so far). The make stamps found every stage before revision B's detailed
routing up to date, so ``make REV=b route`` ran only that stage. It ran
alone on the machine, at the flow's fixed 14 threads.

Result
------

Stage times are the ones that make measures for each stage.

==================  ==========  ===========  ============================
Stage               Clone (s)   Run r17 (s)  Database equal to r20's
==================  ==========  ===========  ============================
Detailed routing    12,266      14,226       yes (router markers left: 8)
==================  ==========  ===========  ============================

The routed database is identical, byte for byte (equal SHA-256), to
revision B's routed database of the stage-by-stage build, from which
run r20's final database, signed off with SIGNOFF PASS, was made. The
router's 29 passes (0 to 28) gave the same marker counts as in run r17,
from 53,726 after pass 0 to 8 after pass 28, and the stage's own
checks found no fault:

.. code-block:: text

   [flow 12137.8 s] detailed routing done
   [flow 12150.4 s] check macros: 14 macros, 0 faults
   [flow 12254.0 s] check supplies: 0 faults
   [flow 12254.0 s] router markers left: 8
   [flow 12256.1 s] wrote 5_2_route.odb

The router's memory peaked at 33.5 GB of the machine's 47 GB. The 8
markers are the ones that run r17 left at the mouths of the middle
channel; the ECO timing round reroutes their nets, as in run r18.

The stage took 1,960 s less than in run r17, during whose last passes
a trial copy of the stage ran beside it. The rest of the difference was
not looked into.

What is left
------------

- Revision B's ECO timing round (7,501 s in run r18), its hold round
  (3,560 s in run r20), Vt swap and final stages (about 6 minutes). The
  timing round was not started in this run, because it would not have
  ended with time left to record it; the build stops only between stages.
- The sign-off run of each revision (about 30 minutes each) and the own
  checks (about 17 minutes), which ``make signoff`` runs once both final
  databases are up to date.
- ``signoff run --release``, which was not run, because the pending list
  is not empty.
