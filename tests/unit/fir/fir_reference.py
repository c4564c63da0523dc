#!/usr/bin/env python3
import argparse
import json
import math
import random
import sys
from pathlib import Path

MODEL_DIRECTORY = Path(__file__).resolve().parents[3] / "model"

HISTORY_SLOTS = 1536
BINS = 256
TAPS = 6
HOP_SAMPLES = 128
HOP_MIN_CYCLES = 704
PASS_CYCLES = 512
P_MAX = 12

# event kinds of the testbench
SAMPLE = 0
ENABLE = 1
RESTART = 2
COEFFICIENT = 3
HISTORY = 4
END = 9


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


# HISTORY LAYOUT

def slot_place(slot):
    block = slot // 256
    return block % 3, block // 3, slot % 256


def memory_write(memory, slot, sample):
    index, upper, word = slot_place(slot)
    shift = 24 * upper
    memory[index][word] = (memory[index][word] & ~(0xFFFFFF << shift)) | (sample << shift)


def history_word(memory, word):
    return memory[0][word] | (memory[1][word] << 48) | (memory[2][word] << 96)


def word_taps(word, block_b):
    blocks = [(word >> (48 * (b % 3) + 24 * (b // 3))) & 0xFFFFFF for b in range(6)]
    return [blocks[(block_b - m) % 6] for m in range(TAPS)]


def coefficient_word(coefficients, word):
    value = 0
    for field in range(3):
        value |= (coefficients[word + 256 * field] & 0x3FFF) << (14 * field)
    return value


def word_coefficients(coefficients, k):
    low = coefficient_word(coefficients, k)
    high = coefficient_word(coefficients, 255 - k)
    taps = []
    for m in range(TAPS):
        if m < 3:
            taps.append(signed(low >> (14 * m), 14))
        else:
            taps.append(signed(high >> (14 * (5 - m)), 14))
    return taps


# FIR ARITHMETIC

def fir_bin(samples, coefficients):
    acc_i = 0
    acc_q = 0
    for sample, coefficient in zip(samples, coefficients):
        acc_i += coefficient * signed(sample, 12)
        acc_q += coefficient * signed(sample >> 12, 12)
    return sat16((acc_i + 256) >> 9), sat16((acc_q + 256) >> 9), acc_i, acc_q


def prototype_tap(coefficients, n):
    return coefficients[n] if n < 768 else coefficients[1535 - n]


def fir_frame(memory, session_samples, frame_number, coefficients):
    """Bins 255 down to 0, from the memory layout and from the plan's sum."""
    outputs = []
    saturated = [0, 0]                # high, low
    blocks = set()
    slot_s = frame_number % HISTORY_SLOTS
    for k in range(BINS - 1, -1, -1):
        word = history_word(memory, (slot_s - k) % 256)
        block_b = ((slot_s - k) % HISTORY_SLOTS) // 256
        blocks.add(block_b)
        u_i, u_q, acc_i, acc_q = fir_bin(word_taps(word, block_b), word_coefficients(coefficients, k))

        direct_i = 0
        direct_q = 0
        for m in range(TAPS):
            sample = session_samples[frame_number - k - 256 * m]
            coefficient = prototype_tap(coefficients, k + 256 * m)
            direct_i += coefficient * signed(sample, 12)
            direct_q += coefficient * signed(sample >> 12, 12)
        if (direct_i, direct_q) != (acc_i, acc_q):
            raise AssertionError(f"layout and direct sum differ at bin {k}")
        if not (-2**27 <= acc_i < 2**27 and -2**27 <= acc_q < 2**27):
            raise AssertionError(f"sum of bin {k} exceeds 28 bits")

        for u, acc in ((u_i, acc_i), (u_q, acc_q)):
            if u != (acc + 256) >> 9:
                saturated[u < 0] += 1
        outputs.append([u_i, u_q])
    return outputs, saturated, sorted(blocks)


# SCENARIO

class Scenario:

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.events = []
        self.samples = []             # (port cycle, {q, i})
        self.enable_changes = []      # (cycle, value)
        self.restarts = []

    def event(self, cycle, kind, a=0, b=0, c=0):
        self.events.append((cycle, kind, a, b, c))

    def stream(self, start, count, gaps, value):
        cycle = start
        for n in range(count):
            self.samples.append((cycle, value()))
            cycle += gaps[n % len(gaps)] if isinstance(gaps, list) else gaps()
        return cycle

    def restart(self, cycle):
        self.restarts.append(cycle)
        self.event(cycle, RESTART)

    def enable(self, cycle, value):
        self.enable_changes.append((cycle, value))
        self.event(cycle, ENABLE, value)


def random_sample(rng, low, high):
    return lambda: ((rng.randint(low, high) & 0xFFF) << 12) | (rng.randint(low, high) & 0xFFF)


def extreme_sample(rng):
    values = [-2048, -2047, 2046, 2047]
    return lambda: ((rng.choice(values) & 0xFFF) << 12) | (rng.choice(values) & 0xFFF)


def windowed_prototype():
    """A 1536-tap low-pass for 256 bins, each branch summing to about 8192."""
    taps = []
    for n in range(768):
        t = n - 767.5
        window = 0.5 - 0.5 * math.cos(2 * math.pi * (n + 0.5) / 1536)
        taps.append(window * math.sin(math.pi * t / 256) / (math.pi * t / 256))
    scale = 8192 / (2 * sum(taps) / 256)
    return [max(-8192, min(8191, round(x * scale))) for x in taps]


def capture(scenario):
    """Sample numbers, slots and frames as the capture unit and sequencer see them."""
    enable_at = {}
    for cycle, value in scenario.enable_changes:
        enable_at[cycle] = value
    restart_cycles = set(scenario.restarts)
    change_cycles = sorted(set(enable_at) | restart_cycles)

    captured = []                     # (registered cycle, session, c, slot, full, sample)
    frames = []
    overruns = []
    enabled = 0
    session = -1
    count = 0
    last_frame = -10**9
    change_index = 0
    for port_cycle, sample in scenario.samples:
        registered = port_cycle + 1
        while change_index < len(change_cycles) and change_cycles[change_index] <= registered:
            cycle = change_cycles[change_index]
            if cycle in enable_at:
                enabled = enable_at[cycle]
            if cycle in restart_cycles:
                session += 1
                count = 0
            change_index += 1
        if not enabled:
            continue
        slot = count % HISTORY_SLOTS
        full = count >= HISTORY_SLOTS - 1
        captured.append((registered, session, count, slot, int(full), sample))
        if full and slot % HOP_SAMPLES == HOP_SAMPLES - 1:
            start = registered + 1
            if start - last_frame >= HOP_MIN_CYCLES:
                frames.append({"cycle": start, "session": session, "number": count, "slot": slot})
                last_frame = start
            else:
                overruns.append([start, slot])
        count += 1
    return captured, frames, overruns


def build(seed):
    scenario = Scenario(seed)
    rng = scenario.random
    coefficient_ops = []              # (issue cycle, write, tap, value)

    def load(start, values):
        for tap, value in enumerate(values):
            coefficient_ops.append((start + 6 * tap, 1, tap, value))
        return start + 6 * len(values)

    # first session: FM pace, moderate random coefficients
    scenario.restart(20)
    scenario.enable(21, 1)
    end = scenario.stream(30, HISTORY_SLOTS + 13 * HOP_SAMPLES, [5, 6], random_sample(rng, -2048, 2047))
    loaded = load(40, [rng.randint(-4096, 4095) for _ in range(768)])
    for n in range(50):
        coefficient_ops.append((loaded + 10 + 12 * n, 0, rng.randrange(768), 0))

    # capture off while the stream goes on, then a session with full-scale
    # data whose restart and enable come with its first sample
    last_sample = scenario.samples[-1][0]
    scenario.enable(last_sample + 4, 0)
    end = scenario.stream(end, 180, [6, 5], random_sample(rng, -2048, 2047))
    restart = end + 1
    scenario.restart(restart)
    scenario.enable(restart, 1)
    end = scenario.stream(end, HISTORY_SLOTS + 12 * HOP_SAMPLES + 100, [5, 6], extreme_sample(rng))
    load(restart + 20, [rng.choice([-8192, -8191, 8190, 8191]) for _ in range(768)])

    # third session: restarted with a sample while capture stays on, gaps
    # of 5 and 6 with overruns, a pause in capture while the stream goes
    # on, and a windowed-sinc prototype
    _, frames, _ = capture(scenario)
    restart = frames[-1]["cycle"] + 600
    scenario.restart(restart)
    gaps = lambda: rng.choice([5, 5, 6])
    end = scenario.stream(restart - 1, 1700, gaps, random_sample(rng, -300, 300))
    pause = scenario.samples[-1][0] + 3
    scenario.enable(pause, 0)
    end = scenario.stream(end, 60, gaps, random_sample(rng, -2048, 2047))
    scenario.enable(scenario.samples[-1][0] + 3, 1)
    end = scenario.stream(end, HISTORY_SLOTS + 16 * HOP_SAMPLES - 1700, gaps, random_sample(rng, -2048, 2047))
    load(restart + 100, windowed_prototype())
    finish = end + 1200

    captured, frames, overruns = capture(scenario)

    # coefficient accesses around every frame, at both ends of the first
    # pass of each session
    for index, frame in enumerate(frames):
        start = frame["cycle"]
        following = frames[index + 1]["cycle"] if index + 1 < len(frames) else finish
        offsets = sorted(rng.sample(range(1, PASS_CYCLES), rng.randint(2, 5)))
        if index == 0 or frames[index - 1]["session"] != frame["session"]:
            offsets = [0] + offsets + [PASS_CYCLES]
        idle = [600, 650]
        for offset in offsets + idle:
            if start + offset < following - 20:
                coefficient_ops.append((start + offset, *random_access(rng, frame["session"])))
        if index + 1 < len(frames):
            coefficient_ops.append((following - 1, *random_access(rng, frame["session"], write=True)))
            coefficient_ops.append((following - 30, *random_access(rng, frame["session"], write=True)))

    coefficient_ops.sort(key=lambda op: op[0])
    starts = [frame["cycle"] for frame in frames]
    previous = None
    for op in coefficient_ops:
        if any(start <= op[0] <= start + PASS_CYCLES for start in starts):
            continue
        if previous is not None:
            assert op[0] - previous[0] >= (3 if previous[1] else 6), f"accesses too close at cycle {op[0]}"
        previous = op
    for cycle, write, tap, value in coefficient_ops:
        scenario.event(cycle, COEFFICIENT, write, tap, value & 0x3FFF)

    # history reads of slots that are settled around the read
    writes = {}
    for registered, _, _, slot, _, sample in captured:
        writes.setdefault(slot, []).append((registered, sample))
    history_reads = []
    cycle = 100
    while cycle < finish - 100:
        cycle += rng.randint(40, 90)
        for _ in range(20):
            slot = rng.randrange(HISTORY_SLOTS)
            before = [w for w in writes.get(slot, []) if w[0] <= cycle - 30]
            near = [w for w in writes.get(slot, []) if cycle - 30 < w[0] < cycle + 30]
            if before and not near:
                history_reads.append((cycle, slot, before[-1][1]))
                scenario.event(cycle, HISTORY, slot)
                break

    for port_cycle, sample in scenario.samples:
        scenario.event(port_cycle, SAMPLE, sample & 0xFFF, sample >> 12)
    scenario.event(finish, END)
    scenario.events.sort(key=lambda e: (e[0], e[1]))
    return scenario, captured, frames, overruns, coefficient_ops, history_reads


def random_access(rng, session, write=None):
    # write values in the range of the session's own load
    if write is None:
        write = rng.random() < 0.6
    if not write:
        return 0, rng.randrange(768), 0
    if session == 1:
        value = rng.choice([-8192, -8191, 8190, 8191])
    elif session == 2:
        value = rng.randint(-500, 500)
    else:
        value = rng.randint(-4096, 4095)
    return 1, rng.randrange(768), value


def model_frame(model, memory, slot_s, coefficients):
    """The project model's FIR on the same history, bins 255 down to 0."""
    rows = []
    for slot in range(HISTORY_SLOTS):
        index, upper, word = slot_place(slot)
        sample = (memory[index][word] >> (24 * upper)) & 0xFFFFFF
        rows.append((signed(sample, 12), signed(sample >> 12, 12)))
    u_i, u_q = model.fir_frame(rows, coefficients, slot_s)
    return [[int(u_i[k]), int(u_q[k])] for k in range(BINS - 1, -1, -1)]


def expectations(captured, frames, coefficient_ops):
    sys.path.insert(0, str(MODEL_DIRECTORY))
    import nyanza_model
    memory = [[0] * 256 for _ in range(3)]
    coefficients = [0] * 768
    sessions = {}
    for _, session, count, _, _, sample in captured:
        sessions.setdefault(session, []).append(sample)

    coefficient_reads = []
    op_index = 0
    write_index = 0
    results = []
    saturated_by_session = {}
    blocks_seen = set()
    for frame in frames:
        while op_index < len(coefficient_ops) and coefficient_ops[op_index][0] < frame["cycle"]:
            _, write, tap, value = coefficient_ops[op_index]
            if write:
                coefficients[tap] = signed(value, 14)
            coefficient_reads.append(coefficients[tap])
            op_index += 1
        while write_index < len(captured) and captured[write_index][0] < frame["cycle"]:
            memory_write(memory, captured[write_index][3], captured[write_index][5])
            write_index += 1
        outputs, saturated, blocks = fir_frame(memory, sessions[frame["session"]], frame["number"], coefficients)
        if outputs != model_frame(nyanza_model, memory, frame["slot"], coefficients):
            raise AssertionError(f"reference and project model differ in the frame of cycle {frame['cycle']}")
        counts = saturated_by_session.setdefault(frame["session"], [0, 0])
        counts[0] += saturated[0]
        counts[1] += saturated[1]
        blocks_seen.update(blocks)
        results.append(outputs)
    while op_index < len(coefficient_ops):
        _, write, tap, value = coefficient_ops[op_index]
        if write:
            coefficients[tap] = signed(value, 14)
        coefficient_reads.append(coefficients[tap])
        op_index += 1
    return results, coefficient_reads, saturated_by_session, sorted(blocks_seen)


def generate(directory, seed):
    directory.mkdir(parents=True, exist_ok=True)
    scenario, captured, frames, overruns, coefficient_ops, history_reads = build(seed)
    results, coefficient_reads, saturated, blocks = expectations(captured, frames, coefficient_ops)
    with open(directory / "events.txt", "w") as handle:
        for event in scenario.events:
            handle.write(" ".join(str(field) for field in event) + "\n")
    expected = {
        "captured": [[c[0], c[3], c[4]] for c in captured],
        "frames": frames,
        "overruns": overruns,
        "outputs": results,
        "coefficient_ops": [list(op) for op in coefficient_ops],
        "coefficient_reads": coefficient_reads,
        "history_reads": [list(r) for r in history_reads],
    }
    with open(directory / "expected.json", "w") as handle:
        json.dump(expected, handle)
    print(f"{len(frames)} frames, {len(overruns)} overruns, {len(coefficient_ops)} coefficient accesses, "
          f"{len(history_reads)} history reads, blocks B {blocks}")
    for session, (high, low) in sorted(saturated.items()):
        print(f"session {session}: {high} outputs saturated high, {low} low")


# CHECK

def parse_log(path):
    log = {key: [] for key in "VFORWAKCH"}
    log.update(OVERRUN=[], ERROR=[], END=[], LANES=[])
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "ERROR":
                log["ERROR"].append(line.strip())
            elif fields[0] in log:
                log[fields[0]].append([int(x) for x in fields[1:]])
            else:
                log["ERROR"].append(f"unknown log line: {line.strip()}")
    return log


class Checker:

    def __init__(self, name):
        self.name = name
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def check_log(expected, path):
    log = parse_log(path)
    checker = Checker(path)
    expect = checker.expect
    expect(log["END"] and log["END"][-1][1] == 0, "testbench did not finish cleanly")
    for line in log["ERROR"][:10]:
        expect(False, line)

    # capture
    expect(log["V"] == expected["captured"],
           f"captured samples differ ({len(log['V'])} logged, {len(expected['captured'])} expected)")

    # frames
    frames = expected["frames"]
    expect(log["F"] == [[f["cycle"], f["slot"]] for f in frames], "frame starts differ")
    expect(log["OVERRUN"] == expected["overruns"], "overruns differ")
    starts = [f["cycle"] for f in frames]

    # history reads of the FIR
    reads = {cycle: address for cycle, address in log["R"]}
    read_cycles = sorted(reads)
    expect(all(b - a >= 2 for a, b in zip(read_cycles, read_cycles[1:])), "FIR reads in consecutive cycles")
    wanted = {}
    for f in frames:
        for j in range(BINS):
            wanted[f["cycle"] + 1 + 2 * j] = (f["slot"] - 255 + j) % 256
    expect(reads == wanted, "FIR history reads differ in cycle or address")

    # sample writes
    write_cycles = {}
    for cycle, memory, word, upper in log["W"]:
        write_cycles.setdefault(cycle, []).append((memory, word, upper))
    for cycle in write_cycles:
        expect(cycle not in reads and len(write_cycles[cycle]) == 1, f"history write collides in cycle {cycle}")
    used = set()
    for registered, slot, _ in expected["captured"]:
        place = slot_place(slot)
        place = (place[0], place[2], place[1])
        hits = [c for c in (registered, registered + 1) if place in write_cycles.get(c, [])]
        if expect(len(hits) == 1, f"sample of cycle {registered} (slot {slot}) not written within two cycles"):
            used.add(hits[0])
    expect(used == set(write_cycles), "history writes without a sample")
    for cycle, memory, word in log["A"]:
        expect(cycle not in reads and cycle not in write_cycles, f"host history read collides in cycle {cycle}")

    # coefficient memory
    pass_reads = {}
    for start in starts:
        for t in range(PASS_CYCLES):
            j = t // 2
            pass_reads[start + 1 + t] = j if t % 2 else 255 - j
    coefficient_access = {cycle: (write, address) for cycle, write, address in log["K"]}
    for cycle, address in pass_reads.items():
        expect(coefficient_access.get(cycle) == (0, address), f"coefficient read of the pass wrong in cycle {cycle}")
    host_cycles = sorted(set(coefficient_access) - set(pass_reads))
    for cycle in host_cycles:
        inside = any(start <= cycle <= start + PASS_CYCLES for start in starts)
        expect(not inside, f"host coefficient access inside a pass in cycle {cycle}")

    # host coefficient accesses
    ops = expected["coefficient_ops"]
    acks = log["C"]
    expect(len(acks) == len(ops), f"{len(acks)} coefficient acknowledges for {len(ops)} accesses")
    waited = 0
    for ack, op, value in zip(acks, ops, expected["coefficient_reads"]):
        index, issue, done, write, address, rdata = ack
        expect((write, address) == (op[1], op[2]), f"coefficient access {index} out of order")
        if not write:
            expect(rdata == value, f"coefficient read {index} of tap {address}: {rdata}, expected {value}")
        pass_of_issue = [s for s in starts if s <= op[0] <= s + PASS_CYCLES]
        if pass_of_issue:
            waited += 1
            expect(done > pass_of_issue[0] + PASS_CYCLES,
                   f"coefficient access {index} issued in a pass completed in cycle {done}")
        else:
            expect(issue == op[0] and done - issue <= 4,
                   f"coefficient access {index} outside a pass took {issue}..{done} for issue {op[0]}")

    # host history reads
    history = log["H"]
    expect(len(history) == len(expected["history_reads"]), "history read count differs")
    for read, (issue, slot, value) in zip(history, expected["history_reads"]):
        index, issued, done, read_slot, rdata = read
        expect(read_slot == slot and rdata == value,
               f"history read {index} of slot {slot}: {rdata:06x}, expected {value:06x}")
        expect(issued == issue and done - issued <= 8, f"history read {index} took {issued}..{done}")

    # FIR stream
    outputs = log["O"]
    expect(len(outputs) == BINS * len(frames), f"{len(outputs)} FIR outputs for {len(frames)} frames")
    latencies = set()
    mismatches = 0
    for n, (cycle, first, u_i, u_q) in enumerate(outputs[:BINS * len(frames)]):
        frame, j = divmod(n, BINS)
        latencies.add(cycle - starts[frame] - 1 - 2 * j)
        expect(first == (j == 0), f"out_first wrong at frame {frame} output {j}")
        if [u_i, u_q] != expected["outputs"][frame][j]:
            mismatches += 1
            if mismatches <= 5:
                expect(False, f"frame {frame} bin {255 - j}: ({u_i}, {u_q}), "
                              f"expected {tuple(expected['outputs'][frame][j])}")
    expect(mismatches == 0, f"{mismatches} FIR outputs differ")
    expect(len(latencies) == 1, f"FIR latency varies: {sorted(latencies)}")
    latency = min(latencies) if latencies else None
    if latency is not None:
        expect(latency <= P_MAX, f"FIR latency P = {latency} exceeds {P_MAX}")

    usage = {
        "history FIR reads": len(log["R"]),
        "history sample writes": len(log["W"]),
        "history host reads": len(log["A"]),
        "coefficient FIR reads": len(pass_reads),
        "coefficient host accesses": len(host_cycles),
        "coefficient accesses that waited for a pass": waited,
    }
    return checker, latency, usage, [o[2:] for o in outputs]


def check(directory, logs):
    with open(directory / "expected.json") as handle:
        expected = json.load(handle)
    failed = False
    streams = []
    for path in logs:
        checker, latency, usage, stream = check_log(expected, path)
        streams.append(stream)
        lanes = parse_log(path)["LANES"]
        label = f"{path} (FIR_LANES {lanes[0][0] if lanes else '?'})"
        if checker.failures:
            failed = True
            print(f"FAIL {label}")
            for failure in checker.failures[:20]:
                print(f"  {failure}")
        else:
            print(f"PASS {label}: P = {latency}, " + ", ".join(f"{k} {v}" for k, v in usage.items()))
    if any(stream != streams[0] for stream in streams[1:]):
        failed = True
        print("FAIL FIR outputs differ between lane counts")
    if not logs:
        failed = True
        print("FAIL no log given")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    generate_command = commands.add_parser("generate")
    generate_command.add_argument("directory", type=Path)
    generate_command.add_argument("--seed", type=int, default=1)
    check_command = commands.add_parser("check")
    check_command.add_argument("directory", type=Path)
    check_command.add_argument("logs", nargs="*", type=Path)
    arguments = parser.parse_args()
    if arguments.command == "generate":
        generate(arguments.directory, arguments.seed)
        return 0
    return check(arguments.directory, arguments.logs)


if __name__ == "__main__":
    sys.exit(main())
