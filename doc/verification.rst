.. ----------------------------------------------------------------------------
.. verification.rst : Sukkur-PRE top-level testbench and its runs
.. ----------------------------------------------------------------------------

=============================
Sukkur-PRE Verification Plan
=============================

The top-level testbench (sukkur_pre_tb) drives the engine through all of its
ports from models of the blocks around it and checks every port against the
Sukkur-PRE Interface Specification. It is written from that specification,
not from the RTL. It uses no DPI, writes no file, overrides no parameter and
does not reach inside the design, so the same runs serve the bench, coverage,
mutant and gate-level checks of sign-off. The runs are listed in the bench key
of design.json and are built and run by ``make -f mk/bench.mk bench``.

1 Structure
===========

Every model drives its inputs of the engine half a clock period after the
rising edge and reads the engine's outputs of the same cycle. A cycle number
is the count of clk_cu rising edges. The models are listed in the table
below.

=====================  =====================================================
Model                  Behaviour
=====================  =====================================================
tb_front_end           Sends packets on clk_fe with random gaps and takes
                       events with a random pkt_evt_ready. Drops both
                       outputs as soon as rst_fe_n falls, or a set number
                       of clk_fe edges later for a front end whose own
                       reset lags the pin.
tb_issue_stage         Issues arithmetic instructions, loads and stores into
                       free slots, keeps a register scoreboard so that no two
                       instructions in flight write one row, reports up to
                       two completions a cycle and holds iss_cmpl_idle low
                       while one is due. Raises iss_stop_ack once every
                       arithmetic instruction has written back and every
                       record is sent, and lowers it 1 to 16 cycles after
                       iss_stop_req falls. Serves iss_ws reads two cycles
                       late and takes the restore writes.
tb_load_store          Writes one record a cycle when it sends a load, from
                       its own free entries, and returns up to four tags a
                       cycle. Writes the register row of an applied return
                       within 8 cycles. Holds a store behind older loads of
                       its warp to the same line and cancels it at
                       iss_stop_ack (Interface Specification, section 8,
                       item 3). Counts replayed loads by register (item 4),
                       returns each replay credit within 10 cycles and keeps
                       lsu_idle low while a discarded load is in L1.
tb_l1                  Keeps the memory, returns one credit a cycle within 26
                       cycles of its request and answers every request within
                       32 cycles in one of four orders: in order, random,
                       newest first, or low halves of register-file rows
                       first with high halves at 30 cycles.
tb_register_file       Returns a row two cycles after rf_rd_en. A write of
                       the other models is seen by reads from 4 cycles after
                       it lands, the longest distance allowed.
tb_scoreboard          Monitors every port, keeps the scoreboard and in-flight
                       bitmap in port order and checks each save and restore.
=====================  =====================================================

Expected operations and events are formed when a packet is accepted at
pkt_in, from the engine state that the accepted packets predict. A packet
accepted between the fall of either reset and the fall of pkt_in_ready gets
no expectation, so any event of it fails the run.

rst_cu_n makes every pending event optional. rst_fe_n removes the event of
the running save or restore, which then fails the run if it comes. Every
other pending event may be lost (Interface Specification, section 2.2, rule
6), except those of packets that can only start more than 4 clk_cu cycles
after the fall and so must answer once the reset ends. The testbench does
not see when a packet starts, so it counts among them the packets queued
behind a save or restore with more than 16 lines still to move, and those
accepted less than two clk_fe cycles before the fall, which reach the
command decode later than that.

2 Checks
========

The scoreboard applies the rules of section 7.3 at the ports: a record sets
valid and clears returned, a tag presented while lsu_ret_discard is low sets
returned unless a record for the entry comes in the same cycle, an issue sets
a bitmap bit and a completion clears it unless the slot is issued in the same
cycle. A record in a cycle after the first of iss_stop_ack and a completion
after the cut are left out, as the specification requires. The checks are
these.

