`timescale 1ns / 1ps

package llrf_ref_pkg;

  typedef struct packed {
    logic [15:0] phase;
    logic [25:0] magnitude;
  } polar_t;

  typedef struct packed {
    logic [31:0] integrator;
    logic [15:0] term;
    logic [31:0] common;
  } loop_t;

  // cordic

  function automatic logic [19:0] atan_step(input int i);
    case (i)
      0: return 20'd131072;
      1: return 20'd77376;
      2: return 20'd40884;
      3: return 20'd20753;
      4: return 20'd10417;
      5: return 20'd5213;
      6: return 20'd2607;
      7: return 20'd1304;
      8: return 20'd652;
      9: return 20'd326;
      10: return 20'd163;
      11: return 20'd81;
      12: return 20'd41;
      13: return 20'd20;
      14: return 20'd10;
      default: return 20'd5;
    endcase
  endfunction

  function automatic polar_t cordic(input logic signed [23:0] x_in, input logic signed [23:0] y_in);
    logic signed [25:0] x, y, x_shifted, y_shifted;
    logic [19:0] z;
    logic [20:0] rounded;
    polar_t result;
    if (x_in < 0) begin
      x = -26'(x_in);
      y = -26'(y_in);
      z = 20'h80000;
    end else begin
      x = 26'(x_in);
      y = 26'(y_in);
      z = '0;
    end
    for (int i = 0; i < 16; i++) begin
      x_shifted = x >>> i;
      y_shifted = y >>> i;
      if (y >= 0) begin
        x = x + y_shifted;
        y = y - x_shifted;
        z = z + atan_step(i);
      end else begin
        x = x - y_shifted;
        y = y + x_shifted;
        z = z - atan_step(i);
      end
    end
    rounded = {1'b0, z} + 21'd8;
    result.phase = rounded[19:4];
    result.magnitude = x;
    return result;
  endfunction

  // phase loop

  function automatic logic signed [31:0] sat32(input logic signed [35:0] value);
    if (value > 36'sh0_7fff_ffff) return 32'sh7fff_ffff;
    if (value < -36'sh0_8000_0000) return 32'sh8000_0000;
    return value[31:0];
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [35:0] value);
    if (value > 36'sd32767) return 16'sh7fff;
    if (value < -36'sd32768) return 16'sh8000;
    return value[15:0];
  endfunction

  function automatic logic [15:0] phase_error(input logic [15:0] bunch_phase, reference, offset);
    return bunch_phase - reference - offset;
  endfunction

  function automatic loop_t loop_update(input logic signed [15:0] gain_p, gain_i, gain_c, error,
                                        input logic signed [31:0] integrator, common);
    logic signed [31:0] product_p, product_i, product_c, integrator_next;
    loop_t result;
    product_p = 32'(gain_p) * 32'(error);
    product_i = 32'(gain_i) * 32'(error);
    product_c = 32'(gain_c) * 32'(error);
    integrator_next = sat32(36'(integrator) + 36'(product_i));
    result.integrator = integrator_next;
    result.term = sat16(36'(product_p >>> 8) + 36'(integrator_next >>> 16));
    result.common = sat32(36'(common) + 36'(product_c));
    return result;
  endfunction

  // sequencer segments

  function automatic logic [43:0] segment_increment(input logic [31:0] word, input logic [1:0] scale);
    logic signed [43:0] wide;
    wide = 44'(signed'(word));
    return wide << (12 - 4 * scale);
  endfunction

  function automatic logic [25:0] segment_length(input logic [25:0] duration);
    return (duration != 0 && duration < 8) ? 26'd8 : duration;
  endfunction

  // {phase, amplitude} in cycle t0 + j of a segment started with the given outputs
  function automatic logic [31:0] segment_value(input logic [15:0] start_amp, start_phase,
                                                input logic [31:0] word0, word1, word2, word3,
                                                input logic [25:0] j);
    logic [43:0] acc_amp, acc_phase, inc_amp, inc_phase;
    logic [25:0] length;
    length = segment_length(word3[25:0]);
    if (j >= length) return {word0[31:16], word0[15:0]};
    inc_amp = segment_increment(word1, word3[31:30]);
    inc_phase = segment_increment(word2, word3[31:30]);
    acc_amp = {start_amp, 28'd0} + 44'(j) * inc_amp;
    acc_phase = {start_phase, 28'd0} + 44'(j) * inc_phase;
    return {acc_phase[43:28], acc_amp[43:28]};
  endfunction

  // combiner

  function automatic logic [15:0] combine(input logic [15:0] prog_phase, term, input logic [7:0] harmonic,
                                          input logic [15:0] c);
    logic [23:0] product;
    product = 24'(harmonic) * 24'(c);
    return prog_phase + term + product[15:0];
  endfunction

endpackage
