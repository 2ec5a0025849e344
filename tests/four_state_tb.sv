// ---------------------------------------------------------------------------
// four_state_tb.sv : four-state run for unknown control outputs
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module four_state_tb;

  localparam int SHOWN = 10;

  // ===========================================================================
  // Ports, clocks, MAP stream count and request stream
  // ===========================================================================
  `include "port_harness.svh"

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
  end

  initial begin
    @(negedge core_rst_n);
    repeat (2) @(posedge core_clk);
    checking = 1'b1;
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================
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
    bit ready;
    bit done;

    power_up();
    checking_registers = 1'b1;
    $display("XPROP resets released at %0t ps", $realtime);

    // The flow table sweep ends before req_ready rises.
    wait_ready(ready);
    if (!ready) begin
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
    build_trigger(32'h0001_2345);
    wait_set(done);
    if (!done) begin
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
