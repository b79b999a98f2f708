-- ============================================================================
-- message.m: coherence messages seen through the shadow slice
-- ============================================================================

const
  TILE_COUNT    : 3;
  LINE_COUNT    : 2;
  SLOT_COUNT    : 2;
  WRITE_BUDGET  : 2;
  READ_BUDGET   : 2;
  STREAM_DEPTH  : 3;
  FORWARD_DEPTH : 2;

type
  Tile   : scalarset(TILE_COUNT);
  Slot   : scalarset(SLOT_COUNT);
  Line   : 0 .. LINE_COUNT - 1;
  Token  : 0 .. WRITE_BUDGET;
  Order  : 0 .. WRITE_BUDGET;

  Opcode       : enum { RD, RFO, WB };
  Kind         : enum { GRANT_S, GRANT_E, SNOOP_INV, SNOOP_DOWN, BACK_INV,
                        CMP_RD, CMP_WR };
  CacheState   : enum { INVALID, SHARED, EXCLUSIVE, MODIFIED, EVICTING };
  RequestKind  : enum { GET_S, GET_M, PUT_M };
  ForwardKind  : enum { PROBE_INV, PROBE_DOWN, PROBE_BACK, DATA_S, DATA_E,
                        PUT_ACK };
  ResponseKind : enum { PROBE_RSP, UNBLOCK };
  Phase        : enum { EVICT, WAIT_EVICT, SNOOP, WAIT_SNOOP, WAIT_UNBLOCK };

  -- agent slot, doubling as its in-flight entry
  Transaction : record
    valid  : boolean;
    queued : boolean;
    opcode : Opcode;
    line   : Line;
    tile   : Tile;
    token  : Token;
    taken  : boolean;
  end;

  CacheLine : record
    state : CacheState;
    data  : Token;
    busy  : boolean;
    slot  : Slot;
  end;

  Request : record
    valid : boolean;
    kind  : RequestKind;
    slot  : Slot;
    token : Token;
  end;

  Forward : record
    kind  : ForwardKind;
    token : Token;
  end;

  ForwardQueue : record
    count : 0 .. FORWARD_DEPTH;
    entry : array [0 .. FORWARD_DEPTH - 1] of Forward;
  end;

  Response : record
    valid     : boolean;
    kind      : ResponseKind;
    hasData   : boolean;
    token     : Token;
    evicting  : boolean;
    writeback : boolean;
  end;

  DirectoryEntry : record
    sharer : array [Tile] of boolean;
    owner  : Tile;
    owned  : boolean;
  end;

  HomeState : record
    busy       : boolean;
    line       : Line;
    tile       : Tile;
    kind       : RequestKind;
    slot       : Slot;
    phase      : Phase;
    target     : Tile;
    targetLine : Line;
  end;

  TraceRecord : record
    kind   : Kind;
    tile   : Tile;
    tagged : boolean;
    slot   : Slot;
    token  : Token;
  end;

  Stream : record
    count : 0 .. STREAM_DEPTH;
    entry : array [0 .. STREAM_DEPTH - 1] of TraceRecord;
  end;

  RowState : record
    sharer      : array [Tile] of boolean;
    owner       : Tile;
    owned       : boolean;
    sharerCheck : boolean;
    dataCheck   : boolean;
    token       : Token;
  end;

var
  agent      : array [Slot] of Transaction;
  nextToken  : 1 .. WRITE_BUDGET + 1;
  readsLeft  : 0 .. READ_BUDGET;

  cache      : array [Tile] of array [Line] of CacheLine;
  request    : array [Tile] of array [Line] of Request;
  forward    : array [Tile] of array [Line] of ForwardQueue;
  response   : array [Tile] of array [Line] of Response;

  directory  : array [Line] of DirectoryEntry;
  memory     : array [Line] of Token;
  wayValid   : boolean;
  wayLine    : Line;
  home       : HomeState;

  stream     : array [Line] of Stream;
  row        : array [Line] of RowState;

  -- ghost state for the checks
  latest         : array [Line] of Token;
  writeOrder     : array [Token] of Order;
  writes         : Order;
  committedOrder : array [Line] of Order;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure WriteToken(l : Line; token : Token);
