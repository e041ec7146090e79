"""Writes the bench cases in tests/cases/ from the reference model (python3 -m model.gen_cases)."""

import argparse
import pathlib
import random
import sys
import tempfile

from model.gavarnie_model import (
    CANCEL_LANES, CANCEL_TAPS, COMMAND, COMMAND_PASSES, CONTROL, DELAY, EARLY_DELAY, EARLY_LATE, EARLY_MISSING,
    FEEDBACK_TAPS, FINAL_DELAY, PRELOAD_BASE, SAMPLES, SNAPSHOT_BASE, STATUS, TAPS, UNKNOWN, UPDATE_DELAY, VARIANTS,
    BusOp, CLK_PS, Simulation, Stimulus, clk_edge_after, hclk_edge_after, hclk_edge_time, level, odd_factor, region)

GENERATOR = "python3 -m model.gen_cases"
ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# Worst bus occupancy in hclk cycles, used to place transfers that must start on time
REGISTER_CYCLES = 14
QUIET_CYCLES = 40


class Channel:
    """Far-end 8-level signal with post-cursor ISI, an echo of the own transmit stream, and noise."""

    def __init__(self, rng, delay, echo, isi=None, noise=2.0, far=True):
        self.rng = rng
        self.delay = delay
        self.echo = echo
        self.isi = isi or {}
        self.noise = noise
        self.far_on = far
        self.far_codes = {}
        self.tx_codes = {}
        self.forced_tx = {}
        self.silent = set()

    def far(self, index):
        if index < 0:
            return None
        if index not in self.far_codes:
            self.far_codes[index] = self.rng.randrange(8)
        return self.far_codes[index]

    def tx(self, index):
        if index < 0:
            return None
        if index in self.silent:
            return None
        if index in self.forced_tx:
            return self.forced_tx[index]
        if index not in self.tx_codes:
            self.tx_codes[index] = self.rng.randrange(8)
        return self.tx_codes[index]

    def sample(self, index):
        value = 0.0
        if self.far_on:
            value += level(self.far(index))
            for lag, gain in self.isi.items():
                value += gain * level(self.far(index - lag))
        for lag, gain in self.echo.items():
            value += gain * level(self.tx(index - self.delay - lag))
        value += self.rng.gauss(0.0, self.noise) if self.noise else 0.0
        return max(-2048, min(2047, round(value)))


class Decoder:
    """Trellis decoder stand-in: early and final strobes that repeat the model's own decisions."""

    def __init__(self, channel=None, early_edge=7, final_edge=14, early_from=0, final_from=0, negative=False,
                 seed=7):
        self.channel = channel
        self.early_edge = early_edge
        self.final_edge = final_edge
        self.early_from = early_from
        self.final_from = final_from
        self.negative = negative
        self.rng = random.Random(seed)
        self.stimulus = None
        self.early_off = set()
        self.final_off = set()
        self.final_off_ranges = []
        self.overrides = {}

    def own(self, core, index):
        code = core.decisions.get(index)
        if code is None or code == UNKNOWN:
            if self.channel is not None and index in core.slot_sigma:
                return self.channel.far(core.slot_sigma[index])
            return 0
        return code

    def __call__(self, core, n, edge):
        events = []
        if n in self.overrides:
            for offset, kind, code in self.overrides[n]:
                own = self.own(core, n - (EARLY_DELAY if kind == "de" else FINAL_DELAY))
                if code is None:
                    code = own
                elif code == "other":
                    code = (own + 3) % 8
                events.append((offset, kind, code))
        else:
            if n >= self.early_from and n not in self.early_off:
                if n >= EARLY_DELAY:
                    events.append((self.early_edge, "de", self.own(core, n - EARLY_DELAY)))
                elif self.negative:
                    events.append((self.early_edge, "de", self.rng.randrange(8)))
            final_off = n in self.final_off or any(low <= n <= high for low, high in self.final_off_ranges)
            if n >= self.final_from and not final_off:
                if n >= FINAL_DELAY:
                    events.append((self.final_edge, "df", self.own(core, n - FINAL_DELAY)))
                elif self.negative:
                    events.append((self.final_edge, "df", self.rng.randrange(8)))
        for offset, kind, code in events:
            self.stimulus.add(edge + offset - 1, kind, code)


