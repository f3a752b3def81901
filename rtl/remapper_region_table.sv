// =============================================================================
// remapper_region_table.sv: region states, commit sequencer and registers
// =============================================================================

module remapper_region_table
  import remapper_pkg::*;
#(
  parameter int NUM_REGIONS = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    initializing,

  // Region view for stamping and decisions
  output logic [MAX_REGIONS-1:0]  open_vector,
  output logic [MAX_REGIONS-1:0]  drain_vector,
  output logic [MAX_REGIONS-1:0]  pointer_vector,
  output logic [MAX_REGIONS-1:0]  committed_vector,
  output logic [MAX_REGIONS-1:0]  freeing_vector,
  output logic                    walker_active,

  // Stamped region writes entering the pipeline
  input  logic                    stamp_valid,
  input  logic [5:0]              stamp_region,
  input  logic                    arriving_valid,

  // Events from stage A
  input  logic                    settle_valid,
  input  logic [5:0]              settle_region,
  input  logic                    count_valid,
  input  logic [5:0]              count_region,
  input  logic                    fail_valid,
  input  logic [5:0]              fail_region,
  input  logic [2:0]              fail_cause,

  // Entries freed by copy acknowledges and by the walker
  input  logic                    ack_free_valid,
  input  logic [5:0]              ack_free_region,
  input  logic                    walker_free_valid,
  input  logic [5:0]              walker_free_region,

  // Regions that a whole walker pass found without an entry
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MAX_REGIONS-1:0]  swept_vector,
  /* verilator lint_on UNUSEDSIGNAL */

  // Regions that left OPEN or DRAIN for FAILED or ABORTING
  output logic                    release_fail_valid,
  output logic [5:0]              release_fail_region,
  output logic                    release_abort_valid,
  output logic [5:0]              release_abort_region,

  // Pointer-write acknowledge and the commit it makes
  input  logic                    ack_pointer_valid,
  input  logic                    commit_now_valid,
  input  logic [5:0]              commit_now_region,

  // Event counters
  input  logic                    count_discard,
  input  logic                    count_drop,
  input  logic [1:0]              count_corrected,
  input  logic [1:0]              count_uncorrectable,
  input  logic                    count_stray,

  // Pointer write to the egress
  output logic                    pointer_request,
  output logic [39:0]             pointer_addr,
  output logic [5:0]              pointer_region,
  output logic [15:0]             pointer_tag,
  output logic [63:0]             pointer_data,
  input  logic                    pointer_grant,
  output logic                    pointer_gap_request,
  input  logic                    gap_issued,

  // Configuration
  output logic [39:0]             pool_base,
  output logic [27:0]             pool_high_next,
  output logic [63:0]             inject_code,
  input  logic                    inject_used,

  // Main-domain register access from the bridge
  input  logic                    creg_valid,
  input  logic                    creg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]             creg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]             creg_wdata,
  output logic                    creg_done,
  output logic [31:0]             creg_rdata,
  output logic                    creg_err,

  // Status for the APB domain
  output logic                    all_idle,
  output logic                    past_commit
);

  // ---------------------------------------------------------------------------
  // Region rows
  // ---------------------------------------------------------------------------

  // Row index width; an ID at or above NUM_REGIONS is caught before use
  localparam int ROW_BITS = $clog2(NUM_REGIONS);

  logic [2:0]  state         [NUM_REGIONS];
  logic [3:0]  flags         [NUM_REGIONS];
  logic [12:0] live          [NUM_REGIONS];
  logic [5:0]  in_flight     [NUM_REGIONS];

  logic [NUM_REGIONS-1:0] stamp_rows;

  assign stamp_rows = NUM_REGIONS'(1) << stamp_region;

  // Flags [2:0] follow the failure causes, flag 3 is COMMIT_FAILED
  localparam int FLAG_COMMIT_FAILED = 3;

  always_comb begin
    open_vector      = '0;
    drain_vector     = '0;
    pointer_vector   = '0;
    committed_vector = '0;
    freeing_vector   = '0;
    for (int r = 0; r < NUM_REGIONS; r++) begin
      open_vector[r]      = (state[r] == REGION_OPEN);
      drain_vector[r]     = (state[r] == REGION_DRAIN);
      pointer_vector[r]   = (state[r] == REGION_PTR);
      committed_vector[r] = (state[r] == REGION_COMMITTED);
      freeing_vector[r]   = (state[r] == REGION_FAILED) | (state[r] == REGION_ABORTING);
    end
  end

  // Registered, since it starts the walker and reaches every bank's port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_active <= 1'b0;
    end else begin
      walker_active <= |(committed_vector | freeing_vector);
    end
  end

  // ---------------------------------------------------------------------------
  // Register access decode
  // ---------------------------------------------------------------------------

  localparam logic [9:0] WORD_POOL_LO   = 10'h004;
  localparam logic [9:0] WORD_POOL_HI   = 10'h005;
  localparam logic [9:0] WORD_COMMAND   = 10'h008;
  localparam logic [9:0] WORD_INJECT    = 10'h009;
  localparam logic [9:0] WORD_DISCARD   = 10'h00C;
  localparam logic [9:0] WORD_DROP      = 10'h00D;
  localparam logic [9:0] WORD_CORRECTED = 10'h00E;
  localparam logic [9:0] WORD_UNCORR    = 10'h00F;
  localparam logic [9:0] WORD_STRAY     = 10'h010;

  localparam logic [1:0] COMMAND_OPEN   = 2'd1;
  localparam logic [1:0] COMMAND_COMMIT = 2'd2;
  localparam logic [1:0] COMMAND_ABORT  = 2'd3;

  logic [9:0]  word;
  logic        word_status;
  logic [5:0]  status_region;
  logic [5:0]  command_region;
  logic [1:0]  command_code;
  logic [2:0]  command_state;
  logic        command_known;
  logic        command_allowed;
  logic        command_write;
  logic        pool_write;
  logic        all_idle_now;

  assign word           = creg_addr[11:2];
  assign word_status    = (word[9:6] == 4'b0001);
  assign status_region  = word[5:0];
  assign command_region = creg_wdata[5:0];
  assign command_code   = creg_wdata[9:8];
  assign command_known  = (32'(command_region) < NUM_REGIONS);
  assign command_state  = command_known ? state[ROW_BITS'(command_region)] : REGION_IDLE;

  always_comb begin
    case (command_code)
      COMMAND_OPEN:   command_allowed = command_known & (command_state == REGION_IDLE);
      COMMAND_COMMIT: command_allowed = command_known & (command_state == REGION_OPEN);
      COMMAND_ABORT:  command_allowed = command_known & ((command_state == REGION_OPEN) | (command_state == REGION_FAILED));
      default:        command_allowed = 1'b0;
    endcase
  end

  assign all_idle_now  = ~|(open_vector | drain_vector | pointer_vector | committed_vector | freeing_vector);
  assign command_write = creg_valid & ~initializing & creg_write & (word == WORD_COMMAND) & command_allowed;
  assign pool_write    = creg_valid & ~initializing & creg_write & all_idle_now
                       & ((word == WORD_POOL_LO) | (word == WORD_POOL_HI));

  logic        do_open;
  logic        do_commit;
  logic        do_abort;

  assign do_open   = command_write & (command_code == COMMAND_OPEN);
  assign do_commit = command_write & (command_code == COMMAND_COMMIT);
  assign do_abort  = command_write & (command_code == COMMAND_ABORT);

  // ---------------------------------------------------------------------------
  // Commit sequencer
  // ---------------------------------------------------------------------------

  // The candidate is chosen a cycle ahead. A region in DRAIN takes no new
  // stamps, so its count of writes in flight cannot rise in between. A
  // write of the region in I holds the choice whether or not it is stamped,
  // which keeps the stamp lookup off this path.
  logic [MAX_REGIONS-1:0] ready_to_point;
  logic                   choice_valid;
  logic [5:0]             choice;
  logic                   candidate_valid;
  logic [5:0]             candidate;

  always_comb begin
    ready_to_point = '0;
    for (int r = 0; r < NUM_REGIONS; r++) begin
      ready_to_point[r] = drain_vector[r]
                        & (in_flight[r] == 6'd0)
                        & ~(arriving_valid & stamp_rows[r]);
    end
  end

  logic [NUM_REGIONS-1:0] choice_onehot;
  logic [NUM_REGIONS-1:0] candidate_onehot;

  always_comb begin
    choice = '0;
    for (int r = 0; r < NUM_REGIONS; r++) begin
      choice_onehot[r] = ready_to_point[r] & ~(|(ready_to_point[NUM_REGIONS-1:0] & ((NUM_REGIONS'(1) << r) - 1'b1)));
      choice           = choice | (choice_onehot[r] ? 6'(r) : 6'd0);
    end
  end

  assign choice_valid = |ready_to_point;

  // Dropped once granted, or when its region has left DRAIN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid  <= 1'b0;
      candidate        <= '0;
      candidate_onehot <= '0;
    end else begin
      candidate_valid  <= choice_valid & ~(pointer_request & pointer_grant & (|(choice_onehot & candidate_onehot)));
      candidate        <= choice;
      candidate_onehot <= choice_onehot;
    end
  end

  logic [31:0] sequence_number;
  logic [39:0] pointer_line_base;
  logic [27:0] pointer_line_high_next;
  logic [39:0] pool_plus_one;
  logic [12:0] pointer_line_low;

  // The increments are 40 bits wide, of which only the low part is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] sequence_next;
  logic [39:0] pool_high_plus_one;
  logic [39:0] pointer_high_plus_one;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sequence_next = increment({8'd0, sequence_number});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= 32'd1;
    end else if (pointer_request && pointer_grant) begin
      sequence_number <= sequence_next[31:0];
    end
  end

  // Pointer lines start at pool offset 4097, taken as one increment of the
  // whole base and one of its upper part, each in its own cycle. The pool
  // base moves only while every region is IDLE, so the pointer lines' base
  // can follow it three cycles late.
  logic [39:0] pool_plus_one_held;

  assign pool_plus_one         = increment(pool_base);
  assign pool_high_plus_one    = increment({12'd0, pool_plus_one_held[39:12]});
  assign pointer_high_plus_one = increment({12'd0, pointer_line_base[39:12]});

  always_ff @(posedge clk) begin
    pool_plus_one_held     <= pool_plus_one;
    pointer_line_base      <= {pool_high_plus_one[27:0], pool_plus_one_held[11:0]};
    pointer_line_high_next <= pointer_high_plus_one[27:0];
  end

  assign pointer_line_low = add_12(pointer_line_base[11:0], {6'd0, candidate});
  assign pointer_request  = candidate_valid & (|(drain_vector[NUM_REGIONS-1:0] & candidate_onehot)) & ~initializing;
  assign pointer_addr     = {pointer_line_low[12] ? pointer_line_high_next : pointer_line_base[39:12],
                             pointer_line_low[11:0]};
  assign pointer_region   = candidate;
  assign pointer_tag      = {TAG_WINDOW, TAG_KIND_POINTER, candidate};
  assign pointer_data     = {sequence_number, 26'd0, candidate};

  logic [4:0] pointer_wait;

  always_ff @(posedge clk) begin
    if (!rst_n || !pointer_request || pointer_grant || gap_issued) begin
      pointer_wait <= '0;
    end else if (pointer_wait != 5'(STARVE_LIMIT)) begin
      pointer_wait <= pointer_wait + 5'd1;
    end
  end

  assign pointer_gap_request = (pointer_wait == 5'(STARVE_LIMIT));

  // ---------------------------------------------------------------------------
  // State transitions
  // ---------------------------------------------------------------------------

  logic [MAX_REGIONS-1:0] fails;
  logic [NUM_REGIONS-1:0] fail_rows;

  assign fail_rows = NUM_REGIONS'(1) << fail_region;

  // A failure counts only while its region is OPEN or DRAIN
  always_comb begin
    fails = '0;
    for (int r = 0; r < NUM_REGIONS; r++) begin
      fails[r] = fail_valid & fail_rows[r] & (open_vector[r] | drain_vector[r]);
    end
  end

  // Released parked writes are told a cycle later. A write parking in the
  // meantime sees its region's new state instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_fail_valid  <= 1'b0;
      release_abort_valid <= 1'b0;
    end else begin
      release_fail_valid  <= fail_valid & fails[fail_region] & ~(do_abort & command_region == fail_region);
      release_abort_valid <= do_abort & (command_state == REGION_OPEN);
    end
  end

  always_ff @(posedge clk) begin
    release_fail_region  <= fail_region;
    release_abort_region <= command_region;
  end

  // ---------------------------------------------------------------------------
  // Live and in-flight counts
  // ---------------------------------------------------------------------------

  // An allocation from stage A and a freed entry, applied row by row in the
  // rows below
  logic       side_free_valid;
  logic [5:0] side_free_region;

  assign side_free_valid  = ack_free_valid | walker_free_valid;
  assign side_free_region = ack_free_valid ? ack_free_region : walker_free_region;

  // ---------------------------------------------------------------------------
  // Rows
  // ---------------------------------------------------------------------------

  // Each event's region is decoded once for all rows
  logic [NUM_REGIONS-1:0] command_rows;
  logic [NUM_REGIONS-1:0] count_rows;
  logic [NUM_REGIONS-1:0] side_rows;
  logic [NUM_REGIONS-1:0] settle_rows;
  logic [NUM_REGIONS-1:0] commit_rows;

  assign command_rows = NUM_REGIONS'(1) << command_region;
  assign count_rows   = NUM_REGIONS'(1) << count_region;
  assign side_rows    = NUM_REGIONS'(1) << side_free_region;
  assign settle_rows  = NUM_REGIONS'(1) << settle_region;
  assign commit_rows  = NUM_REGIONS'(1) << commit_now_region;

  for (genvar r = 0; r < NUM_REGIONS; r++) begin : g_row
    logic [2:0]  row_state;
    logic [3:0]  row_flags;
    logic [12:0] row_live;
    logic [5:0]  row_in_flight;
    logic [12:0] live_up;
    logic [12:0] live_down;
    logic        opened;
    logic        aborted;
    logic        committed;
    logic        emptied;
    logic        finished;
    logic        up;
    logic        down;
    logic        stamped;
    logic        settled;

    assign opened    = do_open & command_rows[r];
    assign aborted   = do_abort & command_rows[r];
    assign committed = do_commit & command_rows[r];

    // Back to IDLE on a zero count, or after a whole pass of the walker has
    // found no entry of the region. The count alone cannot tell, because an
    // entry lost to a retired way stays counted.
    assign emptied  = (row_live == 13'd0) | swept_vector[r];
    assign finished = emptied
                    & ((row_state == REGION_COMMITTED)
                       | ((row_state == REGION_ABORTING) & (row_in_flight == 6'd0) & ~(arriving_valid & stamp_rows[r])));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_state <= REGION_IDLE;
        row_flags <= '0;
      end else if (opened) begin
        row_state <= REGION_OPEN;
        row_flags <= '0;
      end else if (aborted) begin
        row_state <= REGION_ABORTING;
        if (fails[r]) begin
          row_flags[2:0] <= row_flags[2:0] | fail_cause;
        end
      end else if (fails[r]) begin
        row_state      <= REGION_FAILED;
        row_flags[2:0] <= row_flags[2:0] | fail_cause;
        if (row_state == REGION_DRAIN || committed) begin
          row_flags[FLAG_COMMIT_FAILED] <= 1'b1;
        end
      end else if (committed) begin
        row_state <= REGION_DRAIN;
      end else if (pointer_request && pointer_grant && candidate_onehot[r]) begin
        row_state <= REGION_PTR;
      end else if (commit_now_valid && commit_rows[r]) begin
        row_state <= REGION_COMMITTED;
      end else if (finished) begin
        row_state <= REGION_IDLE;
      end
    end

    // The candidates depend on the count alone and settle while the events
    // arrive, so plain adders serve.
    assign live_up   = row_live + 13'd1;
    assign live_down = row_live - 13'd1;

    // The count never falls below zero
    assign up   = count_valid & count_rows[r];
    assign down = side_free_valid & side_rows[r] & (row_live != 13'd0);

    always_ff @(posedge clk) begin
      if (!rst_n || opened || finished) begin
        row_live <= '0;
      end else if (up && !down) begin
        row_live <= live_up;
      end else if (down && !up) begin
        row_live <= live_down;
      end
    end

    assign stamped = stamp_valid & stamp_rows[r];
    assign settled = settle_valid & settle_rows[r];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_in_flight <= '0;
      end else if (stamped && !settled) begin
        row_in_flight <= row_in_flight + 6'd1;
      end else if (settled && !stamped) begin
        row_in_flight <= row_in_flight - 6'd1;
      end
    end

    assign state[r]     = row_state;
    assign flags[r]     = row_flags;
    assign live[r]      = row_live;
    assign in_flight[r] = row_in_flight;
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic [14:0] inject_register;

  // The base's upper part plus one is kept beside it for the carry-select
  // adders of the shadow, copy and pointer addresses.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] pool_high_lo_write;
  logic [39:0] pool_high_hi_write;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pool_high_lo_write = increment({12'd0, pool_base[39:32], creg_wdata[31:12]});
  assign pool_high_hi_write = increment({12'd0, creg_wdata[7:0], pool_base[31:12]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_base      <= '0;
      pool_high_next <= 28'd1;
    end else if (pool_write && word == WORD_POOL_LO) begin
      pool_base[31:0] <= creg_wdata;
      pool_high_next  <= pool_high_lo_write[27:0];
    end else if (pool_write && word == WORD_POOL_HI) begin
      pool_base[39:32] <= creg_wdata[7:0];
      pool_high_next   <= pool_high_hi_write[27:0];
    end
  end

  // The code word mask is decoded as the register is written, so that the
  // banks' write data see a register.
  logic [63:0] inject_decoded;

  always_comb begin
    inject_decoded = '0;
    if (creg_wdata[6]) begin
      inject_decoded[creg_wdata[5:0]] = 1'b1;
    end
    if (creg_wdata[14]) begin
      inject_decoded[creg_wdata[13:8]] = inject_decoded[creg_wdata[13:8]] ^ 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_register <= '0;
      inject_code     <= '0;
    end else if (creg_valid && !initializing && creg_write && word == WORD_INJECT) begin
      inject_register <= {creg_wdata[14:8], 1'b0, creg_wdata[6:0]};
      inject_code     <= inject_decoded;
    end else if (inject_used) begin
      inject_register <= '0;
      inject_code     <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [15:0] discard_count;
  logic [15:0] drop_count;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [15:0] stray_count;
  logic        pointer_stray;

  // A pointer acknowledge for a region not in PTR is stray
  assign pointer_stray = ack_pointer_valid & ~commit_now_valid;

  logic clear_discard;
  logic clear_drop;
  logic clear_corrected;
  logic clear_uncorrectable;
  logic clear_stray;

  assign clear_discard       = creg_valid & ~initializing & creg_write & (word == WORD_DISCARD);
  assign clear_drop          = creg_valid & ~initializing & creg_write & (word == WORD_DROP);
  assign clear_corrected     = creg_valid & ~initializing & creg_write & (word == WORD_CORRECTED);
  assign clear_uncorrectable = creg_valid & ~initializing & creg_write & (word == WORD_UNCORR);
  assign clear_stray         = creg_valid & ~initializing & creg_write & (word == WORD_STRAY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_count       <= '0;
      drop_count          <= '0;
      corrected_count     <= '0;
      uncorrectable_count <= '0;
      stray_count         <= '0;
    end else begin
      discard_count       <= saturate_add(clear_discard ? 16'd0 : discard_count, {1'b0, count_discard});
      drop_count          <= saturate_add(clear_drop ? 16'd0 : drop_count, {1'b0, count_drop});
      corrected_count     <= saturate_add(clear_corrected ? 16'd0 : corrected_count, count_corrected);
      uncorrectable_count <= saturate_add(clear_uncorrectable ? 16'd0 : uncorrectable_count, count_uncorrectable);
      stray_count         <= saturate_add(clear_stray ? 16'd0 : stray_count,
                                          2'(count_stray) + 2'(pointer_stray));
    end
  end

  // ---------------------------------------------------------------------------
  // Register reads and answers
  // ---------------------------------------------------------------------------

  logic [31:0] read_data;
  logic        access_error;
  logic [31:0] status_word;

  always_comb begin
    status_word = '0;
    if (32'(status_region) < NUM_REGIONS) begin
      status_word[2:0]   = state[ROW_BITS'(status_region)];
      status_word[7:4]   = flags[ROW_BITS'(status_region)];
      status_word[28:16] = live[ROW_BITS'(status_region)];
    end
  end

  always_comb begin
    read_data    = '0;
    access_error = 1'b0;
    if (word_status) begin
      read_data    = status_word;
    end else begin
      case (word)
        WORD_POOL_LO:   begin
          read_data    = pool_base[31:0];
          access_error = creg_write & ~all_idle_now;
        end
        WORD_POOL_HI:   begin
          read_data    = {24'd0, pool_base[39:32]};
          access_error = creg_write & ~all_idle_now;
        end
        WORD_COMMAND:   begin
          access_error = creg_write & ~command_allowed;
        end
        WORD_INJECT:    read_data = {17'd0, inject_register};
        WORD_DISCARD:   read_data = {16'd0, discard_count};
        WORD_DROP:      read_data = {16'd0, drop_count};
        WORD_CORRECTED: read_data = {16'd0, corrected_count};
        WORD_UNCORR:    read_data = {16'd0, uncorrectable_count};
        WORD_STRAY:     read_data = {16'd0, stray_count};
        default:        access_error = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      creg_done <= 1'b0;
      creg_err  <= 1'b0;
    end else begin
      creg_done <= creg_valid;
      creg_err  <= creg_valid & (access_error | initializing);
    end
  end

  always_ff @(posedge clk) begin
    if (creg_valid) begin
      creg_rdata <= (creg_write | initializing) ? 32'd0 : read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_idle <= 1'b1;
    end else begin
      all_idle <= all_idle_now;
    end
  end

  // Holds its value through reset and initialization, so that the APB side
  // can see that a reset arrived while a region was past its commit point.
  always_ff @(posedge clk) begin
    if (rst_n && !initializing) begin
      past_commit <= |(drain_vector | pointer_vector | committed_vector);
    end
  end

endmodule
