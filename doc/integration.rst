Dolerite-OGA integration notes
==============================

Dolerite-OGA is delivered as one hard block, ``oga_top``, of 419.04 by 209.52 um in ASAP7. It contains the front
end partition, four bank tiles, the readout merge, the APB registers and its own PLL, which turns a 100 MHz
reference into the 1.1 GHz core clock. Ports and registers are described in the Dolerite-OGA interface document,
and the function in the Dolerite-OGA specification.

Unless a section names an earlier run, figures come from the release run of release 1.0 (commit 0187575): the
top's functional ECO ``top-eco-functional-17`` with ``tile-eco-6`` and the front end's functional ECO
(``frontend-eco-functional-3``), and ``make handoff`` on those databases (``handoff-17``). The current RTL holds both
functional ECOs' changes and the PLL's reset synchronizer (section Reset and PLL sequence). Its layout
(``tile-eco-7``, ``frontend-eco-13`` and ``top-eco-19``) is signed off at every level, and ``make handoff`` on it
(``handoff-19``) built all 49 files; the figures of that hand-off are in section View and flat timing. Elsewhere
the figures describe release 1.0.

Deliverables
------------

``make handoff`` builds every view from the committed sources and the final databases into ``build/handoff``.
Each Liberty view is written by a separate OpenROAD run, which loads the cells, partitions and PLL of that corner
only.

=============  =====================================================================================================
level          files
=============  =====================================================================================================
``oga_top``    GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode (func, shift,
               capture), pin list (``oga_top_pins.csv``)
partitions     abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, functional SDC as read on the final database
               (the port budgets), pin list
``oga_pll``    LEF, Liberty at SS, TT and FF, behavioural model
reports        flat timing of every mode at SS and FF (``flat_timing``), idle and workload power (``power``),
               ``SOURCES`` (commit and checksums of the databases), ``MANIFEST`` (every file with its size)
=============  =====================================================================================================

The database of each level can be named on the command line (``HANDOFF_TOP_ODB``, ``HANDOFF_TILE_ODB``,
``HANDOFF_FRONTEND_ODB``). By default every level comes from its timing ECO's ``eco`` variant
(``HANDOFF_VARIANT``). A missing input stops the target.

Pins
----

Signal pins sit on M4 on the west and east edges and on M5 on the north and south edges. Positions are the pin
centres in die coordinates, with the origin at the south-west corner.

=======  ==============================================================  ==============================
edge     pins                                                            position (um)
=======  ==============================================================  ==============================
west     ``detection_valid``, ``detection_ready``, ``clk_out_west``,     y 102.6 to 109.0
         ``detection_data[63:0]``
east     ``readout_ready``, ``readout_valid``, ``readout_last``,         y 92.3 to 117.1
         ``clk_out_east``, ``readout_data[255:0]``
south    ``ref_clk``                                                     x 33.6, east of the PLL halo
south    ``pclk``, ``rst_n``, ``presetn``, ``apb_*``, ``irq``            x 40.5 to 95.8
north    ``test_mode``, ``scan_enable``, the scan pins of chains 0 to 3  see Scan pins below
         and 8 to 14
south    the scan pins of chains 4 to 7 and 15                           see Scan pins below
=======  ==============================================================  ==============================

The hand-off's ``oga_top_pins.csv`` lists every pin and bump with its edge, layer and centre, as read from the
database it was built from. It is the reference where this table and a later build differ.

Clocks
------

=================  ===============  ===================================================================
clock              frequency        source and use
=================  ===============  ===================================================================
``ref_clk``        100 MHz          input, the PLL's reference; clocks the core in test mode
``pclk``           at most 200 MHz  input, APB; asynchronous to ``ref_clk`` and the core clock
``clk_core``       1.1 GHz          PLL output (``ref_clk`` times ``pll_divider``), root of the core tree
``clk_out_west``   1.1 GHz          ``clk_core`` after the clock mux, ungated, for the radar DSP
``clk_out_east``   1.1 GHz          ``clk_core`` after the clock mux, ungated, for the readout consumer
=================  ===============  ===================================================================

The DSP must run the detection link, and the consumer the readout link, on the forwarded clock of its own edge,
since the core clock is made inside the block. The transition of ``ref_clk`` at the PLL pin must stay within
40 ps, and was 12.3 ps at SS and 6.5 ps at FF with the SDC's port driver. Uncertainty is 27 ps for setup and 8 ps
for hold on every clock.

