const
  -- rules added to the specification
  RULE_COPY_BACK_SC : 1;
  RULE_OWNER_SET : 1;
  RULE_TARGET_BUSY : 1;
  RULE_FALL_BACK : 1;
  RULE_SWEEP_SKIPS : 1;
  RULE_FLUSH_AFTER_ACK : 1;
  RULE_TRACK_GRANT : 1;

  -- rules the specification already has
  SPEC_VICTIM_WAITS_COMPACK : 1;
  SPEC_WRITE_ACK_FIRST : 1;
  SPEC_ACK_WAITS_SKIPPED : 1;
  SPEC_PARITY_ALL_ONES : 1;

  MAX_VICTIMS : 2;

type
  cl_t : scalarset(2);
  pos_t : 0..4;
  cnt_t : 0..5;

  -- true while a copy holds the last written version
  val_t : boolean;

  cst_t : enum { C_I, C_SC, C_UC, C_UD };
  creq_t : enum { R_NONE, R_RS, R_RU, R_EV, R_WB, R_WS };
  mode_t : enum { M_BCAST, M_TRACK, M_FILT };
  fst_t : enum { F_I, F_S, F_E, F_M };
  resp_t : enum { RESP_I, RESP_SC, RESP_UC, RESP_UD };
  kind_t : enum { K_RS, K_RU, K_EV, K_WB, K_WS, K_BI };
  bank_t : enum { B_NONE, B_DISP, B_DONE, B_SKIP };
  phase_t : enum { P_WAIT, P_PASS, P_SNOOP, P_MACK, P_OFFER, P_PASS2 };
  wdat_t : enum { W_NONE, W_I, W_SC, W_UD };
  pres_t : array[cl_t] of boolean;

  snp_op_t : enum { SN_NONE, SNP_SHARED, SNP_UNIQUE, SNP_MAKE_INVALID, STASH_OFFER };
  rspo_op_t : enum { RO_NONE, RO_COMP, RO_COMP_DBID, RO_DBID };
  dato_op_t : enum { DO_NONE, DO_COMP_DATA, DO_STASH_DATA };
  rspi_op_t : enum { RI_NONE, RI_SNP_RESP, RI_COMP_ACK, RI_STASH_ACCEPT, RI_STASH_DECLINE };
  dati_op_t : enum { DI_NONE, DI_SNP_RESP_DATA, DI_COPY_BACK, DI_NON_COPY_BACK };

  cluster_t : record
    st : cst_t;
    val : val_t;
    req : creq_t;
    tgt : cl_t;
    sent : boolean;
    stash : boolean;
  end;

  entry_t : record
    kind : kind_t;
    src : cl_t;
    tgt : cl_t;
    act : boolean;
    phase : phase_t;
    mode : mode_t;
    bank : bank_t;
    stale : boolean;
    passed : boolean;
    hsent : boolean;
    rst : fst_t;
    rpres : pres_t;
    snp : pres_t;
    gotd : boolean;
    dval : val_t;
    anysc : boolean;
    wdat : wdat_t;
    wval : val_t;
    ackd : boolean;
    skipped : boolean;
  end;

  filter_t : record
    valid : boolean;
    st : fst_t;
    pres : pres_t;
    perr : boolean;
  end;

  tracker_t : record
    valid : boolean;
    who : cl_t;
    skipped : boolean;
  end;

  dato_msg_t : record op : dato_op_t; resp : resp_t; val : val_t; end;
  rspi_msg_t : record op : rspi_op_t; resp : resp_t; end;
  dati_msg_t : record op : dati_op_t; resp : resp_t; val : val_t; end;
  mem_read_t : record valid : boolean; tgt : cl_t; resp : resp_t; end;
  mem_data_t : record valid : boolean; val : val_t; end;

var
  cl : array[cl_t] of cluster_t;
  reqm : array[cl_t] of creq_t;
  snpm : array[cl_t] of snp_op_t;
  rspo : array[cl_t] of rspo_op_t;
  dato : array[cl_t] of dato_msg_t;
  rspi : array[cl_t] of rspi_msg_t;
  dati : array[cl_t] of dati_msg_t;
  mrd : mem_read_t;
  mwr : boolean;
  mwd : mem_data_t;
  mack : boolean;

  tt : array[pos_t] of entry_t;
  qn : cnt_t;
  trk : tracker_t;
  ent : filter_t;

  mode : mode_t;
  dispatch_on : boolean;
  banks_on : boolean;
  pm_req : boolean;
  pm_ack : boolean;
  flushing : boolean;
  flushed : pres_t;
  mem : val_t;

