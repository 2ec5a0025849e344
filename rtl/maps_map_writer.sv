// ---------------------------------------------------------------------------
// maps_map_writer.sv : map store and its write and read ports
// ---------------------------------------------------------------------------
module maps_map_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // staged IEs, index 0 from slice 2k and index 1 from slice 2k+1
  input  logic [1:0]       ie_valid,
  input  logic [1:0][31:0] ie_word,
  output logic [1:0]       ie_ready,

  // build control
  input  logic             reserve_start,

  // emission reads
  input  logic             rd_valid,
  input  logic             rd_channel_sel,
  input  logic [6:0]       rd_pair,
  output logic             rd_data_valid,
  output logic [31:0]      rd_data0,
  output logic [31:0]      rd_data1
);

  // -------------------------------------------------------------------------
  // Write arbitration
  // -------------------------------------------------------------------------
  // Slice 2k always goes first. The staging FIFOs rely on this order to stay
  // within two entries.
  logic       write;
  logic       write_channel;
  logic [7:0] write_index;

  assign write         = ie_valid[0] || ie_valid[1];
  assign write_channel = !ie_valid[0];
  assign ie_ready[0]   = ie_valid[0];
  assign ie_ready[1]   = ie_valid[1] && !ie_valid[0];

  // write index per channel
  logic [1:0][7:0] write_index_q;

  always_ff @(posedge clk) begin
    if (reserve_start) begin
      write_index_q <= '0;
    end else if (write) begin
      write_index_q[write_channel] <= write_index + 8'd1;
    end
  end

  assign write_index = write_index_q[write_channel];

  // -------------------------------------------------------------------------
  // Read address registers
  // -------------------------------------------------------------------------
  // The emitter is up to 4.4 mm away, so its request is registered here and
  // both ports are addressed from these flops beside port 0.
  logic       read_valid_q;
  logic       read_clk;
  logic       read_channel_q;
  logic [6:0] read_pair_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q  <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      read_valid_q  <= rd_valid;
      rd_data_valid <= read_valid_q;
    end
  end

  maps_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_channel_q <= rd_channel_sel;
    read_pair_q    <= rd_pair;
  end

  // -------------------------------------------------------------------------
  // Map store
  // -------------------------------------------------------------------------
  // Port 0 writes during the pass and reads IE 2j during emission, port 1
  // reads IE 2j+1. The two phases never overlap.
  logic [8:0] port0_address;

  assign port0_address = write ? {write_channel, write_index} : {read_channel_q, read_pair_q, 1'b0};

  maps_sram_512x32 u_map_store (
    .clk           (clk),
    .p0_enable     (write || read_valid_q),
    .p0_write      (write),
    .p0_byte_mask  (4'hf),
    .p0_address    (port0_address),
    .p0_write_data (ie_word[write_channel]),
    .p0_read_data  (rd_data0),
    .p1_enable     (read_valid_q),
    .p1_address    ({read_channel_q, read_pair_q, 1'b1}),
    .p1_read_data  (rd_data1)
  );

endmodule
