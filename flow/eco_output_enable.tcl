source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/rules.tcl
source $flow_dir/scan.tcl
source $flow_dir/clocks.tcl

set ::clock_tree_built 1
read_kit
read_db $::env(ECO_START)
read_constraints
hook loaded
set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]
set_layer_rules
set_global_route_capacity

proc read_markers {report} {
    set count 0
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[string match {*bbox = *} $line]} {
            incr count
        }
    }
    close $stream
    return $count
}

# product-rule report of a written layout, in a session of its own
proc rule_report {layout} {
    set ::env(RULE_LAYOUT) $layout
    set ::env(RULE_REPORT) [file rootname $layout].rules
    if {[catch {exec {*}$::env(ECO_RULE_COMMAND) scripts/rule_report.tcl >@ stdout 2>@ stderr} message]} {
        error "product-rule report of $layout failed: $message"
    }
}

proc worst_slack {scene kind} {
    return [ns [sta::worst_slack_scene [sta::find_scene $scene] $kind]]
}

# slack of the release 1.0 layout, from its own extraction
read_spef $::env(ECO_START_SPEF)
set slack_before [dict create]
foreach scene {slow fast} {
    dict set slack_before setup_$scene [worst_slack $scene max]
    dict set slack_before hold_$scene [worst_slack $scene min]
}
puts "eco: release 1.0 slack [dict get $slack_before setup_slow] ns setup (slow), [dict get $slack_before hold_fast] ns hold (fast)"

# release 1.0 cells, their places and status; fill is taken out for the edit and put back after it
set old_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    dict set old_cells $inst [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set old_nets [dict create]
foreach net [$block getNets] {
    dict set old_nets $net 1
}

# netlist patch
# the patch names release 1.0 nets as old and its own nets as new; each added register becomes its scan twin
set new_cells {}
set new_flops {}
set rewired_pins {}

proc eco_net {kind name} {
    set net [$::block findNet $name]
    if {$kind eq "old"} {
        if {$net eq "NULL"} {
            error "no net $name in the release 1.0 layout"
        }
        return $net
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    } elseif {[dict exists $::old_nets $net]} {
        error "new net $name is already in the release 1.0 layout"
    }
    return $net
}

proc connect_pins {inst pins} {
    foreach entry $pins {
        lassign $entry pin kind name
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[[$inst getMaster] getName] has no pin $pin"
        }
        $iterm connect [eco_net $kind $name]
    }
}

proc add_cell {name master pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    lappend ::new_cells $inst
    connect_pins $inst $pins
}

proc add_register {name master pins} {
    set twin [scan_twin [$::db findMaster $master]]
    if {$twin eq ""} {
        error "register $name ($master) has no scan twin"
    }
    set inst [odb::dbInst_create $::block $twin $name]
    lappend ::new_cells $inst
    lappend ::new_flops $inst
    connect_pins $inst $pins
}

proc connect_pin {name pin kind net} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no register $name in the release 1.0 layout"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [eco_net $kind $net]
    lappend ::rewired_pins $iterm
}

remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)
puts "eco: [llength $new_cells] cells added by the patch, [llength $new_flops] of them registers, [llength $rewired_pins] pins rewired"

# first places
# a new cell starts at the mean place of the placed pins on its nets, new cells following old ones, and
# is then legalized with every release 1.0 cell locked
proc pin_place {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE"} {
        return {}
    }
    return [center_of $inst]
}

