// ---------------------------------------------------------------------------
// maps_build_ctrl.sv : build phases, timestamp latch and overrun
// ---------------------------------------------------------------------------
module maps_build_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // trigger
  input  logic        trigger,
  input  logic [31:0] trigger_time,
  input  logic [31:0] map_lead,

  // unit status
  input  logic        sweep_done,
  input  logic        drained,
  input  logic [15:0] staging_empty,
  input  logic        writeback_done,
  input  logic        emit_done,

  // ingress control
  output logic        accept_enable,
  output logic        config_hold,
  output logic        ack_enable,

  // build steps
  output logic        reserve_start,
  output logic        pass_start,
  output logic        null_start,
  output logic        emit_start,
  output logic [31:0] alloc_start,
  output logic        overrun
);

  // -------------------------------------------------------------------------
  // Phases
  // -------------------------------------------------------------------------
  typedef enum logic [2:0] {
    SWEEP   = 3'd0,
    IDLE    = 3'd1,
    DRAIN   = 3'd2,
    RESERVE = 3'd3,
    PASS    = 3'd4,
    FLUSH   = 3'd5,
    EMIT    = 3'd6
  } phase_t;

  // A slice pushes its region IEs in the two cycles after reserve_start and
  // its null IE in the cycle after null_start, so staging_empty is read only
  // from the fourth cycle of those phases. The pass sequencer's class bounds
  // settle in the same time after the last configuration of the drain.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  phase_t     phase_q;
  logic [1:0] settle_q;
  logic       settled;
  logic       staging_idle;

  assign settled      = settle_q == SETTLE_CYCLES;
  assign staging_idle = &staging_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q       <= SWEEP;
      settle_q      <= 2'd0;
      reserve_start <= 1'b0;
      pass_start    <= 1'b0;
      null_start    <= 1'b0;
      emit_start    <= 1'b0;
    end else begin
      reserve_start <= 1'b0;
      pass_start    <= 1'b0;
      null_start    <= 1'b0;
      emit_start    <= 1'b0;
      if (!settled) begin
        settle_q <= settle_q + 2'd1;
      end
      unique case (phase_q)
        SWEEP: begin
          if (sweep_done) begin
            phase_q <= IDLE;
          end
        end
        IDLE: begin
          if (trigger) begin
            phase_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            phase_q       <= RESERVE;
            reserve_start <= 1'b1;
            settle_q      <= 2'd0;
          end
        end
        RESERVE: begin
          if (settled && staging_idle) begin
            phase_q    <= PASS;
            pass_start <= 1'b1;
          end
        end
        PASS: begin
          if (writeback_done) begin
            phase_q    <= FLUSH;
            null_start <= 1'b1;
            settle_q   <= 2'd0;
          end
        end
        FLUSH: begin
          if (settled && staging_idle) begin
            phase_q    <= EMIT;
            emit_start <= 1'b1;
          end
        end
        EMIT: begin
          if (emit_done) begin
            phase_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign accept_enable = (phase_q == IDLE) || (phase_q == EMIT);
  assign ack_enable    = (phase_q == IDLE) || (phase_q == DRAIN);
  assign config_hold   = !ack_enable;

  // -------------------------------------------------------------------------
  // Timestamp and overrun
  // -------------------------------------------------------------------------
  logic        trigger_taken;
  logic        overrun_pending_q;
  logic [31:0] build_time_q;

  assign trigger_taken = trigger && (phase_q == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_pending_q <= 1'b0;
      overrun           <= 1'b0;
      build_time_q      <= 32'd0;
    end else if (trigger_taken) begin
      overrun_pending_q <= 1'b0;
      overrun           <= overrun_pending_q;
      build_time_q      <= trigger_time;
    end else if (trigger) begin
      overrun_pending_q <= 1'b1;
    end
  end

  // alloc start in two 16-bit halves
  logic [16:0] alloc_low_q;
  logic [15:0] alloc_high_q;

  always_ff @(posedge clk) begin
    alloc_low_q  <= {1'b0, build_time_q[15:0]} + {1'b0, map_lead[15:0]};
    alloc_high_q <= build_time_q[31:16] + map_lead[31:16] + {15'd0, alloc_low_q[16]};
  end

  assign alloc_start = {alloc_high_q, alloc_low_q[15:0]};

endmodule
