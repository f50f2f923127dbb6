# Functional mode

# Clocks
create_clock -name core_clk -period 909 [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_pclk]

# Test logic is off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port load and drive
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Clock uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock gates before the tree
# The tree clocks each clock gate ahead of the registers behind it, by the gate's own delay and
# the net to its registers, 71 ps or more for nine gates in ten in run 12. The placement stages
# set clock_tree_built to 0, and then the gates' clock pins take a lead of 70 ps as a negative
# latency, so that repair gives their enables that budget. An ideal latency on a gate's clock
# pin passes on to the registers behind it, so every register clock pin is held at 0 first.
# A latency on a pin also replaces its propagated arrival, so a session that leaves the
# variable unset gets neither.
if {[info exists ::clock_tree_built] && !$::clock_tree_built} {
  set_clock_latency 0 [all_registers -clock_pins]
  set_clock_latency -70 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
}

# On-chip variation on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs and their setup and hold checks are
# derated by 10% at every corner. A cell delay derate leaves the checks as they are.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]

# The APB handshake crosses through two-flop synchronizers, and its request and read data stay
# stable until the synchronized toggle has arrived. One core period bounds the skew between them.
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]

# The two clocks are asynchronous, so hold has no meaning across them.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Miss port
set miss_inputs [get_ports {miss_tvalid miss_tdata[*] miss_tkeep[*] miss_tlast miss_tuser[*]}]
set_input_delay {*}$core_outside -max 365 $miss_inputs
set_input_delay {*}$core_outside -min 0 $miss_inputs
set_output_delay {*}$core_outside -max 365 [get_ports miss_tready]
set_output_delay {*}$core_outside -min 0 [get_ports miss_tready]

# Replay port
set replay_outputs [get_ports {replay_tvalid replay_tdata[*] replay_tkeep[*] replay_tlast replay_tuser[*]}]
set_input_delay {*}$core_outside -max 590 [get_ports replay_tready]
set_input_delay {*}$core_outside -min 0 [get_ports replay_tready]
set_output_delay {*}$core_outside -max 590 $replay_outputs
set_output_delay {*}$core_outside -min 0 $replay_outputs

# Upcall port
set upcall_outputs [get_ports {upcall_tvalid upcall_tdata[*] upcall_tkeep[*] upcall_tlast upcall_tuser*}]
set_input_delay {*}$core_outside -max 500 [get_ports upcall_tready]
set_input_delay {*}$core_outside -min 0 [get_ports upcall_tready]
set_output_delay {*}$core_outside -max 500 $upcall_outputs
set_output_delay {*}$core_outside -min 0 $upcall_outputs

# Install port
set install_inputs [get_ports {install_valid install_key[*] install_action[*]}]
set_input_delay {*}$core_outside -max 455 $install_inputs
set_input_delay {*}$core_outside -min 0 $install_inputs
set_output_delay {*}$core_outside -max 455 [get_ports install_ready]
set_output_delay {*}$core_outside -min 0 [get_ports install_ready]

# Drained port
set drained_outputs [get_ports {drained_valid drained_key[*] drained_action[*] drained_count[*]}]
set_input_delay {*}$core_outside -max 455 [get_ports drained_ready]
set_input_delay {*}$core_outside -min 0 [get_ports drained_ready]
set_output_delay {*}$core_outside -max 455 $drained_outputs
set_output_delay {*}$core_outside -min 0 $drained_outputs

# Scan ports of the core chains, at half the period
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 454.5 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 454.5 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# APB port
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports of the APB chain, at half the period
set_input_delay {*}$apb_outside -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# Resets, at half the period of their own clock
set_input_delay {*}$core_outside -max 454.5 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max 2500 [get_ports apb_presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_presetn]

# The resets are asynchronous and enter through their own two-flop synchronizers, so hold has
# no meaning there. Their input delays count from the mean register arrival, which the latency
# option does not remove, so the bound on the path to the first stage is two periods of the
# synchronizer's clock: the tree's latency and one period.
set_max_delay 1818 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
