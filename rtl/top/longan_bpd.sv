module longan_bpd (
  input  logic        clk_in,
  input  logic        rst_in_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  logic        in_rst_n;
  logic        core_rst_n;
  logic        tck_rst_n;
  logic        engine_rst_n;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_ready;
  logic        fifo_hold;

  logic        write_valid;
  logic        write_half;
  logic [7:0]  write_addr;
  logic [35:0] write_data;
  logic        fill_done;
  logic        fill_done_half;
  logic [1:0]  half_full;
  logic [5:0]  snapshot_max_iter [2];
  logic [4:0]  snapshot_data_prior [2];
  logic [3:0]  snapshot_norm [2];
  logic [3:0]  snapshot_enable [2];

  logic [3:0]  win_valid;
  logic [3:0]  win_ready;
  logic [3:0]  win_last;
  logic [35:0] win_data [4];
  logic [3:0]  cmt_valid;
  logic        cmt_ready;
  logic [3:0]  cmt_last;
  logic [11:0] cmt_data [4];
  logic [5:0]  cfg_max_iter;
  logic [4:0]  cfg_data_prior;
  logic [3:0]  cfg_norm;
  logic [3:0]  cfg_enable;
  logic [3:0]  sts_busy;
  logic [8:0]  engine_fail [4];
  logic [7:0]  engine_scan_out [4];

  logic        mbist_request;
  logic        mbist_acknowledge;
  logic [39:0] mbist_status;
  logic        mbist_halt;
  logic        bist_mode;
  logic        bist_clear;
  logic        bist_read;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic        bist_pattern;
  logic [1:0]  window_fail;

  // reset synchronizers
  bpd_reset_sync u_reset_sync_in (
    .clk      (clk_in),
    .rst_pin_n(rst_in_n),
    .test_mode(test_mode),
    .rst_n    (in_rst_n)
  );

  bpd_reset_sync u_reset_sync_core (
    .clk      (clk_core),
    .rst_pin_n(rst_core_n),
    .test_mode(test_mode),
    .rst_n    (core_rst_n)
  );

  bpd_reset_sync u_reset_sync_tck (
    .clk      (tck),
    .rst_pin_n(trst_n),
    .test_mode(test_mode),
    .rst_n    (tck_rst_n)
  );

  always_ff @(posedge clk_core) begin
    engine_rst_n <= core_rst_n;
  end

  // input stream
  bpd_input_fifo u_input_fifo (
    .clk_in       (clk_in),
    .rst_in_n     (in_rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_ready   (beat_ready),
    .halt         (mbist_halt),
    .core_hold    (fifo_hold)
  );

  bpd_packet_parser u_packet_parser (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_last          (beat_last),
    .beat_ready         (beat_ready),
    .resync             (fifo_hold),
    .halt               (mbist_halt),
    .half_full          (half_full),
    .write_valid        (write_valid),
    .write_half         (write_half),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .fill_done          (fill_done),
    .fill_done_half     (fill_done_half),
    .snapshot_max_iter  (snapshot_max_iter),
    .snapshot_data_prior(snapshot_data_prior),
    .snapshot_norm      (snapshot_norm),
    .snapshot_enable    (snapshot_enable)
  );

  // window buffer and distribution
  bpd_window_buffer u_window_buffer (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .halt               (mbist_halt),
    .write_valid        (write_valid),
    .write_half         (write_half),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .fill_done          (fill_done),
    .fill_done_half     (fill_done_half),
    .half_full          (half_full),
    .snapshot_max_iter  (snapshot_max_iter),
    .snapshot_data_prior(snapshot_data_prior),
    .snapshot_norm      (snapshot_norm),
    .snapshot_enable    (snapshot_enable),
    .win_ready          (win_ready),
    .sts_busy           (sts_busy),
    .win_valid          (win_valid),
    .win_last           (win_last),
    .win_data           (win_data),
    .cfg_max_iter       (cfg_max_iter),
    .cfg_data_prior     (cfg_data_prior),
    .cfg_norm           (cfg_norm),
    .cfg_enable         (cfg_enable),
    .bist_mode          (bist_mode),
    .bist_clear         (bist_clear),
    .bist_read          (bist_read),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_fail          (window_fail)
  );

  // engines
  bpd_engine u_engine0 (
    .clk_core      (clk_core),
    .rst_core_n    (engine_rst_n),
    .win_valid     (win_valid[0]),
    .win_ready     (win_ready[0]),
    .win_last      (win_last[0]),
    .win_data      (win_data[0]),
    .cmt_valid     (cmt_valid[0]),
    .cmt_ready     (cmt_ready),
    .cmt_last      (cmt_last[0]),
    .cmt_data      (cmt_data[0]),
    .cfg_check_type(1'b0),
    .cfg_max_iter  (cfg_max_iter),
    .cfg_data_prior(cfg_data_prior),
    .cfg_norm      (cfg_norm),
    .cfg_enable    (cfg_enable[0]),
    .sts_busy      (sts_busy[0]),
    .sts_converged (),
    .sts_iterations(),
    .bist_mode     (bist_mode),
    .bist_clear    (bist_clear),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_fail     (engine_fail[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (engine_scan_out[0])
  );

  bpd_engine u_engine1 (
    .clk_core      (clk_core),
    .rst_core_n    (engine_rst_n),
    .win_valid     (win_valid[1]),
    .win_ready     (win_ready[1]),
    .win_last      (win_last[1]),
    .win_data      (win_data[1]),
    .cmt_valid     (cmt_valid[1]),
    .cmt_ready     (cmt_ready),
    .cmt_last      (cmt_last[1]),
    .cmt_data      (cmt_data[1]),
    .cfg_check_type(1'b1),
    .cfg_max_iter  (cfg_max_iter),
    .cfg_data_prior(cfg_data_prior),
    .cfg_norm      (cfg_norm),
    .cfg_enable    (cfg_enable[1]),
    .sts_busy      (sts_busy[1]),
    .sts_converged (),
    .sts_iterations(),
    .bist_mode     (bist_mode),
    .bist_clear    (bist_clear),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_fail     (engine_fail[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (engine_scan_out[0]),
    .scan_out      (engine_scan_out[1])
  );

  bpd_engine u_engine2 (
    .clk_core      (clk_core),
    .rst_core_n    (engine_rst_n),
    .win_valid     (win_valid[2]),
    .win_ready     (win_ready[2]),
    .win_last      (win_last[2]),
    .win_data      (win_data[2]),
    .cmt_valid     (cmt_valid[2]),
    .cmt_ready     (cmt_ready),
    .cmt_last      (cmt_last[2]),
    .cmt_data      (cmt_data[2]),
    .cfg_check_type(1'b0),
    .cfg_max_iter  (cfg_max_iter),
    .cfg_data_prior(cfg_data_prior),
    .cfg_norm      (cfg_norm),
    .cfg_enable    (cfg_enable[2]),
    .sts_busy      (sts_busy[2]),
    .sts_converged (),
    .sts_iterations(),
    .bist_mode     (bist_mode),
    .bist_clear    (bist_clear),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_fail     (engine_fail[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (engine_scan_out[1]),
    .scan_out      (engine_scan_out[2])
  );

  bpd_engine u_engine3 (
    .clk_core      (clk_core),
    .rst_core_n    (engine_rst_n),
    .win_valid     (win_valid[3]),
    .win_ready     (win_ready[3]),
    .win_last      (win_last[3]),
    .win_data      (win_data[3]),
    .cmt_valid     (cmt_valid[3]),
    .cmt_ready     (cmt_ready),
    .cmt_last      (cmt_last[3]),
    .cmt_data      (cmt_data[3]),
    .cfg_check_type(1'b1),
    .cfg_max_iter  (cfg_max_iter),
    .cfg_data_prior(cfg_data_prior),
    .cfg_norm      (cfg_norm),
    .cfg_enable    (cfg_enable[3]),
    .sts_busy      (sts_busy[3]),
    .sts_converged (),
    .sts_iterations(),
    .bist_mode     (bist_mode),
    .bist_clear    (bist_clear),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_fail     (engine_fail[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (engine_scan_out[2]),
    .scan_out      (engine_scan_out[3])
  );

  // each top chain threads one chain of every engine in order, and the flow adds the top's own flops
  assign scan_out[7:0] = engine_scan_out[3];
  assign scan_out[9:8] = 2'b00;

  // pauli frame and output stream
  bpd_pauli_frame u_pauli_frame (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .cmt_valid    (cmt_valid),
    .cmt_last     (cmt_last),
    .cmt_data     (cmt_data),
    .cmt_ready    (cmt_ready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  // test access and memory bist
  bpd_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .rst_n            (tck_rst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .mbist_request    (mbist_request),
    .mbist_acknowledge(mbist_acknowledge),
    .mbist_status     (mbist_status)
  );

  bpd_mbist_controller u_mbist_controller (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .request     (mbist_request),
    .acknowledge (mbist_acknowledge),
    .status      (mbist_status),
    .halt        (mbist_halt),
    .bist_mode   (bist_mode),
    .bist_clear  (bist_clear),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .engine_fail (engine_fail),
    .window_fail (window_fail)
  );

endmodule
