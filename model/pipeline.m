const
  REQ_ENTRIES : 2;
  VICTIM_ENTRIES : 2;

  -- rule added to the specification
  RULE_PASS2_FREE : 1;

  -- rules the specification already has
  SPEC_HOLE_A1 : 1;
  SPEC_HOLE_A3 : 1;
  SPEC_FORWARD : 1;
  SPEC_RESERVE : 1;
  SPEC_SAME_CYCLE : 1;
  SPEC_TRACKER_WAIT : 1;

type
  cl_t : scalarset(2);
  line_t : scalarset(3);
  way_t : 0..1;
  id_t : 0..3;
  qpos_t : 0..3;
  qcnt_t : 0..4;
  vcnt_t : 0..2;

  st_t : enum { ST_I, ST_S, ST_E, ST_M };
  op_t : enum { OP_ADD, OP_UNIQUE, OP_REMOVE, OP_SET, OP_SET_EMPTY };
  kind_t : enum { K_RS, K_RU, K_EV, K_WS, K_BI };
  tst_t : enum { T_WAIT, T_NEED, T_DISP, T_PASSED, T_NEED2, T_DISP2, T_ACK, T_SNOOP };
  pres_t : array[cl_t] of boolean;

  way_ent_t : record
    st : st_t;
    line : line_t;
    pres : pres_t;
  end;
  sram_t : array[way_t] of way_ent_t;

  breq_t : record
    v : boolean;
    op : op_t;
    id : id_t;
    line : line_t;
    src : cl_t;
    res : boolean;
  end;

  cmp_t : record
    v : boolean;
    r : breq_t;
    hit : boolean;
    way : way_t;
    old : way_ent_t;
    alloc : boolean;
  end;

  rsp_t : record
    v : boolean;
    id : id_t;
    hit : boolean;
    old : way_ent_t;
    vic : boolean;
    vent : way_ent_t;
    res : boolean;
  end;

  wb_t : record
    v : boolean;
    way : way_t;
    e : way_ent_t;
  end;

  tte_t : record
    used : boolean;
    kind : kind_t;
    line : line_t;
    src : cl_t;
    st : tst_t;
    stale : boolean;
  end;

  lq_t : record
    n : qcnt_t;
    ids : array[qpos_t] of id_t;
  end;

  trk_t : record
    v : boolean;
    line : line_t;
  end;

var
  -- bank
  sram : sram_t;
  lru : way_t;
  p0 : breq_t;
  p1 : breq_t;
  p2 : cmp_t;
  rsp : rsp_t;
  wb : wb_t;
  ready : boolean;

  -- transient table
  dsp : breq_t;
  tt : array[id_t] of tte_t;
  lq : array[line_t] of lq_t;
  rsv : vcnt_t;
  trk : trk_t;

  -- sequential reference in dispatch order
  ref : sram_t;
  ref_lru : way_t;
  expq : array[0..1] of rsp_t;
  expn : 0..2;

-- bank operation

function may_alloc(op : op_t) : boolean;
begin
  return op = OP_ADD | op = OP_UNIQUE | op = OP_SET;
end;

function reserves(op : op_t) : boolean;
begin
  return may_alloc(op) | (op = OP_SET_EMPTY & RULE_PASS2_FREE = 0);
end;

function lookup(view : sram_t; l : way_t; r : breq_t) : cmp_t;
var c : cmp_t;
var found : boolean;
begin
  undefine c;
  c.v := true;
  c.r := r;
  c.hit := false;
  for w : way_t do
    if !c.hit & view[w].st != ST_I then
      if view[w].line = r.line then
        c.hit := true;
        c.way := w;
      end;
    end;
  end;
  c.alloc := !c.hit & may_alloc(r.op);
  if c.hit then
    c.old := view[c.way];
  elsif c.alloc then
    found := false;
    for w : way_t do
      if !found & view[w].st = ST_I then
        found := true;
        c.way := w;
      end;
    end;
    if !found then c.way := l; end;
    c.old := view[c.way];
  else
    undefine c.way;
  end;
  return c;
end;

function count(p : pres_t) : qcnt_t;
var n : qcnt_t;
begin
  n := 0;
  for c : cl_t do
    if p[c] then n := n + 1; end;
  end;
  return n;
end;

function invalid_entry() : way_ent_t;
var e : way_ent_t;
begin
  undefine e;
  e.st := ST_I;
  return e;
end;

