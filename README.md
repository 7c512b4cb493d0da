# Dolerite-OGA

Dolerite-OGA is a radar occupancy grid accumulator. It takes detections from a radar DSP, drops those whose
radial velocity does not match a static reflector seen from the moving vehicle, and adds a 5x5 kernel of log-odds
increments into a grid of 256 range bins by 128 beams. After each frame it lowers every cell short of its beam's
nearest static hit and streams the grid out. It is built in ASAP7 at 1.1 GHz with its own PLL, as a top level
(`oga_top`) with a front-end partition (`oga_frontend`) and a bank tile (`oga_tile`) placed four times.

![Routed top](runs/images/oga_top_route.png)

The routed top, 419 by 210 um: the front end and the PLL (south-west corner) in the west column, the four tiles,
and the readout merge in the east column, under the M8 and M9 power mesh. Each chain's scan pins sit on the die
edge next to the partition that it serves (run `top-eco-functional-16`, the functional ECO on `top-eco-16`).

## Status

A `make signoff` from a clean checkout has run through every level in one build folder. It began at commit
e977730 with the folder empty, went on at commit 5424a4e, and was finished at commit 41cf24e with
`tests/signoff.sh --resume`, which keeps the steps that passed (Closure of the first full pass, sections The
clean-checkout run and Third pass of the clean-checkout run). In it:

- `oga_tile` (`tile-eco-5`) ends SIGNOFF PASS, with setup +18.3 ps and hold +5.6 ps.
- `oga_frontend` (`frontend-eco-9`) ends SIGNOFF PASS, with setup +18.0 ps and hold +5.4 ps, once its record
  carried this layout's figures.
- `oga_top` (`top-eco-16`) passes every check but the record, with setup +8.5 ps at SS and hold +9.1 ps at FF.
  The record's cell area and wire length came from the layout of `top-eco-13`. Run again with `--record` on the
  same database, it ends SIGNOFF PASS with 29 checks passed, and `runs/signoff.csv` carries the new figures.
- Flat timing across the levels meets every mode at both corners (setup +12.3 ps at SS, hold +5.6 ps at FF), and
  the scan shift simulation, the four-state reset simulation, the PLL view check, the latency test and the
  idle-power check pass. The targets check failed once in the run, because it read the top's sign-off report while
  the `--record` run was writing it, and passed when run again after that run.
- The functional ECO of `readout_last` was made on `top-eco-16` (`top-eco-functional-16`). Its whole sign-off,
  run again with `--record` after the clean-checkout run at commit 8db42d5, ends SIGNOFF PASS with 31 checks
  passed, setup +8.3 ps and hold +8.5 ps (Closure of the first full pass, section The functional ECOs on the clean
  run's databases). It read the front end's timing-ECO views and GDS, since the front end's own functional ECO
  did not yet exist.

`STATUS.velocity_busy` is settled by the front end's functional ECO (`frontend-eco-functional-2`, on
`frontend-eco-9`). The patch in `eco/frontend/` answers the commit's write at once and shows the 36-cycle velocity
computation in `STATUS` bit 2, and the interface (section Commit and apply) states it. The ECO adds an AND2 and a
NAND2, moves six pins and removes one gate, and routes the front end again. Its sign-off
(`signoff/oga_frontend_eco.toml`) ends SIGNOFF PASS with 28 checks passed, setup +20.7 ps and hold +5.7 ps,
equivalence against the patched RTL, the frozen layout, DRC, LVS, the status bench and 29 of 30 mutants among
them. The top's functional sign-off with this front end inside passes every check but DRC,
which has not run on its re-merged GDS (setup +8.8 ps, hold +8.5 ps, LVS, equivalence, bench and the planted
fault among them; `levels` passed in a run of its own once the front end's `[[macro]]` named its ECO's report).

The front end's `detection_valid` had missed hold at the top on this run's databases (-15.7 ps at FF), with
67.8 ps of setup to spare. The ECO's new hold ladder closed it with two buffers beside the pin (Closure of the
first full pass, section The valid on the clean run's databases). The block is not released: the top's functional
sign-off with the front end's functional ECO inside has not run DRC, no single `make signoff` has yet run every
step from an empty build folder at one commit, and the tile's control mutant bar is met only with its access
bench, which a release run does not count. A new clean-checkout run, with both functional ECOs in
`make signoff`, began at commit 2729822 in an empty build folder and had just started when this status was
written.

Figures come from the runs named in `runs/runs.rst`, all of the clean-checkout run: `tile-eco-5` and
`frontend-eco-9` on the sources of commit 5424a4e, `top-eco-16` and `flat-sta-16` on those of commit 41cf24e,
and `top-eco-functional-16` on its script as fixed in commit 76a74f8. The front end's functional ECO
(`frontend-eco-functional-2`) and the later sign-offs of `top-eco-functional-16` ran on that run's databases at
commits 64e273c and 555bdfb.

RTL is frozen at every level from commit c13fba9. Later changes to the frozen design go in as an ECO, as the
requirements' section on sign-off describes.

