# Antenna check of the routed layout

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# Judge the routed wires by the technology LEF's rules and the SRAM abstracts' gate areas
set violations [check_antennas -report_file $::env(CHECK_REPORT)]
if {$violations > 0} {
    puts "Antenna check FAILED: $violations nets break a rule in $::env(CHECK_DEF), see $::env(CHECK_REPORT)"
    exit 1
}
puts "Antenna check passed for $::env(CHECK_DEF)"
