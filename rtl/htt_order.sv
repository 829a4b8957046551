// ===========================================================================
// htt_order.sv
// Ordering matrices, heads and the pick
// ===========================================================================

module htt_order #(
  parameter int D      = 20,
  parameter int INFO_W = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       write,
  input  logic [3*D-1:0]             write_select,
  input  logic                       write_dest,
  input  logic                       write_pass_pw,
  input  logic                       write_ready,

  input  logic [3*D-1:0]             entry_dest,
  input  logic [3*D-1:0]             entry_ready,
  input  logic [3*D-1:0][INFO_W-1:0] entry_info,

  input  logic [1:0]                 grant,
  input  logic [1:0][2:0]            mask,
  input  logic                       read_free,
  output logic [1:0]                 request,
  output logic [1:0][2:0]            request_channel,

  output logic                       pick,
  output logic                       pick_dest,
  output logic [2:0]                 pick_channel,
  output logic [$clog2(3*D)-1:0]     pick_index,
  output logic [INFO_W-1:0]          pick_info
);

  localparam int ENTRIES = 3 * D;
  localparam int INDEX_W = $clog2(ENTRIES);

  logic [ENTRIES-1:0]              pending;
  logic [ENTRIES-1:0]              pick_select;
  logic [D-1:0]                    wait_row [2*D];
  logic [D-1:0]                    ahead [ENTRIES];

  logic [ENTRIES-1:0]              older;
  logic [ENTRIES-1:0]              head;
  logic [ENTRIES-1:0]              clear;
  logic [ENTRIES-1:0]              eligible;

  logic [2:0][1:0]                 ready_cd;
  logic [2:0][1:0]                 pending_cd;
  logic [2:0][1:0][INFO_W-1:0]     info_cd;
  logic [2:0][1:0][INDEX_W-1:0]    index_cd;

  logic [1:0]                      can;
  logic [1:0][2:0]                 go;
  logic [1:0][2:0]                 choice;
  logic [1:0]                      has;
  logic [2:0][1:0]                 take;

  logic [1:0]                      picked_last;
  logic                            last_dest;
  logic [1:0][2:0]                 last_channel;

  logic [2:0]                      write_channel;
  logic [D-1:0]                    write_same_dest [3];
  logic                            none_posted;
  logic                            many_posted;
  logic                            new_clear;
  logic                            new_behind;
  logic [1:0]                      request_next;
  logic [1:0][2:0]                 request_channel_next;

  // ---------------------------------------------------------------------------
  // Heads
  // ---------------------------------------------------------------------------

  // A row holds the older entries of the channel that go to the same
  // destination and are still pending, so an entry is the head of its
  // channel for its destination when its row is clear.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      older[i] = (ahead[i] != '0);
    end
  end

  assign head = pending & ~older;

  always_comb begin
    clear[D-1:0] = '1;
    for (int r = 0; r < 2 * D; r++) begin
      clear[D + r] = (wait_row[r] == '0);
    end
  end

  assign eligible = head & clear & entry_ready;

  // One eligible head at most in each channel and destination
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int d = 0; d < 2; d++) begin
        ready_cd[c][d]   = 1'b0;
        pending_cd[c][d] = 1'b0;
        info_cd[c][d]    = '0;
        index_cd[c][d]   = '0;
        for (int k = 0; k < D; k++) begin
          if (entry_dest[c*D + k] == d[0]) begin
            ready_cd[c][d]   = ready_cd[c][d]   | eligible[c*D + k];
            pending_cd[c][d] = pending_cd[c][d] | pending[c*D + k];
            info_cd[c][d]    = info_cd[c][d]    | (eligible[c*D + k] ? entry_info[c*D + k] : '0);
            index_cd[c][d]   = index_cd[c][d]   | (eligible[c*D + k] ? INDEX_W'(c*D + k) : '0);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pick
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      can[d] = grant[d] && request[d] && !picked_last[d] && read_free;
      for (int c = 0; c < 3; c++) begin
        go[d][c] = ready_cd[c][d] && mask[d][c] && can[d];
      end
      has[d] = (go[d] != '0);
    end
  end

  // Channels in turn, starting after the last one picked
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      if (last_channel[d][0]) begin
        choice[d] = go[d][1] ? 3'b010 : (go[d][2] ? 3'b100 : {2'b00, go[d][0]});
      end else if (last_channel[d][1]) begin
        choice[d] = go[d][2] ? 3'b100 : (go[d][0] ? 3'b001 : {1'b0, go[d][1], 1'b0});
      end else begin
        choice[d] = go[d][0] ? 3'b001 : (go[d][1] ? 3'b010 : {go[d][2], 2'b00});
      end
    end
  end

  // Both destinations ready: take the one not picked last
  assign pick_dest = (has[0] && has[1]) ? !last_dest : has[1];
  assign pick      = has[0] || has[1];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      take[c][0] = choice[0][c] && !pick_dest;
      take[c][1] = choice[1][c] && pick_dest;
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < D; k++) begin
        pick_select[c*D + k] = eligible[c*D + k] && take[c][entry_dest[c*D + k]];
      end
    end
  end

  assign pick_channel = pick_dest ? choice[1] : choice[0];

  always_comb begin
    pick_info  = '0;
    pick_index = '0;
    for (int c = 0; c < 3; c++) begin
      for (int d = 0; d < 2; d++) begin
        pick_info  = pick_info  | (take[c][d] ? info_cd[c][d]  : '0);
        pick_index = pick_index | (take[c][d] ? index_cd[c][d] : '0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picked_last  <= '0;
      last_dest    <= 1'b0;
      last_channel <= {2{3'b100}};
    end else begin
      picked_last <= {pick && pick_dest, pick && !pick_dest};
      if (pick) begin
        last_dest               <= pick_dest;
        last_channel[pick_dest] <= pick_channel;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pending, wait and ahead rows
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~pick_select) | (write ? write_select : '0);
    end
  end

  // A new row waits on the posted entries still pending after this cycle's
  // pick, and a posted pick clears its column in every row.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2 * D; r++) begin
      if (write && write_select[D + r]) begin
        wait_row[r] <= write_pass_pw ? '0 : pending[D-1:0] & ~pick_select[D-1:0];
      end else begin
        wait_row[r] <= wait_row[r] & ~pick_select[D-1:0];
      end
    end
  end

  // Ahead rows work as the wait rows within a channel. Both are loaded whole
  // when their entry is written, so neither needs a reset.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      write_same_dest[c] = write_dest ? entry_dest[c*D +: D] : ~entry_dest[c*D +: D];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < D; k++) begin
        if (write && write_select[c*D + k]) begin
          ahead[c*D + k] <= pending[c*D +: D] & write_same_dest[c] & ~pick_select[c*D +: D];
        end else begin
          ahead[c*D + k] <= ahead[c*D + k] & ~pick_select[c*D +: D];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request flags
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      write_channel[c] = (write_select[c*D +: D] != '0);
    end
  end

  assign none_posted = (pending[D-1:0] == '0);

  always_comb begin
    many_posted = 1'b0;
    for (int k = 1; k < D; k++) begin
      many_posted = many_posted | (pending[k] && ((pending[D-1:0] & ((D'(1) << k) - D'(1))) != '0));
    end
  end

  // The only pending posted entry may leave in this very cycle
  assign new_clear = write_pass_pw || write_channel[0] || none_posted ||
                     (!many_posted && pick && pick_channel[0]);

  assign new_behind = (write_channel[0] && pending_cd[0][write_dest]) ||
                      (write_channel[1] && pending_cd[1][write_dest]) ||
                      (write_channel[2] && pending_cd[2][write_dest]);

  // The channels whose heads wait for each destination, so that the
  // transmit unit knows which credits a source can use
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 3; c++) begin
        request_channel_next[d][c] = ready_cd[c][d] ||
                                     (write && (write_dest == d[0]) && new_clear && write_ready && !new_behind &&
                                      write_channel[c]);
      end
      request_next[d] = (request_channel_next[d] != '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request         <= '0;
      request_channel <= '0;
    end else begin
      request         <= request_next;
      request_channel <= request_channel_next;
    end
  end

endmodule
