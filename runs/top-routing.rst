Top clock tree and routing
==========================

The top was built from its synthesized netlist with the partitions and the PLL as macros, each partition given
by views written from its routed database. It is routed on M2 to M7, with M8 and M9 for power only.

Clock tree
----------

``top-cts-1`` to ``top-cts-3`` stopped inside the tree builder::

    [WARNING CTS-0105] Net "net721" already has clock buffer output723. Skipping...
    Signal 11 received
     2# odb::dbBTerm::getBBox() in /usr/local/bin/openroad.bin
     3# cts::LatencyBalancer::balanceLatencies(int) in /usr/local/bin/openroad.bin

Three causes were found and each is handled in the tree stage's hooks:

* The port buffers of ``clk_out_west`` and ``clk_out_east`` hang on the core clock's root net, so the builder took
  that net for one that already had a tree and skipped it. Their inputs are taken off before the tree is built and
  put on the register leaf nearest to each buffer afterwards. The forwarded edge then leaves with the registers.
* The forwarded clocks are generated on output ports. They are left out while the tree is built and come back
  when the constraints are read again after it.
* ``clk_core`` starts on the PLL's output pin, a macro pin, which the builder's latency balancing does not
  handle. While the tree is built, the clock starts at the output of the clock mux that the PLL drives.