The forwarded clocks leave their pins later than the core registers see the clock. The table gives each arrival
from the PLL's output pin as sign-off's timing of ``top-eco-functional-17`` reports it, midway between the early
and the late arrival. The 5% derates move each figure by about 5% either way.

======  ===========================  ====================  ====================
corner  mean port-register arrival   ``clk_out_west``      ``clk_out_east``
======  ===========================  ====================  ====================
SS      649 ps                       831 ps                842 ps
TT      482 ps                       633 ps                633 ps
FF      388 ps                       520 ps                514 ps
======  ===========================  ====================  ====================

Port budgets
------------

Each link is split at the block's pins. The budget is the time that the SoC side may take, counted from the mean
clock arrival at the block's port registers, not from a clock pin.

=============================  =========  ==================  ========
ports                          clock      max (ps)            min (ps)
=============================  =========  ==================  ========
``detection_valid``, data      clk_core   380                 0
``detection_ready``            clk_core   380                 0
``readout_ready``              clk_core   450                 0
``readout_*`` outputs          clk_core   450                 0
``apb_*``, ``irq``             pclk       2,200               0
``scan_in``, ``scan_out``      chain's    half its period     0
=============================  =========  ==================  ========

An input delay is the latest time after that edge at which the signal may reach the pin, and an output delay is
the time left to the SoC before the next edge. The SDC written for each mode states each budget against a named
reference register, whose arrival is the mean at that corner.

Since the forwarded clocks arrive later than the mean, the partners gain or lose that difference:

* The DSP launches later than the block's reference edge, so its clock-to-output, its wires and its own tree must
  fit in 380 ps less the lateness of ``clk_out_west`` at its pin (182 ps at SS, and about 42 ps more with the late
  derate). Hold at the block's inputs gains the same amount.
* The consumer captures later than the reference edge, which adds the lateness of ``clk_out_east`` to its setup
  share. The block promises only that its outputs change no earlier than the reference edge (min 0), so the
  consumer's hold must be met with that lateness and its own tree counted against it.

Reset and PLL sequence
----------------------

The PLL must be in reset whenever its divider or enable changes. The block enforces this, because ``PLL_CONTROL``
takes a new enable or divider only while its ``pll_reset`` bit was 1 before the write. The PLL's reset pin is
asserted at once and released through a three-stage synchronizer on ``ref_clk``, so the PLL leaves reset just after
a ``ref_clk`` edge and at least two reference periods after its enable and divider last changed. ``ref_clk`` must
run for the release to reach the PLL.

When ``presetn`` and ``rst_n`` are low together, they must stay so for at least 20 ns. A shorter overlap is not
allowed.

1. At power-on, hold ``presetn`` and ``rst_n`` low together for at least 20 ns with ``ref_clk`` and ``pclk``
   running. The overlap resets ``PLL_CONTROL`` to ``pll_reset`` 1, ``pll_enable`` 0 and ``pll_divider`` 11.
2. Release both resets. The core stays in reset while the PLL is not locked.
3. Write ``PLL_CONTROL`` with ``pll_reset`` 1, the enable set and the divider (11 for 1.1 GHz from 100 MHz).
4. Write ``PLL_CONTROL`` again with the same enable and divider and ``pll_reset`` 0. Steps 3 and 4 can also be one
   write with ``pll_reset`` 0.
5. Poll ``PLL_STATUS`` until lock reads 1. The behavioural model locks 64 reference periods (640 ns) after the
   release at its pin. The PLL's own lock time is not in the views.
6. The core reset ends eight ``clk_core`` edges after lock, when ``rst_n`` is high and ``CORE_RESET`` is 0.
   ``CORE_STATUS`` bit 0 reads 0 from then on.

To change the divider, write ``pll_reset`` 1 first and repeat from step 3. Lock loss sets the lock-lost interrupt
bit and puts the core into reset.

Supplies and bumps
------------------

The block has three supplies, each on its own bumps at the top of an M8 and M9 mesh. The core bumps lie on a
40 um grid with VDD and VSS alternating, as 20 um pads over the M9 straps of their net.

========  =======  ===============================================================  ===========================
net       voltage  bumps                                                            static drop (levels added)
========  =======  ===============================================================  ===========================
VDD       0.7 V    24 pads of 20 um on the core grid                                1.46% (top 1.13%, tile)
VSS       0 V      25 pads of 20 um on the core grid, one 16 um pad over the PLL    1.77% (top 1.48%, tile)
VDDPLL    0.7 V    one 16 um pad over the PLL's own straps                          0.58%
========  =======  ===============================================================  ===========================

