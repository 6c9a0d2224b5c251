# Caddisfly-DMVR

Caddisfly-DMVR is the decoder-side motion vector refinement engine of an 8K
VVC video decoder. For each bi-predicted subblock of up to 16x16 samples it
bilinear-interpolates both reference windows, searches the 25 mirrored
integer offsets on every other row with the standard's early termination,
fits the parametric error surface to 1/16 sample, and streams the padded
luma and chroma windows at the refined position to motion compensation. It
is one flat block, `dmvr`, in ASAP7 at 1.1 GHz, with 14 SRAM macros, built in
two outlines (revision A, and a shorter revision B) from one frozen netlist.

![Revision A after its ECO rounds in the 44% outline (run r20)](runs/r20_route.png)

Both revisions pass `signoff run` on their final databases, from the flow
of commit 2326478. In run r20 each revision went from its routed and
repaired database through a second ECO round that repairs hold alone, then
to GDS. A whole `signoff run -D rev=a` gives SIGNOFF PASS (29 checks
passed, the rest not applicable), with +15.1 ps of setup slack at SS and
+10.0 ps of hold slack at FF, and `signoff run -D rev=b` gives SIGNOFF
PASS with +11.9 ps and +6.8 ps. Both runs include the `frozen` check
against revision A's routed database. The project's own checks pass on
both final databases, the kept-pin and clock comparison among them.

The block is still **not signed off** as a release, because the placed
cell count is above the plan's first figure (`placed_cells` in
`signoff/pending`). One `make signoff` from a clean clone of commit 2326478
has now run to its end, in stages over four sessions (runs r20 to r23,
15 h 11 min in all). Every database it built is identical to run r20's, both
revisions give SIGNOFF PASS there, and the own checks pass.
`runs/r23_release_signoff.rst` gives the last run.

## RTL freeze

The RTL was frozen at commit 71a43d1. From there on, an RTL change needs a
reason from a report, a review or a failing test. One change followed:
commit 0fcd3c3 registers the picked window row beside the read-out's FIFO,
for run r11's setup miss. The bench, mutants, coverage, equivalence, the
RTL match and gate-level simulation passed on it in the sign-off runs of
r15, r18, r19 and r20.
Revision B is built from revision A's netlist of this RTL.

## Targets and measured results

Both revisions are from run r20, by the flow of commit 2326478, on
sign-off's extraction unless another source is named. The clean clone's
sign-off runs of run r23 gave the same figures. Function,
throughput, mutants and coverage are properties of the one RTL.

| Target | Requirement | Revision A (r20) | Revision B (r20) | Source |
|---|---|---|---|---|
| Function | bit-exact to the standard's DMVR rules | the bench passes all runs on the RTL, and on the synthesized and final netlists from random starts | the same, on B's final netlist | sign-off bench, gatesim |
| Throughput | one 16x16 subblock every 64 cycles | 53.8 cycles | same RTL | sign-off bench |
| Window latency | first window row within 64 cycles of the last reference row | 59 cycles | same RTL | sign-off bench |
| Mutants | 26 of 30 and 14 of 20 caught | passed (93.3% and 95.0%); 3 survivors, listed in the plan | same RTL | sign-off mutants |
| Coverage | 90% of lines and branches | passed | passed | sign-off coverage |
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
| Cells | about 48,000 placed (corrected to about 95,000) | 72,956 at synthesis, 87,578 routed (taps and fill left out) | 87,393 routed (the SLVT script's count) | scripts/slvt_share.tcl |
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
floorplan and scan check. It took 923 s in the CI run of commit 92a5939,
on the machine of runs r16 to r22, with no other run beside it. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | one stage of revision A; `REV=b` for revision B |
| `make cts`, `make global-route`, `make route` | the clock tree, global routing and detailed routing |
| `make eco` | the ECO stage in two rounds. The first extracts with the kit's via resistance (as sign-off's), repairs slew, setup and hold with margins, and reroutes the changed nets and any net on a router marker, each routing attempt in a session of its own. The second repairs hold alone on the first round's extraction, at the same 10 ps margin, and reroutes only its own nets |
| `make vt-swap` | swaps the drivers of pins over their slew limit to a faster Vt flavour, which changes no wire |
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
the wire estimate (`flow/dmvr/parasitics.tcl`). Synthesis to global routing
takes 78 minutes for revision A with revision B built beside it, and
revision B's stages end 27 minutes later (run r16). Detailed routing stops
after 30 passes and took 1 h 58 min on 8 threads at a peak of 32.3 GB, the
ECO stage 50 minutes on 14 threads (three routing attempts), and a full
`signoff run` about 17 minutes (run r15). Only one detailed routing fits in
47 GB at a time. Run r16 was made on a machine about half as fast per core
(synthesis 252 s against 130 s), on which revision B's first routing pass
took 48.7 minutes at 8 threads and 28.3 at 14, so the flow now routes at
14 threads. On that machine revision B's detailed routing took 3 h 57 min
at a peak of 33.5 GB (run r17). In run r18 its ECO stage took 2 h 5 min,
of which 1 h 26 min was the routing attempt that ended with no marker,
and revision A's detailed routing took 2 h 27 min at a peak of 33.7 GB.
A whole `signoff run` of revision B took 27 minutes there. In run r19
revision A's ECO stage took 80 minutes (three routing attempts, the last
one 37 minutes at a peak of 34.9 GB), and a whole `signoff run` of
revision A 30 minutes. In run r20 the second, hold-only ECO round took
59 minutes for revision B (three routing attempts, two of them stopped
after about 14 minutes each) and 35 minutes for revision A (one attempt).
Each attempt's first two passes sweep the whole die and take about
9 minutes each, however few nets are open. `scripts/drop_map.py` draws sign-off's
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
commits that follow it. It is **not signed off**, because one item is
open:

- The placed cell count, 87,578 in revision A, is above the plan's first
  figure of about 48,000 (`placed_cells`).

One `make signoff` from a clean clone of commit 2326478, with an empty
build folder, ran to its end in runs r20 to r23. It ran in five
invocations, stopping only between stages, 15 h 11 min in all, the last of
which ran both sign-off runs and the own checks in 1 h 44 min. Every
database, SPEF, netlist and GDS of both revisions is identical to the one
of the stage-by-stage build of run r20 (SPEF and GDS apart from their
dates). In the clone, `signoff run` gives SIGNOFF PASS for revision A and
for revision B (29 checks passed each, with the same figures as in run
r20), and the own checks pass, the kept-pin and clock script among them.
Sign-off's `lock` check gave N/A in the clone, which has no locked limits
beside it, and `signoff lock` passes in the project's checkout.

`signoff run --release` was not run, because the pending list is not empty.