class Case:
    def __init__(self, name, seed, title):
        self.name = name
        self.title = title
        self.rng = random.Random(seed)
        self.stimulus = Stimulus()
        self.stimulus.reset_changes = [(2 * CLK_PS + 1000, 0), (10 * CLK_PS + 1000, 1)]
        self.stimulus.fabric_resets = [(0, 3)]
        self.extra_lines = [(2 * CLK_PS + 1000, "C 2 rst 0"), (10 * CLK_PS + 1000, "C 10 rst 1"),
                            (0, "A 0 hrst 0"), (hclk_edge_time(3) + 1000, "H 3 hrst 1")]
        self.now = 40
        self.bus_free = 10
        self.stream = 0
        self.slots = 0
        self.decoder = None
        self.queued = set()
        self.figures = []
        self.checks = []
        self.reset_hooks = []

    # Time helpers

    def hclk_at(self, cycle):
        """First hclk cycle that starts after clk cycle `cycle` starts."""
        return hclk_edge_after(cycle * CLK_PS)

    def cycle_of_hclk(self, hclk):
        return clk_edge_after(hclk_edge_time(hclk))

    # Bus transfers

    def bus(self, kind, address, data=0, size=2, mask=0xFFFFFFFF, loose=False, at=None, queued=False, length=None,
            note=""):
        start = max(self.bus_free, self.hclk_at(self.now) if at is None else at)
        op = BusOp(kind, start, address, data, size, mask, loose, note)
        self.stimulus.bus.append(op)
        if queued:
            self.queued.add(len(self.stimulus.bus) - 1)
        if length is None:
            place = region(address, size)
            if place == "error" or (place == "snapshot" and kind != "rd"):
                length = 2
            elif place in ("preload", "snapshot"):
                length = 1 if kind == "wr" else 3
            else:
                length = REGISTER_CYCLES
        self.bus_free = start + length
        return op

    def write(self, address, data, **options):
        return self.bus("wr", address, data, **options)

    def read(self, address, mask=0xFFFFFFFF, **options):
        return self.bus("rd", address, mask=mask, **options)

    def settle(self, extra=QUIET_CYCLES):
        """Move the clk cursor past every transfer placed so far."""
        self.now = max(self.now, self.cycle_of_hclk(self.bus_free) + extra)

    def quiet_write(self, address, data, **options):
        """A register write that lands in a gap of the sample stream."""
        self.now += QUIET_CYCLES
        op = self.write(address, data, **options)
        self.now = self.cycle_of_hclk(op.hclk + REGISTER_CYCLES) + QUIET_CYCLES
        return op

    def wait_busy(self, passes=COMMAND_PASSES, spacing=12, move=True):
        op = self.bus("wait", STATUS, length=0, queued=True)
        worst = self.cycle_of_hclk(op.hclk) + passes * spacing + 120
        self.bus_free = self.hclk_at(worst)
        if move:
            self.now = max(self.now, worst)
        return op

    def preload(self, words, read_back=()):
        for index, word in enumerate(words):
            self.write(PRELOAD_BASE + 4 * index, word & 0xFFFFFFFF, queued=True)
        for index in read_back:
            self.read(PRELOAD_BASE + 4 * index, queued=True)
        self.settle(8)

    def command(self, bits, **options):
        return self.write(COMMAND, bits, **options)

    def read_snapshot(self, indices, move=True):
        for index in indices:
            self.read(SNAPSHOT_BASE + 4 * index, queued=True)
        if move:
            self.settle(8)

    # Core-domain traffic

    def traffic(self, count, channel=None, spacing=12, tx_phase=3, tx=True, samples=None, tx_skip=(),
                rx_extra=()):
        """`count` sample strobes from the cursor on, with one transmit strobe each unless told otherwise."""
        for number in range(count):
            step = spacing(number) if callable(spacing) else spacing
            cycle = self.now
            index = self.stream
            if samples is not None:
                value = samples(self, index)
            else:
                value = channel.sample(index)
            self.stimulus.add(cycle, "rx", value)
            if number in rx_extra:
                self.stimulus.add(cycle + rx_extra[number], "rx", self.rng.randrange(-2048, 2048))
            code = channel.tx(index) if channel else self.rng.randrange(8)
            if tx and index not in tx_skip and code is not None:
                self.stimulus.add(cycle + tx_phase, "tx", code)
            self.stream += 1
            self.slots += 1
            self.now = cycle + step
        return self.slots

    def gap(self, cycles):
        self.now += cycles

    @staticmethod
    def clear_of_clk(time_ps):
        """Move an asynchronous event at least 1 ns away from every clk edge."""
        while not 1000 <= time_ps % CLK_PS <= CLK_PS - 1000:
            time_ps += 500
        return time_ps

    def core_reset(self, time_ps, release_cycle):
        time_ps = self.clear_of_clk(time_ps)
        self.stimulus.reset_changes.append((time_ps, 0))
        self.stimulus.reset_changes.append((release_cycle * CLK_PS + 1000, 1))
        self.extra_lines.append((time_ps, f"A {time_ps} rst 0"))
        self.extra_lines.append((release_cycle * CLK_PS + 1000, f"C {release_cycle} rst 1"))

    def fabric_reset(self, time_ps, release_hclk):
        time_ps = self.clear_of_clk(time_ps)
        require(2000 <= (time_ps - hclk_edge_time(0)) % 20000 <= 18000, "hresetn assertion too close to hclk")
        self.stimulus.fabric_resets.append((time_ps, release_hclk))
        self.extra_lines.append((time_ps, f"A {time_ps} hrst 0"))
        self.extra_lines.append((hclk_edge_time(release_hclk) + 1000, f"H {release_hclk} hrst 1"))
        self.bus_free = max(self.bus_free, release_hclk)

    # Model runs and files

    def finish(self):
        last_hclk = self.bus_free
        self.stimulus.end_cycle = max(self.now, self.cycle_of_hclk(last_hclk)) + 60
        variants = []
        for number, variant in enumerate(VARIANTS):
            decoder = None
            if number == 0 and self.decoder is not None:
                decoder = self.decoder
                decoder.stimulus = self.stimulus
            simulation = Simulation(self.stimulus, variant, decoder)
            if number == 0:
                simulation.core.reset_hooks.extend(self.reset_hooks)
            pulses, results = simulation.run()
            variants.append((variant, pulses, results, simulation.core))
        self.nominal_core = variants[0][3]
        self.expect_pulses = self.merge_pulses(variants)
        self.expect_bus = self.merge_bus(variants)
        for check in self.checks:
            check(self, variants)

    def merge_pulses(self, variants):
        reference = variants[0][1]
        merged = []
        for variant, pulses, _, _ in variants[1:]:
            if len(pulses) != len(reference):
                raise RuntimeError(f"{self.name}: {variant.name} gives {len(pulses)} pulses, "
                                   f"nominal {len(reference)}")
        for index, pulse in enumerate(reference):
            values = set()
            unknown = False
            for variant, pulses, _, _ in variants:
                other = pulses[index]
                if other.cycle != pulse.cycle:
                    raise RuntimeError(f"{self.name}: pulse {index} in cycle {other.cycle} ({variant.name}), "
                                       f"nominal {pulse.cycle}")
                if other.eq is None or other.decision is None:
                    unknown = True
                values.add((other.eq, other.decision))
            if unknown:
                merged.append((index, pulse.cycle, None, None))
            elif len(values) > 1:
                raise RuntimeError(f"{self.name}: pulse {index} (sample {pulse.sample}) depends on bus timing: "
                                   f"{sorted(values)}")
            else:
                merged.append((index, pulse.cycle, pulse.eq, pulse.decision))
        return merged

    def merge_bus(self, variants):
        merged = []
        for number, op in enumerate(self.stimulus.bus):
            results = [variant_results[number] for _, _, variant_results, _ in variants]
            if number not in self.queued:
                for result in results:
                    if result.start != op.hclk:
                        raise RuntimeError(f"{self.name}: transfer {number} ({op.kind} 0x{op.address:03X}) "
                                           f"starts at {result.start}, placed at {op.hclk}")
            responses = {result.response for result in results}
            if "ANY" in responses:
                response = "ANY"
            elif len(responses) > 1:
                if not op.loose:
                    raise RuntimeError(f"{self.name}: transfer {number} ({op.kind} 0x{op.address:03X}) "
                                       f"responds {responses}")
                response = "ANY"
            else:
                response = responses.pop()
            if any(result.unstable for result in results) and not op.loose:
                raise RuntimeError(f"{self.name}: transfer {number} meets rst_n while it completes")
            data, mask = 0, 0
            if op.kind == "rd" and response == "OKAY":
                mask = op.mask
                values = [result.data for result in results]
                if any(value is None for value in values):
                    if op.mask and not op.loose:
                        raise RuntimeError(f"{self.name}: read {number} of 0x{op.address:03X} has no defined data")
                    mask = 0
                else:
                    for value in values[1:]:
                        mask &= ~(value ^ values[0])
                    if mask != op.mask and not op.loose:
                        raise RuntimeError(f"{self.name}: read {number} of 0x{op.address:03X} depends on timing: "
                                           f"{[hex(v) for v in values]}")
                    data = values[0] & mask
            merged.append((op, response, data, mask))
        return merged

    def write_files(self, root=CASES):
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = f"# Generated by {GENERATOR} (case {self.name}). Do not edit."

        lines = list(self.extra_lines)
        for cycle in sorted(self.stimulus.inputs):
            for kind in ("rx", "tx", "de", "df"):
                if kind in self.stimulus.inputs[cycle]:
                    lines.append((cycle * CLK_PS + 1000, f"C {cycle} {kind} {self.stimulus.inputs[cycle][kind]}"))
        for op, response, data, mask in self.expect_bus:
            time = hclk_edge_time(op.hclk) + 1000
            if op.kind == "wr":
                text = f"H {op.hclk} wr 0x{op.address:03X} 0x{op.data & 0xFFFFFFFF:08X} {response}"
            elif op.kind == "rd":
                text = f"H {op.hclk} rd 0x{op.address:03X} 0x{data:08X} 0x{mask:08X} {response}"
            elif op.kind == "sz":
                text = f"H {op.hclk} sz 0x{op.address:03X} {op.size} {response}"
            else:
                text = f"H {op.hclk} wait 0x{op.address:03X}"
            lines.append((time, text))
        lines.sort(key=lambda item: item[0])
        lines.append((None, f"END {self.stimulus.end_cycle}"))
        with open(folder / "stim.txt", "w") as stim:
            stim.write(header + "\n")
            stim.write(f"# {self.title}\n")
            for _, text in lines:
                stim.write(text + "\n")

        with open(folder / "expect.txt", "w") as expect:
            expect.write(header + "\n")
            unknown = []
            for index, cycle, eq, decision in self.expect_pulses:
                if eq is None:
                    expect.write(f"E {index} {cycle} - -\n")
                    if unknown and unknown[-1][1] == index - 1:
                        unknown[-1][1] = index
                    else:
                        unknown.append([index, index])
                else:
                    expect.write(f"E {index} {cycle} {eq} {decision}\n")
            for low, high in unknown:
                expect.write(f"X {low} {high}\n")
            expect.write(f"N {len(self.expect_pulses)}\n")
            for name, value in self.figures:
                expect.write(f"F {name} {value}\n")

    def summary(self):
        pulses = len(self.expect_pulses)
        unknown = sum(1 for pulse in self.expect_pulses if pulse[2] is None)
        return (f"{self.name:18s} cycles {self.stimulus.end_cycle:6d}  pulses {pulses:5d}  not checked {unknown:3d}  "
                f"transfers {len(self.stimulus.bus):4d}")


