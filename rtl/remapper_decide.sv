// =============================================================================
// remapper_decide.sv: route decision in C and its execution in A
// =============================================================================

module remapper_decide
  import remapper_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Stage C registers
  input  request_t                          c_request,
  input  entry_t [WAYS-1:0]                 c_entry,
  input  logic [WAYS-1:0]                   c_hit,
  input  logic [WAYS-1:0]                   c_error,
  input  logic [WAYS-1:0][63:0]             c_code,
  input  logic [WAYS-1:0][6:0]              c_syndrome,
  input  logic [PARK_SLOTS-1:0]             c_park_set,
  input  logic [PARK_SLOTS-1:0]             c_park_line,

  // Region view
  input  logic [MAX_REGIONS-1:0]            open_vector,
  input  logic [MAX_REGIONS-1:0]            drain_vector,
  input  logic [MAX_REGIONS-1:0]            pointer_vector,
  input  logic [MAX_REGIONS-1:0]            committed_vector,
  input  logic [MAX_REGIONS-1:0]            freeing_vector,
  input  logic                              commit_now_valid,
  input  logic [5:0]                        commit_now_region,

  // Updates of this cycle, the request's own among them
  input  update_t [UPDATE_SOURCES-1:0]      updates,
  output update_t                           request_update,

  // Resources used at A
  input  logic [39:0]                       pool_base,
  input  logic [27:0]                       pool_high_next,
  input  logic [PAIRS-1:0]                  pop_valid,
  input  logic [PAIRS-1:0][11:0]            pop_ptr,
  output logic [PAIRS-1:0]                  pop,
  input  logic [BANKS-1:0]                  writeback_room,

  // Stage A state for the arbiters
  output request_t                          a_request,
  output logic [BANKS-1:0]                  a_update_banks,
  output logic                              a_inserts,

  // Egress
  output logic                              ins_valid,
  output logic [2:0]                        ins_opcode,
  output logic [39:0]                       ins_addr,
  output logic [5:0]                        ins_region,
  output logic [15:0]                       ins_tag,
  output logic [4:0]                        ins_slot,
  output logic [DATA_SLOTS-1:0]             ins_slot_onehot,
  output logic                              drop_valid,
  output logic [4:0]                        drop_slot,

  // Parking queue
  output logic                              park_valid,
  output logic                              park_new_valid,
  output logic                              leave_valid,
  output logic [3:0]                        leave_slot,

  // Region events
  output logic                              settle_valid,
  output logic [5:0]                        settle_region,
  output logic                              count_valid,
  output logic [5:0]                        count_region,
  output logic                              fail_valid,
  output logic [5:0]                        fail_region,
  output logic [2:0]                        fail_cause,
  output logic                              count_discard,
  output logic                              count_drop,
  output logic [1:0]                        count_corrected,
  output logic [1:0]                        count_uncorrectable
);

  // ---------------------------------------------------------------------------
  // Stage A registers
  // ---------------------------------------------------------------------------

  logic [11:0]           a_pointer;
  logic                  a_allocate;
  logic                  a_allocate_way;
  logic [WAYS-1:0]       a_mask;
  entry_t [WAYS-1:0]     a_entry;
  logic                  a_parks;
  logic                  a_leaves;
  logic                  a_insert;
  logic                  a_drop;
  logic                  a_shadow;
  logic                  a_discard;
  logic                  a_settle;
  logic                  a_fail_valid;
  logic                  a_write_forced;
  logic                  a_writeback;
  logic [PAIRS-1:0]      a_pair_onehot;
  logic [BANKS-1:0]      a_bank_onehot;
  logic [PAIRS-1:0]      a_pop;
  logic [1:0]            a_corrected;
  logic [1:0]            a_uncorrectable;
  logic [2:0]            a_fail_cause;

  // ---------------------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------------------

  entry_t [WAYS-1:0]     fixed_entry;
  logic [WAYS-1:0]       single_now;
  logic [WAYS-1:0]       double_now;

  for (genvar w = 0; w < WAYS; w++) begin : g_correct
    /* verilator lint_off UNUSEDSIGNAL */
    logic [56:0] data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        single_error;
    logic        double_error;

    remapper_secded_correct u_correct (
      .code         (c_code[w]),
      .syndrome     (c_syndrome[w]),
      .data         (data),
      .single_error (single_error),
      .double_error (double_error)
    );

    assign single_now[w]  = c_error[w] & single_error;
    assign double_now[w]  = c_error[w] & double_error;
    assign fixed_entry[w] = single_now[w] ? entry_t'(data[48:0]) : c_entry[w];
  end

  // ---------------------------------------------------------------------------
  // Region classes
  // ---------------------------------------------------------------------------

  logic [MAX_REGIONS-1:0] writable_vector;
  logic                   failing;
  logic [5:0]             own;
  logic                   own_writable;
  logic                   own_open;

  // A failure leaving A in this cycle counts as FAILED already
  assign writable_vector = open_vector | drain_vector;
  assign failing         = a_fail_valid & writable_vector[a_request.region];
  assign own             = c_request.region;
  assign own_writable    = writable_vector[own] & ~(failing & (a_request.region == own));
  assign own_open        = open_vector[own] & ~(failing & (a_request.region == own));

  // What the decision needs to know of one way
  typedef struct packed {
    logic occupied;
    logic live;
    logic invalid;
    logic own_region;
    logic committed;
    logic waitable;
    logic tag_equal;
  } way_class_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic way_class_t classify(
    input entry_t                  entry,
    input logic [28:0]             tag,
    input logic [5:0]              own_region,
    input logic                    writer_open,
    input logic [MAX_REGIONS-1:0]  drains,
    input logic [MAX_REGIONS-1:0]  pointers,
    input logic [MAX_REGIONS-1:0]  committeds,
    input logic [MAX_REGIONS-1:0]  freeings,
    input logic                    commit_valid,
    input logic [5:0]              commit_region,
    input logic                    fail_valid_in,
    input logic [5:0]              fail_region_in
  );
    way_class_t result;
    logic       copying;
    logic       region_failing;
    copying               = (entry.state == ENTRY_COPYING);
    region_failing        = fail_valid_in & (fail_region_in == entry.region);
    result.live           = (entry.state == ENTRY_LIVE);
    result.occupied       = result.live | copying;
    result.invalid        = (entry.state == ENTRY_INVALID);
    result.own_region     = (entry.region == own_region);
    result.committed      = committeds[entry.region] | (commit_valid & (commit_region == entry.region));
    result.waitable       = copying
                          | pointers[entry.region]
                          | committeds[entry.region]
                          | freeings[entry.region]
                          | region_failing
                          | (writer_open & drains[entry.region] & ~region_failing);
    result.tag_equal      = (entry.tag == tag);
    return result;
  endfunction

  // Updates of the walker and of copy acknowledges hold only COPYING,
  // INVALID or RETIRED words, which need no region lookup.
  function automatic way_class_t classify_side(input entry_t entry, input logic [28:0] tag);
    way_class_t result;
    result            = '0;
    result.occupied   = (entry.state == ENTRY_COPYING);
    result.invalid    = (entry.state == ENTRY_INVALID);
    result.waitable   = (entry.state == ENTRY_COPYING);
    result.tag_equal  = (entry.tag == tag);
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Updates of this cycle
  // ---------------------------------------------------------------------------

  // Each way is classified from every source at once, and the newest source
  // is chosen last, so that the region lookups do not wait for the merge.
  logic [WAYS-1:0]       from_request;
  logic [WAYS-1:0]       from_side;
  entry_t [WAYS-1:0]     side_entry;
  entry_t [WAYS-1:0]     entry_now;
  logic [WAYS-1:0]       merged;
  logic [WAYS-1:0]       single_left;
  logic [WAYS-1:0]       double_left;
  way_class_t [WAYS-1:0] way_class;
  logic [WAYS-1:0]       hit_now;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      from_request[w] = updates[SOURCE_REQUEST].valid
                      & (updates[SOURCE_REQUEST].bank == c_request.bank)
                      & (updates[SOURCE_REQUEST].set == c_request.set)
                      & updates[SOURCE_REQUEST].mask[w];
      from_side[w]    = 1'b0;
      side_entry[w]   = updates[SOURCE_WALKER].entry[w];
      for (int s = SOURCE_ACK; s <= SOURCE_WALKER; s++) begin
        if (updates[s].valid && updates[s].bank == c_request.bank && updates[s].set == c_request.set
            && updates[s].mask[w]) begin
          from_side[w]  = 1'b1;
          side_entry[w] = updates[s].entry[w];
        end
      end
    end
  end

  assign merged      = from_request | from_side;
  assign single_left = single_now & ~merged;
  assign double_left = double_now & ~merged;

  for (genvar w = 0; w < WAYS; w++) begin : g_class
    way_class_t stored_class;
    way_class_t fixed_class;
    way_class_t request_class;
    way_class_t side_class;

    assign stored_class  = classify(c_entry[w], c_request.addr[39:11], own, own_open, drain_vector,
                                    pointer_vector, committed_vector, freeing_vector, commit_now_valid,
                                    commit_now_region, failing, a_request.region);
    assign fixed_class   = classify(fixed_entry[w], c_request.addr[39:11], own, own_open, drain_vector,
                                    pointer_vector, committed_vector, freeing_vector, commit_now_valid,
                                    commit_now_region, failing, a_request.region);
    assign request_class = classify(updates[SOURCE_REQUEST].entry[w], c_request.addr[39:11], own, own_open,
                                    drain_vector, pointer_vector, committed_vector, freeing_vector,
                                    commit_now_valid, commit_now_region, failing, a_request.region);
    assign side_class    = classify_side(side_entry[w], c_request.addr[39:11]);

    // The stored way keeps the compare registered in K
    always_comb begin
      if (from_request[w]) begin
        way_class[w] = request_class;
        entry_now[w] = updates[SOURCE_REQUEST].entry[w];
      end else if (from_side[w]) begin
        way_class[w] = side_class;
        entry_now[w] = side_entry[w];
      end else if (single_now[w]) begin
        way_class[w] = fixed_class;
        entry_now[w] = fixed_entry[w];
      end else if (double_now[w]) begin
        way_class[w] = '0;
        entry_now[w] = c_entry[w];
      end else begin
        way_class[w]           = stored_class;
        way_class[w].tag_equal = c_hit[w];
        entry_now[w]           = c_entry[w];
      end
    end

    assign hit_now[w] = way_class[w].occupied & way_class[w].tag_equal;
  end

  // ---------------------------------------------------------------------------
  // Parked writes met
  // ---------------------------------------------------------------------------

  logic [PARK_SLOTS-1:0] leave_mask;
  logic                  a_same_set;
  logic                  a_same_line;
  logic                  parked_earlier;
  logic                  line_parked;

  assign leave_mask  = a_leaves ? (PARK_SLOTS'(1) << a_request.park_slot) : '0;
  assign a_same_set  = (a_request.bank == c_request.bank)
                     & (a_request.set == c_request.set)
                     & (a_request.region == c_request.region);
  assign a_same_line = a_same_set & (a_request.addr[39:11] == c_request.addr[39:11]);

  // A replay is older than any new write ahead of it, so it ignores their parks
  assign parked_earlier = (|(c_park_set & ~leave_mask)) | (~c_request.replay & a_parks & a_same_set);
  assign line_parked    = (|(c_park_line & ~leave_mask)) | (~c_request.replay & a_parks & a_same_line);

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  logic                  hit_any;
  logic                  hit_way;
  /* verilator lint_off UNUSEDSIGNAL */
  way_class_t            hit_class;
  entry_t                hit_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  stamped_open;
  logic [WAYS-1:0]       way_invalid;
  logic [WAYS-1:0]       way_waiting;

  assign hit_any      = |hit_now;
  assign hit_way      = ~hit_now[0];
  assign hit_class    = way_class[hit_way];
  assign hit_entry    = entry_now[hit_way];
  assign stamped_open = c_request.stamp & own_writable;

  for (genvar w = 0; w < WAYS; w++) begin : g_free
    assign way_invalid[w] = way_class[w].invalid;
    assign way_waiting[w] = way_class[w].occupied & way_class[w].waitable;
  end

  logic [2:0]            route;
  logic                  allocate;
  logic                  allocate_way;
  logic                  fail;
  logic [2:0]            cause;

  always_comb begin
    route        = ROUTE_HOME;
    allocate     = 1'b0;
    allocate_way = ~way_invalid[0];
    fail         = 1'b0;
    cause        = '0;
    if (c_request.drop) begin
      route = ROUTE_DROP;
    end else if (c_request.kind != HOST_REGION_WRITE[1:0]) begin
      if (hit_any && hit_class.live
          && (hit_class.committed || (c_request.kind == HOST_REGION_READ[1:0] && hit_class.own_region))) begin
        route = ROUTE_SHADOW;
      end
      if (c_request.kind == HOST_REGION_READ[1:0] && own_writable && line_parked) begin
        fail  = 1'b1;
        cause = 3'b1 << FAIL_CONFLICT;
      end
    end else if (!stamped_open) begin
      route = ROUTE_DISCARD;
    end else if (|double_left) begin
      route = ROUTE_DISCARD;
      fail  = 1'b1;
      cause = 3'b1 << FAIL_ECC;
    end else if (parked_earlier) begin
      route = ROUTE_PARK;
    end else if (hit_any) begin
      if (hit_class.live && hit_class.own_region) begin
        route = ROUTE_SHADOW;
      end else if (hit_class.waitable) begin
        route = ROUTE_PARK;
      end else begin
        route = ROUTE_DISCARD;
        fail  = 1'b1;
        cause = 3'b1 << FAIL_CONFLICT;
      end
    end else if (|way_invalid) begin
      route    = ROUTE_SHADOW;
      allocate = 1'b1;
    end else if (|way_waiting) begin
      route = ROUTE_PARK;
    end else begin
      route = ROUTE_DISCARD;
      fail  = 1'b1;
      cause = 3'b1 << FAIL_OVERFLOW;
    end
  end

  // Write-back of corrected and retired ways
  logic [WAYS-1:0]       writeback_mask;
  entry_t [WAYS-1:0]     writeback_entry;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      writeback_mask[w]  = ~c_request.drop & (single_left[w] | double_left[w]);
      writeback_entry[w] = entry_now[w];
      if (double_left[w]) begin
        writeback_entry[w]       = '0;
        writeback_entry[w].state = ENTRY_RETIRED;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage A registers
  // ---------------------------------------------------------------------------

  // Route, pops and events are decoded here, so that stage A drives the
  // other units from registers.
  logic [1:0]            c_pair;
  logic [PAIRS-1:0]      c_pair_onehot;
  logic [BANKS-1:0]      c_bank_onehot;

  assign c_pair = c_request.bank[2:1];

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      c_pair_onehot[p] = (c_pair == 2'(p));
    end
    for (int b = 0; b < BANKS; b++) begin
      c_bank_onehot[b] = (c_request.bank == 3'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_request.valid <= 1'b0;
      a_parks         <= 1'b0;
      a_leaves        <= 1'b0;
      a_insert        <= 1'b0;
      a_drop          <= 1'b0;
      a_discard       <= 1'b0;
      a_settle        <= 1'b0;
      a_fail_valid    <= 1'b0;
      a_allocate      <= 1'b0;
      a_writeback     <= 1'b0;
      a_update_banks  <= '0;
      a_pop           <= '0;
    end else begin
      a_request.valid <= c_request.valid;
      a_parks         <= c_request.valid & (route == ROUTE_PARK);
      a_leaves        <= c_request.valid & c_request.replay & (route != ROUTE_PARK);
      a_insert        <= c_request.valid & ((route == ROUTE_HOME) | (route == ROUTE_SHADOW) | (route == ROUTE_DISCARD));
      a_drop          <= c_request.valid & (route == ROUTE_DROP);
      a_discard       <= c_request.valid & (route == ROUTE_DISCARD);
      a_settle        <= c_request.valid & c_request.stamp & (route != ROUTE_PARK);
      a_fail_valid    <= c_request.valid & fail;
      a_allocate      <= c_request.valid & allocate;
      a_writeback     <= c_request.valid & (|writeback_mask);
      a_update_banks  <= (c_request.valid & (allocate | (|writeback_mask))) ? c_bank_onehot : '0;
      a_pop           <= (c_request.valid & allocate) ? c_pair_onehot : '0;
    end
  end

  always_ff @(posedge clk) begin
    a_request[$bits(request_t)-2:0] <= c_request[$bits(request_t)-2:0];
    a_shadow        <= (route == ROUTE_SHADOW);
    a_pointer       <= hit_entry.pointer;
    a_allocate_way  <= allocate_way;
    a_mask          <= writeback_mask;
    a_entry         <= writeback_entry;
    a_corrected     <= {1'b0, writeback_mask[0] & single_left[0]} + {1'b0, writeback_mask[1] & single_left[1]};
    a_uncorrectable <= {1'b0, writeback_mask[0] & double_left[0]} + {1'b0, writeback_mask[1] & double_left[1]};
    a_fail_cause    <= cause;
    a_write_forced  <= (c_request.kind == HOST_REGION_WRITE[1:0]);
    a_pair_onehot   <= c_pair_onehot;
    ins_slot_onehot <= DATA_SLOTS'(1) << c_request.slot;
    a_bank_onehot   <= c_bank_onehot;
  end

  // ---------------------------------------------------------------------------
  // Stage A: table update
  // ---------------------------------------------------------------------------

  logic [11:0] allocate_pointer;
  logic        writeback_ok;
  entry_t      allocated_entry;

  always_comb begin
    allocate_pointer = '0;
    for (int p = 0; p < PAIRS; p++) begin
      allocate_pointer = allocate_pointer | (pop_ptr[p] & {12{a_pair_onehot[p]}});
    end
  end

  // Region writes hold room in the update buffer from acceptance, reads take
  // it only when it is free.
  assign writeback_ok = a_write_forced | (|(writeback_room & a_bank_onehot));

  always_comb begin
    allocated_entry         = '0;
    allocated_entry.state   = ENTRY_LIVE;
    allocated_entry.region  = a_request.region;
    allocated_entry.pointer = allocate_pointer;
    allocated_entry.tag     = a_request.addr[39:11];
  end

  always_comb begin
    request_update       = '0;
    request_update.bank  = a_request.bank;
    request_update.set   = a_request.set;
    request_update.entry = a_entry;
    request_update.mask  = writeback_ok ? a_mask : '0;
    if (a_allocate) begin
      request_update.mask[a_allocate_way]  = 1'b1;
      request_update.entry[a_allocate_way] = allocated_entry;
    end
    request_update.valid = a_allocate | (a_writeback & writeback_ok);
  end

  assign pop = a_pop;

  // ---------------------------------------------------------------------------
  // Stage A: media request
  // ---------------------------------------------------------------------------

  logic [11:0] shadow_pointer;
  logic [12:0] shadow_low;
  logic [39:0] shadow_addr;
  logic [39:0] discard_addr;

  // The pointer is 12 bits, so only a carry reaches the upper part of the base
  assign shadow_pointer = a_allocate ? allocate_pointer : a_pointer;
  assign shadow_low     = add_12(pool_base[11:0], shadow_pointer);
  assign shadow_addr    = {shadow_low[12] ? pool_high_next : pool_base[39:12], shadow_low[11:0]};
  assign discard_addr   = {pool_high_next, pool_base[11:0]};

  assign ins_valid  = a_insert;
  assign ins_opcode = a_request.kind[0] ? MEDIA_WRITE : MEDIA_READ;
  assign ins_region = a_request.region;
  assign ins_tag    = a_request.tag;
  assign ins_slot   = a_request.slot;

  always_comb begin
    if (a_shadow) begin
      ins_addr = shadow_addr;
    end else if (a_discard) begin
      ins_addr = discard_addr;
    end else begin
      ins_addr = a_request.addr;
    end
  end

  assign drop_valid = a_drop;
  assign drop_slot  = a_request.slot;
  assign a_inserts  = a_insert;

  // ---------------------------------------------------------------------------
  // Stage A: parking and region events
  // ---------------------------------------------------------------------------

  assign park_valid     = a_parks;
  assign park_new_valid = a_parks & ~a_request.replay;
  assign leave_valid    = a_leaves;
  assign leave_slot     = a_request.park_slot;

  assign settle_valid  = a_settle;
  assign settle_region = a_request.region;

  // A retired way leaves every live count as it is, since its fields are lost
  assign count_valid  = a_allocate;
  assign count_region = a_request.region;
  assign fail_valid   = a_fail_valid;
  assign fail_region  = a_request.region;
  assign fail_cause   = a_fail_cause;

  assign count_discard       = a_discard;
  assign count_drop          = a_drop;
  assign count_corrected     = (a_request.valid & writeback_ok) ? a_corrected : 2'd0;
  assign count_uncorrectable = (a_request.valid & writeback_ok) ? a_uncorrectable : 2'd0;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A line has at most one entry in its set
  assert property (@(posedge clk) disable iff (!rst_n) !(c_request.valid && !c_request.drop && hit_now[0] && hit_now[1]));

  // A pointer is granted from the free list of the bank's own pair
  assert property (@(posedge clk) disable iff (!rst_n) !a_allocate || (allocate_pointer[11:10] == a_request.bank[2:1]));

  // Every free way has a pointer on its free list
  assert property (@(posedge clk) disable iff (!rst_n) !a_allocate || (|(pop_valid & a_pair_onehot)));

endmodule
