"""Self-test of the reference model (python3 -m model.selftest)."""

import sys

import model.gavarnie_model as gm
from model.gavarnie_model import (
    CANCEL_TAPS, CLK_PS, COMMAND, COMMAND_PASSES, EARLY_LATE, EARLY_MISSING, EXTRA_DECISION, FINAL_MISSING,
    OVERRUN, TAPS, TX_GAP, TX_SLIP, VARIANTS, RegisterOp, Simulation, Stimulus)

failures = []


def check(name, got, want):
    if got != want:
        failures.append(f"{name}: got {got}, want {want}")


def formats():
    # levels and odd factors
    check("level 0", gm.level(0), -448)
    check("level 7", gm.level(7), 448)
    check("level 4", gm.level(4), 64)
    check("level missing", gm.level(None), 0)
    check("odd 3", gm.odd_factor(3), -1)

    # slicer, including the example of the number formats section
    check("r 128 T 256", gm.slice_sample(128, 256), (128, 5))
    check("r 128 T 512", gm.slice_sample(128, 512), (128, 5))
    check("r 128 T 513", gm.slice_sample(128, 513), (127, 4))
    check("r 128 T 257", gm.slice_sample(128, 257), (128, 5))
    check("r 0 T 0", gm.slice_sample(0, 0), (0, 4))
    check("r -1 T 0", gm.slice_sample(-1, 0), (-1, 3))
    check("r 0 T 512", gm.slice_sample(0, 512), (0, 4))
    check("r 0 T 513", gm.slice_sample(0, 513), (-1, 3))
    check("r 2047 T -10^7", gm.slice_sample(2047, -10 ** 7), (8191, 7))
    check("r -2048 T 10^7", gm.slice_sample(-2048, 10 ** 7), (-8192, 0))
    check("r 384 T 512", gm.slice_sample(384, 512), (384, 7))
    check("r 384 T 513", gm.slice_sample(384, 513), (383, 6))
    check("r -384 T 512", gm.slice_sample(-384, 512), (-384, 1))
    check("r -384 T 513", gm.slice_sample(-384, 513), (-385, 0))
    for threshold in range(-3, 4):
        low = 128 * threshold
        check(f"threshold {threshold} at", gm.slice_sample(low, 512)[1], threshold + 4)
        check(f"threshold {threshold} below", gm.slice_sample(low, 513)[1], threshold + 3)

    # error and increment
    check("e10 of -64", gm.error10(128, 5), -2)
    check("e10 of -48", gm.error10(16, 4), -1)
    check("e10 of -47", gm.error10(17, 4), -1)
    check("e10 of +15", gm.error10(79, 4), 0)
    check("e10 of +16", gm.error10(80, 4), 1)
    check("e10 largest", gm.error10(8191, 0), 270)
    check("e10 smallest", gm.error10(-8192, 7), -270)
    check("step 0", gm.increment(1, 7, 0), 448)
    check("step 1", gm.increment(1, 7, 1), 224)
    check("step 9", gm.increment(1, 7, 9), 1)
    check("step 10", gm.increment(1, 7, 10), 0)
    check("step 9 negative", gm.increment(-1, 7, 9), -1)
    check("step 15 largest", gm.increment(270, 7, 15), 4)
    check("step 15 of 61", gm.increment(61, 7, 15), 1)
    check("step 15 missing", gm.increment(270, None, 15), 0)
    check("step 4 negative level", gm.increment(3, 0, 4), -84)
    check("saturate high", gm.update_tap(131071, 1, 7, 0), 131071)
    check("saturate low", gm.update_tap(-131072, -1, 7, 0), -131072)
    check("sat14", gm.saturate(9000, 14), 8191)

    # register and window words
    check("delay 5", gm.clamp_delay(5), 16)
    check("delay 1023", gm.clamp_delay(1023), 1000)
    check("delay 600", gm.clamp_delay(600), 600)
    check("preload top", gm.preload_tap(0x0001FFFF), 131071)
    check("preload sign", gm.preload_tap(0x00020000), -131072)
    check("preload high bits", gm.preload_tap(0x12345678), 0x05678)
    check("preload -1", gm.preload_tap(0xFFFFFFFF), -1)
    check("snapshot -1", gm.snapshot_word(-1), 0xFFFFFFFF)
    check("wrap", gm.wrap(0x3FFFF, 18), -1)


def scenario(events, setup=None, end=None, variant=VARIANTS[0]):
    stimulus = Stimulus()
    stimulus.reset_changes = [(10 * CLK_PS + 1000, 1)]
    for cycle, kind, value in events:
        stimulus.add(cycle, kind, value)
    stimulus.end_cycle = end or max(cycle for cycle, _, _ in events) + 40
    simulation = Simulation(stimulus, variant)
    core = simulation.core
    if setup:
        setup(core)
    pulses, _ = simulation.run()
    return core, pulses


