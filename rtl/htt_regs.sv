// ===========================================================================
// htt_regs.sv
// Configuration registers, clk half of the handshake
// ===========================================================================

module htt_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [11:0] request_address,
  input  logic [31:0] request_data,
  input  logic        request_write,
  output logic        acknowledge,
  output logic [31:0] acknowledge_data,
  output logic        acknowledge_error,
  output logic        host_side,
  output logic [4:0]  unit_id0,
  output logic [4:0]  unit_id1,
  output logic        window_write,
  output logic [3:0]  window_index,
  output logic [1:0]  window_field,
  output logic [27:0] window_data,
  output logic [3:0]  window_read_index,
  output logic [1:0]  window_read_field,
  input  logic [27:0] window_read_data,
  input  logic [6:0]  tags_outstanding,
  input  logic        queues_busy,
  input  logic        receive_busy,
  input  logic        bridge_reads_pending,
  input  logic [2:0]  drop_command,
  input  logic        drop_response,
  input  logic        drop_bridge
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE          = 32'h4854_0001;

  localparam logic [11:0] ID_OFFSET         = 12'h000;
  localparam logic [11:0] CTRL_OFFSET       = 12'h004;
  localparam logic [11:0] UNITID_OFFSET     = 12'h008;
  localparam logic [11:0] STATUS_OFFSET     = 12'h00c;
  localparam logic [11:0] ERR_CMD_OFFSET    = 12'h010;
  localparam logic [11:0] ERR_RESP_OFFSET   = 12'h014;
  localparam logic [11:0] ERR_BRIDGE_OFFSET = 12'h018;
  localparam logic [11:0] WINDOW_OFFSET     = 12'h100;

  localparam logic [1:0]  FIELD_ENABLE      = 2'd2;
  localparam logic [1:0]  FIELD_NONE        = 2'd3;

  localparam logic [4:0]  UNIT_ID0_RESET    = 5'd1;
  localparam logic [4:0]  UNIT_ID1_RESET    = 5'd2;

  typedef enum logic [2:0] {
    RECOVER,
    IDLE,
    ACCESS,
    FINISH,
    RESPOND
  } state_t;

  state_t      state;
  logic        request_sync;
  logic [1:0]  settle;
  logic        latch;

  logic [11:2] address;
  logic [27:0] data;
  logic        write;

  logic        select_ctrl;
  logic        select_unitid;
  logic        select_err_cmd;
  logic        select_err_resp;
  logic        select_err_bridge;
  logic        select_window;
  logic        write_access;
  logic        busy;
  logic        refused;

  logic [6:0]  status_tags;
  logic        status_queues;
  logic        status_receive;
  logic        status_reads;

  logic [2:0]  command_drops;
  logic        response_drop;
  logic        bridge_drop;
  logic [1:0]  command_count;
  logic        clear_cmd;
  logic        clear_resp;
  logic        clear_bridge;
  logic [15:0] err_cmd;
  logic [15:0] err_resp;
  logic [15:0] err_bridge;

  logic [27:0] window_value;
  logic [31:0] read_value;
  logic        unused_bits;

  // Address bits 1:0 and data bits 31:28 hold nothing
  assign unused_bits = ^{request_address[1:0], request_data[31:28]};

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  htt_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The synchronizer reads low for two cycles after reset, so the request is
  // judged idle only once it has passed through
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign latch = (state == IDLE) && request_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RECOVER;
    end else begin
      case (state)
        RECOVER: begin
          if (settle[1] && !request_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_sync) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state <= FINISH;
        end
        FINISH: begin
          state <= RESPOND;
        end
        // RESPOND
        default: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Request fields, qualified by the synchronized request
  always_ff @(posedge clk) begin
    if (latch) begin
      address <= request_address[11:2];
      data    <= request_data[27:0];
      write   <= request_write;
    end
  end

  // Raised the cycle after the window write is on the bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= (state == FINISH) || ((state == RESPOND) && request_sync);
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      acknowledge_error <= refused;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      acknowledge_data <= read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode and guard
  // ---------------------------------------------------------------------------

  assign select_ctrl       = (address == CTRL_OFFSET[11:2]);
  assign select_unitid     = (address == UNITID_OFFSET[11:2]);
  assign select_err_cmd    = (address == ERR_CMD_OFFSET[11:2]);
  assign select_err_resp   = (address == ERR_RESP_OFFSET[11:2]);
  assign select_err_bridge = (address == ERR_BRIDGE_OFFSET[11:2]);
  assign select_window     = (address[11:8] == WINDOW_OFFSET[11:8]) && (address[3:2] != FIELD_NONE);

  assign write_access = (state == ACCESS) && write;

  assign busy    = (status_tags != '0) || status_queues || status_receive || status_reads;
  assign refused = write_access && (select_ctrl || select_unitid) && busy;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_side <= 1'b0;
    end else if (write_access && select_ctrl && !busy) begin
      host_side <= data[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_id0 <= UNIT_ID0_RESET;
      unit_id1 <= UNIT_ID1_RESET;
    end else if (write_access && select_unitid && !busy) begin
      unit_id0 <= data[4:0];
      unit_id1 <= data[12:8];
    end
  end

  // ---------------------------------------------------------------------------
  // Window write bus
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_write <= 1'b0;
    end else begin
      window_write <= write_access && select_window;
    end
  end

  always_ff @(posedge clk) begin
    if (write_access && select_window) begin
      window_index <= address[7:4];
      window_field <= address[3:2];
      window_data  <= (address[3:2] == FIELD_ENABLE) ? {27'd0, data[0]} : data;
    end
  end

  // ---------------------------------------------------------------------------
  // Window read-back
  // ---------------------------------------------------------------------------

  // The matcher's read mux sits in the receive unit, so its result is
  // registered before it joins the read mux here
  assign window_read_index = address[7:4];
  assign window_read_field = address[3:2];

  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      window_value <= window_read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Status and error counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_tags    <= '0;
      status_queues  <= 1'b0;
      status_receive <= 1'b0;
      status_reads   <= 1'b0;
      command_drops  <= '0;
      response_drop  <= 1'b0;
      bridge_drop    <= 1'b0;
    end else begin
      status_tags    <= tags_outstanding;
      status_queues  <= queues_busy;
      status_receive <= receive_busy;
      status_reads   <= bridge_reads_pending;
      command_drops  <= drop_command;
      response_drop  <= drop_response;
      bridge_drop    <= drop_bridge;
    end
  end

  assign command_count = {1'b0, command_drops[0]} + {1'b0, command_drops[1]} + {1'b0, command_drops[2]};

  // Clears are registered to keep the decode out of the counter path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_cmd    <= 1'b0;
      clear_resp   <= 1'b0;
      clear_bridge <= 1'b0;
    end else begin
      clear_cmd    <= write_access && select_err_cmd;
      clear_resp   <= write_access && select_err_resp;
      clear_bridge <= write_access && select_err_bridge;
    end
  end

  // A drop in the cycle of a clear is counted after the clear
  function automatic logic [15:0] count_up(input logic [15:0] count, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, increment};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_cmd    <= '0;
      err_resp   <= '0;
      err_bridge <= '0;
    end else begin
      err_cmd    <= count_up(clear_cmd ? '0 : err_cmd, command_count);
      err_resp   <= count_up(clear_resp ? '0 : err_resp, {1'b0, response_drop});
      err_bridge <= count_up(clear_bridge ? '0 : err_bridge, {1'b0, bridge_drop});
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    case ({address, 2'b00})
      ID_OFFSET: begin
        read_value = ID_VALUE;
      end
      CTRL_OFFSET: begin
        read_value[0] = host_side;
      end
      UNITID_OFFSET: begin
        read_value[4:0]  = unit_id0;
        read_value[12:8] = unit_id1;
      end
      STATUS_OFFSET: begin
        read_value[6:0] = status_tags;
        read_value[8]   = status_queues;
        read_value[9]   = status_receive;
        read_value[10]  = status_reads;
      end
      ERR_CMD_OFFSET: begin
        read_value[15:0] = err_cmd;
      end
      ERR_RESP_OFFSET: begin
        read_value[15:0] = err_resp;
      end
      ERR_BRIDGE_OFFSET: begin
        read_value[15:0] = err_bridge;
      end
      default: begin
        if (select_window && (address[3:2] == FIELD_ENABLE)) begin
          read_value[0] = window_value[0];
        end else if (select_window) begin
          read_value[27:0] = window_value;
        end
      end
    endcase
  end

endmodule
