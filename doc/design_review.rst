Design review
=============

The plan was reviewed before any design work by readers who had no part in it and got only the requirements and
the plan. They worked concrete cases through it and reported only faults that they could show. A second reading of
the plan and the requirements added six cases, found without running anything. The plan was fixed as below, and
no requirement was eased. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Command A writes a macro at the edge where command D, three behind, reads it, and A's row has left the sum register before D's read data is registered. Detection (r=100, b=10) then (r=100, b=6) loses a kernel on beam 8.
     - serious
     - Write-hold register in each tile as a third forwarding source at T2; the macro model returns an unknown word on a same-address read and write
     - bench ``edges`` (updates on one row at distances 1 to 4, sweep right after updates); tile assertions
   * - R2
     - A 9-bit lane sum wraps: K = 225 with ``hit_shift`` 0 on a cell at +40 gives 265, which wraps and clamps to the minimum. -128 less 129 wraps positive.
     - serious
     - 10-bit sum before the clamp
     - bench ``clamps``
   * - R3
     - The APB request and acknowledge toggles get out of step when one domain is reset alone, so an access is replayed (a clear runs twice) or completes with stale data.
     - serious
     - Each reset, synchronized into the other domain, clears both halves and ends an access in flight with an error
     - bench ``resets`` (each reset alone during an access after odd and even counts, and an access right after each reset)
   * - R4
     - Root clock gates close during the synchronous reset, so partitions see no reset edge.
     - serious
     - Every root-gate enable is ORed with the core reset; the core reset lasts at least 8 edges after the clock runs
     - bench ``reset_lengths``; gate-level runs from random and all-ones starts; the four-state reset simulation
   * - R5
     - Scan capture has an uncontrolled reset, and the PLL divider changes during shift.
     - serious
     - In test mode the resets come from the pins, the software reset and lock are masked, ``pll_reset`` is held
     - scan shift simulation and capture check
   * - R6
     - Idle power over its limit with the front end clocked whenever ``detection_ready`` is high.
     - serious
     - Only the queue and frame control run while waiting; clock gates on the gate pipeline, issue stage and each group of 8 table entries
     - idle-power script on the workload run
   * - R7
     - Front end too small for 60% utilization.
     - serious
     - Outline set from the trial synthesis
     - floorplan check on the placed front end
   * - R8
     - Ego motion and table writes race the frame boundary.
     - minor
     - Double buffering, applied at the first word after a frame end, with the frame number in ``APPLIED_FRAME``
     - bench ``commit``
   * - R9
     - With 32 lanes, an address-only compare forwards the bytes of one macro into another.
     - minor
     - Forwarding compares macro index and address
     - bench ``edges`` at 64 lanes
   * - R10
     - Scan balance within 10% is impossible with a ``pclk`` chain of about 100 flops.
     - minor
     - Balance only the 15 ``clk_core`` chains
     - floorplan check (chain lengths)
   * - R11
     - ``readout_valid`` gated from a synchronizer 340 um away misses its 450 ps budget.
     - minor
     - Local synchronizer stage in the east column
     - sign-off timing of ``readout_valid``
   * - R12
     - Root gates held open in test mode leave shift paths untimed in the flow.
     - minor
     - The flow's constraints leave ``test_mode`` and ``scan_enable`` free
     - sign-off hold in ``shift`` at the fast corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The detection source and the readout sink have no clock to run their links on, since ``clk_core`` is made inside the block.
     - serious
     - ``clk_core`` leaves the block ungated on ``clk_out_west`` and ``clk_out_east``, and both links are timed against it
     - every bench run drives the detection link on ``clk_out_west`` and samples readout on ``clk_out_east``
   * - S2
     - Forwarding passes on increments that were masked from the write: beam 10 range 255, then beam 14 range 2 two cycles later, puts the first kernel's bins 0 and 1 into beam 13.
     - serious
     - A lane that is not written keeps its read value with no increment, and forwarding moves whole macro words
     - bench ``edges`` (beam 10 range 255, then beam 14 range 2 two cycles later)
   * - S3
     - The table clock gates keep the synchronous reset from the nearest-hit table, so a reset mid-frame leaves old hits that drive the next sweep.
     - serious
     - The nearest-hit groups' gates also open during the core reset
     - bench ``resets`` (reset mid-frame, then a frame whose sweep depends on the hits)
   * - S4
     - A committed table set has no storage to wait in until the next frame.
     - serious
     - A full staged copy of both tables, frozen while a commit is pending
     - bench ``commit`` (all entries rewritten and committed during a frame)
   * - S5
     - ``presetn`` alone resets the PLL control registers and so stops the core, or changes the divider while the PLL runs.
     - serious
     - ``PLL_CONTROL`` resets only when ``presetn`` and ``rst_n`` are both asserted
     - bench ``resets`` (``presetn`` alone in mid-traffic, frame completes)
   * - S6
     - A set committed before the first frame is not applied to it.
     - minor
     - The core reset counts as a frame end
     - bench ``commit`` (commit before frame 0)

Review of the top's port change
-------------------------------

The change that keeps both ports away from the root clock gates (two output slots in the readout FIFO, and the
front end's gate opened by a registered copy of ``detection_valid``) was read by a reviewer with no part in it,
who worked the readout and detection handshakes cycle by cycle and ran the merge and FIFO behind the merge gate at
ready duty cycles from 10% to 100% and through a core reset. Every frame gave 1,024 beats in order, one per cycle
at full ready. One fault was shown, which predates the change. RTL was frozen before it was found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - ``readout_last`` is not qualified by the readout port's reset stage. With beat 1,023 waiting and ``readout_ready`` low, a core reset request drops ``readout_valid`` at once while ``readout_last`` stays high until the merge's slots are cleared, or for as long as the clock stays stopped.
     - minor
     - Not fixed: ``readout_last`` ANDed with the stage, as an ECO on the frozen design. No beat moves, since valid is low.
     - open; the bench judges ``readout_last`` only with valid high
