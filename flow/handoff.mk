handoff_makefile := $(abspath $(lastword $(MAKEFILE_LIST)))
HANDOFF_ROOT := $(abspath $(dir $(handoff_makefile))/..)
FLOW_HOME ?= /opt/orfs/flow

# DATABASES
# Every level's final database is its timing ECO's variant. Any database can be named on the command line instead.
HANDOFF_DIR ?= build/handoff
HANDOFF_VARIANT ?= eco
HANDOFF_TOP_ODB ?= $(HANDOFF_ROOT)/build/oga_top/results/asap7/oga_top/$(HANDOFF_VARIANT)/6_final.odb
HANDOFF_TOP_GDS ?= $(dir $(HANDOFF_TOP_ODB))6_final.gds
HANDOFF_TILE_ODB ?= $(HANDOFF_ROOT)/build/oga_tile/results/asap7/oga_tile/$(HANDOFF_VARIANT)/6_final.odb
HANDOFF_FRONTEND_ODB ?= $(HANDOFF_ROOT)/build/oga_frontend/results/asap7/oga_frontend/$(HANDOFF_VARIANT)/6_final.odb

# View sessions run side by side on one thread each, so HANDOFF_JOBS is the number of threads they use.
HANDOFF_JOBS ?= 4
HANDOFF_FLAT_JOBS ?= 2

handoff_out := $(abspath $(HANDOFF_DIR))
handoff_work := $(handoff_out)/work
handoff_platform := $(FLOW_HOME)/platforms/asap7
handoff_levels := oga_tile oga_frontend oga_top
handoff_corners := ss tt ff
handoff_modes := func shift capture
handoff_odb_oga_top = $(abspath $(HANDOFF_TOP_ODB))
handoff_odb_oga_tile = $(abspath $(HANDOFF_TILE_ODB))
handoff_odb_oga_frontend = $(abspath $(HANDOFF_FRONTEND_ODB))

# CELL LIBRARIES
# The platform's own list for each corner, with every Vt in use, and the grid macro's only (typical) view.
handoff_list_ss := WC_NLDM_LIB_FILES
handoff_list_tt := TC_NLDM_LIB_FILES
handoff_list_ff := BC_NLDM_LIB_FILES
handoff_libs = $(shell printf 'include $$(PLATFORM_DIR)/config.mk\nlist:\n\t@echo $$($(handoff_list_$(1)))\n' | \
	MAKEFLAGS= make -s -f - PLATFORM_DIR=$(handoff_platform) ASAP7_USE_VT="LVT RVT SLVT" list) \
	$(handoff_platform)/lib/NLDM/fakeregfile_128x64.lib

# Fails the recipe unless every named file exists and is not empty.
handoff_need = for file in $(1); do [ -s "$$file" ] || { echo "handoff: missing $$file"; exit 1; }; done

# One openroad session on one thread, with its log kept beside the outputs.
handoff_session = cd $(HANDOFF_ROOT) && $(1) openroad -no_init -no_splash -threads 1 -exit $(2) >$(3) 2>&1 || \
	{ echo "handoff: session failed, see $(3)"; tail -n 5 $(3); exit 1; }

# SESSION SCRIPTS
define handoff_view_tcl
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_LEVEL_DIR)

# LIBRARIES, DATABASE AND WIRES
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The port budgets count from the mean register arrival, which the SDC measures as it is read. The model would
# count the port driver into every arc it writes, and the SDC's output load into every clock-to-output arc, so
# both are dropped here, as in the top's own views.
set ::clock_tree_built 1
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_load {}
proc set_load {args} {}
read_sdc constraints/$design/func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
source flow/view_ocv.tcl
view_ocv::apply $out/${design}_$corner.lib constraints/oga_top/ports.sdc
if {$corner ne "ss"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# NETLIST
# Taps, fill and decaps have no timing view, so the netlist leaves them out, as the flow's final netlist does.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {[string match CORE_WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]] ||
        (!$signal && [get_lib_cells -quiet */[$master getName]] eq "")} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$design.v

# PIN LIST
# Signal pins by the die edge nearest to them, supply bumps by their pad's centre.
set block [ord::get_db_block]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
      [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
    set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    if {[$bterm getSigType] in {POWER GROUND}} {
      set edge bump
    }
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    lappend rows [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] $edge $layer \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
set channel [open $out/${design}_pins.csv w]
puts $channel "pin,direction,edge,layer,x_um,y_um"
puts $channel [join [lsort -dictionary $rows] \n]
close $channel
endef

define handoff_sdc_tcl
set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The tree is built, so the SDC resolves each port budget to a reference pin as it is read.
set ::clock_tree_built 1
read_sdc constraints/$design/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_LEVEL_DIR)/${design}_$mode.sdc
endef

