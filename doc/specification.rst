Dolerite-OGA specification
==========================

Dolerite-OGA accumulates radar detections into an occupancy grid of 256 range bins by 128 beams. Each cell holds
an 8-bit signed log-odds value. A detection that passes the ego-Doppler gate adds a 5x5 kernel of increments
around its cell. At the end of each frame a sweep lowers every cell that lies short of its beam's nearest static
hit, and the grid is then streamed out. The block runs at 1.1 GHz on its own PLL in ASAP7.

The block is built as three hardened levels.

================  ==========================================================  ===========================
level             contents                                                    placed
================  ==========================================================  ===========================
``oga_top``       APB bridge and registers, PLL control, clocking and         once, with the PLL macro
                  resets, distribution, readout merge
``oga_frontend``  input queue, Doppler gate, sensor model, nearest-hit        once
                  table, frame control, engine configuration
``oga_tile``      8 grid macros, kernel placement, 64 update lanes,           four times (``u_tile0`` to
                  forwarding, readout chain                                   ``u_tile3``)
================  ==========================================================  ===========================

Port and register details are in the Dolerite-OGA interface document.

Normal operation
----------------

Software programs the PLL, waits for lock, and releases the core. It then writes the direction and weight
tables, the thresholds and the ego motion, and commits them. The radar DSP sends detections on the 64-bit
detection link, one frame at a time. The last word of a frame has its end-of-frame bit set. When that word has
been processed the block sweeps the grid, waits for its pipeline to drain and, if readout is enabled, streams
the grid out on the 256-bit readout link. The interrupt then reports the frame as done, and the next frame's
detections are taken.

Detections of the next frame can arrive while the sweep and readout run. Up to four of them wait in the input
queue, and the link then holds them off with ``detection_ready`` low.

Grid mapping
------------

The grid is interleaved by beam over the four tiles, and each tile stores its share in eight
``fakeregfile_128x64`` macros.

==========================  ==================================================
item                        value
==========================  ==================================================
tile of beam b              b mod 4
row address in the tile     {b div 4, r div 64}, 7 bits, 128 rows
macro of range bin r        (r div 8) mod 8
byte in the macro word      r mod 8
lane of range bin r         r mod 64
==========================  ==================================================

A tile row is one 64-bit word in each of the eight macros, 512 bits in all, holding 64 range bins of one beam.
Lane l of a tile owns the bins with r mod 64 = l, and macro m holds lanes 8m to 8m+7. Because the tile has 64
lanes, a sweep row and a clear row each take one cycle.

Kernel and cell arithmetic
--------------------------

The sensor model gives each detection five 4-bit range weights ``wr[0..4]`` for the bins r-2 to r+2 and five 4-bit
angle weights ``wa[0..4]`` for the beams b-2 to b+2. The kernel value of cell (r+i, b+j) is
K = wr[i+2] x wa[j+2], between 0 and 225, and its increment is K shifted right by ``hit_shift``.

Every lane computes its result in 10-bit signed arithmetic and clamps it.

* Update: s = cell + increment.
* Sweep: s = cell - ``miss_decrement``, where ``miss_decrement`` is unsigned (0 to 255).
* The result is ``logodds_max`` when s > ``logodds_max``, else ``logodds_min`` when s < ``logodds_min``, else s.
  The upper bound is tested first, which fixes the result when software sets the bounds the wrong way round.
* Clear writes 0 with no clamp.

The sum is 10 bits wide because the 8-bit cell plus the largest increment spans -128 to 352, and the cell less the
largest decrement spans -383 to 127. A 9-bit sum would wrap (a cell at +40 with an increment of 225 gives 265).

Kernel cells outside bins 0 to 255 or beams 0 to 127 are not written.

Ego-Doppler gate
----------------

A static reflector seen in direction (cos, sin) from a sensor moving at (vx, vy) has the radial velocity
-(vx cos + vy sin). The gate compares each detection's measured radial velocity with this prediction.

