module clock_inverter (
    input  logic clk,
    output logic clk_n
);

  sky130_fd_sc_hd__clkinv_4 u_cell (
      .A (clk),
      .Y (clk_n)
  );

endmodule
