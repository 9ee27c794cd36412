source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/rules.tcl
source $flow_dir/scan.tcl

set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/$design.v"}]
read_kit
read_verilog $netlist
link_design $design
read_constraints
set block [ord::get_db_block]

# starting utilization
# flops are counted at the size of their scan twins, which replace them right after the floorplan,
# all but the bypass stages and their reset pipeline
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
set target_utilization 0.52
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]

# outline
# the die is 1.5 times wider than tall; the margins hold the pins and keep the core origin on the row grid
set aspect 1.5
set margin_x [expr {21 * $site_width}]
set margin_y [expr {2 * $row_height}]
set b [expr {$aspect * 2 * $margin_y + 2 * $margin_x}]
set c [expr {4 * $margin_x * $margin_y - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set core_width [snap [expr {$aspect * $die_height - 2 * $margin_x}] $site_width]
set core_height [snap [expr {$die_height - 2 * $margin_y}] $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

make_layer_tracks

# queue columns
# rows A and B, and C and D, stand back to back; B and C face the middle channel, A the north band, D the south band
set queues [find_macros $queue_macro {g_input\\?\[(\d+)\\?\]}]
set tables [find_macros $table_macro {g_group\\?\[(\d+)\\?\]}]
if {[dict size $queues] != 8 || [dict size $tables] != 2} {
    error "expected 8 queue and 2 table macros, found [dict size $queues] and [dict size $tables]"
}
set queue_master [[dict get $queues 0] getMaster]
set queue_width [um [$queue_master getWidth]]
set queue_height [um [$queue_master getHeight]]
set table_master [[dict get $tables 0] getMaster]
set table_width [um [$table_master getWidth]]
set table_height [um [$table_master getHeight]]

proc rows_for {height} {
    return [expr {int(ceil($height / $::row_height - 1e-6))}]
}

# back-to-back rows stand 5 um apart, and every SRAM's bottom lies on a rail, so that the Metal5 straps
# over it fall midway between free tracks like those over the cell rows
set pair_pitch [expr {[rows_for [expr {$queue_height + 5.0}]] * $row_height}]

# band heights: the north band holds the ingress units, the tables and the AXI slave; the middle channel
# holds only the SRAM ports of rows B and C and the bypass stages
set band_height [expr {$core_height - 2 * $pair_pitch - 2 * [rows_for $queue_height] * $row_height}]
set south_rows [expr {int(round(0.38 * $band_height / $row_height))}]
set middle_rows [expr {int(round(0.20 * $band_height / $row_height))}]
set y_d [expr {$core_y0 + $south_rows * $row_height}]
set y_c [expr {$y_d + $pair_pitch}]
set y_b [expr {$y_c + ([rows_for $queue_height] + $middle_rows) * $row_height}]
set y_a [expr {$y_b + $pair_pitch}]
set north_band_bottom [expr {$y_a + $queue_height}]
set middle_bottom [expr {$y_c + $queue_height}]
set middle_top $y_b
set spine_x0 [expr {$core_x0 + $queue_width}]
set spine_x1 [expr {$core_x1 - $queue_width}]

set row_places [dict create A [list $y_a MX] B [list $y_b R0] C [list $y_c MX] D [list $y_d R0]]
set west_rows {0 A 1 B 2 C 3 D}
set east_rows {4 D 5 C 6 B 7 A}
foreach {index row} $west_rows {
    lassign [dict get $row_places $row] y orient
    place_macro -macro_name [[dict get $queues $index] getName] -location [list $core_x0 $y] -orientation $orient -exact
}
foreach {index row} $east_rows {
    lassign [dict get $row_places $row] y orient
    set x [expr {$core_x1 - $queue_width}]
    place_macro -macro_name [[dict get $queues $index] getName] -location [list $x $y] -orientation $orient -exact
}

# routing tables
# flush with the north corners, pins down into the band; the row grid puts their tops a little below the core edge
set y_table [expr {$core_y1 - [rows_for $table_height] * $row_height}]
place_macro -macro_name [[dict get $tables 0] getName] -location [list $core_x0 $y_table] -orientation R0 -exact
place_macro -macro_name [[dict get $tables 1] getName] -location [list [expr {$core_x1 - $table_width}] $y_table] \
    -orientation R0 -exact
foreach inst [concat [dict values $queues] [dict values $tables]] {
    $inst setPlacementStatus FIRM
}

# keep-outs
# rows within the halo of a macro are removed; the spine side gets the wider halo, and no row piece
# narrower than 14 um is left beside a macro
set halo_x [expr {21 * $site_width}]
set halo_y $row_height
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

# pins
proc spread {count from to} {
    set positions {}
    set step [expr {($to - $from) / double($count)}]
    for {set i 0} {$i < $count} {incr i} {
        lappend positions [expr {$from + ($i + 0.5) * $step}]
    }
    return $positions
}

proc place_edge {edge layer names positions} {
    foreach name $names position $positions {
        if {$edge in {north south}} {
            set position [snap $position 0.48]
        } else {
            set position [expr {[snap [expr {$position - 0.21}] 0.42] + 0.21}]
        }
        switch $edge {
            north { set location [list $position $::die_height] }
            south { set location [list $position 0] }
            west { set location [list 0 $position] }
            east { set location [list $::die_width $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
}

proc lane_ports {kind inputs} {
    set names {}
    foreach n $inputs {
        lappend names ${kind}_valid\[$n\] ${kind}_start\[$n\]
        for {set bit [expr {32 * $n}]} {$bit < 32 * $n + 32} {incr bit} {
            lappend names ${kind}_data\[$bit\]
        }
    }
    return $names
}

set x_mid [expr {$die_width / 2.0}]
set pin_gap 20.0
set west_half [list [expr {$core_x0 + $table_width + $pin_gap}] [expr {$x_mid - $pin_gap}]]
set east_half [list [expr {$x_mid + $pin_gap}] [expr {$core_x1 - $table_width - $pin_gap}]]
set ingress_west [lane_ports ingress {0 1 2 3}]
set ingress_east [lane_ports ingress {4 5 6 7}]
place_edge north Metal2 $ingress_west [spread [llength $ingress_west] {*}$west_half]
place_edge north Metal2 $ingress_east [spread [llength $ingress_east] {*}$east_half]

set egress_west [lane_ports egress {0 1 2 3}]
set egress_east [lane_ports egress {4 5 6 7}]
place_edge south Metal2 $egress_west [spread [llength $egress_west] [expr {$core_x0 + $pin_gap}] [expr {$x_mid - $pin_gap}]]
place_edge south Metal2 $egress_east [spread [llength $egress_east] [expr {$x_mid + $pin_gap}] [expr {$core_x1 - $pin_gap}]]

# clock and resets at the middle of the spine
place_edge north Metal2 {clk} [list $x_mid]
place_edge north Metal2 {rst_n scan_en} [list [expr {$x_mid - 4.8}] [expr {$x_mid + 4.8}]]

# bypass bus, bit 0 at the south end of the middle channel on both edges
set bypass_count [llength [get_ports bypass_in*]]
set bypass_pitch [expr {3 * [dict get $track_pitch Metal3]}]
set bypass_span [expr {$bypass_count * $bypass_pitch}]
if {$bypass_span > $middle_top - $middle_bottom} {
    error "the middle channel ([expr {$middle_top - $middle_bottom}] um) is too low for the bypass pins ($bypass_span um)"
}
set bypass_y0 [expr {($middle_bottom + $middle_top - $bypass_span) / 2.0}]
set bypass_in {}
set bypass_out {}
for {set bit 0} {$bit < $bypass_count} {incr bit} {
    lappend bypass_in bypass_in\[$bit\]
    lappend bypass_out bypass_out\[$bit\]
}
set bypass_y [spread $bypass_count $bypass_y0 [expr {$bypass_y0 + $bypass_span}]]
place_edge west Metal3 $bypass_in $bypass_y
place_edge east Metal3 $bypass_out $bypass_y

# axi4-lite beside the north band, below the east table, south to north by channel
set axi_names {}
foreach channel {aw w b ar r} {
    set ports [lmap port [get_ports s_axi_${channel}*] { get_full_name $port }]
    lappend axi_names {*}[lsort -dictionary $ports]
}
set axi_names [linsert $axi_names [expr {[llength $axi_names] / 2}] axi_clk axi_rst_n]
set axi_from [expr {$north_band_bottom + $pin_gap}]
set axi_to [expr {$y_table - $pin_gap}]
place_edge east Metal3 $axi_names [spread [llength $axi_names] $axi_from $axi_to]

# scan ports
# chain k runs through the k-th eighth of the core from west to east, in from the north edge and out at the south;
# the north pins sit between ingress pins and clear of the tables
set north_taken [lsort -real [concat \
    [spread [llength $ingress_west] {*}$west_half] [spread [llength $ingress_east] {*}$east_half] \
    [list $x_mid [expr {$x_mid - 4.8}] [expr {$x_mid + 4.8}]]]]
set south_taken [lsort -real [concat \
    [spread [llength $egress_west] [expr {$core_x0 + $pin_gap}] [expr {$x_mid - $pin_gap}]] \
    [spread [llength $egress_east] [expr {$x_mid + $pin_gap}] [expr {$core_x1 - $pin_gap}]]]]

proc free_spot {wanted taken} {
    set previous ""
    foreach position $taken {
        if {$wanted < $position} {
            if {$previous eq ""} {
                return [expr {min($wanted, $position - 5.0)}]
            }
            return [expr {($previous + $position) / 2.0}]
        }
        set previous $position
    }
    return [expr {max($wanted, $previous + 5.0)}]
}

set chains 8
set slice [expr {$core_width / $chains}]
for {set k 0} {$k < $chains} {incr k} {
    set x [expr {$core_x0 + ($k + 0.5) * $slice}]
    set north_x [expr {max([lindex $west_half 0], min([lindex $east_half 1], $x))}]
    place_edge north Metal2 [list scan_in\[$k\]] [list [free_spot $north_x $north_taken]]
    place_edge south Metal2 [list scan_out\[$k\]] [list [free_spot $x $south_taken]]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

# bypass pin order, a hand-off item
set stream [open $build_dir/bypass_pins.csv w]
puts $stream "port,edge,layer,x_um,y_um"
foreach name [concat $bypass_in $bypass_out] {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set edge [expr {[string match bypass_in* $name] ? "west" : "east"}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    puts $stream [format "%s,%s,%s,%.3f,%.3f" $name $edge $layer \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $stream

# scan flops
swap_scan_flops

# grid and rules
set_layer_rules
source $flow_dir/pdn.tcl
check_grid_clear_of_reserved_tracks
reserve_metal5_tracks

write_figures $build_dir/2_floorplan.json [dict create \
    die_width_um $die_width die_height_um $die_height \
    core_width_um $core_width core_height_um $core_height \
    cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
    utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] \
    north_band_bottom_um $north_band_bottom middle_bottom_um $middle_bottom middle_top_um $middle_top \
    south_band_top_um $y_d spine_west_um $spine_x0 spine_east_um $spine_x1]
save_stage 2_floorplan
