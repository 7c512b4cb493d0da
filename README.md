# Dolerite-OGA

Dolerite-OGA is a radar occupancy grid accumulator. It takes detections from a radar DSP, drops those whose
radial velocity does not match a static reflector seen from the moving vehicle, and adds a 5x5 kernel of log-odds
increments into a grid of 256 range bins by 128 beams. After each frame it lowers every cell short of its beam's
nearest static hit and streams the grid out. It is built in ASAP7 at 1.1 GHz with its own PLL, as a top level
(`oga_top`) with a front-end partition (`oga_frontend`) and a bank tile (`oga_tile`) placed four times.

![Routed top](runs/images/oga_top_route.png)

The routed top, 419 by 210 um: the front end and the PLL (south-west corner) in the west column, the four tiles,
and the readout merge in the east column, under the M8 and M9 power mesh (run `top-eco-5`).

## Status

Every level is routed to GDS and has a whole `signoff run` in every mode (func, shift, capture), recorded in
`runs/signoff.csv`. The front end signs off (PASS). The tile and the top end OPEN: each item that fails stands in
`signoff/pending` with its figure, and the open items below say why. Figures come from the runs named in
`runs/runs.rst` (`tile-eco-3`, `frontend-eco-5`, `top-eco-5`), made from the sources of commit 6ee36ad; later
commits change only documents, the run record and the pending list.

RTL is frozen at every level from commit c13fba9, the last RTL change (the top's port paths). A later change to the
frozen design goes in as an ECO, as the requirements' section on sign-off describes.

| target (requirements) | measured | run or test | state |
|---|---|---|---|
| main clock 1.1 GHz at SS, 5% OCV, 27 ps | tile +21.0 ps; front end +15.9 ps; top -35.4 ps on one path (`scan_in[1]` into a slot flop's scan input) | tile-eco-3, frontend-eco-5, top-eco-5 | partitions met; top open |
| hold at FF, 8 ps | tile +3.8 ps; front end +3.9 ps; top -3.3 ps on one scan hop | same | partitions met; top open |
| flat timing across the levels | func SS setup -136.2 ps (tile chain ends to `scan_out`), hold -25.0 ps func and -35.0 ps shift at FF into the front end's queue | tests/flat_sta on top-eco-5 | open |
| I/O 380 ps, 450 ps, 2.2 ns | constrained in every mode and met on every data port; port-register skew 84.8 ps at the top against 45.45 ps | top-eco-5 | open (skew) |
| detection to kernel written at most 16 cycles | 12 cycles | tests/latency | met in RTL |
| one detection every 2 cycles (goal at most 2.0) | 1.975 cycles per detection | bench run workload | met |
| SLVT at most 35% of cells | tile 21.5%, front end 3.2%, top 10.8%, chip 15.1% (tile four times) | tests/targets | met |
| utilization 54% tile, 60% front end | 54.3% and 61.3% at placement; 57.1% and 72.6% routed | tests/targets | met at placement |
| channels at most 12 um | widest 10.01 um, six channels | tests/targets | met |
| partitions M1-M6, top M7, M8-M9 power | as built; routing and DRC clean at every level | sign-off routing, drc | met |
| static IR drop at most 2% per rail, levels added | top 1.13% VDD, 1.48% VSS, 0.58% VDDPLL; with the tile 1.46% and 1.77%, with the front end 1.22% and 1.59% | sign-off ir, tests/targets | met |
| PLL reference transition at most 40 ps | 12.3 ps at SS, 6.5 ps at FF | tests/targets | met |
| idle power at most 15% of the workload's | 1.72 mW idle against 25.66 mW in the workload window, 6.69% (standard cells at TT, from gate-level activity of the final netlists) | tests/power | met |
| full scan | 16 chains at the top (2 per tile of 1,492 flops, 7 in the front end of 1,592, top flops at the heads, one pclk chain), all shift with the traced length | tests/scan on the final netlists | met |

DRC and LVS are clean at every level, with the PLL taken as a black box at the top. Coverage is 100% of lines and
branches at every level and runs in CI. The four-state reset simulation finds no control output unknown after
reset at any level (tests/xprop).

## Open items

Everything below is listed in `signoff/pending` with its figure.

- The top's whole run (`top-eco-5`) is OPEN on: setup -35.4 ps on one endpoint, where the top's scan stitch put a
  readout slot flop at the head of chain 1, across the die from `scan_in[1]` (the functional mode times scan
  ports at half the core period), on a wire at 408 ps of slew; hold -3.3 ps on one scan hop between activity
  timer registers; five slews over 320 ps at SS (that wire and four distribution inverters that drive all four
  tiles); and port-register skew of 84.8 ps at SS (a readout slot flop 85 ps early, `detection_seen` 72 ps late).
  The ECO reroutes the whole top, and these came out of its reroute. A second ECO round, and chain heads chosen
  near their pins, are the fixes; neither was run.
- The top's `levels` item needs each partition's own run to pass on the same GDS; the tile's is OPEN.
- The tile's control mutant bar: 13 of 20 caught against 14. The survivors change only macro read enables and
  selects, rewrite a row with the data it already holds, or drop a write enable's reset that the core reset
  flushes; no bench test tells them apart at the ports (the partition routing record, section Second ECO pass).
- Flat timing (`tests/flat_sta`) fails where the partitions' views differ from their netlists: a view gives a
  pin only the capacitance of the first cell inside, and the front end's clock tree about 30 ps less insertion
  delay at FF than flat timing finds. The top's own sign-off passes these paths. Flat setup -136.2 ps (tile chain
  ends to `scan_out`, timed at half the core period in functional mode) and hold -35.0 ps (into the front end's
  queue) are open.
- `readout_last` is not qualified by the readout port's reset stage, so after a core reset request it can stay
  high while `readout_valid` is low (Design review, section Review of the top's port change). No beat moves. It was
  found after RTL freeze and is left for an ECO.
- The top's equivalence and RTL checks report the 15 partition scan inputs that the top's scan stitch rewires.
  `[[inserted]]` names only top-level ports, so these are listed with a 'tool:' reason, and the scan shift
  simulation through every chain stands in for them.

## Documents

- `doc/specification.rst`: function, pipeline, clocking, resets, floorplan and sizes, and the die-area goals.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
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
    make tile-eco           # the ECO on a routed level: tile-eco, frontend-eco, top-eco
    make top-abstracts      # the partitions' LEF and per-corner Liberty views from their ECO databases
    make scan-check         # scan shift through every chain of the final netlists, with its self-test
    make xprop-check        # four-state reset simulation of the RTL, with its self-test
    make flat-sta           # flat timing of the whole chip, every mode and both corners, with its self-test
    make targets            # utilization, channels, SLVT share, port-register arrival, PLL reference slew, IR sum
    make power-check        # idle against workload standard-cell power from gate-level activity
    tests/latency/run.sh    # latency from acceptance to the last kernel row written

Build results go to `build/`, which is not part of the repository. `make signoff` takes about three hours on 15
cores.
