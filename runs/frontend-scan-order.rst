Front-end scan order
====================

The front end holds 11,144 scan flops in seven chains of 1,592. The chains are stitched by location after global
placement, in stripes across seven bands from south to north. In ``frontend-cts-3``, hold repair after the tree
inserted 7,079 buffers and the first ECO another 1,642, nearly all of them on scan hops. The routed block came
to 71.5% utilization before the ECO and 72.6% after it, against a plan of 60%.

Diagnosis
---------

We timed the snapshot taken after the tree and before repair (``4_1_pre_repair.odb``), with the flow's libraries
and estimated wires, and split the scan hops by whether both flops hang on the same clock leaf net.

==================  ======  ======================  ========================  ====================
hops                count   hold slack < 4 ps       hold slack, median        raw skew, p10 to p90
==================  ======  ======================  ========================  ====================
same leaf           2,011   0 (worst +14.1 ps)      +18.9 ps                  -0.1 to +0.1 ps
across leaves       9,126   6,263                   +1.4 ps                   -3.2 to +3.3 ps
==================  ======  ======================  ========================  ====================

The tree is well balanced (register arrivals at the fast corner lie between 159 and 183 ps), so the raw skew
does not explain the misses. The flow SDC applies a 0.95 early and 1.05 late derate, and the late clock at the
fast corner comes out about 15% after the early one. Only the clock path below the common buffer of the two
flops keeps that pessimism. On one leaf that is well under a picosecond of wire, but between leaves that meet
at the port or the root it is most of the insertion delay. In this hop from a gated branch to the free one,
the launch clock is early and the capture clock late, and the two paths meet only at the port::

     0.38  173.45 ^ u_config.active_range_thresholds[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    30.04  203.48 v u_config.active_range_thresholds[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.11  203.59 v u_config.staged_threshold[15]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
    ...
     1.22  202.82 ^ u_config.staged_threshold[15]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
     8.00  210.82   clock uncertainty
     0.00  210.82   clock reconvergence pessimism
     5.44  216.26   library hold time
          -12.67   slack (VIOLATED)

We define the skew of a hop as the late capture arrival, less the early launch arrival, less the credit at the
common buffer. Across leaves its median was 17.5 ps at the fast corner, and the slack of every hop was
19 ps minus that skew to within a few picoseconds. The SDFH hold time against the QN clock-to-output is not the
cause, because hops on one leaf all pass with at least 14 ps.

Only 1,710 hops must cross leaves (one fewer than the leaf groups in each chain). Most of the misses are
therefore removed by an order that keeps each leaf together and crosses between leaves that share a low buffer
or run from a later arrival to an earlier one. About 750 hops also missed at the slow corner, and their skew
follows the same rule.

Fix
---

``flow/scan_reorder.tcl`` runs in the tree stage after the clocks are propagated and before the snapshot and
hold repair, for the front end only (``SCAN_REORDER = 1``). It traces each chain from its ports (through the
input buffers that placement added), keeps each chain's flops and ports, and reorders it:

* each leaf's path of clock buffers is read with early and late arrivals at both corners
* the cost of a hop counts the hold buffers it is expected to need once its skew passes a budget (12.5 ps at
  the fast corner, 39 ps at the slow one, at half weight), plus 0.05 per micron of length, and hops over
  50 um are kept out
* leaf groups are placed by cheapest insertion from scan_in towards scan_out, the flops of a group are taken
  nearest first, and runs of one to three flops are then moved while the cost falls
* SI pins and the scan_out port are stitched again by odb, and the new order is written to
  ``scan_chains.txt``

The net that a scan_out port leaves is renamed, because write_verilog would otherwise join it to the port
again by name. The tree stage took 183 s, against 114 s before.

Trial on the snapshot
---------------------

The script and ``repair_timing_helper -max_buffer_percent 40`` were run on a copy of the snapshot, as in the
tree stage:

========================================  ===========  ==========
figure                                    stitched     reordered
========================================  ===========  ==========
scan hops on one leaf                     2,011        8,112
SI endpoints under the 4 ps margin        6,263        445
other endpoints under the margin          438          431
hold buffers inserted                     7,079        927
worst setup after repair                  +2.3 ps      +1.0 ps
total scan hop length                     18.6 mm      30.3 mm
longest scan hop                          94.5 um      46.8 um
========================================  ===========  ==========

Run
---

The front end was then taken from its placed database to the routed one. Placement is unchanged. The tree
stage reported::

    [INFO FLW-0985] Scan hops on one leaf: 2011 before, 8112 after. Hops expected to need hold buffers: 7335 before, 548 after.
    [INFO FLW-0986] Scan hop length: 18558 um before, 30298 um after, longest 46.8 um. Removed 0 nets and 0 buffers.
    [INFO RSZ-0046] Found 876 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 927 hold buffers.

=====================================  ===================  ===================
figure                                 frontend-route-1     frontend-route-6
=====================================  ===================  ===================
utilization, placed                    61.3%                61.3%
hold buffers at the tree               7,079                927
cells after the tree                   52,829               46,677
hold buffers at global route           606                  229
global route overflow                  0                    0
global route wire length               312,381 um           312,655 um
setup WNS at global route, repaired    +0.6 ps              +0.7 ps
routed cells, without fill             54,898               48,372
timing repair buffers, routed          9,247                2,721
utilization, routed                    71.5%                67.4%
detailed route wire length             222,656 um           227,658 um
router violations                      0                    0
setup WNS at route (SS)                -8.2 ps (sign-off)   -7.3 ps (flow)
hold WNS at route                      -20.9 ps (sign-off)  -2.1 ps (flow, FF)
=====================================  ===================  ===================

The routed figures of ``frontend-route-6`` come from the flow's own SDC with the routed SPEF read for each corner,
while those of ``frontend-route-1`` are sign-off's. They are not strictly comparable. At route, four setup
endpoints miss (-23.6 ps in all, into ``u_issue.command_argument``) and nine hold endpoints
miss at the fast corner (-8.0 ps in all), all of them D pins. No scan input misses. The scan shift simulation of
the routed netlist passed (seven chains of 1,592, shifted in 1,720 cycles), and ``scan_chains.txt`` matches the
chains traced from it.

ECO and sign-off
----------------

``frontend-eco-6`` ran the ECO of commit 7700cf9 on ``frontend-route-6``. Its first round found 641 hold endpoints,
inserted 606 hold buffers and rerouted 1,253 changed nets. The second pass found nothing to repair. It measured
+9.6 ps setup and +3.3 ps hold against the flow constraints, with no slew or capacitance miss, so the ECO stopped
after one round (``eco_rounds.txt``).

=====================================  ===================  ===================
figure                                 frontend-eco-5       frontend-eco-6
=====================================  ===================  ===================
hold buffers at the tree               7,079                927
hold buffers in the ECO                1,642                606
cell area                              8,268.4 um2          7,717.3 um2
utilization, routed                    72.6%                67.8%
sign-off setup, worst (SS)             +15.9 ps             +9.6 ps
sign-off hold, worst (FF)              +3.9 ps              +3.3 ps
=====================================  ===================  ===================

Sign-off's whole run on ``frontend-eco-6`` passed every check but ``record``. The cell area had moved by more
than 2% from the recorded figure, so the run was repeated with ``--record`` (see the Runs table). Equivalence and
the RTL check are part of that run. The scan shift simulation (``tests/scan/run.sh oga_frontend``) passed on its
netlist, with seven chains of 1,592 flops shifted in 1,720 cycles.

Open items
----------

* ``make frontend-cts`` would have rebuilt the front end from synthesis, since the sources are newer than its
  results. The run used ``do-cts``, ``do-route``, ``do-finish`` and ``do-gds`` on the existing placement.
* Two hops into gated ``u_nearest`` branches still miss hold at the slow corner before repair (-72 and -60 ps).
  Repair fixes them with a few buffers.