def require(condition, message):
    if not condition:
        raise RuntimeError(message)


def control(run=0, adapt=0, step=0):
    return run | adapt << 1 | step << 4


def echo_taps(channel, feedback=None, scale=1.0):
    taps = [0] * TAPS
    for lag, gain in channel.echo.items():
        taps[lag] = round(scale * gain * 65536)
    for lag, gain in (feedback or {}).items():
        taps[CANCEL_TAPS + lag - 1] = round(scale * gain * 65536)
    return taps


def configure(case, delay, control_word, taps=None):
    """Configuration while no samples arrive."""
    case.write(DELAY, delay)
    if taps is not None:
        case.write(CONTROL, control(0))
        case.preload(taps)
        case.command(1)
        case.wait_busy()
    case.write(CONTROL, control_word)
    case.settle()


def slicer_error_power(core, first, last):
    values = [core.eq[n] - level(core.decisions[n]) for n in range(first, last)
              if core.eq.get(n) is not None]
    return round(sum(value * value for value in values) / max(1, len(values)), 1)


# Cases

def case_workload():
    case = Case("workload", 101, "Sustained traffic at the shortest spacing with adaptation on")
    channel = Channel(case.rng, delay=120, echo={0: 0.06, 1: -0.03, 3: 0.015}, isi={1: 0.03}, noise=2.0)
    configure(case, 120, control(1, 1, 5))
    case.decoder = Decoder(channel)
    case.traffic(3000, channel)
    case.settle()
    case.read(SAMPLES)
    case.read(STATUS)
    case.finish()
    core = case.nominal_core
    case.figures += [("model_samples", 3000), ("model_sample_interval_cycles", 12),
                     ("model_decision_latency_cycles", 5),
                     ("model_error_power_first", slicer_error_power(core, 200, 700)),
                     ("model_error_power_last", slicer_error_power(core, 2500, 3000)),
                     ("model_updates", core.updates)]
    return case


