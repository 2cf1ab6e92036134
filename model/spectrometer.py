#!/usr/bin/env python3
import argparse
import math
from dataclasses import dataclass
from pathlib import Path

PHASE_BITS = 24
TABLE_AMPLITUDE = 2047
INTEGRATOR_BITS = 41
WORD_BITS = 16
TWIDDLE_AMPLITUDE = 32767
TWIDDLE_COUNT = 128
CHANNELS = 256
SLOT_CHANNELS = 64
SUM_LIMIT = (1 << 32) - 1


# WINDOW SETTINGS

@dataclass
class Window:
    ftw: int = 0
    decimation: int = 16
    size: int = 256
    offset: int = 0
    rebin: int = 1
    shift: int = 0
    slot: int = 0
    integ: int = 1
    bank: int = 0

    @classmethod
    def from_registers(cls, freq, config, offset, integ):
        return cls(ftw=freq & 0xFFFFFF,
                   decimation=16 << (config & 3),
                   size=64 << min((config >> 4) & 3, 2),
                   offset=offset & 0xFF,
                   rebin=1 << ((config >> 8) & 3),
                   shift=(config >> 16) & 31,
                   slot=(config >> 28) & 3,
                   integ=integ & 0xFFFF,
                   bank=(config >> 24) & 1)

    def frames_per_integration(self):
        return max(self.integ, 1)


# INTEGER HELPERS

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def pack(real, imaginary):
    return ((real & 0xFFFF) << 16) | (imaginary & 0xFFFF)


def unpack(word):
    return wrap(word >> 16, 16), wrap(word, 16)


# NCO

def sine_table():
    return [math.floor(TABLE_AMPLITUDE * math.sin(2 * math.pi * (a + 0.5) / 1024) + 0.5)
            for a in range(256)]


SINE_TABLE = sine_table()


def table_index(n, ftw):
    phase = (n * ftw) % (1 << PHASE_BITS)
    return phase >> 14


def sine(u):
    quadrant = u >> 8
    address = u & 255
    if quadrant & 1:
        address = 255 - address
    value = SINE_TABLE[address]
    return -value if quadrant & 2 else value


def cosine(u):
    return sine((u + 256) % 1024)


# DDC

def mix(samples, ftw):
    products = []
    for n, x in enumerate(samples):
        u = table_index(n, ftw)
        products.append((x * cosine(u), -(x * sine(u))))
    return products


def integrate(products):
    first = second = third = 0
    outputs = []
    for m in products:
        first, second, third = (wrap(first + m, INTEGRATOR_BITS),
                                wrap(second + first, INTEGRATOR_BITS),
                                wrap(third + second, INTEGRATOR_BITS))
        outputs.append(third)
    return outputs


def comb(values):
    previous = 0
    outputs = []
    for v in values:
        outputs.append(wrap(v - previous, INTEGRATOR_BITS))
        previous = v
    return outputs


def output_shift(decimation):
    return 4 + 3 * (decimation.bit_length() - 1)


def decimate(products, decimation):
    shift = output_shift(decimation)
    values = integrate(products)[decimation - 1::decimation]
    outputs = []
    for value in comb(comb(comb(values))):
        rounded = round_half_up(value, shift)
        assert -(1 << 15) <= rounded < (1 << 15), "DDC output overflow"
        outputs.append(wrap(rounded, WORD_BITS))
    return outputs


def downconvert(samples, ftw, decimation):
    assert decimation in (16, 32, 64, 128)
    products = mix(samples, ftw)
    real = decimate([p[0] for p in products], decimation)
    imaginary = decimate([p[1] for p in products], decimation)
    return list(zip(real, imaginary))


# FRAMES

