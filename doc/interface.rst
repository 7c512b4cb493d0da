Dolerite-OGA interface
======================

The ports and registers of ``oga_top`` are given here in enough detail to verify the block. Its function is
described in the Dolerite-OGA specification.

Ports
-----

=====================  =====  =====  ==========  ===============================================================
port                   dir    width  clock       meaning
=====================  =====  =====  ==========  ===============================================================
``detection_valid``    in     1      clk_core    a detection word is offered
``detection_ready``    out    1      clk_core    the block takes the word at this edge if valid is high
``detection_data``     in     64     clk_core    detection word
``readout_valid``      out    1      clk_core    a readout beat is offered
``readout_ready``      in     1      clk_core    the sink takes the beat at this edge if valid is high
``readout_data``       out    256    clk_core    readout beat
``readout_last``       out    1      clk_core    the beat is the last of the grid
``clk_out_west``       out    1      -           ``clk_core`` for the detection source
``clk_out_east``       out    1      -           ``clk_core`` for the readout sink
``apb_psel``           in     1      pclk        APB select
``apb_penable``        in     1      pclk        APB enable
``apb_pwrite``         in     1      pclk        APB write
``apb_paddr``          in     12     pclk        APB byte address, word aligned
``apb_pwdata``         in     32     pclk        APB write data
``apb_prdata``         out    32     pclk        APB read data
``apb_pready``         out    1      pclk        APB ready
``apb_pslverr``        out    1      pclk        APB error
``pclk``               in     1      -           APB clock, at most 200 MHz
``presetn``            in     1      async       APB reset, active low
``ref_clk``            in     1      -           PLL reference, 100 MHz
``rst_n``              in     1      async       core reset, active low
``irq``                out    1      pclk        interrupt, level, active high
``test_mode``          in     1      static      test mode
``scan_enable``        in     1      static      scan shift enable
``scan_in``            in     16     ref_clk     scan chain inputs (test mode only)
``scan_out``           out    16     ref_clk     scan chain outputs (test mode only)
=====================  =====  =====  ==========  ===============================================================

Both links are valid/ready links on ``clk_core``. The block makes ``clk_core`` from ``ref_clk`` and sends it out on
``clk_out_west`` and ``clk_out_east``. A transfer happens at a rising edge where valid and ready are both high, and
the sender must hold valid and data until the transfer. ``detection_ready`` and ``readout_valid`` are low whenever
the core is in reset, even while the PLL is stopped.

``detection_ready`` is high only in a cycle that follows one with ``detection_valid`` high, because the front end's
clock gate opens on a registered copy of valid. A word offered after a cycle without one therefore waits at least
one cycle. Words offered back to back keep the rate of one every two cycles.

Detection word
--------------

=========  ===================================================================
bits       field
=========  ===================================================================
[7:0]      range bin r, 0 to 255
[14:8]     beam b, 0 to 127
[15]       reserved, ignored
[31:16]    radial velocity, signed, 1/256 m/s
[39:32]    SNR, unsigned, 0.5 dB per step
[61:40]    reserved, ignored
[62]       no detection: the word only closes the frame
[63]       end of frame: this word closes the frame
=========  ===================================================================

A word with bit 63 set closes the frame. If bit 62 is clear it also carries the frame's last detection. A word with
bit 62 set and bit 63 clear is malformed. It is taken, dropped, counted in ``MALFORMED_COUNT``, and sets the
malformed interrupt bit.

Readout
-------

When readout is enabled, each frame's grid leaves as 1,024 beats of 256 bits, after the frame's sweep. Beats come in
beam order 0 to 127. Each beam gives eight beats, for the bins 0 to 31, 32 to 63, and so on up to 224 to 255. Within
a beat, the cell of the beat's first bin plus i is in bits [8i+7:8i], as an 8-bit signed value. ``readout_last`` is
high on beat 1,023 only, and only while ``readout_valid`` is high. The block sends one beat per cycle while
``readout_ready`` is high.

Interrupt
---------

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its bit in ``IRQ_ENABLE``. An event that sets
an ``IRQ_STATUS`` bit at the edge at which a write of 1 to that bit completes is kept.

