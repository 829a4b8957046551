// ===========================================================================
// htt_tags.sv
// Source tags of the bridge's two UnitIDs
// ===========================================================================

module htt_tags (
  input  logic           clk,
  input  logic           rst_n,

  input  logic [1:0]     lookup_unit,
  input  logic [1:0][4:0] lookup_tag,
  output logic [1:0]     lookup_hit,
  output logic [1:0][4:0] lookup_bridge_tag,

  input  logic [1:0]     free,
  input  logic [1:0]     free_unit,
  input  logic [1:0][4:0] free_tag,

  input  logic           assign_valid,
  input  logic           assign_unit,
  input  logic [4:0]     assign_tag,
  input  logic [4:0]     assign_bridge_tag,
  output logic [1:0]     tag_ok,
  output logic [1:0][4:0] offer,

  input  logic [1:0]     request_consume,
  input  logic [1:0]     request_nonposted,
  input  logic [1:0]     response_consume,
  input  logic           response_response,

  output logic [6:0]     outstanding_count,
  output logic           reads_pending
);

  localparam int TAGS = 32;

  logic [1:0][TAGS-1:0]  outstanding;
  logic [1:0][TAGS-1:0]  outstanding_next;
  logic [4:0]            recorded [2][TAGS];
  logic [1:0][TAGS-1:0]  unused;
  logic [1:0][4:0]       lowest;
  logic [1:0]            any_free;
  logic [1:0]            many_free;
  logic [1:0]            any_free_q;
  logic [1:0]            many_free_q;
  logic [1:0]            freed_now;
  logic [7:0]            reads;
  logic                  read_sent;
  logic                  response_sent;

  // ---------------------------------------------------------------------------
  // Outstanding tags
  // ---------------------------------------------------------------------------

  always_comb begin
    outstanding_next = outstanding;
    if (assign_valid) begin
      outstanding_next[assign_unit][assign_tag] = 1'b1;
    end
    for (int s = 0; s < 2; s++) begin
      if (free[s]) begin
        outstanding_next[free_unit[s]][free_tag[s]] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  always_ff @(posedge clk) begin
    if (assign_valid) begin
      recorded[assign_unit][assign_tag] <= assign_bridge_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Offer
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      unused[u]    = ~outstanding_next[u];
      lowest[u]    = '0;
      many_free[u] = 1'b0;
      for (int k = TAGS - 1; k >= 0; k--) begin
        if (unused[u][k]) begin
          lowest[u] = 5'(k);
        end
      end
      for (int k = 1; k < TAGS; k++) begin
        many_free[u] = many_free[u] | (unused[u][k] && ((unused[u] & ((TAGS'(1) << k) - TAGS'(1))) != '0));
      end
      any_free[u] = (unused[u] != '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer       <= '0;
      any_free_q  <= '1;
      many_free_q <= '1;
    end else begin
      offer       <= lowest;
      any_free_q  <= any_free;
      many_free_q <= many_free;
    end
  end

  // A tag taken at a pick is recorded a cycle later, so the offer of that
  // cycle still counts it as free.
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      tag_ok[u] = (assign_valid && (assign_unit == u[0])) ? many_free_q[u] : any_free_q[u];
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------

  // A response freeing the same tag in this cycle makes a second one miss
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      freed_now[s] = (free[0] && (free_unit[0] == lookup_unit[s]) && (free_tag[0] == lookup_tag[s])) ||
                     (free[1] && (free_unit[1] == lookup_unit[s]) && (free_tag[1] == lookup_tag[s]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_hit <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        lookup_hit[s] <= outstanding[lookup_unit[s]][lookup_tag[s]] && !freed_now[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      lookup_bridge_tag[s] <= recorded[lookup_unit[s]][lookup_tag[s]];
    end
  end

  // ---------------------------------------------------------------------------
  // Counts for status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding_count <= '0;
    end else begin
      outstanding_count <= outstanding_count + 7'(assign_valid) - 7'(free[0]) - 7'(free[1]);
    end
  end

  // Non-posted requests sent to the bridge and not yet answered to the host
  assign read_sent     = (request_consume & request_nonposted) != '0;
  assign response_sent = (response_consume != '0) && response_response;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads <= '0;
    end else if (read_sent && !response_sent && (reads != '1)) begin
      reads <= reads + 8'd1;
    end else if (response_sent && !read_sent && (reads != '0)) begin
      reads <= reads - 8'd1;
    end
  end

  assign reads_pending = (reads != '0);

endmodule
