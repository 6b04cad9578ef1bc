// AXI4 read master: address register, in-flight read IDs and the read data input register.
module fill_read_master
  import route_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     mem_rst_pin,       // memory reset at the pin, unregistered (low active)
  input  logic                     mem_rst_n,         // memory reset, registered once
  input  logic                     scan_en,

  // READ REQUESTS
  input  logic                     load,
  input  logic [39:0]              load_addr,
  input  logic [4:0]               load_id,
  input  logic                     load_chunk,
  output logic                     load_ready,

  // READ DATA
  input  logic                     ready_ok,          // room for the data of two more beats
  output logic                     beat_valid,
  output logic [127:0]             beat_data,
  output logic [4:0]               beat_id,
  output logic                     beat_error,
  output logic                     beat_last,
  output logic [MERGE_ENTRIES-1:0] in_flight,

  // AXI PINS
  output logic                     mem_arvalid,
  input  logic                     mem_arready,
  output logic [39:0]              mem_araddr,
  output logic [4:0]               mem_arid,
  output logic [7:0]               mem_arlen,
  output logic [2:0]               mem_arsize,
  output logic [1:0]               mem_arburst,
  output logic [3:0]               mem_arcache,
  output logic [2:0]               mem_arprot,
  input  logic                     mem_rvalid,
  output logic                     mem_rready,
  input  logic [127:0]             mem_rdata,
  input  logic [4:0]               mem_rid,
  input  logic [1:0]               mem_rresp,
  input  logic                     mem_rlast
);

  logic                     address_clk;
  logic                     chunk_read;
  logic                     line_read;
  logic                     r_valid;
  logic [1:0]               r_resp;
  logic                     ready_seen;
  logic [MERGE_ENTRIES-1:0] load_bits;
  logic [MERGE_ENTRIES-1:0] done_bits;

  // ADDRESS REGISTER
  // Valid and payload follow the memory reset only, so an address pending at a core reset stays until it
  // is accepted. The valid register takes mem_arready and the memory reset straight from the pins, so
  // that it is low from the edge after the memory reset is first sampled low, and it stays low until the
  // edge after the first one that samples the reset high again. No load is taken while the registered
  // memory reset is low, so that a new read goes out only after the in-flight IDs have been cleared; a
  // load at the first edge of the reset is dropped, and it can come only from a fill engine whose core
  // reset follows within four edges (the memory reset is asserted only while the core reset is).
  assign load_ready = !mem_arvalid && mem_rst_n;

  always_ff @(posedge clk) begin
    if (!mem_rst_pin || !mem_rst_n) begin
      mem_arvalid <= 1'b0;
    end else if (mem_arvalid) begin
      mem_arvalid <= !mem_arready;
    end else begin
      mem_arvalid <= load;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (load || !mem_rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!mem_rst_n) begin
      mem_araddr <= '0;
      mem_arid <= '0;
      chunk_read <= 1'b0;
      line_read <= 1'b0;
    end else begin
      mem_araddr <= load_addr;
      mem_arid <= load_id;
      chunk_read <= load_chunk;
      line_read <= !load_chunk;
    end
  end

  // A line is one 8-byte beat, a chunk 32 beats of 16 bytes.
  assign mem_arlen = {3'b0, {5{chunk_read}}};
  assign mem_arsize = {chunk_read, line_read, line_read};
  assign mem_arburst = 2'b01;
  assign mem_arcache = 4'b0011;
  assign mem_arprot = 3'b000;

  // IN-FLIGHT IDS
  // An ID stays in flight until its last beat has been taken, whatever the core reset did in between.
  for (genvar id = 0; id < MERGE_ENTRIES; id++) begin : g_id
    assign load_bits[id] = load && (load_id == 5'(id));
    assign done_bits[id] = beat_valid && beat_last && (beat_id == 5'(id));
  end

  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= (in_flight | load_bits) & ~done_bits;
    end
  end

  // READ DATA REGISTER
  // Cleared by the memory reset alone, so that every beat taken at the pins reaches the in-flight IDs,
  // also while the core reset is under way; the consumers in reset ignore it.
  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      r_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      r_valid <= mem_rvalid;
      ready_seen <= mem_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mem_rst_n) begin
      mem_rready <= 1'b0;
    end else begin
      mem_rready <= ready_ok;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= mem_rdata;
    beat_id <= mem_rid;
    r_resp <= mem_rresp;
    beat_last <= mem_rlast;
  end

  assign beat_valid = r_valid && ready_seen;
  assign beat_error = (r_resp != 2'b00);

endmodule