* The direction table holds cos and sin of each beam in the vehicle frame, signed 12-bit with a scale of 2^-11.
* The sensor velocity is signed 16-bit in units of 1/256 m/s. It is computed when software commits the ego motion,
  from the ego speed v (1/256 m/s), the yaw rate w (2^-12 rad/s) and the mounting position (x, y) (1/256 m).
  Then vx = v - ((w x y) >>> 12) and vy = (w x x) >>> 12, each saturated to 16 bits. The shift is arithmetic (floor).
* The prediction is p = -((vx cos + vy sin) >>> 11), with the sum formed exactly.
* The detection passes when the magnitude of (v_measured - p) is at most the threshold. The threshold is unsigned,
  in 1/256 m/s.

A detection that fails the gate is dropped. It adds no kernel, records no hit, and is counted in ``GATED_COUNT``.

The velocity is computed by one shift-add multiplier in 36 cycles, because a commit is rare and two 16x16
multipliers at 1.1 GHz would cost area and a pipeline of their own. The commit's APB write completes at once, and
``STATUS`` shows the computation as velocity busy until the set is pending.

Sensor model
------------

Seven range thresholds and three SNR thresholds sort a detection into one of 32 weight entries. The range class is
the number of range thresholds that the bin r reaches or passes (r >= t), from 0 to 7. The SNR class counts the SNR
thresholds in the same way, from 0 to 3. The entry is range class x 4 + SNR class.

Nearest hit
-----------

The nearest-hit table has one 9-bit entry per beam. The value 256 means no hit. Each passing detection lowers its
beam's entry to its range bin when that is nearer. The sweep reads the entries four beams at a time, and each entry
returns to 256 once the sweep has read it. A clear and the core reset also return every entry to 256.

Double-buffered configuration
-----------------------------

Ego motion, the Doppler threshold, the range and SNR thresholds and both tables are written by software into a
staged set. A commit freezes the staged set and computes its sensor velocity. The frozen set becomes active when
the first word after a frame end is taken from the input queue into the gate, so that one frame never mixes two
sets. The core reset counts as a frame end, so a set committed before the first frame governs it.

We keep a full second copy of both tables (4,352 bits) for this. The staged copy is the pending one, and writes to
it are refused while a commit waits to be applied. The active copy loads from the staged copy in one edge through
its clock gates, so it has no hold multiplexer. The staged copy is written one entry at a time, and each of its
entries keeps a select against the other seven of its clock-gate group.

``APPLIED_FRAME`` records the number of the frame that took the set, where frame 0 is the first frame after the
core reset.

Frame control
-------------

The front end runs four phases.

=========  ==================================================================================================
phase      what happens
=========  ==================================================================================================
update     The queue is open. A word is taken into the gate at most every second cycle, and each passing
           detection issues two kernel row commands. Taking a frame-end word closes the queue.
sweep      After the frame-end word has issued, 128 sweep rows run in all four tiles at once, one per cycle.
           Row i covers beams 4k to 4k+3 with k = i div 4, and range group g = i mod 4.
drain      Eight cycles, so that the last sweep row has been written before any readout read.
readout    When enabled, the merge reads all 512 rows and sends 1,024 beats. The front end waits for the
           merge to report the last beat taken.
=========  ==================================================================================================

The frame counter then advances, the frame-done event is raised, and the next update phase begins.

For each tile, a sweep row carries a boundary in lanes equal to clamp(nearest hit - 64g, 0, 64). Lanes below the
boundary are lowered by ``miss_decrement``, and the others keep their value. A beam with no hit is lowered over all
256 bins.

A clear request waits for the update phase and stops taking words from the queue. The gate pipeline issues what
it holds, and then 128 rows of zeros are written in every tile and the nearest-hit table is reset. Words still in
the queue are processed after the clear.

Kernel commands and slots
-------------------------

The five kernel beams b-2 to b+2 fall in four tiles. A passing detection therefore takes two cycles.

* Slot 0 carries beams b-2, b-1, b and b+1, one to each tile, each with its angle weight.
* Slot 1 carries beam b+2 to tile (b+2) mod 4, which had beam b-2 in slot 0.

Both slots carry the centre bin r and the five range weights. A beam outside 0 to 127 leaves its tile without a
command. A dropped, malformed or empty word takes its two-cycle slot without a command. The sustained rate is one
detection every two cycles.

