-- one group cut down to two tile ports and one bank, one rule per clock edge

const
  SLOTS: 2;
  WORDS: 1;
  DATA_VALUES: 2;
  QUEUE_DEPTH: 4;
  RETURN_DEPTH: 4;
  MAX_READS: 4;
  OUTPUT_PORT: true;
  OTHER_BANKS: true;
  OTHER_RUN: 3;
  STALL_LIMIT: 10;
  PUSH_ONCE: true;
  WRITES_IN_STALL: true;
  TAG_LIMIT: 7;

type
  slot_t: 0..SLOTS - 1;
  port_t: 0..SLOTS;
  word_t: 0..WORDS - 1;
  data_t: 0..DATA_VALUES - 1;
  tag_t: 0..TAG_LIMIT;
  rtag_t: 0..MAX_READS - 1;
  qindex_t: 0..QUEUE_DEPTH - 1;
  qcount_t: 0..QUEUE_DEPTH;
  rindex_t: 0..RETURN_DEPTH - 1;
  rcount_t: 0..RETURN_DEPTH;
  reads_t: 0..MAX_READS;
  kind_t: enum { IDLE, READ, WRITE };

  -- tag, rtag and a read's data are ghost fields: order at the bank, order
  -- among the port's reads, and the value the read must return
  request_t: record
    valid: boolean;
    write: boolean;
    word: word_t;
    data: data_t;
    tag: tag_t;
    rtag: rtag_t;
  end;

  response_t: record
    valid: boolean;
    port: port_t;
    data: data_t;
    expect: data_t;
    rtag: rtag_t;
  end;

var
  -- frozen domain
  o: array [slot_t] of request_t;
  t: array [slot_t] of request_t;
  reads: array [slot_t] of reads_t;
  ghost: array [slot_t] of array [word_t] of data_t;

  -- free-running domain
  t_fresh: array [slot_t] of boolean;
  q: array [slot_t] of array [qindex_t] of request_t;
  q_count: array [slot_t] of qcount_t;
  d: boolean;
  s: boolean;
  mem: array [slot_t] of array [word_t] of data_t;
  bank_out: response_t;
  ret: response_t;
  rq: array [slot_t] of array [rindex_t] of response_t;
  rq_count: array [slot_t] of rcount_t;
  out_head: boolean;
  out_wait: boolean;

  -- checker state
  pending: array [slot_t] of tag_t;
  other_run: 0..OTHER_RUN;
  stall_run: 0..STALL_LIMIT;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_response(var r: response_t);
begin
  undefine r;
  r.valid := false;
end;

function is_read(r: request_t): boolean;
begin
  return r.valid & !r.write;
end;

-- the bank took the head of queue p: every later request of p moves up one
procedure granted(p: slot_t);
begin
  assert pending[p] > 0 "grant with nothing pending";
  pending[p] := pending[p] - 1;
  if o[p].valid then
    assert o[p].tag > 0 "output register out of order";
    o[p].tag := o[p].tag - 1;
  end;
  if t[p].valid & (t_fresh[p] | !PUSH_ONCE) then
    assert t[p].tag > 0 "tile-side register out of order";
    t[p].tag := t[p].tag - 1;
  end;
  for i: qindex_t do
    if i < q_count[p] then
      assert q[p][i].tag > 0 "queue out of order";
      q[p][i].tag := q[p][i].tag - 1;
    end;
  end;
end;

procedure move_rtag(var r: request_t);
begin
  if is_read(r) then
    assert r.rtag > 0 "read overtaken in the request path";
    r.rtag := r.rtag - 1;
  end;
end;

procedure move_response_rtag(var r: response_t; p: slot_t);
begin
  if r.valid & r.port = p then
    assert r.rtag > 0 "read overtaken in the return path";
    r.rtag := r.rtag - 1;
  end;
end;

-- the tile took the head of its return queue: every later read of p moves up one
procedure answered(p: slot_t);
begin
  reads[p] := reads[p] - 1;
  move_rtag(o[p]);
  if t_fresh[p] | !PUSH_ONCE then
    move_rtag(t[p]);
  end;
  for i: qindex_t do
    if i < q_count[p] then
      move_rtag(q[p][i]);
    end;
  end;
  move_response_rtag(bank_out, p);
  move_response_rtag(ret, p);
  for i: rindex_t do
    if i < rq_count[p] then
      move_response_rtag(rq[p][i], p);
    end;
  end;
