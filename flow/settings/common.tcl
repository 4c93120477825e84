# Kit, libraries and layers

set design vcat_deskew
set threads 8
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}

# Kit: the flow platform's views, which sign-off reads too, and the kit's
# own where the platform has none
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc kit_view {kind name pdk_folder} {
    set platform_file $::platform_dir/$kind/$name
    if {[file exists $platform_file]} {
        return $platform_file
    }
    return $::pdk_ref/$pdk_folder/$kind/$name
}
set tech_lef [kit_view lef sg13g2_tech.lef sg13g2_stdcell]
set cell_lef [kit_view lef sg13g2_stdcell.lef sg13g2_stdcell]

# Memories
set bank_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set state_master RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_lefs [list \
    [kit_view lef $bank_master.lef sg13g2_sram] \
    [kit_view lef $state_master.lef sg13g2_sram]]

# Slow corner, the one that setup is closed at
set slow_libs [list \
    [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_stdcell] \
    [kit_view lib ${bank_master}_slow_1p08V_125C.lib sg13g2_sram] \
    [kit_view lib ${state_master}_slow_1p08V_125C.lib sg13g2_sram]]

# Fast corner, for hold; the kit gives the memories at -55 C only
set fast_libs [list \
    [kit_view lib sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_stdcell] \
    [kit_view lib ${bank_master}_fast_1p32V_m55C.lib sg13g2_sram] \
    [kit_view lib ${state_master}_fast_1p32V_m55C.lib sg13g2_sram]]

# Typical corner, for power and the hand-off views
set typ_libs [list \
    [kit_view lib sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_stdcell] \
    [kit_view lib ${bank_master}_typ_1p20V_25C.lib sg13g2_sram] \
    [kit_view lib ${state_master}_typ_1p20V_25C.lib sg13g2_sram]]

# Sign-off's maximum and minimum RC are the nominal extraction rules'
# capacitance times 1.12 and 0.88, with nominal resistance. The finished
# layout's reports and hand-off SPEF scale their extraction alike, and
# the typical corner takes the nominal rules.
set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# Cell layouts for the GDS
set cell_gds [list \
    [kit_view gds sg13g2_stdcell.gds sg13g2_stdcell] \
    [kit_view gds $bank_master.gds sg13g2_sram] \
    [kit_view gds $state_master.gds sg13g2_sram]]

# Rows and layers
set site CoreSite
set site_width 0.48
set row_height 3.78
set signal_layers {Metal2 Metal5}
set top_signal_layer Metal5
set supply_layers {Metal1 Metal5 TopMetal1}
set top_supply_layer TopMetal1

# Cells that no step may add
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Constraints
set func_sdc constraints/func.sdc
