# Ushuaia-L1D reference model tests

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.l1d_model import (  # noqa: E402
    FILL_SLOTS, HOLD_SLOTS, L2, NUM_LANES, REG_CMD, REG_CTRL, REG_ID, REG_STATUS, REQUEST_QUEUE_DEPTH, HazardError,
    UshuaiaL1D, fill_bytes_per_cycle, hit_beat_latencies, initial_word, load, load_hit_latency, miss_stream_bytes_per_cycle, ring_word,
    sector_address, store, tag_word, warp_load_cycles)

# First beat of a lone hit, SEL edge to the core's sample of a fill beat, and fill arrival to the L2's sample of its
# credit
FIRST_BEAT_LATENCY = 11
FILL_BEAT_EDGES = 8
FILL_LOOP_CREDIT = 9


def address(bank, set_index=0, tag=1, sector=0, word=0):
    return sector_address(bank, set_index, tag, sector) + 4 * word


def single(in_id, target, lane=0):
    return load(in_id, target, [0] * NUM_LANES, 1 << lane)


def single_store(in_id, target, value, lane=0):
    return store(in_id, target, [value] * NUM_LANES, [0] * NUM_LANES, 1 << lane)


def scattered(in_id, targets, mask=None):
    offsets = list(targets) + [targets[-1]] * (NUM_LANES - len(targets))
    if mask is None:
        mask = (1 << len(targets)) - 1
    return load(in_id, 0, offsets, mask)


def warm(model, *targets):
    for index, target in enumerate(targets):
        model.submit(load(60 + index % 4, target & ~63))
    model.run()


def words_of(model, instruction):
    return model.returned().get(instruction, {})


def beats_of(model, instruction):
    return [beat for beat in model.beats if beat.instruction is instruction]


def reads_of(model, target):
    return [request for request in model.requests if not request.write and request.address == target & ~31]


def writes_of(model, target):
    return [request for request in model.requests if request.write and request.address == target & ~31]


def invalidate(model):
    model.ring_request(ring_word(REG_CMD, True, 1))
    for _ in range(100):
        if not model.ring_request(ring_word(REG_STATUS)) & 1:
            return
    raise AssertionError("invalidate never completed")


# Outcomes where requests meet

def test_two_lanes_of_one_load_on_one_word():
    model = UshuaiaL1D()
    target = address(bank=1, set_index=2, tag=7, sector=1, word=3)
    offsets = [4 * lane for lane in range(NUM_LANES)]
    offsets[5] = 0
    for in_id in (1, 2):
        probe = load(in_id, target, offsets)
        model.submit(probe)
        model.run()
        words = words_of(model, probe)
        assert len(words) == NUM_LANES
        assert words[0] == words[5] == model.l2.word(target)
    assert len(reads_of(model, target)) == 1


def test_two_lanes_of_one_store_on_one_word():
    for resident in (False, True):
        model = UshuaiaL1D()
        target = address(bank=4, set_index=6, tag=3, sector=2, word=6)
        if resident:
            warm(model, target)
        data = [0x1000 + lane for lane in range(NUM_LANES)]
        offsets = [0] * NUM_LANES
        model.submit(store(1, target, data, offsets, (1 << 2) | (1 << 9)))
        model.run()
        write = writes_of(model, target)
        assert len(write) == 1
        assert write[0].mask == 1 << 6
        assert write[0].data[6] == 0x1009
        probe = single(2, target)
        model.submit(probe)
        model.run()
        assert words_of(model, probe) == {0: 0x1009}
        assert len(reads_of(model, target)) == 1


def test_load_after_store_same_word():
    for resident in (True, False):
        model = UshuaiaL1D()
        target = address(bank=2, set_index=9, tag=12, sector=3, word=2)
        if resident:
            warm(model, target)
        reads_before = len(reads_of(model, target))
        probe = single(2, target)
        model.submit(single_store(1, target, 0xCAFE0001), probe)
        model.run()
        assert words_of(model, probe) == {0: 0xCAFE0001}
        assert len(reads_of(model, target)) - reads_before == (0 if resident else 1)


def test_store_after_load_same_word():
    for resident in (True, False):
        model = UshuaiaL1D()
        target = address(bank=5, set_index=1, tag=21, sector=0, word=7)
        if resident:
            warm(model, target)
        old = model.l2.word(target)
        probe = single(1, target)
        model.submit(probe, single_store(2, target, 0xBEEF0002))
        model.run()
        assert words_of(model, probe) == {0: old}
        assert model.l2.word(target) == 0xBEEF0002
        if not resident:
            order = [request.write for request in model.requests if request.address == target & ~31]
            assert order == [False, True]


def test_store_to_sector_whose_fill_is_pending():
    model = UshuaiaL1D()
    target = address(bank=3, set_index=4, tag=9, sector=2, word=1)
    old = model.l2.word(target)
    model.l2.hold(target)
    older = single(1, target)
    model.submit(older, single_store(2, target, 0xAAAA0001))
    model.run(60)
    model.l2.release(target)
    model.run()
    assert words_of(model, older) == {0: old}
    assert not model.banks[3].resident(target)

    # Read stored data from L2
    newer = single(3, target)
    model.submit(newer)
    model.run()
    assert words_of(model, newer) == {0: 0xAAAA0001}
    assert len(reads_of(model, target)) == 2


