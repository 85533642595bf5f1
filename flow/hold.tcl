source flow/setup.tcl
set start_time [clock seconds]
load_stage $::env(PREVIOUS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

# EXTRACTED PARASITICS
foreach corner [split $::env(CORNERS)] {
  read_spef -corner $corner $::env(ROUTE_SPEF)
}
set slow [lindex [split $::env(CORNERS)] 0]
set fast [lindex [split $::env(CORNERS)] end]
set hold_margin $::env(HOLD_MARGIN)
set setup_floor $::env(HOLD_SETUP_FLOOR)
report_stage hold_start

proc worst_slack_ps {corner min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}

# Path ends are read into names and numbers at once, since any netlist edit leaves them stale.
proc endpoint_slacks {corner min_max pins} {
  set slacks [dict create]
  if {[llength $pins] == 0} {
    return $slacks
  }
  set path_ends [find_timing_paths -path_delay $min_max -corner $corner -to [get_pins $pins] \
    -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1]
  foreach path_end $path_ends {
    dict set slacks [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
  }
  return $slacks
}

proc hold_misses {corner margin} {
  set misses [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    dict set misses [get_full_name [$path_end pin]] [list [$path_end pin] [sta::time_sta_ui [$path_end slack]]]
  }
  return $misses
}

set hold_wns_before [worst_slack_ps $fast min]
set setup_wns_before [worst_slack_ps $slow max]

# ENDPOINTS BELOW THE MARGIN
# Ports, clock nets and clock pins are left alone. An endpoint qualifies only with setup at the slow corner at or
# above the floor, and it keeps its own delay cell, so no other load of the net is slowed.
set misses [hold_misses $fast $hold_margin]
set skipped [dict create port 0 clock 0 setup 0]
set candidates {}
foreach {name entry} $misses {
  set pin [lindex $entry 0]
  if {[$pin is_top_level_port]} {
    dict incr skipped port
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    dict incr skipped clock
    continue
  }
  lappend candidates $name
}
set setup_before [endpoint_slacks $slow max $candidates]
set endpoints {}
foreach name $candidates {
  if {![dict exists $setup_before $name] || [dict get $setup_before $name] < $setup_floor} {
    dict incr skipped setup
    continue
  }
  lappend endpoints $name
}
puts [format "HOLD: %d endpoints below %.1f ps at %s, %d to repair, skipped %d ports, %d on clock nets, %d without setup above %.1f ps at %s" \
  [dict size $misses] $hold_margin $fast [llength $endpoints] [dict get $skipped port] [dict get $skipped clock] [dict get $skipped setup] $setup_floor $slow]

# TOO MANY TO REPAIR
# Hold is taken before routing. The routed step is for the few endpoints that routing leaves, and stops when it
# finds more than HOLD_MAX_ENDPOINTS, since so many cells would need the whole block routed again.
if {[llength $endpoints] > $::env(HOLD_MAX_ENDPOINTS)} {
  error [format "HOLD: %d endpoints to repair, more than %d; take more hold margin before routing" \
    [llength $endpoints] $::env(HOLD_MAX_ENDPOINTS)]
}

# NOTHING TO REPAIR
# The input database and parasitics are copied through unchanged, so that no reroute is made for nothing.
if {[llength $endpoints] == 0} {
  file copy -force $::env(PREVIOUS_DB) $::env(STAGE_DB)
  file copy -force $::env(ROUTE_SPEF) $::env(STAGE_SPEF)
  report_stage hold
  set summary [format "HOLD: %d endpoints below %.1f ps at %s, none to repair, database copied through, hold WNS %.1f ps at %s, setup WNS %.1f ps at %s, 0 router violations, run time %d s" \
    [dict size $misses] $hold_margin $fast $hold_wns_before $fast $setup_wns_before $slow [expr {[clock seconds] - $start_time}]]
  puts $summary
  set summary_file [open $::env(REPORT_DIR)/hold_summary.txt a]
  puts $summary_file $summary
  close $summary_file
  exit
}

# DELAY CELLS
# LVT delay cells from the smallest delay up, measured at FF on this block: BUFx2 about 6 ps, HB1xp67 to HB4xp67
# about 15, 22, 31 and 39 ps, each costing about 2.3 times as much at SS. The platform bars the xp cells from repair
# commands only, so they are freed for insert_buffer here.
set delay_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use [get_lib_cells $delay_cells]
set delay_masters [lmap cell $delay_cells {$db findMaster $cell}]

# The incremental router records every net that the edits below touch.
global_route -start_incremental

# INSERTION
# Each delay cell is placed on its endpoint's pin and legalized later.
set inserted [dict create]
foreach name $endpoints {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set original_net [$iterm getNet]
  set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_cell -net_name hold_net]
  set inst [sta::sta_to_db_inst $buffer]
  dict set inserted $name [dict create inst $inst size 0 capped 0 net [$original_net getName]]
}

# SIZING ROUNDS
# Insertion drops the extracted parasitics of the endpoint's net, so the wire to the endpoint is missing from these
# slacks until the new extraction. A cell is upsized while hold stays below the margin and downsized once setup
# falls below the floor, after which it keeps that size. A cell whose smallest size breaks the floor is removed.
set max_rounds 8
set removed 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set names [dict keys $inserted]
  set hold_now [endpoint_slacks $fast min $names]
  set setup_now [endpoint_slacks $slow max $names]
  set upsized 0
  set downsized 0
  foreach name $names {
    set entry [dict get $inserted $name]
    set size [dict get $entry size]
    set inst [dict get $entry inst]
    set hold [expr {[dict exists $hold_now $name] ? [dict get $hold_now $name] : 1e6}]
    set setup [expr {[dict exists $setup_now $name] ? [dict get $setup_now $name] : 1e6}]
    if {$setup < $setup_floor && $size == 0} {
      # The guard keeps remove_buffers from ever seeing an empty list, which would strip every buffer.
      set cell_name [$inst getName]
      if {$cell_name eq "" || [$block findInst $cell_name] eq "NULL"} {
        error "hold cell for $name not found"
      }
      remove_buffers [list $cell_name]
      dict unset inserted $name
      incr removed
      continue
    } elseif {$setup < $setup_floor} {
      incr size -1
      dict set entry capped 1
      incr downsized
    } elseif {$hold < $hold_margin && ![dict get $entry capped] && $size < [llength $delay_masters] - 1} {
      incr size
      incr upsized
    } else {
      continue
    }
    if {![$inst swapMaster [lindex $delay_masters $size]]} {
      error "swapMaster failed on [$inst getName]"
    }
    dict set entry size $size
    dict set inserted $name $entry
  }
  puts [format "HOLD: sizing round %d, %d upsized, %d downsized, %d removed in all" $round $upsized $downsized $removed]
  if {$upsized == 0 && $downsized == 0} break
}

