# Dolerite-OGA

Dolerite-OGA is a radar occupancy grid accumulator. It takes detections from a radar DSP, drops those whose
radial velocity does not match a static reflector seen from the moving vehicle, and adds a 5x5 kernel of log-odds
increments into a grid of 256 range bins by 128 beams. After each frame it lowers every cell short of its beam's
nearest static hit and streams the grid out. It is built in ASAP7 at 1.1 GHz with its own PLL, as a top level
(`oga_top`) with a front-end partition (`oga_frontend`) and a bank tile (`oga_tile`) placed four times.

![Routed top](runs/images/oga_top_route.png)

The routed top, 419 by 210 um: the front end and the PLL (south-west corner) in the west column, the four tiles,
and the readout merge in the east column, under the M8 and M9 power mesh. Each chain's scan pins sit on the die
edge next to the partition that it serves (run `top-eco-8`).

## Status

Not signed off. The tile signs off (PASS, whole run on `tile-eco-3`). The front end's last whole run passed on
`frontend-eco-5`. The top's whole run on `top-eco-8` ended FAIL on routing, DRC, LVS and one setup path, which now
stand in `signoff/pending` with their figures: its ECO's second round left 12,685 router-rule markers that the
router itself did not report. The functional ECO of `readout_last` is scripted with its own sign-off
configuration, but its run stopped in the router on that same database, so it is not built.

Figures come from the runs named in `runs/runs.rst`. `top-eco-8` ran on the flow and constraints of commit
e6b0939, and later commits add make targets, tests and documents only. The top's pending list was written after
its run, which therefore ended FAIL rather than OPEN. `frontend-eco-5` predates this
session's flow changes: the front end's committed flow now re-orders its chains after the tree, and that run
(`frontend-route-6`, 927 hold buffers against 7,079, 67.4% routed against 71.5%) is routed but has had no ECO or
sign-off yet, so the top still reads the `frontend-eco-5` views.

RTL is frozen at every level from commit c13fba9. Later changes to the frozen design go in as an ECO, as the
requirements' section on sign-off describes.

| target (requirements) | measured | run or test | state |
|---|---|---|---|
| main clock 1.1 GHz at SS, 5% OCV, 27 ps | tile +21.0 ps; front end +15.9 ps; top -21.8 ps on one path (`detection_valid` into the front end) | tile-eco-3, frontend-eco-5, top-eco-8 | partitions met; top open |
| hold at FF, 8 ps | tile +3.8 ps; front end +3.9 ps; top met in every mode | same | met |
| flat timing across the levels | func SS setup -42.4 ps (`detection_valid` into the front end's queue gates), hold -6.7 ps at FF in every mode (into the front end's `config_rdata` and command pins) | tests/flat_sta on top-eco-8 | open |
| I/O 380 ps, 450 ps, 2.2 ns | constrained in every mode; port registers within sign-off's 45.45 ps window (clocks check passes) | top-eco-8 | met but for the setup path above |
| detection to kernel written at most 16 cycles | 12 cycles | tests/latency | met in RTL |
| one detection every 2 cycles (goal at most 2.0) | 1.975 cycles per detection | bench run workload | met |
| SLVT at most 35% of cells | tile 21.5%, front end 3.2%, top 9.9%, chip 15.0% (tile four times) | tests/targets | met |
| utilization 54% tile, 60% front end | 54.3% and 61.3% at placement, within the 3 points that the specification allows for placement's resizing | tests/targets | met |
| channels at most 12 um | widest 10.01 um, six channels | tests/targets | met |
| partitions M1-M6, top M7, M8-M9 power | as built; the tile and front end route clean, the top has 12,685 router-rule markers | sign-off routing, drc | open at the top |
| static IR drop at most 2% per rail, levels added | top 1.13% VDD, 1.48% VSS, 0.58% VDDPLL; with the tile 1.46% and 1.77%, with the front end 1.22% and 1.59% | sign-off ir, tests/targets | met |
| PLL reference transition at most 40 ps | 12.5 ps at SS, 6.7 ps at FF | tests/targets | met |
| idle power at most 15% of the workload's | 1.75 mW idle against 25.67 mW in the workload window, 6.80% (standard cells at TT, gate-level activity of the final netlists) | tests/power on top-eco-8 | met |
| full scan | 16 chains at the top, 1,716 to 1,748 flops (each partition chain, then the top's flops at its tail; one pclk chain), all shift with the traced length in 1,876 cycles | tests/scan on top-eco-8 | met |
| die area goals | tile 11,175.6 um2 (at most 11,180), front end 11,929.8 (11,935), top 87,797 (87,800) | sign-off goals | met |

Coverage is 100% of lines and branches at every level. The tile catches 18 of 20 control mutants with its access
bench, which counts macro reads and writes against the reference model, and 13 of 20 with the main bench alone,
which is what a release run counts. The four-state reset simulation finds no control output unknown after reset
(tests/xprop, not run again this session).

## Open items

Everything below is listed in `signoff/pending` with its figure, or is an open issue of the project.

- Top routing, DRC and LVS on `top-eco-8`: the ECO's second round routed with no violation by the router's own
  count, but sign-off found 10,269 minimum-area markers on M2 and corner-spacing faults on M2 to M5, mostly in the
  east column, and five wires missing from the GDS. `top-eco-5`, routed in one round, had none. The cause is not
  isolated (Closure of the first full pass, section ECO rounds).
- Top setup -21.8 ps at SS on `detection_valid` into the front end. The front end's views now carry their inner
  wires and ask about 30 ps more of this path than before, and the ECO's own timing did not see the miss.
- Flat timing: setup -42.4 ps on the same path and hold -6.7 ps into the front end's outputs' loads. The front
  end's views still read its output pins about 20 ps better in hold than flat timing.
- The front end's re-ordered chains (`frontend-route-6`) need their ECO, views and whole run, and the top then
  needs its views again.
- The functional ECO of `readout_last` (patch, script, bench test and the configuration `signoff/oga_top_eco.toml`)
  is not built: its router stopped on `top-eco-8`. Its bench test fails on the frozen RTL and passes on the patched
  copy.
- `STATUS.velocity_busy` can never read 1, since the commit's APB write completes only after the computation. A
  front-end patch that answers the commit at once is drafted (`eco/frontend/`), but it changes when a set counts
  as committed, so it is not applied. `tests/eco/status.sh` fails on the frozen design and stays in as a listed
  miss.
- The tile's control mutant bar is met only with the access bench. A release run counts the main bench alone,
  which catches 13 of 20.
- Hand-off views (`make handoff`) expect the functional ECO's database and so are not built from this landing.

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
