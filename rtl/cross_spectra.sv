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
  output logic [2:0]       op_tag,
  output logic [31:0]      op_u,
  output logic [31:0]      op_v,
  input  logic             res_valid,
  input  logic [2:0]       res_tag,
  input  logic [32:0]      res_re,
  input  logic [32:0]      res_im,

  output logic             xs_valid,
  input  logic             xs_ready,
  output logic [5:0][32:0] xs_re,
  output logic [5:0][32:0] xs_im
);

  logic             busy;
  logic [4:0]       load;
  logic [4:0]       half;
  logic [3:0][31:0] spectrum;
  logic [2:0]       issued;
  logic [5:0]       collected;

  assign echo_ready = ~busy;

  // Take the four spectra when the side read returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 5'd0;
    end else begin
      load <= {load[3:0], echo_start};
    end
  end

  always_ff @(posedge clk) begin
    half <= {half[3:0], echo_half};
  end

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    always_ff @(posedge clk) begin
      if (load[4]) begin
        spectrum[a] <= half[4] ? side_word[a][63:32] : side_word[a][31:0];
      end
    end
  end

  // Issue the six pairs whenever the lane multipliers are free
  assign op_valid = busy && !(|load) && (issued < 3'd6) && lane_free;
  assign op_tag = issued;

  always_comb begin
    case (issued)
      3'd0: begin
        op_u = spectrum[0];
        op_v = spectrum[1];
      end
      3'd1: begin
        op_u = spectrum[0];
        op_v = spectrum[2];
      end
      3'd2: begin
        op_u = spectrum[0];
        op_v = spectrum[3];
      end
      3'd3: begin
        op_u = spectrum[1];
        op_v = spectrum[2];
      end
      3'd4: begin
        op_u = spectrum[1];
        op_v = spectrum[3];
      end
      default: begin
        op_u = spectrum[2];
        op_v = spectrum[3];
      end
    endcase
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
        issued <= issued + 3'd1;
      end
      if (res_valid) begin
        collected[res_tag] <= 1'b1;
      end
      if (xs_valid && xs_ready) begin
        busy <= 1'b0;
      end
    end
  end

  // Collect the lane results
  always_ff @(posedge clk) begin
    if (res_valid) begin
      xs_re[res_tag] <= res_re;
      xs_im[res_tag] <= res_im;
    end
  end

  assign xs_valid = busy && (collected == 6'h3F);

endmodule
