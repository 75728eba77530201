#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# generate_cases.py    Writes the test vectors under tests/cases
# ----------------------------------------------------------------------------

import argparse
import contextlib
import os
import pathlib
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import kinneret_model as model

SYMBOL = model.SYMBOL_SAMPLES


# ----------------------------------------------------------------------------
# Register values
# ----------------------------------------------------------------------------

def access_config(cw_min=4, cw_max=10, defer_windows=2, mcot_windows=8):
    return cw_min | (cw_max << 4) | (defer_windows << 8) | (mcot_windows << 12)


def map_words(subband_of_bin):
    words = []
    for word in range(8):
        value = 0
        for i in range(8):
            value |= (subband_of_bin[8 * word + i] & 0x7) << (4 * i)
        words.append(value)
    return words


def map_writes(index, subband_of_bin):
    return [(index, model.ADDRESS_MAP + w, value) for w, value in enumerate(map_words(subband_of_bin))]


def threshold_writes(index, thresholds):
    return [(index, model.ADDRESS_THRESHOLD + s, value) for s, value in enumerate(thresholds)]


def command(enable=0, disable=0, success=0, failure=0):
    return enable | (disable << 4) | (success << 8) | (failure << 12)


# Bin 0 and the bins outside the 80 MHz carrier stay unmapped
CARRIER_MAP = [7] * 64
for bin_index in range(43, 54):
    CARRIER_MAP[bin_index] = 0
for bin_index in range(54, 64):
    CARRIER_MAP[bin_index] = 1
for bin_index in range(1, 11):
    CARRIER_MAP[bin_index] = 2
for bin_index in range(11, 22):
    CARRIER_MAP[bin_index] = 3

SUBBAND_TONE_BIN = (48, 58, 5, 16)


# ----------------------------------------------------------------------------
# Sensing stream
# ----------------------------------------------------------------------------