begin
  writes := writes + 1;
  writeOrder[token] := writes;
  latest[l] := token;
end;

procedure Push(l : Line; r : TraceRecord);
begin
  assert stream[l].count < STREAM_DEPTH "trace stream overflow";
  stream[l].entry[stream[l].count] := r;
  stream[l].count := stream[l].count + 1;
end;

procedure Emit(l : Line; k : Kind; t : Tile; token : Token);
var r : TraceRecord;
begin
  undefine r;
  r.kind := k;
  r.tile := t;
  r.tagged := false;
  r.token := token;
  Push(l, r);
end;

procedure EmitCompletion(l : Line; k : Kind; t : Tile; s : Slot; token : Token);
var r : TraceRecord;
begin
  r.kind := k;
  r.tile := t;
  r.tagged := true;
  r.slot := s;
  r.token := token;
  Push(l, r);
end;

procedure Send(t : Tile; l : Line; k : ForwardKind);
begin
  assert forward[t][l].count < FORWARD_DEPTH "forward queue overflow";
  undefine forward[t][l].entry[forward[t][l].count];
  forward[t][l].entry[forward[t][l].count].kind := k;
  forward[t][l].count := forward[t][l].count + 1;
end;

procedure SendData(t : Tile; l : Line; k : ForwardKind; token : Token);
begin
  Send(t, l, k);
  forward[t][l].entry[forward[t][l].count - 1].token := token;
end;

procedure Answer(t : Tile; l : Line; hasData : boolean; token : Token;
                 evicting : boolean);
begin
  undefine response[t][l];
  response[t][l].valid := true;
  response[t][l].kind := PROBE_RSP;
  response[t][l].hasData := hasData;
  if hasData then
    response[t][l].token := token;
  endif;
  response[t][l].evicting := evicting;
end;

procedure Unblock(t : Tile; l : Line; token : Token; writeback : boolean);
begin
  undefine response[t][l];
  response[t][l].valid := true;
  response[t][l].kind := UNBLOCK;
  response[t][l].token := token;
  response[t][l].writeback := writeback;
end;

procedure ClearSharer(l : Line; t : Tile);
begin
  directory[l].sharer[t] := false;
  if directory[l].owned & directory[l].owner = t then
    directory[l].owned := false;
    undefine directory[l].owner;
  endif;
end;

procedure HomeIdle();
begin
  undefine home;
  home.busy := false;
end;

function OtherSharer(l : Line; t : Tile) : boolean;
begin
  return exists u : Tile do u != t & directory[l].sharer[u] endexists;
end;

function AnySharer(l : Line) : boolean;
begin
  return exists u : Tile do directory[l].sharer[u] endexists;
end;

function AckQueued(t : Tile; l : Line) : boolean;
begin
  return exists i : 0 .. FORWARD_DEPTH - 1 do
           i < forward[t][l].count & forward[t][l].entry[i].kind = PUT_ACK
         endexists;
end;

function Overtaken(t : Tile; l : Line) : boolean;
begin
  return request[t][l].valid & request[t][l].kind = PUT_M
         & !(directory[l].owned & directory[l].owner = t);
end;

-- An evicting copy can still be forwarded until the home has taken its
-- writeback or dropped the tile from the directory.
function Readable(t : Tile; l : Line) : boolean;
begin
  switch cache[t][l].state
  case SHARED, EXCLUSIVE, MODIFIED:
    return true;
  case EVICTING:
    return !AckQueued(t, l) & wayValid & wayLine = l
           & directory[l].sharer[t];
  else
    return false;
  endswitch;
end;

function Quiet() : boolean;
begin
  return !home.busy
         & forall s : Slot do !agent[s].valid endforall
         & forall l : Line do
             stream[l].count = 0
             & forall t : Tile do
                 !cache[t][l].busy & cache[t][l].state != EVICTING
                 & !request[t][l].valid & !response[t][l].valid
                 & forward[t][l].count = 0
               endforall
           endforall;
end;

-- ============================================================================
-- Request agent
-- ============================================================================

