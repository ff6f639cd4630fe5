.. ----------------------------------------------------------------------------
.. microarchitecture.rst : Sukkur-PRE units, pipelines, memories and resets
.. ----------------------------------------------------------------------------

===================================
Sukkur-PRE Microarchitecture
===================================

Sukkur-PRE is one flat level, ``sukkur_pre``, built from seven units and a
small set of library wrappers. Every unit except the packet receiver runs on
clk_cu. The ports, formats and sequences seen from outside are those of the
Sukkur-PRE Interface Specification, and this document describes how the RTL
implements them.

1 Units
=======

The units are listed below with their modules. Each module lives in a file
of its own name under ``rtl/``.

====================  ==============  =========================================================
Unit                  Module          Contents
====================  ==============  =========================================================
Packet unit           pre_packet      clk_fe receiver, command and event FIFOs, decode, base,
                                      CUT_DELAY, last error
Control               pre_control     engine state, iss_stop_req, lsu_ret_discard, freeze
                                      count, cut, protocol-error flag, events
Scoreboard            pre_scoreboard  record and tag pipeline, 2 x SB_ENTRIES state flops,
                                      record banks, group registers, east line register,
                                      read register
Context streamer      pre_streamer    L1 request pipeline, credits, register-file reader and
                                      writer, staging banks, restore drain
Replay sequencer      pre_replay      save-area address adder, restore read order,
                                      outstanding-entry scan, replay port
Instruction capture   pre_icap        slot banks, in-flight bitmap, slot-line assembly
Warp state            pre_warp_state  iss_ws capture, warp-state bank, warp-line assembly
====================  ==============  =========================================================

The library modules are ``pre_sram_64x256``, ``pre_sram_256x64``,
``pre_sram_256x32``, ``pre_sram_128x64``, ``pre_clock_gate``, ``pre_sync``,
``pre_reset_sync`` and ``pre_async_fifo``. Constants, codes and the
save-area layout functions are in ``pre_pkg``.

2 Scoreboard
============

2.1 Record and tag pipeline
---------------------------

Record writes and the four return tags pass through the same three stages,
so every update reaches the state flops in port order.

=====  =================  ===========================================================
Stage  Registers          Work
=====  =================  ===========================================================
1      port registers     record, tags, and lsu_ret_discard and iss_stop_ack as they
                          were at the port
2      decode registers   one-hot record vector and the OR of the four tag vectors
3      valid, returned    merge and apply, a record over a tag of the same entry
=====  =================  ===========================================================

The freeze gate is the copy of lsu_ret_discard taken in stage 1 beside the
tags. It masks the four tag valid bits before the decode, so a tag is dropped
exactly when lsu_ret_discard was high at the port in the tag's own cycle, and
the gate does not fan out to the 1,024 state flops. Each tag is decoded from
three predecoded fields (three, three and IDX_W - 6 bits), so that a state
flop sees one AND3 per tag. The decode registers are gated and are cleared by
the first idle cycle after an update.

A record presented in the first cycle of iss_stop_ack is applied. A record
presented in a later cycle in which iss_stop_ack is high is dropped and
reported to control, which raises the PROTOCOL error during a save. The state
that the save writes is final two cycles after the freeze point F, and the
record and state lines start at F + 3.

2.2 Record banks
----------------

Entry e is held in pair e / 128, bank e[0] of the pair, row e[6:1]. A save
line (entries 2k and 2k + 1) is therefore one row of one pair, read in one
cycle. A replay reads one bank. The two banks of a pair share one set of
256 write-data flops, since at most one of them is written in a cycle.

Pairs 2g and 2g + 1 form record group g. The output of the pair that was
read is selected within its group and loaded into the group's 512-bit
register two cycles after the request. One cycle later the group registers
or the state vector are selected into the 512-bit read register, which is
shared by the save stream, the state lines, the slot and warp-state lines
and the replay. A record is therefore in the read register four cycles
after the request.

Only even bank counts are built, with at least two record groups. An SB_ENTRIES value that is not a multiple
of 128 instantiates a module that does not exist, so elaboration stops with
an error that names the cause.

2.3 Line buses along the long axis
----------------------------------

