set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc box_of {master_name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  utl::error FLW 931 "No instance of $master_name."
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

lassign [box_of oga_frontend] frontend_x1 frontend_y1 frontend_x2 frontend_y2
lassign [box_of oga_pll] pll_x1 pll_y1 pll_x2 pll_y2
set halo $::env(PLL_HALO)

# WEST EDGE
# Detection pins face the front end, with the forwarded clock among them.
set_io_pin_constraint -region left:[expr {$frontend_y1 + 2}]-[expr {$frontend_y2 - 2}] -group -order \
  -pin_names [concat detection_valid detection_ready clk_out_west [port_names detection_data*]]

# EAST EDGE
# Readout pins around mid height, with the forwarded clock among them.
set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -region right:[expr {$middle - 45}]-[expr {$middle + 45}] -group -order \
  -pin_names [concat readout_valid readout_ready readout_last clk_out_east [port_names readout_data*]]

# SOUTH EDGE
# ref_clk sits just east of the PLL halo, then the resets, the APB port and the pclk scan chain below the APB
# logic.
set reference_x [expr {$pll_x2 + $halo + 0.5}]
set_io_pin_constraint -region bottom:$reference_x-[expr {$reference_x + 2}] -pin_names [get_ports ref_clk]
set_io_pin_constraint -region bottom:[expr {$reference_x + 3}]-[expr {$frontend_x2 - 2}] \
  -pin_names [get_ports {rst_n presetn pclk apb_* irq scan_in[15] scan_out[15]}]

# SCAN PINS BY PARTITION
# Each chain's pins sit on the edge next to the partition that it runs through: the north tiles' chains on the
# north edge above them, the south tiles' chains on the south edge below them, and the front end's chains and
# the test controls on the north edge of the west column.
proc chain_pins {first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}
foreach {tile edge first} {u_tile0 top 0 u_tile1 top 2 u_tile2 bottom 4 u_tile3 bottom 6} {
  set box [[$block findInst $tile] getBBox]
  set x1 [expr {[ord::dbu_to_microns [$box xMin]] + 2}]
  set x2 [expr {[ord::dbu_to_microns [$box xMax]] - 2}]
  set_io_pin_constraint -region $edge:$x1-$x2 -pin_names [get_ports [chain_pins $first [expr {$first + 1}]]]
}

# NORTH EDGE
set_io_pin_constraint -region top:[expr {$frontend_x1 + 2}]-[expr {$frontend_x2 - 2}] \
  -pin_names [get_ports [concat test_mode scan_enable [chain_pins 8 14]]]
