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

# PATHS BEFORE
set source_spef [file join [file dirname $::env(ECO_SOURCE)] 6_final.spef]
if {[file exists $source_spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source_spef
  }
}
set eco_registers [get_cells {u_config.commit_pending* u_velocity.busy* u_config.request_valid*
  u_config.config_done*}]
report_checks -path_delay max -from $eco_registers -group_path_count 4 -format end
report_checks -path_delay min -to $eco_registers -group_path_count 4 -format end

# REGISTERS OF THE CHANGE
# Register names survive a rebuild of the front end, gate and net names do not. The scan flops have QN alone,
# so each register is reached through its inverted net.
proc eco_register {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 960 "The database has no register $pattern."
}

proc eco_inverted {register} {
  set iterm [$register findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 961 "[$register getName] has no QN net."
  }
  return [$iterm getNet]
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 962 "[$inst getName] has no output."
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 963 "Net [$net getName] has no driving cell."
}

proc eco_input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc eco_gate_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst findITerm CLK] eq "NULL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

set pending_low [eco_inverted [eco_register $block {u_config.commit_pending$*}]]
set busy_low [eco_inverted [eco_register $block {u_velocity.busy$*}]]
set valid_low [eco_inverted [eco_register $block {u_config.request_valid$*}]]
set write_low [eco_inverted [eco_register $block {u_config.request_write$*}]]
set done_register [eco_register $block {u_config.config_done$*}]

# The true commit_pending comes from the inverter on QN.
set pending_high NULL
foreach iterm [eco_gate_loads $pending_low] {
  if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
    set pending_high [[eco_output [$iterm getInst]] getNet]
  }
}
if {$pending_high eq "NULL"} {
  utl::error FLW 964 "No inverter on [$pending_low getName] gives commit_pending."
}

# write_access is the NOR of the two request registers' QN nets.
set write_access NULL
foreach iterm [eco_gate_loads $valid_low] {
  set inst [$iterm getInst]
  if {[string match NOR2* [[$inst getMaster] getName]] && [lsearch -exact [eco_input_nets $inst] $write_low] >= 0} {
    set write_access [[eco_output $inst] getNet]
  }
}
if {$write_access eq "NULL"} {
  utl::error FLW 965 "No NOR2 of request_valid and request_write gives write_access."
}

# DECODE PINS
# Every gate that reads commit_pending together with write_access belongs to the write decode, which the patch
# moves to locked: the enables of velocity start, the staged set, the direction and weight tables take it low
# through QN, and the refusal takes it high. The other readers stay on commit_pending, which are its own
# next state, the apply condition, the STATUS read and the scan chain.
set unlocked_pins {}
foreach iterm [eco_gate_loads $pending_low] {
  if {[lsearch -exact [eco_input_nets [$iterm getInst]] $write_access] >= 0} {
    lappend unlocked_pins $iterm
  }
}
set locked_pins {}
foreach iterm [eco_gate_loads $pending_high] {
  if {[lsearch -exact [eco_input_nets [$iterm getInst]] $write_access] >= 0} {
    lappend locked_pins $iterm
  }
}
if {![llength $unlocked_pins] || ![llength $locked_pins]} {
  utl::error FLW 966 "The write decode reads commit_pending at [llength $unlocked_pins] low and\
    [llength $locked_pins] high pins, expected some of each."
}
set pin_names {}
foreach iterm [concat $unlocked_pins $locked_pins] {
  lappend pin_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
utl::info FLW 967 "Decode pins moving to locked: [join $pin_names {, }]."

# The response gate gives config_done's D the complement of its old term through the reset NOR.
set done_gate [eco_driver [[$done_register findITerm D] getNet]]
if {![string match NOR2* [[$done_gate getMaster] getName]]} {
  utl::error FLW 968 "config_done's D comes from [$done_gate getName], not from its reset NOR2."
}
set done_pin NULL
foreach iterm [$done_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set driver [eco_driver [$iterm getNet]]
  if {[lsearch -exact [eco_input_nets $driver] $valid_low] >= 0} {
    set done_pin $iterm
    set response_gate $driver
  }
}
if {$done_pin eq "NULL"} {
  utl::error FLW 969 "No input of [$done_gate getName] comes from a gate on request_valid."
}
utl::info FLW 970 "config_done's reset gate [$done_gate getName], response gate [$response_gate getName]."

# INCREMENTAL GLOBAL ROUTE
# The fill goes before routing and comes back afterwards, as in the timing ECO.
remove_fillers
global_route -start_incremental

# LOCK GATES
# Two gates on the QN nets of commit_pending and velocity busy, since neither register has a true output: an
# AND2 gives !locked to the enables, and a NAND2 gives locked to the refusal. The flow leaves no spare cells.
set changed [list $pending_low $pending_high $busy_low $valid_low]

set unlocked_gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] eco_unlocked_gate]
set unlocked_net [odb::dbNet_create $block eco_unlocked]
[$unlocked_gate findITerm A] connect $pending_low
[$unlocked_gate findITerm B] connect $busy_low
[$unlocked_gate findITerm Y] connect $unlocked_net
foreach iterm $unlocked_pins {
  $iterm disconnect
  $iterm connect $unlocked_net
}

