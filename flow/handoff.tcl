# Hand-off views

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
set top limpet_sfb
set out $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)

# Write a timing model without the supply pins, which the timer would give as signal inputs
# with no arcs. The abstract holds them.
proc write_model {name file} {
    write_timing_model -library_name $name $file
    set supplies {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            lappend supplies [$bterm getName]
        }
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach supply $supplies {
        if {![regsub [format {\n *pin\("%s"\) \{[^{}]*\}} $supply] $text "" text]} {
            error "timing model $file has no pin $supply to drop"
        }
    }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# The supply pins are the block's only shapes on their layer, so the top may use the rest of it.
# Drop the obstruction that the abstract merges over them on that layer.
proc open_supply_layer {file} {
    set layers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set inside 0
    set skip 0
    set dropped 0
    foreach line $lines {
        if {[regexp {^  OBS} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^  END} $line]} {
            set inside 0
            set skip 0
        } elseif {$inside && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
            set skip [expr {$layer in $layers}]
        }
        if {$inside && $skip} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    if {$dropped == 0} {
        error "abstract $file has no obstruction on the supply layers $layers"
    }
    set channel [open $file w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "Abstract: obstruction on $layers dropped ([expr {$dropped - 1}] shapes), the supply pins stay"
}

# Extract the routed wires with the corner's rules
proc extract {corner} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
}

# Read a mode's constraints against the built tree
proc constrain {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

switch $view {
    abstract {
        write_abstract_lef $out/$top.lef
        open_supply_layer $out/$top.lef
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[regexp {__(tapvpwrvgnd|fill|decap)_\d+$} [$master getName]]} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $out/$top.v
    }
    corner {
        set corner $::env(HANDOFF_CORNER)
        extract $corner
        write_spef $out/${top}_$corner.spef
        read_spef $out/${top}_$corner.spef
        constrain $::env(HANDOFF_SDC)
        write_model ${top}_$corner $out/${top}_$corner.lib
    }
    shift_model {
        set corner $::env(HANDOFF_CORNER)
        read_spef $out/${top}_$corner.spef
        constrain $::env(HANDOFF_SDC)
        write_model ${top}_shift_$corner $out/${top}_shift_$corner.lib
    }
    mode {
        set mode $::env(HANDOFF_MODE)
        constrain $::env(HANDOFF_SDC)
        write_sdc -no_timestamp $out/${top}_$mode.sdc
    }
}
puts "Hand-off $view of $top written to $out"