==================  =========================================================
Item                Check
==================  =========================================================
Save order          iss_stop_req rises only after a cycle with iss_stop_ack
                    low. The first write is the invalid header. No body line
                    before its acknowledgement. lsu_ret_discard rises after
                    iss_stop_ack. No rf_rd_en, iss_ws_rd_en, register-file,
                    slot, bitmap or warp-state line before the cut (the first
                    cycle at least CUT_DELAY after F with iss_cmpl_idle high).
                    No record or state line before F. Every body line exactly
                    once, inside the area. The valid header only after every
                    body acknowledgement, and SAVE_DONE after its own.
Save image          Every line of the area after the valid header's
                    acknowledgement: header, register file as the register
                    model holds it, records of valid entries and state as at
                    F, slots in flight and bitmap as at the cut, bits 127:96
                    of every slot field zero, warp state as read at the cut.
Restore order       Header read first, body reads only after its response,
                    every line exactly once, no write. Every register row
                    over rf_wr with the saved data, in-flight slots over
                    iss_inst_wr in slot order, 128 warp-state words in
                    address order, all before lsu_ret_discard falls, which
                    needs a cycle of lsu_idle high before it. Replays only
                    after that fall, exactly the outstanding entries in index
                    order with their saved records, all before iss_stop_req
                    falls. RESTORE_DONE after iss_stop_ack is low.
Refused restore     No read after the header, no restore write, ERROR
                    BAD_HEADER.
Credits             No request on mem\_ or lsu_rpl without a credit in hand,
                    counted from 32 and 16 after rst_cu_n.
Events              Code, tag, state, error and info of every event in packet
                    order, valid held with stable data until taken, nothing
                    left unanswered at the end of a run.
Resets              pkt_in_ready low within 4 clk_fe cycles of either reset
                    falling. iss_ready falls only after pkt_in_ready was low
                    for two clk_fe cycles, and no packet is accepted while it
                    is low. pkt_in_ready rises only while iss_ready is high.
                    iss_ready equals lsu_ready. After rst_cu_n,
                    iss_stop_req and lsu_ret_discard low and a STATUS answers
                    RUN with no error. No request valid while iss_ready is
                    low after rst_cu_n has risen.
Completion          Every instruction in flight completes once issue stops
                    after the last restore of a run.
==================  =========================================================

3 Runs
======

The twelve runs are listed in the table, with the review finding and the
protocol model case each covers. The model cases are those of the Sukkur-PRE
Model Counterexample Cases.

