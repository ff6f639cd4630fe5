-- ----------------------------------------------------------------------------
-- pre_tag_pipeline.m : return-tag and record pipeline with freeze gate
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Constants
-- ============================================================================

const
  ENTRIES       : 3;
  LANES         : 4;
  EXACT_LATENCY : 1;   -- 1: state must equal the reference three cycles late
  BUG           : 0;   -- seeded fault, 0 for the pipeline as planned

-- ============================================================================
-- Types
-- ============================================================================

type
  entry_t  : 0..ENTRIES - 1;
  choice_t : 0..ENTRIES;          -- ENTRIES stands for no transfer
  lane_t   : 0..LANES - 1;

  tag_t : record
    valid : boolean;
    index : entry_t;
  end;

  state_t : record
    valid    : array [entry_t] of boolean;
    returned : array [entry_t] of boolean;
  end;

  -- load-store unit view of each entry
  load_t : enum { LD_FREE, LD_OUT, LD_RET, LD_DROP };

-- ============================================================================
-- State
-- ============================================================================

var
  -- state flops
  sb          : state_t;

  -- stage 1, port registers
  port_tag    : array [lane_t] of tag_t;
  port_rec    : tag_t;
  port_gate   : boolean;

  -- stage 2, decode registers
  dec_tag     : array [lane_t] of tag_t;
  dec_rec     : tag_t;
  dec_gate    : boolean;

  -- lsu_ret_discard output flop and cycles since the freeze point
  discard     : boolean;
  since_freeze : 0..3;

  -- port-order reference after cycles c-1, c-2 and c-3
  ref         : array [0..2] of state_t;

  load        : array [entry_t] of load_t;
  record_age  : array [entry_t] of 0..3;

-- ============================================================================
-- Functions
-- ============================================================================

procedure clear_tag(var t : tag_t);
begin
  t.valid := false;
  undefine t.index;
end;

procedure load_tag(var t : tag_t; c : choice_t);
begin
  if c = ENTRIES then
    clear_tag(t);
  else
    t.valid := true;
    t.index := c;
  end;
end;

function tag_hit(t : tag_t; e : entry_t) : boolean;
begin
  return t.valid & t.index = e;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for e : entry_t do
    sb.valid[e] := false;
    sb.returned[e] := false;
    for h : 0..2 do
      ref[h].valid[e] := false;
      ref[h].returned[e] := false;
    end;
    load[e] := LD_FREE;
    undefine record_age[e];
  end;
  for k : lane_t do
    clear_tag(port_tag[k]);
    clear_tag(dec_tag[k]);
  end;
  clear_tag(port_rec);
  clear_tag(dec_rec);
  port_gate := false;
  dec_gate := false;
  discard := false;
  undefine since_freeze;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Tags are offered in sorted lane order. The merge is an OR over the lanes,