``top-cts-4`` built the tree. The top's registers are balanced with the partitions' insertion delay (217 ps at SS
from the tile's view), so the core clock reaches them about 520 ps after the PLL pin through a chain of delay
buffers. The root clock gates sit about 300 ps earlier.

Root gates and the core reset
-----------------------------

With the tree built, the reset term of the merge and tile root gates missed setup by 104 ps after global routing.
The term came straight from the core reset synchronizer, across the die from the gates, and the gates are
clocked far ahead of it. The RTL now registers the term beside the gates (``oga_activity_timer`` and the merge
gate). Synthesis merges these equal registers into one, so the term still reaches the merge gate from the tile
gate's timer. That path was 5 ps short after the ECO.

Remaining setup misses after global routing
-------------------------------------------

==================================================  ==========  =============================================
path                                                slack (ps)  cause
==================================================  ==========  =============================================
``scan_in[13]`` to a merge FIFO head flop (SI)      -103.0      the chain's first top flop is far from the pin
``readout_ready`` to the FIFO head gate enable      -65.6       port budget of 450 ps into an early gate
``detection_valid`` to the front end's gate enable  -51.0       port budget of 380 ps into an early gate
``readout_ready`` to the merge credit count         -38.4       port budget of 450 ps and the credit logic
tile gate timer to the merge gate enable            -32.2       merged reset register, across the die
``u_tile3/scan_out[1]`` to ``scan_out[7]``          -27.2       tile chain end far from the top's pin
==================================================  ==========  =============================================

The two port-to-gate paths need the RTL to take the port through a register, a skid stage on each link, before it
reaches a root gate. The scan paths need the top's chains to start and end near their pins. Neither was done in
this pass.

Sign-off after the ECO
----------------------

``top-eco-3`` is the top's ECO with clock-net repair. It used the front end's views from before that partition's
last ECO and was merged with the final partition GDS. Its whole sign-off run failed on the items below, which are
all in the pending list.

==========================  ===============================================================================
item                        result
==========================  ===============================================================================
setup, func, SS             -36.9 ps, ``readout_ready`` into ``u_readout_merge.u_fifo.u_head_gate``
hold, FF                    -26.0 ps in shift and -13.9 ps in func, into ``u_frontend/detection_*``
slew                        10 pins over 320 ps at SS, worst 405.7 ps at the clock mux output
clocks                      39 sinks over 60 ps of clock slew at TT; the detection stage 137 ps off the mean
IR drop                     2.54% on VDD at ``u_tile2``, 6.97% on VSS at the PLL, against 1.5%
equiv, rtl                  15 partition scan inputs rewired by the top's scan stitch (``tool:`` row)
==========================  ===============================================================================

Passed: placement, grid, routing, macros, LVS, crossings, constraints, exceptions, the bench and its gate-level
runs from random and all-ones starts, coverage, mutants and power.

Flat timing across the levels (``tests/flat_sta``) finds more than the views do. It gives setup -233.2 ps from
the tiles' chain ends to the top's ``scan_out`` ports, which the functional mode times at the core period. It
also gives hold -88.7 ps at SS into the front end's input queue, whose registers are clocked later than the top's
mean arrival.

Second pass
-----------

The top's RTL changed so that no port reaches a clock gate enable. The readout FIFO drives the port from two
registered slots that load while empty. The front end's root gate opens on a registered copy of
``detection_valid``, which also qualifies both sides of the detection handshake. The reset registers of the tile
and merge gates now differ, so synthesis keeps them apart. The flow changed in four places, each for a cause read
in ``top-eco-3`` or in flat timing:

* A BUFx24 beside each partition's clock pin. The views give the pin only its first buffer's capacitance
  (4.5 fF in the tile), while the pin's net runs on inside the partition. In flat timing, a root gate drove
  22 fF at 350 ps of slew, and the tiles' registers were 90 ps later than their views said.
* Group buffers for far leaf sinks. The tree builder stops splitting a region at 15 sinks, so leaf buffers drove
  registers up to 85 um away at 170 ps of clock slew. Sinks over 20 um from their leaf buffer now get a buffer at
  their group's centre, driven from the net that drives the leaf, so they keep the leaf's depth. The builder's
  cluster settings (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``) did not change the leaves and were dropped.
* The M8 and M9 mesh at an 8 um pitch with 1.8 um straps, 20 um bump pads over two or three straps of their net,
  and a VSS bump of the PLL's own.
* The ECO repairs setup with 15 ps in hand and, at the top, slew with 20%.

``top-eco-4`` had an 8 um mesh with 1.6 um straps and 16 um pads, group buffers hung below their leaf, and slew
repaired with 5%. It met setup and hold in all modes in sign-off's timing, and VDD's drop was within its limit.
Its open items were these:

* VSS at 1.61% at ``u_tile0``
* three port registers (the readout stage) 98 ps after the mean arrival
* one timer register at 61.3 ps of clock slew at TT
* eleven long distribution nets up to 56 ps over the slew limit after the ECO's reroute

Each of the last three flow changes listed earlier answers one of them. Flat timing on ``top-eco-4`` with the
final partitions improved from setup -233.2 and hold -88.7 ps to -146.3 and -30.7 ps.

``top-eco-5`` is the top rebuilt from its floorplan with all four changes and repaired by the ECO. Global routing
had no overflow and the ECO's detailed route ended with no violation. Its whole sign-off run ended OPEN, with
all failing items in the pending list.

==========================  ===============================================================================
item                        result
==========================  ===============================================================================
setup, func, SS             -35.4 ps, one endpoint: ``scan_in[1]`` into the SI pin of a readout slot flop
                            across the die, on a wire at 408 ps of slew
hold, FF                    -3.3 ps, one scan hop between activity timer registers (-5.1 ps in all)
slew                        5 pins over 320 ps at SS, the same SI pin and four distribution inverters
clocks                      port-register skew 84.8 ps at SS (4 of 533 over 45.45 ps); clock slew passes
                            (27.8 ps at TT)
IR drop                     1.13% on VDD, 1.48% on VSS, 0.58% on VDDPLL, against 1.5%: passes
levels                      the tile's run is OPEN on its mutant bar; the front end's passes
equiv, rtl                  15 partition scan inputs rewired by the top's scan stitch (``tool:`` row)
==========================  ===============================================================================

Also passed: placement, grid, routing, macros, DRC, LVS, crossings, constraints, exceptions, the bench and its
gate-level runs, coverage, mutants, power and the die-area goal.

Flat timing on ``top-eco-5`` with the final partitions (``tests/flat_sta``) gives setup -136.2 ps in func at SS
over 14 endpoints, all from the tiles' chain ends to the top's ``scan_out`` ports. Hold is -25.0 ps in func and
-35.0 ps in shift at FF, from ``detection_data`` into the front end's input queue. Flat timing finds the front
end's queue registers about 30 ps later at FF than its view does, and partition pins with more load than the views
give them. The top's own sign-off passes both groups of paths.
