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
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set name partition_clock_buffer_$count
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TREE_PARTITION_BUFFER)] $name]
    set pin_net [odb::dbNet_create $block ${name}_net]
    $pin_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin_net
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  global_connect
  detailed_placement
  utl::info FLW 941 "Buffered $count partition clock pins."
}

# FAR LEAF SINKS
# The tree builder stops splitting a region once it holds 15 sinks, whatever their spread, so at the top a leaf
# buffer in the middle of a 100 by 23 um region drove registers up to 85 um away, at 170 ps of clock slew. Sinks
# further from their leaf buffer than TREE_LEAF_REACH are grouped by distance, and each group gets a buffer of its
# own at its centre, driven from the net that drives the leaf buffer, so that the group keeps the leaf's depth.
# (Hung below the leaf buffer, such groups arrived a buffer later, and three port registers ended 98 ps after the
# mean arrival.)
proc oga_sink_master {master} {
  return [regexp {^(DFF|SDF|ASYNC|ICG)} $master]
}
if {[info exists ::env(TREE_LEAF_REACH)] && $::env(TREE_LEAF_REACH) ne ""} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::env(TREE_LEAF_REACH)]
  set group_size [ord::microns_to_dbu [expr {$::env(TREE_LEAF_REACH) / 2.0}]]
  set leaf_master [[ord::get_db] findMaster $::env(TREE_LEAF_BUFFER)]
  set groups 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set parent [[$driver findITerm A] getNet]
    if {$parent eq "NULL"} continue
    lassign [$driver getLocation] dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![oga_sink_master [[[$iterm getInst] getMaster] getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far [list $iterm $x $y]
      }
    }
    while {[llength $far]} {
      lassign [lindex $far 0] first fx fy
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink iterm x y
        if {abs($x - $fx) + abs($y - $fy) <= $group_size} { lappend group $sink } else { lappend rest $sink }
      }
      set far $rest
      set sx 0
      set sy 0
      foreach sink $group {
        lassign $sink iterm x y
        incr sx $x
        incr sy $y
      }
      set name leaf_split_buffer_$groups
      set buffer [odb::dbInst_create $block $leaf_master $name]
      set group_net [odb::dbNet_create $block ${name}_net]
      $group_net setSigType CLOCK
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $group_net
        incr moved
      }
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $group_net
      $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr groups
    }
  }
  global_connect
  detailed_placement
  utl::info FLW 942 "Gave $moved far leaf sinks $groups buffers of their own."
}

# TIMING AFTER THE TREE
# The port budgets count from the mean register clock arrival, which exists only now, so the SDC is
# read again with the tree marked as built, and timing is repaired at both corners.
set ::clock_tree_built 1
read_sdc $::env(OGA_FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# SCAN ORDER AFTER THE TREE
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER)} {
  source $::env(ROOT_DIR)/flow/scan_reorder.tcl
}

# PORT REGISTERS
if {[info exists ::env(TREE_PORT_WINDOW)] && $::env(TREE_PORT_WINDOW) ne ""} {
  source $::env(ROOT_DIR)/flow/cts_port_registers.tcl
}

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
