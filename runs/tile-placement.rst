Tile placement
==============

The tile was floorplanned from its synthesized area. It was placed at the slow corner (SS, 0.63 V, 100 C) with
ideal clocks, scan flops, clock gates, 5% OCV and 27 ps of setup uncertainty.

Outline
-------

The eight macros (8.36 by 33.6 um each, 2,247 um2 in all) stand in one row along the north edge, in pairs whose
pin edges face a 10 um channel. The core is sized for 54% utilization from the synthesized area plus the growth
of the scan swap (0.073 um2 per flop):

* (5,536 + 2,984 x 0.073 + taps) / 0.54 = about 10,700 um2
* The width of 116.1 um follows from the macro row, with each pair centred in a quarter of the width, which leaves
  2.3 um between pairs. The height is then 92.3 um.

Runs
----

``tile-place-1`` placed the RTL with the first tile netlist and a core sized from the first synthesis (5,004 um2).
After the tile RTL's final changes the netlist grew to 5,536 um2, and the same core came out at 60.3% after
placement. The core was therefore resized as above.

``tile-place-2`` is the run the figures below come from. Besides the resized core, it changes the flow
constraint on ``scan_enable``, which gets no share of the core period, since it switches only in shift mode.

======================  ================
figure                  tile-place-2
======================  ================
standard cells placed   27,821
utilization             54.3% (5,823 of 10,721 um2)
setup WNS / TNS         0 / 0 ps (worst slack +94.8 ps)
scan chains             2 of 1,492 flops
floorplan check         every item passes
======================  ================

From the detailed placement report::

    detailedplace__timing__setup__ws 94.7686
    detailedplace__design__instance__utilization 0.543193
    pass 2 chains of 1492, 1492 flops, 2984 scan flops, spread 0.0%

Hold, routing and IR drop were not checked at this stage. Before the clock tree, hold shows -9.8 ps, which the
tree and hold repair decide.
