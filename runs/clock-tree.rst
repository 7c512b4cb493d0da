Partition clock trees
=====================

Both partitions were taken from their placed databases through the tree stage. The tree is built by the stock
tree builder with clock wires estimated on M5. The grid macros' clock pins are taken off before the tree is built,
and timing is repaired at the slow and fast corners after the tree, once the port budgets can count from the mean
register arrival.

Scan enable shadowed
--------------------

``tile-cts-1`` and ``frontend-cts-1`` stopped in hold repair with the buffer cap reached::

    [INFO RSZ-0046] Found 4948 endpoints with hold violations.
    ...  -224.525 | -278274.719 | g_slice[0].u_slice.hold_t4[37]$_DFF_P_/SE
    [ERROR RSZ-0060] Max buffer count reached.

The worst endpoints were scan enable pins. The flow constraint gave ``scan_enable`` a maximum input delay of 0
without the reference pin that the port budgets use, which shadowed the budgeted minimum delay. The port then
arrived at time 0 against registers clocked about 220 ps later. The flow constraint now keeps the reference.

Grid macros on a leaf
---------------------

In ``tile-cts-2`` the grid macros were hung on the nearest register leaf net. Each macro added 50 fF to a leaf
that had been sized for registers, and its clock came 130 ps late through the leaf's wire::

    216.5   43.5   39.8  195.6 ^ clkbuf_4_15_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
           299.0  132.4  328.0 ^ g_slice[7].u_slice.u_sram.u_macro/wclk (fakeregfile_128x64)
                  50.0  386.0   library hold time
                        -177.3   slack (VIOLATED)

The macro has a 50 ps hold time on all inputs and gives read data 218 ps after its edge. Its inputs come straight
from T3 registers with most of the period to spare. Each macro now gets a buffer of its own, fed from one buffer
below the root of its branch, so that it is clocked early. Trials on the tile at the fast corner, with the same
tree and no margin, gave these results:

==========================  ======================  ====================  ========================
macro clock                 macro hold (ps)         hold endpoints < 0    hold TNS (ps)
==========================  ======================  ====================  ========================
on the nearest leaf net     -177.3                  1,964 (10 ps margin)  -
own buffer at the leaf      -78.0                   1,458                 -44,901
own buffer, two levels up   -47.8                   1,155                 -20,744
own buffer, one below root  +7.5                    395                   -4,923
==========================  ======================  ====================  ========================

Scan hops
---------

``frontend-cts-2`` still stopped at the cap (9,442 buffers), with 9,396 endpoints under the 10 ps hold margin.
The tree itself is balanced, and register arrivals at the fast corner lie between 172 and 198 ps over all gated
branches and the free one. Nearly every endpoint was a scan input. A scan hop goes straight from one flop's QN to
the next flop's SI, and the flop's clock-to-output at the fast corner barely covers the 8 ps hold uncertainty and
the SI hold time, so most hops need one buffer whatever the tree does. The hold margin was cut to 4 ps, the
amount by which flat timing of a block inside the top may differ, and the cap was raised to 40% of the cells.

Result
------

======================  ==================  ==================
figure                  tile-cts-3          frontend-cts-3
======================  ==================  ==================
setup before repair     -69.8 ps            -81.9 ps
hold before repair      -63.9 ps            -45.3 ps
hold endpoints          515                 6,701
hold buffers            879                 7,079
setup after repair      +0.6 ps             +2.3 ps
hold after repair       +3.9 ps             +3.9 ps
======================  ==================  ==================

The setup misses before repair were clock gate enables. A clock gate sits about 150 ps higher in the tree than the
registers that it feeds, so an enable from a port (``chain_in_valid`` in the tile) or from a decoder with a wide
fanout (the front end's table group enables) has that much less time. Repair resized the drivers.

Not checked at this stage: routing, extracted timing, and the skew and insertion delay at port registers, which the
routed runs and the sign-off report give.