-- helpers

function count(p : pres_t) : cnt_t;
var n : cnt_t;
begin
  n := 0;
  for c : cl_t do
    if p[c] then n := n + 1; end;
  end;
  return n;
end;

function victims() : cnt_t;
var n : cnt_t;
begin
  n := 0;
  for p : pos_t do
    if p < qn then
      if tt[p].kind = K_BI then n := n + 1; end;
    end;
  end;
  return n;
end;

function cst_resp(s : cst_t) : resp_t;
begin
  switch s
  case C_I: return RESP_I;
  case C_SC: return RESP_SC;
  case C_UC: return RESP_UC;
  else return RESP_UD;
  end;
end;

function resp_cst(r : resp_t) : cst_t;
begin
  switch r
  case RESP_I: return C_I;
  case RESP_SC: return C_SC;
  case RESP_UC: return C_UC;
  else return C_UD;
  end;
end;

procedure clear_filter();
begin
  undefine ent;
  ent.valid := false;
end;

-- presence as a bank read reports it
function pres_read() : pres_t;
var p : pres_t;
begin
  for c : cl_t do
    p[c] := ent.pres[c] | (ent.perr & SPEC_PARITY_ALL_ONES = 1);
  end;
  return p;
end;

procedure blank(var t : entry_t);
begin
  undefine t;
  t.act := false;
  t.phase := P_WAIT;
  t.bank := B_NONE;
  t.stale := false;
  t.passed := false;
  t.hsent := false;
  t.wdat := W_NONE;
  t.skipped := false;
end;

procedure q_insert(pos : pos_t; t : entry_t);
begin
  assert qn < 5 "transient table full";
  for i := 4 to 1 by -1 do
    if i > pos & i <= qn then tt[i] := tt[i - 1]; end;
  end;
  tt[pos] := t;
  qn := qn + 1;
end;

procedure q_pop();
begin
  for i := 0 to 3 do
    if i + 1 < qn then tt[i] := tt[i + 1]; end;
  end;
  qn := qn - 1;
  undefine tt[qn];
end;

-- a new version makes every other copy of the line stale
procedure new_version();
begin
  mem := false;
  for c : cl_t do
    if cl[c].st != C_I then cl[c].val := false; end;
    if dato[c].op != DO_NONE then dato[c].val := false; end;
    if dati[c].op = DI_SNP_RESP_DATA | dati[c].op = DI_NON_COPY_BACK
       | (dati[c].op = DI_COPY_BACK & dati[c].resp != RESP_I) then
      dati[c].val := false;
    end;
  end;
  if mwd.valid then mwd.val := false; end;
  for p : pos_t do
    if p < qn then
      if tt[p].phase = P_SNOOP then
        if tt[p].gotd then tt[p].dval := false; end;
      end;
      if tt[p].wdat = W_UD & tt[p].phase != P_MACK & tt[p].phase != P_PASS2 then
        tt[p].wval := false;
      end;
    end;
  end;
end;

-- node sends

procedure send_snp(c : cl_t; op : snp_op_t);
begin
  assert snpm[c] = SN_NONE "two snoops to one cluster";
  snpm[c] := op;
end;

procedure send_rspo(c : cl_t; op : rspo_op_t);
begin
  assert rspo[c] = RO_NONE "two responses to one cluster";
  rspo[c] := op;
end;

procedure send_dato(c : cl_t; op : dato_op_t; r : resp_t; v : val_t);
begin
  assert dato[c].op = DO_NONE "two data messages to one cluster";
  dato[c].op := op;
  dato[c].resp := r;
  dato[c].val := v;
end;

procedure mem_read(c : cl_t; r : resp_t);
begin
  assert !mrd.valid "two memory reads of the line in flight";
  mrd.valid := true;
  mrd.tgt := c;
  mrd.resp := r;
end;

procedure mem_write(v : val_t);
begin
  assert !mwr & !mwd.valid & !mack "two memory writes of the line in flight";
  mwr := true;
  mwd.valid := true;
  mwd.val := v;
end;

-- completion of the head transaction

procedure finish();
begin
  assert qn > 0 "completion with no transaction";
  q_pop();
end;

procedure to_tracker(c : cl_t);
begin
  assert !trk.valid "compack tracker already holds the line";
  trk.valid := true;
  trk.who := c;
  trk.skipped := tt[0].skipped;
  finish();
end;

