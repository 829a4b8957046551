// ===========================================================================
// htt_apb.sv
// APB slave, pclk half of the register handshake
// ===========================================================================

module htt_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data,
  input  logic        acknowledge_error
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    DONE
  } state_t;

  state_t      state;
  logic        pclk_rst_n;
  logic        core_ready;
  logic        core_alive;
  logic        acknowledge_sync;
  logic [3:0]  quiet;
  logic        quiet_done;
  logic        start;
  logic        refuse;
  logic        answered;
  logic        lost;
  logic        finish;
  logic        ready;
  logic        failed;
  logic [31:0] read_data;
  logic        access;

  // ---------------------------------------------------------------------------
  // Resets and synchronizers
  // ---------------------------------------------------------------------------

  htt_reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (pclk_rst_n)
  );

  // Core reset seen in pclk. Asserts at once, so a short pulse is never lost.
  htt_reset_sync u_core_reset (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_ready)
  );

  htt_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // core_ready falls between edges, so the state machine takes a retimed copy
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= core_ready;
    end
  end

  // Quiet time after presetn. A request cut off by presetn can still be
  // latched by the clk half, whose acknowledge then falls up to 50 ns after
  // presetn plus the crossing delay. No request is raised until four cycles
  // after release, so that such an acknowledge is never taken for the next.
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      quiet <= '0;
    end else begin
      quiet <= {quiet[2:0], 1'b1};
    end
  end

  assign quiet_done = quiet[3];

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------

  assign access   = apb_psel && apb_penable;
  assign start    = (state == IDLE) && access && quiet_done && core_alive && !acknowledge_sync;
  assign refuse   = (state == IDLE) && access && quiet_done && !core_alive;
  assign answered = (state == BUSY) && core_alive && acknowledge_sync;
  assign lost     = (state == BUSY) && !core_alive;
  assign finish   = answered || lost;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= BUSY;
          end else if (refuse) begin
            state <= DONE;
          end
        end
        BUSY: begin
          if (finish) begin
            state <= DONE;
          end
        end
        // DONE
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The request takes core_ready itself rather than the retimed copy. A core
  // reset just before the start reaches the state machine a cycle late, and
  // by then the clk half may be out of reset and would run the request of a
  // transfer that is about to fail.
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= core_ready;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // No reset, so presetn leaves them steady for the clk half
  always_ff @(posedge pclk) begin
    if (start) begin
      request_address <= apb_paddr;
      request_data    <= apb_pwdata;
      request_write   <= apb_pwrite;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  // The three outputs are pclk registers alone, so they change only on a
  // rising pclk edge. The answer takes core_ready itself, since the retimed
  // copy misses a core reset in the last cycle before the ready cycle, whose
  // write that reset erases. An assertion of rst_n once the ready cycle has
  // begun comes after the transfer.
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      ready     <= 1'b0;
      failed    <= 1'b0;
      read_data <= '0;
    end else begin
      ready     <= finish || refuse;
      failed    <= refuse || lost || (answered && (acknowledge_error || !core_ready));
      read_data <= (answered && core_ready && !request_write && !acknowledge_error) ? acknowledge_data : '0;
    end
  end

  assign apb_pready  = ready;
  assign apb_pslverr = failed;
  assign apb_prdata  = read_data;

endmodule
