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
78efbe0 or later. Up to the front end's second ECO round and the top's routing, the later commits changed documents
only. The front end's third and fourth rounds and the top's ECO ran on the structural moves of
``flow/eco_structural.tcl`` (commits 93e878b to 185de17), which act only in the rounds that each configuration
lists, so the committed flow makes the same rounds. The top's fourth and fifth rounds ran at commit 22bab00,
which adds the clock moves of ``flow/eco_clock.tcl`` in those rounds only, with ``make top-eco ECO_RESUME=1``
keeping rounds 1 to 3 of ``top-eco-18``; the result is ``top-eco-19``. Threads are those of the script: 4 for the
tile and its sign-off, 8 for the front end and the top.

=================  ===================  =====================================================================
step               run                  result
=================  ===================  =====================================================================
tile layout        ``tile-eco-7``       routed in 67 min, 0 violations
tile ECO           ``tile-eco-7``       round 1: 182 hold buffers, 369 nets rerouted, round 2 found nothing.
                                        Setup +18.9 ps, hold +5.6 ps in the ECO's own timing
tile sign-off      ``tile-eco-7``       SIGNOFF PASS, 29 checks, setup +18.3 ps, hold +5.6 ps
front-end layout   ``frontend-eco-11``  routed in 78 min, 0 violations
front-end ECO      ``frontend-eco-11``  round 1: 825 hold buffers, 1,690 nets rerouted (release run: 633).
                                        Round 2: 113 hold buffers, 231 nets. Two rounds end with setup
                                        -19.9 ps and 24 slews over the limit; sign-off fails, see below
front-end ECO      ``frontend-eco-12``  round 3 with structural moves: one load moved, one net split, 104
                                        hold buffers, 231 nets. Ends at +7.5 ps and +4.9 ps, with 36 slews
                                        over the limit on another net
front-end ECO      ``frontend-eco-13``  round 4: 22 nets split, 26 hold buffers, 122 nets. Ends at +13.3 ps
                                        setup, +6.0 ps hold, no slew or capacitance miss
front-end check    ``frontend-eco-13``  SIGNOFF PASS, 27 checks, setup +13.3 ps at SS, hold +6.0 ps at
                                        FF, run with ``--record`` (6 jobs, 36 min)
top layout         ``top-route-18``     on the partitions' routed views: overflow 0, 0 violations, detailed
                                        routing in 35 min
top ECO            ``top-eco-18``       three rounds on the views of ``frontend-eco-12``: 1,939, 115 and 6
                                        hold buffers; 3,893, 244 and 106 nets. Ends at +16.2 ps setup,
                                        +6.9 ps hold, no slew or capacitance miss
top sign-off       ``top-eco-18``       SIGNOFF FAIL on ``clocks`` alone, 28 checks passed, setup +16.4 ps
                                        at SS, hold +6.3 ps at FF, run with ``--record`` (8 jobs, 59 min),
                                        see below
flat timing        ``flat-sta-18``      PASS in every mode at both corners: setup +13.5 ps at SS, hold
                                        +5.6 ps at FF
top ECO            ``top-eco-19``       round 4 on the views of ``frontend-eco-13``: clock moves (one buffer
                                        removed, one resized), 58 hold buffers, one slew buffer, 120 nets.
                                        Round 5 found nothing: setup +17.8 ps, hold +5.3 ps, worst port
                                        register 34.3 ps from the mean, in the ECO's own timing
top sign-off       ``top-eco-19``       SIGNOFF PASS, 29 checks, setup +18.1 ps at SS, hold +5.1 ps at FF,
                                        worst port register 34.3 ps from the mean at SS, run with
                                        ``--record`` (8 jobs, 47 min)
flat timing        ``flat-sta-19``      PASS in every mode at both corners: setup +13.5 ps at SS, hold
                                        +5.6 ps at FF in func and +5.0 ps in shift and capture
scan, PLL, power,  ``top-eco-19``       pass, with the figures above: every chain shifts (16 at the top in
targets                                 1,876 cycles), idle power 1.82 against 25.67 mW (7.07%), targets
                                        14 of 14 (SLVT of the top 3.7%, chip 15.1%, IR drop at most 1.77%).
                                        The four-state reset and latency checks read the RTL alone and were
                                        not run again
hand-off           ``handoff-19``       ``make handoff``: all 49 files; flat timing as ``flat-sta-19``, idle
                                        power 7.07% (integration notes, section View and flat timing)
