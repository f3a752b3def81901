// =============================================================================
// remapper_ingress.sv: stage I, acceptance credits and replay entry
// =============================================================================

module remapper_ingress
  import remapper_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          initializing,

  // Host requests
  input  logic                          host_req_valid,
  output logic                          host_req_ready,
  input  logic [2:0]                    host_req_opcode,
  input  logic [39:0]                   host_req_addr,
  input  logic [5:0]                    host_req_region,
  input  logic [15:0]                   host_req_tag,
  input  logic [511:0]                  host_req_wdata,

  // Stamping
  input  logic [MAX_REGIONS-1:0]        open_vector,
  output logic                          stamp_valid,
  output logic [5:0]                    stamp_region,
  output logic                          arriving_valid,

  // Egress slots and write data
  input  logic [4:0]                    slot_next,
  input  logic [4:0]                    slot_free_count,
  output logic                          slot_take,
  output logic                          wdata_valid,
  output logic [4:0]                    wdata_slot,
  output logic [511:0]                  wdata,

  // Replays from the parking queue
  input  logic                          replay_valid,
  input  request_t                      replay_request,
  output logic                          replay_take,

  // Credits
  input  logic [BANKS-1:0][2:0]         bank_occupancy,
  input  logic [BANKS-1:0]              unreserved_update,
  /* verilator lint_off UNUSEDSIGNAL */
  input  request_t                      a_request,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]                    park_busy_count,
  output logic [BANKS-1:0]              side_room,
  input  logic [BANKS-1:0]              side_hold,

  // Gaps for internal work
  input  logic                          gap_request_internal,
  input  logic                          gap_request_replay,
  output logic                          gap_issued,

  // Stage H
  output request_t                      h_request
);

  // ---------------------------------------------------------------------------
  // Stage I registers
  // ---------------------------------------------------------------------------

  logic         accept;
  logic         i_valid;
  logic [2:0]   i_opcode;
  logic [39:0]  i_addr;
  logic [5:0]   i_region;
  logic [15:0]  i_tag;
  logic [511:0] i_wdata;
  logic         i_clk;

  assign accept = host_req_valid & host_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_valid <= 1'b0;
    end else begin
      i_valid <= accept;
    end
  end

  // The pins reach the flops with nothing in between but this gate
  remapper_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (i_clk)
  );

  always_ff @(posedge i_clk) begin
    i_opcode <= host_req_opcode;
    i_addr   <= host_req_addr;
    i_region <= host_req_region;
    i_tag    <= host_req_tag;
    i_wdata  <= host_req_wdata;
  end

  // ---------------------------------------------------------------------------
  // Stage I
  // ---------------------------------------------------------------------------

  logic [MAX_REGIONS-1:0] open_before;
  request_t               h_request_next;
  logic                   i_drop;
  logic                   i_write_data;
  logic                   i_region_write;
  logic [2:0]             i_bank;
  logic [7:0]             i_set;

  // Region states as they were before the acceptance edge
  always_ff @(posedge clk) begin
    open_before <= open_vector;
  end

  remapper_hash u_hash (
    .addr (i_addr),
    .bank (i_bank),
    .set  (i_set)
  );

  assign i_drop         = i_opcode[2] | (i_tag[15:8] == TAG_WINDOW);
  assign i_write_data   = ~i_drop & i_opcode[0];
  assign i_region_write = ~i_drop & (i_opcode[1:0] == HOST_REGION_WRITE[1:0]);

  assign stamp_valid  = i_valid & i_region_write & open_before[i_region];
  assign stamp_region = i_region;

  // Any region write in I, stamped or not, for checks that may be early
  assign arriving_valid = i_valid & i_region_write;

  assign slot_take   = i_valid;
  assign wdata_valid = i_valid & i_write_data;
  assign wdata_slot  = slot_next;
  assign wdata       = i_wdata;

  // ---------------------------------------------------------------------------
  // Gaps
  // ---------------------------------------------------------------------------

  // A gap is one cycle long. A copy or pointer write passes an empty egress
  // queue like a host request, so one empty stage A is enough for it.
  logic       gap_recent;
  logic [1:0] hole_internal;

  assign gap_issued = (gap_request_internal | gap_request_replay) & ~gap_recent & ~initializing;

  // The gap shows as an empty stage I two cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_recent    <= 1'b0;
      hole_internal <= '0;
    end else begin
      gap_recent    <= gap_issued;
      hole_internal <= {hole_internal[0], gap_issued & gap_request_internal};
    end
  end

  // ---------------------------------------------------------------------------
  // Update buffer room
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][3:0]  writes_in_flight;
  logic [BANKS-1:0]       i_writes;
  logic [BANKS-1:0][4:0]  reserved;
  logic [BANKS-1:0]       bank_ready;
  logic                   replay_room;
  logic                   a_region_write;

  assign a_region_write = a_request.valid & ~a_request.drop & (a_request.kind == HOST_REGION_WRITE[1:0]);

  // A waiting replay is counted as if it entered this cycle. The updates of
  // this cycle arrive late, so each bound is prepared for both cases.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      i_writes[b] = (i_valid & i_region_write & (i_bank == 3'(b)))
                  | (~i_valid & replay_valid & (replay_request.bank == 3'(b)));
      reserved[b] = 5'(bank_occupancy[b])
                  + 5'(writes_in_flight[b])
                  + 5'(i_writes[b])
                  + 5'(host_req_ready);
      bank_ready[b] = (unreserved_update[b] | side_hold[b]) ? (reserved[b] <= 5'(UPDATE_DEPTH - 2))
                                                            : (reserved[b] <= 5'(UPDATE_DEPTH - 1));
    end
  end

  // Counted without the request in I, since a replay enters only when I is empty
  logic [BANKS-1:0] side_kept;
  logic [4:0]       replay_reserved;

  assign replay_reserved = 5'(bank_occupancy[replay_request.bank]) + 5'(writes_in_flight[replay_request.bank])
                         + 5'd1 + 5'(host_req_ready);
  assign replay_room     = (side_hold[replay_request.bank] | side_kept[replay_request.bank])
                         ? (replay_reserved <= 5'(UPDATE_DEPTH - 1))
                         : (replay_reserved <= 5'(UPDATE_DEPTH));
  assign replay_take = ~i_valid & replay_valid & ~hole_internal[1] & replay_room & ~initializing;

  logic h_region_write;

  assign h_region_write = (i_valid & i_region_write) | replay_take;

  logic [BANKS-1:0][3:0] writes_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      writes_next[b] = writes_in_flight[b]
                     + 4'(h_region_write & (h_request_next.bank == 3'(b)))
                     - 4'(a_region_write & (a_request.bank == 3'(b)));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        writes_in_flight[b] <= '0;
      end else begin
        writes_in_flight[b] <= writes_next[b];
      end
    end
  end

  // Room for a side update or a read's write-back, from registers. It is
  // taken one cycle ahead with a margin of one request at I and one at the
  // pins, so that the update port's enables do not wait for these sums.
  // The late terms, this cycle's updates and ready, select among bounds
  // prepared without them.
  //
  // A bank that keeps an entry for a starved side update drops the margin at
  // I when ready is low, as no request can enter I at the next edge. A replay
  // that could enter I then is held back by the kept entry instead.
  logic             ready_next;
  logic [BANKS-1:0] side_room_next;
  logic [BANKS-1:0] keep_open;
  logic [BANKS-1:0] settled_le0;
  logic [BANKS-1:0] settled_le1;
  logic [BANKS-1:0] settled_le2;
  logic [BANKS-1:0] settled_le3;

  assign keep_open = side_hold & {BANKS{~host_req_ready}};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [4:0] settled;
      settled        = 5'(bank_occupancy[b])
                     + 5'(a_region_write & (a_request.bank == 3'(b)))
                     + 5'(writes_next[b]);
      settled_le0[b] = (settled == 5'd0);
      settled_le1[b] = (settled <= 5'd1);
      settled_le2[b] = (settled <= 5'(UPDATE_DEPTH - 2));
      settled_le3[b] = (settled <= 5'(UPDATE_DEPTH - 1));
      case ({unreserved_update[b], ready_next})
        2'b00:   side_room_next[b] = keep_open[b] ? settled_le3[b] : settled_le2[b];
        2'b11:   side_room_next[b] = keep_open[b] ? settled_le1[b] : settled_le0[b];
        default: side_room_next[b] = keep_open[b] ? settled_le2[b] : settled_le1[b];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_room <= '0;
      side_kept <= '0;
    end else begin
      side_room <= side_room_next;
      side_kept <= keep_open;
    end
  end

  // ---------------------------------------------------------------------------
  // Parking and data slot credits
  // ---------------------------------------------------------------------------

  logic [2:0] new_in_flight;
  logic [5:0] park_reserved;
  logic       park_ready;
  logic       slot_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_in_flight <= '0;
    end else begin
      new_in_flight <= new_in_flight + {2'd0, i_valid} - {2'd0, a_request.valid & ~a_request.replay};
    end
  end

  assign park_reserved = 6'(park_busy_count) + 6'(new_in_flight) + 6'(i_valid) + 6'(host_req_ready);
  assign park_ready    = (park_reserved + 6'd1) <= 6'(PARK_SLOTS);
  assign slot_ready    = (6'(slot_free_count) >= 6'(i_valid) + 6'(host_req_ready) + 6'd1);

  assign ready_next = ~initializing & ~gap_issued & slot_ready & park_ready & (&bank_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_req_ready <= 1'b0;
    end else begin
      host_req_ready <= ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage H registers
  // ---------------------------------------------------------------------------

  always_comb begin
    h_request_next = '0;
    if (i_valid) begin
      h_request_next.valid  = 1'b1;
      h_request_next.drop   = i_drop;
      h_request_next.kind   = i_opcode[1:0];
      h_request_next.stamp  = stamp_valid;
      h_request_next.addr   = i_addr;
      h_request_next.region = i_region;
      h_request_next.tag    = i_tag;
      h_request_next.slot   = slot_next;
      h_request_next.bank   = i_bank;
      h_request_next.set    = i_set;
    end else if (replay_take) begin
      h_request_next = replay_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_request.valid <= 1'b0;
    end else begin
      h_request.valid <= h_request_next.valid;
    end
  end

  always_ff @(posedge clk) begin
    h_request[$bits(request_t)-2:0] <= h_request_next[$bits(request_t)-2:0];
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Every acceptance finds a free data slot
  assert property (@(posedge clk) disable iff (!rst_n) !i_valid || slot_free_count != 5'd0);

endmodule
