.. ----------------------------------------------------------------------------
.. sukkur_pre.rst : Sukkur-PRE block specification
.. ----------------------------------------------------------------------------

==============================
Sukkur-PRE Block Specification
==============================

Sukkur-PRE is the preemption and context-capture engine of one compute unit.
While the compute unit runs, it tracks every outstanding load and every issued
but incomplete instruction. On a preempt command it stops issue at an
instruction boundary, freezes the load scoreboard without draining memory and
writes the whole context to a save area in memory through L1. On a restore
command it reads a save area back, rebuilds the register file, the in-flight
instructions, the warp state and the scoreboard, reissues the captured loads
one a cycle and releases issue.

The block is built in ASAP7 at 1.067 GHz (clk_cu, 937.5 ps) as one flat
level named sukkur_pre, with about 50,000 standard-cell instances and 15
SRAM macros. Every port, format and sequence seen from outside is given in
the Sukkur-PRE Interface Specification. The units and pipelines are
described in the Sukkur-PRE Microarchitecture, the floorplan in the
Sukkur-PRE Floorplan, and the constraints in the Sukkur-PRE Constraints and
Technology Set-up.

1 Features
==========

The engine has the following main figures.

===================================  ==========================================
Item                                 Value
===================================  ==========================================
Scoreboard                           512 load entries, 256-bit records
Return tags                          four a cycle, applied within 3 cycles
Instruction capture                  256 slots of 96 bits
Warp state                           128 words of 64 bits
Register-file port                   1,024 bits read and write
L1 port                              512 bits, credit-based, 32 credits
Replay port                          one load a cycle, 16 credits
Full save                            4,436 lines, at most 4,600 cycles
Clocks                               clk_cu 937.5 ps, clk_fe 1.25 ns
Macros                               15 single-port fakeram SRAMs
===================================  ==========================================

2 Operation
===========

In normal operation the load-store unit writes one record a cycle when it
sends a load to L1, indexed by its own load-queue entry, and returns up to
four tags a cycle. The issue stage reports every issued instruction and up to
two completions a cycle. The scoreboard and the in-flight bitmap follow these
reports in port order, so that at any cycle the engine knows exactly which
loads are outstanding and which instructions are in flight.

A preempt stops issue, fixes the freeze point at which later load returns
are dropped, and writes the records, the scoreboard state, the instruction
slots, the in-flight bitmap, the warp state and the 256 KB register file to
the save area. The save is bound by the L1 port at one 512-bit line a cycle.
A restore reads the save area back, writes the register file, the slots and
the warp state back over their ports, rebuilds the scoreboard and replays
every load that was outstanding at the freeze point before releasing issue.

Commands arrive as packets from the front end on clk_fe and are executed in
arrival order, one at a time. The sequences at the ports are given in the
Sukkur-PRE Interface Specification, section 7.

3 Units
=======

The engine contains the units below. Each is a module of its own file.

====================  ==============  ============================================
Unit                  Module          Contents
====================  ==============  ============================================
Scoreboard            pre_scoreboard  records in eight banks, state flops, tag
                                      pipeline, freeze gate
Context streamer      pre_streamer    register-file reader and writer, staging
                                      banks, L1 port, credit counter
Replay sequencer      pre_replay      save-area addresses, outstanding-entry
                                      scan, replay port
Instruction capture   pre_icap        slot banks, in-flight bitmap
Warp state            pre_warp_state  warp-state bank, issue-stage port
Packet unit           pre_packet      clk_fe receiver, command and event FIFOs,
                                      decode, registers
Control               pre_control     command state machine
====================  ==============  ============================================

Library modules wrap every SRAM (pre_sram_*), the clock gate
(pre_clock_gate), the two-flop synchroniser (pre_sync), the reset
synchroniser (pre_reset_sync) and the Gray-coded asynchronous FIFO
(pre_async_fifo).

4 Memories
==========