APB
---

The APB slave follows AMBA APB with wait states and error response. Registers are 32 bits wide and word aligned.
Bits that are not listed read 0 and ignore writes. A write to a read-only register changes nothing and gives no
error. Registers below 0x100 are in the ``pclk`` domain and answer with no wait state, except that, with
``test_mode`` low, an access that starts at the first or second ``pclk`` edge after ``presetn`` rises waits, and
completes at the fourth edge. Registers from 0x100 up are in the core. An access to them crosses into the core and
completes some cycles later. If the core is in reset, an access from 0x100 up, listed or not, ends at once with
``apb_pslverr`` and read data 0. Otherwise unlisted addresses read 0, ignore writes and give no error.

APB registers
~~~~~~~~~~~~~

=======  ==================  ======  ===========================================================  ==============
address  name                access  fields                                                       reset
=======  ==================  ======  ===========================================================  ==============
0x000    ``ID``              R       0x0DA70001                                                   -
0x004    ``PLL_CONTROL``     RW      [0] pll_reset, [1] pll_enable, [13:8] pll_divider             1, 0, 11
0x008    ``PLL_STATUS``      R       [0] lock, synchronized to pclk                               -
0x00C    ``CORE_RESET``      RW      [0] software core reset, 1 holds the core in reset           0
0x010    ``IRQ_STATUS``      R/W1C   [0] frame done, [1] lock lost, [2] malformed word            0
0x014    ``IRQ_ENABLE``      RW      [2:0] enables of the ``IRQ_STATUS`` bits                     0
0x018    ``CORE_STATUS``     R       [0] core in reset, as seen in the pclk domain                -
=======  ==================  ======  ===========================================================  ==============

* ``PLL_CONTROL`` is reset only when ``presetn`` and ``rst_n`` are both asserted, as at power-on, and in test mode by
  ``presetn`` alone. Its enable and divider are written only if ``pll_reset`` is 1 before the write. A write while it
  is 0 updates bit 0 only. If the written enable or divider differs from its current value, the access ends with
  ``apb_pslverr``. Bit 0 is still written.
* The PLL's reset pin follows bit 0 through a synchronizer on ``ref_clk``. It is asserted as soon as bit 0 is
  written 1, or ``test_mode`` rises, and released just after the third ``ref_clk`` edge that follows the write of 0
  (or the fall of ``test_mode``), or the fourth where that edge comes too close. The PLL therefore leaves reset at
  least two reference periods after its enable and divider last changed, and one write can set the enable and
  divider and clear bit 0. Bit 0 reads back the register, not the pin.
* ``pll_divider`` is 1 to 11, which gives 100 MHz to 1.1 GHz from the 100 MHz reference. Other values are not
  allowed. The PLL output is the ``ref_clk`` frequency times ``pll_divider``, and the default 11 gives 1.1 GHz.
* The lock-lost bit is set when the synchronized lock falls while the PLL is enabled and not held in reset, for
  example when ``ref_clk`` stops. The PLL model drops lock two to four reference periods after the last reference
  edge.
* The core is held in reset while the PLL is not locked (except in test mode).

Core registers
~~~~~~~~~~~~~~

Staged registers belong to the set that a commit makes active at a frame boundary. They read back their staged
value. Table words are write-only and read 0.

