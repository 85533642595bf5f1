source flow/setup.tcl
set start_time [clock seconds]
set previous_db [expr {[info exists ::env(PREVIOUS_DB)] ? $::env(PREVIOUS_DB) : "build/tkm/final.odb"}]
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
if {![info exists ::env(REPORT_DIR)]} {
  set ::env(REPORT_DIR) $eco_dir
}
file mkdir $eco_dir
if {![file exists $previous_db]} {
  error "ECO: no routed database $previous_db"
}
load_stage $previous_db
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set slow [lindex [split $::env(CORNERS)] 0]
set fast [lindex [split $::env(CORNERS)] end]

# STARTING PARASITICS
# The routed block's own extraction is read when it is given. Without it the block is extracted here first, with the
# same rules as the flow.
if {[info exists ::env(PREVIOUS_SPEF)] && $::env(PREVIOUS_SPEF) ne ""} {
  set start_spef $::env(PREVIOUS_SPEF)
  if {![file exists $start_spef]} {
    error "ECO: no parasitics $start_spef"
  }
} else {
  set start_spef $eco_dir/start.spef
  file delete $start_spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $start_spef
  if {![file exists $start_spef] || [file size $start_spef] == 0} {
    error "ECO: extraction wrote no parasitics to $start_spef"
  }
}
foreach corner [split $::env(CORNERS)] {
  read_spef -corner $corner $start_spef
}
report_stage eco_start
set setup_before [slack_ps $slow max]
set hold_before [slack_ps $fast min]

# STARTING PLACEMENT
# Every cell's master, place, orientation and status, compared again before anything is written.
proc placement_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $record
}
set placement_before [placement_record]

# SPARES
# A spare is free while its input is on its group's tie net and its output drives nothing.
proc free_spare {inst} {
  if {![regexp {^spare_[0-9]+_[0-9]+_buf[0-9]+$} [$inst getName]] || ![regexp {^BUFx4_} [[$inst getMaster] getName]]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || ![regexp {^spare_[0-9]+_[0-9]+_(lo|hi)$} [$input getName]]} {
    return 0
  }
  return [expr {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] <= 1}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [ord::dbu_to_microns [expr {round(hypot($ax - $bx, $ay - $by))}]]
}

if {[info exists ::env(ECO_SPARE)] && $::env(ECO_SPARE) ne ""} {
  set inst [$block findInst $::env(ECO_SPARE)]
  if {$inst eq "NULL" || ![free_spare $inst]} {
    error "ECO: $::env(ECO_SPARE) is not a free spare BUFx4"
  }
  set spares [list $inst]
} else {
  set spares {}
  foreach inst [$block getInsts] {
    if {[free_spare $inst]} {
      lappend spares $inst
    }
  }
}
if {[llength $spares] == 0} {
  error "ECO: the block holds no free spare BUFx4 (spare_<column>_<row>_buf<n>)"
}

# BUFFERS
# A buffer qualifies with at least ECO_MIN_LOADS loads on cell pins (no port, no clock net) and the setup slack at the
# slow corner of its worst path at least ECO_SETUP_SPARE. Pairs are tried from the nearest out to ECO_RADIUS.
set min_loads [expr {[info exists ::env(ECO_MIN_LOADS)] ? $::env(ECO_MIN_LOADS) : 4}]
set setup_spare [expr {[info exists ::env(ECO_SETUP_SPARE)] ? $::env(ECO_SETUP_SPARE) : 60}]
set radius [expr {[info exists ::env(ECO_RADIUS)] ? $::env(ECO_RADIUS) : 20}]
# Each slack takes a path search through the buffer, so the search gives up after ECO_MAX_TRIED buffers.
set max_tried [expr {[info exists ::env(ECO_MAX_TRIED)] ? $::env(ECO_MAX_TRIED) : 40}]