end;

-- one write value is marked at a time: the other writes carry 0, which keeps
-- the data check while the queues hold few distinct states
function marked_live(): boolean;
begin
  for p: slot_t do
    for w: word_t do
      if mem[p][w] != 0 | ghost[p][w] != 0 then
        return true;
      end;
    end;
    if o[p].valid & o[p].data != 0 then
      return true;
    end;
    if t[p].valid & t_fresh[p] & t[p].data != 0 then
      return true;
    end;
    for i: qindex_t do
      if i < q_count[p] & q[p][i].data != 0 then
        return true;
      end;
    end;
    for i: rindex_t do
      if i < rq_count[p] & (rq[p][i].data != 0 | rq[p][i].expect != 0) then
        return true;
      end;
    end;
  end;
  if bank_out.valid & bank_out.port < SLOTS & (bank_out.data != 0 | bank_out.expect != 0) then
    return true;
  end;
  if ret.valid & ret.port < SLOTS & (ret.data != 0 | ret.expect != 0) then
    return true;
  end;
  return false;
end;

procedure cycle(kind0: kind_t; word0: word_t; data0: data_t;
                kind1: kind_t; word1: word_t; data1: data_t;
                other: boolean; out_issue: boolean);
var
  enabled: boolean;
  conflict: boolean;
  backlog: boolean;
  old_d: boolean;
  grant: port_t;
  granted_any: boolean;
  head: request_t;
  next_bank: response_t;
  kind: kind_t;
  word: word_t;
  data: data_t;
begin
  enabled := !s;

  -- flags from this cycle's heads
  conflict := q_count[0] > 0 & q_count[1] > 0;
  backlog := false;
  for p: slot_t do
    if q_count[p] >= 2 then
      backlog := true;
    end;
  end;

  -- return queue pop at enabled edges
  if enabled then
    for p: slot_t do
      if rq_count[p] > 0 then
        assert reads[p] > 0 "read data with no read outstanding";
        assert rq[p][0].rtag = 0 "read data out of order";
        assert rq[p][0].data = rq[p][0].expect "read returned a stale value";
        for i: rindex_t do
          if i + 1 < rq_count[p] then
            rq[p][i] := rq[p][i + 1];
          end;
        end;
        rq_count[p] := rq_count[p] - 1;
        clear_response(rq[p][rq_count[p]]);
        answered(p);
      end;
    end;
  end;

  -- arbiter: lowest slot, output port last
  granted_any := false;
  grant := SLOTS;
  for p: slot_t do
    if !granted_any & q_count[p] > 0 & (WRITES_IN_STALL | !s | !q[p][0].write) then
      granted_any := true;
      grant := p;
    end;
  end;
  clear_response(next_bank);
  if granted_any then
    head := q[grant][0];
    assert head.tag = 0 "request served out of order";
    for i: qindex_t do
      if i + 1 < q_count[grant] then
        q[grant][i] := q[grant][i + 1];
      end;
    end;
    q_count[grant] := q_count[grant] - 1;
    clear_request(q[grant][q_count[grant]]);
    granted(grant);
    if head.write then
      mem[grant][head.word] := head.data;
    else
      next_bank.valid := true;
      next_bank.port := grant;
      next_bank.data := mem[grant][head.word];
      next_bank.expect := head.data;
      next_bank.rtag := head.rtag;
    end;
  elsif OUTPUT_PORT & out_head then
    out_head := false;
    out_wait := true;
    next_bank.valid := true;
    next_bank.port := SLOTS;
    next_bank.data := mem[0][0];
    undefine next_bank.expect;
    undefine next_bank.rtag;
  end;

  -- return register into the port's return queue
  if ret.valid then
    if ret.port = SLOTS then
      assert out_wait "read data for an output port that has none outstanding";
      out_wait := false;
    else
      assert rq_count[ret.port] < RETURN_DEPTH "return queue overflow";
      rq[ret.port][rq_count[ret.port]] := ret;
      rq_count[ret.port] := rq_count[ret.port] + 1;
    end;
  end;
  ret := bank_out;
  bank_out := next_bank;

  -- tile-side register into the queue, once
  for p: slot_t do
    if (t_fresh[p] | !PUSH_ONCE) & t[p].valid then
      assert q_count[p] < QUEUE_DEPTH "queue overflow";
      q[p][q_count[p]] := t[p];
      q_count[p] := q_count[p] + 1;
      -- the register keeps its request, but nothing may read it again
      if PUSH_ONCE then
        undefine t[p];
        t[p].valid := true;
      end;
    end;
  end;

  -- frozen domain
  for p: slot_t do
    t_fresh[p] := enabled;
  end;
  if enabled then
    for p: slot_t do
      t[p] := o[p];
      if p = 0 then
        kind := kind0; word := word0; data := data0;
      else
        kind := kind1; word := word1; data := data1;
      end;
      clear_request(o[p]);
      if kind != IDLE then
        o[p].valid := true;
        o[p].write := kind = WRITE;
        o[p].word := word;
        o[p].tag := pending[p];
        pending[p] := pending[p] + 1;
        if kind = WRITE then
          o[p].data := data;
          ghost[p][word] := data;
        else
          o[p].data := ghost[p][word];
          o[p].rtag := reads[p];
          reads[p] := reads[p] + 1;
        end;
      end;
    end;
  end;

  -- output port
  if OUTPUT_PORT & out_issue then
    out_head := true;
  end;

  -- stall decision and stall registers
  old_d := d;
  d := conflict | backlog | other;
  s := old_d;

  -- checker counters
  if other then
    other_run := other_run + 1;
  else
    other_run := 0;
  end;
  if s then
    assert stall_run < STALL_LIMIT "stall held too long";
    stall_run := stall_run + 1;
  else
    stall_run := 0;
  end;
