// =============================================================================
// four_state_tb.sv: control outputs known after the shortest resets
// =============================================================================

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  localparam real CLK_PERIOD  = 1.111;
  localparam real PCLK_PERIOD = 10.0;

  logic clk    = 1'b0;
  logic pclk   = 1'b0;
  logic rst_n  = 1'b1;
  logic prst_n = 1'b1;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.217;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ===========================================================================
  // Netlist
  // ===========================================================================

  logic         host_req_valid  = 1'b0;
  logic [2:0]   host_req_opcode = 3'd0;
  logic [39:0]  host_req_addr   = 40'd0;
  logic [5:0]   host_req_region = 6'd0;
  logic [15:0]  host_req_tag    = 16'd0;
  logic [511:0] host_req_wdata  = 512'd0;
  logic         media_req_ready = 1'b1;
  logic         media_ack_valid = 1'b0;
  logic [15:0]  media_ack_tag   = 16'd0;
  logic         apb_psel        = 1'b0;
  logic         apb_penable     = 1'b0;
  logic         apb_pwrite      = 1'b0;
  logic [11:0]  apb_paddr       = 12'd0;
  logic [31:0]  apb_pwdata      = 32'd0;

  wire          host_req_ready;
  wire          media_req_valid;
  wire  [2:0]   media_req_opcode;
  wire  [39:0]  media_req_addr;
  wire  [5:0]   media_req_region;
  wire  [15:0]  media_req_tag;
  wire  [511:0] media_req_wdata;
  wire          media_ack_ready;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [7:0]   scan_out;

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

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  // Main domain: host_req_ready, media_req_valid, media_ack_ready
  // APB domain:  apb_pready, apb_pslverr
  wire [2:0] main_controls = {host_req_ready, media_req_valid, media_ack_ready};
  wire [1:0] apb_controls  = {apb_pready, apb_pslverr};

  int errors = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= 20) $display("four_state_tb: ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // The logic enters reset at the third or fourth edge after its reset pin
  // falls, so register outputs are judged from the fifth edge on. They are
  // sampled mid-cycle, because in a zero-delay netlist an output can pass
  // through X within the time step of a clock edge.
  bit main_checking = 0;
  bit apb_checking  = 0;

  always @(negedge clk) begin
    if (main_checking && $isunknown(main_controls))
      error($sformatf("host_req_ready %b media_req_valid %b media_ack_ready %b",
                      host_req_ready, media_req_valid, media_ack_ready));
    // Each field is tested on its own. With the concatenation as the
    // argument, Icarus reported an unknown at a negative edge where the
    // waveform shows every field known for 546 ps, in some builds of the same
    // sources and not in others.
    if (main_checking && media_req_valid === 1'b1
        && ($isunknown(media_req_opcode) || $isunknown(media_req_addr)
            || $isunknown(media_req_region) || $isunknown(media_req_tag)))
      error($sformatf("media request fields unknown: opcode %b region %b tag %h addr %h",
                      media_req_opcode, media_req_region, media_req_tag, media_req_addr));
  end

  always @(negedge pclk)
    if (apb_checking && $isunknown(apb_controls))
      error($sformatf("apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Both resets are held for exactly their minimum length. They fall together
  // by default; +rst_fall=ns and +prst_fall=ns move them apart.
  real rst_fall  = 2.0;
  real prst_fall = 2.0;

  initial begin
    void'($value$plusargs("rst_fall=%f", rst_fall));
    #(rst_fall);
    rst_n = 1'b0;
    #(4 * CLK_PERIOD);
    rst_n = 1'b1;
  end

  initial begin
    void'($value$plusargs("prst_fall=%f", prst_fall));
    #(prst_fall);
    prst_n = 1'b0;
    #(4 * PCLK_PERIOD);
    prst_n = 1'b1;
  end

  initial begin
    @(negedge rst_n);
    repeat (5) @(posedge clk);
    main_checking = 1'b1;
  end

  initial begin
    @(negedge prst_n);
    repeat (5) @(posedge pclk);
    apb_checking = 1'b1;
  end

  // ===========================================================================
  // APB accesses
  // ===========================================================================

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic failed);
    int waited = 0;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 50);
    data        = apb_prdata;
    failed      = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    if (apb_pready !== 1'b1) error($sformatf("APB read of 0x%03h timed out", address));
  endtask

  logic [31:0] data;
  logic        failed;
  bit          apb_done = 0;

  initial begin
    @(posedge prst_n);
    @(posedge pclk);
    apb_read(12'h000, data, failed);
    if (data !== 32'h524D_0001 || failed !== 1'b0)
      error($sformatf("ID read 0x%08h pslverr %b", data, failed));
    apb_read(12'h004, data, failed);
    // RESET_LOST (bit 2) may read either value after power-up
    if ($isunknown(data[1:0]) || failed !== 1'b0)
      error($sformatf("STATUS read %b pslverr %b", data[2:0], failed));
    apb_done = 1;
  end

  // ===========================================================================
  // Host read
  // ===========================================================================

  // Presented in the first cycle after the release and held until taken,
  // which is after initialization
  bit host_done = 0;

  initial begin
    int waited;
    waited = 0;
    @(posedge rst_n);
    @(negedge clk);
    host_req_valid  = 1'b1;
    host_req_opcode = 3'd0;
    host_req_addr   = 40'h12_3456_789A;
    host_req_tag    = 16'h0042;
    do begin
      @(posedge clk);
      waited++;
    end while (host_req_ready !== 1'b1 && waited < 600);
    if (host_req_ready !== 1'b1) error("host read not accepted within 600 cycles");
    @(negedge clk);
    host_req_valid = 1'b0;
    waited = 0;
    while (media_req_valid !== 1'b1 && waited < 50) begin
      @(posedge clk);
      waited++;
    end
    if (media_req_valid !== 1'b1)
      error("host read did not reach the media port");
    else if (media_req_opcode !== 3'd0 || media_req_tag !== 16'h0042 || media_req_addr !== 40'h12_3456_789A)
      error($sformatf("media request opcode %0d tag %h addr %h", media_req_opcode, media_req_tag,
                      media_req_addr));
    repeat (20) @(posedge clk);
    host_done = 1;
  end

  // ===========================================================================
  // Waveform
  // ===========================================================================

  // +vcd=path dumps the whole netlist from +vcd_start=ns to +vcd_stop=ns, to
  // trace an X back to its source
  string vcd;
  int    vcd_start = 0;
  int    vcd_stop  = 100000;

  initial begin
    if ($value$plusargs("vcd=%s", vcd)) begin
      void'($value$plusargs("vcd_start=%d", vcd_start));
      void'($value$plusargs("vcd_stop=%d", vcd_stop));
      $dumpfile(vcd);
      $dumpvars(0, dut);
      $dumpoff;
      #(vcd_start * 1.0);
      $dumpon;
      #((vcd_stop - vcd_start) * 1.0);
      $dumpoff;
    end
  end

  // ===========================================================================
  // End
  // ===========================================================================

  initial begin
    fork
      wait (apb_done && host_done);
      #2000;
    join_any
    if (!(apb_done && host_done)) error("timeout at 2000 ns");

    // A main-domain register once initialization is over
    apb_read(12'h034, data, failed);
    if (data[15:0] !== 16'h0000 || failed !== 1'b0)
      error($sformatf("DROP_COUNT read 0x%08h pslverr %b", data, failed));
    repeat (4) @(posedge pclk);

    if (errors == 0) $display("four_state_tb: PASS at %0.3f ns", $realtime);
    else $display("four_state_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
