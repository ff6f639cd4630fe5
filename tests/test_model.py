# ----------------------------------------------------------------------------
# test_model.py : reference model and trace checker tests
# ----------------------------------------------------------------------------

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import pre_model as pm  # noqa: E402

MODEL = ROOT / "model" / "pre_model.py"


# ----------------------------------------------------------------------------
# Save-area layout
# ----------------------------------------------------------------------------
def test_layout_at_512_matches_the_table():
    layout = pm.Layout(512)
    first = [layout.first[name] for name in pm.Layout.SEGMENTS]
    assert first == [0, 1, 4097, 4353, 4355, 4419, 4420]
    assert layout.lines == 4436
    assert layout.index_width == 9
    assert layout.record_banks == 8


@pytest.mark.parametrize("entries, lines, state_lines, index_width", [
    (448, 4404, 2, 9),
    (512, 4436, 2, 9),
    (576, 4469, 3, 10),
    (640, 4501, 3, 10),
])
def test_layout_sizes(entries, lines, state_lines, index_width):
    layout = pm.Layout(entries)
    assert layout.lines == lines
    assert layout.count["records"] == entries // 2
    assert layout.count["state"] == state_lines
    assert layout.index_width == index_width
    assert layout.first["slots"] == 1 + 4096 + entries // 2 + state_lines


@pytest.mark.parametrize("entries", [384, 500, 704])
def test_layout_rejects_other_sizes(entries):
    with pytest.raises(ValueError):
        pm.Layout(entries)


def test_field_places_at_512():
    layout = pm.Layout(512)
    assert layout.regfile_line(0, 0) == 1
    assert layout.regfile_line(2047, 1) == 4096
    assert layout.record_place(0) == (4097, 0)
    assert layout.record_place(7) == (4100, 256)
    assert layout.record_place(511) == (4352, 256)
    assert layout.valid_place(511) == (4353, 511)
    assert layout.returned_place(0) == (4354, 0)
    assert layout.slot_place(6) == (4356, 256)
    assert layout.slot_place(255) == (4418, 384)
    assert layout.bitmap_line() == 4419
    assert layout.warp_place(13) == (4421, 320)
    assert layout.warp_place(127) == (4435, 448)
    assert layout.address(0x7000, 4435) == 0x7000 + 0x454C0
    assert layout.segment_of(4435) == ("warp", 15)
    assert layout.segment_of(4436) == (None, None)


def test_field_places_at_odd_sizes():
    layout = pm.Layout(448)
    assert layout.first["state"] == 4321
    assert layout.valid_place(447) == (4321, 447)
    assert layout.returned_place(0) == (4321, 448)
    assert layout.returned_place(100) == (4322, 36)
    assert layout.bitmap_line() == 4387

    layout = pm.Layout(576)
    assert layout.first["state"] == 4385
    assert layout.returned_place(0) == (4386, 64)
    assert layout.returned_place(575) == (4387, 127)
    assert layout.record_place(575) == (4384, 256)


def test_header_lines():
    layout = pm.Layout(512)
    valid = layout.header(True)
    assert valid == (1 << 64) | (4436 << 48) | (512 << 32) | 0x53505245
    assert layout.header(False) == valid & ~0xFFFFFFFF
    assert layout.header_accepted(valid)
    assert not layout.header_accepted(layout.header(False))
    assert not layout.header_accepted(0)
    assert not layout.header_accepted(pm.Layout(448).header(True))
    assert not layout.header_accepted(valid ^ (1 << 64))
    assert pm.Layout(640).header(True) >> 48 & 0xFFFF == 4501


# ----------------------------------------------------------------------------
# Packets and events
# ----------------------------------------------------------------------------
def test_packet_fields():
    word = pm.encode_packet(pm.OP_CONFIG, 0xA5, (0 << 40) | 20)
    assert word == 0x50A5_0000_0000_0014
    assert pm.decode_packet(word) == pm.Packet(5, 0xA5, 20, 0)
    assert pm.decode_packet(0x1F12_0000_1234_5000) == pm.Packet(1, 0x12, 0x1234_5000, 0xF)


def test_event_fields():
    word = pm.encode_event(pm.EVT_ERROR, 0x3C, pm.STOPPED, pm.ERR_NOT_RUNNING, 0)
    assert word == 0x33C2_0200
    assert pm.decode_event(0x4071_0005) == pm.Event(4, 7, 1, 0, 5)


