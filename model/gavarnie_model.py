"""Cycle-stepped reference model of the Gavarnie-EC core, its registers and the bus side."""

from collections import deque
from dataclasses import dataclass, field

CANCEL_LANES = 12
CANCEL_TAPS = 12 * CANCEL_LANES
FEEDBACK_TAPS = 48
TAPS = CANCEL_TAPS + FEEDBACK_TAPS
PASS_STEPS = 12
COMMAND_PASSES = CANCEL_LANES + 6
BUSY_FALL_EDGE = 11
MIN_SPACING = 12
GAP_EDGES = 20
EARLY_DELAY = 12
FINAL_DELAY = 192
UPDATE_DELAY = 194
DELAY_MIN = 16
DELAY_MAX = 1000

CLK_PS = 7142
HCLK_PS = 20000
HCLK_PHASE_PS = 3100

CONTROL = 0x000
DELAY = 0x004
COMMAND = 0x008
STATUS = 0x00C
SAMPLES = 0x010
PRELOAD_BASE = 0x400
SNAPSHOT_BASE = 0x800

BUSY = 0
OVERRUN = 1
TX_SLIP = 2
TX_GAP = 3
EARLY_LATE = 4
EARLY_MISSING = 5
FINAL_MISSING = 6
EXTRA_DECISION = 7
CORE_RESET = 8

# Own decision whose value depends on outputs that are not defined
UNKNOWN = -1


# Number formats

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def level(code):
    return 0 if code is None else 64 * (2 * code - 7)


def odd_factor(code):
    return 0 if code is None else 2 * code - 7


def slice_sample(sample, total):
    s = 1024 * sample + 512 - total
    eq = saturate(s >> 10, 14)
    decision = max(0, min(7, (s >> 17) + 4))
    return eq, decision


def error10(eq, final_code):
    return (eq - level(final_code) + 16) >> 5


def increment(e10, code, step):
    rounding = 1 << (step - 1) if step else 0
    return (e10 * level(code) + rounding) >> step


def update_tap(tap, e10, code, step):
    return saturate(tap + increment(e10, code, step), 18)


def clamp_delay(data):
    return max(DELAY_MIN, min(DELAY_MAX, data & 0x3FF))


def preload_tap(word):
    return wrap(word, 18)


def snapshot_word(tap):
    return tap & 0xFFFFFFFF


# Clock arithmetic

def clk_edge_time(edge, period=CLK_PS):
    return edge * period


def hclk_edge_time(edge):
    return edge * HCLK_PS + HCLK_PHASE_PS


def clk_edge_after(time, period=CLK_PS):
    return time // period + 1


