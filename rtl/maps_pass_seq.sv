// ---------------------------------------------------------------------------
// maps_pass_seq.sv : flow order of one allocation pass
// ---------------------------------------------------------------------------
module maps_pass_seq (
  input  logic        clk,
  input  logic        rst_n,

  // class table
  input  logic [79:0] class_first,
  input  logic        table_applied,

  // pass
  input  logic        pass_start,
  output logic        read_valid,
  output logic [8:0]  read_flow,
  output logic [2:0]  read_class
);

  // -------------------------------------------------------------------------
  // Class bounds
  // -------------------------------------------------------------------------
  logic [9:0] first [0:8];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      first[c] = class_first[10*c +: 10];
    end
    first[8] = 10'd512;
  end

  // These follow the live table every cycle. The table is constant from the
  // end of the drain, and the reservation phase outlasts the cycle that they
  // need to settle.
  // Packed, so that synthesis keeps the register names of the RTL. As an
  // unpacked array it became a memory, whose words were merged and renamed.
  logic [7:0]      nonempty_q;
  logic [7:0][8:0] size_minus1_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      nonempty_q[c]    <= first[c] != first[c+1];
      size_minus1_q[c] <= 9'(first[c+1] - first[c] - 10'd1);
    end
  end

  // -------------------------------------------------------------------------
  // Rotating start of each class
  // -------------------------------------------------------------------------
  // The start is kept as a flow index rather than an offset, so a table
  // write resets it to the class's first flow.
  logic       pass_end;
  logic [8:0] start_q [0:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        start_q[c] <= 9'(64 * c);
      end
    end else if (table_applied) begin
      for (int c = 0; c < 8; c++) begin
        start_q[c] <= first[c][8:0];
      end
    end else if (pass_end) begin
      for (int c = 0; c < 8; c++) begin
        if (nonempty_q[c]) begin
          start_q[c] <= ({1'b0, start_q[c]} + 10'd1 == first[c+1]) ? first[c][8:0] : start_q[c] + 9'd1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Flow order
  // -------------------------------------------------------------------------
  logic       valid_q;
  logic [7:0] class_q;
  logic [8:0] flow_q;
  logic [8:0] left_q;

  logic       class_end;
  logic       class_switch;
  logic [7:0] candidates;
  logic [7:0] next_class;
  logic       next_exists;
  logic [8:0] next_start;
  logic [8:0] next_size_minus1;
  logic [9:0] current_first;
  logic [9:0] current_end;
  logic [9:0] flow_plus1;

  assign class_end    = valid_q && (left_q == 9'd0);
  assign class_switch = pass_start || class_end;

  // non-empty classes after the current one, or every one at the start
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      candidates[c] = nonempty_q[c] && (pass_start || (class_q & ((8'd1 << c) - 8'd1)) != 8'd0);
    end
  end

  always_comb begin
    next_class = 8'd0;
    for (int c = 7; c >= 0; c--) begin
      if (candidates[c]) begin
        next_class = 8'd1 << c;
      end
    end
  end

  assign next_exists = candidates != 8'd0;

  always_comb begin
    next_start       = 9'd0;
    next_size_minus1 = 9'd0;
    current_first    = 10'd0;
    current_end      = 10'd0;
    for (int c = 0; c < 8; c++) begin
      next_start       = next_start       | (next_class[c] ? start_q[c]       : 9'd0);
      next_size_minus1 = next_size_minus1 | (next_class[c] ? size_minus1_q[c] : 9'd0);
      current_first    = current_first    | (class_q[c]    ? first[c]         : 10'd0);
      current_end      = current_end      | (class_q[c]    ? first[c+1]       : 10'd0);
    end
  end

  assign flow_plus1 = {1'b0, flow_q} + 10'd1;
  assign pass_end   = class_end && !next_exists;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      class_q <= 8'd0;
    end else if (class_switch) begin
      valid_q <= next_exists;
      class_q <= next_class;
    end
  end

  always_ff @(posedge clk) begin
    if (class_switch) begin
      flow_q <= next_start;
      left_q <= next_size_minus1;
    end else if (valid_q) begin
      flow_q <= (flow_plus1 == current_end) ? current_first[8:0] : flow_plus1[8:0];
      left_q <= left_q - 9'd1;
    end
  end

  assign read_valid = valid_q;
  assign read_flow  = flow_q;

  always_comb begin
    read_class = 3'd0;
    for (int c = 0; c < 8; c++) begin
      if (class_q[c]) begin
        read_class = 3'(c);
      end
    end
  end

endmodule
