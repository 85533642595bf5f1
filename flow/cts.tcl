source flow/setup.tcl
source flow/port_registers.tcl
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

# A register behind one of the bank's own clock gates would pass its gating on to the SRAM, so only registers on the
# free tree count.
proc gated_clock {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Each SRAM read gate takes the clock two buffers above the nearest register of its own bank, so that the read data
# leaves a little ahead of the registers' clock. The write gate takes it SRAM_WRITE_LEVELS buffers above, later than
# the read gate, because the read data, the add and the saturation reach the write data pins in one cycle.
foreach gate $sram_gates {
  regexp {^(g_bank\\?\[\d+\\?\]\.u_bank\.)} [$gate getName] -> bank
  set gate_box [$gate getBBox]
  set best_distance -1
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string first $bank [$inst getName]] != 0 || ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set register_clock [$inst findITerm CLK]
    if {$register_clock eq "NULL" || [$register_clock getNet] eq "NULL" || [gated_clock [$register_clock getNet]]} continue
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

# GATED BRANCHES
# The tree builder balances the branches behind the sweep FIFO and valid flop gates with the free tree, but leaves
# the sorter's and prune's gated branches 50 to 60 ps early (trial t2), which hold repair then pays for. A gate whose
# registers arrive more than GATE_EARLY_PS ahead of the register mean at SS gets a BUFx4 in front of its clock pin,
# about 30 ps at SS, one more in each pass.

proc gate_registers {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      lappend pins {*}[gate_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

set register_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![regexp {u_sram\.u_(read|write)_gate} [$inst getName]]} {
    lappend register_gates $inst
  }
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set mean [register_mean_arrival ss]
  set early {}
  foreach gate $register_gates {
    set pins [gate_registers [[$gate findITerm GCLK] getNet]]
    if {[llength $pins] == 0} continue
    set arrivals [lmap pin $pins {clock_arrival $pin ss}]
    set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    if {$offset < -$::env(GATE_EARLY_PS)} {
      lappend early $gate $offset
    }
  }
  puts "gate balance pass $pass: [expr {[llength $early] / 2}] of [llength $register_gates] gates early"
  if {[llength $early] == 0} break
  set index 0
  foreach {gate offset} $early {
    puts [format "  %s %+.1f ps" [$gate getName] $offset]
    set clock_pin [get_pins [$gate getName]/CLK]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
      -buffer_name gate_balance_${pass}_$index -net_name gate_balance_${pass}_$index
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
}

write_db $::env(STAGE_DB)
