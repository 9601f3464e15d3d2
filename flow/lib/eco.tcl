source [file join [file dirname [info script]] common.tcl]

# One mode a session, as in the hold stage. Make runs the test modes of a
# round first and the functional mode last, and only the functional session
# routes the round's changes.
set stage $::env(STAGE)
set mode $::env(MODE)
read_corner_libraries {SS FF}
read_db $build_dir/$stage.work.odb
set_parasitics

# PARASITICS
# Nets with wires are extracted, the same for both corners, as the sign-off
# command reads them. A net that an earlier session of the round changed has
# lost its wires, so it is missing from the SPEF and keeps its estimate from
# placement. The extraction runs in a session of its own
# (flow/lib/extract.tcl), since it would drop the router's patches from
# the database that this session writes.
proc extract_spef {database spef log} {
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $spef
  exec [info nameofexecutable] -exit -no_init -threads $::env(THREADS) \
    [file join $::flow_root lib extract.tcl] >& $log
  if {![file exists $spef] || [file size $spef] == 0} {
    error "eco: no parasitics extracted from $database (see $log)"
  }
}
set spef $build_dir/${stage}_$mode.spef
file delete $spef
extract_spef $build_dir/$stage.work.odb $spef $build_dir/logs/${stage}_${mode}_extract.log
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival,
# chosen when the SDC is read, so the SDC comes after the parasitics as in
# sign-off. Read before them, it put the trace inputs' setup 27 ps on the
# optimistic side of sign-off's figure on the routed top.
set ::clock_tree_built 1
read_constraints $mode
if {$mode eq $flow_mode} {
  free_scan_enable
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
report_stage_timing ${stage}_${mode}_before spef
report_check_types -max_slew -max_capacitance -violators -digits 1 > $build_dir/reports/${stage}_${mode}_before_electrical.txt

# EDITS
# On a routed database repair_timing estimates the nets it changes from the
# global router's routes, which nets with wires do not have (RSZ-0074). The
# database is shown as unrouted during repair, so changed nets are
# estimated from placement and every other net keeps its extracted
# parasitics.
est::set_parasitics_src placement
rename design_is_routed flow_design_is_routed
proc design_is_routed {} {
  return 0
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# The block's file sets the round's choices and its hand edits:
#   eco_repair       1 to repair setup and hold, 0 to keep the route as it is
#   eco_route        "all": every signal net is routed again when any net
#                    has lost its wires; "changed": the global router's
#                    incremental mode is opened ahead of the edits and only
#                    the changed nets are routed again; "none": no wire
#                    changes, and the repair only swaps cells between the
#                    kit's threshold voltages to mend setup
#   eco_fix          what a repair that changes wires mends, of design
#                    (slew and capacitance), setup and hold
#   eco_setup_margin, eco_hold_margin  the repair's margins in ps
#   eco_edits        a proc run ahead of the repair (hand edits)
# Routing every net again moves hold. On run 16's top the last round's
# route took up to 11.6 ps from an endpoint that the repair had left near
# the margin (1% of them lost more than 2.8 ps), so 12 ps is kept in every
# round by default. A first round with a large repair moves hold by up to
# about 30 ps, which the next round repairs. The setup margin covers the
# change in parasitics in the same way (run 14: -11.6 ps before the stage,
# -36.0 ps after it with no margin).
set eco_repair 1
set eco_route all
set eco_fix {design setup hold}
set eco_setup_margin 25
set eco_hold_margin 12
proc eco_edits {} {}
set eco_file [file join $flow_root $block eco.tcl]
if {[file exists $eco_file]} {
  source $eco_file
}
if {$eco_route ni {all changed none}} {
  error "eco: eco_route is '$eco_route', not all, changed or none"
}
foreach fix $eco_fix {
  if {$fix ni {design setup hold}} {
    error "eco: eco_fix holds '$fix', not design, setup or hold"
  }
}
set route_changed [expr {$eco_route eq "changed" && $mode eq $flow_mode}]
set route_kept [expr {$eco_route eq "none"}]
if {$eco_route in {changed none} && $mode ne $flow_mode} {
  error "eco: eco_route $eco_route needs the round in the functional mode alone"
}

# The incremental global route is opened ahead of every edit, so that its
# callbacks mark each net the edits touch. Buffer removal is left out in
# this mode: merging two nets' routes stopped with GRT-0703 (no route
# segment at a pin position) when the kept route had no segment ending at
# the removed buffer's pin (run 29; run 38 repaired without it).
if {$route_changed} {
  global_route -start_incremental -allow_congestion
}

set before [dict create]
foreach instance [[ord::get_db_block] getInsts] {
  dict set before [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
}

# Each pin's net, for "none", which must leave every connection as it was.
proc pin_nets {} {
  set nets [dict create]
  foreach instance [[ord::get_db_block] getInsts] {
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [$instance getName]/[[$iterm getMTerm] getName] [$net getName]
      }
    }
  }
  return $nets
}
if {$route_kept} {
  set nets_before [pin_nets]
}

eco_edits
if {$eco_repair && $route_kept} {
  # "none": the kit draws each cell's LVT, RVT and SLVT flavours alike but
  # for their implant layers, so a swap keeps the cell's footprint, pins
  # and wires. Every other move (sizing, buffering, pin swapping, cloning)
  # is left out, and the check after the repair fails on any change but a
  # swap. Hold is reported, not repaired: a hold buffer needs a route.
  # The repair times the swapped cells' nets on placement estimates, which
  # read about 19 ps better than their wires on run 37's route, so each
  # round reads the extraction back (the wires have not changed) and the
  # next round starts from it.
  for {set round 1} {$round <= 4} {incr round} {
    repair_setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
      -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
    foreach corner {SS FF} {
      read_spef -corner $corner $spef
    }
    set worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1] 0] slack]
    puts [format "eco: threshold-voltage round %d: worst setup slack %.1f ps on the extraction" $round $worst]
    if {$worst >= $eco_setup_margin / 2.0} {
      break
    }
  }
} elseif {$eco_repair} {
  if {$mode eq $flow_mode && "design" in $eco_fix} {
    repair_design -slew_margin 20 -cap_margin 20
  }
  if {$mode eq $flow_mode && "setup" in $eco_fix} {
    if {$route_changed} {
      repair_setup -setup_margin $eco_setup_margin -skip_buffer_removal
    } else {
      repair_setup -setup_margin $eco_setup_margin
    }
  }
  if {"hold" in $eco_fix} {
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $dont_use_cells
  }
}
report_stage_timing ${stage}_${mode}_repaired spef

