// Direction unit
module phase_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         xs_valid,
  output logic         xs_ready,
  input  logic [197:0] xs_re,
  input  logic [197:0] xs_im,
  input  logic [95:0]  position,
  input  logic [95:0]  fit_l,
  input  logic [95:0]  fit_m,
  output logic         fit_valid,
  input  logic         fit_ready,
  output logic [15:0]  dir_l,
  output logic [15:0]  dir_m
);

  logic         held;
  logic         capture;
  logic         capture_clk;
  logic [197:0] held_re;
  logic [197:0] held_im;
  logic         filling;
  logic [2:0]   fill_index;
  logic         fill_done;
  logic         queued;
  logic         queue_shift;
  logic         queue_clk;
  logic [16:0]  queue_x [6];
  logic [16:0]  queue_y [6];
  logic [16:0]  norm_x;
  logic [16:0]  norm_y;
  logic [4:0]   frame;
  logic         in_ring;
  logic         in_fit;
  logic         in_fine;
  logic         busy;
  logic         freeze;
  logic         advance;
  logic         frame_end;
  logic         pipe_clk;
  logic         phase_shift;
  logic         phase_clk;
  logic [15:0]  phase;
  logic [15:0]  fit_dir_l;
  logic [15:0]  fit_dir_m;
  logic         result;

  // capture one echo
  assign xs_ready = !held;
  assign capture = xs_valid && !held;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_re <= xs_re;
    held_im <= xs_im;
  end

  // normalise the held echo into the queue, one pair a cycle
  phase_normalise u_normalise (
    .re (held_re[33*fill_index +: 33]),
    .im (held_im[33*fill_index +: 33]),
    .x  (norm_x),
    .y  (norm_y)
  );

  assign fill_done = filling && (fill_index == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      filling <= 1'b0;
      fill_index <= '0;
      queued <= 1'b0;
    end else begin
      if (capture) begin
        held <= 1'b1;
      end else if (fill_done) begin
        held <= 1'b0;
      end
      if (fill_done) begin
        filling <= 1'b0;
      end else if (!filling && held && !queued) begin
        filling <= 1'b1;
      end
      fill_index <= filling ? fill_index + 3'd1 : 3'd0;
      if (fill_done) begin
        queued <= 1'b1;
      end else if (frame_end) begin
        queued <= 1'b0;
      end
    end
  end

  // shift the queue on fill and on drain into the ring
  assign queue_shift = filling || (in_ring && advance && frame < 5'd6);

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_shift),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int k = 0; k < 5; k++) begin
      queue_x[k] <= queue_x[k + 1];
      queue_y[k] <= queue_y[k + 1];
    end
    queue_x[5] <= norm_x;
    queue_y[5] <= norm_y;
  end

  // step the frame while any echo is in flight
  assign busy = queued || in_ring || in_fit || in_fine;
  assign freeze = in_fine && (frame == 5'd19) && fit_valid;
  assign advance = busy && !freeze;
  assign frame_end = advance && (frame == 5'd23);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 5'd23;
      in_ring <= 1'b0;
      in_fit <= 1'b0;
      in_fine <= 1'b0;
    end else begin
      if (!busy) begin
        frame <= 5'd23;
      end else if (advance) begin
        frame <= (frame == 5'd23) ? 5'd0 : frame + 5'd1;
      end
      if (frame_end) begin
        in_ring <= queued;
        in_fit <= in_ring;
        in_fine <= in_fit;
      end
    end
  end

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  assign phase_shift = advance && (frame >= 5'd21 || frame <= 5'd2);

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_shift),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  // phases and fit
  phase_cordic u_cordic (
    .clk   (pipe_clk),
    .frame (frame),
    .x_in  (queue_x[0]),
    .y_in  (queue_y[0]),
    .phase (phase)
  );

  phase_fit u_fit (
    .clk       (pipe_clk),
    .phase_clk (phase_clk),
    .frame     (frame),
    .phase_in  (phase),
    .position  (position),
    .fit_l     (fit_l),
    .fit_m     (fit_m),
    .dir_l     (fit_dir_l),
    .dir_m     (fit_dir_m)
  );

  // hold the result until it is taken
  assign result = advance && in_fine && (frame == 5'd19);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
      dir_l <= '0;
      dir_m <= '0;
    end else begin
      if (result) begin
        fit_valid <= 1'b1;
        dir_l <= fit_dir_l;
        dir_m <= fit_dir_m;
      end else if (fit_ready) begin
        fit_valid <= 1'b0;
      end
    end
  end

endmodule
