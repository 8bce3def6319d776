# Macro placement of the compact derivative

source [file join [file dirname [info script]] arrangement.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the pair RAMs and the coefficient RAM by name
set macros [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set size [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^gen_pair\[(\d)\]\.u_pair\.u_ram\.u_macro$} $name -> index]} {
        dict set macros pair$index $inst
    } elseif {$name eq "u_coef.u_ram.u_macro"} {
        dict set macros coef $inst
    } else {
        utl::error FLW 903 "unknown macro [$master getName] at $name"
    }
}
if {[dict size $macros] != 5} {
    utl::error FLW 904 "expected 4 pair RAMs and 1 coefficient RAM, found [dict keys $macros]"
}

# Place each macro in its slot
set core_box [$block getCoreArea]
set core [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] { expr {$value / double($units)} }]
foreach slot [compact_arrangement $core $size] {
    lassign $slot name x y orientation
    set inst [dict get $macros $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %-40s %-6s %-4s at %9.3f %9.3f" [$inst getName] $name $orientation \
              [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
}
