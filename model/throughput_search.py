#!/usr/bin/env python3
# ============================================================================
# throughput_search.py : searches workload arrangements for the widest interval
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import queue
import random
import re
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import norris_model as nm

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

EVENTS = 6
SEEDS = 24
FEWEST_STUBS = SEEDS
MOST_STUBS = 48
ALL_DISKS = (1 << nm.DISKS) - 1
MOST_WORKERS = 4
RUN_SECONDS = 120

FIGURE = re.compile(r"^FIGURE track_interval_cycles (\d+\.\d+)$")
RECEIVED = re.compile(r"^tracks received (\d+), required (\d+)$")


class SearchError(Exception):
    pass


# ============================================================================
# Instances
# ============================================================================


class Instance:
    """Stub count of every disk of every event and every seed's five addresses."""

    def __init__(self, counts, addresses):
        self.counts = [list(row) for row in counts]
        self.addresses = [[list(seed) for seed in event] for event in addresses]

    def copy(self):
        return Instance(self.counts, self.addresses)

    def key(self):
        return json.dumps([self.counts, self.addresses], separators=(",", ":"))

    def as_dict(self):
        return {"counts": self.counts, "addresses": self.addresses}

    def check(self):
        if len(self.counts) != EVENTS or len(self.addresses) != EVENTS:
            raise SearchError("instance does not hold %d events" % EVENTS)
        for event in range(EVENTS):
            if len(self.addresses[event]) != SEEDS:
                raise SearchError("event %d does not hold %d seeds" % (event, SEEDS))
            for disk in range(nm.DISKS):
                count = self.counts[event][disk]
                if not FEWEST_STUBS <= count <= MOST_STUBS:
                    raise SearchError("event %d disk %d holds %d stubs" % (event, disk, count))
                used = [seed[disk] for seed in self.addresses[event]]
                if len(set(used)) != SEEDS or min(used) < 0 or max(used) >= count:
                    raise SearchError("event %d disk %d has repeated or out-of-range addresses" % (event, disk))


def instance_from_dict(data):
    instance = Instance(data["counts"], data["addresses"])
    instance.check()
    return instance


def random_instance(generator, vary_counts):
    counts = [[generator.randint(FEWEST_STUBS, MOST_STUBS) if vary_counts else MOST_STUBS
               for _ in range(nm.DISKS)] for _ in range(EVENTS)]
    addresses = [[[0] * nm.DISKS for _ in range(SEEDS)] for _ in range(EVENTS)]
    for event in range(EVENTS):
        for disk in range(nm.DISKS):
            for seed, address in enumerate(generator.sample(range(counts[event][disk]), SEEDS)):
                addresses[event][seed][disk] = address
    return Instance(counts, addresses)


def stride_instance(stride):
    counts = [[MOST_STUBS] * nm.DISKS for _ in range(EVENTS)]
    addresses = [[[(stride * seed) % MOST_STUBS] * nm.DISKS for seed in range(SEEDS)] for _ in range(EVENTS)]
    return Instance(counts, addresses)


# ============================================================================
# Local moves
# ============================================================================


def move_address(instance, generator):
    event = generator.randrange(EVENTS)
    disk = generator.randrange(nm.DISKS)
    seed = generator.randrange(SEEDS)
    seeds = instance.addresses[event]
    old = seeds[seed][disk]
    new = generator.choice([address for address in range(instance.counts[event][disk]) if address != old])
    for other in seeds:
        if other[disk] == new:
            other[disk] = old
    seeds[seed][disk] = new


def move_order(instance, generator):
    event = generator.randrange(EVENTS)
    first, second = generator.sample(range(SEEDS), 2)
    seeds = instance.addresses[event]
    seeds[first], seeds[second] = seeds[second], seeds[first]


def move_count(instance, generator):
    event = generator.randrange(EVENTS)
    disk = generator.randrange(nm.DISKS)
    old = instance.counts[event][disk]
    choices = [count for count in range(max(FEWEST_STUBS, old - 8), min(MOST_STUBS, old + 8) + 1) if count != old]
    new = generator.choice(choices)
    instance.counts[event][disk] = new

    # seeds past a lowered count move to free addresses below it
    seeds = instance.addresses[event]
    free = [address for address in range(new) if all(seed[disk] != address for seed in seeds)]
    generator.shuffle(free)
    for seed in seeds:
        if seed[disk] >= new:
            seed[disk] = free.pop()


