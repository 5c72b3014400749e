-- TOPOLOGY AND SIZES
-- Tiles form a 2x2 block: 0 at (0,0), 1 at (1,0), 2 at (0,1), 3 at (1,1).
-- Each tile keeps the two stops of its chain where its traffic meets. Stop 0 serves partition P
-- and the link that the ring's requests arrive on, stop 1 serves partition Q and the link that they
-- leave on. In tile 0 these are stops 2 and 3 of the tile (p2 and link E, p3 and link N).
-- Steps and data versions are kept modulo 2, which the block-wide barrier allows, so runs never end.
-- With SHARES each segment keeps one buffer per VC. A stop grants a flit from one of its port inputs
-- toward a link only with its own share of that link's switch input, and the link returns the share as
-- it sends the flit on the face, so a flit on a segment never waits for a link. A link-arrived flit
-- without a share waits in its port input.
-- The shares mode leaves out the two stops that the model drops, so a switch input has two entries per
-- VC where the tile has four, and the shares of the NoC bridge and the sequencer. A share comes back in
-- the transition that sends its flit, without the delay of the return pulse or of the link's face-side
-- registers. With SHARE_HOP false, a flit that holds a share goes from its port input into the switch
-- input in one transition, with a segment credit in hand, and its stay on the segment is left out. No
-- switch input holds two flits of one VC in either traffic pattern, so this changes no order.

const
  LBUF: 1;                -- port input buffer per VC, in messages of two link flits
  R_DEPTH: 2;             -- class R buffer of a segment, per VC
  LINK_DEPTH: 1;          -- class X and class Y buffers of a segment, per VC
  SHARED_DEPTH: 1;        -- the one buffer per VC of a segment without the class rule
  CLASS_RULE: true;       -- segment buffers keep classes R, Y and X
  SHARES: false;          -- stops hold shares of each link's switch input, segments have no classes
  SHARE_RESERVE: true;    -- a flit heads for a link only with its stop's share
  SHARE_HOP: true;        -- a flit that holds a share stops on the segment on its way to the link
  LINK_SHARE: 1;          -- entries per stop and VC in a link's switch input, in messages
  HEAD_ONLY: true;        -- a stop takes only the head of a segment buffer
  REQUESTS_X_FIRST: true; -- requests go x first, responses y first

  -- In odd steps P of tile s reads a slot of Q in tile DSTs and then writes it
  READS: 1;               -- 0 or 1
  WRITES: 1;
  DST0: 2;
  DST1: 0;
  DST2: 3;
  DST3: 1;

  PORT_P: 0;
  PORT_Q: 1;
  PORT_X: 2;
  PORT_Y: 3;
  CLASS_R: 0;
  CLASS_Y: 1;
  CLASS_X: 2;
  MAXDEPTH: 2;

type
  tile_t: 0..3;
  stop_t: 0..1;
  port_t: 0..3;
  link_t: 2..3;
  class_t: 0..2;
  input_t: 2..(CLASS_RULE ? 6 : 4);  -- links 2 and 3, then the segment's classes
  entry_t: 0..MAXDEPTH-1;
  pick_t: 0..(HEAD_ONLY ? 0 : MAXDEPTH-1);  -- entries a stop may take from
  vc_t: 0..1;
  step_t: 0..1;
  kind_t: enum { RD, WR, MARK, RESP };

  flit_t: record
    kind: kind_t;
    src: tile_t;          -- requester, also for its response
    val: step_t;          -- version written or read
    arr: port_t;          -- port it entered this tile by
  end;

  queue_t: record
    n: 0..MAXDEPTH;
    m: array [0..MAXDEPTH-1] of flit_t;
  end;

