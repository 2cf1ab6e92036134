import cmath
import math
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
import spectrometer as model

SIZES = (64, 128, 256)
ROUNDING_BOUND = 2.0


def dft(samples):
    size = len(samples)
    values = [complex(*sample) for sample in samples]
    return [sum(v * cmath.exp(-2j * math.pi * i * k / size) for i, v in enumerate(values)) / size
            for k in range(size)]


def worst_error(bins, reference):
    return max(max(abs(real - exact.real), abs(imaginary - exact.imag))
               for (real, imaginary), exact in zip(bins, reference))


# NCO

def test_sine_table_range():
    table = model.SINE_TABLE
    assert len(table) == 256
    assert table[0] == 6 and table[1] == 19 and table[255] == 2047
    assert all(0 < value <= 2047 for value in table)
    assert all(a <= b for a, b in zip(table, table[1:]))


def test_sine_quadrant_symmetry():
    for u in range(1024):
        assert model.sine(u) == -model.sine((u + 512) % 1024)
        assert model.sine(u) == model.sine((511 - u) % 1024)
        assert model.cosine(u) == model.sine((u + 256) % 1024)
        assert -2047 <= model.sine(u) <= 2047
        assert abs(model.sine(u) ** 2 + model.cosine(u) ** 2 - 2047 ** 2) < 2 * 2047


def test_tables_match_formulas_clear_of_ties():
    # Both tables come from libm, so a value close to a half could round differently elsewhere.
    sines = [2047 * math.sin(2 * math.pi * (a + 0.5) / 1024) for a in range(256)]
    cosines = [32767 * math.cos(2 * math.pi * k / 256) for k in range(128)]
    negative_sines = [-32767 * math.sin(2 * math.pi * k / 256) for k in range(128)]
    assert model.SINE_TABLE == [math.floor(value + 0.5) for value in sines]
    assert model.TWIDDLES == [(math.floor(real + 0.5), math.floor(imaginary + 0.5))
                              for real, imaginary in zip(cosines, negative_sines)]
    assert model.TWIDDLES[0] == (32767, 0) and model.TWIDDLES[64] == (0, -32767)
    values = sines + cosines + negative_sines
    assert min(abs(value % 1 - 0.5) for value in values) > 1e-6


# DDC

def test_ddc_dc_input_closed_form():
    # At FTW 0 the cosine is T[255] and the sine T[0]. The integrator chain makes
    # v[k] = m * C((k + 1) * R, 3), and from k = 2 on the combs leave exactly R^3 * m.
    for decimation in (16, 32, 64, 128):
        shift = 4 + 3 * int(math.log2(decimation))
        for x in (127, -128, 37):
            outputs = model.downconvert([x] * 8192, 0, decimation)
            assert len(outputs) == 8192 // decimation
            for column, m in enumerate((2047 * x, -6 * x)):
                first = m * math.comb(decimation, 3)
                second = m * (math.comb(2 * decimation, 3) - 3 * math.comb(decimation, 3))
                assert outputs[0][column] == (first + 2 ** (shift - 1)) >> shift
                assert outputs[1][column] == (second + 2 ** (shift - 1)) >> shift
                assert all(value[column] == (m + 8) >> 4 for value in outputs[2:])


def test_ddc_tone_lands_at_baseband():
    # A tone at the NCO frequency comes out near DC with half the mixer gain.
    ftw = 0x100000
    samples = [(100 * model.sine(model.table_index(n, ftw))) >> 11 for n in range(4096)]
    outputs = model.downconvert(samples, ftw, 32)
    steady = outputs[4:]
    real = sum(value[0] for value in steady) / len(steady)
    imaginary = sum(value[1] for value in steady) / len(steady)
    assert abs(real) < 8
    assert abs(imaginary + 100 * 2047 / 2 / 16) < 32


# FFT

def test_fft_impulse():
    for size in SIZES:
        samples = [(0, 0)] * size
        samples[3] = (12000, -7000)
        bins = model.transform(samples)
        assert worst_error(bins, dft(samples)) <= ROUNDING_BOUND


