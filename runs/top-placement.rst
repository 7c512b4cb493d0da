Top placement
=============

The top was placed with the partitions as macros and with the PLL's own views. Each partition is given by an
abstract LEF and a Liberty view per corner, written from its placed database one corner per tool run, with no
driving cell on the ports. Timing is at the slow corner with ideal clocks, 5% OCV and 27 ps of setup uncertainty.

Outline
-------

The die is 419.04 by 209.52 um. The height is half the width that the columns need (419.01 um), rounded up to a
pair of rows, which is more than the 209.00 um of two tile rows with the mid channel and edges. The width is twice
the height. The tiles stand flush with the 24 um east column, the north ones in R0 and the south ones in MX. The
front end (133.49 um wide) sits at the west edge, centred on the mid height, with a 10 um channel to the tiles. The
PLL is at the south-west corner with its 4 um halo. The top's own cells are placed by the global placer in the
strips between the blocks.

Runs
----

``top-place-1`` used the front end's first outline (95.9 by 119.3 um core). The 2:1 die then left a 45 um strip
between the front end and the tiles, wider than the 12 um channel limit. The front end was reshaped (see
Front-end placement, Runs) and the top placed again.

``top-place-2`` is the run that the figures below come from.

======================  ================
figure                  top-place-2
======================  ================
standard cells placed   14,107 (1,709 um2), taps included
utilization             68.2%, macros included
setup WNS / TNS         0 / 0 ps (worst slack +35.9 ps)
SLVT share              3.0%
scan                    2,842 core flops at the heads of chains 0 to 14, 101 pclk flops in chain 15
======================  ================

From the placement log::

    [INFO FLW-0942] Stitched 2842 core flops at the heads of chains 0 to 14 and 101 pclk flops into chain 15.

The clock tree, hold, routing, the power grid's drop and flat timing across the levels were not reached. Note
that the partitions' insertion delay is not yet balanced at the top.
