import itertools
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import schedule

WORKLOAD_SEEDS = range(1, 51)


# EVENT MODEL

def test_frame_timing():
    stream = schedule.Stream(256, 32, offset=128, phase=10)
    assert stream.completion(0) == 10 + 384 * 32
    assert stream.completion(1) - stream.completion(0) == 8192
    assert stream.deadline() == 24
    assert schedule.Stream(64, 16).deadline() == 193 * 16 - 8
    assert schedule.Stream(256, 16).copy_cycles() == 256 + 16 + 4


def test_grants_by_deadline_then_engine():
    streams = [schedule.Stream(128, 64), schedule.Stream(256, 32)]
    result = schedule.simulate(streams, 8200)
    first, second = result.grants[:2]
    assert first[:3] == (1, 0, 8192)
    assert second[:3] == (0, 1, 8193)


def test_late_frame_dropped():
    streams = [schedule.Stream(256, 16), schedule.Stream(256, 16), schedule.Stream(256, 16)]
    result = schedule.simulate(streams, 4096 + 16)
    assert [w for w, _, _, _ in result.grants] == [0, 1]
    assert result.drops == [(2, 4096 + 8)]


# ENVELOPE OF 256-POINT MIXES

def test_equal_rate_pair_drops_nothing():
    drops, result = schedule.drops_per_window(schedule.equal_rate_pair())
    assert drops == [0, 0]
    assert result.completed(0) >= 39 and result.completed(1) >= 39
    assert {engine for w, engine, _, _ in result.grants} == {0, 1}


def test_equal_rate_triple_drops_nothing():
    drops, result = schedule.drops_per_window(schedule.equal_rate_triple())
    assert drops == [0, 0, 0]
    assert all(result.completed(w) >= 39 for w in range(3))


def test_mixed_256_drops_frames():
    drops, _ = schedule.drops_per_window(schedule.mixed_256())
    assert sum(drops) > 0
    for seed in range(1, 6):
        drops, _ = schedule.drops_per_window(schedule.random_phases(schedule.mixed_256(), seed))
        assert sum(drops) > 0


def test_mix256_bench_case_loses_window_1_frames():
    # The bench enables the windows 256 cycles apart, plus the few cycles of
    # each register write, and expects window 1 to lose frames.
    for gap in range(128, 513, 32):
        streams = [schedule.Stream(256, 16), schedule.Stream(256, 32, 0, gap), schedule.Stream(256, 128, 0, 2 * gap)]
        result = schedule.simulate(streams, 48000)
        assert result.dropped(1) >= 1, gap


# THROUGHPUT

def test_workload_drops_nothing_at_random_phases():
    for seed in WORKLOAD_SEEDS:
        streams = schedule.random_phases(schedule.workload(), seed)
        drops, result = schedule.drops_per_window(streams)
        assert drops == [0, 0, 0], seed
        assert abs(schedule.cycles_per_sample(streams, result) - 98304 / 9984) < 1e-9


# FOUR WINDOWS

PHASE_SEEDS = 200
ENGINE_MARGIN = 2520


def test_four_window_load_equals_three_window_load():
    assert schedule.pool_load(schedule.workload_four()) == schedule.pool_load(schedule.workload())
    rates = [sum(1 / s.decimation for s in mix) for mix in (schedule.workload(), schedule.workload_four())]
    assert rates[0] == rates[1] == 9984 / 98304


def test_four_window_workload_drops_nothing_started_together():
    streams = schedule.workload_four()
    horizon = schedule.horizon_for(streams)
    result = schedule.simulate(streams, horizon)
    assert [result.dropped(w) for w in range(4)] == [0, 0, 0, 0]
    assert schedule.steady(streams, result, horizon)
    assert abs(schedule.cycles_per_sample(streams, result) - 98304 / 9984) < 1e-9


