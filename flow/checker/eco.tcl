# EDITS
# Hand edits on the routed database go here, ahead of the flow's own setup
# and hold repair. None are needed at present.

# REPAIR
# Off. On run 29's route the repair itself worked (setup -69.6 -> +25.1 ps,
# hold -22.0 -> +12.0 ps on its estimates), but no way of routing its
# changes has held: routing only the changed nets stopped (GRT-0703) or
# did not converge, and routing every net again read -154.3 ps setup and
# -51.0 ps hold once extracted (run 33, runs/checker-run-29.rst). With the
# repair off the round keeps the detailed route as it is (run 32u).
set eco_repair 0
