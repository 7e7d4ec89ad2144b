// Threshold detector

module detector (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,

  input  logic [3:0][3:0] exponent,
  input  logic [31:0]     threshold,
  input  logic [7:0]      echo_limit,
  input  logic [7:0]      gates_done,

  input  logic [3:0]      side_free,
  output logic            side_req,
  output logic [1:0]      side_strip,
  output logic [7:0]      side_addr,
  input  logic [3:0][63:0] side_word,

  input  logic            echo_ready,
  output logic            echo_start,
  output logic            echo_half,

  output logic            rec_valid,
  input  logic            rec_ready,
  output logic            rec_echo,
  output logic [6:0]      rec_gate,
  output logic [3:0]      rec_bin,
  output logic [15:0]     rec_value,

  output logic            done,
  output logic [7:0]      echoes,
  output logic [15:0]     not_sent
);

  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_GATE,
    SCAN_NEXT,
    SCAN_READ,
    SCAN_WAIT,
    SCAN_ECHO,
    SCAN_SKIP
  } scan_state_t;

  logic            clear;

  // Pass settings
  logic [3:0]      exponent_max;
  logic [3:0][3:0] align;
  logic            scale_load;
  logic [3:0]      scale_count;
  logic [31:0]     scale_value;
  logic            scale_sticky;
  logic [18:0]     threshold_low;
  logic            threshold_fits;
  logic            threshold_carry;

  // Amplitude sweep
  logic [7:0]  sweep_gate;
  logic [7:0]  sweep_issued;
  logic [7:0]  sweep_candidates;
  logic [2:0]  sweep_word;
  logic        sweep_found;
  logic        sweep_req;
  logic        sweep_last;
  logic        sweep_landing;

  // Accumulated gate and its summary
  logic [6:0]  acc_gate;
  logic [18:0] acc_amp;
  logic [15:0] acc_mask;
  logic        summary_valid;
  logic [6:0]  summary_gate;
  logic [15:0] summary_amp;
  logic [15:0] summary_mask;

  // Echo scan of one gate in bin order
  scan_state_t scan_state;
  logic [6:0]  scan_gate;
  logic [15:0] scan_amp;
  logic [15:0] scan_bins;
  logic [3:0]  scan_bin;
  logic [3:0]  scan_slot;
  logic        scan_req;
  logic [15:0] echo_value;
  logic [4:0]  scan_count;
  logic [4:0]  skip_count;
  logic [16:0] not_sent_next;
  logic        rec_free;

  // Record queue
  logic        record_push;
  logic        record_pop;
  logic [2:0]  record_write;
  logic [2:0]  record_read;
  logic [3:0]  record_count;
  logic        record_echo [8];
  logic [6:0]  record_gate [8];
  logic [3:0]  record_bin [8];
  logic [15:0] record_value [8];

  // Magnitude pipeline
  logic [8:0]       tag_valid;
  logic [8:0]       tag_echo;
  logic [8:0]       tag_last;
  logic [8:0][3:0]  tag_slot;
  logic [3:0][1:0][16:0] magnitude;
  logic [3:0][1:0][16:0] aligned;
  logic [1:0][18:0] sum;
  logic [1:0]       above;

  // Only the carry out of the threshold compare is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][19:0] compare;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0]      pair_max;
  logic [15:0]      pick;
  logic [18:0]      amp_next;
  logic [15:0]      mask_next;

  // Add two 19-bit values, the upper half selected by the lower carry, with the carry out on top
  function automatic logic [19:0] add_19(input logic [18:0] x, input logic [18:0] y, input logic carry);
    logic [10:0] low;
    logic [9:0]  high_0;
    logic [9:0]  high_1;
    low = 11'(x[9:0]) + 11'(y[9:0]) + 11'(carry);
    high_0 = 10'(x[18:10]) + 10'(y[18:10]);
    high_1 = 10'(x[18:10]) + 10'(y[18:10]) + 10'd1;
    return {low[10] ? high_1 : high_0, low[9:0]};
  endfunction

  // Add |I| and |Q| in one adder, the two negation increments enter as a row bit and the carry
  function automatic logic [16:0] magnitude_of(input logic [31:0] value);
    logic [16:0] ones_i;
    logic [16:0] ones_q;
    logic [16:0] half_sum;
    logic [16:0] half_carry;
    ones_i = 17'(value[15:0] ^ {16{value[15]}});
    ones_q = 17'(value[31:16] ^ {16{value[31]}});
    half_sum = ones_i ^ ones_q;
    half_carry = {ones_i[15:0] & ones_q[15:0], value[31]};
    return 17'(add_19(19'(half_sum), 19'(half_carry), value[15]));
  endfunction

  // Add four aligned magnitudes through one carry-save level
  function automatic logic [18:0] sum_of(input logic [16:0] w, input logic [16:0] x, input logic [16:0] y,
                                         input logic [16:0] z);
    logic [18:0] s1;
    logic [18:0] c1;
    logic [18:0] s2;
    logic [18:0] c2;
    s1 = 19'(w) ^ 19'(x) ^ 19'(y);
    c1 = {(19'(w) & 19'(x)) | (19'(w) & 19'(y)) | (19'(x) & 19'(y))} << 1;
    s2 = s1 ^ c1 ^ 19'(z);
    c2 = {(s1 & c1) | (s1 & 19'(z)) | (c1 & 19'(z))} << 1;
    return 19'(add_19(s2, c2, 1'b0));
  endfunction

  // Clear the detector a cycle after the pass start, which takes the wide clear off the start decode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= start;
    end
  end

  // Derive the alignment shifts and the threshold on the S scale
  always_comb begin
    exponent_max = exponent[0];
    for (int a = 1; a < 4; a++) begin
      if (exponent[a] > exponent_max) begin
        exponent_max = exponent[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      align[a] <= exponent_max - exponent[a];
    end
  end

  // Divide the threshold by 2^E one bit a cycle at the pass start, rounding up
  // Keep the rounding bit apart so that the compare absorbs it as its carry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_load <= 1'b0;
      scale_count <= 4'd0;
      scale_value <= 32'd0;
      scale_sticky <= 1'b0;
      threshold_low <= 19'd0;
      threshold_fits <= 1'b0;
      threshold_carry <= 1'b0;
    end else begin
      scale_load <= clear;
      if (scale_load) begin
        scale_count <= exponent_max;
        scale_value <= threshold;
        scale_sticky <= 1'b0;
      end else if (scale_count != 4'd0) begin
        scale_count <= scale_count - 4'd1;
        scale_value <= scale_value >> 1;
        scale_sticky <= scale_sticky | scale_value[0];
      end
      threshold_low <= ~scale_value[18:0];
      threshold_fits <= (scale_value[31:19] == 13'd0);
      threshold_carry <= ~scale_sticky;
    end
  end

  // Pick the next word of the sweep gate on a strip that the transform leaves free
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      sweep_candidates[w] = ~sweep_issued[w] & side_free[w / 2];
    end
    sweep_found = 1'b0;
    sweep_word = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (sweep_candidates[w]) begin
        sweep_found = 1'b1;
        sweep_word = 3'(w);
      end
    end
  end

  assign scan_slot = {scan_bin[0], scan_bin[1], scan_bin[2], scan_bin[3]};
  assign scan_req = (scan_state == SCAN_READ) && echo_ready && side_free[scan_slot[3:2]];
  assign sweep_last = ((sweep_issued | (8'd1 << sweep_word)) == 8'hFF);
  assign sweep_req = !scan_req && (sweep_gate < gates_done) && sweep_found && !(sweep_last && (summary_valid || sweep_landing));

  // Close a gate only when its summary will find the register free
  assign sweep_landing = |(tag_valid & tag_last & ~tag_echo);

  assign side_req = scan_req || sweep_req;
  assign side_strip = scan_req ? scan_slot[3:2] : sweep_word[2:1];
  assign side_addr = scan_req ? {scan_gate, scan_slot[1]} : {sweep_gate[6:0], sweep_word[0]};
  assign echo_start = scan_req;
  assign echo_half = scan_slot[0];

  // Step the sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_gate <= 8'd0;
      sweep_issued <= 8'd0;
    end else if (clear) begin
      sweep_gate <= 8'd0;
      sweep_issued <= 8'd0;
    end else if (sweep_issued == 8'hFF) begin
      sweep_gate <= sweep_gate + 8'd1;
      sweep_issued <= 8'd0;
    end else if (sweep_req) begin
      sweep_issued[sweep_word] <= 1'b1;
    end
  end

  // Track each read through the magnitude pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[7:0], side_req};
    end
  end

  always_ff @(posedge clk) begin
    tag_echo <= {tag_echo[7:0], scan_req};
    tag_last <= {tag_last[7:0], sweep_last};
    tag_slot <= {tag_slot[7:0], scan_req ? scan_slot : {sweep_word, 1'b0}};
  end

  // Take the magnitudes, align them to the largest exponent and sum the four antennas, both slots of a word at once
  for (genvar a = 0; a < 4; a++) begin : g_antenna
    for (genvar e = 0; e < 2; e++) begin : g_slot
      always_ff @(posedge clk) begin
        magnitude[a][e] <= magnitude_of(side_word[a][32 * e +: 32]);
        aligned[a][e] <= magnitude[a][e] >> align[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      sum[e] <= sum_of(aligned[0][e], aligned[1][e], aligned[2][e], aligned[3][e]);
    end
  end

  // Compare with the threshold and pick the larger slot
  assign compare[0] = add_19(sum[0], threshold_low, threshold_carry);
  assign compare[1] = add_19(sum[1], threshold_low, threshold_carry);

  always_ff @(posedge clk) begin
    above[0] <= threshold_fits && compare[0][19];
    above[1] <= threshold_fits && compare[1][19];
    pair_max <= (sum[1] > sum[0]) ? sum[1] : sum[0];
    pick <= tag_slot[7][0] ? sum[1][17:2] : sum[0][17:2];
  end

  assign amp_next = (pair_max > acc_amp) ? pair_max : acc_amp;
  assign mask_next = acc_mask | (16'(above) << tag_slot[8]);

  // Accumulate the sweep results of one gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_gate <= 7'd0;
      acc_amp <= 19'd0;
      acc_mask <= 16'd0;
      summary_valid <= 1'b0;
      summary_gate <= 7'd0;
      summary_amp <= 16'd0;
      summary_mask <= 16'd0;
    end else if (clear) begin
      acc_gate <= 7'd0;
      acc_amp <= 19'd0;
      acc_mask <= 16'd0;
      summary_valid <= 1'b0;
    end else begin
      if (scan_state == SCAN_IDLE && summary_valid) begin
        summary_valid <= 1'b0;
      end
      if (tag_valid[8] && !tag_echo[8]) begin
        if (tag_last[8]) begin
          summary_valid <= 1'b1;
          summary_gate <= acc_gate;
          summary_amp <= amp_next[17:2];
          summary_mask <= mask_next;
          acc_gate <= acc_gate + 7'd1;
          acc_amp <= 19'd0;
          acc_mask <= 16'd0;
        end else begin
          acc_amp <= amp_next;
          acc_mask <= mask_next;
        end
      end
    end
  end

  // Send each gate's amplitude, then its echoes in bin order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_state <= SCAN_IDLE;
      scan_gate <= 7'd0;
      scan_amp <= 16'd0;
      scan_bins <= 16'd0;
      echo_value <= 16'd0;
      echoes <= 8'd0;
      not_sent <= 16'd0;
      done <= 1'b0;
    end else if (clear) begin
      scan_state <= SCAN_IDLE;
      echoes <= 8'd0;
      not_sent <= 16'd0;
      done <= 1'b0;
    end else begin
      case (scan_state)
        SCAN_IDLE: begin
          if (summary_valid) begin
            scan_gate <= summary_gate;
            scan_amp <= summary_amp;
            for (int k = 0; k < 16; k++) begin
              scan_bins[k] <= summary_mask[{k[0], k[1], k[2], k[3]}];
            end
            scan_state <= SCAN_GATE;
          end
        end
        SCAN_GATE: begin
          if (rec_free) begin
            scan_state <= SCAN_NEXT;
          end
        end
        SCAN_NEXT: begin
          if (scan_bins == 16'd0) begin
            scan_state <= SCAN_IDLE;
            if (scan_gate == 7'd127) begin
              done <= 1'b1;
            end
          end else if (echoes < echo_limit) begin
            scan_state <= SCAN_READ;
          end else begin
            scan_state <= SCAN_SKIP;
          end
        end
        SCAN_SKIP: begin
          scan_bins <= 16'd0;
          not_sent <= not_sent_next[16] ? 16'hFFFF : not_sent_next[15:0];
          scan_state <= SCAN_NEXT;
        end
        SCAN_READ: begin
          if (scan_req) begin
            scan_state <= SCAN_WAIT;
          end
        end
        SCAN_WAIT: begin
          if (tag_valid[8] && tag_echo[8]) begin
            echo_value <= pick;
            scan_state <= SCAN_ECHO;
          end
        end
        SCAN_ECHO: begin
          if (rec_free) begin
            scan_bins[scan_bin] <= 1'b0;
            echoes <= echoes + 8'd1;
            scan_state <= SCAN_NEXT;
          end
        end
        default: begin
          scan_state <= SCAN_IDLE;
        end
      endcase
    end
  end

  // Find the lowest bin still to send
  always_comb begin
    scan_bin = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (scan_bins[k]) begin
        scan_bin = 4'(k);
      end
    end
  end

  // Count the cells past the echo limit in one step
  always_comb begin
    scan_count = 5'd0;
    for (int k = 0; k < 16; k++) begin
      scan_count = scan_count + 5'(scan_bins[k]);
    end
  end

  // Register the count, the scan bins hold still from the check to the skip
  always_ff @(posedge clk) begin
    skip_count <= scan_count;
  end

  assign not_sent_next = 17'(not_sent) + 17'(skip_count);

  // Queue records for the formatter so that the scan runs ahead of the fits
  assign record_push = (scan_state == SCAN_GATE || scan_state == SCAN_ECHO) && rec_free;
  assign record_pop = rec_valid && rec_ready;
  assign rec_free = (record_count != 4'd8);
  assign rec_valid = (record_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write <= 3'd0;
      record_read <= 3'd0;
      record_count <= 4'd0;
    end else if (clear) begin
      record_write <= 3'd0;
      record_read <= 3'd0;
      record_count <= 4'd0;
    end else begin
      if (record_push) begin
        record_write <= record_write + 3'd1;
      end
      if (record_pop) begin
        record_read <= record_read + 3'd1;
      end
      record_count <= record_count + 4'(record_push) - 4'(record_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_echo[record_write] <= (scan_state == SCAN_ECHO);
      record_gate[record_write] <= scan_gate;
      record_bin[record_write] <= scan_bin;
      record_value[record_write] <= (scan_state == SCAN_ECHO) ? echo_value : scan_amp;
    end
  end

  assign rec_echo = record_echo[record_read];
  assign rec_gate = record_gate[record_read];
  assign rec_bin = record_bin[record_read];
  assign rec_value = record_value[record_read];

endmodule
