-- ============================================================================
-- protocol.m : directory message protocol, two chiplets
-- ============================================================================

const
  REQUEST_CREDITS : 1;
  ACK_CREDITS     : 1;
  EGRESS_CREDITS  : 1;
  INFLIGHT        : 3;
  OUTSTANDING     : 1;

  -- Design rules, switched off one at a time by make findings
  LOCK_COMPLETING  : true;
  HOLD_TO_EGRESS   : true;
  VICTIM_RESERVE   : true;
  CREDIT_AFTER_REQ : true;

type
  Chiplet   : scalarset(2);
  Region    : 0..1;
  LineIndex : 0..1;
  Entry     : 0..INFLIGHT-1;
  Age       : 0..INFLIGHT-1;

  Op         : enum { READ, WRITE, EVICT };
  Pending    : enum { P_NONE, P_READ, P_WRITE, P_EVICT };
  LineState  : enum { C_I, C_S, C_E };
  DirState   : enum { D_I, D_S, D_E, D_SPLIT };
  FlitKind   : enum { GRANT_SHARED, GRANT_EXCLUSIVE, EVICT_DONE, INVALIDATE };
  Phase      : enum { E_WAIT, E_INV, E_RESP };

  ChipletSet : array [Chiplet] of boolean;
  LineSet    : array [LineIndex] of boolean;

  Request : record
    op     : Op;
    region : Region;
    line   : LineIndex;
  end;

  Flit : record
    kind   : FlitKind;
    region : Region;
    line   : LineIndex;
    mask   : LineSet;
    tag    : Entry;
    after  : LineSet;    -- lines with an older grant still on its way
  end;

  LineEntry : record
    valid   : boolean;
    excl    : boolean;
    sharers : ChipletSet;
  end;

  RegionEntry : record
    state   : DirState;
    tag     : Region;
    sharers : ChipletSet;
    present : LineSet;
    lines   : array [LineIndex] of LineEntry;
  end;

  InflightEntry : record
    valid   : boolean;
    open    : boolean;
    victim  : boolean;
    age     : Age;
    region  : Region;
    chiplet : Chiplet;
    op      : Op;
    line    : LineIndex;
    phase   : Phase;
    inv     : ChipletSet;
    ack     : ChipletSet;
    mask    : LineSet;
  end;

var
  -- chiplets
  cache     : array [Chiplet] of array [Region] of array [LineIndex] of LineState;
  pending   : array [Chiplet] of array [Region] of array [LineIndex] of Pending;
  current   : array [Chiplet] of array [Region] of array [LineIndex] of boolean;

  -- ingress, request class
  req_queue   : array [Chiplet] of array [0..REQUEST_CREDITS-1] of Request;
  req_count   : array [Chiplet] of 0..REQUEST_CREDITS;
  req_credits : array [Chiplet] of 0..REQUEST_CREDITS;
  req_owed    : array [Chiplet] of 0..REQUEST_CREDITS;

  -- ingress, acknowledgment class
  ack_queue   : array [Chiplet] of array [0..ACK_CREDITS-1] of Entry;
  ack_count   : array [Chiplet] of 0..ACK_CREDITS;
  ack_credits : array [Chiplet] of 0..ACK_CREDITS;
  ack_owed    : array [Chiplet] of 0..ACK_CREDITS;

  -- egress
  egress_queue   : array [Chiplet] of array [0..EGRESS_CREDITS-1] of Flit;
  egress_count   : array [Chiplet] of 0..EGRESS_CREDITS;
  egress_credits : array [Chiplet] of 0..EGRESS_CREDITS;
  egress_sent    : array [Chiplet] of boolean;

  -- directory
  sweep_done : boolean;
  draining   : boolean;
  way        : RegionEntry;
  inflight   : array [Entry] of InflightEntry;

  -- reference state
  memory_current : array [Region] of array [LineIndex] of boolean;
  grant_out      : array [Chiplet] of array [Region] of array [LineIndex] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function used(r: Region; l: LineIndex): boolean;
begin
  -- the competing region has one line, and is only read
  return r = 0 | l = 0;
end;

