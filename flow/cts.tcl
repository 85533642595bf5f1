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
  -sink_clustering_enable -apply_ndr none -obstruction_aware

# Each SRAM read gate takes the clock two buffers above the nearest register of its own bank, so that the read data
# leaves a little ahead of the registers' clock. The write gate takes it SRAM_WRITE_LEVELS buffers above, later than
# the read gate, because the read data, the add and the saturation reach the write data pins in one cycle.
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
  set levels [expr {[string match *write_gate* [$gate getName]] ? $::env(SRAM_WRITE_LEVELS) : 2}]
  set tap_net [net_above $leaf_net $levels]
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

# ROUTING CORRECTION
# Placement estimates take clock wires straight across the keep-out, where routed wires go round it, so the west
# column's port registers came out 12 to 28 ps later at global route than the balance saw (runs r10 and r11). A
# global route of the built tree gives each port register's offset from the register mean as routing sees it, and
# the balance corrects the placement figure by the difference.
source flow/port_registers.tcl
set port_pins [port_register_clock_pins]
set placed_offsets [port_offsets $port_pins ss]
global_route -allow_congestion
estimate_parasitics -global_routing
set routed_offsets [port_offsets $port_pins ss]
set route_correction [dict create]
foreach pin $port_pins placed $placed_offsets routed $routed_offsets {
  dict set route_correction [get_full_name $pin] [expr {$routed - $placed}]
}
set corrections [dict values $route_correction]
puts [format "routing correction of the port registers: %+.1f to %+.1f ps" [tcl::mathfunc::min {*}$corrections] \
  [tcl::mathfunc::max {*}$corrections]]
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
# Setup is repaired at the slow corner and hold at the fast one. The hold margin covers the difference between
# estimated and extracted parasitics and the SLVT swaps of the routed ECO.
repair_timing -setup -repair_tns 100 -verbose
# Scan shift paths run from a flop straight into its neighbour's SI pin, and no ECO swap can shorten them, so they are
# repaired first with their own margin, and the functional paths then with theirs while the SI pins are left out.
repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN_PS) -verbose
set_false_path -hold -to [get_pins */SI]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
unset_path_exceptions -hold -to [get_pins */SI]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
require_clean_setup
report_stage cts

# SPARE FLOPS
# The spare flops are sinks of the tree now, and do-not-touch from here on like the rest of their group
# (flow/spares.py), which the tree builder would have refused.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_dff\d+$} [$inst getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [$clock_net getFirstOutput] eq "NULL"} {
      error "spare flop [$inst getName] is not on the clock tree"
    }
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "spare flops on the tree, now do-not-touch: $spare_flops"

write_db $::env(STAGE_DB)
