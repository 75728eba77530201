# ----------------------------------------------------------------------------
# kinneret_model.py    Bit-exact reference model of Kinneret-LBT
# ----------------------------------------------------------------------------

import math
import os

TAPS_RANGE = range(6, 11)


# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

def prototype_coefficients(taps):
    """Filter coefficients c[0 .. 64*taps-1] as signed 12-bit integers."""
    length = 64 * taps
    coefficients = []
    for n in range(length):
        window = 0.54 - 0.46 * math.cos(2.0 * math.pi * n / (length - 1))
        t = (n - (length - 1) / 2.0) / 64.0
        sinc = 1.0 if t == 0.0 else math.sin(math.pi * t) / (math.pi * t)
        coefficients.append(saturate(math.floor(2048.0 * window * sinc + 0.5), 12))
    return coefficients


def twiddle(exponent):
    """W64^exponent as (wr, wi), signed 16-bit."""
    angle = 2.0 * math.pi * exponent / 64.0
    real = math.floor(16384.0 * math.cos(angle) + 0.5)
    imag = math.floor(-16384.0 * math.sin(angle) + 0.5)
    return saturate(real, 16), saturate(imag, 16)


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return low if value < low else high if value > high else value


def round_shift(value, shift):
    """Round half up by shift bits (arithmetic shift)."""
    return (value + (1 << (shift - 1))) >> shift


def bit_reverse6(value):
    return int(f"{value:06b}"[::-1], 2)


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

ADDRESS_COMMIT         = 0x002
ADDRESS_ACCESS_COMMAND = 0x003
ADDRESS_LFSR_SEED      = 0x004
ADDRESS_ACCESS_CONFIG  = 0x005
ADDRESS_MAP            = 0x008
ADDRESS_THRESHOLD      = 0x010

RESET_ACCESS_CONFIG    = 0x082A4
RESET_MAP_WORD         = 0x77777777
RESET_LFSR_SEED        = 0xACE1
LFSR_POLYNOMIAL        = 0xB400

SYMBOL_SAMPLES         = 512
TX_SYMBOL_SUBCARRIERS  = 2604
TX_PRBS                = 217


