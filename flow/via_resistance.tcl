# VIA RESISTANCE FOR EXTRACTION
# The extraction rules hold no via resistance. The platform's setRC.tcl gives it per cut in kilohms, and the
# database takes ohms.
set rc_file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set vias 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} continue
    $layer setResistance [expr {1000.0 * $kilohms}]
    incr vias
  }
}
close $rc_file
if {!$vias} {
  utl::error FLW 951 "No via resistance found in setRC.tcl."
}
