// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  parameter integer CYCLES = 2;
  // Keep the two shift clocks apart in period, so that no chain can lean on the other clock's edges
  parameter real CORE_PERIOD = 50.0;
  parameter real IO_PERIOD = 62.5;
  parameter STIMULUS = "scan_stimulus.mem";
  parameter RESPONSE = "scan_response.txt";

  reg core_clk = 1'b0;
  reg io_clk = 1'b0;
  reg rst_n = 1'b1;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg smp_tag = 1'b0;
  reg [15:0] smp_data = 16'h0000;
  reg [5:0] scan_in = 6'b000000;
  wire [5:0] scan_out;
  wire [15:0] res_data;
  wire res_frame;
  wire res_valid;

  reg [5:0] pattern [0:CYCLES-1];
  integer response;
  integer core_done = 0;
  integer io_done = 0;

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
    .res_frame(res_frame),
    .res_valid(res_valid)
  );

  initial begin
    $timeformat(-6, 2, " us", 0);
    $readmemb(STIMULUS, pattern);
    response = $fopen(RESPONSE, "w");
    if (response == 0) begin
      $display("scan_shift_tb: cannot write %s", RESPONSE);
      $finish;
    end
    $display("scan_shift_tb: shifting %0d cycles, core_clk %0.1f ns, io_clk %0.1f ns", CYCLES, CORE_PERIOD, IO_PERIOD);
  end

  // Shift the core chains, sampling and driving a quarter period after the falling edge
  initial begin : core_shift
    integer cycle;
    #1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #(CORE_PERIOD / 4);
      $fwrite(response, "core %0d %b %b %b %b %b\n", cycle, scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]);
      scan_in[4:0] = pattern[cycle][4:0];
      #(CORE_PERIOD / 4);
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      if (cycle % 500 == 499) begin
        $display("scan_shift_tb: core cycle %0d at %t", cycle + 1, $realtime);
        $fflush;
      end
    end
    core_done = 1;
  end

  // Shift the io chain the same way on its own clock
  initial begin : io_shift
    integer cycle;
    #1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #(IO_PERIOD / 4);
      $fwrite(response, "io %0d %b\n", cycle, scan_out[5]);
      scan_in[5] = pattern[cycle][5];
      #(IO_PERIOD / 4);
      io_clk = 1'b1;
      #(IO_PERIOD / 2);
      io_clk = 1'b0;
    end
    io_done = 1;
  end

  initial begin
    wait (core_done && io_done);
    $fwrite(response, "end\n");
    $fclose(response);
    $display("scan_shift_tb: done at %t", $realtime);
    $finish;
  end

endmodule
