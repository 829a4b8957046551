// ============================================================================
// scan_shift_tb.sv
// Shift of every scan chain, with the SRAMs deselected
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS = 16;
  localparam real   PERIOD = 40.0;
  localparam int    MARGIN = 64;

  // ==========================================================================
  // Chain list
  // ==========================================================================

  int    length [CHAINS];
  int    lockups [CHAINS];
  string clocks [CHAINS];
  int    longest = 0;

  task automatic read_chains(input string path);
    int    file;
    int    count;
    int    chain;
    int    flops;
    int    latches;
    string line;
    string scan_in_name;
    string scan_out_name;
    string clock_names;
    bit    seen [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open chain list %s", path);
    void'($fgets(line, file));
    if (line.substr(0, 4) != "chain") $fatal(1, "%s: no header line", path);

    count = 0;
    while ($fgets(line, file)) begin
      if (line.len() < 2) continue;
      if ($sscanf(line, "%d %s %s %d %d %s", chain, scan_in_name, scan_out_name,
                  flops, latches, clock_names) != 6)
        $fatal(1, "%s: cannot read line '%s'", path, line);
      if (chain < 0 || chain >= CHAINS || seen[chain])
        $fatal(1, "%s: chain %0d out of range or listed twice", path, chain);
      if (scan_in_name != $sformatf("scan_in[%0d]", chain) ||
          scan_out_name != $sformatf("scan_out[%0d]", chain))
        $fatal(1, "%s: chain %0d is listed on %s and %s", path, chain, scan_in_name, scan_out_name);
      if (flops < 1) $fatal(1, "%s: chain %0d has %0d flops", path, chain, flops);
      seen[chain]    = 1'b1;
      length[chain]  = flops;
      lockups[chain] = latches;
      clocks[chain]  = clock_names;
      if (flops > longest) longest = flops;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) $fatal(1, "%s: %0d chains listed, %0d expected", path, count, CHAINS);
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Each chain is filled with alternating bits, then sees a single one in a
  // run of zeros, then alternating bits of the other phase. The one sits at
  // an offset of its own on each chain, so that crossed chains of equal
  // length still differ.
  function automatic logic pattern(int chain, int bit_index);
    int fill = length[chain];
    if (bit_index < fill) return logic'(bit_index % 2);
    if (bit_index < fill + 32) return logic'(bit_index == fill + 4 + chain);
    return logic'((bit_index + 1) % 2);
  endfunction

  // ==========================================================================
  // Clocks and core
  // ==========================================================================

  logic        clk      = 1'b0;
  logic        pclk     = 1'b0;
  logic [15:0] scan_in  = '0;
  wire  [15:0] scan_out;

  htt_tunnel dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (1'b1),
    .presetn       (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .a_rx_valid    (1'b0),
    .a_rx_ctl      (1'b0),
    .a_rx_data     (128'd0),
    .a_rx_credit   (),
    .a_tx_valid    (),
    .a_tx_ctl      (),
    .a_tx_data     (),
    .a_tx_credit   (3'd0),
    .br_in_valid   (),
    .br_in_ctl     (),
    .br_in_data    (),
    .br_in_credit  (3'd0),
    .br_out_valid  (1'b0),
    .br_out_ctl    (1'b0),
    .br_out_data   (128'd0),
    .br_out_credit (),
    .b_tx_valid    (),
    .b_tx_ctl      (),
    .b_tx_data     (),
    .b_tx_credit   (3'd0),
    .b_rx_valid    (1'b0),
    .b_rx_ctl      (1'b0),
    .b_rx_data     (128'd0),
    .b_rx_credit   (),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   ()
  );

  // The memory models print every access unless told otherwise
  defparam dut.\u_buf_a.u_sram_0.u_macro .VERBOSE  = 0;
  defparam dut.\u_buf_a.u_sram_1.u_macro .VERBOSE  = 0;
  defparam dut.\u_buf_a.u_sram_2.u_macro .VERBOSE  = 0;
  defparam dut.\u_buf_a.u_sram_3.u_macro .VERBOSE  = 0;
  defparam dut.\u_buf_b.u_sram_0.u_macro .VERBOSE  = 0;
  defparam dut.\u_buf_b.u_sram_1.u_macro .VERBOSE  = 0;
  defparam dut.\u_buf_b.u_sram_2.u_macro .VERBOSE  = 0;
  defparam dut.\u_buf_b.u_sram_3.u_macro .VERBOSE  = 0;
  defparam dut.\u_buf_br.u_sram_0.u_macro .VERBOSE = 0;
  defparam dut.\u_buf_br.u_sram_1.u_macro .VERBOSE = 0;
  defparam dut.\u_buf_br.u_sram_2.u_macro .VERBOSE = 0;
  defparam dut.\u_buf_br.u_sram_3.u_macro .VERBOSE = 0;

  // ==========================================================================
  // Macro selects
  // ==========================================================================

  localparam int MACROS = 12;

  string macro_names [MACROS] = '{
    "u_buf_a.u_sram_0",
    "u_buf_a.u_sram_1",
    "u_buf_a.u_sram_2",
    "u_buf_a.u_sram_3",
    "u_buf_b.u_sram_0",
    "u_buf_b.u_sram_1",
    "u_buf_b.u_sram_2",
    "u_buf_b.u_sram_3",
    "u_buf_br.u_sram_0",
    "u_buf_br.u_sram_1",
    "u_buf_br.u_sram_2",
    "u_buf_br.u_sram_3"
  };

  // csb1 and csb0 at the macro pins
  wire [1:0] macro_csb [MACROS];

  assign macro_csb[ 0] = {dut.\u_buf_a.u_sram_0.u_macro  .csb1, dut.\u_buf_a.u_sram_0.u_macro  .csb0};
  assign macro_csb[ 1] = {dut.\u_buf_a.u_sram_1.u_macro  .csb1, dut.\u_buf_a.u_sram_1.u_macro  .csb0};
  assign macro_csb[ 2] = {dut.\u_buf_a.u_sram_2.u_macro  .csb1, dut.\u_buf_a.u_sram_2.u_macro  .csb0};
  assign macro_csb[ 3] = {dut.\u_buf_a.u_sram_3.u_macro  .csb1, dut.\u_buf_a.u_sram_3.u_macro  .csb0};
  assign macro_csb[ 4] = {dut.\u_buf_b.u_sram_0.u_macro  .csb1, dut.\u_buf_b.u_sram_0.u_macro  .csb0};
  assign macro_csb[ 5] = {dut.\u_buf_b.u_sram_1.u_macro  .csb1, dut.\u_buf_b.u_sram_1.u_macro  .csb0};
  assign macro_csb[ 6] = {dut.\u_buf_b.u_sram_2.u_macro  .csb1, dut.\u_buf_b.u_sram_2.u_macro  .csb0};
  assign macro_csb[ 7] = {dut.\u_buf_b.u_sram_3.u_macro  .csb1, dut.\u_buf_b.u_sram_3.u_macro  .csb0};
  assign macro_csb[ 8] = {dut.\u_buf_br.u_sram_0.u_macro .csb1, dut.\u_buf_br.u_sram_0.u_macro .csb0};
  assign macro_csb[ 9] = {dut.\u_buf_br.u_sram_1.u_macro .csb1, dut.\u_buf_br.u_sram_1.u_macro .csb0};
  assign macro_csb[10] = {dut.\u_buf_br.u_sram_2.u_macro .csb1, dut.\u_buf_br.u_sram_2.u_macro .csb0};
  assign macro_csb[11] = {dut.\u_buf_br.u_sram_3.u_macro .csb1, dut.\u_buf_br.u_sram_3.u_macro .csb0};

  int macro_edges [MACROS];
  int macro_low [MACROS][2];
  int macro_unknown [MACROS][2];

  // Both chip selects of every macro must be high before every clock edge
  task automatic check_macros(int cycle, string edge_name);
    logic select;
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_edges[macro]++;
      for (int port = 0; port < 2; port++) begin
        select = macro_csb[macro][port];
        if (select === 1'b0) begin
          if (macro_low[macro][port] < 3)
            $display("macro %s: csb%0d is 0 at %s edge %0d", macro_names[macro], port, edge_name, cycle);
          macro_low[macro][port]++;
        end else if (select !== 1'b1) begin
          if (macro_unknown[macro][port] < 3)
            $display("macro %s: csb%0d is %b at %s edge %0d", macro_names[macro], port, select,
                     edge_name, cycle);
          macro_unknown[macro][port]++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Both clocks run in phase at the shift period. Inputs change and outputs
  // are sampled at the falling edge, half a period away from every capture.
  // Before rising edge n, scan_out[k] must show the bit that went in before
  // edge n - length[k].
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  initial begin
    string path;
    int    cycles;
    int    failed;
    int    macro_failed;
    logic  expected;
    logic  seen;
    string clock_names;
    string macro_name;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE given");
    read_chains(path);
    cycles = 2 * longest + MARGIN;
    $display("scan chains from %s: %0d chains, longest %0d, %0d shift cycles of %0.0f ns",
             path, CHAINS, longest, cycles, PERIOD);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) continue;
        expected = pattern(chain, cycle - length[chain]);
        seen     = scan_out[chain];
        checked[chain]++;
        if ($isunknown(seen)) begin
          if (unknown[chain] < 3)
            $display("chain %2d: scan_out is %b before edge %0d, %b expected", chain, seen, cycle, expected);
          unknown[chain]++;
        end else if (seen !== expected) begin
          if (wrong[chain] < 3)
            $display("chain %2d: scan_out is %b before edge %0d, %b expected", chain, seen, cycle, expected);
          wrong[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      check_macros(cycle, "falling");
      clk  = 1'b0;
      pclk = 1'b0;
      #(PERIOD / 2.0);
      check_macros(cycle, "rising");
      clk  = 1'b1;
      pclk = 1'b1;
    end

    // Summary
    failed = 0;
    $display("chain  length  lockups  clocks     checked  wrong  unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      clock_names = clocks[chain];
      while (clock_names.len() < 9) clock_names = {clock_names, " "};
      $display("%5d  %6d  %7d  %s  %7d  %5d  %7d", chain, length[chain], lockups[chain],
               clock_names, checked[chain], wrong[chain], unknown[chain]);
      if (wrong[chain] != 0 || unknown[chain] != 0 || checked[chain] < length[chain] + MARGIN) failed++;
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $error("scan shift failed on %0d of %0d chains", failed, CHAINS);

    macro_failed = 0;
    $display("macro              edges  csb0 low  csb0 x  csb1 low  csb1 x");
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_name = macro_names[macro];
      while (macro_name.len() < 17) macro_name = {macro_name, " "};
      $display("%s  %5d  %8d  %6d  %8d  %6d", macro_name, macro_edges[macro], macro_low[macro][0],
               macro_unknown[macro][0], macro_low[macro][1], macro_unknown[macro][1]);
      if (macro_low[macro][0] + macro_unknown[macro][0] + macro_low[macro][1] + macro_unknown[macro][1] != 0
          || macro_edges[macro] != 2 * cycles)
        macro_failed++;
    end
    $display("macro deselect: %0d passed, %0d failed", MACROS - macro_failed, macro_failed);
    if (macro_failed != 0) $error("%0d of %0d macros selected during shift", macro_failed, MACROS);
    $finish;
  end

endmodule
