# ============================================================================
# ekf_schedule.py : modulo scheduler of the disk step program
# ============================================================================

import os
import sys

from ortools.sat.python import cp_model

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import ekf_step

# ============================================================================
# Step and unit timing
# ============================================================================

# The latencies count from issue to the first cycle in which a dependent
# operation can issue, and must match the pipelines in rtl/tile. A product's
# constant is read CONSTANT_LAG cycles after its first term issues, so that
# it meets that term in the accumulator without riding the pipeline.
STEP_CYCLES      = 48
PRODUCT_SLOTS    = 96
MUL_LATENCY      = 4
ALU_LATENCY      = 2
EXPO_LATENCY     = 2
RECIP_LATENCY    = 5
SINCOS_LATENCY   = 6
LOAD_LATENCY     = 1
CONSTANT_LAG     = 2
DISK_READY_TAU   = 1
HORIZON          = 90
A_PORT_BITS      = 24
B_PORT_BITS      = 18

# Only the first multipliers after multiplier 0 carry the full shifter that
# follows the slot's exponents and also shifts left. Every other multiplier
# selects among a few fixed right shifts.
DYNAMIC_MULTIPLIERS = {4: 2, 6: 4, 8: 5}
STATIC_SHIFTS       = 4


def dynamic_units(multipliers):
    return list(range(1, 1 + DYNAMIC_MULTIPLIERS[multipliers]))


def is_dynamic(term):
    return term[5] != ekf_step.FIXED


STATE = ("rinv", "phi0", "tanl", "z0")
DIAGONAL = ("p00", "p11", "p22", "p33")
COVARIANCE = tuple(ekf_step.covariance_name(i, j) for i in range(4) for j in range(i, 4))
DISK = ("phi_s", "rho_s", "zd", "tilt", "v0", "omega", "field")
TRACK = STATE + COVARIANCE + ("chi2",)


def register_width(name):
    return ekf_step.STATE_WIDTH.get(name, ekf_step.REGISTERS[name])


# ============================================================================
# Operations of one step
# ============================================================================


class Operation:
    def __init__(self, name, unit, dests, latency):
        self.name = name
        self.unit = unit
        self.dests = dests
        self.latency = latency
        self.terms = []          # (a, b, b_part, shift, sign, scale)
        self.constant = None
        self.reads = []          # registers read at issue by single-cycle units
        self.detail = None

    @property
    def length(self):
        return max(1, len(self.terms))


def term_reads(term):
    """Registers that a product term reads at issue, its exponents included."""
    a_name, b_name, _part, _shift, _sign, scale = term
    names = [a_name, b_name]
    for factor, name in zip(scale, ("ea", "eb", "nn")):
        if factor:
            names.append(name)
    return names


def expression_reads(expression):
    if isinstance(expression, str):
        return [expression]
    if isinstance(expression, int):
        return []
    names = []
    for part in expression[1:]:
        if isinstance(part, (str, tuple)):
            names += expression_reads(part)
    return names


def alu_code(expression):
    """Maps the model's alu expressions onto the adder's operation codes."""
    patterns = {
        ("sub", ("shl", "x", 3), "y"): "SHIFT3_SUB",
        ("shl", ("sub", "x", "y"), 1): "SUB_SHIFT1",
        ("round", "x", 6): "ROUND6",
        ("round", "x", 2): "ROUND2",
        ("add", ("round", "x", 2), "y"): "ROUND2_ADD",
    }
    names = expression_reads(expression)

    def shape(part, mapping):
        if isinstance(part, str):
            return mapping[part]
        if isinstance(part, int):
            return part
        return tuple([part[0]] + [shape(p, mapping) for p in part[1:]])

    mapping = dict(zip(names, ("x", "y")))
    code = patterns.get(shape(expression, mapping))
    if code is None:
        raise SystemExit("alu expression without an adder code: %r" % (expression,))
    return code, names


