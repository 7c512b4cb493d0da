# ECO ON THE ROUTED DATABASE
# One round of repair on the extracted wires of ECO_SOURCE, followed by a reroute, written as eco_roundN.odb
# and, filled, as eco_roundN_fill.odb. A round that finds nothing to repair, or the round after the last
# (ECO_ROUNDS), takes the filled copy of the round before as the fill stage of the eco variant, from which the
# flow's final report and GDS steps run. Every database is written before extract_parasitics, which drops the
# router's patches: the top's ECO of top-eco-8 filled and wrote its last round after extracting it, and
# sign-off's router check found 10,269 minimum-area markers on M2 and corner-spacing markers on M2 to M5 that
# the router had not reported.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(ROOT_DIR)/flow/set_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS
# One set of extraction rules serves both corners.
source $::env(ROOT_DIR)/flow/via_resistance.tcl
define_process_corner -ext_model_index 0 X
set round $::env(ECO_ROUND)
set rounds $::env(ECO_ROUNDS)
set record [open $::env(REPORTS_DIR)/eco_rounds.txt [expr {$round == 1 ? "w" : "a"}]]
if {$round == 1} {
  puts $record "round setup_ns hold_ns slew_violations cap_violations changed_nets"
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_source_$round.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks as it is read,
# so it is read after the wires. Read before them, it picked a register 31 ps early, and the ECO of top-eco-8
# read +9.6 ps on detection_valid where sign-off read -21.8 ps on the same database.
set ::clock_tree_built 1
read_sdc $::env(OGA_FLOW_SDC)
set_propagated_clock [all_clocks]

# Pins, places and masters of every net, to find the nets that a round changed.
proc oga_net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# ROUNDS
# Routing moves every wire, so what is routed is not what was repaired (top-eco-5 ended with a hold miss and
# five slews that its repair had not seen). Each round after the first repairs on the extraction of what the
# last one routed. Setup is repaired with 15 ps in hand and hold with ECO_HOLD_MARGIN (3 ps unless set) beyond
# the flow's margin.
set slew_margin 5
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  set slew_margin $::env(ECO_SLEW_MARGIN)
}
set hold_extra 3
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_extra $::env(ECO_HOLD_MARGIN)
}
set ::env(HOLD_SLACK_MARGIN) [expr {$::env(HOLD_SLACK_MARGIN) + $hold_extra}]
set ::env(SETUP_SLACK_MARGIN) 15
set_thread_count $::env(NUM_CORES)
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
set clean [expr {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0}]

# Where ECO_CLOCK_WINDOW is set, a round is clean only with every port register within that many ps of its
# clock's mean arrival (flow/eco_clock.tcl).
if {[info exists ::env(ECO_CLOCK_WINDOW)]} {
  source $::env(ROOT_DIR)/flow/eco_clock.tcl
  oga_clock::find_registers
  lassign [oga_clock::worst] port_pin port_worst
  utl::info FLW 971 [format "Round %d starts with the worst port register %.1f ps from the mean (%s)." \
    $round [expr {$port_worst * 1e12}] $port_pin]
  if {$port_worst > $oga_clock::window} {
    set clean 0
  }
}
if {$round > 1 && ($clean || $round > $rounds)} {
  puts $record [format "%d %.4f %.4f %d %d -" [expr {$round - 1}] [expr {$setup * 1e9}] [expr {$hold * 1e9}] $slews $caps]
  close $record
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

  # FILL
  # The round before filled its database before anything extracted it.
  set filled [file rootname $::env(ECO_SOURCE)]_fill.odb
  if {![file exists $filled]} {
    utl::error FLW 933 "$filled, the filled database of the last round, is missing."
  }
  file copy -force $filled $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
  exit
}
set before [oga_net_shapes]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {$round > 1} {
  global_route -start_incremental
} else {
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
}

# In the rounds that ECO_STRUCTURAL lists, the moves of flow/eco_structural.tcl act first on what the extracted
# wires show, since the repair below costs the nets that it changes without wires.
if {[info exists ::env(ECO_STRUCTURAL)] && $round in $::env(ECO_STRUCTURAL)} {
  source $::env(ROOT_DIR)/flow/eco_structural.tcl
  oga_structural::run $round
}

repair_design -slew_margin $slew_margin -cap_margin 5

# Hold repair puts each buffer midway between driver and load, and costs it with no wire on the new nets. In
# top-eco-9 and top-eco-10 the buffers of a round's hold repair cost 30 to 35 ps of setup once routed, on paths
# whose setup the repair had kept above its 15 ps margin. Where ECO_HOLD_SETUP_MARGIN is set, setup is repaired
# first, and hold buffers then go only where that much setup slack is left.
if {[info exists ::env(ECO_HOLD_SETUP_MARGIN)]} {
  repair_timing_helper -setup
  log_cmd repair_timing -hold -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} else {
  repair_timing_helper
}

