// Waiter store: payload macro, next pointers, free slots and the count of unreserved slots.
module waiter_store
  import route_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // PAYLOAD WRITE FROM THE MERGE FILE
  input  logic             write_valid,
  input  logic [5:0]       write_slot,
  input  logic [49:0]      write_payload,        // {lane, id, tenant, addr, epoch}

  // PAYLOAD READ FOR THE WALKER
  input  logic             read_request,
  input  logic [5:0]       read_slot,
  output logic             read_grant,
  output logic [49:0]      read_payload,         // valid in the cycle after the grant
  output logic [5:0]       read_next,            // next pointer of read_slot

  // NEXT POINTERS
  input  logic             link_valid,
  input  logic [5:0]       link_slot,
  input  logic [5:0]       link_next,

  // FREE SLOTS
  output logic [5:0]       free_slot,
  input  logic             take_free,
  input  logic [LANES-1:0] release_valid,
  input  logic [LANES-1:0][5:0] release_slot,

  // RESERVATIONS
  output logic [6:0]       spare,
  input  logic [LANES-1:0] reserve,              // top pointers admitted to the chunk stage
  input  logic [LANES-1:0] unreserve,            // top pointers that hit
  input  logic             bank_reserve          // bank miss taken by the merge file
);

  // The macro is six bits wider than the payload.
  // verilator lint_off UNUSEDSIGNAL
  logic [55:0]        macro_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [5:0]         next_slot [WAITERS];
  logic [WAITERS-1:0] free_map;
  logic [WAITERS-1:0] take_bits;
  logic [WAITERS-1:0] release_bits;

  function automatic logic [5:0] lowest(input logic [WAITERS-1:0] bits);
    lowest = '0;
    for (int index = WAITERS - 1; index >= 0; index--) begin
      if (bits[index]) begin
        lowest = 6'(index);
      end
    end
  endfunction

  // PAYLOAD MACRO
  // A merge file write always wins the port, and the walker reads in a cycle without one.
  assign read_grant = read_request && !write_valid;

  sram_64x56 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (write_valid || read_request),
    .write      (write_valid),
    .address    (write_valid ? write_slot : read_slot),
    .write_data ({6'b0, write_payload}),
    .read_data  (macro_data)
  );

  assign read_payload = macro_data[49:0];

  // NEXT POINTERS
  for (genvar slot = 0; slot < WAITERS; slot++) begin : g_next
    always_ff @(posedge clk) begin
      if (link_valid && (link_slot == 6'(slot))) begin
        next_slot[slot] <= link_next;
      end
    end
  end

  assign read_next = next_slot[read_slot];

  // FREE SLOTS
  assign free_slot = lowest(free_map);

  for (genvar slot = 0; slot < WAITERS; slot++) begin : g_free
    assign take_bits[slot] = take_free && (free_slot == 6'(slot));
    assign release_bits[slot] = (release_valid[0] && (release_slot[0] == 6'(slot)))
                             || (release_valid[1] && (release_slot[1] == 6'(slot)));
  end

  // Every free slot is either spare or reserved for a pointer or bank miss on its way to the merge file.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      spare <= 7'(WAITERS);
    end else begin
      free_map <= (free_map & ~take_bits) | release_bits;
      spare <= spare
             + {6'b0, unreserve[0]} + {6'b0, unreserve[1]}
             + {6'b0, release_valid[0]} + {6'b0, release_valid[1]}
             - {6'b0, reserve[0]} - {6'b0, reserve[1]}
             - {6'b0, bank_reserve};
    end
  end

endmodule
