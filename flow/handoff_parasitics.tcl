source [file join [file dirname [info script]] setup.tcl]

# the same extraction as sign-off's, from the routed DEF: one run with the platform's rules at nominal
read_lef $tech_lef
read_lef $cell_lef
foreach name $macros {
    read_lef [macro_view $name lef]
}
set layout [expr {[info exists ::env(HANDOFF_STEM)] ? $::env(HANDOFF_STEM) : "$build_dir/6_final"}]
read_def $layout.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_DIR)/${design}_typ.spef
