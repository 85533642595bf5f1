source flow/setup.tcl
load_stage $::env(PREVIOUS_DB)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# CELLS AND AREA
# Utilization counts standard cells and macros over the core less the keep-out. Taps and end caps are left out.
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set keepout_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set keepout_area [expr {$keepout_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]

# TIMING
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
report_checks -path_delay max -path_group core_clk -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  > $report_dir/place_paths.txt
set long_paths [open $report_dir/place_long_paths.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  puts $long_paths [format "%8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $long_paths

# THRESHOLD LOOP
# The loop starts at the threshold, candidate and entry SORT_DEPTH-2 registers and ends at the D pins of the
# threshold register and of prune's four threshold copies, which load the same select output on the same edge.
# Without a SORT_DEPTH override, the depth is the RTL default, read from the entry registers' highest bit.
set sort_depth $::env(SORT_DEPTH)
if {$sort_depth eq ""} {
  set top_bit -1
  foreach inst [$block getInsts] {
    if {[regexp {^u_sorter\.entry_score\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> bit] && $bit > $top_bit} {
      set top_bit $bit
    }
  }
  if {$top_bit < 0} {
    error "no sorter entry registers found"
  }
  set sort_depth [expr {($top_bit + 1) / 24}]
}
set entry_low [expr {($sort_depth - 2) * 24}]
set threshold {}
set copies {}
set sources {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[string match {u_sorter.threshold*} $name]} {
    lappend threshold [$inst getName]
    lappend sources [$inst getName]
  } elseif {[string match {u_prune.threshold_copy[0-3]*} $name]} {
    lappend copies [$inst getName]
  } elseif {[string match {u_sorter.candidate_score*} $name]} {
    lappend sources [$inst getName]
  } elseif {[regexp {^u_sorter\.entry_score\[(\d+)\]} $name -> bit] && $bit >= $entry_low && $bit < $entry_low + 24} {
    lappend sources [$inst getName]
  }
}
if {[llength $threshold] != 24 || [llength $copies] != 96 || [llength $sources] != 72} {
  error "threshold loop registers not found: [llength $threshold] threshold, [llength $copies] copy and\
    [llength $sources] source flops"
}

set loop_sources {}
set source_q {}
foreach name $sources {
  lappend loop_sources [get_cells $name]
  lappend source_q [get_pins $name/QN]
}
set loop_end_cells {}
set loop_ends {}
foreach name [concat $threshold $copies] {
  lappend loop_end_cells [get_cells $name]
  lappend loop_ends [get_pins $name/D]
}
set downstream {}
foreach cell [get_fanout -from $source_q -flat -only_cells] {
  dict set downstream [get_full_name $cell] 1
}
set loop_insts {}
foreach cell [concat $loop_sources $loop_end_cells] {
  dict set loop_insts [get_full_name $cell] [sta::sta_to_db_inst $cell]
}
foreach cell [get_fanin -to $loop_ends -flat -only_cells] {
  if {[dict exists $downstream [get_full_name $cell]]} {
    dict set loop_insts [get_full_name $cell] [sta::sta_to_db_inst $cell]
  }
}

# The cells from the threshold register back to its own D pins are reported apart as the local ring.
set threshold_cells {}
set threshold_q {}
set threshold_d {}
foreach name $threshold {
  lappend threshold_cells [get_cells $name]
  lappend threshold_q [get_pins $name/QN]
  lappend threshold_d [get_pins $name/D]
}
set from_threshold {}
foreach cell [get_fanout -from $threshold_q -flat -only_cells] {
  dict set from_threshold [get_full_name $cell] 1
}
set ring_insts {}
foreach cell [concat $threshold_cells [get_fanin -to $threshold_d -flat -only_cells]] {
  if {[dict exists $from_threshold [get_full_name $cell]] || $cell in $threshold_cells} {
    dict set ring_insts [get_full_name $cell] [sta::sta_to_db_inst $cell]
  }
}

proc bounding_box {insts dbu} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
    lappend ys [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
  }
  return [format "%.1f %.1f %.1f %.1f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set loop_box [bounding_box [dict values $loop_insts] $dbu]
set ring_box [bounding_box [dict values $ring_insts] $dbu]

# Worst path of the loop, and the worst into the register and into each copy
set loop_path [lindex [find_timing_paths -from $loop_sources -to $loop_ends -path_delay max] 0]
set loop_slack [get_property $loop_path slack]
set loop_report [open $report_dir/threshold_loop.txt w]
foreach group [list u_sorter.threshold u_prune.threshold_copy0 u_prune.threshold_copy1 u_prune.threshold_copy2 \
    u_prune.threshold_copy3] {
  set pins {}
  foreach name [concat $threshold $copies] {
    if {[string match "$group*" [string map {\\ ""} $name]]} {
      lappend pins [get_pins $name/D]
    }
  }
  set path [lindex [find_timing_paths -from $loop_sources -to $pins -path_delay max] 0]
  puts $loop_report [format "%-26s %8.1f ps  %s" $group [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
close $loop_report
report_checks -from $loop_sources -to $loop_ends -path_delay max -fields {fanout cap slew} >> $report_dir/threshold_loop.txt

# SUMMARY
set summary [open $report_dir/place_summary.txt w]
puts $summary [format "placed cells %d (taps and end caps left out)" $cell_count]
puts $summary [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $summary [format "utilization %.1f%% of the core less the keep-out" $utilization]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps at SS" $wns $tns]
puts $summary [format "threshold loop slack %.1f ps" $loop_slack]
puts $summary [format "threshold loop cone %d cells in box %s um" [dict size $loop_insts] $loop_box]
puts $summary [format "threshold register to itself %d cells in box %s um" [dict size $ring_insts] $ring_box]
close $summary
puts [read [open $report_dir/place_summary.txt]]
