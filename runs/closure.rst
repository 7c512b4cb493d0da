Closure of the first full pass
==============================

We took the open items of ``tile-eco-3``, ``frontend-eco-5`` and ``top-eco-5`` one class at a time, each at its
cause. Every figure below names the run or the probe that made it.

Partition views
---------------

Flat timing found hold misses of -25.0 ps (func) and -35.0 ps (shift) at FF from ``detection_data`` into the front
end's input queue, which the top's own sign-off passed. We timed the front end alone at FF, in the session that
writes its view, on the path to ``u_queue.g_entry[0].stored[20]``::

    12.4   12.4 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
     0.0   12.4 ^ clkbuf_1_1__f_clk/A (BUFx24_ASAP7_75t_L)
    ...
          135.8 ^ u_queue.g_entry[0].stored[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Every wire had a delay of 0.0. ``extract_parasitics`` fills the database but does not annotate the timer, so the
views were written with pin capacitances only. The clock reached the queue at 135.8 ps in the view session and
about 170 ps after the partition pin in flat timing. The views now take their wires from a SPEF that the same
session writes and reads back, with the via resistance that flat timing and sign-off use (``flow/via_resistance.tcl``,
now shared by the views, the ECO and flat timing). The ECO had also extracted without via resistance.

==========================================  ==============  ==============
front end at FF, view figure                before          after
==========================================  ==============  ==============
``clk`` pin capacitance                     5.45 fF         11.21 fF
``detection_data[21]`` capacitance          0.577 fF        0.711 fF
``detection_data[21]`` hold, fall           75.5 ps         110.5 ps
queue flop clock arrival in the session     135.8 ps        173.1 ps
tile ``clk`` pin capacitance                5.45 fF         13.57 fF
tile ``command_valid`` hold, fall           71.0 ps         100.2 ps
==========================================  ==============  ==============

The 35 ps added to the front end's hold requirement matches the gap between the top's sign-off and flat timing.
Flat timing now also times the top with the partitions as views, and sets the worst partition pins side by side
(``tests/flat_sta``, ``boundary_<corner>.txt``).

ECO rounds
----------

``top-eco-5`` repaired on one set of wires and then routed every signal wire again, which left a hold miss of
-3.3 ps and five slews over the limit that its repair had not seen. We first tried to keep the wires of the nets
that a round did not change, on the tile's routed database (``tile-ecotest``). The round changed 333 nets, but the
router takes every net that has a guide as its own, and the incremental global route gives every net one::

    Completing 30% with 412046 violations.
    Error: checkConnectivity break, net scan_enable
    Segmentation fault

The ECO now works in rounds: each round repairs on the extraction of what the last one routed, then routes the
block again, until the extraction shows nothing to repair or two rounds have run. Unchanged cells are locked
during legalization, so only new and resized cells move. Each round is written to ``eco_rounds.txt`` in the
level's reports. In ``top-eco-8`` the top's rounds seemed to converge in its own timing, which read its port
paths from the wrong register (see below):

============================  ==========  ==========  ======  ==============
top-eco-8, flow constraints   setup (ps)  hold (ps)   slews   nets changed
============================  ==========  ==========  ======  ==============
as routed                     +30.5       -13.9       1       3,969
after round 1                 -15.9       -7.8        0       391
after round 2                 +9.6        +9.6        0       -
============================  ==========  ==========  ======  ==============

In ``top-eco-7`` both rounds routed in one session, and in ``top-eco-8`` each round had a session of its own. The
router reported no violation at the end of any round, but sign-off's routing check found 12,685 markers in
``top-eco-8`` (10,269 minimum-area on M2, corner spacing on M2 to M5), 7,819 of them in the east column where the
hold buffers went, and the GDS lacks five database wires::

    fail rules/Min_Area/M2: 10269 in .../routing/violations.txt
    fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS

``top-eco-5`` routed its single round clean. The cause is in the session that closed the rounds: it read the
last round's routed database, extracted it to decide whether to stop, and then filled it and wrote it as the fill
stage. ``extract_parasitics`` drops the router's patches (sign-off's own notes on the routing check say so), and the
minimum-area and corner-spacing markers are where patches had been. ``top-eco-5`` had extracted its database
before it routed, and wrote it right after the route and fill. We ran sign-off's routing check alone on
``eco_round2.odb`` of ``top-eco-8``, which the router wrote before anything extracted it, in place of the final
database (a copy of the configuration, ``--only routing``): it passed, with no marker. Now each round fills and
writes its database before anything extracts it, and the closing session takes that filled copy
(``flow/eco.tcl``). The functional ECO wrote its database after extracting it too, and now writes it before.

The ECO's own timing had also read the wrong figures on the top's port paths. ``top-eco-8``'s last round read
+9.6 ps on ``detection_valid`` against the flow constraints, and sign-off -21.8 ps. The port budgets count from
the register whose clock arrival is nearest the mean, which the SDC picks once, as it is read. The ECO read its
SDC before its extracted wires, so it picked a register without wire delay. We timed the ``top-eco-8`` database at
SS and FF with the flow constraints and the ECO's own extraction, in both orders:

=====================================  ==========================================  ===============
order                                  reference register                          setup (ps)
=====================================  ==========================================  ===============
SDC read before the wires (the ECO)    ``u_readout_merge.beats_loaded[0]``         +9.6
SDC read after the wires (sign-off)    ``u_readout_merge.u_fifo.g_entry[4]...``    -21.1
=====================================  ==========================================  ===============

