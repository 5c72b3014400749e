-- SIZES AND POLICY
-- Two words of two lanes on one single-port SRAM, two merge entries, one clock per rule.
-- Step numbers and data versions are kept modulo 4.

const
  NWORD: 2;
  NLANE: 2;
  NENTRY: 2;
  NACCESS: 4;

  EVICT_ON_MATCH: true;       -- a read that matches an entry forces that entry out
  EVICT_WHEN_IDLE: true;      -- an entry leaves whenever the port is otherwise idle
  MERGE_IN_WRITE_CYCLE: false; -- a write may merge into an entry in its SRAM write cycle

type
  word_t: 0..NWORD-1;
  lane_t: 0..NLANE-1;
  entry_t: 0..NENTRY-1;
  access_t: 0..NACCESS-1;
  choice_t: 0..NACCESS;       -- NACCESS means nothing presented
  ver_t: 0..3;

  merge_t: record
    valid: boolean;
    rmw: boolean;             -- old word read, SRAM write in the next cycle
    addr: word_t;
    mask: array [lane_t] of boolean;
    data: array [lane_t] of ver_t;
    fill: array [lane_t] of ver_t;
  end;

var
  sram: array [word_t] of array [lane_t] of ver_t;
  entry: array [entry_t] of merge_t;
  older: entry_t;                             -- the older entry when both are valid
  step: ver_t;
  read_done: array [access_t] of boolean;
  write_done: array [access_t] of boolean;
  latest: array [word_t] of array [lane_t] of ver_t;

-- ACCESS PATTERN
-- Odd steps straddle: cell groups 0, 1 and 2 touch lane 0 of word 0, lane 1 of word 0 with lane 0
-- of word 1, and lane 1 of word 1. Even steps are aligned: groups 0 and 1 touch words 0 and 1.
-- Every group reads its lanes first and writes them after all its reads have returned.

function used(k: ver_t; a: access_t): boolean;
begin
  return k % 2 = 1 | a < 2;
end;

function group(k: ver_t; a: access_t): 0..2;
begin
  if k % 2 = 0 then
    return a;
  elsif a = 0 then
    return 0;
  elsif a = 3 then
    return 2;
  else
    return 1;
  endif;
end;

function word(k: ver_t; a: access_t): word_t;
begin
  if k % 2 = 0 then
    return a;
  elsif a < 2 then
    return 0;
  else
    return 1;
  endif;
end;

function lane_used(k: ver_t; a: access_t; l: lane_t): boolean;
begin
  if k % 2 = 0 then
    return true;
  else
    return (a = 0 & l = 0) | (a = 1 & l = 1) | (a = 2 & l = 0) | (a = 3 & l = 1);
  endif;
end;

function group_read_back(k: ver_t; a: access_t): boolean;
begin
  return forall b: access_t do
    !(used(k, b) & group(k, b) = group(k, a)) | read_done[b]
  endforall;
end;

procedure begin_step();
begin
  for a: access_t do
    read_done[a] := !used(step, a);
    write_done[a] := !used(step, a);
  endfor;
end;

procedure free(e: entry_t);
begin
  undefine entry[e];
  entry[e].valid := false;
  entry[e].rmw := false;
end;

function full_mask(e: entry_t): boolean;
begin
  return forall l: lane_t do entry[e].mask[l] endforall;
end;

startstate
begin
  for w: word_t do
    for l: lane_t do
      sram[w][l] := 0;
      latest[w][l] := 0;
    endfor;
  endfor;
  for e: entry_t do
    free(e);
  endfor;
  older := 0;
  step := 0;
  begin_step();
end;

-- ONE CLOCK CYCLE
-- rd is the read presented for issue, wr the write presented to the merge buffer.

