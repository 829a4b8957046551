// ============================================================================
// htt_model.sv
// Reference model of the tunnel core for the scoreboard
// ============================================================================

package htt_model_pkg;

  // --------------------------------------------------------------------------
  // Ports, channels and commands
  // --------------------------------------------------------------------------

  localparam int PORT_A  = 0;
  localparam int PORT_B  = 1;
  localparam int PORT_BR = 2;

  localparam int VC_POSTED    = 0;
  localparam int VC_NONPOSTED = 1;
  localparam int VC_RESPONSE  = 2;

  localparam int DROP_NONE   = 0;
  localparam int DROP_CMD    = 1;
  localparam int DROP_RESP   = 2;
  localparam int DROP_BRIDGE = 3;

  localparam bit [5:0] CMD_POSTED_WRITE = 6'b101100;
  localparam bit [5:0] CMD_WRITE        = 6'b001100;
  localparam bit [5:0] CMD_READ         = 6'b010100;
  localparam bit [5:0] CMD_FLUSH        = 6'b000010;
  localparam bit [5:0] CMD_READ_RESP    = 6'b110000;
  localparam bit [5:0] CMD_TARGET_DONE  = 6'b110011;

  // A tag freed by a response may still look busy to the core for a few
  // cycles after the response's header reaches the pins.
  localparam int TAG_FREE_SLACK = 12;

  // A channel counts as able to go only this many cycles after every condition
  // seen at the pins holds, which covers the pick three cycles before the pins.
  localparam int TURN_SLACK  = 10;
  localparam longint NEVER   = 64'h3fffffffffffffff;

  typedef enum int {
    KIND_POSTED_WRITE,
    KIND_WRITE,
    KIND_READ,
    KIND_FLUSH,
    KIND_READ_RESPONSE,
    KIND_TARGET_DONE,
    KIND_UNKNOWN
  } kind_t;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  function automatic kind_t decode_kind(bit [5:0] command);
    if (command[5:3] == 3'b101) return KIND_POSTED_WRITE;
    if (command[5:3] == 3'b001) return KIND_WRITE;
    if (command[5:4] == 2'b01)  return KIND_READ;
    if (command == 6'b000010)   return KIND_FLUSH;
    if (command == 6'b110000)   return KIND_READ_RESPONSE;
    if (command == 6'b110011)   return KIND_TARGET_DONE;
    return KIND_UNKNOWN;
  endfunction

  function automatic int decode_channel(bit [5:0] command);
    case (decode_kind(command))
      KIND_POSTED_WRITE:                 return VC_POSTED;
      KIND_WRITE, KIND_READ, KIND_FLUSH: return VC_NONPOSTED;
      KIND_READ_RESPONSE, KIND_TARGET_DONE: return VC_RESPONSE;
      default: begin
        // Atomic Read-Modify-Write (111101) is a non-posted request
        if (command == 6'b111101)   return VC_NONPOSTED;
        if (command[5:3] == 3'b110) return VC_RESPONSE;
        if (command[5:3] == 3'b111) return VC_POSTED;
        return VC_NONPOSTED;
      end
    endcase
  endfunction

  function automatic bit kind_is_request(kind_t kind);
    return kind inside {KIND_POSTED_WRITE, KIND_WRITE, KIND_READ, KIND_FLUSH};
  endfunction

  function automatic bit kind_is_response(kind_t kind);
    return kind inside {KIND_READ_RESPONSE, KIND_TARGET_DONE};
  endfunction

  function automatic int data_beats(bit [63:0] control);
    kind_t kind;
    kind = decode_kind(control[5:0]);
    if (!(kind inside {KIND_POSTED_WRITE, KIND_WRITE, KIND_READ_RESPONSE})) return 0;
    return int'(control[25:22]) / 4 + 1;
  endfunction

  // Request and response layouts
  function automatic bit [63:0] make_request(bit [5:0] command, bit [39:0] address, bit [4:0] unit_id,
                                             bit [4:0] source_tag, bit [3:0] count, bit pass_pw,
                                             bit [3:0] sequence_id);
    bit [63:0] control;
    control        = '0;
    control[5:0]   = command;
    control[7:6]   = sequence_id[3:2];
    control[12:8]  = unit_id;
    control[13]    = sequence_id[0];
    control[14]    = sequence_id[1];
    control[15]    = pass_pw;
    control[20:16] = source_tag;
    control[25:22] = count;
    control[63:26] = address[39:2];
    return control;
  endfunction

  function automatic bit [63:0] make_response(bit [5:0] command, bit [4:0] unit_id, bit [4:0] source_tag,
                                              bit [3:0] count, bit bridge, bit error, bit pass_pw,
                                              bit [37:0] reserved);
    bit [63:0] control;
    control        = '0;
    control[5:0]   = command;
    control[12:8]  = unit_id;
    control[13]    = error;
    control[14]    = bridge;
    control[15]    = pass_pw;
    control[20:16] = source_tag;
    control[25:22] = count;
    control[63:26] = reserved;
    return control;
  endfunction

  function automatic string port_name(int port, bit transmit);
    case (port)
      PORT_A:  return transmit ? "a_tx" : "a_rx";
      PORT_B:  return transmit ? "b_tx" : "b_rx";
      default: return transmit ? "br_in" : "br_out";
    endcase
  endfunction

  function automatic string channel_name(int channel);
    case (channel)
      VC_POSTED:    return "posted";
      VC_NONPOSTED: return "non-posted";
      default:      return "response";
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Packet
  // --------------------------------------------------------------------------

  class htt_packet;
    int unsigned id;
    int          source;
    bit [63:0]   control;
    bit [127:0]  beats[$];
    longint      send_at;

    kind_t       kind;
    int          channel;
    bit          pass_pw;
    int          drop_reason;
    bit [2:0]    destinations;
    int          destination;
    bit          replace_tag;
    bit          restore_tag;
    bit [4:0]    bridge_tag;
    int          unit_index;
    int          passed_over;
    longint      arrival;
    longint      departure;
    longint      finish;
    int          beats_seen;

    function new(int source, bit [63:0] control);
      this.source      = source;
      this.control     = control;
      this.send_at     = 0;
      this.kind        = decode_kind(control[5:0]);
      this.channel     = decode_channel(control[5:0]);
      this.pass_pw     = control[15];
      this.drop_reason = DROP_NONE;
      this.destinations = '0;
      this.destination = -1;
      this.replace_tag = 0;
      this.restore_tag = 0;
      this.bridge_tag  = '0;
      this.unit_index  = -1;
      this.passed_over = 0;
      this.arrival     = -1;
      this.departure   = -1;
      this.finish      = -1;
      this.beats_seen  = 0;
    endfunction

    function int beat_count();
      return data_beats(control);
    endfunction

    function string describe();
      return $sformatf("#%0d %s cmd=%b ctl=%016h vc=%s beats=%0d arrived=%0d", id, port_name(source, 0),
                       control[5:0], control, channel_name(channel), beats.size(), arrival);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------

  class htt_model;
    int          depth;
    longint      now;
    int          errors;
    int          error_limit;

    // configuration
    bit          host_side;
    bit [4:0]    unit_id[2];
    bit [27:0]   window_base[16];
    bit [27:0]   window_limit[16];
    bit          window_enable[16];
    bit          host_side_changing;

    // error counters
    int          err_cmd;
    int          err_resp;
    int          err_bridge;

    // bridge tags
    bit          tag_busy[2][32];
    bit [4:0]    tag_bridge[2][32];
    longint      tag_freed[2][32];
    longint      tag_short[2];

    // set by the testbench: cycle since which each transmit port has held
    // credits enough to send in each channel, NEVER while it has not
    longint      credit_since[3][3];

    // packets in the core, by source in arrival order; four rows, because queue
    // methods on a variable index into any other size fail in Verilator 5.046
    htt_packet   live[4][$];
    htt_packet   streaming[3];
    int unsigned next_id;

    // entries released, by source and channel, since the last reset
    longint      released[3][3];
    int          bridge_requests_pending;

    // counts for reports
    longint      delivered;
    longint      dropped;
    longint      lost;
    longint      turns_checked;

    function new(int depth);
      this.depth       = depth;
      this.errors      = 0;
      this.error_limit = 20;
      this.now         = 0;
      this.next_id     = 1;
      this.delivered   = 0;
      this.dropped     = 0;
      this.lost        = 0;
      this.turns_checked = 0;
      reset(0);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR cycle %0d: %s", now, message);
    endfunction

    // ------------------------------------------------------------------------
    // Reset of the clk domain
    // ------------------------------------------------------------------------

    function void reset(longint cycle);
      for (int source = 0; source < 3; source++) begin
        lost += live[source].size();
        live[source].delete();
        streaming[source] = null;
        for (int channel = 0; channel < 3; channel++)
          released[source][channel] = 0;
      end
      host_side          = 0;
      host_side_changing = 0;
      unit_id[0]         = 5'd1;
      unit_id[1]         = 5'd2;
      for (int w = 0; w < 16; w++) begin
        window_base[w]   = '0;
        window_limit[w]  = '0;
        window_enable[w] = 0;
      end
      err_cmd    = 0;
      err_resp   = 0;
      err_bridge = 0;
      for (int u = 0; u < 2; u++) begin
        tag_short[u] = cycle;
        for (int t = 0; t < 32; t++) begin
          tag_busy[u][t]   = 0;
          tag_bridge[u][t] = '0;
          tag_freed[u][t]  = cycle;
        end
      end
      for (int p = 0; p < 3; p++)
        for (int c = 0; c < 3; c++)
          credit_since[p][c] = NEVER;
      bridge_requests_pending = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Routing
    // ------------------------------------------------------------------------

    function bit window_claims(bit [27:0] page);
      for (int w = 0; w < 16; w++)
        if (window_enable[w] && window_base[w] <= page && page <= window_limit[w])
          return 1;
      return 0;
    endfunction

    function int unit_index_of(bit [4:0] id);
      if (id == unit_id[0]) return 0;
      if (id == unit_id[1]) return 1;
      return -1;
    endfunction

    // Destination under a given host side; -1 for a drop, with its reason
    function int route(htt_packet packet, bit host, output int reason);
      int host_port;
      int far_port;
      host_port = host ? PORT_B : PORT_A;
      far_port  = host ? PORT_A : PORT_B;
      reason    = DROP_NONE;
      if (packet.kind == KIND_UNKNOWN) begin
        reason = DROP_CMD;
        return -1;
      end
      if (packet.source == PORT_BR) begin
        if (unit_index_of(packet.control[12:8]) < 0 || packet.kind == KIND_WRITE) begin
          reason = DROP_BRIDGE;
          return -1;
        end
        return host_port;
      end
      if (packet.source != host_port)
        return host_port;
      if (kind_is_request(packet.kind))
        return window_claims(packet.control[63:36]) ? PORT_BR : far_port;
      if (packet.control[14] && unit_index_of(packet.control[12:8]) >= 0)
        return PORT_BR;
      return far_port;
    endfunction

    // ------------------------------------------------------------------------
    // Arrival of a whole packet at a receive port
    // ------------------------------------------------------------------------

    function void arrive(htt_packet packet, longint cycle);
      int destination;
      int reason;
      int alternative;
      int alternative_reason;

      packet.id      = next_id++;
      packet.arrival = cycle;
      // an unknown command is dropped with whatever data beats follow it
      if (packet.kind != KIND_UNKNOWN && packet.beats.size() != packet.beat_count())
        fail($sformatf("bench built %s with %0d beats", packet.describe(), packet.beats.size()));

      destination = route(packet, host_side, reason);

      // response to the bridge: the tag must be outstanding
      if (destination == PORT_BR && kind_is_response(packet.kind)) begin
        int u;
        int t;
        u = unit_index_of(packet.control[12:8]);
        t = packet.control[20:16];
        if (!tag_busy[u][t]) begin
          destination = -1;
          reason      = DROP_RESP;
        end else begin
          packet.restore_tag = 1;
          packet.bridge_tag  = tag_bridge[u][t];
          packet.unit_index  = u;
          tag_busy[u][t]     = 0;
          tag_freed[u][t]    = cycle;
          note_tags(u);
        end
      end

      if (destination < 0) begin
        packet.drop_reason = reason;
        dropped++;
        case (reason)
          DROP_CMD:    err_cmd    = (err_cmd    < 16'hffff) ? err_cmd + 1    : err_cmd;
          DROP_RESP:   err_resp   = (err_resp   < 16'hffff) ? err_resp + 1   : err_resp;
          default:     err_bridge = (err_bridge < 16'hffff) ? err_bridge + 1 : err_bridge;
        endcase
        released[packet.source][packet.channel]++;
        return;
      end

      packet.destinations[destination] = 1;

      // a host-side change in flight may route the packet either way
      if (host_side_changing) begin
        alternative = route(packet, !host_side, alternative_reason);
        if (alternative >= 0 && !(kind_is_response(packet.kind) && alternative == PORT_BR))
          packet.destinations[alternative] = 1;
      end

      if (packet.source == PORT_BR && packet.channel == VC_NONPOSTED) begin
        packet.replace_tag = 1;
        packet.unit_index  = unit_index_of(packet.control[12:8]);
      end

      live[packet.source].push_back(packet);
    endfunction

    // ------------------------------------------------------------------------
    // Departure: control beat on a transmit port
    // ------------------------------------------------------------------------

    function bit fits(htt_packet packet, bit [63:0] control);
      bit [63:0] mask;
      bit [63:0] expected;
      mask     = '1;
      expected = packet.control;
      if (packet.replace_tag) mask[20:16] = '0;
      if (packet.restore_tag) expected[20:16] = packet.bridge_tag;
      return (control & mask) == (expected & mask);
    endfunction

    function htt_packet header(int port, bit [63:0] control, longint cycle);
      htt_packet found;
      int        found_source;
      int        found_index;
      int        channel;
      bit        found_at_head;

      now     = cycle;
      channel = decode_channel(control[5:0]);
      found   = null;

      // rule 1: the packet must be the oldest of its source, channel and port
      for (int pass = 0; pass < 2 && found == null; pass++)
        for (int source = 0; source < 3 && found == null; source++) begin
          bit head;
          head = 1;
          foreach (live[source][i]) begin
            htt_packet packet;
            packet = live[source][i];
            if (packet.departure >= 0 || packet.channel != channel || !packet.destinations[port]) continue;
            if (fits(packet, control)) begin
              found         = packet;
              found_source  = source;
              found_index   = i;
              found_at_head = head;
              break;
            end
            head = 0;
            if (pass == 0) break;
          end
        end

      if (found == null) begin
        fail($sformatf("%s sent an unexpected control packet %016h (%s)", port_name(port, 1), control,
                       channel_name(channel)));
        return null;
      end
      if (!found_at_head)
        fail($sformatf("%s: %s overtook an older %s packet of its source for this port",
                       port_name(port, 1), found.describe(), channel_name(channel)));

      // rule 2: behind every earlier posted request of the source
      if (found.channel != VC_POSTED && !found.pass_pw) begin
        for (int i = 0; i < found_index; i++) begin
          htt_packet earlier;
          earlier = live[found_source][i];
          if (earlier.channel == VC_POSTED && (earlier.departure < 0 || earlier.departure >= cycle))
            fail($sformatf("%s: %s left before the earlier posted %s", port_name(port, 1), found.describe(),
                           earlier.describe()));
        end
      end

      found.departure   = cycle;
      found.destination = port;

      // bridge request: lowest free tag of its UnitID
      if (found.replace_tag) begin
        int u;
        int t;
        u = found.unit_index;
        t = control[20:16];
        if (tag_busy[u][t])
          fail($sformatf("%s: tag %0d of UnitID %0d given to %s while still outstanding", port_name(port, 1),
                         t, unit_id[u], found.describe()));
        for (int lower = 0; lower < t; lower++)
          if (!tag_busy[u][lower] && cycle - tag_freed[u][lower] > TAG_FREE_SLACK) begin
            fail($sformatf("%s: tag %0d given to %s while tag %0d of UnitID %0d was free", port_name(port, 1),
                           t, found.describe(), lower, unit_id[u]));
            break;
          end
        tag_busy[u][t]   = 1;
        tag_bridge[u][t] = found.control[20:16];
        note_tags(u);
      end

      // rule 4: channels to one port in turn
      check_turns(found, found_source, port, cycle);

      // host requests waiting for the bridge's answer
      if (port == PORT_BR && found.channel == VC_NONPOSTED)
        bridge_requests_pending++;
      if (found.source == PORT_BR && found.channel == VC_RESPONSE && bridge_requests_pending > 0)
        bridge_requests_pending--;

      if (found.beats.size() == 0)
        finish(found, cycle);
      else
        streaming[port] = found;
      return found;
    endfunction

    // ------------------------------------------------------------------------
    // Round robin between channels
    // ------------------------------------------------------------------------

    function int free_tags(int u);
      int count;
      count = 0;
      for (int t = 0; t < 32; t++)
        count += !tag_busy[u][t];
      return count;
    endfunction

    function void note_tags(int u);
      if (free_tags(u) < 3) tag_short[u] = now;
    endfunction

    // Cycle from which a packet could go at the head of its channel
    function longint able_since(htt_packet packet, int source, int port);
      longint since;
      since = packet.arrival + 3;
      if (credit_since[port][packet.channel] > since) since = credit_since[port][packet.channel];
      if (packet.replace_tag) begin
        if (free_tags(packet.unit_index) < 3) return NEVER;
        if (tag_short[packet.unit_index] + 1 > since) since = tag_short[packet.unit_index] + 1;
      end
      if (packet.channel != VC_POSTED && !packet.pass_pw)
        foreach (live[source][i]) begin
          htt_packet earlier;
          earlier = live[source][i];
          if (earlier == packet) break;
          if (earlier.channel != VC_POSTED) continue;
          if (earlier.departure < 0) return NEVER;
          if (earlier.departure > since) since = earlier.departure;
        end
      return since;
    endfunction

    // Every other channel able to go must be taken within two packets of its source to this port
    function void check_turns(htt_packet sent, int source, int port, longint cycle);
      for (int channel = 0; channel < 3; channel++) begin
        htt_packet head;
        if (channel == sent.channel) continue;
        head = null;
        foreach (live[source][i]) begin
          htt_packet packet;
          packet = live[source][i];
          if (packet.departure < 0 && packet.channel == channel && packet.destinations[port]) begin
            head = packet;
            break;
          end
        end
        if (head == null || $countones(head.destinations) != 1) continue;
        if (able_since(head, source, port) + TURN_SLACK > cycle) continue;
        head.passed_over++;
        turns_checked++;
        if (head.passed_over > 2)
          fail($sformatf("%s: %s passed over %0d times by other channels of its source", port_name(port, 1),
                         head.describe(), head.passed_over));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Data beat on a transmit port
    // ------------------------------------------------------------------------

    function void data_beat(int port, bit [127:0] beat, longint cycle);
      htt_packet packet;
      now    = cycle;
      packet = streaming[port];
      if (packet == null) begin
        fail($sformatf("%s sent a data beat outside a packet", port_name(port, 1)));
        return;
      end
      if (beat !== packet.beats[packet.beats_seen])
        fail($sformatf("%s: beat %0d of %s is %032h, expected %032h", port_name(port, 1), packet.beats_seen,
                       packet.describe(), beat, packet.beats[packet.beats_seen]));
      packet.beats_seen++;
      if (packet.beats_seen == packet.beats.size()) begin
        streaming[port] = null;
        finish(packet, cycle);
      end
    endfunction

    function void finish(htt_packet packet, longint cycle);
      packet.finish = cycle;
      released[packet.source][packet.channel]++;
      delivered++;
      foreach (live[packet.source][i])
        if (live[packet.source][i] == packet) begin
          live[packet.source].delete(i);
          break;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function int outstanding_tags();
      int count;
      count = 0;
      for (int u = 0; u < 2; u++)
        for (int t = 0; t < 32; t++)
          count += tag_busy[u][t];
      return count;
    endfunction

    function int packets_in_core();
      return live[0].size() + live[1].size() + live[2].size();
    endfunction

    // Guarded writes must fail while this holds
    function bit guard_busy();
      return outstanding_tags() != 0 || packets_in_core() != 0 || bridge_requests_pending != 0;
    endfunction

    // Value a read returns while the core is quiet
    function bit [31:0] read_value(bit [11:0] address);
      bit [9:0] word;
      word = address[11:2];
      if (word >= 10'h040 && word < 10'h080) begin
        int w;
        w = (word - 10'h040) / 4;
        case (word[1:0])
          2'd0:    return {4'h0, window_base[w]};
          2'd1:    return {4'h0, window_limit[w]};
          2'd2:    return {31'h0, window_enable[w]};
          default: return '0;
        endcase
      end
      case (word)
        10'h000: return 32'h48540001;
        10'h001: return {31'h0, host_side};
        10'h002: return {19'h0, unit_id[1], 3'h0, unit_id[0]};
        10'h003: return {21'h0, bridge_requests_pending != 0, 1'b0, packets_in_core() != 0,
                         1'b0, 7'(outstanding_tags())};
        10'h004: return {16'h0, 16'(err_cmd)};
        10'h005: return {16'h0, 16'(err_resp)};
        10'h006: return {16'h0, 16'(err_bridge)};
        default: return '0;
      endcase
    endfunction

    function bit is_guarded(bit [11:0] address);
      return address[11:2] == 10'h001 || address[11:2] == 10'h002;
    endfunction

    // Effect of a write that landed
    function void write_value(bit [11:0] address, bit [31:0] data);
      bit [9:0] word;
      word = address[11:2];
      if (word >= 10'h040 && word < 10'h080) begin
        int w;
        w = (word - 10'h040) / 4;
        case (word[1:0])
          2'd0: window_base[w]   = data[27:0];
          2'd1: window_limit[w]  = data[27:0];
          2'd2: window_enable[w] = data[0];
          default: ;
        endcase
        return;
      end
      case (word)
        10'h001: host_side  = data[0];
        10'h002: begin
          unit_id[0] = data[4:0];
          unit_id[1] = data[12:8];
        end
        10'h004: err_cmd    = 0;
        10'h005: err_resp   = 0;
        10'h006: err_bridge = 0;
        default: ;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // End of test
    // ------------------------------------------------------------------------

    function void report_stuck();
      for (int source = 0; source < 3; source++)
        foreach (live[source][i])
          if (i < 8)
            fail($sformatf("never delivered: %s dest=%b departed=%0d", live[source][i].describe(),
                           live[source][i].destinations, live[source][i].departure));
    endfunction
  endclass

endpackage
