// =============================================================================
// remapper_tb.sv: self-checking top-level testbench of the remapper
// =============================================================================

module remapper_tb;
  import remapper_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real  period_ns = 1.111;
  logic clk       = 1'b0;
  logic pclk      = 1'b0;
  logic rst_n     = 1'b0;
  logic prst_n    = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts at an odd offset so that its edges walk across those of clk.
  // A test sets its phase by lengthening one low half (pclk_stretch).
  real pclk_stretch = 0.0;

  initial begin
    #3.217;
    forever begin
      #5.0 pclk = ~pclk;
      if (!pclk && pclk_stretch > 0.0) begin
        #(pclk_stretch);
        pclk_stretch = 0.0;
      end
    end
  end

  always @(negedge clk) cycle = cycle + 1;

  // ===========================================================================
  // Device under test and media controller
  // ===========================================================================

  logic         host_req_valid  = 1'b0;
  logic         host_req_ready;
  logic [2:0]   host_req_opcode = '0;
  logic [39:0]  host_req_addr   = '0;
  logic [5:0]   host_req_region = '0;
  logic [15:0]  host_req_tag    = '0;
  logic [511:0] host_req_wdata  = '0;

  logic         media_req_valid;
  logic         media_req_ready;
  logic [2:0]   media_req_opcode;
  logic [39:0]  media_req_addr;
  logic [5:0]   media_req_region;
  logic [15:0]  media_req_tag;
  logic [511:0] media_req_wdata;
  logic         media_ack_valid;
  logic         media_ack_ready;
  logic [15:0]  media_ack_tag;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  remapper dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .prst_n           (prst_n),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_opcode  (host_req_opcode),
    .host_req_addr    (host_req_addr),
    .host_req_region  (host_req_region),
    .host_req_tag     (host_req_tag),
    .host_req_wdata   (host_req_wdata),
    .media_req_valid  (media_req_valid),
    .media_req_ready  (media_req_ready),
    .media_req_opcode (media_req_opcode),
    .media_req_addr   (media_req_addr),
    .media_req_region (media_req_region),
    .media_req_tag    (media_req_tag),
    .media_req_wdata  (media_req_wdata),
    .media_ack_valid  (media_ack_valid),
    .media_ack_ready  (media_ack_ready),
    .media_ack_tag    (media_ack_tag),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  remapper_media media (
    .clk              (clk),
    .rst_n            (rst_n),
    .media_req_valid  (media_req_valid),
    .media_req_ready  (media_req_ready),
    .media_req_opcode (media_req_opcode),
    .media_req_addr   (media_req_addr),
    .media_req_region (media_req_region),
    .media_req_tag    (media_req_tag),
    .media_req_wdata  (media_req_wdata),
    .media_ack_valid  (media_ack_valid),
    .media_ack_ready  (media_ack_ready),
    .media_ack_tag    (media_ack_tag)
  );

  // ===========================================================================
  // Host requests
  // ===========================================================================

  localparam int STREAM_NONE     = 0;
  localparam int STREAM_WORKLOAD = 1;
  localparam int STREAM_SEQUENCE = 2;
  localparam int STREAM_HAMMER   = 3;
  localparam int STREAM_RANDOM   = 4;

  typedef struct {
    bit [2:0]  opcode;
    bit [39:0] line;
    bit [5:0]  region;
    bit [15:0] tag;
    bit [63:0] token;
  } host_item_t;

  host_item_t host_queue[$];
  host_item_t presented;
  bit         presenting      = 0;
  int         stream_kind     = STREAM_NONE;
  int         stream_index    = 0;
  bit         measuring       = 0;
  int         measure_cycles  = 0;
  int         measure_accepts = 0;
  int         accepted_total  = 0;
  bit [15:0]  next_tag        = 16'h0;
  int         token_serial    = 0;

  // sequence stream
  bit [39:0]  sequence_base   = '0;
  int         sequence_stride = 1;
  int         sequence_count  = 0;
  int         sequence_opcode = HOST_READ;
  int         sequence_region = 0;
  bit         sequence_mixed  = 0;

  // hammer and random streams
  int         hammer_bank     = 0;
  int         random_regions[$];
  int         random_hot      = 40;
  int         random_idle     = 0;

  // the host holds a request until it is taken
  always @(posedge clk) begin
    if (host_req_valid && host_req_ready) begin
      if (media.trace) $display("%0d host %s line %h region %0d tag %h", cycle, op_name(presented.opcode), presented.line,
                                presented.region, presented.tag);
      model.host_accept(cycle, presented.opcode, presented.line, presented.region, presented.tag, presented.token,
                        media.egress_clean, measuring);
      accepted_at[presented.tag] = cycle;
      accepted_total++;
      if (measuring) measure_accepts++;
      presenting = 0;
    end
    if (measuring) measure_cycles++;
    if (!presenting) begin
      if (host_queue.size() != 0) begin
        presented  = host_queue.pop_front();
        presenting = 1;
      end else if (stream_kind != STREAM_NONE && !(stream_kind == STREAM_RANDOM && $urandom_range(99) < random_idle)) begin
        presented  = bench.stream_item();
        presenting = 1;
      end
    end
    host_req_valid  <= presenting;
    host_req_opcode <= presented.opcode;
    host_req_addr   <= presented.line;
    host_req_region <= presented.region;
    host_req_tag    <= presented.tag;
    host_req_wdata  <= expand(presented.token);
  end

  // ===========================================================================
  // Transfer log for directed tests
  // ===========================================================================

  int        accepted_at[bit [15:0]];
  int        left_at[bit [15:0]];
  bit [39:0] left_addr[bit [15:0]];
  bit [63:0] left_seen[bit [15:0]];
  int        pointer_left_at[int];
  int        pointer_acked_at[int];
  int        copy_left_at[bit [39:0]];
  int        copy_acked_at[bit [39:0]];
  bit [39:0] copy_slot_line[int];
  bit        ack_ready_ring[4096];

  // The image is read before the media model applies this edge's transfer,
  // which only matters for writes, and writes record no data here.
  always @(posedge clk) begin
    ack_ready_ring[cycle % 4096] = media_ack_ready;
    if (rst_n && media_req_valid && media_req_ready) begin
      if (media_req_tag < TAG_COPY) begin
        left_at[media_req_tag]   = cycle;
        left_addr[media_req_tag] = media_req_addr;
        left_seen[media_req_tag] = media.read_line(media_req_addr);
      end else if (media_req_opcode == MEDIA_PTR_WRITE) begin
        pointer_left_at[int'(media_req_tag - TAG_PTR)] = cycle;
      end else if (media_req_opcode == MEDIA_COPY) begin
        copy_left_at[media_req_addr] = cycle;
        copy_slot_line[int'(media_req_tag - TAG_COPY)] = media_req_addr;
      end
    end
    if (media_ack_valid && media_ack_ready) begin
      if (media_ack_tag >= TAG_PTR && media_ack_tag < TAG_UNUSED) pointer_acked_at[int'(media_ack_tag - TAG_PTR)] = cycle;
      else if (media_ack_tag >= TAG_COPY && media_ack_tag < TAG_PTR && copy_slot_line.exists(int'(media_ack_tag - TAG_COPY)))
        copy_acked_at[copy_slot_line[int'(media_ack_tag - TAG_COPY)]] = cycle;
    end
  end

  // ===========================================================================
  // Ports during reset
  // ===========================================================================

  // A reset reaches the logic through three flip-flops, so outputs must be low
  // from the fifth edge after the reset input falls until the second edge after
  // it rises, however short the pulse.
  int main_low_edges  = 0;
  int main_high_edges = 0;
  int main_pulse      = 0;
  int apb_low_edges   = 0;
  int apb_high_edges  = 0;
  int apb_pulse       = 0;
  bit initializing    = 1;
  int init_cycles     = 0;
  int init_cycles_max = 0;
  int reset_checks    = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      main_low_edges++;
      main_high_edges = 0;
      main_pulse      = main_low_edges;
      initializing    = 1;
      init_cycles     = 0;
    end else begin
      main_low_edges = 0;
      main_high_edges++;
      if (initializing) begin
        init_cycles++;
        if (host_req_ready) begin
          initializing = 0;
          if (init_cycles > init_cycles_max) init_cycles_max = init_cycles;
          model.check(init_cycles <= 304, $sformatf("host_req_ready rose %0d cycles after rst_n was released", init_cycles));
        end else
          model.check(!media_ack_ready, "media_ack_ready high while the main domain initializes");
      end
    end
    if (main_low_edges >= 5 || (main_pulse >= 4 && main_high_edges >= 1 && main_high_edges <= 2)) begin
      reset_checks++;
      model.check(!host_req_ready, "host_req_ready high during main reset");
      model.check(!media_ack_ready, "media_ack_ready high during main reset");
      model.check(!media_req_valid, "media_req_valid high during main reset");
    end
    // scan_out is not judged here: the RTL ties it low, and once scan is
    // inserted it carries each chain's last flip-flop, in functional mode
    // too (Remapper interface specification, section 2.1). The scan shift
    // simulation of the netlist judges it.
  end

  always @(posedge pclk) begin
    if (!prst_n) begin
      apb_low_edges++;
      apb_high_edges = 0;
      apb_pulse      = apb_low_edges;
    end else begin
      apb_low_edges = 0;
      apb_high_edges++;
    end
    if (apb_low_edges >= 5 || (apb_pulse >= 4 && apb_high_edges >= 1 && apb_high_edges <= 2)) begin
      reset_checks++;
      model.check(!apb_pready, "apb_pready high during APB reset");
    end
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  bit        apb_lock     = 0;
  int        apb_accesses = 0;
  bit        apb_go       = 0;
  bit        apb_done     = 0;
  bit        apb_write_q  = 0;
  bit [11:0] apb_addr_q   = '0;
  bit [31:0] apb_wdata_q  = '0;
  bit [31:0] apb_rdata_q  = '0;
  bit        apb_error_q  = 0;
  bit        apb_aborted_q = 0;

  // One process drives the bus and tasks hand it their access. The simulator
  // inlines every task call, so this keeps one copy of the bus protocol.
  initial begin
    forever begin
      @(posedge pclk);
      if (apb_go) begin
        int waited;
        waited        = 0;
        apb_rdata_q   = '0;
        apb_error_q   = 0;
        apb_aborted_q = 0;
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite  <= apb_write_q;
        apb_paddr   <= apb_addr_q;
        apb_pwdata  <= apb_wdata_q;
        @(posedge pclk);
        apb_penable <= 1'b1;
        forever begin
          @(posedge pclk);
          if (!prst_n) begin
            apb_aborted_q = 1;
            break;
          end
          if (apb_pready) begin
            apb_rdata_q = apb_prdata;
            apb_error_q = apb_pslverr;
            break;
          end
          waited++;
          if (waited > 400) begin
            model.fail($sformatf("APB access to %h got no pready in 400 pclk cycles", apb_addr_q));
            apb_aborted_q = 1;
            break;
          end
        end
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        apb_accesses++;
        apb_go   = 0;
        apb_done = 1;
      end
    end
  end

  // ===========================================================================
  // Procedures
  // ===========================================================================

  localparam int RESET_MAIN = 0;
  localparam int RESET_APB  = 1;
  localparam int RESET_BOTH = 2;

  bit activity_on = 0;

  // Test procedures live in a class, whose methods are compiled once instead
  // of being copied into every caller.
  class remapper_bench;

    // -------------------------------------------------------------------------
    // Host requests
    // -------------------------------------------------------------------------

    function bit [15:0] fresh_tag();
      bit [15:0] tag;
      do begin
        tag      = next_tag;
        next_tag = (next_tag == 16'hFEFF) ? 16'h0 : next_tag + 16'h1;
      end while (model.pending.exists(tag) || (presenting && presented.tag == tag));
      return tag;
    endfunction

    function host_item_t make_item(int opcode, bit [39:0] line, int region, bit [15:0] tag);
      host_item_t item;
      item.opcode = 3'(opcode);
      item.line   = line;
      item.region = 6'(region);
      item.tag    = tag;
      token_serial++;
      item.token  = {8'hA5, 5'h0, 3'(opcode), tag, 32'(token_serial)};
      return item;
    endfunction

    function host_item_t new_item(int opcode, bit [39:0] line, int region = 0);
      return make_item(opcode, line, region, fresh_tag());
    endfunction

    task send(int opcode, bit [39:0] line, int region = 0);
      host_queue.push_back(new_item(opcode, line, region));
    endtask

    task send_tagged(int opcode, bit [39:0] line, int region, bit [15:0] tag);
      host_queue.push_back(make_item(opcode, line, region, tag));
    endtask

    // a REGION_READ must not meet its own write still in flight, which would fail the region
    function bit own_write_in_flight(int region, bit [39:0] line);
      if (presenting && presented.opcode == HOST_REGION_WRITE && presented.region == region && presented.line == line) return 1;
      return model.line_write_in_flight(region, line);
    endfunction

    function host_item_t workload_item();
      int        index = stream_index++;
      int        bank  = index % 8;
      int        set   = ((index / 8) * 97 + 13) % 256;
      int        roll  = $urandom_range(99);
      bit [39:0] own   = line_at(bank, set, 29'h100 + 29'($urandom_range(1)));
      if (roll < 30) return new_item(HOST_REGION_WRITE, own, 1);
      if (roll < 45 && !own_write_in_flight(1, own)) return new_item(HOST_REGION_READ, own, 1);
      if (roll < 65) return new_item(HOST_WRITE, line_at(bank, set, 29'h100 + 29'($urandom_range(3))));
      return new_item(HOST_READ, line_at(bank, set, 29'h100 + 29'($urandom_range(3))));
    endfunction

    function host_item_t sequence_item();
      bit [39:0] line = sequence_base + 40'(stream_index * sequence_stride);
      int        opcode = sequence_opcode;
      stream_index++;
      if (stream_index >= sequence_count) stream_kind = STREAM_NONE;
      if (sequence_mixed) opcode = ($urandom_range(1) == 0) ? HOST_READ : sequence_opcode;
      return new_item(opcode, line, sequence_region);
    endfunction

    function bit [39:0] random_line();
      int roll = $urandom_range(99);
      if (roll < random_hot) return line_at($urandom_range(7), 200 + $urandom_range(7), 29'hB00 + 29'($urandom_range(2)));
      if (roll < 85) return line_at($urandom_range(7), 100 + $urandom_range(63), 29'hB10 + 29'($urandom_range(1)));
      return line_at($urandom_range(7), $urandom_range(255), 29'hC00 + 29'($urandom_range(255)));
    endfunction

    function int random_region();
      int open_regions[$];
      foreach (random_regions[k]) if (model.current_states(random_regions[k]) & M_OPEN) open_regions.push_back(random_regions[k]);
      if (open_regions.size() != 0 && $urandom_range(4) != 0) return open_regions[$urandom_range(open_regions.size() - 1)];
      if (random_regions.size() == 0) return 1;
      return random_regions[$urandom_range(random_regions.size() - 1)];
    endfunction

    function host_item_t random_item();
      int        roll   = $urandom_range(99);
      bit [39:0] line   = random_line();
      int        region = random_region();
      if (roll < 2) begin
        if ($urandom_range(1)) return new_item(4 + $urandom_range(3), line, region);
        return make_item($urandom_range(3), line, region, 16'hFF00 + 16'($urandom_range(255)));
      end
      if (roll < 3) return new_item(HOST_REGION_WRITE, line, model.num_regions + $urandom_range(63 - model.num_regions));
      if (roll < 40) return new_item(HOST_REGION_WRITE, line, region);
      if (roll < 50 && !own_write_in_flight(region, line)) return new_item(HOST_REGION_READ, line, region);
      if (roll < 65) return new_item(HOST_WRITE, line);
      return new_item(HOST_READ, line);
    endfunction

    function host_item_t stream_item();
      case (stream_kind)
        STREAM_WORKLOAD: return workload_item();
        STREAM_SEQUENCE: return sequence_item();
        STREAM_HAMMER:   return new_item(HOST_READ, line_at(hammer_bank, $urandom_range(255), 29'h7A0 + 29'($urandom_range(3))));
        default:         return random_item();
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    task apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                    output bit [31:0] rdata, output bit error, output bit aborted);
      while (apb_lock) @(posedge pclk);
      apb_lock    = 1;
      apb_write_q = write;
      apb_addr_q  = addr;
      apb_wdata_q = wdata;
      apb_done    = 0;
      apb_go      = 1;
      wait (apb_done);
      rdata    = apb_rdata_q;
      error    = apb_error_q;
      aborted  = apb_aborted_q;
      apb_lock = 0;
    endtask

    task reg_read(input bit [11:0] addr, output bit [31:0] data);
      bit error;
      bit aborted;
      apb_access(0, addr, '0, data, error, aborted);
      model.check(!error && !aborted, $sformatf("read of register %h ended with pslverr", addr));
      model.register_checks++;
      if (!error && !aborted && addr >= REG_REGION_STATUS && addr < REG_REGION_STATUS + 12'h100 && data[2:0] == IDLE)
        settle_pending[(addr - REG_REGION_STATUS) >> 2] = 0;
    endtask

    task reg_write(input bit [11:0] addr, input bit [31:0] data);
      bit [31:0] ignored;
      bit        error;
      bit        aborted;
      apb_access(1, addr, data, ignored, error, aborted);
      model.check(!error && !aborted, $sformatf("write of %h to register %h ended with pslverr", data, addr));
      model.register_checks++;
    endtask

    task expect_read(input bit [11:0] addr, input bit [31:0] expected, input bit [31:0] mask, input string what);
      bit [31:0] data;
      reg_read(addr, data);
      model.check((data & mask) == (expected & mask), $sformatf("%s reads %h, expected %h", what, data & mask, expected & mask));
    endtask

    task expect_slverr(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input string what);
      bit [31:0] data;
      bit        error;
      bit        aborted;
      apb_access(write, addr, wdata, data, error, aborted);
      model.check(error && !aborted, $sformatf("%s ended without pslverr", what));
      model.register_checks++;
    endtask

    task command(input int r, input int code, output bit error);
      bit [31:0] ignored;
      bit        aborted;
      model.command_begin(r, code, cycle);
      apb_access(1, REG_COMMAND, (32'(code) << 8) | 32'(r), ignored, error, aborted);
      if (media.trace) $display("%0d command %0d region %0d pslverr %0d", cycle, code, r, error);
      model.command_end(r, code, cycle, error, aborted);
      if (!error && !aborted && r >= 0 && r < 64) begin
        settle_pending[r] = (code == CMD_COMMIT || code == CMD_ABORT);
        settle_reset[r]   = model.reset_count;
      end
    endtask

    task open_region(int r);
      bit error;
      command(r, CMD_OPEN, error);
    endtask

    task commit_region(int r);
      bit error;
      command(r, CMD_COMMIT, error);
    endtask

    task abort_region(int r);
      bit error;
      command(r, CMD_ABORT, error);
    endtask

    task set_pool_base(bit [39:0] base);
      reg_write(REG_POOL_BASE_LO, base[31:0]);
      reg_write(REG_POOL_BASE_HI, {24'h0, base[39:32]});
      model.pool_base = base;
      expect_read(REG_POOL_BASE_LO, base[31:0], 32'hFFFF_FFFF, "POOL_BASE_LO");
      expect_read(REG_POOL_BASE_HI, {24'h0, base[39:32]}, 32'h0000_00FF, "POOL_BASE_HI");
    endtask

    // -------------------------------------------------------------------------
    // Waits and checks
    // -------------------------------------------------------------------------

    int    scenario_start  = 0;
    int    scenario_errors = 0;
    string test_name       = "";
    int    test_checks     = 0;
    bit    test_directed   = 0;

    // -------------------------------------------------------------------------
    // Region settling
    // -------------------------------------------------------------------------

    // Every COMMIT or ABORT that takes effect must bring its region back to
    // IDLE. A region that a test has not yet seen IDLE is polled here, and a
    // commit that failed is aborted first.
    localparam int SETTLE_BOUND = 20000;

    bit settle_pending[64];
    int settle_reset[64];

    task settle_regions(input string what);
      for (int r = 0; r < 64; r++) begin
        bit [31:0] data;
        int        start = cycle;
        if (settle_pending[r] && settle_reset[r] != model.reset_count) settle_pending[r] = 0;
        while (settle_pending[r]) begin
          reg_read(REG_REGION_STATUS + 12'(4 * r), data);
          if (!settle_pending[r]) begin
            if (model.current_states(r) & M_IDLE) model.learn_state(r, IDLE);
          end else if (data[2:0] == OPEN) begin
            settle_pending[r] = 0;
          end else if (data[2:0] == FAILED) begin
            if (model.current_states(r) & M_FAILED) model.learn_state(r, FAILED);
            abort_region(r);
          end else if (cycle - start > SETTLE_BOUND) begin
            model.fail($sformatf("%s: region %0d still %s %0d cycles after its last COMMIT or ABORT was settled",
                                 what, r, state_name(data[2:0]), SETTLE_BOUND));
            settle_pending[r] = 0;
          end else begin
            repeat (4) @(posedge pclk);
          end
        end
      end
    endtask

    // every scenario reports under its own name, so a failure points at one test
    task scenario_done(string name);
      int errors;
      settle_regions(name);
      errors = model.errors - scenario_errors;
      if (test_directed && test_checks == 0) begin
        model.fail($sformatf("%s asserted nothing", name));
        errors++;
      end
      $display("TEST %s %s, %0d cycles, %0d errors", name, (errors == 0) ? "passed" : "FAILED", cycle - scenario_start, errors);
      scenario_start  = cycle;
      scenario_errors = model.errors;
      test_directed   = 0;
    endtask

    function void begin_test(string name);
      test_name       = name;
      test_checks     = 0;
      test_directed   = 1;
      scenario_start  = cycle;
      scenario_errors = model.errors;
    endfunction

    task end_test();
      scenario_done(test_name);
    endtask

    function void verify(bit condition, string text);
      test_checks++;
      model.check(condition, {test_name, ": ", text});
    endfunction

    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task drain(input string what, input int timeout = 6000);
      int waited = 0;
      while ((host_queue.size() != 0 || presenting || !model.idle_host()) && waited < timeout) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= timeout)
        model.fail($sformatf("%s: %0d host requests still in flight after %0d cycles", what,
                             model.pending.size() + host_queue.size(), timeout));
      wait_cycles(4);
    endtask

    task stop_stream(input string what, input int timeout = 6000);
      stream_kind = STREAM_NONE;
      drain(what, timeout);
    endtask

    task wait_state(input int r, input int state, input int timeout, input string what);
      bit [31:0] data;
      int        start = cycle;
      forever begin
        reg_read(REG_REGION_STATUS + 12'(4 * r), data);
        if (data[2:0] == state) break;
        if (cycle - start > timeout) begin
          model.fail($sformatf("%s: region %0d still %s after %0d cycles, expected %s", what, r,
                               state_name(data[2:0]), timeout, state_name(state)));
          return;
        end
        repeat (4) @(posedge pclk);
      end
      if (model.current_states(r) & (1 << state)) model.learn_state(r, state);
    endtask

    // wait until a region rests in IDLE, OPEN or FAILED, where only firmware moves it
    task wait_settled(input int r, input int timeout, input string what);
      bit [31:0] data;
      int        start = cycle;
      forever begin
        reg_read(REG_REGION_STATUS + 12'(4 * r), data);
        if (data[2:0] == IDLE || data[2:0] == OPEN || data[2:0] == FAILED) break;
        if (cycle - start > timeout) begin
          model.fail($sformatf("%s: region %0d still %s after %0d cycles", what, r, state_name(data[2:0]), timeout));
          return;
        end
        repeat (4) @(posedge pclk);
      end
    endtask

    task wait_copying(input bit [39:0] line, input int timeout, input string what);
      int waited = 0;
      while (model.entry_state(line) != ENTRY_COPYING && waited < timeout) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= timeout) model.fail($sformatf("%s: no COPY of line %h within %0d cycles", what, line, timeout));
    endtask

    task check_region(input int r);
      bit [31:0] data;
      int        start;
      int        low;
      int        high;
      if (model.idle_host()) model.settle(cycle - 8);
      low   = model.live_entries(r, 0);
      high  = model.live_entries(r, 1);
      start = cycle;
      reg_read(REG_REGION_STATUS + 12'(4 * r), data);
      if (model.idle_host()) model.settle(cycle - 8);
      model.region_status(r, data, start, cycle, low, high);
    endtask

    task check_regions(input int first, input int last);
      for (int r = first; r <= last; r++) check_region(r);
    endtask

    // counters are read, compared and cleared while the block is quiet
    task check_counters(input int corrected_low, input int corrected_high, input int uncorrectable, input string what);
      bit [31:0] values[5];
      for (int k = 0; k < 5; k++) reg_read(REG_DISCARD_COUNT + 12'(4 * k), values[k]);
      model.counters(values, corrected_low, corrected_high, uncorrectable, what);
      for (int k = 0; k < 5; k++) reg_write(REG_DISCARD_COUNT + 12'(4 * k), (k == 0) ? 32'hFFFF_FFFF : 32'(k));
      for (int k = 0; k < 5; k++) reg_read(REG_DISCARD_COUNT + 12'(4 * k), values[k]);
      model.counters(values, 0, 0, 0, {what, ", after clearing"});
    endtask

    task check_status(input int idle_expect, input int lost_expect, input string what);
      bit [31:0] data;
      reg_read(REG_STATUS, data);
      model.check(data[0] == 0, $sformatf("%s: STATUS reads MAIN_BUSY 1", what));
      if (idle_expect >= 0) model.check(data[1] == idle_expect, $sformatf("%s: STATUS reads ALL_IDLE %0d", what, data[1]));
      if (lost_expect >= 0) model.check(data[2] == lost_expect, $sformatf("%s: STATUS reads RESET_LOST %0d", what, data[2]));
      model.check(data[31:3] == 0, $sformatf("%s: STATUS reserved bits %h", what, data));
    endtask

    // ECC_INJECT value that inverts one or two code-word bits
    function bit [31:0] inject_value(int first, int second = -1);
      bit [31:0] value = 32'(first) | 32'h40;
      if (second >= 0) value |= (32'(second) << 8) | 32'h4000;
      return value;
    endfunction

    // -------------------------------------------------------------------------
    // Power-up
    // -------------------------------------------------------------------------

    task power_up();
      bit [31:0] data;
      int        waited = 0;
      rst_n  = 1'b0;
      prst_n = 1'b0;
      repeat (6) @(negedge pclk);
      prst_n = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      while (!host_req_ready && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      model.check(host_req_ready, "host_req_ready not high 400 cycles after power-up");
      reg_read(REG_CONFIG, data);
      model.num_regions = int'(data[6:0]);
      model.check(data[6:0] >= 32 && data[6:0] <= 64 && data[31:7] == 0, $sformatf("CONFIG reads %h", data));
      expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      reg_write(REG_STATUS_CLEAR, 32'h4);
      check_status(1, 0, "power-up");
      $display("NUM_REGIONS %0d, period %0.3f ns", model.num_regions, period_ns);
    endtask

    // -------------------------------------------------------------------------
    // Run: workload
    // -------------------------------------------------------------------------

    task test_workload();
      real percent;
      set_pool_base(40'h80_0000_0000);
      media.ready_percent    = 80;
      media.latency_min      = 4;
      media.latency_max      = 40;
      media.host_ack_percent = 50;

      // committed lines to read, copied home before the window
      open_region(2);
      for (int k = 0; k < 64; k++) send(HOST_REGION_WRITE, line_at(k % 8, (k / 8) * 97 % 256, 29'h101), 2);
      drain("workload warm-up");
      commit_region(2);
      wait_state(2, IDLE, 20000, "workload warm-up");
      open_region(1);

      // the measured window has media_req_ready high throughout
      media.ready_percent = 100;
      stream_index = 0;
      stream_kind  = STREAM_WORKLOAD;
      wait_cycles(200);
      measure_cycles  = 0;
      measure_accepts = 0;
      measuring       = 1;
      wait_cycles(4000);
      measuring = 0;

      percent = 100.0 * measure_accepts / measure_cycles;
      $display("workload window: %0d cycles, %0d accepted, %0d reads timed", measure_cycles, measure_accepts, model.measured_reads);
      $display("FIGURE spread_accept_pct %0.2f", percent);
      $display("FIGURE read_latency_max %0d", model.measured_max);
      model.check(model.measured_reads > 500, "workload window timed too few reads");

      // commit under traffic and back-pressure, so reads race the commit and the copy-back
      media.ready_percent = 85;
      fork
        commit_region(1);
        wait_cycles(1500);
      join
      stop_stream("workload");
      wait_state(1, IDLE, 40000, "workload copy-back");
      drain("workload end");
      check_regions(0, 3);
      check_counters(0, 0, 0, "workload");
      check_status(1, 0, "workload end");
    endtask

    // -------------------------------------------------------------------------
    // Run: review findings, part one
    // -------------------------------------------------------------------------

    // DR-1: a plain write to a COPYING line never parks, and reads behind it keep their bound
    task review_copying_write();
      bit [39:0] line = line_at(0, 10, 29'h201);
      media.ready_percent = 100;
      media.hold_copies   = 1;
      open_region(1);
      send(HOST_REGION_WRITE, line, 1);
      drain("DR-1 setup");
      commit_region(1);
      wait_copying(line, 20000, "DR-1");
      send(HOST_WRITE, line);
      for (int k = 0; k < 24; k++) send(HOST_READ, (k % 3 == 0) ? line : line_at(1 + k % 7, 20 + k, 29'h202));
      drain("DR-1 plain write to a COPYING line", 300);
      send(HOST_REGION_WRITE, line, 3);
      media.hold_copies = 0;
      wait_state(1, IDLE, 20000, "DR-1");
      drain("DR-1");
      send(HOST_READ, line);
      drain("DR-1");
    endtask

    // DR-2: copy acknowledges land while reads of the line fill every stage
    task review_copy_ack_race();
      media.ready_percent = 100;
      media.latency_min   = 1;
      media.latency_max   = 1;
      for (int phase = 0; phase < 12; phase++) begin
        bit [39:0] line  = line_at(phase % 8, 40 + phase, 29'h301);
        int        first = 1 + phase % 2;
        int        other = 2 - phase % 2;
        media.hold_copies = 1;
        open_region(first);
        send(HOST_REGION_WRITE, line, first);
        drain("DR-2 setup");
        commit_region(first);
        wait_copying(line, 20000, "DR-2");
        open_region(other);
        for (int k = 0; k < 28; k++) begin
          if (k == 2) send(HOST_REGION_WRITE, line, other);
          else if (k >= 4 && k < 8) send(HOST_REGION_WRITE, line_at((phase % 8) ^ 1, 60 + k, 29'h302 + 29'(phase)), other);
          else send(HOST_READ, line);
        end
        repeat (phase) @(posedge clk);
        media.hold_copies = 0;
        drain("DR-2 reads");
        commit_region(other);
        wait_state(first, IDLE, 20000, "DR-2");
        wait_state(other, IDLE, 20000, "DR-2");
        send(HOST_READ, line);
        drain("DR-2");
      end
      media.latency_min = 2;
      media.latency_max = 30;
    endtask

    // DR-3: ABORT of an empty region while its writes are in flight
    task review_abort_in_flight();
      for (int variant = 0; variant < 10; variant++) begin
        bit [39:0] lines[$];
        open_region(3);
        fork
          abort_region(3);
          begin
            wait_cycles(20 + 6 * variant);
            for (int k = 0; k < 40; k++) begin
              bit [39:0] line = line_at(k % 8, 100 + k / 8 + 8 * variant, 29'h400);
              lines.push_back(line);
              send(HOST_REGION_WRITE, line, 3);
            end
          end
        join
        drain("DR-3 writes");
        wait_state(3, IDLE, 20000, "DR-3 abort");
        open_region(3);
        send(HOST_REGION_WRITE, line_at(0, 250, 29'h4F0), 3);
        drain("DR-3 reopen");
        commit_region(3);
        wait_state(3, IDLE, 20000, "DR-3 commit");
        foreach (lines[k]) begin
          send(HOST_READ, lines[k]);
          send(HOST_REGION_READ, lines[k], 3);
        end
        drain("DR-3 reads");
      end
      check_region(3);
    endtask

    // DR-4: two regions on the same hot lines
    task review_hot_lines();
      bit [39:0] hot[6];
      for (int k = 0; k < 4; k++) hot[k] = line_at(2 * k, 80, 29'h500 + 29'(k));
      hot[4] = line_at(0, 80, 29'h5A0);
      hot[5] = line_at(3, 81, 29'h5A1);
      media.ready_percent = 70;
      media.latency_min   = 2;
      media.latency_max   = 40;

      // open against open is a conflict
      open_region(4);
      for (int k = 0; k < 4; k++) send(HOST_REGION_WRITE, hot[k], 4);
      drain("DR-4 first writes");
      open_region(5);
      for (int k = 0; k < 4; k++) send(HOST_REGION_WRITE, hot[k], 5);
      drain("DR-4 conflict");
      check_region(5);
      model.check((model.flags_must[5] & FLAG_CONFLICT) != 0, "DR-4: region 5 did not fail on an open region's line");
      abort_region(5);
      wait_state(5, IDLE, 20000, "DR-4");

      // committing against open writes: the second region waits for the copy-back
      for (int round = 0; round < 4; round++) begin
        int first = (round % 2 == 0) ? 4 : 5;
        int other = (round % 2 == 0) ? 5 : 4;
        if (round > 0) begin
          open_region(first);
          for (int k = 0; k < 6; k++) send(HOST_REGION_WRITE, hot[k], first);
          drain("DR-4 round");
        end
        commit_region(first);
        open_region(other);
        for (int k = 0; k < 60; k++) begin
          if (k % 3 == 0) send(HOST_REGION_WRITE, hot[(k / 3) % 6], other);
          else send((k % 3 == 1) ? HOST_READ : HOST_REGION_READ, hot[k % 6], first);
        end
        drain("DR-4 overlapping writes", 20000);
        commit_region(other);
        for (int k = 0; k < 40; k++) send(HOST_READ, hot[k % 6]);
        drain("DR-4 reads");
        wait_state(first, IDLE, 20000, "DR-4");
        wait_state(other, IDLE, 20000, "DR-4");
      end
      media.ready_percent = 100;
    endtask

    // DR-5 and DR-12: acceptance of sequential, strided and back-to-back streams
    task measure_stream(input bit [39:0] base, input int stride, input int count, input int opcode,
                                  input int region, input bit mixed, input bit required, input string what);
      real percent;
      sequence_base   = base;
      sequence_stride = stride;
      sequence_count  = count;
      sequence_opcode = opcode;
      sequence_region = region;
      sequence_mixed  = mixed;
      stream_index    = 0;
      stream_kind     = STREAM_SEQUENCE;
      wait_cycles(12);
      measure_cycles  = 0;
      measure_accepts = 0;
      measuring       = 1;
      wait_cycles(count - 40);
      measuring = 0;
      percent = 100.0 * measure_accepts / measure_cycles;
      $display("%s: %0.2f%% of %0d cycles with an acceptance", what, percent, measure_cycles);
      if (required) model.check(measure_accepts == measure_cycles, $sformatf("%s: acceptance %0.2f%%, expected 100%%", what, percent));
      drain(what);
    endtask

    task review_streams();
      media.ready_percent = 100;
      open_region(6);
      measure_stream(40'h0000_6000_0000, 1, 512, HOST_REGION_WRITE, 6, 0, 1, "DR-5 sequential region writes");
      abort_region(6);
      wait_state(6, IDLE, 20000, "DR-5");
      open_region(7);
      measure_stream(40'h0000_6100_0000, 3, 512, HOST_REGION_WRITE, 7, 1, 1, "DR-5 stride-3 reads and region writes");
      abort_region(7);
      wait_state(7, IDLE, 20000, "DR-5");
      measure_stream(40'h0000_6200_0000, 5, 600, HOST_WRITE, 0, 0, 1, "DR-12 back-to-back plain writes");
      measure_stream(40'h0000_6300_0000, 1, 1000, HOST_WRITE, 0, 1, 1, "DR-12 back-to-back writes and reads");
      open_region(8);
      measure_stream(40'h0000_6400_0000, 1, 1000, HOST_REGION_WRITE, 8, 0, 1, "DR-12 back-to-back region writes");
      abort_region(8);
      wait_state(8, IDLE, 20000, "DR-12");
      measure_stream(40'h0000_6500_0000, 8, 300, HOST_READ, 0, 0, 1, "DR-5 stride-8 reads of one bank");
      open_region(9);
      measure_stream(40'h0000_6600_0000, 8, 300, HOST_REGION_WRITE, 9, 0, 0, "DR-5 stride-8 region writes of one bank");
      abort_region(9);
      wait_state(9, IDLE, 20000, "DR-5");
    endtask

    // DR-13: one bank read every cycle while copy-back runs
    task review_hammer();
      int start;
      media.ready_percent = 100;
      open_region(7);
      for (int k = 0; k < 256; k++) send(HOST_REGION_WRITE, line_at(k % 8, k / 8, 29'h700), 7);
      drain("DR-13 setup");
      commit_region(7);
      hammer_bank = 0;
      stream_kind = STREAM_HAMMER;
      start = cycle;
      wait_state(7, IDLE, 30000, "DR-13 copy-back under a hammered bank");
      $display("DR-13: copy-back of 256 lines finished in %0d cycles with bank 0 read every cycle", cycle - start);
      stop_stream("DR-13");
    endtask

    task test_review_one();
      set_pool_base(40'h80_0000_0000);
      media.ready_percent = 100;
      review_copying_write();
      scenario_done("copying_write");
      review_copy_ack_race();
      scenario_done("copy_ack_race");
      review_abort_in_flight();
      scenario_done("abort_in_flight");
      review_hot_lines();
      scenario_done("hot_lines");
      review_streams();
      scenario_done("streams");
      review_hammer();
      scenario_done("hammer");
      drain("review one");
      check_regions(0, 10);
      check_counters(0, 0, 0, "review one");
      check_status(1, 0, "review one");
    endtask

    // -------------------------------------------------------------------------
    // Run: review findings, part two
    // -------------------------------------------------------------------------

    // DR-6: a write of a region in DRAIN meets an open region's entry
    task review_drain_conflict(input bit against_drain);
      bit [39:0] x = line_at(1, 30, 29'h801);
      bit [39:0] y = line_at(1, 30, 29'h802);
      bit [39:0] z = line_at(6, 31, 29'h803);
      media.ready_percent = 100;
      media.hold_copies   = 1;
      open_region(8);
      send(HOST_REGION_WRITE, x, 8);
      send(HOST_REGION_WRITE, z, 8);
      drain("DR-6 setup");
      commit_region(8);
      wait_copying(x, 20000, "DR-6");
      wait_copying(z, 20000, "DR-6");
      open_region(9);
      send(HOST_REGION_WRITE, y, 9);
      if (against_drain) send(HOST_REGION_WRITE, z, 9);
      wait_cycles(40);
      if (against_drain) commit_region(9);
      open_region(10);
      send(HOST_REGION_WRITE, x, 10);
      send(HOST_REGION_WRITE, y, 10);
      wait_cycles(60);
      commit_region(10);
      check_region(10);
      media.hold_copy_line[z] = 1;
      media.hold_copies = 0;
      wait_state(10, FAILED, 20000, "DR-6");
      check_region(10);
      model.check((model.flags_must[10] & (FLAG_CONFLICT | FLAG_COMMIT_FAILED)) == (FLAG_CONFLICT | FLAG_COMMIT_FAILED),
                  "DR-6: region 10 did not fail its commit on a conflict in DRAIN");
      media.hold_copy_line.delete();
      abort_region(10);
      wait_state(10, IDLE, 20000, "DR-6");
      if (!against_drain) commit_region(9);
      wait_state(9, IDLE, 20000, "DR-6");
      wait_state(8, IDLE, 20000, "DR-6");
      drain("DR-6");
      send(HOST_READ, x);
      send(HOST_READ, y);
      send(HOST_READ, z);
      drain("DR-6");
    endtask

    // DR-7: a double-bit error in a freed way retires it
    task review_double_error();
      bit [39:0] x = line_at(2, 50, 29'h901);
      bit [39:0] z = line_at(2, 50, 29'h902);
      bit [39:0] w = line_at(2, 50, 29'h903);
      int        set = int'(line_index(x));
      bit [31:0] data;
      media.ready_percent = 100;
      media.hold_copies   = 1;
      open_region(11);
      send(HOST_REGION_WRITE, x, 11);
      drain("DR-7 setup");
      commit_region(11);
      wait_copying(x, 20000, "DR-7");
      wait_cycles(40);
      reg_write(REG_ECC_INJECT, inject_value(code_position(2), code_position(9)));
      expect_read(REG_ECC_INJECT, inject_value(code_position(2), code_position(9)), 32'h7F7F, "ECC_INJECT");
      media.hold_copies = 0;
      wait_state(11, IDLE, 20000, "DR-7");
      wait_cycles(40);
      expect_read(REG_ECC_INJECT, 0, 32'h7F7F, "ECC_INJECT after use");

      model.set_uncorrectable[set] = 1;
      open_region(12);
      send(HOST_REGION_WRITE, z, 12);
      drain("DR-7 write to the damaged set");
      model.set_uncorrectable[set] = 0;
      model.set_retired[set]       = 1;
      check_region(12);
      model.check((model.flags_must[12] & FLAG_ECC) != 0, "DR-7: region 12 did not fail on the uncorrectable way");
      send(HOST_READ, x);
      send(HOST_READ, z);
      drain("DR-7 reads");
      check_counters(0, 0, 1, "DR-7");
      abort_region(12);
      wait_state(12, IDLE, 20000, "DR-7");

      // the retired way stays out of use
      open_region(13);
      send(HOST_REGION_WRITE, z, 13);
      send(HOST_REGION_WRITE, w, 13);
      drain("DR-7 retired way");
      check_region(13);
      model.check((model.flags_must[13] & FLAG_OVERFLOW) != 0, "DR-7: the retired way was allocated again");
      abort_region(13);
      wait_state(13, IDLE, 20000, "DR-7");
      check_counters(0, 0, 0, "DR-7 after");
    endtask

    // DR-10: single-bit errors in every entry field, with reads held to their bound
    task review_single_errors();
      int positions[$];
      positions.push_back(0);
      positions.push_back(1);
      positions.push_back(16);
      positions.push_back(code_position(3));
      positions.push_back(code_position(30));
      for (int bit_index = 41; bit_index <= 46; bit_index++) positions.push_back(code_position(bit_index));
      positions.push_back(code_position(47));
      positions.push_back(code_position(48));
      media.ready_percent = 100;
      foreach (positions[i]) begin
        bit [39:0] line = line_at(3, 60 + i, 29'hA00 + 29'(i));
        open_region(14);
        reg_write(REG_ECC_INJECT, inject_value(positions[i]));
        send(HOST_REGION_WRITE, line, 14);
        drain("DR-10 setup");
        wait_cycles(30);
        expect_read(REG_ECC_INJECT, 0, 32'h7F7F, "ECC_INJECT after an allocation");
        for (int k = 0; k < 24; k++) send((k % 2 == 0) ? HOST_REGION_READ : HOST_READ, line, 14);
        drain("DR-10 reads");
        send(HOST_REGION_WRITE, line, 14);
        drain("DR-10 rewrite");
        commit_region(14);
        for (int k = 0; k < 24; k++) send(HOST_READ, line);
        drain("DR-10 committed reads");
        wait_state(14, IDLE, 20000, "DR-10");
        check_counters(1, 60, 0, $sformatf("DR-10 code-word bit %0d", positions[i]));
      end
    endtask

    task review_same_set();
      bit [39:0] first  = line_at(4, 70, 29'hD01);
      bit [39:0] second = line_at(4, 70, 29'hD02);
      bit [39:0] third  = line_at(4, 70, 29'hD03);
      open_region(15);
      send(HOST_REGION_WRITE, first, 15);
      send(HOST_REGION_WRITE, second, 15);
      send(HOST_REGION_READ, line_at(5, 70, 29'hD04), 15);
      drain("same set");
      model.check(model.entry_region(first) == 15 && model.entry_region(second) == 15
                  && model.entry_of(first).pointer != model.entry_of(second).pointer,
                  "two lines of one set did not both get a shadow line");
      send(HOST_REGION_WRITE, third, 15);
      drain("same set overflow");
      check_region(15);
      model.check((model.flags_must[15] & FLAG_OVERFLOW) != 0, "a third line in a full set did not overflow");
      abort_region(15);
      wait_state(15, IDLE, 20000, "same set");
    endtask

    // a region in DRAIN whose own parked writes find their set full
    task review_drain_own_set();
      bit [39:0] p = line_at(5, 90, 29'hE01);
      bit [39:0] q = line_at(5, 90, 29'hE02);
      bit [39:0] r = line_at(5, 90, 29'hE03);
      bit [39:0] t = line_at(5, 90, 29'hE04);
      media.hold_copies = 1;
      open_region(16);
      send(HOST_REGION_WRITE, p, 16);
      drain("DRAIN own set");
      commit_region(16);
      wait_copying(p, 20000, "DRAIN own set");
      open_region(17);
      send(HOST_REGION_WRITE, q, 17);
      send(HOST_REGION_WRITE, r, 17);
      send(HOST_REGION_WRITE, t, 17);
      wait_cycles(60);
      commit_region(17);
      check_region(17);
      media.hold_copies = 0;
      wait_state(17, FAILED, 20000, "DRAIN own set");
      check_region(17);
      model.check((model.flags_must[17] & (FLAG_OVERFLOW | FLAG_COMMIT_FAILED)) == (FLAG_OVERFLOW | FLAG_COMMIT_FAILED),
                  "a region in DRAIN with its own set full did not fail its commit");
      abort_region(17);
      wait_state(17, IDLE, 20000, "DRAIN own set");
      wait_state(16, IDLE, 20000, "DRAIN own set");
    endtask

    // more parked writes than the queue has slots, behind a region in PTR or COMMITTED
    task review_parking(input int count, input bit behind_pointer);
      bit [39:0] lines[$];
      int        owner  = 18;
      int        waiter = 19;
      media.ready_percent = 100;
      for (int k = 0; k < count; k++) lines.push_back(line_at(k % 8, 120 + k, 29'hF00 + 29'(count)));
      open_region(owner);
      foreach (lines[k]) send(HOST_REGION_WRITE, lines[k], owner);
      drain("parking setup");
      if (behind_pointer) media.hold_pointers[owner] = 1;
      else media.hold_copies = 1;
      commit_region(owner);
      if (behind_pointer) wait_state(owner, PTR, 20000, "parking");
      else foreach (lines[k]) wait_copying(lines[k], 20000, "parking");
      open_region(waiter);
      foreach (lines[k]) begin
        send(HOST_REGION_WRITE, lines[k], waiter);
        if (k % 3 == 2) send(HOST_READ, lines[k]);
      end
      send(HOST_REGION_READ, lines[0], 20);
      wait_cycles(300);
      begin
        int waiting = model.region_writes.size();
        foreach (host_queue[k]) if (host_queue[k].opcode == HOST_REGION_WRITE) waiting++;
        if (presenting && presented.opcode == HOST_REGION_WRITE) waiting++;
        model.check(waiting == count, $sformatf("parking: %0d of %0d writes left before the lines were free", count - waiting, count));
      end
      media.hold_pointers = '0;
      media.hold_copies   = 0;
      drain("parked writes", 20000);
      commit_region(waiter);
      wait_state(owner, IDLE, 20000, "parking");
      wait_state(waiter, IDLE, 20000, "parking");
      foreach (lines[k]) send(HOST_READ, lines[k]);
      drain("parking reads");
    endtask

    // a REGION_READ of its own parked write fails the region
    task review_read_own_parked();
      bit [39:0] line = line_at(6, 140, 29'hF80);
      open_region(18);
      send(HOST_REGION_WRITE, line, 18);
      drain("own parked");
      media.hold_pointers[18] = 1;
      commit_region(18);
      wait_state(18, PTR, 20000, "own parked");
      open_region(21);
      send(HOST_REGION_WRITE, line, 21);
      wait_cycles(30);
      send(HOST_REGION_READ, line, 21);
      wait_cycles(30);
      check_region(21);
      model.check((model.flags_must[21] & FLAG_CONFLICT) != 0, "REGION_READ of its own parked write did not fail the region");
      media.hold_pointers = '0;
      drain("own parked");
      wait_state(18, IDLE, 20000, "own parked");
      abort_region(21);
      wait_state(21, IDLE, 20000, "own parked");
    endtask

    task review_drops_and_strays();
      bit [15:0] tags[6] = '{16'hFF00, 16'hFF3F, 16'hFF40, 16'hFF7F, 16'hFF80, 16'hFFFF};
      for (int code = 4; code < 8; code++) begin
        send(code, line_at(code, 9, 29'h600), 1);
        send(HOST_READ, line_at(code, 10, 29'h600));
      end
      foreach (tags[k]) begin
        send_tagged(k % 4, line_at(k, 11, 29'h600), 1, tags[k]);
        send(HOST_WRITE, line_at(k, 12, 29'h600));
      end
      drain("drops");

      // strays, while no copy or pointer write can be outstanding
      media.stray_tags.push_back(16'hFF00);
      media.stray_tags.push_back(16'hFF21);
      media.stray_tags.push_back(16'hFF3F);
      media.stray_tags.push_back(16'hFF40 + 16'd22);
      media.stray_tags.push_back(16'hFF80);
      media.stray_tags.push_back(16'hFFFF);
      media.stray_tags.push_back(16'h0042);
      media.stray_tags.push_back(16'h1234);
      wait_cycles(100);
      model.check(model.drops_seen == 10, $sformatf("drops: %0d dropped requests counted by the testbench", model.drops_seen));
      model.check(model.strays_seen == 6, $sformatf("strays: %0d stray acknowledges counted by the testbench", model.strays_seen));
      check_counters(0, 0, 0, "drops and strays");
    endtask

    task review_registers();
      bit [31:0] data;
      bit        error;
      expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      expect_read(REG_COMMAND, 0, 32'hFFFF_FFFF, "COMMAND");
      expect_slverr(0, 12'h018, 0, "read of unlisted 0x018");
      expect_slverr(1, 12'h018, 32'h5, "write of unlisted 0x018");
      expect_slverr(0, 12'h044, 0, "read of unlisted 0x044");
      expect_slverr(0, 12'h200, 0, "read of unlisted 0x200");
      expect_slverr(1, 12'hFFC, 32'h1, "write of unlisted 0xFFC");
      check_region(model.num_regions);
      check_region(63);
      expect_slverr(1, REG_COMMAND, (32'(CMD_OPEN) << 8) | 32'(model.num_regions), "OPEN of a region above NUM_REGIONS");
      expect_slverr(1, REG_COMMAND, 32'h0000_0005, "COMMAND with code 0");
      command(22, CMD_COMMIT, error);
      command(22, CMD_ABORT, error);
      open_region(22);
      command(22, CMD_OPEN, error);
      repeat (4) @(posedge pclk);
      check_status(0, 0, "region open");
      expect_slverr(1, REG_POOL_BASE_LO, 32'h1234, "POOL_BASE_LO write with a region open");
      expect_slverr(1, REG_POOL_BASE_HI, 32'h12, "POOL_BASE_HI write with a region open");
      expect_read(REG_POOL_BASE_LO, model.pool_base[31:0], 32'hFFFF_FFFF, "POOL_BASE_LO after a refused write");
      expect_read(REG_POOL_BASE_HI, {24'h0, model.pool_base[39:32]}, 32'hFF, "POOL_BASE_HI after a refused write");

      // DRAIN held by a parked write refuses COMMIT and ABORT
      media.hold_pointers[23] = 1;
      open_region(23);
      send(HOST_REGION_WRITE, line_at(7, 150, 29'h610), 23);
      drain("registers");
      commit_region(23);
      wait_state(23, PTR, 20000, "registers");
      expect_slverr(1, REG_POOL_BASE_LO, 32'h1234, "POOL_BASE_LO write with a region in PTR");
      send(HOST_REGION_WRITE, line_at(7, 150, 29'h610), 22);
      wait_cycles(20);
      commit_region(22);
      check_region(22);
      command(22, CMD_ABORT, error);
      command(22, CMD_COMMIT, error);
      media.hold_pointers = '0;
      wait_state(22, IDLE, 20000, "registers");
      wait_state(23, IDLE, 20000, "registers");
      drain("registers");

      reg_write(REG_ECC_INJECT, 32'h7F7F);
      expect_read(REG_ECC_INJECT, 32'h7F7F, 32'h7F7F, "ECC_INJECT");
      reg_write(REG_ECC_INJECT, 32'h0);
      expect_read(REG_ECC_INJECT, 32'h0, 32'h7F7F, "ECC_INJECT cleared");
      check_status(1, 0, "registers");
    endtask

    // pool base near the top of the address space, so shadow and pointer lines wrap
    task review_pool_wrap();
      bit [39:0] lines[$];
      set_pool_base(40'hFF_FFFF_FF00);
      for (int k = 0; k < 16; k++) lines.push_back(line_at(k % 8, 160 + k, 29'h620));
      open_region(24);
      foreach (lines[k]) send(HOST_REGION_WRITE, lines[k], 24);
      send(HOST_REGION_WRITE, lines[0], 25);
      drain("pool wrap");
      commit_region(24);
      foreach (lines[k]) send(HOST_READ, lines[k]);
      drain("pool wrap");
      wait_state(24, IDLE, 20000, "pool wrap");
      foreach (lines[k]) send(HOST_READ, lines[k]);
      drain("pool wrap");
      check_counters(0, 0, 0, "pool wrap");
      set_pool_base(40'h80_0000_0000);
    endtask

    // DR-8: firmware accesses during a main reset, and a reset during copy-back
    task review_main_reset();
      bit [31:0] data;
      bit        error;
      bit        aborted;
      bit [39:0] lines[$];
      int        released;
      int        set = int'(line_index(line_at(2, 50, 29'h901)));
      for (int k = 0; k < 40; k++) lines.push_back(line_at(k % 8, 180 + k / 8, 29'h630));
      media.hold_copies = 1;
      open_region(26);
      foreach (lines[k]) send(HOST_REGION_WRITE, lines[k], 26);
      drain("DR-8 setup");
      commit_region(26);
      wait_state(26, COMMITTED, 20000, "DR-8");
      repeat (10) @(posedge pclk);

      @(negedge clk);
      rst_n = 1'b0;
      repeat (3) @(posedge pclk);
      apb_access(1, REG_COMMAND, (32'(CMD_OPEN) << 8) | 32'd1, data, error, aborted);
      model.check(error, "DR-8: COMMAND during main reset ended without pslverr");
      apb_access(0, REG_DISCARD_COUNT, 0, data, error, aborted);
      model.check(error, "DR-8: counter read during main reset ended without pslverr");
      reg_read(REG_STATUS, data);
      model.check(data[0] == 1, "DR-8: STATUS reads MAIN_BUSY 0 during main reset");
      @(negedge clk);
      rst_n    = 1'b1;
      released = cycle;
      media.hold_copies = 0;
      apb_access(1, REG_COMMAND, (32'(CMD_COMMIT) << 8) | 32'd1, data, error, aborted);
      model.check(error, "DR-8: COMMAND during initialization ended without pslverr");
      while (!host_req_ready && cycle - released < 400) @(posedge clk);
      repeat (6) @(posedge pclk);
      check_status(1, 1, "DR-8 after a reset during copy-back");
      reg_write(REG_STATUS_CLEAR, 32'h4);
      check_status(1, 0, "DR-8 after STATUS_CLEAR");
      check_regions(0, 3);
      check_region(26);
      check_counters(0, 0, 0, "DR-8 after reset");
      expect_read(REG_POOL_BASE_LO, 0, 32'hFFFF_FFFF, "POOL_BASE_LO after main reset");
      foreach (lines[k]) send(HOST_READ, lines[k]);
      drain("DR-8 reads after reset");

      // the retired way of DR-7 is usable again after initialization
      open_region(27);
      send(HOST_REGION_WRITE, line_at(2, 50, 29'h901), 27);
      send(HOST_REGION_WRITE, line_at(2, 50, 29'h902), 27);
      drain("DR-8 set after reset");
      check_region(27);
      model.check(model.flags_must[27] == 0 && model.set_members[set].size() == 2, "the retired way was not restored by initialization");
      commit_region(27);
      wait_state(27, IDLE, 20000, "DR-8");
      reg_write(REG_STATUS_CLEAR, 32'h4);
      rst_n = 1'b0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      wait_cycles(320);
      check_status(1, 0, "main reset with every region idle");
    endtask

    // Every code-word bit of ECC_INJECT in every bank. Each READ corrects the
    // bit injected last, and its write-back is the next table word written,
    // so it carries the next bit. One missed bit breaks the chain and the
    // count falls short.
    task review_inject_every_bit();
      bit [31:0] count;
      bit [15:0] tag;
      begin_test("inject_every_bit");
      media.ready_percent = 100;
      open_region(20);
      for (int bank = 0; bank < 8; bank++) begin
        bit [39:0] line = line_at(bank, 90, 29'hA80);
        reg_write(REG_CORRECTED_COUNT, 0);
        reg_write(REG_ECC_INJECT, inject_value(0));
        tag = post(HOST_REGION_WRITE, line, 20);
        wait_left(tag, 200, $sformatf("allocation in bank %0d", bank));
        for (int position = 1; position <= 64; position++) begin
          if (position < 64) reg_write(REG_ECC_INJECT, inject_value(position));
          tag = post(HOST_READ, line);
          wait_left(tag, 200, $sformatf("read of bank %0d after code-word bit %0d", bank, position - 1));
        end
        reg_read(REG_CORRECTED_COUNT, count);
        verify(count == 64, $sformatf("bank %0d: CORRECTED_COUNT %0d after 64 injected bits, expected 64", bank, count));
        expect_read(REG_ECC_INJECT, 0, 32'h7F7F, "ECC_INJECT after the last read");
      end
      abort_region(20);
      wait_state(20, IDLE, 20000, test_name);
      reg_write(REG_CORRECTED_COUNT, 0);
      end_test();
    endtask

    // a counter stops at FFFF
    task review_saturation();
      int start = accepted_total;
      for (int k = 0; k < 65540; k++) send_tagged(HOST_READ, line_at(k % 8, 200, 29'h640), 0, 16'hFF80 + 16'(k % 128));
      drain("DROP_COUNT saturation", 80000);
      model.check(accepted_total - start == 65540, "not every dropped request was accepted");
      check_counters(0, 0, 0, "DROP_COUNT saturation");
    endtask

    task test_review_two();
      set_pool_base(40'h80_0000_0000);
      media.ready_percent = 100;
      review_drain_conflict(0);
      scenario_done("drain_conflict_open");
      review_drain_conflict(1);
      scenario_done("drain_conflict_drain");
      review_double_error();
      scenario_done("double_error");
      review_single_errors();
      scenario_done("single_errors");
      review_inject_every_bit();
      review_same_set();
      scenario_done("same_set");
      review_drain_own_set();
      scenario_done("drain_own_set");
      review_parking(10, 1);
      scenario_done("parking_ptr");
      review_parking(20, 0);
      scenario_done("parking_committed");
      review_read_own_parked();
      scenario_done("read_own_parked");
      review_drops_and_strays();
      scenario_done("drops_and_strays");
      review_registers();
      scenario_done("registers");
      review_pool_wrap();
      scenario_done("pool_wrap");
      review_saturation();
      scenario_done("drop_saturation");
      drain("review two");
      check_regions(0, 28);
      check_counters(0, 0, 0, "review two");
      review_main_reset();
      scenario_done("main_reset");
    endtask

    // -------------------------------------------------------------------------
    // Directed tests: helpers
    // -------------------------------------------------------------------------

    bit [63:0] posted_token[bit [15:0]];

    function bit [15:0] post(int opcode, bit [39:0] line, int region = 0);
      host_item_t item = new_item(opcode, line, region);
      if (accepted_at.exists(item.tag)) accepted_at.delete(item.tag);
      if (left_at.exists(item.tag)) left_at.delete(item.tag);
      posted_token[item.tag] = item.token;
      host_queue.push_back(item);
      return item.tag;
    endfunction

    function int accepted(bit [15:0] tag);
      return accepted_at.exists(tag) ? accepted_at[tag] : -1;
    endfunction

    function int left(bit [15:0] tag);
      return left_at.exists(tag) ? left_at[tag] : -1;
    endfunction

    function int latency(bit [15:0] tag);
      if (!left_at.exists(tag) || !accepted_at.exists(tag)) return -1;
      return left_at[tag] - accepted_at[tag];
    endfunction

    function bit [39:0] route(bit [15:0] tag);
      return left_addr.exists(tag) ? left_addr[tag] : 40'hFF_FFFF_FFFF;
    endfunction

    function bit [63:0] seen(bit [15:0] tag);
      return left_seen.exists(tag) ? left_seen[tag] : 64'h0;
    endfunction

    function bit [63:0] token(bit [15:0] tag);
      return posted_token.exists(tag) ? posted_token[tag] : 64'h0;
    endfunction

    function bit is_shadow(bit [39:0] addr);
      bit [39:0] offset = addr - model.pool_base;
      return offset < 40'd4096;
    endfunction

    function bit [39:0] discard_line();
      return model.pool_base + 40'd4096;
    endfunction

    function bit ack_ready_at(int at);
      return ack_ready_ring[at % 4096];
    endfunction

    // the COPY of a line left ahead of a request, so the request was routed after the COPYING mark
    function bit copied_before(bit [39:0] line, bit [15:0] tag);
      return copy_left_at.exists(line) && left_at.exists(tag) && copy_left_at[line] < left_at[tag];
    endfunction

    function void forget_line(bit [39:0] line);
      if (copy_left_at.exists(line)) copy_left_at.delete(line);
      if (copy_acked_at.exists(line)) copy_acked_at.delete(line);
    endfunction

    task wait_left(input bit [15:0] tag, input int timeout, input string what);
      int waited = 0;
      while (!left_at.exists(tag) && waited < timeout) begin
        @(posedge clk);
        waited++;
      end
      verify(left_at.exists(tag), $sformatf("%s (tag %h) did not reach the media in %0d cycles", what, tag, timeout));
    endtask

    task wait_all_left(input bit [15:0] tags[$], input int timeout, input string what);
      int waited = 0;
      int missing;
      do begin
        missing = 0;
        foreach (tags[k]) if (!left_at.exists(tags[k])) missing++;
        if (missing != 0) @(posedge clk);
        waited++;
      end while (missing != 0 && waited < timeout);
      verify(missing == 0, $sformatf("%s: %0d of %0d requests did not reach the media in %0d cycles", what, missing, tags.size(), timeout));
    endtask

    task wait_pointer_left(input int r, input int timeout);
      int waited = 0;
      while (!pointer_left_at.exists(r) && waited < timeout) begin
        @(posedge clk);
        waited++;
      end
      verify(pointer_left_at.exists(r), $sformatf("no PTR_WRITE of region %0d within %0d cycles", r, timeout));
    endtask

    task wait_pointer_acked(input int r, input int timeout);
      int waited = 0;
      while (!pointer_acked_at.exists(r) && waited < timeout) begin
        @(posedge clk);
        waited++;
      end
      verify(pointer_acked_at.exists(r), $sformatf("PTR_WRITE acknowledge of region %0d not taken within %0d cycles", r, timeout));
    endtask

    // commit with the PTR_WRITE acknowledge held back, up to the PTR_WRITE's transfer
    task commit_held(input int r);
      if (pointer_left_at.exists(r)) pointer_left_at.delete(r);
      if (pointer_acked_at.exists(r)) pointer_acked_at.delete(r);
      media.hold_pointers[r] = 1;
      commit_region(r);
      wait_pointer_left(r, 2000);
    endtask

    // commit with the copies held back, until every line is COPYING
    task commit_copying(input int r, input bit [39:0] lines[$]);
      bit [31:0] data;
      foreach (lines[k]) forget_line(lines[k]);
      media.hold_copies = 1;
      commit_region(r);
      foreach (lines[k]) wait_copying(lines[k], 20000, test_name);
      read_status(r, data);
      verify(data[2:0] == COMMITTED && data[28:16] >= lines.size(),
             $sformatf("region %0d reads %s with live count %0d while %0d copies are outstanding", r,
                       state_name(data[2:0]), data[28:16], lines.size()));
    endtask

    task write_lines(input int r, input bit [39:0] lines[$]);
      bit [15:0] tags[$];
      foreach (lines[k]) tags.push_back(post(HOST_REGION_WRITE, lines[k], r));
      wait_all_left(tags, 2000, "region writes");
    endtask

    task read_back(input bit [39:0] line, input bit [63:0] expected, input string what);
      bit [15:0] tag = post(HOST_READ, line);
      wait_left(tag, 500, what);
      verify(seen(tag) == expected, $sformatf("%s: READ of %h returned %h, expected %h", what, line, seen(tag), expected));
    endtask

    task verify_status(input int r, input int state, input int flags, input int live, input string what);
      bit [31:0] data;
      reg_read(REG_REGION_STATUS + 12'(4 * r), data);
      if (state >= 0) verify(data[2:0] == state, $sformatf("%s: region %0d is %s, expected %s", what, r, state_name(data[2:0]), state_name(state)));
      if (flags >= 0) verify((data & 32'hF0) == flags, $sformatf("%s: region %0d flags %h, expected %h", what, r, data & 32'hF0, flags));
      if (live >= 0) verify(data[28:16] == live, $sformatf("%s: region %0d live count %0d, expected %0d", what, r, data[28:16], live));
    endtask

    task read_status(input int r, output bit [31:0] data);
      reg_read(REG_REGION_STATUS + 12'(4 * r), data);
    endtask

    // ABORT a region left OPEN or FAILED and wait for IDLE
    task settle_region(input int r);
      bit [31:0] data;
      wait_settled(r, 20000, test_name);
      read_status(r, data);
      if (data[2:0] == OPEN || data[2:0] == FAILED) begin
        if (data[2:0] == FAILED) model.learn_state(r, FAILED);
        abort_region(r);
      end
      wait_state(r, IDLE, 20000, test_name);
    endtask

    task directed_media();
      media.ready_percent    = 100;
      media.latency_min      = 1;
      media.latency_max      = 2;
      media.host_ack_percent = 0;
      media.hold_copies      = 0;
      media.hold_pointers    = '0;
    endtask

    // -------------------------------------------------------------------------
    // Run: directed cases of the protocol and pipeline models
    // -------------------------------------------------------------------------

    task case_update_formed_in_stage_c();
      bit [39:0] x = 40'h008;
      bit [15:0] write_tag;
      bit [15:0] read_tag;
      begin_test("update_formed_in_stage_c");
      open_region(1);
      @(negedge clk);
      write_tag = post(HOST_REGION_WRITE, x, 1);
      read_tag  = post(HOST_REGION_READ, x, 1);
      wait_left(read_tag, 200, "REGION_READ R");
      verify(accepted(read_tag) == accepted(write_tag) + 1, "R was not accepted one edge after W");
      verify(is_shadow(route(write_tag)), $sformatf("W left to %h, not to a shadow line", route(write_tag)));
      verify(route(read_tag) == route(write_tag), $sformatf("R left to %h, W to %h", route(read_tag), route(write_tag)));
      verify(seen(read_tag) == token(write_tag), "R did not read W's data");
      verify_status(1, OPEN, 0, 1, "after R");
      abort_region(1);
      wait_state(1, IDLE, 20000, test_name);
      end_test();
    endtask

    // The acknowledge is released so that it is taken `offset` edges after R's
    // acceptance. The route follows from the edges actually seen.
    task case_commit_ack_in_stage_c();
      bit [39:0] x = 40'h008;
      int        hits[2] = '{0, 0};
      begin_test("commit_ack_in_stage_c");
      for (int variant = 0; variant < 2; variant++) begin
        int opcode = variant ? HOST_WRITE : HOST_READ;
        for (int offset = 2; offset <= 6; offset++) begin
          bit [15:0] w;
          bit [15:0] early;
          bit [15:0] late;
          bit [39:0] shadow;
          bit [63:0] expected;
          int        delta;
          forget_line(x);
          open_region(0);
          w = post(HOST_REGION_WRITE, x, 0);
          wait_left(w, 200, "W");
          shadow = route(w);
          commit_held(0);
          wait_cycles(10);
          @(negedge clk);
          early = post(opcode, x);
          late  = post(opcode, x);
          repeat (1 + offset) @(negedge clk);
          media.hold_pointers[0] = 0;
          wait_left(late, 200, "R");
          wait_pointer_acked(0, 200);
          delta = pointer_acked_at[0] - accepted(late);
          if (delta == 4) hits[variant]++;
          verify(route(late) == ((delta <= 4 && !copied_before(x, late)) ? shadow : x),
                 $sformatf("%s accepted %0d edges before the acknowledge left to %h (shadow %h)", op_name(opcode), delta, route(late), shadow));
          verify(route(early) == ((delta <= 3 && !copied_before(x, early)) ? shadow : x),
                 $sformatf("%s accepted %0d edges before the acknowledge left to %h (shadow %h)", op_name(opcode), delta + 1, route(early), shadow));
          wait_state(0, IDLE, 20000, test_name);
          expected = token(w);
          if (variant && route(early) == shadow) expected = token(early);
          if (variant && route(late) == shadow) expected = token(late);
          read_back(x, expected, "after the copy-back");
        end
      end
      verify(hits[0] > 0 && hits[1] > 0, "no READ or no WRITE had its acknowledge taken at edge 4");
      end_test();
    endtask

    // The fillers around W are region writes of region 1 that allocate in
    // bank 0, so they hold the A-slot, mixed with reads of other banks.
    string           fill_pattern = "FRRRRRWRRRRRR";

    // A freed write waits at most 16 cycles for its ingress gap, then takes
    // the 7-cycle pipeline, and the wake and staging registers add a few more.
    // An acknowledge waits at most 16 cycles before its own gap.
    localparam int   REPLAY_BOUND = 32;
    localparam int   ACK_WAIT     = 20;

    function automatic bit [39:0] filler_line(int index, int round);
      if (fill_pattern[index] == "F") return line_at(0, 20 + index, 29'h0C0 + 29'(round));
      return line_at(1 + index % 7, 40 + index, 29'h0C8);
    endfunction

    // The acknowledge of X frees W's entry. A second acknowledge, of Y in
    // bank 1, is taken behind it, so media_ack_ready is low while both wait
    // and its rise shows the cycle in which X's update was formed.
    task case_copy_ack_waits_for_a_slot();
      bit [39:0] x          = 40'h008;
      bit [39:0] y          = line_at(1, 200, 29'h0);
      int        fills      = 0;
      int        allocated  = 0;
      int        same_cycle = 0;
      int        later      = 0;
      int        waited     = 0;
      int        known      = 0;
      begin_test("copy_ack_waits_for_a_slot");
      foreach (fill_pattern[k]) if (fill_pattern[k] == "F") fills++;
      for (int release_at = -1; release_at <= 14; release_at++) begin
        bit [15:0] fillers[$];
        bit [15:0] posted[$];
        bit [15:0] w;
        bit [39:0] lines[$];
        bit        busy[int];
        int        taken;
        int        second;
        int        formed = -1;
        int        decided;
        int        low_at = -1;
        bit        parked;
        bit        free_by_decision = 0;
        lines.push_back(x);
        lines.push_back(y);
        open_region(0);
        write_lines(0, lines);
        commit_copying(0, lines);
        open_region(1);
        wait_cycles(20);

        // Y's acknowledge is held until X's is on the port, so that it follows at the next edge
        media.hold_copy_line[y] = 1;
        fork
          begin
            int polls = 0;
            while (!(media_ack_valid && media_ack_tag >= TAG_COPY && media_ack_tag < TAG_PTR
                     && copy_slot_line.exists(int'(media_ack_tag - TAG_COPY))
                     && copy_slot_line[int'(media_ack_tag - TAG_COPY)] == x) && polls < 4000) begin
              @(negedge clk);
              polls++;
            end
            media.hold_copy_line.delete();
          end
        join_none
        @(negedge clk);
        if (release_at < 0) begin
          media.hold_copies = 0;
          repeat (-release_at) @(negedge clk);
        end
        foreach (fill_pattern[k]) begin
          if (fill_pattern[k] == "W") begin
            w = post(HOST_REGION_WRITE, x, 1);
            posted.push_back(w);
          end else begin
            fillers.push_back(post((fill_pattern[k] == "F") ? HOST_REGION_WRITE : HOST_READ, filler_line(k, release_at + 3), 1));
            posted.push_back(fillers[$]);
          end
        end
        repeat (release_at) @(negedge clk);
        media.hold_copies = 0;
        wait_left(w, 2000, "W");
        wait_all_left(fillers, 200, "fillers");
        wait_state(0, IDLE, 20000, test_name);
        verify(copy_acked_at.exists(x) && copy_acked_at.exists(y), "COPY acknowledges of X and Y not taken");
        taken   = copy_acked_at[x];
        second  = copy_acked_at[y];
        decided = accepted(w) + 4;
        parked  = latency(w) > 7;
        foreach (posted[k]) if (fill_pattern[k] == "F") busy[accepted(posted[k]) + 5] = 1;
        for (int at = taken; at <= decided; at++) if (!busy.exists(at)) free_by_decision = 1;

        // the cycle in which X's update was formed, where the edges show it
        if (second > taken) begin
          for (int at = second + 1; at <= second + ACK_WAIT + 2 && low_at < 0; at++) if (!ack_ready_at(at)) low_at = at;
          if (low_at >= 0) begin
            for (int at = low_at; at <= low_at + ACK_WAIT + 2 && formed < 0; at++) if (ack_ready_at(at)) formed = at - 2;
            verify(formed >= 0, $sformatf("media_ack_ready stayed low from edge %0d", low_at));
          end else if (second == taken + 1) formed = taken;
        end
        for (int at = taken + 1; at < second; at++)
          verify(ack_ready_at(at), $sformatf("media_ack_ready low at edge %0d with one acknowledge waiting", at));

        verify(is_shadow(route(w)) && route(w) != discard_line(), $sformatf("W left to %h", route(w)));
        verify(left(w) > taken, "W left before the acknowledge freed way 0");
        verify(!parked || taken + ACK_WAIT + REPLAY_BOUND >= left(w),
               $sformatf("W parked until edge %0d, acknowledge taken at edge %0d", left(w), taken));
        verify(parked || free_by_decision,
               $sformatf("W decided after edge %0d allocated, but A held bank 0 in every cycle since the acknowledge at edge %0d", decided, taken));
        if (!parked) allocated++;
        else if (taken > decided + 1 || formed > decided + 1) later++;
        if (formed >= 0) begin
          known++;
          if (formed > taken) waited++;
          if (parked && formed == decided + 1) same_cycle++;
          verify(!busy.exists(formed), $sformatf("X's update formed after edge %0d, with a bank 0 update in A", formed));
          verify(formed - taken <= ACK_WAIT, $sformatf("X's acknowledge waited from edge %0d to edge %0d", taken, formed));
          verify(parked == (formed > decided),
                 $sformatf("W decided after edge %0d parked %0d, acknowledge taken at edge %0d, update formed after edge %0d",
                           decided, parked, taken, formed));
          if (parked)
            verify(left(w) - formed <= REPLAY_BOUND,
                   $sformatf("W left at edge %0d, %0d cycles after its entry was freed", left(w), left(w) - formed));
        end
        if (media.trace) $display("%0d W decided after edge %0d parked %0d, X taken %0d formed %0d, Y taken %0d", cycle, decided, parked, taken, formed, second);
        verify_status(1, OPEN, 0, fills + 1, "after W");
        abort_region(1);
        wait_state(1, IDLE, 20000, test_name);
      end
      $display("copy_ack_waits_for_a_slot: update cycle known %0d times, W allocated %0d, released in its A cycle %0d, later %0d, acknowledge waited %0d",
               known, allocated, same_cycle, later, waited);
      verify(allocated > 0 && same_cycle > 0 && later > 0,
             $sformatf("W allocated %0d times, was released in its own A cycle %0d times and later %0d times", allocated, same_cycle, later));
      verify(waited > 0, "no acknowledge waited with the queue full");
      end_test();
    endtask

    task case_corrected_region_id();
      bit [39:0] x      = 40'h008;
      bit [39:0] mirror = line_at(0, 2, 29'h0);
      bit [31:0] inject = inject_value(code_position(41));
      bit [15:0] w;
      bit [15:0] first;
      bit [15:0] second;
      bit [15:0] other;
      bit [31:0] count;
      int        hits = 0;
      begin_test("corrected_region_id");
      verify(inject == 32'h70, $sformatf("ECC_INJECT for region bit 0 is %h, expected 70", inject));
      reg_write(REG_CORRECTED_COUNT, 0);

      // own region: the raw word names region 1
      open_region(0);
      reg_write(REG_ECC_INJECT, inject);
      w = post(HOST_REGION_WRITE, x, 0);
      wait_left(w, 200, "W");
      wait_cycles(20);
      first = post(HOST_REGION_READ, x, 0);
      wait_left(first, 200, "R");
      verify(is_shadow(route(w)) && route(first) == route(w), $sformatf("R left to %h, W to %h", route(first), route(w)));
      reg_read(REG_CORRECTED_COUNT, count);
      verify(count == 1, $sformatf("CORRECTED_COUNT %0d after R, expected 1", count));
      second = post(HOST_REGION_READ, x, 0);
      wait_left(second, 200, "second R");
      verify(route(second) == route(w), $sformatf("second R left to %h", route(second)));
      reg_read(REG_CORRECTED_COUNT, count);
      verify(count == 1, $sformatf("CORRECTED_COUNT %0d after the second R, expected 1", count));

      // mirror: region 1 owns the way, the raw word names region 0
      open_region(1);
      reg_write(REG_ECC_INJECT, inject);
      w = post(HOST_REGION_WRITE, mirror, 1);
      wait_left(w, 200, "mirror W");
      wait_cycles(20);
      other = post(HOST_REGION_READ, mirror, 0);
      first = post(HOST_REGION_READ, mirror, 1);
      wait_left(first, 200, "mirror R");
      verify(route(other) == mirror, $sformatf("REGION_READ of region 0 left to %h, expected home", route(other)));
      verify(is_shadow(route(w)) && route(first) == route(w), $sformatf("REGION_READ of region 1 left to %h, W to %h", route(first), route(w)));
      reg_read(REG_CORRECTED_COUNT, count);
      verify(count == 2, $sformatf("CORRECTED_COUNT %0d after the mirror reads, expected 2", count));
      abort_region(0);
      abort_region(1);
      wait_state(0, IDLE, 20000, test_name);
      wait_state(1, IDLE, 20000, test_name);

      // committed: the acknowledge taken at the edge that starts a READ's cycle in C
      for (int offset = 3; offset <= 5; offset++) begin
        bit [39:0] line = line_at(0, 3 + offset, 29'h0);
        int        delta;
        forget_line(line);
        open_region(0);
        reg_write(REG_ECC_INJECT, inject);
        w = post(HOST_REGION_WRITE, line, 0);
        wait_left(w, 200, "W");
        wait_cycles(20);
        commit_held(0);
        wait_cycles(10);
        @(negedge clk);
        first = post(HOST_READ, line);
        repeat (offset) @(negedge clk);
        media.hold_pointers[0] = 0;
        wait_left(first, 200, "READ");
        wait_pointer_acked(0, 200);
        delta = pointer_acked_at[0] - accepted(first);
        if (delta == 4) hits++;
        verify(route(first) == ((delta <= 4 && !copied_before(line, first)) ? route(w) : line),
               $sformatf("READ accepted %0d edges before the acknowledge left to %h (shadow %h)", delta, route(first), route(w)));
        wait_state(0, IDLE, 20000, test_name);
      end
      verify(hits > 0, "no acknowledge was taken at the edge that starts the READ's cycle in C");
      reg_write(REG_CORRECTED_COUNT, 0);
      end_test();
    endtask

    task case_abort_empty_region_write_in_flight();
      bit [39:0] x = 40'h008;
      bit [15:0] w1;
      bit [15:0] w;
      bit [31:0] count;
      bit        error;
      begin_test("abort_empty_region_write_in_flight");
      reg_write(REG_DISCARD_COUNT, 0);
      model.discard_count = 0;
      open_region(1);
      w1 = post(HOST_REGION_WRITE, x, 1);
      wait_left(w1, 200, "W1");
      commit_held(1);
      open_region(0);
      w = post(HOST_REGION_WRITE, x, 0);
      wait_cycles(30);
      verify(accepted(w) >= 0 && left(w) < 0, "W did not park behind region 1's entry");
      abort_region(0);
      command(0, CMD_OPEN, error);
      verify(!error, "OPEN of region 0 right after the ABORT ended with pslverr");
      wait_left(w, 500, "W");
      verify(route(w) == discard_line(), $sformatf("W left to %h, expected the discard line", route(w)));
      commit_region(0);
      reg_read(REG_DISCARD_COUNT, count);
      verify(count == 1, $sformatf("DISCARD_COUNT %0d, expected 1", count));
      media.hold_pointers[1] = 0;
      wait_state(1, IDLE, 20000, test_name);
      wait_state(0, IDLE, 20000, test_name);
      verify_status(0, IDLE, 0, 0, "region 0 committed with no entry");
      read_back(x, token(w1), "after region 1's copy-back");
      end_test();
    endtask

    // The COMMIT's edge cannot be chosen through APB, so the sequence is started
    // at several delays. Region 1 writes to a probe line on the edges around Wb
    // and Wc tell at which edge the COMMIT took effect.
    task case_drain_waits_for_own_parked_write();
      bit [39:0] x     = 40'h008;
      bit [39:0] y     = 40'h809;
      bit [39:0] probe = line_at(3, 40, 29'h0D0);
      int        hits  = 0;
      begin_test("drain_waits_for_own_parked_write");
      for (int delay = 14; delay <= 40; delay += 2) begin
        bit [15:0] wa;
        bit [15:0] wb;
        bit [15:0] wc;
        bit [15:0] probes[$];
        bit [31:0] data;
        int        latest_open = -1;
        int        first_closed = 1 << 30;
        bit        hit;
        open_region(0);
        open_region(1);
        wa = post(HOST_REGION_WRITE, x, 1);
        wait_left(wa, 200, "Wa");
        fork
          commit_region(1);
          begin
            @(posedge pclk);
            wait_cycles(delay);
            @(negedge clk);
            for (int k = 0; k < 3; k++) probes.push_back(post(HOST_REGION_WRITE, line_at(2 + k, 40, 29'h0D0), 1));
            wb = post(HOST_REGION_WRITE, x, 0);
            wc = post(HOST_REGION_WRITE, y, 1);
            for (int k = 3; k < 8; k++) probes.push_back(post(HOST_REGION_WRITE, line_at(2 + k % 6, 40, 29'h0D0), 1));
          end
        join
        wait_left(wc, 500, "Wc");
        wait_all_left(probes, 500, "probes");

        // the COMMIT took effect at an edge between the last open probe and the first closed one
        foreach (probes[k]) begin
          if (is_shadow(route(probes[k])) && accepted(probes[k]) > latest_open) latest_open = accepted(probes[k]);
          if (!is_shadow(route(probes[k])) && accepted(probes[k]) < first_closed) first_closed = accepted(probes[k]);
        end
        hit = is_shadow(route(wc)) && first_closed - 1 <= accepted(wb) + 4;
        if (hit) begin
          hits++;
          verify(latency(wc) <= 7, $sformatf("Wc waited %0d cycles, parked behind region 0's Wb", latency(wc)));
          verify(route(wc) != route(wa), "Wc took Wa's way");
        end
        wait_settled(1, 20000, test_name);
        wait_state(1, IDLE, 20000, "region 1 after its COMMIT");
        wait_left(wb, 2000, "Wb");
        read_status(0, data);
        if (data[2:0] == OPEN) commit_region(0);
        settle_region(0);
        if (hit) begin
          verify(is_shadow(route(wb)), $sformatf("Wb left to %h", route(wb)));
          read_back(x, token(wb), "X after both commits");
          read_back(y, token(wc), "Y after both commits");
        end
      end
      verify(hits > 0, "no delay put the COMMIT between Wc's acceptance and Wb's decision");
      end_test();
    endtask

    task case_parking_queue_overflow();
      bit [39:0] x = 40'h008;
      bit [15:0] w0;
      bit [15:0] writes[$];
      int        held_max  = 0;
      int        accepted_count;
      bit        ready_low = 0;
      bit        ordered   = 1;
      begin_test("parking_queue_overflow");
      open_region(0);
      open_region(1);
      w0 = post(HOST_REGION_WRITE, x, 1);
      wait_left(w0, 200, "W0");
      forget_line(x);
      commit_held(1);
      @(negedge clk);
      for (int k = 0; k < 20; k++) writes.push_back(post(HOST_REGION_WRITE, x, 0));
      repeat (200) begin
        int held = 0;
        @(negedge clk);
        foreach (writes[k]) if (accepted(writes[k]) >= 0 && left(writes[k]) < 0) held++;
        if (held > held_max) held_max = held;
        if (held == 16 && !host_req_ready) ready_low = 1;
      end
      accepted_count = 0;
      foreach (writes[k]) if (accepted(writes[k]) >= 0) accepted_count++;
      verify(held_max <= 16, $sformatf("%0d writes held at once, more than the 16 slots", held_max));
      verify(accepted_count == 16, $sformatf("%0d writes accepted while region 1 was in PTR, expected 16", accepted_count));
      verify(ready_low, "host_req_ready was not low with 16 slots held");
      media.hold_pointers[1] = 0;
      wait_all_left(writes, 5000, "parked writes");
      foreach (writes[k]) begin
        if (k > 0 && left(writes[k]) <= left(writes[k - 1])) ordered = 0;
        verify(route(writes[k]) == route(writes[0]), $sformatf("write %0d left to %h, the first to %h", k, route(writes[k]), route(writes[0])));
      end
      verify(is_shadow(route(writes[0])), $sformatf("the first write left to %h", route(writes[0])));
      verify(ordered, "the parked writes did not leave in acceptance order");
      verify(copy_left_at.exists(x) && copy_left_at[x] < left(writes[0]), "a parked write left before X was copied home");
      commit_region(0);
      wait_state(1, IDLE, 20000, test_name);
      wait_state(0, IDLE, 20000, test_name);
      read_back(x, token(writes[19]), "X after region 0's commit");
      end_test();
    endtask

    task case_region_read_behind_parked_write();
      bit [39:0] x = 40'h008;
      bit [39:0] y = 40'h809;
      bit [15:0] w1;
      bit [15:0] w0;
      bit [15:0] r1;
      bit [15:0] r2;
      bit [15:0] r3;
      bit [31:0] count;
      begin_test("region_read_behind_parked_write");
      reg_write(REG_DISCARD_COUNT, 0);
      model.discard_count = 0;
      open_region(1);
      w1 = post(HOST_REGION_WRITE, x, 1);
      wait_left(w1, 200, "W1");
      forget_line(x);
      commit_held(1);
      open_region(0);
      w0 = post(HOST_REGION_WRITE, x, 0);
      wait_cycles(20);
      r1 = post(HOST_READ, x);
      wait_left(r1, 200, "R1");
      verify(route(r1) == x && latency(r1) <= 7, $sformatf("R1 left to %h after %0d cycles", route(r1), latency(r1)));
      verify(left(w0) < 0, "W0 left before R1");
      r2 = post(HOST_REGION_READ, y, 0);
      wait_left(r2, 200, "R2");
      verify(route(r2) == y && latency(r2) <= 7, $sformatf("R2 left to %h after %0d cycles", route(r2), latency(r2)));
      verify_status(0, OPEN, 0, -1, "after R2");
      r3 = post(HOST_REGION_READ, x, 0);
      wait_left(r3, 200, "R3");
      verify(route(r3) == x && latency(r3) <= 7, $sformatf("R3 left to %h after %0d cycles", route(r3), latency(r3)));
      wait_left(w0, 500, "W0");
      verify(route(w0) == discard_line(), $sformatf("W0 left to %h, expected the discard line", route(w0)));
      verify_status(0, FAILED, FLAG_CONFLICT, -1, "after R3");
      reg_read(REG_DISCARD_COUNT, count);
      verify(count == 1, $sformatf("DISCARD_COUNT %0d, expected 1", count));
      abort_region(0);
      wait_state(0, IDLE, 20000, test_name);
      media.hold_pointers[1] = 0;
      wait_state(1, IDLE, 20000, test_name);
      read_back(x, token(w1), "X after region 1's copy-back");
      end_test();
    endtask

    // The COPY acknowledge that frees way 0 is released at several offsets from
    // W3, so W3 arrives before and after the free and before W2's replay.
    task case_replay_overtaken_by_later_write();
      bit [39:0] x    = 40'h008;
      int        hits = 0;
      begin_test("replay_overtaken_by_later_write");
      for (int offset = -2; offset <= 6; offset++) begin
        bit [15:0] w1;
        bit [15:0] w2;
        bit [15:0] w3;
        bit [39:0] lines[$];
        int        freed;
        lines.push_back(x);
        forget_line(x);
        open_region(0);
        w1 = post(HOST_REGION_WRITE, x, 0);
        wait_left(w1, 200, "W1");
        open_region(1);
        media.hold_copies = 1;
        commit_held(0);
        w2 = post(HOST_REGION_WRITE, x, 1);
        wait_cycles(30);
        verify(left(w2) < 0, "W2 did not park behind region 0's entry");
        media.hold_pointers[0] = 0;
        wait_copying(x, 20000, test_name);
        wait_cycles(10);
        @(negedge clk);
        if (offset < 0) begin
          w3 = post(HOST_REGION_WRITE, x, 1);
          repeat (-offset) @(negedge clk);
          media.hold_copies = 0;
        end else begin
          media.hold_copies = 0;
          repeat (offset) @(negedge clk);
          w3 = post(HOST_REGION_WRITE, x, 1);
        end
        wait_left(w2, 2000, "W2");
        wait_left(w3, 2000, "W3");
        freed = copy_acked_at.exists(x) ? copy_acked_at[x] : 0;
        if (accepted(w3) > freed && accepted(w3) < left(w2) - 7) hits++;
        verify(left(w2) < left(w3), $sformatf("W3 (accepted %0d) left at %0d, ahead of W2 at %0d", accepted(w3), left(w3), left(w2)));
        verify(is_shadow(route(w2)) && route(w3) == route(w2), $sformatf("W2 left to %h, W3 to %h", route(w2), route(w3)));
        commit_region(1);
        wait_state(0, IDLE, 20000, test_name);
        wait_state(1, IDLE, 20000, test_name);
        read_back(x, token(w3), "X after region 1's commit");
      end
      verify(hits > 0, "no W3 was accepted between the free and W2's replay");
      end_test();
    endtask

    task case_side_update_after_h();
      bit [39:0] x     = 40'h008;
      bit [39:0] probe = line_at(3, 41, 29'h0D1);
      int        aligned = 0;
      int        stages[3] = '{0, 0, 0};
      begin_test("side_update_after_h");

      // sequence A: the walker frees W's way while R is past H
      for (int delay = 10; delay <= 28; delay++) begin
        bit [15:0] w;
        bit [15:0] reads[$];
        bit [15:0] probe_tag;
        bit        went_home = 0;
        bit        monotonic = 1;
        open_region(0);
        fork
          abort_region(0);
          begin
            @(posedge pclk);
            wait_cycles(delay);
            @(negedge clk);
            w         = post(HOST_REGION_WRITE, x, 0);
            probe_tag = post(HOST_REGION_WRITE, probe, 0);
            for (int k = 0; k < 4; k++) reads.push_back(post(HOST_REGION_READ, x, 0));
          end
        join
        wait_all_left(reads, 500, "REGION_READs");
        wait_left(probe_tag, 500, "probe");
        wait_left(w, 500, "W");
        foreach (reads[k]) begin
          verify(route(reads[k]) == x || (is_shadow(route(w)) && route(reads[k]) == route(w)),
                 $sformatf("REGION_READ %0d left to %h, W to %h", k, route(reads[k]), route(w)));
          if (went_home && route(reads[k]) != x) monotonic = 0;
          if (route(reads[k]) == x) went_home = 1;
        end
        verify(monotonic, "a REGION_READ went to the shadow line after an earlier one found the way freed");
        // W decided while OPEN and the probe one edge later while ABORTING: the ABORT took effect at W's edge 5
        if (is_shadow(route(w)) && route(probe_tag) == discard_line() && accepted(probe_tag) == accepted(w) + 1) aligned++;
        wait_state(0, IDLE, 20000, test_name);
      end
      verify(aligned > 0, "no ABORT took effect while W was in A");

      // sequence B: the copy acknowledge frees way 0 while W0 is in T, K or C
      for (int release_at = 0; release_at <= 6; release_at++) begin
        bit [15:0] w1;
        bit [15:0] w0;
        bit [39:0] lines[$];
        int        taken;
        int        formed;
        int        stage;
        lines.push_back(x);
        open_region(1);
        w1 = post(HOST_REGION_WRITE, x, 1);
        wait_left(w1, 200, "W1");
        commit_copying(1, lines);
        open_region(0);
        wait_cycles(10);
        @(negedge clk);
        w0 = post(HOST_REGION_WRITE, x, 0);
        repeat (release_at) @(negedge clk);
        media.hold_copies = 0;
        wait_left(w0, 2000, "W0");
        verify(copy_acked_at.exists(x), "COPY acknowledge of X not taken");
        taken  = copy_acked_at.exists(x) ? copy_acked_at[x] : 0;
        formed = (taken == accepted(w0) + 5) ? taken + 1 : taken;
        stage  = formed - accepted(w0) - 2;
        if (stage >= 0 && stage <= 2) stages[stage]++;
        verify((latency(w0) > 7) == (formed > accepted(w0) + 4),
               $sformatf("W0 accepted at edge %0d parked %0d, acknowledge taken at edge %0d", accepted(w0), latency(w0) > 7, taken));
        verify(is_shadow(route(w0)), $sformatf("W0 left to %h", route(w0)));
        verify_status(0, OPEN, 0, 1, "after W0");
        abort_region(0);
        wait_state(0, IDLE, 20000, test_name);
        wait_state(1, IDLE, 20000, test_name);
      end
      verify(stages[0] > 0 && stages[1] > 0 && stages[2] > 0,
             $sformatf("acknowledge updates formed in T %0d, K %0d, C %0d times", stages[0], stages[1], stages[2]));
      end_test();
    endtask

    task test_cases();
      set_pool_base(40'h80_0000_0000);
      directed_media();
      case_update_formed_in_stage_c();
      case_commit_ack_in_stage_c();
      case_copy_ack_waits_for_a_slot();
      case_corrected_region_id();
      case_abort_empty_region_write_in_flight();
      case_drain_waits_for_own_parked_write();
      case_parking_queue_overflow();
      case_region_read_behind_parked_write();
      case_replay_overtaken_by_later_write();
      case_side_update_after_h();
      case_uncorrectable_live_entry(6, 0, 61);
      case_uncorrectable_live_entry(16, 1, 66);
      case_uncorrectable_copying_way();
      case_walker_retires_live_entry(0);
      case_walker_retires_live_entry(1);
      case_walker_retires_freed_word();
      case_uncorrectable_freed_word_abort();
      case_uncorrectable_freed_word_commit();
      case_parked_write_on_retired_way(0, 42);
      case_parked_write_on_retired_way(1, 43);
      drain("cases");
      check_regions(0, 3);
      check_counters(0, 1000, 0, "cases");
      check_status(1, 0, "cases end");
    endtask

    // -------------------------------------------------------------------------
    // Run: review findings, part three
    // -------------------------------------------------------------------------

    task review_same_set_back_to_back();
      bit [39:0] p = line_at(4, 80, 29'h1D1);
      bit [39:0] q = line_at(4, 80, 29'h1D2);
      bit [15:0] write_p;
      bit [15:0] write_q;
      bit [15:0] reads[$];
      begin_test("same_set_back_to_back");
      open_region(2);
      @(negedge clk);
      write_p = post(HOST_REGION_WRITE, p, 2);
      write_q = post(HOST_REGION_WRITE, q, 2);
      wait_left(write_q, 200, "Q");
      verify(accepted(write_q) == accepted(write_p) + 1, "Q was not accepted one edge after P");
      verify(is_shadow(route(write_p)) && is_shadow(route(write_q)) && route(write_p) != route(write_q),
             $sformatf("P left to %h and Q to %h, expected two shadow lines", route(write_p), route(write_q)));
      verify_status(2, OPEN, 0, 2, "after P and Q");
      commit_region(2);
      for (int k = 0; k < 8; k++) begin
        reads.push_back(post(HOST_READ, p));
        reads.push_back(post(HOST_READ, q));
      end
      wait_all_left(reads, 500, "reads after the commit");
      foreach (reads[k])
        verify(seen(reads[k]) == token((k % 2) ? write_q : write_p),
               $sformatf("read %0d of %s returned %h", k, (k % 2) ? "Q" : "P", seen(reads[k])));
      wait_state(2, IDLE, 20000, test_name);
      read_back(p, token(write_p), "P after the copy-back");
      read_back(q, token(write_q), "Q after the copy-back");

      // a plain write meets COPYING while the copy acknowledge frees the entry
      for (int release_at = 0; release_at <= 8; release_at++) begin
        bit [39:0] line = line_at(5, 81, 29'h1D3);
        bit [39:0] lines[$];
        bit [15:0] write_tag;
        lines.push_back(line);
        open_region(3);
        write_lines(3, lines);
        commit_copying(3, lines);
        wait_cycles(10);
        @(negedge clk);
        write_tag = post(HOST_WRITE, line);
        repeat (release_at) @(negedge clk);
        media.hold_copies = 0;
        wait_left(write_tag, 100, "plain WRITE");
        verify(route(write_tag) == line && latency(write_tag) <= 7,
               $sformatf("plain WRITE left to %h after %0d cycles, acknowledge released %0d cycles after it", route(write_tag), latency(write_tag), release_at));
        wait_state(3, IDLE, 20000, test_name);
        read_back(line, token(write_tag), "line after the plain write");
      end
      end_test();
    endtask

    // acceptance of a spread read stream, with the host port given nothing else
    task measure_spread(input bit [39:0] base, output int accepts, output int cycles);
      sequence_base   = base;
      sequence_stride = 1;
      sequence_count  = 260;
      sequence_opcode = HOST_READ;
      sequence_region = 0;
      sequence_mixed  = 0;
      stream_index    = 0;
      stream_kind     = STREAM_SEQUENCE;
      wait_cycles(12);
      measure_cycles  = 0;
      measure_accepts = 0;
      measuring       = 1;
      wait_cycles(200);
      measuring = 0;
      accepts   = measure_accepts;
      cycles    = measure_cycles;
      while (stream_kind != STREAM_NONE || presenting) @(posedge clk);
      wait_cycles(20);
    endtask

    task review_park_overflow();
      begin_test("park_overflow");
      for (int variant = 0; variant < 2; variant++) begin
        int        owner  = 4 + 2 * variant;
        int        waiter = owner + 1;
        int        burst  = variant ? 8 : 10;
        int        accepts;
        int        cycles;
        int        expected;
        int        slack;
        bit [39:0] lines[$];
        bit [15:0] writes[$];
        bit        consecutive = 1;
        int        early = 0;
        for (int k = 0; k < 10; k++) lines.push_back(line_at(k % 8, 90 + k, 29'h2A0 + 29'(variant)));
        open_region(owner);
        write_lines(owner, lines);
        if (variant == 0) begin
          foreach (lines[k]) forget_line(lines[k]);
          commit_held(owner);
        end else commit_copying(owner, lines);
        open_region(waiter);

        // the owner in PTR holds all ten; in COMMITTED eight are parked while acceptance is measured
        @(negedge clk);
        for (int k = 0; k < burst; k++) writes.push_back(post(HOST_REGION_WRITE, lines[k], waiter));
        wait_cycles(40);
        measure_spread(40'h0000_6800_0000 + 40'(variant) * 40'h10_0000, accepts, cycles);
        $display("park_overflow: %0d writes parked, %0d of %0d cycles with an acceptance", burst, accepts, cycles);

        // Below full rate the window can start at any phase of the 8-cycle
        // reservation loop, so two cycles of slack are allowed either way.
        expected = (burst <= 8) ? cycles : cycles * (16 - burst) / 8;
        slack    = (burst <= 8) ? 0 : 2;
        verify(accepts >= expected - slack && accepts <= expected + slack,
               $sformatf("acceptance %0d of %0d cycles with %0d writes parked, expected %0d", accepts, cycles, burst, expected));
        for (int k = burst; k < 10; k++) writes.push_back(post(HOST_REGION_WRITE, lines[k], waiter));
        wait_cycles(40);
        for (int k = 1; k < burst; k++) if (accepted(writes[k]) != accepted(writes[0]) + k) consecutive = 0;
        verify(consecutive, $sformatf("the first %0d writes were not accepted in consecutive cycles", burst));
        foreach (writes[k]) if (left(writes[k]) >= 0) early++;
        verify(early == 0, $sformatf("%0d writes left before the owner's lines were freed", early));

        media.hold_pointers[owner] = 0;
        media.hold_copies          = 0;
        wait_all_left(writes, 5000, "parked writes");
        foreach (writes[k]) begin
          verify(is_shadow(route(writes[k])), $sformatf("write %0d left to %h", k, route(writes[k])));
          verify(copy_left_at.exists(lines[k]) && copy_left_at[lines[k]] < left(writes[k]),
                 $sformatf("write %0d left before its line was copied home", k));
        end
        commit_region(waiter);
        wait_state(owner, IDLE, 20000, test_name);
        wait_state(waiter, IDLE, 20000, test_name);
        foreach (lines[k]) read_back(lines[k], token(writes[k]), "line after the second commit");
      end
      end_test();
    endtask

    // The COMMIT's edge cannot be chosen through APB, so the third write is sent
    // at every third cycle of the access and the outcome is checked at each.
    task review_drain_own_full_set();
      bit [39:0] lines[$];
      bit [39:0] third = line_at(6, 100, 29'h3A3);
      int        commit_failed = 0;
      begin_test("drain_own_full_set");
      lines.push_back(line_at(6, 100, 29'h3A1));
      lines.push_back(line_at(6, 100, 29'h3A2));
      for (int delay = 14; delay <= 40; delay += 2) begin
        bit [15:0] write_tag;
        bit [31:0] data;
        int        polls = 0;
        open_region(8);
        write_lines(8, lines);
        fork
          commit_region(8);
          begin
            @(posedge pclk);
            wait_cycles(delay);
            write_tag = post(HOST_REGION_WRITE, third, 8);
          end
        join
        wait_left(write_tag, 500, "third write");
        verify(route(write_tag) == discard_line(), $sformatf("third write left to %h, expected the discard line", route(write_tag)));
        wait_settled(8, 20000, test_name);
        read_status(8, data);
        if (data[2:0] == FAILED) begin
          model.learn_state(8, FAILED);
          verify(data[4], $sformatf("region 8 failed with flags %h, without ERR_OVERFLOW", data & 32'hF0));
          if (data[7]) commit_failed++;
          while (data[28:16] != 0 && polls < 20) begin
            repeat (4) @(posedge pclk);
            read_status(8, data);
            polls++;
          end
          verify(data[2:0] == FAILED && data[28:16] == 0, $sformatf("FAILED region 8 still owns %0d entries", data[28:16]));
          abort_region(8);
        end else verify(data[2:0] == IDLE, $sformatf("region 8 settled in %s", state_name(data[2:0])));
        wait_state(8, IDLE, 20000, test_name);
      end
      verify(commit_failed > 0, "no delay made the third write fail the region in DRAIN");
      end_test();
    endtask

    task review_read_behind_parked_write();
      bit [39:0] copying = line_at(1, 110, 29'h4B1);
      bit [39:0] parked  = line_at(2, 111, 29'h4B2);
      bit [39:0] lines[$];
      bit [15:0] reads[$];
      bit [15:0] waiting;
      begin_test("read_behind_parked_write");
      lines.push_back(copying);
      open_region(10);
      write_lines(10, lines);
      commit_copying(10, lines);
      wait_cycles(20);
      @(negedge clk);
      for (int k = 0; k < 6; k++) reads.push_back(post((k % 3 == 1) ? HOST_REGION_READ : HOST_READ, copying, 10));
      wait_all_left(reads, 200, "reads of a COPYING line");
      foreach (reads[k])
        verify(route(reads[k]) == copying && latency(reads[k]) <= 7,
               $sformatf("read %0d of the COPYING line left to %h after %0d cycles", k, route(reads[k]), latency(reads[k])));
      media.hold_copies = 0;
      wait_state(10, IDLE, 20000, test_name);

      lines.delete();
      lines.push_back(parked);
      reads.delete();
      open_region(11);
      write_lines(11, lines);
      commit_held(11);
      open_region(12);
      waiting = post(HOST_REGION_WRITE, parked, 12);
      wait_cycles(30);
      @(negedge clk);
      for (int k = 0; k < 6; k++) reads.push_back(post((k % 3 == 1) ? HOST_REGION_READ : HOST_READ, parked, 13));
      wait_all_left(reads, 200, "reads of a line with a parked write");
      foreach (reads[k])
        verify(route(reads[k]) == parked && latency(reads[k]) <= 7,
               $sformatf("read %0d of the line with a parked write left to %h after %0d cycles", k, route(reads[k]), latency(reads[k])));
      verify(left(waiting) < 0, "the region write did not stay parked");
      media.hold_pointers[11] = 0;
      wait_left(waiting, 5000, "parked region write");
      verify(is_shadow(route(waiting)), $sformatf("the parked write left to %h", route(waiting)));
      commit_region(12);
      wait_state(11, IDLE, 20000, test_name);
      wait_state(12, IDLE, 20000, test_name);
      read_back(parked, token(waiting), "line after region 12's commit");
      end_test();
    endtask

    // A stream of READs runs from the COMMIT on. Every read routed after the
    // acknowledge and ahead of the line's COPY must find the LIVE committed entry.
    task review_region_field_error();
      bit [39:0] line = line_at(7, 255, 29'h5C1);
      bit [15:0] w;
      bit [15:0] reads[$];
      bit [31:0] count;
      int        committed_reads = 0;
      begin_test("region_field_error");
      reg_write(REG_CORRECTED_COUNT, 0);
      open_region(15);
      reg_write(REG_ECC_INJECT, inject_value(code_position(41)));
      w = post(HOST_REGION_WRITE, line, 15);
      wait_left(w, 200, "region write");
      wait_cycles(20);
      forget_line(line);
      if (pointer_acked_at.exists(15)) pointer_acked_at.delete(15);
      fork
        commit_region(15);
        begin
          int sent = 0;
          while (!copy_left_at.exists(line) && sent < 800) begin
            @(negedge clk);
            reads.push_back(post(HOST_READ, line));
            sent++;
          end
        end
      join
      wait_all_left(reads, 500, "READs");
      verify(pointer_acked_at.exists(15), "region 15 did not commit");
      foreach (reads[k]) begin
        if (pointer_acked_at.exists(15) && accepted(reads[k]) + 4 >= pointer_acked_at[15] && !copied_before(line, reads[k])) begin
          committed_reads++;
          verify(route(reads[k]) == route(w), $sformatf("READ accepted at %0d, after the commit, left to %h, expected shadow %h",
                                                        accepted(reads[k]), route(reads[k]), route(w)));
        end
      end
      $display("region_field_error: %0d READs routed between the commit and the COPY", committed_reads);
      verify(committed_reads > 0, "no READ was routed between the commit and the line's COPY");
      reg_read(REG_CORRECTED_COUNT, count);
      verify(count >= 1, "CORRECTED_COUNT is 0 after reading the damaged entry");
      wait_state(15, IDLE, 20000, test_name);
      read_back(line, token(w), "line after the copy-back");
      reg_write(REG_CORRECTED_COUNT, 0);
      end_test();
    endtask

    task review_counters_clear_on_write();
      bit [39:0] line = line_at(3, 130, 29'h5D1);
      bit [31:0] first[5];
      bit [31:0] second[5];
      bit [31:0] cleared[5];
      int        expected[5] = '{2, 3, 1, 0, 2};
      string     names[5]    = '{"DISCARD_COUNT", "DROP_COUNT", "CORRECTED_COUNT", "UNCORR_COUNT", "STRAY_ACK_COUNT"};
      bit [15:0] tag;
      begin_test("counters_clear_on_write");
      for (int k = 0; k < 5; k++) reg_write(REG_DISCARD_COUNT + 12'(4 * k), 32'h0);
      for (int k = 0; k < 2; k++) void'(post(HOST_REGION_WRITE, line_at(3, 131 + k, 29'h5D2), 40));
      for (int k = 0; k < 3; k++) void'(post(4 + k, line_at(3, 133 + k, 29'h5D3), 0));
      media.stray_tags.push_back(16'hFF80);
      media.stray_tags.push_back(16'hFFFF);
      open_region(16);
      reg_write(REG_ECC_INJECT, inject_value(code_position(3)));
      tag = post(HOST_REGION_WRITE, line, 16);
      wait_left(tag, 200, "region write");
      wait_cycles(20);
      tag = post(HOST_REGION_READ, line, 16);
      wait_left(tag, 200, "REGION_READ");
      abort_region(16);
      wait_state(16, IDLE, 20000, test_name);
      wait_cycles(50);

      for (int k = 0; k < 5; k++) reg_read(REG_DISCARD_COUNT + 12'(4 * k), first[k]);
      for (int k = 0; k < 5; k++) reg_read(REG_DISCARD_COUNT + 12'(4 * k), second[k]);
      for (int k = 0; k < 5; k++) reg_write(REG_DISCARD_COUNT + 12'(4 * k), 32'h0001_0000 << k);
      for (int k = 0; k < 5; k++) reg_read(REG_DISCARD_COUNT + 12'(4 * k), cleared[k]);
      for (int k = 0; k < 5; k++) begin
        verify(first[k] == expected[k], $sformatf("%s reads %0d, expected %0d", names[k], first[k], expected[k]));
        verify(second[k] == first[k], $sformatf("%s read %0d, then %0d: a read changed it", names[k], first[k], second[k]));
        verify(cleared[k] == 0, $sformatf("%s reads %0d after a write", names[k], cleared[k]));
      end
      model.discard_count = 0;
      model.drop_count    = 0;
      model.stray_count   = 0;
      end_test();
    endtask

    typedef struct {
      bit         valid;
      bit         ready;
      bit [2:0]   opcode;
      bit [39:0]  addr;
      bit [5:0]   region;
      bit [15:0]  tag;
      bit [511:0] wdata;
    } media_sample_t;

    function media_sample_t media_sample();
      media_sample_t sample;
      sample.valid  = media_req_valid;
      sample.ready  = media_req_ready;
      sample.opcode = media_req_opcode;
      sample.addr   = media_req_addr;
      sample.region = media_req_region;
      sample.tag    = media_req_tag;
      sample.wdata  = media_req_wdata;
      return sample;
    endfunction

    function bit same_request(media_sample_t a, media_sample_t b);
      return a.opcode == b.opcode && a.addr == b.addr && a.region == b.region && a.tag == b.tag && a.wdata == b.wdata;
    endfunction

    // rst_n falls at ten points of one clk cycle while writes stream out under
    // back-pressure. Samples are taken just after each edge, once the outputs
    // have settled.
    task review_reset_phase_sweep();
      int held_at_fall = 0;
      begin_test("reset_phase_sweep");
      for (int phase = 0; phase < 10; phase++) begin
        media_sample_t previous;
        media_sample_t current;
        bit [31:0]     data;
        int            waited = 0;
        read_status(9, data);
        if (data[2:0] == IDLE) open_region(9);
        media.ready_percent = 40;
        for (int k = 0; k < 80; k++)
          void'(post((k % 3 == 0) ? HOST_REGION_WRITE : HOST_WRITE, line_at(k % 8, 140 + k / 8, 29'h6D0 + 29'(phase)), 9));
        wait_cycles(40);
        @(posedge clk);
        #0.01;
        previous = media_sample();
        #(period_ns * (phase + 0.5) / 10.0 - 0.01);
        rst_n = 1'b0;
        for (int k = 1; k <= 6; k++) begin
          @(posedge clk);
          #0.01;
          current = media_sample();
          if (k <= 3 && previous.valid && !previous.ready) held_at_fall++;
          if (k <= 2 && previous.valid && !previous.ready)
            verify(current.valid && same_request(current, previous),
                   $sformatf("phase %0d: request tag %h changed or withdrawn at edge %0d after rst_n fell", phase, previous.tag, k));
          if (k == 3 && previous.valid && !previous.ready && current.valid)
            verify(same_request(current, previous), $sformatf("phase %0d: request tag %h changed at edge 3 after rst_n fell", phase, previous.tag));
          if (k >= 4) verify(!current.valid, $sformatf("phase %0d: media_req_valid high after edge %0d of the reset", phase, k));
          previous = current;
        end
        @(negedge clk);
        rst_n = 1'b1;
        media.ready_percent = 100;
        while (!host_req_ready && waited < 400) begin
          @(posedge clk);
          waited++;
        end
        verify(host_req_ready, $sformatf("phase %0d: host_req_ready low 400 cycles after the reset", phase));
        drain("reset phase sweep", 4000);
      end
      verify(held_at_fall > 0, "no request was held under back-pressure when rst_n fell");
      end_test();
    endtask

    // A read that corrects a COPYING entry writes it back at A while the next
    // read of the line is in C. The second read takes the forwarded word,
    // which is still COPYING, and must go home like the first.
    task review_copying_correction();
      bit [39:0] line = line_at(7, 150, 29'h7A8);
      bit [39:0] lines[$];
      bit [15:0] reads[$];
      bit [31:0] count;
      begin_test("copying_correction");
      lines.push_back(line);
      reg_write(REG_CORRECTED_COUNT, 0);
      open_region(29);
      write_lines(29, lines);
      wait_cycles(20);

      // the injected bit lands on the walker's COPYING mark
      reg_write(REG_ECC_INJECT, inject_value(code_position(3)));
      commit_copying(29, lines);
      expect_read(REG_ECC_INJECT, 0, 32'h7F7F, "ECC_INJECT after the COPYING mark");
      @(negedge clk);
      for (int k = 0; k < 4; k++) reads.push_back(post(HOST_READ, line));
      wait_all_left(reads, 200, "reads of the COPYING line");
      verify(accepted(reads[1]) == accepted(reads[0]) + 1, "the reads were not accepted on consecutive edges");
      foreach (reads[k])
        verify(route(reads[k]) == line && latency(reads[k]) <= 7,
               $sformatf("read %0d of the COPYING line left to %h after %0d cycles", k, route(reads[k]), latency(reads[k])));
      reg_read(REG_CORRECTED_COUNT, count);
      verify(count == 1, $sformatf("CORRECTED_COUNT %0d after the reads, expected 1", count));
      media.hold_copies = 0;
      wait_state(29, IDLE, 20000, test_name);
      reg_write(REG_CORRECTED_COUNT, 0);
      end_test();
    endtask

    // ECC_INJECT goes to the next table word written, whichever bank writes it
    task review_inject_bank();
      bit [39:0] first  = line_at(5, 30, 29'h7D1);
      bit [39:0] second = line_at(6, 30, 29'h7D2);
      bit [39:0] third  = line_at(5, 31, 29'h7D3);
      bit [31:0] inject = inject_value(code_position(5));
      bit [31:0] count;
      bit [15:0] tag;
      begin_test("inject_bank");
      reg_write(REG_CORRECTED_COUNT, 0);
      open_region(25);

      // alone on bank 5
      reg_write(REG_ECC_INJECT, inject);
      tag = post(HOST_REGION_WRITE, first, 25);
      wait_left(tag, 200, "bank 5 write");
      wait_cycles(20);
      expect_read(REG_ECC_INJECT, 0, 32'h7F7F, "ECC_INJECT after the bank 5 write");
      tag = post(HOST_REGION_READ, first, 25);
      wait_left(tag, 200, "bank 5 read");
      reg_read(REG_CORRECTED_COUNT, count);
      verify(count == 1, $sformatf("CORRECTED_COUNT %0d after reading the bank 5 word, expected 1", count));

      // a bank 6 write comes first and takes the injection, so the bank 5 word after it is clean
      reg_write(REG_ECC_INJECT, inject);
      tag = post(HOST_REGION_WRITE, second, 25);
      wait_left(tag, 200, "bank 6 write");
      wait_cycles(20);
      tag = post(HOST_REGION_WRITE, third, 25);
      wait_left(tag, 200, "second bank 5 write");
      wait_cycles(20);
      tag = post(HOST_REGION_READ, third, 25);
      wait_left(tag, 200, "second bank 5 read");
      reg_read(REG_CORRECTED_COUNT, count);
      verify(count == 1, $sformatf("CORRECTED_COUNT %0d after reading the second bank 5 word, expected 1", count));
      tag = post(HOST_REGION_READ, second, 25);
      wait_left(tag, 200, "bank 6 read");
      reg_read(REG_CORRECTED_COUNT, count);
      verify(count == 2, $sformatf("CORRECTED_COUNT %0d after reading the bank 6 word, expected 2", count));

      abort_region(25);
      wait_state(25, IDLE, 20000, test_name);
      reg_write(REG_CORRECTED_COUNT, 0);
      end_test();
    endtask

    // One region takes every way of banks 4 and 5, which empties the free list of pair 2
    task review_fill_pair();
      bit [39:0] lines[$];
      bit [15:0] writes[$];
      bit [15:0] extra;
      bit        granted[bit [39:0]];
      int        outside = 0;
      int        twice   = 0;
      begin_test("fill_pair");
      for (int set = 0; set < 256; set++)
        for (int way = 0; way < 2; way++)
          for (int bank = 4; bank <= 5; bank++) lines.push_back(line_at(bank, set, 29'h7F0 + 29'(way)));
      open_region(26);
      foreach (lines[k]) writes.push_back(post(HOST_REGION_WRITE, lines[k], 26));
      wait_all_left(writes, 6000, "writes to pair 2");
      foreach (writes[k]) begin
        bit [39:0] offset = route(writes[k]) - model.pool_base;
        if (offset < 40'd2048 || offset > 40'd3071) outside++;
        else if (granted.exists(route(writes[k]))) twice++;
        else granted[route(writes[k])] = 1;
      end
      verify(outside == 0, $sformatf("%0d writes to pair 2 left outside its shadow lines", outside));
      verify(twice == 0, $sformatf("%0d shadow lines of pair 2 granted twice", twice));
      verify(granted.size() == 1024, $sformatf("%0d distinct shadow lines granted, expected 1024", granted.size()));
      verify_status(26, OPEN, 0, 1024, "every way of banks 4 and 5 taken");

      extra = post(HOST_REGION_WRITE, line_at(4, 7, 29'h7F2), 26);
      wait_left(extra, 200, "the 1,025th write");
      verify(route(extra) == discard_line(), $sformatf("the 1,025th write left to %h, expected the discard line", route(extra)));
      verify_status(26, FAILED, FLAG_OVERFLOW, -1, "after the 1,025th write");
      model.learn_state(26, FAILED);
      abort_region(26);
      wait_state(26, IDLE, 40000, test_name);
      end_test();
    endtask

    // Writes of one region to one set park behind another region's COMMITTED
    // entries in consecutive slots and must replay in acceptance order.
    task review_park_order();
      bit [39:0] x1 = line_at(6, 200, 29'h7A1);
      bit [39:0] x2 = line_at(6, 200, 29'h7A2);
      bit [39:0] lines[$];
      bit [15:0] writes[$];
      bit [15:0] late;
      int        early   = 0;
      bit        ordered = 1;
      int        last_x1 = 0;
      int        last_x2 = 0;
      begin_test("park_order");
      lines.push_back(x1);
      lines.push_back(x2);
      open_region(27);
      write_lines(27, lines);
      commit_copying(27, lines);

      // fifteen writes, slots 0 to 14
      open_region(28);
      @(negedge clk);
      for (int k = 0; k < 15; k++) writes.push_back(post(HOST_REGION_WRITE, (k % 3 == 1) ? x2 : x1, 28));
      wait_cycles(200);
      foreach (writes[k]) begin
        verify(accepted(writes[k]) >= 0, $sformatf("write %0d was not accepted", k));
        if (left(writes[k]) >= 0) early++;
      end
      verify(early == 0, $sformatf("%0d writes left before either line was freed", early));

      // freeing X1 lets the first through, and the second waits for X2 and holds every later one
      media.hold_copy_line[x2] = 1;
      media.hold_copies        = 0;
      wait_left(writes[0], 400, "first write");
      wait_cycles(150);
      early = 0;
      for (int k = 1; k < 15; k++) if (left(writes[k]) >= 0) early++;
      verify(early == 0, $sformatf("%0d writes passed the second, which waits for X2", early));

      // a write parked after the free moves only when the writes ahead of it leave
      media.hold_copy_line.delete();
      while (!copy_acked_at.exists(x2)) @(posedge clk);
      wait_cycles(3);
      @(negedge clk);
      late = post(HOST_REGION_WRITE, x1, 28);
      writes.push_back(late);
      wait_all_left(writes, 3000, "parked writes");
      verify(latency(late) > 7, $sformatf("the late write left after %0d cycles without parking", latency(late)));
      foreach (writes[k]) begin
        if (k > 0 && left(writes[k]) <= left(writes[k - 1])) ordered = 0;
        verify(route(writes[k]) == route((k % 3 == 1 && k < 15) ? writes[1] : writes[0]),
               $sformatf("write %0d left to %h", k, route(writes[k])));
        if (k % 3 == 1 && k < 15) last_x2 = k;
        else last_x1 = k;
      end
      verify(ordered, "the parked writes did not leave in acceptance order");
      verify(is_shadow(route(writes[0])) && is_shadow(route(writes[1])) && route(writes[0]) != route(writes[1]),
             $sformatf("X1 went to %h and X2 to %h", route(writes[0]), route(writes[1])));
      commit_region(28);
      wait_state(27, IDLE, 20000, test_name);
      wait_state(28, IDLE, 20000, test_name);
      read_back(x1, token(writes[last_x1]), "X1 after the commit");
      read_back(x2, token(writes[last_x2]), "X2 after the commit");
      end_test();
    endtask

    // P parks in slot `target` behind Q of another region. After Q has left, a
    // write R takes Q's slot and leaves again, which is no event of P's set, so
    // P must stay parked. P's region is then in DRAIN and waits for a region in
    // DRAIN, so a lookup at that point would fail it.
    task review_wake_on_leave(input int target);
      bit [39:0] z[$];
      bit [39:0] a = line_at(3, 240, 29'h7B8);
      bit [39:0] lines[$];
      bit [15:0] fillers[$];
      bit [15:0] held;
      bit [15:0] q;
      bit [15:0] p;
      bit [15:0] r;
      int        early = 0;
      begin_test($sformatf("wake_on_leave_slot_%0d", target));
      for (int k = 0; k <= target - 2; k++) z.push_back(line_at(k % 8, 210 + k, 29'h7B0));

      // region 17 holds its copies and region 18 fills the lower slots
      open_region(17);
      write_lines(17, z);
      commit_copying(17, z);
      open_region(18);
      for (int k = 1; k <= target - 2; k++) fillers.push_back(post(HOST_REGION_WRITE, z[k], 18));
      wait_cycles(100);

      // region 19 in DRAIN, held there by its own parked write
      lines.push_back(a);
      open_region(19);
      write_lines(19, lines);
      held = post(HOST_REGION_WRITE, z[0], 19);
      wait_cycles(40);
      commit_region(19);
      wait_state(19, DRAIN, 2000, test_name);

      // Q and P wait for region 19's entry
      open_region(20);
      q = post(HOST_REGION_WRITE, a, 20);
      wait_cycles(40);
      open_region(21);
      p = post(HOST_REGION_WRITE, a, 21);
      wait_cycles(60);
      foreach (fillers[k]) if (left(fillers[k]) >= 0) early++;
      verify(early == 0 && left(held) < 0 && left(q) < 0 && left(p) < 0, "a write left before its entry was freed");

      // Q leaves, P is looked up again and parks again
      abort_region(20);
      wait_left(q, 500, "Q");
      verify(route(q) == discard_line(), $sformatf("Q left to %h, expected the discard line", route(q)));
      wait_state(20, IDLE, 20000, test_name);
      wait_cycles(40);
      commit_region(21);
      wait_state(21, DRAIN, 2000, test_name);

      // R takes Q's slot and leaves
      open_region(22);
      r = post(HOST_REGION_WRITE, z[1], 22);
      wait_cycles(60);
      verify(left(r) < 0, "R did not park");
      abort_region(22);
      wait_left(r, 500, "R");
      verify(route(r) == discard_line(), $sformatf("R left to %h, expected the discard line", route(r)));
      wait_state(22, IDLE, 20000, test_name);
      wait_cycles(60);
      verify(left(p) < 0, "P left while region 19's entry was still held");
      verify_status(21, DRAIN, 0, 0, "after R left");

      // the copy-back of region 17 releases everything
      media.hold_copies = 0;
      wait_left(p, 20000, "P");
      verify(is_shadow(route(p)), $sformatf("P left to %h", route(p)));
      wait_state(17, IDLE, 20000, test_name);
      wait_state(19, IDLE, 20000, test_name);
      wait_state(21, IDLE, 20000, test_name);
      abort_region(18);
      wait_state(18, IDLE, 20000, test_name);
      read_back(a, token(p), "A after both commits");
      end_test();
    endtask

    // A parked write gets its gap while host_req_valid stays high in every cycle
    task review_replay_under_traffic();
      bit [39:0] x = line_at(2, 60, 29'h7C1);
      bit [39:0] lines[$];
      bit [15:0] w;
      int        freed;
      bit        streaming;
      begin_test("replay_under_traffic");
      lines.push_back(x);
      open_region(23);
      write_lines(23, lines);
      commit_copying(23, lines);
      open_region(24);
      w = post(HOST_REGION_WRITE, x, 24);
      wait_cycles(40);
      verify(left(w) < 0, "W did not park behind region 23's entry");

      sequence_base   = 40'h0000_6A00_0000;
      sequence_stride = 1;
      sequence_count  = 600;
      sequence_opcode = HOST_READ;
      sequence_region = 0;
      sequence_mixed  = 0;
      stream_index    = 0;
      stream_kind     = STREAM_SEQUENCE;
      wait_cycles(50);
      media.hold_copies = 0;
      wait_left(w, 500, "W");
      streaming = stream_kind != STREAM_NONE;
      freed = copy_acked_at.exists(x) ? copy_acked_at[x] : 0;
      $display("replay_under_traffic: W left %0d cycles after the acknowledge", left(w) - freed);
      verify(streaming, "the read stream ended before W left");
      verify(is_shadow(route(w)), $sformatf("W left to %h", route(w)));
      verify(left(w) - freed <= REPLAY_BOUND,
             $sformatf("W left %0d cycles after its entry was freed, more than %0d", left(w) - freed, REPLAY_BOUND));
      while (stream_kind != STREAM_NONE || presenting) @(posedge clk);
      drain("replay under traffic");
      commit_region(24);
      wait_state(23, IDLE, 20000, test_name);
      wait_state(24, IDLE, 20000, test_name);
      read_back(x, token(w), "X after the commit");
      end_test();
    endtask

    // Every region ID commits and aborts and returns to IDLE each time
    task review_every_region();
      bit [15:0] writes[$];
      bit [31:0] data;
      int        count = model.num_regions;
      begin_test("every_region");
      for (int r = 0; r < count; r++) open_region(r);
      for (int r = 0; r < count; r++) writes.push_back(post(HOST_REGION_WRITE, line_at(r % 8, 30 + r / 8, 29'h7E0), r));
      wait_all_left(writes, 2000, "one write per region");

      // The last region's copy is held. The media acknowledges a PTR_WRITE only
      // after every earlier request, so no earlier copy can be held.
      media.hold_copy_line[line_at((count - 1) % 8, 30 + (count - 1) / 8, 29'h7E0)] = 1;
      for (int r = 0; r < count; r++) commit_region(r);
      wait_state(count - 1, COMMITTED, 4000, test_name);
      wait_cycles(200);
      read_status(count - 1, data);
      verify(data[2:0] == COMMITTED && data[28:16] == 1,
             $sformatf("region %0d reads %s with live count %0d while its copy is outstanding", count - 1,
                       state_name(data[2:0]), data[28:16]));
      media.hold_copy_line.delete();
      for (int r = 0; r < count; r++) begin
        wait_state(r, IDLE, 4000, test_name);
        verify_status(r, IDLE, 0, 0, "after the copy-back");
      end

      writes.delete();
      for (int r = 0; r < count; r++) open_region(r);
      for (int r = 0; r < count; r++) writes.push_back(post(HOST_REGION_WRITE, line_at(r % 8, 30 + r / 8, 29'h7E1), r));
      wait_all_left(writes, 2000, "one write per region");
      for (int r = 0; r < count; r++) abort_region(r);
      for (int r = 0; r < count; r++) begin
        wait_state(r, IDLE, 4000, test_name);
        verify_status(r, IDLE, 0, 0, "after the ABORT");
      end
      end_test();
    endtask

    // Region 30 holds every copy slot with copies that the media keeps. Only a
    // COPY waits for a slot, so the walker must still free the entries of
    // aborted region 31 and bring it to IDLE.
    task review_free_beside_full_copy_slots();
      bit [39:0] held[$];
      bit [39:0] lines[$];
      int        outstanding = 0;
      begin_test("free_beside_full_copy_slots");
      for (int k = 0; k < 64; k++) held.push_back(line_at(k % 8, 160 + k / 8, 29'h7E8));
      for (int k = 0; k < 4; k++) lines.push_back(line_at(2 * k + 1, 180 + k, 29'h7E9));
      open_region(30);
      write_lines(30, held);
      open_region(31);
      write_lines(31, lines);
      verify_status(31, OPEN, 0, 4, "before the ABORT");
      commit_copying(30, held);
      wait_cycles(20);
      foreach (held[k]) if (copy_left_at.exists(held[k]) && !copy_acked_at.exists(held[k])) outstanding++;
      verify(outstanding == 64, $sformatf("%0d copies of region 30 outstanding, expected 64", outstanding));

      abort_region(31);
      wait_state(31, IDLE, 20000, test_name);
      verify_status(31, IDLE, 0, 0, "after the ABORT");
      verify_status(30, COMMITTED, 0, 64, "with every copy still held");
      media.hold_copies = 0;
      wait_state(30, IDLE, 20000, test_name);
      end_test();
    endtask

    // Region r parks writes behind COPYING entries of the blocker and is
    // aborted under an unbroken read stream, so that the writes come back one
    // gap at a time. OPEN is retried until it is accepted. The region may not
    // leave ABORTING before its last write is decided, so an accepted OPEN
    // must find every write gone, and each to the discard line.
    localparam int PARKED_WRITES = 8;

    int fewest_parked = PARKED_WRITES;

    task abort_parked_under_traffic(input int r, input bit [39:0] line);
      bit [15:0] writes[$];
      bit        error;
      int        waiting;
      int        early = 0;
      int        attempts = 0;
      open_region(r);
      @(negedge clk);
      for (int k = 0; k < PARKED_WRITES; k++) writes.push_back(post(HOST_REGION_WRITE, line, r));
      wait_cycles(40);
      foreach (writes[k]) if (left(writes[k]) >= 0) early++;
      verify(early == 0, $sformatf("region %0d: %0d writes left before the ABORT", r, early));

      sequence_base   = 40'h0000_6B00_0000;
      sequence_stride = 1;
      sequence_count  = 1000000;
      sequence_opcode = HOST_READ;
      sequence_region = 0;
      sequence_mixed  = 0;
      stream_index    = 0;
      stream_kind     = STREAM_SEQUENCE;
      wait_cycles(20);
      abort_region(r);

      do begin
        command(r, CMD_OPEN, error);
        waiting = 0;
        foreach (writes[k]) if (left(writes[k]) < 0) waiting++;
        if (attempts == 0 && waiting < fewest_parked) fewest_parked = waiting;
        if (attempts == 0)
          verify(waiting != 0, $sformatf("region %0d: every write had left before the first OPEN ended", r));
        if (!error)
          verify(waiting == 0, $sformatf("region %0d: OPEN accepted while %0d of its aborted writes were still parked", r, waiting));
        attempts++;
      end while (error && attempts < 20);
      verify(!error, $sformatf("region %0d: OPEN still refused after %0d attempts", r, attempts));

      stop_stream($sformatf("region %0d", r));
      foreach (writes[k])
        verify(route(writes[k]) == discard_line(),
               $sformatf("region %0d: aborted write %0d left to %h, expected the discard line", r, k, route(writes[k])));
      abort_region(r);
    endtask

    task review_abort_parked_under_traffic();
      bit [39:0] blockers[$];
      bit [39:0] line = line_at(6, 120, 29'h7CA);
      int        count = model.num_regions;
      begin_test("abort_parked_under_traffic");
      blockers.push_back(line_at(6, 120, 29'h7C8));
      blockers.push_back(line_at(6, 120, 29'h7C9));

      // the last region blocks for all others, then region 0 blocks for it
      open_region(count - 1);
      write_lines(count - 1, blockers);
      commit_copying(count - 1, blockers);
      for (int r = 0; r < count - 1; r++) abort_parked_under_traffic(r, line);
      media.hold_copies = 0;
      wait_state(count - 1, IDLE, 20000, test_name);
      open_region(0);
      write_lines(0, blockers);
      commit_copying(0, blockers);
      abort_parked_under_traffic(count - 1, line);
      media.hold_copies = 0;
      wait_state(0, IDLE, 20000, test_name);
      $display("abort_parked_under_traffic: at least %0d of %0d writes still parked when the first OPEN ended",
               fewest_parked, PARKED_WRITES);
      end_test();
    endtask

    task test_review_three();
      set_pool_base(40'h80_0000_0000);
      directed_media();

      // First in the run, while the walker's scan still stands at set 0, so
      // that it reaches the aborted region's sets within the traffic
      review_walker_under_bank_traffic();
      review_same_set_back_to_back();
      review_park_overflow();
      review_drain_own_full_set();
      review_read_behind_parked_write();
      review_region_field_error();
      review_counters_clear_on_write();
      review_inject_bank();
      review_copying_correction();
      review_fill_pair();
      review_park_order();
      review_wake_on_leave(8);
      review_wake_on_leave(15);
      review_replay_under_traffic();
      review_every_region();
      review_free_beside_full_copy_slots();
      review_abort_parked_under_traffic();
      review_ack_under_bank_traffic();
      review_replay_beside_walker_entry();
      drain("review three");
      check_regions(0, 16);
      check_counters(0, 1000, 0, "review three");
      review_reset_phase_sweep();
      drain("review three end");
      reg_write(REG_STATUS_CLEAR, 32'h4);
      check_status(1, 0, "review three end");
    endtask

    // -------------------------------------------------------------------------
    // Directed cases: uncorrectable table words
    // -------------------------------------------------------------------------

    // data bit 47 is state bit 0 and data bit 0 is tag bit 0
    function bit [31:0] state_and_tag_error();
      return inject_value(code_position(47), code_position(0));
    endfunction

    task expect_uncorrectable(input int expected, input string what);
      bit [31:0] count;
      reg_read(REG_UNCORR_COUNT, count);
      verify(count == expected, $sformatf("%s: UNCORR_COUNT reads %0d, expected %0d", what, count, expected));
      reg_write(REG_UNCORR_COUNT, 0);
    endtask

    task expect_all_idle(input string what);
      bit [31:0] data;
      repeat (6) @(posedge pclk);
      reg_read(REG_STATUS, data);
      verify(data[1], $sformatf("%s: STATUS reads ALL_IDLE 0", what));
    endtask

    // Region r writes its lines, then X, whose word is written with the
    // ECC_INJECT value applied
    task write_bad_entry(input int r, input bit [39:0] lines[$], input bit [39:0] x, input bit [31:0] inject,
                         output bit [15:0] writes[$], output bit [15:0] w);
      foreach (lines[k]) forget_line(lines[k]);
      forget_line(x);
      open_region(r);
      foreach (lines[k]) writes.push_back(post(HOST_REGION_WRITE, lines[k], r));
      wait_all_left(writes, 2000, "region writes");

      reg_write(REG_ECC_INJECT, inject);
      w = post(HOST_REGION_WRITE, x, r);
      wait_left(w, 200, "X");
      verify(is_shadow(route(w)), $sformatf("X left to %h", route(w)));
      wait_cycles(20);
      expect_read(REG_ECC_INJECT, 0, 32'h7F7F, "ECC_INJECT after X's allocation");
    endtask

    // With no host traffic the walker reads a set in every cycle, and a pass
    // of 2,048 sets stops only at the sets of walked regions, at sets with an
    // error and at its last set, each for a few cycles. A walked region whose
    // live count stays above zero for lost entries is ended by the first
    // whole pass begun after it was walked, so within two passes.
    localparam int PASS_BOUND = 2048 + 512;

    // wait until a region's count is down to its lost entries, then for IDLE
    task expect_sweep(input int r, input int state, input int lost, input string what);
      bit [31:0] data;
      int        start = cycle;
      int        found;
      do begin
        read_status(r, data);
        if (data[28:16] > lost && data[2:0] == state && cycle - start < 20000) wait_cycles(16);
      end while (data[28:16] > lost && data[2:0] == state && cycle - start < 20000);
      verify(data[2:0] == state && data[28:16] == lost,
             $sformatf("%s: region %0d reads %s with live count %0d, expected %s with %0d", what, r,
                       state_name(data[2:0]), data[28:16], state_name(state), lost));
      found = cycle;
      wait_state(r, IDLE, 2 * PASS_BOUND, what);
      verify_status(r, IDLE, -1, 0, what);
      $display("%s: region %0d IDLE %0d cycles after its count fell to %0d", test_name, r, cycle - found, lost);
    endtask

    // A LIVE entry of region r is written with state bit 0 inverted, so the
    // word names no live entry once it is retired. The region must still
    // return to IDLE once its other three lines are copied home or freed.
    task case_uncorrectable_live_entry(input int r, input bit abort, input int set);
      bit [39:0] x = line_at(4, set, 29'h0E1);
      bit [39:0] lines[$];
      bit [15:0] writes[$];
      bit [15:0] w;
      bit [15:0] read;
      string     ending = abort ? "abort" : "commit";
      begin_test({"uncorrectable_live_entry_", ending});
      for (int k = 1; k <= 3; k++) lines.push_back(line_at(k, set, 29'h0E1));
      write_bad_entry(r, lines, x, state_and_tag_error(), writes, w);
      read = post(HOST_READ, x);
      wait_left(read, 200, "READ of X");
      verify(route(read) == x, $sformatf("READ of X left to %h, expected home", route(read)));
      model.retire_way(x);
      expect_uncorrectable(1, "after the READ of X");
      verify_status(r, OPEN, 0, 4, "after X's way was retired");

      // the lost entry stays counted until a pass finds the region empty
      if (abort) begin
        abort_region(r);
        expect_sweep(r, ABORTING, 1, "after the ABORT");
      end else begin
        commit_region(r);
        expect_sweep(r, COMMITTED, 1, "after the copy-back");
      end
      expect_all_idle("after the region's last pass");
      foreach (lines[k]) begin
        verify(copy_left_at.exists(lines[k]) != abort, $sformatf("line %0d: COPY seen %0d after the %s", k,
                                                                copy_left_at.exists(lines[k]), abort ? "ABORT" : "COMMIT"));
        read_back(lines[k], abort ? model.arch_value(lines[k]) : token(writes[k]), "line after the region's end");
      end
      verify(!copy_left_at.exists(x), "the retired line X was copied home");
      read_back(x, model.arch_value(x), "X after the region's end");
      end_test();
    endtask

    // Region b's copy-back leaves the walker's scan past set 100 of bank 0,
    // so region r's line Y, at set 65 of bank 5, is marked COPYING only in
    // the first pass begun with r COMMITTED. The word written has a
    // double-bit error, and the walker retires the way in the next pass while
    // the COPY is held. The table then holds no entry of r, but the copy slot
    // does, so r must stay COMMITTED over several passes until the
    // acknowledge, and the acknowledge must end it.
    task case_uncorrectable_copying_way();
      int        r = 7;
      int        b = 8;
      bit [39:0] y = line_at(5, 65, 29'h0E5);
      bit [39:0] lines[$];
      bit [39:0] ahead[$];
      bit [15:0] writes[$];
      bit [31:0] count;
      int        start;
      begin_test("uncorrectable_copying_way");
      lines.push_back(y);
      ahead.push_back(line_at(0, 100, 29'h0E5));
      foreach (lines[k]) forget_line(lines[k]);
      foreach (ahead[k]) forget_line(ahead[k]);
      open_region(r);
      foreach (lines[k]) writes.push_back(post(HOST_REGION_WRITE, lines[k], r));
      wait_all_left(writes, 2000, "region write");
      open_region(b);
      write_lines(b, ahead);
      commit_region(b);
      wait_state(b, IDLE, 20000, test_name);

      reg_write(REG_ECC_INJECT, state_and_tag_error());
      commit_copying(r, lines);
      wait_cycles(20);
      expect_read(REG_ECC_INJECT, 0, 32'h7F7F, "ECC_INJECT after Y's COPYING mark");

      start = cycle;
      do reg_read(REG_UNCORR_COUNT, count);
      while (count == 0 && cycle - start < 2 * PASS_BOUND);
      expect_uncorrectable(1, "after the walker read Y's set");
      wait_cycles(2 * PASS_BOUND);
      verify_status(r, COMMITTED, 0, 1, "two passes after Y's way was retired, its COPY held");

      media.hold_copies = 0;
      wait_state(r, IDLE, 200, "after Y's acknowledge");
      verify_status(r, IDLE, 0, 0, "after Y's acknowledge");
      verify(copy_acked_at.exists(y), "Y's COPY was not acknowledged");
      read_back(y, token(writes[0]), "Y after the copy-back");
      end_test();
    endtask

    // Region 0 writes six lines. Region 5's copy of Z is held, and the free
    // at its acknowledge writes the INVALID word with state bit 0 inverted, so
    // the word reads as a LIVE entry of region 0. Region 0 owns all six
    // entries throughout.
    task free_word_with_error(input bit [39:0] lines[$], input bit [39:0] z, output bit [15:0] writes[$],
                              output bit [15:0] w);
      bit [39:0] held[$];
      held.push_back(z);
      foreach (lines[k]) forget_line(lines[k]);
      open_region(0);
      foreach (lines[k]) writes.push_back(post(HOST_REGION_WRITE, lines[k], 0));
      wait_all_left(writes, 2000, "region 0 writes");
      verify_status(0, OPEN, 0, 6, "after region 0's writes");

      open_region(5);
      w = post(HOST_REGION_WRITE, z, 5);
      wait_left(w, 200, "Z");
      commit_copying(5, held);
      wait_cycles(20);
      reg_write(REG_ECC_INJECT, state_and_tag_error());
      media.hold_copies = 0;
      wait_state(5, IDLE, 20000, test_name);
      wait_cycles(20);
      expect_read(REG_ECC_INJECT, 0, 32'h7F7F, "ECC_INJECT after Z's free");
    endtask

    // a READ of Z retires the word
    task retire_freed_word(input bit [39:0] lines[$], input bit [39:0] z, output bit [15:0] writes[$]);
      bit [15:0] w;
      bit [15:0] r;
      free_word_with_error(lines, z, writes, w);
      r = post(HOST_READ, z);
      wait_left(r, 200, "READ of Z");
      verify(route(r) == z && seen(r) == token(w), $sformatf("READ of Z left to %h and read %h", route(r), seen(r)));
      model.retire_way(z);
      expect_uncorrectable(1, "after the READ of Z");
      verify_status(0, OPEN, 0, 6, "after Z's way was retired");
    endtask

    task case_uncorrectable_freed_word_commit();
      bit [39:0] lines[$];
      bit [15:0] writes[$];
      begin_test("uncorrectable_freed_word_commit");
      for (int k = 0; k < 6; k++) lines.push_back(line_at(k, 64, 29'h0E4));
      retire_freed_word(lines, line_at(6, 64, 29'h0E4), writes);
      commit_region(0);
      wait_state(0, IDLE, 20000, test_name);
      foreach (lines[k]) begin
        verify(copy_left_at.exists(lines[k]), $sformatf("line %0d of region 0 was not copied home", k));
        read_back(lines[k], token(writes[k]), "line after region 0's commit");
      end
      end_test();
    endtask

    // firmware aborts the suspect region and reuses it
    task case_uncorrectable_freed_word_abort();
      bit [39:0] aborted[$];
      bit [39:0] lines[$];
      bit [15:0] ignored[$];
      bit [15:0] writes[$];
      begin_test("uncorrectable_freed_word_abort");
      for (int k = 0; k < 6; k++) aborted.push_back(line_at(k, 62, 29'h0E2));
      for (int k = 0; k < 4; k++) lines.push_back(line_at(k, 63, 29'h0E3));
      retire_freed_word(aborted, line_at(6, 62, 29'h0E2), ignored);
      abort_region(0);
      wait_state(0, IDLE, 20000, test_name);

      foreach (lines[k]) forget_line(lines[k]);
      open_region(0);
      foreach (lines[k]) writes.push_back(post(HOST_REGION_WRITE, lines[k], 0));
      wait_all_left(writes, 2000, "region 0 writes after the ABORT");
      commit_region(0);
      wait_state(0, IDLE, 20000, test_name);
      wait_cycles(200);
      foreach (aborted[k]) begin
        verify(!copy_left_at.exists(aborted[k]), $sformatf("aborted line %0d was copied home", k));
        read_back(aborted[k], model.arch_value(aborted[k]), "aborted line after the second commit");
      end
      foreach (lines[k]) read_back(lines[k], token(writes[k]), "line after the second commit");
      end_test();
    endtask

    // -------------------------------------------------------------------------
    // Run: resets
    // -------------------------------------------------------------------------

    // firmware that opens, commits and aborts a few regions at random
    task region_activity(input int first, input int last, input int gap_low, input int gap_high);
      while (activity_on) begin
        int r     = first + $urandom_range(last - first);
        int mask  = model.current_states(r);
        int roll  = $urandom_range(99);
        bit error;
        if ((mask & M_IDLE) && mask != M_IDLE) begin
          bit [31:0] data;
          reg_read(REG_REGION_STATUS + 12'(4 * r), data);
          if (data[2:0] == IDLE) model.learn_state(r, IDLE);
          mask = model.current_states(r);
        end
        if (mask == M_IDLE) command(r, CMD_OPEN, error);
        else if (mask == M_OPEN) command(r, (roll < 70) ? CMD_COMMIT : CMD_ABORT, error);
        else if (mask == M_FAILED) command(r, CMD_ABORT, error);
        else if (roll < 5) command(r, 2 + $urandom_range(1), error);
        if (roll >= 95) begin
          bit [31:0] ignored;
          bit        aborted;
          apb_access(1, REG_COMMAND, $urandom_range(1) ? 32'(model.num_regions + 1) | 32'h100 : 32'(r), ignored, error, aborted);
          model.check(error || aborted, "a COMMAND above NUM_REGIONS or with code 0 was accepted");
        end
        repeat (gap_low + $urandom_range(gap_high - gap_low)) @(posedge clk);
      end
    endtask

    function int reset_lost_expected();
      bit certain  = 0;
      bit possible = 0;
      for (int r = 0; r < model.num_regions; r++) begin
        int mask = model.possible_states(r, cycle - 120, cycle);
        if (mask & (M_DRAIN | M_PTR | M_COMMITTED)) possible = 1;
        if ((mask & ~(M_DRAIN | M_PTR | M_COMMITTED)) == 0) certain = 1;
      end
      return certain ? 1 : (possible ? -1 : 0);
    endfunction

    task pulse_main_reset();
      @(negedge clk);
      rst_n = 1'b0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
    endtask

    // An access is presented during the APB reset and held until the slave
    // answers after it, so it shows both that nothing is taken during the reset
    // and that an access in the first cycle afterwards completes.
    task pulse_apb_reset();
      @(negedge pclk);
      prst_n = 1'b0;
      fork
        begin
          repeat (4) @(negedge pclk);
          prst_n = 1'b1;
        end
        begin
          int waited = 0;
          @(negedge pclk);
          while (apb_lock) @(negedge pclk);
          apb_lock = 1;
          apb_psel    <= 1'b1;
          apb_penable <= 1'b0;
          apb_paddr   <= REG_ID;
          apb_pwrite  <= 1'b0;
          @(negedge pclk);
          apb_penable <= 1'b1;
          forever begin
            @(posedge pclk);
            if ((prst_n && apb_pready) || waited > 100) break;
            waited++;
          end
          model.check(apb_pready && !apb_pslverr && apb_prdata == ID_VALUE,
                      $sformatf("an ID read held across the APB reset ended with pready %0d, pslverr %0d, data %h",
                                apb_pready, apb_pslverr, apb_prdata));
          apb_psel    <= 1'b0;
          apb_penable <= 1'b0;
          apb_lock = 0;
        end
      join
    endtask

    // a main-domain access in the first pclk cycle after rst_n rises meets initialization
    task first_access_after_main_reset();
      bit [31:0] data;
      bit        error;
      bit        aborted;
      bit        ready_before = host_req_ready;
      apb_access(0, REG_DISCARD_COUNT, 0, data, error, aborted);
      model.check(error || aborted || ready_before, "a counter read during initialization ended without pslverr");
    endtask

    task reset_scenario(input int kind, input int offset, input int round);
      bit [31:0] data;
      bit        command_error;
      bit        aborted;
      int        lost;
      int        target = 30;
      int        released;
      int        state;
      bit [39:0] held[$];

      // random start state
      random_regions.delete();
      for (int r = 1; r <= 4; r++) random_regions.push_back(r);
      media.ready_percent = 85;
      media.hold_pointers = '0;
      media.hold_copies   = 0;
      if (round % 4 == 1) media.hold_pointers[1 + $urandom_range(3)] = 1;
      if (round % 4 == 2) media.hold_copies = 1;
      random_hot  = 30;
      stream_kind = STREAM_RANDOM;
      activity_on = 1;
      fork
        region_activity(1, 4, 20, 120);
      join_none
      wait_cycles(150 + $urandom_range(350));
      activity_on = 0;
      while (apb_lock) @(posedge pclk);

      // reset in a chosen pclk cycle of a main-domain handshake, traffic still running
      lost = reset_lost_expected();
      foreach (model.entries[line]) if (held.size() < 64) held.push_back(line);
      fork
        begin
          model.command_begin(target, CMD_OPEN, cycle);
          apb_access(1, REG_COMMAND, (32'(CMD_OPEN) << 8) | 32'(target), data, command_error, aborted);
          model.command_end(target, CMD_OPEN, cycle, command_error, aborted || kind != RESET_APB);
        end
        begin
          repeat (offset + 1) @(posedge pclk);
          #($urandom_range(9000) / 1000.0);
          media.dummy_ack = 1;
          case (kind)
            RESET_MAIN: begin
              pulse_main_reset();
              first_access_after_main_reset();
            end
            RESET_APB: pulse_apb_reset();
            default: begin
              fork
                pulse_main_reset();
                begin
                  #($urandom_range(12000) / 1000.0);
                  pulse_apb_reset();
                end
              join
            end
          endcase
          media.dummy_ack = 0;
        end
      join
      media.hold_pointers = '0;
      media.hold_copies   = 0;
      released = cycle;

      if (kind == RESET_APB) begin
        reg_read(REG_REGION_STATUS + 12'(4 * target), data);
        state = int'(data[2:0]);
        model.check(state == IDLE || state == OPEN, $sformatf("region %0d reads %s after an OPEN cut by the APB reset", target, state_name(state)));
        model.command_end(target, CMD_OPEN, cycle, state != OPEN, 0, 1);
        if (state == OPEN) abort_region(target);
        wait_state(target, IDLE, 20000, "APB reset");
      end else begin
        while (!host_req_ready && cycle - released < 400) @(posedge clk);
        model.check(host_req_ready, "host_req_ready did not rise after the main reset");
      end

      // re-initialized, and after a main reset the table is empty
      stop_stream("after reset", 20000);
      if (kind != RESET_APB) begin
        foreach (held[k]) send(HOST_READ, held[k]);
        drain("lines held before the main reset");
      end
      for (int r = 1; r <= 4; r++) wait_settled(r, 20000, "after reset");
      repeat (6) @(posedge pclk);
      reg_read(REG_STATUS, data);
      model.check(data[0] == 0, "STATUS reads MAIN_BUSY after initialization");
      if (kind == RESET_MAIN && lost >= 0) model.check(data[2] == lost, $sformatf("RESET_LOST reads %0d, expected %0d", data[2], lost));
      if (kind == RESET_APB) model.check(data[2] == 0, "RESET_LOST survived an APB reset");
      reg_write(REG_STATUS_CLEAR, 32'h4);
      if (kind != RESET_APB) begin
        expect_read(REG_POOL_BASE_LO, 0, 32'hFFFF_FFFF, "POOL_BASE_LO after main reset");
        check_regions(0, 5);
        check_region(target);
        check_region(model.num_regions - 1);
        check_counters(0, 0, 0, "after main reset");
      end else begin
        check_regions(1, 4);
        check_counters(0, 1000, 0, "after APB reset");
      end
      for (int r = 1; r <= 4; r++) begin
        if (model.current_states(r) & (M_OPEN | M_FAILED)) begin
          abort_region(r);
          wait_state(r, IDLE, 20000, "after reset");
        end
      end
    endtask

    // The walker reads the table positions (set x 8 + bank) in ascending
    // order and starts at position 0 after initialization (Remapper
    // specification, section 6.3), and a reset of rst_n alone returns the
    // main domain to its initial state (Remapper interface specification,
    // section 11.1). Each copy-back below holds one line at position 0, and
    // every COPY leaves within its pass, so the COPYs leave in the order of
    // their positions only when the scan began at position 0.
    task copy_back_in_scan_order(input int r, input bit [39:0] lines[$], input string what);
      foreach (lines[k]) forget_line(lines[k]);
      open_region(r);
      write_lines(r, lines);
      commit_region(r);
      wait_state(r, IDLE, PASS_BOUND, what);
      foreach (lines[k]) begin
        verify(copy_left_at.exists(lines[k]), $sformatf("%s: the line at position %0d was not copied home", what,
                                                        int'(line_index(lines[k]))));
        if (k > 0 && copy_left_at.exists(lines[k]) && copy_left_at.exists(lines[k - 1]))
          verify(copy_left_at[lines[k - 1]] < copy_left_at[lines[k]],
                 $sformatf("%s: the COPY of position %0d left at cycle %0d, before that of position %0d at cycle %0d",
                           what, int'(line_index(lines[k])), copy_left_at[lines[k]],
                           int'(line_index(lines[k - 1])), copy_left_at[lines[k - 1]]));
      end
    endtask

    // After power-up the copy-back of lines at positions 0 and 1024 leaves
    // the scan past position 1024, where the region's IDLE stops it. After a
    // main reset the copy-back of lines at positions 0, 1024 and 2040 must
    // again begin at position 0; a scan that resumed where it stood before the
    // reset would copy the line at position 2040 first.
    task walker_scan_after_main_reset();
      int released;
      begin_test("walker_scan_after_main_reset");
      copy_back_in_scan_order(20, '{line_at(0, 0, 29'h0A01), line_at(0, 128, 29'h0A02)}, "after power-up");
      pulse_main_reset();
      released = cycle;
      while (!host_req_ready && cycle - released < 400) @(posedge clk);
      verify(host_req_ready, "host_req_ready did not rise after the main reset");
      copy_back_in_scan_order(20, '{line_at(0, 0, 29'h0A03), line_at(0, 128, 29'h0A04), line_at(0, 255, 29'h0A05)},
                              "after a main reset");
      end_test();
    endtask

    task test_resets();
      walker_scan_after_main_reset();
      for (int round = 0; round < 27; round++) begin
        int kind   = round % 3;
        int offset = (round / 3) % 9;
        reset_scenario(kind, offset, round);
      end
      drain("resets");
      read_across_main_reset();
      check_status(1, 0, "resets end");
    endtask

    // -------------------------------------------------------------------------
    // Directed cases: uncorrectable words met by the walker
    // -------------------------------------------------------------------------

    // data bits 0 and 1 are tag bits 0 and 1, so the word still reads as a
    // LIVE entry of its region, of another line
    function bit [31:0] tag_error();
      return inject_value(code_position(0), code_position(1));
    endfunction

    // UNCORR_COUNT is polled without being cleared until the walker has
    // retired the line's way
    task wait_retired(input bit [39:0] line, input string what);
      bit [31:0] count;
      int        start = cycle;
      do reg_read(REG_UNCORR_COUNT, count);
      while (count == 0 && cycle - start <= PASS_BOUND);
      verify(count != 0, $sformatf("%s: UNCORR_COUNT still 0 after %0d cycles", what, cycle - start));
      model.retire_way(line);
      expect_uncorrectable(1, what);
    endtask

    // A region with nothing outstanding must be IDLE after the pass in
    // progress and one whole pass, also where a lost entry holds its live
    // count up
    task wait_walked_idle(input int r, input string what);
      int start = cycle;
      wait_state(r, IDLE, 2 * PASS_BOUND, what);
      $display("%s: region %0d IDLE after %0d cycles", what, r, cycle - start);
      verify_status(r, IDLE, 0, 0, what);
    endtask

    task release_copies(input int r, input bit [39:0] lines[$], input bit [15:0] writes[$], input string what);
      media.hold_copies = 0;
      wait_walked_idle(r, what);
      foreach (lines[k]) begin
        verify(copy_left_at.exists(lines[k]), $sformatf("%s: line %0d of region %0d was not copied home", what, k, r));
        read_back(lines[k], token(writes[k]), what);
      end
    endtask

    // Region 7 writes three lines and X, whose word is written with two tag
    // bits inverted, and X's line is never read. The walker meets the word
    // first, after the COMMIT or ABORT, and must retire it without a COPY.
    task case_walker_retires_live_entry(input bit abort);
      int        set = abort ? 68 : 65;
      bit [39:0] x   = line_at(5, set + 1, 29'h0E5);
      bit [39:0] lines[$];
      bit [15:0] writes[$];
      bit [15:0] w;
      bit [63:0] home = model.arch_value(x);
      begin_test(abort ? "walker_retires_live_entry_abort" : "walker_retires_live_entry_commit");
      for (int k = 1; k <= 3; k++) lines.push_back(line_at(k, set, 29'h0E5));
      write_bad_entry(7, lines, x, tag_error(), writes, w);
      expect_uncorrectable(0, "before the walker runs");
      verify_status(7, OPEN, 0, 4, "before the walker runs");

      if (abort) begin
        abort_region(7);
        wait_retired(x, "after the ABORT");
        wait_walked_idle(7, "after the ABORT");
        foreach (lines[k]) begin
          verify(!copy_left_at.exists(lines[k]), $sformatf("aborted line %0d was copied home", k));
          read_back(lines[k], model.arch_value(lines[k]), "aborted line");
        end
      end else begin
        commit_copying(7, lines);
        wait_retired(x, "after the COMMIT");
        verify_status(7, COMMITTED, 0, 4, "with X's entry lost and three copies held");
        release_copies(7, lines, writes, "after the copy-back");
      end
      expect_all_idle(test_name);
      verify(!copy_left_at.exists(x), "the retired line X was copied home");
      read_back(x, home, "X after the walker retired its way");
      expect_uncorrectable(0, "after the READ of X");
      end_test();
    endtask

    // Z's freed word reads as a LIVE entry of region 0 and no lookup has
    // met it. Region 0 commits with its copies held, so the walker meets the
    // word while region 0 is COMMITTED, and must move no live count.
    task case_walker_retires_freed_word();
      bit [39:0] lines[$];
      bit [39:0] z = line_at(6, 70, 29'h0E7);
      bit [15:0] writes[$];
      bit [15:0] w;
      begin_test("walker_retires_freed_word");
      for (int k = 0; k < 6; k++) lines.push_back(line_at(k, 70, 29'h0E7));
      free_word_with_error(lines, z, writes, w);
      expect_uncorrectable(0, "before region 0's COMMIT");

      commit_copying(0, lines);
      wait_retired(z, "after region 0's COMMIT");
      verify_status(0, COMMITTED, 0, 6, "with Z's word retired and six copies held");
      verify_status(5, IDLE, 0, 0, "with Z's word retired");
      release_copies(0, lines, writes, "after region 0's copy-back");
      read_back(z, token(w), "Z after the walker retired its way");
      expect_uncorrectable(0, "after the READ of Z");
      end_test();
    endtask

    // -------------------------------------------------------------------------
    // Directed cases: a write parked on a way that is then retired
    // -------------------------------------------------------------------------

    // Region q's entry of X is written with a single-bit error and q is held
    // in PTR. Region r's write of X parks on that entry, and the write-back of
    // its correction is written with a double-bit error. The way is then
    // retired, by the walker once q is COMMITTED or by a READ of X. The set
    // holds a RETIRED and an INVALID way, so the parked write must be looked
    // up again and take a new shadow line, and r must pass DRAIN after its
    // COMMIT. Nothing but the retirement can wake the write.
    task case_parked_write_on_retired_way(input bit by_read, input int set);
      int        q = model.num_regions - (by_read ? 4 : 2);
      int        r = q + 1;
      bit [39:0] x = line_at(7, set, 29'h0E8);
      bit [39:0] none[$];
      bit [15:0] ignored[$];
      bit [15:0] w;
      bit [15:0] parked;
      bit [15:0] read;
      bit [31:0] count;
      int        start;
      begin_test(by_read ? "parked_write_on_retired_way_read" : "parked_write_on_retired_way_walker");
      reg_write(REG_CORRECTED_COUNT, 0);
      write_bad_entry(q, none, x, inject_value(code_position(5)), ignored, w);
      commit_held(q);
      verify_status(q, PTR, 0, 1, "with q's PTR_WRITE held");

      // r parks on q's entry
      reg_write(REG_ECC_INJECT, tag_error());
      open_region(r);
      parked = post(HOST_REGION_WRITE, x, r);
      wait_cycles(REPLAY_BOUND);
      expect_read(REG_ECC_INJECT, 0, 32'h7F7F, "ECC_INJECT after the lookup of r's write");
      expect_read(REG_CORRECTED_COUNT, 1, 32'hFFFF, "CORRECTED_COUNT after the lookup of r's write");
      expect_uncorrectable(0, "with r's write parked");
      verify(accepted(parked) >= 0 && left(parked) < 0, "r's write of X was not held parked on q's entry");
      verify_status(r, OPEN, 0, 0, "with r's write parked");
      verify_status(q, PTR, 0, 1, "with r's write parked");

      // The replay can reach the media before UNCORR_COUNT can be read, so
      // the model is told of the retirement before its cause.
      model.retire_way(x);
      if (by_read) begin
        read = post(HOST_READ, x);
        wait_left(read, 200, "READ of X");
        verify(route(read) == x, $sformatf("READ of X left to %h, expected home", route(read)));
        wait_left(parked, REPLAY_BOUND, "r's write of X after the READ");
        expect_uncorrectable(1, "after the READ of X");
        media.hold_pointers[q] = 0;
        wait_pointer_acked(q, 200);
      end else begin
        media.hold_pointers[q] = 0;
        wait_pointer_acked(q, 200);
        start = cycle;
        do reg_read(REG_UNCORR_COUNT, count);
        while (count == 0 && cycle - start <= PASS_BOUND);
        expect_uncorrectable(1, "after the walker read X's set");
        wait_walked_idle(q, "after q's commit");
      end

      // r's write of X is copied home within one pass of r's commit
      if (pointer_left_at.exists(r)) pointer_left_at.delete(r);
      verify(left(parked) >= 0, "r's write of X was still parked at r's commit");
      commit_region(r);
      wait_state(r, IDLE, PASS_BOUND, "after r's commit");
      verify_status(r, IDLE, 0, 0, "after r's commit");
      if (by_read) wait_walked_idle(q, "after q's commit");
      verify(pointer_left_at.exists(r), $sformatf("no PTR_WRITE of region %0d after its commit", r));
      verify(left(parked) >= 0 && is_shadow(route(parked)) && route(parked) != route(w),
             $sformatf("r's write of X left to %h, expected a shadow line other than q's %h", route(parked), route(w)));
      verify(copy_left_at.exists(x), "r's line X was not copied home");
      read_back(x, token(parked), "X after r's copy-back");
      expect_uncorrectable(0, "after r's copy-back");
      expect_all_idle(test_name);
      end_test();
    endtask

    // Lengthens one low half of pclk so that its next rising edge comes lead
    // ns after a rising edge of clk
    task align_pclk(real lead);
      real clk_rise;
      real phase;
      real clk_period;
      @(posedge clk);
      clk_rise = $realtime;
      @(posedge clk);
      clk_period = $realtime - clk_rise;
      @(posedge pclk);
      phase = $realtime - clk_rise;
      while (phase >= clk_period) phase -= clk_period;
      pclk_stretch = lead - phase;
      if (pclk_stretch < 0.0) pclk_stretch += clk_period;
      repeat (2) @(posedge pclk);
    endtask

    // rst_n alone is pulsed for 4 clk cycles at each clk cycle of a register
    // read's handshake, from the rise of bridge_req at the second pclk edge of
    // the access to the pclk edge that ends it, at five phases of pclk.
    task read_across_main_reset();
      bit [31:0] value = 32'h1234_5678;
      bit [31:0] data;
      bit        error;
      bit        aborted;
      int        span;
      int        refused = 0;
      int        answered = 0;
      begin_test("read_across_main_reset");
      apb_access(1, REG_POOL_BASE_LO, value, data, error, aborted);
      verify(!error && !aborted, "POOL_BASE_LO write ended with pslverr");
      for (int phase = 0; phase < 5; phase++) begin
        real lead = period_ns * (phase + 0.5) / 5.0;

        // handshake length at this phase
        align_pclk(lead);
        span = 0;
        fork
          apb_access(0, REG_POOL_BASE_LO, '0, data, error, aborted);
          begin
            @(posedge apb_penable);
            @(posedge pclk);
            while (!apb_done) begin
              @(posedge clk);
              span++;
            end
          end
        join
        verify(!error && !aborted && data == value, $sformatf("phase %0d: POOL_BASE_LO reads %h, pslverr %0d", phase, data, error));

        for (int offset = 0; offset <= span; offset++) begin
          int waited = 0;
          align_pclk(lead);
          fork
            apb_access(0, REG_POOL_BASE_LO, '0, data, error, aborted);
            begin
              @(posedge apb_penable);
              @(posedge pclk);
              repeat (offset) @(posedge clk);
              pulse_main_reset();
            end
          join
          verify(!aborted && (error || data == value),
                 $sformatf("phase %0d offset %0d: read across rst_n ended with %h and no pslverr", phase, offset, data));
          if (error) refused++;
          else answered++;

          // initialized and usable again
          while (!host_req_ready && waited < 400) begin
            @(posedge clk);
            waited++;
          end
          verify(host_req_ready, $sformatf("phase %0d offset %0d: host_req_ready low 400 cycles after the reset", phase, offset));
          repeat (3) @(posedge pclk);
          apb_access(1, REG_POOL_BASE_LO, value, data, error, aborted);
          verify(!error && !aborted, $sformatf("phase %0d offset %0d: POOL_BASE_LO write after the reset ended with pslverr", phase, offset));
          apb_access(0, REG_POOL_BASE_LO, '0, data, error, aborted);
          verify(!error && !aborted && data == value,
                 $sformatf("phase %0d offset %0d: POOL_BASE_LO reads %h after the reset, pslverr %0d", phase, offset, data, error));
        end
        $display("phase %0d: pclk %0.3f ns after clk, handshake %0d clk cycles", phase, lead, span);
      end
      $display("reads across rst_n: %0d ended with pslverr, %0d with the register", refused, answered);
      verify(refused > 0 && answered > 0, "the reset points did not span the handshake");
      apb_access(1, REG_POOL_BASE_LO, model.pool_base[31:0], data, error, aborted);
      verify(!error && !aborted, "POOL_BASE_LO restore ended with pslverr");
      end_test();
    endtask

    // -------------------------------------------------------------------------
    // Run: random stress
    // -------------------------------------------------------------------------

    task test_stress(input int seed);
      int rounds = 5;
      set_pool_base(40'h40_0000_0000 + 40'(seed) * 40'h1_0000_0000);
      random_regions.delete();
      for (int r = 1; r <= 6; r++) random_regions.push_back(r);
      random_hot  = 20 + 10 * (seed % 4);
      random_idle = 5 * (seed % 3);
      for (int round = 0; round < rounds; round++) begin
        media.ready_percent    = 60 + $urandom_range(40);
        media.latency_min      = 1 + $urandom_range(3);
        media.latency_max      = 10 + $urandom_range(60);
        media.host_ack_percent = $urandom_range(100);
        stream_kind = STREAM_RANDOM;
        activity_on = 1;
        fork
          region_activity(1, 6, 30, 300);
          begin
            for (int k = 0; k < 4 && activity_on; k++) begin
              wait_cycles(800 + $urandom_range(800));
              reg_write(REG_ECC_INJECT, inject_value($urandom_range(63)));
              media.stray_tags.push_back(16'hFF80 + 16'($urandom_range(127)));
            end
          end
        join_none
        wait_cycles(5000);
        activity_on = 0;
        while (apb_lock) @(posedge pclk);
        wait_cycles(50);
        stop_stream("stress round", 20000);
        for (int r = 1; r <= 6; r++) wait_settled(r, 20000, "stress settle");
        drain("stress settle");
        wait_cycles(100);
        check_regions(0, 7);
        check_counters(0, 1000, 0, $sformatf("stress round %0d", round));
        reg_write(REG_ECC_INJECT, 32'h0);
      end
      for (int r = 1; r <= 6; r++) if (model.current_states(r) & (M_OPEN | M_FAILED)) abort_region(r);
      for (int r = 1; r <= 6; r++) wait_state(r, IDLE, 20000, "stress end");
      check_status(1, 0, "stress end");
    endtask

    // -------------------------------------------------------------------------
    // Verdict
    // -------------------------------------------------------------------------

    // -------------------------------------------------------------------------
    // Side updates under bank traffic
    // -------------------------------------------------------------------------

    // A head acknowledge waits at most 16 cycles for its gap. The gap lowers
    // the registered host_req_ready one edge later, its empty slot passes the
    // 8-cycle pipeline bound to stage A, where the update is formed, and the
    // registered media_ack_ready rises at the next edge: 16 + 1 + 8 + 1.
    localparam int ACK_LOW_BOUND  = 26;

    // With no parked writes to replay, host_req_ready is low for buffer room
    // only until the requests accepted have done their lookups (8-cycle
    // pipeline bound) and the buffer has written its 4 entries, and a gap may
    // adjoin: 8 + 4 + 1.
    localparam int HOST_LOW_BOUND = 13;

    bit watching       = 0;
    int ack_low_run    = 0;
    int host_low_run   = 0;
    int ack_low_start  = 0;
    int host_low_start = 0;

    // longest runs of an acknowledge refused and of a request refused
    task watch_ready();
      int ack_run  = 0;
      int host_run = 0;
      ack_low_run  = 0;
      host_low_run = 0;
      while (watching) begin
        @(negedge clk);
        ack_run  = (media_ack_valid && !media_ack_ready) ? ack_run + 1 : 0;
        host_run = (host_req_valid && !host_req_ready) ? host_run + 1 : 0;
        if (ack_run > ack_low_run) begin
          ack_low_run   = ack_run;
          ack_low_start = cycle - ack_run + 1;
        end
        if (host_run > host_low_run) begin
          host_low_run   = host_run;
          host_low_start = cycle - host_run + 1;
        end
      end
    endtask

    function void verify_ready_runs(string what);
      verify(ack_low_run <= ACK_LOW_BOUND,
             $sformatf("%s: media_ack_ready low for %0d cycles from %0d with an acknowledge presented, bound %0d",
                       what, ack_low_run, ack_low_start, ACK_LOW_BOUND));
      verify(host_low_run <= HOST_LOW_BOUND,
             $sformatf("%s: host_req_ready low for %0d cycles from %0d with a request presented, bound %0d",
                       what, host_low_run, host_low_start, HOST_LOW_BOUND));
    endfunction

    int traffic_start = 0;

    // back-to-back region writes to fresh lines of bank 0 from set 40 on
    task start_bank_traffic(input int regions[$], input int count, input bit [28:0] tag, output bit [15:0] tags[$]);
      watching = 1;
      fork
        watch_ready();
      join_none
      @(negedge clk);
      traffic_start = cycle;
      for (int k = 0; k < count; k++)
        tags.push_back(post(HOST_REGION_WRITE, line_at(0, (40 + k / regions.size()) % 256, tag + 29'(k % regions.size())),
                            regions[k % regions.size()]));
    endtask

    task end_bank_traffic(input bit [15:0] tags[$], input string what);
      wait_all_left(tags, 4000, what);
      watching = 0;
      $display("%s: %0d writes accepted in %0d cycles, longest refusals: acknowledge %0d, request %0d", test_name,
               tags.size(), accepted(tags[$]) - traffic_start, ack_low_run, host_low_run);
      verify_ready_runs(what);
      foreach (tags[k]) verify(is_shadow(route(tags[k])), $sformatf("%s: write %0d left to %h", what, k, route(tags[k])));
    endtask

    // poll a region until IDLE or until the last write is accepted
    task idle_during_traffic(input int r, input bit [15:0] last, output bit idle);
      bit [31:0] data;
      idle = 0;
      while (!idle && accepted(last) < 0) begin
        read_status(r, data);
        idle = data[2:0] == IDLE && accepted(last) < 0;
      end
    endtask

    // Region q's 40 copy acknowledges are released while region r keeps bank
    // 0's update buffer at its admission limit. Stage A has no bank 0 update
    // in more than half of those cycles, and one buffer entry is kept for side
    // updates, so q must reach IDLE long before the traffic ends.
    task review_ack_under_bank_traffic();
      int        q = 25;
      int        r = 26;
      int        writers[$];
      bit [39:0] lines[$];
      bit [15:0] tags[$];
      bit        idle;
      begin_test("ack_under_bank_traffic");
      for (int k = 0; k < 40; k++) lines.push_back(line_at(0, k, 29'h1E0));
      open_region(q);
      write_lines(q, lines);
      commit_copying(q, lines);
      open_region(r);

      writers.push_back(r);
      start_bank_traffic(writers, 250, 29'h1E1, tags);
      wait_cycles(40);
      media.hold_copies = 0;
      idle_during_traffic(q, tags[$], idle);
      verify(idle, $sformatf("region %0d not IDLE before the last of region %0d's writes was accepted at edge %0d",
                             q, r, accepted(tags[$])));
      end_bank_traffic(tags, "writes of r");

      wait_state(q, IDLE, 20000, test_name);
      verify_status(q, IDLE, 0, 0, "after the copy-back");
      abort_region(r);
      wait_state(r, IDLE, 20000, test_name);
      end_test();
    endtask

    // Region b's copy-back leaves the walker's scan past set 100, so after
    // regions c and a commit it reaches a's 63 lines in sets 20 to 28 before
    // c's two lines in set 30 of bank 0, and c gets one copy slot. Region w
    // keeps bank 0's buffer at its limit until the walker has fired c's first
    // COPY, so the walker has claimed a kept entry of bank 0 and keeps it
    // while the second line waits for a slot. Region p then parks a write on
    // that set and is aborted. The replay needs one buffer entry beside the
    // kept one in an idle bank, so p must reach IDLE with every copy held.
    task review_replay_beside_walker_entry();
      int        a = 28;
      int        c = 27;
      int        p = 29;
      int        w = 31;
      int        b = 26;
      bit [39:0] ahead[$];
      bit [39:0] held[$];
      bit [39:0] pair[$];
      bit [15:0] tags[$];
      bit [15:0] parked;
      int        copied;
      int        outstanding = 0;
      begin_test("replay_beside_walker_entry");
      ahead.push_back(line_at(0, 100, 29'h1E4));
      for (int k = 0; k < 63; k++) held.push_back(line_at(1 + k % 7, 20 + k / 7, 29'h1E4));
      for (int k = 0; k < 2; k++) pair.push_back(line_at(0, 30, 29'h1E5 + 29'(k)));
      foreach (held[k]) forget_line(held[k]);
      foreach (pair[k]) forget_line(pair[k]);
      open_region(c);
      write_lines(c, pair);
      open_region(a);
      write_lines(a, held);
      open_region(b);
      write_lines(b, ahead);
      commit_region(b);
      wait_state(b, IDLE, 20000, test_name);
      open_region(w);
      open_region(p);

      media.hold_copies = 1;
      commit_region(c);
      commit_region(a);
      wait_state(c, COMMITTED, 2000, test_name);
      wait_state(a, COMMITTED, 2000, test_name);

      // bank 0 traffic until the walker reaches set 30
      copied = 0;
      for (int k = 0; k < 6000 && copied == 0; k++) begin
        while (host_queue.size() > 20) @(posedge clk);
        tags.push_back(post(HOST_REGION_WRITE, line_at(0, 40 + k % 200, 29'h1E6), w));
        foreach (pair[j]) if (copy_left_at.exists(pair[j])) copied++;
      end
      wait_all_left(tags, 4000, "writes of w");
      $display("%s: %0d writes of region %0d before the first COPY of region %0d", test_name, tags.size(), w, c);
      copied = 0;
      foreach (pair[j]) if (copy_left_at.exists(pair[j])) copied++;
      verify(copied == 1, $sformatf("%0d COPYs of region %0d left under bank 0 traffic, expected 1", copied, c));
      foreach (held[k]) if (copy_left_at.exists(held[k]) && !copy_acked_at.exists(held[k])) outstanding++;
      verify(outstanding == 63, $sformatf("%0d copies of region %0d outstanding, expected 63", outstanding, a));

      parked = post(HOST_REGION_WRITE, line_at(0, 30, 29'h1E7), p);
      wait_cycles(40);
      verify(left(parked) < 0, "region p's write did not park");
      abort_region(p);
      wait_state(p, IDLE, 2000, "after the ABORT, with every copy held");
      verify(route(parked) == discard_line(), $sformatf("the aborted write left to %h, expected the discard line", route(parked)));
      verify_status(c, COMMITTED, 0, 2, "with its second COPY waiting for a slot");

      media.hold_copies = 0;
      wait_state(a, IDLE, 20000, test_name);
      wait_state(c, IDLE, 20000, test_name);
      abort_region(w);
      wait_state(w, IDLE, 20000, test_name);
      foreach (pair[k]) verify(copy_left_at.exists(pair[k]), $sformatf("line %0d of region %0d was not copied home", k, c));
      end_test();
    endtask

    // Region f is aborted and region c committed while regions g and h keep
    // bank 0's buffer at its limit, so the walker frees f's 24 entries and
    // marks c's 8 entries COPYING under the traffic.
    task review_walker_under_bank_traffic();
      int        f = 27;
      int        c = 24;
      int        writers[$];
      bit [39:0] freed[$];
      bit [39:0] copied[$];
      bit [15:0] tags[$];
      bit        idle;
      int        late = 0;
      begin_test("walker_under_bank_traffic");
      for (int k = 0; k < 24; k++) freed.push_back(line_at(0, k, 29'h1E2));
      for (int k = 0; k < 8; k++) copied.push_back(line_at(0, 24 + k, 29'h1E2));
      foreach (copied[k]) forget_line(copied[k]);
      open_region(f);
      write_lines(f, freed);
      open_region(c);
      write_lines(c, copied);
      writers.push_back(28);
      writers.push_back(29);
      foreach (writers[k]) open_region(writers[k]);

      start_bank_traffic(writers, 432, 29'h1E3, tags);
      wait_cycles(60);
      abort_region(f);
      commit_region(c);
      idle_during_traffic(f, tags[$], idle);
      verify(idle, $sformatf("region %0d not IDLE before the last write was accepted at edge %0d", f, accepted(tags[$])));
      end_bank_traffic(tags, "writes of g and h");
      foreach (copied[k]) if (!copy_left_at.exists(copied[k]) || copy_left_at[copied[k]] > accepted(tags[$])) late++;
      verify(late == 0, $sformatf("%0d of region %0d's COPYs left after the last write was accepted at edge %0d",
                                  late, c, accepted(tags[$])));

      wait_state(f, IDLE, 20000, test_name);
      verify_status(f, IDLE, 0, 0, "after the ABORT");
      wait_state(c, IDLE, 20000, test_name);
      foreach (writers[k]) abort_region(writers[k]);
      foreach (writers[k]) wait_state(writers[k], IDLE, 20000, test_name);
      end_test();
    endtask

    task finish_run(input int minimum_checks);
      settle_regions("end of run");
      model.final_checks();
      $display("checks %0d: routes %0d, data %0d, read bound %0d (longest %0d), registers %0d, reset ports %0d",
               model.checks, model.route_checks, model.data_checks, model.latency_checks, model.latency_max,
               model.register_checks, reset_checks);
      $display("traffic: %0d accepted, %0d media transfers, %0d allocations, %0d copies, %0d commits, %0d discards, %0d drops, %0d strays",
               accepted_total, media.transfers, model.allocations, model.copies, model.commits, model.discards_seen,
               model.drops_seen, model.strays_seen);
      $display("FIGURE cycles %0d", cycle);
      if (model.errors != 0) $display("BENCH FAIL %0d errors", model.errors);
      else if (model.checks < minimum_checks) $display("BENCH FAIL only %0d checks ran, fewer than %0d", model.checks, minimum_checks);
      else if (model.latency_checks == 0) $display("BENCH FAIL no read was timed against the bound");
      else $display("BENCH PASS");
      $finish;
    endtask

  endclass

  remapper_bench bench;

  // ===========================================================================
  // Main
  // ===========================================================================

  int watchdog_cycles = 200000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: the run passed %0d cycles", watchdog_cycles);
      $finish;
    end
  end

  initial begin
    string test;
    int    seed;
    int    minimum_checks;
    model = new();
    model.trace = $test$plusargs("trace");
    void'($value$plusargs("messages=%d", model.max_messages));
    bench = new();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d", test, seed);
    bench.power_up();
    case (test)
      "workload": begin
        watchdog_cycles = 80000;
        minimum_checks  = 10000;
        bench.test_workload();
      end
      "review1": begin
        watchdog_cycles = 250000;
        minimum_checks  = 5000;
        bench.test_review_one();
      end
      "review2": begin
        watchdog_cycles = 200000;
        minimum_checks  = 2000;
        bench.test_review_two();
      end
      "cases": begin
        watchdog_cycles = 400000;
        minimum_checks  = 1000;
        bench.test_cases();
      end
      "review3": begin
        watchdog_cycles = 400000;
        minimum_checks  = 1000;
        bench.test_review_three();
      end
      "resets": begin
        watchdog_cycles = 250000;
        minimum_checks  = 5000;
        bench.test_resets();
      end
      "stress": begin
        watchdog_cycles = 200000;
        minimum_checks  = 10000;
        bench.test_stress(seed);
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase
    bench.finish_run(minimum_checks);
  end

endmodule
