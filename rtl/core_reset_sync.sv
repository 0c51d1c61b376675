module core_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // no clear pin, so that the core reset both asserts and releases on a clock edge
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // bypass in shift so that scan data never clears the domain
  assign rst_out_n = test_mode ? rst_n : stage2;

endmodule