-- so lane position cannot change the outcome and the sorted subset is exact.
ruleset t0 : choice_t; t1 : choice_t; t2 : choice_t; t3 : choice_t;
        rec : choice_t; raise : boolean do
  rule "cycle"
    t0 <= t1 & t1 <= t2 & t2 <= t3 &

    -- tags only for loads outstanding at the load-store unit
    (t0 = ENTRIES | load[t0] = LD_OUT) &
    (t1 = ENTRIES | load[t1] = LD_OUT) &
    (t2 = ENTRIES | load[t2] = LD_OUT) &
    (t3 = ENTRIES | load[t3] = LD_OUT) &

    -- records stop before the freeze point, and an entry is reused only
    -- after its tag or in the cycle of its tag
    (rec = ENTRIES |
      (!discard &
       (load[rec] != LD_OUT | t0 = rec | t1 = rec | t2 = rec | t3 = rec))) &

    (!raise | !discard) &
    (!discard | since_freeze < 3)
    ==>
  var
    tags   : array [lane_t] of choice_t;
    gate   : boolean;
    hit    : boolean;
    rec_in : boolean;
    next   : state_t;
  begin
    tags[0] := t0;
    tags[1] := t1;
    tags[2] := t2;
    tags[3] := t3;

    -- stage 3, merge, freeze gate and apply
    if BUG = 2 then
      gate := discard;
    else
      gate := dec_gate;
    end;
    for e : entry_t do
      hit := (exists k : lane_t do tag_hit(dec_tag[k], e) end) & !gate;
      if BUG = 1 then
        rec_in := tag_hit(port_rec, e);
        sb.valid[e] := sb.valid[e] | rec_in;
        sb.returned[e] := (sb.returned[e] & !rec_in) | hit;
      else
        rec_in := tag_hit(dec_rec, e);
        if rec_in then
          sb.valid[e] := true;
          sb.returned[e] := false;
        elsif hit then
          sb.returned[e] := true;
        end;
      end;
    end;

    -- stage 2, decode
    for k : lane_t do
      dec_tag[k] := port_tag[k];
    end;
    dec_rec := port_rec;
    dec_gate := port_gate;

    -- stage 1, port registers
    for k : lane_t do
      load_tag(port_tag[k], tags[k]);
    end;
    load_tag(port_rec, rec);
    port_gate := discard;

    -- reference in port order, record over a same-cycle tag
    next := ref[0];
    for e : entry_t do
      if rec = e then
        next.valid[e] := true;
        next.returned[e] := false;
      elsif !discard & (exists k : lane_t do tags[k] = e end) then
        next.returned[e] := true;
      end;
    end;
    ref[2] := ref[1];
    ref[1] := ref[0];
    ref[0] := next;

    -- load-store unit
    for e : entry_t do
      if load[e] = LD_OUT & record_age[e] < 3 then
        record_age[e] := record_age[e] + 1;
      end;
      if exists k : lane_t do tags[k] = e end then
        if discard then
          load[e] := LD_DROP;
        else
          load[e] := LD_RET;
        end;
        undefine record_age[e];
      end;
      if rec = e then
        load[e] := LD_OUT;
        record_age[e] := 0;
      end;
    end;

    -- lsu_ret_discard
    if discard then
      since_freeze := since_freeze + 1;
    elsif raise then
      discard := true;
      since_freeze := 0;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "state after the freeze point equals the port-order reference"
  (discard & since_freeze >= 2) ->
    forall e : entry_t do
      sb.valid[e] = ref[0].valid[e] & sb.returned[e] = ref[0].returned[e]
    end;

invariant "exactly the tags before the freeze point are applied"
  (discard & since_freeze >= 2) ->
    forall e : entry_t do
      (sb.returned[e] = (load[e] = LD_RET)) &
      ((sb.valid[e] & !sb.returned[e]) = (load[e] = LD_OUT | load[e] = LD_DROP))
    end;

invariant "reused entry not left returned by its old tag"
  forall e : entry_t do
    (load[e] = LD_OUT & record_age[e] >= 3) -> !sb.returned[e]
  end;

invariant "state follows the reference three cycles late"
  EXACT_LATENCY = 1 ->
    forall e : entry_t do
      sb.valid[e] = ref[2].valid[e] & sb.returned[e] = ref[2].returned[e]
    end;

cover "reuse in the cycle of the old tag"
  exists e : entry_t do
    tag_hit(port_rec, e) & exists k : lane_t do tag_hit(port_tag[k], e) end
  end;

cover "reuse in the cycle after the old tag"
  exists e : entry_t do
    tag_hit(port_rec, e) & exists k : lane_t do tag_hit(dec_tag[k], e) end
  end;

cover "tag in the last cycle before the freeze point"
  discard & since_freeze = 0 &
  exists k : lane_t do port_tag[k].valid & !port_gate end;

cover "tag at the freeze point"
  discard & since_freeze = 1 &
  exists k : lane_t do port_tag[k].valid & port_gate end;

cover "four tags in one cycle"
  forall k : lane_t do port_tag[k].valid end;

cover "state not final one cycle after the freeze point"
  discard & since_freeze = 1 &
  exists e : entry_t do sb.returned[e] != (load[e] = LD_RET) end;
