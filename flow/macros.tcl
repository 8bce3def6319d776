# Macro placement

source [file join [file dirname [info script]] arrangement.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the macros by their masters
set banks {}
set coef {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set size [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
    switch -glob [$master getName] {
        sky130_sram_1kbyte_* {
            regexp {(\d+)\D*$} [regsub {\.u_ram\.u_macro$} [$inst getName] ""] -> index
            lappend banks [list $index $inst]
            set bank_size $size
        }
        sky130_sram_2kbyte_* {
            lappend coef $inst
            set coef_size $size
        }
        default {
            utl::error FLW 901 "unknown macro [$master getName] at [$inst getName]"
        }
    }
}
if {[llength $banks] != 8 || [llength $coef] != 1} {
    utl::error FLW 902 "expected 8 bank RAMs and 1 coefficient RAM, found [llength $banks] and [llength $coef]"
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]

# Banks 0 to 4 fill the north row from the west, banks 5 to 7 follow the coefficient RAM in the south row
set core_box [$block getCoreArea]
set core [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] { expr {$value / double($units)} }]
set order [list {*}[lrange $banks 0 4] [lindex $coef 0] {*}[lrange $banks 5 7]]
foreach inst $order slot [macro_arrangement $core $bank_size $coef_size] {
    lassign $slot name x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %-40s %-8s %-3s at %9.3f %9.3f" [$inst getName] $name $orientation \
              [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
}
