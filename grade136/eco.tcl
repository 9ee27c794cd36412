# ECO stage of the 136.08 MHz grade on the routed database
#
# The release route stage gives every clock trunk net the trunk layers, Metal4 and Metal5, and then repairs
# antennas with jumpers and diodes and routes the touched nets again. A jumper on a trunk net can leave the
# whole net on the lower layers after that route (the router warns that it misses its layers), which breaks
# the product rule on clock trunks. This stage takes the wires off each trunk net that has a segment of more
# than 1.5 um below Metal4, routes those nets again globally on the trunk layers and in detail, sizes a clock
# buffer up where the routed trunk breaks the antenna ratio at its input, checks antennas and routing, and
# puts the fill back. No logic cell is added, moved or resized.
set flow_root [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_root/setup.tcl
source $flow_dir/rules.tcl

set ::clock_tree_built 1
load_stage 6_final
set block [ord::get_db_block]
set started [clock seconds]
apply_padding
set trunks [trunk_nets]
hook trunk_layers $trunks $trunk_layers

# segments of a net's wire on layers below the trunk layers, longer than the pin access allows
set low_layers {Metal1 Metal2 Metal3}
set pin_reach [dbu 1.5]
proc low_segments {net} {
    set found 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        if {[[$shape getTechLayer] getName] in $::low_layers
            && max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) > $::pin_reach} {
            incr found
        }
    }
    return $found
}

set off_layers {}
foreach net $trunks {
    set count [low_segments $net]
    if {$count} {
        puts "eco: trunk [$net getName] has $count segments below Metal4"
        lappend off_layers $net
    }
}

# gate pins that an antenna report marks as violated, as INSTANCE/PIN
proc violating_pins {report} {
    set pins {}
    set pin ""
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
            continue
        }
        if {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $pins} {
            lappend pins $pin
        }
    }
    close $stream
    if {![llength $pins]} {
        error "$report: antenna faults, but no violated pin read"
    }
    return $pins
}

proc route_changed {} {
    detailed_route -output_drc $::build_dir/6_1_eco.drc -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -droute_end_iter 64 -verbose 1 -skip_antennas
}

# the router cures an antenna violation by routing the net again on other layers, which is how a trunk leaves
# its layers. A trunk's long Metal4 and Metal5 wire can break the antenna ratio at the clock buffers it drives,
# so the trunks are routed with that cure off. A buffer whose input check_antennas then marks is sized one step
# up, which about doubles its gate area, legalized with every other cell locked, and its nets are routed again.
# A diode beside the buffer was tried first: the router joined it above Metal4, where it does not count
set rerouted 0
set resized {}
if {[llength $off_layers]} {
    remove_fillers
    global_route -start_incremental
    foreach net $off_layers {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
    global_route -end_incremental
    route_changed
    if {[check_antennas -report_file $build_dir/6_1_eco.trunk_antenna]} {
        global_route -start_incremental
        set touched {}
        foreach pin [violating_pins $build_dir/6_1_eco.trunk_antenna] {
            set inst [$block findInst [lindex [split $pin /] 0]]
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_buf_(\d+)$} $master -> drive] || $drive >= 16} {
                error "antenna fault at $pin ($master), which the stage does not size"
            }
            set larger sg13g2_buf_[expr {2 * $drive}]
            $inst swapMaster [[ord::get_db] findMaster $larger]
            puts "eco: $pin sized from $master to $larger for its gate area"
            lappend resized $pin
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                    lappend touched [$iterm getNet]
                }
            }
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        foreach pin $resized {
            [$block findInst [lindex [split $pin /] 0]] setPlacementStatus PLACED
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach net [lsort -unique $touched] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    route_changed
}
set markers 0
if {[file exists $build_dir/6_1_eco.drc]} {
    set stream [open $build_dir/6_1_eco.drc]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*violation type:} $line]} {
            incr markers
        }
    }
    close $stream
}

# what is left: trunk segments below Metal4, antennas, wiring, router markers
set still_off 0
foreach net $trunks {
    if {[low_segments $net]} {
        puts "eco: trunk [$net getName] is still below Metal4"
        incr still_off
    }
}
set antenna_faults [check_antennas -report_file $build_dir/6_1_eco.antenna]
set wiring_faults [check_wiring]
check_placement -verbose
check_supplies
check_macros
if {$still_off || $antenna_faults || $wiring_faults || $markers} {
    save_stage 6_1_eco_failed
    error "after the ECO: $still_off trunks below Metal4, $antenna_faults antenna nets, $wiring_faults wiring faults,\
        $markers router markers"
}

# final views, written before extraction
save_stage 6_1_eco
write_verilog $build_dir/6_1_eco.v
write_figures $build_dir/6_1_eco.json [dict create trunk_nets [llength $trunks] trunks_off_layers [llength $off_layers] \
    nets_rerouted $rerouted buffers_sized [llength $resized] router_markers $markers antenna_nets $antenna_faults wiring_faults $wiring_faults \
    utilization_pct [format %.2f [utilization]] stage_s [expr {[clock seconds] - $started}]]
puts "eco: [llength $off_layers] of [llength $trunks] trunk nets routed again"