def case_slicer():
    case = Case("slicer", 102, "Every decision threshold and half an LSB either side, with eq saturation")
    rng = case.rng
    channel = Channel(rng, delay=16, echo={}, far=False, noise=0)

    # transmit plan: missing symbols (lost strobes) never adjacent
    count = 900
    skip = set()
    for index in range(count + 40):
        if index > 1 and index - 1 not in skip and rng.random() < 0.4:
            skip.add(index)
            channel.forced_tx[index] = None
        else:
            channel.forced_tx[index] = rng.choice([3, 4]) if rng.random() < 0.5 else rng.randrange(8)
    examples = {}
    for base, last in ((300, None), (340, 4)):
        for index, code in ((base, last), (base + 1, 0), (base + 2, 4), (base + 3, 7), (base + 4, None)):
            channel.forced_tx[index] = code
            if code is None:
                skip.add(index)
            else:
                skip.discard(index)
        examples[base + 20] = 256 if last is None else 257
        for index in (base - 1, base + 5):
            skip.discard(index)
            channel.forced_tx[index] = 5

    def symbol(index):
        return None if index < 0 or index in skip else channel.forced_tx[index]

    def total(n):
        return (512 * (2 * symbol(n - 16) - 7 if symbol(n - 16) is not None else 0)
                + 256 * (2 * symbol(n - 18) - 7 if symbol(n - 18) is not None else 0)
                + (2 * symbol(n - 20) - 7 if symbol(n - 20) is not None else 0))

    planned = {}
    rotation = {}

    def sample(case_, n):
        t = total(n)
        if n in examples:
            require(t == examples[n], f"slicer example at {n} has T = {t}")
            planned[n] = (t, 128)
            return 128
        residue = (512 - t) % 1024
        turn = rotation.get(residue, 0)
        rotation[residue] = turn + 1
        threshold = turn // 2 % 9 - 4
        offset = residue if turn % 2 == 0 else residue - 1024
        value = (131072 * threshold + offset - 512 + t) // 1024
        if not -2048 <= value <= 2047:
            value = rng.randrange(-600, 600)
        planned[n] = (t, value)
        return value

    taps = [0] * TAPS
    taps[0], taps[2], taps[4] = 512, 256, 1
    configure(case, 16, control(1), taps)
    case.traffic(count, channel, samples=sample, tx_skip=skip)

    # saturation with the largest taps
    case.quiet_write(CONTROL, control(0))
    big = [0] * TAPS
    for k in range(12):
        big[k] = 131071 if k != 5 else -131072
    big[CANCEL_TAPS + 20] = 131071
    case.preload(big, read_back=(0, 1, CANCEL_TAPS + 20))
    case.command(1)
    case.wait_busy()
    case.quiet_write(CONTROL, control(1))
    for index in range(case.stream, case.stream + 200):
        block = (index - case.stream) // 15
        channel.forced_tx[index] = (0, 7, rng.randrange(8))[block % 3] if rng.random() < 0.9 else rng.randrange(8)
    case.traffic(200, channel, samples=lambda case_, n: rng.choice([-2048, 2047, rng.randrange(-2048, 2048)]))
    case.settle()
    case.read(SAMPLES)
    case.read(STATUS)

    def check(case_, variants):
        from model.gavarnie_model import slice_sample
        core = variants[0][3]
        hits = set()
        for n, (t, value) in planned.items():
            s = 1024 * value + 512 - t
            require((core.eq[n], core.decisions[n]) == slice_sample(value, t), f"slicer sample {n} off plan")
            hits.add((s >> 17, s - ((s >> 17) << 17)))
        for threshold in range(-3, 4):
            for offset in (-512, -1, 0, 512):
                key = (threshold, offset) if offset >= 0 else (threshold - 1, offset + 131072)
                require(key in hits, f"slicer misses S = {threshold} * 2^17 + {offset}")
        for n in examples:
            require((core.eq[n], core.decisions[n]) == (128, 5), f"example sample {n}")
        saturated = [n for n in core.eq if core.eq[n] in (8191, -8192)]
        require(len(saturated) > 20, "slicer never saturates")
    case.checks.append(check)
    case.finish()
    return case


