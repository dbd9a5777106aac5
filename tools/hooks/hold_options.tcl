# ============================================================
# hold_options.tcl   laypnr hold repair options
# ============================================================

# laypnr pads ends that meet the hold margin narrowly, for coupling and
# variation that the sign-off does not time (RSZ-9495). The padding put a
# hold buffer at the quad_ready and tri_valid pins, on setup paths whose
# every end kept far more hold than the margin. In run r13 the global-route
# stage found one end under the margin and inserted 363 hold buffers, of
# the 420 in the final layout. The margin is derived from the measured
# drift to the routed database, so only ends under it get hold cells.
lappend hold_options -hold_missed_only
