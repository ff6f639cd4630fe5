-- ----------------------------------------------------------------------------
-- pre_message.m : preempt, freeze, save, restore and replay messages
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Constants
-- ============================================================================

const
  CUT_DELAY     : 12;    -- cycles from the freeze point to the earliest cut
  WB_BOUND      : 8;     -- register write after an applied tag
  RF_RAW        : 4;     -- register-file write to read distance
  RPL_CREDITS   : 1;
  PREEMPTS      : 2;
  CMPL_IDLE_ALL : 1;     -- 1: iss_cmpl_idle also covers store completions
  BUG           : 0;     -- seeded fault, 0 for the design as specified

-- ============================================================================
-- Types
-- ============================================================================

type
  entry_t : 0..1;
  half_t  : 0..1;
  slot_t  : 0..1;
  pc_t    : 0..2;

  value_t : enum { V_INIT, V_OLD, V_NEW, V_B };

  -- ghost owner of the load held in an entry
  owner_t : enum { O_NONE, O_L1, O_RET, O_DONE, O_SAVED, O_RPL };

  lsu_t   : enum { L_FREE, L_NEW, L_INFL, L_DATA, L_WB, L_DRAIN };

  engine_t : enum { E_RUN, E_REQ, E_FROZEN, E_STREAM, E_STOPPED,
                    E_RLOAD, E_RIDLE, E_RREPLAY, E_RACK };

  store_t : enum { ST_NONE, ST_HELD, ST_SENT, ST_DONE, ST_CANCEL };

-- ============================================================================
-- State
-- ============================================================================

var
  -- engine
  engine        : engine_t;
  stop_req      : boolean;
  discard       : boolean;
  sb_valid      : array [entry_t] of boolean;
  sb_ret        : array [entry_t] of boolean;
  bitmap        : array [slot_t] of boolean;
  freeze_count  : 0..CUT_DELAY;
  rpl_credits   : 0..RPL_CREDITS;
  rpl_next      : 0..2;
  preempts      : 0..PREEMPTS;

  -- save area
  save_valid    : array [entry_t] of boolean;
  save_ret      : array [entry_t] of boolean;
  save_bitmap   : array [slot_t] of boolean;
  save_rf       : array [half_t] of value_t;
  save_pc       : pc_t;

  -- issue stage
  iss_pc        : pc_t;
  iss_ack       : boolean;
  iss_reissue   : boolean;

  -- load-store unit
  lsu           : array [entry_t] of lsu_t;
  lsu_data      : array [entry_t] of value_t;
  lsu_age       : array [entry_t] of 0..WB_BOUND;
  lsu_replayed  : array [entry_t] of boolean;
  load_active   : boolean;
  load_left     : 0..2;
  load_restored : boolean;
  load_cmpl     : boolean;
  credits_owed  : 0..RPL_CREDITS;
  store         : store_t;

  -- register file and memory
  rf_cur        : array [half_t] of value_t;
  rf_vis        : array [half_t] of value_t;
  rf_pending    : array [half_t] of boolean;
  rf_age        : array [half_t] of 0..RF_RAW;
  mem_a         : value_t;
  store_count   : 0..2;

  owner         : array [entry_t] of owner_t;

-- ============================================================================
-- Functions
-- ============================================================================

function outstanding(e : entry_t) : boolean;
begin
  return sb_valid[e] & !sb_ret[e];
end;

function lsu_idle() : boolean;
begin
  return forall e : entry_t do lsu[e] != L_DRAIN end;
end;

-- The store waits while entry 0 (same words) has not been applied. With bug
-- 3 it waits only until L1 has answered.
function store_hazard() : boolean;
begin
  if BUG = 3 then
    return lsu[0] = L_NEW | lsu[0] = L_INFL;
  else
    return lsu[0] = L_NEW | lsu[0] = L_INFL | lsu[0] = L_DATA;
  end;
end;

function load_applied() : boolean;
begin
  return load_active &
         forall e : entry_t do owner[e] = O_RET | owner[e] = O_DONE end;
end;

function cmpl_idle() : boolean;
begin
  return !load_applied() & !load_cmpl &
         (CMPL_IDLE_ALL = 0 | store != ST_SENT);
end;

function completion_allowed() : boolean;
begin
  return engine = E_RUN | engine = E_REQ | engine = E_FROZEN | engine = E_RACK;
end;

