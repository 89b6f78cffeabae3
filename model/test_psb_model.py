from pathlib import Path

import pytest

from check_trace import Replay, read_trace
from psb_model import (
    ACTIVE_DEPTH, AGREE, EMPTY, GRANTED, ID_VALUE, NO_SP, OVER_BUDGET, POOL_CAPACITY, QAC01, QAC23, QBYTES,
    QCOUNT, REG_CTRL, REG_FLUSH, REG_ID, REG_STA_REQ, REG_STATUS, REG_TXOP_LIMIT, REG_WAKE_LO, SCHED,
    SCHED_ENABLED, STATUS_FREE_LSB, STATUS_LATE_ARM, Block, Entry, ModelError, Queues, access_at_ahb_reset,
    enqueue_words, frame_length, late_arm_next, next_wake, rate_bytes, rate_code, register_write,
    reset_words, station_word, word_name,
)


def frame(length, tag):
    return (length << 64) | (tag * 0x9E3779B97F4A7C15 & ((1 << 64) - 1)) | (tag << 80)


def open_block(station, duration_units, code, start=0, txop_limit=0xFFFF):
    block = Block(txop_limit=txop_limit)
    config = block.stations[station]
    config.duration_units = duration_units
    config.rate_code = code
    block.set_tsf(start)
    block.trigger(station)
    return block


# lists and free list
def test_reset_state():
    queues = Queues()
    assert queues.free_count == POOL_CAPACITY
    assert queues.free_head == 256
    queues.check()


def test_first_enqueue_and_release_of_station_5():
    queues = Queues()
    queues.enqueue(5, 2, frame(100, 1))
    assert queues.link[5] == 256
    assert queues.tail[5] == 256
    assert queues.free_head == 257
    desc, ac, last = queues.release(5)
    assert (desc, ac, last) == (frame(100, 1), 2, True)
    assert queues.head[5] == 256
    assert queues.free_head == 5
    assert queues.link[5] == 257
    queues.check()


def test_reserved_bits_are_dropped():
    queues = Queues()
    queues.enqueue(9, 1, frame(64, 3) | (0xFFF << 116))
    assert queues.release(9)[0] == frame(64, 3)


def test_fill_to_capacity_then_release_reopens():
    queues = Queues()
    for number in range(POOL_CAPACITY):
        queues.enqueue(number % 7, number % 4, frame(64, number))
    with pytest.raises(ModelError):
        queues.enqueue(3, 0, frame(64, 999))
    queues.release(0)
    queues.enqueue(3, 0, frame(64, 999))
    queues.check()


def test_flush_long_list_mid_traffic():
    queues = Queues()
    for number in range(300):
        queues.enqueue(40, 0, frame(200, number))
        queues.enqueue(41, 1, frame(300, number))
    assert queues.flush(40) == 300
    assert queues.free_count == POOL_CAPACITY - 300
    queues.check()
    for number in range(300):
        queues.enqueue(42, 3, frame(500, number))
    for number in range(300):
        assert queues.release(41)[0] == frame(300, number)
        assert queues.release(42)[0] == frame(500, number)
    assert queues.free_count == POOL_CAPACITY
    queues.check()


def test_flush_of_empty_list_keeps_nodes_apart():
    queues = Queues()
    queues.enqueue(5, 0, frame(100, 1))
    queues.release(5)
    queues.enqueue(6, 0, frame(100, 2))
    queues.enqueue(6, 0, frame(100, 3))
    queues.flush(5)
    queues.enqueue(6, 0, frame(100, 4))
    queues.enqueue(7, 0, frame(100, 5))
    queues.check()
    assert [queues.release(6)[0] for _ in range(3)] == [frame(100, n) for n in (2, 3, 4)]
    assert queues.release(7)[0] == frame(100, 5)


class FlushWithoutEmptyRule(Queues):
    def flush(self, station):
        first = self.head[station]
        reserved = self.tail[station]
        old_free = self.free_head
        self.free_head = self.link[first]
        self.link[reserved] = old_free
        self.tail[station] = first
        self.count[station] = 0


