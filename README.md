# Dolerite-OGA

Dolerite-OGA is a radar occupancy grid accumulator. It takes detections from a radar DSP, drops those whose
radial velocity does not match a static reflector seen from the moving vehicle, and adds a 5x5 kernel of log-odds
increments into a grid of 256 range bins by 128 beams. After each frame it lowers every cell short of its beam's
nearest static hit and streams the grid out. It is built in ASAP7 at 1.1 GHz with its own PLL, as a top level
(`oga_top`) with a front-end partition (`oga_frontend`) and a bank tile (`oga_tile`) placed four times.

![Routed top](runs/images/oga_top_route.png)

The routed top, 419 by 210 um: the front end and the PLL (south-west corner) in the west column, the four tiles,
and the readout merge in the east column, under the M8 and M9 power mesh. Each chain's scan pins sit on the die
edge next to the partition that it serves (run `top-eco-functional`, the functional ECO on `top-eco-13`).

## Status

The partitions sign off, and the top is not yet signed off on its latest databases. The partitions end SIGNOFF PASS at `oga_tile` (`tile-eco-4`) and `oga_frontend` (`frontend-eco-8`, with the front
end's new budgets for `detection_valid`). On `top-eco-14`, the top's ECO against views that carry the
partitions' derates and limit their input transitions, flat timing across the levels meets every mode at both
corners (setup +20.7 ps at SS, hold +4.8 ps at FF). Its own sign-off and that of its functional ECO were started
and cut off with the session that made them, so the last complete top sign-off is that of `top-eco-13`, OPEN
at `detection_valid` (setup -2.1 ps, hold -3.3 ps), which the new budgets address. The scan shift simulation,
the four-state reset simulation, the PLL view check, the latency test, the targets and the idle-power check
passed on `top-eco-13`. The block is not released: `STATUS.velocity_busy` is not settled, the tile's control
mutant bar is met only with its access bench, which a release run does not count, and no `make signoff` has
finished from a clean checkout.

A clean-checkout `make signoff` is under way in a build folder of its own. It began at commit e977730 with the
folder empty, and after the partitions' layouts it went on at commit 5424a4e, whose changes are the bench's edges
test, the script's schedule and the records. In it the tile signs off again (`tile-eco-5`, SIGNOFF PASS, the
figures of `tile-eco-4`), and the front end's new layout and ECO (`frontend-eco-9`) pass every other check with
setup +18.0 ps and hold +5.4 ps. Its first sign-off failed only the record check, whose power figure came from the
earlier layout of `frontend-eco-8` (1.026 mW against 1.002 mW, 2% allowed), and a second run with `--record` on the
same database ends SIGNOFF PASS. The top was routed on the partitions' routed views, and its ECO (`top-eco-15`) was
in its second round when this pass ended. On the routed wires of its first round the front end's `detection_valid`
is 15.7 ps short of hold at FF, and the ECO's hold repair did not mend it. The top's sign-off, the functional ECO's
and the own checks of this run have not run. `tests/signoff.sh --resume` continues the run and keeps the steps that
passed (Closure of the first full pass, section The clean-checkout run).

Figures come from the runs named in `runs/runs.rst`. `tile-eco-4` ran on the flow of commit 8ec7369,
`frontend-eco-8` on the constraints of commit 348270f, and `top-eco-14` on the views of commit 532f8f3. The
clean-checkout run's `tile-eco-5`, `frontend-eco-9` and `top-eco-15` ran on the sources of commit 5424a4e.

RTL is frozen at every level from commit c13fba9. Later changes to the frozen design go in as an ECO, as the
requirements' section on sign-off describes.