function all_done() : boolean;
begin
  return iss_pc = 2 & store = ST_DONE & !load_active & !load_cmpl &
         engine = E_RUN & !stop_req & !iss_ack & !iss_reissue &
         (forall e : entry_t do lsu[e] = L_FREE end) &
         (forall s : slot_t do !bitmap[s] end) &
         (forall h : half_t do !rf_pending[h] end);
end;

procedure perform_store();
begin
  mem_a := V_NEW;
  store_count := store_count + 1;
  store := ST_SENT;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  engine := E_RUN;
  stop_req := false;
  discard := false;
  for e : entry_t do
    sb_valid[e] := false;
    sb_ret[e] := false;
    undefine save_valid[e];
    undefine save_ret[e];
    lsu[e] := L_FREE;
    undefine lsu_data[e];
    undefine lsu_age[e];
    lsu_replayed[e] := false;
    owner[e] := O_NONE;
  end;
  for s : slot_t do
    bitmap[s] := false;
    undefine save_bitmap[s];
  end;
  for h : half_t do
    rf_cur[h] := V_INIT;
    rf_vis[h] := V_INIT;
    rf_pending[h] := false;
    undefine rf_age[h];
    undefine save_rf[h];
  end;
  undefine freeze_count;
  rpl_credits := RPL_CREDITS;
  undefine rpl_next;
  preempts := 0;
  undefine save_pc;
  iss_pc := 0;
  iss_ack := false;
  iss_reissue := false;
  load_active := false;
  undefine load_left;
  load_restored := false;
  load_cmpl := false;
  credits_owed := 0;
  store := ST_NONE;
  mem_a := V_OLD;
  store_count := 0;
end;

-- ============================================================================
-- Clock
-- ============================================================================

-- Tick ends a cycle. It waits while a register write is due, which is how
-- the write bound and the read-after-write distance are held.
rule "tick"
  (forall e : entry_t do !(lsu[e] = L_WB & lsu_age[e] = WB_BOUND) end) &
  ((exists e : entry_t do lsu[e] = L_WB end) |
  (exists h : half_t do rf_pending[h] end) |
  (engine = E_FROZEN & freeze_count < CUT_DELAY))
  ==>
begin
  for e : entry_t do
    if lsu[e] = L_WB then
      lsu_age[e] := lsu_age[e] + 1;
    end;
  end;
  for h : half_t do
    if rf_pending[h] then
      if rf_age[h] + 1 >= RF_RAW then
        rf_vis[h] := rf_cur[h];
        rf_pending[h] := false;
        undefine rf_age[h];
      else
        rf_age[h] := rf_age[h] + 1;
      end;
    end;
  end;
  if engine = E_FROZEN & freeze_count < CUT_DELAY then
    freeze_count := freeze_count + 1;
  end;
end;

-- ============================================================================
-- Issue stage
-- ============================================================================

rule "issue two-line load"
  iss_pc = 0 & !iss_ack
  ==>
begin
  assert !(engine = E_STREAM | engine = E_STOPPED) "issue while stopped";
  iss_pc := 1;
  bitmap[0] := true;
  for e : entry_t do
    assert lsu[e] = L_FREE "load issued into a busy entry";
    lsu[e] := L_NEW;
    lsu_replayed[e] := false;
  end;
  load_active := true;
  load_left := 2;
  load_restored := false;
end;

rule "issue store"
  (iss_pc = 1 | iss_reissue) & !iss_ack
  ==>
begin
  assert !(engine = E_STREAM | engine = E_STOPPED) "issue while stopped";
  if iss_reissue then
    iss_reissue := false;
  else
    iss_pc := 2;
  end;
  bitmap[1] := true;
  if store_hazard() then
    store := ST_HELD;
  else
    perform_store();
  end;
end;

rule "stop ack"
  stop_req & !iss_ack &
  (forall e : entry_t do lsu[e] != L_NEW end)
  ==>
begin
  iss_ack := true;
  if store = ST_HELD then
    store := ST_CANCEL;
  end;
end;

rule "stop ack low"
  iss_ack & !stop_req
  ==>
begin
  iss_ack := false;
end;

rule "report load completion"
  load_cmpl
  ==>
begin
  assert completion_allowed() "completion after the cut";
  assert bitmap[0] "completion of a slot not in flight";
  bitmap[0] := false;
  load_cmpl := false;
  load_active := false;
  undefine load_left;
  load_restored := false;
end;

rule "report store completion"
  store = ST_SENT
  ==>
