import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import swag_model as m  # noqa: E402


def window_fields(record):
    return m.field(record, 45, 32), m.field(record, 77, 16), m.field(record, 93, 16)


def slice_with(window):
    part = m.Slice()
    part.command(m.clear_command(window, 0))
    return part


def close(part):
    part.command(m.close_command(1))
    return part.close_records[-1]


# key hash

def test_hash_is_a_bijection():
    generator = random.Random(7)
    for _ in range(2000):
        key = generator.getrandbits(48)
        assert m.unhash_key(m.hash_key(key)) == key
        assert m.hash_key(m.unhash_key(key)) == key


def test_hash_of_one_worked_by_hand():
    # 1 -> 0x000001000001 -> 0x000001000201 -> 0x020005020201 -> 0x020005220251
    assert m.hash_key(1) == 0x020005220251


def test_hash_wraps_at_48_bits():
    assert m.hash_key(1 << 47) < (1 << 48)
    assert m.hash_key((1 << 48) | 5) == m.hash_key(5)


# windows

def test_totals_include_the_closing_pane():
    part = slice_with(2)
    part.command(m.event_command(3, 11, 5))
    assert [window_fields(r) for r in close(part)] == [(5, 1, 5)]
    part.command(m.event_command(3, 11, 7))
    assert [window_fields(r) for r in close(part)] == [(12, 2, 7)]
    assert [window_fields(r) for r in close(part)] == [(7, 1, 7)]
    assert close(part) == []
    assert part.live_slots() == []


def test_falling_maxima_leave_the_window():
    part = slice_with(3)
    maxima = []
    for value in (9, 1, 2, 3):
        part.command(m.event_command(0, 1, value))
        maxima.append(window_fields(close(part)[0])[2])
    assert maxima == [9, 9, 9, 3]


def test_window_of_one_pane():
    part = slice_with(1)
    part.command(m.event_command(0, 1, 50))
    assert window_fields(close(part)[0]) == (50, 1, 50)
    part.command(m.event_command(0, 1, 7))
    assert window_fields(close(part)[0]) == (7, 1, 7)


def test_eight_pane_window_over_ten_closes():
    part = slice_with(8)
    values = [100, 90, 80, 70, 60, 50, 40, 30, 20, 10]
    sums = []
    for value in values:
        part.command(m.event_command(5, 2, value))
        sums.append(window_fields(close(part)[0]))
    assert sums[7] == (sum(values[0:8]), 8, 100)
    assert sums[8] == (sum(values[1:9]), 8, 90)
    assert sums[9] == (sum(values[2:10]), 8, 80)


def test_record_and_marker_layout():
    part = slice_with(2)
    part.command(m.event_command(0x45, 0x2ABCDEF012, 0xBEEF))
    close(part)
    record, marker = part.records
    assert record == m.slice_record(0x45, 0x2ABCDEF012, 0xBEEF, 1, 0xBEEF, 0)
    assert m.field(record, 0, 7) == 0x45
    assert m.field(record, 7, 38) == 0x2ABCDEF012
    assert m.field(record, 121, 7) == 0
    assert marker == 1 << 127


# slots

def test_tag_miss_keeps_the_first_key():
    part = slice_with(2)
    part.command(m.event_command(9, 1, 10))
    part.command(m.event_command(9, 2, 20))
    assert part.spills == [m.slice_spill(9, 2, 20, 0)]
    assert [window_fields(r) for r in close(part)] == [(10, 1, 10)]
    part.command(m.event_command(9, 2, 30))
    assert part.spills[-1] == m.slice_spill(9, 2, 30, 1)


def test_slot_freed_after_w_empty_panes_is_reused():
    part = slice_with(2)
    part.command(m.event_command(4, 1, 100))
    close(part)
    part.command(m.event_command(4, 2, 1))
    assert len(part.spills) == 1
    close(part)
    assert close(part) == []
    part.command(m.event_command(4, 2, 3))
    assert len(part.spills) == 1
    record = close(part)[0]
    assert m.field(record, 7, 38) == 2
    assert window_fields(record) == (3, 1, 3)
    assert m.record_sequence(record) == 3


