read_liberty $::env(PLL_VIEW)
set cell [get_lib_cells -quiet */oga_pll]
if {$cell eq ""} {
  puts "FAIL pll view: no cell oga_pll in $::env(PLL_VIEW)"
  exit 1
}
foreach set [$cell timing_arc_sets] {
  puts "ARC [[$set from] name] [[$set to] name] [$set role]"
}
puts "DONE pll view"
