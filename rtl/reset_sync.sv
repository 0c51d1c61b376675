module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_out_n
);

  logic released_n;

  sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (1'b1),
      .q     (released_n)
  );

  // bypass in shift so that scan data never clears the domain
  assign rst_out_n = test_mode ? rst_n : released_n;

endmodule
