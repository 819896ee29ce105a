source [file join [file dirname [info script]] common.tcl]

# LIBRARIES
set_thread_count $num_threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_timing ss

# NETLIST
read_verilog $build_dir/synth.v
link_design $top
set_flow_constraints

close_stage synth
