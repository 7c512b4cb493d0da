# Dolerite-OGA

Dolerite-OGA is a radar occupancy grid accumulator. It takes detections from a radar DSP, drops those whose
radial velocity does not match a static reflector seen from the moving vehicle, and adds a 5x5 kernel of log-odds
increments into a grid of 256 range bins by 128 beams. After each frame it lowers every cell short of its beam's
nearest static hit and streams the grid out. It is built in ASAP7 at 1.1 GHz with its own PLL, as a top level
(`oga_top`) with a front-end partition (`oga_frontend`) and a bank tile (`oga_tile`) placed four times.

![Routed top](runs/images/oga_top_route.png)

The routed top of release 1.0, 419 by 210 um: the front end and the PLL (south-west corner) in the west column,
the four tiles, and the readout merge in the east column, under the M8 and M9 power mesh. Each chain's scan pins
sit on the die edge next to the partition that it serves (run `top-eco-functional-17` of the release run, with
both functional ECOs inside).

## Current state

The RTL at this commit differs from release 1.0 (commit 0187575, tag `v1.0`) as follows:

- The front end answers a commit's write at once and shows the velocity computation in `STATUS` bit 2, and the
  top keeps `readout_last` low while `readout_valid` is low. Release 1.0 made both as functional ECOs on its
  routed databases. Their patches are now part of the RTL, so the layout needs no functional ECO.
- The PLL's reset is released through a three-stage synchronizer on `ref_clk`, so it leaves reset on a `ref_clk`
  edge at least two reference periods after its enable and divider last changed, and the reset pin is timed as a
  `ref_clk` path (interface, section APB registers). In release 1.0 it left reset at a `pclk` edge.
- The front end's latency assertions compare only once their four-edge window lies after a reset, which a 20 ns
  `rst_n` in test mode broke (simulation only).

The testbench's capture-mode reset test and the PLL model's checks at its pins fail on the RTL without the last
two changes and pass with them.

The capture-mode reset test also cuts a readout with a 20 ns `rst_n`, at five edges one apart, at which one row
read of tile 0 is in the sequencer's read register and in each of the tile's four read registers in turn. With
`test_mode` high every clock gate is open, so a read that the reset left in a tile would reach the readout FIFO and
leave at the port as a beat with no frame. In functional mode, as read from the RTL, no output shows such a read:
the tile's clock gate closes one edge after the reset, so the read waits in the tile until a command clocks it
again (at the latest the sweep that comes before every readout), and since the reset no readout has opened the
readout FIFO's clock. Bench runs outside sign-off (Verilator,
`+test=capture_reset` and `+test=pll`): with the reset of `read_t1` removed from `oga_tile`, in all four tiles or
in `u_tile0` alone, both runs end BENCH FAIL, on beats with no frame after two or three of the cuts and on
`readout_last` in the whole frame after them; on the RTL both pass. The sign-off bench passes at every level with
the new test, 12 of 12 runs; with the three levels run side by side the runs took 46 to 51 s in all, where
sign-off advises under 40 s. `.ci/run` on a clean clone of commit b4fccb8 passed, 17 checks and no failure (31 min).

The layout runs in the table below ran the bench as it was before this test: the new test has run on the RTL, not
on their netlists, whose build folder was not kept.

Every level is laid out again from this RTL, since the front end and the top change and no database of release
1.0 was kept (record Layout of the RTL after release 1.0). The figures below come from those runs, made by the
steps of `tests/signoff.sh` started by hand in one build folder, with the flow of commit 185de17 and, for the top's
fourth and fifth ECO rounds and every step after them, that of commit 22bab00:

| level or check | run | result |
|---|---|---|
| `oga_tile` | `tile-eco-7` | SIGNOFF PASS, 29 checks, setup +18.3 ps, hold +5.6 ps, the figures of release 1.0 |
| `oga_frontend` | `frontend-eco-13` | SIGNOFF PASS, 27 checks, setup +13.3 ps at SS, hold +6.0 ps at FF, its figures recorded. Four ECO rounds: the last two take setup paths off high-fanout buffers and split nets near the slew limit on the extracted wires (`flow/eco_structural.tcl`) |
| `oga_top` | `top-eco-19` | SIGNOFF PASS, 29 checks, setup +18.1 ps at SS, hold +5.1 ps at FF, port registers within 34.3 ps of the mean clock arrival (window 45.45 ps), its figures recorded. Five ECO rounds: rounds 1 to 3 of `top-eco-18`, which failed sign-off on one port register 65.5 ps late, and a fourth whose clock moves (`flow/eco_clock.tcl`) gave that register's clock path a BUFx12f in place of a BUFx2; the fifth found nothing |
| flat timing | `flat-sta-19` | PASS in every mode at both corners, setup +13.5 ps at SS, hold +5.0 ps at FF |
| scan shift, four-state reset, PLL views, latency | - | pass; latency 12 edges (four-state reset and latency on the RTL, run before the top's last rounds) |
| idle power | - | 1.82 mW idle against 25.67 mW in the workload window, 7.07% (limit 15%) |
| targets | - | PASS, 14 of 14: SLVT 15.1% of the chip, utilization 54.3% (tile) and 61.2% (front end) at placement, widest channel 10.01 um, static IR drop at most 1.77% with the levels added, PLL reference slew 12.8 ps |
| hand-off views | `handoff-19` | all 49 files; flat timing as `flat-sta-19`, idle power 7.07% |

So the current RTL is signed off at every level, with no pending row of its own, and its hand-off views are
written. It is not a release: `signoff run --release` has not run on it, and no `make signoff` from a clean
checkout has made it. The sections below give release 1.0's figures.

## Release 1.0

Release 1.0 (tag `v1.0`) comes from one `make signoff` from a clean checkout of commit c3bbd32 with an empty build
folder, the release run. It began at 14:52 on 2026-12-25 and ran longer than a working day, so it went on twice
with `tests/signoff.sh --resume` at the same commit and in the same build folder, keeping the steps that had
passed and each finished ECO round. It ended at 03:56 on 2026-12-26 with every step passed:

| level or check | run | result |
|---|---|---|
| `oga_tile` | `tile-eco-6` | SIGNOFF PASS, 29 checks |
| `oga_frontend` | `frontend-eco-10` | SIGNOFF PASS, 28 checks |
| `oga_top` | `top-eco-17` | SIGNOFF PASS, 30 checks |
| front end's functional ECO (`signoff/oga_frontend_eco.toml`) | `frontend-eco-functional-3` | SIGNOFF PASS, 30 checks, with its planted fault |
| top's functional ECO, front end's inside (`signoff/oga_top_eco.toml`) | `top-eco-functional-17` | SIGNOFF PASS, 32 checks, with its planted fault |
| flat timing, scan shift, four-state reset, PLL views, targets, idle power, latency, status bench | `flat-sta-17` and the release run's own checks | pass |

`signoff run --release` then ran on the same databases at every level:

| configuration | result |
|---|---|
| `oga_tile` | SIGNOFF FAIL on control mutants alone, 13 of 20 caught (65%) against the release bar of 70%. Every other check passed (28). |
| `oga_frontend` | SIGNOFF PASS, 28 checks, with mutants 28 of 30 in all logic and 20 of 20 in control |
| `oga_top` | SIGNOFF PASS, 30 checks, with mutants 29 of 30 and 16 of 20. Its `levels` check read the tile's `make signoff` report, because the top's run began before the tile's release run had ended. Run again alone (`--only levels`), it reads the tile's release report and fails on it. |
| `oga_frontend_eco` | SIGNOFF PASS, 30 checks, with mutants 29 of 30 and 20 of 20 |
| `oga_top_eco` | SIGNOFF FAIL on `levels` alone, which read the tile's release report. Every other check passed (31), with mutants 29 of 30 and 16 of 20. |

So the block is not signed off at a release. The tile misses its control mutant bar, and the top's `levels` check
follows the tile's verdict. The bar is a target that three recorded attempts have missed (Open items), and the
release goes on from these databases, as the requirements' section Verification and sign-off allows.

`make handoff` on the release run's databases, with both functional ECOs inside, built all 49 files (`handoff-17`,
commit 93c1c07). Flat timing there meets every mode at both corners, with setup at +11.9 ps at SS and hold at
+5.6 ps at FF, and idle power is 6.66% of the workload's.