end;

startstate "reset"
begin
  for p: slot_t do
    clear_request(o[p]);
    clear_request(t[p]);
    t_fresh[p] := false;
    for i: qindex_t do
      clear_request(q[p][i]);
    end;
    q_count[p] := 0;
    for i: rindex_t do
      clear_response(rq[p][i]);
    end;
    rq_count[p] := 0;
    reads[p] := 0;
    pending[p] := 0;
    for w: word_t do
      ghost[p][w] := 0;
      mem[p][w] := 0;
    end;
  end;
  d := false;
  s := false;
  clear_response(bank_out);
  clear_response(ret);
  out_head := false;
  out_wait := false;
  other_run := 0;
  stall_run := 0;
end;

-- a frozen tile issues nothing new, and an idle or read choice carries no data
ruleset kind0: kind_t; word0: word_t; data0: data_t;
        kind1: kind_t; word1: word_t; data1: data_t;
        other: boolean; out_issue: boolean do
  rule "edge"
    (kind0 = IDLE -> word0 = 0) & (kind0 != WRITE -> data0 = 0) &
    (kind1 = IDLE -> word1 = 0) & (kind1 != WRITE -> data1 = 0) &
    (data0 != 0 | data1 != 0 -> data0 = 0 | data1 = 0) &
    (data0 != 0 | data1 != 0 -> !marked_live()) &
    (s -> kind0 = IDLE & kind1 = IDLE) &
    (kind0 = READ -> reads[0] - (rq_count[0] > 0 ? 1 : 0) < MAX_READS) &
    (kind1 = READ -> reads[1] - (rq_count[1] > 0 ? 1 : 0) < MAX_READS) &
    (other -> OTHER_BANKS & other_run < OTHER_RUN) &
    (out_issue -> OUTPUT_PORT & !out_head & !out_wait)
  ==>
  begin
    cycle(kind0, word0, data0, kind1, word1, data1, other, out_issue);
  end;
end;

invariant "read limit"
  forall p: slot_t do reads[p] <= MAX_READS end;

liveness "crossbar drains"
  forall p: slot_t do !o[p].valid & !(t_fresh[p] & t[p].valid) & q_count[p] = 0 & rq_count[p] = 0 end
  & !bank_out.valid & !ret.valid & !out_head & !out_wait;
