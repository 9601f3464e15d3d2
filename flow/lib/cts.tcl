source [file join [file dirname [info script]] common.tcl]

read_corner_libraries {SS FF}
read_db $build_dir/3_place.odb
set_parasitics
read_constraints $flow_mode
free_scan_enable
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# CLOCK TREE
source [file join $flow_root $block clock.tcl]

# LEGALIZATION
legalize
check_placement -verbose
# The skew figure includes the clock gates' enable checks, whose clock pins
# sit a subtree ahead of their registers. The latency report gives the
# spread over register and macro clock pins, with the macros' planned offset.
report_clock_skew > $build_dir/reports/4_cts_skew.txt
report_clock_latency >> $build_dir/reports/4_cts_skew.txt

# REPAIR
# Port budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_constraints $flow_mode
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
repair_design -slew_margin 20 -cap_margin 20
repair_setup -setup_margin 50 -repair_tns 100

# The macros' inputs ask 50 ps of hold, more than a flop's clock-to-output
# at FF, so hold repair may use the delay cells that placement leaves out.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 0 -max_buffer_percent 30
set_dont_use $dont_use_cells
repair_setup -setup_margin 50 -repair_tns 100

# LEGALIZATION
legalize
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

report_design_area > $build_dir/reports/4_cts_area.txt
report_stage_timing 4_cts
write_db $build_dir/4_cts.odb
