-- Decision protocol

const
  LANES: 2;
  WORDS: 2;

  -- software writes context 0, the low half of word 0
  AXI_WORD: 0;
  AXI_HALF: 0;

type
  Lane: scalarset(LANES);
  Value: scalarset(2);
  Tag: scalarset(2);
  Word: 0..WORDS-1;
  WordCount: 0..WORDS;
  Half: 0..1;
  StateWord: array [Half] of Value;
  Table: array [Word] of StateWord;
  DirtyWord: array [Half] of boolean;

  LaneMode: enum { WAIT_FORK, READY, REQUEST, LOOKUP, RUN, WAIT_CMD };
  CmdMode: enum { CMD_IDLE, CMD_WAIT, CMD_COMMIT, CMD_FORK, CMD_NEIGHBOR, CMD_DONE };
  AxiMode: enum { AXI_IDLE, AXI_READ, AXI_WRITE, AXI_WRITE_MERGE, AXI_WRITE_LAND };

  WordMessage: record
    valid: boolean;
    word: Word;
    data: StateWord;
  end;

  AddressMessage: record
    valid: boolean;
    word: Word;
  end;

  TagMessage: record
    valid: boolean;
    tag: Tag;
  end;

  LaneRecord: record
    mode: LaneMode;
    forked: boolean;
    cur: Table;
    next: Table;
    dirty: array [Word] of DirtyWord;
    expect: Tag;
  end;

  Command: record
    winner: Lane;
    commit: boolean;
    fork: boolean;
    neighbor: boolean;
  end;

var
  lanes: array [Lane] of LaneRecord;

  -- top to lane
  grant: array [Lane] of boolean;
  response: array [Lane] of TagMessage;
  fork_word: array [Lane] of WordMessage;
  commit_request: array [Lane] of AddressMessage;
  cmd_done: array [Lane] of boolean;

  -- lane to top
  commit_data: array [Lane] of WordMessage;
  idle_fall: array [Lane] of boolean;
  idle_rise: array [Lane] of boolean;

  -- top
  shadow: array [Lane] of boolean;
  idle_low: array [Lane] of boolean;
  lookup: array [Lane] of boolean;
  cmd_mode: CmdMode;
  cmd: Command;
  issued: WordCount;
  received: WordCount;
  master: Table;
  neighbor_store: Tag;
  axi_mode: AxiMode;
  axi_other: Value;
  axi_value: Value;

  -- reference
  master_ref: Table;
  commit_target: Table;
  neighbor_ref: Tag;
  drain: boolean;

function merged(l: Lane; w: Word): StateWord;
var
  result: StateWord;
begin
  for h: Half do
    if lanes[l].dirty[w][h] then
      result[h] := lanes[l].next[w][h];
    else
      result[h] := lanes[l].cur[w][h];
    end;
  end;
  return result;
end;

function running(l: Lane): boolean;
begin
  return lanes[l].mode = LOOKUP | lanes[l].mode = RUN;
end;

-- The top counts a lane as running while its grant shadow is set or while
-- it sees the lane's lane_idle low.
function busy(l: Lane): boolean;
begin
  return shadow[l] | idle_low[l];
end;

-- Every lane input has the same one-cycle register, so the lane sees the
-- top's signals in the order in which the top drives them. The top sends
-- nothing new to a lane until the lane has taken what was sent before.
function quiet(l: Lane): boolean;
begin
  return !grant[l] & !response[l].valid & !fork_word[l].valid & !commit_request[l].valid & !cmd_done[l];
end;

function cmd_in_steps(): boolean;
begin
  return cmd_mode = CMD_COMMIT | cmd_mode = CMD_FORK | cmd_mode = CMD_NEIGHBOR | cmd_mode = CMD_DONE;
end;

function settled(): boolean;
begin
  return cmd_mode = CMD_IDLE & axi_mode = AXI_IDLE
    & forall l: Lane do
        quiet(l) & !commit_data[l].valid & !idle_fall[l] & !idle_rise[l] & !busy(l) & !lookup[l]
        & (lanes[l].mode = WAIT_FORK | lanes[l].mode = READY | lanes[l].mode = WAIT_CMD)
      end;
end;

procedure clear_dirty(l: Lane);
begin
  for w: Word do
    for h: Half do
      lanes[l].dirty[w][h] := false;
    end;
  end;
  undefine lanes[l].next;
end;

