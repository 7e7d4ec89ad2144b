// Pulse integrator and dwell control

module integrator (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hdr_valid,
  input  logic          hdr_code_b,
  input  logic          hdr_start,
  input  logic [7:0]    hdr_pair,
  input  logic          hdr_tag,
  input  logic          pulse_short,
  input  logic          pulse_complete,
  input  logic [3:0]    corr_valid,
  input  logic [27:0]   corr_gate,
  input  logic [47:0]   corr_i,
  input  logic [47:0]   corr_q,
  input  logic [3:0]    corr_tag,
  input  logic [3:0]    repeats_m1,
  output logic          load_active,
  output logic [15:0]   int_req,
  output logic [15:0]   int_we,
  output logic [127:0]  int_addr,
  output logic [1023:0] int_wdata,
  input  logic [1023:0] cube_rdata,
  input  logic          pass_owns_cube,
  input  logic          pass_end,
  output logic          dwell_done,
  output logic [15:0]   exponent,
  output logic [7:0]    abandoned_count,
  input  logic          flags_taken,
  output logic          overrun_flag,
  output logic          short_pulse_flag
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] DWELL = 2'd1;
  localparam logic [1:0] BUSY  = 2'd2;

  // delay the parser events by the correlator latency
  // Events and gate outputs then arrive in the order of their bus words.
  localparam int ALIGN = 5;

  logic [ALIGN-1:0] align_hdr;
  logic [ALIGN-1:0] align_code_b;
  logic [ALIGN-1:0] align_start;
  logic [7:0]       align_pair [ALIGN];
  logic [ALIGN-1:0] align_tag;
  logic [ALIGN-1:0] align_short;
  logic [ALIGN-1:0] align_complete;

  logic       ev_hdr;
  logic       ev_code_b;
  logic       ev_start;
  logic [7:0] ev_pair;
  logic       ev_tag;
  logic       ev_short;
  logic       ev_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_hdr      <= '0;
      align_code_b   <= '0;
      align_start    <= '0;
      align_tag      <= '0;
      align_short    <= '0;
      align_complete <= '0;
      for (int k = 0; k < ALIGN; k++) begin
        align_pair[k] <= 8'd0;
      end
    end else begin
      align_hdr      <= {align_hdr[ALIGN-2:0], hdr_valid};
      align_code_b   <= {align_code_b[ALIGN-2:0], hdr_code_b};
      align_start    <= {align_start[ALIGN-2:0], hdr_start};
      align_tag      <= {align_tag[ALIGN-2:0], hdr_tag};
      align_short    <= {align_short[ALIGN-2:0], pulse_short};
      align_complete <= {align_complete[ALIGN-2:0], pulse_complete};
      align_pair[0]  <= hdr_pair;
      for (int k = 1; k < ALIGN; k++) begin
        align_pair[k] <= align_pair[k-1];
      end
    end
  end

  assign ev_hdr      = align_hdr[ALIGN-1];
  assign ev_code_b   = align_code_b[ALIGN-1];
  assign ev_start    = align_start[ALIGN-1];
  assign ev_pair     = align_pair[ALIGN-1];
  assign ev_tag      = align_tag[ALIGN-1];
  assign ev_short    = align_short[ALIGN-1];
  assign ev_complete = align_complete[ALIGN-1];

  // dwell state
  logic [1:0] state;
  logic       expect_b;
  logic [7:0] expect_pair;
  logic       live;
  logic       live_tag;
  logic [3:0] live_slot;
  logic       live_first;
  logic       live_rescale;
  logic       live_repeat_end;
  logic       live_final;
  logic [7:0] abandoned;

  logic       short_abandon;
  logic       header_drop;
  logic       dwell_start;
  logic       start_accept;
  logic       pulse_accept;
  logic       header_abandon;
  logic       abandon;
  logic       squash;
  logic [7:0] accept_pair;
  logic       accept_b;
  logic       all_done;

  // classify the event
  // The pass runs from the last chip of a dwell (state BUSY), so headers are dropped from then on,
  // a few cycles before dwell_done.
  assign short_abandon  = ev_short && state == DWELL;
  assign header_drop    = ev_hdr && (state == BUSY || pass_owns_cube);
  assign dwell_start    = ev_hdr && !ev_code_b && ev_start && !header_drop;
  assign start_accept   = dwell_start;
  assign pulse_accept   = ev_hdr && !dwell_start && !header_drop && state == DWELL && !short_abandon
                          && ev_code_b == expect_b && ev_pair == expect_pair;
  assign header_abandon = ev_hdr && !header_drop && state == DWELL && !short_abandon && !pulse_accept;
  assign abandon        = short_abandon || header_abandon;
  assign squash         = abandon || start_accept;
  assign accept_pair    = start_accept ? 8'd0 : ev_pair;
  assign accept_b       = start_accept ? 1'b0 : ev_code_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      expect_b        <= 1'b0;
      expect_pair     <= 8'd0;
      live            <= 1'b0;
      live_tag        <= 1'b0;
      live_slot       <= 4'd0;
      live_first      <= 1'b0;
      live_rescale    <= 1'b0;
      live_repeat_end <= 1'b0;
      live_final      <= 1'b0;
      load_active     <= 1'b0;
      abandoned       <= 8'd0;
    end else begin
      load_active <= start_accept;

      if (abandon) begin
        state <= IDLE;
        live  <= 1'b0;
      end

      // take the expected header
      if (start_accept || pulse_accept) begin
        state           <= DWELL;
        live            <= 1'b1;
        live_tag        <= ev_tag;
        live_slot       <= accept_pair[3:0];
        live_first      <= !accept_b && accept_pair[7:4] == 4'd0;
        live_rescale    <= !accept_b && accept_pair[7:4] != 4'd0;
        live_repeat_end <= accept_b && accept_pair[3:0] == 4'hF && accept_pair[7:4] != repeats_m1;
        live_final      <= accept_b && accept_pair == {repeats_m1, 4'hF};
        expect_b        <= !accept_b;
        expect_pair     <= accept_b ? accept_pair + 8'd1 : accept_pair;
      end

      // stop taking gates once the pulse is complete
      // The pulse tag has one bit only, so a later dropped pulse can carry the same tag.
      if (ev_complete) begin
        live <= 1'b0;
      end

      // last chip of the last pulse starts the pass
      if (ev_complete && state == DWELL && live && live_final) begin
        state <= BUSY;
      end

      if (pass_end && state == BUSY) begin
        state <= IDLE;
        live  <= 1'b0;
      end

      // count abandoned dwells up to the next hand-over
      if (all_done) begin
        abandoned <= 8'd0;
      end else if (abandon && abandoned != 8'hFF) begin
        abandoned <= abandoned + 8'd1;
      end
    end
  end

  // sticky flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_flag     <= 1'b0;
      short_pulse_flag <= 1'b0;
    end else begin
      if (header_drop) begin
        overrun_flag <= 1'b1;
      end else if (flags_taken) begin
        overrun_flag <= 1'b0;
      end
      if (short_abandon) begin
        short_pulse_flag <= 1'b1;
      end else if (flags_taken) begin
        short_pulse_flag <= 1'b0;
      end
    end
  end

  // read-modify-write of one cube cell per gate
  // Each antenna has at most one operation in flight and the bus words are paced four cycles
  // apart, so steps 4 to 7 of all antennas share one datapath without collisions.
  logic [3:0]         final_write;
  logic [3:0]         done_mask;
  logic [15:0]        exponent_next;
  logic [3:0]         take;
  logic [3:0]         fetch;
  logic [6:0]         gate [4];
  logic [1:0]         strip [4];
  logic [3:0]         half;
  logic [3:0]         first;
  logic [3:0]         rescale;
  logic [3:0]         repeat_end;
  logic [3:0]         final_pulse;
  logic signed [11:0] z_i [4];
  logic signed [11:0] z_q [4];
  logic [3:0]         e [4];
  logic [3:0]         d;
  logic [3:0]         flag;

  logic [2:0]         shared_step;
  logic [1:0]         shared_antenna;
  logic [63:0]        read_word;
  logic [31:0]        old_cell;
  logic signed [15:0] old_i;
  logic signed [15:0] old_q;
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;
  logic signed [15:0] new_i;
  logic signed [15:0] new_q;
  logic [63:0]        wdata;
  logic [31:0]        written;
  logic signed [15:0] written_i;
  logic signed [15:0] written_q;
  logic               hit;
  logic               repeat_flag;
  logic               rise;
  logic               repeat_close;
  logic [5:0]         read_port;

  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic [3:0]         y_exponent;
  logic signed [17:0] half_lsb;
  logic signed [17:0] round_sum_i;
  logic signed [17:0] round_sum_q;

  // rnd(y, e) on the correlator output of this cycle
  always_comb begin
    y_i        = corr_i[11:0];
    y_q        = corr_q[11:0];
    y_exponent = e[0];
    for (int a = 1; a < 4; a++) begin
      if (corr_valid[a]) begin
        y_i        = corr_i[12*a +: 12];
        y_q        = corr_q[12*a +: 12];
        y_exponent = e[a];
      end
    end
  end

  assign half_lsb    = (y_exponent == 4'd0) ? 18'sd0 : 18'sd1 <<< (y_exponent - 4'd1);
  assign round_sum_i = 18'(y_i) + half_lsb;
  assign round_sum_q = 18'(y_q) + half_lsb;

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    logic [3:0]         step;
    logic [3:0]         req;
    logic               we;
    logic [7:0]         addr;

    assign take[a] = corr_valid[a] && corr_tag[a] == live_tag && live && !squash;

    // step 1 read presented, step 4 read data valid
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step <= 4'd0;
      end else if (squash) begin
        step <= 4'd0;
      end else begin
        step <= {step[2:0], take[a]};
      end
    end

    assign fetch[a] = step[3];

    // capture the gate context
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gate[a]        <= 7'd0;
        strip[a]       <= 2'd0;
        half[a]        <= 1'b0;
        first[a]       <= 1'b0;
        rescale[a]     <= 1'b0;
        repeat_end[a]  <= 1'b0;
        final_pulse[a] <= 1'b0;
        z_i[a]         <= 12'sd0;
        z_q[a]         <= 12'sd0;
      end else if (take[a]) begin
        gate[a]        <= corr_gate[7*a +: 7];
        strip[a]       <= live_slot[3:2];
        half[a]        <= live_slot[0];
        first[a]       <= live_first;
        rescale[a]     <= live_rescale && d[a];
        repeat_end[a]  <= live_repeat_end;
        final_pulse[a] <= live_final;
        z_i[a]         <= 12'(round_sum_i >>> y_exponent);
        z_q[a]         <= 12'(round_sum_q >>> y_exponent);
      end
    end

    // cube requests, one address for the four strips
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        req  <= 4'd0;
        we   <= 1'b0;
        addr <= 8'd0;
      end else begin
        req <= 4'd0;
        we  <= 1'b0;
        if (take[a]) begin
          req[live_slot[3:2]] <= 1'b1;
          addr                <= {corr_gate[7*a +: 7], live_slot[1]};
        end
        if (shared_step[1] && shared_antenna == 2'(a) && !squash) begin
          req[strip[a]] <= 1'b1;
          we            <= 1'b1;
        end
      end
    end

    for (genvar j = 0; j < 4; j++) begin : g_strip
      assign int_req[4*a+j] = req[j];
      assign int_we[4*a+j] = we;
      assign int_addr[8*(4*a+j) +: 8] = addr;
      assign int_wdata[64*(4*a+j) +: 64] = wdata;
    end
  end

  // shared steps: 5 rescale, 6 add and write, 7 flag
  always_comb begin
    read_port = 6'd0;
    for (int a = 0; a < 4; a++) begin
      if (fetch[a]) begin
        read_port = 6'(4*a) + 6'(strip[a]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shared_step    <= 3'd0;
      shared_antenna <= 2'd0;
    end else if (squash) begin
      shared_step <= 3'd0;
    end else begin
      shared_step <= {shared_step[1:0], |fetch};
      for (int a = 0; a < 4; a++) begin
        if (fetch[a]) begin
          shared_antenna <= 2'(a);
        end
      end
    end
  end

  assign old_cell = half[shared_antenna] ? read_word[63:32] : read_word[31:0];
  assign old_i    = old_cell[15:0];
  assign old_q    = old_cell[31:16];
  assign new_i    = scaled_i + 16'(z_i[shared_antenna]);
  assign new_q    = scaled_q + 16'(z_q[shared_antenna]);

  always_ff @(posedge clk) begin
    if (|fetch) begin
      read_word <= cube_rdata[64*read_port +: 64];
    end
    if (shared_step[0]) begin
      if (first[shared_antenna]) begin
        scaled_i <= 16'sd0;
        scaled_q <= 16'sd0;
      end else if (rescale[shared_antenna]) begin
        scaled_i <= 16'((17'(old_i) + 17'sd1) >>> 1);
        scaled_q <= 16'((17'(old_q) + 17'sd1) >>> 1);
      end else begin
        scaled_i <= old_i;
        scaled_q <= old_q;
      end
    end
    if (shared_step[1]) begin
      if (half[shared_antenna]) begin
        wdata <= {new_q, new_i, read_word[31:0]};
      end else begin
        wdata <= {read_word[63:32], new_q, new_i};
      end
    end
  end

  // flag and exponent
  assign written      = half[shared_antenna] ? wdata[63:32] : wdata[31:0];
  assign written_i    = written[15:0];
  assign written_q    = written[31:16];
  assign hit          = shared_step[2] && (written_i >= 16'sd8192 || written_i <= -16'sd8192
                                           || written_q >= 16'sd8192 || written_q <= -16'sd8192);
  assign repeat_flag  = flag[shared_antenna] || hit;
  assign rise         = repeat_flag && e[shared_antenna] != 4'hF;
  assign repeat_close = shared_step[2] && repeat_end[shared_antenna] && gate[shared_antenna] == 7'd127;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      final_write[a] = shared_step[2] && shared_antenna == 2'(a) && final_pulse[a] && gate[a] == 7'd127;
      exponent_next[4*a +: 4] = e[a];
      if (repeat_close && shared_antenna == 2'(a)) begin
        exponent_next[4*a +: 4] = e[a] + 4'(rise);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 4; a++) begin
        e[a] <= 4'd0;
      end
      d    <= 4'd0;
      flag <= 4'd0;
    end else if (start_accept) begin
      for (int a = 0; a < 4; a++) begin
        e[a] <= 4'd0;
      end
      d    <= 4'd0;
      flag <= 4'd0;
    end else if (repeat_close) begin
      e[shared_antenna]    <= e[shared_antenna] + 4'(rise);
      d[shared_antenna]    <= rise;
      flag[shared_antenna] <= 1'b0;
    end else if (hit) begin
      flag[shared_antenna] <= 1'b1;
    end
  end

  // hand the dwell over once every antenna has written its last gate
  assign all_done = &(done_mask | final_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_mask       <= 4'd0;
      dwell_done      <= 1'b0;
      exponent        <= 16'd0;
      abandoned_count <= 8'd0;
    end else begin
      dwell_done <= all_done;
      if (all_done || start_accept) begin
        done_mask <= 4'd0;
      end else begin
        done_mask <= done_mask | final_write;
      end
      if (all_done) begin
        exponent        <= exponent_next;
        abandoned_count <= abandoned;
      end
    end
  end

endmodule
