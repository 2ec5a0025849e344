// ---------------------------------------------------------------------------
// maps_ts_sync.sv : timestamp capture and crossing to core_clk
// ---------------------------------------------------------------------------
module maps_ts_sync (
  // timestamp domain
  input  logic        ts_domain_clk,
  input  logic        ts_rst_n,
  input  logic        test_mode,
  input  logic [31:0] ts_time,
  input  logic        ts_build,

  // core domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        trigger,
  output logic [31:0] trigger_time
);

  // -------------------------------------------------------------------------
  // Timestamp domain
  // -------------------------------------------------------------------------
  // ts_rst_n is a synchronous clear here, so the word that the core captures
  // never changes between ts_domain_clk edges, not even at reset.
  logic ts_reset_sync_n;
  logic ts_clear;

  maps_sync2 u_ts_reset_sync (
    .clk   (ts_domain_clk),
    .rst_n (1'b1),
    .d     (ts_rst_n),
    .q     (ts_reset_sync_n)
  );

  assign ts_clear = test_mode ? !ts_rst_n : !ts_reset_sync_n;

  logic [31:0] ts_time_q;
  logic        ts_build_q;
  logic        ts_valid_q;
  logic        ts_toggle_q;

  always_ff @(posedge ts_domain_clk) begin
    if (ts_clear) begin
      ts_time_q   <= 32'd0;
      ts_build_q  <= 1'b0;
      ts_valid_q  <= 1'b0;
      ts_toggle_q <= 1'b0;
    end else begin
      ts_time_q   <= ts_time;
      ts_build_q  <= ts_build;
      ts_valid_q  <= 1'b1;
      ts_toggle_q <= !ts_toggle_q;
    end
  end

  // -------------------------------------------------------------------------
  // Core domain
  // -------------------------------------------------------------------------
  logic toggle_sync;
  logic toggle_seen_q;
  logic toggle_change;

  maps_sync2 u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ts_toggle_q),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen_q <= 1'b0;
    end else begin
      toggle_seen_q <= toggle_sync;
    end
  end

  assign toggle_change = toggle_sync != toggle_seen_q;

  // qualified capture of the held word
  logic capture_clk;
  logic captured_q;
  logic captured_valid_q;
  logic captured_build_q;

  maps_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (toggle_change),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    trigger_time     <= ts_time_q;
    captured_valid_q <= ts_valid_q;
    captured_build_q <= ts_build_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_q <= 1'b0;
    end else begin
      captured_q <= toggle_change;
    end
  end

  assign trigger = captured_q && captured_valid_q && captured_build_q;

endmodule
