`timescale 1ns / 1ps

module bridge_race_tb;

  localparam int REF = 0;
  localparam int OLD = 1;
  localparam int NEW = 2;

  localparam realtime HCLK_FIRST_EDGE = 10.0;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime CORE_PERIOD = 12.0;
  localparam realtime RACE_OFFSET = 0.1;
  localparam realtime RESET_LENGTH = 220.0;
  localparam int      TIMEOUT_CYCLES = 40;
  localparam int      RELEASE_EDGES = 6;

  localparam logic [15:0] REGISTER_ADDRESS = 16'h001C;
  localparam logic [15:0] TABLE_ADDRESS = 16'h0494;

  // pins
  logic        clk_core = 0;
  logic        clk_rx = 0;
  logic        rst_rx_n = 0;
  logic [79:0] rx_iq = '0;
  logic [4:0]  rx_mark = '0;
  logic        hclk = 0;
  logic        ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        clk_tmg = 0;
  logic        rst_tmg_n = 0;
  logic [7:0]  evt_pulse = '0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;

  logic        core_reset_n [3] = '{default: 1'b0};
  logic        bus_reset_n [3] = '{default: 1'b0};
  wire         bus_ready [3];
  wire         bus_error [3];
  wire  [31:0] bus_rdata [3];

  // dut_ref never sees the raced fall of rst_core_n or hresetn. dut_old sees it just after an hclk
  // or clk_rx edge, and dut_new just before the same edge, where it then takes a mixture of both
  // instances' flops.
  llrf dut_ref (
      .*,
      .hresetn       (bus_reset_n[REF]),
      .rst_core_n    (core_reset_n[REF]),
      .ahb_hready    (bus_ready[REF]),
      .ahb_hrdata    (bus_rdata[REF]),
      .ahb_hreadyout (bus_ready[REF]),
      .ahb_hresp     (bus_error[REF]),
      .clk_tx        (),
      .tx_amp        (),
      .tx_phase      (),
      .tx_valid      (),
      .scan_out      ()
  );

  llrf dut_old (
      .*,
      .hresetn       (bus_reset_n[OLD]),
      .rst_core_n    (core_reset_n[OLD]),
      .ahb_hready    (bus_ready[OLD]),
      .ahb_hrdata    (bus_rdata[OLD]),
      .ahb_hreadyout (bus_ready[OLD]),
      .ahb_hresp     (bus_error[OLD]),
      .clk_tx        (),
      .tx_amp        (),
      .tx_phase      (),
      .tx_valid      (),
      .scan_out      ()
  );

  llrf dut_new (
      .*,
      .hresetn       (bus_reset_n[NEW]),
      .rst_core_n    (core_reset_n[NEW]),
      .ahb_hready    (bus_ready[NEW]),
      .ahb_hrdata    (bus_rdata[NEW]),
      .ahb_hreadyout (bus_ready[NEW]),
      .ahb_hresp     (bus_error[NEW]),
      .clk_tx        (),
      .tx_amp        (),
      .tx_phase      (),
      .tx_valid      (),
      .scan_out      ()
  );

  // clocks
  always #(HCLK_PERIOD / 2) hclk = !hclk;
  always #8.0 clk_tmg = !clk_tmg;

  // the low phase of clk_core is stretched once to set its phase against hclk
  realtime core_stretch = 0;
  realtime core_last_rise = 0;

  initial begin
    #3.0;
    forever begin
      clk_core = 1;
      core_last_rise = $realtime;
      #(CORE_PERIOD / 2);
      clk_core = 0;
      #(CORE_PERIOD / 2 + core_stretch);
      core_stretch = 0;
    end
  end

  // random numbers
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic realtime random_time(input realtime span);
    return span * real'(random32() % 100000) / 100000.0;
  endfunction

  // time
  function automatic realtime edge_time(input int index);
    return HCLK_FIRST_EDGE + HCLK_PERIOD * index;
  endfunction

  function automatic int last_edge();
    return int'($floor(($realtime - HCLK_FIRST_EDGE) / HCLK_PERIOD));
  endfunction

  function automatic realtime real_modulo(input realtime value, input realtime span);
    return value - span * $floor(value / span);
  endfunction

  task automatic wait_until(input realtime when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // makes the first clk_core rise at or after edge index land phase ns after it
  task automatic set_core_phase(input int index, input realtime phase);
    @(posedge clk_core);
    #1.0;
    core_stretch = real_modulo(edge_time(index) + phase - (core_last_rise + CORE_PERIOD), CORE_PERIOD);
  endtask

  // results
  typedef enum int {PENDING, OKAY, ERROR, BROKEN, STUCK} outcome_t;

  outcome_t    outcome [3];
  int          end_edge [3];
  logic [31:0] end_data [3];
  string       problem [3];

  int          case_count = 0;
  int          failed_count = 0;
  int          differing_count = 0;
  int          bus_differing_count = 0;
  string       case_failures [$];

  // The hclk copy of the core reset takes two edges, so a fall up to two edges ahead of the last
  // cycle can still leave the OKAY response. Setting okay_edges=0 and error_edges=5 checks the
  // wording of the interface description instead.
  int          okay_edges = 2;
  int          error_edges = 6;

  realtime     longest_error = 0;
  int          longest_edges = 0;
  string       longest_case = "";

  function automatic string outcome_name(input int index);
    case (outcome[index])
      OKAY:    return "OKAY";
      ERROR:   return "ERROR";
      BROKEN:  return "BROKEN";
      STUCK:   return "STUCK";
      default: return "PENDING";
    endcase
  endfunction

  // edges are named from A, the edge that ends the address phase
  function automatic string edge_name(input int offset);
    if (offset == 0) return "A";
    return $sformatf("A%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  function automatic string target_name(input bit table_word);
    if (table_word) return "table";
    return "register";
  endfunction

  function automatic string direction_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string instance_name(input int index);
    return index == REF ? "dut_ref" : index == OLD ? "dut_old" : "dut_new";
  endfunction

  function automatic void fail(input string text);
    case_failures.push_back(text);
  endfunction

  // one AHB-Lite response per instance, judged in the middle of every cycle
  bit error_seen [3];

  task automatic judge_cycle(input int index, input int edge_index);
    case ({bus_ready[index], bus_error[index]})
      2'b00: begin
        if (error_seen[index]) begin
          outcome[index] = BROKEN;
          problem[index] = "ERROR first cycle followed by a wait state";
          end_edge[index] = edge_index;
        end else if (bus_rdata[index] != 0) begin
          problem[index] = $sformatf("hrdata 0x%08h in a wait state", bus_rdata[index]);
        end
      end
      2'b10: begin
        if (error_seen[index]) begin
          outcome[index] = BROKEN;
          problem[index] = "ERROR first cycle followed by OKAY";
        end else begin
          outcome[index] = OKAY;
        end
        end_edge[index] = edge_index;
        end_data[index] = bus_rdata[index];
      end
      2'b01: begin
        if (error_seen[index]) begin
          outcome[index] = BROKEN;
          problem[index] = "hresp 1 with hreadyout 0 for two cycles";
          end_edge[index] = edge_index;
        end
        error_seen[index] = 1;
      end
      default: begin
        if (error_seen[index]) begin
          outcome[index] = ERROR;
        end else begin
          outcome[index] = BROKEN;
          problem[index] = "one-cycle ERROR, hresp 1 with hreadyout 1";
        end
        end_edge[index] = edge_index;
      end
    endcase
  endtask

  // address phase in the cycle that ends at address_edge, IDLE after it
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          input int address_edge);
    bit pending;

    wait_until(edge_time(address_edge - 1) + 1.0);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    for (int index = 0; index < 3; index++) begin
      outcome[index] = PENDING;
      problem[index] = "";
      end_edge[index] = 0;
      end_data[index] = 0;
      error_seen[index] = 0;
    end

    wait_until(edge_time(address_edge) - HCLK_PERIOD / 2);
    for (int index = 0; index < 3; index++) begin
      if (!bus_ready[index] || bus_error[index]) begin
        outcome[index] = BROKEN;
        problem[index] = "not idle in the address phase";
      end
    end

    wait_until(edge_time(address_edge) + 1.0);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'(random32());
    ahb_hwrite = random32() % 2 == 0;
    ahb_hwdata = write ? data : random32();

    for (int edge_index = address_edge + 1; edge_index <= address_edge + TIMEOUT_CYCLES; edge_index++) begin
      wait_until(edge_time(edge_index) - HCLK_PERIOD / 2);
      pending = 0;
      for (int index = 0; index < 3; index++) begin
        if (outcome[index] == PENDING) begin
          judge_cycle(index, edge_index);
          pending |= outcome[index] == PENDING;
        end
      end
      if (!pending) break;
    end

    for (int index = 0; index < 3; index++) begin
      if (outcome[index] == PENDING) begin
        outcome[index] = STUCK;
        problem[index] = $sformatf("no response within %0d cycles", TIMEOUT_CYCLES);
      end
    end
  endtask

  task automatic wait_idle();
    for (int count = 0; count < TIMEOUT_CYCLES; count++) begin
      wait_until(edge_time(last_edge() + 1) - HCLK_PERIOD / 2);
      if (bus_ready[REF] && bus_ready[OLD] && bus_ready[NEW]) break;
    end
    if (!(bus_ready[REF] && bus_ready[OLD] && bus_ready[NEW])) begin
      fail("bridge still busy, hresetn applied");
      wait_until(edge_time(last_edge()) + 1.0);
      bus_reset_n = '{default: 1'b0};
      wait_until(edge_time(last_edge() + 2) + 1.0);
      bus_reset_n = '{default: 1'b1};
    end
  endtask

  // Flops of the bridge's hclk side that have no clear, and the request toggle for a race of
  // hresetn. The toggles of dut_old and dut_new part once a launch goes one way in one of them and
  // the other way in the other, so the toggle takes the change of either instance at E, applied to
  // its own value from before E.
  task automatic deposit(input logic [2:0] state_mask, input bit hresetn_race, input logic [1:0] toggle_before);
    logic [2:0]  state_mix;
    logic        waited_mix;
    logic        waited_launch_mix;
    logic        request_toggle_mix;
    logic [15:2] capture_addr_mix;
    logic        capture_write_mix;
    logic [15:2] held_addr_mix;
    logic        held_write_mix;
    logic [31:0] held_wdata_mix;
    logic [31:0] read_data_mix;
    logic [31:0] mask;
    bit          differ;

    differ = dut_old.u_ahb_bridge.state != dut_new.u_ahb_bridge.state
             || dut_old.u_ahb_bridge.read_data != dut_new.u_ahb_bridge.read_data
             || dut_old.u_ahb_bridge.waited != dut_new.u_ahb_bridge.waited
             || dut_old.u_ahb_bridge.waited_launch != dut_new.u_ahb_bridge.waited_launch
             || dut_old.u_ahb_bridge.capture_addr != dut_new.u_ahb_bridge.capture_addr
             || dut_old.u_ahb_bridge.capture_write != dut_new.u_ahb_bridge.capture_write
             || dut_old.u_ahb_bridge.held_addr != dut_new.u_ahb_bridge.held_addr
             || dut_old.u_ahb_bridge.held_write != dut_new.u_ahb_bridge.held_write
             || dut_old.u_ahb_bridge.held_wdata != dut_new.u_ahb_bridge.held_wdata
             || (hresetn_race && (dut_old.u_ahb_bridge.request_toggle ^ toggle_before[0])
                                 != (dut_new.u_ahb_bridge.request_toggle ^ toggle_before[1]));
    if (differ && hresetn_race) bus_differing_count++;
    else if (differ) differing_count++;

    state_mix = (dut_old.u_ahb_bridge.state & state_mask) | (dut_new.u_ahb_bridge.state & ~state_mask);
    mask = random32();
    waited_mix = mask[0] ? dut_old.u_ahb_bridge.waited : dut_new.u_ahb_bridge.waited;
    capture_write_mix = mask[1] ? dut_old.u_ahb_bridge.capture_write : dut_new.u_ahb_bridge.capture_write;
    held_write_mix = mask[2] ? dut_old.u_ahb_bridge.held_write : dut_new.u_ahb_bridge.held_write;
    waited_launch_mix = mask[3] ? dut_old.u_ahb_bridge.waited_launch : dut_new.u_ahb_bridge.waited_launch;
    request_toggle_mix = mask[4] ? dut_old.u_ahb_bridge.request_toggle ^ toggle_before[0] ^ toggle_before[1]
                                 : dut_new.u_ahb_bridge.request_toggle;
    mask = random32();
    capture_addr_mix = (dut_old.u_ahb_bridge.capture_addr & mask[15:2])
                       | (dut_new.u_ahb_bridge.capture_addr & ~mask[15:2]);
    mask = random32();
    held_addr_mix = (dut_old.u_ahb_bridge.held_addr & mask[15:2]) | (dut_new.u_ahb_bridge.held_addr & ~mask[15:2]);
    mask = random32();
    held_wdata_mix = (dut_old.u_ahb_bridge.held_wdata & mask) | (dut_new.u_ahb_bridge.held_wdata & ~mask);
    mask = random32();
    read_data_mix = (dut_old.u_ahb_bridge.read_data & mask) | (dut_new.u_ahb_bridge.read_data & ~mask);

    // a released variable keeps the forced value until its next assignment, the next hclk edge
    // or, for the request toggle, the next launch
    force dut_new.u_ahb_bridge.state = type(dut_new.u_ahb_bridge.state)'(state_mix);
    force dut_new.u_ahb_bridge.waited = waited_mix;
    force dut_new.u_ahb_bridge.waited_launch = waited_launch_mix;
    force dut_new.u_ahb_bridge.capture_addr = capture_addr_mix;
    force dut_new.u_ahb_bridge.capture_write = capture_write_mix;
    force dut_new.u_ahb_bridge.held_addr = held_addr_mix;
    force dut_new.u_ahb_bridge.held_write = held_write_mix;
    force dut_new.u_ahb_bridge.held_wdata = held_wdata_mix;
    force dut_new.u_ahb_bridge.read_data = read_data_mix;
    if (hresetn_race) force dut_new.u_ahb_bridge.request_toggle = request_toggle_mix;
    #(RACE_OFFSET);
    release dut_new.u_ahb_bridge.state;
    release dut_new.u_ahb_bridge.waited;
    release dut_new.u_ahb_bridge.waited_launch;
    release dut_new.u_ahb_bridge.capture_addr;
    release dut_new.u_ahb_bridge.capture_write;
    release dut_new.u_ahb_bridge.held_addr;
    release dut_new.u_ahb_bridge.held_write;
    release dut_new.u_ahb_bridge.held_wdata;
    release dut_new.u_ahb_bridge.read_data;
    if (hresetn_race) release dut_new.u_ahb_bridge.request_toggle;

    wait_until(edge_time(last_edge() + 1) - 1.0);
    if (dut_new.u_ahb_bridge.state != state_mix || dut_new.u_ahb_bridge.waited != waited_mix
        || dut_new.u_ahb_bridge.waited_launch != waited_launch_mix
        || dut_new.u_ahb_bridge.capture_addr != capture_addr_mix
        || dut_new.u_ahb_bridge.capture_write != capture_write_mix
        || dut_new.u_ahb_bridge.held_addr != held_addr_mix || dut_new.u_ahb_bridge.held_write != held_write_mix
        || dut_new.u_ahb_bridge.held_wdata != held_wdata_mix || dut_new.u_ahb_bridge.read_data != read_data_mix
        || (hresetn_race && dut_new.u_ahb_bridge.request_toggle != request_toggle_mix)) begin
      fail("deposit in dut_new did not hold until the next hclk edge");
    end
  endtask

  // bus accesses after the release, all three instances must answer OKAY
  task automatic checked_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                input logic [31:0] allowed [3][2], input string label, input int address_edge);
    transfer(write, address, data, address_edge);
    for (int index = 0; index < 3; index++) begin
      if (outcome[index] != OKAY) begin
        fail($sformatf("%s %s after the release: %s %s", instance_name(index), label, outcome_name(index),
                       problem[index]));
      end else if (!write && end_data[index] != allowed[index][0] && end_data[index] != allowed[index][1]) begin
        fail($sformatf("%s %s after the release returned 0x%08h, expected 0x%08h or 0x%08h", instance_name(index),
                       label, end_data[index], allowed[index][0], allowed[index][1]));
      end else if (problem[index] != "") begin
        fail($sformatf("%s %s after the release: %s", instance_name(index), label, problem[index]));
      end
    end
  endtask

  // word each target holds in all three instances
  logic [31:0] known [2];

  function automatic logic [15:0] target_address(input bit table_word);
    return table_word ? TABLE_ADDRESS : REGISTER_ADDRESS;
  endfunction

  task automatic run_case(input bit write, input bit table_word, input int cycle, input realtime offset,
                          input logic [2:0] state_mask, input realtime phase);
    int          address_edge;
    int          race_edge;
    int          last_cycle_edge;
    int          release_edge;
    bit          race;
    realtime     fall [3];
    realtime     release_time;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] fresh;
    logic [31:0] allowed [3][2];
    string       label;
    string       summary;

    case_count++;
    case_failures.delete();
    race = offset == 0;
    address_edge = last_edge() + 4;
    race_edge = address_edge + cycle;
    set_core_phase(address_edge, phase);
    data = random32();
    expected = write ? data : known[table_word];
    label = $sformatf("%s %s 0x%04h, fall at %s %s, phase %.3f ns", target_name(table_word),
                      direction_name(write), target_address(table_word), edge_name(cycle),
                      race ? $sformatf("-/+%.1f ns, state mask %03b", RACE_OFFSET, state_mask)
                           : $sformatf("-%.1f ns", offset), phase);

    // the falls
    fall[OLD] = edge_time(race_edge) + RACE_OFFSET;
    fall[NEW] = edge_time(race_edge) - (race ? RACE_OFFSET : offset);
    fork
      begin
        wait_until(fall[OLD]);
        core_reset_n[OLD] = 0;
      end
      begin
        wait_until(fall[NEW]);
        core_reset_n[NEW] = 0;
      end
      begin
        if (race) begin
          wait_until(edge_time(race_edge) + 2 * RACE_OFFSET);
          deposit(state_mask, 0, 2'b00);
        end
      end
    join_none

    transfer(write, target_address(table_word), data, address_edge);
    wait_until(edge_time(race_edge + 1));

    // outcome against the rule
    if (outcome[REF] != OKAY || (!write && end_data[REF] != expected)) begin
      fail($sformatf("dut_ref without a fall: %s data 0x%08h, expected OKAY 0x%08h %s", outcome_name(REF),
                     end_data[REF], expected, problem[REF]));
    end
    last_cycle_edge = end_edge[REF] - 1;
    summary = $sformatf("OKAY at %s without a fall", edge_name(end_edge[REF] - address_edge));
    for (int index = OLD; index <= NEW; index++) begin
      int first_edge;
      int edges_to_last;
      bit okay_allowed;
      first_edge = int'($ceil((fall[index] - HCLK_FIRST_EDGE) / HCLK_PERIOD));
      edges_to_last = last_cycle_edge - first_edge + 1;
      okay_allowed = edges_to_last <= okay_edges || (race && index == NEW && edges_to_last == okay_edges + 1);
      if (problem[index] != "") begin
        fail($sformatf("%s: %s %s", instance_name(index), outcome_name(index), problem[index]));
      end
      if (outcome[index] == OKAY) begin
        if (!okay_allowed) begin
          fail($sformatf("%s: OKAY at %s although rst_core_n fell %0d hclk edges before the last cycle",
                         instance_name(index), edge_name(end_edge[index] - address_edge), edges_to_last));
        end else if (end_edge[index] != end_edge[REF]) begin
          fail($sformatf("%s: OKAY at %s, dut_ref at %s", instance_name(index),
                         edge_name(end_edge[index] - address_edge), edge_name(end_edge[REF] - address_edge)));
        end else if (!write && end_data[index] != expected) begin
          fail($sformatf("%s: read OKAY with 0x%08h, expected 0x%08h", instance_name(index), end_data[index],
                         expected));
        end
        summary = {summary, $sformatf(", %s OKAY", instance_name(index))};
      end else if (outcome[index] == ERROR) begin
        realtime length;
        int      edges;
        length = edge_time(end_edge[index]) - fall[index];
        edges = end_edge[index] - first_edge + 1;
        if (edges_to_last < 1) begin
          fail($sformatf("%s: ERROR although rst_core_n fell in the last cycle", instance_name(index)));
        end
        if (edges > error_edges) begin
          fail($sformatf("%s: ERROR ends at the %0dth hclk edge after the fall, %.2f ns", instance_name(index), edges,
                         length));
        end
        if (length > longest_error) begin
          longest_error = length;
          longest_case = $sformatf("case %0d %s, %s", case_count, instance_name(index), label);
        end
        if (edges > longest_edges) longest_edges = edges;
        summary = {summary, $sformatf(", %s ERROR at %s, %0d edges and %.2f ns after the fall", instance_name(index),
                                      edge_name(end_edge[index] - address_edge), edges, length)};
      end else begin
        summary = {summary, $sformatf(", %s %s", instance_name(index), outcome_name(index))};
      end
    end

    // release and recovery
    wait_idle();
    release_time = $realtime + 2.0 + random_time(HCLK_PERIOD);
    if (release_time < fall[OLD] + RESET_LENGTH) release_time = fall[OLD] + RESET_LENGTH + random_time(HCLK_PERIOD);
    wait_until(release_time);
    core_reset_n[OLD] = 1;
    core_reset_n[NEW] = 1;
    release_edge = last_edge() + 1;

    // a table word keeps its contents, a register returns to 0
    for (int index = 0; index < 3; index++) begin
      if (!table_word && index != REF) begin
        allowed[index] = '{32'h0, 32'h0};
      end else if (write && outcome[index] == OKAY) begin
        allowed[index] = '{data, data};
      end else if (write) begin
        allowed[index] = '{known[table_word], data};
      end else begin
        allowed[index] = '{known[table_word], known[table_word]};
      end
    end
    checked_access(0, target_address(table_word), 0, allowed, "first read", release_edge + RELEASE_EDGES);
    fresh = random32();
    checked_access(1, target_address(table_word), fresh, allowed, "write", last_edge() + 2);
    allowed = '{'{fresh, fresh}, '{fresh, fresh}, '{fresh, fresh}};
    checked_access(0, target_address(table_word), 0, allowed, "read-back", last_edge() + 2);
    known[table_word] = fresh;

    if (case_failures.size() != 0) begin
      failed_count++;
      $display("FAIL case %0d: %s", case_count, label);
      foreach (case_failures[index]) $display("  %s", case_failures[index]);
    end
    $display("case %0d %s: %s", case_count, case_failures.size() == 0 ? "ok" : "FAIL", label);
    $display("  %s", summary);
  endtask

  // hresetn cases
  // Words 0 to 3 are GAIN_P, GAIN_I, GAIN_C and HARMONIC, words 4 to 7 are gate-window words 36 to
  // 39. A held address mixed from two requests of one group stays inside that group.
  localparam int WORDS = 8;
  localparam int HARMONIC_WORD = 3;
  localparam int GAIN_P_WORD = 0;
  localparam int TABLE_FIRST_WORD = 5;
  localparam int TABLE_SECOND_WORD = 6;
  localparam int ORDINARY_FIRST_OFFSET = -1;
  localparam int ORDINARY_LAST_OFFSET = 2;
  localparam int SCENARIOS = 6;

  logic [31:0] word_value [3][WORDS];

  int          bus_case_count = 0;
  int          bus_failed_count = 0;
  int          bus_launched_count [3];
  int          bus_dropped_count [3];

  function automatic logic [15:0] word_address(input int word);
    return word < 4 ? 16'h0010 + 16'(4 * word) : 16'h0490 + 16'(4 * (word - 4));
  endfunction

  function automatic logic [31:0] word_bits(input int word);
    return word < 3 ? 32'h0000_FFFF : 32'hFFFF_FFFF;
  endfunction

  task automatic prepare_words();
    logic [31:0] allowed [3][2];
    logic [31:0] value;
    logic [31:0] kept;
    case_failures.delete();
    for (int word = 0; word < WORDS; word++) begin
      value = random32();
      kept = value & word_bits(word);
      allowed = '{3{'{2{kept}}}};
      checked_access(1, word_address(word), value, allowed, "first write", last_edge() + 2);
      checked_access(0, word_address(word), 0, allowed, "first read", last_edge() + 2);
      for (int index = 0; index < 3; index++) word_value[index][word] = kept;
    end
    if (case_failures.size() != 0) begin
      foreach (case_failures[index]) $display("  %s", case_failures[index]);
      $fatal(1, "bridge_race: the words of the hresetn cases cannot be written");
    end
  endtask

  // every instance idle, with no request left in its core
  function automatic bit bridges_settled();
    return bus_ready[REF] && bus_ready[OLD] && bus_ready[NEW] && !dut_ref.u_ahb_bridge.outstanding
           && !dut_old.u_ahb_bridge.outstanding && !dut_new.u_ahb_bridge.outstanding;
  endfunction

  task automatic check_reset_idle(input int index, input int edge_index, input string fall_name);
    if (!bus_ready[index] || bus_error[index] || bus_rdata[index] != 0) begin
      fail($sformatf("%s: hreadyout %b hresp %b hrdata 0x%08h after edge %0d of the %s, expected 1, 0, 0",
                     instance_name(index), bus_ready[index], bus_error[index], bus_rdata[index], edge_index,
                     fall_name));
    end
  endtask

  // Scenarios 0 and 1 race an ordinary write. In 2 to 5 a first request is launched, hresetn
  // falls after its H1 for one edge, and a write taken in the first cycle after the release waits
  // behind it, which the raced fall then meets. Offsets count from the address phase of the raced
  // write. The return value is the last offset worth running, L + 1 of dut_ref for a waiting write.
  task automatic run_bus_case(input int scenario, input int offset, input logic [2:0] state_mask,
                              input realtime phase, output int last_offset);
    bit          waiting;
    bit          first_write;
    int          first_word;
    int          word;
    int          first_edge;
    int          address_edge;
    int          race_edge;
    int          decision_edge;
    int          free_edge;
    bit          waited_seen;
    realtime     fall [3];
    logic [31:0] first_data;
    logic [31:0] data;
    logic [31:0] kept;
    logic [31:0] fresh;
    logic [31:0] allowed [3][2];
    string       label;
    string       summary;

    bus_case_count++;
    case_failures.delete();
    waiting = scenario >= 2;
    first_write = scenario == 2 || scenario == 4;
    first_word = scenario < 4 ? HARMONIC_WORD : TABLE_FIRST_WORD;
    word = scenario == 1 ? TABLE_FIRST_WORD : scenario < 2 ? HARMONIC_WORD
           : scenario < 4 ? GAIN_P_WORD : TABLE_SECOND_WORD;
    first_data = random32();
    data = random32();
    kept = data & word_bits(word);
    free_edge = 0;
    waited_seen = 0;

    if (waiting) begin
      first_edge = last_edge() + 4;
      address_edge = first_edge + 3;
      set_core_phase(first_edge, phase);
    end else begin
      address_edge = last_edge() + 4;
      set_core_phase(address_edge, phase);
    end
    race_edge = address_edge + offset;
    if (waiting) begin
      label = $sformatf("%s 0x%04h, hresetn low at A+2, then write 0x%04h taken at A+3 waits, fall at %s",
                        direction_name(first_write), word_address(first_word), word_address(word),
                        edge_name(race_edge - first_edge));
    end else begin
      label = $sformatf("write 0x%04h, fall at %s", word_address(word), edge_name(offset));
    end
    label = {label, $sformatf(" -/+%.1f ns, state mask %03b, phase %.3f ns", RACE_OFFSET, state_mask, phase)};

    fall[OLD] = edge_time(race_edge) + RACE_OFFSET;
    fall[NEW] = edge_time(race_edge) - RACE_OFFSET;
    fork
      begin
        wait_until(fall[NEW]);
        bus_reset_n[NEW] = 0;
      end
      begin
        wait_until(fall[OLD]);
        bus_reset_n[OLD] = 0;
      end
      begin
        logic [1:0] toggle_before;
        wait_until(edge_time(race_edge) - 1.0);
        toggle_before = {dut_new.u_ahb_bridge.request_toggle, dut_old.u_ahb_bridge.request_toggle};
        wait_until(edge_time(race_edge) + 2 * RACE_OFFSET);
        deposit(state_mask, 1, toggle_before);
      end

      // release three edges later, idle bus from the first edge after E
      begin
        for (int edge_index = race_edge + 1; edge_index <= race_edge + 4; edge_index++) begin
          wait_until(edge_time(edge_index) + 1.0);
          if (edge_index == race_edge + 3) begin
            bus_reset_n[OLD] = 1;
            bus_reset_n[NEW] = 1;
          end
          wait_until(edge_time(edge_index) + HCLK_PERIOD / 2);
          check_reset_idle(OLD, edge_index - race_edge, "raced fall");
          check_reset_idle(NEW, edge_index - race_edge, "raced fall");
        end
      end

      // edge at which dut_ref takes the write data
      begin
        if (waiting) begin
          wait_until(edge_time(address_edge + 1) + 1.0);
          waited_seen = dut_ref.u_ahb_bridge.waited;
          for (int edge_index = address_edge + 2; edge_index <= address_edge + TIMEOUT_CYCLES; edge_index++) begin
            wait_until(edge_time(edge_index) - 1.0);
            if (dut_ref.u_ahb_bridge.waited_ready) begin
              free_edge = edge_index;
              break;
            end
          end
        end else begin
          free_edge = address_edge + 1;
        end
      end

      // bus
      begin
        if (waiting) begin
          wait_until(edge_time(first_edge - 1) + 1.0);
          ahb_hsel = 1;
          ahb_htrans = 2'b10;
          ahb_haddr = word_address(first_word);
          ahb_hwrite = first_write;
          ahb_hsize = 3'd2;
          wait_until(edge_time(first_edge) + 1.0);
          ahb_hsel = 0;
          ahb_htrans = 2'b00;
          ahb_haddr = 16'(random32());
          ahb_hwdata = first_write ? first_data : random32();

          // all three in reset for the edge after H1
          wait_until(edge_time(first_edge + 1) + 1.0);
          bus_reset_n = '{default: 1'b0};
          ahb_hwdata = random32();
          wait_until(edge_time(first_edge + 2) + 1.0);
          for (int index = 0; index < 3; index++) check_reset_idle(index, 1, "first fall");
          bus_reset_n = '{default: 1'b1};
        end

        wait_until(edge_time(address_edge - 1) + 1.0);
        ahb_hsel = 1;
        ahb_htrans = 2'b10;
        ahb_haddr = word_address(word);
        ahb_hwrite = 1;
        ahb_hsize = 3'd2;
        wait_until(edge_time(address_edge) + 1.0);
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        ahb_haddr = 16'(random32());
        ahb_hwrite = random32() % 2 == 0;
        ahb_hwdata = data;

        // a master in reset drives junk once dut_ref has its data
        for (int edge_index = address_edge + 1; edge_index <= address_edge + TIMEOUT_CYCLES; edge_index++) begin
          wait_until(edge_time(edge_index) + 1.0);
          if (edge_index >= race_edge && free_edge != 0 && edge_index >= free_edge) break;
        end
        ahb_hwdata = random32();
      end
    join

    if (waiting) begin
      if (!waited_seen || free_edge == 0) begin
        fail($sformatf("dut_ref: the write did not wait in ISSUE (waited %b, core free at %s)", waited_seen,
                       free_edge == 0 ? "no edge" : edge_name(free_edge - first_edge)));
        free_edge = address_edge + 1;
      end
      decision_edge = free_edge;
      last_offset = free_edge + 2 - address_edge;
      label = {label, $sformatf(", core free at %s", edge_name(free_edge - first_edge))};
    end else begin
      decision_edge = address_edge;
      last_offset = ORDINARY_LAST_OFFSET;
    end

    // requests in flight performed
    for (int count = 0; count < TIMEOUT_CYCLES && !bridges_settled(); count++) begin
      wait_until(edge_time(last_edge() + 1) + HCLK_PERIOD / 2);
    end
    if (!bridges_settled()) begin
      fail($sformatf("bridge busy %0d cycles after the release", TIMEOUT_CYCLES));
      wait_idle();
    end

    // The earlier request was launched before any fall. dut_old sampled hresetn high at E and the
    // edge at which the raced write is decided is A, or the edge that found the core free; dut_new
    // may have counted the fall for E or E + 1.
    if (first_write) begin
      for (int index = 0; index < 3; index++) word_value[index][first_word] = first_data & word_bits(first_word);
    end
    summary = "";
    for (int group_word = word / 4 * 4; group_word < word / 4 * 4 + 4; group_word++) begin
      for (int index = 0; index < 3; index++) begin
        allowed[index] = '{2{word_value[index][group_word]}};
        if (group_word == word) begin
          if (index == REF || race_edge > decision_edge || (index == OLD && race_edge == decision_edge)) begin
            allowed[index] = '{2{kept}};
          end else if (race_edge == decision_edge) begin
            allowed[index][1] = kept;
          end
        end
      end
      checked_access(0, word_address(group_word), 0, allowed,
                     $sformatf("read of 0x%04h", word_address(group_word)), last_edge() + 2);
      for (int index = 0; index < 3; index++) begin
        if (group_word == word && index != REF) begin
          if (end_data[index] == kept) begin
            bus_launched_count[index]++;
            summary = {summary, $sformatf("%s%s launched", summary == "" ? "" : ", ", instance_name(index))};
          end else begin
            bus_dropped_count[index]++;
            summary = {summary, $sformatf("%s%s dropped", summary == "" ? "" : ", ", instance_name(index))};
          end
        end
        word_value[index][group_word] = end_data[index];
      end
    end

    // the bus after the release
    fresh = random32();
    kept = fresh & word_bits(word);
    allowed = '{3{'{2{kept}}}};
    checked_access(1, word_address(word), fresh, allowed, "write", last_edge() + 2);
    checked_access(0, word_address(word), 0, allowed, "read-back", last_edge() + 2);
    for (int index = 0; index < 3; index++) word_value[index][word] = kept;

    if (case_failures.size() != 0) begin
      bus_failed_count++;
      $display("FAIL case hresetn %0d: %s", bus_case_count, label);
      foreach (case_failures[index]) $display("  %s", case_failures[index]);
    end
    $display("case hresetn %0d %s: %s", bus_case_count, case_failures.size() == 0 ? "ok" : "FAIL", label);
    $display("  %s", summary);
  endtask

  task automatic run_bus_cases(input int phases);
    int last_offset;
    prepare_words();
    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      for (int round = 0; round < phases; round++) begin
        realtime phase;
        phase = random_time(CORE_PERIOD);
        last_offset = scenario < 2 ? ORDINARY_LAST_OFFSET : 1;
        for (int offset = scenario < 2 ? ORDINARY_FIRST_OFFSET : 0; offset <= last_offset; offset++) begin
          for (int mask = 0; mask < 8; mask++) begin
            int reported;
            run_bus_case(scenario, offset, 3'(mask), phase, reported);
            if (reported > last_offset) last_offset = reported;
          end
        end
      end
    end
  endtask

  // receive lanes
  localparam realtime RX_FIRST_EDGE = 7.8125;
  localparam realtime RX_PERIOD = 15.625;
  localparam realtime RX_CHECK_LENGTH = 400.0;

  bit          rx_traffic = 0;
  logic [12:0] rx_count = 0;

  function automatic bit rx_mark_of(input logic [12:0] count);
    return count[4:0] == 5'd6;
  endfunction

  function automatic realtime rx_edge_time(input int index);
    return RX_FIRST_EDGE + RX_PERIOD * index;
  endfunction

  function automatic int rx_last_edge();
    return int'($floor(($realtime - RX_FIRST_EDGE) / RX_PERIOD));
  endfunction

  // edges on absolute times, because steps of 7.8125 ns would drift at 1 ps precision
  initial begin
    for (int half = 0; ; half++) begin
      wait_until(RX_FIRST_EDGE + RX_PERIOD / 2 * half);
      clk_rx = !clk_rx;
    end
  end

  // every half cycle of clk_rx carries the next count, tagged with its lane
  always @(clk_rx) begin
    #3.0;
    if (rx_traffic) begin
      rx_count += 1;
      for (int lane = 0; lane < 5; lane++) begin
        rx_iq[16*lane+:16] = {3'(lane), rx_count};
        rx_mark[lane] = rx_mark_of(rx_count);
      end
    end
  end

  // samples taken by the core, checked per instance and lane
  bit          rx_checking [3];
  bit          rx_chained [3][5];
  bit          rx_first [3][5];
  logic [12:0] rx_first_count [3];
  logic [12:0] rx_last_count [3][5];
  int          rx_sample_count = 0;
  int          rx_stale_count = 0;

  task automatic check_sample(input int index, input int lane, input logic restart, input logic mark,
                              input logic [15:0] rise, input logic [15:0] fall);
    logic [12:0] expected;
    bit          wrong;

    expected = rx_first[index][lane] ? rx_first_count[index] : rx_last_count[index][lane] + 13'd2;
    wrong = rise[15:13] != 3'(lane) || fall[15:13] != 3'(lane) || fall[12:0] != rise[12:0] + 13'd1
            || mark != (rx_mark_of(rise[12:0]) || rx_mark_of(rise[12:0] + 13'd1)) || restart
            || ((rx_first[index][lane] || rx_chained[index][lane]) && rise[12:0] != expected);

    // samples read between the fall and the core reset are counted, not judged
    if (!rx_checking[index]) begin
      if (wrong && !core_reset_n[index]) rx_stale_count++;
      rx_last_count[index][lane] = rise[12:0];
      return;
    end
    rx_sample_count++;
    if (wrong) begin
      fail($sformatf("%s lane %0d sample %s%0d: rise 0x%04h fall 0x%04h mark %b restart %b", instance_name(index),
                     lane, rx_first[index][lane] ? "first after the release, count " : "after count ",
                     rx_first[index][lane] ? expected : rx_last_count[index][lane], rise, fall, mark, restart));
    end
    rx_first[index][lane] = 0;
    rx_chained[index][lane] = 1;
    rx_last_count[index][lane] = rise[12:0];
  endtask

  for (genvar lane = 0; lane < 5; lane++) begin : g_sample_check
    always @(negedge clk_core) begin
      if (rx_traffic && dut_ref.g_lane[lane].u_rx_lane.sample_valid) begin
        check_sample(REF, lane, dut_ref.g_lane[lane].u_rx_lane.sample_restart,
                     dut_ref.g_lane[lane].u_rx_lane.sample_mark, dut_ref.g_lane[lane].u_rx_lane.sample_i,
                     dut_ref.g_lane[lane].u_rx_lane.sample_q);
      end
      if (rx_traffic && dut_old.g_lane[lane].u_rx_lane.sample_valid) begin
        check_sample(OLD, lane, dut_old.g_lane[lane].u_rx_lane.sample_restart,
                     dut_old.g_lane[lane].u_rx_lane.sample_mark, dut_old.g_lane[lane].u_rx_lane.sample_i,
                     dut_old.g_lane[lane].u_rx_lane.sample_q);
      end
      if (rx_traffic && dut_new.g_lane[lane].u_rx_lane.sample_valid) begin
        check_sample(NEW, lane, dut_new.g_lane[lane].u_rx_lane.sample_restart,
                     dut_new.g_lane[lane].u_rx_lane.sample_mark, dut_new.g_lane[lane].u_rx_lane.sample_i,
                     dut_new.g_lane[lane].u_rx_lane.sample_q);
      end
    end
  end

  // flops of the clk_rx side of each lane that have no clear
  event rx_deposit_event;
  bit   rx_differ;

  for (genvar lane = 0; lane < 5; lane++) begin : g_rx_deposit
    for (genvar index = 0; index < 8; index++) begin : g_entry
      always @(rx_deposit_event) begin
        logic [63:0] mask;
        logic [33:0] mix;
        mask = {random32(), random32()};
        mix = (dut_old.g_lane[lane].u_rx_lane.g_entry[index].word & mask[33:0])
              | (dut_new.g_lane[lane].u_rx_lane.g_entry[index].word & ~mask[33:0]);
        if (dut_old.g_lane[lane].u_rx_lane.g_entry[index].word
            != dut_new.g_lane[lane].u_rx_lane.g_entry[index].word) begin
          rx_differ = 1;
        end
        force dut_new.g_lane[lane].u_rx_lane.g_entry[index].word = mix;
        #(RACE_OFFSET);
        release dut_new.g_lane[lane].u_rx_lane.g_entry[index].word;
      end
    end

    always @(rx_deposit_event) begin
      logic [31:0] mask;
      logic        restart_mix;
      logic        capture_mix;
      mask = random32();
      restart_mix = mask[0] ? dut_old.g_lane[lane].u_rx_lane.restart_done
                            : dut_new.g_lane[lane].u_rx_lane.restart_done;
      capture_mix = mask[1] ? dut_old.g_lane[lane].u_rx_lane.capture_enable
                            : dut_new.g_lane[lane].u_rx_lane.capture_enable;
      if (dut_old.g_lane[lane].u_rx_lane.restart_done != dut_new.g_lane[lane].u_rx_lane.restart_done
          || dut_old.g_lane[lane].u_rx_lane.capture_enable != dut_new.g_lane[lane].u_rx_lane.capture_enable) begin
        rx_differ = 1;
      end
      force dut_new.g_lane[lane].u_rx_lane.restart_done = restart_mix;
      force dut_new.g_lane[lane].u_rx_lane.capture_enable = capture_mix;
      #(RACE_OFFSET);
      release dut_new.g_lane[lane].u_rx_lane.restart_done;
      release dut_new.g_lane[lane].u_rx_lane.capture_enable;
    end
  end

  int rx_case_count = 0;
  int rx_failed_count = 0;
  int rx_differing_count = 0;

  task automatic run_rx_case(input bit race, input realtime offset);
    int      race_edge;
    realtime fall [3];
    string   label;

    rx_case_count++;
    case_failures.delete();
    @(posedge clk_core);
    #1.0;
    core_stretch = random_time(CORE_PERIOD);
    race_edge = rx_last_edge() + 3 + int'(random32() % 8);
    label = $sformatf("fall at clk_rx edge %0d %s", race_edge,
                      race ? $sformatf("-/+%.1f ns", RACE_OFFSET) : $sformatf("-%.3f ns", offset));

    // the falls
    fall[OLD] = rx_edge_time(race_edge) + RACE_OFFSET;
    fall[NEW] = rx_edge_time(race_edge) - (race ? RACE_OFFSET : offset);
    fork
      begin
        wait_until(fall[NEW]);
        rx_checking[NEW] = 0;
        core_reset_n[NEW] = 0;
      end
      begin
        wait_until(fall[OLD]);
        rx_checking[OLD] = 0;
        core_reset_n[OLD] = 0;
      end
      begin
        if (race) begin
          wait_until(rx_edge_time(race_edge) + 2 * RACE_OFFSET);
          rx_differ = 0;
          ->rx_deposit_event;
          #(2 * RACE_OFFSET);
          if (rx_differ) rx_differing_count++;
        end
      end
    join

    // release, then samples from the third rising clk_rx edge on
    wait_until(fall[OLD] + RESET_LENGTH + random_time(RX_PERIOD));
    for (int index = OLD; index <= NEW; index++) begin
      core_reset_n[index] = 1;
      rx_checking[index] = 1;
      for (int lane = 0; lane < 5; lane++) rx_first[index][lane] = 1;
    end
    @(posedge clk_rx);
    @(posedge clk_rx);
    rx_first_count[OLD] = rx_count;
    rx_first_count[NEW] = rx_count;
    #(RX_CHECK_LENGTH);
    for (int index = OLD; index <= NEW; index++) begin
      for (int lane = 0; lane < 5; lane++) begin
        if (rx_first[index][lane]) begin
          fail($sformatf("%s lane %0d: no sample after the release", instance_name(index), lane));
        end
      end
    end

    if (case_failures.size() != 0) begin
      rx_failed_count++;
      $display("FAIL case rx %0d: %s", rx_case_count, label);
      foreach (case_failures[index]) $display("  %s", case_failures[index]);
    end
    $display("case rx %0d %s: %s", rx_case_count, case_failures.size() == 0 ? "ok" : "FAIL", label);
  endtask

  task automatic run_rx_cases(input int count);
    rx_traffic = 1;
    #(RX_CHECK_LENGTH);
    rx_checking = '{default: 1'b1};
    for (int index = 0; index < count; index++) begin
      if (index % 5 == 4) run_rx_case(0, 0.5 + random_time(RX_PERIOD - 1.0));
      else run_rx_case(1, 0);
    end

    // the samples of dut_ref after the last fall
    rx_case_count++;
    case_failures.delete();
    #(RX_CHECK_LENGTH);
    for (int lane = 0; lane < 5; lane++) begin
      if (!rx_chained[REF][lane]) fail($sformatf("dut_ref lane %0d: no sample", lane));
    end
    if (case_failures.size() != 0) begin
      rx_failed_count++;
      $display("FAIL case rx %0d: dut_ref after the last fall", rx_case_count);
      foreach (case_failures[index]) $display("  %s", case_failures[index]);
    end
  endtask

  // first words of both targets
  task automatic prepare();
    logic [31:0] allowed [3][2];
    for (int table_word = 0; table_word < 2; table_word++) begin
      known[table_word] = random32();
      allowed = '{3{'{2{known[table_word]}}}};
      case_failures.delete();
      checked_access(1, target_address(1'(table_word)), known[table_word], allowed, "first write", last_edge() + 2);
      checked_access(0, target_address(1'(table_word)), 0, allowed, "first read", last_edge() + 2);
      if (case_failures.size() != 0) begin
        foreach (case_failures[index]) $display("  %s", case_failures[index]);
        $fatal(1, "bridge_race: the bus does not work before any fall");
      end
    end
  endtask

  initial begin
    int seed;
    int phases;
    int first_cycle;
    int last_cycle;
    int rx_cases;
    int core_cases;
    int bus_phases;
    realtime offsets [3];

    offsets = '{5.0, 10.0, 15.0};
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("phases=%d", phases)) phases = 6;
    if (!$value$plusargs("first_cycle=%d", first_cycle)) first_cycle = -1;
    if (!$value$plusargs("last_cycle=%d", last_cycle)) last_cycle = 12;
    if (!$value$plusargs("rx_cases=%d", rx_cases)) rx_cases = 300;
    if (!$value$plusargs("core_cases=%d", core_cases)) core_cases = 1;
    if (!$value$plusargs("hresetn_phases=%d", bus_phases)) bus_phases = 3;
    void'($value$plusargs("okay_edges=%d", okay_edges));
    void'($value$plusargs("error_edges=%d", error_edges));
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    if (random_state == 0) random_state = 1;

    // resets
    rst_rx_n = 0;
    rst_tmg_n = 0;
    wait_until(edge_time(4) + 1.0);
    bus_reset_n = '{default: 1'b1};
    rst_rx_n = 1;
    rst_tmg_n = 1;
    core_reset_n = '{default: 1'b1};
    wait_until(edge_time(20));
    prepare();

    for (int kind = 0; kind < (core_cases != 0 ? 4 : 0); kind++) begin
      for (int cycle = first_cycle; cycle <= last_cycle; cycle++) begin
        for (int round = 0; round < phases; round++) begin
          realtime phase;
          phase = random_time(CORE_PERIOD);
          for (int mask = 0; mask < 8; mask++) begin
            run_case(kind[0], kind[1], cycle, 0, 3'(mask), phase);
          end
          foreach (offsets[index]) run_case(kind[0], kind[1], cycle, offsets[index], 0, phase);
        end
      end
    end

    if (bus_phases > 0) run_bus_cases(bus_phases);
    if (rx_cases > 0) run_rx_cases(rx_cases);

    $display("bridge_race: %0d race cases in which dut_old and dut_new took different bridge values",
             differing_count);
    if (longest_error > 0) begin
      $display("bridge_race: longest fall to end of ERROR %.2f ns (%.3f hclk cycles) in %s", longest_error,
               longest_error / HCLK_PERIOD, longest_case);
      $display("bridge_race: ERROR ends at most at the %0dth hclk edge after the fall", longest_edges);
    end
    $display("bridge_race: receive lanes, %0d race cases in which dut_old and dut_new took different entry words",
             rx_differing_count);
    $display("bridge_race: receive lanes, %0d samples checked, %0d out of sequence between a fall and its core reset",
             rx_sample_count, rx_stale_count);
    $display("bridge_race: hresetn, %0d race cases in which dut_old and dut_new took different bridge values",
             bus_differing_count);
    $display("bridge_race: hresetn, raced write launched in %0d and dropped in %0d cases by dut_old, %0d and %0d %s",
             bus_launched_count[OLD], bus_dropped_count[OLD], bus_launched_count[NEW], bus_dropped_count[NEW],
             "by dut_new");
    $display("bridge_race: bridge, %0d of %0d cases failed", failed_count, case_count);
    $display("bridge_race: hresetn, %0d of %0d cases failed", bus_failed_count, bus_case_count);
    $display("bridge_race: receive lanes, %0d of %0d cases failed", rx_failed_count, rx_case_count);
    $display("bridge_race: %0d of %0d cases failed", failed_count + bus_failed_count + rx_failed_count,
             case_count + bus_case_count + rx_case_count);
    if ((core_cases != 0 && case_count == 0) || (bus_phases > 0 && bus_case_count == 0)
        || (rx_cases > 0 && (rx_case_count == 0 || rx_sample_count == 0))) begin
      $fatal(1, "bridge_race: no case ran");
    end
    $finish;
  end

endmodule
