`timescale 1ns / 1ps

module llrf_tb;
  import llrf_ref_pkg::*;
  import llrf_model_pkg::*;

  // pins

  logic        clk_core = 0;
  logic        rst_core_n = 0;
  logic        clk_rx = 0;
  logic        rst_rx_n = 0;
  logic [79:0] rx_iq = '0;
  logic [4:0]  rx_mark = '0;
  wire         clk_tx;
  wire  [63:0] tx_amp;
  wire  [63:0] tx_phase;
  wire  [3:0]  tx_valid;
  logic        hclk = 0;
  logic        hresetn = 0;
  logic        ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        other_slave_wait = 0;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  logic        clk_tmg = 0;
  logic        rst_tmg_n = 0;
  logic [7:0]  evt_pulse = '0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = 16'hA5C3;
  wire  [15:0] scan_out;

  assign ahb_hready = other_slave_wait ? 1'b0 : ahb_hreadyout;

  llrf dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_rx(clk_rx), .rst_rx_n(rst_rx_n), .rx_iq(rx_iq), .rx_mark(rx_mark),
    .clk_tx(clk_tx), .tx_amp(tx_amp), .tx_phase(tx_phase), .tx_valid(tx_valid),
    .hclk(hclk), .hresetn(hresetn), .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready), .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .clk_tmg(clk_tmg), .rst_tmg_n(rst_tmg_n), .evt_pulse(evt_pulse),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // run control

  string  test_name = "workload";
  int     seed = 1;
  real    core_period = 12.0;
  int     errors = 0;
  bit     finished = 0;
  bit     keep_running = 0;
  int     program_start[4] = '{default: 0};
  longint unsigned rng = 64'h1234_5678_9abc_def1;

  function automatic int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0];
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic void fail(input string text);
    if (finished) return;
    errors++;
    $display("ERROR %.1f ns: %s", $realtime, text);
    if (errors >= 8 && !finished) begin
      finished = 1;
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0 && hyps.size() == 0) fail("no hypothesis left at the end");
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // clocks: clk_core edges on whole ns, hclk on .5, clk_tmg on .25, clk_rx off all of them

  event hclk_strobe;
  event core_strobe;

  initial begin
    #3;
    forever begin
      clk_core = 1;
      #(core_period / 2 - 1.1);
      -> core_strobe;
      #1.1;
      clk_core = 0;
      #(core_period / 2);
    end
  end

  // a stretched low phase moves every later hclk edge against clk_core
  realtime hclk_stretch = 0;

  initial begin
    #0.5;
    forever begin
      #9.7;
      if (hclk_stretch > 0) begin
        #(hclk_stretch);
        hclk_stretch = 0;
      end
      -> hclk_strobe;
      #0.3;
      hclk = 1;
      #10;
      hclk = 0;
    end
  end

  initial begin
    #4.25;
    forever begin
      clk_tmg = 1;
      #8;
      clk_tmg = 0;
      #8;
    end
  end

  // receive clock, data and the write side of the FIFOs

  int  rx_period_ps = 15625;
  int  rx_target_ps = 15625;
  int  rx_step_ps = 0;
  logic [79:0] drive_i = '0, drive_q = '0;
  logic [4:0]  drive_mark_r = '0, drive_mark_f = '0;

  // write side as seen from the pins, in eight readings of the resets: bit 0 set, the first capture on
  // the second clk_rx edge after rst_rx_n rises instead of the third; bit 1 set, the first write on the
  // third edge after rst_core_n rises instead of the second; bit 2 set, the first rising edge after
  // rst_rx_n falls still writes the sample captured before it. The shift mode takes each release one
  // edge earlier, since its synchronizers are bypassed and only the start edge is left open.
  bit          rxr_q1 = 0, rxr_q2 = 0, rxc_q1 = 0, rxc_q2 = 0;
  bit          rx_grace = 0;
  localparam int READINGS = 8;
  bit          rx_have[READINGS] = '{default: 0};
  bit          rx_first[READINGS] = '{default: 1};
  logic [79:0] cap_i[READINGS] = '{default: '0};
  logic [79:0] cap_q[READINGS] = '{default: '0};
  logic [4:0]  cap_mark_r[READINGS] = '{default: '0};
  logic [4:0]  cap_mark_f[READINGS] = '{default: '0};
  int          rx_rises_since_release = 0;
  logic [2:0]  variant_fork = '0;

  typedef struct {
    realtime     written;
    int          count;
    sample_t     word;
    bit          measured;
    logic [READINGS-1:0] present;
  } pending_word_t;
  pending_word_t fifo_words[$];

  longint offered = 0, taken = 0;
  bit     measuring = 0;
  realtime mark_written_at = 0;
  event    mark_written;

  function automatic int edge_guard(input int delay_ps);
    longint now_ps, next_ps;
    now_ps = longint'($realtime * 1000.0 + 0.5);
    next_ps = now_ps + delay_ps;
    if (next_ps % 250 < 25 || next_ps % 250 > 225) return delay_ps + 50;
    return delay_ps;
  endfunction

  initial begin
    int high_ps, low_ps;
    make_sample();
    rx_iq = drive_i;
    rx_mark = drive_mark_r;
    #1.03;
    forever begin
      clk_rx = 1;
      rx_rise();
      #1;
      rx_iq = drive_q;
      rx_mark = drive_mark_f;
      if (rx_step_ps != 0 && rx_period_ps != rx_target_ps) begin
        if (rx_period_ps > rx_target_ps) rx_period_ps = (rx_period_ps - rx_step_ps < rx_target_ps) ? rx_target_ps : rx_period_ps - rx_step_ps;
        else rx_period_ps = (rx_period_ps + rx_step_ps > rx_target_ps) ? rx_target_ps : rx_period_ps + rx_step_ps;
      end
      high_ps = edge_guard(rx_period_ps / 2 - 1000);
      #(high_ps / 1000.0);
      clk_rx = 0;
      rx_fall();
      #1;
      make_sample();
      rx_iq = drive_i;
      rx_mark = drive_mark_r;
      low_ps = edge_guard(rx_period_ps - rx_period_ps / 2 - 1000);
      #(low_ps / 1000.0);
    end
  end

  function automatic void rx_rise();
    pending_word_t entry;
    bit written[READINGS];
    sample_t word[READINGS];
    logic [READINGS-1:0] done;
    for (int v = 0; v < READINGS; v++) begin
      written[v] = cap_en(v) && rx_have[v] && write_en(v);
      if (written[v]) begin
        word[v].valid = 1;
        word[v].i = cap_i[v];
        word[v].q = cap_q[v];
        word[v].mark = cap_mark_r[v] | cap_mark_f[v];
        word[v].restart = rx_first[v];
        rx_first[v] = 0;
      end
    end
    // readings that write the same word share one entry
    done = '0;
    for (int v = 0; v < READINGS; v++) begin
      if (!written[v] || done[v]) continue;
      entry.written = $realtime;
      entry.count = 0;
      entry.word = word[v];
      entry.measured = measuring;
      entry.present = '0;
      for (int u = v; u < READINGS; u++) begin
        if (written[u] && !done[u] && word[u] == word[v]) begin
          entry.present[u] = 1;
          done[u] = 1;
        end
      end
      fifo_words.push_back(entry);
    end
    if (written[0] && measuring) offered++;
    if (written[0] && word[0].mark[0]) begin
      mark_written_at = $realtime;
      -> mark_written;
    end
    rx_grace = 0;
    for (int v = 0; v < READINGS; v++) begin
      if (!cap_en(v)) rx_first[v] = 1;
      rx_have[v] = cap_en(v);
      cap_i[v] = cap_en(v) ? rx_iq : '0;
      cap_mark_r[v] = cap_en(v) ? rx_mark : '0;
    end
    rxr_q2 = rxr_q1;
    rxr_q1 = rst_rx_n;
    rxc_q2 = rxc_q1;
    rxc_q1 = rst_core_n;
    rx_rises_since_release++;
  endfunction

  function automatic void rx_fall();
    for (int v = 0; v < READINGS; v++) begin
      cap_q[v] = cap_en(v) ? rx_iq : '0;
      cap_mark_f[v] = cap_en(v) ? rx_mark : '0;
    end
  endfunction

  function automatic bit cap_en(input int v);
    if (rx_grace && v[2]) return 1;
    if (test_mode) return v[0] ? rst_rx_n : rxr_q1;
    return v[0] ? rxr_q1 : rxr_q2;
  endfunction

  function automatic bit write_en(input int v);
    if (test_mode) return v[1] ? rxc_q1 : rst_core_n;
    return v[1] ? rxc_q2 : rxc_q1;
  endfunction

  always @(negedge rst_rx_n) begin
    rxr_q1 = 0;
    rxr_q2 = 0;
    rx_grace = 1;
    variant_fork = variant_fork | 3'b100;
    for (int v = 0; v < READINGS; v++) begin
      if (v[2]) continue;
      rx_have[v] = 0;
      cap_i[v] = '0;
      cap_q[v] = '0;
      cap_mark_r[v] = '0;
      cap_mark_f[v] = '0;
    end
  end

  always @(posedge rst_rx_n) variant_fork = variant_fork | 3'b001;
  always @(rst_rx_n or rst_core_n or rst_tmg_n or hresetn)
    if (trace) $display("trace %.1f: cycle %0d resets core %b rx %b tmg %b bus %b", $realtime, cyc, rst_core_n, rst_rx_n, rst_tmg_n, hresetn);
  always @(posedge rst_core_n) variant_fork = variant_fork | 3'b010;

  always @(posedge rst_rx_n) rx_rises_since_release = 0;

  // sample source

  int  turn_length = 160;
  int  turn_position = 0;
  int  turn_count = 0;
  bit  beam_on = 1;
  int  slot_count = 0;
  int  window_first[256] = '{default: 0};
  int  window_last[256] = '{default: 0};
  int  slot_amplitude[256] = '{default: 0};
  real cavity_angle[4] = '{default: 0.0};
  real cavity_step[4] = '{default: 0.01};
  int  cavity_amplitude[4] = '{default: 1000};
  bit  mark_after_release = 0;
  int  beam_noise = 60;

  realtime turn_start_time = 0;
  event    turn_started;
  bit      playback_from_release = 0;

  // scenario file playback
  bit  playback = 0;
  int  playback_index = 0;
  logic [31:0] bunch_words[0:8191];

  function automatic logic [15:0] to_16(input real value);
    int rounded;
    rounded = $rtoi(value + ((value >= 0) ? 0.5 : -0.5));
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return 16'(rounded);
  endfunction


  // cavity markers: one sample in sixteen at random, or a sweep in which each lane's gap steps
  // through 5 to 8 samples, so that its markers meet the 2nd, 3rd, 4th and 1st sample of a sum.
  // The random ones pause for 2.5 us after a core release, so that a sum that starts on the wrong
  // sample after it is not realigned before the cavity results are read.
  bit cavity_mark_sweep = 0;
  bit cavity_mark_release = 0;
  int cavity_mark_countdown[4] = '{default: 0};
  int cavity_mark_gaps[4] = '{default: 0};

  function automatic void drive_cavity_marks();
    bit marked;
    for (int lane = 1; lane < 5; lane++) begin
      if (cavity_mark_sweep) begin
        marked = cavity_mark_countdown[lane-1] == 0;
        if (marked) begin
          cavity_mark_countdown[lane-1] = 4 + cavity_mark_gaps[lane-1] % 4;
          cavity_mark_gaps[lane-1]++;
        end else cavity_mark_countdown[lane-1]--;
      end else marked = $realtime - core_rise_time > 2500.0 && rand32() % 16 == 0;
      // the first sample after a receive release, on either reading of its capture edge
      if (cavity_mark_release && rx_rises_since_release >= 1 && rx_rises_since_release <= 2) marked = 1;
      if (cavity_mark_release && rx_rises_since_release == 2 && lane == 4) cavity_mark_release = 0;
      if (marked) begin
        case (rand32() % 3)
          0: drive_mark_r[lane] = 1;
          1: drive_mark_f[lane] = 1;
          default: begin drive_mark_r[lane] = 1; drive_mark_f[lane] = 1; end
        endcase
      end
    end
  endfunction

  function automatic void make_sample();
    logic mark;
    logic [15:0] beam_i, beam_q;
    real angle;
    int  slot;
    drive_mark_r = '0;
    drive_mark_f = '0;
    drive_cavity_marks();
    if (playback) begin
      int base, s_count, m_count;
      s_count = bunch_words[1];
      m_count = bunch_words[2];
      base = 13 + 3 * s_count;
      drive_mark_r = 0;
      drive_mark_f = 0;
      if (playback_from_release && rx_rises_since_release == 2) begin
        playback_index = 0;
        playback_from_release = 0;
      end
      if (playback_index < m_count) begin
        beam_i = bunch_words[base + 2 * playback_index][15:0];
        beam_q = bunch_words[base + 2 * playback_index][31:16];
        mark = bunch_words[base + 2 * playback_index + 1][0];
        playback_index++;
      end else begin
        beam_i = 0;
        beam_q = 0;
        mark = 0;
      end
      for (int lane = 1; lane < 5; lane++) begin
        drive_i[16*lane+:16] = bunch_words[11][15:0];
        drive_q[16*lane+:16] = bunch_words[11][31:16];
      end
    end else begin
      if (mark_after_release && rx_rises_since_release == 2) begin
        turn_position = 0;
        mark_after_release = 0;
      end
      mark = beam_on && turn_position == 0;
      if (mark) begin
        turn_start_time = $realtime;
        -> turn_started;
      end
      slot = -1;
      for (int b = 0; b < slot_count; b++)
        if (turn_position >= window_first[b] && turn_position <= window_last[b]) slot = b;
      if (slot >= 0) begin
        angle = 6.2831853 * real'((turn_count * 7 + slot * 13) % 64) / 64.0 + real'(rand_range(-20, 20)) / 1000.0;
        beam_i = to_16(real'(slot_amplitude[slot]) * $cos(angle)) + 16'(rand_range(-beam_noise, beam_noise));
        beam_q = to_16(real'(slot_amplitude[slot]) * $sin(angle)) + 16'(rand_range(-beam_noise, beam_noise));
      end else begin
        beam_i = 16'(rand_range(-beam_noise, beam_noise));
        beam_q = 16'(rand_range(-beam_noise, beam_noise));
      end
      for (int lane = 1; lane < 5; lane++) begin
        cavity_angle[lane-1] += cavity_step[lane-1];
        if (cavity_angle[lane-1] > 6.2831853) cavity_angle[lane-1] -= 6.2831853;
        drive_i[16*lane+:16] = to_16(real'(cavity_amplitude[lane-1]) * $cos(cavity_angle[lane-1])) + 16'(rand_range(-30, 30));
        drive_q[16*lane+:16] = to_16(real'(cavity_amplitude[lane-1]) * $sin(cavity_angle[lane-1])) + 16'(rand_range(-30, 30));
      end
      turn_position++;
      if (turn_position >= turn_length) begin
        turn_position = 0;
        turn_count++;
      end
    end
    drive_i[15:0] = beam_i;
    drive_q[15:0] = beam_q;
    if (mark) begin
      case (rand32() % 3)
        0: drive_mark_r[0] = 1;
        1: drive_mark_f[0] = 1;
        default: begin drive_mark_r[0] = 1; drive_mark_f[0] = 1; end
      endcase
    end
  endfunction

  // events and their sampling side

  bit     tmg_q1 = 0, tmg_q2 = 0, tmgc_q1 = 0, tmgc_q2 = 0;
  longint tmg_cycle = 0;
  longint last_fire[8];

  typedef struct {
    realtime at;
    int      count;
    int      line;
  } pending_event_t;
  pending_event_t event_queue[$];

  always @(posedge clk_tmg) begin
    pending_event_t entry;
    tmg_cycle++;
    if (test_mode ? (rst_tmg_n && rst_core_n) : (tmg_q2 && tmgc_q2)) begin
      for (int line = 0; line < 8; line++) begin
        if (evt_pulse[line]) begin
          entry.at = $realtime;
          entry.count = 0;
          entry.line = line;
          event_queue.push_back(entry);
        end
      end
    end
    tmg_q2 = tmg_q1;
    tmg_q1 = rst_tmg_n;
    tmgc_q2 = tmgc_q1;
    tmgc_q1 = rst_core_n;
  end

  always @(negedge rst_tmg_n) begin
    tmg_q1 = 0;
    tmg_q2 = 0;
  end

  realtime core_fall_time = -1000.0, core_rise_time = -1000.0;

  always @(negedge rst_core_n) begin
    tmgc_q1 = 0;
    tmgc_q2 = 0;
    rxc_q1 = 0;
    rxc_q2 = 0;
    core_fall_time = $realtime;
  end

  always @(posedge rst_core_n) core_rise_time = $realtime;

  // hclk edges, to place an address phase against the last release of rst_core_n
  longint  hclk_edges = 0, core_rise_edges = 0;
  realtime hclk_time[0:255];

  always @(posedge hclk) begin
    hclk_edges++;
    hclk_time[hclk_edges % 256] = $realtime;
  end
  always @(posedge rst_core_n) core_rise_edges = hclk_edges;

  initial for (int line = 0; line < 8; line++) last_fire[line] = -100;

  // one driver owns the event pins, so pulses on a line stay at least twelve cycles apart
  logic [7:0] event_request = '0;
  bit         event_traffic = 0;
  int         event_period[4] = '{23, 31, 37, 41};

  initial begin
    longint next_fire[4];
    for (int k = 0; k < 4; k++) next_fire[k] = 50 + 7 * k;
    forever begin
      @(posedge clk_tmg);
      #1;
      evt_pulse = '0;
      if (event_traffic) begin
        for (int k = 0; k < 4; k++) begin
          if (tmg_cycle >= next_fire[k]) begin
            next_fire[k] = tmg_cycle + event_period[k] + rand_range(0, 6);
            event_request[k] = 1;
          end
        end
      end
      for (int line = 0; line < 8; line++) begin
        if (event_request[line] && tmg_cycle + 1 - last_fire[line] >= 12) begin
          evt_pulse[line] = 1;
          event_request[line] = 0;
          last_fire[line] = tmg_cycle + 1;
        end
      end
    end
  end

  task automatic fire_events(input logic [7:0] lines);
    event_request = event_request | lines;
    while ((event_request & lines) != 0) @(posedge clk_tmg);
  endtask

  // core side: reset synchronizer, crossings and the model

  // The bench cannot know in which core cycle a bus request is performed, nor which edge ends a
  // receive-side reset, so it keeps one model per history that the spec allows. The pins and the read
  // data drop the histories they contradict, and a check fails when none is left.
  core_model hyps[$];
  longint    cyc = 0;
  realtime   edge_time[0:4095];
  bit        rs1 = 0, rs2 = 0;
  bit        in_reset = 1, prev_in_reset = 1;
  int        reset_cycles = 0;
  bit        checking = 0;
  longint    last_reset_cycle = 0;
  sample_t   sr_now[READINGS] = '{default: '0}, sr_prev[READINGS] = '{default: '0};
  bit        streams_differ = 0;
  longint    variant_hold = 0;
  logic [2:0] check_bits = '0;
  int        reading_clear[3] = '{default: 0};
  int        reading_set[3] = '{default: 0};
  int        reading_open[3] = '{default: 0};
  logic [7:0] pulse_now = '0, pulse_prev = '0;
  int        max_hyps = 0;
  longint    pulses_seen = 0;
  longint    line0_cycle = -1000;
  bit        line1_offsets[int];
  int        mark_pairs = 0;
  // cavity markers met in a sum of four, by lane and position (0 for the restart sample)
  int        cavity_mark_hits[4][5] = '{default: '{default: 0}};
  int        reference_bunches[4] = '{default: 0};
  bit        log_row_reads = 0;
  row_read_t row_read_log[$];

  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    longint      pmin;
    longint      pmax;
    bit          closed;
    bit          may_drop;
    realtime     taken_at;
    longint      take_edge;
    longint      take_cycle;
    realtime     launch_at;
    int          slack;
    bit          timed;
    bit          exact;
    // a write that a test knows to be performed (1) or not (0) though hresetn cuts it off, else -1
    int          outcome;
    int          id;
  } xfer_t;
  xfer_t xfers[$];
  int    next_launch = 0;
  // a request cut off by hresetn may hold back the launch of later ones until this cycle
  longint cut_until = -1;

  // a change this close before the edge that samples it may be taken one edge late
  localparam real SETUP_WINDOW = 1.0;

  typedef struct {
    longint cycle;
    longint last;
    int     slot;
    longint due;
  } slot_cycle_t;
  slot_cycle_t integrator_writes[$];
  slot_cycle_t bunch_cycles[$];

  // the design's CAV_ENGINES is not visible to the bench, so every setting starts as a hypothesis
  initial begin
    core_model first_model;
    for (int engines = 1; engines <= 4; engines *= 2) begin
      first_model = new(engines);
      hyps.push_back(first_model);
    end
  end

  always @(posedge clk_core) core_cycle();

  function automatic void core_cycle();

    cyc++;
    edge_time[cyc % 4096] = $realtime;
    rs2 = test_mode ? rst_core_n : rs1;
    rs1 = rst_core_n;
    prev_in_reset = in_reset;
    in_reset = !rs2;
    if (in_reset) begin
      reset_cycles++;
      last_reset_cycle = cyc;
      if (reset_cycles >= 3) checking = 1;
    end else reset_cycles = 0;

    // crossings
    for (int v = 0; v < READINGS; v++) sr_now[v] = '0;
    pulse_now = '0;
    // a synchronizer stage moves on when its reset was off just before this edge
    if (test_mode ? rst_core_n : !prev_in_reset) begin
      foreach (fifo_words[k]) if (fifo_words[k].written < $realtime) fifo_words[k].count++;
      foreach (event_queue[k]) if (event_queue[k].at < $realtime) event_queue[k].count++;
    end
    // one word a cycle: a word seen together with an earlier one waits a cycle
    for (int v = 0; v < READINGS; v++) begin
      bit loaded;
      int late;
      loaded = 0;
      late = 0;
      foreach (fifo_words[k]) begin
        if (!fifo_words[k].present[v]) continue;
        if (!loaded && fifo_words[k].count >= 3 && !in_reset) begin
          sr_now[v] = fifo_words[k].word;
          if (v == 0 && fifo_words[k].measured) taken++;
          fifo_words[k].present[v] = 0;
          loaded = 1;
        end else if (fifo_words[k].count >= 4) late++;
      end
      if (late > 1) fail("FIFO words pile up: the bench clocks are out of range");
    end
    while (fifo_words.size() > 0 && fifo_words[0].present == 0) void'(fifo_words.pop_front());
    for (int k = fifo_words.size() - 1; k >= 0; k--) if (fifo_words[k].present == 0) fifo_words.delete(k);
    // the readings of a release stay apart until their first words are in
    streams_differ = cyc < variant_hold;
    foreach (fifo_words[k]) if (fifo_words[k].present != '1) streams_differ = 1;
    for (int k = event_queue.size() - 1; k >= 0; k--) begin
      if (event_queue[k].count >= 3) begin
        if (!in_reset) pulse_now[event_queue[k].line] = 1;
        event_queue.delete(k);
      end
    end
    if (in_reset) begin
      fifo_words.delete();
      event_queue.delete();
    end
    if (pulse_now != 0) pulses_seen++;
    if (pulse_now[0]) line0_cycle = cyc;
    if (pulse_now[1] && cyc - line0_cycle <= 40) line1_offsets[int'(cyc - line0_cycle)] = 1;
    if (sr_prev[0].valid && sr_prev[0].mark[0] && sr_now[0].valid) mark_pairs++;

    if (!in_reset && hyps.size() > 0 && hyps[0].span() == 4) begin
      sample_t word;
      word = sr_prev[hyps[0].variant];
      for (int k = 0; k < 4; k++)
        if (word.valid && word.mark[k+1]) cavity_mark_hits[k][word.restart ? 0 : int'(hyps[0].cav.count[k]) + 1]++;
    end

    // model step
    foreach (hyps[k]) begin
      if (in_reset) begin
        if (!prev_in_reset) hyps[k].enter_reset(cyc);
        else hyps[k].hold_reset(cyc);
      end else hyps[k].eval(sr_prev[hyps[k].variant], pulse_prev);
      if (hyps[k].problem != "") begin
        fail({"stimulus: ", hyps[k].problem});
        hyps[k].problem = "";
      end
    end
    if (variant_fork != 0) begin
      int count;
      count = hyps.size();
      for (int k = 0; k < count; k++) begin
        for (int v = 0; v < READINGS; v++) begin
          core_model other;
          if (v == hyps[k].variant || ((v ^ hyps[k].variant) & ~int'(variant_fork)) != 0) continue;
          other = hyps[k].copy();
          other.variant = v;
          hyps.push_back(other);
        end
      end
      check_bits = check_bits | variant_fork;
      variant_fork = 0;
      variant_hold = cyc + 40;
      streams_differ = 1;
    end
    merge_hypotheses();
    // port 1 reads of the slot tables, by cycle 1 of their sample
    if (log_row_reads && !in_reset && hyps.size() > 0) begin
      core_model h;
      h = hyps[0];
      foreach (h.row_reads[k]) if (h.row_reads[k].cycle == h.cycle - 1) row_read_log.push_back(h.row_reads[k]);
    end
    // which readings of the last resets are left, before their streams merge
    if (streams_differ && cyc == variant_hold - 1) begin
      for (int b = 0; b < 3; b++) begin
        int ones;
        if (!check_bits[b]) continue;
        ones = 0;
        foreach (hyps[k]) ones += hyps[k].variant[b];
        if (ones == 0) reading_clear[b]++;
        else if (ones == hyps.size()) reading_set[b]++;
        else reading_open[b]++;
      end
      check_bits = '0;
    end
    note_launches();
    fork_hypotheses();
    if (hyps.size() > max_hyps) max_hyps = hyps.size();
    sr_prev = sr_now;
    pulse_prev = pulse_now;
  endfunction

  function automatic void merge_hypotheses();
    core_model kept[$];
    bit duplicate;
    if (hyps.size() < 2) return;
    foreach (hyps[k]) begin
      duplicate = 0;
      foreach (kept[j]) begin
        if (!duplicate && (!streams_differ || kept[j].variant == hyps[k].variant) && kept[j].same(hyps[k])) begin
          kept[j].absorb(hyps[k]);
          duplicate = 1;
        end
      end
      if (!duplicate) kept.push_back(hyps[k]);
    end
    hyps = kept;
  endfunction

  // C1 is the first core edge after H1, and the access is due in core cycle 3 from it
  function automatic void note_launches();
    while (next_launch < xfers.size() && xfers[next_launch].take_edge < hclk_edges) begin
      xfers[next_launch].launch_at = hclk_time[(xfers[next_launch].take_edge + 1) % 256];
      xfers[next_launch].pmin = cyc + 2;
      xfers[next_launch].slack = ($realtime - xfers[next_launch].launch_at < SETUP_WINDOW) ? 1 : 0;
      next_launch++;
    end
  endfunction

  function automatic void fork_hypotheses();
    core_model extra[$];
    core_model kept[$];
    core_model copy_model;
    access_t access;
    int x, state;
    foreach (hyps[k]) begin
      x = hyps[k].next_xfer;
      // a request cut off by hresetn was either never passed to the core, or is performed within its window
      while (x < xfers.size() && (xfers[x].outcome == 0 || (xfers[x].closed && xfers[x].may_drop && !xfers[x].write))) begin
        x++;
        hyps[k].move_to(x);
      end
      if (x < xfers.size() && xfers[x].closed && xfers[x].may_drop) begin
        if (hyps[k].committed != x) begin
          if (xfers[x].outcome != 1) begin
            copy_model = hyps[k].copy();
            copy_model.move_to(x + 1);
            extra.push_back(copy_model);
          end
          hyps[k].committed = x;
        end
        if (cyc > xfers[x].pmax) continue;
      end
      kept.push_back(hyps[k]);
      if (x >= xfers.size() || in_reset || cyc < xfers[x].pmin) continue;
      if (xfers[x].closed && cyc > xfers[x].pmax) continue;
      state = hyps[k].port_state(xfers[x].addr, xfers[x].write);
      if (state == 0) begin
        hyps[k].busy++;
        continue;
      end
      access.cycle = cyc;
      access.skips = 8'(hyps[k].skips);
      access.busy = 8'(hyps[k].busy);
      access.fetch_state = 0;
      if (xfers[x].write) begin
        if (xfers[x].addr >= 16'h0040 && xfers[x].addr < 16'h0050)
          access.fetch_state = hyps[k].fetch_state(xfers[x].addr[3:2]);
        access.value = xfers[x].data;
        copy_model = hyps[k].copy();
        copy_model.op_valid = 1;
        copy_model.op_addr = xfers[x].addr;
        copy_model.op_data = xfers[x].data;
        copy_model.move_to(x + 1);
        copy_model.last_perform = cyc;
        copy_model.performed.delete();
        copy_model.performed.push_back(access);
        extra.push_back(copy_model);
      end else if (hyps[k].reads.size() < 4000) begin
        access.value = hyps[k].read(xfers[x].addr, pulse_now);
        hyps[k].reads.push_back(access);
      end
      // a cycle that may be a hold counts as a wait, not as a cycle let pass
      if (state == 1) hyps[k].skips++;
      else hyps[k].busy++;
    end
    if (kept.size() == 0 && extra.size() == 0) begin
      fail("no hypothesis performs a request cut off by hresetn in its window");
      return;
    end
    hyps = kept;
    foreach (extra[k]) hyps.push_back(extra[k]);
    if (hyps.size() > 192) begin
      fail($sformatf("%0d hypotheses: the stimulus leaves too much open", hyps.size()));
      while (hyps.size() > 96) void'(hyps.pop_back());
    end
  endfunction

  function automatic longint cycle_before(input realtime limit);
    longint k;
    k = cyc;
    while (k > 0 && cyc - k < 4000 && edge_time[k % 4096] >= limit) k--;
    return k;
  endfunction

  // pins

  function automatic bit pins_match(input core_model h, input bit zero_only);
    for (int g = 0; g < 4; g++) begin
      if (zero_only) begin
        if (tx_amp[16*g+:16] !== 16'd0 || tx_phase[16*g+:16] !== 16'd0 || tx_valid[g] !== 1'b0) return 0;
      end else begin
        if (tx_amp[16*g+:16] !== h.r.tx_amp[g] || tx_phase[16*g+:16] !== h.r.tx_phase[g]
            || tx_valid[g] !== h.r.tx_valid[g]) return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit pins_match_alt(input core_model h);
    for (int g = 0; g < 4; g++)
      if (tx_amp[16*g+:16] !== h.alt_amp[g] || tx_phase[16*g+:16] !== h.alt_phase[g]
          || tx_valid[g] !== h.alt_tx_valid[g]) return 0;
    return 1;
  endfunction

  longint running_cycles = 0, valid_cycles = 0;
  bit     counting_rate = 0;

  always @(core_strobe) check_pins();

  always @(negedge clk_core) begin
    #1;
    if (clk_tx !== 1'b1) fail("clk_tx is not clk_core inverted");
  end

  function automatic void check_pins();
    core_model kept[$];
    bit ok;
    for (int g = 0; g < 4; g++) amp_history[g][cyc % 256] = tx_amp[16*g+:16];
    if (clk_tx !== 1'b0) fail("clk_tx is not clk_core inverted");
    if (!checking || finished) return;
    foreach (hyps[k]) begin
      if (in_reset) ok = pins_match(hyps[k], 1) || (hyps[k].alt_valid && pins_match_alt(hyps[k]));
      else ok = pins_match(hyps[k], 0);
      if (ok) kept.push_back(hyps[k]);
    end
    if (kept.size() == 0) begin
      report_pins(hyps[0]);
      return;
    end
    hyps = kept;
    if (counting_rate && !in_reset) begin
      for (int g = 0; g < 4; g++) begin
        if (hyps[0].r.tx_valid[g]) begin
          running_cycles++;
          if (tx_valid[g]) valid_cycles++;
        end
      end
    end
    track_latency();
  endfunction

  // the case a test is in, for the pin reports
  string pins_note = "";

  function automatic void report_pins(input core_model h);
    string state;
    state = {in_reset ? ", core in reset" : "", pins_note};
    if (errors == 0) begin
      foreach (recent_notes[k])
        $display("  bunch t1 %0d slot %0d empty %0d phase %h offset %h reference %h error %h term %h (was %h)",
                 recent_notes[k].t1, recent_notes[k].slot, recent_notes[k].empty, recent_notes[k].phase,
                 recent_notes[k].offset, recent_notes[k].reference, recent_notes[k].error,
                 recent_notes[k].term, recent_notes[k].term_before);
      $display("  pins show term %h", tx_phase[15:0] - h.r.tx_prog[0] - h.r.tx_hc[0]);
    end
    for (int g = 0; g < 4; g++) begin
      logic [15:0] amp_expected, phase_expected;
      logic valid_expected;
      amp_expected = in_reset ? 16'd0 : h.r.tx_amp[g];
      phase_expected = in_reset ? 16'd0 : h.r.tx_phase[g];
      valid_expected = in_reset ? 1'b0 : h.r.tx_valid[g];
      if (tx_amp[16*g+:16] !== amp_expected || tx_phase[16*g+:16] !== phase_expected || tx_valid[g] !== valid_expected)
        fail($sformatf("cycle %0d group %0d: tx_valid %b tx_amp %h tx_phase %h, expected %b %h %h (%0d hypotheses%s)",
                       cyc, g, tx_valid[g], tx_amp[16*g+:16], tx_phase[16*g+:16], valid_expected, amp_expected,
                       phase_expected, hyps.size(), state));
    end
  endfunction

  // latency of a bunch, read back from the pins

  typedef struct {
    longint t1;
    logic [15:0] term;
  } watch_t;
  watch_t latency_watch[$];
  longint note_t1[$];
  bunch_note_t recent_notes[$];
  int     worst_latency = 0;
  int     latency_samples = 0;

  function automatic void track_latency();
    core_model h;
    logic [15:0] seen_term;
    h = hyps[0];
    foreach (h.notes[k]) begin
      note_t1.push_back(longint'(h.notes[k].t1));
      bunch_cycles.push_back('{cycle: longint'(h.notes[k].t1), last: 0, slot: int'(h.notes[k].slot), due: 0});
      recent_notes.push_back(h.notes[k]);
      if (recent_notes.size() > 4) void'(recent_notes.pop_front());
    end
    foreach (h.notes[k]) if (cavity_mark_sweep && !h.notes[k].empty) reference_bunches[h.r.ref_group]++;
    foreach (h.notes[k]) begin
      if (!h.notes[k].empty && h.notes[k].term != h.notes[k].term_before)
        latency_watch.push_back('{t1: longint'(h.notes[k].t1), term: h.notes[k].term});
    end
    foreach (hyps[k]) hyps[k].notes.delete();
    if (in_reset) begin
      latency_watch.delete();
      return;
    end
    // term as shown by the pins, with the program and h*c of the model taken out
    seen_term = tx_phase[15:0] - h.r.tx_prog[0] - h.r.tx_hc[0];
    for (int k = latency_watch.size() - 1; k >= 0; k--) begin
      if (seen_term == latency_watch[k].term) begin
        int latency;
        latency = int'(cyc - latency_watch[k].t1) + 1;
        if (latency > worst_latency) worst_latency = latency;
        latency_samples++;
        latency_watch.delete(k);
      end else if (cyc - latency_watch[k].t1 > 40) latency_watch.delete(k);
    end
  endfunction

  // pins change only just after a clk_core rising edge

  always @(tx_amp or tx_phase or tx_valid) begin
    real phase;
    if (checking && !finished) begin
      phase = ($realtime - 3.0) / core_period;
      if (phase - $floor(phase) > 1.0e-6 && phase - $floor(phase) < 1.0 - 1.0e-6)
        fail($sformatf("transmit pins changed %.3f ns after a clk_core rising edge", (phase - $floor(phase)) * core_period));
    end
  end

  // AHB master and monitor

  typedef struct {
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [15:0] addr;
    logic [2:0]  size;
    logic [31:0] data;
    int          id;
  } request_t;

  request_t bus_queue[$];
  int       next_id = 0;
  bit       bus_done[int];
  bit       bus_error[int];
  bit       bus_aborted[int];
  logic [31:0] bus_rdata[int];
  int       bus_xfer[int];

  request_t addr_phase, data_phase;
  bit       hresetn_release = 0;
  bit       addr_valid = 0, data_valid = 0;
  bit       data_decode_error = 0, data_error_seen = 0;
  int       data_cycles = 0;
  int       other_wait_cycles = 0;
  int       bus_transfers = 0, bus_errors = 0, bus_timed = 0;

  function automatic bit mapped(input logic [15:0] addr);
    return addr < 16'h0060 || (addr >= 16'h0400 && addr < 16'h3000);
  endfunction

  function automatic bit decode_ok(input request_t req);
    return req.size == 3'd2 && req.addr[1:0] == 2'b00 && mapped(req.addr);
  endfunction

  // the master drives these while hresetn is low, so that a late capture by the bridge shows
  logic [31:0] junk_state = 32'h2545_F491;
  bit          reset_haddr_set = 0;
  logic [15:0] reset_haddr = '0;
  bit          bus_reset_seen = 0;

  function automatic logic [31:0] junk();
    junk_state = junk_state * 32'd1664525 + 32'd1013904223;
    return junk_state;
  endfunction

  initial begin
    bit ready, resp;
    logic [31:0] rdata;
    forever begin
      @(hclk_strobe);
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      // an edge that samples hresetn low leaves the slave idle
      if (bus_reset_seen && (!ready || resp || rdata != 0))
        fail($sformatf("hresetn low: hreadyout %b hresp %b hrdata %h", ready, resp, rdata));
      bus_reset_seen = !hresetn;
      if (!hresetn) begin
        if (data_valid) abort_data_phase();
        if (addr_valid) begin
          bus_done[addr_phase.id] = 1;
          bus_aborted[addr_phase.id] = 1;
          bus_error[addr_phase.id] = 0;
          bus_rdata[addr_phase.id] = 0;
        end
        addr_valid = 0;
      end else begin
        monitor_cycle(ready, resp, rdata);
        if (!other_slave_wait && ready) begin
          if (addr_valid && addr_phase.sel && addr_phase.trans[1]) begin
            data_phase = addr_phase;
            data_valid = 1;
            data_cycles = 0;
            data_error_seen = 0;
            data_decode_error = !decode_ok(addr_phase);
            take_transfer(addr_phase);
          end else if (addr_valid) begin
            bus_done[addr_phase.id] = 1;
            bus_error[addr_phase.id] = 0;
            bus_rdata[addr_phase.id] = 0;
          end
          addr_valid = 0;
        end
      end
      @(posedge hclk);
      #1;
      other_slave_wait = 0;
      if (other_wait_cycles > 0 && !data_valid) begin
        other_slave_wait = 1;
        other_wait_cycles--;
      end
      if (!hresetn && hresetn_release) begin
        hresetn = 1;
        hresetn_release = 0;
      end
      if (!hresetn) begin
        // write data stay valid up to the edge that ends the first data-phase cycle
        ahb_hwdata = (data_valid && data_phase.write) ? data_phase.data : junk();
        ahb_hsel = 0;
        ahb_htrans = 0;
        ahb_haddr = reset_haddr_set ? reset_haddr : 16'(junk());
        continue;
      end
      if (data_valid && data_phase.write) ahb_hwdata = data_phase.data;
      else ahb_hwdata = rand32();
      if (!addr_valid && bus_queue.size() > 0) begin
        addr_phase = bus_queue.pop_front();
        addr_valid = 1;
      end
      if (addr_valid) begin
        ahb_hsel = addr_phase.sel;
        ahb_htrans = addr_phase.trans;
        ahb_haddr = addr_phase.addr;
        ahb_hwrite = addr_phase.write;
        ahb_hsize = addr_phase.size;
      end else begin
        ahb_hsel = rand32() % 4 == 0;
        ahb_htrans = 2'(rand32() % 2);
        ahb_haddr = 16'(rand32());
        ahb_hwrite = 1'(rand32());
        ahb_hsize = 3'(rand32());
      end
    end
  end

  function automatic void monitor_cycle(input bit ready, input bit resp, input logic [31:0] rdata);
    if (!data_valid) begin
      if (!ready || resp || rdata != 0)
        fail($sformatf("idle bus: hreadyout %b hresp %b hrdata %h", ready, resp, rdata));
      return;
    end
    data_cycles++;
    if (data_decode_error) begin
      if (data_cycles == 1 && (ready || !resp)) fail($sformatf("ERROR response to %h: first cycle hreadyout %b hresp %b", data_phase.addr, ready, resp));
      if (data_cycles == 2 && (!ready || !resp)) fail($sformatf("ERROR response to %h: second cycle hreadyout %b hresp %b", data_phase.addr, ready, resp));
      if (rdata != 0) fail("hrdata not 0 in an ERROR response");
      if (data_cycles == 2) begin
        bus_done[data_phase.id] = 1;
        bus_error[data_phase.id] = 1;
        bus_rdata[data_phase.id] = 0;
        bus_errors++;
        data_valid = 0;
      end
      return;
    end
    if (resp) begin
      if (rdata != 0) fail("hrdata not 0 in an ERROR response");
      if (!ready) begin
        if (data_error_seen) fail("ERROR response longer than two cycles");
        data_error_seen = 1;
      end else begin
        if (!data_error_seen) fail("ERROR response without its first cycle");
        complete_transfer(1, 0);
      end
    end else begin
      if (data_error_seen) fail("ERROR response cut after its first cycle");
      if (ready) begin
        if (!data_phase.write || rdata == 0) complete_transfer(0, rdata);
        else begin
          fail($sformatf("hrdata %h in the last cycle of a write", rdata));
          complete_transfer(0, 0);
        end
      end else if (rdata != 0) fail($sformatf("hrdata %h in a wait state", rdata));
      else if (data_cycles > 6000) begin
        fail($sformatf("transfer to %h not answered", data_phase.addr));
        data_valid = 0;
      end
    end
  endfunction

  function automatic void take_transfer(input request_t req);
    xfer_t x;
    bus_transfers++;
    bus_xfer[req.id] = -1;
    if (!decode_ok(req)) return;
    x.write = req.write;
    x.addr = req.addr;
    x.data = req.data;
    x.pmin = 64'h7fff_ffff_ffff;
    x.pmax = 64'h7fff_ffff_ffff;
    x.closed = 0;
    x.may_drop = 0;
    x.taken_at = $realtime + 0.3;
    x.take_edge = hclk_edges + 1;
    x.take_cycle = cyc;
    x.launch_at = 0;
    x.slack = 0;
    // no cycle timing is given with test_mode at 1
    x.timed = !test_mode;
    // launched at H1 unless a request cut off by hresetn or a core reset is still in the way
    x.exact = x.timed && rst_core_n && !in_reset && x.take_edge - core_rise_edges > 10 && cyc > cut_until;
    x.outcome = -1;
    x.id = req.id;
    bus_xfer[req.id] = xfers.size();
    xfers.push_back(x);
  endfunction

  // transfer timing, by bus id
  int     bus_length[int];
  int     bus_busy[int];
  int     bus_fetch_state[int];
  longint bus_performed[int];

  function automatic int ack_delay(input logic [15:0] addr, input bit write);
    if (addr < 16'h0400) return 1;
    return write ? 2 : 4;
  endfunction

  // rows of the transfer timing table, by port wait
  function automatic bit timing_row(input logic [15:0] addr, input bit write, input int busy,
                                    output int low, output int high);
    low = 0;
    high = 0;
    if (addr < 16'h0400) begin
      low = 7;
      high = 8;
      return busy == 0;
    end
    if (addr >= 16'h1000) begin
      low = write ? 8 : 9;
      high = write ? 11 : 12;
      return busy <= 4;
    end
    case (busy)
      0: begin
        low = write ? 8 : 9;
        high = write ? 9 : 10;
      end
      1: begin
        low = write ? 9 : 10;
        high = low;
      end
      2: begin
        low = 9;
        high = 10;
      end
      default: return 0;
    endcase
    return write || busy < 2;
  endfunction

  // core edges that may have given the acknowledge: hclk takes it at the fourth edge before the end of
  // the data phase, or at the fifth when it came within the setup window of that edge
  function automatic void ack_edges(input longint end_edge, output longint first, output longint last);
    realtime taken, earliest;
    taken = hclk_time[(end_edge - 4) % 256];
    earliest = hclk_time[(end_edge - 5) % 256] - SETUP_WINDOW;
    first = cyc + 1;
    last = -1;
    for (longint k = cyc; k > 0 && cyc - k < 4000 && edge_time[k % 4096] > earliest; k--) begin
      if (edge_time[k % 4096] < taken && k > last) last = k;
      first = k;
    end
  endfunction

  function automatic bit access_fits(input access_t access, input xfer_t x, input longint first, input longint last);
    if (access.cycle < first || access.cycle > last) return 0;
    return !x.exact || access.skips <= x.slack;
  endfunction

  function automatic void complete_transfer(input bit error, input logic [31:0] rdata);
    int x, delay, low, high;
    realtime now;
    bit may_error, fell_during, row_found, row_met;
    longint rise_edge, first_ok, last_ok;
    core_model kept[$], loose[$];
    access_t chosen;
    string candidates;
    now = $realtime + 0.3;
    data_valid = 0;
    bus_done[data_phase.id] = 1;
    bus_error[data_phase.id] = error;
    bus_rdata[data_phase.id] = rdata;
    if (error) bus_errors++;
    x = bus_xfer[data_phase.id];
    if (x < 0) return;
    xfers[x].pmax = cycle_before(now - 40.0);
    xfers[x].closed = 1;
    bus_length[data_phase.id] = data_cycles;
    // the bridge may still refuse an address phase up to the sixth hclk edge after rst_core_n rises
    fell_during = core_fall_time > xfers[x].taken_at - 0.5;
    rise_edge = xfers[x].take_edge - core_rise_edges;
    may_error = !rst_core_n || fell_during || rise_edge <= 6;
    if (error && !may_error) begin
      string kind;
      kind = xfers[x].write ? "write" : "read";
      fail($sformatf("ERROR response to a valid %s of %h taken at hclk edge %0d after rst_core_n rose (core out of reset since cycle %0d, taken in cycle %0d)",
                     kind, xfers[x].addr, rise_edge, last_reset_cycle + 1, xfers[x].take_cycle));
      foreach (hyps[k]) if (hyps[k].next_xfer <= x) hyps[k].move_to(x + 1);
      return;
    end
    if (test_mode) begin
      xfers[x].timed = 0;
      xfers[x].exact = 0;
    end
    first_ok = 0;
    last_ok = 64'h7fff_ffff_ffff;
    if (!error && xfers[x].timed) begin
      delay = ack_delay(xfers[x].addr, xfers[x].write);
      ack_edges(hclk_edges + 1, first_ok, last_ok);
      first_ok -= delay;
      last_ok -= delay;
    end
    chosen = '0;
    candidates = "";
    foreach (hyps[k]) begin
      core_model h;
      h = hyps[k];
      while (h.next_xfer < x && (xfers[h.next_xfer].outcome == 0 || (xfers[h.next_xfer].closed
             && xfers[h.next_xfer].may_drop && !xfers[h.next_xfer].write)))
        h.move_to(h.next_xfer + 1);
      if (!error) begin
        if (xfers[x].write) begin
          if (h.next_xfer > x && h.last_perform <= xfers[x].pmax) begin
            bit fits;
            fits = 0;
            foreach (h.performed[j]) begin
              if (candidates.len() < 200)
                candidates = {candidates, $sformatf(" %0d (%0d let pass)", h.performed[j].cycle, h.performed[j].skips)};
              if (!fits && access_fits(h.performed[j], xfers[x], first_ok, last_ok)) begin
                fits = 1;
                chosen = h.performed[j];
              end
            end
            loose.push_back(h);
            if (fits) kept.push_back(h);
          end
        end else if (h.next_xfer == x) begin
          bit hit, fits;
          hit = 0;
          fits = 0;
          foreach (h.reads[j]) begin
            if (h.reads[j].cycle <= xfers[x].pmax && h.reads[j].value == rdata) begin
              hit = 1;
              if (candidates.len() < 200)
                candidates = {candidates, $sformatf(" %0d (%0d let pass)", h.reads[j].cycle, h.reads[j].skips)};
              if (!fits && access_fits(h.reads[j], xfers[x], first_ok, last_ok)) begin
                fits = 1;
                chosen = h.reads[j];
              end
            end
          end
          if (hit) begin
            h.move_to(x + 1);
            loose.push_back(h);
            if (fits) kept.push_back(h);
          end
        end
      end else begin
        if (h.next_xfer == x) begin
          h.move_to(x + 1);
          kept.push_back(h);
        end else if (fell_during) kept.push_back(h);
      end
    end
    // the data phase places the access, and a launch at H1 leaves no free cycle unused before it
    if (!error && kept.size() == 0 && loose.size() > 0) begin
      fail($sformatf("%s of %h: data phase of %0d hclk cycles (launched %.1f ns, C1 in cycle %0d) means the access in cycles %0d to %0d, model performs it in cycle%s",
                     xfers[x].write ? "write" : "read", xfers[x].addr, data_cycles, xfers[x].launch_at,
                     xfers[x].pmin - 2, first_ok, last_ok, candidates));
      kept = loose;
    end
    if (!error && kept.size() > 0) begin
      bus_busy[data_phase.id] = chosen.busy;
      bus_fetch_state[data_phase.id] = chosen.fetch_state;
      bus_performed[data_phase.id] = chosen.cycle;
      if (xfers[x].exact) begin
        bus_timed++;
        row_found = timing_row(xfers[x].addr, xfers[x].write, chosen.busy, low, high);
        row_met = row_found && data_cycles >= low && data_cycles <= high;
        if (!row_met)
          fail($sformatf("%s of %h waited %0d cycles for its port: data phase of %0d hclk cycles, the interface description gives %0d to %0d",
                         xfers[x].write ? "write" : "read", xfers[x].addr, chosen.busy, data_cycles, low, high));
      end
    end
    if (trace) begin
      longint first_p, last_p;
      string kind, response;
      first_p = 64'h7fff_ffff_ffff;
      last_p = -1;
      foreach (kept[k]) begin
        if (kept[k].last_perform < first_p) first_p = kept[k].last_perform;
        if (kept[k].last_perform > last_p) last_p = kept[k].last_perform;
      end
      kind = xfers[x].write ? "write" : "read";
      response = error ? "ERROR" : "OKAY";
      $display("trace %.1f: %s %h data %h %s, %0d hclk cycles, C1 %0d, access in %0d to %0d, performed %0d to %0d, %0d hypotheses",
               $realtime, kind, xfers[x].addr, xfers[x].write ? xfers[x].data : rdata,
               response, data_cycles, xfers[x].pmin - 2, first_ok, last_ok, first_p, last_p, kept.size());
    end
    if (!error && xfers[x].write && xfers[x].addr >= 16'h0C00 && xfers[x].addr < 16'h1000 && kept.size() > 0) begin
      longint first_p, last_p;
      first_p = kept[0].last_perform;
      last_p = kept[0].last_perform;
      foreach (kept[k]) begin
        if (kept[k].last_perform < first_p) first_p = kept[k].last_perform;
        if (kept[k].last_perform > last_p) last_p = kept[k].last_perform;
      end
      integrator_writes.push_back('{cycle: first_p, last: last_p, slot: xfers[x].addr[9:2], due: xfers[x].pmin});
    end
    if (kept.size() == 0) begin
      string seen;
      seen = "";
      foreach (hyps[k]) begin
        if (!xfers[x].write && hyps[k].next_xfer == x) begin
          foreach (hyps[k].reads[j])
            if (hyps[k].reads[j].cycle <= xfers[x].pmax && seen.len() < 300)
              seen = {seen, $sformatf(" %h", hyps[k].reads[j].value)};
        end
      end
      begin
        string kind, response, written;
        kind = xfers[x].write ? "write" : "read";
        response = error ? "ERROR" : "OKAY";
        written = xfers[x].write ? $sformatf(" data %h", xfers[x].data) : "";
        if (seen.len() > 0) seen = {", model values", seen};
        fail($sformatf("%s of %h%s (cycles %0d to %0d): response %s data %h not explained by the model%s",
                       kind, xfers[x].addr, written, xfers[x].pmin, xfers[x].pmax, response, rdata, seen));
      end
      // carry on with the transfer taken as seen, so later checks still mean something
      foreach (hyps[k]) if (hyps[k].next_xfer <= x) hyps[k].move_to(x + 1);
      return;
    end
    hyps = kept;
  endfunction

  function automatic void abort_data_phase();
    int x;
    data_valid = 0;
    bus_done[data_phase.id] = 1;
    bus_error[data_phase.id] = 0;
    bus_aborted[data_phase.id] = 1;
    bus_rdata[data_phase.id] = 0;
    x = bus_xfer[data_phase.id];
    if (x < 0) return;
    xfers[x].closed = 1;
    xfers[x].may_drop = 1;
    xfers[x].pmax = cyc + 24;
    if (cyc + 32 > cut_until) cut_until = cyc + 32;
    if (trace) $display("trace %.1f: %s %h data %h cut by hresetn, window %0d to %0d", $realtime,
                        xfers[x].write ? "write" : "read", xfers[x].addr, xfers[x].data, xfers[x].pmin, xfers[x].pmax);
  endfunction

  // bus tasks for the tests

  task automatic bus_issue(input bit write, input logic [15:0] addr, input logic [31:0] data, output int id,
                           input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10, input bit sel = 1);
    request_t req;
    req.sel = sel;
    req.trans = trans;
    req.write = write;
    req.addr = addr;
    req.size = size;
    req.data = data;
    req.id = next_id++;
    id = req.id;
    bus_done[id] = 0;
    bus_aborted[id] = 0;
    bus_queue.push_back(req);
  endtask

  task automatic bus_wait(input int id);
    while (!bus_done[id]) @(posedge hclk);
  endtask

  task automatic bus_write(input logic [15:0] addr, input logic [31:0] data, input bit expect_ok = 1);
    int id;
    bus_issue(1, addr, data, id);
    bus_wait(id);
    if (expect_ok && (bus_error[id] || bus_aborted[id]))
      fail($sformatf("write to %h refused, %.1f ns after rst_core_n rose", addr, $realtime - core_rise_time));
  endtask

  task automatic bus_read(input logic [15:0] addr, output logic [31:0] data, input bit expect_ok = 1);
    int id;
    bus_issue(0, addr, 0, id);
    bus_wait(id);
    data = bus_rdata[id];
    if (expect_ok && (bus_error[id] || bus_aborted[id]))
      fail($sformatf("read of %h refused, %.1f ns after rst_core_n rose", addr, $realtime - core_rise_time));
  endtask

  task automatic bus_idle();
    while (bus_queue.size() > 0 || addr_valid || data_valid) @(posedge hclk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // reference checks against the vector files

  logic [31:0] vector_words[0:16383];

  function automatic int vector_count(input string name, input int record_words);
    int count;
    count = int'(vector_words[0]);
    if (vector_words[0] === 32'bx || count <= 0 || count * record_words + 1 > 16384) begin
      fail($sformatf("%s is missing or empty", name));
      return 0;
    end
    return count;
  endfunction

  task automatic check_vectors();
    int count, base, checked;
    polar_t pol;
    loop_t lp;
    logic [31:0] expected, got;

    for (int k = 0; k < 16384; k++) vector_words[k] = 'x;
    $readmemh("tests/cases/cordic_vectors.memh", vector_words);
    count = vector_count("cordic_vectors.memh", 5);
    checked = 0;
    for (int n = 0; n < count; n++) begin
      base = 1 + 5 * n;
      pol = cordic(24'(32'(signed'(vector_words[base+1][15:0])) * 32'(vector_words[base])),
                   24'(32'(signed'(vector_words[base+2][15:0])) * 32'(vector_words[base])));
      if (32'(pol.phase) != vector_words[base+3] || 32'(signed'(pol.magnitude)) != vector_words[base+4])
        fail($sformatf("cordic record %0d: phase %h magnitude %h, file %h %h", n, pol.phase, pol.magnitude,
                       vector_words[base+3], vector_words[base+4]));
      else checked++;
    end
    $display("reference: %0d of %0d CORDIC records agree", checked, count);

    for (int k = 0; k < 16384; k++) vector_words[k] = 'x;
    $readmemh("tests/cases/loop_vectors.memh", vector_words);
    count = vector_count("loop_vectors.memh", 9);
    checked = 0;
    for (int n = 0; n < count; n++) begin
      base = 1 + 9 * n;
      lp = loop_update(vector_words[base][15:0], vector_words[base+1][15:0], vector_words[base+2][15:0],
                       vector_words[base+3][15:0], vector_words[base+4], vector_words[base+5]);
      if (lp.integrator != vector_words[base+6] || 32'(signed'(lp.term)) != vector_words[base+7]
          || lp.common != vector_words[base+8])
        fail($sformatf("loop record %0d: %h %h %h, file %h %h %h", n, lp.integrator, lp.term, lp.common,
                       vector_words[base+6], vector_words[base+7], vector_words[base+8]));
      else checked++;
    end
    $display("reference: %0d of %0d loop records agree", checked, count);

    for (int k = 0; k < 16384; k++) vector_words[k] = 'x;
    $readmemh("tests/cases/segment_vectors.memh", vector_words);
    count = vector_count("segment_vectors.memh", 12);
    checked = 0;
    for (int n = 0; n < count; n++) begin
      logic [25:0] length, points[4];
      bit good;
      base = 1 + 12 * n;
      length = segment_length(vector_words[base+5][25:0]);
      points[0] = 1;
      points[1] = length / 2;
      points[2] = length - 1;
      points[3] = length;
      good = vector_words[base+10] == 0 && vector_words[base+11] == 0;
      for (int p = 0; p < 4; p++) begin
        got = segment_value(vector_words[base][15:0], vector_words[base+1][15:0], vector_words[base+2],
                            vector_words[base+3], vector_words[base+4], vector_words[base+5], points[p]);
        expected = vector_words[base+6+p];
        if (got != expected) begin
          good = 0;
          fail($sformatf("segment record %0d point %0d: %h, file %h", n, p, got, expected));
        end
      end
      if (good) checked++;
    end
    $display("reference: %0d of %0d segment records agree", checked, count);

    for (int k = 0; k < 16384; k++) vector_words[k] = 'x;
    $readmemh("tests/cases/cavity_vectors.memh", vector_words);
    count = vector_count("cavity_vectors.memh", 5);
    if (count > 0) check_cavity_vectors(count);

    for (int k = 0; k < 8192; k++) bunch_words[k] = 'x;
    $readmemh("tests/cases/bunch_vectors.memh", bunch_words);
    if (bunch_words[0] === 32'bx || bunch_words[0] == 0 || bunch_words[1] == 0 || bunch_words[2] == 0)
      fail("bunch_vectors.memh is missing or empty");
    else check_scenario_model();
  endtask

  // cavity sums through the model alone, each group's results in the order they are made
  function automatic void check_cavity_vectors(input int count);
    int base, checked, total, made_count;
    logic [31:0] made[4][$];
    core_model m;
    sample_t word;
    base = 1 + 5 * count;
    checked = 0;
    total = 0;
    for (int engines = 1; engines <= 4; engines *= 2) begin
      m = new(engines);
      for (int g = 0; g < 4; g++) made[g].delete();
      for (int n = 0; n < count + 40; n++) begin
        word = '0;
        if (n < count) begin
          word.valid = vector_words[5 * n + 5][0];
          word.restart = vector_words[5 * n + 5][1];
          word.mark[4:1] = vector_words[5 * n + 5][7:4];
          for (int lane = 1; lane < 5; lane++) begin
            word.i[16*lane+:16] = vector_words[5 * n + lane][15:0];
            word.q[16*lane+:16] = vector_words[5 * n + lane][31:16];
          end
        end
        for (int e = 0; e < engines; e++)
          if (m.cav.valid[e][CAV_DELAY-1]) made[m.cav.group[e][CAV_DELAY-1]].push_back(m.cav.result[e][CAV_DELAY-1]);
        m.eval(word, 0);
      end
      if (m.problem != "") fail({"cavity vectors: ", m.problem});
      for (int g = 0; g < 4; g++) begin
        made_count = int'(vector_words[base]);
        total += made_count;
        if (vector_words[base] === 32'bx || made[g].size() != made_count)
          fail($sformatf("cavity vectors, %0d engines, group %0d: %0d results, file %0d", engines, g,
                         made[g].size(), made_count));
        else
          for (int k = 0; k < made_count; k++) begin
            if (made[g][k] != vector_words[base + 1 + k])
              fail($sformatf("cavity vectors, %0d engines, group %0d result %0d: %h, file %h", engines, g, k,
                             made[g][k], vector_words[base + 1 + k]));
            else checked++;
          end
        base += 1 + made_count;
      end
    end
    $display("reference: %0d of %0d cavity results agree", checked, total);
  endfunction

  // the bunch scenario through the model alone, with samples at 64 MHz

  sample_t sr_hold = '0;
  int      scenario_pending[$];
  longint  scenario_t1[$];

  task automatic check_scenario_model();
    core_model m;
    int s_count, m_count, n_count, base, bunch_base, sample, next_bunch, matched;
    real write_time, period, now;
    sample_t word;
    sample_t words_due[$];
    real due_time[$];
    longint cycle;
    s_count = bunch_words[1];
    m_count = bunch_words[2];
    n_count = bunch_words[0];
    base = 13 + 3 * s_count;
    bunch_base = base + 2 * m_count;
    m = new();
    m.r.beam_ctrl = bunch_words[3][8:0];
    m.r.mag_threshold = bunch_words[4][23:0];
    m.r.ref_group = bunch_words[5][1:0];
    m.r.gain_p = bunch_words[6][15:0];
    m.r.gain_i = bunch_words[7][15:0];
    m.r.gain_c = bunch_words[8][15:0];
    m.r.harmonic = bunch_words[9];
    m.r.common = bunch_words[10];
    for (int b = 0; b < s_count; b++) begin
      m.set_table(0, b, bunch_words[13 + 3*b]);
      m.set_table(1, b, bunch_words[14 + 3*b]);
      m.set_table(2, b, bunch_words[15 + 3*b]);
    end
    period = 15.625;
    write_time = 1.03 + period;
    sample = 0;
    next_bunch = 0;
    matched = 0;
    cycle = 0;
    // core edges at 12 k; a word written at w is in the sample register from the third edge after it
    while ((next_bunch < n_count || scenario_pending.size() > 0) && cycle < 200000) begin
      sample_t sr;
      cycle++;
      now = 12.0 * cycle;
      sr = '0;
      while (sample < m_count && write_time < now) begin
        word = '0;
        word.valid = 1;
        word.restart = sample == 0;
        word.mark[0] = bunch_words[base + 2*sample + 1][0];
        word.i[15:0] = bunch_words[base + 2*sample][15:0];
        word.q[15:0] = bunch_words[base + 2*sample][31:16];
        for (int lane = 1; lane < 5; lane++) begin
          word.i[16*lane+:16] = bunch_words[11][15:0];
          word.q[16*lane+:16] = bunch_words[11][31:16];
        end
        words_due.push_back(word);
        due_time.push_back(12.0 * ($floor(write_time / 12.0) + 3.0));
        sample++;
        write_time += period;
      end
      if (due_time.size() > 0 && due_time[0] <= now + 0.001) begin
        sr = words_due.pop_front();
        void'(due_time.pop_front());
      end
      m.eval(sr_hold, 0);
      sr_hold = sr;
      foreach (m.notes[k]) begin
        if (next_bunch >= n_count) break;
        if (m.notes[k].slot != bunch_words[bunch_base + 4*next_bunch + 2][23:16])
          fail($sformatf("scenario bunch %0d: model slot %0d, file %0d", next_bunch, m.notes[k].slot,
                         bunch_words[bunch_base + 4*next_bunch + 2][23:16]));
        scenario_pending.push_back(next_bunch);
        scenario_t1.push_back(longint'(m.notes[k].t1));
        next_bunch++;
      end
      m.notes.delete();
      // values after the bunch hold from its cycle 18
      while (scenario_pending.size() > 0 && longint'(m.cycle) >= scenario_t1[0] + 17) begin
        int k;
        k = scenario_pending.pop_front();
        void'(scenario_t1.pop_front());
        if ({m.r.common[31:16], m.r.term} != bunch_words[bunch_base + 4*k + 1]
            || 32'(m.r.last_bunch) != bunch_words[bunch_base + 4*k + 2]
            || m.integ_table[bunch_words[bunch_base + 4*k + 2][23:16]] != bunch_words[bunch_base + 4*k + 3])
          fail($sformatf("scenario bunch %0d: model TERM %h LAST_BUNCH %h integrator %h, file %h %h %h", k,
                         {m.r.common[31:16], m.r.term}, m.r.last_bunch,
                         m.integ_table[bunch_words[bunch_base + 4*k + 2][23:16]],
                         bunch_words[bunch_base + 4*k + 1], bunch_words[bunch_base + 4*k + 2],
                         bunch_words[bunch_base + 4*k + 3]));
        else matched++;
      end
    end
    $display("reference: %0d of %0d scenario bunches agree", matched, n_count);
    if (matched != n_count) fail("scenario does not run through the model");
  endtask


  // configuration tasks

  task automatic write_window(input int slot, input int first, input int last);
    window_first[slot] = first;
    window_last[slot] = last;
    bus_write(16'h0400 + 16'(4 * slot), {16'(last), 16'(first)});
  endtask

  function automatic logic [31:0] control_word(input int duration, input bit wait_event, input int line, input int scale);
    return {2'(scale), wait_event, 3'(line), 26'(duration)};
  endfunction

  // a program of breakpoints from index start, ending with a duration of 0
  task automatic write_program(input int group, input int start, input int count, input int wait_every,
                               input int min_length, input int max_length);
    logic [15:0] amp, phase;
    int duration, scale, line;
    bit wait_event;
    for (int k = 0; k <= count; k++) begin
      logic [31:0] word0, word1, word2, word3;
      amp = 16'(rand32());
      phase = 16'(rand32());
      duration = rand_range(min_length, max_length);
      if (rand32() % 5 == 0) duration = rand_range(1, 7);
      scale = rand_range(0, 3);
      wait_event = wait_every > 0 && (k % wait_every) == wait_every - 1;
      line = rand_range(0, 3);
      word0 = {phase, amp};
      word1 = 32'(rand_range(-200000, 200000)) << (4 * scale);
      word2 = 32'(rand_range(-200000, 200000)) << (4 * scale);
      // the smallest step down, which shows a landing that leaves any fraction behind
      if (k == 1) begin
        scale = 3;
        word1 = 32'hFFFF_FFFF;
        word2 = 32'hFFFF_FFFF;
      end
      word3 = control_word(k == count ? 0 : duration, wait_event, line, scale);
      bus_write(16'h1000 + 16'(group * 16'h800) + 16'((start + k) * 16), word0);
      bus_write(16'h1000 + 16'(group * 16'h800) + 16'((start + k) * 16 + 4), word1);
      bus_write(16'h1000 + 16'(group * 16'h800) + 16'((start + k) * 16 + 8), word2);
      bus_write(16'h1000 + 16'(group * 16'h800) + 16'((start + k) * 16 + 12), word3);
    end
  endtask

  task automatic start_group(input int group, input int start);
    group_started[group] = 1;
    program_start[group] = start;
    bus_write(16'h0040 + 16'(4 * group), 32'h100 | 32'(start));
  endtask

  task automatic setup_cavities();
    for (int g = 0; g < 4; g++) begin
      cavity_amplitude[g] = rand_range(3000, 20000);
      cavity_angle[g] = real'(rand_range(0, 6283)) / 1000.0;
      cavity_step[g] = real'(rand_range(-40, 40)) / 1000.0;
    end
  endtask

  // windows spread over a turn
  task automatic setup_beam(input int slots, input int length, input int gain_p, input int gain_i, input int gain_c);
    int position, width;
    turn_length = length;
    slot_count = 0;
    position = rand_range(2, 6);
    for (int b = 0; b < slots; b++) begin
      width = rand_range(1, 14);
      if (b == 1) width = 1;
      write_window(b, position, position + width - 1);
      slot_amplitude[b] = (b == 2) ? 40 : rand_range(2000, 12000);
      bus_write(16'h0800 + 16'(4 * b), rand32());
      bus_write(16'h0C00 + 16'(4 * b), rand32() >> 4);
      position = position + width + rand_range(2, 12);
    end
    if (position >= length) fail("bench: windows do not fit in the turn");
    slot_count = slots;
    set_register(16'h0008, 32'd600);
    set_register(16'h000C, 32'(rand_range(0, 3)));
    set_register(16'h0010, 32'(gain_p));
    set_register(16'h0014, 32'(gain_i));
    set_register(16'h0018, 32'(gain_c));
    set_register(16'h001C, {8'(rand_range(1, 9)), 8'(rand_range(1, 9)), 8'(rand_range(1, 9)), 8'(rand_range(1, 9))});
    set_register(16'h0004, 32'h100 | 32'(slots - 1));
  endtask

  logic [31:0] saved_register[int];
  bit          group_started[4] = '{default: 0};

  task automatic set_register(input logic [15:0] addr, input logic [31:0] value);
    saved_register[addr] = value;
    bus_write(addr, value);
  endtask

  // registers return to 0 with the core reset, tables keep their words
  task automatic restore_registers(input bit restart_groups = 1);
    settle();
    foreach (saved_register[addr]) bus_write(16'(addr), saved_register[addr]);
    if (restart_groups)
      for (int g = 0; g < 4; g++) if (group_started[g]) start_group(g, program_start[g]);
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  task automatic core_reset(input real length);
    rst_core_n = 0;
    #(length);
    rst_core_n = 1;
  endtask

  // the bus is left alone for six hclk cycles after a core reset where the test is about something else
  task automatic settle();
    #0.001;
    if ($realtime - core_rise_time < 120.0) #(120.37 - ($realtime - core_rise_time));
  endtask

  // the core cycle in which a toggle at time t gives its pulse, with no reset in between
  function automatic longint pulse_cycle(input realtime t);
    return longint'($floor((t - 3.0) / core_period)) + 4;
  endfunction

  function automatic realtime tmg_edge(input longint index);
    return 4.25 + 16.0 * real'(index - 1);
  endfunction

  task automatic release_resets();
    rst_core_n = 0;
    rst_rx_n = 0;
    rst_tmg_n = 0;
    hresetn = 0;
    #237.4;
    rst_rx_n = 1;
    #11.3;
    rst_tmg_n = 1;
    @(posedge hclk);
    #1;
    hresetn = 1;
    #17.7;
    rst_core_n = 1;
    settle();
  endtask

  // keep the sequencers going, ahead of other bus traffic
  bit restart_pending = 0;
  int restart_id;

  initial begin
    forever begin
      @(posedge clk_core);
      if (keep_running && !in_reset && hyps.size() > 0 && !restart_pending) begin
        for (int g = 0; g < 4; g++) begin
          if (!restart_pending && !hyps[0].seq[g].running && hyps[0].seq[g].ctrl[8]) begin
            request_t req;
            req.sel = 1;
            req.trans = 2'b10;
            req.write = 1;
            req.addr = 16'h0040 + 16'(4 * g);
            req.size = 3'd2;
            req.data = 32'h100 | 32'(program_start[g]);
            req.id = next_id++;
            bus_done[req.id] = 0;
            bus_aborted[req.id] = 0;
            restart_id = req.id;
            restart_pending = 1;
            bus_queue.push_front(req);
          end
        end
      end
      if (restart_pending && bus_done[restart_id]) restart_pending = 0;
    end
  end


  task automatic status_reads(input int count);
    logic [31:0] value;
    logic [15:0] addresses[9] = '{16'h0020, 16'h0024, 16'h0028, 16'h0030, 16'h0034, 16'h0038, 16'h003C, 16'h0050,
                                  16'h0054};
    for (int k = 0; k < count; k++) bus_read(addresses[rand_range(0, 8)], value);
  endtask

  // tests

  task automatic run_workload(input int rx_mode);
    logic [31:0] value;
    setup_cavities();
    release_resets();
    setup_beam(8, 160, 301, 899, 151);
    for (int g = 0; g < 4; g++) write_program(g, 8 * g, 6, 3, 8, 40);
    for (int g = 0; g < 4; g++) start_group(g, 8 * g);
    keep_running = 1;
    event_traffic = 1;
    if (rx_mode == 1) begin
      rx_step_ps = 40;
      rx_target_ps = 15625;
    end
    measuring = 1;
    counting_rate = 1;
    for (int k = 0; k < 48; k++) begin
      status_reads(2);
      bus_write(16'h0010, (k % 2) ? 32'(rand_range(-32768, 32767)) : 32'(rand_range(100, 400)));
      bus_write(16'h0C00 + 16'(4 * rand_range(0, 7)), rand32() >> 4);
      bus_read(16'h0C00 + 16'(4 * rand_range(0, 7)), value);
      if (k % 16 == 8) bus_write(16'h0020, rand32());
      wait_ns(rand_range(100, 1200) + 0.37);
    end
    measuring = 0;
    counting_rate = 0;
    keep_running = 0;
    event_traffic = 0;
    wait_cycles(60);
  endtask

  task automatic setup_traffic(input int slots, input int length);
    setup_cavities();
    release_resets();
    setup_beam(slots, length, 301, 899, 151);
    for (int g = 0; g < 4; g++) write_program(g, 8 * g, 4, 2, 8, 30);
    for (int g = 0; g < 4; g++) start_group(g, 8 * g);
    keep_running = 1;
    event_traffic = 1;
  endtask

  task automatic run_rx_clock();
    rx_period_ps = 25000;
    rx_target_ps = 25000;
    setup_traffic(4, 100);
    for (int k = 0; k < 6; k++) begin
      status_reads(3);
      bus_write(16'h0014, 32'(rand_range(-32768, 32767)));
      bus_write(16'h0018, 32'(rand_range(-32768, 32767)));
    end
    rx_step_ps = 25;
    rx_target_ps = 15625;
    while (rx_period_ps != rx_target_ps) status_reads(1);
    for (int k = 0; k < 4; k++) status_reads(3);
    keep_running = 0;
    event_traffic = 0;
  endtask

  // timing reset at its minimum length, with an event k cycles after its release
  task automatic tmg_reset_with_event(input int k, input logic [7:0] lines);
    realtime start;
    @(posedge clk_tmg);
    start = $realtime;
    fork
      begin
        #2;
        rst_tmg_n = 0;
        #48;
        rst_tmg_n = 1;
      end
      begin
        #(16.0 * (k + 3) - 3.0);
        event_request = event_request | lines;
      end
    join
  endtask

  task automatic bus_reset_then(input bit write, input logic [15:0] addr, input logic [31:0] data, output int id);
    @(posedge hclk);
    #1;
    hresetn = 0;
    @(posedge hclk);
    #2;
    bus_issue(write, addr, data, id);
    hresetn_release = 1;
    while (!hresetn) @(posedge hclk);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    int id;
    setup_traffic(4, 120);
    // group 3 waits on line 4 three times
    for (int k = 0; k < 4; k++) begin
      bus_write(16'h2800 + 16'((40 + k) * 16), rand32());
      bus_write(16'h2800 + 16'((40 + k) * 16 + 4), 32'(rand_range(-5000, 5000)));
      bus_write(16'h2800 + 16'((40 + k) * 16 + 8), 32'(rand_range(-5000, 5000)));
      bus_write(16'h2800 + 16'((40 + k) * 16 + 12), control_word(k == 3 ? 0 : 20, 1, 4, 1));
    end
    start_group(3, 40);
    wait_ns(rand_range(400, 1200) + 0.37);

    // receive reset alone, the first sample after it marked on every lane
    mark_after_release = 1;
    rst_rx_n = 0;
    #100.37;
    cavity_mark_release = 1;
    rst_rx_n = 1;
    status_reads(6);

    // cavity markers on every position of a sum, with each group the loop reference for two turns,
    // then on the restart sample again
    cavity_mark_sweep = 1;
    for (int g = 0; g < 4; g++) begin
      set_register(16'h000C, 32'(g));
      repeat (2) begin
        wait_turn();
        for (int k = 0; k < 4; k++) bus_read(16'h0030 + 16'(4 * k), value);
      end
    end
    rst_rx_n = 0;
    #100.37;
    cavity_mark_release = 1;
    rst_rx_n = 1;
    for (int k = 0; k < 4; k++) bus_read(16'h0030 + 16'(4 * k), value);
    cavity_mark_sweep = 0;
    check_cavity_marks();

    // timing reset alone, an event in each of the first three cycles after it
    for (int k = 0; k < 3; k++) begin
      tmg_reset_with_event(k, 8'h10);
      status_reads(3);
    end

    // bus reset alone in mid-transfer, a transfer in the first cycle after it
    bus_issue(1, 16'h0C00 + 16'(4 * 30), rand32(), id);
    while (!bus_xfer.exists(id)) @(posedge hclk);
    bus_reset_then(0, 16'h0C00 + 16'(4 * 30), 0, id);
    bus_wait(id);
    if (bus_error[id] || bus_aborted[id]) fail("transfer in the first cycle after hresetn not taken");
    status_reads(2);

    // core reset alone, a bus write in the first cycle after it
    bus_idle();
    wait_ns(rand_range(100, 400) + 0.37);
    rst_core_n = 0;
    #200.37;
    @(posedge hclk);
    #0.5;
    bus_issue(1, 16'h0008, 32'd700, id);
    #0.2;
    rst_core_n = 1;
    bus_wait(id);
    $display("resets: write in the first cycle after rst_core_n %s", bus_error[id] ? "refused" : "taken");
    restore_registers();
    status_reads(6);

    // all four at their minimum lengths from a running state, then each alone
    for (int trial = 0; trial < 2; trial++) begin
      wait_ns(rand_range(300, 1200) + 0.37);
      fork
        begin
          #(rand_range(0, 40) + 0.37);
          core_reset(200.0);
        end
        begin
          #(rand_range(0, 40) + 0.37);
          rst_rx_n = 0;
          #100.0;
          rst_rx_n = 1;
        end
        begin
          #(rand_range(0, 40) + 0.37);
          @(posedge clk_tmg);
          #2;
          rst_tmg_n = 0;
          #48;
          rst_tmg_n = 1;
        end
        begin
          #(rand_range(0, 40) + 0.37);
          @(posedge hclk);
          #1;
          hresetn = 0;
          @(posedge hclk);
          #2;
          hresetn_release = 1;
          while (!hresetn) @(posedge hclk);
        end
      join
      bus_idle();
      restore_registers();
      status_reads(4);
    end
    wait_ns(300.37);
    core_reset(200.0);
    restore_registers();
    status_reads(3);
    rst_rx_n = 0;
    #100.0;
    rst_rx_n = 1;
    status_reads(3);

    keep_running = 0;
    event_traffic = 0;
  endtask

  function automatic void check_cavity_marks();
    string positions;
    for (int k = 0; k < 4; k++) begin
      positions = "";
      for (int p = 0; p < 5; p++) begin
        positions = {positions, $sformatf(" %0d", cavity_mark_hits[k][p])};
        if (cavity_mark_hits[k][p] == 0)
          fail($sformatf("no cavity marker on lane %0d %s", k + 1,
                         p == 0 ? string'("on the restart sample") : $sformatf("on sample %0d of a sum", p)));
      end
      $display("%s: lane %0d markers on the restart sample and on samples 1 to 4 of a sum:%s, %0d bunches with group %0d the reference",
               test_name, k + 1, positions, reference_bunches[k], k);
      if (reference_bunches[k] == 0) fail($sformatf("no bunch with group %0d the reference under cavity markers", k));
    end
  endfunction

  task automatic run_shift_mode();
    logic [31:0] value;
    setup_traffic(4, 120);
    wait_ns(rand_range(400, 1200) + 0.37);
    // reset synchronizers bypassed, with the clocks at their functional rates and scan_en low
    bus_idle();
    rst_core_n = 0;
    rst_rx_n = 0;
    rst_tmg_n = 0;
    wait_ns(100.37);
    test_mode = 1;
    wait_ns(40.37);
    rst_rx_n = 1;
    wait_ns(9.11);
    rst_tmg_n = 1;
    wait_ns(13.29);
    rst_core_n = 1;
    restore_registers();
    status_reads(3);
    wait_ns(rand_range(100, 400) + 0.37);
    core_reset(37.0);
    restore_registers();
    status_reads(2);
    rst_rx_n = 0;
    #31.0;
    rst_rx_n = 1;
    for (int g = 0; g < 4; g++) bus_read(16'h0030 + 16'(4 * g), value);
    // group 3 stopped, so that its seen flags keep the event of the first clk_tmg edge after the release
    bus_write(16'h004C, 32'h0);
    group_started[3] = 0;
    tmg_reset_with_event(0, 8'h10);
    wait_cycles(8);
    bus_read(16'h005C, value);
    start_group(3, 24);
    status_reads(3);
    bus_idle();
    rst_core_n = 0;
    rst_rx_n = 0;
    rst_tmg_n = 0;
    wait_ns(60.37);
    test_mode = 0;
    wait_ns(200.37);
    rst_rx_n = 1;
    rst_tmg_n = 1;
    wait_ns(17.71);
    rst_core_n = 1;
    restore_registers();
    status_reads(4);
    keep_running = 0;
    event_traffic = 0;
  endtask

  task automatic run_crossings();
    logic [31:0] value;
    int id, row;
    setup_traffic(4, 120);
    for (int row_index = 8; row_index < 28; row_index++) bus_write(16'h0C00 + 16'(4 * row_index), rand32());

    // a core reset in each cycle of a bus write
    for (int k = 0; k < 10; k++) begin
      bus_idle();
      row = 8 + k;
      bus_issue(1, 16'h0C00 + 16'(4 * row), rand32(), id);
      while (!bus_xfer.exists(id)) @(posedge hclk);
      repeat (k) @(posedge hclk);
      #3.37;
      core_reset(200.0);
      bus_wait(id);
      settle();
      bus_read(16'h0C00 + 16'(4 * row), value);
    end
    restore_registers();

    // a bus reset in each cycle of a bus write, then a read of its row
    for (int k = 0; k < 10; k++) begin
      int read_id;
      bus_idle();
      row = 18 + k;
      bus_issue(1, 16'h0C00 + 16'(4 * row), rand32(), id);
      while (!bus_xfer.exists(id)) @(posedge hclk);
      repeat (k) @(posedge hclk);
      bus_reset_then(0, 16'h0C00 + 16'(4 * row), 0, read_id);
      bus_wait(read_id);
    end

    // core and timing resets in each cycle of an event crossing
    for (int k = 0; k < 5; k++) begin
      fire_events(8'h20);
      #(1.37 + 12.0 * k);
      core_reset(200.0);
      settle();
      for (int g = 0; g < 4; g++) bus_read(16'h0050 + 16'(4 * g), value);
      fire_events(8'h40);
      #(1.37 + 12.0 * k);
      rst_tmg_n = 0;
      #48;
      rst_tmg_n = 1;
      for (int g = 0; g < 4; g++) bus_read(16'h0050 + 16'(4 * g), value);
    end
    restore_registers();

    // the core reset at several phases of clk_core: the pins change only after a rising edge
    for (int k = 0; k < 6; k++) begin
      wait_cycles(rand_range(40, 80));
      @(posedge clk_core);
      #(0.4 + 2.2 * k);
      rst_core_n = 0;
      #(200.0 + 1.7 * k);
      rst_core_n = 1;
      restore_registers();
    end
    // the receive reset at each phase of a FIFO word crossing, then the core reset, with a window of one
    // sample at every other count, so that a restart sample often falls on a window
    for (int g = 0; g < 4; g++) cavity_step[g] = 0.05 + 0.01 * g;
    slot_count = 0;
    for (int b = 0; b < 40; b++) begin
      write_window(b, 2 + 2 * b, 2 + 2 * b);
      slot_amplitude[b] = rand_range(2000, 12000);
      bus_write(16'h0800 + 16'(4 * b), rand32());
      bus_write(16'h0C00 + 16'(4 * b), rand32() >> 4);
    end
    slot_count = 40;
    set_register(16'h0004, 32'h100 | 32'd39);
    for (int k = 0; k < 16; k++) begin
      logic [31:0] value;
      @(posedge clk_rx);
      #(0.37 + 1.0 * k);
      rst_rx_n = 0;
      #100.0;
      rst_rx_n = 1;
      for (int g = 0; g < 4; g++) bus_read(16'h0030 + 16'(4 * g), value);
      wait_ns(rand_range(50, 250) + 0.37);
    end
    for (int k = 0; k < 4; k++) begin
      @(posedge clk_rx);
      #(0.37 + 12.0 * k);
      core_reset(200.0);
      restore_registers();
      status_reads(2);
    end
    status_reads(4);
    keep_running = 0;
    event_traffic = 0;
  endtask

  // bus writes of the slot tables swept across their reads

  task automatic wait_turn();
    @(turn_started);
  endtask

  task automatic issue_at(input realtime when, input logic [15:0] addr, input logic [31:0] data);
    int id;
    if (when > $realtime) #(when - $realtime);
    bus_issue(1, addr, data, id);
  endtask

  // a slot-table write whose C1 makes it due in cycle 2 (stage 0) or 3 (stage 1) of the sample written
  // to the beam FIFO at time written
  typedef struct {
    int  id;
    bit  offset;
    int  row;
  } row_write_t;
  row_write_t row_writes[$];

  task automatic write_at_sample(input realtime written, input int stage, input bit offset, input int row,
                                 input logic [31:0] data, input real delta);
    longint c1;
    int id;
    c1 = cyc;
    while (edge_at(c1) <= written) c1++;
    c1 += 1 + stage;
    place_transfer(1, (offset ? 16'h0800 : 16'h0400) + 16'(4 * row), data, c1, delta, id);
    row_writes.push_back('{id: id, offset: offset, row: row});
    bus_wait(id);
  endtask

  task automatic run_collide();
    realtime period, start, sample_time;
    int trials;
    rx_period_ps = 15625;
    setup_cavities();
    release_resets();
    turn_length = 64;
    slot_count = 2;
    window_first[0] = 4;
    window_last[0] = 7;
    window_first[1] = 38;
    window_last[1] = 41;
    slot_amplitude[0] = 9000;
    slot_amplitude[1] = 7000;
    bus_write(16'h0400, {16'd6, 16'd4});
    bus_write(16'h0404, {16'd40, 16'd38});
    bus_write(16'h0800, rand32());
    bus_write(16'h0804, rand32());
    bus_write(16'h0C00, rand32() >> 3);
    bus_write(16'h0C04, rand32() >> 3);
    set_register(16'h0008, 32'd600);
    set_register(16'h000C, 32'd1);
    set_register(16'h0010, 32'd300);
    set_register(16'h0014, 32'd2500);
    set_register(16'h0018, 32'd200);
    set_register(16'h001C, 32'h0403_0201);
    set_register(16'h0004, 32'h101);
    period = 15.625;
    trials = 0;
    // per turn: gate row 0 around the marker, the integrator of slot 1 through its flight
    for (int turn = 0; turn < 26; turn++) begin
      wait_turn();
      start = turn_start_time;
      issue_at(start + 7.0 + period * (-7 + (turn % 13)), 16'h0400, (turn % 2) ? {16'd6, 16'd4} : {16'd7, 16'd5});
      sample_time = start + 7.0 + period * 41.0;
      issue_at(sample_time - 110.0 + 10.0 * turn, 16'h0C04, rand32() >> 3);
      trials++;
    end
    // per turn: offset of slot 1 around its opening, gate row 1 around the close of slot 0,
    // the integrator of slot 0 through its flight
    for (int turn = 0; turn < 26; turn++) begin
      wait_turn();
      start = turn_start_time;
      issue_at(start + 7.0 + period * (5 + (turn % 13) - 6), 16'h0404, (turn % 2) ? {16'd40, 16'd38} : {16'd41, 16'd39});
      issue_at(start + 7.0 + period * 7.0 - 105.0 + 10.0 * turn, 16'h0C00, rand32() >> 3);
      issue_at(start + 7.0 + period * (38 + (turn % 13) - 7), 16'h0804, rand32());
    end
    // per turn: a write to the other row of a table in cycle 2 or 3 of a sample that reads one row on
    // port 1, which must not wait. Slot 1 opens at sample 38 on offset row 1. In the next turn the
    // marker reads gate row 0, and slot 0 opens at sample 4 on offset row 0 and closes at sample 6.
    row_read_log.delete();
    log_row_reads = 1;
    @(mark_written);
    start = mark_written_at;
    for (int turn = 0; turn < 24; turn++) begin
      real delta;
      int stage;
      if (mark_written_at < start - 0.01 || mark_written_at > start + 0.01)
        fail($sformatf("bench: marker written at %.3f ns, expected %.3f", mark_written_at, start));
      delta = 2.25 + 0.5 * (turn % 16);
      write_at_sample(start + period * 38.0, turn % 2, 1, 0, rand32(), delta);
      start += period * 64.0;
      stage = (turn / 3) % 2;
      case (turn % 3)
        0: write_at_sample(start, stage, 0, 1, {16'd40, 16'd38}, delta);
        1: write_at_sample(start + period * 4.0, stage, 1, 1, rand32(), delta);
        default: write_at_sample(start + period * 6.0, stage, 0, 0, {16'd6, 16'd4}, delta);
      endcase
    end
    log_row_reads = 0;
    begin
      int hits[2][2] = '{'{0, 0}, '{0, 0}};
      foreach (row_writes[w]) begin
        int id, x;
        id = row_writes[w].id;
        x = bus_xfer.exists(id) ? bus_xfer[id] : -1;
        if (x < 0 || !bus_performed.exists(id) || !xfers[x].exact || xfers[x].slack != 0) continue;
        foreach (row_read_log[k]) begin
          longint stage;
          stage = longint'(bus_performed[id]) - longint'(row_read_log[k].cycle) - 1;
          if (row_read_log[k].offset == row_writes[w].offset && row_read_log[k].row != row_writes[w].row
              && stage >= 0 && stage <= 1)
            hits[row_writes[w].offset][stage]++;
        end
      end
      $display("collide: writes to another row in cycle 2 and 3 of a port 1 read, gate windows %0d and %0d, offsets %0d and %0d",
               hits[0][0], hits[0][1], hits[1][0], hits[1][1]);
      for (int t = 0; t < 2; t++)
        for (int stage = 0; stage < 2; stage++)
          if (hits[t][stage] == 0)
            fail($sformatf("collide: no %s write to another row in cycle %0d of a port 1 read", t ? "offset" : "gate-window",
                           stage + 2));
    end
    wait_turn();
    bus_idle();
    for (int b = 0; b < 2; b++) begin
      logic [31:0] value;
      bus_read(16'h0C00 + 16'(4 * b), value);
      bus_read(16'h0800 + 16'(4 * b), value);
      bus_read(16'h0400 + 16'(4 * b), value);
    end
    // where in a bunch's flight the integrator writes landed, where the model pins it to one cycle,
    // and the writes held past the cycle they were due in
    begin
      bit hit[int], maybe[int];
      int held_to[int];
      string covered, open_cycles, held;
      held = "";
      foreach (integrator_writes[w])
        foreach (bunch_cycles[k])
          if (bunch_cycles[k].slot == integrator_writes[w].slot && integrator_writes[w].last >= bunch_cycles[k].cycle
              && integrator_writes[w].cycle <= bunch_cycles[k].cycle + 17) begin
            if (integrator_writes[w].cycle == integrator_writes[w].last) begin
              hit[int'(integrator_writes[w].cycle - bunch_cycles[k].cycle) + 1] = 1;
              if (integrator_writes[w].due != integrator_writes[w].cycle)
                held_to[int'(integrator_writes[w].due - bunch_cycles[k].cycle) + 1] =
                  int'(integrator_writes[w].cycle - bunch_cycles[k].cycle) + 1;
            end else
              for (longint c = integrator_writes[w].cycle; c <= integrator_writes[w].last; c++)
                if (c >= bunch_cycles[k].cycle && c <= bunch_cycles[k].cycle + 17)
                  maybe[int'(c - bunch_cycles[k].cycle) + 1] = 1;
          end
      covered = "";
      open_cycles = "";
      foreach (hit[c]) covered = {covered, $sformatf(" %0d", c)};
      foreach (maybe[c]) if (!hit.exists(c)) open_cycles = {open_cycles, $sformatf(" %0d", c)};
      foreach (held_to[c]) held = {held, $sformatf(" %0d to %0d", c, held_to[c])};
      $display("collide: integrator writes performed in bunch cycles%s, and within ranges that include%s", covered,
               open_cycles);
      $display("collide: integrator writes held from bunch cycle%s", held);
      for (int c = 1; c <= 18; c++)
        if (!hit.exists(c) && !held_to.exists(c)) fail($sformatf("collide: no integrator write in bunch cycle %0d", c));
    end
  endtask

  task automatic run_short_turn();
    logic [31:0] value;
    setup_cavities();
    release_resets();
    slot_count = 1;
    turn_length = 3;
    window_first[0] = 2;
    window_last[0] = 2;
    slot_amplitude[0] = 8000;
    slot_amplitude[1] = 8000;
    bus_write(16'h0400, {16'd2, 16'd2});
    bus_write(16'h0404, {16'd4, 16'd4});
    // row 2 lies past the last slot, so it is no window of a turn. Its word opens and closes at
    // sample 1, where slot 0 must not open even when the gate has loaded it.
    bus_write(16'h0408, {16'd1, 16'd1});
    bus_write(16'h0800, rand32());
    bus_write(16'h0804, rand32());
    bus_write(16'h0C00, rand32() >> 2);
    bus_write(16'h0C04, rand32() >> 2);
    set_register(16'h0008, 32'd600);
    set_register(16'h000C, 32'd2);
    set_register(16'h0010, 32'd200);
    set_register(16'h0014, 32'd3000);
    set_register(16'h0018, 32'd100);
    set_register(16'h001C, 32'h0807_0605);
    set_register(16'h0004, 32'h100);
    for (int k = 0; k < 6; k++) begin
      bus_read(16'h0C00, value);
      bus_read(16'h0024, value);
    end
    // two windows, three cycles of samples apart
    bus_write(16'h0400, {16'd3, 16'd2});
    window_last[0] = 3;
    turn_length = 4;
    for (int k = 0; k < 4; k++) bus_read(16'h0C00, value);
    set_register(16'h0004, 32'h101);
    slot_count = 2;
    turn_length = 6;
    window_last[0] = 2;
    bus_write(16'h0400, {16'd2, 16'd2});
    mark_pairs = 0;
    for (int k = 0; k < 6; k++) begin
      bus_read(16'h0C00, value);
      bus_read(16'h0C04, value);
    end
    // integrators near saturation
    bus_write(16'h0C00, 32'h7ff0_0000);
    bus_write(16'h0C04, 32'h8010_0000);
    for (int k = 0; k < 6; k++) begin
      bus_read(16'h0C00, value);
      bus_read(16'h0028, value);
    end
    $display("short_turn: %0d markers with sample 1 in the next cycle after two slots", mark_pairs);
    if (mark_pairs < 4) fail("short_turn: too few markers with sample 1 in the next cycle");
  endtask

  int r4_hits[int];

  task automatic r4_program(input int line_a, input int line_b, input int length, input int group = 0,
                            input int start = 0);
    logic [15:0] base;
    base = 16'h1000 + 16'(group * 16'h800) + 16'(start * 16);
    for (int k = 0; k < 5; k++) begin
      bus_write(base + 16'(k * 16), rand32());
      bus_write(base + 16'(k * 16 + 4), 32'(rand_range(-90000, 90000)));
      bus_write(base + 16'(k * 16 + 8), 32'(rand_range(-90000, 90000)));
      bus_write(base + 16'(k * 16 + 12), control_word(k == 4 ? 0 : length, 1, (k % 2) ? line_b : line_a, k % 4));
    end
  endtask

  // fire a line so that its toggle falls on tmg edge index
  task automatic fire_on_edge(input longint index, input logic [7:0] lines);
    realtime when;
    when = tmg_edge(index - 1) - 2.0;
    if (when > $realtime) #(when - $realtime);
    event_request = event_request | lines;
  endtask

  task automatic run_events();
    logic [31:0] value;
    int offsets[14] = '{0, 1, 2, 3, 4, 5, 6, 20, 21, 22, 23, 24, 25, 26};
    int length, trial;
    setup_cavities();
    release_resets();
    length = 24;
    r4_program(0, 1, length);
    // group 1 waits on line 2 again and again, group 2 on line 3
    for (int k = 0; k < 5; k++) begin
      bus_write(16'h1800 + 16'(k * 16), rand32());
      bus_write(16'h1800 + 16'(k * 16 + 4), 32'(rand_range(-90000, 90000)));
      bus_write(16'h1800 + 16'(k * 16 + 8), 32'(rand_range(-90000, 90000)));
      bus_write(16'h1800 + 16'(k * 16 + 12), control_word(k == 4 ? 0 : rand_range(1, 12), 1, 2, 2));
      bus_write(16'h2000 + 16'(k * 16), rand32());
      bus_write(16'h2000 + 16'(k * 16 + 4), 32'(rand_range(-90000, 90000)));
      bus_write(16'h2000 + 16'(k * 16 + 8), 32'(rand_range(-90000, 90000)));
      bus_write(16'h2000 + 16'(k * 16 + 12), control_word(k == 4 ? 0 : 20, 1, 3, 3));
    end
    start_group(1, 0);
    start_group(2, 0);

    // an event at each offset from the start of the preceding segment, tried until one lands exactly
    trial = 0;
    foreach (offsets[t]) begin
      for (int attempt = 0; attempt < 6 && !r4_hits.exists(offsets[t]); attempt++) begin
        longint p_a, index, pick;
        if (trial % 2 == 0) begin
          bus_idle();
          start_group(0, 0);
        end
        trial++;
        while (!(hyps[0].seq[0].ready && hyps[0].seq[0].length == 0 && hyps[0].seq[0].running)) @(posedge clk_core);
        index = tmg_cycle + 2;
        p_a = pulse_cycle(tmg_edge(index));
        pick = -1;
        for (longint n = index; n < index + 40 && pick < 0; n++)
          if (pulse_cycle(tmg_edge(n)) == p_a + offsets[t]) pick = n;
        if (pick == index) begin
          fire_on_edge(index, 8'h03);
          r4_hits[0] = 1;
        end else begin
          fire_on_edge(index, 8'h01);
          if (pick < 0)
            for (longint n = index + 1; n < index + 40 && pick < 0; n++)
              if (pulse_cycle(tmg_edge(n)) >= p_a + offsets[t]) pick = n;
          r4_hits[int'(pulse_cycle(tmg_edge(pick)) - p_a)] = 1;
          fire_on_edge(pick, 8'h02);
        end
        fire_events(8'h04);
        wait_cycles(30);
      end
    end
    wait_cycles(40);
    begin
      string covered;
      covered = "";
      foreach (line1_offsets[k]) covered = {covered, $sformatf(" %0d", k)};
      $display("events: second event at these cycles from the segment start:%s (segment of %0d)", covered, length);
    end

    // in each group, a second pulse on line 1 in the cycle whose seen flag starts the segment, which stays seen
    for (int g = 0; g < 4; g++) begin
      longint index, early, late;
      bus_idle();
      r4_program(0, 1, length, g, 100);
      start_group(g, 100);
      while (!(hyps[0].seq[g].ready && hyps[0].seq[g].length == 0 && hyps[0].seq[g].running)) @(posedge clk_core);
      late = -1;
      for (index = tmg_cycle + 2; late < 0; index++) begin
        early = -1;
        for (longint n = index + 1; n < index + 40; n++) begin
          if (early < 0 && pulse_cycle(tmg_edge(n)) >= pulse_cycle(tmg_edge(index)) + 4) early = n;
          if (late < 0 && pulse_cycle(tmg_edge(n)) == pulse_cycle(tmg_edge(index)) + length) late = n;
        end
      end
      index--;
      fire_on_edge(index, 8'h01);
      fire_on_edge(early, 8'h02);
      fire_on_edge(late, 8'h02);
      wait_cycles(30);
      bus_read(16'h0050 + 16'(4 * g), value);
      if (!value[17]) fail($sformatf("SEQ_STATUS[%0d] lost the pulse on line 1 that came with the start of its segment", g));
    end
    bus_write(16'h004C, 32'h0);
    start_group(1, 0);
    start_group(2, 0);

    // no false pulse from a reset after an odd or an even number of events
    for (int parity = 0; parity < 2; parity++) begin
      fire_events(8'h08);
      wait_cycles(30);
      tmg_reset_with_event(4, 8'h00);
      wait_cycles(40);
      bus_read(16'h0058, value);
      core_reset(200.0);
      settle();
      for (int g = 0; g < 4; g++) bus_read(16'h0050 + 16'(4 * g), value);
      start_group(2, 0);
      start_group(1, 0);
      wait_cycles(40);
      bus_read(16'h0058, value);
      fire_events(8'h0C);
      wait_cycles(30);
    end
    for (int g = 0; g < 4; g++) bus_read(16'h0050 + 16'(4 * g), value);
    waiting_status();
  endtask

  // group 3 waiting at breakpoint index
  function automatic bit waits_at(input int index);
    seq_t q;
    q = hyps[0].seq[3];
    return q.running && q.length == 0 && q.ready && q.fetch_index == 7'(index);
  endfunction

  task automatic waiting_status();
    logic [31:0] value;
    int id, hits, tries;

    // groups 1 and 2 stopped
    bus_write(16'h0044, 32'h0);
    bus_write(16'h0048, 32'h0);

    // short durations, waited on after a run write and after a segment
    for (int k = 110; k <= 112; k++) begin
      bus_write(16'h2800 + 16'(k * 16), rand32());
      bus_write(16'h2800 + 16'(k * 16 + 4), 32'(rand_range(-90000, 90000)));
      bus_write(16'h2800 + 16'(k * 16 + 8), 32'(rand_range(-90000, 90000)));
    end
    bus_write(16'h2800 + 16'(112 * 16 + 12), control_word(0, 0, 0, 0));
    for (int duration = 1; duration <= 8; duration++) begin
      bus_write(16'h2800 + 16'(110 * 16 + 12), control_word(duration, 1, 5, 0));
      bus_write(16'h2800 + 16'(111 * 16 + 12), control_word(duration, 1, 5, 1));
      start_group(3, 110);
      for (int index = 110; index <= 111; index++) begin
        while (!waits_at(index)) @(posedge clk_core);
        bus_read(16'h005C, value);
        if (value[9:8] != 2'b11)
          fail($sformatf("SEQ_STATUS[3] reads %h while group 3 waits for line 5 at breakpoint %0d of duration %0d, the interface description gives running and waiting at 1",
                         value, index, duration));
        fire_events(8'h20);
      end
      while (hyps[0].seq[3].running) @(posedge clk_core);
      bus_read(16'h005C, value);
      if (value[9:8] != 2'b00)
        fail($sformatf("SEQ_STATUS[3] reads %h after line 5 released both breakpoints of duration %0d and the program ended, the interface description gives running and waiting at 0",
                       value, duration));
    end

    // duration 0 waiting on a silent line
    for (int k = 120; k <= 121; k++) begin
      bus_write(16'h2800 + 16'(k * 16), rand32());
      bus_write(16'h2800 + 16'(k * 16 + 4), 32'(rand_range(-90000, 90000)));
      bus_write(16'h2800 + 16'(k * 16 + 8), 32'(rand_range(-90000, 90000)));
    end
    bus_write(16'h2800 + 16'(120 * 16 + 12), control_word(64, 0, 0, 2));
    bus_write(16'h2800 + 16'(121 * 16 + 12), control_word(0, 1, 6, 0));
    hits = 0;
    tries = 0;
    for (int i = 0; i < 6; i++) begin
      real delta;
      longint decide;
      delta = 0.25 + 2.0 * i;
      start_group(3, 120);
      while (!(hyps[0].seq[3].running && hyps[0].seq[3].length != 0 && hyps[0].seq[3].index == 7'd120))
        @(posedge clk_core);
      decide = cyc - longint'(hyps[0].seq[3].position) + longint'(hyps[0].seq[3].length);
      if (decide - 2 < earliest_c1(delta)) begin
        fail($sformatf("bench: no read can reach cycle %0d with H1 %.2f ns before C1", decide, delta));
        continue;
      end
      place_transfer(0, 16'h005C, 0, decide - 2, delta, id);
      bus_wait(id);
      tries++;
      value = bus_rdata[id];
      if (bus_error[id] || bus_aborted[id] || bus_xfer[id] < 0) fail("read of SEQ_STATUS[3] refused");
      else begin
        longint performed;
        // an unexplained read has no performed cycle, and the one it was placed for stands in
        performed = bus_performed.exists(id) ? bus_performed[id] : xfers[bus_xfer[id]].pmin;
        if (performed == decide) hits++;
        if (value[9] || (performed <= decide && !value[8]))
          fail($sformatf("SEQ_STATUS[3] reads %h in cycle %0d, with a breakpoint of duration 0 that waits for line 6 decided in cycle %0d, the interface description gives waiting 0, and running 1 up to that cycle",
                         value, performed, decide));
      end
      bus_read(16'h005C, value);
      if (value[9:8] != 2'b00)
        fail($sformatf("SEQ_STATUS[3] reads %h after a breakpoint of duration 0 waiting for line 6 ended the program, the interface description gives running and waiting at 0",
                       value));
    end
    $display("events: waiting read at breakpoint durations 1 to 8, and in the decide cycle of a duration of 0 at %0d of %0d hclk phases",
             hits, tries);
    if (hits == 0) fail("bench: no SEQ_STATUS read was performed in the decide cycle of a duration of 0");
  endtask





  task automatic run_ahb();
    logic [31:0] value;
    int id, ids[$];
    logic [15:0] bad[8] = '{16'h0060, 16'h0100, 16'h03FC, 16'h3000, 16'h8000, 16'hFFFC, 16'h2FFD, 16'h0402};
    beam_on = 0;
    setup_cavities();
    // group 3 held at 45 degrees with a magnitude whose CORDIC amplitude saturates, and neither part clips
    cavity_amplitude[3] = 42000;
    cavity_angle[3] = 0.7853982;
    cavity_step[3] = 0.0;
    release_resets();
    // reset values and read-back
    for (int k = 0; k < 24; k++) bus_read(16'(4 * k), value);
    for (int k = 1; k < 24; k++) bus_write(16'(4 * k), (k >= 16 && k < 20) ? 32'hFFFF_FEFF : 32'hFFFF_FFFF);
    for (int k = 0; k < 24; k++) bus_read(16'(4 * k), value);
    for (int k = 1; k < 24; k++) if (k < 16 || k > 19) bus_write(16'(4 * k), rand32() & 32'hFFFF_FEFF);
    for (int k = 0; k < 24; k++) bus_read(16'(4 * k), value);
    bus_write(16'h0004, 32'h0);
    // tables, every one of them
    for (int k = 0; k < 4; k++) begin
      bus_write(16'h0400 + 16'(4 * rand_range(0, 255)), rand32());
      bus_write(16'h0800 + 16'(4 * rand_range(0, 255)), rand32());
      bus_write(16'h0C00 + 16'(4 * rand_range(0, 255)), rand32());
      bus_write(16'h1000 + 16'(k * 16'h800) + 16'(4 * rand_range(0, 511)), rand32());
    end
    bus_write(16'h07FC, 32'h1234_5678);
    bus_write(16'h0BFC, 32'h8765_4321);
    bus_write(16'h0FFC, 32'hA5A5_5A5A);
    bus_write(16'h2FFC, 32'h0F0F_F0F0);
    bus_read(16'h07FC, value);
    bus_read(16'h0BFC, value);
    bus_read(16'h0FFC, value);
    bus_read(16'h2FFC, value);
    // sizes, alignment and unmapped addresses
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      bus_issue(size % 2, 16'h0010, rand32(), id, 3'(size));
      ids.push_back(id);
    end
    foreach (bad[k]) begin
      bus_issue(k % 2, bad[k], rand32(), id);
      ids.push_back(id);
    end
    for (int k = 1; k < 4; k++) begin
      bus_issue(1, 16'h0014 + 16'(k), rand32(), id);
      ids.push_back(id);
    end
    foreach (ids[k]) begin
      bus_wait(ids[k]);
      if (!bus_error[ids[k]]) fail("malformed transfer not refused");
    end
    ids.delete();
    bus_read(16'h0010, value);
    bus_read(16'h0014, value);
    // back to back, mixed with idle, busy, unselected and waiting transfers
    for (int k = 0; k < 5; k++) bus_write(16'h0C00 + 16'(4 * k), rand32());
    for (int k = 0; k < 12; k++) begin
      bus_issue(k % 3 == 0, 16'h0C00 + 16'(4 * (k % 5)), rand32(), id);
      ids.push_back(id);
      if (k % 4 == 1) bus_issue(0, 16'h0010, 0, id, 3'd2, 2'b00);
      if (k % 4 == 2) bus_issue(0, 16'h0010, 0, id, 3'd2, 2'b01);
      if (k % 4 == 3) bus_issue(1, 16'h0010, rand32(), id, 3'd2, 2'b10, 0);
    end
    foreach (ids[k]) bus_wait(ids[k]);
    ids.delete();
    other_wait_cycles = 3;
    bus_write(16'h0018, 32'h0000_1234);
    bus_read(16'h0018, value);
    bus_read(16'h003C, value);
    if (value[31:16] != 16'hFFFF) fail($sformatf("CAVITY[3] %h below the amplitude limit", value));
    // breakpoint tables while their sequencer fetches
    for (int k = 0; k < 6; k++) begin
      bus_write(16'h1000 + 16'(k * 16), rand32());
      bus_write(16'h1000 + 16'(k * 16 + 4), rand32());
      bus_write(16'h1000 + 16'(k * 16 + 8), rand32());
      bus_write(16'h1000 + 16'(k * 16 + 12), control_word(k == 5 ? 0 : 8, 0, 0, 0));
    end
    for (int k = 0; k < 10; k++) bus_write(16'h1000 + 16'(4 * (40 + k)), rand32());
    for (int k = 0; k < 12; k++) begin
      if (k % 4 == 0) begin
        bus_issue(1, 16'h0040, 32'h100, id);
        ids.push_back(id);
      end
      bus_issue(k % 2, 16'h1000 + 16'(4 * (40 + k % 10)), rand32(), id);
      ids.push_back(id);
    end
    foreach (ids[k]) bus_wait(ids[k]);
    ids.delete();
    // while the core is in reset
    rst_core_n = 0;
    wait_ns(60.37);
    bus_issue(1, 16'h0010, 32'h5555, id);
    ids.push_back(id);
    bus_issue(0, 16'h0010, 0, id);
    ids.push_back(id);
    foreach (ids[k]) bus_wait(ids[k]);
    foreach (ids[k]) if (!bus_error[ids[k]]) fail("access with the core in reset not refused");
    ids.delete();
    wait_ns(150.37);
    rst_core_n = 1;
    settle();
    bus_read(16'h0010, value);
    // no cavity result before the first samples after a core reset
    rst_rx_n = 0;
    core_reset(200.0);
    settle();
    for (int g = 0; g < 4; g++) bus_read(16'h0030 + 16'(4 * g), value);
    rst_rx_n = 1;
    // after a core release, one transfer at each of the first eight hclk edges
    begin
      string answers;
      answers = "";
      for (int edge_index = 1; edge_index <= 8; edge_index++) begin
        bus_idle();
        @(posedge hclk);
        #1.37;
        rst_core_n = 0;
        #200.0;
        @(posedge hclk);
        if (edge_index == 1) begin
          #0.5;
          bus_issue(0, 16'h0000, 0, id);
          #4.5;
          rst_core_n = 1;
        end else begin
          #5.0;
          rst_core_n = 1;
          repeat (edge_index - 1) @(posedge hclk);
          #0.5;
          bus_issue(edge_index % 2, 16'h0014, 32'(edge_index), id);
        end
        bus_wait(id);
        if (xfers[bus_xfer[id]].take_edge - core_rise_edges != edge_index)
          fail($sformatf("bench: transfer meant for hclk edge %0d after the release taken at edge %0d", edge_index,
                         xfers[bus_xfer[id]].take_edge - core_rise_edges));
        answers = {answers, bus_error[id] ? "E" : "O"};
      end
      $display("ahb: transfers at hclk edges 1 to 8 after rst_core_n rose answered %s", answers);
    end
    settle();
    // the first cycle after a bus reset, twice
    bus_reset_then(1, 16'h0010, 32'h0000_0077, id);
    bus_wait(id);
    if (bus_error[id] || bus_aborted[id]) fail("transfer in the first cycle after hresetn not taken");
    bus_reset_then(0, 16'h0010, 0, id);
    bus_wait(id);
    if (bus_error[id] || bus_aborted[id] || bus_rdata[id] != 32'h77) fail("read in the first cycle after hresetn wrong");
    bus_reset_sweep();
    bus_reset_waiting();
    bus_read(16'h0000, value);
    if (value != 32'h4C4C_5246) fail("ID");
  endtask

  // hresetn falling from two hclk cycles before the launch edge H1 of a write to one after it. While
  // hresetn is low the master drives the address of the write before and junk data, so that a request
  // made of parts of two transfers shows in the read-back.
  task automatic bus_reset_sweep();
    logic [15:0] earlier_addr[3] = '{16'h001C, 16'h0C00 + 16'(4 * 150), 16'h2000 + 16'(4 * 300)};
    logic [15:0] probe_addr[3] = '{16'h0020, 16'h0C00 + 16'(4 * 151), 16'h2000 + 16'(4 * 301)};
    logic [31:0] probe_old[3];
    int lost, whole, trials;
    lost = 0;
    whole = 0;
    trials = 0;
    for (int k = 0; k < 3; k++) begin
      probe_old[k] = rand32();
      bus_write(probe_addr[k], probe_old[k]);
    end
    for (int step = -160; step <= 80; step++) begin
      realtime edge_seen, fall, launch_edge;
      real offset;
      logic [31:0] earlier, written, seen_probe, seen_earlier;
      bit near, presented, may_lose, may_keep;
      int k, id, read_id;
      near = 0;
      for (int e = -160; e <= 80; e += 80) if (step >= e - 3 && step <= e + 3) near = 1;
      if (step % 4 != 0 && !near) continue;
      offset = 0.25 * step;
      k = trials % 3;
      trials++;
      earlier = rand32();
      written = rand32();
      bus_write(earlier_addr[k], earlier);
      bus_idle();
      reset_haddr = earlier_addr[k];
      reset_haddr_set = 1;

      // address phase at the second edge after this one, H1 at the third
      @(posedge hclk);
      edge_seen = $realtime;
      #1.5;
      bus_issue(1, probe_addr[k], written, id);
      launch_edge = edge_seen + 60.0;
      fall = launch_edge + offset;
      #(fall - $realtime);
      hresetn = 0;
      presented = !(bus_queue.size() > 0 && bus_queue[0].id == id);
      if (!presented) begin
        void'(bus_queue.pop_front());
        bus_done[id] = 1;
        bus_aborted[id] = 1;
      end

      // released after two edges, with a read in the first cycle after it
      repeat (2) @(posedge hclk);
      #2;
      bus_issue(0, probe_addr[k], 0, read_id);
      hresetn_release = 1;
      bus_wait(read_id);
      reset_haddr_set = 0;
      seen_probe = bus_rdata[read_id];
      if (bus_error[read_id] || bus_aborted[read_id])
        fail($sformatf("hresetn %.2f ns from H1: read in the first cycle after the release not taken", offset));
      bus_read(earlier_addr[k], seen_earlier);

      // before H0 the transfer is not taken, after it the request goes whole at H1
      may_keep = presented && fall > launch_edge - 20.0 - SETUP_WINDOW;
      may_lose = !presented || fall <= launch_edge - 20.0;
      if (seen_earlier != earlier)
        fail($sformatf("hresetn %.2f ns from H1: %h reads %h after its write of %h", offset, earlier_addr[k],
                       seen_earlier, earlier));
      if (seen_probe != written && seen_probe != probe_old[k])
        fail($sformatf("hresetn %.2f ns from H1: %h reads %h, neither its old word %h nor the written %h%s", offset,
                       probe_addr[k], seen_probe, probe_old[k], written,
                       seen_probe == earlier ? ", but the data of the write before" : ""));
      else if (seen_probe == written && !may_keep)
        fail($sformatf("hresetn %.2f ns from H1: write to %h performed, though hresetn fell before its address phase",
                       offset, probe_addr[k]));
      else if (seen_probe == probe_old[k] && !may_lose)
        fail($sformatf("hresetn %.2f ns from H1: write to %h lost, though its address phase was taken", offset,
                       probe_addr[k]));
      if (seen_probe == written) begin
        whole++;
        probe_old[k] = written;
      end else lost++;
    end
    $display("ahb: hresetn fell at %0d phases from H1-40 to H1+20 ns: write not taken %0d times, performed whole %0d times",
             trials, lost, whole);
    if (trials < 61) fail("hresetn sweep cut short");
  endtask

  // A read b is launched at E1 and cut off by hresetn, and a write c of HARMONIC, taken at E4 in the
  // first cycle after the release, waits for b from its H1 at E5. b's C1 lies delta after E1, so its
  // acknowledge at C7 comes 8 - delta ns before E5, or after E5 when delta is over 8. hresetn falls
  // again between E6 and E7, or one edge earlier or later. c takes its address and data at the
  // second hclk edge after the first one that follows b's acknowledge and is launched at the next,
  // so it is performed only when that edge samples hresetn high, which is E7 with the fall after it.
  task automatic bus_reset_waiting();
    real deltas[6] = '{0.25, 2.75, 5.25, 7.75, 9.25, 11.75};
    logic [31:0] old_value, seen;
    longint c1;
    realtime launch;
    int read_id, write_id, performed, kept;
    bit expected;
    performed = 0;
    kept = 0;
    bus_write(16'h0020, 32'h0123_4567);
    bus_write(16'h0948, rand32());
    foreach (deltas[d]) begin
      for (int shift = -1; shift <= 1; shift++) begin
        string fall, side, timing;
        if (shift < 0) fall = "falling before";
        else if (shift == 0) fall = "sampled low from";
        else fall = "falling after";
        side = (deltas[d] < 8.0) ? "before" : "after";
        timing = $sformatf("hresetn %s E7, b acknowledged %.2f ns %s E5", fall,
                           deltas[d] < 8.0 ? 8.0 - deltas[d] : deltas[d] - 8.0, side);
        pins_note = {", ", timing};
        old_value = {8'(16 + 8 * d + shift), 8'(rand32()), 8'(rand32()), 8'(rand32())};
        bus_write(16'h001C, old_value);
        c1 = earliest_c1(deltas[d]);
        launch = edge_at(c1) - deltas[d];
        place_transfer(0, 16'h0948, 0, c1, deltas[d], read_id);
        #(launch + 1.0 - $realtime);
        hresetn = 0;

        // c in the first cycle after the release
        @(posedge hclk);
        #2;
        bus_issue(1, 16'h001C, 32'h2E03_0201, write_id);
        hresetn_release = 1;
        while (!bus_xfer.exists(write_id)) @(posedge hclk);
        expected = shift == 1 && deltas[d] < 8.0;
        if (bus_xfer[write_id] >= 0) xfers[bus_xfer[write_id]].outcome = expected;

        // second fall, sampled at two edges
        repeat (2 + shift) @(posedge hclk);
        #2;
        hresetn = 0;
        @(posedge hclk);
        #2;
        hresetn_release = 1;
        while (!hresetn) @(posedge hclk);
        bus_read(16'h001C, seen);

        if (bus_xfer[read_id] < 0 || xfers[bus_xfer[read_id]].pmin - 2 != c1 || bus_xfer[write_id] < 0
            || xfers[bus_xfer[write_id]].take_edge != xfers[bus_xfer[read_id]].take_edge + 4)
          fail($sformatf("bench: %s, not placed as meant", timing));
        if (!bus_aborted[read_id] || !bus_aborted[write_id])
          fail($sformatf("%s: a response before the release", timing));
        if (seen != (expected ? 32'h2E03_0201 : old_value))
          fail($sformatf("%s: HARMONIC reads %h, expected %h (write %s)", timing, seen,
                         expected ? 32'h2E03_0201 : old_value, expected ? string'("taken at E7") : string'("dropped")));
        if (seen == 32'h2E03_0201) performed++;
        else kept++;
      end
    end
    pins_note = "";
    $display("ahb: write waiting behind a read cut off by hresetn, hresetn falling again around E7 at %0d phases: performed %0d times, dropped %0d times",
             $size(deltas), performed, kept);
  endtask

  // transfers placed against clk_core

  logic [15:0] amp_history[4][0:255];

  function automatic realtime edge_at(input longint n);
    return edge_time[cyc % 4096] + core_period * real'(n - cyc);
  endfunction

  // the first core edge that can be C1 of a transfer placed now with H1 delta ns before it
  function automatic longint earliest_c1(input real delta);
    longint n;
    n = cyc + 1;
    while (edge_at(n) - delta < $realtime + 84.0) n++;
    return n;
  endfunction

  // a transfer whose launch edge H1 lies delta ns before core edge c1, made by stretching one low
  // phase of hclk by up to 20 ns
  task automatic place_transfer(input bit write, input logic [15:0] addr, input logic [31:0] data,
                                input longint c1, input real delta, output int id);
    realtime launch, edge_seen, stretch;
    launch = edge_at(c1) - delta;
    bus_idle();
    forever begin
      @(posedge hclk);
      edge_seen = $realtime;
      #1.5;
      stretch = launch - 60.0 - edge_seen;
      if (stretch < 20.0) break;
    end
    if (stretch < 0.0) fail($sformatf("bench: no hclk edge launches a transfer %.2f ns before cycle %0d", delta, c1));
    else hclk_stretch = stretch;
    bus_issue(write, addr, data, id);
  endtask

  // write-back cycle of the earliest bunch in flight that writes back from cycle after on
  function automatic longint next_writeback(input longint after, output int slot);
    longint best, due;
    core_model h;
    h = hyps[0];
    best = -1;
    slot = 0;
    for (int k = 0; k < BUNCHES; k++) begin
      if (!h.bunch[k].valid || h.bunch[k].drop || h.bunch[k].magnitude < {2'b00, h.r.mag_threshold}) continue;
      due = longint'(h.bunch[k].t1) + 15;
      if (due >= after && (best < 0 || due < best)) begin
        best = due;
        slot = h.bunch[k].slot;
      end
    end
    return best;
  endfunction

  // a cycle from after on whose neighbours carry no integrator write-back
  function automatic longint clear_cycle(input longint after);
    longint due, next;
    int slot;
    due = after;
    forever begin
      next = next_writeback(due - 1, slot);
      if (next < 0 || next > due + 1) return due;
      due++;
    end
  endfunction

  // segment durations of each group's program, and the amplitude steps of group 1
  int program_length[4][32];
  int amp_step[32];

  // the earliest segment start from cycle after on, with the program running as written
  function automatic longint segment_after(input int g, input longint after);
    seq_t q;
    longint start;
    int index;
    q = hyps[0].seq[g];
    if (q.length == 0) begin
      start = cyc;
      index = q.fetch_index;
    end else begin
      start = cyc - longint'(q.position) + longint'(q.length);
      index = q.index + 1;
    end
    while (start < after) begin
      start += program_length[g][index % 32];
      index++;
    end
    return start;
  endfunction

  task automatic keep_program(input int g);
    if (hyps[0].seq[g].running && hyps[0].seq[g].index < 16 && (hyps[0].seq[g].ready || hyps[0].seq[g].length != 0))
      return;
    bus_write(16'h0040 + 16'(4 * g), 32'h100);
    while (!(hyps[0].seq[g].running && hyps[0].seq[g].length != 0)) @(posedge clk_core);
  endtask

  typedef struct {
    int  kind;
    real delta;
    int  length;
  } probe_t;
  probe_t probes[$];

  localparam int PROBE_KINDS = 10;
  string probe_name[PROBE_KINDS] = '{"register read", "register write", "slot-table write", "slot-table read",
                                     "breakpoint write", "breakpoint read", "breakpoint write behind a fetch",
                                     "breakpoint read behind a fetch", "integrator write held by a write-back",
                                     "integrator read in a write-back cycle"};
  int probe_low[PROBE_KINDS] = '{7, 7, 8, 9, 8, 9, 8, 9, 9, 10};
  int probe_high[PROBE_KINDS] = '{8, 8, 9, 10, 11, 12, 11, 12, 9, 10};

  task automatic probe(input int kind, input bit write, input logic [15:0] addr, input logic [31:0] data,
                       input longint c1, input real delta, input int busy, output logic [31:0] rdata);
    int id, x;
    place_transfer(write, addr, data, c1, delta, id);
    bus_wait(id);
    rdata = bus_rdata[id];
    x = bus_xfer[id];
    if (bus_error[id] || bus_aborted[id] || x < 0) begin
      fail($sformatf("%s of %h refused", probe_name[kind], addr));
      return;
    end
    if (xfers[x].pmin - 2 != c1)
      fail($sformatf("bench: %s placed with C1 in cycle %0d, not %0d", probe_name[kind], xfers[x].pmin - 2, c1));
    if (!bus_busy.exists(id) || bus_busy[id] != busy)
      fail($sformatf("bench: %s waited %0d cycles for its port, not %0d", probe_name[kind],
                     bus_busy.exists(id) ? bus_busy[id] : -1, busy));
    if (bus_length[id] < probe_low[kind] || bus_length[id] > probe_high[kind])
      fail($sformatf("%s with H1 %.2f ns before C1: data phase of %0d hclk cycles, the interface description gives %0d to %0d",
                     probe_name[kind], delta, bus_length[id], probe_low[kind], probe_high[kind]));
    probes.push_back('{kind: kind, delta: delta, length: bus_length[id]});
  endtask

  // a run write performed in cycle w, and group 1 at the pins: the outputs hold until the first
  // new segment starts in w + 7, which steps by breakpoint 0's increment and lands on its target
  task automatic check_run_write(input longint w, input logic [15:0] target);
    logic [15:0] held;
    longint landing;
    landing = w + 7 + longint'(program_length[1][0]);
    while (cyc < landing + 3) @(posedge clk_core);
    held = amp_history[1][(w + 2) % 256];
    for (longint t = w + 3; t <= w + 9; t++)
      if (amp_history[1][t % 256] != held)
        fail($sformatf("run write in cycle %0d: group 1 amplitude %h in cycle %0d, held %h until its first segment",
                       w, amp_history[1][t % 256], t - 2, held));
    if (amp_history[1][(w + 10) % 256] != held + 16'(amp_step[0]))
      fail($sformatf("run write in cycle %0d: group 1 amplitude %h in cycle %0d, expected %h from breakpoint 0 started in cycle %0d",
                     w, amp_history[1][(w + 10) % 256], w + 8, held + 16'(amp_step[0]), w + 7));
    if (amp_history[1][(landing + 2) % 256] != target)
      fail($sformatf("run write in cycle %0d: group 1 amplitude %h in cycle %0d, expected the target %h of breakpoint 0",
                     w, amp_history[1][(landing + 2) % 256], landing, target));
  endtask

  task automatic run_bus_timing();
    logic [31:0] value, word;
    logic [15:0] addr, target[32];
    logic [31:0] written[logic [15:0]];
    int run_hits[int];
    int id, slot;
    longint due;
    beam_on = 1;
    setup_cavities();
    release_resets();

    // four bunches a turn, so that write-backs come often
    turn_length = 64;
    slot_count = 4;
    for (int b = 0; b < 4; b++) begin
      write_window(b, 4 + 16 * b, 7 + 16 * b);
      slot_amplitude[b] = rand_range(5000, 12000);
      bus_write(16'h0800 + 16'(4 * b), rand32());
      bus_write(16'h0C00 + 16'(4 * b), rand32() >> 4);
    end
    set_register(16'h0008, 32'd600);
    set_register(16'h000C, 32'd2);
    set_register(16'h0010, 32'd200);
    set_register(16'h0014, 32'd1500);
    set_register(16'h0018, 32'd150);
    set_register(16'h001C, 32'h0605_0403);
    set_register(16'h0004, 32'h103);

    // group 0 fetches every 20 cycles, group 1 has a distinct duration and amplitude step in each breakpoint
    for (int k = 0; k <= 24; k++) begin
      program_length[0][k] = 20;
      bus_write(16'h1000 + 16'(16 * k), rand32());
      bus_write(16'h1000 + 16'(16 * k + 4), rand32());
      bus_write(16'h1000 + 16'(16 * k + 8), rand32());
      bus_write(16'h1000 + 16'(16 * k + 12), control_word(k == 24 ? 0 : 20, 0, 0, rand_range(0, 3)));
    end
    for (int k = 0; k <= 24; k++) begin
      program_length[1][k] = 12 + k % 16;
      amp_step[k] = 3 + 7 * k;
      target[k] = 16'(rand32());
      bus_write(16'h1800 + 16'(16 * k), {16'(rand32()), target[k]});
      bus_write(16'h1800 + 16'(16 * k + 4), 32'(amp_step[k]) << 16);
      bus_write(16'h1800 + 16'(16 * k + 8), rand32());
      bus_write(16'h1800 + 16'(16 * k + 12), control_word(k == 24 ? 0 : program_length[1][k], 0, 0, 0));
    end
    start_group(0, 0);
    start_group(1, 0);
    wait_turn();

    // each access at 24 phases of H1 against clk_core
    for (int i = 0; i < 24; i++) begin
      real delta;
      int busy;
      delta = 0.25 + 0.5 * i;

      // registers
      word = 32'(rand_range(100, 400));
      probe(1, 1, 16'h0010, word, earliest_c1(delta), delta, 0, value);
      probe(0, 0, 16'h0010, 0, earliest_c1(delta), delta, 0, value);
      if (value != word) fail($sformatf("GAIN_P reads %h after a write of %h", value, word));

      // slot tables, on rows the beam does not use, away from write-backs
      addr = 16'h0400 + 16'h0400 * 16'(i % 3) + 16'(4 * (64 + i));
      word = rand32();
      written[addr] = word;
      probe(2, 1, addr, word, clear_cycle(earliest_c1(delta) + 2) - 2, delta, 0, value);
      probe(3, 0, addr, 0, clear_cycle(earliest_c1(delta) + 2) - 2, delta, 0, value);
      if (value != word) fail($sformatf("%h reads %h after a write of %h", addr, value, word));

      // breakpoint table of an idle group
      addr = 16'h2800 + 16'(4 * (160 + i));
      word = rand32();
      written[addr] = word;
      probe(4, 1, addr, word, earliest_c1(delta), delta, 0, value);
      probe(5, 0, addr, 0, earliest_c1(delta), delta, 0, value);
      if (value != word) fail($sformatf("%h reads %h after a write of %h", addr, value, word));

      // group 0's table during a fetch, due when the fetch has busy read cycles left
      addr = 16'h1000 + 16'(4 * (400 + i));
      word = rand32();
      written[addr] = word;
      for (int pass = 0; pass < 2; pass++) begin
        busy = 1 + (i + 2 * pass) % 4;
        keep_program(0);
        due = segment_after(0, earliest_c1(delta) + 2 - 1 - (4 - busy)) + 1 + (4 - busy);
        probe(6 + pass, pass == 0, addr, word, due - 2, delta, busy, value);
      end
      if (value != word) fail($sformatf("%h reads %h after a write of %h", addr, value, word));

      // integrators in a write-back cycle: a write to another slot, a read of the same slot
      for (int pass = 0; pass < 2; pass++) begin
        due = -1;
        while (due < 0) begin
          due = next_writeback(earliest_c1(delta) + 2, slot);
          if (due < 0) @(posedge clk_core);
        end
        if (pass == 0) probe(8, 1, 16'h0C00 + 16'(4 * ((slot + 2) % 4)), rand32() >> 4, due - 2, delta, 1, value);
        else probe(9, 0, 16'h0C00 + 16'(4 * slot), 0, due - 2, delta, 1, value);
      end

      // a run write in cycle w = t0 + k of a segment that starts in t0: k = 0 in its start cycle,
      // 1 to 6 in its fetch of the next breakpoint, 7 once that breakpoint is ready
      begin
        int k;
        longint w;
        k = i % 8;
        keep_program(1);
        w = segment_after(1, earliest_c1(delta) + 2 - k) + k;
        place_transfer(1, 16'h0044, 32'h100, w - 2, delta, id);
        bus_wait(id);
        if (bus_error[id] || bus_aborted[id] || !bus_performed.exists(id) || bus_performed[id] != w)
          fail($sformatf("bench: run write meant for cycle %0d performed in %0d", w,
                         bus_performed.exists(id) ? bus_performed[id] : -1));
        else begin
          int expected_state;
          expected_state = (k == 0) ? 8 : k;
          if (bus_fetch_state[id] != expected_state)
            fail($sformatf("bench: run write in cycle %0d met sequencer state %0d, not %0d", w, bus_fetch_state[id],
                           expected_state));
          run_hits[bus_fetch_state[id]]++;
          check_run_write(w, target[0]);
        end
      end
    end

    // table words read back
    foreach (written[a]) begin
      bus_read(a, value);
      if (value != written[a]) fail($sformatf("%h reads %h, written %h", a, value, written[a]));
    end

    // phases and sequencer states reached
    for (int kind = 0; kind < PROBE_KINDS; kind++) begin
      int low, high, phases;
      bit phase_seen[int];
      low = 99;
      high = 0;
      foreach (probes[k]) begin
        if (probes[k].kind != kind) continue;
        phase_seen[$rtoi(probes[k].delta * 100.0 + 0.5)] = 1;
        if (probes[k].length < low) low = probes[k].length;
        if (probes[k].length > high) high = probes[k].length;
      end
      phases = phase_seen.size();
      $display("bus_timing: %s at %0d phases, data phase %0d to %0d hclk cycles (interface description %0d to %0d)",
               probe_name[kind], phases, low, high, probe_low[kind], probe_high[kind]);
      if (phases < 20) fail($sformatf("%s reached at %0d phases of hclk only", probe_name[kind], phases));
    end
    begin
      string covered;
      covered = "";
      foreach (run_hits[state]) covered = {covered, $sformatf(" %0d", state)};
      $display("bus_timing: run writes met sequencer states%s (1 to 6 fetch cycles, 7 ready, 8 segment start)", covered);
      for (int state = 1; state <= 8; state++)
        if (!run_hits.exists(state)) fail($sformatf("no run write met sequencer state %0d", state));
    end
  endtask

  task automatic run_scenario();
    int s_count, m_count, n_count, bunch_base, done;
    logic [31:0] value;
    s_count = bunch_words[1];
    m_count = bunch_words[2];
    n_count = bunch_words[0];
    bunch_base = 13 + 3 * s_count + 2 * m_count;
    rx_period_ps = 15625;
    rst_core_n = 0;
    rst_tmg_n = 0;
    hresetn = 0;
    rst_rx_n = 0;
    playback = 1;
    playback_index = 1 << 30;
    #237.37;
    rst_tmg_n = 1;
    @(posedge hclk);
    #1;
    hresetn = 1;
    #17.37;
    rst_core_n = 1;
    settle();
    for (int k = 0; k < 8; k++) set_register(16'h0004 + 16'(4 * k), bunch_words[3 + k]);
    for (int b = 0; b < s_count; b++) begin
      bus_write(16'h0400 + 16'(4 * b), bunch_words[13 + 3*b]);
      bus_write(16'h0800 + 16'(4 * b), bunch_words[14 + 3*b]);
      bus_write(16'h0C00 + 16'(4 * b), bunch_words[15 + 3*b]);
    end
    playback_from_release = 1;
    rst_rx_n = 1;
    done = 0;
    note_t1.delete();
    while (done < n_count) begin
      @(posedge clk_core);
      if (note_t1.size() > done && cyc >= note_t1[done] + 19) begin
        int slot;
        slot = bunch_words[bunch_base + 4*done + 2][23:16];
        bus_read(16'h0024, value);
        if (value != bunch_words[bunch_base + 4*done + 1])
          fail($sformatf("scenario bunch %0d: TERM %h, file %h", done, value, bunch_words[bunch_base + 4*done + 1]));
        bus_read(16'h0028, value);
        if (value != bunch_words[bunch_base + 4*done + 2])
          fail($sformatf("scenario bunch %0d: LAST_BUNCH %h, file %h", done, value, bunch_words[bunch_base + 4*done + 2]));
        bus_read(16'h0C00 + 16'(4 * slot), value);
        if (value != bunch_words[bunch_base + 4*done + 3])
          fail($sformatf("scenario bunch %0d: integrator %h, file %h", done, value, bunch_words[bunch_base + 4*done + 3]));
        done++;
      end
    end
    $display("scenario: %0d bunches checked through the bus", done);
  endtask

  bit trace = 0;
  initial trace = $test$plusargs("trace");
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.0;
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(test_name.len());
    for (int k = 0; k < test_name.len(); k++) rng = (rng << 5) ^ (rng >> 3) ^ 64'(test_name[k]);
    if (rng == 0) rng = 1;
    void'(rand32());
    $display("run %s seed %0d clk_core %.3f ns", test_name, seed, core_period);
    check_vectors();
    case (test_name)
      "workload": begin
        rx_period_ps = 15625;
        rx_target_ps = 15625;
        run_workload(0);
        $display("FIGURE setpoint_rate_pct %0d", running_cycles == 0 ? 0 : int'((100 * valid_cycles) / running_cycles));
        $display("FIGURE sample_rate_pct %0d", offered == 0 ? 0 : int'((100 * taken) / offered));
        $display("FIGURE bunch_latency_cycles %0d", worst_latency);
        $display("FIGURE cycles %0d", cyc);
        $display("workload: %0d bunch latencies read from the pins, %0d of %0d samples taken, %0d of %0d setpoints valid, %0d event pulses, at most %0d hypotheses",
                 latency_samples, taken, offered, valid_cycles, running_cycles, pulses_seen, max_hyps);
        if (running_cycles == 0 || valid_cycles != running_cycles) fail("setpoints missing while the groups run");
        if (offered == 0 || taken != offered) fail("samples lost");
        if (latency_samples == 0 || worst_latency > 21) fail("bunch latency not measured or above its bound");
      end
      "rx_clock": run_rx_clock();
      "resets": run_resets();
      "crossings": run_crossings();
      "shift_mode": run_shift_mode();
      "collide": run_collide();
      "short_turn": run_short_turn();
      "events": run_events();
      "ahb": run_ahb();
      "bus_timing": run_bus_timing();
      "scenario": run_scenario();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(40);
    $display("%s: %0d core cycles, %0d bus transfers, %0d refused, %0d timed from H1, at most %0d hypotheses", test_name,
             cyc, bus_transfers, bus_errors, bus_timed, max_hyps);
    begin
      string counts;
      bit seen[int];
      counts = "";
      foreach (hyps[k]) seen[hyps[k].engines] = 1;
      foreach (seen[e]) counts = {counts, $sformatf(" %0d", e)};
      $display("%s: CAV_ENGINES consistent with%s", test_name, counts);
    end
    $display("%s: receive-side resets read as first capture on edge 3 %0d times, on edge 2 %0d, open %0d, first write on edge 2 %0d times, on edge 3 %0d, open %0d, last write after the fall left out %0d times, taken %0d, open %0d",
             test_name, reading_clear[0], reading_set[0], reading_open[0], reading_clear[1], reading_set[1], reading_open[1],
             reading_clear[2], reading_set[2], reading_open[2]);
    finish_run();
  end

  initial begin
    #2000000;
    fail("watchdog: the run did not finish");
    finished = 1;
    $display("BENCH FAIL");
    $finish;
  end

endmodule
