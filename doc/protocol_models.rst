.. ----------------------------------------------------------------------------
.. protocol_models.rst : Murphi models of the freeze, save and replay protocol
.. ----------------------------------------------------------------------------

==============================
Sukkur-PRE Protocol Models
==============================

The freeze of the load scoreboard, the ordering of records and return tags,
and the replay after a restore are checked with two Murphi models before the
scoreboard RTL is written. The message model follows the engine, the issue
stage, the load-store unit and L1 through preempt, save, restore and replay,
one port transfer at a time. The pipeline model follows the return-tag and
record pipeline of the scoreboard cycle by cycle, with its freeze gate and
the valid and returned state flops. Both are in model/murphi and run with
``make model`` (rumur, C compiled with ``-O2 -mcx16``, 4 threads). They are
not part of CI.

Port behaviour is that of the Sukkur-PRE Interface Specification. Where the
models needed a rule that the specification does not give, the rule is
listed in section 4 and the finding in section 5.

1 Message model
===============

1.1 Contents
------------

The model (pre_message.m) holds one warp running a two-instruction program,
at the smallest size at which its requests collide.

* Slot 0 is a load of register r that spans two lines, so it uses load
  entries 0 and 1. Entry 0 fills the low lanes from line A, entry 1 the high
  lanes from line B.
* Slot 1 is a store to the words of line A that entry 0 reads. The
  load-store unit holds it behind entry 0 (Sukkur-PRE Interface
  Specification, section 8, item 3).

The components and their messages are listed in the table below.

===============  ===========================================================
Component        Messages and state
===============  ===========================================================
Engine           iss_stop_req, lsu_ret_discard, freeze point, cut, save of
                 the scoreboard, in-flight bitmap, register file and PC,
                 restore, lsu_idle wait, replay scan in index order with
                 replay credits, restore done after iss_stop_ack is low
Issue stage      issue of both slots, iss_stop_ack (four-phase), completions,
                 iss_cmpl_idle, reissue of a cancelled store after restore
Load-store unit  record write, return tag, register write within the write
                 bound, drop of every return from the freeze point, drain of
                 discarded loads (lsu_idle), replay count per warp and
                 register, store hold and cancel, replay credit return
L1               any number of requests, answered in any order, a load
                 reads memory when it is answered
Register file    a write becomes visible to a read after the read-after-write
                 distance
===============  ===========================================================

A cycle ends with a tick, which ages the register writes, the
read-after-write distance and the count from the freeze point. A tick waits
while a register write has reached its bound. Every other message may fall
anywhere between ticks. The model runs with the specification's figures:
write bound 8, read-after-write distance 4, CUT_DELAY 12. A tag taken in the
cycle of the freeze point counts as a tag of the cycle before it, so the
model's timing is one cycle stricter than the port.

1.2 Parameters
--------------

The constants at the head of the model are set as follows.

=============  =====  ====================================================
Constant       Value  Meaning
=============  =====  ====================================================
CUT_DELAY      12     cycles from the freeze point to the earliest cut
WB_BOUND       8      register write after an applied tag
RF_RAW         4      register-file write to read distance
RPL_CREDITS    1      replay credits, so the second replay waits
PREEMPTS       2      preempts per run, the second after a restore
CMPL_IDLE_ALL  1      iss_cmpl_idle covers every unreported completion
BUG            0      seeded fault (section 3)
=============  =====  ====================================================

1.3 Properties
--------------

The model checks the properties below. Every message that a state does not
expect is an assertion.

===========  ===============================================================
Property     Check
===========  ===============================================================
Ownership    Each load is owned by exactly one of: in flight in L1,
             returned, saved outstanding, replayed. The scoreboard at the
             freeze point and the saved state equal the owners. A replay
             goes only to a load that the save owns and only into a free
             load-store entry. A tag is applied only to a load in flight.
Data         Once the program has completed, the low lanes of r hold line A
             before the store, the high lanes hold line B, line A holds the
             stored value, and the store was performed exactly once.
Order        No record after iss_stop_ack or after the freeze point, no
             completion after the cut or before iss_stop_req falls after a
             restore, no issue while stopped.
Deadlock     From every reachable state the completed program is reachable
             (rumur liveness), so every restored warp's loads complete.
===========  ===============================================================

Nine cover properties show that the model reaches the colliding cases: a
store cancelled at iss_stop_ack, one part of the load applied and one saved,
both parts replayed, a replay waiting for a credit, a replayed load frozen by
a second preempt, a cut held by a completion, a register write in flight at
the freeze point, a discarded load still in L1 at restore, and a store held
behind a replayed load. A run in which a cover is not hit fails.

1.4 What the model leaves out
-----------------------------

