ECO stage on a routed database
==============================

The ECO stage (flow/lib/eco.tcl with each level's flow/BLOCK/eco.tcl) reads
the routed database, extracts it, and repairs setup and hold on the
extracted parasitics at SS and FF. It was first run on the top, routed on
the partition's tree-stage views (run 14), where it found one setup miss
(-26.1 ps) and 89 hold misses (-18.2 ps). Getting from the repair back to
a clean route took five tries.

What failed
-----------

============================================ =====================================================
approach                                      result
============================================ =====================================================
repair inside global_route -start_incremental RSZ-0074: no global route for a net that has wires
full global_route, then incremental window    the router routes no net that has wires (0 routed),
                                              same RSZ-0074
repair outside the window                     crash in the router's callback (addDirtyNet):
                                              repair_timing switches a routed database to
                                              detailed-routing parasitics and opens the window
                                              itself
repair with the database shown as unrouted,   detailed route reroutes every net that has
changed nets rerouted over the kept wires     guides over the old wires: 23,458 to 198,850
                                              violations in the first pass, then a crash on
                                              broken connectivity (axi_araddr[10])
the same with only the changed nets guided    86,126 to 91,686 violations in the first pass
============================================ =====================================================

Legalization after repair had also moved neighbours of the 74 hold
buffers under other nets' wires (567 nets touched, 170 once unchanged
cells were locked).

What the stage does now
-----------------------

* During repair the database is shown as unrouted (design_is_routed
  returns 0), with the parasitics source set to placement, so the nets that
  repair changes are estimated from placement and every other net keeps
  its extracted parasitics.
* Unchanged cells are locked around legalization, so only new and resized
  cells move.
* If any instance is new or changed, every signal net loses its wires and
  is routed again, globally and in detail, with the route stage's settings.

On the top this takes about as long as its first detailed route. The
partition's first detailed route takes hours, so there the stage now
routes only the changed nets: the global router's incremental mode is
opened before repair, so that it keeps the routes of the unchanged nets,
and closed after the changed nets lose their wires; the detailed router
then runs over the kept wires.

This differs from the last row of the table above, where the guides were
made for the changed nets alone after a full global route. It was tried
once, on a copy of run 16's routed partition with ten hold buffers
inserted by hand, at one thread: the incremental global route took 15 s
to open and under a second to close, and the detailed router finished pin
access and went into its first pass without an error. The trial was
stopped there, because run 16's own 25,779 violations made the pass
meaningless as a measure. No ECO has yet run this way on a routed
partition, so whether it converges is open.
