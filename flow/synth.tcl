yosys -import
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] rtl_files.tcl]

# LIBRARIES
# Logic maps to LVT alone; the RVT sequential view brings the clock gate that the RTL names.
set map_libs [liberty_files ss L]
foreach file [concat $map_libs [liberty_files ss R] $macro_libs] {
    read_liberty -lib -overwrite $file
}

# READ
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[rtl_files $::env(RTL_DIR) $top]
setattr -unset init
hierarchy -check -top $top

# The RTL's local parameters of a black box come through as parameters of its instances, which
# its LEF and Liberty views don't have.
foreach module $synth_blackboxes {
    set dump [file join $build_dir blackbox.il]
    tee -q -o $dump dump t:$module
    set channel [open $dump]
    set names {}
    foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $channel]] {
        lappend names $name
    }
    close $channel
    foreach name [lsort -unique $names] {
        setparam -unset $name t:$module
    }
}

# COARSE
synth -top $top -run :fine
foreach pattern $synth_keep_modules {
    if {[catch {select -assert-min 1 $pattern}]} {
        log -warning "no module matches $pattern"
        continue
    }
    setattr -mod -set keep_hierarchy 1 $pattern
}
synth -top $top -flatten -run coarse:fine

# FINE
# The Kogge-Stone carry map and no generic ABC pass: ripple adders and the kit's full-adder
# cells both missed the clock at the slow corner.
synth -top $top -run fine: -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
opt -purge
yosys rename -wire

# CLOCK GATES
# Enables of the same flop group share one gate. The gate's test enable is tied low here and
# joined to scan_en by the scan step.
# Flops already behind one of the RTL's gates keep their enable mux: a second gate below the
# first sets the whole tree's latency, since the tree builder delays every other branch to match
# the deepest one.
select -set behind_gate t:$icg_master %co:+\[GCLK\] %co:+\[C\] t:\$_*DFF*E_* %i
select -count @behind_gate
clockgate -pos $icg_master ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops * @behind_gate %d

# FLOPS
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

# LOGIC
set constraints [file join $build_dir abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $buffer_master"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
foreach file $map_libs {
    lappend liberty_args -liberty $file
}
setundef -zero
abc -script [file join [file dirname [info script]] abc.script] {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $abc_delay_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_master A Y

# REPORTS
check -assert -mapped
tee -o $build_dir/synth_stat.txt stat -top $top {*}$liberty_args -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    {*}[concat {*}[lmap file $macro_libs {list -liberty $file}]]
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