def test_node_check_fails_on_flush_without_empty_rule():
    queues = FlushWithoutEmptyRule()
    queues.enqueue(5, 0, frame(100, 1))
    queues.release(5)
    queues.enqueue(6, 0, frame(100, 2))
    queues.enqueue(6, 0, frame(100, 3))
    queues.flush(5)
    queues.enqueue(6, 0, frame(100, 4))
    queues.enqueue(7, 0, frame(100, 5))
    with pytest.raises(ModelError):
        queues.check()


# admission
def test_rate_code():
    assert rate_bytes(rate_code(25, 2)) == 100
    assert rate_bytes(0xFF) == 31 << 7


def test_slack_outlives_txop_limit():
    # 8,192 us wake duration, 2,048 us TXOP limit, 100 bytes/us, first frame at 3,000 us
    block = open_block(3, 32, rate_code(25, 2), start=1000, txop_limit=2048)
    block.queues.enqueue(3, 0, frame(1500, 1))
    block.set_tsf(4000)
    entry = block.table.entries[3]
    entry.advance(block.tsf)
    assert entry.slack == 819200 - 300000
    assert entry.txop == 204800
    assert block.release(3)[0] == GRANTED


def test_late_first_request_stops_at_remaining_time():
    # 1,024 us SP at 100 bytes/us, first request 900 us in: 124 us x 100 = 12,400 bytes left
    block = open_block(4, 4, rate_code(25, 2), start=0)
    for number in range(136):
        block.queues.enqueue(4, 0, frame(1500, number))
    block.set_tsf(900)
    outcomes = [block.release(4)[0] for _ in range(10)]
    assert outcomes == [GRANTED] * 8 + [OVER_BUDGET] * 2


def test_owed_bytes_shield_the_slack():
    entry = Entry(1, 0, 1024, 1024, 100, 0xFFFF)
    entry.take(250)
    entry.advance(1)
    assert (entry.owed, entry.slack) == (150, 102400 - 250)
    entry.advance(3)
    assert (entry.owed, entry.slack) == (0, 102400 - 250 - 50)


def test_txop_budget_limits_release():
    block = open_block(2, 4, rate_code(1, 0), txop_limit=3)
    block.queues.enqueue(2, 0, frame(3, 1))
    block.queues.enqueue(2, 0, frame(1, 2))
    assert block.release(2)[0] == GRANTED
    assert block.release(2)[0] == OVER_BUDGET


def test_outcome_precedence():
    block = Block()
    assert block.release(8)[0] == NO_SP
    block.queues.enqueue(8, 0, frame(1500, 1))
    assert block.release(8)[0] == NO_SP
    config = block.stations[9]
    config.duration_units = 1
    config.rate_code = rate_code(1, 0)
    block.trigger(9)
    assert block.release(9)[0] == EMPTY
    block.queues.enqueue(9, 0, frame(1500, 2))
    assert block.release(9)[0] == OVER_BUDGET


# service periods and the calendar
def test_wake_at_offset_opens_no_earlier():
    block = Block()
    config = block.stations[12]
    config.duration_units = 1
    config.rate_code = rate_code(31, 7)
    config.mantissa, config.exponent = 1, 10
    block.enable(12, 200)
    block.queues.enqueue(12, 0, frame(100, 1))
    block.set_tsf(196)
    assert 12 in block.table.entries
    assert block.release(12)[0] == NO_SP
    block.set_tsf(199)
    assert block.release(12)[0] == NO_SP
    block.set_tsf(200)
    assert block.release(12)[0] == GRANTED


def test_long_sp_is_not_replaced_before_its_end():
    # G = 10, SP 900 to 2,436 us, next wake 2,948 us
    block = Block()
    config = block.stations[20]
    config.duration_units = 6
    config.rate_code = rate_code(31, 7)
    config.mantissa, config.exponent = 1, 11
    block.enable(20, 900)
    for number in range(40):
        block.queues.enqueue(20, 0, frame(64, number))
    for tsf in range(900, 2436, 64):
        block.set_tsf(tsf)
        assert block.release(20)[0] == GRANTED
    block.set_tsf(2435)
    assert block.release(20)[0] == GRANTED
    block.set_tsf(2436)
    assert block.release(20)[0] == NO_SP
    block.set_tsf(2947)
    assert block.release(20)[0] == NO_SP
    block.set_tsf(2948)
    assert block.table.entries[20].start == 2948
    assert block.release(20)[0] == GRANTED


