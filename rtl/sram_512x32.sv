module sram_512x32 (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
      .clk0   (clk),
      .csb0   (!en),
      .web0   (!we),
      .wmask0 (4'hF),
      .addr0  (addr),
      .din0   (wdata),
      .dout0  (rdata),
      // port 1 is not used: its clock is held low, so that it stays off the clock tree
      .clk1   (1'b0),
      .csb1   (1'b1),
      .addr1  (9'd0),
      .dout1  ()
  );

endmodule
