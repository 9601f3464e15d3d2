# EDITS
# Hand edits on the routed database go here, ahead of the flow's own setup
# and hold repair. None are needed at present.

# REPAIR
# On, with the changed nets routed alone (flow/lib/eco.tcl, ROUTING).
set eco_repair 1