def move_event_copy(instance, generator):
    source, target = generator.sample(range(EVENTS), 2)
    instance.counts[target] = list(instance.counts[source])
    instance.addresses[target] = [list(seed) for seed in instance.addresses[source]]


MOVES = (
    ("address", move_address, 6),
    ("order", move_order, 2),
    ("count", move_count, 2),
    ("event copy", move_event_copy, 1),
)


# A few moves at once let a search leave an arrangement from which no single
# move widens the interval.
def neighbour(instance, generator, most_moves):
    result = instance.copy()
    names = []
    for _ in range(generator.randint(1, most_moves) if most_moves > 1 else 1):
        name, move, _ = generator.choices(MOVES, weights=[weight for _, _, weight in MOVES])[0]
        move(result, generator)
        names.append(name)
    result.check()
    return " + ".join(names), result


# ============================================================================
# Stub contents
# ============================================================================


class Contents:
    """Seed states, seed stubs and filler stubs of the six events.

    A seed's track depends only on its state and the five stubs that it
    names, and those stubs move with it, so the model runs once here and its
    tracks hold for every arrangement of these contents.
    """

    def __init__(self, seed_value):
        generator = random.Random(seed_value)
        detector = gen_cases.Detector(generator)
        self.configuration = detector.configuration()
        self.seed_stubs = []
        self.fillers = []
        self.states = []
        for _ in range(EVENTS):
            truths = [gen_cases.track_on_every_disk(generator) for _ in range(SEEDS)]
            self.seed_stubs.append([[gen_cases.make_stub(generator, detector, disk, truth)
                                     for disk in range(nm.DISKS)] for truth in truths])
            self.fillers.append([[gen_cases.make_stub(generator, detector, disk, gen_cases.random_track(generator))
                                  for _ in range(MOST_STUBS - SEEDS)] for disk in range(nm.DISKS)])
            self.states.append([tuple(gen_cases.quantise(truth[i] + generator.gauss(0.0, gen_cases.SEED_SIGMA[i]),
                                                         gen_cases.STATE_LSB[i], gen_cases.STATE_WIDTH[i])
                                      for i in range(4)) for truth in truths])

        block = nm.Block(self.configuration)
        self.expected = []
        for event in self.events(stride_instance(1)):
            self.expected.extend(block.run_event(event))
        if block.errors:
            raise SearchError("model counts %d errors in the contents" % block.errors)

    def events(self, instance):
        events = []
        for number in range(EVENTS):
            stubs = []
            for disk in range(nm.DISKS):
                entries = [None] * instance.counts[number][disk]
                for seed in range(SEEDS):
                    entries[instance.addresses[number][seed][disk]] = self.seed_stubs[number][seed][disk]
                fillers = iter(self.fillers[number][disk])
                stubs.append([entry if entry is not None else next(fillers) for entry in entries])
            seeds = [nm.Seed(SEEDS * number + seed, ALL_DISKS, list(instance.addresses[number][seed]),
                             self.states[number][seed]) for seed in range(SEEDS)]
            events.append(nm.Event(number, stubs, seeds))
        return events

    def write(self, path, instance):
        gen_cases.write_events(path, self.events(instance), self.configuration, self.expected, 0)


# ============================================================================
# Bench
# ============================================================================


