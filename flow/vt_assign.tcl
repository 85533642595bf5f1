source flow/setup.tcl
load_stage $::env(PREVIOUS_DB)
estimate_parasitics -placement
set slow [lindex [split $::env(CORNERS)] 0]
set start [clock seconds]

# SLVT ROUNDS
# Each round takes every core_clk endpoint below the margin, walks its worst path and moves the two slowest stages
# that are still LVT to their SLVT twins. The stages of all paths are collected before any swap, since a swap
# invalidates the timing that the walk reads. The pass stops at the share cap and leaves the rest to repair.
set setup_margin $::env(VT_SETUP_MARGIN)
set slvt_cap $::env(VT_SLVT_CAP)
set stages_per_path 2
set max_rounds 30
lassign [logic_cells] cells slvt
lassign [slack_ps $slow max] setup_wns setup_tns
puts [format "VT: before the pass, setup WNS %.1f ps TNS %.1f ps at %s, SLVT %d of %d cells, %.2f%%" \
  $setup_wns $setup_tns $slow $slvt $cells [expr {100.0 * $slvt / $cells}]]

set swapped [dict create]
set round 0
while {$round < $max_rounds} {
  set path_ends [find_timing_paths -path_delay max -path_group core_clk -corner $slow -slack_max $setup_margin \
    -group_path_count 100000 -endpoint_path_count 1]
  lassign [logic_cells] cells slvt
  set room [expr {int(floor($slvt_cap * $cells / 100.0)) - $slvt}]
  if {[llength $path_ends] == 0 || $room <= 0} break
  incr round

  set walks {}
  foreach path_end $path_ends {
    lappend walks [path_stages $path_end]
  }
  set round_swaps 0
  foreach stages $walks {
    set taken 0
    foreach stage $stages {
      if {$taken >= $stages_per_path || $round_swaps >= $room} break
      set inst [lindex $stage 0]
      set twin [slvt_twin $inst]
      if {$twin eq "NULL"} continue
      dict set swapped [$inst getName] [[$inst getMaster] getName]
      swap $inst $twin
      incr taken
      incr round_swaps
    }
  }

  # A swapped cell's nets lose their estimated parasitics, and would be timed as bare pin loads without this.
  estimate_parasitics -placement
  lassign [slack_ps $slow max] setup_wns setup_tns
  lassign [logic_cells] cells slvt
  puts [format "VT: round %d, %d endpoints below %.0f ps, %d swaps, setup WNS %.1f ps TNS %.1f ps at %s, SLVT %.2f%%" \
    $round [llength $path_ends] $setup_margin $round_swaps $setup_wns $setup_tns $slow [expr {100.0 * $slvt / $cells}]]
  if {$round_swaps == 0} break
}

# SWAP LIST
file mkdir $::env(REPORT_DIR)
set swap_list [open $::env(REPORT_DIR)/place_vt_swaps.txt w]
dict for {name old_master} $swapped {
  puts $swap_list "$name $old_master [[[[ord::get_db_block] findInst $name] getMaster] getName]"
}
close $swap_list

set ends [llength [find_timing_paths -path_delay max -path_group core_clk -corner $slow -slack_max $setup_margin \
  -group_path_count 100000 -endpoint_path_count 1]]
lassign [slack_ps $slow max] setup_wns setup_tns
lassign [logic_cells] cells slvt
puts [format "VT: after %d rounds, %d cells to SLVT, %d endpoints below %.0f ps, setup WNS %.1f ps TNS %.1f ps at %s, SLVT %d of %d cells, %.2f%% (cap %.0f%%), %d s" \
  $round [dict size $swapped] $ends $setup_margin $setup_wns $setup_tns $slow $slvt $cells [expr {100.0 * $slvt / $cells}] \
  $slvt_cap [expr {[clock seconds] - $start}]]

# CHECKS
require_clean_setup

write_db $::env(STAGE_DB)
