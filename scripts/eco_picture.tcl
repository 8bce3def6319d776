# Picture of an ECO layout: the cells that the ECO added or the spares that it used, and the nets
# that it touched, highlighted over the routed layout. Added cells are those not in the COMPONENTS
# of the layout that the ECO started from, and a used spare is one with a pin on a touched net
# other than its cluster's tie net.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Component names of the release layout
set release {}
set channel [open $::env(PICTURE_RELEASE_DEF)]
set inside 0
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$inside && [regexp {^\s*- (\S+) } $line -> name]} {
        dict set release $name 1
    }
}
close $channel
if {[dict size $release] == 0} {
    error "no components read from $::env(PICTURE_RELEASE_DEF)"
}

# Added cells, physical fill left out: a new cell may take a filler's place
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release $name]} continue
    if {[regexp {__(fill|decap|tapvpwrvgnd)_\d+$} [[$inst getMaster] getName]]} continue
    gui::highlight_inst $name 4
    incr added
}

# Touched nets, as the ECO listed them
set touched 0
set used {}
set channel [open $::env(PICTURE_NETS)]
while {[gets $channel name] >= 0} {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "touched net $name is not in $::env(PICTURE_DEF)"
    }
    gui::highlight_net $name 1
    incr touched
    if {[string match spare_*_tie_low $name]} continue
    foreach iterm [$net getITerms] {
        set inst [[$iterm getInst] getName]
        if {[string match spare_* $inst]} {
            dict set used $inst 1
        }
    }
}
close $channel

# Used spares
foreach name [dict keys $used] {
    gui::highlight_inst $name 4
}
if {$added + [dict size $used] == 0 || $touched == 0} {
    error "nothing to show: $added added cells, [dict size $used] used spares, $touched touched nets"
}
puts "ECO picture: $added added cells and [dict size $used] used spares (red), $touched touched nets (yellow)"

# The die alone, without the supply straps and the other signal wires, which would hide the
# highlights
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] \
    [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]
gui::fit
save_image -resolution $::env(PICTURE_RESOLUTION) -area $area \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(PICTURE_PNG)
exit
