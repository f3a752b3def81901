// =============================================================================
// remapper_apb_bridge.sv: main-domain end of the APB register handshake
// =============================================================================

module remapper_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,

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

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAIT = 2'd1,
    ACK  = 2'd2
  } state_t;

  state_t state;
  logic   start;
  logic   withdrawn;

  // Request fields have been stable for two cycles when req_sync rises.
  // A request withdrawn by an APB-domain reset while the register access is
  // open gets no acknowledge, so that a later request is never answered with
  // its result.
  assign start = (state == IDLE) & req_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      creg_valid <= 1'b0;
      bridge_ack <= 1'b0;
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
          if (creg_done && (withdrawn || !req_sync)) begin
            state <= IDLE;
          end else if (creg_done) begin
            state      <= ACK;
            bridge_ack <= 1'b1;
          end
        end
        ACK: begin
          if (!req_sync) begin
            state      <= IDLE;
            bridge_ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The command fields are reset, so that no unknown value reaches the
  // register decoders after a reset, where gates that the command's valid
  // does not mask would carry it into the region table (four-state
  // simulation of run R10).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      creg_write <= 1'b0;
      creg_addr  <= '0;
      creg_wdata <= '0;
    end else if (start) begin
      creg_write <= bridge_write;
      creg_addr  <= bridge_addr;
      creg_wdata <= bridge_wdata;
    end
  end

  // Answer held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (state == WAIT && creg_done) begin
      bridge_rdata <= creg_rdata;
      bridge_err   <= creg_err;
    end
  end

endmodule