class SensingStream:
    """Antenna-major symbols of noise and tones, with stream markers."""

    def __init__(self, seed, noise=12.0):
        self.random = numpy.random.default_rng(seed)
        self.noise = noise
        self.beats = []
        self.symbols = 0
        self.phases = self.random.uniform(0.0, 2.0 * numpy.pi, size=(8, 64))

    def symbol_samples(self, tones=()):
        samples = []
        for antenna in range(8):
            time = 64 * self.symbols + numpy.arange(64)
            value = self.random.normal(0.0, self.noise, 64) + 1j * self.random.normal(0.0, self.noise, 64)
            for bin_index, amplitude in tones:
                phase = self.phases[antenna, bin_index]
                value = value + amplitude * numpy.exp(1j * (2.0 * numpy.pi * bin_index * time / 64.0 + phase))
            i = numpy.clip(numpy.round(value.real), -512, 511).astype(int)
            q = numpy.clip(numpy.round(value.imag), -512, 511).astype(int)
            samples += list(zip(i.tolist(), q.tolist()))
        self.symbols += 1
        return samples

    def add_symbol(self, samples, window_end=False, tuser=True):
        for count, (i, q) in enumerate(samples):
            self.beats.append([i, q, int(tuser and count == 0), int(window_end and count == SYMBOL - 1)])

    def add_window(self, symbols, tones=()):
        for symbol in range(symbols):
            self.add_symbol(self.symbol_samples(tones), window_end=symbol == symbols - 1)

    def add_junk(self, count):
        for n in range(count):
            i, q = self.random.integers(-512, 512, size=2).tolist()
            self.beats.append([i, q, 0, int(n == count // 2)])


def tone_list(subbands, amplitude=160.0):
    return [(SUBBAND_TONE_BIN[s], amplitude) for s in subbands]


def choose_thresholds(taps, window_symbols, seed, amplitude=160.0):
    """Thresholds halfway (in log) between noise and tone energies of clean windows."""
    windows = max(4, (taps - 1) // window_symbols + 3)
    writes = map_writes(0, CARRIER_MAP) + [(0, model.ADDRESS_COMMIT, 1)]
    levels = []
    for tones in ((), tone_list(range(4), amplitude)):
        stream = SensingStream(seed=seed)
        for window in range(windows):
            stream.add_window(window_symbols, tones)
        results = [r for r in model.run_sensing(stream.beats, writes, taps) if not r.flagged]
        levels.append([[r.energies[s] >> 4 for r in results] for s in range(4)])
    thresholds = []
    for s in range(4):
        noise = max(levels[0][s])
        tone = min(levels[1][s])
        if tone <= 4 * noise:
            raise SystemExit(f"subband {s}: tone energy {tone} does not clear noise energy {noise}")
        thresholds.append(int(numpy.sqrt(float(noise) * float(tone))))
    return thresholds


# ----------------------------------------------------------------------------
# Faulty model variants
# ----------------------------------------------------------------------------

@contextlib.contextmanager
def model_replaced(name, replacement):
    original = getattr(model, name)
    setattr(model, name, replacement)
    try:
        yield
    finally:
        setattr(model, name, original)


def clamped_failure(clamped_subband):
    """Subband model in which one subband's failure release sets CW to its maximum."""

    class ClampedFailureSubband(model.Subband):
        def __init__(self, index):
            super().__init__(index)
            self.clamped = index == clamped_subband

        def window_end(self, busy, command, configuration):
            enable, disable, success, failure = command
            if self.clamped and self.state == model.STATE_GRANTED and failure and not (disable or success):
                self.contention_window = model.contention_limit(configuration.cw_max)
            super().window_end(busy, command, configuration)

    return ClampedFailureSubband


class TwiddleDirections:
    """Counts twiddle saturations by component and sign."""

    def __init__(self):
        self.counts = {"real high": 0, "real low": 0, "imag high": 0, "imag low": 0}
        self.original = model.twiddle_multiply

    def __call__(self, value, exponent, width, statistics):
        wr, wi = model.twiddle(exponent)
        a, b = value
        high = (1 << (width - 1)) - 1
        low = -(1 << (width - 1))
        for part, product in (("real", a * wr - b * wi), ("imag", a * wi + b * wr)):
            rounded = model.round_shift(product, 14)
            if rounded > high:
                self.counts[part + " high"] += 1
            elif rounded < low:
                self.counts[part + " low"] += 1
        return self.original(value, exponent, width, statistics)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name):
        self.name = name
        self.beats = []
        self.writes = []
        self.tx = None
        self.notes = []


def case_workload(taps):
    case = Case("workload")
    windows = 6
    stream = SensingStream(seed=101)

    def busy(window):
        return (1, 3) if window < 3 else (1,)

    for window in range(windows):
        stream.add_window(4, tone_list(busy(window)))
    setup = map_writes(0, CARRIER_MAP) + [
        (0, model.ADDRESS_ACCESS_CONFIG, access_config(defer_windows=1)),
        (0, model.ADDRESS_LFSR_SEED, 0x5A17),
        (0, model.ADDRESS_COMMIT, 1),
        (0, model.ADDRESS_ACCESS_COMMAND, command(enable=0xF))]
    thresholds = choose_thresholds(taps, 4, 111)
    case.beats = stream.beats
    case.writes = setup[:8] + threshold_writes(0, thresholds) + setup[8:]
    return case


def case_saturation(taps):
    case = Case("saturation")
    symbols = max(8, taps)
    coefficients = model.prototype_coefficients(taps)

    # Sign pattern per branch that maximises the filter output power
    codes = numpy.arange(1 << symbols)
    candidates = numpy.where((codes[:, None] >> numpy.arange(symbols)) & 1, 511, -512)
    patterns = []
    for branch in range(64):
        power = numpy.zeros(len(codes))
        for m in range(symbols):
            total = sum(coefficients[k * 64 + branch] * candidates[:, m - k] for k in range(min(m + 1, taps)))
            output = numpy.clip((total + 16) >> 5, -32768, 32767).astype(float)
            power += output * output
        patterns.append(candidates[int(numpy.argmax(power))].tolist())

    # Antennas 0 and 7 alternate sign every 16 branches, so that the first
    # twiddle sees full scale. Antenna 7 is also negated, so that each part of
    # the twiddle product saturates in both directions.
    stream = SensingStream(seed=202)
    for m in range(symbols):
        samples = []
        for antenna in range(8):
            for branch in range(64):
                value = patterns[branch][m]
                if antenna in (0, 7) and (branch // 16) % 2:
                    value = -1 - value
                if antenna == 7:
                    value = -1 - value
                samples.append((value, value))
        stream.add_symbol(samples, window_end=m == symbols - 1)
    subband_of_bin = [0] * 64
    case.beats = stream.beats
    case.writes = map_writes(0, subband_of_bin) + threshold_writes(0, [0xFFFFFFFF] * 4) + [
        (0, model.ADDRESS_COMMIT, 1),
        (0, model.ADDRESS_ACCESS_COMMAND, command(enable=0xF))]
    statistics = {}
    directions = TwiddleDirections()
    with model_replaced("twiddle_multiply", directions):
        results = model.run_sensing(case.beats, case.writes, taps, statistics)
    if not (statistics["fir_saturations"] and statistics["twiddle_saturations"] and results[-1].saturated):
        raise SystemExit(f"saturation: not every saturation occurs ({statistics})")
    if not all(directions.counts.values()):
        raise SystemExit(f"saturation: twiddle saturation not in every direction ({directions.counts})")
    case.notes.append("twiddle saturations " + ", ".join(f"{name} {count}" for name, count in directions.counts.items()))
    return case


def case_framing(taps):
    case = Case("framing")
    stream = SensingStream(seed=303)
    tones = tone_list((0, 2))
    stream.add_junk(100)

    stream.add_window(2, tones)

    # Misplaced tuser at count 200, then a window of the realigned symbol
    stream.add_symbol(stream.symbol_samples(tones))
    stream.add_symbol(stream.symbol_samples(tones)[:200])
    stream.add_symbol(stream.symbol_samples(tones), window_end=True)
    since_alignment = 1

    # Missing tuser on the second symbol
    stream.add_symbol(stream.symbol_samples(tones))
    stream.add_symbol(stream.symbol_samples(tones), window_end=True, tuser=False)
    since_alignment += 2

    # Misplaced tlast at count 300
    stream.add_symbol(stream.symbol_samples(tones))
    stream.add_symbol(stream.symbol_samples(tones)[:300])
    stream.beats[-1][3] = 1
    since_alignment += 2

    while since_alignment < taps - 1 + 2:
        stream.add_window(2, tones)
        since_alignment += 2

    # Both markers at count 100, then a first window after the realignment
    stream.add_symbol(stream.symbol_samples(tones)[:100])
    stream.beats.append([0, 0, 1, 1])
    stream.add_window(2, tones)

    # Misplaced tuser at count 511 and tlast at count 510, one zero each. A
    # beat that follows at once meets a skid buffer holding one entry.
    stream.add_symbol(stream.symbol_samples(tones)[:511])
    stream.add_symbol(stream.symbol_samples(tones)[:511])
    stream.beats[-1][3] = 1
    stream.add_window(2, tones)

    setup = map_writes(0, CARRIER_MAP) + [(0, model.ADDRESS_COMMIT, 1)]
    thresholds = choose_thresholds(taps, 2, 313)
    case.beats = stream.beats
    case.writes = setup[:8] + threshold_writes(0, thresholds) + setup[8:] + [
        (0, model.ADDRESS_ACCESS_COMMAND, command(enable=0xF))]
    return case


def case_commit(taps):
    case = Case("commit")
    clean = (taps - 1 + 1) // 2
    windows = clean + 5
    stream = SensingStream(seed=404)
    for window in range(windows):
        stream.add_window(2, tone_list((1, 3)))
    setup = map_writes(0, CARRIER_MAP) + [
        (0, model.ADDRESS_ACCESS_CONFIG, access_config(defer_windows=1)),
        (0, model.ADDRESS_COMMIT, 1)]
    thresholds = choose_thresholds(taps, 2, 414)

    # Second map swaps neighbouring subbands, so the busy pattern moves
    swapped = [{0: 1, 1: 0, 2: 3, 3: 2}.get(s, s) for s in CARRIER_MAP]
    second_thresholds = [thresholds[1], thresholds[0], thresholds[3], thresholds[2]]
    case.beats = stream.beats
    case.writes = (setup[:9] + threshold_writes(0, thresholds) + setup[9:]
                   + [(0, model.ADDRESS_ACCESS_COMMAND, command(enable=0xF))]
                   + map_writes(clean, swapped) + threshold_writes(clean, second_thresholds)
                   + [(clean + 2, model.ADDRESS_COMMIT, 1)])
    case.notes.append(f"shadow writes at index {clean}, commit at index {clean + 2}, new map from window {clean + 3}")

    reference = model.run_sensing(case.beats, [w for w in case.writes if w[0] == 0], taps)
    results = model.run_sensing(case.beats, case.writes, taps)
    same = [a.pack() == b.pack() for a, b in zip(reference, results)]
    if not all(same[:clean + 3]) or any(same[clean + 3:]):
        raise SystemExit("commit: the shadow writes or the commit do not act as intended")
    return case


def case_access(taps):
    first_clean = taps - 1
    windows = first_clean + 15
    busy_windows = {first_clean + 1, first_clean + 4, first_clean + 9}

    def busy(window):
        return (3,) if window in busy_windows else ()

    stream = SensingStream(seed=505)
    for window in range(windows):
        stream.add_window(1, tone_list(busy(window)))
    setup = map_writes(0, CARRIER_MAP) + [
        (0, model.ADDRESS_ACCESS_CONFIG, access_config(cw_min=1, cw_max=3, defer_windows=1, mcot_windows=3)),
        (0, model.ADDRESS_COMMIT, 1)]
    thresholds = choose_thresholds(taps, 1, 515)
    base = setup[:9] + threshold_writes(0, thresholds) + setup[9:] + [
        (0, model.ADDRESS_ACCESS_COMMAND, command(disable=0xF))]

    # A release acts only on a granted subband, so each release is issued at
    # the first window end, from its nominal one, that finds it granted
    def granted_at(writes, nominal, subband):
        results = model.run_sensing(stream.beats, sorted(writes, key=lambda write: write[0]), taps)
        for index in range(max(nominal, 1), windows):
            if (results[index - 1].status >> (8 + 2 * subband)) & 3 == model.STATE_GRANTED:
                return index
        return nominal

    def release(writes, nominal, subband, kind):
        index = granted_at(writes, nominal, subband)
        return writes + [(index, model.ADDRESS_ACCESS_COMMAND, command(**{kind: 1 << subband}))]

    def schedule(first_seed, second_seed):
        writes = base + [
            (0, model.ADDRESS_LFSR_SEED, first_seed),
            (first_clean - 1, model.ADDRESS_ACCESS_COMMAND, command(enable=0xF))]
        writes = release(writes, first_clean + 3, 0, "success")
        for subband in (1, 2, 3):
            writes = release(writes, first_clean + 3, subband, "failure")
        writes = writes + [(first_clean + 6, model.ADDRESS_LFSR_SEED, second_seed)]
        writes = release(writes, first_clean + 8, 1, "failure")
        writes = writes + [
            (first_clean + 9, model.ADDRESS_ACCESS_CONFIG,
             access_config(cw_min=11, cw_max=15, defer_windows=1, mcot_windows=3)),
            (first_clean + 9, model.ADDRESS_COMMIT, 1)]
        writes = release(writes, first_clean + 10, 0, "failure")
        writes = writes + [
            (first_clean + 11, model.ADDRESS_ACCESS_COMMAND, command(disable=0x4)),
            (first_clean + 11, model.ADDRESS_LFSR_SEED, 0x0000),
            (first_clean + 12, model.ADDRESS_ACCESS_COMMAND, command(enable=0x4))]
        return sorted(writes, key=lambda write: write[0])

    # Seeds are searched so that every command shows in the status beats
    for attempt in range(4096):
        first_seed = (0x1D2B + 0x9E37 * attempt) & 0xFFFF
        second_seed = (0x6C8F + 0x7F4A * attempt) & 0xFFFF
        writes = schedule(first_seed, second_seed)
        if not access_problems(stream.beats, writes, taps, first_clean, stop_early=True):
            break
    else:
        problems = access_problems(stream.beats, writes, taps, first_clean)
        raise SystemExit(f"access: no seed pair shows every command ({problems})")
    case = Case("access")
    case.beats = stream.beats
    case.writes = writes
    case.notes.append(f"seeds 0x{first_seed:04X} and 0x{second_seed:04X}, found at attempt {attempt}")
    return case


def access_problems(beats, writes, taps, first_clean, stop_early=False):
    results = model.run_sensing(beats, writes, taps)
    packed = [r.pack() for r in results]
    problems = []
    granted = 0
    for r in results:
        granted |= r.granted
    if granted & 0x7 != 0x7:
        problems.append("not every subband is granted")

    # Variants that must change the status beats, the rarest first
    variants = [(f"a failure release of subband {subband} below the maximum window does not show",
                 writes, "Subband", clamped_failure(subband)) for subband in range(4)]
    for position, write in enumerate(writes):
        if write[1] in (model.ADDRESS_ACCESS_COMMAND, model.ADDRESS_LFSR_SEED) and write[0] > 0:
            variants.append((f"write {position} has no effect", writes[:position] + writes[position + 1:], None, None))
    doubled = [(i, a, command(success=d >> 12) if a == model.ADDRESS_ACCESS_COMMAND and d >> 12 else d)
               for i, a, d in writes]
    variants.append(("doubling of the contention window does not show", doubled, None, None))
    unlimited = [(i, a, d & ~0xFF000 if a == model.ADDRESS_ACCESS_CONFIG else d) for i, a, d in writes]
    variants.append(("occupancy limit does not show", unlimited, None, None))

    for problem, variant_writes, name, replacement in variants:
        if stop_early and problems:
            break
        with model_replaced(name, replacement) if name else contextlib.nullcontext():
            if [r.pack() for r in model.run_sensing(beats, variant_writes, taps)] == packed:
                problems.append(problem)
    return problems


# ----------------------------------------------------------------------------
# Transmit cases
# ----------------------------------------------------------------------------

def grant_preamble(taps, granted, seed):
    """Sensing stream and writes that leave exactly the granted pattern."""
    stream = SensingStream(seed=seed)
    stream.add_window(taps - 1)
    stream.add_window(1)
    stream.add_window(1)
    idle_threshold = 0xFFFFFFFF
    thresholds = [idle_threshold if (granted >> s) & 1 else 0 for s in range(4)]
    writes = (map_writes(0, CARRIER_MAP) + threshold_writes(0, thresholds)
              + [(0, model.ADDRESS_ACCESS_CONFIG, access_config(cw_min=0, cw_max=0, defer_windows=1, mcot_windows=0)),
                 (0, model.ADDRESS_COMMIT, 1),
                 (0, model.ADDRESS_ACCESS_COMMAND, command(disable=0xF)),
                 (1, model.ADDRESS_ACCESS_COMMAND, command(enable=0xF))])
    return stream.beats, writes


def tx_page(random, prbs_per_subband):
    page = []
    for prb in range(model.TX_PRBS):
        own = min(prb // prbs_per_subband, 3)
        neighbour = own
        offset = prb - own * prbs_per_subband
        if offset < 3 and own > 0:
            neighbour = own - 1
        elif offset >= prbs_per_subband - 3 and own < 3:
            neighbour = own + 1
        clear = int(random.choice([2048, 1024, 4095, 3000, 512, 2047, 2049]))
        edge = int(random.integers(0, 4096))
        reserved = int(random.integers(0, 16))
        page.append(clear | (edge << 12) | (own << 24) | (neighbour << 26) | (reserved << 28))
    return page


def tx_stream(random, partial, symbols):
    beats = []
    for symbol in range(symbols + 1):
        length = partial if symbol == 0 else model.TX_SYMBOL_SUBCARRIERS
        i = numpy.clip(numpy.round(random.normal(0.0, 9000.0, length)), -32768, 32767).astype(int)
        q = numpy.clip(numpy.round(random.normal(0.0, 9000.0, length)), -32768, 32767).astype(int)
        peaks = random.integers(0, length, size=length // 40)
        i[peaks] = random.choice([32767, -32768], size=len(peaks))
        for n in range(length):
            beats.append((int(i[n]), int(q[n]), int(n == length - 1)))
    return beats


def case_tx(name, taps, granted, symbols, seed):
    random = numpy.random.default_rng(seed)
    case = Case(name)
    case.beats, case.writes = grant_preamble(taps, granted, seed + 1)
    results = model.run_sensing(case.beats, case.writes, taps)
    if results[-1].granted != granted:
        raise SystemExit(f"{name}: the sensing preamble leaves 0x{results[-1].granted:X}, not 0x{granted:X}")
    page = tx_page(random, 55)
    beats = tx_stream(random, int(random.integers(300, 700)), symbols)
    statistics = {}
    expect = model.tx_mask(beats, [(0, page)], granted, statistics)
    case.tx = (page, beats, expect, granted, statistics)
    return case


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def sense_line(i, q, tuser, tlast):
    return f"{(tlast << 21) | (tuser << 20) | ((q & 0x3FF) << 10) | (i & 0x3FF):06X}"


def tx_line(i, q, tlast):
    return f"{(tlast << 32) | ((q & 0xFFFF) << 16) | (i & 0xFFFF):09X}"


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(directory, case, taps):
    directory.mkdir(parents=True, exist_ok=True)
    statistics = {}
    results = model.run_sensing(case.beats, case.writes, taps, statistics)
    write_lines(directory / "sense.hex", [sense_line(*beat) for beat in case.beats])
    write_lines(directory / "writes.hex",
                [f"{(index << 48) | (address << 32) | (data & 0xFFFFFFFF):016X}"
                 for index, address, data in sorted(case.writes, key=lambda w: w[0])] + ["F" * 16])
    write_lines(directory / "windows.hex", [r.pack() for r in results] + ["F" * 52])

    flagged = sum(r.flagged for r in results)
    granted = sorted({f"{r.granted:X}" for r in results})
    print(f"{case.name:<11} samples {len(case.beats):>6}  windows {len(results):>3}  flagged {flagged:>3}  "
          f"framing {sum(r.framing for r in results)} ({statistics['sense_framing_errors']} errors)  "
          f"discarded {statistics['discarded']}  zero fill {statistics['zero_samples']}")
    print(f"{'':<11} saturations: filter {statistics['fir_saturations']}  twiddle {statistics['twiddle_saturations']}  "
          f"accumulator windows {sum(r.saturated for r in results)}  granted patterns {' '.join(granted)}")
    print(f"{'':<11} busy " + " ".join(f"{r.busy:X}" for r in results)
          + "   granted " + " ".join(f"{r.granted:X}" for r in results))
    for note in case.notes:
        print(f"{'':<11} {note}")

    if case.tx is not None:
        page, beats, expect, granted_pattern, tx_statistics = case.tx
        write_lines(directory / "page.hex", [f"{entry:08X}" for entry in page])
        write_lines(directory / "tx_in.hex", [tx_line(*beat) for beat in beats])
        write_lines(directory / "tx_expect.hex", [tx_line(*beat) for beat in expect])
        write_lines(directory / "granted.hex", [f"{granted_pattern:X}"])
        print(f"{'':<11} TX subcarriers {len(beats)}  symbols {sum(b[2] for b in beats)}  "
              f"granted 0x{granted_pattern:X}  output saturations {tx_statistics['tx_saturations']}  "
              f"framing errors {tx_statistics['tx_framing_errors']}")
    return len(case.beats), 0 if case.tx is None else len(case.tx[1])


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors.")
    parser.add_argument("--taps", type=int, default=8, choices=list(model.TAPS_RANGE),
                        help="taps per branch of the design under test")
    parser.add_argument("--output", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"),
                        help="directory of the case folders")
    arguments = parser.parse_args()
    taps = arguments.taps
    output = pathlib.Path(arguments.output)

    cases = [case_workload(taps), case_saturation(taps), case_framing(taps), case_access(taps),
             case_commit(taps), case_tx("tx_basic", taps, 0x5, 2, 606), case_tx("tx_all", taps, 0xF, 2, 707)]
    samples = 0
    subcarriers = 0
    print(f"TAPS {taps}")
    for case in cases:
        case_samples, case_subcarriers = write_case(output / case.name, case, taps)
        samples += case_samples
        subcarriers += case_subcarriers
    print(f"total sensing samples {samples}, TX subcarriers {subcarriers}")


if __name__ == "__main__":
    main()
