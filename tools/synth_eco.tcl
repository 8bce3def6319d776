# Synthesis of an ECO revision

# Build the operators as a run of the release RTL built them, so that logic which the change
# leaves alone keeps its structure and the equivalence proof against the release layout stays
# short; with SYNTH_CHOICES the run records its own choices for such a later run.
rename synthesize synthesize_frozen
proc synthesize {args} {
    if {$::env(SYNTH_LIKE) ne ""} {
        lappend args -like $::env(SYNTH_LIKE)
    }
    synthesize_frozen {*}$args
    if {$::env(SYNTH_CHOICES) ne ""} {
        report_choices > $::env(SYNTH_CHOICES)
    }
}

source [file join [file dirname [info script]] synth.tcl]
