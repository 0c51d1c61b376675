module phase_loop (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             bunch_valid,
    input  logic [7:0]       bunch_slot,
    input  logic [15:0]      bunch_offset,
    input  logic             beam_phase_valid,
    input  logic [15:0]      beam_phase,
    input  logic [25:0]      beam_magnitude,
    input  logic [3:0][15:0] cavity_phase,
    input  logic [1:0]       ref_group,
    input  logic [23:0]      mag_threshold,
    input  logic [15:0]      gain_p,
    input  logic [15:0]      gain_i,
    input  logic [15:0]      gain_c,
    input  logic             common_write,
    input  logic [31:0]      common_wdata,
    output logic             integrator_read,
    output logic [7:0]       integrator_read_addr,
    input  logic [31:0]      integrator_data,
    output logic             integrator_write,
    output logic [7:0]       integrator_write_addr,
    output logic [31:0]      integrator_wdata,
    input  logic             integrator_bus_write,
    input  logic [7:0]       integrator_bus_addr,
    input  logic [31:0]      integrator_bus_wdata,
    output logic [15:0]      term,
    output logic [31:0]      common_acc,
    output logic [31:0]      common_next,
    output logic [15:0]      last_phase,
    output logic [7:0]       last_slot,
    output logic             last_empty
);

  function automatic logic [31:0] saturate32(logic [32:0] value);
    if (value[32] != value[31]) begin
      return value[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    return value[31:0];
  endfunction

  function automatic logic [15:0] saturate16(logic [23:0] value);
    if (value[23:15] != {9{value[15]}}) begin
      return value[23] ? 16'h8000 : 16'h7FFF;
    end
    return value[15:0];
  endfunction

  // integrator read when the window closes (cycle 3)
  assign integrator_read = bunch_valid;
  assign integrator_read_addr = bunch_slot;

  // writes performed on the integrator table in this cycle
  logic        table_write;
  logic [7:0]  table_write_addr;
  logic [31:0] table_write_data;

  assign table_write = integrator_write || integrator_bus_write;
  assign table_write_addr = integrator_write ? integrator_write_addr : integrator_bus_addr;
  assign table_write_data = integrator_write ? integrator_wdata : integrator_bus_wdata;

  // bunches in flight, indexed by their cycle
  logic [16:4][7:0]  slot;
  logic [12:5][15:0] offset;
  logic [5:4]        known;
  logic [5:4][31:0]  forwarded;
  logic [31:0]       table_word;
  logic [15:6][31:0] integrator;
  logic [15:4]       dropped;
  logic [15:3]       write_hit;
  logic [15:3]       bus_hit;

  assign write_hit[3] = table_write && table_write_addr == bunch_slot;

  for (genvar stage = 4; stage <= 15; stage++) begin : g_hit
    assign write_hit[stage] = table_write && table_write_addr == slot[stage];
  end

  // a bus write to the slot drops the bunch's write-back
  assign bus_hit = write_hit & {13{integrator_bus_write && !integrator_write}};

  always_ff @(posedge clk) begin
    slot[4] <= bunch_slot;
    for (int stage = 5; stage <= 16; stage++) begin
      slot[stage] <= slot[stage-1];
    end

    offset[5] <= bunch_offset;
    for (int stage = 6; stage <= 12; stage++) begin
      offset[stage] <= offset[stage-1];
    end

    dropped[4] <= bus_hit[3];
    for (int stage = 5; stage <= 15; stage++) begin
      dropped[stage] <= dropped[stage-1] || bus_hit[stage-1];
    end
  end

  // integrator as the table will hold it at the start of cycle 15
  always_ff @(posedge clk) begin
    known[4] <= write_hit[3];
    forwarded[4] <= table_write_data;
    known[5] <= known[4] || write_hit[4];
    forwarded[5] <= write_hit[4] ? table_write_data : forwarded[4];
    table_word <= integrator_data;

    if (write_hit[5]) begin
      integrator[6] <= table_write_data;
    end else begin
      integrator[6] <= known[5] ? forwarded[5] : table_word;
    end

    for (int stage = 7; stage <= 15; stage++) begin
      integrator[stage] <= write_hit[stage-1] ? table_write_data : integrator[stage-1];
    end
  end

  // cycle 12: phase error and empty test
  logic [15:0] reference;
  logic [15:0] error;
  logic        empty;
  logic [15:0] error_held;
  logic [16:13] update;

  assign reference = cavity_phase[ref_group];
  assign error = beam_phase - reference - offset[12];
  assign empty = beam_magnitude < {2'b00, mag_threshold};

  always_ff @(posedge clk) begin
    error_held <= error;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= '0;
      last_phase <= '0;
      last_slot <= '0;
      last_empty <= 1'b0;
    end else begin
      update <= {update[15:13], beam_phase_valid && !empty};
      if (beam_phase_valid) begin
        last_phase <= beam_phase;
        last_slot <= slot[12];
        last_empty <= empty;
      end
    end
  end

  // cycles 13 and 14: gain products
  logic [31:0] product_p;
  logic [31:0] product_i;
  logic [31:0] product_c;

  signed_multiplier u_multiply_p (
      .clk          (clk),
      .multiplicand (error_held),
      .multiplier   (gain_p),
      .product      (product_p)
  );

  signed_multiplier u_multiply_i (
      .clk          (clk),
      .multiplicand (error_held),
      .multiplier   (gain_i),
      .product      (product_i)
  );

  signed_multiplier u_multiply_c (
      .clk          (clk),
      .multiplicand (error_held),
      .multiplier   (gain_c),
      .product      (product_c)
  );

  // cycle 15: integrator and term
  logic signed [32:0] integrator_sum;
  logic signed [31:0] integrator_next;
  logic               low_carry;
  logic signed [23:0] gain_term;
  logic signed [23:0] term_plain;
  logic signed [23:0] term_high;
  logic signed [23:0] term_low;
  logic [15:0]        term_next;
  logic signed [32:0] common_sum;
  logic signed [32:0] common_sum_held;

  assign integrator_sum = 33'(signed'(integrator[15])) + 33'(signed'(product_i));
  assign integrator_next = saturate32(integrator_sum);

  // the term is formed for the plain sum and for both limits of the integrator,
  // so that the integrator's saturation only selects at the end
  assign low_carry = 17'(integrator[15][15:0]) + 17'(product_i[15:0]) > 17'h0FFFF;
  assign gain_term = 24'(signed'(product_p) >>> 8);
  assign term_plain = gain_term + 24'(signed'(integrator[15][31:16])) + 24'(signed'(product_i[31:16])) +
                      24'(low_carry);
  assign term_high = gain_term + 24'sd32767;
  assign term_low = gain_term - 24'sd32768;

  always_comb begin
    if (integrator_sum[32] == integrator_sum[31]) begin
      term_next = saturate16(term_plain);
    end else if (integrator_sum[32]) begin
      term_next = saturate16(term_low);
    end else begin
      term_next = saturate16(term_high);
    end
  end

  // common' is formed from the value common will hold in cycle 16
  assign common_sum = 33'(signed'(common_next)) + 33'(signed'(product_c));

  always_ff @(posedge clk) begin
    integrator_wdata <= integrator_next;
    common_sum_held <= common_sum;
  end

  assign integrator_write_addr = slot[16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator_write <= 1'b0;
      term <= '0;
    end else begin
      integrator_write <= update[15] && !dropped[15] && !bus_hit[15];
      if (update[15]) begin
        term <= term_next;
      end
    end
  end

  // cycle 16: common correction, a bus write wins
  always_comb begin
    if (common_write) begin
      common_next = common_wdata;
    end else if (update[16]) begin
      common_next = saturate32(common_sum_held);
    end else begin
      common_next = common_acc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      common_acc <= '0;
    end else begin
      common_acc <= common_next;
    end
  end

endmodule
