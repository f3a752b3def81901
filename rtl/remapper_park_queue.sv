// =============================================================================
// remapper_park_queue.sv: parked region writes and their replays
// =============================================================================

module remapper_park_queue
  import remapper_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Query of the request in H
  /* verilator lint_off UNUSEDSIGNAL */
  input  request_t                 query,
  output logic [PARK_SLOTS-1:0]    query_set_match,
  output logic [PARK_SLOTS-1:0]    query_line_match,

  // Parking and leaving at A
  input  logic                     park_valid,
  input  request_t                 park_request,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     leave_valid,
  input  logic [3:0]               leave_slot,
  output logic [3:0]               allocate_slot,

  // Release events: a way of the set freed or retired, or the region released
  input  logic [2:0]               wake_valid,
  input  logic [2:0][2:0]          wake_bank,
  input  logic [2:0][7:0]          wake_set,
  input  logic [1:0]               release_valid,
  input  logic [1:0][5:0]          release_region,
  input  logic [MAX_REGIONS-1:0]   writable_vector,

  // Replay into the ingress
  output logic                     replay_valid,
  output request_t                 replay_request,
  input  logic                     replay_take,
  output logic                     replay_gap_request,
  input  logic                     gap_issued,

  output logic [4:0]               busy_count
);

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  logic [PARK_SLOTS-1:0]  busy;
  logic [PARK_SLOTS-1:0]  in_flight;
  logic [PARK_SLOTS-1:0]  ready;
  logic [PARK_SLOTS-1:0]  ahead [PARK_SLOTS];
  logic [PARK_SLOTS-1:0]  ahead_own [PARK_SLOTS];

  // The line is kept as its tag, bank and set, from which the address follows
  logic [2:0]             slot_bank   [PARK_SLOTS];
  logic [7:0]             slot_set    [PARK_SLOTS];
  logic [28:0]            slot_line   [PARK_SLOTS];
  logic [5:0]             slot_region [PARK_SLOTS];
  logic [15:0]            slot_tag    [PARK_SLOTS];
  logic [4:0]             slot_data   [PARK_SLOTS];
  logic                   slot_stamp  [PARK_SLOTS];

  // ---------------------------------------------------------------------------
  // Query
  // ---------------------------------------------------------------------------

  // A write waits only for earlier parked writes of its own region
  logic [PARK_SLOTS-1:0] leaving;
  logic [PARK_SLOTS-1:0] query_same_set;

  always_comb begin
    for (int s = 0; s < PARK_SLOTS; s++) begin
      leaving[s]        = leave_valid & (leave_slot == 4'(s));
      query_same_set[s] = busy[s]
                        & (slot_bank[s] == query.bank)
                        & (slot_set[s] == query.set)
                        & (slot_region[s] == query.region);
    end
  end

  always_comb begin
    if (query.replay) begin
      query_set_match  = ahead_own[query.park_slot] & ~leaving;
      query_line_match = '0;
    end else begin
      query_set_match  = query_same_set & ~leaving;
      for (int s = 0; s < PARK_SLOTS; s++) begin
        query_line_match[s] = query_same_set[s]
                            & ~leaving[s]
                            & (slot_line[s] == query.addr[39:11]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  function automatic logic event_match(
    input logic [2:0]       bank,
    input logic [7:0]       set,
    input logic [5:0]       region,
    input logic [2:0]       wake_valid_in,
    input logic [2:0][2:0]  wake_bank_in,
    input logic [2:0][7:0]  wake_set_in,
    input logic [1:0]       release_valid_in,
    input logic [1:0][5:0]  release_region_in
  );
    logic hit;
    hit = 1'b0;
    for (int e = 0; e < 3; e++) begin
      hit = hit | (wake_valid_in[e] & (wake_bank_in[e] == bank) & (wake_set_in[e] == set));
    end
    for (int e = 0; e < 2; e++) begin
      hit = hit | (release_valid_in[e] & (release_region_in[e] == region));
    end
    return hit;
  endfunction

  logic [PARK_SLOTS-1:0] woken;

  always_comb begin
    for (int s = 0; s < PARK_SLOTS; s++) begin
      woken[s] = event_match(slot_bank[s], slot_set[s], slot_region[s], wake_valid, wake_bank,
                             wake_set, release_valid, release_region)
               | (|(ahead[s] & leaving));
    end
  end

  // ---------------------------------------------------------------------------
  // Parking
  // ---------------------------------------------------------------------------

  logic                  park_new;
  logic [3:0]            park_slot;
  logic                  park_woken;
  logic [PARK_SLOTS-1:0] park_ahead;
  logic [PARK_SLOTS-1:0] park_ahead_own;

  always_comb begin
    allocate_slot = '0;
    for (int s = PARK_SLOTS - 1; s >= 0; s--) begin
      if (!busy[s]) begin
        allocate_slot = 4'(s);
      end
    end
  end

  assign park_new   = park_valid & ~park_request.replay;
  assign park_slot  = park_new ? allocate_slot : park_request.park_slot;

  // A region that stopped taking writes since the decision frees its write at once
  assign park_woken = event_match(park_request.bank, park_request.set, park_request.region, wake_valid,
                                  wake_bank, wake_set, release_valid, release_region)
                    | ~writable_vector[park_request.region];

  always_comb begin
    for (int s = 0; s < PARK_SLOTS; s++) begin
      park_ahead[s]     = busy[s]
                        & ~leaving[s]
                        & (slot_bank[s] == park_request.bank)
                        & (slot_set[s] == park_request.set);
      park_ahead_own[s] = park_ahead[s] & (slot_region[s] == park_request.region);
    end
  end

  // ---------------------------------------------------------------------------
  // Replay staging
  // ---------------------------------------------------------------------------

  logic [PARK_SLOTS-1:0] eligible;
  logic                  stage_valid;
  logic [3:0]            stage_slot;
  logic                  stage_now;

  always_comb begin
    for (int s = 0; s < PARK_SLOTS; s++) begin
      eligible[s] = busy[s] & ready[s] & ~in_flight[s] & (ahead_own[s] == '0);
    end
  end

  always_comb begin
    stage_valid = 1'b0;
    stage_slot  = '0;
    for (int s = PARK_SLOTS - 1; s >= 0; s--) begin
      if (eligible[s]) begin
        stage_valid = 1'b1;
        stage_slot  = 4'(s);
      end
    end
  end

  assign stage_now = stage_valid & (~replay_valid | replay_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else if (stage_now) begin
      replay_valid <= 1'b1;
    end else if (replay_take) begin
      replay_valid <= 1'b0;
    end
  end

  // Fields that every replay shares are constants. As flip-flops without a
  // reset that load a constant, synthesis removed them, and the netlist
  // lacked those RTL registers.
  request_t replay_staged;

  always_ff @(posedge clk) begin
    if (stage_now) begin
      replay_staged.stamp     <= slot_stamp[stage_slot];
      replay_staged.addr      <= home_line(slot_line[stage_slot], slot_bank[stage_slot], slot_set[stage_slot]);
      replay_staged.region    <= slot_region[stage_slot];
      replay_staged.tag       <= slot_tag[stage_slot];
      replay_staged.slot      <= slot_data[stage_slot];
      replay_staged.park_slot <= stage_slot;
      replay_staged.bank      <= slot_bank[stage_slot];
      replay_staged.set       <= slot_set[stage_slot];
    end
  end

  always_comb begin
    replay_request        = replay_staged;
    replay_request.valid  = 1'b1;
    replay_request.replay = 1'b1;
    replay_request.drop   = 1'b0;
    replay_request.kind   = HOST_REGION_WRITE[1:0];
  end

  logic [4:0] replay_wait;

  always_ff @(posedge clk) begin
    if (!rst_n || !replay_valid || replay_take || gap_issued) begin
      replay_wait <= '0;
    end else if (replay_wait != 5'(STARVE_LIMIT)) begin
      replay_wait <= replay_wait + 5'd1;
    end
  end

  assign replay_gap_request = (replay_wait == 5'(STARVE_LIMIT));

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int s = 0; s < PARK_SLOTS; s++) begin
      if (!rst_n) begin
        busy[s]      <= 1'b0;
        in_flight[s] <= 1'b0;
        ready[s]     <= 1'b0;
        ahead[s]     <= '0;
        ahead_own[s] <= '0;
      end else if (park_valid && park_slot == 4'(s)) begin
        busy[s]      <= 1'b1;
        in_flight[s] <= 1'b0;
        ready[s]     <= park_woken;
        if (park_new) begin
          ahead[s]     <= park_ahead;
          ahead_own[s] <= park_ahead_own;
        end else begin
          ahead[s]     <= ahead[s] & ~leaving;
          ahead_own[s] <= ahead_own[s] & ~leaving;
        end
      end else if (leaving[s]) begin
        busy[s]      <= 1'b0;
        in_flight[s] <= 1'b0;
        ready[s]     <= 1'b0;
        ahead[s]     <= '0;
        ahead_own[s] <= '0;
      end else begin
        if (stage_now && stage_slot == 4'(s)) begin
          in_flight[s] <= 1'b1;
          ready[s]     <= 1'b0;
        end else if (!in_flight[s] && woken[s]) begin
          ready[s] <= 1'b1;
        end
        ahead[s]     <= ahead[s] & ~leaving;
        ahead_own[s] <= ahead_own[s] & ~leaving;
      end
    end
  end

  // Slot fields are written through their own clock gates
  for (genvar s = 0; s < PARK_SLOTS; s++) begin : g_slot
    logic        slot_clk;
    logic [2:0]  bank;
    logic [7:0]  set;
    logic [28:0] line;
    logic [5:0]  region;
    logic [15:0] tag;
    logic [4:0]  data;
    logic        stamp;

    remapper_clock_gate u_gate (
      .clk         (clk),
      .enable      (park_new & (allocate_slot == 4'(s))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      bank   <= park_request.bank;
      set    <= park_request.set;
      line   <= park_request.addr[39:11];
      region <= park_request.region;
      tag    <= park_request.tag;
      data   <= park_request.slot;
      stamp  <= park_request.stamp;
    end

    assign slot_bank[s]   = bank;
    assign slot_set[s]    = set;
    assign slot_line[s]   = line;
    assign slot_region[s] = region;
    assign slot_tag[s]    = tag;
    assign slot_data[s]   = data;
    assign slot_stamp[s]  = stamp;
  end

  // Kept as a count, since a slot is taken only by a new park and freed only
  // by a leave, never both for one request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= '0;
    end else begin
      busy_count <= busy_count + 5'(park_new) - 5'(leave_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Reservation at acceptance keeps a slot free for every new park
  assert property (@(posedge clk) disable iff (!rst_n) !park_new || !busy[allocate_slot]);

endmodule