def build_operations():
    operations = []
    for index, operation in enumerate(ekf_step.PROGRAM):
        kind = operation[0]
        if kind == "alu":
            op = Operation(operation[1], "alu", [operation[1]], ALU_LATENCY)
            op.detail, op.reads = alu_code(operation[2])
        elif kind == "sincos":
            op = Operation("sincos", "sincos", list(operation[1]), SINCOS_LATENCY)
            op.reads = [operation[2]]
        elif kind == "recip_f":
            op = Operation("recip_f", "recip", [operation[1]], RECIP_LATENCY)
            op.reads = [operation[2]]
        elif kind == "recip_e":
            op = Operation("recip_e", "recip", list(operation[1]), RECIP_LATENCY)
            op.reads = [operation[2]]
        elif kind == "expo":
            op = Operation("expo", "expo", list(operation[1]), EXPO_LATENCY)
            op.reads = list(operation[2])
        elif kind == "wide":
            op = Operation(operation[1], "wide", [operation[1]], MUL_LATENCY)
            for a_name, b_name, sign in operation[2]:
                op.terms.append((a_name, b_name, "high", -6, sign, ekf_step.FIXED))
                op.terms.append((a_name, b_name, "low", 0, sign, ekf_step.FIXED))
        elif kind == "mul":
            op = Operation(operation[1], "mul", [operation[1]], MUL_LATENCY)
            op.constant = operation[2]
            for a_name, b_name, shift, sign, scale in operation[3]:
                op.terms.append((a_name, b_name, "full", shift, sign, scale))
        else:
            raise SystemExit("unknown operation kind %s" % kind)
        op.index = index
        operations.append(op)

    load_state = Operation("load_state", "load", list(STATE), LOAD_LATENCY)
    load_covariance = Operation("load_covariance", "load", list(COVARIANCE) + ["chi2"], LOAD_LATENCY)
    capture_state = Operation("capture_state", "capture", [], 0)
    capture_state.reads = list(STATE)
    capture_covariance = Operation("capture_covariance", "capture", [], 0)
    capture_covariance.reads = list(DIAGONAL) + ["chi2"]
    for op in (load_state, load_covariance, capture_state, capture_covariance):
        op.index = None
        operations.append(op)
    return operations


# ============================================================================
# Checks on the model
# ============================================================================


def scale_range(scale):
    low = high = 0
    ranges = ((0, 12), (0, 12), (0, 47))
    for factor, (first, last) in zip(scale, ranges):
        values = (factor * first, factor * last)
        low += min(values)
        high += max(values)
    return low, high


def check_program(operations):
    errors = []
    count = ekf_step.count_products()
    if count > PRODUCT_SLOTS:
        errors.append("%d products per step, more than %d slots" % (count, PRODUCT_SLOTS))
    shifts = []
    for op in operations:
        if op.unit not in ("mul", "wide"):
            continue
        for a_name, b_name, part, shift, sign, scale in op.terms:
            if ekf_step.REGISTERS[a_name] > A_PORT_BITS:
                errors.append("%s: A operand %s has %d bits" % (op.name, a_name, ekf_step.REGISTERS[a_name]))
            b_bits = ekf_step.REGISTERS[b_name] if part == "full" else 18
            if b_bits > B_PORT_BITS:
                errors.append("%s: B operand %s has %d bits" % (op.name, b_name, b_bits))
            low, high = scale_range(scale)
            shifts += [shift + low, shift + high]
    return errors, count, (min(shifts), max(shifts))


# ============================================================================
# CP-SAT model
# ============================================================================


def register_roles(operations):
    """Returns the writer of each register and whether each read sees this step's value."""
    writer = {}
    for op in operations:
        if op.unit in ("load", "capture"):
            continue
        for name in op.dests:
            if name in writer:
                raise SystemExit("register %s written twice in one step" % name)
            writer[name] = op
    return writer


