FLOW_HOME ?= /opt/orfs/flow

# Each level runs on a fixed number of threads, so that a run repeats exactly. The partitions run side
# by side on 12 of the machine's 15 cores, which leaves room for simulation.
CORES_oga_tile = 4
CORES_oga_frontend = 8

# The platform sets its own list, so ours goes on ORFS's command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	NUM_CORES=$(CORES_$(1)) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

placed = $(CURDIR)/build/$(1)/results/asap7/$(1)/base/3_place.odb

.PHONY: all place tile-check frontend-check tile-image frontend-image

all: place

place: tile-place frontend-place

# FLOORPLAN AND SCAN CHECKS
# ORFS pipes its run target into tee, so pipefail keeps a failed check from passing.
tile-check:
	$(call orfs,oga_tile) SHELL='/bin/bash -o pipefail' run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl CHECK_DATABASE=$(or $(DATABASE),$(call placed,oga_tile))

frontend-check:
	$(call orfs,oga_frontend) SHELL='/bin/bash -o pipefail' run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl CHECK_DATABASE=$(or $(DATABASE),$(call placed,oga_frontend))

# LAYOUT PICTURES
image = echo 'read_db $(call placed,$(1)); write_def $(CURDIR)/build/$(1)/$(1)_place.def' | openroad -no_splash -exit && \
	IMAGE_DEF=$(CURDIR)/build/$(1)/$(1)_place.def IMAGE_FILE=$(CURDIR)/build/$(1)/$(1)_place.png \
	$(PYTHON_EXE) $(CURDIR)/flow/save_image.py

tile-image:
	$(call image,oga_tile)

frontend-image:
	$(call image,oga_frontend)

# ECO ON THE ROUTED DATABASE
# flow/eco.tcl repairs and reroutes one round a session, from the routed database and then from the last round,
# until a round finds nothing to repair or ECO_ROUNDS rounds have run. That last session writes the fill stage of
# the eco variant, and the flow's own final report and GDS steps finish it. Sign-off and the top read the eco
# variant.
#
# A round takes about two hours in the front end, and a make signoff takes longer than a working session. With
# ECO_RESUME set (tests/signoff.sh --resume sets it), the rounds whose filled database is newer than the routed
# database are kept, their lines stay in the rounds record, and the rounds go on from the first one missing.
ECO_ROUNDS ?= 2
results = $(CURDIR)/build/$(1)/results/asap7/$(1)/$(2)
eco_rounds = mkdir -p $(2)/eco && rm -f $(2)/eco/6_1_fill.odb && \
	first=1 && \
	if [ -n "$(ECO_RESUME)" ]; then \
	  while [ $$first -le $(ECO_ROUNDS) ] && [ $(2)/eco/eco_round$${first}_fill.odb -nt $(2)/base/6_final.odb ]; do \
	    first=$$((first + 1)); \
	  done; \
	  if [ $$first -gt 1 ]; then \
	    record=$(subst /results/,/reports/,$(2))/eco/eco_rounds.txt; \
	    awk -v kept=$$((first - 1)) 'NR == 1 || $$1 < kept' $$record >$$record.kept && mv $$record.kept $$record && \
	    echo "ECO: rounds 1 to $$((first - 1)) kept from an earlier run in this build folder" || exit 1; \
	  fi; \
	fi && \
	for round in $$(seq $$first $$(($(ECO_ROUNDS) + 1))); do \
	  if [ $$round = 1 ]; then source=$(2)/base/6_final.odb; else source=$(2)/eco/eco_round$$((round - 1)).odb; fi; \
	  $(1) SHELL='/bin/bash -o pipefail' FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_$$round ECO_ROUND=$$round ECO_ROUNDS=$(ECO_ROUNDS) ECO_SOURCE=$$source || exit 1; \
	  [ -f $(2)/eco/6_1_fill.odb ] && break; \
	done && [ -f $(2)/eco/6_1_fill.odb ] && \
	$(1) FLOW_VARIANT=eco do-6_report do-gds
eco = $(call eco_rounds,$(call orfs,$(1)),$(call results,$(1),))

.PHONY: tile-eco frontend-eco
tile-eco:
	$(call eco,oga_tile)

# The front end's third and fourth rounds are its structural ones (ECO_STRUCTURAL in its configuration).
frontend-eco: ECO_ROUNDS = 4
frontend-eco:
	$(call eco,oga_frontend)

# ORFS STAGES
# Any ORFS target of a level: make tile-synth, tile-floorplan, tile-place, frontend-clean_place.
tile-%:
	$(call orfs,oga_tile) $*

frontend-%:
	$(call orfs,oga_frontend) $*

# TOP
include flow/oga_top/top.mk

# HAND-OFF VIEWS
# Every view that chip integration takes, from the final databases: make handoff (into build/handoff).
include flow/handoff.mk

# OWN CHECKS
# Scan shift through every chain of the final netlists, and a four-state reset simulation of the RTL. Each runs
# its self-test as well, which must see a broken copy fail.
.PHONY: scan-check xprop-check pll-check
scan-check:
	tests/scan/run.sh all
	tests/scan/run.sh --self-test

xprop-check:
	tests/xprop/run.sh
	tests/xprop/run.sh --self-test

# The PLL views' arcs on its control and lock pins, and their paths on the routed top.
pll-check:
	tests/pll_views/run.sh
	tests/pll_views/run.sh --self-test

# Flat timing of the whole chip, the targets that sign-off does not measure, and idle power. These read the
# final databases and the sign-off reports of every level.
.PHONY: flat-sta targets power-check
flat-sta:
	tests/flat_sta/run.sh --jobs 2
	tests/flat_sta/run.sh --self-test

targets:
	tests/targets/run.sh
	tests/targets/run.sh --self-test

power-check:
	tests/power/run.sh --out build/work_power/final
	tests/power/run.sh --out build/work_power/final --self-test

# SIGN-OFF OF EVERY LEVEL
# Rebuilds every level from the sources, runs the whole sign-off of each, and then the checks above.
.PHONY: signoff
signoff:
	tests/signoff.sh

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	tests/ci.sh
