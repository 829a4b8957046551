// ===========================================================================
// htt_databuf.sv
// Link receive data buffer, four 512x32 macros
// ===========================================================================

module htt_databuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [8:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [8:0]   read_address,
  output logic [127:0] read_data
);

  logic         read_taken;
  logic [127:0] macro_data;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  htt_sram_512x32 u_sram_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[31:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data[31:0])
  );

  htt_sram_512x32 u_sram_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:32]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data[63:32])
  );

  htt_sram_512x32 u_sram_2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[95:64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data[95:64])
  );

  htt_sram_512x32 u_sram_3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:96]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data[127:96])
  );

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  // Read data leaves the macros after the falling edge of the cycle after the
  // address was latched, and is held only until the next rising edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      read_data <= macro_data;
    end
  end

endmodule
