# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: met1 rails under the rows, met4 straps, met5 straps as the block's pins
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57

# Draw met5 where the top's straps cross the block. TOP_MET5_OFFSET counts from the die's
# south edge and the stripe offset from the core's, so shift it by the core margin.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_south [expr {[[$block getCoreArea] yMin] / double($units)}]
set pitch $::env(TOP_MET5_PITCH)
set offset [expr {fmod($::env(TOP_MET5_OFFSET) - $core_south + $pitch, $pitch)}]
add_pdn_stripe -grid core -layer met5 -width $::env(TOP_MET5_WIDTH) -pitch $pitch -offset $offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: met5 taps their met4 supply straps by via4
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -orient {R0 R180 MX MY} \
    -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
