# timing of the routed 136.08 MHz grade, read as sign-off reads it
#
# The release stages extract with the platform's rules and time every corner on that one extraction, with
# scan_en freed. Sign-off extracts with the same rules and scales the capacitance by 1.12 at the slow corner
# and by 0.88 at the fast one, resistance unchanged, and reads the mode's SDC as written. This stage does the
# same on a routed database (GRADE_TIMING_STAGE) for one mode (GRADE_TIMING_MODE), so that its slack can be set
# beside sign-off's on the same paths: the worst setup paths at the slow corner and the worst hold paths at the
# fast corner, the paths that the plan names, and the figures in STAGE.MODE.json.
set flow_root [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_root/setup.tcl
source $flow_dir/clocks.tcl

set mode $::env(GRADE_TIMING_MODE)
set stage $::env(GRADE_TIMING_STAGE)
set sdc constraints/merestone_xbar.$mode.sdc
if {![file exists $sdc]} {
    error "no constraints for mode $mode at $sdc"
}
read_kit
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc

# extraction once, then a copy of the SPEF for each corner with its capacitance unit scaled
set scales {slow 1.12 fast 0.88}
set raw $build_dir/$stage.$mode.raw.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $raw
set stream [open $raw]
set text [read $stream]
close $stream
file delete $raw
dict for {corner scale} $scales {
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    if {$scaled eq $text} {
        error "$raw has no capacitance unit of 1 PF to scale"
    }
    set path $build_dir/$stage.$mode.$corner.spef
    set stream [open $path w]
    puts -nonewline $stream $scaled
    close $stream
    read_spef -corner $corner $path
}

set report $build_dir/$stage.$mode.timing
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} > $report
report_checks -path_delay min -scenes fast -group_path_count 10 >> $report

# the paths that the plan names at 7.349 ns, worst setup slack at the slow corner of each, where the mode has one
set named_paths {
    ring_order_rule {u_core.g_input*.u_store.window*} {u_core.g_input*.u_stop.order_blocked*}
    csr_read_from_axi {u_axi.access_address*} {u_csr.access_read_data*}
    csr_read_from_reset {u_reset_csr.*} {u_csr.access_read_data*}
    sram_read {u_core.g_input*.u_queue.u_macro} {u_core.g_input*.u_port.pair*}
}
set named [dict create]
set stream [open $report a]
foreach {name from to} $named_paths {
    set from_cells [get_cells -quiet $from]
    set to_cells [get_cells -quiet $to]
    if {![llength $from_cells] || ![llength $to_cells]} {
        error "no cells match $from or $to for the path $name"
    }
    set path [find_timing_paths -from $from_cells -to $to_cells -path_delay max -scenes slow -group_path_count 1]
    if {![llength $path]} {
        dict set named path_${name}_ns none
        continue
    }
    dict set named path_${name}_ns [format %.3f [get_property $path slack]]
    puts $stream "named path $name: [format %.3f [get_property $path slack]] ns,\
        [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
close $stream

set figures [dict create mode $mode]
set figures [dict merge $figures $named]
foreach corner [dict keys $scales] {
    set scene [sta::find_scene $corner]
    dict set figures setup_${corner}_ns [ns [sta::worst_slack_scene $scene max]]
    dict set figures tns_${corner}_ns [ns [sta::total_negative_slack_scene_cmd $scene max]]
    dict set figures hold_${corner}_ns [ns [sta::worst_slack_scene $scene min]]
}
write_figures $build_dir/$stage.$mode.json $figures
dict for {key value} $figures {
    puts [format "%-24s %s" $key $value]
}