Tile pipeline
-------------

The tile is a read-modify-write pipeline that never stalls.

=====  ==============================================================================================
edge   stage
=====  ==============================================================================================
T0     command register
T1     macro read, with the per-macro read addresses sampled
T2     read data and the placed kernel increments are registered, with forwarding at distances 2 and 3
T3     sum register, fed by the adder with the distance-1 forward and saturation
T4     macro write from the sum register, and the write-hold register takes the same word
=====  ==============================================================================================

The five bins r-2 to r+2 can straddle two 64-bin groups, so each macro gets its own address. Macro m is addressed at
the group of the kernel bins that it holds. The wrap from lane 63 to lane 0 falls on a macro boundary, so no macro
ever holds bins of two groups. A macro with no kernel bin is not written.

Forwarding
~~~~~~~~~~

A row read at T1 can still be in flight in the three commands ahead of it. The command three places ahead writes
the macro at the same edge as this read, and the macro model then returns an unknown word. Its row is therefore
kept for one more cycle in the write-hold register, with its eight macro addresses and byte enables.

* At T2 the read data of each macro is replaced by the sum register (distance 2) or, failing that, by the
  write-hold register (distance 3), when the older command writes that macro at the same address.
* At T3 the sum register feeds the adder of the next command through a 2:1 multiplexer (distance 1). This is the
  one-cycle add-saturate-forward loop.
* Forwarding compares the macro index as well as the address, and always moves whole macro words.
* A lane that is not written keeps its read value in the sum register, with no increment and no clamp. A forwarded
  word is therefore right in every byte, including bytes that the older command did not write.

Sweeps and clears use the same pipeline, so they are ordered against updates by forwarding alone.

Readout
~~~~~~~

A row read for readout returns the row as two beats of 256 bits on the tile's chain register, lanes 0 to 31 first.
If ``read_valid`` is sampled at edge n, the chain register holds beat 0 after edge n+3 and beat 1 after edge n+4.
The west tile of each tile row feeds the chain input of the east tile, which passes it on one cycle later, and the
east tiles feed the merge. The merge therefore issues reads to east tiles one cycle later than to west tiles
within a two-cycle slot, so that every beat reaches it in order and one per cycle.

The merge's FIFO drives the readout port from two registered output slots. A slot loads from the FIFO only while
it is empty, and the two slots load and drain in turn, so the port sends one beat per cycle while
``readout_ready`` is high. The load, and with it each slot's clock gate enable, comes from registers alone.
``readout_ready`` reaches only the slot flags and the drain pointer, which sit on the register tree with the
port's other registers. It reaches no clock gate, because a gate's clock arrives far ahead of these registers.

Latency and throughput
----------------------

Latency from a detection taken into the empty queue (edge 0) to its last kernel row written, in ``clk_core``
cycles, with no contention:

======  =================================================================
edge    event
======  =================================================================
0       taken into the input queue
1       taken into the first gate stage, direction table read, classes
2       partial products of the prediction, weight table read
3       prediction summed
4       compare, kernel command formed
5       front-end command register drives slot 0 (slot 1 at 6)
6       distribution register in the top
7       tile command register (T0)
8-11    read, read data, sum, write of slot 0
12      write of slot 1
======  =================================================================

The requirement is at most 16 cycles. We use 12 and keep 4 for stages that placement may call for. The latency test
checks this table against the RTL, and an RTL assertion in the front end checks its own share.

The sustained rate is one detection every two cycles, and the workload run of the testbench measures it. A frame of
N detections occupies about 2N + 12 cycles of update, 128 of sweep, 8 of drain and, with readout, about 1,040 more.

Clocks
------

============  ===========================  =========  =================  ======================
clock         source                       func       shift, capture     domain
============  ===========================  =========  =================  ======================
``clk_core``  PLL output pin               0.909 ns   not used           core, partitions
``ref_clk``   port, PLL reference          10 ns      10 ns, clocks the  PLL reference, core in
                                                      core               test mode
``pclk``      port                         5 ns       10 ns              APB, PLL control
============  ===========================  =========  =================  ======================

