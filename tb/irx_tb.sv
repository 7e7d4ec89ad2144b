// Bubaque-IRX top-level testbench

`timescale 1ns/1ps

module irx_tb;

  // stimulus operations
  localparam logic [3:0] OP_WORD = 4'h0;
  localparam logic [3:0] OP_MARK = 4'h1;
  localparam logic [3:0] OP_RESET = 4'h2;
  localparam logic [3:0] OP_STOP_IO = 4'h3;
  localparam logic [3:0] OP_STOP_CORE = 4'h4;
  localparam logic [3:0] OP_PERIOD = 4'h5;
  localparam logic [3:0] OP_END = 4'hF;

  // expected entry kinds, bit 0 marks a first word and bit 1 a report that a reset may cut
  localparam logic [3:0] KIND_RESET = 4'h4;
  localparam logic [3:0] KIND_PERIOD = 4'h8;
  localparam logic [3:0] KIND_END = 4'hF;

  localparam int STIMULUS_DEPTH = 1 << 20;
  localparam int EXPECTED_DEPTH = 1 << 18;
  localparam int MAX_PASS_CYCLES = 16000;
  // core_clk periods of the two revisions, at which the workload times its
  // worst-case pass
  localparam real REV135_PERIOD_NS = 7.407;
  localparam real REV140_PERIOD_NS = 7.143;
  localparam int DRAIN_CYCLES = 25000;
  localparam int MAX_REPORTED_ERRORS = 12;

  logic core_clk;
  logic io_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [5:0] scan_in;
  logic [5:0] scan_out;
  logic [15:0] smp_data;
  logic smp_tag;
  logic [15:0] res_data;
  logic res_valid;
  logic res_frame;

  irx_top dut (
    .core_clk(core_clk),
    .io_clk(io_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_data(smp_data),
    .smp_tag(smp_tag),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_frame(res_frame)
  );

  logic [51:0] stimulus [STIMULUS_DEPTH];
  logic [19:0] expected [EXPECTED_DEPTH];

  string test_name;
  real core_period;
  logic core_hold;

  int errors;
  int expected_index;
  int resets_seen;
  int reports_cut;
  int words_checked;
  int expected_report;
  int expected_word;
  int reports_received;
  int received_words;
  logic report_open;
  real last_launch;
  int io_stops;
  int longest_pass;
  int passes_measured;
  int longest_pass_135;
  int longest_pass_140;
  int max_pass_cycles;
  int period_passes;
  logic periods_changed;
  real period_changed_at;
  int verbose;
  real mark_times [$];
  int mark_io_stops [$];
  real mark_periods [$];

  // count an error, printing only the first few
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTED_ERRORS) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
    if (errors == MAX_REPORTED_ERRORS) begin
      $display("further errors are counted, not printed");
    end
  endfunction

  // core clock, held low while core_hold is set
  initial begin
    core_clk = 1'b0;
    core_hold = 1'b0;
    core_period = 7.407;
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      if (core_clk) begin
        core_clk = 1'b0;
      end else if (!core_hold) begin
        core_clk = 1'b1;
      end
    end
  end

  // name the expected word at the current index
  function automatic string expected_position();
    if (expected[expected_index][16]) begin
      return $sformatf("word %0d (report %0d word 0)", expected_index, expected_report + 1);
    end
    return $sformatf("word %0d (report %0d word %0d)", expected_index, expected_report, expected_word);
  endfunction

  // whether two core_clk periods agree within 0.1%
  function automatic logic same_period(real a, real b);
    return (a - b) < 0.001 * b && (b - a) < 0.001 * b;
  endfunction

  // close the report in progress and time its pass
  function automatic void close_report();
    real start_time;
    int stops_at_mark;
    real period_at_mark;
    int cycles;
    if (!report_open) begin
      return;
    end
    report_open = 1'b0;
    reports_received++;
    if (mark_times.size() == 0) begin
      $display("report %0d: %0d words", reports_received, received_words);
      return;
    end
    start_time = mark_times.pop_front();
    stops_at_mark = mark_io_stops.pop_front();
    period_at_mark = mark_periods.pop_front();
    cycles = $rtoi($ceil((last_launch - start_time) / period_at_mark));
    if (stops_at_mark != io_stops) begin
      $display("report %0d: %0d words, pass %0d core cycles with io_clk stopped", reports_received, received_words, cycles);
      return;
    end
    if (period_changed_at > start_time && period_changed_at < last_launch) begin
      fail($sformatf("report %0d: core_clk period changed during the pass", reports_received));
      return;
    end
    $display("report %0d: %0d words, pass %0d core cycles at %0.3f ns", reports_received, received_words, cycles, period_at_mark);
    passes_measured++;
    if (cycles > longest_pass) begin
      longest_pass = cycles;
    end
    if (same_period(period_at_mark, REV135_PERIOD_NS) && cycles > longest_pass_135) begin
      longest_pass_135 = cycles;
    end
    if (same_period(period_at_mark, REV140_PERIOD_NS) && cycles > longest_pass_140) begin
      longest_pass_140 = cycles;
    end
    if (cycles > max_pass_cycles) begin
      fail($sformatf("report %0d: pass took %0d core cycles at %0.3f ns", reports_received, cycles, period_at_mark));
    end
  endfunction

  // check the result bus, sampled 40 ns after the launching edge
  function automatic void sample_result_bus();
    logic [3:0] kind;
    logic [15:0] want;
    if (resets_seen == 0) begin
      return;
    end
    if ($isunknown({res_valid, res_frame, res_data})) begin
      fail("result bus is unknown");
      return;
    end
    if (!rst_n) begin
      if (res_valid || res_frame || res_data != 16'h0) begin
        fail($sformatf("result bus not 0 in reset: valid %b frame %b data %04h", res_valid, res_frame, res_data));
      end
      return;
    end
    if (!res_valid) begin
      if (res_frame || res_data != 16'h0) begin
        fail($sformatf("result bus not 0 while res_valid is low: frame %b data %04h", res_frame, res_data));
      end
      return;
    end

    // frame the received reports
    if (res_frame) begin
      close_report();
      report_open = 1'b1;
      received_words = 0;
      if (verbose > 0) begin
        $display("report %0d starts at %0.1f ns", reports_received + 1, $realtime);
      end
    end
    received_words++;
    last_launch = $realtime - 40.0;

    // compare with the expected words
    kind = expected[expected_index][19:16];
    want = expected[expected_index][15:0];
    if (verbose > 1) begin
      $display("word %0d: %04h frame %b, expected %04h", expected_index, res_data, res_frame, want);
    end
    if (kind == KIND_RESET || kind == KIND_END || kind == KIND_PERIOD) begin
      fail($sformatf("word %0d: unexpected word %04h frame %b after report %0d", expected_index, res_data, res_frame, expected_report));
      return;
    end
    if (kind[0]) begin
      expected_report++;
      expected_word = 0;
    end
    if (res_frame != kind[0]) begin
      fail($sformatf("word %0d (report %0d word %0d): res_frame %b, expected %b", expected_index, expected_report, expected_word, res_frame, kind[0]));
    end
    if (res_data != want) begin
      fail($sformatf("word %0d (report %0d word %0d): got %04h, expected %04h", expected_index, expected_report, expected_word, res_data, want));
    end
    expected_index++;
    expected_word++;
    words_checked++;
  endfunction

  // align the expected words with a reset that starts now
  function automatic void enter_reset();
    logic [3:0] kind;
    kind = expected[expected_index][19:16];
    if (report_open && kind != KIND_RESET && kind != KIND_END) begin
      $display("reset %0d: report cut after %0d words", resets_seen, received_words);
      report_open = 1'b0;
    end else begin
      close_report();
      $display("reset %0d", resets_seen);
    end
    if (kind != KIND_RESET && kind != KIND_END) begin
      if (kind[1]) begin
        reports_cut++;
        if (kind[0]) begin
          expected_report++;
        end
      end else begin
        fail($sformatf("reset %0d: report incomplete, expected %s is %04h", resets_seen, expected_position(), expected[expected_index][15:0]));
      end
      while (expected[expected_index][19:16] != KIND_RESET && expected[expected_index][19:16] != KIND_END) begin
        expected_index++;
      end
    end
    if (expected[expected_index][19:16] == KIND_RESET) begin
      expected_index++;
    end else begin
      fail($sformatf("reset %0d: no reset expected here", resets_seen));
    end
    mark_times.delete();
    mark_io_stops.delete();
    mark_periods.delete();
  endfunction

  // pulse rst_n low for length ns after delay ns
  task automatic pulse_reset(int delay, int length);
    fork
      begin
        #(delay);
        if (rst_n) begin
          rst_n = 1'b0;
          if (verbose > 0) begin
            $display("rst_n falls at %0.1f ns", $realtime);
          end
          if (resets_seen > 0) begin
            enter_reset();
          end
          resets_seen++;
          #1;
          if (res_valid || res_frame || res_data != 16'h0) begin
            fail("result bus not 0 at the start of reset");
          end
          #(length - 1);
          rst_n = 1'b1;
          if (verbose > 0) begin
            $display("rst_n rises at %0.1f ns", $realtime);
          end
        end else begin
          fail("reset requested while in reset");
        end
      end
    join_none
  endtask

  // stop core_clk for length ns after delay ns
  task automatic stop_core_clock(int delay, int length);
    fork
      begin
        #(delay);
        core_hold = 1'b1;
        #(length);
        core_hold = 1'b0;
      end
    join_none
  endtask

  // play one io_clk cycle from its falling edge
  task automatic play_cycle(logic [15:0] data, logic tag, logic mark);
    smp_data = data;
    smp_tag = tag;
    #15;
    sample_result_bus();
    #10;
    io_clk = 1'b1;
    if (mark) begin
      if (verbose > 0) begin
        $display("dwell ends at %0.1f ns", $realtime);
      end
      mark_times.push_back($realtime);
      mark_io_stops.push_back(io_stops);
      mark_periods.push_back(core_period);
    end
    #25;
    io_clk = 1'b0;
  endtask

  // stop at once after a fatal error
  task automatic abandon_run(string message);
    $display("ERROR: %s", message);
    $display("BENCH FAIL");
    $finish;
    #1;
  endtask

  // whether every expected word has arrived: up to the end, or up to the first
  // period change when the run stopped there
  function automatic logic expected_done();
    logic [3:0] kind;
    kind = expected[expected_index][19:16];
    return kind == KIND_END || (kind == KIND_PERIOD && period_passes == 0);
  endfunction

  // watchdog on simulated time
  task automatic start_watchdog(longint cycles);
    fork
      begin
        #(real'(cycles) * 50.0);
        $display("ERROR: watchdog expired after %0d io_clk cycles", cycles);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
  endtask

  initial begin
    string stimulus_file;
    string expected_file;
    int index;
    longint total_cycles;
    logic [51:0] entry;
    logic [3:0] op;
    int count;
    int drain;

    io_clk = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 6'h00;
    smp_data = 16'h0000;
    smp_tag = 1'b0;
    errors = 0;
    expected_index = 0;
    resets_seen = 0;
    reports_cut = 0;
    words_checked = 0;
    expected_report = 0;
    expected_word = 0;
    reports_received = 0;
    received_words = 0;
    report_open = 1'b0;
    last_launch = 0.0;
    io_stops = 0;
    longest_pass = 0;
    passes_measured = 0;
    longest_pass_135 = 0;
    longest_pass_140 = 0;
    periods_changed = 1'b0;
    period_changed_at = 0.0;
    verbose = 0;
    void'($value$plusargs("verbose=%d", verbose));

    // +max_pass_cycles=N lowers the bound on the pass time, to show the check
    // failing on the workload; +period_passes=0 ends a run at its first
    // period change, so that the power check reads the workload at the
    // revision's period alone
    max_pass_cycles = MAX_PASS_CYCLES;
    void'($value$plusargs("max_pass_cycles=%d", max_pass_cycles));
    if (max_pass_cycles > MAX_PASS_CYCLES) begin
      abandon_run($sformatf("+max_pass_cycles may only lower the bound of %0d cycles", MAX_PASS_CYCLES));
    end
    period_passes = 1;
    void'($value$plusargs("period_passes=%d", period_passes));

    // load the case
    if (!$value$plusargs("test=%s", test_name)) begin
      abandon_run("no +test=<name> given");
    end
    stimulus_file = {"tests/cases/", test_name, ".stim.hex"};
    expected_file = {"tests/cases/", test_name, ".expect.hex"};
    for (index = 0; index < STIMULUS_DEPTH; index++) begin
      stimulus[index] = {OP_END, 48'h0};
    end
    for (index = 0; index < EXPECTED_DEPTH; index++) begin
      expected[index] = {KIND_END, 16'h0};
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);

    // size the watchdog from the stimulus
    total_cycles = 0;
    for (index = 0; index < STIMULUS_DEPTH; index++) begin
      op = stimulus[index][51:48];
      if (op == OP_END) begin
        break;
      end
      if (op == OP_WORD || op == OP_MARK || op == OP_STOP_IO) begin
        total_cycles += longint'(stimulus[index][47:28]) + 1;
      end
    end
    if (index == 0 || expected[0][19:16] == KIND_END) begin
      abandon_run($sformatf("%s or %s is missing or empty", stimulus_file, expected_file));
    end
    $display("test %s: %0d stimulus entries, %0d io_clk cycles, core_clk period %0.3f ns", test_name, index, total_cycles, core_period);
    start_watchdog(total_cycles + DRAIN_CYCLES + 1000);

    // play the stimulus
    index = 0;
    forever begin
      entry = stimulus[index];
      op = entry[51:48];
      count = int'(entry[47:28]);
      if (op == OP_END) begin
        break;
      end
      case (op)
        OP_WORD: begin
          repeat (count + 1) begin
            play_cycle(entry[15:0], entry[16], 1'b0);
          end
        end
        OP_MARK: begin
          play_cycle(entry[15:0], entry[16], 1'b1);
        end
        OP_RESET: begin
          pulse_reset(int'(entry[27:20]), count);
        end
        OP_STOP_IO: begin
          io_stops++;
          #(real'(count) * 50.0);
        end
        OP_STOP_CORE: begin
          stop_core_clock(int'(entry[27:20]), count);
        end
        OP_PERIOD: begin
          // every report before the first period change has arrived
          if (!periods_changed) begin
            periods_changed = 1'b1;
            if (expected[expected_index][19:16] != KIND_PERIOD) begin
              fail($sformatf("missing words from %s on at the first period change", expected_position()));
              while (expected[expected_index][19:16] != KIND_PERIOD && expected[expected_index][19:16] != KIND_END) begin
                expected_index++;
              end
            end
            if (period_passes == 0) begin
              $display("run ends at the first period change, at %0.1f ns", $realtime);
              break;
            end
            if (expected[expected_index][19:16] == KIND_PERIOD) begin
              expected_index++;
            end
          end
          core_period = real'(count) / 1000.0;
          period_changed_at = $realtime;
          $display("core_clk period %0.3f ns from %0.1f ns", core_period, $realtime);
        end
        default: begin
          fail($sformatf("stimulus entry %0d has unknown operation %h", index, op));
        end
      endcase
      index++;
      if (index % 100000 == 0) begin
        $display("%0d stimulus entries played, %0d reports received", index, reports_received);
      end
    end

    // drain the last report
    drain = 0;
    while (!expected_done() && drain < DRAIN_CYCLES) begin
      play_cycle(16'h0000, 1'b0, 1'b0);
      drain++;
    end
    repeat (20) begin
      play_cycle(16'h0000, 1'b0, 1'b0);
    end
    if (!expected_done()) begin
      fail($sformatf("missing words from %s on", expected_position()));
    end

    close_report();
    $display("test %s: %0d reports received, %0d cut by reset, %0d words checked, %0d errors", test_name, reports_received, reports_cut, words_checked, errors);
    if (passes_measured > 0) begin
      $display("longest of %0d passes: %0d core cycles", passes_measured, longest_pass);
    end
    // The workload's figure is its longest pass, the worst-case pass timed at
    // both revisions' periods included
    if (test_name == "workload") begin
      if (passes_measured == 0) begin
        fail("no pass measured");
      end
      if (period_passes != 0 && longest_pass_135 == 0) begin
        fail($sformatf("no pass timed at %0.3f ns", REV135_PERIOD_NS));
      end
      if (period_passes != 0 && longest_pass_140 == 0) begin
        fail($sformatf("no pass timed at %0.3f ns", REV140_PERIOD_NS));
      end
      $display("FIGURE pass_cycles %0d", longest_pass);
      $display("FIGURE pass_cycles_135mhz %0d", longest_pass_135);
      $display("FIGURE pass_cycles_140mhz %0d", longest_pass_140);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
