# Worst setup and hold between the registers of clk and those of axi_clk, on the
# hand-off netlist, SPEF and functional SDC, for the run records. One corner a
# session: XCLK_CORNER is slow, typ or fast, HANDOFF_DIR the hand-off folder.
# Prints one row: corner, direction, check, slack in ns, start, end. A corner
# with no path between the two clocks' registers stops the session with an error.

set design merestone_xbar
set corner $::env(XCLK_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set libs {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libs $corner] cell_lib macro_corner

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach name $macros {
    read_lef $sram_dir/lef/$name.lef
}
read_liberty $platform_dir/lib/$cell_lib.lib
foreach name $macros {
    read_liberty $sram_dir/lib/${name}_$macro_corner.lib
}
read_verilog $handoff_dir/$design.v
link_design $design
read_spef $handoff_dir/${design}_$corner.spef
read_sdc $handoff_dir/$design.func.sdc

foreach {from to} {clk axi_clk axi_clk clk} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -group_path_count 1 \
            -from [all_registers -clock $from] -to [all_registers -clock $to]]
        if {![llength $paths]} {
            error "no $check path from the registers of $from to those of $to"
        }
        set path [lindex $paths 0]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "xclk %s %s->%s %s %.4f %s %s" $corner $from $to $check \
            [get_property $path slack] $start $end]
    }
}