var
  step: step_t;
  phase: array [tile_t] of 0..4;          -- P: 0 read, 1 read out, 2 write, 3 marker, 4 done
  local_done: array [tile_t] of boolean;  -- Q's own access of an even step
  taken: array [tile_t] of 0..READS + WRITES + 1;  -- requests Q has taken in this step
  written: array [tile_t] of 0..WRITES;   -- writes P has sent in this step
  mem: array [tile_t] of step_t;          -- version of Q's slot

  link_buf: array [tile_t] of array [link_t] of array [vc_t] of queue_t;
  link_credit: array [tile_t] of array [link_t] of array [vc_t] of 0..LBUF;
  seg_buf: array [tile_t] of array [stop_t] of array [vc_t] of array [class_t] of queue_t;
  seg_credit: array [tile_t] of array [stop_t] of array [vc_t] of array [class_t] of 0..MAXDEPTH;
  link_out: array [tile_t] of array [link_t] of array [vc_t] of queue_t;  -- switch input of the link
  share: array [tile_t] of array [stop_t] of array [link_t] of array [vc_t] of 0..LINK_SHARE;

-- TOPOLOGY AND TRAFFIC

function dst(s: tile_t): tile_t;
begin
  switch s
  case 0: return DST0;
  case 1: return DST1;
  case 2: return DST2;
  else return DST3;
  endswitch;
end;

function source(t: tile_t): tile_t;
begin
  for s: tile_t do
    if dst(s) = t then return s; endif;
  endfor;
  error "DST is not a permutation of the tiles";
end;

function peer(t: tile_t; l: link_t): tile_t;
begin
  if l = PORT_X then
    if t % 2 = 0 then return t + 1; else return t - 1; endif;
  else
    if t < 2 then return t + 2; else return t - 2; endif;
  endif;
end;

-- Tiles 0 and 3 receive the ring's requests over x, tiles 1 and 2 over y.
function home(t: tile_t; p: port_t): stop_t;
begin
  switch p
  case PORT_P: return 0;
  case PORT_Q: return 1;
  case PORT_X: if t = 0 | t = 3 then return 0; else return 1; endif;
  else if t = 0 | t = 3 then return 1; else return 0; endif;
  endswitch;
end;

function dest_port(t: tile_t; f: flit_t): port_t;
var d: tile_t;
begin
  if f.kind = RESP then
    d := f.src;
    if d = t then return PORT_P;
    elsif t / 2 != d / 2 then return PORT_Y;
    else return PORT_X;
    endif;
  else
    d := dst(f.src);
    if d = t then return PORT_Q;
    elsif REQUESTS_X_FIRST & t % 2 != d % 2 then return PORT_X;
    elsif !REQUESTS_X_FIRST & t / 2 != d / 2 then return PORT_Y;
    elsif t % 2 != d % 2 then return PORT_X;
    else return PORT_Y;
    endif;
  endif;
end;

function vc(f: flit_t): vc_t;
begin
  if f.kind = RESP then return 1; else return 0; endif;
end;

function class(p: port_t): class_t;
begin
  if !CLASS_RULE | p = PORT_P | p = PORT_Q then
    return CLASS_R;
  elsif p = PORT_Y then
    return CLASS_Y;
  else
    return CLASS_X;
  endif;
end;

function depth(c: class_t): 0..MAXDEPTH;
begin
  if !CLASS_RULE then
    if c = CLASS_R then return SHARED_DEPTH; else return 0; endif;
  elsif c = CLASS_R then
    return R_DEPTH;
  else
    return LINK_DEPTH;
  endif;
end;

function is_link(p: port_t): boolean;
begin
  return p = PORT_X | p = PORT_Y;
end;

-- Without reservation the switch input has one entry per VC, and a flit from the other stop waits for
-- it at the head of the segment.
function out_depth(): 0..MAXDEPTH;
begin
  if !SHARES then
    return 0;
  elsif SHARE_RESERVE then
    return 2 * LINK_SHARE;
  else
    return LINK_SHARE;
  endif;
end;

-- The turns of the crossbar: a request from x may go on to y, a response from y on to x.
function turn_allowed(entry: port_t; exit: port_t; v: vc_t): boolean;
begin
  if entry = PORT_P | entry = PORT_Q | exit = PORT_P | exit = PORT_Q then
    return true;
  elsif v = 0 then
    return entry = PORT_X & exit = PORT_Y;
  else
    return entry = PORT_Y & exit = PORT_X;
  endif;
