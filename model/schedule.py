#!/usr/bin/env python3
import argparse
import random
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

def simulate(streams, horizon, engine_cycles=ENGINE_CYCLES):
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


def main():
    parser = argparse.ArgumentParser(description="frame scheduling event model")
    parser.add_argument("--mix", help="size:decimation[:offset[:phase]] per window, comma separated")
    parser.add_argument("--periods", type=int, default=40, help="frame periods of the slowest window")
    parser.add_argument("--seeds", type=int, default=0, help="also run this many random-phase seeds")
    options = parser.parse_args()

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
