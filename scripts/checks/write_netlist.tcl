if {![file isfile $::env(CHECKS_DATABASE)]} {
    puts "FAIL write_netlist: no database $::env(CHECKS_DATABASE)"
    exit 1
}
read_db $::env(CHECKS_DATABASE)
file mkdir [file dirname $::env(CHECKS_NETLIST)]
write_verilog $::env(CHECKS_NETLIST)
