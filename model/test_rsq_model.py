# ----------------------------------------------------------------------------
# test_rsq_model.py
# Rules and bench scenarios of the reference model
# ----------------------------------------------------------------------------

import pytest

from rsq_model import (
    BUFFER_CELLS, COUNTER_MAX, LAG_LIMIT, T_LIMIT, Bench, Cell, Config, Slice, beat_errors,
    cell_bytes, cell_good, counter_vector, crc32, header, packet, scenario_errors,
    scenario_limits, scenario_threshold, signed16, spec,
)

# ============================================================================
# Common steps
# ============================================================================


def merge_at(model, time, cell):
    model.advance(time)
    assert model.merge(cell)


def sent_ctx(model, ctx):
    return [[cell.ident for cell in packet] for packet in model.sent if packet[0].ctx == ctx]


# ============================================================================
# Cell format
# ============================================================================


def test_crc_check_value():
    assert crc32(b"123456789") == 0xCBF43926


def test_good_cell_residue():
    data = cell_bytes(header(0x1234, 0x5A, True, False, 17), b"payload", seq=0xC3)
    assert len(data) == 64
    assert data[4] == 0xC3
    assert data[5:12] == b"payload"
    assert cell_good(data)
    assert not cell_good(data[:10] + bytes([data[10] ^ 4]) + data[11:])


def test_header_fields():
    word = header(0xBEEF, 0b101101_10, True, True, 63)
    assert word & 0xFFFF == 0xBEEF
    assert (word >> 16) & 0x3F == 0b101101
    assert (word >> 22) & 3 == 0b10
    assert (word >> 24) & 3 == 3
    assert word >> 26 == 63


def test_signed_delay_wraps():
    assert signed16(0x0005 - 0xFFFE) == 7
    assert signed16(0x1000 - 0x1001) == -1


# ============================================================================
# Threshold and release
# ============================================================================


def test_threshold_follows_two_windows():
    model = Slice(config=Config(window=100))
    merge_at(model, 10, Cell(1, True, True, (10 - 50) & 0xFFFF))
    assert model.threshold() == 16 + 50
    model.advance(150)
    assert model.threshold() == 16 + 50
    model.advance(250)
    assert model.threshold() == 16


def test_threshold_holds_while_reference_stands():
    # The walk stops behind a held output, the merge stalls, and R stands
    # still for far longer than two windows
    model = Slice(config=Config(window=100))
    model.held = True
    for k in range(40):
        merge_at(model, 10 + k, Cell(k, True, True, 10 + k))
    merge_at(model, 500, Cell(100, True, True, 450))
    assert model.threshold() == 16 + 50
    model.advance(900)
    assert model.lagging()
    assert model.threshold() == 16 + 50
    model.held = False
    model.advance(1000)
    assert not model.lagging()
    model.advance(1300)
    assert model.threshold() == 16


def test_cell_ahead_counts_and_leaves_threshold():
    model = Slice(now=1000)
    merge_at(model, 1000, Cell(1, True, True, 1001))
    assert model.counters["AHEAD"] == 1
    assert model.threshold() == 16
    model.advance(1016)
    assert len(model.sent) == 1


def test_clamp_is_counted_once_per_cell():
    model = Slice(now=0, config=Config(margin=480))
    for k in range(3):
        merge_at(model, 100 + k, Cell(k, True, True, 100 + k - 30))
    assert model.counters["CLAMP"] == 3
    assert model.threshold() == T_LIMIT
    assert LAG_LIMIT - T_LIMIT == 168


def test_late_cell_released_at_once():
    model = Slice(now=1000)
    merge_at(model, 1000, Cell(1, True, True, 1000, ident=0))
    model.advance(1100)
    assert len(model.sent) == 1
    merge_at(model, 1100, Cell(1, True, True, 1100 - 300, ident=1))
    assert model.counters["LATE"] == 1
    model.advance(1101)
    assert len(model.sent) == 2


