source flow/setup.tcl
load_stage $::env(PREVIOUS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# A swap between the LVT and SLVT flavours of a cell keeps its footprint and pin shapes, so the routed wires and
# their extraction stay valid and nothing is routed again.
foreach corner [split $::env(CORNERS)] {
  read_spef -corner $corner $::env(ROUTE_SPEF)
}
set slow [lindex [split $::env(CORNERS)] 0]
set fast [lindex [split $::env(CORNERS)] end]
set setup_margin $::env(ECO_SETUP_MARGIN)
set slvt_limit 32.0
# The stage name sets the report names: eco after routing, hold_eco after the routed hold step.
set eco_stage [expr {[info exists ::env(STAGE_NAME)] ? $::env(STAGE_NAME) : "eco"}]
# Hold at the fast corner may not fall below this floor, or below the worst hold slack at the start if that is lower.
set hold_limit [expr {[info exists ::env(ECO_HOLD_FLOOR)] ? $::env(ECO_HOLD_FLOOR) : 0.0}]
report_stage ${eco_stage}_start

# SWAP ROUNDS
# Each round takes every endpoint below the setup margin at the slow corner and moves the two slowest stages of its
# worst path to SLVT. Any swap that lies on a hold path below the hold floor at the fast corner is undone and barred
# from later rounds, and if the misses lie elsewhere the whole round is undone.
set stages_per_path 2
set max_rounds 40
set hold_floor [expr {min($hold_limit, [lindex [slack_ps $fast min] 0])}]
set barred [dict create]
set swapped [dict create]
set round 0
while {$round < $max_rounds} {
  lassign [slack_ps $slow max] setup_wns setup_tns
  if {$setup_wns >= $setup_margin} break
  incr round

  set path_ends [find_timing_paths -path_delay max -corner $slow -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1]
  lassign [logic_cells] cells slvt
  set room [expr {int(floor($slvt_limit * $cells / 100.0)) - $slvt}]
  set round_swaps [dict create]
  foreach path_end $path_ends {
    set taken 0
    foreach stage [path_stages $path_end] {
      if {$taken >= $stages_per_path || [dict size $round_swaps] >= $room} break
      set inst [lindex $stage 0]
      set name [$inst getName]
      if {[dict exists $barred $name] || [dict exists $round_swaps $name]} continue
      set twin [slvt_twin $inst]
      if {$twin eq "NULL"} continue
      dict set round_swaps $name [list $inst [$inst getMaster]]
      swap $inst $twin
      incr taken
    }
  }
  if {[dict size $round_swaps] == 0} {
    puts "ECO: round $round found no cell left to swap on [llength $path_ends] endpoints below the margin"
    break
  }

  # Hold check
  set undone 0
  while {[lindex [slack_ps $fast min] 0] < $hold_floor && [dict size $round_swaps] > 0} {
    set hold_ends [find_timing_paths -path_delay min -corner $fast -slack_max [expr {$hold_floor - 1e-3}] -group_path_count 1000 -endpoint_path_count 1]
    set culprits {}
    foreach path_end $hold_ends {
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} continue
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {[dict exists $round_swaps $name]} {
          lappend culprits $name
        }
      }
    }
    if {[llength $culprits] == 0} {
      set culprits [dict keys $round_swaps]
    }
    foreach name [lsort -unique $culprits] {
      lassign [dict get $round_swaps $name] inst master
      swap $inst $master
      dict unset round_swaps $name
      dict set barred $name 1
      incr undone
    }
  }
  dict for {name entry} $round_swaps {
    dict set swapped $name [[lindex $entry 1] getName]
  }

  lassign [slack_ps $slow max] setup_wns setup_tns
  lassign [slack_ps $fast min] hold_wns hold_tns
  lassign [logic_cells] cells slvt
  puts [format "ECO: round %d, %d endpoints below %.0f ps, %d swaps kept, %d undone for hold, setup WNS %.1f ps TNS %.1f ps at %s, hold WNS %.1f ps TNS %.1f ps at %s, SLVT %.2f%%" \
    $round [llength $path_ends] $setup_margin [dict size $round_swaps] $undone $setup_wns $setup_tns $slow $hold_wns $hold_tns $fast \
    [expr {100.0 * $slvt / $cells}]]
  if {[dict size $round_swaps] == 0 && $undone == 0} break
}

# SWAP LIST
file mkdir $::env(REPORT_DIR)
set swap_list [open $::env(REPORT_DIR)/${eco_stage}_swaps.txt w]
dict for {name old_master} $swapped {
  puts $swap_list "$name $old_master [[[$block findInst $name] getMaster] getName]"
}
close $swap_list
lassign [slack_ps $slow max] setup_wns setup_tns
puts [format "ECO: %d rounds, %d cells to SLVT, %d barred for hold, setup WNS %.1f ps against a margin of %.0f ps" \
  $round [dict size $swapped] [dict size $barred] $setup_wns $setup_margin]

write_db $::env(STAGE_DB)
report_stage $eco_stage
