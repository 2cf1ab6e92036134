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
