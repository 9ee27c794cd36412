# expect: um right
# a scan flop moved up against the next cell of its row
source flow/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach name $macros {
    read_lef [macro_view $name lef]
}
read_db $::env(RULE_SOURCE)
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box yMin] == [$box yMin] && [$other_box xMin] >= [$box xMax]
            && [$other_box xMin] - [$box xMax] < [dbu 5.0] && ![string match sg13g2_fill_* [[$other getMaster] getName]]
            && ![string match sg13g2_decap_* [[$other getMaster] getName]]} {
            set moved $inst
            set target [expr {[$other_box xMin] - [$box dx]}]
            break
        }
    }
    if {$moved ne ""} {
        break
    }
}
if {$moved eq ""} {
    error "no scan flop with a near neighbour"
}
$moved setPlacementStatus PLACED
$moved setLocation [expr {[lindex [$moved getLocation] 0] + $target - [[$moved getBBox] xMin]}] [[$moved getBBox] yMin]
puts "moved [$moved getName] against its neighbour"
write_db $::env(RULE_LAYOUT)
