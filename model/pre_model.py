#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pre_model.py : transaction-level reference model and trace checker
# ----------------------------------------------------------------------------

import re
import sys
from collections import deque, namedtuple

# ----------------------------------------------------------------------------
# Fixed sizes and codes
# ----------------------------------------------------------------------------
SLOTS              = 256
WS_WORDS           = 128
RF_ROWS            = 2048
LINE_BITS          = 512
LINE_BYTES         = 64
ADDRESS_BITS       = 42
CUT_DELAY_RESET    = 12
HEADER_MAGIC       = 0x53505245
FORMAT_VERSION     = 1
ENTRY_SIZES        = range(448, 641, 64)

OP_SET_BASE        = 1
OP_PREEMPT         = 2
OP_RESTORE         = 3
OP_STATUS          = 4
OP_CONFIG          = 5

EVT_SAVE_DONE      = 1
EVT_RESTORE_DONE   = 2
EVT_ERROR          = 3
EVT_STATUS         = 4

RUN                = 0
SAVING             = 1
STOPPED            = 2
RESTORING          = 3
STATE_NAMES        = {RUN: "RUN", SAVING: "SAVING", STOPPED: "STOPPED", RESTORING: "RESTORING"}

ERR_BAD_OPCODE     = 1
ERR_NOT_RUNNING    = 2
ERR_NOT_STOPPED    = 3
ERR_BAD_HEADER     = 4
ERR_PROTOCOL       = 5
ERR_BAD_REGISTER   = 6

REG_CUT_DELAY      = 0

LINE_MASK          = (1 << LINE_BITS) - 1
RECORD_MASK        = (1 << 256) - 1
INST_MASK          = (1 << 96) - 1
SLOT_FIELD_MASK    = (1 << 128) - 1
BASE_MASK          = ((1 << ADDRESS_BITS) - 1) & ~0xFFF


def mask_bits(width):
    return (1 << width) - 1


