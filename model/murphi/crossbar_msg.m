-- two tile ports, the output port and one bank, with the sequencer's passes;
-- every step is one message moving one stage

const
  SLOTS: 2;
  WORDS: 2;
  DATA_VALUES: 2;
  PASS_REQUESTS: 2;
  QUEUE_DEPTH: 2;
  RETURN_DEPTH: 4;
  MAX_READS: 4;
  HALO_READS: SLOTS;
  ABORTS: true;
  DONE_AFTER_HANDOFF: true;

type
  slot_t: 0..SLOTS - 1;
  port_t: 0..SLOTS;
  word_t: 0..WORDS - 1;
  data_t: 0..DATA_VALUES - 1;
  qindex_t: 0..QUEUE_DEPTH - 1;
  qcount_t: 0..QUEUE_DEPTH;
  rindex_t: 0..RETURN_DEPTH - 1;
  rcount_t: 0..RETURN_DEPTH;
  reads_t: 0..MAX_READS;
  issued_t: 0..PASS_REQUESTS;
  command_t: enum { NO_COMMAND, WORK, ABORT };
  sequencer_t: enum { TILE_PASS, HALO_PASS };
  output_t: enum { OUT_IDLE, OUT_HEAD, OUT_WAIT };

  -- a read's data field holds the value it must return
  request_t: record
    valid: boolean;
    write: boolean;
    word: word_t;
    data: data_t;
  end;

  response_t: record
    valid: boolean;
    port: port_t;
    data: data_t;
    expect: data_t;
  end;

var
  -- sequencer and command broadcast
  phase: sequencer_t;
  aborted: boolean;
  command: array [slot_t] of command_t;

  -- tiles
  busy: array [slot_t] of boolean;
  dropping: array [slot_t] of boolean;
  done: array [slot_t] of boolean;
  issued: array [slot_t] of issued_t;
  reads: array [slot_t] of reads_t;
  ghost: array [slot_t] of array [word_t] of data_t;
  o: array [slot_t] of request_t;

  -- crossbar and bank
  t: array [slot_t] of request_t;
  q: array [slot_t] of array [qindex_t] of request_t;
  q_count: array [slot_t] of qcount_t;
  mem: array [slot_t] of array [word_t] of data_t;
  ret: response_t;
  rq: array [slot_t] of array [rindex_t] of response_t;
  rq_count: array [slot_t] of rcount_t;

  -- output unit
  out_state: output_t;
  out_reads: 0..HALO_READS;

function crossbar_idle(): boolean;
begin
  for p: slot_t do
    if t[p].valid | q_count[p] > 0 | rq_count[p] > 0 then
      return false;
    end;
  end;
  return !ret.valid & out_state = OUT_IDLE;
end;

function commands_taken(): boolean;
begin
  for p: slot_t do
    if command[p] != NO_COMMAND then
      return false;
    end;
  end;
  return true;
end;

function all_done(): boolean;
begin
  for p: slot_t do
    if !done[p] then
      return false;
    end;
  end;
  return true;
end;

procedure send_all(c: command_t);
begin
  for p: slot_t do
    assert command[p] = NO_COMMAND "command sent over an untaken one";
    command[p] := c;
  end;
end;

startstate "reset"
begin
  phase := TILE_PASS;
  aborted := false;
  for p: slot_t do
    command[p] := WORK;
    busy[p] := false;
    dropping[p] := false;
    done[p] := true;
    issued[p] := 0;
    reads[p] := 0;
    undefine o[p];
    o[p].valid := false;
    undefine t[p];
    t[p].valid := false;
    for i: qindex_t do
      undefine q[p][i];
    end;
    q_count[p] := 0;
    for i: rindex_t do
      undefine rq[p][i];
    end;
    rq_count[p] := 0;
    for w: word_t do
      ghost[p][w] := 0;
      mem[p][w] := 0;
    end;
  end;
  undefine ret;
  ret.valid := false;
  out_state := OUT_IDLE;
  out_reads := 0;
end;

-- sequencer

rule "pass complete"
  phase = TILE_PASS & commands_taken() & all_done() & crossbar_idle()
==>
begin
  if aborted then
    aborted := false;
    send_all(WORK);
  else
    phase := HALO_PASS;
    out_reads := 0;
  end;
end;

rule "abort"
  ABORTS & phase = TILE_PASS & !aborted & commands_taken()
==>
begin
  aborted := true;
  send_all(ABORT);
end;

rule "halo complete"
  phase = HALO_PASS & out_reads = HALO_READS & crossbar_idle()
