module \$_DFF_N_ (input D, input C, output Q);
  sky130_fd_sc_hd__dfrtn_1 _TECHMAP_REPLACE_ (.CLK_N(C), .D(D), .RESET_B(1'b1), .Q(Q));
endmodule
