// =============================================================================
// scan_shift_tb.sv: random shift through every scan chain
// =============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Clocks and test mode
  // ===========================================================================

  // Both clocks shift at 10 ns. They run in phase because no chain mixes them.
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #5.0 clk  = ~clk;
  always #5.0 pclk = ~pclk;

  logic       scan_en   = 1'b1;
  logic       scan_mode = 1'b1;
  logic [7:0] scan_in   = 8'h00;
  wire  [7:0] scan_out;

  // ===========================================================================
  // Netlist
  // ===========================================================================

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

  remapper dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .pclk             (pclk),
    .prst_n           (1'b1),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .host_req_valid   (1'b0),
    .host_req_ready   (host_req_ready),
    .host_req_opcode  (3'd0),
    .host_req_addr    (40'd0),
    .host_req_region  (6'd0),
    .host_req_tag     (16'd0),
    .host_req_wdata   (512'd0),
    .media_req_valid  (media_req_valid),
    .media_req_ready  (1'b0),
    .media_req_opcode (media_req_opcode),
    .media_req_addr   (media_req_addr),
    .media_req_region (media_req_region),
    .media_req_tag    (media_req_tag),
    .media_req_wdata  (media_req_wdata),
    .media_ack_valid  (1'b0),
    .media_ack_ready  (media_ack_ready),
    .media_ack_tag    (16'd0),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'd0),
    .apb_pwdata       (32'd0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  // ===========================================================================
  // Shift
  // ===========================================================================

  // At every falling edge scan_out is sampled first, then the next random
  // scan_in is driven. Both go on one line, so a chain of N flip-flops returns
  // scan_in N lines late.
  int         cycles;
  int         seed;
  string      record;
  int         handle;
  logic [7:0] sampled;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("record=%s", record)) record = "scan_shift.rec";
    handle = $fopen(record, "w");
    if (handle == 0) $fatal(1, "cannot open %s", record);
    void'($urandom(seed));

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      sampled = scan_out;
      scan_in = 8'($urandom);
      $fwrite(handle, "%b %b\n", sampled, scan_in);
    end

    $fclose(handle);
    $display("scan_shift_tb: %0d shift cycles recorded", cycles);
    $finish;
  end

endmodule
