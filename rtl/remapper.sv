// =============================================================================
// remapper.sv: shadow-paging atomic region remapper, top level
// =============================================================================

module remapper
  import remapper_pkg::*;
#(
  parameter int NUM_REGIONS = 32
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Host requests
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [2:0]   host_req_opcode,
  input  logic [39:0]  host_req_addr,
  input  logic [5:0]   host_req_region,
  input  logic [15:0]  host_req_tag,
  input  logic [511:0] host_req_wdata,

  // Media requests
  output logic         media_req_valid,
  input  logic         media_req_ready,
  output logic [2:0]   media_req_opcode,
  output logic [39:0]  media_req_addr,
  output logic [5:0]   media_req_region,
  output logic [15:0]  media_req_tag,
  output logic [511:0] media_req_wdata,

  // Media acknowledges
  input  logic         media_ack_valid,
  output logic         media_ack_ready,
  input  logic [15:0]  media_ack_tag,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Scan chains are stitched in layout, so scan_in is read only there
  assign scan_out = 8'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic main_rst_n;
  logic apb_rst_n;

  remapper_reset_sync u_main_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (main_rst_n)
  );

  remapper_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (prst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // The main domain's end of the APB handshake also stays in reset while
  // prst_n is asserted, seen through a synchronizer of its own. At power-up
  // the APB registers are unknown until prst_n has reached them, and the
  // main domain, whose reset can end first, would take their request for a
  // register access.
  logic apb_rst_n_main;

  remapper_reset_sync u_apb_reset_main (
    .clk       (clk),
    .rst_n_in  (prst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n_main)
  );

  // ---------------------------------------------------------------------------
  // Initialization
  // ---------------------------------------------------------------------------

  logic             initializing;
  logic             clearing;
  logic [7:0]       clear_set;
  logic [PAIRS-1:0] free_ready;

  always_ff @(posedge clk) begin
    if (!main_rst_n) begin
      initializing <= 1'b1;
      clearing     <= 1'b1;
      clear_set    <= '0;
    end else begin
      if (clearing) begin
        clear_set <= clear_set + 8'd1;
        if (clear_set == 8'(SETS - 1)) begin
          clearing <= 1'b0;
        end
      end
      if (!clearing && (&free_ready)) begin
        initializing <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Signals between units
  // ---------------------------------------------------------------------------

  // Region view
  logic [MAX_REGIONS-1:0]              open_vector;
  logic [MAX_REGIONS-1:0]              drain_vector;
  logic [MAX_REGIONS-1:0]              pointer_vector;
  logic [MAX_REGIONS-1:0]              committed_vector;
  logic [MAX_REGIONS-1:0]              freeing_vector;
  logic                                walker_active;
  logic                                commit_now_valid;
  logic [5:0]                          commit_now_region;
  logic [39:0]                         pool_base;
  logic [27:0]                         pool_high_next;
  logic [63:0]                         inject_code;

  // Pipeline
  request_t                            h_request;
  request_t                            c_request;
  request_t                            a_request;
  entry_t [WAYS-1:0]                   c_entry;
  logic [WAYS-1:0]                     c_hit;
  logic [WAYS-1:0]                     c_error;
  logic [WAYS-1:0][63:0]               c_code;
  logic [WAYS-1:0][6:0]                c_syndrome;
  logic [PARK_SLOTS-1:0]               c_park_set;
  logic [PARK_SLOTS-1:0]               c_park_line;
  logic [PARK_SLOTS-1:0]               h_park_set;
  logic [PARK_SLOTS-1:0]               h_park_line;
  logic [BANKS-1:0]                    a_update_banks;
  logic                                c_busy;
  logic                                a_inserts;

  // Table banks
  update_t [UPDATE_SOURCES-1:0]        updates;
  logic [BANKS-1:0]                    access_valid;
  logic [BANKS-1:0][7:0]               access_set;
  forward_t [BANKS-1:0]                access_forward;
  logic [BANKS-1:0][WAYS-1:0][63:0]    read_codes;
  logic [BANKS-1:0][2:0]               bank_occupancy;
  logic [BANKS-1:0]                    bank_writing;
  logic [BANKS-1:0][63:0]              bank_inject;
  logic [BANKS-1:0]                    side_room;
  logic [BANKS-1:0]                    unreserved_update;
  logic [BANKS-1:0]                    side_hold;

  // Free lists
  logic [PAIRS-1:0]                    pop_valid;
  logic [PAIRS-1:0][11:0]              pop_ptr;
  logic [PAIRS-1:0]                    pop;
  logic [PAIRS-1:0]                    push;
  logic [PAIRS-1:0][11:0]              push_ptr;

  // Egress
  logic [4:0]                          slot_next;
  logic [4:0]                          slot_free_count;
  logic                                slot_take;
  logic                                wdata_valid;
  logic [4:0]                          wdata_slot;
  logic [511:0]                        wdata;
  logic                                ins_valid;
  logic [2:0]                          ins_opcode;
  logic [39:0]                         ins_addr;
  logic [5:0]                          ins_region;
  logic [15:0]                         ins_tag;
  logic [4:0]                          ins_slot;
  logic [DATA_SLOTS-1:0]               ins_slot_onehot;
  logic                                drop_valid;
  logic [4:0]                          drop_slot;
  logic                                int_room;

  // Parking queue
  logic                                park_valid;
  logic                                park_new_valid;
  logic [3:0]                          park_allocate_slot;
  logic                                leave_valid;
  logic [3:0]                          leave_slot;
  logic                                replay_valid;
  request_t                            replay_request;
  logic                                replay_take;
  logic                                replay_gap_request;
  logic [4:0]                          park_busy_count;
  logic [2:0]                          wake_valid;
  logic [2:0][2:0]                     wake_bank;
  logic [2:0][7:0]                     wake_set;
  logic [1:0]                          release_valid;
  logic [1:0][5:0]                     release_region;

  // Region events
  logic                                stamp_valid;
  logic [5:0]                          stamp_region;
  logic                                arriving_valid;
  logic                                settle_valid;
  logic [5:0]                          settle_region;
  logic                                count_valid;
  logic [5:0]                          count_region;
  logic                                fail_valid;
  logic [5:0]                          fail_region;
  logic [2:0]                          fail_cause;
  logic                                ack_free_valid;
  logic [5:0]                          ack_free_region;
  logic                                walker_free_valid;
  logic [5:0]                          walker_free_region;
  logic [MAX_REGIONS-1:0]              swept_vector;
  logic                                ack_pointer_valid;
  logic                                count_discard;
  logic                                count_drop;
  logic [1:0]                          count_corrected;
  logic [1:0]                          request_uncorrectable;
  logic                                walker_uncorrectable;
  logic                                count_stray;

  // Internal inserts
  logic                                pointer_request;
  logic [39:0]                         pointer_addr;
  logic [5:0]                          pointer_region;
  logic [15:0]                         pointer_tag;
  logic [63:0]                         pointer_data;
  logic                                pointer_grant;
  logic                                pointer_gap_request;
  logic                                copy_valid;
  logic                                copy_pending;
  logic [39:0]                         copy_addr;
  logic [5:0]                          copy_region;
  logic [15:0]                         copy_tag;
  logic [63:0]                         copy_data;
  logic                                insert_open;

  // Walker
  logic                                walker_read_request;
  logic [2:0]                          walker_bank;
  logic [7:0]                          walker_set;
  logic                                walker_read_granted;
  logic                                walker_gap_request;
  logic                                gap_issued;

  // Registers and status
  logic                                creg_valid;
  logic                                creg_write;
  logic [11:0]                         creg_addr;
  logic [31:0]                         creg_wdata;
  logic                                creg_done;
  logic [31:0]                         creg_rdata;
  logic                                creg_err;
  logic                                bridge_req;
  logic                                bridge_write;
  logic [11:0]                         bridge_addr;
  logic [31:0]                         bridge_wdata;
  logic                                bridge_ack;
  logic [31:0]                         bridge_rdata;
  logic                                bridge_err;
  logic                                all_idle;
  logic                                past_commit;

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  remapper_ingress u_ingress (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .scan_en              (scan_en),
    .initializing         (initializing),
    .host_req_valid       (host_req_valid),
    .host_req_ready       (host_req_ready),
    .host_req_opcode      (host_req_opcode),
    .host_req_addr        (host_req_addr),
    .host_req_region      (host_req_region),
    .host_req_tag         (host_req_tag),
    .host_req_wdata       (host_req_wdata),
    .open_vector          (open_vector),
    .stamp_valid          (stamp_valid),
    .stamp_region         (stamp_region),
    .arriving_valid       (arriving_valid),
    .slot_next            (slot_next),
    .slot_free_count      (slot_free_count),
    .slot_take            (slot_take),
    .wdata_valid          (wdata_valid),
    .wdata_slot           (wdata_slot),
    .wdata                (wdata),
    .replay_valid         (replay_valid),
    .replay_request       (replay_request),
    .replay_take          (replay_take),
    .bank_occupancy       (bank_occupancy),
    .unreserved_update    (unreserved_update),
    .a_request            (a_request),
    .park_busy_count      (park_busy_count),
    .side_room            (side_room),
    .side_hold            (side_hold),
    .gap_request_internal (walker_gap_request | pointer_gap_request),
    .gap_request_replay   (replay_gap_request),
    .gap_issued           (gap_issued),
    .h_request            (h_request)
  );

  // ---------------------------------------------------------------------------
  // Table banks
  // ---------------------------------------------------------------------------

  // A lookup in H takes its bank, the walker takes a bank that no lookup uses
  logic [BANKS-1:0] h_uses;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      h_uses[b]       = h_request.valid & ~h_request.drop & (h_request.bank == 3'(b));
      access_valid[b] = ~initializing
                      & (h_uses[b] | (walker_read_request & (walker_bank == 3'(b))));
      access_set[b]   = h_uses[b] ? h_request.set : walker_set;
    end
  end

  assign walker_read_granted = walker_read_request & ~h_uses[walker_bank] & ~initializing;

  // Error injection goes to the lowest bank that writes this cycle
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_inject[b] = inject_code & {64{bank_writing[b] & ~(|(bank_writing & ((BANKS'(1) << b) - 1'b1)))}};
    end
  end

  logic [BANKS-1:0][2:0] bank_index;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_index[b] = 3'(b);
    end
  end

  remapper_bank u_bank [BANKS-1:0] (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .scan_en        (scan_en),
    .bank_index     (bank_index),
    .init_write     (clearing),
    .init_set       (clear_set),
    .access_valid   (access_valid),
    .access_set     (access_set),
    .access_forward (access_forward),
    .read_code      (read_codes),
    .updates        (updates),
    .occupancy      (bank_occupancy),
    .writing        (bank_writing),
    .inject_code    (bank_inject)
  );

  // Updates that no acceptance credit covered
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      unreserved_update[b] = (updates[SOURCE_ACK].valid & (updates[SOURCE_ACK].bank == 3'(b)))
                           | (updates[SOURCE_WALKER].valid & (updates[SOURCE_WALKER].bank == 3'(b)))
                           | (updates[SOURCE_REQUEST].valid & (updates[SOURCE_REQUEST].bank == 3'(b))
                              & (a_request.kind != HOST_REGION_WRITE[1:0]));
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup and decision
  // ---------------------------------------------------------------------------

  remapper_park_queue u_park_queue (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .scan_en            (scan_en),
    .query              (h_request),
    .query_set_match    (h_park_set),
    .query_line_match   (h_park_line),
    .park_valid         (park_valid),
    .park_request       (a_request),
    .leave_valid        (leave_valid),
    .leave_slot         (leave_slot),
    .allocate_slot      (park_allocate_slot),
    .wake_valid         (wake_valid),
    .wake_bank          (wake_bank),
    .wake_set           (wake_set),
    .release_valid      (release_valid),
    .release_region     (release_region),
    .writable_vector    (open_vector | drain_vector),
    .replay_valid       (replay_valid),
    .replay_request     (replay_request),
    .replay_take        (replay_take),
    .replay_gap_request (replay_gap_request),
    .gap_issued         (gap_issued),
    .busy_count         (park_busy_count)
  );

  remapper_lookup u_lookup (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .h_request        (h_request),
    .bank_forward     (access_forward),
    .h_park_set       (h_park_set),
    .h_park_line      (h_park_line),
    .updates          (updates),
    .park_new_valid   (park_new_valid),
    .park_new_slot    (park_allocate_slot),
    .park_new_request (a_request),
    .leave_valid      (leave_valid),
    .leave_slot       (leave_slot),
    .read_codes       (read_codes),
    .c_request        (c_request),
    .c_entry          (c_entry),
    .c_hit            (c_hit),
    .c_error          (c_error),
    .c_code           (c_code),
    .c_syndrome       (c_syndrome),
    .c_park_set       (c_park_set),
    .c_park_line      (c_park_line)
  );

  remapper_decide u_decide (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .c_request           (c_request),
    .c_entry             (c_entry),
    .c_hit               (c_hit),
    .c_error             (c_error),
    .c_code              (c_code),
    .c_syndrome          (c_syndrome),
    .c_park_set          (c_park_set),
    .c_park_line         (c_park_line),
    .open_vector         (open_vector),
    .drain_vector        (drain_vector),
    .pointer_vector      (pointer_vector),
    .committed_vector    (committed_vector),
    .freeing_vector      (freeing_vector),
    .commit_now_valid    (commit_now_valid),
    .commit_now_region   (commit_now_region),
    .updates             (updates),
    .request_update      (updates[SOURCE_REQUEST]),
    .pool_base           (pool_base),
    .pool_high_next      (pool_high_next),
    .pop_valid           (pop_valid),
    .pop_ptr             (pop_ptr),
    .pop                 (pop),
    .writeback_room      (side_room),
    .a_request           (a_request),
    .a_update_banks      (a_update_banks),
    .a_inserts           (a_inserts),
    .ins_valid           (ins_valid),
    .ins_opcode          (ins_opcode),
    .ins_addr            (ins_addr),
    .ins_region          (ins_region),
    .ins_tag             (ins_tag),
    .ins_slot            (ins_slot),
    .ins_slot_onehot     (ins_slot_onehot),
    .drop_valid          (drop_valid),
    .drop_slot           (drop_slot),
    .park_valid          (park_valid),
    .park_new_valid      (park_new_valid),
    .leave_valid         (leave_valid),
    .leave_slot          (leave_slot),
    .settle_valid        (settle_valid),
    .settle_region       (settle_region),
    .count_valid         (count_valid),
    .count_region        (count_region),
    .fail_valid          (fail_valid),
    .fail_region         (fail_region),
    .fail_cause          (fail_cause),
    .count_discard       (count_discard),
    .count_drop          (count_drop),
    .count_corrected     (count_corrected),
    .count_uncorrectable (request_uncorrectable)
  );

  // A lookup that writes back a retired way wakes the parked writes of its set
  assign wake_valid[2] = (request_uncorrectable != 2'd0);
  assign wake_bank[2]  = a_request.bank;
  assign wake_set[2]   = a_request.set;

  // ---------------------------------------------------------------------------
  // Free lists
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < PAIRS; p++) begin : u_free
    remapper_free_list #(
      .PAIR (p)
    ) u_list (
      .clk       (clk),
      .rst_n     (main_rst_n),
      .init      (initializing),
      .init_done (free_ready[p]),
      .pop_valid (pop_valid[p]),
      .pop_ptr   (pop_ptr[p]),
      .pop       (pop[p]),
      .push      (push[p]),
      .push_ptr  (push_ptr[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Walker and copy tracker
  // ---------------------------------------------------------------------------

  // Internal inserts take a cycle in which stage A inserts nothing. A copy is
  // chosen a cycle ahead and goes first, and the pointer write also yields
  // to one that is dropped in its cycle, which keeps the walker's room check
  // off the pointer path.
  assign c_busy        = c_request.valid & ~c_request.drop;
  assign insert_open   = ~a_inserts & int_room & ~initializing;
  assign pointer_grant = pointer_request & insert_open & ~copy_pending;

  remapper_walker u_walker (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .scan_en             (scan_en),
    .initializing        (initializing),
    .pointer_vector      (pointer_vector),
    .committed_vector    (committed_vector),
    .freeing_vector      (freeing_vector),
    .walker_active       (walker_active),
    .pool_base           (pool_base),
    .pool_high_next      (pool_high_next),
    .read_request        (walker_read_request),
    .read_bank           (walker_bank),
    .read_set            (walker_set),
    .read_granted        (walker_read_granted),
    .bank_forward        (access_forward),
    .read_codes          (read_codes),
    .updates             (updates),
    .walker_update       (updates[SOURCE_WALKER]),
    .ack_update          (updates[SOURCE_ACK]),
    .a_update_banks      (a_update_banks),
    .c_busy              (c_busy),
    .c_bank              (c_request.bank),
    .side_room           (side_room),
    .int_room            (int_room),
    .pointer_grant       (pointer_grant),
    .copy_valid          (copy_valid),
    .copy_pending        (copy_pending),
    .copy_addr           (copy_addr),
    .copy_region         (copy_region),
    .copy_tag            (copy_tag),
    .copy_data           (copy_data),
    .push                (push),
    .push_ptr            (push_ptr),
    .ack_free_valid      (ack_free_valid),
    .ack_free_region     (ack_free_region),
    .walker_free_valid   (walker_free_valid),
    .walker_free_region  (walker_free_region),
    .swept_vector        (swept_vector),
    .count_uncorrectable (walker_uncorrectable),
    .count_stray         (count_stray),
    .wake_valid          (wake_valid[1:0]),
    .wake_bank           (wake_bank[1:0]),
    .wake_set            (wake_set[1:0]),
    .media_ack_valid     (media_ack_valid),
    .media_ack_ready     (media_ack_ready),
    .media_ack_tag       (media_ack_tag),
    .ack_pointer_valid   (ack_pointer_valid),
    .pointer_enter_valid  (pointer_request & pointer_grant),
    .pointer_enter_region (pointer_region),
    .commit_now_valid    (commit_now_valid),
    .commit_now_region   (commit_now_region),
    .gap_request         (walker_gap_request),
    .gap_issued          (gap_issued),
    .side_hold           (side_hold)
  );

  // ---------------------------------------------------------------------------
  // Region table and registers
  // ---------------------------------------------------------------------------

  logic release_fail_valid;
  logic [5:0] release_fail_region;
  logic release_abort_valid;
  logic [5:0] release_abort_region;

  assign release_valid  = {release_abort_valid, release_fail_valid};
  assign release_region = {release_abort_region, release_fail_region};

  remapper_region_table #(
    .NUM_REGIONS (NUM_REGIONS)
  ) u_region_table (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .initializing         (initializing),
    .open_vector          (open_vector),
    .drain_vector         (drain_vector),
    .pointer_vector       (pointer_vector),
    .committed_vector     (committed_vector),
    .freeing_vector       (freeing_vector),
    .walker_active        (walker_active),
    .stamp_valid          (stamp_valid),
    .stamp_region         (stamp_region),
    .arriving_valid       (arriving_valid),
    .settle_valid         (settle_valid),
    .settle_region        (settle_region),
    .count_valid          (count_valid),
    .count_region         (count_region),
    .fail_valid           (fail_valid),
    .fail_region          (fail_region),
    .fail_cause           (fail_cause),
    .ack_free_valid       (ack_free_valid),
    .ack_free_region      (ack_free_region),
    .walker_free_valid    (walker_free_valid),
    .walker_free_region   (walker_free_region),
    .swept_vector         (swept_vector),
    .release_fail_valid   (release_fail_valid),
    .release_fail_region  (release_fail_region),
    .release_abort_valid  (release_abort_valid),
    .release_abort_region (release_abort_region),
    .ack_pointer_valid    (ack_pointer_valid),
    .commit_now_valid     (commit_now_valid),
    .commit_now_region    (commit_now_region),
    .count_discard        (count_discard),
    .count_drop           (count_drop),
    .count_corrected      (count_corrected),
    .count_uncorrectable  (request_uncorrectable + 2'(walker_uncorrectable)),
    .count_stray          (count_stray),
    .pointer_request      (pointer_request),
    .pointer_addr         (pointer_addr),
    .pointer_region       (pointer_region),
    .pointer_tag          (pointer_tag),
    .pointer_data         (pointer_data),
    .pointer_grant        (pointer_grant),
    .pointer_gap_request  (pointer_gap_request),
    .gap_issued           (gap_issued),
    .pool_base            (pool_base),
    .pool_high_next       (pool_high_next),
    .inject_code          (inject_code),
    .inject_used          ((|bank_writing) & (inject_code != 64'd0)),
    .creg_valid           (creg_valid),
    .creg_write           (creg_write),
    .creg_addr            (creg_addr),
    .creg_wdata           (creg_wdata),
    .creg_done            (creg_done),
    .creg_rdata           (creg_rdata),
    .creg_err             (creg_err),
    .all_idle             (all_idle),
    .past_commit          (past_commit)
  );

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------

  remapper_egress #(
    .DATA_SLOTS     (DATA_SLOTS),
    .INTERNAL_SLOTS (INTERNAL_SLOTS)
  ) u_egress (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_en          (scan_en),
    .slot_next        (slot_next),
    .slot_free_count  (slot_free_count),
    .slot_take        (slot_take),
    .wdata_valid      (wdata_valid),
    .wdata_slot       (wdata_slot),
    .wdata            (wdata),
    .ins_valid        (ins_valid),
    .ins_opcode       (ins_opcode),
    .ins_addr         (ins_addr),
    .ins_region       (ins_region),
    .ins_tag          (ins_tag),
    .ins_slot         (ins_slot),
    .ins_slot_onehot  (ins_slot_onehot),
    .drop_valid       (drop_valid),
    .drop_slot        (drop_slot),
    .int_valid        (pointer_grant | copy_valid),
    .int_opcode       (pointer_grant ? MEDIA_PTR_WRITE : MEDIA_COPY),
    .int_addr         (pointer_grant ? pointer_addr : copy_addr),
    .int_region       (pointer_grant ? pointer_region : copy_region),
    .int_tag          (pointer_grant ? pointer_tag : copy_tag),
    .int_data         (pointer_grant ? pointer_data : copy_data),
    .int_room         (int_room),
    .media_req_valid  (media_req_valid),
    .media_req_ready  (media_req_ready),
    .media_req_opcode (media_req_opcode),
    .media_req_addr   (media_req_addr),
    .media_req_region (media_req_region),
    .media_req_tag    (media_req_tag),
    .media_req_wdata  (media_req_wdata)
  );

  // ---------------------------------------------------------------------------
  // APB
  // ---------------------------------------------------------------------------

  remapper_apb_bridge u_apb_bridge (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .apb_rst_n    (apb_rst_n_main),
    .bridge_req   (bridge_req),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata),
    .bridge_err   (bridge_err),
    .creg_valid   (creg_valid),
    .creg_write   (creg_write),
    .creg_addr    (creg_addr),
    .creg_wdata   (creg_wdata),
    .creg_done    (creg_done),
    .creg_rdata   (creg_rdata),
    .creg_err     (creg_err)
  );

  remapper_apb #(
    .NUM_REGIONS (NUM_REGIONS)
  ) u_apb (
    .pclk         (pclk),
    .prst_n       (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .bridge_req   (bridge_req),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata),
    .bridge_err   (bridge_err),
    .main_busy    (initializing),
    .all_idle     (all_idle),
    .past_commit  (past_commit)
  );

  // The answer crosses to pclk unsynchronized, so it must hold from the
  // acknowledge until the APB domain drops the request, also across a reset
  // of rst_n alone. The flag has no reset and no load, so synthesis removes
  // it, and it is undefined until prst_n has cleared bridge_req.
  logic answer_owed;

  always_ff @(posedge clk) begin
    answer_owed <= bridge_req & (answer_owed | bridge_ack);
  end

  assert property (@(posedge clk) disable iff (!prst_n) answer_owed |-> $stable({bridge_rdata, bridge_err}));

endmodule