The block is placed in a 4:1 outline with the record pairs along the south
edge, pairs 0 and 1 in the west and pairs 2 and 3 in the east, the slot and
warp-state banks at the north-east end, and the L1 request registers in the
centre. With one 512-bit line bus from each record pair and separate slot
and warp-state buses from the east end, 3,200 to 4,200 nets crossed each
vertical cut between x = 120 um and x = 320 um of the first trial placement,
against about 1,400 to 2,000 horizontal tracks. The line path is therefore
cut into registered hops, so that at most one 512-bit line bus runs along
each half of the long axis. The hop registers are listed below.

=============================  =====  ===================================================
Register                       Stage  Sources
=============================  =====  ===================================================
u_scoreboard.group_rd_q[g]     2      pairs 2g and 2g + 1, for every group but the last
u_scoreboard.east_line_q       2      pairs of the last group, slot-line assembly
                                      register, warp-line assembly register
u_scoreboard.rd_data           3      group registers, east line register, state
                                      vector
=============================  =====  ===================================================

The group registers and the east line register are meant to be placed beside
their sources, and the read register in the centre beside the L1 request
registers. The east line register can carry three sources because each line
takes its own slot in the L1 request pipeline, so only one of them is loaded
in a cycle. The records are read before the cut, the slot and warp-state
lines after it, and the replay only during a restore. The slot-line and
warp-line assembly registers still take one 96-bit or 64-bit word a cycle
from their banks and sit directly before the east line register. At
SB_ENTRIES = 512 the hops add 1,024 flops and one cycle to every line and
replay read.

3 Context streamer
==================

3.1 L1 request pipeline
-----------------------

Every L1 request goes through the five stages below, and the request
registers drive the port in the cycle after stage 4. Every source therefore
sees the same latency.

=====  ========================================================================
Stage  Work
=====  ========================================================================
0      line selected, credit taken, record-bank address flops loaded
1      record bank read
2      group register or east line register loaded, staging-bank address
       flops loaded
3      read register loaded, staging bank read
4      line data selected, request registers loaded
=====  ========================================================================

The selection order in a save is: slot line, warp-state line, bitmap line,
record lines, state lines, staging lines. A slot or warp-state line is copied
from its assembly register into the east line register in stage 2 and is
marked reserved in stages 1 and 2, so that it is never sent twice.

The credit counter starts at MEM_CREDITS and counts down in stage 0 and up
in every cycle in which the registered mem_req_credit is high. A credit that
arrives in the same cycle is used at once. A credit at the port in cycle c
can pay for a request in stage 0 in cycle c + 1, which is at the port in
cycle c + 6. The credit loop inside the engine is therefore six cycles, the
most that the Sukkur-PRE Interface Specification allows for MEM_CREDITS = 32
with an L1 credit return of 26 cycles.

3.2 Register-file stream
------------------------

At the cut the register-file reader reads rows in order, at most one every
other cycle, because each row takes one write in each staging pair. The
reader stops while 64 rows are held in the staging banks and not yet read
out of both pairs. The cycle numbers below count from the read decision.

=====  ============================================================
Cycle  Event
=====  ============================================================
0      rf_rd_en and rf_rd_addr registered
3      row at the port, loaded into the port register
4      both halves loaded into the staging write-data flops
5      low half written into pair 0 (banks 0 and 1)
6      high half written into pair 1 (banks 2 and 3)
=====  ============================================================

The L1 side keeps its own read counter for each pair, so low and high halves
leave in any interleaving. A staging read is never placed in the cycle in
which its pair is written. Because the writer uses each pair only every other
cycle, one pair is free in every cycle, and a slipped slot, bitmap or
warp-state line costs no extra cycle. The save body is 4,435 lines at
SB_ENTRIES = 512, and the stream sends one line in every cycle while credits
last.

3.3 Restore drain
-----------------

A restore reads the header alone (tag 0x80) and compares the whole line with
the valid header of this engine. It then reads the body in the order register
file, records, state, bitmap, slots and warp state. A line with sequence
number q has tag q mod 128, lands in staging row (q mod 128) / 2 of pair
q mod 2, and sets a filled flag. Because the register file comes first, both
halves of row r sit in one staging row. A new read is issued only while fewer
than 128 lines are held between the drain pointer and the read counter.