scan, reset, PLL                        pass: every chain shifts, no control output unknown after reset,
                                        setup and recovery at the PLL's control pins met (reset recovery
                                        +9,742.3 ps at SS); their hold and removal are sign-off's
latency                                 12 edges from acceptance to the last kernel row
idle power                              1.82 mW idle against 25.67 mW, 7.07% (release 1.0: 6.65%), after
                                        the change below
targets                                 PASS, 14 of 14: SLVT 15.1% of the chip, widest channel 10.01 um,
                                        IR drop at most 1.77% with the levels added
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
constraints. Six hold buffers after the synchronizer cover the removal check. The top's worst hold before its ECO
is -19.7 ps at FF, elsewhere, as in the release run before repair.

Front end's ECO
---------------

The ECO's own record (``eco_rounds.txt``), each row with the figures that a round starts from, in its own timing
on the extracted wires of the round before:

=====  ==========  =========  ======  ============  ==============================================
round  setup (ps)  hold (ps)  slews   nets changed  moves
=====  ==========  =========  ======  ============  ==============================================
0      -6.5        +1.3       60      1,690         repair only
1      -2.2        +5.0       55      231           repair only
2      -19.9       +3.8       24      231           one load moved, ``net3138`` split, repair
3      +7.5        +4.9       36      122           22 nets split, repair
4      +13.3       +6.0       0       -             none: the round's figures are the result
=====  ==========  =========  ======  ============  ==============================================

After two rounds, sign-off of ``frontend-eco-11`` failed on two checks::

    FAIL  electrical   16 of 19 items passed, 258 s
            fail slew/func/FF: 24 pins over; worst _42811_/B 0.3315 ns (at most 0.32), _42812_/A2 0.3314 ns
    FAIL  slack        44 of 45 items passed, 260 s
            fail setup/func/SS: -0.019999 ns (at least 0), rst_n to u_config.u_active_gate.u_cell/ENA;
            1 of 22356 endpoints miss, by 0.02 ns in all

The setup miss is one path. ``rst_n`` enters at 40% of the period, passes ``input96``, ``place3885`` and
``place3883`` (a BUFx5 that drives 75 loads) and a NAND2 into the enable of the configuration's root clock gate.
Round 2's repair had taken that endpoint to +9.5 ps by resizing, and the reroute took it to -20.0 ps. Every slew
over the limit was on one net, ``net3138``, which ``place3139`` (BUFx10) drives into 98 loads over 14 um, the select
``u_issue.hit_beam[0]`` of the nearest-hit table. Its extracted wire holds 8.5 kOhm in 277 segments, and its far
loads saw 331 ps at FF where the driver's output saw 65 ps. The limit is the library's 320 ps at every corner.

The ECO's ``repair_design`` found 2 slew violations in round 2 where the report just before it listed 36, and
both repairs warned ``EST-0027 no estimated parasitics. Using wire load models``. So the repair costs the nets
that it changes without their wires, and misses on long wires come back after the reroute. The tile and the front
end of the release run happened to converge with the same script.

``flow/eco_structural.tcl`` therefore acts first, in the rounds that a configuration lists, on what the timer
reads from the extracted wires, and leaves the rest to the repair:

* an endpoint below zero setup has its path's load taken off the buffer of most loads on the path (16 at least)
  and joined to that buffer's input net. In round 3 this moved ``_62225_/A`` from ``place3883`` to
  ``place3885``'s net, one stage less; a probe on round 2's wires read the path at +130 ps with the moved net
  unextracted, and the next round started at +7.5 ps worst, on other paths;
* a net with a load over its slew limit gets its loads split in two halves by place, along the longer side of
  their box, each half with a buffer of the driver's kind at its centre. Round 3 split ``net3138``.

Round 3's reroute then took ``net3541``, another select of the same table (111 loads), from 279.6 ps to 362.2 ps,
and ``net3802`` (70 loads) moved from 293.4 ps to 258.1 ps the other way: the reroute moves a large net's slew by
tens of picoseconds. Round 4 therefore also split every net with a load over 230 ps (72% of the limit), 21 nets
and the one over the limit, and its reroute left no net over the limit.

Top's ECO
---------

The top's ECO ran beside the front end's fourth round, on the views written from ``frontend-eco-12``:

