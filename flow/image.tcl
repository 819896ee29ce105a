source [file join [file dirname [info script]] common.tcl]
read_db $build_dir/detail_place.odb
write_def $build_dir/placed.def
