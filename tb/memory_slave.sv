// AXI4 read slave standing for the memory network, with checks of the read master's protocol.
`timescale 1ns/1ps

module memory_slave
  import route_model_pkg::*;
(
  input  logic         clk,
  input  logic         mem_rst_n,
  input  logic         mem_arvalid,
  output logic         mem_arready,
  input  logic [39:0]  mem_araddr,
  input  logic [4:0]   mem_arid,
  input  logic [7:0]   mem_arlen,
  input  logic [2:0]   mem_arsize,
  input  logic [1:0]   mem_arburst,
  input  logic [3:0]   mem_arcache,
  input  logic [2:0]   mem_arprot,
  output logic         mem_rvalid,
  input  logic         mem_rready,
  output logic [127:0] mem_rdata,
  output logic [4:0]   mem_rid,
  output logic [1:0]   mem_rresp,
  output logic         mem_rlast,
  input  logic         checks_on,
  input  int unsigned  core_resets,    // core resets so far, to tell abandoned reads
  input  logic         core_running
);

  // READ RECORDS
  class memory_read;
    logic [4:0]      id;
    logic [39:0]     address;
    int              beats;
    int              sent;
    int              error_beat;
    bit              every_beat_fails;
    longint unsigned ready_cycle;
    int unsigned     reset_mark;
    logic [127:0]    data [$];
  endclass

  memory_read      reads [$];
  memory_read      current = null;
  logic [31:0]     busy_ids = '0;
  longint unsigned cycle = 0;
  int unsigned     stall_left = 0;
  bit              ar_waiting = 1'b0;
  logic [24:0]     ar_saved = '0;
  logic [39:0]     ar_saved_address = '0;

  // DESIGN OUTPUTS AS SAMPLED AT THE LAST RISING EDGE
  // Everything here runs at the falling edge, to stay clear of the design's gated clocks. The snapshot
  // taken at one falling edge holds what the design presents at the next rising edge.
  logic         seen_arvalid;
  logic [39:0]  seen_araddr;
  logic [4:0]   seen_arid;
  logic [7:0]   seen_arlen;
  logic [2:0]   seen_arsize;
  logic [1:0]   seen_arburst;
  logic [3:0]   seen_arcache;
  logic [2:0]   seen_arprot;
  logic         seen_rready;

  always @(negedge clk) begin
    seen_arvalid <= mem_arvalid;
    seen_araddr <= mem_araddr;
    seen_arid <= mem_arid;
    seen_arlen <= mem_arlen;
    seen_arsize <= mem_arsize;
    seen_arburst <= mem_arburst;
    seen_arcache <= mem_arcache;
    seen_arprot <= mem_arprot;
    seen_rready <= mem_rready;
  end

  // COUNTERS
  int unsigned     line_reads = 0;
  int unsigned     chunk_reads = 0;
  int unsigned     error_reads = 0;
  int unsigned     beats_sent = 0;
  int unsigned     late_beats = 0;
  int unsigned     outstanding = 0;
  int unsigned     chunks_outstanding = 0;
  longint unsigned last_beat_edge = 0;              // clk edge of the last beat taken
  int unsigned     read_count [longint unsigned];   // reads per address, cleared by the bench
  logic [39:0]     lines_taken [$];                 // line reads in the order their data was taken, cleared by the bench
  bit              in_order = 1'b0;                 // reads answered in the order of their AR handshakes

  // ACCEPT AND CHECK A READ
  task automatic accept_read();
    memory_read      read;
    longint unsigned key;
    int unsigned     latency;
    bit              chunk;
    read = new();
    read.id = seen_arid;
    read.address = seen_araddr;
    read.beats = int'(seen_arlen) + 1;
    read.sent = 0;
    read.reset_mark = core_resets;
    chunk = (seen_arlen != 8'd0);

    if (busy_ids[seen_arid]) begin
      fail($sformatf("AXI: ARID %0d reused while its read is outstanding (address %h)", seen_arid, seen_araddr));
    end
    if (seen_arburst != 2'b01 || seen_arcache != 4'b0011 || seen_arprot != 3'b000) begin
      fail($sformatf("AXI: ARBURST %b ARCACHE %b ARPROT %b", seen_arburst, seen_arcache, seen_arprot));
    end
    if (seen_arlen == 8'd0) begin
      if (seen_arsize != 3'd3 || seen_araddr[2:0] != 3'b0 || seen_araddr[25]) begin
        fail($sformatf("AXI: line read with ARSIZE %0d at %h", seen_arsize, seen_araddr));
      end
    end else if (seen_arlen == 8'd31) begin
      if (seen_arsize != 3'd4 || seen_araddr[8:0] != 9'b0 || !seen_araddr[25]) begin
        fail($sformatf("AXI: chunk read with ARSIZE %0d at %h", seen_arsize, seen_araddr));
      end
    end else begin
      fail($sformatf("AXI: ARLEN %0d at %h", seen_arlen, seen_araddr));
    end
    if ({20'b0, seen_araddr[11:0]} + ((int'(seen_arlen) + 1) << seen_arsize) > 4096) begin
      fail($sformatf("AXI: burst at %h crosses a 4 KiB boundary", seen_araddr));
    end

    key = {24'b0, seen_araddr};
    if (settings.check_merge && reads_in_flight.exists(key)) begin
      fail($sformatf("second read of %h while the first is outstanding (ARID %0d)", seen_araddr, seen_arid));
    end
    if (read_count.exists(key)) begin
      read_count[key]++;
    end else begin
      read_count[key] = 1;
    end
    if (reads_in_flight.exists(key)) begin
      reads_in_flight[key]++;
    end else begin
      reads_in_flight[key] = 1;
    end

    if (chunk) begin
      read.error_beat = memory.chunk_error_beat(seen_araddr);
      read.every_beat_fails = read.error_beat >= 0 && memory.chunk_error_every_beat(seen_araddr);
      for (int b = 0; b < read.beats; b++) begin
        read.data.push_back(memory.beat(seen_araddr + 40'(16 * b)));
      end
      chunk_reads++;
      chunks_outstanding++;
    end else begin
      read.error_beat = memory.line_error(seen_araddr) ? 0 : -1;
      read.data.push_back(memory.beat(seen_araddr));
      line_reads++;
    end
    if (read.error_beat >= 0) begin
      error_reads++;
    end

    if ($urandom_range(99) < settings.long_percent) begin
      latency = $urandom_range(settings.latency_long_max, settings.latency_long_min);
    end else begin
      latency = $urandom_range(settings.latency_max, settings.latency_min);
    end
    read.ready_cycle = cycle + latency;
    busy_ids[seen_arid] = 1'b1;
    outstanding++;
    reads.push_back(read);
  endtask

  // CHOOSE THE NEXT BEAT
  function automatic memory_read next_read();
    memory_read candidates [$];
    memory_read oldest;
    if (settings.r_hold || $urandom_range(99) < settings.r_idle_percent) begin
      return null;
    end
    if (!settings.interleave && current != null && current.sent < current.beats && current.sent > 0) begin
      return current;
    end
    if (in_order) begin
      oldest = placed_read();
      return (oldest != null && oldest.ready_cycle <= cycle) ? oldest : null;
    end
    foreach (reads[i]) begin
      if (reads[i].ready_cycle <= cycle && reads[i].sent < reads[i].beats) begin
        candidates.push_back(reads[i]);
      end
    end
    if (candidates.size() == 0) begin
      return null;
    end
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  // The oldest read with a beat left, for a beat placed at one edge whatever its latency.
  function automatic memory_read placed_read();
    foreach (reads[i]) begin
      if (reads[i].sent < reads[i].beats) begin
        return reads[i];
      end
    end
    return null;
  endfunction

  function automatic void finish_read(memory_read read);
    longint unsigned key;
    key = {24'b0, read.address};
    busy_ids[read.id] = 1'b0;
    outstanding--;
    if (read.beats > 1) begin
      chunks_outstanding--;
    end
    if (reads_in_flight.exists(key)) begin
      reads_in_flight[key]--;
      if (reads_in_flight[key] == 0) begin
        reads_in_flight.delete(key);
      end
    end
    foreach (reads[i]) begin
      if (reads[i] == read) begin
        reads.delete(i);
        break;
      end
    end
  endfunction

  // CHANNELS
  always @(negedge clk) begin
    cycle <= cycle + 1;

    if (!mem_rst_n) begin
      reads.delete();
      reads_in_flight.delete();
      current = null;
      busy_ids = '0;
      outstanding = 0;
      chunks_outstanding = 0;
      ar_waiting = 1'b0;
      stall_left = 0;
      mem_arready <= 1'b0;
      mem_rvalid <= 1'b0;
      mem_rlast <= 1'b0;
    end else begin

      // AR stability
      if (ar_waiting && checks_on) begin
        if (!seen_arvalid) begin
          fail($sformatf("AXI: ARVALID fell before ARREADY (address %h)", ar_saved_address));
        end else if ({seen_arid, seen_arlen, seen_arsize, seen_arburst, seen_arcache, seen_arprot} != ar_saved
                     || seen_araddr != ar_saved_address) begin
          fail($sformatf("AXI: AR payload changed before ARREADY (address %h to %h)", ar_saved_address, seen_araddr));
        end
      end
      if (seen_arvalid && mem_arready && checks_on) begin
        accept_read();
      end
      ar_waiting = seen_arvalid && !mem_arready;
      ar_saved = {seen_arid, seen_arlen, seen_arsize, seen_arburst, seen_arcache, seen_arprot};
      ar_saved_address = seen_araddr;

      // AR ready with stall stretches
      if (stall_left > 0) begin
        stall_left--;
      end else if ($urandom_range(99) < settings.ar_stall_percent) begin
        stall_left = $urandom_range(settings.ar_stall_max, 1);
      end
      mem_arready <= !settings.ar_hold && stall_left == 0;

      // R beat taken
      if (mem_rvalid && seen_rready) begin
        beats_sent++;
        last_beat_edge = cycle;
        if (core_running && current.reset_mark != core_resets) begin
          late_beats++;
        end
        current.sent++;
        if (current.beats == 1) begin
          lines_taken.push_back(current.address);
        end
        if (current.sent == current.beats) begin
          finish_read(current);
        end
      end

      // R beat offered; a beat not taken is held unchanged
      // mem_rready comes from a register, so its value now is the one that the next edge samples.
      if (!(mem_rvalid && !seen_rready)) begin
        memory_read read;
        read = (settings.beat_edge == cycle + 1) ? placed_read() : next_read();
        if ((settings.r_ready_only || settings.beat_edge == cycle + 1) && !mem_rready) begin
          read = null;
        end
        if (read == null) begin
          mem_rvalid <= 1'b0;
          mem_rdata <= {4{$urandom()}};
          mem_rid <= 5'($urandom());
          mem_rresp <= 2'($urandom());
          mem_rlast <= 1'($urandom());
        end else begin
          current = read;
          mem_rvalid <= 1'b1;
          mem_rid <= read.id;
          mem_rdata <= read.data[read.sent];
          mem_rresp <= (read.sent == read.error_beat || read.every_beat_fails) ? settings.error_response : 2'b00;
          mem_rlast <= (read.sent == read.beats - 1);
        end
      end
    end
  end

endmodule
