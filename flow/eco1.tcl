source flow/setup.tcl
set start_time [clock seconds]
set start_db $::env(PREVIOUS_DB)
set eco_dir $::env(ECO_DIR)
set plan_file $::env(ECO_PLAN)
set judge_only [expr {[info exists ::env(ECO_JUDGE_ONLY)] && $::env(ECO_JUDGE_ONLY) eq "1"}]
set ::env(REPORT_DIR) $eco_dir
foreach path [list $start_db $plan_file $::env(PREVIOUS_SPEF)] {
  if {![file exists $path]} {
    error "ECO1: missing $path"
  }
}
load_stage $start_db
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set slow [lindex [split $::env(CORNERS)] 0]
set fast [lindex [split $::env(CORNERS)] end]

# STARTING TIMING
# The final block's own extraction, so that the figures before and after differ only by the patch.
foreach corner [split $::env(CORNERS)] {
  read_spef -corner $corner $::env(PREVIOUS_SPEF)
}
report_stage eco1_start
set setup_before [slack_ps $slow max]
set hold_before [slack_ps $fast min]

# STARTING PLACEMENT
proc placement_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $record
}
set placement_before [placement_record]

# PLAN
set handle [open $plan_file]
set plan [split [string trim [read $handle]] \n]
close $handle
set spares {}
set touched {}
set taps [dict create]
set connections 0
foreach line $plan {
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    net - spare - connect - touch - tap {}
    default { error "ECO1: plan line not understood: $line" }
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO1: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO1: no net $name"
  }
  return $net
}

# EDITS
# The incremental router records every net whose pins change. Do-not-touch is lifted from the used spares and from
# the nets that they leave or join, and set again afterwards, since odb refuses to connect them otherwise.
global_route -start_incremental

set held_nets {}
foreach line $plan {
  lassign [split $line " "] kind first second third
  switch -- $kind {
    net {
      set net [odb::dbNet_create $block $first]
      if {$net eq "NULL"} {
        error "ECO1: net $first could not be created"
      }
      $net setSigType SIGNAL
    }
    spare {
      set inst [find_inst $first]
      if {[$inst getPlacementStatus] ne "FIRM"} {
        error "ECO1: spare $first is not fixed in place"
      }
      $inst setDoNotTouch 0
      lappend spares [list $inst $second]
    }
    connect {
      set iterm [[find_inst $first] findITerm $second]
      if {$iterm eq "NULL"} {
        error "ECO1: $first has no pin $second"
      }
      set target [find_net $third]
      foreach net [list [$iterm getNet] $target] {
        if {$net ne "NULL" && [$net isDoNotTouch]} {
          $net setDoNotTouch 0
          lappend held_nets $net
        }
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $target
      incr connections
    }
    touch {
      lappend touched [find_net $first]
    }
    tap {
      dict set taps $first $second
    }
  }
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
foreach entry $spares {
  [lindex $entry 0] setDoNotTouch 1
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts [format "ECO1: %d spares wired, %d pins connected, %d nets touched" [llength $spares] $connections [llength $touched]]

# PATCH TIMING
# Each patch cell's output is timed at both corners, through the worst setup and hold path.
proc patch_report {file title} {
  global spares slow fast
  set handle [open $file w]
  puts $handle $title
  puts $handle [format "%-14s %-22s %-12s %10s %10s %10s" cell spare master "setup $slow" "hold $fast" "slew $slow"]
  foreach entry $spares {
    lassign $entry inst name
    set master [[$inst getMaster] getName]
    set output [expr {[regexp {^DFF} $master] ? "QN" : "Y"}]
    set pin [get_pins [$inst getName]/$output]
    set setup [lindex [lsort -real [lmap path [find_timing_paths -path_delay max -corner $slow -through $pin \
      -group_path_count 1] {sta::time_sta_ui [$path slack]}]] 0]
    set hold [lindex [lsort -real [lmap path [find_timing_paths -path_delay min -corner $fast -through $pin \
      -group_path_count 1] {sta::time_sta_ui [$path slack]}]] 0]
    set slew [get_property $pin slew_max]
    puts $handle [format "%-14s %-22s %-12s %10s %10s %10.1f" $name [$inst getName] [regsub {_ASAP7_75t_.*} $master ""] \
      [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}] $slew]
  }
  close $handle
}

# JUDGEMENT BEFORE DETAILED ROUTING
# Global-route parasitics on every net, so the patch is judged before the long step.
estimate_parasitics -global_routing
patch_report $eco_dir/eco1_judge.txt "patch cells at global route, slack and output slew in ps"
report_stage eco1_judge
set handle [open $eco_dir/eco1_judge.txt a]
puts $handle [format "block with global-route estimates on every net, not comparable with extracted figures: setup WNS %.1f ps at %s, hold WNS %.1f ps at %s" \
  [lindex [slack_ps $slow max] 0] $slow [lindex [slack_ps $fast min] 0] $fast]
close $handle
set handle [open $eco_dir/eco1_judge.txt]
puts [read $handle]
close $handle
if {$judge_only} {
  puts "ECO1: stopped after the judgement, as ECO_JUDGE_ONLY asks"
  exit
}

# DETAILED ROUTE
# Only the touched nets are routed again, with at most three attempts, and never the whole block.
source flow/eco_route.tcl
set max_attempts 3
set drc_report $eco_dir/eco1_drc.rpt
set ::env(ECO_ROUTE_ATTEMPTS) $max_attempts
lassign [eco_detailed_route $drc_report $eco_dir/eco1_route] route_attempts violations
set rerouted [lmap net $touched {$net getName}]
set retries {}

proc record_retry {attempt named} {
  global retries rerouted
  lappend retries "attempt $attempt after [llength $named] nets: [join $named { }]"
  foreach name $named {
    if {$name ni $rerouted} {
      lappend rerouted $name
    }
  }
}

for {set attempt 1} {$attempt < $route_attempts} {incr attempt} {
  set handle [open $eco_dir/eco1_route_$attempt.log]
  record_retry [expr {$attempt + 1}] [dict keys [eco_pin_nets [read $handle]]]
  close $handle
}

# VIOLATION RETRY
# A violation that the router cannot mend lies between a rerouted net and a kept one. The nets that the report names
# lose their wires too and are routed once more, within the same three attempts.
if {$violations > 0 && $route_attempts < $max_attempts} {
  set handle [open $drc_report]
  set named {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $handle]] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && $name ni $named} {
        lappend named $name
      }
    }
  }
  close $handle
  if {[llength $named] == 0} {
    error "ECO1: the router left $violations violations and its report names no signal net"
  }
  foreach name $named {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  record_retry [expr {$route_attempts + 1}] $named
  set ::env(ECO_ROUTE_ATTEMPTS) [expr {$max_attempts - $route_attempts}]
  lassign [eco_detailed_route $drc_report $eco_dir/eco1_route_violations] more_attempts violations
  set first_attempts $route_attempts
  incr route_attempts $more_attempts
  for {set attempt 1} {$attempt < $more_attempts} {incr attempt} {
    set handle [open $eco_dir/eco1_route_violations_$attempt.log]
    record_retry [expr {$first_attempts + $attempt + 1}] [dict keys [eco_pin_nets [read $handle]]]
    close $handle
  }
}
set antenna_nets [check_antennas -report_file $eco_dir/eco1_antenna.rpt]

