# clocks, scan shift at 20 MHz
create_clock -name clk -period 50 [get_ports clk]
create_clock -name axi_clk -period 50 [get_ports axi_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# skew between the clock ports
# the chip may deliver axi_clk up to 0.30 ns before or after clk, which the trees inside the block
# cannot see, so paths between the two clocks carry it on top of the uncertainty above
set_clock_uncertainty -from clk -to axi_clk -setup 0.56
set_clock_uncertainty -from clk -to axi_clk -hold 0.35
set_clock_uncertainty -from axi_clk -to clk -setup 0.56
set_clock_uncertainty -from axi_clk -to clk -hold 0.35

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# mode
# the tester holds scan_en high for the whole shift, so every register takes its scan input and every
# clock gate stays open through its test enable
set_case_analysis 1 [get_ports scan_en]

# neighbours
# the neighbouring blocks, and the chip's clock tree at the clock ports, drive through an sg13g2_buf_4.
# each output carries the input of an sg13g2_buf_4 and about 100 um of wire, 0.02 pF in all
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets as in functional mode, since the delays outside do not change with the clock
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# ingress and egress
set_input_delay {*}$core_edge -max 3.4 [get_ports {ingress_valid ingress_start ingress_data}]
set_input_delay {*}$core_edge -min 0 [get_ports {ingress_valid ingress_start ingress_data}]
set_output_delay {*}$core_edge -max 3.9 [get_ports {egress_valid egress_start egress_data}]
set_output_delay {*}$core_edge -min 0 [get_ports {egress_valid egress_start egress_data}]

# bypass bus
set_input_delay {*}$core_edge -max 4.3 [get_ports bypass_in]
set_input_delay {*}$core_edge -min 0 [get_ports bypass_in]
set_output_delay {*}$core_edge -max 4.3 [get_ports bypass_out]
set_output_delay {*}$core_edge -min 0 [get_ports bypass_out]

# axi4-lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_edge -max 7.7 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 7.7 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# resets
# both resets come from the chip's reset registers and are registered right behind the pin; 4.3 ns is the chip's
# figure for the wire and buffers outside, the same as at 116.64 MHz. axi_rst_n is sampled on clk as well, which
# allows it one core period after the axi_clk edge
set_input_delay {*}$core_edge -max 4.3 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$axi_edge -max 4.3 [get_ports axi_rst_n]
set_input_delay {*}$axi_edge -min 0 [get_ports axi_rst_n]

# scan ports
set_input_delay {*}$core_edge -max 4.3 [get_ports scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in]
set_output_delay {*}$core_edge -max 4.3 [get_ports scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out]