# ----------------------------------------------------------------------------
# Command state machine
# ----------------------------------------------------------------------------
def test_commands_and_errors():
    engine = pm.Engine()
    assert engine.execute(pm.encode_packet(pm.OP_SET_BASE, 1, 0x12_3456_7FFF)) == ([], None)
    assert engine.base == 0x12_3456_7000

    events, action = engine.execute(pm.encode_packet(pm.OP_RESTORE, 2))
    assert action is None
    assert events == [pm.encode_event(pm.EVT_ERROR, 2, pm.RUN, pm.ERR_NOT_STOPPED)]

    assert engine.execute(pm.encode_packet(pm.OP_STATUS, 3)) == \
        ([pm.encode_event(pm.EVT_STATUS, 3, pm.RUN, 0, pm.ERR_NOT_STOPPED)], None)

    assert engine.execute(pm.encode_packet(pm.OP_PREEMPT, 4)) == ([], "save")
    assert engine.state == pm.SAVING
    assert engine.active_base == 0x12_3456_7000
    assert engine.finish_save(False) == [pm.encode_event(pm.EVT_SAVE_DONE, 4, pm.STOPPED)]

    events, _ = engine.execute(pm.encode_packet(pm.OP_PREEMPT, 6))
    assert events == [pm.encode_event(pm.EVT_ERROR, 6, pm.STOPPED, pm.ERR_NOT_RUNNING)]

    events, _ = engine.execute(pm.encode_packet(9, 7))
    assert events == [pm.encode_event(pm.EVT_ERROR, 7, pm.STOPPED, pm.ERR_BAD_OPCODE)]

    events, _ = engine.execute(pm.encode_packet(pm.OP_CONFIG, 8, (1 << 40) | 3))
    assert events == [pm.encode_event(pm.EVT_ERROR, 8, pm.STOPPED, pm.ERR_BAD_REGISTER)]
    assert engine.cut_delay == 12

    assert engine.execute(pm.encode_packet(pm.OP_CONFIG, 9, 30)) == ([], None)
    assert engine.cut_delay == 30

    assert engine.execute(pm.encode_packet(pm.OP_RESTORE, 10)) == ([], "restore")
    assert engine.state == pm.RESTORING
    assert engine.reject_header() == [pm.encode_event(pm.EVT_ERROR, 10, pm.STOPPED, pm.ERR_BAD_HEADER)]

    engine.execute(pm.encode_packet(pm.OP_RESTORE, 11))
    assert engine.finish_restore() == [pm.encode_event(pm.EVT_RESTORE_DONE, 11, pm.RUN)]
    assert engine.execute(pm.encode_packet(pm.OP_STATUS, 12))[0] == \
        [pm.encode_event(pm.EVT_STATUS, 12, pm.RUN, 0, pm.ERR_BAD_HEADER)]


def test_protocol_error_precedes_save_done():
    engine = pm.Engine()
    engine.execute(pm.encode_packet(pm.OP_PREEMPT, 0x21))
    assert engine.finish_save(True) == [
        pm.encode_event(pm.EVT_ERROR, 0x21, pm.STOPPED, pm.ERR_PROTOCOL),
        pm.encode_event(pm.EVT_SAVE_DONE, 0x21, pm.STOPPED),
    ]
    assert engine.last_error == pm.ERR_PROTOCOL


# ----------------------------------------------------------------------------
# Scoreboard, freeze and bitmap
# ----------------------------------------------------------------------------
def test_record_and_tag():
    board = pm.Scoreboard(512)
    board.apply_cycle(record=(5, 0xAB))
    assert board.outstanding(5)
    board.apply_cycle(tags=[5])
    assert board.valid[5] and board.returned[5] and not board.outstanding(5)
    board.apply_cycle(record=(5, 0xCD))
    assert board.outstanding(5) and board.records[5] == 0xCD


def test_entry_reuse_tag_then_record():
    board = pm.Scoreboard(512)
    board.apply_cycle(record=(17, 1))
    board.apply_cycle(tags=[17])
    board.apply_cycle(record=(17, 2))
    assert board.outstanding(17)
    assert board.replay_order() == [17]


def test_record_wins_over_same_cycle_tag():
    board = pm.Scoreboard(512)
    board.apply_cycle(record=(17, 1))
    board.apply_cycle(record=(17, 2), tags=[17, 3])
    assert board.outstanding(17)
    assert board.returned[3] and not board.valid[3]


