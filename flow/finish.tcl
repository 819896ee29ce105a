source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late.tcl]
open_late_stage retrim

# FILL
# Fill follows routing so that the router keeps every free site for its pin access. Each
# threshold voltage needs fill of its own implant.
set fill_masters {}
foreach cell $fill_cells {
    foreach tag $vt_tags {
        lappend fill_masters [regsub {_L$} $cell _$tag]
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# RESULTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# The extraction annotates only the first corner of the session, so the report reads it back for
# each.
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/final.spef
}
write_late_report final 20
