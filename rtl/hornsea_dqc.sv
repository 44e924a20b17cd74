// DEEP quotient batch combiner: one row of C base-field columns in, one extension-field quotient out.
module hornsea_dqc
  import dqc_pkg::*;
#(
  parameter int unsigned INV_MULTIPLIERS = 3
) (
  // CLOCKS, RESETS AND TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // ROW STREAM
  input  logic [63:0]  s_axis_row_tdata,
  input  logic [31:0]  s_axis_row_tuser,
  input  logic         s_axis_row_tlast,
  input  logic         s_axis_row_tvalid,
  output logic         s_axis_row_tready,

  // PARTIAL QUOTIENT STREAM
  input  logic [127:0] s_axis_pq_tdata,
  input  logic         s_axis_pq_tlast,
  input  logic         s_axis_pq_tvalid,
  output logic         s_axis_pq_tready,

  // QUOTIENT STREAM
  output logic [127:0] m_axis_q_tdata,
  output logic         m_axis_q_tlast,
  output logic         m_axis_q_tvalid,
  input  logic         m_axis_q_tready,

  // APB
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;
  logic core_up_pclk;

  dqc_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  dqc_reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n)
  );

  // The APB side learns that the core is in reset from this copy.
  dqc_reset_sync u_core_reset_pclk (
    .clk         (pclk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_up_pclk)
  );

  // A copy of the core reset with a fanout of three closes the stream
  // handshakes at the moment rst_n falls, before the next clock edge.
  logic port_rst_n;
  logic row_tready;
  logic pq_tready;
  logic quot_tvalid;

  dqc_reset_sync u_port_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (port_rst_n)
  );

  assign s_axis_row_tready = row_tready & port_rst_n;
  assign s_axis_pq_tready = pq_tready & port_rst_n;
  assign m_axis_q_tvalid = quot_tvalid & port_rst_n;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // FREEZE
  logic [3:0] freeze;
  logic       quot_valid_next;

  dqc_stall_ctrl u_stall (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .m_axis_q_tready (m_axis_q_tready),
    .quot_valid_next (quot_valid_next),
    .freeze          (freeze)
  );

  // APB BRIDGE AND REGISTER FILE
  logic        req_level;
  logic [11:0] req_address;
  logic [31:0] req_write_data;
  logic [3:0]  req_strobe;
  logic        req_write;
  logic        ack_level;
  logic [31:0] rsp_read_data;
  logic        rsp_error;

  dqc_apb_bridge u_apb (
    .pclk           (pclk),
    .presetn        (apb_rst_n),
    .core_up        (core_up_pclk),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .pstrb          (pstrb),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .req            (req_level),
    .req_address    (req_address),
    .req_write_data (req_write_data),
    .req_strobe     (req_strobe),
    .req_write      (req_write),
    .ack            (ack_level),
    .rsp_read_data  (rsp_read_data),
    .rsp_error      (rsp_error)
  );

  logic [7:0]         num_columns;
  logic [BATCH_W-1:0] num_batches;
  ext_t               point_z;
  ext_t               sum_s;
  logic               start_request;
  logic               pass_start;
  logic               pass_active;
  logic               pass_done;
  logic [ROW_W-1:0]   rows_in_count;
  logic [ROW_W-1:0]   quotients_out_count;
  logic               alpha_write;
  logic               alpha_bank;
  logic [6:0]         alpha_address;
  logic [63:0]        alpha_data;
  logic               row_accepted;
  logic               quotient_sent;
  logic               err_row_range;
  logic               err_row_tlast;
  logic               err_pq_range;
  logic               err_pq_tlast;

  dqc_regfile u_regfile (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .req                 (req_level),
    .req_address         (req_address),
    .req_write_data      (req_write_data),
    .req_strobe          (req_strobe),
    .req_write           (req_write),
    .ack                 (ack_level),
    .rsp_read_data       (rsp_read_data),
    .rsp_error           (rsp_error),
    .pass_active         (pass_active),
    .pass_done           (pass_done),
    .rows_in_count       (rows_in_count),
    .quotients_out_count (quotients_out_count),
    .err_row_range       (err_row_range),
    .err_row_tlast       (err_row_tlast),
    .err_pq_range        (err_pq_range),
    .err_pq_tlast        (err_pq_tlast),
    .num_columns         (num_columns),
    .num_batches         (num_batches),
    .point_z             (point_z),
    .sum_s               (sum_s),
    .start_request       (start_request),
    .alpha_write         (alpha_write),
    .alpha_bank          (alpha_bank),
    .alpha_address       (alpha_address),
    .alpha_data          (alpha_data)
  );

  dqc_pass_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .num_batches         (num_batches),
    .start_request       (start_request),
    .row_accepted        (row_accepted),
    .quotient_sent       (quotient_sent),
    .pass_start          (pass_start),
    .pass_active         (pass_active),
    .pass_done           (pass_done),
    .rows_in_count       (rows_in_count),
    .quotients_out_count (quotients_out_count)
  );

  // ROW INGRESS
  logic       column_valid;
  logic       column_ready;
  felt_t      column_value;
  logic       column_last;
  logic       point_valid;
  logic       point_ready;
  felt_t      point_x;

  dqc_row_ingress u_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .freeze            (freeze[0]),
    .pass_start        (pass_start),
    .pass_active       (pass_active),
    .num_columns       (num_columns),
    .num_batches       (num_batches),
    .s_axis_row_tdata  (s_axis_row_tdata),
    .s_axis_row_tuser  (s_axis_row_tuser),
    .s_axis_row_tlast  (s_axis_row_tlast),
    .s_axis_row_tvalid (s_axis_row_tvalid),
    .s_axis_row_tready (row_tready),
    .column_valid      (column_valid),
    .column_ready      (column_ready),
    .column_value      (column_value),
    .column_last       (column_last),
    .point_valid       (point_valid),
    .point_ready       (point_ready),
    .point_x           (point_x),
    .row_accepted      (row_accepted),
    .err_range         (err_row_range),
    .err_tlast         (err_row_tlast)
  );

  // COLUMN COMBINER
  logic rowsum_valid;
  logic rowsum_ready;
  ext_t rowsum_value;

  dqc_column_combiner u_combiner (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .freeze        (freeze[1]),
    .pass_start    (pass_start),
    .sum_s         (sum_s),
    .column_valid  (column_valid),
    .column_ready  (column_ready),
    .column_value  (column_value),
    .column_last   (column_last),
    .alpha_write   (alpha_write),
    .alpha_bank    (alpha_bank),
    .alpha_address (alpha_address),
    .alpha_data    (alpha_data),
    .rowsum_valid  (rowsum_valid),
    .rowsum_ready  (rowsum_ready),
    .rowsum_value  (rowsum_value)
  );

  // BATCH INVERTER
  logic t_valid;
  ext_t t_value;
  logic t_taken;

  dqc_batch_inverter #(
    .MULTIPLIERS (INV_MULTIPLIERS)
  ) u_inverter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .freeze       (freeze[2]),
    .pass_start   (pass_start),
    .num_batches  (num_batches),
    .point_z      (point_z),
    .point_valid  (point_valid),
    .point_ready  (point_ready),
    .point_x      (point_x),
    .rowsum_valid (rowsum_valid),
    .rowsum_ready (rowsum_ready),
    .rowsum_value (rowsum_value),
    .t_valid      (t_valid),
    .t_value      (t_value),
    .t_taken      (t_taken)
  );

  // QUOTIENT STAGE
  dqc_quotient_stage u_quotient (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .freeze           (freeze[3]),
    .pass_start       (pass_start),
    .pass_active      (pass_active),
    .num_batches      (num_batches),
    .t_valid          (t_valid),
    .t_value          (t_value),
    .t_taken          (t_taken),
    .s_axis_pq_tdata  (s_axis_pq_tdata),
    .s_axis_pq_tlast  (s_axis_pq_tlast),
    .s_axis_pq_tvalid (s_axis_pq_tvalid),
    .s_axis_pq_tready (pq_tready),
    .m_axis_q_tdata   (m_axis_q_tdata),
    .m_axis_q_tlast   (m_axis_q_tlast),
    .m_axis_q_tvalid  (quot_tvalid),
    .m_axis_q_tready  (m_axis_q_tready),
    .quot_valid_next  (quot_valid_next),
    .quotient_sent    (quotient_sent),
    .err_range        (err_pq_range),
    .err_tlast        (err_pq_tlast)
  );

endmodule