procedure next_step();
begin
  if cmd_mode = CMD_COMMIT & cmd.fork then
    cmd_mode := CMD_FORK;
    issued := 0;
  elsif (cmd_mode = CMD_COMMIT | cmd_mode = CMD_FORK) & cmd.neighbor then
    cmd_mode := CMD_NEIGHBOR;
  else
    cmd_mode := CMD_DONE;
  end;
end;

-- Memories keep their contents through reset, so the master starts from
-- whatever software loaded and the lane snapshots start undefined.
ruleset v: Value; t: Tag do
  startstate "after reset"
  begin
    for l: Lane do
      lanes[l].mode := WAIT_FORK;
      lanes[l].forked := false;
      undefine lanes[l].cur;
      clear_dirty(l);
      undefine lanes[l].expect;
      grant[l] := false;
      response[l].valid := false;
      undefine response[l].tag;
      fork_word[l].valid := false;
      undefine fork_word[l].word;
      undefine fork_word[l].data;
      commit_request[l].valid := false;
      undefine commit_request[l].word;
      cmd_done[l] := false;
      commit_data[l].valid := false;
      undefine commit_data[l].word;
      undefine commit_data[l].data;
      idle_fall[l] := false;
      idle_rise[l] := false;
      shadow[l] := false;
      idle_low[l] := false;
      lookup[l] := false;
    end;
    cmd_mode := CMD_IDLE;
    undefine cmd;
    undefine issued;
    undefine received;
    for w: Word do
      for h: Half do
        master[w][h] := v;
      end;
    end;
    master_ref := master;
    undefine commit_target;
    neighbor_store := t;
    neighbor_ref := t;
    axi_mode := AXI_IDLE;
    undefine axi_other;
    undefine axi_value;
    drain := false;
  end;
end;

-- Mode decision and software

-- Stop every new offer, after which everything in flight must complete.
rule "stop offers"
  !drain
==>
begin
  drain := true;
end;

rule "stay settled"
  drain & settled()
==>
begin
end;

-- A commit copies the winner's merged states, which are undefined until
-- its first fork, so mode decision names only a lane that has been forked.
-- A neighbor update moves the reference tag to the other value.
ruleset winner: Lane; fork: boolean; neighbor: boolean; tag: Tag do
  rule "take command with commit"
    !drain & cmd_mode = CMD_IDLE & lanes[winner].forked & (neighbor = (tag != neighbor_ref))
  ==>
  begin
    cmd.winner := winner;
    cmd.commit := true;
    cmd.fork := fork;
    cmd.neighbor := neighbor;
    neighbor_ref := tag;
    cmd_mode := CMD_WAIT;
  end;
end;

-- The model keeps no neighbor entry data, so a command without commit
-- does not need its winner.
ruleset fork: boolean; neighbor: boolean; tag: Tag do
  rule "take command without commit"
    !drain & cmd_mode = CMD_IDLE & (neighbor = (tag != neighbor_ref))
  ==>
  begin
    undefine cmd.winner;
    cmd.commit := false;
    cmd.fork := fork;
    cmd.neighbor := neighbor;
    neighbor_ref := tag;
    cmd_mode := CMD_WAIT;
  end;
end;

rule "offer AXI read"
  !drain & axi_mode = AXI_IDLE
==>
begin
  axi_mode := AXI_READ;
end;

rule "offer AXI write"
  !drain & axi_mode = AXI_IDLE
==>
begin
  axi_mode := AXI_WRITE;
end;

-- Lane

ruleset l: Lane do
  rule "pop header"
    !drain & lanes[l].mode = READY
  ==>
  begin
    lanes[l].mode := REQUEST;
  end;

  rule "receive grant"
    grant[l]
  ==>
  begin
    grant[l] := false;
    assert lanes[l].mode = REQUEST "grant to a lane that is not requesting";
    assert lanes[l].forked "candidate granted before a fork";
    lanes[l].mode := LOOKUP;
    idle_fall[l] := true;
    clear_dirty(l);
  end;

  rule "receive lookup response"
    response[l].valid
  ==>
  begin
    assert lanes[l].mode = LOOKUP "lookup response to a lane that is not looking up";
    assert response[l].tag = lanes[l].expect "lookup misses the neighbor update of the preceding command";
    response[l].valid := false;
    undefine response[l].tag;
    undefine lanes[l].expect;
    lanes[l].mode := RUN;
  end;

  rule "receive fork word"
    fork_word[l].valid
  ==>
  begin
    assert !running(l) "fork word to a lane that runs a candidate";
    lanes[l].cur[fork_word[l].word] := fork_word[l].data;
    lanes[l].forked := true;
    fork_word[l].valid := false;
    undefine fork_word[l].word;
    undefine fork_word[l].data;
  end;

  rule "answer commit request"
    commit_request[l].valid & !commit_data[l].valid
  ==>
  begin
    assert !running(l) "commit request to a lane that runs a candidate";
    assert lanes[l].forked "commit request to a lane that was never forked";
    commit_data[l].valid := true;
    commit_data[l].word := commit_request[l].word;
    commit_data[l].data := merged(l, commit_request[l].word);
    commit_request[l].valid := false;
    undefine commit_request[l].word;
  end;

  rule "receive cmd_done"
    cmd_done[l]
  ==>
  begin
    cmd_done[l] := false;
    assert !running(l) "cmd_done to a lane that runs a candidate";
    switch lanes[l].mode
    case WAIT_FORK:
      if lanes[l].forked then
        lanes[l].mode := READY;
      end;
    case WAIT_CMD:
      lanes[l].mode := READY;
    else
    end;
  end;
