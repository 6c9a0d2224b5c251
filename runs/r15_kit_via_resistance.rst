The kit's via resistance in the flow's extraction, and revision A with leaf buffers
===================================================================================

Run r14 left two disagreements open: the flow's timing of a database read
48.7 ps worse than sign-off's, and the global-route estimate read 65.8 ps
better than the flow's extraction. Both came from one cause, found in this
run on run r14's own databases. Revision A was then built again from the
clock tree on, with the leaf-buffer fix of commit c6c3220 and the corrected
extraction.

Flow extraction against sign-off's
----------------------------------

Sign-off's extraction script sets the resistance of each cut layer to the
kit's figure (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7,
6.3 on V8) before ``extract_parasitics``. The flow's did not. The wire
estimate (``parasitics.tcl``, commit 969a7b0) doubles those figures,
because the global route models about half the cuts, and ``set_layer_rc
-via`` writes its value into the database's technology. Every database
from placement on therefore carried twice the kit's via resistance, and
the flow's extraction used it.

One net on r14's worst path (the net of ``wire24495``, 20.2 fF):

==========================  ==============  ==============
SPEF                        Resistance      Resistor count
==========================  ==============  ==============
Sign-off, SS                3,362 ohm       66
Flow, before                4,597 ohm       101
Flow, kit's cut figures     3,362 ohm       66
==========================  ==============  ==============

With the kit's figures set first, the flow's SPEF of r14's final database
is the same file as sign-off's, byte for byte apart from the date. The
ECO and final stages now set them (``flow/dmvr/extraction.tcl``, commit
4581458), read from the kit's RC settings. The estimate keeps its doubled
figures.

Run r14's final database, timed by the flow:

============================  ==============  ===============  ==========
Figure                        Flow, before    Flow, kit's cuts Sign-off
============================  ==============  ===============  ==========
Setup, SS                     -38.4 ps        +1.8 ps          +1.8 ps
Hold, FF                      +8.9 ps         +5.6 ps          +5.6 ps
Hold, SS                      +26.4 ps        +25.0 ps         +25.0 ps
Pins over the slew limit      25 SS, 35 FF    0                0
============================  ==============  ===============  ==========

The own clock script reads the final stage's SPEF, so run r14's clock
figures were measured with the doubled via resistance too. Again on the
kit's extraction of the same database:

=======  ===================  ===================
Corner   r14, as recorded     r14, kit's cuts
=======  ===================  ===================
SS       328.7 / 90.0 ps      313.7 / 80.7 ps
TT       265.9 / 77.7 ps      251.7 / 69.5 ps
FF       238.0 / 75.7 ps      223.2 / 67.4 ps
=======  ===================  ===================

(insertion / skew of ``clk``.) The SS skew still misses 80 ps by 0.7 ps on
r14's tree.

Estimate against extraction
---------------------------

``scripts/estimate_correlation.tcl`` on run r14's global-route and routed
databases (the same netlist), 300 worst paths of the extraction. It
stopped once on an output port among those paths (STA-0511), which commit
78cfba8 fixed.

=====================  ========  ======================  ======================
Setup at SS            Estimate  Extraction, doubled     Extraction, kit's cuts
=====================  ========  ======================  ======================
Worst slack            -2.1 ps   -67.9 ps                +5.7 ps
Total negative slack   -5.8 ps   -5,840.8 ps             0.0 ps
Failing endpoints      4         319                     0
=====================  ========  ======================  ======================

On the kit's extraction the estimate's worst slack is 7.8 ps pessimistic.
Path by path it is 18.4 ps pessimistic on average; at the worst extracted
path (``u_chroma_l1_p1.u_macro/wd_in[103]``) it is 10.2 ps optimistic, and
at most 39.1 ps optimistic, on the read-out's ``picked`` registers of list
1. The 10 ps target holds at the worst path. The 65.8 ps of run r14's
record compared the estimate with the doubled extraction.

The extraction also shows that r14's routed database met setup before its
ECO. Endpoints under a given slack on that database:

