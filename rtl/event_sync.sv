module event_sync (
    input  logic       clk_tmg,
    input  logic       sample_rst_n,
    input  logic       toggle_rst_n,
    input  logic [7:0] evt_pulse,
    input  logic       clk_core,
    input  logic       core_rst_n,
    output logic [7:0] event_pulse
);

  // toggles
  logic [7:0] toggle;

  always_ff @(posedge clk_tmg or negedge toggle_rst_n) begin
    if (!toggle_rst_n) begin
      toggle <= '0;
    end else if (sample_rst_n) begin
      toggle <= toggle ^ evt_pulse;
    end
  end

  // core side
  logic [7:0] toggle_synced;
  logic [7:0] toggle_seen;

  for (genvar line = 0; line < 8; line++) begin : g_line
    sync_bit u_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (toggle[line]),
        .q     (toggle_synced[line])
    );
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_seen <= '0;
      event_pulse <= '0;
    end else begin
      toggle_seen <= toggle_synced;
      event_pulse <= toggle_synced ^ toggle_seen;
    end
  end

endmodule
