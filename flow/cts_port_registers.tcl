# PORT REGISTER ARRIVALS
# Sign-off holds every register on a port path within 5% of the period of its clock's mean arrival, but the
# tree builder balances those registers with all the others. It left a readout slot flop 85 ps early and
# detection_seen 72 ps late at SS (top-eco-5). Here each port register further than TREE_PORT_WINDOW ps from
# the mean is moved in steps of one buffer: a late group gets a buffer of its own from one level higher in the
# tree, and an early group a buffer below its leaf. The steps repeat on fresh arrivals, at most four times.
# The ECO sources this script too (ECO_PORT_WINDOW in eco.tcl), with ::port_balance_eco set to its round: it
# then takes one step on the extracted wires, and leaves legalization, parasitics and the check of the step to
# the ECO and its next round.
if {![info exists ::port_balance_eco]} {
  set ::port_balance_eco ""
}
set block [ord::get_db_block]
set window [expr {$::env(TREE_PORT_WINDOW) * 1e-12}]
set ::step_master [[ord::get_db] findMaster $::env(TREE_LEAF_BUFFER)]

# PORT REGISTERS
# Clock ports and those that TREE_PORT_IGNORE matches (scan, test and reset ports, which carry no data to a
# register's data pin) are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && ![regexp "^($::env(TREE_PORT_IGNORE))\$" $name]} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && ![regexp "^($::env(TREE_PORT_IGNORE))\$" $name]} { lappend outputs $port }
}
set ::port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] \
               [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]] {
  if {[sta::object_type $pin] ne "Pin"} continue
  dict set ::port_registers [get_full_name [$pin instance]] 1
}
utl::info FLW 960 "[dict size $::port_registers] registers on port paths."

# The register's offset from its clock's mean at the corner with the latest mean.
proc oga_port_offsets {} {
  set offsets {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock $::env(TREE_PORT_CLOCKS) {
    if {![dict exists $all $clock]} continue
    set sums {}
    dict for {pin corners} [dict get $all $clock] {
      dict for {corner time} $corners { dict lappend sums $corner $time }
    }
    set corner ""
    set mean -1
    dict for {name times} $sums {
      set value [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$value > $mean} {
        set mean $value
        set corner $name
      }
    }
    dict for {pin corners} [dict get $all $clock] {
      if {![dict exists $::port_registers [get_full_name [$pin instance]]]} continue
      lappend offsets [list [sta::sta_to_db_pin $pin] [expr {[dict get $corners $corner] - $mean}]]
    }
  }
  return $offsets
}

proc oga_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc oga_step_buffer {input sinks} {
  set block [ord::get_db_block]
  set name [expr {$::port_balance_eco eq "" ? "" : "eco${::port_balance_eco}_"}]port_skew_buffer_$::port_buffers
  incr ::port_buffers
  set buffer [odb::dbInst_create $block $::step_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set x 0
  set y 0
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] sx sy
    incr x $sx
    incr y $sy
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
}

set ::port_buffers 0
set passes [expr {$::port_balance_eco eq "" ? 4 : 1}]
for {set pass 1} {$pass <= $passes} {incr pass} {
  set late {}
  set early {}
  set worst 0
  foreach entry [oga_port_offsets] {
    lassign $entry iterm offset
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) <= $window} continue
    set key [[$iterm getNet] getName]
    if {$offset > 0} { dict lappend late $key $iterm } else { dict lappend early $key $iterm }
  }
  utl::info FLW 961 [format "Pass %d: worst port register offset %.1f ps, %d late and %d early groups." \
    $pass [expr {$worst * 1e12}] [dict size $late] [dict size $early]]
  if {![dict size $late] && ![dict size $early]} break

  dict for {key sinks} $late {
    set net [$block findNet $key]
    set driver [oga_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::warn FLW 962 "[llength $sinks] late port registers on $key hang below a [expr {$driver eq "" ? "port" : [[$driver getMaster] getName]}], so they stay."
      continue
    }
    set parent [[$driver findITerm A] getNet]
    if {[string match *port_skew_buffer_* [$driver getName]]} {
      # Already on a buffer of its own: hang that buffer one level higher.
      set grand [oga_driver $parent]
      if {$grand eq "" || ![string match BUF* [[$grand getMaster] getName]]} {
        utl::warn FLW 963 "[$driver getName] is at the top of its branch."
        continue
      }
      set input [$driver findITerm A]
      $input disconnect
      $input connect [[$grand findITerm A] getNet]
    } else {
      oga_step_buffer $parent $sinks
    }
  }
  dict for {key sinks} $early {
    oga_step_buffer [$block findNet $key] $sinks
  }
  if {$::port_balance_eco eq ""} {
    estimate_parasitics -placement
  }
}
if {$::port_balance_eco eq ""} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 964 "Added $::port_buffers buffers to balance port registers."
