// ===========================================================================
// htt_tx.sv
// Transmit credits, two-source grant and output register
// ===========================================================================

module htt_tx (
  input  logic                 clk,
  input  logic                 rst_n,

  output logic                 tx_valid,
  output logic                 tx_ctl,
  output logic [127:0]         tx_data,
  input  logic [2:0]           tx_credit,

  input  logic [1:0]           request,
  input  logic [1:0][2:0]      request_channel,
  input  logic [1:0]           consume,
  input  logic [1:0][2:0]      consume_channel,
  input  logic [1:0][2:0]      consume_beats,
  input  logic [1:0][63:0]     header,
  input  logic [1:0][127:0]    read_data,

  output logic [1:0]           grant,
  output logic [2:0]           mask
);

  localparam int STALL_LIMIT = 4;

  // Credits
  logic [2:0]       credit_in;
  logic [2:0][5:0]  credit_count;
  logic [2:0][5:0]  credit_next;

  // Consume
  logic             consumed;
  logic             consume_source;
  logic [2:0]       channel;
  logic [2:0]       beats;

  // Grant
  logic             grant_source;
  logic             grant_valid;
  logic             holder_request;
  logic             other_request;
  logic             other_credit;
  logic             blocked;
  logic [1:0]       hold_count;
  logic             switch_source;
  logic             stalled;
  logic [1:0]       stall_count;
  logic             revoke;
  logic             revoked;

  // Output sequence
  logic             header_due;
  logic             header_source;
  logic [2:0]       header_beats;
  logic             data_source;
  logic [2:0]       data_left;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= tx_credit;
    end
  end

  assign consumed       = consume[0] || consume[1];
  assign consume_source = consume[1];
  assign channel        = consume_channel[consume_source];
  assign beats          = consume_beats[consume_source];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      credit_next[c] = credit_count[c] + 6'(credit_in[c]) - 6'(consumed && channel[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count <= '0;
      mask         <= '0;
    end else begin
      credit_count <= credit_next;
      for (int c = 0; c < 3; c++) begin
        mask[c] <= (credit_next[c] != '0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------

  assign holder_request = request[grant_source];
  assign other_request  = request[!grant_source];

  // A packet of b beats picked in cycle t is seen here in t+1, and the next
  // grant may be registered at the end of t+b at the earliest.
  assign blocked = consumed ? (beats > 3'd1) : (hold_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (consumed) begin
      hold_count <= (beats > 3'd1) ? 2'(beats - 3'd2) : 2'd0;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  // The holder cannot pick in a cycle in which it has just consumed or its
  // request is clear, so the grant may move at once.
  assign switch_source = revoked || (other_request && (!holder_request || consumed));

  // A holder that does not pick is stalled only while the other source has a
  // credit for a channel its heads wait for. While neither can send, the
  // grant stays, so the source that takes the next credit is the holder and
  // the grant moves on at its consume.
  assign other_credit = (request_channel[!grant_source] & mask) != '0;
  assign stalled      = grant_valid && holder_request && other_request && !consumed && other_credit;
  assign revoke  = stalled && (stall_count == 2'(STALL_LIMIT - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_count <= '0;
    end else if (stalled && !revoke) begin
      stall_count <= stall_count + 2'd1;
    end else begin
      stall_count <= '0;
    end
  end

  // A revoked grant stays invalid for one cycle, so that a pick made under it
  // is seen before the other source is granted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_source <= 1'b0;
      grant_valid  <= 1'b1;
      revoked      <= 1'b0;
    end else begin
      revoked     <= revoke;
      grant_valid <= !blocked && !revoke;
      if (switch_source && !revoke) begin
        grant_source <= !grant_source;
      end
    end
  end

  assign grant = grant_valid ? {grant_source, !grant_source} : 2'b00;

  // ---------------------------------------------------------------------------
  // Output sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_due <= 1'b0;
      data_left  <= '0;
    end else begin
      header_due <= consumed;
      if (header_due) begin
        data_left <= header_beats;
      end else if (data_left != '0) begin
        data_left <= data_left - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consumed) begin
      header_source <= consume_source;
      header_beats  <= beats;
    end
    if (header_due) begin
      data_source <= header_source;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_ctl   <= 1'b0;
    end else begin
      tx_valid <= header_due || (data_left != '0);
      tx_ctl   <= header_due;
    end
  end

  always_ff @(posedge clk) begin
    if (header_due) begin
      tx_data <= {64'd0, header[header_source]};
    end else begin
      tx_data <= read_data[data_source];
    end
  end

endmodule
