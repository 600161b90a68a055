# clocks
create_clock -name clk -period 12.578 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have a typical view only, so their delays take twice the derate
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# The run-time SRAM Liberty drops the kit's 0.04 ns limit on addr0, addr1 and wmask0, which no
# cell can drive. Every pin is held to 1.5 ns, the cell library's own default, and the SRAM pins
# also keep their library's 0.5 ns default. The SRAM tables are flat in input slew.
set_max_transition 1.5 [current_design]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# clk: hit streams and track word
set_input_delay {*}$core_clock -max 5.0 [get_ports {hit*_valid hit*_data*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {hit*_valid hit*_data*}]
set_output_delay {*}$core_clock -max 6.3 [get_ports {track_valid track_word*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {track_valid track_word*}]

# reg_clk: register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_clock -max 20.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 20.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# crossings between clk and reg_clk
# the clocks are asynchronous: request and acknowledge pass two-flop synchronizers, and the
# handshake holds address and data stable while they are sampled, so each crossing is bounded to
# one clk period and has no hold check
set_max_delay -ignore_clock_latency 12.578 -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 12.578 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# resets
# both resets are asynchronous and released through reset synchronizers, so the raw port is
# bounded to one clk period and has no hold check
set_max_delay -ignore_clock_latency 12.578 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# test ports
# In functional operation test_mode and scan_en are held low, and sign-off reads this mode so. The
# flow leaves them free, so that it times and repairs the shift paths here as well, bounded to one
# clk period without a hold check (the shift mode times them against its clocks).
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set_max_delay -ignore_clock_latency 12.578 -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
} else {
  set_max_delay -ignore_clock_latency 12.578 -from [get_ports {test_mode scan_en scan_in*}]
  set_false_path -hold -from [get_ports {test_mode scan_en scan_in*}]
}

# scan_out carries only the chains' last flip-flops, which the shift mode times
set_max_delay -ignore_clock_latency 12.578 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
