set design merestone_xbar
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
set working $::env(HANDOFF_SDC)
set out [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "$handoff_dir/$design.$mode"}]
set signoff_sdc /opt/signoff/sdc.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set sram_lef_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# every corner in one session, so that each port budget names one register for all of them; the LEF
# views tell the SRAMs apart, which the budgets leave out of the mean clock arrival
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
set ::clock_tree_built 1

# plain constraints
# the mode's file runs in a safe interpreter that knows only the commands below; each command is written
# out with its objects named, then applied, so that the port budgets see the clocks and loads before them
set commands {create_clock create_generated_clock set_propagated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_timing_derate set_case_analysis set_driving_cell set_load set_max_fanout
    set_max_transition set_max_capacitance set_input_transition set_input_delay set_output_delay
    set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing}
set queries {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers}
set design_token @current_design@
set written {}

proc object_query {words} {
    set kinds [lsort -unique [lmap word $words { sta::object_type $word }]]
    if {[llength $kinds] != 1} {
        error "a list of [join $kinds { and }] objects"
    }
    set query [dict get {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets} $kinds]
    set names [lmap word $words { get_full_name $word }]
    if {[regexp {[\s{}]} [join $names ""]]} {
        error "a name with a space or brace among $query [lrange $names 0 2]"
    }
    return "\[$query \{[join $names]\}\]"
}

proc is_object_list {word} {
    if {[catch {llength $word} count] || $count == 0} {
        return 0
    }
    foreach item $word {
        if {![regexp {^_[0-9a-f]+_p_(Port|Pin|Clock|Instance|Net)$} $item]} {
            return 0
        }
    }
    return 1
}

proc apply {command args} {
    set line [list $command]
    set real {}
    foreach word $args {
        if {$word eq $::design_token} {
            append line " \[current_design\]"
            lappend real [current_design]
        } elseif {[is_object_list $word]} {
            append line " [object_query $word]"
            lappend real $word
        } elseif {[regexp {^_[0-9a-f]+_p_} $word]} {
            error "$command: cannot name the object $word"
        } else {
            append line " [list $word]"
            lappend real $word
        }
    }
    lappend ::written $line
    uplevel #0 [list $command {*}$real]
}

# a query that matches nothing stops the writer, as it stops the flow
proc query {command args} {
    set found [uplevel #0 [list $command {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
        error "$command $args matches nothing"
    }
    return $found
}

proc design_token {} {
    return $::design_token
}

proc signoff_source {path} {
    if {[file normalize $path] ne $::signoff_sdc} {
        error "cannot resolve source $path"
    }
    uplevel #0 [list source $path]
    foreach name {at_mean_arrival mean_clock_arrival} {
        interp alias constraints $name {} $name
    }
}

interp create -safe constraints
constraints eval {set ::clock_tree_built 1}
foreach command $commands {
    interp alias constraints $command {} apply $command
}
foreach command $queries {
    interp alias constraints $command {} query $command
}
interp alias constraints current_design {} design_token
interp alias constraints source {} signoff_source
set stream [open $working]
set text [read $stream]
close $stream
if {[catch {constraints eval $text} message] != 0} {
    puts stderr "Error: $working: $message"
    exit 1
}

# clocks against the design description
# the clocks must be the description's, in its order, since sign-off takes the block's period from the first;
# the description holds the functional periods only, so the scan shift's are not compared
set stream [open $::env(HANDOFF_CLOCKS)]
set wanted [split [string trim [read $stream]] \n]
close $stream
set created [all_clocks]
if {[llength $created] != [llength $wanted]} {
    puts stderr "Error: $working: [llength $created] clocks, not the design description's [llength $wanted]"
    exit 1
}
foreach clock $created line $wanted {
    lassign $line port period
    set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
    set stated [get_property $clock period]
    if {$sources ne $port} {
        puts stderr "Error: $working: clock [get_name $clock] on $sources, where the design description has $port"
        exit 1
    }
    if {$mode eq "func" && abs($stated - $period) > 0.0005} {
        puts stderr "Error: $working: $port at [format %g $stated] ns, not the design description's $period ns"
        exit 1
    }
}
if {$mode eq "func"} {
    puts "clocks: [join [lmap line $wanted { format "%s %s ns" {*}$line }] {, }], as in the design description"
} else {
    puts "clocks: [join [lmap line $wanted { lindex $line 0 }] {, }], in the design description's order"
}

# clock arrival at the registers, for the record and for timing the block by its Liberty view
# early and late arrival of a rising clock edge at a pin, in ns
proc arrival_range {pin clock corner} {
    set vertex [lindex [$pin vertices] 0]
    set range {}
    foreach side {min max} {
        set times [::clock_arrival::edges $vertex rise $side]
        if {![dict exists $times [list $clock $corner rise]]} {
            error "no rising $clock arrival at [get_full_name $pin] at the $corner corner"
        }
        lappend range [format %.4f [expr {[dict get $times [list $clock $corner rise]] * 1e9}]]
    }
    return $range
}

set table [open $out.arrival.csv w]
puts $table "clock,corner,registers,mean_ns,min_ns,max_ns,reference_pin,reference_early_ns,reference_late_ns"
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    lassign [::clock_arrival::measure $clock] name pins means
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
        error "$clock: the port budgets name [llength $chosen] registers, not one"
    }
    set reference $::clock_arrival::chosen([lindex $chosen 0])
    foreach corner [dict keys $corners] {
        set times [lmap {pin values} $pins { expr {[dict get $values $corner] * 1e9} }]
        set mean [expr {[dict get $means $corner] * 1e9}]
        lassign [arrival_range $reference $clock $corner] early late
        puts $table [format "%s,%s,%d,%.4f,%.4f,%.4f,%s,%s,%s" $clock $corner [llength $times] $mean \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [get_full_name $reference] $early $late]
    }
}
close $table

set stream [open $out.sdc w]
puts $stream "# $design, $mode mode, written from [file tail $working] on the routed layout"
puts $stream "# port budgets count from the clock arrival at the register named by -reference_pin"
puts $stream [join $written \n]
close $stream
puts "wrote [llength $written] commands to $out.sdc"
foreach corner [dict keys $corners] {
    puts [format "%s setup %.4f hold %.4f" $corner \
        [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e9}] \
        [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9}]]
}
