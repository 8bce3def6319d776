# Output register region

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the span of the east output pins
set low ""
set high ""
foreach bterm [$block getBTerms] {
    if {![string match out_* [$bterm getName]]} {
        continue
    }
    set box [$bterm getBBox]
    if {$low eq "" || [$box yMin] < $low} {
        set low [$box yMin]
    }
    if {$high eq "" || [$box yMax] > $high} {
        set high [$box yMax]
    }
}
if {$low eq ""} {
    error "no out_* pin found"
}

# Fence the collector's output registers into a strip at the east edge beside those pins
set width [expr {round($::env(OUTPUT_REGION_WIDTH) * $units)}]
set margin [expr {round($::env(OUTPUT_REGION_MARGIN) * $units)}]
set region [odb::dbRegion_create $block output_registers]
set x_low [expr {[$core xMax] - $width}]
set y_low [expr {max($low - $margin, [$core yMin])}]
set y_high [expr {min($high + $margin, [$core yMax])}]
odb::dbBox_create $region $x_low $y_low [$core xMax] $y_high

set count 0
foreach inst [$block getInsts] {
    if {[regexp {^u_collect\.out_(valid|i|q)\M} [$inst getName]]} {
        $region addInst $inst
        incr count
    }
}
puts [format "Output region %.2f %.2f %.2f %.2f um holds %d registers" [expr {double($x_low) / $units}] \
    [expr {double($y_low) / $units}] [expr {double([$core xMax]) / $units}] [expr {double($y_high) / $units}] $count]
if {$count != $::env(OUTPUT_REGISTERS)} {
    error "the output region holds $count registers, not $::env(OUTPUT_REGISTERS)"
}