function new_entry(c : cmp_t) : way_ent_t;
var e : way_ent_t;
begin
  if c.hit then
    e := c.old;
  else
    e.line := c.r.line;
    for d : cl_t do e.pres[d] := false; end;
    e.st := ST_I;
  end;
  switch c.r.op
  case OP_ADD:
    e.pres[c.r.src] := true;
    if count(e.pres) = 1 then e.st := ST_E; else e.st := ST_S; end;
  case OP_UNIQUE:
    for d : cl_t do e.pres[d] := d = c.r.src; end;
    e.st := ST_M;
  case OP_REMOVE:
    e.pres[c.r.src] := false;
    if count(e.pres) = 0 then e := invalid_entry(); end;
  case OP_SET:
    for d : cl_t do e.pres[d] := d = c.r.src; end;
    e.st := ST_M;
  case OP_SET_EMPTY:
    e := invalid_entry();
  end;
  return e;
end;

function respond(c : cmp_t) : rsp_t;
var o : rsp_t;
begin
  undefine o;
  o.v := true;
  o.id := c.r.id;
  o.res := c.r.res;
  o.hit := c.hit;
  if c.hit then o.old := c.old; else o.old := invalid_entry(); end;
  o.vic := c.alloc & c.old.st != ST_I;
  if o.vic then o.vent := c.old; end;
  return o;
end;

function same_entry(a : way_ent_t; b : way_ent_t) : boolean;
begin
  if a.st != b.st then return false; end;
  if a.st = ST_I then return true; end;
  return a.line = b.line & a.pres = b.pres;
end;

function same_rsp(a : rsp_t; b : rsp_t) : boolean;
begin
  if a.id != b.id | a.hit != b.hit | a.vic != b.vic then return false; end;
  if !same_entry(a.old, b.old) then return false; end;
  if a.vic then return same_entry(a.vent, b.vent); end;
  return true;
end;

-- transient table

function op_of(e : id_t) : op_t;
begin
  switch tt[e].kind
  case K_RS: return OP_ADD;
  case K_RU: return OP_UNIQUE;
  case K_EV: return OP_REMOVE;
  case K_WS:
    if tt[e].st = T_NEED2 then return OP_SET_EMPTY; else return OP_SET; end;
  else
    error "bank operation for a back-invalidation";
  end;
end;

function victims_used() : vcnt_t;
var n : vcnt_t;
begin
  n := 0;
  for e : id_t do
    if e >= REQ_ENTRIES & tt[e].used then n := n + 1; end;
  end;
  return n;
end;

function line_tracked(l : line_t) : boolean;
begin
  return trk.v & trk.line = l;
end;

procedure lq_insert(l : line_t; pos : qcnt_t; e : id_t);
begin
  assert lq[l].n < 4 "line queue overflow";
  for i := 3 to 1 by -1 do
    if i > pos & i <= lq[l].n then lq[l].ids[i] := lq[l].ids[i - 1]; end;
  end;
  lq[l].ids[pos] := e;
  lq[l].n := lq[l].n + 1;
end;

procedure free_head(e : id_t);
var l : line_t;
begin
  l := tt[e].line;
  assert lq[l].n > 0 & lq[l].ids[0] = e
    "completion of a transaction that is not first on its line";
  for i := 0 to 2 do
    if i + 1 < lq[l].n then lq[l].ids[i] := lq[l].ids[i + 1]; end;
  end;
  lq[l].n := lq[l].n - 1;
  undefine lq[l].ids[lq[l].n];
  undefine tt[e];
  tt[e].used := false;
end;

procedure to_tracker(e : id_t);
begin
  if !trk.v then
    trk.v := true;
    trk.line := tt[e].line;
    free_head(e);
  else
    tt[e].st := T_ACK;
  end;
end;

-- a victim from the bank becomes a back-invalidation on its line
procedure victim_arrives(v : way_ent_t);
var e : id_t;
var h : id_t;
var pos : qcnt_t;
var l : line_t;
var found : boolean;
begin
  found := false;
  for x : id_t do
    if !found & x >= REQ_ENTRIES & x < REQ_ENTRIES + VICTIM_ENTRIES & !tt[x].used then
      found := true;
      e := x;
    end;
  end;
  assert found "victim lost: no victim entry free";
  l := v.line;
  undefine tt[e];
  tt[e].used := true;
  tt[e].kind := K_BI;
  tt[e].line := l;
  tt[e].st := T_WAIT;
  tt[e].stale := false;

  pos := 0;
  if lq[l].n > 0 then
    h := lq[l].ids[0];
    switch tt[h].st
    case T_PASSED, T_NEED2, T_DISP2, T_ACK, T_SNOOP:
      pos := 1;
    case T_NEED:
      tt[h].st := T_WAIT;
    case T_DISP:
      tt[h].st := T_WAIT;
      tt[h].stale := true;
    end;
    while pos < lq[l].n & tt[lq[l].ids[pos]].kind = K_BI do pos := pos + 1; end;
  end;
  lq_insert(l, pos, e);