The tag's commit differs from c3bbd32 in documents, records and the pending list, in `make handoff`
(`flow/handoff.mk`), and in three scripts. `flow/view_ocv.tcl` now passes over a setup check that has one edge
only, where it stopped before, and every partition view has both edges on each check. `tests/power/run.sh` and
`tests/flat_sta/run.sh` gained options whose defaults keep the former behaviour. By reading of the diffs, none of
these changes a step of `make signoff`, which was not run again at the tag. Flat timing and idle power, run again
with the scripts of commit 93c1c07 on the release run's timing-ECO databases, give the same figures (all 78 of
flat timing, and 1.7033 mW against 25.5997 mW, 6.65%).

`STATUS.velocity_busy` is settled by the front end's functional ECO. The patch in `eco/frontend/` answers the
commit's write at once and shows the 36-cycle velocity computation in `STATUS` bit 2, as the interface states
(section Commit and apply). The ECO adds an AND2 and a NAND2, moves six pins, removes one gate and routes the
front end again. The top's functional ECO keeps `readout_last` low while `readout_valid` is low, also across a
core reset request with the last beat waiting.

The RTL of release 1.0 was frozen at every level from commit c13fba9, and its later changes went in as ECOs. The
current RTL holds those changes and the PLL's reset synchronizer (section Current state).

Every figure below comes from the release run.

| target (requirements) | measured | run or test | state |
|---|---|---|---|
| main clock 1.1 GHz at SS, 5% OCV, 27 ps | tile +18.3 ps; front end +18.0 ps; top +8.5 ps (at `detection_valid`); functional ECOs +20.7 ps (front end) and +8.8 ps (top); flat timing of the chip +12.3 ps | tile-eco-6, frontend-eco-10, top-eco-17, frontend-eco-functional-3, top-eco-functional-17, flat-sta-17 | met |
| hold at FF, 8 ps | tile +5.6 ps; front end +5.4 ps; top +9.1 ps; functional ECOs +5.7 ps and +8.5 ps; flat timing of the chip +5.6 ps in every mode | same | met |
| flat timing across the levels | func SS setup +12.3 ps, hold +15.4 ps; FF hold +5.6 ps in func, shift and capture; with both functional ECOs inside, +11.9 ps and +5.6 ps | tests/flat_sta (flat-sta-17), make handoff (handoff-17) | met |
| I/O 380 ps, 450 ps, 2.2 ns | constrained in every mode; port registers within 31.0 ps of the mean at SS, against sign-off's 45.45 ps window (sign-off clocks check) | top-eco-17 | met |
| detection to kernel written at most 16 cycles | 12 cycles | tests/latency | met in RTL |
| one detection every 2 cycles (goal at most 2.0) | 1.975 cycles per detection | bench run workload | met |
| SLVT at most 35% of cells | tile 21.5%, front end 3.7%, top 9.9%, chip 15.6% (tile four times) | tests/targets | met |
| utilization 54% tile, 60% front end | 54.3% and 61.3% at placement, within the 3 points that the specification allows for placement's resizing (67.7% routed in the front end) | tests/targets | met |
| channels at most 12 um | widest 10.01 um, six channels | tests/targets | met |
| partitions M1-M6, top M7, M8-M9 power | as built; every level routes clean (router check, DRC and LVS) | sign-off routing, drc, lvs | met |
| static IR drop at most 2% per rail, levels added | top 1.13% VDD, 1.48% VSS, 0.58% VDDPLL; with the tile 1.46% and 1.77%, with the front end 1.22% and 1.59% | sign-off ir, tests/targets | met |
| PLL reference transition at most 40 ps | 12.3 ps at SS, 6.5 ps at FF | tests/targets | met |
| idle power at most 15% of the workload's | 1.70 mW idle against 25.60 mW in the workload window, 6.65% (standard cells at TT, gate-level activity of the final netlists); 6.66% with both functional ECOs inside | tests/power, make handoff | met |
| full scan | 16 chains at the top: 15 of 1,716 to 1,748 flops (each partition chain, then the top's flops at its tail) and one pclk chain of 101, all shift with the traced length in 1,876 cycles; the front end's seven re-ordered chains shift alone in 1,720 | tests/scan | met |
| die area goals | tile 11,175.6 um2 (at most 11,180), front end 11,929.8 (11,935), top 87,797 (87,800) | sign-off goals | met |
| mutants at a release | tile control 13 of 20 (65%, bar 70%) with the main bench alone; 18 of 20 with the access bench in every other run | `signoff run --release` | missed |

The own checks (flat timing, scan, targets, idle power, latency) ran on the timing-ECO databases of every level.
Coverage is 100% of lines and branches at every level. The tile catches 18 of 20 control mutants with its access
bench, which counts macro reads and writes against the reference model, and 13 of 20 with the main bench alone,
which is what a release run counts. The main bench's runs from random start states catch none of the seven that
it misses (Partition routing and ECO). The front end's mutant check had failed once in continuous integration at
25 of 30 against 26. The edges test now sets window edges that catch three of those survivors, and the check
caught 29 of 30 in its own run and 28 of 30 in the continuous-integration run of commit 584aa31 (Closure of the
first full pass, section Front-end mutants). The four-state reset simulation finds no control output unknown after
reset (tests/xprop), and its self-test sees a copy without the queue reset fail.

## Open items

The pending list (`signoff/pending`) holds the tile's mutant bar at a release. The rest are open work.

- The current RTL's layout was made by steps started by hand, with the top's ECO resumed at its fourth round
  (`ECO_RESUME`), and not by one `make signoff` from a clean checkout; `signoff run --release` has not run on it.
  The top's first three ECO rounds used views of the front end's third ECO round (`frontend-eco-12`); its fourth
  and fifth and its sign-off read those of the fourth (`frontend-eco-13`), which differ by up to 30.8 ps at SS in
  the input checks of three `config_wdata` bits and by at most 8 ps elsewhere.
- The layout runs ran the bench before it gained the cut in mid-readout, so that test has not run at gate level
  on the current layout's netlists (sign-off's `gatesim`). Their build folder was not kept, and a new layout of
  every level takes about 13 hours.