begin
  assert completion_allowed() "completion after the cut";
  assert bitmap[1] "completion of a slot not in flight";
  bitmap[1] := false;
  store := ST_DONE;
end;

-- ============================================================================
-- Load-store unit and L1
-- ============================================================================

ruleset e : entry_t do

  rule "record write"
    lsu[e] = L_NEW
    ==>
  begin
    assert !iss_ack "record after iss_stop_ack";
    assert !discard "record after the freeze point";
    sb_valid[e] := true;
    sb_ret[e] := false;
    lsu[e] := L_INFL;
    owner[e] := O_L1;
  end;

  rule "L1 response"
    lsu[e] = L_INFL | lsu[e] = L_DRAIN
    ==>
  begin
    if lsu[e] = L_DRAIN then
      lsu[e] := L_FREE;
      undefine lsu_data[e];
    else
      lsu[e] := L_DATA;
      if e = 0 then
        lsu_data[e] := mem_a;
      else
        lsu_data[e] := V_B;
      end;
    end;
  end;

  rule "return tag"
    lsu[e] = L_DATA
    ==>
  begin
    assert !discard "tag presented while discarding";
    assert outstanding(e) "tag for an entry that is not outstanding";
    assert owner[e] = O_L1 | owner[e] = O_RPL "tag for a load it does not own";
    sb_ret[e] := true;
    owner[e] := O_RET;
    lsu[e] := L_WB;
    lsu_age[e] := 0;
  end;

  rule "register write"
    lsu[e] = L_WB
    ==>
  begin
    rf_cur[e] := lsu_data[e];
    if RF_RAW = 0 then
      rf_vis[e] := lsu_data[e];
    else
      rf_pending[e] := true;
      rf_age[e] := 0;
    end;
    lsu[e] := L_FREE;
    undefine lsu_data[e];
    undefine lsu_age[e];
    owner[e] := O_DONE;
    assert load_active & load_left > 0 "register write of no load";
    load_left := load_left - 1;
  end;

end;

-- After a restore the load completes only once its replayed parts are all
-- written and iss_stop_req has fallen since the restore.
rule "load complete"
  load_active & !load_cmpl & !isundefined(load_left) & load_left = 0 &
  (!load_restored | !stop_req)
  ==>
begin
  load_cmpl := true;
end;

rule "store release"
  store = ST_HELD & !store_hazard() & !iss_ack
  ==>
begin
  perform_store();
end;

rule "replay credit"
  credits_owed > 0
  ==>
begin
  credits_owed := credits_owed - 1;
  rpl_credits := rpl_credits + 1;
end;

-- ============================================================================
-- Engine
-- ============================================================================

rule "preempt"
  engine = E_RUN & !iss_ack & preempts < PREEMPTS & !all_done()
  ==>
begin
  stop_req := true;
  engine := E_REQ;
  preempts := preempts + 1;
end;

rule "freeze point"
  engine = E_REQ & iss_ack
  ==>
begin
  for e : entry_t do
    assert lsu[e] != L_NEW "record missing at the freeze point";
    assert outstanding(e) = (owner[e] = O_L1 | owner[e] = O_RPL)
      "scoreboard differs from the loads in flight at the freeze point";
  end;

  discard := true;
  engine := E_FROZEN;
  freeze_count := 0;
  for e : entry_t do
    save_valid[e] := sb_valid[e];
    save_ret[e] := sb_ret[e];
    if lsu[e] = L_INFL then
      lsu[e] := L_DRAIN;
    elsif lsu[e] = L_DATA then
      lsu[e] := L_FREE;
      undefine lsu_data[e];
    end;
    if owner[e] = O_L1 | owner[e] = O_RPL then
      owner[e] := O_SAVED;
    end;
  end;
end;

-- Bug 2 cuts one cycle early.
rule "cut"
  engine = E_FROZEN & cmpl_idle() &
  (freeze_count >= CUT_DELAY | (BUG = 2 & freeze_count + 1 >= CUT_DELAY))
  ==>
begin
  for h : half_t do
    save_rf[h] := rf_vis[h];
  end;
  for s : slot_t do
    save_bitmap[s] := bitmap[s];
  end;
  save_pc := iss_pc;
  engine := E_STREAM;
  undefine freeze_count;
end;

rule "save done"
  engine = E_STREAM
  ==>