=========  ======================  ======================
Slack      Doubled via resistance  Kit's cuts
=========  ======================  ======================
0 ps       319                     0
20 ps      595                     25
40 ps      1,318                   219
60 ps      2,574                   1,157
=========  ======================  ======================

The ECO's setup margin of 20 ps on the doubled figures took in 595
endpoints. It is now 40 ps on the kit's (commit c0b440d), which covers the
33 ps by which the nets that repair makes came out slower once routed in
r14, and takes in 219 endpoints on r14's database.

Revision A from the clock tree
------------------------------

Revision A ran again from run r13's placement (unchanged since) on commit
743c105, then through detailed routing, the ECO, the Vt swap and the final
stage on the commits above, at 8 threads (the ECO at 14).

The clock tree stage gave ``u_icg_copy13`` of
``g_list[1].g_pair[2].u_arbiter.g_mouth[0]`` and ``clkbuf_match_3`` a leaf
buffer each; the rest of the stage is as in run r13.

.. code-block:: text

   [flow   34.5 s] 2 clock gates and matched buffers given a leaf buffer
   [flow  326.1 s] hold repaired: setup worst 0.1 ps, total 0.0 ps, hold worst 10.0 ps, 89719 cells, 12331.5 um2
   [flow 1263.3 s] repaired: setup worst -10.9 ps, total -45.1 ps, hold worst 10.0 ps, 91158 cells, 12574.3 um2

Detailed routing stopped after 30 passes with 3 markers, in 1 h 58 min at
a peak of 32.3 GB. Markers after each pass: 48,756, 13,254, 11,385, 2,707,
1,284, 600, and 5 after pass 21.

The ECO stage timed the routed database on the kit's extraction at -11.5
ps (total -20.2 ps), so the global-route estimate of -10.9 ps was 0.6 ps
optimistic at the worst slack. Its repair reached +31.9 ps on its own
estimate of the changed nets, not the 40 ps margin:

.. code-block:: text

   [flow  128.9 s] routed: setup worst -11.5 ps, total -20.2 ps, hold worst 6.1 ps, 475180 cells, 23357.9 um2
   [flow  234.5 s] setup repaired: setup worst 31.9 ps, total 0.0 ps, hold worst -1.5 ps, 91363 cells, 12605.4 um2
   [flow  240.0 s] hold repaired: setup worst 31.9 ps, total 0.0 ps, hold worst 10.0 ps, 91445 cells, 12613.7 um2
   [flow  241.6 s] 291 cells added, 117 resized, 227 swapped in Vt, 4 removed
   [flow  246.1 s] 816 nets to reroute

Its detailed routing stopped five minutes into the first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_luma_l0_b1.u_macro/rd_out[44] does not have access point
   Error: eco.tcl, 259 ECO detailed routing failed: DRT-1231

The stage was meant to rip up the net of such a pin and route again, but
the error that reaches Tcl holds only ``DRT-1231``, so it found no pin and
stopped. The router's output now goes to a file by ``tee`` as well, and the
pin is read from there (commit aed50bf).

With that fix the stage ripped up the net of ``rd_out[44]`` and routed
again in the same session. The second attempt stopped the same way on
``u_luma_l0_b1.u_macro/wd_in[11]`` (the net of ``place14082``, which had
kept its wires), and the third ran on, but its markers stayed at 9,672,
on 3,034 nets, from the eighth pass to the fortieth:

.. code-block:: text

   [flow  791.7 s] no access point on u_luma_l0_b1.u_macro/rd_out[44], its net ripped up
   [flow 1379.2 s] no access point on u_luma_l0_b1.u_macro/wd_in[11], its net ripped up
   [INFO DRT-0199]   Number of violations = 9672.

