Design review
=============

Before any design work, the plan was reviewed by readers who had no part in it and who were given only the
requirements and the plan. They worked concrete cases through it and reported only faults that they could show. A
second reading of the plan and the requirements added six cases, found without running anything. We fixed the plan
as below, and no requirement was eased. Bench runs are named by their ``+test`` argument.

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
     - Command A writes a macro on the edge where command D, three commands behind, reads it. A's row has left the sum register before D's read data is registered. For example, detection (r=100, b=10) followed by (r=100, b=6) loses a kernel on beam 8.
     - serious
     - Write-hold register in each tile as a third forwarding source at T2. The macro model returns an unknown word on a same-address read and write.
     - bench ``edges`` (updates on one row at distances 1 to 4, sweep right after updates) and the tile assertions
   * - R2
     - A 9-bit lane sum wraps. For example, K = 225 with ``hit_shift`` 0 on a cell at +40 gives 265, which wraps and clamps to the minimum, and -128 less 129 wraps positive.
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
     - Every root-gate enable is ORed with the core reset. The core reset lasts at least 8 edges after the clock runs.
     - bench ``reset_lengths``, gate-level runs from random and all-ones starts, and the four-state reset simulation
   * - R5
     - Scan capture has an uncontrolled reset, and the PLL divider changes during shift.
     - serious
     - In test mode the resets come from the pins, the software reset and lock are masked, and ``pll_reset`` is held
     - scan shift simulation and capture check
   * - R6
     - With the front end clocked whenever ``detection_ready`` is high, idle power is over its limit.
     - serious
     - Only the queue and frame control run while waiting. Clock gates are placed on the gate pipeline, the issue stage and each group of 8 table entries.
     - idle-power script on the workload run
   * - R7
     - The front end is too small for 60% utilization.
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
     - The detection source and the readout sink have no clock to run their links on, because ``clk_core`` is generated inside the block.
     - serious
     - ``clk_core`` leaves the block ungated on ``clk_out_west`` and ``clk_out_east``, and both links are timed against it
     - every bench run drives the detection link on ``clk_out_west`` and samples readout on ``clk_out_east``
   * - S2
     - Forwarding passes on increments that were masked from the write. For example, beam 10 range 255 followed two cycles later by beam 14 range 2 puts the first kernel's bins 0 and 1 into beam 13.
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

The change keeps both ports away from the root clock gates. It adds two output slots in the readout FIFO, and the
front end's gate is opened by a registered copy of ``detection_valid``. A reviewer with no part in the change read
it and worked the readout and detection handshakes cycle by cycle. The reviewer also ran the merge and FIFO behind
the merge gate at ready duty cycles from 10% to 100% and through a core reset. Every frame gave 1,024 beats in
order, one per cycle at full ready. One fault was shown. It predates the change and was found after the RTL was
frozen.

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
     - ``readout_last`` is ANDed with the stage (one AND2 cell), first as a functional ECO on the routed top of release 1.0 and now in the RTL. No beat moves, because valid is low.
     - tests/eco, with the core reset requested by pin, by software and by loss of lock. It fails on the RTL of release 1.0 and passes on the current RTL.

Review of the scan ports and chain tails
----------------------------------------

The change puts each chain's pins next to its partition, moves the top's ``clk_core`` flops to the chain tails
and times the scan ports only in the test modes. It was read by a reviewer with no part in it. The reviewer read
the Scan and Floorplan sections, the top's constraints, pin and stitch scripts, its flow settings, the RTL port
list and the top's sign-off configuration. The reviewer then worked through a shift on chain 1, capture, the
functional mode with ``scan_in`` left floating, and the shares against the flop counts.

Checks were run on the top's placed and clock-tree databases of the first build after the change. An early
sign-off run on the placed top found every scan port constrained in all three modes. Timing of the tree database
in shift mode used placement parasitics. It left ``test_mode`` and ``scan_enable`` free and held the clock mux's
PLL input low, because OpenSTA passes no edge through a clock gate whose test enable is held high. The project's
chain trace read the tree database's netlist together with both partitions' final netlists.

Nothing was shown against the timing. A shift through chain 1 enters at ``scan_in[1]`` on the north edge above
``u_tile0`` and passes its 1,492 flops. It leaves at ``u_tile0/scan_out[1]`` into 256 top flops headed by
``u_readout_merge.read_row[1]`` and reaches ``scan_out[1]`` above the tile, 1,748 shifts in all. The stitch gave
chains of 1,716 to 1,748 flops (1.8% spread) and left out only the 34 synchronizer flops.

In shift mode at FF, the scan inputs met hold by at least 47 ps, the scan outputs by 24 ps and the hops from
partition to tail by 4.4 ps. Setup slack stayed above 4.6 ns. Chain 15 is timed on ``pclk`` and meets hold by
5.4 ps at ``scan_in[15]``.

In the functional mode, ``scan_in`` reaches only scan inputs of flops whose enable is low, so a floating input is
never captured. The ``scan_out`` ports feed no functional logic. ``scan_enable`` is timed in no mode. With an input
delay of its own, it reached the last top flop 2.2 ns after its pin at SS, well inside the 10 ns test period.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Every netlist written from the stitched top shorts the chain tails. The stitch moves ``scan_out[k]`` off its net but leaves that net its old name, and write_verilog prints it as the port bit. In the netlist that sign-off wrote from the placed top, ``u_tile0`` drives ``scan_out[1]``, ``u_readout_merge.read_row[1]`` takes its SI from ``scan_out[1]``, and ``assign scan_out[1] = \scan_out[1]988`` drives the same port from the chain's output buffer. The chain trace on the tree database stops on every chain 0 to 14 with a fork after the partition's last flop and finds 3,108 top flops on no chain. The database itself is connected correctly, so timing on it passes.
     - major
     - Rename the partition's tail net in the stitch once the port has left it (for example ``u_tile0_scan_out_1``)
     - scan shift simulation on the placed top and on the final netlists, which fails now
   * - T2
     - Sign-off still budgets ``scan_*`` at 0.454 ns, half the core period, with the comment that scan ports split the core period. The specification now gives the tester half the 10 ns test period. A scan SDC with 0.5 ns outside would pass sign-off.
     - minor
     - 5.0 ns for input and output in the ``scan_*`` entry, and its comment rewritten
     - sign-off sdc check in shift and capture
   * - T3
     - The Scan section counts 2,900 top ``clk_core`` flops and 11,090 in the front end. The stitch took 3,108 top flops (8 x 256 + 6 x 156 + 124), and the front end's chains hold 7 x 1,592 = 11,144. With 2,900 top flops the shares would leave 240 of their 3,140 places empty, and the nearest-tail fill could leave a tile chain at 1,508 flops against 1,748, a 13.7% spread.
     - minor
     - The built counts in the Scan section, and the shares derived from them there
     - chain balance within 10% in the scan shift simulation
   * - T4
     - Chain heads are still described where the tails now stand. The RTL comment at the top's scan outputs says the top's flops head chains 0 to 14. The integration notes say every ``clk_core`` chain starts with the top's flops and list 12 of them as inverting. With even counts in every partition part and every tail, all 15 ``clk_core`` chains should now return their data true.
     - minor
     - Not fixed in the RTL, which is frozen. The integration notes' chain table is taken again from the scan shift simulation of the new build.
     - scan shift simulation (length and polarity of each chain)
