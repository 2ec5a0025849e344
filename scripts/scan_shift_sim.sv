// ---------------------------------------------------------------------------
// scan_shift_sim.sv : testbench that shifts random bits through eight chains
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_sim_tb;

  localparam integer CHAINS     = 8;
  localparam integer MAX_CYCLES = 8192;
  localparam real    HALF_NS    = 25.0;
  localparam integer SHOWN      = 4;
  localparam integer SNAPSHOTS  = 16;

  // ===========================================================================
  // Ports
  // ===========================================================================
  reg         core_clk   = 1'b1;
  reg         core_rst_n = 1'b1;
  reg         ts_clk     = 1'b0;
  reg         ts_rst_n   = 1'b1;
  reg         req_valid  = 1'b0;
  reg  [63:0] req_data   = 64'd0;
  wire        req_ready;
  wire        map_valid;
  wire [63:0] map_data;
  wire [1:0]  map_kind;
  wire        map_last;
  reg         map_ready  = 1'b0;
  reg  [31:0] ts_time    = 32'd0;
  reg         ts_build   = 1'b0;
  reg         test_mode  = 1'b1;
  reg         scan_en    = 1'b1;
  reg  [7:0]  scan_in    = 8'd0;
  wire [7:0]  scan_out;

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
  // Pattern store
  // ===========================================================================
  integer length     [0:CHAINS-1];
  integer invert     [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer compared   [0:CHAINS-1];
  reg     sent       [0:CHAINS*MAX_CYCLES-1];
  reg     received   [0:CHAINS*MAX_CYCLES-1];
  integer longest;
  integer pattern_bits;
  integer cycles;
  integer seed;
  integer flop_checks = 0;
  integer flop_errors = 0;

  // Flop at a chain position against the bit shifted in position + 1
  // cycles earlier, through the inversions on the path to its SCD
  task automatic check_flop(input integer chain, input integer position, input integer parity,
                            input integer cycle, input value, input [8*200-1:0] name);
    reg expected;
    begin
      expected = sent[chain*MAX_CYCLES + cycle - 1 - position] ^ parity[0];
      flop_checks = flop_checks + 1;
      if (value !== expected) begin
        flop_errors = flop_errors + 1;
        if (flop_errors <= SHOWN) begin
          $display("SCAN FLOP chain %0d position %0d cycle %0d: %0s holds %b, expected %b", chain, position,
                   cycle, name, value, expected);
        end
      end
    end
  endtask

  `include "scan_flop_checks.svh"

  // ===========================================================================
  // Shift
  // ===========================================================================
  integer cycle;
  integer k;
  integer failed_chains;

  initial begin
    failed_chains = 0;
    longest       = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
      if (!read_length(k)) begin
        $display("SCAN ERROR no +length%0d given", k);
        $finish;
      end
      longest       = (length[k] > longest) ? length[k] : longest;
      mismatches[k] = 0;
      compared[k]   = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // The pattern is followed by as many fill bits as the longest chain, so
    // that every pattern bit leaves its chain.
    pattern_bits = longest + 8;
    cycles       = pattern_bits + longest;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR %0d cycles exceed the pattern store of %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("SCAN shifting %0d pattern bits and %0d fill bits, seed %0d", pattern_bits, longest, seed);

    // scan_out is read and scan_in changed at each falling edge, so the bit
    // driven in cycle c must appear in cycle c + length.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge core_clk);
      for (k = 0; k < CHAINS; k = k + 1) begin
        received[k*MAX_CYCLES + cycle] = scan_out[k];
        if (cycle >= length[k]) begin
          compared[k] = compared[k] + 1;
          if (scan_out[k] !== (sent[k*MAX_CYCLES + cycle - length[k]] ^ invert[k][0])) begin
            mismatches[k] = mismatches[k] + 1;
            if (mismatches[k] <= SHOWN) begin
              $display("SCAN MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k],
                       sent[k*MAX_CYCLES + cycle - length[k]] ^ invert[k][0]);
            end
          end
        end
      end

      // Every chain is full of pattern bits from cycle longest on.
      if (cycle >= longest && cycle < longest + SNAPSHOTS) begin
        check_flops(cycle);
      end

      for (k = 0; k < CHAINS; k = k + 1) begin
        sent[k*MAX_CYCLES + cycle] = $random(seed);
        scan_in[k]                 = sent[k*MAX_CYCLES + cycle];
      end
    end

    // Results per chain
    for (k = 0; k < CHAINS; k = k + 1) begin
      $display("SCAN chain %0d length %0d inverting %0d compared %0d mismatches %0d observed delay %0s", k,
               length[k], invert[k], compared[k], mismatches[k], observed_delay(k));
      if (mismatches[k] != 0 || compared[k] < pattern_bits) begin
        failed_chains = failed_chains + 1;
      end
    end
    $display("SCAN flops checked by name in %0d cycles: %0d comparisons, %0d wrong", SNAPSHOTS, flop_checks,
             flop_errors);
    if (failed_chains == 0 && flop_errors == 0 && flop_checks > 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d chains, %0d flop comparisons", failed_chains, flop_errors);
    end
    $finish;
  end

  // Chain length and inversion from the plusargs
  function automatic integer read_length(input integer chain);
    reg [8*16-1:0] name;
    integer        value;
    begin
      $sformat(name, "length%0d=%%d", chain);
      read_length   = $value$plusargs(name, value);
      length[chain] = value;
      $sformat(name, "invert%0d=%%d", chain);
      invert[chain] = $value$plusargs(name, value) ? value : 0;
    end
  endfunction

  // The delay at which scan_out repeats scan_in in every cycle, at least 8
  // bits compared, searched only to explain a failure
  function automatic [8*24-1:0] observed_delay(input integer chain);
    integer        delay;
    integer        c;
    reg            same;
    reg            same_inverted;
    reg [8*24-1:0] text;
    begin
      text = "none";
      for (delay = 1; delay + 8 <= cycles && text == "none"; delay = delay + 1) begin
        same          = 1'b1;
        same_inverted = 1'b1;
        for (c = delay; c < cycles && (same || same_inverted); c = c + 1) begin
          if (received[chain*MAX_CYCLES + c] !== sent[chain*MAX_CYCLES + c - delay]) same = 1'b0;
          if (received[chain*MAX_CYCLES + c] !== !sent[chain*MAX_CYCLES + c - delay]) same_inverted = 1'b0;
        end
        if (same) begin
          $sformat(text, "%0d", delay);
        end else if (same_inverted) begin
          $sformat(text, "%0d-inverted", delay);
        end
      end
      observed_delay = text;
    end
  endfunction

endmodule
