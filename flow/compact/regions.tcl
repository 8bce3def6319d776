# Placement regions of the compact derivative

# Output register strip and SRAM clock gate fences, as in the low-power fast grade
source [file join [file dirname [info script]] .. fast_lp regions.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set depth [expr {round($::env(PAIR_REGION_DEPTH) * $units)}]

proc region_of {name box pattern} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} continue
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            $region addInst $inst
            incr count
        }
    }
    puts [format "Region %s %.2f %.2f %.2f %.2f um holds %d cells" $name \
        {*}[lmap value $box {expr {double($value) / $units}}] $count]
    if {$count == 0} {
        error "region $name holds no cell"
    }
}

# Fence each pair unit's registers at its macro's write port: the span of the port 0 pins, in
# the channel beside the macro. A unit named in PAIR_SLOT_UNITS stands in the open slot instead,
# beside the macro edge that holds clk0, outside the fence of its clock gate.
lassign $::env(PAIR_SLOT_REGION) slot_width slot_height
set slot_width [expr {round($slot_width * $units)}]
set slot_height [expr {round($slot_height * $units)}]
set gate_out [expr {round([lindex $::env(SRAM_GATE_REGION) 1] * $units)}]
set pairs 0
set south_top [$core yMin]
set coef_east 0
set pair3_west [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set bounds [$inst getBBox]
    if {$name eq "u_coef.u_ram.u_macro"} {
        set coef_east [$bounds xMax]
        set south_top [expr {max($south_top, [$bounds yMax])}]
        continue
    }
    if {![regexp {^gen_pair\[(\d)\]\.u_pair\.u_ram\.u_macro$} $name -> pair]} continue
    set x_low ""
    set x_high ""
    foreach iterm [$inst getITerms] {
        if {![regexp {^(din0|addr0|wmask0)\[|^(csb0|web0|clk0)$} [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        set x_low [expr {$x_low eq "" ? [$pin xMin] : min($x_low, [$pin xMin])}]
        set x_high [expr {$x_high eq "" ? [$pin xMax] : max($x_high, [$pin xMax])}]
    }
    set north [expr {([$bounds yMin] + [$bounds yMax]) / 2 > ([$core yMin] + [$core yMax]) / 2}]
    if {!$north} {
        set south_top [expr {max($south_top, [$bounds yMax])}]
        set pair3_west [$bounds xMin]
    }
    set clock [[$inst findITerm clk0] getBBox]
    if {$pair in $::env(PAIR_SLOT_UNITS)} {
        set y_high [expr {$north ? [$bounds yMin] + $slot_height : [$bounds yMax]}]
        if {[$clock xMin] <= [$bounds xMin]} {
            set x_high [expr {[$bounds xMin] - $halo - $gate_out}]
            set box [list [expr {$x_high - $slot_width}] [expr {$y_high - $slot_height}] $x_high $y_high]
        } else {
            set x_low [expr {[$bounds xMax] + $halo + $gate_out}]
            set box [list $x_low [expr {$y_high - $slot_height}] [expr {$x_low + $slot_width}] $y_high]
        }
    } elseif {$north} {
        set box [list $x_low [expr {[$bounds yMin] - $halo - $depth}] $x_high [expr {[$bounds yMin] - $halo}]]
    } else {
        set box [list $x_low [expr {[$bounds yMax] + $halo}] $x_high [expr {[$bounds yMax] + $halo + $depth}]]
    }
    region_of pair_$pair $box "^gen_pair\\\[$pair\\\]\\.u_pair\\."
    incr pairs
}
if {$pairs != $::env(PAIR_REGIONS)} {
    error "placed $pairs pair unit regions, not $::env(PAIR_REGIONS)"
}

# Lanes and their tap registers in the west half of the open south slot, by the coefficient RAM
# and clear of the fence of pair 3's clock gate
region_of lanes [list [expr {$coef_east + $halo}] [$core yMin] [expr {($coef_east + $pair3_west) / 2}] $south_top] \
    {^gen_lane\[\d\]\.u_lane\.}
