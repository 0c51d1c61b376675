module cavity_sum #(
    parameter int LENGTH = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sample_valid,
    input  logic [15:0] sample_i,
    input  logic [15:0] sample_q,
    input  logic        sample_mark,
    input  logic        sample_restart,
    input  logic        take,
    output logic        held,
    output logic [23:0] held_i,
    output logic [23:0] held_q
);

  localparam int SHIFT = (LENGTH == 4) ? 2 : (LENGTH == 2) ? 1 : 0;
  localparam int WIDTH = 16 + SHIFT;

  logic             first;
  logic             complete;
  logic             done;
  logic [WIDTH-1:0] partial_i;
  logic [WIDTH-1:0] partial_q;
  logic [WIDTH-1:0] sum_i;
  logic [WIDTH-1:0] sum_q;

  if (LENGTH == 1) begin : g_single
    assign first = 1'b1;
    assign complete = 1'b1;
  end else begin : g_count
    logic [SHIFT-1:0] count;

    assign first = sample_mark || sample_restart || count == '0;
    assign complete = !first && count == '1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (sample_valid) begin
        count <= first ? SHIFT'(1) : count + SHIFT'(1);
      end
    end
  end

  // running sum, including the sample of this cycle
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      partial_i <= (first ? '0 : partial_i) + WIDTH'(signed'(sample_i));
      partial_q <= (first ? '0 : partial_q) + WIDTH'(signed'(sample_q));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      held <= 1'b0;
    end else begin
      done <= sample_valid && complete;
      held <= done || (held && !take);
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      sum_i <= partial_i;
      sum_q <= partial_q;
    end
  end

  assign held_i = 24'(signed'(sum_i));
  assign held_q = 24'(signed'(sum_q));

endmodule
