`timescale 1ns/1ps

module reset_xcheck_tb;

  reg clk_core = 1'b0;
  reg clk_rx = 1'b0;
  reg hclk = 1'b0;
  reg clk_tmg = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_rx_n = 1'b0;
  reg hresetn = 1'b0;
  reg rst_tmg_n = 1'b0;

  wire        clk_tx;
  wire [63:0] tx_amp;
  wire [63:0] tx_phase;
  wire [3:0]  tx_valid;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [15:0] scan_out;

  llrf dut (
      .clk_core      (clk_core),
      .rst_core_n    (rst_core_n),
      .clk_rx        (clk_rx),
      .rst_rx_n      (rst_rx_n),
      .rx_iq         (80'd0),
      .rx_mark       (5'd0),
      .clk_tx        (clk_tx),
      .tx_amp        (tx_amp),
      .tx_phase      (tx_phase),
      .tx_valid      (tx_valid),
      .hclk          (hclk),
      .hresetn       (hresetn),
      .ahb_hsel      (1'b0),
      .ahb_haddr     (16'd0),
      .ahb_htrans    (2'd0),
      .ahb_hwrite    (1'b0),
      .ahb_hsize     (3'd2),
      .ahb_hwdata    (32'd0),
      .ahb_hready    (1'b1),
      .ahb_hrdata    (ahb_hrdata),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hresp     (ahb_hresp),
      .clk_tmg       (clk_tmg),
      .rst_tmg_n     (rst_tmg_n),
      .evt_pulse     (8'd0),
      .test_mode     (1'b0),
      .scan_en       (1'b0),
      .scan_in       (16'd0),
      .scan_out      (scan_out)
  );

  // clocks at their functional periods
  always #6.0 clk_core = ~clk_core;
  always #7.8125 clk_rx = ~clk_rx;
  always #10.0 hclk = ~hclk;
  always #8.0 clk_tmg = ~clk_tmg;

  // each reset is held for its minimum length, and +core_reset_missing never asserts rst_core_n
  initial begin
    if ($test$plusargs("core_reset_missing")) begin
      rst_core_n = 1'b1;
    end
    #48.0 rst_tmg_n = 1'b1;
    #52.0 rst_rx_n = 1'b1;
    #100.0 rst_core_n = 1'b1;
  end

  // hresetn is released just after a rising hclk edge
  initial begin
    #40.0;
    @(posedge hclk);
    #1.0 hresetn = 1'b1;
  end

  // outputs after the release
  integer control_unknown = 0;
  integer samples = 0;
  integer amp_unknown = 0;
  integer phase_unknown = 0;
  integer rdata_unknown = 0;

  function integer unknown_bits(input [63:0] value);
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          unknown_bits = unknown_bits + 1;
        end
      end
    end
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 1);
    #300.0;
    repeat (200) begin
      @(posedge clk_core);
      #3.0;
      samples = samples + 1;
      if (^{tx_valid, ahb_hreadyout, ahb_hresp} === 1'bx) begin
        if (control_unknown < 5) begin
          $display("unknown at %t: tx_valid %b, ahb_hreadyout %b, ahb_hresp %b", $time, tx_valid, ahb_hreadyout, ahb_hresp);
        end
        control_unknown = control_unknown + 1;
      end
      amp_unknown = amp_unknown + (unknown_bits(tx_amp) > 0);
      phase_unknown = phase_unknown + (unknown_bits(tx_phase) > 0);
      rdata_unknown = rdata_unknown + (unknown_bits({32'd0, ahb_hrdata}) > 0);
    end
    $display("last sample: tx_valid %b, ahb_hreadyout %b, ahb_hresp %b", tx_valid, ahb_hreadyout, ahb_hresp);
    $display("last sample: tx_amp %h, tx_phase %h, ahb_hrdata %h", tx_amp, tx_phase, ahb_hrdata);
    $display("samples with unknown bits: tx_amp %0d, tx_phase %0d, ahb_hrdata %0d of %0d", amp_unknown, phase_unknown, rdata_unknown, samples);
    $display("reset_xcheck: %0d of %0d samples with an unknown control output", control_unknown, samples);
    $finish;
  end

endmodule
