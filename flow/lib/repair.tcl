source [file join [file dirname [info script]] common.tcl]

# SETUP REPAIR ON THE ROUTER'S ESTIMATE
# The global-route stage repairs on placement estimates of the nets it
# changes, and its changed nets then lose the priority that the router gave
# critical nets (run 25: -68.0 ps after its two rounds). Here repair takes
# the router as the source of every changed net's parasitics, so each
# change is judged on its own route. This runs in a session of its own
# reading the stage's database: as a later round inside the global-route
# stage's session the same repair stalled for 14 to 25 minutes (run 25,
# three tries), while in a session of its own it took run 24b's database
# from -87.0 to +19.2 ps in 112 s.
read_corner_libraries {SS FF}
read_db $build_dir/5_grt.odb
set_parasitics

# CAPACITANCE SCALED TO THE EXTRACTION
# On run 29's route the extracted wire capacitance of nets over 5 fF was
# 12 to 19% above this stage's estimate, with the resistance within 1%,
# and the critical paths read 33 ps (median) to 104 ps slower once
# extracted. The signal layers' capacitance is raised by 20% here, so that
# the repair sees those paths as the route will.
set scene [sta::cmd_scene]
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  set resistance [est::layer_resistance $layer $scene]
  set capacitance [est::layer_capacitance $layer $scene]
  set_layer_rc -layer $name -resistance [expr {$resistance * 1e-9}] -capacitance [expr {$capacitance * 1.2e9}]
  if {abs([est::layer_capacitance $layer $scene] / $capacitance - 1.2) > 1e-3
      || abs([est::layer_resistance $layer $scene] / $resistance - 1.0) > 1e-3} {
    error "repair: $name scaled to [est::layer_resistance $layer $scene] ohm/m, [est::layer_capacitance $layer $scene] F/m"
  }
}
set ::clock_tree_built 1
read_constraints $flow_mode
free_scan_enable
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# The global-route stage's reserves (flow/lib/grt.tcl).
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
if {![grt::have_routes]} {
  error "repair: the database holds no global routes"
}
report_stage_timing 5_repair_before global_routing

set_dont_use $dont_use_cells
global_route -start_incremental
est::set_parasitics_src global_routing

set repair_file [file join $flow_root $block repair.tcl]
if {[file exists $repair_file]} {
  source $repair_file
}

# MARGINS FOR THE DETAILED ROUTE
# On run 29, 46 pins that this stage had cleared read over the slew limit
# once extracted. Of the endpoints within 60 ps of a hold miss, the median
# lost 0.4 ps from this stage to the extraction and 94% at most 8 ps; the
# worst (34 ps) hang on long subtree wires, which the clock sizing above
# shortens in delay. The setup margin is for the spread that the scaling
# leaves.
repair_design -slew_margin 30 -cap_margin 30
repair_setup -setup_margin 30 -repair_tns 100
report_worst_slack -min -digits 1
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
set_dont_use $dont_use_cells
legalize
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/5_repair_congestion.rpt -allow_congestion

# SETUP AFTER THE HOLD BUFFERS
# The hold buffers, the legalization and the new routes of moved cells took
# run 36 from +30.0 ps to -36.9 ps (one endpoint). A second setup pass on
# the new routes brought it to 0.0 ps with 147 cells resized. The
# placement estimate clears the marks that the legalization leaves
# (EST-0104), and the router's estimate is taken again after it.
estimate_parasitics -placement
global_route -start_incremental
est::set_parasitics_src global_routing
estimate_parasitics -global_routing
repair_setup -setup_margin 30 -repair_tns 100
legalize
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/5_repair_congestion.rpt -allow_congestion

report_stage_timing 5_repair global_routing
write_db $build_dir/5_repair.odb