.. list-table::
   :header-rows: 1
   :widths: 14 60 12 14

   * - Run
     - Stimulus
     - Review
     - Case
   * - workload
     - Sustained traffic (issue in 95% of cycles, three loads in four, tags in bursts of four a cycle, two completions a cycle), save, restore and a second save under traffic, L1 credits at 26 cycles, responses random within 32 cycles.
     - R1, R16
     -
   * - reuse
     - Entry reuse in the cycle of its tag and the next one, repeated tags, issue into a slot in its completion cycle, register writes at the 8-cycle bound, completions after iss_stop_ack. Directed record and tag lanes for MC1 (both runs) and MC2 around the freeze point.
     - R2, R3
     - MC1, MC2, MC3 (port part)
   * - abort
     - Save, restore, a second save to the same base cut by rst_cu_n after 2,000 lines, restore refused. Four foreign headers (entries, version, line count, key) refused.
     - R4
     -
   * - cu_reset
     - rst_cu_n alone after 600 save lines, after 1,500 restore reads and after six replays, each followed by an issue and a record in the first cycle of iss_ready.
     - R5
     -
   * - commands
     - Back-to-back switch (base A, PREEMPT, base B, RESTORE), restore while running, preempt while stopped, two unknown opcodes, an unknown register, CUT_DELAY of 16, a store completing 40 cycles after F, a record after iss_stop_ack and a completion after the cut (PROTOCOL), rst_fe_n after 1,500 save lines and a STATUS after it.
     - R6
     - MC4, MC9
   * - replay
     - 255 loads outstanding, replay credits returned after 10 cycles. Then 256 outstanding with credits held for 2,500 cycles after the first 16 replays.
     - R7, S6
     -
   * - pkt_reset
     - rst_cu_n at eight phases of clk_fe with a packet offered in every clk_fe cycle after the fall: a PREEMPT, a SET_BASE and STATUS packets. A save to the base then in force shows whether the SET_BASE was kept.
     - R15, S5
     -
   * - restore_order
     - Restore with low halves first and high halves at 30 cycles, lsu_idle held low until 72 cycles after the last read. A second restore newest first.
     - R18
     - MC7
   * - resets
     - rst_cu_n, rst_fe_n and both, 32 ns each, falling at 40 points 0.4 ns apart over a packet and its event, in traffic, from random start values (+seed=7), each followed by a packet in the first cycle of pkt_in_ready. Then a save and a restore.
     - reset rules
     -
   * - completion_burst
     - 64 single-line loads in 64 slots returned four a cycle up to F+1, completions two a cycle. The 56 returns before F hold the cut 22 cycles past F. The 8 from F on are replayed and complete after the restore.
     - S1
     -
   * - ordering
     - Eight load and store pairs and a two-line load outstanding at the save, values in program order after the restore. A two-line load replayed and a PREEMPT queued behind the RESTORE, with iss_stop_ack falling 16 cycles late.
     - S2, S3, S4
     - MC5, MC6, MC8
   * - fe_reset
     - Packets accepted before rst_fe_n, in two parts. First: engine idle in RUN. A SET_BASE to a new base, then rst_fe_n 0.1 or 1.1 ns after the clk_fe edge of its transfer or after one of the nine edges that follow, then a PREEMPT whose save must write at that base. The same with a CONFIG of CUT_DELAY 20, where the save's first register-file or warp-state read must come at F + 20 or later, and with a STATUS, whose event must come after the reset when the fall is less than two cycles after the transfer. Each save is cut by rst_cu_n once it shows its base or cut. Then STATUS bursts with a front end that stops two clk_fe edges after the pin, so that packets are accepted in the window of rule 3, and a save and a restore. Second: a STATUS, a CONFIG of CUT_DELAY 20 and a STATUS queued behind a save, rst_fe_n after 200 save lines, then a restore. The next save must cut at F + 20 or later, and SET_BASE B, SET_BASE C and a STATUS are queued behind it before rst_fe_n falls. The save ends without SAVE_DONE, both queued STATUS packets answer STOPPED ahead of a STATUS sent after the reset, and the next RESTORE reads area C.
     - reset rules
     -

Model case MC3 asks for an assertion on the scoreboard flops inside the
design. The testbench does not reach inside the design, so only the port
pattern of MC3 is run, and its outcome is seen in the saved state.

4 Results
=========

The results below are from ``signoff run signoff/sukkur_pre.toml --only
lock,design,bench`` (runs seeded with +verilator+seed+1) and from ``make -f
mk/bench.mk bench`` for the run times, on the RTL of the commit that adds
this document.

=================  ======  ========  ==========================================
Run                Result  Time (s)  Figures
=================  ======  ========  ==========================================
workload           pass    1.4       save_cycles 4,533, restore 7,428 cycles
reuse              pass    1.9
abort              pass    1.9
cu_reset           pass    2.3
commands           pass    4.7
replay             pass    1.9       replay_rate_pct 100 (255 in 255 cycles)
pkt_reset          pass    1.1       3 packets accepted in each window
restore_order      pass    1.6
resets             pass    1.6
completion_burst   pass    0.8
ordering           pass    2.4
fe_reset           pass    2.0       56,641 cycles, 10 packets in the window, first read at F + 23
=================  ======  ========  ==========================================

The fe_reset row is from ``make -f mk/bench.mk bench`` alone. The eleven
other runs take about 26 s together. save_cycles
is counted as section 7.1 defines it, from the first cycle of iss_stop_ack
to the first cycle in which SAVE_DONE is valid, and the workload run fails
above 4,600. The restore time has no limit in the specification and is given
for reference. Every run also passed with +verilator+seed+1 to +4, and with
+verilator+rand+reset+2 at two further seeds. The traces of the workload,
reuse, commands, completion_burst and ordering runs pass the reference
model's checker (``model/pre_model.py check``).