The func constraints at SS alone, as sign-off reads them, gave -21.8 ps with either extraction. The ECO now reads
its SDC after the wires.

Rounds after these fixes
~~~~~~~~~~~~~~~~~~~~~~~~

``top-eco-9`` (commit 7700cf9) ran the fixed ECO on the views of the time, and ``top-eco-10`` (commit b929a49, up
to three rounds) on the views of ``frontend-eco-6``. The rounds, against the flow constraints, in ps:

==========================  ==========  ==========  ==========  ==========
after                       top-eco-9   (hold)      top-eco-10  (hold)
==========================  ==========  ==========  ==========  ==========
as routed                   +6.3        -13.9       -3.5        -13.9
round 1                     -12.4       -11.0       -20.3       -11.0
round 2                     -34.0       +9.7        -31.8       +10.9
round 3                     -           -           -8.6        +12.1
==========================  ==========  ==========  ==========  ==========

Sign-off's routing, DRC and LVS pass on both, so the pending rows for them go. Setup still moved after each
reroute. After round 2 of either run, the worst path ran from ``u_readout_merge.read_valid[2]`` to the enable of
``g_tile_gate[2]``'s clock gate through five hold buffers of 29 to 60 ps each at SS. The trunk is shared with
the tile's activity timer, whose flops are clocked late and missed hold by 11 ps at FF. Hold repair puts a
buffer midway between driver and load, costed with no wire on the new net, and kept the 15 ps setup margin in
its own estimate. The ECO now repairs setup first and then hold with its own setup margin
(``ECO_HOLD_SETUP_MARGIN``, 45 ps at the top). In ``top-eco-10`` that setting was in force for round 3 only, and
round 3 placed its 82 hold buffers elsewhere: the gate path did not come back.

Round 3 of ``top-eco-10`` ran twice. Its first session stopped after routing (``wrong # args`` at the write of
its database), because ``flow/eco.tcl`` was edited while it ran and Tcl reads a script as it goes. It was run
again from ``eco_round2.odb`` with the edited script, followed by the closing session and the flow's final
report and GDS. ``eco_rounds.txt`` therefore lists round 2 twice. A clean ``make top-eco`` applies the hold
setup margin in every round, which no run has done yet.

The worst setup path that is left is ``detection_valid`` into the front end (-8.7 ps at SS in sign-off). The port
buffer, one hold buffer and the AND3 that qualifies the valid take about 60 ps from the pin, and the front end's
view asks for about 98 ps of setup at its pin. The hold buffer is for the test modes, where the link counts from
``ref_clk``'s mean and the ECO's hold margin of 14 ps binds (13.8 ps after repair). The repairs of rounds 2
and 3 of ``top-eco-10`` stopped at -8.2 and -8.3 ps, with ``makeBufferedNet failed for driver input666/Y``.

Scan ports and chain tails
--------------------------

All 32 scan pins had stood on the north edge of the west column, and the top's flops headed the chains, so
``scan_in[1]`` crossed the die to a readout slot flop (-35.4 ps at SS in the functional mode, 408 ps of slew). The
chains' pins now sit beside the partitions that they serve, the top's flops follow each partition chain's end,
nearest tail first, and each partition's tail net is renamed once the port leaves it (an independent review found
that the kept name shorted the chain in every written netlist). In the functional mode the scan inputs are held
low and the outputs are false paths. The test modes time them at half the 10 ns test period. Chains are 1,716 to
1,748 flops long, and the scan shift simulation passes through all 16 of the top's chains in 1,876 cycles
(``top-eco-8``).

With every partition scan input on its own top port, the equivalence and RTL checks pass at the top, so the two
``tool:`` rows for the rewired inputs are gone. The functional mode's setup miss on ``scan_in[1]`` is gone too.

Port registers
--------------

After the tree, every port register further than 20 ps from its clock's mean arrival gets a buffer step
(``flow/cts_port_registers.tcl``): a late group a buffer of its own one level up the tree, an early group one
below its leaf. In ``top-cts-7`` it found 3 late groups (worst 80.6 ps at the estimate before legalization) and
added 3 buffers. After legalization the port registers lay between -19.0 and +27.2 ps of the mean at FF, and
sign-off's clocks check passes in ``top-eco-8`` (port-register skew had been 84.8 ps against 45.45 ps).

Views against flat timing
-------------------------

Flat timing (``tests/flat_sta``), in ps:

================================  ===============  ===============  ===============
figure                            top-eco-5        top-eco-8        top-eco-10
================================  ===============  ===============  ===============
func SS setup                     -136.2           -42.4            -29.2
func FF hold                      -25.0            -6.7             +2.2
shift and capture FF hold         -35.0            -6.7             +2.2
================================  ===============  ===============  ===============

The worst partition pins by the views' own hold slack, set against flat timing (``boundary_fast.txt``), on
``top-eco-8``:

===================================  ==========  ==========  ==========  ==========
pin at FF                            view setup  flat setup  view hold   flat hold
===================================  ==========  ==========  ==========  ==========
``u_frontend/config_rdata[21]``      766.9       779.7       15.0        -5.7
``u_frontend/command_range_weight``  754.3       765.8       15.3        -6.7
``u_frontend/config_rdata[0]``       767.9       780.4       15.5        -5.4
===================================  ==========  ==========  ==========  ==========

