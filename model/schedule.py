#!/usr/bin/env python3
import argparse
import math
import random
from itertools import combinations_with_replacement, product
from collections import deque
from dataclasses import dataclass, field

ENGINE_CYCLES = {256: 4700, 128: 2200, 64: 1050}
ENGINES = 2
GUARD = 8
COPY_PIPELINE = 4
WORKLOAD_INTERVAL = 98304


# WINDOW TIMING

@dataclass
class Stream:
    size: int
    decimation: int
    offset: int = 0
    phase: int = 0                      # enable cycle

    def period(self):
        return self.size * self.decimation

    def completion(self, index):
        return self.phase + (self.offset + (index + 1) * self.size) * self.decimation

    def deadline(self):
        return (257 - self.size) * self.decimation - GUARD

    def copy_cycles(self):
        return self.size + -(-self.size // self.decimation) + COPY_PIPELINE


@dataclass
class Result:
    grants: list = field(default_factory=list)      # (window, engine, grant cycle, readout end)
    drops: list = field(default_factory=list)
    depth: dict = field(default_factory=dict)        # most frames waiting at once, per window

    def dropped(self, window):
        return sum(1 for w, _ in self.drops if w == window)

    def completed(self, window, start=0, end=None):
        return sum(1 for w, _, _, done in self.grants
                   if w == window and done >= start and (end is None or done < end))


# EVENT LOOP

def simulate(streams, horizon, engine_cycles=ENGINE_CYCLES, stop_on_drop=False):
    count = len(streams)
    waiting = [deque() for _ in streams]
    next_frame = [0] * count
    copy_end = [0] * count
    readout_end = [0] * count
    engine_free = [0] * ENGINES
    result = Result()
    time = 0

    while time < horizon:
        for w, stream in enumerate(streams):
            while stream.completion(next_frame[w]) <= time:
                done = stream.completion(next_frame[w])
                waiting[w].append(done + stream.deadline())
                next_frame[w] += 1
                result.depth[w] = max(result.depth.get(w, 0), len(waiting[w]))
            while waiting[w] and waiting[w][0] <= time:
                result.drops.append((w, waiting[w].popleft()))
        if stop_on_drop and result.drops:
            break

        granted = grant(streams, waiting, copy_end, readout_end, engine_free, time, engine_cycles, result)

        upcoming = [stream.completion(next_frame[w]) for w, stream in enumerate(streams)]
        upcoming += [queue[0] for queue in waiting if queue]
        upcoming += [moment for moment in engine_free + copy_end if moment > time]
        if granted:
            upcoming.append(time + 1)
        time = min(upcoming)
    return result


def grant(streams, waiting, copy_end, readout_end, engine_free, time, engine_cycles, result):
    free = [e for e in range(ENGINES) if engine_free[e] <= time]
    eligible = [(waiting[w][0], w) for w in range(len(streams)) if waiting[w] and copy_end[w] <= time]
    if not free or not eligible:
        return False

    _, w = min(eligible)
    waiting[w].popleft()
    stream = streams[w]
    engine = free[0]

    # A window reads out one frame at a time, in grant order.
    ready = time + engine_cycles[stream.size] - stream.size
    start = max(ready, readout_end[w])
    readout_end[w] = start + stream.size
    engine_free[engine] = readout_end[w]
    copy_end[w] = time + stream.copy_cycles()
    result.grants.append((w, engine, time, readout_end[w]))
    return True


# CASES

def horizon_for(streams, periods=40):
    return max(s.phase for s in streams) + periods * max(s.period() for s in streams)


def drops_per_window(streams, periods=40, engine_cycles=ENGINE_CYCLES):
    result = simulate(streams, horizon_for(streams, periods), engine_cycles)
    return [result.dropped(w) for w in range(len(streams))], result


def random_phases(streams, seed):
    generator = random.Random(seed)
    span = max(s.period() for s in streams)
    return [Stream(s.size, s.decimation, s.offset, generator.randrange(span)) for s in streams]


def cycles_per_sample(streams, result):
    start = max(s.phase for s in streams) + 2 * max(s.period() for s in streams)
    end = start + WORKLOAD_INTERVAL
    samples = sum(s.size * result.completed(w, start, end) for w, s in enumerate(streams))
    return WORKLOAD_INTERVAL / samples if samples else float("inf")


def workload():
    return [Stream(128, 16), Stream(128, 32), Stream(128, 128)]


def equal_rate_pair():
    return [Stream(256, 32, 0), Stream(256, 32, 128)]


def equal_rate_triple():
    return [Stream(256, 64, 0), Stream(256, 64, 85), Stream(256, 64, 170)]


def mixed_256():
    return [Stream(256, 16), Stream(256, 32), Stream(256, 128)]


def equal_rate_triple_fast():
    return [Stream(256, 32, 0), Stream(256, 32, 64), Stream(256, 32, 160)]


# FOUR WINDOWS

def workload_four():
    return [Stream(128, 16), Stream(128, 64), Stream(128, 64), Stream(128, 128)]


def equal_rate_quad():
    return [Stream(256, 64, 0), Stream(256, 64, 64), Stream(256, 64, 128), Stream(256, 64, 192)]


def mixed_64_128():
    return [Stream(256, 64, 0), Stream(256, 64, 128), Stream(256, 128, 32), Stream(256, 128, 160)]


def mixed_32_64():
    return [Stream(256, 32, 0), Stream(256, 32, 64), Stream(256, 64, 80), Stream(256, 64, 208)]


def mixed_256_four():
    return [Stream(256, 16), Stream(256, 64), Stream(256, 64), Stream(256, 128)]


# DROP-FREE CHECKS

def pool_load(streams, engine_cycles=ENGINE_CYCLES):
    return sum(engine_cycles[s.size] / s.period() for s in streams) / ENGINES


def phase_cases(streams, seeds=200):
    return [streams] + [random_phases(streams, seed) for seed in range(1, seeds + 1)]


def steady(streams, result, horizon):
    # A run counts as drop-free only if its grants repeat over the last two
    # hyperperiods, because an overloaded pool can take longer than the
    # horizon to miss its first deadline.
    span = math.lcm(*(s.period() for s in streams))

    def grants_from(start):
        return sorted((w, time - start) for w, _, time, _ in result.grants if start <= time < start + span)

    return horizon >= max(s.phase for s in streams) + 3 * span and \
        grants_from(horizon - 2 * span) == grants_from(horizon - span)


def drop_free(streams, engine_cycles=ENGINE_CYCLES, seeds=200, periods=40):
    for case in phase_cases(streams, seeds):
        horizon = horizon_for(case, periods)
        result = simulate(case, horizon, engine_cycles, stop_on_drop=True)
        if result.drops or not steady(case, result, horizon):
            return False
    return True


def engine_margin(streams, seeds=200, start=2200, step=20):
    size = streams[0].size
    cycles = dict(ENGINE_CYCLES)

    def passes(value):
        cycles[size] = value
        return drop_free(streams, cycles, seeds)

    if not passes(start):
        return None
    value = start
    while passes(value + step):
        value += step
    while passes(value + 1):
        value += 1
    return value


def spread_offsets(decimations, step=16):
    for offsets in product(range(0, 256, step), repeat=len(decimations) - 1):
        streams = [Stream(256, decimations[0])]
        streams += [Stream(256, d, o) for d, o in zip(decimations[1:], offsets)]
        if drop_free(streams, seeds=0):
            return (0,) + offsets
    return None


def dropping_phases(streams, seeds=200, periods=40):
    count = 0
    for seed in range(1, seeds + 1):
        drops, _ = drops_per_window(random_phases(streams, seed), periods)
        count += sum(drops) > 0
    return count


# COMMAND LINE

def parse_mix(text):
    streams = []
    for item in text.split(","):
        fields = [int(value, 0) for value in item.split(":")]
        streams.append(Stream(*fields))
    return streams


def report(name, streams, periods):
    drops, result = drops_per_window(streams, periods)
    totals = [result.completed(w) + drops[w] for w in range(len(streams))]
    cells = "  ".join(f"w{w} {drops[w]}/{totals[w]}" for w in range(len(streams)))
    print(f"{name:<28} drops/frames  {cells}")


def describe(streams):
    decimations = "/".join(str(s.decimation) for s in streams)
    offsets = "/".join(str(s.offset) for s in streams)
    return f"{streams[0].size}-point {decimations}, offsets {offsets}"


def report_windows(count, seeds, periods, step):
    if count == 3:
        mix = workload()
        envelope = [equal_rate_pair(), equal_rate_triple(), equal_rate_triple_fast(), mixed_256()]
    else:
        mix = workload_four()
        envelope = [equal_rate_quad(), mixed_64_128(), mixed_32_64(), mixed_256_four()]

    # WORKLOAD
    print(f"{count} windows, workload {describe(mix)}")
    print(f"  pool load                     {pool_load(mix):.4f}")
    dropping = 0
    unsteady = 0
    rates = set()
    for case in phase_cases(mix, seeds):
        horizon = horizon_for(case, periods)
        result = simulate(case, horizon)
        dropping += bool(result.drops)
        unsteady += not steady(case, result, horizon)
        rates.add(round(cycles_per_sample(case, result), 6))
    drops, result = drops_per_window(mix, periods)
    print(f"  started together              drops {drops}  cycles per sample {cycles_per_sample(mix, result):.3f}")
    print(f"  random phases, {seeds} seeds       {dropping} dropping, {unsteady} not steady,"
          f" cycles per sample {min(rates):.3f} to {max(rates):.3f}")
    margin = engine_margin(mix, seeds, step=step)
    load = f"pool load {pool_load(mix, {mix[0].size: margin}):.4f}" if margin else "none drop-free"
    print(f"  engine margin                 {margin} cycles per {mix[0].size}-point frame ({load})")

    # 256-POINT MIXES
    for streams in envelope:
        drops, _ = drops_per_window(streams, periods)
        print(f"  {describe(streams):<46} load {pool_load(streams):.3f}  drops {drops}"
              f"  steady {drop_free(streams, seeds=0, periods=periods)}"
              f"  dropping at {dropping_phases(streams, seeds, periods)} of {seeds} phases")
    for decimations in combinations_with_replacement((16, 32, 64, 128), count):
        load = pool_load([Stream(256, d) for d in decimations])
        print(f"  256-point {'/'.join(map(str, decimations)):<16} load {load:.3f}"
              f"  drop-free offsets {spread_offsets(decimations)}")


def main():
    parser = argparse.ArgumentParser(description="frame scheduling event model")
    parser.add_argument("--mix", help="size:decimation[:offset[:phase]] per window, comma separated")
    parser.add_argument("--periods", type=int, default=40, help="frame periods of the slowest window")
    parser.add_argument("--seeds", type=int, default=0, help="also run this many random-phase seeds")
    parser.add_argument("--windows", type=int, choices=(3, 4), help="report workload, margin and 256-point mixes")
    parser.add_argument("--step", type=int, default=20, help="coarse step of the margin search")
    parser.add_argument("--offsets", help="search spread offsets for 256-point decimations, colon separated")
    options = parser.parse_args()

    if options.windows:
        report_windows(options.windows, options.seeds or 200, options.periods, options.step)
        return
    if options.offsets:
        decimations = [int(value) for value in options.offsets.split(":")]
        print(options.offsets, "offsets", spread_offsets(decimations))
        return

    cases = {"equal rate, R 32, 0/128": equal_rate_pair(),
             "equal rate, R 64, 0/85/170": equal_rate_triple(),
             "256-point 16/32/128": mixed_256(),
             "128-point 16/32/128": workload()}
    if options.mix:
        cases = {options.mix: parse_mix(options.mix)}

    for name, streams in cases.items():
        report(name, streams, options.periods)
        for seed in range(1, options.seeds + 1):
            shifted = random_phases(streams, seed)
            drops, result = drops_per_window(shifted, options.periods)
            print(f"  seed {seed:3d}  drops {drops}  cycles per sample {cycles_per_sample(shifted, result):.3f}")


if __name__ == "__main__":
    main()
