# PORT REGISTERS
# Registers of core_clk that take an input or drive an output with a budget: the lanes, the result stream and the
# scan chains of core_clk, whose scan_out ports keep their budget in func mode. Sign-off counts the chain ends among
# the port registers, and in r18 the latest of them (a scan_out register, 41.0 ps against 41.65) was outside the
# flow's balance.
proc port_register_clock_pins {} {
  set inputs [get_ports {post_valid[*] post_last[*] post_data[*] res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6]}]
  set outputs [get_ports {post_ready[*] res_valid res_last res_data[*] scan_out[0] scan_out[1] scan_out[2]
    scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set pins [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path endpoint_clock]] ne "core_clk"} continue
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK]
    if {$clock_pin ne ""} { dict set pins [get_full_name $clock_pin] $clock_pin }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    if {[get_full_name [get_property $path startpoint_clock]] ne "core_clk"} continue
    set start [get_property $path startpoint]
    if {[get_ports -quiet [get_full_name $start]] ne ""} continue
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
    if {$clock_pin ne ""} { dict set pins [get_full_name $clock_pin] $clock_pin }
  }
  if {[dict size $pins] == 0} {
    error "no port registers found"
  }
  return [dict values $pins]
}

# ARRIVALS
# Arrivals in ps at one corner, midway between early and late as sign-off measures them.
proc register_mean_arrival {corner} {
  lassign [::clock_arrival::measure core_clk] name pins means
  if {![dict exists $means $corner]} {
    error "no register mean of core_clk at $corner"
  }
  return [expr {[dict get $means $corner] * 1e12}]
}

proc clock_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals core_clk $corner]} {
    error "no clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {[dict get $arrivals core_clk $corner] * 1e12}]
}

proc port_offsets {pins corner} {
  set mean [register_mean_arrival $corner]
  return [lmap pin $pins {expr {[clock_arrival $pin $corner] - $mean}}]
}

# The net a given number of buffers up the tree from a clock net.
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