function outstanding(c: Chiplet): 0..3;
var n: 0..3;
begin
  n := 0;
  for r: Region do
    for l: LineIndex do
      if pending[c][r][l] != P_NONE then n := n + 1; end;
    end;
  end;
  return n;
end;

function entries_used(): 0..INFLIGHT;
var n: 0..INFLIGHT;
begin
  n := 0;
  for e: Entry do
    if inflight[e].valid then n := n + 1; end;
  end;
  return n;
end;

function request_room(): boolean;
begin
  if VICTIM_RESERVE then
    return entries_used() < INFLIGHT - 1;
  else
    return entries_used() < INFLIGHT;
  end;
end;

function free_entry(): Entry;
begin
  for e: Entry do
    if !inflight[e].valid then return e; end;
  end;
  error "no free in-flight entry";
end;

-- A region is locked while an open entry holds it. Without the adopted rule
-- only entries that have not passed the lookup lock it.
function region_locked(r: Region): boolean;
begin
  for e: Entry do
    if inflight[e].valid & inflight[e].open & inflight[e].region = r then
      if LOCK_COMPLETING | inflight[e].phase = E_WAIT then
        return true;
      end;
    end;
  end;
  return false;
end;

function older_open(e: Entry): boolean;
begin
  for f: Entry do
    if f != e & inflight[f].valid & inflight[f].open
       & inflight[f].region = inflight[e].region
       & inflight[f].age < inflight[e].age then
      return true;
    end;
  end;
  return false;
end;

function no_chiplets(s: ChipletSet): boolean;
begin
  for c: Chiplet do
    if s[c] then return false; end;
  end;
  return true;
end;

function only(s: ChipletSet; c: Chiplet): boolean;
begin
  for d: Chiplet do
    if s[d] != (d = c) then return false; end;
  end;
  return true;
end;

function no_lines(s: LineSet): boolean;
begin
  for l: LineIndex do
    if s[l] then return false; end;
  end;
  return true;
end;

procedure allocate(e: Entry);
begin
  inflight[e].valid := true;
  inflight[e].open := true;
  inflight[e].age := entries_used() - 1;
  for c: Chiplet do
    inflight[e].inv[c] := false;
    inflight[e].ack[c] := false;
  end;
end;

procedure release(e: Entry);
begin
  for f: Entry do
    if inflight[f].valid & inflight[f].age > inflight[e].age then
      inflight[f].age := inflight[f].age - 1;
    end;
  end;
  undefine inflight[e];
  inflight[e].valid := false;
end;

procedure clear_region();
begin
  undefine way;
  way.state := D_I;
end;

procedure delete_line(l: LineIndex);
begin
  undefine way.lines[l];
  way.lines[l].valid := false;
end;

procedure empty_lines();
begin
  for l: LineIndex do
    delete_line(l);
  end;
end;

function holders(): ChipletSet;
var s: ChipletSet;
begin
  if way.state = D_SPLIT then
    for c: Chiplet do
      s[c] := false;
      for l: LineIndex do
        if way.lines[l].valid then
          if way.lines[l].sharers[c] then s[c] := true; end;
        end;
      end;
    end;
  else
    s := way.sharers;
  end;
  return s;
end;

procedure set_invalidations(e: Entry; targets: ChipletSet; mask: LineSet);
begin
  inflight[e].inv := targets;
  inflight[e].ack := targets;
  inflight[e].mask := mask;
  if no_chiplets(targets) then
    inflight[e].phase := E_RESP;
    undefine inflight[e].mask;
  else
    inflight[e].phase := E_INV;
  end;
end;

procedure grant_decided(e: Entry);
begin
  if inflight[e].op != EVICT then
    grant_out[inflight[e].chiplet][inflight[e].region][inflight[e].line] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Request outcomes
-- ----------------------------------------------------------------------------

procedure decide(e: Entry);
var c: Chiplet;
    l: LineIndex;
    targets: ChipletSet;
    mask: LineSet;
    hit: boolean;
