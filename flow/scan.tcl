proc net_of {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "" : $net}]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# output net of a pin, made if the pin drives nothing yet
proc driven_net {iterm name} {
    set net [net_of $iterm]
    if {$net eq ""} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# a net that is the source net itself or is driven from it through buffers alone
proc fed_by {net source} {
    while {$net ne "" && $net ne "NULL"} {
        if {$net eq $source} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# the bypass stages hold through shift by their own enable and stay out of the chains. Their reset
# pipeline stays out as well, so that it still follows rst_n when shift ends and no shifted-in
# value clears the held stages
proc held_in_scan {inst} {
    set name [$inst getName]
    return [expr {[string match u_bypass.* $name] || [string match u_reset_bypass.* $name]}]
}

# scan swap
# each flop becomes its scan twin with every pin on the same net; SCE goes to scan_en now, SCD at stitching
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]
    set swapped 0
    set held 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} {
            continue
        }
        if {[held_in_scan $inst]} {
            incr held
            continue
        }
        set name [$inst getName]
        set copy [odb::dbInst_create $block $twin ${name}__scan]
        $copy setOrient [$inst getOrient]
        foreach iterm [$inst getITerms] {
            set net [net_of $iterm]
            if {$net ne ""} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$copy findITerm SCE] connect $scan_enable
        odb::dbInst_destroy $inst
        $copy rename $name
        incr swapped
    }

    # clock gates hold their test enable on scan_en
    set rewired 0
    foreach inst [$block getInsts] {
        set sce [$inst findITerm SCE]
        if {$sce eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        if {![fed_by [net_of $sce] $scan_enable]} {
            $sce disconnect
            $sce connect $scan_enable
            incr rewired
        }
    }

    # scan_out is tied low in the netlist, from a tie cell or through a buffer; the stitching drives it
    foreach bterm [$block getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            continue
        }
        foreach iterm [[port_net [$bterm getName]] getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {$master in {sg13g2_tielo sg13g2_tiehi}} {
                $iterm disconnect
            } elseif {[string match sg13g2_buf_* $master] && [constant_net [[$driver findITerm A] getNet]]} {
                odb::dbInst_destroy $driver
            } else {
                error "[$bterm getName] is driven by [$driver getName], not by a constant"
            }
        }
    }

    set left {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master isSequential] && [$inst findITerm SCD] eq "NULL"
            && [$master getName] ne "sg13g2_slgcp_1" && ![held_in_scan $inst]} {
            lappend left "[$inst getName] ([$master getName])"
        }
    }
    puts "scan: $swapped flops swapped, $held bypass and bypass reset flops left out, $rewired clock gates moved to scan_en"
    if {[llength $left]} {
        error "registers without a scan twin: [join [lrange $left 0 9] {, }]"
    }
    return $swapped
}

