source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/rules.tcl
source $flow_dir/scan.tcl
source $flow_dir/clocks.tcl

load_stage 3_place
set block [ord::get_db_block]
set started [clock seconds]
apply_padding

# SRAM clock pins
# the SRAM inputs need up to 1.05 ns of hold at the slow corner, longer than a register's clock to output,
# so each SRAM is clocked about 0.8 ns ahead of the registers that feed it. The tree builder ignores a latency
# set on a pin, so the clock pins come off the net now and get branches of their own once the tree stands
set sram_lead 0.8
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm A_CLK] disconnect
        lappend srams $inst
    }
}

# tree root
# the core tree starts from one buffer at the middle of the spine, so that its branches to the four
# SRAM rows and the bands are alike; the builder keeps it and builds below it
set regions [plan_regions]
lassign [dict get $regions spine_north] spine_x0 - spine_x1 spine_top
lassign [dict get $regions spine_south] - spine_bottom
set root_x [um [expr {($spine_x0 + $spine_x1) / 2}]]
set root_y [um [expr {($spine_bottom + $spine_top) / 2}]]
set root [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets clk] -location [list $root_x $root_y] \
    -buffer_name clock_root -net_name clock_root]
set_dont_touch $root
detailed_placement

# tree
# the library's fanout limit of 8 binds the leaves as well. The upper levels get no wider rule: with one,
# 25 trunks found no room on Metal4 and Metal5 beside the reserved tracks and ran on Metal3
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -apply_ndr none
set tree_built [clock seconds]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# SRAM branches
# the tree has its latency in the levels near the registers, so no tap near an SRAM comes early enough.
# Each SRAM therefore gets a branch of its own, from the root at the middle of the spine or from the clock's
# entry buffer at the north edge, whichever reaches it sooner: repeaters every 800 um along the spine or
# the edge and then along the SRAM's pin edge, and delay buffers at the clock pin until the lead is within
# 50 ps of its aim
set root_inst [sta::sta_to_db_inst $root]
set root_net [[$root_inst getFirstOutput] getNet]
set entry_net [[$root_inst findITerm A] getNet]
set entry_inst ""
foreach iterm [$entry_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set entry_inst [$iterm getInst]
    }
}
if {$entry_inst eq ""} {
    error "the root buffer is fed straight from the clock port"
}
set repeater_step [dbu 800]

proc branch_buffer {master name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

# each branch starts at a buffer for its side beside the root or the entry buffer, which keeps both
# nets within the fanout limit
lassign [center_of $root_inst] root_x root_y
lassign [center_of $entry_inst] entry_x entry_y
set starts [list \
    [list entry $entry_net [arrival [$entry_inst getName]/X slow] $entry_x $entry_y] \
    [list root $root_net [arrival [$root_inst getName]/X slow] $root_x $root_y]]
set splitters [dict create]

set sram_feeders [dict create]
set sram_ends [dict create]
set index 0
foreach inst $srams {
    set feeders [feeding_registers $inst]
    if {![llength $feeders]} {
        error "no register feeds [$inst getName]"
    }
    dict set sram_feeders $inst $feeders
    set clock_pin [$inst findITerm A_CLK]
    set box [$clock_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$x < $root_x ? "west" : "east"}]

    # a branch costs about 0.4 ns a millimetre at the slow corner
    set best_cost 1e9
    foreach start $starts {
        lassign $start start_name start_net start_arrival start_x start_y
        set cost [expr {$start_arrival + 0.4e-3 * [um [expr {abs($x - $start_x) + abs($y - $start_y)}]]}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $start
        }
    }
    lassign $best start_name start_net - from_x from_y
    if {![dict exists $splitters $start_name,$side]} {
        dict set splitters $start_name,$side \
            [branch_buffer sg13g2_buf_16 sram_clock_${start_name}_$side $from_x $from_y $start_net]
    }
    set net [dict get $splitters $start_name,$side]
    set rise [expr {abs($y - $from_y)}]
    set length [expr {$rise + abs($x - $from_x)}]
    set count [expr {max(1, int(ceil(double($length) / $repeater_step)))}]
    for {set k 1} {$k <= $count} {incr k} {
        set along [expr {$length * $k / $count}]
        if {$along <= $rise} {
            set point [list $from_x [expr {$from_y + ($y > $from_y ? $along : -$along)}]]
        } else {
            set point [list [expr {$from_x + ($x > $from_x ? 1 : -1) * ($along - $rise)}] $y]
        }
        set net [branch_buffer sg13g2_buf_16 sram_clock_${index}_$k {*}$point $net]
    }
    $clock_pin connect $net
    dict set sram_ends $inst [list $net $x $y]
    incr index
}
detailed_placement
estimate_parasitics -placement

