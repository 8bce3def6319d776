# ECO 2 route: the touched nets only, in metal, around cells that stay where they are

source [file join [file dirname [info script]] .. eco1 load.tcl]

set block [ord::get_db_block]

# Route with the release layout's global route settings
source $::env(ECO_ROUTE_SETTINGS)

# Remove the wires of every net that the edit touched, and route those nets again
set file [open $::env(ECO_NETS)]
set names [split [string trim [read $file]] \n]
close $file
global_route -start_incremental
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error ECO 31 "touched net $name is not in the layout"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
utl::info ECO 32 "Nets rerouted: [llength $names]"

# Detailed route. No diode may be added, so an antenna fault stops the ECO here.
detailed_route -output_drc $::env(ECO_DRC_REPORT) -or_seed $::env(OR_SEED) -verbose 1
set faults [check_antennas -report_file $::env(ECO_ANTENNA_REPORT)]
if {$faults > 0} {
    utl::error ECO 33 "$faults antenna faults after the route: see $::env(ECO_ANTENNA_REPORT)"
}

# The filler and every cell stay where they were
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

write_db $::env(ECO_DB_OUT)
