Read-out pick stage, to global routing
======================================

Revision A from synthesis to global routing on commit 0fcd3c3, with the
read-out's new pick register, the scan input buffers, the rst_n delay cell
and the settings split by stage, and then commit afd98b1 for the global
routing stage. The grid, the wire estimate and the clock taps were still
run r11's. Revision B was taken from this run's scan netlist to global
routing as well.

Failing endpoints of run r11
----------------------------

Run r11's 1,056 failing endpoints at SS on sign-off's SPEF, grouped by the
unit of their start and end point, with the worst slack of each group:

=====  ========  ===========================================  ============================================
Count  Worst     From                                         To
=====  ========  ===========================================  ============================================
975    -78.4 ps  read-out mouth-select registers               read-out FIFO entries
20     -69.6 ps  channel-mouth rows of the bank arbiters       read-out FIFO entries
20     -36.6 ps  reference write unit's head data              chroma macros' write data
5      -11.1 ps  core reset synchronizer output                channel-mouth clock gate enables
22     -8.7 ps   interpolators' output rows                    SAD array's difference registers
1      -7.1 ps   ``cmd_data[31]``                              command queue
5      -4.6 ps   sequencer's transport rows                    interpolators
1      -4.4 ps   ``scan_en``                                   a transport clock gate's SE
6      -3.5 ps   argmin's pass offset                          sequencer's fractional offsets
1      -0.7 ps   interpolator                                  interpolator
=====  ========  ===========================================  ============================================

The first two groups are the read-out. Within one cycle a row went through
the bank select (a 45-load select net), the wire from a channel mouth
across the die, and the column shift into a FIFO entry. The search path
has a transport stage for the same distance, and the read-out had none. The
read-out now registers the picked row beside its FIFO (the plan,
Pipeline). The bench passes, the window latency of the workload run rises
from 49 to 59 cycles against the limit of 64, and the subblock interval
stays at 53.8 cycles. The other groups are wire and fan-out delays that the
flow's repair can buffer once its estimate sees them (run r13) and the ECO
stage on the extracted parasitics.

Results
-------

.. code-block:: text

   [flow  129.5 s] wrote 1_synth.v: 73213 cells, 9952.0 um2 before flattening
   [flow  277.7 s] scan inputs buffered
   [flow  141.6 s] timing repaired: setup worst -3.9 ps, total -5.8 ps, hold worst -17.3 ps, 84239 cells
   [flow  256.2 s] rst_n delayed into u_reset_sync.stage1$_DFF_P_ by HB4xp67_ASAP7_75t_R
   [flow  279.4 s] legalized: setup worst -1.3 ps, total -1.4 ps, hold worst 1.8 ps, 88860 cells
   [flow  692.9 s] repaired: setup worst -3.0 ps, total -3.0 ps, hold worst 8.2 ps, 89774 cells, 12377.0 um2

The first global routing stage stopped on its first legalization:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  wire21990
   [INFO DPL-0035]  wire22091
   [ERROR DPL-0036] Detailed placement failed.

repair_design had buffered two long wires with buffers over the north
macros, whose rows lie up to 23 um away, beyond the detailed placer's
default reach of 500 sites and 100 rows. The stage's legalizations now
reach 700 sites and 200 rows (commit afd98b1), and the stage then passed.

On the global-route estimate the read-out no longer appears among the
worst paths. The worst are a reference-write clock gate enable (-3.0 ps)
and the interpolators' output rows (0.1 to 0.3 ps). This estimate is still
the kit's, which run r11 showed to be 78 ps optimistic on the read-out and
about 30 ps on most other wire-heavy paths, so this run was not routed in
detail. Run r13 takes the corrected estimate, the new grid and the clock
tap sizing from the floorplan on.

Revision B, from this run's scan netlist with the same flow, reached
global routing with setup at 0.0 ps and hold at +10.0 ps on the same
estimate, with 89,323 cells (12,307.6 um\ :sup:`2`) at 48% utilization.
