// Cross-spectra of one echo

module cross_spectra (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             echo_start,
  input  logic             echo_half,
  output logic             echo_ready,
  input  logic [3:0][63:0] side_word,

  input  logic             lane_free,
  output logic             op_valid,
  output logic [5:0]       op_tag,
  output logic [48:0]      op_u,
  output logic [49:0]      op_v,
  input  logic [5:0]       res_tag,
  input  logic [32:0]      res_re,
  input  logic [32:0]      res_im,

  output logic             xs_valid,
  input  logic             xs_ready,
  output logic [5:0][32:0] xs_re,
  output logic [5:0][32:0] xs_im
);

  logic             busy;
  logic [5:0]       load;
  logic [4:0]       half;
  logic [3:0][31:0] spectrum;
  logic [3:0][16:0] plus;
  logic [3:0][16:1] minus;
  logic [3:0][16:0] minus_full;
  logic [3:0]       u_hot;
  logic [3:0]       v_hot;
  logic [2:0]       issued_next;
  logic [2:0]       issued;
  logic [5:0]       collected;

  assign echo_ready = ~busy;

  // Take the four spectra when the side read returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 6'd0;
    end else begin
      load <= {load[4:0], echo_start};
    end
  end

  always_ff @(posedge clk) begin
    half <= {half[3:0], echo_half};
  end

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    logic [16:0] difference;

    always_ff @(posedge clk) begin
      if (load[4]) begin
        spectrum[a] <= half[4] ? side_word[a][63:32] : side_word[a][31:0];
      end
    end

    // Form I + Q and I - Q a cycle later for the three-multiply product
    // The sum and the difference share their lowest bit, so only plus keeps it.
    assign difference = 17'(signed'(spectrum[a][15:0])) - 17'(signed'(spectrum[a][31:16]));

    always_ff @(posedge clk) begin
      if (load[5]) begin
        plus[a] <= 17'(signed'(spectrum[a][15:0])) + 17'(signed'(spectrum[a][31:16]));
        minus[a] <= 16'(difference >> 1);
      end
    end
    assign minus_full[a] = {minus[a], plus[a][0]};
  end

  // Issue the six pairs whenever the lane multipliers are free
  assign op_valid = busy && !(|load) && (issued < 3'd6) && lane_free;
  assign op_tag = op_valid ? (6'd1 << issued) : 6'd0;

  // Look up the antennas of each pair in one-hot form
  function automatic logic [7:0] pair_antennas(input logic [2:0] pair);
    case (pair)
      3'd0: return {4'b0010, 4'b0001};
      3'd1: return {4'b0100, 4'b0001};
      3'd2: return {4'b1000, 4'b0001};
      3'd3: return {4'b0100, 4'b0010};
      3'd4: return {4'b1000, 4'b0010};
      default: return {4'b1000, 4'b0100};
    endcase
  endfunction

  // Register the operand selects of the next pair so that the wide multiplexers see flip-flops
  assign issued_next = echo_start ? 3'd0 : issued + 3'(op_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_hot <= 4'b0001;
      v_hot <= 4'b0010;
    end else begin
      {v_hot, u_hot} <= pair_antennas(issued_next);
    end
  end

  always_comb begin
    op_u = '0;
    op_v = '0;
    for (int a = 0; a < 4; a++) begin
      op_u = op_u | ({49{u_hot[a]}} & {plus[a], spectrum[a]});
      op_v = op_v | ({50{v_hot[a]}} & {plus[a], minus_full[a], 16'(spectrum[a])});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issued <= 3'd0;
      collected <= 6'd0;
    end else if (echo_start) begin
      busy <= 1'b1;
      issued <= 3'd0;
      collected <= 6'd0;
    end else begin
      if (op_valid) begin
        issued <= issued_next;
      end
      collected <= collected | res_tag;
      if (xs_valid && xs_ready) begin
        busy <= 1'b0;
      end
    end
  end

  // Collect the lane results, the tag marks the pair in one-hot form
  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      if (res_tag[k]) begin
        xs_re[k] <= res_re;
        xs_im[k] <= res_im;
      end
    end
  end

  assign xs_valid = busy && (collected == 6'h3F);

endmodule