ruleset s : Slot; l : Line; t : Tile; op : Opcode do
  rule "agent issues"
    !agent[s].valid
    & (op = RD ? readsLeft > 0 : nextToken <= WRITE_BUDGET)
  ==>
  begin
    -- issue notice and table entry in one step
    agent[s].valid := true;
    agent[s].queued := true;
    agent[s].opcode := op;
    agent[s].line := l;
    agent[s].tile := t;
    agent[s].taken := false;
    if op = RD then
      agent[s].token := 0;
      readsLeft := readsLeft - 1;
    else
      agent[s].token := nextToken;
      nextToken := nextToken + 1;
    endif;
  endrule;
endruleset;

-- ============================================================================
-- Tiles
-- ============================================================================

ruleset t : Tile; l : Line; s : Slot do
  rule "tile starts transaction"
    agent[s].valid & agent[s].queued
    & agent[s].tile = t & agent[s].line = l
    & !cache[t][l].busy & cache[t][l].state != EVICTING
    & !request[t][l].valid
  ==>
  begin
    agent[s].queued := false;
    undefine request[t][l];
    request[t][l].valid := true;
    request[t][l].slot := s;

    if agent[s].opcode = WB
       & (cache[t][l].state = EXCLUSIVE | cache[t][l].state = MODIFIED) then
      WriteToken(l, agent[s].token);
      cache[t][l].data := agent[s].token;
      cache[t][l].state := EVICTING;
      request[t][l].kind := PUT_M;
      request[t][l].token := agent[s].token;
    else
      cache[t][l].busy := true;
      cache[t][l].slot := s;
      request[t][l].kind := (agent[s].opcode = RD ? GET_S : GET_M);
    endif;
  endrule;
endruleset;

ruleset t : Tile; l : Line do
  rule "tile drops clean copy"
    cache[t][l].state = SHARED | cache[t][l].state = EXCLUSIVE
  ==>
  begin
    cache[t][l].state := INVALID;
    undefine cache[t][l].data;
  endrule;

  rule "tile takes forward message"
    forward[t][l].count > 0 & !response[t][l].valid
  ==>
  var message : Forward;
      i       : 0 .. FORWARD_DEPTH;
      s       : Slot;
  begin
    message := forward[t][l].entry[0];
    for i := 1 to FORWARD_DEPTH - 1 do
      forward[t][l].entry[i - 1] := forward[t][l].entry[i];
    endfor;
    forward[t][l].count := forward[t][l].count - 1;
    undefine forward[t][l].entry[forward[t][l].count];

    alias c : cache[t][l] do
    switch message.kind

    -- probes
    case PROBE_INV, PROBE_BACK:
      switch c.state
      case MODIFIED:
        Answer(t, l, true, c.data, false);
        c.state := INVALID;
        undefine c.data;
      case EXCLUSIVE, SHARED, INVALID:
        Answer(t, l, false, 0, false);
        c.state := INVALID;
        undefine c.data;
      case EVICTING:
        Answer(t, l, true, c.data, true);
      endswitch;

    case PROBE_DOWN:
      switch c.state
      case MODIFIED:
        Answer(t, l, true, c.data, false);
        c.state := SHARED;
      case EXCLUSIVE:
        Answer(t, l, false, 0, false);
        c.state := SHARED;
      case SHARED, INVALID:
        Answer(t, l, false, 0, false);
      case EVICTING:
        Answer(t, l, true, c.data, true);
      endswitch;

    -- grants
    case DATA_S, DATA_E:
      if !c.busy then
        error "grant at a tile with no request";
      endif;
      s := c.slot;
      switch agent[s].opcode
      case RD:
        assert message.token = latest[l] "read returned stale data";
        c.state := (message.kind = DATA_E ? EXCLUSIVE : SHARED);
        c.data := message.token;
        Unblock(t, l, message.token, false);
      case RFO:
        if message.kind != DATA_E then
          error "shared grant for an RFO";
        endif;
        WriteToken(l, agent[s].token);
        c.state := MODIFIED;
        c.data := agent[s].token;
        Unblock(t, l, agent[s].token, false);
      case WB:
        if message.kind != DATA_E then
          error "shared grant for a WB";
        endif;
        WriteToken(l, agent[s].token);
        c.state := INVALID;
        undefine c.data;
        Unblock(t, l, agent[s].token, true);
      endswitch;
      c.busy := false;
      undefine c.slot;

    case PUT_ACK:
      if c.state != EVICTING then
        error "writeback acknowledge with no writeback";
      endif;
      c.state := INVALID;
      undefine c.data;
    endswitch;
    endalias;
  endrule;