procedure comp_done();
begin
  if tt[0].ackd then
    finish();
  else
    to_tracker(tt[0].src);
  end;
end;

procedure offer();
begin
  alias t : tt[0] do
  new_version();
  t.wval := true;
  send_rspo(t.src, RO_COMP);
  send_snp(t.tgt, STASH_OFFER);
  t.phase := P_OFFER;
  undefine t.rst;
  undefine t.rpres;
  undefine t.snp;
  undefine t.anysc;
  undefine t.gotd;
  end;
end;

procedure after_snoops();
var others : boolean;
var grant : resp_t;
begin
  alias t : tt[0] do
  switch t.kind
  case K_RS:
    if t.gotd & SPEC_WRITE_ACK_FIRST = 0 then
      send_dato(t.src, DO_COMP_DATA, RESP_SC, t.dval);
      mem_write(t.dval);
      t.ackd := false;
      comp_done();
    elsif t.gotd then
      send_dato(t.src, DO_COMP_DATA, RESP_SC, t.dval);
      mem_write(t.dval);
      t.phase := P_MACK;
      t.ackd := false;
      undefine t.rst;
      undefine t.rpres;
      undefine t.snp;
      undefine t.anysc;
      undefine t.gotd;
      undefine t.dval;
      undefine t.mode;
    else
      others := false;
      if t.bank = B_DONE then
        for c : cl_t do
          if c != t.src & t.rpres[c] then others := true; end;
        end;
      end;
      if t.mode = M_FILT then
        if others then grant := RESP_SC; else grant := RESP_UC; end;
      else
        if t.anysc | (RULE_TRACK_GRANT = 1 & others) then
          grant := RESP_SC;
        else
          grant := RESP_UC;
        end;
      end;
      mem_read(t.src, grant);
      t.ackd := false;
      comp_done();
    end;
  case K_RU:
    if t.gotd then
      send_dato(t.src, DO_COMP_DATA, RESP_UD, t.dval);
    else
      mem_read(t.src, RESP_UC);
    end;
    t.ackd := false;
    comp_done();
  case K_WS:
    if t.wdat != W_NONE then
      offer();
    end;
  case K_BI:
    if t.gotd then
      mem_write(t.dval);
      t.phase := P_MACK;
      undefine t.rst;
      undefine t.rpres;
      undefine t.snp;
      undefine t.anysc;
      undefine t.gotd;
      undefine t.dval;
    else
      finish();
    end;
  else
    error "snoops finished for a transaction that sends none";
  end;
  end;
end;

procedure start_snoops();
var target : pres_t;
var op : snp_op_t;
begin
  alias t : tt[0] do
  for c : cl_t do target[c] := false; end;
  switch t.kind
  case K_RS:
    op := SNP_SHARED;
    if t.mode = M_FILT then
      if t.rst = F_E | t.rst = F_M then
        if count(t.rpres) > 1 & RULE_OWNER_SET = 0 then
          error "owner of an E or M entry with several presence bits is undefined";
        end;
        for c : cl_t do
          target[c] := t.rpres[c] & c != t.src;
        end;
      end;
    else
      for c : cl_t do target[c] := c != t.src; end;
    end;
  case K_RU:
    op := SNP_UNIQUE;
    for c : cl_t do
      target[c] := c != t.src & (t.mode != M_FILT | t.rpres[c]);
    end;
  case K_WS:
    op := SNP_MAKE_INVALID;
    for c : cl_t do
      target[c] := t.mode != M_FILT | t.rpres[c];
    end;
  case K_BI:
    op := SNP_UNIQUE;
    for c : cl_t do target[c] := t.rpres[c]; end;
  else
    error "snoops for a transaction that sends none";
  end;

  t.phase := P_SNOOP;
  t.gotd := false;
  t.anysc := false;
  t.snp := target;
  for c : cl_t do
    if target[c] then send_snp(c, op); end;
  end;
  if count(target) = 0 then after_snoops(); end;
  end;
end;

procedure wb_try_finish();
begin
  alias t : tt[0] do
  if t.act & (t.bank = B_DONE | t.bank = B_SKIP) & t.wdat != W_NONE then
    if t.wdat = W_UD then
      mem_write(t.wval);
      t.phase := P_MACK;
      undefine t.wval;
      undefine t.rst;
      undefine t.rpres;
      undefine t.mode;
    else
      finish();
    end;
  end;
  end;
end;