end;

function first_phase(k: step_t): 0..4;
begin
  if k = 0 then
    return 3;
  elsif READS = 1 then
    return 0;
  else
    return 2;
  endif;
end;

-- QUEUES

procedure push(var q: queue_t; f: flit_t; d: 0..MAXDEPTH);
begin
  assert q.n < d "flit sent into a full buffer";
  q.m[q.n] := f;
  q.n := q.n + 1;
end;

procedure pop(var q: queue_t; e: entry_t);
begin
  for i: entry_t do
    if i >= e & i + 1 < q.n then q.m[i] := q.m[i + 1]; endif;
  endfor;
  q.n := q.n - 1;
  undefine q.m[q.n];
end;

function flit(kind: kind_t; src: tile_t; arr: port_t): flit_t;
var f: flit_t;
begin
  undefine f;
  f.kind := kind;
  f.src := src;
  f.arr := arr;
  return f;
end;

-- INPUTS OF A STOP
-- Input i of stop s is link i if its home is s, or class i-4 of the buffer from the other stop.
-- Entry e is the head when 0.

function present(t: tile_t; s: stop_t; i: input_t; v: vc_t; e: entry_t): boolean;
begin
  if i < 4 then
    return e = 0 & home(t, i) = s & link_buf[t][i][v].n > 0;
  else
    return (e = 0 | !HEAD_ONLY) & seg_buf[t][s][v][i - 4].n > e;
  endif;
end;

function head(t: tile_t; s: stop_t; i: input_t; v: vc_t; e: entry_t): flit_t;
begin
  if i < 4 then
    return link_buf[t][i][v].m[e];
  else
    return seg_buf[t][s][v][i - 4].m[e];
  endif;
end;

-- The credit goes back to the sender at once.
procedure take(t: tile_t; s: stop_t; i: input_t; v: vc_t; e: entry_t);
begin
  if i < 4 then
    pop(link_buf[t][i][v], e);
    link_credit[t][i][v] := link_credit[t][i][v] + 1;
  else
    pop(seg_buf[t][s][v][i - 4], e);
    seg_credit[t][s][v][i - 4] := seg_credit[t][s][v][i - 4] + 1;
  endif;
end;

-- OUTPUTS OF A STOP
-- A flit from a partition leaves its stop in the transition that issues it, so the partition's
-- own input buffer at the stop is not a state of its own.

-- A flit takes the share as it leaves the port input that it entered the tile by.
function needs_share(t: tile_t; s: stop_t; f: flit_t): boolean;
begin
  return SHARES & SHARE_RESERVE & is_link(dest_port(t, f)) & home(t, f.arr) = s;
end;

function can_pass(t: tile_t; s: stop_t; f: flit_t): boolean;
var p: port_t;
begin
  p := dest_port(t, f);
  if needs_share(t, s, f) & share[t][s][p][vc(f)] = 0 then
    return false;
  elsif home(t, p) != s then
    return seg_credit[t][1 - s][vc(f)][class(p)] > 0;
  elsif SHARES & is_link(p) then
    return link_out[t][p][vc(f)].n < out_depth();
  elsif is_link(p) then
    return link_credit[peer(t, p)][p][vc(f)] > 0;
  else
    return true;
  endif;
end;

function response(t: tile_t; f: flit_t): flit_t;
var r: flit_t;
begin
  r := flit(RESP, f.src, PORT_Q);
  r.val := mem[t];
  return r;
end;

-- A read is served only when its response can leave, the other requests always.
function can_leave(t: tile_t; s: stop_t; f: flit_t): boolean;
var p: port_t;
begin
  p := dest_port(t, f);
  if home(t, p) = s & p = PORT_Q & f.kind = RD then
    return can_pass(t, s, response(t, f));
  else
    return can_pass(t, s, f);
  endif;
end;

