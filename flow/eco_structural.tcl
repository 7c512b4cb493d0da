# STRUCTURAL FIXES ON THE EXTRACTED WIRES
# Sourced by flow/eco.tcl in the rounds that ECO_STRUCTURAL lists, after the extracted wires are read and before
# repair_design. The repair costs every net that it changes without wires (EST-0027), so it cannot
# see a slew or a delay that comes from a long resistive wire. In frontend-eco-11, after two rounds:
# - net3138 (a BUFx10 into 98 loads over 14 um) reached 331 ps of slew at its far loads at FF, against the
#   limit of 320 ps, and the round's repair_design had found 2 slew misses where the timer listed 36;
# - rst_n reached the enable of the configuration's root clock gate through a BUFx5 with 75 loads, at -20.0 ps
#   of setup at SS, after the round's repair had read +9.5 ps on the same path without wires.
# The two moves below act on what the timer reads from the extracted wires, so they do not depend on the
# repair's costing:
# - a net with a load over its slew limit gets its loads split in two halves by place, along the longer side of
#   their box, and each half a buffer of the driver's kind at its centre; each half's wire is then about half
#   as long and carries about half the load;
# - an endpoint below zero setup slack has its path's load taken off the buffer of most loads on the path
#   (at least ECO_STRUCTURAL_FANOUT) and joined to that buffer's input net, which drops one stage.
# Both are logic-preserving: a buffer is added behind a net's driver, or a load moves from a buffer's output
# to its input. Each move is logged with FLW-0940 to FLW-0946.

namespace eval oga_structural {
  variable round 0
  variable count 0
}

# Location of an instance terminal, in DBU.
proc oga_structural::pin_xy {iterm} {
  set xy [$iterm getAvgXY]
  if {[lindex $xy 0]} {
    return [lrange $xy 1 2]
  }
  return [[$iterm getInst] getLocation]
}

proc oga_structural::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc oga_structural::is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Pins over their slew limit at any corner, from the timer's own report.
proc oga_structural::slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc oga_structural::split_net {net} {
  variable round
  variable count
  set block [ord::get_db_block]
  set driver [driver $net]
  if {$driver eq ""} {
    utl::warn FLW 940 "Net [$net getName] over its slew limit has no driving cell; not split."
    return 0
  }
  set master [[$driver getInst] getMaster]
  set master_name [$master getName]
  if {![string match BUF* $master_name]} {
    set master_name BUFx10_ASAP7_75t_SL
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    lassign [pin_xy $iterm] x y
    lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName] $x $y]
  }
  if {[llength $loads] < 4} {
    return [repeat_net $net $driver $master_name $loads]
  }
  set xs [lmap load $loads {lindex $load 2}]
  set ys [lmap load $loads {lindex $load 3}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 2 : 3}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set name [$net getName]
  foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set pins {}
    set sx 0
    set sy 0
    foreach load $group {
      lassign $load inst mterm x y
      lappend pins [get_pins [$inst getName]/$mterm]
      incr sx $x
      incr sy $y
    }
    set n [llength $group]
    set location [list [ord::dbu_to_microns [expr {$sx / $n}]] [ord::dbu_to_microns [expr {$sy / $n}]]]
    set buffer_name eco_split_${round}_$count
    insert_buffer -buffer_cell $master_name -load_pins $pins -buffer_name $buffer_name \
      -net_name ${buffer_name}_net -location $location
    utl::info FLW 941 [format "Split %s: %d loads to %s (%s) at %.2f %.2f." $name $n $buffer_name \
      $master_name {*}$location]
    incr count
  }
  return 1
}

# A net of fewer than four loads is not split. In the rounds that ECO_STRUCTURAL_REPEATER lists, it gets one
# buffer of the driver's kind halfway between its driver and the centre of its loads, which halves each wire: in
# top-eco-18, net2742 ran 129 um from a BUFx16f to one load and stood at 360.6 ps at the start of the second and
# the third round, after repair_design had reported it repaired and changed nothing.
proc oga_structural::repeat_net {net driver master_name loads} {
  variable round
  variable count
  set rounds {}
  if {[info exists ::env(ECO_STRUCTURAL_REPEATER)]} {
    set rounds $::env(ECO_STRUCTURAL_REPEATER)
  }
  if {!($round in $rounds)} {
    utl::warn FLW 940 "Net [$net getName] over its slew limit has [llength $loads] loads; not split."
    return 0
  }
  lassign [pin_xy $driver] dx dy
  set sx 0
  set sy 0
  set pins {}
  foreach load $loads {
    lassign $load inst mterm x y
    lappend pins [get_pins [$inst getName]/$mterm]
    incr sx $x
    incr sy $y
  }
  set n [llength $loads]
  set location [list [ord::dbu_to_microns [expr {($dx + $sx / $n) / 2}]] \
    [ord::dbu_to_microns [expr {($dy + $sy / $n) / 2}]]]
  set buffer_name eco_repeater_${round}_$count
  insert_buffer -buffer_cell $master_name -load_pins $pins -buffer_name $buffer_name \
    -net_name ${buffer_name}_net -location $location
  utl::info FLW 946 [format "Repeater on %s: %d loads behind %s (%s) at %.2f %.2f." [$net getName] $n \
    $buffer_name $master_name {*}$location]
  incr count
  return 1
}

