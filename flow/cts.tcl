source flow/setup.tcl
load_stage $::env(PREVIOUS_DB)
estimate_parasitics -placement

# SRAM CLOCK GATES
# The tree builder puts clock gates on a macro tree of their own, where the SRAM gates came 200 ps ahead of the
# registers. Their clock pins are taken off the clock net here and hung on the register tree below. An ICGx1
# drove the SRAM clock pin with 240 ps of slew, so the gates are sized up first.
set block [ord::get_db_block]
set sram_gates {}
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[regexp {u_sram\.u_(read|write)_gate\.u_icg$} [$inst getName]]} {
    $inst swapMaster $gate_master
    [$inst findITerm CLK] disconnect
    lappend sram_gates $inst
  }
}
if {[llength $sram_gates] != 16} {
  error "expected 16 SRAM clock gates, found [llength $sram_gates]"
}

# CLOCK TREE
# Clock wires are estimated on M5 instead of the platform's average, which overstates their resistance.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -apply_ndr none

# Each SRAM gate takes the clock two buffers above the nearest register of its own bank, so that the SRAM clock
# arrives a little ahead of the registers' and its inputs need less hold repair.
proc net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

foreach gate $sram_gates {
  regexp {^(g_bank\\?\[\d+\\?\]\.u_bank\.)} [$gate getName] -> bank
  set gate_box [$gate getBBox]
  set best_distance -1
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string first $bank [$inst getName]] != 0 || ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set register_clock [$inst findITerm CLK]
    if {$register_clock eq "NULL" || [$register_clock getNet] eq "NULL"} continue
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] + [$box xMax] - [$gate_box xMin] - [$gate_box xMax]) + abs([$box yMin] + [$box yMax] - [$gate_box yMin] - [$gate_box yMax])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set leaf_net [$register_clock getNet]
    }
  }
  if {$best_distance < 0} {
    error "no register of [$gate getName]'s bank on the clock tree"
  }
  set tap_net [net_above $leaf_net 2]
  [$gate findITerm CLK] connect $tap_net
  puts "[$gate getName] hung on [$tap_net getName]"
}

# DISPLACED BRANCH BUFFERS
# The tree builder places some branch buffers inside the keep-out, and legalization leaves them on its edge, up to
# 70 um from loads that the wire then reaches round the keep-out. Such a buffer is moved to the middle of its loads,
# so that the long wire carries a single load and repair_clock_nets can buffer it.
set displaced 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set iterm
  }]
  if {[llength $loads] == 0} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  lassign [$inst getLocation] x y
  if {abs($centre_x - $x) + abs($centre_y - $y) > 25 * [$block getDbUnitsPerMicron]} {
    puts [format "%s moved from %.1f %.1f to %.1f %.1f um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}]]
    $inst setLocation $centre_x $centre_y
    incr displaced
  }
}
puts "displaced branch buffers: $displaced"
detailed_placement

set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# PORT REGISTER BALANCE
source flow/clock_balance.tcl

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_stage cts_tree

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one. The margin covers the difference between
# estimated and extracted parasitics.
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
require_clean_setup
report_stage cts

write_db $::env(STAGE_DB)
