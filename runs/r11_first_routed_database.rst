First routed database of revision A, and the first full sign-off run
====================================================================

Revision A in the 44% outline, rebuilt on commit 14f7c95 with ``make REV=a
final`` (8 threads): synthesis through global routing gave the figures of
run r09 again, then detailed routing, the final stage with extraction, and
the GDS. The GDS stream stopped on its temporary file name the first time;
it was streamed again with the fix of commit 88bbf47, which changes nothing
before the GDS. The full sign-off run was made on that database and GDS.

.. image:: r11_route.png
   :alt: Revision A after detailed routing, with the 14 SRAM macros in two rows

Stage times (logs/times.txt):

.. code-block:: text

   1_synth 121      3_place 328      5_1_global_route 1103    6_final 115
   2_floorplan 15   4_cts 388        5_2_route 6121           6_gds 12
   3_1_global_place 276

Detailed routing
----------------

The router met no marker after 17 passes in 1 h 42 min, at a peak of 31.9
GB (run r08, in the 42% outline, still had 497 after 12 passes and 3 h):

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 50445.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 14188.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 12419.
   ...
   [INFO DRT-0195] Start 16th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

Extracted timing
----------------

The final stage extracts with the kit's rules and reads the SPEF into both
corners:

.. code-block:: text

   [flow  112.4 s] extracted: setup worst -78.4 ps, total -26399.4 ps, hold worst -4.2 ps, 483561 cells, 23357.9 um2

(The cell count there includes the fill.) The worst setup path, SS, from
``reports/6_final_timing.txt``:

.. code-block:: text

   u_readout.g_list[0].mouth_select[1]$_DFF_P_/QN   99.3   397.4
   _105214_/Y (INVx8, fanout 45, 52.6 fF)           36.9   434.3
   _105805_/Y (AO22x1)                             192.9   627.2
   _105808_/Y (OR3x1, 18.3 fF, slew 213 ps)        131.7   758.9
   ... two buffers, four AO gates, one buffer ...        1214.1
   u_readout.g_list[0].g_entry[3].data[143]$_DFF_P_/D      -78.4 slack

The read-out's mouth-select register drives 45 loads through one inverter.
Of the 192.9 ps charged to the AO22x1, about 150 ps is the wire of that
net, which the global-route estimate put much lower (run r09: -0.5 ps on
the whole design). The OR3x1 behind it drives a long wire to a buffer with
a 213 ps slew. Both are wire delays that a repair round on the extracted
parasitics can buffer. The flow has no such round yet: a scripted one
(incremental global routing around repair_timing on the SPEF) stopped with
RSZ-0074 (a net whose global route reached 1 of its 40 pins), so it was
left out of the flow.

Sign-off
--------

``signoff run signoff/dmvr.toml -j 8 -D rev=a --record`` (21 min):

