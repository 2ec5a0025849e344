// ---------------------------------------------------------------------------
// appleby_maps.sv : DOCSIS upstream MAP scheduler, top level
// ---------------------------------------------------------------------------
module appleby_maps (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ts_clk,
  input  logic        ts_rst_n,

  // request stream from the upstream MAC
  input  logic        req_valid,
  input  logic [63:0] req_data,
  output logic        req_ready,

  // MAP stream to the downstream framer
  output logic        map_valid,
  output logic [63:0] map_data,
  output logic [1:0]  map_kind,
  output logic        map_last,
  input  logic        map_ready,

  // timestamp from the timing block
  input  logic [31:0] ts_time,
  input  logic        ts_build,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

endmodule
