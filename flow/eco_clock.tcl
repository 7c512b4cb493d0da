# CLOCK MOVES FOR LATE PORT REGISTERS
# Sourced by flow/eco.tcl where ECO_CLOCK_WINDOW is set, once the extracted wires and the constraints are read.
# It measures port registers as the port step does (flow/cts_port_registers.tcl): sign-off's clock arrival of
# each register, against its clock's mean at the corner with the latest mean. A round whose port registers are
# not all within ECO_CLOCK_WINDOW ps of the mean is not clean, and in the rounds that ECO_CLOCK_ROUNDS lists,
# oga_clock::run acts on the late ones after the round's repairs.
#
# Cause (top-eco-18). The tree stage hung a late port register, u_readout_stage.stage[1], on a buffer of its own
# from the root of the register tree, 187 um away. Round 1 of the ECO buffered that long clock wire for its length
# (repair_clock_nets) with a BUFx2 and a BUFx3, and round 2's port step hung the register's buffer above the
# BUFx3, which was left driving nothing. The register's clock then crossed 187 um behind the BUFx2, 65.5 ps after
# the mean at SS in sign-off, against a window of 45.45 ps. The port step can only hang a late register higher in
# the tree, and the BUFx2 was already right below the root.
#
# Moves, each logic-preserving and logged with FLW-0970 to FLW-0977:
# - a buffer that loads a net on a late register's clock path and drives nothing is removed; the tree builder's
#   dummy loads (clkload*) are there to balance the tree and stay;
# - each buffer on a late register's clock path weaker than the tree's leaf buffer (TREE_LEAF_BUFFER) is tried
#   at the leaf buffer's drive with its own threshold voltage (BUFx2_ASAP7_75t_SL becomes BUFx12f_ASAP7_75t_SL).
#   The change that moves the register's clock earliest is kept, and the steps repeat while the register is
#   late and a candidate is left. A change that takes setup or hold below ECO_CLOCK_SLACK ps (or below where it
#   was, if lower), or puts another port register outside the window, is taken back.
# A stage of its own after the rounds, with these moves and a reroute of the whole block, was tried on
# top-eco-18: its reroute took net2742 (129 um to one load) back to 360.6 ps of slew, and no round followed to
# repair it. The moves therefore run inside the rounds, and the next round repairs what the reroute does.

namespace eval oga_clock {
  variable registers {}
  variable window 0
}

# Registers on paths from and to the ports, less clock ports and those that TREE_PORT_IGNORE matches.
proc oga_clock::find_registers {} {
  variable registers
  variable window
  set window [expr {$::env(ECO_CLOCK_WINDOW) * 1e-12}]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set ends {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && ![regexp "^($::env(TREE_PORT_IGNORE))\$" $name]} { lappend ends $port }
  }
  set registers {}
  foreach pin [get_fanout -from $ends -endpoints_only -flat -trace_arcs enabled] {
    if {[sta::object_type $pin] eq "Pin"} { dict set registers [get_full_name [$pin instance]] 1 }
  }
  set ends {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && ![regexp "^($::env(TREE_PORT_IGNORE))\$" $name]} { lappend ends $port }
  }
  foreach pin [get_fanin -to $ends -startpoints_only -flat -trace_arcs enabled] {
    if {[sta::object_type $pin] eq "Pin"} { dict set registers [get_full_name [$pin instance]] 1 }
  }
  utl::info FLW 970 "[dict size $registers] registers on port paths."
}

# {clock-pin-name offset-seconds} of every port register.
proc oga_clock::offsets {} {
  variable registers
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
      if {![dict exists $registers [get_full_name [$pin instance]]]} continue
      dict set offsets [get_full_name $pin] [expr {[dict get $corners $corner] - $mean}]
    }
  }
  return $offsets
}

# {pin offset-seconds} of the register furthest from its mean.
proc oga_clock::worst {{offsets ""}} {
  if {$offsets eq ""} {
    set offsets [offsets]
  }
  set worst_pin ""
  set worst 0
  dict for {pin offset} $offsets {
    if {abs($offset) > $worst} {
      set worst [expr {abs($offset)}]
      set worst_pin $pin
    }
  }
  return [list $worst_pin $worst]
}

