# ==============================================================
# test_wmc_model.py  Tests of the coalescer reference model
# ==============================================================

import random

import pytest

import wmc_model as model
from wmc_model import Beat, Warp

ALL = 0xFF
LINE = 128


# --------------------------------------------------------------
# Warp builders
# --------------------------------------------------------------

def warp_of(address_of, write=False, sm_tag=5, masks=(ALL, ALL, ALL, ALL)):
    beats = []
    for beat in range(model.BEATS):
        addresses = [address_of(8 * beat + lane) for lane in range(model.THREADS)]
        beats.append(Beat(addresses, masks[beat]))
    return Warp(beats, write, sm_tag)


def distinct_lines_warp(count, base=0x40_0000_0000):
    """Thread t reads line t mod count, so the lines first appear in thread order."""
    return warp_of(lambda thread: base + LINE * (thread % count))


def check_every_thread_delivered(warp, cycles):
    seen = {}
    for cycle in cycles:
        for lane in range(model.THREADS):
            if (cycle.mask >> lane) & 1:
                key = (cycle.group, lane)
                assert key not in seen, "a thread is delivered twice"
                seen[key] = cycle.words[lane]
    for group, beat in enumerate(warp.beats):
        for lane in range(model.THREADS):
            if (beat.mask >> lane) & 1:
                address = beat.addresses[lane]
                assert seen.pop((group, lane)) == address & ~0x3
    assert not seen


# --------------------------------------------------------------
# Broadcast
# --------------------------------------------------------------

def test_broadcast_is_one_request():
    warp = warp_of(lambda thread: 0x12_3456_7884)
    result = model.coalesce(warp)
    assert len(result.requests) == 1
    request = result.requests[0]
    assert request.line == 0x12_3456_7884 >> 7
    assert request.sectors == 1 << 0
    assert request.tag == 0
    assert result.passes == 1


def test_broadcast_returns_one_cycle_per_group():
    warp = warp_of(lambda thread: 0x12_3456_7884)
    cycles = model.return_cycles(warp)
    assert [cycle.group for cycle in cycles] == [0, 1, 2, 3]
    assert all(cycle.mask == ALL for cycle in cycles)
    assert all(cycle.sm_tag == 5 for cycle in cycles)
    check_every_thread_delivered(warp, cycles)


def test_equal_words_in_a_beat_share_the_word():
    warp = warp_of(lambda thread: 0x1000 + 4 * (thread % 2), masks=(ALL, 0, 0, 0))
    cycles = model.return_cycles(warp)
    assert len(cycles) == 1
    assert cycles[0].words == [0x1000, 0x1004] * 4


# --------------------------------------------------------------
# Distinct lines and merge order
# --------------------------------------------------------------

def test_lines_within_a_beat_are_ascending():
    lines = [7, 3, 9, 3, 1, 7, 12, 1]
    warp = warp_of(lambda thread: LINE * lines[thread % 8] if thread < 8 else LINE * 3)
    result = model.coalesce(warp)
    assert [request.line for request in result.requests] == [1, 3, 7, 9, 12]
    assert [request.index for request in result.requests] == [0, 1, 2, 3, 4]


def test_merge_index_follows_first_appearance():
    order = {0: [20, 10], 1: [10, 30, 5], 2: [20, 40], 3: [5]}

    def address_of(thread):
        beat, lane = divmod(thread, 8)
        lines = order[beat]
        return LINE * lines[lane % len(lines)]

    result = model.coalesce(warp_of(address_of))
    assert [request.line for request in result.requests] == [10, 20, 5, 30, 40]


