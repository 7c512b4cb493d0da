# ECO ON THE ROUTED DATABASE
# Reads the routed database with parasitics extracted from its wires, repairs what the extraction shows
# (slew, capacitance, hold), buffers the ports that the scan stitch left on a flop, and routes the changes.
# The result is the fill stage of the eco variant, from which the flow's final report and GDS steps run.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(ROOT_DIR)/flow/set_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(OGA_FLOW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# One set of extraction rules serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_source.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# INCREMENTAL GLOBAL ROUTE
remove_fillers
global_route -start_incremental

# PORT BUFFERS
# The scan stitch connects chains straight to their scan_in and scan_out ports, after the flow has buffered
# the ports. An input gets a buffer ahead of all its loads, and an output a buffer of its own beside the pin.
proc oga_logic_master {iterm} {
  return [expr {![string match BUF* [[[$iterm getInst] getMaster] getName]]}]
}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getSigType] ne "SIGNAL"} continue
  set logic 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[oga_logic_master $iterm]} { set logic 1 }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {!$logic || $clock} continue
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
      -buffer_name eco_port_buffer_$count -net_name eco_port_net_$count
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set buffer [odb::dbInst_create $block $buffer_master eco_port_buffer_$count]
    set port_net [odb::dbNet_create $block eco_port_net_$count]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  } else {
    continue
  }
  incr count
}
global_connect
utl::info FLW 930 "Buffered $count ports."

# CLOCK NETS
# At the top, a few sinks hang on long clock wires of the root net, with slews of 200 ps that the tree builder
# left; the PLL output also drives more than its view allows.
if {[info exists ::env(ECO_CLOCK_REPAIR)] && $::env(ECO_CLOCK_REPAIR)} {
  repair_clock_nets
}

# REPAIR
# Routing again moves every wire, which cost up to 2.5 ps of hold in the front end, so hold is repaired here with
# 3 ps more than the flow's margin. The same reroute took 7 ps of setup from the front end's paths from rst_n
# (the front end's first ECO: +1.3 ps after repair, -5.8 ps at sign-off), so setup is repaired with 15 ps in hand.
set slew_margin 5
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  set slew_margin $::env(ECO_SLEW_MARGIN)
}
repair_design -slew_margin $slew_margin -cap_margin 5
set ::env(HOLD_SLACK_MARGIN) [expr {$::env(HOLD_SLACK_MARGIN) + 3}]
set ::env(SETUP_SLACK_MARGIN) 15
repair_timing_helper
detailed_placement
check_placement -verbose

# WIRES
# The router takes every net that has a guide as its own to route, and the incremental global route gives
# every net a guide, so wires that stayed would short against their new copies. Every signal wire goes, and
# the whole block is routed again from the new guides.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr changed
  }
}
utl::info FLW 931 "Took the wires off $changed nets for rerouting."

# ROUTING
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 932 "The ECO left nets unrouted."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
