-- ============================================================================
-- pipeline.m : one sub-bank lookup pipeline, cycle by cycle
-- ============================================================================

const
  INFLIGHT : 3;

  -- Design rules, switched off one at a time by make findings
  LOCK_COMPLETING : true;
  VICTIM_RESERVE  : true;
  ENGINE_RMW      : true;
  SPLIT_HOLD      : true;

type
  Chiplet   : scalarset(2);
  Region    : 0..2;
  LineIndex : 0..1;
  Way       : 0..1;
  Entry     : 0..INFLIGHT-1;
  Age       : 0..INFLIGHT-1;

  Op        : enum { READ, WRITE, EVICT };
  Holding   : enum { H_I, H_S, H_E };
  DirState  : enum { D_I, D_S, D_E, D_SPLIT };
  Kind      : enum { K_REQUEST, K_VICTIM, K_MERGE };
  Status    : enum { W_WAIT, W_PIPE, W_INV, W_RESP, W_ROWS };
  OpKind    : enum { O_LOOKUP, O_SPLIT_ROW, O_MERGE };

  ChipletSet : array [Chiplet] of boolean;
  LineSet    : array [LineIndex] of boolean;

  RegionEntry : record
    state   : DirState;
    tag     : Region;
    sharers : ChipletSet;
    present : LineSet;
  end;

  Row : array [Way] of RegionEntry;

  LineEntry : record
    valid   : boolean;
    excl    : boolean;
    sharers : ChipletSet;
  end;

  Request : record
    chiplet : Chiplet;
    op      : Op;
    region  : Region;
    line    : LineIndex;
  end;

  InflightEntry : record
    valid      : boolean;
    kind       : Kind;
    status     : Status;
    age        : Age;
    request    : Request;
    region     : Region;
    wait_way   : boolean;
    responded  : boolean;
    rows       : LineSet;      -- split line rows still to write
    row_share  : ChipletSet;
    targets    : ChipletSet;
    mask       : LineSet;
  end;

  Stage : record
    valid : boolean;
    kind  : OpKind;
    entry : Entry;
    line  : LineIndex;
    row   : Row;
    lrow  : LineEntry;
  end;

var
  sram      : Row;
  plru      : Way;
  lines     : array [Region] of array [LineIndex] of LineEntry;
  inflight  : array [Entry] of InflightEntry;
  input     : record valid: boolean; request: Request; end;
  s6        : Stage;
  s7        : Stage;
  s8        : Stage;
  merge_wanted : array [Region] of boolean;
  draining     : boolean;
  merge_saved  : array [Region] of Row;

  -- reference state
  holding     : array [Chiplet] of array [Region] of array [LineIndex] of Holding;
  grant_open  : array [Chiplet] of array [Region] of array [LineIndex] of boolean;
  outstanding : array [Chiplet] of array [Region] of array [LineIndex] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function used(r: Region; l: LineIndex): boolean;
begin
  -- regions 1 and 2 only compete for the ways, with reads of one line
  return r = 0 | l = 0;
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

function region_in_flight(r: Region): boolean;
begin
  for e: Entry do
    if inflight[e].valid & inflight[e].region = r then return true; end;
  end;
  return false;
end;

-- Without the adopted rule an entry past the compare stage stops locking.
function region_locked(r: Region): boolean;
begin
  for e: Entry do
    if inflight[e].valid & inflight[e].region = r then
      if LOCK_COMPLETING | inflight[e].status = W_WAIT
         | inflight[e].status = W_PIPE then
        return true;
      end;
    end;
  end;
  return false;
end;

function way_free(row: Row): boolean;
begin
  for w: Way do
    if row[w].state = D_I then return true; end;
    if !region_locked(row[w].tag) then return true; end;
  end;
  return false;
end;

function older_same_region(e: Entry): boolean;
begin
  for f: Entry do
    if f != e & inflight[f].valid & inflight[f].region = inflight[e].region
       & inflight[f].age < inflight[e].age then
      return true;
    end;
  end;
  return false;
