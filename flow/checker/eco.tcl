# EDITS
# Hand edits on the routed database go here, ahead of the flow's own setup
# and hold repair. None are needed at present.

# REPAIR
# On; every signal net is then routed again (flow/lib/eco.tcl, ROUTING).
set eco_repair 1
