# ROUTED SKEW
# The tree stage's trim works on placement estimates. On run n's extraction, 236 of its 481
# register leaves sat behind a trim buffer, and most of those arrived 12 to 50 ps after the
# median, so the registers spread over 81 ps at SS. The ECO takes the route's extraction instead:
# a late leaf behind a trim buffer loses that buffer, and an early leaf gets one, wherever the
# change brings the leaf nearer the median.
set eco_leaf_buffer BUFx4_ASAP7_75t_L
set eco_leaf_buffer_ps 20              ;# BUFx4 with a leaf's load at SS

proc balance_routed_leaves {} {
    global eco_leaf_buffer eco_leaf_buffer_ps
    set block [ord::get_db_block]
    set by_net [leaf_arrivals core_clk]
    set all {}
    dict for {net values} $by_net { lappend all {*}$values }
    set target [median $all]
    set sorted [lsort -real $all]
    puts [format "eco: registers %.1f to %.1f ps at SS, median %.1f" [lindex $sorted 0] [lindex $sorted end] $target]

    # Decide on the extraction first, then edit.
    set late {}
    set early {}
    dict for {net values} $by_net {
        set offset [expr {[mean $values] - $target}]
        if {abs($offset) <= $eco_leaf_buffer_ps / 2.0} continue
        set loads {}
        set macro 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set macro [expr {$macro || [$master isBlock]}]
            if {![regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
                lappend loads $iterm
            }
        }
        # SRAM leaves keep their planned advance.
        if {$macro || [llength $loads] == 0} continue
        set output [$net getFirstOutput]
        if {$output eq "NULL" || $output eq ""} continue
        set driver [[$output getInst] getName]
        if {$offset > 0 && [string match clock_trim_* $driver]} {
            lappend late $driver
        } elseif {$offset < 0} {
            lappend early [list [$net getName] $loads]
        }
    }

    set added 0
    foreach leaf $early {
        lassign $leaf name iterms
        set pins {}
        foreach iterm $iterms {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        insert_buffer -buffer_cell $eco_leaf_buffer -net $name -load_pins $pins \
            -buffer_name clock_eco_trim_$added -net_name clock_eco_trim_net_$added
        [[lindex $iterms 0] getNet] setSigType CLOCK
        incr added
    }
    foreach name $late {
        drop_buffer [$block findInst $name]
    }
    puts "eco: [llength $late] trim buffers dropped from late leaves, $added buffers put ahead of early leaves"
    return [expr {[llength $late] + $added}]
}