# PLACEMENT UNCHANGED
set placement_after [placement_record]
set changed {}
dict for {name entry} $placement_before {
  if {![dict exists $placement_after $name] || [dict get $placement_after $name] ne $entry} {
    lappend changed $name
  }
}
if {[llength $changed] > 0 || [dict size $placement_after] != [dict size $placement_before]} {
  error "ECO1: placement changed at [llength $changed] cells ([join [lrange $changed 0 9] {, }]); not a metal-only change"
}
if {$violations > 0} {
  write_db $eco_dir/eco1_failed.odb
  error "ECO1: detailed_route left $violations violations, see $drc_report"
}
if {$antenna_nets > 0} {
  write_db $eco_dir/eco1_failed.odb
  error "ECO1: $antenna_nets nets break the antenna rule, see $eco_dir/eco1_antenna.rpt"
}

# RESULTS
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog -remove_cells {FILLER*} $eco_dir/eco.v

# EXTRACTED TIMING
set eco_spef $eco_dir/eco.spef
file delete $eco_spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_spef
if {![file exists $eco_spef] || [file size $eco_spef] == 0} {
  error "ECO1: extraction wrote no parasitics to $eco_spef"
}
foreach corner [split $::env(CORNERS)] {
  read_spef -corner $corner $eco_spef
}
report_stage eco1
set setup_after [slack_ps $slow max]
set hold_after [slack_ps $fast min]
patch_report $eco_dir/eco1_patch_timing.txt "patch cells after extraction, slack and output slew in ps"

# SLEW ON DRIVERS WITH NEW LOADS
# Every driver of a touched net, the core reset leaf first, then the block's own limit violators.
set handle [open $eco_dir/eco1_slew.txt w]
puts $handle [format "%-40s %-48s %6s %10s" net driver loads "slew $slow"]
set drivers {}
foreach net $touched {
  if {[regexp {^spare_.*_(lo|hi)$} [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set entry [list $net $iterm]
      set drivers [expr {[dict exists $taps reset_n] && [$net getName] eq [dict get $taps reset_n] ? [linsert $drivers 0 $entry] : [concat $drivers [list $entry]]}]
    }
  }
}
foreach entry $drivers {
  lassign $entry net iterm
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts $handle [format "%-40s %-48s %6d %10.1f" [$net getName] [get_full_name $pin] [expr {[llength [$net getITerms]] - 1}] \
    [get_property $pin slew_max]]
}
sta::with_output_to_variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $handle $violators
puts $handle "limit violators: [expr {[string trim $violators] eq "" ? "none" : "listed above"}]"
close $handle

# MARKS FOR THE PICTURE
set handle [open $eco_dir/eco1_marks.txt w]
foreach entry $spares {
  lassign $entry inst name
  set box [$inst getBBox]
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $name {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {ord::dbu_to_microns $value}]]
}
close $handle

# CHANGE REPORT
set report [open $eco_dir/eco1_changes.txt w]
puts $report "start $start_db"
puts $report "plan $plan_file"
puts $report "spares used [llength $spares], pins connected $connections"
puts $report "nets touched [llength $touched], nets rerouted [llength $rerouted]"
puts $report "route attempts $route_attempts, router violations $violations, antenna nets $antenna_nets"
foreach line $retries {
  puts $report "retry $line"
}
puts $report "cells moved 0, cells added 0, cells removed 0, cells resized 0"
puts $report [format "setup WNS %.1f -> %.1f ps, TNS %.1f -> %.1f ps at %s" [lindex $setup_before 0] [lindex $setup_after 0] \
  [lindex $setup_before 1] [lindex $setup_after 1] $slow]
puts $report [format "hold WNS %.1f -> %.1f ps, TNS %.1f -> %.1f ps at %s" [lindex $hold_before 0] [lindex $hold_after 0] \
  [lindex $hold_before 1] [lindex $hold_after 1] $fast]
puts $report "run time [expr {[clock seconds] - $start_time}] s"
close $report
set handle [open $eco_dir/eco1_changes.txt]
foreach line [split [string trim [read $handle]] \n] {
  puts "ECO1: $line"
}
close $handle