procedure after_pass();
begin
  alias t : tt[0] do
  switch t.kind
  case K_RS, K_RU:
    start_snoops();
  case K_EV:
    send_rspo(t.src, RO_COMP);
    finish();
  case K_WB:
    wb_try_finish();
  case K_WS:
    if t.phase = P_PASS2 then
      finish();
    else
      start_snoops();
    end;
  else
    error "bank response for a back-invalidation";
  end;
  end;
end;

-- bank pass on the line's entry

procedure bank_exec(p : pos_t);
var hit : boolean;
var cur : pres_t;
var st : fst_t;
begin
  alias t : tt[p] do
  hit := ent.valid;
  if hit then
    cur := pres_read();
    st := ent.st;
  else
    for c : cl_t do cur[c] := false; end;
    st := F_I;
  end;
  if !t.stale then
    t.rst := st;
    t.rpres := cur;
  end;

  switch t.kind
  case K_RS:
    cur[t.src] := true;
    if count(cur) = 1 then st := F_E; else st := F_S; end;
  case K_RU:
    for c : cl_t do cur[c] := c = t.src; end;
    st := F_M;
  case K_EV, K_WB:
    cur[t.src] := false;
  case K_WS:
    for c : cl_t do
      cur[c] := t.phase != P_PASS2 & c = t.tgt;
    end;
    if count(cur) = 1 then st := F_M; else st := F_S; end;
  else
    error "bank pass of a back-invalidation";
  end;

  -- remove and set presence never allocate
  if count(cur) = 0 | (!hit & (t.kind = K_EV | t.kind = K_WB)) then
    clear_filter();
  else
    ent.valid := true;
    ent.st := st;
    ent.pres := cur;
    ent.perr := false;
  end;

  if t.stale then
    t.stale := false;
    t.bank := B_NONE;
  else
    assert p = 0 & t.act "bank response for a waiting transaction";
    t.bank := B_DONE;
    t.passed := true;
    after_pass();
  end;
  end;
end;

-- a transaction that can no longer reach its bank snoops as in broadcast mode
procedure fall_back();
begin
  alias t : tt[0] do
  t.bank := B_SKIP;
  t.skipped := true;
  if t.phase = P_PASS2 then
    finish();
  else
    t.mode := M_BCAST;
    after_pass();
  end;
  end;
end;

procedure enter_broadcast();
begin
  mode := M_BCAST;
  flushing := false;
  if RULE_FALL_BACK = 1 & qn > 0 then
    if tt[0].act & tt[0].bank = B_NONE
       & (tt[0].phase = P_PASS | tt[0].phase = P_PASS2) then
      fall_back();
    end;
  end;
end;

procedure sweep();
begin
  clear_filter();
  mode := M_TRACK;
  dispatch_on := true;
  pm_ack := true;
  if RULE_SWEEP_SKIPS = 1 then
    for p : pos_t do
      if p < qn then tt[p].skipped := true; end;
    end;
    if trk.valid then trk.skipped := true; end;
  end;
end;

procedure activate();
begin
  alias t : tt[0] do
  t.act := true;
  t.mode := mode;
  t.passed := false;
  if t.kind = K_WB & !t.hsent then
    send_rspo(t.src, RO_COMP_DBID);
    t.hsent := true;
  end;
  if t.kind = K_WS & !t.hsent then
    send_rspo(t.src, RO_DBID);
    t.hsent := true;
  end;
  if t.kind = K_BI then
    start_snoops();
  elsif mode = M_BCAST then
    t.bank := B_SKIP;
    t.skipped := true;
    t.phase := P_PASS;
    after_pass();
  else
    t.phase := P_PASS;
  end;
  end;
end;

function skipped_in_flight() : boolean;
begin
  if trk.valid & trk.skipped then return true; end;
  for p : pos_t do
    if p < qn then
      if tt[p].skipped then return true; end;
    end;
  end;
  return false;
end;

function bank_busy() : boolean;
begin
  for p : pos_t do
    if p < qn then
      if tt[p].bank = B_DISP then return true; end;
    end;
  end;
  return false;
end;

function quiet() : boolean;
begin
  if qn != 0 | trk.valid | mrd.valid | mwr | mwd.valid | mack then return false; end;
  for c : cl_t do
    if cl[c].req != R_NONE | cl[c].stash | reqm[c] != R_NONE
       | snpm[c] != SN_NONE | rspo[c] != RO_NONE | dato[c].op != DO_NONE
       | rspi[c].op != RI_NONE | dati[c].op != DI_NONE then
      return false;
    end;
  end;
  return true;