def test_next_wake_skips_to_first_multiple_after_tsf():
    assert next_wake(1000, 100, 996) == 1100
    assert next_wake(1000, 100, 1250) == 1300


def test_interval_above_2_to_the_24():
    interval = 257 << 16
    assert interval > 1 << 24
    block = Block()
    config = block.stations[30]
    config.duration_units = 1
    config.rate_code = rate_code(1, 0)
    config.mantissa, config.exponent = 257, 16
    block.enable(30, 5000)
    block.set_tsf(5000)
    assert block.stations[30].wake == 5000 + interval


def test_disable_then_enable_at_new_time():
    block = Block()
    config = block.stations[15]
    config.duration_units = 1
    config.rate_code = rate_code(4, 0)
    config.mantissa, config.exponent = 1, 9
    block.enable(15, 100)
    block.set_tsf(300)
    block.disable(15)
    block.set_tsf(700)
    assert 15 not in block.table.entries
    block.enable(15, 750)
    block.set_tsf(750)
    assert block.table.entries[15].start == 750


def test_full_table_drops_sp():
    block = Block()
    for station in range(ACTIVE_DEPTH + 1):
        block.stations[station].duration_units = 4
        block.trigger(station)
    assert block.table.dropped == 1
    assert len(block.table.entries) == ACTIVE_DEPTH


# yield rule
def test_polling_empty_station_lets_enqueue_in():
    # a release for an empty list in every slot, an enqueue in every slot
    block = Block()
    block.stations[5].duration_units = 4
    block.trigger(5)
    kinds = []
    for number in range(24):
        operation = block.run_slot(release_station=5, enqueue=(6, 0, frame(64, number)))
        kinds.append(operation[0])
    assert kinds.count("enqueue") >= 6
    assert block.queues.count[6] == kinds.count("enqueue")


def test_flush_waits_no_longer_than_the_yield_slot():
    block = Block()
    block.stations[5].duration_units = 4
    block.trigger(5)
    block.waiting_flush.append(9)
    kinds = [block.run_slot(release_station=5)[0] for _ in range(6)]
    assert kinds[:3] == ["release"] * 3
    assert kinds[3] == "flush"


def test_yield_slot_unused_when_nothing_waits():
    block = Block()
    block.stations[5].duration_units = 4
    block.trigger(5)
    kinds = [block.run_slot(release_station=5)[0] for _ in range(8)]
    assert kinds == ["release"] * 8


def test_granted_releases_keep_every_slot():
    block = open_block(5, 32, rate_code(31, 7))
    for number in range(32):
        block.queues.enqueue(5, 0, frame(64, number))
    kinds = [block.run_slot(release_station=5)[1][0] for _ in range(32)]
    assert kinds == [GRANTED] * 32
    assert block.run_slot(release_station=5)[1][0] == EMPTY


def test_frame_length_field():
    assert frame_length(frame(1500, 7)) == 1500


# trace replay
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def replay(name):
    checker = Replay()
    checker.run(read_trace(CASES / name))
    return checker


def test_trace_replay_accepts_intact_frame():
    checker = replay("trace_good_release.log")
    assert checker.checked == 1
    assert checker.faults == []


def test_trace_replay_fails_on_changed_frame():
    assert len(replay("trace_bad_release.log").faults) == 1


def test_ended_sp_is_skipped_for_the_running_one():
    block = Block()
    config = block.stations[40]
    config.duration_units = 1
    config.rate_code = rate_code(1, 0)
    config.mantissa, config.exponent = 100, 0
    block.tsf = 1000
    block.enable(40, 700)
    block.set_tsf(1001)
    entry = block.table.entries[40]
    assert (entry.start, entry.end) == (800, 1056)
    assert block.stations[40].wake == 1100