proc oga_clock::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The nets of a clock path, from a register's clock pin up through buffers.
proc oga_clock::path_nets {iterm} {
  set nets {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    lappend nets $net
    set inst [driver $net]
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} break
    set iterm [$inst findITerm A]
  }
  return $nets
}

proc oga_clock::run {} {
  variable window
  set slack_floor [expr {$::env(ECO_CLOCK_SLACK) * 1e-12}]
  set leaf_master $::env(TREE_LEAF_BUFFER)
  regexp {^BUFx([0-9]+)} $leaf_master -> leaf_drive
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]

  # Buffers that drive nothing.
  set removed 0
  set offsets [offsets]
  dict for {pin_name offset} $offsets {
    if {$offset <= $window} continue
    foreach net [path_nets [sta::sta_to_db_pin [get_pins $pin_name]]] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        if {[string match clkload* [$inst getName]]} continue
        set out [$inst findITerm Y]
        set out_net [$out getNet]
        if {$out_net ne "NULL" && ([llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]])} continue
        utl::info FLW 972 "[$inst getName] ([[$inst getMaster] getName]) on the clock path of $pin_name drives nothing; removed."
        $iterm disconnect
        $out disconnect
        odb::dbInst_destroy $inst
        if {$out_net ne "NULL"} {
          odb::dbNet_destroy $out_net
        }
        incr removed
      }
    }
  }

  # Weak buffers on the clock paths of late registers.
  set resized 0
  set offsets [offsets]
  dict for {pin_name offset} $offsets {
    if {$offset <= $window} continue
    set sink [sta::sta_to_db_pin [get_pins $pin_name]]
    utl::info FLW 973 [format "%s is %.1f ps late." $pin_name [expr {$offset * 1e12}]]
    while {[dict get $offsets $pin_name] > $window} {
      set candidates {}
      foreach net [path_nets $sink] {
        set inst [driver $net]
        if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} continue
        set master_name [[$inst getMaster] getName]
        if {[regexp {^BUFx([0-9]+)[a-z]*_(ASAP7_75t_[A-Z]+)$} $master_name -> drive vt] && $drive < $leaf_drive} {
          set target [regsub {_ASAP7_75t_[A-Z]+$} $leaf_master "_$vt"]
          if {[[ord::get_db] findMaster $target] ne "NULL"} {
            lappend candidates [list $inst $master_name $target]
          }
        }
      }
      set best ""
      set best_offset [dict get $offsets $pin_name]
      foreach candidate $candidates {
        lassign $candidate inst from to
        replace_cell [$inst getName] $to
        set trial [offsets]
        set trial_setup [sta::worst_slack_cmd max]
        set trial_hold [sta::worst_slack_cmd min]
        set outside 0
        dict for {other other_offset} $trial {
          if {$other ne $pin_name && abs($other_offset) > $window} { incr outside }
        }
        utl::info FLW 974 [format "Trial %s %s -> %s: %s at %.1f ps, setup %.1f ps, hold %.1f ps, %d others outside." \
          [$inst getName] $from $to $pin_name [expr {[dict get $trial $pin_name] * 1e12}] \
          [expr {$trial_setup * 1e12}] [expr {$trial_hold * 1e12}] $outside]
        if {!$outside && $trial_setup >= min($setup, $slack_floor) && $trial_hold >= min($hold, $slack_floor) &&
            [dict get $trial $pin_name] < $best_offset} {
          set best $candidate
          set best_offset [dict get $trial $pin_name]
        }
        replace_cell [$inst getName] $from
      }
      if {$best eq ""} {
        utl::warn FLW 975 [format "%s stays %.1f ps late: no buffer on its clock path can be changed." \
          $pin_name [expr {[dict get $offsets $pin_name] * 1e12}]]
        break
      }
      lassign $best inst from to
      replace_cell [$inst getName] $to
      incr resized
      set offsets [offsets]
      utl::info FLW 976 [format "%s %s -> %s: %s now %.1f ps from the mean." \
        [$inst getName] $from $to $pin_name [expr {[dict get $offsets $pin_name] * 1e12}]]
    }
  }
  lassign [worst $offsets] worst_pin worst
  utl::info FLW 977 [format "Clock moves: %d buffers removed, %d resized; worst port register %.1f ps (%s), setup %.1f ps, hold %.1f ps." \
    $removed $resized [expr {$worst * 1e12}] $worst_pin [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