def scenarios():
    # RUN set by the reset, so the strobe in the first cycle after the release is sample 0
    core, pulses = scenario([(9, "rx", 100), (10, "rx", 300), (22, "rx", 5)])
    check("sample 0 at release", [(pulse.sample, pulse.cycle) for pulse in pulses], [(0, 15), (1, 27)])

    # latency, first output and overrun
    core, pulses = scenario([(100, "rx", 300), (111, "rx", 5), (123, "rx", -7), (134, "rx", 9)])
    check("pulse cycles", [pulse.cycle for pulse in pulses], [105, 128])
    check("first output", (pulses[0].eq, pulses[0].decision), (300, 6))
    check("overrun flag", core.flags >> OVERRUN & 1, 1)
    check("sigma after drops", core.sigma, 4)

    # a stopped modulator inserts a missing symbol every 20 edges
    core, _ = scenario([(100, "tx", 3), (112, "tx", 4)], end=160)
    check("gap count", core.transmit_index, 2 + (160 + 1 - 113) // 20)
    check("gap flag", core.flags >> TX_GAP & 1, 1)
    check("gap symbol", core.history.get(2, "none"), None)
    core, _ = scenario([(100, "tx", 3), (119, "tx", 4)], end=125)
    check("strobe 19 cycles later", core.transmit_index, 2)
    core, _ = scenario([(100, "tx", 3), (120, "tx", 4)], end=125)
    check("strobe at the 20th edge", (core.transmit_index, core.flags >> TX_GAP & 1), (2, 0))

    # slip forward with floor, then backward
    events = [(100 + 12 * n, "rx", 0) for n in range(6)]
    core, _ = scenario(events + [(101, "tx", 1)], end=160)
    check("forward slip index", (core.transmit_index, core.floor), (5, 5))
    check("slip flag", core.flags >> TX_SLIP & 1, 1)
    events = [(100 + 12 * n, "rx", 0) for n in range(3)] + [(90 + 3 * n, "tx", 2) for n in range(4)]
    core, _ = scenario(events, end=126)
    check("backward slip index", core.transmit_index, 1)

    # a transmit strobe on the slot-start edge is written after the slip check
    events = [(100 + 12 * n, "rx", 0) for n in range(4)] + [(100 + 12 * n, "tx", 2) for n in range(4)]
    core, _ = scenario(events + [(90, "tx", 1)], end=140)
    check("strobe on slot start", (core.transmit_index, core.flags >> TX_SLIP & 1), (5, 0))

    # decision windows at the shortest spacing
    events = [(100 + 12 * n, "rx", 0) for n in range(17)]
    slot12 = 100 + 12 * 12
    events += [(slot12 + 5, "de", 1), (slot12 + 17, "df", 2)]
    events += [(slot12 + 12 + 10, "de", 2)]
    events += [(slot12 + 24 + 11, "de", 3), (slot12 + 24 + 12, "de", 4)]
    events += [(slot12 + 48 + 1, "de", 5)]
    core, _ = scenario(events)
    check("early on time", core.early_on_time, {1: 2})
    check("early late", core.early, {1: 2, 2: 3})
    check("early discarded", sorted(core.early_seen), [1, 2, 3])
    check("early late flag", core.flags >> EARLY_LATE & 1, 1)
    check("extra flag", core.flags >> EXTRA_DECISION & 1, 1)
    check("negative final ignored", core.final, {})

    # an early strobe in the cycle of eq_valid still belongs to the previous sample
    events = [(100 + 12 * n, "rx", 0) for n in range(15)]
    events += [(100 + 12 * 13 + 5, "de", 6)]
    core, _ = scenario(events)
    check("early at edge 5", core.early_seen, {0})

    # early missing is found at the next slot's edge 0, where a strobe still counts as arrived
    events = [(100 + 12 * n, "rx", 0) for n in range(14)]
    next_slot = 100 + 12 * 13
    core, _ = scenario(events, end=next_slot)
    check("early missing at edge 0", core.flags >> EARLY_MISSING & 1, 1)
    core, _ = scenario(events + [(next_slot, "de", 3)], end=next_slot + 10)
    check("early at edge 0", (core.flags >> EARLY_MISSING & 1, core.flags >> EARLY_LATE & 1), (0, 1))
    core, _ = scenario(events + [(next_slot + 1, "de", 3)], end=next_slot + 10)
    check("early at edge 1", (core.flags >> EARLY_MISSING & 1, core.flags >> EARLY_LATE & 1), (1, 1))

    # canceller tap 0 at unity gain sees s(n - D)
    events = [(100 + 12 * n, "rx", 500) for n in range(40)] + [(103 + 12 * n, "tx", 7) for n in range(40)]

    def unity(core):
        core.taps[0] = 65536
    core, pulses = scenario(events, unity)
    check("echo arrives at n = D", [pulse.eq for pulse in pulses[15:18]], [500, 52, 52])

    # the last canceller tap sees s(n - D - 143)
    events = [(100 + 12 * n, "rx", 500) for n in range(170)] + [(103 + 12 * n, "tx", 7) for n in range(170)]

    def last_tap(core):
        core.taps[CANCEL_TAPS - 1] = 65536
    core, pulses = scenario(events, last_tap)
    check("echo on the last canceller tap", [pulse.eq for pulse in pulses[157:161]], [500, 500, 52, 52])

    # the final decision taken in slot n updates in the pass of slot n + 2
    events = [(100 + 12 * n, "rx", 1000) for n in range(240)] + [(103 + 12 * n, "tx", 7) for n in range(240)]
    events += [(100 + 12 * 225 + 6, "df", 0)]

    def adapt(core):
        core.adapt = 1
        core.step = 5
    core, pulses = scenario(events, adapt)
    e10 = gm.error10(1000, 0)
    check("one update", core.updates, 1)
    check("update slot", [pulse.eq for pulse in pulses[225:230]], [1000] * 4 + [922])
    check("canceller tap 0 update", core.taps[0], gm.increment(e10, 7, 5))
    check("canceller taps updated", sum(1 for tap in core.taps[:CANCEL_TAPS] if tap), 18)
    check("final missing", core.flags >> FINAL_MISSING & 1, 1)
    check("feedback tap untouched", core.taps[CANCEL_TAPS], 0)


def commands():
    # Feedback words stay zero, because undefined decisions of a preload in traffic would feed back
    taps = [index - 96 if index < CANCEL_TAPS else 0 for index in range(TAPS)]
    words = [tap & 0xFFFFFFFF for tap in taps]

    def command_at(edge, bits, run=1):
        def setup(core):
            core.run = run
            core.preload_memory[:TAPS] = words
            core.taps = [3 * index for index in range(TAPS)]
            core.register_ops[edge] = [RegisterOp(True, COMMAND, bits)]
        return setup

    # With RUN cleared the rotate-only passes start one edge after the take
    last_pass = 51 + 12 * (COMMAND_PASSES - 1)
    core, pulses = scenario([], command_at(50, 1, run=0), end=last_pass + 30)
    check("rotate passes", core.passes, COMMAND_PASSES)
    check("preload busy", core.busy_history[1:], [(50 * CLK_PS, 1), ((last_pass + 11) * CLK_PS, 0)])
    check("preload taps", core.taps, taps)
    check("no pulses without RUN", pulses, [])

    # In traffic the command owns the sample passes that start after the take, here slots 9 to 26
    events = [(100 + 12 * n, "rx", 0) for n in range(40)]
    last_pass = 101 + 12 * (9 + COMMAND_PASSES - 1)
    core, pulses = scenario(events, command_at(205, 2))
    check("snapshot busy", core.busy_history[1:], [(205 * CLK_PS, 1), ((last_pass + 11) * CLK_PS, 0)])
    check("snapshot words", core.snapshot_memory[:TAPS], [3 * index for index in range(TAPS)])
    check("snapshot leaves outputs", sum(1 for pulse in pulses if pulse.eq is None), 0)
    core, pulses = scenario(events, command_at(205, 1))
    undefined = [pulse.sample for pulse in pulses if pulse.eq is None]
    check("preload in traffic", undefined, list(range(10, 10 + COMMAND_PASSES)))
    check("preload in traffic taps", core.taps, taps)

    # a second command while BUSY is 1 is refused
    second = RegisterOp(True, COMMAND, 1)

    def twice(core):
        command_at(50, 2, run=0)(core)
        core.register_ops[100] = [second]
    core, _ = scenario([], twice, end=400)
    check("command while busy", (second.result, core.taps[:2]), (("ERROR", None), [0, 3]))


def variants_agree():
    names = {variant.name for variant in VARIANTS}
    check("variants named", len(names), len(VARIANTS))


def broken_slicer(sample, total):
    """The slicer that decides from the unrounded difference, as a known bad input."""
    s = 1024 * sample - total
    return gm.saturate((s + 512) >> 10, 14), max(0, min(7, (s >> 17) + 4))


def main():
    if "--broken" in sys.argv:
        gm.slice_sample = broken_slicer
    formats()
    scenarios()
    commands()
    variants_agree()
    for failure in failures:
        print("FAIL", failure)
    print(f"model self-test: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
