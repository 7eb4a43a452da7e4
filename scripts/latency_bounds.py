#!/usr/bin/env python3
# ============================================================================
# latency_bounds.py
# Queue bounds of the publish wire and one engine side
# ============================================================================
import argparse
import math
import random
import subprocess
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Fixed figures
# ----------------------------------------------------------------------------

NS_PER_BYTE      = 8.0
ENGINE_NS        = 1000.0 / 93.75
PORT_RATE        = 2.0e6 * 6           # records/s over every live port
TWO_DELTA_SHARE  = 0.067               # inserts and deletes, two deltas each
UNLOADED_PATH_NS = 666                 # sum of the unloaded steps (10.7)

FEED_OVERHEAD    = 62                  # preamble to FCS without records
FEED_MINIMUM     = 72                  # 64-byte frame and its preamble
FEED_GAP         = (12, 20)            # testbench inter-frame gap, bytes

PUBLISH_OVERHEAD = 74                  # preamble, headers, FCS and gap
PUBLISH_MAXIMUM  = 20
COUNT_FIXED_NS   = 24 * NS_PER_BYTE

READ_CYCLES      = 11
UPDATE_CYCLES    = 6
REFRESH_DELTAS   = 22
WIRE_CAPACITY    = 20 / ((PUBLISH_OVERHEAD + 10 * 20) * NS_PER_BYTE * 1e-9)

RECORDS          = 204000
SEED             = 42
REPEATS          = 20
SWEEP_SPLITS     = (50, 52, 54, 56, 58, 60)


def percentile(values, fraction):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, math.ceil(fraction * len(ordered)) - 1))
    return ordered[index]


# ----------------------------------------------------------------------------
# Traffic generator
# ----------------------------------------------------------------------------

# Frame starts of each live port are a Poisson process at its share of
# 12 M records/s, and a frame waits on its feed wire behind the one before,
# as the testbench transmitters do. Records are released at the last byte.
def feed_records(random_source, ports, per_frame, records):
    port_rate = PORT_RATE / ports
    mean_ns = per_frame / port_rate * 1e9
    scheduled = [random_source.expovariate(1.0 / mean_ns) for _ in range(ports)]
    wire_free = [0.0] * ports
    released = []
    sent = 0
    while sent < records:
        port = min(range(ports), key=lambda index: scheduled[index])
        count = min(per_frame, records - sent)
        start = max(scheduled[port], wire_free[port])
        length = max(FEED_MINIMUM, FEED_OVERHEAD + 16 * count) * NS_PER_BYTE
        end = start + length - NS_PER_BYTE
        wire_free[port] = start + length + random_source.randint(*FEED_GAP) * NS_PER_BYTE
        for _ in range(count):
            released.append(end)
        sent += count
        scheduled[port] += random_source.expovariate(1.0 / mean_ns)
    released.sort()
    return released


def port_of(instrument, split):
    if split == 50:
        return instrument & 1
    return 0 if instrument % 5 < 3 else 1


# ----------------------------------------------------------------------------
# Ideal publish port
# ----------------------------------------------------------------------------

# A frame starts when the port is idle and a delta is queued, and takes every
# delta that has arrived 24 bytes into it, up to 20. A record is timed to the
# start of the frame that carries its first delta.
def publish_wire(arrivals):
    latencies = []
    head = 0
    free = 0.0
    busy_ns = 0.0
    while head < len(arrivals):
        start = max(free, arrivals[head][0])
        cutoff = start + COUNT_FIXED_NS
        taken = 0
        while head < len(arrivals) and taken < PUBLISH_MAXIMUM and arrivals[head][0] <= cutoff:
            time, first = arrivals[head]
            if first:
                latencies.append(start - time)
            head += 1
            taken += 1
        length = (PUBLISH_OVERHEAD + 10 * taken) * NS_PER_BYTE
        busy_ns += length
        free = start + length
    return latencies, busy_ns


def wire_case(seed, ports, per_frame, split, records):
    random_source = random.Random(seed)
    released = feed_records(random_source, ports, per_frame, records)
    queues = ([], [])
    for time in released:
        instrument = random_source.randrange(512)
        queue = queues[port_of(instrument, split)]
        queue.append((time, True))
        if random_source.random() < TWO_DELTA_SHARE:
            queue.append((time, False))
    results = []
    span = released[-1] - released[0]
    for queue in queues:
        latencies, busy_ns = publish_wire(queue)
        results.append((percentile(latencies, 0.999), busy_ns / span, latencies))
    return results


