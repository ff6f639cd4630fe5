.. ----------------------------------------------------------------------------
.. interface.rst : Sukkur-PRE ports, formats, registers and sequences
.. ----------------------------------------------------------------------------

=====================================
Sukkur-PRE Interface Specification
=====================================

Sukkur-PRE is seen from outside through five port groups, two clocks, two
resets and the scan ports. This document gives every port, the packet and
event formats, the configuration and status registers, the save-area layout
and the order of operations at the ports. It is complete enough to build a
testbench from. Cycle numbers count edges of the clock that the port belongs
to, and "at the port" means the value on the pin in that cycle.

1 Parameters
============

The design has the following parameters. They are fixed at the values shown
for the delivered block.

=================  =======  ==================================================
Parameter          Value    Meaning
=================  =======  ==================================================
SB_ENTRIES         512      scoreboard entries, 512 or 640 (section 7.1)
IDX_W              9        index width, clog2(SB_ENTRIES)
REC_BANKS          8        record banks, SB_ENTRIES / 64
SLOTS              256      instruction slots
WS_WORDS           128      warp-state words of 64 bits
RF_ROWS            2048     register-file rows of 1,024 bits
MEM_CREDITS        32       L1 request credits after reset
LSU_RPL_CREDITS    16       replay credits after reset
SCAN_CHAINS        32       scan chains, chain 0 on clk_fe
CUT_DELAY_RESET    12       reset value of the CUT_DELAY register
=================  =======  ==================================================

2 Clocks, resets and test
=========================

The block has two asynchronous clocks and one reset for each. Both resets are
active low and asynchronous at the pins. Each is synchronised inside the
block, and every flop is reset synchronously.

===========  =====  ==============================================================
Port         Dir    Description
===========  =====  ==============================================================
clk_cu       in     compute-unit clock, 937.5 ps (1.067 GHz)
clk_fe       in     front-end clock, 1.25 ns (800 MHz), packet port only
rst_cu_n     in     reset of the clk_cu side of the compute unit
rst_fe_n     in     reset of the front end
scan_en      in     scan shift enable, 0 in mode func
scan_in      in     [SCAN_CHAINS-1:0] scan chain inputs
scan_out     out    [SCAN_CHAINS-1:0] scan chain outputs
===========  =====  ==============================================================

2.1 Reset lengths
-----------------

Each reset must be held low for at least 32 ns, with both clocks running.
That covers the two-stage synchroniser of the reset in its own domain and in
the other domain, the hold-off stages described in 2.2, and the handshake of
each clock-domain crossing. A shorter pulse is outside this specification.

2.2 What each reset does
------------------------

rst_cu_n resets the engine's whole clk_cu logic and also, outside the block,
the issue stage, the load-store unit and the L1 port of the compute unit. L1
may drop a request that is outstanding when rst_cu_n falls or is sent after
it. rst_fe_n resets the packet receiver and the front end. rst_cu_n resets
both halves of both packet FIFOs, so that the two halves of a FIFO always
restart together. rst_fe_n resets both halves of the event FIFO and leaves
the command FIFO running, so that the packets waiting in it are executed.

The following rules hold at the ports.

1. pkt_in_ready falls within 4 clk_fe cycles after either reset falls at its
   pin, and rises only after both halves of the command FIFO and the clk_cu
   logic have left reset.
2. The engine's clk_cu logic enters reset only after pkt_in_ready has been
   low at the port for at least two clk_fe cycles. No packet is accepted
   while the logic behind the port is in reset.
3. A packet accepted in the window of rule 1 (from the fall of a reset to the
   fall of pkt_in_ready) is discarded with no event. A packet accepted before
   that window is executed unless rst_cu_n drops it (rule 5).
4. iss_ready and lsu_ready are low while the clk_cu logic is in reset, and
   rise in the first cycle after it leaves reset. The issue stage and the
   load-store unit send nothing while they are low. An access in the first
   cycle in which they are high is accepted.
5. rst_cu_n drops every accepted packet that has not started, with no
   event. A save or restore that has started, or that starts before the
   clk_cu logic enters reset, is aborted. A save that rst_cu_n aborts leaves
   the invalid header of section 6 where that header's write was
   acknowledged before the fall. Otherwise the area may keep the header that
   it held, and a restore from it is then accepted.
6. rst_fe_n alone lets a running save or restore finish, and its event is
   lost. pkt_evt_valid falls within 4 clk_fe cycles after either reset
   falls. An event taken before then is delivered, and every other event not
   yet taken is lost. A packet accepted before the fall of rst_fe_n that has
   not started 4 clk_cu cycles after the fall runs once the reset has ended,
   and its event is delivered ahead of the events of the packets sent after
   the reset. The front end sends a STATUS command after its own reset to
   learn the engine's state.
