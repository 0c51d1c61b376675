module llrf #(
    parameter int CAV_ENGINES = 1
) (
    input  logic        clk_core,
    input  logic        rst_core_n,

    input  logic        clk_rx,
    input  logic        rst_rx_n,
    input  logic [79:0] rx_iq,
    input  logic [4:0]  rx_mark,

    output logic        clk_tx,
    output logic [63:0] tx_amp,
    output logic [63:0] tx_phase,
    output logic [3:0]  tx_valid,

    input  logic        hclk,
    input  logic        hresetn,
    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    input  logic        clk_tmg,
    input  logic        rst_tmg_n,
    input  logic [7:0]  evt_pulse,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic rx_capture_rst_n;
  logic rx_pointer_rst_n;
  logic tmg_sample_rst_n;
  logic tmg_toggle_rst_n;
  logic hclk_core_rst_n;

  core_reset_sync u_core_reset (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .test_mode (test_mode),
      .rst_out_n (core_rst_n)
  );

  // the core reset holds only the pointers, so capture and pairing run on through it
  reset_sync u_rx_capture_reset (
      .clk       (clk_rx),
      .rst_n     (rst_rx_n),
      .test_mode (test_mode),
      .rst_out_n (rx_capture_rst_n)
  );

  reset_sync u_rx_pointer_reset (
      .clk       (clk_rx),
      .rst_n     (rst_core_n),
      .test_mode (test_mode),
      .rst_out_n (rx_pointer_rst_n)
  );

  reset_sync u_tmg_sample_reset (
      .clk       (clk_tmg),
      .rst_n     (rst_tmg_n & rst_core_n),
      .test_mode (test_mode),
      .rst_out_n (tmg_sample_rst_n)
  );

  reset_sync u_tmg_toggle_reset (
      .clk       (clk_tmg),
      .rst_n     (rst_core_n),
      .test_mode (test_mode),
      .rst_out_n (tmg_toggle_rst_n)
  );

  // asserted on an hclk edge too, because the bridge's response state and read data have no
  // clear and would otherwise sample ready and the toggles while they are being cleared
  core_reset_sync u_hclk_core_reset (
      .clk       (hclk),
      .rst_n     (rst_core_n),
      .test_mode (test_mode),
      .rst_out_n (hclk_core_rst_n)
  );

  // receive lanes
  logic [4:0]       sample_valid;
  logic [4:0][15:0] sample_i;
  logic [4:0][15:0] sample_q;
  logic [4:0]       sample_mark;
  logic [4:0]       sample_restart;

  for (genvar lane = 0; lane < 5; lane++) begin : g_lane
    rx_lane u_rx_lane (
        .clk_rx         (clk_rx),
        .capture_rst_n  (rx_capture_rst_n),
        .pointer_rst_n  (rx_pointer_rst_n),
        .scan_en        (scan_en),
        .rx_iq          (rx_iq[16*lane+:16]),
        .rx_mark        (rx_mark[lane]),
        .clk_core       (clk_core),
        .core_rst_n     (core_rst_n),
        .sample_valid   (sample_valid[lane]),
        .sample_i       (sample_i[lane]),
        .sample_q       (sample_q[lane]),
        .sample_mark    (sample_mark[lane]),
        .sample_restart (sample_restart[lane])
    );
  end

  // registers
  logic             beam_enable;
  logic [7:0]       beam_last_slot;
  logic [23:0]      mag_threshold;
  logic [1:0]       ref_group;
  logic [15:0]      gain_p;
  logic [15:0]      gain_i;
  logic [15:0]      gain_c;
  logic [3:0][7:0]  harmonic;
  logic             common_write;
  logic [31:0]      common_wdata;
  logic [3:0]       seq_command;
  logic [3:0]       seq_run;
  logic [3:0][6:0]  seq_start;

  logic [15:0]      term;
  logic [31:0]      common_acc;
  logic [31:0]      common_next;
  logic [15:0]      last_phase;
  logic [7:0]       last_slot;
  logic             last_empty;
  logic [3:0][15:0] cavity_phase;
  logic [3:0][15:0] cavity_amp;
  logic [3:0][6:0]  seq_index;
  logic [3:0]       seq_running;
  logic [3:0]       seq_waiting;
  logic [3:0][7:0]  seq_seen;

  // core side of the bus
  logic        bus_request;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_rdata;
  logic        register_done;
  logic [31:0] register_rdata;
  logic        table_done;
  logic [31:0] table_rdata;

  assign bus_done = register_done | table_done;
  assign bus_rdata = register_rdata | table_rdata;

  ahb_bridge u_ahb_bridge (
      .hclk            (hclk),
      .hresetn         (hresetn),
      .hclk_core_rst_n (hclk_core_rst_n),
      .ahb_hsel        (ahb_hsel),
      .ahb_haddr       (ahb_haddr),
      .ahb_htrans      (ahb_htrans),
      .ahb_hwrite      (ahb_hwrite),
      .ahb_hsize       (ahb_hsize),
      .ahb_hwdata      (ahb_hwdata),
      .ahb_hready      (ahb_hready),
      .ahb_hrdata      (ahb_hrdata),
      .ahb_hreadyout   (ahb_hreadyout),
      .ahb_hresp       (ahb_hresp),
      .clk_core        (clk_core),
      .core_rst_n      (core_rst_n),
      .bus_request     (bus_request),
      .bus_write       (bus_write),
      .bus_addr        (bus_addr),
      .bus_wdata       (bus_wdata),
      .bus_done        (bus_done),
      .bus_rdata       (bus_rdata)
  );

  register_file u_registers (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .bus_request    (bus_request),
      .bus_write      (bus_write),
      .bus_addr       (bus_addr),
      .bus_wdata      (bus_wdata),
      .bus_done       (register_done),
      .bus_rdata      (register_rdata),
      .beam_enable    (beam_enable),
      .beam_last_slot (beam_last_slot),
      .mag_threshold  (mag_threshold),
      .ref_group      (ref_group),
      .gain_p         (gain_p),
      .gain_i         (gain_i),
      .gain_c         (gain_c),
      .harmonic       (harmonic),
      .common_write   (common_write),
      .common_wdata   (common_wdata),
      .seq_command    (seq_command),
      .seq_run        (seq_run),
      .seq_start      (seq_start),
      .term           (term),
      .common_acc     (common_acc),
      .last_phase     (last_phase),
      .last_slot      (last_slot),
      .last_empty     (last_empty),
      .cavity_phase   (cavity_phase),
      .cavity_amp     (cavity_amp),
      .seq_index      (seq_index),
      .seq_running    (seq_running),
      .seq_waiting    (seq_waiting),
      .seq_seen       (seq_seen)
  );

  // tables
  logic             window_read;
  logic [7:0]       window_addr;
  logic [31:0]      window_data;
  logic             offset_read;
  logic [7:0]       offset_addr;
  logic [31:0]      offset_data;
  logic             integrator_read;
  logic [7:0]       integrator_read_addr;
  logic [31:0]      integrator_data;
  logic             integrator_write;
  logic [7:0]       integrator_write_addr;
  logic [31:0]      integrator_wdata;
  logic             integrator_bus_write;
  logic [7:0]       integrator_bus_addr;
  logic [31:0]      integrator_bus_wdata;
  logic [3:0]       breakpoint_read;
  logic [3:0][8:0]  breakpoint_addr;
  logic [3:0][31:0] breakpoint_data;

  table_access u_tables (
      .clk                   (clk_core),
      .rst_n                 (core_rst_n),
      .bus_request           (bus_request),
      .bus_write             (bus_write),
      .bus_addr              (bus_addr),
      .bus_wdata             (bus_wdata),
      .bus_done              (table_done),
      .bus_rdata             (table_rdata),
      .window_read           (window_read),
      .window_addr           (window_addr),
      .window_data           (window_data),
      .offset_read           (offset_read),
      .offset_addr           (offset_addr),
      .offset_data           (offset_data),
      .integrator_read       (integrator_read),
      .integrator_read_addr  (integrator_read_addr),
      .integrator_data       (integrator_data),
      .integrator_write      (integrator_write),
      .integrator_write_addr (integrator_write_addr),
      .integrator_wdata      (integrator_wdata),
      .integrator_bus_write  (integrator_bus_write),
      .integrator_bus_addr   (integrator_bus_addr),
      .integrator_bus_wdata  (integrator_bus_wdata),
      .breakpoint_read       (breakpoint_read),
      .breakpoint_addr       (breakpoint_addr),
      .breakpoint_data       (breakpoint_data)
  );

  // beam path
  logic        bunch_valid;
  logic [7:0]  bunch_slot;
  logic [23:0] bunch_i_sum;
  logic [23:0] bunch_q_sum;
  logic [15:0] bunch_offset;
  logic        beam_phase_valid;
  logic [15:0] beam_phase;
  logic [25:0] beam_magnitude;

  beam_gate u_beam_gate (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .sample_valid   (sample_valid[0]),
      .sample_i       (sample_i[0]),
      .sample_q       (sample_q[0]),
      .sample_mark    (sample_mark[0]),
      .sample_restart (sample_restart[0]),
      .beam_enable    (beam_enable),
      .beam_last_slot (beam_last_slot),
      .window_read    (window_read),
      .window_addr    (window_addr),
      .window_data    (window_data),
      .offset_read    (offset_read),
      .offset_addr    (offset_addr),
      .offset_data    (offset_data),
      .bunch_valid    (bunch_valid),
      .bunch_slot     (bunch_slot),
      .bunch_i_sum    (bunch_i_sum),
      .bunch_q_sum    (bunch_q_sum),
      .bunch_offset   (bunch_offset)
  );

  cordic_vector #(
      .TAG_WIDTH (1)
  ) u_beam_cordic (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .in_valid      (bunch_valid),
      .in_x          (bunch_i_sum),
      .in_y          (bunch_q_sum),
      .in_tag        (1'b0),
      .out_valid     (beam_phase_valid),
      .out_phase     (beam_phase),
      .out_magnitude (beam_magnitude),
      .out_tag       ()
  );

  cavity_path #(
      .CAV_ENGINES (CAV_ENGINES)
  ) u_cavity (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .sample_valid   (sample_valid[4:1]),
      .sample_i       (sample_i[4:1]),
      .sample_q       (sample_q[4:1]),
      .sample_mark    (sample_mark[4:1]),
      .sample_restart (sample_restart[4:1]),
      .cavity_phase   (cavity_phase),
      .cavity_amp     (cavity_amp)
  );

  phase_loop u_phase_loop (
      .clk                   (clk_core),
      .rst_n                 (core_rst_n),
      .bunch_valid           (bunch_valid),
      .bunch_slot            (bunch_slot),
      .bunch_offset          (bunch_offset),
      .beam_phase_valid      (beam_phase_valid),
      .beam_phase            (beam_phase),
      .beam_magnitude        (beam_magnitude),
      .cavity_phase          (cavity_phase),
      .ref_group             (ref_group),
      .mag_threshold         (mag_threshold),
      .gain_p                (gain_p),
      .gain_i                (gain_i),
      .gain_c                (gain_c),
      .common_write          (common_write),
      .common_wdata          (common_wdata),
      .integrator_read       (integrator_read),
      .integrator_read_addr  (integrator_read_addr),
      .integrator_data       (integrator_data),
      .integrator_write      (integrator_write),
      .integrator_write_addr (integrator_write_addr),
      .integrator_wdata      (integrator_wdata),
      .integrator_bus_write  (integrator_bus_write),
      .integrator_bus_addr   (integrator_bus_addr),
      .integrator_bus_wdata  (integrator_bus_wdata),
      .term                  (term),
      .common_acc            (common_acc),
      .common_next           (common_next),
      .last_phase            (last_phase),
      .last_slot             (last_slot),
      .last_empty            (last_empty)
  );

  // events
  logic [7:0] event_pulse;

  event_sync u_events (
      .clk_tmg        (clk_tmg),
      .sample_rst_n   (tmg_sample_rst_n),
      .toggle_rst_n   (tmg_toggle_rst_n),
      .evt_pulse      (evt_pulse),
      .clk_core       (clk_core),
      .core_rst_n     (core_rst_n),
      .event_pulse    (event_pulse)
  );

  // sequencers
  logic [3:0][15:0] prog_amp;
  logic [3:0][15:0] prog_phase;

  for (genvar group = 0; group < 4; group++) begin : g_group
    sequencer u_sequencer (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .command         (seq_command[group]),
        .run             (seq_run[group]),
        .start           (seq_start[group]),
        .event_pulse     (event_pulse),
        .breakpoint_read (breakpoint_read[group]),
        .breakpoint_addr (breakpoint_addr[group]),
        .breakpoint_data (breakpoint_data[group]),
        .prog_amp        (prog_amp[group]),
        .prog_phase      (prog_phase[group]),
        .running         (seq_running[group]),
        .waiting         (seq_waiting[group]),
        .index           (seq_index[group]),
        .seen            (seq_seen[group])
    );
  end

  // setpoint lanes
  combiner u_combiner (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .prog_amp    (prog_amp),
      .prog_phase  (prog_phase),
      .running     (seq_running),
      .term        (term),
      .common_next (common_next),
      .harmonic    (harmonic),
      .tx_amp      (tx_amp),
      .tx_phase    (tx_phase),
      .tx_valid    (tx_valid)
  );

  clock_inverter u_clk_tx_inv (
      .clk   (clk_core),
      .clk_n (clk_tx)
  );

endmodule