``clk_core`` and ``pclk`` are asynchronous, and so are ``ref_clk`` and ``pclk``. Uncertainty is 27 ps for setup and
8 ps for hold on every clock. The 27 ps holds the PLL's 15 ps period jitter and 12 ps of tree variation.

The clock mux selects the PLL output in functional mode and ``ref_clk`` when ``test_mode`` is high. Its output is
the root of the core tree and leaves the block ungated on ``clk_out_west`` and ``clk_out_east``. The detection
source and the readout sink run their links on these clocks, since the core clock is made inside the block.

Root clock gates feed the front end, each tile and the readout merge. Each gate's enable is its unit's activity
ORed with the core reset, so every flop sees the reset edges. The gates open when ``test_mode`` is high.

The tile and merge gates take the reset from a register of their own, clocked by the root clock, because these
gates sit far ahead of the registers in the tree and across the die from the reset synchronizer. They open one
cycle after the core reset asserts and close one cycle after it ends. Every flop behind them still gets its reset
edges, because the core reset is released only after eight ``clk_core`` edges. Each of these registers also takes
its unit's activity (the tile's reads and commands, the merge's readout start), which opens the gate anyway. The
registers therefore differ, and synthesis cannot merge them into one register whose output crosses the die.

The front end's gate opens on a register that samples ``detection_valid`` beside the port, not on the port
itself, so no port reaches a gate enable. Both sides of the detection handshake are qualified by that register.
A word moves only in a cycle whose closing edge the gate passes, and a burst that finds the front end idle starts
one cycle later.

Resets
------

======================  ====================  ===========================================  ============
reset                   asserted by           clears                                       minimum
======================  ====================  ===========================================  ============
core reset              ``rst_n`` low, PLL    front end, tiles, merge, distribution, both  20 ns on
                        not locked, or        halves of the APB crossing. Ends an APB      ``rst_n``
                        ``CORE_RESET``        core access in flight with an error.
APB reset               ``presetn`` low       APB slave, ``CORE_RESET``, interrupt         20 ns
                                              registers, both halves of the crossing
PLL control reset       ``presetn`` and       ``PLL_CONTROL``                              20 ns of
                        ``rst_n`` both low                                                 overlap
======================  ====================  ===========================================  ============

When ``presetn`` and ``rst_n`` are low together, they must stay so for at least 20 ns. A shorter overlap is not
allowed.

Each reset is asserted asynchronously and released through a synchronizer. The core reset is released after eight
``clk_core`` edges, so every synchronously reset flop in the core sees reset edges after the request ends. The
synchronized copies of each reset in the other domain take two edges of that domain.

The minimum of 20 ns is two ``ref_clk`` cycles, and four ``pclk`` cycles at 200 MHz. The synchronizers stretch every reset
internally, so the length at the pin only has to clear the asynchronous stages reliably and, at power-on, hold
both resets together long enough for the PLL control reset to be seen. 20 ns covers both with margin, and the
testbench applies the resets at exactly this length.

``presetn`` alone leaves the PLL and the core running, and ``rst_n`` alone leaves the PLL and the APB registers
running. A reset of one domain ends an APB core access in flight with ``apb_pslverr``, and clears both halves of the
crossing, so an access is never replayed.

``detection_ready`` and ``readout_valid`` each pass through a synchronizer stage next to their own pins. Both are low
from the moment the core reset is requested, even with the PLL stopped.

Only synchronizers use flops with an asynchronous reset, because ASAP7 has no scan flop with one. All other flops
reset synchronously, and wide data registers have no reset.

Test mode
---------

With ``test_mode`` high, the following changes apply.

* The core and APB resets come straight from ``rst_n`` and ``presetn`` through a multiplexer after each
  synchronizer, and the ``PLL_CONTROL`` reset from ``presetn``.
* The software reset and the lock are masked.
* ``pll_reset`` is held asserted.
* ``ref_clk`` clocks the core.

Scan then controls every reset, and shift never disturbs the PLL.

=========  =============  ===============  =====================
mode       ``test_mode``  ``scan_enable``  clocks
=========  =============  ===============  =====================
func       0              0                as above
shift      1              1                all at 10 ns
capture    1              0                all at 10 ns
=========  =============  ===============  =====================

