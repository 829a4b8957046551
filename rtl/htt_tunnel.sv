// ===========================================================================
// htt_tunnel.sv
// HyperTransport tunnel core, top level
// ===========================================================================

module htt_tunnel #(
  parameter int D = 23
) (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan inputs reach the chains only once they are stitched
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         a_rx_valid,
  input  logic         a_rx_ctl,
  input  logic [127:0] a_rx_data,
  output logic [2:0]   a_rx_credit,

  output logic         a_tx_valid,
  output logic         a_tx_ctl,
  output logic [127:0] a_tx_data,
  input  logic [2:0]   a_tx_credit,

  output logic         br_in_valid,
  output logic         br_in_ctl,
  output logic [127:0] br_in_data,
  input  logic [2:0]   br_in_credit,

  input  logic         br_out_valid,
  input  logic         br_out_ctl,
  input  logic [127:0] br_out_data,
  output logic [2:0]   br_out_credit,

  output logic         b_tx_valid,
  output logic         b_tx_ctl,
  output logic [127:0] b_tx_data,
  input  logic [2:0]   b_tx_credit,

  input  logic         b_rx_valid,
  input  logic         b_rx_ctl,
  input  logic [127:0] b_rx_data,
  output logic [2:0]   b_rx_credit,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  localparam int ENTRIES = 3 * D;

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  logic                 core_rst_n;

  // Registers
  logic                 request;
  logic [11:0]          request_address;
  logic [31:0]          request_data;
  logic                 request_write;
  logic                 acknowledge;
  logic [31:0]          acknowledge_data;
  logic                 acknowledge_error;
  logic                 host_side;
  logic [4:0]           unit_id0;
  logic [4:0]           unit_id1;
  logic                 window_write;
  logic [3:0]           window_index;
  logic [1:0]           window_field;
  logic [27:0]          window_data;
  logic [3:0]           window_read_index;
  logic [1:0]           window_read_field;
  logic [27:0]          window_read_data;
  logic [6:0]           tags_outstanding;
  logic                 queues_busy;
  logic                 receive_busy;
  logic                 bridge_reads_pending;
  logic [2:0]           drop_command;
  logic                 drop_response;
  logic                 drop_bridge;

  // Receive to queue, one set for each source (index 0 A, 1 B, 2 bridge)
  logic [2:0][ENTRIES-1:0] entry_valid;
  logic [2:0]           entry_write;
  logic [2:0]           entry_load;
  logic [2:0][2:0]      entry_channel;
  logic [2:0][D-1:0]    entry_select;
  logic [2:0][63:0]     entry_header;
  logic [2:0]           entry_dest;
  logic [2:0][2:0]      entry_beats;
  logic [2:0]           entry_pass_pw;
  logic                 entry_unit;
  logic [2:0][2:0]      drop_credit;
  logic [2:0]           receive_busy_each;
  logic [1:0]           drop_response_each;

  // Buffers
  logic                 a_write_enable;
  logic [8:0]           a_write_address;
  logic [127:0]         a_write_data;
  logic                 a_read_enable;
  logic [8:0]           a_read_address;
  logic [127:0]         a_read_data;
  logic                 b_write_enable;
  logic [8:0]           b_write_address;
  logic [127:0]         b_write_data;
  logic                 b_read_enable;
  logic [8:0]           b_read_address;
  logic [127:0]         b_read_data;
  logic                 br_write_enable;
  logic [7:0]           br_write_address;
  logic [127:0]         br_write_data;
  logic                 br_read_enable;
  logic [7:0]           br_read_address;
  logic [127:0]         br_read_data;

  // Queue to transmit, each queue's destinations 0 and 1
  logic [2:0][1:0]      queue_grant;
  logic [2:0][1:0][2:0] queue_mask;
  logic [2:0][1:0]      queue_request;
  logic [2:0][1:0][2:0] queue_request_channel;
  logic [2:0][1:0]      queue_consume;
  logic [2:0][2:0]      queue_channel;
  logic [2:0][2:0]      queue_beats;
  logic [2:0][63:0]     queue_header;
  logic [2:0]           queue_busy_each;

  // Transmit units (index 0 a_tx, 1 b_tx, 2 br_in)
  logic [2:0][1:0]      tx_grant;
  logic [2:0][2:0]      tx_mask;

  // Tags
  logic [1:0]           lookup_unit;
  logic [1:0][4:0]      lookup_tag;
  logic [1:0]           lookup_hit;
  logic [1:0][4:0]      lookup_bridge_tag;
  logic [1:0]           tag_free;
  logic [1:0]           tag_free_unit;
  logic [1:0][4:0]      tag_free_tag;
  logic                 tag_assign;
  logic                 tag_assign_unit;
  logic [4:0]           tag_assign_tag;
  logic [4:0]           tag_assign_bridge_tag;
  logic [1:0]           tag_ok;
  logic [1:0][4:0]      tag_offer;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset and registers
  // ---------------------------------------------------------------------------

  htt_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  htt_apb u_apb (
    .pclk              (pclk),
    .presetn           (presetn),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .request           (request),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_write     (request_write),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error)
  );

  htt_regs u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .request              (request),
    .request_address      (request_address),
    .request_data         (request_data),
    .request_write        (request_write),
    .acknowledge          (acknowledge),
    .acknowledge_data     (acknowledge_data),
    .acknowledge_error    (acknowledge_error),
    .host_side            (host_side),
    .unit_id0             (unit_id0),
    .unit_id1             (unit_id1),
    .window_write         (window_write),
    .window_index         (window_index),
    .window_field         (window_field),
    .window_data          (window_data),
    .window_read_index    (window_read_index),
    .window_read_field    (window_read_field),
    .window_read_data     (window_read_data),
    .tags_outstanding     (tags_outstanding),
    .queues_busy          (queues_busy),
    .receive_busy         (receive_busy),
    .bridge_reads_pending (bridge_reads_pending),
    .drop_command         (drop_command),
    .drop_response        (drop_response),
    .drop_bridge          (drop_bridge)
  );

  assign queues_busy   = (queue_busy_each != '0);
  assign receive_busy  = (receive_busy_each != '0);
  assign drop_response = (drop_response_each != '0);

  // ---------------------------------------------------------------------------
  // Receive units
  // ---------------------------------------------------------------------------

  htt_rx #(
    .D    (D),
    .SIDE (0)
  ) u_rx_a (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rx_valid          (a_rx_valid),
    .rx_ctl            (a_rx_ctl),
    .rx_data           (a_rx_data),
    .host_side         (host_side),
    .unit_id0          (unit_id0),
    .unit_id1          (unit_id1),
    .window_write      (window_write),
    .window_index      (window_index),
    .window_field      (window_field),
    .window_data       (window_data),
    .window_read_index (window_read_index),
    .window_read_field (window_read_field),
    .window_read_data  (window_read_data),
    .entry_valid       (entry_valid[0]),
    .entry_write       (entry_write[0]),
    .entry_load        (entry_load[0]),
    .entry_channel     (entry_channel[0]),
    .entry_select      (entry_select[0]),
    .entry_header      (entry_header[0]),
    .entry_dest        (entry_dest[0]),
    .entry_beats       (entry_beats[0]),
    .entry_pass_pw     (entry_pass_pw[0]),
    .buffer_write      (a_write_enable),
    .buffer_address    (a_write_address),
    .buffer_data       (a_write_data),
    .tag_lookup_unit   (lookup_unit[0]),
    .tag_lookup_tag    (lookup_tag[0]),
    .tag_hit           (lookup_hit[0]),
    .tag_bridge_tag    (lookup_bridge_tag[0]),
    .tag_free          (tag_free[0]),
    .tag_free_unit     (tag_free_unit[0]),
    .tag_free_tag      (tag_free_tag[0]),
    .drop_credit       (drop_credit[0]),
    .drop_command      (drop_command[0]),
    .drop_response     (drop_response_each[0]),
    .busy              (receive_busy_each[0])
  );

  // Window read-back comes from side A's copy alone
  /* verilator lint_off PINCONNECTEMPTY */
  htt_rx #(
    .D    (D),
    .SIDE (1)
  ) u_rx_b (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rx_valid          (b_rx_valid),
    .rx_ctl            (b_rx_ctl),
    .rx_data           (b_rx_data),
    .host_side         (host_side),
    .unit_id0          (unit_id0),
    .unit_id1          (unit_id1),
    .window_write      (window_write),
    .window_index      (window_index),
    .window_field      (window_field),
    .window_data       (window_data),
    .window_read_index (window_read_index),
    .window_read_field (window_read_field),
    .window_read_data  (),
    .entry_valid       (entry_valid[1]),
    .entry_write       (entry_write[1]),
    .entry_load        (entry_load[1]),
    .entry_channel     (entry_channel[1]),
    .entry_select      (entry_select[1]),
    .entry_header      (entry_header[1]),
    .entry_dest        (entry_dest[1]),
    .entry_beats       (entry_beats[1]),
    .entry_pass_pw     (entry_pass_pw[1]),
    .buffer_write      (b_write_enable),
    .buffer_address    (b_write_address),
    .buffer_data       (b_write_data),
    .tag_lookup_unit   (lookup_unit[1]),
    .tag_lookup_tag    (lookup_tag[1]),
    .tag_hit           (lookup_hit[1]),
    .tag_bridge_tag    (lookup_bridge_tag[1]),
    .tag_free          (tag_free[1]),
    .tag_free_unit     (tag_free_unit[1]),
    .tag_free_tag      (tag_free_tag[1]),
    .drop_credit       (drop_credit[1]),
    .drop_command      (drop_command[1]),
    .drop_response     (drop_response_each[1]),
    .busy              (receive_busy_each[1])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  htt_brx #(
    .D (D)
  ) u_rx_br (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rx_valid       (br_out_valid),
    .rx_ctl         (br_out_ctl),
    .rx_data        (br_out_data),
    .host_side      (host_side),
    .unit_id0       (unit_id0),
    .unit_id1       (unit_id1),
    .entry_valid    (entry_valid[2]),
    .entry_write    (entry_write[2]),
    .entry_load     (entry_load[2]),
    .entry_channel  (entry_channel[2]),
    .entry_select   (entry_select[2]),
    .entry_header   (entry_header[2]),
    .entry_dest     (entry_dest[2]),
    .entry_beats    (entry_beats[2]),
    .entry_pass_pw  (entry_pass_pw[2]),
    .entry_unit     (entry_unit),
    .buffer_write   (br_write_enable),
    .buffer_address (br_write_address),
    .buffer_data    (br_write_data),
    .drop_credit    (drop_credit[2]),
    .drop_command   (drop_command[2]),
    .drop_bridge    (drop_bridge),
    .busy           (receive_busy_each[2])
  );

  // ---------------------------------------------------------------------------
  // Queues
  // ---------------------------------------------------------------------------

  // Destinations: u_q_a b_tx and br_in, u_q_b a_tx and br_in, u_q_br a_tx and b_tx
  assign queue_grant[0] = {tx_grant[2][0], tx_grant[1][0]};
  assign queue_grant[1] = {tx_grant[2][1], tx_grant[0][0]};
  assign queue_grant[2] = {tx_grant[1][1], tx_grant[0][1]};

  assign queue_mask[0] = {tx_mask[2], tx_mask[1]};
  assign queue_mask[1] = {tx_mask[2], tx_mask[0]};
  assign queue_mask[2] = {tx_mask[1], tx_mask[0]};

  // Link queues take no tags
  /* verilator lint_off PINCONNECTEMPTY */
  htt_queue #(
    .D      (D),
    .BRIDGE (0),
    .LINE_W (9)
  ) u_q_a (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .entry_valid           (entry_valid[0]),
    .entry_write           (entry_write[0]),
    .entry_load            (entry_load[0]),
    .entry_channel         (entry_channel[0]),
    .entry_select          (entry_select[0]),
    .entry_header          (entry_header[0]),
    .entry_dest            (entry_dest[0]),
    .entry_beats           (entry_beats[0]),
    .entry_pass_pw         (entry_pass_pw[0]),
    .entry_unit            (1'b0),
    .drop_credit           (drop_credit[0]),
    .credit                (a_rx_credit),
    .read_enable           (a_read_enable),
    .read_address          (a_read_address),
    .grant                 (queue_grant[0]),
    .mask                  (queue_mask[0]),
    .request               (queue_request[0]),
    .request_channel       (queue_request_channel[0]),
    .consume               (queue_consume[0]),
    .consume_channel       (queue_channel[0]),
    .consume_beats         (queue_beats[0]),
    .header                (queue_header[0]),
    .tag_ok                (2'b00),
    .tag_offer             ('0),
    .tag_assign            (),
    .tag_assign_unit       (),
    .tag_assign_tag        (),
    .tag_assign_bridge_tag (),
    .busy                  (queue_busy_each[0])
  );

  htt_queue #(
    .D      (D),
    .BRIDGE (0),
    .LINE_W (9)
  ) u_q_b (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .entry_valid           (entry_valid[1]),
    .entry_write           (entry_write[1]),
    .entry_load            (entry_load[1]),
    .entry_channel         (entry_channel[1]),
    .entry_select          (entry_select[1]),
    .entry_header          (entry_header[1]),
    .entry_dest            (entry_dest[1]),
    .entry_beats           (entry_beats[1]),
    .entry_pass_pw         (entry_pass_pw[1]),
    .entry_unit            (1'b0),
    .drop_credit           (drop_credit[1]),
    .credit                (b_rx_credit),
    .read_enable           (b_read_enable),
    .read_address          (b_read_address),
    .grant                 (queue_grant[1]),
    .mask                  (queue_mask[1]),
    .request               (queue_request[1]),
    .request_channel       (queue_request_channel[1]),
    .consume               (queue_consume[1]),
    .consume_channel       (queue_channel[1]),
    .consume_beats         (queue_beats[1]),
    .header                (queue_header[1]),
    .tag_ok                (2'b00),
    .tag_offer             ('0),
    .tag_assign            (),
    .tag_assign_unit       (),
    .tag_assign_tag        (),
    .tag_assign_bridge_tag (),
    .busy                  (queue_busy_each[1])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  htt_queue #(
    .D      (D),
    .BRIDGE (1),
    .LINE_W (8)
  ) u_q_br (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .entry_valid           (entry_valid[2]),
    .entry_write           (entry_write[2]),
    .entry_load            (entry_load[2]),
    .entry_channel         (entry_channel[2]),
    .entry_select          (entry_select[2]),
    .entry_header          (entry_header[2]),
    .entry_dest            (entry_dest[2]),
    .entry_beats           (entry_beats[2]),
    .entry_pass_pw         (entry_pass_pw[2]),
    .entry_unit            (entry_unit),
    .drop_credit           (drop_credit[2]),
    .credit                (br_out_credit),
    .read_enable           (br_read_enable),
    .read_address          (br_read_address),
    .grant                 (queue_grant[2]),
    .mask                  (queue_mask[2]),
    .request               (queue_request[2]),
    .request_channel       (queue_request_channel[2]),
    .consume               (queue_consume[2]),
    .consume_channel       (queue_channel[2]),
    .consume_beats         (queue_beats[2]),
    .header                (queue_header[2]),
    .tag_ok                (tag_ok),
    .tag_offer             (tag_offer),
    .tag_assign            (tag_assign),
    .tag_assign_unit       (tag_assign_unit),
    .tag_assign_tag        (tag_assign_tag),
    .tag_assign_bridge_tag (tag_assign_bridge_tag),
    .busy                  (queue_busy_each[2])
  );

  // ---------------------------------------------------------------------------
  // Data buffers
  // ---------------------------------------------------------------------------

  htt_databuf u_buf_a (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_enable  (a_write_enable),
    .write_address (a_write_address),
    .write_data    (a_write_data),
    .read_enable   (a_read_enable),
    .read_address  (a_read_address),
    .read_data     (a_read_data)
  );

  htt_databuf u_buf_b (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_enable  (b_write_enable),
    .write_address (b_write_address),
    .write_data    (b_write_data),
    .read_enable   (b_read_enable),
    .read_address  (b_read_address),
    .read_data     (b_read_data)
  );

  htt_databuf_br u_buf_br (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_enable  (br_write_enable),
    .write_address (br_write_address),
    .write_data    (br_write_data),
    .read_enable   (br_read_enable),
    .read_address  (br_read_address),
    .read_data     (br_read_data)
  );

  // ---------------------------------------------------------------------------
  // Transmit units
  // ---------------------------------------------------------------------------

  // Sources: a_tx u_q_b and u_q_br, b_tx u_q_a and u_q_br, br_in u_q_a and u_q_b
  htt_tx u_tx_a (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .tx_valid        (a_tx_valid),
    .tx_ctl          (a_tx_ctl),
    .tx_data         (a_tx_data),
    .tx_credit       (a_tx_credit),
    .request         ({queue_request[2][0], queue_request[1][0]}),
    .request_channel ({queue_request_channel[2][0], queue_request_channel[1][0]}),
    .consume         ({queue_consume[2][0], queue_consume[1][0]}),
    .consume_channel ({queue_channel[2], queue_channel[1]}),
    .consume_beats   ({queue_beats[2], queue_beats[1]}),
    .header          ({queue_header[2], queue_header[1]}),
    .read_data       ({br_read_data, b_read_data}),
    .grant           (tx_grant[0]),
    .mask            (tx_mask[0])
  );

  htt_tx u_tx_b (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .tx_valid        (b_tx_valid),
    .tx_ctl          (b_tx_ctl),
    .tx_data         (b_tx_data),
    .tx_credit       (b_tx_credit),
    .request         ({queue_request[2][1], queue_request[0][0]}),
    .request_channel ({queue_request_channel[2][1], queue_request_channel[0][0]}),
    .consume         ({queue_consume[2][1], queue_consume[0][0]}),
    .consume_channel ({queue_channel[2], queue_channel[0]}),
    .consume_beats   ({queue_beats[2], queue_beats[0]}),
    .header          ({queue_header[2], queue_header[0]}),
    .read_data       ({br_read_data, a_read_data}),
    .grant           (tx_grant[1]),
    .mask            (tx_mask[1])
  );

  htt_tx u_tx_br (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .tx_valid        (br_in_valid),
    .tx_ctl          (br_in_ctl),
    .tx_data         (br_in_data),
    .tx_credit       (br_in_credit),
    .request         ({queue_request[1][1], queue_request[0][1]}),
    .request_channel ({queue_request_channel[1][1], queue_request_channel[0][1]}),
    .consume         ({queue_consume[1][1], queue_consume[0][1]}),
    .consume_channel ({queue_channel[1], queue_channel[0]}),
    .consume_beats   ({queue_beats[1], queue_beats[0]}),
    .header          ({queue_header[1], queue_header[0]}),
    .read_data       ({b_read_data, a_read_data}),
    .grant           (tx_grant[2]),
    .mask            (tx_mask[2])
  );

  // ---------------------------------------------------------------------------
  // Source tags
  // ---------------------------------------------------------------------------

  htt_tags u_tags (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lookup_unit       (lookup_unit),
    .lookup_tag        (lookup_tag),
    .lookup_hit        (lookup_hit),
    .lookup_bridge_tag (lookup_bridge_tag),
    .free              (tag_free),
    .free_unit         (tag_free_unit),
    .free_tag          (tag_free_tag),
    .assign_valid      (tag_assign),
    .assign_unit       (tag_assign_unit),
    .assign_tag        (tag_assign_tag),
    .assign_bridge_tag (tag_assign_bridge_tag),
    .tag_ok            (tag_ok),
    .offer             (tag_offer),
    .request_consume   ({queue_consume[1][1], queue_consume[0][1]}),
    .request_nonposted ({queue_channel[1][1], queue_channel[0][1]}),
    .response_consume  (queue_consume[2]),
    .response_response (queue_channel[2][2]),
    .outstanding_count (tags_outstanding),
    .reads_pending     (bridge_reads_pending)
  );

endmodule
