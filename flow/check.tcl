source [file join [file dirname [info script]] common.tcl]
open_stage global_place
set block [ord::get_db_block]
set failures {}

# ENDPOINTS
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    lappend failures "check_setup found unconstrained or unclocked paths"
}

# MACROS
set die [$block getDieArea]                ;# a Rect, unlike an instance's box
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name is outside the die"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    if {[info exists notch]} {
        lassign $notch x0 y0 x1 y1
        if {[$box xMax] > [dbu $x0] && [$box yMax] > [dbu $y0]} {
            lappend failures "macro $name enters the notch"
        }
    }
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach other $macros {
        lassign $other other_name other_x0 other_y0 other_x1 other_y1
        if {[$box xMin] < $other_x1 && $other_x0 < [$box xMax] && [$box yMin] < $other_y1 && $other_y0 < [$box yMax]} {
            lappend failures "macro $name overlaps $other_name"
        }
    }
    lappend macros [list $name {*}$edges]
}

# SUPPLIES
# Cells are not on rows yet, so the grid is checked as drawn and each cell by its connections.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply $net: $message"
    }
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    lappend failures "$unconnected supply pins without a net"
}

set report [open $build_dir/check.rpt w]
puts $report "[llength $macros] macros checked"
foreach failure $failures {
    puts $report "FAIL $failure"
}
if {[llength $failures] == 0} {
    puts $report "PASS"
}
close $report
if {[llength $failures] > 0} {
    error "check: [llength $failures] failures, see $build_dir/check.rpt"
}