Clock gating and idle power
---------------------------

The block idles for most of each 50 ms frame, and its idle standard-cell power must stay within 15% of the
sustained workload's. While the engine waits, only the input queue and the frame control take clock edges. The gate
pipeline, the issue stage and each group of eight entries of each table have their own clock gates, enabled by
valid data or by their write strobes, and the nearest-hit groups also by the core reset. The 4,352 table bits of
each copy and the 1,152 nearest-hit bits take no clock edge when idle.

Scan
----

The top has 16 scan chains, each within one clock domain. The 15 ``clk_core`` chains are balanced within 10%, and
the ``pclk`` flops have a shorter chain of their own.

==========  ===========  ======================
level       chains       top ports
==========  ===========  ======================
tile t      2            ``scan_in[2t+1:2t]``
front end   7            ``scan_in[14:8]``
top pclk    1            ``scan_in[15]``
==========  ===========  ======================

The chain counts follow from the flop counts of the built design. There are 2,984 scan flops in each tile, 11,144
in the front end and 3,108 ``clk_core`` flops in the top, 26,188 in all or about 1,746 per chain. Two chains per
tile give 1,492 flops each, and seven in the front end give 1,592.

The top's own ``clk_core`` flops are stitched at the tails of the 15 partition chains, between the partition's
``scan_out`` pin and the top port. Each top flop joins the nearest chain tail that has room. Up to 256 go onto
each tile chain and up to 156 onto each front-end chain, which gives room for 3,140. Every chain therefore ends
between 1,716 and 1,748 flops, within 2% of the mean. Every partition ``scan_in`` pin stays on its own top port, as
in the RTL, and only top ports change.

Each chain's pins sit next to the partition that it runs through: the north tiles' chains on the north edge above
them, the south tiles' chains on the south edge below them, and the front end's chains, ``test_mode`` and
``scan_enable`` on the north edge of the west column. The ``pclk`` chain's pins sit among the APB pins.

The scan ports carry data only while the tester shifts, with ``ref_clk`` through the clock mux and ``pclk``. They
are therefore timed in the shift and capture modes at the 10 ns test period, half of it outside. In the functional
mode ``scan_enable`` is held low. Nothing that enters at ``scan_in`` is captured and ``scan_out`` shows no
functional data, so the inputs are held low by case analysis and the outputs' paths are false.

Flops are swapped for SDFH scan flops and stitched by location after global placement by our own database
script. Clock gates take ``scan_enable`` on their test pin in the partitions and ``test_mode`` at the root. No chain
ends on a synchronizer's first stage, and the synchronizers themselves are not scanned.

Floorplan
---------

The top is twice as wide as it is tall, 419 by 210 um.

* The west column holds the front end, centred on the die's mid height with its west edge at the detection pins.
  Below it on the south edge sit the PLL, with ``ref_clk`` beside it, and the APB bridge, registers, clock mux, root
  gates and reset synchronizers. The test pins and the front end's scan pins are on the north edge of this
  column, and each tile's scan pins on the die edge next to that tile.
* The tiles stand in two rows and two columns east of it. ``u_tile0`` is north-west, ``u_tile1`` north-east,
  ``u_tile2`` south-west and ``u_tile3`` south-east. The north tiles are placed in R0 and the south tiles in MX, so
  every tile has its macros on the die's outer edge and its lanes toward the mid channel.
* The mid channel between the tile rows carries the commands and the row reads. The readout chain crosses only the
  channel between the tile columns. Channels between blocks are at most 12 um.
* The east column holds the readout merge and FIFO, the ``readout_valid`` synchronizer stage, and the readout pins
  around mid height.
* The PLL is 24 by 24 um with its pins on the north side. Its 4 um halo is kept free of cells and of M1 to M4
  routing, and no core strap crosses it.

The tile places its eight macros in one row along its north edge, in pairs whose pin edges face each other
across a channel (MY, channel, R0), which gives four channels of at most 12 um. The lane logic of macro m lies
under macro m. The command and ``read_*`` pins sit on the west edge at the lane band, ``chain_in_*`` on the west
edge and ``chain_out_*`` on the east edge. The macro pins on M4 escape on M5 over the macros, which block only M1 to M4.