5 Findings
==========

The commands run found one design fault. A save that rst_fe_n overtook at
cycle 54,131 still sent its SAVE_DONE (0x11d20000, tag 29, STOPPED) ahead of
the STATUS, where the Interface Specification, section 2.2, rule 6, loses
it. The packet unit now drops the events of such a command, and the run
passes.

6 Not checked
=============

The following is not checked by the testbench.

1. The record of an entry that is not valid and the field of a slot not in
   flight at the cut, except bits 127:96. The specification gives them no
   value.
2. Bits other than 31:0 of the invalid header.
3. The internal timing of the scoreboard pipeline (MC3), the scan ports
   (scan_en is held at 0) and every output in a cycle in which its valid is
   low.
4. A request output while rst_cu_n is still low. The engine shows
   mem_req_valid for one cycle after iss_ready falls in the cu_reset run,
   while the L1 is itself in reset. The specification does not forbid it.
5. Whether a packet accepted before rst_cu_n fell was executed before it,
   and the event of a packet accepted two clk_fe cycles or more before
   rst_fe_n fell that is not queued behind a save or restore. Such an event
   may come or not, and is checked only when it comes.
6. A record in the first cycle of iss_stop_ack and a completion in the cut
   cycle. The models never present them.
7. Lane masks and word offsets of a record. The load-store model writes a
   whole row and holds a store behind every older load of its warp to the
   same line.
8. Sizes other than SB_ENTRIES = 512, and the gate-level runs, which
   sign-off makes from the same runs.

7 Trace
=======

``make -f mk/bench.mk bench-trace TEST=name`` runs one run with +trace and
keeps its output in build/tb/trace_name.log, for the reference model's
checker. Each line is ``TRACE cycle kind fields``, with the clk_cu cycle in
decimal and data in lower-case hexadecimal at full width. Nothing is printed
without +trace.

=========  ==============================  ===================================
Kind       Fields                          When
=========  ==============================  ===================================
REC        index, data                     lsu_rec_valid
RET        index                           each valid lane of lsu_ret_valid
DISCARD    0 or 1                          lsu_ret_discard changes
STOPACK    0 or 1                          iss_stop_ack changes
CMPLIDLE   0 or 1                          iss_cmpl_idle changes
ISSUE      slot, instruction               iss_issue_valid
CMPL       slot                            each valid lane of iss_cmpl_valid
MEMW       address, data                   write request at mem\_
MEMR       address                         read request at mem\_
RPL        index, data                     lsu_rpl_valid
PKT        packet                          packet accepted, at the clk_cu
                                           count of its clk_fe edge
EVT        event                           event taken
=========  ==============================  ===================================

Port lines are printed only while the engine is out of reset.

8 Mutants
=========

Sign-off draws 30 mutants over all modules and 20 more in the control logic,
and runs every run of the testbench on each. The run ``signoff run
signoff/sukkur_pre.toml --only design,bench,mutants -j 4`` on the RTL in which
each staging bank has its own copy of its pair's controls caught 29 of 30 and
18 of 20, against bars of 26 and 14, in 7 min 25 s. Sign-off set one mutant
aside by its rule for RAM pins (u_warp_state.bank_addr[5] inverted at every
access) and drew another. The three survivors of that draw are listed in the
table below with their numbers.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Outcome
   * - 11
     - Write enable of the upper bank of the high-half staging pair (u_streamer.g_stage[1].u_bank1) stuck at 1 at the macro pin.
     - Open. A proof shows that outside a reset the engine takes no value from the bank that differs (section 8.2). A rst_cu_n in a save or restore loads the bank's read data into rf_wr_data while it may differ, and the abort and cu_reset runs then show rf_wr_data different with rf_wr_en low.
   * - 106
     - The write-enable register of the lower bank of the same pair (g_stage[1].we[0]) loads 1 in every cycle, reset included, so the pin is 1 from the first clock.
     - Open, for the reasons of mutant 11. The bank's ce is still cleared by the reset, so the two mutants differ only in which bank of the pair takes the extra writes.
   * - 101
     - A refused PREEMPT latches the save-area base (the base register alone sees the state test as true).
     - Proved equal at the ports, mem_req_addr being compared only while mem_req_valid is high (section 8.1).