Inputs now agree within about 10 ps. The front end's outputs read about 20 ps better in hold in the views
than in flat timing. We wrote the front end's FF view again from ``frontend-eco-5`` with one change at a time and
read the clock-to-output of ``command_range_weight[12]`` at its smallest load (1.44 fF), in ps:

==================================================  ===========  ===========
FF view of the front end                            rise         fall
==================================================  ===========  ===========
as written for ``top-eco-8``                        220.8        220.8
without the SDC's 10 fF output load                 207.9        208.8
also without the SDC's derates                      207.9        208.8
the front end alone, min path (early derate)        184.1        -
the front end alone, max path (late derate)         -            217.4
==================================================  ===========  ===========

``write_timing_model`` counted the SDC's 10 fF output load into every clock-to-output arc, and the views now drop
it as they drop the driving cells. It ignores the derates, and its arcs lie near the late analysis without derate
(fall: 208.8 ps against 217.4 / 1.05 = 207.1 ps), above the early path (rise: 207.9 ps against 184.1 / 0.95 =
193.8 ps). So about 14 ps of hold is still optimistic at the front end's outputs at FF. ``write_timing_model`` has
no option for the early path, so the top's ECO keeps 10 ps of hold margin beyond the flow's 4 ps, and flat timing
is the check.

With the output load dropped (``top-eco-10``, views of ``tile-eco-3`` and ``frontend-eco-6``), the outputs read
within 4 ps of flat timing in setup and 9 to 10 ps better in hold at FF (17 ps at SS), and flat hold passes in
every mode. The
inputs still read better in the views, by about 12 ps at FF and 20 ps at SS in setup, which fits the
partition's own clock and data paths without their 5% derates:

=================================  ==========  ==========  ==========  ==========
pin, ``top-eco-10``                view setup  flat setup  view hold   flat hold
=================================  ==========  ==========  ==========  ==========
FF ``config_rdata[31]`` (output)   768.3       767.0       14.8        6.1
FF ``command_beam_index[15]``      752.5       751.3       15.5        5.2
FF ``detection_valid``             242.1       230.0       23.6        11.3
SS ``detection_valid``             -8.8        -29.2       80.7        63.3
SS ``detection_data[21]``          139.0       118.8       111.9       94.9
=================================  ==========  ==========  ==========  ==========

The flat setup miss is ``detection_valid`` into the clock-gate enables of the front end's queue entries (-29.2 ps,
three endpoints), the path that the top's sign-off misses by -8.7 ps.


Second pass from an empty build folder
--------------------------------------

Every level was built again from the committed sources with an empty build folder. The partitions ran side by
side (the tile on 4 threads, the front end on 8). To save an hour, the top was placed, given its tree and routed
against views of the partitions' routed databases before their ECO (``make top-abstracts
TOP_ABSTRACT_VARIANT=base``), and its ECO ran on the views of the partitions' ECO databases, which ``make signoff``
uses throughout. The front end's views moved by under 1 ps between the two (setup at ``detection_valid``, SS: 69.2
and 70.1 ps).

======================  ==============  ==========  ==========  ===============================================
run                     stage           setup (ps)  hold (ps)   note
======================  ==============  ==========  ==========  ===============================================
``tile-eco-4``          sign-off        +18.3       +5.6        PASS; one ECO round, then clean
``frontend-eco-7``      sign-off        +11.0       +5.4        PASS; two ECO rounds; ``detection_valid`` at 51%
``top-route-11``        route (probe)   +19.6       +0.8        flow constraints, own extraction
``top-eco-11``          ECO, stopped    -17.5       -1.7        after round 1, repaired without ``clk_core``
``top-eco-12``          sign-off        +12.7       +8.0        PASS; one ECO round, then clean
======================  ==============  ==========  ==========  ===============================================

``detection_valid`` into the front end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end's constraints gave ``detection_valid`` 47% of the period outside, for the top's 380 ps budget and
about 45 ps of wire and gate. In the top the valid passes the port buffer and the AND3 that qualifies it (and in
``top-eco-10`` a hold buffer as well), about 60 ps, and flat timing of ``top-eco-10`` found it 29.2 ps late. The
valid now has 51% (463.6 ps), and the front end's own repair shortened its path to the queue-entry clock gates.
Its view asks for 70.1 ps of setup at the pin at SS, against about 98 ps before. The routed top, timed with its
own extraction and the flow constraints (``top-route-11``)::

    380.0 1038.4 v input external delay
     18.4 1064.5 v input666/Y (BUFx6f_ASAP7_75t_SL)
     35.1 1099.6 v _10013_/Y (AND3x4_ASAP7_75t_SL)
      1.0 1100.7 v u_frontend/detection_valid (oga_frontend)
    -69.2 1120.3   library setup time
          19.6     slack (MET)

Clock nets in the ECO's first round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Round 1 of ``top-eco-11`` (stopped in round 2) inserted 1,597 hold buffers and left setup at -17.5 ps on ``detection_valid`` after its
reroute, from a database whose setup was +18.3 ps and whose hold was +0.8 ps. The port-register step of the same
round found no ``clk_core`` register at all. A probe on the routed top showed why: once ``repair_clock_nets`` has
buffered the PLL's output net, the timer no longer propagates ``clk_core`` from the PLL pin, so the worst path to
``u_frontend/detection_valid`` became a ``ref_clk`` path, and every repair after it in round 1 worked with the
test clock alone. This has been so in every top ECO since the clock-net repair came in. The clock-net repair now
runs last in round 1, after the timing repair and the port-register step, and round 2 times its buffers. In
``top-eco-12`` round 1 found 1,563 hold endpoints under the ECO's 14 ps margin, all above 0.8 ps, and inserted
453 buffers within the 45 ps setup margin.

