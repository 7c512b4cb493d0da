# PARTITION DERATES IN THE TIMING VIEW
# write_timing_model leaves out the partition's own timing derates (5% early and late, and the grid macros'
# 10%): a view written with or without them is the same file. The top puts its own derates on a view's delay
# arcs, but not on its setup and hold checks, and it derates the clock-to-output arc as one cell. So the front
# end's view asked for 70 ps of setup at detection_valid where the partition, timed alone with its derates,
# needs 98 ps, and flat timing of top-eco-12 missed setup there by 6.5 ps while the views passed it by 13.1 ps.
#
# This step times the partition twice in the view's session, with its constraints' derates and with none, and
# moves the view by the difference, pin by pin:
# - An input's setup and hold checks grow by what the derates take from its worst setup and hold paths, less
#   any change in the input's own arrival.
# - An output gets two clock-to-output arcs in place of one. The late arc is shifted so that the top's late
#   derate gives the latest derated arrival of the partition timed alone, the early arc so that the top's early
#   derate gives the earliest. The timer takes the later arc for setup and the earlier one for hold.
# Each arc keeps the model's slope against load. The step reports what it moved and fails where a pin of the
# view can't be matched with the design.
#
# INPUT TRANSITION
# The model times every input from a sharp edge and gives its pins no slew limit. In top-eco-13, 93 partition
# inputs saw more than 320 ps of slew, up to 757 ps, on distribution nets that one buffer drives to all four tiles,
# and flat timing missed setup by 13.5 ps at a tile input whose view passed it by 102 ps. So each data input gets
# the cells' own limit (default_max_transition in every ASAP7 library) as its max_transition, and its setup check
# becomes a table over the transition at the pin, measured in the same session with the derates at each
# transition of view_ocv::transitions. The check never falls as the edge slows. Hold keeps the sharp edge's
# value, the earliest arrival inside.

namespace eval view_ocv {
  # Transitions at a data input, in ps, at which its setup check is measured; the last is its limit.
  variable transitions {0 40 80 160 320}
}

# The top's derates, which the top's timer puts on each delay arc of a view.
proc view_ocv::top_derates {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set_timing_derate -early ([0-9.]+)\s*$} $text -> early] ||
      ![regexp -line {^set_timing_derate -late ([0-9.]+)\s*$} $text -> late]} {
    utl::error FLW 960 "No global early and late set_timing_derate in $file."
  }
  return [list $early $late]
}

# A number from a pin property; "" where the timer has none.
proc view_ocv::number {object property} {
  if {[catch {get_property $object $property} value] || ![string is double -strict $value] ||
      abs($value) > 1e9} {
    return ""
  }
  return $value
}

# Largest of the numbers given, "" if none.
proc view_ocv::largest {args} {
  set values [lsearch -all -inline -not $args ""]
  if {![llength $values]} { return "" }
  return [tcl::mathfunc::max {*}$values]
}

proc view_ocv::smallest {args} {
  set values [lsearch -all -inline -not $args ""]
  if {![llength $values]} { return "" }
  return [tcl::mathfunc::min {*}$values]
}

# Timing of every data port, in one derate setting.
# A port object has no arrival property, so its pin is read.
proc view_ocv::measure {} {
  set figures [dict create]
  foreach input [all_inputs] {
    set name [get_full_name $input]
    set port [sta::get_port_pin_error port $input]
    dict set figures $name [list \
      slack_max [view_ocv::number $port slack_max] slack_min [view_ocv::number $port slack_min] \
      arrival_max [view_ocv::largest [view_ocv::number $port arrival_max_rise] [view_ocv::number $port arrival_max_fall]] \
      arrival_min [view_ocv::smallest [view_ocv::number $port arrival_min_rise] [view_ocv::number $port arrival_min_fall]]]
  }
  foreach output [all_outputs] {
    set name [get_full_name $output]
    set port [sta::get_port_pin_error port $output]
    set entry {}
    foreach side {max min} {
      foreach edge {rise fall} {
        lappend entry arrival_${side}_$edge [view_ocv::number $port arrival_${side}_$edge]
      }
    }
    dict set figures $name $entry
  }
  return $figures
}

# Setup slack of every data input at each transition of view_ocv::transitions after the first, in the
# session's present derates. The inputs go back to a sharp edge afterwards.
proc view_ocv::sweep {} {
  set figures [dict create]
  set inputs [all_inputs -no_clocks]
  foreach transition [lrange $view_ocv::transitions 1 end] {
    set_input_transition $transition $inputs
    foreach input $inputs {
      set port [sta::get_port_pin_error port $input]
      dict set figures $transition [get_full_name $input] [view_ocv::number $port slack_max]
    }
  }
  set_input_transition 0 $inputs
  return $figures
}

# The whole step on a view just written from this session's design, constraints and derates.
proc view_ocv::apply {lib_file top_sdc} {
  set derated [view_ocv::measure]
  set swept [view_ocv::sweep]
  set data_inputs [lmap input [all_inputs -no_clocks] {get_full_name $input}]
  unset_timing_derate
  set plain [view_ocv::measure]
  view_ocv::carry $lib_file $derated $plain $top_sdc $swept $data_inputs
}