set padding 0
for {set round 0} {$round < 10} {incr round} {
    set added 0
    dict for {inst end} $sram_ends {
        lassign $end net x y
        if {[sram_lead $inst [dict get $sram_feeders $inst] slow] <= $sram_lead + 0.05} {
            continue
        }
        set clock_pin [$inst findITerm A_CLK]
        $clock_pin disconnect
        set net [branch_buffer sg13g2_buf_2 sram_clock_delay_$padding $x $y $net]
        $clock_pin connect $net
        dict set sram_ends $inst [list $net $x $y]
        incr padding
        incr added
    }
    if {!$added} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
# delay buffers can only lengthen a branch, so a short lead stays. Down to 0.55 ns it is accepted: the worst
# SRAM input needs 1.05 ns of hold against 0.42 ns of clock to output, and hold repair adds the last 0.08 ns
set lead_floor 0.55
set missed {}
dict for {inst end} $sram_ends {
    set lead [sram_lead $inst [dict get $sram_feeders $inst] slow]
    puts [format "cts: %s is clocked %.3f ns ahead of its registers" [$inst getName] $lead]
    if {$lead < $lead_floor || $lead > $sram_lead + 0.1} {
        lappend missed "[$inst getName] ([format %.3f $lead] ns)"
    }
}
if {[llength $missed]} {
    error "SRAMs clocked outside $lead_floor to [expr {$sram_lead + 0.1}] ns ahead: [join $missed {, }]"
}
foreach inst [$block getInsts] {
    if {[string match sram_clock_* [$inst getName]]} {
        set_dont_touch [sta::db_inst_to_sta $inst]
    }
}

# axi tree
# the AXI tree is built alone and comes out far earlier than the core tree; buffers at its root delay it
# until the registers on both sides of the crossing see the clock edge together
proc crossing_registers {from to} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -scenes slow \
        -group_path_count 100000 -endpoint_path_count 1]
    set launch {}
    set capture {}
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set launch_clock [file dirname $start]/CLK
        set capture_clock [file dirname $end]/CLK
        if {![llength [get_pins -quiet $launch_clock]] || ![llength [get_pins -quiet $capture_clock]]} {
            continue
        }
        dict set launch $launch_clock 1
        dict set capture $capture_clock 1
    }
    return [list [dict keys $launch] [dict keys $capture]]
}