# The path's pins, from startpoint to endpoint.
proc oga_structural::path_pins {end} {
  set pins {}
  foreach pin [[$end path] pins] {
    lappend pins $pin
  }
  # The timer lists them from the endpoint back.
  if {[get_full_name [lindex $pins 0]] eq [get_full_name [$end pin]]} {
    set pins [lreverse $pins]
  }
  return $pins
}

proc oga_structural::bypass {end min_fanout} {
  set block [ord::get_db_block]
  set pins [path_pins $end]
  set best ""
  set best_fanout 0
  # The driver pins on the path are followed by the load pin that the path takes.
  for {set i 0} {$i < [llength $pins] - 1} {incr i} {
    set pin [sta::sta_to_db_pin [lindex $pins $i]]
    if {$pin eq "NULL" || [$pin isInputSignal] || ![$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [$pin getNet]
    set fanout [expr {[llength [$net getITerms]] - 1}]
    if {$fanout < $min_fanout || [is_clock_net $net]} continue
    set next [sta::sta_to_db_pin [lindex $pins [expr {$i + 1}]]]
    if {$next eq "NULL"} continue
    if {$fanout > $best_fanout} {
      set best [list $inst $next]
      set best_fanout $fanout
    }
  }
  set endpoint [get_full_name [$end pin]]
  if {$best eq ""} {
    utl::warn FLW 942 "Setup path to $endpoint has no buffer of $min_fanout loads or more; left to the repair."
    return 0
  }
  lassign $best inst load
  set input_net [[$inst findITerm A] getNet]
  set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
  $load disconnect
  $load connect $input_net
  utl::info FLW 943 [format "Setup path to %s: %s moved from %s (%d loads) to its input net %s." \
    $endpoint $load_name [$inst getName] $best_fanout [$input_net getName]]
  return 1
}

proc oga_structural::run {round_number} {
  variable round
  set round $round_number
  set min_fanout 16
  if {[info exists ::env(ECO_STRUCTURAL_FANOUT)]} {
    set min_fanout $::env(ECO_STRUCTURAL_FANOUT)
  }
  set block [ord::get_db_block]

  # Setup first, while every net on the failing paths still has its extracted wires.
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  set moved 0
  set seen {}
  foreach end $ends {
    set endpoint [get_full_name [$end pin]]
    if {[dict exists $seen $endpoint]} continue
    dict set seen $endpoint 1
    utl::info FLW 943 "Setup path to $endpoint at [get_property $end slack]."
    incr moved [bypass $end $min_fanout]
  }

  # Slews, on the timer's view after the moves: a net that a move changed has no wires in it any more.
  set nets {}
  foreach pin_name [slew_violators] {
    set pin [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [is_clock_net $net]} continue
    dict set nets [$net getName] $net
  }
  # A reroute moves the slew of a large net by tens of picoseconds either way: in frontend-eco-12 (the third
  # round), net3541 (111 loads) went from 279.6 ps to 362.2 ps, net3802 (70 loads) from 293.4 ps to 258.1 ps.
  # Where ECO_STRUCTURAL_SLEW gives a round and a slew in ps (ROUND=PS), that round also splits every net with a
  # load over that slew at any corner.
  set threshold ""
  if {[info exists ::env(ECO_STRUCTURAL_SLEW)]} {
    foreach pair $::env(ECO_STRUCTURAL_SLEW) {
      lassign [split $pair =] at value
      if {$at == $round} {
        set threshold $value
      }
    }
  }
  if {$threshold ne ""} {
    set near 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $nets [$net getName]] || [is_clock_net $net]} continue
      if {[llength [$net getITerms]] < 5} continue
      set worst 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
      if {$worst > $threshold} {
        dict set nets [$net getName] $net
        incr near
        utl::info FLW 945 [format "Net %s: a load at %.1f ps, over %s ps." [$net getName] $worst $threshold]
      }
    }
    utl::info FLW 945 "$near nets over $threshold ps."
  }
  set split 0
  dict for {name net} $nets {
    incr split [split_net $net]
  }
  utl::info FLW 944 "Structural fixes: $moved setup paths shortened, $split nets split."
}
