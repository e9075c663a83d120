# Reference model tests

import random

import pytest

from vsc_model import (Beat, Descriptor, LaneTransfer, apply_beats, check_l2_order, collect, element_image,
                       merge_and_drain, run, HalfLine, CreditCounter, StatusImage, StatusView, status_word,
                       CREDIT_LIMIT, ID_VALUE, RELEASE_1_0_ID, BUSY, CORE_IN_RESET, CREDIT_ERROR, FLUSH_DONE)


def stripe(elements, ew, active=None):
    """Build one lane transfer from elements in order, the way the lane slices send them."""
    width = 1 << ew
    data = 0
    pred = 0
    for e, value in enumerate(elements):
        lane, slot = e % 4, e // 4
        data |= value << (64 * lane + slot * 8 * width)
        if active is None or active[e]:
            pred |= 1 << (8 * lane + slot)
    return LaneTransfer(data, pred)


def element_values(count, width, first=1):
    return [(first + e) * 0x0101010101010101 & ((1 << (8 * width)) - 1) for e in range(count)]


def packed(values, width):
    return b"".join(v.to_bytes(width, "little") for v in values)


# Unit stride

@pytest.mark.parametrize("ew", [0, 1, 2, 3])
def test_every_width_aligned(ew):
    width = 1 << ew
    per_transfer = 32 // width
    values = element_values(2 * per_transfer, width)
    transfers = [stripe(values[:per_transfer], ew), stripe(values[per_transfer:], ew)]
    outcome = run([Descriptor(0x4000, width, ew, 2 * per_transfer)], transfers)
    assert [b.addr for b in outcome.beats] == [0x4000, 0x4020]
    assert [b.be for b in outcome.beats] == [0xFFFFFFFF, 0xFFFFFFFF]
    assert outcome.beats[0].data == packed(values[:per_transfer], width)
    assert outcome.beats[1].data == packed(values[per_transfer:], width)


def test_misaligned_base_spills_into_next_beat():
    values = element_values(16, 2)
    outcome = run([Descriptor(0x100A, 2, 1, 16)], [stripe(values, 1)])
    assert [(b.addr, b.be) for b in outcome.beats] == [(0x1000, 0xFFFFFC00), (0x1020, 0x000003FF)]
    data = packed(values, 2)
    assert outcome.beats[0].data[10:] == data[:22]
    assert outcome.beats[1].data[:10] == data[22:]


def test_vl_ends_inside_a_beat():
    values = element_values(8, 4)
    outcome = run([Descriptor(0x2000, 4, 2, 5)], [stripe(values, 2)])
    assert [(b.addr, b.be) for b in outcome.beats] == [(0x2000, 0x000FFFFF)]


def test_predicate_clears_byte_enables():
    active = [e % 3 != 0 for e in range(32)]
    outcome = run([Descriptor(0x3000, 1, 0, 32)], [stripe(list(range(32)), 0, active)])
    expected_be = sum(1 << e for e in range(32) if active[e])
    assert [(b.addr, b.be) for b in outcome.beats] == [(0x3000, expected_be)]
    assert outcome.memory == {0x3000 + e: e for e in range(32) if active[e]}


def test_all_inactive_store_sends_no_beat():
    outcome = run([Descriptor(0x3000, 8, 3, 4)], [stripe([1, 2, 3, 4], 3, [False] * 4)])
    assert outcome.beats == []
    assert outcome.beat_count == 0 and outcome.line_count == 0


# Residue carry

def strip_mined_loop():
    descriptors = [Descriptor(0x1004 + 256 * k, 4, 2, 64) for k in range(3)]
    transfers = [stripe(element_values(8, 4, first=8 * k), 2) for k in range(24)]
    return descriptors, transfers


def test_residue_carries_into_contiguous_descriptor():
    descriptors, transfers = strip_mined_loop()
    outcome = run(descriptors, transfers)
    assert [b.addr for b in outcome.beats] == [0x1000 + 32 * k for k in range(25)]
    assert all(b.be == 0xFFFFFFFF for b in outcome.beats[1:-1])
    assert outcome.beats[8].data[:4] == transfers[7].data.to_bytes(32, "little")[28:]


def test_late_descriptor_gets_a_flush_beat():
    descriptors, transfers = strip_mined_loop()
    outcome = run(descriptors, transfers, late={1})
    addresses = [b.addr for b in outcome.beats]
    assert addresses[:10] == [0x1000 + 32 * k for k in range(9)] + [0x1100]
    assert (outcome.beats[8].be, outcome.beats[9].be) == (0x0000000F, 0xFFFFFFF0)
    assert outcome.beat_count == 26
    assert outcome.memory == run(descriptors, transfers).memory


def test_carried_residue_leaves_alone_when_lane_data_is_late():
    descriptors, transfers = strip_mined_loop()
    outcome = run(descriptors, transfers, gaps={7})
    assert [(b.addr, b.be) for b in outcome.beats] == [(b.addr, b.be) for b in run(descriptors, transfers, late={1}).beats]
    assert outcome.memory == run(descriptors, transfers).memory


