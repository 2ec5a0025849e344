// ---------------------------------------------------------------------------
// maps_flow_table.sv : flow state and parameter stores
// ---------------------------------------------------------------------------
module maps_flow_table
  import maps_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // reset sweep
  output logic          sweep_done,

  // operations from the ingress
  input  logic          op_valid,
  input  logic          op_param,
  input  logic [8:0]    op_flow,
  input  logic [31:0]   op_value,

  // pass reads
  input  logic          pass_read_valid,
  input  logic [8:0]    pass_read_flow,
  input  logic [2:0]    pass_read_class,
  output logic          read_valid,
  output logic [8:0]    read_flow,
  output logic [2:0]    read_class,
  output logic [31:0]   read_state,
  output logic [31:0]   read_param,

  // chain exit
  input  logic          exit_valid,
  input  chain_record_t exit_record,
  output logic          writeback_done
);

  // -------------------------------------------------------------------------
  // Reset sweep
  // -------------------------------------------------------------------------
  logic       sweep_active_q;
  logic [8:0] sweep_address_q;
  logic       sweep_last;

  assign sweep_last = sweep_address_q == 9'd511;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active_q  <= 1'b1;
      sweep_address_q <= 9'd0;
    end else if (sweep_active_q) begin
      sweep_address_q <= sweep_address_q + 9'd1;
      sweep_active_q  <= !sweep_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= sweep_active_q && sweep_last;
    end
  end

  // -------------------------------------------------------------------------
  // Read port
  // -------------------------------------------------------------------------
  logic       read_request;
  logic [8:0] read_address;

  assign read_request = pass_read_valid || op_valid;
  assign read_address = pass_read_valid ? pass_read_flow : op_flow;

  // address edge
  logic        address_valid_q;
  logic        address_pass_q;
  logic        address_param_q;
  logic [8:0]  address_flow_q;
  logic [2:0]  address_class_q;
  logic [31:0] address_value_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid_q <= 1'b0;
    end else begin
      address_valid_q <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    address_pass_q  <= pass_read_valid;
    address_param_q <= op_param;
    address_flow_q  <= read_address;
    address_class_q <= pass_read_class;
    address_value_q <= op_value;
  end

  // -------------------------------------------------------------------------
  // Write port
  // -------------------------------------------------------------------------
  logic        capture_valid_q;
  logic        capture_pass_q;
  logic        capture_param_q;
  logic [8:0]  capture_flow_q;
  logic [2:0]  capture_class_q;
  logic [31:0] capture_value_q;

  logic        writeback_valid_q;
  logic [8:0]  writeback_flow_q;
  logic [31:0] writeback_word_q;

  logic        op_write;
  logic        op_state_write;
  logic [31:0] op_state_word;

  logic        state_write_enable;
  logic [8:0]  state_write_address;
  logic [31:0] state_write_data;
  logic        param_write_enable;
  logic [8:0]  param_write_address;
  logic [31:0] param_write_data;

  // A parameter write that leaves the flow enabled does not touch its state
  // word, so the state write enable depends only on registered fields.
  assign op_write       = capture_valid_q && !capture_pass_q;
  assign op_state_write = op_write && !(capture_param_q && capture_value_q[31]);

  assign state_write_enable  = op_state_write || writeback_valid_q || sweep_active_q;
  assign state_write_address = op_write ? capture_flow_q : (writeback_valid_q ? writeback_flow_q : sweep_address_q);
  assign state_write_data    = op_write ? op_state_word : (writeback_valid_q ? writeback_word_q : 32'd0);

  assign param_write_enable  = (op_write && capture_param_q) || sweep_active_q;
  assign param_write_address = op_write ? capture_flow_q : sweep_address_q;
  assign param_write_data    = op_write ? capture_value_q : 32'd0;

  // -------------------------------------------------------------------------
  // Write history for the bypass
  // -------------------------------------------------------------------------
  // The captured read misses the writes taken at the read's own edge and the
  // edge after it, so the last two writes of each store are kept here.
  logic        state_near_valid_q;
  logic [8:0]  state_near_address_q;
  logic [31:0] state_near_data_q;
  logic [31:0] state_far_data_q;
  logic        param_near_valid_q;
  logic [8:0]  param_near_address_q;
  logic [31:0] param_near_data_q;
  logic [31:0] param_far_data_q;

  logic state_near_clk;
  logic state_far_clk;
  logic param_near_clk;
  logic param_far_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_near_valid_q <= 1'b0;
      param_near_valid_q <= 1'b0;
    end else begin
      state_near_valid_q <= state_write_enable;
      param_near_valid_q <= param_write_enable;
    end
  end

  maps_clock_gate u_state_near_gate (
    .clk         (clk),
    .enable      (state_write_enable),
    .test_enable (scan_en),
    .gated_clk   (state_near_clk)
  );

  maps_clock_gate u_state_far_gate (
    .clk         (clk),
    .enable      (state_near_valid_q),
    .test_enable (scan_en),
    .gated_clk   (state_far_clk)
  );

  maps_clock_gate u_param_near_gate (
    .clk         (clk),
    .enable      (param_write_enable),
    .test_enable (scan_en),
    .gated_clk   (param_near_clk)
  );

  maps_clock_gate u_param_far_gate (
    .clk         (clk),
    .enable      (param_near_valid_q),
    .test_enable (scan_en),
    .gated_clk   (param_far_clk)
  );

  always_ff @(posedge state_near_clk) begin
    state_near_address_q <= state_write_address;
    state_near_data_q    <= state_write_data;
  end

  always_ff @(posedge state_far_clk) begin
    state_far_data_q <= state_near_data_q;
  end

  always_ff @(posedge param_near_clk) begin
    param_near_address_q <= param_write_address;
    param_near_data_q    <= param_write_data;
  end

  always_ff @(posedge param_far_clk) begin
    param_far_data_q <= param_near_data_q;
  end

  // hits, decided one cycle ahead of their use
  logic state_hit_near_q;
  logic state_hit_far_q;
  logic param_hit_near_q;
  logic param_hit_far_q;

  always_ff @(posedge clk) begin
    state_hit_near_q <= state_write_enable && (state_write_address == address_flow_q);
    state_hit_far_q  <= state_near_valid_q && (state_near_address_q == address_flow_q);
    param_hit_near_q <= param_write_enable && (param_write_address == address_flow_q);
    param_hit_far_q  <= param_near_valid_q && (param_near_address_q == address_flow_q);
  end

  // -------------------------------------------------------------------------
  // Stores
  // -------------------------------------------------------------------------
  logic [31:0] state_read_data;
  logic [31:0] param_read_data;

  maps_sram_512x32 u_flow_state (
    .clk           (clk),
    .p0_enable     (state_write_enable),
    .p0_write      (1'b1),
    .p0_byte_mask  (4'hf),
    .p0_address    (state_write_address),
    .p0_write_data (state_write_data),
    .p0_read_data  (),
    .p1_enable     (read_request),
    .p1_address    (read_address),
    .p1_read_data  (state_read_data)
  );

  maps_sram_512x32 u_flow_param (
    .clk           (clk),
    .p0_enable     (param_write_enable),
    .p0_write      (1'b1),
    .p0_byte_mask  (4'hf),
    .p0_address    (param_write_address),
    .p0_write_data (param_write_data),
    .p0_read_data  (),
    .p1_enable     (read_request),
    .p1_address    (read_address),
    .p1_read_data  (param_read_data)
  );

  // -------------------------------------------------------------------------
  // Read capture
  // -------------------------------------------------------------------------
  logic        capture_clk;
  logic [31:0] captured_state_q;
  logic [31:0] captured_param_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= address_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    capture_pass_q  <= address_pass_q;
    capture_param_q <= address_param_q;
    capture_flow_q  <= address_flow_q;
    capture_class_q <= address_class_q;
    capture_value_q <= address_value_q;
  end

  maps_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (address_valid_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_state_q <= state_read_data;
    captured_param_q <= param_read_data;
  end

  // bypass
  logic [31:0] state_word;
  logic [31:0] param_word;

  always_comb begin
    if (state_hit_near_q) begin
      state_word = state_near_data_q;
    end else if (state_hit_far_q) begin
      state_word = state_far_data_q;
    end else begin
      state_word = captured_state_q;
    end
  end

  always_comb begin
    if (param_hit_near_q) begin
      param_word = param_near_data_q;
    end else if (param_hit_far_q) begin
      param_word = param_far_data_q;
    end else begin
      param_word = captured_param_q;
    end
  end

  // -------------------------------------------------------------------------
  // Request and parameter update
  // -------------------------------------------------------------------------
  logic [16:0] pending_sum;
  logic [15:0] pending_saturated;
  logic [15:0] pending_next;

  assign pending_sum       = {1'b0, state_word[15:0]} + {1'b0, capture_value_q[15:0]};
  assign pending_saturated = pending_sum[16] ? 16'hffff : pending_sum[15:0];
  assign pending_next      = param_word[31] ? pending_saturated : state_word[15:0];
  assign op_state_word     = capture_param_q ? 32'd0 : {state_word[31:16], pending_next};

  // pass read data to the token stage
  assign read_valid = capture_valid_q && capture_pass_q;
  assign read_flow  = capture_flow_q;
  assign read_class = capture_class_q;
  assign read_state = state_word;
  assign read_param = param_word;

  // -------------------------------------------------------------------------
  // Chain exit hops and write-back
  // -------------------------------------------------------------------------
  logic        exit_hop1_valid_q;
  logic [8:0]  exit_hop1_flow_q;
  logic [15:0] exit_hop1_request_q;
  logic [15:0] exit_hop1_remaining_q;
  logic [15:0] exit_hop1_level_q;
  logic [15:0] exit_hop1_pending_q;
  logic        exit_hop2_valid_q;
  logic [8:0]  exit_hop2_flow_q;
  logic [15:0] exit_hop2_request_q;
  logic [15:0] exit_hop2_remaining_q;
  logic [15:0] exit_hop2_level_q;
  logic [15:0] exit_hop2_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exit_hop1_valid_q <= 1'b0;
      exit_hop2_valid_q <= 1'b0;
    end else begin
      exit_hop1_valid_q <= exit_valid;
      exit_hop2_valid_q <= exit_hop1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    exit_hop1_flow_q      <= exit_record.flow;
    exit_hop1_request_q   <= exit_record.request;
    exit_hop1_remaining_q <= exit_record.remaining;
    exit_hop1_level_q     <= exit_record.level;
    exit_hop1_pending_q   <= exit_record.pending;
    exit_hop2_flow_q      <= exit_hop1_flow_q;
    exit_hop2_request_q   <= exit_hop1_request_q;
    exit_hop2_remaining_q <= exit_hop1_remaining_q;
    exit_hop2_level_q     <= exit_hop1_level_q;
    exit_hop2_pending_q   <= exit_hop1_pending_q;
  end

  // grant
  logic        grant_valid_q;
  logic [8:0]  grant_flow_q;
  logic [15:0] grant_q;
  logic [15:0] grant_level_q;
  logic [15:0] grant_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
    end else begin
      grant_valid_q <= exit_hop2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    grant_flow_q    <= exit_hop2_flow_q;
    grant_q         <= exit_hop2_request_q - exit_hop2_remaining_q;
    grant_level_q   <= exit_hop2_level_q;
    grant_pending_q <= exit_hop2_pending_q;
  end

  // debit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_valid_q <= 1'b0;
    end else begin
      writeback_valid_q <= grant_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    writeback_flow_q         <= grant_flow_q;
    writeback_word_q[31:16]  <= grant_level_q - grant_q;
    writeback_word_q[15:0]   <= grant_pending_q - grant_q;
  end

  // last write-back of the pass
  logic [8:0] writeback_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_count_q <= 9'd0;
      writeback_done    <= 1'b0;
    end else begin
      if (writeback_valid_q) begin
        writeback_count_q <= writeback_count_q + 9'd1;
      end
      writeback_done <= writeback_valid_q && (writeback_count_q == 9'd511);
    end
  end

endmodule
