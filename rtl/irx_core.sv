// Receiver core logic

module irx_core #(
  parameter int N_LANES = 2
) (
  input  logic        core_clk,
  input  logic        io_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  scan_out,
  input  logic [15:0] smp_data,
  input  logic        smp_tag,
  output logic [15:0] res_data,
  output logic        res_valid,
  output logic        res_frame
);

  logic core_rst_n;
  logic io_rst_n;

  // scan chains are stitched in the flow
  assign scan_out = 6'd0;

  // synchronise the reset per clock domain
  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_io_reset (
    .clk        (io_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (io_rst_n)
  );

  // ingress
  logic        captured_valid;
  logic [16:0] captured_word;
  logic        ingress_valid;
  logic        ingress_ready;
  logic [16:0] ingress_word;

  sample_capture u_capture (
    .clk        (io_clk),
    .rst_n      (io_rst_n),
    .smp_data   (smp_data),
    .smp_tag    (smp_tag),
    .word_valid (captured_valid),
    .word       (captured_word)
  );

  // write every captured bus word
  // The parser takes a word every four core cycles, far faster than the bus delivers them, so the
  // FIFO never refuses one and its ready output is left open.
  async_fifo #(
    .WIDTH (17),
    .DEPTH (8)
  ) u_ingress_fifo (
    .wr_clk   (io_clk),
    .wr_rst_n (io_rst_n),
    .wr_valid (captured_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_ready (),
    /* verilator lint_on PINCONNECTEMPTY */
    .wr_data  (captured_word),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (ingress_valid),
    .rd_ready (ingress_ready),
    .rd_data  (ingress_word)
  );

  // parser
  logic         flags_taken;
  logic         packet_error_flag;
  logic         cfg_valid;
  logic [2:0]   cfg_type;
  logic [191:0] cfg_payload;
  logic         hdr_valid;
  logic         hdr_code_b;
  logic         hdr_start;
  logic [7:0]   hdr_pair;
  logic         hdr_tag;
  logic         pulse_short;
  logic         pulse_complete;
  logic         smp_valid;
  logic [1:0]   smp_antenna;
  logic [7:0]   smp_i;
  logic [7:0]   smp_q;
  logic         smp_gate_valid;
  logic [6:0]   smp_gate;
  logic         smp_code_b;
  logic         smp_pulse_tag;

  logic [15:0]  code_a;
  logic [15:0]  code_b;
  logic [9:0]   gate_offset;
  logic [3:0]   repeats_m1;
  logic [31:0]  threshold;
  logic [95:0]  position;
  logic [95:0]  fit_l;
  logic [95:0]  fit_m;
  logic [7:0]   echo_limit;
  logic         load_active;

  packet_parser u_parser (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .fifo_valid        (ingress_valid),
    .fifo_ready        (ingress_ready),
    .fifo_word         (ingress_word),
    .gate_offset       (gate_offset),
    .flags_taken       (flags_taken),
    .packet_error_flag (packet_error_flag),
    .cfg_valid         (cfg_valid),
    .cfg_type          (cfg_type),
    .cfg_payload       (cfg_payload),
    .hdr_valid         (hdr_valid),
    .hdr_code_b        (hdr_code_b),
    .hdr_start         (hdr_start),
    .hdr_pair          (hdr_pair),
    .hdr_tag           (hdr_tag),
    .pulse_short       (pulse_short),
    .pulse_complete    (pulse_complete),
    .smp_valid         (smp_valid),
    .smp_antenna       (smp_antenna),
    .smp_i             (smp_i),
    .smp_q             (smp_q),
    .smp_gate_valid    (smp_gate_valid),
    .smp_gate          (smp_gate),
    .smp_code_b        (smp_code_b),
    .smp_tag           (smp_pulse_tag)
  );

  config_regs u_config (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .cfg_valid   (cfg_valid),
    .cfg_type    (cfg_type),
    .cfg_payload (cfg_payload),
    .load_active (load_active),
    .code_a      (code_a),
    .code_b      (code_b),
    .gate_offset (gate_offset),
    .repeats_m1  (repeats_m1),
    .threshold   (threshold),
    .position    (position),
    .fit_l       (fit_l),
    .fit_m       (fit_m),
    .echo_limit  (echo_limit)
  );

  // correlators
  logic [3:0]  corr_valid;
  logic [27:0] corr_gate;
  logic [47:0] corr_i;
  logic [47:0] corr_q;
  logic [3:0]  corr_tag;

  for (genvar a = 0; a < 4; a++) begin : g_corr
    correlator u_correlator (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .in_valid      (smp_valid && smp_antenna == 2'(a)),
      .in_i          (smp_i),
      .in_q          (smp_q),
      .in_gate_valid (smp_gate_valid),
      .in_gate       (smp_gate),
      .in_code_b     (smp_code_b),
      .in_tag        (smp_pulse_tag),
      .code_a        (code_a),
      .code_b        (code_b),
      .out_valid     (corr_valid[a]),
      .out_gate      (corr_gate[7*a +: 7]),
      .out_i         (corr_i[12*a +: 12]),
      .out_q         (corr_q[12*a +: 12]),
      .out_tag       (corr_tag[a])
    );
  end

  // integrator
  logic [15:0]   int_req;
  logic [15:0]   int_we;
  logic [127:0]  int_addr;
  logic [1023:0] int_wdata;
  logic [1023:0] cube_rdata;
  logic          pass_owns_cube;
  logic          pass_end;
  logic          dwell_done;
  logic [15:0]   exponent;
  logic [7:0]    abandoned_count;
  logic          overrun_flag;
  logic          short_pulse_flag;

  integrator u_integrator (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .hdr_valid        (hdr_valid),
    .hdr_code_b       (hdr_code_b),
    .hdr_start        (hdr_start),
    .hdr_pair         (hdr_pair),
    .hdr_tag          (hdr_tag),
    .pulse_short      (pulse_short),
    .pulse_complete   (pulse_complete),
    .corr_valid       (corr_valid),
    .corr_gate        (corr_gate),
    .corr_i           (corr_i),
    .corr_q           (corr_q),
    .corr_tag         (corr_tag),
    .repeats_m1       (repeats_m1),
    .load_active      (load_active),
    .int_req          (int_req),
    .int_we           (int_we),
    .int_addr         (int_addr),
    .int_wdata        (int_wdata),
    .cube_rdata       (cube_rdata),
    .pass_owns_cube   (pass_owns_cube),
    .pass_end         (pass_end),
    .dwell_done       (dwell_done),
    .exponent         (exponent),
    .abandoned_count  (abandoned_count),
    .flags_taken      (flags_taken),
    .overrun_flag     (overrun_flag),
    .short_pulse_flag (short_pulse_flag)
  );

  // Doppler pass, cube and report
  logic         xs_valid;
  logic         xs_ready;
  logic [197:0] xs_re;
  logic [197:0] xs_im;
  logic         fit_valid;
  logic         fit_ready;
  logic [15:0]  dir_l;
  logic [15:0]  dir_m;
  logic         out_valid;
  logic         out_ready;
  logic [15:0]  out_word;
  logic         out_first;

  pass_top #(
    .N_LANES (N_LANES)
  ) u_pass (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .dwell_done        (dwell_done),
    .exponent          (exponent),
    .abandoned_count   (abandoned_count),
    .overrun_flag      (overrun_flag),
    .packet_error_flag (packet_error_flag),
    .short_pulse_flag  (short_pulse_flag),
    .flags_taken       (flags_taken),
    .threshold         (threshold),
    .echo_limit        (echo_limit),
    .int_req           (int_req),
    .int_we            (int_we),
    .int_addr          (int_addr),
    .int_wdata         (int_wdata),
    .cube_rdata        (cube_rdata),
    .pass_owns_cube    (pass_owns_cube),
    .pass_end          (pass_end),
    .xs_valid          (xs_valid),
    .xs_ready          (xs_ready),
    .xs_re             (xs_re),
    .xs_im             (xs_im),
    .fit_valid         (fit_valid),
    .fit_ready         (fit_ready),
    .fit_l             (dir_l),
    .fit_m             (dir_m),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_word          (out_word),
    .out_first         (out_first)
  );

  // arrival direction
  phase_unit u_phase (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .xs_valid  (xs_valid),
    .xs_ready  (xs_ready),
    .xs_re     (xs_re),
    .xs_im     (xs_im),
    .position  (position),
    .fit_l     (fit_l),
    .fit_m     (fit_m),
    .fit_valid (fit_valid),
    .fit_ready (fit_ready),
    .dir_l     (dir_l),
    .dir_m     (dir_m)
  );

  // output
  logic        egress_valid;
  logic        egress_ready;
  logic [16:0] egress_word;

  async_fifo #(
    .WIDTH (17),
    .DEPTH (8)
  ) u_output_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_valid (out_valid),
    .wr_ready (out_ready),
    .wr_data  ({out_first, out_word}),
    .rd_clk   (io_clk),
    .rd_rst_n (io_rst_n),
    .rd_valid (egress_valid),
    .rd_ready (egress_ready),
    .rd_data  (egress_word)
  );

  result_regs u_result (
    .clk        (io_clk),
    .rst_n      (io_rst_n),
    .fifo_valid (egress_valid),
    .fifo_ready (egress_ready),
    .fifo_word  (egress_word),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_frame  (res_frame)
  );

endmodule