def test_residue_leaves_alone_in_a_gap_inside_a_store():
    descriptors, transfers = strip_mined_loop()
    outcome = run(descriptors, transfers, gaps={3})
    assert [(b.addr, b.be) for b in outcome.beats[4:6]] == [(0x1080, 0x0000000F), (0x1080, 0xFFFFFFF0)]
    assert outcome.beat_count == 26
    assert outcome.memory == run(descriptors, transfers).memory


def test_no_carry_across_width_change():
    descriptors = [Descriptor(0x1004, 4, 2, 8), Descriptor(0x1024, 2, 1, 16)]
    transfers = [stripe(element_values(8, 4), 2), stripe(element_values(16, 2), 1)]
    outcome = run(descriptors, transfers)
    assert [(b.addr, b.be) for b in outcome.beats] == [
        (0x1000, 0xFFFFFFF0), (0x1020, 0x0000000F), (0x1020, 0xFFFFFFF0), (0x1040, 0x0000000F)]


def test_no_carry_into_strided_descriptor():
    descriptors = [Descriptor(0x1004, 4, 2, 8), Descriptor(0x1024, 8, 2, 1)]
    transfers = [stripe(element_values(8, 4), 2), stripe([0xAABBCCDD], 2)]
    outcome = run(descriptors, transfers)
    assert [(b.addr, b.be) for b in outcome.beats] == [
        (0x1000, 0xFFFFFFF0), (0x1020, 0x0000000F), (0x1020, 0x000000F0)]


# Strided

def test_stride_of_a_line_sends_one_element_a_beat():
    values = [0x1111111111111111 * (e + 1) for e in range(4)]
    outcome = run([Descriptor(0x8000, 512, 3, 4)], [stripe(values, 3)])
    assert [(b.addr, b.be) for b in outcome.beats] == [(0x8000 + 512 * e, 0xFF) for e in range(4)]
    assert {b.bank for b in outcome.beats} == {0}
    assert outcome.beats[3].data[:8] == values[3].to_bytes(8, "little")


def test_negative_stride():
    outcome = run([Descriptor(0x2010, -8, 2, 3)], [stripe([0x11, 0x22, 0x33], 2)])
    assert [(b.addr, b.be) for b in outcome.beats] == [(0x2000, 0x000F0000), (0x2000, 0x00000F00), (0x2000, 0x0000000F)]
    assert outcome.line_count == 1


def test_stride_zero_keeps_the_last_element():
    outcome = run([Descriptor(0x2000, 0, 1, 5)], [stripe([0x101, 0x202, 0x303, 0x404, 0x505], 1)])
    assert outcome.beat_count == 5
    assert outcome.memory == {0x2000: 0x05, 0x2001: 0x05}


def test_strided_elements_stop_at_vl():
    outcome = run([Descriptor(0x2000, 64, 0, 3)], [stripe(list(range(32)), 0)])
    assert [b.addr for b in outcome.beats] == [0x2000, 0x2040, 0x2080]


# Descriptor handling

def test_misaligned_descriptor_consumes_its_transfers():
    descriptors = [Descriptor(0x3002, 4, 2, 8), Descriptor(0x3000, 4, 2, 8)]
    transfers = [stripe([0xDEAD] * 8, 2), stripe(element_values(8, 4), 2)]
    outcome = run(descriptors, transfers)
    assert (outcome.desc_count, outcome.error_count, outcome.beat_count) == (2, 1, 1)
    assert outcome.beats[0].data == packed(element_values(8, 4), 4)


def test_misaligned_stride_is_an_error():
    outcome = run([Descriptor(0x3000, 6, 2, 2)], [stripe([1, 2], 2)])
    assert (outcome.error_count, outcome.beat_count) == (1, 0)


def test_zero_length_descriptor_takes_no_transfer():
    descriptors = [Descriptor(0x3000, 1, 0, 0), Descriptor(0x3000, 1, 0, 4)]
    outcome = run(descriptors, [stripe([9, 8, 7, 6], 0)])
    assert (outcome.desc_count, outcome.beat_count) == (2, 1)
    assert outcome.memory == {0x3000: 9, 0x3001: 8, 0x3002: 7, 0x3003: 6}


def test_missing_transfer_is_reported():
    with pytest.raises(ValueError):
        collect([Descriptor(0x3000, 1, 0, 33)], [stripe([0] * 32, 0)])


def test_address_wraps_at_forty_bits():
    outcome = run([Descriptor((1 << 40) - 4, 4, 2, 2)], [stripe([1, 2], 2)])
    assert [(b.addr, b.be) for b in outcome.beats] == [((1 << 40) - 32, 0xF0000000), (0, 0x0000000F)]


# Bank merge and drain order

def test_beats_of_one_line_merge_into_one_half():
    beats = [Beat(0x4000, bytes([1] * 32), 0x0000FFFF), Beat(0x4000, bytes([2] * 32), 0x00FF00FF)]
    halves = merge_and_drain(beats)
    assert len(halves) == 1
    assert halves[0].be == 0x00FFFFFF
    assert halves[0].data[:24] == bytes([2] * 8 + [1] * 8 + [2] * 8)