def case_steps():
    case = Case("steps", 103, "Each STEP value moves the taps by its own increment, read back by snapshot")
    rng = case.rng
    channel = Channel(rng, delay=16, echo={}, far=False, noise=0)
    for index in range(220):
        channel.forced_tx[index] = 7
    configure(case, 16, control(1))
    case.traffic(220, channel, samples=lambda case_, n: 1500)

    decoder = Decoder(channel, early_from=10 ** 9, final_from=10 ** 9)
    case.decoder = decoder
    words = (0, 1, 2, 100, CANCEL_TAPS, CANCEL_TAPS + 3)
    for step in range(16):
        case.quiet_write(CONTROL, control(1, 1, step))
        first = case.stream
        decoder.overrides[first] = [(14, "df", 0)]
        case.traffic(3, channel, samples=lambda case_, n: rng.randrange(-1500, 1500))
        case.quiet_write(CONTROL, control(0, 1, step))
        case.command(2)
        case.wait_busy()
        case.read_snapshot(words)
    case.read_snapshot(range(TAPS))
    case.read(STATUS)
    case.read(SAMPLES)

    def check(case_, variants):
        reads = [(op.address, data) for op, response, data, mask in case_.expect_bus
                 if op.kind == "rd" and op.address == SNAPSHOT_BASE]
        values = [data for _, data in reads][:16]
        require(len(set(values)) == 16, f"tap 0 does not move at every step: {values}")
        require(variants[0][3].updates == 16, f"steps applied {variants[0][3].updates} updates")
    case.checks.append(check)
    case.finish()
    return case


def case_preload_snapshot():
    case = Case("preload_snapshot", 104, "Preload and snapshot with RUN cleared, RUN set during a preload, then traffic")
    rng = case.rng
    case.write(CONTROL, control(0))

    words = []
    for index in range(256):
        tap = rng.choice([-131072, 131071, 0, -1, 1]) if index % 17 == 0 else rng.randint(-131072, 131071)
        high = rng.randrange(1 << 14) if index % 3 == 0 else (0x3FFF if tap < 0 else 0)
        words.append((high << 18) | (tap & 0x3FFFF))
    for index, word in enumerate(words):
        case.write(PRELOAD_BASE + 4 * index, word, queued=True)
        if index % 37 == 0:
            case.read(PRELOAD_BASE + 4 * index, queued=True)
    case.read(PRELOAD_BASE + 4 * 250, queued=True)
    case.settle(8)
    case.command(1)
    case.wait_busy()
    case.read(STATUS)
    case.command(2)
    case.wait_busy()
    case.read_snapshot(range(TAPS))

    channel = Channel(rng, delay=40, echo={0: 0.07, 1: -0.035, 2: 0.02, 6: -0.01}, isi={1: 0.04, 2: -0.02, 15: 0.02},
                      noise=2.0)
    # Feedback taps 1 to 12 stay zero: their own decisions would carry the undefined outputs of the
    # preload forward without end.
    taps = echo_taps(channel, {15: 0.01, 16: 0.02})
    case.write(DELAY, 40)
    case.preload(taps)
    case.command(1)
    case.write(CONTROL, control(1, 1, 5))
    case.settle(400)
    case.read(STATUS)
    case.settle()

    decoder = Decoder(channel)
    decoder.final_off_ranges.append((0, 260))
    case.decoder = decoder
    case.traffic(1200, channel)
    case.quiet_write(CONTROL, control(0, 1, 5))
    case.command(2)
    case.wait_busy()
    case.read_snapshot(range(TAPS))
    case.read(STATUS)

    def check(case_, variants):
        core = variants[0][3]
        unknown = [pulse for pulse in case_.expect_pulses if pulse[2] is None]
        require(0 < len(unknown) < 60, f"{len(unknown)} outputs not checked")
        require(core.updates > 800, "too few updates")
    case.checks.append(check)
    case.finish()
    return case


def case_snapshot_adapt():
    case = Case("snapshot_adapt", 105, "Snapshot in mid adaptation, then 2,000 samples")
    rng = case.rng
    channel = Channel(rng, delay=200, echo={0: 0.05, 2: -0.03, 9: 0.015}, isi={1: 0.03, 14: 0.02}, noise=2.0)
    configure(case, 200, control(1, 1, 5))
    decoder = Decoder(channel)
    case.decoder = decoder
    case.traffic(500, channel)

    # Final decisions keep coming through the command, so the updates pause for exactly its passes. The
    # write lands in a pause of the samples, which fixes the first pass on every bus timing.
    case.quiet_write(COMMAND, 2)
    case.traffic(40, channel)
    case.wait_busy(passes=0, move=False)
    case.read_snapshot(range(TAPS), move=False)
    case.traffic(1960, channel)
    case.settle()
    case.read(STATUS)
    case.read(SAMPLES)

    def check(case_, variants):
        values = [data for op, response, data, mask in case_.expect_bus
                  if op.kind == "rd" and SNAPSHOT_BASE <= op.address < SNAPSHOT_BASE + 4 * TAPS]
        require(sum(1 for value in values if value) > 100, "snapshot of mid adaptation is mostly zero")
        core = variants[0][3]
        due = sum(1 for m in core.final if m + UPDATE_DELAY < core.next_index)
        require(core.updates == due - COMMAND_PASSES, f"{due - core.updates} updates left out, not one per pass")
    case.checks.append(check)
    case.finish()
    return case