The front end puts the queue and gate at the west, the tables in the middle, and the issue stage with the command
pins on the east edge at the mid channel. The configuration pins are on its south edge.

Each level's core is sized from its synthesis for a target utilization of 54% in the tile and 60% in the front
end. Utilization counts cells, taps and macros over the core, and 0.073 um2 is added per flop for the scan swap.
Placement then resizes and buffers cells before utilization is measured, which added 1.3 points in the front end.
The targets script therefore accepts a placed utilization within 3 points of the target. The outline cannot grow
to absorb this, because the die-area goals below are set from these same outlines.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - derivation
   * - ``oga_tile``
     - 118.26 x 94.50
     - 116.10 x 92.34
     - (5,536 + 2,984 x 0.073 + taps) / 0.54 = 10,700 um2, with the width set by four macro pairs and their 10 um channels
   * - ``oga_frontend``
     - 133.49 x 89.37
     - 131.33 x 87.21
     - (6,060 + 11,094 x 0.073) / 0.60 = 11,450 um2, with the width set by the west column beside the tiles
   * - ``oga_top``
     - 419.04 x 209.52
     - 416.88 x 207.36
     - half the width that the columns need, rounded up to a pair of rows, and the width twice the height

At the top, a 5 um edge and the front end (133.49 um) make the west column, with a 10 um channel to the tiles,
whose two columns take 2 x 118.26 + 10 um. The east column takes the last 24 um, its 5 um edge included. These
add up to 419.01 um. Half of that, rounded up to a pair of 0.27 um rows, gives the height of 209.52 um, which is
more than the 209.00 um that two tile rows need with the mid channel and the edges. The die is twice as wide as it
is tall, 419.04 um. The front end stands at x = 5.04 um and the first tile 9.99 um east of it, so no channel is
wider than 10 um.

The first floorplan (340 by 170 um, a front end of 74 by 92 um) was smaller because the front end has about twice
the cells that were first estimated.

These outlines give each level's die area, which sign-off reports as ``die_area_um2``. As goals they read:

.. code-block:: toml

   [[goal]]                      # oga_tile
   figure = "die_area_um2"
   max = 11180

   [[goal]]                      # oga_frontend
   figure = "die_area_um2"
   max = 11935

   [[goal]]                      # oga_top
   figure = "die_area_um2"
   max = 87800

Power grid and IR drop
----------------------

Every level has the ASAP7 rails on M1 and M2 and straps on M5 and M6, and the partitions have their supply pins on
M6. The top adds an M8 and M9 mesh, joined to the partitions by via stacks and fed from a bump array of about
40 um pitch with VDD and VSS alternating. The PLL has its own ``VDDPLL`` bump and strap.

The static drop is limited to 2% per rail. Because the drops of the levels add, we give 1.5% to the top and 0.5% to
each partition. Each active SRAM counts 1.2 mW, and the PLL draws 3 mA at 0.7 V (2.1 mW).

Port budgets
------------

The top's budgets are the requirements' figures: 380 ps on the detection link, 450 ps on the readout link and
2.2 ns on APB, each counted from the mean clock arrival at the port registers. Between the levels every signal is
registered on at least one side. The partition budgets split the 0.909 ns period between the driving register's
clock-to-output and the wire in the top on one side, and the receiving logic on the other. The constraint files of
each level state each budget with its reason.

Verification
------------

The self-checking top-level testbench is written from this specification and the interface document, and scores
every readout beat against a reference model. Its runs cover:

* the sustained workload, which also measures the rate and gives the activity for power
* random traffic with back-pressure
* edge beams and bins, the forwarding distances and both clamps
* empty and back-to-back frames, clear and malformed words
* commits against frame boundaries
* PLL reprogramming and lock loss
* each reset alone and together at its minimum length
* ``rst_n`` at its minimum length in test mode, just after a word is taken and at each register of a row read in
  mid-readout

A latency test of our own probes the tile macros and checks the latency table.
