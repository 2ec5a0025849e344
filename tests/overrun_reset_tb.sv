// ---------------------------------------------------------------------------
// overrun_reset_tb.sv : overrun flag across builds and a core reset
// ---------------------------------------------------------------------------
// A directed run at the ports of appleby_maps, four-state. The overrun flag
// (Interface Specification, sections 6.6 and 7.4) is bit 48 of every header.
// Its reset value is 0 (Table 5), and core reset clears it (section 9.1), so
// a trigger dropped before a core reset leaves no mark on the first MAP set
// after the reset. Four MAP sets:
//   A  first set after power-up: flag 0 in all 16 headers
//   B  a trigger dropped during its pass: flag 0 (B latched it at its trigger)
//   C  the set after B: flag 1 in all 16 headers; a trigger dropped again
//   D  first set after a core reset that follows C: flag 0
// Each header's flag must be known. The last line is DIRECTED PASS or
// DIRECTED FAIL.
`timescale 1ns/1ps

module overrun_reset_tb;

  // The second trigger of a build comes DROP_AFTER cycles after req_ready
  // is seen low, 20 cycles after the first: inside the pass of 512 cycles
  // (Block Specification, section 4.5)
  localparam int DROP_AFTER = 100;

  `include "port_harness.svh"

  // ===========================================================================
  // Overrun flag of the headers
  // ===========================================================================
  int flagged       = 0;
  int unknown_flags = 0;
  int failures      = 0;

  always @(posedge core_clk) begin
    if (map_valid === 1'b1 && map_ready === 1'b1 && map_kind === 2'd1) begin
      if (map_data[48] === 1'b1) begin
        flagged++;
      end else if (map_data[48] !== 1'b0) begin
        unknown_flags++;
      end
    end
  end

  task automatic fail(string message);
    failures++;
    $display("DIRECTED FAIL %s at %0t ps", message, $realtime);
  endtask

  // ===========================================================================
  // Steps
  // ===========================================================================
  // req_ready after a reset, or the end of the run
  task automatic ready_after(string what);
    bit ready;
    wait_ready(ready);
    if (!ready) begin
      fail($sformatf("req_ready still low %0d cycles %s", READY_TIMEOUT, what));
      finish_run();
    end
  endtask

  // The same configuration after power-up and after the core reset, which
  // returns it to its reset values and disables every flow
  task automatic configure();
    send(global_fields(100, 2000));
    send(channel(0, 300));
    send(channel(5, 120));
    send(channel(15, 80));
    send(flow_param(0, 40, 16'h0001));
    send(flow_param(64, 60, 16'h0020));
    send(flow_param(200, 100, 16'h8000));
  endtask

  task automatic requests();
    send(request(0, 30));
    send(request(64, 25));
    send(request(200, 90));
  endtask

  // A build from its trigger to the last beat of its MAP set; with drop set,
  // a second trigger DROP_AFTER cycles into the build, which is dropped
  task automatic build(string what, logic [31:0] timestamp, bit drop, bit flag);
    bit done;
    headers       = 0;
    flagged       = 0;
    unknown_flags = 0;
    set_done      = 1'b0;
    build_trigger(timestamp);
    if (drop) begin
      // req_ready falls at the sixth edge after the trigger
      repeat (20) @(posedge core_clk);
      if (req_ready !== 1'b0) begin
        fail($sformatf("%s: req_ready still high 20 cycles after the trigger", what));
      end
      repeat (DROP_AFTER) @(posedge core_clk);
      if (set_done || headers != 0) begin
        fail($sformatf("%s: the MAP set began before the second trigger", what));
      end
      build_trigger(timestamp + 32'h100);
    end
    wait_set(done);
    if (!done) begin
      fail($sformatf("%s: no complete MAP set within %0d cycles of the trigger (%0d headers)", what, SET_TIMEOUT,
                     headers));
    end else if (unknown_flags != 0) begin
      fail($sformatf("%s: overrun flag unknown in %0d of 16 headers", what, unknown_flags));
    end else if (flagged != (flag ? 16 : 0)) begin
      fail($sformatf("%s: overrun flag set in %0d of 16 headers, expected %0d", what, flagged, flag ? 16 : 0));
    end
    $display("DIRECTED set %s: %0d headers, overrun flag in %0d, unknown in %0d", what, headers, flagged,
             unknown_flags);
    repeat (20) @(posedge core_clk);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin
    power_up();
    ready_after("after power-up");
    configure();
    requests();

    build("A, first after power-up", 32'h0001_0000, 1'b0, 1'b0);
    requests();
    build("B, with a dropped trigger", 32'h0002_0000, 1'b1, 1'b0);
    requests();
    build("C, after the dropped trigger, with another", 32'h0003_0000, 1'b1, 1'b1);

    // Core reset for three core_clk rising edges, well away from any trigger
    repeat (40) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ready_after("after the core reset");
    configure();
    requests();
    build("D, first after the core reset", 32'h0004_0000, 1'b0, 1'b0);
    finish_run();
  end

  task automatic finish_run();
    // Seven configuration packets after power-up and seven after the reset
    if (acks != 14) begin
      fail($sformatf("%0d acknowledges, expected 14", acks));
    end
    $display("DIRECTED acknowledges %0d, failures %0d", acks, failures);
    if (failures == 0) begin
      $display("DIRECTED PASS");
    end else begin
      $display("DIRECTED FAIL");
    end
    $finish;
  endtask

endmodule
