module combiner (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [3:0][15:0] prog_amp,
    input  logic [3:0][15:0] prog_phase,
    input  logic [3:0]       running,
    input  logic [15:0]      term,
    input  logic [31:0]      common_next,
    input  logic [3:0][7:0]  harmonic,
    output logic [3:0][15:0] tx_amp,
    output logic [3:0][15:0] tx_phase,
    output logic [3:0]       tx_valid
);

  for (genvar group = 0; group < 4; group++) begin : g_group

    // cycle 16
    logic [15:0] program_term;
    logic [15:0] amp_delayed;
    logic        running_delayed;

    always_ff @(posedge clk) begin
      program_term <= prog_phase[group] + term;
      amp_delayed <= prog_amp[group];
      running_delayed <= running[group];
    end

    // each tree has its own copy of c, which synthesis must not merge
    (* keep *) logic [15:0] common_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      common_copy <= common_next[31:16];
    end

    // radix-4 booth digits of h, recoded from the register
    logic [10:0]      harmonic_padded;
    logic [4:0]       negative;
    logic [4:0][15:0] row;

    assign harmonic_padded = {2'b00, harmonic[group], 1'b0};

    for (genvar digit = 0; digit < 5; digit++) begin : g_digit
      logic [2:0]  bits;
      logic        single;
      logic        double;
      logic [15:0] magnitude;
      logic [15:0] shifted;

      assign bits = harmonic_padded[2*digit +: 3];
      assign negative[digit] = bits[2];
      assign single = bits[1] ^ bits[0];
      assign double = (bits == 3'b011) || (bits == 3'b100);
      assign magnitude = single ? common_copy : double ? {common_copy[14:0], 1'b0} : 16'd0;
      assign shifted = (magnitude ^ {16{negative[digit]}}) << (2 * digit);

      // the +1 of the previous digit's negation sits in this row's empty low bits
      if (digit == 0) begin : g_first
        assign row[digit] = shifted;
      end else begin : g_later
        assign row[digit] = shifted | (16'(negative[digit-1]) << (2 * digit - 2));
      end
    end

    // cycle 17: six rows summed in one tree
    logic [15:0] phase_sum;

    assign phase_sum = program_term + row[0] + row[1] + row[2] + row[3] + row[4];

    // output flops are cleared through their data so that the pins only change after an edge
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tx_phase[group] <= '0;
        tx_amp[group] <= '0;
        tx_valid[group] <= 1'b0;
      end else begin
        tx_phase[group] <= phase_sum;
        tx_amp[group] <= amp_delayed;
        tx_valid[group] <= running_delayed;
      end
    end
  end

endmodule
