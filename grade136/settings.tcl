# settings of the 136.08 MHz grade's layout stages, applied after every reading of the constraints
#
# scan_en
# The release flow frees scan_en and times it at 4.3 ns against clk, so that the shift paths get hold repair.
# At 7.349 ns that is a path of about -0.69 ns that sign-off never times: scan_en is held at 0 in the
# functional mode and at 1 in the scan mode. By the scan plan, scan_en changes only between shift and capture,
# on the tester's 50 ns cycle, 4.3 ns of it outside the block; the grade's stages bound scan_en by that cycle,
# so that placement and repair are not steered by it. Its hold check stays as the release flow sets it.
set ::grade_scan_cycle_ns 50.0

# wires
# sign-off extracts once with the platform's rules and scales the capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one, resistance unchanged. The estimates before routing take the platform's layer and wire
# values with the same scale at each corner
set ::grade_capacitance_scale {slow 1.12 fast 0.88}

# the platform's estimate values, as written in its setRC.tcl: a list of {kind name resistance capacitance}
proc grade_platform_rc {} {
    set values {}
    set stream [open $::platform_dir/setRC.tcl]
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> name r c]} {
            lappend values [list layer $name $r $c]
        } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $line -> name r]} {
            lappend values [list via $name $r ""]
        } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $line -> name r c]} {
            lappend values [list wire $name $r $c]
        } else {
            error "grade settings: $::platform_dir/setRC.tcl: a line that is not read: $line"
        }
    }
    close $stream
    if {![llength $values]} {
        error "grade settings: no values in $::platform_dir/setRC.tcl"
    }
    return $values
}

proc grade_settings {} {
    set_max_delay $::grade_scan_cycle_ns -from [get_ports scan_en]

    foreach {corner scale} $::grade_capacitance_scale {
        foreach value [grade_platform_rc] {
            lassign $value kind name r c
            switch $kind {
                layer { set_layer_rc -layer $name -corner $corner -resistance $r -capacitance [expr {$c * $scale}] }
                via { set_layer_rc -via $name -corner $corner -resistance $r }
                wire { set_wire_rc -$name -corner $corner -resistance $r -capacitance [expr {$c * $scale}] }
            }
        }
    }
}