end;

procedure take_response();
var e : id_t;
begin
  if rsp.v then
    assert expn > 0 "bank response with none expected";
    assert same_rsp(rsp, expq[0]) "bank response differs from sequential execution";
    expq[0] := expq[1];
    undefine expq[1];
    expq[1].v := false;
    expn := expn - 1;

    e := rsp.id;
    if rsp.res then rsv := rsv - 1; end;
    if rsp.vic then
      assert rsp.res | SPEC_RESERVE = 0 "victim from an operation without a reservation";
      victim_arrives(rsp.vent);
    end;

    alias t : tt[e] do
    if t.stale then
      t.stale := false;
    elsif t.st = T_DISP then
      if t.kind = K_EV then
        free_head(e);
      else
        t.st := T_PASSED;
      end;
    elsif t.st = T_DISP2 then
      free_head(e);
    else
      error "bank response for a transaction that has none in flight";
    end;
    end;
  end;
end;

procedure activate_heads();
var h : id_t;
begin
  for l : line_t do
    if lq[l].n > 0 then
      h := lq[l].ids[0];
      if tt[h].st = T_WAIT & !tt[h].stale & (SPEC_TRACKER_WAIT = 0 | !line_tracked(l)) then
        if tt[h].kind = K_BI then
          tt[h].st := T_SNOOP;
        else
          tt[h].st := T_NEED;
        end;
      end;
    end;
  end;
end;

-- one operation at a time in the dispatch register
procedure dispatch(freed : boolean);
var op : op_t;
var done : boolean;
begin
  if freed then
    undefine dsp;
    dsp.v := false;
    done := false;
    for e : id_t do
      if !done & tt[e].used then
        if tt[e].st = T_NEED | tt[e].st = T_NEED2 then
          op := op_of(e);
          if !reserves(op) | SPEC_RESERVE = 0 | victims_used() + rsv < VICTIM_ENTRIES then
            done := true;
            dsp.v := true;
            dsp.op := op;
            dsp.id := e;
            dsp.line := tt[e].line;
            if op != OP_SET_EMPTY then dsp.src := tt[e].src; end;
            dsp.res := reserves(op) & SPEC_RESERVE = 1;
            if dsp.res then rsv := rsv + 1; end;
            if tt[e].st = T_NEED then tt[e].st := T_DISP; else tt[e].st := T_DISP2; end;
          end;
        end;
      end;
    end;
  end;
end;

-- bank pipeline and reference, from the values before the edge
procedure bank_edge(acc : boolean; d : breq_t);
var view : sram_t;
var c : cmp_t;
var o : rsp_t;
var nwb : wb_t;
var nlru : way_t;
var ne : way_ent_t;
begin
  assert !(p0.v & wb.v) "sram read and write on one edge";

  -- edge 3: response, write buffer, plru
  undefine nwb;
  nwb.v := false;
  nlru := lru;
  undefine o;
  o.v := false;
  if p2.v then
    o := respond(p2);
    if p2.hit | p2.alloc then
      nwb.v := true;
      nwb.way := p2.way;
      nwb.e := new_entry(p2);
      nlru := 1 - p2.way;
    end;
  end;

  -- edge 2: compare with the pending write forwarded
  undefine c;
  c.v := false;
  if p1.v then
    view := sram;
    if wb.v & SPEC_FORWARD = 1 then view[wb.way] := wb.e; end;
    c := lookup(view, lru, p1);
  end;

  -- edge 4 of the earlier request: sram write
  if wb.v then sram[wb.way] := wb.e; end;

  p2 := c;
  rsp := o;
  wb := nwb;
  lru := nlru;
  p1 := p0;

  -- edge 0: acceptance
  if acc then
    p0 := d;
    c := lookup(ref, ref_lru, d);
    assert expn < 2 "more than two bank operations in flight";
    expq[expn] := respond(c);
    expn := expn + 1;
    if c.hit | c.alloc then
      ne := new_entry(c);
      ref[c.way] := ne;
      ref_lru := 1 - c.way;
    end;
  else
    undefine p0;
    p0.v := false;
  end;

  ready := (SPEC_HOLE_A1 = 0 | !p0.v) & (SPEC_HOLE_A3 = 0 | !p2.v);
end;

procedure edge_begin(var acc : boolean; var d : breq_t);
begin
  d := dsp;
  acc := dsp.v & ready;
  take_response();
end;

procedure edge_end(acc : boolean; d : breq_t);
begin
  activate_heads();
  dispatch(acc | !dsp.v);
  bank_edge(acc, d);
end;