endruleset;

-- ============================================================================
-- Home directory
-- ============================================================================

ruleset t : Tile; l : Line do
  rule "home takes request"
    request[t][l].valid & (!home.busy | Overtaken(t, l))
    & stream[l].count < STREAM_DEPTH
    & forward[t][l].count < FORWARD_DEPTH
  ==>
  begin
    alias r : request[t][l] do
    if r.kind = PUT_M then
      -- The owner pointer stays, so the next request probes this tile and
      -- every copy that was dropped still gets a record.
      if directory[l].owned & directory[l].owner = t then
        memory[l] := r.token;
      else
        -- A snoop overtook this writeback and gave the home its data. The
        -- home acknowledges it at any time, even inside another
        -- transaction, and keeps memory as it is.
        assert writeOrder[memory[l]] >= writeOrder[r.token]
               "overtaken writeback newer than memory";
        cover "writeback completes after a crossed read"
              wayValid & wayLine = l & directory[l].sharer[t];
      endif;
      EmitCompletion(l, CMP_WR, t, r.slot, r.token);
      Send(t, l, PUT_ACK);
    else
      home.busy := true;
      home.line := l;
      home.tile := t;
      home.kind := r.kind;
      home.slot := r.slot;
      home.phase := EVICT;
    endif;
    undefine r;
    r.valid := false;
    endalias;
  endrule;
endruleset;

-- directory way replacement
ruleset u : Tile do
  rule "home back-invalidates victim"
    home.busy & home.phase = EVICT
    & wayValid & wayLine != home.line
    & directory[wayLine].sharer[u]
    & forward[u][wayLine].count < FORWARD_DEPTH
  ==>
  begin
    Send(u, wayLine, PROBE_BACK);
    home.target := u;
    home.targetLine := wayLine;
    home.phase := WAIT_EVICT;
  endrule;
endruleset;

rule "home allocates way"
  home.busy & home.phase = EVICT
  & !(wayValid & wayLine != home.line & AnySharer(wayLine))
==>
begin
  wayValid := true;
  wayLine := home.line;
  home.phase := SNOOP;
endrule;

-- snoops
rule "home snoops owner down"
  home.busy & home.phase = SNOOP & home.kind = GET_S
  & directory[home.line].owned
  & forward[directory[home.line].owner][home.line].count < FORWARD_DEPTH
==>
begin
  home.target := directory[home.line].owner;
  home.targetLine := home.line;
  Send(home.target, home.line, PROBE_DOWN);
  home.phase := WAIT_SNOOP;
endrule;

ruleset u : Tile do
  rule "home snoops sharer out"
    home.busy & home.phase = SNOOP & home.kind = GET_M
    & u != home.tile & directory[home.line].sharer[u]
    & forward[u][home.line].count < FORWARD_DEPTH
  ==>
  begin
    Send(u, home.line, PROBE_INV);
    home.target := u;
    home.targetLine := home.line;
    home.phase := WAIT_SNOOP;
  endrule;
endruleset;

rule "home grants"
  home.busy & home.phase = SNOOP
  & (home.kind = GET_S ? !directory[home.line].owned
                       : !OtherSharer(home.line, home.tile))
  & stream[home.line].count < STREAM_DEPTH
  & forward[home.tile][home.line].count < FORWARD_DEPTH
==>
var exclusive : boolean;
begin
  alias l : home.line; t : home.tile; d : directory[home.line] do
  exclusive := home.kind = GET_M | !OtherSharer(l, t);
  d.sharer[t] := true;
  if exclusive then
    d.owner := t;
    d.owned := true;
    Emit(l, GRANT_E, t, 0);
    SendData(t, l, DATA_E, memory[l]);
  else
    Emit(l, GRANT_S, t, 0);
    SendData(t, l, DATA_S, memory[l]);
  endif;
  home.phase := WAIT_UNBLOCK;
  endalias;
