source [file join [file dirname [info script]] common.tcl]

read_libraries SS
read_db $build_dir/5_repair.odb
set_parasitics

# DETAILED ROUTE
# A route that converges ends before pass 40 (run 37: pass 32). Violations
# that outlast it have sat still for many passes (runs 41 to 43), so
# later passes only cost time and the clean-up rounds below take them.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -droute_end_iter 40 -output_drc $build_dir/reports/6_route_drc.rpt \
  -output_maze $build_dir/reports/6_route_maze.log -drc_report_iter_step 10 -verbose 1

# LAST VIOLATIONS
# Each round takes the wires off every signal net that a violation names
# and off the signal nets of the cells under it, and routes those nets
# again around the kept route. A new path changes what the router's
# passes had kept trying: a wire end against a supply pad on its own
# track, or a short between two nets that each blocked the other.
proc drc_report_entries {report} {
  set entries {}
  set handle [open $report]
  set entry {}
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      if {[dict size $entry]} {
        lappend entries $entry
      }
      set entry [dict create type $type sources {} box {}]
    } elseif {[regexp {^srcs:\s*(.*)$} $line -> sources] && [dict size $entry]} {
      dict set entry sources [regexp -all -inline {\S+} $sources]
    } elseif {[regexp {^comment:} $line] && [dict size $entry]} {
      continue
    } elseif {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
        $line -> x1 y1 x2 y2 layer] && [dict size $entry]} {
      dict set entry box [list $x1 $y1 $x2 $y2]
      dict set entry layer $layer
    } else {
      close $handle
      error "route: unread line in $report: $line"
    }
  }
  close $handle
  if {[dict size $entry]} {
    lappend entries $entry
  }
  foreach entry $entries {
    if {[llength [dict get $entry box]] != 4} {
      error "route: a violation in $report has no box"
    }
  }
  return $entries
}

proc signal_net {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}}
}

proc violation_nets {entries} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach entry $entries {
    foreach source [dict get $entry sources] {
      regsub {^[a-z]+:} $source {} name
      set net [$block findNet $name]
      if {[signal_net $net]} {
        dict set nets [$net getName] $net
      }
    }
    lassign [lmap value [dict get $entry box] {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set margin [expr {$dbu / 2}]
    foreach instance [$block getInsts] {
      set box [$instance getBBox]
      if {[[$instance getMaster] isBlock] || [$box xMax] < $x1 - $margin || [$box xMin] > $x2 + $margin
          || [$box yMax] < $y1 - $margin || [$box yMin] > $y2 + $margin} {
        continue
      }
      foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {[signal_net $net]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

write_db $build_dir/6_route_passes.odb
set report $build_dir/reports/6_route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  set entries [drc_report_entries $report]
  puts "route: [llength $entries] violations before clean-up round $round"
  if {[llength $entries] == 0} {
    break
  }
  set nets [violation_nets $entries]
  if {[llength $nets] == 0} {
    error "route: the violations in $report name no signal net"
  }
  foreach net $nets {
    if {[llength [$net getGuides]] == 0} {
      error "route: [$net getName] has no global route guides to route again"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: clean-up round $round routes [llength $nets] nets again: [lmap net $nets {$net getName}]"
  set report $build_dir/reports/6_route_drc_clean_$round.rpt
  detailed_route -droute_end_iter 20 -output_drc $report -verbose 1
}
set entries [drc_report_entries $report]
puts "route: [llength $entries] violations at the end"

# The kit's technology file carries no antenna rules, so this reports the
# check as run rather than repairing anything.
check_antennas -report_file $build_dir/reports/6_route_antennas.txt
if {![grt::have_routes]} {
  error "route: no global routes"
}
write_db $build_dir/6_route.odb