procedure req_arrives(k : kind_t; l : line_t; c : cl_t; bypass_miss : boolean);
var e : id_t;
var found : boolean;
begin
  found := false;
  for x : id_t do
    if !found & x < REQ_ENTRIES & !tt[x].used then
      found := true;
      e := x;
    end;
  end;
  assert found "REQ with no credit";
  undefine tt[e];
  tt[e].used := true;
  tt[e].kind := k;
  tt[e].line := l;
  tt[e].src := c;
  tt[e].st := T_WAIT;
  tt[e].stale := false;
  if bypass_miss then
    -- neither compare saw the other
    lq_insert(l, 0, e);
    tt[e].st := T_NEED;
    tt[lq[l].ids[1]].st := T_SNOOP;
  else
    lq_insert(l, lq[l].n, e);
  end;
end;

function free_req_entry() : boolean;
begin
  for x : id_t do
    if x < REQ_ENTRIES & !tt[x].used then return true; end;
  end;
  return false;
end;

function quiet() : boolean;
begin
  if dsp.v | p0.v | p1.v | p2.v | rsp.v | wb.v | trk.v then return false; end;
  for e : id_t do
    if tt[e].used then return false; end;
  end;
  return true;
end;

-- clock edges

rule "edge"
  true
==>
var acc : boolean;
var d : breq_t;
begin
  edge_begin(acc, d);
  edge_end(acc, d);
end;

ruleset k : kind_t; l : line_t; c : cl_t do
  rule "edge with REQ"
    k != K_BI & free_req_entry()
  ==>
  var acc : boolean;
  var d : breq_t;
  var newbi : boolean;
  var n0 : qcnt_t;
  begin
    n0 := lq[l].n;
    edge_begin(acc, d);
    newbi := false;
    if SPEC_SAME_CYCLE = 0 & n0 = 0 & lq[l].n = 1 then
      newbi := tt[lq[l].ids[0]].kind = K_BI;
    end;
    req_arrives(k, l, c, newbi);
    edge_end(acc, d);
  end;
end;

ruleset x : id_t do
  rule "edge with transaction progress"
    tt[x].used & (tt[x].st = T_PASSED | tt[x].st = T_SNOOP | tt[x].st = T_ACK)
    & !(tt[x].st = T_PASSED & tt[x].kind = K_EV)
  ==>
  var acc : boolean;
  var d : breq_t;
  begin
    edge_begin(acc, d);
    if tt[x].st = T_PASSED then
      to_tracker(x);
    else
      free_head(x);
    end;
    edge_end(acc, d);
  end;

  rule "edge with stash decline"
    tt[x].used & tt[x].kind = K_WS & tt[x].st = T_PASSED
  ==>
  var acc : boolean;
  var d : breq_t;
  begin
    edge_begin(acc, d);
    tt[x].st := T_NEED2;
    edge_end(acc, d);
  end;
end;

rule "edge with CompAck"
  trk.v
==>
var acc : boolean;
var d : breq_t;
begin
  edge_begin(acc, d);
  undefine trk;
  trk.v := false;
  edge_end(acc, d);
end;

startstate
begin
  for w : way_t do
    sram[w] := invalid_entry();
    ref[w] := invalid_entry();
  end;
  lru := 0;
  ref_lru := 0;
  undefine p0;
  p0.v := false;
  undefine p1;
  p1.v := false;
  undefine p2;
  p2.v := false;
  undefine rsp;
  rsp.v := false;
  undefine wb;
  wb.v := false;
  ready := true;
  undefine dsp;
  dsp.v := false;
  for e : id_t do
    undefine tt[e];
    tt[e].used := false;
  end;
  for l : line_t do
    undefine lq[l];
    lq[l].n := 0;
  end;
  rsv := 0;
  undefine trk;
  trk.v := false;
  undefine expq;
  expq[0].v := false;
  expq[1].v := false;
  expn := 0;
end;

-- properties

invariant "bank idle: entries and plru equal the sequential execution"
  (!p0.v & !p1.v & !p2.v & !wb.v) ->
  (lru = ref_lru & forall w : way_t do same_entry(sram[w], ref[w]) endforall);

invariant "a line in the compack tracker has no active transaction"
  forall l : line_t do forall e : id_t do
    (line_tracked(l) & tt[e].used) -> (tt[e].line != l | tt[e].st = T_WAIT)
  endforall endforall;

invariant "at most one active transaction per line"
  forall a : id_t do forall b : id_t do
    (a != b & tt[a].used & tt[b].used) ->
    (tt[a].line != tt[b].line | tt[a].st = T_WAIT | tt[b].st = T_WAIT)
  endforall endforall;

invariant "victim entries never overcommitted"
  victims_used() + rsv <= VICTIM_ENTRIES;

liveness "every transaction completes" quiet();