def test_store_to_valid_sector():
    model = UshuaiaL1D()
    target = address(bank=6, set_index=7, tag=2, sector=1, word=0)
    warm(model, target)
    assert model.banks[6].resident(target)
    reads_before = len(model.requests)
    model.submit(single_store(1, target + 8, 0x5555AAAA))
    model.run()
    write = writes_of(model, target)
    assert len(write) == 1 and write[0].mask == 1 << 2
    probe = load(2, target, [4 * word for word in range(8)] * 2, 0xFF)
    model.submit(probe)
    model.run()
    expected = {word: model.l2.word(target + 4 * word) for word in range(8)}
    assert expected[2] == 0x5555AAAA
    assert words_of(model, probe) == expected
    assert beats_of(model, probe)[0].edge - probe.accept_edge == FIRST_BEAT_LATENCY
    assert [request.write for request in model.requests[reads_before:]] == [True]


def test_store_to_absent_sector():
    model = UshuaiaL1D()
    target = address(bank=0, set_index=30, tag=40, sector=3, word=4)
    model.submit(single_store(1, target, 0x0BADF00D))
    model.run(30)
    assert [request.write for request in model.requests] == [True]
    assert model.banks[0].free_entries() == 4
    assert model.select.entry_credits[0] == 4 and model.select.record_credits[0] == 8
    model.run()
    probe = single(2, target)
    model.submit(probe)
    model.run()
    assert words_of(model, probe) == {0: 0x0BADF00D}
    assert len(reads_of(model, target)) == 1


def test_load_of_line_with_sectors_valid_and_pending():
    model = UshuaiaL1D()
    base = address(bank=7, set_index=11, tag=5)
    warm_probe = single(1, base)
    model.submit(warm_probe)
    model.run()
    model.l2.hold(base + 32)
    model.submit(single(2, base + 32))
    model.run(30)

    # Split hit and fill lanes
    probe = load(3, base)
    model.submit(probe)
    model.run(40)
    beats = beats_of(model, probe)
    assert len(beats) == 1 and beats[0].mask == 0x00FF
    assert beats[0].edge - probe.accept_edge == FIRST_BEAT_LATENCY
    model.l2.release(base + 32)
    model.run()
    beats = beats_of(model, probe)
    assert [beat.mask for beat in beats] == [0x00FF, 0xFF00]
    assert words_of(model, probe) == {lane: model.l2.word(base + 4 * lane) for lane in range(NUM_LANES)}


def test_load_of_sector_pending_in_stale_entry():
    model = UshuaiaL1D()
    target = address(bank=1, set_index=13, tag=17, sector=2)
    model.l2.hold(target)
    older = single(1, target)
    model.submit(older, single_store(2, target, 0x77770000))
    newer = scattered(3, [target, target + 32])
    model.submit(newer)
    model.run(60)

    # Expect a second entry
    entries = [entry for entry in model.banks[1].entries if entry.busy]
    assert len(entries) == 2
    assert entries[0].way == entries[1].way and entries[0].tag == entries[1].tag
    assert entries[0].superseded and not entries[1].superseded
    order = [(request.write, request.source & 3) for request in model.requests if request.address == target]
    assert order == [(False, entries[0].number), (True, 0), (False, entries[1].number)]
    assert [request.source & 3 for request in reads_of(model, target + 32)] == [entries[1].number]
    model.l2.release(target)
    model.run()
    assert words_of(model, older) == {0: initial_word(target)}
    assert words_of(model, newer) == {0: 0x77770000, 1: model.l2.word(target + 32)}


def test_fill_of_stale_sector():
    model = UshuaiaL1D()
    target = address(bank=2, set_index=20, tag=33, sector=1, word=5)
    model.l2.hold(target)
    first = single(1, target)
    second = single(2, target + 4, lane=3)
    model.submit(first, second, single_store(3, target - 20, 0x11112222))
    model.run(60)
    model.l2.release(target)
    model.run()
    assert words_of(model, first) == {0: initial_word(target)}
    assert words_of(model, second) == {3: initial_word(target + 4)}
    assert not model.banks[2].resident(target)
    assert len(reads_of(model, target)) == 1


def test_two_records_on_one_sector():
    model = UshuaiaL1D()
    target = address(bank=4, set_index=2, tag=44, sector=3)
    model.l2.hold(target)
    first = single(1, target)
    second = single(2, target + 20, lane=6)
    model.submit(first, second)
    model.run(40)
    model.l2.release(target)
    model.run()
    assert len(reads_of(model, target)) == 1 and len(model.fills) == 1
    fill_beats = [beat for beat in model.beats if beat.kind == "fill"]
    assert [beat.instruction for beat in fill_beats] == [first, second]
    # The second pass goes back through the pick, head and landing registers to SEL: eight cycles
    assert fill_beats[1].edge - fill_beats[0].edge == 8
    assert words_of(model, second) == {6: model.l2.word(target + 20)}


def test_invalidate_while_sector_is_pending():
    model = UshuaiaL1D()
    resident = address(bank=5, set_index=3, tag=8)
    pending = address(bank=6, set_index=3, tag=8)
    warm(model, resident)
    model.l2.hold(pending)
    older = single(1, pending)
    model.submit(older)
    model.run(40)

    # Write from another core
    model.l2.write_word(pending, 0x12345678)
    model.l2.write_word(resident, 0x9ABCDEF0)
    invalidate(model)
    model.l2.release(pending)
    model.run()
    assert words_of(model, older) == {0: initial_word(pending)}
    assert not model.banks[6].resident(pending)
    later = scattered(2, [pending, resident])
    model.submit(later)
    model.run()
    assert words_of(model, later) == {0: 0x12345678, 1: 0x9ABCDEF0}
    assert len(reads_of(model, pending)) == 2 and len(reads_of(model, resident)) == 2