end;

function find_way(row: Row; r: Region): 0..2;
begin
  for w: Way do
    if row[w].state != D_I & row[w].tag = r then return w; end;
  end;
  return 2;
end;

procedure allocate(e: Entry; k: Kind; r: Region);
begin
  undefine inflight[e];
  inflight[e].valid := true;
  inflight[e].kind := k;
  inflight[e].region := r;
  inflight[e].age := entries_used() - 1;
end;

procedure clear_line(var l: LineEntry);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_way(var w: RegionEntry);
begin
  undefine w;
  w.state := D_I;
end;

procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

-- Merge once the request that left every line entry shared has completed.
procedure merge_check(r: Region);
var w: 0..2;
    ok: boolean;
    s: ChipletSet;
begin
  w := find_way(sram, r);
  if w != 2 then
    if sram[w].state = D_SPLIT then
      ok := true;
      for l: LineIndex do
        if lines[r][l].valid then
          if lines[r][l].excl then ok := false; end;
        end;
      end;
      if ok then
        merge_wanted[r] := true;
        if !ENGINE_RMW then
          for c: Chiplet do s[c] := false; end;
          merge_saved[r] := sram;
          for l: LineIndex do
            merge_saved[r][w].present[l] := lines[r][l].valid;
            if lines[r][l].valid then
              for c: Chiplet do
                if lines[r][l].sharers[c] then s[c] := true; end;
              end;
            end;
          end;
          merge_saved[r][w].state := D_S;
          merge_saved[r][w].sharers := s;
        end;
      end;
    end;
  end;
end;

procedure release(e: Entry);
var r: Region;
    k: Kind;
begin
  r := inflight[e].region;
  k := inflight[e].kind;
  for f: Entry do
    if inflight[f].valid & inflight[f].age > inflight[e].age then
      inflight[f].age := inflight[f].age - 1;
    end;
  end;
  undefine inflight[e];
  inflight[e].valid := false;
  if k = K_REQUEST then merge_check(r); end;
end;

-- Invalidations go to the top now, so an older grant that has not left
-- egress could be overtaken by them.
procedure send_invalidations(e: Entry; r: Region; targets: ChipletSet; mask: LineSet);
begin
  for c: Chiplet do
    if targets[c] then
      for l: LineIndex do
        if mask[l] then
          assert !grant_open[c][r][l] "invalidation may overtake an older grant";
        end;
      end;
    end;
  end;
  inflight[e].targets := targets;
  inflight[e].mask := mask;
  inflight[e].status := W_INV;
end;

function holders_of(row: RegionEntry): ChipletSet;
var s: ChipletSet;
begin
  if row.state = D_SPLIT then
    for c: Chiplet do
      s[c] := false;
      for l: LineIndex do
        if lines[row.tag][l].valid then
          if lines[row.tag][l].sharers[c] then s[c] := true; end;
        end;
      end;
    end;
  else
    s := row.sharers;
  end;
  return s;
end;

-- ----------------------------------------------------------------------------
-- Stage 8, request decision
-- ----------------------------------------------------------------------------

-- Returns true when the decision writes rows. The written rows are left in
-- the stage register.
function decide(var s: Stage): boolean;
var e: Entry;
    q: Request;
    w: 0..2;
    v: Way;
    ve: Entry;
    row: RegionEntry;
    lrow: LineEntry;
    targets: ChipletSet;
    mask: LineSet;
    rows: LineSet;
    writes: boolean;
    locked0: boolean;
    locked1: boolean;
