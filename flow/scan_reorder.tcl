set block [ord::get_db_block]

# CHAINS FROM THE PORTS
# Placement buffered the long port hops, so a chain is followed through repeaters to each scan input.
proc scan_successors {net port} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[$net getBTerms] eq [list $port]} {
      lappend found $port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
set orders {}
set heads {}
set chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {1} {
    set found [scan_successors $net $port]
    if {[llength $found] != 1 || [llength $order] > $flop_count} {
      utl::error FLW 980 "Chain $chain has [llength $found] successors after [llength $order] flops."
    }
    set next [lindex $found 0]
    if {$next eq $port} {
      break
    }
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  lappend orders $order
  lappend heads [[[lindex $order 0] findITerm SI] getNet]
  incr chained [llength $order]
}
if {$chained != $flop_count} {
  utl::error FLW 981 "[expr {$flop_count - $chained}] of $flop_count scan flops are on no chain."
}

# HOP COST
# A hop between two leaves loses the early and late derates on both clock paths below their common buffer,
# which at the fast corner takes most of the 19 ps of hold slack that a hop on one leaf has (47 ps at the slow
# corner). The cost of a hop counts the hold buffers that it is expected to need once its skew passes the
# budget, which keeps the 4 ps repair margin and some spread out of that slack, and adds its length. Slow-corner misses nearly always come with a fast one on the same hop, so they
# count half. Hops over 50 um are kept out, because shift paths are also timed at the functional period.
namespace eval scan_reorder {
  variable budget {fast {12.5 12.0 1.0} slow {39.0 12.0 0.5}}
  variable far 50.0
  variable penalty 100.0
  variable per_micron 0.05

  proc cost {from to} {
    variable x
    variable y
    variable group
    variable hold
    variable per_micron
    variable far
    variable penalty
    set length [expr {abs($x($from) - $x($to)) + abs($y($from) - $y($to))}]
    if {![info exists group($from)] || ![info exists group($to)]} {
      return [expr {$per_micron * $length}]
    }
    set result [expr {$hold($group($from),$group($to)) + $per_micron * $length}]
    if {$length > $far} {
      set result [expr {$result + $penalty}]
    }
    return $result
  }

  # Runs of one to three flops move beside one of their candidates, forward or reversed, while the cost falls.
  proc improve {first last candidates_name} {
    variable next
    variable previous
    upvar $candidates_name candidates
    for {set pass 0} {$pass < 30} {incr pass} {
      set moved 0
      foreach start [lsort -integer [array names candidates]] {
        foreach length {1 2 3} {
          set segment [list $start]
          while {[llength $segment] < $length && $next([lindex $segment end]) ne $last} {
            lappend segment $next([lindex $segment end])
          }
          if {[llength $segment] < $length} {
            break
          }
          set end [lindex $segment end]
          set before $previous($start)
          set after $next($end)
          set forward 0.0
          set backward 0.0
          foreach from [lrange $segment 0 end-1] to [lrange $segment 1 end] {
            set forward [expr {$forward + [cost $from $to]}]
            set backward [expr {$backward + [cost $to $from]}]
          }
          set gain [expr {[cost $before $start] + [cost $end $after] - [cost $before $after]}]
          set best 1e-9
          set where {}
          foreach target [concat $candidates($start) $candidates($end)] {
            if {$target in $segment} {
              continue
            }
            foreach {left right} [list $target $next($target) $previous($target) $target] {
              if {$left in $segment || $right in $segment || $left eq $last || $right eq $first
                  || ($left eq $before && $right eq $after)} {
                continue
              }
              set base [cost $left $right]
              set saving [expr {$gain - [cost $left $start] - [cost $end $right] + $base}]
              if {$saving > $best} {
                set best $saving
                set where [list $left $right $segment]
              }
              set saving [expr {$gain - [cost $left $end] - [cost $start $right] + $base - $backward + $forward}]
              if {$saving > $best} {
                set best $saving
                set where [list $left $right [lreverse $segment]]
              }
            }
          }
          if {[llength $where]} {
            lassign $where left right segment
            set next($before) $after
            set previous($after) $before
            set run [concat [list $left] $segment [list $right]]
            foreach from [lrange $run 0 end-1] to [lrange $run 1 end] {
              set next($from) $to
              set previous($to) $from
            }
            incr moved
            break
          }
        }
      }
      if {!$moved} {
        break
      }
    }
    return $pass
  }
}

# CLOCK PATHS
# Each leaf keeps its path of clock buffers up to the port, with the early and late arrival at every buffer.
proc scan_rise_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    utl::error FLW 982 "No rising clock arrival at [get_full_name $pin] in the $scene corner."
  }
  return [list $early $late]
}

