-- Check lane pipeline cycle by cycle: late state read, far-side state write, write bypass and token order

const
  BYPASS_WRITES : 4;
  VERSIONS : 3;

  -- Read data of an address written on the same edge, which K must never use
  UNDEF : VERSIONS;

type
  index_t : 0..1;
  word_t : 0..VERSIONS;
  position_t : 1..5;
  beats_t : 1..2;
  kind_t : enum { PDU, SWEEP, APB_READ, APB_WRITE };
  memory_t : enum { CONFIG, STATE };
  cells_t : array[index_t] of word_t;

  token_t : record
    busy : boolean;
    kind : kind_t;
    memory : memory_t;
    index : index_t;
    beats : beats_t;
    reads : boolean;
    writes : boolean;
    data : word_t;
    state_read : word_t;
  end;

  port_t : record
    enable : boolean;
    index : index_t;
    data : word_t;
  end;

var
  -- Lane memories and their read outputs. The routing memory is used exactly like the
  -- configuration memory (port 0 alone, every access at A), so only the latter is kept.
  config : cells_t;
  state : cells_t;
  config_out : word_t;
  state_out : word_t;

  -- Tokens by age, admitted p cycles ago. R is at 1 and the CRC beats follow from 2, so S is
  -- at beats, K at beats + 2 and W at beats + 3. The profile stage between R and the first beat
  -- touches no memory and delays every token alike, so it is left out to keep the run short.
  pipe : array[position_t] of token_t;

  -- W's write held one cycle in the far-side registers before it reaches port 0
  far_write : port_t;

  -- writes that left W in the last three cycles, newest first
  history : array[1..3] of port_t;

  -- memories as an atomic array would hold them, updated in token order
  ghost_config : cells_t;
  ghost_state : cells_t;

-- Every state update makes a new version of the word, so a lost write shows as a wrong
-- version. Only entry 0 carries versions. Entry 1 keeps word 0 and is there to exercise
-- the index compare, because the two entries are symmetric and its data adds no check.
function next_version(index : index_t; word : word_t) : word_t;
begin
  return index = 0 ? (word + 1) % VERSIONS : 0;
end;

function reads_config(var token : token_t) : boolean;
begin
  return token.kind = PDU | token.kind = SWEEP | (token.kind = APB_READ & token.memory = CONFIG);
end;

-- A new token may enter only if the CRC stage will be free when it reaches C0
function can_admit() : boolean;
begin
  for p : position_t do
    if pipe[p].busy & p + 1 <= pipe[p].beats then
      return false;
    end;
  end;
  return true;
end;

procedure clear_port(var port : port_t);
begin
  undefine port;
  port.enable := false;
end;

procedure clear_slot(var token : token_t);
begin
  undefine token;
  token.busy := false;
end;

procedure drive(var port : port_t; index : index_t; data : word_t);
begin
  assert !port.enable "two drivers on one memory port in one cycle";
  port.enable := true;
  port.index := index;
  port.data := data;
end;

-- One SRAM edge: a read of the address being written returns UNDEF
procedure sram_edge(var cells : cells_t; var out : word_t; var write : port_t; var read : port_t);
begin
  if read.enable then
    if write.enable & write.index = read.index then
      out := UNDEF;
    else
      out := cells[read.index];
    end;
  else
    out := UNDEF;
  end;
  if write.enable then
    cells[write.index] := write.data;
  end;
end;

-- K: merge the captured read with the newest matching write
procedure merge_state(var token : token_t; writer : 0..5);
var
  merged : word_t;
begin
  merged := token.state_read;
  if BYPASS_WRITES >= 4 & history[3].enable & history[3].index = token.index then
    merged := history[3].data;
    cover "bypass from the oldest register" true;
  end;
  if BYPASS_WRITES >= 3 & history[2].enable & history[2].index = token.index then
    merged := history[2].data;
    cover "bypass from the older register" true;
  end;
  if BYPASS_WRITES >= 2 & history[1].enable & history[1].index = token.index then
    merged := history[1].data;
    cover "bypass from the newer register" true;
  end;
  if writer != 0 then
    if pipe[writer].writes & pipe[writer].index = token.index then
      merged := pipe[writer].data;
      cover "bypass from W" true;
    end;
  end;
  cover "UNDEF read replaced by the bypass" token.state_read = UNDEF;

  assert merged != UNDEF "K used an undefined state read";
  assert merged = ghost_state[token.index] "K state differs from the ghost";

  if token.writes then
    token.data := next_version(token.index, merged);
  end;
end;

-- One clock cycle with an optional new token at A
procedure cycle(var arrival : token_t);
var
  config_write : port_t;
  config_read : port_t;
  state_write : port_t;
  state_read : port_t;
  writer : 0..5;