begin
  e := s.entry;
  q := inflight[e].request;
  for c: Chiplet do targets[c] := false; end;
  for l: LineIndex do mask[l] := false; rows[l] := false; end;
  writes := false;
  w := find_way(s.row, q.region);

  -- miss: allocate a way, evicting an unlocked region if the set is full
  if w = 2 & q.op != EVICT then
    if s.row[0].state = D_I then
      w := 0;
    elsif s.row[1].state = D_I then
      w := 1;
    else
      locked0 := region_locked(s.row[0].tag);
      locked1 := region_locked(s.row[1].tag);
      if locked0 & locked1 then
        inflight[e].status := W_WAIT;
        inflight[e].wait_way := true;
        return false;
      end;
      if locked0 then v := 1;
      elsif locked1 then v := 0;
      else v := plru;
      end;
      targets := holders_of(s.row[v]);
      if !no_chiplets(targets) then
        if entries_used() = INFLIGHT then
          inflight[e].status := W_WAIT;
          inflight[e].wait_way := true;
          return false;
        end;
        ve := free_entry();
        allocate(ve, K_VICTIM, s.row[v].tag);
        send_invalidations(ve, s.row[v].tag, targets, s.row[v].present);
        for l: LineIndex do
          if s.row[v].state = D_SPLIT then
            clear_line(lines[s.row[v].tag][l]);
          end;
        end;
        for c: Chiplet do targets[c] := false; end;
      end;
      w := v;
    end;
    clear_way(s.row[w]);
    s.row[w].tag := q.region;
    writes := true;
  end;

  if w = 2 then
    -- EVICT of a region that is not held
  else
    row := s.row[w];
    lrow := s.lrow;
    switch q.op
    case READ:
      if row.state = D_I then
        row.state := D_S;
        for c: Chiplet do row.sharers[c] := (c = q.chiplet); end;
        for l: LineIndex do row.present[l] := (l = q.line); end;
      elsif row.state = D_S then
        if !row.sharers[q.chiplet] | !row.present[q.line] then
          row.sharers[q.chiplet] := true;
          row.present[q.line] := true;
          writes := true;
        end;
      elsif row.state = D_E then
        if row.sharers[q.chiplet] then
          if !row.present[q.line] then
            row.present[q.line] := true;
            writes := true;
          end;
        else
          targets := row.sharers;
          mask := row.present;
          row.state := D_S;
          for c: Chiplet do row.sharers[c] := (c = q.chiplet); end;
          for l: LineIndex do row.present[l] := (l = q.line); end;
          writes := true;
        end;
      else
        if !lrow.valid then
          lrow.valid := true;
          lrow.excl := false;
          for c: Chiplet do lrow.sharers[c] := (c = q.chiplet); end;
          row.present[q.line] := true;
          writes := true;
        elsif !lrow.excl then
          if !lrow.sharers[q.chiplet] then
            lrow.sharers[q.chiplet] := true;
            writes := true;
          end;
        elsif !lrow.sharers[q.chiplet] then
          targets := lrow.sharers;
          mask[q.line] := true;
          lrow.excl := false;
          for c: Chiplet do lrow.sharers[c] := (c = q.chiplet); end;
          writes := true;
        end;
      end;

    case WRITE:
      if row.state = D_I then
        row.state := D_E;
        for c: Chiplet do row.sharers[c] := (c = q.chiplet); end;
        for l: LineIndex do row.present[l] := (l = q.line); end;
      elsif row.state = D_E then
        if row.sharers[q.chiplet] then
          if !row.present[q.line] then
            row.present[q.line] := true;
            writes := true;
          end;
        else
          targets := row.sharers;
          mask := row.present;
          for c: Chiplet do row.sharers[c] := (c = q.chiplet); end;
          for l: LineIndex do row.present[l] := (l = q.line); end;
          writes := true;
        end;
      elsif row.state = D_S then
        if only(row.sharers, q.chiplet) then
          row.state := D_E;
          row.present[q.line] := true;
        else
          -- split: own line row now, other present lines by the engine
          if row.present[q.line] then
            targets := row.sharers;
            targets[q.chiplet] := false;
            mask[q.line] := true;
          end;
          for l: LineIndex do
            rows[l] := l != q.line & row.present[l] & used(q.region, l);
          end;
          inflight[e].row_share := row.sharers;
          row.state := D_SPLIT;
          row.present[q.line] := true;
          undefine row.sharers;
          lrow.valid := true;
          lrow.excl := true;
          for c: Chiplet do lrow.sharers[c] := (c = q.chiplet); end;
        end;
        writes := true;
      else
        if lrow.valid then
          targets := lrow.sharers;
          targets[q.chiplet] := false;
          mask[q.line] := !no_chiplets(targets);
        end;
        lrow.valid := true;
        lrow.excl := true;
        for c: Chiplet do lrow.sharers[c] := (c = q.chiplet); end;
        row.present[q.line] := true;
        writes := true;
      end;

    case EVICT:
      if row.state = D_E then
        if row.sharers[q.chiplet] & row.present[q.line] then
          row.present[q.line] := false;
          if no_lines(row.present) then clear_way(row); end;
          writes := true;
        end;
      elsif row.state = D_SPLIT then
        if lrow.valid then
          if lrow.sharers[q.chiplet] then
            lrow.sharers[q.chiplet] := false;
            if no_chiplets(lrow.sharers) then
              clear_line(lrow);
              row.present[q.line] := false;
              if no_lines(row.present) then clear_way(row); end;
            end;
            writes := true;
          end;
        end;
      end;
    end;

    s.row[w] := row;
    s.lrow := lrow;
    plru := (w = 0 ? 1 : 0);
  end;

  inflight[e].rows := rows;
  inflight[e].responded := false;
  if no_lines(rows) then
    undefine inflight[e].row_share;
  end;
  if q.op != EVICT then
    grant_open[q.chiplet][q.region][q.line] := true;
  end;
  if no_chiplets(targets) then
    inflight[e].status := W_RESP;
  else
    send_invalidations(e, q.region, targets, mask);
  end;
  return writes;