The 816 nets of the ECO cannot hold markers on 3,034 nets, so the stopped
routes had left partial wires in the database, which the later passes
treated as routed. The stage was stopped. It now saves the repaired
database without the wires to reroute, and runs each routing attempt in a
session of its own from that file, with the nets of every pin that an
earlier attempt stopped on ripped up as well, up to five attempts (commit
9a1f817). The parent session keeps the repaired netlist and times the
routed result on its extraction.

The run from the saved database stopped on the same two pins, ripped up
both nets, and routed clean in its third attempt, with 0 markers after 7
passes (6,857, 755, 513, 73, 17, 17, 0) in 27 minutes. The whole stage took
50 minutes.

.. code-block:: text

   [flow  720.0 s] no access point on u_luma_l0_b1.u_macro/rd_out[44], its net ripped up
   [flow   20.8 s] u_luma_l0_b1.read_data[44] ripped up
   [flow   20.8 s] net14081 ripped up
   [flow 1635.3 s] wrote 5_3_eco.odb
   [flow 3033.4 s] rerouted: setup worst 14.7 ps, total 0.0 ps, hold worst 10.0 ps, 91445 cells, 12613.7 um2

The repair's +31.9 ps became +14.7 ps once routed and extracted, a loss of
17.2 ps. The flow counted no slew miss at SS or FF, so the Vt swap stage
swapped nothing.

Sign-off
--------

``make REV=a final`` and ``make REV=a signoff-run RECORD=1`` on commit
9a1f817, alone on the machine (17 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 279 s
   PASS  slack        36 of 36 items passed, 281 s
   PASS  ir           2 of 2 items passed, 618 s
   PASS  clocks       16 of 16 items passed, 795 s
   PASS  drc          3 of 3 items passed, 1025 s
   SIGNOFF PASS dmvr-a: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

==========================  ======================  ======================
Item                        Run r14                 Run r15
==========================  ======================  ======================
Setup, SS, func             +1.8 ps                 +14.7 ps
Hold, FF                    +5.6 ps                 +10.0 ps
Hold, SS / TT               +25.0 / +16.3 ps        +24.0 / +15.5 ps
Slew, capacitance, fanout   no miss                 no miss
DRC markers, judged rules   0 (99 windows)          0 (99 windows)
IR drop, VDD / VSS          1.22% / 1.30%           1.22% / 1.30%
Wire                        888,732 um              886,430 um
Cells (sign-off)            88,037                  87,576
Power, TT                   102.48 mW               102.41 mW
==========================  ======================  ======================

The lock check was not applicable in the second working copy, as in r14.

Own checks on the final database
--------------------------------

=============================  ==========================================  ======
Check                          Figure                                      Result
=============================  ==========================================  ======
Clock tree, ``clk``, SS        insertion 318.6 ps, skew 60.2 ps            pass
Clock tree, ``clk``, TT        insertion 259.4 ps, skew 57.2 ps            pass
Clock tree, ``clk``, FF        insertion 230.5 ps, skew 57.6 ps            pass
Clock tree, ``hclk``           at most 74.0 ps, skew at most 3.7 ps        pass
Utilization                    45.69% (12,500.9 um2, 87,576 cells)          pass
SLVT share                     0.36% (315 cells)                           pass
Scan shift                     16 chains, 11,919 flops                     pass
=============================  ==========================================  ======

(``func`` and ``shift`` give the same tree figures, on the final stage's
SPEF, which is now sign-off's extraction.) The four-state reset check,
which runs on the synthesized netlist, passed again: every control output
is 0 or 1 for 300 ``clk`` cycles after both resets.

``make REV=a handoff`` and ``make REV=a check-handoff`` on this database
passed: abstract pins against the pin map and the database, 9,842 of
9,842 clock-to-output points ordered slow, typical, fast, the netlist, and
the GDS's 1,406 pin shapes.

What was not run
----------------

- Revision B's detailed routing. The ECO's two failures took the machine
  time that was planned for it.
- ``make correlation`` on this run's databases; the estimate figure above
  comes from the ECO stage's own timing of the routed database.
- A second ECO run from the same database, so the stage's repeatability at
  14 threads is not shown.
