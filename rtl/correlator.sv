// Matched filter for one antenna

module correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  input  logic        in_gate_valid,
  input  logic [6:0]  in_gate,
  input  logic        in_code_b,
  input  logic        in_tag,
  input  logic [15:0] code_a,
  input  logic [15:0] code_b,
  output logic        out_valid,
  output logic [6:0]  out_gate,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        out_tag
);

  logic               gated_clk;
  logic [3:0]         phase;
  logic               gate_valid;
  logic [6:0]         gate;
  logic               tag;
  logic [15:0]        code;
  logic signed [7:0]  tap_i [16];
  logic signed [7:0]  tap_q [16];
  logic signed [7:0]  pick_i [4];
  logic signed [7:0]  pick_q [4];
  logic [3:0]         chips;
  logic signed [8:0]  term_i [4];
  logic signed [8:0]  term_q [4];
  logic signed [9:0]  pair_i [2];
  logic signed [9:0]  pair_q [2];
  logic signed [11:0] acc_i;
  logic signed [11:0] acc_q;
  logic signed [11:0] start_i;
  logic signed [11:0] start_q;

  // run the clock only while a sample is being summed
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | (|phase) | out_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // shift in the sample, newest in tap 0
  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      tap_i[0] <= in_i;
      tap_q[0] <= in_q;
      for (int k = 1; k < 16; k++) begin
        tap_i[k] <= tap_i[k-1];
        tap_q[k] <= tap_q[k-1];
      end
      code <= in_code_b ? code_b : code_a;
      gate <= in_gate;
      tag  <= in_tag;
    end
  end

  // sum four chips per cycle over four cycles
  // A sample arrives at most every sixteen cycles per antenna because the parser paces the bus words.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= 4'd0;
      gate_valid <= 1'b0;
    end else if (in_valid) begin
      phase      <= 4'd1;
      gate_valid <= in_gate_valid;
    end else begin
      phase <= {phase[2:0], 1'b0};
    end
  end

  // prepare the next group of four chips one cycle ahead
  // Group k takes code chip 4k + m and the sample in tap 15 - 4k - m after the shift. Group 0
  // is prepared while the sample shifts in, so it reads one tap lower and the incoming code.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      pick_i[m] = tap_i[14-m];
      pick_q[m] = tap_q[14-m];
      chips[m]  = in_code_b ? code_b[m] : code_a[m];
      for (int k = 1; k < 4; k++) begin
        if (phase[k-1]) begin
          pick_i[m] = tap_i[15-4*k-m];
          pick_q[m] = tap_q[15-4*k-m];
          chips[m]  = code[4*k+m];
        end
      end
    end
  end

  // apply the code chips, a -1 chip negates the sample, and add them in pairs
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      term_i[m] = chips[m] ? 9'(pick_i[m]) : -9'(pick_i[m]);
      term_q[m] = chips[m] ? 9'(pick_q[m]) : -9'(pick_q[m]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 2; n++) begin
      pair_i[n] <= 10'(term_i[2*n]) + 10'(term_i[2*n+1]);
      pair_q[n] <= 10'(term_q[2*n]) + 10'(term_q[2*n+1]);
    end
  end

  assign start_i = phase[0] ? 12'sd0 : acc_i;
  assign start_q = phase[0] ? 12'sd0 : acc_q;

  always_ff @(posedge gated_clk) begin
    if (|phase) begin
      acc_i <= start_i + 12'(pair_i[0]) + 12'(pair_i[1]);
      acc_q <= start_q + 12'(pair_q[0]) + 12'(pair_q[1]);
    end
  end

  // hand the gate on after the fourth group
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_gate  <= 7'd0;
      out_tag   <= 1'b0;
    end else begin
      out_valid <= phase[3] & gate_valid;
      out_gate  <= gate;
      out_tag   <= tag;
    end
  end

  assign out_i = acc_i;
  assign out_q = acc_q;

endmodule
