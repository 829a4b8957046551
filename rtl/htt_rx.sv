// ===========================================================================
// htt_rx.sv
// Link receive: decode, route, allocate, buffer write
// ===========================================================================

module htt_rx #(
  parameter int D    = 20,
  parameter int SIDE = 0
) (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           rx_valid,
  input  logic           rx_ctl,
  input  logic [127:0]   rx_data,

  input  logic           host_side,
  input  logic [4:0]     unit_id0,
  input  logic [4:0]     unit_id1,

  input  logic           window_write,
  input  logic [3:0]     window_index,
  input  logic [1:0]     window_field,
  input  logic [27:0]    window_data,
  input  logic [3:0]     window_read_index,
  input  logic [1:0]     window_read_field,
  output logic [27:0]    window_read_data,

  input  logic [3*D-1:0] entry_valid,
  output logic           entry_write,
  output logic           entry_load,
  output logic [2:0]     entry_channel,
  output logic [D-1:0]   entry_select,
  output logic [63:0]    entry_header,
  output logic           entry_dest,
  output logic [2:0]     entry_beats,
  output logic           entry_pass_pw,

  output logic           buffer_write,
  output logic [8:0]     buffer_address,
  output logic [127:0]   buffer_data,

  output logic           tag_lookup_unit,
  output logic [4:0]     tag_lookup_tag,
  input  logic           tag_hit,
  input  logic [4:0]     tag_bridge_tag,
  output logic           tag_free,
  output logic           tag_free_unit,
  output logic [4:0]     tag_free_tag,

  output logic [2:0]     drop_credit,
  output logic           drop_command,
  output logic           drop_response,
  output logic           busy
);

  localparam int SLOT_W = $clog2(3 * D);

  // Input register
  logic           in_valid;
  logic           in_ctl;
  logic [127:0]   in_data;

  // Decode
  logic           header;
  logic [5:0]     command;
  logic [4:0]     unit_id;
  logic           is_host;
  logic           match0;
  logic           match1;
  logic           posted_write;
  logic           nonposted_write;
  logic           read;
  logic           flush;
  logic           read_response;
  logic           target_done;
  logic           request;
  logic           known;
  logic           has_data;
  logic [2:0]     channel;
  logic [2:0]     beats;
  logic           bridge_response;

  // Allocation
  logic [D-1:0]   channel_valid;
  logic [D-1:0]   in_flight;
  logic [D-1:0]   free;
  logic [D-1:0]   select;
  logic [SLOT_W-1:0] slot_posted;
  logic [SLOT_W-1:0] slot_nonposted;
  logic [SLOT_W-1:0] slot_response;
  logic [SLOT_W-1:0] slot;

  // Second stage
  logic           s2_valid;
  logic [63:0]    s2_header;
  logic [2:0]     s2_channel;
  logic [D-1:0]   s2_select;
  logic [2:0]     s2_beats;
  logic           s2_keep;
  logic           s2_bridge_response;
  logic           s2_unit;
  logic           claim;
  logic           miss;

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
  // Decode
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

  assign request  = posted_write || nonposted_write || read || flush;
  assign known    = request || read_response || target_done;
  assign has_data = posted_write || nonposted_write || read_response;

  // Unknown commands take the channel of their top bits, but for Atomic
  // Read-Modify-Write (111101), a non-posted request
  assign channel[0] = (command[5:3] == 3'b101) || ((command[5:3] == 3'b111) && (command != 6'b111101));
  assign channel[2] = (command[5:3] == 3'b110);
  assign channel[1] = !channel[0] && !channel[2];

  assign beats = has_data ? {1'b0, in_data[25:24]} + 3'd1 : 3'd0;

  // ---------------------------------------------------------------------------
  // Route
  // ---------------------------------------------------------------------------

  assign is_host = (host_side == SIDE[0]);
  assign match0  = (unit_id == unit_id0);
  assign match1  = (unit_id == unit_id1);

  assign bridge_response = is_host && (read_response || target_done) && in_data[14] && (match0 || match1);

  htt_window_match u_window (
    .clk               (clk),
    .rst_n             (rst_n),
    .window_write      (window_write),
    .window_index      (window_index),
    .window_field      (window_field),
    .window_data       (window_data),
    .window_read_index (window_read_index),
    .window_read_field (window_read_field),
    .window_read_data  (window_read_data),
    .lookup            (is_host && request),
    .address           (in_data[63:36]),
    .claim             (claim)
  );

  // Looked up on every header, used only by a bridge response
  assign tag_lookup_unit = !match0;
  assign tag_lookup_tag  = in_data[20:16];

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

  // The entry chosen last cycle is not valid until its write
  assign in_flight = (s2_valid && s2_keep && (s2_channel == channel)) ? s2_select : '0;
  assign free      = ~channel_valid & ~in_flight;

  always_comb begin
    for (int k = 0; k < D; k++) begin
      select[k] = free[k] && ((free & ((D'(1) << k) - D'(1))) == '0);
    end
  end

  always_comb begin
    slot_posted    = '0;
    slot_nonposted = '0;
    slot_response  = '0;
    for (int k = 0; k < D; k++) begin
      if (select[k]) begin
        slot_posted    = slot_posted    | SLOT_W'(k);
        slot_nonposted = slot_nonposted | SLOT_W'(D + k);
        slot_response  = slot_response  | SLOT_W'(2 * D + k);
      end
    end
  end

  always_comb begin
    case (1'b1)
      channel[0]: slot = slot_posted;
      channel[1]: slot = slot_nonposted;
      default:    slot = slot_response;
    endcase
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
      s2_header          <= in_data[63:0];
      s2_channel         <= channel;
      s2_select          <= select;
      s2_beats           <= beats;
      s2_keep            <= known;
      s2_bridge_response <= bridge_response;
      s2_unit            <= !match0;
    end
  end

  assign miss = s2_bridge_response && !tag_hit;

  assign entry_load    = s2_valid && s2_keep;
  assign entry_write   = entry_load && !miss;
  assign entry_channel = s2_channel;
  assign entry_select  = s2_select;
  assign entry_dest    = claim || s2_bridge_response;
  assign entry_beats   = s2_beats;
  assign entry_pass_pw = s2_header[15];

  // Responses to the bridge carry the bridge's own tag
  assign entry_header = s2_bridge_response ? {s2_header[63:21], tag_bridge_tag, s2_header[15:0]} : s2_header;

  assign tag_free      = entry_load && s2_bridge_response && tag_hit;
  assign tag_free_unit = s2_unit;
  assign tag_free_tag  = s2_header[20:16];

  // ---------------------------------------------------------------------------
  // Drops
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_credit   <= '0;
      drop_command  <= 1'b0;
      drop_response <= 1'b0;
    end else begin
      drop_credit   <= (s2_valid && (!s2_keep || miss)) ? s2_channel : 3'b000;
      drop_command  <= s2_valid && !s2_keep;
      drop_response <= entry_load && miss;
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
      write_slot <= slot;
      write_keep <= known;
      write_line <= '0;
    end else if (data_beat) begin
      write_line <= write_line + 2'd1;
    end
  end

  assign buffer_write   = data_beat && write_keep;
  assign buffer_address = 9'({write_slot, write_line});
  assign buffer_data    = in_data;

  // A control beat on the pins is decoded in the next cycle, so it counts
  // as busy from the cycle it arrives in
  assign busy = rx_valid || in_valid || s2_valid || (data_left != '0);

endmodule
