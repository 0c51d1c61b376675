module ahb_bridge (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hclk_core_rst_n,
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
    input  logic        clk_core,
    input  logic        core_rst_n,
    output logic        bus_request,
    output logic        bus_write,
    output logic [15:0] bus_addr,
    output logic [31:0] bus_wdata,
    input  logic        bus_done,
    input  logic [31:0] bus_rdata
);

  // ISSUE is the one code with every bit set, so a state register that settles bit by bit when
  // hresetn falls at an edge can read as ISSUE only if ISSUE was its next state; a one-hot
  // recoding in synthesis keeps this
  typedef enum logic [2:0] {
    IDLE         = 3'b000,
    WAIT         = 3'b010,
    CHECK        = 3'b011,
    DONE         = 3'b100,
    ERROR_FIRST  = 3'b101,
    ERROR_SECOND = 3'b110,
    ISSUE        = 3'b111
  } state_t;

  logic        request_toggle;
  logic        acknowledge_toggle;
  logic        core_ready;
  logic [31:0] response_data;
  logic [15:2] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;

  // core side
  logic        request_synced;
  logic        request_seen;
  logic        request_change;
  logic [15:2] copy_addr;
  logic        copy_write;
  logic [31:0] copy_wdata;

  sync_bit u_request_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (request_toggle),
      .q     (request_synced)
  );

  assign request_change = request_synced ^ request_seen;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      bus_request <= 1'b0;
      acknowledge_toggle <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      request_seen <= request_synced;
      bus_request <= request_change;
      core_ready <= 1'b1;
      if (bus_done) begin
        acknowledge_toggle <= request_synced;
      end
    end
  end

  // request copies
  // The held registers load with the request toggle, at least two core cycles before the copies
  // take them, and stay until the acknowledge. The core decodes only the copies, so the crossing
  // ends at these flops.
  always_ff @(posedge clk_core) begin
    if (request_change) begin
      copy_addr <= held_addr;
      copy_write <= held_write;
      copy_wdata <= held_wdata;
    end
  end

  assign bus_addr = {copy_addr, 2'b00};
  assign bus_write = copy_write;
  assign bus_wdata = copy_wdata;

  always_ff @(posedge clk_core) begin
    if (bus_done) begin
      response_data <= bus_rdata;
    end
  end

  // acknowledge and readiness in hclk
  logic acknowledge_synced;
  logic ready;
  logic outstanding;

  sync_bit u_acknowledge_sync (
      .clk   (hclk),
      .rst_n (hclk_core_rst_n),
      .d     (acknowledge_toggle),
      .q     (acknowledge_synced)
  );

  sync_bit u_ready_sync (
      .clk   (hclk),
      .rst_n (hclk_core_rst_n),
      .d     (core_ready),
      .q     (ready)
  );

  assign outstanding = request_toggle ^ acknowledge_synced;

  // address phase decode
  logic take;
  logic mapped;
  logic acceptable;

  assign take = ahb_hreadyout && ahb_hsel && ahb_htrans inside {2'b10, 2'b11} && ahb_hready;
  assign mapped = ahb_haddr < 16'h0060 || (ahb_haddr >= 16'h0400 && ahb_haddr < 16'h3000);
  assign acceptable = ready && mapped && ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;

  // response state
  state_t state;
  state_t state_next;
  logic   issue;

  always_comb begin
    case (state)
      ISSUE: begin
        if (!ready) begin
          state_next = ERROR_FIRST;
        end else if (issue) begin
          state_next = WAIT;
        end else begin
          state_next = ISSUE;
        end
      end
      WAIT: state_next = outstanding ? WAIT : CHECK;
      // a core reset clears both toggles at once, which looks like an acknowledge,
      // so readiness is judged one cycle later when those clears have settled
      CHECK: state_next = ready ? DONE : ERROR_FIRST;
      ERROR_FIRST: state_next = ERROR_SECOND;
      default: begin
        if (!take) begin
          state_next = IDLE;
        end else if (acceptable) begin
          state_next = ISSUE;
        end else begin
          state_next = ERROR_FIRST;
        end
      end
    endcase
  end

  // hresetn is sampled like the other bus inputs and clears nothing asynchronously, so every
  // launch is decided from registered state and a transfer reaches the core whole or not at all
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // A request that had to wait in ISSUE takes its address and data at the edge that finds the
  // core free, and is launched at the next edge only if that first edge sampled hresetn high.
  // A master in reset no longer holds its write data, and deciding in one flop keeps the launch
  // whole when hresetn falls inside a setup window.
  logic waited;
  logic direct_issue;
  logic waited_ready;
  logic waited_launch;

  assign direct_issue = state == ISSUE && !waited && ready && !outstanding;
  assign waited_ready = state == ISSUE && waited && ready && !outstanding && !waited_launch;

  always_ff @(posedge hclk) begin
    waited <= state == ISSUE && state_next == ISSUE;
    waited_launch <= waited_ready && hresetn;
  end

  assign issue = direct_issue || (waited_launch && ready);
  assign ahb_hreadyout = !(state inside {ISSUE, WAIT, CHECK, ERROR_FIRST});
  assign ahb_hresp = state inside {ERROR_FIRST, ERROR_SECOND};

  // address capture
  logic [15:2] capture_addr;
  logic        capture_write;

  always_ff @(posedge hclk) begin
    if (take) begin
      capture_addr <= ahb_haddr[15:2];
      capture_write <= ahb_hwrite;
    end
  end

  // request
  always_ff @(posedge hclk or negedge hclk_core_rst_n) begin
    if (!hclk_core_rst_n) begin
      request_toggle <= 1'b0;
    end else if (issue) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge hclk) begin
    if (direct_issue || waited_ready) begin
      held_addr <= capture_addr;
      held_write <= capture_write;
      held_wdata <= ahb_hwdata;
    end
  end

  // read data
  logic [31:0] read_data;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_data <= '0;
    end else if (state == CHECK && ready && !held_write) begin
      read_data <= response_data;
    end else begin
      read_data <= '0;
    end
  end

  assign ahb_hrdata = read_data;

endmodule
