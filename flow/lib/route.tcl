source [file join [file dirname [info script]] common.tcl]

read_libraries SS
read_db $build_dir/5_grt.odb
set_parasitics

# DETAILED ROUTE
# The checker's route is bounded at -droute_end_iter 2: three passes (the
# first and two repair passes). Its global route leaves 1,933 overflows in
# run 16 (419 in run 15, 1,421 in run 11), and run 11 took 3 h 45 min for
# 15 passes; three passes (1 h 16 min at 12 threads in run 16) give a
# routed database, GDS and every sign-off figure within a session, with
# what is left reported by signoff's drc. The top takes the router's
# default.
set route_limit [dict get {checker {-droute_end_iter 2} dungloe {}} $block]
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
