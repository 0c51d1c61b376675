module register_file (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             bus_request,
    input  logic             bus_write,
    // word accesses only, the bridge answers any other with ERROR
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]      bus_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]      bus_wdata,
    output logic             bus_done,
    output logic [31:0]      bus_rdata,

    output logic             beam_enable,
    output logic [7:0]       beam_last_slot,
    output logic [23:0]      mag_threshold,
    output logic [1:0]       ref_group,
    output logic [15:0]      gain_p,
    output logic [15:0]      gain_i,
    output logic [15:0]      gain_c,
    output logic [3:0][7:0]  harmonic,
    output logic             common_write,
    output logic [31:0]      common_wdata,
    output logic [3:0]       seq_command,
    output logic [3:0]       seq_run,
    output logic [3:0][6:0]  seq_start,

    input  logic [15:0]      term,
    input  logic [31:0]      common_acc,
    input  logic [15:0]      last_phase,
    input  logic [7:0]       last_slot,
    input  logic             last_empty,
    input  logic [3:0][15:0] cavity_phase,
    input  logic [3:0][15:0] cavity_amp,
    input  logic [3:0][6:0]  seq_index,
    input  logic [3:0]       seq_running,
    input  logic [3:0]       seq_waiting,
    input  logic [3:0][7:0]  seq_seen
);

  localparam logic [7:0] ID_WORD            = 8'h00;
  localparam logic [7:0] BEAM_CTRL_WORD     = 8'h01;
  localparam logic [7:0] MAG_THRESHOLD_WORD = 8'h02;
  localparam logic [7:0] REF_GROUP_WORD     = 8'h03;
  localparam logic [7:0] GAIN_P_WORD        = 8'h04;
  localparam logic [7:0] GAIN_I_WORD        = 8'h05;
  localparam logic [7:0] GAIN_C_WORD        = 8'h06;
  localparam logic [7:0] HARMONIC_WORD      = 8'h07;
  localparam logic [7:0] COMMON_WORD        = 8'h08;
  localparam logic [7:0] TERM_WORD          = 8'h09;
  localparam logic [7:0] LAST_BUNCH_WORD    = 8'h0A;
  localparam logic [7:0] CAVITY_WORD        = 8'h0C;
  localparam logic [7:0] SEQ_CTRL_WORD      = 8'h10;
  localparam logic [7:0] SEQ_STATUS_WORD    = 8'h14;

  localparam logic [31:0] BLOCK_ID = 32'h4C4C_5246;

  logic       selected;
  logic       write;
  logic [7:0] word;

  assign selected = bus_request && bus_addr[15:10] == 6'd0;
  assign write    = selected && bus_write;
  assign word     = bus_addr[9:2];

  // every access completes in its request cycle
  assign bus_done = selected;

  // sequencer control
  logic [3:0]      control_write;
  logic [3:0]      control_run;
  logic [3:0][6:0] control_start;

  for (genvar group = 0; group < 4; group++) begin : g_group
    assign control_write[group] = write && word == SEQ_CTRL_WORD + 8'(group);
  end

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_enable    <= 1'b0;
      beam_last_slot <= 8'd0;
      mag_threshold  <= 24'd0;
      ref_group      <= 2'd0;
      gain_p         <= 16'd0;
      gain_i         <= 16'd0;
      gain_c         <= 16'd0;
      harmonic       <= '0;
    end else if (write) begin
      case (word)
        BEAM_CTRL_WORD: begin
          beam_enable    <= bus_wdata[8];
          beam_last_slot <= bus_wdata[7:0];
        end
        MAG_THRESHOLD_WORD: mag_threshold <= bus_wdata[23:0];
        REF_GROUP_WORD:     ref_group <= bus_wdata[1:0];
        GAIN_P_WORD:        gain_p <= bus_wdata[15:0];
        GAIN_I_WORD:        gain_i <= bus_wdata[15:0];
        GAIN_C_WORD:        gain_c <= bus_wdata[15:0];
        HARMONIC_WORD:      harmonic <= bus_wdata;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_run   <= 4'd0;
      control_start <= '0;
    end else begin
      for (int group = 0; group < 4; group++) begin
        if (control_write[group]) begin
          control_run[group]   <= bus_wdata[8];
          control_start[group] <= bus_wdata[6:0];
        end
      end
    end
  end

  // the sequencer acts on the command in the write cycle, so it is given the written value
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      seq_run[group]   = control_write[group] ? bus_wdata[8] : control_run[group];
      seq_start[group] = control_write[group] ? bus_wdata[6:0] : control_start[group];
    end
  end

  assign seq_command  = control_write;
  assign common_write = write && word == COMMON_WORD;
  assign common_wdata = bus_wdata;

  // read back
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (word)
      ID_WORD:            read_value = BLOCK_ID;
      BEAM_CTRL_WORD:     read_value = {23'd0, beam_enable, beam_last_slot};
      MAG_THRESHOLD_WORD: read_value = {8'd0, mag_threshold};
      REF_GROUP_WORD:     read_value = {30'd0, ref_group};
      GAIN_P_WORD:        read_value = {16'd0, gain_p};
      GAIN_I_WORD:        read_value = {16'd0, gain_i};
      GAIN_C_WORD:        read_value = {16'd0, gain_c};
      HARMONIC_WORD:      read_value = harmonic;
      COMMON_WORD:        read_value = common_acc;
      TERM_WORD:          read_value = {common_acc[31:16], term};
      LAST_BUNCH_WORD:    read_value = {7'd0, last_empty, last_slot, last_phase};
      default: begin
        for (int group = 0; group < 4; group++) begin
          if (word == CAVITY_WORD + 8'(group)) begin
            read_value = {cavity_amp[group], cavity_phase[group]};
          end
          if (word == SEQ_CTRL_WORD + 8'(group)) begin
            read_value = {23'd0, control_run[group], 1'b0, control_start[group]};
          end
          if (word == SEQ_STATUS_WORD + 8'(group)) begin
            read_value = {8'd0, seq_seen[group], 6'd0, seq_waiting[group], seq_running[group], 1'b0, seq_index[group]};
          end
        end
      end
    endcase
  end

  assign bus_rdata = selected && !bus_write ? read_value : 32'd0;

endmodule
