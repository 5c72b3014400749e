-- TOPOLOGY AND SIZES
-- Tiles form a 2x2 block: 0 at (0,0), 1 at (1,0), 2 at (0,1), 3 at (1,1).
-- Each tile has one partition (port 0), an x link (port 1) and a y link (port 2).
-- The switch passes a message straight into the peer's link receive buffer, which is the
-- only buffering, so the head of that buffer blocks everything behind it.
-- Step numbers and data versions are kept modulo 4, so runs never end.

const
  LBUF: 1;                -- link receive buffer per VC, in messages of two flits
  NPAIR: 2;               -- remote slots, each read and then written by its source in odd steps
  SRC0: 3;                -- tile 3 reaches tile 0 through tile 2
  DST0: 0;
  SRC1: 0;                -- tile 0 reaches tile 1 directly
  DST1: 1;

  MARK_PARITY: true;      -- a marker carries the parity of its step
  MARK_AFTER_LANE: true;  -- a marker leaves only after the lane has finished its step
  DROP_TO_DOWN: true;     -- a link discards what it holds for a peer that is down
  ALLOW_DOWN: false;      -- tile DOWN_TILE is reset once, in its step DOWN_STEP
  ALLOW_REVIVE: false;    -- and leaves reset once the other tiles wait at the barrier
  DOWN_TILE: 3;
  DOWN_STEP: 1;

type
  tile_t: 0..3;
  link_t: 1..2;
  port_t: 0..2;
  vc_t: 0..1;
  par_t: 0..1;
  step_t: 0..3;
  pair_t: 0..NPAIR-1;
  side_t: 0..7;           -- tile and link
  lvc_t: 0..15;           -- tile, link and VC
  kind_t: enum { RD, WR, MARK, RESP, RESP_ERR };

  msg_t: record
    kind: kind_t;
    src: tile_t;          -- requester
    dst: tile_t;          -- target of a request, requester of a response
    slot: par_t;          -- marker parity
    ret: port_t;          -- return link of a forwarded read
    arr: port_t;          -- link it arrived by
    pair: pair_t;
    val: step_t;
    step: step_t;         -- sender step, for checks only
  end;

  queue_t: record
    n: 0..LBUF;
    m: array [0..LBUF-1] of msg_t;
  end;

  entry_t: record
    valid: boolean;
    lost: boolean;        -- peer went down, an error response is owed
    src: tile_t;
    ret: port_t;
  end;

  part_t: record
    run: boolean;
    dead: boolean;
    step: step_t;
    phase: array [pair_t] of 0..3;        -- 0 to do, 1 read out, 2 read back, 3 done
    busy: boolean;                        -- the response slot
    owner: pair_t;
    marks: 0..3;
    count: array [par_t] of array [link_t] of 0..4;
  end;

var
  up: array [tile_t] of boolean;
  part: array [tile_t] of part_t;
  rxq: array [lvc_t] of queue_t;
  cred: array [lvc_t] of 0..LBUF;
  back: array [lvc_t] of 0..LBUF;         -- initial credit pulses owed to the peer
  pup: array [side_t] of boolean;         -- peer up as seen
  seen: array [side_t] of 0..2;           -- cycles the peer has been seen up
  txt: array [side_t] of entry_t;         -- read sent over the link
  mem: array [pair_t] of step_t;          -- slot version, held by the pair's target
  lastmark: array [tile_t] of array [tile_t] of step_t;
  requests: array [tile_t] of array [tile_t] of 0..7;
  downs: 0..1;

-- INDEXING

function sid(t: tile_t; l: link_t): side_t;
begin
  return 2 * t + l - 1;
end;

function lid(t: tile_t; l: link_t; v: vc_t): lvc_t;
begin
  return 4 * t + 2 * (l - 1) + v;
end;

-- TOPOLOGY AND TRAFFIC

function pair_src(p: pair_t): tile_t;
begin
  if p = 0 then return SRC0; else return SRC1; endif;
end;

function pair_dst(p: pair_t): tile_t;
begin
  if p = 0 then return DST0; else return DST1; endif;
end;

function peer(t: tile_t; l: link_t): tile_t;
begin
  if l = 1 then
    if t % 2 = 0 then return t + 1; else return t - 1; endif;
  else
    if t < 2 then return t + 2; else return t - 2; endif;
  endif;
end;

