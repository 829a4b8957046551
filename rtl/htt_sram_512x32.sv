// ===========================================================================
// htt_sram_512x32.sv
// Write port and read port on one 512x32 macro
// ===========================================================================

module htt_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // Both ports are deselected while scan_en is high. In shift the enables
  // follow the chains and would read and write random lines.
  // Port 0 only writes, so its read data is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_enable | scan_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~read_enable | scan_en),
    .addr1  (read_address),
    .dout1  (read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // A line read while it is written returns undefined data
  always @(posedge clk) begin
    if (write_enable && read_enable) begin
      assert (write_address != read_address)
        else $error("write and read of line %0d in one cycle", write_address);
    end
  end

endmodule
