// ===========================================================================
// htt_window_match.sv
// Window copy and registered claim decision
// ===========================================================================

module htt_window_match (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        window_write,
  input  logic [3:0]  window_index,
  input  logic [1:0]  window_field,
  input  logic [27:0] window_data,
  input  logic [3:0]  window_read_index,
  input  logic [1:0]  window_read_field,
  output logic [27:0] window_read_data,
  input  logic        lookup,
  input  logic [27:0] address,
  output logic        claim
);

  localparam int          WINDOWS      = 16;
  localparam logic [1:0]  FIELD_BASE   = 2'd0;
  localparam logic [1:0]  FIELD_LIMIT  = 2'd1;
  localparam logic [1:0]  FIELD_ENABLE = 2'd2;

  logic [27:0]        base  [WINDOWS];
  logic [27:0]        limit [WINDOWS];
  logic [WINDOWS-1:0] enable;
  logic [WINDOWS-1:0] hit;

  // ---------------------------------------------------------------------------
  // Window registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < WINDOWS; w++) begin
        base[w]  <= '0;
        limit[w] <= '0;
      end
      enable <= '0;
    end else if (window_write) begin
      case (window_field)
        FIELD_BASE:   base[window_index]   <= window_data;
        FIELD_LIMIT:  limit[window_index]  <= window_data;
        FIELD_ENABLE: enable[window_index] <= window_data[0];
        default:      ;
      endcase
    end
  end

  always_comb begin
    case (window_read_field)
      FIELD_BASE:   window_read_data = base[window_read_index];
      FIELD_LIMIT:  window_read_data = limit[window_read_index];
      FIELD_ENABLE: window_read_data = {27'd0, enable[window_read_index]};
      default:      window_read_data = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Match
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      hit[w] = enable[w] && (address >= base[w]) && (address <= limit[w]);
    end
  end

  always_ff @(posedge clk) begin
    claim <= lookup && (hit != '0);
  end

endmodule