-- x first, then y
function route(t: tile_t; d: tile_t): port_t;
begin
  if t % 2 != d % 2 then
    return 1;
  elsif t / 2 != d / 2 then
    return 2;
  else
    return 0;
  endif;
end;

function neighbour(t: tile_t; m: 0..2): tile_t;
begin
  if m < t then return m; else return m + 1; endif;
end;

-- markers a partition receives per step on each link
function expected(l: link_t): 0..2;
begin
  if l = 1 then return 1; else return 2; endif;
end;

function parity(k: step_t): par_t;
begin
  return k % 2;
end;

function requests_per_step(s: tile_t; d: tile_t; q: par_t): 0..7;
var n: 0..7;
begin
  n := 0;
  if q = 1 then
    for p: pair_t do
      if pair_src(p) = s & pair_dst(p) = d then n := n + 2; endif;
    endfor;
  endif;
  return n;
end;

-- QUEUES AND MESSAGES

procedure push(var q: queue_t; m: msg_t);
begin
  assert q.n < LBUF "link receive buffer overflow";
  q.m[q.n] := m;
  q.n := q.n + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: 0..LBUF-1 do
    if i + 1 < q.n then q.m[i] := q.m[i + 1]; endif;
  endfor;
  q.n := q.n - 1;
  undefine q.m[q.n];
end;

procedure empty(var q: queue_t);
begin
  q.n := 0;
  undefine q.m;
end;

function message(kind: kind_t; src: tile_t; dst: tile_t; pair: pair_t; val: step_t; step: step_t): msg_t;
var m: msg_t;
begin
  m.kind := kind;
  m.src := src;
  m.dst := dst;
  m.slot := 0;
  m.ret := 0;
  m.arr := 0;
  m.pair := pair;
  m.val := val;
  m.step := step;
  return m;
end;

function is_response(m: msg_t): boolean;
begin
  return m.kind = RESP | m.kind = RESP_ERR;
end;

function vc(m: msg_t): vc_t;
begin
  if is_response(m) then return 1; else return 0; endif;
end;

procedure free_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
  e.lost := false;
end;

-- PARTITION

function first_phase(t: tile_t; k: step_t; i: pair_t): 0..3;
begin
  if (parity(k) = 1 & pair_src(i) = t) | (parity(k) = 0 & pair_dst(i) = t) then
    return 0;
  else
    return 3;
  endif;
end;

procedure begin_step(t: tile_t);
begin
  for i: pair_t do
    part[t].phase[i] := first_phase(t, part[t].step, i);
  endfor;
  part[t].marks := 0;
end;

function lane_done(t: tile_t): boolean;
begin
  return forall i: pair_t do part[t].phase[i] = 3 endforall;
end;

function running(t: tile_t): boolean;
begin
  return up[t] & part[t].run;
end;

function marker_parity(k: step_t): par_t;
begin
  if MARK_PARITY then return parity(k); else return 0; endif;
end;

function barrier_met(t: tile_t): boolean;
begin
  return forall l: link_t do part[t].count[marker_parity(part[t].step)][l] >= expected(l) endforall;
end;

procedure take_response(t: tile_t; m: msg_t);
var i: pair_t;
begin
  -- a tile that was reset discards responses to reads issued before its reset
  if !(part[t].dead & !part[t].busy) then
    assert part[t].busy "response with no read outstanding";
    i := part[t].owner;
    assert part[t].phase[i] = 1 & (m.kind = RESP_ERR | m.pair = i) "response for a read not issued";
    if m.kind = RESP & !(downs = 1 & pair_dst(i) = DOWN_TILE) then
      assert m.val = part[t].step "remote read returned the wrong version";
    endif;
    part[t].busy := false;
    undefine part[t].owner;
    part[t].phase[i] := 2;
  endif;
end;

procedure serve_request(t: tile_t; m: msg_t);
begin
  switch m.kind
  case RD:
    requests[t][m.src] := requests[t][m.src] + 1;
  case WR:
    mem[m.pair] := m.val;
    requests[t][m.src] := requests[t][m.src] + 1;
  case MARK:
    if downs = 0 then
      assert m.step = (lastmark[t][m.src] + 1) % 4 "marker lost or duplicated";
      assert requests[t][m.src] = requests_per_step(m.src, t, parity(m.step))
        "marker overtook a request, or a request was lost";
    endif;
    lastmark[t][m.src] := m.step;
    requests[t][m.src] := 0;

    -- markers reaching a tile that was reset are dropped
    if !part[t].dead then
      assert part[t].count[m.slot][m.arr] < (MARK_PARITY ? 1 : 2) * expected(m.arr) "unexpected marker";
      part[t].count[m.slot][m.arr] := part[t].count[m.slot][m.arr] + 1;
    endif;
  else
    error "response on the request channel";
  endswitch;