end;

-- clusters

ruleset c : cl_t do

  rule "cluster ReadShared"
    cl[c].st = C_I & cl[c].req = R_NONE & !cl[c].stash
  ==>
  begin
    cl[c].req := R_RS;
    reqm[c] := R_RS;
  end;

  rule "cluster ReadUnique"
    (cl[c].st = C_I | cl[c].st = C_SC) & cl[c].req = R_NONE & !cl[c].stash
  ==>
  begin
    cl[c].req := R_RU;
    reqm[c] := R_RU;
  end;

  rule "cluster Evict"
    (cl[c].st = C_SC | cl[c].st = C_UC) & cl[c].req = R_NONE & !cl[c].stash
  ==>
  begin
    cl[c].st := C_I;
    undefine cl[c].val;
    cl[c].req := R_EV;
    reqm[c] := R_EV;
  end;

  rule "cluster WriteBackFull"
    cl[c].st = C_UD & cl[c].req = R_NONE & !cl[c].stash
  ==>
  begin
    cl[c].req := R_WB;
    reqm[c] := R_WB;
  end;

  ruleset d : cl_t do
    rule "cluster WriteUniqueFullStash"
      cl[c].st = C_I & cl[c].req = R_NONE & !cl[c].stash
    ==>
    begin
      cl[c].req := R_WS;
      cl[c].tgt := d;
      cl[c].sent := false;
      reqm[c] := R_WS;
    end;
  end;

  rule "cluster silent drop"
    (cl[c].st = C_SC | cl[c].st = C_UC) & cl[c].req = R_NONE
  ==>
  begin
    cl[c].st := C_I;
    undefine cl[c].val;
  end;

  rule "cluster store"
    (cl[c].st = C_UC | cl[c].st = C_UD) & cl[c].req = R_NONE
  ==>
  begin
    new_version();
    cl[c].st := C_UD;
    cl[c].val := true;
  end;

  -- snoops
  rule "cluster SnpShared keep"
    snpm[c] = SNP_SHARED & cl[c].st != C_I
    & rspi[c].op = RI_NONE & dati[c].op = DI_NONE
  ==>
  begin
    if cl[c].st = C_UD then
      dati[c].op := DI_SNP_RESP_DATA;
      dati[c].resp := RESP_SC;
      dati[c].val := cl[c].val;
    else
      rspi[c].op := RI_SNP_RESP;
      rspi[c].resp := RESP_SC;
    end;
    cl[c].st := C_SC;
    snpm[c] := SN_NONE;
  end;

  rule "cluster SnpShared or SnpUnique drop"
    (snpm[c] = SNP_SHARED | snpm[c] = SNP_UNIQUE)
    & rspi[c].op = RI_NONE & dati[c].op = DI_NONE
  ==>
  begin
    if cl[c].st = C_UD then
      dati[c].op := DI_SNP_RESP_DATA;
      dati[c].resp := RESP_I;
      dati[c].val := cl[c].val;
    else
      rspi[c].op := RI_SNP_RESP;
      rspi[c].resp := RESP_I;
    end;
    cl[c].st := C_I;
    undefine cl[c].val;
    snpm[c] := SN_NONE;
  end;

  rule "cluster SnpMakeInvalid"
    snpm[c] = SNP_MAKE_INVALID & rspi[c].op = RI_NONE
  ==>
  begin
    rspi[c].op := RI_SNP_RESP;
    rspi[c].resp := RESP_I;
    cl[c].st := C_I;
    undefine cl[c].val;
    snpm[c] := SN_NONE;
  end;

  rule "cluster StashOffer accept"
    snpm[c] = STASH_OFFER & rspi[c].op = RI_NONE
    & (RULE_TARGET_BUSY = 0 | cl[c].req = R_NONE)
  ==>
  begin
    assert cl[c].st = C_I "stash offered to a cluster that holds the line";
    rspi[c].op := RI_STASH_ACCEPT;
    cl[c].stash := true;
    snpm[c] := SN_NONE;
  end;

  rule "cluster StashOffer decline"
    snpm[c] = STASH_OFFER & rspi[c].op = RI_NONE
  ==>
  begin
    rspi[c].op := RI_STASH_DECLINE;
    snpm[c] := SN_NONE;
  end;

  -- responses and data to the cluster
  rule "cluster receives RSP"
    rspo[c] != RO_NONE & dati[c].op = DI_NONE
  ==>
  begin
    switch rspo[c]
    case RO_COMP:
      assert cl[c].req = R_EV | (cl[c].req = R_WS & cl[c].sent) "unexpected Comp";
      cl[c].req := R_NONE;
      undefine cl[c].tgt;
      undefine cl[c].sent;
    case RO_COMP_DBID:
      assert cl[c].req = R_WB "unexpected CompDBIDResp";
      dati[c].op := DI_COPY_BACK;
      dati[c].resp := cst_resp(cl[c].st);
      if cl[c].st != C_I then dati[c].val := cl[c].val; end;
      cl[c].st := C_I;
      undefine cl[c].val;
      cl[c].req := R_NONE;
    case RO_DBID:
      assert cl[c].req = R_WS & !cl[c].sent "unexpected DBIDResp";
      dati[c].op := DI_NON_COPY_BACK;
      dati[c].resp := RESP_UD;
      dati[c].val := false;
      cl[c].sent := true;
    end;
    rspo[c] := RO_NONE;
  end;

  rule "cluster receives DAT"
    dato[c].op != DO_NONE & rspi[c].op = RI_NONE
  ==>
  begin
    assert dato[c].val "read returned a stale version";
    if dato[c].op = DO_COMP_DATA then
      assert cl[c].req = R_RS | cl[c].req = R_RU "unexpected CompData";
      cl[c].req := R_NONE;
    else
      assert cl[c].stash "unexpected StashData";
      cl[c].stash := false;
    end;
    cl[c].st := resp_cst(dato[c].resp);
    cl[c].val := dato[c].val;
    rspi[c].op := RI_COMP_ACK;
    undefine dato[c];
    dato[c].op := DO_NONE;
  end;

