// =============================================================================
// remapper_model.sv: reference model and checker of the remapper
// =============================================================================

package remapper_model_pkg;

  // ===========================================================================
  // Encodings
  // ===========================================================================

  localparam int HOST_READ         = 0;
  localparam int HOST_WRITE        = 1;
  localparam int HOST_REGION_READ  = 2;
  localparam int HOST_REGION_WRITE = 3;

  localparam int MEDIA_READ      = 0;
  localparam int MEDIA_WRITE     = 1;
  localparam int MEDIA_COPY      = 2;
  localparam int MEDIA_PTR_WRITE = 3;

  localparam int IDLE      = 0;
  localparam int OPEN      = 1;
  localparam int DRAIN     = 2;
  localparam int PTR       = 3;
  localparam int COMMITTED = 4;
  localparam int FAILED    = 5;
  localparam int ABORTING  = 6;

  localparam int M_IDLE      = 1 << IDLE;
  localparam int M_OPEN      = 1 << OPEN;
  localparam int M_DRAIN     = 1 << DRAIN;
  localparam int M_PTR       = 1 << PTR;
  localparam int M_COMMITTED = 1 << COMMITTED;
  localparam int M_FAILED    = 1 << FAILED;
  localparam int M_ABORTING  = 1 << ABORTING;

  localparam int FLAG_OVERFLOW      = 32'h10;
  localparam int FLAG_CONFLICT      = 32'h20;
  localparam int FLAG_ECC           = 32'h40;
  localparam int FLAG_COMMIT_FAILED = 32'h80;

  localparam int CMD_OPEN   = 1;
  localparam int CMD_COMMIT = 2;
  localparam int CMD_ABORT  = 3;

  localparam int ENTRY_LIVE    = 1;
  localparam int ENTRY_COPYING = 2;

  localparam bit [15:0] TAG_COPY   = 16'hFF00;
  localparam bit [15:0] TAG_PTR    = 16'hFF40;
  localparam bit [15:0] TAG_UNUSED = 16'hFF80;

  localparam bit [11:0] REG_ID              = 12'h000;
  localparam bit [11:0] REG_STATUS          = 12'h004;
  localparam bit [11:0] REG_STATUS_CLEAR    = 12'h008;
  localparam bit [11:0] REG_CONFIG          = 12'h00C;
  localparam bit [11:0] REG_POOL_BASE_LO    = 12'h010;
  localparam bit [11:0] REG_POOL_BASE_HI    = 12'h014;
  localparam bit [11:0] REG_COMMAND         = 12'h020;
  localparam bit [11:0] REG_ECC_INJECT      = 12'h024;
  localparam bit [11:0] REG_DISCARD_COUNT   = 12'h030;
  localparam bit [11:0] REG_DROP_COUNT      = 12'h034;
  localparam bit [11:0] REG_CORRECTED_COUNT = 12'h038;
  localparam bit [11:0] REG_UNCORR_COUNT    = 12'h03C;
  localparam bit [11:0] REG_STRAY_ACK_COUNT = 12'h040;
  localparam bit [11:0] REG_REGION_STATUS   = 12'h100;

  localparam bit [31:0] ID_VALUE = 32'h524D_0001;

  // the route is decided in the cycle after edge accept + 4
  localparam int DECIDE = 4;

  // clk edges counted at the falling edge, so every process reads a stable value
  int cycle = 0;

  // ===========================================================================
  // Hash, entry code and data tokens
  // ===========================================================================

  function automatic bit [10:0] fold(bit [28:0] tag);
    return tag[10:0] ^ tag[21:11] ^ {4'b0, tag[28:22]};
  endfunction

  function automatic bit [10:0] line_index(bit [39:0] line);
    return line[10:0] ^ fold(line[39:11]);
  endfunction

  function automatic int bank_of(bit [39:0] line);
    bit [10:0] index = line_index(line);
    return int'(index[2:0]);
  endfunction

  function automatic int set_of(bit [39:0] line);
    bit [10:0] index = line_index(line);
    return int'(index[10:3]);
  endfunction

  // the line with this tag that lands in the given bank and set
  function automatic bit [39:0] line_at(int bank, int set, bit [28:0] tag);
    bit [10:0] index = {set[7:0], bank[2:0]};
    return {tag, index ^ fold(tag)};
  endfunction

  // code-word position of entry data bit i (positions that are not powers of two)
  function automatic int code_position(int data_bit);
    int count = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == data_bit) return position;
        count++;
      end
    end
    return -1;
  endfunction

  function automatic bit [511:0] expand(bit [63:0] token);
    bit [511:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      data[lane*64 +: 64] = (lane == 0) ? token : token ^ (64'h9E37_79B9_7F4A_7C15 * (lane + 1));
    end
    return data;
  endfunction

  // content of a line that no request has written
  function automatic bit [63:0] initial_token(bit [39:0] line);
    return {8'hC3, 16'h0000, line};
  endfunction

  function automatic string state_name(int state);
    case (state)
      IDLE:      return "IDLE";
      OPEN:      return "OPEN";
      DRAIN:     return "DRAIN";
      PTR:       return "PTR";
      COMMITTED: return "COMMITTED";
      FAILED:    return "FAILED";
      ABORTING:  return "ABORTING";
      default:   return $sformatf("state%0d", state);
    endcase
  endfunction

  function automatic string mask_name(int mask);
    string text = "";
    for (int state = 0; state < 8; state++) begin
      if (mask[state]) text = (text == "") ? state_name(state) : {text, "|", state_name(state)};
    end
    return (text == "") ? "none" : text;
  endfunction

  function automatic string op_name(int opcode);
    case (opcode)
      HOST_READ:         return "READ";
      HOST_WRITE:        return "WRITE";
      HOST_REGION_READ:  return "REGION_READ";
      HOST_REGION_WRITE: return "REGION_WRITE";
      default:           return $sformatf("opcode%0d", opcode);
    endcase
  endfunction

  // ===========================================================================
  // Records
  // ===========================================================================

  typedef struct {
    int        accept;
    int        order;
    bit [2:0]  opcode;
    bit [39:0] line;
    bit [5:0]  region;
    bit [15:0] tag;
    bit [63:0] token;
    bit        clean;
    bit        measured;
  } host_record_t;

  typedef struct {
    int  region;
    int  epoch;
    int  pointer;
    int  state;
    bit  maybe_freed;
  } entry_t;

  // ===========================================================================
  // Model
  // ===========================================================================

  class remapper_model;

    // -------------------------------------------------------------------------
    // Configuration and results
    // -------------------------------------------------------------------------

    int        num_regions = 48;
    bit [39:0] pool_base   = 40'h0;

    int errors          = 0;
    int checks          = 0;
    int route_checks    = 0;
    int data_checks     = 0;
    int latency_checks  = 0;
    int latency_max     = 0;
    int measured_max    = 0;
    int measured_reads  = 0;
    int allocations     = 0;
    int copies          = 0;
    int commits         = 0;
    int pointer_writes  = 0;
    int discards_seen   = 0;
    int drops_seen      = 0;
    int strays_seen     = 0;
    int register_checks = 0;
    int max_messages    = 30;
    bit trace           = 0;

    // expected counters since their last clear
    int discard_count = 0;
    int drop_count    = 0;
    int stray_count   = 0;

    // -------------------------------------------------------------------------
    // Host requests in flight
    // -------------------------------------------------------------------------

    host_record_t pending[bit [15:0]];
    bit [15:0]    ordered[$];
    bit [15:0]    region_writes[$];
    int           next_order = 0;

    // -------------------------------------------------------------------------
    // Regions
    // -------------------------------------------------------------------------

    int        timeline_at[64][$];
    int        timeline_mask[64][$];
    int        epoch[64];
    bit        pointer_issued[64];
    int        commit_at[64];
    int        remaining[64];
    int        lost[64];
    int        flags_must[64];
    int        flags_may[64];
    int        commit_started[64];
    int        commit_begun[64];
    bit        fail_expected[64];
    int        command_index[64];
    int        command_before[64];
    int        command_reset[64];
    int        command_at[64];
    bit        opened_early[64];
    int        saved_must[64];
    int        saved_may[64];
    int        reset_count = 0;
    int        reset_at    = -1;
    bit [39:0] region_lines[64][$];
    bit [39:0] stale_lines[64][$];
    bit [63:0] region_data[bit [45:0]];
    bit        listed[bit [45:0]];

    // -------------------------------------------------------------------------
    // Table as learned from the media side
    // -------------------------------------------------------------------------

    entry_t    entries[bit [39:0]];
    bit [39:0] pointer_owner[int];
    bit [39:0] set_members[2048][$];
    int        set_retired[2048];
    bit        set_uncorrectable[2048];

    int        last_decision = 0;
    int        commit_event_at[$];
    int        commit_event_region[$];
    int        free_event_at[$];
    bit [39:0] free_event_line[$];
    bit        copy_busy[64];
    bit [39:0] copy_line[64];
    int        pointer_sequence = 0;

    // home image as readers must see it; absent lines hold their initial token
    bit [63:0] arch[bit [39:0]];
    bit        arch_unknown[bit [39:0]];

    // home value under a committed line that has not been copied
    bit [63:0] home_under[bit [39:0]];

    function new();
      for (int r = 0; r < 64; r++) begin
        timeline_at[r].push_back(0);
        timeline_mask[r].push_back(M_IDLE);
        epoch[r]          = 0;
        pointer_issued[r] = 0;
        commit_at[r]      = -1;
        remaining[r]      = 0;
        lost[r]           = 0;
        flags_must[r]     = 0;
        flags_may[r]      = 0;
        commit_started[r] = -1;
        commit_begun[r]   = -1;
        fail_expected[r]  = 0;
        command_index[r]  = -1;
        command_before[r] = 0;
        command_reset[r]  = 0;
        command_at[r]     = 0;
        opened_early[r]   = 0;
        saved_must[r]     = 0;
        saved_may[r]      = 0;
      end
      for (int s = 0; s < 2048; s++) begin
        set_retired[s]       = 0;
        set_uncorrectable[s] = 0;
      end
      for (int c = 0; c < 64; c++) copy_busy[c] = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------------

    function void fail(string text);
      errors++;
      if (errors <= max_messages) $display("ERROR cycle %0d: %s", cycle, text);
      if (errors == max_messages + 1) $display("ERROR further messages suppressed");
    endfunction

    function void check(bit condition, string text);
      checks++;
      if (!condition) fail(text);
    endfunction

    // -------------------------------------------------------------------------
    // Region timelines
    // -------------------------------------------------------------------------

    function int possible_states(int r, int low, int high);
      int mask = 0;
      int i = timeline_at[r].size() - 1;
      while (i > 0 && timeline_at[r][i] > low) begin
        if (timeline_at[r][i] <= high) mask |= timeline_mask[r][i];
        i--;
      end
      return mask | timeline_mask[r][i];
    endfunction

    function int current_states(int r);
      return timeline_mask[r][timeline_mask[r].size() - 1];
    endfunction

    function int put_state(int r, int at, int mask);
      int i = timeline_at[r].size();
      if (trace) $display("%0d model region %0d from cycle %0d: %s", cycle, r, at, mask_name(mask));
      while (i > 0 && timeline_at[r][i-1] > at) i--;
      if (i > 0 && timeline_at[r][i-1] == at) begin
        timeline_mask[r][i-1] = mask;
        return i - 1;
      end
      timeline_at[r].insert(i, at);
      timeline_mask[r].insert(i, mask);
      return i;
    endfunction

    // a failure holds until ABORT, so later OPEN and DRAIN points become FAILED
    function void mark_failed(int r, int low, int high, int flags, bit certain);
      int mask = possible_states(r, low, high);
      if (trace) $display("%0d model region %0d fails in cycles %0d to %0d, flags %h, certain %0d", cycle, r, low, high, flags, certain);
      fail_expected[r] = 0;
      flags_may[r] |= flags;
      if (mask & M_DRAIN) flags_may[r] |= FLAG_COMMIT_FAILED;
      if (certain) begin
        flags_must[r] |= flags;
        if ((mask & M_DRAIN) && !(mask & M_OPEN)) flags_must[r] |= FLAG_COMMIT_FAILED;
        if (commit_begun[r] > high && !(possible_states(r, commit_started[r], commit_started[r]) & M_FAILED))
          fail($sformatf("region %0d failed at cycle %0d but a later COMMIT was accepted", r, high));
        void'(put_state(r, low, possible_states(r, low, low) | M_FAILED));
        void'(put_state(r, high, M_FAILED));
        for (int i = 0; i < timeline_at[r].size(); i++) begin
          if (timeline_at[r][i] > high && (timeline_mask[r][i] & (M_OPEN | M_DRAIN)))
            timeline_mask[r][i] = (timeline_mask[r][i] & ~(M_OPEN | M_DRAIN)) | M_FAILED;
        end
      end else begin
        for (int i = 0; i < timeline_at[r].size(); i++) begin
          if (timeline_at[r][i] >= low && (timeline_mask[r][i] & (M_OPEN | M_DRAIN)))
            timeline_mask[r][i] |= M_FAILED;
        end
        void'(put_state(r, low, possible_states(r, low, low) | M_FAILED));
      end
      foreach (region_lines[r][k]) begin
        bit [39:0] line = region_lines[r][k];
        if (entry_region(line) == r) entries[line].maybe_freed = 1;
      end
    endfunction

    // -------------------------------------------------------------------------
    // APB commands
    // -------------------------------------------------------------------------

    function int allowed_from(int command);
      case (command)
        CMD_OPEN:   return M_IDLE;
        CMD_COMMIT: return M_OPEN;
        CMD_ABORT:  return M_OPEN | M_FAILED;
        default:    return 0;
      endcase
    endfunction

    function int command_target(int command);
      case (command)
        CMD_OPEN:   return M_OPEN;
        CMD_COMMIT: return M_DRAIN;
        default:    return M_ABORTING;
      endcase
    endfunction

    function bit writes_in_flight(int r);
      foreach (region_writes[k]) if (pending[region_writes[k]].region == r) return 1;
      return 0;
    endfunction

    function void command_begin(int r, int command, int at);
      int mask;
      if (r >= num_regions || allowed_from(command) == 0) return;
      mask = current_states(r);
      command_reset[r]  = reset_count;
      command_before[r] = mask;
      command_index[r]  = -1;
      command_at[r]     = at;
      if (mask & allowed_from(command))
        command_index[r] = put_state(r, at, mask | command_target(command));

      // Writes decided while an OPEN is on its way already belong to the new
      // epoch. Where the region may still be busy, the epoch starts at the end.
      opened_early[r] = 0;
      if (command == CMD_OPEN && mask == M_IDLE) begin
        start_epoch(r);
        opened_early[r] = 1;
      end
    endfunction

    function void start_epoch(int r);
      foreach (region_lines[r][k]) begin
        bit [39:0] line = region_lines[r][k];
        if (listed.exists({r[5:0], line})) listed.delete({r[5:0], line});
        if (entry_region(line) == r) begin
          if (entry_of(line).maybe_freed) stale_lines[r].push_back(line);
          else forget_entry(line);
        end
      end
      region_lines[r].delete();
      epoch[r]++;
      saved_must[r]     = flags_must[r];
      saved_may[r]      = flags_may[r];
      flags_must[r]     = 0;
      flags_may[r]      = 0;
      pointer_issued[r] = 0;
      commit_at[r]      = -1;
      remaining[r]      = 0;
      lost[r]           = 0;
      commit_started[r] = -1;
      commit_begun[r]   = -1;
      fail_expected[r]  = 0;
    endfunction

    // aborted: the access was cut by a reset and may or may not have acted;
    // learned: the outcome was read back later, so it is taken as it is
    function void command_end(int r, int command, int at, bit error, bit aborted, bit learned = 0);
      int  prior  = command_before[r];
      bit  legal   = (r < num_regions) && (allowed_from(command) != 0);
      int  allowed = legal ? allowed_from(command) : 0;
      bit  may_pass;
      bit  may_refuse;
      bit  moved;
      if (aborted || (legal && command_reset[r] != reset_count)) return;

      // failures learned during the access count as states it may have met
      if (legal) prior |= possible_states(r, command_at[r], at) & M_FAILED;
      may_pass   = legal && (prior & allowed) != 0;
      may_refuse = !legal || (prior & ~allowed) != 0
                   || (command == CMD_COMMIT && writes_in_flight(r))
                   || (command == CMD_OPEN && (prior & M_IDLE) && (prior & (M_COMMITTED | M_ABORTING)) != 0);
      checks++;
      if (learned) ;
      else if (error && !may_refuse)
        fail($sformatf("COMMAND %0d for region %0d refused with pslverr in state %s", command, r, mask_name(prior)));
      else if (!error && !may_pass)
        fail($sformatf("COMMAND %0d for region %0d accepted in state %s", command, r, mask_name(prior)));
      if (!legal) return;
      moved = timeline_at[r][timeline_at[r].size() - 1] > command_at[r];
      if (error) begin
        if (command_index[r] >= 0) begin
          foreach (timeline_at[r][i]) begin
            if (timeline_at[r][i] == command_at[r] && i > 0) begin
              timeline_at[r].delete(i);
              timeline_mask[r].delete(i);
              break;
            end
          end
        end
        if (command == CMD_OPEN && opened_early[r]) begin
          flags_must[r] |= saved_must[r];
          flags_may[r]  |= saved_may[r];
        end
        // a refused OPEN says the region was not yet IDLE, not that it stays busy
        if ((prior & ~allowed) != 0 && !moved)
          void'(put_state(r, at, (prior & ~allowed) | (((prior & (M_ABORTING | M_COMMITTED)) != 0) ? M_IDLE : 0)));
        else if (command == CMD_COMMIT && !(possible_states(r, command_at[r], at) & M_FAILED)) fail_expected[r] = 1;
        return;
      end

      // events seen after the access began (a failure, a pointer write) already tell the state
      if (command == CMD_ABORT) void'(put_state(r, at, M_ABORTING | M_IDLE));
      else if (!moved) void'(put_state(r, at, command_target(command)));
      case (command)
        CMD_OPEN: begin
          if (!opened_early[r]) start_epoch(r);
          forget_stale(r);
        end
        CMD_COMMIT: begin
          commit_started[r] = at;
          commit_begun[r]   = command_at[r];
        end
        CMD_ABORT: begin
          foreach (region_lines[r][k]) begin
            bit [39:0] line = region_lines[r][k];
            if (entry_region(line) == r) entries[line].maybe_freed = 1;
          end
        end
        default: ;
      endcase
    endfunction

    // A firmware read of REGION_STATUS resolves what the model could not see: an
    // ABORT that finished, or a command cut by a reset. Other states may already
    // have moved on since the read, so they are left alone.
    function void learn_state(int r, int state);
      int mask = current_states(r);
      if (!(mask & (1 << state)) || mask == (1 << state)) return;
      if (state == IDLE) begin
        foreach (region_lines[r][k]) begin
          bit [39:0] line = region_lines[r][k];
          if (entry_region(line) == r && entry_of(line).maybe_freed) forget_entry(line);
        end
        forget_stale(r);
        void'(put_state(r, cycle, M_IDLE));
      end else if (state == OPEN || state == FAILED) void'(put_state(r, cycle, 1 << state));
    endfunction

    // -------------------------------------------------------------------------
    // Table bookkeeping
    // -------------------------------------------------------------------------

    // Reading a missing key of an associative array inserts it in this simulator,
    // and it may evaluate both sides of a logical operator, so lookups go through these.
    function int entry_region(bit [39:0] line);
      if (!entries.exists(line)) return -1;
      return entries[line].region;
    endfunction

    function int entry_state(bit [39:0] line);
      if (!entries.exists(line)) return 0;
      return entries[line].state;
    endfunction

    function entry_t entry_of(bit [39:0] line);
      entry_t none;
      none = '{default: 0};
      if (entries.exists(line)) return entries[line];
      return none;
    endfunction

    // entries of an aborted epoch that the walker may not have freed yet
    function void forget_stale(int r);
      foreach (stale_lines[r][k]) begin
        bit [39:0] line = stale_lines[r][k];
        if (entry_region(line) == r && entry_of(line).epoch != epoch[r]) forget_entry(line);
      end
      stale_lines[r].delete();
    endfunction

    function void forget_entry(bit [39:0] line);
      entry_t entry;
      int     set;
      if (!entries.exists(line)) return;
      entry = entries[line];
      set   = int'(line_index(line));
      if (pointer_owner.exists(entry.pointer)) begin
        if (pointer_owner[entry.pointer] == line) pointer_owner.delete(entry.pointer);
      end
      foreach (set_members[set][k]) begin
        if (set_members[set][k] == line) begin
          set_members[set].delete(k);
          break;
        end
      end
      entries.delete(line);
      if (home_under.exists(line)) home_under.delete(line);
    endfunction

    function bit free_pending(bit [39:0] line, int latest);
      foreach (free_event_line[k]) if (free_event_line[k] == line && free_event_at[k] <= latest) return 1;
      return 0;
    endfunction

    // A write that takes a way or pointer freed by a copy acknowledge was decided
    // after that acknowledge, and so was everything that leaves after it.
    function void vacate(bit [39:0] line, int latest);
      foreach (free_event_line[k]) begin
        if (free_event_line[k] == line && free_event_at[k] <= latest && free_event_at[k] > last_decision)
          last_decision = free_event_at[k];
      end
      forget_entry(line);
    endfunction

    function bit committed(entry_t entry, int at);
      return entry.epoch == epoch[entry.region] && commit_at[entry.region] >= 0 && commit_at[entry.region] <= at;
    endfunction

    function void advance(int at);
      while (commit_event_at.size() != 0 && commit_event_at[0] <= at) begin
        int r = commit_event_region.pop_front();
        void'(commit_event_at.pop_front());
        foreach (region_lines[r][k]) begin
          bit [39:0] line = region_lines[r][k];
          if (entry_region(line) == r) begin
            if (arch_known(line)) home_under[line] = arch_value(line);
            arch[line] = region_data[{r[5:0], line}];
            if (arch_unknown.exists(line)) arch_unknown.delete(line);
          end
        end
      end
      while (free_event_at.size() != 0 && free_event_at[0] <= at) begin
        bit [39:0] line = free_event_line.pop_front();
        void'(free_event_at.pop_front());
        if (entry_state(line) == ENTRY_COPYING) forget_entry(line);
      end
    endfunction

    // call only while no host request is in flight
    function void settle(int at);
      if (at > last_decision) begin
        advance(at);
        last_decision = at;
      end
    endfunction

    function bit [63:0] arch_value(bit [39:0] line);
      if (arch.exists(line)) return arch[line];
      return initial_token(line);
    endfunction

    function bit arch_known(bit [39:0] line);
      return !arch_unknown.exists(line);
    endfunction

    function int live_entries(int r, bit count_maybe);
      int count = 0;
      foreach (region_lines[r][k]) begin
        bit [39:0] line = region_lines[r][k];
        if (entry_region(line) == r) begin
          entry_t entry = entries[line];
          if (entry.epoch == epoch[r] && (count_maybe || !entry.maybe_freed)) count++;
        end
      end
      if (count_maybe) begin
        foreach (stale_lines[r][k]) if (entry_region(stale_lines[r][k]) == r) count++;
      end
      return count;
    endfunction

    // A double-bit error retires a way of the line's set. The entry there is
    // lost, so its line is read from home and its region no longer waits for
    // it, but the region's live count may still include it: nothing of an
    // uncorrectable word may move a count.
    function void retire_way(bit [39:0] line);
      if (entries.exists(line)) begin
        entry_t entry = entries[line];
        int     r     = entry.region;
        if (entry.epoch == epoch[r]) begin
          lost[r]++;
          if (commit_at[r] >= 0 && remaining[r] > 0) begin
            remaining[r]--;
            if (remaining[r] == 0) void'(put_state(r, cycle, M_COMMITTED | M_IDLE));
          end
        end

        // a committed line that was never copied is read from home again
        if (entry.state == ENTRY_LIVE && home_under.exists(line)) arch[line] = home_under[line];
        else if (entry.state == ENTRY_LIVE && committed(entry, cycle)) arch_unknown[line] = 1;
        forget_entry(line);
      end
      set_retired[int'(line_index(line))]++;
    endfunction

    // -------------------------------------------------------------------------
    // Host side
    // -------------------------------------------------------------------------

    function void host_accept(int at, bit [2:0] opcode, bit [39:0] line, bit [5:0] region,
                              bit [15:0] tag, bit [63:0] token, bit clean, bit measured);
      host_record_t record;
      if (at <= reset_at) return;
      if (opcode >= 4 || tag >= TAG_COPY) begin
        drop_count++;
        drops_seen++;
        return;
      end
      if (pending.exists(tag)) fail($sformatf("testbench reused tag %h while in flight", tag));
      record.accept   = at;
      record.order = next_order++;
      record.opcode   = opcode;
      record.line     = line;
      record.region   = region;
      record.tag      = tag;
      record.token    = token;
      record.clean    = clean;
      record.measured = measured;
      pending[tag]    = record;
      if (opcode == HOST_REGION_WRITE) region_writes.push_back(tag);
      else ordered.push_back(tag);
    endfunction

    function bit line_write_in_flight(int r, bit [39:0] line, int earlier_than = 32'h7FFF_FFFF);
      foreach (region_writes[k]) begin
        host_record_t record = pending[region_writes[k]];
        if (record.region == r && record.line == line && record.order < earlier_than) return 1;
      end
      return 0;
    endfunction

    function bit idle_host();
      return pending.size() == 0;
    endfunction

    // -------------------------------------------------------------------------
    // Media side
    // -------------------------------------------------------------------------

    // seen: token at addr before this request acts; source: token of a COPY's shadow line
    function void media_request(int at, bit [2:0] opcode, bit [39:0] addr, bit [5:0] region, bit [15:0] tag,
                                bit [511:0] wdata, bit [63:0] seen, bit [63:0] source, int last_stall);
      if (tag >= TAG_COPY) begin
        if (opcode == MEDIA_COPY && tag < TAG_PTR) media_copy(at, addr, region, tag, wdata, source);
        else if (opcode == MEDIA_PTR_WRITE && tag >= TAG_PTR && tag < TAG_UNUSED) media_pointer_write(at, addr, region, tag, wdata);
        else fail($sformatf("media request opcode %0d with reserved tag %h", opcode, tag));
        return;
      end
      media_host(at, opcode, addr, region, tag, wdata, seen, last_stall);
    endfunction

    function void media_host(int at, bit [2:0] opcode, bit [39:0] addr, bit [5:0] region, bit [15:0] tag,
                             bit [511:0] wdata, bit [63:0] seen, int last_stall);
      host_record_t record;
      bit           write;
      int           expected_opcode;
      if (!pending.exists(tag)) begin
        fail($sformatf("media request %0d addr %h tag %h matches no accepted host request", opcode, addr, tag));
        return;
      end
      record = pending[tag];
      write  = record.opcode == HOST_WRITE || record.opcode == HOST_REGION_WRITE;
      expected_opcode = write ? MEDIA_WRITE : MEDIA_READ;
      check(opcode == expected_opcode, $sformatf("tag %h: %s left as media opcode %0d", tag, op_name(record.opcode), opcode));
      check(region == record.region, $sformatf("tag %h: region field %0d, host sent %0d", tag, region, record.region));
      if (write) check(wdata == expand(record.token), $sformatf("tag %h: write data differs from the host's", tag));

      // order: reads and plain writes in acceptance order, none overtaken
      if (record.opcode != HOST_REGION_WRITE) begin
        check(ordered.size() != 0 && ordered[0] == tag,
              $sformatf("tag %h (%s, accepted cycle %0d) left ahead of tag %h accepted earlier", tag,
                        op_name(record.opcode), record.accept, ordered.size() ? ordered[0] : 16'h0));
        foreach (ordered[k]) if (ordered[k] == tag) begin ordered.delete(k); break; end
      end else begin
        if (ordered.size() != 0)
          check(pending[ordered[0]].order > record.order,
                $sformatf("region write tag %h left ahead of %s tag %h accepted earlier", tag,
                          op_name(pending[ordered[0]].opcode), ordered[0]));
        foreach (region_writes[k]) if (region_writes[k] == tag) begin region_writes.delete(k); break; end
      end

      // read bound of the specification, where the egress had nothing queued
      if (!write && record.clean && last_stall < record.accept) begin
        latency_checks++;
        if (at - record.accept > latency_max) latency_max = at - record.accept;
        if (record.measured) begin
          measured_reads++;
          if (at - record.accept > measured_max) measured_max = at - record.accept;
        end
        check(at - record.accept <= 7, $sformatf("read tag %h accepted at cycle %0d left at cycle %0d, %0d cycles",
                                                 tag, record.accept, at, at - record.accept));
      end

      if (record.opcode == HOST_REGION_WRITE) region_write(record, at, addr);
      else read_or_write(record, at, addr, seen);
      pending.delete(tag);
    endfunction

    function void read_or_write(host_record_t record, int at, bit [39:0] addr, bit [63:0] seen);
      bit [39:0] line = record.line;
      int        decide = record.accept + DECIDE;
      bit        home_allowed   = 1;
      bit        shadow_allowed = 0;
      bit [63:0] shadow_value;
      bit        shadow_known = 1;
      bit [39:0] shadow;
      string     why = "no entry";
      entry_t    entry;

      if (decide < last_decision)
        fail($sformatf("tag %h decided at cycle %0d left after a request decided at cycle %0d", record.tag, decide, last_decision));
      else begin
        advance(decide);
        last_decision = decide;
      end

      // a REGION_READ that meets its own parked write fails the region
      if (record.opcode == HOST_REGION_READ && record.region < num_regions && line_write_in_flight(record.region, line, record.order)) begin
        int states = possible_states(record.region, decide, decide);
        if (states & (M_OPEN | M_DRAIN))
          mark_failed(record.region, decide, decide, FLAG_CONFLICT, (states & ~(M_OPEN | M_DRAIN)) == 0);
      end

      if (entries.exists(line)) begin
        entry  = entries[line];
        shadow = pool_base + 40'(entry.pointer);
        if (entry.state == ENTRY_COPYING) why = "line is COPYING";
        else if (committed(entry, decide)) begin
          home_allowed   = 0;
          shadow_allowed = 1;
          shadow_value   = arch_value(line);
          shadow_known   = arch_known(line);
          why = $sformatf("line committed by region %0d at cycle %0d", entry.region, commit_at[entry.region]);
        end else if (record.opcode == HOST_REGION_READ && record.region == entry.region) begin
          shadow_allowed = 1;
          home_allowed   = entry.maybe_freed;
          shadow_value   = region_data[{record.region, line}];
          why = $sformatf("own uncommitted line of region %0d", entry.region);
        end else why = $sformatf("line uncommitted in region %0d", entry.region);
      end

      route_checks++;
      checks++;
      if (addr == line) begin
        if (!home_allowed)
          fail($sformatf("%s tag %h of line %h accepted cycle %0d went home, expected shadow %h (%s)",
                         op_name(record.opcode), record.tag, line, record.accept, shadow, why));
        else if (record.opcode != HOST_WRITE && arch_known(line)) begin
          data_checks++;
          check(seen == arch_value(line), $sformatf("%s tag %h of line %h accepted cycle %0d read %h at home, expected %h",
                                                   op_name(record.opcode), record.tag, line, record.accept, seen, arch_value(line)));
        end
      end else if (entries.exists(line) && addr == shadow) begin
        if (!shadow_allowed)
          fail($sformatf("%s tag %h of line %h accepted cycle %0d went to shadow %h, expected home (%s)",
                         op_name(record.opcode), record.tag, line, record.accept, addr, why));
        else if (record.opcode != HOST_WRITE && shadow_known) begin
          data_checks++;
          check(seen == shadow_value, $sformatf("%s tag %h of line %h accepted cycle %0d read %h at shadow %h, expected %h",
                                               op_name(record.opcode), record.tag, line, record.accept, seen, addr, shadow_value));
        end
      end else
        fail($sformatf("%s tag %h of line %h accepted cycle %0d went to %h (%s)",
                       op_name(record.opcode), record.tag, line, record.accept, addr, why));

      if (record.opcode == HOST_WRITE) begin
        arch[line] = record.token;
        if (arch_unknown.exists(line)) arch_unknown.delete(line);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Region writes
    // -------------------------------------------------------------------------

    localparam int CAN_WAIT = 1;
    localparam int CAN_FAIL = 2;

    function int waitable(bit [39:0] line, int writer, int low, int high);
      entry_t entry = entries[line];
      int     owner;
      int     result = 0;
      if (entry.state == ENTRY_COPYING || entry.epoch != epoch[entry.region]) return CAN_WAIT;

      // an entry that may be freed may also still be there
      if (entry.maybe_freed || free_pending(line, high)) result = CAN_WAIT;
      owner = possible_states(entry.region, low, high);
      if (owner & (M_PTR | M_COMMITTED | M_FAILED | M_ABORTING | M_IDLE)) result |= CAN_WAIT;
      if (owner & M_DRAIN) begin
        if (writer & M_OPEN) result |= CAN_WAIT;
        if (writer & M_DRAIN) result |= CAN_FAIL;
      end
      if (owner & M_OPEN) result |= CAN_FAIL;
      return result;
    endfunction

    function bit can_vacate(bit [39:0] line, int high);
      return entries[line].maybe_freed || free_pending(line, high);
    endfunction

    function void region_write(host_record_t record, int at, bit [39:0] addr);
      int        r       = record.region;
      bit [39:0] line    = record.line;
      int        set     = int'(line_index(line));
      bit [39:0] discard = pool_base + 40'd4096;
      bit [39:0] offset  = addr - pool_base;
      int        low     = (record.accept + DECIDE > last_decision) ? record.accept + DECIDE : last_decision;
      int        high    = (at - 3 > low) ? at - 3 : low;
      int        stamp;
      int        states;
      int        writer;
      bit        open_possible;
      bit        closed_possible;
      bit        own = 0;
      int        reasons = 0;

      advance(low);
      last_decision = low;

      stamp  = (r < num_regions) ? possible_states(r, record.accept - 1, record.accept - 1) : M_IDLE;
      states = (r < num_regions) ? possible_states(r, low, high) : M_IDLE;
      writer = states & (M_OPEN | M_DRAIN);
      open_possible   = (r < num_regions) && (stamp & M_OPEN) && writer != 0;
      closed_possible = (r >= num_regions) || (stamp & ~M_OPEN) || (states & ~(M_OPEN | M_DRAIN));

      if (entries.exists(line))
        own = entries[line].region == r && entries[line].epoch == epoch[r] && entries[line].state == ENTRY_LIVE;

      // causes for an open write to fail, in the order of the specification; an
      // entry that may have been freed is weighed both present and gone
      if (set_uncorrectable[set]) reasons = FLAG_ECC;
      else begin
        bit vacant = !entries.exists(line);
        if (!vacant && !own) begin
          if (waitable(line, writer, low, high) & CAN_FAIL) reasons |= FLAG_CONFLICT;
          if (can_vacate(line, high)) vacant = 1;
        end
        // Overflow needs two ways that cannot be waited for. Entries that may be
        // gone are left out, but a waitable entry that must be there rules it out.
        if (vacant) begin
          int ways = set_retired[set];
          bit must_wait = 0;
          foreach (set_members[set][k]) begin
            bit [39:0] other = set_members[set][k];
            if (other != line) begin
              if (waitable(other, writer, low, high) & CAN_FAIL) ways++;
              else if (!can_vacate(other, high)) must_wait = 1;
            end
          end
          if (ways >= 2 && !must_wait) reasons |= FLAG_OVERFLOW;
        end
      end

      route_checks++;
      checks++;
      if (addr == discard) begin
        discard_count++;
        discards_seen++;
        if (!closed_possible && reasons == 0)
          fail($sformatf("REGION_WRITE tag %h region %0d line %h accepted cycle %0d sent to the discard line, but the region is %s and the write met no conflict, overflow or ECC error",
                         record.tag, r, line, record.accept, mask_name(states)));
        else if (open_possible && reasons != 0)
          mark_failed(r, low, high, reasons, !closed_possible && $countones(reasons) == 1);
      end else if (offset < 40'd4096) begin
        int pointer = int'(offset[11:0]);
        if (!open_possible)
          fail($sformatf("REGION_WRITE tag %h region %0d line %h accepted cycle %0d went to shadow %h while the write was not open (stamp %s, state %s)",
                         record.tag, r, line, record.accept, addr, mask_name(stamp), mask_name(states)));
        else if (set_uncorrectable[set])
          fail($sformatf("REGION_WRITE tag %h line %h went to shadow %h although its set holds an uncorrectable way",
                         record.tag, line, addr));
        else begin
          if (pointer_issued[r])
            fail($sformatf("REGION_WRITE tag %h of region %0d went to shadow after the region's PTR_WRITE", record.tag, r));
          if (entries.exists(line) && !own) begin
            if (can_vacate(line, high)) vacate(line, high);
            else begin
              fail($sformatf("REGION_WRITE tag %h region %0d line %h accepted cycle %0d granted shadow %h while region %0d holds the line (%s)",
                             record.tag, r, line, record.accept, addr, entries[line].region,
                             mask_name(possible_states(entries[line].region, low, high))));
            end
          end
          if (own)
            check(pointer == entries[line].pointer,
                  $sformatf("REGION_WRITE tag %h region %0d line %h went to shadow %h, its entry holds pointer %0d",
                            record.tag, r, line, addr, entries[line].pointer));
          else allocate(record, pointer, high);
          if (!listed.exists({record.region, line})) begin
            listed[{record.region, line}] = 1;
            region_lines[r].push_back(line);
          end
          region_data[{record.region, line}] = record.token;
        end
      end else
        fail($sformatf("REGION_WRITE tag %h region %0d line %h accepted cycle %0d went to %h, neither a shadow line nor the discard line",
                       record.tag, r, line, record.accept, addr));
    endfunction

    function void allocate(host_record_t record, int pointer, int high);
      bit [39:0] line = record.line;
      int        set  = int'(line_index(line));
      int        r    = record.region;
      entry_t    entry;

      check(pointer[11:10] == bank_of(line) >> 1,
            $sformatf("line %h of bank %0d granted pointer %0d of bank pair %0d", line, bank_of(line), pointer, pointer >> 10));
      if (pointer_owner.exists(pointer)) begin
        bit [39:0] other = pointer_owner[pointer];
        if (entry_region(other) >= 0 && can_vacate(other, high)) vacate(other, high);
        else fail($sformatf("pointer %0d granted to line %h (tag %h) while still held by line %h",
                            pointer, line, record.tag, other));
      end
      // A full set must have lost a way. With one candidate it is known which;
      // with several the model keeps them all rather than guess.
      if (set_members[set].size() + set_retired[set] >= 2) begin
        bit [39:0] candidate = 0;
        int        count     = 0;
        foreach (set_members[set][k]) begin
          if (can_vacate(set_members[set][k], high)) begin
            candidate = set_members[set][k];
            count++;
          end
        end
        if (count == 1) vacate(candidate, high);
        else if (count == 0)
          fail($sformatf("line %h (tag %h) allocated in bank %0d set %0d which is full", line, record.tag,
                         bank_of(line), set_of(line)));
      end
      entry.region      = r;
      entry.epoch       = epoch[r];
      entry.pointer     = pointer;
      entry.state       = ENTRY_LIVE;
      entry.maybe_freed = 0;
      entries[line]          = entry;
      pointer_owner[pointer] = line;
      set_members[set].push_back(line);
      allocations++;

      // allocated while an ABORT or a failure was on its way: the walker may free it
      if (current_states(r) & (M_FAILED | M_ABORTING)) entries[line].maybe_freed = 1;
    endfunction

    // -------------------------------------------------------------------------
    // Copies and pointer writes
    // -------------------------------------------------------------------------

    function void media_copy(int at, bit [39:0] addr, bit [5:0] region, bit [15:0] tag, bit [511:0] wdata, bit [63:0] source);
      int     slot = int'(tag - TAG_COPY);
      entry_t entry;
      int     r;
      int     low;

      checks++;
      if (copy_busy[slot]) fail($sformatf("COPY tag %h issued while slot %0d is still outstanding", tag, slot));
      if (!entries.exists(addr)) begin
        fail($sformatf("COPY tag %h of line %h, which has no entry", tag, addr));
        return;
      end
      entry = entries[addr];
      r     = entry.region;
      if (commit_at[r] < 0 || commit_at[r] > at || entry.epoch != epoch[r]) begin
        fail($sformatf("COPY tag %h of line %h of region %0d prior the region committed", tag, addr, r));
        return;
      end
      low = (commit_at[r] > last_decision) ? commit_at[r] : last_decision;
      advance(low);
      last_decision = low;

      check(entry.state == ENTRY_LIVE, $sformatf("second COPY of line %h (tag %h)", addr, tag));
      check(region == r, $sformatf("COPY tag %h carries region %0d, entry holds %0d", tag, region, r));
      check(wdata[39:0] == pool_base + 40'(entry.pointer),
            $sformatf("COPY tag %h of line %h names shadow %h, expected %h", tag, addr, wdata[39:0], pool_base + 40'(entry.pointer)));
      check(wdata[511:40] == '0, $sformatf("COPY tag %h has nonzero data above bit 39", tag));
      if (arch_known(addr)) begin
        data_checks++;
        check(source == arch_value(addr), $sformatf("COPY tag %h moves %h home to line %h, expected %h",
                                                    tag, source, addr, arch_value(addr)));
      end
      entries[addr].state = ENTRY_COPYING;
      copy_busy[slot] = 1;
      copy_line[slot] = addr;
      copies++;
    endfunction

    function void media_pointer_write(int at, bit [39:0] addr, bit [5:0] region, bit [15:0] tag, bit [511:0] wdata);
      int r = int'(tag - TAG_PTR);
      int states;
      checks++;
      pointer_writes++;
      check(addr == pool_base + 40'd4097 + 40'(r), $sformatf("PTR_WRITE tag %h to %h, expected %h", tag, addr, pool_base + 40'd4097 + 40'(r)));
      check(region == r, $sformatf("PTR_WRITE tag %h carries region %0d", tag, region));
      check(wdata[5:0] == r && wdata[31:6] == '0 && wdata[511:64] == '0,
            $sformatf("PTR_WRITE tag %h data %h has wrong region or nonzero spare bits", tag, wdata[63:0]));
      pointer_sequence++;
      check(wdata[63:32] == pointer_sequence, $sformatf("PTR_WRITE tag %h carries sequence number %0d, expected %0d", tag, wdata[63:32], pointer_sequence));
      if (r >= num_regions) begin
        fail($sformatf("PTR_WRITE for region %0d at or above NUM_REGIONS", r));
        return;
      end
      states = possible_states(r, last_decision, at);
      if (!(states & M_DRAIN)) fail($sformatf("PTR_WRITE of region %0d in state %s", r, mask_name(states)));
      if (pointer_issued[r]) fail($sformatf("second PTR_WRITE of region %0d", r));
      foreach (region_writes[k]) begin
        host_record_t record = pending[region_writes[k]];
        if (record.region == r && record.accept < commit_started[r]
            && possible_states(r, record.accept - 1, record.accept - 1) == M_OPEN)
          fail($sformatf("PTR_WRITE of region %0d left prior its open write tag %h accepted cycle %0d",
                         r, record.tag, record.accept));
      end
      pointer_issued[r] = 1;
      fail_expected[r]  = 0;
      void'(put_state(r, last_decision, states | M_PTR));
      void'(put_state(r, at, M_PTR));
    endfunction

    // -------------------------------------------------------------------------
    // Acknowledges
    // -------------------------------------------------------------------------

    function void ack_taken(int at, bit [15:0] tag);
      if (tag < TAG_COPY) return;
      if (tag < TAG_PTR) begin
        int slot = int'(tag - TAG_COPY);
        if (copy_busy[slot]) begin
          bit [39:0] line = copy_line[slot];
          copy_busy[slot] = 0;
          free_event_at.push_back(at);
          free_event_line.push_back(line);
          if (entries.exists(line)) begin
            int r = entries[line].region;
            remaining[r]--;
            if (remaining[r] == 0) void'(put_state(r, at, M_COMMITTED | M_IDLE));
          end
          return;
        end
      end else if (tag < TAG_UNUSED) begin
        int r = int'(tag - TAG_PTR);
        if (pointer_issued[r] && commit_at[r] < 0) begin
          commit_at[r] = at;
          commit_event_at.push_back(at);
          commit_event_region.push_back(r);
          remaining[r] = live_entries(r, 1);
          commits++;
          if (remaining[r] == 0) void'(put_state(r, at, M_COMMITTED | M_IDLE));
          else void'(put_state(r, at, M_COMMITTED));
          return;
        end
      end
      stray_count++;
      strays_seen++;
    endfunction

    // -------------------------------------------------------------------------
    // Main domain reset
    // -------------------------------------------------------------------------

    function void main_reset(int at);
      reset_count++;
      reset_at = at;
      advance(at);
      foreach (entries[line]) begin
        if (committed(entries[line], at)) arch_unknown[line] = 1;
      end
      entries.delete();
      home_under.delete();
      pointer_owner.delete();
      for (int s = 0; s < 2048; s++) begin
        set_members[s].delete();
        set_retired[s]       = 0;
        set_uncorrectable[s] = 0;
      end
      pending.delete();
      ordered.delete();
      region_writes.delete();
      commit_event_at.delete();
      commit_event_region.delete();
      free_event_at.delete();
      free_event_line.delete();
      region_data.delete();
      listed.delete();
      for (int c = 0; c < 64; c++) copy_busy[c] = 0;
      for (int r = 0; r < 64; r++) begin
        region_lines[r].delete();
        stale_lines[r].delete();
        timeline_at[r].delete();
        timeline_mask[r].delete();
        timeline_at[r].push_back(at);
        timeline_mask[r].push_back(M_IDLE);
        epoch[r]++;
        pointer_issued[r] = 0;
        commit_at[r]      = -1;
        remaining[r]      = 0;
        lost[r]           = 0;
        flags_must[r]     = 0;
        flags_may[r]      = 0;
        commit_started[r] = -1;
        commit_begun[r]   = -1;
        fail_expected[r]  = 0;
        command_index[r]  = -1;
      end
      pool_base        = 0;
      pointer_sequence = 0;
      discard_count    = 0;
      drop_count       = 0;
      stray_count      = 0;
      last_decision    = at;
    endfunction

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    // data was read between cycles start and finish; low and high bound the live count
    function void region_status(int r, bit [31:0] data, int start, int finish, int low, int high);
      int state = int'(data[2:0]);
      int flags = int'(data & 32'hF0);
      int live  = int'(data[28:16]);
      int mask;
      register_checks++;
      if (live_entries(r, 0) < low) low = live_entries(r, 0);
      if (live_entries(r, 1) + lost[r] > high) high = live_entries(r, 1) + lost[r];
      if (r >= num_regions) begin
        check(data == 0, $sformatf("REGION_STATUS of region %0d above NUM_REGIONS reads %h", r, data));
        return;
      end
      mask = possible_states(r, start - 10, finish);
      check(mask[state], $sformatf("REGION_STATUS of region %0d reads state %s, expected %s", r, state_name(state), mask_name(mask)));
      check((flags & flags_must[r]) == flags_must[r] && (flags & ~flags_may[r]) == 0,
            $sformatf("REGION_STATUS of region %0d reads flags %h, expected at least %h and at most %h",
                      r, flags, flags_must[r], flags_may[r]));
      if (state == IDLE) check(live == 0, $sformatf("IDLE region %0d reads live count %0d", r, live));
      else check(live >= low && live <= high, $sformatf("REGION_STATUS of region %0d reads live count %0d, expected %0d to %0d",
                                                       r, live, low, high));
      check((data & 32'hE000_FF08) == 0, $sformatf("REGION_STATUS of region %0d has reserved bits set: %h", r, data));
      learn_state(r, state);
    endfunction

    function int saturated(int count);
      return (count > 16'hFFFF) ? 16'hFFFF : count;
    endfunction

    // values: DISCARD, DROP, CORRECTED, UNCORR and STRAY_ACK counters in register order
    function void counters(bit [31:0] values[5], int corrected_low, int corrected_high, int uncorrectable, string what);
      register_checks += 5;
      check(values[0] == saturated(discard_count), $sformatf("%s: DISCARD_COUNT reads %0d, expected %0d", what, values[0], discard_count));
      check(values[1] == saturated(drop_count), $sformatf("%s: DROP_COUNT reads %0d, expected %0d", what, values[1], drop_count));
      check(values[2] >= corrected_low && values[2] <= corrected_high,
            $sformatf("%s: CORRECTED_COUNT reads %0d, expected %0d to %0d", what, values[2], corrected_low, corrected_high));
      check(values[3] == uncorrectable, $sformatf("%s: UNCORR_COUNT reads %0d, expected %0d", what, values[3], uncorrectable));
      check(values[4] == saturated(stray_count), $sformatf("%s: STRAY_ACK_COUNT reads %0d, expected %0d", what, values[4], stray_count));
      discard_count = 0;
      drop_count    = 0;
      stray_count   = 0;
    endfunction

    // -------------------------------------------------------------------------
    // End of run
    // -------------------------------------------------------------------------

    function void final_checks();
      foreach (pending[tag])
        fail($sformatf("%s tag %h line %h accepted cycle %0d never reached the media",
                       op_name(pending[tag].opcode), tag, pending[tag].line, pending[tag].accept));
      for (int r = 0; r < 64; r++)
        if (fail_expected[r]) fail($sformatf("COMMIT of region %0d was refused but no write of it failed", r));
    endfunction

  endclass

  remapper_model model;

endpackage
