# Every module is in a file of its own name, so a word that names an RTL file and is followed by
# a parameter list or an instance name is taken as an instance of that module.
proc rtl_files {rtl_dir top} {
    set package [file join $rtl_dir cor_pkg.sv]
    set files [list $package]
    set pending [list $top]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending module]
        if {[dict exists $seen $module]} {
            continue
        }
        dict set seen $module 1
        set path [file join $rtl_dir $module.sv]
        if {![file exists $path]} {
            error "rtl_files: no file $path for module $module"
        }
        lappend files $path
        set channel [open $path]
        set text [read $channel]
        close $channel
        regsub -all {//[^\n]*} $text {} text
        foreach {match name} [regexp -all -inline {\m([a-z_][a-z0-9_]*)\s*(?:#\s*\(|[a-z_][a-z0-9_]*\s*\()} $text] {
            if {$name ne $module && [file exists [file join $rtl_dir $name.sv]]} {
                lappend pending $name
            }
        }
    }
    return [lsort -unique $files]
}

if {[info exists argv0] && [file tail $argv0] eq "rtl_files.tcl"} {
    lassign $argv rtl_dir top
    puts [join [rtl_files $rtl_dir $top] " "]
}