7. After rst_cu_n the engine is in state RUN with iss_stop_req and
   lsu_ret_discard low, the scoreboard and the in-flight bitmap empty, both
   credit counters at their reset counts, the save-area base at 0 and
   CUT_DELAY at 12.

2.3 Scan
--------

Every flop is on a scan chain. Chain 0 holds only clk_fe flops and chains 1
to 31 only clk_cu flops, with at most 512 flops in a chain. A synchroniser's
first stage feeds its second stage on the chain, and no chain ends on a first
stage. In mode shift both clocks run at 10 ns and scan_en is 1. The chain
outputs are tied low in the RTL and connected when the chains are stitched.

3 Ports
=======

Every port is registered at the block edge except pkt_evt_ready, which the
event output stage uses in the same cycle. Budgets are the external share of
the clock period, counted from the mean clock arrival at the port registers,
in mode func. In mode shift every port has 4.0 ns. Every input is driven by a
BUFx2_ASAP7_75t_R and every output drives 5 fF.

3.1 Register-file port (rf\_, clk_cu, north, budget 375 ps)
------------------------------------------------------------

The engine reads and writes the register file only while issue is stopped.
rf_rd_data carries the row addressed in cycle t in cycle t+2 at the port.
Writes take effect in the cycle in which rf_wr_en is high.

===============  =====  ======  =================================================
Port             Dir    Width   Description
===============  =====  ======  =================================================
rf_rd_en         out    1       read a row
rf_rd_addr       out    11      row, {warp[4:0], register[5:0]}
rf_rd_data       in     1024    row data, two cycles after rf_rd_en
rf_wr_en         out    1       write a row
rf_wr_addr       out    11      row
rf_wr_data       out    1024    row data
===============  =====  ======  =================================================

3.2 Issue-stage port (iss\_, clk_cu, north centre, budget 420 ps)
-----------------------------------------------------------------

The issue stage reports every issued instruction and up to two completions a
cycle. Instruction slots and warp-state words are written back over this port
during a restore, one a cycle, and the issue stage accepts them in every
cycle. iss_ws_rd_data carries the word addressed in cycle t in cycle t+2.

=================  =====  ======  ===============================================
Port               Dir    Width   Description
=================  =====  ======  ===============================================
iss_ready          out    1       engine out of reset
iss_stop_req       out    1       stop issue at an instruction boundary
iss_stop_ack       in     1       issue stopped (see 7.1)
iss_issue_valid    in     1       an instruction was issued
iss_issue_slot     in     8       its slot
iss_issue_inst     in     96      the instruction
iss_cmpl_valid     in     2       completion valid, one bit a lane
iss_cmpl_slot      in     16      completed slots, lane k in bits 8k+7:8k
iss_cmpl_idle      in     1       no completion is waiting to be reported
iss_inst_wr_valid  out    1       restore writes a slot
iss_inst_wr_slot   out    8       slot
iss_inst_wr_data   out    96      instruction
iss_ws_rd_en       out    1       read a warp-state word
iss_ws_wr_en       out    1       write a warp-state word
iss_ws_addr        out    7       word address
iss_ws_rd_data     in     64      word, two cycles after iss_ws_rd_en
iss_ws_wr_data     out    64      word
=================  =====  ======  ===============================================

3.3 Load-store port (lsu\_, clk_cu, south centre, budget 420 ps)
----------------------------------------------------------------

The load-store unit writes a record when it sends a load to L1 and returns up
to four tags a cycle. The load-store unit writes no record for a replayed
load. The replay port is credit-based (section 7.4).

===============  =====  ======  =================================================
Port             Dir    Width   Description
===============  =====  ======  =================================================
lsu_ready        out    1       engine out of reset
lsu_rec_valid    in     1       record write
lsu_rec_index    in     9       load-queue entry, IDX_W bits
lsu_rec_data     in     256     record (section 5.3)
lsu_ret_valid    in     4       return tag valid, one bit a lane
lsu_ret_tag      in     4 x     return tags, lane k in bits
                         IDX_W   IDX_W*k+IDX_W-1:IDX_W*k
lsu_ret_discard  out    1       drop returns from the freeze point on
lsu_idle         in     1       no discarded load is outstanding in L1
lsu_rpl_valid    out    1       replay a load
lsu_rpl_index    out    9       its entry
lsu_rpl_data     out    256     its record
lsu_rpl_credit   in     1       one replay credit returned
===============  =====  ======  =================================================