# Publish wire of the heavier port at a split of instruments, by traffic
def sweep_case(seed, per_frame, split):
    random_source = random.Random(seed)
    released = feed_records(random_source, 6, per_frame, RECORDS)
    queue = []
    for time in released:
        heavy = random_source.random() < split / 100
        if heavy:
            queue.append((time, True))
        two = random_source.random() < TWO_DELTA_SHARE
        if heavy and two:
            queue.append((time, False))
    latencies, _ = publish_wire(queue)
    return percentile(latencies, 0.999)


# ----------------------------------------------------------------------------
# One engine side
# ----------------------------------------------------------------------------

# Every record is an UPDATE of the hot side. A READ of the side goes in for
# every 22 deltas the hot port can carry, the most that the refresh requests
# can ask for. A record's wait runs from its frame's last byte to the cycle
# the loop takes it.
def engine_queue(released, update_cycles=UPDATE_CYCLES, reads=True):
    read_period = REFRESH_DELTAS / WIRE_CAPACITY * 1e9
    next_read = read_period if reads else math.inf
    free = 0.0
    busy_ns = 0.0
    waits = []
    done = []
    read_ends = []
    for time in released:
        while next_read <= max(free, time):
            start = max(free, next_read)
            free = start + READ_CYCLES * ENGINE_NS
            read_ends.append(free)
            busy_ns += READ_CYCLES * ENGINE_NS
            next_read += read_period
        start = max(free, time)
        waits.append(start - time)
        free = start + update_cycles * ENGINE_NS
        done.append((time, free))
        busy_ns += update_cycles * ENGINE_NS
    span = released[-1] - released[0]

    # An ideal refresh port puts each READ on the wire as it completes, so a
    # record is published by the first READ that ends after its UPDATE.
    refreshed = []
    index = 0
    for time, end in done:
        while index < len(read_ends) and read_ends[index] < end:
            index += 1
        if index < len(read_ends):
            refreshed.append(read_ends[index] - time)
    return percentile(waits, 0.999), busy_ns / span, waits, refreshed


def engine_case(seed, ports, per_frame, records):
    released = feed_records(random.Random(seed), ports, per_frame, records)
    return engine_queue(released)


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------

# Single Poisson arrivals at 12 M/s without READs make the engine an M/D/1
# queue, whose mean wait is rho S / (2 (1 - rho)). The simulated mean must
# lie within 3% of it.
def self_check(update_cycles):
    random_source = random.Random(SEED)
    time = 0.0
    released = []
    for _ in range(1000000):
        time += random_source.expovariate(PORT_RATE * 1e-9)
        released.append(time)
    _, load, waits, _ = engine_queue(released, update_cycles, reads=False)
    service = UPDATE_CYCLES * ENGINE_NS
    rho = PORT_RATE * service * 1e-9
    expected = rho * service / (2 * (1 - rho))
    simulated = sum(waits) / len(waits)
    ok = abs(simulated - expected) <= 0.03 * expected
    print(f"self-check: M/D/1 mean wait {expected:.1f} ns, simulated {simulated:.1f} ns "
          f"at load {load:.3f}: {'pass' if ok else 'FAIL'}", file=sys.stderr)
    return ok


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2


def spread_text(values):
    return f"{min(values):,.0f} / {median(values):,.0f} / {max(values):,.0f}"