Every SRAM is a single-port fakeram of the ASAP7 platform behind a wrapper.
The table gives the memories at SB_ENTRIES = 512.

=================================  ================  =====  ========  ============
Use                                Macro             Count  Words     Size (um)
=================================  ================  =====  ========  ============
Record banks                       fakeram7_64x256   8      64 x 256  33.25 x 46.80
Staging banks                      fakeram7_64x256   4      64 x 256  33.25 x 46.80
Instruction slots, bits 63:0       fakeram_256x64    1      256 x 64  16.72 x 42.00
Instruction slots, bits 95:64      fakeram7_256x32   1      256 x 32  8.36 x 42.00
Warp state                         fakeram7_128x64   1      128 x 64  16.72 x 21.60
=================================  ================  =====  ========  ============

The macros have only a typical timing view (218 ps clock to output, 50 ps
setup, 13 ps hold). Sign-off times them with a 10% derate, so every timing
figure through a macro is an estimate. The simulation models of all four
macros are the project's own (models/), because the platform ships none or a
model whose write ORs the old word.

5 Clocks, resets, modes and test
================================

The clocks and modes are listed below.

======  =====  ===============================================================
Name    Kind   Value
======  =====  ===============================================================
clk_cu  clock  937.5 ps, every unit but the packet receiver
clk_fe  clock  1.25 ns, asynchronous to clk_cu, packet port only
func    mode   both clocks at their periods, scan_en at 0
shift   mode   both clocks at 10 ns (100 MHz), scan_en at 1
======  =====  ===============================================================

The period of clk_cu is one sixth of the 6.4 Gb/s HBM3 pin rate. The
uncertainty is 28 ps for setup and 8 ps for hold in every mode.

Flops have no asynchronous reset, because no ASAP7 scan flop has one. Each
reset is synchronised in both domains and applied synchronously, and every
clock-gate enable is forced on while its domain is in reset. The effect of
each reset alone and the minimum length of 32 ns are given in the Sukkur-PRE
Interface Specification, section 2, and the length is derived in the
Sukkur-PRE Microarchitecture.

Every flop is a scan flop on one of 32 chains of at most 512 flops. Chain 0
holds the clk_fe flops. Clock gates are ICG cells with their test enable on
scan_en.

6 Budgets
=========

6.1 Save time
-------------

A full save is bound by the L1 port at one 512-bit line a cycle. The slot,
bitmap and warp-state lines are assembled in the background and slipped into
the register-file stream, so each segment costs only its line count. The
table gives the lines for the two sizes that build, since SB_ENTRIES must be
a multiple of 128 (Sukkur-PRE Microarchitecture, section 2.2).

=================================================  =====  =====
Segment                                            512    640
=================================================  =====  =====
Register file, 2,048 rows of 1,024 bits            4,096  4,096
Records, 256 bits, two a line                      256    320
Scoreboard state, two bits an entry                2      3
Instruction slots, four a line                     64     64
In-flight bitmap and header                        2      2
Warp state, eight words a line                     16     16
Total                                              4,436  4,501
=================================================  =====  =====

Three L1 round trips stand in series around the body lines, which are all
the lines but the header. The invalid header is written when iss_stop_req
rises and no body line goes out before its acknowledgement, which a prompt
issue stage does not hide. With the slowest L1 of the Sukkur-PRE Interface
Specification (section 8, item 8), a save holds, beyond its 4,435 body lines
at 512 entries (4,500 at 640), about 2 cycles from iss_stop_ack to the
freeze point, up to 32 more for the invalid header's acknowledgement, the
last body line's acknowledgement (at most 32), the valid header's write and
acknowledgement (at most 33) and about 20 cycles to make SAVE_DONE and
carry it into clk_fe. The bound is therefore about 4,555 cycles at 512
entries, against the limit of 4,600. At 640 entries it is about 4,620,
which misses the limit with the slowest L1 that the Interface Specification
allows. The cut follows the freeze point by at least CUT_DELAY (12) cycles
and is hidden behind the record segment. The measured figure is given in the
Sukkur-PRE Verification Plan.

