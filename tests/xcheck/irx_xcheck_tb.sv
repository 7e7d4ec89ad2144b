// Bubaque-IRX reset X check

`timescale 1ns/100fs

module irx_xcheck_tb;

  // stimulus operations
  localparam logic [3:0] OP_WORD = 4'h0;
  localparam logic [3:0] OP_MARK = 4'h1;
  localparam logic [3:0] OP_RESET = 4'h2;
  localparam logic [3:0] OP_END = 4'hF;

  localparam real CORE_HALF_PERIOD = 3.7035;
  localparam real IO_HALF_PERIOD = 25.0;
  localparam real RESET_NS = 410.0;
  localparam real MIN_RESET_NS = 200.0;
  localparam int STIMULUS_DEPTH = 1 << 19;
  localparam int REPORT_MIN_WORDS = 132;
  localparam int REPORT_QUIET_CYCLES = 500;
  localparam int DRAIN_CYCLES = 8000;
  localparam int PROGRESS_CYCLES = 2000;
  localparam int MAX_REPORTED_ERRORS = 10;

  // drive every input from time 0
  logic        core_clk = 1'b0;
  logic        io_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [5:0]  scan_in = 6'h00;
  logic [15:0] smp_data = 16'h0000;
  logic        smp_tag = 1'b0;
  wire  [15:0] res_data;
  wire         res_valid;
  wire         res_frame;
  wire  [5:0]  scan_out;

  irx_top dut (
    .io_clk    (io_clk),
    .smp_data  (smp_data),
    .smp_tag   (smp_tag),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_frame (res_frame),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  logic [51:0] stimulus [STIMULUS_DEPTH];

  logic   checking = 1'b0;
  real    check_start = 0.0;
  int     control_errors = 0;
  int     data_errors = 0;
  int     run_errors = 0;
  longint checks_made = 0;
  int     io_cycles = 0;
  int     words_received = 0;
  int     frames_received = 0;
  int     report_words = 0;
  int     reports_complete = 0;
  int     quiet_cycles = 0;

  // run both clocks from time 0
  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  always #(IO_HALF_PERIOD) io_clk = ~io_clk;

  // count an error, printing only the first few of each kind
  function automatic void fail(string kind, string message);
    int count;
    if (kind == "control") begin
      control_errors++;
      count = control_errors;
    end else if (kind == "data") begin
      data_errors++;
      count = data_errors;
    end else begin
      run_errors++;
      count = run_errors;
    end
    if (count <= MAX_REPORTED_ERRORS) begin
      $display("ERROR %s at %0.3f ns: %s", kind, $realtime, message);
    end
    if (count == MAX_REPORTED_ERRORS) begin
      $display("further %s errors are counted, not printed", kind);
    end
  endfunction

  // check every output pin against the reset rules
  // Find unknown bits with a reduction XOR, because $isunknown of a concatenation in Icarus 13.0
  // keeps returning 1 once the concatenation has held an X.
  function automatic void check_outputs();
    checks_made++;
    if ((^res_valid) === 1'bx) begin
      fail("control", $sformatf("res_valid is %b", res_valid));
    end
    if ((^res_frame) === 1'bx) begin
      fail("control", $sformatf("res_frame is %b", res_frame));
    end
    if ((^scan_out) === 1'bx) begin
      fail("control", $sformatf("scan_out is %b", scan_out));
    end
    if (!rst_n && res_valid !== 1'b0) begin
      fail("control", $sformatf("res_valid is %b while rst_n is low", res_valid));
    end
    if (res_valid === 1'b0) begin
      if (res_data !== 16'h0000) begin
        fail("control", $sformatf("res_data is %b while res_valid is low", res_data));
      end
      if (res_frame === 1'b1) begin
        fail("control", "res_frame is 1 while res_valid is low");
      end
    end else if (res_valid === 1'b1 && (^res_data) === 1'bx) begin
      fail("data", $sformatf("res_data is %b while res_valid is high", res_data));
    end
  endfunction

  // start checking at the first io_clk edge after rst_n has been low long enough
  initial begin
    #(MIN_RESET_NS);
    @(posedge io_clk);
    check_start = $realtime;
    checking = 1'b1;
    $display("checking the outputs from %0.3f ns, rst_n low since 0 ns", check_start);
  end

  // pulse rst_n from the first time step
  // The fall is made at #0 rather than by the declaration, which makes no event. Without an edge the
  // asynchronous clears act only at the first clock edge, and that edge finds the synchronised resets
  // unknown, so every register takes its functional branch and a missing reset goes unseen.
  initial begin
    #0;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    $display("rst_n rises at %0.3f ns", $realtime);
  end

  // recheck the pins after every change, once the time step has settled
  always @(res_valid or res_frame or res_data or scan_out or checking) begin
    if (checking) begin
      #0.001;
      check_outputs();
    end
  end

  // sample the result bus 40 ns after each io_clk edge and follow the reports
  always @(posedge io_clk) begin
    #40;
    io_cycles++;
    if (checking) begin
      check_outputs();
    end
    if (res_valid === 1'b1) begin
      words_received++;
      quiet_cycles = 0;
      if (res_frame === 1'b1) begin
        frames_received++;
        report_words = 0;
        $display("report %0d starts at %0.3f ns with word %04h", frames_received, $realtime, res_data);
      end
      report_words++;
    end else begin
      quiet_cycles++;
    end
    if (frames_received > reports_complete && report_words >= REPORT_MIN_WORDS && quiet_cycles == REPORT_QUIET_CYCLES) begin
      reports_complete++;
      $display("report %0d: %0d words", reports_complete, report_words);
    end
    if (io_cycles % PROGRESS_CYCLES == 0) begin
      $display("%0d io_clk cycles, %0.1f us, %0d words received, %0d checks, %0d errors", io_cycles, $realtime / 1000.0, words_received, checks_made, control_errors + data_errors + run_errors);
    end
  end

  // drive one sample-bus word from the falling edge of io_clk
  task automatic play_word(logic [15:0] data, logic tag);
    @(negedge io_clk);
    smp_data = data;
    smp_tag = tag;
  endtask

  initial begin
    string stimulus_file;
    int dwells;
    int max_us;
    int index;
    int marks;
    int drain;
    logic [51:0] entry;
    logic [3:0] op;
    int count;

    dwells = 1;
    max_us = 2000;
    void'($value$plusargs("dwells=%d", dwells));
    void'($value$plusargs("max_us=%d", max_us));
    if (!$value$plusargs("stim=%s", stimulus_file)) begin
      $display("ERROR run: no +stim=<file> given");
      $display("XCHECK FAIL");
      $fatal(1);
    end

    // stop a run that hangs in simulated time
    fork
      begin
        #(real'(max_us) * 1000.0);
        $display("ERROR run: watchdog expired at %0d us", max_us);
        $display("XCHECK FAIL");
        $fatal(1);
      end
    join_none

    // load the case
    for (index = 0; index < STIMULUS_DEPTH; index++) begin
      stimulus[index] = {OP_END, 48'h0};
    end
    $readmemh(stimulus_file, stimulus);
    if (stimulus[0][51:48] == OP_END) begin
      $display("ERROR run: %s is missing or empty", stimulus_file);
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("stimulus %s, playing %0d dwell(s)", stimulus_file, dwells);

    // play the case up to the end of the chosen dwell
    // The bench holds its own power-on reset, so a reset entry at the start of the case is skipped.
    index = 0;
    marks = 0;
    while (marks < dwells) begin
      entry = stimulus[index];
      op = entry[51:48];
      count = int'(entry[47:28]);
      if (op == OP_WORD) begin
        repeat (count + 1) begin
          play_word(entry[15:0], entry[16]);
        end
      end else if (op == OP_MARK) begin
        play_word(entry[15:0], entry[16]);
        marks++;
        $display("dwell %0d ends at %0.3f ns", marks, $realtime);
      end else if (op == OP_RESET && index == 0) begin
        $display("power-on reset entry of the case skipped");
      end else if (op == OP_END) begin
        fail("run", $sformatf("case ends after %0d of %0d dwells", marks, dwells));
        break;
      end else begin
        fail("run", $sformatf("entry %0d has operation %h, which this bench does not play", index, op));
        break;
      end
      index++;
    end

    // idle until the last report is complete
    drain = 0;
    while (reports_complete < dwells && drain < DRAIN_CYCLES && run_errors == 0) begin
      play_word(16'h0000, 1'b0);
      drain++;
    end
    if (reports_complete < dwells) begin
      fail("run", $sformatf("%0d of %0d reports complete after %0d idle cycles", reports_complete, dwells, drain));
    end
    repeat (20) begin
      play_word(16'h0000, 1'b0);
    end

    $display("checked from %0.3f ns to %0.3f ns: %0d io_clk cycles, %0d checks, %0d reports, %0d words", check_start, $realtime, io_cycles, checks_made, reports_complete, words_received);
    $display("errors: %0d control, %0d data, %0d run", control_errors, data_errors, run_errors);
    if (control_errors + data_errors + run_errors == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL");
    $fatal(1);
  end

endmodule
