source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/rules.tcl

set step $::env(HANDOFF_STEP)
set handoff_dir $::env(HANDOFF_DIR)
set layout $::env(HANDOFF_STEM)

# corner: cell view, sram view
set handoff_corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

read_lef $tech_lef
read_lef $cell_lef
foreach name $macros {
    read_lef [macro_view $name lef]
}

# abstract
# a scratch session: the reserved-track blockages go, and the database is not written back
if {$step eq "abstract"} {
    read_db $layout.odb
    set block [ord::get_db_block]

    # cells behind each port, for the antenna values of the abstract
    set stream [open $handoff_dir/port_cells.tsv w]
    puts $stream "port\tdirection\tnet\tinstance\tmaster\tpin\tpin_direction"
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$bterm getNet]
        set port [list [$bterm getName] [$bterm getIoType]]
        if {$net eq "NULL"} {
            puts $stream [join [concat $port - - - - -] \t]
            continue
        }
        set iterms [$net getITerms]
        if {![llength $iterms]} {
            puts $stream [join [concat $port [list [$net getName]] - - - -] \t]
        }
        foreach iterm $iterms {
            set inst [$iterm getInst]
            puts $stream [join [concat $port [list [$net getName] [$inst getName] [[$inst getMaster] getName] \
                [[$iterm getMTerm] getName] [$iterm getIoType]]] \t]
        }
    }
    close $stream

    release_reserved_tracks

    # lower layers closed
    # metal1 to metal4 are the block's own: one blockage each, clear of the pins at the edge, keeps the
    # abstract small, while metal5 and topmetal1 keep their exact shapes and the reserved tracks stay open
    set die [$block getDieArea]
    set edge [dbu 1.0]
    foreach name {Metal1 Metal2 Metal3 Metal4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
            [expr {[$die xMin] + $edge}] [expr {[$die yMin] + $edge}] [expr {[$die xMax] - $edge}] [expr {[$die yMax] - $edge}]
    }
    write_abstract_lef -bloat_factor 0 $handoff_dir/abstract.lef
    exit
}

if {$step ne "timing"} {
    error "unknown hand-off step $step"
}
set corner $::env(HANDOFF_CORNER)
lassign [dict get $handoff_corners $corner] cell_lib macro_corner
read_liberty $platform_dir/lib/$cell_lib.lib
foreach name $macros {
    read_liberty [macro_view ${name}_$macro_corner lib]
}
read_db $layout.odb

# timing view of one corner and mode
# one corner a session, or the fast view gets the slow clock-to-output
set mode $::env(HANDOFF_MODE)
read_spef $handoff_dir/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $handoff_dir/$design.$mode.views.sdc
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_${mode}_$corner $handoff_dir/${design}_${mode}_$corner.lib