6.2 Timing
----------

At the slow corner (SS, 0.63 V, 100 C) a clk_cu stage has 937.5 ps less
28 ps of setup uncertainty and 5% OCV on the unshared clock path. A stage
that starts at a macro output also loses 240 ps of derated clock to output
and 55 ps of derated setup at a flop or macro input, so about 590 ps remain
for logic and wire. Every macro input comes from a flop in its own channel,
and every macro output is registered before wide logic.

6.3 Area
--------

The macros take 20,087 um2. The standard cells were estimated at about
9,000 um2 at synthesis plus about 3,400 hold cells at the macro inputs after
the clock tree. The core is set at RTL freeze from the synthesized cell area
and the macro area at 47% utilization, with a 4:1 outline.

The RTL is frozen at commit 4580876. Its netlist has 54,281 instances (13,666
flops, 24 clock gates) and 8,392.8 um2 of cells after the scan swap, and the
outline below follows from it. A later RTL change needs a reason from a
report, a review or a failing test.

===============================  =========================
Item                             Frozen value
===============================  =========================
Core, W x H                      492.210 x 123.120 um
Core area                        60,600.9 um2
Die, W x H                       494.370 x 125.280 um
Die area                         61,934.7 um2
Starting utilization             47.0% (cells and macros)
===============================  =========================

The derivation of the outline is given in the Sukkur-PRE Floorplan.

The RTL changes made since the freeze are listed below. Each is placed in
the frozen outline. All but the last leave every cycle at the ports
unchanged (bench 11 of 11, save_cycles 4,536). The last changes the
packets that rst_fe_n keeps, and adds one clk_fe cycle to a packet's way
into the command FIFO.

=================================  ===========================================
Change                             Reason
=================================  ===========================================
mem_rsp_data register, one copy    run 07 global route: 512 nets from the
per staging pair                   shared register at one channel ran over
                                   the staging banks to the other channel on
                                   M6, the largest group of nets in the
                                   overflowing cells above the banks
held line, a register loaded with  run 07 cut analysis: behind a multiplexer
the holding registers, for the     of the two pair registers, every bit of
records, state, slots and warp     both ran to the record banks, the state,
state                              the slot banks and the warp-state port,
                                   about 900 nets across x = 225 um
controls of a staging pair, one    datapath slices (Sukkur-PRE Floorplan,
copy per bank                      section 10): the two banks of a pair
                                   stand in two channels 202 um apart, and
                                   every macro input comes from a flop in
                                   its own channel
record write data, one register    datapath slices: the two banks of a
per record channel (bank b of two  record pair stand in two slices, so a
pairs) instead of per pair, and    register shared by the pair would send
the address, one copy per bank     256 nets across the centre
mem_rsp_data register, one copy    datapath slices: both copies of a bit
again (withdraws the copy per      stand in the same slice and feed the same
staging pair)                      channel, 512 flops for nothing (Sukkur-PRE
                                   Design Review, D2)
command FIFO kept running under    failing case: a SET_BASE taken up to two
rst_fe_n, a second clk_fe          clk_fe cycles before rst_fe_n fell, or
register before it, and commands   queued behind a running save, was dropped
held while the event FIFO is down  with the command FIFO, and the next save
                                   went to the old base (Sukkur-PRE Interface
                                   Specification, section 2.2, rules 3 and 6)
=================================  ===========================================

With them the netlist has 55,556 instances (14,690 flops) and starts at
47.8% utilization in the frozen outline.

6.4 Power and IR drop
---------------------

Each SRAM macro is taken at 3 mW at full activity. The block is fed on M9 at
bump sites in two rows along the long axis, VDD and VSS alternating, each
rail's bumps 50 um apart. Each bump is modelled as the area of its 16 um pad
on the M9 straps under it. The static drop must stay within 2.5% of the
supply on VDD and on VSS.
