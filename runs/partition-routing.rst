Partition routing and ECO
=========================

Both partitions were routed from their tree stage on M2 to M6 with the stock global and detailed router, then
filled and streamed to GDS. Each got a whole sign-off run. The failures of those runs were then repaired by a
scripted ECO on the routed database (``flow/eco.tcl``). Its result is the eco variant that sign-off and the top
read.

First routed runs
-----------------

Global routing had no overflow in either partition, and detailed routing ended with no violation::

    Total          1198504        353834           29.52%             0 /  0 /  0     (tile)
    Total          1479473        388404           26.25%             0 /  0 /  0     (front end)
    [INFO DRT-0199]   Number of violations = 0.

The whole sign-off runs (``tile-route-1``, ``frontend-route-1``) failed on these items:

=================================  ==========================================  ==========================================
item                               tile                                        front end
=================================  ==========================================  ==========================================
setup, func, SS                    met (+10.7 ps)                              -8.2 ps, 8 endpoints
hold, FF                           -2.4 ps, 2 scan hops                        -13.0 ps, 11 endpoints, from ``scan_in[6]``
slew                               33 pins over 320 ps on one net              19 pins over 320 ps
port buffers                       ``scan_out[0]``                             ``scan_in[5:6]``, four ``scan_out``
unread inputs                      none                                        25 (reserved detection bits, address)
gate-level bench from all ones     passed                                      every run, a readout beat at 0 ns
mutants                            control bar missed (pending)                passed
=================================  ==========================================  ==========================================

Everything else passed, including DRC, LVS, equivalence, crossings, power and IR drop.

Causes and fixes
----------------

* The slew misses sit on nets that repair sized on global-route estimates, such as a BUFx10 driving 40 loads
  across the tile. Sign-off's extraction sees them, and so does the ECO, which extracts the routed wires with the
  PDK's rules before it repairs. The ECO's worst hold slack, -2.36 ps, equalled sign-off's.
* The scan stitch connects the chains to their ports after the flow has buffered the ports, so a chain's first
  or last flop sat on a port. The ECO gives every such port its own buffer.
* The front end ignores bits 15 and 61:40 of the detection word and the two low address bits. They are listed as
  unread inputs in its sign-off configuration.
* The bench judged outputs from the first link clock edge. From an all-ones start at gate level, a readout beat
  was offered at 0 ns, before the first reset. The bench now judges outputs only once the power-on reset has been
  applied, and a rebuilt gate-level run of the front end from all ones passes the edges and workload runs.

ECO runs
--------

``tile-eco-1`` kept the wires of unchanged nets and routed only the nets of new and moved cells. Because the
incremental global route gives each net a guide, the detailed router took all nets as its own, and its copies
shorted against the wires that stayed::

    Completing 100% with 1023177 violations.
    make[1]: *** [/opt/orfs/flow/Makefile:839: run] Error 139

The ECO now takes all signal wires off and routes the block again from the new guides. This costs a full
detailed route (about 25 minutes for the tile on four threads) but keeps the repair and the routing in one
scripted stage.

After the ECO
-------------

``tile-eco-2`` passed all checks but the control mutant bar, which is in the pending list. ``frontend-eco-3``
left one hold endpoint 0.185 ps short at FF, because the new routing moved the wires that the repair had been
judged on. A second stage swapped the cells on such paths to RVT, whose outline and pins are the same as those of
the LVT cell. This mended hold in the database, but the GDS streamed from it lacked nine wire pieces at flops that
the database held::

    fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 4.437 um, ...

The swap stage was dropped. The ECO now repairs hold with 3 ps more than the flow's margin, and
``frontend-eco-4`` met hold everywhere. However, 14 endpoints from ``rst_n`` into configuration registers came
out 5.8 ps short of setup. They are in the pending list for the next ECO round.

=====================  ===============  ===============
figure                 tile-eco-2       frontend-eco-4
=====================  ===============  ===============
setup WNS, func SS     +14.7 ps         -5.8 ps
hold WNS, FF           +2.7 ps          met
hold buffers in ECO    38               1,642
router violations      0                0
DRC, LVS               clean            clean
=====================  ===============  ===============

Second ECO pass
---------------

Both partitions were repaired again from their routed databases by the same scripted ECO. It now repairs setup
with 15 ps in hand and hold with 3 ps more than the flow's margin. The setup margin allows for the reroute, because
``frontend-eco-4`` met setup by 1.3 ps before its reroute and missed it by 5.8 ps after. The RTL and the flow up to
routing are as before, so ``make`` builds these databases from the committed sources.