end;

-- node receives

ruleset c : cl_t do

  rule "node receives REQ"
    reqm[c] != R_NONE & qn < 5
  ==>
  var t : entry_t;
  begin
    blank(t);
    switch reqm[c]
    case R_RS: t.kind := K_RS;
    case R_RU: t.kind := K_RU;
    case R_EV: t.kind := K_EV;
    case R_WB: t.kind := K_WB;
    case R_WS:
      t.kind := K_WS;
      t.tgt := cl[c].tgt;
    end;
    t.src := c;
    q_insert(qn, t);
    reqm[c] := R_NONE;
  end;

  rule "node receives SnpResp"
    rspi[c].op = RI_SNP_RESP
  ==>
  begin
    assert qn > 0 "unexpected SnpResp";
    assert tt[0].act & tt[0].phase = P_SNOOP "unexpected SnpResp";
    assert tt[0].snp[c] "unexpected SnpResp";
    tt[0].snp[c] := false;
    if rspi[c].resp = RESP_SC then tt[0].anysc := true; end;
    undefine rspi[c];
    rspi[c].op := RI_NONE;
    if count(tt[0].snp) = 0 then after_snoops(); end;
  end;

  rule "node receives SnpRespData"
    dati[c].op = DI_SNP_RESP_DATA
  ==>
  begin
    assert qn > 0 "unexpected SnpRespData";
    assert tt[0].act & tt[0].phase = P_SNOOP "unexpected SnpRespData";
    assert tt[0].snp[c] "unexpected SnpRespData";
    tt[0].snp[c] := false;
    tt[0].gotd := true;
    tt[0].dval := dati[c].val;
    if dati[c].resp = RESP_SC then tt[0].anysc := true; end;
    undefine dati[c];
    dati[c].op := DI_NONE;
    if count(tt[0].snp) = 0 then after_snoops(); end;
  end;

  ruleset p : pos_t do

    rule "node receives CopyBackWrData"
      dati[c].op = DI_COPY_BACK & p < qn
      & tt[p].kind = K_WB & tt[p].src = c & tt[p].hsent & tt[p].wdat = W_NONE
    ==>
    begin
      switch dati[c].resp
      case RESP_UD:
        tt[p].wdat := W_UD;
        tt[p].wval := dati[c].val;
      case RESP_I:
        tt[p].wdat := W_I;
      case RESP_SC:
        if RULE_COPY_BACK_SC = 0 then
          error "CopyBackWrData with Resp SC is not defined";
        end;
        tt[p].wdat := W_SC;
      else
        error "CopyBackWrData with Resp UC";
      end;
      undefine dati[c];
      dati[c].op := DI_NONE;
      if p = 0 then wb_try_finish(); end;
    end;

    rule "node receives NonCopyBackWrData"
      dati[c].op = DI_NON_COPY_BACK & p < qn
      & tt[p].kind = K_WS & tt[p].src = c & tt[p].hsent & tt[p].wdat = W_NONE
    ==>
    begin
      tt[p].wdat := W_UD;
      tt[p].wval := dati[c].val;
      undefine dati[c];
      dati[c].op := DI_NONE;
      if p = 0 & tt[0].act & tt[0].phase = P_SNOOP then
        if count(tt[0].snp) = 0 then offer(); end;
      end;
    end;

  end;

  rule "node receives CompAck"
    rspi[c].op = RI_COMP_ACK
  ==>
  begin
    if trk.valid & trk.who = c then
      undefine trk;
      trk.valid := false;
    else
      assert qn > 0 "unexpected CompAck";
      assert tt[0].act & tt[0].kind = K_RS & tt[0].src = c & tt[0].phase = P_MACK
             "unexpected CompAck";
      assert !tt[0].ackd "unexpected CompAck";
      tt[0].ackd := true;
    end;
    undefine rspi[c];
    rspi[c].op := RI_NONE;
  end;

  rule "node receives StashAccept or StashDecline"
    rspi[c].op = RI_STASH_ACCEPT | rspi[c].op = RI_STASH_DECLINE
  ==>
  begin
    assert qn > 0 "unexpected stash answer";
    assert tt[0].act & tt[0].kind = K_WS & tt[0].tgt = c & tt[0].phase = P_OFFER
           "unexpected stash answer";
    if rspi[c].op = RI_STASH_ACCEPT then
      send_dato(c, DO_STASH_DATA, RESP_UD, tt[0].wval);
      undefine rspi[c];
      rspi[c].op := RI_NONE;
      to_tracker(c);
    else
      undefine rspi[c];
      rspi[c].op := RI_NONE;
      mem_write(tt[0].wval);
      tt[0].phase := P_MACK;
      undefine tt[0].wval;
    end;
  end;

