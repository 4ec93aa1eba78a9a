#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : model vectors for the engine unit benches
# ============================================================================

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ekf_step
import gen_cases
import norris_model

STEPS_PER_TRACK = 5


def field(value, width):
    return value & ((1 << width) - 1)


def pack(parts):
    """parts: (value, width) from the most significant field down."""
    word = 0
    for value, width in parts:
        word = (word << width) | field(value, width)
    return word


def write_words(path, words, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


# ============================================================================
# Function units
# ============================================================================


def recip_vectors(generator):
    """mode(1) value(48) -> result(18) shift(7)"""
    words = []
    for tanl in range(-32768, 32768):
        words.append(pack([(1, 1), (tanl, 48), (ekf_step.recip_fixed(tanl), 18), (0, 7)]))
    values = [0, 1, -1, (1 << 47) - 1, -(1 << 47), 1 << 46]
    values += [mantissa << 31 for mantissa in range(1 << 15, 1 << 16)]
    values += [generator.randrange(1, 1 << generator.randrange(1, 48)) for _ in range(20000)]
    for value in values:
        result, leading = ekf_step.recip_exponent(value)
        words.append(pack([(0, 1), (value, 48), (result, 18), (leading, 7)]))
    return words


def sincos_vectors():
    """angle(16) -> cosine(18) sine(18)"""
    words = []
    for angle in range(1 << 16):
        cosine, sine = ekf_step.sincos(angle)
        words.append(pack([(angle, 16), (cosine, 18), (sine, 18)]))
    return words


def mult_vectors(generator, count):
    """One line per term: wide last first negate width(6) shift(8) a(24) b(18) c(24) expected(48)."""
    words = []
    for _ in range(count):
        wide = generator.random() < 0.1
        if wide:
            a_value = generator.randrange(-(1 << 23), 1 << 23)
            b_value = generator.randrange(-(1 << 23), 1 << 23)
            second_a = generator.randrange(-(1 << 23), 1 << 23)
            second_b = generator.randrange(-(1 << 23), 1 << 23)
            terms = [(a_value, b_value >> 6, -6, 1), (a_value, b_value & 63, 0, 1),
                     (second_a, second_b >> 6, -6, -1), (second_a, second_b & 63, 0, -1)]
            expected = a_value * b_value - second_a * second_b
            for index, (a_part, b_part, shift, sign) in enumerate(terms):
                last = index == len(terms) - 1
                words.append(pack([(1, 1), (int(last), 1), (int(index == 0), 1), (int(sign < 0), 1),
                                   (48, 6), (shift, 8), (a_part, 24), (b_part, 18), (0, 24),
                                   (expected if last else 0, 48)]))
            continue
        length = generator.choice((1, 1, 2, 2, 3))
        width = generator.choice((16, 18, 24))
        constant = generator.choice((0, 256, generator.randrange(-(1 << 23), 1 << 23)))
        total = constant
        rows = []
        for index in range(length):
            magnitude = generator.choice((8, 12, 18, 24))
            a_value = generator.randrange(-(1 << (magnitude - 1)), 1 << (magnitude - 1))
            b_value = generator.randrange(-(1 << 17), 1 << 17)
            shift = generator.choice((generator.randrange(-28, 57), generator.randrange(8, 24)))
            sign = generator.choice((1, -1))
            term = ekf_step.sat(ekf_step.round_shift(a_value * b_value, shift), 24)
            total += sign * term
            rows.append((a_value, b_value, shift, sign))
        expected = ekf_step.sat(total, width)
        for index, (a_value, b_value, shift, sign) in enumerate(rows):
            last = index == length - 1
            words.append(pack([(0, 1), (int(last), 1), (int(index == 0), 1), (int(sign < 0), 1),
                               (width, 6), (shift, 8), (a_value, 24), (b_value, 18),
                               (constant if last else 0, 24), (expected if last else 0, 48)]))
    return words


# ============================================================================
# Engine turns
# ============================================================================


class Source:
    """Seeds and disk packets, realistic or drawn over the whole range."""

    def __init__(self, generator):
        self.generator = generator
        self.detector = gen_cases.Detector(generator)
        self.configuration = self.detector.configuration()
        self.block = norris_model.Block(self.configuration)

    def seed(self):
        g = self.generator
        if g.random() < 0.8:
            truth = gen_cases.random_track(g)
            state = tuple(gen_cases.quantise(value, lsb, width) for value, lsb, width in
                          zip(truth, gen_cases.STATE_LSB, gen_cases.STATE_WIDTH))
            diagonal = self.configuration.initial_covariance
        else:
            truth = None
            state = (g.randrange(-(1 << 17), 1 << 17), g.randrange(-(1 << 17), 1 << 17),
                     g.randrange(-(1 << 15), 1 << 15), g.randrange(-(1 << 15), 1 << 15))
            diagonal = tuple(g.randrange(0, 1 << 23) for _ in range(4))
        return truth, state, diagonal

    def disk(self, truth, disk):
        g = self.generator
        if truth is not None and g.random() < 0.9:
            stub = gen_cases.make_stub(g, self.detector, disk, truth)
            return self.block.disk_packet(stub)
        return {
            "phi_s": g.randrange(-(1 << 17), 1 << 17), "rho_s": g.randrange(-(1 << 23), 1 << 23),
            "zd": g.randrange(-(1 << 15), 1 << 15), "tilt": g.randrange(0, 1 << 16),
            "v0": g.randrange(0, 1 << 16), "omega": g.randrange(0, 1 << 16),
            "field": g.randrange(-(1 << 17), 1 << 17),
        }


def turn_word(restart, idle, slot, write, load, capture, state, diagonal, packet):
    return pack([
        (restart, 1), (idle, 8), (slot, 2), (write, 1), (load, 1), (capture, 1),
        (state[0], 18), (state[1], 18), (state[2], 16), (state[3], 16),
        (diagonal[0], 24), (diagonal[1], 24), (diagonal[2], 24), (diagonal[3], 24),
        (packet["phi_s"], 18), (packet["rho_s"], 24), (packet["zd"], 16), (packet["tilt"], 16),
        (packet["v0"], 16), (packet["omega"], 16), (packet["field"], 18),
    ])


def engine_vectors(generator, multipliers, turns):
    slots = 48 // (96 // multipliers)
    source = Source(generator)
    registers = [ekf_step.new_slot() for _ in range(slots)]
    tracks = [None] * slots
    turn_words = []
    results = []
    slot = generator.randrange(slots)
    restart = 1
    idle = 0
    blank = {name: 0 for name in ("phi_s", "rho_s", "zd", "tilt", "v0", "omega", "field")}
    for number in range(turns):
        track = tracks[slot]
        write = load = capture = 0
        state = (0, 0, 0, 0)
        diagonal = (0, 0, 0, 0)
        packet = dict(blank)
        if track is None and generator.random() < 0.75 and number < turns - slots * STEPS_PER_TRACK:
            truth, state, diagonal = source.seed()
            track = {"truth": truth, "step": 0}
            tracks[slot] = track
            load = 1
            ekf_step.load_seed(registers[slot], state, diagonal)
        if track is not None:
            packet = source.disk(track["truth"], track["step"])
            write = int(generator.random() >= 0.15)
            capture = int(track["step"] == STEPS_PER_TRACK - 1)
            if write:
                registers[slot].update(packet)
                ekf_step.run_step(registers[slot])
            track["step"] += 1
            if capture:
                r = registers[slot]
                results.append(pack([(slot, 2), (r["rinv"], 18), (r["phi0"], 18), (r["tanl"], 16), (r["z0"], 16),
                                     (r["p00"], 24), (r["p11"], 24), (r["p22"], 24), (r["p33"], 24),
                                     (r["chi2"], 24)]))
                tracks[slot] = None
        elif generator.random() < 0.3:
            packet = source.disk(None, 0)
        turn_words.append(turn_word(restart, idle, slot, write, load, capture, state, diagonal, packet))
        restart = 0
        idle = 0
        slot = (slot + 1) % slots
        if all(t is None for t in tracks) and generator.random() < 0.3:
            restart = 1
            idle = generator.randrange(0, 40)
            slot = generator.randrange(slots)
    return turn_words, results


def small_variance_vectors(multipliers):
    """Tracks with a zero seed covariance and phi variances of 1 to 127, so
    that S00 takes every bit length up to 7 at the exponent unit."""
    slots = 48 // (96 // multipliers)
    generator = random.Random(multipliers)
    source = Source(generator)
    variances = list(range(1, 128))
    turn_words = []
    results = []
    registers = [ekf_step.new_slot() for _ in range(slots)]
    restart = 1
    while variances:
        truths = [gen_cases.random_track(generator) for _ in range(slots)]
        states = [tuple(gen_cases.quantise(value, lsb, width) for value, lsb, width in
                        zip(truth, gen_cases.STATE_LSB, gen_cases.STATE_WIDTH)) for truth in truths]
        for step in range(STEPS_PER_TRACK):
            for slot in range(slots):
                load = int(step == 0)
                capture = int(step == STEPS_PER_TRACK - 1)
                if load:
                    ekf_step.load_seed(registers[slot], states[slot], (0, 0, 0, 0))
                packet = source.block.disk_packet(gen_cases.make_stub(generator, source.detector, step, truths[slot]))
                packet["v0"] = variances.pop(0) if variances else 127
                registers[slot].update(packet)
                ekf_step.run_step(registers[slot])
                if capture:
                    r = registers[slot]
                    results.append(pack([(slot, 2), (r["rinv"], 18), (r["phi0"], 18), (r["tanl"], 16), (r["z0"], 16),
                                         (r["p00"], 24), (r["p11"], 24), (r["p22"], 24), (r["p33"], 24),
                                         (r["chi2"], 24)]))
                state = states[slot] if load else (0, 0, 0, 0)
                turn_words.append(turn_word(restart, 0, slot, 1, load, capture, state, (0, 0, 0, 0), packet))
                restart = 0
    return turn_words, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "engine", "vectors"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--turns", type=int, default=12000)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    generator = random.Random(arguments.seed)

    write_words(os.path.join(arguments.out, "recip.hex"), recip_vectors(generator), 74)
    write_words(os.path.join(arguments.out, "sincos.hex"), sincos_vectors(), 52)
    write_words(os.path.join(arguments.out, "mult.hex"), mult_vectors(generator, 20000), 132)
    counts = []
    for multipliers in (4, 6, 8):
        turns, results = engine_vectors(generator, multipliers, arguments.turns)
        small_turns, small_results = small_variance_vectors(multipliers)
        turns += small_turns
        results += small_results
        write_words(os.path.join(arguments.out, "turns_%d.hex" % multipliers), turns, 302)
        write_words(os.path.join(arguments.out, "results_%d.hex" % multipliers), results, 192)
        counts.append("%d %d %d" % (multipliers, len(turns), len(results)))
    with open(os.path.join(arguments.out, "counts.txt"), "w") as handle:
        handle.write("\n".join(counts) + "\n")


if __name__ == "__main__":
    main()