The model has one warp, one load instruction and one store. It leaves out
the header and body writes of the save area, the L1 request credits, the
packet unit, both resets, atomics, and any other context run between a save
and its restore (the restore overwrites the register file and scoreboard, so
such a context is seen only through the load-store entries that it must
find free). The tag and record ports are taken as atomic messages. Their
cycle timing is the subject of the pipeline model.

2 Pipeline model
================

2.1 Contents
------------

The model (pre_tag_pipeline.m) steps the scoreboard's update path one clock
cycle per rule. Each cycle takes up to four return tags and one record at
the port, and the engine may raise lsu_ret_discard. The stages are listed in
the table below, for a transfer presented at the port in cycle t.

=======  ===================  ==============================================
Cycle    Stage                Contents
=======  ===================  ==============================================
t        port                 lsu_ret_valid, lsu_ret_tag, lsu_rec_valid,
                              lsu_rec_index, lsu_ret_discard (output flop)
t+1      port register        four tags, record index, discard as seen in t
t+2      decode register      four decoded tags, record, discard of cycle t
t+2      merge and gate       OR of the lanes, freeze gate, record over tag
t+3      state flops          valid and returned of every entry
=======  ===================  ==============================================

The freeze gate in cycle t+2 uses the copy of lsu_ret_discard that travels
with the tag, which is the port value of cycle t. The record path has the
same depth as the tag path, and at the merge stage a record clears returned
and sets valid over a tag of the same entry. The plan states no stall and
no bypass on this path, and the model has none.

The environment presents a tag only for an entry whose load is outstanding
at the load-store unit, and a record only for an entry that is free, whose
tag came in an earlier cycle, or whose tag comes in the same cycle (entry
reuse of the Sukkur-PRE Design Review, R2). Records stop before the freeze
point. Tags continue after it and must be dropped. A run ends three cycles
after the freeze point. Duplicate tags in one cycle are allowed.

2.2 Parameters and size
-----------------------

The model runs with 3 entries and 4 tag lanes. Tags are offered in sorted
lane order, since the merge is an OR over the lanes and lane position cannot
change the outcome. The run with 4 entries took 339 s (574,474 states,
31,085,820 rules fired), over the limit of five minutes, so the model was cut
to 3 entries. With three entries, four lanes still carry duplicate tags and
tags for every entry in one cycle, and every case of reuse occurs.

2.3 Properties
--------------

The model checks the properties below.

==============================  ===============================================
Property                        Check
==============================  ===============================================
Freeze                          From the second cycle after the freeze point,
                                returned is set exactly for entries whose
                                last tag came before the freeze point, and an
                                entry is outstanding exactly when its last
                                record has no tag before the freeze point.
Reuse                           An entry whose new record is three or more
                                cycles old and has no tag is never returned.
Reference after the freeze      From the second cycle after the freeze point,
                                valid and returned equal a sequential
                                reference that applies the port transfers in
                                port order, record over a same-cycle tag.
Latency                         In every cycle, the state equals the
                                reference of three cycles earlier.
==============================  ===============================================

Six cover properties show reuse in the cycle of the old tag and in the cycle
after it, a tag in the last cycle before the freeze point, a tag at the
freeze point, four tags in one cycle, and a state that is not yet final one
cycle after the freeze point.

2.4 What the model leaves out
-----------------------------

The model holds the valid and returned flops only, not the record banks or
the save streamer that reads the state. Reset, restore writes into the state
and the replay scan are not in it.

3 Results
=========

The figures below come from ``make model`` and ``make model-variants`` on
the project's build machine, with rumur v2025.02.02 and 4 threads. The
seconds are wall-clock time of the verifier alone.

=================  ======================  ========  ==========  =======  ========
Run                Constants               States    Rules       Seconds  Result
=================  ======================  ========  ==========  =======  ========
message            as specified            102,687   324,709     1.2      pass
pipeline           as specified            53,306    1,597,680   11.9     pass
message_bug        BUG=1                   11,366    29,862      0.0      caught
pipeline_bug       BUG=1, EXACT_LATENCY=0  1,342     1,349       0.0      caught
message_item2      CMPL_IDLE_ALL=0         4,750     11,901      0.0      caught
message_cut        BUG=2                   3,540     7,852       0.0      caught
message_store      BUG=3                   49,657    139,054     0.2      caught
message_item4      BUG=4                   94,623    299,703     2.5      caught
pipeline_latency   BUG=1                   8         9           0.0      caught
pipeline_gate      BUG=2, EXACT_LATENCY=0  894       898         0.0      caught
=================  ======================  ========  ==========  =======  ========

A failing run stops at its first error, so its state count is that of the
search up to the error. ``make model`` runs the first two rows and then the
two seeded faults, which must fail on the named property. A fault that
passes, a run that fails for another reason, a missing state count or a
time-out fails the target.

The seeded faults are these.

==========  ================  ===============================================
Model       Constant          Fault
==========  ================  ===============================================
message     BUG=1             the restore lowers lsu_ret_discard without
                              waiting for lsu_idle