def frame_count(outputs, offset, size):
    return max(0, (len(outputs) - offset) // size)


def frame(outputs, offset, size, index):
    start = offset + index * size
    assert start + size <= len(outputs), "frame past the end of the stream"
    return outputs[start:start + size]


def buffer_address(index, sample, size):
    return (index % (256 // size)) * size + sample


# FFT

def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def twiddle_table():
    table = []
    for k in range(TWIDDLE_COUNT):
        angle = 2 * math.pi * k / 256
        table.append((math.floor(TWIDDLE_AMPLITUDE * math.cos(angle) + 0.5),
                      math.floor(-TWIDDLE_AMPLITUDE * math.sin(angle) + 0.5)))
    return table


TWIDDLES = twiddle_table()


def butterfly_stages(size):
    stages = []
    for s in range(size.bit_length() - 1):
        half = 1 << s
        stage = []
        for group in range(0, size, 2 * half):
            for j in range(half):
                stage.append((group + j, group + j + half, j * 128 // half))
        stages.append(stage)
    return stages


def halve(value):
    result = round_half_up(value, 16)
    assert -(1 << 15) <= result < (1 << 15), "butterfly overflow"
    return wrap(result, WORD_BITS)


def butterfly(memory, top, bottom, k):
    (a_real, a_imaginary), (b_real, b_imaginary) = memory[top], memory[bottom]
    w_real, w_imaginary = TWIDDLES[k]
    t_real = b_real * w_real - b_imaginary * w_imaginary
    t_imaginary = b_real * w_imaginary + b_imaginary * w_real
    memory[top] = (halve((a_real << 15) + t_real), halve((a_imaginary << 15) + t_imaginary))
    memory[bottom] = (halve((a_real << 15) - t_real), halve((a_imaginary << 15) - t_imaginary))


def place(samples):
    bits = len(samples).bit_length() - 1
    memory = [None] * len(samples)
    for i, sample in enumerate(samples):
        memory[bit_reverse(i, bits)] = sample
    return memory


def transform(samples):
    assert len(samples) in (64, 128, 256)
    memory = place(samples)
    for stage in butterfly_stages(len(samples)):
        for top, bottom, k in stage:
            butterfly(memory, top, bottom, k)
    return memory


# READOUT AND POWER

def readout_order(size):
    return [(b + size // 2) % size for b in range(size)]


def power(real, imaginary, shift):
    return ((real * real + imaginary * imaginary) >> shift) & 0xFFFFFFFF


def powers(bins, shift):
    return [power(*bins[k], shift) for k in readout_order(len(bins))]


# CHANNELS AND ACCUMULATION

def channel(position, slot, rebin):
    return SLOT_CHANNELS * slot + position // rebin


def channel_range(size, slot, rebin):
    first = SLOT_CHANNELS * slot
    return range(first, min(first + size // rebin, CHANNELS))


def accumulate(sums, frame_powers, slot, rebin, first):
    for position, value in enumerate(frame_powers):
        c = channel(position, slot, rebin)
        if c >= CHANNELS:
            continue
        if first and position % rebin == 0:
            sums[c] = value
        else:
            sums[c] = min(sums[c] + value, SUM_LIMIT)


# SPECTRA

def frame_powers(outputs, window, index):
    samples = frame(outputs, window.offset, window.size, index)
    return powers(transform(samples), window.shift)


def integrate_frames(outputs, window, indices):
    sums = [0] * CHANNELS
    for count, index in enumerate(indices):
        accumulate(sums, frame_powers(outputs, window, index), window.slot, window.rebin, count == 0)
    return [sums[c] for c in channel_range(window.size, window.slot, window.rebin)]


def spectrum(samples, window, indices):
    outputs = downconvert(samples, window.ftw, window.decimation)
    return integrate_frames(outputs, window, indices)


def spectra(samples, window):
    outputs = downconvert(samples, window.ftw, window.decimation)
    length = window.frames_per_integration()
    total = frame_count(outputs, window.offset, window.size) // length
    return [integrate_frames(outputs, window, range(k * length, (k + 1) * length))
            for k in range(total)]


# FILES

def read_hex(path, bits):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(wrap(int(line, 16), bits))
    return values


# COMMAND LINE

def arguments():
    parser = argparse.ArgumentParser(description="Blumenau-SPEC reference model")
    default_samples = Path(__file__).resolve().parents[1] / "tests" / "cases" / "adc_stimulus.hex"
    parser.add_argument("--samples", default=str(default_samples), help="ADC samples, $readmemh format")
    parser.add_argument("--ftw", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--decimation", type=int, choices=(16, 32, 64, 128), default=16)
    parser.add_argument("--size", type=int, choices=(64, 128, 256), default=256)
    parser.add_argument("--offset", type=int, default=0)
    parser.add_argument("--rebin", type=int, choices=(1, 2, 4, 8), default=1)
    parser.add_argument("--shift", type=int, default=0)
    parser.add_argument("--slot", type=int, choices=(0, 1, 2, 3), default=0)
    parser.add_argument("--integ", type=int, default=1)
    parser.add_argument("--ddc", action="store_true", help="print the DDC output instead of spectra")
    return parser.parse_args()


def main():
    options = arguments()
    samples = read_hex(options.samples, 8)
    if options.ddc:
        for k, (real, imaginary) in enumerate(downconvert(samples, options.ftw, options.decimation)):
            print(f"{k:5d} {real:7d} {imaginary:7d}")
        return
    window = Window(ftw=options.ftw, decimation=options.decimation, size=options.size,
                    offset=options.offset, rebin=options.rebin, shift=options.shift,
                    slot=options.slot, integ=options.integ)
    channels = channel_range(window.size, window.slot, window.rebin)
    for k, sums in enumerate(spectra(samples, window)):
        print(f"spectrum {k}")
        for c, value in zip(channels, sums):
            print(f"  {c:3d} {value:10d}")


if __name__ == "__main__":
    main()