procedure send(t: tile_t; l: link_t; f: flit_t);
var g: flit_t;
begin
  assert link_credit[peer(t, l)][l][vc(f)] > 0 "link credit below zero";
  link_credit[peer(t, l)][l][vc(f)] := link_credit[peer(t, l)][l][vc(f)] - 1;
  g := f;
  g.arr := l;
  push(link_buf[peer(t, l)][l][vc(f)], g, LBUF);
end;

procedure pass(t: tile_t; s: stop_t; f: flit_t);
var p: port_t;
    c: class_t;
begin
  p := dest_port(t, f);
  assert turn_allowed(f.arr, p, vc(f)) "turn that the switch does not have";
  if needs_share(t, s, f) then
    assert share[t][s][p][vc(f)] > 0 "share below zero";
    share[t][s][p][vc(f)] := share[t][s][p][vc(f)] - 1;
  endif;

  if needs_share(t, s, f) & !SHARE_HOP & home(t, p) != s then
    assert seg_credit[t][1 - s][vc(f)][CLASS_R] > 0 "segment credit below zero";
    push(link_out[t][p][vc(f)], f, out_depth());
  elsif home(t, p) != s then
    c := class(p);
    assert seg_credit[t][1 - s][vc(f)][c] > 0 "segment credit below zero";
    seg_credit[t][1 - s][vc(f)][c] := seg_credit[t][1 - s][vc(f)][c] - 1;
    push(seg_buf[t][1 - s][vc(f)][c], f, depth(c));
  elsif SHARES then
    assert is_link(p) "partition output taken for a link";
    push(link_out[t][p][vc(f)], f, out_depth());
  else
    assert is_link(p) "partition output taken for a link";
    send(t, p, f);
  endif;
end;

procedure deliver_response(t: tile_t; f: flit_t);
begin
  assert phase[t] = 1 "response with no read outstanding";
  assert f.val = step "remote read returned the wrong version";
  phase[t] := 2;
end;

procedure serve_request(t: tile_t; f: flit_t);
begin
  assert f.src = source(t) "request delivered to the wrong partition";
  switch f.kind
  case RD:
    assert step = 1 & taken[t] = 0 "read out of order";
    pass(t, home(t, PORT_Q), response(t, f));
  case WR:
    assert step = 1 & taken[t] >= READS & taken[t] < READS + WRITES "write out of order";
    mem[t] := f.val;
  case MARK:
    assert taken[t] = (step = 1 ? READS + WRITES : 0) "marker overtook a request, or a request was lost";
  else
    error "response on the request channel";
  endswitch;
  taken[t] := taken[t] + 1;
end;

procedure leave(t: tile_t; s: stop_t; f: flit_t);
var p: port_t;
begin
  p := dest_port(t, f);
  if home(t, p) = s & p = PORT_P then
    assert turn_allowed(f.arr, p, vc(f)) "turn that the switch does not have";
    deliver_response(t, f);
  elsif home(t, p) = s & p = PORT_Q then
    assert turn_allowed(f.arr, p, vc(f)) "turn that the switch does not have";
    serve_request(t, f);
  else
    pass(t, s, f);
  endif;
end;

-- STEPS

function drained(): boolean;
begin
  return
    (forall t: tile_t do forall l: link_t do forall v: vc_t do
      link_buf[t][l][v].n = 0 & link_out[t][l][v].n = 0 endforall endforall endforall) &
    (forall t: tile_t do forall s: stop_t do forall v: vc_t do forall c: class_t do
      seg_buf[t][s][v][c].n = 0 endforall endforall endforall endforall);
end;

function finished(t: tile_t): boolean;
begin
  return phase[t] = 4 & taken[t] = (step = 1 ? READS + WRITES + 1 : 1) & (step = 1 | local_done[t]);
end;

procedure begin_step();
begin
  for t: tile_t do
    phase[t] := first_phase(step);
    local_done[t] := false;
    taken[t] := 0;
    written[t] := 0;
  endfor;
end;

