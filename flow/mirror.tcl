# Mirroring of placed cells about their vertical axis where that shortens their nets, run after each legalisation of
# flow/place_opt.tcl, flow/cts_repair.tcl and flow/grt.tcl. Every order in it follows the database alone: nets are
# taken in database order and sorted by box length with Tcl's lsort, which is stable, so nets of equal length keep
# that order, and cells are weighed in the order in which those nets first name them. A net's box is the box of its
# pin centres (dbNet getTermBBox). Supply and special nets, and nets of more than 100 cell pins, are not weighed.

proc mirror_weighed_net {net} {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND" || [$net isSpecial]} {
    return 0
  }
  return [expr {[llength [$net getITerms]] <= 100}]
}

proc mirror_box_length {net} {
  set box [$net getTermBBox]
  return [expr {[$box dx] + [$box dy]}]
}

# Cells that have a pin centre on an edge of a weighed net's box, longest net first.
proc mirror_candidates {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[mirror_weighed_net $net]} {
      lappend nets [list [mirror_box_length $net] $net]
    }
  }
  set candidates {}
  set seen [dict create]
  foreach entry [lsort -integer -decreasing -index 0 $nets] {
    set net [lindex $entry 1]
    set box [$net getTermBBox]
    set x_low [$box xMin]
    set x_high [$box xMax]
    set y_low [$box yMin]
    set y_high [$box yMax]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isCore] || [$inst isFixed] || ![[$inst getMaster] getSymmetryY]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found || [dict exists $seen [$inst getName]]} {
        continue
      }
      if {$x == $x_low || $x == $x_high || $y == $y_low || $y == $y_high} {
        dict set seen [$inst getName] 1
        lappend candidates $inst
      }
    }
  }
  return $candidates
}

# Each candidate is mirrored, and put back when the summed box length of its weighed nets grows.
proc mirror_cells {} {
  set block [ord::get_db_block]
  set flip [dict create R0 MY MY R0 MX R180 R180 MX]
  set candidates [mirror_candidates $block]
  set mirrored 0
  set gain 0
  foreach inst $candidates {
    set orient [$inst getOrient]
    if {![dict exists $flip $orient]} {
      continue
    }
    set inst_nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [mirror_weighed_net $net] && [lsearch -exact $inst_nets $net] < 0} {
        lappend inst_nets $net
      }
    }
    if {![llength $inst_nets]} {
      continue
    }
    set before 0
    foreach net $inst_nets {
      incr before [mirror_box_length $net]
    }
    $inst setLocationOrient [dict get $flip $orient]
    set after 0
    foreach net $inst_nets {
      incr after [mirror_box_length $net]
    }
    if {$after > $before} {
      $inst setLocationOrient $orient
    } else {
      incr mirrored
      incr gain [expr {$before - $after}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "MIRROR: %d of %d candidates mirrored, net boxes %.1f um shorter" $mirrored [llength $candidates] \
    [expr {double($gain) / $dbu}]]
}
