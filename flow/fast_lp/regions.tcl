# Placement regions of the low-power fast grade

source $::env(OUTPUT_REGION_TCL)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $units)}]
lassign $::env(SRAM_GATE_REGION) along_um out_um
set along [expr {round($along_um * $units)}]
set out [expr {round($out_um * $units)}]

# Collect the macros with their halos
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc clear_of_macros {box macros halo} {
    lassign $box x_low y_low x_high y_high
    foreach macro $macros {
        set bounds [$macro getBBox]
        if {$x_low < [$bounds xMax] + $halo && $x_high > [$bounds xMin] - $halo &&
            $y_low < [$bounds yMax] + $halo && $y_high > [$bounds yMin] - $halo} {
            return 0
        }
    }
    return 1
}

proc clamp {low high least most} {
    if {$low < $least} {
        set high [expr {$high + $least - $low}]
        set low $least
    }
    if {$high > $most} {
        set low [expr {$low - ($high - $most)}]
        set high $most
    }
    return [list $low $high]
}

# Fence each macro's clock gate beside the macro edge nearest its clk0 pin, outside the halo
set gates 0
foreach macro $macros {
    set pin [[$macro findITerm clk0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set bounds [$macro getBBox]

    # Find the gate that drives the pin
    set gate ""
    foreach iterm [[[$macro findITerm clk0] getNet] getITerms] {
        if {[string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        error "no clock gate drives clk0 of [$macro getName]"
    }

    # Try the edges nearest the pin first
    set edges [lsort -integer -index 1 [list \
        [list west [expr {abs($x - [$bounds xMin])}]] [list east [expr {abs([$bounds xMax] - $x)}]] \
        [list south [expr {abs($y - [$bounds yMin])}]] [list north [expr {abs([$bounds yMax] - $y)}]]]]
    set chosen ""
    foreach edge $edges {
        switch [lindex $edge 0] {
            west {
                lassign [clamp [expr {$y - $along / 2}] [expr {$y + $along / 2}] [$core yMin] [$core yMax]] y_low y_high
                set box [list [expr {[$bounds xMin] - $halo - $out}] $y_low [expr {[$bounds xMin] - $halo}] $y_high]
            }
            east {
                lassign [clamp [expr {$y - $along / 2}] [expr {$y + $along / 2}] [$core yMin] [$core yMax]] y_low y_high
                set box [list [expr {[$bounds xMax] + $halo}] $y_low [expr {[$bounds xMax] + $halo + $out}] $y_high]
            }
            south {
                lassign [clamp [expr {$x - $along / 2}] [expr {$x + $along / 2}] [$core xMin] [$core xMax]] x_low x_high
                set box [list $x_low [expr {[$bounds yMin] - $halo - $out}] $x_high [expr {[$bounds yMin] - $halo}]]
            }
            north {
                lassign [clamp [expr {$x - $along / 2}] [expr {$x + $along / 2}] [$core xMin] [$core xMax]] x_low x_high
                set box [list $x_low [expr {[$bounds yMax] + $halo}] $x_high [expr {[$bounds yMax] + $halo + $out}]]
            }
        }
        lassign $box x_low y_low x_high y_high
        if {$x_low >= [$core xMin] && $x_high <= [$core xMax] && $y_low >= [$core yMin] && $y_high <= [$core yMax] &&
            [clear_of_macros $box $macros $halo]} {
            set chosen [lindex $edge 0]
            break
        }
    }
    if {$chosen eq ""} {
        error "no room for the clock gate of [$macro getName] beside its edges"
    }

    set region [odb::dbRegion_create $block "sram_gate_$gates"]
    odb::dbBox_create $region {*}$box
    $region addInst $gate
    puts [format "SRAM gate %s of %s: %s edge, region %.2f %.2f %.2f %.2f um" [$gate getName] [$macro getName] $chosen \
        {*}[lmap value $box {expr {double($value) / $units}}]]
    incr gates
}
if {$gates != $::env(SRAM_GATES)} {
    error "placed $gates SRAM clock gates, not $::env(SRAM_GATES)"
}
