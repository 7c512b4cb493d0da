set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set label "flat $mode $corner"
set failures 0

proc fail {text} {
  global label failures
  puts "FAIL $label $text"
  incr failures
}

proc figure {name value} {
  global label
  puts "FIGURE $label $name $value"
}

# Leaves a report in a file of its own and returns its text.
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

proc finish {} {
  global failures label
  puts "DONE $label failures $failures"
  exit [expr {$failures ? 1 : 0}]
}

# LIBRARIES
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }

# NETLISTS
# Each partition enters as its own netlist, so that its cells and wires are timed in place of its Liberty view.
# With FLAT_VIEWS set, the partitions stay blocks timed by their views, as the top's own sign-off times them.
set views [expr {[info exists ::env(FLAT_VIEWS)] && $::env(FLAT_VIEWS)}]
set levels [expr {$views ? "oga_top" : "oga_tile oga_frontend oga_top"}]
foreach level $levels { read_verilog $::env(FLAT_NETLIST_$level) }
set linked 0
set link_text [capture $out/link.log { set linked [link_design -no_black_boxes oga_top] }]
set link_messages [regexp -all -inline -line {^(?:Warning|Error).*$} $link_text]
if {$linked != 1 || [llength $link_messages]} {
  fail "link: [llength $link_messages] messages, first: [lindex $link_messages 0] (all in $out/link.log)"
  finish
}

set partitions {u_tile0 oga_tile u_tile1 oga_tile u_tile2 oga_tile u_tile3 oga_tile u_frontend oga_frontend}
foreach {instance master} $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne $master || [get_property $cell is_hierarchical] == $views} {
    fail "link: $instance is not a linked [expr {$views ? "view" : "netlist"}] of $master"
  }
}
set pll [get_cells -quiet u_pll]
if {$pll eq "" || [get_property $pll ref_name] ne "oga_pll" || [get_property $pll is_hierarchical]} {
  fail "link: u_pll is not the oga_pll macro"
}
if {$failures} { finish }

# PARASITICS
# The tile's extraction serves all four instances, each under its own path.
proc read_parasitics {} {
  read_spef $::env(FLAT_SPEF_oga_top)
  if {$::views} return
  foreach instance {u_tile0 u_tile1 u_tile2 u_tile3} { read_spef -path $instance $::env(FLAT_SPEF_oga_tile) }
  read_spef -path u_frontend $::env(FLAT_SPEF_oga_frontend)
}
read_parasitics

# CONSTRAINTS
# The top's port budgets count from the mean clock arrival at the top's own registers. Sign-off times the top with
# the partitions and the PLL as blocks and leaves them out of that mean, so every sink inside a partition or on a
# macro is left out here too. The mode's SDC sources the sign-off helper again, which would undo the filter, so
# the filter is put back each time a file has been sourced.
proc top_registers_only {args} {
  if {[info procs ::clock_arrival::latencies] eq "" || [info body ::clock_arrival::latencies] eq [info body ::top_latencies]} return
  catch {rename ::clock_arrival::all_latencies ""}
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} [info body ::top_latencies]
}

proc top_latencies {{skip {}}} {
  set top [sta::top_instance]
  set kept {}
  dict for {clock pins} [::clock_arrival::all_latencies $skip] {
    dict for {pin corners} $pins {
      set instance [$pin instance]
      if {[$instance parent] ne $top || [[$instance cell] name] in {oga_pll fakeregfile_128x64}} continue
      dict set kept $clock $pin $corners
    }
  }
  return $kept
}

source /opt/signoff/sdc.tcl
top_registers_only
trace add execution source leave top_registers_only

# The SDC is read from the repository root with the tree built and the clocks propagated, as sign-off reads it.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_CORNER [dict get {slow SS fast FF} $corner]
set ::env(SIGNOFF_CORNER) $::SIGNOFF_CORNER
set ::SIGNOFF_ROLE $corner
set ::env(SIGNOFF_ROLE) $corner
set here [pwd]
cd $::env(FLAT_ROOT)
if {[catch {source $::env(FLAT_SDC)} message]} {
  set file $::env(FLAT_SDC)
  set line ?
  regexp {\(file "([^"]*)" line (\d+)\)} $::errorInfo -> file line
  cd $here
  fail "sdc: $file:$line: $message"
  finish
}
cd $here
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock reference
  puts "NOTE $label port delays of $clock count from $reference"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# PARTITION SETTINGS
