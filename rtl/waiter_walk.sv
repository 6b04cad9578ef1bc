// Waiter walker: answers the waiters of returned reads and replays parked waiters.
module waiter_walk
  import route_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // RETURN QUEUE HEAD
  input  logic                   head_valid,
  input  logic                   head_chunk,
  input  logic [4:0]             head_slot,
  input  logic                   head_error,
  input  logic [63:0]            head_data,
  input  logic                   head_pop,
  input  logic [5:0]             head_first,
  input  logic [5:0]             head_last,
  output logic                   walk_done,

  // RETRY LIST
  input  logic                   retry_valid,
  input  logic [5:0]             retry_first,
  output logic                   retry_pop,

  // WAITER STORE
  output logic                   read_request,
  output logic [5:0]             read_slot,
  input  logic                   read_grant,
  // Address bits 31:22 are not needed once the line has returned.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [49:0]            read_payload,     // {lane, id, tenant, addr, epoch}
  // verilator lint_on UNUSEDSIGNAL
  input  logic [5:0]             read_next,

  // WALK REGISTER
  output logic                   walk_valid,
  output logic                   walk_replay,
  output logic                   walk_lane,
  output logic [ID_BITS-1:0]     walk_id,
  output logic                   walk_epoch,
  output logic [1:0]             walk_status,
  output logic [HOP_BITS-1:0]    walk_value,
  output logic [TENANT_BITS-1:0] walk_tenant,
  output logic [7:0]             walk_addr_low,
  output logic                   walk_forced,
  output logic [4:0]             walk_chunk_slot,
  output logic [5:0]             walk_waiter,
  input  logic                   walk_take
);

  logic                   started;
  logic                   issued_all;
  logic [5:0]             current;
  logic                   entry_work;
  logic                   entry_ready;
  logic                   pending;
  logic                   pending_entry;
  logic                   pending_last;
  logic [5:0]             pending_slot;
  logic                   walk_last;

  logic [21:0]            address;                 // low address bits, or pointer and low byte
  logic [15:0]            line_entry;
  logic                   next_replay;
  logic [1:0]             next_status;
  logic [HOP_BITS-1:0]    next_value;
  logic                   next_forced;

  // READS
  // One read is in flight at a time, and it is started only when the walk register is free for it. The
  // first waiter of an entry is loaded a cycle before its read, which keeps the entry lookup off the port.
  assign entry_work = head_valid && !issued_all;
  assign entry_ready = entry_work && started;
  assign read_request = (!walk_valid || walk_take) && !pending && (entry_ready || (!entry_work && retry_valid));
  assign read_slot = entry_work ? current : retry_first;
  assign retry_pop = read_grant && !entry_work;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      issued_all <= 1'b0;
      pending <= 1'b0;
    end else begin
      pending <= read_grant;
      if (head_pop) begin
        started <= 1'b0;
        issued_all <= 1'b0;
      end else if (head_valid && !started) begin
        started <= 1'b1;
      end else if (read_grant && entry_work) begin
        issued_all <= (current == head_last);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && !started) begin
      current <= head_first;
    end else if (read_grant && entry_work) begin
      current <= read_next;
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_grant),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    pending_entry <= entry_work;
    pending_last <= entry_work && (current == head_last);
    pending_slot <= read_slot;
  end

  // DECODE
  // Line waiters are answered from their entry of the line, chunk waiters replay into their installed slot,
  // and retried waiters look their chunk up again.
  assign address = read_payload[22:1];
  assign line_entry = head_data[16 * address[9:8] +: 16];

  always_comb begin
    next_replay = 1'b1;
    next_status = STATUS_HOP;
    next_value = address[21:8];
    next_forced = 1'b0;
    if (pending_entry && head_error) begin
      next_replay = 1'b0;
      next_status = STATUS_MEMORY;
      next_value = '0;
    end else if (pending_entry && !head_chunk && (^line_entry)) begin
      next_replay = 1'b0;
      next_status = STATUS_TABLE;
      next_value = '0;
    end else if (pending_entry && !head_chunk) begin
      next_replay = line_entry[15];
      next_value = line_entry[14:1];
    end else if (pending_entry) begin
      next_forced = 1'b1;
    end
  end

  // WALK REGISTER
  logic walk_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (pending),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_replay <= next_replay;
    walk_lane <= read_payload[49];
    walk_id <= read_payload[48:41];
    walk_tenant <= read_payload[40:33];
    walk_epoch <= read_payload[0];
    walk_status <= next_status;
    walk_value <= next_value;
    walk_addr_low <= address[7:0];
    walk_forced <= next_forced;
    walk_chunk_slot <= head_slot;
    walk_waiter <= pending_slot;
    walk_last <= pending_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else begin
      walk_valid <= pending || (walk_valid && !walk_take);
    end
  end

  assign walk_done = walk_valid && walk_take && walk_last;

endmodule
