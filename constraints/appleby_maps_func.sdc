# ---------------------------------------------------------------------------
# appleby_maps_func.sdc : functional mode constraints
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================
create_clock -name core_clk -period 12.5     [get_ports core_clk]
create_clock -name ts_clk   -period 97.65625 [get_ports ts_clk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ===========================================================================
# Mode
# ===========================================================================
# Functional mode: the test clock mux passes ts_clk, the reset synchronisers
# are in use and no flop shifts.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is held low outside test.
set_case_analysis 0 [get_ports scan_en]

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
# The SRAM view asks for 0.04 ns at its address and mask pins, which
# no drive-8 cell meets. The flow reads a copy of the view without it, those
# pins are driven from beside them and held to this design limit instead.
set_max_transition 0.75 [current_design]

# ===========================================================================
# core_clk interfaces
# ===========================================================================
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set ts_clock   [at_mean_arrival ts_clk]

# Request stream, and map_ready, which is not registered at its pin
set_input_delay  {*}$core_clock -max 5.6 [get_ports {req_valid req_data[*] map_ready}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {req_valid req_data[*] map_ready}]

# MAP stream and request ready
set_output_delay {*}$core_clock -max 5.0 [get_ports {map_valid map_data[*] map_kind[*] map_last req_ready}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {map_valid map_data[*] map_kind[*] map_last req_ready}]

# Scan ports keep the stream budgets, so that no port is left untimed.
set_input_delay  {*}$core_clock -max 5.6 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# ===========================================================================
# ts_clk interfaces
# ===========================================================================
set_input_delay  {*}$ts_clock -max 40.0 [get_ports {ts_time[*] ts_build}]
set_input_delay  {*}$ts_clock -min 0.0  [get_ports {ts_time[*] ts_build}]

# ===========================================================================
# Resets
# ===========================================================================
# Both resets are asynchronous at the pins and released through two-stage
# synchronisers in their own domains. Each is launched on its own clock so
# that the synchroniser inputs are constrained, and the bound replaces the
# setup check: a reset edge must reach its synchroniser and the flops'
# clear pins within one core_clk period. Hold is not checked, since the
# assertion is asynchronous. The bound counts from the clock edge itself,
# not from the tree's mean arrival, which it would otherwise be charged
# in full (11.9 ns in run r08).
set_input_delay  -clock core_clk 0.0       [get_ports core_rst_n]
set_input_delay  -clock ts_clk   0.0       [get_ports ts_rst_n]
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {core_rst_n ts_rst_n}]
set_false_path -hold                     -from [get_ports {core_rst_n ts_rst_n}]

# ===========================================================================
# Clock crossings
# ===========================================================================
# The timestamp word and its toggle cross from ts_clk to core_clk. The core
# samples the word at least two core_clk edges after the toggle's first
# synchroniser stage, and the word holds for a whole ts_clk period, so one
# core_clk period bounds every path of the crossing. Hold does not apply
# between the asynchronous clocks.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks core_clk]
set_false_path -hold                     -from [get_clocks ts_clk] -to [get_clocks core_clk]

# No functional path runs from core_clk into the timestamp domain. The scan
# hops into its flops do, since the scan flops' Liberty times their scan
# data inputs whatever scan_en holds, and they get the same bound.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ts_clk]
set_false_path -hold                     -from [get_clocks core_clk] -to [get_clocks ts_clk]