end;

-- A candidate's writes to its next snapshot are seen by nobody until it
-- ends, so they are made in one step at the end. A candidate adapts at most
-- one context here, to a state other than its current one: context 1,
-- which shares word 0 with the context that software writes, or context 2
-- in word 1.
ruleset l: Lane; w: Word; v: Value do
  rule "end candidate adapting one context"
    lanes[l].mode = RUN & !idle_rise[l] & v != lanes[l].cur[w][1 - w]
  ==>
  begin
    lanes[l].next[w][1 - w] := v;
    lanes[l].dirty[w][1 - w] := true;
    lanes[l].mode := WAIT_CMD;
    idle_rise[l] := true;
  end;
end;

ruleset l: Lane do
  rule "end candidate"
    lanes[l].mode = RUN & !idle_rise[l]
  ==>
  begin
    lanes[l].mode := WAIT_CMD;
    idle_rise[l] := true;
  end;
end;

-- Neighbor arbiter

ruleset l: Lane do
  rule "grant lookup"
    lanes[l].mode = REQUEST & quiet(l) & cmd_mode = CMD_IDLE
  ==>
  begin
    assert !busy(l) "lane granted while the top counts it as running";
    grant[l] := true;
    shadow[l] := true;
    lookup[l] := true;
    lanes[l].expect := neighbor_ref;
  end;

  -- The response reaches the lane's ports at least two cycles after the
  -- grant, so the lane always registers its grant first.
  rule "read neighbor store"
    lookup[l] & quiet(l)
  ==>
  begin
    lookup[l] := false;
    response[l].valid := true;
    response[l].tag := neighbor_store;
  end;

  -- lane_idle reaches the top through the lane's output register and the
  -- top's arrival register, so its edges arrive late but in order. The
  -- grant shadow holds from the grant until the top sees lane_idle low.
  rule "see lane_idle fall"
    idle_fall[l]
  ==>
  begin
    assert shadow[l] "lane_idle fall from a lane that the top has not granted";
    idle_fall[l] := false;
    shadow[l] := false;
    idle_low[l] := true;
  end;

  rule "see lane_idle rise"
    idle_rise[l] & !idle_fall[l]
  ==>
  begin
    assert idle_low[l] "lane_idle rise from a lane that the top counts as idle";
    idle_rise[l] := false;
    idle_low[l] := false;
  end;
end;

-- Command unit

rule "start command"
  cmd_mode = CMD_WAIT & axi_mode != AXI_WRITE_MERGE & axi_mode != AXI_WRITE_LAND
  & forall l: Lane do !busy(l) end
==>
begin
  issued := 0;
  if cmd.commit then
    for w: Word do
      commit_target[w] := merged(cmd.winner, w);
    end;
    received := 0;
    cmd_mode := CMD_COMMIT;
  elsif cmd.fork then
    cmd_mode := CMD_FORK;
  elsif cmd.neighbor then
    cmd_mode := CMD_NEIGHBOR;
  else
    cmd_mode := CMD_DONE;
  end;
end;

rule "issue commit request"
  cmd_mode = CMD_COMMIT & issued < WORDS & quiet(cmd.winner)
==>
begin
  commit_request[cmd.winner].valid := true;
  commit_request[cmd.winner].word := issued;
  issued := issued + 1;
end;

rule "write commit word"
  cmd_mode = CMD_COMMIT & commit_data[cmd.winner].valid
==>
begin
  assert commit_data[cmd.winner].word = received "commit word out of order";
  master[commit_data[cmd.winner].word] := commit_data[cmd.winner].data;
  commit_data[cmd.winner].valid := false;
  undefine commit_data[cmd.winner].word;
  undefine commit_data[cmd.winner].data;
  received := received + 1;
  if received = WORDS then
    master_ref := commit_target;
    undefine received;
    next_step();
  end;
