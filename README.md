# Caddisfly-DMVR

Caddisfly-DMVR is the decoder-side motion vector refinement engine of an 8K
VVC video decoder. For each bi-predicted subblock of up to 16x16 samples it
bilinear-interpolates both reference windows, searches the 25 mirrored
integer offsets on every other row with the standard's early termination,
fits the parametric error surface to 1/16 sample, and streams the padded
luma and chroma windows at the refined position to motion compensation. It
is one flat block, `dmvr`, in ASAP7 at 1.1 GHz, with 14 SRAM macros, built in
two outlines (revision A, and a shorter revision B) from one frozen netlist.

![Revision B of the current RTL after its ECO rounds in the 48% outline (run r25)](runs/r25_route.png)

The RTL at this commit reads one window row per cycle and list in the
read-out (commit 003b122). Release 1.0 read four rows in five cycles, so at
full rate with early terminations a 16x16 subblock's first window row could
leave 66 cycles after its last reference row, over the limit of 64. The
bench now holds every full-rate stream to that limit and passes: the
workload run gives 51 cycles of window latency and 53.00 cycles per 16x16
subblock (run r24).

Both revisions of the mended RTL pass sign-off. Revision A (run r24) and
revision B (run r25) each went through both ECO rounds and the Vt swap
stage to GDS, and a whole `signoff run` on each final database gives
SIGNOFF PASS (29 checks passed each, the rest not applicable, with the
`frozen` check against revision A's routed database). The own checks
pass on both: utilization, SLVT share, the clock tree at every mode and
corner, scan shift through all 16 chains, the four-state reset, and the
kept-pin comparison (all 1,380 pins). Both revisions' hand-off views are
built, and `make check-handoff` passes on them.

These results come from one build folder, in which each stage was redone
where its inputs' content had changed, and revision B's third ECO routing
attempt of run r25 ran again outside `make` from the stage's saved
database (see the record of run r25). A `make signoff` from a clean clone
has not run on this RTL, so the next release is still open (see Release).

Release 1.0 (commit 2326478) is the last design whose `make signoff` from
a clean clone passed in both outlines, with the read-out of the old RTL.
Its figures are in the last table below, from run r20.

## RTL changes after the freeze

The RTL was frozen at commit 71a43d1. From there on, an RTL change needs a
reason from a report, a review or a failing test. Two changes followed:

| Commit | Change | Reason |
|---|---|---|
| 0fcd3c3 | registers the picked window row beside the read-out's FIFO | run r11's setup miss |
| 003b122 | the pick register keeps its row while the FIFO is full, so that five rows of room let each list read one row per cycle | the bench's window latency check in the mixed set (66 cycles at commit 8cc80e2) |

The second change adds no register, and the synthesized netlist has 73,148
cells and 9,946.3 um2 against 73,213 cells and 9,952.0 um2 before it (run
r24). Revision B is built from revision A's netlist of the current RTL.
No ECO script or patch belongs to release 1.0's layout alone. The ECO
rounds are stages of the flow and run again on the mended RTL.

## Targets and measured results

Function, throughput, mutants and coverage are properties of the RTL. The
figures below are those of this commit's RTL, from the sign-off command's
bench, mutants and coverage checks in run r24.

| Target | Requirement | RTL of this commit (r24) | Source |
|---|---|---|---|
| Function | bit-exact to the standard's DMVR rules | the bench passes all 12 runs on the RTL, and on the synthesized netlist and both revisions' final netlists from random starts | sign-off bench, gatesim |
| Throughput | one 16x16 subblock every 64 cycles | 53.00 cycles, fully searched 16x16 set | sign-off bench |
| Window latency | first window row within 64 cycles of the last reference row, `win_ready` and `tmv_ready` at 1 | 51 cycles, worst over the fully searched 16x16 set (50) and the mixed set | sign-off bench |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 19 of 20 (90.0% and 95.0%); 4 survivors, listed in the plan | sign-off mutants |
| Coverage | 90% of lines and branches | 99.7% and 99.1% | sign-off coverage |

Both revisions of this commit, from their whole sign-off runs and own
checks (revision A in run r24, revision B in run r25), on sign-off's
extraction unless another source is named:

| Target | Requirement | Revision A (r24) | Revision B (r25) | Source |
|---|---|---|---|---|
| Equivalence | final netlist equal to the synthesized one and the RTL | proved (5 of 39,855 RTL points by 20,000 random cycles) | the same | sign-off equiv and rtl |
| Frozen netlist | A and B keep the logic and pin order of A's routed database | passed | passed | sign-off frozen |
| Core clock setup | 909 ps at SS, 0.63 V, 100 C, 5% OCV | +21.3 ps | +6.8 ps | sign-off slack |
| Hold | at SS, TT and FF, both modes | +10.0 ps (FF), +14.7 ps (TT), +23.7 ps (SS) | +10.0 ps (FF), +16.2 ps (TT), +25.9 ps (SS) | sign-off slack |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss at any corner (worst slew 310.7 ps of 320 ps, at SS); every port buffered | no miss (worst slew 317.3 ps, at FF); every port buffered | sign-off electrical |
| Fabric clock | 2.5 ns | met (+821.0 ps, the flow's final timing) | met (+816.5 ps, the flow's final timing) | sign-off slack |
| Clock tree, `clk` | insertion at most 350 ps, skew at most 80 ps | SS 331.5 / 73.0 ps, TT 270.7 / 67.8, FF 239.7 / 65.4 | SS 321.3 / 76.8 ps, TT 260.8 / 73.1, FF 229.8 / 71.7 | scripts/clock_tree.tcl |
| Clock tree, `hclk` | the same | at most 73.8 / 2.3 ps | at most 70.7 / 2.1 ps | scripts/clock_tree.tcl |
| SLVT | at most 25% of cells | 0.38% | 0.36% | scripts/slvt_share.tcl |
| Utilization | 44% for A, 48% for B, about 1.4:1 | 45.67%, core 255.420 x 183.060 um, die 257.580 x 185.220 um (47,709 um2) | 49.79%, core 255.420 x 173.880 um, die 257.580 x 176.040 um (45,344 um2) | scripts/utilization.tcl |
| Kept pins | B keeps A's west, east and south pins and the north order | n/a (the reference) | all 1,380 pins kept, both final databases | scripts/kept_pins.tcl |
| Layers | signals M1 to M7, power M8 and M9 | routing passes on M2 to M7 (897,337 um of wire), and the supply pins are the M9 straps | routing passes on M2 to M7 (897,224 um of wire), the same supply pins | sign-off routing |
| IR drop | at most 2.5% per rail | VDD 1.22%, VSS 1.30% (estimated SRAM power) | VDD 1.31%, VSS 1.35% (estimated SRAM power) | sign-off ir |
| DRC, LVS | clean | no marker of a rule that stock blocks keep (99 of 494 windows); LVS passes (traced, no device deck in the kit) | the same (94 of 468 windows) | sign-off drc and lvs |
| Scan | full scan, chains shift | 16 chains, 11,919 flops shift | the same | scripts/scan_shift.py |
| Reset | no unknown control output after reset | passes | same netlist | scripts/reset_x.py |
| Cells | about 95,000 placed (the plan's planned size) | 72,891 at synthesis, 87,589 routed (taps and fill left out) | 87,527 routed (the SLVT script's count) | sign-off size, scripts/slvt_share.tcl |
| Power | | 104.3 mW (the fully searched workload set, TT) | 104.2 mW (the same set, TT) | sign-off power |

The layout figures below are those of release 1.0 (commit 2326478), whose
read-out is the one before commit 003b122. Both revisions are from run r20
on sign-off's extraction unless another source is named, and the clean
clone's sign-off runs of run r23 gave the same figures.

| Target | Requirement | Revision A (r20) | Revision B (r20) | Source |
|---|---|---|---|---|
| Equivalence | final netlist equal to the synthesized one and the RTL | proved (5 of 39,855 RTL points by 20,000 random cycles) | the same | sign-off equiv and rtl |
| Frozen netlist | A and B keep the logic and pin order of A's routed database | passed | passed, against A's final database of run r20 | sign-off frozen |
| Core clock setup | 909 ps at SS, 0.63 V, 100 C, 5% OCV | +15.1 ps | +11.9 ps | sign-off slack |
| Hold | at SS, TT and FF, both modes | +10.0 ps (FF), +15.5 ps (TT), +24.0 ps (SS) | +6.8 ps (FF), +16.7 ps (TT), +26.4 ps (SS) | sign-off slack |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss at any corner; every port buffered | the same | sign-off electrical |
| Fabric clock | 2.5 ns | met (+820.8 ps, the flow's final timing) | met (+826.7 ps, the flow's final timing) | sign-off slack |
| Clock tree, `clk` | insertion at most 350 ps, skew at most 80 ps | SS 318.6 / 60.6 ps, TT 259.4 / 57.2, FF 230.5 / 57.6 | SS 335.1 / 75.2 ps, TT 267.5 / 65.7, FF 231.9 / 60.4 | scripts/clock_tree.tcl |
| Clock tree, `hclk` | the same | at most 74.0 / 3.8 ps | at most 76.0 / 7.5 ps | scripts/clock_tree.tcl |
| SLVT | at most 25% of cells | 0.36% | 0.34% | scripts/slvt_share.tcl |
| Utilization | 44% for A, 48% for B, about 1.4:1 | 45.69%, core 255.420 x 183.060 um, die 257.580 x 185.220 um (47,709 um2) | 49.74%, core 255.420 x 173.880 um, die 257.580 x 176.040 um (45,344 um2) | scripts/utilization.tcl |
| Kept pins | B keeps A's west, east and south pins and the north order | n/a (the reference) | all 1,380 pins kept, both final databases | scripts/kept_pins.tcl |
| Layers | signals M1 to M7, power M8 and M9 | routing passes on M2 to M7 (886,432 um of wire), and the supply pins are the M9 straps | routing passes on M2 to M7 (881,359 um of wire), the same supply pins | sign-off routing |
| IR drop | at most 2.5% per rail | VDD 1.22%, VSS 1.30% (estimated SRAM power) | VDD 1.31%, VSS 1.35% (estimated SRAM power) | sign-off ir |
| DRC, LVS | clean | no marker of a rule that stock blocks keep (99 of 494 windows); LVS passes (traced, no device deck in the kit) | the same (94 of 468 windows) | sign-off drc and lvs |
| Scan | full scan, chains shift | 16 chains, 11,919 flops shift | the same | scripts/scan_shift.py |
| Reset | no unknown control output after reset | passes | same netlist | scripts/reset_x.py |
| Cells | about 95,000 placed (the plan's planned size) | 72,956 at synthesis, 87,578 routed (taps and fill left out) | 87,393 routed (the SLVT script's count) | scripts/slvt_share.tcl |
| Power | | 102.41 mW (sign-off's workload, TT) | 102.39 mW (sign-off's workload, TT) | sign-off power |

## What you need

- The project's sign-off command, `signoff`, which judges every check. Only
  its `SIGNOFF PASS` counts as signed off.
- Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
  KLayout, Python 3, GNU make, and the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`).

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model's checks, `signoff run signoff/dmvr.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement of
revision A, `signoff run --early` on the placed database, and the
floorplan and scan check. It took 779 s on a clean clone of commit a056d21
with an empty home folder, on the machine of run r25, while revision B's
ECO routing ran beside it. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | one stage of revision A; `REV=b` for revision B |
| `make cts`, `make global-route`, `make route` | the clock tree, global routing and detailed routing |
| `make eco` | the ECO stage in two rounds. The first extracts with the kit's via resistance (as sign-off's), repairs slew, setup and hold with margins, and reroutes the changed nets and any net on a router marker, each routing attempt in a session of its own. The second repairs hold alone on the first round's extraction, at the same 10 ps margin, and reroutes only its own nets |
| `make vt-swap` | swaps the drivers of pins over their slew limit to a faster Vt flavour, then cells of the worst setup path from the R to the L flavour until the worst setup slack reaches 5 ps; neither changes a wire |
| `make correlation` | the global-route estimate against the extraction of the routed database, path by path and layer by layer |
| `make check-handoff` | each hand-off view against its source |
| `make final` | the final database, DEF, netlist, SPEF and GDS |
| `make handoff` | GDS, abstract LEF, a Liberty timing model per corner (each in its own session), netlist, SPEF per corner, both SDC files, the pin map and a README line that gives the database's sign-off state, in `build/handoff/` |
| `make signoff` | both revisions to GDS (revision B's stages up to global routing beside revision A's), `signoff run` on each, then the own checks; passes only on `SIGNOFF PASS` and passing checks |
| `make signoff-scripts` | the own checks (scan shift, four-state reset, utilization, SLVT, clock tree, kept pins) on `CHECK_STAGE`, `6_final` by default |
| `make bench`, `make mutants`, `make early` | one sign-off step each |
| `make model-cases` | checks the model's hand-worked cases and that the committed vector sets are what it generates |

