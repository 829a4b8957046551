// ===========================================================================
// htt_brx.sv
// Bridge receive: decode, check, allocate, buffer write
// ===========================================================================

module htt_brx #(
  parameter int D = 20
) (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           rx_valid,
  input  logic           rx_ctl,
  input  logic [127:0]   rx_data,

  input  logic           host_side,
  input  logic [4:0]     unit_id0,
  input  logic [4:0]     unit_id1,

  input  logic [3*D-1:0] entry_valid,
  output logic           entry_write,
  output logic           entry_load,
  output logic [2:0]     entry_channel,
  output logic [D-1:0]   entry_select,
  output logic [63:0]    entry_header,
  output logic           entry_dest,
  output logic [2:0]     entry_beats,
  output logic           entry_pass_pw,
  output logic           entry_unit,

  output logic           buffer_write,
  output logic [7:0]     buffer_address,
  output logic [127:0]   buffer_data,

  output logic [2:0]     drop_credit,
  output logic           drop_command,
  output logic           drop_bridge,
  output logic           busy
);

  localparam int SLOT_W = $clog2(2 * D);

  // Input register
  logic           in_valid;
  logic           in_ctl;
  logic [127:0]   in_data;

  // Decode
  logic           header;
  logic [5:0]     command;
  logic [4:0]     unit_id;
  logic           match0;
  logic           match1;
  logic           posted_write;
  logic           nonposted_write;
  logic           read;
  logic           flush;
  logic           read_response;
  logic           target_done;
  logic           known;
  logic           keep;
  logic           has_data;
  logic [2:0]     channel;
  logic [2:0]     beats;

  // Allocation
  logic [D-1:0]   channel_valid;
  logic [D-1:0]   in_flight;
  logic [D-1:0]   free;
  logic [D-1:0]   select;
  logic [SLOT_W-1:0] slot_posted;
  logic [SLOT_W-1:0] slot_response;

  // Second stage
  logic           s2_valid;
  logic [63:0]    s2_header;
  logic [2:0]     s2_channel;
  logic [D-1:0]   s2_select;
  logic [2:0]     s2_beats;
  logic           s2_known;
  logic           s2_keep;
  logic           s2_unit;

  // Data beats
  logic           data_beat;
  logic [2:0]     data_left;
  logic [1:0]     write_line;
  logic [SLOT_W-1:0] write_slot;
  logic           write_keep;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ctl   <= 1'b0;
    end else begin
      in_valid <= rx_valid;
      in_ctl   <= rx_ctl;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= rx_data;
  end

  // ---------------------------------------------------------------------------
  // Decode and checks
  // ---------------------------------------------------------------------------

  assign header  = in_valid && in_ctl;
  assign command = in_data[5:0];
  assign unit_id = in_data[12:8];

  assign posted_write    = (command[5:3] == 3'b101);
  assign nonposted_write = (command[5:3] == 3'b001);
  assign read            = (command[5:4] == 2'b01);
  assign flush           = (command == 6'b000010);
  assign read_response   = (command == 6'b110000);
  assign target_done     = (command == 6'b110011);

  assign known    = posted_write || nonposted_write || read || flush || read_response || target_done;
  assign has_data = posted_write || nonposted_write || read_response;

  assign match0 = (unit_id == unit_id0);
  assign match1 = (unit_id == unit_id1);

  // An unknown command is counted as such whatever its UnitID
  assign keep = known && (match0 || match1) && !nonposted_write;

  // Unknown commands take the channel of their top bits, but for Atomic
  // Read-Modify-Write (111101), a non-posted request
  assign channel[0] = (command[5:3] == 3'b101) || ((command[5:3] == 3'b111) && (command != 6'b111101));
  assign channel[2] = (command[5:3] == 3'b110);
  assign channel[1] = !channel[0] && !channel[2];

  assign beats = has_data ? {1'b0, in_data[25:24]} + 3'd1 : 3'd0;

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------

  always_comb begin
    case (1'b1)
      channel[0]: channel_valid = entry_valid[0 +: D];
      channel[1]: channel_valid = entry_valid[D +: D];
      default:    channel_valid = entry_valid[2*D +: D];
    endcase
  end

  assign in_flight = (s2_valid && s2_keep && (s2_channel == channel)) ? s2_select : '0;
  assign free      = ~channel_valid & ~in_flight;

  always_comb begin
    for (int k = 0; k < D; k++) begin
      select[k] = free[k] && ((free & ((D'(1) << k) - D'(1))) == '0);
    end
  end

  // Posted lines first, then responses, as non-posted entries hold no data
  always_comb begin
    slot_posted   = '0;
    slot_response = '0;
    for (int k = 0; k < D; k++) begin
      if (select[k]) begin
        slot_posted   = slot_posted   | SLOT_W'(k);
        slot_response = slot_response | SLOT_W'(D + k);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Second stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= header;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      s2_header  <= in_data[63:0];
      s2_channel <= channel;
      s2_select  <= select;
      s2_beats   <= beats;
      s2_known   <= known;
      s2_keep    <= keep;
      s2_unit    <= !match0;
    end
  end

  assign entry_load    = s2_valid && s2_keep;
  assign entry_write   = entry_load;
  assign entry_channel = s2_channel;
  assign entry_select  = s2_select;
  assign entry_header  = s2_header;
  assign entry_dest    = host_side;
  assign entry_beats   = s2_beats;
  assign entry_pass_pw = s2_header[15];
  assign entry_unit    = s2_unit;

  // ---------------------------------------------------------------------------
  // Drops
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_credit  <= '0;
      drop_command <= 1'b0;
      drop_bridge  <= 1'b0;
    end else begin
      drop_credit  <= (s2_valid && !s2_keep) ? s2_channel : 3'b000;
      drop_command <= s2_valid && !s2_known;
      drop_bridge  <= s2_valid && s2_known && !s2_keep;
    end
  end

  // ---------------------------------------------------------------------------
  // Data beats
  // ---------------------------------------------------------------------------

  assign data_beat = in_valid && !in_ctl && (data_left != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_left <= '0;
    end else if (header) begin
      data_left <= beats;
    end else if (data_beat) begin
      data_left <= data_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      write_slot <= channel[0] ? slot_posted : slot_response;
      write_keep <= keep;
      write_line <= '0;
    end else if (data_beat) begin
      write_line <= write_line + 2'd1;
    end
  end

  assign buffer_write   = data_beat && write_keep;
  assign buffer_address = 8'({write_slot, write_line});
  assign buffer_data    = in_data;

  // A control beat on the pins is decoded in the next cycle, so it counts
  // as busy from the cycle it arrives in
  assign busy = rx_valid || in_valid || s2_valid || (data_left != '0);

endmodule
