source [file join [file dirname [info script]] handoff_ports.tcl]
set corner $::env(CORNER)
set lib_dir $::env(LIB_DIR)
set macro_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set handoff_dir $::env(HANDOFF_DIR)
set out_dir $::env(HANDOFF_WORK)

# LIBERTY
set upper [string toupper $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120
                   SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $upper].lib
    }
}
read_liberty $macro_dir/fakeram_256x64.lib
read_liberty $macro_dir/fakeram_256x128.lib

# NETLISTS AND PARASITICS
# The hand-off's own netlists and extraction, flat: each cluster copy's SPEF is read into the
# network that the top's SPEF made for its boundary nets, so the top's file comes first.
read_verilog $handoff_dir/cor_cluster.v
read_verilog $handoff_dir/stibnite_cor.v
if {![link_design stibnite_cor]} {
    error "stibnite_cor did not link"
}
read_spef $handoff_dir/stibnite_cor.spef
foreach copy [get_cells u_cluster_*] {
    read_spef -path [get_full_name $copy] $handoff_dir/cor_cluster.spef
}

# CONSTRAINTS
# The hand-off's functional SDC, less its port delays: each port instead gets a delay of 0 at the
# edge of the clock that its budget names, which is where a timing model's figures count from.
set channel [open $handoff_dir/stibnite_cor_func.sdc]
set text [read $channel]
close $channel
set constraints $out_dir/flat_constraints.sdc
set channel [open $constraints w]
puts $channel [regsub -all -line {^set_(input|output)_delay .*$} $text {}]
dict for {key clock} [port_delay_clocks $text] {
    lassign $key command ports
    puts $channel "$command 0 -clock $clock -add_delay \[get_ports {$ports}\]"
}
close $channel
read_sdc $constraints

# The cluster's banks take the derate of the cluster's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT TIMING
# Once with the delivered constraints' derates, then without them, since write_timing_model leaves
# them out.
write_port_timing $out_dir/flat_$corner.tsv
unset_timing_derate
write_port_timing $out_dir/flat_${corner}_underated.tsv