def test_late_cell_leaves_ahead_of_its_packet_waiting_for_raised_threshold():
    # The walk stays at the time of an earlier cell. The eop cell is filed
    # there and raises T, and its sop cell, stamped one cycle earlier, is late.
    model = Slice(now=0, config=Config(margin=30, window=64))
    merge_at(model, 400, Cell(2, True, True, 400, ident=0))
    model.advance(460)
    assert len(model.sent) == 1
    merge_at(model, 467, Cell(9, False, True, 400, ident=2))
    merge_at(model, 472, Cell(9, True, False, 399, ident=1))
    assert model.counters["LATE"] == 1
    model.advance(700)
    assert sent_ctx(model, 9) == [[1, 2]]
    assert model.counters["DISCARD"] == 0


def test_cell_raising_threshold_is_not_late():
    model = Slice(now=1000)
    model.advance(1400)
    merge_at(model, 1400, Cell(1, False, True, 1400 - 200 + 1, ident=1))
    merge_at(model, 1405, Cell(1, True, False, 1405 - 206, ident=0))
    assert model.counters["LATE"] == 0
    model.advance(2000)
    assert sent_ctx(model, 1) == [[0, 1]]


def test_equal_timestamps_leave_in_merge_order():
    model = Slice(now=0)
    for k in range(4):
        merge_at(model, 10 + k, Cell(7, k == 0, k == 3, 5, ident=k))
    model.advance(100)
    assert sent_ctx(model, 7) == [[0, 1, 2, 3]]


def test_falling_threshold_keeps_packet_order():
    model = Slice(now=0, config=Config(window=128))
    merge_at(model, 10, Cell(1, True, True, (10 - 200) & 0xFFFF))
    assert model.threshold() >= 216
    for k in range(24):
        t = 20 + 16 * k
        merge_at(model, t, Cell(2, k == 0, k == 23, t - 2, ident=k))
    model.advance(1000)
    assert sent_ctx(model, 2) == [list(range(24))]


def test_insert_nearer_than_next_bucket():
    model = Slice(now=0, config=Config(margin=100))
    model.advance(400)
    merge_at(model, 400, Cell(3, False, True, 400, ident=2))
    merge_at(model, 402, Cell(3, True, False, 360, ident=1))
    model.advance(600)
    assert sent_ctx(model, 3) == [[1, 2]]
    assert model.counters["LATE"] == 0


def test_walk_lag_stalls_merge():
    model = Slice(now=0)
    model.held = True
    for k in range(40):
        merge_at(model, 10 + k, Cell(k, True, True, 10 + k))
    model.advance(600)
    assert model.lagging()
    assert not model.merge(Cell(100, True, True, 600))
    assert model.counters["LAG_STALL"] > 0
    model.held = False
    model.advance(700)
    assert not model.lagging()
    stalled = model.counters["LAG_STALL"]
    model.advance(800)
    assert model.counters["LAG_STALL"] == stalled


@pytest.mark.parametrize("newest, offset", [(1440, 4990 - 1441), (1100, 4990 - 1390)])
def test_offset_switch_files_earliest_head_next(newest, offset):
    # R stands at 1400 with the walk at 1000, and four heads stamped 3,600
    # cycles later wait past the limit. The earliest is filed just after the
    # newest filed time, or at R less its delay if that is later.
    model = Slice(now=5000, config=Config(margin=48))
    model.walk = 1000
    model.reference = 1400
    model.newest = newest
    heads = [Cell(1, True, False, stamp) for stamp in (4995, 4990, 4998, 4993)]
    assert not any(model.fits(cell) for cell in heads)
    model.switch(heads)
    assert model.offset == offset
    assert all(model.fits(cell) for cell in heads)
    model.switch([Cell(1, True, False, 4000)])
    assert model.offset == offset
    for cell in heads:
        assert model.merge(cell)
    assert [entry[0] for entry in model.calendar] == sorted(stamp - offset for stamp in (4995, 4990, 4998, 4993))
    assert model.calendar[0][0] == max(newest + 1, 1390)


