# NETLIST
# Fill, decap and tap cells have no timing view and no function, so the netlist leaves them out.
# The database in hand is never written back.
read_db $::env(BUILD_DIR)/final.odb
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "netlist: $removed fill and tap cells left out"
write_verilog $::env(HANDOFF_NETLIST)
