-- ============================================================================
-- htt_messages.m
-- Packets, credits and bridge tags through the tunnel
-- ============================================================================

-- Side A faces the host. Sources: u_q_a (a_rx), u_q_b (b_rx), u_q_br (br_out).
-- Ports: a_tx (from u_q_b and u_q_br), b_tx and br_in (both from u_q_a).
-- Every step is one message event. The bridge writes and reads the host, the
-- far side reads the host, and the host writes the far side, answers every
-- read and sends one response that matches no tag.

const
  DEPTH         : 2;    -- the ghost order holds two entries a channel
  CREDITS       : 1;    -- partner buffers behind each transmit channel
  TAGS          : 2;
  BRIDGE_READS  : 3;
  BRIDGE_WRITES : 1;
  HOST_WRITES   : 1;
  STRAYS        : 1;

  -- rules under test
  AGE_COLUMN_CLEAR : true;

  POSTED    : 0;
  NONPOSTED : 1;
  RESPONSE  : 2;

  HOST_RX   : 0;   -- u_q_a
  FAR_RX    : 1;   -- u_q_b
  BRIDGE_RX : 2;   -- u_q_br

  A_TX      : 0;
  B_TX      : 1;
  BR_IN     : 2;

  FAR_READ  : BRIDGE_READS;
  ENTRIES   : 3 * DEPTH;
  NONE      : 3 * DEPTH;

type
  source_t  : 0..2;
  port_t    : 0..2;
  channel_t : 0..2;
  slot_t    : 0..DEPTH-1;
  entry_t   : 0..ENTRIES-1;
  ref_t     : 0..ENTRIES;
  tag_t     : 0..TAGS-1;
  read_t    : 0..BRIDGE_READS;
  credit_t  : 0..CREDITS;
  room_t    : 0..DEPTH;

  -- queued at its requester's source, at the responder, answered (response
  -- in the tunnel), complete
  phase_t   : enum { UNSENT, QUEUED, SERVED, ANSWERED, DONE };

  entry_rec : record
    valid   : boolean;
    pending : boolean;
    dest    : port_t;
    passpw  : boolean;
    read    : read_t;     -- the read a request or response belongs to
    wait    : array [slot_t] of boolean;
    older   : array [slot_t] of boolean;
    before  : array [slot_t] of boolean;   -- ghost: posted entries still ahead
  end;

  queue_rec : record
    entry   : array [entry_t] of entry_rec;
    first   : array [channel_t] of slot_t; -- ghost: older entry of a channel
    room    : array [channel_t] of room_t; -- credits the partner holds
  end;

  port_rec : record
    credit  : array [channel_t] of credit_t;
    inbox   : array [channel_t] of credit_t;
  end;

  read_rec : record
    phase   : phase_t;
    tag     : tag_t;      -- core tag while the read is outstanding
  end;

  tracker_rec : record
    busy    : boolean;
    read    : read_t;     -- the bridge's own tag, recorded at the pick
  end;

var
  queue   : array [source_t] of queue_rec;
  port    : array [port_t] of port_rec;
  reads   : array [read_t] of read_rec;
  tracker : array [tag_t] of tracker_rec;
  bridge_writes : 0..BRIDGE_WRITES;
  host_writes   : 0..HOST_WRITES;
  strays        : 0..STRAYS;
  dropped       : 0..STRAYS;

-- ============================================================================
-- Queue
-- ============================================================================

function free_slot(s: source_t; c: channel_t): ref_t;
begin
  for k: slot_t do
    if !queue[s].entry[c*DEPTH + k].valid then return c*DEPTH + k; end;
  end;
  return NONE;
end;

-- a packet lands: wait row, age row and the ghost order
procedure land(s: source_t; c: channel_t; d: port_t; pw: boolean; r: read_t);
var
  e     : ref_t;
  other : entry_t;