Response writes own their pair in the following cycle. The drain reads the
other pair in that cycle, and for a register-file row it reads whichever half
is filled and free. The first half goes into the 512-bit holding register of
its pair, and the second half is joined with it into the rf_wr_data
register. Every drain read also loads a second 512-bit register, the held
line. Bits 256b to 256b+255 of these registers come from bank b and stand in
staging channel b (Sukkur-PRE Floorplan, section 10). A line of any other
segment is handed out from the held line in steps: two records, one state
line, the bitmap, four slots (each also sent over iss_inst_wr when its bitmap
bit is set) or eight warp-state words over iss_ws_wr. The response data
register is a single 512-bit register, whose bits 256b to 256b+255 stand in
the L1 gap of slice b, below staging channel b.

4 Replay sequencer
==================

The save-area address is the latched base plus 64 bytes a line. The base is
aligned to 4 KB, so the adder carries only into the upper 30 bits.

The outstanding-entry scan is a two-level priority search. When the replay
starts, a flag is set for every 64-entry group that holds an outstanding
entry, and a one-hot register picks the lowest flagged group. Two 64-bit
registers hold copies of groups. Each cycle the lowest set bit of the older
copy is issued and cleared. When the older copy is empty, the younger one
issues instead, and the empty copy loads the picked group in the same cycle
and becomes the younger. The group choice and the copy are thus made in
different cycles, and the scan still issues one entry every cycle while
credits last, in ascending entry order. The state flops cannot change under
the scan, because lsu_idle guarantees that only replayed loads can return.

A replay reads its record bank in the cycle after the issue, and the record
reaches the lsu_rpl_data register five cycles after the issue. Credits work
as on the L1 port, with LSU_RPL_CREDITS at reset. The replay credit loop is
six cycles inside the engine, so 16 credits sustain one replay a cycle with a
credit return of 10 cycles.

5 Instruction capture and warp state
====================================

The slot banks are written one cycle after the issue port register. The
bitmap is set by an issue and cleared by up to two completions, and an issue
wins over a completion of its slot. A completion presented in the cut cycle
is applied. From the next cycle the bitmap is frozen, and a completion then
is reported as a PROTOCOL error. The bitmap stays frozen
until iss_stop_req falls at the end of a restore.

From the cut the slot banks are read four slots at a time into the slot-line
assembly register (four 96-bit fields), which is sent as one line. At the
cut the 128 warp-state words are read over iss_ws in 128 consecutive cycles
and written into the warp-state bank as each word arrives. The bank
is then read eight words at a time into the warp-line assembly register.

6 Memories
==========

The design holds the fifteen macros below at SB_ENTRIES = 512. Every macro
input comes straight from a flop, and every macro is reached only through its
wrapper.

==================  ===============  =====  ================================
Use                 Macro            Count  Wrapper instances
==================  ===============  =====  ================================
record banks        fakeram7_64x256  8      u_scoreboard.g_pair[*].u_bank*
staging banks       fakeram7_64x256  4      u_streamer.g_stage[*].u_bank*
slots, bits 63:0    fakeram_256x64   1      u_icap.u_slot_low
slots, bits 95:64   fakeram7_256x32  1      u_icap.u_slot_high
warp state          fakeram7_128x64  1      u_warp_state.u_bank
==================  ===============  =====  ================================

The simulation models in ``models/`` replace the word on a write, return the
old word on a write cycle and hold rd_out while ce_in is low.

7 Clock gating
==============

Each gate is a ``pre_clock_gate``, written as the function of the kit's
ICGx1 cell with its test enable on scan_en. Every enable includes the
domain's reset, so that a gated flop sees its synchronous reset. The gates
are listed below.

==================================  ===========================================
Gate                                Enable
==================================  ===========================================
scoreboard decode registers         an update in stage 1 or stage 2
scoreboard state flops              an update in stage 2, or a state load
record-pair write data (per pair)   a write to the pair
record group register (per group)   a record read of the group in stage 2, and
                                    for the east line register a slot or
                                    warp-state line
scoreboard read register            a line or replay read in stage 3
staging write data (per pair)       a register-file row or a response for it
register-file read data             a row due at the port
holding register (per pair)         a drain read of the pair that is not a
                                    second half