def schedule(operations, multipliers, time_limit=60.0, workers=4, hint=None):
    period = PRODUCT_SLOTS // multipliers
    model = cp_model.CpModel()
    writer = register_roles(operations)

    start = {}
    term_cycle = {}
    available = {}
    for op in operations:
        start[op.name] = model.NewIntVar(1, HORIZON, "start_" + op.name)
        if op.unit in ("mul", "wide"):
            cycles = []
            for i in range(op.length):
                cycle = model.NewIntVar(1, HORIZON + 4, "term_%s_%d" % (op.name, i))
                model.Add(cycle >= start[op.name])
                model.Add(cycle <= start[op.name] + op.length - 1)
                cycles.append(cycle)
            if len(cycles) > 1:
                model.AddAllDifferent(cycles)
            term_cycle[op.name] = cycles
        last = start[op.name] + op.length - 1
        for name in op.dests:
            available[(op.name, name)] = last + op.latency

    def written(name):
        return available[(writer[name].name, name)]

    load_of = {}
    for op in operations:
        if op.unit == "load":
            model.Add(start[op.name] <= period)
            for name in op.dests:
                load_of[name] = op

    # Reads, each with its cycle and its register
    reads = []
    for op in operations:
        last = start[op.name] + op.length - 1
        if op.unit in ("mul", "wide"):
            for i, (a_name, b_name, *_rest) in enumerate(op.terms):
                for name in term_reads(op.terms[i]):
                    reads.append((op, name, term_cycle[op.name][i]))
            if isinstance(op.constant, str):
                reads.append((op, op.constant, start[op.name] + CONSTANT_LAG))
        else:
            for name in op.reads:
                reads.append((op, name, start[op.name]))

    last_read = {}
    for op, name, cycle in reads:
        last_read.setdefault(name, []).append(cycle)
        if name in DISK:
            model.Add(cycle >= DISK_READY_TAU)
            model.Add(cycle <= STEP_CYCLES)
            continue
        own = writer[name]
        old_value = name in TRACK and (op.unit == "capture" or op.index <= own.index)
        if op.unit == "capture":
            # the next step's load must not overwrite the value before the capture reads it
            model.Add(cycle >= written(name))
            model.Add(cycle <= start[load_of[name].name] + STEP_CYCLES)
        elif old_value:
            model.Add(written(name) >= cycle + 1)
            model.Add(written(name) <= cycle + STEP_CYCLES)
            model.Add(cycle >= start[load_of[name].name] + LOAD_LATENCY)
        else:
            model.Add(cycle >= written(name))
            model.Add(cycle <= written(name) + STEP_CYCLES - 1)

    for name, op in load_of.items():
        model.Add(written(name) <= start[op.name] + STEP_CYCLES)

    # Capture and result pulse
    capture_state = start["capture_state"]
    capture_covariance = start["capture_covariance"]
    capture = model.NewIntVar(1, HORIZON, "capture")
    model.AddMaxEquality(capture, [capture_state + 1, capture_covariance + 1])
    model.Add(capture <= capture_state + period)
    model.Add(capture <= capture_covariance + period)

    # Rows of the issue table
    row_of = {}
    for op in operations:
        if op.unit in ("load", "capture"):
            continue
        rows = [model.NewBoolVar("row_%s_%d" % (op.name, r)) for r in range(period)]
        model.AddExactlyOne(rows)
        turn = model.NewIntVar(0, HORIZON // period + 1, "turn_" + op.name)
        model.Add(start[op.name] - 1 == period * turn + sum(r * rows[r] for r in range(period)))
        row_of[op.name] = rows

    def occupancy(op, row):
        return [row_of[op.name][(row - i) % period] for i in range(op.length)]

    # Multiplier assignment and modulo resources
    products = [op for op in operations if op.unit in ("mul", "wide")]
    assign = {}
    for op in products:
        choices = [model.NewBoolVar("unit_%s_%d" % (op.name, m)) for m in range(multipliers)]
        model.AddExactlyOne(choices)
        if op.unit == "wide":
            model.Add(choices[0] == 1)
        elif any(is_dynamic(term) for term in op.terms):
            for m in range(multipliers):
                if m not in dynamic_units(multipliers):
                    model.Add(choices[m] == 0)
        assign[op.name] = choices

    # Fixed right shifts of the multipliers without the full shifter
    for m in range(multipliers):
        if m in dynamic_units(multipliers):
            continue
        shift_used = {}
        for op in products:
            if op.unit == "wide":
                continue
            for term in op.terms:
                shift = term[3]
                if shift not in shift_used:
                    shift_used[shift] = model.NewBoolVar("shift_%d_%d" % (m, shift))
                model.AddImplication(assign[op.name][m], shift_used[shift])
        model.Add(sum(shift_used.values()) <= STATIC_SHIFTS)
    for m in range(multipliers):
        for row in range(period):
            used = []
            for op in products:
                for flag in occupancy(op, row):
                    both = model.NewBoolVar("")
                    model.AddBoolAnd([flag, assign[op.name][m]]).OnlyEnforceIf(both)
                    model.AddBoolOr([flag.Not(), assign[op.name][m].Not()]).OnlyEnforceIf(both.Not())
                    used.append(both)
            model.Add(sum(used) <= 1)

    # The same rules as intervals in the period, each with its wrapped copy,
    # for stronger propagation than the row sums alone.
    offset = {}
    for op in products:
        offset[op.name] = model.NewIntVar(0, period - 1, "offset_" + op.name)
        model.Add(offset[op.name] == sum(r * row_of[op.name][r] for r in range(period)))
    for m in range(multipliers):
        intervals = []
        for op in products:
            present = assign[op.name][m]
            wrapped = model.NewIntVar(-period, -1, "")
            model.Add(wrapped == offset[op.name] - period)
            intervals.append(model.NewOptionalFixedSizeIntervalVar(offset[op.name], op.length, present, ""))
            intervals.append(model.NewOptionalFixedSizeIntervalVar(wrapped, op.length, present, ""))
        model.AddNoOverlap(intervals)
    for row in range(period):
        model.Add(sum(flag for op in products for flag in occupancy(op, row)) <= multipliers)

    for unit in ("alu", "recip", "sincos", "expo"):
        group = [op for op in operations if op.unit == unit]
        for row in range(period):
            model.Add(sum(row_of[op.name][row] for op in group) <= 1)

    # Start from an earlier table where one exists
    for op in operations:
        if hint and op.name in hint:
            model.AddHint(start[op.name], hint[op.name]["start"])
            if op.name in assign:
                for m, choice in enumerate(assign[op.name]):
                    model.AddHint(choice, int(m == hint[op.name]["multiplier"]))

    last_issue = model.NewIntVar(1, HORIZON + 4, "last_issue")
    model.AddMaxEquality(last_issue, [start[op.name] + op.length - 1 for op in operations])
    model.Minimize(1000 * capture + last_issue)

    solver = cp_model.CpSolver()
    solver.parameters.max_time_in_seconds = time_limit
    solver.parameters.num_workers = workers
    status = solver.Solve(model)
    if status not in (cp_model.OPTIMAL, cp_model.FEASIBLE):
        return Schedule(period, multipliers, solver.StatusName(status))

    result = Schedule(period, multipliers, solver.StatusName(status))
    for op in operations:
        entry = {"start": solver.Value(start[op.name]), "unit": op.unit}
        if op.name in assign:
            entry["multiplier"] = [solver.Value(v) for v in assign[op.name]].index(1)
            entry["terms"] = [solver.Value(v) for v in term_cycle[op.name]]
        result.entries[op.name] = entry
    result.capture = solver.Value(capture)
    result.bound = solver.BestObjectiveBound() // 1000
    return result


class Schedule:
    """Solver result. Entries stay empty unless a table was found."""

    def __init__(self, period, multipliers, status):
        self.period = period
        self.multipliers = multipliers
        self.slots = STEP_CYCLES // period
        self.status = status
        self.entries = {}
        self.capture = None
        self.bound = None

    @property
    def found(self):
        return self.status in ("OPTIMAL", "FEASIBLE")
