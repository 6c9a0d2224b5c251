# Caddisfly-DMVR

Caddisfly-DMVR is the decoder-side motion vector refinement engine of an 8K
VVC video decoder. For each bi-predicted subblock of up to 16x16 samples it
bilinear-interpolates both reference windows, searches the 25 mirrored
integer offsets on every other row with the standard's early termination,
fits the parametric error surface to 1/16 sample, and streams the padded
luma and chroma windows at the refined position to motion compensation. It
is one flat block, `dmvr`, in ASAP7 at 1.1 GHz, with 14 SRAM macros, built in
two outlines (revision A, and a shorter revision B) from one frozen netlist.

![Revision A after detailed routing in the 44% outline (run r11)](runs/r11_route.png)

The block is **not signed off**. The last full `signoff run` is run r11's
on revision A, which gave SIGNOFF FAIL: setup missed by 78.4 ps after
extraction, hold by up to 14.4 ps, 195 pins broke the slew limit at SS,
the deck found 162 markers of two rules, the static IR drop was 14.5%, and
the clock skew at SS was 87.2 ps against 80. Each of those has a fix in
the flow or the RTL since (runs r12 and r13): a pick register in the
read-out, the grid with M7 straps (1.22% and 1.33% drop, no marker of
either rule on run r11's placement), the wire estimate fitted to
extraction, an ECO stage that repairs on the extracted parasitics, buffered
scan inputs, a delay cell on the reset input, and sized macro clock
buffers. Run r13 took revision A with all of them into detailed routing,
which had 4 markers left in its 44th pass when this record was made, and
revision B to global routing; no sign-off run has judged them yet (see
`runs/r13_grid_estimate_eco.rst`). `signoff/pending` lists every open item
with its figure.

## RTL freeze

The RTL was frozen at commit 71a43d1. From there on, an RTL change needs a
reason from a report, a review or a failing test. One change followed:
commit 0fcd3c3 registers the picked window row beside the read-out's FIFO,
for run r11's setup miss. The bench, mutants and coverage were run again
on it (`make ci`); equivalence and gate-level simulation wait for the next
full sign-off run. Revision B is built from revision A's netlist of this
RTL.

## Targets and measured results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Function | bit-exact to the standard's DMVR rules | the bench passes all 12 runs on the RTL (e767442); on the synthesized and routed netlists from random starts before the pick register (r11) | sign-off bench (`make ci`), gatesim r11 |
| Throughput | one 16x16 subblock every 64 cycles | 53.8 cycles | bench workload, `make ci` at e767442 |
| Window latency | first window row within 64 cycles of the last reference row | 59 cycles (49 before the pick register) | bench workload, `make ci` at e767442 |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30, 19 of 20 (the survivors change nothing at the ports, see the plan) | `make ci` at e767442 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.1% of branches | `make ci` at e767442 |
| Equivalence | final netlist equal to the synthesized one and the RTL | proved on run r11's routed netlist, clock gate copies included (5 of 38,457 points by 20,000 random cycles); not yet run on the RTL with the pick register | sign-off equiv and rtl, run r11 |
| Core clock setup | 909 ps at SS, 0.63 V, 100 C, 5% OCV | missed in r11: -78.4 ps extracted, 1,058 endpoints; r13: -2.1 ps on the corrected global-route estimate (r11's database read -62.9 ps on it), not yet extracted | r11, r13 |
| Hold | at SS, TT and FF | missed in r11: -1.4 ps in func (one unbuffered scan input), -10.8 to -14.4 ps in shift (reset input to its synchroniser); r13 buffers the input and delays the reset, +10.0 ps at global routing | r11, r13 |
| Fabric clock | 2.5 ns | met at placement (+788 ps) | r02 |
| Clock tree | insertion at most 350 ps, skew at most 80 ps | extracted: SS 331.7 / 87.2 ps (skew missed), TT 265.9 / 68.5, FF 232.0 / 58.2 | r11, scripts/clock_tree.tcl |
| SLVT | at most 25% of cells | 0.34% on the routed database | r11, scripts/slvt_share.tcl |
| Utilization | 44% (B 48%), about 1.4:1 | A: 44.58% on the routed database, core 255.420 x 183.060 um, die 257.580 x 185.220 um (47,709 um2); B: 48.38%, die 257.580 x 176.040 um | r11, r10, scripts/utilization.tcl |
| Kept pins | B keeps A's west, east and south pins and the north order | all 1,380 pins kept, and both trees within the limits (B: SS 315.0 / 73.8 ps) | r10, scripts/kept_pins.tcl |
| Layers | signals M1 to M7, power M8 and M9 | the router used M2 to M7 only (920,791 um of wire), and the supply pins are the M9 straps | r11 |
| IR drop | at most 2.5% per rail | missed in r11: VDD 14.5%, VSS 6.0%, in the gaps between macro pairs; the present grid on r11's placement: VDD 1.22%, VSS 1.33% | r11, r13 (grid) |
| DRC, LVS | clean | LVS passes (traced, no device deck in the kit); DRC in r11: 126 M6.W.2 and 36 V7.M7.EN.1 markers in 99 of 494 windows, none of either on the present grid alone (two draws of 99 windows) | r11, r13 (grid) |
| Cells | about 48,000 placed (corrected to about 95,000) | 73,023 at synthesis, 86,712 routed (taps and fill left out) | r11 |
| Power | | 102.76 mW (sign-off's workload, TT) | r11 |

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
floorplan and scan check. It took 733 s on a clean clone of commit 14b34bf. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | one stage of revision A; `REV=b` for revision B |
| `make cts`, `make global-route`, `make route` | the clock tree, global routing and detailed routing |
| `make eco` | the ECO stage: extraction, repair on the extracted parasitics, and rerouting of the changed nets |
| `make correlation` | the global-route estimate against the extraction of the routed database, path by path and layer by layer |
| `make check-handoff` | each hand-off view against its source |
| `make final` | the final database, DEF, netlist, SPEF and GDS |
| `make handoff` | GDS, abstract LEF, a Liberty timing model per corner (each in its own session), netlist, SPEF per corner, both SDC files, the pin map and a README line that gives the database's sign-off state, in `build/handoff/` |
| `make signoff` | both revisions to GDS, `signoff run` on each, then the own checks; passes only on `SIGNOFF PASS` and passing checks |
| `make signoff-scripts` | the own checks (scan shift, four-state reset, utilization, SLVT, clock tree, kept pins) on `CHECK_STAGE`, `6_final` by default |
| `make bench`, `make mutants`, `make early` | one sign-off step each |
| `make model-cases` | checks the model's hand-worked cases and that the committed vector sets are what it generates |

Build results go to `build/`. Each stage is redone only when the content of
its inputs changes: its stamp lists the common settings (`flow/dmvr/setup.tcl`),
the settings of its own stage (`flow/dmvr/settings/`) and, from placement on,
the wire estimate (`flow/dmvr/parasitics.tcl`). Synthesis to global routing
takes about 40 minutes (run r13), and detailed routing 1 h 42 min on 8
threads at a peak of 32 GB (run r11). `scripts/drop_map.py` draws sign-off's
IR maps and needs matplotlib (`pip install matplotlib`).
`make REV=a signoff-run RECORD=1` writes the run's figures to
`runs/signoff.csv`, which is committed.

## Documents

- `doc/plan.rst`: the specification, architecture, floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and resets, enough to verify from
- `doc/design_review.rst`: the review findings, fixes and covering tests
- `runs/`: the table of runs and a record of each run that decided something
