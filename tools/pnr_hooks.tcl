# Layout tool hooks

# Have timing, repairs and reports foretell sign-off's reading
proc hook_after_read_timing {} {
    set_signoff_aim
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
