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

# PORT PATHS BEFORE
set source_spef [file join [file dirname $::env(ECO_SOURCE)] 6_final.spef]
if {[file exists $source_spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source_spef
  }
}
report_checks -path_delay max -to [get_ports {readout_last readout_valid}] -group_path_count 2 -format end
report_checks -path_delay min -to [get_ports {readout_last readout_valid}] -group_path_count 2 -format end

# CELLS OF THE CHANGE
# Cells are found by function, since a rebuilt top names its gates afresh.
proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 940 "[$inst getName] has no output."
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 941 "Net [$net getName] has no driving cell."
}

proc eco_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc eco_port_buffer {block port} {
  set buffer [eco_driver [[$block findBTerm $port] getNet]]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 942 "$port is driven by [$buffer getName], not by its port buffer."
  }
  return $buffer
}

# The net into the readout_last port buffer is the merge's unqualified last flag.
set port_buffer [eco_port_buffer $block readout_last]
set buffer_input NULL
foreach iterm [$port_buffer getITerms] {
  if {[$iterm isInputSignal]} {
    set buffer_input $iterm
  }
}
set last_net [$buffer_input getNet]
set last_driver [eco_driver $last_net]

# The port stage is an asynchronous-clear flop with QN only, so the stage net is the output of the inverter
# on QN.
set stage_register NULL
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_readout_stage.stage\[1\]*} $name] && [$inst findITerm CLK] ne "NULL"} {
    set stage_register $inst
  }
}
if {$stage_register eq "NULL"} {
  utl::error FLW 943 "The database has no register u_readout_stage.stage\[1\]."
}
set stage_net NULL
if {[$stage_register findITerm Q] ne "NULL"} {
  set stage_net [[$stage_register findITerm Q] getNet]
} else {
  # Repair may put buffers between QN and the inverter (two in top-eco-16), so they are followed.
  set inverted_nets [list [[$stage_register findITerm QN] getNet]]
  while {[llength $inverted_nets] && $stage_net eq "NULL"} {
    set next {}
    foreach net $inverted_nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
          set stage_net [[eco_output $inst] getNet]
        } elseif {[string match BUF* $master]} {
          lappend next [[eco_output $inst] getNet]
        }
      }
    }
    set inverted_nets $next
  }
}
if {$stage_net eq "NULL"} {
  utl::error FLW 944 "No true output of [$stage_register getName] was found."
}

# The same net must qualify readout_valid, through the AND gate behind its port buffer.
set valid_gate [eco_driver [lindex [eco_inputs [eco_port_buffer $block readout_valid]] 0]]
while {[string match BUF* [[$valid_gate getMaster] getName]]} {
  set valid_gate [eco_driver [lindex [eco_inputs $valid_gate] 0]]
}
if {[lsearch -exact [eco_inputs $valid_gate] $stage_net] < 0} {
  utl::error FLW 945 "[$stage_net getName] does not reach readout_valid's gate [$valid_gate getName]."
}
utl::info FLW 946 "Last flag [$last_net getName] from [$last_driver getName], stage [$stage_net getName],\
  port buffer [$port_buffer getName], readout_valid gate [$valid_gate getName]."

# INCREMENTAL GLOBAL ROUTE
global_route -start_incremental

# QUALIFYING GATE
# One new AND2 between the merge's last flag and the port buffer, beside the flag's driver, where the stage net
# already passes on its way to readout_valid's gate. The flow leaves no spare cells in the top.
set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] eco_readout_last_gate]
set qualified_net [odb::dbNet_create $block eco_readout_last_qualified]
$buffer_input disconnect
$buffer_input connect $qualified_net
[$gate findITerm A] connect $last_net
[$gate findITerm B] connect $stage_net
[$gate findITerm Y] connect $qualified_net
set anchor [$last_driver getBBox]
$gate setLocation [$anchor xMin] [$anchor yMin]
$gate setPlacementStatus PLACED

# LEGALISATION
# Only the fillers around the new gate go, and every other cell is locked, so that detailed placement moves
# the new gate alone.
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  if {abs([$box xMin] - [$anchor xMin]) < 2000 && abs([$box yMin] - [$anchor yMin]) < 300} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 947 "Removed $removed fill cells around the new gate."

set held {}
foreach inst [$block getInsts] {
  if {$inst eq $gate} continue
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set box [$gate getBBox]
utl::info FLW 948 "eco_readout_last_gate placed at ([expr {[$box xMin] / 1000.0}], [expr {[$box yMin] / 1000.0}]) um."

# WIRES
# Only the nets whose pins changed lose their wires. The router still works over the whole die and repairs
# neighbours where its new pin access meets old wires. Clearing the other nets' guides left it 167 violations
# that it could not repair, so the guides stay.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_functional.rpt
set changed [list $last_net $stage_net $qualified_net]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 949 "Rerouting [join [lmap net $changed {$net getName}] {, }]."

# ROUTING
# On top-eco-10 the router stopped with DRT-1231 (a scan pin of a readout slot flop without an access point), on
# a net that the patch does not touch. That net loses its wires too and the route runs again, at most three times.
set_thread_count $::env(NUM_CORES)
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_functional_route_drc.rpt \
         -output_maze $::env(RESULTS_DIR)/eco_functional_maze.log -verbose 1} message]} {
    break
  }
  # The error carries only its code; the pin stands in the run's log.
  set log_text ""
  if {[info exists ::env(LOG_DIR)] && [info exists ::env(RUN_LOG_NAME_STEM)]} {
    catch {
      set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
      set log_text [read $log]
      close $log
    }
  }
  set found [regexp -all -inline {Pin (\S+) does not have access point} "$log_text\n$message"]
  if {$attempt >= 3 || ![llength $found]} {
    utl::error FLW 951 "ECO routing stopped: $message"
  }
  # The database keeps the escaped brackets that the log shows; the plain name is tried as well.
  set pin_name [lindex $found end]
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 952 "ECO routing stopped at $pin_name, whose instance is not found: $message"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::warn FLW 953 "Routing again after DRT-1231 at $pin_name, without the wires of [$net getName]."
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_functional_antennas.log
if {![design_is_routed]} {
  utl::error FLW 950 "The ECO left nets unrouted."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches: written after it, a top's
# database held 10,269 minimum-area faults on M2 that sign-off's router check found (top-eco-8).
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

# PORT PATHS AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_functional.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_checks -path_delay max -to [get_ports {readout_last readout_valid}] -group_path_count 2 -format end
report_checks -path_delay min -to [get_ports {readout_last readout_valid}] -group_path_count 2 -format end
