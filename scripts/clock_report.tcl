source flow/setup.tcl
load_stage $::env(PREVIOUS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set corner [lindex [split $::env(CORNERS)] 0]

# PARASITICS
# A routed database is read with its extracted SPEF, an earlier one with placement estimates.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    error "no parasitics in $::env(SPEF)"
  }
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# CLOCK PINS
# Register and macro clock pins are grouped by the clock that reaches them.
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_128x64"} {
    lappend sinks $pin registers
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *]] {
  if {[get_property $pin lib_pin_name] in {rclk wclk}} {
    lappend sinks $pin macros
  }
}

set groups [dict create]
foreach {pin kind} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set clock [get_name [lindex $clocks 0]]
  set arrival [rise_arrival $pin]
  if {$arrival eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  dict lappend groups "$clock $kind" [list $arrival [get_full_name $pin] [get_property $pin slew_max]]
}
if {![dict exists $groups "core_clk registers"] || ![dict exists $groups "core_clk macros"]} {
  error "no register or macro clock pins found on core_clk"
}

# SUMMARY
set report [open $::env(REPORT_DIR)/clock_${corner}.txt w]
puts $report [format "%-10s %-10s %6s %9s %9s %9s %9s %9s" clock sinks count min_ps mean_ps max_ps spread_ps slew_ps]
dict for {key entries} $groups {
  set arrivals [lmap entry $entries {lindex $entry 0}]
  set slews [lmap entry $entries {lindex $entry 2}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%-10s %-10s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" {*}$key [llength $arrivals] $low $mean $high \
    [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]]
}
puts $report ""
puts $report [format "%9s %9s  %s" arrival slew "macro clock pin"]
foreach entry [lsort -real -index 0 [dict get $groups "core_clk macros"]] {
  lassign $entry arrival name slew
  puts $report [format "%9.1f %9.1f  %s" $arrival $slew $name]
}
close $report
report_clock_skew -digits 1 > $::env(REPORT_DIR)/clock_skew_${corner}.txt
puts [read [open $::env(REPORT_DIR)/clock_${corner}.txt]]
puts [read [open $::env(REPORT_DIR)/clock_skew_${corner}.txt]]
