set block [ord::get_db_block]

# CLOCK DOMAIN OF EACH SCAN FLOP
# The clock net is followed back through buffers, inverters and clock gates. A flop that reaches the pclk port
# belongs to the pclk chain, and every other flop sits behind the core clock mux.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

set core_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[clock_root [$inst findITerm CLK]] eq "pclk"} {
    lappend pclk_flops $flop
  } else {
    lappend core_flops $flop
  }
}

# CHAIN TAILS
# The top's core flops follow the 15 partition chains, between the partition's scan output and scan_out[k], so
# every partition scan pin keeps its own top port. A tile chain takes up to TOP_SCAN_TILE_SHARE flops and a
# front-end chain up to TOP_SCAN_FRONTEND_SHARE, which evens out the chain lengths. Flops go to the nearest tail
# that has room, and each tail runs from the partition pin by nearest neighbour.
proc chain_order {flops x y} {
  set remaining $flops
  set order {}
  while {[llength $remaining]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $remaining {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set current [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend order [lindex $current 0]
    set x [lindex $current 1]
    set y [lindex $current 2]
  }
  return $order
}

proc connect_chain {order first_net} {
  set previous $first_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  return $previous
}

set tails {}
set room 0
for {set chain 0} {$chain < 15} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set tail ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal]} {
        set tail $iterm
      }
    }
  }
  if {$tail eq ""} {
    utl::error FLW 943 "scan_out\[$chain\] is not driven by a partition."
  }
  set share [expr {[[[$tail getInst] getMaster] getName] eq "oga_tile" ? $::env(TOP_SCAN_TILE_SHARE) \
    : $::env(TOP_SCAN_FRONTEND_SHARE)}]
  set box [$tail getBBox]
  lappend tails [list $chain $port $net $tail [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set capacity $chain $share
  dict set taken $chain {}
  incr room $share
}
if {$room < [llength $core_flops]} {
  utl::error FLW 944 "The chain tails hold $room flops, fewer than the [llength $core_flops] core flops."
}

set pairs {}
foreach flop $core_flops {
  lassign $flop inst x y
  foreach entry $tails {
    lassign $entry chain port net tail tx ty
    lappend pairs [list [expr {abs($x - $tx) + abs($y - $ty)}] $chain $flop]
  }
}
set placed {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance chain flop
  set name [[lindex $flop 0] getName]
  if {[dict exists $placed $name] || [dict get $capacity $chain] == 0} continue
  dict set placed $name 1
  dict incr capacity $chain -1
  dict lappend taken $chain $flop
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach entry $tails {
  lassign $entry chain port net tail x y
  set order [chain_order [dict get $taken $chain] $x $y]
  # The net keeps the port's name once the port has left it, and write_verilog would then print it as the port
  # itself, which shorts the partition's scan output to the chain's end in every netlist.
  $port disconnect
  $net rename "scan_tail_$chain"
  set last [connect_chain $order $net]
  $port connect $last
  puts $report "chain $chain tail [llength $order] from [[$tail getInst] getName]/[[$tail getMTerm] getName]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}

# PCLK CHAIN
# The RTL ties scan_out[15] low. Its tie cell goes once the port moves to the chain's last flop.
if {![llength $pclk_flops]} {
  utl::error FLW 941 "The pclk chain has no flops."
}
set input [$block findBTerm "scan_in\[15\]"]
set first [$input getNet]
if {$first eq "NULL"} {
  set first [odb::dbNet_create $block "scan_in\[15\]"]
  $input connect $first
}
set order [chain_order $pclk_flops [[$block getDieArea] xMin] [[$block getDieArea] yMin]]
set port [$block findBTerm "scan_out\[15\]"]
set last [connect_chain $order $first]
set tied [$port getNet]
$port disconnect
$port connect $last
if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
  set loads 0
  foreach iterm [$tied getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
}
puts $report "chain 15 length [llength $order]"
foreach inst $order {
  puts $report "  [$inst getName]"
}
close $report
utl::info FLW 942 "Stitched [llength $core_flops] core flops at the tails of chains 0 to 14 and [llength $pclk_flops] pclk flops into chain 15."