message     BUG=2             the cut comes one cycle before CUT_DELAY
message     BUG=3             the load-store unit releases a held store when
                              L1 answers the older load, before its tag
message     BUG=4             the replayed load's completion waits for
                              iss_stop_req low as a level, not for its fall
pipeline    BUG=1             the record path is one stage shorter than the
                              tag path, and a tag wins over a record
pipeline    BUG=2             the freeze gate uses lsu_ret_discard of the
                              merge cycle instead of the tag's own copy
==========  ================  ===============================================

4 Decisions
===========

The models needed the rules below. Those marked port are seen at the ports
and belong in the Sukkur-PRE Interface Specification. The others are rules
for the scoreboard RTL.

===  ====  ================================================================
No.  Seen  Rule
===  ====  ================================================================
D1   port  iss_cmpl_idle is low while the issue stage holds any completion
           that it has not reported, a store's included (counterexample C4).
D2   port  After a restore the issue stage issues nothing until it has
           lowered iss_stop_ack. A record is a PROTOCOL error only after
           the first cycle of iss_stop_ack in a save (counterexample C8).
D3   port  The load-store unit latches the fall of iss_stop_req after a
           restore. A later rise for a new preempt does not hold back the
           completion of a replayed load (counterexample C6).
D4   port  "Outstanding" in the store rule means valid and not returned at
           the engine. A store waits until the older load's tag has been
           presented before the freeze point, not until L1 has answered
           (counterexample C5).
D5   port  A store held at iss_stop_ack stays cancelled even if its load
           returns before the freeze point, and is issued again after the
           restore behind the replayed load.
D6   RTL   The freeze gate sits in the merge stage and uses a copy of
           lsu_ret_discard delayed two cycles with the tag (counterexample
           C2).
D7   RTL   Records take the same three stages as tags, and the merge stage
           applies a record over a same-entry tag (counterexample C1).
D8   RTL   The scoreboard state is final from the second cycle after the
           freeze point (the third after the last applied tag), so the state
           segment of the save is read no earlier than that cycle.
D9   both  CUT_DELAY of 12 is the least value that passes the message model
           with a write bound of 8 and a read-after-write distance of 4
           (11 fails). A CONFIG value below 12 is safe only with a
           load-store unit or register file faster than those figures.
===  ====  ================================================================

5 Counterexamples
=================

Every counterexample is written as a directed testbench case in the project's
test cases (model counterexamples, cases MC1 to MC9). The table gives the
run, the trace in short and the case.

===  =================  ========================================================  ====
No.  Run                Trace                                                     Case
===  =================  ========================================================  ====
C1   pipeline_bug       Record 1 in cycle 0, tag 1 and record 0 in cycle 1,        MC1
                        tag 0 and record 1 (reuse) in cycle 2, freeze point in
                        cycle 3 with a tag 1 that is dropped. The old tag of
                        entry 1 reaches the state in the cycle of the new
                        record and wins, so entry 1 reads returned and would
                        not be replayed.
C2   pipeline_gate      Record 1 in cycle 0, tag 1 and record 0 in cycle 1,       MC2
                        freeze point in cycle 2. The tag of cycle 1 meets the
                        gate after discard has risen and is dropped, so entry
                        1 is saved outstanding although its data was written,
                        and its load would be replayed.
C3   pipeline_latency   Record 0 in cycle 0, four tags 0 with a new record 0 in    MC3
                        cycle 1. The record reaches the state a cycle early.
                        This is not seen at the ports, so the case is an RTL
                        assertion.
C4   message_item2      The load returns, the store is sent, a preempt            MC4
                        follows. The cut comes 12 cycles after the freeze point
                        with the store's completion unreported, which is a
                        PROTOCOL error, and the slot is saved in flight and
                        the store performed again after the restore.
C5   message_store      Both parts answered by L1, the store released on the      MC5
                        data of entry 0, the tag of entry 0 dropped at the
                        freeze point. The replay of entry 0 reads line A after
                        the store.
C6   message_item4      A restore replays both parts, a second preempt comes      MC6
                        after RESTORE_DONE while the completion is unreported.
                        The completion waits for iss_stop_req low and the cut
                        waits for iss_cmpl_idle, so the save never ends.
C7   message_bug        Both parts discarded at the freeze point, restore         MC7
                        without lsu_idle. The replay of entry 0 reaches a
                        load-store entry whose discarded load is still in L1.
C8   first run          After a restore the issue stage issued the load while     MC8
                        iss_stop_ack was still high, so its record came after
                        iss_stop_ack. Found before D2 was added to the model.
C9   message_cut        Tags of both parts just before the freeze point, the      MC9
                        register write of entry 1 eight cycles after the
                        freeze point, the cut at 11 cycles. The row is read
                        before the write is visible, so the restored high
                        lanes are stale.
===  =================  ========================================================  ====
