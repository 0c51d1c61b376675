module cavity_path #(
    parameter int CAV_ENGINES = 2
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [3:0]       sample_valid,
    input  logic [3:0][15:0] sample_i,
    input  logic [3:0][15:0] sample_q,
    input  logic [3:0]       sample_mark,
    input  logic [3:0]       sample_restart,
    output logic [3:0][15:0] cavity_phase,
    output logic [3:0][15:0] cavity_amp
);

  localparam int LENGTH = 4 / CAV_ENGINES;
  localparam int SHIFT = (LENGTH == 4) ? 2 : (LENGTH == 2) ? 1 : 0;
  localparam int TAG_WIDTH = (SHIFT > 0) ? SHIFT : 1;

  // any other engine count stops elaboration on the missing module
  if (CAV_ENGINES != 1 && CAV_ENGINES != 2 && CAV_ENGINES != 4) begin : g_engines_check
    cav_engines_must_be_1_2_or_4 u_check ();
  end

  // sums of N samples per group
  logic [3:0]       held;
  logic [3:0]       take;
  logic [3:0][23:0] held_i;
  logic [3:0][23:0] held_q;

  for (genvar group = 0; group < 4; group++) begin : g_group
    cavity_sum #(
        .LENGTH (LENGTH)
    ) u_sum (
        .clk            (clk),
        .rst_n          (rst_n),
        .sample_valid   (sample_valid[group]),
        .sample_i       (sample_i[group]),
        .sample_q       (sample_q[group]),
        .sample_mark    (sample_mark[group]),
        .sample_restart (sample_restart[group]),
        .take           (take[group]),
        .held           (held[group]),
        .held_i         (held_i[group]),
        .held_q         (held_q[group])
    );
  end

  // one engine for each N groups
  for (genvar engine = 0; engine < CAV_ENGINES; engine++) begin : g_engine
    localparam int BASE = engine * LENGTH;

    logic                 chosen_valid;
    logic [TAG_WIDTH-1:0] chosen;
    logic                 result_valid;
    logic [15:0]          result_phase;
    logic [25:0]          result_magnitude;
    logic [TAG_WIDTH-1:0] result_tag;
    logic [15:0]          result_amp;

    // round robin, starting after the group taken last
    if (LENGTH == 1) begin : g_single
      assign chosen_valid = held[BASE];
      assign chosen = '0;
    end else begin : g_round_robin
      logic [LENGTH-1:0]    waiting;
      logic [TAG_WIDTH-1:0] last_taken;

      assign waiting = held[BASE +: LENGTH];

      always_comb begin
        chosen_valid = 1'b0;
        chosen = last_taken;
        for (int step = LENGTH; step >= 1; step--) begin
          if (waiting[last_taken + TAG_WIDTH'(step)]) begin
            chosen_valid = 1'b1;
            chosen = last_taken + TAG_WIDTH'(step);
          end
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          last_taken <= '1;
        end else if (chosen_valid) begin
          last_taken <= chosen;
        end
      end
    end

    for (genvar member = 0; member < LENGTH; member++) begin : g_take
      assign take[BASE + member] = chosen_valid && int'(chosen) == member;
    end

    cordic_vector #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_cordic (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (chosen_valid),
        .in_x          (held_i[BASE + int'(chosen)]),
        .in_y          (held_q[BASE + int'(chosen)]),
        .in_tag        (chosen),
        .out_valid     (result_valid),
        .out_phase     (result_phase),
        .out_magnitude (result_magnitude),
        .out_tag       (result_tag)
    );

    assign result_amp = (result_magnitude >> SHIFT) > 26'hFFFF ? 16'hFFFF : 16'(result_magnitude >> SHIFT);

    for (genvar member = 0; member < LENGTH; member++) begin : g_result
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          cavity_phase[BASE + member] <= '0;
          cavity_amp[BASE + member] <= '0;
        end else if (result_valid && int'(result_tag) == member) begin
          cavity_phase[BASE + member] <= result_phase;
          cavity_amp[BASE + member] <= result_amp;
        end
      end
    end
  end

endmodule
