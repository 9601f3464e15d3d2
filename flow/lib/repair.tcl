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
repair_design -slew_margin 20 -cap_margin 20
repair_setup -setup_margin 20 -repair_tns 100
report_worst_slack -min -digits 1
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 1 -max_buffer_percent 10
set_dont_use $dont_use_cells
legalize
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/5_repair_congestion.rpt -allow_congestion

report_stage_timing 5_repair global_routing
write_db $build_dir/5_repair.odb
