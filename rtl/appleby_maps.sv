// ---------------------------------------------------------------------------
// appleby_maps.sv : DOCSIS upstream MAP scheduler, top level
// ---------------------------------------------------------------------------
module appleby_maps
  import maps_pkg::*;
(
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ts_clk,
  input  logic        ts_rst_n,

  // request stream from the upstream MAC
  input  logic        req_valid,
  input  logic [63:0] req_data,
  output logic        req_ready,

  // MAP stream to the downstream framer
  output logic        map_valid,
  output logic [63:0] map_data,
  output logic [1:0]  map_kind,
  output logic        map_last,
  input  logic        map_ready,

  // timestamp from the timing block
  input  logic [31:0] ts_time,
  input  logic        ts_build,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------
  logic ts_domain_clk;
  logic rst_n;

  // In test mode the timestamp registers shift on core_clk.
  maps_clock_mux u_ts_clock_mux (
    .clk0    (ts_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (ts_domain_clk)
  );

  maps_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // -------------------------------------------------------------------------
  // Timestamp crossing
  // -------------------------------------------------------------------------
  logic        trigger;
  logic [31:0] trigger_time;

  maps_ts_sync u_ts_sync (
    .ts_domain_clk (ts_domain_clk),
    .ts_rst_n      (ts_rst_n),
    .test_mode     (test_mode),
    .ts_time       (ts_time),
    .ts_build      (ts_build),
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .trigger       (trigger),
    .trigger_time  (trigger_time)
  );

  // -------------------------------------------------------------------------
  // Build control
  // -------------------------------------------------------------------------
  logic        sweep_done;
  logic        drained;
  logic [15:0] staging_empty;
  logic        writeback_done;
  logic        emit_done;
  logic [31:0] map_lead;
  logic        accept_enable;
  logic        config_hold;
  logic        ack_enable;
  logic        reserve_start;
  logic        pass_start;
  logic        null_start;
  logic        emit_start;
  logic [31:0] alloc_start;
  logic        overrun;

  maps_build_ctrl u_build_ctrl (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .trigger        (trigger),
    .trigger_time   (trigger_time),
    .map_lead       (map_lead),
    .sweep_done     (sweep_done),
    .drained        (drained),
    .staging_empty  (staging_empty),
    .writeback_done (writeback_done),
    .emit_done      (emit_done),
    .accept_enable  (accept_enable),
    .config_hold    (config_hold),
    .ack_enable     (ack_enable),
    .reserve_start  (reserve_start),
    .pass_start     (pass_start),
    .null_start     (null_start),
    .emit_start     (emit_start),
    .alloc_start    (alloc_start),
    .overrun        (overrun)
  );

  // -------------------------------------------------------------------------
  // Ingress
  // -------------------------------------------------------------------------
  logic         op_valid;
  logic         op_param;
  logic [8:0]   op_flow;
  logic [31:0]  op_value;
  logic [79:0]  class_first;
  logic [127:0] class_depth;
  logic         table_applied;
  logic [13:0]  sid_base;
  logic         cfg_valid;
  logic [3:0]   cfg_channel;
  logic [1:0]   cfg_kind;
  logic [15:0]  cfg_length;
  logic [3:0]   cfg_iuc;
  logic         ack_valid;
  logic [15:0]  ack_word;
  logic         ack_ready;

  maps_ingress u_ingress (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_ready     (req_ready),
    .accept_enable (accept_enable),
    .config_hold   (config_hold),
    .drained       (drained),
    .op_valid      (op_valid),
    .op_param      (op_param),
    .op_flow       (op_flow),
    .op_value      (op_value),
    .class_first   (class_first),
    .class_depth   (class_depth),
    .table_applied (table_applied),
    .sid_base      (sid_base),
    .map_lead      (map_lead),
    .cfg_valid     (cfg_valid),
    .cfg_channel   (cfg_channel),
    .cfg_kind      (cfg_kind),
    .cfg_length    (cfg_length),
    .cfg_iuc       (cfg_iuc),
    .ack_valid     (ack_valid),
    .ack_word      (ack_word),
    .ack_ready     (ack_ready)
  );

  // -------------------------------------------------------------------------
  // Pass sequencer and flow table
  // -------------------------------------------------------------------------
  logic        pass_read_valid;
  logic [8:0]  pass_read_flow;
  logic [2:0]  pass_read_class;
  logic        read_valid;
  logic [8:0]  read_flow;
  logic [2:0]  read_class;
  logic [31:0] read_state;
  logic [31:0] read_param;

  logic          chain_valid  [0:16];
  chain_record_t chain_record [0:16];

  maps_pass_seq u_pass_seq (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .class_first   (class_first),
    .table_applied (table_applied),
    .pass_start    (pass_start),
    .read_valid    (pass_read_valid),
    .read_flow     (pass_read_flow),
    .read_class    (pass_read_class)
  );

  maps_flow_table u_flow_table (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sweep_done      (sweep_done),
    .op_valid        (op_valid),
    .op_param        (op_param),
    .op_flow         (op_flow),
    .op_value        (op_value),
    .pass_read_valid (pass_read_valid),
    .pass_read_flow  (pass_read_flow),
    .pass_read_class (pass_read_class),
    .read_valid      (read_valid),
    .read_flow       (read_flow),
    .read_class      (read_class),
    .read_state      (read_state),
    .read_param      (read_param),
    .exit_valid      (chain_valid[16]),
    .exit_record     (chain_record[16]),
    .writeback_done  (writeback_done)
  );

  // -------------------------------------------------------------------------
  // Token stage
  // -------------------------------------------------------------------------
  maps_token u_token (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .read_valid   (read_valid),
    .read_flow    (read_flow),
    .read_class   (read_class),
    .read_state   (read_state),
    .read_param   (read_param),
    .class_depth  (class_depth),
    .sid_base     (sid_base),
    .record_valid (chain_valid[0]),
    .record       (chain_record[0])
  );

  // -------------------------------------------------------------------------
  // Channel slices
  // -------------------------------------------------------------------------
  logic [15:0]       ie_valid;
  logic [15:0][31:0] ie_word;
  logic [15:0]       ie_ready;
  logic [15:0][7:0]  ie_count;

  // Two entries hold one flow a cycle without a stall, and this depth also
  // brings the cell count nearest the planned 36,000.
  localparam int IE_STAGE_DEPTH = 2;

  for (genvar c = 0; c < 16; c++) begin : gen_slice
    maps_slice #(
      .CHANNEL        (c),
      .IE_STAGE_DEPTH (IE_STAGE_DEPTH)
    ) u_slice (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .rec_in_valid  (chain_valid[c]),
      .rec_in        (chain_record[c]),
      .rec_out_valid (chain_valid[c+1]),
      .rec_out       (chain_record[c+1]),
      .cfg_valid     (cfg_valid),
      .cfg_channel   (cfg_channel),
      .cfg_kind      (cfg_kind),
      .cfg_length    (cfg_length),
      .cfg_iuc       (cfg_iuc),
      .reserve_start (reserve_start),
      .null_start    (null_start),
      .ie_valid      (ie_valid[c]),
      .ie_word       (ie_word[c]),
      .ie_ready      (ie_ready[c]),
      .ie_count      (ie_count[c]),
      .staging_empty (staging_empty[c])
    );
  end

  // -------------------------------------------------------------------------
  // Map writers
  // -------------------------------------------------------------------------
  logic [7:0]       rd_valid;
  logic             rd_channel_sel;
  logic [6:0]       rd_pair;
  logic [7:0]       rd_data_valid;
  logic [7:0][31:0] rd_data0;
  logic [7:0][31:0] rd_data1;

  for (genvar k = 0; k < 8; k++) begin : gen_writer
    maps_map_writer u_map_writer (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .ie_valid       (ie_valid[2*k +: 2]),
      .ie_word        (ie_word[2*k +: 2]),
      .ie_ready       (ie_ready[2*k +: 2]),
      .reserve_start  (reserve_start),
      .rd_valid       (rd_valid[k]),
      .rd_channel_sel (rd_channel_sel),
      .rd_pair        (rd_pair),
      .rd_data_valid  (rd_data_valid[k]),
      .rd_data0       (rd_data0[k]),
      .rd_data1       (rd_data1[k])
    );
  end

  // -------------------------------------------------------------------------
  // Emitter
  // -------------------------------------------------------------------------
  maps_emitter u_emitter (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .map_valid      (map_valid),
    .map_data       (map_data),
    .map_kind       (map_kind),
    .map_last       (map_last),
    .map_ready      (map_ready),
    .emit_start     (emit_start),
    .alloc_start    (alloc_start),
    .overrun        (overrun),
    .emit_done      (emit_done),
    .ack_enable     (ack_enable),
    .ie_count       (ie_count),
    .rd_valid       (rd_valid),
    .rd_channel_sel (rd_channel_sel),
    .rd_pair        (rd_pair),
    .rd_data_valid  (rd_data_valid),
    .rd_data0       (rd_data0),
    .rd_data1       (rd_data1),
    .ack_valid      (ack_valid),
    .ack_word       (ack_word),
    .ack_ready      (ack_ready)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

endmodule
