#!/usr/bin/env python3
"""Cycle-by-cycle check of bank conflicts and read-after-write order."""

import argparse
import sys
from collections import defaultdict

import fft

READ = "read"
WRITE = "write"

# Proposed product unit pipeline. The middle-ms distance must be odd so that
# the COH write of a word lands on the other memory from that cycle's read.
LAST_PASS_LATENCY = 8
MIDDLE_PASS_DISTANCE = 7
STORE_DELAY = 4


class Schedule:
    """Memory accesses of a sequence of passes, in bank-access cycles."""

    def __init__(self, bank_map):
        self.bank_map = bank_map
        self.accesses = []
        self.stream = []
        self.faults = []
        self.passes = []

    def begin(self, name):
        start = self.next_start()
        self.passes.append((start, name))
        return start

    def where(self, cycle):
        start, name = max(entry for entry in self.passes if entry[0] <= cycle)
        return f"{name} cycle {cycle - start}"

    def fft_read(self, cycle, address, expect, source):
        self.accesses.append((cycle, READ, ("bank", self.bank_map.bank(address)),
                              ("fft", address), source, expect))

    def fft_write(self, cycle, address, tag):
        self.accesses.append((cycle, WRITE, ("bank", self.bank_map.bank(address)),
                              ("fft", address), tag, None))

    def memory_read(self, cycle, memory, lane, index, expect, source):
        self.accesses.append((cycle, READ, (memory, lane), (memory, lane, index),
                              source, expect))

    def memory_write(self, cycle, memory, lane, index, tag):
        self.accesses.append((cycle, WRITE, (memory, lane), (memory, lane, index),
                              tag, None))

    def last_cycle(self):
        return max(access[0] for access in self.accesses)

    def next_start(self):
        return self.last_cycle() + 1 if self.accesses else 0


# passes

def add_load(schedule, tag):
    start = schedule.begin(tag)
    for i in range(fft.BUTTERFLIES):
        schedule.fft_write(start + i, 2 * i, tag)
        schedule.fft_write(start + i, 2 * i + 1, tag)
    return tag


def add_transform(schedule, name, inverse, stream, expect, wait=fft.LATENCY,
                  latency=fft.LATENCY):
    """One transform from the cycle after the last access; returns its last stage's tag."""
    start = schedule.begin(name)
    starts = fft.stage_starts(inverse, wait)
    stream_start = len(schedule.stream)
    last_event = start
    for stage in range(fft.STAGES):
        order = fft.stage_order(stage, inverse, schedule.bank_map)
        span = 1 << fft.pair_bit(stage, inverse)
        covered = sorted(order + [a + span for a in order])
        if covered != list(range(fft.POINTS)):
            schedule.faults.append(f"{name} stage {stage}: butterflies do not cover "
                                   f"every word once")
        tag = f"{name} stage {stage}"
        for counter, low in enumerate(order):
            read_cycle = start + starts[stage] + counter
            schedule.fft_read(read_cycle, low, expect, tag)
            schedule.fft_read(read_cycle, low + span, expect, tag)
            done = read_cycle + latency
            if stream and stage == fft.STAGES - 1:
                index = (low & 0x3FF) if inverse else (low >> 1)
                schedule.stream.append((done, index, low, low + span))
            else:
                schedule.fft_write(done, low, tag)
                schedule.fft_write(done, low + span, tag)
            last_event = max(last_event, done)
        expect = tag
    length = last_event - start + 1
    if length != fft.TRANSFORM_CYCLES:
        schedule.faults.append(f"{name}: {length} cycles from first read to last "
                               f"write, not {fft.TRANSFORM_CYCLES}")
    if stream:
        check_stream(schedule, name, inverse, schedule.stream[stream_start:])
    return expect


def check_stream(schedule, name, inverse, words):
    indices = sorted(word[1] for word in words)
    if indices != list(range(fft.BUTTERFLIES)):
        schedule.faults.append(f"{name}: fo_index does not cover 0..1023 once")
    for cycle, index, low, high in words:
        lanes = (index, index + 1024) if inverse else (2 * index, 2 * index + 1)
        if (low, high) != lanes:
            schedule.faults.append(f"{name}: fo_index {index} carries words "
                                   f"{low:#05x} and {high:#05x}")
            break
    cycles = [word[0] for word in words]
    if cycles != list(range(cycles[0], cycles[0] + len(cycles))):
        schedule.faults.append(f"{name}: fo_ words are not one per cycle")