set locked_gate [odb::dbInst_create $block [[ord::get_db] findMaster NAND2x1_ASAP7_75t_R] eco_locked_gate]
set locked_net [odb::dbNet_create $block eco_locked]
[$locked_gate findITerm A] connect $pending_low
[$locked_gate findITerm B] connect $busy_low
[$locked_gate findITerm Y] connect $locked_net
foreach iterm $locked_pins {
  $iterm disconnect
  $iterm connect $locked_net
}
lappend changed $unlocked_net $locked_net

# RESPONSE
# config_done now follows request_valid alone. The old response gate then drives nothing and goes, with its
# output net, so its inputs lose a pin each.
$done_pin disconnect
$done_pin connect $valid_low
set response_net [[eco_output $response_gate] getNet]
if {[llength [$response_net getITerms]] == 1} {
  foreach net [eco_input_nets $response_gate] {
    if {[lsearch -exact $changed $net] < 0} {
      lappend changed $net
    }
  }
  set response_box [$response_gate getBBox]
  utl::info FLW 971 "Removing [$response_gate getName] at ([expr {[$response_box xMin] / 1000.0}],\
    [expr {[$response_box yMin] / 1000.0}]) um and its net [$response_net getName]."
  odb::dbInst_destroy $response_gate
  odb::dbNet_destroy $response_net
}

# LEGALISATION
# Each new gate starts at the middle of the cells on its nets. Every other cell is locked, so that only the new
# gates move.
proc eco_place {gate} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $gate} continue
      set box [$inst getBBox]
      set x [expr {$x + [$box xMin]}]
      set y [expr {$y + [$box yMin]}]
      incr count
    }
  }
  $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
  $gate setPlacementStatus PLACED
}

eco_place $unlocked_gate
eco_place $locked_gate

set gates [list $unlocked_gate $locked_gate]
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $gates $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach gate $gates {
  set box [$gate getBBox]
  utl::info FLW 973 "[$gate getName] placed at ([expr {[$box xMin] / 1000.0}], [expr {[$box yMin] / 1000.0}]) um."
}

# WIRES
# With the wires of unchanged nets kept, the router stopped twice in its third iteration with DRT-1231 on a scan
# enable pin 8 um from either gate, each time after an hour. So every signal wire goes, as in the timing ECO, and
# the front end is routed again from the new guides.
utl::info FLW 974 "Nets whose pins changed: [join [lmap net $changed {$net getName}] {, }]."
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_functional.rpt

# A dry run stops here with the legalised database, whose netlist is already the ECO's.
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) ne ""} {
  write_db $::env(RESULTS_DIR)/6_0_eco_functional_$::env(ECO_STOP).odb
  exit
}

# ROUTING
# The top's ECO once stopped with DRT-1231 (a scan pin without an access point) on a net that its patch did not
# touch. That net then loses its wires too and the route runs again, at most three times.
set_thread_count $::env(NUM_CORES)
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_functional_route_drc.rpt \
         -output_maze $::env(RESULTS_DIR)/eco_functional_maze.log -drc_report_iter_step 1 -verbose 1} message]} {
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
    utl::error FLW 975 "ECO routing stopped: $message"
  }
  # The database keeps the escaped brackets that the log shows; the plain name is tried as well.
  set pin_name [lindex $found end]
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 976 "ECO routing stopped at $pin_name, whose instance is not found: $message"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::warn FLW 977 "Routing again after DRT-1231 at $pin_name, without the wires of [$net getName]."
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_functional_antennas.log
if {![design_is_routed]} {
  utl::error FLW 978 "The ECO left nets unrouted."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches (top-eco-8).
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

# PATHS AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_functional.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set eco_gates [get_cells {eco_unlocked_gate eco_locked_gate}]
report_checks -path_delay max -through $eco_gates -group_path_count 4 -format end
report_checks -path_delay min -through $eco_gates -group_path_count 4 -format end
report_checks -path_delay max -from $eco_registers -group_path_count 4 -format end
report_checks -path_delay min -to $eco_registers -group_path_count 4 -format end
report_worst_slack -max
report_worst_slack -min
