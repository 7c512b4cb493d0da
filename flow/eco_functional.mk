ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# PATCHED RTL
# This file runs only from a checkout of commit 0187575 (release 1.0), whose Makefile includes it and whose
# rtl/ is still the frozen RTL. The patches in eco/ are applied to a copy, and a patch that does not apply
# cleanly stops the build. The top's copy takes the front end's patches as well, since its bench runs the whole
# design that is handed off.
ECO_RTL = $(ECO_ROOT)/build/eco/rtl
ECO_PATCHES = $(sort $(wildcard $(ECO_ROOT)/eco/*.patch)) $(sort $(wildcard $(ECO_ROOT)/eco/frontend/*.patch))
ECO_RTL_STAMP = $(ECO_RTL)/.patched

.PHONY: eco-rtl eco-synth top-eco-functional

eco-rtl: $(ECO_RTL_STAMP)

$(ECO_RTL_STAMP): $(wildcard $(ECO_ROOT)/rtl/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp $(ECO_ROOT)/rtl/*.sv $(ECO_RTL)/
	for patch in $(ECO_PATCHES); do \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO_RTL) <$$patch || exit 1; \
	done
	touch $@

# SYNTHESIS OF THE PATCHED TOP
# The top's own configuration with its sources taken from the patched copy. The netlist is the reference for
# the ECO's equivalence check: build/eco/results/asap7/oga_top/base/1_2_yosys.v.
ECO_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
ECO_VERILOG_FILES = $(filter-out $(addprefix $(ECO_ROOT)/rtl/,oga_tile%.sv oga_frontend%.sv oga_sram_128x64.sv), \
                      $(sort $(wildcard $(ECO_ROOT)/rtl/*.sv)))
ECO_SYNTH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile SHELL='/bin/bash -o pipefail' \
	DESIGN_CONFIG=$(ECO_ROOT)/flow/oga_top/config.mk \
	WORK_HOME=$(ECO_ROOT)/build/eco \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(ECO_DONT_USE_CELLS)' \
	VERILOG_FILES='$(subst $(ECO_ROOT)/rtl/,$(ECO_RTL)/,$(ECO_VERILOG_FILES))'

ECO_NETLIST = $(ECO_ROOT)/build/eco/results/asap7/oga_top/base/1_2_yosys.v

eco-synth: $(ECO_RTL_STAMP)
	$(ECO_SYNTH_ORFS) clean_synth
	$(ECO_SYNTH_ORFS) $(ECO_NETLIST)

# ECO ON THE ROUTED TOP
# Reads the timing-ECO'd top and writes the fill stage of its own variant, which the flow's final report and GDS
# steps finish, as for the timing ECO. ECO_WORK_HOME points the run at a copy of the top's results.
ECO_WORK_HOME ?= $(ECO_ROOT)/build/oga_top
ECO_SOURCE_VARIANT ?= eco
ECO_VARIANT ?= eco_functional
# The router works over the whole die for three nets, which took over an hour on four threads (top-eco-12), so
# it gets the top's eight.
ECO_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile SHELL='/bin/bash -o pipefail' \
	DESIGN_CONFIG=$(ECO_ROOT)/flow/oga_top/config.mk \
	WORK_HOME=$(ECO_WORK_HOME) \
	NUM_CORES=8 \
	DONT_USE_CELLS='$(ECO_DONT_USE_CELLS)' \
	FLOW_VARIANT=$(ECO_VARIANT)

top-eco-functional:
	mkdir -p $(ECO_WORK_HOME)/results/asap7/oga_top/$(ECO_VARIANT)
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=6_0_eco_functional \
	  ECO_SOURCE=$(ECO_WORK_HOME)/results/asap7/oga_top/$(ECO_SOURCE_VARIANT)/6_final.odb
	$(ECO_TOP_ORFS) do-6_report

# The functional top's GDS holds the front end's functional ECO, so it is merged once that exists. Merged with the
# timing ECO's front end, LVS found the front end not drawn as its views.
ECO_PARTITION_GDS = $(ECO_ROOT)/build/oga_tile/results/asap7/oga_tile/eco/6_final.gds \
	$(ECO_ROOT)/build/oga_frontend/results/asap7/oga_frontend/eco_functional/6_final.gds

.PHONY: top-eco-functional-gds
top-eco-functional-gds:
	for gds in $(ECO_PARTITION_GDS); do [ -s $$gds ] || { echo "missing $$gds"; exit 1; }; done
	$(ECO_TOP_ORFS) ADDITIONAL_GDS='$(ECO_PARTITION_GDS)' do-gds