lassign [crossing_registers axi_clk clk] axi_launch core_capture
lassign [crossing_registers clk axi_clk] core_launch axi_capture
set axi_pins [lsort -unique [concat $axi_launch $axi_capture]]
set core_pins [lsort -unique [concat $core_launch $core_capture]]
if {![llength $axi_pins] || ![llength $core_pins]} {
    error "no register paths between clk and axi_clk"
}
set axi_delays 0
set axi_root_net [[$block findBTerm axi_clk] getNet]
while {[set gap [expr {[mean_arrival $core_pins slow] - [mean_arrival $axi_pins slow]}]] > 0.06} {
    if {$axi_delays >= 12} {
        error "the AXI tree is still [format %.3f $gap] ns early after $axi_delays delay buffers"
    }
    set cell [expr {$gap > 0.3 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
    set first [lindex [lmap iterm [$axi_root_net getITerms] { $iterm getInst }] 0]
    lassign [center_of $first] x y
    set delay [insert_buffer -buffer_cell $cell -net [get_nets [$axi_root_net getName]] \
        -location [list [um $x] [um $y]] -buffer_name axi_clock_delay -net_name axi_clock_delay]
    set_dont_touch $delay
    detailed_placement
    estimate_parasitics -placement
    incr axi_delays
}
puts "cts: $axi_delays delay buffers at the AXI root, [format %.3f $gap] ns left between the crossing registers"

# clock trunks
# a net that drives clock buffers or gates and registers as well would count as a leaf and take any layer,
# so its registers move behind a buffer of their own and the net keeps to the trunk layers
set split 0
foreach net [clock_nets] {
    set tree_loads 0
    set register_pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[clock_tree_cell [$iterm getInst]]} {
            incr tree_loads
        } else {
            lappend register_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {$tree_loads && [llength $register_pins]} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $register_pins \
            -buffer_name trunk_split_$split -net_name trunk_split_$split
        incr split
    }
}
foreach net [clock_nets] {
    $net setSigType CLOCK
}
puts "cts: $split trunk nets with register loads split"
detailed_placement

# timing repair
# port budgets count from the mean clock arrival, so the constraints are read again on the finished tree
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_connect

# scan enable tree
# scan_en reaches every scan flop and clock gate through a tree of buffers, inverters and hold delays
# that the repairs built
proc buffer_tree {net} {
    set buffers 0
    set depth 0
    set widest 0
    set level [list $net]
    while {[llength $level]} {
        incr depth
        set next {}
        foreach current $level {
            set loads 0
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr loads
                set master [[[$iterm getInst] getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master]} {
                    incr buffers
                    lappend next [[[$iterm getInst] getFirstOutput] getNet]
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        set level $next
    }
    return [list $buffers $depth $widest]
}
lassign [buffer_tree [[$block findBTerm scan_en] getNet]] scan_buffers scan_depth scan_fanout
if {$scan_fanout > 8} {
    error "scan_en: a net of its tree drives $scan_fanout pins"
}

# figures
estimate_parasitics -placement
set skew_report $build_dir/4_cts.skew
file delete $skew_report
foreach scene {slow fast} {
    report_clock_skew -scenes $scene >> $skew_report
    report_clock_latency -scenes $scene >> $skew_report
}
report_checks -path_delay max -scenes slow -group_path_count 5 > $build_dir/4_cts.timing
report_checks -path_delay min -scenes fast -group_path_count 5 >> $build_dir/4_cts.timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/4_cts.electrical

lassign [setup_slack slow] wns tns
set figures [dict create wns_slow_ns $wns tns_slow_ns $tns]
foreach scene {slow fast} {
    dict set figures hold_${scene}_ns [ns [sta::worst_slack_scene [sta::find_scene $scene] min]]
}
foreach clock {clk axi_clk} {
    foreach scene {slow fast} {
        dict set figures latency_${clock}_${scene}_ns [format %.3f [mean_clock_arrival $clock $scene]]
    }
}
foreach scene {slow fast} {
    dict set figures crossing_gap_${scene}_ns \
        [format %.3f [expr {[mean_arrival $core_pins $scene] - [mean_arrival $axi_pins $scene]}]]
}
dict set figures axi_delay_buffers $axi_delays
dict set figures trunk_splits $split

set figures [dict merge $figures [sram_record $build_dir/4_cts.sram]]
dict set figures utilization_pct [format %.2f [utilization]]
dict set figures scan_en_buffers $scan_buffers
dict set figures scan_en_levels $scan_depth
dict set figures tree_s [expr {$tree_built - $started}]
dict set figures stage_s [expr {[clock seconds] - $started}]
write_figures $build_dir/4_cts.json $figures
dict for {key value} $figures {
    puts [format "%-24s %s" $key $value]
}

save_stage 4_cts