begin
  assert queue[s].room[c] > 0 "packet sent to the tunnel without a credit";
  queue[s].room[c] := queue[s].room[c] - 1;
  e := free_slot(s, c);
  assert e != NONE "no free entry for a credited packet";
  other := c*DEPTH + (1 - e % DEPTH);

  alias x: queue[s].entry[e] do
    x.valid := true;
    x.pending := true;
    x.dest := d;
    x.passpw := pw;
    if c != POSTED then
      x.read := r;
      for j: slot_t do
        x.wait[j] := !pw & queue[s].entry[j].valid & queue[s].entry[j].pending;
        if !pw then
          x.before[j] := queue[s].entry[j].valid & queue[s].entry[j].pending;
        end;
      end;
    end;
    for k: slot_t do
      x.older[k] := c*DEPTH + k != e
                    & queue[s].entry[c*DEPTH + k].valid
                    & queue[s].entry[c*DEPTH + k].pending;
    end;
  end;

  if queue[s].entry[other].valid & queue[s].entry[other].pending then
    queue[s].first[c] := other % DEPTH;
    if AGE_COLUMN_CLEAR then
      queue[s].entry[other].older[e % DEPTH] := false;
    end;
  end;
end;

function head(s: source_t; c: channel_t; d: port_t): ref_t;
begin
  for k: slot_t do
    alias x: queue[s].entry[c*DEPTH + k] do
      if x.valid & x.pending & x.dest = d
         & forall j: slot_t do
             j = k
             | !queue[s].entry[c*DEPTH + j].valid
             | !queue[s].entry[c*DEPTH + j].pending
             | queue[s].entry[c*DEPTH + j].dest != d
             | !x.older[j]
           end then
        return c*DEPTH + k;
      end;
    end;
  end;
  return NONE;
end;

function free_tag(): 0..TAGS;
begin
  for t: tag_t do
    if !tracker[t].busy then return t; end;
  end;
  return TAGS;
end;

function may_go(s: source_t; c: channel_t; d: port_t): boolean;
var e: ref_t;
begin
  e := head(s, c, d);
  if e = NONE then return false; end;
  if port[d].credit[c] = 0 then return false; end;
  if c != POSTED & exists j: slot_t do queue[s].entry[e].wait[j] end then return false; end;
  if s = BRIDGE_RX & c = NONPOSTED & free_tag() = TAGS then return false; end;
  return true;
end;

procedure release(s: source_t; e: entry_t);
begin
  undefine queue[s].entry[e];
  queue[s].entry[e].valid := false;
  queue[s].room[e / DEPTH] := queue[s].room[e / DEPTH] + 1;
end;

-- ============================================================================
-- Partners receiving
-- ============================================================================

procedure deliver(s: source_t; c: channel_t; d: port_t; r: read_t);
begin
  if c = NONPOSTED then
    assert d = A_TX "read delivered away from the host";
    assert reads[r].phase = QUEUED "host sees a read it does not expect";
    if r != FAR_READ then
      assert forall q: read_t do
               q = FAR_READ | q = r | reads[q].phase != SERVED | reads[q].tag != reads[r].tag
             end "host sees one tag on two outstanding reads";
    end;
    reads[r].phase := SERVED;
  elsif c = RESPONSE then
    assert reads[r].phase = ANSWERED "response that its requester does not expect";
    if r = FAR_READ then
      assert d = B_TX "far-side response delivered to the wrong port";
    else
      assert d = BR_IN "bridge response delivered to the wrong port";
    end;
    reads[r].phase := DONE;
  end;
end;

-- ============================================================================
-- Tunnel
-- ============================================================================

