# ROUND CHOICES (flow/lib/eco.tcl)
# The round repairs on the routed database's extraction. Routing every net
# again after a repair moved the partition's timing too far: run 29's repair
# read -69.6 -> +25.1 ps setup and -22.0 -> +12.0 ps hold on its estimates,
# and -154.3 ps and -51.0 ps once routed again and extracted (run 33).
# Routing only the changed nets, run 38 took run 35's route from -9.9 /
# -10.4 ps to +10.4 / +6.0 ps on the estimate and -3.6 / +5.7 ps extracted:
# one setup path lost 14 ps to its routed wires, and hold lost under 1 ps.
# The setup margin is 20 ps from that loss. The hold margin of 6 ps covers
# the 4 to 6 ps by which flat hold inside the partition reads worse than the
# partition alone (it applies to a round that routes its changes). Each
# changed register is a chance of DRT-1231 in the route (one stop for 318
# changed instances in run 38, five for 2,699 in run 39, each try 24 to 26
# minutes), so the round now changes no wire: it mends setup by threshold-
# voltage swaps alone (run 44 on run 37's route: -16.4 ps to +20.1 ps on the
# extraction with 50 swaps, every wire kept), and hold rests on the margin
# that the repair stage keeps below the clock gates
# (flow/checker/repair.tcl).
set eco_repair 1
set eco_route none
set eco_setup_margin 20
set eco_hold_margin 6

# SECOND ROUND
# Swaps leave hold (-7.6 ps at FF in run 54) as the repair stage left it.
# The last round therefore mends hold alone and routes only the nets that
# it changed, with the DRT-1231 retries of flow/lib/eco.tcl. Slew repair is
# left out: in run 54 it buffered nets that were already within the limit
# (a BUFx16f on a 14-load net), and once routed they cost 89 ps of setup
# (+20.0 to -69.2 ps) and left 11 pins over the slew limit in place of 2.
if {$stage eq "6_eco"} {
  set eco_route changed
  set eco_fix {hold}
}
