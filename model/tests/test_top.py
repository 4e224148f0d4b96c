import random

import pytest

from wsu_model.top import FULL, HELD, ISSUED, LANES, Library, SoftBitBus


def library_with_schedule(frame_length=8):
    library = Library(frame_length=frame_length)
    for slot in range(frame_length):
        library.schedule[slot] = sum(((4 * slot + lane) % 256) << (8 * lane) for lane in range(LANES))
    for source in range(256):
        library.states[source] = (source << 8) | 0xA5
    return library


def restores_at(library, start):
    return sorted((r.cycle - start, r.lane, r.source, r.data) for r in library.restores if r.cycle >= start)


def grant_order(library):
    return [(cycle, request.kind, request.lane) for cycle, request in library.grants]


# RESTORE LATENCY
def test_prefetch_hit_on_every_lane():
    library = library_with_schedule()
    library.commit(3)
    library.run(12)
    assert all(buffer.state == FULL for buffer in library.buffers)
    start = library.cycle
    library.strobe(3)
    library.run(5)
    got = restores_at(library, start)
    assert [r[0] for r in got] == [3, 3, 3, 3]
    assert [r[2] for r in got] == [12, 13, 14, 15]
    assert all(data == (source << 8) | 0xA5 for _, _, source, data in got)


def test_miss_on_every_lane():
    library = library_with_schedule()
    start = library.cycle
    library.strobe(5)
    library.run(16)
    assert [r[0] for r in restores_at(library, start)] == [10, 11, 12, 13]
    assert library.miss_count == 4


@pytest.mark.parametrize("frame_length, slot, predicted", [(8, 3, 4), (8, 7, 0), (0, 255, 0), (0, 254, 255)])
def test_next_slot_prediction(frame_length, slot, predicted):
    assert Library(frame_length=frame_length).predicted(slot) == predicted


def test_prediction_is_fetched_after_the_restore_is_taken():
    library = library_with_schedule()
    library.strobe(2)
    library.run(16)
    for lane in range(LANES):
        library.acknowledge(lane)
    library.run(12)
    assert [b.slot for b in library.buffers] == [3] * LANES
    assert all(b.state == FULL for b in library.buffers)


def test_commit_drops_the_old_prediction():
    library = library_with_schedule()
    library.commit(3)
    library.run(12)
    library.commit(6)
    library.run(12)
    start = library.cycle
    library.strobe(3)
    library.run(16)
    assert [r[0] for r in restores_at(library, start)] == [10, 11, 12, 13]


# COMMITS IN A RUNNING FRAME
def acknowledge_all(library):
    for lane in range(LANES):
        library.acknowledge(lane)


def strobe_and_take(library, slot):
    library.strobe(slot)
    library.run(16)
    acknowledge_all(library)
    library.run(12)


def test_commit_in_a_running_frame_prefetches_the_slot_after_the_last_strobe():
    library = library_with_schedule()
    library.commit(3)
    library.run(12)
    strobe_and_take(library, 3)
    # the next-slot register still names slot 3
    library.commit(3)
    library.run(12)
    assert [b.slot for b in library.buffers] == [4] * LANES
    start = library.cycle
    library.strobe(4)
    library.run(5)
    got = restores_at(library, start)
    assert [r[0] for r in got] == [3, 3, 3, 3]
    assert [r[2] for r in got] == [16, 17, 18, 19]
    assert library.miss_count == 0


def test_commit_predicts_at_the_committed_frame_length():
    library = library_with_schedule()
    library.commit(4)
    library.run(12)
    strobe_and_take(library, 4)
    library.frame_length = 5
    library.commit(2)
    library.run(12)
    start = library.cycle
    library.strobe(0)
    library.run(5)
    assert [(r[0], r[2]) for r in restores_at(library, start)] == [(3, 0), (3, 1), (3, 2), (3, 3)]
    assert library.miss_count == 0


def test_commit_with_every_lane_disabled_restarts_the_frame():
    library = library_with_schedule()
    library.commit(1)
    library.run(12)
    strobe_and_take(library, 1)
    library.enables = 0
    library.commit(6)
    library.strobe(2)
    library.run(4)
    library.enables = 0xF
    library.commit(6)
    library.run(12)
    start = library.cycle
    library.strobe(6)
    library.run(5)
    assert [r[0] for r in restores_at(library, start)] == [3, 3, 3, 3]
    assert library.miss_count == 0