# The file function runs as the recipe is expanded, ahead of any command, so the folder is made the same way.
$(handoff_work)/view.tcl: $(handoff_makefile)
	$(shell mkdir -p $(@D))$(file >$@,$(value handoff_view_tcl))

$(handoff_work)/sdc.tcl: $(handoff_makefile)
	$(shell mkdir -p $(@D))$(file >$@,$(value handoff_sdc_tcl))

# PARASITICS
# ASAP7 has one set of extraction rules, so one extraction per level serves every corner. It is the flat
# timing test's own, which adds the via resistance that the rules lack.
define handoff_spef_rule
$(handoff_work)/$(1).spef: $(handoff_odb_$(1))
	$$(call handoff_need,$$<)
	mkdir -p $$(@D)
	$$(call handoff_session,FLOW_HOME=$(FLOW_HOME) EXTRACT_ODB=$$< EXTRACT_SPEF=$$@.part,tests/flat_sta/extract.tcl,$$@.log)
	mv $$@.part $$@
endef
$(foreach level,$(handoff_levels),$(eval $(call handoff_spef_rule,$(level))))

# PARTITIONS
# Liberty at each corner, each in a session of its own, so that no view takes another corner's delays. The SS
# session also writes the LEF, the netlist and the pin list.
handoff_partition_views = $(handoff_out)/$(1)/$(1).lef $(handoff_out)/$(1)/$(1).v $(handoff_out)/$(1)/$(1)_pins.csv

define handoff_partition_rule
$(handoff_out)/$(1)/$(1)_$(2).lib $(if $(filter ss,$(2)),$(call handoff_partition_views,$(1))) &: \
    $(handoff_odb_$(1)) $(handoff_work)/$(1).spef $(handoff_work)/view.tcl $(HANDOFF_ROOT)/flow/view_ocv.tcl
	mkdir -p $(handoff_out)/$(1) $(handoff_work)/logs
	$$(call handoff_session,HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(2) HANDOFF_LEVEL_DIR=$(handoff_out)/$(1) \
	  HANDOFF_LIBS="$$(call handoff_libs,$(2))" HANDOFF_ODB=$(handoff_odb_$(1)) HANDOFF_SPEF=$(handoff_work)/$(1).spef,\
	  $(handoff_work)/view.tcl,$(handoff_work)/logs/$(1)_$(2).log)
	$$(call handoff_need,$$@)
endef
$(foreach level,oga_tile oga_frontend,$(foreach corner,$(handoff_corners),$(eval $(call handoff_partition_rule,$(level),$(corner)))))

