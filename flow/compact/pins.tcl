# Pin placement by edge, compact derivative

source [file join [file dirname [info script]] arrangement.tcl]

set block [ord::get_db_block]
proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Macro size by query
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock] && [string match sky130_sram_2kbyte_* [$master getName]]} {
            set size [list [microns [$master getWidth]] [microns [$master getHeight]]]
        }
    }
}

set die_width [microns [[$block getDieArea] xMax]]
set core_box [$block getCoreArea]
set core [list [microns [$core_box xMin]] [microns [$core_box yMin]] [microns [$core_box xMax]] [microns [$core_box yMax]]]

# Centre the west and east pins on the channel, which runs the full width between the rows
lassign [compact_channel [compact_arrangement $core $size]] south_top north_bottom
set channel_middle [expr {($south_top + $north_bottom) / 2}]

# Spread a list of pins along an edge, centred on a point
proc place_row {pins edge layer middle pitch} {
    set die [[ord::get_db_block] getDieArea]
    set die_width [microns [$die xMax]]
    set die_height [microns [$die yMax]]
    set start [expr {$middle - ($pitch * ([llength $pins] - 1)) / 2.0}]
    set index 0
    foreach pin $pins {
        set along [expr {$start + $index * $pitch}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
            north { set location [list $along $die_height] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bits {name high low} {
    set names {}
    for {set i $high} {$i >= $low} {incr i -1} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# West edge, north to south: input handshake and samples
set west [list in_valid in_ready in_start {*}[bits in_i 15 0] {*}[bits in_q 15 0]]
place_row [lreverse $west] west met3 $channel_middle 2.72

# East edge, north to south: output samples
set east [list out_valid {*}[bits out_i 13 0] {*}[bits out_q 13 0]]
place_row [lreverse $east] east met3 $channel_middle 2.72

# North edge: core clock at the middle, ring ports to its west, reset and test ports to its east
set ring [list {*}[bits ring_out_data 7 0] ring_out_start {*}[bits ring_in_data 7 0] ring_in_start ring_rst_n ring_clk]
set test [list core_rst_n scan_en scan_mode]
for {set i 0} {$i < 9} {incr i} {
    lappend test "scan_in\[$i\]" "scan_out\[$i\]"
}
set pitch 4.6
set middle [expr {$die_width / 2}]
place_row [list core_clk] north met2 $middle $pitch
place_row $ring north met2 [expr {$middle - $pitch * ([llength $ring] + 1) / 2.0}] $pitch
place_row $test north met2 [expr {$middle + $pitch * ([llength $test] + 1) / 2.0}] $pitch
