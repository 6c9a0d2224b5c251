Caddisfly-DMVR interface
========================

Caddisfly-DMVR takes a bi-predicted subblock's command and its two reference
windows, refines the motion vector pair, and streams both windows, padded at
the refined position, to motion compensation. The refined pair also goes to
the temporal motion store. This page gives what you see at the ports and
registers, fully enough to build a bench from. The algorithm behind the
numbers is in the plan (*Function*), and the Python reference model in
``model/`` computes every output from the inputs.

All data ports use a valid/ready handshake in the ``clk`` domain. A transfer
takes place on a rising ``clk`` edge where both valid and ready are 1. A
sender keeps valid and data stable until the transfer. Every port of the
block is registered inside the block.

Ports
-----

===================  =====  =====  ======  ================================================
Port                 Dir    Bits   Clock   Meaning
===================  =====  =====  ======  ================================================
``clk``              in     1              Core clock, 1.1 GHz
``rst_n``            in     1              Core reset, active low, asynchronous at the pin
``hclk``             in     1              Fabric clock, 400 MHz, asynchronous to ``clk``
``hresetn``          in     1      hclk    Fabric reset, active low, released on an ``hclk`` edge
``cmd_valid``        in     1      clk     Command valid
``cmd_ready``        out    1      clk     Command ready
``cmd_data``         in     96     clk     Subblock command
``ref_valid``        in     1      clk     Reference row valid
``ref_ready``        out    1      clk     Reference row ready
``ref_data``         in     464    clk     One row of each list
``win_valid``        out    1      clk     Window row valid
``win_ready``        in     1      clk     Window row ready
``win_data``         out    464    clk     One padded row of each list
``win_mv``           out    96     clk     Refined-vector sideband, constant over a window
``tmv_valid``        out    1      clk     Refined vector pair valid
``tmv_ready``        in     1      clk     Refined vector pair ready
``tmv_data``         out    128    clk     Refined vector pair
``ahb_hsel``         in     1      hclk    AHB-Lite slave select
``ahb_haddr``        in     12     hclk    Byte address within the block's 4 KB window
``ahb_htrans``       in     2      hclk    Transfer type
``ahb_hwrite``       in     1      hclk    Write
``ahb_hsize``        in     3      hclk    Transfer size
``ahb_hwdata``       in     32     hclk    Write data
``ahb_hready``       in     1      hclk    Bus ready
``ahb_hreadyout``    out    1      hclk    Slave ready
``ahb_hrdata``       out    32     hclk    Read data
``ahb_hresp``        out    1      hclk    Response (1 is ERROR)
``scan_en``          in     1              Scan shift enable, 0 in functional mode
``scan_mode``        in     1              Scan test mode, 0 in functional mode
``scan_in``          in     16             Scan chain inputs
``scan_out``         out    16             Scan chain outputs
===================  =====  =====  ======  ================================================

Subblocks and windows
---------------------

A subblock is 16x16, 16x8 or 8x16 luma samples (width W by height H), with
10-bit samples and 4:2:0 chroma. Its luma window holds W+7 by H+7 samples and
its chroma window holds W/2+3 by H/2+3 samples of Cb and of Cr. The luma
window's top-left sample lies at the integer part of the motion vector less
3 in each direction, and the chroma window's at the integer part of the
chroma vector less 1. The reference cache has already replaced samples
outside the picture by the nearest sample inside it.

A window is sent as H+7 luma rows followed by H/2+3 chroma rows: 23 + 11 = 34
beats for 16x16 and 8x16, and 15 + 7 = 22 for 16x8. Each beat carries the
same row of both lists.

Row beat
~~~~~~~~

``ref_data`` and ``win_data`` have one layout. Bits 231:0 are list 0 and
bits 463:232 are list 1. Within each 232-bit half:

===========  ====================================================
Bits         Luma row / chroma row
===========  ====================================================
229:0        Luma: sample c in bits 10c+9:10c, c = 0 to 22.
             Chroma: Cb sample c in bits 10c+9:10c and Cr sample c
             in bits 110+10c+9:110+10c, c = 0 to 10; bits 229:220
             unused
230          First row: 1 on the window's first luma row only
231          Last row: 1 on the window's last chroma row only
===========  ====================================================

