Layout of the RTL after release 1.0
===================================

After release 1.0 (commit 0187575) four changes went into the RTL, and every level is laid out again from it. The
build folder of the release run was not kept, so no database of release 1.0 was at hand for an ECO either.

Changes
-------

* The front end answers a commit's write at once and shows the velocity computation in ``STATUS`` bit 2, and the
  top gates ``readout_last`` with the readout port's reset stage. Release 1.0 made both as functional ECOs on its
  routed front end and top. The patches in ``eco/`` now stand in ``rtl/``, and ``make signoff`` has no functional
  ECO step.
* The front end's two latency assertions look back four edges with ``$past``. In test mode a 20 ns ``rst_n`` gives
  the core two edges, and the first assertion then compared a word that the reset had cleared. Both now compare
  only where ``rst_n`` was high at every edge of the window. Simulation only, so no cell changes.
* ``pll_reset`` came straight from the ``pclk`` register, so the PLL left reset at a ``pclk`` edge at any phase of
  ``ref_clk``, against its recovery and removal checks on ``ref_clk``. One write could also change the enable, the
  divider and the reset at the same edge. A three-stage reset synchronizer on ``ref_clk`` now asserts the reset at
  once and releases it on a ``ref_clk`` edge, at least two reference periods after the enable and divider last
  changed. The reset pin is timed as a ``ref_clk`` path, and only the enable and divider keep the ``pclk`` bound
  and the false hold path.

The testbench's new checks, on the RTL with and without the two mends (bench runs outside sign-off, Verilator):

=====================================================  ===========================================  ===========
check                                                  without the mend                             with it
=====================================================  ===========================================  ===========
``+test=capture_reset``: 20 ns ``rst_n`` in test       stops at 16,085 ns, assertion at             BENCH PASS
mode, 0 to 3 edges after a word is taken               ``oga_frontend.sv:363`` (cases 0, 1 and 2)
PLL model at its pins: release within 1 ns after a     stops at 112.5 ns, release 7.5 ns after a    BENCH PASS
``ref_clk`` rise                                       ``ref_clk`` rise (two-write start)
same, enable and divider stable for one reference      one-write start of 0x502: 0.000 ns after     BENCH PASS
period at the release                                  the change, and 2.5 ns after the rise
=====================================================  ===========================================  ===========

With the mends, every release in the bench lands on a ``ref_clk`` edge, 27.5 to 57.5 ns after the last enable or
divider change. The sign-off bench passes at every level (16 of 16 runs at the top), and ``.ci/run`` on a clean
clone of commit 78efbe0 passed (17 passed, 0 failed).

The run
-------

The steps are those of ``tests/signoff.sh``, started by hand in its order and with its log and status files in
``build/signoff-all``, so that ``tests/signoff.sh --resume`` goes on from them. The partitions' layouts began at
20:40 and 20:44 on 2026-12-26 from RTL equal to commit 1d0cf50, and every later step from a checkout of commit
78efbe0 or later, whose differences are documents. Threads are those of the script: 4 for the tile and its sign-off,
8 for the front end and the top.

=================  ===================  =====================================================================
step               run                  result
=================  ===================  =====================================================================
tile layout        ``tile-eco-7``       routed in 67 min, 0 violations
tile ECO           ``tile-eco-7``       round 1: 182 hold buffers, 369 nets rerouted, round 2 found nothing.
                                        Setup +18.9 ps, hold +5.6 ps in the ECO's own timing
tile sign-off      ``tile-eco-7``       SIGNOFF PASS, 29 checks, setup +18.3 ps, hold +5.6 ps
front-end layout   ``frontend-eco-11``  routed in 78 min, 0 violations
front-end ECO      ``frontend-eco-11``  round 1: 825 hold buffers, 1,690 nets rerouted (release run: 633).
                                        Round 2: 113 hold buffers, 231 nets. It ends at the two rounds that
                                        ``ECO_ROUNDS`` allows, with setup -19.9 ps and 24 slews over the limit