Port registers in the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage holds port registers within 20 ps of the mean on estimated wires, and routing moved
``u_readout_stage.stage[1]`` to 49.1 and 49.4 ps in ``top-eco-9`` and ``top-eco-10``. The ECO now repeats the
tree stage's step on its extracted wires (``ECO_PORT_WINDOW``, 35 ps), in every round but the last, so that the
next round times the step. In ``top-eco-12`` the step measured 19.0 ps on the routed top and moved nothing, and
the round after it found nothing to repair, so the step did not run again. Our own timing of the final database
found the worst port register 17.6 ps from the mean, and sign-off's clocks check passes (it had failed at 49.4
ps in ``top-eco-10``). Neither run has yet shown the step moving a register.

Results
~~~~~~~

Every level's whole sign-off run passes on these databases: ``tile-eco-4``, ``frontend-eco-7`` and
``top-eco-12`` (SIGNOFF PASS, each recorded in ``signoff.csv``), and the top's ``levels`` check passes. The scan
shift simulation passes at every level (the top's 16 chains in 1,876 cycles). Flat timing across the levels
(``tests/flat_sta``) still fails by small margins:

=====================================  ==========  ==========  ==========  ==========
pin, ``top-eco-12``                    view setup  flat setup  view hold   flat hold
=====================================  ==========  ==========  ==========  ==========
SS ``u_frontend/detection_valid``      13.1        -6.5        75.3        58.8
SS ``u_frontend/detection_data[11]``   111.6       90.9        139.6       121.2
SS ``u_frontend/config_rdata[9]``      662.5       658.5       63.7        46.8
=====================================  ==========  ==========  ==========  ==========

Setup misses by 6.5 ps at SS at one queue-entry clock-gate enable, from ``detection_valid``, the 19.6 ps by
which the view reads the input better than flat timing. Hold misses by 2.2 ps at FF in every mode, from the front
end's ``logodds_min`` and ``logodds_max`` registers into the distribution registers, and by 2.1 ps in the test
modes from ``detection_valid`` into the queue's write pointer. Both are within the views' known optimism (see
Views against flat timing), which the top's ECO margins do not yet cover.

Views with the partitions' derates
----------------------------------

On ``top-eco-12`` the top's sign-off passed while flat timing missed by 6.5 ps in setup and 2.2 ps in hold. We
wrote the front end's views again with and without its constraints' derates, and the two files were the same:
``write_timing_model`` leaves the derates out. The top puts its own 5% on a view's delay arcs, which covers the
partition's launch path, but not on its setup and hold checks, so every check at a partition input lacked the
partition's own variation. The front end alone, with its derates, needs 98 ps of setup at ``detection_valid`` at
SS, and its view gave 70 ps.

The clock-to-output arcs had a second fault. The model's table counts the whole net, including the pin's own
capacitance, and the top adds that capacitance again, and the model follows the latest path of each output, not
the earliest. For ``detection_ready`` at FF the earliest arrival is 63 ps before the latest, and the view gave
the top the latest for hold.

The view step now times the partition twice in its session, with the derates and with none
(``unset_timing_derate``), and moves the view pin by pin (``flow/view_ocv.tcl``):

* an input's setup and hold checks grow by the slack that the derates take there, less what they take through
  the input's own arrival, which the top derates itself
* an output gets a late and an early clock-to-output arc, each shifted so that the top's derate gives the
  partition's own derated latest or earliest arrival with no outside load, at the pin's own capacitance. The
  timer keeps only the first of two plain arcs between the same pins, so the two carry the complementary
  conditions ``clk`` and ``!clk``, and with no case analysis on the clock pin both stay active.

The largest moves were 21 ps of setup at the front end's inputs (``rst_n``, SS) and 25 ps at the tile's
(``chain_in_data[207]``, SS), and 12 to 23 ps of hold. Views of ``tile-eco-4`` and ``frontend-eco-7`` against flat
timing on ``top-eco-12``, in ps:

===========================================  ===========  ===========  ===========
pin, check                                   old view     new view     flat
===========================================  ===========  ===========  ===========
FF ``command_valid[3]``, hold                11.2         2.9          4.5
FF ``command_range_weight[8]``, hold         12.1         1.2          2.2
FF ``constant_logodds_max[6]``, hold         13.4         4.2          -2.2
FF ``detection_valid``, hold                 17.7         6.5          7.1
FF ``detection_ready``, hold                 182.8        119.0        119.4
FF ``detection_data[11]``, hold              44.7         33.3         34.6
SS ``detection_valid``, setup                13.1         -2.5         -6.5
SS ``detection_data[11]``, setup             111.6        92.9         90.9
SS ``config_rdata[9]``, hold                 63.7         43.8         46.8
SS ``u_frontend/scan_out[6]``, hold          51.6         31.6         34.5
===========================================  ===========  ===========  ===========

Most pins now read within 3 ps of flat timing, and slightly worse. Two stay better than flat:
``constant_logodds_max[6]`` in hold at FF by 6.4 ps and ``detection_valid`` in setup at SS by 4.0 ps. We have
not traced these two. They are of the size by which the sign-off tool's notes for ASAP7 find a block's inner
hold worse in flat timing than alone (4 to 6 ps).


The top on the new views
~~~~~~~~~~~~~~~~~~~~~~~~

``top-eco-13`` ran the top's ECO again from the routed top of the second pass, on these views. It took all four
sessions (three repair rounds and the last): 476, 158 and 7 hold buffers. Every round after the first found only
``detection_valid``, which it could not repair: setup had no buffering move at the port buffer (RSZ-0075), and
its hold buffers would have cost setup within the 45 ps margin. Sign-off of ``top-eco-13`` passes every check but
slack, which misses at that one pin and stands in the pending list:

::

    fail setup/func/SS: -0.002098 ns (at least 0), detection_valid to u_frontend/detection_valid; 1 of 7394 endpoints miss
    fail hold/shift/FF: -0.00329 ns (at least 0), detection_valid to u_frontend/detection_valid; 1 of 7342 endpoints miss
    fail hold/capture/FF: -0.00329 ns (at least 0), detection_valid to u_frontend/detection_valid; 1 of 7342 endpoints miss
    SIGNOFF OPEN oga_top (not signed off): 28 passed; open: slack

Flat timing (``tests/flat_sta``), in ps:

===============================================  ===========  ===========
figure                                           top-eco-12   top-eco-13
===============================================  ===========  ===========
func SS setup, worst                             -6.5         -13.5
func SS setup, ``detection_valid``               -6.5         -5.6
func FF hold                                     -2.2         +5.4
shift and capture FF hold (``detection_valid``)  -2.1         -3.5
top's own sign-off, setup and hold               +12.7, +8.0  -2.1, -3.3
===============================================  ===========  ===========

The hold misses from the front end's configuration registers into the distribution registers are gone, since
the top now repairs them against views that show them. The views now agree with flat timing at the worst pins
within 2 to 4 ps (``boundary_slow.txt``, ``boundary_fast.txt``).

A new flat miss of -13.5 ps at SS is in the tile, from ``u_distribution.tile_command_range[2]`` into
``u_tile3/range_t0[2]``, where the top's sign-off reads +102.3 ps. The placement buffer ``place1920`` (BUFx5)
drives that bit to all four tiles over 95.5 fF, and the slew at ``u_tile3``'s pin is 746 ps. The tile's first
cell inside, a hold buffer, then takes 132.6 ps where its view assumed a sharp edge. The views' checks are
scalars, written with no driving cell, and the views set no maximum transition on their inputs, so neither the
top's repair nor sign-off's slew check sees that pin::

    213.1   71.5  991.7 ^ place1920/Y (BUFx5_ASAP7_75t_L)
    745.6  245.3 1237.0 ^ u_tile3/command_range[2] (oga_tile)
     57.8 1339.2   library setup time
          102.3   slack (MET)


Functional ECO
~~~~~~~~~~~~~~

The patch in ``eco/`` qualifies ``readout_last`` with the readout port's reset stage, as ``readout_valid``
already is. ``make top-eco-functional`` made it on ``top-eco-13``'s database in 21 minutes on eight threads
(``top-eco-functional``). The script finds the merge's last flag, the stage net and ``readout_valid``'s gate by
function, adds one new AND2x2 (``eco_readout_last_gate``) beside the flag's driver at (410.99, 99.36) um, and
reroutes the three nets whose pins changed. The top holds no spare cells, so the gate is new. Detailed routing
ended its third iteration with no violation, and the antenna check found none. The port paths before and after, in
ps (ECO's own timing, required, arrival, slack)::

    readout_last (output)                1143.24  938.76  204.48 (MET)    before, setup
    readout_last (output)                1141.39  990.55  150.84 (MET)    after, setup
    readout_last (output)                 369.43  431.31   61.88 (MET)    before, hold
    readout_last (output)                 368.60  443.91   75.31 (MET)    after, hold

Its sign-off (``signoff/oga_top_eco.toml``) ends OPEN with 30 checks passed. The frozen check, equivalence
against the patched RTL's netlist, the ECO bench, the fault that plants the unqualified flag, DRC and LVS pass.
Slack is open on ``detection_valid`` alone (setup -2.2 ps at SS, hold -3.1 ps at FF in the test modes), which the
ECO inherits from ``top-eco-13``. The ECO bench (``tests/eco/run.sh``) passes on the patched RTL.

The front end's budgets for the valid, and input transitions in the views
-------------------------------------------------------------------------

Budgets
~~~~~~~

A probe on ``frontend-eco-7`` corrected a figure of the section What is left below: at its 51% budget the front
end alone kept 21.7 ps of setup at SS on ``detection_valid``, not 67 ps, and ``top-eco-13`` delivered the valid at
53.6% of the period. The queue-entry clock gates that the valid enables sit at the root of the front end's tree,
at about 185 ps against a mean register arrival of about 320 ps, the point that the budgets count from, so the
valid has the least time of any input. The front end's constraints now give it 55% of the period at most and
-20 ps at least in every mode (``constraints/oga_frontend/ports.sdc``, and the same budget in the front end's
sign-off configuration). Its ECO then shortens the path to the clock gates and delays the one to the write
pointer, inside the partition.

``frontend-eco-8`` ran the front end's ECO on the new budgets (``make frontend-eco``, eight threads, 62 minutes).
Round 1 took setup from -25.3 ps to +16.2 ps with 73 resizes, nearly all threshold-voltage swaps, and inserted 697
hold buffers (1,614 nets changed). Round 2 found setup +18.2 ps and hold +4.8 ps and nothing to repair, so round
1's fill stands. Its whole sign-off run ends SIGNOFF PASS (27 checks, recorded in ``signoff.csv``, die
11,929.8 um2). The front end's views of the valid, in ps:

==========================================  ===================  ===================
view check at ``detection_valid``           ``frontend-eco-7``   ``frontend-eco-8``
==========================================  ===================  ===================
SS setup (sharp edge)                       79.2                 42.4
SS hold                                     177.1                154.4
FF hold                                     126.8                114.8
==========================================  ===================  ===================

Input transitions
~~~~~~~~~~~~~~~~~

The views now give each data input ``max_transition`` 320 ps, the cells' own limit, and time its setup check as
a table over the transition at the pin (0 to 320 ps), measured with and without the partition's derates as the
other checks are (``flow/view_ocv.tcl``). Hold stays a scalar at a sharp edge, where it is least. A probe of these
views on ``top-eco-13`` (before ``frontend-eco-8``):

==========================================  ==========  ==========  ==========
SS setup, ps                                old views   new views   flat
==========================================  ==========  ==========  ==========
``u_tile3/command_range[2]``                +102.3      -19.7       -13.5
``u_frontend/detection_valid``              -2.1        -9.9        -5.6
==========================================  ==========  ==========  ==========

The same probe found 93 partition input pins above 320 ps of slew at SS, up to 757 ps, on the distribution nets
of ``read_row`` and ``command_*``. Neither the top's repair nor its sign-off had seen them, since the old views set
no limit there.

The top on both
~~~~~~~~~~~~~~~

``top-abstracts-14`` wrote the views of ``tile-eco-4`` and ``frontend-eco-8``, and ``top-eco-14`` ran the top's
ECO on them from the routed top of ``top-eco-13``'s pass (three rounds, 67 minutes on eight threads):

==========  ==========================  ==============  ==============
round       slew repair                 hold buffers    nets changed
==========  ==========================  ==============  ==============
1           114 buffers on 65 nets      475             3,582
2           43 buffers                  212             -
3           8 buffers                   49              113
==========  ==========================  ==============  ==============

Its final timing reads setup +20.8 ps and hold +11.3 ps. Flat timing of ``top-eco-14`` (``flat-sta-14``) passes
in every mode at both corners: func setup +20.7 ps and hold +15.4 ps at SS, hold +4.8 ps at FF in func, shift and
capture. View against flat timing at the valid, in ps:

==========================================  ==========  ==========
``u_frontend/detection_valid``              view        flat
==========================================  ==========  ==========
SS setup                                    32.1        35.5
FF hold                                     19.6        18.8
==========================================  ==========  ==========

The views come within about 1 to 6 ps of flat timing at the worst pins. ``top-eco-functional-14`` made the
functional ECO on ``top-eco-14``. Both sign-offs of that session were cut off with the session; the clean-checkout
run of ``make signoff`` (section The clean-checkout run) signs these databases off again from empty.

Front-end mutants
-----------------

A continuous-integration run of commit d2edf19 failed the front end's mutant check: 25 of 30 caught in the draw
over all logic, against the bar of 26, with the control draw at 20 of 20. The sources had not changed since a run
that passed, and the draw comes from the sources. We have not shown the cause. A mutant whose proof finishes is
replaced by another draw, and one whose proof is still undecided at the time limit counts as a survivor, so the
count can move with the proofs' speed on a busy machine; the survivors' proof logs of the failing run were empty. The five survivors were:

* ``u_direction.g_group[3].active_entry[87]`` stuck at 1, which is bit 3 of beam 27's committed sine.
* ``frame_active = !awake`` inverted, which keeps the top's front-end root clock gate open.
* A constant bit inverted in the first 3:2 compressor of the Doppler gate's projection (``level_one[0]``, bit 0).
* ``level_one[2]`` bit 1 stuck at 1 in the same tree, which adds 4 to the projection.
* ``write_index[0]`` forced in the compare of weight entry 11, so that a write to entry 10 also lands in entry 11.

The edges test now adds one frame with a new sensor set (``tb/oga_tb_env_pkg.sv``, ``test_edges``). Ego motion
of speed 1 and yaw rate 4096 gives vx = 1 and vy = 256, so a change of 8 in a sine moves that beam's prediction
by one. Beam 64 is given cos 2047 and sin 0, a projection one below a whole step of 2048, and beam 27 keeps its
sine with bit 3 clear. Both get detections at both window edges and one beyond each. Weight entries 11, 10 and 9
are rewritten in falling order with new values, and one detection uses each. The edges run grew from 11 to 13 us
of simulated time.

==========================================  ==========================  ==========================
front-end mutants (``--only mutants``)      before                      after
==========================================  ==========================  ==========================
all logic                                   25 of 30                    29 of 30
control                                     20 of 20                    20 of 20
run time at two jobs                        1,131 s                     843 s
==========================================  ==========================  ==========================

Single-mutant runs of the edges test on the tool's mutated netlist fail for the sine, projection and weight
mutants and pass without a mutant. The compressor's bit 0 is bit 0 of the projection, and both window
comparisons change only at multiples of 2048, so that mutant cannot change a decision: a copy of the gate's
arithmetic in Python found no difference over 194,000 random and edge cases, and in the second run the tool's
own proof finished and replaced it. ``frame_active`` stays a survivor. Its only effect at the ports is one more
cycle before the first detection is accepted after a reset, which the interface does not state. The bench,
coverage and lock checks of all three levels pass with the new test (34.9 s of bench runs at the top, against the
40 s that sign-off allows). The continuous-integration run of commit 584aa31 (``.ci/run`` on a clean
clone, 17 passed, 0 failed) then passed the mutant checks of all three levels, the front end at 28 of 30 with
the compressor's proof undecided again. Gate-level simulation has not yet run with the new test.

The clean-checkout run
----------------------

This pass began with an empty build folder, so ``make signoff`` was started from a clean checkout of commit
e977730. The partitions' layouts took three hours on 12 threads, with a continuous-integration run beside them
for part of that time, and detailed routing was most of it. Run one step after another, the top's layout, its
ECO, both top sign-offs and the own checks would have followed for about four hours more, longer than a working
session. ``tests/signoff.sh`` therefore now routes the top against views of the partitions' routed databases
while their ECO runs, and makes the functional ECO beside the top's sign-off (commits f98f941 and a661a8a).
The second pass had already built the top so, and the two sets of views then differed by under 1 ps at the
front end's worst pin (section Second pass from an empty build folder).

Once both layouts had ended, the run was stopped and started again on the new schedule, and make took the
routed partitions as up to date. The new schedule stopped at its first top step, since the early layout named
only the view folder and not the partitions' routed variant, so the top's layout and the steps after it were
started on their own, in the script's order and in the same build folder. The script now names both.

That pass ended with the partition ECOs in their first round and the top in detailed routing, and every step
that was running stopped with it. The next pass found the build folder as it was left and started ``make
signoff`` again in it at commit 5424a4e, whose changes since e977730 are the bench's edges test, the script's
schedule and the records. Make took both layouts and the views of the routed partitions as up to date, the top's
detailed routing and the partition ECOs started again from their saved inputs, and nothing else ran beside the
run. The top's finish stage, which needs the partitions' ECO GDS for its merge, was started early by hand and
stopped there, and the script's own step then finished it.

====================================  ==============================================================
step                                  result (second pass of the run)
====================================  ==============================================================
tile layout                           done in 2 h 30 min (first pass)
front-end layout                      done in 2 h 57 min (first pass)
views of the routed partitions        done (first pass)
top layout on the routed views        routed in 68 min, detailed routing from its start
tile ECO (``tile-eco-5``)             round 1: setup +11.2 ps, hold -2.4 ps before repair, 182 hold
                                      buffers, 369 nets changed, detailed routing 2 h. Round 2 found
                                      nothing (+18.9 ps, +5.6 ps). 2 h 13 min in all
tile sign-off                         SIGNOFF PASS, 29 checks passed. Setup +18.3 ps at SS, hold
                                      +5.6 ps at FF, 29 min on four threads
front-end ECO (``frontend-eco-9``)    round 1: setup -10.4 ps, hold -5.1 ps before repair, 633 hold
                                      buffers, 1,306 nets. Round 2: +0.2 ps and +4.5 ps before
                                      repair, 150 hold buffers, 314 nets. Round 3 found nothing
                                      (+18.0 ps, +5.4 ps). 4 h 24 min in all, each round's detailed
                                      routing about 2 h
front-end sign-off                    SIGNOFF FAIL on the record alone, whose power figure came from
                                      the earlier layout of ``frontend-eco-8`` (1.026 mW against
                                      1.002 mW, 2% allowed). Setup +18.0 ps at SS, hold +5.4 ps at
                                      FF, 31 min on eight threads. Run again with ``--record`` on
                                      the same database: SIGNOFF PASS, 27 checks passed, the front
                                      end's figures renewed in the record
top ECO (``top-eco-15``)              round 1: setup +43.8 ps, hold -25.4 ps before repair
                                      (``scan_in[4]`` into the front end), 3,831 nets changed. Hold
                                      repair stopped at -15.4 ps on the front end's
                                      ``detection_valid`` (RSZ-0064). Round 2 on the routed wires:
                                      +33.3 ps and -15.7 ps at the valid before repair, 107 hold
                                      buffers, the valid not repaired (RSZ-0064), 218 nets changed.
                                      In detailed routing when this pass ended
====================================  ==============================================================

.. image:: images/oga_frontend_route.png
   :width: 400

The front end after ``frontend-eco-9``, routed on M1 to M6. Its command and constant ports to the tiles are on
the east edge and its scan pins on the north edge.

The tile's ECO and sign-off give the figures of ``tile-eco-4`` to the tenth of a picosecond, from the same flow
at the same thread count. Each ECO round routes the whole partition again from new guides (section ECO
rounds), so a round costs as much as the first detailed route, and the front end's two rounds were most of the
second pass. The top's own sign-off, the functional ECO and its sign-off, and the own checks had not run when
this pass ended.

The top's ECO on this run's databases leaves the front end's ``detection_valid`` 15.7 ps short of hold at FF
on the routed wires of round 1, where ``top-eco-14`` had met it flat with 18.8 ps to spare. Its hold repair
places buffers only where 45 ps of setup remain (``ECO_HOLD_SETUP_MARGIN``), and in two rounds it placed none
that helped the valid. Both the top's tree and the front end's layout are new in this run. We have not yet read
the valid's setup slack in this run or compared the front end's two views at that pin, so the cause is open.
Round 3 and the top's sign-off will show whether the miss stands. ``tests/signoff.sh --resume`` continues the run in the same build folder and keeps the steps
that passed.

The valid on the clean run's databases
--------------------------------------

Sign-off's slack check on round 1's database of ``top-eco-15`` (``--only slack``) agrees with the ECO's own
timing:

.. code-block:: text

   fail hold/func/FF: -0.007542 ns (at least 0), detection_valid to u_frontend/detection_valid
   fail hold/shift/FF: -0.015887 ns (at least 0), detection_valid to u_frontend/detection_valid
   fail hold/capture/FF: -0.015887 ns (at least 0), detection_valid to u_frontend/detection_valid

The same path has +67.8 ps of setup at SS in the functional mode, so the window at the pin is open and the
repair did not use it. Its hold buffers go only where 45 ps of setup remain (``ECO_HOLD_SETUP_MARGIN``) and aim
14 ps past zero, and a buffer on this path costs about 2.9 times at SS what it gains at FF, so no single step
met both margins and the repair left the pin (RSZ-0064).

The miss itself comes from the tree. The input budget counts from the top's reference register, which sits behind
the readout merge's two clock gates, while the front end's registers hang on its clock pin behind the partition's
own tree. Their arrivals move differently between the corners:

==========================================  ==============  ==============
clock arrival (functional mode)             FF (ps)         SS (ps)
==========================================  ==============  ==============
the top's reference register                353.4           693.1
``u_frontend/clk``                          270.8           377.2
front-end registers (view's tree, min-max)  407 to 450      592 to 648
==========================================  ==============  ==============

At FF the front end's registers are 54 to 97 ps after the top's mean, and at SS 45 to 101 ps before it. The
valid reaches the pin 32 ps after the reference register at FF, about 43 ps ahead of the middle of that range, where
the front end's own sign-off assumes at most 20 ps. Balancing the partition's clock pin at both corners needs a
change to the top's tree, which restarts the top's layout, so it is left open.

The ECO now has a hold ladder for such endpoints (``ECO_HOLD_LADDER``). After the repair, each endpoint still
below zero gets single buffers beside its pin, slowest first, and a buffer that would take the pin's setup below
15 ps is taken out again. A dry run of round 2 on round 1's routed wires (``ECO_STOP_BEFORE_ROUTE``) gave:

.. code-block:: text

   Hold ladder u_frontend/detection_valid: BUFx2_ASAP7_75t_R would take setup 23.9 -> -3.9 ps, hold -0.1 -> 10.6; taken out.
   Hold ladder u_frontend/detection_valid: BUFx2_ASAP7_75t_L would take setup 23.9 -> 8.5 ps, hold -0.1 -> 7.9; taken out.
   Hold ladder u_frontend/detection_valid: eco_hold_ladder_2_18127 BUFx2_ASAP7_75t_SL, setup 23.9 -> 15.7 ps, hold -0.1 -> 6.1.

The first buffer (``BUFx2_ASAP7_75t_R``) had taken the pin from -15.7 ps to -0.1 ps of hold and from +68.6 ps
to +23.9 ps of setup. These figures are the ECO's, with the new buffers' wires not yet routed. The top's ECO of
the clean run was started again with the ladder (``top-eco-16``).

What is left
------------

``detection_valid`` into the front end has been tried six times, each with a different fix in place:

==============  =====================================================  ==============  ==============
run             change                                                 sign-off (ps)   flat (ps)
==============  =====================================================  ==============  ==============
``top-eco-8``   views with their inner wires, ECO in rounds            -21.8           -42.4
``top-eco-9``   ECO reads its SDC after the wires                      -0.2 (own)      not run
``top-eco-10``  views without output load, ``frontend-eco-6``, three   -8.7            -29.2
                rounds
``top-eco-12``  the front end's budget for the valid at 51%, ECO's     +12.7           -6.5
                first round timed with ``clk_core``
``top-eco-13``  views with the partitions' derates, three rounds       -2.1 / -3.3     -5.6 / -3.5
``top-eco-14``  the front end's budgets at 55% and -20 ps              not run         +35.5 / +18.8
                (``frontend-eco-8``), views with input transitions
==============  =====================================================  ==============  ==============

For ``top-eco-13`` and ``top-eco-14`` the figures are setup at SS and hold at FF in the test modes; the flat
figures of ``top-eco-14`` are those at the valid itself (section The front end's budgets for the valid).

The ``top-eco-9`` figure is our own timing of its final database, with the functional constraints at SS and the
ECO's extraction (its sign-off's worst path was a clock-gate path, at -34.0 ps). With views that carry the front
end's derates, the top's sign-off sees what flat timing sees: the valid arrives too late for the queue-entry
clock-gate enables at SS and too early for the queue's write pointer at FF in the test modes. Both ends are inside
the front end. A data delay or a clock shift in the top moves setup at SS and hold at FF in opposite directions,
and the cell delays grow about 1.8 times from FF to SS, so no change in the top meets both. The sixth attempt
changed the front end's own budgets for the valid and ran its ECO again, and flat timing then met the valid with
35.5 ps of setup and 18.8 ps of hold.

The tile's ``command_range[2]`` miss (-13.5 ps flat on ``top-eco-13``) is met once the views limit the input
transitions: round 1 of ``top-eco-14`` repaired those nets' slew with 114 buffers on 65 nets, and flat timing of
``top-eco-14`` meets every path (section The front end's budgets for the valid).