# The figures depend on this script alone, so a change to it since the
# commit is marked and the rest of the tree is not looked at
def commit_of(root):
    script = Path(__file__).resolve().relative_to(root)
    try:
        commit = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"],
                                check=True, capture_output=True, text=True).stdout.strip()
        changed = subprocess.run(["git", "-C", str(root), "diff", "--quiet", "HEAD", "--", str(script)])
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return commit if changed.returncode == 0 else commit + " with the script modified"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path)
    parser.add_argument("--check-cycles", type=float, default=UPDATE_CYCLES,
                        help="UPDATE cycles the self-check simulates")
    arguments = parser.parse_args()

    if not self_check(arguments.check_cycles):
        sys.exit(1)

    root = Path(__file__).resolve().parent.parent
    lines = []
    out = lines.append

    # Publish wire alone
    wire_rows = [
        ("tb_long_rate_4",            6, 4,  50),
        ("tb_long_rate_8",            6, 8,  50),
        ("tb_long_rate_16",           6, 16, 50),
        ("60/40, 4 records",          6, 4,  60),
        ("tb_long_purge_split before the fault", 6, 8, 60),
        ("60/40, 16 records",         6, 16, 60),
        ("tb_long_purge_link after the fault", 5, 8, 50),
        ("tb_long_purge_split after the fault", 5, 8, 60),
    ]
    out("| Case | Ports | Records a frame | Split | Port | Wire busy, first seed | "
        f"p99.9 over {REPEATS} seeds, min / median / max (ns) | median with the unloaded path (ns) |")
    out("|---|---|---|---|---|---|---|---|")
    for name, ports, per_frame, split in wire_rows:
        runs = [wire_case(SEED + repeat, ports, per_frame, split, RECORDS) for repeat in range(REPEATS)]
        for port in (0, 1):
            first = runs[0][port]
            figures = [run[port][0] for run in runs]
            out(f"| {name} | {ports} | {per_frame} | {split}/{100 - split} | {port} | "
                f"{first[1] * 100:.1f}% | {spread_text(figures)} | "
                f"{median(figures) + UNLOADED_PATH_NS:,.0f} |")
    wire_table = lines[:]
    lines.clear()

    # Split sweep at each framing
    out("| Records a frame | " + " | ".join(f"{split}/{100 - split}" for split in SWEEP_SPLITS) + " |")
    out("|---|" + "---|" * len(SWEEP_SPLITS))
    for per_frame in (4, 8, 16):
        cells = []
        for split in SWEEP_SPLITS:
            figures = [sweep_case(SEED + repeat, per_frame, split) for repeat in range(REPEATS)]
            cells.append(f"{median(figures):,.0f}")
        out(f"| {per_frame} | " + " | ".join(cells) + " |")
    sweep_table = lines[:]
    lines.clear()

    # One engine side
    out("| Case | Ports | Side busy, first seed | "
        f"p99.9 wait over {REPEATS} seeds, min / median / max (ns) | "
        "p99.9 with an ideal refresh port, min / median / max (ns) |")
    out("|---|---|---|---|---|")
    for name, ports in (("tb_long_hot", 6), ("tb_long_purge_hot after the fault", 5)):
        runs = [engine_case(SEED + repeat, ports, 8, RECORDS) for repeat in range(REPEATS)]
        figures = [run[0] for run in runs]
        refreshed = [percentile(run[3], 0.999) for run in runs]
        out(f"| {name} | {ports} | {runs[0][1] * 100:.1f}% | "
            f"{spread_text(figures)} | {spread_text(refreshed)} |")
    engine_table = lines[:]

    text = render(commit_of(root), wire_table, sweep_table, engine_table)
    if arguments.output:
        arguments.output.write_text(text)
    else:
        sys.stdout.write(text)


def render(commit, wire_table, sweep_table, engine_table):
    return "\n".join([
        "# Latency Bounds of the Traffic Models",
        "",
        "Generated by `python3 scripts/latency_bounds.py --output runs/latency_bounds.md`",
        f"on commit {commit}. Edit the script, not this file.",
        "",
        "## 1 Publish wire alone",
        "",
        "The full-rate model of the long runs feeds two ideal publish ports",
        "through the instrument to port table. Frame starts are Poisson per feed",
        "port, a frame waits on its feed wire behind the one before, and its",
        "records reach their port at its last byte, each with one delta or, for",
        f"{TWO_DELTA_SHARE:.1%} of them, two. A port starts a frame as soon as a delta is",
        "queued, fixes its count 24 bytes into the frame, takes up to 20 deltas",
        "and adds no other delay. A record is timed to the first preamble byte of",
        "the frame that carries its first delta. Every case sends",
        f"{RECORDS:,} records on each of seeds {SEED} to {SEED + REPEATS - 1}, and the figures are",
        "given in the following table. The unloaded path of the specification",
        f"(10.7, {UNLOADED_PATH_NS} ns) is added in the last column.",
        "",
        *wire_table,
        "",
        "## 2 Split of the heavier port",
        "",
        "The median p99.9 of the heavier port's wire alone, with each record sent",
        "to it at the share given, is given in the following table (ns).",
        "",
        *sweep_table,
        "",
        "## 3 One engine side in the hot model",
        "",
        f"Every record is an UPDATE of the hot side at {UPDATE_CYCLES} cycles, and a READ of",
        f"{READ_CYCLES} cycles goes in for every {REFRESH_DELTAS} deltas of the hot port's capacity. The",
        "wait runs from the last byte of the feed frame to the cycle the loop",
        "takes the record. The ideal refresh port publishes each record at the",
        "end of the first READ after its UPDATE. The figures are given in the",
        "following table.",
        "",
        *engine_table,
        "",
    ])


if __name__ == "__main__":
    main()
