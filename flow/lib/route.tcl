source [file join [file dirname [info script]] common.tcl]

read_libraries SS
read_db $build_dir/5_repair.odb
set_parasitics

# DETAILED ROUTE
# Both levels take the router's default bound (64 passes), which a route
# that converges does not reach.
set route_limit {}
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
