# One corner per session, so that each view keeps its own corner's clock-to-output.
set design $::env(DESIGN_NAME)
set corner $::env(ABSTRACT_CORNER)
set source $::env(ABSTRACT_STAGE)
set output $::env(ABSTRACT_DIR)
file mkdir $output

# LIBRARIES OF THE CORNER
set cell_libraries [dict get [dict create ss $::env(WC_NLDM_LIB_FILES) tt $::env(TC_NLDM_LIB_FILES) \
  ff $::env(BC_NLDM_LIB_FILES)] $corner]
set macro_libraries {}
if {[info exists ::env(ADDITIONAL_LIBS)]} {
  set macro_libraries $::env(ADDITIONAL_LIBS)
}
foreach library [concat $cell_libraries $macro_libraries] {
  read_liberty $library
}

# DATABASE AND PARASITICS
read_db $::env(RESULTS_DIR)/$source.odb
source $::env(ROOT_DIR)/flow/set_rc.tcl
set stage [string index $source 0]
if {$stage >= 6} {
  # The extraction rules hold one corner, so every view gets the same wires. The timer uses extracted wires
  # only once they are read back as SPEF: without that, the views had no wire delay at all, and the front
  # end's clock arrived 35 ps earlier at FF than in flat timing.
  source $::env(ROOT_DIR)/flow/via_resistance.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $output/${design}_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# After the tree, the port budgets count from the mean register arrival, which the SDC measures as it is read.
# The model would count the port driver into every arc it writes, and the SDC's output load into every
# clock-to-output arc (12 ps at FF on the front end's command outputs, which read that much better in hold than
# flat timing did), so the driving cells and loads are dropped here. The top puts its own on each pin.
if {$stage >= 4} {
  set ::clock_tree_built 1
}
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_load {}
proc set_load {args} {}
read_sdc $::env(ROOT_DIR)/constraints/$design/func.sdc
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name ${design}_$corner $output/${design}_$corner.lib
# The model leaves out the partition's derates: view_ocv.tcl carries them into it.
# Nor does it limit or time the transition at an input: view_ocv.tcl adds both.
source $::env(ROOT_DIR)/flow/view_ocv.tcl
view_ocv::apply $output/${design}_$corner.lib $::env(ROOT_DIR)/constraints/oga_top/ports.sdc
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $output/$design.lef
}
