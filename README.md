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

The block is not yet released. A `make signoff` from a clean checkout of commit c3bbd32, with the build folder
empty, began at 14:52 on 2026-12-25 and is the release run. It takes about twelve hours, more than a working day,
so it goes on with `tests/signoff.sh --resume` at the same commit, which keeps the steps that passed and each
finished ECO round. When this status was written (02:25 on 2026-12-26), these had ended in it, each with the same
figures as the earlier clean-checkout run below (Closure of the first full pass, section Release run):

- `oga_tile` (`tile-eco-6`): SIGNOFF PASS, 29 checks, setup +18.3 ps, hold +5.6 ps.
- `oga_frontend` (`frontend-eco-10`): SIGNOFF PASS, 28 checks, setup +18.0 ps, hold +5.4 ps.
- `oga_top` (`top-eco-17`): SIGNOFF PASS, 30 checks, setup +8.5 ps at SS, hold +9.1 ps at FF.
- The front end's functional ECO (`frontend-eco-functional-3`): SIGNOFF PASS, 30 checks with its planted fault,
  setup +20.7 ps, hold +5.7 ps.
- Flat timing (`flat-sta-17`) meets every mode at both corners, setup +12.3 ps at SS and hold +5.6 ps at FF.
- Both functional ECOs are built, and the scan shift, four-state reset and PLL view checks pass.

The top's functional sign-off was in DRC, having passed 25 checks, and the targets check had begun. Idle power,
latency and the status bench had not started. They run on the next `--resume`.

The figures below come from the earlier clean-checkout run. It began at commit e977730 with the build folder empty
and was finished at commit 41cf24e with `tests/signoff.sh --resume` (Closure of the first full pass, sections The
clean-checkout run and Third pass of the clean-checkout run). In it:

- `oga_tile` (`tile-eco-5`) ends SIGNOFF PASS, with setup +18.3 ps and hold +5.6 ps.
- `oga_frontend` (`frontend-eco-9`) ends SIGNOFF PASS, with setup +18.0 ps and hold +5.4 ps.
- `oga_top` (`top-eco-16`) ends SIGNOFF PASS with `--record` (29 checks), with setup +8.5 ps at SS and hold
  +9.1 ps at FF.
- Flat timing across the levels meets every mode at both corners (setup +12.3 ps at SS, hold +5.6 ps at FF). The
  scan shift simulation, the four-state reset simulation, the PLL view check, the latency test, the targets check
  and the idle-power check pass.
- The functional ECO of `readout_last` (`top-eco-functional-16`) ends SIGNOFF PASS with 31 checks, setup +8.3 ps
  and hold +8.5 ps, with the front end's timing-ECO views inside.
- The front end's functional ECO (`frontend-eco-functional-2`), which settles `STATUS.velocity_busy`, ends
  SIGNOFF PASS with 28 checks, setup +20.7 ps and hold +5.7 ps. Its planted fault was added after that run and
  passes sign-off's faults check alone.
- With that front end inside, the top's functional configuration passed every check on these databases, but in
  three runs rather than one (all but DRC, then `levels`, then DRC alone on the re-merged GDS).
- `make handoff` on these databases with both functional ECOs inside builds all 49 files. Flat timing meets every
  mode at both corners (+11.9 ps setup at SS, +5.6 ps hold at FF), and idle power is 6.66% of the workload's.

The functional ECOs, their sign-offs and the hand-off ran on that run's databases with the scripts of commits
76a74f8 (the top's ECO), 64e273c (the front end's ECO), 555bdfb and 2729822 (the top's functional sign-off and DRC) and
19da3bf (the hand-off). The run table (`runs/runs.rst`) names the run behind every figure.

`STATUS.velocity_busy` is settled by the front end's functional ECO. The patch in `eco/frontend/` answers the
commit's write at once and shows the 36-cycle velocity computation in `STATUS` bit 2, as the interface states
(section Commit and apply). The ECO adds an AND2 and a NAND2, moves six pins, removes one gate and routes the
front end again.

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

- The front end's functional ECO changes only the cells that its patch needs, but routes every signal wire of the
  front end again. Kept, the unchanged wires twice stopped the router with DRT-1231 about an hour in. Its
  placement, ports and clock tree are held by its `[frozen]` table, and its wires are not.
- `STATUS.velocity_busy` never reads 1 in the frozen design, which `make` still builds, and the front end's ECO
  fixes it (`tests:eco_status` on the pending list, `tests/eco/status.sh`).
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
- The own checks (flat timing, scan, targets, idle power) read the timing-ECO databases. Flat timing and idle
  power of the functional databases come from `make handoff`, which is not part of `make signoff`.
- At the worst partition pins, the views read setup up to 7.1 ps better than flat timing (`frame_readout_start`
  at SS, integration notes, section View and flat timing).
- `scan_out[4]` and `scan_out[5]` sit at the west end of `u_tile2`'s region of the south edge, about 116 um
  west of the tile's scan outputs, since the floorplan gives each tile's four scan pins one region. Shift
  timing passes with it (integration notes, section Open items).
- The top's Liberty views carry `clk_out_west` and `clk_out_east` only as arcs from the port to itself, which
  OpenSTA disables as loops. The links are timed with the SDC (integration notes, section Views).
- Release 1.0 is not made. It waits for the release run to finish, `signoff run --release` at every level, and
  `make handoff` on its databases. The tile's release bar is expected to fail on its control mutants (above).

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