def test_four_window_workload_drops_nothing_at_random_phases():
    for seed in range(1, PHASE_SEEDS + 1):
        streams = schedule.random_phases(schedule.workload_four(), seed)
        horizon = schedule.horizon_for(streams)
        result = schedule.simulate(streams, horizon)
        assert result.drops == [], seed
        assert schedule.steady(streams, result, horizon), seed
        assert abs(schedule.cycles_per_sample(streams, result) - 98304 / 9984) < 1e-9, seed


def test_three_window_workload_steady_at_all_phases():
    assert schedule.drop_free(schedule.workload(), seeds=PHASE_SEEDS)


def test_engine_margin_four_windows():
    cycles = dict(schedule.ENGINE_CYCLES)
    cycles[128] = ENGINE_MARGIN
    assert schedule.drop_free(schedule.workload_four(), cycles, PHASE_SEEDS)
    cycles[128] = ENGINE_MARGIN + 1
    assert not schedule.drop_free(schedule.workload_four(), cycles, PHASE_SEEDS)


def test_engine_margin_three_windows():
    cycles = dict(schedule.ENGINE_CYCLES)
    cycles[128] = ENGINE_MARGIN
    assert schedule.drop_free(schedule.workload(), cycles, PHASE_SEEDS)
    cycles[128] = ENGINE_MARGIN + 1
    assert not schedule.drop_free(schedule.workload(), cycles, PHASE_SEEDS)


def test_margin_search_stops_at_full_pool_load():
    assert schedule.engine_margin(schedule.workload_four(), seeds=4, start=ENGINE_MARGIN - 40) == ENGINE_MARGIN
    assert schedule.pool_load(schedule.workload_four(), {128: ENGINE_MARGIN}) <= 1
    assert schedule.pool_load(schedule.workload_four(), {128: ENGINE_MARGIN + 1}) > 1


def test_overloaded_pool_is_not_steady():
    # Just past full load the first drop lies beyond the horizon, so only the
    # steady test rejects it.
    streams = schedule.workload_four()
    horizon = schedule.horizon_for(streams)
    result = schedule.simulate(streams, horizon, {128: ENGINE_MARGIN + 4})
    assert result.drops == []
    assert not schedule.steady(streams, result, horizon)


# FOUR-WINDOW ENVELOPE OF 256-POINT MIXES

def test_spread_256_mixes_drop_nothing():
    for mix in (schedule.equal_rate_quad(), schedule.mixed_64_128(), schedule.mixed_32_64()):
        drops, result = schedule.drops_per_window(mix)
        assert drops == [0, 0, 0, 0], mix
        assert all(result.completed(w) >= 19 for w in range(4)), mix
        assert schedule.drop_free(mix, seeds=0), mix


def test_equal_rate_quad_drops_at_some_random_phases():
    assert 0 < schedule.dropping_phases(schedule.equal_rate_quad(), seeds=20) < 20


def test_mixed_256_four_drops_frames():
    drops, _ = schedule.drops_per_window(schedule.mixed_256_four())
    assert sum(drops) > 0
    assert schedule.dropping_phases(schedule.mixed_256_four(), seeds=5) == 5


def test_four_window_envelope():
    for decimations in itertools.combinations_with_replacement((16, 32, 64, 128), 4):
        offsets = schedule.spread_offsets(decimations)
        inside = 16 not in decimations and decimations.count(32) <= 2
        assert (offsets is not None) == inside, decimations


def test_three_window_envelope():
    for decimations in itertools.combinations_with_replacement((16, 32, 64, 128), 3):
        offsets = schedule.spread_offsets(decimations)
        assert (offsets is not None) == (16 not in decimations), decimations


def test_equal_rate_triple_fast_drops_nothing():
    drops, result = schedule.drops_per_window(schedule.equal_rate_triple_fast())
    assert drops == [0, 0, 0]
    assert all(result.completed(w) >= 39 for w in range(3))
    assert schedule.drop_free(schedule.equal_rate_triple_fast(), seeds=0)