Bump positions are in ``oga_top_pins.csv`` (edge ``bump``). The analysis holds the bumps at the nominal voltage,
and the drop from them is limited to 2% per rail. Any drop ahead of the bumps, in the package and the SoC's grid,
comes on top of it.

The block's share of the 2% is 1.5% at the top and 0.5% in each partition. Within the 2%, the block leaves 0.54% on
VDD, 0.23% on VSS and 1.42% on VDDPLL.

Views
-----

Every view is written from the final databases. Where a figure rests on an abstract or on the typical-only model
of the grid SRAM, it is an estimate.

* The top's Liberty views are written from the routed top in functional mode, with the partitions by their
  Liberty views, and are therefore estimates. They carry the APB interface, ``irq`` and ``scan_out[15]`` against
  ``pclk``, and the resets' setup to ``pclk``. They do not carry the detection and readout links, because
  ``clk_core`` starts inside the PLL, and their ``clk_out_west`` and ``clk_out_east`` arcs name the port itself
  as the clock. OpenSTA reads each of these arcs as a loop and disables it (its ``report_edges`` on the SS view
  of the hand-off on the earlier clean-checkout run's functional databases, with the view as a cell in a
  one-instance netlist), so the view gives the forwarded clocks no timing. The links must be timed with the SDC.
* The top's LEF abstract obstructs every layer that the block uses over its whole area. Its pins are the signal
  pins above and the M9 bump pads of VDD, VSS and VDDPLL.
* The SDC of each mode is the block's own, as read on the final database with the tree built. Clocks are
  propagated and every budget names its reference register.
* ASAP7 has one set of extraction rules, so the three SPEF files of the top are one extraction. It includes via
  resistance.
* The netlists leave out taps, fill and decaps, which have no timing view.
* The GDS holds the partitions' layout. The PLL and the grid SRAM (``fakeregfile_128x64``) have none and are left
  as empty cells, so the SoC must merge the PLL's own layout. LVS was run with the PLL as a black box.
* A partition's Liberty view carries the partition's own derates, which ``write_timing_model`` leaves out. Each
  input's setup and hold checks are widened by what the derates take inside, and each output has a late and an
  early clock-to-output arc, told apart by the conditions ``clk`` and ``!clk`` on its clock pin. A timer without
  case analysis on that pin keeps both and takes the later for setup and the earlier for hold.
* A partition's checks are scalars, written for a sharp edge at the pin, and its inputs carry no maximum
  transition. A slow edge at a partition input is therefore neither timed nor flagged by the views (see View and
  flat timing below).
* The grid SRAM has a typical view only. The tile's constraints derate it by 10% instead of 5%, so every tile
  figure that passes through it is an estimate.

How the views carry the PLL
---------------------------

The PLL's LEF, Liberty and model are written by the project, and its timing figures are estimates.

===================================  ==========================================================================
figure                               carried by
===================================  ==========================================================================
24 by 24 um                          LEF size, Liberty area 576 um2
pins on the north side               LEF pins on M5 along the north edge, ``ref_clk`` and ``clk_out`` east of
                                     the control pins
4 um halo, no cells, no M1 to M4     LEF obstructions cover M1 to M4 over the macro. The halo is the top
                                     layout's (a placement blockage and M1 to M4 obstructions around the PLL)
no core straps over it               the top's grid gives the PLL and its halo a grid of their own
3 mA at 0.7 V from its own bump      Liberty leakage of 2.1 mW on ``VDDPLL``, the ``VDDPLL`` and VSS pads over
                                     the PLL's straps
100 MHz in, 1.1 GHz out              SDC clocks on the ``ref_clk`` port and the ``clk_out`` pin, the model's
                                     multiplication by ``pll_divider``, 40 ps maximum transition on ``ref_clk``
control pins and lock                Liberty recovery and removal on ``pll_reset`` and ``pll_enable``, setup
                                     and hold on ``pll_divider``, all against ``ref_clk``, and a clock-to-output
                                     arc from ``ref_clk`` to ``pll_lock``
===================================  ==========================================================================

