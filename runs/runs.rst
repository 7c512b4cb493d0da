Runs
====

One row per run that decided something. Times are at the slow corner with ideal clocks up to placement, and with
the built tree after it. From routing on they are sign-off's, with parasitics extracted from the routed wires, and
hold is the worst over the corners. Overflow and DRC are not reached before global and detailed routing, and show
as a dash. Area is the placed cell and macro area over the core.

=========================  ==========  ========  =========  ==========  ==========  ==========  ===============================
run                        stage       WNS (ps)  TNS (ps)   hold        overflow    DRC         area (um2), utilization
=========================  ==========  ========  =========  ==========  ==========  ==========  ===============================
tile-place-1               placement   0         0          -           -           -           60.3% in the first-cut core
tile-place-2               placement   0         0          -           -           -           5,823 of 10,721, 54.3%
frontend-place-1           placement   -298.9    -3,651     -           -           -           59.5% (first netlist)
frontend-place-2           placement   -78.3     -12,592    -           -           -           61.3%
frontend-place-3           placement   -65.6     -65.6      -           -           -           7,021 of 11,445, 61.3%
frontend-place-4           placement   0         0          -           -           -           7,019 of 11,445, 61.3%
frontend-place-5           placement   0         0          -           -           -           7,016 of 11,453, 61.3%
top-place-1                placement   0         0          -           -           -           68.2%, first front-end outline
top-place-2                placement   0         0          -           -           -           68.2%, macros included
tile-cts-1                 clock tree  -         -          -224.5      -           -           stopped, buffer cap
frontend-cts-2             clock tree  -         -          -45.3       -           -           stopped, buffer cap
tile-cts-3                 clock tree  +0.6      0          +3.9        -           -           879 hold buffers
frontend-cts-3             clock tree  +2.3      0          +3.9        -           -           7,079 hold buffers
tile-route-1               sign-off    +10.7     0          -2.4        0           0           57.0%
frontend-route-1           sign-off    -8.2      -37.1      -20.9       0           0           71.5%
tile-eco-1                 ECO route   -         -          -           -           1,023,177   stopped, router crash
tile-eco-2                 sign-off    +14.7     0          +2.7        0           0           3,814 um2 cells, 57.0%
frontend-eco-3             sign-off    met       0          -0.2        0           0           1 hold endpoint short
frontend-eco-4             sign-off    -5.8      -34.9      met         0           0           14 setup endpoints from rst_n
top-cts-4                  clock tree  -6.3      -          +4.0        -           -           first tree built
top-grt-4                  global rt   -103.0    -          +4.0        0           -           scan and port-to-gate paths
top-eco-2                  sign-off    -4.2      -4.9       -6.2        0           0           run stopped after LVS
top-eco-3                  sign-off    -36.9     -36.9      -26.0       0           0           IR 2.54% VDD, 6.97% VSS
tile-eco-3                 sign-off    +21.0     0          +3.8        0           0           OPEN, mutant bar only
frontend-eco-5             sign-off    +15.9     0          +3.9        0           0           PASS, 72.6%
top-cts-6                  clock tree  +0.5      -          +3.8        -           -           leaf groups, pin buffers
top-eco-4                  sign-off    met       0          met         0           0           VSS 1.61%, port skew 98 ps
top-eco-5                  sign-off    -35.4     -35.4      -3.3        0           0           OPEN, IR 1.13% and 1.48%
tile-ecotest               ECO route   -         -          -           -           412,046     stopped, router crash
top-cts-7                  clock tree  +1.9      -          +3.9        -           -           scan tails, port buffers
frontend-route-6           route       -7.3      -23.6      -2.1        0           0           927 hold buffers, 67.4%
top-eco-7                  sign-off    +10.2     0          -11.9       0           12,000+     two rounds, one session
top-eco-8                  sign-off    -21.8     -21.8      met         0           12,685      FAIL, routing faults
top-eco-9                  sign-off    -34.0     -34.2      +9.4        0           0           FAIL, port skew 49.1 ps
frontend-eco-6             sign-off    +9.6      0          +3.3        0           0           PASS, 67.8%
top-eco-10                 sign-off    -8.7      -8.7       +12.1       0           0           FAIL, port skew 49.4 ps
tile-eco-4                 sign-off    +18.3     0          +5.6        0           0           PASS, empty build folder
frontend-eco-7             sign-off    +11.0     0          +5.4        0           0           PASS, valid budget 51%
top-route-11               route       +19.6     0          +0.8        0           0           probe, flow constraints
top-eco-11                 ECO route   -17.5     -          -1.7        -           -           stopped, no clk_core
top-eco-12                 sign-off    +12.7     0          +8.0        0           0           PASS, one ECO round
top-eco-13                 sign-off    -2.1      -2.1       -3.3        0           0           OPEN, views with derates
top-eco-functional         sign-off    -2.2      -2.2       -3.1        0           0           OPEN, readout_last gated
frontend-eco-8             sign-off    +18.2     0          +4.8        0           0           PASS, valid budget 55% / -20 ps
top-eco-14                 ECO route   +20.8     0          +11.3       -           -           ECO's own timing, three rounds
flat-sta-14                flat STA    +20.7     0          +4.8        -           -           PASS, every mode, both corners
top-route-15               route       +43.8     0          -25.4       0           0           ECO's timing before repair
tile-eco-5                 sign-off    +18.3     0          +5.6        0           0           PASS, clean checkout
frontend-eco-9             sign-off    +18.0     0          +5.4        0           0           PASS once recorded, clean checkout
top-eco-15                 ECO route   +33.3     0          -15.7       -           -           round 2 before repair, stopped
top-eco-16                 ECO route   +9.6      0          +9.1        -           -           ECO's own timing, hold ladder, 2 rounds
top-eco-16                 sign-off    +8.5      0          +9.1        0           0           every check but the record
top-eco-16                 sign-off    +8.5      0          +9.1        0           0           PASS with --record, clean checkout
flat-sta-16                flat STA    +12.3     0          +5.6        -           -           PASS, every mode, both corners
top-eco-functional-16      sign-off    +8.3      0          +8.5        0           0           PASS with --record
frontend-eco-functional-1  ECO route   -         -          -           -           -           stopped twice, DRT-1231
frontend-eco-functional-2  sign-off    +20.7     0          +5.7        0           0           PASS, velocity_busy ECO
top-eco-functional-16      sign-off    +8.8      0          +8.5        0           not run     no DRC, front end's ECO inside
top-eco-functional-16      DRC         -         -          -           -           0           DRC alone, re-merged GDS, PASS
handoff-16                 hand-off    +11.9     0          +5.6        -           -           flat, both functional ECOs
tile-eco-6                 sign-off    +18.3     0          +5.6        0           0           PASS, release run
frontend-eco-10            sign-off    +18.0     0          +5.4        0           0           PASS, release run
top-eco-17                 sign-off    +8.5      0          +9.1        0           0           PASS, release run
frontend-eco-functional-3  sign-off    +20.7     0          +5.7        0           0           PASS with fault, release run
flat-sta-17                flat STA    +12.3     0          +5.6        -           -           PASS, every mode, both corners, release run
top-eco-functional-17      sign-off    +8.8      0          +8.5        0           0           PASS with fault, release run
handoff-17                 hand-off    +11.9     0          +5.6        -           -           flat, both functional ECOs
tile-eco-6                 release     +18.3     0          +5.6        0           0           FAIL, control mutants 13 of 20
frontend-eco-10            release     +18.0     0          +5.4        0           0           PASS
top-eco-17                 release     +8.5      0          +9.1        0           0           PASS
frontend-eco-functional-3  release     +20.7     0          +5.7        0           0           PASS
top-eco-functional-17      release     +8.8      0          +8.5        0           0           FAIL, levels on the tile's release
tile-eco-7                 sign-off    +18.3     0          +5.6        0           0           PASS, RTL after release 1.0
frontend-eco-11            sign-off    -20.0     -20.0      +3.8        0           0           FAIL, setup and 24 slews
top-route-18               route       +14.3     0          -19.7       0           0           probe, func, routed views
frontend-eco-12            ECO route   +7.5      -          +4.9        -           -           ECO's own timing, 36 slews over
frontend-eco-13            sign-off    +13.3     0          +6.0        0           0           PASS, RTL after release 1.0
top-eco-18                 ECO route   +16.2     -          +6.9        -           -           ECO's own timing, three rounds
top-eco-18                 sign-off    +16.4     0          +6.3        0           0           FAIL, port skew of one register
flat-sta-18                flat STA    +13.5     0          +5.6        -           -           PASS, every mode, both corners
top-eco-19                 ECO route   +17.8     -          +5.3        -           -           ECO's own timing, clock moves in round 4
top-eco-19                 sign-off    +18.1     0          +5.1        0           0           PASS, port skew 34.3 ps
flat-sta-19                flat STA    +13.5     0          +5.0        -           -           PASS, every mode, both corners
=========================  ==========  ========  =========  ==========  ==========  ==========  ===============================

The records are Trial synthesis of every level, Tile placement, Front-end placement, Top placement, Partition clock
trees, Partition routing and ECO, Top clock tree and routing, Front-end scan order, Closure of the first full
pass, and Layout of the RTL after release 1.0.
