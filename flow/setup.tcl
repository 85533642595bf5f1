# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(NUM_THREADS)
source $platform/liberty_suppressions.tcl

# LIBRARIES
# Each corner reads its own LVT and SLVT views. The SRAM has only a typical view, which every corner shares.
proc corner_libraries {corner} {
  global lib_dir
  set files {}
  foreach vt {LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files $lib_dir/fakeregfile_128x64.lib
  return $files
}

set corners [split $::env(CORNERS)]
define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_libraries [string toupper $corner]] {
    read_liberty -corner $corner $file
  }
}

# DESIGN SETTINGS
# Small cells stay barred as in the platform, and so does every flop but the SDFH scan flops.
# SLVT is barred from every repair, so that it is spent only by the placement pass and the routed ECO. Both swap
# masters in the database, which set_dont_use does not restrict.
proc design_settings {} {
  global platform
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL* *_ASAP7_75t_SL}
  source $platform/setRC.tcl
  read_sdc $::env(SDC_FILE)
}

proc load_stage {database} {
  read_db $database
  design_settings
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# SLVT SWAPS
# The placement pass and the routed ECO share these.
proc logic_cells {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [$master isBlock]} continue
    incr cells
    if {[regexp {_SL$} [$master getName]]} { incr slvt }
  }
  return [list $cells $slvt]
}

proc slack_ps {corner min_max} {
  set scene [sta::find_scene $corner]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
}

# PATH STAGES
# A path is walked back from the pin ahead of its endpoint to its launching register or port. Registers, clock
# gates, the SRAM and clock tree cells are left out: a faster register or clock buffer would shorten hold paths in
# both modes.
proc path_stages {path_end} {
  set points {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[$pin is_top_level_port]} break
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]]} break
    set arrival [[sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max] arrival]
    set points [linsert $points 0 [list $inst $pin [sta::time_sta_ui $arrival]]]
  }
  set stages {}
  set previous {}
  foreach point $points {
    lassign $point inst pin arrival
    if {[$pin is_driver] && $previous ne "" && [lindex $previous 0] eq $inst} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        lappend stages [list $inst [expr {$arrival - [lindex $previous 2]}]]
      }
    }
    set previous $point
  }
  return [lsort -real -decreasing -index 1 $stages]
}

proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

proc swap {inst master} {
  if {![$inst swapMaster $master]} {
    error "swapMaster failed on [$inst getName] to [$master getName]"
  }
}

# CHECKS
# A stage stops on any unconstrained endpoint or timing setup problem.
proc require_clean_setup {} {
  sta::with_output_to_variable problems {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }
  if {[string trim $problems] ne ""} {
    puts $problems
    error "check_setup is not clean"
  }
}

# STAGE SUMMARY
# Setup is read at the slow corner and hold at the fast one, each with its own worst path and total.
proc report_stage {stage} {
  set report_dir $::env(REPORT_DIR)
  file mkdir $report_dir
  set slow [lindex [split $::env(CORNERS)] 0]
  set fast [lindex [split $::env(CORNERS)] end]
  set counts [dict create cells 0 buffers 0 slvt 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} continue
    dict incr counts cells
    if {[regexp {_SL$} $master]} { dict incr counts slvt }
    if {[regexp {^(BUF|HB)} $master]} { dict incr counts buffers }
  }
  set summary [open $report_dir/${stage}_summary.txt w]
  puts $summary [format "setup WNS %s ps, TNS %s ps at %s" [sta::format_time [sta::worst_slack_scene [sta::find_scene $slow] max] 1] \
    [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene $slow] max] 1] $slow]
  puts $summary [format "hold WNS %s ps, TNS %s ps at %s" [sta::format_time [sta::worst_slack_scene [sta::find_scene $fast] min] 1] \
    [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene $fast] min] 1] $fast]
  puts $summary [format "cells %d, buffers %d, SLVT %d (%.1f%%)" [dict get $counts cells] [dict get $counts buffers] \
    [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
  close $summary
  report_checks -path_delay max -corner $slow -group_path_count 5 -fields {fanout cap slew} > $report_dir/${stage}_setup.txt
  report_checks -path_delay min -corner $fast -group_path_count 5 -fields {fanout cap slew} > $report_dir/${stage}_hold.txt
  puts [read [open $report_dir/${stage}_summary.txt]]
}
