# ---------------------------------------------------------------------------
# appleby_maps_shift.sdc : scan shift and capture mode constraints
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================
# ts_clk is not toggled in test. The test clock mux clocks the timestamp
# domain from core_clk, so every chain shifts on one clock.
create_clock -name core_clk -period 50.0 [get_ports core_clk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ===========================================================================
# Mode
# ===========================================================================
# Test mode: the clock mux selects core_clk and both reset synchronisers are
# bypassed.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive through shift and capture.
set_case_analysis 1 [get_ports {core_rst_n ts_rst_n}]

# scan_en has no constant here. In capture (scan_en 0) the timestamp domain
# runs on core_clk and feeds core flops on the same edge, so shift and
# capture paths are both timed for setup and hold on core_clk.

# ===========================================================================
# Drivers and loads
# ===========================================================================
# The clock ports are set last, since ts_clk is no clock in shift mode.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2    [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 [get_ports {core_clk ts_clk}]
set_load         0.020                               [all_outputs]

# ===========================================================================
# Derates
# ===========================================================================
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ===========================================================================
# Transition
# ===========================================================================
# Held to the same design limit as in functional mode (see there).
set_max_transition 0.75 [current_design]

# ===========================================================================
# core_clk interfaces
# ===========================================================================
# Every functional port keeps its budget, given against core_clk, the
# timestamp bus included.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]

# Request stream and map_ready
set_input_delay  {*}$core_clock -max 5.6  [get_ports {req_valid req_data[*] map_ready}]
set_input_delay  {*}$core_clock -min 0.0  [get_ports {req_valid req_data[*] map_ready}]

# MAP stream and request ready
set_output_delay {*}$core_clock -max 5.0  [get_ports {map_valid map_data[*] map_kind[*] map_last req_ready}]
set_output_delay {*}$core_clock -min 0.0  [get_ports {map_valid map_data[*] map_kind[*] map_last req_ready}]

# Timestamp bus
set_input_delay  {*}$core_clock -max 40.0 [get_ports {ts_time[*] ts_build}]
set_input_delay  {*}$core_clock -min 0.0  [get_ports {ts_time[*] ts_build}]

# Scan ports
set_input_delay  {*}$core_clock -max 5.6  [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$core_clock -min 0.0  [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core_clock -max 5.0  [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0  [get_ports {scan_out[*]}]
