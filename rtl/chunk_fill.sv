// Chunk stage, miss-merge file with its waiter store, and the fill engine with the AXI4 read master.
module chunk_fill
  import route_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         mem_rst_n,

  // POINTERS FROM THE TOP
  input  logic                         chunk0_valid,
  input  logic [ID_BITS-1:0]           chunk0_id,
  input  logic [TENANT_BITS-1:0]       chunk0_tenant,
  input  logic [HOP_BITS-1:0]          chunk0_pointer,
  input  logic [7:0]                   chunk0_addr_low,
  input  logic                         chunk0_epoch,
  output logic                         chunk0_credit,        // one lane-0 input entry freed
  input  logic                         chunk1_valid,
  input  logic [ID_BITS-1:0]           chunk1_id,
  input  logic [TENANT_BITS-1:0]       chunk1_tenant,
  input  logic [HOP_BITS-1:0]          chunk1_pointer,
  input  logic [7:0]                   chunk1_addr_low,
  input  logic                         chunk1_epoch,
  output logic                         chunk1_credit,

  // RESULTS TO THE TOP
  output logic                         result0_valid,
  output logic [ID_BITS-1:0]           result0_id,
  output logic [HOP_BITS-1:0]          result0_hop,
  output logic [1:0]                   result0_status,
  output logic                         result0_epoch,
  input  logic                         result0_credit,       // top freed one lane-0 result entry
  output logic                         result1_valid,
  output logic [ID_BITS-1:0]           result1_id,
  output logic [HOP_BITS-1:0]          result1_hop,
  output logic [1:0]                   result1_status,
  output logic                         result1_epoch,
  input  logic                         result1_credit,

  // MISSES FROM THE BANKS
  input  logic                         miss0_valid,
  input  logic                         miss0_lane,
  input  logic [ID_BITS-1:0]           miss0_id,
  input  logic [TENANT_BITS-1:0]       miss0_tenant,
  input  logic [ADDR_BITS-1:0]         miss0_addr,
  input  logic                         miss0_epoch,
  input  logic                         miss0_fill_credit,
  input  logic                         miss1_valid,
  input  logic                         miss1_lane,
  input  logic [ID_BITS-1:0]           miss1_id,
  input  logic [TENANT_BITS-1:0]       miss1_tenant,
  input  logic [ADDR_BITS-1:0]         miss1_addr,
  input  logic                         miss1_epoch,
  input  logic                         miss1_fill_credit,
  input  logic                         miss2_valid,
  input  logic                         miss2_lane,
  input  logic [ID_BITS-1:0]           miss2_id,
  input  logic [TENANT_BITS-1:0]       miss2_tenant,
  input  logic [ADDR_BITS-1:0]         miss2_addr,
  input  logic                         miss2_epoch,
  input  logic                         miss2_fill_credit,
  input  logic                         miss3_valid,
  input  logic                         miss3_lane,
  input  logic [ID_BITS-1:0]           miss3_id,
  input  logic [TENANT_BITS-1:0]       miss3_tenant,
  input  logic [ADDR_BITS-1:0]         miss3_addr,
  input  logic                         miss3_epoch,
  input  logic                         miss3_fill_credit,

  // FILL BUS TO THE BANKS
  output logic [BANKS-1:0]             fill_valid,           // a line for bank n
  output logic                         fill_inv,
  output logic [1:0]                   fill_scope,
  output logic [TENANT_BITS-1:0]       fill_tenant,
  output logic [LINE_BITS-1:0]         fill_line,
  output logic [63:0]                  fill_data,
  output logic [BANKS-1:0]             fill_miss_credit,

  // TENANT TABLE READS
  output logic                         tenant_valid,
  output logic [TENANT_BITS-1:0]       tenant_index,
  input  logic                         tenant_rsp_valid,
  input  logic [13:0]                  tenant_rsp_base,      // region base, address bits 39:26
  input  logic [HOP_BITS-1:0]          tenant_rsp_default,

  // INVALIDATE COMMANDS
  input  logic                         inv_valid,
  input  logic [1:0]                   inv_scope,
  input  logic [TENANT_BITS-1:0]       inv_tenant,
  input  logic [LINE_BITS-1:0]         inv_arg,              // line address bits 31:10, or the pointer in 13:0
  output logic                         inv_ack,              // stale marks set, fill bus invalidate sent, CAM cleared
  output logic                         inv_stale_busy,       // a stale read is still outstanding

  // AXI4 READ MASTER
  output logic                         mem_arvalid,
  input  logic                         mem_arready,
  output logic [39:0]                  mem_araddr,
  output logic [4:0]                   mem_arid,
  output logic [7:0]                   mem_arlen,
  output logic [2:0]                   mem_arsize,
  output logic [1:0]                   mem_arburst,
  output logic [3:0]                   mem_arcache,
  output logic [2:0]                   mem_arprot,
  input  logic                         mem_rvalid,
  output logic                         mem_rready,
  input  logic [127:0]                 mem_rdata,
  input  logic [4:0]                   mem_rid,
  input  logic [1:0]                   mem_rresp,
  input  logic                         mem_rlast,

  // SCAN
  input  logic                         scan_en,
  input  logic [CHUNK_SCAN_CHAINS-1:0] scan_in,
  output logic [CHUNK_SCAN_CHAINS-1:0] scan_out
);

  logic                              rst_q;
  logic                              mem_rst_q;

  // CHUNK STAGE
  logic [LANES-1:0]                  top_valid;
  logic [LANES-1:0][38:0]            top_data;
  logic [LANES-1:0]                  top_take;
  logic [LANES-1:0][TENANT_BITS-1:0] lookup_tenant;
  logic [LANES-1:0][HOP_BITS-1:0]    lookup_pointer;
  logic [LANES-1:0]                  lookup_hit;
  logic [LANES-1:0][4:0]             lookup_slot;
  logic [LANES-1:0]                  reserve;
  logic [LANES-1:0]                  unreserve;
  logic [LANES-1:0]                  release_waiter;
  logic [LANES-1:0][5:0]             release_waiter_slot;
  logic [LANES-1:0]                  chunk_miss_valid;
  logic [LANES-1:0][45:0]            chunk_miss_data;
  logic [LANES-1:0]                  chunk_miss_pop;
  logic [LANES-1:0]                  result_valid;
  logic [LANES-1:0][ID_BITS-1:0]     result_id;
  logic [LANES-1:0][HOP_BITS-1:0]    result_hop;
  logic [LANES-1:0][1:0]             result_status;
  logic [LANES-1:0]                  result_epoch;

  // WALK REGISTER
  logic                              walk_valid;
  logic                              walk_replay;
  logic                              walk_lane;
  logic [ID_BITS-1:0]                walk_id;
  logic                              walk_epoch;
  logic [1:0]                        walk_status;
  logic [HOP_BITS-1:0]               walk_value;
  logic [TENANT_BITS-1:0]            walk_tenant;
  logic [7:0]                        walk_addr_low;
  logic                              walk_forced;
  logic [4:0]                        walk_chunk_slot;
  logic [5:0]                        walk_waiter;
  logic                              walk_take;
  logic                              walk_done;

  // MERGE FILE AND WAITER STORE
  logic [BANKS-1:0]                  bank_valid;
  logic [BANKS-1:0][49:0]            bank_data;
  logic [BANKS-1:0]                  bank_pop;
  logic [BANKS-1:0]                  bank_fill_credit;
  logic [6:0]                        spare;
  logic                              bank_reserve;
  logic [5:0]                        free_slot;
  logic                              take_free;
  logic                              store_write;
  logic [5:0]                        store_slot;
  logic [49:0]                       store_payload;
  logic                              link_valid;
  logic [5:0]                        link_slot;
  logic [5:0]                        link_next;
  logic                              read_request;
  logic [5:0]                        read_slot;
  logic                              read_grant;
  logic [49:0]                       read_payload;
  logic [5:0]                        read_next;
  logic                              retry_valid;
  logic [5:0]                        retry_first;
  logic                              retry_pop;
  logic [5:0]                        head_first;
  logic [5:0]                        head_last;
  logic [TENANT_BITS-1:0]            head_tenant;
  logic [LINE_BITS-1:0]              head_line;
  logic [TENANT_BITS-1:0]            check_tenant;
  logic [HOP_BITS-1:0]               check_pointer;
  logic                              check_clear;
  logic [1:0]                        check_scope;
  logic                              check_hit;
  logic                              inv_send;
  logic [1:0]                        inv_send_scope;
  logic [TENANT_BITS-1:0]            inv_send_tenant;
  logic [LINE_BITS-1:0]              inv_send_arg;

  // FILL ENGINE
  logic                              alloc_valid;
  logic [4:0]                        alloc_entry;
  logic                              alloc_chunk;
  logic [TENANT_BITS-1:0]            alloc_tenant;
  logic [LINE_BITS-1:0]              alloc_key;
  logic [2:0]                        address_count;
  logic                              issue_valid;
  logic [4:0]                        issue_entry;
  logic                              return_valid;
  logic [4:0]                        return_entry;
  logic                              free_valid;
  logic [4:0]                        free_entry;
  logic                              read_done;
  logic [MERGE_ENTRIES-1:0]          in_flight;
  logic [MERGE_ENTRIES-1:0]          waiting;
  logic [MERGE_ENTRIES-1:0]          stale;
  logic [MERGE_ENTRIES-1:0]          chunk;
  logic [MERGE_ENTRIES-1:0]          line_low;
  logic [MERGE_ENTRIES-1:0][1:0]     line_bank;
  logic [4:0]                        head_entry;
  logic                              head_valid;
  logic                              head_chunk;
  logic [4:0]                        head_slot;
  logic                              head_error;
  logic [63:0]                       head_data;
  logic                              head_pop;
  logic                              cam_allocate;
  logic [TENANT_BITS-1:0]            cam_tenant;
  logic [HOP_BITS-1:0]               cam_pointer;
  logic [4:0]                        cam_slot;
  logic                              install_valid;
  logic [4:0]                        install_slot;
  logic                              release_valid;
  logic [4:0]                        release_slot;
  logic                              beat_write;
  logic [1:0]                        beat_pair;
  logic                              write_valid;
  logic [1:0]                        write_pair;
  logic [7:0]                        write_row;
  logic [127:0]                      write_data;

  // READ MASTER
  logic                              ar_load;
  logic [39:0]                       ar_addr;
  logic [4:0]                        ar_id;
  logic                              ar_chunk;
  logic                              ar_ready;
  logic                              ready_ok;
  logic                              beat_valid;
  logic [127:0]                      beat_data;
  logic [4:0]                        beat_id;
  logic                              beat_error;
  logic                              beat_last;

  // RESETS
  // Both resets are taken once at the pin; the memory reset alone clears the read master's IDs. The read
  // master also takes the memory reset straight from the pin at its AR valid register.
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    mem_rst_q <= mem_rst_n;
  end

  // POINTER INPUTS
  chunk_input u_input0 (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .pin_valid    (chunk0_valid),
    .pin_id       (chunk0_id),
    .pin_tenant   (chunk0_tenant),
    .pin_pointer  (chunk0_pointer),
    .pin_addr_low (chunk0_addr_low),
    .pin_epoch    (chunk0_epoch),
    .pin_credit   (chunk0_credit),
    .head_valid   (top_valid[0]),
    .head_data    (top_data[0]),
    .head_take    (top_take[0])
  );

  chunk_input u_input1 (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .pin_valid    (chunk1_valid),
    .pin_id       (chunk1_id),
    .pin_tenant   (chunk1_tenant),
    .pin_pointer  (chunk1_pointer),
    .pin_addr_low (chunk1_addr_low),
    .pin_epoch    (chunk1_epoch),
    .pin_credit   (chunk1_credit),
    .head_valid   (top_valid[1]),
    .head_data    (top_data[1]),
    .head_take    (top_take[1])
  );

  // CHUNK STAGE
  chunk_stage u_stage (
    .clk             (clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .top_valid       (top_valid),
    .top_data        (top_data),
    .top_take        (top_take),
    .walk_valid      (walk_valid),
    .walk_replay     (walk_replay),
    .walk_lane       (walk_lane),
    .walk_id         (walk_id),
    .walk_epoch      (walk_epoch),
    .walk_status     (walk_status),
    .walk_value      (walk_value),
    .walk_tenant     (walk_tenant),
    .walk_addr_low   (walk_addr_low),
    .walk_forced     (walk_forced),
    .walk_chunk_slot (walk_chunk_slot),
    .walk_waiter     (walk_waiter),
    .walk_take       (walk_take),
    .lookup_tenant   (lookup_tenant),
    .lookup_pointer  (lookup_pointer),
    .lookup_hit      (lookup_hit),
    .lookup_slot     (lookup_slot),
    .spare           (spare),
    .reserve         (reserve),
    .unreserve       (unreserve),
    .free_valid      (release_waiter),
    .free_slot       (release_waiter_slot),
    .miss_valid      (chunk_miss_valid),
    .miss_data       (chunk_miss_data),
    .miss_pop        (chunk_miss_pop),
    .beat_valid      (beat_write),
    .beat_pair       (beat_pair),
    .write_valid     (write_valid),
    .write_pair      (write_pair),
    .write_row       (write_row),
    .write_data      (write_data),
    .result_valid    (result_valid),
    .result_id       (result_id),
    .result_hop      (result_hop),
    .result_status   (result_status),
    .result_epoch    (result_epoch),
    .result_credit   ({result1_credit, result0_credit})
  );

  assign result0_valid = result_valid[0];
  assign result0_id = result_id[0];
  assign result0_hop = result_hop[0];
  assign result0_status = result_status[0];
  assign result0_epoch = result_epoch[0];
  assign result1_valid = result_valid[1];
  assign result1_id = result_id[1];
  assign result1_hop = result_hop[1];
  assign result1_status = result_status[1];
  assign result1_epoch = result_epoch[1];

  chunk_cam u_cam (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .lookup_tenant    (lookup_tenant),
    .lookup_pointer   (lookup_pointer),
    .lookup_hit       (lookup_hit),
    .lookup_slot      (lookup_slot),
    .check_tenant     (check_tenant),
    .check_pointer    (check_pointer),
    .check_clear      (check_clear),
    .check_scope      (check_scope),
    .check_hit        (check_hit),
    .install_valid    (install_valid),
    .install_slot     (install_slot),
    .allocate         (cam_allocate),
    .allocate_tenant  (cam_tenant),
    .allocate_pointer (cam_pointer),
    .allocate_slot    (cam_slot),
    .release_valid    (release_valid),
    .release_slot     (release_slot)
  );

  // MISS INPUTS
  merge_input u_miss0 (
    .clk             (clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .pin_valid       (miss0_valid),
    .pin_lane        (miss0_lane),
    .pin_id          (miss0_id),
    .pin_tenant      (miss0_tenant),
    .pin_addr        (miss0_addr),
    .pin_epoch       (miss0_epoch),
    .pin_fill_credit (miss0_fill_credit),
    .pin_miss_credit (fill_miss_credit[0]),
    .head_valid      (bank_valid[0]),
    .head_data       (bank_data[0]),
    .head_pop        (bank_pop[0]),
    .fill_credit     (bank_fill_credit[0])
  );

  merge_input u_miss1 (
    .clk             (clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .pin_valid       (miss1_valid),
    .pin_lane        (miss1_lane),
    .pin_id          (miss1_id),
    .pin_tenant      (miss1_tenant),
    .pin_addr        (miss1_addr),
    .pin_epoch       (miss1_epoch),
    .pin_fill_credit (miss1_fill_credit),
    .pin_miss_credit (fill_miss_credit[1]),
    .head_valid      (bank_valid[1]),
    .head_data       (bank_data[1]),
    .head_pop        (bank_pop[1]),
    .fill_credit     (bank_fill_credit[1])
  );

  merge_input u_miss2 (
    .clk             (clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .pin_valid       (miss2_valid),
    .pin_lane        (miss2_lane),
    .pin_id          (miss2_id),
    .pin_tenant      (miss2_tenant),
    .pin_addr        (miss2_addr),
    .pin_epoch       (miss2_epoch),
    .pin_fill_credit (miss2_fill_credit),
    .pin_miss_credit (fill_miss_credit[2]),
    .head_valid      (bank_valid[2]),
    .head_data       (bank_data[2]),
    .head_pop        (bank_pop[2]),
    .fill_credit     (bank_fill_credit[2])
  );

  merge_input u_miss3 (
    .clk             (clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .pin_valid       (miss3_valid),
    .pin_lane        (miss3_lane),
    .pin_id          (miss3_id),
    .pin_tenant      (miss3_tenant),
    .pin_addr        (miss3_addr),
    .pin_epoch       (miss3_epoch),
    .pin_fill_credit (miss3_fill_credit),
    .pin_miss_credit (fill_miss_credit[3]),
    .head_valid      (bank_valid[3]),
    .head_data       (bank_data[3]),
    .head_pop        (bank_pop[3]),
    .fill_credit     (bank_fill_credit[3])
  );

  // MERGE FILE
  merge_file u_merge (
    .clk             (clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .bank_valid      (bank_valid),
    .bank_data       (bank_data),
    .bank_pop        (bank_pop),
    .chunk_valid     (chunk_miss_valid),
    .chunk_data      (chunk_miss_data),
    .chunk_pop       (chunk_miss_pop),
    .spare           (spare),
    .bank_reserve    (bank_reserve),
    .free_slot       (free_slot),
    .take_free       (take_free),
    .store_write     (store_write),
    .store_slot      (store_slot),
    .store_payload   (store_payload),
    .link_valid      (link_valid),
    .link_slot       (link_slot),
    .link_next       (link_next),
    .read_next       (read_next),
    .walk_request    (read_request),
    .retry_valid     (retry_valid),
    .retry_first     (retry_first),
    .retry_pop       (retry_pop),
    .head_entry      (head_entry),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_tenant     (head_tenant),
    .head_line       (head_line),
    .alloc_valid     (alloc_valid),
    .alloc_entry     (alloc_entry),
    .alloc_chunk     (alloc_chunk),
    .alloc_tenant    (alloc_tenant),
    .alloc_key       (alloc_key),
    .address_count   (address_count),
    .issue_valid     (issue_valid),
    .issue_entry     (issue_entry),
    .return_valid    (return_valid),
    .return_entry    (return_entry),
    .free_valid      (free_valid),
    .free_entry      (free_entry),
    .read_done       (read_done),
    .in_flight       (in_flight),
    .waiting         (waiting),
    .stale           (stale),
    .chunk           (chunk),
    .line_low        (line_low),
    .line_bank       (line_bank),
    .check_tenant    (check_tenant),
    .check_pointer   (check_pointer),
    .check_clear     (check_clear),
    .check_scope     (check_scope),
    .check_hit       (check_hit),
    .inv_valid       (inv_valid),
    .inv_scope       (inv_scope),
    .inv_tenant      (inv_tenant),
    .inv_arg         (inv_arg),
    .inv_stale_busy  (inv_stale_busy),
    .inv_send        (inv_send),
    .inv_send_scope  (inv_send_scope),
    .inv_send_tenant (inv_send_tenant),
    .inv_send_arg    (inv_send_arg)
  );

  // WAITER STORE
  waiter_store u_store (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .write_valid   (store_write),
    .write_slot    (store_slot),
    .write_payload (store_payload),
    .read_request  (read_request),
    .read_slot     (read_slot),
    .read_grant    (read_grant),
    .read_payload  (read_payload),
    .read_next     (read_next),
    .link_valid    (link_valid),
    .link_slot     (link_slot),
    .link_next     (link_next),
    .free_slot     (free_slot),
    .take_free     (take_free),
    .release_valid (release_waiter),
    .release_slot  (release_waiter_slot),
    .spare         (spare),
    .reserve       (reserve),
    .unreserve     (unreserve),
    .bank_reserve  (bank_reserve)
  );

  waiter_walk u_walk (
    .clk             (clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_chunk      (head_chunk),
    .head_slot       (head_slot),
    .head_error      (head_error),
    .head_data       (head_data),
    .head_pop        (head_pop),
    .head_first      (head_first),
    .head_last       (head_last),
    .walk_done       (walk_done),
    .retry_valid     (retry_valid),
    .retry_first     (retry_first),
    .retry_pop       (retry_pop),
    .read_request    (read_request),
    .read_slot       (read_slot),
    .read_grant      (read_grant),
    .read_payload    (read_payload),
    .read_next       (read_next),
    .walk_valid      (walk_valid),
    .walk_replay     (walk_replay),
    .walk_lane       (walk_lane),
    .walk_id         (walk_id),
    .walk_epoch      (walk_epoch),
    .walk_status     (walk_status),
    .walk_value      (walk_value),
    .walk_tenant     (walk_tenant),
    .walk_addr_low   (walk_addr_low),
    .walk_forced     (walk_forced),
    .walk_chunk_slot (walk_chunk_slot),
    .walk_waiter     (walk_waiter),
    .walk_take       (walk_take)
  );

  // FILL ENGINE
  fill_engine u_fill (
    .clk                (clk),
    .rst_n              (rst_q),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc_entry        (alloc_entry),
    .alloc_chunk        (alloc_chunk),
    .alloc_tenant       (alloc_tenant),
    .alloc_key          (alloc_key),
    .address_count      (address_count),
    .issue_valid        (issue_valid),
    .issue_entry        (issue_entry),
    .return_valid       (return_valid),
    .return_entry       (return_entry),
    .free_valid         (free_valid),
    .free_entry         (free_entry),
    .read_done          (read_done),
    .waiting            (waiting),
    .stale              (stale),
    .chunk              (chunk),
    .line_low           (line_low),
    .line_bank          (line_bank),
    .head_entry         (head_entry),
    .head_tenant        (head_tenant),
    .head_line          (head_line),
    .inv_send           (inv_send),
    .inv_scope          (inv_send_scope),
    .inv_tenant         (inv_send_tenant),
    .inv_arg            (inv_send_arg),
    .inv_ack            (inv_ack),
    .tenant_valid       (tenant_valid),
    .tenant_index       (tenant_index),
    .tenant_rsp_valid   (tenant_rsp_valid),
    .tenant_rsp_base    (tenant_rsp_base),
    .tenant_rsp_default (tenant_rsp_default),
    .ar_load            (ar_load),
    .ar_addr            (ar_addr),
    .ar_id              (ar_id),
    .ar_chunk           (ar_chunk),
    .ar_ready           (ar_ready),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_id            (beat_id),
    .beat_error         (beat_error),
    .beat_last          (beat_last),
    .rready             (mem_rready),
    .ready_ok           (ready_ok),
    .cam_allocate       (cam_allocate),
    .cam_tenant         (cam_tenant),
    .cam_pointer        (cam_pointer),
    .cam_slot           (cam_slot),
    .install_valid      (install_valid),
    .install_slot       (install_slot),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .beat_write         (beat_write),
    .beat_pair          (beat_pair),
    .write_valid        (write_valid),
    .write_pair         (write_pair),
    .write_row          (write_row),
    .write_data         (write_data),
    .head_valid         (head_valid),
    .head_chunk         (head_chunk),
    .head_slot          (head_slot),
    .head_error         (head_error),
    .head_data          (head_data),
    .head_pop           (head_pop),
    .walk_done          (walk_done),
    .bank_credit        (bank_fill_credit),
    .fill_valid         (fill_valid),
    .fill_inv           (fill_inv),
    .fill_scope         (fill_scope),
    .fill_tenant        (fill_tenant),
    .fill_line          (fill_line),
    .fill_data          (fill_data)
  );

  // READ MASTER
  fill_read_master u_read (
    .clk         (clk),
    .rst_n       (rst_q),
    .mem_rst_pin (mem_rst_n),
    .mem_rst_n   (mem_rst_q),
    .scan_en     (scan_en),
    .load        (ar_load),
    .load_addr   (ar_addr),
    .load_id     (ar_id),
    .load_chunk  (ar_chunk),
    .load_ready  (ar_ready),
    .ready_ok    (ready_ok),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_id     (beat_id),
    .beat_error  (beat_error),
    .beat_last   (beat_last),
    .in_flight   (in_flight),
    .mem_arvalid (mem_arvalid),
    .mem_arready (mem_arready),
    .mem_araddr  (mem_araddr),
    .mem_arid    (mem_arid),
    .mem_arlen   (mem_arlen),
    .mem_arsize  (mem_arsize),
    .mem_arburst (mem_arburst),
    .mem_arcache (mem_arcache),
    .mem_arprot  (mem_arprot),
    .mem_rvalid  (mem_rvalid),
    .mem_rready  (mem_rready),
    .mem_rdata   (mem_rdata),
    .mem_rid     (mem_rid),
    .mem_rresp   (mem_rresp),
    .mem_rlast   (mem_rlast)
  );

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
