bind bpd_clock_gate clock_gate_monitor u_clock_gate_monitor (
  .clock       (clock),
  .enable      (enable),
  .scan_enable (scan_enable),
  .gated_clock (gated_clock)
);

bind bpd_engine engine_clock_monitor u_engine_clock_monitor (
  .clk_core    (clk_core),
  .gated_clock (gated_clock),
  .scan_en     (scan_en),
  .reset       (reset),
  .bist_mode_q (bist_mode_q)
);

bind bpd_layer_issue layer_issue_monitor u_layer_issue_monitor (
  .clock            (clock),
  .reset            (reset),
  .layer_request    (layer_request),
  .layer_boundary   (layer_boundary),
  .bank_read_enable (bank_read_enable),
  .issue_s_in_bank6 (issue_s_in_bank6),
  .stage_valid      (stage_valid)
);

bind bpd_window_buffer window_ram_monitor u_window_ram_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .halt        (halt),
  .write_valid (write_valid),
  .write_half  (write_half),
  .dist_active (dist_active),
  .dist_half   (dist_half),
  .ram_ce      ({ram_ce[1], ram_ce[0]}),
  .ram_we      ({ram_we[1], ram_we[0]})
);

bind bpd_window_buffer window_fault_plant u_window_fault_plant (
  .clk          (clk),
  .rst_n        (rst_n),
  .bist_mode_q  (u_window_ram0.bist_mode_q),
  .bist_read_q  (u_window_ram0.bist_read_q),
  .bist_write_q (u_window_ram0.bist_write_q),
  .bist_fail    (bist_fail[0])
);
