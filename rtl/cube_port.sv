// Cube port

module cube_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        owns_next,

  input  logic        int_req,
  input  logic        int_we,
  input  logic [7:0]  int_addr,
  input  logic [63:0] int_wdata,

  input  logic        pass_req,
  input  logic        pass_we,
  input  logic [7:0]  pass_addr,
  input  logic [63:0] pass_wdata,

  output logic        sram_men,
  output logic        sram_wen,
  output logic        sram_ren,
  output logic [7:0]  sram_addr,
  output logic [63:0] sram_wdata,
  input  logic [63:0] sram_rdata,

  output logic [63:0] rdata
);

  logic        req;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic        pass_owns;

  // Keep a local copy of the owner, loaded with the formatter's next value so that it switches with pass_owns_cube
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_owns <= 1'b0;
    end else begin
      pass_owns <= owns_next;
    end
  end

  // Select the request set
  assign req = pass_owns ? pass_req : int_req;
  assign we = pass_owns ? pass_we : int_we;
  assign addr = pass_owns ? pass_addr : int_addr;
  assign wdata = pass_owns ? pass_wdata : int_wdata;

  // Register control at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
    end else begin
      sram_men <= req;
      sram_wen <= req & we;
      sram_ren <= req & ~we;
    end
  end

  // Register address and write data without an enable, the macro ignores them when idle
  always_ff @(posedge clk) begin
    sram_addr <= addr;
    sram_wdata <= wdata;
  end

  // Capture the macro output in every cycle
  // The macro holds A_DOUT from one read until the next, so the register needs no
  // enable, which keeps a load mux off the SRAM read path.
  always_ff @(posedge clk) begin
    rdata <= sram_rdata;
  end

endmodule