begin
  for e : entry_t do
    assert (save_valid[e] & !save_ret[e]) = (owner[e] = O_SAVED)
      "saved state differs from the loads owned by the save";
  end;
  engine := E_STOPPED;
  load_active := false;
  undefine load_left;
  load_restored := false;
  load_cmpl := false;
end;

rule "restore"
  engine = E_STOPPED
  ==>
begin
  assert iss_ack "restore while issue runs";
  for h : half_t do
    rf_cur[h] := save_rf[h];
    rf_vis[h] := save_rf[h];
    rf_pending[h] := false;
    undefine rf_age[h];
  end;
  for e : entry_t do
    sb_valid[e] := save_valid[e];
    sb_ret[e] := save_ret[e];
  end;
  for s : slot_t do
    bitmap[s] := save_bitmap[s];
  end;
  iss_pc := save_pc;
  iss_reissue := save_bitmap[1];
  if store = ST_CANCEL | store = ST_HELD then
    store := ST_NONE;
  end;
  engine := E_RIDLE;
end;

rule "lower discard"
  engine = E_RIDLE & (lsu_idle() | BUG = 1)
  ==>
begin
  discard := false;
  engine := E_RREPLAY;
  rpl_next := 0;
  load_left := 0;
  load_restored := true;
end;

rule "replay scan"
  engine = E_RREPLAY & rpl_next < 2 &
  (!outstanding(rpl_next) | rpl_credits > 0)
  ==>
begin
  if outstanding(rpl_next) then
    assert owner[rpl_next] = O_SAVED "replay of a load the save does not own";
    assert lsu[rpl_next] = L_FREE "replay into a busy load-store entry";
    lsu[rpl_next] := L_INFL;
    lsu_replayed[rpl_next] := true;
    owner[rpl_next] := O_RPL;
    load_active := true;
    load_left := load_left + 1;
    rpl_credits := rpl_credits - 1;
    credits_owed := credits_owed + 1;
  end;
  rpl_next := rpl_next + 1;
end;

rule "lower stop request"
  engine = E_RREPLAY & rpl_next = 2
  ==>
begin
  if load_active = false then
    undefine load_left;
  end;

  -- The load-store unit latches the fall. Bug 4 keeps the level instead.
  if BUG != 4 | load_active = false then
    load_restored := false;
  end;
  undefine rpl_next;
  stop_req := false;
  engine := E_RACK;
end;

rule "restore done"
  engine = E_RACK & !iss_ack
  ==>
begin
  engine := E_RUN;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ownership"
  forall e : entry_t do
    (owner[e] = O_L1  -> ((lsu[e] = L_INFL | lsu[e] = L_DATA) & !lsu_replayed[e])) &
    (owner[e] = O_RPL -> ((lsu[e] = L_INFL | lsu[e] = L_DATA) & lsu_replayed[e])) &
    (owner[e] = O_RET -> lsu[e] = L_WB) &
    (owner[e] = O_SAVED -> (lsu[e] = L_FREE | lsu[e] = L_DRAIN))
  end;

invariant "store performed at most once"
  store_count <= 1;

invariant "data in program order"
  all_done() ->
    (rf_vis[0] = V_OLD & rf_vis[1] = V_B & mem_a = V_NEW & store_count = 1);

liveness "every load and the store complete"
  all_done();

cover "store cancelled at the stop ack"
  store = ST_CANCEL;

cover "one part applied and one part saved"
  engine = E_STOPPED &
  ((owner[0] = O_DONE & owner[1] = O_SAVED) | (owner[0] = O_SAVED & owner[1] = O_DONE));

cover "both parts replayed"
  owner[0] = O_RPL & owner[1] = O_RPL;

cover "replay waits for a credit"
  engine = E_RREPLAY & rpl_credits = 0 & rpl_next < 2 & outstanding(rpl_next);

cover "replayed load frozen by a second preempt"
  engine = E_FROZEN & preempts = 2 &
  (exists e : entry_t do owner[e] = O_SAVED & lsu_replayed[e] end);

cover "cut held by a completion"
  engine = E_FROZEN & freeze_count = CUT_DELAY & !cmpl_idle();

cover "register write in flight at the freeze point"
  engine = E_FROZEN & freeze_count = 0 &
  (exists e : entry_t do lsu[e] = L_WB end);

cover "discarded load still in L1 at restore"
  engine = E_RIDLE & !lsu_idle();

cover "store held behind a replayed load"
  store = ST_HELD & lsu_replayed[0] & owner[0] = O_RPL;