| target (requirements) | measured | run or test | state |
|---|---|---|---|
| main clock 1.1 GHz at SS, 5% OCV, 27 ps | tile +18.3 ps; front end +18.0 ps; top +8.5 ps (at `detection_valid`); flat timing of the chip +12.3 ps | tile-eco-5, frontend-eco-9, top-eco-16, flat-sta-16 | met |
| hold at FF, 8 ps | tile +5.6 ps; front end +5.4 ps; top +9.1 ps; flat timing of the chip +5.6 ps in every mode | same | met |
| flat timing across the levels | func SS setup +12.3 ps, hold +15.4 ps; FF hold +5.6 ps in func, shift and capture | tests/flat_sta on top-eco-16 | met |
| I/O 380 ps, 450 ps, 2.2 ns | constrained in every mode; port registers within sign-off's 45.45 ps window of the mean (sign-off clocks check) | top-eco-16 | met |
| detection to kernel written at most 16 cycles | 12 cycles | tests/latency | met in RTL |
| one detection every 2 cycles (goal at most 2.0) | 1.975 cycles per detection | bench run workload | met |
| SLVT at most 35% of cells | tile 21.5%, front end 3.7%, top 9.9%, chip 15.6% (tile four times) | tests/targets on top-eco-16 | met |
| utilization 54% tile, 60% front end | 54.3% and 61.3% at placement, within the 3 points that the specification allows for placement's resizing (67.7% routed in the front end) | tests/targets on top-eco-16 | met |
| channels at most 12 um | widest 10.01 um, six channels | tests/targets on top-eco-16 | met |
| partitions M1-M6, top M7, M8-M9 power | as built; every level routes clean (router check, DRC and LVS) | sign-off routing, drc, lvs | met |
| static IR drop at most 2% per rail, levels added | top 1.13% VDD, 1.48% VSS, 0.58% VDDPLL; with the tile 1.46% and 1.77%, with the front end 1.22% and 1.59% | sign-off ir, tests/targets on top-eco-16 | met |
| PLL reference transition at most 40 ps | 12.3 ps at SS, 6.5 ps at FF | tests/targets on top-eco-16 | met |
| idle power at most 15% of the workload's | 1.70 mW idle against 25.60 mW in the workload window, 6.65% (standard cells at TT, gate-level activity of the final netlists) | tests/power on top-eco-16 | met |
| full scan | 16 chains at the top: 15 of 1,716 to 1,748 flops (each partition chain, then the top's flops at its tail) and one pclk chain of 101, all shift with the traced length in 1,876 cycles; the front end's seven re-ordered chains shift alone in 1,720 | tests/scan on top-eco-16 | met |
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

- The top's functional sign-off with the front end's functional ECO inside has not run DRC. Every other check
  passes on it (Closure of the first full pass, section The functional ECOs on the clean run's databases), so
  this top has no whole SIGNOFF PASS yet.
- The front end's functional ECO changes only the cells that its patch needs, but routes every signal wire of the
  front end again. Kept, the unchanged wires twice stopped the router with DRT-1231 about an hour in. Its
  placement, ports and clock tree are held by its `[frozen]` table, and its wires are not.
- `STATUS.velocity_busy` never reads 1 in the frozen design, which `make` still builds, and the front end's ECO
  fixes it (`tests:eco_status` on the pending list, `tests/eco/status.sh`). The ECO has no planted fault of its
  own.
- The tile's control mutant bar is met only with the access bench. A release run counts the main bench alone,
  which catches 13 of 20 against 14. Three attempts are recorded (Partition routing and ECO): access counts per
  macro, runs from random start states, and 252 more runs of the main bench on the seven survivors.
- The front end's mutant `frame_active = !awake` inverted survives. It keeps the front end's root clock gate
  open, and its only effect at the ports is one more cycle before the first detection after a reset, which the
  interface does not state.
- The top's tree puts the front end's registers 54 to 97 ps after the top's mean arrival at FF and 45 to 101 ps
  before it at SS, so `detection_valid` has a narrow window at the front end's pin. The ECO's hold ladder closes
  it with two buffers, leaving 8.5 ps of setup. Balancing the partition's clock pin at both corners needs a change
  to the top's tree and a new top layout.
- The ECO's port-register step on extracted wires (`ECO_PORT_WINDOW`) has not yet moved a register in any run.
- Each ECO round routes its whole level again, about two hours a round in the front end, so the partition ECOs
  take most of a `make signoff`.
- The own checks (flat timing, scan, targets, idle power) read the timing-ECO databases. The functional ECOs
  add three gates and remove one, and their own sign-offs time them, but flat timing and idle power of the functional
  databases come only from `make handoff`, which has not yet been run on them.
- Release 1.0 is not made. It waits for one `make signoff` from an empty build folder with both functional ECOs,
  the top's functional sign-off with the front end's functional ECO inside, and `signoff run --release` at every
  level.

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
    make frontend-eco-synth frontend-eco-functional  # the front end's functional ECO, from eco/frontend/
    make top-abstracts-functional  # partition views for the functional sign-off, with the front end's ECO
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
partitions' routed views while their ECO runs, makes and signs off the front end's functional ECO beside the top,
and signs off the top's functional ECO with the front end's inside. In the clean-checkout run of
this pass, the partitions' layouts alone took three hours.