# SCHEDULE WRITES
# Lane 0 alone, frame length 256. The buffer holds the old row's source when the row is written.
@pytest.mark.parametrize("slot", [3, 131, 255])
def test_schedule_write_in_a_running_frame_refetches_the_next_slot(slot):
    library = Library(frame_length=0, enables=0b0001)
    first, old, new = 90, 91, 92
    for source in (first, old, new):
        library.states[source] = (source << 8) | 0xA5
    following = library.predicted(slot)
    library.schedule[slot] = first
    library.schedule[following] = old
    library.commit(slot)
    library.run(12)
    library.strobe(slot)
    library.run(4)
    library.acknowledge(0)
    library.run(12)
    assert (library.buffers[0].state, library.buffers[0].source) == (FULL, old)
    library.schedule_write(following, new)
    library.run(12)
    start = library.cycle
    library.strobe(following)
    library.run(5)
    assert restores_at(library, start) == [(3, 0, new, (new << 8) | 0xA5)]
    assert library.miss_count == 0


def test_schedule_write_before_the_frame_refetches_the_next_slot_register():
    library = library_with_schedule()
    library.commit(5)
    library.run(12)
    library.schedule_write(5, 0x64636261)
    library.run(12)
    start = library.cycle
    library.strobe(5)
    library.run(5)
    assert [(r[0], r[2]) for r in restores_at(library, start)] == [(3, 0x61), (3, 0x62), (3, 0x63), (3, 0x64)]
    assert library.miss_count == 0


# WRITE ORDER
def test_same_cycle_write_backs_keep_the_higher_lane():
    library = library_with_schedule()
    library.write_back(2, 40, 0x222)
    library.write_back(0, 40, 0x000)
    library.run(4)
    assert library.states[40] == 0x222


def test_later_write_back_stays():
    library = library_with_schedule()
    library.write_back(3, 41, 0x333)
    library.step()
    library.write_back(1, 41, 0x111)
    library.run(4)
    assert library.states[41] == 0x111


def test_host_and_write_back_last_granted_stays():
    library = library_with_schedule()
    library.host_write(42, 0xF00)
    library.write_back(1, 42, 0x111)
    library.run(4)
    order = [request.kind + str(request.lane) for _, request in library.grants]
    assert order == ["write1", "write-1"]
    assert library.states[42] == 0xF00


def test_read_after_a_write_sees_it():
    library = library_with_schedule()
    library.write_back(1, library.source_of(1, 3), 0xCAFE)
    library.step()
    library.commit(1)
    library.run(10)
    assert library.buffers[3].data == 0xCAFE


# WRITE AFTER A READ
def test_write_back_during_a_read_access_is_written_one_cycle_later():
    library = library_with_schedule()
    library.commit(1)
    library.step()
    source = library.source_of(1, 0)
    library.write_back(2, source, 0xBEEF)
    written_in = None
    for _ in range(8):
        cycle = library.cycle
        library.step()
        if written_in is None and library.states[source] == 0xBEEF:
            written_in = cycle
    assert grant_order(library) == [(0, "read", 0), (2, "write", 2), (3, "read", 1), (4, "read", 2),
                                    (5, "read", 3)]
    assert written_in == 3
    assert library.buffers[0].state == FULL
    assert library.buffers[0].data == 0xBEEF


def test_empty_cycle_goes_to_no_lower_requester():
    library = library_with_schedule()
    library.commit(1)
    library.step()
    library.host_write(50, 0xF00)
    library.write_back(3, 60, 0x333)
    library.run(10)
    # the host write waits for the prefetch reads and then for an empty cycle of its own
    assert grant_order(library) == [(0, "read", 0), (2, "write", 3), (3, "read", 1), (4, "read", 2),
                                    (5, "read", 3), (7, "write", -1)]
    assert (library.states[50], library.states[60]) == (0xF00, 0x333)


def test_demand_reads_go_before_a_waiting_write_back():
    library = library_with_schedule()
    start = library.cycle
    library.strobe(5)
    library.run(8)
    library.write_back(1, 70, 0x111)
    library.run(10)
    assert grant_order(library) == [(7, "read", 0), (8, "read", 1), (9, "read", 2), (10, "read", 3),
                                    (12, "write", 1)]
    assert [r[0] for r in restores_at(library, start)] == [10, 11, 12, 13]