end;

-- ----------------------------------------------------------------------------
-- Stage 8, merge
-- ----------------------------------------------------------------------------

function merge(var s: Stage): boolean;
var r: Region;
    w: 0..2;
    ok: boolean;
    u: ChipletSet;
begin
  r := inflight[s.entry].region;
  if !ENGINE_RMW then
    s.row := merge_saved[r];
    undefine merge_saved[r];
    return true;
  end;
  w := find_way(s.row, r);
  if w = 2 then return false; end;
  if s.row[w].state != D_SPLIT then return false; end;
  ok := true;
  for c: Chiplet do u[c] := false; end;
  for l: LineIndex do
    if lines[r][l].valid then
      if lines[r][l].excl then ok := false; end;
      for c: Chiplet do
        if lines[r][l].sharers[c] then u[c] := true; end;
      end;
    end;
  end;
  if !ok then return false; end;
  for l: LineIndex do
    s.row[w].present[l] := lines[r][l].valid;
  end;
  s.row[w].state := D_S;
  s.row[w].sharers := u;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

procedure bypass(var s: Stage; region_written: boolean; line_written: boolean;
                 r: Region; l: LineIndex);
begin
  if s.valid then
    if region_written & !(s.kind = O_MERGE & !ENGINE_RMW) then
      s.row := sram;
    end;
    if line_written & s.kind != O_MERGE then
      if inflight[s.entry].region = r & s.line = l then
        s.lrow := lines[r][l];
      end;
    end;
  end;
end;

function rows_in_pipe(e: Entry): boolean;
begin
  return (s6.valid & s6.kind = O_SPLIT_ROW & s6.entry = e)
       | (s7.valid & s7.kind = O_SPLIT_ROW & s7.entry = e)
       | (s8.valid & s8.kind = O_SPLIT_ROW & s8.entry = e);
end;

function rows_pending(e: Entry): boolean;
begin
  return !no_lines(inflight[e].rows) | rows_in_pipe(e);
end;

function region_in_flight_other(e: Entry): boolean;
begin
  for f: Entry do
    if f != e & inflight[f].valid & inflight[f].region = inflight[e].region then
      return true;
    end;
  end;
  return false;
end;