end;

rule "issue fork word"
  cmd_mode = CMD_FORK & issued < WORDS & forall l: Lane do quiet(l) end
==>
begin
  for l: Lane do
    fork_word[l].valid := true;
    fork_word[l].word := issued;
    fork_word[l].data := master[issued];
  end;
  issued := issued + 1;
end;

rule "finish fork"
  cmd_mode = CMD_FORK & issued = WORDS & forall l: Lane do quiet(l) end
==>
begin
  for l: Lane do
    assert lanes[l].cur = master "lane snapshot differs from the master after a fork";
  end;
  if cmd.commit then
    assert master = commit_target "master differs from the winner's merged states after a fork";
  end;
  next_step();
end;

rule "update neighbor store"
  cmd_mode = CMD_NEIGHBOR
==>
begin
  neighbor_store := neighbor_ref;
  cmd_mode := CMD_DONE;
end;

rule "complete command"
  cmd_mode = CMD_DONE & forall l: Lane do quiet(l) end
==>
begin
  for l: Lane do
    cmd_done[l] := true;
  end;
  cmd_mode := CMD_IDLE;
  undefine cmd;
  undefine issued;
  undefine commit_target;
end;

-- Master-table port for AXI

-- The arbiter grants the port and the SRAM reads in the same cycle. The
-- response is given at once, since nothing in the core domain waits for it.
rule "read master for AXI"
  axi_mode = AXI_READ & !cmd_in_steps()
==>
begin
  assert master[AXI_WORD][AXI_HALF] = master_ref[AXI_WORD][AXI_HALF]
    | (cmd_mode = CMD_COMMIT & master[AXI_WORD][AXI_HALF] = commit_target[AXI_WORD][AXI_HALF])
    "AXI read returns a state from neither before nor after a command";
  axi_mode := AXI_IDLE;
end;

rule "read word for AXI write"
  axi_mode = AXI_WRITE & !cmd_in_steps()
==>
begin
  axi_other := master[AXI_WORD][1 - AXI_HALF];
  axi_mode := AXI_WRITE_MERGE;
end;

-- Software always writes a state that differs from the one it replaces,
-- since an unchanged state cannot show a lost write. OKAY is given in the
-- merge cycle, one cycle before the merged word lands.
ruleset v: Value do
  rule "answer AXI write"
    axi_mode = AXI_WRITE_MERGE & v != master_ref[AXI_WORD][AXI_HALF]
  ==>
  begin
    axi_value := v;
    master_ref[AXI_WORD][AXI_HALF] := v;
    axi_mode := AXI_WRITE_LAND;
  end;
end;

rule "write merged word for AXI"
  axi_mode = AXI_WRITE_LAND
==>
begin
  master[AXI_WORD][AXI_HALF] := axi_value;
  master[AXI_WORD][1 - AXI_HALF] := axi_other;
  axi_mode := AXI_IDLE;
  undefine axi_other;
  undefine axi_value;
end;

-- Data

invariant "master holds every answered write and completed commit"
  cmd_mode = CMD_COMMIT | axi_mode = AXI_WRITE_LAND | master = master_ref;

invariant "master words are from before or after the commit"
  cmd_mode != CMD_COMMIT
  | forall w: Word do master[w] = master_ref[w] | master[w] = commit_target[w] end;

-- Cases that the checks above must reach

cover "command waits for a granted lane"
  cmd_mode = CMD_WAIT & exists l: Lane do busy(l) end;

cover "command waits for a lane whose lane_idle fall is on its way"
  cmd_mode = CMD_WAIT & exists l: Lane do shadow[l] & lanes[l].mode = LOOKUP end;

cover "command waits for an AXI write"
  cmd_mode = CMD_WAIT & axi_mode = AXI_WRITE_LAND & forall l: Lane do !busy(l) end;

cover "AXI write waits for a command"
  axi_mode = AXI_WRITE & cmd_in_steps();

cover "lookup waits for a command"
  cmd_mode != CMD_IDLE & exists l: Lane do lanes[l].mode = REQUEST end;

cover "fork-only command to released idle lanes"
  cmd_mode = CMD_FORK & !cmd.commit & forall l: Lane do lanes[l].mode = READY end;

cover "commit of a lane forked since its candidate"
  cmd_mode = CMD_COMMIT & lanes[cmd.winner].mode = READY
  & exists w: Word do exists h: Half do lanes[cmd.winner].dirty[w][h] end end;