``frontend-eco-5`` repaired 44 setup endpoints to +15.6 ps and 1,602 hold endpoints with 1,642 buffers before the
reroute, and its whole sign-off run passed. ``tile-eco-3`` repaired hold with 164 buffers, and its whole run passed
all checks but the control mutant bar.

=====================  ===============  ===============
figure                 tile-eco-3       frontend-eco-5
=====================  ===============  ===============
verdict                OPEN (mutants)   PASS
setup WNS, func SS     +21.0 ps         +15.9 ps
hold WNS, all modes    +3.8 ps (FF)     +3.9 ps (FF)
utilization, routed    57.1%            72.6%
static IR drop         0.33%            0.11%
router violations      0                0
DRC, LVS               clean            clean
=====================  ===============  ===============

The tile's control mutants stay at 13 of 20 caught (one more proved equivalent, one set aside), against a bar of
14. The survivors from the run's list are given below, each with the reason that the ports do not show it.

* With ``valid_t0`` stuck at 1 in ``clear_t0``, the tile clears the row of its last command whenever it is idle
  after a clear. The issue register holds ``OP_CLEAR`` only between a clear and the next command, and that row was
  just cleared. Sweeps and updates replace the operation before they reach the tile.
* With ``write_t3`` stuck at 1 in one slice, or ``read_t1`` stuck at 1 in two slices, the slice writes its last
  written row again with the same data, or reads a row that nothing uses. The write-hold and forwarding
  registers load the same values.
* Inverting or forcing the macro selection ``tap_bin[tap][5:3] == macro``, or forcing ``access_read``, changes
  which macros are enabled for a read, but not the data that the kernel writes back.
* With ``rst_n`` stuck at 1 for ``write_t2`` in one slice, the write enable starts unknown. The core reset holds
  for eight edges, which flush it, and the grid is undefined until software clears it.

This reasoning is not a proof, and the bench has no test that tells any of them apart at the ports.

A later tile mutant run (``signoff run signoff/oga_tile.toml --only mutants``, 5 min 51 s at two jobs) drew the
same 20 and gave the same counts: 30 of 30 in all logic, 18 of 20 control mutants with the access bench and 13 of
20 with the main bench alone. We then ran the seven mutants that the main bench misses through 252 more runs of
the main bench each. These were random seeds 3 to 10, and every other test from random start states
(``+verilator+rand+reset+2``) under several simulator seeds. No mutant made a run fail that passes without it.
One run fails without any mutant, as described below.

Sign-off's own proofs show 106 (``write_t2`` without its reset) and 111 (``read_t1`` stuck at 1 in slice 5) to
differ at the tile's pins under inputs that the top never gives the tile (a reset of one edge, back-to-back
reads). They cannot be proved equivalent at the tile level. Counting macro accesses is what catches them, and
only the access bench can do that without reaching into the design. The control bar of a release run (main bench
alone) therefore stays at 13 of 20 against 14.

One of those runs failed without any mutant. With ``+verilator+rand+reset+2 +verilator+seed+4``,
``+test=random +seed=1`` (and ``+seed=4``) shows a readout beat with no frame expected at 745 ns. With random
start states, the PLL lock and the software core reset can start low. In that case the reset request is low from
time 0 and never falls, and the simulator's asynchronous clears see no edge. The core then starts without a reset.
Hardware clears on the level. The functional ECO's mutant run met the same start on the patched netlist
(``+test=reset_lengths``, simulator seed 23), where Yosys's new net order gave other random values. A sweep of
simulator seeds 1 to 40 on ``resets`` and ``reset_lengths`` found 3 to 4 failing seeds each on the frozen and the
patched RTL and netlist, and in 27 to 30 of the 40 seeds the reset request never fell.

The bench's power-on now holds ``test_mode`` for the first nanosecond of the reset. The PLL lock and the software
reset are then masked and every synchronizer is bypassed, so the fall of ``rst_n`` and ``presetn`` is an edge at
every asynchronous clear whatever the start state. ``test_mode`` falls again while both resets are low, so the
reset's length is unchanged. All 320 runs of that sweep pass with it (four benches, two tests, 40 seeds), as do
the bench's twelve runs on the frozen RTL and the patched RTL and netlist. A tile mutant run with this bench
(``--only mutants``, 297 s at three jobs) gave the same counts as before: 13 of 20 control mutants by the main
bench alone, 18 of 20 with the access bench, and 106 and 111 surviving.