3.4 L1 port (mem\_, clk_cu, south, budget 420 ps)
-------------------------------------------------

Requests are 64-byte lines. Each request needs a credit, and L1 answers every
request, reads with data and writes with an acknowledgement, within 32 cycles
and in any order. The engine accepts a response in every cycle.

===============  =====  ======  =================================================
Port             Dir    Width   Description
===============  =====  ======  =================================================
mem_req_valid    out    1       request
mem_req_write    out    1       1 write, 0 read
mem_req_addr     out    42      byte address, bits 5:0 zero
mem_req_tag      out    8       tag, returned with the response
mem_req_data     out    512     write data
mem_req_credit   in     1       one request credit returned
mem_rsp_valid    in     1       response
mem_rsp_write    in     1       acknowledgement of a write
mem_rsp_tag      in     8       the request's tag
mem_rsp_data     in     512     read data
===============  =====  ======  =================================================

The tag is the engine's own. L1 returns it unchanged and never interprets it.
mem_req_write, mem_req_addr, mem_req_tag and mem_req_data are defined only in
a cycle in which mem_req_valid is high, and L1 ignores them in any other
cycle.

3.5 Packet port (pkt\_, clk_fe, west, budget 690 ps)
----------------------------------------------------

Both directions follow the valid and ready rule: a transfer happens in every
cycle in which valid and ready are both high, and valid with its data is held
until then.

===============  =====  ======  =================================================
Port             Dir    Width   Description
===============  =====  ======  =================================================
pkt_in_valid     in     1       packet valid
pkt_in_ready     out    1       packet accepted
pkt_in_data      in     64      packet (section 4.1)
pkt_evt_valid    out    1       event valid
pkt_evt_ready    in     1       event taken, used in the same cycle
pkt_evt_data     out    32      event (section 4.2)
===============  =====  ======  =================================================

4 Packets and events
====================

4.1 Packets
-----------

A packet holds an opcode, a tag that its event echoes and an operand.

=========  ======  ===========================================================
Bits       Field   Description
=========  ======  ===========================================================
63:60      op      opcode, below
59:56      --      ignored
55:48      tag     echoed in the event
47:0       arg     operand
=========  ======  ===========================================================

The opcodes are listed below. Packets are executed in arrival order, one at a
time, and a packet waits while a save or restore runs. Operand bits that an
opcode does not use are ignored.

====  ============  =============================================================
op    Name          Action
====  ============  =============================================================
1     SET_BASE      base[41:12] = arg[41:12], no event
2     PREEMPT       save to the base latched now (section 7.1), SAVE_DONE
3     RESTORE       restore from the base latched now (section 7.2), RESTORE_DONE
4     STATUS        STATUS event with the state
5     CONFIG        register arg[47:40] = arg[31:0] (section 4.3), no event
====  ============  =============================================================

Any other opcode, a CONFIG to an unknown register, a PREEMPT in state STOPPED
and a RESTORE in state RUN are answered with an ERROR event and change
nothing.

4.2 Events
----------

An event is 32 bits.

=========  ======  ===========================================================
Bits       Field   Description
=========  ======  ===========================================================
31:28      code    1 SAVE_DONE, 2 RESTORE_DONE, 3 ERROR, 4 STATUS
27:20      tag     the packet's tag
19:16      state   0 RUN, 1 SAVING, 2 STOPPED, 3 RESTORING, after the command
15:8       error   error code for ERROR, else 0
7:0        info    STATUS: the last error code since rst_cu_n, else 0
=========  ======  ===========================================================

The state field of a PROTOCOL error is that after the save (STOPPED). STATUS
waits for a running command like any packet, so it reports RUN or STOPPED.
The last error code is cleared by rst_cu_n, and rst_fe_n keeps it.

The error codes are these.

====  ====================  ===================================================
Code  Name                  Cause
====  ====================  ===================================================
1     BAD_OPCODE            opcode not in 4.1
2     NOT_RUNNING           PREEMPT in state STOPPED
3     NOT_STOPPED           RESTORE in state RUN
4     BAD_HEADER            restore found an invalid or foreign header
5     PROTOCOL              record after iss_stop_ack, or completion after cut
6     BAD_REGISTER          CONFIG to an unknown register
====  ====================  ===================================================

A PROTOCOL error is sent once for a save, ahead of SAVE_DONE, with the
PREEMPT's tag. The offending record or completion is ignored and the save
goes on.

4.3 Configuration registers
---------------------------

One register is writable.

