.. ----------------------------------------------------------------------------
.. reference_model.rst : Sukkur-PRE reference model and trace checker
.. ----------------------------------------------------------------------------

==========================================
Sukkur-PRE Reference Model
==========================================

The reference model of Sukkur-PRE is a transaction-level model in Python 3
with the standard library only (model/pre_model.py). It was written from the
Sukkur-PRE Interface Specification alone, before the RTL, and it knows
nothing of the RTL's pipelines or macros. Each port event takes effect in the
clk_cu cycle in which it is presented at the port. The model is cycle-exact
only where the specification is: the port order of records and tags, the
freeze point and the cut. The same file contains a trace checker that
replays the testbench's port trace through the model.

1 Coverage
==========

The model holds the rules below. Each is exercised by the tests of section 4.

======================  ==========================================================
Unit                    Modelled rule
======================  ==========================================================
Scoreboard              valid and returned bit per entry, one record and up to four
                        tags a cycle in port order, a record winning over a tag of
                        its entry in the same cycle, repeated tags acting as one,
                        outstanding entries and their replay in index order
Freeze                  every tag presented in a cycle in which lsu_ret_discard is
                        high at the port is dropped, and the first such cycle of a
                        save is the freeze point
In-flight bitmap        an issue sets its slot, a completion clears it, and an
                        issue wins over a completion of its slot in the same cycle
Cut                     first cycle at least CUT_DELAY after the freeze point in
                        which iss_cmpl_idle is high (function ``cut_cycle``)
Save area               line of every segment and field for SB_ENTRIES of 448 to
                        640, valid and invalid header, expected image of every
                        record, state, slot and bitmap line, line count
Packets and events      encoding and decoding of both formats
Command state machine   RUN, SAVING, STOPPED and RESTORING, SET_BASE, CONFIG of
                        CUT_DELAY, STATUS with the last error, and every error code
======================  ==========================================================

The line counts of the save area follow from the segment sizes of the
specification. They are computed by ``Layout`` and held by the tests. The
RTL builds at 512 and 640 entries only, and the model keeps 448 and 576,
which do not build, as checks of its own layout arithmetic.

==========  =====  =====  =====  =====
Entries     448    512    576    640
==========  =====  =====  =====  =====
State       2      2      3      3
Lines       4404   4436   4469   4501
==========  =====  =====  =====  =====

2 Trace checker
===============

The checker reads a port trace on standard input and exits with status 0
only when every checked line agrees with the model and the trace contains at
least one MEMW, MEMR, RPL or EVT line::

    python3 model/pre_model.py check [--entries N] < trace.txt

Lines that do not start with ``TRACE`` are ignored. A TRACE line that cannot
be parsed is an error. Every line names the clk_cu cycle of its event, and
cycles must not decrease. Hexadecimal fields are lower case and full width
without a prefix, and the table gives their digit counts in parentheses.
The records of a trace are listed in the following table.

==========  ========================  ==============================================
Record      Fields                    Meaning
==========  ========================  ==============================================
REC         index, data (64)          lsu_rec write
RET         index                     one lsu_ret tag
DISCARD     0 or 1                    lsu_ret_discard from this cycle on
STOPACK     0 or 1                    iss_stop_ack from this cycle on
CMPLIDLE    0 or 1                    iss_cmpl_idle from this cycle on (optional)
ISSUE       slot, inst (24)           iss_issue
CMPL        slot                      one iss_cmpl completion
MEMW        addr (11), data (128)     L1 write request
MEMR        addr (11)                 L1 read request
RPL         index, data (64)          lsu_rpl replay
PKT         data (16)                 packet accepted at pkt_in
EVT         data (8)                  event taken at pkt_evt
==========  ========================  ==============================================

The checker applies the following checks.

1. Every write of a save lies in the area at the base latched by its
   PREEMPT, the first is the invalid header, every body line is written
   exactly once, and the last is the valid header.
2. Record, state, slot and bitmap lines must equal the model's image.
   Register-file and warp-state lines are checked for address and count only,
   because their data do not appear in the trace.
3. Record and state lines may not be written before the freeze point, and
   register-file, warp-state and bitmap lines not before the earliest cut.
4. A restore reads the header first and every other line exactly once
   before lsu_ret_discard falls. Its replays must be the outstanding entries
   of the restored state in index order, each with its saved record, before
   iss_stop_ack falls.
5. The events taken must be the model's events for the packets accepted,
   in order. SAVE_DONE must be taken after the cycle of the valid header
   write, and RESTORE_DONE not before the fall of iss_stop_ack.

The summary line gives the count of saves, restores, refused restores,
writes, reads, replays and events, and the longest span from the first cycle
of iss_stop_ack to the cycle in which SAVE_DONE was taken. The span ends at
the event's transfer and not at its first valid cycle, so it is an upper
bound of save_cycles.

3 Readings and limits
=====================

The specification leaves the points below open. The model takes the reading
shown, and a trace that differs fails on it.

=================================  ===========================================
Point                              Reading of the model
=================================  ===========================================
Invalid header                     only bits 31:0 are zero, the other fields
                                   are those of the valid header
State bits past 2 x SB_ENTRIES     zero
Slot not in flight at the cut      its field is not checked, except that bits
                                   127:96 are zero
Entry never written since reset    its record is not checked
Record while issue is stopped      ignored with no event outside a save
State field of a PROTOCOL error    STOPPED, the state after the PREEMPT
Bitmap and slots after a restore   rebuilt from the save area
CONFIG bits 31:8, packet bits      ignored
59:56
=================================  ===========================================

The trace does not carry iss_cmpl_idle unless CMPLIDLE lines are present.
Without them the cut is known only to lie between the earliest cut and the
first register-file, warp-state or bitmap write. The checker then accepts a
bitmap line that matches the bitmap at some cycle of that window, and fails
the trace when the presence of a PROTOCOL error depends on which cycle it is.
The trace also carries no L1 read data, so the checker restores from its own
copy of the lines written earlier in the trace, and reads a line not written
there as zero.

The model leaves out the following, which the testbench must check itself:
the clk_fe side and the packet FIFOs, both resets, scan, credit counts on
the L1 and replay ports, L1 response order and acknowledgement timing,
register-file and warp-state data, the writes over iss_inst_wr and iss_ws_wr
during a restore, and the bound of save_cycles.

4 Tests
=======

``make refmodel-test`` runs tests/test_model.py under pytest. The tests hold
the layout at all four sizes, the field places at 448 and 576 entries,
both headers, the packet and event fields, every command and error, the
scoreboard rules with entry reuse on the cycle after a tag and in the same
cycle, the freeze at the port, the bitmap rule and the cut function. A
generator written from the save-area table of the specification, and not
from the model, produces full save and restore traces. The checker must pass
them at all four sizes and with a PROTOCOL error, and must fail them when a
tag at the freeze point is applied, a record line is wrong, two replays are
swapped, an event is wrong or early, a body line is missing or the input
is empty or unparsable. A run of ``make refmodel-test`` on this version
passed all 45 tests.