.. code-block:: text

   PASS  size, placement, structure, design, grid, crossings, bench, equiv,
         coverage, macros, gatesim, rtl, mutants, goals
   FAIL  lvs          7 of 8 items passed    (only: the pending row dmvr:lvs fails nothing)
   FAIL  parasitics   3 of 4                 (the same, dmvr:parasitics)
   FAIL  corners      11 of 12               (the same, dmvr:corners)
   FAIL  routing      6 of 7                 (the same, dmvr:routing)
   FAIL  power        4 of 5                 (the same, dmvr:power); 102.76 mW
   FAIL  clocks, sdc, constrained, exceptions (the same, one row each)
   FAIL  record       0 of 1                 (the same; 16 figures written to runs/signoff.csv)
   OPEN  electrical   6 of 13: slew/func/SS: 195 pins over; worst _121274_/A2 0.492 ns (at most 0.32)
                      port_buffers: scan_in[10], scan_in[13], scan_in[14], scan_in[2]
   OPEN  slack        31 of 36: setup/func/SS -0.078431 ns, 1058 of 26674 endpoints miss
                      hold/func/SS -0.001421 ns (scan_in[13] to ...data[90]/SI)
                      hold/shift/SS, TT, FF -0.0108, -0.0121, -0.0144 ns (rst_n to u_reset_sync.stage1/D)
   OPEN  drc          3 of 5: rule/M6.W.2: 126 markers, rule/V7.M7.EN.1: 36 markers
                      (the deck ran on 99 of the die's 494 windows)
   OPEN  ir           drop/VDD 14.506 % (at most 2.5), drop/VSS 5.9574 %
   SIGNOFF FAIL dmvr-a (not signed off)

Every FAIL other than the OPEN ones is a pending row that was written before
this run and fails nothing now; those rows were removed. LVS traced the
GDS's metal and vias to the cells' pins (the kit has no LVS deck) and
matched. The OPEN items stay in signoff/pending with these figures.

The drop lies in the gaps between the macro pairs (x 77.8 to 90.5 um and
167.1 to 179.8 um), north and south of the band. From
``ir/VDD.voltage.csv``, the worst drop per 20 x 26 um tile, in percent,
north up:

.. code-block:: text

   180    -     -     -    14.4   -     -    10.1   -     -     -
   160   0.8    -    0.7   14.5  0.8   0.7   10.2  0.8    -    0.7
   140    -     -     -    12.7   -     -     9.3   -     -     -
   120   0.5   0.7   1.7    5.2  0.9   0.9    3.7  0.9   0.6   0.5
   100   1.0   1.2   1.4    1.4  1.4   1.3    1.9  0.7   0.6   0.6
    80   1.5   1.8   1.9    2.0  2.1   2.2    2.8  1.1   1.1   0.9
    60   1.3   1.5   1.6    1.6  1.6   1.6    1.7  0.9   0.8   0.9
    40   1.5   1.6   1.7    2.9  1.4   1.2    2.5  0.9   0.8   0.8
    20   0.6    -    0.6    7.1  0.6   0.6    6.7  0.6    -    0.6
     0    -     -     -     7.9   -     -     7.5   -     -     -

The core band stays under 3%. A script that read the routed database's
supply wires found, in the north gap at x 78 to 90 um above y 140 um, only
two M5 and two M8 shapes per net over the rows' M1 and M2 rails. The
cause was not traced further. The grid needs more straps into those gaps,
or the gaps no rows.

Own checks on the routed database
---------------------------------

=====================  ==============================================  ======
Check                  Figure                                          Result
=====================  ==============================================  ======
utilization            44.58% of 27,361.7 um2 (86,712 cells,           pass
                       12,198.1 um2)
SLVT share             295 of 86,712 cells, 0.34%                      pass
clock tree, SS         insertion 331.7 ps, skew 87.2 ps (func, shift)  fail
clock tree, TT         265.9 ps, 68.5 ps                               pass
clock tree, FF         232.0 ps, 58.2 ps                               pass
scan shift             16 chains of 11,453 flops, final netlist        pass
four-state reset       6 control outputs known after both resets       pass
=====================  ==============================================  ======

The clock figures are on the extracted SPEF. The SS skew is 87.2 ps
against 80 ps. The earliest pin is the clock of the chroma macro
u_chroma_l1_p0 (244.5 ps), and the latest is a read-out arbiter register.
On placement parasitics the skew was 69.2 ps (run r09). Sign-off's clocks
check passed. The SDC sets no clock-path slew limit, so clock slew was not
measured. Kept pins could not be compared on routed databases, because
revision B has not been routed.

Hand-off views
--------------

``make REV=a handoff`` wrote the GDS, the abstract LEF, one Liberty model per
corner, each from a session of its own, the netlist, the SPEF, both SDC files
and the pin map in about 4 minutes. The first clock-to-output table entry
of the three models differs as the corners should (329.2 ps slow, 229.7 ps
typical, 172.5 ps fast), so the fast view does not carry slow delays. The
views come from a database that misses setup, hold, slew and IR drop, so
they serve for floorplanning the top only.