# The grid macro has only a typical view. The tile's constraints derate it by 10% instead of 5%, and the top's
# do not, since the top times the tile by its Liberty view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Once the SDC has asked for an arrival, the timer keeps each net's reduced model, which a later set_load would
# not reach. Reading the parasitics again rebuilds it.
read_parasitics

# ANNOTATION
# A driver whose net reaches no input pin and no output port has nothing to time, so it may lack parasitics.
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { return 1 }
  set pins [$pin connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { set found 1 }
  }
  $pins finish
  return $found
}
set annotation [capture $out/annotation.rpt { report_parasitic_annotation -report_unannotated }]
set unannotated {}
set loadless {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} continue
  if {[has_load $name]} { lappend unannotated $name } else { lappend loadless $name }
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
if {![info exists partial]} {
  fail "annotation: no summary in $out/annotation.rpt"
  set partial -1
}
figure unannotated_drivers [llength $unannotated]
figure partially_annotated_drivers $partial
figure unannotated_loadless_drivers [llength $loadless]
if {[llength $loadless]} {
  set channel [open $out/unannotated_loadless.txt w]
  puts $channel [join $loadless \n]
  close $channel
  puts "NOTE $label [llength $loadless] unannotated drivers have no load, such as [lrange $loadless 0 2] (all in $out/unannotated_loadless.txt)"
}
if {[llength $unannotated]} {
  fail "annotation: [llength $unannotated] drivers with loads have no parasitics, first [lrange $unannotated 0 4]"
}
if {$partial > 0} {
  fail "annotation: $partial drivers are partly annotated (see $out/annotation.rpt)"
}

# UNCLOCKED REGISTERS
# A register that no clock reaches would drop out of the slack figures unseen.
set setup_check [capture $out/check_setup.rpt { check_setup -verbose -no_clock -unconstrained_endpoints }]
set unclocked 0
set unconstrained 0
regexp {There (?:are|is) (\d+) unclocked register} $setup_check -> unclocked
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_check -> unconstrained
figure unclocked_register_pins $unclocked
figure unconstrained_endpoints $unconstrained
if {$unclocked} {
  fail "clocks: $unclocked register clock pins see no clock (see $out/check_setup.rpt)"
}

# SLACK
proc worst_three {side file} {
  set options [list -path_delay $side -format full_clock_expanded -fields {slew cap input_pin net fanout} -digits 1]
  sta::parse_report_path_options worst_three options full 0
  set ends [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  capture $file { sta::report_path_ends [lrange $ends 0 2] }
}

foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set violators [sta::endpoint_violation_count $side]
  set wns_ps [format %.1f [expr {min(0.0, $wns)}]]
  figure ${check}_worst_slack_ps [format %.1f $wns]
  figure ${check}_wns_ps $wns_ps
  figure ${check}_tns_ps [format %.1f $tns]
  figure ${check}_violating_endpoints $violators
  worst_three $side $out/${check}_worst3.rpt
  if {$wns < 0 && !$views} {
    fail "$check: worst slack [format %.1f $wns] ps, TNS [format %.1f $tns] ps over $violators endpoints"
  }
}

# PARTITION PINS
# The worst setup and hold slack through partition pins, to set the views against flat timing. With the views
# every data pin of a partition is listed, and flat timing takes the pins that FLAT_BOUNDARY names.
proc through_slack {pin side} {
  set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return "-" }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}
if {[info exists ::env(FLAT_BOUNDARY)]} {
  set channel [open $out/boundary.txt w]
  if {$views} {
    foreach instance {u_tile0 u_tile1 u_tile2 u_tile3 u_frontend} {
      foreach pin [get_pins $instance/*] {
        if {[string match */clk [get_full_name $pin]]} continue
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6} continue
        puts $channel [format "%s %.1f %.1f" [get_full_name $pin] $setup $hold]
      }
    }
  } else {
    set list [open $::env(FLAT_BOUNDARY)]
    foreach name [split [string trim [read $list]] \n] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        fail "boundary: no pin $name"
        continue
      }
      puts $channel "$name [through_slack $pin max] [through_slack $pin min]"
    }
    close $list
  }
  close $channel
}

finish