end;

procedure mem_write_ack();
begin
  assert qn > 0 "unexpected MemWriteAck";
  alias t : tt[0] do
  assert t.act & t.phase = P_MACK "unexpected MemWriteAck";
  switch t.kind
  case K_RS:
    comp_done();
  case K_WS:
    t.phase := P_PASS2;
    if t.mode = M_BCAST | (RULE_FALL_BACK = 1 & mode = M_BCAST) then
      t.skipped := true;
      finish();
    else
      t.bank := B_NONE;
    end;
  else
    finish();
  end;
  end;
end;

rule "node receives MemWriteAck"
  mack
==>
begin
  mack := false;
  if SPEC_WRITE_ACK_FIRST = 1 then
    mem_write_ack();
  elsif qn > 0 then
    if tt[0].act & tt[0].phase = P_MACK then mem_write_ack(); end;
  end;
end;

ruleset p : pos_t do
  rule "bank executes operation"
    p < qn & tt[p].bank = B_DISP
  ==>
  begin
    assert banks_on "bank operation while the banks are off";
    bank_exec(p);
  end;
end;

-- node control

rule "activate head transaction"
  qn > 0 & !tt[0].act
  & (!trk.valid | (SPEC_VICTIM_WAITS_COMPACK = 0 & tt[0].kind = K_BI))
==>
begin
  activate();
end;

rule "dispatch bank pass"
  qn > 0 & tt[0].act & tt[0].bank = B_NONE & dispatch_on
  & (tt[0].phase = P_PASS | tt[0].phase = P_PASS2)
==>
begin
  tt[0].bank := B_DISP;
end;

-- an allocation on another line of the set evicts this line
rule "victim of the line"
  banks_on & dispatch_on & mode != M_BCAST & ent.valid & victims() < MAX_VICTIMS
==>
var v : entry_t;
var pos : cnt_t;
begin
  blank(v);
  v.kind := K_BI;
  v.rst := ent.st;
  v.rpres := pres_read();
  clear_filter();

  pos := 0;
  if qn > 0 then
    if tt[0].act & (tt[0].kind = K_BI | tt[0].passed | tt[0].bank = B_SKIP) then
      pos := 1;
    elsif tt[0].act then
      tt[0].act := false;
      tt[0].phase := P_WAIT;
      undefine tt[0].mode;
      if tt[0].bank = B_DISP then tt[0].stale := true; end;
    end;
    while pos < qn & tt[pos].kind = K_BI do pos := pos + 1; end;
  end;
  q_insert(pos, v);
end;

