# Sign-off runs with the regression cases as a second bench, for coverage and mutants
include = ["signoff/vcat_deskew.toml"]
name = "vcat_deskew_regression"

# Every regression case from the default seed
[[extra_bench]]
top = "vcat_deskew_tb"
files = ["tb/vcat_tb_pkg.sv", "tb/vcat_deskew_tb.sv"]
plusargs = ["+test=full_vc12", "+test=full_vc11", "+test=skew_vc12", "+test=skew_vc11", "+test=late_join_vc12",
            "+test=catch_up_pair_vc12", "+test=return_vc12", "+test=return_vc11", "+test=return_path_vc12",
            "+test=return_path_vc11", "+test=join_35_vc11", "+test=provision_vc12", "+test=first_crc_vc12",
            "+test=return_overlap_vc12", "+test=mfi_zero_vc12", "+test=mfi_restart_vc12",
            "+test=lost_after_report_vc12", "+test=path_return_vc12", "+test=first_bad_string_vc12",
            "+test=idle_shorter_vc12", "+test=add_shorter_vc12", "+test=lost_in_epoch_vc12",
            "+test=aligning_add_vc12", "+test=first_mfi_error_vc12", "+test=first_mfi_error_vc11",
            "+test=fixed_realign_vc12",
            "+test=silent_member_vc12", "+test=reprovision_vc12", "+test=alarm_status_vc12", "+test=mailbox_edges",
            "+test=reference_earlier_vc12", "+test=burst_group_vc12", "+test=burst_members_vc12",
            "+test=first_k4_late_vc12", "+test=delay_limit_vc12", "+test=delay_limit_vc11",
            "+test=full_burst_vc12", "+test=full_burst_vc11", "+test=limit_burst_vc12",
            "+test=limit_burst_vc11", "+test=lost_latest_ok_vc12", "+test=lost_latest_ok_vc11",
            "+test=first_strings_bad_vc12", "+test=first_strings_bad_vc11", "+test=silent_reenable_vc12",
            "+test=silent_real_frame_vc11"]
