# Scan replacement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every flip-flop by its scan equivalent under the same name, and give it the shift enable.
# The masters differ in pin count, so each cell is made anew and its nets moved over.
set replaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> base]} continue
    set scan [$db findMaster sky130_fd_sc_hd__s$base]
    if {$scan eq "NULL"} {
        utl::error FLW 911 "no scan equivalent for [$inst getName] ([$master getName])"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $scan $name]
    foreach {pin net} $nets {
        [$new findITerm $pin] connect $net
    }
    [$new findITerm SCE] connect $scan_enable
    incr replaced
}
utl::info FLW 912 "Scan replacement: $replaced flip-flops replaced by scan flip-flops."
