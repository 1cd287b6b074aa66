-- Lane update pipeline

const
  WORDS: 3;

type
  Word: scalarset(WORDS);
  Half: 0..1;

  -- A state is named by how many updates the running candidate has made
  -- to it, counted modulo 3. BASE_A and BASE_B are the two contents that a
  -- fork can leave in the current snapshot. STALE is whatever an earlier
  -- candidate left in the next snapshot, and GARBAGE is the read data of a
  -- word that the write port writes in the same cycle.
  Version: enum { BASE_A, BASE_B, V1, V2, V3, STALE, GARBAGE };

  State: record
    word: Word;
    half: Half;
    version: Version;
  end;

  StateWord: array [Half] of State;

  Stage: record
    valid: boolean;
    word: Word;
    half: Half;
    cur_data: StateWord;
    next_data: StateWord;
  end;

  Forward: record
    valid: boolean;
    word: Word;
    data: StateWord;
  end;

  LaneMode: enum { IDLE, RUN };

var
  mode: LaneMode;

  -- snapshots and dirty vector
  cur: array [Word] of StateWord;
  next: array [Word] of StateWord;
  dirty: array [Word] of array [Half] of boolean;

  -- e1 holds the bin whose read was sampled at the last edge, e2 the bin
  -- whose read data is registered and which updates and writes now
  e1: Stage;
  e2: Stage;
  forward1: Forward;
  forward2: Forward;

  -- reference
  reference: array [Word] of array [Half] of Version;

function advance(v: Version): Version;
begin
  switch v
  case V1:
    return V2;
  case V2:
    return V3;
  else
    return V1;
  end;
end;

function drained(): boolean;
begin
  return !e1.valid & !e2.valid & !forward1.valid & !forward2.valid;
end;

procedure clear_stage(var s: Stage);
begin
  s.valid := false;
  undefine s.word;
  undefine s.half;
  undefine s.cur_data;
  undefine s.next_data;
end;

procedure clear_forward(var f: Forward);
begin
  f.valid := false;
  undefine f.word;
  undefine f.data;
end;

startstate "after reset"
begin
  mode := IDLE;
  for w: Word do
    for h: Half do
      cur[w][h].word := w;
      cur[w][h].half := h;
      cur[w][h].version := BASE_A;
      next[w][h].word := w;
      next[w][h].half := h;
      next[w][h].version := STALE;
      dirty[w][h] := false;
    end;
  end;
  clear_stage(e1);
  clear_stage(e2);
  clear_forward(forward1);
  clear_forward(forward2);
  undefine reference;
end;

-- Between candidates

-- A fork writes whole words of the current snapshot while no candidate runs.
ruleset w: Word do
  rule "fork word"
    mode = IDLE
  ==>
  begin
    for h: Half do
      if cur[w][h].version = BASE_A then
        cur[w][h].version := BASE_B;
      else
        cur[w][h].version := BASE_A;
      end;
    end;
  end;
end;

-- Candidate start clears the dirty vector in one cycle. The next snapshot
-- keeps the words of the earlier candidate, which are all STALE now.
rule "start candidate"
  mode = IDLE & drained()
==>
begin
  for w: Word do
    for h: Half do
      dirty[w][h] := false;
      next[w][h].version := STALE;
      reference[w][h] := cur[w][h].version;
    end;
  end;
  mode := RUN;
end;

-- The commit reads the merged states once the last write has landed.
rule "end candidate"
  mode = RUN & drained()
==>
begin
  for w: Word do
    for h: Half do
      if dirty[w][h] then
        assert next[w][h].version = reference[w][h] "merged state differs from the reference after the candidate";
      else
        assert cur[w][h].version = reference[w][h] "merged state differs from the reference after the candidate";
      end;
    end;
  end;
  undefine reference;
  mode := IDLE;
end;

-- Clock edge

-- Select, check, update and write the bin in e2
procedure update(var written: Forward);
var
  selected: StateWord;
begin
  clear_forward(written);
  if e2.valid then
    if forward1.valid & forward1.word = e2.word then
      selected := forward1.data;
    elsif forward2.valid & forward2.word = e2.word then
      selected := forward2.data;
    else
      for h: Half do
        if dirty[e2.word][h] then
          selected[h] := e2.next_data[h];
        else
          selected[h] := e2.cur_data[h];
        end;
      end;
    end;

    -- Check only the bin's own context. A wrong state in the other half can
    -- only do harm through a forwarding register, where a later bin checks it.
    assert selected[e2.half].version != GARBAGE "garbage read data reaches a state";
    assert selected[e2.half].word = e2.word & selected[e2.half].half = e2.half "bin sees the state of another context";
    assert selected[e2.half].version = reference[e2.word][e2.half] "bin sees a state other than the one that earlier bins left";

    selected[e2.half].version := advance(selected[e2.half].version);
    reference[e2.word][e2.half] := advance(reference[e2.word][e2.half]);
    written.valid := true;
    written.word := e2.word;
    written.data := selected;
  end;
end;

-- Sample a new read before the write lands on this edge
procedure sample(var incoming: Stage; var written: Forward; w: Word; h: Half);
begin
  incoming.valid := true;
  incoming.word := w;
  incoming.half := h;
  incoming.cur_data := cur[w];
  if written.valid & written.word = w then
    for o: Half do
      incoming.next_data[o].word := w;
      incoming.next_data[o].half := o;
      incoming.next_data[o].version := GARBAGE;
    end;
  else
    incoming.next_data := next[w];
  end;
end;

-- Land the write and shift the pipeline and the forwarding registers
procedure shift(var incoming: Stage; var written: Forward);
begin
  if written.valid then
    next[written.word][e2.half] := written.data[e2.half];
    dirty[written.word][e2.half] := true;
  end;
  e2 := e1;
  e1 := incoming;
  forward2 := forward1;
  forward1 := written;
end;

ruleset w: Word; h: Half do
  rule "clock with bin"
    mode = RUN
  ==>
  var
    written: Forward;
    incoming: Stage;
  begin
    update(written);
    sample(incoming, written, w, h);
    shift(incoming, written);
  end;
end;

rule "clock without bin"
  !drained()
==>
var
  written: Forward;
  incoming: Stage;
begin
  update(written);
  clear_stage(incoming);
  shift(incoming, written);
end;

-- Cases that the checks above must reach

cover "collision read of a dirty state replaced by the second forwarding register"
  e2.valid & forward2.valid & forward2.word = e2.word
  & !(forward1.valid & forward1.word = e2.word)
  & dirty[e2.word][e2.half] & e2.next_data[e2.half].version = GARBAGE;

