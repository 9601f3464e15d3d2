source [file join [file dirname [info script]] common.tcl]

read_corner_libraries {SS FF}
read_db $build_dir/4_hold.odb
set_parasitics
set ::clock_tree_built 1
read_constraints $flow_mode
free_scan_enable
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# The router's reserve stands for pin access and the vias of lower layers:
# 0.25 on M2 to M4, where the cells' pins and the macros' pin edges are and
# where run 16's detailed route left its violations (M2.S.6, M3.S.6, M4.S.1
# and M4.S.2), and 0.10 on M5 to M7, which carry no pins. M6 over the banks
# is the only free horizontal layer there and held the largest overflow
# (1,018 in run 16, 541 in run 19b).
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
global_route -congestion_report_file $build_dir/reports/5_grt_congestion.rpt -allow_congestion -critical_nets_percentage 10 -resistance_aware \
  -congestion_iterations 10 -verbose
report_stage_timing 5_grt_before global_routing

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Most endpoints that fail after routing had under 75 ps at placement, so
# setup is repaired once more on the routed estimate, in two rounds. Each
# estimates the nets it changes from placement: with the router as their
# source repair reroutes after every change, which had not finished one
# pass over 73,000 nets in 20 minutes and, as a later round in the
# stage's own session, did not finish in 14 to 25 minutes (run 25, three
# tries). The router then updates only the changed nets. Those nets lose
# the priority that the router gave critical nets: in run 21d one round
# reached +20.1 ps on its estimate and -89.2 ps once its changed nets
# were routed (a BUFx3 placed for a 55 um net was routed over 189 um). The
# second round repairs on the routes of the first round's changes:
# -153.3 -> -68.0 ps in run 25.
# In a session of its own, a round on the router's estimate took run 24b's
# database from -87.0 to +19.2 ps in 112 s at one thread; it is not in the
# flow yet.
set_dont_use $dont_use_cells
foreach round {1 2} {
  estimate_parasitics -global_routing
  est::set_parasitics_src placement
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_setup -setup_margin 20 -repair_tns 100
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin 1 -max_buffer_percent 10
  set_dont_use $dont_use_cells
  legalize
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_grt_congestion_final.rpt -allow_congestion
  if {$round == 1} {
    report_stage_timing 5_grt_round1 global_routing
  }
}

report_stage_timing 5_grt global_routing
write_db $build_dir/5_grt.odb
