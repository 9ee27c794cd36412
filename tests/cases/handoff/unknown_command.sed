# check: sdc
# expect: invalid command name "set_sense"
# a command that the constraint writer does not know
$a\set_sense -type clock -positive [get_ports clk]
