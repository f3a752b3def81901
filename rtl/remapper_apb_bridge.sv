// =============================================================================
// remapper_apb_bridge.sv: main-domain end of the APB register handshake
// =============================================================================

module remapper_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_rst_n,

  // Handshake from the APB domain
  input  logic        bridge_req,
  input  logic        bridge_write,
  input  logic [11:0] bridge_addr,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,
  output logic [31:0] bridge_rdata,
  output logic        bridge_err,

  // Register access in the main domain
  output logic        creg_valid,
  output logic        creg_write,
  output logic [11:0] creg_addr,
  output logic [31:0] creg_wdata,
  input  logic        creg_done,
  input  logic [31:0] creg_rdata,
  input  logic        creg_err
);

  logic req_sync;

  remapper_bit_sync u_sync_req (
    .clk (clk),
    .d   (bridge_req),
    .q   (req_sync)
  );

  // HOLD waits for the request to fall, with the acknowledge high if it
  // follows an answer
  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAIT = 2'd1,
    HOLD = 2'd2
  } state_t;

  state_t state;
  logic   running;
  logic   start;
  logic   finish;
  logic   answer;
  logic   withdrawn;

  // Request fields have been stable for two cycles when req_sync rises.
  // A request withdrawn while the register access is open gets no
  // acknowledge, so that a later request is never answered with its result.
  assign running = rst_n & apb_rst_n;
  assign start   = (state == IDLE) & req_sync;
  assign finish  = (state == WAIT) & creg_done;
  assign answer  = running & finish & req_sync & ~withdrawn;

  // Either reset leaves the bridge in HOLD, so that a request raised before
  // the reset is never started. The APB domain drops it once it has taken
  // the answer or seen the main domain busy.
  always_ff @(posedge clk) begin
    if (!running) begin
      state      <= HOLD;
      creg_valid <= 1'b0;
      withdrawn  <= 1'b0;
    end else begin
      creg_valid <= start;
      case (state)
        IDLE: begin
          withdrawn <= 1'b0;
          if (start) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!req_sync) begin
            withdrawn <= 1'b1;
          end
          if (answer) begin
            state <= HOLD;
          end else if (finish) begin
            state <= IDLE;
          end
        end
        HOLD: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= HOLD;
        end
      endcase
    end
  end

  // A reset of rst_n alone keeps a raised acknowledge until the request
  // falls, so that the APB domain never takes an answer on an acknowledge
  // cut short by the main domain.
  always_ff @(posedge clk) begin
    if (!apb_rst_n) begin
      bridge_ack <= 1'b0;
    end else if (answer) begin
      bridge_ack <= 1'b1;
    end else if (rst_n && state == HOLD && !req_sync) begin
      bridge_ack <= 1'b0;
    end
  end

  // The command fields are reset, so that no unknown value reaches the
  // register decoders after a reset, where gates that the command's valid
  // does not mask would carry it into the region table (four-state
  // simulation of run R10).
  always_ff @(posedge clk) begin
    if (!running) begin
      creg_write <= 1'b0;
      creg_addr  <= '0;
      creg_wdata <= '0;
    end else if (start) begin
      creg_write <= bridge_write;
      creg_addr  <= bridge_addr;
      creg_wdata <= bridge_wdata;
    end
  end

  // The answer has no reset and changes only as the acknowledge rises, which
  // is after the request has been seen low since the last answer.
  always_ff @(posedge clk) begin
    if (answer) begin
      bridge_rdata <= creg_rdata;
      bridge_err   <= creg_err;
    end
  end

endmodule
