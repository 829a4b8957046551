-- ============================================================================
-- htt_pick.m
-- Pick, grant and credit pipeline, cycle by cycle
-- ============================================================================

-- The queue is u_q_br. Its destination 0 is a_tx, shared with u_q_b, and its
-- destination 1 is b_tx, whose other source (u_q_a) stays idle. u_q_b is cut
-- down to its request flag and its posted picks at a_tx, both free. One "clock"
-- rule is one cycle, and the partners act between clocks.

const
  DEPTH          : 2;    -- the ghost order holds two entries a channel
  HELD           : 3;    -- packets in the queue, picked or not
  TAGS           : 1;
  CREDITS        : 1;
  REVOKE_AFTER   : 4;
  POSTED_BEATS   : 2;
  REQUEST_BEATS  : 0;
  RESPONSE_BEATS : 1;
  MAX_BEATS      : 2;    -- the port check below holds for two beats at most

  -- rules under test
  WAIT_SKIPS_DEPARTING : true;
  AGE_COLUMN_CLEAR     : true;
  MASK_AFTER_CONSUME   : true;

  POSTED    : 0;
  NONPOSTED : 1;
  RESPONSE  : 2;
  SHARED    : 0;
  OWN       : 1;
  OTHER     : 0;
  QUEUE     : 1;
  ENTRIES   : 3 * DEPTH;
  NONE      : 3 * DEPTH;

type
  side_t    : 0..1;
  port_t    : 0..1;
  channel_t : 0..2;
  slot_t    : 0..DEPTH-1;
  entry_t   : 0..ENTRIES-1;
  ref_t     : 0..ENTRIES;
  beats_t   : 0..MAX_BEATS;
  pair_t    : 0..5;
  credit_t  : 0..CREDITS;

  entry_rec : record
    valid   : boolean;
    pending : boolean;
    dest    : port_t;
    passpw  : boolean;
    wait    : array [slot_t] of boolean;
    older   : array [slot_t] of boolean;
    before  : array [slot_t] of boolean;   -- ghost: posted entries still ahead
  end;

  offer_rec : record
    full    : boolean;
    channel : channel_t;
    dest    : port_t;
    passpw  : boolean;
  end;

  consume_rec : record
    valid   : boolean;
    dest    : port_t;
    channel : channel_t;
  end;

  queue_rec : record
    entry   : array [entry_t] of entry_rec;
    offer   : offer_rec;
    req     : array [port_t] of boolean;
    waits   : array [port_t] of array [channel_t] of boolean;
    last    : array [port_t] of boolean;
    rr      : pair_t;
    left    : beats_t;
    reading : entry_t;
    consume : consume_rec;
    first   : array [channel_t] of slot_t;  -- ghost: older entry of a channel
    owed    : 0..ENTRIES+1;                 -- ghost: packets not yet picked
  end;

  other_rec : record
    req     : boolean;
    last    : boolean;
    consume : consume_rec;
  end;

  port_rec : record
    holder  : side_t;
    valid   : boolean;
    mask    : array [channel_t] of boolean;
    credit  : array [channel_t] of credit_t;
    held    : array [channel_t] of credit_t;
    full    : beats_t;
    stuck   : 0..REVOKE_AFTER-1;
    revoked : boolean;
    late    : boolean;   -- ghost: a two-beat packet was picked two cycles ago
  end;

var
  queue : queue_rec;
  other : other_rec;
  port  : array [port_t] of port_rec;
  tags  : 0..TAGS;

-- ============================================================================
-- Functions
-- ============================================================================

function beats_of(c: channel_t): beats_t;
begin
  if c = POSTED then return POSTED_BEATS;
  elsif c = NONPOSTED then return REQUEST_BEATS;
  else return RESPONSE_BEATS;
  end;
end;

function req_at(p: port_t; k: side_t): boolean;
begin
  if k = QUEUE then return queue.req[p];
  elsif p = SHARED then return other.req;
  else return false;
  end;
end;