begin
  c := inflight[e].chiplet;
  l := inflight[e].line;
  for d: Chiplet do targets[d] := false; end;
  for m: LineIndex do mask[m] := false; end;
  hit := way.state != D_I & way.tag = inflight[e].region;

  switch inflight[e].op
  case READ:
    if !hit then
      clear_region();
      way.state := D_S;
      way.tag := inflight[e].region;
      for d: Chiplet do way.sharers[d] := (d = c); end;
      for m: LineIndex do way.present[m] := (m = l); end;
      empty_lines();
    elsif way.state = D_S then
      way.sharers[c] := true;
      way.present[l] := true;
    elsif way.state = D_E then
      if way.sharers[c] then
        way.present[l] := true;
      else
        targets := way.sharers;
        mask := way.present;
        for d: Chiplet do way.sharers[d] := (d = c); end;
        for m: LineIndex do way.present[m] := (m = l); end;
        way.state := D_S;
      end;
    else
      if !way.lines[l].valid then
        way.lines[l].valid := true;
        way.lines[l].excl := false;
        for d: Chiplet do way.lines[l].sharers[d] := (d = c); end;
        way.present[l] := true;
      elsif !way.lines[l].excl then
        way.lines[l].sharers[c] := true;
      elsif !way.lines[l].sharers[c] then
        targets := way.lines[l].sharers;
        mask[l] := true;
        way.lines[l].excl := false;
        for d: Chiplet do way.lines[l].sharers[d] := (d = c); end;
      end;
    end;

  case WRITE:
    if !hit then
      clear_region();
      way.state := D_E;
      way.tag := inflight[e].region;
      for d: Chiplet do way.sharers[d] := (d = c); end;
      for m: LineIndex do way.present[m] := (m = l); end;
      empty_lines();
    elsif way.state = D_E then
      if way.sharers[c] then
        way.present[l] := true;
      else
        targets := way.sharers;
        mask := way.present;
        for d: Chiplet do way.sharers[d] := (d = c); end;
        for m: LineIndex do way.present[m] := (m = l); end;
      end;
    elsif way.state = D_S then
      if only(way.sharers, c) then
        way.state := D_E;
        way.present[l] := true;
      else
        way.state := D_SPLIT;
        for m: LineIndex do
          if m = l then
            if way.present[m] then
              targets := way.sharers;
              targets[c] := false;
              mask[m] := true;
            end;
            way.lines[m].valid := true;
            way.lines[m].excl := true;
            for d: Chiplet do way.lines[m].sharers[d] := (d = c); end;
          elsif way.present[m] & used(inflight[e].region, m) then
            way.lines[m].valid := true;
            way.lines[m].excl := false;
            way.lines[m].sharers := way.sharers;
          end;
        end;
        way.present[l] := true;
        undefine way.sharers;
      end;
    else
      if way.lines[l].valid then
        targets := way.lines[l].sharers;
        targets[c] := false;
        mask[l] := !no_chiplets(targets);
      end;
      way.lines[l].valid := true;
      way.lines[l].excl := true;
      for d: Chiplet do way.lines[l].sharers[d] := (d = c); end;
      way.present[l] := true;
    end;

  case EVICT:
    if hit then
      if way.state = D_E then
        if way.sharers[c] then
          way.present[l] := false;
          if no_lines(way.present) then clear_region(); end;
        end;
      elsif way.state = D_SPLIT then
        if way.lines[l].valid then
          way.lines[l].sharers[c] := false;
          if no_chiplets(way.lines[l].sharers) then
            delete_line(l);
            way.present[l] := false;
            if no_lines(way.present) then clear_region(); end;
          end;
        end;
      end;
    end;
  end;

  set_invalidations(e, targets, mask);
  grant_decided(e);
end;

-- ----------------------------------------------------------------------------
-- Egress
-- ----------------------------------------------------------------------------

procedure push_egress(c: Chiplet; f: Flit);
begin
  assert egress_count[c] < EGRESS_CREDITS "egress flit sent without a credit";
  egress_queue[c][egress_count[c]] := f;
  egress_count[c] := egress_count[c] + 1;
  egress_credits[c] := egress_credits[c] - 1;
end;

