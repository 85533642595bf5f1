source flow/port_registers.tcl

# Offsets from the target at SS, each corrected by the difference that global routing made to it (see cts.tcl). The
# target lies BALANCE_TARGET_PS after the register mean, because the input paths behind the fixed port delays capture
# at these registers, while the output paths have about 200 ps to spare.
proc balance_offsets {label pins} {
  global route_correction
  set offsets {}
  foreach pin $pins offset [port_offsets $pins ss] {
    set name [get_full_name $pin]
    set correction [expr {[dict exists $route_correction $name] ? [dict get $route_correction $name] : 0.0}]
    lappend offsets [expr {$offset + $correction - $::env(BALANCE_TARGET_PS)}]
  }
  puts [format "port balance %s: port registers %+.1f to %+.1f ps from the target, with the routing correction" \
    $label [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  return $offsets
}

# The buffer that drives a register's leaf buffer.
proc branch_buffer {pin} {
  set leaf [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$leaf eq "NULL"} { return "" }
  set branch [[[[$leaf getInst] findITerm A] getNet] getFirstOutput]
  if {$branch eq "NULL" || ![string match BUF* [[[$branch getInst] getMaster] getName]]} { return "" }
  return [$branch getInst]
}

# LATE BRANCHES
# Port registers on the west edge sit at the far end of the tree, beyond the keep-out, and arrive later than the
# target. Each branch buffer above a late port register takes its clock one level higher up the tree, which saves one
# buffer's delay for its whole branch. The net one level up can lie across the keep-out, and in run a1 two such moves
# made the latest register 9 ps later, so a move is kept only when its latest port register comes earlier.
proc latest_offset {pins} {
  return [tcl::mathfunc::max {*}[balance_offsets "trial" $pins]]
}

set port_clock_pins [port_register_clock_pins]
puts "port registers: [llength $port_clock_pins]"
set late_tolerance $::env(BALANCE_LATE_PS)
for {set pass 1} {$pass <= 2} {incr pass} {
  set offsets [balance_offsets "late pass $pass" $port_clock_pins]
  set branches [dict create]
  foreach pin $port_clock_pins offset $offsets {
    if {$offset <= $late_tolerance} continue
    set branch [branch_buffer $pin]
    if {$branch ne ""} { dict lappend branches [$branch getName] $pin }
  }
  if {[dict size $branches] == 0} break
  set kept 0
  dict for {name pins} $branches {
    set input [[[ord::get_db_block] findInst $name] findITerm A]
    set below [$input getNet]
    set before [latest_offset $pins]
    $input disconnect
    $input connect [net_above $below 1]
    estimate_parasitics -placement
    if {[latest_offset $pins] < $before} {
      incr kept
    } else {
      $input disconnect
      $input connect $below
      estimate_parasitics -placement
    }
  }
  puts "port balance late pass $pass: $kept of [dict size $branches] branch buffers moved up one level"
  if {$kept == 0} break
}

# BRANCH BUFFERS LEFT WITHOUT LOADS
# A branch buffer whose only load moved up a level drives nothing, and the router stops on its output pin (DRT-0222,
# run r20). Such buffers go, and so do the buffers above them that are left without loads in turn.
set dangling 0
while 1 {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
    puts "branch buffer [$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  incr dangling $removed
  if {$removed == 0} break
}
puts "port balance: $dangling branch buffers without loads removed"
estimate_parasitics -placement

# EARLY REGISTERS
# Each pass puts one more buffer in front of the port registers of a leaf net that are more than the tolerance
# ahead of the target. A buffer adds about 30 ps at SS. Other registers on the same leaf keep their arrival.
set early_tolerance $::env(BALANCE_EARLY_PS)
for {set pass 1} {$pass <= 4} {incr pass} {
  set offsets [balance_offsets "early pass $pass" $port_clock_pins]
  set early [dict create]
  foreach pin $port_clock_pins offset $offsets {
    if {$offset < -$early_tolerance} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if {$pass == 4 || [dict size $early] == 0} break
  set index 0
  dict for {net pins} $early {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net] -load_pins $pins \
      -buffer_name port_balance_${pass}_$index -net_name port_balance_${pass}_$index
    incr index
  }
  puts "port balance early pass $pass: $index buffers"
  detailed_placement
  estimate_parasitics -placement
}