An earlier draw, on the RTL of the commit that added this section, also left
the two mutants below, which the runs now catch.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Outcome
   * - 14
     - The clk_cu half of the packet FIFOs leaves reset with the early reset copy (rst[RST_HALF] stuck at 0), eight clk_cu cycles before the rest of the clk_cu logic.
     - Caught by the pkt_reset run, which sign-off runs first (one failure), and by the resets run (eight). pkt_in_ready then rises up to 0.3 ns before iss_ready in some phases of the two clocks, against a lead of at least 7.19 ns on the design. A packet in the first cycle of pkt_in_ready does not show it, because that packet reaches the clk_cu side at least four clk_cu cycles after the logic has left reset.
   * - 101
     - The stop phase of a save tests iss_stop_ack inverted.
     - Caught since the specification fixes F at two cycles after the first cycle of iss_stop_ack. The save order check fails on the mutant in the completion_burst run (freeze point 186 against iss_stop_ack at 183).

The draw has no mutant that exchanges two of the parallel copies of the
clk_cu reset. Such a mutant could not be caught, since the copies are
registered from one signal in the same cycle and always hold equal values.

8.1 Base latch (mutant 101)
---------------------------

A PREEMPT is refused only in state STOPPED, since a packet waits while a save
or restore runs. No request is made in that state, and the next command that
makes one, a RESTORE, latches the base again. The mutant therefore changes
mem_req_addr only while mem_req_valid is low, where the Interface
Specification, section 3.4, gives the address no value. No test can show
this, so the mutant is answered by a formal check, ``make mutant-proofs``,
whose inputs are kept in tests/cases/mutants.

The check builds a miter in which the original engine runs beside a copy of
the packet unit with the mutation applied. The copy is made from the RTL at
run time, under the build folder, and takes the inputs of the original
packet unit in every cycle. The setup first checks on the original engine
that the base reaches no port other than mem_req_addr, and only through the
line address and the two address registers of the streamer, which the miter
repeats for the mutant. The assertions are listed in the table below.

=========================  ==================================================
Assertion                  Holds
=========================  ==================================================
Packet unit outputs        pkt_in_ready, pkt_evt_valid, pkt_evt_data,
                           start_save, start_restore, cut_delay and
                           ctl_evt_ready equal in every cycle
Request address            the mutant's mem_req_addr equals the original's
                           in every cycle with mem_req_valid high
=========================  ==================================================

No input is constrained, so the check covers every input sequence, scan_en
and both resets included, and it needs no rule of the Interface Specification
beyond the meaning of mem_req_valid. Both clocks are free (multiclock). Every
flop and FIFO word starts at zero in both copies, which stand for one engine
from one power-up state. The SRAM macros are cut, and so are the signals
listed below, so that each is free in every cycle. This covers whatever the
cut logic can do, and removes the scoreboard, the slot and warp-state units,
the replay sequencer and the streamer's counters from the model.

====================  =======================================================
Unit                  Signals cut
====================  =======================================================
Streamer              header_ok, body_complete, drain_finished, unacked,
                      credit_ok, room
Streamer inputs       slot_line_valid and index, ws_line_valid and index,
                      seq_valid, seq_line, seq_count
Control inputs        rec_late, cmpl_late, replay_done
====================  =======================================================

The base feeds a 30-bit adder, so the proof runs on abc pdr, with z3 for any
trace. Signal correspondence (abc &scorr) first merges the flops that the
two packet units hold equal. The results of ``make mutant-proofs`` on the RTL
of this section, 6 min 28 s in all, are given in the table below. An earlier
run of the same target proved it with 171 s of pdr.

