module beam_gate (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sample_valid,
    input  logic [15:0] sample_i,
    input  logic [15:0] sample_q,
    input  logic        sample_mark,
    input  logic        sample_restart,
    input  logic        beam_enable,
    input  logic [7:0]  beam_last_slot,
    output logic        window_read,
    output logic [7:0]  window_addr,
    input  logic [31:0] window_data,
    output logic        offset_read,
    output logic [7:0]  offset_addr,
    input  logic [31:0] offset_data,
    output logic        bunch_valid,
    output logic [7:0]  bunch_slot,
    output logic [23:0] bunch_i_sum,
    output logic [23:0] bunch_q_sum,
    output logic [15:0] bunch_offset
);

  // sample taken from the sample register
  logic        gate_valid;
  logic [15:0] gate_i;
  logic [15:0] gate_q;
  logic        gate_mark;
  logic        gate_restart;
  logic [15:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_valid <= 1'b0;
      count <= '0;
    end else begin
      gate_valid <= sample_valid;
      if (sample_valid) begin
        if (sample_mark) begin
          count <= '0;
        end else if (count != 16'hFFFF) begin
          count <= count + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    gate_i <= sample_i;
    gate_q <= sample_q;
    gate_mark <= sample_mark;
    gate_restart <= sample_restart;
  end

  // turn state
  logic       active;
  logic       window_open;
  logic [7:0] slot;
  logic [7:0] last_slot;

  // window of the current slot
  logic        window_pending;
  logic        window_ready;
  logic [15:0] window_first;
  logic [15:0] window_last;

  // gate test, held off until the window of a new slot has arrived
  logic turn_start;
  logic turn_stop;
  logic in_turn;
  logic opening;
  logic closing;

  assign turn_start = gate_valid && gate_mark;
  assign turn_stop = gate_valid && !gate_mark && gate_restart;
  assign in_turn = gate_valid && !gate_mark && !gate_restart && active && window_ready;
  assign opening = in_turn && !window_open && count == window_first;
  assign closing = in_turn && (window_open || opening) && count == window_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      window_open <= 1'b0;
      slot <= '0;
      last_slot <= '0;
    end else begin
      if (turn_start) begin
        active <= beam_enable;
        last_slot <= beam_last_slot;
        slot <= '0;
        window_open <= 1'b0;
      end else if (turn_stop) begin
        active <= 1'b0;
        window_open <= 1'b0;
      end else if (closing) begin
        active <= slot != last_slot;
        slot <= slot + 8'd1;
        window_open <= 1'b0;
      end else if (opening) begin
        window_open <= 1'b1;
      end
    end
  end

  // next window, read as soon as the slot changes
  assign window_read = turn_start || closing;
  assign window_addr = turn_start ? 8'd0 : slot + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_ready <= 1'b0;
    end else begin
      window_pending <= window_read;
      if (window_read) begin
        window_ready <= 1'b0;
      end else if (window_pending) begin
        window_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_pending) begin
      window_first <= window_data[15:0];
      window_last <= window_data[31:16];
    end
  end

  // sums
  always_ff @(posedge clk) begin
    if (opening) begin
      bunch_i_sum <= 24'(signed'(gate_i));
      bunch_q_sum <= 24'(signed'(gate_q));
    end else if (in_turn && window_open) begin
      bunch_i_sum <= bunch_i_sum + 24'(signed'(gate_i));
      bunch_q_sum <= bunch_q_sum + 24'(signed'(gate_q));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bunch_valid <= 1'b0;
    end else begin
      bunch_valid <= closing;
    end
  end

  always_ff @(posedge clk) begin
    if (closing) begin
      bunch_slot <= slot;
    end
  end

  // offset of the slot, read when its window opens
  logic offset_pending;

  assign offset_read = opening;
  assign offset_addr = slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_pending <= 1'b0;
    end else begin
      offset_pending <= offset_read;
    end
  end

  always_ff @(posedge clk) begin
    if (offset_pending) begin
      bunch_offset <= offset_data[15:0];
    end
  end

endmodule