set core [$block getCoreArea]
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                set place [pin_place $other]
                if {[llength $place]} {
                    incr sum_x [lindex $place 0]
                    incr sum_y [lindex $place 1]
                    incr count
                }
            }
        }
        if {$count} {
            set x [expr {min(max($sum_x / $count, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
            set y [expr {min(max($sum_y / $count, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "new cell [$inst getName] has no placed neighbour"
    }
}

proc legalize_new_cells {} {
    apply_padding
    set locked {}
    dict for {inst record} $::old_cells {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    dict for {inst record} $::old_cells {
        if {[lrange $record 0 2] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
            error "release 1.0 cell [$inst getName] moved or changed"
        }
    }
}

legalize_new_cells

# clock and scan enable
# each new flop takes the nearest leaf net of the clk tree, reached through buffers alone, that drives fewer
# than eight sinks, and likewise the nearest scan enable net with fewer than eight loads
proc clock_leaves {port} {
    set leaves {}
    set queue [list [port_net $port]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set buffers {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ([string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]])} {
                lappend buffers [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
        if {[llength $buffers]} {
            lappend queue {*}$buffers
        } else {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center_of [$iterm getInst]]
        }
    }
    error "net [$net getName] has no driver"
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc nearest_net {inst nets} {
    lassign [center_of $inst] x y
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[load_count $net] >= 8} {
            continue
        }
        lassign [driver_place $net] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no net with room for [$inst getName]"
    }
    return $best
}

set scan_enable_nets [dict create]
foreach inst [dict keys $old_cells] {
    set sce [$inst findITerm SCE]
    if {$sce ne "NULL" && [$sce getNet] ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        dict set scan_enable_nets [$sce getNet] 1
    }
}
set leaves [clock_leaves clk]
set clock_record {}
foreach flop $new_flops {
    set leaf [nearest_net $flop $leaves]
    [$flop findITerm CLK] connect $leaf
    set enable [nearest_net $flop [dict keys $scan_enable_nets]]
    [$flop findITerm SCE] connect $enable
    lappend clock_record "[$flop getName] [$leaf getName] [load_count $leaf] [$enable getName] [load_count $enable]"
}

# scan chains
# each chain takes one new flop, between two clk flops where the chain passes nearest to it, never at the
# end and in chain 7 only after the lockup latch
set chain_rows {}
set stream [open $::env(ECO_CHAINS)]
gets $stream chain_header
while {[gets $stream line] >= 0} {
    lappend chain_rows [split $line "\t"]
}
close $stream
set chains [dict create]
foreach row $chain_rows {
    dict lappend chains [lindex $row 0] $row
}

set pairs {}
dict for {chain rows} $chains {
    set after_lockup [expr {[lsearch -index 3 $rows lockup] < 0}]
    for {set i 0} {$i + 1 < [llength $rows]} {incr i} {
        set here [lindex $rows $i]
        set next [lindex $rows [expr {$i + 1}]]
        if {[lindex $here 3] eq "lockup"} {
            set after_lockup 1
            continue
        }
        if {!$after_lockup || [lindex $here 3] ne "flop" || [lindex $next 3] ne "flop"
            || [lindex $here 4] ne "clk" || [lindex $next 4] ne "clk"} {
            continue
        }
        lassign [center_of [$block findInst [lindex $here 2]]] x y
        foreach flop $new_flops {
            lassign [center_of $flop] flop_x flop_y
            lappend pairs [list [expr {abs($x - $flop_x) + abs($y - $flop_y)}] $chain $i $flop]
        }
    }
}
set stitched [dict create]
set used_flops [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance chain position flop
    if {[dict exists $stitched $chain] || [dict exists $used_flops $flop]} {
        continue
    }
    dict set stitched $chain [list $position $flop $distance]
    dict set used_flops $flop 1
}
if {[dict size $stitched] != [llength $new_flops] || [dict size $stitched] != [dict size $chains]} {
    error "[llength $new_flops] new flops for [dict size $chains] chains, [dict size $stitched] stitched"
}
set chain_stream [open $build_dir/7_eco.chains w]
puts $chain_stream $chain_header
dict for {chain rows} $chains {
    lassign [dict get $stitched $chain] position flop distance
    set next [$block findInst [lindex [lindex $rows [expr {$position + 1}]] 2]]
    set scan_in [$next findITerm SCD]
    set scan_net [$scan_in getNet]
    $scan_in disconnect
    [$flop findITerm SCD] connect $scan_net
    $scan_in connect [[$flop findITerm Q] getNet]
    set index 0
    foreach row $rows {
        puts $chain_stream [join [list $chain $index {*}[lrange $row 2 end]] "\t"]
        incr index
        if {$index == $position + 1} {
            puts $chain_stream [join [list $chain $index [$flop getName] flop clk] "\t"]
            incr index
        }
    }
    puts "eco: chain $chain takes [$flop getName] after position $position, [format %.0f [um $distance]] um away"
}
close $chain_stream

# repair of the new nets
# every release 1.0 cell and net is untouchable, so fanout, slew and capacitance repair buffers only new nets
dict for {inst record} $old_cells {
    $inst setDoNotTouch 1
}
dict for {net -} $old_nets {
    $net setDoNotTouch 1
}
# a release 1.0 net that now also feeds new cells is repaired too, so that it keeps the fanout of 8;
# its 1.0 loads may then move onto a new buffer, but no 1.0 cell moves or changes
set loaded_nets [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [dict exists $old_nets $net] && ![$net isSpecial]} {
            dict set loaded_nets $net 1
        }
    }
}
dict for {net -} $loaded_nets {
    $net setDoNotTouch 0
}
puts "eco: [dict size $loaded_nets] release 1.0 nets gained loads"
estimate_parasitics -placement
set cells_before_repair [llength [$block getInsts]]
repair_design
set repair_cells [expr {[llength [$block getInsts]] - $cells_before_repair}]
foreach inst [$block getInsts] {
    if {![dict exists $old_cells $inst] && [lsearch -exact $new_cells $inst] < 0} {
        lappend new_cells $inst
    }
}
legalize_new_cells
puts "eco: $repair_cells buffers added by design repair"

# product rules of the placed change, before routing
write_def $build_dir/7_eco_placed.def
rule_report $build_dir/7_eco_placed.def

# routing of the changed nets
# the wires of every net at a new cell or a rewired pin are taken out and routed again, and fill goes back
set touched [dict create]

proc route_changed_nets {} {
    foreach inst $::new_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set ::touched [$iterm getNet] 1
            }
        }
    }
    foreach iterm $::rewired_pins {
        dict set ::touched [$iterm getNet] 1
    }
    dict for {net -} $::touched {
        $net setDoNotTouch 0
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    dict for {net -} $::old_nets {
        $net setDoNotTouch 0
    }
    dict for {inst record} $::old_cells {
        $inst setDoNotTouch 0
    }
    hook trunk_layers [trunk_nets] $::trunk_layers
    global_route -end_incremental
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $::build_dir/7_eco.drc -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -droute_end_iter 64 -verbose 1 {*}[hook route_options again]
}

route_changed_nets

# timing repair on extracted wires
# sign-off adds 5% OCV and 12% more wire capacitance at the slow corner, which took about 0.45 ns from the
# paths through the read data override against this extraction, so paths through the change aim at 0.6 ns of
# setup and 0.1 ns of hold here. Only new cells are added or resized, and the nets at them routed again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set slack_routed [dict create]
foreach scene {slow fast} {
    dict set slack_routed setup_$scene [worst_slack $scene max]
    dict set slack_routed hold_$scene [worst_slack $scene min]
}
puts "eco: routed slack [dict get $slack_routed setup_slow] ns setup (slow), [dict get $slack_routed hold_fast] ns hold (fast)"
set setup_aim 0.6
set hold_aim 0.1
set timing_cells 0
if {min([dict get $slack_routed setup_slow], [dict get $slack_routed setup_fast]) < $setup_aim
    || min([dict get $slack_routed hold_slow], [dict get $slack_routed hold_fast]) < $hold_aim} {
    remove_fillers
    global_route -start_incremental
    dict for {inst record} $old_cells {
        $inst setDoNotTouch 1
    }
    dict for {net -} $old_nets {
        if {![dict exists $touched $net]} {
            $net setDoNotTouch 1
        }
    }
    set cells_before_timing [llength [$block getInsts]]
    repair_timing -setup -setup_margin $setup_aim -sequence size,swap
    repair_timing -hold -hold_margin $hold_aim
    set timing_cells [expr {[llength [$block getInsts]] - $cells_before_timing}]
    foreach inst [$block getInsts] {
        if {![dict exists $old_cells $inst] && [[$inst getMaster] getType] ne "CORE_SPACER"
            && [lsearch -exact $new_cells $inst] < 0} {
            lappend new_cells $inst
        }
    }
    legalize_new_cells
    route_changed_nets
    puts "eco: $timing_cells cells added by timing repair"
}
set antenna_faults [check_antennas -report_file $build_dir/7_eco.antenna]
set wiring_faults [check_wiring]

# views
save_stage 7_eco
write_verilog $build_dir/7_eco.v
rule_report $build_dir/7_eco.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
read_spef $build_dir/7_eco.spef
report_checks -path_delay max -scenes slow -group_path_count 10 > $build_dir/7_eco.timing
report_checks -path_delay min -scenes fast -group_path_count 10 >> $build_dir/7_eco.timing
report_checks -path_delay max -scenes slow -from [get_cells u_csr.output_enable*] -group_path_count 5 \
    > $build_dir/7_eco.new_paths
report_checks -path_delay min -scenes fast -through [get_nets eco_net_*] -group_path_count 5 >> $build_dir/7_eco.new_paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/7_eco.electrical

# figures
set moved 0
dict for {inst record} $old_cells {
    if {[lrange $record 0 2] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        incr moved
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $old_cells $inst] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        incr added
    }
}
set figures [dict create cells_added $added cells_moved $moved patch_registers [llength $new_flops] \
    repair_buffers $repair_cells timing_cells $timing_cells nets_routed [dict size $touched] router_markers [llength [read_markers $build_dir/7_eco.drc]] \
    antenna_nets $antenna_faults wiring_faults $wiring_faults]
dict for {key value} $slack_before {
    dict set figures ${key}_before_ns $value
}
foreach scene {slow fast} {
    dict set figures setup_${scene}_ns [worst_slack $scene max]
    dict set figures hold_${scene}_ns [worst_slack $scene min]
}
dict set figures utilization_pct [format %.2f [utilization]]
dict set figures stage_s [expr {[clock seconds] - $started}]
write_figures $build_dir/7_eco.json $figures
set stream [open $build_dir/7_eco.clocks w]
puts $stream [join $clock_record \n]
close $stream

# the added cells and the routed nets, for the layout picture and the record
set stream [open $build_dir/7_eco.cells w]
foreach inst [$block getInsts] {
    if {![dict exists $old_cells $inst] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        puts $stream "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $stream
set stream [open $build_dir/7_eco.nets w]
dict for {net -} $touched {
    puts $stream [$net getName]
}
close $stream
dict for {key value} $figures {
    puts [format "%-24s %s" $key $value]
}
