# floorplan of the 136.08 MHz grade
#
# The grade is a drop-in for release 1.0: die, core, rows, macro places, pins and pin order are taken from the
# release 1.0 floorplan, as scripts/floorplan_start.py wrote them from its DEF (GRADE_FLOORPLAN_DEF). The
# release floorplan script would size the die afresh from this netlist's larger cell area and move every pin.
# After that the stage does what the release floorplan does once the outline stands: scan flops, layer rules,
# supply grid and the reserved Metal5 tracks.
set flow_root [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_root/setup.tcl
source $flow_dir/rules.tcl
source $flow_dir/scan.tcl

set netlist $::env(FLOW_NETLIST)
set start_def $::env(GRADE_FLOORPLAN_DEF)
read_kit
read_verilog $netlist
link_design $design
read_constraints
hook loaded
set block [ord::get_db_block]

# outline, rows, tracks, macro places and pins of release 1.0
read_def -floorplan_initialize $start_def

# what the start gives, read back against its text: every macro where it stands there, every pin placed
set stream [open $start_def]
set text [read $stream]
close $stream
regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $text -> - - die_x1 die_y1
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != $die_x1 || [$die yMax] != $die_y1} {
    error "the die is not the release 1.0 die ($die_x1 x $die_y1)"
}
set start_rows [regexp -all -line {^ROW } $text]
if {[llength [$block getRows]] != $start_rows} {
    error "[llength [$block getRows]] rows, not the release 1.0 floorplan's $start_rows"
}
set macros_found 0
foreach {- name master x y orient} [regexp -all -inline -line {^\s*- (\S+) (RM_\S+) \+ \S+ \( (-?\d+) (-?\d+) \) (\S+) ;} $text] {
    set inst [$block findInst [string map {\\ ""} $name]]
    if {$inst eq "NULL"} {
        error "macro $name of the release 1.0 floorplan is not in the netlist"
    }
    set location [$inst getLocation]
    if {[lindex $location 0] != $x || [lindex $location 1] != $y} {
        error "macro [$inst getName] stands at $location, not at $x $y"
    }
    $inst setPlacementStatus FIRM
    incr macros_found
}
if {$macros_found != 10} {
    error "found $macros_found macros in the release 1.0 floorplan, not 10"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place in the release 1.0 floorplan"
    }
}
set start_pins [regexp -all -line {^\s*- \S+ \+ NET } $text]
if {$start_pins != [llength [$block getBTerms]]} {
    error "[llength [$block getBTerms]] ports, and $start_pins pins in the release 1.0 floorplan"
}
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# bypass pin order, a hand-off item, as the release floorplan writes it
set bypass_count [llength [get_ports bypass_in*]]
set stream [open $build_dir/bypass_pins.csv w]
puts $stream "port,edge,layer,x_um,y_um"
foreach direction {in out} edge {west east} {
    for {set bit 0} {$bit < $bypass_count} {incr bit} {
        set name bypass_${direction}\[$bit\]
        set bterm [$block findBTerm $name]
        set bpin [lindex [$bterm getBPins] 0]
        set box [$bpin getBBox]
        set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
        puts $stream [format "%s,%s,%s,%.3f,%.3f" $name $edge $layer \
            [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}
close $stream

# utilization of this netlist in the release 1.0 core, with flops at the size of their scan twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne "" && ![held_in_scan $inst]} {
        set master $twin
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# scan flops
swap_scan_flops

# grid and rules
set_layer_rules
source $flow_dir/pdn.tcl
check_grid_clear_of_reserved_tracks
reserve_metal5_tracks
check_macros

set regions [plan_regions]
lassign [dict get $regions north] - north_band_bottom
lassign [dict get $regions middle] - middle_bottom - middle_top
lassign [dict get $regions south] - - - south_band_top
lassign [dict get $regions spine_north] spine_west - spine_east
write_figures $build_dir/2_floorplan.json [dict create \
    die_width_um $die_width die_height_um $die_height \
    core_width_um $core_width core_height_um $core_height \
    cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
    utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] \
    north_band_bottom_um [um $north_band_bottom] middle_bottom_um [um $middle_bottom] middle_top_um [um $middle_top] \
    south_band_top_um [um $south_band_top] spine_west_um [um $spine_west] spine_east_um [um $spine_east]]
save_stage 2_floorplan