==========================  ========  =======================================
Check                       Result    Figures
==========================  ========  =======================================
Fan-out of the base         pass      mem_req_addr the only port, 3 flops
                                      (base, s4_addr, mem_req_addr), no macro
Observable variant          fail      assertion on cut_delay at step 17,
                                      abc bmc3, 35 s
Proof                       pass      3,222 flops, 1,359 after &scorr, all 8
                                      assertions proved, 295 s of pdr,
                                      335 s in all
==========================  ========  =======================================

Since the packet unit has separate resets for the command and event FIFOs,
the miter drives the mutated copy with both. On that RTL the whole ``make
mutant-proofs`` target passed in about 3 min: the observable variant failed
at step 17 in 8 s, the proof held all 8 assertions in 66 s, and the
stage-read proof of section 8.2 passed in 69 s.

The observable variant takes the same miter with CUT_DELAY leaving reset at 13
in the mutated copy, and the fan-out check was seen to fail on
u_packet.cut_delay, which reaches 24 ports. The address assertion itself has
not been seen to fail. A variant in which an accepted PREEMPT latches the base
plus one needs a packet across the FIFO and a save up to its first request,
and abc bmc3 reached 36 steps of it in 4 min without a failure. The target
fails on any status other than these, an undecided or timed-out proof (limit
30 min) included.

Note that the Interface Specification, section 3.4, defines the request
fields only as parts of a request. It does not state in so many words that
they carry no meaning while mem_req_valid is low, and sign-off counts every
output in every cycle, so the mutant still counts as a survivor there.

8.2 Staging write enables (mutants 11 and 106)
----------------------------------------------

Both mutants make a bank of the high staging pair write in every cycle in
which it is read. The extra write lands at the address read, with whatever
the pair's write-data register holds, and the macro returns the word held
before the edge (the fakeram7_64x256 model), so the read itself is
unchanged. Such a write can only show if the engine reads the word again
before it writes it, or if it takes the bank's read data after a write that
found the word changed. The formal check, ``make mutant-proofs`` (target
mutant-stage-reads), proves on the unmutated engine that neither happens
outside a reset. It does not prove the mutants equal at the ports, and they
are not, as section 8.2.3 shows. The same mutant on a record bank is caught
by the replay run, whose second save reads records that the replay has read.

8.2.1 Lemma
~~~~~~~~~~~

The check follows one word of each bank of the pair, chosen freely at the
start and then held, so that it covers every word of both banks. A flag
marks the word as changed from any read of it (ce high and we low at the
macro pins of the engine) until the engine writes it (ce and we high). While
the flag is low, the mutant's copy of the word equals the engine's. The two
assertions of the table below are proved for both banks in every cycle.

=========================  ==================================================
Assertion                  Holds
=========================  ==================================================
Read once                  a read of the word finds the flag low
Read data used once        mem_req_data, holding, hold_high and rf_wr_data
                           take the bank's read data, by their load
                           conditions without the reset, only in the cycle
                           after a read of the bank
=========================  ==================================================

The setup checks on the engine that the read data of the two banks reaches
no port and exactly four registers, those of the table, and that hold_high
reaches only rf_wr_data. Every other part of the engine therefore sees the
same values in the mutant. By the first assertion every read returns an
unchanged word, and by the second its data is taken only in the cycle after
the read, while the read port still holds it. The mutant then matches the
engine at every port in every cycle, up to a reset in which one of the four
registers takes read data that came from a write to a changed word. Their
clock gates are enabled in every cycle of a reset, so each of them can then
take the read data whatever its own load condition.

8.2.2 Check
~~~~~~~~~~~

The harness (tests/cases/mutants/stage_reads_check.sv) holds the engine
alone. Every flop starts at zero, the state of one engine at power-up, and a
start from another state is not covered. The SRAM macros are cut, so their read data is free, and so are the signals of
the table below. Each is then free in every cycle, which covers whatever the
cut logic can do.

====================  =======================================================
Unit                  Signals cut
====================  =======================================================
Control inputs        start_save, start_restore, cut_delay, evt_ready,
                      rec_late, cmpl_late, replay_done