# The named scalar tables of a timing group become tables over the constrained pin's transition: the scalar
# plus the margin at each transition. A check may hold one edge only, as the top's APB and reset inputs do, so a
# missing table is passed over, and a check with none of them fails.
proc view_ocv::transition_tables {group tables margins} {
  set index [join [lmap t $view_ocv::transitions {format %.5f $t}] ", "]
  set found 0
  foreach table $tables {
    set pattern "${table}\\(scalar\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]*)\"\\);\\s*\\x7d"
    if {![regexp -indices $pattern $group whole value_range]} {
      if {[regexp "${table}\\(" $group]} {
        utl::error FLW 968 "A setup check of the view has a $table that is not scalar."
      }
      continue
    }
    incr found
    set value [string trim [string range $group {*}$value_range]]
    set values [join [lmap margin $margins {format %.5f [expr {$value + $margin}]}] ", "]
    set replacement "${table}(view_ocv_transition) \x7b\n          index_1(\"$index\");\n          values(\"$values\");\n        \x7d"
    set group [string replace $group {*}$whole $replacement]
  }
  if {!$found} {
    utl::error FLW 968 "A setup check of the view has none of the scalar tables $tables."
  }
  return $group
}

# Braces of a Liberty group: index of the brace that closes the one at $open.
proc view_ocv::closing {text open} {
  set depth 0
  set length [string length $text]
  for {set i $open} {$i < $length} {incr i} {
    set c [string index $text $i]
    if {$c eq "\{"} {
      incr depth
    } elseif {$c eq "\}"} {
      incr depth -1
      if {$depth == 0} { return $i }
    }
  }
  utl::error FLW 961 "Unbalanced braces in the timing view."
}

