source flow/setup.tcl
load_stage $::env(PREVIOUS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The incremental global router takes its routes from the detailed wiring and then follows every change. Nets
# that the repair changes are estimated from placement, since the resizer cannot build them from those routes
# (RSZ-0074), and every other net keeps its extracted parasitics.
global_route -start_incremental
estimate_parasitics -placement
foreach corner [split $::env(CORNERS)] {
  read_spef -corner $corner $::env(ROUTE_SPEF)
}
est::set_parasitics_src placement
report_stage eco_start

# CELLS BEFORE THE REPAIR
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [signal_nets $inst]]
}

# REPAIR
repair_design -verbose
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new, resized and rewired cells move. A swap between
# the LVT and SLVT flavours of one cell keeps the layout, so such a cell stays locked and keeps its wires.
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(L|SL)$} $master_name ""]
}

set touched {}
set vt_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set unchanged 0
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_nets
    if {[footprint $old_master] eq [footprint $master_name] && $old_nets eq [signal_nets $inst]} {
      set unchanged 1
      if {$old_master ne $master_name} {
        incr vt_swaps
      }
    }
  }
  if {$unchanged} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend touched $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# REROUTE
# Every net on a new, resized, rewired or removed cell loses its wires and is routed again.
set net_names [dict create]
foreach inst $touched {
  foreach name [signal_nets $inst] {
    dict set net_names $name 1
  }
}
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    foreach net_name [lindex $entry 1] {
      dict set net_names $net_name 1
    }
  }
}

# Nets that the router left with a violation are routed again too.
set drc_nets 0
set drc_report [open $::env(ROUTE_DRC)]
foreach line [split [read $drc_report] "\n"] {
  foreach {match net_name} [regexp -all -inline {net:(\S+)} $line] {
    dict set net_names $net_name 1
    incr drc_nets
  }
}
close $drc_report

set rerouted 0
foreach name [dict keys $net_names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $touched] new, resized or rewired cells, $vt_swaps threshold swaps, $removed removed, $drc_nets nets with violations, $rerouted nets to reroute"
# The detailed router keeps the wires that are left and routes only the nets without them.
global_route -end_incremental
if {$rerouted > 0} {
  detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1
}
write_db $::env(STAGE_DB)

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_SPEF)
foreach corner [split $::env(CORNERS)] {
  read_spef -corner $corner $::env(STAGE_SPEF)
}
report_stage eco
