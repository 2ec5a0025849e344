// ---------------------------------------------------------------------------
// maps_emitter.sv : MAP headers, IE pairs and acknowledges out
// ---------------------------------------------------------------------------
module maps_emitter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // MAP stream
  output logic             map_valid,
  output logic [63:0]      map_data,
  output logic [1:0]       map_kind,
  output logic             map_last,
  input  logic             map_ready,

  // build control
  input  logic             emit_start,
  input  logic [31:0]      alloc_start,
  input  logic             overrun,
  output logic             emit_done,
  input  logic             ack_enable,

  // IE counts of the slices
  input  logic [15:0][7:0] ie_count,

  // map store reads
  output logic [7:0]       rd_valid,
  output logic             rd_channel_sel,
  output logic [6:0]       rd_pair,
  input  logic [7:0]       rd_data_valid,
  input  logic [7:0][31:0] rd_data0,
  input  logic [7:0][31:0] rd_data1,

  // acknowledges
  input  logic             ack_valid,
  input  logic [15:0]      ack_word,
  output logic             ack_ready
);

  // A slot spends six cycles from issue to the output FIFO: request, store
  // address, store read, capture, row hop and return hop. With one beat in
  // the FIFO as well, eight entries keep one beat a cycle.
  localparam int SLOT_STAGES  = 6;
  localparam int OUTPUT_DEPTH = 8;

  localparam logic [1:0] KIND_IE     = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_ACK    = 2'd2;

  typedef struct packed {
    logic       header;
    logic       last;
    logic       blank_odd;
    logic [3:0] channel;
    logic [7:0] count;
  } slot_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic        last;
    logic [63:0] data;
  } beat_t;

  logic       set_active_q;
  logic       set_issued_q;
  logic       set_done;
  logic [2:0] in_flight_q;
  logic [3:0] output_write_q;
  logic [3:0] output_read_q;
  logic [3:0] output_count;
  logic       output_empty;

  // -------------------------------------------------------------------------
  // Set header fields
  // -------------------------------------------------------------------------
  logic        header_clk;
  logic [31:0] alloc_start_q;
  logic        overrun_q;

  maps_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (emit_start),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    alloc_start_q <= alloc_start;
    overrun_q     <= overrun;
  end

  // -------------------------------------------------------------------------
  // Slot issue
  // -------------------------------------------------------------------------
  // Each channel issues one header slot and then one read slot per IE pair.
  // A slot is issued only when the FIFO has room for it and every slot still
  // in flight, so nothing downstream of the stores ever stalls.
  logic       header_next_q;
  logic [3:0] channel_q;
  logic [6:0] pair_q;
  logic [6:0] last_pair_q;
  logic       count_odd_q;
  logic [4:0] committed;
  logic       issue;
  logic       issue_header;
  logic       issue_read;
  logic       last_pair;
  logic [7:0] channel_count;
  logic [7:0] channel_count_less_one;

  assign committed              = {2'b00, in_flight_q} + {1'b0, output_count};
  assign issue                  = set_active_q && !set_issued_q && (committed < 5'(OUTPUT_DEPTH));
  assign issue_header           = issue && header_next_q;
  assign issue_read             = issue && !header_next_q;
  assign last_pair              = pair_q == last_pair_q;
  assign channel_count          = ie_count[channel_q];
  assign channel_count_less_one = channel_count - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_active_q  <= 1'b0;
      set_issued_q  <= 1'b0;
      header_next_q <= 1'b0;
    end else if (emit_start) begin
      set_active_q  <= 1'b1;
      set_issued_q  <= 1'b0;
      header_next_q <= 1'b1;
    end else if (set_done) begin
      set_active_q  <= 1'b0;
    end else if (issue_header) begin
      header_next_q <= 1'b0;
    end else if (issue_read && last_pair) begin
      header_next_q <= 1'b1;
      set_issued_q  <= channel_q == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_start) begin
      channel_q <= '0;
    end else if (issue_read && last_pair) begin
      channel_q <= channel_q + 4'd1;
    end
  end

  // pair counter and the last pair of the channel
  always_ff @(posedge clk) begin
    if (issue_header) begin
      pair_q      <= '0;
      last_pair_q <= channel_count_less_one[7:1];
      count_odd_q <= channel_count[0];
    end else if (issue_read) begin
      pair_q      <= pair_q + 7'd1;
    end
  end

  // store read request, the first slot stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else if (issue_read) begin
      rd_valid <= 8'b1 << channel_q[3:1];
    end else begin
      rd_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    rd_channel_sel <= channel_q[0];
    rd_pair        <= pair_q;
  end

  // -------------------------------------------------------------------------
  // Slot pipeline
  // -------------------------------------------------------------------------
  // The slot tags run beside the store read so that each reaches the return
  // hop in the same cycle as its data.
  logic [SLOT_STAGES-1:0] slot_valid_q;
  slot_t                  slot_q [SLOT_STAGES];
  slot_t                  slot_new;
  logic                   slot_out_valid;
  slot_t                  slot_out;

  assign slot_new.header    = issue_header;
  assign slot_new.last      = last_pair;
  assign slot_new.blank_odd = last_pair && count_odd_q;
  assign slot_new.channel   = channel_q;
  assign slot_new.count     = channel_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
    end else begin
      slot_valid_q <= {slot_valid_q[SLOT_STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    slot_q[0] <= slot_new;
    for (int stage = 1; stage < SLOT_STAGES; stage++) begin
      slot_q[stage] <= slot_q[stage-1];
    end
  end

  assign slot_out_valid = slot_valid_q[SLOT_STAGES-1];
  assign slot_out       = slot_q[SLOT_STAGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight_q <= '0;
    end else if (issue && !slot_out_valid) begin
      in_flight_q <= in_flight_q + 3'd1;
    end else if (slot_out_valid && !issue) begin
      in_flight_q <= in_flight_q - 3'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Store read capture
  // -------------------------------------------------------------------------
  // Read data is valid only from the falling edge to the next rising edge, so
  // each store has its own capture registers, placed beside its read pins. A
  // store that was not read returns zero, and the rows merge by OR.
  logic [7:0][63:0] store_return;

  for (genvar store = 0; store < 8; store++) begin : gen_store
    logic        port0_clk;
    logic        port1_clk;
    logic [31:0] port0_capture_q;
    logic [31:0] port1_capture_q;
    logic        capture_valid_q;

    maps_clock_gate u_port0_gate (
      .clk         (clk),
      .enable      (rd_data_valid[store]),
      .test_enable (scan_en),
      .gated_clk   (port0_clk)
    );

    maps_clock_gate u_port1_gate (
      .clk         (clk),
      .enable      (rd_data_valid[store]),
      .test_enable (scan_en),
      .gated_clk   (port1_clk)
    );

    always_ff @(posedge port0_clk) begin
      port0_capture_q <= rd_data0[store];
    end

    always_ff @(posedge port1_clk) begin
      port1_capture_q <= rd_data1[store];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_valid_q <= 1'b0;
      end else begin
        capture_valid_q <= rd_data_valid[store];
      end
    end

    assign store_return[store] = {port0_capture_q, port1_capture_q} & {64{capture_valid_q}};
  end

  // row hops and return hop
  logic [63:0] lower_row_q;
  logic [63:0] upper_row_q;
  logic [63:0] return_q;

  always_ff @(posedge clk) begin
    lower_row_q <= store_return[0] | store_return[1] | store_return[2] | store_return[3];
    upper_row_q <= store_return[4] | store_return[5] | store_return[6] | store_return[7];
    return_q    <= lower_row_q | upper_row_q;
  end

  // -------------------------------------------------------------------------
  // Beat assembly
  // -------------------------------------------------------------------------
  logic        ack_accept;
  logic        output_write;
  beat_t       beat_new;
  logic [63:0] header_data;
  logic [31:0] odd_ie;

  // Acknowledges wait while a set is active, so they never share the FIFO
  // write with a slot.
  assign ack_ready    = ack_enable && !set_active_q && (output_count != 4'(OUTPUT_DEPTH));
  assign ack_accept   = ack_valid && ack_ready;
  assign output_write = slot_out_valid || ack_accept;

  assign header_data = {slot_out.channel, slot_out.count, 3'b000, overrun_q, 16'h0000, alloc_start_q};
  assign odd_ie      = slot_out.blank_odd ? 32'd0 : return_q[31:0];

  always_comb begin
    if (slot_out_valid && slot_out.header) begin
      beat_new.kind = KIND_HEADER;
      beat_new.last = 1'b0;
      beat_new.data = header_data;
    end else if (slot_out_valid) begin
      beat_new.kind = KIND_IE;
      beat_new.last = slot_out.last;
      beat_new.data = {return_q[63:32], odd_ie};
    end else begin
      beat_new.kind = KIND_ACK;
      beat_new.last = 1'b1;
      beat_new.data = {ack_word, 48'd0};
    end
  end

  // -------------------------------------------------------------------------
  // Output FIFO
  // -------------------------------------------------------------------------
  beat_t [OUTPUT_DEPTH-1:0] output_entries;

  for (genvar entry = 0; entry < OUTPUT_DEPTH; entry++) begin : gen_output
    logic  entry_load;
    logic  entry_clk;
    beat_t beat_q;

    assign entry_load = output_write && (output_write_q[2:0] == 3'(entry));

    maps_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_q <= beat_new;
    end

    assign output_entries[entry] = beat_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_write_q <= '0;
    end else if (output_write) begin
      output_write_q <= output_write_q + 4'd1;
    end
  end

  assign output_count = output_write_q - output_read_q;
  assign output_empty = output_write_q == output_read_q;

  // -------------------------------------------------------------------------
  // Output register
  // -------------------------------------------------------------------------
  // map_ready is not registered. It reaches only the enables of the output
  // register and the FIFO read pointer, both beside the MAP pins.
  logic output_load;
  logic output_pop;

  assign output_load = !map_valid || map_ready;
  assign output_pop  = output_load && !output_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
    end else if (output_load) begin
      map_valid <= !output_empty;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_read_q <= '0;
    end else if (output_pop) begin
      output_read_q <= output_read_q + 4'd1;
    end
  end

  beat_t output_head;

  assign output_head = output_entries[output_read_q[2:0]];

  // map_kind and map_last are reset so that they are known before the first
  // beat, map_data is not
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_kind <= KIND_IE;
      map_last <= 1'b0;
    end else if (output_pop) begin
      map_kind <= output_head.kind;
      map_last <= output_head.last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_pop) begin
      map_data <= output_head.data;
    end
  end

  // -------------------------------------------------------------------------
  // Set completion
  // -------------------------------------------------------------------------
  // emit_done is a one-cycle pulse, one clock after the edge at which channel
  // 15's last beat transfers.
  assign set_done = set_active_q && set_issued_q && (in_flight_q == 3'd0) && output_empty && !map_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_done <= 1'b0;
    end else begin
      emit_done <= set_done;
    end
  end

endmodule
