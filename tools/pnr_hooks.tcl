# Layout tool hooks

# Have timing, repairs and reports foretell sign-off's reading
proc hook_after_read_timing {} {
    set_signoff_aim
}
