# Round 1: the scheduler's blocked flags and a bank address

# Round 0 of the base found 16 setup misses at 10.716 ns (run trial_1_7),
# worst -0.116 ns. Fifteen end at u_scheduler.blocked: each path leaves a
# read-state memory's data output (6.96 ns access at the slow corner)
# through the compare of the next member with the controller's write
# address, where a nand3_1 drives 61 fF at a 0.85 ns slew. The sixteenth
# is an address pin of bank 4. Resizing the gates on these paths is the
# fix, and buffering stays allowed for a net that a larger driver alone
# does not mend.
set eco_setup_moves {size buffer}

# Keep 0.08 ns in hand on the repaired ends, since the repair times changed
# nets by placement estimates until the round's routes are extracted
set eco_setup_margin 0.08