rename design_is_routed {}
rename flow_design_is_routed design_is_routed

# LEGALIZATION
# Only new and resized cells move. A round that keeps the route moves none.
if {!$route_kept} {
  set locked {}
  foreach instance [[ord::get_db_block] getInsts] {
    set name [$instance getName]
    if {[$instance getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$instance getMaster] getName]} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  legalize
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
}

set changed {}
foreach instance [[ord::get_db_block] getInsts] {
  set name [$instance getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$instance getMaster] getName] [$instance getLocation]]} {
    lappend changed $instance
  }
}
puts "eco: [llength $changed] instances new or changed in $mode"
if {$route_kept} {
  # Only threshold-voltage swaps: the same cell and size, the same place,
  # the same instances and the same net on every pin.
  set swaps 0
  foreach instance $changed {
    set name [$instance getName]
    if {![dict exists $before $name]} {
      error "eco: $name is new, in a round that keeps the route"
    }
    lassign [dict get $before $name] old_master old_location
    set new_master [[$instance getMaster] getName]
    if {$old_location ne [$instance getLocation]
        || [regsub {_ASAP7_75t_(L|R|SL)$} $old_master {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $new_master {}]} {
      error "eco: $name changed from $old_master to $new_master or moved, in a round that keeps the route"
    }
    incr swaps
  }
  if {[llength [[ord::get_db_block] getInsts]] != [dict size $before]} {
    error "eco: the number of instances changed, in a round that keeps the route"
  }
  if {[pin_nets] ne $nets_before} {
    error "eco: a pin's net changed, in a round that keeps the route"
  }
  puts "eco: $swaps threshold-voltage swaps, every wire kept"
}

# Hold as the repair leaves it, for comparison with the routed round.
set hold_file [open $build_dir/reports/${stage}_${mode}_repaired_hold.txt w]
foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 50] {
  puts $hold_file [format "%-60s %8.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $hold_file

# The changed nets lose their stale wires, so the next session extracts
# only what is still routed as it stands.
foreach instance [expr {$route_kept ? {} : $changed}] {
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# ROUTING
# "all": every signal net is routed again, once a round, when any net has
# lost its wires: on run 14's top the detailed router, with the old wires
# kept, stopped on broken connectivity in nets next to the changes.
# "changed": the incremental global route, opened ahead of the edits,
# routes the nets they touched, and the detailed router keeps every net
# that has wires and routes the rest (run 38 on run 35's route: 652 nets,
# zero violations after pass 8). Opened after the repair instead, its
# first pass reached 1,994,387 violations (run 29).
proc count_unrouted {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# An instance's nets lose their wires, the clock net too.
proc clear_instance_wires {instance} {
  set cleared {}
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
  }
  return $cleared
}

# The instance of a pin named as the detailed router prints it. The log
# prints the database's name, with the escapes of its brackets; a name
# that reaches Tcl without them is matched with every escape taken out.
proc instance_of_pin {pin_name} {
  set block [ord::get_db_block]
  set name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set instance [$block findInst $name]
  if {$instance ne "NULL"} {
    return $instance
  }
  set plain [string map [list \\ ""] $name]
  foreach candidate [$block getInsts] {
    if {[string map [list \\ ""] [$candidate getName]] eq $plain} {
      return $candidate
    }
  }
  return "NULL"
}

set unrouted [count_unrouted]
if {$route_changed} {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/reports/${stage}_congestion.rpt
  puts "eco: $unrouted nets without wires, the incremental global route routed the changed ones"
  check_placement -verbose
  global_connect
  check_supplies
  # The detailed route runs in sessions of its own (flow/lib/eco_route.tcl),
  # which write the round's database.
  # DRT-1231: the router can find no access point on a pin of a net it
  # routes where wires kept on the same instance's other nets block every
  # point. In run 38 a register whose data net had gained a hold buffer
  # stopped the route three times at the end of its first pass, with the
  # register's clock wire kept; with all five of its nets cleared it
  # routed to zero. The router returns only the message's code, so each
  # try reads the pins from its session's log, clears every net of their
  # instances here and routes again.
  set route_in $build_dir/${stage}_grt.odb
  set env(ECO_ROUTE_IN) $route_in
  set env(ECO_ROUTE_OUT) $build_dir/$stage.work.odb
  set env(ECO_ROUTE_DRC) $build_dir/reports/${stage}_drc.rpt
  set tries 0
  while 1 {
    incr tries
    write_db $route_in
    file delete $env(ECO_ROUTE_OUT)
    set log_file $build_dir/logs/${stage}_route_$tries.log
    if {![catch {exec [info nameofexecutable] -exit -no_init -threads $::env(THREADS) \
        [file join $::flow_root lib eco_route.tcl] >& $log_file}]} {
      break
    }
    set handle [open $log_file]
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]] {
      lappend pins $pin
    }
    close $handle
    if {[llength $pins] == 0 || $tries >= 10} {
      error "eco: detailed route stopped in try $tries (see $log_file)"
    }
    foreach pin $pins {
      set instance [instance_of_pin $pin]
      if {$instance eq "NULL"} {
        error "eco: detailed route stopped on $pin, whose instance is not in the database"
      }
      set cleared [clear_instance_wires $instance]
      puts "eco: DRT-1231 on $pin in try $tries: wires of [llength $cleared] nets cleared: $cleared"
    }
  }
  if {![file exists $env(ECO_ROUTE_OUT)]} {
    error "eco: the detailed route wrote no database"
  }
  file delete $route_in
  puts "eco: detailed route done in try $tries"
} elseif {$mode eq $flow_mode && $unrouted > 0} {
  puts "eco: $unrouted nets without wires, every signal net routed again"
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $build_dir/reports/${stage}_congestion.rpt -allow_congestion \
    -congestion_iterations 10
  detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt -verbose 1
}
if {!$route_changed} {
  check_placement -verbose
  global_connect
  check_supplies
  write_db $build_dir/$stage.work.odb
}

# The routed round's timing, on the written database's own extraction.
if {$mode eq $flow_mode && ($unrouted > 0 || $route_changed || $route_kept)} {
  set spef $build_dir/$stage.spef
  file delete $spef
  extract_spef $build_dir/$stage.work.odb $spef $build_dir/logs/${stage}_routed_extract.log
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  report_stage_timing ${stage}_routed spef
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $build_dir/reports/${stage}_routed_electrical.txt
}
