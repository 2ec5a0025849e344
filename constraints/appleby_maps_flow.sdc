# ---------------------------------------------------------------------------
# appleby_maps_flow.sdc : constraints for the implementation flow
# ---------------------------------------------------------------------------

# One file serves every stage of the flow. It is the functional mode with
# test_mode and scan_en left free, so that shift and capture paths are
# built, repaired and hold-fixed together with the functional ones. Sign-off
# holds each mode by its own file.

# ===========================================================================
# Clocks
# ===========================================================================
create_clock -name core_clk -period 12.5     [get_ports core_clk]
create_clock -name ts_clk   -period 97.65625 [get_ports ts_clk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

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

# Repair splits nets of more than 16 loads. Spread across the block, a net
# of 30 to 50 gates drew an antenna diode at almost every gate (run r13).
set_max_fanout 16 [current_design]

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

# Scan ports keep the stream budgets, except scan_en, which switches only
# between shift and capture at 20 MHz. Timed here from the clock edge with
# no outside delay, it still gets less time than the shift mode gives it.
# test_mode is static in every mode and gets no delay, so that its clock
# mux select and reset bypass fan-out is not timed as a core_clk path.
set_input_delay  {*}$core_clock -max 5.6 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_clock 0.0      [get_ports scan_en]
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
# assertion is asynchronous.
# Here the resets count from the clock edge itself, not from the tree's
# mean arrival: with test_mode free, core_rst_n also reaches every clear pin
# through the synchroniser's bypass, and a bound that ignores clock latency
# would otherwise be charged the whole insertion delay.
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

# ===========================================================================
# Test clock mux
# ===========================================================================
# With test_mode free, both clocks pass the test clock mux into the timestamp
# domain. Paths from core_clk into ts_clk flops are scan hops, or exist only
# in test, where ts_clk is stopped. They keep the functional mode's bound.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ts_clk]
set_false_path -hold                     -from [get_clocks core_clk] -to [get_clocks ts_clk]
# The timestamp pins meet core_clk only behind the mux in test, where the
# shift mode times them against core_clk with their own budget. Their hold
# there is kept, from the tree's mean arrival as in the shift mode, so that
# hold repair covers them. Setup against core_clk is removed, because the
# 40 ns budget of the functional mode does not fit its period.
set_input_delay  {*}$core_clock -min 0.0 -add_delay [get_ports {ts_time[*] ts_build}]
set_false_path -setup -from [get_ports {ts_time[*] ts_build}] -to [get_clocks core_clk]
# scan_en switches only in test, where ts_clk is stopped and the mux clocks
# the timestamp registers from core_clk. Its paths into them keep their
# core_clk capture, and the ts_clk capture, which would count the tree's
# mean arrival against a bound without clock latency, is removed.
set_false_path -from [get_ports scan_en] -to [get_clocks ts_clk]