startstate
begin
  assert !(SHARES & CLASS_RULE) "shares replace the class buffers";
  step := 0;
  begin_step();
  for t: tile_t do
    mem[t] := 0;
    for l: link_t do
      for v: vc_t do
        undefine link_buf[t][l][v];
        link_buf[t][l][v].n := 0;
        link_credit[t][l][v] := LBUF;
        undefine link_out[t][l][v];
        link_out[t][l][v].n := 0;
        for s: stop_t do
          share[t][s][l][v] := LINK_SHARE;
        endfor;
      endfor;
    endfor;
    for s: stop_t do
      for v: vc_t do
        for c: class_t do
          undefine seg_buf[t][s][v][c];
          seg_buf[t][s][v][c].n := 0;
          seg_credit[t][s][v][c] := depth(c);
        endfor;
      endfor;
    endfor;
  endfor;
end;

-- The step barrier is one counter for the block: every tile starts a step once all have finished.
rule "next step"
  forall t: tile_t do finished(t) endforall
==>
begin
  assert drained() "flit left in the switch at the step barrier";
  step := 1 - step;
  begin_step();
end;

ruleset t: tile_t do

  -- PARTITIONS

  rule "issue read"
    phase[t] = 0 & can_pass(t, home(t, PORT_P), flit(RD, t, PORT_P))
  ==>
  begin
    pass(t, home(t, PORT_P), flit(RD, t, PORT_P));
    phase[t] := 1;
  end;

  rule "issue write"
    phase[t] = 2 & can_pass(t, home(t, PORT_P), flit(WR, t, PORT_P))
  ==>
  var f: flit_t;
  begin
    f := flit(WR, t, PORT_P);
    f.val := 1 - step;
    pass(t, home(t, PORT_P), f);
    written[t] := written[t] + 1;
    if written[t] = WRITES then phase[t] := 3; endif;
  end;

  rule "send marker"
    phase[t] = 3 & can_pass(t, home(t, PORT_P), flit(MARK, t, PORT_P))
  ==>
  begin
    pass(t, home(t, PORT_P), flit(MARK, t, PORT_P));
    phase[t] := 4;
  end;

  rule "local access"
    step = 0 & !local_done[t]
  ==>
  begin
    assert mem[t] = step "local read found the wrong version";
    mem[t] := 1 - step;
    local_done[t] := true;
  end;

  -- LINKS
  -- The link returns the share to the stop where the flit entered the tile as it sends the flit.

  ruleset l: link_t; v: vc_t do
    rule "link sends a flit"
      link_out[t][l][v].n > 0 & link_credit[peer(t, l)][l][v] > 0
    ==>
    var f: flit_t;
        o: stop_t;
    begin
      f := link_out[t][l][v].m[0];
      pop(link_out[t][l][v], 0);
      if SHARE_RESERVE then
        o := home(t, f.arr);
        assert share[t][o][l][v] < LINK_SHARE "share returned to a stop that holds all of its own";
        share[t][o][l][v] := share[t][o][l][v] + 1;
      endif;
      send(t, l, f);
    end;
  endruleset;

  -- STOPS
  -- Any input whose head flit has room at its output may move, so every arbitration order is tried.

  ruleset s: stop_t; i: input_t; v: vc_t; e: pick_t do
    rule "stop forwards a flit"
      present(t, s, i, v, e) & can_leave(t, s, head(t, s, i, v, e))
    ==>
    var f: flit_t;
    begin
      f := head(t, s, i, v, e);
      assert vc(f) = v "flit on the wrong VC";
      take(t, s, i, v, e);
      leave(t, s, f);
    end;
  endruleset;

endruleset;

-- PROPERTIES

invariant "credits and buffer occupancy add up to the depth"
  forall t: tile_t do
    (forall l: link_t do forall v: vc_t do
      link_credit[t][l][v] + link_buf[t][l][v].n = LBUF endforall endforall) &
    (forall s: stop_t do forall v: vc_t do forall c: class_t do
      seg_credit[t][s][v][c] + seg_buf[t][s][v][c].n = depth(c) endforall endforall endforall)
  endforall;

liveness "every step barrier completes and the switch drains"
  drained() & forall t: tile_t do phase[t] = first_phase(step) & taken[t] = 0 & !local_done[t] endforall;
