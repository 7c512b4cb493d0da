export DESIGN_NAME = oga_frontend
include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export SDC_FILE = $(ROOT_DIR)/constraints/oga_frontend/flow.sdc

# The width fills the top's west column beside the tiles with a channel of at most 12 um, and the height then
# gives the core for 60% utilization.
export DIE_AREA = 0 0 133.488 89.37
export CORE_AREA = 1.08 1.08 132.408 88.29

export PLACE_DENSITY = 0.68
export SCAN_CHAINS = 7
export SCAN_REORDER = 1
export TARGET_UTILIZATION = 60

# The ECO's third and fourth rounds first take setup paths off their high-fanout buffers and split nets over
# their slew limit, on the extracted wires (flow/eco_structural.tcl). frontend-eco-11 ended two rounds at -20.0 ps
# of setup and 24 slew misses that the repair, costing its changes without wires, had not removed. The third
# round's reroute then took another select net of the nearest-hit table (net3541, 111 loads) from 279.6 ps to
# 362.2 ps, so the fourth also splits every net with a load over 230 ps, 72% of the library's 320 ps limit.
export ECO_STRUCTURAL = 3 4
export ECO_STRUCTURAL_SLEW = 4=230