Both halves of a beat carry the same framing bits. On ``ref_data`` the block
reads only the samples inside the window (W+7 luma or W/2+3 chroma samples
per row) and ignores the rest. On ``win_data`` every sample outside the
window is 0.

Command
~~~~~~~

=========  ===========  ==========================================================
Bits       Field        Meaning
=========  ===========  ==========================================================
17:0       mv0_x        List 0 vector, horizontal, signed, 1/16 luma sample
35:18      mv0_y        List 0 vector, vertical
53:36      mv1_x        List 1 vector, horizontal
71:54      mv1_y        List 1 vector, vertical
75:72      ref_idx0     List 0 reference index, passed through
79:76      ref_idx1     List 1 reference index, passed through
81:80      size         0 is 16x16, 1 is 16x8 (W 16, H 8), 2 is 8x16 (W 8, H 16);
                        3 is not allowed
85:82      pos_x        Horizontal position in the CTU, in units of 8 samples
89:86      pos_y        Vertical position in the CTU, in units of 8 samples
90         ctu_last     1 on the last command sent for its CTU
91         bdof_off     Ignored on ``cmd_data``; used by the sideband
95:92      reserved     Ignored on ``cmd_data``; 0 on ``win_mv``
=========  ===========  ==========================================================

Motion-vector derivation sends a command only for a subblock that the
standard refines (ITU-T H.266, the conditions under which dmvrFlag is 1),
and sends a CTU's commands in decoding order. ``ctu_last`` marks the
last command sent for a CTU, whatever its position in the CTU. Derivation
therefore holds each command back until it knows whether another command of
the same CTU follows. Every CTU that has commands has exactly one command
with ``ctu_last`` set.

Refined-vector sideband
~~~~~~~~~~~~~~~~~~~~~~~

``win_mv`` has the command's layout. mv0 and mv1 are the refined vectors,
``bdof_off`` is the refinement's BDOF decision (1 means motion compensation
must not apply BDOF to this subblock), ``ref_idx``, ``size``, ``pos`` and
``ctu_last`` are copied from the command, and bits 95:92 are 0. ``win_mv`` is
stable on every beat of a window.

Refined vector pair
~~~~~~~~~~~~~~~~~~~

==========  ==========  ==============================
Bits        Field       Meaning
==========  ==========  ==============================
17:0        mv0_x       Refined list 0 vector
35:18       mv0_y
39:36       ref_idx0
43:40       pos_x
44          ctu_last
63:45       0
81:64       mv1_x       Refined list 1 vector
99:82       mv1_y
103:100     ref_idx1
107:104     pos_y
127:108     0
==========  ==========  ==============================

Normal operation
----------------

Commands
~~~~~~~~

The command queue holds 4 commands. ``cmd_ready`` is 1 while the queue has
room. A command can leave the queue before its window arrives, so the block
takes 5 commands before any window and holds at most 7 whose windows have not
left. Subblocks are processed and leave every output port in the order of
their commands.

Reference windows
~~~~~~~~~~~~~~~~~

The reference cache sends one window for each command, in command order, and
may offer a window before its command has been accepted. ``ref_ready`` is 0
until the window's command has been accepted and the block has room for it.
The block starts taking the window of subblock n+1 only when the search of
subblock n has at most 20 cycles left. Up to three subblocks are in flight,
such as one being fetched, one being searched and one being read out. After
an early termination a searched window can wait for the read-out of the one
before it.

The block counts rows from the command's size. When a window's framing bits
disagree with that count (no first-row bit on its first beat, a first-row
bit on a later beat, or a last-row bit on any beat but the last; a missing
last-row bit on the last beat alone is not counted), the block still takes
the window by its count and adds 1 to the FRAME_ERRORS counter.

