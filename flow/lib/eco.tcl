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

set before [dict create]
foreach instance [[ord::get_db_block] getInsts] {
  dict set before [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
}

# The block's own edits come first, then setup and hold repair.
set eco_repair 1
set eco_file [file join $flow_root $block eco.tcl]
if {[file exists $eco_file]} {
  source $eco_file
}

# Routing every net again moves hold. On run 16's top the last round's
# route took up to 11.6 ps from an endpoint that the repair had left near
# the margin (1% of them lost more than 2.8 ps), so 12 ps is kept in every
# round. A first round with a large repair moves hold by up to about 30 ps,
# which the next round repairs. The setup margin covers the change in
# parasitics in the same way (run 14: -11.6 ps before the stage, -36.0 ps
# after it with no margin).
set hold_margin 12
if {$eco_repair} {
  if {$mode eq $flow_mode} {
    repair_design -slew_margin 20 -cap_margin 20
    repair_setup -setup_margin 25
  }
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $dont_use_cells
}

rename design_is_routed {}
rename flow_design_is_routed design_is_routed

# LEGALIZATION
# Only new and resized cells move.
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

set changed {}
foreach instance [[ord::get_db_block] getInsts] {
  set name [$instance getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$instance getMaster] getName] [$instance getLocation]]} {
    lappend changed $instance
  }
}
puts "eco: [llength $changed] instances new or changed in $mode"

# Hold as the repair leaves it, for comparison with the routed round.
set hold_file [open $build_dir/reports/${stage}_${mode}_repaired_hold.txt w]
foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 50] {
  puts $hold_file [format "%-60s %8.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $hold_file

# The changed nets lose their stale wires, so the next session extracts
# only what is still routed as it stands.
foreach instance $changed {
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# ROUTING
# Every signal net is routed again, once a round, when any net has lost
# its wires: on run 14's top the detailed router, with the old wires kept,
# stopped on broken connectivity in nets next to the changes. Routing only
# the changed nets on the partition failed twice in run 29: with the
# global router's incremental mode opened ahead of the repair,
# repair_setup stopped in its first pass with GRT-0703 (no route segment
# at a pin position); opened after it, the detailed router's first pass
# reached 1,994,387 violations at 30% (12,322 nets to route among 70,680).
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$mode eq $flow_mode && $unrouted > 0} {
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
check_placement -verbose
global_connect
check_supplies
write_db $build_dir/$stage.work.odb

# The routed round's timing, on the written database's own extraction.
if {$mode eq $flow_mode && $unrouted > 0} {
  set spef $build_dir/$stage.spef
  file delete $spef
  extract_spef $build_dir/$stage.work.odb $spef $build_dir/logs/${stage}_routed_extract.log
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  report_stage_timing ${stage}_routed spef
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $build_dir/reports/${stage}_routed_electrical.txt
}
