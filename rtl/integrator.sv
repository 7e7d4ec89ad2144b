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
      abandoned       <= 8'd0;
    end else begin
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
  // apart, so the fetch and the arithmetic stages are shared by all antennas without collisions.
  logic [3:0]         candidate;
  logic               squash_q;
  logic               start_q;
  logic [6:0]         y_gate;
  logic signed [15:0] round_i;
  logic signed [15:0] round_q;
  logic [3:0]         round_exponent;

  logic [3:0]         take;
  logic [3:0]         select_step;
  logic [1:0]         strip [4];
  logic [3:0]         half;
  logic [3:0]         first;
  logic [3:0]         rescale;
  logic [3:0]         close_gate;
  logic [3:0]         final_gate;
  logic signed [11:0] z_i [4];
  logic signed [11:0] z_q [4];
  logic [3:0]         e [4];
  logic [3:0]         d;
  logic [3:0]         flag;

  logic [15:0]        port_select;
  logic               fetch;
  logic [1:0]         shared_antenna;
  logic [63:0]        port_word;
  logic [63:0]        read_word;
  logic               modify;
  logic [31:0]        old_cell;
  logic signed [15:0] old_i;
  logic signed [15:0] old_q;
  logic [16:0]        addend_a_i;
  logic [16:0]        addend_a_q;
  logic signed [11:0] addend_z_i;
  logic signed [11:0] addend_z_q;
  logic               addend_rescale;
  logic [16:0]        addend_b_i;
  logic [16:0]        addend_b_q;
  logic [15:0]        new_i;
  logic [15:0]        new_q;
  logic [15:0]        write_port;
  logic [63:0]        wdata;
  logic               written_valid;
  logic signed [15:0] written_i;
  logic signed [15:0] written_q;
  logic               hit;
  logic               repeat_flag;
  logic               rise;
  logic               repeat_close;
  logic [3:0]         final_write;
  logic [3:0]         done_mask;

  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic [6:0]         y_gate_next;
  logic [3:0]         y_exponent;
  logic signed [15:0] half_lsb;

  // pick the gate output of this cycle
  always_comb begin
    y_i         = corr_i[11:0];
    y_q         = corr_q[11:0];
    y_gate_next = corr_gate[6:0];
    y_exponent  = e[0];
    for (int a = 1; a < 4; a++) begin
      if (corr_valid[a]) begin
        y_i         = corr_i[12*a +: 12];
        y_q         = corr_q[12*a +: 12];
        y_gate_next = corr_gate[7*a +: 7];
        y_exponent  = e[a];
      end
    end
  end

  assign half_lsb = (y_exponent == 4'd0) ? 16'sd0 : 16'sd1 <<< (y_exponent - 4'd1);

  // register the event decision and the gate output
  // The cube operations run one cycle behind the event decision and take the registered
  // squash, so a dropped or restarted dwell cancels the same operations as before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      squash_q  <= 1'b0;
      start_q   <= 1'b0;
      candidate <= 4'd0;
    end else begin
      squash_q <= squash;
      start_q  <= start_accept;
      for (int a = 0; a < 4; a++) begin
        candidate[a] <= corr_valid[a] && corr_tag[a] == live_tag && live;
      end
    end
  end

  // load the pending settings with the exponent clear
  assign load_active = start_q;

  always_ff @(posedge clk) begin
    y_gate         <= y_gate_next;
    round_i        <= 16'(y_i) + half_lsb;
    round_q        <= 16'(y_q) + half_lsb;
    round_exponent <= y_exponent;
  end

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    logic [2:0] step;
    logic [3:0] req;
    logic       we;
    logic [7:0] addr;

    assign take[a] = candidate[a] && !squash_q;

    // step 0 read presented, step 2 port selected
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step <= 3'd0;
      end else if (squash_q) begin
        step <= 3'd0;
      end else begin
        step <= {step[1:0], take[a]};
      end
    end

    assign select_step[a] = step[2];

    // capture the gate context
    // The live settings still hold the values of the cycle before, because no header is
    // decided within four cycles of a gate output.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        strip[a]      <= 2'd0;
        half[a]       <= 1'b0;
        first[a]      <= 1'b0;
        rescale[a]    <= 1'b0;
        close_gate[a] <= 1'b0;
        final_gate[a] <= 1'b0;
        z_i[a]        <= 12'sd0;
        z_q[a]        <= 12'sd0;
      end else if (take[a]) begin
        strip[a]      <= live_slot[3:2];
        half[a]       <= live_slot[0];
        first[a]      <= live_first;
        rescale[a]    <= live_rescale && d[a];
        close_gate[a] <= live_repeat_end && y_gate == 7'd127;
        final_gate[a] <= live_final && y_gate == 7'd127;
        z_i[a]        <= 12'(round_i >>> round_exponent);
        z_q[a]        <= 12'(round_q >>> round_exponent);
      end
    end

    // cube requests, one address for the four strips
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        req  <= 4'd0;
        we   <= 1'b0;
        addr <= 8'd0;
      end else begin
        req <= write_port[4*a +: 4] & {4{!squash_q}};
        we  <= |write_port[4*a +: 4] && !squash_q;
        if (take[a]) begin
          req[live_slot[3:2]] <= 1'b1;
          addr                <= {y_gate, live_slot[1]};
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

  // select the port whose read data arrives next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_select    <= 16'd0;
      fetch          <= 1'b0;
      shared_antenna <= 2'd0;
    end else begin
      fetch <= |select_step && !squash_q;
      for (int a = 0; a < 4; a++) begin
        for (int j = 0; j < 4; j++) begin
          port_select[4*a+j] <= select_step[a] && strip[a] == 2'(j);
        end
        if (select_step[a]) begin
          shared_antenna <= 2'(a);
        end
      end
    end
  end

  // take the read word straight from the port
  always_comb begin
    port_word = 64'd0;
    for (int p = 0; p < 16; p++) begin
      port_word = port_word | (cube_rdata[64*p +: 64] & {64{port_select[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      read_word <= port_word;
    end
  end

  // prepare the addends
  // rnd(x, 1) + z is formed as (x + 2z + 1) / 2 and x + z as (2x + 2z) / 2, so one adder serves
  // both cases.
  assign old_cell = half[shared_antenna] ? read_word[63:32] : read_word[31:0];
  assign old_i    = old_cell[15:0];
  assign old_q    = old_cell[31:16];

  always_ff @(posedge clk) begin
    if (first[shared_antenna]) begin
      addend_a_i <= 17'd0;
      addend_a_q <= 17'd0;
    end else if (rescale[shared_antenna]) begin
      addend_a_i <= 17'(old_i);
      addend_a_q <= 17'(old_q);
    end else begin
      addend_a_i <= {old_i, 1'b0};
      addend_a_q <= {old_q, 1'b0};
    end
    addend_z_i     <= z_i[shared_antenna];
    addend_z_q     <= z_q[shared_antenna];
    addend_rescale <= rescale[shared_antenna];
  end

  // extend the signs after the registers, which would otherwise hold copies of them
  assign addend_b_i = {16'(addend_z_i), addend_rescale};
  assign addend_b_q = {16'(addend_z_q), addend_rescale};

  // add and write back
  assign new_i = 16'((addend_a_i + addend_b_i) >> 1);
  assign new_q = 16'((addend_a_q + addend_b_q) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      modify        <= 1'b0;
      write_port    <= 16'd0;
      written_valid <= 1'b0;
    end else begin
      modify        <= fetch && !squash_q;
      write_port    <= 16'd0;
      written_valid <= |write_port && !squash_q;
      if (modify && !squash_q) begin
        write_port[4*shared_antenna + 2'(strip[shared_antenna])] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (half[shared_antenna]) begin
      wdata <= {new_q, new_i, read_word[31:0]};
    end else begin
      wdata <= {read_word[63:32], new_q, new_i};
    end
    written_i <= new_i;
    written_q <= new_q;
  end

  // flag and exponent
  assign hit          = written_valid && (written_i >= 16'sd8192 || written_i <= -16'sd8192
                                          || written_q >= 16'sd8192 || written_q <= -16'sd8192);
  assign repeat_flag  = flag[shared_antenna] || hit;
  assign rise         = repeat_flag && e[shared_antenna] != 4'hF;
  assign repeat_close = written_valid && close_gate[shared_antenna];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      final_write[a] = written_valid && shared_antenna == 2'(a) && final_gate[a];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 4; a++) begin
        e[a] <= 4'd0;
      end
      d    <= 4'd0;
      flag <= 4'd0;
    end else if (start_q) begin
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
  // The last write of a dwell never closes a repeat, so the exponents are settled by then.
  assign all_done = &(done_mask | final_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_mask       <= 4'd0;
      dwell_done      <= 1'b0;
      exponent        <= 16'd0;
      abandoned_count <= 8'd0;
    end else begin
      dwell_done <= all_done;
      if (all_done || start_q) begin
        done_mask <= 4'd0;
      end else begin
        done_mask <= done_mask | final_write;
      end
      if (all_done) begin
        exponent        <= {e[3], e[2], e[1], e[0]};
        abandoned_count <= abandoned;
      end
    end
  end

endmodule