The reset pin is driven by the last stage of its synchronizer on ``ref_clk`` and meets its recovery and removal
checks as a ``ref_clk`` path. The enable and divider pins are driven by the ``PLL_CONTROL`` register on ``pclk``,
which is asynchronous to ``ref_clk``. They change only while the PLL is held in reset, so the SDC bounds them to one
``pclk`` period with no hold check. The lock wire is bounded to one core period, also with no hold check.
``tests/pll_views`` checks that every corner's view gives these pins the same arcs, and that each pin carries a
path with slack on the routed top.

The 27 ps setup uncertainty includes the PLL's period jitter. A setup check launches on one edge and captures on
the next, so a period shortened by jitter comes straight off the path's time.

==============================================================  ======
item                                                            ps
==============================================================  ======
PLL period jitter (a period up to 15 ps short of 909 ps)        15
variation of the clock tree                                     12
setup uncertainty                                               27
==============================================================  ======

The two terms are added rather than combined as a root sum of squares, which would give 19 ps. The jitter is then
covered even where the tree variation is at its worst in the same cycle. The jitter is 1.7% of the period.

A hold check compares one edge with itself, so jitter does not enter it. The views carry no jitter, and it enters
timing only through this uncertainty. Note that the forwarded clocks carry the same jitter to the DSP and the
consumer.

View and flat timing
--------------------

The top's sign-off times the partitions by their Liberty views. Flat timing (``tests/flat_sta``) reads every
level's netlist and extraction together. The table gives the worst port paths of flat timing, with the committed
constraints, and the same paths timed by views.

We compare two sets of views. The sign-off views are those that ``top-eco-5`` was signed off with, written by the
flow's abstract step. The hand-off views are written from the same extraction as flat timing, which adds via
resistance. All figures are from the hand-off on ``top-eco-5``, except the first views column, which is from the
sign-off views.

=================  =========================================  ================  ================  ======
check              path                                       sign-off views    hand-off views    flat
=================  =========================================  ================  ================  ======
func, SS, setup    ``u_tile3`` chain end to ``scan_out[7]``   +3.8              -90.9             -136.2
func, SS, setup    ``u_tile1`` chain end to ``scan_out[2]``   +30.9             -113.0            -88.2
func, SS, setup    ``detection_valid`` to the front end's     +12.6             -57.5             -85.2
                   queue gate
func, FF, hold     ``detection_data[21]`` to the front        +21.6             -14.6             -25.0
                   end's queue
shift, FF, hold    ``detection_data[21]`` to the front        no path           no path           -35.0
                   end's queue
=================  =========================================  ================  ================  ======

The views give a partition's pin only the capacitance of the first cell inside, and are written in functional
mode, so the test modes do not time a path that ends inside a partition's input. The hand-off's views come much
closer to flat timing than the sign-off views, and with them the top misses setup at SS by up to 113 ps. The SoC
should therefore time the block with the hand-off's views or flat.

The views have since been written from extraction read back into the timer, without the SDC's driving cells and
output loads. Each corner is written by a separate run, and the partitions' derates are now carried into the views.

On ``top-eco-13``, with the views of ``tile-eco-4`` and ``frontend-eco-7``, flat timing (``tests/flat_sta``) sets
the worst partition pins of each corner against the views, in ps:

======  ======================================  ==========  ==========  ==========  ==========
corner  pin                                     view setup  flat setup  view hold   flat hold
======  ======================================  ==========  ==========  ==========  ==========
SS      ``u_frontend/detection_valid``          -1.7        -5.6        56.5        57.9
SS      ``u_frontend/detection_data[11]``       92.8        90.9        120.8       121.3
SS      ``u_tile3/chain_out_data[239]``         608.0       602.0       48.8        53.8
FF      ``u_frontend/detection_valid``          245.5       243.3       6.5         5.9
FF      ``u_frontend/command_argument[12]``     742.9       741.7       14.5        15.4
FF      ``u_frontend/command_valid[2]``         700.9       707.9       14.8        16.5
FF      ``u_frontend/detection_data[10]``       312.2       310.0       32.5        32.4
======  ======================================  ==========  ==========  ==========  ==========

The views agree with flat timing within 7 ps at these pins, and read hold slightly worse at the outputs.

On ``top-eco-13`` flat timing missed at two places. The first was ``detection_valid``, with setup at -5.6 ps at SS
and test-mode hold at -3.5 ps at FF. The second was the ``command_range[2]`` pin of ``u_tile3``, which the
distribution bus reached with 746 ps of slew while the views assumed a sharp edge.

