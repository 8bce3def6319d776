# Spare cluster picture

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Highlight every spare cell and its cluster's tie net
set spares 0
set clusters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_} $name -> cluster]} continue
    gui::highlight_inst $name 0
    dict set clusters $cluster 1
    incr spares
}
foreach cluster [dict keys $clusters] {
    set net [$block findNet spare_${cluster}_tie_low]
    if {$net ne "NULL"} {
        gui::highlight_net [$net getName] 0
    }
}
if {$spares == 0} {
    error "no spare cell in $::env(PICTURE_DEF)"
}
puts "Spare picture: [dict size $clusters] clusters, $spares spare cells"

# Save the die alone, without supply straps or signal wires, which would hide the clusters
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
