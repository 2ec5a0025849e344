// ---------------------------------------------------------------------------
// four_state_tb.sv : four-state run for unknown control outputs
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_HALF     = 6.25;
  localparam real TS_HALF       = 48.828125;
  localparam int  SHOWN         = 10;
  localparam int  SET_TIMEOUT   = 4000;
  localparam int  READY_TIMEOUT = 600;

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ts_clk     = 1'b0;
  logic        ts_rst_n   = 1'b1;
  logic        req_valid  = 1'b0;
  logic [63:0] req_data   = 64'd0;
  logic        req_ready;
  logic        map_valid;
  logic [63:0] map_data;
  logic [1:0]  map_kind;
  logic        map_last;
  logic        map_ready  = 1'b1;
  logic [31:0] ts_time    = 32'd0;
  logic        ts_build   = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = 8'd0;
  logic [7:0]  scan_out;

  appleby_maps dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ts_clk     (ts_clk),
    .ts_rst_n   (ts_rst_n),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_ready  (req_ready),
    .map_valid  (map_valid),
    .map_data   (map_data),
    .map_kind   (map_kind),
    .map_last   (map_last),
    .map_ready  (map_ready),
    .ts_time    (ts_time),
    .ts_build   (ts_build),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks, 80 MHz and 10.24 MHz
  // ts_clk starts off the core_clk grid, so that no two edges coincide.
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #1.001;
    forever #(TS_HALF) ts_clk = ~ts_clk;
  end

  // ===========================================================================
  // Unknown outputs and registers
  // ===========================================================================
  // Checking starts once core_rst_n has been low at two rising edges, its
  // minimum length, and runs to the end. The reset registers are checked
  // from the first rising edge after core_rst_n is released.
  bit checking           = 1'b0;
  bit checking_registers = 1'b0;
  int unknowns           = 0;
  int register_unknowns  = 0;
  int register_samples   = 0;
  int samples            = 0;
  int headers            = 0;
  int acks               = 0;
  int beats              = 0;
  bit set_done           = 1'b0;

  task automatic report_unknown(string name, logic [63:0] value);
    unknowns++;
    if (unknowns <= SHOWN) begin
      $display("XPROP UNKNOWN %s = %h at %0t ps", name, value, $realtime);
    end
  endtask

  task automatic report_register(string name, logic [63:0] value);
    register_unknowns++;
    if (register_unknowns <= SHOWN) begin
      $display("XPROP UNKNOWN REGISTER %s = %h at %0t ps", name, value, $realtime);
    end
  endtask

  // The register list is written for each run by four_state_sim.py.
  `include "four_state_registers.svh"

  always @(posedge core_clk) begin
    if (checking_registers) begin
      register_samples++;
      check_registers();
    end
    if (checking) begin
      samples++;
      if ($isunknown(req_ready)) report_unknown("req_ready", 64'(req_ready));
      if ($isunknown(map_valid)) report_unknown("map_valid", 64'(map_valid));
      if ($isunknown(map_kind))  report_unknown("map_kind", 64'(map_kind));
      if ($isunknown(map_last))  report_unknown("map_last", 64'(map_last));
      if ($isunknown(scan_out))  report_unknown("scan_out", 64'(scan_out));
      if (map_valid === 1'b1 && $isunknown(map_data)) report_unknown("map_data", map_data);
    end

    // MAP stream transfers
    if (map_valid === 1'b1 && map_ready === 1'b1) begin
      beats++;
      if (map_kind === 2'd1) begin
        headers++;
      end
      if (map_kind === 2'd2) begin
        acks++;
      end
      if (headers == 16 && map_kind === 2'd0 && map_last === 1'b1) begin
        set_done = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  function automatic logic [63:0] request(int flow, int minislots);
    return {4'd1, 3'd0, 9'(flow), 32'd0, 16'(minislots)};
  endfunction

  function automatic logic [63:0] flow_param(int flow, int rate, int mask);
    return {4'd2, 3'd0, 9'(flow), 15'd0, 1'b1, 4'd0, 12'(rate), 16'(mask)};
  endfunction

  function automatic logic [63:0] channel(int number, int minislots);
    return {4'd4, 8'd0, 4'(number), 32'd0, 16'(minislots)};
  endfunction

  function automatic logic [63:0] global_fields(int sid_base, int map_lead);
    return {4'd6, 14'd0, 14'(sid_base), 32'(map_lead)};
  endfunction

  task automatic send(logic [63:0] beat);
    @(negedge core_clk);
    req_valid = 1'b1;
    req_data  = beat;
    do @(posedge core_clk); while (req_ready !== 1'b1);
    @(negedge core_clk);
    req_valid = 1'b0;
    req_data  = 64'd0;
  endtask

  // map_ready drops now and then, so that the output holds a beat
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    forever begin
      @(negedge core_clk);
      map_ready = (($random(seed) & 7) != 0);
    end
  end

  initial begin
    int wait_cycles;

    // Both resets asserted just after power-up, so that core_rst_n has an
    // edge. The timestamp side is released first, because its flops have
    // no asynchronous reset.
    #2;
    core_rst_n = 1'b0;
    ts_rst_n   = 1'b0;
    repeat (2) @(posedge core_clk);
    checking = 1'b1;
    repeat (4) @(posedge ts_clk);
    @(negedge ts_clk);
    ts_rst_n = 1'b1;
    repeat (2) @(posedge ts_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    checking_registers = 1'b1;
    $display("XPROP resets released at %0t ps", $realtime);

    // The flow table sweep ends before req_ready rises.
    wait_cycles = 0;
    while (req_ready !== 1'b1 && wait_cycles < READY_TIMEOUT) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    if (req_ready !== 1'b1) begin
      $display("XPROP ERROR req_ready still low %0d cycles after release", READY_TIMEOUT);
      finish_run();
    end

    // Configuration and requests
    send(global_fields(100, 2000));
    send(channel(0, 300));
    send(channel(1, 300));
    send(channel(7, 120));
    send(channel(15, 80));
    send(flow_param(0, 40, 16'h0003));
    send(flow_param(3, 200, 16'h8001));
    send(flow_param(64, 60, 16'h0082));
    send(flow_param(200, 4095, 16'h8000));
    send(request(0, 30));
    send(request(3, 500));
    send(request(64, 25));
    send(request(200, 90));
    send(request(7, 10));
    send(request(0, 12));

    // One build
    @(negedge ts_clk);
    ts_time  = 32'h0001_2345;
    ts_build = 1'b1;
    @(negedge ts_clk);
    ts_build = 1'b0;

    wait_cycles = 0;
    while (!set_done && wait_cycles < SET_TIMEOUT) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    if (!set_done) begin
      $display("XPROP ERROR no complete MAP set within %0d cycles of the trigger (%0d headers)", SET_TIMEOUT,
               headers);
    end
    repeat (20) @(posedge core_clk);
    finish_run();
  end

  task automatic finish_run();
    $display("XPROP samples %0d, beats %0d, headers %0d, acknowledges %0d, unknown values %0d",
             samples, beats, headers, acks, unknowns);
    $display("XPROP reset registers checked %0d, samples %0d, unknown values %0d", CHECKED_REGISTERS, register_samples,
             register_unknowns);
    if (unknowns == 0 && register_unknowns == 0 && set_done && acks == 9) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  endtask

endmodule