class Configuration:
    """Shadow or active copy of the committed registers."""

    def __init__(self):
        self.map_words = [RESET_MAP_WORD] * 8
        self.thresholds = [0] * 4
        self.access_config = RESET_ACCESS_CONFIG

    def copy(self):
        other = Configuration()
        other.map_words = list(self.map_words)
        other.thresholds = list(self.thresholds)
        other.access_config = self.access_config
        return other

    def write(self, address, data):
        if ADDRESS_MAP <= address < ADDRESS_MAP + 8:
            self.map_words[address - ADDRESS_MAP] = data & 0x77777777
        elif ADDRESS_THRESHOLD <= address < ADDRESS_THRESHOLD + 4:
            self.thresholds[address - ADDRESS_THRESHOLD] = data & 0xFFFFFFFF
        elif address == ADDRESS_ACCESS_CONFIG:
            self.access_config = data & 0xFFFFF

    def bin_subband(self, bin_index):
        return (self.map_words[bin_index // 8] >> (4 * (bin_index % 8))) & 0x7

    @property
    def cw_min(self):
        return self.access_config & 0xF

    @property
    def cw_max(self):
        return (self.access_config >> 4) & 0xF

    @property
    def defer_windows(self):
        return (self.access_config >> 8) & 0xF

    @property
    def mcot_windows(self):
        return (self.access_config >> 12) & 0xFF


def contention_limit(exponent):
    return (1 << min(exponent, 10)) - 1


class WindowControls:
    """Per-window configuration, commands and seeds derived from a write list.

    A write at index k is issued after k status beats. ACCESS_COMMAND and
    LFSR_SEED at index k act at the end of window k. COMMIT at index 0 loads
    at window 0, and COMMIT at index k >= 1 loads at window k + 1, taking the
    shadow contents after every write of index k or lower.
    """

    def __init__(self, writes):
        self.writes = sorted(writes, key=lambda write: write[0])
        self.loads = []
        self.commands = {}
        self.seeds = {}
        shadow = Configuration()
        for position, (index, address, data) in enumerate(self.writes):
            shadow.write(address, data)
            if address == ADDRESS_ACCESS_COMMAND:
                self.commands[index] = self.commands.get(index, 0) | (data & 0xFFFF)
            elif address == ADDRESS_LFSR_SEED:
                self.seeds[index] = data & 0xFFFF
            elif address == ADDRESS_COMMIT and data & 1:
                self.loads.append([index if index == 0 else index + 1, index, None])
            last_of_index = position + 1 == len(self.writes) or self.writes[position + 1][0] != index
            if last_of_index:
                for load in self.loads:
                    if load[1] == index:
                        load[2] = shadow.copy()
        self.loads.sort(key=lambda load: load[0])

    def configuration(self, window):
        active = Configuration()
        for load_window, _, snapshot in self.loads:
            if load_window <= window:
                active = snapshot
        return active


# ----------------------------------------------------------------------------
# Sensing input
# ----------------------------------------------------------------------------

class SenseSample:
    __slots__ = ("i", "q", "antenna", "branch", "first_symbol", "window_end",
                 "window_flagged", "window_framing", "zero_fill")

    def __init__(self, i, q, count, first_symbol, zero_fill):
        self.i = i
        self.q = q
        self.antenna = count // 64
        self.branch = count % 64
        self.first_symbol = first_symbol
        self.zero_fill = zero_fill
        self.window_end = False
        self.window_flagged = False
        self.window_framing = False


def sense_input(beats, taps, statistics):
    """Beats (i, q, tuser, tlast) to the sample stream behind the front end."""
    samples = []
    aligned = False
    count = 0
    symbol = 0
    tlast_seen = False
    window_open = False
    window_clean_start = False
    window_framing = False

    statistics.setdefault("discarded", 0)
    statistics.setdefault("zero_samples", 0)
    statistics.setdefault("sense_framing_errors", 0)
    statistics.setdefault("alignments", 0)

    def open_window():
        nonlocal window_open, window_clean_start, window_framing
        if not window_open:
            window_open = True
            window_clean_start = tlast_seen and symbol >= taps - 1
            window_framing = False

    def framing_error():
        nonlocal window_framing
        open_window()
        window_framing = True
        statistics["sense_framing_errors"] += 1

    def emit(i, q, window_end, zero_fill):
        nonlocal count, symbol, window_open, tlast_seen
        open_window()
        sample = SenseSample(i, q, count, symbol == 0, zero_fill)
        if zero_fill:
            statistics["zero_samples"] += 1
        if window_end:
            sample.window_end = True
            sample.window_framing = window_framing
            sample.window_flagged = window_framing or not window_clean_start
            window_open = False
            tlast_seen = True
        samples.append(sample)
        count += 1
        if count == SYMBOL_SAMPLES:
            count = 0
            symbol = min(symbol + 1, taps - 1)

    def alignment():
        nonlocal aligned, symbol, tlast_seen
        aligned = True
        symbol = 0
        tlast_seen = False
        statistics["alignments"] += 1

    for i, q, tuser, tlast in beats:
        if not aligned:
            if not tuser:
                statistics["discarded"] += 1
                continue
            alignment()
        elif tuser and count != 0:
            framing_error()
            while count != 0:
                emit(0, 0, False, True)
            alignment()
        elif not tuser and count == 0:
            framing_error()

        if tlast and count != SYMBOL_SAMPLES - 1:
            framing_error()
            emit(i, q, False, False)
            while count != 0:
                emit(0, 0, count == SYMBOL_SAMPLES - 1, True)
        else:
            emit(i, q, bool(tlast), False)

    return samples


# ----------------------------------------------------------------------------
# Polyphase filter
# ----------------------------------------------------------------------------

def pfb_fir(samples, taps, statistics):
    """Filter outputs (i, q) in sample order."""
    coefficients = prototype_coefficients(taps)
    state = {}
    outputs = []
    statistics.setdefault("fir_saturations", 0)
    for sample in samples:
        key = (sample.antenna, sample.branch)
        past = [(0, 0)] * (taps - 1) if sample.first_symbol else state[key]
        branch = sample.branch
        sum_i = coefficients[branch] * sample.i
        sum_q = coefficients[branch] * sample.q
        for k in range(1, taps):
            sum_i += coefficients[k * 64 + branch] * past[k - 1][0]
            sum_q += coefficients[k * 64 + branch] * past[k - 1][1]
        result = []
        for total in (sum_i, sum_q):
            rounded = round_shift(total, 5)
            narrowed = saturate(rounded, 16)
            if narrowed != rounded:
                statistics["fir_saturations"] += 1
            result.append(narrowed)
        outputs.append(tuple(result))
        state[key] = [(sample.i, sample.q)] + past[:taps - 2]
    return outputs


# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------

QUARTER_ROTATION = (0, 2, 1, 3)


def fft64(frame, statistics=None):
    """One radix-2^2 frame; returns the 64 outputs in position order.

    Position p carries bin bit_reverse6(p).
    """
    data = list(frame)
    for pair, length in ((1, 64), (2, 16), (3, 4)):
        width = 15 + pair
        half = length // 2
        quarter = length // 4
        result = [None] * 64
        for base in range(0, 64, length):
            x = data[base:base + length]
            u = [None] * length
            for n in range(half):
                u[n] = (x[n][0] + x[n + half][0], x[n][1] + x[n + half][1])
                u[n + half] = (x[n][0] - x[n + half][0], x[n][1] - x[n + half][1])
            v = [None] * length
            for n in range(quarter):
                a = u[n]
                b = u[n + quarter]
                v[n] = (a[0] + b[0], a[1] + b[1])
                v[n + quarter] = (a[0] - b[0], a[1] - b[1])
                a = u[half + n]
                rotated = (u[3 * quarter + n][1], -u[3 * quarter + n][0])
                v[half + n] = (a[0] + rotated[0], a[1] + rotated[1])
                v[3 * quarter + n] = (a[0] - rotated[0], a[1] - rotated[1])
            scaled = [(round_shift(re, 1), round_shift(im, 1)) for re, im in v]
            if pair < 3:
                for q in range(4):
                    for n in range(quarter):
                        exponent = n * QUARTER_ROTATION[q] * 64 // length
                        position = q * quarter + n
                        scaled[position] = twiddle_multiply(scaled[position], exponent, width + 1, statistics)
            result[base:base + length] = scaled
        data = result
    return data


def twiddle_multiply(value, exponent, width, statistics):
    wr, wi = twiddle(exponent)
    a, b = value
    output = []
    for product in (a * wr - b * wi, a * wi + b * wr):
        rounded = round_shift(product, 14)
        narrowed = saturate(rounded, width)
        if narrowed != rounded and statistics is not None:
            statistics["twiddle_saturations"] = statistics.get("twiddle_saturations", 0) + 1
        output.append(narrowed)
    return tuple(output)


def bin_power(i, q):
    return (i * i + q * q + 32) >> 6


# ----------------------------------------------------------------------------
# Subband energy
# ----------------------------------------------------------------------------

ENERGY_LIMIT = (1 << 36) - 1


def window_energies(samples, outputs, controls, statistics):
    """Per window: (energies, flagged, framing, saturated)."""
    windows = []
    energies = [0] * 4
    saturated = False
    first_bin = True
    statistics.setdefault("accumulator_saturations", 0)
    statistics.setdefault("twiddle_saturations", 0)
    configuration = controls.configuration(0)
    for start in range(0, len(outputs) - len(outputs) % 64, 64):
        positions = fft64(outputs[start:start + 64], statistics)
        for position, (i, q) in enumerate(positions):
            power = bin_power(i, q)
            subband = configuration.bin_subband(bit_reverse6(position))
            if first_bin:
                energies = [0] * 4
                saturated = False
                first_bin = False
            if subband < 4:
                total = energies[subband] + power
                if total > ENERGY_LIMIT:
                    total = ENERGY_LIMIT
                    saturated = True
                    statistics["accumulator_saturations"] += 1
                energies[subband] = total
        last = samples[start + 63]
        if last.window_end:
            windows.append((list(energies), last.window_flagged, last.window_framing, saturated))
            first_bin = True
            configuration = controls.configuration(len(windows))
    return windows


# ----------------------------------------------------------------------------
# Channel access
# ----------------------------------------------------------------------------

STATE_OFF     = 0
STATE_DEFER   = 1
STATE_BACKOFF = 2
STATE_GRANTED = 3


def lfsr_step(value):
    return (value >> 1) ^ (LFSR_POLYNOMIAL if value & 1 else 0)


def lfsr_load(seed, subband):
    value = (seed ^ (subband * 0x1111)) & 0xFFFF
    return value if value else 0x0001


class Subband:
    __slots__ = ("state", "contention_window", "backoff", "defer_count", "occupancy", "lfsr")

    def __init__(self, index):
        self.state = STATE_OFF
        self.contention_window = contention_limit(RESET_ACCESS_CONFIG & 0xF)
        self.backoff = 0
        self.defer_count = 0
        self.occupancy = 0
        self.lfsr = lfsr_load(RESET_LFSR_SEED, index)

    def window_end(self, busy, command, configuration):
        """Apply the first matching rule; command bits are enable, disable, success, failure."""
        enable, disable, success, failure = command
        draw = self.lfsr & 0x3FF
        minimum = contention_limit(configuration.cw_min)
        maximum = contention_limit(configuration.cw_max)

        if disable:
            self.state = STATE_OFF
            self.contention_window = minimum
        elif self.state == STATE_OFF:
            if enable:
                self.state = STATE_DEFER
                self.defer_count = 0
                self.backoff = draw & self.contention_window
        elif self.state == STATE_GRANTED:
            if success:
                self.contention_window = minimum
            elif failure:
                self.contention_window = min(2 * self.contention_window + 1, maximum)
            occupancy = min(self.occupancy + 1, 255)
            mcot = configuration.mcot_windows
            if success or failure or (mcot != 0 and occupancy >= mcot):
                self.state = STATE_DEFER
                self.defer_count = 0
                self.backoff = draw & self.contention_window
            else:
                self.occupancy = occupancy
        elif self.state == STATE_DEFER:
            if busy:
                self.defer_count = 0
            else:
                self.defer_count = min(self.defer_count + 1, 15)
                if self.defer_count >= max(configuration.defer_windows, 1):
                    self.enter(STATE_GRANTED if self.backoff == 0 else STATE_BACKOFF)
        elif self.state == STATE_BACKOFF:
            if busy:
                self.state = STATE_DEFER
                self.defer_count = 0
            else:
                self.backoff -= 1
                if self.backoff == 0:
                    self.enter(STATE_GRANTED)

    def enter(self, state):
        self.state = state
        if state == STATE_GRANTED:
            self.occupancy = 0


def status_beat(busy, subbands, flagged, framing, saturated, sequence):
    beat = busy & 0xF
    for s, subband in enumerate(subbands):
        beat |= (1 if subband.state == STATE_GRANTED else 0) << (4 + s)
        beat |= subband.state << (8 + 2 * s)
        beat |= (subband.backoff & 0x3FF) << (24 + 10 * s)
    beat |= int(flagged) << 16
    beat |= int(framing) << 17
    beat |= int(saturated) << 18
    beat |= (sequence & 0x1F) << 19
    return beat


class WindowResult:
    __slots__ = ("status", "energies", "flagged", "framing", "saturated", "busy", "granted")

    def pack(self):
        """{status[63:0], energy3 .. energy0 [35:0]} as 52 hex digits."""
        value = self.status
        for energy in reversed(self.energies):
            value = (value << 36) | energy
        return f"{value:052X}"


def channel_access(windows, controls):
    subbands = [Subband(s) for s in range(4)]
    results = []
    for index, (energies, flagged, framing, saturated) in enumerate(windows):
        configuration = controls.configuration(index)
        command = controls.commands.get(index, 0)
        busy = 0
        for s in range(4):
            if flagged or (energies[s] >> 4) >= configuration.thresholds[s]:
                busy |= 1 << s
        for s, subband in enumerate(subbands):
            bits = [(command >> (4 * group + s)) & 1 for group in range(4)]
            subband.window_end((busy >> s) & 1, bits, configuration)
        seed = controls.seeds.get(index)
        for s, subband in enumerate(subbands):
            subband.lfsr = lfsr_step(subband.lfsr) if seed is None else lfsr_load(seed, s)
        result = WindowResult()
        result.status = status_beat(busy, subbands, flagged, framing, saturated, index)
        result.energies = energies
        result.flagged = flagged
        result.framing = framing
        result.saturated = saturated
        result.busy = busy
        result.granted = (result.status >> 4) & 0xF
        results.append(result)
    return results, subbands


def run_sensing(beats, writes, taps, statistics=None):
    """Whole receive path; returns the list of WindowResult."""
    statistics = {} if statistics is None else statistics
    controls = WindowControls(writes)
    samples = sense_input(beats, taps, statistics)
    outputs = pfb_fir(samples, taps, statistics)
    windows = window_energies(samples, outputs, controls, statistics)
    results, _ = channel_access(windows, controls)
    return results


# ----------------------------------------------------------------------------
# Transmit mask
# ----------------------------------------------------------------------------

def tx_gain(entry, granted):
    own = (entry >> 24) & 0x3
    neighbour = (entry >> 26) & 0x3
    if not (granted >> own) & 1:
        return 0
    if not (granted >> neighbour) & 1:
        return (entry >> 12) & 0xFFF
    return entry & 0xFFF


def tx_scale(value, gain):
    return saturate((value * gain + 1024) >> 11, 16)


def tx_mask(beats, swaps, granted, statistics=None):
    """Beats (i, q, tlast) to output beats (i, q, tlast).

    swaps holds (position, page): a swap pending from beat position onwards
    takes effect at the next symbol boundary, the beat after a txin_tlast.
    granted is the pattern at each beat, or one pattern for the whole stream.
    """
    statistics = {} if statistics is None else statistics
    statistics.setdefault("tx_framing_errors", 0)
    statistics.setdefault("tx_saturations", 0)
    pending = sorted(swaps, key=lambda swap: swap[0])
    outputs = []
    aligned = False
    count = 0
    forced_zero = False
    latched = 0
    active = None
    for position, (i, q, tlast) in enumerate(beats):
        if aligned and count == 0:
            latched = granted if isinstance(granted, int) else granted[position]
            while pending and pending[0][0] <= position:
                active = pending.pop(0)[1]
        misplaced = False
        if aligned and not forced_zero:
            if bool(tlast) != (count == TX_SYMBOL_SUBCARRIERS - 1):
                statistics["tx_framing_errors"] += 1
                forced_zero = True
                misplaced = bool(tlast)
        gain = 0
        if aligned and not forced_zero and active is not None:
            gain = tx_gain(active[min(count // 12, TX_PRBS - 1)], latched)
        result = []
        for value in (i, q):
            exact = (value * gain + 1024) >> 11
            if saturate(exact, 16) != exact:
                statistics["tx_saturations"] += 1
            result.append(saturate(exact, 16))
        outputs.append((result[0], result[1], tlast))
        if tlast:
            # An early txin_tlast is not trusted as a boundary: the stream
            # stays at zero gain up to and including the next one.
            aligned = not misplaced
            count = 0
            forced_zero = False
        else:
            count += 1
    return outputs


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def selftest():
    os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
    import numpy
    failures = []

    def check(name, condition):
        print(f"{'PASS' if condition else 'FAIL'}  {name}")
        if not condition:
            failures.append(name)

    for taps in TAPS_RANGE:
        values = prototype_coefficients(taps)
        length = 64 * taps
        check(f"coefficients taps {taps}: peak 2047, symmetric",
              max(values) == 2047 and values[length // 2] == 2047
              and all(values[n] == values[length - 1 - n] for n in range(length)))

    check("twiddle W0, W8, W16, W32",
          twiddle(0) == (16384, 0) and twiddle(8) == (11585, -11585)
          and twiddle(16) == (0, -16384) and twiddle(32) == (-16384, 0))
    check("round half up",
          [round_shift(v, 1) for v in (3, 1, -1, -3, -2)] == [2, 1, 0, -1, -1]
          and saturate(40000, 16) == 32767 and saturate(-40000, 16) == -32768)

    impulse = [(8000, -4000)] + [(0, 0)] * 63
    check("FFT of an impulse is flat", fft64(impulse) == [(1000, -500)] * 64)

    def fft_error(frame):
        positions = fft64(frame)
        reference = numpy.fft.fft(numpy.array([complex(re, im) for re, im in frame])) / 8
        natural = [positions[bit_reverse6(k)] for k in range(64)]
        return max(max(abs(natural[k][0] - reference[k].real), abs(natural[k][1] - reference[k].imag))
                   for k in range(64))

    tone_bin = 5
    tone = [(round(20000 * math.cos(2 * math.pi * tone_bin * n / 64)),
             round(20000 * math.sin(2 * math.pi * tone_bin * n / 64))) for n in range(64)]
    positions = fft64(tone)
    peak = max(range(64), key=lambda p: positions[p][0] ** 2 + positions[p][1] ** 2)
    check("FFT of a tone peaks at its bin in bit-reversed position",
          bit_reverse6(peak) == tone_bin and abs(positions[peak][0] - 160000) <= 2)
    check("FFT of a tone within 6 LSB of numpy", fft_error(tone) <= 6.0)
    generator = numpy.random.default_rng(7)
    frames = [[(int(a), int(b)) for a, b in generator.integers(-16384, 16384, size=(64, 2))] for _ in range(20)]
    check("FFT of random frames within 6 LSB of numpy", max(fft_error(frame) for frame in frames) <= 6.0)
    check("bin power at full scale", bin_power(-(1 << 18), -(1 << 18)) == 1 << 31)

    value = 1
    period = 0
    while True:
        value = lfsr_step(value)
        period += 1
        if value == 1 or period > 70000:
            break
    check("LFSR period 65535", period == 65535)
    check("zero seed loads as 1", lfsr_load(0, 0) == 1 and lfsr_load(0x1111, 1) == 1 and lfsr_load(0x1110, 1) == 1)

    taps = 8
    coefficients = prototype_coefficients(taps)
    beats = [(0, 0, 0, 0)] * 3
    for symbol in range(taps):
        for count in range(SYMBOL_SAMPLES):
            i = 511 if (symbol, count) == (0, 3) else 0
            q = -512 if (symbol, count) == (0, 3) else 0
            beats.append((i, q, int(count == 0), int(count == SYMBOL_SAMPLES - 1 and symbol == taps - 1)))
    statistics = {}
    samples = sense_input(beats, taps, statistics)
    outputs = pfb_fir(samples, taps, statistics)
    expected = [(saturate(round_shift(coefficients[k * 64 + 3] * 511, 5), 16),
                 saturate(round_shift(coefficients[k * 64 + 3] * -512, 5), 16)) for k in range(taps)]
    check("FIR impulse response", [outputs[k * SYMBOL_SAMPLES + 3] for k in range(taps)] == expected
          and statistics["discarded"] == 3 and len(samples) == taps * SYMBOL_SAMPLES)

    beats = [(1, 1, 1, 0)] + [(1, 1, 0, 0)] * 99 + [(2, 2, 1, 0)] + [(3, 3, 0, 0)] * 199 + [(4, 4, 0, 1)]
    statistics = {}
    samples = sense_input(beats, taps, statistics)
    ends = [s for s in samples if s.window_end]
    check("misplaced tuser and tlast complete symbols with zeros",
          len(samples) == 1024 and statistics["zero_samples"] == 412 + 311
          and len(ends) == 1 and ends[0].window_flagged and ends[0].window_framing
          and statistics["sense_framing_errors"] == 2 and statistics["alignments"] == 2)

    check("TX scaling and gain selection",
          tx_scale(32767, 4095) == 32767 and tx_scale(1000, 2048) == 1000 and tx_scale(-3, 1024) == -1
          and tx_scale(-32768, 4095) == -32768 and tx_gain(0x0100A123, 0b0010) == 0xA
          and tx_gain(0x0100A123, 0b0011) == 0x123 and tx_gain(0x0100A123, 0b0001) == 0)

    length = TX_SYMBOL_SUBCARRIERS
    symbols = [5, length, 101, length, 2701]
    beats = [(1000, -1000, int(n == size - 1)) for size in symbols for n in range(size)]
    starts = [sum(symbols[:k]) for k in range(len(symbols))]
    half_gain = [1024 | (0x7FF << 12)] * TX_PRBS
    full_gain = [2048 | (0x001 << 12)] * TX_PRBS
    statistics = {}
    outputs = tx_mask(beats, [(0, half_gain), (starts[1] + 10, full_gain)], 0x1, statistics)
    values = [output[0] for output in outputs]
    check("TX alignment, swap at the symbol boundary and framing errors",
          values[:5] == [0] * 5 and set(values[starts[1]:starts[2]]) == {500}
          and set(values[starts[2]:starts[2] + 100]) == {1000} and values[starts[3] - 1] == 0
          and set(values[starts[3]:starts[4]]) == {0}
          and set(values[starts[4]:starts[4] + length - 1]) == {1000}
          and set(values[starts[4] + length - 1:]) == {0}
          and statistics["tx_framing_errors"] == 2
          and [output[2] for output in outputs] == [beat[2] for beat in beats])

    writes = [(0, ADDRESS_ACCESS_CONFIG, 0x03120), (0, ADDRESS_COMMIT, 1),
              (0, ADDRESS_ACCESS_COMMAND, 0x00F0), (1, ADDRESS_ACCESS_COMMAND, 0x000F),
              (4, ADDRESS_ACCESS_COMMAND, 0x8000)]
    idle = ([0] * 4, False, False, False)
    busy = ([0] * 4, True, False, False)
    controls = WindowControls(writes)
    results, subbands = channel_access([busy, busy, idle, idle, idle, idle, idle, idle], controls)
    states = [(r.status >> 8) & 0x3 for r in results]
    check("access rules on subband 0 (threshold 0 reads busy)",
          states == [STATE_OFF, STATE_DEFER, STATE_DEFER, STATE_DEFER, STATE_DEFER,
                     STATE_DEFER, STATE_DEFER, STATE_DEFER]
          and all(r.busy == 0xF for r in results))
    writes += [(0, ADDRESS_THRESHOLD + s, 0xFFFFFFFF) for s in range(4)]
    controls = WindowControls(writes)
    results, subbands = channel_access([busy, busy, idle, idle, idle, idle, idle, idle], controls)
    states = [(r.status >> 14) & 0x3 for r in results]
    check("access rules on subband 3: grant, failure release, doubled window",
          states[:5] == [STATE_OFF, STATE_DEFER, STATE_GRANTED, STATE_GRANTED, STATE_DEFER]
          and subbands[3].contention_window == 1 and (results[2].status >> 7) & 1 == 1)
    states = [(r.status >> 8) & 0x3 for r in results]
    check("access rules on subband 0: occupancy limit of 3 windows",
          states[2:6] == [STATE_GRANTED] * 3 + [STATE_DEFER] and results[5].granted == 0)

    if failures:
        print(f"selftest: {len(failures)} of the checks failed")
        return 1
    print("selftest: all checks passed")
    return 0


def main():
    import argparse
    parser = argparse.ArgumentParser(description="Kinneret-LBT reference model.")
    parser.add_argument("--selftest", action="store_true", help="check the model against known results")
    arguments = parser.parse_args()
    if arguments.selftest:
        raise SystemExit(selftest())
    parser.print_help()


if __name__ == "__main__":
    main()
