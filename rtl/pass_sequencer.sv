// Doppler pass sequencer

module pass_sequencer #(
  parameter int N_LANES = 3
) (
  input  logic                      clk,
  input  logic                      data_clk,
  input  logic                      rst_n,
  input  logic                      start,
  output logic [7:0]                gates_done,

  output logic [3:0]                side_free,
  input  logic                      side_req,
  input  logic [1:0]                side_strip,
  input  logic [7:0]                side_addr,
  output logic [3:0][63:0]          side_word,

  output logic [15:0]               pass_req,
  output logic [15:0]               pass_we,
  output logic [15:0][7:0]          pass_addr,
  output logic [15:0][63:0]         pass_wdata,
  input  logic [15:0][63:0]         cube_rdata,

  output logic [N_LANES-1:0]        lane_capture_a,
  output logic [N_LANES-1:0][63:0]  lane_word,
  output logic [N_LANES-1:0]        lane_bf_valid,
  output logic                      lane_second,
  output logic                      lane_last_stage,
  output logic                      lane_trivial,
  output logic                      lane_quarter,
  output logic signed [15:0]        twiddle_cos,
  output logic signed [16:0]        twiddle_cos_minus_sin,
  output logic signed [16:0]        twiddle_cos_plus_sin,
  input  logic [N_LANES-1:0][63:0]  lane_write_word
);

  // Each batch holds two items per lane, an item being one gate of one antenna
  localparam int ITEMS = 512;
  localparam int BATCH_ITEMS = 2 * N_LANES;
  localparam int BATCHES = (ITEMS + BATCH_ITEMS - 1) / BATCH_ITEMS;
  localparam int POSITIONS = 64 * BATCHES;
  localparam int WRITE_DELAY = 10;
  localparam int LAST_COUNT = POSITIONS + WRITE_DELAY - 1;
  localparam int DONE_OFFSET = WRITE_DELAY + 1;

  typedef struct packed {
    logic [3:0]         valid;
    logic [3:0][6:0]    gate;
    logic [N_LANES-1:0] lane_valid;
    logic [1:0]         first;
    logic [1:0]         strip;
    logic               half;
    logic               second;
    logic               last_stage;
    logic [2:0]         twiddle;
  } step_t;

  typedef struct packed {
    logic [3:0]         valid;
    logic [3:0][6:0]    gate;
    logic [1:0]         strip;
    logic               half;
  } write_step_t;

  typedef struct packed {
    logic               any;
    logic [N_LANES-1:0] lane_valid;
    logic [1:0]         first;
    logic [1:0]         strip;
    logic               second;
    logic               last_stage;
    logic [2:0]         twiddle;
  } lane_step_t;

  logic        busy;
  logic [13:0] count;
  logic        finished;
  logic [13:0] write_position;
  logic [7:0]  done_batches;
  logic [9:0]  done_items;
  logic [7:0]  done_gates;
  step_t       read_next;

  // The write side takes only the addresses from its decoded step
  /* verilator lint_off UNUSEDSIGNAL */
  step_t       write_next;
  /* verilator lint_on UNUSEDSIGNAL */

  step_t       read_step;
  write_step_t write_step;
  logic [3:0][63:0] write_data;
  lane_step_t  lane_step;
  lane_step_t  delay_1;
  lane_step_t  delay_2;
  lane_step_t  delay_3;
  lane_step_t  delay_4;

  // The last delay stage feeds only the butterfly controls
  /* verilator lint_off UNUSEDSIGNAL */
  lane_step_t  delay_5;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][63:0] channel;
  logic [1:0]  side_strip_1;
  logic [1:0]  side_strip_2;
  logic [1:0]  side_strip_3;
  logic [3:0]  read_strip_hot;
  logic [3:0]  write_strip_hot;
  logic [3:0]  read_valid;
  logic [3:0]  write_valid;
  logic [3:0][6:0] read_gate;
  logic [3:0][6:0] write_gate;

  // Decode one schedule position
  function automatic step_t decode(input logic [13:0] position, input logic active);
    step_t      step;
    logic [1:0] stage;
    logic [1:0] op;
    logic       second;
    logic [9:0] item0;
    logic [9:0] item;
    logic [1:0] lane;
    logic [N_LANES-1:0] lane_valid;
    logic [3:0]         valid;
    logic [3:0][6:0]    gate;
    stage = position[5:4];
    op = position[2:1];
    second = position[0];
    item0 = 10'(BATCH_ITEMS * position[13:6]) + 10'(position[3] ? N_LANES : 0);
    step = '0;
    step.first = item0[1:0];
    step.second = second;
    step.last_stage = (stage == 2'd3);
    for (int l = 0; l < N_LANES; l++) begin
      lane_valid[l] = active && ((item0 + 10'(l)) < 10'(ITEMS));
    end
    for (int a = 0; a < 4; a++) begin
      lane = 2'(a) - item0[1:0];
      item = item0 + 10'(lane);
      valid[a] = active && (32'(lane) < N_LANES) && (item < 10'(ITEMS));
      gate[a] = item[8:2];
    end
    step.lane_valid = lane_valid;
    step.valid = valid;
    step.gate = gate;
    case (stage)
      2'd0: begin
        step.strip = {second, op[0]};
        step.half = op[1];
        step.twiddle = {op[0], op[1], second};
      end
      2'd1: begin
        step.strip = {op[0], second};
        step.half = op[1];
        step.twiddle = {op[1], second, 1'b0};
      end
      2'd2: begin
        step.strip = {op[0], op[1]};
        step.half = second;
        step.twiddle = {second, 2'b00};
      end
      default: begin
        case (op)
          2'd0: step.strip = 2'd2;
          2'd1: step.strip = 2'd1;
          2'd2: step.strip = 2'd0;
          default: step.strip = 2'd3;
        endcase
        step.half = second;
        step.twiddle = 3'd0;
      end
    endcase
    return step;
  endfunction

  // Count schedule positions, writes trail reads by a fixed delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      finished <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      finished <= 1'b0;
      count <= '0;
    end else if (busy) begin
      count <= count + 14'd1;
      if (count == 14'(LAST_COUNT)) begin
        busy <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

  assign write_position = count - 14'(WRITE_DELAY);
  assign read_next = decode(count, busy && (count < 14'(POSITIONS)));
  assign write_next = decode(write_position, busy && (count >= 14'(WRITE_DELAY)));

  // Report gates whose last write has been presented
  assign done_batches = 8'((count - 14'(DONE_OFFSET)) >> 6);
  assign done_items = 10'(BATCH_ITEMS * done_batches);

  always_comb begin
    if (finished) begin
      done_gates = 8'd128;
    end else if (busy && (count >= 14'(DONE_OFFSET))) begin
      done_gates = (done_items >= 10'(ITEMS)) ? 8'd128 : {1'b0, done_items[8:2]};
    end else begin
      done_gates = 8'd0;
    end
  end

  // Clear the count at the start because the previous pass still reports all 128 gates there
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gates_done <= 8'd0;
    end else if (start) begin
      gates_done <= 8'd0;
    end else begin
      gates_done <= done_gates;
    end
  end

  // Register the requests of the coming cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_step <= '0;
      write_step <= '0;
    end else begin
      read_step <= read_next;
      write_step.valid <= write_next.valid;
      write_step.gate <= write_next.gate;
      write_step.strip <= write_next.strip;
      write_step.half <= write_next.half;
    end
  end

  // Take each antenna's write word from the lane that served it, on the clock that stops outside a pass
  always_ff @(posedge data_clk) begin
    for (int a = 0; a < 4; a++) begin
      write_data[a] <= lane_write_word[2'(2'(a) - write_next.first)];
    end
  end

  // Unpack the step fields that are indexed by antenna
  assign read_valid = read_step.valid;
  assign write_valid = write_step.valid;
  assign read_gate = read_step.gate;
  assign write_gate = write_step.gate;

  // Build the sixteen request sets
  always_comb begin
    read_strip_hot = 4'b0001 << read_step.strip;
    write_strip_hot = 4'b0001 << write_step.strip;
    side_free = ~((|read_valid ? read_strip_hot : 4'b0000) | (|write_valid ? write_strip_hot : 4'b0000));
    for (int a = 0; a < 4; a++) begin
      for (int j = 0; j < 4; j++) begin
        pass_we[4 * a + j] = write_valid[a] && write_strip_hot[j];
        pass_req[4 * a + j] = pass_we[4 * a + j] || (read_valid[a] && read_strip_hot[j]) || (side_req && (side_strip == 2'(j)));
        pass_wdata[4 * a + j] = write_data[a];
        if (pass_we[4 * a + j]) begin
          pass_addr[4 * a + j] = {write_gate[a], write_step.half};
        end else if (read_valid[a] && read_strip_hot[j]) begin
          pass_addr[4 * a + j] = {read_gate[a], read_step.half};
        end else begin
          pass_addr[4 * a + j] = side_addr;
        end
      end
    end
  end

  // Delay the read step to the lanes
  assign lane_step.any = |read_step.valid;
  assign lane_step.lane_valid = read_step.lane_valid;
  assign lane_step.first = read_step.first;
  assign lane_step.strip = read_step.strip;
  assign lane_step.second = read_step.second;
  assign lane_step.last_stage = read_step.last_stage;
  assign lane_step.twiddle = read_step.twiddle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_1 <= '0;
      delay_2 <= '0;
      delay_3 <= '0;
      delay_4 <= '0;
      delay_5 <= '0;
    end else begin
      delay_1 <= lane_step;
      delay_2 <= delay_1;
      delay_3 <= delay_2;
      delay_4 <= delay_3;
      delay_5 <= delay_4;
    end
  end

  // Register the lane read data at the channel mouth
  always_ff @(posedge data_clk) begin
    for (int a = 0; a < 4; a++) begin
      channel[a] <= cube_rdata[4 * a + 32'(delay_3.strip)];
    end
  end

  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      lane_word[l] = channel[2'(delay_4.first + 2'(l))];
    end
    lane_capture_a = delay_4.lane_valid & {N_LANES{!delay_4.second}};
    lane_bf_valid = delay_5.lane_valid;
    lane_second = delay_5.second;
    lane_last_stage = delay_5.last_stage;
    lane_trivial = (delay_5.twiddle[1:0] == 2'b00);
    lane_quarter = delay_5.twiddle[2];
  end

  twiddle_rom u_twiddle (
    .index         (delay_5.twiddle),
    .cosine        (twiddle_cos),
    .cos_minus_sin (twiddle_cos_minus_sin),
    .cos_plus_sin  (twiddle_cos_plus_sin)
  );

  // Side reads return four cycles after the request
  always_ff @(posedge clk) begin
    side_strip_1 <= side_strip;
    side_strip_2 <= side_strip_1;
    side_strip_3 <= side_strip_2;
  end

  always_ff @(posedge data_clk) begin
    for (int a = 0; a < 4; a++) begin
      side_word[a] <= cube_rdata[4 * a + 32'(side_strip_3)];
    end
  end

endmodule
