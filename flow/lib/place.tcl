source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_libraries SS
read_db $build_dir/2_floorplan.odb
set_parasitics
read_constraints $flow_mode
free_scan_enable
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# PORT BUFFERS
if {[llength $port_buffers]} {
  buffer_ports {*}$port_buffers -buffer_cell [lindex $port_buffer 0]
}

# GLOBAL PLACEMENT
# Routability-driven: the crossbar and the hot state crowd the engine band.
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
source [file join $flow_root $block scan.tcl]

# Partial blockages steer global placement only: the detailed placer would
# treat them as hard and move every cell out of them.
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0.0 && $density < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# REPAIR
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
estimate_parasitics -placement
# A fanout limit makes repair build trees for the enables (scan_en reaches
# every flop) instead of one long chain of slew buffers.
set_max_fanout 16 [current_design]
repair_design -slew_margin 20 -cap_margin 20

# Setup repair on the placed netlist, ahead of legalization, so that sizing
# and buffering see the wire of the designed floorplan.
repair_setup -setup_margin 50 -repair_tns 100

# LEGALIZATION
legalize
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies
check_constraints 3_place

report_design_area > $build_dir/reports/3_place_area.txt
report_stage_timing 3_place
write_db $build_dir/3_place.odb
