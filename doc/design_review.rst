Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who worked concrete cases through it. A second reading of the plan
against the requirements added cases R1 to R5. Each row gives the failing
case, its severity, the fix or the reason for none, and the bench run
(``+test=NAME``) or flow run that covers it. The status of each covering run
is in the README and in runs/.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - In dy = +-1 passes the two lists' search rows occupy complementary
       banks, so a whole-beat write or window read finds no free bank pair.
       With a one-row refined shift the first window row waited for the
       whole next search (89 cycles of latency, 72 to 74 cycles per
       subblock).
     - high
     - Each list's banks are arbitrated on their own. Each list's half-beat
       is written separately from a two-row skid, and each list's half of a
       window row is read into a 4-row FIFO per list.
     - ``workload`` (refined shifts 0, one and two rows apart; both figures)
   * - 2
     - Fetch runs ahead into all eight slots. With back-to-back commands,
       fetch needs 34 beats and search 40 cycles, so six fetched subblocks
       queue and the latency grows to about 250 cycles.
     - high
     - Fetch credit: the window of subblock n+1 is taken only when the
       search of n has at most 20 cycles left. Read-out starts when the
       refinement is decided.
     - ``workload`` (back-to-back commands, latency figure)
   * - 3
     - Motion compensation cannot recompute the SAD, so it applies BDOF
       where the standard turns it off for a refined subblock.
     - high
     - The BDOF decision travels in bit 91 of ``win_mv``.
     - ``sizes``, ``eterm`` (``bdof_off`` on both sides of 2 W H)
   * - 4
     - A lowest-priority write of row 19 waits in the skid during the
       dy = -1 pass while the search reads the old word of the slot's
       previous subblock.
     - medium
     - A search cycle is issued only on rows written to both lists' banks,
       by the per-slot written-row counters.
     - ``backpressure`` (reference bursts during the search, slot reuse)
   * - 5
     - Two CTUs of 128 8x16 subblocks need 256 entries, but the queue holds
       128, and a pair cannot be packed into 64 bits.
     - medium
     - The capacity is stated as two CTUs of up to 64 subblocks or one of up
       to 128. A full queue holds the refinement and back-pressures
       ``cmd_ready``.
     - ``ctu_stall``
   * - 6
     - Early termination was decided before the centre SAD existed, and rows
       frozen under a closed clock gate leaked into the next subblock's
       accumulators.
     - high
     - The test is made when the centre pass's last row has been
       accumulated. Rows carry their slot and are discarded on termination.
       Valid bits run on the free-running clock, and a gate closes only on
       an empty pipeline.
     - ``eterm``, ``sizes`` (early termination followed by refined
       subblocks); mutants
   * - 7
     - Synchronously reset flops behind closed clock gates never reset, so
       random valid bits corrupt the first subblock.
     - high
     - Every clock gate is held open while its domain's reset is asserted.
     - gate-level simulation from random starts (sign-off); four-state
       reset simulation
   * - 8
     - Toggle parity after a reset of one domain decides whether the core
       copies; a second write during a deferred copy is captured half old
       and half new.
     - high
     - A write holds ``ahb_hreadyout`` until the core acknowledges a copy
       into its staging register. Both ends of each handshake are held in
       reset while either domain is. A full copy follows every reset.
     - ``ctrl``, ``reset_crossing``, ``both_resets``
   * - 9
     - With a two-flop synchronizer on ``hresetn`` the first AHB write after
       reset is dropped with an OKAY response.
     - high
     - ``hresetn`` is the synchronous reset of the ``hclk`` domain, used
       directly.
     - ``fabric_reset`` (access in the first cycle after reset)
   * - 10
     - A port accepts a transfer on the edge where reset begins, and the
       reference stream is out of frame after a core reset.
     - high
     - Every ready and valid is gated by the reset register. Reference beats
       are dropped after a core reset until a first-row beat, and both row
       ports carry first-row and last-row bits.
     - ``core_reset``
   * - 11
     - At 7,500 um2 of cells the core is 226 um wide, but six macros, three
       channels and clearances need 234 um.
     - high
     - Rows flush with the core's west and east edges, sized from the
       expected routed cell area. The aspect may move to 1.45:1 only if the
       row needs it.
     - floorplan check in CI (pin sides, macro placement, utilization)
   * - 12
     - A gated leaf adds 34 to 76 ps over an ungated one at SS, the macro
       clock pins sit at the outer corners, and the kit's tree plus a gate
       reaches 334 to 376 ps.
     - high
     - Equal stage counts on every branch: every register hangs on a copy
       of its clock gate, or a matched buffer, per 16 registers. An own
       buffer per macro clock pin, and 250 ps for the trunk and upper tree.
     - clock tree script (insertion and skew at every corner): SS 327.7 ps
       and 69.2 ps in run r09 on placement parasitics, after 366.3 ps and
       75.0 ps with one gate per unit in the 44% outline, 341.2 ps and
       64.2 ps in r07 and 410.6 ps and 95.7 ps in r06
   * - 13
     - Rails in an 8 um channel are crossed by no strap, and 460 read
       registers fill 75% of the channel.
     - high
     - Channels hold no rows or cells. Pair logic sits at the channel mouth
       in the centre band.
     - CI flow through placement (unconnected supply fails); sign-off grid
       check
   * - 14
     - SRAM input hold at FF needs 1 to 7 delay cells on each of 2,962 macro
       inputs, which the cell target did not count.
     - medium
     - Delay cells are budgeted within 48,000, inputs are launched from the
       band through the channel wire, and macro clocks may lead by up to
       30 ps within the skew target.
     - hold-cell count per macro after the clock tree: one buffer in all
       (run r06), none (run r09)
   * - R1
     - Read-out starts as soon as the refinement is decided, but the search
       never needs luma row 22 or any chroma row. With the reference stream
       held for 100 cycles after luma row 21, the read-out sends an older
       subblock's rows.
     - high
     - Each window read waits until the slot's written-row counter for that
       list and component covers the clamped row it reads.
     - ``backpressure`` (``ref_valid`` low for 100 cycles after luma
       row 21, then in every later window at luma row 12, the last luma row
       or chroma row 5 in turn, so that every slot's read-out waits)
   * - R2
     - After a core reset in mid-window, the block drops the rest of the
       window and pairs the next new command with the next old window, and
       never recovers.
     - high
     - The interface guide makes it an integration rule that ``rst_n`` also
       resets derivation's command stream and the reference cache's window
       stream for this block. The framing bits alone cannot tell whose
       window it is.
     - ``core_reset`` (the bench resets its streams with the block)
   * - R3
     - An asynchronously asserted reset gates ``win_valid`` or ``cmd_ready``
       inside the neighbour's setup window, where no timing check sees it.
     - high
     - Assertion is synchronized as well as release, and every port gate,
       synchronous reset and clock-gate override is driven from a register
       that changes only on ``clk``. The minimum reset length includes it.
     - ``core_reset`` (ports low from the third edge after ``rst_n`` falls);
       timing sign-off of the gate path
   * - R4
     - A write holding ``ahb_hreadyout`` when the core is reset loses its
       request and hangs the bus; a fabric reset alone leaves the core with
       settings that a read does not show.
     - high
     - The fabric side requests a full copy whenever the handshake leaves
       reset. A held write or read completes without waiting while the core
       is in reset.
     - ``reset_crossing``, ``fabric_reset``, ``core_reset``
   * - R5
     - If the CTU's geometrically last subblock is not refined, no command
       carries the CTU mark, and the queue fills and deadlocks.
     - high
     - ``ctu_last`` is defined as the last command sent for the CTU, and
       derivation holds each command until it knows whether another
       follows.
     - ``ctu_stall`` (CTUs of 128, 40, 40 and 1 subblocks)
