# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The same file serves before and after the tree: once it is built, clocks are propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN SHIFT
# Shift mode holds scan_en high, so every scan flop takes its scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports -filter "direction == output" axi_*]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set shift_period 10000
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# ports on core_clk: candidate, window, AXI and scan chains 0 to 15
set core_inputs [get_ports {cand_valid cand_data[*] win_ready axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {cand_ready win_valid win_data[*] win_tag[*] axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_rready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max [expr {0.45 * $shift_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $shift_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ports on reg_clk: register port and scan chain 16
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[16]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[16]}]
set_input_delay {*}$reg_outside -max [expr {0.45 * $shift_period}] $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max [expr {0.45 * $shift_period}] $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# CLOCK CROSSINGS
# Chains never cross between the clocks, but the functional crossings stay in the netlist. They are bounded
# by one period here as in the functional mode, since the clocks stay asynchronous while shifting.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# RESETS
# Arrivals pass through the synchronizers' asynchronous set and clear, so that the paths from the reset pins
# to the ports behind the synchronizers are timed.
set ::sta_preset_clear_arcs_enabled 1

# Both resets assert asynchronously at their synchronizers, which release synchronously. One period bounds
# the assertion from each pin to every synchronizer and to the logic behind the synchronizer's clear arc.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# The release is synchronized, so hold against either clock has no meaning.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