def test_demand_read_arriving_in_the_empty_cycle_goes_first():
    library = library_with_schedule()
    library.enables = 0b0111
    library.strobe(5)
    library.run(5)

    # lane 3 enabled after the strobe
    library.enables = 0b1111
    library.commit(1)
    library.step()
    library.write_back(0, 80, 0x800)
    library.run(8)
    # cycle 6 is empty, the demand read of cycle 7 goes first, and the write waits for another empty cycle
    assert grant_order(library) == [(5, "read", 3), (7, "read", 0), (8, "read", 1), (9, "read", 2),
                                    (11, "write", 0)]


def test_prefetch_hit_after_a_write_back_between_the_reads():
    library = library_with_schedule()
    library.commit(3)
    library.step()
    written = library.source_of(3, 2)
    library.write_back(0, written, 0xABCD)
    for _ in range(12):
        if all(buffer.state == FULL for buffer in library.buffers):
            break
        library.step()
    # the empty cycle puts the last prefetch read one cycle later
    assert library.cycle == 8
    start = library.cycle
    library.strobe(3)
    library.run(5)
    got = restores_at(library, start)
    assert [r[0] for r in got] == [3, 3, 3, 3]
    assert [data for _, _, _, data in got] == [(12 << 8) | 0xA5, (13 << 8) | 0xA5, 0xABCD, (15 << 8) | 0xA5]


@pytest.mark.parametrize("seed", range(12))
def test_random_traffic_keeps_writes_off_the_landing_cycles(seed):
    rng = random.Random(seed)
    library = library_with_schedule()
    sources = sorted({library.source_of(slot, lane) for slot in range(8) for lane in range(LANES)})
    slot = 0
    for cycle in range(800):
        traffic = cycle < 700
        if traffic and rng.random() < 0.12:
            library.write_back(rng.randrange(LANES), rng.choice(sources), rng.getrandbits(20))
        if traffic and rng.random() < 0.04:
            library.host_write(rng.choice(sources), rng.getrandbits(20))
        if traffic and rng.random() < 0.03:
            library.commit(rng.randrange(8))
        busy = any(buffer.state in (ISSUED, HELD) for buffer in library.buffers)
        if traffic and not busy and rng.random() < 0.03:
            library.strobe(slot)
            slot = library.predicted(slot)
        for restore in library.restores:
            if restore.cycle == cycle - 1:
                library.acknowledge(restore.lane)
        library.step()
        for buffer in library.buffers:
            if buffer.state in (FULL, HELD):
                assert buffer.data == library.states[buffer.source]
    reads = {cycle for cycle, request in library.grants if request.kind == "read"}
    writes = {cycle for cycle, request in library.grants if request.kind == "write"}
    assert writes and reads
    assert not {cycle - 1 for cycle in writes} & reads
    assert library.requests == []


# RESENDS TO A WAITING SLOT
def test_held_buffer_gets_the_resend():
    library = library_with_schedule()
    library.commit(2)
    library.run(12)
    library.strobe(2)
    library.run(4)
    library.acknowledge(1, waiting=True)
    assert library.buffers[1].state == HELD
    source = library.buffers[1].source
    start = library.cycle
    library.write_back(0, source, 0x5EED)
    library.run(4)
    resent = [r for r in library.restores if r.cycle >= start and r.lane == 1]
    assert [r.data for r in resent] == [0x5EED]
    assert library.resend_count == 1
    library.acknowledge(1, waiting=False)
    # freed only now, and at once taken by the prediction of slot 3
    assert (library.buffers[1].state, library.buffers[1].slot) == ("NEED", 3)


def test_issued_buffer_resends_after_its_acknowledge():
    library = library_with_schedule()
    library.commit(2)
    library.run(12)
    library.strobe(2)
    library.run(1)
    assert library.buffers[2].state == ISSUED
    library.write_back(0, library.buffers[2].source, 0xD00D)
    library.run(4)
    start = library.cycle
    library.acknowledge(2, waiting=True)
    library.run(2)
    assert [r.data for r in library.restores if r.cycle > start and r.lane == 2] == [0xD00D]


# SOFT-BIT BUS
def test_bus_latency_and_hold():
    bus = SoftBitBus()
    inputs = [(1, 10), (1, 11), (0, 12), (0, 13), (1, 14), (0, 15), (0, 16), (0, 17), (0, 18)]
    outputs = [bus.step(valid, data) for valid, data in inputs]
    assert [v for v, _ in outputs[3:]] == [1, 1, 0, 0, 1, 0]
    assert [d for _, d in outputs[3:]] == [10, 11, 11, 11, 14, 14]
