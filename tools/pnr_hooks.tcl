# Layout tool hooks

# Time by tables alone, as sign-off does, with wire estimates that foretell
# the extraction. The layout tool's aim at sign-off read setup 0.77 ns
# worse than sign-off on the base layout, so that every repair spent area
# for slack that sign-off already gave. Without the extraction rules the
# global routes' estimate gave long nets half the capacitance that
# extraction found, and repairs left them over the slew and capacitance
# limits.
proc hook_after_read_timing {} {
    set_signoff_aim -off
    set_extraction_rules_file -flow $::platform_dir/rcx_patterns.rules
}

# Bound the tree builder's skew and slew; unbounded, it spends skew on
# timing and sharpens edges beyond what the stage asks
proc hook_clock_tree_options {} {
    list -max_skew $::clock_max_skew -max_slew $::clock_max_slew
}

# Give nets their own range of routing layers
proc hook_net_layers {nets layers} {
    if {[llength $nets]} {
        set_net_routing -layers $layers $nets
    }
}

# Time a routed database as sign-off does. The database keeps the aim
# at sign-off that its stages set, and that aim adds factors of the
# layout tool's own on top of the constraints' derates.
proc hook_plain_timing {} {
    set_signoff_aim -off
}
