# Round 2: the last miss of round 1 at 10.716 ns

# Sign-off of round 1's stepping at 10.716 ns (run release_1_9) missed at one
# end by 0.003 ns, from the data output of read-state memory RS0 to
# u_scheduler.blocked[2], where the round's own extraction had shown
# +0.216 ns. This round times the stepping on the parasitics that sign-off
# extracted from round 1, so it sees that end as sign-off does. Resizing is
# the fix, and buffering stays allowed for a net that a larger driver alone
# does not mend.
set eco_setup_moves {size buffer}

# Keep 0.08 ns in hand on the repaired ends, as in round 1, for the routes of
# the changed nets
set eco_setup_margin 0.08