def test_four_tags_and_duplicates():
    board = pm.Scoreboard(512)
    for entry in (1, 2, 3, 4):
        board.apply_cycle(record=(entry, entry))
    board.apply_cycle(tags=[1, 2, 2, 4])
    assert board.replay_order() == [3]


def test_freeze_at_the_port():
    checker = pm.TraceChecker(512)
    checker.pending.append((1, pm.encode_packet(pm.OP_PREEMPT, 1)))
    lines = [
        "TRACE 1 REC 10 " + "0" * 63 + "1",
        "TRACE 2 REC 11 " + "0" * 63 + "2",
        "TRACE 3 REC 12 " + "0" * 63 + "3",
        "TRACE 5 STOPACK 1",
        "TRACE 7 RET 10",
        "TRACE 8 DISCARD 1",
        "TRACE 8 RET 11",
        "TRACE 9 RET 12",
    ]
    for text in lines:
        checker.cycle(*split(text))
    assert checker.freeze.freeze_point == 8
    assert checker.scoreboard.replay_order() == [11, 12]


def split(text):
    cycle, kind, values = pm.parse_trace_line(text, 512)
    return cycle, [(0, kind, values)]


def test_freeze_gate():
    gate = pm.FreezeGate()
    gate.observe(4, False)
    assert gate.passes(100)
    gate.observe(5, True)
    gate.observe(6, True)
    assert gate.freeze_point == 5
    assert gate.passes(4) and not gate.passes(5) and not gate.passes(9)


def test_replay_order_is_index_order():
    board = pm.Scoreboard(448)
    for entry in (400, 3, 447, 0, 200):
        board.apply_cycle(record=(entry, entry))
    board.apply_cycle(tags=[200])
    assert board.replay_order() == [0, 3, 400, 447]


def test_issue_wins_over_same_cycle_completion():
    capture = pm.InstructionCapture()
    capture.apply_cycle(issue=(9, 0x111))
    capture.apply_cycle(issue=(9, 0x222), completions=[9])
    assert capture.in_flight(9) and capture.instructions[9] == 0x222
    capture.apply_cycle(completions=[9, 10])
    assert not capture.in_flight(9)


def test_cut_rule():
    busy = {40, 41, 42}
    assert pm.cut_cycle(28, 12, lambda cycle: cycle not in busy) == 43
    assert pm.cut_cycle(28, 12, lambda cycle: True) == 40
    assert pm.cut_cycle(28, 12, lambda cycle: cycle >= 10) == 40
    assert pm.cut_cycle(28, 0, lambda cycle: cycle > 30) == 31
    assert pm.cut_cycle(28, 12, lambda cycle: False, limit=60) is None


# ----------------------------------------------------------------------------
# Save image
# ----------------------------------------------------------------------------
def test_save_image_fields():
    layout = pm.Layout(512)
    board = pm.Scoreboard(512)
    board.apply_cycle(record=(3, 0xAAAA))
    board.apply_cycle(record=(510, 0xBBBB))
    board.apply_cycle(tags=[510])
    image = pm.save_image(layout, board, bitmap=(1 << 6) | (1 << 255), instructions={6: 0x66, 5: 0x55, 255: 0xFF})

    value, mask = image[4098]
    assert (value, mask) == (0xAAAA << 256, pm.RECORD_MASK << 256)
    assert image[4097] == (0, 0)
    assert image[4352][0] == 0xBBBB
    assert image[4353] == ((1 << 3) | (1 << 510), pm.LINE_MASK)
    assert image[4354] == (1 << 510, pm.LINE_MASK)

    value, mask = image[4356]
    assert value == 0x66 << 256
    assert mask >> 256 & pm.SLOT_FIELD_MASK == pm.SLOT_FIELD_MASK
    assert mask >> 128 & pm.SLOT_FIELD_MASK == pm.SLOT_FIELD_MASK ^ pm.INST_MASK
    assert image[4418][0] == 0xFF << 384
    assert image[4419] == ((1 << 6) | (1 << 255), pm.LINE_MASK)


def test_state_padding_at_448_is_zero_and_checked():
    layout = pm.Layout(448)
    board = pm.Scoreboard(448)
    board.apply_cycle(record=(447, 1))
    board.apply_cycle(tags=[447])
    image = pm.save_image(layout, board, 0, {})
    assert image[4321] == (1 << 447, pm.LINE_MASK)
    assert image[4322] == (1 << 383, pm.LINE_MASK)


