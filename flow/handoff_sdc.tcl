source [file join [file dirname [info script]] handoff_ports.tcl]
set mode $::env(SIGNOFF_MODE)
set lib_dir $::env(LIB_DIR)
set macro_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set handoff_dir $::env(HANDOFF_DIR)
set out_dir $::env(HANDOFF_WORK)

# SESSION
# The top's netlist and extraction at the slow corner, with the clusters' timing views, as the
# session that wrote the SDC saw them.
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120
                   SIMPLE_%s_SS_nldm_211120 SEQ_%s_SS_nldm_220123} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib
    }
}
read_liberty $macro_dir/fakeram_256x64.lib
read_liberty $macro_dir/fakeram_256x128.lib
read_liberty $handoff_dir/cor_cluster_ss.lib
read_verilog $handoff_dir/stibnite_cor.v
if {![link_design stibnite_cor]} {
    error "stibnite_cor did not link"
}
read_spef $handoff_dir/stibnite_cor.spef
read_sdc $handoff_dir/stibnite_cor_$mode.sdc

write_port_slack $out_dir/sdc_$mode.ports
set channel [open $out_dir/sdc_$mode.slack w]
puts $channel [format "setup_wns %.3f\nsetup_tns %.3f\nhold_wns %.3f\nhold_tns %.3f" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $channel
