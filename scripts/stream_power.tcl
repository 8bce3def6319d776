# Power of the final layout on a sign-off activity file

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(POWER_DEF)]} {
    foreach lef $::env(POWER_LEFS) {
        read_lef $lef
    }
    read_def $::env(POWER_DEF)
} else {
    read_db $::env(POWER_ODB)
}

# Read the typical parasitics with the divider that the SPEF names
set divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

# Apply the ports' loads and drivers alone. The clocks are left out on purpose: a clock defined
# here would put its full rate on the gated SRAM clock pins in place of the counted one.
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc $::env(POWER_PORTS_SDC)
if {[llength [all_clocks]]} {
    puts "FAIL: $::env(POWER_PORTS_SDC) defines clocks"
    exit 1
}

# Index the signal pins of the leaf cells and the ports by their dotted names, and the pins by net
set pins [dict create]
set net_pins [dict create]
foreach instance [get_cells -hierarchical *] {
    if {[$instance liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        dict set pins [string map {/ . \\ {}} [get_full_name $pin]] $pin
        dict lappend net_pins [string map {\\ {}} [get_full_name [$pin net]]] $pin
    }
}
set ports [dict create]
foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
}
puts "Indexed [dict size $pins] cell pins and [dict size $ports] ports"

set given 0
set port_count 0
set unknown 0

# Set the density (per ns) and duty of a simulated net on all of its cell pins and its input port
proc set_net_activity {name density duty} {
    global net_pins ports given port_count unknown
    set found 0
    if {[dict exists $net_pins $name]} {
        foreach pin [dict get $net_pins $name] {
            set_power_activity -pins $pin -density $density -duty $duty
            incr given
        }
        set found 1
    }
    if {[dict exists $ports $name] && [get_property [dict get $ports $name] direction] eq "input"} {
        set_power_activity -input_ports [dict get $ports $name] -density $density -duty $duty
        incr port_count
        set found 1
    }
    if {!$found} {
        incr unknown
    }
}

if {[info exists ::env(POWER_NETS)]} {
    set file [open $::env(POWER_NETS)]
    gets $file header
    if {$header ne "net\tdensity_per_ns\tduty"} {
        puts "FAIL: $::env(POWER_NETS): unexpected header"
        exit 1
    }
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name density duty
        set_net_activity $name $density $duty
    }
    close $file
    set file ""
} else {
    set file [open $::env(POWER_ACTIVITY)]
}

# Set each pin's transition density (per second in the file) and duty
while {$file ne "" && [gets $file line] >= 0} {
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        continue
    }
    set name [string map {\\ {}} $name]
    set density [expr {$rate * 1e-9}]
    if {[dict exists $pins $name]} {
        set_power_activity -pins [dict get $pins $name] -density $density -duty $duty
        incr given
    } elseif {[dict exists $ports $name]} {
        set_power_activity -input_ports [dict get $ports $name] -density $density -duty $duty
        incr port_count
    } else {
        incr unknown
    }
}
if {$file ne ""} {
    close $file
}
set share [expr {100.0 * $given / max(1, [dict size $pins])}]
puts [format "Activity set on %d of %d cell pins (%.2f%%) and %d ports, %d names not found" \
    $given [dict size $pins] $share $port_count $unknown]
if {$share < 95.0} {
    puts [format "FAIL: activity covers %d of %d cell pins (%.2f%%), under 95%%" $given [dict size $pins] $share]
    exit 1
}

# Report the design, the macros and the clock gates
report_power
set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
puts "Macros: [llength $macros]"
report_power -instances $macros
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"]
report_power -instances $gates

# Write every leaf instance's power, in watts, for the split by class
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach instance [sta::network_leaf_instances] {
    set power [sta::instance_power $instance [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] {*}$power] \t]
    set total [expr {$total + [lindex $power 3]}]
}
close $table
puts [format "Instance table: %.3f mW in %s" [expr {$total * 1e3}] $::env(POWER_TABLE)]
