# hooks of the 136.08 MHz grade: the release hooks, and the grade's settings after every reading of the constraints
source [file join [file dirname [info script]] pnr_hooks.tcl]

# the grade's settings file (GRADE_SETTINGS) defines grade_settings. The first load of a stage applies them;
# later readings of the constraints in the same stage, as after the clock tree, apply them again
rename hook_loaded hook_loaded_release
proc hook_loaded {} {
    hook_loaded_release
    if {[info commands ::grade_settings] eq ""} {
        source $::env(GRADE_SETTINGS)
    }
    if {[info commands ::read_constraints_release] eq ""} {
        rename ::read_constraints ::read_constraints_release
        proc ::read_constraints {} {
            ::read_constraints_release
            ::grade_settings
        }
    }
    ::grade_settings
}