procedure issue(e: Entry; k: OpKind; l: LineIndex);
begin
  s6.valid := true;
  s6.kind := k;
  s6.entry := e;
  s6.line := l;
  s6.row := sram;
  s6.lrow := lines[inflight[e].region][l];
  if k = O_MERGE & !ENGINE_RMW then
    s6.row := merge_saved[inflight[e].region];
    undefine merge_saved[inflight[e].region];
  end;
  if k != O_SPLIT_ROW then
    inflight[e].status := W_PIPE;
  end;
end;

procedure clock();
var region_written: boolean;
    line_written: boolean;
    r: Region;
    l: LineIndex;
    e: Entry;
    done: boolean;
    q: Request;
    finished: boolean;
    had8: boolean;
    kind8: OpKind;
begin
  region_written := false;
  line_written := false;
  finished := false;
  had8 := s8.valid;
  undefine kind8;
  undefine r;
  undefine l;

  -- stage 8
  if s8.valid then
    kind8 := s8.kind;
    e := s8.entry;
    r := inflight[e].region;
    l := s8.line;
    assert s8.row = sram "stage 8 acts on a stale region row";
    if s8.kind != O_MERGE then
      assert s8.lrow = lines[r][l] "stage 8 acts on a stale line row";
    end;
    switch s8.kind
    case O_LOOKUP:
      if decide(s8) then
        region_written := true;
        line_written := true;
      end;
      if inflight[e].status = W_WAIT then
        undefine inflight[e].targets;
        undefine inflight[e].mask;
        undefine inflight[e].rows;
        undefine inflight[e].responded;
      end;
    case O_SPLIT_ROW:
      s8.lrow.valid := true;
      s8.lrow.excl := false;
      s8.lrow.sharers := inflight[e].row_share;
      line_written := true;
    case O_MERGE:
      if merge(s8) then
        region_written := true;
        if ENGINE_RMW then
          for m: LineIndex do clear_line(lines[r][m]); end;
        end;
      end;
      finished := true;
    end;
    if region_written then sram := s8.row; end;
    if line_written then lines[r][l] := s8.lrow; end;
  end;

  -- bypass to stages 6 and 7
  bypass(s7, region_written, line_written, r, l);
  bypass(s6, region_written, line_written, r, l);

  -- advance
  s8 := s7;
  s7 := s6;
  clear_stage(s6);

  -- entry release after its last row
  if had8 then
    if finished then
      release(e);
    elsif kind8 = O_SPLIT_ROW then
      if !rows_pending(e) then
        undefine inflight[e].row_share;
        if inflight[e].responded then release(e); end;
      end;
    end;
  end;

  -- stage 5, only when no row is written this cycle
  if !(region_written | line_written) then
    done := false;

    -- engine: split rows, then merges
    for f: Entry do
      if !done & inflight[f].valid & inflight[f].kind = K_REQUEST
         & (inflight[f].status = W_INV | inflight[f].status = W_RESP) then
        for m: LineIndex do
          if !done & inflight[f].rows[m] then
            issue(f, O_SPLIT_ROW, m);
            inflight[f].rows[m] := false;
            done := true;
          end;
        end;
      end;
    end;
    for g: Region do
      if !done & merge_wanted[g] & !region_in_flight(g) & request_room() then
        e := free_entry();
        allocate(e, K_MERGE, g);
        issue(e, O_MERGE, 0);
        merge_wanted[g] := false;
        done := true;
      end;
    end;

    -- replay of waiting entries, oldest first
    for a: Age do
      for f: Entry do
        if !done & inflight[f].valid & inflight[f].age = a
           & inflight[f].status = W_WAIT & !older_same_region(f) then
          if !inflight[f].wait_way | way_free(sram) then
            inflight[f].wait_way := false;
            issue(f, O_LOOKUP, inflight[f].request.line);
            done := true;
          end;
        end;
      end;
    end;

    -- new request: in-flight check and allocate
    if !done & input.valid & request_room() then
      q := input.request;
      e := free_entry();
      allocate(e, K_REQUEST, q.region);
      inflight[e].request := q;
      inflight[e].wait_way := false;
      if region_in_flight_other(e) then
        inflight[e].status := W_WAIT;
      else
        issue(e, O_LOOKUP, q.line);
      end;
      undefine input;
      input.valid := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for w: Way do clear_way(sram[w]); end;
  plru := 0;
  for r: Region do
    for l: LineIndex do clear_line(lines[r][l]); end;
    merge_wanted[r] := false;
    undefine merge_saved[r];
  end;
  for e: Entry do
    undefine inflight[e];
    inflight[e].valid := false;
  end;
  undefine input;
  input.valid := false;
  draining := false;
  clear_stage(s6);
  clear_stage(s7);
  clear_stage(s8);
  for c: Chiplet do
    for r: Region do
      for l: LineIndex do
        holding[c][r][l] := H_I;
        grant_open[c][r][l] := false;
        outstanding[c][r][l] := false;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