# ----------------------------------------------------------------------------
# Trace generator written from the save-area table, not from the model
# ----------------------------------------------------------------------------
def hex_of(value, digits):
    return format(value, f"0{digits}x")


class Session:
    """Port trace of an engine that saves and restores exactly as specified."""

    BASE = 0x0_4000_0000

    def __init__(self, entries=512, variants=()):
        self.entries = entries
        self.variants = set(variants)
        self.lines = []
        self.records_first = 4097
        self.state_first = 4097 + entries // 2
        self.state_lines = -(-2 * entries // 512)
        self.slots_first = self.state_first + self.state_lines
        self.bitmap_line = self.slots_first + 64
        self.warp_first = self.bitmap_line + 1
        self.total = self.warp_first + 16
        self.high = entries - 12

    def put(self, cycle, kind, *fields):
        self.lines.append(" ".join(["TRACE", str(cycle), kind] + [str(field) for field in fields]))

    def record(self, tag):
        return (tag << 36) | (0x1234 + tag)

    def header(self, valid):
        magic = 0x53505245 if valid else 0
        return magic | (self.entries << 32) | (self.total << 48) | (1 << 64)

    def memw(self, cycle, line, data):
        self.put(cycle, "MEMW", hex_of(self.BASE + 64 * line, 11), hex_of(data, 128))

    def build(self):
        high = self.high
        records = {}
        put = self.put

        # normal operation
        if "idle" in self.variants:
            put(1, "CMPLIDLE", 1)
        if "never_idle" in self.variants:
            put(1, "CMPLIDLE", 0)
        put(1, "REC", 3, hex_of(self.record(1), 64))
        put(1, "ISSUE", 5, hex_of(0x5555, 24))
        put(2, "REC", 17, hex_of(self.record(2), 64))
        put(2, "ISSUE", 6, hex_of(0x6666, 24))
        put(3, "REC", high, hex_of(self.record(3), 64))
        put(3, "RET", 17)
        put(3, "ISSUE", 200, hex_of(0xC8C8, 24))
        put(4, "REC", 3, hex_of(self.record(4), 64))
        put(4, "RET", 3)
        put(4, "ISSUE", 6, hex_of(0x6E6E, 24))
        put(4, "CMPL", 6)
        put(5, "RET", 40)
        put(6, "REC", 41, hex_of(self.record(6), 64))
        put(7, "RET", 41)
        put(8, "REC", 41, hex_of(self.record(8), 64))
        put(9, "REC", 100, hex_of(self.record(9), 64))
        records.update({3: self.record(4), 17: self.record(2), high: self.record(3),
                        41: self.record(8), 100: self.record(9)})
        put(10, "PKT", hex_of(pm.encode_packet(1, 0, self.BASE), 16))
        put(11, "PKT", hex_of(pm.encode_packet(2, 7, 0), 16))

        # save
        self.memw(20, 0, self.header(False))
        put(25, "STOPACK", 1)
        if "record_at_stop" in self.variants:
            put(25, "REC", 60, hex_of(self.record(60), 64))
            records[60] = self.record(60)
        if "record_after_stop" in self.variants:
            put(26, "REC", 60, hex_of(self.record(60), 64))
        put(27, "RET", 100)
        put(28, "DISCARD", 1)
        put(28, "RET", high)
        put(29, "RET", 3)
        put(30, "CMPL", 5)

        valid = {3, 17, high, 41, 100} | ({60} if "record_at_stop" in self.variants else set())
        returned = {17, 40, 100}
        if "tag_at_freeze" in self.variants:
            returned.add(high)
        in_flight = {6: 0x6E6E, 200: 0xC8C8}

        cycle = 31
        for k in range(self.entries // 2):
            line = records.get(2 * k, 0) | (records.get(2 * k + 1, 0) << 256)
            if "wrong_record" in self.variants and 2 * k + 1 == 41:
                line ^= 1 << (256 + 40)
            self.memw(cycle, self.records_first + k, line)
            cycle += 1
        vector = sum(1 << e for e in valid) | sum(1 << (self.entries + e) for e in returned)
        for k in range(self.state_lines):
            self.memw(cycle, self.state_first + k, (vector >> (512 * k)) & ((1 << 512) - 1))
            cycle += 1

        body = []
        for row in range(2048):
            for half in range(2):
                body.append((1 + 2 * row + half, (row << 8 | half) * 0x0101_0101))
        for k in range(64):
            line = 0
            for field in range(4):
                slot = 4 * k + field
                line |= in_flight.get(slot, 0x5555 if slot == 5 else 0) << (128 * field)
            body.insert(40 + 50 * k, (self.slots_first + k, line))
        body.insert(7, (self.bitmap_line, sum(1 << slot for slot in in_flight)))
        for k in range(16):
            body.insert(3000 + k, (self.warp_first + k, 0xFACE << k))
        if "missing_line" in self.variants:
            body.pop(1000)
        for position, (line, data) in enumerate(body):
            self.memw(cycle, line, data)
            if position == 100 and "completion_after_cut" in self.variants:
                put(cycle, "CMPL", 200)
            cycle += 1
        self.memw(cycle + 30, 0, self.header(True))
        cycle += 40
        if "record_after_stop" in self.variants or "completion_after_cut" in self.variants:
            put(cycle, "EVT", hex_of(pm.encode_event(3, 7, 2, 5), 8))
        if "wrong_event" in self.variants:
            put(cycle + 1, "EVT", hex_of(pm.encode_event(1, 7, 1), 8))
        else:
            put(cycle + 1, "EVT", hex_of(pm.encode_event(1, 7, 2), 8))
        cycle += 10

        # refused restore
        error = 5 if self.variants & {"record_after_stop", "completion_after_cut"} else 0
        if "bad_header" in self.variants:
            other = self.BASE + 0x100_0000
            put(cycle, "PKT", hex_of(pm.encode_packet(1, 0, other), 16))
            put(cycle + 1, "PKT", hex_of(pm.encode_packet(3, 13, 0), 16))
            put(cycle + 10, "MEMR", hex_of(other, 11))
            put(cycle + 50, "EVT", hex_of(pm.encode_event(3, 13, 2, 4), 8))
            put(cycle + 51, "PKT", hex_of(pm.encode_packet(1, 0, self.BASE), 16))
            error = 4
            cycle += 60

        # status and restore
        put(cycle, "PKT", hex_of(pm.encode_packet(4, 9, 0), 16))
        put(cycle + 1, "PKT", hex_of(pm.encode_packet(3, 8, 0), 16))
        put(cycle + 20, "EVT", hex_of(pm.encode_event(4, 9, 2, 0, error), 8))
        cycle += 30
        for line in range(self.total):
            self.put(cycle, "MEMR", hex_of(self.BASE + 64 * line, 11))
            cycle += 1
        cycle += 40
        put(cycle, "DISCARD", 0)
        order = sorted(valid - returned)
        if "replay_swap" in self.variants:
            order[0], order[1] = order[1], order[0]
        for entry in order:
            cycle += 1
            put(cycle, "RPL", entry, hex_of(records[entry], 64))
        if "early_restore_done" in self.variants:
            put(cycle + 4, "EVT", hex_of(pm.encode_event(2, 8, 0), 8))
            put(cycle + 5, "STOPACK", 0)
        else:
            put(cycle + 5, "STOPACK", 0)
            put(cycle + 6, "EVT", hex_of(pm.encode_event(2, 8, 0), 8))

        # after the restore
        put(cycle + 10, "RET", 3)
        put(cycle + 12, "PKT", hex_of(pm.encode_packet(3, 11, 0), 16))
        put(cycle + 13, "PKT", hex_of(pm.encode_packet(4, 12, 0), 16))
        put(cycle + 30, "EVT", hex_of(pm.encode_event(3, 11, 0, 3), 8))
        put(cycle + 31, "EVT", hex_of(pm.encode_event(4, 12, 0, 0, 3), 8))
        return self.lines


def check(lines, entries=512):
    checker = pm.TraceChecker(entries)
    passed = checker.run(lines)
    return passed, checker


@pytest.mark.parametrize("entries", [448, 512, 576, 640])
def test_checker_passes_a_correct_session(entries):
    passed, checker = check(Session(entries).build(), entries)
    assert passed, checker.errors
    assert checker.stats["saves"] == 1 and checker.stats["restores"] == 1
    assert checker.stats["writes"] == Session(entries).total + 1
    assert checker.stats["replays"] == 3


def test_checker_takes_a_record_in_the_first_cycle_of_stop_ack():
    passed, checker = check(Session(512, ["record_at_stop"]).build())
    assert passed, checker.errors
    assert checker.stats["replays"] == 4


def test_checker_passes_protocol_error_sessions():
    for variant in ("record_after_stop", "completion_after_cut"):
        passed, checker = check(Session(512, [variant]).build())
        assert passed, (variant, checker.errors)


@pytest.mark.parametrize("variant, message", [
    ("tag_at_freeze", "returned of entry 500"),
    ("wrong_record", "records line 20, entry 41"),
    ("replay_swap", "expected entry 3"),
    ("wrong_event", "expected SAVE_DONE tag 7 state STOPPED"),
    ("missing_line", "1 body lines missing (regfile)"),
    ("early_restore_done", "RESTORE_DONE tag 8 state RUN error 0 info 0 (20800000) taken in cycle"),
])
def test_checker_fails_a_wrong_session(variant, message):
    passed, checker = check(Session(512, [variant]).build())
    assert not passed
    assert any(message in error for error in checker.errors), checker.errors


def test_checker_places_the_cut_from_idle():
    passed, checker = check(Session(512, ["idle", "completion_after_cut"]).build())
    assert passed, checker.errors
    passed, checker = check(Session(512, ["never_idle"]).build())
    assert not passed
    assert any("no cut" in error for error in checker.errors), checker.errors


def test_checker_needs_the_protocol_event():
    lines = [line for line in Session(512, ["record_after_stop"]).build()
             if not line.endswith(" EVT " + hex_of(pm.encode_event(3, 7, 2, 5), 8))]
    passed, checker = check(lines)
    assert not passed
    assert any("expected ERROR tag 7" in error for error in checker.errors), checker.errors


def test_checker_follows_a_refused_restore():
    passed, checker = check(Session(512, ["bad_header"]).build())
    assert passed, checker.errors
    assert checker.stats["refused"] == 1 and checker.stats["restores"] == 1


def test_checker_fails_a_restore_past_a_bad_header():
    lines = Session(512, ["bad_header"]).build()
    position = next(n for n, line in enumerate(lines) if line.endswith(" MEMR 00041000000"))
    cycle = int(lines[position].split()[1]) + 1
    lines.insert(position + 1, f"TRACE {cycle} MEMR 00041000040")
    passed, checker = check(lines)
    assert not passed
    assert any("MEMR outside a restore" in error for error in checker.errors), checker.errors


def test_checker_rejects_a_packet_sequence_without_its_save():
    lines = [
        "TRACE 1 PKT " + hex_of(pm.encode_packet(1, 0, 0x8000), 16),
        "TRACE 2 PKT " + hex_of(pm.encode_packet(2, 1, 0), 16),
        "TRACE 9 EVT " + hex_of(pm.encode_event(1, 1, 2), 8),
    ]
    passed, checker = check(lines)
    assert not passed
    assert any("no save followed" in error for error in checker.errors), checker.errors


def test_checker_rejects_unparsed_and_empty_input():
    passed, checker = check(["TRACE 5 REC 3 12"])
    assert not passed and "cannot parse" in checker.errors[0]
    passed, checker = check(["TRACE 5 MEMR 0000400000A"])
    assert not passed and "lower-case hex" in checker.errors[0]
    passed, checker = check(["# comment", "ok"])
    assert not passed and "no TRACE lines" in checker.errors[0]
    passed, checker = check(["TRACE 1 REC 3 " + "0" * 64, "TRACE 2 RET 3"])
    assert not passed and "no MEMW" in checker.errors[0]


def test_command_line_exit_status():
    good = "\n".join(["noise before the trace"] + Session(512).build()) + "\n"
    result = subprocess.run([sys.executable, str(MODEL), "check"], input=good, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert result.stdout.strip().splitlines()[-1].startswith("pre_model check PASS")

    bad = "\n".join(Session(512, ["tag_at_freeze"]).build()) + "\n"
    result = subprocess.run([sys.executable, str(MODEL), "check"], input=bad, capture_output=True, text=True)
    assert result.returncode == 1
    assert result.stdout.strip().splitlines()[-1].startswith("pre_model check FAIL")

    result = subprocess.run([sys.executable, str(MODEL), "check"], input="", capture_output=True, text=True)
    assert result.returncode == 1
