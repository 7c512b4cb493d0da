FRONTEND_ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# PATCHED FRONT-END RTL
# This file runs only from a checkout of commit 0187575 (release 1.0), whose Makefile includes it and whose
# rtl/ is still the frozen RTL. The front end's patches in eco/frontend go onto their own copy of the RTL, apart
# from the top's copy in build/eco/rtl, so that each ECO is built and signed off against its own change alone.
FRONTEND_ECO_RTL = $(FRONTEND_ECO_ROOT)/build/eco_frontend/rtl
FRONTEND_ECO_PATCHES = $(sort $(wildcard $(FRONTEND_ECO_ROOT)/eco/frontend/*.patch))
FRONTEND_ECO_RTL_STAMP = $(FRONTEND_ECO_RTL)/.patched

.PHONY: frontend-eco-rtl frontend-eco-synth frontend-eco-functional

frontend-eco-rtl: $(FRONTEND_ECO_RTL_STAMP)

$(FRONTEND_ECO_RTL_STAMP): $(wildcard $(FRONTEND_ECO_ROOT)/rtl/*.sv) $(FRONTEND_ECO_PATCHES)
	rm -rf $(FRONTEND_ECO_RTL)
	mkdir -p $(FRONTEND_ECO_RTL)
	cp $(FRONTEND_ECO_ROOT)/rtl/*.sv $(FRONTEND_ECO_RTL)/
	for patch in $(FRONTEND_ECO_PATCHES); do \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(FRONTEND_ECO_RTL) <$$patch || exit 1; \
	done
	touch $@

# SYNTHESIS OF THE PATCHED FRONT END
# The front end's own configuration, with the sources that it names taken from the patched copy. The netlist is
# the reference of the ECO's equivalence check: build/eco_frontend/results/asap7/oga_frontend/base/1_2_yosys.v.
FRONTEND_ECO_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
FRONTEND_ECO_VERILOG_FILES = $(wildcard $(FRONTEND_ECO_RTL)/oga_pkg.sv) \
	$(FRONTEND_ECO_RTL)/oga_clock_gate.sv \
	$(FRONTEND_ECO_RTL)/oga_sram_128x64.sv \
	$(addprefix $(FRONTEND_ECO_RTL)/,$(notdir $(sort $(wildcard $(FRONTEND_ECO_ROOT)/rtl/oga_frontend*.sv))))
FRONTEND_ECO_SYNTH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile SHELL='/bin/bash -o pipefail' \
	DESIGN_CONFIG=$(FRONTEND_ECO_ROOT)/flow/oga_frontend/config.mk \
	WORK_HOME=$(FRONTEND_ECO_ROOT)/build/eco_frontend \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(FRONTEND_ECO_DONT_USE_CELLS)' \
	VERILOG_FILES='$(FRONTEND_ECO_VERILOG_FILES)'

FRONTEND_ECO_NETLIST = $(FRONTEND_ECO_ROOT)/build/eco_frontend/results/asap7/oga_frontend/base/1_2_yosys.v

frontend-eco-synth: $(FRONTEND_ECO_RTL_STAMP)
	$(FRONTEND_ECO_SYNTH_ORFS) clean_synth
	$(FRONTEND_ECO_SYNTH_ORFS) $(FRONTEND_ECO_NETLIST)

# ECO ON THE ROUTED FRONT END
# Reads the timing-ECO'd front end and writes the fill stage of its own variant, which the flow's final report
# and GDS steps finish. FRONTEND_ECO_STOP=legalised writes the database before routing and stops there.
FRONTEND_ECO_WORK_HOME ?= $(FRONTEND_ECO_ROOT)/build/oga_frontend
FRONTEND_ECO_SOURCE_VARIANT ?= eco
FRONTEND_ECO_VARIANT ?= eco_functional
FRONTEND_ECO_STOP ?=
# The router repeats exactly at a fixed thread count: 7 leaves room for a sign-off run of 8 beside it.
FRONTEND_ECO_CORES ?= 7
FRONTEND_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile SHELL='/bin/bash -o pipefail' \
	DESIGN_CONFIG=$(FRONTEND_ECO_ROOT)/flow/oga_frontend/config.mk \
	WORK_HOME=$(FRONTEND_ECO_WORK_HOME) \
	NUM_CORES=$(FRONTEND_ECO_CORES) \
	DONT_USE_CELLS='$(FRONTEND_ECO_DONT_USE_CELLS)' \
	FLOW_VARIANT=$(FRONTEND_ECO_VARIANT)

frontend-eco-functional:
	mkdir -p $(FRONTEND_ECO_WORK_HOME)/results/asap7/oga_frontend/$(FRONTEND_ECO_VARIANT)
	$(FRONTEND_ECO_ORFS) run RUN_SCRIPT=$(FRONTEND_ECO_ROOT)/flow/eco_functional_frontend.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_functional ECO_STOP=$(FRONTEND_ECO_STOP) \
	  ECO_SOURCE=$(FRONTEND_ECO_WORK_HOME)/results/asap7/oga_frontend/$(FRONTEND_ECO_SOURCE_VARIANT)/6_final.odb
	[ -n "$(FRONTEND_ECO_STOP)" ] || $(FRONTEND_ECO_ORFS) do-6_report do-gds
