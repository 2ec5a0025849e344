// ---------------------------------------------------------------------------
// maps_slice.sv : one bonding-chain stage and channel slice
// ---------------------------------------------------------------------------
module maps_slice
  import maps_pkg::*;
#(
  parameter int CHANNEL        = 0,
  parameter int IE_STAGE_DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // bonding chain
  input  logic          rec_in_valid,
  input  chain_record_t rec_in,
  output logic          rec_out_valid,
  output chain_record_t rec_out,

  // configuration broadcast
  input  logic          cfg_valid,
  input  logic [3:0]    cfg_channel,
  input  logic [1:0]    cfg_kind,
  input  logic [15:0]   cfg_length,
  input  logic [3:0]    cfg_iuc,

  // build control
  input  logic          reserve_start,
  input  logic          null_start,

  // staged IEs to the map writer
  output logic          ie_valid,
  output logic [31:0]   ie_word,
  input  logic          ie_ready,

  // status
  output logic [7:0]    ie_count,
  output logic          staging_empty
);

  localparam int POINTER_BITS = $clog2(IE_STAGE_DEPTH);
  localparam int COUNT_BITS   = $clog2(IE_STAGE_DEPTH + 1);

  localparam logic [13:0] CONTENTION_SID = 14'h3fff;
  localparam logic [3:0]  DATA_IUC       = 4'd6;
  localparam logic [3:0]  NULL_IUC       = 4'd7;
  localparam logic [7:0]  DATA_IE_LIMIT  = 8'd239;

  // -------------------------------------------------------------------------
  // Configuration registers
  // -------------------------------------------------------------------------
  // The ingress answers a length above 16383 with RANGE and never forwards
  // it, so 14 bits hold every count and region length.
  logic        cfg_hit;
  logic        count_load;
  logic        region0_load;
  logic        region1_load;
  logic        count_clk;
  logic        region0_clk;
  logic        region1_clk;
  logic [13:0] minislot_count_q;
  logic [13:0] region0_length_q;
  logic [3:0]  region0_iuc_q;
  logic [13:0] region1_length_q;
  logic [3:0]  region1_iuc_q;

  assign cfg_hit      = cfg_valid && (cfg_channel == 4'(CHANNEL));
  assign count_load   = cfg_hit && (cfg_kind == 2'd0);
  assign region0_load = cfg_hit && (cfg_kind == 2'd1);
  assign region1_load = cfg_hit && (cfg_kind == 2'd2);

  maps_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  maps_clock_gate u_region0_gate (
    .clk         (clk),
    .enable      (region0_load),
    .test_enable (scan_en),
    .gated_clk   (region0_clk)
  );

  maps_clock_gate u_region1_gate (
    .clk         (clk),
    .enable      (region1_load),
    .test_enable (scan_en),
    .gated_clk   (region1_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      minislot_count_q <= '0;
    end else begin
      minislot_count_q <= cfg_length[13:0];
    end
  end

  always_ff @(posedge region0_clk or negedge rst_n) begin
    if (!rst_n) begin
      region0_length_q <= '0;
      region0_iuc_q    <= '0;
    end else begin
      region0_length_q <= cfg_length[13:0];
      region0_iuc_q    <= cfg_iuc;
    end
  end

  always_ff @(posedge region1_clk or negedge rst_n) begin
    if (!rst_n) begin
      region1_length_q <= '0;
      region1_iuc_q    <= '0;
    end else begin
      region1_length_q <= cfg_length[13:0];
      region1_iuc_q    <= cfg_iuc;
    end
  end

  // -------------------------------------------------------------------------
  // Reservation steps
  // -------------------------------------------------------------------------
  // reserve_start loads the channel state, and the next two cycles run the
  // two contention regions through the grant datapath below.
  // record_select_q is the inverse of region_step held in its own flop, so
  // that the demand mux in the free_q loop has a lightly loaded select.
  logic region0_step_q;
  logic region1_step_q;
  logic record_select_q;
  logic region_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region0_step_q  <= 1'b0;
      region1_step_q  <= 1'b0;
      record_select_q <= 1'b1;
    end else begin
      region0_step_q  <= reserve_start;
      region1_step_q  <= region0_step_q;
      record_select_q <= !(reserve_start || region0_step_q);
    end
  end

  assign region_step = region0_step_q || region1_step_q;

  // -------------------------------------------------------------------------
  // Grant datapath
  // -------------------------------------------------------------------------
  // free_q and next_q always add up to the minislot count, so a grant that
  // takes every free minislot moves next_q to the count. Both outcomes are
  // formed beside each other and picked by the sign of demand - free, which
  // keeps the free_q loop to one subtractor and a mux.
  logic [13:0] free_q;
  logic [13:0] next_q;
  logic [7:0]  ie_total_q;
  logic [13:0] region_length;
  logic [15:0] demand;
  logic        eligible;
  logic        grant;
  logic [16:0] demand_minus_free;
  logic        demand_fits;
  logic [13:0] free_minus_demand;
  logic [13:0] next_plus_demand;

  assign region_length = region0_step_q ? region0_length_q : region1_length_q;
  assign demand        = record_select_q ? rec_in.remaining : {2'b00, region_length};

  assign eligible          = region_step || (rec_in_valid && rec_in.mask[CHANNEL] && (ie_total_q < DATA_IE_LIMIT));
  assign grant             = eligible && (demand != 16'd0) && (free_q != 14'd0);
  assign demand_minus_free = {1'b0, demand} - {3'b000, free_q};
  assign demand_fits       = demand_minus_free[16];
  assign free_minus_demand = free_q - demand[13:0];
  assign next_plus_demand  = next_q + demand[13:0];

  always_ff @(posedge clk) begin
    if (reserve_start) begin
      free_q <= minislot_count_q;
      next_q <= '0;
    end else if (grant && demand_fits) begin
      free_q <= free_minus_demand;
      next_q <= next_plus_demand;
    end else if (grant) begin
      free_q <= '0;
      next_q <= minislot_count_q;
    end
  end

  // IE count, the null IE included
  always_ff @(posedge clk) begin
    if (reserve_start) begin
      ie_total_q <= '0;
    end else if (grant || null_start) begin
      ie_total_q <= ie_total_q + 8'd1;
    end
  end

  assign ie_count = ie_total_q;

  // -------------------------------------------------------------------------
  // Chain stage
  // -------------------------------------------------------------------------
  logic          record_clk;
  chain_record_t record_next;

  always_comb begin
    record_next = rec_in;
    if (grant && demand_fits) begin
      record_next.remaining = '0;
    end else if (grant) begin
      record_next.remaining = demand_minus_free[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_out_valid <= 1'b0;
    end else begin
      rec_out_valid <= rec_in_valid;
    end
  end

  maps_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (rec_in_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_out <= record_next;
  end

  // -------------------------------------------------------------------------
  // IE staging FIFO
  // -------------------------------------------------------------------------
  // Depth 2 is enough, so the FIFO has no full check. The writer always
  // serves slice 2k first, so that slice never holds more than one IE. Slice
  // 2k+1 is passed over only in the cycle after slice 2k took an IE, and if
  // it also takes an IE at that edge, both belong to one flow that has used
  // up channel 2k for the rest of the pass. Slice 2k+1 therefore gains a
  // second entry at most once a pass and never a third. This needs the first
  // record at slice 0 no earlier than four cycles after reserve_start, and
  // null_start no earlier than the cycle in which slice 15 holds the last
  // record at its output.
  logic                                push;
  logic                                pop;
  logic [13:0]                         push_sid;
  logic [3:0]                          push_iuc;
  logic [31:0]                         push_word;
  logic [POINTER_BITS-1:0]             write_pointer_q;
  logic [POINTER_BITS-1:0]             read_pointer_q;
  logic [COUNT_BITS-1:0]               stage_count_q;
  logic [IE_STAGE_DEPTH-1:0][31:0]     stage_words;

  assign push = grant || null_start;
  assign pop  = ie_valid && ie_ready;

  always_comb begin
    if (null_start) begin
      push_sid = '0;
      push_iuc = NULL_IUC;
    end else if (region0_step_q) begin
      push_sid = CONTENTION_SID;
      push_iuc = region0_iuc_q;
    end else if (region1_step_q) begin
      push_sid = CONTENTION_SID;
      push_iuc = region1_iuc_q;
    end else begin
      push_sid = rec_in.sid;
      push_iuc = DATA_IUC;
    end
  end

  assign push_word = {push_sid, push_iuc, next_q};

  for (genvar entry = 0; entry < IE_STAGE_DEPTH; entry++) begin : gen_stage
    logic        entry_load;
    logic        entry_clk;
    logic [31:0] word_q;

    assign entry_load = push && (write_pointer_q == POINTER_BITS'(entry));

    maps_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= push_word;
    end

    assign stage_words[entry] = word_q;
  end

  // pointers and occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
    end else if (push && (write_pointer_q == POINTER_BITS'(IE_STAGE_DEPTH - 1))) begin
      write_pointer_q <= '0;
    end else if (push) begin
      write_pointer_q <= write_pointer_q + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
    end else if (pop && (read_pointer_q == POINTER_BITS'(IE_STAGE_DEPTH - 1))) begin
      read_pointer_q <= '0;
    end else if (pop) begin
      read_pointer_q <= read_pointer_q + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_count_q <= '0;
    end else if (push && !pop) begin
      stage_count_q <= stage_count_q + 1'b1;
    end else if (pop && !push) begin
      stage_count_q <= stage_count_q - 1'b1;
    end
  end

  assign staging_empty = stage_count_q == '0;
  assign ie_valid      = !staging_empty;
  assign ie_word       = stage_words[read_pointer_q];

endmodule
