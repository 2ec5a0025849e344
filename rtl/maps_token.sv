// ---------------------------------------------------------------------------
// maps_token.sv : token refill, grant request and chain entry
// ---------------------------------------------------------------------------
module maps_token
  import maps_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // flow read from the flow table
  input  logic          read_valid,
  input  logic [8:0]    read_flow,
  input  logic [2:0]    read_class,
  input  logic [31:0]   read_state,
  input  logic [31:0]   read_param,

  // configuration
  input  logic [127:0]  class_depth,
  input  logic [13:0]   sid_base,

  // chain entry
  output logic          record_valid,
  output chain_record_t record
);

  // -------------------------------------------------------------------------
  // Fetch
  // -------------------------------------------------------------------------
  logic        fetch_valid_q;
  logic [8:0]  fetch_flow_q;
  logic [15:0] fetch_level_q;
  logic [15:0] fetch_pending_q;
  logic        fetch_enable_q;
  logic [11:0] fetch_rate_q;
  logic [15:0] fetch_mask_q;
  logic [15:0] fetch_depth_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_flow_q    <= read_flow;
    fetch_level_q   <= read_state[31:16];
    fetch_pending_q <= read_state[15:0];
    fetch_enable_q  <= read_param[31];
    fetch_rate_q    <= read_param[27:16];
    fetch_mask_q    <= read_param[15:0];
    fetch_depth_q   <= class_depth[16*read_class +: 16];
  end

  // -------------------------------------------------------------------------
  // Refill
  // -------------------------------------------------------------------------
  logic        refill_valid_q;
  logic [8:0]  refill_flow_q;
  logic [13:0] refill_sid_q;
  logic [16:0] refill_sum_q;
  logic [15:0] refill_depth_q;
  logic [15:0] refill_pending_q;
  logic        refill_enable_q;
  logic [15:0] refill_mask_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_valid_q <= 1'b0;
    end else begin
      refill_valid_q <= fetch_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    refill_flow_q    <= fetch_flow_q;
    refill_sid_q     <= sid_base + {5'd0, fetch_flow_q};
    refill_sum_q     <= {1'b0, fetch_level_q} + {5'd0, fetch_rate_q};
    refill_depth_q   <= fetch_depth_q;
    refill_pending_q <= fetch_pending_q;
    refill_enable_q  <= fetch_enable_q;
    refill_mask_q    <= fetch_mask_q;
  end

  // -------------------------------------------------------------------------
  // Clip and request
  // -------------------------------------------------------------------------
  // The three comparisons run side by side so that min(pending, sum, depth)
  // needs only two levels of select after them.
  logic        sum_over_depth;
  logic        pending_below_sum;
  logic        pending_below_depth;
  logic [15:0] level_refilled;
  logic [15:0] request;

  assign sum_over_depth      = refill_sum_q > {1'b0, refill_depth_q};
  assign pending_below_sum   = {1'b0, refill_pending_q} < refill_sum_q;
  assign pending_below_depth = refill_pending_q < refill_depth_q;

  always_comb begin
    if (sum_over_depth) begin
      level_refilled = refill_depth_q;
      request        = pending_below_depth ? refill_pending_q : refill_depth_q;
    end else begin
      level_refilled = refill_sum_q[15:0];
      request        = pending_below_sum ? refill_pending_q : refill_sum_q[15:0];
    end
  end

  // A disabled flow travels with nothing to grant and writes back zeros.
  logic        entry_valid_q;
  logic [8:0]  entry_flow_q;
  logic [13:0] entry_sid_q;
  logic [15:0] entry_request_q;
  logic [15:0] entry_mask_q;
  logic [15:0] entry_level_q;
  logic [15:0] entry_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= refill_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    entry_flow_q    <= refill_flow_q;
    entry_sid_q     <= refill_sid_q;
    entry_request_q <= refill_enable_q ? request : 16'd0;
    entry_mask_q    <= refill_mask_q;
    entry_level_q   <= refill_enable_q ? level_refilled : 16'd0;
    entry_pending_q <= refill_enable_q ? refill_pending_q : 16'd0;
  end

  // -------------------------------------------------------------------------
  // Chain entry hops
  // -------------------------------------------------------------------------
  // Two register stages carry the record about 1 mm to slice 0. The request
  // travels once and leaves as both request and remaining.
  logic        entry_hop1_valid_q;
  logic [8:0]  entry_hop1_flow_q;
  logic [13:0] entry_hop1_sid_q;
  logic [15:0] entry_hop1_request_q;
  logic [15:0] entry_hop1_mask_q;
  logic [15:0] entry_hop1_level_q;
  logic [15:0] entry_hop1_pending_q;
  logic        entry_hop2_valid_q;
  logic [8:0]  entry_hop2_flow_q;
  logic [13:0] entry_hop2_sid_q;
  logic [15:0] entry_hop2_request_q;
  logic [15:0] entry_hop2_mask_q;
  logic [15:0] entry_hop2_level_q;
  logic [15:0] entry_hop2_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_hop1_valid_q <= 1'b0;
      entry_hop2_valid_q <= 1'b0;
    end else begin
      entry_hop1_valid_q <= entry_valid_q;
      entry_hop2_valid_q <= entry_hop1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    entry_hop1_flow_q    <= entry_flow_q;
    entry_hop1_sid_q     <= entry_sid_q;
    entry_hop1_request_q <= entry_request_q;
    entry_hop1_mask_q    <= entry_mask_q;
    entry_hop1_level_q   <= entry_level_q;
    entry_hop1_pending_q <= entry_pending_q;
    entry_hop2_flow_q    <= entry_hop1_flow_q;
    entry_hop2_sid_q     <= entry_hop1_sid_q;
    entry_hop2_request_q <= entry_hop1_request_q;
    entry_hop2_mask_q    <= entry_hop1_mask_q;
    entry_hop2_level_q   <= entry_hop1_level_q;
    entry_hop2_pending_q <= entry_hop1_pending_q;
  end

  assign record_valid     = entry_hop2_valid_q;
  assign record.flow      = entry_hop2_flow_q;
  assign record.sid       = entry_hop2_sid_q;
  assign record.request   = entry_hop2_request_q;
  assign record.remaining = entry_hop2_request_q;
  assign record.mask      = entry_hop2_mask_q;
  assign record.level     = entry_hop2_level_q;
  assign record.pending   = entry_hop2_pending_q;

endmodule