# ----------------------------------------------------------------------------
# Save-area layout
# ----------------------------------------------------------------------------
class Layout:
    SEGMENTS = ("header", "regfile", "records", "state", "slots", "bitmap", "warp")

    def __init__(self, entries=512):
        if entries not in ENTRY_SIZES:
            raise ValueError(f"SB_ENTRIES {entries} is not 448 to 640 in steps of 64")
        self.entries = entries
        self.index_width = (entries - 1).bit_length()
        self.record_banks = entries // 64
        counts = {
            "header":  1,
            "regfile": 2 * RF_ROWS,
            "records": entries // 2,
            "state":   -(-2 * entries // LINE_BITS),
            "slots":   SLOTS // 4,
            "bitmap":  1,
            "warp":    WS_WORDS // 8,
        }
        self.first = {}
        self.count = {}
        line = 0
        for name in self.SEGMENTS:
            self.first[name] = line
            self.count[name] = counts[name]
            line += counts[name]
        self.lines = line

    def segment_of(self, line):
        for name in reversed(self.SEGMENTS):
            if line >= self.first[name]:
                offset = line - self.first[name]
                if offset >= self.count[name]:
                    return None, None
                return name, offset
        return None, None

    def address(self, base, line):
        return base + LINE_BYTES * line

    def regfile_line(self, row, half):
        return self.first["regfile"] + 2 * row + half

    def record_place(self, entry):
        return self.first["records"] + entry // 2, 256 * (entry % 2)

    def state_place(self, bit):
        return self.first["state"] + bit // LINE_BITS, bit % LINE_BITS

    def valid_place(self, entry):
        return self.state_place(entry)

    def returned_place(self, entry):
        return self.state_place(self.entries + entry)

    def slot_place(self, slot):
        return self.first["slots"] + slot // 4, 128 * (slot % 4)

    def bitmap_line(self):
        return self.first["bitmap"]

    def warp_place(self, word):
        return self.first["warp"] + word // 8, 64 * (word % 8)

    def header(self, valid):
        magic = HEADER_MAGIC if valid else 0
        return magic | (self.entries << 32) | (self.lines << 48) | (FORMAT_VERSION << 64)

    @staticmethod
    def header_fields(value):
        return {
            "magic":   value & 0xFFFFFFFF,
            "entries": (value >> 32) & 0xFFFF,
            "lines":   (value >> 48) & 0xFFFF,
            "version": (value >> 64) & 0xFF,
        }

    def header_accepted(self, value):
        fields = self.header_fields(value)
        return (fields["magic"] == HEADER_MAGIC and fields["entries"] == self.entries
                and fields["lines"] == self.lines and fields["version"] == FORMAT_VERSION)


# ----------------------------------------------------------------------------
# Packets and events
# ----------------------------------------------------------------------------
Packet = namedtuple("Packet", "op tag arg reserved")
Event = namedtuple("Event", "code tag state error info")


def encode_packet(op, tag=0, arg=0):
    return ((op & 0xF) << 60) | ((tag & 0xFF) << 48) | (arg & mask_bits(48))


def decode_packet(word):
    return Packet((word >> 60) & 0xF, (word >> 48) & 0xFF, word & mask_bits(48), (word >> 56) & 0xF)


def encode_event(code, tag, state, error=0, info=0):
    return ((code & 0xF) << 28) | ((tag & 0xFF) << 20) | ((state & 0xF) << 16) | ((error & 0xFF) << 8) | (info & 0xFF)


def decode_event(word):
    return Event((word >> 28) & 0xF, (word >> 20) & 0xFF, (word >> 16) & 0xF, (word >> 8) & 0xFF, word & 0xFF)


def describe_event(word):
    event = decode_event(word)
    names = {EVT_SAVE_DONE: "SAVE_DONE", EVT_RESTORE_DONE: "RESTORE_DONE", EVT_ERROR: "ERROR", EVT_STATUS: "STATUS"}
    state = STATE_NAMES.get(event.state, str(event.state))
    return (f"{names.get(event.code, 'code' + str(event.code))} tag {event.tag} state {state} "
            f"error {event.error} info {event.info} ({word:08x})")


# ----------------------------------------------------------------------------
# Scoreboard
# ----------------------------------------------------------------------------
class Scoreboard:
    def __init__(self, entries):
        self.entries = entries
        self.valid = [False] * entries
        self.returned = [False] * entries
        self.records = {}

    def apply_cycle(self, record=None, tags=(), discard=False):
        # Tags first, so that a record of the same cycle wins over them.
        if not discard:
            for tag in set(tags):
                self.returned[tag] = True
        if record is not None:
            index, data = record
            self.valid[index] = True
            self.returned[index] = False
            self.records[index] = data

    def outstanding(self, entry):
        return self.valid[entry] and not self.returned[entry]

    def replay_order(self):
        return [entry for entry in range(self.entries) if self.outstanding(entry)]

    def state_vector(self):
        vector = 0
        for entry in range(self.entries):
            if self.valid[entry]:
                vector |= 1 << entry
            if self.returned[entry]:
                vector |= 1 << (self.entries + entry)
        return vector

    def load_state_vector(self, vector):
        for entry in range(self.entries):
            self.valid[entry] = bool((vector >> entry) & 1)
            self.returned[entry] = bool((vector >> (self.entries + entry)) & 1)


class FreezeGate:
    """Drops every tag presented at or after the first cycle discard is high."""

    def __init__(self):
        self.freeze_point = None

    def observe(self, cycle, discard):
        if discard and self.freeze_point is None:
            self.freeze_point = cycle

    def passes(self, cycle):
        return self.freeze_point is None or cycle < self.freeze_point


# ----------------------------------------------------------------------------
# Instruction capture
# ----------------------------------------------------------------------------
class InstructionCapture:
    def __init__(self):
        self.bitmap = 0
        self.instructions = {}

    def apply_cycle(self, issue=None, completions=()):
        for slot in completions:
            self.bitmap &= ~(1 << slot)
        if issue is not None:
            slot, inst = issue
            self.bitmap |= 1 << slot
            self.instructions[slot] = inst

    def in_flight(self, slot):
        return bool((self.bitmap >> slot) & 1)


def cut_cycle(freeze_point, cut_delay, idle, limit=None):
    """First cycle at least cut_delay after the freeze point with idle(cycle) high."""
    cycle = freeze_point + cut_delay
    while limit is None or cycle < limit:
        if idle(cycle):
            return cycle
        cycle += 1
    return None


# ----------------------------------------------------------------------------
# Save image and restore
# ----------------------------------------------------------------------------
def save_image(layout, scoreboard, bitmap, instructions):
    """Expected (value, mask) of every records, state, slot and bitmap line."""
    image = {}

    for k in range(layout.count["records"]):
        value = 0
        mask = 0
        for half in range(2):
            entry = 2 * k + half
            if entry in scoreboard.records:
                value |= (scoreboard.records[entry] & RECORD_MASK) << (256 * half)
                mask |= RECORD_MASK << (256 * half)
        image[layout.first["records"] + k] = (value, mask)

    vector = scoreboard.state_vector()
    for k in range(layout.count["state"]):
        image[layout.first["state"] + k] = ((vector >> (LINE_BITS * k)) & LINE_MASK, LINE_MASK)

    # Only the fields of in-flight slots are defined, but every field's top 32 bits are zero.
    for k in range(layout.count["slots"]):
        value = 0
        mask = 0
        for field in range(4):
            slot = 4 * k + field
            known = (bitmap >> slot) & 1 and slot in instructions
            if known:
                value |= (instructions[slot] & INST_MASK) << (128 * field)
                mask |= SLOT_FIELD_MASK << (128 * field)
            else:
                mask |= (SLOT_FIELD_MASK ^ INST_MASK) << (128 * field)
        image[layout.first["slots"] + k] = (value, mask)

    image[layout.bitmap_line()] = (bitmap & mask_bits(SLOTS), LINE_MASK)
    return image


def restore_image(layout, read_line):
    """Scoreboard, bitmap and in-flight instructions rebuilt from a save area."""
    scoreboard = Scoreboard(layout.entries)
    for k in range(layout.count["records"]):
        line = read_line(layout.first["records"] + k)
        scoreboard.records[2 * k] = line & RECORD_MASK
        scoreboard.records[2 * k + 1] = (line >> 256) & RECORD_MASK

    vector = 0
    for k in range(layout.count["state"]):
        vector |= read_line(layout.first["state"] + k) << (LINE_BITS * k)
    scoreboard.load_state_vector(vector)

    bitmap = read_line(layout.bitmap_line()) & mask_bits(SLOTS)
    instructions = {}
    for slot in range(SLOTS):
        if (bitmap >> slot) & 1:
            line, offset = layout.slot_place(slot)
            instructions[slot] = (read_line(line) >> offset) & INST_MASK
    return scoreboard, bitmap, instructions


# ----------------------------------------------------------------------------
# Command state machine
# ----------------------------------------------------------------------------
class Engine:
    def __init__(self):
        self.state = RUN
        self.base = 0
        self.active_base = None
        self.active_tag = None
        self.cut_delay = CUT_DELAY_RESET
        self.last_error = 0

    def _error(self, tag, code):
        self.last_error = code
        return encode_event(EVT_ERROR, tag, self.state, code)

    def execute(self, word):
        """Run one packet; returns its immediate events and 'save', 'restore' or None."""
        if self.state not in (RUN, STOPPED):
            raise RuntimeError("packet executed while a command runs")
        packet = decode_packet(word)

        if packet.op == OP_SET_BASE:
            self.base = packet.arg & BASE_MASK
            return [], None

        if packet.op == OP_PREEMPT:
            if self.state != RUN:
                return [self._error(packet.tag, ERR_NOT_RUNNING)], None
            self.state = SAVING
            self.active_base = self.base
            self.active_tag = packet.tag
            return [], "save"

        if packet.op == OP_RESTORE:
            if self.state != STOPPED:
                return [self._error(packet.tag, ERR_NOT_STOPPED)], None
            self.state = RESTORING
            self.active_base = self.base
            self.active_tag = packet.tag
            return [], "restore"

        if packet.op == OP_STATUS:
            return [encode_event(EVT_STATUS, packet.tag, self.state, 0, self.last_error)], None

        if packet.op == OP_CONFIG:
            register = (packet.arg >> 40) & 0xFF
            if register != REG_CUT_DELAY:
                return [self._error(packet.tag, ERR_BAD_REGISTER)], None
            self.cut_delay = packet.arg & 0xFF
            return [], None

        return [self._error(packet.tag, ERR_BAD_OPCODE)], None

    def finish_save(self, protocol_error):
        # The state field of a PROTOCOL error is the state after the PREEMPT.
        self.state = STOPPED
        events = []
        if protocol_error:
            events.append(self._error(self.active_tag, ERR_PROTOCOL))
        events.append(encode_event(EVT_SAVE_DONE, self.active_tag, self.state))
        return events

    def reject_header(self):
        self.state = STOPPED
        return [self._error(self.active_tag, ERR_BAD_HEADER)]

    def finish_restore(self):
        self.state = RUN
        return [encode_event(EVT_RESTORE_DONE, self.active_tag, self.state)]


# ----------------------------------------------------------------------------
# Trace parsing
# ----------------------------------------------------------------------------
HEX = {"addr": 11, "line": 128, "record": 64, "inst": 24, "packet": 16, "event": 8}

TRACE_FORMATS = {
    "REC":      ("index", "record"),
    "RET":      ("index",),
    "DISCARD":  ("bit",),
    "STOPACK":  ("bit",),
    "CMPLIDLE": ("bit",),
    "ISSUE":    ("slot", "inst"),
    "CMPL":     ("slot",),
    "MEMW":     ("addr", "line"),
    "MEMR":     ("addr",),
    "RPL":      ("index", "record"),
    "PKT":      ("packet",),
    "EVT":      ("event",),
}


class TraceError(Exception):
    pass


def parse_trace_line(text, entries):
    words = text.split()
    if len(words) < 3 or words[0] != "TRACE":
        raise TraceError("not a TRACE record")
    if not re.fullmatch(r"\d+", words[1]):
        raise TraceError(f"bad cycle '{words[1]}'")
    kind = words[2]
    if kind not in TRACE_FORMATS:
        raise TraceError(f"unknown record '{kind}'")
    fields = TRACE_FORMATS[kind]
    if len(words) != 3 + len(fields):
        raise TraceError(f"{kind} takes {len(fields)} fields")
    values = []
    for field, word in zip(fields, words[3:]):
        if field in HEX:
            if not re.fullmatch(r"[0-9a-f]{%d}" % HEX[field], word):
                raise TraceError(f"{kind} {field} '{word}' is not {HEX[field]} lower-case hex digits")
            values.append(int(word, 16))
        elif field == "bit":
            if word not in ("0", "1"):
                raise TraceError(f"{kind} value '{word}' is not 0 or 1")
            values.append(word == "1")
        else:
            if not re.fullmatch(r"\d+", word):
                raise TraceError(f"{kind} {field} '{word}' is not decimal")
            value = int(word)
            limit = entries if field == "index" else SLOTS
            if value >= limit:
                raise TraceError(f"{kind} {field} {value} out of range")
            values.append(value)
    return int(words[1]), kind, values


# ----------------------------------------------------------------------------
# Trace checker
# ----------------------------------------------------------------------------
class SaveRun:
    def __init__(self, base, line_no):
        self.base = base
        self.line_no = line_no
        self.invalid_header = None
        self.written = {}
        self.stream_start = None
        self.snapshot = None
        self.history = []
        self.late_completion = None
        self.protocol_record = None
        self.stop_ack_cycle = None


class RestoreRun:
    def __init__(self, base, line_no):
        self.base = base
        self.line_no = line_no
        self.header_read = False
        self.read = set()
        self.replaying = False
        self.expected = []
        self.next = 0
        self.last_cycle = None


class TraceChecker:
    MAX_MESSAGES = 25

    def __init__(self, entries=512):
        self.layout = Layout(entries)
        self.engine = Engine()
        self.scoreboard = Scoreboard(entries)
        self.capture = InstructionCapture()
        self.memory = {}
        self.pending = deque()
        self.expected_events = []
        self.observed_events = []
        self.errors = []
        self.stop_ack = False
        self.stop_ack_since = None
        self.discard = False
        self.idle_changes = []
        self.capture_blocked = False
        self.save = None
        self.restore = None
        self.freeze = FreezeGate()
        self.stats = {"saves": 0, "restores": 0, "refused": 0, "writes": 0, "reads": 0,
                      "replays": 0, "trace": 0}
        self.save_cycles = []

    def expect(self, events, packet_line, start=None, earliest=None):
        self.expected_events.extend((event, packet_line, start, earliest) for event in events)

    def error(self, line_no, message):
        self.errors.append(f"line {line_no}: {message}" if line_no else message)

    # ------------------------------------------------------------------------
    # Input
    # ------------------------------------------------------------------------
    def run(self, lines):
        group = []
        group_cycle = None
        for line_no, text in enumerate(lines, 1):
            if not text.startswith("TRACE"):
                continue
            self.stats["trace"] += 1
            try:
                cycle, kind, values = parse_trace_line(text, self.layout.entries)
            except TraceError as problem:
                self.error(line_no, f"cannot parse: {problem}: {text.strip()[:80]}")
                continue
            if group_cycle is not None and cycle < group_cycle:
                self.error(line_no, f"cycle {cycle} goes back from {group_cycle}")
                continue
            if group and cycle != group_cycle:
                self.cycle(group_cycle, group)
                group = []
            group_cycle = cycle
            group.append((line_no, kind, values))
        if group:
            self.cycle(group_cycle, group)
        return self.finish()

    # ------------------------------------------------------------------------
    # One clk_cu cycle
    # ------------------------------------------------------------------------
    def cycle(self, cycle, items):
        kinds = {}
        for line_no, kind, values in items:
            kinds.setdefault(kind, []).append((line_no, values))
        limits = {"REC": 1, "RET": 4, "ISSUE": 1, "CMPL": 2, "RPL": 1, "DISCARD": 1, "STOPACK": 1, "CMPLIDLE": 1}
        for kind, limit in limits.items():
            if len(kinds.get(kind, [])) > limit:
                self.error(kinds[kind][limit][0], f"more than {limit} {kind} in cycle {cycle}")
        if len(kinds.get("MEMW", [])) + len(kinds.get("MEMR", [])) > 1:
            self.error(items[0][0], f"more than one L1 request in cycle {cycle}")

        for line_no, (packet,) in kinds.get("PKT", []):
            self.pending.append((line_no, packet))

        for line_no, (value,) in kinds.get("CMPLIDLE", []):
            self.idle_changes.append((cycle, value))
        for line_no, (value,) in kinds.get("STOPACK", []):
            self.stop_ack_change(line_no, cycle, value)
        for line_no, (value,) in kinds.get("DISCARD", []):
            self.discard_change(line_no, cycle, value)

        self.scoreboard_cycle(cycle, kinds)
        self.capture_cycle(cycle, kinds)

        for line_no, kind, values in items:
            if kind == "MEMW":
                self.mem_write(line_no, cycle, *values)
            elif kind == "MEMR":
                self.mem_read(line_no, cycle, *values)
            elif kind == "RPL":
                self.replay(line_no, cycle, *values)
            elif kind == "EVT":
                self.observed_events.append((line_no, values[0], cycle))

    def stop_ack_change(self, line_no, cycle, value):
        if value == self.stop_ack:
            return
        if value:
            if self.save is None and self.restore is None and self.engine.state == RUN:
                self.start("save", line_no)
            self.stop_ack = value
            self.stop_ack_since = cycle
            if self.save is not None and self.save.stop_ack_cycle is None:
                self.save.stop_ack_cycle = cycle
            return
        self.stop_ack = value
        if self.restore is not None:
            self.restore_stop_ack_fall(line_no, cycle)
        else:
            self.error(line_no, "iss_stop_ack fell outside a restore")

    def discard_change(self, line_no, cycle, value):
        if value == self.discard:
            return
        self.discard = value
        if value:
            if self.save is None and self.restore is None and self.engine.state == RUN:
                self.start("save", line_no)
            if self.save is None:
                self.error(line_no, "lsu_ret_discard rose outside a save")
                return
            if not self.stop_ack:
                self.error(line_no, "lsu_ret_discard rose before iss_stop_ack")
            self.freeze = FreezeGate()
            self.freeze.observe(cycle, True)
            return
        if self.restore is not None and self.restore.header_read:
            self.restore_discard_fall(line_no, cycle)
        else:
            self.error(line_no, "lsu_ret_discard fell outside a restore")

    def scoreboard_cycle(self, cycle, kinds):
        tags = [values[0] for _, values in kinds.get("RET", [])]
        record = None
        # A record in the first cycle of iss_stop_ack is not yet after it.
        for line_no, (index, data) in kinds.get("REC", []):
            if not self.stop_ack or cycle == self.stop_ack_since:
                record = (index, data)
            elif self.save is not None and self.save.protocol_record is None:
                self.save.protocol_record = line_no
        self.scoreboard.apply_cycle(record, tags, discard=self.discard)

    def capture_cycle(self, cycle, kinds):
        issue = None
        for line_no, (slot, inst) in kinds.get("ISSUE", []):
            issue = (slot, inst)
        completions = [values[0] for _, values in kinds.get("CMPL", [])]
        if issue is None and not completions:
            return
        save = self.save
        if self.capture_blocked:
            completions = []
        if save is not None and save.stream_start is not None and completions:
            if save.late_completion is None:
                save.late_completion = kinds["CMPL"][0][0]
        tracking = (save is not None and self.freeze.freeze_point is not None
                    and save.stream_start is None
                    and cycle >= self.freeze.freeze_point + self.engine.cut_delay)
        if tracking and save.snapshot is None:
            save.snapshot = self.capture.bitmap
        self.capture.apply_cycle(issue, completions)
        if tracking:
            save.history.append((cycle, self.capture.bitmap, bool(completions)))

    # ------------------------------------------------------------------------
    # Command dispatch
    # ------------------------------------------------------------------------
    def start(self, kind, line_no):
        while self.pending:
            packet_line, word = self.pending.popleft()
            events, action = self.engine.execute(word)
            self.expect(events, packet_line)
            if action == "save":
                self.save = SaveRun(self.engine.active_base, packet_line)
                self.freeze = FreezeGate()
                return kind == "save"
            if action == "restore":
                self.restore = RestoreRun(self.engine.active_base, packet_line)
                return kind == "restore"
        self.error(line_no, f"{kind} activity with no command to run")
        return False

    def drain(self):
        while self.pending and self.save is None and self.restore is None:
            packet_line, word = self.pending.popleft()
            events, action = self.engine.execute(word)
            self.expect(events, packet_line)
            if action == "save":
                self.error(packet_line, "PREEMPT accepted in RUN but no save followed")
            elif action == "restore":
                self.error(packet_line, "RESTORE accepted in STOPPED but no header read followed")

    # ------------------------------------------------------------------------
    # Save
    # ------------------------------------------------------------------------
    def locate(self, line_no, base, addr, kind):
        if addr & (LINE_BYTES - 1):
            self.error(line_no, f"{kind} address {addr:011x} is not line aligned")
            return None, None, None
        line = (addr - base) // LINE_BYTES
        if addr < base or line >= self.layout.lines:
            self.error(line_no, f"{kind} address {addr:011x} is outside the save area at {base:011x}")
            return None, None, None
        segment, offset = self.layout.segment_of(line)
        return line, segment, offset

    def mem_write(self, line_no, cycle, addr, data):
        self.stats["writes"] += 1
        if self.save is None:
            if self.restore is not None or self.engine.state != RUN or not self.start("save", line_no):
                self.error(line_no, "MEMW outside a save")
                return
        save = self.save
        line, segment, offset = self.locate(line_no, save.base, addr, "MEMW")
        if line is None:
            return
        self.memory[addr >> 6] = data

        if segment == "header":
            if save.invalid_header is None:
                save.invalid_header = (line_no, cycle)
                if save.written:
                    self.error(line_no, "invalid header is not the first write of the save")
                if data != self.layout.header(False):
                    self.error(line_no, f"invalid header {data:x}, expected {self.layout.header(False):x}")
            else:
                if data != self.layout.header(True):
                    self.error(line_no, f"valid header {data:x}, expected {self.layout.header(True):x}")
                self.finish_save(line_no, cycle)
            return

        if save.invalid_header is None:
            self.error(line_no, f"{segment} line written before the invalid header")
        if line in save.written:
            self.error(line_no, f"{segment} line {offset} written twice (first at line {save.written[line][0]})")
            return
        save.written[line] = (line_no, cycle, data)

        freeze_point = self.freeze.freeze_point
        if segment in ("records", "state") and (freeze_point is None or cycle < freeze_point):
            self.error(line_no, f"{segment} line written before the freeze point")
        if segment in ("regfile", "warp", "bitmap") and save.stream_start is None:
            save.stream_start = cycle
            if freeze_point is None or cycle <= freeze_point + self.engine.cut_delay:
                self.error(line_no, f"{segment} line written before the earliest cut")
            if save.snapshot is None:
                save.snapshot = self.capture.bitmap

    def choose_cut(self, save, observed_bitmap):
        """Bitmap at the cut and whether a completion came after it."""
        candidates = [(save.snapshot, None, any(h[2] for h in save.history))]
        for position, (cycle, bitmap, _) in enumerate(save.history):
            later = any(h[2] for h in save.history[position + 1:])
            candidates.append((bitmap, cycle, later))

        if self.idle_changes and self.freeze.freeze_point is not None:
            def idle(at):
                level = False
                for change_cycle, value in self.idle_changes:
                    if change_cycle > at:
                        break
                    level = value
                return level
            cut = cut_cycle(self.freeze.freeze_point, self.engine.cut_delay, idle, save.stream_start)
            if cut is None:
                self.error(save.line_no, "no cut (iss_cmpl_idle high) before the register-file stream")
                return candidates[0][0], False
            chosen = candidates[0]
            for candidate in candidates[1:]:
                if candidate[1] <= cut:
                    chosen = candidate
            return chosen[0], chosen[2]

        matching = [candidate for candidate in candidates if candidate[0] == observed_bitmap]
        if not matching:
            return candidates[0][0], candidates[0][2]
        outcomes = {candidate[2] for candidate in matching}
        if len(outcomes) > 1:
            self.error(save.line_no, "the cut cannot be placed from this trace (no CMPLIDLE), "
                                     "so a PROTOCOL error is undecided")
        return matching[0][0], matching[0][2]

    def finish_save(self, line_no, cycle):
        save = self.save
        layout = self.layout
        if self.freeze.freeze_point is None:
            self.error(line_no, "save finished without a freeze point")
        if save.stream_start is None:
            self.error(line_no, "save finished without a register-file stream")
            save.snapshot = self.capture.bitmap

        bitmap_line = layout.bitmap_line()
        observed = save.written.get(bitmap_line, (0, 0, None))[2]
        bitmap, late = self.choose_cut(save, observed)
        protocol = late or save.late_completion is not None or save.protocol_record is not None

        image = save_image(layout, self.scoreboard, bitmap, self.capture.instructions)
        for line in range(1, layout.lines):
            if line not in save.written:
                continue
            segment, offset = layout.segment_of(line)
            if line not in image:
                continue
            expected, mask = image[line]
            write_line, _, data = save.written[line]
            if (data ^ expected) & mask:
                self.error(write_line, self.describe_mismatch(segment, offset, data, expected, mask))

        missing = layout.lines - 1 - len(save.written)
        if missing:
            absent = [name for name in Layout.SEGMENTS[1:]
                      if any(layout.first[name] + k not in save.written for k in range(layout.count[name]))]
            self.error(line_no, f"valid header written with {missing} body lines missing ({', '.join(absent)})")

        if save.stop_ack_cycle is None:
            self.error(line_no, "save finished without iss_stop_ack")
        events = self.engine.finish_save(protocol)
        self.expect(events[:-1], save.line_no)
        self.expect(events[-1:], save.line_no, start=save.stop_ack_cycle, earliest=cycle + 1)
        self.capture.bitmap = bitmap
        self.capture_blocked = True
        self.stats["saves"] += 1
        self.save = None

    def describe_mismatch(self, segment, offset, data, expected, mask):
        difference = (data ^ expected) & mask
        bit = (difference & -difference).bit_length() - 1
        if segment == "records":
            entry = 2 * offset + bit // 256
            place = f"entry {entry}"
            width, start = 256, 256 * (bit // 256)
        elif segment == "state":
            vector_bit = LINE_BITS * offset + bit
            if vector_bit < self.layout.entries:
                place = f"valid of entry {vector_bit}"
            elif vector_bit < 2 * self.layout.entries:
                place = f"returned of entry {vector_bit - self.layout.entries}"
            else:
                place = f"padding bit {bit}"
            width, start = 1, bit
        elif segment == "slots":
            place = f"slot {4 * offset + bit // 128}"
            width, start = 128, 128 * (bit // 128)
        else:
            place = f"slot {bit}" if bit < SLOTS else f"padding bit {bit}"
            width, start = 1, bit
        got = (data >> start) & mask_bits(width)
        want = (expected >> start) & mask_bits(width)
        digits = max(1, width // 4)
        return f"{segment} line {offset}, {place}: wrote {got:0{digits}x}, expected {want:0{digits}x}"

    # ------------------------------------------------------------------------
    # Restore
    # ------------------------------------------------------------------------
    def read_line(self, base, line):
        return self.memory.get((base >> 6) + line, 0)

    def mem_read(self, line_no, cycle, addr):
        self.stats["reads"] += 1
        if self.restore is None:
            if self.save is not None or self.engine.state != STOPPED or not self.start("restore", line_no):
                self.error(line_no, "MEMR outside a restore")
                return
        restore = self.restore
        line, segment, offset = self.locate(line_no, restore.base, addr, "MEMR")
        if line is None:
            return
        if not restore.header_read:
            if segment != "header":
                self.error(line_no, f"{segment} line read before the header")
                return
            restore.header_read = True
            if not self.layout.header_accepted(self.read_line(restore.base, 0)):
                events = self.engine.reject_header()
                self.expect(events, restore.line_no)
                self.stats["refused"] += 1
                self.restore = None
            return
        if segment == "header" or line in restore.read:
            self.error(line_no, f"{segment} line {offset} read twice")
            return
        if restore.replaying:
            self.error(line_no, "MEMR after lsu_ret_discard fell")
        restore.read.add(line)

    def restore_discard_fall(self, line_no, cycle):
        restore = self.restore
        unread = self.layout.lines - 1 - len(restore.read)
        if unread:
            self.error(line_no, f"lsu_ret_discard fell with {unread} save-area lines not read")
        scoreboard, bitmap, instructions = restore_image(
            self.layout, lambda line: self.read_line(restore.base, line))
        self.scoreboard = scoreboard
        self.capture.bitmap = bitmap
        self.capture.instructions = instructions
        self.capture_blocked = False
        self.freeze = FreezeGate()
        restore.expected = scoreboard.replay_order()
        restore.replaying = True

    def replay(self, line_no, cycle, index, data):
        self.stats["replays"] += 1
        restore = self.restore
        if restore is None or not restore.replaying:
            self.error(line_no, f"replay of entry {index} outside the replay phase of a restore")
            return
        if restore.next >= len(restore.expected):
            self.error(line_no, f"replay of entry {index} beyond the {len(restore.expected)} outstanding")
            return
        entry = restore.expected[restore.next]
        restore.next += 1
        if index != entry:
            self.error(line_no, f"replay {restore.next - 1} is entry {index}, expected entry {entry}")
        elif data != self.scoreboard.records.get(entry):
            self.error(line_no, f"replay of entry {entry} carries {data:064x}, "
                                f"expected {self.scoreboard.records.get(entry, 0):064x}")
        restore.last_cycle = cycle

    def restore_stop_ack_fall(self, line_no, cycle):
        restore = self.restore
        if not restore.replaying:
            self.error(line_no, "iss_stop_ack fell before lsu_ret_discard fell")
        elif restore.next != len(restore.expected):
            self.error(line_no, f"iss_stop_ack fell after {restore.next} of {len(restore.expected)} replays")
        self.expect(self.engine.finish_restore(), restore.line_no, earliest=cycle)
        self.stats["restores"] += 1
        self.restore = None
        self.capture_blocked = False

    # ------------------------------------------------------------------------
    # Result
    # ------------------------------------------------------------------------
    def finish(self):
        if self.save is not None:
            self.error(self.save.line_no, "trace ends inside a save")
        if self.restore is not None:
            self.error(self.restore.line_no, "trace ends inside a restore")
        if self.save is None and self.restore is None:
            self.drain()

        for position in range(max(len(self.expected_events), len(self.observed_events))):
            if position >= len(self.observed_events):
                event, packet_line, _, _ = self.expected_events[position]
                self.error(packet_line, f"expected event {describe_event(event)} never seen")
            elif position >= len(self.expected_events):
                line_no, event, _ = self.observed_events[position]
                self.error(line_no, f"unexpected event {describe_event(event)}")
            else:
                line_no, event, cycle = self.observed_events[position]
                expected, _, start, earliest = self.expected_events[position]
                if event != expected:
                    self.error(line_no, f"event {describe_event(event)}, expected {describe_event(expected)}")
                elif earliest is not None and cycle < earliest:
                    self.error(line_no, f"event {describe_event(event)} taken in cycle {cycle}, "
                                        f"before cycle {earliest} that it must follow")
                elif start is not None:
                    self.save_cycles.append(cycle - start)

        if self.stats["trace"] == 0:
            self.error(0, "no TRACE lines in the input")
        elif not (self.stats["writes"] or self.stats["reads"] or self.stats["replays"] or self.observed_events):
            self.error(0, "trace has no MEMW, MEMR, RPL or EVT line to check")
        return not self.errors

    def summary(self):
        verdict = "PASS" if not self.errors else "FAIL"
        stats = self.stats
        return (f"pre_model check {verdict}: {stats['trace']} trace lines, {stats['saves']} saves, "
                f"{stats['restores']} restores, {stats['refused']} refused, {stats['writes']} writes, "
                f"{stats['reads']} reads, {stats['replays']} replays, {len(self.observed_events)} events, "
                f"longest save {max(self.save_cycles, default=0)} cycles to SAVE_DONE taken, "
                f"{len(self.errors)} errors (SB_ENTRIES {self.layout.entries})")


def main(argv):
    usage = "usage: pre_model.py check [--entries N] < trace"
    if len(argv) < 2 or argv[1] != "check":
        print(usage, file=sys.stderr)
        return 2
    entries = 512
    arguments = argv[2:]
    if arguments[:1] == ["--entries"] and len(arguments) == 2 and arguments[1].isdigit():
        entries = int(arguments[1])
    elif arguments:
        print(usage, file=sys.stderr)
        return 2

    checker = TraceChecker(entries)
    passed = checker.run(sys.stdin)
    for message in checker.errors[:TraceChecker.MAX_MESSAGES]:
        print(message)
    if len(checker.errors) > TraceChecker.MAX_MESSAGES:
        print(f"... {len(checker.errors) - TraceChecker.MAX_MESSAGES} more errors")
    print(checker.summary())
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