set scenes [dict keys $scan_reorder::budget]
set leaves {}
foreach order $orders {
  foreach inst $order {
    set net [[$inst findITerm CLK] getNet]
    set leaf [$net getName]
    if {[dict exists $leaves $leaf]} {
      continue
    }
    set path {}
    while {[llength [$net getBTerms]] == 0} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || [llength $path] > 64} {
        utl::error FLW 983 "Clock net [$net getName] has no driver on the way to a port."
      }
      set node "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      lappend path $node
      if {![info exists arrival([lindex $scenes 0],$node)]} {
        foreach scene $scenes {
          set arrival($scene,$node) [scan_rise_arrival [get_pins $node] $scene]
        }
      }
      set net NULL
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "NULL"} {
        utl::error FLW 983 "Clock buffer [[$driver getInst] getName] has no clock input."
      }
    }
    # Paths that meet only at the port get no credit.
    set node [[lindex [$net getBTerms] 0] getName]
    lappend path $node
    foreach scene $scenes {
      set arrival($scene,$node) {0 0}
    }
    dict set leaves $leaf $path
  }
}

# ORDER EACH CHAIN
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set grid [ord::microns_to_dbu 3.0]
set touched {}
set totals {same_before 0 same_after 0 misses_before 0 misses_after 0 length_before 0.0 length_after 0.0 longest 0.0}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set order [lindex $orders $chain]
  foreach name {x y group hold next previous} {
    array unset scan_reorder::$name
  }
  array unset candidates
  array unset grid_cell
  array unset cell_members
  array unset members_of

  # Flops, leaf groups and ports
  set groups {}
  set count [llength $order]
  for {set id 0} {$id < $count} {incr id} {
    set inst [lindex $order $id]
    set box [$inst getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set scan_reorder::x($id) [ord::dbu_to_microns $center_x]
    set scan_reorder::y($id) [ord::dbu_to_microns $center_y]
    set grid_cell($id) [list [expr {$center_x / $grid}] [expr {$center_y / $grid}]]
    lappend cell_members([join $grid_cell($id) ,]) $id
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $groups $leaf]} {
      dict set groups $leaf [dict size $groups]
      set members_of([dict get $groups $leaf]) {}
    }
    set scan_reorder::group($id) [dict get $groups $leaf]
    lappend members_of($scan_reorder::group($id)) $id
  }
  foreach {end name} {in scan_in out scan_out} {
    set box [[lindex [[$block findBTerm "$name\[$chain\]"] getBPins] 0] getBBox]
    set scan_reorder::x($end) [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set scan_reorder::y($end) [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Hold cost between leaves
  set leaf_names [dict keys $groups]
  set group_count [llength $leaf_names]
  for {set from 0} {$from < $group_count} {incr from} {
    set from_path [dict get $leaves [lindex $leaf_names $from]]
    set on_path {}
    foreach node $from_path {
      dict set on_path $node 1
    }
    for {set to 0} {$to < $group_count} {incr to} {
      set scan_reorder::hold($from,$to) 0.0
      if {$from == $to} {
        continue
      }
      set to_path [dict get $leaves [lindex $leaf_names $to]]
      foreach node $to_path {
        if {[dict exists $on_path $node]} {
          set common $node
          break
        }
      }
      dict for {scene limits} $scan_reorder::budget {
        lassign $limits allowance step weight
        lassign $arrival($scene,$common) common_early common_late
        set skew [expr {[lindex $arrival($scene,[lindex $to_path 0]) 1] - [lindex $arrival($scene,[lindex $from_path 0]) 0]
                        - ($common_late - $common_early)}]
        if {$skew > $allowance} {
          set scan_reorder::hold($from,$to) [expr {$scan_reorder::hold($from,$to) + $weight * (1 + ($skew - $allowance) / $step)}]
        }
      }
    }
  }

  # Leaf groups by cheapest insertion, in their order along the line from scan_in to scan_out
  set scan_reorder::per_micron 0.1
  set direction_x [expr {$scan_reorder::x(out) - $scan_reorder::x(in)}]
  set direction_y [expr {$scan_reorder::y(out) - $scan_reorder::y(in)}]
  set keyed {}
  for {set index 0} {$index < $group_count} {incr index} {
    set sum_x 0.0
    set sum_y 0.0
    foreach id $members_of($index) {
      set sum_x [expr {$sum_x + $scan_reorder::x($id)}]
      set sum_y [expr {$sum_y + $scan_reorder::y($id)}]
    }
    set size [llength $members_of($index)]
    set scan_reorder::x(g$index) [expr {$sum_x / $size}]
    set scan_reorder::y(g$index) [expr {$sum_y / $size}]
    set scan_reorder::group(g$index) $index
    lappend keyed [list $index [expr {$scan_reorder::x(g$index) * $direction_x + $scan_reorder::y(g$index) * $direction_y}]]
  }
  set sequence {}
  foreach entry [lsort -real -index 1 $keyed] {
    set index [lindex $entry 0]
    set places [concat [list in] $sequence [list out]]
    set best ""
    for {set place 0} {$place < [llength $places] - 1} {incr place} {
      set left [lindex $places $place]
      set right [lindex $places [expr {$place + 1}]]
      set added [expr {[scan_reorder::cost $left g$index] + [scan_reorder::cost g$index $right]
                       - [scan_reorder::cost $left $right]}]
      if {$best eq "" || $added < $best} {
        set best $added
        set position $place
      }
    }
    set sequence [linsert $sequence $position g$index]
  }

  # Flops of each group, nearest first
  set flops {}
  set here in
  foreach entry $sequence {
    set left $members_of([string range $entry 1 end])
    while {[llength $left]} {
      set nearest ""
      foreach id $left {
        set length [expr {abs($scan_reorder::x($id) - $scan_reorder::x($here)) + abs($scan_reorder::y($id) - $scan_reorder::y($here))}]
        if {$nearest eq "" || $length < $shortest} {
          set nearest $id
          set shortest $length
        }
      }
      lappend flops $nearest
      set left [lsearch -all -inline -not -exact $left $nearest]
      set here $nearest
    }
  }

  # Candidates: the ten cheapest successors among nearby flops
  set scan_reorder::per_micron 0.05
  for {set id 0} {$id < $count} {incr id} {
    lassign $grid_cell($id) column row
    for {set reach 1} {$reach < 40} {incr reach} {
      set nearby {}
      for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
        for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
          if {[info exists cell_members($i,$j)]} {
            lappend nearby {*}$cell_members($i,$j)
          }
        }
      }
      if {[llength $nearby] > 10} {
        break
      }
    }
    set keyed {}
    foreach other $nearby {
      if {$other != $id} {
        lappend keyed [list $other [scan_reorder::cost $id $other]]
      }
    }
    set candidates($id) {}
    foreach entry [lrange [lsort -real -index 1 $keyed] 0 9] {
      lappend candidates($id) [lindex $entry 0]
    }
  }

  # Improvement
  set run [concat [list in] $flops [list out]]
  foreach from [lrange $run 0 end-1] to [lrange $run 1 end] {
    set scan_reorder::next($from) $to
    set scan_reorder::previous($to) $from
  }
  set passes [scan_reorder::improve in out candidates]
  set flops {}
  for {set id $scan_reorder::next(in)} {$id ne "out"} {set id $scan_reorder::next($id)} {
    lappend flops $id
  }
  set original {}
  for {set id 0} {$id < $count} {incr id} {
    lappend original $id
  }
  if {[lsort -integer $flops] ne $original} {
    utl::error FLW 987 "Chain $chain lost flops in the reorder."
  }

  # Figures before and after
  foreach label {before after} sequence [list $original $flops] {
    foreach from [lrange $sequence 0 end-1] to [lrange $sequence 1 end] {
      set length [expr {abs($scan_reorder::x($from) - $scan_reorder::x($to)) + abs($scan_reorder::y($from) - $scan_reorder::y($to))}]
      dict set totals length_$label [expr {[dict get $totals length_$label] + $length}]
      if {$scan_reorder::group($from) == $scan_reorder::group($to)} {
        dict incr totals same_$label
      } elseif {$scan_reorder::hold($scan_reorder::group($from),$scan_reorder::group($to)) > 0} {
        dict incr totals misses_$label
      }
      if {$label eq "after" && $length > [dict get $totals longest]} {
        dict set totals longest $length
      }
    }
  }

  # Re-stitch
  set previous_net [lindex $heads $chain]
  puts $report "chain $chain length $count"
  foreach id $flops {
    set inst [lindex $order $id]
    set input [$inst findITerm SI]
    if {[$input getNet] ne $previous_net} {
      lappend touched [$input getNet]
      $input disconnect
      $input connect $previous_net
    }
    set previous_net [[$inst findITerm QN] getNet]
    puts $report "  [$inst getName]"
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  # The net that the port leaves may carry the port's name, which write_verilog would then join to the port
  # again, so it is renamed.
  set tail [$port getNet]
  if {$tail ne $previous_net} {
    lappend touched $tail
    $port disconnect
    $port connect $previous_net
    if {[$tail getName] eq [$port getName]} {
      $tail rename scan_tail_$chain
    }
  }
  utl::info FLW 984 "Chain $chain: $count flops in $group_count leaf groups, $passes improvement passes."
}
close $report

# NETS LEFT EMPTY
# A net that fed only a moved scan input or port goes, with a repeater that drove nothing else.
set removed_nets 0
set removed_buffers 0
set pending [lsort -unique $touched]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set sinks [llength [$net getBTerms]]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$sinks} {
    continue
  }
  if {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    incr removed_buffers
    if {$input ne "NULL" && $input ni $pending} {
      lappend pending $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}

estimate_parasitics -placement
utl::info FLW 985 [format "Scan hops on one leaf: %d before, %d after. Hops expected to need hold buffers: %d before, %d after." \
  [dict get $totals same_before] [dict get $totals same_after] [dict get $totals misses_before] [dict get $totals misses_after]]
utl::info FLW 986 [format "Scan hop length: %.0f um before, %.0f um after, longest %.1f um. Removed %d nets and %d buffers." \
  [dict get $totals length_before] [dict get $totals length_after] [dict get $totals longest] $removed_nets $removed_buffers]