procedure pop_egress(c: Chiplet);
begin
  for i: 0..EGRESS_CREDITS-1 do
    if i + 1 < egress_count[c] then
      egress_queue[c][i] := egress_queue[c][i + 1];
    end;
  end;
  egress_count[c] := egress_count[c] - 1;
  undefine egress_queue[c][egress_count[c]];
  egress_credits[c] := egress_credits[c] + 1;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for c: Chiplet do
    for r: Region do
      for l: LineIndex do
        cache[c][r][l] := C_I;
        pending[c][r][l] := P_NONE;
        undefine current[c][r][l];
        grant_out[c][r][l] := false;
      end;
    end;
    undefine req_queue[c];
    req_count[c] := 0;
    req_credits[c] := 0;
    req_owed[c] := REQUEST_CREDITS;
    undefine ack_queue[c];
    ack_count[c] := 0;
    ack_credits[c] := 0;
    ack_owed[c] := ACK_CREDITS;
    undefine egress_queue[c];
    egress_count[c] := 0;
    egress_credits[c] := 0;
    egress_sent[c] := false;
  end;
  for r: Region do
    for l: LineIndex do
      memory_current[r][l] := true;
    end;
  end;
  sweep_done := false;
  draining := false;
  clear_region();
  for e: Entry do
    undefine inflight[e];
    inflight[e].valid := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset and initial credits
-- ----------------------------------------------------------------------------

rule "sweep ends"
  !sweep_done
==>
begin
  sweep_done := true;
end;

ruleset c: Chiplet do

  rule "block returns an initial request credit"
    sweep_done & req_owed[c] > 0
  ==>
  begin
    req_owed[c] := req_owed[c] - 1;
    req_credits[c] := req_credits[c] + 1;
  end;

  rule "block returns an initial acknowledgment credit"
    sweep_done & ack_owed[c] > 0
  ==>
  begin
    ack_owed[c] := ack_owed[c] - 1;
    ack_credits[c] := ack_credits[c] + 1;
  end;

  -- Credits that arrive during the sweep are not counted.
  rule "partner sends initial egress credits"
    !egress_sent[c] & (!CREDIT_AFTER_REQ | req_owed[c] < REQUEST_CREDITS)
  ==>
  begin
    egress_sent[c] := true;
    if sweep_done then
      egress_credits[c] := EGRESS_CREDITS;
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Chiplet requests and data
-- ----------------------------------------------------------------------------

ruleset c: Chiplet; r: Region; l: LineIndex; op: Op do

  rule "chiplet sends request"
    !draining & used(r, l) & req_owed[c] = 0 & ack_owed[c] = 0
    & req_credits[c] > 0 & pending[c][r][l] = P_NONE
    & outstanding(c) < OUTSTANDING & (r != 0 -> op = READ)
    & (op = READ -> cache[c][r][l] = C_I)
    & (op = WRITE -> cache[c][r][l] != C_E)
    & (op = EVICT -> cache[c][r][l] != C_I)
  ==>
  begin
    switch op
    case READ:
      pending[c][r][l] := P_READ;
    case WRITE:
      pending[c][r][l] := P_WRITE;
    case EVICT:
      pending[c][r][l] := P_EVICT;
      if cache[c][r][l] = C_E then
        memory_current[r][l] := current[c][r][l];
      end;
      cache[c][r][l] := C_I;
      undefine current[c][r][l];
    end;
    req_queue[c][req_count[c]].op := op;
    req_queue[c][req_count[c]].region := r;
    req_queue[c][req_count[c]].line := l;
    req_count[c] := req_count[c] + 1;
    req_credits[c] := req_credits[c] - 1;
  end;

end;

ruleset c: Chiplet; r: Region; l: LineIndex do

  rule "chiplet writes line"
    !draining & used(r, l) & cache[c][r][l] = C_E
    & !(current[c][r][l] & !memory_current[r][l])
  ==>
  begin
    for d: Chiplet do
      if d != c & cache[d][r][l] != C_I then
        current[d][r][l] := false;
      end;
    end;
    memory_current[r][l] := false;
    current[c][r][l] := true;
  end;

end;

-- ----------------------------------------------------------------------------
-- Chiplet receives egress flits
-- ----------------------------------------------------------------------------

