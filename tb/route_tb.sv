// Self-checking top-level testbench of the route lookup engine.
`timescale 1ns/1ps

module route_tb;

  import route_pkg::*;
  import route_model_pkg::*;

  // REGISTER OFFSETS
  localparam logic [11:0] STATUS       = 12'h000;
  localparam logic [11:0] INV_ARG      = 12'h004;
  localparam logic [11:0] INV_CMD      = 12'h008;
  localparam logic [11:0] ENABLE_BASE  = 12'h040;
  localparam logic [11:0] TABLE_BASE   = 12'h400;
  localparam logic [1:0]  OKAY         = 2'b00;
  localparam logic [1:0]  SLVERR       = 2'b10;

  // Cycles a reset must have been sampled low before a port is judged: north ports, partitions, register port.
  localparam int NORTH_RESET_EDGES     = 3;
  localparam int PARTITION_RESET_EDGES = 6;
  localparam int CSR_RESET_EDGES       = 7;

  // CLOCK
  real         period_ns;
  int unsigned period_ps;
  int unsigned high_ps;
  logic        clk;

  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    clk = 1'b0;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  longint unsigned cycle = 0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // DESIGN PORTS
  logic                   rst_n;
  logic                   csr_rst_n;
  logic                   mem_rst_n;
  logic [1:0]             req_valid;
  logic [1:0]             req_ready;
  logic [TENANT_BITS-1:0] req_tenant [2];
  logic [ADDR_BITS-1:0]   req_addr [2];
  logic [ID_BITS-1:0]     req_id [2];
  logic [1:0]             res_valid;
  logic [ID_BITS-1:0]     res_id [2];
  logic [HOP_BITS-1:0]    res_hop [2];
  logic [1:0]             res_status [2];

  logic                   mem_arvalid;
  logic                   mem_arready;
  logic [39:0]            mem_araddr;
  logic [4:0]             mem_arid;
  logic [7:0]             mem_arlen;
  logic [2:0]             mem_arsize;
  logic [1:0]             mem_arburst;
  logic [3:0]             mem_arcache;
  logic [2:0]             mem_arprot;
  logic                   mem_rvalid;
  logic                   mem_rready;
  logic [127:0]           mem_rdata;
  logic [4:0]             mem_rid;
  logic [1:0]             mem_rresp;
  logic                   mem_rlast;

  logic                   csr_clk;
  logic                   csr_awvalid;
  logic                   csr_awready;
  logic [11:0]            csr_awaddr;
  logic                   csr_wvalid;
  logic                   csr_wready;
  logic [31:0]            csr_wdata;
  logic [3:0]             csr_wstrb;
  logic                   csr_bvalid;
  logic                   csr_bready;
  logic [1:0]             csr_bresp;
  logic                   csr_arvalid;
  logic                   csr_arready;
  logic [11:0]            csr_araddr;
  logic                   csr_rvalid;
  logic                   csr_rready;
  logic [31:0]            csr_rdata;
  logic [1:0]             csr_rresp;

  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // DESIGN
  route_lookup dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .mem_rst_n    (mem_rst_n),
    .req0_valid   (req_valid[0]),
    .req0_ready   (req_ready[0]),
    .req0_tenant  (req_tenant[0]),
    .req0_addr    (req_addr[0]),
    .req0_id      (req_id[0]),
    .req1_valid   (req_valid[1]),
    .req1_ready   (req_ready[1]),
    .req1_tenant  (req_tenant[1]),
    .req1_addr    (req_addr[1]),
    .req1_id      (req_id[1]),
    .res0_valid   (res_valid[0]),
    .res0_id      (res_id[0]),
    .res0_hop     (res_hop[0]),
    .res0_status  (res_status[0]),
    .res1_valid   (res_valid[1]),
    .res1_id      (res_id[1]),
    .res1_hop     (res_hop[1]),
    .res1_status  (res_status[1]),
    .mem_arvalid  (mem_arvalid),
    .mem_arready  (mem_arready),
    .mem_araddr   (mem_araddr),
    .mem_arid     (mem_arid),
    .mem_arlen    (mem_arlen),
    .mem_arsize   (mem_arsize),
    .mem_arburst  (mem_arburst),
    .mem_arcache  (mem_arcache),
    .mem_arprot   (mem_arprot),
    .mem_rvalid   (mem_rvalid),
    .mem_rready   (mem_rready),
    .mem_rdata    (mem_rdata),
    .mem_rid      (mem_rid),
    .mem_rresp    (mem_rresp),
    .mem_rlast    (mem_rlast),
    .csr_clk      (csr_clk),
    .csr_rst_n    (csr_rst_n),
    .csr_awvalid  (csr_awvalid),
    .csr_awready  (csr_awready),
    .csr_awaddr   (csr_awaddr),
    .csr_awprot   (3'b000),
    .csr_wvalid   (csr_wvalid),
    .csr_wready   (csr_wready),
    .csr_wdata    (csr_wdata),
    .csr_wstrb    (csr_wstrb),
    .csr_bvalid   (csr_bvalid),
    .csr_bready   (csr_bready),
    .csr_bresp    (csr_bresp),
    .csr_arvalid  (csr_arvalid),
    .csr_arready  (csr_arready),
    .csr_araddr   (csr_araddr),
    .csr_arprot   (3'b000),
    .csr_rvalid   (csr_rvalid),
    .csr_rready   (csr_rready),
    .csr_rdata    (csr_rdata),
    .csr_rresp    (csr_rresp),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // MEMORY NETWORK
  bit          checks_on = 1'b0;
  int unsigned core_resets = 0;

  memory_slave u_memory (
    .clk          (clk),
    .mem_rst_n    (mem_rst_n),
    .mem_arvalid  (mem_arvalid),
    .mem_arready  (mem_arready),
    .mem_araddr   (mem_araddr),
    .mem_arid     (mem_arid),
    .mem_arlen    (mem_arlen),
    .mem_arsize   (mem_arsize),
    .mem_arburst  (mem_arburst),
    .mem_arcache  (mem_arcache),
    .mem_arprot   (mem_arprot),
    .mem_rvalid   (mem_rvalid),
    .mem_rready   (mem_rready),
    .mem_rdata    (mem_rdata),
    .mem_rid      (mem_rid),
    .mem_rresp    (mem_rresp),
    .mem_rlast    (mem_rlast),
    .checks_on    (checks_on),
    .core_resets  (core_resets),
    .core_running (rst_n)
  );

  // DESIGN OUTPUTS AS SAMPLED AT THE LAST RISING EDGE
  // The bench runs at the falling edge, to stay clear of the design's gated clocks. A snapshot taken at
  // one falling edge holds what the design presents at the next rising edge. Inputs are driven with
  // nonblocking assignments at the falling edge.
  logic [1:0]             seen_req_ready;
  logic [1:0]             seen_res_valid;
  logic [ID_BITS-1:0]     seen_res_id [2];
  logic [HOP_BITS-1:0]    seen_res_hop [2];
  logic [1:0]             seen_res_status [2];
  logic                   seen_mem_arvalid;
  logic                   seen_mem_rready;
  logic                   seen_awready;
  logic                   seen_wready;
  logic                   seen_bvalid;
  logic [1:0]             seen_bresp;
  logic                   seen_arready;
  logic                   seen_rvalid;
  logic [31:0]            seen_rdata;
  logic [1:0]             seen_rresp;

  always @(negedge clk) begin
    seen_req_ready <= req_ready;
    seen_res_valid <= res_valid;
    seen_res_id <= res_id;
    seen_res_hop <= res_hop;
    seen_res_status <= res_status;
    seen_mem_arvalid <= mem_arvalid;
    seen_mem_rready <= mem_rready;
    seen_awready <= csr_awready;
    seen_wready <= csr_wready;
    seen_bvalid <= csr_bvalid;
    seen_bresp <= csr_bresp;
    seen_arready <= csr_arready;
    seen_rvalid <= csr_rvalid;
    seen_rdata <= csr_rdata;
    seen_rresp <= csr_rresp;
  end

  // INPUTS DRIVEN BY TASKS
  // Tasks write these with blocking assignments and this block applies them at the falling edge,
  // because nonblocking assignments inside suspended tasks are not committed at once.
  logic        drive_rst_n;
  logic        drive_csr_rst_n;
  logic        drive_mem_rst_n;
  logic        drive_awvalid;
  logic [11:0] drive_awaddr;
  logic        drive_wvalid;
  logic [31:0] drive_wdata;
  logic [3:0]  drive_wstrb;
  logic        drive_bready;
  logic        drive_arvalid;
  logic [11:0] drive_araddr;
  logic        drive_rready;

  always @(negedge clk) begin
    rst_n <= drive_rst_n;
    csr_rst_n <= drive_csr_rst_n;
    mem_rst_n <= drive_mem_rst_n;
    csr_awvalid <= drive_awvalid;
    csr_awaddr <= drive_awaddr;
    csr_wvalid <= drive_wvalid;
    csr_wdata <= drive_wdata;
    csr_wstrb <= drive_wstrb;
    csr_bready <= drive_bready;
    csr_arvalid <= drive_arvalid;
    csr_araddr <= drive_araddr;
    csr_rready <= drive_rready;
  end

  // RESET BOOKKEEPING
  // Each count is the number of consecutive earlier edges at which the reset was sampled low.
  int unsigned rst_low_edges = 0;
  int unsigned csr_rst_low_edges = 0;
  int unsigned mem_rst_low_edges = 0;

  always @(negedge clk) begin
    rst_low_edges <= rst_n ? 0 : rst_low_edges + 1;
    csr_rst_low_edges <= csr_rst_n ? 0 : csr_rst_low_edges + 1;
    mem_rst_low_edges <= mem_rst_n ? 0 : mem_rst_low_edges + 1;
  end

  // MEMORY ERROR EVENTS
  // Inputs driven at one falling edge and seen_mem_rready hold, at the next falling edge, what the rising
  // edge between them sampled. cycle then counts that edge.
  bit              rst_sampled = 1'b0;
  longint unsigned reset_low_edge = 0;
  longint unsigned reset_high_edge = 0;

  always @(negedge clk) begin
    if (mem_rvalid === 1'b1 && seen_mem_rready && mem_rresp != OKAY) begin
      model.error_beat(cycle);
    end
    if (rst_sampled && !rst_n) begin
      model.core_reset_started(cycle);
      reset_low_edge = cycle;
    end else if (!rst_sampled && rst_n) begin
      model.core_reset_ended(cycle);
      reset_high_edge = cycle;
    end
    rst_sampled = rst_n;
  end

  // PORT RULES AT RESET EDGES
  // R and H of the latest core reset and m and h of the latest memory reset, as cycle counts edges.
  // Results must stop at R+2 and stay off until a lookup taken from then on can have completed.
  longint unsigned core_low_edge = 0;
  longint unsigned core_high_edge = 0;
  longint unsigned memory_low_edge = 0;
  longint unsigned memory_high_edge = 0;
  bit              core_low_before = 1'b0;
  bit              memory_low_before = 1'b0;
  bit              results_closed = 1'b0;
  int unsigned     results_at_second_edge = 0;   // results sampled at R+1 of the latest core reset

  function automatic void reset_edge_rules();
    bit core_closing;
    bit memory_closing;
    if (!rst_n && !core_low_before) begin
      core_low_edge = cycle;
      results_closed = 1'b1;
      results_at_second_edge = 0;
    end
    if (rst_n && core_low_before) begin
      core_high_edge = cycle;
    end
    if (!mem_rst_n && !memory_low_before) begin
      memory_low_edge = cycle;
    end
    if (mem_rst_n && memory_low_before) begin
      memory_high_edge = cycle;
    end
    core_low_before = !rst_n;
    memory_low_before = !mem_rst_n;

    core_closing = core_low_edge != 0 && cycle >= core_low_edge + 2
                   && (!rst_n || (core_high_edge > core_low_edge && cycle <= core_high_edge + 1));
    memory_closing = cycle >= memory_low_edge + 1
                     && (!mem_rst_n || (memory_high_edge > memory_low_edge && cycle <= memory_high_edge + 1));

    if (checks_on) begin
      if (results_closed && cycle >= core_low_edge + 2 && seen_res_valid != 2'b00) begin
        fail($sformatf("res_valid %b at R+%0d of a core reset (lane 0 ID %0d, lane 1 ID %0d)",
                       seen_res_valid, cycle - core_low_edge, seen_res_id[0], seen_res_id[1]));
      end
      if (results_closed && cycle == core_low_edge + 1) begin
        results_at_second_edge = int'(seen_res_valid[0]) + int'(seen_res_valid[1]);
      end
      if (core_closing && seen_req_ready != 2'b00) begin
        fail($sformatf("req_ready %b at R+%0d of a core reset", seen_req_ready, cycle - core_low_edge));
      end
      if (core_low_edge != 0 && !rst_n && cycle >= core_low_edge + 5 && seen_mem_rready) begin
        fail($sformatf("mem_rready high at R+%0d of a core reset", cycle - core_low_edge));
      end
      if (memory_closing && seen_mem_arvalid) begin
        if (mem_rst_n) begin
          fail($sformatf("mem_arvalid high at m+%0d of a memory reset of %0d cycles (h+%0d)", cycle - memory_low_edge,
                         memory_high_edge - memory_low_edge, cycle - memory_high_edge));
        end else begin
          fail($sformatf("mem_arvalid high at m+%0d of a memory reset", cycle - memory_low_edge));
        end
      end
    end

    // a lookup taken from R+2 on is new
    if (rst_n && cycle >= core_low_edge + 2 && (req_valid & seen_req_ready) != 2'b00) begin
      results_closed = 1'b0;
    end
  endfunction

  // PORT RULES IN RESET
  always @(negedge clk) begin
    if (checks_on) begin
      if (rst_low_edges >= NORTH_RESET_EDGES && (seen_req_ready != 2'b00 || seen_res_valid != 2'b00)) begin
        fail($sformatf("req_ready %b or res_valid %b high in core reset", seen_req_ready, seen_res_valid));
      end
      if (rst_low_edges >= PARTITION_RESET_EDGES && seen_mem_rready) begin
        fail("mem_rready high in core reset");
      end
      if (mem_rst_low_edges >= PARTITION_RESET_EDGES && seen_mem_arvalid) begin
        fail("mem_arvalid high in memory reset");
      end
    end
    reset_edge_rules();
  end

  // REGISTER CLOCK RULES
  // csr_clk must never rise twice within two clk periods, and must stop while both resets are low.
  realtime     last_csr_edge = 0.0;
  bit          csr_edge_seen = 1'b0;
  int unsigned csr_edges = 0;
  int unsigned csr_edges_done = 0;

  always @(posedge csr_clk) begin
    csr_edges = csr_edges + 1;
    if (checks_on) begin
      if (csr_edge_seen && ($realtime - last_csr_edge) < (2.0 * period_ps - 2.0) / 1000.0) begin
        fail($sformatf("csr_clk edges %0.3f ns apart", $realtime - last_csr_edge));
      end
      if (rst_low_edges >= PARTITION_RESET_EDGES && csr_rst_low_edges >= PARTITION_RESET_EDGES) begin
        fail("csr_clk runs while both resets are low");
      end
    end
    csr_edge_seen = checks_on;
    last_csr_edge = $realtime;
  end

  // REGISTER PORT RULES
  bit              write_open = 1'b0;
  bit              read_open = 1'b0;
  bit              csr_checks_on = 1'b0;
  bit              csr_busy = 1'b0;
  bit              csr_eager = 1'b0;    // address and data together, response taken at once
  int              csr_order = -1;      // a fixed order of address and data for csr_write, else random
  longint unsigned write_edge = 0;      // clk edge at which the last write had both handshakes
  longint unsigned read_edge = 0;       // clk edge of the last read's handshake
  bit              status_check_quiet = 1'b0;   // a case checks the next STATUS read itself
  longint unsigned csr_start = 0;
  int unsigned     csr_answer_edges = 0;   // csr_clk edges from the last handshake to the response

  // The port reset ends at the fourth csr_clk edge after the clk edge that first samples csr_rst_n
  // high, and the readies follow two csr_clk edges later. They are low at the first five of those
  // edges and all high at the sixth, unless the core is in reset.
  localparam int CSR_READY_EDGE = 6;

  int unsigned csr_edges_since_reset = 0;
  bit          csr_reset_long = 1'b0;
  bit          csr_rst_n_before = 1'b0;     // csr_rst_n as sampled one clk edge earlier
  int unsigned rst_high_edges = 0;

  // A channel that has been taken keeps its ready low until the response of its access rises.
  bit          address_held = 1'b0;
  bit          data_held = 1'b0;
  bit          read_held = 1'b0;

  always @(negedge clk) begin
    csr_rst_n_before <= csr_rst_n;
    rst_high_edges <= rst_n ? rst_high_edges + 1 : 0;
    if (!csr_rst_n) begin
      csr_edges_since_reset <= 0;
      csr_reset_long <= csr_rst_low_edges >= CSR_RESET_EDGES;
    end else if (csr_edges != csr_edges_done && csr_rst_n_before) begin
      csr_edges_since_reset <= csr_edges_since_reset + 1;
    end
    if (csr_edges != csr_edges_done) begin
      csr_edges_done <= csr_edges;
      if (checks_on && (rst_low_edges >= CSR_RESET_EDGES || csr_rst_low_edges >= CSR_RESET_EDGES
                        || (csr_rst_n && csr_reset_long && csr_edges_since_reset < CSR_READY_EDGE - 1))
          && (seen_awready || seen_wready || seen_arready)) begin
        fail($sformatf("register port ready (aw %b w %b ar %b) while a reset is active",
                       seen_awready, seen_wready, seen_arready));
      end
      if (checks_on && csr_rst_n && csr_reset_long && csr_edges_since_reset == CSR_READY_EDGE - 1
          && rst_high_edges > 4 && !(seen_awready && seen_wready && seen_arready)) begin
        fail($sformatf("register port readies (aw %b w %b ar %b) not all high at csr_clk edge %0d after its reset",
                       seen_awready, seen_wready, seen_arready, CSR_READY_EDGE));
      end
      if (csr_checks_on && seen_bvalid && !write_open && !csr_bready) begin
        fail("csr_bvalid without a write");
      end
      if (csr_checks_on && seen_rvalid && !read_open && !csr_rready) begin
        fail("csr_rvalid without a read");
      end
      if (csr_checks_on && ((address_held && seen_awready && !seen_bvalid) || (data_held && seen_wready && !seen_bvalid)
                            || (read_held && seen_arready && !seen_rvalid))) begin
        fail($sformatf("register port ready before the response of the access it holds (aw %b w %b ar %b)",
                       seen_awready, seen_wready, seen_arready));
      end
      address_held <= csr_rst_n && ((address_held && !seen_bvalid) || (csr_awvalid && seen_awready));
      data_held <= csr_rst_n && ((data_held && !seen_bvalid) || (csr_wvalid && seen_wready));
      read_held <= csr_rst_n && ((read_held && !seen_rvalid) || (csr_arvalid && seen_arready));
    end
  end

  // TRAFFIC SOURCES
  bit                     traffic_on = 1'b0;
  int unsigned            rate_percent = 100;
  int unsigned            cold_percent = 0;
  int                     cold_bank = -1;
  int unsigned            any_tenant_percent = 0;
  logic [TENANT_BITS-1:0] work_tenant [$];
  logic [ADDR_BITS-1:0]   work_line [$];
  logic [TENANT_BITS-1:0] cold_tenant [$];
  logic [39:0]            probes [2][$];

  // SCOREBOARD
  lookup_t                inflight [2][256];
  logic [ID_BITS-1:0]     free_ids [2][$];
  int unsigned            inflight_count = 0;
  longint unsigned        accepted [2] = '{0, 0};
  longint unsigned        results = 0;
  longint unsigned        status_count [4] = '{0, 0, 0, 0};
  longint unsigned        last_progress = 0;
  bit                     in_core_reset = 1'b0;
  int unsigned            discarded = 0;

  // LATENCY
  bit                     measure_latency = 1'b0;
  int unsigned            first_level_max = 0;
  int unsigned            chunk_max = 0;
  int unsigned            first_level_samples = 0;
  int unsigned            chunk_samples = 0;
  int unsigned            latency_limit = 0;       // every result's latency, while not zero
  int unsigned            chunk_lane_max [2] = '{0, 0};
  logic [39:0]            watched = '0;              // {tenant, address} of a lookup whose result is timed
  longint unsigned        watched_cycle = 0;
  int                     timed [logic [39:0]];      // latency of each listed {tenant, address}, -1 until answered

  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int id = 0; id < 256; id++) begin
        inflight[lane][id].active = 1'b0;
        inflight[lane][id].discard = 1'b0;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int id = 0; id < 256; id++) begin
        free_ids[lane].push_back(ID_BITS'(id));
      end
      free_ids[lane].shuffle();
    end
  end

  function automatic void pick_request(int lane, output logic [TENANT_BITS-1:0] tenant, output logic [ADDR_BITS-1:0] address);
    int pick;
    if (probes[lane].size() > 0) begin
      {tenant, address} = probes[lane].pop_front();
      return;
    end
    if ($urandom_range(99) < any_tenant_percent) begin
      tenant = TENANT_BITS'($urandom());
      address = $urandom();
      return;
    end
    if (cold_tenant.size() > 0 && $urandom_range(99) < cold_percent) begin
      tenant = cold_tenant[$urandom_range(cold_tenant.size() - 1)];
      address = $urandom();
      if (cold_bank >= 0) begin
        address[11:10] = 2'(cold_bank) ^ tenant[1:0];
      end
      return;
    end
    pick = $urandom_range(work_line.size() - 1);
    tenant = work_tenant[pick];
    address = work_line[pick] | ADDR_BITS'($urandom_range(1023));
  endfunction

  // REQUEST LANES
  always @(negedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (req_valid[lane] && seen_req_ready[lane] && checks_on) begin
        lookup_t lookup;
        lookup.active = 1'b1;
        lookup.discard = !rst_n;
        lookup.tenant = req_tenant[lane];
        lookup.address = req_addr[lane];
        lookup.accept_cycle = cycle;
        lookup.version_low = model.done_version;
        model.enable_state(int'(req_tenant[lane]), cycle, lookup.may_be_enabled, lookup.may_be_disabled);
        if (inflight[lane][req_id[lane]].active) begin
          fail($sformatf("bench: lane %0d ID %0d issued twice", lane, req_id[lane]));
        end
        inflight[lane][req_id[lane]] = lookup;
        inflight_count++;
        accepted[lane]++;
      end
      if (!req_valid[lane] || seen_req_ready[lane]) begin
        logic [TENANT_BITS-1:0] tenant;
        logic [ADDR_BITS-1:0]   address;
        if (free_ids[lane].size() > 0 && (probes[lane].size() > 0
            || (traffic_on && work_line.size() > 0 && $urandom_range(99) < rate_percent))) begin
          pick_request(lane, tenant, address);
          req_valid[lane] <= 1'b1;
          req_tenant[lane] <= tenant;
          req_addr[lane] <= address;
          req_id[lane] <= free_ids[lane].pop_front();
        end else begin
          req_valid[lane] <= 1'b0;
          req_tenant[lane] <= TENANT_BITS'($urandom());
          req_addr[lane] <= $urandom();
          req_id[lane] <= ID_BITS'($urandom());
        end
      end
    end

    // lookups in flight at a core reset may be lost; they are dropped once the reset ends
    if (!rst_n && !in_core_reset) begin
      in_core_reset = 1'b1;
      core_resets <= core_resets + 1;
      for (int lane = 0; lane < 2; lane++) begin
        for (int id = 0; id < 256; id++) begin
          inflight[lane][id].discard = 1'b1;
        end
      end
      model.enable_reset();
    end else if (rst_n && in_core_reset) begin
      in_core_reset = 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int id = 0; id < 256; id++) begin
          if (inflight[lane][id].active && inflight[lane][id].discard) begin
            inflight[lane][id].active = 1'b0;
            free_ids[lane].push_back(ID_BITS'(id));
            inflight_count--;
            discarded++;
          end
        end
      end
      last_progress = cycle;
    end
  end

  // RESULT LANES
  always @(negedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (seen_res_valid[lane] && checks_on) begin
        result_t seen;
        string   allowed;
        bit      chunk_level;
        int      latency;
        seen.status = seen_res_status[lane];
        seen.hop = seen_res_hop[lane];
        if (!inflight[lane][seen_res_id[lane]].active) begin
          fail($sformatf("lane %0d result for ID %0d that is not in flight (%s)", lane, seen_res_id[lane], result_text(seen)));
        end else begin
          lookup_t lookup;
          lookup = inflight[lane][seen_res_id[lane]];
          if (!model.accepts(lookup, seen, chunk_level, allowed)) begin
            fail($sformatf("lane %0d ID %0d tenant %0d address %h accepted at cycle %0d: got %s, allowed%s",
                           lane, seen_res_id[lane], lookup.tenant, lookup.address, lookup.accept_cycle,
                           result_text(seen), allowed));
          end
          latency = int'(cycle - lookup.accept_cycle) - 1;
          if (latency_limit != 0 && latency > int'(latency_limit)) begin
            fail($sformatf("lane %0d ID %0d tenant %0d address %h returned %0d cycles after it was accepted, limit %0d",
                           lane, seen_res_id[lane], lookup.tenant, lookup.address, latency, latency_limit));
          end
          if (measure_latency && seen.status == STATUS_HOP) begin
            if (chunk_level) begin
              chunk_samples++;
              if (latency > chunk_max) chunk_max = latency;
              if (latency > chunk_lane_max[lane]) chunk_lane_max[lane] = latency;
            end else begin
              first_level_samples++;
              if (latency > first_level_max) first_level_max = latency;
            end
          end
          if ({lookup.tenant, lookup.address} == watched) begin
            watched_cycle = cycle;
          end
          if (timed.exists({lookup.tenant, lookup.address})) begin
            timed[{lookup.tenant, lookup.address}] = latency;
          end
          inflight[lane][seen_res_id[lane]].active = 1'b0;
          free_ids[lane].push_back(seen_res_id[lane]);
          inflight_count--;
          results++;
          status_count[seen.status]++;
          last_progress = cycle;
        end
      end
    end
  end

  // REGISTER PORT DRIVER
  task automatic csr_claim();
    while (csr_busy) begin
      @(negedge clk);
    end
    csr_busy = 1'b1;
    csr_start = cycle;
  endtask

  // Waits for the falling clk edge after the next csr_clk edge; the snapshot then holds the register
  // port outputs as sampled at that csr_clk edge.
  task automatic csr_edge();
    int unsigned start;
    start = csr_edges;
    do begin
      @(negedge clk);
    end while (csr_edges == start);
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int          order;
    bit          address_done;
    bit          data_done;
    bit          waiting;
    logic [1:0]  held;
    csr_claim();
    order = (csr_order >= 0) ? csr_order : csr_eager ? 0 : $urandom_range(3);
    drive_awaddr = address;
    drive_wdata = data;
    drive_wstrb = 4'($urandom());
    drive_awvalid = (order != 3);
    drive_wvalid = (order != 2);
    write_open = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      csr_edge();
      if (seen_bvalid) begin
        fail($sformatf("csr_bvalid before write %h was accepted", address));
      end
      if (csr_awvalid && seen_awready) begin
        address_done = 1'b1;
        drive_awvalid = 1'b0;
      end
      if (csr_wvalid && seen_wready) begin
        data_done = 1'b1;
        drive_wvalid = 1'b0;
      end
      if (address_done && !data_done && !drive_wvalid) begin
        drive_wvalid = 1'b1;
      end
      if (data_done && !address_done && !drive_awvalid) begin
        drive_awvalid = 1'b1;
      end
    end
    write_edge = cycle;
    drive_bready = csr_eager || ($urandom_range(3) != 0);
    waiting = 1'b0;
    held = '0;
    csr_answer_edges = 0;
    forever begin
      csr_edge();
      if (!waiting) begin
        csr_answer_edges++;
      end
      if (waiting && (!seen_bvalid || seen_bresp != held)) begin
        fail("csr_bvalid or csr_bresp changed before csr_bready");
      end
      if (seen_bvalid && csr_bready) begin
        response = seen_bresp;
        break;
      end
      waiting = seen_bvalid;
      held = seen_bresp;
      drive_bready = csr_eager || ($urandom_range(3) != 0);
    end
    drive_bready = 1'b0;
    write_open = 1'b0;
    csr_busy = 1'b0;

    // With the port idle, an INV_CMD write is accepted three edges after its handshakes.
    if (address[11:2] == INV_CMD[11:2] && response == OKAY) begin
      model.command_accepted(write_edge + 3);
    end
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit          waiting;
    logic [33:0] held;
    csr_claim();
    drive_araddr = address;
    drive_arvalid = 1'b1;
    read_open = 1'b1;
    forever begin
      csr_edge();
      if (seen_rvalid) begin
        fail($sformatf("csr_rvalid before read %h was accepted", address));
      end
      if (csr_arvalid && seen_arready) begin
        break;
      end
    end
    read_edge = cycle;
    drive_arvalid = 1'b0;
    drive_rready = csr_eager || ($urandom_range(3) != 0);
    waiting = 1'b0;
    held = '0;
    csr_answer_edges = 0;
    forever begin
      csr_edge();
      if (!waiting) begin
        csr_answer_edges++;
      end
      if (waiting && (!seen_rvalid || {seen_rresp, seen_rdata} != held)) begin
        fail("csr_rvalid, csr_rdata or csr_rresp changed before csr_rready");
      end
      if (seen_rvalid && csr_rready) begin
        data = seen_rdata;
        response = seen_rresp;
        break;
      end
      waiting = seen_rvalid;
      held = {seen_rresp, seen_rdata};
      drive_rready = ($urandom_range(3) != 0);
    end
    drive_rready = 1'b0;
    read_open = 1'b0;
    csr_busy = 1'b0;
    if (address[11:2] == STATUS[11:2] && response == OKAY && !status_check_quiet) begin
      check_mem_error(data[3]);
    end
  endtask

  // A wrong flag is reported once for each last error beat, as the STATUS polls of a command repeat it.
  bit              mem_error_reported = 1'b0;
  longint unsigned mem_error_reported_beat = 0;

  function automatic void check_mem_error(bit seen);
    bit may_clear;
    bit may_set;
    model.mem_error_range(read_edge, cycle, may_clear, may_set);
    if ((seen ? may_set : may_clear) || (mem_error_reported && mem_error_reported_beat == model.last_error_beat())) begin
      return;
    end
    mem_error_reported = 1'b1;
    mem_error_reported_beat = model.last_error_beat();
    if (seen) begin
      fail($sformatf("STATUS read at edges %0d to %0d shows MEM_ERROR without an error beat since the last accepted command or core reset",
                     read_edge, cycle));
    end else begin
      fail($sformatf("STATUS read at edges %0d to %0d shows MEM_ERROR clear after the error beat taken at edge %0d",
                     read_edge, cycle, model.last_error_beat(cycle)));
    end
  endfunction

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    csr_write(address, data, response);
    if (response != expected) begin
      fail($sformatf("write %h to %h: response %b, expected %b", data, address, response, expected));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    csr_read(address, data, response);
    if (response != expected || data != expected_data) begin
      fail($sformatf("read %h: %h response %b, expected %h response %b", address, data, response, expected_data, expected));
    end
  endtask

  // Two writes with the second address or data word offered as soon as the first is taken. The
  // other channel follows the given number of edges later. Both responses must be OKAY.
  task automatic overlapped_writes(bit data_first, int lag, logic [11:0] address [2], logic [31:0] data [2]);
    int addresses_taken;
    int words_taken;
    int responses;
    int edges;
    csr_claim();
    write_open = 1'b1;
    drive_bready = 1'b1;
    drive_awaddr = address[0];
    drive_wdata = data[0];
    drive_wstrb = 4'($urandom());
    drive_awvalid = !data_first;
    drive_wvalid = data_first;
    addresses_taken = 0;
    words_taken = 0;
    responses = 0;
    edges = 0;
    while (responses < 2) begin
      csr_edge();
      edges++;
      if (seen_bvalid) begin
        if (addresses_taken <= responses || words_taken <= responses) begin
          fail($sformatf("csr_bvalid for write %0d before its address and data were taken", responses));
        end
        if (seen_bresp != OKAY) begin
          fail($sformatf("write %h to %h: response %b", data[responses], address[responses], seen_bresp));
        end
        responses++;
      end
      if (csr_awvalid && seen_awready) begin
        addresses_taken++;
        drive_awvalid = (addresses_taken < 2);
        drive_awaddr = address[addresses_taken % 2];
      end
      if (csr_wvalid && seen_wready) begin
        words_taken++;
        drive_wvalid = (words_taken < 2);
        drive_wdata = data[words_taken % 2];
      end
      if (edges == lag) begin
        drive_awvalid = (addresses_taken < 2);
        drive_wvalid = (words_taken < 2);
      end
    end
    drive_bready = 1'b0;
    write_open = 1'b0;
    csr_busy = 1'b0;
  endtask

  // HOST OPERATIONS
  logic [31:0] enable_words [8] = '{default: '0};
  logic [13:0] tenant_base [256];
  logic [13:0] tenant_default [256];
  int          tenant_of_base [int];

  task automatic write_enables(int word, logic [31:0] bits);
    logic [1:0] response;
    model.enable_write_start(word, bits);
    csr_write(ENABLE_BASE + 12'(4 * word), bits, response);
    if (response != OKAY) begin
      fail($sformatf("TENANT_ENABLE%0d write: response %b", word, response));
    end
    model.enable_write_end(word, bits, cycle);
    enable_words[word] = bits;
  endtask

  task automatic set_enable(int tenant, bit value);
    logic [31:0] bits;
    bits = enable_words[tenant / 32];
    bits[tenant % 32] = value;
    write_enables(tenant / 32, bits);
  endtask

  task automatic configure_tenant(int tenant, logic [13:0] base, logic [13:0] default_hop);
    model.open_change();
    write_expect(TABLE_BASE + 12'(4 * tenant), {2'b0, base, 2'b0, default_hop}, OKAY);
    model.write_tenant(tenant, base, default_hop);
    model.close_change();
    tenant_base[tenant] = base;
    tenant_default[tenant] = default_hop;
    tenant_of_base[int'(base)] = tenant;
  endtask

  task automatic wait_invalidate_done();
    logic [31:0] data;
    logic [1:0]  response;
    forever begin
      csr_read(STATUS, data, response);
      if (response != OKAY) begin
        fail($sformatf("STATUS read: response %b", response));
      end
      if (data[2] && !data[1]) begin
        break;
      end
      repeat ($urandom_range(8)) @(negedge clk);
    end
  endtask

  // The table change that the command covers must already be open; it closes at done.
  task automatic invalidate(logic [1:0] scope, int tenant, logic [21:0] argument);
    write_expect(INV_ARG, {10'b0, argument}, OKAY);
    write_expect(INV_CMD, {16'b0, 8'(tenant), 6'b0, scope}, OKAY);
    model.command_written();
    wait_invalidate_done();
    model.close_change();
  endtask

  // As invalidate, with the probes sent as soon as the command has been answered.
  task automatic invalidate_probed(logic [1:0] scope, int tenant, logic [21:0] argument, ref logic [39:0] later [$]);
    write_expect(INV_ARG, {10'b0, argument}, OKAY);
    write_expect(INV_CMD, {16'b0, 8'(tenant), 6'b0, scope}, OKAY);
    model.command_written();
    foreach (later[i]) begin
      push_probe(later[i]);
    end
    wait_invalidate_done();
    model.close_change();
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    logic [1:0]  response;
    forever begin
      csr_read(STATUS, data, response);
      if (response == OKAY && data[0]) begin
        break;
      end
      repeat (16) @(negedge clk);
    end
  endtask

  // RESETS
  task automatic power_up();
    repeat (12) @(negedge clk);
    checks_on = 1'b1;
    repeat (12) @(negedge clk);
    drive_mem_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    drive_rst_n = 1'b1;
    drive_csr_rst_n = 1'b1;
    fork
      begin
        repeat (16) @(negedge clk);
        csr_checks_on = 1'b1;
      end
    join_none
    wait_ready();
  endtask

  task automatic core_reset(int edges);
    @(negedge clk);
    drive_rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    drive_rst_n = 1'b1;
  endtask

  task automatic configure_all();
    for (int word = 0; word < 8; word++) begin
      enable_words[word] = '0;
    end
    foreach (tenant_of_base[base]) begin
      configure_tenant(tenant_of_base[base], 14'(base), tenant_default[tenant_of_base[base]]);
    end
  endtask

  // ADDRESS HELPERS
  function automatic logic [13:0] home_base(int tenant);
    return 14'(tenant * 53 + 7);
  endfunction

  task automatic add_work_lines(int tenant, int count);
    logic [11:0] upper;
    bit          used [int];
    logic [9:0]  middle;
    upper = 12'($urandom());
    while (used.size() < count) begin
      middle = 10'($urandom());
      if (!used.exists(int'(middle))) begin
        used[int'(middle)] = 1'b1;
        work_tenant.push_back(TENANT_BITS'(tenant));
        work_line.push_back({upper, middle, 10'b0});
      end
    end
  endtask

  function automatic logic [39:0] probe_of(int tenant, logic [31:0] line, int entry);
    return {8'(tenant), line[31:10], 2'(entry), 8'($urandom())};
  endfunction

  task automatic push_probe(logic [39:0] probe);
    int lane;
    lane = (probes[0].size() <= probes[1].size()) ? 0 : 1;
    probes[lane].push_back(probe);
  endtask

  task automatic warm_work_lines();
    for (int i = 0; i < work_line.size(); i++) begin
      for (int entry = 0; entry < 4; entry++) begin
        push_probe(probe_of(work_tenant[i], work_line[i], entry));
      end
    end
    wait_probes();
  endtask

  task automatic wait_probes();
    while (probes[0].size() > 0 || probes[1].size() > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_idle();
    wait_probes();
    while (inflight_count > 0 || req_valid != 2'b00) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_reads_quiet(int edges);
    int unsigned reads;
    int          quiet;
    quiet = 0;
    while (quiet < edges) begin
      reads = u_memory.line_reads + u_memory.chunk_reads;
      @(negedge clk);
      quiet = (reads == u_memory.line_reads + u_memory.chunk_reads) ? quiet + 1 : 0;
    end
  endtask

  task automatic wait_chunk_reads(int count, int limit);
    int edges;
    edges = 0;
    while (u_memory.chunks_outstanding < count && edges < limit) begin
      @(negedge clk);
      edges++;
    end
  endtask

  // Returns a new random value for a first-level entry of the tenant.
  function automatic logic [15:0] new_line_entry(int tenant);
    table_profile profile;
    int pick;
    profile = memory.profile_at({tenant_base[tenant], 26'b0});
    pick = $urandom_range(99);
    if (pick < 45) return hop_entry(14'($urandom_range(16383, 1)));
    if (pick < 55) return hop_entry(14'd0);
    if (pick < 90) return flagged_entry(14'(profile.pointer_first + $urandom_range(profile.pointer_count - 1)));
    return hop_entry(14'($urandom_range(16383, 1))) ^ 16'h0002;
  endfunction

  // Rewrites the four entries of a line and queues probes of it for after the change.
  task automatic rewrite_line(int tenant, logic [31:0] line, ref logic [39:0] later [$]);
    for (int entry = 0; entry < 4; entry++) begin
      model.write_entry(model.entry_address(tenant, {line[31:10], 2'(entry), 8'b0}, model.version), new_line_entry(tenant));
      later.push_back(probe_of(tenant, line, entry));
    end
  endtask

  // RUN CONTROL
  longint unsigned max_cycles = 200000;
  longint unsigned hang_cycles = 6000;
  longint unsigned release_hold_at = 0;
  longint unsigned hold_limit = 0;
  string           test_name;

  always @(negedge clk) begin
    if (release_hold_at != 0 && cycle >= release_hold_at) begin
      settings.r_hold = 1'b0;
      release_hold_at = 0;
    end
    if (settings.r_hold && cycle > hold_limit) begin
      settings.r_hold = 1'b0;
    end
    if (cycle > max_cycles) begin
      end_run($sformatf("watchdog: run still going at cycle %0d", cycle));
    end
    if (checks_on && inflight_count > 0 && cycle > last_progress + hang_cycles) begin
      end_run($sformatf("no result for %0d cycles with %0d lookups in flight", hang_cycles, inflight_count));
    end
    if (csr_busy && cycle > csr_start + 3000) begin
      end_run("a register access was not answered within 3000 cycles");
    end
    if (error_count >= error_print_limit) begin
      end_run("too many errors");
    end
  end

  function automatic void end_run(string reason);
    $display("run %s: %0d cycles, %0d results (HOP %0d DISABLED %0d MEMORY %0d TABLE %0d), %0d discarded by resets",
             test_name, cycle, results, status_count[0], status_count[1], status_count[2], status_count[3], discarded);
    $display("memory: %0d line reads, %0d chunk reads, %0d with errors, %0d outstanding, hold %b%b",
             u_memory.line_reads, u_memory.chunk_reads, u_memory.error_reads, u_memory.outstanding,
             settings.ar_hold, settings.r_hold);
    $display("reads abandoned by a core reset: %0d beats taken after the reset", u_memory.late_beats);
    $display("lanes: %0d and %0d accepted, %0d in flight, valid %b ready %b", accepted[0], accepted[1], inflight_count,
             req_valid, seen_req_ready);
    $display("register port: %0d csr_clk edges, valid aw %b w %b ar %b, ready aw %b w %b ar %b, bvalid %b rvalid %b",
             csr_edges, csr_awvalid, csr_wvalid, csr_arvalid, seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid);
    if (reason != "") begin
      $display("BENCH FAIL: %s", reason);
    end else if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  task automatic finish_run();
    traffic_on = 1'b0;
    wait_idle();
    repeat (50) @(negedge clk);
    if (inflight_count != 0) begin
      fail($sformatf("%0d lookups never returned", inflight_count));
    end
    end_run("");
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint unsigned start_cycle;
    longint unsigned start_accepted;
    longint unsigned start_reads;
    real             start_ns;
    int unsigned     window;
    window = 20000;
    void'($value$plusargs("window=%d", window));
    settings.latency_min = 10;
    settings.latency_max = 40;
    power_up();
    for (int tenant = 5; tenant <= 6; tenant++) begin
      configure_tenant(tenant, home_base(tenant), 14'(100 + tenant));
      set_enable(tenant, 1'b1);
      add_work_lines(tenant, 128);
    end

    // warm both levels
    warm_work_lines();
    traffic_on = 1'b1;
    wait_reads_quiet(400);

    // measure
    start_cycle = cycle;
    start_ns = $realtime;
    start_accepted = accepted[0] + accepted[1];
    start_reads = u_memory.line_reads + u_memory.chunk_reads;
    repeat (window) @(negedge clk);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    $display("FIGURE lookups_per_cycle %0.3f", real'(accepted[0] + accepted[1] - start_accepted) / real'(cycle - start_cycle));
    if (u_memory.line_reads + u_memory.chunk_reads != start_reads) begin
      $display("note: %0d reads inside the window", u_memory.line_reads + u_memory.chunk_reads - start_reads);
    end
    bank_turns();
    finish_run();
  endtask

  // BANK TURNS
  // Both lanes send every lookup to bank 2. A lookup then finds at most five ahead of it in its lane
  // queue and alternates with the other lane. A command's tag walk of an idle tenant follows, and the
  // lookups left in the bank queues must take turns with it.
  localparam int TURN_WINDOW = 1000;
  localparam int TURN_LIMIT  = 24;
  localparam int WALK_LIMIT  = 48;

  task automatic bank_turns();
    logic [31:0]     lines [$];
    longint unsigned start_accepted [2];
    traffic_on = 1'b0;
    wait_idle();
    work_tenant.delete();
    work_line.delete();
    for (int tenant = 5; tenant <= 6; tenant++) begin
      set_lines(16, 2 ^ (tenant % 4), 40, lines);
      foreach (lines[i]) begin
        work_tenant.push_back(8'(tenant));
        work_line.push_back(lines[i]);
      end
    end
    warm_work_lines();
    wait_idle();
    traffic_on = 1'b1;
    repeat (100) @(negedge clk);
    start_accepted = accepted;
    latency_limit = TURN_LIMIT;
    repeat (TURN_WINDOW) @(negedge clk);
    for (int lane = 0; lane < 2; lane++) begin
      if (accepted[lane] - start_accepted[lane] < TURN_WINDOW * 2 / 5) begin
        fail($sformatf("lane %0d took %0d lookups for one bank in %0d cycles", lane, accepted[lane] - start_accepted[lane],
                       TURN_WINDOW));
      end
    end
    latency_limit = WALK_LIMIT;
    model.open_change();
    invalidate(SCOPE_TENANT, 200, '0);
    repeat (100) @(negedge clk);
    latency_limit = 0;
  endtask

  // ALIASES
  // Tenants 35 and 33 differ only in bit 1 and point to the same eight chunks. Tenant 35 fills the
  // first CAM slots, then every chunk miss of tenant 33 must read its own chunk.
  task automatic shared_pointers();
    work_tenant.delete();
    work_line.delete();
    add_work_lines(35, 16);
    warm_work_lines();
    wait_idle();
    work_tenant.delete();
    work_line.delete();
    add_work_lines(33, 16);
    warm_work_lines();
    wait_idle();
    work_tenant.delete();
    work_line.delete();
  endtask

  // Four lines fill the ways of a set, then every address one tag bit away from them must miss.
  // Tag bit 8 is clear in all four lines, so a way that sets it on a write is found.
  task automatic tag_neighbours(int tenant, int sets);
    for (int set = 0; set < sets; set++) begin
      logic [31:0] lines [4];
      logic [1:0]  bank;
      bank = 2'($urandom());
      for (int way = 0; way < 4; way++) begin
        bit fresh;
        do begin
          lines[way] = {12'($urandom()) & 12'heff, 8'(set * 29 + 3), bank, 10'b0};
          fresh = 1'b1;
          for (int other = 0; other < way; other++) begin
            if (lines[other] == lines[way]) fresh = 1'b0;
          end
        end while (!fresh);
        push_probe(probe_of(tenant, lines[way], $urandom_range(3)));
        wait_idle();
      end
      repeat (30) @(negedge clk);
      for (int way = 0; way < 4; way++) begin
        for (int bit_index = 20; bit_index < 32; bit_index++) begin
          logic [31:0] neighbour;
          bit          taken;
          neighbour = lines[way] ^ (32'd1 << bit_index);
          taken = 1'b0;
          for (int other = 0; other < 4; other++) begin
            if (lines[other] == neighbour) taken = 1'b1;
          end
          if (!taken) begin
            push_probe(probe_of(tenant, neighbour, $urandom_range(3)));
          end
        end
      end
      wait_idle();
    end
  endtask

  // Lines with the given address bits 11:10, each in a set of its own.
  task automatic set_lines(int count, int bank_bits, int first_set, output logic [31:0] lines [$]);
    for (int i = 0; i < count; i++) begin
      lines.push_back({12'($urandom()), 8'(first_set + i), 2'(bank_bits), 10'b0});
    end
  endtask

  // Four lines fill the ways of a set and four more follow. The victim pointer visits every way once
  // in four installs into a full set, so the last four lines must all stay cached.
  task automatic victim_order(int tenant, int rounds);
    for (int round = 0; round < rounds; round++) begin
      logic [31:0] lines [8];
      logic [7:0]  set_index;
      int unsigned reads;
      set_index = 8'(250 - round);
      for (int i = 0; i < 8; i++) begin
        lines[i] = {4'(i), 8'($urandom()), set_index, 2'(round), 10'b0};
        push_probe(probe_of(tenant, lines[i], $urandom_range(3)));
        wait_idle();
        repeat (30) @(negedge clk);
      end
      reads = u_memory.line_reads;
      for (int i = 4; i < 8; i++) begin
        for (int entry = 0; entry < 4; entry++) begin
          push_probe(probe_of(tenant, lines[i], entry));
        end
      end
      wait_idle();
      if (u_memory.line_reads != reads) begin
        fail($sformatf("%0d of the last four lines installed in set %0d were read again", u_memory.line_reads - reads,
                       set_index ^ 8'(tenant)));
      end
    end
  endtask

  // Each lane keeps one bank busy with pointers, lane 0 bank 0 and lane 1 bank 1, so that the pointer
  // arbiters run out of chunk credits. Now and then a lane sends a pointer to a higher bank, whose
  // turn must come while the stream goes on.
  task automatic pointer_turns(int tenant);
    logic [31:0] lines [4][$];
    int          bank;
    for (bank = 0; bank < 4; bank++) begin
      set_lines(8, bank ^ (tenant % 4), 150, lines[bank]);
      foreach (lines[bank][i]) begin
        for (int entry = 0; entry < 4; entry++) begin
          push_probe(probe_of(tenant, lines[bank][i], entry));
        end
      end
    end
    wait_idle();
    repeat (50) @(negedge clk);
    latency_limit = POINTER_LIMIT;
    for (int i = 0; i < 600; i++) begin
      for (int lane = 0; lane < 2; lane++) begin
        bank = (i % 50 == 25) ? lane + 2 : lane;
        probes[lane].push_back(probe_of(tenant, lines[bank][$urandom_range(7)], $urandom_range(3)));
      end
    end
    wait_idle();
    latency_limit = 0;
  endtask

  // LATENCY
  localparam int POINTER_LIMIT = 100;

  task automatic test_latency();
    table_profile shared;
    table_profile plain;
    int unsigned  shared_index;
    int unsigned  reads;
    shared = new();
    shared.pointer_percent = 100;
    shared.pointer_first = 200;
    shared.pointer_count = 8;
    shared_index = memory.add_profile(shared);
    memory.use_profile(home_base(35), shared_index);
    memory.use_profile(home_base(33), shared_index);
    plain = new();
    plain.pointer_percent = 0;
    memory.use_profile(home_base(53), memory.add_profile(plain));
    power_up();
    configure_tenant(33, home_base(33), 14'd3303);
    configure_tenant(35, home_base(35), 14'd3505);
    configure_tenant(53, home_base(53), 14'd5353);
    set_enable(33, 1'b1);
    set_enable(35, 1'b1);
    set_enable(53, 1'b1);
    shared_pointers();
    configure_tenant(7, home_base(7), 14'd77);
    set_enable(7, 1'b1);
    add_work_lines(7, 16);
    warm_work_lines();
    wait_idle();
    wait_reads_quiet(50);
    reads = u_memory.line_reads + u_memory.chunk_reads;
    measure_latency = 1'b1;
    for (int i = 0; i < 256; i++) begin
      int pick;
      pick = $urandom_range(work_line.size() - 1);
      probes[i % 2].push_back(probe_of(work_tenant[pick], work_line[pick], $urandom_range(3)));
      wait_idle();
      repeat (2) @(negedge clk);
    end
    measure_latency = 1'b0;
    if (u_memory.line_reads + u_memory.chunk_reads != reads) begin
      fail("a warmed line or chunk was read again during the latency measurement");
    end
    if (first_level_samples == 0 || chunk_samples == 0) begin
      fail($sformatf("latency samples: %0d first level, %0d chunk", first_level_samples, chunk_samples));
    end
    $display("FIGURE first_level_latency %0d", first_level_max);
    $display("FIGURE chunk_latency %0d", chunk_max);
    tag_neighbours(53, 8);
    victim_order(53, 2);
    pointer_turns(35);
    finish_run();
  endtask

  // MISSES AND MERGES
  function automatic void expect_chunks_read_once();
    foreach (u_memory.read_count[key]) begin
      if (key[25] && u_memory.read_count[key] > 1) begin
        fail($sformatf("chunk at %h read %0d times while it stayed cached", 40'(key), u_memory.read_count[key]));
      end
    end
  endfunction

  task automatic test_misses();
    table_profile storm;
    table_profile mixed;
    table_profile few;
    logic [31:0]  hot;
    settings.check_merge = 1'b1;
    settings.latency_min = 20;
    settings.latency_max = 200;
    settings.ar_stall_percent = 15;
    settings.ar_stall_max = 12;
    settings.r_idle_percent = 20;
    storm = new();
    storm.pointer_percent = 100;
    storm.pointer_first = 100;
    storm.pointer_count = 64;
    storm.chunk_parity_percent = 2;
    mixed = new();
    mixed.pointer_percent = 40;
    mixed.pointer_first = 300;
    mixed.pointer_count = 48;
    mixed.zero_percent = 10;
    few = new();
    few.pointer_percent = 70;
    few.pointer_first = 700;
    few.pointer_count = 16;
    memory.use_profile(home_base(9), memory.add_profile(storm));
    memory.use_profile(home_base(10), memory.add_profile(mixed));
    memory.use_profile(home_base(11), memory.add_profile(few));
    power_up();
    configure_tenant(9, home_base(9), 14'd909);
    configure_tenant(10, home_base(10), 14'd1010);
    configure_tenant(11, home_base(11), 14'd1111);
    set_enable(9, 1'b1);
    set_enable(10, 1'b1);
    set_enable(11, 1'b1);

    // more than 40 waiters on one cold line, every entry a pointer to an uncached chunk
    hold_data(2000);
    hot = {$urandom()} & 32'hffff_fc00;
    for (int i = 0; i < 48; i++) begin
      probes[i % 2].push_back({8'd9, hot[31:10], 10'($urandom())});
    end
    wait_probes();
    repeat (100) @(negedge clk);
    settings.r_hold = 1'b0;
    wait_idle();

    // every waiter slot held by line misses with pointer entries while bank hits bring more pointers
    work_tenant.delete();
    work_line.delete();
    add_work_lines(9, 24);
    for (int i = 0; i < work_line.size(); i++) begin
      work_line[i][11:10] = ((i < 8) ? 2'(1 + 2 * (i % 2)) : 2'(2 * (i % 2))) ^ 2'd1;
    end
    for (int i = 0; i < 8; i++) begin
      for (int entry = 0; entry < 4; entry++) begin
        push_probe(probe_of(work_tenant[i], work_line[i], entry));
      end
    end
    wait_idle();
    hold_data(800);
    traffic_on = 1'b1;
    repeat (800) @(negedge clk);
    settings.r_hold = 1'b0;
    repeat (2000) @(negedge clk);
    traffic_on = 1'b0;
    wait_idle();

    // more chunks than slots, with lookups meeting chunks as they are filled
    work_tenant.delete();
    work_line.delete();
    add_work_lines(9, 24);
    add_work_lines(10, 40);
    cold_tenant.push_back(8'd9);
    cold_tenant.push_back(8'd10);
    cold_percent = 10;
    settings.latency_min = 4;
    settings.latency_max = 60;
    traffic_on = 1'b1;
    repeat (8000) @(negedge clk);

    // cold misses without backpressure
    settings.ar_stall_percent = 0;
    settings.r_idle_percent = 0;
    settings.interleave = 1'b0;
    cold_percent = 60;
    repeat (3000) @(negedge clk);
    traffic_on = 1'b0;
    wait_idle();

    // sixteen chunks met by lookups while their reads complete; none may be read twice
    work_tenant.delete();
    work_line.delete();
    cold_tenant.delete();
    add_work_lines(11, 32);
    settings.latency_min = 10;
    settings.latency_max = 80;
    settings.interleave = 1'b1;
    u_memory.read_count.delete();
    traffic_on = 1'b1;
    repeat (3000) @(negedge clk);
    traffic_on = 1'b0;
    wait_idle();
    expect_chunks_read_once();

    // The same chunks again with their lines cached, so that no line miss waits and takes the line turn,
    // and chunk misses meet their chunks' installs at the merge file's check.
    for (int pointer = 700; pointer < 716; pointer++) begin
      model.open_change();
      invalidate(SCOPE_CHUNK, 11, 22'(pointer));
    end
    u_memory.read_count.delete();
    traffic_on = 1'b1;
    repeat (3000) @(negedge clk);
    traffic_on = 1'b0;
    wait_idle();
    expect_chunks_read_once();

    alias_tenants();
    macro_clash();
    walk_under_joins();
    walk_under_misses();
    finish_run();
  endtask

  // CAM ALIAS AND MACRO CLASH
  // Tenants 18 and 16 differ only in bit 1 and use the same 32 pointers, one for each line entry.
  localparam int ALIAS_TENANT_HIGH = 18;
  localparam int ALIAS_TENANT_LOW  = 16;
  localparam int ALIAS_POINTER     = 6000;
  localparam int CLASH_LATENCY_MAX = 20;

  logic [31:0] alias_lines [2][8];

  task automatic alias_tenants();
    int tenants [2];
    tenants = '{ALIAS_TENANT_HIGH, ALIAS_TENANT_LOW};
    settings.latency_min = 4;
    settings.latency_max = 12;
    settings.r_idle_percent = 0;
    foreach (tenants[t]) begin
      configure_tenant(tenants[t], home_base(tenants[t]), 14'(1600 + tenants[t]));
      set_enable(tenants[t], 1'b1);
    end

    // one line in each bank and set, the CAM cleared
    model.open_change();
    foreach (tenants[t]) begin
      for (int i = 0; i < 8; i++) begin
        alias_lines[t][i] = {12'($urandom()), 8'(i * 37 + 5), 2'(i) ^ 2'(tenants[t]), 10'b0};
        for (int entry = 0; entry < 4; entry++) begin
          model.write_entry(model.entry_address(tenants[t], {alias_lines[t][i][31:10], 2'(entry), 8'b0}, model.version),
                            flagged_entry(14'(ALIAS_POINTER + 4 * i + entry)));
        end
      end
    end
    invalidate(SCOPE_ALL, 0, '0);

    // Chunks of tenant 18 fill CAM slots 0 to 26 in order. A lookup of tenant 16 with the pointer of slot 26
    // must then read its own chunk.
    for (int pointer = 0; pointer < 27; pointer++) begin
      push_probe(probe_of(ALIAS_TENANT_HIGH, alias_lines[0][pointer / 4], pointer % 4));
      wait_idle();
    end
    for (int pointer = 26; pointer >= 0; pointer -= 13) begin
      push_probe(probe_of(ALIAS_TENANT_LOW, alias_lines[1][pointer / 4], pointer % 4));
      wait_idle();
    end
  endtask

  // Lane 0 streams chunk hits on one macro while lane 1 sends a hit on the same macro now and then. The
  // lanes take turns on a clash, so lane 1 must keep the latency of an uncontended chunk hit.
  task automatic macro_clash();
    logic [7:0] low;
    chunk_lane_max = '{0, 0};
    measure_latency = 1'b1;
    for (int i = 0; i < 240; i++) begin
      low = {3'($urandom()), 3'b101, 2'($urandom())};
      probes[0].push_back({8'(ALIAS_TENANT_HIGH), alias_lines[0][0][31:10], 2'd0, low});
    end
    repeat (20) @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      low = {3'($urandom()), 3'b101, 2'($urandom())};
      probes[1].push_back({8'(ALIAS_TENANT_HIGH), alias_lines[0][1][31:10], 2'd0, low});
      repeat (25) @(negedge clk);
    end
    wait_idle();
    measure_latency = 1'b0;
    $display("macro clash: chunk hit latency %0d on lane 0, %0d on lane 1", chunk_lane_max[0], chunk_lane_max[1]);
    if (chunk_lane_max[1] > CLASH_LATENCY_MAX) begin
      fail($sformatf("lane 1 chunk hit took %0d cycles against a stream on lane 0", chunk_lane_max[1]));
    end
  endtask

  // WALK UNDER A STREAM OF JOINS
  // Lines A0 to A2 sit in banks 0 to 2 and cannot be read while ARREADY is held, so their misses keep
  // joining their entries. Line B in bank 3 returns meanwhile, and the walk must answer its waiter
  // although the misses compete for the waiter store port.
  localparam int WALK_ANSWER_MAX = 30;

  task automatic walk_under_joins();
    logic [31:0]     lines_a [3];
    logic [31:0]     address_b;
    longint unsigned beat_cycle;
    bit              chunk_level;
    result_t         expected;
    for (int bank = 0; bank < 3; bank++) begin
      lines_a[bank] = {12'($urandom()), 8'(77 + bank), 2'(bank) ^ 2'(ALIAS_TENANT_HIGH), 10'b0};
    end
    do begin
      address_b = {12'($urandom()), 8'd91, 2'd3 ^ 2'(ALIAS_TENANT_HIGH), 10'($urandom())};
      expected = model.expected(ALIAS_TENANT_HIGH, address_b, model.version, chunk_level);
    end while (chunk_level);
    hold_data(3000);
    watched = {8'(ALIAS_TENANT_HIGH), address_b};
    probes[1].push_back(watched);
    wait_outstanding(1, 200);
    settings.ar_hold = 1'b1;
    for (int i = 0; i < 60; i++) begin
      probes[i % 2].push_back({8'(ALIAS_TENANT_HIGH), lines_a[(i / 2) % 3][31:10], 10'($urandom())});
    end
    repeat (16) @(negedge clk);
    u_memory.lines_taken.delete();
    settings.r_hold = 1'b0;
    while (u_memory.lines_taken.size() == 0) begin
      @(negedge clk);
    end
    beat_cycle = cycle;
    while (watched_cycle < beat_cycle && cycle < beat_cycle + 500) begin
      @(negedge clk);
    end
    if (watched_cycle < beat_cycle || watched_cycle > beat_cycle + WALK_ANSWER_MAX) begin
      fail($sformatf("a returned line was answered %0d cycles after its beat under a stream of joins",
                     int'(watched_cycle) - int'(beat_cycle)));
    end
    settings.ar_hold = 1'b0;
    wait_idle();
  endtask

  // WALK UNDER A MISS EVERY CYCLE
  // Lines C0 to C2 sit in banks 0 to 2 and stay unread while ARREADY is held. The two lanes send their
  // misses to different banks, so the merge stage takes a miss in every cycle until the waiter slots run
  // out. Line D in bank 3 returns meanwhile, and its waiter must still be answered. The data of D is
  // released one cycle later in each round, because the walk's first request meets the merge stage's
  // idle cycles in a different phase each time.
  localparam int STREAM_ROUNDS     = 6;
  localparam int STREAM_ANSWER_MAX = 20;

  task automatic walk_under_misses();
    logic [31:0]     lines_c [3];
    logic [31:0]     address_d;
    longint unsigned beat_cycle;
    bit              chunk_level;
    result_t         expected;
    int              answer;
    int              worst;
    worst = 0;
    for (int round = 0; round < STREAM_ROUNDS; round++) begin
      for (int bank = 0; bank < 3; bank++) begin
        lines_c[bank] = {12'($urandom()), 8'(113 + 4 * round + bank), 2'(bank) ^ 2'(ALIAS_TENANT_HIGH), 10'b0};
      end
      do begin
        address_d = {12'($urandom()), 8'(141 + round), 2'd3 ^ 2'(ALIAS_TENANT_HIGH), 10'($urandom())};
        expected = model.expected(ALIAS_TENANT_HIGH, address_d, model.version, chunk_level);
      end while (chunk_level);
      hold_data(3000);
      watched = {8'(ALIAS_TENANT_HIGH), address_d};
      probes[1].push_back(watched);
      wait_outstanding(1, 200);
      settings.ar_hold = 1'b1;

      // lane 1 runs one bank ahead of lane 0
      for (int i = 0; i < 60; i++) begin
        for (int lane = 0; lane < 2; lane++) begin
          probes[lane].push_back({8'(ALIAS_TENANT_HIGH), lines_c[(i + lane) % 3][31:10], 10'($urandom())});
        end
      end
      repeat (16 + round) @(negedge clk);
      u_memory.lines_taken.delete();
      settings.r_hold = 1'b0;
      while (u_memory.lines_taken.size() == 0) begin
        @(negedge clk);
      end
      beat_cycle = cycle;
      while (watched_cycle < beat_cycle && cycle < beat_cycle + 500) begin
        @(negedge clk);
      end
      answer = (watched_cycle < beat_cycle) ? 500 : int'(watched_cycle) - int'(beat_cycle);
      if (answer > worst) begin
        worst = answer;
      end
      if (answer > STREAM_ANSWER_MAX) begin
        fail($sformatf("a returned line was answered %0d cycles after its beat while the merge stage took a miss every cycle, limit %0d",
                       answer, STREAM_ANSWER_MAX));
      end
      settings.ar_hold = 1'b0;
      wait_idle();
    end
    $display("walk under a miss every cycle: returned lines answered within %0d cycles of their beats", worst);
  endtask

  // ERRORS
  task automatic test_errors();
    table_profile faulty;
    faulty = new();
    faulty.pointer_percent = 30;
    faulty.pointer_first = 40;
    faulty.pointer_count = 24;
    faulty.zero_percent = 10;
    faulty.parity_percent = 8;
    faulty.chunk_flag_percent = 5;
    faulty.chunk_zero_percent = 10;
    faulty.chunk_parity_percent = 8;
    faulty.line_error_permille = 60;
    faulty.chunk_error_permille = 100;
    memory.use_profile(home_base(12), memory.add_profile(faulty));
    settings.latency_min = 10;
    settings.latency_max = 120;
    settings.ar_stall_percent = 30;
    settings.ar_stall_max = 20;
    settings.r_idle_percent = 30;
    power_up();
    configure_tenant(12, home_base(12), 14'd1212);
    configure_tenant(13, home_base(13), 14'd0);
    set_enable(12, 1'b1);
    set_enable(13, 1'b1);
    add_work_lines(12, 64);
    add_work_lines(13, 32);
    cold_tenant.push_back(8'd12);
    cold_tenant.push_back(8'd13);
    cold_percent = 20;
    rate_percent = 90;
    traffic_on = 1'b1;
    status_in_traffic(12000);
    traffic_on = 1'b0;
    wait_idle();
    if (status_count[STATUS_MEMORY] == 0 || status_count[STATUS_TABLE] == 0 || status_count[STATUS_HOP] == 0) begin
      fail("the error run saw no memory error, table error or next hop");
    end
    failed_chunk_rejoin();
    finish_run();
  endtask

  // STATUS reads and commands for an unused tenant meet the error beats of the traffic.
  task automatic status_in_traffic(int edges);
    longint unsigned stop;
    logic [31:0]     data;
    logic [1:0]      response;
    stop = cycle + edges;
    while (cycle < stop) begin
      repeat ($urandom_range(400, 100)) @(negedge clk);
      if ($urandom_range(2) == 0) begin
        model.open_change();
        invalidate(SCOPE_LINE, 201, '0);
      end else begin
        csr_read(STATUS, data, response);
      end
    end
  endtask

  // FAILED CHUNK
  // Every chunk of tenant 15 fails, so none is installed and its lookups keep missing. Held line reads and
  // chunk reads take merge entries 0 to 29, and lookups of the chunk read under ID 30 arrive while it
  // returns. A miss after the return must read the chunk again rather than join the answered entry.
  localparam int FAILED_TENANT  = 15;
  localparam int FAILED_POINTER = 7000;

  function automatic int beats_sent_under(logic [4:0] id);
    foreach (u_memory.reads[i]) begin
      if (u_memory.reads[i].id == id) begin
        return u_memory.reads[i].sent;
      end
    end
    return 0;
  endfunction

  task automatic failed_chunk_rejoin();
    table_profile failing;
    logic [31:0]  lines [8];
    logic [39:0]  address;
    int           pick;
    failing = new();
    failing.pointer_percent = 0;
    failing.chunk_error_permille = 1000;
    memory.use_profile(home_base(FAILED_TENANT), memory.add_profile(failing));
    settings.ar_stall_percent = 0;
    settings.r_idle_percent = 0;
    configure_tenant(FAILED_TENANT, home_base(FAILED_TENANT), 14'd1515);
    set_enable(FAILED_TENANT, 1'b1);

    // entry 1 of each line points to a chunk of its own, entry 0 is warmed
    model.open_change();
    for (int i = 0; i < 8; i++) begin
      lines[i] = {12'($urandom()), 8'(i * 29 + 1), 2'(i) ^ 2'(FAILED_TENANT), 10'b0};
      model.write_entry(model.entry_address(FAILED_TENANT, {lines[i][31:10], 2'd1, 8'b0}, model.version),
                        flagged_entry(14'(FAILED_POINTER + i)));
    end
    model.close_change();
    for (int i = 0; i < 8; i++) begin
      push_probe(probe_of(FAILED_TENANT, lines[i], 0));
    end
    wait_idle();
    wait_reads_quiet(50);

    // Line reads up to the reserve, then chunk reads. No more line misses come than take an entry, because
    // a line miss left waiting for entries would take the line turn and park the chunk misses.
    hold_data(4000);
    for (int i = 0; i < MERGE_ENTRIES - MERGE_CHUNK_RESERVE - 2; i++) begin
      push_probe({8'(FAILED_TENANT), 12'($urandom()), 8'(i * 7 + 2), 2'(i), 10'($urandom())});
    end
    wait_probes();
    wait_reads_quiet(40);
    for (int i = 0; i < 8; i++) begin
      push_probe(probe_of(FAILED_TENANT, lines[i], 1));
    end
    wait_probes();
    wait_reads_quiet(40);
    pick = -1;
    foreach (u_memory.reads[i]) begin
      if (u_memory.reads[i].id == 5'd30 && u_memory.reads[i].beats > 1) begin
        address = u_memory.reads[i].address;
        pick = int'(address[22:9]) - FAILED_POINTER;
      end
    end
    if (pick < 0 || pick > 7) begin
      fail("bench: no chunk read of tenant 15 under ID 30");
      settings.r_hold = 1'b0;
      return;
    end

    // Release the data and send lookups of that chunk from its last beats on. One lookup every four cycles
    // lets the walker catch up with the waiter list, so a miss follows soon after the last waiter is read.
    settings.r_hold = 1'b0;
    while (u_memory.busy_ids[30] && beats_sent_under(30) < 20) begin
      @(negedge clk);
    end
    for (int i = 0; i < 100; i++) begin
      probes[0].push_back(probe_of(FAILED_TENANT, lines[pick], 1));
      repeat (4) @(negedge clk);
    end
    wait_idle();
    if (u_memory.read_count[{24'b0, address}] < 2) begin
      fail("a failed chunk was read once, though misses came after its answered entry");
    end
  endtask

  // INVALIDATES
  int unsigned move_count = 0;

  // Lines whose reads the memory network holds, for one tenant or for all (tenant -1).
  task automatic held_lines(int tenant, ref int tenants [$], ref logic [31:0] lines [$]);
    foreach (reads_in_flight[key]) begin
      logic [39:0] address;
      address = 40'(key);
      if (!address[25] && tenant_of_base.exists(int'(address[39:26]))) begin
        int owner;
        owner = tenant_of_base[int'(address[39:26])];
        if ((tenant < 0 || owner == tenant) && tenant_base[owner] == address[39:26]) begin
          tenants.push_back(owner);
          lines.push_back({address[24:3], 10'b0});
        end
      end
    end
  endtask

  task automatic recycle_chunk(int tenant, logic [31:0] line, logic [13:0] pointer);
    logic [39:0] entry;
    logic [39:0] chunk;
    entry = model.entry_address(tenant, line, model.version);

    // unpublish
    model.open_change();
    model.write_entry(entry, hop_entry(14'($urandom_range(16383, 1))));
    invalidate(SCOPE_LINE, tenant, line[31:10]);
    repeat ($urandom_range(200)) @(negedge clk);

    // rewrite the chunk while no line points to it
    model.open_change();
    chunk = model.chunk_address(tenant, pointer, model.version);
    for (int e = 0; e < 256; e++) begin
      int pick;
      pick = $urandom_range(99);
      model.write_entry(chunk + 40'(2 * e), (pick < 80) ? hop_entry(14'($urandom())) :
                                            (pick < 90) ? hop_entry(14'd0) : flagged_entry(14'($urandom())));
    end
    invalidate(SCOPE_CHUNK, tenant, {8'b0, pointer});

    // publish again
    model.open_change();
    model.write_entry(entry, flagged_entry(pointer));
    invalidate(SCOPE_LINE, tenant, line[31:10]);
    for (int i = 0; i < 8; i++) begin
      push_probe({8'(tenant), line[31:8], 8'($urandom())});
    end
  endtask

  // Holds returned read data for at most the given number of cycles.
  task automatic hold_data(int edges);
    settings.r_hold = 1'b1;
    hold_limit = cycle + edges;
  endtask

  task automatic move_tenant(int tenant);
    logic [31:0] lines [$];
    logic [13:0] base;

    // lookups accepted before the disable wait in the memory network when the invalidate arrives
    hold_data(600);
    for (int i = 0; i < 12; i++) begin
      lines.push_back($urandom() & 32'hffff_fc00);
      push_probe({8'(tenant), lines[i][31:10], 10'($urandom())});
    end
    repeat (60) @(negedge clk);
    set_enable(tenant, 1'b0);
    model.open_change();
    release_hold_at = cycle + $urandom_range(120);
    invalidate(SCOPE_TENANT, tenant, '0);

    // new tables
    move_count++;
    base = 14'h3f00 + 14'(move_count);
    tenant_of_base.delete(int'(tenant_base[tenant]));
    configure_tenant(tenant, base, 14'($urandom_range(16383)));
    set_enable(tenant, 1'b1);
    foreach (lines[i]) begin
      push_probe({8'(tenant), lines[i][31:10], 10'($urandom())});
    end
  endtask

  task automatic test_invalidate();
    int          rounds;
    int          explicit_tenant;
    logic [31:0] explicit_line [4];
    rounds = 30;
    void'($value$plusargs("rounds=%d", rounds));
    settings.latency_min = 20;
    settings.latency_max = 150;
    settings.ar_stall_percent = 10;
    settings.r_idle_percent = 10;
    power_up();
    for (int tenant = 20; tenant <= 23; tenant++) begin
      configure_tenant(tenant, home_base(tenant), 14'(2000 + tenant));
      add_work_lines(tenant, 48);
      cold_tenant.push_back(8'(tenant));
    end

    // explicit chunks 9000 to 9003 of tenant 20, each published by one working line
    explicit_tenant = 20;
    model.open_change();
    for (int i = 0; i < 4; i++) begin
      explicit_line[i] = work_line[i];
      model.write_entry(model.entry_address(explicit_tenant, explicit_line[i], model.version), flagged_entry(14'(9000 + i)));
    end
    model.close_change();
    for (int tenant = 20; tenant <= 23; tenant++) begin
      set_enable(tenant, 1'b1);
    end

    warm_work_lines();
    cold_bank = 0;
    cold_percent = 15;
    rate_percent = 80;
    traffic_on = 1'b1;

    for (int round = 0; round < rounds; round++) begin
      logic [39:0] later [$];
      int          tenants [$];
      logic [31:0] lines [$];
      int          scope;
      int          tenant;
      scope = round % 6;
      tenant = 20 + $urandom_range(3);
      $display("cycle %0d: invalidate round %0d", cycle, round);
      if (scope == 4) begin
        move_tenant(21 + (round / 6) % 3);
      end else if (scope == 1) begin
        int slot;
        slot = $urandom_range(3);
        recycle_chunk(explicit_tenant, explicit_line[slot], 14'(9000 + slot));
      end else begin
        // hold returned data so that fills queue behind each other as the command arrives
        if ($urandom_range(3) != 0) begin
          hold_data(600);
          repeat ($urandom_range(120, 30)) @(negedge clk);
        end
        model.open_change();
        if (scope == 0 || scope == 5) begin
          held_lines(tenant, tenants, lines);
          if (lines.size() == 0) begin
            int pick;
            pick = $urandom_range(work_line.size() - 1);
            tenants.push_back(work_tenant[pick]);
            lines.push_back(work_line[pick]);
          end
          tenant = tenants[0];
          rewrite_line(tenant, lines[0], later);
          release_hold_at = cycle + $urandom_range(80);
          invalidate(SCOPE_LINE, tenant, lines[0][31:10]);
        end else begin
          held_lines((scope == 2) ? tenant : -1, tenants, lines);
          for (int i = 0; i < 6; i++) begin
            int pick;
            pick = $urandom_range(work_line.size() - 1);
            if (scope == 3 || work_tenant[pick] == tenant) begin
              tenants.push_back(work_tenant[pick]);
              lines.push_back(work_line[pick]);
            end
          end
          foreach (lines[i]) begin
            rewrite_line(tenants[i], lines[i], later);
          end
          release_hold_at = cycle + $urandom_range(80);
          invalidate((scope == 2) ? SCOPE_TENANT : SCOPE_ALL, tenant, '0);
        end
        release_hold_at = 0;
        settings.r_hold = 1'b0;
        foreach (later[i]) begin
          push_probe(later[i]);
        end
      end
      repeat ($urandom_range(300, 50)) @(negedge clk);
    end
    finish_run();
  endtask

  // RESETS IN TRAFFIC
  task automatic start_reset_traffic();
    table_profile heavy;
    heavy = new();
    heavy.pointer_percent = 60;
    heavy.pointer_first = 500;
    heavy.pointer_count = 64;
    memory.use_profile(home_base(40), memory.add_profile(heavy));
    settings.latency_min = 20;
    settings.latency_max = 120;
    settings.long_percent = 30;
    settings.latency_long_min = 300;
    settings.latency_long_max = 900;
    settings.ar_stall_percent = 10;
    power_up();
    configure_tenant(40, home_base(40), 14'd4040);
    configure_tenant(41, home_base(41), 14'd4141);
    set_enable(40, 1'b1);
    set_enable(41, 1'b1);
    add_work_lines(40, 48);
    add_work_lines(41, 48);
    cold_tenant.push_back(8'd40);
    cold_percent = 30;
    traffic_on = 1'b1;
  endtask

  task automatic reenable_after_core_reset();
    read_expect(ENABLE_BASE + 12'(4 * 1), '0, OKAY);
    configure_all();
    set_enable(40, 1'b1);
    set_enable(41, 1'b1);
  endtask

  task automatic test_reset_core();
    start_reset_traffic();
    for (int round = 0; round < 3; round++) begin
      int          edges;
      int unsigned csr_before;
      repeat (1500) @(negedge clk);
      wait_chunk_reads(3, 3000);

      // an address request held by the memory network across the reset
      if (round == 1) begin
        settings.ar_hold = 1'b1;
        while (!mem_arvalid) begin
          @(negedge clk);
        end
        repeat (3) @(negedge clk);
      end
      edges = $urandom_range(40, 8);
      csr_before = csr_edges;
      core_reset(edges);
      if (csr_edges - csr_before < edges / 2 - 2) begin
        fail($sformatf("csr_clk gave %0d edges in a core reset of %0d cycles", csr_edges - csr_before, edges));
      end
      if (round == 1) begin
        fork
          begin
            repeat (30) @(negedge clk);
            settings.ar_hold = 1'b0;
          end
        join_none
      end
      reenable_after_core_reset();
    end
    held_reads_reset();
    repeat (1500) @(negedge clk);
    if (u_memory.late_beats == 0) begin
      fail("no beat of an abandoned read came after a core reset");
    end
    error_burst_reset();
    reset_in_command();
    finish_run();
  endtask

  // CORE RESET IN AN ERROR BURST
  // Every chunk of BURST_TENANT fails on every beat. Its 32-beat read streams one beat an edge into a core
  // reset. Beats are offered only for edges where mem_rready is high, so that none is held in the memory
  // network across the reset, and the rest wait until the first STATUS read after it has been answered.
  localparam int BURST_TENANT = 44;

  task automatic error_burst_reset();
    table_profile    failing;
    logic [31:0]     line;
    int unsigned     beats;
    int unsigned     in_reset;
    longint unsigned late_edge;
    failing = new();
    failing.pointer_percent = 100;
    failing.pointer_first = 800;
    failing.pointer_count = 4;
    failing.chunk_error_permille = 1000;
    failing.chunk_error_every_beat = 1'b1;
    memory.use_profile(home_base(BURST_TENANT), memory.add_profile(failing));
    traffic_on = 1'b0;
    wait_idle();
    wait_reads_quiet(100);
    settings.latency_min = 8;
    settings.latency_max = 24;
    settings.long_percent = 0;
    settings.ar_stall_percent = 0;
    settings.r_idle_percent = 0;
    settings.interleave = 1'b0;
    configure_tenant(BURST_TENANT, home_base(BURST_TENANT), 14'd4444);
    set_enable(BURST_TENANT, 1'b1);

    // the line is installed, its chunk fails
    line = $urandom() & 32'hffff_fc00;
    push_probe({8'(BURST_TENANT), line[31:10], 10'($urandom())});
    wait_idle();
    expect_status(32'h8, 32'h8, "after a failed chunk read");

    // the chunk read again, its beats streamed into a core reset
    hold_data(3000);
    push_probe({8'(BURST_TENANT), line[31:10], 10'($urandom())});
    wait_chunk_reads(1, 400);
    settings.r_ready_only = 1'b1;
    beats = u_memory.beats_sent;
    settings.r_hold = 1'b0;
    while (u_memory.beats_sent < beats + 8) begin
      @(negedge clk);
    end
    core_reset(8);
    settings.r_hold = 1'b1;
    expect_status(32'h0, 32'hf, "first read after a core reset in an error burst");
    in_reset = 0;
    foreach (model.error_beats[i]) begin
      if (model.error_beats[i] >= reset_low_edge + 2 && model.error_beats[i] <= reset_high_edge + 1) begin
        in_reset++;
      end
    end
    if (in_reset == 0) begin
      fail("bench: no error beat was taken from R+2 to H+1 of the core reset in an error burst");
    end

    // the first abandoned beat taken after the reset sets the flag again
    while (!mem_rready) begin
      @(negedge clk);
    end
    late_edge = cycle + 2;
    place_error_beat(late_edge, "first abandoned error beat after a core reset");
    expect_status(32'h8, 32'h8, $sformatf("after an abandoned error beat at H+%0d", late_edge - reset_high_edge));
    settings.r_ready_only = 1'b0;
    while (u_memory.outstanding > 0) begin
      @(negedge clk);
    end
    $display("core reset in an error burst: %0d error beats taken from R+2 to H+1, the first after the reset at H+%0d",
             in_reset, late_edge - reset_high_edge);
    settings.interleave = 1'b1;
    reenable_after_core_reset();
  endtask

  // A core reset abandons 24 line reads whose data the memory network holds. Their IDs stay in flight
  // until the last beats are taken, so the misses after the reset must read under the other IDs.
  task automatic held_reads_reset();
    traffic_on = 1'b0;
    wait_idle();
    wait_reads_quiet(100);
    hold_data(3000);
    for (int i = 0; i < 24; i++) begin
      push_probe({8'd41, 12'($urandom()), 8'(i * 11 + 3), 2'(i) ^ 2'd1, 10'($urandom())});
    end
    wait_outstanding(24, 600);
    core_reset(8);
    reenable_after_core_reset();
    wait_ready();
    for (int i = 0; i < 8; i++) begin
      push_probe({8'd41, 12'($urandom()), 8'(i * 11 + 7), 2'(i) ^ 2'd1, 10'($urandom())});
    end
    wait_probes();
    repeat (300) @(negedge clk);
    settings.r_hold = 1'b0;
    wait_idle();
    traffic_on = 1'b1;
  endtask

  // ONE-CYCLE RESET DURING A COMMAND
  // A TENANT command for an idle tenant meets a one-cycle core reset, swept one clk cycle at a time from
  // before the command reaches the top until after it has reached the banks. A command cut short by the
  // reset must not reach the banks afterwards, because their installs would then wait behind a tag walk.
  // A burst of more lines than a fill buffer holds, all for bank 0, follows each reset and is timed.
  // The write is offered eagerly on a csr_clk edge, so each offset meets the same cycle of the command in
  // every run. Only one offset puts the reset into chunk_fill in the cycle where it takes the command, and
  // a random handshake would step over it.
  localparam int RESET_SWEEP_FIRST   = 0;
  localparam int RESET_SWEEP_LAST    = 36;
  localparam int COMMAND_BURST_LINES = 32;
  localparam int BURST_LATENCY_MAX   = 300;

  task automatic reset_in_command();
    table_profile plain;
    logic [1:0]   response;
    int unsigned  worst;
    int unsigned  worst_offset;
    traffic_on = 1'b0;
    wait_idle();
    wait_reads_quiet(100);
    plain = new();
    plain.pointer_percent = 0;
    plain.zero_percent = 0;
    memory.use_profile(home_base(42), memory.add_profile(plain));
    settings.latency_min = 8;
    settings.latency_max = 24;
    settings.long_percent = 0;
    settings.ar_stall_percent = 0;
    worst = 0;
    worst_offset = 0;
    for (int offset = RESET_SWEEP_FIRST; offset <= RESET_SWEEP_LAST; offset++) begin
      write_expect(INV_ARG, '0, OKAY);

      // the write is answered OKAY or SLVERR, as the reset finds it
      csr_eager = 1'b1;
      csr_edge();
      fork
        csr_write(INV_CMD, {16'b0, 8'd43, 6'b0, SCOPE_TENANT}, response);
        begin
          repeat (offset) @(negedge clk);
          core_reset(1);
        end
      join
      csr_eager = 1'b0;
      wait_ready();
      for (int word = 0; word < 8; word++) begin
        enable_words[word] = '0;
      end
      configure_tenant(42, home_base(42), 14'd4242);
      set_enable(42, 1'b1);

      // more lines for bank 0 than its fill buffer holds
      first_level_max = 0;
      measure_latency = 1'b1;
      for (int i = 0; i < COMMAND_BURST_LINES; i++) begin
        push_probe({8'd42, 12'($urandom()), 8'(i * 7 + offset), 2'd0 ^ 2'(42), 10'($urandom())});
      end
      wait_idle();
      measure_latency = 1'b0;
      if (first_level_max > worst) begin
        worst = first_level_max;
        worst_offset = offset;
      end
      if (first_level_max > BURST_LATENCY_MAX) begin
        fail($sformatf("a line of the burst after a one-cycle reset %0d cycles into a command returned after %0d cycles, limit %0d",
                       offset, first_level_max, BURST_LATENCY_MAX));
      end
    end
    $display("reset in a command: burst latency at most %0d cycles (reset %0d cycles into the command)", worst, worst_offset);
  endtask

  task automatic test_reset_csr();
    start_reset_traffic();
    for (int round = 0; round < 3; round++) begin
      int          edges;
      int unsigned csr_before;
      logic [39:0] later [$];
      repeat (1200) @(negedge clk);
      edges = $urandom_range(30, 6);
      csr_before = csr_edges;
      @(negedge clk);
      drive_csr_rst_n = 1'b0;
      repeat (edges) @(negedge clk);
      drive_csr_rst_n = 1'b1;
      if (csr_edges - csr_before < edges / 2 - 2) begin
        fail($sformatf("csr_clk gave %0d edges in a register port reset of %0d cycles", csr_edges - csr_before, edges));
      end
      read_expect(ENABLE_BASE + 12'(4 * 1), enable_words[1], OKAY);
      read_expect(TABLE_BASE + 12'(4 * 40), {2'b0, tenant_base[40], 2'b0, tenant_default[40]}, OKAY);
      model.open_change();
      invalidate(SCOPE_TENANT, 41, '0);
    end

    // short resets that end on either phase of csr_clk
    for (int pulse = 0; pulse < 2; pulse++) begin
      csr_edge();
      drive_csr_rst_n = 1'b0;
      repeat (CSR_RESET_EDGES + 1 + pulse) @(negedge clk);
      drive_csr_rst_n = 1'b1;
      repeat (2 * CSR_READY_EDGE + 4) @(negedge clk);
      read_expect(ENABLE_BASE + 12'(4 * 1), enable_words[1], OKAY);
    end
    repeat (1000) @(negedge clk);
    finish_run();
  endtask

  task automatic test_reset_both();
    start_reset_traffic();
    for (int round = 0; round < 4; round++) begin
      repeat (1500) @(negedge clk);
      wait_chunk_reads(3, 3000);
      $display("cycle %0d: reset round %0d with %0d reads outstanding", cycle, round, u_memory.outstanding);
      @(negedge clk);
      if (round % 2 == 0) begin
        // core and register port together, memory network not reset
        drive_rst_n = 1'b0;
        drive_csr_rst_n = 1'b0;
        repeat ($urandom_range(60, 10)) @(negedge clk);
        drive_rst_n = 1'b1;
        drive_csr_rst_n = 1'b1;
      end else begin
        // memory network reset inside a core reset
        drive_rst_n = 1'b0;
        repeat ($urandom_range(10, 3)) @(negedge clk);
        drive_mem_rst_n = 1'b0;
        repeat ($urandom_range(12, 2)) @(negedge clk);
        drive_mem_rst_n = 1'b1;
        repeat ($urandom_range(10, 0)) @(negedge clk);
        drive_rst_n = 1'b1;
      end
      reenable_after_core_reset();
    end
    repeat (1500) @(negedge clk);
    if (u_memory.late_beats == 0) begin
      fail("no beat of an abandoned read came after a core reset");
    end
    finish_run();
  endtask

  // TENANTS
  // csr_clk edges from the last handshake to the response of a tenant table access
  localparam int TABLE_WRITE_EDGES = 4;
  localparam int TABLE_READ_EDGES  = 5;

  task automatic test_tenants();
    logic [31:0] table_words [16];
    power_up();
    for (int tenant = 40; tenant <= 47; tenant++) begin
      configure_tenant(tenant, home_base(tenant), 14'(3000 + tenant));
      add_work_lines(tenant, 24);
    end

    // every lookup comes back disabled while no tenant is enabled
    any_tenant_percent = 100;
    traffic_on = 1'b1;
    repeat (1500) @(negedge clk);

    write_enables(1, 32'h0000_ff00);
    read_expect(ENABLE_BASE + 12'(4 * 1), 32'h0000_ff00, OKAY);
    any_tenant_percent = 30;
    repeat (2000) @(negedge clk);

    // disable and enable tenants whose lines are cached
    for (int round = 0; round < 12; round++) begin
      logic [31:0] bits;
      bits = enable_words[1];
      bits[8 + $urandom_range(7)] = 1'b0;
      if (round % 3 == 0) begin
        bits[8 + $urandom_range(7)] = 1'b0;
      end
      write_enables(1, bits);
      read_expect(ENABLE_BASE + 12'(4 * 1), bits, OKAY);
      repeat ($urandom_range(600, 100)) @(negedge clk);
      write_enables(1, 32'h0000_ff00);
      repeat ($urandom_range(600, 100)) @(negedge clk);
    end

    // tenant table accesses against bursts of tenant reads from the fill engine
    any_tenant_percent = 0;
    traffic_on = 1'b0;
    wait_idle();
    csr_eager = 1'b1;
    for (int offset = 0; offset < 32; offset++) begin
      logic [11:0] address;
      logic [31:0] data;
      logic [1:0]  response;
      address = TABLE_BASE + 12'(4 * (208 + offset % 16));
      for (int i = 0; i < 8; i++) begin
        probes[i % 2].push_back({8'(40 + i), 32'($urandom())});
      end
      repeat (offset % 16) @(negedge clk);
      if (offset < 16) begin
        table_words[offset] = $urandom() & 32'h3fff_3fff;
        write_expect(address, table_words[offset], OKAY);
        if (csr_answer_edges > TABLE_WRITE_EDGES) begin
          fail($sformatf("TENANT_TABLE write answered at csr_clk edge %0d, limit %0d", csr_answer_edges, TABLE_WRITE_EDGES));
        end
      end else begin
        csr_read(address, data, response);
        if (response != OKAY || data != table_words[offset % 16]) begin
          fail($sformatf("read %h: %h response %b, expected %h", address, data, response, table_words[offset % 16]));
        end
        if (csr_answer_edges > TABLE_READ_EDGES) begin
          fail($sformatf("TENANT_TABLE read answered at csr_clk edge %0d, limit %0d", csr_answer_edges, TABLE_READ_EDGES));
        end
      end
      wait_idle();
    end
    csr_eager = 1'b0;
    finish_run();
  endtask

  // MEMORY ERROR FLAG
  // Every line read of ERROR_TENANT answers with an error. A case holds one such read and offers its beat
  // for a single clk edge that it chooses. Commands name a tenant with nothing cached.
  localparam int ERROR_TENANT   = 60;
  localparam int UNUSED_TENANT  = 201;
  localparam int SWEEP_FIRST    = -3;
  localparam int SWEEP_LAST     = 3;
  localparam logic [1:0] DECERR = 2'b11;

  task automatic expect_status(logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    logic [1:0]  response;
    bit          may_clear;
    bit          may_set;
    status_check_quiet = 1'b1;
    csr_read(STATUS, data, response);
    status_check_quiet = 1'b0;
    if (response != OKAY || ((data ^ expected) & mask) != 0) begin
      fail($sformatf("%s: STATUS %h response %b, expected %h in bits %h", what, data, response, expected & mask, mask));
    end
    if (mask[3]) begin
      model.mem_error_range(read_edge, cycle, may_clear, may_set);
      if (!(expected[3] ? may_set : may_clear)) begin
        fail($sformatf("bench: the model does not expect MEM_ERROR %b %s", expected[3], what));
      end
    end
  endtask

  task automatic hold_error_read();
    hold_data(3000);
    push_probe({8'(ERROR_TENANT), 32'($urandom())});
    wait_outstanding(1, 200);
  endtask

  // The held beat is offered for this edge alone, and only if mem_rready is high there.
  task automatic place_error_beat(longint unsigned edge_number, string what);
    settings.beat_edge = edge_number;
    while (cycle <= edge_number) begin
      @(negedge clk);
    end
    settings.beat_edge = 0;
    settings.r_hold = 1'b0;
    if (model.last_error_beat() != edge_number) begin
      fail($sformatf("%s: the error beat was not taken at edge %0d (mem_rready low)", what, edge_number));
    end
  endtask

  task automatic set_mem_error(logic [1:0] response, string what);
    settings.error_response = response;
    hold_error_read();
    place_error_beat(cycle + 4, what);
    settings.error_response = SLVERR;
  endtask

  task automatic clearing_command(string what);
    model.open_change();
    invalidate(SCOPE_LINE, UNUSED_TENANT, '0);
    expect_status(32'h0, 32'h8, what);
  endtask

  task automatic restore_after_reset();
    wait_ready();
    configure_all();
    set_enable(ERROR_TENANT, 1'b1);
  endtask

  // The reset is driven from rising edges, so that R and H are known before the beat is placed. Only a
  // reset this short lets a beat be taken at H+1 or H+2, since mem_rready is low from R+5 until the core
  // has left reset.
  task automatic short_reset_beat(int late);
    longint unsigned release_edge;
    @(posedge clk);
    drive_rst_n = 1'b0;
    release_edge = cycle + 2;
    settings.beat_edge = release_edge + late;
    @(posedge clk);
    drive_rst_n = 1'b1;
    place_error_beat(release_edge + late, $sformatf("error beat at H+%0d of a one-cycle core reset", late));
    if (reset_high_edge != release_edge || reset_low_edge + 1 != release_edge) begin
      fail($sformatf("bench: core reset sampled low at edge %0d and high at %0d, planned high at %0d", reset_low_edge,
                     reset_high_edge, release_edge));
    end
  endtask

  // One error beat at A + offset, A being the acceptance edge of a command written on a csr_clk edge.
  // With a data lag the address is taken one csr_clk edge before the data.
  task automatic beat_at_command(int data_lag, int offset);
    logic [1:0]      response;
    longint          handshake_edge;
    longint          accept_edge;
    string           what;
    string           order;
    order = (data_lag != 0) ? "apart" : "together";
    clearing_command("cleared before a sweep step");
    model.open_change();
    hold_error_read();
    csr_eager = 1'b1;
    csr_order = (data_lag != 0) ? 2 : 0;
    csr_edge();
    handshake_edge = longint'(cycle) + 2 + 2 * data_lag;
    accept_edge = handshake_edge + 3;
    what = $sformatf("error beat at A%s%0d (edge %0d, address and data %s)", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset,
                     accept_edge + offset, order);
    settings.beat_edge = accept_edge + offset;
    csr_write(INV_CMD, {16'b0, 8'(UNUSED_TENANT), 6'b0, SCOPE_LINE}, response);
    csr_eager = 1'b0;
    csr_order = -1;
    if (response != OKAY || write_edge != handshake_edge) begin
      fail($sformatf("bench: INV_CMD handshakes complete at edge %0d with response %b, planned at edge %0d",
                     write_edge, response, handshake_edge));
    end
    place_error_beat(accept_edge + offset, what);
    model.command_written();
    wait_invalidate_done();
    model.close_change();
    wait_idle();
    expect_status((offset >= 0) ? 32'h8 : 32'h0, 32'h8, what);
  endtask

  task automatic mem_error_cases();
    table_profile failing;
    failing = new();
    failing.pointer_percent = 0;
    failing.line_error_permille = 1000;
    memory.use_profile(home_base(ERROR_TENANT), memory.add_profile(failing));
    configure_tenant(ERROR_TENANT, home_base(ERROR_TENANT), 14'd6060);
    set_enable(ERROR_TENANT, 1'b1);
    expect_status(32'h1, 32'hf, "before any error beat");

    // set by SLVERR and DECERR, cleared by the next accepted command
    set_mem_error(SLVERR, "SLVERR beat");
    wait_idle();
    expect_status(32'h8, 32'h8, "after a SLVERR beat");
    clearing_command("cleared by the next accepted command");
    set_mem_error(DECERR, "DECERR beat");
    wait_idle();
    expect_status(32'h8, 32'h8, "after a DECERR beat");

    // a refused command clears nothing
    // The read is issued before the command, because lookups wait while the banks walk their tags.
    model.open_change();
    hold_error_read();
    write_expect(INV_CMD, {16'b0, 8'(UNUSED_TENANT), 6'b0, SCOPE_ALL}, OKAY);
    model.command_written();
    place_error_beat(cycle + 4, "error beat during a command");
    write_expect(INV_CMD, {16'b0, 8'(UNUSED_TENANT), 6'b0, SCOPE_TENANT}, SLVERR);
    expect_status(32'hb, 32'hf, "after a refused command");
    wait_invalidate_done();
    model.close_change();
    wait_idle();

    // a register port reset alone keeps the flag, a core reset clears it
    expect_status(32'hd, 32'hf, "before a register port reset");
    @(negedge clk);
    drive_csr_rst_n = 1'b0;
    repeat (CSR_RESET_EDGES + 3) @(negedge clk);
    drive_csr_rst_n = 1'b1;
    expect_status(32'hd, 32'hf, "first read after a register port reset");
    core_reset(8);
    expect_status(32'h0, 32'hf, "first read after a core reset");
    restore_after_reset();

    // both resets together
    set_mem_error(SLVERR, "SLVERR beat before both resets");
    wait_idle();
    expect_status(32'h9, 32'hf, "before both resets");
    @(negedge clk);
    drive_rst_n = 1'b0;
    drive_csr_rst_n = 1'b0;
    repeat (CSR_RESET_EDGES + 5) @(negedge clk);
    drive_rst_n = 1'b1;
    drive_csr_rst_n = 1'b1;
    expect_status(32'h0, 32'hf, "first read after both resets");
    restore_after_reset();

    // one-cycle core resets with a beat at H+1, then at H+2
    for (int late = 1; late <= 2; late++) begin
      set_mem_error(SLVERR, "SLVERR beat before a one-cycle core reset");
      wait_idle();
      hold_error_read();
      short_reset_beat(late);
      expect_status((late >= 2) ? 32'h8 : 32'h0, 32'h8, $sformatf("error beat at H+%0d of a one-cycle core reset", late));
      restore_after_reset();
    end

    // the beat moved around the acceptance edge, on both csr_clk phases
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      beat_at_command(0, offset);
    end
    for (int offset = -1; offset <= 1; offset++) begin
      beat_at_command(1, offset);
    end
    clearing_command("cleared after the sweep");
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  response;
    logic [11:0] unmapped [$];
    power_up();
    read_expect(STATUS, 32'h0000_0001, OKAY);

    // read and write registers
    for (int i = 0; i < 6; i++) begin
      data = $urandom();
      write_expect(INV_ARG, data, OKAY);
      read_expect(INV_ARG, data & 32'h003f_ffff, OKAY);
    end
    read_expect(INV_CMD, '0, OKAY);
    write_expect(STATUS, 32'h0000_0007, SLVERR);
    read_expect(STATUS, 32'h0000_0001, OKAY);

    // address bits 1:0 are ignored
    data = $urandom();
    write_expect(INV_ARG | 12'($urandom_range(3, 1)), data, OKAY);
    read_expect(INV_ARG | 12'($urandom_range(3, 1)), data & 32'h003f_ffff, OKAY);
    for (int word = 0; word < 8; word++) begin
      data = $urandom();
      write_enables(word, data);
      read_expect(ENABLE_BASE + 12'(4 * word), data, OKAY);
    end
    for (int word = 0; word < 8; word++) begin
      write_enables(word, '0);
    end
    for (int i = 0; i < 24; i++) begin
      int tenant;
      tenant = (i < 2) ? 255 * i : $urandom_range(255);
      data = $urandom();
      write_expect(TABLE_BASE + 12'(4 * tenant), data, OKAY);
      read_expect(TABLE_BASE + 12'(4 * tenant), data & 32'h3fff_3fff, OKAY);
    end

    // write address and data apart, in both orders, with the next write offered at once
    for (int round = 0; round < 6; round++) begin
      logic [11:0] pair_address [2];
      logic [31:0] pair_data [2];
      int          arg_index;
      arg_index = round % 2;
      pair_address[arg_index] = INV_ARG;
      pair_address[1 - arg_index] = TABLE_BASE + 12'(4 * (200 + round));
      pair_data[0] = $urandom();
      pair_data[1] = $urandom();
      overlapped_writes(round >= 3, 1 + round % 3, pair_address, pair_data);
      read_expect(INV_ARG, pair_data[arg_index] & 32'h003f_ffff, OKAY);
      read_expect(pair_address[1 - arg_index], pair_data[1 - arg_index] & 32'h3fff_3fff, OKAY);
    end

    // unmapped offsets answer SLVERR and read as zero
    unmapped = '{12'h00c, 12'h010, 12'h020, 12'h03c, 12'h060, 12'h07c, 12'h100, 12'h3fc, 12'h800, 12'hffc};
    for (int i = 0; i < 6; i++) begin
      unmapped.push_back(12'h060 + 12'(4 * $urandom_range(231)));
      unmapped.push_back(12'h800 + 12'(4 * $urandom_range(511)));
    end
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], '0, SLVERR);
      write_expect(unmapped[i], $urandom(), SLVERR);
    end
    read_expect(ENABLE_BASE, '0, OKAY);
    mem_error_cases();

    // a tenant with traffic for the rest of the run
    configure_tenant(50, home_base(50), 14'd5050);
    set_enable(50, 1'b1);
    add_work_lines(50, 32);
    traffic_on = 1'b1;
    rate_percent = 50;

    // a command while one is busy is refused and ignored
    model.open_change();
    write_expect(INV_CMD, {16'b0, 8'd50, 6'b0, SCOPE_ALL}, OKAY);
    write_expect(INV_CMD, {16'b0, 8'd50, 6'b0, SCOPE_TENANT}, SLVERR);
    csr_read(STATUS, data, response);
    if (response != OKAY || data[2:1] != 2'b01) begin
      fail($sformatf("STATUS %h during a command, expected INV_BUSY without INV_DONE", data));
    end
    wait_invalidate_done();
    model.close_change();
    model.open_change();
    write_expect(INV_CMD, {16'b0, 8'd50, 6'b0, SCOPE_ALL}, OKAY);
    csr_read(STATUS, data, response);
    if (data[2]) begin
      fail("INV_DONE still set after a new command");
    end
    wait_invalidate_done();
    model.close_change();

    // misses of one bank through a tag walk
    // Lines wait in the fill buffer during the walk, and after it new lines take the entries that the
    // first installs free. Every line is then looked up again in the macros.
    cold_tenant.push_back(8'd50);
    cold_bank = 2;
    cold_percent = 100;
    rate_percent = 100;
    u_memory.lines_taken.delete();
    repeat (200) @(negedge clk);
    model.open_change();
    invalidate(SCOPE_TENANT, 51, '0);
    repeat (300) @(negedge clk);
    traffic_on = 1'b0;
    wait_idle();
    foreach (u_memory.lines_taken[i]) begin
      logic [39:0] address;
      address = u_memory.lines_taken[i];
      if (!address[25] && address[39:26] == tenant_base[50]) begin
        for (int entry = 0; entry < 4; entry++) begin
          push_probe(probe_of(50, {address[24:3], 10'b0}, entry));
        end
      end
    end
    wait_idle();
    cold_percent = 0;
    cold_bank = -1;
    rate_percent = 50;
    traffic_on = 1'b1;

    // accesses around a core reset
    repeat (500) @(negedge clk);
    fork
      core_reset(30);
      begin
        csr_read(STATUS, data, response);
        if (response != OKAY && response != SLVERR) begin
          fail($sformatf("STATUS read at a core reset: response %b", response));
        end
      end
    join
    fork
      core_reset(30);
      begin
        repeat (12) @(negedge clk);
        csr_read(ENABLE_BASE + 12'(4 * 1), data, response);
        if (response != OKAY || data != '0) begin
          fail($sformatf("TENANT_ENABLE1 read during a core reset: %h response %b", data, response));
        end
      end
    join

    // a command before the banks have finished their reset walk is refused
    write_expect(INV_CMD, {16'b0, 8'd50, 6'b0, SCOPE_ALL}, SLVERR);
    read_expect(STATUS, 32'h0000_0000, OKAY);
    wait_ready();
    configure_all();
    set_enable(50, 1'b1);
    repeat (1500) @(negedge clk);
    finish_run();
  endtask

  // FILL BURSTS
  // Tenants 33 and 97 differ only in bit 6, so a line address maps to the same bank for both. Every
  // line of these runs lies in bank 0 and in a set of its own, so no install evicts another. Tenant 69
  // has nothing cached, and its invalidates only hold the installs while the banks walk their tags.
  localparam int FILL_TENANT_A = 33;
  localparam int FILL_TENANT_B = 97;
  localparam int BURST_LINES   = 13;
  localparam int IDLE_TENANT   = 69;
  localparam int BROKEN_TENANT = 37;      // every first-level entry fails its parity

  int unsigned next_middle = 0;

  task automatic bank_lines(int count, ref logic [31:0] lines [$]);
    logic [11:0] upper;
    lines.delete();
    upper = 12'($urandom());
    for (int i = 0; i < count; i++) begin
      lines.push_back({upper, 8'(next_middle * 37 + 11), 2'(FILL_TENANT_A), 10'b0});
      next_middle++;
    end
  endtask

  task automatic wait_outstanding(int count, int limit);
    int edges;
    edges = 0;
    while (u_memory.outstanding < count && edges < limit) begin
      @(negedge clk);
      edges++;
    end
    if (u_memory.outstanding < count) begin
      fail($sformatf("bench: %0d reads outstanding, %0d expected", u_memory.outstanding, count));
    end
  endtask

  task automatic wait_lines_taken(int count, int limit);
    int edges;
    edges = 0;
    while (u_memory.lines_taken.size() < count && edges < limit) begin
      @(negedge clk);
      edges++;
    end
    if (u_memory.lines_taken.size() < count) begin
      fail($sformatf("bench: %0d lines returned, %0d expected", u_memory.lines_taken.size(), count));
    end
  endtask

  // Writes INV_CMD until the engine takes it. Every refused write must be answered SLVERR.
  task automatic command_when_free(logic [1:0] scope, int tenant);
    logic [1:0] response;
    int         writes;
    writes = 0;
    csr_eager = 1'b1;
    do begin
      csr_write(INV_CMD, {16'b0, 8'(tenant), 6'b0, scope}, response);
      if (response != OKAY && response != SLVERR) begin
        fail($sformatf("INV_CMD write: response %b", response));
      end
      writes++;
    end while (response != OKAY && writes < 200);
    csr_eager = 1'b0;
    if (response != OKAY) begin
      fail($sformatf("INV_CMD refused %0d times", writes));
    end
  endtask

  // Every entry of the lines must now hit without a memory read.
  task automatic expect_cached(int tenant, ref logic [31:0] lines [$], input string where);
    int unsigned reads;
    wait_idle();
    repeat (100) @(negedge clk);
    reads = u_memory.line_reads;
    foreach (lines[i]) begin
      for (int entry = 0; entry < 4; entry++) begin
        push_probe(probe_of(tenant, lines[i], entry));
      end
    end
    wait_idle();
    if (u_memory.line_reads != reads) begin
      fail($sformatf("%s: %0d lines of tenant %0d read again after their fills", where, u_memory.line_reads - reads, tenant));
    end
  endtask

  task automatic test_fills();
    table_profile noisy;
    table_profile broken;
    int unsigned  noisy_index;
    logic [31:0]  lines [$];
    noisy = new();
    noisy.pointer_percent = 0;
    noisy.zero_percent = 5;
    noisy.parity_percent = 25;
    noisy_index = memory.add_profile(noisy);
    memory.use_profile(home_base(FILL_TENANT_A), noisy_index);
    memory.use_profile(home_base(FILL_TENANT_B), noisy_index);
    broken = new();
    broken.pointer_percent = 0;
    broken.zero_percent = 0;
    broken.parity_percent = 100;
    memory.use_profile(home_base(BROKEN_TENANT), memory.add_profile(broken));
    settings.latency_min = 8;
    settings.latency_max = 30;
    settings.ar_stall_percent = 0;
    settings.r_idle_percent = 0;
    power_up();
    configure_tenant(FILL_TENANT_A, home_base(FILL_TENANT_A), 14'd3333);
    configure_tenant(FILL_TENANT_B, home_base(FILL_TENANT_B), 14'd9797);
    configure_tenant(BROKEN_TENANT, home_base(BROKEN_TENANT), 14'd3737);
    set_enable(FILL_TENANT_A, 1'b1);
    set_enable(FILL_TENANT_B, 1'b1);
    set_enable(BROKEN_TENANT, 1'b1);

    // Lines of both tenants return during the tag walk of an idle tenant and wait in the fill buffer.
    // Lookups meet them there once the lanes reopen, and a tenant invalidate follows at once.
    // The misses of tenant 97 take the merge entries first, and those of tenant 33 follow.
    for (int round = 0; round < 16; round++) begin
      logic [39:0] later [$];
      bank_lines(BURST_LINES, lines);
      hold_data(3000);
      foreach (lines[i]) begin
        push_probe(probe_of(FILL_TENANT_B, lines[i], $urandom_range(3)));
      end
      wait_probes();
      repeat (30) @(negedge clk);
      foreach (lines[i]) begin
        push_probe(probe_of(FILL_TENANT_A, lines[i], $urandom_range(3)));
      end
      wait_probes();
      wait_outstanding(2 * BURST_LINES, 600);
      work_tenant.delete();
      work_line.delete();
      foreach (lines[i]) begin
        work_tenant.push_back(8'(FILL_TENANT_A));
        work_line.push_back(lines[i]);
        work_tenant.push_back(8'(FILL_TENANT_B));
        work_line.push_back(lines[i]);
      end
      rate_percent = 100;

      // Lookups fill the waiter store, the miss queue and the lane queues of bank 0 while the data is
      // held. Those left in the lane queues issue during the walk and meet a full fill buffer.
      traffic_on = 1'b1;
      repeat (150) @(negedge clk);
      model.open_change();
      write_expect(INV_CMD, {16'b0, 8'(IDLE_TENANT), 6'b0, SCOPE_TENANT}, OKAY);
      model.command_written();
      repeat (30) @(negedge clk);
      settings.r_hold = 1'b0;
      wait_invalidate_done();
      model.close_change();
      model.open_change();
      foreach (lines[i]) begin
        rewrite_line(FILL_TENANT_B, lines[i], later);
      end
      write_expect(INV_CMD, {16'b0, 8'(FILL_TENANT_B), 6'b0, SCOPE_TENANT}, OKAY);
      model.command_written();
      wait_invalidate_done();
      model.close_change();
      repeat ($urandom_range(200, 50)) @(negedge clk);
      traffic_on = 1'b0;
      foreach (later[i]) begin
        push_probe(later[i]);
      end
      expect_cached(FILL_TENANT_A, lines, "tenant invalidate after a fill burst");
    end

    // more lines than fill-buffer entries return while the banks walk their tags
    for (int round = 0; round < 2; round++) begin
      bank_lines(2 * BURST_LINES, lines);
      hold_data(3000);
      foreach (lines[i]) begin
        push_probe(probe_of(FILL_TENANT_A, lines[i], $urandom_range(3)));
      end
      wait_probes();
      wait_outstanding(2 * BURST_LINES, 600);
      model.open_change();
      release_hold_at = cycle + 60;
      invalidate((round == 0) ? SCOPE_TENANT : SCOPE_ALL, FILL_TENANT_B, '0);
      if (round == 0) begin
        expect_cached(FILL_TENANT_A, lines, "fill burst in a tag walk");
      end
    end

    // A burst fills the whole fill buffer during a tag walk, with one more line waiting for a credit.
    // Lookups then meet the upper entries, one word each round, and a command taken as soon as the walk
    // is done finds the buffer nearly full: LINE for the line in entry 22, then TENANT. No line is
    // installed during the walk and each takes the lowest free entry, so line n from memory is in entry n.
    for (int round = 0; round < 6; round++) begin
      logic [39:0] later [$];
      logic [31:0] entry_line [$];
      bank_lines(FILL_BUFFER_ENTRIES + 1, lines);
      hold_data(3000);
      foreach (lines[i]) begin
        push_probe(probe_of(BROKEN_TENANT, lines[i], $urandom_range(3)));
      end
      wait_probes();
      wait_outstanding(FILL_BUFFER_ENTRIES + 1, 600);
      write_expect(INV_CMD, {16'b0, 8'(IDLE_TENANT), 6'b0, SCOPE_TENANT}, OKAY);
      repeat (30) @(negedge clk);
      u_memory.lines_taken.delete();
      settings.r_hold = 1'b0;
      wait_lines_taken(FILL_BUFFER_ENTRIES + 1, 600);
      for (int entry = 0; entry <= FILL_BUFFER_ENTRIES; entry++) begin
        entry_line.push_back({u_memory.lines_taken[entry][24:3], 10'b0});
      end

      // The line without a credit has been answered but not yet filled, so a lookup of it reads it again.
      for (int entry = 0; entry < 4; entry++) begin
        push_probe(probe_of(BROKEN_TENANT, entry_line[FILL_BUFFER_ENTRIES], entry));
      end
      for (int entry = 8; entry < FILL_BUFFER_ENTRIES; entry++) begin
        push_probe(probe_of(BROKEN_TENANT, entry_line[entry], (entry + round) % 4));
      end
      model.open_change();
      if (round < 4) begin
        rewrite_line(BROKEN_TENANT, entry_line[22], later);
        write_expect(INV_ARG, {10'b0, entry_line[22][31:10]}, OKAY);
        command_when_free(SCOPE_LINE, BROKEN_TENANT);
      end else begin
        foreach (lines[i]) begin
          rewrite_line(BROKEN_TENANT, lines[i], later);
        end
        command_when_free(SCOPE_TENANT, BROKEN_TENANT);
      end
      model.command_written();
      wait_invalidate_done();
      model.close_change();
      foreach (later[i]) begin
        push_probe(later[i]);
      end
      expect_cached(BROKEN_TENANT, lines, "command on a nearly full fill buffer");
    end

    // commands with nothing in flight, probed as soon as they are answered
    for (int round = 0; round < 2; round++) begin
      logic [39:0] later [$];
      bank_lines(16, lines);
      foreach (lines[i]) begin
        for (int entry = 0; entry < 4; entry++) begin
          push_probe(probe_of(FILL_TENANT_B, lines[i], entry));
        end
      end
      wait_idle();
      repeat (100) @(negedge clk);
      model.open_change();
      foreach (lines[i]) begin
        rewrite_line(FILL_TENANT_B, lines[i], later);
      end
      invalidate_probed((round == 0) ? SCOPE_TENANT : SCOPE_ALL, FILL_TENANT_B, '0, later);
      wait_idle();
    end
    finish_run();
  endtask

  // RESETS AT THE PORTS
  // A plain tenant whose lookups hit or miss at the first level only. The port rules at reset edges
  // judge every edge of these runs.
  localparam int PORT_TENANT    = 50;
  localparam int CAPACITY_LINES = 40;
  localparam int LINE_READS_MIN = MERGE_ENTRIES - MERGE_CHUNK_RESERVE - 2;

  task automatic start_port_resets();
    table_profile plain;
    plain = new();
    plain.pointer_percent = 0;
    memory.use_profile(home_base(PORT_TENANT), memory.add_profile(plain));
    settings.latency_min = 8;
    settings.latency_max = 30;
    settings.ar_stall_percent = 0;
    settings.r_idle_percent = 0;
    power_up();
    configure_tenant(PORT_TENANT, home_base(PORT_TENANT), 14'd5050);
    set_enable(PORT_TENANT, 1'b1);
  endtask

  task automatic reopen_tenant(int tenant);
    wait_ready();
    configure_all();
    set_enable(tenant, 1'b1);
  endtask

  // A new line in bank index % 4 and set index * 13 + 1, so that 40 of them share no set.
  function automatic logic [39:0] new_line_probe(int index);
    return {8'(PORT_TENANT), 12'($urandom()), 8'(index * 13 + 1), 2'(index) ^ 2'(PORT_TENANT), 10'($urandom())};
  endfunction

  // READ ID CAPACITY
  // With the read data held, line misses take ARIDs until only the chunk reserve and the margin of two
  // allocations above it are left. Each ARID that the engine failed to free lowers the count reached.
  task automatic expect_read_capacity(string where);
    int unsigned most;
    wait_idle();
    wait_reads_quiet(50);
    hold_data(3000);
    for (int i = 0; i < CAPACITY_LINES; i++) begin
      push_probe(new_line_probe(i));
    end
    wait_probes();
    most = 0;
    repeat (300) begin
      @(negedge clk);
      if (u_memory.outstanding > most) begin
        most = u_memory.outstanding;
      end
    end
    $display("read capacity %s: %0d line reads outstanding", where, most);
    if (most < LINE_READS_MIN) begin
      fail($sformatf("%s: %0d line reads outstanding with %0d line misses and the data held, at least %0d expected",
                     where, most, CAPACITY_LINES, LINE_READS_MIN));
    end
    settings.r_hold = 1'b0;
    wait_idle();
  endtask

  // RESULTS AT A CORE RESET
  // Both lanes send hits every cycle into core resets of several lengths. Results sampled at R and R+1
  // are checked as any other, and none may follow from R+2 on.
  localparam int RESULT_ROUNDS = 8;

  task automatic test_reset_results();
    int lengths [RESULT_ROUNDS] = '{10, 10, 4, 6, 10, 5, 8, 4};
    int busy_rounds;
    start_port_resets();
    add_work_lines(PORT_TENANT, 16);
    warm_work_lines();
    wait_idle();
    rate_percent = 100;
    traffic_on = 1'b1;
    busy_rounds = 0;
    for (int round = 0; round < RESULT_ROUNDS; round++) begin
      wait_reads_quiet(100);
      repeat (20) @(negedge clk);
      core_reset(lengths[round]);
      if (results_at_second_edge == 2) begin
        busy_rounds++;
      end
      reopen_tenant(PORT_TENANT);
    end
    $display("results at a core reset: both lanes returned a result at R+1 in %0d of %0d resets", busy_rounds, RESULT_ROUNDS);
    if (busy_rounds < RESULT_ROUNDS / 2) begin
      fail($sformatf("bench: both lanes returned a result at R+1 in only %0d of %0d resets", busy_rounds, RESULT_ROUNDS));
    end
    traffic_on = 1'b0;
    finish_run();
  endtask

  // MEMORY RESET IN A CORE RESET
  // An address held by the memory network, with more misses queued behind it, meets a memory reset of
  // one to eight cycles placed from R to R+6. The network takes no address in its reset, forgets its
  // reads at it, and takes addresses again from h+1. The misses after the reset must then read under
  // ARIDs that no read holds, and every read issued must finish.
  localparam int MEMORY_ROUNDS = 10;

  // The edges are driven from rising edges, so that R, m, h and H fall where planned.
  task automatic memory_reset_in_core(int offset, int width);
    longint unsigned low_edge;
    longint unsigned memory_low;
    longint unsigned memory_high;
    longint unsigned high_edge;
    @(posedge clk);
    low_edge = cycle + 1;
    memory_low = low_edge + longint'(offset);
    memory_high = memory_low + longint'(width);
    high_edge = low_edge + longint'((offset + width + 4 > 8) ? offset + width + 4 : 8);
    forever begin
      if (cycle + 1 == low_edge) begin
        drive_rst_n = 1'b0;
      end
      if (cycle + 1 == memory_low) begin
        drive_mem_rst_n = 1'b0;
      end
      if (cycle + 1 == memory_high) begin
        drive_mem_rst_n = 1'b1;
        settings.ar_hold = 1'b0;
      end
      if (cycle + 1 == high_edge) begin
        drive_rst_n = 1'b1;
        break;
      end
      @(posedge clk);
    end
    while (cycle <= high_edge) begin
      @(negedge clk);
    end
    if (core_low_edge != low_edge || core_high_edge != high_edge || memory_low_edge != memory_low
        || memory_high_edge != memory_high) begin
      fail($sformatf("bench: resets at R %0d H %0d m %0d h %0d, planned at %0d %0d %0d %0d", core_low_edge, core_high_edge,
                     memory_low_edge, memory_high_edge, low_edge, high_edge, memory_low, memory_high));
    end
  endtask

  task automatic test_reset_memory();
    int offsets [MEMORY_ROUNDS] = '{2, 0, 1, 4, 2, 0, 3, 0, 6, 1};
    int widths [MEMORY_ROUNDS]  = '{1, 1, 1, 1, 2, 2, 3, 5, 1, 8};
    int edges;
    start_port_resets();
    for (int round = 0; round < MEMORY_ROUNDS; round++) begin
      wait_idle();
      wait_reads_quiet(50);

      // one address held, more misses behind it
      settings.ar_hold = 1'b1;
      hold_data(3000);
      for (int i = 0; i < 6; i++) begin
        push_probe(new_line_probe(i));
      end
      edges = 0;
      while (!mem_arvalid && edges < 300) begin
        @(negedge clk);
        edges++;
      end
      if (!mem_arvalid) begin
        fail("bench: no read address presented before the reset");
      end
      repeat (20) @(negedge clk);
      memory_reset_in_core(offsets[round], widths[round]);

      // new misses while the data is still held
      reopen_tenant(PORT_TENANT);
      for (int i = 0; i < 4; i++) begin
        push_probe(new_line_probe(i + 8));
      end
      wait_probes();
      repeat (100) @(negedge clk);
      settings.r_hold = 1'b0;
      wait_idle();
      edges = 0;
      while (u_memory.outstanding != 0 && edges < 1000) begin
        @(negedge clk);
        edges++;
      end
      if (u_memory.outstanding != 0) begin
        fail($sformatf("%0d reads still outstanding 1000 cycles after a memory reset of %0d cycles at R+%0d",
                       u_memory.outstanding, widths[round], offsets[round]));
      end
    end
    expect_read_capacity("after the memory resets");
    finish_run();
  endtask

  // BEATS TAKEN IN A CORE RESET
  // The one beat of a held line read is placed at R+4 of a core reset, where mem_rready may still be
  // high, and in a few rounds at R to R+3. Every beat taken at the pins must free its ARID, so the engine
  // must still reach its full count of line reads, and still read a miss after more such resets than it
  // has ARIDs.
  localparam int BEAT_ROUNDS    = 40;
  localparam int BEAT_RESET     = 8;
  localparam int CAPACITY_ROUND = 11;

  task automatic reset_with_beat(int offset);
    longint unsigned low_edge;
    @(posedge clk);
    drive_rst_n = 1'b0;
    low_edge = cycle + 1;
    settings.beat_edge = low_edge + longint'(offset);
    while (cycle <= low_edge + longint'(offset)) begin
      @(negedge clk);
    end
    settings.beat_edge = 0;
    if (u_memory.last_beat_edge != low_edge + longint'(offset)) begin
      fail($sformatf("bench: the held beat was not taken at R+%0d (mem_rready low)", offset));
    end
    while (cycle + 1 < low_edge + BEAT_RESET) begin
      @(posedge clk);
    end
    drive_rst_n = 1'b1;
  endtask

  task automatic test_reset_beats();
    int offset;
    int edges;
    int late_resets;
    start_port_resets();
    expect_read_capacity("after power-up");
    late_resets = 0;
    for (int round = 0; round < BEAT_ROUNDS; round++) begin
      offset = (round >= 4 && round < 8) ? round - 4 : 4;
      wait_idle();
      wait_reads_quiet(20);

      // one line read held by the memory network
      hold_data(2000);
      push_probe(new_line_probe(round));
      edges = 0;
      while (u_memory.outstanding == 0 && edges < 600) begin
        @(negedge clk);
        edges++;
      end
      if (u_memory.outstanding == 0) begin
        fail($sformatf("a line miss after %0d core resets with a beat taken at R+4 was not read within 600 cycles",
                       late_resets));
        end_run("");
      end
      repeat (5) @(negedge clk);
      reset_with_beat(offset);
      if (offset == 4) begin
        late_resets++;
      end
      settings.r_hold = 1'b0;
      reopen_tenant(PORT_TENANT);
      if (round == CAPACITY_ROUND) begin
        expect_read_capacity($sformatf("after %0d core resets with a beat taken at R+4", late_resets));
      end
    end
    expect_read_capacity($sformatf("after %0d core resets with a beat taken at R+4", late_resets));
    finish_run();
  endtask

  // CORE RESET WITH A RETURNED LINE AT THE HEAD
  // A tag walk keeps the fill buffer of the port tenant's bank from draining while one more line miss
  // of that bank than the buffer holds returns. The last line's waiter is answered, and the line then
  // waits at the head of the return queue for a fill credit until the walk ends. A core reset meets it
  // there, with INV_BUSY still set after every lookup has been answered. After the reset, each new line
  // is looked up four times at once, so that its read has several waiters: every waiter of the first
  // line that returns must be answered with its own entry before the line leaves the return queue.
  localparam int WALK_ROUNDS = 4;
  localparam int WALK_LINES  = 4;

  task automatic test_reset_walk();
    logic [31:0] data;
    logic [1:0]  response;
    logic [39:0] line;
    int unsigned reads;
    start_port_resets();
    for (int round = 0; round < WALK_ROUNDS; round++) begin
      wait_idle();
      wait_reads_quiet(20);

      // one line more than the fill buffer holds, all in one bank, with the data held
      hold_data(3000);
      for (int i = 0; i <= FILL_BUFFER_ENTRIES; i++) begin
        push_probe(new_line_probe(4 * i));
      end
      wait_probes();
      wait_outstanding(FILL_BUFFER_ENTRIES + 1, 600);
      write_expect(INV_CMD, {16'b0, 8'(IDLE_TENANT), 6'b0, SCOPE_TENANT}, OKAY);
      repeat (30) @(negedge clk);
      u_memory.lines_taken.delete();
      settings.r_hold = 1'b0;
      wait_lines_taken(FILL_BUFFER_ENTRIES + 1, 600);
      wait_idle();
      csr_read(STATUS, data, response);
      if (response != OKAY || !data[1]) begin
        fail($sformatf("bench: STATUS %h (response %b) once every lookup was answered, INV_BUSY expected", data, response));
      end
      core_reset(8);
      reopen_tenant(PORT_TENANT);

      // new lines, each looked up at its four entries at once
      reads = u_memory.line_reads;
      for (int i = 0; i < WALK_LINES; i++) begin
        line = new_line_probe(4 * i + 1);
        for (int entry = 0; entry < 4; entry++) begin
          push_probe({line[39:10], 2'(entry), 8'($urandom())});
        end
      end
      wait_idle();
      if (u_memory.line_reads - reads < WALK_LINES) begin
        fail($sformatf("bench: %0d line reads for %0d new lines after the reset", u_memory.line_reads - reads, WALK_LINES));
      end
    end
    $display("reset with a returned line at the head: %0d rounds, INV_BUSY at every reset", WALK_ROUNDS);
    finish_run();
  endtask

  // CHUNK FLOOD
  // Both lanes look up sixteen lines of one tenant in every cycle, four lines in each bank. Each of their
  // 64 entries points to a chunk of its own, twice as many chunks as the chunk store holds, so chunk misses
  // take merge entries as fast as reads free them. A lookup of a new line in each bank then joins the
  // flood, and its line read must be issued and answered while the flood goes on. The memory network
  // answers in AR order at one beat a cycle, so a read waits at most about 1,100 cycles for its data, and
  // the merge entries turn over about ten times in the window.
  localparam int FLOOD_TENANT  = 22;
  localparam int FLOOD_POINTER = 9000;
  localparam int FLOOD_START   = 2000;
  localparam int FLOOD_WINDOW  = 10000;

  task automatic test_chunk_flood();
    logic [31:0] lines [$];
    logic [31:0] bank_set [$];
    logic [39:0] fresh [4];
    int unsigned reads;
    int          full;
    int          answered;
    int          worst;
    settings.latency_min = 5;
    settings.latency_max = 80;
    settings.ar_stall_percent = 0;
    settings.r_idle_percent = 0;
    settings.interleave = 1'b0;
    u_memory.in_order = 1'b1;
    power_up();
    configure_tenant(FLOOD_TENANT, home_base(FLOOD_TENANT), 14'd2222);

    // sixteen flood lines of pointers and four new lines of next hops
    model.open_change();
    for (int bank = 0; bank < 4; bank++) begin
      set_lines(4, bank ^ (FLOOD_TENANT % 4), 20, bank_set);
      lines = {lines, bank_set};
    end
    foreach (lines[i]) begin
      for (int entry = 0; entry < 4; entry++) begin
        model.write_entry(model.entry_address(FLOOD_TENANT, {lines[i][31:10], 2'(entry), 8'b0}, model.version),
                          flagged_entry(14'(FLOOD_POINTER + 4 * i + entry)));
      end
      work_tenant.push_back(8'(FLOOD_TENANT));
      work_line.push_back(lines[i]);
    end
    for (int bank = 0; bank < 4; bank++) begin
      logic [31:0] line;
      line = {12'($urandom()), 8'(60 + bank), 2'(bank ^ (FLOOD_TENANT % 4)), 10'b0};
      for (int entry = 0; entry < 4; entry++) begin
        model.write_entry(model.entry_address(FLOOD_TENANT, {line[31:10], 2'(entry), 8'b0}, model.version),
                          hop_entry(14'($urandom_range(16383, 1))));
      end
      fresh[bank] = {8'(FLOOD_TENANT), line[31:10], 10'($urandom())};
      timed[fresh[bank]] = -1;
    end
    model.close_change();
    set_enable(FLOOD_TENANT, 1'b1);

    rate_percent = 100;
    measure_latency = 1'b1;
    traffic_on = 1'b1;
    repeat (FLOOD_START) @(negedge clk);
    for (int bank = 0; bank < 4; bank++) begin
      probes[bank % 2].push_back(fresh[bank]);
    end
    reads = u_memory.chunk_reads;
    full = 0;
    repeat (FLOOD_WINDOW) begin
      @(negedge clk);
      if (u_memory.outstanding >= LINE_READS_MIN) begin
        full++;
      end
    end
    reads = u_memory.chunk_reads - reads;
    if (full * 2 < FLOOD_WINDOW) begin
      fail($sformatf("bench: %0d reads outstanding, the line read limit, in only %0d of %0d cycles of the flood",
                     LINE_READS_MIN, full, FLOOD_WINDOW));
    end
    answered = 0;
    for (int bank = 0; bank < 4; bank++) begin
      if (timed[fresh[bank]] < 0) begin
        fail($sformatf("no result for the lookup of a new line in bank %0d (tenant %0d address %h) in %0d cycles of chunk misses",
                       bank, FLOOD_TENANT, fresh[bank][31:0], FLOOD_WINDOW));
      end else begin
        answered++;
      end
    end
    traffic_on = 1'b0;
    wait_idle();
    measure_latency = 1'b0;
    worst = 0;
    foreach (fresh[bank]) begin
      if (timed[fresh[bank]] > worst) begin
        worst = timed[fresh[bank]];
      end
    end
    $display("chunk flood: %0d chunk reads, reads at the line read limit in %0d of %0d cycles, %0d of 4 new lines answered, the slowest after %0d cycles, chunk lookups within %0d cycles",
             reads, full, FLOOD_WINDOW, answered, worst, chunk_max);
    finish_run();
  endtask

  // RUN SELECTION
  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    memory = new(seed);
    model = new(memory);
    settings = new();
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    drive_rst_n = 1'b0;
    drive_csr_rst_n = 1'b0;
    drive_mem_rst_n = 1'b0;
    {drive_awvalid, drive_wvalid, drive_bready, drive_arvalid, drive_rready} = '0;
    {drive_awaddr, drive_wdata, drive_wstrb, drive_araddr} = '0;
    req_valid = '0;
    case (test_name)
      "workload":   max_cycles = 60000;
      "latency":    max_cycles = 40000;
      "misses":     max_cycles = 50000;
      "errors":     max_cycles = 40000;
      "invalidate": max_cycles = 100000;
      "registers":  max_cycles = 20000;
      "reset_core": max_cycles = 100000;
      "fills":      max_cycles = 60000;
      default:      max_cycles = 40000;
    endcase
    void'($value$plusargs("max_cycles=%d", max_cycles));
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "misses":     test_misses();
      "errors":     test_errors();
      "invalidate": test_invalidate();
      "reset_core": test_reset_core();
      "reset_csr":  test_reset_csr();
      "reset_both": test_reset_both();
      "tenants":    test_tenants();
      "registers":  test_registers();
      "fills":      test_fills();
      "reset_results": test_reset_results();
      "reset_memory":  test_reset_memory();
      "reset_beats":   test_reset_beats();
      "reset_walk":    test_reset_walk();
      "chunk_flood":   test_chunk_flood();
      default:      end_run($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
