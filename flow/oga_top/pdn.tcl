# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern {^u_pll$} -pin_pattern {^VDDPLL$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDPLL

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 as in the partitions, M7 across the partitions, and the M8 and M9
# mesh under the bumps. The M8 and M9 pairs repeat every 8 um, so every 20 um pad of the 40 um bump grid covers
# two or three straps of its net. At 20 um, with one strap a pad, the top's drop was 2.54% on VDD (top-eco-3),
# most of it along M9 (0.4 ohm a square at sign-off); at 8 um with 1.6 um straps and 16 um pads, VSS still
# dropped 1.61% (top-eco-4). The straps stay below M9's largest width of 2 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 2.2 -pitch 8.0 -offset 4.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 2.2 -pitch 8.0 -offset 4.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the cut spacing above M6, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Their supply pins are the M6 straps, joined by via stacks wherever the top's M7 straps cross them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {oga_tile oga_frontend} -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# PLL
# Its own VDDPLL and VSS straps from its M6 pins up to M9, where its VDDPLL and VSS bumps land. Fed only
# through the core grid's rails, its VSS dropped 6.97% (top-eco-3). The grid covers the PLL
# and its halo, so no core strap passes over it.
set pll_halo $::env(PLL_HALO)
define_pdn_grid -name pll -voltage_domains CORE -macro -cells oga_pll \
  -halo [list $pll_halo $pll_halo $pll_halo $pll_halo]
add_pdn_stripe -grid pll -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35 -nets {VDDPLL VSS}
add_pdn_stripe -grid pll -layer M8 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 3.0 -nets {VDDPLL VSS}
add_pdn_stripe -grid pll -layer M9 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 3.0 -nets {VDDPLL VSS}
add_pdn_connect -grid pll -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch {0.114 0.114}

