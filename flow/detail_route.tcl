source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late.tcl]
source [file join [file dirname [info script]] keepout.tcl]
open_late_stage global_route

# DETAILED ROUTE
set keepouts [add_sram_pin_keepouts]
detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
    -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
remove_sram_pin_keepouts $keepouts
check_antennas -report_file $build_dir/route_antennas.rpt
write_db $build_dir/route.odb
write_late_report route 20