# The port budgets as the partition's functional SDC reads them on its final database.
define handoff_budget_rule
$(handoff_out)/$(1)/$(1)_func.sdc: $(handoff_odb_$(1)) $(handoff_work)/$(1).spef $(handoff_work)/sdc.tcl \
    $(wildcard $(HANDOFF_ROOT)/constraints/$(1)/*.sdc)
	mkdir -p $$(@D) $(handoff_work)/logs
	$$(call handoff_session,HANDOFF_DESIGN=$(1) HANDOFF_MODE=func HANDOFF_LEVEL_DIR=$$(@D) \
	  HANDOFF_LIBS="$$(call handoff_libs,ss)" HANDOFF_ODB=$(handoff_odb_$(1)) HANDOFF_SPEF=$(handoff_work)/$(1).spef,\
	  $(handoff_work)/sdc.tcl,$(handoff_work)/logs/$(1)_func_sdc.log)
	$$(call handoff_need,$$@)

$(handoff_out)/$(1)/$(1).spef: $(handoff_work)/$(1).spef
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,oga_tile oga_frontend,$(eval $(call handoff_budget_rule,$(level))))

# PLL
handoff_pll_sources := views/oga_pll.lef views/oga_pll_ss.lib views/oga_pll_tt.lib views/oga_pll_ff.lib models/oga_pll.sv

$(handoff_out)/oga_pll/%: $(HANDOFF_ROOT)/views/%
	mkdir -p $(@D)
	cp $< $@

$(handoff_out)/oga_pll/%: $(HANDOFF_ROOT)/models/%
	mkdir -p $(@D)
	cp $< $@

# TOP
# Each corner reads the partitions' and the PLL's views of that corner.
handoff_top_views = $(handoff_out)/oga_top/oga_top.lef $(handoff_out)/oga_top/oga_top.v $(handoff_out)/oga_top/oga_top_pins.csv
handoff_macro_libs = $(handoff_out)/oga_tile/oga_tile_$(1).lib $(handoff_out)/oga_frontend/oga_frontend_$(1).lib \
	$(handoff_out)/oga_pll/oga_pll_$(1).lib

define handoff_top_rule
$(handoff_out)/oga_top/oga_top_$(1).lib $(if $(filter ss,$(1)),$(handoff_top_views)) &: \
    $(handoff_odb_oga_top) $(handoff_work)/oga_top.spef $(handoff_work)/view.tcl $(HANDOFF_ROOT)/flow/view_ocv.tcl \
    $(call handoff_macro_libs,$(1))
	mkdir -p $(handoff_out)/oga_top $(handoff_work)/logs
	$$(call handoff_session,HANDOFF_DESIGN=oga_top HANDOFF_CORNER=$(1) HANDOFF_LEVEL_DIR=$(handoff_out)/oga_top \
	  HANDOFF_LIBS="$$(call handoff_libs,$(1)) $(call handoff_macro_libs,$(1))" HANDOFF_ODB=$(handoff_odb_oga_top) \
	  HANDOFF_SPEF=$(handoff_work)/oga_top.spef,$(handoff_work)/view.tcl,$(handoff_work)/logs/oga_top_$(1).log)
	$$(call handoff_need,$$@)

$(handoff_out)/oga_top/oga_top_$(1).spef: $(handoff_work)/oga_top.spef
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(handoff_corners),$(eval $(call handoff_top_rule,$(corner))))

define handoff_top_sdc_rule
$(handoff_out)/oga_top/oga_top_$(1).sdc: $(handoff_odb_oga_top) $(handoff_work)/oga_top.spef $(handoff_work)/sdc.tcl \
    $(call handoff_macro_libs,ss) $(wildcard $(HANDOFF_ROOT)/constraints/oga_top/*.sdc)
	mkdir -p $$(@D) $(handoff_work)/logs
	$$(call handoff_session,HANDOFF_DESIGN=oga_top HANDOFF_MODE=$(1) HANDOFF_LEVEL_DIR=$$(@D) \
	  HANDOFF_LIBS="$$(call handoff_libs,ss) $(call handoff_macro_libs,ss)" HANDOFF_ODB=$(handoff_odb_oga_top) \
	  HANDOFF_SPEF=$(handoff_work)/oga_top.spef,$(handoff_work)/sdc.tcl,$(handoff_work)/logs/oga_top_$(1)_sdc.log)
	$$(call handoff_need,$$@)
endef
$(foreach mode,$(handoff_modes),$(eval $(call handoff_top_sdc_rule,$(mode))))

$(handoff_out)/oga_top/oga_top.gds: $(abspath $(HANDOFF_TOP_GDS))
	$(call handoff_need,$<)
	mkdir -p $(@D)
	cp $< $@

# FLAT TIMING
# Every mode at both corners, on the netlists and extraction handed off. Slack that misses is the result to hand
# on, so only a run that leaves a figure out fails here.
handoff_flat_figures := $(foreach corner,slow fast,$(foreach mode,$(handoff_modes),$(foreach check,setup hold,$(mode)_$(corner)_$(check))))
handoff_flat_dir := $(handoff_out)/flat_timing
handoff_flat_netlists = $(foreach level,$(handoff_levels),$(handoff_out)/$(level)/$(level).v)

handoff_flat_views = $(foreach level,oga_tile oga_frontend,$(foreach corner,ss ff,$(handoff_out)/$(level)/$(level)_$(corner).lib))

# The views beside flat timing are the partition views handed off here.
$(handoff_flat_dir)/figures.txt: $(handoff_flat_netlists) $(foreach level,$(handoff_levels),$(handoff_work)/$(level).spef) \
    $(handoff_out)/oga_pll/oga_pll_ss.lib $(handoff_out)/oga_pll/oga_pll_ff.lib $(handoff_flat_views)
	rm -rf $(handoff_flat_dir) $(handoff_work)/views
	mkdir -p $(handoff_flat_dir) $(handoff_work)/views
	ln -s $(handoff_flat_views) $(handoff_work)/views
	cd $(HANDOFF_ROOT) && tests/flat_sta/run.sh --jobs $(HANDOFF_FLAT_JOBS) --out $(handoff_work)/flat_sta \
	  --views $(handoff_work)/views \
	  $(foreach level,$(handoff_levels),--netlist $(level)=$(handoff_out)/$(level)/$(level).v \
	    --spef $(level)=$(handoff_work)/$(level).spef) >$(handoff_flat_dir)/run.log 2>&1; \
	  echo "exit $$?" >>$(handoff_flat_dir)/run.log
	for item in $(handoff_flat_figures); do \
	  set -- $$(echo $$item | tr _ ' '); \
	  grep -q "^FIGURE flat $$1 $$2 $${3}_wns_ps " $(handoff_work)/flat_sta/figures.txt || \
	    { echo "handoff: flat timing gave no $$3 figure in $$1 at $$2, see $(handoff_flat_dir)/run.log"; exit 1; }; \
	  cp $(handoff_work)/flat_sta/$${1}_$$2/$${3}_worst3.rpt $(handoff_flat_dir)/$${1}_$${2}_$${3}_worst3.rpt || exit 1; \
	done
	cp $(handoff_work)/flat_sta/figures.txt $@

# IDLE POWER
# tests/power reads each level's netlist and extraction at fixed places under build/. It runs here from a root of
# its own, whose build/ holds the netlists and extraction handed off, and whose other folders are the project's.
handoff_power_root := $(handoff_work)/power_root
handoff_power_sources := rtl tb models views constraints tests flow

$(handoff_out)/power/power.txt: $(handoff_flat_netlists) $(foreach level,$(handoff_levels),$(handoff_work)/$(level).spef)
	rm -rf $(handoff_power_root)
	mkdir -p $(@D) $(handoff_power_root)
	for folder in $(handoff_power_sources); do ln -s $(HANDOFF_ROOT)/$$folder $(handoff_power_root)/$$folder; done
	for level in $(handoff_levels); do \
	  mkdir -p $(handoff_power_root)/build/$$level/results/asap7/$$level/eco && \
	  ln -s $(handoff_out)/$$level/$$level.v $(handoff_power_root)/build/$$level/results/asap7/$$level/eco/6_final.v && \
	  ln -s $(handoff_work)/$$level.spef $(handoff_power_root)/build/$$level/results/asap7/$$level/eco/6_final.spef || exit 1; \
	done
	cd $(handoff_power_root) && tests/power/run.sh --out $(handoff_work)/power >$(@D)/run.log 2>&1; \
	  echo "exit $$?" >>$(@D)/run.log
	for name in idle_mw workload_mw idle_share_pct; do \
	  grep -q "^FIGURE $$name " $(@D)/run.log || { echo "handoff: no $$name in $(@D)/run.log"; exit 1; }; \
	done
	grep -E '^(workload window|FIGURE |PASS |FAIL |window |workload |idle |level |u_|top )' $(@D)/run.log >$@

# SOURCES
$(handoff_out)/SOURCES: $(foreach level,$(handoff_levels),$(handoff_odb_$(level))) $(abspath $(HANDOFF_TOP_GDS))
	mkdir -p $(@D)
	cd $(HANDOFF_ROOT) && { \
	  echo "commit $$(git rev-parse HEAD)"; \
	  git status --porcelain -- rtl constraints views models flow tests | sed 's/^/changed /'; \
	  sha256sum $^; \
	} >$@

# HAND-OFF
handoff_files = \
	$(handoff_out)/SOURCES \
	$(foreach file,$(notdir $(handoff_pll_sources)),$(handoff_out)/oga_pll/$(file)) \
	$(foreach level,oga_tile oga_frontend,$(call handoff_partition_views,$(level)) \
	  $(foreach corner,$(handoff_corners),$(handoff_out)/$(level)/$(level)_$(corner).lib) \
	  $(handoff_out)/$(level)/$(level).spef $(handoff_out)/$(level)/$(level)_func.sdc) \
	$(handoff_out)/oga_top/oga_top.gds $(handoff_top_views) \
	$(foreach corner,$(handoff_corners),$(handoff_out)/oga_top/oga_top_$(corner).lib $(handoff_out)/oga_top/oga_top_$(corner).spef) \
	$(foreach mode,$(handoff_modes),$(handoff_out)/oga_top/oga_top_$(mode).sdc) \
	$(handoff_flat_dir)/figures.txt \
	$(foreach item,$(handoff_flat_figures),$(handoff_flat_dir)/$(item)_worst3.rpt) \
	$(handoff_out)/power/power.txt

.PHONY: handoff handoff-views handoff-list
handoff:
	$(MAKE) --no-print-directory -f $(handoff_makefile) -j$(HANDOFF_JOBS) handoff-views
	$(MAKE) --no-print-directory -f $(handoff_makefile) $(handoff_flat_dir)/figures.txt
	$(MAKE) --no-print-directory -f $(handoff_makefile) $(handoff_out)/power/power.txt
	$(MAKE) --no-print-directory -f $(handoff_makefile) handoff-list

handoff-views: $(filter-out $(handoff_flat_dir)/% $(handoff_out)/power/%,$(handoff_files))

# Every file must be there and not empty, whatever make decided to rebuild.
handoff-list:
	@$(call handoff_need,$(handoff_files))
	@cd $(handoff_out) && ls -l $(patsubst $(handoff_out)/%,%,$(handoff_files)) | awk '{ print $$5, $$9 }' >MANIFEST
	@cat $(handoff_out)/MANIFEST
	@echo "handoff: $(words $(handoff_files)) files in $(handoff_out)"