=====  ==========  =====  =====  ===========================================
Index  Name        Bits   Reset  Description
=====  ==========  =====  =====  ===========================================
0      CUT_DELAY   7:0    12     cycles from the freeze point to the earliest
                                 cut (section 7.1)
=====  ==========  =====  =====  ===========================================

Bits 31:8 of the value are ignored. The reset value covers the load-store unit's 8-cycle write bound and a
register-file read-after-write distance of up to 4 cycles. The save-area base
is set by SET_BASE, and the state and last error are read by STATUS.

5 Data formats
==============

5.1 Register-file row
---------------------

A row is 32 lanes of 32 bits, lane k in bits 32k+31:32k. Row {w, r} holds
register r of warp w. The engine moves rows without looking at them.

5.2 Instruction and warp state
------------------------------

An instruction is 96 bits and a warp-state word 64 bits. The engine stores
and returns both as they were given.

5.3 Load record
---------------

The engine stores a record as written and replays it unchanged. The fields
are those of the load-store unit and are listed for the testbench.

=========  =============================================================
Bits       Field
=========  =============================================================
35:0       line address, addr[41:6]
40:36      warp
46:41      destination register
54:47      instruction slot
86:55      lane mask
214:87     word offset of each lane, 4 bits a lane
255:215    zero
=========  =============================================================

6 Save area
===========

A save area is a fixed sequence of 64-byte lines from a base aligned to 4 KB.
Line n lies at byte address base + 64n, modulo 2^42. The segments follow in the order of
the table, which gives the lines for SB_ENTRIES = 512.

===========  ======  =====================================================
First line   Lines   Content
===========  ======  =====================================================
0            1       header
1            4096    register file, row r half h at line 1 + 2r + h
4097         256     records, entries 2k and 2k+1 in line 4097 + k
4353         2       state, valid bits then returned bits
4355         64      instruction slots, four 128-bit fields a line
4419         1       in-flight bitmap
4420         16      warp state, eight words a line
===========  ======  =====================================================

The total is 4,436 lines. Within a line, half 0 of a row is bits 511:0 of the
row, entry 2k is bits 255:0, slot s is field s mod 4 (bits 128f+95:128f,
with bits 128f+127:128f+96 zero), bitmap bit s is slot s (bits 511:256
zero), and word w is bits 64(w mod 8)+63:64(w mod 8). The state is a vector
of 2 x SB_ENTRIES bits with valid of entry e at bit e and returned at bit
SB_ENTRIES + e, cut into lines of 512 bits.

The header line is laid out as follows. Every other bit is zero.

=========  =====================================================
Bits       Content
=========  =====================================================
31:0       0x5350_5245 when valid, 0 when invalid
47:32      SB_ENTRIES
63:48      line count, 4,436
71:64      format version, 1
=========  =====================================================

The invalid header differs from the valid one only in bits 31:0. A restore
accepts a header only if the whole line equals the valid header of this
engine. The line count is the total of the segments for SB_ENTRIES (4,501
at 640). State bits beyond 2 x SB_ENTRIES are zero. A slot
field holds whatever the slot bank holds, which is the slot's last issued
instruction and is undefined for a slot never issued since reset. A record
line is likewise undefined for an entry never written since reset.

7 Sequences
===========

7.1 Save
--------

A PREEMPT in state RUN runs the save below. save_cycles is counted from the
first cycle in which iss_stop_ack is high at the port to the cycle in which
SAVE_DONE is first valid at pkt_evt, in clk_cu cycles.

1. The engine raises iss_stop_req, which it does only while iss_stop_ack is
   low at the port, and writes the invalid header. No body line is written
   before that write is acknowledged.
2. The issue stage raises iss_stop_ack at an instruction boundary, once every
   issued instruction that does not wait on memory has written back and the
   load-store unit has sent the record of every load issued. iss_stop_ack
   stays high until iss_stop_req falls.
3. The engine raises lsu_ret_discard. The first cycle in which it is high at
   the port is the freeze point F, two cycles after the first cycle of
   iss_stop_ack at the port. Every return tag presented before F is
   applied, and every tag presented at F or later is dropped by the engine
   and by the load-store unit.
4. The records and the state are written. The cut is the first cycle, at
   least CUT_DELAY cycles after F, in which iss_cmpl_idle is high at the
   port. At the cut the in-flight bitmap is sampled, the warp state is read
   over iss_ws, and the register-file stream starts. A record presented in
   the first cycle of iss_stop_ack is applied, and so is a completion
   presented in the cut cycle. A record presented later in the save, and a
   completion after the cut, is a PROTOCOL error.
5. Register-file rows are read in order and written as two lines each. Slot,
   bitmap and warp-state lines are written among them. The order of lines on
   the port is free, since every line carries its address. Each body line is
   written once.