-- packets the bridge sends in this model
function on_menu(c: channel_t; d: port_t; pw: boolean): boolean;
begin
  if c = POSTED then return !pw; end;
  if d = OWN then return false; end;
  return (c = NONPOSTED & !pw) | (c = RESPONSE & pw);
end;

function row_clear(e: entry_t): boolean;
begin
  return e / DEPTH = POSTED
       | forall j: slot_t do !queue.entry[e].wait[j] end;
end;

function head(c: channel_t; d: port_t): ref_t;
var found: ref_t;
begin
  found := NONE;
  for k: slot_t do
    alias e: queue.entry[c*DEPTH + k] do
      if found = NONE & e.valid & e.pending & e.dest = d then
        if forall j: slot_t do
             j = k
             | !queue.entry[c*DEPTH + j].valid
             | !queue.entry[c*DEPTH + j].pending
             | queue.entry[c*DEPTH + j].dest != d
             | !e.older[j]
           end then
          found := c*DEPTH + k;
        end;
      end;
    end;
  end;
  return found;
end;

function may_go(d: port_t; c: channel_t): boolean;
var h: ref_t;
begin
  if !(port[d].valid & port[d].holder = QUEUE) then return false; end;
  if !queue.req[d] | queue.last[d] | queue.left > 1 then return false; end;
  if !port[d].mask[c] then return false; end;
  if c = NONPOSTED & tags = 0 then return false; end;
  h := head(c, d);
  if h = NONE then return false; end;
  return row_clear(h);
end;

-- a source waits on a channel if it has an eligible head there; u_q_b sends
-- posted writes alone
function waits_at(p: port_t; k: side_t; c: channel_t): boolean;
begin
  if k = QUEUE then return queue.waits[p][c];
  elsif p = SHARED then return other.req & c = POSTED;
  else return false;
  end;
end;

-- the other source could send with a credit in hand
function other_has_credit(p: port_t; k: side_t): boolean;
begin
  return exists c: channel_t do waits_at(p, k, c) & port[p].mask[c] end;
end;

function other_may_go(c: channel_t): boolean;
begin
  return port[SHARED].valid & port[SHARED].holder = OTHER
         & other.req & !other.last & port[SHARED].mask[c];
end;