Windows to motion compensation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each subblock the block sends the padded window of each list at the
refined position, with the same row order and row count as the reference
window, and with the framing bits that the row count gives, whatever bits the
reference window carried. Let mvX be the command's vector of list X and sX the
unclipped refined vector (mv0 + dmv for list 0, mv1 - dmv for list 1, with
dmv from the plan's *Function*). The integer shifts are
dxX = (sX.x >> 4) - (mvX.x >> 4) and dyX = (sX.y >> 4) - (mvX.y >> 4) for
luma, and (sX.x >> 5) - (mvX.x >> 5), (sX.y >> 5) - (mvX.y >> 5) for chroma,
where >> is an arithmetic shift. Luma shifts lie in -2 to 2 and chroma shifts
in -1 to 1. Output sample (r, c) of a component is input sample
(clamp(r + dy, 0, rows - 1), clamp(c + dx, 0, columns - 1)) of the same
component and list, where rows and columns are that component's window
size. Samples that this would take from outside the fetched window are
therefore copies of its nearest edge sample. The shifts come from the
unclipped vectors, so for a vector within 2 samples of the 18-bit limit the
window's position and the clipped ``win_mv`` differ. No vector in a picture
of up to 8192 samples reaches that limit.

A window row is sent only after every input row that it is taken from has
been received. A window is not delayed by the reference window of a later
subblock.

Refined vectors to the temporal motion store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block keeps the refined pairs in a queue of 128 entries, in command
order. A CTU's entries are offered on ``tmv_`` only once the entry of its
``ctu_last`` command is in the queue. The queue holds two CTUs of up to 64
subblocks each (every subblock 16x16), or one CTU of up to 128. When the
queue is full, the refinement of the next subblock waits, its window is not
read out, and the stall reaches ``cmd_ready`` through the full window slots.
A CTU has at most 16384 / 128 = 128 refined subblocks, so a CTU's release
never waits on a later CTU and the queue cannot deadlock while ``tmv_ready``
is eventually 1.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With every port ready, the block accepts one 16x16 subblock every 64 cycles
or faster in steady state. The first window row of a 16x16 subblock leaves
at most 64 cycles after its last reference row was taken, with ``win_ready``
and ``tmv_ready`` held at 1.

Configuration and status registers
----------------------------------

The AHB-Lite port accepts 32-bit transfers only (``ahb_hsize`` = 2). A
transfer of another size gets a two-cycle ERROR response and changes
nothing. The block takes a transfer when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are 1 (NONSEQ or SEQ; IDLE and BUSY are ignored). A write to a
read-only or unmapped address is ignored, and a read of an unmapped address
returns 0, both with an OKAY response and no wait state.

=======  ============  ====  =======  ===================================================
Offset   Name          Type  Reset    Fields
=======  ============  ====  =======  ===================================================
0x000    CTRL          RW    0x3      [0] REFINE_EN: 1 refines; 0 sends every subblock
                                      unrefined (dmv = 0, ``bdof_off`` = 0).
                                      [1] ETERM_EN: 1 applies the early termination;
                                      0 searches every subblock in full. Bits 31:2 read 0.
0x004    STATUS        RO    0x0      [0] STALE: the last counter read returned 0 because
                                      the core domain was in reset.
                                      [1] CORE_RESET: the core domain is in reset.
0x008    SUBBLOCKS     RO    0        Subblocks whose last window row has left
0x00C    ETERM         RO    0        Subblocks that ended by early termination
0x010    STALLS        RO    0        Cycles with ``win_valid`` 1 and ``win_ready`` 0
0x014    FRAME_ERRORS  RO    0        Reference windows with a framing error (see
                                      Reference windows)
=======  ============  ====  =======  ===================================================

The counters count ``clk`` cycles or events in the core domain, wrap at
2^32 and are cleared by a core reset only.

Writing CTRL
~~~~~~~~~~~~

A write to CTRL lands in a shadow register in the ``hclk`` domain and holds
``ahb_hreadyout`` at 0 until the core domain has copied the shadow into its
staging register. A read of CTRL returns the shadow. The core applies its
staging register when a subblock's search starts, so a subblock uses one
complete setting. Every subblock whose command is accepted after the write
completes on AHB uses the new setting; for a subblock accepted earlier the
order is free, and it uses either the old or the new setting.

Reading a counter
~~~~~~~~~~~~~~~~~

A read of a counter holds ``ahb_hreadyout`` at 0 while the core domain takes
a snapshot of that counter and returns it. The snapshot is the counter's
value on the ``clk`` edge where the core samples the request. An event in
the cycle of that edge may fall on either side, so the order of a read and
a simultaneous increment is free. Two reads of one counter with no event
between them return the same value. A completed snapshot read clears
STATUS.STALE.

Resets
------

Both clocks must run during either reset. Outside the resets either clock
may stop. A crossing between the domains then waits until both clocks run: a
CTRL write or a counter read holds ``ahb_hreadyout`` at 0, and the first
search after a core reset waits for its copy of CTRL. The data ports need
only ``clk``.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is synchronized into ``clk`` on both edges by a two-flop
synchronizer followed by a register, so the core domain enters reset on the
third ``clk`` edge after ``rst_n`` falls and leaves it on the third edge
after ``rst_n`` rises. ``cmd_ready`` first rises after the fourth edge, so the
first command can be taken on the fifth. Every port control of the core
domain changes only on a ``clk`` edge. While the core domain is in reset:

- ``cmd_ready``, ``ref_ready``, ``win_valid`` and ``tmv_valid`` are 0, so no
  port transfers anything;
- the command queue, windows in flight, the search, the read-out, the
  refined-vector queue and the counters are cleared, and their contents are
  lost;
- in the ``hclk`` domain STATUS.CORE_RESET is 1, a CTRL write completes
  without waiting (the core takes the shadow when it leaves reset), and a
  counter read completes without waiting, returns 0 and sets STATUS.STALE.

When the core domain leaves reset, its staging register holds CTRL's reset
value. The core then takes a full copy of the shadow through the crossing
before it starts the first subblock's search, unless the fabric domain is in
reset, in which case the reset value stands. After a core reset the block drops reference beats until one carries the
first-row bit.

Integration rule: ``rst_n`` must also reset motion-vector derivation's
command stream and the reference cache's window stream for this block, so
that no window of a command sent before the reset is offered after it. The
first-row bit finds a window boundary but cannot tell which command a window
belongs to; without this rule the next command would be paired with an
older command's window.

The minimum length of ``rst_n`` low is 32 ``clk`` cycles. It covers the three
cycles of the synchronizer, the two-flop synchronization of the core reset
into ``hclk`` (at most three ``hclk`` cycles, 7.5 ns or 8.3 ``clk`` cycles),
and the reset of both ends of every crossing handshake, with margin.

Fabric reset (``hresetn``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``hresetn`` is the synchronous reset of the ``hclk`` domain, used directly, so
the first AHB transfer after it rises is taken. While it is 0,
``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0, and CTRL and STATUS.STALE return
to their reset values. The core domain keeps working: traffic on the data
ports continues and the counters keep counting. When the crossing handshake
leaves reset, the ``hclk`` domain sends a full copy of CTRL (now its reset
value) to the core, which applies it at the next subblock boundary, so the
core never keeps settings that a read of CTRL does not show.

The minimum length of ``hresetn`` low is 8 ``hclk`` cycles (20 ns, 22 ``clk``
cycles). It covers the two-flop synchronization of the fabric reset into
``clk`` and the reset of the core end of every crossing handshake.

Both resets
~~~~~~~~~~~

Both resets together return every register to its reset value. Either may
end first. The crossing handshakes leave reset only when both domains are
out of reset, and then the core takes a full copy of CTRL.

Where requests meet
-------------------

===================================================  ================================================
Case                                                 Outcome
===================================================  ================================================
Fetch write, search read and window read on one      Internal. Each list's banks are arbitrated on
bank in one cycle                                    their own with the priority search, window read,
                                                     fetch write; the losers wait. Not visible at the
                                                     ports except in timing.
A window row whose input rows are not yet received   The row waits for them (never sends old data)
Refined-vector queue full                            The next refinement waits; see above
``tmv_ready`` low for a long time                    Entries stay queued; see above
CTRL write while a subblock is being searched        The search keeps its setting; see Writing CTRL
Counter read and counter increment in one cycle      Order free; see Reading a counter
``rst_n`` falls during a transfer                    The transfer completes if and only if its edge
                                                     comes before the core domain enters reset
CTRL write or counter read while the core is in      Completes without waiting; see Core reset.
reset, or when the core reset begins during its      A counter read whose wait states the reset
wait states                                          meets returns either its snapshot, which
                                                     clears STATUS.STALE, or 0, which sets
                                                     STATUS.STALE. Which of the two is free.
``hresetn`` falls during a wait state                The transfer is abandoned, as AHB allows
===================================================  ================================================