==>
begin
  phase := TILE_PASS;
  send_all(WORK);
end;

-- tiles

ruleset p: slot_t do

  rule "command arrives"
    command[p] != NO_COMMAND
  ==>
  begin
    if command[p] = WORK then
      assert !busy[p] "work command while busy";
      assert reads[p] = 0 "work command with reads outstanding";
      busy[p] := true;
      dropping[p] := false;
      done[p] := false;
      issued[p] := 0;
    else
      busy[p] := false;
      dropping[p] := true;
    end;
    command[p] := NO_COMMAND;
  end;

  ruleset write: boolean; word: word_t; data: data_t do
    rule "tile issues"
      busy[p] & issued[p] < PASS_REQUESTS & !o[p].valid &
      (!write -> data = 0 & reads[p] < MAX_READS)
    ==>
    begin
      o[p].valid := true;
      o[p].write := write;
      o[p].word := word;
      if write then
        o[p].data := data;
        ghost[p][word] := data;
      else
        o[p].data := ghost[p][word];
        reads[p] := reads[p] + 1;
      end;
      issued[p] := issued[p] + 1;
    end;
  end;

  rule "tile raises done"
    !done[p] & (!busy[p] | issued[p] = PASS_REQUESTS) &
    (DONE_AFTER_HANDOFF -> !o[p].valid)
  ==>
  begin
    busy[p] := false;
    done[p] := true;
  end;

  -- the enabled edge that moves O into the tile-side register
  rule "output register to tile-side register"
    o[p].valid & !t[p].valid
  ==>
  begin
    t[p] := o[p];
    undefine o[p];
    o[p].valid := false;
  end;

  -- the stall keeps the queue from filling; the cycle model checks how
  rule "tile-side register to queue"
    t[p].valid & q_count[p] < QUEUE_DEPTH
  ==>
  begin
    q[p][q_count[p]] := t[p];
    q_count[p] := q_count[p] + 1;
    undefine t[p];
    t[p].valid := false;
  end;

  rule "tile takes read data"
    rq_count[p] > 0
  ==>
  begin
    assert reads[p] > 0 "read data with no read outstanding";
    if !dropping[p] then
      assert rq[p][0].data = rq[p][0].expect "read returned a stale value";
    end;
    reads[p] := reads[p] - 1;
    for i: rindex_t do
      if i + 1 < rq_count[p] then
        rq[p][i] := rq[p][i + 1];
      end;
    end;
    rq_count[p] := rq_count[p] - 1;
    undefine rq[p][rq_count[p]];
  end;

end;

-- bank: lowest slot first, the output port only when no tile asks

rule "bank grants"
  !ret.valid & (exists p: slot_t do q_count[p] > 0 end | out_state = OUT_HEAD)
==>
var
  grant: port_t;
  head: request_t;
begin
  grant := SLOTS;
  for p: slot_t do
    if grant = SLOTS & q_count[p] > 0 then
      grant := p;
    end;
  end;
  if grant < SLOTS then
    head := q[grant][0];
    for i: qindex_t do
      if i + 1 < q_count[grant] then
        q[grant][i] := q[grant][i + 1];
      end;
    end;
    q_count[grant] := q_count[grant] - 1;
    undefine q[grant][q_count[grant]];
    if head.write then
      mem[grant][head.word] := head.data;
    else
      ret.valid := true;
      ret.port := grant;
      ret.data := mem[grant][head.word];
      ret.expect := head.data;
    end;
  else
    -- the halo reads word 0 of each tile in turn
    out_state := OUT_WAIT;
    ret.valid := true;
    ret.port := SLOTS;
    ret.data := mem[out_reads][0];
    ret.expect := ghost[out_reads][0];
  end;
end;

rule "return register delivers"
  ret.valid
==>
begin
  if ret.port = SLOTS then
    assert out_state = OUT_WAIT "read data for an output port that has none outstanding";
    assert ret.data = ret.expect "halo read a stale value";
    out_state := OUT_IDLE;
    out_reads := out_reads + 1;
  else
    assert rq_count[ret.port] < RETURN_DEPTH "return queue overflow";
    rq[ret.port][rq_count[ret.port]] := ret;
    rq_count[ret.port] := rq_count[ret.port] + 1;
  end;
  undefine ret;
  ret.valid := false;
end;

-- output unit

rule "output unit reads"
  phase = HALO_PASS & out_state = OUT_IDLE & out_reads < HALO_READS
==>
begin
  out_state := OUT_HEAD;
end;