Two changes followed. The front end's budgets for ``detection_valid`` are now 55% of the period at most and
-20 ps at least, and the front end's ECO met them (``frontend-eco-8``). The views give each data input a maximum
transition of 320 ps and time its setup check over the transition at the pin.

On ``top-eco-14``, the top's ECO on these views, flat timing meets every mode at both corners, with setup at
+20.7 ps at SS and hold at +4.8 ps at FF. The figures at ``detection_valid`` are, in ps:

======  ======================================  ==========  ==========  ==========  ==========
corner  pin                                     view setup  flat setup  view hold   flat hold
======  ======================================  ==========  ==========  ==========  ==========
SS      ``u_frontend/detection_valid``          32.1        35.5        -           -
FF      ``u_frontend/detection_valid``          -           -           19.6        18.8
======  ======================================  ==========  ==========  ==========  ==========

The views come within about 1 to 6 ps of flat timing at the worst pins of ``top-eco-14``. That run's own
sign-off was not completed, and the hand-off views have not yet been built from it.

``make handoff`` at commit 19da3bf on the final databases of the clean-checkout run, with both functional ECOs
inside, built all 49 files. There flat timing was set against the top's sign-off views, and those read setup up to
7.1 ps better than flat timing (``frame_readout_start`` at SS).

Since commit 93c1c07 the hand-off sets flat timing against the partition views that it hands off. On the release
run's databases (``handoff-17``), flat timing meets every mode at both corners, with setup at +11.9 ps at SS and
hold at +5.6 ps at FF, and idle standard-cell power is 6.66% of the workload's (1.70 against 25.57 mW at TT). The worst partition pins of each
corner read, in ps:

======  ==========================================  ==========  ==========  ==========  ==========
corner  pin                                         view setup  flat setup  view hold   flat hold
======  ==========================================  ==========  ==========  ==========  ==========
SS      ``u_frontend/detection_valid``              9.3         11.9        105.4       107.9
SS      ``u_frontend/frame_readout_start``          48.7        44.0        208.7       187.9
SS      ``u_frontend/detection_data[1]``            51.8        54.4        141.2       142.6
SS      ``u_tile1/rst_n``                           52.0        57.6        470.2       480.3
SS      ``u_frontend/scan_out[2]``                  56.6        52.5        554.5       557.6
SS      ``u_tile0/scan_out[1]``                     644.3       621.7       57.2        69.9
SS      ``u_frontend/scan_out[6]``                  646.8       643.0       46.7        49.5
FF      ``u_frontend/constant_logodds_min[7]``      746.3       740.9       11.2        16.1
FF      ``u_frontend/constant_miss_decrement[4]``   747.4       744.5       12.1        14.6
FF      ``u_frontend/detection_valid``              255.5       256.2       18.3        19.2
======  ==========================================  ==========  ==========  ==========  ==========

At pins within 60 ps of their limit the views read setup up to 4.7 ps better than flat timing
(``frame_readout_start`` at SS, a partition output). At the tiles' scan outputs, which have over 600 ps to spare in
the functional mode, they read it up to 22.6 ps better. Hold reads up to 20.8 ps better at a pin with 188 ps to
spare, and worse everywhere else in the table.

On the layout of the current RTL (``handoff-19``, on ``tile-eco-7``, ``frontend-eco-13`` and ``top-eco-19``), flat
timing meets every mode at both corners, with setup at +13.5 ps at SS and hold at +5.0 ps at FF (shift and
capture; +5.6 ps in func), and idle standard-cell power is 7.07% of the workload's (1.82 against 25.67 mW at TT).
The worst partition pins of each corner read, in ps:

======  ==========================================  ==========  ==========  ==========  ==========
corner  pin                                         view setup  flat setup  view hold   flat hold
======  ==========================================  ==========  ==========  ==========  ==========
SS      ``u_frontend/detection_valid``              19.0        21.3        107.3       105.7
SS      ``u_frontend/frame_active``                 21.4        16.4        531.5       535.2
SS      ``u_tile1/chain_out_valid``                 51.7        39.7        178.8       189.7
SS      ``u_frontend/detection_data[22]``           59.0        61.2        164.2       164.8
SS      ``u_tile0/scan_out[1]``                     627.0       598.3       68.7        91.6
SS      ``u_tile3/scan_out[1]``                     657.3       641.8       42.7        50.7
FF      ``u_frontend/config_rdata[23]``             755.3       754.4       14.5        15.1
FF      ``u_frontend/detection_valid``              259.5       257.3       26.4        26.1
======  ==========================================  ==========  ==========  ==========  ==========