def test_fft_single_tone():
    for size in SIZES:
        for tone in (1, size // 4 + 3, size - 5):
            samples = [(round(12000 * math.cos(2 * math.pi * tone * i / size)),
                        round(12000 * math.sin(2 * math.pi * tone * i / size))) for i in range(size)]
            bins = model.transform(samples)
            assert worst_error(bins, dft(samples)) <= ROUNDING_BOUND
            assert abs(bins[tone][0] - 12000) <= ROUNDING_BOUND


def test_fft_random_full_scale():
    generator = random.Random(7)
    for size in SIZES:
        samples = [(generator.randint(-16384, 16383), generator.randint(-16384, 16383))
                   for _ in range(size)]
        assert worst_error(model.transform(samples), dft(samples)) <= ROUNDING_BOUND


def test_fft_butterfly_order_is_free():
    generator = random.Random(11)
    for size in SIZES:
        stages = model.butterfly_stages(size)
        assert len(stages) == int(math.log2(size))
        for stage in stages:
            addresses = sorted([top for top, _, _ in stage] + [bottom for _, bottom, _ in stage])
            assert addresses == list(range(size))

        samples = [(generator.randint(-16384, 16383), generator.randint(-16384, 16383))
                   for _ in range(size)]
        expected = model.transform(samples)
        for _ in range(4):
            memory = model.place(samples)
            for stage in stages:
                for top, bottom, k in generator.sample(stage, len(stage)):
                    model.butterfly(memory, top, bottom, k)
            assert memory == expected


def test_bit_reverse():
    assert model.bit_reverse(1, 6) == 32
    assert model.bit_reverse(6, 8) == 96
    assert model.bit_reverse(0b1011001, 7) == 0b1001101


# POWER AND CHANNELS

def test_readout_order_and_power():
    order = model.readout_order(64)
    assert order[0] == 32 and order[31] == 63 and order[32] == 0 and order[63] == 31
    assert model.power(3, -4, 0) == 25
    assert model.power(3, -4, 1) == 12
    assert model.power(-32768, -32768, 0) == 2147483648
    assert model.power(-32768, -32768, 31) == 1


def test_rebin_and_first_frame():
    sums = [1000] * 256
    ramp = list(range(1, 65))

    model.accumulate(sums, ramp, 1, 4, True)
    assert sums[64] == 10 and sums[65] == 26 and sums[79] == 250
    assert sums[63] == 1000 and sums[80] == 1000

    model.accumulate(sums, ramp, 1, 4, False)
    assert sums[64] == 20 and sums[65] == 52 and sums[79] == 500

    model.accumulate(sums, [2] * 64, 1, 4, True)
    assert sums[64] == 8 and sums[79] == 8


def test_channels_past_255_discarded():
    sums = [5] * 256
    model.accumulate(sums, list(range(1, 257)), 3, 1, True)
    assert sums[192] == 1 and sums[255] == 64
    assert sums[:192] == [5] * 192
    assert model.channel_range(256, 3, 1) == range(192, 256)

    sums = [5] * 256
    model.accumulate(sums, list(range(1, 257)), 3, 2, False)
    assert sums[192] == 5 + 1 + 2 and sums[255] == 5 + 127 + 128
    assert model.channel_range(256, 3, 2) == range(192, 256)
    assert model.channel_range(64, 2, 8) == range(128, 136)


def test_saturation():
    limit = 2 ** 32 - 1
    sums = [0] * 256
    sums[64] = limit - 10
    model.accumulate(sums, [20] + [0] * 63, 1, 1, False)
    assert sums[64] == limit

    full = model.power(-32768, -32768, 0)
    model.accumulate(sums, [full, full] + [0] * 62, 0, 2, True)
    assert sums[0] == limit

    model.accumulate(sums, [full] * 64, 0, 8, False)
    assert sums[0] == limit and sums[7] == limit


def test_spectra_split_into_integrations():
    samples = model.read_hex(ROOT / "tests" / "cases" / "adc_stimulus.hex", 8)
    window = model.Window(ftw=0x123456, decimation=16, size=64, offset=1, rebin=2, shift=1,
                          slot=2, integ=2)
    result = model.spectra(samples, window)
    assert len(result) == ((8192 // 16 - 1) // 64) // 2
    for k, sums in enumerate(result):
        assert sums == model.spectrum(samples, window, [2 * k, 2 * k + 1])

    outputs = model.downconvert(samples, window.ftw, window.decimation)
    sums = [0] * 256
    for index in range(window.integ):
        for position, value in enumerate(model.frame_powers(outputs, window, index)):
            sums[128 + position // 2] += value
    assert result[0] == sums[128:160]

    window.integ = 0
    assert len(model.spectra(samples, window)) == 7


def test_register_decode():
    window = model.Window.from_registers(0x01ABCDEF, 0x2103_0331, 7, 0x10002)
    assert (window.ftw, window.decimation, window.size, window.rebin) == (0xABCDEF, 32, 256, 8)
    assert (window.shift, window.bank, window.slot, window.offset, window.integ) == (3, 1, 2, 7, 2)


# VECTORS

def test_vectors_reproducible(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "vectors.py"), "--output", str(tmp_path)],
                   check=True)
    committed = ROOT / "tests" / "cases"
    fresh = sorted(path.name for path in tmp_path.glob("*.hex"))
    assert fresh == sorted(path.name for path in committed.glob("*.hex"))
    assert len(fresh) == 10
    assert sum((committed / name).stat().st_size for name in fresh) < 2 * 2 ** 20
    for name in fresh:
        text = (tmp_path / name).read_text()
        assert text.startswith("// generated by model/vectors.py\n")
        assert text == (committed / name).read_text(), name


def test_stimulus_reaches_both_extremes():
    samples = model.read_hex(ROOT / "tests" / "cases" / "adc_stimulus.hex", 8)
    assert len(samples) == 8192
    assert min(samples) == -128 and max(samples) == 127
