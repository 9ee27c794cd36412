# READ_KIND=netlist: the routed netlist with the SPEF of every corner, under READ_SDC
# READ_KIND=view: the LEF abstract and one Liberty view as a black box under READ_SDC
# each writes one row a corner into READ_RESULT: label, mode, corner and the worst slacks in ns

set design merestone_xbar
set kind $::env(READ_KIND)
set handoff_dir $::env(HANDOFF_DIR)
set label $::env(READ_LABEL)
set mode $::env(READ_MODE)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set sram_lef_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# worst slack over every path group
proc worst {args} {
    set slacks [lmap path [find_timing_paths {*}$args -group_path_count 1] { get_property $path slack }]
    if {![llength $slacks]} {
        return ""
    }
    return [format %.4f [tcl::mathfunc::min {*}$slacks]]
}

if {$kind eq "netlist"} {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach name $macros {
        read_lef $sram_lef_dir/$name.lef
    }
    define_corners {*}[dict keys $corners]
    dict for {corner files} $corners {
        lassign $files cell_lib macro_corner
        read_liberty -corner $corner $platform_dir/lib/$cell_lib.lib
        foreach name $macros {
            read_liberty -corner $corner $sram_dir/${name}_$macro_corner.lib
        }
    }
    read_verilog $handoff_dir/$design.v
    link_design $design
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $handoff_dir/${design}_$corner.spef
    }
    set scenes [dict keys $corners]
} elseif {$kind eq "view"} {
    set corner $::env(READ_CORNER)
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $handoff_dir/$design.lef
    read_liberty $platform_dir/lib/[lindex [dict get $corners $corner] 0].lib
    read_liberty $handoff_dir/${design}_${mode}_$corner.lib
    read_verilog $::env(READ_WRAPPER)
    link_design ${design}_chip
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "the abstract holds no $design"
    }
    puts "abstract: [llength [$master getMTerms]] pins, [expr {[$master getWidth] / 1000.0}] x\
        [expr {[$master getHeight] / 1000.0}] um"
    set scenes [list ""]
} else {
    error "unknown READ_KIND $kind"
}

set ::clock_tree_built 1
read_sdc $::env(READ_SDC)
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

set stream [open $::env(READ_RESULT) w]
foreach scene $scenes {
    set which [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set row [list $label $mode [expr {$scene eq "" ? $corner : $scene}]]
    foreach delay {max min} {
        lappend row [worst -path_delay $delay {*}$which]
    }
    foreach delay {max min} {
        lappend row [worst -from $inputs -path_delay $delay {*}$which]
    }
    foreach delay {max min} {
        lappend row [worst -to $outputs -path_delay $delay {*}$which]
    }
    puts $stream [join $row ,]
    puts [join $row ,]
}
close $stream