def test_full_line_closes_and_next_write_opens_a_new_version():
    beats = [Beat(0x4000, bytes([1] * 32), 0xFFFFFFFF), Beat(0x4020, bytes([1] * 32), 0xFFFFFFFF),
             Beat(0x4000, bytes([3] * 32), 0x1)]
    halves = merge_and_drain(beats)
    assert [(h.addr, h.version) for h in halves] == [(0x4000, 0), (0x4020, 0), (0x4000, 1)]
    assert apply_beats(beats) == {a: v for h in halves for a, v in
                                  ((h.addr + p, h.data[p]) for p in range(32) if h.be >> p & 1)}


def test_same_address_leaves_in_write_order_when_entries_run_out():
    beats = [Beat(0x200 * k, bytes([k] * 32), 0x3) for k in range(3)] + [Beat(0, bytes([7] * 32), 0x1)]
    halves = merge_and_drain(beats, entries=2)
    assert [h.data[0] for h in halves if h.addr == 0] == [0, 7]
    check_l2_order(halves)


def test_order_check_rejects_an_older_version():
    with pytest.raises(AssertionError):
        check_l2_order([HalfLine(0, bytes(32), 1, 1), HalfLine(0, bytes(32), 1, 0)])


def test_banks_are_chosen_by_address():
    beats = [Beat(0x40 * b, bytes(32), 1) for b in range(8)]
    assert [b.bank for b in beats] == list(range(8))
    assert len(merge_and_drain(beats)) == 8


# Random stores against element stores

def test_random_stores_match_element_stores():
    generator = random.Random(7)
    for _ in range(200):
        ew = generator.randrange(4)
        width = 1 << ew
        stride = generator.choice([width, width, -width, 0, 3 * width, 512])
        vl = generator.randrange(0, 70)
        descriptor = Descriptor(generator.randrange(1 << 16) * width, stride, ew, vl)
        transfers = [LaneTransfer(generator.getrandbits(256), generator.getrandbits(32))
                     for _ in range(descriptor.transfers)]
        assert run([descriptor], transfers).memory == element_image([descriptor], transfers)


# L2 credits at a full count

def full_counter():
    counter = CreditCounter()
    for _ in range(CREDIT_LIMIT):
        assert not counter.step(True, False)
    return counter


def test_counter_holds_255_credits_without_error():
    counter = full_counter()
    assert (counter.count, counter.dropped, counter.error) == (255, 0, False)


def test_credit_at_full_count_without_grant_is_dropped():
    counter = full_counter()
    counter.step(True, False)
    assert (counter.count, counter.dropped, counter.error) == (255, 1, True)
    grants = sum(counter.step(False, True) for _ in range(300))
    assert grants == 255 and counter.count == 0


def test_credit_with_grant_at_full_count_is_kept():
    counter = full_counter()
    assert counter.step(True, True)
    assert (counter.count, counter.error) == (255, False)
    assert counter.step(False, True)
    assert counter.count == 254


def test_drains_spend_exactly_the_counted_credits_after_a_drop():
    counter = full_counter()
    counter.step(True, False)
    generator = random.Random(3)
    credits = 0
    grants = 0
    for _ in range(2000):
        credit = counter.count < CREDIT_LIMIT and generator.random() < 0.4
        grants += counter.step(credit, generator.random() < 0.5)
        credits += credit
    assert counter.dropped == 1
    assert grants > CREDIT_LIMIT
    assert grants + counter.count == CREDIT_LIMIT + credits


def test_error_stays_until_core_reset():
    counter = full_counter()
    counter.step(True, False)
    for _ in range(50):
        counter.step(True, True)
        counter.step(False, True)
    assert counter.error
    counter.reset()
    assert (counter.count, counter.dropped, counter.error) == (0, 0, False)


# Registers

def test_id_of_this_release():
    assert ID_VALUE == 0x5653_0002
    assert RELEASE_1_0_ID == 0x5653_0001


def test_status_bits():
    assert status_word(True, False, False, False, False) == 0x01
    assert status_word(False, True, True, True, False) == 0x0E
    assert status_word(False, False, False, False, True) == 0x10


def test_credit_error_reads_zero_after_ahb_reset_until_an_image_arrives():
    view = StatusView()
    view.arrive(StatusImage(busy=True, credit_error=True))
    assert view.status() == BUSY | FLUSH_DONE | CREDIT_ERROR
    view.ahb_reset()
    assert view.status() & (BUSY | CREDIT_ERROR | CORE_IN_RESET) == 0
    view.arrive(StatusImage(busy=True, credit_error=True))
    assert view.status() & CREDIT_ERROR


def test_credit_error_is_stale_during_core_reset():
    view = StatusView()
    view.arrive(StatusImage(credit_error=True))
    view.core_reset()
    assert view.status() & (CORE_IN_RESET | CREDIT_ERROR) == CORE_IN_RESET | CREDIT_ERROR
    view.arrive(StatusImage())
    assert view.status() & (CORE_IN_RESET | CREDIT_ERROR) == 0
