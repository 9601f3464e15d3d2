source [file join [file dirname [info script]] common.tcl]

read_libraries SS
read_db $build_dir/5_grt.odb
set_parasitics

# DETAILED ROUTE
# The partition's route stops after 20 passes, so that a stage that does not
# converge still leaves a database and a report of what is left; the ECO
# stage's route continues the repair. The top takes the router's default.
set route_limit [dict get {checker {-droute_end_iter 20} dungloe {}} $block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route {*}$route_limit -output_drc $build_dir/reports/6_route_drc.rpt -output_maze $build_dir/reports/6_route_maze.log \
  -drc_report_iter_step 10 -verbose 1

# The kit's technology file carries no antenna rules, so this reports the
# check as run rather than repairing anything.
check_antennas -report_file $build_dir/reports/6_route_antennas.txt
if {![grt::have_routes]} {
  error "route: no global routes"
}
write_db $build_dir/6_route.odb
