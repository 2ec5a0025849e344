# ---------------------------------------------------------------------------
# place_check_bad.sdc : clocks only, and a query that matches nothing
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 12.5     [get_ports core_clk]
create_clock -name ts_clk   -period 97.65625 [get_ports ts_clk]

set_false_path -from [get_ports no_such_port]
