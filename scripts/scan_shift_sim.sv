// ---------------------------------------------------------------------------
// scan_shift_sim.sv : testbench that shifts random bits through eight chains
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_sim_tb;

  localparam int CHAINS    = 8;
  localparam real HALF_NS  = 25.0;
  localparam int SHOWN     = 4;

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic        core_clk = 1'b1;
  logic        core_rst_n;
  logic        ts_clk;
  logic        ts_rst_n;
  logic        req_valid;
  logic [63:0] req_data;
  logic        req_ready;
  logic        map_valid;
  logic [63:0] map_data;
  logic [1:0]  map_kind;
  logic        map_last;
  logic        map_ready;
  logic [31:0] ts_time;
  logic        ts_build;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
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

  // Shift clock, 20 MHz
  always #(HALF_NS) core_clk = ~core_clk;

  // ===========================================================================
  // Chain lengths and pattern
  // ===========================================================================
  int length [CHAINS];
  int invert [CHAINS];
  int longest;
  int pattern_bits;
  int cycles;
  int seed;
  bit sent     [CHAINS][];
  bit received [CHAINS][];

  initial begin
    int mismatches [CHAINS];
    int compared   [CHAINS];
    int failed_chains;
    string name;

    failed_chains = 0;
    longest       = 0;
    for (int k = 0; k < CHAINS; k++) begin
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, length[k])) begin
        $display("SCAN ERROR no +length%0d given", k);
        $finish;
      end
      name = $sformatf("invert%0d=%%d", k);
      if (!$value$plusargs(name, invert[k])) begin
        invert[k] = 0;
      end
      longest = (length[k] > longest) ? length[k] : longest;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // The pattern is followed by as many fill bits as the longest chain, so
    // that every pattern bit leaves its chain.
    pattern_bits = longest + 8;
    cycles       = pattern_bits + longest;
    for (int k = 0; k < CHAINS; k++) begin
      sent[k]       = new[cycles];
      received[k]   = new[cycles];
      mismatches[k] = 0;
      compared[k]   = 0;
    end

    // Shift mode, resets inactive, functional inputs quiet
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    core_rst_n = 1'b1;
    ts_rst_n   = 1'b1;
    ts_clk     = 1'b0;
    req_valid  = 1'b0;
    req_data   = '0;
    map_ready  = 1'b0;
    ts_time    = '0;
    ts_build   = 1'b0;
    scan_in    = '0;
    $display("SCAN shifting %0d pattern bits and %0d fill bits, seed %0d", pattern_bits, longest, seed);

    // Shift
    // scan_out is read and scan_in changed at each falling edge, so the bit
    // driven in cycle c must appear in cycle c + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        received[k][cycle] = scan_out[k];
        if (cycle >= length[k]) begin
          compared[k]++;
          if (scan_out[k] !== (sent[k][cycle - length[k]] ^ invert[k][0])) begin
            mismatches[k]++;
            if (mismatches[k] <= SHOWN) begin
              $display("SCAN MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k],
                       sent[k][cycle - length[k]] ^ invert[k][0]);
            end
          end
        end
        sent[k][cycle] = 1'($urandom);
        scan_in[k]     = sent[k][cycle];
      end
    end

    // Results per chain
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %0d length %0d inverting %0d compared %0d mismatches %0d observed delay %s", k,
               length[k], invert[k], compared[k], mismatches[k], observed_delay(k));
      if (mismatches[k] != 0 || compared[k] < pattern_bits) begin
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d chains", failed_chains);
    end
    $finish;
  end

  // The delay at which scan_out repeats scan_in in every cycle, at least 8 bits
  // compared, searched only to explain a failure
  function automatic string observed_delay(int k);
    for (int delay = 1; delay + 8 <= cycles; delay++) begin
      bit same [2];
      same = '{1'b1, 1'b1};
      for (int cycle = delay; cycle < cycles; cycle++) begin
        if (received[k][cycle] !== sent[k][cycle - delay]) same[0] = 1'b0;
        if (received[k][cycle] !== !sent[k][cycle - delay]) same[1] = 1'b0;
        if (!same[0] && !same[1]) break;
      end
      if (same[0]) return $sformatf("%0d", delay);
      if (same[1]) return $sformatf("%0d-inverted", delay);
    end
    return "none";
  endfunction

endmodule
