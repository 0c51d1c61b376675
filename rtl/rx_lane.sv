module rx_lane (
    input  logic        clk_rx,
    input  logic        capture_rst_n,
    input  logic        pointer_rst_n,
    input  logic        scan_en,
    input  logic [15:0] rx_iq,
    input  logic        rx_mark,
    input  logic        clk_core,
    input  logic        core_rst_n,
    output logic        sample_valid,
    output logic [15:0] sample_i,
    output logic [15:0] sample_q,
    output logic        sample_mark,
    output logic        sample_restart
);

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // capture
  logic [15:0] rise_data;
  logic        rise_mark;
  logic [15:0] fall_data;
  logic        fall_mark;

  always_ff @(posedge clk_rx) begin
    rise_data <= rx_iq;
    rise_mark <= rx_mark;
  end

  always_ff @(negedge clk_rx) begin
    fall_data <= rx_iq;
    fall_mark <= rx_mark;
  end

  // pairing and restart flag
  // the capture reset is sampled here and clears no flop directly, because its
  // asynchronous assertion near a clk_rx edge could advance the pointer without
  // writing the entry, or write half a word
  logic capture_enable;
  logic restart_done;
  logic write_enable;

  always_ff @(posedge clk_rx) begin
    capture_enable <= capture_rst_n;
    restart_done <= capture_enable & (restart_done | write_enable);
  end

  // write pointer
  logic [3:0] write_gray;
  logic [3:0] write_binary;
  logic [3:0] read_gray_synced;
  logic       full;

  assign write_binary = gray_to_binary(write_gray);
  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_enable = capture_enable & !full;

  always_ff @(posedge clk_rx or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      write_gray <= '0;
    end else if (write_enable) begin
      write_gray <= binary_to_gray(write_binary + 4'd1);
    end
  end

  // entries
  logic [33:0] write_word;
  logic [33:0] entry[8];

  assign write_word = {!restart_done, rise_mark | fall_mark, rise_data, fall_data};

  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        entry_clk;
    logic [33:0] word;

    clock_gate u_gate (
        .clk         (clk_rx),
        .enable      (write_enable && write_binary[2:0] == index),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_word;
    end

    assign entry[index] = word;
  end

  // pointer crossings
  logic [3:0] write_gray_synced;
  logic [3:0] read_gray;

  for (genvar index = 0; index < 4; index++) begin : g_pointer_sync
    sync_bit u_write_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (write_gray[index]),
        .q     (write_gray_synced[index])
    );

    sync_bit u_read_sync (
        .clk   (clk_rx),
        .rst_n (pointer_rst_n),
        .d     (read_gray[index]),
        .q     (read_gray_synced[index])
    );
  end

  // read side
  logic [3:0] read_binary;
  logic       not_empty;

  assign read_binary = gray_to_binary(read_gray);
  assign not_empty = write_gray_synced != read_gray;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_gray <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= not_empty;
      if (not_empty) begin
        read_gray <= binary_to_gray(read_binary + 4'd1);
      end
    end
  end

  // sample register
  always_ff @(posedge clk_core) begin
    if (not_empty) begin
      {sample_restart, sample_mark, sample_i, sample_q} <= entry[read_binary[2:0]];
    end
  end

endmodule
