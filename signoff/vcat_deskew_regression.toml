# Sign-off runs with the regression cases as a second bench, for coverage and mutants
include = ["signoff/vcat_deskew.toml"]
name = "vcat_deskew_regression"

# Cases that fail on the engine are left out, because every run must pass with no mutant on
[[extra_bench]]
top = "vcat_deskew_tb"
files = ["tb/vcat_tb_pkg.sv", "tb/vcat_deskew_tb.sv"]
plusargs = ["+test=full_vc12", "+test=full_vc11", "+test=skew_vc12", "+test=skew_vc11", "+test=late_join_vc12",
            "+test=return_vc12", "+test=return_vc11", "+test=provision_vc12", "+test=return_overlap_vc12"]
