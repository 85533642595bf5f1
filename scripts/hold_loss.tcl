# SIGN-OFF CONSTRAINTS
# Sign-off holds scan_en and test_mode by case analysis and reads the port budgets without the flow's margins.
foreach name {SCAN_FREE PORT_HOLD_MARGIN PORT_SETUP_MARGIN} {
  unset -nocomplain ::env($name)
}
set mode $::env(MODE)
switch -- $mode {
  func { set ::env(SDC_FILE) constraints/tkm_func.sdc }
  shift { set ::env(SDC_FILE) constraints/tkm_shift.sdc }
  default { error "MODE must be func or shift, not $mode" }
}
set ::clock_tree_built 1

# LIBRARIES
# Sign-off times with its own copies of the sequential views, which drop a when condition from the clock gate arcs.
# With the stock views 1,223 SI pins of r22 have no hold check in shift mode, so SEQ_LIBERTY_DIR can name the copies.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set seq_dir [expr {[info exists ::env(SEQ_LIBERTY_DIR)] ? $::env(SEQ_LIBERTY_DIR) : $lib_dir}]
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set_thread_count $::env(NUM_THREADS)
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
  read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db $::env(STAGE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# PARASITICS
set stage $::env(STAGE)
switch -- $stage {
  cts {
    # As in the tree stage, clock wires are estimated on M5.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  grt {
    # Guides read back from the stage give no parasitics (GRT-0008), so the block is routed again with the stage's
    # settings.
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -congestion_iterations 50 -allow_congestion
    estimate_parasitics -global_routing
  }
  route {
    read_spef $::env(STAGE_SPEF)
  }
  default { error "STAGE must be cts, grt or route, not $stage" }
}

# ENDPOINTS
set output [open $::env(OUTPUT) w]
puts $output "STAGE $stage MODE $mode DB $::env(STAGE_DB)"
set endpoints [concat [all_registers -data_pins] [all_outputs]]
set counted 0
set unchecked 0
foreach pin $endpoints {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack]} {
    error "no hold slack read on [get_full_name $pin]: $slack"
  }
  set kind [expr {[string match */SI [get_full_name $pin]] ? "SI" : "OTHER"}]
  # Pins without a hold check read as infinite slack. In shift mode every SI pin on a chain must have one.
  if {abs($slack) > 1e20} {
    if {$mode eq "shift" && $kind eq "SI" && [[sta::sta_to_db_pin $pin] getNet] ne "NULL"} {
      incr unchecked
    }
    continue
  }
  puts $output [format "ENDPOINT %s %s %.3f" [get_full_name $pin] $kind $slack]
  incr counted
}
if {$counted == 0} {
  error "no endpoint with a hold check"
}
if {$unchecked > 0} {
  error "$unchecked SI pins have no hold check in shift mode"
}
puts "endpoints with a hold check: $counted"

# SCAN LINKS
# Each SI pin is walked back through buffers to the flop or scan port that drives it.
proc clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "NULL" : [$net getName]}]
}

set links 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  set net [$si getNet]
  set hold_cells 0
  set other_cells 0
  set source NULL
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] == 0} {
        error "SI of [$inst getName] has no driver"
      }
      set source "port:[[lindex [$net getBTerms] 0] getName]"
      break
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      set source [$driver_inst getName]
      break
    }
    if {![regexp {^(BUF|HB)} $master]} {
      error "SI of [$inst getName] is driven through $master ([$driver_inst getName])"
    }
    if {[string match hold* [$driver_inst getName]]} {
      incr hold_cells
    } else {
      incr other_cells
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  set leaf [clock_net $inst]
  set source_leaf [expr {[string match port:* $source] ? "PORT" : [clock_net [$block findInst $source]]}]
  puts $output [format "LINK %s %s %s %s %d %d" $source [$inst getName] $source_leaf $leaf $hold_cells $other_cells]
  incr links
}
puts "scan links: $links"
close $output
puts "HOLD LOSS DONE"