=====  ==========  =========  ======  ============  ==============================================
round  setup (ps)  hold (ps)  slews   nets changed  moves
=====  ==========  =========  ======  ============  ==============================================
0      +21.7       -19.7      2       3,893         repair, 1,939 hold buffers
1      +4.1        -8.3       1       244           repair, 115 hold buffers
2      +14.5       +6.5       1       106           repair, 6 hold buffers; the structural pass
                                                    found no setup miss and left ``net2742``, which
                                                    has one load
3      +16.2       +6.9       0       -             none: the round's figures are the result
=====  ==========  =========  ======  ============  ==============================================

In ``top-eco-19`` rounds 0 to 2 were kept, and the record goes on (section Top's clock moves):

=====  ==========  =========  ======  ============  ==============================================
round  setup (ps)  hold (ps)  slews   nets changed  moves
=====  ==========  =========  ======  ============  ==============================================
3      +17.9       +6.5       0       120           clock moves, repair, 58 hold buffers
4      +17.8       +5.3       0       -             none: the round's figures are the result
=====  ==========  =========  ======  ============  ==============================================

``net2742`` runs 129 um from a BUFx16f to one load (a scan path from the front end to the readout FIFO) and
stood at 360.6 ps at the start of rounds 2 and 3, while each round's ``repair_design`` reported the net repaired
and changed nothing. Round 3's reroute cleared it. The top's configuration now gives a fourth round, where one is
needed, a repeater halfway along such a net (``ECO_STRUCTURAL_REPEATER``); a probe on round 2's wires placed it at
210.0, 156.2 and left no slew over the limit. This run did not need the fourth round.

Once the front end's fourth round had ended, the top's views were written again from ``frontend-eco-13``, and the
top's final report and GDS merge were made again with them (step ``top-finish-eco``), on the top's ECO databases.
Against the views that the top's ECO used, the new ones differ by at most 30.8 ps at SS and 15.8 ps at FF, in
the setup and hold tables of ``config_wdata[4]``, ``[9]`` and ``[18]``, and by at most 8.0 ps in every other
arc (a comparison of the Liberty tables, number by number). The LEF is unchanged.

The first run of the idle power check stopped in the timer's VCD reader (``Error: stoll``) on the workload
window. The bench's PLL model now keeps its check times in ``real`` variables, and their value changes stop the
reader. ``tests/power/run.sh`` now leaves real variables out of the copy of the VCD that the timer reads, since
they drive no cell; with that the check passes, and its self-test refuses its three bad inputs.

Top's sign-off
--------------

The top's sign-off of ``top-eco-18`` passed 28 checks (DRC, LVS, slack, electrical, levels and the bench among
them) and failed one::

    FAIL  clocks       22 of 24 items passed, 325 s
            fail port_skew/func/SS/clk_core: 0.065535 ns (at most 0.04545), u_readout_stage.stage[1]$_DFF_PN0_/CLK
            at 0.6684, mean 0.6029; 1 of 521 port registers over
            fail port_skew/func/TT/clk_core: 0.052342 ns (at most 0.04545), u_readout_stage.stage[1]$_DFF_PN0_/CLK
            at 0.5083, mean 0.456; 1 of 521 port registers over

``u_readout_stage.stage[1]`` is the readout port's reset stage, a port register since the RTL gates
``readout_last`` with it. It sits at the east edge (378 um), and its clock comes from the register tree's root
buffer ``clkbuf_regs_0_clk_core`` at 190 um through ``max_length8311``, a BUFx2 that the flow's repair placed next
to the root with 25 fF on its output, and ``port_skew_buffer_3`` beside the register. The port steps of
the tree stage and of the ECO move a late register one level up its tree, and this one already hangs on the root
buffer. The tree stage ended its four passes with three late groups (worst 73.9 ps), and the ECO's first two
rounds found two late groups and added nothing.

A probe on ``top-eco-18`` with sign-off's parasitics (func constraints, SS) found that ``max_length8311``'s
other load, ``wire8310``, drives nothing. Upsizing ``max_length8311`` to BUFx12f_ASAP7_75t_SL took the register's
clock arrival in the probe's own measure from 710.7 ps to 669.7 ps, 41.0 ps earlier, with no other sink on that
branch. The probe moved nothing in the database. Sign-off wrote the top's figures into ``runs/signoff.csv`` (run
with ``--record``), although the run failed on ``clocks``; the run of ``top-eco-19`` below wrote them again.

Top's clock moves
-----------------