ruleset rd: choice_t; wr: choice_t do
  rule "cycle"
    (rd = NACCESS | (used(step, rd) & !read_done[rd])) &
    (wr = NACCESS | (used(step, wr) & !write_done[wr] & group_read_back(step, wr)))
  ==>
  var busy: boolean;
      match: boolean;
      hit: entry_t;
      victim: entry_t;
      evict: boolean;
      written: array [entry_t] of boolean;
      was_valid: array [entry_t] of boolean;
      target: entry_t;
      found: boolean;
      w: word_t;
  begin
    busy := false;
    for e: entry_t do
      written[e] := false;
      was_valid[e] := entry[e].valid;
    endfor;

    -- SECOND CYCLE OF A READ-MODIFY-WRITE
    for e: entry_t do
      if entry[e].valid & entry[e].rmw then
        assert !busy "two evictions in one cycle";
        for l: lane_t do
          if entry[e].mask[l] then
            sram[entry[e].addr][l] := entry[e].data[l];
          else
            sram[entry[e].addr][l] := entry[e].fill[l];
          endif;
        endfor;
        written[e] := true;
        busy := true;
      endif;
    endfor;

    -- HAZARD CHECK AGAINST EVERY PENDING ENTRY
    match := false;
    hit := older;
    if rd != NACCESS then
      for e: entry_t do
        if entry[e].valid & entry[e].addr = word(step, rd) then
          if !match | e = older then hit := e; endif;
          match := true;
        endif;
      endfor;
    endif;

    -- EVICTION START
    if !busy then
      evict := (entry[0].valid & entry[1].valid) |
               (EVICT_ON_MATCH & match) |
               (EVICT_WHEN_IDLE & rd = NACCESS & (entry[0].valid | entry[1].valid));
      if evict then
        if EVICT_ON_MATCH & match then
          victim := hit;
        elsif entry[older].valid then
          victim := older;
        else
          victim := 1 - older;
        endif;
        if full_mask(victim) then
          for l: lane_t do
            sram[entry[victim].addr][l] := entry[victim].data[l];
          endfor;
          written[victim] := true;
        else
          for l: lane_t do
            entry[victim].fill[l] := sram[entry[victim].addr][l];
          endfor;
          entry[victim].rmw := true;
        endif;
        busy := true;
      endif;
    endif;

    -- READ ISSUE
    if rd != NACCESS & !match & !busy then
      for l: lane_t do
        if lane_used(step, rd, l) then
          assert sram[word(step, rd)][l] = step "read returned a value other than the last write before it";
        endif;
      endfor;
      read_done[rd] := true;
    endif;

    -- WRITE INTO THE MERGE BUFFER
    if wr != NACCESS then
      w := word(step, wr);
      found := false;
      for e: entry_t do
        if !found & was_valid[e] & entry[e].addr = w & (MERGE_IN_WRITE_CYCLE | !written[e]) then
          found := true;
          target := e;
        endif;
      endfor;
      if !found then
        for e: entry_t do
          if !found & !was_valid[e] then
            found := true;
            target := e;
            entry[e].valid := true;
            entry[e].rmw := false;
            entry[e].addr := w;
            for l: lane_t do
              entry[e].mask[l] := false;
            endfor;
            if was_valid[1 - e] & !written[1 - e] then older := 1 - e; else older := e; endif;
          endif;
        endfor;
      endif;
      if found then
        for l: lane_t do
          if lane_used(step, wr, l) then
            entry[target].mask[l] := true;
            entry[target].data[l] := (step + 1) % 4;
            latest[w][l] := (step + 1) % 4;
          endif;
        endfor;
        write_done[wr] := true;
      endif;
    endif;

    -- RETIRE WRITTEN ENTRIES
    for e: entry_t do
      if written[e] then
        free(e);
        if entry[1 - e].valid then older := 1 - e; endif;
      endif;
    endfor;

    -- STEP BARRIER
    if forall a: access_t do write_done[a] endforall then
      step := (step + 1) % 4;
      begin_step();
    endif;
  end;
endruleset;

-- PROPERTIES

invariant "no partial write is lost"
  forall w: word_t do forall l: lane_t do
    sram[w][l] = latest[w][l] |
    exists e: entry_t do
      entry[e].valid & entry[e].addr = w & entry[e].mask[l] & entry[e].data[l] = latest[w][l]
    endexists
  endforall endforall;

invariant "at most one entry a word"
  !(entry[0].valid & entry[1].valid & entry[0].addr = entry[1].addr);

liveness "every step completes"
  forall a: access_t do !used(step, a) | (!read_done[a] & !write_done[a]) endforall;