def test_interval_zero_gives_one_sp():
    block = Block()
    config = block.stations[41]
    config.duration_units = 1
    block.enable(41, 50)
    block.set_tsf(400)
    assert not config.enabled
    assert 41 not in block.table.entries


# STATUS.LATE_ARM
def calendar_block(station, wake, mantissa=0, exponent=0, duration_units=1, tsf=1000):
    block = Block()
    config = block.stations[station]
    config.duration_units = duration_units
    config.rate_code = rate_code(1, 0)
    config.mantissa, config.exponent = mantissa, exponent
    block.tsf = tsf
    block.enable(station, wake)
    return block


def test_first_wake_behind_tsf_sets_late_arm():
    block = calendar_block(50, 998)
    assert not block.late_arm
    block.set_tsf(1001)
    assert block.table.entries[50].start == 998
    assert block.late_arm
    assert block.read_status() & STATUS_LATE_ARM


def test_on_time_arm_and_start_at_tsf_leave_late_arm_clear():
    block = calendar_block(51, 1100, mantissa=1, exponent=9)
    block.set_tsf(1700)
    assert block.table.entries[51].start == 1612
    assert not block.late_arm
    block = calendar_block(52, 1001)
    block.set_tsf(1001)
    assert block.table.entries[52].start == 1001
    assert not block.late_arm


def test_skip_rule_arm_sets_late_arm():
    # first SP 480 to 736 has ended, the next from 992 has started
    block = calendar_block(53, 480, mantissa=1, exponent=9)
    block.set_tsf(1001)
    assert block.table.entries[53].start == 992
    assert block.late_arm


def test_skipped_sps_leave_late_arm_clear():
    block = calendar_block(54, 700)
    block.set_tsf(1001)
    assert 54 not in block.table.entries
    assert not block.late_arm
    block = calendar_block(55, 700, mantissa=1, exponent=10)
    block.set_tsf(1001)
    assert 55 not in block.table.entries
    assert not block.late_arm


def test_dropped_late_sp_sets_late_arm():
    block = calendar_block(56, 998, tsf=1000)
    for station in range(ACTIVE_DEPTH):
        block.stations[station].duration_units = 4
        block.trigger(station)
    assert not block.late_arm
    block.set_tsf(1001)
    assert block.table.dropped == 1
    assert block.late_arm


def test_trigger_never_sets_late_arm():
    block = open_block(57, 1, rate_code(1, 0), start=500)
    block.doze(57)
    block.set_tsf(600)
    assert not block.late_arm


def test_only_bit_2_of_a_status_write_clears():
    block = calendar_block(58, 998)
    block.set_tsf(1001)
    block.write_status(0)
    assert block.late_arm
    block.write_status(0xFFFF_FFFF & ~STATUS_LATE_ARM)
    assert block.late_arm
    block.write_status(STATUS_LATE_ARM)
    assert not block.late_arm
    assert block.read_status() == (POOL_CAPACITY << 16) | 1


def test_set_wins_over_a_clear_on_one_edge():
    assert late_arm_next(False, True, True)
    assert late_arm_next(True, True, True)
    assert not late_arm_next(True, False, True)
    block = calendar_block(59, 998)
    block.write_status(STATUS_LATE_ARM, tsf=1001)
    assert block.late_arm
    block.write_status(STATUS_LATE_ARM, tsf=1002)
    assert not block.late_arm


def test_core_reset_clears_late_arm():
    block = calendar_block(60, 998)
    block.set_tsf(1001)
    assert block.late_arm
    assert not Block().late_arm


# register words and an access met by an AHB reset
def words_with_late_arm():
    words = reset_words()
    words[REG_STATUS] |= STATUS_LATE_ARM
    for station in (0, 4, 16, 20):
        words = enqueue_words(words, station, 0, 100)
    return words