- The port step of the tree stage and of the ECO (`flow/cts_port_registers.tcl`) counts only the buffers that it
  adds in its log ("Added 0 buffers"), not those that it hangs one level higher. In `top-eco-18` it hung
  `u_readout_stage.stage[1]`'s buffer above `wire8310` in round 2, and left `wire8310` driving nothing.
- In the routed top four tree buffers drive nothing (`clkbuf_2_0__f_net725_regs`, `delaybuf_7_clk_core`,
  `leaf_split_buffer_2`, `leaf_split_buffer_36`), besides the tree builder's 78 dummy loads; they load the tree
  and draw a little clock power. The clock moves remove such a buffer only on a late port register's clock path.
- The tile's control mutant bar at a release is missed. With the main bench alone, which is what a release
  counts, the tile catches 13 of 20 (65%) against 70%. The survivors change macro read enables and selects,
  repeat a write of unchanged data or drop a write enable's reset, which the tile's ports do not show. Three
  attempts are recorded (Partition routing and ECO): access counts per macro, which the sign-off bench may not
  reach inside the design to make and which therefore run as an extra bench (18 of 20 with it), runs from random
  start states, and 252 more runs of the main bench on the seven survivors. At a release the top's `levels`
  check fails with the tile.
- In release 1.0 the front end's functional ECO changed only the cells that its patch needed, but routed every
  signal wire of the front end again. Kept, the unchanged wires twice stopped the router with DRT-1231 about an
  hour in.
- The front end's mutant `frame_active = !awake` inverted survives. It keeps the front end's root clock gate
  open, and its only effect at the ports is one more cycle before the first detection after a reset, which the
  interface does not state.
- The top's tree puts the front end's registers 54 to 97 ps after the top's mean arrival at FF and 45 to 101 ps
  before it at SS, so `detection_valid` has a narrow window at the front end's pin. The ECO's hold ladder closes
  it with two buffers, leaving 8.5 ps of setup. Balancing the partition's clock pin at both corners needs a change
  to the top's tree and a new top layout.