ruleset s: source_t; c: channel_t; d: port_t do
  rule "pick"
    may_go(s, c, d)
  ==>
  var
    e     : entry_t;
    other : entry_t;
    r     : read_t;
    t     : tag_t;
  begin
    e := head(s, c, d);
    other := c*DEPTH + (1 - e % DEPTH);

    -- order
    alias x: queue[s].entry do
      if x[other].valid & x[other].pending & x[other].dest = d then
        assert queue[s].first[c] = e % DEPTH "channel order to one destination broken";
      end;
      if c != POSTED & !x[e].passpw then
        assert forall j: slot_t do !x[e].before[j] end
          "request or response passes an earlier posted write";
      end;
    end;

    -- credit
    assert port[d].credit[c] > 0 "packet sent without a credit";
    port[d].credit[c] := port[d].credit[c] - 1;
    assert port[d].inbox[c] < CREDITS "partner buffer overrun";
    port[d].inbox[c] := port[d].inbox[c] + 1;

    -- bridge tag
    if c != POSTED then
      r := queue[s].entry[e].read;
    end;
    if s = BRIDGE_RX & c = NONPOSTED then
      t := free_tag();
      tracker[t].busy := true;
      tracker[t].read := r;
      reads[r].tag := t;
    end;

    if c != POSTED then
      deliver(s, c, d, r);
    else
      deliver(s, c, d, 0);
    end;

    queue[s].entry[e].pending := false;
    undefine queue[s].entry[e].dest;
    undefine queue[s].entry[e].passpw;
    undefine queue[s].entry[e].read;
    undefine queue[s].entry[e].wait;
    undefine queue[s].entry[e].older;
    undefine queue[s].entry[e].before;
    undefine queue[s].first[c];
    if c = POSTED then
      for g: entry_t do
        if g / DEPTH != POSTED & queue[s].entry[g].valid & queue[s].entry[g].pending then
          queue[s].entry[g].wait[e] := false;
          if !queue[s].entry[g].passpw then
            queue[s].entry[g].before[e] := false;
          end;
        end;
      end;
    end;

    -- a packet without data frees its entry at the pick
    if c = NONPOSTED then
      release(s, e);
    end;
  end;
end;

-- last data beat read from the buffer
ruleset s: source_t; e: entry_t do
  rule "entry released"
    queue[s].entry[e].valid & !queue[s].entry[e].pending
  ==>
  begin
    release(s, e);
  end;
end;

ruleset d: port_t; c: channel_t do
  rule "partner returns a credit"
    port[d].inbox[c] > 0
  ==>
  begin
    port[d].inbox[c] := port[d].inbox[c] - 1;
    port[d].credit[c] := port[d].credit[c] + 1;
  end;
end;

-- ============================================================================
-- Partners sending
-- ============================================================================

rule "bridge posted write"
  bridge_writes < BRIDGE_WRITES & queue[BRIDGE_RX].room[POSTED] > 0
==>
begin
  bridge_writes := bridge_writes + 1;
  land(BRIDGE_RX, POSTED, A_TX, false, 0);
end;

ruleset r: read_t; pw: boolean do
  rule "bridge read"
    r != FAR_READ & reads[r].phase = UNSENT
    & (r = 0 | reads[r - 1].phase != UNSENT)
    & queue[BRIDGE_RX].room[NONPOSTED] > 0
  ==>
  begin
    reads[r].phase := QUEUED;
    land(BRIDGE_RX, NONPOSTED, A_TX, pw, r);
  end;
end;

rule "far-side read"
  reads[FAR_READ].phase = UNSENT & queue[FAR_RX].room[NONPOSTED] > 0
==>
begin
  reads[FAR_READ].phase := QUEUED;
  land(FAR_RX, NONPOSTED, A_TX, false, FAR_READ);
end;

rule "host posted write to the far side"
  host_writes < HOST_WRITES & queue[HOST_RX].room[POSTED] > 0
==>
begin
  host_writes := host_writes + 1;
  land(HOST_RX, POSTED, B_TX, false, 0);
end;

-- A response with the Bridge bit is matched on its tag as it is accepted. The
-- tag is freed then, and the response carries the bridge's own tag onwards.
procedure bridge_response(t: tag_t; pw: boolean; var matched: boolean);
var owner: read_t;
begin
  assert queue[HOST_RX].room[RESPONSE] > 0 "packet sent to the tunnel without a credit";
  matched := tracker[t].busy;
  if matched then
    owner := tracker[t].read;
    tracker[t].busy := false;
    undefine tracker[t].read;
    land(HOST_RX, RESPONSE, BR_IN, pw, owner);
  else
    dropped := dropped + 1;
  end;
