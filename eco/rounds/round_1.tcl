# Round 1: the read enable of the consecutive read

# Round 0 of the base found one setup miss at 10.716 ns (run trial_1_7),
# -0.025 ns at the read enable of read-state memory RS0 (A_MEN). The path
# leaves that memory's data output (6.97 ns access at the slow corner)
# through the compare of the next member with the controller's write
# address, which cancels a consecutive read, where a nand2b_1 drives 51 fF
# at a 0.48 ns slew. Resizing the gates on it is the fix, and buffering
# stays allowed for a net that a larger driver alone does not mend.
set eco_setup_moves {size buffer}

# Keep 0.08 ns in hand on the repaired ends, since the repair times changed
# nets by placement estimates until the round's routes are extracted
set eco_setup_margin 0.08