ruleset c: Chiplet do

  rule "chiplet takes grant or evict done"
    egress_count[c] > 0 & egress_queue[c][0].kind != INVALIDATE
  ==>
  var f: Flit;
  begin
    f := egress_queue[c][0];
    switch f.kind
    case GRANT_SHARED:
      assert pending[c][f.region][f.line] = P_READ "unexpected GRANT_SHARED";
      cache[c][f.region][f.line] := C_S;
    case GRANT_EXCLUSIVE:
      assert pending[c][f.region][f.line] = P_WRITE "unexpected GRANT_EXCLUSIVE";
      cache[c][f.region][f.line] := C_E;
    case EVICT_DONE:
      assert pending[c][f.region][f.line] = P_EVICT "unexpected EVICT_DONE";
    end;
    if f.kind != EVICT_DONE then
      current[c][f.region][f.line] := memory_current[f.region][f.line];
      grant_out[c][f.region][f.line] := false;
    end;
    pending[c][f.region][f.line] := P_NONE;
    pop_egress(c);
  end;

  rule "chiplet takes invalidation"
    egress_count[c] > 0 & egress_queue[c][0].kind = INVALIDATE
    & ack_credits[c] > 0
  ==>
  var f: Flit;
  begin
    f := egress_queue[c][0];
    for l: LineIndex do
      if f.mask[l] then
        assert !(f.after[l] & grant_out[c][f.region][l])
          "invalidation overtook an older grant";
        if cache[c][f.region][l] = C_E then
          memory_current[f.region][l] := current[c][f.region][l];
        end;
        cache[c][f.region][l] := C_I;
        undefine current[c][f.region][l];
      end;
    end;
    ack_queue[c][ack_count[c]] := f.tag;
    ack_count[c] := ack_count[c] + 1;
    ack_credits[c] := ack_credits[c] - 1;
    pop_egress(c);
  end;

end;

-- ----------------------------------------------------------------------------
-- Directory
-- ----------------------------------------------------------------------------

ruleset c: Chiplet do

  rule "request enters in-flight table"
    req_count[c] > 0 & request_room()
  ==>
  var e: Entry;
  begin
    e := free_entry();
    allocate(e);
    inflight[e].victim := false;
    inflight[e].chiplet := c;
    inflight[e].op := req_queue[c][0].op;
    inflight[e].region := req_queue[c][0].region;
    inflight[e].line := req_queue[c][0].line;
    inflight[e].phase := E_WAIT;
    undefine inflight[e].mask;
    for i: 0..REQUEST_CREDITS-1 do
      if i + 1 < req_count[c] then
        req_queue[c][i] := req_queue[c][i + 1];
      end;
    end;
    req_count[c] := req_count[c] - 1;
    undefine req_queue[c][req_count[c]];
    req_credits[c] := req_credits[c] + 1;
  end;

  rule "acknowledgment taken"
    ack_count[c] > 0
  ==>
  var e: Entry;
  begin
    e := ack_queue[c][0];
    assert inflight[e].valid & inflight[e].phase = E_INV
           & inflight[e].ack[c] & !inflight[e].inv[c] "unexpected ACK";
    inflight[e].ack[c] := false;
    for i: 0..ACK_CREDITS-1 do
      if i + 1 < ack_count[c] then
        ack_queue[c][i] := ack_queue[c][i + 1];
      end;
    end;
    ack_count[c] := ack_count[c] - 1;
    undefine ack_queue[c][ack_count[c]];
    ack_credits[c] := ack_credits[c] + 1;
    if no_chiplets(inflight[e].ack) then
      if inflight[e].victim then
        release(e);
      else
        inflight[e].phase := E_RESP;
        undefine inflight[e].mask;
        if !HOLD_TO_EGRESS then inflight[e].open := false; end;
      end;
    end;
  end;

end;

