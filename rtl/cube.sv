// Range-Doppler cube

module cube (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              owns_next,

  input  logic [15:0]       int_req,
  input  logic [15:0]       int_we,
  input  logic [15:0][7:0]  int_addr,
  input  logic [15:0][63:0] int_wdata,

  input  logic [15:0]       pass_req,
  input  logic [15:0]       pass_we,
  input  logic [15:0][7:0]  pass_addr,
  input  logic [15:0][63:0] pass_wdata,

  output logic [15:0][63:0] rdata
);

  logic [15:0]       sram_men;
  logic [15:0]       sram_wen;
  logic [15:0]       sram_ren;
  logic [15:0][7:0]  sram_addr;
  logic [15:0][63:0] sram_wdata;
  logic [15:0][63:0] sram_rdata;

  // Antenna 0 strips
  cube_port u_port_a0_s0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .owns_next      (owns_next),
    .int_req        (int_req[0]),
    .int_we         (int_we[0]),
    .int_addr       (int_addr[0]),
    .int_wdata      (int_wdata[0]),
    .pass_req       (pass_req[0]),
    .pass_we        (pass_we[0]),
    .pass_addr      (pass_addr[0]),
    .pass_wdata     (pass_wdata[0]),
    .sram_men       (sram_men[0]),
    .sram_wen       (sram_wen[0]),
    .sram_ren       (sram_ren[0]),
    .sram_addr      (sram_addr[0]),
    .sram_wdata     (sram_wdata[0]),
    .sram_rdata     (sram_rdata[0]),
    .rdata          (rdata[0])
  );

  cube_sram u_sram_a0_s0 (
    .clk   (clk),
    .men   (sram_men[0]),
    .wen   (sram_wen[0]),
    .ren   (sram_ren[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  cube_port u_port_a0_s1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .owns_next      (owns_next),
    .int_req        (int_req[1]),
    .int_we         (int_we[1]),
    .int_addr       (int_addr[1]),
    .int_wdata      (int_wdata[1]),
    .pass_req       (pass_req[1]),
    .pass_we        (pass_we[1]),
    .pass_addr      (pass_addr[1]),
    .pass_wdata     (pass_wdata[1]),
    .sram_men       (sram_men[1]),
    .sram_wen       (sram_wen[1]),
    .sram_ren       (sram_ren[1]),
    .sram_addr      (sram_addr[1]),
    .sram_wdata     (sram_wdata[1]),
    .sram_rdata     (sram_rdata[1]),
    .rdata          (rdata[1])
  );

  cube_sram u_sram_a0_s1 (
    .clk   (clk),
    .men   (sram_men[1]),
    .wen   (sram_wen[1]),
    .ren   (sram_ren[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  cube_port u_port_a0_s2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .owns_next      (owns_next),
    .int_req        (int_req[2]),
    .int_we         (int_we[2]),
    .int_addr       (int_addr[2]),
    .int_wdata      (int_wdata[2]),
    .pass_req       (pass_req[2]),
    .pass_we        (pass_we[2]),
    .pass_addr      (pass_addr[2]),
    .pass_wdata     (pass_wdata[2]),
    .sram_men       (sram_men[2]),
    .sram_wen       (sram_wen[2]),
    .sram_ren       (sram_ren[2]),
    .sram_addr      (sram_addr[2]),
    .sram_wdata     (sram_wdata[2]),
    .sram_rdata     (sram_rdata[2]),
    .rdata          (rdata[2])
  );

  cube_sram u_sram_a0_s2 (
    .clk   (clk),
    .men   (sram_men[2]),
    .wen   (sram_wen[2]),
    .ren   (sram_ren[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata[2])
  );

  cube_port u_port_a0_s3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .owns_next      (owns_next),
    .int_req        (int_req[3]),
    .int_we         (int_we[3]),
    .int_addr       (int_addr[3]),
    .int_wdata      (int_wdata[3]),
    .pass_req       (pass_req[3]),
    .pass_we        (pass_we[3]),
    .pass_addr      (pass_addr[3]),
    .pass_wdata     (pass_wdata[3]),
    .sram_men       (sram_men[3]),
    .sram_wen       (sram_wen[3]),
    .sram_ren       (sram_ren[3]),
    .sram_addr      (sram_addr[3]),
    .sram_wdata     (sram_wdata[3]),
    .sram_rdata     (sram_rdata[3]),
    .rdata          (rdata[3])
  );

  cube_sram u_sram_a0_s3 (
    .clk   (clk),
    .men   (sram_men[3]),
    .wen   (sram_wen[3]),
    .ren   (sram_ren[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata[3])
  );

  // Antenna 1 strips
  cube_port u_port_a1_s0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .owns_next      (owns_next),
    .int_req        (int_req[4]),
    .int_we         (int_we[4]),
    .int_addr       (int_addr[4]),
    .int_wdata      (int_wdata[4]),
    .pass_req       (pass_req[4]),
    .pass_we        (pass_we[4]),
    .pass_addr      (pass_addr[4]),
    .pass_wdata     (pass_wdata[4]),
    .sram_men       (sram_men[4]),
    .sram_wen       (sram_wen[4]),
    .sram_ren       (sram_ren[4]),
    .sram_addr      (sram_addr[4]),
    .sram_wdata     (sram_wdata[4]),
    .sram_rdata     (sram_rdata[4]),
    .rdata          (rdata[4])
  );

  cube_sram u_sram_a1_s0 (
    .clk   (clk),
    .men   (sram_men[4]),
    .wen   (sram_wen[4]),
    .ren   (sram_ren[4]),
    .addr  (sram_addr[4]),
    .wdata (sram_wdata[4]),
    .rdata (sram_rdata[4])
  );

  cube_port u_port_a1_s1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .owns_next      (owns_next),
    .int_req        (int_req[5]),
    .int_we         (int_we[5]),
    .int_addr       (int_addr[5]),
    .int_wdata      (int_wdata[5]),
    .pass_req       (pass_req[5]),
    .pass_we        (pass_we[5]),
    .pass_addr      (pass_addr[5]),
    .pass_wdata     (pass_wdata[5]),
    .sram_men       (sram_men[5]),
    .sram_wen       (sram_wen[5]),
    .sram_ren       (sram_ren[5]),
    .sram_addr      (sram_addr[5]),
    .sram_wdata     (sram_wdata[5]),
    .sram_rdata     (sram_rdata[5]),
    .rdata          (rdata[5])
  );

  cube_sram u_sram_a1_s1 (
    .clk   (clk),
    .men   (sram_men[5]),
    .wen   (sram_wen[5]),
    .ren   (sram_ren[5]),
    .addr  (sram_addr[5]),
    .wdata (sram_wdata[5]),
    .rdata (sram_rdata[5])
  );

  cube_port u_port_a1_s2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .owns_next      (owns_next),
    .int_req        (int_req[6]),
    .int_we         (int_we[6]),
    .int_addr       (int_addr[6]),
    .int_wdata      (int_wdata[6]),
    .pass_req       (pass_req[6]),
    .pass_we        (pass_we[6]),
    .pass_addr      (pass_addr[6]),
    .pass_wdata     (pass_wdata[6]),
    .sram_men       (sram_men[6]),
    .sram_wen       (sram_wen[6]),
    .sram_ren       (sram_ren[6]),
    .sram_addr      (sram_addr[6]),
    .sram_wdata     (sram_wdata[6]),
    .sram_rdata     (sram_rdata[6]),
    .rdata          (rdata[6])
  );

  cube_sram u_sram_a1_s2 (
    .clk   (clk),
    .men   (sram_men[6]),
    .wen   (sram_wen[6]),
    .ren   (sram_ren[6]),
    .addr  (sram_addr[6]),
    .wdata (sram_wdata[6]),
    .rdata (sram_rdata[6])
  );

  cube_port u_port_a1_s3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .owns_next      (owns_next),
    .int_req        (int_req[7]),
    .int_we         (int_we[7]),
    .int_addr       (int_addr[7]),
    .int_wdata      (int_wdata[7]),
    .pass_req       (pass_req[7]),
    .pass_we        (pass_we[7]),
    .pass_addr      (pass_addr[7]),
    .pass_wdata     (pass_wdata[7]),
    .sram_men       (sram_men[7]),
    .sram_wen       (sram_wen[7]),
    .sram_ren       (sram_ren[7]),
    .sram_addr      (sram_addr[7]),
    .sram_wdata     (sram_wdata[7]),
    .sram_rdata     (sram_rdata[7]),
    .rdata          (rdata[7])
  );

  cube_sram u_sram_a1_s3 (
    .clk   (clk),
    .men   (sram_men[7]),
    .wen   (sram_wen[7]),
    .ren   (sram_ren[7]),
    .addr  (sram_addr[7]),
    .wdata (sram_wdata[7]),
    .rdata (sram_rdata[7])
  );

  // Antenna 2 strips
  cube_port u_port_a2_s0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .owns_next      (owns_next),
    .int_req        (int_req[8]),
    .int_we         (int_we[8]),
    .int_addr       (int_addr[8]),
    .int_wdata      (int_wdata[8]),
    .pass_req       (pass_req[8]),
    .pass_we        (pass_we[8]),
    .pass_addr      (pass_addr[8]),
    .pass_wdata     (pass_wdata[8]),
    .sram_men       (sram_men[8]),
    .sram_wen       (sram_wen[8]),
    .sram_ren       (sram_ren[8]),
    .sram_addr      (sram_addr[8]),
    .sram_wdata     (sram_wdata[8]),
    .sram_rdata     (sram_rdata[8]),
    .rdata          (rdata[8])
  );

  cube_sram u_sram_a2_s0 (
    .clk   (clk),
    .men   (sram_men[8]),
    .wen   (sram_wen[8]),
    .ren   (sram_ren[8]),
    .addr  (sram_addr[8]),
    .wdata (sram_wdata[8]),
    .rdata (sram_rdata[8])
  );

  cube_port u_port_a2_s1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .owns_next      (owns_next),
    .int_req        (int_req[9]),
    .int_we         (int_we[9]),
    .int_addr       (int_addr[9]),
    .int_wdata      (int_wdata[9]),
    .pass_req       (pass_req[9]),
    .pass_we        (pass_we[9]),
    .pass_addr      (pass_addr[9]),
    .pass_wdata     (pass_wdata[9]),
    .sram_men       (sram_men[9]),
    .sram_wen       (sram_wen[9]),
    .sram_ren       (sram_ren[9]),
    .sram_addr      (sram_addr[9]),
    .sram_wdata     (sram_wdata[9]),
    .sram_rdata     (sram_rdata[9]),
    .rdata          (rdata[9])
  );

  cube_sram u_sram_a2_s1 (
    .clk   (clk),
    .men   (sram_men[9]),
    .wen   (sram_wen[9]),
    .ren   (sram_ren[9]),
    .addr  (sram_addr[9]),
    .wdata (sram_wdata[9]),
    .rdata (sram_rdata[9])
  );

  cube_port u_port_a2_s2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .owns_next      (owns_next),
    .int_req        (int_req[10]),
    .int_we         (int_we[10]),
    .int_addr       (int_addr[10]),
    .int_wdata      (int_wdata[10]),
    .pass_req       (pass_req[10]),
    .pass_we        (pass_we[10]),
    .pass_addr      (pass_addr[10]),
    .pass_wdata     (pass_wdata[10]),
    .sram_men       (sram_men[10]),
    .sram_wen       (sram_wen[10]),
    .sram_ren       (sram_ren[10]),
    .sram_addr      (sram_addr[10]),
    .sram_wdata     (sram_wdata[10]),
    .sram_rdata     (sram_rdata[10]),
    .rdata          (rdata[10])
  );

  cube_sram u_sram_a2_s2 (
    .clk   (clk),
    .men   (sram_men[10]),
    .wen   (sram_wen[10]),
    .ren   (sram_ren[10]),
    .addr  (sram_addr[10]),
    .wdata (sram_wdata[10]),
    .rdata (sram_rdata[10])
  );

  cube_port u_port_a2_s3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .owns_next      (owns_next),
    .int_req        (int_req[11]),
    .int_we         (int_we[11]),
    .int_addr       (int_addr[11]),
    .int_wdata      (int_wdata[11]),
    .pass_req       (pass_req[11]),
    .pass_we        (pass_we[11]),
    .pass_addr      (pass_addr[11]),
    .pass_wdata     (pass_wdata[11]),
    .sram_men       (sram_men[11]),
    .sram_wen       (sram_wen[11]),
    .sram_ren       (sram_ren[11]),
    .sram_addr      (sram_addr[11]),
    .sram_wdata     (sram_wdata[11]),
    .sram_rdata     (sram_rdata[11]),
    .rdata          (rdata[11])
  );

  cube_sram u_sram_a2_s3 (
    .clk   (clk),
    .men   (sram_men[11]),
    .wen   (sram_wen[11]),
    .ren   (sram_ren[11]),
    .addr  (sram_addr[11]),
    .wdata (sram_wdata[11]),
    .rdata (sram_rdata[11])
  );

  // Antenna 3 strips
  cube_port u_port_a3_s0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .owns_next      (owns_next),
    .int_req        (int_req[12]),
    .int_we         (int_we[12]),
    .int_addr       (int_addr[12]),
    .int_wdata      (int_wdata[12]),
    .pass_req       (pass_req[12]),
    .pass_we        (pass_we[12]),
    .pass_addr      (pass_addr[12]),
    .pass_wdata     (pass_wdata[12]),
    .sram_men       (sram_men[12]),
    .sram_wen       (sram_wen[12]),
    .sram_ren       (sram_ren[12]),
    .sram_addr      (sram_addr[12]),
    .sram_wdata     (sram_wdata[12]),
    .sram_rdata     (sram_rdata[12]),
    .rdata          (rdata[12])
  );

  cube_sram u_sram_a3_s0 (
    .clk   (clk),
    .men   (sram_men[12]),
    .wen   (sram_wen[12]),
    .ren   (sram_ren[12]),
    .addr  (sram_addr[12]),
    .wdata (sram_wdata[12]),
    .rdata (sram_rdata[12])
  );

  cube_port u_port_a3_s1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .owns_next      (owns_next),
    .int_req        (int_req[13]),
    .int_we         (int_we[13]),
    .int_addr       (int_addr[13]),
    .int_wdata      (int_wdata[13]),
    .pass_req       (pass_req[13]),
    .pass_we        (pass_we[13]),
    .pass_addr      (pass_addr[13]),
    .pass_wdata     (pass_wdata[13]),
    .sram_men       (sram_men[13]),
    .sram_wen       (sram_wen[13]),
    .sram_ren       (sram_ren[13]),
    .sram_addr      (sram_addr[13]),
    .sram_wdata     (sram_wdata[13]),
    .sram_rdata     (sram_rdata[13]),
    .rdata          (rdata[13])
  );

  cube_sram u_sram_a3_s1 (
    .clk   (clk),
    .men   (sram_men[13]),
    .wen   (sram_wen[13]),
    .ren   (sram_ren[13]),
    .addr  (sram_addr[13]),
    .wdata (sram_wdata[13]),
    .rdata (sram_rdata[13])
  );

  cube_port u_port_a3_s2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .owns_next      (owns_next),
    .int_req        (int_req[14]),
    .int_we         (int_we[14]),
    .int_addr       (int_addr[14]),
    .int_wdata      (int_wdata[14]),
    .pass_req       (pass_req[14]),
    .pass_we        (pass_we[14]),
    .pass_addr      (pass_addr[14]),
    .pass_wdata     (pass_wdata[14]),
    .sram_men       (sram_men[14]),
    .sram_wen       (sram_wen[14]),
    .sram_ren       (sram_ren[14]),
    .sram_addr      (sram_addr[14]),
    .sram_wdata     (sram_wdata[14]),
    .sram_rdata     (sram_rdata[14]),
    .rdata          (rdata[14])
  );

  cube_sram u_sram_a3_s2 (
    .clk   (clk),
    .men   (sram_men[14]),
    .wen   (sram_wen[14]),
    .ren   (sram_ren[14]),
    .addr  (sram_addr[14]),
    .wdata (sram_wdata[14]),
    .rdata (sram_rdata[14])
  );

  cube_port u_port_a3_s3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .owns_next      (owns_next),
    .int_req        (int_req[15]),
    .int_we         (int_we[15]),
    .int_addr       (int_addr[15]),
    .int_wdata      (int_wdata[15]),
    .pass_req       (pass_req[15]),
    .pass_we        (pass_we[15]),
    .pass_addr      (pass_addr[15]),
    .pass_wdata     (pass_wdata[15]),
    .sram_men       (sram_men[15]),
    .sram_wen       (sram_wen[15]),
    .sram_ren       (sram_ren[15]),
    .sram_addr      (sram_addr[15]),
    .sram_wdata     (sram_wdata[15]),
    .sram_rdata     (sram_rdata[15]),
    .rdata          (rdata[15])
  );

  cube_sram u_sram_a3_s3 (
    .clk   (clk),
    .men   (sram_men[15]),
    .wen   (sram_wen[15]),
    .ren   (sram_ren[15]),
    .addr  (sram_addr[15]),
    .wdata (sram_wdata[15]),
    .rdata (sram_rdata[15])
  );

endmodule