-- kept to filtered mode, where the presence decides the snoops
ruleset d : cl_t do
  rule "presence slice parity error"
    mode = M_FILT & !pm_req & ent.valid & !ent.perr
  ==>
  begin
    ent.pres[d] := !ent.pres[d];
    ent.perr := true;
  end;
end;

-- memory

rule "memory performs MemRead"
  mrd.valid & dato[mrd.tgt].op = DO_NONE
==>
begin
  assert !mwr & !mwd.valid "memory read while a write of the line is in flight";
  send_dato(mrd.tgt, DO_COMP_DATA, mrd.resp, mem);
  undefine mrd;
  mrd.valid := false;
end;

rule "memory performs MemWrite"
  mwr & mwd.valid
==>
begin
  mem := mwd.val;
  mwr := false;
  undefine mwd;
  mwd.valid := false;
  mack := true;
end;

-- power manager and mode

rule "pm_off_req rises"
  !pm_req & !pm_ack & banks_on
==>
begin
  pm_req := true;
  dispatch_on := false;
  flushing := false;
end;

rule "banks drained and powered off"
  pm_req & banks_on & !dispatch_on & !bank_busy()
==>
begin
  banks_on := false;
  undefine ent;
  pm_ack := true;
  enter_broadcast();
end;

rule "pm_off_req falls, sweep, tracking"
  pm_req & pm_ack & !banks_on
==>
begin
  pm_req := false;
  banks_on := true;
  sweep();
end;

rule "pm_off_ack falls"
  !pm_req & pm_ack & banks_on & mode = M_TRACK
  & (SPEC_ACK_WAITS_SKIPPED = 0 | !skipped_in_flight())
==>
begin
  pm_ack := false;
end;

rule "flush starts"
  mode = M_TRACK & !flushing & !pm_req & (RULE_FLUSH_AFTER_ACK = 0 | !pm_ack)
==>
begin
  flushing := true;
  for d : cl_t do flushed[d] := false; end;
end;

ruleset c : cl_t do
  rule "flush passes cluster"
    flushing & !flushed[c] & cl[c].st = C_I
  ==>
  begin
    flushed[c] := true;
  end;
end;

rule "pm_flush_done, filtered"
  flushing & mode = M_TRACK & forall d : cl_t do flushed[d] endforall
==>
begin
  flushing := false;
  for d : cl_t do flushed[d] := false; end;
  mode := M_FILT;
end;

startstate
begin
  for c : cl_t do
    undefine cl[c];
    cl[c].st := C_I;
    cl[c].req := R_NONE;
    cl[c].stash := false;
    reqm[c] := R_NONE;
    snpm[c] := SN_NONE;
    rspo[c] := RO_NONE;
    undefine dato[c];
    dato[c].op := DO_NONE;
    undefine rspi[c];
    rspi[c].op := RI_NONE;
    undefine dati[c];
    dati[c].op := DI_NONE;
    flushed[c] := false;
  end;
  undefine mrd;
  mrd.valid := false;
  mwr := false;
  undefine mwd;
  mwd.valid := false;
  mack := false;
  undefine tt;
  qn := 0;
  undefine trk;
  trk.valid := false;
  clear_filter();
  mode := M_FILT;
  dispatch_on := true;
  banks_on := true;
  pm_req := false;
  pm_ack := false;
  flushing := false;
  mem := true;
end;

-- properties

invariant "single writer or multiple readers"
  forall a : cl_t do forall b : cl_t do
    (a != b & (cl[a].st = C_UC | cl[a].st = C_UD)) -> cl[b].st = C_I
  endforall endforall;

invariant "every valid copy holds the last written version"
  forall a : cl_t do cl[a].st != C_I -> cl[a].val endforall;

invariant "filter covers every copy when filtered and quiet"
  (mode = M_FILT & quiet()) ->
  forall a : cl_t do cl[a].st != C_I -> (ent.valid & (ent.pres[a] | ent.perr)) endforall;

invariant "filter marks a unique copy E or M when filtered and quiet"
  (mode = M_FILT & quiet()) ->
  forall a : cl_t do
    (cl[a].st = C_UC | cl[a].st = C_UD) -> (ent.st = F_E | ent.st = F_M)
  endforall;

invariant "no transaction waits for a bank pass while the banks are off"
  (qn > 0 & !banks_on) ->
  !(tt[0].act & (tt[0].phase = P_PASS | tt[0].phase = P_PASS2) & tt[0].bank = B_NONE);

liveness "every request completes and the node drains" quiet();
