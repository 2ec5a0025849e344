// ---------------------------------------------------------------------------
// maps_ingress.sv : request stream parser and configuration registers
// ---------------------------------------------------------------------------
module maps_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // request stream
  input  logic         req_valid,
  input  logic [63:0]  req_data,
  output logic         req_ready,

  // build control
  input  logic         accept_enable,
  input  logic         config_hold,
  output logic         drained,

  // flow table operations
  output logic         op_valid,
  output logic         op_param,
  output logic [8:0]   op_flow,
  output logic [31:0]  op_value,

  // class table
  output logic [79:0]  class_first,
  output logic [127:0] class_depth,
  output logic         table_applied,

  // global fields
  output logic [13:0]  sid_base,
  output logic [31:0]  map_lead,

  // slice configuration
  output logic         cfg_valid,
  output logic [3:0]   cfg_channel,
  output logic [1:0]   cfg_kind,
  output logic [15:0]  cfg_length,
  output logic [3:0]   cfg_iuc,

  // acknowledges
  output logic         ack_valid,
  output logic [15:0]  ack_word,
  input  logic         ack_ready
);

  // -------------------------------------------------------------------------
  // Packet types and status codes
  // -------------------------------------------------------------------------
  localparam logic [3:0] TYPE_REQUEST    = 4'd1;
  localparam logic [3:0] TYPE_FLOW_PARAM = 4'd2;
  localparam logic [3:0] TYPE_CLASS      = 4'd3;
  localparam logic [3:0] TYPE_CHANNEL    = 4'd4;
  localparam logic [3:0] TYPE_CONTENTION = 4'd5;
  localparam logic [3:0] TYPE_GLOBAL     = 4'd6;

  localparam logic [3:0] STATUS_OK       = 4'd0;
  localparam logic [3:0] STATUS_UNKNOWN  = 4'd1;
  localparam logic [3:0] STATUS_RANGE    = 4'd2;
  localparam logic [3:0] STATUS_SEQUENCE = 4'd3;
  localparam logic [3:0] STATUS_INVALID  = 4'd4;

  // -------------------------------------------------------------------------
  // Input register
  // -------------------------------------------------------------------------
  logic        input_valid_q;
  logic [63:0] input_data_q;
  logic [3:0]  fifo_count_q;
  logic [4:0]  fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= req_valid && req_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data_q <= req_data;
  end

  // Ready is registered, so it counts the beat that may arrive while it is
  // still high. Pops are left out, which costs a cycle of ready at most.
  assign fill = {1'b0, fifo_count_q} + {4'd0, input_valid_q} + {4'd0, req_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= accept_enable && (fill <= 5'd7);
    end
  end

  // -------------------------------------------------------------------------
  // FIFO
  // -------------------------------------------------------------------------
  logic [63:0] fifo_entry [0:7];
  logic [2:0]  fifo_write_q;
  logic [2:0]  fifo_read_q;
  logic        fifo_pop;

  for (genvar i = 0; i < 8; i++) begin : gen_fifo_entry
    logic        entry_clk;
    logic [63:0] entry_q;

    maps_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (input_valid_q && (fifo_write_q == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= input_data_q;
    end

    assign fifo_entry[i] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_q <= 3'd0;
      fifo_read_q  <= 3'd0;
      fifo_count_q <= 4'd0;
    end else begin
      if (input_valid_q) begin
        fifo_write_q <= fifo_write_q + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read_q <= fifo_read_q + 3'd1;
      end
      fifo_count_q <= fifo_count_q + {3'd0, input_valid_q} - {3'd0, fifo_pop};
    end
  end

  // -------------------------------------------------------------------------
  // Head register
  // -------------------------------------------------------------------------
  // The oldest beat is decoded from its own register, so the FIFO's read
  // mux stays out of the decode paths.
  logic        head_valid_q;
  logic [63:0] head_q;
  logic        head_clk;
  logic        pop;

  assign fifo_pop = (fifo_count_q != 4'd0) && (!head_valid_q || pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (!head_valid_q || pop) begin
      head_valid_q <= fifo_count_q != 4'd0;
    end
  end

  maps_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= fifo_entry[fifo_read_q];
  end

  // Nothing is held once ready has been low for a cycle with every stage empty.
  assign drained = !req_ready && !input_valid_q && (fifo_count_q == 4'd0) && !head_valid_q;

  // -------------------------------------------------------------------------
  // Decode
  // -------------------------------------------------------------------------
  logic [3:0] head_type;
  logic       is_request;
  logic       is_param;
  logic       is_class;
  logic       is_channel;
  logic       is_contention;
  logic       is_global;
  logic       length_in_range;
  logic [2:0] ack_count_q;
  logic       ack_room;

  assign head_type       = head_q[63:60];
  assign is_request      = head_type == TYPE_REQUEST;
  assign is_param        = head_type == TYPE_FLOW_PARAM;
  assign is_class        = head_type == TYPE_CLASS;
  assign is_channel      = head_type == TYPE_CHANNEL;
  assign is_contention   = head_type == TYPE_CONTENTION;
  assign is_global       = head_type == TYPE_GLOBAL;
  assign length_in_range = head_q[15:14] == 2'd0;
  assign ack_room        = ack_count_q != 3'd4;

  // Every packet but REQUEST is acknowledged, so each waits for room in the
  // acknowledge queue and, during a build, for the MAP set to end.
  assign pop = head_valid_q && (is_request || (!config_hold && ack_room));

  // -------------------------------------------------------------------------
  // Flow table operations
  // -------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= pop && (is_request || is_param);
    end
  end

  always_ff @(posedge clk) begin
    op_param <= is_param;
    op_flow  <= head_q[56:48];
    op_value <= {head_q[32], 3'b000, head_q[27:16], head_q[15:0]};
  end

  // -------------------------------------------------------------------------
  // Class table
  // -------------------------------------------------------------------------
  logic [1:0] class_index;
  logic [9:0] high_first;
  logic [9:0] low_first;
  logic       class_pop;
  logic       class_partial_q;
  logic [1:0] class_expected_q;
  logic       class_in_sequence;
  logic       class_restart;
  logic       class_final;
  logic       class_ok_q;
  logic [9:0] previous_first;
  logic       class_beat_ok;
  logic       table_valid;
  logic       table_apply;

  logic [51:0] stage_q [0:2];
  logic        table_clk;

  assign class_index = head_q[59:58];
  assign high_first  = head_q[57:48];
  assign low_first   = head_q[25:16];
  assign class_pop   = pop && is_class;

  assign class_restart     = class_index == 2'd0;
  assign class_in_sequence = class_restart || (class_partial_q && (class_index == class_expected_q));
  assign class_final       = class_index == 2'd3;

  // staged first entry of the class just below this beat
  always_comb begin
    case (class_index)
      2'd1:    previous_first = stage_q[0][51:42];
      2'd2:    previous_first = stage_q[1][51:42];
      default: previous_first = stage_q[2][51:42];
    endcase
  end

  // order checks, two classes a beat
  assign class_beat_ok = (class_restart ? (low_first == 10'd0) : (class_ok_q && (previous_first <= low_first)))
                         && (low_first <= high_first);
  assign table_valid   = class_beat_ok && (high_first <= 10'd512);
  assign table_apply   = class_pop && class_in_sequence && class_final && table_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_partial_q  <= 1'b0;
      class_expected_q <= 2'd0;
      class_ok_q       <= 1'b0;
    end else if (class_pop) begin
      class_partial_q  <= class_in_sequence && !class_final;
      class_expected_q <= class_index + 2'd1;
      class_ok_q       <= class_beat_ok;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : gen_stage
    logic        beat_clk;
    logic [51:0] beat_q;

    maps_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (class_pop && class_in_sequence && (class_index == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_q <= {high_first, head_q[47:32], low_first, head_q[15:0]};
    end

    assign stage_q[i] = beat_q;
  end

  // The gates of registers with reset values stay open during reset. A
  // simulation whose reset net starts low has no reset edge, and these
  // registers would otherwise keep their initial values.
  maps_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_apply || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        class_first[10*c +: 10] <= 10'(64 * c);
        class_depth[16*c +: 16] <= 16'hffff;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        class_first[20*i +: 10]      <= stage_q[i][25:16];
        class_depth[32*i +: 16]      <= stage_q[i][15:0];
        class_first[20*i + 10 +: 10] <= stage_q[i][51:42];
        class_depth[32*i + 16 +: 16] <= stage_q[i][41:26];
      end
      class_first[69:60]   <= low_first;
      class_depth[111:96]  <= head_q[15:0];
      class_first[79:70]   <= high_first;
      class_depth[127:112] <= head_q[47:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_applied <= 1'b0;
    end else begin
      table_applied <= table_apply;
    end
  end

  // -------------------------------------------------------------------------
  // Global fields
  // -------------------------------------------------------------------------
  logic global_clk;

  maps_clock_gate u_global_gate (
    .clk         (clk),
    .enable      ((pop && is_global) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (global_clk)
  );

  always_ff @(posedge global_clk or negedge rst_n) begin
    if (!rst_n) begin
      sid_base <= 14'd0;
      map_lead <= 32'd0;
    end else begin
      sid_base <= head_q[45:32];
      map_lead <= head_q[31:0];
    end
  end

  // -------------------------------------------------------------------------
  // Slice configuration broadcast
  // -------------------------------------------------------------------------
  logic cfg_write;
  logic cfg_clk;

  assign cfg_write = pop && (is_channel || is_contention) && length_in_range;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= cfg_write;
    end
  end

  maps_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_write),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_channel <= head_q[51:48];
    cfg_kind    <= is_channel ? 2'd0 : {head_q[44], !head_q[44]};
    cfg_length  <= head_q[15:0];
    cfg_iuc     <= is_channel ? 4'd0 : head_q[35:32];
  end

  // -------------------------------------------------------------------------
  // Acknowledges
  // -------------------------------------------------------------------------
  logic        ack_push;
  logic [3:0]  ack_status;
  logic [7:0]  ack_sequence_q;
  // Packed, so that synthesis keeps the register names of the RTL. As an
  // unpacked array it became a memory, whose constant bit was dropped and
  // the bits above it renumbered.
  logic [3:0][15:0] ack_entry_q;
  logic [1:0]  ack_write_q;
  logic [1:0]  ack_read_q;
  logic        ack_pop;

  // In-sequence class beats other than the last are not acknowledged.
  assign ack_push = pop && !is_request && !(is_class && class_in_sequence && !class_final);

  always_comb begin
    if (is_class) begin
      if (!class_in_sequence) begin
        ack_status = STATUS_SEQUENCE;
      end else if (table_valid) begin
        ack_status = STATUS_OK;
      end else begin
        ack_status = STATUS_INVALID;
      end
    end else if (is_channel || is_contention) begin
      ack_status = length_in_range ? STATUS_OK : STATUS_RANGE;
    end else if (is_param || is_global) begin
      ack_status = STATUS_OK;
    end else begin
      ack_status = STATUS_UNKNOWN;
    end
  end

  assign ack_pop = ack_valid && ack_ready;

  always_ff @(posedge clk) begin
    if (ack_push) begin
      ack_entry_q[ack_write_q] <= {head_type, ack_status, ack_sequence_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_sequence_q <= 8'd0;
      ack_write_q    <= 2'd0;
      ack_read_q     <= 2'd0;
      ack_count_q    <= 3'd0;
    end else begin
      if (ack_push) begin
        ack_sequence_q <= ack_sequence_q + 8'd1;
        ack_write_q    <= ack_write_q + 2'd1;
      end
      if (ack_pop) begin
        ack_read_q <= ack_read_q + 2'd1;
      end
      ack_count_q <= ack_count_q + {2'd0, ack_push} - {2'd0, ack_pop};
    end
  end

  assign ack_valid = ack_count_q != 3'd0;
  assign ack_word  = ack_entry_q[ack_read_q];

endmodule
