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

The partitions sign off: the whole sign-off run ends SIGNOFF PASS at `oga_tile` (`tile-eco-4`) and
`oga_frontend` (`frontend-eco-7`). The top (`top-eco-13`) and its functional ECO (`top-eco-functional`) pass
every check but slack, which misses at one pin, `detection_valid` into the front end, by 2.1 ps in setup at SS
and 3.3 ps in hold at FF in the test modes. Both runs end SIGNOFF OPEN with that miss on the pending list. The
partition views now carry the partitions' own derates, so the top's sign-off sees this miss, which flat timing had
found behind a passing top on the earlier views. Flat timing across the levels still misses, by 13.5 ps in setup
at SS at a tile input that the distribution bus reaches with a slow edge, and at `detection_valid`. The scan
shift simulation, the four-state reset simulation, the PLL view check, the latency test, the targets and the
idle-power check pass. The block is not released: `STATUS.velocity_busy` is not settled, and no `make signoff`
has run from a clean checkout.

Figures come from the runs named in `runs/runs.rst`. The partitions ran on the flow of commit 8ec7369, and the
top's ECO and the functional ECO on that of commit cbd8f02; later commits change documents, records and pending
rows only. To save an hour, the top was placed, given its tree and routed against views of the partitions'
routed databases before their ECO (`make top-abstracts TOP_ABSTRACT_VARIANT=base`), while `make signoff` waits
for the ECO's views. Its ECO and every sign-off ran on the views of the ECO databases (Closure of the first full
pass, sections Second pass from an empty build folder and Views with the partitions' derates).

RTL is frozen at every level from commit c13fba9. Later changes to the frozen design go in as an ECO, as the
requirements' section on sign-off describes.

| target (requirements) | measured | run or test | state |
|---|---|---|---|
| main clock 1.1 GHz at SS, 5% OCV, 27 ps | tile +18.3 ps; front end +11.0 ps; top -2.1 ps at one pin (`detection_valid`), every other endpoint met | tile-eco-4, frontend-eco-7, top-eco-13 | met in the partitions, open at the top |
| hold at FF, 8 ps | tile +5.6 ps; front end +5.4 ps; top -3.3 ps at `detection_valid` in the test modes, met in the functional mode | same | met in the partitions, open at the top |
| flat timing across the levels | func SS setup -13.5 ps (distribution bit into `u_tile3/range_t0[2]`, 746 ps of slew at the tile pin) and -5.6 ps (`detection_valid`); FF hold -3.5 ps in the test modes (`detection_valid`), +5.4 ps in the functional mode | tests/flat_sta on top-eco-13 | open |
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
it misses (Partition routing and ECO). The four-state reset simulation finds no control output unknown after reset
(tests/xprop), and its self-test sees a copy without the queue reset fail.

## Open items

Everything below is listed in `signoff/pending` with its figure, or is an open issue of the project.

- `detection_valid` into the front end (`oga_top:slack`, `oga_top_eco:slack`): setup -2.1 ps at SS into a
  queue-entry clock-gate enable and hold -3.3 ps at FF in the test modes into the queue's write pointer, both
  inside the front end. A delay or a clock shift in the top moves the two in opposite directions, so the front
  end's own budgets for the valid must change (a later maximum, a minimum below zero) and its ECO run again. This
  is the fifth attempt at this pin (Closure of the first full pass, section What is left).
- Flat timing across the levels (`tests/flat_sta` on `top-eco-13`): setup -13.5 ps at SS from the distribution
  register `tile_command_range[2]` into `u_tile3`, whose pin sees 746 ps of slew from a buffer that drives all
  four tiles. The views' checks assume a sharp edge, and the views set no maximum transition on their inputs, so
  neither the top's repair nor its sign-off sees it. Also setup -5.6 ps and test-mode hold -3.5 ps at
  `detection_valid` (above). The functional hold misses of `top-eco-12` are met.
- The ECO's port-register step on extracted wires (`ECO_PORT_WINDOW`) has not yet moved a register in any run.
- `STATUS.velocity_busy` can never read 1, since the commit's APB write completes only after the computation. A
  front-end patch that answers the commit at once is drafted (`eco/frontend/`), but it changes when a set counts
  as committed and needs a functional ECO of the front end partition, so it is not applied. `tests/eco/status.sh`
  fails on the frozen design and stays in as a listed miss.
- The tile's control mutant bar is met only with the access bench. A release run counts the main bench alone,
  which catches 13 of 20.
- No `make signoff` has run from a clean checkout, so release 1.0 is not made.

The functional ECO of `readout_last` is made and its own sign-off passes every check but the inherited slack
miss above: frozen layout, equivalence against the patched RTL, the ECO bench and its planted fault, DRC and
LVS. `make handoff` builds all 49 hand-off files from its database (`build/handoff`).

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

Build results go to `build/`, which is not part of the repository. `make signoff` takes about three hours on 15
cores.
