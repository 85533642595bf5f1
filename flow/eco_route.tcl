# INCREMENTAL DETAILED ROUTE
# The caller destroys the wires of the nets that it touched and ends the incremental global route, so the router routes
# those nets and keeps every other wire. The router can stop with DRT-1231 or DRT-0073 (a pin without an access point)
# on a net that was never touched, where a kept wire ends on a pin whose access points moved. Those nets lose their
# wires too and the route runs again, up to ECO_ROUTE_ATTEMPTS times. A violation that the router cannot mend lies
# between a rerouted net and a kept one, so when violations are left, the nets round them lose their wires as well and
# are routed once more within the same attempts. The whole block is never routed again.

proc eco_pin_nets {text} {
  set block [ord::get_db_block]
  set nets [dict create]
  set names {}
  foreach {match name} [regexp -all -inline {Pin (\S+) does not have (?:an? )?access point} $text] {
    lappend names $name
  }
  foreach {match name} [regexp -all -inline {No access point for (\S+?)\.?\s} $text] {
    lappend names $name
  }
  foreach name $names {
    # The router names a block pin as PIN/<name>.
    if {[regexp {^PIN/(.+)$} $name match port]} {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} {
        error "eco route: the router named port $port, which is not in the block"
      }
      set net [$bterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
      continue
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ ""} $name]]
    }
    if {$iterm eq "NULL"} {
      error "eco route: the router named pin $name, which is not in the block"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# The nets that the report names, and the signal nets of every cell within a micron of a violation, so that the router
# has room to move the wires round it (r25's hold step left the same 18 violations when only the named nets were
# routed again). Clock nets keep their wires.
proc eco_report_nets {drc_report} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set nets [dict create]
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $name $net
      }
    }
  }
  set reach $micron
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set left [expr {round($x1 * $micron) - $reach}]
    set bottom [expr {round($y1 * $micron) - $reach}]
    set right [expr {round($x2 * $micron) + $reach}]
    set top [expr {round($y2 * $micron) + $reach}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc eco_destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO ROUTE: wires of $name destroyed"
  }
}

proc eco_detailed_route {drc_report log_prefix} {
  set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 3}]
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set log ${log_prefix}_$attempt.log
    file delete $drc_report $log
    # The command is built as a list, since tee runs it where drc_report is not defined.
    if {[catch {tee -file $log [list detailed_route -output_drc $drc_report -verbose 1]} message]} {
      # An error raised outside the logger never reaches the log that tee writes, so its message is searched as well.
      set handle [open $log]
      set text [read $handle]
      close $handle
      set nets [eco_pin_nets "$text\n$message\n"]
      puts [format "ECO ROUTE: attempt %d stopped (%s), %d nets named by the router" $attempt $message [dict size $nets]]
      if {[dict size $nets] == 0} {
        error "eco route: the router stopped ($message) without naming a pin; the block is not routed again"
      }
      if {$attempt == $attempts} {
        error "eco route: the router still stops after $attempts attempts; the block is not routed again"
      }
      eco_destroy_wires $nets
      continue
    }

    # The router writes its report even when clean, so a missing file means it never finished.
    if {![file exists $drc_report]} {
      error "eco route: detailed_route left no report in $drc_report"
    }
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle

    # The router's own last count must agree with its report.
    set handle [open $log]
    set counts [regexp -all -inline -line {Number of violations = (\d+)} [read $handle]]
    close $handle
    if {[llength $counts] == 0} {
      error "eco route: no violation count in $log"
    }
    if {[lindex $counts end] != $violations} {
      error "eco route: the router counted [lindex $counts end] violations and its report holds $violations"
    }
    if {$violations == 0 || $attempt == $attempts} break
    set nets [eco_report_nets $drc_report]
    puts [format "ECO ROUTE: attempt %d left %d violations, %d nets named by the report" $attempt $violations [dict size $nets]]
    if {[dict size $nets] == 0} {
      error "eco route: $violations violations left and the report names no signal net"
    }
    eco_destroy_wires $nets
  }
  puts [format "ECO ROUTE: %d attempts, %d router violations" $attempt $violations]
  return [list $attempt $violations]
}
