// =============================================================================
// remapper_apb.sv: APB3 slave, local registers and main-domain handshake
// =============================================================================

module remapper_apb #(
  parameter int NUM_REGIONS = 32
) (
  input  logic        pclk,
  input  logic        prst_n,

  // APB3 slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Handshake to the main domain
  output logic        bridge_req,
  output logic        bridge_write,
  output logic [11:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_err,

  // Main-domain status, not yet synchronized
  input  logic        main_busy,
  input  logic        all_idle,
  input  logic        past_commit
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = 32'h524D_0001;

  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_STATUS        = 10'h001;
  localparam logic [9:0] WORD_STATUS_CLEAR  = 10'h002;
  localparam logic [9:0] WORD_CONFIG        = 10'h003;
  localparam logic [9:0] WORD_POOL_BASE_LO  = 10'h004;
  localparam logic [9:0] WORD_POOL_BASE_HI  = 10'h005;
  localparam logic [9:0] WORD_COMMAND       = 10'h008;
  localparam logic [9:0] WORD_ECC_INJECT    = 10'h009;
  localparam logic [9:0] WORD_DISCARD_COUNT = 10'h00C;
  localparam logic [9:0] WORD_STRAY_COUNT   = 10'h010;

  // Word 0x40 onwards: REGION_STATUS of regions 0 to 63
  localparam logic [3:0] REGION_PAGE = 4'h1;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic ack_sync;
  logic busy_sync;
  logic idle_sync;
  logic commit_sync;

  remapper_bit_sync u_sync_ack (
    .clk (pclk),
    .d   (bridge_ack),
    .q   (ack_sync)
  );

  remapper_bit_sync u_sync_busy (
    .clk (pclk),
    .d   (main_busy),
    .q   (busy_sync)
  );

  remapper_bit_sync u_sync_idle (
    .clk (pclk),
    .d   (all_idle),
    .q   (idle_sync)
  );

  remapper_bit_sync u_sync_commit (
    .clk (pclk),
    .d   (past_commit),
    .q   (commit_sync)
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic [9:0] word;
  logic       local_hit;
  logic       main_hit;
  logic       unmapped;

  assign word = apb_paddr[11:2];

  assign local_hit = (word == WORD_ID)
                   | (word == WORD_STATUS)
                   | (word == WORD_STATUS_CLEAR)
                   | (word == WORD_CONFIG);

  assign main_hit = (word == WORD_POOL_BASE_LO)
                  | (word == WORD_POOL_BASE_HI)
                  | (word == WORD_COMMAND)
                  | (word == WORD_ECC_INJECT)
                  | ((word >= WORD_DISCARD_COUNT) && (word <= WORD_STRAY_COUNT))
                  | (word[9:6] == REGION_PAGE);

  assign unmapped = ~local_hit & ~main_hit;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    REQUEST = 2'd1,
    ANSWER  = 2'd2
  } state_t;

  state_t      state;
  logic        access;
  logic        main_start;
  logic        main_reject;
  logic        main_abort;
  logic [31:0] answer_data;
  logic        answer_err;

  assign access = prst_n & apb_psel & apb_penable;

  // A new handshake starts only once the previous acknowledge has fallen
  assign main_start  = access & main_hit & (state == IDLE) & ~busy_sync & ~ack_sync;
  assign main_reject = (state == IDLE) & busy_sync;
  assign main_abort  = (state == REQUEST) & busy_sync;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      state      <= IDLE;
      bridge_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (main_start) begin
            state      <= REQUEST;
            bridge_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (busy_sync) begin
            state      <= IDLE;
            bridge_req <= 1'b0;
          end else if (ack_sync) begin
            state      <= ANSWER;
            bridge_req <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request fields, held while the request is high
  always_ff @(posedge pclk) begin
    if (main_start) begin
      bridge_write <= apb_pwrite;
      bridge_addr  <= apb_paddr;
      bridge_wdata <= apb_pwdata;
    end
  end

  // Answer fields, held in the main domain until it sees the request fall
  always_ff @(posedge pclk) begin
    if (state == REQUEST && ack_sync) begin
      answer_data <= bridge_rdata;
      answer_err  <= bridge_err;
    end
  end

  // ---------------------------------------------------------------------------
  // Local registers
  // ---------------------------------------------------------------------------

  logic reset_lost;
  logic status_clear;

  assign status_clear = access & apb_pwrite & (word == WORD_STATUS_CLEAR) & apb_pwdata[2];

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      reset_lost <= 1'b0;
    end else if (busy_sync && commit_sync) begin
      reset_lost <= 1'b1;
    end else if (status_clear) begin
      reset_lost <= 1'b0;
    end
  end

  logic [31:0] local_data;

  always_comb begin
    case (word)
      WORD_ID:     local_data = ID_VALUE;
      WORD_STATUS: local_data = {29'd0, reset_lost, idle_sync, busy_sync};
      WORD_CONFIG: local_data = 32'(NUM_REGIONS);
      default:     local_data = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  logic main_answer;

  assign main_answer = main_hit & (main_reject | main_abort | (state == ANSWER));

  assign apb_pready  = access & (local_hit | unmapped | main_answer);
  assign apb_pslverr = access & (unmapped | (main_hit & (main_reject | main_abort | ((state == ANSWER) & answer_err))));
  assign apb_prdata  = local_hit ? local_data : answer_data;

endmodule