begin
  clear_port(config_write);
  clear_port(config_read);
  clear_port(state_write);
  clear_port(state_read);
  writer := 0;

  -- R: lookup data captured, checked before this cycle's token changes the ghost
  if pipe[1].busy then
    if reads_config(pipe[1]) then
      assert config_out = ghost_config[pipe[1].index] "configuration differs from the ghost";
    end;
  end;

  -- A: lookup reads and APB configuration writes, all on port 0
  if arrival.busy then
    if reads_config(arrival) then
      drive(config_read, arrival.index, 0);
    end;
    if arrival.kind = APB_WRITE & arrival.memory = CONFIG then
      drive(config_write, arrival.index, arrival.data);
      ghost_config[arrival.index] := arrival.data;
    end;
    assert !(config_read.enable & config_write.enable) "two configuration accesses in one cycle";
  end;

  -- S reads and W writes the state memory
  for p : position_t do
    if pipe[p].busy then
      if p = pipe[p].beats & pipe[p].reads then
        drive(state_read, pipe[p].index, 0);
      end;
      if p = pipe[p].beats + 3 then
        assert writer = 0 "two tokens in W";
        writer := p;
        if pipe[p].writes then
          drive(state_write, pipe[p].index, pipe[p].data);
        end;
        for older : position_t do
          assert !(older > p & pipe[older].busy) "token completes ahead of an older one";
        end;
      end;
    end;
  end;
  cover "state read on the edge of a write to it"
    state_read.enable & far_write.enable & state_read.index = far_write.index;

  -- K: the ghost takes each token's update as it leaves K
  for p : position_t do
    if pipe[p].busy & p = pipe[p].beats + 2 then
      if pipe[p].reads then
        merge_state(pipe[p], writer);
      end;
      if pipe[p].writes then
        ghost_state[pipe[p].index] := pipe[p].data;
      else
        undefine pipe[p].index;
      end;
      undefine pipe[p].state_read;
      pipe[p].reads := false;
    end;
  end;

  -- Capture register in front of K
  for p : position_t do
    if pipe[p].busy & pipe[p].reads & p = pipe[p].beats + 1 then
      pipe[p].state_read := state_out;
    end;
  end;

  -- Clock edge
  sram_edge(config, config_out, config_write, config_read);
  sram_edge(state, state_out, far_write, state_read);

  far_write := state_write;
  history[3] := history[2];
  history[2] := history[1];
  history[1] := state_write;

  if writer != 0 then
    clear_slot(pipe[writer]);
  end;

  -- Configuration accesses have nothing to do past R, so they complete there.
  -- Keeping them as bubbles down to W would multiply the states and check nothing more.
  if pipe[1].busy then
    undefine pipe[1].kind;
    undefine pipe[1].memory;
    if !pipe[1].reads & !pipe[1].writes then
      clear_slot(pipe[1]);
    end;
  end;

  for p := 5 to 2 by -1 do
    pipe[p] := pipe[p - 1];
  end;
  pipe[1] := arrival;
end;

procedure new_token(var token : token_t; kind : kind_t; index : index_t);
begin
  undefine token;
  token.busy := true;
  token.kind := kind;
  token.index := index;
  token.beats := 1;
  token.reads := false;
  token.writes := false;
end;

startstate "memories cleared"
begin
  for index : index_t do
    config[index] := 0;
    state[index] := 0;
    ghost_config[index] := 0;
    ghost_state[index] := 0;
  end;
  config_out := UNDEF;
  state_out := UNDEF;
  for p : position_t do
    clear_slot(pipe[p]);
  end;
  clear_port(far_write);
  clear_port(history[1]);
  clear_port(history[2]);
  clear_port(history[3]);
end;

rule "idle cycle"
var
  token : token_t;
begin
  clear_slot(token);
  cycle(token);
end;

ruleset index : index_t; beats : beats_t do
  rule "PDU"
    can_admit()
  ==>
  var
    token : token_t;
  begin
    new_token(token, PDU, index);
    token.beats := beats;
    token.reads := true;
    token.writes := true;
    cycle(token);
  end;
end;

-- A sweep writes only when it times the entry out
ruleset index : index_t; writes : boolean do
  rule "sweep"
    can_admit()
  ==>
  var
    token : token_t;
  begin
    new_token(token, SWEEP, index);
    token.reads := true;
    token.writes := writes;
    cycle(token);
  end;
end;

-- Lookup accesses go to entry 0 only, because entry 1 keeps word 0 in every memory
ruleset index : index_t; memory : memory_t do
  rule "APB read"
    can_admit() & (memory = STATE | index = 0)
  ==>
  var
    token : token_t;
  begin
    new_token(token, APB_READ, index);
    token.memory := memory;
    token.reads := memory = STATE;
    cycle(token);
  end;
end;

ruleset index : index_t; data : 0..VERSIONS-1 do
  rule "APB state write"
    can_admit() & (index = 0 | data = 0)
  ==>
  var
    token : token_t;
  begin
    new_token(token, APB_WRITE, index);
    token.memory := STATE;
    token.data := data;
    token.writes := true;
    cycle(token);
  end;
end;

ruleset memory : memory_t; data : 0..1 do
  rule "APB lookup write"
    can_admit() & memory != STATE
  ==>
  var
    token : token_t;
  begin
    new_token(token, APB_WRITE, 0);
    token.memory := memory;
    token.data := data;
    cycle(token);
  end;
end;