proc buffer_loads {inst} {
  set master [$inst getMaster]
  if {![regexp {^BUF} [$master getName]] || [regexp {^spare_} [$inst getName]]} {
    return {}
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$output getSigType] ne "SIGNAL" || [$input getSigType] ne "SIGNAL"} {
    return {}
  }
  if {[llength [$output getBTerms]] > 0} {
    return {}
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc worst_setup_through {inst corner} {
  set pin [get_pins [$inst getName]/Y]
  set ends [find_timing_paths -path_delay max -corner $corner -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set worst 1e6
  foreach path_end $ends {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

if {[info exists ::env(ECO_BUFFER)] && $::env(ECO_BUFFER) ne ""} {
  set inst [$block findInst $::env(ECO_BUFFER)]
  if {$inst eq "NULL"} {
    error "ECO: no buffer $::env(ECO_BUFFER)"
  }
  set buffers [list $inst]
  set radius 1e6
} else {
  set buffers {}
  foreach inst [$block getInsts] {
    if {[llength [buffer_loads $inst]] >= $min_loads} {
      lappend buffers $inst
    }
  }
}
set pairs {}
foreach spare $spares {
  foreach buffer $buffers {
    set distance [distance_um [centre $spare] [centre $buffer]]
    if {$distance <= $radius} {
      lappend pairs [list $distance $spare $buffer]
    }
  }
}
set choice {}
set tried 0
set slack_seen [dict create]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance spare buffer
  set name [$buffer getName]
  if {![dict exists $slack_seen $name]} {
    if {$tried >= $max_tried} {
      break
    }
    incr tried
    dict set slack_seen $name [worst_setup_through $buffer $slow]
  }
  set slack [dict get $slack_seen $name]
  if {[llength [buffer_loads $buffer]] >= $min_loads && $slack ne "" && $slack >= $setup_spare} {
    set choice [list $spare $buffer $distance $slack]
    break
  }
}
if {$choice eq {}} {
  error [format "ECO: no buffer with %d loads and %.0f ps of setup at %s within %.1f um of a free spare (%d spares, %d buffers tried)" \
    $min_loads $setup_spare $slow $radius [llength $spares] $tried]
}
lassign $choice spare buffer distance buffer_slack
set how [expr {[llength $spares] == 1 && [llength $buffers] == 1 ? "given" : "chosen"}]
puts [format "ECO: %s spare %s, buffer %s (%s), %.2f um apart, worst setup through the buffer %.1f ps at %s" \
  $how [$spare getName] [$buffer getName] [[$buffer getMaster] getName] $distance $buffer_slack $slow]

# LOADS THAT MOVE
# The half of the loads nearest the spare's output pin moves to the spare.
set spare_output [$spare findITerm Y]
set spare_input [$spare findITerm A]
lassign [$spare_output getAvgXY] found x y
set spare_point [expr {$found ? [list $x $y] : [centre $spare]}]
set by_distance {}
foreach iterm [buffer_loads $buffer] {
  lassign [$iterm getAvgXY] found x y
  set point [expr {$found ? [list $x $y] : [centre [$iterm getInst]]}]
  lappend by_distance [list [distance_um $spare_point $point] $iterm]
}
set load_count [llength $by_distance]
set moved {}
foreach entry [lrange [lsort -real -index 0 $by_distance] 0 [expr {$load_count / 2 - 1}]] {
  lappend moved [lindex $entry 1]
}

# EDITS
# The incremental router records every net whose pins change. The spare keeps its place, and no cell is added,
# resized or moved.
set input_net [[$buffer findITerm A] getNet]
set output_net [[$buffer findITerm Y] getNet]
set tie_net [$spare_input getNet]
set new_net_name [$spare getName]_out
if {[$block findNet $new_net_name] ne "NULL"} {
  error "ECO: net $new_net_name exists already"
}

global_route -start_incremental

$spare setDoNotTouch 0
foreach net [list $input_net $output_net $tie_net] {
  $net setDoNotTouch 0
}
$spare_input disconnect
$spare_input connect $input_net
set new_net [odb::dbNet_create $block $new_net_name]
$new_net setSigType SIGNAL
$spare_output connect $new_net
set moved_names {}
foreach iterm $moved {
  lappend moved_names [$iterm getName]
  $iterm disconnect
  $iterm connect $new_net
}
# The tie net still feeds the group's other spares.
$tie_net setDoNotTouch 1

set touched [list $tie_net $input_net $output_net $new_net]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# DETAILED ROUTE
# Only the touched nets are routed again (flow/eco_route.tcl), and the step stops rather than route the whole block.
source flow/eco_route.tcl
set drc_report $eco_dir/eco_drc.rpt
lassign [eco_detailed_route $drc_report $eco_dir/eco_route] route_attempts violations
set rerouted [lmap net $touched {$net getName}]
for {set attempt 1} {$attempt < $route_attempts} {incr attempt} {
  set handle [open $eco_dir/eco_route_$attempt.log]
  set named [eco_pin_nets [read $handle]]
  close $handle
  foreach name [dict keys $named] {
    if {$name ni $rerouted} {
      lappend rerouted $name
    }
  }
}
set antenna_nets [check_antennas -report_file $eco_dir/eco_antenna.rpt]

# PLACEMENT UNCHANGED
set placement_after [placement_record]
set changed {}
dict for {name entry} $placement_before {
  if {![dict exists $placement_after $name] || [dict get $placement_after $name] ne $entry} {
    lappend changed $name
  }
}
set added 0
foreach name [dict keys $placement_after] {
  if {![dict exists $placement_before $name]} {
    incr added
  }
}
if {[llength $changed] > 0 || $added > 0} {
  error "ECO: placement changed at [llength $changed] cells ([join [lrange $changed 0 9] {, }]), $added cells added; not a metal-only change"
}

# ROUTER VIOLATIONS
# The routed database is kept under another name for a look.
if {$violations > 0} {
  write_db $eco_dir/eco_failed.odb
  error "ECO: detailed_route left $violations violations, see $drc_report"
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
  error "ECO: extraction wrote no parasitics to $eco_spef"
}
foreach corner [split $::env(CORNERS)] {
  read_spef -corner $corner $eco_spef
}
report_stage eco
set setup_after [slack_ps $slow max]
set hold_after [slack_ps $fast min]
set buffer_slack_after [worst_setup_through $buffer $slow]
set spare_slack_after [worst_setup_through $spare $slow]
if {$buffer_slack_after eq "" || $spare_slack_after eq ""} {
  error "ECO: no timed path through [$buffer getName] or [$spare getName] after the change"
}

# CHANGE REPORT
set report [open $eco_dir/eco_changes.txt w]
puts $report "start $previous_db"
puts $report "parasitics $start_spef"
puts $report [format "%s spare %s at %.3f %.3f um, buffer %s (%s), %.2f um apart" $how [$spare getName] \
  {*}[lmap value [centre $spare] {ord::dbu_to_microns [expr {round($value)}]}] [$buffer getName] [[$buffer getMaster] getName] $distance]
puts $report "buffer input net [$input_net getName], output net [$output_net getName], tie net [$tie_net getName], new net $new_net_name"
puts $report [format "loads moved %d of %d: %s" [llength $moved_names] $load_count [join $moved_names " "]]
puts $report "cells rewired [expr {[llength $moved_names] + 1}]: [$spare getName] [join [lmap name $moved_names {lindex [split $name /] 0}] " "]"
puts $report "nets rerouted [llength $rerouted]: [join $rerouted " "]"
puts $report "route attempts $route_attempts, router violations $violations, antenna nets $antenna_nets"
puts $report "cells moved 0, cells added 0"
puts $report [format "setup WNS %.1f -> %.1f ps, TNS %.1f -> %.1f ps at %s" [lindex $setup_before 0] [lindex $setup_after 0] \
  [lindex $setup_before 1] [lindex $setup_after 1] $slow]
puts $report [format "hold WNS %.1f -> %.1f ps, TNS %.1f -> %.1f ps at %s" [lindex $hold_before 0] [lindex $hold_after 0] \
  [lindex $hold_before 1] [lindex $hold_after 1] $fast]
puts $report [format "worst setup through the buffer %.1f -> %.1f ps, through the spare %.1f ps at %s" $buffer_slack $buffer_slack_after \
  $spare_slack_after $slow]
puts $report "run time [expr {[clock seconds] - $start_time}] s"
close $report
set handle [open $eco_dir/eco_changes.txt]
foreach line [split [string trim [read $handle]] \n] {
  puts "ECO: $line"
}
close $handle
