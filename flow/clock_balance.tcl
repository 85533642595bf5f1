# PORT REGISTERS
# Registers that take a functional input or drive a functional output.
proc port_register_clock_pins {} {
  set inputs [get_ports {post_valid[*] post_last[*] post_data[*] res_ready}]
  set outputs [get_ports {post_ready[*] res_valid res_last res_data[*]}]
  set pins [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK]
    if {$clock_pin ne ""} { dict set pins [get_full_name $clock_pin] $clock_pin }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[get_ports -quiet [get_full_name $start]] ne ""} continue
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
    if {$clock_pin ne ""} { dict set pins [get_full_name $clock_pin] $clock_pin }
  }
  return [dict values $pins]
}

# Arrivals in ps at the slow corner, midway between early and late as sign-off measures them.
proc register_mean_arrival {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  return [expr {[dict get $means ss] * 1e12}]
}

proc clock_arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals core_clk ss]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {[dict get $arrivals core_clk ss] * 1e12}]
}

proc report_port_arrivals {label pins mean} {
  set offsets [lmap pin $pins {expr {[clock_arrival $pin] - $mean}}]
  puts [format "port balance %s: register mean %.1f ps, port registers %+.1f to %+.1f ps from it" $label $mean \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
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
# register mean. Each branch buffer above a late port register takes its clock one level higher up the tree, which
# saves one buffer's delay for its whole branch.
set port_clock_pins [port_register_clock_pins]
puts "port registers: [llength $port_clock_pins]"
set late_tolerance 20.0
for {set pass 1} {$pass <= 2} {incr pass} {
  set mean [register_mean_arrival]
  set offsets [report_port_arrivals "late pass $pass" $port_clock_pins $mean]
  set branches [dict create]
  foreach pin $port_clock_pins offset $offsets {
    if {$offset <= $late_tolerance} continue
    set branch [branch_buffer $pin]
    if {$branch ne ""} { dict set branches [$branch getName] $branch }
  }
  if {[dict size $branches] == 0} break
  dict for {name branch} $branches {
    set input [$branch findITerm A]
    set above [net_above [$input getNet] 1]
    $input disconnect
    $input connect $above
  }
  puts "port balance late pass $pass: [dict size $branches] branch buffers moved up one level"
  estimate_parasitics -placement
}

# EARLY REGISTERS
# Each pass puts one more buffer in front of the port registers of a leaf net that are more than the tolerance
# ahead of the register mean. A buffer adds about 30 ps at SS, hence a tolerance of half that. Other registers on
# the same leaf keep their arrival.
set early_tolerance 16.0
for {set pass 1} {$pass <= 4} {incr pass} {
  set mean [register_mean_arrival]
  set offsets [report_port_arrivals "early pass $pass" $port_clock_pins $mean]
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