ruleset e: Entry do

  -- A miss evicts the region in the way, unless that region is locked, in
  -- which case the request stays in the table and is replayed later.
  rule "lookup"
    inflight[e].valid & !inflight[e].victim & inflight[e].phase = E_WAIT
    & !older_open(e)
    & !(way.state != D_I & way.tag != inflight[e].region
        & (region_locked(way.tag) | entries_used() = INFLIGHT))
  ==>
  var v: Entry;
      targets: ChipletSet;
  begin
    if way.state != D_I & way.tag != inflight[e].region then
      targets := holders();
      if !no_chiplets(targets) then
        v := free_entry();
        allocate(v);
        inflight[v].victim := true;
        inflight[v].region := way.tag;
        undefine inflight[v].chiplet;
        undefine inflight[v].op;
        undefine inflight[v].line;
        set_invalidations(v, targets, way.present);
      end;
      clear_region();
    end;
    decide(e);
    if inflight[e].phase = E_RESP & !HOLD_TO_EGRESS then
      inflight[e].open := false;
    end;
  end;

end;

ruleset e: Entry; t: Chiplet do

  rule "invalidation leaves for target"
    inflight[e].valid & inflight[e].phase = E_INV & inflight[e].inv[t]
    & egress_credits[t] > 0
  ==>
  var f: Flit;
  begin
    undefine f;
    f.kind := INVALIDATE;
    f.region := inflight[e].region;
    f.mask := inflight[e].mask;
    f.tag := e;
    for l: LineIndex do
      f.after[l] := f.mask[l] & grant_out[t][f.region][l];
    end;
    push_egress(t, f);
    inflight[e].inv[t] := false;
  end;

end;

ruleset e: Entry do

  rule "response leaves"
    inflight[e].valid & !inflight[e].victim & inflight[e].phase = E_RESP
    & egress_credits[inflight[e].chiplet] > 0
  ==>
  var f: Flit;
  begin
    undefine f;
    switch inflight[e].op
    case READ:  f.kind := GRANT_SHARED;
    case WRITE: f.kind := GRANT_EXCLUSIVE;
    case EVICT: f.kind := EVICT_DONE;
    end;
    f.region := inflight[e].region;
    f.line := inflight[e].line;
    push_egress(inflight[e].chiplet, f);
    release(e);
  end;

end;

-- Merge once no request holds the region. Atomic here, with a free request
-- entry standing for the entry the merge takes.
rule "merge"
  way.state = D_SPLIT & !region_locked(way.tag) & request_room()
  & forall l: LineIndex do way.lines[l].valid -> !way.lines[l].excl end
==>
var s: ChipletSet;
begin
  for c: Chiplet do s[c] := false; end;
  for l: LineIndex do
    if way.lines[l].valid then
      for c: Chiplet do
        if way.lines[l].sharers[c] then s[c] := true; end;
      end;
      way.present[l] := true;
    else
      way.present[l] := false;
    end;
  end;
  way.state := D_S;
  way.sharers := s;
  empty_lines();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "single writer, multiple readers"
  forall r: Region do forall l: LineIndex do forall c: Chiplet do
    cache[c][r][l] = C_E ->
      forall d: Chiplet do d != c -> cache[d][r][l] = C_I end
  end end end;

invariant "readers see the last written version"
  forall r: Region do forall l: LineIndex do forall c: Chiplet do
    cache[c][r][l] != C_I -> current[c][r][l]
  end end end;

invariant "credits balance"
  forall c: Chiplet do
    req_count[c] + req_credits[c] + req_owed[c] = REQUEST_CREDITS
    & ack_count[c] + ack_credits[c] + ack_owed[c] = ACK_CREDITS
    & (egress_sent[c] & sweep_done & CREDIT_AFTER_REQ
       -> egress_count[c] + egress_credits[c] = EGRESS_CREDITS)
  end;

-- Traffic can stop in any state. From then on every request must complete,
-- or the checker reports a deadlock, because only a quiet directory lets
-- traffic resume.
function quiet(): boolean;
begin
  return sweep_done
    & forall e: Entry do !inflight[e].valid end
    & forall c: Chiplet do
        req_owed[c] = 0 & ack_owed[c] = 0 & egress_sent[c]
        & req_count[c] = 0 & ack_count[c] = 0 & egress_count[c] = 0
        & forall r: Region do forall l: LineIndex do
            pending[c][r][l] = P_NONE
          end end
      end;
end;

rule "traffic stops"
  !draining
==>
begin
  draining := true;
end;

rule "traffic resumes"
  draining & quiet()
==>
begin
  draining := false;
end;
