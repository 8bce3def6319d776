# ECO 1 route: the touched nets only, then antennas and filler

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# Route with the release layout's global route settings
source $::env(ECO_ROUTE_SETTINGS)

# Remove the wires of every net that the edit touched, and route those nets again
set file [open $::env(ECO_NETS)]
set names [split [string trim [read $file]] \n]
close $file
global_route -start_incremental
set rerouted 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error ECO 11 "touched net $name is not in the layout"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental -allow_congestion
utl::info ECO 12 "Nets rerouted: $rerouted"

# Detailed route, then antenna repair on what is left, as the flow does
set arguments [list -output_drc $::env(ECO_DRC_REPORT) -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$arguments
set rounds 1
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$arguments
    incr rounds
}
check_antennas -report_file $::env(ECO_ANTENNA_REPORT)

# Filler in the free sites, and supplies for every new cell
filler_placement $::env(FILL_CELLS)
global_connect

# Check the rows without the tie cells' padding, which the release layout's antenna diodes do not
# keep, as they were added after its placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

write_db $::env(ECO_DB_OUT)
