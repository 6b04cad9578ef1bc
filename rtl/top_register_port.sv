// AXI4-Lite register port on csr_clk, handing each access to the core clock domain.
module top_register_port (
  input  logic        clk,               // csr_clk
  input  logic        rst_n,             // stretched register port reset, a clk register
  input  logic        scan_en,
  input  logic        rst_pin_q,         // registered core reset pin
  input  logic        csr_rst_pin_q,     // registered register port reset pin

  // AXI4-LITE
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:2] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:2] csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,

  // ACCESS TO THE CORE CLOCK DOMAIN
  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  request_address,   // word address
  output logic [31:0] request_data,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic       awready_q;
  logic       wready_q;
  logic       arready_q;
  logic       bvalid_q;
  logic       rvalid_q;
  logic       aw_held;
  logic       w_held;
  logic       ar_held;
  logic       aw_held_next;
  logic       w_held_next;
  logic       ar_held_next;
  logic [9:0] aw_address;
  logic [9:0] ar_address;
  logic       busy;
  logic       aw_take;
  logic       w_take;
  logic       ar_take;
  logic       issue_write;
  logic       issue_read;
  logic       response_arrived;
  logic       write_done;
  logic       read_done;
  logic       port_open;
  logic       aw_clk;
  logic       w_clk;
  logic       ar_clk;
  logic       rdata_clk;

  // CONTROL OUTPUTS
  // csr_clk stops while both resets are low, so these flops can hold any value then. The outputs
  // are gated by the port reset itself, which is also low at every csr_clk edge that resets the port.
  assign csr_awready = awready_q && rst_n;
  assign csr_wready = wready_q && rst_n;
  assign csr_arready = arready_q && rst_n;
  assign csr_bvalid = bvalid_q && rst_n;
  assign csr_rvalid = rvalid_q && rst_n;

  // HANDSHAKES
  assign aw_take = csr_awvalid && csr_awready;
  assign w_take = csr_wvalid && csr_wready;
  assign ar_take = csr_arvalid && csr_arready;

  // ACCESS
  // One access is with the core at a time. The core answers by copying request_toggle into
  // response_toggle, and the request fields stay still until then.
  assign response_arrived = busy && (response_toggle == request_toggle);
  assign write_done = response_arrived && request_write;
  assign read_done = response_arrived && !request_write;
  assign issue_write = !busy && aw_held && w_held && !bvalid_q;
  assign issue_read = !busy && ar_held && !rvalid_q && !issue_write;
  assign request_address = request_write ? aw_address : ar_address;

  // READIES
  // An address or data word is held until its access has been answered. The readies are low
  // while either reset pin is low.
  assign aw_held_next = aw_take || (aw_held && !write_done);
  assign w_held_next = w_take || (w_held && !write_done);
  assign ar_held_next = ar_take || (ar_held && !read_done);
  assign port_open = rst_pin_q && csr_rst_pin_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      awready_q <= port_open && !aw_held_next;
      wready_q <= port_open && !w_held_next;
      arready_q <= port_open && !ar_held_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
    end
  end

  // ADDRESS AND DATA REGISTERS
  clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_take),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_address <= csr_awaddr;
  end

  clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    request_data <= csr_wdata;
  end

  clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_address <= csr_araddr;
  end

  // REQUEST TOGGLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      request_toggle <= 1'b0;
      request_write <= 1'b0;
    end else if (issue_write || issue_read) begin
      busy <= 1'b1;
      request_toggle <= !request_toggle;
      request_write <= issue_write;
    end else if (response_arrived) begin
      busy <= 1'b0;
    end
  end

  // RESPONSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      csr_bresp <= RESP_OKAY;
      rvalid_q <= 1'b0;
      csr_rresp <= RESP_OKAY;
    end else begin
      if (write_done) begin
        bvalid_q <= 1'b1;
        csr_bresp <= response_error ? RESP_SLVERR : RESP_OKAY;
      end else if (csr_bready) begin
        bvalid_q <= 1'b0;
      end

      if (read_done) begin
        rvalid_q <= 1'b1;
        csr_rresp <= response_error ? RESP_SLVERR : RESP_OKAY;
      end else if (csr_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    csr_rdata <= response_data;
  end

endmodule
