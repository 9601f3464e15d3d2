source [file join [file dirname [info script]] common.tcl]

# One mode a session: the sign-off helper behind the port budgets serves one
# mode in a session. The test modes come first, each adding hold buffers,
# and the functional mode last, whose setup the others may have eaten into.
set mode $::env(MODE)
read_corner_libraries {SS FF}
read_db $build_dir/4_hold.work.odb
set_parasitics
set ::clock_tree_built 1
read_constraints $mode
if {$mode eq $flow_mode} {
  free_scan_enable
}
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
estimate_parasitics -placement

# REPAIR
if {$mode eq $flow_mode} {
  repair_setup -setup_margin 10 -repair_tns 100
}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 1 -max_buffer_percent 30
set_dont_use $dont_use_cells

# LEGALIZATION
legalize
check_placement -verbose
global_connect
check_supplies
report_stage_timing 4_hold_$mode
write_db $build_dir/4_hold.work.odb