def merge_planes(model, queues, time, turn):
    """One merge decision of the hub: the first plane from turn whose arrived head
    fits, or an offset request when every plane shows a head and none fits.
    Returns the plane that has the turn next."""
    if model.lagging():
        return turn
    for k in range(4):
        plane = (turn + k) % 4
        queue = queues[plane]
        if queue and queue[0][0] <= time and model.merge(queue[0][1]):
            queue.pop(0)
            return (plane + 1) % 4
    heads = [queue[0][1] for queue in queues if queue and queue[0][0] <= time]
    if len(heads) == 4:
        model.switch(heads)
    return turn


@pytest.mark.parametrize("pool", [None, 64])
@pytest.mark.parametrize("holds", [[(1000, 2500)], [(1000, 2000), (2800, 3800)], [(1000, 21000)]])
def test_output_hold_longer_than_calendar_keeps_order(pool, holds):
    # Four planes with their own delays, one cell stamped a cycle, packets of
    # four cells over eight contexts. With a pool, stamping stops while 64
    # cells wait, as when the planes are backpressured. The second case holds
    # the output twice before the calendar is empty again, and the third
    # outlasts 2^14 cycles.
    model = Slice(now=0, config=Config(margin=48))
    delays = [0, 12, 24, 36]
    queues = [[] for _ in range(4)]
    expected = {ctx: [] for ctx in range(8)}
    ident = 0
    turn = 0
    stop = holds[-1][1] + 700
    for time in range(1, stop + 25000):
        if time > stop + 1500 and not any(queues):
            break
        model.held = any(start <= time < end for start, end in holds)
        waiting = sum(len(queue) for queue in queues)
        if (time < stop or ident % 32) and (pool is None or waiting < pool):
            ctx = ident % 8
            index = (ident // 8) % 4
            if index == 0:
                expected[ctx].append([])
            expected[ctx][-1].append(ident)
            cell = Cell(ctx, index == 0, index == 3, time & 0xFFFF, ident=ident)
            queues[ident % 4].append((time + delays[ident % 4], cell))
            ident += 1
        model.advance(time)
        turn = merge_planes(model, queues, time, turn)
    model.advance(model.now + 2000)
    assert model.counters["LAG_STALL"] > 0
    assert model.counters["LATE"] == 0
    for ctx in range(8):
        assert sent_ctx(model, ctx) == expected[ctx]
    assert model.reference == model.now


# ============================================================================
# Reassembly
# ============================================================================


@pytest.mark.parametrize("cells, sent, dropped, discarded", [
    ([(True, True)], 1, 0, 0),
    ([(False, False), (False, True)], 0, 0, 2),
    ([(True, False), (False, False), (False, True)], 1, 0, 0),
    ([(True, False), (True, True)], 1, 1, 0),
    ([(True, False), (False, False), (True, False), (False, True)], 1, 1, 0),
])
def test_context_table(cells, sent, dropped, discarded):
    model = Slice(now=0)
    for k, (sop, eop) in enumerate(cells):
        merge_at(model, 10 + k, Cell(9, sop, eop, 10 + k))
    model.advance(100)
    assert model.counters["PKTS_OUT"] == sent
    assert model.counters["PKTS_DROP"] == dropped
    assert model.counters["DISCARD"] == discarded


def test_discarding_context_idles_on_eop():
    model = Slice(now=0, config=Config(cell_limit=2))
    flags = [(True, False), (False, False), (False, False), (False, False), (False, True), (True, True)]
    for k, (sop, eop) in enumerate(flags):
        merge_at(model, 10 + k, Cell(4, sop, eop, 10 + k))
    model.advance(100)
    assert model.counters["LIMIT"] == 1
    assert model.counters["DISCARD"] == 3
    assert model.counters["PKTS_OUT"] == 1
    assert model.contexts[4].state == "idle"


def test_limit_on_eop_cell_idles_context():
    model = Slice(now=0, config=Config(cell_limit=8))
    for k in range(9):
        merge_at(model, 10 + k, Cell(5, k == 0, k == 8, 10 + k))
    model.advance(100)
    assert model.counters["LIMIT"] == 1
    assert model.counters["DISCARD"] == 1
    assert model.contexts[5].state == "idle"
    assert model.occupancy == 0


def test_timeout_drops_open_packet():
    model = Slice(now=0, config=Config(timeout=200))
    merge_at(model, 10, Cell(6, True, False, 10))
    model.advance(200)
    assert model.counters["TIMEOUT"] == 0
    model.advance(260)
    assert model.counters["TIMEOUT"] == 1
    assert model.occupancy == 0


def test_lost_cells():
    model = Slice(now=0)
    first_lost = [(False, False), (False, True)]
    middle_lost = [(True, False), (False, True)]
    last_lost = [(True, False), (False, False)]
    for ctx, flags in enumerate([first_lost, middle_lost, last_lost]):
        for k, (sop, eop) in enumerate(flags):
            merge_at(model, 10 + 4 * ctx + k, Cell(ctx, sop, eop, 10 + 4 * ctx + k))
    model.advance(100)
    assert model.counters["DISCARD"] == 2
    assert model.counters["PKTS_OUT"] == 1
    assert model.contexts[2].state == "open"
    assert model.open_cells() == 2


# ============================================================================
# Sequence check at the output
# ============================================================================


def sent_errors(model, ctx):
    return [beat_errors(packet) for packet in model.sent if packet[0].ctx == ctx]


def test_lost_middle_cell_marks_rest_of_packet():
    bench = Bench()
    bench.burst(packet(0x70, 4, bad_index=1))
    bench.quiet()
    assert [[cell.seq for cell in p] for p in bench.slice.sent] == [[0, 2, 3]]
    assert sent_errors(bench.slice, 0x70) == [[False, True, True]]


def test_lost_eop_and_sop_join_two_packets():
    bench = Bench()
    bench.burst([spec(0x71, True, False), spec(0x71, False, False), spec(0x71, False, True, False),
                 spec(0x71, True, False, False), spec(0x71, False, False), spec(0x71, False, True)])
    bench.quiet()
    assert bench.slice.counters["PKTS_OUT"] == 1
    assert sent_errors(bench.slice, 0x71) == [[False, False, True, True]]


def test_lost_first_cell_alone_is_discarded():
    bench = Bench()
    bench.burst(packet(0x72, 2) + packet(0x72, 3, bad_index=0) + packet(0x72, 2))
    bench.quiet()
    assert bench.slice.counters["DISCARD"] == 2
    assert sent_errors(bench.slice, 0x72) == [[False, False], [False, False]]


def test_late_cell_linked_out_of_order():
    model = Slice(now=0)
    merge_at(model, 10, Cell(8, True, False, 10, seq=0))
    merge_at(model, 12, Cell(8, False, False, 12, seq=2))
    model.advance(29)
    merge_at(model, 29, Cell(8, False, False, 11, seq=1))
    assert model.counters["LATE"] == 1
    merge_at(model, 30, Cell(8, False, True, 29, seq=3))
    model.advance(100)
    assert [[cell.seq for cell in p] for p in model.sent] == [[0, 2, 1, 3]]
    assert sent_errors(model, 8) == [[False, True, True, True]]


def test_sequence_limits():
    wrapped = [Cell(1, True, False, 0, seq=250), Cell(1, False, True, 0, seq=(250 + 1 + 256) % 256)]
    assert beat_errors(wrapped) == [False, False]
    restart = [Cell(1, True, True, 0, seq=9)]
    assert beat_errors(restart) == [False]
    memory = [Cell(1, True, False, 0, seq=255, ecc=2), Cell(1, False, True, 0, seq=0)]
    assert beat_errors(memory) == [True, False]


def test_interleaved_long_packets_evict_and_drain():
    model = Slice(now=0)
    time = 10
    for k in range(64):
        for ctx in range(24):
            merge_at(model, time, Cell(ctx, k == 0, k == 63, time))
            time += 1
    model.advance(time + 100)
    assert model.counters["EVICT"] >= 1
    assert model.occupancy == 0
    dropped_cells = model.counters["CELLS_IN"] - model.counters["CELLS_OUT"]
    assert dropped_cells >= 64
    assert model.counters["PKTS_OUT"] + model.counters["PKTS_DROP"] == 24


def test_eviction_picks_the_fullest_context():
    model = Slice(now=0)
    time = 10
    for ctx, length in [(0x54, 20), (0x55, 30), (0x56, 40), (0x57, 25)]:
        for k in range(length):
            merge_at(model, time, Cell(ctx, k == 0, False, time))
            time += 1
    model.advance(time + 50)
    model.config.reserve = 1024 - model.occupancy
    merge_at(model, time + 50, Cell(0x58, True, False, time + 50))
    assert model.counters["EVICT"] == 1
    assert model.contexts[0x56].state == "discarding"
    assert model.occupancy == 116 - 40


def test_no_eviction_or_timeout_while_output_held():
    # Complete packets wait behind the held output and free their slots when
    # it runs again, so the open packets are neither evicted nor timed out.
    model = Slice(now=0, config=Config(timeout=1000))
    model.held = True
    time = 10
    for ctx in range(20):
        for k in range(40):
            merge_at(model, time, Cell(ctx, k == 0, k == 39, time))
            time += 1
    for ctx in range(20, 24):
        for k in range(59):
            merge_at(model, time, Cell(ctx, k == 0, False, time))
            time += 1
    model.advance(time + 4000)
    assert BUFFER_CELLS - model.occupancy < model.config.reserve
    model.held = False
    model.advance(time + 4100)
    for ctx in range(20, 24):
        merge_at(model, time + 4100 + ctx, Cell(ctx, False, True, time + 4100 + ctx))
    model.advance(time + 4300)
    assert model.counters["EVICT"] == 0
    assert model.counters["TIMEOUT"] == 0
    assert model.counters["PKTS_OUT"] == 24


def test_timeout_counts_only_cycles_without_backpressure():
    model = Slice(now=0, config=Config(timeout=200))
    model.held = True
    merge_at(model, 10, Cell(1, True, True, 10))
    merge_at(model, 11, Cell(2, True, False, 11))
    model.advance(1000)
    assert model.counters["TIMEOUT"] == 0
    model.held = False
    model.advance(1300)
    assert model.counters["TIMEOUT"] == 1


def test_counters_saturate():
    model = Slice()
    model.counters["LATE"] = COUNTER_MAX
    model.count("LATE")
    assert model.counters["LATE"] == COUNTER_MAX


def test_ecc_injection_marks_next_cell():
    model = Slice(now=0)
    model.inject = 2
    merge_at(model, 10, Cell(1, True, True, 10))
    merge_at(model, 11, Cell(2, True, True, 11))
    model.advance(100)
    assert model.counters["ECC_UNCORR"] == 1
    assert model.inject == 0


# ============================================================================
# Bench scenarios
# ============================================================================
#
# The counter vectors below are the expectations of the testbench's directed
# stages, in the order CRC_DROP0..3, CELLS_IN, LATE, AHEAD, CLAMP, LAG_STALL,
# EVICT, LIMIT, TIMEOUT, DISCARD, ECC_CORR, ECC_UNCORR, PKTS_OUT, CELLS_OUT,
# PKTS_DROP.

def test_scenario_errors():
    model = scenario_errors()
    assert counter_vector(model) == [4, 2, 1, 2, 24, 8, 0, 0, 0, 0, 0, 0, 3, 1, 1, 14, 19, 1]
    assert model.occupancy == 0
    assert sent_errors(model, 0x11) == [[False, True, True]]
    assert sent_errors(model, 0x21) == [[True, False, False]]


def test_scenario_threshold():
    model = scenario_threshold()
    assert counter_vector(model) == [0, 0, 0, 0, 38, 4, 4, 3, 0, 0, 0, 0, 0, 0, 0, 14, 38, 0]
    assert sent_ctx(model, 0x41)[0] == sorted(sent_ctx(model, 0x41)[0])
    assert len(sent_ctx(model, 0x42)[0]) == 2


def test_scenario_limits():
    model = scenario_limits()
    assert counter_vector(model) == [0, 0, 0, 0, 159, 0, 0, 0, 0, 1, 2, 1, 7, 0, 0, 7, 93, 4]
    assert model.occupancy == 0