def add_stream_store(schedule, memory, tag, expect_code=None):
    """Code store or first-ms product: each fo_ pair j writes lane memories [j]."""
    for cycle, index, _, _ in schedule.stream[-fft.BUTTERFLIES:]:
        if expect_code is not None:
            for lane in (0, 1):
                schedule.memory_read(cycle, "code", lane, index, expect_code, tag)
        for lane in (0, 1):
            schedule.memory_write(cycle + STORE_DELAY, memory, lane, index, tag)
    return tag


def last_pass_order(latency):
    """Pair order of the 2-per-cycle pass: j[9] is counter bit log2(latency).

    A pair read in cycle t is written back in cycle t + latency, so j[9] must
    flip between the two, which needs blocks of exactly `latency` pairs. The
    1024 pairs split evenly only when latency is a power of two up to 512.
    """
    if latency < 1 or latency > 512 or latency & (latency - 1):
        raise ValueError(f"read-to-write distance {latency} is not a power of two "
                         f"up to 512; pad the pipeline to the next power of two")
    select = latency.bit_length() - 1
    order = []
    for counter in range(fft.BUTTERFLIES):
        high = (counter >> select) & 1
        rest = (counter & ((1 << select) - 1)) | ((counter >> (select + 1)) << select)
        order.append((high << 9) | rest)
    return order


def add_last_pass(schedule, order, latency, expect_fft, expect_coh, expect_code,
                  tag="product"):
    start = schedule.begin(tag)
    for counter, pair in enumerate(order):
        cycle = start + counter
        for lane in (0, 1):
            schedule.fft_read(cycle, 2 * pair + lane, expect_fft, tag)
            if expect_coh is not None:
                schedule.memory_read(cycle, "coh", lane, pair, expect_coh, tag)
            schedule.memory_read(cycle, "code", lane, pair, expect_code, tag)
        for lane in (0, 1):
            schedule.fft_write(cycle + latency, 2 * pair + lane, tag)
    return tag


def add_middle_pass(schedule, distance, expect_fft, expect_coh, expect_code, tag):
    """One word per cycle: words 2j, 2j+1 in turn, COH written `distance` later."""
    start = schedule.begin(tag)
    for step in range(fft.POINTS):
        cycle = start + step
        pair, lane = step >> 1, step & 1
        schedule.fft_read(cycle, 2 * pair + lane, expect_fft, tag)
        schedule.memory_read(cycle, "coh", lane, pair, expect_coh, tag)
        schedule.memory_read(cycle, "code", lane, pair, expect_code, tag)
        schedule.memory_write(cycle + distance, "coh", lane, pair, tag)
    return tag


# checker

def run_checker(schedule, final=None, limit=5):
    """Conflicts per resource and cycle, then read-after-write order."""
    faults = list(schedule.faults)
    users = defaultdict(list)
    for access in schedule.accesses:
        users[(access[0], access[2])].append(access)
    clashes = sorted(key for key, group in users.items() if len(group) > 1)
    for key in clashes[:limit]:
        detail = ", ".join(f"{source} {op}s {word[1]:#05x}" if word[0] == "fft"
                           else f"{source} {op}s {word[0]}{word[1]}[{word[2]}]"
                           for _, op, _, word, source, _ in users[key])
        faults.append(f"{schedule.where(key[0])}: {key[1][0]} {key[1][1]} used "
                      f"twice: {detail}")
    if len(clashes) > limit:
        faults.append(f"... {len(clashes)} resource clashes in all")

    by_cycle = defaultdict(list)
    for access in schedule.accesses:
        by_cycle[access[0]].append(access)
    last_writer = {}
    order_faults = 0
    for cycle in sorted(by_cycle):
        for _, op, _, word, source, expect in by_cycle[cycle]:
            if op == READ and expect is not None:
                found = last_writer.get(word)
                if found != expect:
                    order_faults += 1
                    if order_faults <= limit:
                        faults.append(f"{schedule.where(cycle)}: {source} reads "
                                      f"{word} last written by {found}, "
                                      f"expected {expect}")
        for _, op, _, word, source, _ in by_cycle[cycle]:
            if op == WRITE:
                last_writer[word] = source
    if order_faults > limit:
        faults.append(f"... {order_faults} read-after-write faults in all")

    for word_kind, tag in (final or {}).items():
        wrong = [word for word, source in last_writer.items()
                 if word[0] == word_kind and source != tag]
        if wrong:
            faults.append(f"{len(wrong)} {word_kind} words not last written by {tag}")
    return faults