Build results go to `build/`. Each stage is redone only when the content of
its inputs changes: its stamp lists the common settings (`flow/dmvr/setup.tcl`),
the settings of its own stage (`flow/dmvr/settings/`) and, from placement on,
the wire estimate (`flow/dmvr/parasitics.tcl`). On the machine of run r24,
synthesis took 82 s, revision A's stages to global routing 27 minutes with
revision B's beside them, and revision A's detailed routing 1 h 41 min at
14 threads and a peak of 33.8 GB (31 passes, 1 marker left for the ECO
stage), and revision B's 3 h 14 min at a peak of 33.9 GB (run r25, 7
markers left). Revision A's ECO stage took 68 minutes for the timing round
and 54 for the hold round, of which 46 minutes went to five routing
attempts that stopped on SRAM pins without an access point. Revision B's
timing round took about 2 h 19 min, of which 30 minutes went to two
attempts that stopped on scan inputs without an access point and 51
minutes to one pass on one core at the middle channel's south mouth, and
its hold round 26 minutes (run r25). Only one detailed routing fits in
47 GB at a time. On the
machine of runs r16 to r23, about a third as fast per core, revision A's
stages to global routing took 78 minutes, revision B's detailed routing
3 h 57 min (run r17), its ECO stage 2 h 5 min (run r18) and a whole
`signoff run` 27 to 30 minutes. Each ECO routing attempt's first two passes
sweep the whole die, however few nets are open.
`scripts/drop_map.py` draws sign-off's
IR maps and needs matplotlib (`pip install matplotlib`).
`make REV=a signoff-run RECORD=1` writes the run's figures to
`runs/signoff.csv`, which is committed.

