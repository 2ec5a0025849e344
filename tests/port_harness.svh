// ---------------------------------------------------------------------------
// port_harness.svh : ports, clocks and request stream of the Icarus benches
// ---------------------------------------------------------------------------
// Included inside a bench module. It declares every port of appleby_maps,
// instantiates it as dut, runs both clocks, counts the MAP stream's
// transfers and gives the packet encodings of the Interface Specification,
// section 3, with the tasks for the power-up resets, a beat, a build trigger
// and the waits for req_ready and for a whole MAP set. map_ready starts
// high; the bench drives it.

  localparam real CORE_HALF = 6.25;
  localparam real TS_HALF   = 48.828125;
  // Waits: req_ready is first high 517 edges after a core reset release, and
  // a MAP set ends within 2,600 cycles of its trigger
  localparam int  READY_TIMEOUT = 600;
  localparam int  SET_TIMEOUT   = 4000;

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
  // Request stream and trigger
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

  // One build trigger: ts_build high at one ts_clk rising edge, with its
  // timestamp
  task automatic build_trigger(logic [31:0] timestamp);
    @(negedge ts_clk);
    ts_time  = timestamp;
    ts_build = 1'b1;
    @(negedge ts_clk);
    ts_build = 1'b0;
  endtask

  // Both resets asserted just after power-up, so that core_rst_n has an
  // edge. The timestamp side is released first, because its flops have no
  // asynchronous reset.
  task automatic power_up();
    #2;
    core_rst_n = 1'b0;
    ts_rst_n   = 1'b0;
    repeat (4) @(posedge ts_clk);
    @(negedge ts_clk);
    ts_rst_n = 1'b1;
    repeat (2) @(posedge ts_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Up to READY_TIMEOUT core_clk rising edges for req_ready to be high
  task automatic wait_ready(output bit ready);
    int cycles = 0;
    while (req_ready !== 1'b1 && cycles < READY_TIMEOUT) begin
      @(posedge core_clk);
      cycles++;
    end
    ready = req_ready === 1'b1;
  endtask

  // ===========================================================================
  // MAP stream transfers
  // ===========================================================================
  // Counted from the start or from the bench's last clearing. A MAP set is
  // whole at the last beat after its sixteenth header.
  int beats    = 0;
  int headers  = 0;
  int acks     = 0;
  bit set_done = 1'b0;

  always @(posedge core_clk) begin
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

  // Up to SET_TIMEOUT core_clk cycles for set_done, read at the falling
  // edge, after the rising edge's transfer has been counted
  task automatic wait_set(output bit done);
    int cycles = 0;
    while (!set_done && cycles < SET_TIMEOUT) begin
      @(negedge core_clk);
      cycles++;
    end
    done = set_done;
  endtask
