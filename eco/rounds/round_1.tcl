# Round 1: the scheduler's blocked flags and the consecutive read's cancel

# Round 0 of the base found 41 setup misses at 10.716 ns (run release_1_9),
# worst -0.597 ns: 24 at u_scheduler.blocked, the read enable of read-state
# memory RS0, nine of the scheduler's R1 registers and seven of the
# controller's epoch registers. The worst paths leave RS0's data output
# (6.84 ns access at the slow corner) through the compare of the next member
# with the controller's write address. Resizing the gates on these paths is
# the fix, and buffering stays allowed for a net that a larger driver alone
# does not mend.
set eco_setup_moves {size buffer}

# Keep 0.08 ns in hand on the repaired ends, since the repair times changed
# nets by placement estimates until the round's routes are extracted
set eco_setup_margin 0.08