# CELL LIST
file mkdir $::env(REPORT_DIR)
set cell_list [open $::env(REPORT_DIR)/hold_cells.txt w]
set cell_counts [dict create]
dict for {name entry} $inserted {
  set inst [dict get $entry inst]
  set master [[$inst getMaster] getName]
  dict incr cell_counts $master
  puts $cell_list [format "%s %s %s hold %.1f setup %.1f" [$inst getName] $master $name \
    [lindex [dict get $misses $name] 1] [dict get $setup_before $name]]
}
close $cell_list

# LEGALIZATION
# Every other cell is locked, so that only the delay cells move and no routed cell leaves its wires.
set new_cells [dict create]
dict for {name entry} $inserted {
  dict set new_cells [[dict get $entry inst] getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A delay cell that abuts a routed cell can take the access point of that cell's pin, and the router then stops
# with DRT-1231 on a net that was never touched. One free site on each side avoids it.
set_placement_padding -masters $delay_cells -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters $delay_cells -left 0 -right 0
check_placement -verbose

# INCREMENTAL ROUTE
# Both nets at each delay cell lose their old wires, including the endpoints whose cell was removed again.
set dirty_nets [dict create]
foreach name $endpoints {
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  dict set dirty_nets [$net getName] $net
  if {[dict exists $inserted $name]} {
    set inst [dict get $inserted $name inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set dirty_nets [$net getName] $net
      }
    }
  }
}
dict for {net_name net} $dirty_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect

# DETAILED ROUTE
# Only the touched nets are routed again, and the rest keep their wires (flow/eco_route.tcl). A full reroute took
# setup at SS from +12.9 to -3.3 ps in r19, so the step stops rather than route the whole block.
source flow/eco_route.tcl
set drc_report $::env(REPORT_DIR)/hold_drc.rpt
lassign [eco_detailed_route $drc_report $::env(REPORT_DIR)/hold_route] route_attempts violations
check_antennas -report_file $::env(REPORT_DIR)/hold_antenna.rpt

write_db $::env(STAGE_DB)

# EXTRACTED TIMING
file delete $::env(STAGE_SPEF)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_SPEF)
if {![file exists $::env(STAGE_SPEF)] || [file size $::env(STAGE_SPEF)] == 0} {
  error "extraction wrote no parasitics to $::env(STAGE_SPEF)"
}
foreach corner [split $::env(CORNERS)] {
  read_spef -corner $corner $::env(STAGE_SPEF)
}
report_stage hold

set misses_after [hold_misses $fast $hold_margin]
set summary [format "HOLD: %d endpoints below %.1f ps at %s before, %d after, %d cells inserted (%s), %d removed again, hold WNS %.1f -> %.1f ps at %s, setup WNS %.1f -> %.1f ps at %s, %d router violations after %d route attempts, run time %d s" \
  [dict size $misses] $hold_margin $fast [dict size $misses_after] [dict size $inserted] \
  [join [lmap {master count} $cell_counts {string cat [regsub {_ASAP7_75t_L$} $master ""] " " $count}] ", "] $removed \
  $hold_wns_before [worst_slack_ps $fast min] $fast $setup_wns_before [worst_slack_ps $slow max] $slow $violations \
  $route_attempts [expr {[clock seconds] - $start_time}]]
puts $summary
set summary_file [open $::env(REPORT_DIR)/hold_summary.txt a]
puts $summary_file $summary
close $summary_file
if {$violations > 0} {
  error "detailed_route left $violations violations, see $drc_report"
}