Here the views read setup up to 12.0 ps better than flat timing at a pin within 60 ps of its limit
(``u_tile1/chain_out_valid`` at SS, a tile output), and up to 28.7 ps better at a tile's scan output with about
600 ps to spare. Hold reads at most 1.6 ps better, at ``detection_valid``. The SoC should keep at least 12 ps of
margin on setup at a partition pin when it times with the views, or time the block flat.

Scan
----

The block has 16 scan chains, each within one clock domain. The test modes need no PLL. With ``test_mode`` high,
the clock mux selects ``ref_clk``, the PLL is held in reset, and ``rst_n`` and ``presetn`` drive the resets
straight through the synchronizers. Shift and capture run every clock at 100 MHz (10 ns).

=========  ===============  ================  ===================
mode       ``test_mode``    ``scan_enable``   clocks
=========  ===============  ================  ===================
func       0                0                 as above
shift      1                1                 all 10 ns
capture    1                0                 all 10 ns
=========  ===============  ================  ===================

Chain lengths are those that ``tests/scan`` shifted through the final netlists of the release run. A chain marked
inverting returns its data inverted at ``scan_out``, since ASAP7's scan flop has only an inverted output.

==========  ==============================  ========  ===========
chain       partition and clock             flops     inverting
==========  ==============================  ========  ===========
0, 1        ``u_tile0``, clk_core           1,748     no
2, 3        ``u_tile1``, clk_core           1,748     no
4, 5        ``u_tile2``, clk_core           1,748     no
6, 7        ``u_tile3``, clk_core           1,748     no
8, 9        ``u_frontend``, clk_core        1,748     no
10          ``u_frontend``, clk_core        1,716     no
11 to 14    ``u_frontend``, clk_core        1,748     no
15          top, pclk                       101       yes
==========  ==============================  ========  ===========

Each ``clk_core`` chain runs through its partition first and ends on flops of the top, next to its partition's
``scan_out`` pin.

Scan pins
~~~~~~~~~

Each chain's pins sit next to the partition that it serves. Positions are the pin centres in ``handoff-17``.

.. list-table::
   :header-rows: 1

   * - chains
     - partition
     - edge
     - position (um)
   * - 0, 1
     - ``u_tile0``
     - north
     - ``scan_in`` at x 150.5 to 150.6, ``scan_out`` at x 264.7 to 264.8
   * - 2, 3
     - ``u_tile1``
     - north
     - ``scan_in`` at x 278.8 to 278.9, ``scan_out`` at x 392.9 to 393.0
   * - 4, 5
     - ``u_tile2``
     - south
     - x 150.5 to 150.8, inputs and outputs
   * - 6, 7
     - ``u_tile3``
     - south
     - ``scan_in`` at x 278.8 to 278.9, ``scan_out`` at x 392.9 to 393.0
   * - 8 to 14, ``test_mode``, ``scan_enable``
     - ``u_frontend``
     - north
     - x 135.1 to 136.5
   * - 15
     - top (``pclk`` flops)
     - south
     - ``scan_in[15]`` at x 42.2, ``scan_out[15]`` at x 91.5

Open items
----------

* In the release run every level and both functional ECOs end SIGNOFF PASS, and the top's functional ECO
  (``top-eco-functional-17``) is signed off in one whole run with the front end's functional ECO inside. At a
  release (``signoff run --release``) the tile misses its control mutant bar, 13 of 20 against 70%, so the block
  is not signed off at a release. This concerns the tile's testbench, not its layout or timing.
* The tables of View and flat timing before the last come from earlier runs, as each names. The PLL and supply
  figures are the same in the release run.
* The PLL's timing figures, lock time and jitter are the project's estimates until the PLL's own views replace
  them.
* ``scan_out[4]`` and ``scan_out[5]``, the ends of ``u_tile2``'s chains, sit on the south edge at x 150.5 and
  150.8 um, at the tile's west end, while the tile's scan outputs are on its east edge at x 266.7 um. The other
  tiles' scan outputs have their ports at the east end of their region (x 264.7 and 393.0 um). The pin placer
  chose these places within the region that the floorplan gives the tile's four scan pins. Shift timing passes
  with the longer wires, and the floorplan is unchanged.
