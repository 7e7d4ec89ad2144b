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

  output logic [N_LANES-1:0][63:0]  lane_word,
  output logic [N_LANES-1:0]        lane_step_valid,
  output logic                      lane_step_second,
  output logic                      lane_step_last_stage,
  output logic [2:0]                lane_step_twiddle,
  input  logic [N_LANES-1:0][63:0]  lane_write_word
);

  // Each batch holds two items per lane, an item being one gate of one antenna
  localparam int ITEMS = 512;
  localparam int BATCH_ITEMS = 2 * N_LANES;
  localparam int BATCHES = (ITEMS + BATCH_ITEMS - 1) / BATCH_ITEMS;
  localparam int POSITIONS = 64 * BATCHES;
  localparam int WRITE_DELAY = 12;
  localparam int LAST_COUNT = POSITIONS + WRITE_DELAY - 1;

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

  // Schedule pointers, one for reads and one for writes
  logic        read_run;
  logic [5:0]  read_low;
  logic [9:0]  read_base;
  logic [9:0]  read_base_half;
  logic        write_run;
  logic [5:0]  write_low;
  logic [9:0]  write_base;
  logic [9:0]  write_base_half;
  step_t       read_next;
  step_t       write_next;
  logic [7:0]  done_gates;

  // Registered steps, the write step keeps only what the requests need
  /* verilator lint_off UNUSEDSIGNAL */
  step_t       read_step;
  step_t       write_step;
  /* verilator lint_on UNUSEDSIGNAL */

  // Request sets for the coming cycle
  logic [3:0]       read_valid;
  logic [3:0]       write_valid;
  logic [3:0][6:0]  read_gate;
  logic [3:0][6:0]  write_gate;
  logic [3:0]       read_strip_hot;
  logic [3:0]       write_strip_hot;
  logic [15:0]      req_next;
  logic [15:0]      we_next;
  logic [15:0][7:0] addr_next;
  logic [3:0][63:0] wdata_next;
  logic [3:0][63:0] write_data;

  // Read return
  lane_step_t  lane_step;
  lane_step_t  delay_1;
  lane_step_t  delay_2;
  lane_step_t  delay_3;

  // The last delay stage feeds only the lane steps
  /* verilator lint_off UNUSEDSIGNAL */
  lane_step_t  delay_4;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [N_LANES-1:0][1:0] channel_antenna;
  logic [N_LANES-1:0][1:0] channel_strip;
  logic [1:0]  side_strip_1;
  logic [1:0]  side_strip_2;
  logic [1:0]  side_strip_3;
  logic [3:0][1:0] side_select;

  // Decode one schedule position from its place in the batch and the batch's first item, which covers the half
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic step_t decode(input logic [5:0] position, input logic [9:0] item0, input logic active);
    step_t      step;
    logic [1:0] stage;
    logic [1:0] op;
    logic       second;
    logic [9:0] item;
    logic [1:0] lane;
    logic [N_LANES-1:0] lane_valid;
    logic [3:0]         valid;
    logic [3:0][6:0]    gate;
    stage = position[5:4];
    op = position[2:1];
    second = position[0];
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

    // Order the operations of each stage so that writes, twelve positions behind, never meet a read
    case (stage)
      2'd0: begin
        step.strip = {second, op[1]};
        step.half = op[0];
        step.twiddle = {op[1], op[0], second};
      end
      2'd1: begin
        step.strip = {op[1], second};
        step.half = op[0];
        step.twiddle = {op[0], second, 1'b0};
      end
      2'd2: begin
        step.strip = op;
        step.half = second;
        step.twiddle = {second, 2'b00};
      end
      default: begin
        step.strip = {op[0], op[1]};
        step.half = second;
        step.twiddle = 3'd0;
      end
    endcase
    return step;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Count schedule positions, writes trail reads by a fixed delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      finished <= 1'b0;
      count <= '0;
      read_run <= 1'b0;
      write_run <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      finished <= 1'b0;
      count <= '0;
      read_run <= 1'b1;
      write_run <= 1'b0;
    end else if (busy) begin
      count <= count + 14'd1;
      if (count == 14'(POSITIONS - 1)) begin
        read_run <= 1'b0;
      end
      if (count == 14'(WRITE_DELAY - 1)) begin
        write_run <= 1'b1;
      end
      if (count == 14'(LAST_COUNT)) begin
        busy <= 1'b0;
        finished <= 1'b1;
        write_run <= 1'b0;
      end
    end
  end

  // Step the pointers, each batch moves the first item on by two per lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_low <= '0;
      read_base <= '0;
      read_base_half <= '0;
      write_low <= '0;
      write_base <= '0;
      write_base_half <= '0;
    end else if (start) begin
      read_low <= '0;
      read_base <= '0;
      read_base_half <= 10'(N_LANES);
      write_low <= '0;
      write_base <= '0;
      write_base_half <= 10'(N_LANES);
    end else begin
      if (read_run) begin
        read_low <= read_low + 6'd1;
        if (read_low == 6'd63) begin
          read_base <= read_base + 10'(BATCH_ITEMS);
          read_base_half <= read_base_half + 10'(BATCH_ITEMS);
        end
      end
      if (write_run) begin
        write_low <= write_low + 6'd1;
        if (write_low == 6'd63) begin
          write_base <= write_base + 10'(BATCH_ITEMS);
          write_base_half <= write_base_half + 10'(BATCH_ITEMS);
        end
      end
    end
  end

  assign read_next = decode(read_low, read_low[3] ? read_base_half : read_base, read_run);
  assign write_next = decode(write_low, write_low[3] ? write_base_half : write_base, write_run);

  // Report gates whose last write has been presented, the batch under way is not yet complete
  always_comb begin
    if (finished) begin
      done_gates = 8'd128;
    end else if (write_run) begin
      done_gates = {1'b0, write_base[8:2]};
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_step <= '0;
      write_step <= '0;
    end else begin
      read_step <= read_next;
      write_step <= write_next;
    end
  end

  // Unpack the step fields that are indexed by antenna
  assign read_valid = read_step.valid;
  assign write_valid = write_step.valid;
  assign read_gate = read_step.gate;
  assign write_gate = write_step.gate;

  // Build the sixteen request sets of the next cycle
  always_comb begin
    read_strip_hot = 4'b0001 << read_step.strip;
    write_strip_hot = 4'b0001 << write_step.strip;
    side_free = ~((|read_valid ? read_strip_hot : 4'b0000) | (|write_valid ? write_strip_hot : 4'b0000));
    for (int a = 0; a < 4; a++) begin
      for (int j = 0; j < 4; j++) begin
        we_next[4 * a + j] = write_valid[a] && write_strip_hot[j];
        req_next[4 * a + j] = we_next[4 * a + j] || (read_valid[a] && read_strip_hot[j]) || (side_req && (side_strip == 2'(j)));
        if (we_next[4 * a + j]) begin
          addr_next[4 * a + j] = {write_gate[a], write_step.half};
        end else if (read_valid[a] && read_strip_hot[j]) begin
          addr_next[4 * a + j] = {read_gate[a], read_step.half};
        end else begin
          addr_next[4 * a + j] = side_addr;
        end
      end
    end
  end

  // Take each antenna's write word from the lane that served it
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      wdata_next[a] = lane_write_word[0];
      for (int l = 1; l < N_LANES; l++) begin
        if (2'(2'(a) - write_step.first) == 2'(l)) begin
          wdata_next[a] = lane_write_word[l];
        end
      end
    end
  end

  // Register every request at the sequencer so that the ports see flip-flops only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_req <= '0;
      pass_we <= '0;
    end else begin
      pass_req <= req_next;
      pass_we <= we_next;
    end
  end

  // Address and data stop with the clock outside a pass, the ports ignore them then
  always_ff @(posedge data_clk) begin
    pass_addr <= addr_next;
    write_data <= wdata_next;
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int j = 0; j < 4; j++) begin
        pass_wdata[4 * a + j] = write_data[a];
      end
    end
  end

  // Delay the read step to the read data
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
    end else begin
      delay_1 <= lane_step;
      delay_2 <= delay_1;
      delay_3 <= delay_2;
      delay_4 <= delay_3;
    end
  end

  // Keep one copy of the read data select per lane
  always_ff @(posedge clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      channel_antenna[l] <= delay_3.first + 2'(l);
      channel_strip[l] <= delay_3.strip;
    end
  end

  // Register each lane's word straight from the port read registers
  always_ff @(posedge data_clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      lane_word[l] <= cube_rdata[{channel_antenna[l], channel_strip[l]}];
    end
  end

  assign lane_step_valid = delay_4.lane_valid;
  assign lane_step_second = delay_4.second;
  assign lane_step_last_stage = delay_4.last_stage;
  assign lane_step_twiddle = delay_4.twiddle;

  // Side reads return five cycles after the request
  // Hold the strip of the last side read so that this chain stays apart from the detector's own copy.
  always_ff @(posedge clk) begin
    if (side_req) begin
      side_strip_1 <= side_strip;
    end
    side_strip_2 <= side_strip_1;
    side_strip_3 <= side_strip_2;
    for (int a = 0; a < 4; a++) begin
      side_select[a] <= side_strip_3;
    end
  end

  always_ff @(posedge data_clk) begin
    for (int a = 0; a < 4; a++) begin
      side_word[a] <= cube_rdata[4 * a + 32'(side_select[a])];
    end
  end

endmodule