def case_decisions():
    case = Case("decisions", 106, "Decision strobes dropped, late, discarded, repeated and at window edges")
    rng = case.rng
    channel = Channel(rng, delay=16, echo={0: 0.05, 2: -0.02}, isi={1: 0.05, 13: 0.04, 14: -0.03, 20: 0.03},
                      noise=2.0)
    taps = echo_taps(channel, {1: 0.05, 13: 0.04, 14: -0.03, 20: 0.03})
    configure(case, 16, control(1, 1, 6), taps)
    decoder = Decoder(channel, negative=True)
    case.decoder = decoder

    # strobes before the first sample belong to no slot
    case.stimulus.add(case.now - 40, "de", 5)
    case.stimulus.add(case.now - 30, "df", 2)
    case.stimulus.add(case.now - 20, "de", 1)
    case.stimulus.add(case.now - 10, "df", 6)

    def phase(count, spacing=12):
        case.traffic(count, channel, spacing=spacing)
        return checkpoint(case, channel)

    def override(n, events):
        decoder.overrides[n] = events

    # negative indices only, then normal operation
    phase(230)

    # dropped final: an update in one slot and none in the next
    base = case.stream
    decoder.final_off.add(base + 5)
    phase(20)

    # dropped early
    base = case.stream
    decoder.early_off.add(base + 5)
    phase(20)

    # late early at edge 11 with a value other than the own decision
    base = case.stream
    override(base + 5, [(11, "de", "other"), (14, "df", None)])
    phase(20)

    # early sampled at edge 0 of the next slot is discarded but counts as arrived
    base = case.stream
    override(base + 5, [(12, "de", "other"), (14, "df", None)])
    phase(20)

    # Early strobes sampled at edges 1 to 5 of the next slot, one per index. Each is discarded after the
    # index was found missing at edge 0, so every STATUS read shows both flags.
    late_reads = []
    for edge in range(1, 6):
        base = case.stream
        override(base + 5, [(12 + edge, "de", "other"), (14, "df", None)])
        late_reads.append(phase(20))

    # repeated early and repeated final
    base = case.stream
    override(base + 5, [(7, "de", None), (9, "de", "other"), (14, "df", None)])
    override(base + 9, [(7, "de", None), (14, "df", None), (16, "df", "other")])
    phase(20)

    # window edges at spacings of 12 to 14
    base = case.stream
    spacings = [12, 13, 14, 12, 14, 13, 14, 12, 14, 14, 12, 13, 12, 14, 13, 12, 14, 12, 13, 12]
    override(base + 2, [(6, "de", "other"), (6, "df", None)])
    override(base + 4, [(10, "de", "other"), (14 + 5, "df", "other")])
    override(base + 6, [(7, "de", None), (14 + 5, "df", None)])
    override(base + 8, [(11, "de", "other"), (13 + 5, "df", None)])
    override(base + 9, [(13, "de", "other"), (14 + 5, "df", None)])
    override(base + 10, [(10, "de", None), (12 + 5, "df", None)])
    phase(20, spacing=lambda number: spacings[number])

    # strobes late in a window held open by a pause in the samples
    base = case.stream
    case.traffic(10, channel)
    last = case.stream - 1
    override(last, [(40, "de", "other"), (70, "df", "other")])
    case.gap(100)
    case.traffic(8, channel)
    phase(12)
    case.settle()
    case.read(SAMPLES)

    def check(case_, variants):
        core = variants[0][3]
        require(core.updates > 150, "too few updates")
        flags = {id(op): (response, data) for op, response, data, mask in case_.expect_bus}
        both = 1 << EARLY_LATE | 1 << EARLY_MISSING
        for edge, op in enumerate(late_reads, 1):
            response, data = flags[id(op)]
            require(response == "OKAY" and data & 0x1FE == both,
                    f"STATUS after the early strobe at edge {edge} of the next slot reads 0x{data:03X}")
    case.checks.append(check)
    case.finish()
    return case


def checkpoint(case, channel, spacer=12):
    """Read and clear STATUS while the samples keep coming."""
    case.traffic(spacer, channel)
    status = case.read(STATUS, at=case.hclk_at(case.now))
    case.write(STATUS, 0x1FE)
    case.traffic(spacer, channel)
    return status


