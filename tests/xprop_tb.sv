// ============================================================================
// xprop_tb.sv
// Unknowns on the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD   = 10.0;
  localparam real PCLK_PERIOD  = 25.0;
  localparam real PCLK_PHASE   = 3.7;
  localparam real RELEASE_NS   = 203.0;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  APB_TIMEOUT  = 40;
  localparam int  SYNC_STAGES  = 2;
  localparam int  QUEUE_DEPTH  = 23;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Both resets are asserted from time zero with the clocks running, and
  // released together between edges
  initial begin
    #(RELEASE_NS);
    rst_n   = 1'b1;
    presetn = 1'b1;
  end

  // ==========================================================================
  // Core
  // ==========================================================================

  // With +idle_inputs=x every input that the interface leaves undefined
  // while its qualifier is low (beat ctl and data, APB address, data and
  // direction) is driven to x instead of 0.
  logic         idle_x;
  logic [127:0] idle_data;
  logic         idle_bit;

  logic [11:0]  apb_paddr;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;

  wire  [2:0]   a_rx_credit;
  wire  [2:0]   b_rx_credit;
  wire  [2:0]   br_out_credit;
  wire          a_tx_valid;
  wire          a_tx_ctl;
  wire  [127:0] a_tx_data;
  wire          b_tx_valid;
  wire          b_tx_ctl;
  wire  [127:0] b_tx_data;
  wire          br_in_valid;
  wire          br_in_ctl;
  wire  [127:0] br_in_data;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  scan_out;

  initial begin
    string mode;
    idle_x = 1'b0;
    if ($value$plusargs("idle_inputs=%s", mode)) begin
      if (mode == "x") idle_x = 1'b1;
      else if (mode != "0") $fatal(1, "+idle_inputs takes 0 or x, not %s", mode);
    end
    idle_data  = idle_x ? 'x : '0;
    idle_bit   = idle_x ? 1'bx : 1'b0;
    apb_paddr  = idle_x ? 'x : '0;
    apb_pwdata = idle_x ? 'x : '0;
    apb_pwrite = idle_bit;
  end

  htt_tunnel dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .a_rx_valid    (1'b0),
    .a_rx_ctl      (idle_bit),
    .a_rx_data     (idle_data),
    .a_rx_credit   (a_rx_credit),
    .a_tx_valid    (a_tx_valid),
    .a_tx_ctl      (a_tx_ctl),
    .a_tx_data     (a_tx_data),
    .a_tx_credit   (3'd0),
    .br_in_valid   (br_in_valid),
    .br_in_ctl     (br_in_ctl),
    .br_in_data    (br_in_data),
    .br_in_credit  (3'd0),
    .br_out_valid  (1'b0),
    .br_out_ctl    (idle_bit),
    .br_out_data   (idle_data),
    .br_out_credit (br_out_credit),
    .b_tx_valid    (b_tx_valid),
    .b_tx_ctl      (b_tx_ctl),
    .b_tx_data     (b_tx_data),
    .b_tx_credit   (3'd0),
    .b_rx_valid    (1'b0),
    .b_rx_ctl      (idle_bit),
    .b_rx_data     (idle_data),
    .b_rx_credit   (b_rx_credit),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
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
  // Release cycles
  // ==========================================================================

  // A domain counts as released at the rising edge on which its reset
  // synchronizer's second stage takes the 1, the second edge after the pin
  // rises. Edges are counted from time zero, the first being edge 1.
  int  clk_edge     = 0;
  int  pclk_edge    = 0;
  int  clk_release  = 0;
  int  pclk_release = 0;
  int  clk_seen     = 0;
  int  pclk_seen    = 0;
  real clk_release_ns;
  real pclk_release_ns;

  always @(posedge clk) begin
    clk_edge++;
    if (rst_n && clk_release == 0 && ++clk_seen == SYNC_STAGES) begin
      clk_release    = clk_edge;
      clk_release_ns = $realtime;
    end
  end

  always @(posedge pclk) begin
    pclk_edge++;
    if (presetn && pclk_release == 0 && ++pclk_seen == SYNC_STAGES) begin
      pclk_release    = pclk_edge;
      pclk_release_ns = $realtime;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Outputs are sampled at the falling edge of their clock, from the cycle
  // that starts with the release edge on. Data outputs are judged only while
  // their qualifier is high.
  localparam int CHECKS = 14;

  string name [CHECKS] = '{
    "a_rx_credit", "b_rx_credit", "br_out_credit",
    "a_tx_valid", "a_tx_ctl", "b_tx_valid", "b_tx_ctl", "br_in_valid", "br_in_ctl",
    "apb_pready", "apb_pslverr",
    "a_tx_data", "b_tx_data", "br_in_data"
  };
  int samples [CHECKS];
  int unknown [CHECKS];
  int apb_data_samples = 0;
  int apb_data_unknown = 0;

  // Credit pulses show that the core came out of reset at all
  int credit_pulses [3][3];

  function automatic string pad(string text);
    string padded = text;
    while (padded.len() < 14) padded = {padded, " "};
    return padded;
  endfunction

  task automatic judge(int index, logic known_ok, logic qualifier = 1'b1);
    if (!qualifier) return;
    samples[index]++;
    if (!known_ok) begin
      if (unknown[index] < 3)
        $display("%t: %s is unknown", $realtime, name[index]);
      unknown[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (clk_release != 0) begin
      judge(0, !$isunknown(a_rx_credit));
      judge(1, !$isunknown(b_rx_credit));
      judge(2, !$isunknown(br_out_credit));
      judge(3, !$isunknown(a_tx_valid));
      judge(4, !$isunknown(a_tx_ctl));
      judge(5, !$isunknown(b_tx_valid));
      judge(6, !$isunknown(b_tx_ctl));
      judge(7, !$isunknown(br_in_valid));
      judge(8, !$isunknown(br_in_ctl));
      judge(11, !$isunknown(a_tx_data), a_tx_valid === 1'b1);
      judge(12, !$isunknown(b_tx_data), b_tx_valid === 1'b1);
      judge(13, !$isunknown(br_in_data), br_in_valid === 1'b1);
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        credit_pulses[0][bit_index] += int'(a_rx_credit[bit_index] === 1'b1);
        credit_pulses[1][bit_index] += int'(b_rx_credit[bit_index] === 1'b1);
        credit_pulses[2][bit_index] += int'(br_out_credit[bit_index] === 1'b1);
      end
    end
  end

  always @(negedge pclk) begin
    if (pclk_release != 0) begin
      judge(9, !$isunknown(apb_pready));
      judge(10, !$isunknown(apb_pslverr));
      if (apb_pready === 1'b1) begin
        apb_data_samples++;
        if ($isunknown(apb_prdata)) begin
          $display("%t: apb_prdata is unknown with apb_pready high", $realtime);
          apb_data_unknown++;
        end
      end
    end
  end

  // ==========================================================================
  // APB reads
  // ==========================================================================

  int apb_failures = 0;

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input string register);
    int waited;
    @(posedge pclk);
    apb_paddr   <= address;
    apb_pwrite  <= 1'b0;
    apb_psel    <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_pready !== 1'b1) begin
      $display("read of %s: no apb_pready in %0d pclk cycles", register, APB_TIMEOUT);
      apb_failures++;
    end else if (apb_pslverr !== 1'b0 || apb_prdata !== expected) begin
      $display("read of %s: pslverr %b, prdata %h, %h expected", register, apb_pslverr, apb_prdata, expected);
      apb_failures++;
    end else begin
      $display("read of %s: %h after %0d pclk cycles", register, apb_prdata, waited);
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr   <= idle_x ? 'x : '0;
    apb_pwrite  <= idle_bit;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int failed;

    // Registers without reset must start unknown, or the run proves nothing
    $timeformat(-9, 1, " ns", 10);
    #1;
    if (!$isunknown(a_tx_data)) $error("a_tx_data is %h at 1 ns, an unknown start expected", a_tx_data);

    wait (clk_release != 0 && pclk_release != 0);
    $display("inputs left undefined while idle are %s", idle_x ? "x" : "0");
    $display("rst_n released at %0.1f ns, clk domain out of reset at clk edge %0d (%0.1f ns)",
             RELEASE_NS, clk_release, clk_release_ns);
    $display("presetn released at %0.1f ns, pclk domain out of reset at pclk edge %0d (%0.1f ns)",
             RELEASE_NS, pclk_release, pclk_release_ns);

    repeat (IDLE_CYCLES) @(posedge clk);
    apb_read(12'h000, 32'h4854_0001, "ID");
    apb_read(12'h00C, 32'h0000_0000, "STATUS");
    repeat (50) @(posedge clk);

    // Summary
    failed = 0;
    $display("output          samples  unknown");
    for (int index = 0; index < CHECKS; index++) begin
      $display("%s  %7d  %7d", pad(name[index]), samples[index], unknown[index]);
      if (unknown[index] != 0 || (index < 11 && samples[index] == 0)) failed++;
    end
    $display("%s  %7d  %7d", pad("apb_prdata"), apb_data_samples, apb_data_unknown);
    if (apb_data_unknown != 0 || apb_data_samples == 0) failed++;
    if (apb_failures != 0) failed++;
    for (int port = 0; port < 3; port++) begin
      $display("%s  credit pulses %0d %0d %0d, %0d each expected", pad(name[port]),
               credit_pulses[port][0], credit_pulses[port][1], credit_pulses[port][2], QUEUE_DEPTH);
      if (credit_pulses[port][0] != QUEUE_DEPTH || credit_pulses[port][1] != QUEUE_DEPTH ||
          credit_pulses[port][2] != QUEUE_DEPTH) failed++;
    end
    $display("xprop: %0d passed, %0d failed", CHECKS + 5 - failed, failed);
    if (failed != 0) $error("unknowns or failed reads after reset");
    $finish;
  end

endmodule