end;

-- LINK TRANSMIT

function can_pass(t: tile_t; l: link_t; m: msg_t): boolean;
begin
  if pup[sid(t, l)] then
    return cred[lid(t, l, vc(m))] > 0 & (m.kind != RD | !txt[sid(t, l)].valid);
  else
    return DROP_TO_DOWN & (m.kind != RD | m.ret = 0 | !pup[sid(t, m.ret)] | cred[lid(t, m.ret, 1)] > 0);
  endif;
end;

-- Send over link l, or discard toward a peer seen down and answer a discarded read.
procedure pass(t: tile_t; l: link_t; m: msg_t);
var p: tile_t;
    e: msg_t;
begin
  p := peer(t, l);
  if pup[sid(t, l)] then
    if m.kind = RD then
      txt[sid(t, l)].valid := true;
      txt[sid(t, l)].lost := false;
      txt[sid(t, l)].src := m.src;
      txt[sid(t, l)].ret := m.ret;
    endif;
    cred[lid(t, l, vc(m))] := cred[lid(t, l, vc(m))] - 1;

    -- a peer in reset, or one that sees this side down, drops the flits
    if up[p] & pup[sid(p, l)] then
      push(rxq[lid(p, l, vc(m))], m);
    endif;
  elsif m.kind = RD then
    e := message(RESP_ERR, t, m.src, m.pair, 0, 0);
    if m.ret = 0 then
      take_response(t, e);
    elsif pup[sid(t, m.ret)] then
      cred[lid(t, m.ret, 1)] := cred[lid(t, m.ret, 1)] - 1;
      if up[peer(t, m.ret)] & pup[sid(peer(t, m.ret), m.ret)] then
        push(rxq[lid(peer(t, m.ret), m.ret, 1)], e);
      endif;
    endif;
  endif;
end;

function response_path(t: tile_t; l: port_t): boolean;
begin
  return l = 0 | !pup[sid(t, l)] | cred[lid(t, l, 1)] > 0;
end;

function settled(): boolean;
begin
  return
    (forall q: lvc_t do rxq[q].n = 0 endforall) &
    (forall s: side_t do !txt[s].valid endforall) &
    (forall t: tile_t do !part[t].busy endforall);
end;

-- RESET

procedure reset_tile(t: tile_t);
begin
  up[t] := false;
  for l: link_t do
    pup[sid(t, l)] := false;
    seen[sid(t, l)] := 0;
    free_entry(txt[sid(t, l)]);
    for v: vc_t do
      cred[lid(t, l, v)] := 0;
      back[lid(t, l, v)] := 0;
      empty(rxq[lid(t, l, v)]);
    endfor;
  endfor;
  part[t].run := false;
  part[t].step := 0;
  for i: pair_t do
    part[t].phase[i] := 3;
  endfor;
  part[t].busy := false;
  undefine part[t].owner;
  part[t].marks := 0;
  for q: par_t do
    for l: link_t do
      part[t].count[q][l] := 0;
    endfor;
  endfor;
end;

startstate
begin
  for t: tile_t do
    reset_tile(t);
    part[t].dead := false;
    up[t] := true;
    for l: link_t do
      pup[sid(t, l)] := true;
      seen[sid(t, l)] := 2;
      for v: vc_t do
        cred[lid(t, l, v)] := LBUF;
      endfor;
    endfor;
    for s: tile_t do
      lastmark[t][s] := 3;
      requests[t][s] := 0;
    endfor;
  endfor;
  for p: pair_t do
    mem[p] := 0;
  endfor;
  downs := 0;
end;