def test_entry_or_record_credits_of_a_bank_at_zero():
    model = UshuaiaL1D()
    resident = address(bank=2, set_index=1, tag=3)
    warm(model, resident)
    pending = [address(bank=0, set_index=index, tag=5) for index in range(4)]
    for index, target in enumerate(pending):
        model.l2.hold(target)
        model.submit(single(index, target))
    model.run(40)
    assert model.select.entry_credits[0] == 0

    # Serve bank 2 only
    blocked = address(bank=0, set_index=9, tag=5)
    mixed = scattered(10, [blocked] * 8 + [resident + 4 * lane for lane in range(8)])
    model.submit(mixed)
    model.run(60)
    assert words_of(model, mixed).keys() == set(range(8, 16))
    assert not any(bank == 0 and in_id == 10 for _, _, bank, in_id in model.issues)
    for target in pending:
        model.l2.release(target)
    model.run()
    assert len(words_of(model, mixed)) == NUM_LANES

    # Use up bank 4 records
    target = address(bank=4, set_index=5, tag=6)
    model.l2.hold(target)
    for index in range(8):
        model.submit(single(20 + index, target + 4 * (index % 8)))
    model.run(40)
    assert model.select.record_credits[4] == 0 and model.select.entry_credits[4] == 3
    other = address(bank=4, set_index=6, tag=6)
    waiting = single(30, other)
    model.submit(waiting)
    model.run(40)
    assert not words_of(model, waiting)
    model.l2.release(target)
    model.run()
    assert words_of(model, waiting) == {0: model.l2.word(other)}