def test_sector_masks_accumulate_across_beats():
    result = model.coalesce(warp_of(lambda thread: 0x800 + 32 * (thread // 8)))
    assert len(result.requests) == 1
    assert result.requests[0].sectors == 0xF


def test_all_distinct_is_two_full_passes():
    warp = warp_of(lambda thread: LINE * (1000 + thread))
    result = model.coalesce(warp)
    assert len(result.requests) == 32
    assert result.overflow_beat == 2
    assert [(r.pass_number, r.index) for r in result.requests] == \
        [(0, index) for index in range(16)] + [(1, index) for index in range(16)]
    check_every_thread_delivered(warp, model.return_cycles(warp))


def test_sixteen_lines_fit_one_pass():
    result = model.coalesce(distinct_lines_warp(16))
    assert result.passes == 1
    assert len(result.requests) == 16


@pytest.mark.parametrize("count", range(17, 33))
def test_seventeenth_line_starts_pass_one(count):
    warp = warp_of(lambda thread: LINE * (500 + thread) if thread < count else LINE * 500)
    result = model.coalesce(warp)
    assert result.passes == 2
    assert result.overflow_beat == 2
    pass_zero = [r for r in result.requests if r.pass_number == 0]
    pass_one = [r for r in result.requests if r.pass_number == 1]
    assert len(pass_zero) == 16
    assert [r.index for r in pass_one] == list(range(len(pass_one)))
    for beat in (2, 3):
        assert all(record.tag >> 4 == 1 for record in result.records[beat])
    check_every_thread_delivered(warp, model.return_cycles(warp))


def test_replayed_beat_repeats_a_pass_zero_line():
    def address_of(thread):
        if thread < 16:
            return LINE * (100 + thread)
        if thread == 16:
            return LINE * 999
        return LINE * 100

    result = model.coalesce(warp_of(address_of))
    pass_one = [r for r in result.requests if r.pass_number == 1]
    assert [r.line for r in pass_one] == [100, 999]
    assert result.requests[0].line == 100


def test_random_warps_never_need_a_third_pass():
    generator = random.Random(1)
    for _ in range(2000):
        lines = generator.randint(1, 40)
        warp = warp_of(lambda thread: LINE * generator.randrange(lines) + 4 * generator.randrange(32),
                       masks=[generator.randrange(256) for _ in range(4)])
        result = model.coalesce(warp)
        assert result.overflow_beat in (None, 2, 3)
        check_every_thread_delivered(warp, model.return_cycles(warp))


# --------------------------------------------------------------
# Stores and inactive threads
# --------------------------------------------------------------

def test_store_requests_carry_write_and_record_nothing():
    warp = warp_of(lambda thread: LINE * (thread % 3) + 4 * thread, write=True)
    result = model.coalesce(warp)
    assert all(request.write for request in result.requests)
    assert len(result.requests) == 3
    assert not any(record.active for entry in result.records for record in entry)
    assert model.return_cycles(warp) == []


def test_inactive_threads_get_no_line():
    warp = warp_of(lambda thread: LINE * thread, masks=(0x01, 0, 0, 0x80))
    result = model.coalesce(warp)
    assert [request.line for request in result.requests] == [0, 31]


def test_unmatched_sector_delivers_nothing():
    warp = warp_of(lambda thread: 0x2000)
    slot = model.WarpSlot.from_coalesced(model.coalesce(warp))
    assert slot.scatter(model.request_tag(0, 0), 3, [0] * 8) == []
    assert slot.scatter(model.request_tag(0, 1), 0, [0] * 8) == []
    assert len(slot.scatter(model.request_tag(0, 0), 0, [0] * 8)) == 4
    assert slot.waiting == 0
    assert slot.scatter(model.request_tag(0, 0), 0, [0] * 8) == []


# --------------------------------------------------------------
# Return cycles
# --------------------------------------------------------------

def test_transpose_takes_sixteen_return_cycles():
    warp = warp_of(lambda thread: 0x4000 + 4 * (8 * (thread % 4) + thread // 4))
    result = model.coalesce(warp)
    assert len(result.requests) == 1
    assert result.requests[0].sectors == 0xF
    cycles = model.return_cycles(warp)
    assert len(cycles) == 16
    assert [cycle.group for cycle in cycles] == [0, 1, 2, 3] * 4
    assert all(cycle.mask in (0x11, 0x22, 0x44, 0x88) for cycle in cycles)
    check_every_thread_delivered(warp, cycles)


def test_coalesced_sequential_read_takes_four_return_cycles():
    warp = warp_of(lambda thread: 0x8000 + 4 * thread)
    cycles = model.return_cycles(warp)
    assert [cycle.group for cycle in cycles] == [0, 1, 2, 3]
    assert all(cycle.mask == ALL for cycle in cycles)


# --------------------------------------------------------------
# Tags, latency and rates
# --------------------------------------------------------------

def test_cache_tag_fields():
    tag = model.cache_tag(tile=5, slot=3, pass_number=1, index=9)
    assert tag == 0b101_011_1_1001
    assert model.split_cache_tag(tag) == (5, 3, 1, 9)


def test_first_line_latency():
    assert model.first_line_latency(8) == 13
    assert model.first_line_latency(4) == 17
    assert model.first_line_latency(4, sort_stages=2) == 16
    assert model.first_line_latency(8, added_stages=3) == 16


def test_rates():
    assert model.warp_interval(8) * 8 == 32
    assert model.warp_interval(4) * 4 == 32
    assert model.allowed_cache_latency() == 16
    assert model.reply_entry_hold(12) == 18
    assert model.lone_tile_interval(12) == 9.0


# --------------------------------------------------------------
# Sort width 4
# --------------------------------------------------------------

def test_width_four_orders_lines_by_half_beat():
    lines = [5, 5, 5, 5, 2, 2, 2, 2]
    warp = warp_of(lambda thread: LINE * lines[thread % 8])
    assert [r.line for r in model.coalesce(warp, sort_width=8).requests] == [2, 5]
    assert [r.line for r in model.coalesce(warp, sort_width=4).requests] == [5, 2]


def test_width_four_replays_only_the_half_beat():
    def address_of(thread):
        if thread < 16 or 20 <= thread < 24:
            return LINE * (700 + thread)
        return LINE * 700

    warp = warp_of(address_of)
    result = model.coalesce(warp, sort_width=4)
    assert result.overflow_beat == 2
    assert [record.tag >> 4 for record in result.records[2]] == [0, 0, 0, 0, 1, 1, 1, 1]
    check_every_thread_delivered(warp, model.return_cycles(warp, sort_width=4))


def test_width_four_random_warps_need_two_passes_at_most():
    generator = random.Random(2)
    for _ in range(1000):
        lines = generator.randint(1, 40)
        warp = warp_of(lambda thread: LINE * generator.randrange(lines) + 4 * generator.randrange(32))
        check_every_thread_delivered(warp, model.return_cycles(warp, sort_width=4))
