// =============================================================================
// remapper_walker.sv: copy-back walker and copy tracker
// =============================================================================

module remapper_walker
  import remapper_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              initializing,

  // Region view
  input  logic [MAX_REGIONS-1:0]            pointer_vector,
  input  logic [MAX_REGIONS-1:0]            committed_vector,
  input  logic [MAX_REGIONS-1:0]            freeing_vector,
  input  logic                              walker_active,
  input  logic [39:0]                       pool_base,
  input  logic [27:0]                       pool_high_next,

  // Bank read in a cycle without a lookup
  output logic                              read_request,
  output logic [2:0]                        read_bank,
  output logic [7:0]                        read_set,
  input  logic                              read_granted,
  input  forward_t [BANKS-1:0]              bank_forward,
  input  logic [BANKS-1:0][WAYS-1:0][63:0]  read_codes,

  // Table updates
  input  update_t [UPDATE_SOURCES-1:0]      updates,
  output update_t                           walker_update,
  output update_t                           ack_update,

  // Arbitration
  input  logic [BANKS-1:0]                  a_update_banks,
  input  logic                              c_busy,
  input  logic [2:0]                        c_bank,
  input  logic [BANKS-1:0]                  side_room,
  input  logic                              int_room,
  input  logic                              pointer_grant,

  // Copy to the egress
  output logic                              copy_valid,
  output logic                              copy_pending,
  output logic [39:0]                       copy_addr,
  output logic [5:0]                        copy_region,
  output logic [15:0]                       copy_tag,
  output logic [63:0]                       copy_data,

  // Free lists and live counts
  output logic [PAIRS-1:0]                  push,
  output logic [PAIRS-1:0][11:0]            push_ptr,
  output logic                              ack_free_valid,
  output logic [5:0]                        ack_free_region,
  output logic                              walker_free_valid,
  output logic [5:0]                        walker_free_region,
  output logic [MAX_REGIONS-1:0]            swept_vector,
  output logic                              count_uncorrectable,
  output logic                              count_stray,

  // Sets with a way freed or retired, for the parking queue
  output logic [1:0]                        wake_valid,
  output logic [1:0][2:0]                   wake_bank,
  output logic [1:0][7:0]                   wake_set,

  // Media acknowledges
  input  logic                              media_ack_valid,
  output logic                              media_ack_ready,
  input  logic [15:0]                       media_ack_tag,
  output logic                              ack_pointer_valid,
  input  logic                              pointer_enter_valid,
  input  logic [5:0]                        pointer_enter_region,
  output logic                              commit_now_valid,
  output logic [5:0]                        commit_now_region,

  output logic                              gap_request,
  input  logic                              gap_issued,
  output logic [BANKS-1:0]                  side_hold
);

  // ---------------------------------------------------------------------------
  // Copy slots
  // ---------------------------------------------------------------------------

  logic [COPY_SLOTS-1:0] copy_busy;

  // A walker update chosen in the previous cycle goes on the update bus if
  // its bank's buffer has room in this cycle
  logic                  fired;
  logic                  fire_ok;
  logic                  fire;
  logic [2:0]            copy_bank    [COPY_SLOTS];
  logic [7:0]            copy_set     [COPY_SLOTS];
  logic                  copy_way     [COPY_SLOTS];
  logic [11:0]           copy_pointer [COPY_SLOTS];
  logic [5:0]            copy_owner   [COPY_SLOTS];

  // Lowest free slot, from the registered busy bits. A slot taken by a copy
  // is busy again before the walker can launch the next one.
  logic                  copy_free_any;
  logic [5:0]            copy_free_slot;
  logic [15:0]           group_free;
  logic [15:0][1:0]      group_slot;
  logic [3:0]            quad_free;
  logic [3:0][3:0]       quad_slot;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] = ~&copy_busy[4*g +: 4];
      casez (copy_busy[4*g +: 4])
        4'b???0: group_slot[g] = 2'd0;
        4'b??01: group_slot[g] = 2'd1;
        4'b?011: group_slot[g] = 2'd2;
        default: group_slot[g] = 2'd3;
      endcase
    end
    for (int q = 0; q < 4; q++) begin
      quad_free[q] = |group_free[4*q +: 4];
      casez (group_free[4*q +: 4])
        4'b???1: quad_slot[q] = {2'd0, group_slot[4*q]};
        4'b??10: quad_slot[q] = {2'd1, group_slot[4*q + 1]};
        4'b?100: quad_slot[q] = {2'd2, group_slot[4*q + 2]};
        default: quad_slot[q] = {2'd3, group_slot[4*q + 3]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    copy_free_any <= |quad_free;
    casez (quad_free)
      4'b???1: copy_free_slot <= {2'd0, quad_slot[0]};
      4'b??10: copy_free_slot <= {2'd1, quad_slot[1]};
      4'b?100: copy_free_slot <= {2'd2, quad_slot[2]};
      default: copy_free_slot <= {2'd3, quad_slot[3]};
    endcase
  end

  // ---------------------------------------------------------------------------
  // Acknowledge queue
  // ---------------------------------------------------------------------------

  // Two entries. A copy acknowledge at the head may wait for its bank's update
  // port, and an acknowledge of any other kind behind it is handled at once,
  // so that a pointer acknowledge commits in the cycle after it is taken. The
  // slot's place in the table is looked up as the acknowledge is taken, which
  // keeps the slot table off the update port's path. Its pointer and owner
  // are read when the acknowledge fires.
  typedef struct packed {
    logic [15:0] tag;
    logic        outstanding;
    logic [2:0]  bank;
    logic [7:0]  set;
    logic        way;
  } ack_entry_t;

  logic [1:0]            ack_count;
  ack_entry_t            ack_entry [2];
  logic                  ack_push;

  assign ack_push = media_ack_valid & media_ack_ready;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic is_copy_tag(input logic [15:0] tag);
    return (tag[15:8] == TAG_WINDOW) & (tag[7:6] == TAG_KIND_COPY);
  endfunction

  function automatic logic is_pointer_tag(input logic [15:0] tag);
    return (tag[15:8] == TAG_WINDOW) & (tag[7:6] == TAG_KIND_POINTER);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  ack_entry_t            head;
  ack_entry_t            second;
  logic                  head_valid;
  logic [5:0]            head_slot;
  logic [2:0]            head_bank;
  logic                  ack_fire;
  logic                  head_done;
  logic                  second_valid;
  logic                  second_done;

  assign head_valid = (ack_count != 2'd0);
  assign head       = ack_entry[0];
  assign head_slot  = head.tag[5:0];
  assign head_bank  = head.bank;

  // The walker's update, chosen a cycle ahead, goes first
  logic [BANKS-1:0] bank_open;

  assign bank_open = side_room & ~a_update_banks;
  assign ack_fire  = head_valid
                   & head.outstanding
                   & ~fired
                   & bank_open[head_bank];
  assign head_done = head_valid & (~head.outstanding | ack_fire);

  assign second_valid = (ack_count == 2'd2);
  assign second       = ack_entry[1];
  assign second_done  = second_valid & ~second.outstanding;

  // A duplicate acknowledge of the slot that completes now is stray
  ack_entry_t taken;
  ack_entry_t second_kept;
  logic [5:0] taken_slot;

  assign taken_slot = media_ack_tag[5:0];

  // Slot lookup from the pins, predecoded in two groups of three tag bits
  logic [7:0]          taken_low;
  logic [7:0]          taken_high;
  logic [7:0][12:0]    taken_group;
  logic [12:0]         taken_place;

  assign taken_low  = 8'd1 << taken_slot[2:0];
  assign taken_high = 8'd1 << taken_slot[5:3];

  always_comb begin
    taken_place = '0;
    for (int g = 0; g < 8; g++) begin
      taken_group[g] = '0;
      for (int k = 0; k < 8; k++) begin
        taken_group[g] = taken_group[g]
                       | ({copy_busy[8*g + k], copy_bank[8*g + k], copy_set[8*g + k], copy_way[8*g + k]}
                          & {13{taken_low[k]}});
      end
      taken_place = taken_place | (taken_group[g] & {13{taken_high[g]}});
    end
  end

  always_comb begin
    taken             = '0;
    taken.tag         = media_ack_tag;
    taken.outstanding = is_copy_tag(media_ack_tag)
                      & taken_place[12]
                      & ~(ack_fire & (head_slot == taken_slot));
    taken.bank        = taken_place[11:9];
    taken.set         = taken_place[8:1];
    taken.way         = taken_place[0];
  end

  always_comb begin
    second_kept = second;
    if (ack_fire && second.tag[5:0] == head_slot) begin
      second_kept.outstanding = 1'b0;
    end
  end

  // Entries left after this cycle, in order, and the one taken at the edge
  logic [1:0]  kept_count;
  ack_entry_t  kept_first;
  logic [1:0]  ack_count_next;

  always_comb begin
    kept_count = 2'd0;
    kept_first = head;
    if (head_valid && !head_done) begin
      kept_count = 2'd1;
      kept_first = head;
      if (second_valid && !second_done) begin
        kept_count = 2'd2;
      end
    end else if (second_valid && !second_done) begin
      kept_count = 2'd1;
      kept_first = second_kept;
    end
  end

  assign ack_count_next = kept_count + 2'(ack_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_count       <= '0;
      media_ack_ready <= 1'b0;
    end else begin
      ack_count       <= ack_count_next;
      media_ack_ready <= ~initializing & (ack_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    ack_entry[0] <= (kept_count == 2'd0) ? taken : kept_first;
    if (kept_count == 2'd1) begin
      ack_entry[1] <= taken;
    end
  end

  // The pointer or stray acknowledge of this cycle, from the head or from
  // behind a waiting copy acknowledge
  logic [15:0] simple_tag;
  logic        simple_valid;

  assign simple_valid = (head_valid & ~head.outstanding) | second_done;
  assign simple_tag   = (head_valid & ~head.outstanding) ? head.tag : second.tag;

  assign ack_pointer_valid  = simple_valid & is_pointer_tag(simple_tag);

  // The commit of a pointer acknowledge is decoded as it is taken, against
  // the region states of the next cycle, so that the commit bypass in K and
  // C starts from registers.
  logic [5:0] port_region;
  logic       port_pointer;

  assign port_region  = media_ack_tag[5:0];
  assign port_pointer = media_ack_valid & media_ack_ready & is_pointer_tag(media_ack_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_now_valid <= 1'b0;
    end else begin
      commit_now_valid <= port_pointer
                        & ((pointer_vector[port_region] & ~(commit_now_valid & (commit_now_region == port_region)))
                           | (pointer_enter_valid & (pointer_enter_region == port_region)));
    end
  end

  always_ff @(posedge clk) begin
    commit_now_region <= port_region;
  end

  // Window tags that match nothing outstanding
  assign count_stray = simple_valid & (simple_tag[15:8] == TAG_WINDOW) & ~is_pointer_tag(simple_tag);

  always_comb begin
    ack_update                = '0;
    ack_update.valid          = ack_fire;
    ack_update.bank           = head.bank;
    ack_update.set            = head.set;
    ack_update.mask[head.way] = 1'b1;
  end

  assign ack_free_valid  = ack_fire;
  assign ack_free_region = copy_owner[head_slot];

  logic [4:0] ack_wait;

  always_ff @(posedge clk) begin
    if (!rst_n || !head_valid || head_done || gap_issued) begin
      ack_wait <= '0;
    end else if (ack_wait != 5'(STARVE_LIMIT)) begin
      ack_wait <= ack_wait + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Walker sequence
  // ---------------------------------------------------------------------------

  // The scan reads one set per free bank cycle. A set that may need an
  // action stops the scan, is handled in WALK_DECIDE and WALK_FIRE, and the
  // scan then resumes behind it, reading again the sets that were in flight.
  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_SCAN,
    WALK_DECIDE,
    WALK_FIRE,
    WALK_SETTLE
  } walk_phase_t;

  localparam logic [1:0] ACTION_COPY   = 2'd0;
  localparam logic [1:0] ACTION_FREE   = 2'd1;
  localparam logic [1:0] ACTION_RETIRE = 2'd2;

  walk_phase_t           phase;
  logic [10:0]           scan_position;
  logic [10:0]           work_position;
  logic [2:0]            work_bank;
  logic [BANKS-1:0]      work_bank_onehot;
  logic [7:0]            work_set;

  assign read_bank = scan_position[2:0];
  assign read_set  = scan_position[10:3];
  assign work_bank = work_position[2:0];
  assign work_set  = work_position[10:3];

  assign read_request = (phase == WALK_SCAN) & walker_active;

  // Scan stages: macro read in flight, macro data, check
  logic                  table_valid;
  logic [10:0]           table_position;
  logic                  data_valid;
  logic [10:0]           data_position;
  forward_t              data_view;
  logic                  check_valid;
  logic [10:0]           check_position;
  forward_t              check_view;
  logic [WAYS-1:0]       check_error;
  logic [WAYS-1:0][63:0] check_code;
  logic [WAYS-1:0][6:0]  check_syndrome;

  forward_t              table_merged;
  forward_t              data_merged;
  forward_t              check_merged;
  logic [WAYS-1:0]       check_changed;

  // The bank's forwarded ways arrive with the table stage
  assign table_merged = merge_updates(bank_forward[table_position[2:0]], table_position[2:0], table_position[10:3],
                                      updates);
  assign data_merged  = merge_updates(data_view, data_position[2:0], data_position[10:3], updates);
  assign check_merged = merge_updates(check_view, check_position[2:0], check_position[10:3], updates);

  always_comb begin
    check_changed = '0;
    for (int s = 0; s < UPDATE_SOURCES; s++) begin
      if (updates[s].valid && updates[s].bank == check_position[2:0] && updates[s].set == check_position[10:3]) begin
        check_changed = check_changed | updates[s].mask;
      end
    end
  end

  // Macro words of the set in the data stage
  logic [WAYS-1:0][63:0] data_code;
  logic [WAYS-1:0][6:0]  data_syndrome;
  entry_t [WAYS-1:0]     data_entry;
  logic [WAYS-1:0]       data_error;

  logic [BANKS-1:0] data_bank_onehot;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      data_bank_onehot[b] <= (table_position[2:0] == 3'(b));
    end
  end

  always_comb begin
    data_code = '0;
    for (int b = 0; b < BANKS; b++) begin
      data_code = data_code | (read_codes[b] & {(WAYS * 64){data_bank_onehot[b]}});
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_data
    /* verilator lint_off UNUSEDSIGNAL */
    logic [56:0] raw_data;
    /* verilator lint_on UNUSEDSIGNAL */

    remapper_secded_syndrome u_syndrome (
      .code     (data_code[w]),
      .syndrome (data_syndrome[w])
    );

    assign raw_data      = code_data(data_code[w]);
    assign data_entry[w] = data_merged.valid[w] ? data_merged.entry[w] : entry_t'(raw_data[48:0]);
    assign data_error[w] = ~data_merged.valid[w] & (data_syndrome[w] != 7'd0);
  end

  // A set is looked at closely when a way has an error or holds an entry of a
  // region being walked, and so is the last set of every pass. The check uses
  // the stage registers alone. An update of the same cycle that it misses is
  // caught by the next pass, and a set stopped for nothing costs only a few
  // cycles.
  logic [WAYS-1:0]       check_attention;
  logic                  check_last;
  logic                  found;

  for (genvar w = 0; w < WAYS; w++) begin : g_check
    logic [5:0] region;
    logic       occupied;

    assign region             = check_view.entry[w].region;
    assign occupied           = (check_view.entry[w].state == ENTRY_LIVE) | (check_view.entry[w].state == ENTRY_COPYING);
    assign check_attention[w] = check_error[w] | (occupied & (committed_vector[region] | freeing_vector[region]));
  end

  assign check_last = (check_position == 11'h7FF);
  assign found      = (phase == WALK_SCAN) & check_valid & ((|check_attention) | check_last);

  always_ff @(posedge clk) begin
    if (!rst_n || initializing || phase != WALK_SCAN || !walker_active || found) begin
      table_valid <= 1'b0;
      data_valid  <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      table_valid <= read_granted;
      data_valid  <= table_valid;
      check_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    table_position <= scan_position;
    data_position  <= table_position;
    data_view      <= table_merged;
    check_position <= data_position;
    check_error    <= data_error;
    check_code     <= data_code;
    check_syndrome <= data_syndrome;
    for (int w = 0; w < WAYS; w++) begin
      check_view.entry[w] <= data_entry[w];
    end
    check_view.valid <= '1;
  end

  // ---------------------------------------------------------------------------
  // Work on one set
  // ---------------------------------------------------------------------------

  forward_t              view;
  logic [WAYS-1:0]       view_error;
  logic [WAYS-1:0][63:0] view_code;
  logic [WAYS-1:0][6:0]  view_syndrome;

  // Current view of both ways. Only updates of the other sources make a
  // registered intent stale, since the walker's own update is the intent.
  forward_t              view_merged;
  logic [WAYS-1:0]       view_changed;
  logic                  others_changed;

  always_comb begin
    view_merged    = merge_updates(view, work_bank, work_set, updates);
    view_changed   = '0;
    others_changed = 1'b0;
    for (int s = 0; s < UPDATE_SOURCES; s++) begin
      if (updates[s].valid && updates[s].bank == work_bank && updates[s].set == work_set) begin
        view_changed = view_changed | updates[s].mask;
        if (s != SOURCE_WALKER) begin
          others_changed = 1'b1;
        end
      end
    end
  end

  // Corrected view
  entry_t [WAYS-1:0]     fixed_entry;
  logic [WAYS-1:0]       double_error;

  for (genvar w = 0; w < WAYS; w++) begin : g_correct
    /* verilator lint_off UNUSEDSIGNAL */
    logic [56:0] data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        single_error;
    logic        uncorrectable;

    remapper_secded_correct u_correct (
      .code         (view_code[w]),
      .syndrome     (view_syndrome[w]),
      .data         (data),
      .single_error (single_error),
      .double_error (uncorrectable)
    );

    assign fixed_entry[w]  = (view_error[w] & single_error) ? entry_t'(data[48:0]) : view.entry[w];
    assign double_error[w] = view_error[w] & uncorrectable;
  end

  // Action on the first way that needs one
  logic [WAYS-1:0]       needs_copy;
  logic [WAYS-1:0]       needs_free;
  logic [WAYS-1:0]       needs_action;
  logic                  action_way;
  logic [1:0]            action;

  // A word that cannot be corrected is retired whatever its fields say
  logic [WAYS-1:0]       needs_retire;

  for (genvar w = 0; w < WAYS; w++) begin : g_action
    logic live;
    assign live            = ~double_error[w] & (fixed_entry[w].state == ENTRY_LIVE);
    assign needs_copy[w]   = live & committed_vector[fixed_entry[w].region];
    assign needs_free[w]   = live & freeing_vector[fixed_entry[w].region];
    assign needs_retire[w] = double_error[w];
    assign needs_action[w] = needs_copy[w] | needs_free[w] | needs_retire[w];
  end

  assign action_way = ~needs_action[0];

  always_comb begin
    if (needs_retire[action_way]) begin
      action = ACTION_RETIRE;
    end else if (needs_copy[action_way]) begin
      action = ACTION_COPY;
    end else begin
      action = ACTION_FREE;
    end
  end

  // Registered intent
  logic [1:0]            intent_action;
  logic                  intent_way;
  entry_t                intent_entry;

  // Firing. The update is chosen a cycle ahead, so that no lookup waits for
  // the walker's arbitration. A request in C of the same bank may take the
  // bank's update port at A in the next cycle, and a request in C may insert
  // into the egress then, so either holds the walker. Buffer room is checked
  // in the firing cycle itself, and a firing without room is dropped and
  // decided again.
  logic [5:0]            fired_slot;
  logic                  bank_clear;
  logic                  insert_clear;
  logic                  launch_ok;
  logic                  launch;
  logic [1:0]            pair;

  assign pair         = work_bank[2:1];
  assign bank_clear   = ~(c_busy & (c_bank == work_bank));
  assign insert_clear = ~c_busy & int_room & ~pointer_grant & copy_free_any;

  always_comb begin
    case (intent_action)
      ACTION_COPY: launch_ok = bank_clear & insert_clear;
      default:     launch_ok = bank_clear;
    endcase
  end

  assign launch = (phase == WALK_FIRE) & ~others_changed & launch_ok;

  always_ff @(posedge clk) begin
    if (!rst_n || initializing) begin
      fired <= 1'b0;
    end else begin
      fired <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      fired_slot <= copy_free_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || initializing) begin
      phase            <= WALK_IDLE;
      scan_position    <= '0;
      work_position    <= '0;
      work_bank_onehot <= '0;
    end else begin
      case (phase)
        WALK_IDLE: begin
          if (walker_active) begin
            phase <= WALK_SCAN;
          end
        end
        WALK_SCAN: begin
          if (found) begin
            phase            <= WALK_DECIDE;
            work_position    <= check_position;
            work_bank_onehot <= BANKS'(1) << check_position[2:0];
            scan_position    <= check_position + 11'd1;
          end else if (!walker_active) begin
            phase <= WALK_IDLE;
          end else if (read_granted) begin
            scan_position <= scan_position + 11'd1;
          end
        end
        WALK_DECIDE: begin
          if (others_changed) begin
            phase <= WALK_DECIDE;
          end else if (|needs_action) begin
            phase <= WALK_FIRE;
          end else begin
            phase <= walker_active ? WALK_SCAN : WALK_IDLE;
          end
        end
        WALK_FIRE: begin
          if (launch) begin
            phase <= WALK_SETTLE;
          end else if (others_changed) begin
            phase <= WALK_DECIDE;
          end
        end
        WALK_SETTLE: begin
          phase <= WALK_DECIDE;
        end
        default: begin
          phase <= WALK_IDLE;
        end
      endcase
    end
  end

  // View registers, current through every update of the set
  always_ff @(posedge clk) begin
    if (found) begin
      view          <= check_merged;
      view_error    <= check_error & ~check_changed;
      view_code     <= check_code;
      view_syndrome <= check_syndrome;
    end else if (phase == WALK_DECIDE) begin
      for (int w = 0; w < WAYS; w++) begin
        view.entry[w] <= view_changed[w] ? view_merged.entry[w] : fixed_entry[w];
      end
      view_error <= view_error & ~view_changed;
    end else begin
      view       <= view_merged;
      view_error <= view_error & ~view_changed;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == WALK_DECIDE) begin
      intent_action <= action;
      intent_way    <= action_way;
      intent_entry  <= fixed_entry[action_way];
    end
  end

  // ---------------------------------------------------------------------------
  // Walker outputs
  // ---------------------------------------------------------------------------

  entry_t      new_entry;
  logic [12:0] copy_shadow_low;
  logic [27:0] copy_shadow_high;

  assign copy_shadow_low  = add_12(pool_base[11:0], intent_entry.pointer);
  assign copy_shadow_high = copy_shadow_low[12] ? pool_high_next : pool_base[39:12];

  always_comb begin
    new_entry = '0;
    case (intent_action)
      ACTION_COPY: begin
        new_entry       = intent_entry;
        new_entry.state = ENTRY_COPYING;
      end
      ACTION_RETIRE: begin
        new_entry.state = ENTRY_RETIRED;
      end
      default: begin
        new_entry = '0;
      end
    endcase
  end

  always_comb begin
    walker_update                   = '0;
    walker_update.valid             = fire;
    walker_update.bank              = work_bank;
    walker_update.set               = work_set;
    walker_update.mask[intent_way]  = 1'b1;
    walker_update.entry[intent_way] = new_entry;
  end

  assign fire_ok     = |(side_room & work_bank_onehot);
  assign fire        = fired & fire_ok;
  assign copy_valid   = fire & (intent_action == ACTION_COPY);
  assign copy_pending = fired & (intent_action == ACTION_COPY);
  assign copy_addr   = home_line(intent_entry.tag, work_bank, work_set);
  assign copy_region = intent_entry.region;
  assign copy_tag    = {TAG_WINDOW, TAG_KIND_COPY, fired_slot};
  assign copy_data   = {24'd0, copy_shadow_high, copy_shadow_low[11:0]};

  assign walker_free_valid   = fire & (intent_action == ACTION_FREE);
  assign walker_free_region  = intent_entry.region;
  assign count_uncorrectable = fire & (intent_action == ACTION_RETIRE);

  // Free lists take the pointer of a copied or freed entry
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      push[p]     = 1'b0;
      push_ptr[p] = intent_entry.pointer;
      if (ack_fire && head.bank[2:1] == 2'(p)) begin
        push[p]     = 1'b1;
        push_ptr[p] = copy_pointer[head_slot];
      end else if (fire && intent_action == ACTION_FREE && pair == 2'(p)) begin
        push[p] = 1'b1;
      end
    end
  end

  // A write parked on a way waits for the way to be freed or retired
  assign wake_valid[0] = ack_fire;
  assign wake_bank[0]  = head.bank;
  assign wake_set[0]   = head.set;
  assign wake_valid[1] = fire & ((intent_action == ACTION_FREE) | (intent_action == ACTION_RETIRE));
  assign wake_bank[1]  = work_bank;
  assign wake_set[1]   = work_set;

  // ---------------------------------------------------------------------------
  // Copy slot table
  // ---------------------------------------------------------------------------

  // A slot is taken as its copy enters the egress and freed by its
  // acknowledge.
  always_ff @(posedge clk) begin
    for (int c = 0; c < COPY_SLOTS; c++) begin
      if (!rst_n) begin
        copy_busy[c] <= 1'b0;
      end else if (copy_valid && fired_slot == 6'(c)) begin
        copy_busy[c] <= 1'b1;
      end else if (ack_fire && head_slot == 6'(c)) begin
        copy_busy[c] <= 1'b0;
      end
    end
  end

  // Slot fields are written through their own clock gates
  for (genvar c = 0; c < COPY_SLOTS; c++) begin : g_copy
    logic        slot_clk;
    logic [2:0]  bank;
    logic [7:0]  set;
    logic        way;
    logic [11:0] pointer;
    logic [5:0]  owner;

    remapper_clock_gate u_gate (
      .clk         (clk),
      .enable      (copy_valid & (fired_slot == 6'(c))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      bank    <= work_bank;
      set     <= work_set;
      way     <= intent_way;
      pointer <= intent_entry.pointer;
      owner   <= intent_entry.region;
    end

    assign copy_bank[c]    = bank;
    assign copy_set[c]     = set;
    assign copy_way[c]     = way;
    assign copy_pointer[c] = pointer;
    assign copy_owner[c]   = owner;
  end

  // ---------------------------------------------------------------------------
  // Passes
  // ---------------------------------------------------------------------------

  // A pass ends as the walker leaves the last set for the scan, and the next
  // one reads every set again. A region walked through a whole pass in which
  // no set held an entry of it owns no entry, even if lost entries keep its
  // live count above zero. A copy whose COPYING way was retired is not in the
  // table, so a pass counts only once every copy outstanding at its start has
  // been acknowledged.
  logic [MAX_REGIONS-1:0] walked;
  logic [MAX_REGIONS-1:0] seen;
  logic [MAX_REGIONS-1:0] unseen;
  logic [COPY_SLOTS-1:0]  copy_old;
  logic                   last_decided;
  logic                   pass_end;

  assign walked = committed_vector | freeing_vector;

  always_comb begin
    seen = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (phase == WALK_DECIDE && !double_error[w]
          && (fixed_entry[w].state == ENTRY_LIVE || fixed_entry[w].state == ENTRY_COPYING)) begin
        seen[fixed_entry[w].region] = 1'b1;
      end
    end
  end

  assign pass_end = last_decided & (phase == WALK_SCAN);

  always_ff @(posedge clk) begin
    if (!rst_n || initializing) begin
      last_decided <= 1'b0;
      unseen       <= '0;
      copy_old     <= '0;
    end else begin
      last_decided <= (phase == WALK_DECIDE) & (work_position == 11'h7FF);
      unseen       <= (pass_end ? walked : unseen & ~seen) & walked & {MAX_REGIONS{walker_active}};
      copy_old     <= (pass_end ? copy_busy : copy_old) & copy_busy;
    end
  end

  assign swept_vector = (pass_end & walker_active & ~(|copy_old)) ? unseen : '0;

  // ---------------------------------------------------------------------------
  // Starvation
  // ---------------------------------------------------------------------------

  // Waiting counts from the last read granted or update fired, so that a
  // firing dropped for want of room keeps counting.
  logic [4:0] walk_wait;
  logic       walk_progress;

  assign walk_progress = ((phase == WALK_SCAN) & read_granted) | fire;

  always_ff @(posedge clk) begin
    if (!rst_n || phase == WALK_IDLE || walk_progress || gap_issued) begin
      walk_wait <= '0;
    end else if (walk_wait != 5'(STARVE_LIMIT)) begin
      walk_wait <= walk_wait + 5'd1;
    end
  end

  assign gap_request = (walk_wait == 5'(STARVE_LIMIT)) | (ack_wait == 5'(STARVE_LIMIT));

  // A side update that has waited the limit keeps an entry of its bank's
  // update buffer, since a gap frees the A-slot but no buffer room. The
  // ingress admits region writes around that entry. The acknowledges queued
  // behind keep it while the queue stays busy. The walker claims it only
  // after a firing dropped for want of room, and keeps it over consecutive
  // sets of the bank that need work.
  logic ack_starved;
  logic ack_starved_next;
  logic walk_short;
  logic walk_starved;
  logic walk_starved_next;
  logic walk_working;
  logic walk_release;

  assign walk_working = (phase == WALK_DECIDE) | (phase == WALK_FIRE) | (phase == WALK_SETTLE);
  assign walk_release = (phase == WALK_IDLE)
                      | ((phase == WALK_SCAN) & check_valid
                         & ((check_position[2:0] == work_bank) != (|check_attention)));

  assign ack_starved_next  = (ack_starved | (ack_wait == 5'(STARVE_LIMIT)))
                           & (kept_count != 2'd0) & kept_first.outstanding;
  assign walk_starved_next = (walk_starved & ~walk_release)
                           | (walk_working & walk_short & (walk_wait == 5'(STARVE_LIMIT)));

  always_ff @(posedge clk) begin
    if (!rst_n || initializing) begin
      ack_starved  <= 1'b0;
      walk_short   <= 1'b0;
      walk_starved <= 1'b0;
      side_hold    <= '0;
    end else begin
      ack_starved  <= ack_starved_next;
      walk_short   <= walk_working & ~fire & (walk_short | fired);
      walk_starved <= walk_starved_next;
      side_hold    <= ({BANKS{ack_starved_next}} & (BANKS'(1) << kept_first.bank))
                    | ({BANKS{walk_starved_next}} & work_bank_onehot);
    end
  end

endmodule
