# Power of a placed design on the workload's activity

foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Index every pin by its name with dots for the hierarchy, as the activity file writes it
set pins [dict create]
foreach pin [get_pins -hierarchical *] {
    dict set pins [string map {/ . \\ {}} [get_full_name $pin]] $pin
}
foreach port [get_ports *] {
    dict set pins [get_full_name $port] $port
}

# Set each pin's toggle rate and duty from the activity file, per clock period
set period [expr {$::env(POWER_PERIOD_NS) * 1e-9}]
set file [open $::env(POWER_ACTIVITY)]
set given 0
set unknown 0
while {[gets $file line] >= 0} {
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        continue
    }
    set name [string map {\\ {}} $name]
    if {![dict exists $pins $name]} {
        incr unknown
        continue
    }
    set object [dict get $pins $name]
    set activity [expr {$rate * $period}]
    if {[get_full_name $object] eq $name && [llength [get_ports -quiet $name]]} {
        set_power_activity -input_ports $object -activity $activity -duty $duty
    } else {
        set_power_activity -pins $object -activity $activity -duty $duty
    }
    incr given
}
close $file
puts "Activity set on $given pins, $unknown names not found"
if {$given < 0.95 * [dict size $pins]} {
    puts "FAIL: activity covers $given of [dict size $pins] pins"
    exit 1
}

# Report the whole design and each macro
report_power
set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
report_power -instances $macros
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
report_power -instances $gates
