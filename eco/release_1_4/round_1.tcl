# Round 1: the scheduler's blocked flags

# This round made the ECO stepping of release 1.4 (commit a02f685), where it
# stood in eco/rounds. Later bases have their own rounds there, so make runs
# it only when asked: make eco ECO_ROUND_DIR=eco/release_1_4.

# Round 0 found 24 setup misses at 10.716 ns, all at u_scheduler.blocked,
# worst -0.137 ns. Each path leaves a read-state memory's data output
# (6.85 ns access at the slow corner) through drive-1 gates, one of them a
# nand2_1 that drives 68 fF at a 0.64 ns slew. Power recovery left those
# gates at their smallest size, since they met the base clock by 0.8 ns.
# Resizing them is the fix. Buffering stays allowed for a net that a
# larger driver alone does not mend.
set eco_setup_moves {size buffer}

# Keep 0.08 ns in hand on the repaired ends. The repair times changed
# nets by placement estimates until the round's routes are extracted, and
# no other end lies within 0.4 ns of the limit.
set eco_setup_margin 0.08