endrule;

-- responses
ruleset u : Tile; l : Line do
  rule "home takes response"
    response[u][l].valid & stream[l].count < STREAM_DEPTH
  ==>
  var k     : Kind;
      token : Token;
  begin
    alias r : response[u][l] do
    switch r.kind
    case PROBE_RSP:
      if !(home.busy & home.target = u & home.targetLine = l
           & (home.phase = WAIT_SNOOP | home.phase = WAIT_EVICT)) then
        error "probe response that the home does not expect";
      endif;

      if home.phase = WAIT_EVICT then
        k := BACK_INV;
      elsif home.kind = GET_S then
        k := SNOOP_DOWN;
      else
        k := SNOOP_INV;
      endif;
      -- snoop carries the token of a writeback that it overtakes
      token := 0;
      if r.evicting then
        token := r.token;
        cover "writeback crosses an invalidation" k = SNOOP_INV;
        cover "writeback crosses a back-invalidation" k = BACK_INV;
      endif;
      Emit(l, k, u, token);

      if k = SNOOP_DOWN then
        directory[l].owned := false;
        undefine directory[l].owner;
      else
        ClearSharer(l, u);
      endif;
      if r.hasData then
        memory[l] := r.token;
      endif;

      home.phase := (home.phase = WAIT_EVICT ? EVICT : SNOOP);
      undefine home.target;
      undefine home.targetLine;

    case UNBLOCK:
      if !(home.busy & home.phase = WAIT_UNBLOCK
           & home.tile = u & home.line = l) then
        error "unblock that the home does not expect";
      endif;
      EmitCompletion(l, (home.kind = GET_S ? CMP_RD : CMP_WR), u, home.slot,
                     r.token);
      if r.writeback then
        memory[l] := r.token;
      endif;
      HomeIdle();
    endswitch;
    undefine r;
    r.valid := false;
    endalias;
  endrule;
endruleset;

-- ============================================================================
-- Shadow slice
-- ============================================================================

ruleset l : Line do
  rule "slice checks record"
    stream[l].count > 0
  ==>
  var r       : TraceRecord;
      i       : 0 .. STREAM_DEPTH;
      matched : boolean;
      covered : boolean;
  begin
    r := stream[l].entry[0];
    for i := 1 to STREAM_DEPTH - 1 do
      stream[l].entry[i - 1] := stream[l].entry[i];
    endfor;
    stream[l].count := stream[l].count - 1;
    undefine stream[l].entry[stream[l].count];

    -- table match on entry
    matched := false;
    if r.tagged then
      matched := agent[r.slot].valid & agent[r.slot].line = l
                 & (r.kind = CMP_RD ? agent[r.slot].opcode = RD
                                    : agent[r.slot].opcode != RD);
    endif;

    alias w : row[l] do

    -- state change
    switch r.kind
    case GRANT_S:
      w.sharer[r.tile] := true;
    case GRANT_E:
      w.sharer[r.tile] := true;
      w.owner := r.tile;
      w.owned := true;
      w.sharerCheck := true;
    case SNOOP_INV, BACK_INV:
      w.sharer[r.tile] := false;
      if w.owned & w.owner = r.tile then
        w.owned := false;
        undefine w.owner;
      endif;
    case SNOOP_DOWN:
      if w.owned & w.owner = r.tile then
        w.owned := false;
        undefine w.owner;
      endif;
    else
    endswitch;

    -- snoop that took a writeback's data
    if (r.kind = SNOOP_INV | r.kind = SNOOP_DOWN | r.kind = BACK_INV)
       & r.token != 0 then
      assert writeOrder[r.token] >= committedOrder[l]
             "writes committed out of their order";
      committedOrder[l] := writeOrder[r.token];
      w.token := r.token;
      w.dataCheck := true;
      for s : Slot do
        if agent[s].valid & agent[s].opcode != RD & agent[s].line = l
           & agent[s].token = r.token then
          agent[s].taken := true;
        endif;
      endfor;
    endif;

    -- checks
    if r.kind = CMP_RD | r.kind = CMP_WR then
      if w.owned & w.sharerCheck
         & exists u : Tile do u != w.owner & w.sharer[u] endexists then
        error "single-writer error on a legal run";
      endif;

      if r.kind = CMP_RD & w.dataCheck & r.token != w.token then
        covered := exists s : Slot do
                   agent[s].valid & agent[s].opcode != RD & !agent[s].taken
                   & agent[s].line = l & agent[s].token = r.token
                 endexists;
        if !covered then
          error "data-value error on a legal read";
        endif;
      endif;
      if r.kind = CMP_WR & matched then
        if r.token != agent[r.slot].token then
          error "data-value error on a legal write";
        endif;
      endif;

      if r.tagged & !matched then
        error "unmatched completion on a legal run";
      endif;

      -- commit, unless a snoop took the data
      if r.kind = CMP_WR & !(matched & agent[r.slot].taken) then
        assert writeOrder[r.token] > committedOrder[l]
               "writes committed out of their order";
        committedOrder[l] := writeOrder[r.token];
        w.token := r.token;
        w.dataCheck := true;
      elsif r.kind = CMP_WR then
        cover "taken write completes after a later commit" w.token != r.token;
      endif;

      -- completion notice frees the slot
      if matched then
        undefine agent[r.slot];
        agent[r.slot].valid := false;
      endif;
    endif;
    endalias;
  endrule;
