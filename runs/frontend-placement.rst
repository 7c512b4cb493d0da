Front-end placement
===================

The front end has no macros. Its core is sized for 60% utilization from the synthesized area plus the growth of
the scan swap, at the plan's aspect ratio of 74 to 92. The area is (6,060 + 11,094 x 0.073) / 0.60, or about
11,450 um2, and the core was built at 95.9 by 119.3 um. The plan's first cut was 74 by 92 um, but the front
end has about twice the cells that the plan expected (see Trial synthesis of every level).

All runs place at the slow corner with ideal clocks, scan flops, clock gates, 5% OCV and 27 ps of setup
uncertainty. Setup is repaired after detailed placement.

Runs
----

==================  =====================================================  ==========  ===========
run                 change                                                 WNS (ps)    TNS (ps)
==================  =====================================================  ==========  ===========
frontend-place-1    first netlist                                          -298.9      -3,651
frontend-place-2    RTL: gate, velocity, counter and nearest-hit paths     -78.3       -12,592
frontend-place-3    flow constraint: no period share for scan_enable       -65.6       -65.6
frontend-place-4    ``frame_active`` budget 0.45 of the period outside     0           0
frontend-place-5    outline 133.49 by 89.37 um to fill the west column     0           0
==================  =====================================================  ==========  ===========

``frontend-place-1`` missed by 299 ps on 20 endpoints from the input ``frame_readout_done`` into
``u_control.frame_count``. The pulse was the carry-in of the 32-bit frame counter, which synthesis built as a chain
of about 20 OR3 gates. The next miss was 64 ps from ``rst_n`` to ``detection_ready``, a port-to-port path through
the queue's ready. An ideal-clock estimate of the same RTL also showed the velocity unit's accumulator (-1.4 ns), the
gate's partial products (-0.6 ns) and the prediction sum (-0.6 ns) failing. The RTL was changed:

* the frame counter keeps its increment ready in a register, so the pulse only enables the load,
* the gate splits each 16x12 product into 4-bit slices and folds the window bounds into one carry-save compare,
* the velocity unit takes its multiplier bit from a shift register and saturates in a step of its own,
* the nearest-hit table has separate read muxes for the sweep and for the hit update,
* the queue's ready no longer uses the reset input, because the top gates the port with its own reset stage.

``frontend-place-2`` then met every register-to-register path (+54.5 ps) but failed by 78 ps from the
``scan_enable`` input, budgeted at half the core period, into 11,144 scan-enable pins. ``scan_enable`` switches only
in shift mode at a 10 ns period, and sign-off holds it by case analysis in the other modes. The flow's own
constraints therefore now give it no share of the core period.

``frontend-place-3`` failed by 66 ps only on ``frame_active``, an output with 0.60 of the period budgeted outside.
The signal reaches the front end's root clock gate in the top through one OR gate, so the top needs only that
gate, the wire and the clock gate's setup. The outside share was cut to 0.45 of the period, and the top's placed
timing holds the other side of this budget.

``frontend-place-4`` met timing with the first outline (95.9 by 119.3 um core). Placed in the top, that outline left
a 45 um strip between the front end and the tiles, because the top's width is twice the height that the tile rows
set. The front end was therefore reshaped to 131.33 by 87.21 um (the same area), which fills the west column with a
10 um channel to the tiles.

``frontend-place-5`` is the run the figures below come from.

======================  ================
figure                  frontend-place-5
======================  ================
standard cells placed   45,252
utilization             61.3% (7,016 of 11,453 um2)
setup WNS / TNS         0 / 0 ps (worst slack +45.4 ps)
SLVT share              3.2%
scan chains             7 of 1,592 flops
floorplan check         every item passes
======================  ================

The utilization is 1.3 points over the 60% target after repair. The check allows 3 points at placement. The clock
tree and hold repair will add more, so the outline will be revisited with the first routed run.
