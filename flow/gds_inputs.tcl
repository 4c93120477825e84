# Kit files of the GDS, as options of the stream script

source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings route.tcl]
set lefs [concat [list $tech_lef $cell_lef] $macro_lefs]
puts [join [list \
    -rd tech_file=$platform_dir/sg13g2.lyt \
    -rd map_file=$platform_dir/sg13g2.map \
    -rd lef_files=[join $lefs ,] \
    -rd cell_gds=[join $cell_gds ,] \
    -rd allowed_empty_cells=$gds_allow_empty]]