def test_request_credits_at_zero():
    model = UshuaiaL1D()
    resident = address(bank=1, set_index=0, tag=2)
    warm(model, resident)
    model.l2.withhold_credits = True
    sent_before = len(model.requests)
    misses = [single(index, address(bank=index % 8, set_index=16 + index // 8, tag=30)) for index in range(19)]
    model.submit(*misses)
    model.run(60)
    assert len(model.requests) - sent_before == 16
    assert model.link.credits == 0 and len(model.link.queue) == 3

    # Pass a hit meanwhile
    hit = load(40, resident)
    model.submit(hit)
    model.run(20)
    assert beats_of(model, hit)[0].edge - hit.accept_edge == FIRST_BEAT_LATENCY
    model.l2.withhold_credits = False
    model.run()
    order = [request.address for request in model.requests[sent_before:]]
    assert order == [misses[index].address(0) & ~31 for index in range(19)]


def test_request_queue_or_store_data_buffer_full():
    model = UshuaiaL1D()
    model.l2.withhold_credits = True

    # Send four whole-line misses on the request credits and queue one for every slot behind them
    spread = [8 * lane for lane in range(NUM_LANES)]
    misses = [load(index, address(bank=index % 8, set_index=index // 8, tag=31), spread)
              for index in range(4 + REQUEST_QUEUE_DEPTH)]
    model.submit(*misses)
    follower = single(50, address(bank=5, set_index=20, tag=31))
    model.submit(follower, single(51, address(bank=5, set_index=21, tag=31)))
    ready = []
    for _ in range(80):
        model.step()
        ready.append(model.in_ready)
    assert len(model.link.queue) == REQUEST_QUEUE_DEPTH and model.link.room() == 0
    assert follower.first_sel_edge is not None and follower.remaining == 1
    assert not ready[-1]
    model.l2.withhold_credits = False
    model.run()
    assert len(words_of(model, follower)) == 1

    # Fill the store data buffer
    model = UshuaiaL1D()
    model.l2.withhold_credits = True
    model.submit(*[single(index, address(bank=index % 8, set_index=index // 8, tag=32)) for index in range(16)])
    stores = [single_store(20 + index, address(bank=index, set_index=2, tag=32), 0xD000 + index)
              for index in range(5)]
    model.submit(*stores)
    model.run(80)
    assert model.link.store_slots == 4 and model.link.room() == REQUEST_QUEUE_DEPTH - 4
    assert stores[4].remaining == 1 and model.in_ready

    # Fill the second buffer entry behind the waiting store
    model.submit(single(30, address(bank=6, set_index=3, tag=32)))
    model.run(10)
    assert stores[4].remaining == 1 and not model.in_ready
    model.l2.withhold_credits = False
    model.run()
    assert [model.l2.word(instruction.address(0)) for instruction in stores] == [0xD000 + i for i in range(5)]


class CreditlessL2(L2):
    def send_fill(self, edge):
        self.fill_credits.append(0)
        return super().send_fill(edge)


def test_fill_queue_full_cannot_happen():
    for turnaround in (0, 3):
        for records in (1, 2):
            fill_bytes_per_cycle(turnaround=turnaround, records_per_sector=records)

    # Check the slot peak
    model = UshuaiaL1D(l2=L2(read_latency=1, turnaround=0))
    spread = [8 * lane for lane in range(NUM_LANES)]
    for line in range(24):
        for repeat in range(2):
            model.submit(load(2 * line + repeat, 0x80000 + line * 128, spread))
    model.run()
    assert model.max_fill_slots == FILL_SLOTS

    # Ignore credits in the L2
    model = UshuaiaL1D(l2=CreditlessL2(read_latency=1, turnaround=0))
    for line in range(24):
        for repeat in range(2):
            model.submit(load(2 * line + repeat, 0x80000 + line * 128, spread))
    with pytest.raises(HazardError, match="fill queue full"):
        model.run()


def test_fill_and_lookup_beats_in_one_cycle():
    model = UshuaiaL1D()
    hot = address(bank=2, set_index=1, tag=3)
    warm(model, hot)
    target = address(bank=0, set_index=5, tag=4)
    model.l2.hold(target)
    waiting = single(1, target)
    model.submit(waiting)
    model.run(40)
    stream = [load(10 + index, hot) for index in range(20)]
    model.submit(*stream)
    model.run(6)
    model.l2.release(target)
    model.run()

    # Check shared cycle and wait
    fill_edge = [edge for edge, kind, _, _ in model.issues if kind == "fill"][-1]
    assert any(edge == fill_edge and kind == "load" for edge, kind, _, _ in model.issues)
    edges = [beat.edge for beat in model.beats]
    assert len(edges) == len(set(edges))
    lookup_edges = {beat.edge for beat in model.beats if beat.kind == "lookup"}
    fill_beat = beats_of(model, waiting)[0]
    expected = fill_edge + FILL_BEAT_EDGES
    while expected in lookup_edges:
        expected += 1
    assert fill_beat.edge == expected > fill_edge + FILL_BEAT_EDGES


def test_fill_and_a_lookup_into_the_same_bank_pair():
    model = UshuaiaL1D()
    column_mate = address(bank=1, set_index=1, tag=5)
    other_pair = address(bank=2, set_index=1, tag=5)
    warm(model, column_mate, other_pair)
    target = address(bank=0, set_index=5, tag=6)
    model.l2.hold(target)
    waiting = single(1, target)
    model.submit(waiting)
    model.run(40)
    stream = [scattered(10 + index, [column_mate, other_pair]) for index in range(20)]
    model.submit(*stream)
    model.run(6)
    model.l2.release(target)
    model.run()

    # Expect bank 2 beside the fill and bank 1 held back
    fill_edge = [edge for edge, kind, _, _ in model.issues if kind == "fill"][-1]
    beside = {bank for edge, kind, bank, _ in model.issues if edge == fill_edge and kind == "load"}
    assert beside == {2}
    assert all(words_of(model, instruction) == {0: model.l2.word(column_mate), 1: model.l2.word(other_pair)}
               for instruction in stream)


@pytest.mark.parametrize("bank", range(8))
def test_h2_unaligned_half_warp_over_two_pairs_in_one_sel_cycle(bank):
    model = UshuaiaL1D(lanes=8)
    line = address(bank=bank, set_index=26, tag=7)
    warm(model, line, line + 64, line + 128, line + 192)

    # Put lanes 0 to 7 in the last sector of one line and lanes 8 to 15 in the next line
    probe = load(9, line + 96)
    issued = len(model.issues)
    model.submit(probe)
    model.run()
    lookups = [(edge, lookup_bank) for edge, kind, lookup_bank, in_id in model.issues[issued:] if in_id == 9]
    assert len(lookups) == 2 and lookups[0][0] == lookups[1][0]
    assert lookups[0][1] // 2 != lookups[1][1] // 2
    beats = beats_of(model, probe)
    assert len(beats) == 1 and beats[0].mask == 0xFFFF
    assert beats[0].edge - probe.accept_edge == FIRST_BEAT_LATENCY
    assert words_of(model, probe) == {lane: model.l2.word(line + 96 + 4 * lane) for lane in range(NUM_LANES)}
    assert not [request for request in model.requests if request.address >> 7 in (line >> 7, (line >> 7) + 1)
                and request.edge > probe.accept_edge]


def test_back_to_back_fills_into_different_rows_install_their_own_data():
    model = UshuaiaL1D(l2=L2(read_latency=4, turnaround=0))
    model.l2.paused = True
    targets = [address(bank=bank, set_index=13, tag=7, sector=sector)
               for sector in range(4) for bank in (0, 2, 4, 6, 1, 3, 5, 7)]
    model.submit(*[single(index, target) for index, target in enumerate(targets)])
    model.run(80)
    model.l2.paused = False
    model.run()
    assert [fill.edge - model.fills[0].edge for fill in model.fills] == list(range(len(targets)))

    # Read every installed word as a hit
    reads = len(model.requests)
    probes = [load(40 + index, target) for index, target in enumerate(targets[:8])]
    probes += [load(50 + index, target + 64) for index, target in enumerate(targets[:8])]
    model.submit(*probes)
    model.run()
    assert len(model.requests) == reads
    for probe in probes:
        assert words_of(model, probe) == {lane: model.l2.word(probe.address(lane)) for lane in range(NUM_LANES)}


def test_first_cycle_after_either_reset():
    model = UshuaiaL1D()
    target = address(bank=7, set_index=2, tag=6)
    warm(model, target)
    start = model.edge
    model.main_reset(4)
    probe = single(1, target)
    model.submit(probe)
    ready = []
    for _ in range(12):
        model.step()
        ready.append(model.in_ready)
    assert ready.index(True) == 6
    assert probe.accept_edge == start + 8
    model.run()
    assert words_of(model, probe) == {0: model.l2.word(target)}
    assert len(reads_of(model, target)) == 2

    # Reset the ring alone
    model.ring_reset()
    second = single(2, target)
    model.submit(second)
    model.run()
    assert beats_of(model, second)[0].edge - second.accept_edge == FIRST_BEAT_LATENCY
    assert model.ring_request(ring_word(REG_ID)) == ring_word(REG_ID, data=0x4C31) | 1 << 24


# Entry choice and hold buffer

def test_line_with_only_superseded_entries_keeps_their_way():
    model = UshuaiaL1D()
    line = address(bank=3, set_index=10, tag=100)
    model.l2.hold(line)
    model.l2.hold(line + 32)
    first = scattered(1, [line, line + 32])
    second = single(3, line)
    model.submit(first, single_store(2, line, 0xA0000001), second, single_store(4, line + 4, 0xA0000002))
    model.run(60)
    model.l2.release(line)
    model.run(40)

    # Give the next entry the superseded entry's way, so that sector 1 never lands in two ways.
    superseded = [entry for entry in model.banks[3].entries if entry.busy]
    assert len(superseded) == 1 and superseded[0].superseded and not superseded[0].stale[1]
    third = single(5, line + 32)
    model.submit(third)
    model.run(40)
    newest = [entry for entry in model.banks[3].entries if entry.busy and not entry.superseded]
    assert len(newest) == 1 and newest[0].way == superseded[0].way
    assert len(reads_of(model, line + 32)) == 2
    model.l2.release(line + 32)
    model.run()
    fourth = scattered(6, [line + 32, line + 36])
    model.submit(fourth)
    model.run()
    assert words_of(model, first) == {0: initial_word(line), 1: initial_word(line + 32)}
    assert words_of(model, second) == {0: 0xA0000001}
    assert words_of(model, third) == {0: initial_word(line + 32)}
    assert words_of(model, fourth) == {0: initial_word(line + 32), 1: initial_word(line + 36)}
    assert beats_of(model, fourth)[0].edge - fourth.accept_edge == FIRST_BEAT_LATENCY
    assert [any(model.banks[3].valid[10][way]) for way in range(4)].count(True) == 1


def test_stale_sector_of_a_superseded_entry_starts_another_entry():
    model = UshuaiaL1D()
    line = address(bank=5, set_index=12, tag=101)
    model.l2.hold(line)
    first = single(1, line)
    second = single(3, line)
    third = single(4, line + 8)
    model.submit(first, single_store(2, line + 4, 0xB0000001), second, third)
    model.run(60)
    assert len(reads_of(model, line)) == 3
    assert sum(entry.busy for entry in model.banks[5].entries) == 3
    model.l2.release(line)
    model.run()
    assert words_of(model, first) == {0: initial_word(line)}
    assert words_of(model, second) == {0: initial_word(line)}
    assert words_of(model, third) == {0: initial_word(line + 8)}
    assert model.banks[5].resident(line)


def test_victim_pointer_skips_held_ways():
    model = UshuaiaL1D()
    lines = [address(bank=0, set_index=0, tag=110 + index) for index in range(6)]
    warm(model, *lines[:4])
    assert [model.banks[0].tags[0][way] & 0xFFFF for way in range(4)] == [110, 111, 112, 113]

    # Hold an entry on the pointer's way and one on the next
    model.l2.hold(lines[4])
    model.l2.hold(lines[1] + 64)
    model.submit(single(1, lines[4]), single(2, lines[1] + 64))
    model.run(40)
    assert model.banks[0].victim_pointer == 1
    assert sorted(entry.way for entry in model.banks[0].entries if entry.busy) == [0, 1]
    model.submit(single(3, lines[5]))
    model.run(40)
    assert model.banks[0].tags[0][2] & 0xFFFF == 115 and model.banks[0].victim_pointer == 3
    model.l2.release(lines[4])
    model.l2.release(lines[1] + 64)
    model.run()


def test_hold_buffer_stops_lookups_with_fills_when_full():
    model = UshuaiaL1D()
    hot = address(bank=2, set_index=1, tag=3)
    warm(model, hot)
    spread = [8 * lane for lane in range(NUM_LANES)]
    lines = [address(bank=0, set_index=index, tag=102) for index in range(3)]
    for index, line in enumerate(lines):
        for sector in range(4):
            model.l2.hold(line + 32 * sector)
        model.submit(load(index, line, spread))
    model.run(40)
    stream = [load(10 + index, hot) for index in range(40)]
    model.submit(*stream)
    model.run(6)
    for line in lines:
        for sector in range(4):
            model.l2.release(line + 32 * sector)
    model.run()

    # Expect lone fills once full
    assert model.max_hold == HOLD_SLOTS
    loads = {edge for edge, kind, _, _ in model.issues if kind == "load"}
    fills = [edge for edge, kind, _, _ in model.issues if kind == "fill"]
    lone = [edge for edge in fills if edge not in loads and min(loads) < edge < max(loads)]
    assert len(lone) >= 4
    assert len(model.returned()) == 44


# Review findings

def test_r1_lookup_over_sectors_in_different_states():
    model = UshuaiaL1D()
    line = address(bank=3, set_index=8, tag=14)
    model.submit(single(1, line))
    model.run()
    model.l2.hold(line + 32)
    model.submit(single(2, line + 32))
    model.run(30)
    first = load(3, line)
    model.submit(first, single_store(4, line, 0xF00D0004))
    model.run(40)
    model.l2.release(line + 32)
    model.run()
    assert words_of(model, first) == {lane: initial_word(line + 4 * lane) for lane in range(NUM_LANES)}
    assert beats_of(model, first)[0].mask == 0x00FF

    # Meet stale and pending sectors
    other = address(bank=3, set_index=9, tag=14)
    model.l2.hold(other)
    model.l2.hold(other + 32)
    model.submit(load(5, other), single_store(6, other + 4, 0xF00D0006))
    second = load(7, other)
    model.submit(second)
    model.run(60)
    model.l2.release(other)
    model.l2.release(other + 32)
    model.run()
    expected = {lane: initial_word(other + 4 * lane) for lane in range(NUM_LANES)}
    expected[1] = 0xF00D0006
    assert words_of(model, second) == expected


@pytest.mark.parametrize("lanes", [16, 8])
def test_r2_entry_credits_after_added_sectors(lanes):
    model = UshuaiaL1D(lanes, L2(read_latency=12))
    warps = []
    for warp in range(10):
        base = address(bank=5, set_index=warp, tag=50)
        warps += [load(2 * warp, base), load(2 * warp + 1, base + 64)]
    model.submit(*warps)
    model.run()
    for instruction in warps:
        base = instruction.address(0)
        assert words_of(model, instruction) == {lane: initial_word(base + 4 * lane) for lane in range(NUM_LANES)}
    for number, bank in enumerate(model.banks):
        assert model.select.entry_credits[number] == bank.free_entries() == 4
        assert model.select.record_credits[number] == bank.free_records() == 8


def test_r3_stores_cover_every_sector():
    model = UshuaiaL1D()
    line = address(bank=0, set_index=12, tag=60)
    coalesced = store(1, line, [0xC0000000 + lane for lane in range(NUM_LANES)])
    two_sector = store(2, line + 32, [0xC1000000 + lane for lane in range(NUM_LANES)])
    four_line = store(3, line, [0xC2000000 + lane for lane in range(NUM_LANES)],
                      [128 * (lane % 4) + 4 * (lane // 4) + 64 for lane in range(NUM_LANES)])
    for instruction in (coalesced, two_sector, four_line):
        model.submit(instruction)
        probe = load(instruction.in_id + 10, instruction.base, instruction.offsets)
        model.submit(probe)
        model.run()
        assert words_of(model, probe) == {lane: instruction.data[lane] for lane in range(NUM_LANES)}
    assert coalesced.sel_cycles == 3
    assert len(writes_of(model, line)) == 1 and len(writes_of(model, line + 32)) == 2
    assert four_line.sel_cycles == 4


def test_r4_reset_loses_the_lines_of_idle_banks():
    model = UshuaiaL1D()
    lines = [address(bank=bank, set_index=4, tag=70) for bank in range(8)]
    warm(model, *lines)
    model.main_reset(20)
    probes = [single(bank, target) for bank, target in enumerate(lines)]
    model.submit(*probes)
    model.run()
    assert all(len(reads_of(model, target)) == 2 for target in lines)
    assert all(words_of(model, probe) == {0: model.l2.word(probe.address(0))} for probe in probes)


def test_r5_invalidate_stops_an_old_fill_from_installing():
    model = UshuaiaL1D()
    target = address(bank=2, set_index=17, tag=80, word=3)
    model.l2.hold(target)
    older = single(1, target)
    model.submit(older)
    model.run(30)
    model.l2.write_word(target, 0x0DDBA11)
    invalidate(model)
    model.l2.release(target)
    model.run()
    assert words_of(model, older) == {0: initial_word(target)}
    newer = single(2, target)
    model.submit(newer)
    model.run()
    assert words_of(model, newer) == {0: 0x0DDBA11}
    assert len(reads_of(model, target)) == 2


def test_r8_fill_credits_cover_the_loop():
    # A slot turns over one edge after the L2 samples its credit, plus the turnaround
    longest = FILL_SLOTS - FILL_LOOP_CREDIT - 1
    assert fill_bytes_per_cycle(turnaround=1) == 32.0
    assert fill_bytes_per_cycle(turnaround=longest) == 32.0
    assert fill_bytes_per_cycle(turnaround=longest + 1) == pytest.approx(32 * FILL_SLOTS / (FILL_SLOTS + 1), abs=0.4)
    assert fill_bytes_per_cycle(turnaround=2, fill_slots=8) == pytest.approx(8 * 32 / (FILL_LOOP_CREDIT + 3), abs=0.5)
    assert fill_bytes_per_cycle(turnaround=2, records_per_sector=2) < 19.0


def test_f2_fill_loop_as_built():
    model = UshuaiaL1D(l2=L2(read_latency=4, turnaround=0))
    target = address(bank=5, set_index=8, tag=31, sector=1)
    model.submit(single(1, target))
    model.run()
    arrival = model.fills[0].edge
    fill = next(edge for edge, kind, _, _ in model.issues if kind == "fill")
    assert fill - arrival == 3
    assert model.fill_credit_edges == [arrival + FILL_LOOP_CREDIT]


def test_r10_hits_slow_down_while_entries_are_pending():
    rates = {}
    for pending in (1, 4):
        model = UshuaiaL1D()
        hot = address(bank=0, set_index=0, tag=90)
        warm(model, hot, hot + 64)
        for index in range(pending):
            target = address(bank=0, set_index=1 + index, tag=90)
            model.l2.hold(target)
            model.submit(single(index, target))
        model.run(30)
        stream = [load(10 + index % 40, hot + 64 * (index % 2)) for index in range(48)]
        model.submit(*stream)
        start = model.edge
        model.run(80)
        lookups = [edge for edge, kind, bank, _ in model.issues if kind == "load" and bank == 0 and edge > start]
        rates[pending] = len(lookups) / 80
        if pending == 1:
            window = [edge for edge in lookups if lookups[4] <= edge < lookups[4] + 40]
            assert len(window) == 30
    assert rates[4] == 0.0
    print(f"bank 0 lookups per cycle with 1 and 4 entries pending: {rates[1]:.2f} {rates[4]:.2f}")


# Expected figures

@pytest.mark.parametrize("lanes", [16, 8])
def test_figure_load_hit_latency(lanes):
    latency = load_hit_latency(lanes)
    first, last = hit_beat_latencies(lanes)
    print(f"FIGURE load_hit_latency {latency} at LANES {lanes}, first beat after {first}")
    assert first == FIRST_BEAT_LATENCY
    assert latency == last == FIRST_BEAT_LATENCY + 16 // lanes - 1
    assert latency <= 12


@pytest.mark.parametrize("lanes", [16, 8])
def test_figure_warp_load_cycles(lanes):
    cycles = warp_load_cycles(lanes)
    print(f"FIGURE warp_load_cycles {cycles:.2f} at LANES {lanes}")
    assert cycles == 32 / lanes


@pytest.mark.parametrize("lanes", [16, 8])
def test_warp_loads_into_one_line(lanes):
    cycles = warp_load_cycles(lanes, line_count=1)
    print(f"one_line_warp_load_cycles {cycles:.2f} at LANES {lanes}")
    assert cycles == 32 / lanes


def test_warp_load_cycles_round_up_between_8_and_16():
    cycles = warp_load_cycles(12)
    print(f"warp_load_cycles {cycles:.2f} at LANES 12 against {32 / 12:.2f}")
    assert cycles == 4.0


def test_figure_fill_bytes_per_cycle():
    figure = fill_bytes_per_cycle()
    print(f"FIGURE fill_bytes_per_cycle {figure:.2f}")
    assert figure >= 30.0


def test_figure_miss_stream_bytes_per_cycle():
    figure = miss_stream_bytes_per_cycle(read_latency=20, warps=128)
    print(f"FIGURE miss_stream_bytes_per_cycle {figure:.2f}")
    assert 29.0 <= figure <= 32.0


# Select order, store gap and front stages

def test_select_serves_one_line_per_pair_each_cycle():
    model = UshuaiaL1D()
    probe = load(1, 0x200000, [128 * lane for lane in range(NUM_LANES)])
    model.submit(probe)
    model.run()
    issued = {}
    for edge, kind, bank, in_id in model.issues:
        if kind == "load":
            issued.setdefault(edge, []).append(bank)
    assert probe.sel_cycles == 4
    assert list(issued.values()) == [[0, 2, 4, 6], [1, 3, 5, 7], [0, 2, 4, 6], [1, 3, 5, 7]]


def test_store_gap_and_two_cycle_instructions():
    model = UshuaiaL1D()
    line = address(bank=6, set_index=3, tag=91)
    model.submit(store(1, line, list(range(NUM_LANES))))
    model.run()
    edges = [edge for edge, kind, _, _ in model.issues if kind == "store"]
    assert edges[1] - edges[0] == 2

    # Stream two-cycle instructions
    model = UshuaiaL1D(8)
    warm(model, line)
    stream = [load(index, line) for index in range(8)]
    model.submit(*stream)
    model.run()
    assert [instruction.sel_cycles for instruction in stream] == [2] * 8
    assert [b.first_sel_edge - a.last_sel_edge for a, b in zip(stream, stream[1:])] == [1] * 7
    assert [b.accept_edge - a.accept_edge for a, b in zip(stream, stream[1:])][3:] == [2] * 4


def test_head_fill_declined_in_a_store_gap():
    declined = 0
    for offset in range(20):
        model = UshuaiaL1D(l2=L2(read_latency=4, turnaround=0))
        target = address(bank=3, set_index=4, tag=71)
        gap_store = single_store(2, address(bank=3, set_index=5, tag=72), 5)
        gap_store.offer_edge = offset
        model.submit(single(1, target), gap_store)
        model.run()

        # A fill whose SEL cycle falls in its bank's store gap issues four edges later
        arrival = model.fills[0].edge
        fill = next(edge for edge, kind, _, _ in model.issues if kind == "fill")
        store_edge = next(edge for edge, kind, _, _ in model.issues if kind == "store")
        if store_edge + 1 == arrival + 3:
            declined += 1
            assert fill - arrival == 7
        else:
            assert fill - arrival == 3
    assert declined == 1


def test_empty_instruction_returns_nothing():
    model = UshuaiaL1D()
    empty = load(1, 0x1000, mask=0)
    model.submit(empty)
    model.run()
    assert empty.accept_edge is not None and not model.beats and not model.issues


# Configuration ring

def test_ring_registers():
    model = UshuaiaL1D()
    done = 1 << 24
    assert model.ring_request(ring_word(REG_ID)) == ring_word(REG_ID, data=0x4C31) | done
    assert model.ring_request(ring_word(REG_ID, hop=3)) == ring_word(REG_ID, hop=2)
    passed = ring_word(REG_CTRL, data=0x55) | done
    assert model.ring_request(passed) == passed
    assert model.ring_request(ring_word(0x40, data=0x99)) == ring_word(0x40) | done
    assert model.ring_request(ring_word(REG_CTRL)) == ring_word(REG_CTRL, data=1) | done
    model.ring_request(ring_word(REG_CTRL, True, 0))
    assert model.ring_request(ring_word(REG_CTRL)) & 0xFFFF == 0
    assert model.ring_request(ring_word(REG_CMD)) & 0xFFFF == 0


def test_ring_status_busy_and_pending():
    model = UshuaiaL1D()
    model.ring_request(ring_word(REG_CMD, True, 1))
    model.ring_request(ring_word(REG_CMD, True, 1))
    assert model.ring_request(ring_word(REG_STATUS)) & 3 == 3
    for _ in range(100):
        if model.ring_request(ring_word(REG_STATUS)) & 3 == 0:
            break
    assert model.ring_request(ring_word(REG_STATUS)) & 3 == 0
    invalidates = [edge for edge, kind, _, _ in model.issues if kind == "invalidate"]
    assert len(invalidates) == 16 and len(set(invalidates)) == 2


def test_parity_error_count():
    model = UshuaiaL1D()
    target = address(bank=1, set_index=6, tag=95)
    warm(model, target)
    way = next(way for way in range(4) if any(model.banks[1].valid[6][way]))
    model.banks[1].corrupt_tag(6, way)
    probe = single(1, target)
    model.submit(probe)
    model.run()
    assert words_of(model, probe) == {0: model.l2.word(target)}
    assert len(reads_of(model, target)) == 2
    model.run(50)
    assert model.ring_request(ring_word(REG_STATUS)) >> 8 & 0xFF == 1

    # Clear parity_en
    model.ring_request(ring_word(REG_CTRL, True, 0))
    model.run(20)
    way = next(way for way in range(4) if any(model.banks[1].valid[6][way]))
    model.banks[1].corrupt_tag(6, way)
    model.submit(single(2, target))
    model.run()
    model.run(50)
    assert model.ring_request(ring_word(REG_STATUS)) >> 8 & 0xFF == 1



def test_parity_error_victim_from_valid_bits_as_read():
    model = UshuaiaL1D()
    first, second, third = (address(bank=2, set_index=5, tag=tag) for tag in (11, 12, 13))
    warm(model, first, second)
    bank = model.banks[2]
    assert [bank.tags[5][way] & 0xFFFF for way in range(2)] == [11, 12]
    bank.corrupt_tag(5, 0)

    # Miss with an upset in way 0, which must not be taken as the victim
    probe = single(1, third)
    model.submit(probe)
    model.run()
    assert words_of(model, probe) == {0: model.l2.word(third)}
    assert not any(bank.valid[5][0])
    assert bank.tags[5][2] & 0xFFFF == 13 and bank.valid[5][2][0]
    model.run(50)
    assert model.ring.parity_count == 1

    # The cleared way takes the next miss, and the other lines still hit
    reads = len(model.requests)
    model.submit(single(2, second), single(3, third))
    model.run()
    assert len(model.requests) == reads
    model.submit(single(4, first))
    model.run()
    assert len(reads_of(model, first)) == 2 and bank.tags[5][0] & 0xFFFF == 11


def test_parity_error_under_an_entry_rewrites_its_tag():
    model = UshuaiaL1D()
    target = address(bank=4, set_index=9, tag=21)
    model.l2.hold(target + 32)
    waiting = load(1, target)
    model.submit(waiting)
    model.run(40)
    bank = model.banks[4]
    entry = next(entry for entry in bank.entries if entry.busy)
    assert entry.tag_written and bank.valid[9][entry.way][0]

    # Upset the tag while the entry still waits on sector 1
    bank.corrupt_tag(9, entry.way)
    model.l2.hold(target)
    probe = single(2, target)
    model.submit(probe)
    model.run(40)
    assert not entry.tag_written and not any(bank.valid[9][entry.way])
    assert len(reads_of(model, target)) == 2

    # The fill of sector 1 writes the tag again
    model.l2.release(target + 32)
    model.run(30)
    assert entry.tag_written and bank.tags[9][entry.way] == tag_word(21)
    model.l2.release(target)
    model.run()
    assert words_of(model, probe) == {0: model.l2.word(target)}
    assert words_of(model, waiting) == {lane: model.l2.word(target + 4 * lane) for lane in range(NUM_LANES)}
    model.run(50)
    assert model.ring.parity_count == 1

    # Later lookups hit with no second error
    reads = len(model.requests)
    again = load(3, target)
    model.submit(again)
    model.run()
    model.run(50)
    assert len(model.requests) == reads
    assert model.ring.parity_count == 1


# Random sequences against program order

def random_program(rng, count):
    lines = [(0, 3, tag) for tag in range(1, 7)] + [(3, 1, 2), (3, 1, 9), (6, 0, 4), (1, 3, 5)]
    program = []
    for index in range(count):
        home = rng.choice(lines)
        if rng.random() < 0.4:
            base = sector_address(*home, rng.randrange(2))
            offsets = [4 * lane for lane in range(NUM_LANES)]
        else:
            base = 0
            offsets = []
            for _ in range(NUM_LANES):
                bank, set_index, tag = home if rng.random() < 0.7 else rng.choice(lines)
                offsets.append(sector_address(bank, set_index, tag, rng.randrange(4)) + 4 * rng.randrange(8))
        mask = 0xFFFF if rng.random() < 0.5 else rng.getrandbits(16)
        if rng.random() < 0.3:
            program.append(store(index % 64, base, [rng.getrandbits(32) for _ in range(NUM_LANES)], offsets, mask))
        else:
            program.append(load(index % 64, base, offsets, mask))
    return program


def expected_loads(program):
    memory = {}
    expected = {}
    for instruction in program:
        active = [lane for lane in range(NUM_LANES) if instruction.mask >> lane & 1]
        if instruction.store:
            for lane in active:
                memory[instruction.address(lane)] = instruction.data[lane]
        else:
            addresses = {lane: instruction.address(lane) for lane in active}
            expected[instruction] = {lane: memory.get(place, initial_word(place)) for lane, place in addresses.items()}
    return expected


@pytest.mark.parametrize("seed,lanes", [(1, 16), (2, 8), (3, 16), (4, 12)])
def test_random_sequences_follow_program_order(seed, lanes):
    rng = random.Random(seed)
    model = UshuaiaL1D(lanes, L2(read_latency=rng.randint(2, 30), turnaround=rng.randint(0, 4),
                                 credit_delay=rng.randint(1, 6), jitter=20, seed=seed))
    program = random_program(rng, 250)
    edge = 0
    for instruction in program:
        edge += rng.choice([0, 0, 0, 1, 3])
        instruction.offer_edge = edge
    model.submit(*program)

    # Inject invalidates and parity errors
    for _ in range(edge + 40):
        model.step()
        if rng.random() < 0.01:
            model.ring.send(ring_word(REG_CMD, True, 1))
        if rng.random() < 0.02:
            bank = model.banks[rng.choice([0, 3])]
            set_index = 3 if bank.number == 0 else 1
            valid = [way for way in range(4) if any(bank.valid[set_index][way])]
            if valid:
                bank.corrupt_tag(set_index, rng.choice(valid))
    model.run()
    assert model.returned() == {key: value for key, value in expected_loads(program).items() if value}
    assert model.max_hold <= 8 and model.max_fill_slots <= 15
    print(f"seed {seed} LANES {lanes}: {model.edge} edges, {len(model.requests)} requests, "
          f"{len(model.fills)} fills, hold buffer peak {model.max_hold}")
