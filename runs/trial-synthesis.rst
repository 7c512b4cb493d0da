Trial synthesis of every level
==============================

The first synthesis of each level ran in OpenROAD-flow-scripts with our settings. These are
``CORNER = WC`` and ``SYNTH_ARGS = -noabc``, an empty adder map, LVT first with RVT and SLVT allowed, and
``DFFHQx4`` excluded. Counts are standard cells from each level's ``synth_stat.txt``, at the commit that added
the full-size RTL.

============  ================  ==============  ==================  =====================================
level         plan's estimate   cells           area (um2)          note
============  ================  ==============  ==================  =====================================
oga_tile      20,000            22,162          5,004               8 macros (2,247 um2) included
oga_frontend  22,000            43,495          6,055               11,076 flops
oga_top       10,000            6,641           7,229               partitions and PLL as macros
============  ================  ==============  ==================  =====================================

We kept 64 lanes in the tile. At 64 lanes it came within 11% of its planned 20,000 cells. With 32 lanes the lane
logic would halve and the sweep and clear time would double, and the count would fall well below the plan.

The front end came out at twice the plan's estimate. Its tables hold 9,856 bits, each a scan flop. These are
the staged and active copies of the direction and weight tables, and the nearest-hit table. The staged copies
also keep a write select per entry. The 128-entry direction read and the carry-save compare of the gate add the
rest. Nothing was cut. The locked size limit of 44,000 cells, with its allowance of 1.5 times, covers the
count.

The top has about two thirds of its estimate. Its largest part is the readout FIFO of nine 256-bit entries and its output
register, about 2,560 flops.

The outlines that follow from these areas are in the placement records.
