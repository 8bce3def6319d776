# Routing layers of the nets into SRAM pins on met4

# Sign-off's antenna check charges all met4 of a net to an SRAM input drawn on met4, and gives
# that pin no credit for the driver's or a diode's diffusion, while laypnr's own check and repair
# do. Keep such nets on met1 to met3, but for the way into the pin, so neither can object.
set block [ord::get_db_block]
set nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set layers {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
        if {"met4" in $layers} {
            lappend nets [$iterm getNet]
        }
    }
}
set nets [lsort -unique $nets]
set_net_routing -layers met1-met3 [lmap net $nets { get_nets -quiet [$net getName] }]
utl::info FLW 941 "Routing layers: [llength $nets] nets into SRAM pins on met4 kept on met1 to met3."