# Adds $shift to every number of each values(...) of the named table groups in a timing group.
proc view_ocv::shift_tables {group tables shift} {
  foreach table $tables {
    set pattern "(${table}\\(\[^)\]*\\)\\s*\\x7b\[^\\x7d\]*?values\\(\")(\[^\"\]*)(\")"
    if {![regexp -indices $pattern $group -> head numbers tail]} continue
    set old [string range $group {*}$numbers]
    set new [join [lmap value [split $old ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]
    set group [string replace $group {*}$numbers $new]
  }
  return $group
}

# A table's value at one load, by linear interpolation between its entries and beyond its ends.
proc view_ocv::at_load {group table load} {
  set pattern "${table}\\(\[^)\]*\\)\\s*\\x7b\\s*index_1\\(\"(\[^\"\]*)\"\\);\\s*values\\(\"(\[^\"\]*)\"\\)"
  if {![regexp $pattern $group -> index values]} { return "" }
  set loads [lmap v [split $index ,] {string trim $v}]
  set delays [lmap v [split $values ,] {string trim $v}]
  set last [expr {[llength $loads] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $loads [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $loads $i [expr {$i + 1}]] x1 x2
  lassign [lrange $delays $i [expr {$i + 1}]] y1 y2
  return [expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}]
}

# Moves the view's arcs by the difference between the two measurements.
proc view_ocv::carry {lib_file derated plain top_sdc swept data_inputs} {
  lassign [view_ocv::top_derates $top_sdc] top_early top_late
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set limit [lindex $view_ocv::transitions end]
  set template [string first "  lu_table_template(" $text]
  if {$template < 0} {
    utl::error FLW 969 "The view $lib_file has no table template to put the transition template beside."
  }
  set index [join [lmap t $view_ocv::transitions {format %.5f $t}] ", "]
  set group "  lu_table_template(view_ocv_transition) \{\n    variable_1 : constrained_pin_transition;\n"
  append group "    index_1(\"$index\");\n  \}\n"
  set text "[string range $text 0 [expr {$template - 1}]]$group[string range $text $template end]"
  set limited 0
  set worst_slope {0 -}

  set moved_inputs 0
  set moved_outputs 0
  set worst_setup {0 -}
  set worst_hold {0 -}
  set worst_out {0 -}
  set out ""
  set position 0
  set pattern {pin\("([^"]+)"\)\s*\{}
  while {[regexp -start $position -indices $pattern $text whole name_range]} {
    set open [expr {[lindex $whole 1]}]
    set close [view_ocv::closing $text $open]
    set name [string range $text {*}$name_range]
    set body [string range $text [lindex $whole 0] $close]
    append out [string range $text $position [expr {[lindex $whole 0] - 1}]]
    set position [expr {$close + 1}]
    if {![regexp {direction : (\w+);} $body -> direction] || ![regexp {timing\(\)} $body]} {
      append out $body
      continue
    }
    if {![dict exists $derated $name] || ![dict exists $plain $name]} {
      utl::error FLW 962 "The view's pin $name is no data port of the design."
    }
    set d [dict get $derated $name]
    set p [dict get $plain $name]
    if {$direction eq "input" && $name in $data_inputs} {
      regsub {direction : input;} $body "direction : input;\n      max_transition : [format %.1f $limit];" body
      incr limited
    }

    # Each timing group of the pin, edited in turn.
    set new_body ""
    set at 0
    while {[regexp -start $at -indices {timing\(\)\s*\{} $body group_start]} {
      set group_open [lindex $group_start 1]
      set group_close [view_ocv::closing $body $group_open]
      set group [string range $body [lindex $group_start 0] $group_close]
      append new_body [string range $body $at [expr {[lindex $group_start 0] - 1}]]
      set at [expr {$group_close + 1}]
      regexp {timing_type : (\w+);} $group -> type
      if {$direction eq "input" && $type in {setup_rising hold_rising}} {
        set side [expr {$type eq "setup_rising" ? "max" : "min"}]
        set sd [dict get $d slack_$side]
        set sp [dict get $p slack_$side]
        set ad [dict get $d arrival_$side]
        set ap [dict get $p arrival_$side]
        if {$sd eq "" || $sp eq ""} {
          utl::error FLW 963 "Input $name has a $type arc but no $side slack in the view's session."
        }
        if {$ad eq "" || $ap eq ""} { set ad 0; set ap 0 }
        # The check grows by the slack that the derates take, less what they take through the port's own
        # arrival: that arrival comes before the view's pin, and the top derates it itself.
        if {$side eq "max"} {
          set margin [expr {max(0.0, ($sp - $sd) - ($ad - $ap))}]
        } else {
          set margin [expr {max(0.0, ($sp - $sd) + ($ad - $ap))}]
        }
        if {$side eq "max"} {
          # The margin at each transition, from the derated slack at that transition; never falling.
          set margins [list $margin]
          foreach transition [lrange $view_ocv::transitions 1 end] {
            set st [dict get $swept $transition $name]
            if {$st eq ""} {
              utl::error FLW 970 "Input $name has no setup slack at a transition of $transition ps."
            }
            set next [expr {max([lindex $margins end], ($sp - $st) - ($ad - $ap))}]
            lappend margins $next
          }
          if {[lindex $margins end] - $margin > [lindex $worst_slope 0]} {
            set worst_slope [list [expr {[lindex $margins end] - $margin}] $name]
          }
          set group [view_ocv::transition_tables $group {rise_constraint fall_constraint} $margins]
        } else {
          set group [view_ocv::shift_tables $group {rise_constraint fall_constraint} $margin]
        }
        if {$type eq "setup_rising" && $margin > [lindex $worst_setup 0]} { set worst_setup [list $margin $name] }
        if {$type eq "hold_rising" && $margin > [lindex $worst_hold 0]} { set worst_hold [list $margin $name] }
        incr moved_inputs
        append new_body $group
      } elseif {$direction eq "output" && $type eq "rising_edge"} {
        # The timer keeps only the first of two plain arcs between the same pins. Complementary conditions on
        # the clock pin keep both, and with no case analysis on that pin both stay active.
        # The table counts the whole net, and the top adds the pin's own capacitance to every net it drives, so
        # the partition's arrival with no outside load matches the table at that capacitance.
        if {![regexp {capacitance : ([0-9.eE+-]+);} $body -> pin_load]} {
          utl::error FLW 967 "Output $name has no capacitance in the view."
        }
        if {![regexp {related_pin : "([^"]+)";} $group -> clock]} {
          utl::error FLW 966 "Output $name has a clock-to-output arc with no related pin."
        }
        set copies ""
        foreach {side factor condition} [list max $top_late $clock min $top_early !$clock] {
          regsub {timing_type : rising_edge;} $group "timing_type : rising_edge;\n        when : \"$condition\";" copy
          foreach {table edge} {cell_rise rise cell_fall fall} {
            set target [dict get $d arrival_${side}_$edge]
            set own [view_ocv::at_load $copy $table $pin_load]
            if {$target eq "" || $own eq ""} {
              utl::error FLW 964 "Output $name has no $side $edge arrival or no $table table."
            }
            set shift [expr {$target / $factor - $own}]
            set copy [view_ocv::shift_tables $copy [list $table] $shift]
            if {abs($shift) > abs([lindex $worst_out 0])} { set worst_out [list $shift "$name $side $edge"] }
          }
          if {$copies ne ""} { append copies "\n      " }
          append copies $copy
        }
        incr moved_outputs
        append new_body $copies
      } else {
        append new_body $group
      }
    }
    append new_body [string range $body $at end]
    append out $new_body
  }
  append out [string range $text $position end]

  set channel [open $lib_file w]
  puts -nonewline $channel $out
  close $channel
  utl::info FLW 965 "Partition derates carried into $lib_file: $moved_inputs input checks, $moved_outputs outputs\
    (two arcs each; top derates $top_early and $top_late). Largest setup increase\
    [format %.1f [lindex $worst_setup 0]] ps at [lindex $worst_setup 1], hold increase\
    [format %.1f [lindex $worst_hold 0]] ps at [lindex $worst_hold 1], largest arc shift\
    [format %.1f [lindex $worst_out 0]] ps at [lindex $worst_out 1]. $limited data inputs limited to\
    [format %.0f $limit] ps of transition; largest setup increase from a sharp edge to that transition\
    [format %.1f [lindex $worst_slope 0]] ps at [lindex $worst_slope 1]."
}
