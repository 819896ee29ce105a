source [file join [file dirname [info script]] common.tcl]
open_stage global_place

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_def $build_dir/detail_place.def
close_stage detail_place 20