def case_transmit():
    case = Case("transmit", 107, "Modulator late, lost strobes, modulator stopped or fast, overruns, strobes at slot starts")
    rng = case.rng
    channel = Channel(rng, delay=32, echo={0: 0.08, 1: -0.04, 5: 0.02}, noise=2.0)
    configure(case, 32, control(1), echo_taps(channel))
    case.decoder = Decoder(channel)

    # modulator starting late
    channel.silent.update(range(0, 41))
    case.traffic(100, channel)
    checkpoint(case, channel)

    # one lost strobe
    base = case.stream
    case.traffic(40, channel, tx_skip={base + 20})
    checkpoint(case, channel)

    # stopped modulator
    base = case.stream
    channel.silent.update(range(base + 10, base + 50))
    case.traffic(90, channel)
    checkpoint(case, channel)

    # strobes 11 cycles after an accepted one, and glitches 1 and 6 cycles after one
    case.traffic(60, channel, spacing=lambda number: 11 if number in (10, 30) else 12, rx_extra={40: 1, 48: 6})
    checkpoint(case, channel)

    # modulator faster than the receive strobes
    base = case.stream
    start = case.now
    case.traffic(50, channel, spacing=14, tx=False)
    for number in range(50 * 14 // 12):
        case.stimulus.add(start + 3 + 12 * number, "tx", channel.tx(base + number))
    checkpoint(case, channel)

    # pause in both streams, realigned by a slip
    case.gap(100)
    checkpoint(case, channel)

    # One receive strobe lost, so the transmit index runs one ahead, then transmit strobes on the
    # slot-start edge. They are written after the slip check, which sees one ahead and moves nothing.
    last = case.now - 12
    case.stimulus.add(last + 15, "tx", channel.tx(case.stream))
    case.stream += 1
    case.now = last + 27
    case.traffic(40, channel, tx_phase=0)
    checkpoint(case, channel)
    case.settle()
    case.read(SAMPLES)
    case.finish()
    return case


def case_core_reset():
    case = Case("core_reset", 108,
                "rst_n alone in mid-traffic, during a snapshot and after a whole pass, with decisions in flight")
    rng = case.rng
    channel = Channel(rng, delay=64, echo={0: 0.06, 1: -0.03, 4: 0.015}, isi={1: 0.04}, noise=2.0)
    configure(case, 64, control(1, 1, 6), echo_taps(channel, {1: 0.04}))
    decoder = Decoder(channel, negative=True)
    case.decoder = decoder
    case.traffic(300, channel)
    case.quiet_write(COMMAND, 2)

    # samples keep coming through the reset, and the one in the first cycle after the release is sample 0
    start = case.now
    strobes = 80
    case.traffic(strobes, channel)
    address_hclk = case.hclk_at(start + 12 * 8 + 6) - 1
    reset_time = hclk_edge_time(address_hclk + 1) + 4000
    require((reset_time // CLK_PS - start) % 12 in range(6, 11), "rst_n would cut an eq_valid pulse")
    release = start + 12 * 12
    case.write(CONTROL, control(1, 1, 3), at=address_hclk)
    case.core_reset(reset_time, release)

    # Decoder strobes in reset and just after the release. The decoder then sends random strobes
    # of negative index for the new samples.
    for number in range(9, 12):
        cycle = start + 12 * number
        case.stimulus.add(cycle + 6, "de", rng.randrange(8))
        case.stimulus.add(cycle + 13, "df", rng.randrange(8))
    release_hclk = case.hclk_at(release)
    case.read(STATUS, at=release_hclk + 12)
    for address in (CONTROL, DELAY, SAMPLES):
        case.read(address)

    # taps zero by snapshot
    case.write(CONTROL, control(0))
    case.command(2)
    case.wait_busy()
    case.read_snapshot(range(0, TAPS, 7))

    case.quiet_write(DELAY, 64)
    case.quiet_write(CONTROL, control(1, 1, 6))
    case.traffic(300, channel)
    case.settle()
    case.read(SAMPLES)
    case.read(STATUS)
    case.settle()

    # Second rst_n right after a whole pass, with a final decision in flight. Every regressor window then
    # holds symbols and decisions, and only the reset makes them missing.
    case.traffic(200, channel)
    last = case.now - 12
    second_release = last + 40
    case.core_reset((last + 13) * CLK_PS + 3000, second_release)

    # Nonzero taps by a preload with RUN cleared, whose rotate-only passes shift no window. The first
    # passes after RUN is set must then take every window position they have not yet filled as missing.
    taps = [rng.choice((-1, 1)) * rng.randrange(3000, 9000) for _ in range(TAPS)]
    case.now = second_release + 20
    case.write(CONTROL, control(0))
    case.preload(taps)
    case.command(1)
    case.wait_busy()
    case.write(CONTROL, control(1))
    case.settle()
    case.traffic(160, channel)
    case.settle()
    case.read(SAMPLES)
    case.read(STATUS)

    states = []

    def capture(core, time):
        states.append({"first_edge": core.slot_edge.get(0), "samples": core.next_index, "updates": core.updates,
                       "filter": list(core.filter_window),
                       "feedback": [core.feedback_regressor(core.next_index, j) for j in range(1, FEEDBACK_TAPS + 1)]})
    case.reset_hooks.append(capture)

    def check(case_, variants):
        require(len(states) == 2, f"{len(states)} core resets in traffic")
        second, core = states[1], variants[0][3]
        after = strobes - 12
        require(second["first_edge"] == release + 1, "the strobe in the first cycle after the release is not sample 0")
        require(second["samples"] == after + 500, "samples after the reset")
        before = [pulse for pulse in case_.expect_pulses if pulse[1] < release]
        require(len(before) == 300 + 9, f"{len(before)} pulses before the reset")
        require(second["updates"] > 150, "too few updates after the restart")

        # A window that kept its entries through the second reset would add these to T(1), entry k - 1 of
        # the old window standing at position k in the first pass. Each lane must move eq(1) on its own.
        moved = [0] * (CANCEL_LANES + 4)
        for k in range(1, CANCEL_TAPS):
            require(second["filter"][k - 1] is not None, f"canceller window entry {k - 1} missing at the reset")
            moved[(k - 1) // 12] += taps[k] * odd_factor(second["filter"][k - 1])
        for j in range(2, FEEDBACK_TAPS + 1):
            code = second["feedback"][j - 1]
            require(code not in (None, UNKNOWN), f"feedback regressor of tap {j} missing at the reset")
            moved[CANCEL_LANES + (j - 2) // 12] += taps[CANCEL_TAPS + j - 1] * odd_factor(code)
        for lane, change in enumerate(moved):
            require(abs(change) >= 1024 and abs(core.eq[1]) + abs(change) // 1024 + 2 < 8191,
                    f"a stale window in lane {lane} moves T(1) by {change} only")
    case.checks.append(check)
    case.finish()
    return case


def case_fabric_reset():
    case = Case("fabric_reset", 109, "hresetn alone in mid-traffic, during a register write and during a snapshot")
    rng = case.rng
    channel = Channel(rng, delay=300, echo={0: 0.06, 1: -0.03, 3: 0.015}, isi={1: 0.04}, noise=2.0)
    configure(case, 300, control(1, 1, 5), echo_taps(channel, {1: 0.04}, scale=0.5))
    decoder = Decoder(channel)
    case.decoder = decoder
    case.traffic(400, channel)

    # pulse with the bus idle, and a write in the first cycle after release
    start = case.now
    case.traffic(200, channel)
    assertion = (start + 12 * 50 + 4) * CLK_PS + 1500
    release = hclk_edge_after(assertion) + 3
    case.fabric_reset(assertion, release)
    case.write(STATUS, 0x100, at=release)
    case.read(STATUS, at=release + 20)

    # pulse during a CONTROL write that only changes STEP, with no final decisions left
    decoder.final_off_ranges.append((case.stream, 10 ** 9))
    start = case.now
    case.traffic(60, channel)
    write_hclk = case.hclk_at(start + 12 * 30)
    case.write(CONTROL, control(1, 1, 4), at=write_hclk)
    case.fabric_reset(hclk_edge_time(write_hclk + 2) + 12000, write_hclk + 8)
    case.read(CONTROL, mask=0xFFFFFFEF, at=write_hclk + 20)

    # pulse during a snapshot in sample passes: the window read waits and gets ERROR
    case.quiet_write(COMMAND, 2)
    start = case.now
    case.traffic(200, channel)
    assertion = (start + 12 * 5 + 8) * CLK_PS + 700
    release = hclk_edge_after(assertion) + 2
    case.fabric_reset(assertion, release)
    case.read(SNAPSHOT_BASE, at=release)
    case.wait_busy(move=False)
    case.read_snapshot(range(TAPS), move=False)
    case.settle()
    case.read(STATUS)

    def check(case_, variants):
        responses = [response for op, response, data, mask in case_.expect_bus if op.address == SNAPSHOT_BASE]
        require(responses[0] == "ERROR", "window read after hresetn should be refused")
    case.checks.append(check)
    case.finish()
    return case


def case_ahb():
    case = Case("ahb", 110, "Responses, register fields, requests that meet a command, and an access pending at rst_n")
    rng = case.rng
    for address in (CONTROL, DELAY, COMMAND, STATUS, SAMPLES):
        case.read(address)
    case.write(CONTROL, 0xFFFFFFFF)
    case.read(CONTROL)
    case.write(CONTROL, 0)
    case.read(CONTROL)
    for value in (5, 16, 600, 1000, 1023, 17):
        case.write(DELAY, value)
        case.read(DELAY)
    case.write(STATUS, 0x100)
    case.read(STATUS)
    case.write(SAMPLES, 1)
    case.write(COMMAND, 0)
    case.write(COMMAND, 3)
    case.read(STATUS)

    # decode errors
    case.read(0x014)
    case.write(0x3FC, 1)
    case.read(0xC00)
    case.write(0xFFC, 1)
    case.read(0x002)
    case.write(0x405, 1)
    case.bus("sz", CONTROL, size=0)
    case.bus("sz", PRELOAD_BASE, size=1)
    case.bus("sz", STATUS, size=1)
    case.write(SNAPSHOT_BASE + 8, 5)
    case.read(STATUS)

    # preload window, with reads straight after writes
    words = [rng.randrange(1 << 32) for _ in range(256)]
    for index, word in enumerate(words):
        case.write(PRELOAD_BASE + 4 * index, word, queued=True)
        if index % 31 == 5:
            case.read(PRELOAD_BASE + 4 * index, queued=True)
    case.settle()

    # requests that meet a preload with RUN cleared
    case.command(1)
    case.write(PRELOAD_BASE + 12, 0x12345, length=2)
    case.command(2)
    case.read(SNAPSHOT_BASE + 4)
    case.read(PRELOAD_BASE + 4)
    case.read(CONTROL)
    case.read(STATUS, mask=1)
    case.wait_busy()
    case.read(STATUS)
    case.command(2)
    case.wait_busy()
    case.read_snapshot((0, 3, CANCEL_TAPS - 1, CANCEL_TAPS, TAPS - 1))

    # a register write pending when rst_n falls, and the windows while the core is in reset
    address_hclk = case.bus_free + 5
    reset_time = hclk_edge_time(address_hclk + 1) + 5000
    release = clk_edge_after(reset_time) + 150
    case.write(CONTROL, control(1, 1, 2), at=address_hclk)
    case.core_reset(reset_time, release)
    case.write(PRELOAD_BASE + 20, 0xABCDE, at=address_hclk + 8)
    case.read(PRELOAD_BASE + 20, queued=True)
    case.read(SNAPSHOT_BASE + 12, queued=True)
    case.read(STATUS, queued=True)
    case.now = release + 30
    for address in (CONTROL, STATUS, DELAY):
        case.read(address)
    case.settle()

    # a few samples counted
    configure(case, 16, control(1))
    case.traffic(20, None, samples=lambda case_, n: rng.randrange(-2048, 2048))
    case.settle()
    case.read(SAMPLES)
    case.finish()
    return case


CASE_BUILDERS = {
    "workload": case_workload,
    "slicer": case_slicer,
    "steps": case_steps,
    "preload_snapshot": case_preload_snapshot,
    "snapshot_adapt": case_snapshot_adapt,
    "decisions": case_decisions,
    "transmit": case_transmit,
    "core_reset": case_core_reset,
    "fabric_reset": case_fabric_reset,
    "ahb": case_ahb,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--check", action="store_true", help="compare with tests/cases/ instead of writing")
    arguments = parser.parse_args()
    names = arguments.cases or list(CASE_BUILDERS)
    stale = []
    with tempfile.TemporaryDirectory() as scratch:
        for name in names:
            case = CASE_BUILDERS[name]()
            if arguments.check:
                case.write_files(pathlib.Path(scratch))
                for file in ("stim.txt", "expect.txt"):
                    committed = CASES / name / file
                    fresh = pathlib.Path(scratch) / name / file
                    if not committed.exists() or committed.read_text() != fresh.read_text():
                        stale.append(f"{name}/{file}")
            else:
                case.write_files()
            print(case.summary())
            for figure, value in case.figures:
                print(f"    {figure} {value}")
    if stale:
        print("out of date: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
