# ============================================================================
# norris_model.py : block-level reference model of Norris-EKF
# ============================================================================

from dataclasses import dataclass, field as dataclass_field

import ekf_step

STUB_CAPACITY = 128
DISKS = 5


# ============================================================================
# Word formats
# ============================================================================


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    return value & ((1 << width) - 1)


@dataclass
class Stub:
    module: int
    bin: int
    phi: int
    rho: int


def stub_word(stub, event, last=False, empty=False):
    word = unsigned(stub.rho, 24)
    word |= unsigned(stub.phi, 18) << 24
    word |= (stub.bin & 0xFF) << 42
    word |= (stub.module & 0xFF) << 50
    word |= (event & 0xF) << 58
    word |= int(empty) << 62
    word |= int(last) << 63
    return word


def empty_stub_word(event):
    return (1 << 63) | (1 << 62) | ((event & 0xF) << 58)


@dataclass
class Seed:
    tag: int
    valid: int
    addresses: list
    state: tuple


def seed_word(seed, event, last=False):
    word = unsigned(seed.state[3], 16)
    word |= unsigned(seed.state[2], 16) << 16
    word |= unsigned(seed.state[1], 18) << 32
    word |= unsigned(seed.state[0], 18) << 50
    for disk in range(DISKS):
        word |= (seed.addresses[disk] & 0x7F) << (68 + 7 * disk)
    word |= (seed.valid & 0x1F) << 103
    word |= (seed.tag & 0x3FFF) << 108
    word |= (event & 0xF) << 122
    word |= int(last) << 127
    return word


def empty_seed_word(event):
    return (1 << 127) | (1 << 126) | ((event & 0xF) << 122)


def track_word(tag, registers):
    chi2 = max(0, min(16383, registers["chi2"] >> 4))
    word = unsigned(registers["z0"], 16)
    word |= unsigned(registers["tanl"], 16) << 16
    word |= unsigned(registers["phi0"], 18) << 32
    word |= unsigned(registers["rinv"], 18) << 50
    word |= unsigned(registers["p00"], 24) << 68
    word |= unsigned(registers["p11"], 24) << 92
    word |= unsigned(registers["p22"], 24) << 116
    word |= unsigned(registers["p33"], 24) << 140
    word |= chi2 << 164
    word |= (tag & 0x3FFF) << 178
    return word


def geometry_entry(z, tilt, v0, omega):
    return unsigned(z, 16) | (unsigned(tilt, 16) << 16) | (unsigned(v0, 16) << 32) | (unsigned(omega, 16) << 48)


# ============================================================================
# Block
# ============================================================================


@dataclass
class Event:
    number: int
    stubs: list                    # per disk, list of Stub in address order
    seeds: list                    # list of Seed
    extra_stub_words: list = dataclass_field(default_factory=lambda: [0] * DISKS)


@dataclass
class Configuration:
    initial_covariance: tuple = (0, 0, 0, 0)
    geometry: dict = dataclass_field(default_factory=dict)    # module -> 64-bit entry
    field: dict = dataclass_field(default_factory=dict)       # bin -> 32-bit entry


class Block:
    def __init__(self, configuration):
        self.configuration = configuration
        self.errors = 0
        self.tracks = []
        self.products = 0

    def disk_packet(self, stub):
        entry = self.configuration.geometry.get(stub.module, 0)
        field_entry = self.configuration.field.get(stub.bin, 0)
        return {
            "phi_s": signed(stub.phi, 18),
            "rho_s": signed(stub.rho, 24),
            "zd": signed(entry, 16),
            "tilt": unsigned(entry >> 16, 16),
            "v0": unsigned(entry >> 32, 16),
            "omega": unsigned(entry >> 48, 16),
            "field": signed(field_entry, 18),
        }

    def fit(self, seed, event):
        registers = ekf_step.new_slot()
        ekf_step.load_seed(registers, seed.state, self.configuration.initial_covariance)
        counters = ekf_step.StepCounters()
        for disk in range(DISKS):
            if not (seed.valid >> disk) & 1:
                continue
            address = seed.addresses[disk]
            stored = event.stubs[disk][:STUB_CAPACITY]
            if address >= len(stored):
                self.errors += 1
                continue
            registers.update(self.disk_packet(stored[address]))
            ekf_step.run_step(registers, counters)
        self.products += counters.products
        return track_word(seed.tag, registers)

    def run_event(self, event):
        for disk in range(DISKS):
            # stub words past the buffer's capacity are discarded and counted
            self.errors += max(0, len(event.stubs[disk]) - STUB_CAPACITY)
        results = []
        for seed in event.seeds:
            results.append((seed.tag, self.fit(seed, event)))
        self.tracks.extend(results)
        return results


def event_streams(event):
    """Stream words of one event: five stub lists and the seed list."""
    stub_streams = []
    for disk in range(DISKS):
        stubs = event.stubs[disk]
        if not stubs:
            stub_streams.append([empty_stub_word(event.number)])
            continue
        words = []
        for index, stub in enumerate(stubs):
            words.append(stub_word(stub, event.number, last=index == len(stubs) - 1))
        stub_streams.append(words)
    if not event.seeds:
        seeds = [empty_seed_word(event.number)]
    else:
        seeds = [seed_word(seed, event.number, last=index == len(event.seeds) - 1)
                 for index, seed in enumerate(event.seeds)]
    return stub_streams, seeds
