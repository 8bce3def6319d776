# Netlist for the equivalence check

# Write the placed netlist without the scan outputs, which the RTL ties low, and without taps.
read_db $::env(EQ_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(EQ_NETLIST)
