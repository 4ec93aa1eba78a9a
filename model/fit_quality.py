#!/usr/bin/env python3
# ============================================================================
# fit_quality.py : fixed-point fit against a floating-point Kalman filter
# ============================================================================

import argparse
import math
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ekf_step
import gen_cases as cases
import norris_model as nm


def float_fit(seed_state, stubs, detector, configuration):
    state = numpy.array([seed_state[i] * cases.STATE_LSB[i] for i in range(4)])
    covariance = numpy.diag([configuration.initial_covariance[i] * cases.COVARIANCE_LSB[i] ** 2 for i in range(4)])
    for stub in stubs:
        if stub is None:
            continue
        z, tilt, ring = detector.modules[stub.module]
        z = nm.signed(configuration.geometry[stub.module], 16) * 2.0 ** -6
        tilt = nm.unsigned(configuration.geometry[stub.module] >> 16, 16) / 65536.0 * 2 * math.pi
        factor = nm.signed(configuration.field[stub.bin], 18) * 2.0 ** -16
        cotl = 1.0 / state[2]
        radius = (z - state[3]) * cotl
        slope = factor * state[0]
        jacobian = numpy.array([
            [-factor * radius, 1.0, slope * radius * cotl, slope * cotl],
            [0.0, 0.0, -math.cos(tilt) * radius * cotl, -math.cos(tilt) * cotl]])
        predicted = numpy.array([state[1] - slope * radius, math.cos(tilt) * radius + math.sin(tilt) * z])
        measured = numpy.array([stub.phi * 2.0 ** -16, stub.rho * 2.0 ** -10])
        noise = numpy.diag([(cases.PHI_SIGMA_RAD_CM / ring) ** 2, cases.RHO_SIGMA_CM ** 2])
        innovation = jacobian @ covariance @ jacobian.T + noise
        gain = covariance @ jacobian.T @ numpy.linalg.inv(innovation)
        state = state + gain @ (measured - predicted)
        covariance = covariance - gain @ jacobian @ covariance
    return state, covariance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tracks", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    detector = cases.Detector(generator)
    configuration = detector.configuration()
    block = nm.Block(configuration)
    diverged = 0
    saturated = 0
    worst = [0.0] * 4
    for index in range(arguments.tracks):
        event = cases.make_event(generator, detector, 0, 1, 0, index)
        seed = event.seeds[0]
        stubs = [event.stubs[d][seed.addresses[d]] if (seed.valid >> d) & 1 else None for d in range(5)]
        registers = ekf_step.new_slot()
        ekf_step.load_seed(registers, seed.state, configuration.initial_covariance)
        counters = ekf_step.StepCounters()
        for stub in stubs:
            if stub is not None:
                registers.update(block.disk_packet(stub))
                ekf_step.run_step(registers, counters)
        if counters.saturations:
            saturated += 1
        state, covariance = float_fit(seed.state, stubs, detector, configuration)
        fixed = [registers[name] * cases.STATE_LSB[i] for i, name in enumerate(("rinv", "phi0", "tanl", "z0"))]
        pulls = [abs(fixed[i] - state[i]) / math.sqrt(covariance[i][i]) for i in range(4)]
        worst = [max(worst[i], pulls[i]) for i in range(4)]
        if max(pulls) > 1.0:
            diverged += 1
    print("tracks %d" % arguments.tracks)
    print("tracks with a saturated result %d" % saturated)
    print("tracks further than one sigma from the floating-point fit %d" % diverged)


if __name__ == "__main__":
    main()