def test_register_words_after_reset():
    words = reset_words()
    assert len(words) == 2058
    assert words[REG_ID] == ID_VALUE
    assert words[REG_CTRL] == 0x0000_0A00
    assert words[REG_TXOP_LIMIT] == 0xFFFF
    assert words[REG_STATUS] == (POOL_CAPACITY << STATUS_FREE_LSB) | 1
    assert words[station_word(255, QAC23)] == 0
    assert word_name(0x2160) == "AGREE of station 11"
    assert word_name(REG_STA_REQ) == "STA_REQ"


def test_enqueue_words_count_by_access_category():
    words = enqueue_words(reset_words(), 7, 1, 300)
    words = enqueue_words(words, 7, 3, 200)
    assert words[station_word(7, QCOUNT)] == 2
    assert words[station_word(7, QBYTES)] == 500
    assert words[station_word(7, QAC01)] == 1 << 16
    assert words[station_word(7, QAC23)] == 1 << 16
    assert words[REG_STATUS] >> STATUS_FREE_LSB == POOL_CAPACITY - 2


def test_register_writes():
    words = words_with_late_arm()
    assert register_write(words, REG_CTRL, 0x0000_0101) == words
    assert register_write(words, REG_CTRL, 0x0000_0801)[REG_CTRL] == 0x0000_0801
    running = register_write(words, REG_CTRL, 0x0000_0A01)
    assert register_write(running, REG_CTRL, 0x0000_0801) == running
    assert register_write(words, REG_TXOP_LIMIT, 0x1234_5678)[REG_TXOP_LIMIT] == 0x5678
    assert register_write(words, REG_STATUS, 0xFFFF_FFFB) == words
    assert register_write(words, REG_STATUS, 0x0000_0004)[REG_STATUS] == words[REG_STATUS] & ~STATUS_LATE_ARM
    assert register_write(words, REG_ID, 0) == words
    assert register_write(words, station_word(11, AGREE), 0xFFFF_FFFF)[station_word(11, AGREE)] == 0x1FFF_FFFF
    assert register_write(words, station_word(11, SCHED), 0xFFFF_FFFF) == words
    flushed = register_write(words, REG_FLUSH, 4)
    assert flushed[station_word(4, QCOUNT)] == 0
    assert flushed[REG_STATUS] == words[REG_STATUS] + (1 << STATUS_FREE_LSB)
    assert register_write(flushed, REG_FLUSH, 4) == flushed


def test_station_requests_set_and_clear_enabled():
    words = register_write(reset_words(), REG_STA_REQ, 0x0000_0114)
    assert words[station_word(20, SCHED)] == SCHED_ENABLED
    assert register_write(words, REG_STA_REQ, 0x0000_0314) == words
    assert register_write(words, REG_STA_REQ, 0x0000_0214)[station_word(20, SCHED)] == 0


def test_write_at_ahb_reset_in_full_or_not_at_all():
    words = words_with_late_arm()
    outcomes = access_at_ahb_reset(words, True, REG_STA_REQ, 0x0000_0114)
    assert outcomes == [words, register_write(words, REG_STA_REQ, 0x0000_0114)]

    # The mixes that release 2.0 could capture: STA_REQ onto STATUS (LATE_ARM cleared), onto
    # TXOP_LIMIT and FLUSH, and onto its own word with another station
    for address, data in ((REG_STATUS, 0x0000_0104), (REG_TXOP_LIMIT, 0x0000_0014), (REG_FLUSH, 0x0000_0004),
                          (REG_STA_REQ, 0x0000_0104)):
        assert register_write(words, address, data) not in outcomes


def test_write_answered_before_the_reset_is_done():
    words = words_with_late_arm()
    assert access_at_ahb_reset(words, True, REG_STATUS, 0x0000_0804, answered=True) == \
        [register_write(words, REG_STATUS, 0x0000_0804)]


def test_read_at_ahb_reset_changes_nothing():
    words = words_with_late_arm()
    assert access_at_ahb_reset(words, False, REG_STATUS, 0) == [words]
    assert access_at_ahb_reset(words, False, REG_WAKE_LO, 0, answered=True) == [words]
