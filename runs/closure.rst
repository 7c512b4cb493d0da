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
level's reports.
