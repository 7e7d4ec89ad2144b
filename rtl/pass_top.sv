// Doppler pass

module pass_top #(
  parameter int N_LANES = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              dwell_done,
  input  logic [3:0][3:0]   exponent,
  input  logic [7:0]        abandoned_count,
  input  logic              overrun_flag,
  input  logic              packet_error_flag,
  input  logic              short_pulse_flag,
  output logic              flags_taken,

  input  logic [31:0]       threshold,
  input  logic [7:0]        echo_limit,

  input  logic [15:0]       int_req,
  input  logic [15:0]       int_we,
  input  logic [15:0][7:0]  int_addr,
  input  logic [15:0][63:0] int_wdata,
  output logic [15:0][63:0] cube_rdata,

  output logic              pass_owns_cube,
  output logic              pass_end,

  output logic              xs_valid,
  input  logic              xs_ready,
  output logic [5:0][32:0]  xs_re,
  output logic [5:0][32:0]  xs_im,

  input  logic              fit_valid,
  output logic              fit_ready,
  input  logic [15:0]       fit_l,
  input  logic [15:0]       fit_m,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [15:0]       out_word,
  output logic              out_first
);

  logic                     pass_start;
  logic                     lane_clk;

  // Cube requests
  logic [15:0]              pass_req;
  logic [15:0]              pass_we;
  logic [15:0][7:0]         pass_addr;
  logic [15:0][63:0]        pass_wdata;

  // Sequencer to lanes
  logic [7:0]               gates_done;
  logic [N_LANES-1:0][63:0] lane_word;
  logic [N_LANES-1:0]       lane_step_valid;
  logic                     lane_step_second;
  logic                     lane_step_last_stage;
  logic [2:0]               lane_step_twiddle;
  logic [N_LANES-1:0][63:0] lane_write_word;
  logic                     owns_next;

  // Only lane 0 runs cross-spectrum operations, the other lanes leave these outputs idle
  /* verilator lint_off UNUSEDSIGNAL */
  logic [N_LANES-1:0]       lane_mult_free;
  logic [N_LANES-1:0][5:0]  lane_cross_tag;
  logic [N_LANES-1:0][32:0] lane_cross_re;
  logic [N_LANES-1:0][32:0] lane_cross_im;
  /* verilator lint_on UNUSEDSIGNAL */

  // Side reads
  logic [3:0]               side_free;
  logic                     side_req;
  logic [1:0]               side_strip;
  logic [7:0]               side_addr;
  logic [3:0][63:0]         side_word;

  // Detector to formatter and cross-spectra
  logic                     echo_ready;
  logic                     echo_start;
  logic                     echo_half;
  logic                     rec_valid;
  logic                     rec_ready;
  logic                     rec_echo;
  logic [6:0]               rec_gate;
  logic [3:0]               rec_bin;
  logic [15:0]              rec_value;
  logic                     det_done;
  logic [7:0]               det_echoes;
  logic [15:0]              det_not_sent;

  // Cross-spectrum operations on lane 0
  logic                     cross_op_valid;
  logic [5:0]               cross_op_tag;
  logic [48:0]              cross_op_u;
  logic [49:0]              cross_op_v;
  logic [5:0]               cross_res_tag;
  logic [32:0]              cross_res_re;
  logic [32:0]              cross_res_im;
  logic [N_LANES-1:0]       lane_op_valid;
  logic [N_LANES-1:0][5:0]  lane_op_tag;
  logic [N_LANES-1:0][48:0] lane_op_u;
  logic [N_LANES-1:0][49:0] lane_op_v;

  // Stop the lane and data channel clocks outside a pass
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (pass_owns_cube),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  cube u_cube (
    .clk            (clk),
    .rst_n          (rst_n),
    .owns_next      (owns_next),
    .int_req        (int_req),
    .int_we         (int_we),
    .int_addr       (int_addr),
    .int_wdata      (int_wdata),
    .pass_req       (pass_req),
    .pass_we        (pass_we),
    .pass_addr      (pass_addr),
    .pass_wdata     (pass_wdata),
    .rdata          (cube_rdata)
  );

  pass_sequencer #(
    .N_LANES (N_LANES)
  ) u_sequencer (
    .clk             (clk),
    .data_clk        (lane_clk),
    .rst_n           (rst_n),
    .start           (pass_start),
    .gates_done      (gates_done),
    .side_free       (side_free),
    .side_req        (side_req),
    .side_strip      (side_strip),
    .side_addr       (side_addr),
    .side_word       (side_word),
    .pass_req        (pass_req),
    .pass_we         (pass_we),
    .pass_addr       (pass_addr),
    .pass_wdata      (pass_wdata),
    .cube_rdata      (cube_rdata),
    .lane_word            (lane_word),
    .lane_step_valid      (lane_step_valid),
    .lane_step_second     (lane_step_second),
    .lane_step_last_stage (lane_step_last_stage),
    .lane_step_twiddle    (lane_step_twiddle),
    .lane_write_word (lane_write_word)
  );

  // Route the cross-spectrum operations to lane 0 and hold the other lanes idle
  assign lane_op_valid = N_LANES'(cross_op_valid);
  assign lane_op_tag = (6 * N_LANES)'(cross_op_tag);
  assign lane_op_u = (49 * N_LANES)'(cross_op_u);
  assign lane_op_v = (50 * N_LANES)'(cross_op_v);

  // Lanes, only lane 0 takes cross-spectrum operations
  for (genvar l = 0; l < N_LANES; l++) begin : g_lane
    lane #(
      .CROSS (l == 0)
    ) u_lane (
      .clk             (lane_clk),
      .rst_n           (rst_n),
      .word_in         (lane_word[l]),
      .step_valid      (lane_step_valid[l]),
      .step_second     (lane_step_second),
      .step_last_stage (lane_step_last_stage),
      .step_twiddle    (lane_step_twiddle),
      .mult_free       (lane_mult_free[l]),
      .cross_valid     (lane_op_valid[l]),
      .cross_tag       (lane_op_tag[l]),
      .cross_u         (lane_op_u[l]),
      .cross_v         (lane_op_v[l]),
      .cross_res_tag   (lane_cross_tag[l]),
      .cross_res_re    (lane_cross_re[l]),
      .cross_res_im    (lane_cross_im[l]),
      .write_word      (lane_write_word[l])
    );
  end

  assign cross_res_tag = lane_cross_tag[0];
  assign cross_res_re = lane_cross_re[0];
  assign cross_res_im = lane_cross_im[0];

  detector u_detector (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (pass_start),
    .exponent        (exponent),
    .threshold       (threshold),
    .echo_limit      (echo_limit),
    .gates_done      (gates_done),
    .side_free       (side_free),
    .side_req        (side_req),
    .side_strip      (side_strip),
    .side_addr       (side_addr),
    .side_word       (side_word),
    .echo_ready      (echo_ready),
    .echo_start      (echo_start),
    .echo_half       (echo_half),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_echo        (rec_echo),
    .rec_gate        (rec_gate),
    .rec_bin         (rec_bin),
    .rec_value       (rec_value),
    .done            (det_done),
    .echoes          (det_echoes),
    .not_sent        (det_not_sent)
  );

  cross_spectra u_cross (
    .clk        (clk),
    .rst_n      (rst_n),
    .echo_start (echo_start),
    .echo_half  (echo_half),
    .echo_ready (echo_ready),
    .side_word  (side_word),
    .lane_free  (lane_mult_free[0]),
    .op_valid   (cross_op_valid),
    .op_tag     (cross_op_tag),
    .op_u       (cross_op_u),
    .op_v       (cross_op_v),
    .res_tag    (cross_res_tag),
    .res_re     (cross_res_re),
    .res_im     (cross_res_im),
    .xs_valid   (xs_valid),
    .xs_ready   (xs_ready),
    .xs_re      (xs_re),
    .xs_im      (xs_im)
  );

  formatter u_formatter (
    .clk               (clk),
    .rst_n             (rst_n),
    .dwell_done        (dwell_done),
    .pass_start        (pass_start),
    .pass_owns_cube    (pass_owns_cube),
    .owns_next         (owns_next),
    .pass_end          (pass_end),
    .exponent          (exponent),
    .abandoned_count   (abandoned_count),
    .overrun_flag      (overrun_flag),
    .packet_error_flag (packet_error_flag),
    .short_pulse_flag  (short_pulse_flag),
    .flags_taken       (flags_taken),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_echo          (rec_echo),
    .rec_gate          (rec_gate),
    .rec_bin           (rec_bin),
    .rec_value         (rec_value),
    .det_done          (det_done),
    .det_echoes        (det_echoes),
    .det_not_sent      (det_not_sent),
    .fit_valid         (fit_valid),
    .fit_ready         (fit_ready),
    .fit_l             (fit_l),
    .fit_m             (fit_m),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_word          (out_word),
    .out_first         (out_first)
  );

endmodule
