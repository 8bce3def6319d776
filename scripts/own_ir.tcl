# Static IR drop of one supply net

# No Liberty is read. With the cell libraries loaded, the solver's currents doubled at the same
# total power (fast_lp: 1.07% on VDD against 0.42% without), so the powers below are its only input.
foreach lef $::env(IR_LEFS) {
    read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(IR_NET)

# Take the via resistances from the kit's nominal technology LEF, since the platform's gives none
set file [open $::env(IR_KIT_TLEF)]
set layer ""
while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut($layer) 1
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && [info exists cut($layer)]} {
        set database_layer [$tech findLayer $layer]
        if {$database_layer ne "NULL" && [$database_layer getResistance] == 0} {
            $database_layer setResistance $ohms
            puts "Via resistance of $layer: $ohms ohm"
        }
    }
}
close $file

# Supply voltages of both nets
foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(IR_VOLTAGE) }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}

# Give every instance its power from the table, in watts; the table's names carry no escapes
set instances [dict create]
foreach instance [$block getInsts] {
    dict set instances [string map {\\ {}} [$instance getName]] [$instance getName]
}
set file [open $::env(IR_POWERS)]
set count 0
set total 0.0
while {[gets $file line] >= 0} {
    lassign [split $line \t] name watts
    if {![dict exists $instances $name]} {
        puts "FAIL: $::env(IR_POWERS): no instance $name in the layout"
        exit 1
    }
    set_pdnsim_inst_power -inst [dict get $instances $name] -power $watts
    incr count
    set total [expr {$total + $watts}]
}
close $file
puts [format "Instance powers: %d instances, %.3f mW" $count [expr {$total * 1e3}]]
if {$count != [llength [$block getInsts]]} {
    puts "FAIL: powers for $count of [llength [$block getInsts]] instances"
    exit 1
}

# Collect the net's shapes on each layer, to place every source on a strap
set net [$block findNet $net_name]
set shapes [dict create]
foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia]} {
            continue
        }
        dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Write each source with the strap's width as its size, or refuse a source off the net's shapes
set units [$block getDefUnits]
set sources [open $::env(IR_SOURCES)]
set vsrc [open $::env(IR_VSRC) w]
set placed 0
while {[gets $sources line] >= 0} {
    lassign $line layer x y
    set px [expr {round($x * $units)}]
    set py [expr {round($y * $units)}]
    set width 0
    foreach box [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}] {
        lassign $box x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
            set width [expr {min($x1 - $x0, $y1 - $y0) / double($units)}]
            break
        }
    }
    if {$width == 0} {
        puts "FAIL: source $net_name $layer ($x, $y) lies on no $layer shape of $net_name"
        exit 1
    }
    puts $vsrc "$x,$y,$width,[expr {[$net getSigType] eq "GROUND" ? 0 : $::env(IR_VOLTAGE)}]"
    incr placed
}
close $sources
close $vsrc
puts "Sources: $placed on $net_name straps"

analyze_power_grid -net $net_name -vsrc $::env(IR_VSRC) -voltage_file $::env(IR_VOLTAGES)