- Each ECO round routes its whole level again, about two hours a round in the front end, so the partition ECOs
  take most of a `make signoff`. The release run took 13 hours from start to end. Keeping the unchanged wires
  failed in the router again on `top-eco-18` (record Layout of the RTL after release 1.0), so a change of one
  cell costs a reroute of the block.
- At the worst partition pins of the hand-off of the current RTL (`handoff-19`), the views read setup up to
  12.0 ps better than flat timing at a pin within 60 ps of its limit (`u_tile1/chain_out_valid` at SS), and up to
  28.7 ps better at a tile's scan output with about 600 ps to spare; in release 1.0 it was 4.7 ps
  (integration notes, section View and flat timing).
- `scan_out[4]` and `scan_out[5]` sit at the west end of `u_tile2`'s region of the south edge, about 116 um
  west of the tile's scan outputs, since the floorplan gives each tile's four scan pins one region. Shift
  timing passes with it (integration notes, section Open items).
- The top's Liberty views carry `clk_out_west` and `clk_out_east` only as arcs from the port to itself, which
  OpenSTA disables as loops. The links are timed with the SDC (integration notes, section Views).

## Documents

- `doc/specification.rst`: function, pipeline, clocking, resets, scan, floorplan and sizes, and the die-area goals.
- `doc/interface.rst`: ports, registers, macro accesses and the outcome wherever requests meet.
- `doc/integration.rst`: notes for the SoC team: pins, clocks, budgets, reset and PLL sequence, supplies, scan and
  the views.
- `doc/design_review.rst`: review findings, their fixes and the tests that cover them.
- `runs/`: the run table, a record of each run that decided something, layout pictures, and `signoff.csv`, the
  figures that `signoff run --record` wrote.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts,
OpenROAD, Yosys (with read_slang), Verilator 5, Icarus Verilog 13 and KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts.

## Build and test

    make ci                 # what CI runs: sign-off source checks, coverage and mutants, partitions placed, early sign-off
    make signoff            # every level rebuilt, routed, repaired by ECO and signed off whole, then the own checks
    tests/signoff.sh --resume  # the same, keeping the steps and ECO rounds that finished earlier in this build folder
    make tile-finish        # any ORFS stage of a level: tile-place, frontend-cts, top-finish
    make tile-eco           # the ECO on a routed level, in rounds: tile-eco, frontend-eco, top-eco
    make handoff            # every view that chip integration takes, into build/handoff
    make pll-check          # the PLL views' arcs and their paths on the routed top, with its self-test
    make top-abstracts      # the partitions' LEF and per-corner Liberty views from their ECO databases
    make scan-check         # scan shift through every chain of the final netlists, with its self-test
    make xprop-check        # four-state reset simulation of the RTL, with its self-test
    make flat-sta           # flat timing of the whole chip, every mode and both corners, with its self-test
    make targets            # utilization, channels, SLVT share, port-register arrival, PLL reference slew, IR sum
    make power-check        # idle against workload standard-cell power from gate-level activity
    tests/latency/run.sh    # latency from acceptance to the last kernel row written

Build results go to `build/`, which is not part of the repository. `make signoff` routes the top against the
partitions' routed views while their ECO runs, then repairs the top by ECO and signs off every level. In the
release run of release 1.0, which also made and signed off two functional ECOs, the partitions' layouts alone took
2 h 44 min, and the whole run 13 hours from start to end, with the breaks between working sessions.

The functional ECOs of release 1.0 (`eco/`, `flow/eco_functional.mk`, `flow/eco_frontend.mk`, their scripts and
`signoff/oga_frontend_eco.toml`, `signoff/oga_top_eco.toml`) run only from a checkout of commit 0187575 (tag
`v1.0`). Their changes are part of the RTL since then, so the current build needs none of them.

`make handoff` writes the views of the timing-ECO databases into `build/handoff`, one folder per level
(`oga_top`, `oga_tile`, `oga_frontend`, `oga_pll`) with `flat_timing`, `power`, `SOURCES` (the commit and the
databases' checksums) and `MANIFEST`. It reads the databases that `make signoff` leaves in `build/`, or those named
by `HANDOFF_TOP_ODB`, `HANDOFF_TILE_ODB` and `HANDOFF_FRONTEND_ODB`. The integration notes list every file.