| target (requirements) | measured | run or test | state |
|---|---|---|---|
| main clock 1.1 GHz at SS, 5% OCV, 27 ps | tile +18.3 ps; front end +18.2 ps; flat timing of the chip +20.7 ps; the top's own sign-off not completed on top-eco-14 (top-eco-13: -2.1 ps at `detection_valid`) | tile-eco-4, frontend-eco-8, flat-sta-14 on top-eco-14 | met in the partitions and flat, open at the top's sign-off |
| hold at FF, 8 ps | tile +5.6 ps; front end +4.8 ps; flat timing of the chip +4.8 ps in every mode (top-eco-13's sign-off: -3.3 ps at `detection_valid` in the test modes) | same | met in the partitions and flat, open at the top's sign-off |
| flat timing across the levels | func SS setup +20.7 ps, hold +15.4 ps; FF hold +4.8 ps in func, shift and capture | tests/flat_sta on top-eco-14 | met |
| I/O 380 ps, 450 ps, 2.2 ns | constrained in every mode; port registers within sign-off's 45.45 ps window of the mean (sign-off clocks check) | top-eco-13 | met |
| detection to kernel written at most 16 cycles | 12 cycles | tests/latency | met in RTL |
| one detection every 2 cycles (goal at most 2.0) | 1.975 cycles per detection | bench run workload | met |
| SLVT at most 35% of cells | tile 21.5%, front end 3.8%, top 10.3%, chip 15.7% (tile four times) | tests/targets on top-eco-13 | met |
| utilization 54% tile, 60% front end | 54.3% and 61.3% at placement, within the 3 points that the specification allows for placement's resizing (67.9% routed in the front end) | tests/targets | met |
| channels at most 12 um | widest 10.01 um, six channels | tests/targets | met |
| partitions M1-M6, top M7, M8-M9 power | as built; every level routes clean (router check, DRC and LVS) | sign-off routing, drc, lvs | met |
| static IR drop at most 2% per rail, levels added | top 1.13% VDD, 1.48% VSS, 0.58% VDDPLL; with the tile 1.46% and 1.77%, with the front end 1.28% and 1.59% | sign-off ir, tests/targets on top-eco-13 | met |
| PLL reference transition at most 40 ps | 12.3 ps at SS, 6.5 ps at FF | tests/targets | met |
| idle power at most 15% of the workload's | 1.74 mW idle against 25.49 mW in the workload window, 6.82% (standard cells at TT, gate-level activity of the final netlists) | make handoff on top-eco-functional | met |
| full scan | 16 chains at the top: 15 of 1,716 to 1,748 flops (each partition chain, then the top's flops at its tail) and one pclk chain of 101, all shift with the traced length in 1,876 cycles; the front end's seven re-ordered chains shift alone in 1,720 | tests/scan on top-eco-13 | met |
| die area goals | tile 11,175.6 um2 (at most 11,180), front end 11,929.8 (11,935), top 87,797 (87,800) | sign-off goals | met |

Coverage is 100% of lines and branches at every level. The tile catches 18 of 20 control mutants with its access
bench, which counts macro reads and writes against the reference model, and 13 of 20 with the main bench alone,
which is what a release run counts. The main bench's runs from random start states catch none of the seven that
it misses (Partition routing and ECO). The front end's mutant check had failed once in continuous integration at
25 of 30 against 26. The edges test now sets window edges that catch three of those survivors, and the check
caught 29 of 30 in its own run and 28 of 30 in the continuous-integration run of commit 584aa31 (Closure of the
first full pass, section Front-end mutants). The four-state reset simulation finds no control output unknown after reset
(tests/xprop), and its self-test sees a copy without the queue reset fail.

## Open items

The pending list (`signoff/pending`) holds the one sign-off item that is open on the latest databases. The rest
are open work.

- The top and its functional ECO are not signed off on `top-eco-14`. Their sign-off runs were cut off with the
  session that made the databases. The sixth attempt at `detection_valid` (the front end's budgets at 55% of the
  period at most and -20 ps at least, and views that time the transition at each input) met it in flat timing
  with 35.5 ps of setup at SS and 18.8 ps of hold at FF (Closure of the first full pass, section The front end's
  budgets for the valid). The top's own sign-off has not yet confirmed it.
- The own checks (scan shift, PLL views, targets, idle power) last passed on `top-eco-13`, and have not run on
  `top-eco-14`.
- The ECO's port-register step on extracted wires (`ECO_PORT_WINDOW`) has not yet moved a register in any run.
- `STATUS.velocity_busy` can never read 1, since the commit's APB write completes only after the computation. A
  front-end patch that answers the commit at once is drafted (`eco/frontend/`), but it changes when a set counts
  as committed and needs a functional ECO of the front end partition, so it is not applied. `tests/eco/status.sh`
  fails on the frozen design and stays in as a listed miss (`tests:eco_status`).
- The tile's control mutant bar is met only with the access bench. A release run counts the main bench alone,
  which catches 13 of 20 against 14. Three attempts are recorded (Partition routing and ECO): access counts per
  macro, runs from random start states, and 252 more runs of the main bench on the seven survivors.
- The front end's mutant `frame_active = !awake` inverted survives. It keeps the front end's root clock gate
  open, and its only effect at the ports is one more cycle before the first detection after a reset, which the
  interface does not state.
- No `make signoff` has finished from a clean checkout, so release 1.0 is not made. The run under way has signed
  off both partitions, and its top ECO leaves `detection_valid` 15.7 ps short of hold at FF after two rounds of
  repair, where `top-eco-14` met it. The cause has not been traced.
- Each ECO round routes its whole level again, about two hours a round in the front end, so the partition ECOs
  take most of a `make signoff`.

The functional ECO of `readout_last` is made, and on `top-eco-13` its own sign-off passed every check but the
inherited slack miss: frozen layout, equivalence against the patched RTL, the ECO bench and its planted fault,
DRC and LVS. `make handoff` built all 49 hand-off files from that database (`build/handoff`).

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
    tests/signoff.sh --resume  # the same, keeping the steps that passed in an earlier run in this build folder
    make tile-finish        # any ORFS stage of a level: tile-place, frontend-cts, top-finish
    make tile-eco           # the ECO on a routed level, in rounds: tile-eco, frontend-eco, top-eco
    make top-eco-functional # the functional ECO on the routed top, from the patches in eco/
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
partitions' routed views while their ECO runs, and signs off the functional ECO beside the top. In the clean-checkout run of
this pass, the partitions' layouts alone took three hours.