=========  =====================  ======  ======================================================  ===========
address    name                   access  fields                                                  reset
=========  =====================  ======  ======================================================  ===========
0x100      ``CONTROL``            W       [0] clear, [1] commit; reads 0                          -
0x104      ``STATUS``             R       [0] commit pending, [1] clear busy, [2] velocity        0
                                          busy (a commit's velocity is being computed), [5:4]
                                          phase (0 update, 1 sweep, 2 drain, 3 readout), [6]
                                          queue empty
0x108      ``ENGINE``             RW      [0] readout enable                                      0
0x10C      ``GRID``               RW      [2:0] hit_shift, [15:8] miss_decrement, [23:16]         0, 4,
                                          logodds_min (signed), [31:24] logodds_max (signed)      -128, 127
0x110      ``DOPPLER_THRESHOLD``  staged  [15:0] unsigned, 1/256 m/s                              0
0x114      ``EGO_SPEED``          staged  [15:0] signed, 1/256 m/s                                0
0x118      ``EGO_YAW_RATE``       staged  [15:0] signed, 2^-12 rad/s                              0
0x11C      ``MOUNT_X``            staged  [15:0] signed, 1/256 m                                  0
0x120      ``MOUNT_Y``            staged  [15:0] signed, 1/256 m                                  0
0x124      ``RANGE_THRESHOLD_A``  staged  [7:0] t0, [15:8] t1, [23:16] t2, [31:24] t3             0
0x128      ``RANGE_THRESHOLD_B``  staged  [7:0] t4, [15:8] t5, [23:16] t6                         0
0x12C      ``SNR_THRESHOLD``      staged  [7:0] s0, [15:8] s1, [23:16] s2                         0
0x130      ``FRAME_COUNT``        R       [31:0] frames completed since the core reset            0
0x134      ``APPLIED_FRAME``      R       [31:0] frame number that took the last applied set      0
0x138      ``MALFORMED_COUNT``    R       [15:0] malformed words, saturating                      0
0x13C      ``GATED_COUNT``        R       [15:0] detections dropped by the gate, saturating       0
0x140      ``ACTIVE_VELOCITY``    R       [15:0] vx, [31:16] vy of the active set                 0
0x400+4b   ``DIRECTION[b]``       staged  [11:0] cos, [27:16] sin, signed, 2^-11; b = 0 to 127    none
0x600+8e   ``WEIGHT_RANGE[e]``    staged  [19:0] wr[0] in [3:0] to wr[4] in [19:16]; e = 0 to 31  none
0x604+8e   ``WEIGHT_ANGLE[e]``    staged  [19:0] wa[0] in [3:0] to wa[4] in [19:16]               none
=========  =====================  ======  ======================================================  ===========

The tables have no reset value and must be written and committed before the first frame. The grid is undefined
after power-on and after a core reset until a clear has run.

``GRID`` and ``ENGINE`` are not staged. A new value applies to every command that the front end issues after the
write has completed, and a command already in flight may use either value. Software changes them between frames.

Commit and apply
~~~~~~~~~~~~~~~~

* Writing 1 to ``CONTROL`` bit 1 starts the sensor velocity computation from the staged ego motion. The front end
  answers every core access on the cycle after its request, the commit included. At 200 MHz the write therefore
  completes while the computation is still running.
* The computation takes 36 ``clk_core`` cycles. ``STATUS`` bit 2 is set at the edge where the front end takes the
  commit write, and falls 36 edges later, at the same edge that sets commit pending (bit 0). A read returns the
  state from before the edge at which the front end takes it.
* While the computation runs or a commit is pending, a commit, a write to a staged register and a write to a table
  word end with ``apb_pslverr`` and change nothing. A ``CONTROL`` write with bit 1 set is refused as a whole, so its
  clear bit is ignored too. A clear alone is accepted.
* The pending set becomes active when the first word after a frame end, or after the core reset, is taken from the
  queue into the gate. Every word counts, including an empty frame-end word and a malformed word. That word and all
  later ones use the new set. ``APPLIED_FRAME`` then holds the current frame number, and commit pending clears.
* A commit whose computation has not ended before the edge at which that word enters the gate is applied at the
  first word of the following frame. Software that needs the set in the next frame polls ``STATUS`` until bit 2
  reads 0 before it sends the frame.

Software sees the computation across the clock crossing, so we verify it with two windows:

* The front end takes a core access four to six ``clk_core`` periods after the ``pclk`` edge that starts the
  transfer (the first edge with ``apb_psel`` high). The spread allows one edge for the request synchronizer.
* A word taken at the detection port while the queue is empty, the engine is in the update phase and no clear is
  running enters the gate at the next edge. A word that waits behind a frame enters it after the frame's last
  readout beat at the earliest.

The testbench places each commit's 36 cycles using the first window. It accepts either value of ``STATUS`` bits 0
and 2 only for a read whose edge can lie on either side of the computation's end, and otherwise requires the exact
value. It expects a frame to take the set only when the frame's first word is certain to enter the gate after the
end. A frame whose first word can meet the end is reported as an error, so the tests keep their frames clear of it.

Macro accesses
--------------

Each tile holds its share of the grid in eight ``fakeregfile_128x64`` macros. A macro draws power only at an edge
where its read or write enable is high. The power plan and the idle power target of the specification rest on the
accesses below (Dolerite-OGA specification, sections Power grid and IR drop, and Clock gating and idle power).

A tile command sampled at tile edge n reads its macros at edge n+1 and writes them at edge n+4, which are edges T1
and T4 of the tile pipeline. A readout row read whose ``read_valid`` is sampled at edge n reads at edge n+1 and
writes nothing.

================  ====================  =============================  =============  ===================
command           tiles                 macros read at T1              macros         bytes written
                                                                       written at T4
================  ====================  =============================  =============  ===================
update row of     tile b' mod 4         those that hold a bin of       the same       the kernel bins'
kernel beam b'                          r-2 to r+2 inside 0 to 255,    macros
and centre bin r                        one or two
sweep row         all four              all eight                      all eight      all
clear row         all four              none                           all eight      all
readout read      the tile of the row   all eight                      none           none
================  ====================  =============================  =============  ===================

A passing detection issues one update row for each of its kernel beams inside 0 to 127. No macro is enabled at
any other edge, so every macro is idle while the engine waits. A sweep row writes back every lane, including the
lanes at or above its boundary, which keep their value.

Each frame gives every macro 128 reads and 128 writes for the sweep, and 128 more reads for the readout when it is
enabled. A clear gives every macro 128 writes.

A core reset drops the commands in the tile pipelines. A command cut off by the reset may have read its macros
without writing them.

Where requests meet
-------------------

==========================================  ========================================================================
requests                                    outcome
==========================================  ========================================================================
two updates on one row, any distance        Both increments are applied in order of acceptance. Forwarding makes
                                            the result exact at every distance.
update and sweep on one row                 The sweep follows every update of its frame, and comes before every
                                            update of the next frame.
sweep and readout                           The readout starts after the sweep's last row is written and shows
                                            the swept grid.
readout and next frame's detections         Detections wait in the queue until the readout ends.
clear and detections                        Detections taken into the gate before the clear starts are wiped.
                                            Those still in the queue, and all later ones, are kept. A detection
                                            taken at the port after the clear's APB write has completed is kept.
                                            For one taken earlier, the order is free.
clear outside the update phase              The clear runs at the start of the next update phase, before any
                                            detection of that phase. A clear taken at or after the edge at which
                                            a frame-end word enters the gate waits in the same way, so that frame
                                            is swept and read out whole.
commit against a frame                      A set committed during frame N applies from the first word after
                                            frame N's end word. A set committed before the first word after a
                                            frame end applies to that frame. In both cases the computation must
                                            have ended before the edge at which that word enters the gate, or the
                                            set applies one frame later.
staged write during a commit                Refused with ``apb_pslverr`` while the commit is computed or
                                            pending, as are a table write and another commit. Nothing changes.
``GRID`` or ``ENGINE`` write during a       Commands issued after the write completes use the new value. The order
frame                                       is free for commands in flight.
APB core access during core reset           Ends at once with ``apb_pslverr``, read data 0, nothing written.
core reset during an APB core access        The access ends with ``apb_pslverr``. A write may or may not have taken
                                            effect before the reset, and is never repeated after it.
``presetn`` during an APB core access       The access is abandoned. A write may or may not have taken effect, and
                                            is never repeated.
``PLL_CONTROL`` write while PLL runs        Only ``pll_reset`` changes. A different enable or divider gives
                                            ``apb_pslverr``.
malformed word                              Dropped, counted, interrupt bit set. It does not close the frame.
two frame-end words in a row                The second closes an empty frame, which is swept (every cell lowered)
                                            and read out like any other.
==========================================  ========================================================================