Streamer              header_ok, rec_sent, st_sent, slot_sent, ws_sent,
                      bitmap_sent, credit_ok, unacked
Streamer inputs       slot_line_valid and index, ws_line_valid and index,
                      seq_valid, seq_line, seq_count
====================  =======================================================

The only input held is scan_en, at 0, which is mode func in the Sukkur-PRE
Interface Specification, section 2.3. The RTL holds no scan chains, so it
has no shift behaviour to check. Both resets and every other port are free,
with no rule on reset length, credits or responses. L1 responses in
particular may carry any tag in any cycle, since a response sets a filled
flag only in the cycle in which it writes the word. The clock-gated register
hold_pair is repeated in the harness as a flop with its gate's enable, since
the check has one clock.

The proof is a k-induction of depth 4 on smtbmc with z3. Alongside the four
assertions of the lemma it proves 69 invariants of the engine, which the
induction needs. They tie the control phases to the save and restore phases,
the high pair's read and write counters to the decisions in rf_decided and
the reads in stages 1 to 3, the bank pins to both, the drain pipeline to
hold_pair, and the changed flag to the rows written and not yet read in a
save and to the filled flags in a restore. Two variants, built from the RTL
at run time, are searched without the invariants by abc bmc3, so that a
trace can only end on the lemma. In the variant reread the high pair's read
counter does not advance, and in the variant early the pair is read one
cycle before its data is taken. The results of ``make mutant-stage-reads``
on the RTL of this section, 5 min 18 s in all, are given in the table below.

==========================  ========  =======================================
Check                       Result    Figures
==========================  ========  =======================================
Fan-out of the read data    pass      mem_req_data, holding, hold_high,
                                      rf_wr_data, no port, hold_high only
                                      into rf_wr_data
Variant reread              fail      read once, at step 32, 27 s
Variant early               fail      read data used once, at step 31, 23 s
Proof                       pass      394 flop bits, 73 assertions, base
                                      case and induction passed, 254 s
==========================  ========  =======================================

The fan-out check was seen to fail on the low pair, whose read data reaches
hold_low in place of hold_high. The target fails on any status other than
these, an undecided or timed-out proof (limit 30 min) included.

Earlier forms of the check, without the invariants, did not reach a proof on
abc pdr. The first, without the counter cuts, timed out at 30 min in frame
280. With the cuts, pdr ran 7 min on the read-once assertion alone, and
6 min with restores excluded, without converging, and both runs were
stopped. Sign-off's own equivalence search on each mutant stopped
undecided at its CPU limit of 20 s. A miter of two engines holding two
copies of the macro was not built.

8.2.3 Reset
~~~~~~~~~~~

A reset of rst_cu_n that reaches the streamer just after it writes a changed
word of the pair leaves the bank's read port with the mutant's stale word. Each
cycle of the reset loads it into rf_wr_data, where it stays until the next
register-file write. The Interface Specification, section 3.1, says only
that a write takes effect while rf_wr_en is high, and gives rf_wr_data no
value in other cycles. The bench was run outside make, with a line printing
every output in every clk_cu cycle, on the RTL and on each mutant, for its
eleven runs with sign-off's seed and reset options. The runs that differ
are listed in the table below. No other output differed, and every run
passed on all three.

===========  ===========  ========  ====================  ==================
Run          Mutant       Cycles    First and last (ns)   rf_wr_en high
===========  ===========  ========  ====================  ==================
abort        11 and 106   5,319     14,274 to 19,262      never
cu_reset     11 and 106   5,171     1,258 to 6,108        never
===========  ===========  ========  ====================  ==================

The same reset also loads mem_req_data while mem_req_valid is low, and
holding, whose bits feed iss_ws_wr_data and iss_inst_wr_data in every cycle.
The runs did not show a difference there, and no check covers it. A test
can show either mutant only by checking rf_wr_data while rf_wr_en is low,
which the Interface Specification gives no value for, and sign-off counts
every output in every cycle. Both mutants therefore stay open.
