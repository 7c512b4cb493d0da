# BUMPS
# Feed points on a 40 um grid with VDD and VSS alternating. Each is a 20 um pad over the M9 straps of its net
# that run under it (two or three at the 8 um pitch of the mesh), or the nearest such strap within 10 um. The PLL
# has a VDDPLL and a VSS pad of its own on its own M9 straps, 16 um long and one above the other.
set block [ord::get_db_block]

proc m9_straps {net_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc add_bump {net_name x y {pad 20}} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 10]
  set half [ord::microns_to_dbu [expr {$pad / 2.0}]]
  set under {}
  set best ""
  foreach strap [m9_straps $net_name] {
    lassign $strap x1 y1 x2 y2
    if {$y < $y1 || $y > $y2} continue
    set distance [expr {abs(($x1 + $x2) / 2 - $x)}]
    set box [list $x1 [expr {max($y1, $y - $half)}] $x2 [expr {min($y2, $y + $half)}]]
    if {$distance <= $half} {
      lappend under $box
    }
    if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance {*}$box]
    }
  }
  if {![llength $under]} {
    if {$best eq ""} {
      return 0
    }
    set under [list [lrange $best 1 end]]
  }
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  set m9 [[[ord::get_db] getTech] findLayer M9]
  foreach box $under {
    odb::dbBox_create $bpin $m9 {*}$box
  }
  return 1
}

set die [$block getDieArea]
set pitch [ord::microns_to_dbu 40]
set bumps [dict create VDD 0 VSS 0 VDDPLL 0]
for {set row 0} {($row + 0.5) * $pitch < [$die yMax]} {incr row} {
  for {set column 0} {($column + 0.5) * $pitch < [$die xMax]} {incr column} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {int(($column + 0.5) * $pitch)}]
    set y [expr {int(($row + 0.5) * $pitch)}]
    dict incr bumps $net_name [add_bump $net_name $x $y]
  }
}

set pll_box [[$block findInst u_pll] getBBox]
set pll_x [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]
set pll_y [expr {([$pll_box yMin] + [$pll_box yMax]) / 2}]
set pad_offset [ord::microns_to_dbu 8]
foreach {net_name y} [list VDDPLL [expr {$pll_y - $pad_offset}] VSS [expr {$pll_y + $pad_offset}]] {
  if {![add_bump $net_name $pll_x $y 16]} {
    utl::error FLW 953 "No $net_name strap of the PLL under its pad."
  }
  dict incr bumps $net_name
}
dict for {net_name count} $bumps {
  if {!$count} {
    utl::error FLW 951 "No bump found a strap of $net_name."
  }
}
utl::info FLW 952 "Bumps: $bumps."
