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
