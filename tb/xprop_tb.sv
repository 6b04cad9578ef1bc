// Short four-state run of the route lookup engine: no control output may be unknown once reset has acted.
`timescale 1ns/1ps

module xprop_tb;

  import route_pkg::*;

  // CLOCK
  real         period_ns;
  int unsigned period_ps;
  logic        clk;

  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk = 1'b0;
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  longint unsigned cycle;
  int unsigned     errors;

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
    .csr_wstrb    (4'hf),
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

  // CONTROL OUTPUTS
  // Core and memory outputs are judged once the resets have been low for eight cycles. The register
  // port is judged from sixteen cycles after its reset ends, because csr_clk stops while both resets
  // are low and its flops see the reset only on the edges after release.
  bit core_checks;
  bit csr_checks;

  function automatic void report(string text);
    errors++;
    $error("xprop cycle %0d: %s", cycle, text);
  endfunction

  always @(negedge clk) begin
    if (core_checks) begin
      if ($isunknown({req_ready, res_valid, mem_arvalid, mem_rready})) begin
        report($sformatf("req_ready %b res_valid %b mem_arvalid %b mem_rready %b", req_ready, res_valid, mem_arvalid, mem_rready));
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (res_valid[lane] === 1'b1 && $isunknown({res_id[lane], res_hop[lane], res_status[lane]})) begin
          report($sformatf("lane %0d result fields unknown", lane));
        end
      end
      if (mem_arvalid === 1'b1 && $isunknown({mem_araddr, mem_arid, mem_arlen, mem_arsize, mem_arburst})) begin
        report("read address fields unknown");
      end
    end
    if (csr_checks && $isunknown({csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid})) begin
      report($sformatf("register port awready %b wready %b arready %b bvalid %b rvalid %b",
                       csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid));
    end
  end

  // MEMORY NETWORK
  // Every entry reads as next hop 5 with good parity, and reads are answered in order.
  localparam logic [15:0] ENTRY = 16'h000a;

  logic [4:0] read_id [$];
  int         read_beats [$];
  int         beat;
  int         delay;
  logic       seen_arvalid;
  logic [4:0] seen_arid;
  logic [7:0] seen_arlen;
  logic       seen_rready;

  always @(negedge clk) begin
    seen_arvalid <= mem_arvalid;
    seen_arid <= mem_arid;
    seen_arlen <= mem_arlen;
    seen_rready <= mem_rready;
    if (!mem_rst_n) begin
      mem_arready <= 1'b0;
      mem_rvalid <= 1'b0;
      read_id.delete();
      read_beats.delete();
      beat = 0;
      delay = 4;
    end else begin
      mem_arready <= 1'b1;
      if (seen_arvalid === 1'b1 && mem_arready) begin
        read_id.push_back(seen_arid);
        read_beats.push_back(int'(seen_arlen) + 1);
      end
      if (mem_rvalid && seen_rready === 1'b1) begin
        beat++;
        if (beat == read_beats[0]) begin
          void'(read_id.pop_front());
          void'(read_beats.pop_front());
          beat = 0;
          delay = 4;
        end
      end
      if (read_id.size() > 0 && delay == 0) begin
        mem_rvalid <= 1'b1;
        mem_rid <= read_id[0];
        mem_rdata <= {8{ENTRY}};
        mem_rresp <= 2'b00;
        mem_rlast <= (beat == read_beats[0] - 1);
      end else begin
        mem_rvalid <= 1'b0;
        if (delay > 0 && read_id.size() > 0) begin
          delay--;
        end
      end
    end
  end

  // REGISTER PORT
  int unsigned csr_clk_rose;
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;

  always @(posedge csr_clk) begin
    csr_clk_rose = 1;
  end

  always @(negedge clk) begin
    seen_awready <= csr_awready;
    seen_wready <= csr_wready;
    seen_bvalid <= csr_bvalid;
    seen_bresp <= csr_bresp;
  end

  task automatic csr_edge();
    csr_clk_rose = 0;
    do begin
      @(negedge clk);
    end while (csr_clk_rose == 0);
  endtask

  task automatic csr_write(logic [11:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    csr_awaddr = address;
    csr_wdata = data;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      csr_edge();
      if (csr_awvalid && seen_awready === 1'b1) begin
        address_done = 1'b1;
        csr_awvalid = 1'b0;
      end
      if (csr_wvalid && seen_wready === 1'b1) begin
        data_done = 1'b1;
        csr_wvalid = 1'b0;
      end
    end
    csr_bready = 1'b1;
    do begin
      csr_edge();
    end while (seen_bvalid !== 1'b1);
    csr_bready = 1'b0;
    if (seen_bresp !== 2'b00) begin
      report($sformatf("write %h to %h: response %b", data, address, seen_bresp));
    end
  endtask

  // LOOKUPS
  logic [47:0] pending [2][$];
  logic [1:0]  seen_req_ready;
  logic [1:0]  seen_res_valid;
  int unsigned answered;

  logic [ID_BITS-1:0]  seen_res_id [2];
  logic [HOP_BITS-1:0] seen_res_hop [2];
  logic [1:0]          seen_res_status [2];

  always @(negedge clk) begin
    seen_res_id <= res_id;
    seen_res_hop <= res_hop;
    seen_res_status <= res_status;
  end

  always @(negedge clk) begin
    seen_req_ready <= req_ready;
    seen_res_valid <= res_valid;
    for (int lane = 0; lane < 2; lane++) begin
      if (!req_valid[lane] || seen_req_ready[lane] === 1'b1) begin
        if (pending[lane].size() > 0) begin
          req_valid[lane] <= 1'b1;
          {req_tenant[lane], req_addr[lane], req_id[lane]} <= pending[lane].pop_front();
        end else begin
          req_valid[lane] <= 1'b0;
        end
      end
      if (core_checks && seen_res_valid[lane] === 1'b1) begin
        answered++;
        if (seen_res_id[lane] == 8'd9) begin
          if (seen_res_status[lane] !== STATUS_DISABLED || seen_res_hop[lane] !== '0) begin
            report($sformatf("lane %0d disabled lookup gave status %b hop %0d", lane, seen_res_status[lane], seen_res_hop[lane]));
          end
        end else if (seen_res_status[lane] !== STATUS_HOP || seen_res_hop[lane] !== 14'd5) begin
          report($sformatf("lane %0d ID %0d gave status %b hop %0d", lane, seen_res_id[lane], seen_res_status[lane], seen_res_hop[lane]));
        end
      end
    end
  end

  task automatic lookup(int lane, logic [7:0] tenant, logic [31:0] address, logic [7:0] id);
    pending[lane].push_back({tenant, address, id});
  endtask

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    req_valid = '0;
    req_tenant = '{default: '0};
    req_addr = '{default: '0};
    req_id = '{default: '0};
    {csr_awvalid, csr_wvalid, csr_bready, csr_arvalid, csr_rready} = '0;
    {csr_awaddr, csr_wdata, csr_araddr} = '0;
    repeat (8) @(negedge clk);
    core_checks = 1'b1;
    repeat (12) @(negedge clk);
    mem_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    repeat (16) @(negedge clk);
    csr_checks = 1'b1;

    // tenant 3 at region base 1, enabled once the banks are ready
    csr_write(12'h400 + 12'(4 * 3), {2'b0, 14'd1, 2'b0, 14'd77});
    while (seen_req_ready !== 2'b11) begin
      @(negedge clk);
    end
    csr_write(12'h040, 32'h0000_0008);

    for (int i = 0; i < 8; i++) begin
      lookup(i % 2, 8'd3, {$urandom()}, 8'(i));
    end
    lookup(0, 8'd4, 32'h1234_5678, 8'd9);
    for (int i = 0; i < 8; i++) begin
      lookup(i % 2, 8'd3, {$urandom()}, 8'(16 + i));
    end
    while (answered < 17 && cycle < 6000) begin
      @(negedge clk);
    end
    if (answered != 17) begin
      report($sformatf("%0d of 17 lookups answered", answered));
    end
    repeat (20) @(negedge clk);
    if (errors == 0) begin
      $display("xprop PASS after %0d cycles", cycle);
    end
    $finish;
  end

endmodule