## Documents

- `doc/plan.rst`: the specification, architecture, floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and resets, enough to verify from
- `doc/design_review.rst`: the review findings, fixes and covering tests
- `runs/`: the table of runs and a record of each run that decided something

## Release

Release 1.0 is commit 2326478, with the run records and documents of the
commits that follow it. One `make signoff` from a clean clone of that
commit, with an empty build folder, ran to its end in runs r20 to r23 (five
invocations, 15 h 11 min in all). Every database, SPEF, netlist and GDS of
both revisions is identical to the one of the stage-by-stage build of run
r20 (SPEF and GDS apart from their dates). In the clone, `signoff run`
gives SIGNOFF PASS for revision A and for revision B (29 checks passed
each), and the own checks pass, the kept-pin and clock script among them.
Sign-off's `lock` check gave N/A in the clone, which has no locked limits
beside it, and `signoff lock` passes in the project's checkout.

The release 1.0 RTL misses the window latency bound at full rate with early
terminations (66 cycles in the mixed set), which its bench did not test.
The placed cell count of release 1.0 (87,578 in revision A, taps and fill
left out) is within the plan's planned size of about 95,000, which the
trial synthesis set in place of the first estimate of 48,000.

The next release is the design of this commit: the mended RTL of commit
003b122, the bench's latency check (commit 8cc80e2), the power window on
the fully searched set (commit 7475358), and the flow of release 1.0 with
the Vt swap stage's setup repair (commit 1699387). Its stage-by-stage
build passes (runs r24 and r25, tables above). What is open for it stands in
`signoff/pending`:

- `clean_build`: `make signoff` from a clean clone with an empty build
  folder has not run on this RTL. For release 1.0 it took 15 h 11 min on a
  machine about a third as fast per core.

`signoff run --release` was not run, because the pending list is not
empty.