front-end check    ``frontend-eco-11``  sign-off fails on slack and electrical, see below
top layout         ``top-route-18``     on the partitions' routed views: overflow 0, 0 violations, detailed
                                        routing in 35 min
=================  ===================  =====================================================================

The tile's sign-off figures equal those of ``tile-eco-6`` in the release run, as the tile's RTL and flow did not
change and the thread count is the same.

A probe on ``top-route-18`` (its routed database, extracted with the flow's rules and via resistance, func mode,
the partitions' routed views) timed the PLL's control pins:

=======================================================  ==========  ==========
path                                                     SS (ps)     FF (ps)
=======================================================  ==========  ==========
synchronizer to ``pll_reset``, removal                   +66.8       +5.8
synchronizer to ``pll_reset``, recovery                  +9,766.5    +9,892.0
``hold_reset`` into the synchronizer, one ``pclk``       +4,858.8    +4,929.7
``PLL_CONTROL`` to ``pll_divider``, one ``pclk``         +4,791.5    +4,898.8
=======================================================  ==========  ==========

At FF the PLL's reference pin is clocked 87 ps after the synchronizer (147.8 against 61.3 ps), since the tree
builder balances the pin with the core registers that ``ref_clk`` reaches through the clock mux in the flow's
constraints. Six hold buffers after the synchronizer cover the removal check. The top's worst hold before its ECO is -19.7 ps at FF,
elsewhere, as in the release run before repair.

Front end's ECO
---------------

The ECO's own record (``eco_rounds.txt``), each row with the figures that a round starts from:

=====  ==========  =========  ======  ============
round  setup (ps)  hold (ps)  slews   nets changed
=====  ==========  =========  ======  ============
0      -6.5        +1.3       60      1,690
1      -2.2        +5.0       55      231
2      -19.9       +3.8       24      -
=====  ==========  =========  ======  ============

Sign-off of the result fails on two checks (the run's other checks that had ended by then passed)::

    FAIL  electrical   16 of 19 items passed, 258 s
            fail slew/func/FF: 24 pins over; worst _42811_/B 0.3315 ns (at most 0.32), _42812_/A2 0.3314 ns
    FAIL  slack        44 of 45 items passed, 260 s
            fail setup/func/SS: -0.019999 ns (at least 0), rst_n to u_config.u_active_gate.u_cell/ENA;
            1 of 22356 endpoints miss, by 0.02 ns in all

The setup miss is one path. ``rst_n`` enters at 40% of the period, passes ``input96``, ``place3885`` and
``place3883`` (a BUFx5 that drives 75 loads) and a NAND2 into the enable of the configuration's root clock gate.
Round 2's repair had taken that endpoint to +9.5 ps by resizing, and the reroute took it to -20.0 ps. Every slew
over the limit is on one net, ``net3138``, which ``place3139`` (BUFx10) drives into 99 loads, the select
``u_issue.hit_beam[0]`` of the nearest-hit table. Both limits are 320 ps at SS and FF.

The ECO's ``repair_design`` found 2 slew violations in round 2 where the report just before it listed 36, and
its ``repair_timing`` warned ``EST-0027 no estimated parasitics. Using wire load models``. So the repair in the
ECO costs new and changed nets without their wires, and misses on long wires come back after the reroute. The tile
and the front end of the release run happened to converge with the same script. The next step is a scripted ECO
stage on ``frontend-eco-11`` that splits ``net3138`` and gives the clock gate's enable its own branch of ``rst_n``
(``insert_buffer -load_pins``), with the repair costed on wires, then one reroute and the front end's sign-off.

Not yet run
-----------

The top's views were written from ``frontend-eco-11`` and its layout was finished on the routed views, but the
top's ECO was stopped in its first round, since the front end's database must change first. The top's sign-off,
the own checks and the hand-off have not run. No level of the current RTL but the tile is signed off.