ruleset t: tile_t do

  -- RUN CONTROL AND RESET

  rule "start run"
    up[t] & !part[t].run & !part[t].dead
  ==>
  begin
    part[t].run := true;
    begin_step(t);
  end;

  rule "reset tile"
    ALLOW_DOWN & t = DOWN_TILE & downs = 0 & running(t) & part[t].step = DOWN_STEP
  ==>
  begin
    reset_tile(t);
    part[t].dead := true;
    downs := 1;
  end;

  -- The tile leaves reset only after both peers have seen it down, which the minimum reset length guarantees.
  rule "leave reset"
    ALLOW_REVIVE & !up[t] & forall l: link_t do !pup[sid(peer(t, l), l)] endforall & settled() &
    forall s: tile_t do s = t | (part[s].marks = 3 & lane_done(s) & !barrier_met(s)) endforall
  ==>
  begin
    up[t] := true;
  end;

  -- LANE

  ruleset i: pair_t do

    rule "issue read"
      running(t) & parity(part[t].step) = 1 & pair_src(i) = t & part[t].phase[i] = 0 & !part[t].busy &
      can_pass(t, route(t, pair_dst(i)), message(RD, t, pair_dst(i), i, 0, 0))
    ==>
    begin
      part[t].busy := true;
      part[t].owner := i;
      part[t].phase[i] := 1;
      pass(t, route(t, pair_dst(i)), message(RD, t, pair_dst(i), i, 0, 0));
    end;

    rule "issue write"
      running(t) & parity(part[t].step) = 1 & pair_src(i) = t & part[t].phase[i] = 2 &
      can_pass(t, route(t, pair_dst(i)), message(WR, t, pair_dst(i), i, 0, 0))
    ==>
    begin
      part[t].phase[i] := 3;
      pass(t, route(t, pair_dst(i)), message(WR, t, pair_dst(i), i, (part[t].step + 1) % 4, 0));
    end;

    rule "local access"
      running(t) & parity(part[t].step) = 0 & pair_dst(i) = t & part[t].phase[i] = 0
    ==>
    begin
      assert mem[i] = part[t].step "local read found the wrong version";
      mem[i] := (part[t].step + 1) % 4;
      part[t].phase[i] := 3;
    end;

  endruleset;

  rule "send marker"
    running(t) & part[t].marks < 3 &
    (lane_done(t) | (!MARK_AFTER_LANE & parity(part[t].step) = 0)) &
    can_pass(t, route(t, neighbour(t, part[t].marks)), message(MARK, t, 0, 0, 0, 0))
  ==>
  var m: msg_t;
  begin
    m := message(MARK, t, neighbour(t, part[t].marks), 0, 0, part[t].step);
    m.slot := marker_parity(part[t].step);
    pass(t, route(t, m.dst), m);
    part[t].marks := part[t].marks + 1;
  end;

  rule "finish step"
    running(t) & lane_done(t) & part[t].marks = 3 & barrier_met(t)
  ==>
  var q: par_t;
  begin
    if downs = 0 then
      for s: tile_t do
        if s != t then
          assert lastmark[t][s] = part[t].step | lastmark[t][s] = (part[t].step + 1) % 4
            "step finished without the marker of this step from a neighbour";
        endif;
      endfor;
    endif;
    q := marker_parity(part[t].step);
    for l: link_t do
      part[t].count[q][l] := part[t].count[q][l] - expected(l);
    endfor;
    part[t].step := (part[t].step + 1) % 4;
    begin_step(t);
  end;

  -- FACE LINKS

  ruleset l: link_t do

    rule "see peer change"
      up[t] & pup[sid(t, l)] != up[peer(t, l)]
    ==>
    begin
      if up[peer(t, l)] then
        pup[sid(t, l)] := true;
        seen[sid(t, l)] := 1;
      else
        pup[sid(t, l)] := false;
        seen[sid(t, l)] := 0;
        if txt[sid(t, l)].valid then txt[sid(t, l)].lost := true; endif;
        for v: vc_t do
          cred[lid(t, l, v)] := 0;
          back[lid(t, l, v)] := 0;
          empty(rxq[lid(t, l, v)]);
        endfor;
      endif;
    end;

    -- Initial credits go out once the peer has been seen up for two cycles.
    rule "peer up two cycles"
      up[t] & pup[sid(t, l)] & seen[sid(t, l)] = 1
    ==>
    begin
      seen[sid(t, l)] := 2;
      for v: vc_t do
        assert back[lid(t, l, v)] = 0 "credits owed before the handshake";
        back[lid(t, l, v)] := LBUF;
      endfor;
    end;

    -- An error response is owed from the moment the peer is seen down, even if it is back up.
    rule "answer lost read"
      up[t] & txt[sid(t, l)].valid & txt[sid(t, l)].lost & response_path(t, txt[sid(t, l)].ret)
    ==>
    var e: msg_t;
        o: port_t;
    begin
      e := message(RESP_ERR, t, txt[sid(t, l)].src, 0, 0, 0);
      o := txt[sid(t, l)].ret;
      free_entry(txt[sid(t, l)]);
      if o = 0 then
        take_response(t, e);
      else
        pass(t, o, e);
      endif;
    end;

    ruleset v: vc_t do

      -- A pulse that reaches a peer in reset is lost there.
      rule "initial credit"
        up[t] & back[lid(t, l, v)] > 0 & (!up[peer(t, l)] | pup[sid(peer(t, l), l)])
      ==>
      begin
        back[lid(t, l, v)] := back[lid(t, l, v)] - 1;
        if up[peer(t, l)] then
          assert cred[lid(peer(t, l), l, v)] < LBUF "credit count above the buffer size";
          cred[lid(peer(t, l), l, v)] := cred[lid(peer(t, l), l, v)] + 1;
        endif;
      end;

      -- Deliver to the partition, answer a read, forward x then y, or return a response.
      rule "link receive"
        up[t] & rxq[lid(t, l, v)].n > 0 &
        ((is_response(rxq[lid(t, l, v)].m[0]) & response_path(t, rxq[lid(t, l, v)].m[0].ret)) |
         (rxq[lid(t, l, v)].m[0].kind = RD & rxq[lid(t, l, v)].m[0].dst = t & response_path(t, l)) |
         (!is_response(rxq[lid(t, l, v)].m[0]) & rxq[lid(t, l, v)].m[0].kind != RD &
          rxq[lid(t, l, v)].m[0].dst = t) |
         (!is_response(rxq[lid(t, l, v)].m[0]) & rxq[lid(t, l, v)].m[0].dst != t &
          can_pass(t, route(t, rxq[lid(t, l, v)].m[0].dst), rxq[lid(t, l, v)].m[0])))
      ==>
      var m: msg_t;
          r: msg_t;
          o: port_t;
      begin
        m := rxq[lid(t, l, v)].m[0];
        pop(rxq[lid(t, l, v)]);

        -- credit back to the peer, lost if the peer is in reset
        if up[peer(t, l)] then
          assert cred[lid(peer(t, l), l, v)] < LBUF "credit count above the buffer size";
          cred[lid(peer(t, l), l, v)] := cred[lid(peer(t, l), l, v)] + 1;
        endif;

        if is_response(m) then
          if txt[sid(t, l)].valid & !txt[sid(t, l)].lost & txt[sid(t, l)].src = m.dst then
            free_entry(txt[sid(t, l)]);
            o := m.ret;
            m.ret := 0;
            if o = 0 then
              assert m.dst = t "response delivered to the wrong tile";
              take_response(t, m);
            else
              pass(t, o, m);
            endif;
          else
            assert part[t].dead "response with no read outstanding on this link";
          endif;
        elsif m.dst = t then
          m.arr := l;
          serve_request(t, m);
          if m.kind = RD then
            r := message(RESP, t, m.src, m.pair, mem[m.pair], 0);
            r.ret := m.ret;
            pass(t, l, r);
          endif;
        else
          o := route(t, m.dst);
          assert o != 0 & o != l "forwarded back over the arrival link";
          if m.kind = RD then m.ret := l; endif;
          pass(t, o, m);
        endif;
      end;

    endruleset;

  endruleset;

endruleset;

-- PROPERTIES

function drained(): boolean;
begin
  return
    (forall q: lvc_t do rxq[q].n = 0 & back[q] = 0 & cred[q] = LBUF endforall) &
    (forall s: side_t do pup[s] & seen[s] = 2 & !txt[s].valid endforall) &
    (forall t: tile_t do up[t] & !part[t].busy endforall);
end;

function at_step_start(k: step_t): boolean;
begin
  return forall t: tile_t do
    part[t].run & part[t].step = k & part[t].marks = 0 &
    forall i: pair_t do part[t].phase[i] = first_phase(t, k, i) endforall
  endforall;
end;

invariant "credits within the receive buffer"
  forall t: tile_t do forall l: link_t do forall v: vc_t do
    (up[t] & up[peer(t, l)] & pup[sid(peer(t, l), l)]) ->
      cred[lid(t, l, v)] + rxq[lid(peer(t, l), l, v)].n + back[lid(peer(t, l), l, v)] <= LBUF
  endforall endforall endforall;

liveness "every step barrier completes, reads are answered and the links drain"
  (downs = 0 & drained() & exists k: step_t do at_step_start(k) endexists) |
  (downs = 1 & settled() & (!ALLOW_REVIVE | drained()));