def check_map(bank_map):
    faults = []
    slots = defaultdict(set)
    for address in range(fft.POINTS):
        slots[bank_map.bank(address)].add(bank_map.word(address))
    for bank in range(4):
        if slots[bank] != set(range(512)):
            faults.append(f"bank {bank} holds {len(slots[bank])} distinct words, not 512")
    return faults


def check_transform(bank_map, inverse, stream, wait, latency):
    schedule = Schedule(bank_map)
    expect = add_load(schedule, "load")
    name = "inverse" if inverse else "forward"
    last = add_transform(schedule, name, inverse, stream, expect, wait, latency)
    final = None if stream else {"fft": last}
    return run_checker(schedule, final)


def check_code_transform(bank_map, wait):
    schedule = Schedule(bank_map)
    expect = add_load(schedule, "code load")
    add_transform(schedule, "code", False, True, expect, wait)
    tag = add_stream_store(schedule, "code", "code store")
    return run_checker(schedule, {"code": tag})


def check_bin(bank_map, n_ms, wait, last_latency, middle_distance, order):
    """Code transform, then every pass of one bin of n_ms coherent milliseconds."""
    schedule = Schedule(bank_map)
    fft_tag = add_load(schedule, "code load")
    add_transform(schedule, "code", False, True, fft_tag, wait)
    code_tag = add_stream_store(schedule, "code", "code store")
    coh_tag = None
    for ms in range(n_ms):
        fft_tag = add_load(schedule, f"ms {ms} load")
        stream = ms == 0 and n_ms >= 2
        fft_tag = add_transform(schedule, f"ms {ms} forward", False, stream, fft_tag, wait)
        if stream:
            coh_tag = add_stream_store(schedule, "coh", "ms 0 product", code_tag)
        elif ms < n_ms - 1:
            coh_tag = add_middle_pass(schedule, middle_distance, fft_tag, coh_tag,
                                      code_tag, f"ms {ms} product")
        else:
            fft_tag = add_last_pass(schedule, order, last_latency, fft_tag, coh_tag,
                                    code_tag, f"ms {ms} product")
    add_transform(schedule, "inverse", True, True, fft_tag, wait)
    return run_checker(schedule)


def run_all(bank_map, wait, latency, last_latency, middle_distance, order_name):
    results = []

    def record(name, faults):
        results.append((name, faults))

    record("bank map is one to one", check_map(bank_map))
    for inverse in (False, True):
        for stream in (False, True):
            name = ("inverse" if inverse else "forward") + (" stream" if stream else "")
            record(f"load and {name} transform",
                   check_transform(bank_map, inverse, stream, wait, latency))
    record("code transform and store", check_code_transform(bank_map, wait))

    if order_name == "natural":
        order = list(range(fft.BUTTERFLIES))
    else:
        try:
            order = last_pass_order(last_latency)
        except ValueError as error:
            record("last-ms pass order", [str(error)])
            return results
    for n_ms in range(1, 5):
        record(f"bin of {n_ms} ms (Lp {last_latency}, middle distance {middle_distance})",
               check_bin(bank_map, n_ms, wait, last_latency, middle_distance, order))
    return results


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", choices=("bit10", "bit0"), default="bit10",
                        help="bank = {parity, bit 10}, or the faulty {parity, bit 0} "
                             "of review finding R1")
    parser.add_argument("--no-wait", action="store_true",
                        help="drop the wait at the diagonal-stage boundary")
    parser.add_argument("--latency", type=int, default=fft.LATENCY,
                        help="butterfly read-to-write distance in cycles")
    parser.add_argument("--lp", type=int, default=LAST_PASS_LATENCY,
                        help="last-ms pass read-to-write distance in cycles")
    parser.add_argument("--middle-distance", type=int, default=MIDDLE_PASS_DISTANCE,
                        help="middle-ms pass COH read-to-write distance in cycles")
    parser.add_argument("--last-order", choices=("proposed", "natural"),
                        default="proposed")
    args = parser.parse_args(argv)

    bank_map = fft.BankMap(10 if args.map == "bit10" else 0)
    wait = 0 if args.no_wait else fft.LATENCY
    results = run_all(bank_map, wait, args.latency, args.lp, args.middle_distance,
                      args.last_order)

    failed = 0
    for name, faults in results:
        print(("PASS " if not faults else "FAIL ") + name)
        for fault in faults:
            print("    " + fault)
        failed += bool(faults)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
