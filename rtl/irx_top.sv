// Bubaque-IRX chip top

module irx_top (
  input  logic        io_clk,
  input  logic [15:0] smp_data,
  input  logic        smp_tag,
  output wire  [15:0] res_data,
  output wire         res_valid,
  output wire         res_frame,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output wire  [5:0]  scan_out
);

  logic        io_clk_core;
  logic [15:0] smp_data_core;
  logic        smp_tag_core;
  logic [15:0] res_data_core;
  logic        res_valid_core;
  logic        res_frame_core;
  logic        core_clk_core;
  logic        rst_n_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic [5:0]  scan_in_core;
  logic [5:0]  scan_out_core;

  // West edge, sample bus
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  sg13g2_IOPadIn u_pad_smp_data_0 (.pad(smp_data[0]), .p2c(smp_data_core[0]));
  sg13g2_IOPadIn u_pad_smp_data_1 (.pad(smp_data[1]), .p2c(smp_data_core[1]));
  sg13g2_IOPadIn u_pad_smp_data_2 (.pad(smp_data[2]), .p2c(smp_data_core[2]));
  sg13g2_IOPadIn u_pad_smp_data_3 (.pad(smp_data[3]), .p2c(smp_data_core[3]));
  sg13g2_IOPadIn u_pad_smp_data_4 (.pad(smp_data[4]), .p2c(smp_data_core[4]));
  sg13g2_IOPadIn u_pad_smp_data_5 (.pad(smp_data[5]), .p2c(smp_data_core[5]));
  sg13g2_IOPadIn u_pad_smp_data_6 (.pad(smp_data[6]), .p2c(smp_data_core[6]));
  sg13g2_IOPadIn u_pad_smp_data_7 (.pad(smp_data[7]), .p2c(smp_data_core[7]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  sg13g2_IOPadIn u_pad_io_clk (.pad(io_clk), .p2c(io_clk_core));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  sg13g2_IOPadIn u_pad_smp_data_8 (.pad(smp_data[8]), .p2c(smp_data_core[8]));
  sg13g2_IOPadIn u_pad_smp_data_9 (.pad(smp_data[9]), .p2c(smp_data_core[9]));
  sg13g2_IOPadIn u_pad_smp_data_10 (.pad(smp_data[10]), .p2c(smp_data_core[10]));
  sg13g2_IOPadIn u_pad_smp_data_11 (.pad(smp_data[11]), .p2c(smp_data_core[11]));
  sg13g2_IOPadIn u_pad_smp_data_12 (.pad(smp_data[12]), .p2c(smp_data_core[12]));
  sg13g2_IOPadIn u_pad_smp_data_13 (.pad(smp_data[13]), .p2c(smp_data_core[13]));
  sg13g2_IOPadIn u_pad_smp_data_14 (.pad(smp_data[14]), .p2c(smp_data_core[14]));
  sg13g2_IOPadIn u_pad_smp_data_15 (.pad(smp_data[15]), .p2c(smp_data_core[15]));
  sg13g2_IOPadIn u_pad_smp_tag (.pad(smp_tag), .p2c(smp_tag_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();

  // East edge, result bus with an I/O supply pair in each group of six outputs
  sg13g2_IOPadOut16mA u_pad_res_data_0 (.pad(res_data[0]), .c2p(res_data_core[0]));
  sg13g2_IOPadOut16mA u_pad_res_data_1 (.pad(res_data[1]), .c2p(res_data_core[1]));
  sg13g2_IOPadOut16mA u_pad_res_data_2 (.pad(res_data[2]), .c2p(res_data_core[2]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  sg13g2_IOPadOut16mA u_pad_res_data_3 (.pad(res_data[3]), .c2p(res_data_core[3]));
  sg13g2_IOPadOut16mA u_pad_res_data_4 (.pad(res_data[4]), .c2p(res_data_core[4]));
  sg13g2_IOPadOut16mA u_pad_res_data_5 (.pad(res_data[5]), .c2p(res_data_core[5]));
  sg13g2_IOPadOut16mA u_pad_res_data_6 (.pad(res_data[6]), .c2p(res_data_core[6]));
  sg13g2_IOPadOut16mA u_pad_res_data_7 (.pad(res_data[7]), .c2p(res_data_core[7]));
  sg13g2_IOPadOut16mA u_pad_res_data_8 (.pad(res_data[8]), .c2p(res_data_core[8]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();
  sg13g2_IOPadOut16mA u_pad_res_data_9 (.pad(res_data[9]), .c2p(res_data_core[9]));
  sg13g2_IOPadOut16mA u_pad_res_data_10 (.pad(res_data[10]), .c2p(res_data_core[10]));
  sg13g2_IOPadOut16mA u_pad_res_data_11 (.pad(res_data[11]), .c2p(res_data_core[11]));
  sg13g2_IOPadOut16mA u_pad_res_data_12 (.pad(res_data[12]), .c2p(res_data_core[12]));
  sg13g2_IOPadOut16mA u_pad_res_data_13 (.pad(res_data[13]), .c2p(res_data_core[13]));
  sg13g2_IOPadOut16mA u_pad_res_data_14 (.pad(res_data[14]), .c2p(res_data_core[14]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e2 ();
  sg13g2_IOPadOut16mA u_pad_res_data_15 (.pad(res_data[15]), .c2p(res_data_core[15]));
  sg13g2_IOPadOut16mA u_pad_res_valid (.pad(res_valid), .c2p(res_valid_core));
  sg13g2_IOPadOut16mA u_pad_res_frame (.pad(res_frame), .c2p(res_frame_core));

  // South edge, clock, reset and test
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
  sg13g2_IOPadIn u_pad_scan_in_4 (.pad(scan_in[4]), .p2c(scan_in_core[4]));
  sg13g2_IOPadIn u_pad_scan_in_5 (.pad(scan_in[5]), .p2c(scan_in_core[5]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));
  sg13g2_IOPadOut16mA u_pad_scan_out_4 (.pad(scan_out[4]), .c2p(scan_out_core[4]));
  sg13g2_IOPadOut16mA u_pad_scan_out_5 (.pad(scan_out[5]), .c2p(scan_out_core[5]));

  // North edge, supplies only
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n3 ();

  // Core logic
  irx_core u_core (
    .core_clk(core_clk_core),
    .io_clk(io_clk_core),
    .rst_n(rst_n_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .scan_in(scan_in_core),
    .scan_out(scan_out_core),
    .smp_data(smp_data_core),
    .smp_tag(smp_tag_core),
    .res_data(res_data_core),
    .res_valid(res_valid_core),
    .res_frame(res_frame_core)
  );

endmodule