rule "clock"
  true
==>
begin
  clock();
end;

ruleset c: Chiplet; op: Op; r: Region; l: LineIndex do

  rule "request arrives"
    !draining & used(r, l) & !input.valid
    & forall g: Region do forall m: LineIndex do !outstanding[c][g][m] end end
    & (r != 0 -> op = READ)
    & (op = READ -> holding[c][r][l] = H_I)
    & (op = WRITE -> holding[c][r][l] != H_E)
    & (op = EVICT -> holding[c][r][l] != H_I)
  ==>
  begin
    input.valid := true;
    input.request.chiplet := c;
    input.request.op := op;
    input.request.region := r;
    input.request.line := l;
    outstanding[c][r][l] := true;
    if op = EVICT then holding[c][r][l] := H_I; end;
  end;

end;

ruleset e: Entry do

  -- The top's cmp_release, the cycle after the response left egress.
  rule "response leaves egress"
    inflight[e].valid & inflight[e].kind = K_REQUEST
    & inflight[e].status = W_RESP & !inflight[e].responded
  ==>
  var q: Request;
  begin
    q := inflight[e].request;
    switch q.op
    case READ:  holding[q.chiplet][q.region][q.line] := H_S;
    case WRITE: holding[q.chiplet][q.region][q.line] := H_E;
    case EVICT:
    end;
    grant_open[q.chiplet][q.region][q.line] := false;
    outstanding[q.chiplet][q.region][q.line] := false;
    if SPLIT_HOLD & rows_pending(e) then
      inflight[e].responded := true;
    else
      release(e);
    end;
  end;

  rule "last acknowledgment arrives"
    inflight[e].valid & inflight[e].status = W_INV
  ==>
  begin
    for c: Chiplet do
      if inflight[e].targets[c] then
        for l: LineIndex do
          if inflight[e].mask[l] then
            holding[c][inflight[e].region][l] := H_I;
          end;
        end;
      end;
    end;
    undefine inflight[e].targets;
    undefine inflight[e].mask;
    if inflight[e].kind = K_VICTIM then
      release(e);
    else
      inflight[e].status := W_RESP;
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "single writer, multiple readers"
  forall r: Region do forall l: LineIndex do forall c: Chiplet do
    holding[c][r][l] = H_E ->
      forall d: Chiplet do d != c -> holding[d][r][l] = H_I end
  end end end;

-- Arrivals can stop in any state. From then on the clock must bring the
-- sub-bank back to idle, or the checker reports a deadlock, because only an
-- idle sub-bank lets arrivals resume.
function idle(): boolean;
begin
  return !input.valid & !s6.valid & !s7.valid & !s8.valid
    & forall e: Entry do !inflight[e].valid end
    & forall r: Region do !merge_wanted[r] end;
end;

rule "arrivals stop"
  !draining
==>
begin
  draining := true;
end;

rule "arrivals resume"
  draining & idle()
==>
begin
  draining := false;
end;
