// ===========================================================================
// htt_queue.sv
// Command entries, read sequencer and receive credits
// ===========================================================================

module htt_queue #(
  parameter int D      = 20,
  parameter int BRIDGE = 0,
  parameter int LINE_W = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  output logic [3*D-1:0]       entry_valid,
  input  logic                 entry_write,
  input  logic                 entry_load,
  input  logic [2:0]           entry_channel,
  input  logic [D-1:0]         entry_select,
  input  logic [63:0]          entry_header,
  input  logic                 entry_dest,
  input  logic [2:0]           entry_beats,
  input  logic                 entry_pass_pw,
  input  logic                 entry_unit,
  input  logic [2:0]           drop_credit,
  output logic [2:0]           credit,

  output logic                 read_enable,
  output logic [LINE_W-1:0]    read_address,

  input  logic [1:0]           grant,
  input  logic [1:0][2:0]      mask,
  output logic [1:0]           request,
  output logic [1:0][2:0]      request_channel,
  output logic [1:0]           consume,
  output logic [2:0]           consume_channel,
  output logic [2:0]           consume_beats,
  output logic [63:0]          header,

  input  logic [1:0]           tag_ok,
  input  logic [1:0][4:0]      tag_offer,
  output logic                 tag_assign,
  output logic                 tag_assign_unit,
  output logic [4:0]           tag_assign_tag,
  output logic [4:0]           tag_assign_bridge_tag,

  output logic                 busy
);

  localparam int ENTRIES  = 3 * D;
  localparam int INDEX_W  = $clog2(ENTRIES);
  localparam int SLOT_W   = (BRIDGE != 0) ? $clog2(2 * D) : $clog2(3 * D);
  localparam int INFO_W   = SLOT_W + 4;
  localparam int CREDIT_W = $clog2(D + 1);

  // The bridge buffer holds no lines for non-posted entries, so its response
  // entries sit directly above the posted ones.
  function automatic logic [SLOT_W-1:0] slot_of(int entry);
    if ((BRIDGE != 0) && (entry >= 2 * D)) begin
      return SLOT_W'(entry - D);
    end
    return SLOT_W'(entry);
  endfunction

  // Entries
  logic [ENTRIES-1:0]              write_select;
  logic [ENTRIES-1:0]              release_select;
  logic [ENTRIES-1:0]              stored_dest;
  logic [ENTRIES-1:0]              stored_unit;
  logic [ENTRIES-1:0]              entry_ready;
  logic [ENTRIES-1:0][63:0]        stored_header;
  logic [ENTRIES-1:0][INFO_W-1:0]  entry_info;
  logic                            write_ready;

  // Pick
  logic                            pick;
  logic                            pick_dest;
  logic [2:0]                      pick_channel;
  logic [INDEX_W-1:0]              pick_index;
  logic [INFO_W-1:0]               pick_info;
  logic [2:0]                      pick_beats;
  logic                            pick_unit;
  logic [SLOT_W-1:0]               pick_slot;
  logic                            pick_empty;

  // Sequencer
  logic [2:0]                      busy_count;
  logic                            read_free;
  logic [1:0]                      lines_left;
  logic [SLOT_W-1:0]               read_slot;
  logic [1:0]                      read_line;
  logic [INDEX_W-1:0]              read_entry;
  logic [2:0]                      read_channel;
  logic                            read_done;

  // Header
  logic                            header_due;
  logic                            release_due;
  logic [INDEX_W-1:0]              header_entry;
  logic [63:0]                     header_stored;

  // Credits
  logic [4:0]                      start_count;
  logic                            started;
  logic [2:0][CREDIT_W-1:0]        credit_count;
  logic [2:0]                      credit_pulse;
  logic [2:0]                      credit_release;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      write_select[c*D +: D] = entry_channel[c] ? entry_select : '0;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] header_q;
    logic        dest_q;
    logic [2:0]  beats_q;

    htt_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load && write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      header_q <= entry_header;
      dest_q   <= entry_dest;
      beats_q  <= entry_beats;
    end

    if ((BRIDGE != 0) && (i >= D) && (i < 2 * D)) begin : g_unit
      logic unit_q;

      always_ff @(posedge entry_clk) begin
        unit_q <= entry_unit;
      end

      assign stored_unit[i] = unit_q;
      assign entry_ready[i] = tag_ok[unit_q];
    end else begin : g_no_unit
      assign stored_unit[i] = 1'b0;
      assign entry_ready[i] = 1'b1;
    end

    assign stored_header[i] = header_q;
    assign stored_dest[i]   = dest_q;
    assign entry_info[i]    = {slot_of(i), stored_unit[i], beats_q};
  end

  assign write_ready = (BRIDGE == 0) || !entry_channel[1] || tag_ok[entry_unit];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~release_select) | (entry_write ? write_select : '0);
    end
  end

  assign busy = (entry_valid != '0);

  // ---------------------------------------------------------------------------
  // Ordering and pick
  // ---------------------------------------------------------------------------

  htt_order #(
    .D      (D),
    .INFO_W (INFO_W)
  ) u_order (
    .clk           (clk),
    .rst_n         (rst_n),
    .write         (entry_write),
    .write_select  (write_select),
    .write_dest    (entry_dest),
    .write_pass_pw (entry_pass_pw),
    .write_ready   (write_ready),
    .entry_dest    (stored_dest),
    .entry_ready   (entry_ready),
    .entry_info    (entry_info),
    .grant         (grant),
    .mask          (mask),
    .read_free     (read_free),
    .request       (request),
    .request_channel (request_channel),
    .pick          (pick),
    .pick_dest     (pick_dest),
    .pick_channel  (pick_channel),
    .pick_index    (pick_index),
    .pick_info     (pick_info)
  );

  assign pick_beats = pick_info[2:0];
  assign pick_unit  = pick_info[3];
  assign pick_slot  = pick_info[INFO_W-1:4];
  assign pick_empty = (pick_beats == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consume <= '0;
    end else begin
      consume <= {pick && pick_dest, pick && !pick_dest};
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      consume_channel <= pick_channel;
      consume_beats   <= pick_beats;
    end
  end

  // ---------------------------------------------------------------------------
  // Read sequencer
  // ---------------------------------------------------------------------------

  // The next pick waits until the port has carried this packet's data beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_count  <= '0;
      lines_left  <= '0;
      read_enable <= 1'b0;
    end else if (pick) begin
      busy_count  <= pick_beats;
      lines_left  <= pick_empty ? 2'd0 : 2'(pick_beats - 3'd1);
      read_enable <= !pick_empty;
    end else begin
      busy_count  <= (busy_count != '0) ? busy_count - 3'd1 : 3'd0;
      lines_left  <= (lines_left != '0) ? lines_left - 2'd1 : 2'd0;
      read_enable <= (lines_left != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      read_slot    <= pick_slot;
      read_line    <= '0;
      read_entry   <= pick_index;
      read_channel <= pick_channel;
    end else if (lines_left != '0) begin
      read_line <= read_line + 2'd1;
    end
  end

  assign read_free    = (busy_count == '0);
  assign read_address = LINE_W'({read_slot, read_line});

  // The macro latches the last line address at the end of this cycle
  assign read_done = (busy_count == 3'd1);

  // An entry without data is released in the cycle after its pick, when its
  // header is read, and cannot be rewritten before the end of the next cycle.
  always_comb begin
    release_select = '0;
    if (release_due) begin
      release_select[header_entry] = 1'b1;
    end
    if (read_done) begin
      release_select[read_entry] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Header
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_due  <= 1'b0;
      release_due <= 1'b0;
      tag_assign  <= 1'b0;
    end else begin
      header_due  <= pick;
      release_due <= pick && pick_empty;
      tag_assign  <= (BRIDGE != 0) && pick && pick_channel[1];
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      header_entry    <= pick_index;
      tag_assign_unit <= pick_unit;
      tag_assign_tag  <= tag_offer[pick_unit];
    end
  end

  // The index is wider than the entry count, so the read is bounded
  assign header_stored         = (header_entry < INDEX_W'(ENTRIES)) ? stored_header[header_entry] : '0;
  assign tag_assign_bridge_tag = header_stored[20:16];

  always_ff @(posedge clk) begin
    if (header_due) begin
      header <= tag_assign ? {header_stored[63:21], tag_assign_tag, header_stored[15:0]} : header_stored;
    end
  end

  // ---------------------------------------------------------------------------
  // Receive credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
    end else if (!started) begin
      start_count <= start_count + 5'd1;
    end
  end

  assign started = start_count[4];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      credit_release[c] = (release_due && consume_channel[c]) || (read_done && read_channel[c]);
      credit_pulse[c]   = started && (credit_count[c] != '0);
    end
  end

  // A release and a drop in one cycle are both counted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count <= {3{CREDIT_W'(D)}};
      credit       <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        credit_count[c] <= credit_count[c] + CREDIT_W'(credit_release[c]) + CREDIT_W'(drop_credit[c]) - CREDIT_W'(credit_pulse[c]);
      end
      credit <= credit_pulse;
    end
  end

endmodule