held line                           a drain read that is not a second half
rf_wr_data and rf_wr_addr           a second half
mem_rsp_data (one copy per pair)    a restore in progress
mem_req_data                        a write request in stage 3
replay data                         a replay in its last stage
slot write data, bitmap, assembly   an issue or restore write, an update, a read
warp read data, assembly            a capture read due, a bank read
==================================  ===========================================

8 Resets
========

8.1 Scheme
----------

No flop has an asynchronous reset. Each reset pin is synchronised by two
flops in both clock domains, and every flop takes its reset synchronously.

========================  ======  ===========================================
Signal                    Domain  Use
========================  ======  ===========================================
rst_cu_n early            clk_cu  stops the clk_cu halves of both FIFOs
rst_cu_n late             clk_cu  resets the clk_cu logic, 8 cycles later
rst_fe_n early            clk_cu  stops and resets the event FIFO's clk_cu half
rst_fe_n early            clk_fe  resets the receiver and the event FIFO's clk_fe
                                  half
rst_cu_n early            clk_fe  resets the receiver and the clk_fe halves
========================  ======  ===========================================

A FIFO half stops in the first cycle of its reset and clears its Gray
pointers four cycles later. Its alive flag is low from the first reset cycle
until four cycles after the reset ends and is synchronised into the other
half. A half moves data only while it is alive, sees the other half alive,
and has seen the other half not alive at least once since its own reset
began. The halves therefore restart together, from zero pointers, whatever
the order in which they leave reset. pkt_in_ready is registered from the
clk_fe half's active flag and the FIFO fill, and it counts a packet that can
be taken in the current cycle.

rst_fe_n leaves the command FIFO running, so that a packet accepted before
its fall is still executed. A packet passes two clk_fe registers before it
is written into the FIFO, and both are cleared by the receiver's reset. A
packet taken at the first edge after the fall is therefore still in them
when the synchronised reset arrives two edges later, and it is discarded
with the rest of the window. A command waits in the decode register while
the event FIFO's clk_cu half is not active, so that a packet left in the
command FIFO by rst_fe_n runs, and sends its event, once that FIFO has
restarted.

iss_ready and lsu_ready are registered from the stage of the clk_cu delay
line one ahead of the logic reset, so they fall in the first cycle of the
logic reset and rise in the first cycle after it.

The last stage of the clk_cu delay line is built as parallel copies, all
loaded from the same stage and so asserted in the same cycle. Each unit
takes its own copy, and the scoreboard takes one more for every 64 entries
of its state, decode and bank-control flops. The copies carry the keep
attribute, so that synthesis does not merge them.

8.2 Minimum reset length
------------------------

The delay of the clk_cu logic reset follows from pkt_in_ready. After rst_cu_n
falls, the clk_fe synchroniser needs up to three clk_fe edges (two stages and
one for a metastable first stage) and the pkt_in_ready flop one more, so
pkt_in_ready is low at the port 4 x 1.25 = 5.0 ns after the fall at the
latest, and it has been low for two clk_fe cycles at 7.5 ns. On the clk_cu
side, the first edge can follow the fall at once. The synchroniser then
asserts at the second edge, the eight delay stages at the tenth, and the
logic takes its reset at the eleventh edge, 10 x 0.9375 = 9.375 ns after the
first. That is 1.9 ns after the 7.5 ns bound, so CU_HOLD = 8 is the smallest
delay with margin.

The pin must stay low until the clk_cu logic is in reset and iss_ready and
lsu_ready are low, because the issue stage, the load-store unit and L1 leave
reset on the same pin. At the latest the clk_cu synchroniser asserts three
edges after the fall, the delay line eight edges later and the logic reset
one edge after that, which is 12 x 0.9375 = 11.25 ns. The request and ready
registers are cleared in the same edge. A pulse that long also exceeds one
period of each clock, so every synchroniser catches it, and every FIFO half
goes down and is seen down by the other half. The required length is
therefore 11.25 ns, and the 32 ns of the specification leaves a margin of
more than 20 ns.

9 Test
======

The top declares scan_en, scan_in and scan_out with SCAN_CHAINS bits each.
scan_out is tied low and scan_in is unused in the RTL, because the chains are
stitched in the layout flow. Every clock gate is opened by scan_en.