function pending_count(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if queue.entry[e].valid & queue.entry[e].pending then n := n + 1; end;
  end;
  return n;
end;

function valid_count(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if queue.entry[e].valid then n := n + 1; end;
  end;
  return n;
end;

function consume_for(p: port_t; c: channel_t): 0..1;
begin
  if queue.consume.valid & queue.consume.dest = p & queue.consume.channel = c then
    return 1;
  end;
  if p = SHARED & other.consume.valid & other.consume.channel = c then
    return 1;
  end;
  return 0;
end;

procedure release(e: entry_t);
begin
  assert queue.entry[e].valid & !queue.entry[e].pending "released entry still pending";
  undefine queue.entry[e];
  queue.entry[e].valid := false;
end;

-- a header leaves three cycles after its pick and its beats follow it
procedure check_port(p: port_t; c: channel_t);
begin
  assert port[p].credit[c] - consume_for(p, c) >= 1 "pick without a credit";
  if queue.consume.valid & queue.consume.dest = p then
    assert beats_of(queue.consume.channel) = 0 "transmit port carries two beats in one cycle";
  end;
  if p = SHARED & other.consume.valid then
    assert beats_of(other.consume.channel) = 0 "transmit port carries two beats in one cycle";
  end;
  assert !port[p].late "transmit port carries two beats in one cycle";
end;

-- ============================================================================
-- Clock
-- ============================================================================

-- move 1: u_q_b picks a posted write at a_tx
ruleset move: 0..1 do
rule "clock"
  move = 0 | other_may_go(move - 1)
==>
var
  picked    : boolean;
  pick_e    : entry_t;
  pick_d    : port_t;
  pick_c    : channel_t;
  req_next  : array [port_t] of boolean;
  waits_next : array [port_t] of array [channel_t] of boolean;
  new_wait  : array [slot_t] of boolean;
  new_older : array [slot_t] of boolean;
  new_slot  : slot_t;
  new_first : ref_t;
  seen      : array [port_t] of ref_t;
  pair      : pair_t;
  d         : port_t;
  c         : channel_t;
  e         : entry_t;
  other_e   : entry_t;
  found     : boolean;
  just      : boolean;
  spare     : beats_t;
  h         : side_t;
  rh        : boolean;
  ro        : boolean;
  holder    : array [port_t] of side_t;
  valid     : array [port_t] of boolean;
  count     : array [channel_t] of credit_t;
begin
  -- pick, round robin over destination and channel
  picked := false;
  for step := 1 to 6 do
    pair := (queue.rr + step) % 6;
    d := pair / 3;
    c := pair % 3;
    if !picked & may_go(d, c) then
      picked := true;
      pick_e := head(c, d);
      pick_d := d;
      pick_c := c;
    end;
  end;

  -- pick checks
  if picked then
    e := pick_e;
    c := pick_c;
    d := pick_d;
    alias x: queue.entry do
      assert x[e].valid & x[e].pending "picked entry not pending";
      other_e := c * DEPTH + (1 - e % DEPTH);
      if x[other_e].valid & x[other_e].pending & x[other_e].dest = d then
        assert queue.first[c] = e % DEPTH "channel order to one destination broken";
      end;
      if c != POSTED & !x[e].passpw then
        assert forall j: slot_t do !x[e].before[j] end
          "request or response passes an earlier posted write";
      end;
    end;
    check_port(d, c);
  end;
  if move > 0 then
    check_port(SHARED, move - 1);
  end;

  -- wait and age rows of the entry being written
  alias f: queue.offer do
    if f.full then
      found := false;
      for k: slot_t do
        if !found & !queue.entry[f.channel*DEPTH + k].valid then
          found := true;
          new_slot := k;
        end;
      end;
      assert found "no free entry for an arriving packet";
      for j: slot_t do
        new_wait[j] := f.channel != POSTED
                       & !f.passpw
                       & queue.entry[j].valid
                       & queue.entry[j].pending
                       & !(WAIT_SKIPS_DEPARTING & picked & pick_e = j);
        new_older[j] := j != new_slot
                        & queue.entry[f.channel*DEPTH + j].valid
                        & queue.entry[f.channel*DEPTH + j].pending;
      end;

      -- ghost order: the other entry of the channel, if it is still to leave
      other_e := f.channel * DEPTH + (1 - new_slot);
      new_first := NONE;
      if queue.entry[other_e].valid & queue.entry[other_e].pending
         & !(picked & pick_e = other_e) then
        new_first := 1 - new_slot;
      end;
    end;
  end;

  -- request flags from the registered state and the entry being written
  for dd: port_t do
    for cc: channel_t do
      waits_next[dd][cc] := exists g: entry_t do
                              g / DEPTH = cc
                              & queue.entry[g].valid
                              & queue.entry[g].pending
                              & queue.entry[g].dest = dd
                              & row_clear(g)
                              & !(g / DEPTH = NONPOSTED & tags = 0)
                            end;
    end;
    alias f: queue.offer do
      if f.full & f.dest = dd
         & (f.channel = POSTED | forall j: slot_t do !new_wait[j] end) then
        waits_next[dd][f.channel] := true;
      end;
    end;
    req_next[dd] := exists cc: channel_t do waits_next[dd][cc] end;
  end;

  -- consume messages reach the transmit units
  seen[SHARED] := NONE;
  seen[OWN] := NONE;
  if queue.consume.valid then
    seen[queue.consume.dest] := QUEUE;
  end;
  if other.consume.valid then
    assert seen[SHARED] = NONE "two consume messages at one port";
    seen[SHARED] := OTHER;
  end;

  -- grants
  for p: port_t do
    alias t: port[p] do
      h := t.holder;
      rh := req_at(p, h);
      ro := req_at(p, 1 - h);
      just := false;
      spare := t.full;
      count := t.credit;
      if seen[p] != NONE then
        if seen[p] = QUEUE then
          c := queue.consume.channel;
        else
          c := other.consume.channel;
        end;
        assert t.credit[c] >= 1 "credit counter below zero";
        t.credit[c] := t.credit[c] - 1;
        t.held[c] := t.held[c] + 1;
        just := seen[p] = h;
        if beats_of(c) > 1 then spare := beats_of(c) - 1; else spare := 0; end;
      end;
      t.late := seen[p] != NONE & beats_of(c) = 2;

      holder[p] := h;
      valid[p] := true;
      if t.revoked then
        holder[p] := 1 - h;
        t.revoked := false;
        t.stuck := 0;
      elsif ro & (!rh | just) then
        holder[p] := 1 - h;
        t.stuck := 0;
      elsif t.valid & rh & ro & other_has_credit(p, 1 - h) then
        if t.stuck = REVOKE_AFTER - 1 then
          valid[p] := false;
          t.revoked := true;
          t.stuck := 0;
        else
          t.stuck := t.stuck + 1;
        end;
      else
        t.stuck := 0;
      end;

      -- no grant while earlier data beats still hold the port
      if spare > 0 then
        valid[p] := false;
        t.full := spare - 1;
      else
        t.full := 0;
      end;

      -- the mask counts this cycle's consume message
      if MASK_AFTER_CONSUME then
        count := t.credit;
      end;
      for cc: channel_t do
        t.mask[cc] := count[cc] > 0;
      end;
    end;
  end;

  -- a holder that picks keeps its grant
  if picked then
    assert !(valid[pick_d] & holder[pick_d] != QUEUE) "grant moved under a pick";
  end;
  if move > 0 then
    assert !(valid[SHARED] & holder[SHARED] != OTHER) "grant moved under a pick";
  end;
  for p: port_t do
    port[p].holder := holder[p];
    port[p].valid := valid[p];
  end;

  -- read sequencer
  if queue.left > 0 then
    queue.left := queue.left - 1;
    if queue.left = 0 then
      release(queue.reading);
      undefine queue.reading;
    end;
  end;

  -- pick results
  if picked then
    e := pick_e;
    c := pick_c;
    d := pick_d;
    queue.entry[e].pending := false;
    undefine queue.entry[e].wait;
    undefine queue.entry[e].older;
    undefine queue.entry[e].before;
    undefine queue.entry[e].dest;
    undefine queue.entry[e].passpw;
    undefine queue.first[c];
    if c = POSTED then
      for g: entry_t do
        if g / DEPTH != POSTED & queue.entry[g].valid & queue.entry[g].pending then
          queue.entry[g].wait[e] := false;
          if !queue.entry[g].passpw then
            queue.entry[g].before[e] := false;
          end;
        end;
      end;
    end;
    queue.consume.valid := true;
    queue.consume.dest := d;
    queue.consume.channel := c;
    queue.last[d] := true;
    queue.last[1 - d] := false;
    queue.rr := d * 3 + c;
    queue.owed := queue.owed - 1;
    if c = NONPOSTED then
      tags := tags - 1;
    end;
    if beats_of(c) = 0 then
      release(e);
    else
      assert queue.left = 0 "read sequencer still busy at a pick";
      queue.left := beats_of(c);
      queue.reading := e;
    end;
  else
    undefine queue.consume;
    queue.consume.valid := false;
    queue.last[0] := false;
    queue.last[1] := false;
  end;

  if move > 0 then
    other.consume.valid := true;
    other.consume.dest := SHARED;
    other.consume.channel := move - 1;
    other.last := true;
  else
    undefine other.consume;
    other.consume.valid := false;
    other.last := false;
  end;

  -- entry write
  alias f: queue.offer do
    if f.full then
      e := f.channel * DEPTH + new_slot;
      assert !queue.entry[e].valid "arriving packet overwrites an entry";
      queue.entry[e].valid := true;
      queue.entry[e].pending := true;
      queue.entry[e].dest := f.dest;
      queue.entry[e].passpw := f.passpw;
      queue.entry[e].older := new_older;
      if f.channel != POSTED then
        queue.entry[e].wait := new_wait;
        if !f.passpw then
          for j: slot_t do
            queue.entry[e].before[j] := queue.entry[j].valid & queue.entry[j].pending;
          end;
        end;
      end;
      if new_first != NONE then
        queue.first[f.channel] := new_first;
      end;
      if AGE_COLUMN_CLEAR then
        for k: slot_t do
          other_e := f.channel * DEPTH + k;
          if k != new_slot & queue.entry[other_e].valid & queue.entry[other_e].pending then
            queue.entry[other_e].older[new_slot] := false;
          end;
        end;
      end;
      undefine f;
      f.full := false;
    end;
  end;
  queue.req := req_next;
  queue.waits := waits_next;
end;
end;

-- ============================================================================
-- Partners
-- ============================================================================

ruleset c: channel_t; d: port_t; pw: boolean do
  rule "packet offered"
    !queue.offer.full
    & on_menu(c, d, pw)
    & valid_count() < HELD
    & exists k: slot_t do !queue.entry[c*DEPTH + k].valid end
  ==>
  begin
    queue.offer.full := true;
    queue.offer.channel := c;
    queue.offer.dest := d;
    queue.offer.passpw := pw;
    queue.owed := queue.owed + 1;
  end;
end;

-- a pulse counted at the end of a cycle is in the next grant's mask
ruleset p: port_t; c: channel_t do
  rule "credit returned"
    port[p].held[c] > 0
  ==>
  begin
    port[p].held[c] := port[p].held[c] - 1;
    port[p].credit[c] := port[p].credit[c] + 1;
    port[p].mask[c] := true;
  end;
end;

rule "tag freed"
  tags < TAGS
==>
begin
  tags := tags + 1;
end;

rule "u_q_b request changes"
  true
==>
begin
  other.req := !other.req;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate
begin
  for e: entry_t do
    undefine queue.entry[e];
    queue.entry[e].valid := false;
  end;
  undefine queue.offer;
  queue.offer.full := false;
  for p: port_t do
    queue.req[p] := false;
    queue.last[p] := false;
    for c: channel_t do
      queue.waits[p][c] := false;
    end;
  end;
  queue.rr := 5;
  queue.left := 0;
  undefine queue.reading;
  undefine queue.consume;
  queue.consume.valid := false;
  undefine queue.first;
  queue.owed := 0;

  other.req := false;
  other.last := false;
  undefine other.consume;
  other.consume.valid := false;

  -- initial credits already counted
  for p: port_t do
    port[p].holder := 0;
    port[p].valid := true;
    port[p].full := 0;
    port[p].stuck := 0;
    port[p].revoked := false;
    for c: channel_t do
      port[p].mask[c] := true;
      port[p].credit[c] := CREDITS;
      port[p].held[c] := 0;
    end;
    port[p].late := false;
  end;
  tags := TAGS;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "wait bits match the posted entries still ahead"
  forall i: entry_t do forall j: slot_t do
    (i / DEPTH != POSTED & queue.entry[i].valid & queue.entry[i].pending
     & !queue.entry[i].passpw)
    -> queue.entry[i].wait[j] = queue.entry[i].before[j]
  end end;

invariant "age bits follow arrival order"
  forall c: channel_t do forall k: slot_t do
    (queue.entry[c*DEPTH + k].valid & queue.entry[c*DEPTH + k].pending
     & queue.entry[c*DEPTH + 1 - k].valid & queue.entry[c*DEPTH + 1 - k].pending)
    -> queue.entry[c*DEPTH + k].older[1 - k] = (queue.first[c] = 1 - k)
  end end;

invariant "no entry lost or duplicated"
  queue.owed = pending_count() + (queue.offer.full ? 1 : 0);

invariant "no credit lost or doubled"
  forall p: port_t do forall c: channel_t do
    port[p].credit[c] + port[p].held[c] = CREDITS
  end end;

liveness "queue drains"
  !queue.offer.full & forall e: entry_t do !queue.entry[e].valid end;
