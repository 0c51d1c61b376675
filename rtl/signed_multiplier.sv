module signed_multiplier (
    input  logic        clk,
    input  logic [15:0] multiplicand,
    input  logic [15:0] multiplier,
    output logic [31:0] product
);

  // radix-4 booth digits of the multiplier
  logic [7:0]        negative;
  logic [7:0]        single;
  logic [7:0]        double;
  logic [16:0]       multiplier_padded;
  logic [7:0][16:0]  row;

  assign multiplier_padded = {multiplier, 1'b0};

  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic [2:0]  bits;
    logic [16:0] magnitude;

    assign bits = multiplier_padded[2*digit +: 3];
    assign negative[digit] = bits[2];
    assign single[digit] = bits[1] ^ bits[0];
    assign double[digit] = (bits == 3'b011) || (bits == 3'b100);
    assign magnitude = single[digit] ? 17'(signed'(multiplicand)) :
                       double[digit] ? {multiplicand, 1'b0} : 17'd0;
    assign row[digit] = magnitude ^ {17{negative[digit]}};
  end

  // lower and upper four rows, each summed in one tree
  logic signed [23:0] lower_sum;
  logic signed [23:0] upper_sum;

  always_ff @(posedge clk) begin
    lower_sum <= 24'(signed'(row[0])) + (24'(signed'(row[1])) <<< 2) + (24'(signed'(row[2])) <<< 4) +
                 (24'(signed'(row[3])) <<< 6) + 24'(negative[0]) + (24'(negative[1]) << 2) +
                 (24'(negative[2]) << 4) + (24'(negative[3]) << 6);
    upper_sum <= 24'(signed'(row[4])) + (24'(signed'(row[5])) <<< 2) + (24'(signed'(row[6])) <<< 4) +
                 (24'(signed'(row[7])) <<< 6) + 24'(negative[4]) + (24'(negative[5]) << 2) +
                 (24'(negative[6]) << 4) + (24'(negative[7]) << 6);
  end

  always_ff @(posedge clk) begin
    product <= {upper_sum, 8'd0} + 32'(lower_sum);
  end

endmodule