end;

-- the host answers in any order
ruleset r: read_t; pw: boolean do
  rule "host response"
    reads[r].phase = SERVED & queue[HOST_RX].room[RESPONSE] > 0
  ==>
  var matched: boolean;
  begin
    reads[r].phase := ANSWERED;
    if r = FAR_READ then
      land(HOST_RX, RESPONSE, B_TX, pw, r);
    else
      bridge_response(reads[r].tag, pw, matched);
      assert matched "response to an outstanding read dropped";
      undefine reads[r].tag;
    end;
  end;
end;

ruleset t: tag_t do
  rule "host response matching no tag"
    strays < STRAYS & !tracker[t].busy & queue[HOST_RX].room[RESPONSE] > 0
  ==>
  var matched: boolean;
  begin
    strays := strays + 1;
    bridge_response(t, false, matched);
    assert !matched "unmatched response accepted";
  end;
end;

-- Every other step uses up a packet, a stage or a buffer, so the only cycle is
-- this one. A state with no step enabled is a deadlock, and a run without one
-- completes every read.
rule "finished"
  bridge_writes = BRIDGE_WRITES
  & host_writes = HOST_WRITES & strays = STRAYS
  & (forall r: read_t do reads[r].phase = DONE end)
  & (forall s: source_t do forall e: entry_t do !queue[s].entry[e].valid end end)
==>
begin
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate
begin
  for s: source_t do
    for e: entry_t do
      undefine queue[s].entry[e];
      queue[s].entry[e].valid := false;
    end;
    undefine queue[s].first;
    for c: channel_t do
      queue[s].room[c] := DEPTH;
    end;
  end;
  for d: port_t do
    for c: channel_t do
      port[d].credit[c] := CREDITS;
      port[d].inbox[c] := 0;
    end;
  end;
  for r: read_t do
    reads[r].phase := UNSENT;
    undefine reads[r].tag;
  end;
  for t: tag_t do
    tracker[t].busy := false;
    undefine tracker[t].read;
  end;
  bridge_writes := 0;
  host_writes := 0;
  strays := 0;
  dropped := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every unmatched response dropped and counted"
  dropped = strays;

invariant "no receive credit lost or doubled"
  forall s: source_t do forall c: channel_t do
    queue[s].room[c]
      + (queue[s].entry[c*DEPTH].valid ? 1 : 0)
      + (queue[s].entry[c*DEPTH + 1].valid ? 1 : 0) = DEPTH
  end end;

invariant "no transmit credit lost or doubled"
  forall d: port_t do forall c: channel_t do
    port[d].credit[c] + port[d].inbox[c] = CREDITS
  end end;

invariant "each tag owned by at most one read"
  forall t: tag_t do
    tracker[t].busy
      -> (tracker[t].read != FAR_READ
          & reads[tracker[t].read].phase = SERVED
          & reads[tracker[t].read].tag = t)
  end
  & forall r: read_t do
    (r != FAR_READ & reads[r].phase = SERVED)
      -> (tracker[reads[r].tag].busy & tracker[reads[r].tag].read = r)
  end;

invariant "wait bits match the posted entries still ahead"
  forall s: source_t do forall i: entry_t do forall j: slot_t do
    (i / DEPTH != POSTED & queue[s].entry[i].valid & queue[s].entry[i].pending
     & !queue[s].entry[i].passpw)
    -> queue[s].entry[i].wait[j] = queue[s].entry[i].before[j]
  end end end;

invariant "age bits follow arrival order"
  forall s: source_t do forall c: channel_t do forall k: slot_t do
    (queue[s].entry[c*DEPTH + k].valid & queue[s].entry[c*DEPTH + k].pending
     & queue[s].entry[c*DEPTH + 1 - k].valid & queue[s].entry[c*DEPTH + 1 - k].pending)
    -> queue[s].entry[c*DEPTH + k].older[1 - k] = (queue[s].first[c] = 1 - k)
  end end end;