def hclk_edge_after(time):
    return max(0, (time - HCLK_PHASE_PS) // HCLK_PS + 1)


@dataclass
class Variant:
    """Timing that the specification leaves open, bounded at both ends."""
    name: str = "nominal"
    request_ps: int = 60000
    ack_ps: int = 60000
    busy_sync_ps: int = 60000
    reset_sync_edges: int = 3
    cut_write_performed: bool = True


VARIANTS = [
    Variant("nominal"),
    Variant("early", 0, 40000, 40000, 2, False),
    Variant("late", 120000, 80000, 80000, 5, True),
    Variant("early_long", 0, 80000, 80000, 5, False),
    Variant("late_short", 120000, 40000, 40000, 2, True),
]


@dataclass
class Pulse:
    index: int
    cycle: int
    eq: object
    decision: object
    sample: int


class Core:
    """The clk domain of the block, stepped one rising edge at a time."""

    def __init__(self, variant):
        self.variant = variant
        self.preload_memory = [None] * 256
        self.snapshot_memory = [None] * 256
        self.pulses = []
        self.busy_history = [(0, 0)]
        self.in_reset = True
        self.active_from = 0
        self.register_ops = {}
        self.slot_hooks = []
        self.reset_hooks = []
        self.clear()

    def clear(self):
        self.run = 1
        self.adapt = 0
        self.step = 0
        self.delay = DELAY_MIN
        self.flags = 1 << CORE_RESET
        self.run_active = 1

        self.next_index = 0
        self.sigma = 0
        self.last_accept = None
        self.slot_edge = {}
        self.slot_sigma = {}
        self.samples = {}
        self.closing = deque()

        self.transmit_index = 0
        self.floor = 0
        self.history = {}
        self.transmit_seen = False
        self.gap_count = 0

        self.filter_window = deque([None] * CANCEL_TAPS)
        self.update_window = deque([None] * CANCEL_TAPS)
        self.next_filter = None
        self.next_update = None

        self.eq = {}
        self.decisions = {}
        self.early = {}
        self.early_on_time = {}
        self.early_seen = set()
        self.final = {}

        self.taps = [0] * TAPS
        self.total = 0
        self.active_pass = None
        self.command = None
        self.passes = 0
        self.updates = 0

    # State queries

    @property
    def busy(self):
        return 1 if self.command is not None else 0

    def set_flag(self, bit):
        self.flags |= 1 << bit

    def busy_at(self, time):
        value = 0
        for change_time, level_now in self.busy_history:
            if change_time > time:
                break
            value = level_now
        return value

    def history_symbol(self, index):
        if index < 0 or index < self.floor:
            return None
        return self.history.get(index)

    def decision(self, index):
        if index < 0:
            return None
        return self.decisions.get(index)

    def feedback_regressor(self, slot, tap):
        index = slot + 1 - tap
        if tap == 13 and index in self.early_on_time:
            return self.early_on_time[index]
        if tap >= 14 and index in self.early:
            return self.early[index]
        return self.decision(index)

    # Register access

    def register_access(self, edge, write, address, data):
        if self.in_reset or edge < self.active_from:
            return "ERROR", None
        if not write:
            return "OKAY", self.read_register(address)
        if address == CONTROL:
            self.run = data & 1
            self.adapt = (data >> 1) & 1
            self.step = (data >> 4) & 15
        elif address == DELAY:
            self.delay = clamp_delay(data)
        elif address == STATUS:
            self.flags &= ~(data & 0x1FE)
        elif address == COMMAND:
            bits = data & 3
            if bits == 3 or (bits and self.command is not None):
                return "ERROR", None
            if bits:
                self.take_command(edge, "preload" if bits == 1 else "snapshot")
        else:
            return "ERROR", None
        return "OKAY", None

    def read_register(self, address):
        if address == CONTROL:
            return self.run | self.adapt << 1 | self.step << 4
        if address == DELAY:
            return self.delay
        if address == STATUS:
            return self.flags | self.busy
        if address == SAMPLES:
            return self.next_index & 0xFFFF
        return 0

    def take_command(self, edge, kind):
        words = [None if word is None else preload_tap(word) for word in self.preload_memory[:TAPS]]
        self.command = {"kind": kind, "taken": edge, "passes": 0, "end": None, "words": words}
        self.busy_history.append((clk_edge_time(edge, self.period), 1))

    def command_pass(self, edge):
        """Kind of the command that owns a pass starting at `edge`, or None."""
        command = self.command
        if command is None or command["taken"] >= edge:
            return None
        command["passes"] += 1
        if command["passes"] == COMMAND_PASSES:
            command["end"] = edge + BUSY_FALL_EDGE
        return command["kind"]

    def finish_command(self, edge):
        command = self.command
        if command["kind"] == "preload":
            self.taps = list(command["words"])
        else:
            for index, tap in enumerate(self.taps):
                self.snapshot_memory[index] = None if tap is None else snapshot_word(tap)
        self.command = None
        self.busy_history.append((clk_edge_time(edge, self.period), 0))

    # Reset

    def core_reset(self, time):
        for hook in self.reset_hooks:
            hook(self, time)
        if self.command is not None:
            if self.command["kind"] == "snapshot":
                for index in range(TAPS):
                    self.snapshot_memory[index] = None
            self.busy_history.append((time, 0))
        self.pulses = [pulse for pulse in self.pulses if (pulse.cycle + 1) * self.period <= time]
        self.clear()
        self.in_reset = True

    # One rising edge of clk

    period = CLK_PS

    def clock(self, edge, inputs):
        if self.in_reset:
            return

        if self.active_pass is not None and self.active_pass["end"] == edge:
            self.finish_pass(edge)
        if self.command is not None and self.command["end"] == edge:
            self.finish_command(edge)

        for op in self.register_ops.pop(edge, []):
            op.result = self.register_access(edge, op.write, op.address, op.data)

        if self.active_pass is None:
            self.run_active = self.run

        if "rx" in inputs and self.run_active:
            if self.last_accept is not None and edge - self.last_accept < MIN_SPACING:
                self.sigma += 1
                self.set_flag(OVERRUN)
            else:
                self.start_slot(edge, inputs["rx"])

        if (self.command is not None and self.active_pass is None and not self.run_active
                and self.command["taken"] < edge):
            self.active_pass = {"kind": "rotate", "end": edge + PASS_STEPS, "command": self.command_pass(edge)}

        # transmit after the slip check
        self.transmit(inputs.get("tx"))

        if "de" in inputs:
            self.take_early(edge, inputs["de"])
        if "df" in inputs:
            self.take_final(edge, inputs["df"])

        while self.closing and self.closing[0][0] == edge:
            _, kind, slot = self.closing.popleft()
            self.close_slot(kind, slot)

    # Slots and passes

    def start_slot(self, edge, sample):
        n = self.next_index
        self.next_index += 1
        sigma = self.sigma
        self.sigma += 1
        self.slot_edge[n] = edge
        self.slot_sigma[n] = sigma
        self.samples[n] = sample
        self.last_accept = edge
        if n > 0:
            self.closing.append((edge, "early", n - 1))
            self.closing.append((edge + 5, "final", n - 1))

        difference = self.transmit_index - sigma
        if difference < -1:
            self.transmit_index = sigma
            self.floor = sigma
            self.set_flag(TX_SLIP)
        elif difference > 1:
            self.transmit_index = sigma
            self.set_flag(TX_SLIP)

        self.filter_window.appendleft(self.next_filter)
        self.filter_window.pop()
        self.update_window.appendleft(self.next_update)
        self.update_window.pop()
        self.next_filter = self.history_symbol(sigma + 2 - self.delay)
        self.next_update = self.history_symbol(sigma - 193 - self.delay)

        if self.total is None:
            eq, decision = None, UNKNOWN
        else:
            eq, decision = slice_sample(sample, self.total)
        self.eq[n] = eq
        self.decisions[n] = decision
        self.pulses.append(Pulse(len(self.pulses), edge + 4, eq, None if decision == UNKNOWN else decision, n))

        command_pass = self.command_pass(edge)
        m = n - UPDATE_DELAY
        update = None
        if self.adapt and m >= 0 and m in self.final and not command_pass:
            eq_m = self.eq.get(m)
            update = {"m": m, "step": self.step, "e10": None if eq_m is None else error10(eq_m, self.final[m])}
        self.active_pass = {"kind": "sample", "slot": n, "end": edge + PASS_STEPS,
                            "command": command_pass, "update": update}
        for hook in self.slot_hooks:
            hook(self, n, edge)

    def finish_pass(self, edge):
        active = self.active_pass
        self.active_pass = None
        self.passes += 1
        if active["kind"] == "sample":
            n = active["slot"]
            total = 0
            for k in range(CANCEL_TAPS):
                total = accumulate(total, self.taps[k], odd_factor(self.filter_window[k]))
            for j in range(1, FEEDBACK_TAPS + 1):
                code = self.feedback_regressor(n, j)
                factor = None if code == UNKNOWN else odd_factor(code)
                total = accumulate(total, self.taps[CANCEL_TAPS + j - 1], factor)
            if active["command"] == "preload":
                total = None
            self.total = total
            if active["update"] is not None:
                self.apply_update(active["update"])

    def apply_update(self, update):
        self.updates += 1
        m, step, e10 = update["m"], update["step"], update["e10"]
        for k in range(CANCEL_TAPS):
            self.taps[k] = adapt_tap(self.taps[k], e10, self.update_window[k], step)
        for j in range(1, FEEDBACK_TAPS + 1):
            index = m - j
            code = self.final.get(index) if index >= 0 else None
            self.taps[CANCEL_TAPS + j - 1] = adapt_tap(self.taps[CANCEL_TAPS + j - 1], e10, code, step)

    # Transmit history

    def transmit(self, code):
        if code is not None:
            self.history[self.transmit_index] = code
            self.transmit_index += 1
            self.transmit_seen = True
            self.gap_count = 0
        elif self.transmit_seen:
            self.gap_count += 1
            if self.gap_count == GAP_EDGES:
                self.history[self.transmit_index] = None
                self.transmit_index += 1
                self.gap_count = 0
                self.set_flag(TX_GAP)

    # Decisions

    def decision_slot(self, edge):
        if not self.slot_edge:
            return None, False
        n = self.next_index - 1
        if edge - self.slot_edge[n] >= 6:
            return n, False
        return n - 1, True

    def take_early(self, edge, code):
        slot, after_next = self.decision_slot(edge)
        if slot is None or slot - EARLY_DELAY < 0:
            return
        index = slot - EARLY_DELAY
        if index in self.early_seen:
            self.set_flag(EXTRA_DECISION)
            return
        self.early_seen.add(index)
        if after_next:
            self.set_flag(EARLY_LATE)
            return
        self.early[index] = code
        if edge - self.slot_edge[slot] <= 10:
            self.early_on_time[index] = code
        else:
            self.set_flag(EARLY_LATE)

    def take_final(self, edge, code):
        slot, _ = self.decision_slot(edge)
        if slot is None or slot - FINAL_DELAY < 0:
            return
        m = slot - FINAL_DELAY
        if m in self.final:
            self.set_flag(EXTRA_DECISION)
            return
        self.final[m] = code

    def close_slot(self, kind, slot):
        # An early strobe sampled at the next slot's edge 0 is discarded but still counts as arrived,
        # so the early check runs after that edge's strobes.
        if kind == "early":
            if slot - EARLY_DELAY >= 0 and slot - EARLY_DELAY not in self.early_seen:
                self.set_flag(EARLY_MISSING)
        elif slot - FINAL_DELAY >= 0 and slot - FINAL_DELAY not in self.final:
            self.set_flag(FINAL_MISSING)


def accumulate(total, tap, factor):
    if total is None:
        return None
    if tap is None:
        return total if factor == 0 else None
    if factor is None:
        return total if tap == 0 else None
    return total + tap * factor


def adapt_tap(tap, e10, code, step):
    if tap is None:
        return None
    if e10 is None:
        return tap if level(code) == 0 else None
    return update_tap(tap, e10, code, step)


# Bus side

@dataclass
class BusOp:
    kind: str
    hclk: int
    address: int = 0
    data: int = 0
    size: int = 2
    mask: int = 0xFFFFFFFF
    loose: bool = False
    note: str = ""


@dataclass
class BusResult:
    response: str = "OKAY"
    data: object = None
    start: int = 0
    end: int = 0
    unstable: bool = False
    effect_edge: object = None


@dataclass
class RegisterOp:
    write: bool
    address: int
    data: int
    result: object = None


def region(address, size):
    if size != 2 or address & 3:
        return "error"
    if address <= 0x010:
        return "register"
    if PRELOAD_BASE <= address < SNAPSHOT_BASE:
        return "preload"
    if SNAPSHOT_BASE <= address < 0xC00:
        return "snapshot"
    return "error"


@dataclass
class Stimulus:
    """Everything a case drives, as the model sees it."""
    inputs: dict = field(default_factory=dict)
    reset_changes: list = field(default_factory=list)
    fabric_resets: list = field(default_factory=list)
    bus: list = field(default_factory=list)
    end_cycle: int = 0

    def add(self, cycle, kind, value):
        slot = self.inputs.setdefault(cycle, {})
        if kind in slot:
            raise ValueError(f"two {kind} strobes in cycle {cycle}")
        slot[kind] = value

    def rst_n(self, time):
        value = 0
        for change_time, level_now in self.reset_changes:
            if change_time <= time:
                value = level_now
        return value

    def reset_assertions(self):
        value, times = 0, []
        for change_time, level_now in sorted(self.reset_changes):
            if value == 1 and level_now == 0:
                times.append(change_time)
            value = level_now
        return times



class Simulation:
    """Runs the core and the bus side of one case under one variant."""

    def __init__(self, stimulus, variant, decoder=None, period=CLK_PS):
        self.stimulus = stimulus
        self.variant = variant
        self.period = period
        self.core = Core(variant)
        self.core.period = period
        if decoder is not None:
            self.core.slot_hooks.append(decoder)
        self.results = [BusResult() for _ in stimulus.bus]
        self.assertions = stimulus.reset_assertions()

    def run(self):
        bus = self.bus_process()
        wake = next(bus, None)
        last_edge = self.stimulus.end_cycle + 1
        edge = 1
        while edge <= last_edge:
            if wake is not None and wake < clk_edge_time(edge, self.period):
                wake = next(bus, None)
                continue
            self.edge(edge)
            edge += 1
        if wake is not None:
            raise RuntimeError(f"bus transfers still running at the end of the case ({self.variant.name})")
        for index, pulse in enumerate(self.core.pulses):
            pulse.index = index
        return self.core.pulses, self.results

    def edge(self, edge):
        core = self.core
        time = clk_edge_time(edge, self.period)
        if self.stimulus.rst_n(time - 1) == 0:
            if not core.in_reset:
                assertion = max(t for t in self.assertions if t < time)
                for pulse in core.pulses:
                    if pulse.cycle * self.period < assertion < (pulse.cycle + 1) * self.period:
                        raise RuntimeError(f"rst_n asserted during the eq_valid pulse of cycle {pulse.cycle}")
                core.core_reset(assertion)
            for op in core.register_ops.pop(edge, []):
                op.result = ("ERROR", None)
            return
        if core.in_reset:
            core.in_reset = False
            core.active_from = edge + self.variant.reset_sync_edges
        core.clock(edge, self.stimulus.inputs.get(edge - 1, {}))

    def fabric_reset_window(self, time):
        """Time from which a window access may proceed, or raise if hresetn is low."""
        for assertion, release in self.stimulus.fabric_resets:
            if assertion < time < hclk_edge_time(release + 1):
                raise RuntimeError(f"bus transfer while hresetn is low at {time} ps")
            if hclk_edge_time(release + 1) <= time < hclk_edge_time(release + 4):
                return hclk_edge_time(release + 4)
        return time

    def fabric_reset_cut(self, start, end):
        for assertion, release in self.stimulus.fabric_resets:
            if start < assertion <= end:
                return assertion, release
        return None

    def command_pending(self, number, time):
        for earlier in range(number):
            op = self.stimulus.bus[earlier]
            result = self.results[earlier]
            if op.kind == "wr" and op.address == COMMAND and op.data & 3:
                if hclk_edge_time(result.start + 1) <= time < hclk_edge_time(result.end):
                    return True
        return False

    def bus_process(self):
        """Generator over the bus transfers, yielding the next time (ps) it needs to run at."""
        variant = self.variant
        core = self.core
        free = 0
        last_done = 0
        for number, op in enumerate(self.stimulus.bus):
            result = self.results[number]
            start = max(op.hclk, free)
            result.start = start
            address_time = hclk_edge_time(start + 1)
            yield address_time
            self.fabric_reset_window(address_time)

            kind = "register" if op.kind == "wait" else region(op.address, op.size)
            if kind == "error" or (kind == "snapshot" and op.kind != "rd"):
                result.response = "ERROR"
                free = start + 2
                result.end = free
                continue

            if kind in ("preload", "snapshot"):
                check_time = self.fabric_reset_window(address_time)
                base = start
                if check_time > address_time:
                    base = hclk_edge_after(check_time) - 1
                    yield check_time
                blocked = self.command_pending(number, check_time) or core.busy_at(check_time - variant.busy_sync_ps)
                word = (op.address & 0x3FF) // 4
                if kind == "preload" and op.kind == "wr":
                    if blocked:
                        result.response = "ERROR"
                        free = base + 2
                    else:
                        yield hclk_edge_time(base + 2)
                        core.preload_memory[word] = op.data & 0xFFFFFFFF
                        free = base + 1
                elif blocked and kind == "snapshot":
                    result.response = "ERROR"
                    free = base + 2
                else:
                    yield hclk_edge_time(base + 2)
                    memory = core.preload_memory if kind == "preload" else core.snapshot_memory
                    result.data = memory[word]
                    free = base + 3
                result.end = free
                if self.fabric_reset_cut(address_time, hclk_edge_time(free)):
                    raise RuntimeError("hresetn asserted during a window access")
                continue

            while True:
                request_time = max(hclk_edge_time(start + 2), last_done)
                effect_edge = clk_edge_after(request_time + variant.request_ps, self.period) + 1
                effect_time = clk_edge_time(effect_edge, self.period)
                done_time = effect_time + variant.ack_ps
                write = op.kind in ("wr", "sz")
                register_op = RegisterOp(write, STATUS if op.kind == "wait" else op.address, op.data)

                cut = self.fabric_reset_cut(address_time, done_time)
                if cut is not None:
                    if op.kind == "wait":
                        raise RuntimeError("hresetn asserted during a wait")
                    assertion, release = cut
                    performed = effect_time < assertion or (write and variant.cut_write_performed)
                    if performed:
                        core.register_ops.setdefault(effect_edge, []).append(register_op)
                    result.response = "ANY"
                    result.effect_edge = effect_edge if performed else None
                    last_done = done_time
                    yield max(assertion, effect_time)
                    free = release + 1
                    result.end = free
                    break

                resets = [t for t in self.assertions if address_time < t <= done_time]
                if resets and resets[0] <= effect_time:
                    result.response = "ERROR"
                    yield done_time
                    last_done = done_time
                    free = hclk_edge_after(done_time)
                    result.end = free
                    break
                if resets:
                    result.unstable = True

                core.register_ops.setdefault(effect_edge, []).append(register_op)
                yield done_time
                last_done = done_time
                response, data = register_op.result
                free = hclk_edge_after(done_time)
                result.effect_edge = effect_edge
                if op.kind != "wait":
                    result.response = response
                    result.data = data
                    result.end = free
                    break
                if response == "OKAY" and data & 1 == 0:
                    result.end = free
                    break
                if free - op.hclk > 10000:
                    raise RuntimeError("wait never saw BUSY clear")
                start = free
                address_time = hclk_edge_time(start + 1)
                yield address_time