def test_count_wraps_and_key_stays_live():
    part = slice_with(2)
    for index in range(65536):
        part.command(m.event_command(0, 1, index & 0xFFFF))
    record = close(part)[0]
    assert window_fields(record) == ((65535 * 65536 // 2) & 0xFFFFFFFF, 0, 0xFFFF)
    record = close(part)[0]
    assert m.field(record, 77, 16) == 0
    assert close(part) == []


def test_clear_forgets_keys_and_sets_sequence():
    part = slice_with(3)
    part.command(m.event_command(1, 1, 5))
    part.command(m.clear_command(2, 77))
    part.command(m.event_command(1, 2, 6))
    assert part.spills == []
    records = close(part)
    assert [window_fields(r) for r in records] == [(6, 1, 6)]
    assert m.record_sequence(records[0]) == 77
    assert part.records[-1] == m.end_marker(77)


def test_close_of_several_panes_gives_a_marker_each():
    part = slice_with(4)
    part.command(m.event_command(2, 1, 1))
    part.command(m.close_command(3))
    markers = [r for r in part.records if m.is_end_marker(r)]
    assert [m.record_sequence(r) for r in markers] == [0, 1, 2]
    assert len(part.records) == 6


def test_reset_state():
    part = m.Slice()
    part.command(m.event_command(0, 1, 2))
    part.command(m.close_command(1))
    part.command(m.close_command(1))
    assert part.live_slots() == []
    part.command(m.event_command(0, 3, 2))
    part.reset()
    assert part.records == [] and part.window == 1 and part.sequence == 0
    assert part.live_slots() == []


def test_sequence_wraps_at_4096():
    part = slice_with(1)
    part.command(m.clear_command(1, 4095))
    part.command(m.event_command(0, 1, 1))
    close(part)
    part.command(m.event_command(0, 1, 1))
    record = close(part)[0]
    assert m.record_sequence(record) == 0


# engine

def engine_key(slice_index, slot, tag):
    return m.unhash_key(m.join_hash(slice_index, slot, tag))


def test_engine_late_early_and_window():
    engine = m.Engine()
    engine.slot(m.config_slot(m.CONFIG_WINDOW, 2))
    engine.slot(m.config_slot(m.CONFIG_PANE_LENGTH, 100))
    engine.slot(m.config_slot(m.CONFIG_CLEAR, 0, 1000))
    key = engine_key(3, 5, 9)
    engine.beat(m.beat([m.event_slot(key, 5, 1000), m.event_slot(key, 1, 999),
                        m.event_slot(key, 2, 1100), m.watermark_slot(1100)]))
    engine.slot(m.event_slot(key, 7, 1100))
    engine.slot(m.watermark_slot(1250))
    assert engine.spills == [m.spill_record(key, 1, 999, 0, m.REASON_LATE),
                             m.spill_record(key, 2, 1100, 0, m.REASON_EARLY)]
    assert engine.closes == [[m.emit_record(key, 5, 1, 5, 0)],
                             [m.emit_record(key, 12, 2, 7, 1)]]
    engine.slot(m.watermark_slot(1300))
    assert engine.closes[-1] == [m.emit_record(key, 7, 1, 7, 2)]
    engine.slot(m.watermark_slot(1400))
    assert engine.closes[-1] == []
    assert engine.sequence == 4 and engine.pane_start == 1400


def test_engine_watermark_beyond_the_window_frees_every_key():
    engine = m.Engine()
    engine.slot(m.config_slot(m.CONFIG_WINDOW, 3))
    engine.slot(m.config_slot(m.CONFIG_PANE_LENGTH, 10))
    engine.slot(m.config_slot(m.CONFIG_CLEAR, 0, 0))
    first = engine_key(0, 7, 1)
    second = engine_key(0, 7, 2)
    engine.slot(m.event_slot(first, 4, 3))
    engine.slot(m.watermark_slot(55))
    assert len(engine.closes) == 3
    assert [m.field(r, 112, 12) for c in engine.closes for r in c] == [0, 1, 2]
    assert engine.sequence == 5 and engine.pane_start == 50
    engine.slot(m.event_slot(second, 6, 52))
    assert engine.spills == []
    engine.slot(m.watermark_slot(60))
    assert engine.closes[-1] == [m.emit_record(second, 6, 1, 6, 5)]


def test_engine_tag_miss_spill():
    engine = m.Engine()
    first = engine_key(6, 100, 1)
    second = engine_key(6, 100, 2)
    engine.slot(m.event_slot(first, 1, 10))
    engine.slot(m.event_slot(second, 2, 20))
    assert engine.spills == [m.spill_record(second, 2, 0, 0, m.REASON_TAG_MISS)]


def test_engine_ignores_bad_configuration():
    engine = m.Engine()
    engine.slot(m.config_slot(m.CONFIG_WINDOW, 9))
    engine.slot(m.config_slot(m.CONFIG_WINDOW, 0))
    engine.slot(m.config_slot(m.CONFIG_PANE_LENGTH, 0))
    engine.slot(m.config_slot(3, 5))
    engine.slot(m.config_slot(m.CONFIG_CLEAR, 0, 0))
    assert (engine.window, engine.pane_length) == (1, 4096)


def test_engine_clear_after_watermark_keeps_its_records():
    engine = m.Engine()
    key = engine_key(1, 1, 1)
    engine.beat(m.beat([m.event_slot(key, 9, 0), m.watermark_slot(4096),
                        m.config_slot(m.CONFIG_CLEAR, 0, 0), m.event_slot(key, 3, 0)]))
    engine.slot(m.watermark_slot(4096))
    assert engine.closes == [[m.emit_record(key, 9, 1, 9, 0)],
                             [m.emit_record(key, 3, 1, 3, 0)]]


def test_engine_reset_state():
    engine = m.Engine()
    engine.slot(m.config_slot(m.CONFIG_WINDOW, 4))
    engine.slot(m.config_slot(m.CONFIG_CLEAR, 0, 500))
    engine.reset()
    assert (engine.window, engine.pane_length, engine.pane_start, engine.sequence) == (1, 4096, 0, 0)
    assert (engine.pending_window, engine.pending_pane_length) == (1, 4096)
    assert engine.closes == [] and engine.spills == []


# ECO revision: saturating panes and the overflow bit

def eco_slice_with(window):
    part = m.Slice(m.ECO)
    part.command(m.clear_command(window, 0))
    return part


def overflow(record):
    return m.field(record, 121, 1)


def test_eco_count_stops_at_its_largest_value():
    part = eco_slice_with(1)
    for _ in range(65535):
        part.command(m.event_command(3, 9, 1))
    record = close(part)[0]
    assert window_fields(record) == (65535, 65535, 1) and overflow(record) == 0
    for _ in range(65536):
        part.command(m.event_command(3, 9, 1))
    record = close(part)[0]
    assert window_fields(record) == (65536, 65535, 1) and overflow(record) == 1


def test_eco_sum_stops_after_the_count():
    # 65,537 values of 65,535 reach 2^32 - 1 exactly, the count having stopped two events before
    part = eco_slice_with(1)
    for _ in range(65537):
        part.command(m.event_command(0, 1, 0xFFFF))
    record = close(part)[0]
    assert window_fields(record) == (m.SUM_MAX, 65535, 0xFFFF) and overflow(record) == 1
    for _ in range(65538):
        part.command(m.event_command(0, 1, 0xFFFF))
    assert window_fields(close(part)[0]) == (m.SUM_MAX, 65535, 0xFFFF)


def test_eco_saturated_pane_leaves_the_window():
    part = eco_slice_with(2)
    for _ in range(65536):
        part.command(m.event_command(5, 2, 1))
    first = close(part)[0]
    part.command(m.event_command(5, 2, 7))
    second = close(part)[0]
    part.command(m.event_command(5, 2, 7))
    third = close(part)[0]
    assert overflow(first) == 1 and overflow(second) == 1 and overflow(third) == 0
    assert window_fields(second) == (65536 + 7, 65535, 7)
    assert window_fields(third) == (14, 2, 7)


def test_eco_window_past_its_fields_without_a_saturated_pane():
    part = eco_slice_with(2)
    for _ in range(40000):
        part.command(m.event_command(1, 4, 2))
    first = close(part)[0]
    for _ in range(40000):
        part.command(m.event_command(1, 4, 2))
    second = close(part)[0]
    third = close(part)[0]
    assert overflow(first) == 0 and window_fields(first) == (80000, 40000, 2)
    assert overflow(second) == 1 and window_fields(second) == (160000, 65535, 2)
    assert overflow(third) == 0 and window_fields(third) == (80000, 40000, 2)


def test_eco_clear_discards_saturation():
    part = eco_slice_with(8)
    for _ in range(65536):
        part.command(m.event_command(2, 3, 1))
    part.command(m.clear_command(8, 0))
    part.command(m.event_command(2, 3, 1))
    record = close(part)[0]
    assert window_fields(record) == (1, 1, 1) and overflow(record) == 0


def test_base_revision_never_sets_overflow():
    part = slice_with(1)
    for _ in range(65536):
        part.command(m.event_command(3, 9, 1))
    record = close(part)[0]
    assert window_fields(record) == (65536, 0, 1) and overflow(record) == 0


def test_eco_engine_passes_the_overflow_bit():
    engine = m.Engine(revision=m.ECO)
    engine.slot(m.config_slot(m.CONFIG_PANE_LENGTH, 100))
    engine.slot(m.config_slot(m.CONFIG_CLEAR, 0, 0))
    for _ in range(65536):
        engine.slot(m.event_slot(77, 1, 10))
    engine.slot(m.watermark_slot(100))
    record = engine.closes[-1][0]
    assert m.field(record, 0, 48) == 77 and m.field(record, 80, 16) == 65535
    assert m.field(record, 124, 1) == 1