The moves of ``flow/eco_clock.tcl`` act on a port register outside ``ECO_CLOCK_WINDOW`` (35 ps, the window of the
rounds' port step) in the measure of that step, which is sign-off's clock arrival against the mean at the corner
of latest mean: on ``top-eco-18`` it read 65.5 ps for ``u_readout_stage.stage[1]``, as sign-off did. A buffer
that loads a net of the late register's clock path and drives nothing is removed, and each buffer on the path
weaker than the tree's leaf buffer is tried at the leaf buffer's drive with its own threshold voltage. The change
that moves the register earliest is kept if setup and hold stay at 10 ps or more (or where they were) and no
other port register leaves the window.

They were first tried as a stage of their own after the rounds, on the filled database of round 3:

=========================================================  ===================================================
trial                                                      outcome
=========================================================  ===================================================
other nets' wires kept, every guide kept                   the router laid tracks for every net over the kept
                                                           wires: 303,144 violations at 70% of its first
                                                           iteration; stopped
other nets' wires kept, their guides cleared, the wires'   207 and 145 violations after the first two
parasitics from the ECO's last extraction                  iterations, then DRT-1231 (a scan pin without an
                                                           access point) in the third
a reroute of the whole block                               routed clean in 29 min; worst port register
                                                           34.0 ps, setup +19.3 ps, hold +5.4 ps, and
                                                           ``net2742`` back at 360.6 ps of slew, with no
                                                           round after it to repair it
=========================================================  ===================================================

The moves therefore run inside the ECO's rounds (``ECO_CLOCK_ROUNDS = 4 5`` in the top's configuration, with a
fifth round and the repeater of ``ECO_STRUCTURAL_REPEATER`` in rounds 4 and 5), and a round is clean only with
every port register inside the window. Round 4 of ``top-eco-19`` started on the wires of round 3 and the views of
``frontend-eco-13`` at +17.9 ps setup and +6.5 ps hold (round 3 had read +16.2 and +6.9 ps on the views of
``frontend-eco-12``), with the register 65.5 ps late. Its log::

    [INFO FLW-0972] wire8310 (BUFx3_ASAP7_75t_SL) on the clock path of u_readout_stage.stage[1]$_DFF_PN0_/CLK drives nothing; removed.
    [INFO FLW-0974] Trial max_length8311 BUFx2_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL: u_readout_stage.stage[1]$_DFF_PN0_/CLK at 25.7 ps, setup 17.9 ps, hold 6.5 ps, 0 others outside.
    [INFO FLW-0977] Clock moves: 1 buffers removed, 1 resized; worst port register 32.7 ps (detection_seen$_DFF_P_/CLK), setup 17.9 ps, hold 6.5 ps.

The round's repair added 58 hold buffers and one slew buffer, and its reroute took 29 min. Round 5 read its wires
at +17.8 ps setup and +5.3 ps hold, with no slew or capacitance miss and the worst port register
(``detection_seen``) 34.3 ps from the mean, so it took round 4's database as the result.

The top's sign-off of ``top-eco-19`` (``signoff run signoff/oga_top.toml -j 8 --record``, with the pending row of
the port skew miss removed before it began) passed every check::

    PASS  slack        63 of 63 items passed, 332 s
    PASS  clocks       24 of 24 items passed, 391 s
    PASS  drc          3 of 3 items passed, 2852 s
    SIGNOFF PASS oga_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its port skew items for ``clk_core``:

===========  ==========  =========================================  ==========
mode/corner  skew (ps)   register                                   window
===========  ==========  =========================================  ==========
func/SS      34.3        ``detection_seen``                         45.45
func/TT      34.1        ``detection_seen``                         45.45
func/FF      33.8        ``u_readout_stage.stage[1]``               45.45
===========  ==========  =========================================  ==========

Setup is +18.1 ps at SS (``detection_valid`` into the front end) and hold +5.1 ps at FF (the same pin, in shift
and capture; +12.5 ps in func). Mutants: 29 of 30 in all logic and 16 of 20 in control, as in release 1.0.
Sign-off wrote the top's figures into ``runs/signoff.csv``.

The routed top of ``top-eco-19``:

.. image:: images/oga_top_route_after_release.png

It was written by ``make top-image IMAGE_STAGE=6_final`` with ``TOP_RESULTS`` set to the ECO's results, at 2,000
pixels wide, and reduced to 1,000 pixels and 64 colours with ImageMagick (``convert -resize 1000x -colors 64``).