def build_bench(directory, threads):
    """Verilator build with the files and flags of tb/bench.mk."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    rtl = design["files"]
    bench = design["bench"]["files"]
    include = (design.get("inc") or []) + (design["bench"].get("inc") or [])
    include += sorted({os.path.dirname(name) for name in rtl + bench})
    top = design["bench"]["top"]
    binary = os.path.join(directory, "obj", top)

    sources = [os.path.join(ROOT, name) for name in rtl + bench + ["design.json"]]
    if os.path.exists(binary) and all(os.path.getmtime(name) < os.path.getmtime(binary) for name in sources):
        return binary

    os.makedirs(directory, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", top, "-Mdir", os.path.join(directory, "obj"), "-o", top]
    command += ["-I" + name for name in include] + rtl + bench
    log = os.path.join(directory, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        with open(log) as handle:
            sys.stderr.write("".join(handle.readlines()[-40:]))
        raise SearchError("bench build failed, see %s" % log)
    return binary


def parse_run(text):
    """Interval of a workload run that passed, else SearchError."""
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    failures = [line for line in lines if "BENCH FAIL" in line]
    if failures:
        raise SearchError(failures[0])
    if not lines or lines[-1] != "BENCH PASS":
        raise SearchError("run ended without BENCH PASS")
    figures = [FIGURE.match(line) for line in lines]
    figures = [match.group(1) for match in figures if match]
    if len(figures) != 1:
        raise SearchError("run printed %d track_interval_cycles figures" % len(figures))
    received = [RECEIVED.match(line) for line in lines]
    received = [match for match in received if match]
    if len(received) != 1 or received[0].group(1) != received[0].group(2) \
            or int(received[0].group(1)) != EVENTS * SEEDS:
        raise SearchError("run does not report all %d tracks received" % (EVENTS * SEEDS))
    return float(figures[0])


class Runner:
    """Runs instances on the workload run, one folder per simulation."""

    def __init__(self, binary, work, workers, contents):
        self.binary = binary
        self.contents = contents
        self.failures = os.path.join(work, "failed")
        self.folders = queue.Queue()
        for index in range(workers):
            self.folders.put(os.path.join(work, "run%d" % index))
        self.pool = concurrent.futures.ThreadPoolExecutor(max_workers=workers)
        self.lock = threading.Lock()
        self.runs = 0

    def run_one(self, instance, contents):
        folder = self.folders.get()
        try:
            contents.write(os.path.join(folder, "tests", "cases", "workload"), instance)
            try:
                result = subprocess.run([self.binary, "+verilator+seed+1", "+test=workload", "+period_ns=0.943"],
                                        cwd=folder, capture_output=True, text=True, timeout=RUN_SECONDS)
                output = result.stdout + result.stderr
            except subprocess.TimeoutExpired:
                output = "BENCH FAIL no end within %d s\n" % RUN_SECONDS
            try:
                return parse_run(output)
            except SearchError as error:
                os.makedirs(self.failures, exist_ok=True)
                with self.lock:
                    self.runs += 1
                    name = os.path.join(self.failures, "run%d" % self.runs)
                with open(name + ".log", "w") as handle:
                    handle.write(output)
                with open(name + ".json", "w") as handle:
                    json.dump(instance.as_dict(), handle)
                raise SearchError("%s (log %s.log)" % (error, name))
        finally:
            self.folders.put(folder)

    def run(self, instances, contents=None):
        contents = contents or self.contents
        return list(self.pool.map(lambda instance: self.run_one(instance, contents), instances))


# ============================================================================
# Search
# ============================================================================


class Search:
    def __init__(self, runner, work, workers, keep):
        self.runner = runner
        self.work = work
        self.workers = workers
        self.keep = keep
        self.figures = {}
        self.best = []
        self.phases = []
        self.log = open(os.path.join(work, "search.log"), "a")

    def note(self, text):
        line = "%s  %s" % (time.strftime("%H:%M:%S"), text)
        print(line, flush=True)
        self.log.write(line + "\n")
        self.log.flush()

    def evaluate(self, phase, instances):
        fresh = []
        for instance in instances:
            if instance.key() not in self.figures and all(instance.key() != other.key() for other in fresh):
                fresh.append(instance)
        for instance, figure in zip(fresh, self.runner.run(fresh)):
            self.figures[instance.key()] = figure
            phase["count"] += 1
            phase["largest"] = max(phase["largest"], figure)
            self.best.append((figure, instance))
        self.best.sort(key=lambda item: -item[0])
        del self.best[self.keep:]
        return [self.figures[instance.key()] for instance in instances]

    def phase(self, name, description):
        phase = {"name": name, "description": description, "count": 0, "largest": 0.0}
        self.phases.append(phase)
        return phase

    def sample(self, name, description, make, total, generator):
        phase = self.phase(name, description)
        start = time.time()
        noted = 0
        while phase["count"] < total:
            batch = [make(generator) for _ in range(min(self.workers * 8, total - phase["count"]))]
            self.evaluate(phase, batch)
            if phase["count"] - noted >= 500:
                noted = phase["count"]
                self.note("%s: %d instances, largest %.2f, %.2f s each"
                          % (name, phase["count"], phase["largest"], (time.time() - start) / phase["count"]))
        self.note("%s: %d instances, largest %.2f" % (name, phase["count"], phase["largest"]))

    def climb(self, name, start, generator, total, patience, deadline, most_moves):
        phase = self.phase(name, "local search from an instance at %.2f" % self.figure_of(start))
        current = start
        current_figure = self.figure_of(start)
        phase["largest"] = current_figure
        phase["start"] = current_figure
        accepted = {move: 0 for move, _, _ in MOVES}
        accepted["several"] = 0
        since_gain = 0
        while phase["count"] < total and since_gain < patience and time.time() < deadline:
            proposals = [neighbour(current, generator, most_moves) for _ in range(self.workers)]
            figures = self.evaluate(phase, [instance for _, instance in proposals])
            chosen = max(range(len(proposals)), key=lambda index: figures[index])
            if figures[chosen] > current_figure:
                since_gain = 0
                self.note("%s: %.2f after %d instances (%s)"
                          % (name, figures[chosen], phase["count"], proposals[chosen][0]))
            else:
                since_gain += len(proposals)
            if figures[chosen] >= current_figure:
                current_figure = figures[chosen]
                current = proposals[chosen][1]
                move = proposals[chosen][0]
                accepted[move if move in accepted else "several"] += 1
        phase["end"] = current_figure
        self.note("%s: ended at %.2f from %.2f after %d instances, accepted moves %s"
                  % (name, current_figure, phase["start"], phase["count"],
                     ", ".join("%s %d" % item for item in accepted.items())))
        return current

    def figure_of(self, instance):
        key = instance.key()
        if key not in self.figures:
            self.evaluate(self.phase("start", "given start instance"), [instance])
        return self.figures[key]

    def table(self):
        lines = ["%-16s %8s %8s  %s" % ("Phase", "Count", "Largest", "Instances")]
        for phase in self.phases:
            lines.append("%-16s %8d %8.2f  %s" % (phase["name"], phase["count"], phase["largest"], phase["description"]))
        lines.append("%-16s %8d %8.2f" % ("all", sum(phase["count"] for phase in self.phases),
                                          self.best[0][0] if self.best else 0.0))
        return "\n".join(lines)

    def save(self):
        with open(os.path.join(self.work, "best.json"), "w") as handle:
            json.dump([{"figure": figure, **instance.as_dict()} for figure, instance in self.best], handle)
        if self.best:
            figure, instance = self.best[0]
            with open(os.path.join(self.work, "worst.json"), "w") as handle:
                json.dump({"figure": figure, **instance.as_dict()}, handle)
            with open(os.path.join(self.work, "worst.txt"), "w") as handle:
                handle.write(addresses_table(figure, instance))


def addresses_table(figure, instance):
    lines = ["# track_interval_cycles %.2f" % figure, "WORKLOAD_WORST = ("]
    for event in range(EVENTS):
        lines.append("    (  # event %d" % event)
        for disk in range(nm.DISKS):
            addresses = ", ".join(str(instance.addresses[event][seed][disk]) for seed in range(SEEDS))
            lines.append("        (%d, (%s))," % (instance.counts[event][disk], addresses))
        lines.append("    ),")
    lines.append(")")
    return "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================


def load_instances(path):
    with open(path) as handle:
        data = json.load(handle)
    items = data if isinstance(data, list) else [data]
    return [instance_from_dict(item) for item in items], [item.get("figure") for item in items]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "throughput_search"))
    parser.add_argument("--workers", type=int, default=MOST_WORKERS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--contents", type=int, default=0, help="content set of the search")
    parser.add_argument("--stride", type=int, action="append", default=[],
                        help="run the instance whose seed n names stub (stride * n) mod 48 on every disk")
    parser.add_argument("--start", action="append", default=[], help="JSON instance or list to run first")
    parser.add_argument("--random-full", type=int, default=0, help="random instances with 48 stubs per disk")
    parser.add_argument("--random-counts", type=int, default=0, help="random instances with 24 to 48 stubs")
    parser.add_argument("--climbs", type=int, default=0, help="local searches, each from the next widest")
    parser.add_argument("--climb-instances", type=int, default=4000)
    parser.add_argument("--patience", type=int, default=1200, help="instances without a gain before a climb stops")
    parser.add_argument("--most-moves", type=int, default=1, help="moves combined in one local step")
    parser.add_argument("--minutes", type=float, default=60.0, help="time for all local searches")
    parser.add_argument("--content-sets", type=int, default=0,
                        help="other content sets on which the widest instances are run again")
    parser.add_argument("--keep", type=int, default=50, help="widest instances kept in best.json")
    arguments = parser.parse_args()

    if not 1 <= arguments.workers <= MOST_WORKERS:
        parser.error("--workers must lie between 1 and %d" % MOST_WORKERS)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    generator = random.Random(arguments.seed)
    began = time.time()

    try:
        binary = build_bench(os.path.join(work, "bench"), arguments.workers)
        contents = Contents(arguments.contents)
        runner = Runner(binary, work, arguments.workers, contents)
        search = Search(runner, work, arguments.workers, arguments.keep)
        search.note("search seed %d, contents %d, bench %s" % (arguments.seed, arguments.contents, binary))

        # given instances
        for stride in arguments.stride:
            phase = search.phase("stride %d" % stride, "seed n on stub (%d n) mod 48 of every disk" % stride)
            search.evaluate(phase, [stride_instance(stride)])
            search.note("stride %d: %.2f" % (stride, phase["largest"]))
        for path in arguments.start:
            phase = search.phase("start", "instances of %s" % os.path.basename(path))
            instances, recorded = load_instances(path)
            figures = search.evaluate(phase, instances)
            same = sum(1 for figure, old in zip(figures, recorded) if figure == old)
            search.note("start %s: largest %.2f, %d of %d as recorded in the file"
                        % (path, phase["largest"], same, sum(1 for old in recorded if old is not None)))

        # random instances
        if arguments.random_full:
            search.sample("random full", "48 stubs on every disk, addresses at random",
                          lambda g: random_instance(g, False), arguments.random_full, generator)
        if arguments.random_counts:
            search.sample("random counts", "24 to 48 stubs on each disk, addresses at random",
                          lambda g: random_instance(g, True), arguments.random_counts, generator)
        search.save()

        # local searches, each from a distinct start among the widest
        deadline = time.time() + 60.0 * arguments.minutes
        starts = []
        for figure, instance in list(search.best):
            if len(starts) == arguments.climbs:
                break
            starts.append(instance)
        for index, start in enumerate(starts):
            climb_deadline = time.time() + (deadline - time.time()) / (len(starts) - index)
            search.climb("local %d" % (index + 1), start, random.Random(arguments.seed * 1000 + index),
                         arguments.climb_instances, arguments.patience, climb_deadline, arguments.most_moves)
            search.save()

        # other stub contents
        if arguments.content_sets:
            phase = search.phase("contents", "widest instances on %d other content sets" % arguments.content_sets)
            for figure, instance in list(search.best[:4]):
                for content_set in range(arguments.content_sets):
                    other = Contents(1000 + content_set + arguments.contents)
                    result = runner.run([instance], other)[0]
                    phase["count"] += 1
                    phase["largest"] = max(phase["largest"], result)
                    search.note("contents %d: %.2f where contents %d gave %.2f"
                                % (1000 + content_set + arguments.contents, result, arguments.contents, figure))
                    if result != figure:
                        phase["differs"] = True
            if phase.get("differs"):
                search.note("contents: figures differ between content sets")

        search.save()
        search.note("table after %.1f minutes\n%s" % ((time.time() - began) / 60.0, search.table()))
        if search.best:
            search.note("widest %.2f, addresses in %s" % (search.best[0][0], os.path.join(work, "worst.txt")))
    except SearchError as error:
        print("throughput_search: FAIL %s" % error, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