# a net driven by a tie cell, through buffers or not
proc constant_net {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {$master in {sg13g2_tielo sg13g2_tiehi}} {
            return 1
        }
        if {![string match sg13g2_buf_* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock of each scan flop, by the clocks that reach its clock pin
proc flop_domains {} {
    set domains [dict create]
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        foreach cell [all_registers -cells -edge_triggered -clock $clock] {
            set inst [sta::sta_to_db_inst $cell]
            if {[$inst findITerm SCD] eq "NULL"} {
                continue
            }
            if {[dict exists $domains $inst] && [dict get $domains $inst] ne $clock} {
                error "scan flop [$inst getName] is clocked by [dict get $domains $inst] and $clock"
            }
            dict set domains $inst $clock
        }
    }
    return $domains
}

# registers of other clocks that reach a flop's data input through logic alone
proc foreign_sources {flop domains} {
    set seen [dict create]
    set queue [list [[$flop findITerm D] getNet]]
    set foreign {}
    while {[llength $queue] && [dict size $seen] < 20000} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[dict exists $domains $driver]} {
                if {[dict get $domains $driver] ne [dict get $domains $flop]} {
                    lappend foreign [$driver getName]
                }
                continue
            }
            if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    return $foreign
}

# north to south in bands, turning at each band's end
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [center_of $inst] x y
        set row [expr {-int(floor($y / $band))}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc place_near {inst anchor} {
    lassign [center_of $anchor] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc lockup_latch {name data_net clock_net anchor} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    place_near $latch $anchor
    place_near $tie $anchor
    [$latch findITerm D] connect $data_net
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm RESET_B] connect [driven_net [$tie findITerm L_HI] ${name}_reset_b]
    return [driven_net [$latch findITerm Q] ${name}_q]
}

# scan stitching
# chain k takes the k-th slice of the flops sorted from west to east, and runs north to south through it;
# where a slice holds flops of two clocks each clock's part is stitched whole, the northern part first,
# with a lockup latch on the clock of the last flop before the change
proc stitch_scan_chains {chains report} {
    set block [ord::get_db_block]
    set domains [flop_domains]
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [[$inst getMaster] isSequential]} {
            if {![dict exists $domains $inst]} {
                error "scan flop [$inst getName] has no clock"
            }
            lappend flops [list [lindex [center_of $inst] 0] $inst]
        }
    }
    set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
    set total [llength $flops]
    set stream [open $report w]
    puts $stream "chain\tposition\tinstance\tkind\tclock"
    set first 0
    for {set k 0} {$k < $chains} {incr k} {
        set size [expr {$total / $chains + ($k < $total % $chains)}]
        set slice [lrange $flops $first [expr {$first + $size - 1}]]
        incr first $size

        set parts [dict create]
        foreach inst $slice {
            dict lappend parts [dict get $domains $inst] $inst
        }
        if {[dict size $parts] > 2} {
            error "chain $k would change clock [expr {[dict size $parts] - 1}] times"
        }
        set ordered {}
        dict for {clock members} $parts {
            set sum 0
            foreach inst $members {
                incr sum [lindex [center_of $inst] 1]
            }
            lappend ordered [list [expr {-$sum / [llength $members]}] [serpentine $members [dbu 30]]]
        }
        set order {}
        foreach part [lsort -integer -index 0 $ordered] {
            lappend order {*}[lindex $part 1]
        }

        # the chain must not end on a register that takes data from another clock
        set last [expr {[llength $order] - 1}]
        for {set i $last} {$i >= 0} {incr i -1} {
            set candidate [lindex $order $i]
            if {[dict get $domains $candidate] ne [dict get $domains [lindex $order $last]]} {
                break
            }
            if {![llength [foreign_sources $candidate $domains]]} {
                set order [lreplace $order $i $i]
                lappend order $candidate
                break
            }
        }
        if {[llength [foreign_sources [lindex $order end] $domains]]} {
            error "chain $k has no end that is clear of other clocks"
        }

        set data_net [port_net scan_in\[$k\]]
        set previous ""
        set position 0
        foreach inst $order {
            set clock [dict get $domains $inst]
            if {$previous ne "" && $clock ne [dict get $domains $previous]} {
                set clock_net [[$previous findITerm CLK] getNet]
                set data_net [lockup_latch scan_lockup_$k $data_net $clock_net $previous]
                puts $stream "$k\t$position\tscan_lockup_$k\tlockup\t[dict get $domains $previous]"
                incr position
            }
            set scd [$inst findITerm SCD]
            if {[net_of $scd] ne ""} {
                $scd disconnect
            }
            $scd connect $data_net
            set data_net [driven_net [$inst findITerm Q] scan_chain_${k}_$position]
            puts $stream "$k\t$position\t[$inst getName]\tflop\t$clock"
            set previous $inst
            incr position
        }

        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_out_buffer_$k]
        place_near $buffer $previous
        [$buffer findITerm A] connect $data_net
        [$buffer findITerm X] connect [port_net scan_out\[$k\]]
    }
    close $stream
    puts "scan: $total flops in $chains chains of [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}]"
}
