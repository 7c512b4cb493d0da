TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
ABSTRACT_DIR ?= $(TOP_ROOT)/build/oga_top/abstract
PLL_VIEW_DIR ?= $(TOP_ROOT)/views
TOP_ABSTRACT_STAGE ?= 6_final
TOP_ABSTRACT_VARIANT ?= eco

# The top runs on eight threads whatever the caller asks for, so that a run repeats exactly. DFFHQx4 has no scan twin.
TOP_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
# ORFS pipes its run target into tee, so pipefail keeps a failed script from passing.
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile SHELL='/bin/bash -o pipefail' \
	DESIGN_CONFIG=$(TOP_ROOT)/flow/oga_top/config.mk \
	WORK_HOME=$(TOP_ROOT)/build/oga_top \
	NUM_CORES=8 \
	DONT_USE_CELLS='$(TOP_DONT_USE_CELLS)'
TOP_RESULTS = $(TOP_ROOT)/build/oga_top/results/asap7/oga_top/base
TOP_VIEWS = $(ABSTRACT_DIR)/oga_tile.lef $(ABSTRACT_DIR)/oga_frontend.lef \
	$(PLL_VIEW_DIR)/oga_pll.lef $(PLL_VIEW_DIR)/oga_pll_ss.lib $(PLL_VIEW_DIR)/oga_pll_ff.lib

.PHONY: top-image top-clean top-abstracts

# TOP STAGES
# Any ORFS target of the top: make top-synth, top-place, top-cts, top-finish.
top-%: $(TOP_VIEWS)
	$(TOP_ORFS) $*

# ECO on the routed top, in rounds as for the partitions (eco_rounds in the Makefile). The top gets a third
# round: its second round still left a setup miss of 34 ps in top-eco-9, which one more repair took to within
# 0.1 ps of the ECO's 15 ps margin (a probe on that round's database). A fourth gives long nets of few loads a
# repeater (ECO_STRUCTURAL_REPEATER in the top's configuration), and the fourth and fifth move the clocks of late
# port registers (ECO_CLOCK_ROUNDS), the fifth also repairing what the fourth's reroute did. The rounds stop once
# one finds nothing.
.PHONY: top-eco
top-eco: ECO_ROUNDS = 5
top-eco:
	$(call eco_rounds,$(TOP_ORFS),$(TOP_ROOT)/build/oga_top/results/asap7/oga_top)

# IMAGE_STAGE picks the database: 3_place (default) or 6_final.
IMAGE_STAGE ?= 3_place
top-image:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/oga_top/save_image.tcl RUN_LOG_NAME_STEM=image \
	  IMAGE_DATABASE=$(TOP_RESULTS)/$(IMAGE_STAGE).odb IMAGE_FILE=$(TOP_ROOT)/build/oga_top/oga_top_$(IMAGE_STAGE).png

top-clean:
	rm -rf $(addprefix $(TOP_ROOT)/build/oga_top/,results logs reports objects)

# PARTITION ABSTRACTS
# LEF and one Liberty file per corner, each corner in a session of its own, from the routed partition after its ECO.
# The ss session runs last and writes the LEF, which therefore stands for the whole set.
top-abstracts: $(ABSTRACT_DIR)/oga_tile.lef $(ABSTRACT_DIR)/oga_frontend.lef

# A pattern rule substitutes only the first % of each prerequisite, so each partition gets its rule by eval.
define abstract_rule
$(ABSTRACT_DIR)/$(1).lef: $(TOP_ROOT)/build/$(1)/results/asap7/$(1)/$(TOP_ABSTRACT_VARIANT)/$(TOP_ABSTRACT_STAGE).odb
	for corner in tt ff ss; do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile SHELL='/bin/bash -o pipefail' \
	    DESIGN_CONFIG=$(TOP_ROOT)/flow/$(1)/config.mk \
	    WORK_HOME=$(TOP_ROOT)/build/$(1) NUM_CORES=4 FLOW_VARIANT=$(TOP_ABSTRACT_VARIANT) \
	    LOG_DIR=$(ABSTRACT_DIR)/logs RUN_LOG_NAME_STEM=$(1)_$$$$corner \
	    RUN_SCRIPT=$(TOP_ROOT)/flow/abstract.tcl ABSTRACT_CORNER=$$$$corner \
	    ABSTRACT_STAGE=$(TOP_ABSTRACT_STAGE) ABSTRACT_DIR=$(ABSTRACT_DIR) run || exit 1; \
	done
endef

$(foreach partition,oga_tile oga_frontend,$(eval $(call abstract_rule,$(partition))))
