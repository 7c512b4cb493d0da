source $::env(ROOT_DIR)/flow/cts_macro_clocks.tcl

# PARTITION CLOCK PINS
# A partition's view gives its clock pin only the pin capacitance of its first buffer (4.5 fF in the tile), but
# the pin's net inside runs some way to that buffer. A root gate across the die then drove 22 fF at a slew of
# 350 ps in flat timing, which put the tile's registers 90 ps later than its view said. A strong buffer beside
# each partition's clock pin makes the pin's slew what the view assumes.
if {[info exists ::env(TREE_PARTITION_MASTERS)] && $::env(TREE_PARTITION_MASTERS) ne ""} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(TREE_PARTITION_MASTERS)} continue
    set iterm [$inst findITerm $::env(TREE_PARTITION_CLOCK_PIN)]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 940 "[$inst getName] has no connected pin $::env(TREE_PARTITION_CLOCK_PIN)."
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name partition_clock_buffer_$count
    insert_buffer -buffer_cell $::env(TREE_PARTITION_BUFFER) \
      -load_pins [get_pins "[$inst getName]/$::env(TREE_PARTITION_CLOCK_PIN)"] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    incr count
  }
  detailed_placement
  utl::info FLW 941 "Buffered $count partition clock pins."
}

# TIMING AFTER THE TREE
# The port budgets count from the mean register clock arrival, which exists only now, so the SDC is
# read again with the tree marked as built, and timing is repaired at both corners.
set ::clock_tree_built 1
read_sdc $::env(OGA_FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Snapshot before repair, for restarts and path reading.
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_pre_repair.sdc
report_worst_slack -max
report_worst_slack -min
report_clock_skew

# Nearly every scan hop needs a hold buffer at the fast corner, more than the default cap of 20% of the cells.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