# HOLD ENDPOINTS THAT THE REPAIR LEFT
# repair_timing -hold leaves an endpoint alone when no buffer fits both its hold margin and
# ECO_HOLD_SETUP_MARGIN (RSZ-0064). In top-eco-15 that was the front end's detection_valid pin, at -15.9 ps of
# hold at FF in the test modes and +67.8 ps of setup at SS in sign-off's timing of round 1. Where ECO_HOLD_LADDER
# names buffer masters, slowest first, such an endpoint gets buffers beside its pin one at a time. A buffer that
# would take the pin's setup below ECO_HOLD_LADDER_SETUP (ps) is taken out again and the next master is tried,
# until the pin reaches the hold margin or no master fits. On round 1's routed wires of top-eco-15, a dry run
# added BUFx2_ASAP7_75t_R and BUFx2_ASAP7_75t_SL and took the pin from -15.7 to +6.1 ps of hold and from +68.6
# to +15.7 ps of setup, in the ECO's own timing before routing.
proc oga_pin_slack {pin side} {
  set ends [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    utl::error FLW 934 "No $side path through [get_full_name $pin]."
  }
  return [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
}

# insert_buffer may add a number to the names that it is given, so the buffer is found as the pin's driver.
proc oga_pin_driver {pin} {
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 935 "[get_full_name $pin] has no driving cell."
}

proc oga_undo_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

if {[info exists ::env(ECO_HOLD_LADDER)] && [llength $::env(ECO_HOLD_LADDER)]} {
  set hold_target $::env(HOLD_SLACK_MARGIN)
  set setup_floor $::env(ECO_HOLD_LADDER_SETUP)
  set ladder_count 0
  set short {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    lappend short [get_full_name [$end pin]]
  }
  set short [lsort -unique $short]
  utl::info FLW 936 "Hold ladder: [llength $short] endpoints below 0 after repair."
  foreach pin_name $short {
    set pin [get_pins $pin_name]
    set masters $::env(ECO_HOLD_LADDER)
    while {[llength $masters]} {
      set pin_hold [oga_pin_slack $pin min]
      set pin_setup [oga_pin_slack $pin max]
      if {$pin_hold >= $hold_target} break
      set master [lindex $masters 0]
      set name eco_hold_ladder_${round}_$ladder_count
      set location [[sta::sta_to_db_pin $pin] getAvgXY]
      if {[lindex $location 0]} {
        set location [lrange $location 1 2]
      } else {
        set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
      }
      insert_buffer -buffer_cell $master -load_pins $pin_name -buffer_name $name \
        -net_name ${name}_net -location [lmap v $location {ord::dbu_to_microns $v}]
      set buffer [oga_pin_driver $pin]
      set name [$buffer getName]
      set new_hold [oga_pin_slack $pin min]
      set new_setup [oga_pin_slack $pin max]
      if {$new_setup < $setup_floor} {
        oga_undo_buffer $buffer
        utl::info FLW 937 [format "Hold ladder %s: %s would take setup %.1f -> %.1f ps, hold %.1f -> %.1f; taken out." \
          $pin_name $master $pin_setup $new_setup $pin_hold $new_hold]
        set masters [lrange $masters 1 end]
        continue
      }
      utl::info FLW 938 [format "Hold ladder %s: %s %s, setup %.1f -> %.1f ps, hold %.1f -> %.1f." \
        $pin_name $name $master $pin_setup $new_setup $pin_hold $new_hold]
      incr ladder_count
    }
  }
  utl::info FLW 939 "Hold ladder: $ladder_count buffers."
}

# LATE PORT REGISTERS
# In the rounds that ECO_CLOCK_ROUNDS lists, the moves of flow/eco_clock.tcl act on port registers outside
# ECO_CLOCK_WINDOW, after the repairs, whose buffers they time.
if {[info exists ::env(ECO_CLOCK_ROUNDS)] && $round in $::env(ECO_CLOCK_ROUNDS)} {
  oga_clock::run
}

# A dry run for judging a change: ECO_STOP_BEFORE_ROUTE=1 ends the round after the repairs, with the timing
# that the router would start from, and writes nothing.
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay min -group_path_count 5 -format end
  exit
}

# PORT REGISTERS
# The tree stage holds port registers within TREE_PORT_WINDOW of their clock's mean on estimated wires, and the
# routed clock wires then moved one of them to 49.1 and 49.4 ps (top-eco-9, top-eco-10) against sign-off's
# window of 45.45 ps. Where ECO_PORT_WINDOW is set, each round but the last moves a register outside it by one
# buffer on the extracted wires, and the next round's repair and extraction see the step.
if {[info exists ::env(ECO_PORT_WINDOW)] && $round < $rounds} {
  set ::port_balance_eco $round
  set ::env(TREE_PORT_WINDOW) $::env(ECO_PORT_WINDOW)
  source $::env(ROOT_DIR)/flow/cts_port_registers.tcl
}

# CLOCK NETS
# At the top, a few sinks hang on long clock wires of the root net, with slews of 200 ps that the tree builder
# left. Once repair_clock_nets has buffered the PLL's output net, the timer no longer propagates clk_core from
# the PLL pin, so round 1 of every ECO up to top-eco-11 repaired with ref_clk alone (1,597 hold buffers in
# top-eco-11, and setup -17.5 ps after its reroute). It therefore runs last, and the next round times its buffers.
if {$round == 1 && [info exists ::env(ECO_CLOCK_REPAIR)] && $::env(ECO_CLOCK_REPAIR)} {
  repair_clock_nets
}

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The router takes every net that has a guide as its own, and the incremental global route gives every net a
# guide. With the wires of unchanged nets kept, a tile's reroute stood at 412,046 violations a third of the way
# and then crashed, so every signal wire goes and the block is routed again from the new guides.
set after [oga_net_shapes]
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    incr changed
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 931 "Round $round changed $changed nets."
puts $record [format "%d %.4f %.4f %d %d %d" [expr {$round - 1}] [expr {$setup * 1e9}] [expr {$hold * 1e9}] $slews $caps $changed]
flush $record

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
if {![design_is_routed]} {
  utl::error FLW 932 "ECO round $round left nets unrouted."
}
close $record
orfs_write_db $::env(RESULTS_DIR)/eco_round$round.odb

# The filled copy, in case the next session finds nothing more to repair.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/eco_round${round}_fill.odb
