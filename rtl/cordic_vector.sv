module cordic_vector #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 in_valid,
    input  logic [23:0]          in_x,
    input  logic [23:0]          in_y,
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic                 out_valid,
    output logic [15:0]          out_phase,
    output logic [25:0]          out_magnitude,
    output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int STAGES = 8;

  // atan(2^-i) in units of 2^-20 of a turn
  function automatic logic [19:0] angle(int iteration);
    case (iteration)
      0:       return 20'd131072;
      1:       return 20'd77376;
      2:       return 20'd40884;
      3:       return 20'd20753;
      4:       return 20'd10417;
      5:       return 20'd5213;
      6:       return 20'd2607;
      7:       return 20'd1304;
      8:       return 20'd652;
      9:       return 20'd326;
      10:      return 20'd163;
      11:      return 20'd81;
      12:      return 20'd41;
      13:      return 20'd20;
      14:      return 20'd10;
      default: return 20'd5;
    endcase
  endfunction

  logic [STAGES:0]                valid;
  logic [STAGES:0][TAG_WIDTH-1:0] tag;
  logic [STAGES:0][25:0]          x;
  logic [STAGES-1:0][25:0]        y;
  logic [STAGES-1:1][19:0]        z;
  logic                           half_turn;

  // pre-rotation into the right half plane
  logic               negative;
  logic signed [25:0] x_in;
  logic signed [25:0] y_in;

  assign negative = in_x[23];
  assign x_in = 26'(signed'(in_x));
  assign y_in = 26'(signed'(in_y));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= in_tag;
    x[0] <= (x_in ^ {26{negative}}) + 26'(negative);
    y[0] <= (y_in ^ {26{negative}}) + 26'(negative);
    half_turn <= negative;
  end

  // two iterations per stage
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int FIRST = 2 * stage - 2;
    localparam int SECOND = 2 * stage - 1;

    // the last stage also adds the rounding of the phase
    localparam logic [19:0] ROUNDING = (stage == STAGES) ? 20'd8 : 20'd0;
    localparam logic [19:0] STEP_UP = angle(SECOND) + ROUNDING;
    localparam logic [19:0] STEP_DOWN = ROUNDING - angle(SECOND);

    logic signed [25:0] x_start;
    logic signed [25:0] y_start;
    logic               down_first;
    logic               down_second;
    logic signed [25:0] x_scaled;
    logic signed [25:0] y_scaled;
    logic signed [25:0] x_mid;
    logic signed [25:0] y_mid;
    logic signed [25:0] y_mid_scaled;
    logic signed [25:0] x_next;
    logic [19:0]        z_start;
    logic [19:0]        z_mid;
    logic [19:0]        z_next;

    assign x_start = x[stage-1];
    assign y_start = y[stage-1];

    if (stage == 1) begin : g_first
      assign z_start = {half_turn, 19'd0};
    end else begin : g_later
      assign z_start = z[stage-1];
    end

    // subtraction by inverting the operand, so that each step is one adder
    always_comb begin
      down_first = y_start[25];
      x_scaled = x_start >>> FIRST;
      y_scaled = y_start >>> FIRST;
      x_mid = x_start + (y_scaled ^ {26{down_first}}) + 26'(down_first);
      y_mid = y_start + (x_scaled ^ {26{!down_first}}) + 26'(!down_first);
      z_mid = z_start + (down_first ? -angle(FIRST) : angle(FIRST));

      down_second = y_mid[25];
      y_mid_scaled = y_mid >>> SECOND;
      x_next = x_mid + (y_mid_scaled ^ {26{down_second}}) + 26'(down_second);
      z_next = z_mid + (down_second ? STEP_DOWN : STEP_UP);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[stage] <= 1'b0;
      end else begin
        valid[stage] <= valid[stage-1];
      end
    end

    if (stage < STAGES) begin : g_inner
      logic signed [25:0] x_mid_scaled;
      logic signed [25:0] y_next;

      assign x_mid_scaled = x_mid >>> SECOND;
      assign y_next = y_mid + (x_mid_scaled ^ {26{!down_second}}) + 26'(!down_second);

      always_ff @(posedge clk) begin
        tag[stage] <= tag[stage-1];
        x[stage] <= x_next;
        y[stage] <= y_next;
        z[stage] <= z_next;
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        tag[stage] <= tag[stage-1];
        x[stage] <= x_next;
        out_phase <= 16'(z_next >> 4);
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_tag = tag[STAGES];
  assign out_magnitude = x[STAGES];

endmodule
