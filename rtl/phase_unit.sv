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
  logic [7:0]   step;
  logic [5:0]   fill_step;
  logic [5:0]   place_step;
  logic         placing;
  logic [32:0]  pair_re;
  logic [32:0]  pair_im;
  logic [32:0]  place_re;
  logic [32:0]  place_im;
  logic         queued;
  logic         queue_shift;
  logic         queue_clk;
  logic [16:0]  queue_x [6];
  logic [16:0]  queue_y [6];
  logic [16:0]  norm_x;
  logic [16:0]  norm_y;
  logic [4:0]   frame;
  logic [4:0]   frame_next;
  logic         ring_step;
  logic         phase_step;
  logic         result_step;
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
  logic         store_step;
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

  // Normalise the held echo into the queue, one pair a cycle over three
  // stages. The last stage selects its pair from the held echo again, so
  // the echo is held until that stage is done. One token walks through
  // step, which gives the pair of the first stage in bits 5:0 and that of
  // the last stage in bits 7:2.
  assign fill_step = step[5:0];
  assign place_step = step[7:2];

  always_comb begin
    pair_re = '0;
    pair_im = '0;
    place_re = '0;
    place_im = '0;
    for (int k = 0; k < 6; k++) begin
      pair_re = pair_re | ({33{fill_step[k]}} & held_re[33*k +: 33]);
      pair_im = pair_im | ({33{fill_step[k]}} & held_im[33*k +: 33]);
      place_re = place_re | ({33{place_step[k]}} & held_re[33*k +: 33]);
      place_im = place_im | ({33{place_step[k]}} & held_im[33*k +: 33]);
    end
  end

  phase_normalise u_normalise (
    .clk     (clk),
    .re      (pair_re),
    .im      (pair_im),
    .re_late (place_re),
    .im_late (place_im),
    .x       (norm_x),
    .y       (norm_y)
  );

  assign placing = |place_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      step <= '0;
      queued <= 1'b0;
    end else begin
      if (capture) begin
        held <= 1'b1;
      end else if (place_step[5]) begin
        held <= 1'b0;
      end
      if (step == 8'd0 && held && !queued) begin
        step <= 8'd1;
      end else begin
        step <= {step[6:0], 1'b0};
      end
      if (place_step[5]) begin
        queued <= 1'b1;
      end else if (frame_end) begin
        queued <= 1'b0;
      end
    end
  end

  // shift the queue on fill and on drain into the ring
  assign queue_shift = placing || (in_ring && advance && ring_step);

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
  assign freeze = store_step && fit_valid;
  assign advance = busy && !freeze;
  assign frame_end = advance && (frame == 5'd23);

  always_comb begin
    frame_next = frame;
    if (!busy) begin
      frame_next = 5'd23;
    end else if (advance) begin
      frame_next = (frame == 5'd23) ? 5'd0 : frame + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 5'd23;
      ring_step <= 1'b0;
      phase_step <= 1'b1;
      result_step <= 1'b0;
      in_ring <= 1'b0;
      in_fit <= 1'b0;
      in_fine <= 1'b0;
    end else begin
      frame <= frame_next;
      ring_step <= frame_next < 5'd6;
      phase_step <= frame_next >= 5'd21 || frame_next <= 5'd2;
      result_step <= frame_next == 5'd21;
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

  assign phase_shift = advance && phase_step;

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_shift),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  // phases and fit
  phase_cordic u_cordic (
    .clk    (pipe_clk),
    .insert (ring_step),
    .x_in   (queue_x[0]),
    .y_in   (queue_y[0]),
    .phase  (phase)
  );

  phase_fit u_fit (
    .clk        (clk),
    .rst_n      (rst_n),
    .advance    (advance),
    .scan_en    (scan_en),
    .pipe_clk   (pipe_clk),
    .phase_clk  (phase_clk),
    .frame_next (frame_next),
    .phase_in   (phase),
    .position   (position),
    .fit_l      (fit_l),
    .fit_m      (fit_m),
    .store_step (store_step),
    .dir_l      (dir_l),
    .dir_m      (dir_m)
  );

  // Offer the result from the fit's own registers. The fit stops before it
  // writes the next l while the result is still offered.
  assign result = advance && in_fine && result_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
    end else begin
      if (result) begin
        fit_valid <= 1'b1;
      end else if (fit_ready) begin
        fit_valid <= 1'b0;
      end
    end
  end

endmodule
