set mode $::env(PLL_MODE)
set corner $::env(PLL_CORNER)
set out $::env(PLL_OUT)
set label "pll $mode $corner"
set failures 0

proc fail {text} {
  global label failures
  puts "FAIL $label $text"
  incr failures
}

proc capture {file script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  if {$code} { error $message }
  return $text
}

# DESIGN
foreach lib $::env(PLL_LIBS) { read_liberty $lib }
read_db $::env(PLL_ODB)
read_spef $::env(PLL_SPEF)

# CONSTRAINTS
# A PLL pin that the SDC names but the views give no arc for is only warned about, so any such warning fails.
set ::clock_tree_built 1
set here [pwd]
cd $::env(PLL_SDC_ROOT)
set sdc_text [capture $out/sdc.log { source constraints/oga_top/$mode.sdc }]
cd $here
foreach line [split $sdc_text \n] {
  if {[string match *u_pll/* $line] && [string match *WARNING* $line]} {
    fail "sdc: $line"
  }
}
set_propagated_clock [all_clocks]

# PATHS THROUGH THE PLL PINS
# An input must end on its own check against ref_clk. The lock must start at ref_clk through the PLL. A pin
# that case analysis holds constant has no path to time.
set inputs [list u_pll/pll_reset u_pll/pll_enable]
for {set bit 0} {$bit < 6} {incr bit} {
  lappend inputs "u_pll/pll_divider\[$bit\]"
}
foreach name [concat $inputs u_pll/pll_lock] {
  set pin [get_pins $name]
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    puts "FIGURE $label $name constant $value"
    continue
  }
  set file $out/[string map {/ _ [ _ ] {}} $name].rpt
  capture $file {
    report_checks -through $pin -path_delay max -format full_clock_expanded -digits 1
  }
  set ends [find_timing_paths -through $pin -path_delay max -group_path_count 50 -endpoint_path_count 1]
  set timed 0
  set worst [dict create]
  foreach end $ends {
    set role [$end check_role]
    set clock [$end target_clk]
    set slack [sta::time_sta_ui [$end slack]]
    if {[$end is_unconstrained] || $role ni {setup recovery} || $clock eq "NULL" || abs($slack) > 1e20} continue
    set pins [lmap path_pin [[$end path] pins] { get_full_name $path_pin }]
    if {$name eq "u_pll/pll_lock"} {
      if {"u_pll/ref_clk" ni $pins} continue
    } elseif {[get_full_name [$end pin]] ne $name || [get_name $clock] ne "ref_clk"} {
      continue
    }
    set timed 1
    set key "${role}_[get_name $clock]"
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  dict for {key slack} $worst {
    puts "FIGURE $label $name $key slack_ps [format %.1f $slack]"
    if {$slack < 0} {
      fail "$name: $key slack [format %.1f $slack] ps (see $file)"
    }
  }
  if {!$timed && $name eq "u_pll/pll_lock"} {
    fail "$name: no path from ref_clk through the PLL (see $file)"
  } elseif {!$timed} {
    fail "$name: no path checked against ref_clk (see $file)"
  }
}

puts "DONE $label failures $failures"
exit [expr {$failures ? 1 : 0}]
