# Netlist for the equivalence check

read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]

# Take the scan outputs off, as on the reference
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        puts "Equivalence: [$bterm getName] taken off"
        odb::dbBTerm_destroy $bterm
    }
}

# Write the netlist without taps, fillers and decaps, which have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
puts "Equivalence: netlist $::env(EQUIV_NETLIST)"