endruleset;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  undefine agent;
  for s : Slot do
    agent[s].valid := false;
  endfor;
  nextToken := 1;
  readsLeft := READ_BUDGET;

  undefine cache;
  undefine request;
  undefine forward;
  undefine response;
  for t : Tile do
    for l : Line do
      cache[t][l].state := INVALID;
      cache[t][l].busy := false;
      request[t][l].valid := false;
      forward[t][l].count := 0;
      response[t][l].valid := false;
    endfor;
  endfor;

  undefine directory;
  undefine stream;
  undefine row;
  for l : Line do
    for t : Tile do
      directory[l].sharer[t] := false;
      row[l].sharer[t] := false;
    endfor;
    directory[l].owned := false;
    memory[l] := 0;
    stream[l].count := 0;
    row[l].owned := false;
    row[l].sharerCheck := false;
    row[l].dataCheck := false;
    row[l].token := 0;
    latest[l] := 0;
    committedOrder[l] := 0;
  endfor;
  wayValid := false;
  undefine wayLine;
  HomeIdle();

  undefine writeOrder;
  writeOrder[0] := 0;
  writes := 0;
endstartstate;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "single writer"
  forall l : Line do forall t : Tile do
    (cache[t][l].state = EXCLUSIVE | cache[t][l].state = MODIFIED)
    -> forall u : Tile do u = t | !Readable(u, l) endforall
  endforall endforall;

invariant "every copy holds the latest data"
  forall l : Line do forall t : Tile do
    Readable(t, l) -> cache[t][l].data = latest[l]
  endforall endforall;

invariant "memory is current when no copy is dirty"
  forall l : Line do
    (forall t : Tile do
       cache[t][l].state != MODIFIED & cache[t][l].state != EVICTING
       & !(response[t][l].valid & response[t][l].kind = PROBE_RSP
           & response[t][l].hasData)
     endforall
     & !(home.busy & home.line = l & home.phase = WAIT_UNBLOCK))
    -> memory[l] = latest[l]
  endforall;

invariant "directory holds only the line in its way"
  forall l : Line do
    !(wayValid & wayLine = l)
    -> (!directory[l].owned & !AnySharer(l))
  endforall;

invariant "owner is a sharer"
  forall l : Line do
    directory[l].owned -> directory[l].sharer[directory[l].owner]
  endforall;

invariant "row matches directory once its stream drains"
  forall l : Line do
    stream[l].count = 0
    -> (row[l].owned = directory[l].owned
        & (directory[l].owned -> row[l].owner = directory[l].owner)
        & forall t : Tile do row[l].sharer[t] = directory[l].sharer[t] endforall)
  endforall;

liveness "every transaction completes" Quiet();