6. Once every body write is acknowledged the valid header is written, and
   SAVE_DONE is sent once that is acknowledged. The state is then STOPPED,
   and iss_stop_req and lsu_ret_discard stay high.

The limit on save_cycles is 4,600 at SB_ENTRIES = 512. It holds with L1
within the bounds of section 8, item 8 (every request answered within 32
cycles and every credit returned within 26), iss_cmpl_idle high from the
freeze point on, CUT_DELAY at its reset value of 12 and pkt_evt_ready high
when SAVE_DONE is valid, whatever the delay from iss_stop_req to
iss_stop_ack, since a later iss_stop_ack only hides more of the wait for
the invalid header's acknowledgement. At SB_ENTRIES = 640 a save under the
same conditions takes about 4,620 cycles, which misses the limit with the
slowest L1 that section 8 allows (Sukkur-PRE Block Specification, section
6.1).

7.2 Restore
-----------

A RESTORE in state STOPPED runs the restore below.

1. The header is read. If it is not valid (section 6), the engine sends
   ERROR BAD_HEADER and stays STOPPED.
2. Every other line is read once, and L1 may answer in any order. Register-file
   rows are written over rf_wr, in any order. Records and state are written
   into the scoreboard. Each in-flight slot is written over iss_inst_wr, in
   slot order, and the 128 warp-state words over iss_ws_wr, in address order.
3. The engine waits for lsu_idle high at the port, then lowers
   lsu_ret_discard.
4. Every outstanding entry (valid and not returned) is replayed in index
   order, at most one a cycle and one for each credit. The load-store unit
   writes no record for a replayed load.
5. The engine lowers iss_stop_req, waits until iss_stop_ack is low at the
   port, and sends RESTORE_DONE. The state is then RUN. A completion
   presented in the first cycle in which iss_stop_req is low is applied.

The restore also rebuilds the engine's own slot banks and in-flight bitmap
from the save area, so that a later save captures the restored slots. While
the state is STOPPED outside a restore, records, tags, issues and
completions are ignored.

7.3 Scoreboard in normal operation
----------------------------------

A record write sets its entry's valid bit and clears its returned bit. A
return tag sets its entry's returned bit. An entry that is valid and not
returned is outstanding. Writes and tags take effect in the order in which
they were presented at the ports. Where a record and a tag for one entry are
presented in the same cycle, the record wins, since that tag can only belong
to the entry's previous load. Two or more tags for one entry in one cycle
act as one. The issue stage's issue sets a slot's bitmap bit and a completion
clears it. An issue and a completion of one slot in the same cycle leave the
bit set.

7.4 Credits
-----------

The L1 request port and the replay port send a request only with a credit in
hand. Each cycle in which the credit input is high returns one credit. The
engine uses at most 6 cycles of each credit loop, so MEM_CREDITS of 32
sustains one request a cycle with an L1 credit return of up to 26 cycles, and
LSU_RPL_CREDITS of 16 sustains one replay a cycle when the load-store unit
returns each credit within 10 cycles of the replay.

8 Integration notes
===================

The following rules fall on the blocks around the engine. The engine cannot
check them, and a compute unit that breaks one loses or corrupts a context.

1. The load-store unit writes the register-file data of every applied return
   within 8 cycles of its tag. The register file shows a write to a read
   within 4 cycles.
2. The issue stage holds iss_cmpl_idle low while it has any completion that
   it has not yet reported, a completion of an applied return or of a store
   among them.
3. The load-store unit holds a store behind its warp's older loads to the
   same words until their return tags have been presented at lsu_ret. A
   store still held at iss_stop_ack is cancelled, its slot stays in flight,
   and the issue stage issues it again after the restore.
4. An atomic that returns data is never replayed, so the issue stage raises
   iss_stop_ack only once every atomic sent to L1 has returned, as for an
   instruction that does not wait on memory.
5. During a restore the load-store unit counts the replayed loads of each
   warp and destination register. It reports no replayed instruction
   complete before the fall of iss_stop_req that ends the restore, which it
   latches, nor while the instruction's count is above zero.
6. The issue stage keeps iss_stop_ack high until iss_stop_req falls, and
   lowers it within 16 cycles after that. Issue resumes only after
   iss_stop_ack has fallen.
7. CUT_DELAY must cover the load-store unit's write bound and the register
   file's read-after-write distance. Its reset value covers those of item 1,
   and a smaller value loses register writes.
8. L1 answers every request within 32 cycles, and returns a credit within 26
   cycles. The load-store unit returns a replay credit within 10 cycles.
