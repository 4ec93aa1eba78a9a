#!/usr/bin/env python3
# ============================================================================
# gen_issue_table.py : issue tables, table packages and schedule document
# ============================================================================

import argparse
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import ekf_schedule
from ekf_schedule import STEP_CYCLES, DISK, STATE
import ekf_step

ROOT = os.path.normpath(os.path.join(HERE, ".."))
CONFIGURATIONS = (4, 6, 8)
DEFAULT_MULTIPLIERS = 6
MAX_ROWS = 24
MAX_MULTIPLIERS = 8

# ============================================================================
# Write buses of the slot registers
# ============================================================================

BUS_ALU         = 8
BUS_COSINE      = 9
BUS_SINE        = 10
BUS_RECIP       = 11
BUS_RECIP_SHIFT = 12
BUS_EA          = 13
BUS_EB          = 14
BUS_NONE        = 15

ALU_CODES = ("SHIFT3_SUB", "SUB_SHIFT1", "ROUND6", "ROUND2", "ROUND2_ADD")
B_PARTS = ("full", "high", "low")

REGISTER_NAMES = list(ekf_step.REGISTERS)


def register_index(name):
    return REGISTER_NAMES.index(name)


def writer_bus(entries, operations, name):
    for op in operations:
        if name not in op.dests or op.unit in ("load", "capture"):
            continue
        if op.unit in ("mul", "wide"):
            return entries[op.name]["multiplier"]
        if op.unit == "alu":
            return BUS_ALU
        if op.unit == "sincos":
            return BUS_COSINE if name == op.dests[0] else BUS_SINE
        if op.unit == "recip":
            return BUS_RECIP if name == op.dests[0] else BUS_RECIP_SHIFT
        if op.unit == "expo":
            return BUS_EA if name == "ea" else BUS_EB
    return BUS_NONE


# ============================================================================
# Independent check of a schedule
# ============================================================================


def verify(schedule, operations):
    """Checks every rule of the issue table without the solver's model."""
    errors = []
    period = schedule.period
    entries = schedule.entries
    writer = ekf_schedule.register_roles(operations)

    def last_cycle(op):
        return entries[op.name]["start"] + op.length - 1

    def written(name):
        op = writer[name]
        return last_cycle(op) + op.latency

    load_of = {name: op for op in operations if op.unit == "load" for name in op.dests}

    for op in operations:
        if entries[op.name]["start"] < 1:
            errors.append("%s issues before tau 1" % op.name)
        if op.unit == "load" and entries[op.name]["start"] > period:
            errors.append("%s after the next turn" % op.name)

    # resources
    used = {}
    for op in operations:
        if op.unit in ("load", "capture"):
            continue
        unit = op.unit
        if unit in ("mul", "wide"):
            unit = "mul%d" % entries[op.name]["multiplier"]
            if op.unit == "wide" and unit != "mul0":
                errors.append("det not on multiplier 0")
            if op.unit == "mul" and entries[op.name]["multiplier"] not in ekf_schedule.dynamic_units(schedule.multipliers):
                for term in op.terms:
                    if ekf_schedule.is_dynamic(term):
                        errors.append("%s needs the full shifter on %s" % (op.name, unit))
                    if not 0 < term[3] < 44:
                        errors.append("%s shift %d outside the fixed shifter on %s" % (op.name, term[3], unit))
            cycles = sorted(entries[op.name]["terms"])
            start = entries[op.name]["start"]
            if cycles != list(range(start, start + op.length)):
                errors.append("%s terms not consecutive" % op.name)
        else:
            cycles = [entries[op.name]["start"]]
        for cycle in cycles:
            key = (unit, cycle % period)
            if key in used:
                errors.append("%s and %s collide on %s row %d" % (op.name, used[key], unit, cycle % period))
            used[key] = op.name

    # operands
    for op in operations:
        reads = []
        if op.unit in ("mul", "wide"):
            for cycle, term in zip(entries[op.name]["terms"], op.terms):
                reads += [(name, cycle) for name in ekf_schedule.term_reads(term)]
            if isinstance(op.constant, str):
                reads.append((op.constant, entries[op.name]["start"] + ekf_schedule.CONSTANT_LAG))
        else:
            reads = [(name, entries[op.name]["start"]) for name in op.reads]
        for name, cycle in reads:
            if name in DISK:
                if not 1 <= cycle <= STEP_CYCLES:
                    errors.append("%s reads %s at %d" % (op.name, name, cycle))
                continue
            own = writer[name]
            if op.unit == "capture":
                if cycle < written(name) or cycle > entries[load_of[name].name]["start"] + STEP_CYCLES:
                    errors.append("%s reads %s at %d" % (op.name, name, cycle))
            elif name in ekf_schedule.TRACK and op.index <= own.index:
                if not cycle + 1 <= written(name) <= cycle + STEP_CYCLES:
                    errors.append("%s reads old %s at %d, written at %d" % (op.name, name, cycle, written(name)))
                if cycle < entries[load_of[name].name]["start"] + 1:
                    errors.append("%s reads %s before its load" % (op.name, name))
            else:
                if not written(name) <= cycle <= written(name) + STEP_CYCLES - 1:
                    errors.append("%s reads %s at %d, written at %d" % (op.name, name, cycle, written(name)))
    for name, op in load_of.items():
        if written(name) > entries[op.name]["start"] + STEP_CYCLES:
            errors.append("%s written after the next load" % name)

    for unit, shifts in unit_shifts(schedule, operations).items():
        if unit not in ekf_schedule.dynamic_units(schedule.multipliers) and len(shifts) > ekf_schedule.STATIC_SHIFTS:
            errors.append("mul%d has %d fixed shifts" % (unit, len(shifts)))

    capture_state = entries["capture_state"]["start"]
    capture_covariance = entries["capture_covariance"]["start"]
    capture = max(capture_state, capture_covariance) + 1
    if capture != schedule.capture or capture > min(capture_state, capture_covariance) + period:
        errors.append("capture tau %d does not hold its result" % capture)
    return errors


# ============================================================================
# Registers shared by the slots
# ============================================================================


def read_cycles(schedule, operations):
    cycles = {}
    for op in operations:
        entry = schedule.entries[op.name]
        if op.unit in ("mul", "wide"):
            for cycle, term in zip(entry["terms"], op.terms):
                for name in ekf_schedule.term_reads(term):
                    cycles.setdefault(name, []).append(cycle)
            if isinstance(op.constant, str):
                cycles.setdefault(op.constant, []).append(entry["start"] + ekf_schedule.CONSTANT_LAG)
        else:
            for name in op.reads:
                cycles.setdefault(name, []).append(entry["start"])
    return cycles


def shared_registers(schedule, operations):
    """Step registers read for the last time before the next slot's step writes them."""
    cycles = read_cycles(schedule, operations)
    shared = []
    for name, op in ekf_schedule.register_roles(operations).items():
        if name in ekf_schedule.TRACK:
            continue
        available = schedule.entries[op.name]["start"] + op.length - 1 + op.latency
        if max(cycles[name]) <= available - 1 + schedule.period:
            shared.append(name)
    return shared


# ============================================================================
# Issue rows
# ============================================================================


def row_and_lag(cycle, period):
    return (cycle - 1) % period, (cycle - 1) // period


def last_write(schedule, operations):
    latest = schedule.capture
    for op in operations:
        if op.unit in ("load", "capture"):
            continue
        latest = max(latest, schedule.entries[op.name]["start"] + op.length - 1 + op.latency - 1)
    return latest


def issue_rows(schedule, operations):
    period = schedule.period
    mul = [[None] * schedule.multipliers for _ in range(period)]
    constants = [[None] * schedule.multipliers for _ in range(period)]
    alu = [None] * period
    for op in operations:
        entry = schedule.entries[op.name]
        if op.unit in ("mul", "wide"):
            last_term = max(entry["terms"])
            for cycle, term in zip(entry["terms"], op.terms):
                a_name, b_name, part, shift, sign, scale = term
                row, lag = row_and_lag(cycle, period)
                mul[row][entry["multiplier"]] = {
                    "op": op.name, "a": a_name, "b": b_name, "part": part,
                    "shift": shift, "negate": sign < 0, "scale": scale,
                    "first": cycle == entry["start"], "last": cycle == last_term,
                    "dest": op.dests[0], "lag": lag,
                    "wide": op.unit == "wide", "tau": cycle,
                }
            if op.constant is not None:
                row, lag = row_and_lag(entry["start"] + ekf_schedule.CONSTANT_LAG, period)
                constants[row][entry["multiplier"]] = {"constant": op.constant, "lag": lag}
        elif op.unit == "alu":
            row, lag = row_and_lag(entry["start"], period)
            alu[row] = {"op": op.name, "code": op.detail, "x": op.reads[0],
                        "y": op.reads[1] if len(op.reads) > 1 else op.reads[0],
                        "dest": op.dests[0], "lag": lag, "tau": entry["start"]}
    return mul, alu, constants


def unit_shifts(schedule, operations):
    """Fixed right shifts that each multiplier without the full shifter must offer."""
    shifts = {m: set() for m in range(schedule.multipliers)}
    for op in operations:
        if op.unit == "mul":
            shifts[schedule.entries[op.name]["multiplier"]].update(term[3] for term in op.terms)
    return shifts


# ============================================================================
# SystemVerilog packages
# ============================================================================

BANNER = "// " + "=" * 76


def sv_list(values):
    return "'{" + ", ".join(str(v) for v in values) + "}"


def sv_table(name, kind, data, indent="    "):
    """data[config][row][column], flattened; read through mul_cell()."""
    configs = len(data)
    rows = len(data[0])
    columns = len(data[0][0])
    lines = ["%slocalparam %s %s [%d] = '{" % (indent, kind, name, configs * rows * columns)]
    for c, table in enumerate(data):
        for r, row in enumerate(table):
            last = c == configs - 1 and r == rows - 1
            lines.append(indent + "    " + ", ".join(str(v) for v in row) + ("" if last else ","))
    lines.append(indent + "};")
    return lines


def sv_row_table(name, kind, data, indent="    "):
    """data[config][index], flattened; read through row_cell(), unit_cell() or register_cell()."""
    lines = ["%slocalparam %s %s [%d] = '{" % (indent, kind, name, len(data) * len(data[0]))]
    for c, row in enumerate(data):
        lines.append(indent + "    " + ", ".join(str(v) for v in row) + ("," if c < len(data) - 1 else ""))
    lines.append(indent + "};")
    return lines


def write_issue_package(schedules, operations, path):
    lines = [BANNER, "// ekf_issue_pkg.sv : generated issue tables of the update engine", BANNER, "",
             "// Generated by scripts/gen_issue_table.py from model/ekf_step.py. Do not edit."]
    for m in CONFIGURATIONS:
        if m not in schedules:
            lines.append("// No schedule exists at %d multipliers, and its tables are empty." % m)
    lines += ["", "package ekf_issue_pkg;", ""]
    default = schedules[DEFAULT_MULTIPLIERS]
    lines += [
        "    // " + "=" * 72,
        "    // Default sizing, read by the tile shell",
        "    // " + "=" * 72,
        "",
        "    localparam int DEFAULT_MULTIPLIERS = %d;" % DEFAULT_MULTIPLIERS,
        "    localparam int ISSUE_PERIOD        = %d;" % default.period,
        "    localparam int SLOTS               = %d;" % default.slots,
        "    localparam int CAPTURE_TAU         = %d;" % default.capture,
        "",
        "    // " + "=" * 72,
        "    // Sizing by multiplier count",
        "    // " + "=" * 72,
        "",
        "    localparam int CONFIGS         = %d;" % len(CONFIGURATIONS),
        "    localparam int MAX_ROWS        = %d;" % MAX_ROWS,
        "    localparam int MAX_MULTIPLIERS = %d;" % MAX_MULTIPLIERS,
        "    localparam int MAX_SLOTS       = 4;",
        "",
        "    function automatic int config_index(int multipliers);",
        "        return (multipliers == 4) ? 0 : (multipliers == 6) ? 1 : 2;",
        "    endfunction",
        "",
        "    function automatic int mul_cell(int configuration, int row, int multiplier);",
        "        return (configuration * MAX_ROWS + row) * MAX_MULTIPLIERS + multiplier;",
        "    endfunction",
        "",
        "    function automatic int unit_cell(int configuration, int multiplier);",
        "        return configuration * MAX_MULTIPLIERS + multiplier;",
        "    endfunction",
        "",
        "    function automatic int row_cell(int configuration, int row);",
        "        return configuration * MAX_ROWS + row;",
        "    endfunction",
        "",
        "    function automatic int register_cell(int configuration, int index);",
        "        return configuration * %d + index;" % len(REGISTER_NAMES),
        "    endfunction",
        "",
    ]
    scalars = [
        ("CONFIG_MULTIPLIERS", lambda s, ops: s.multipliers),
        ("CONFIG_PERIOD", lambda s, ops: s.period),
        ("CONFIG_SLOTS", lambda s, ops: s.slots),
        ("CONFIG_CAPTURE_TAU", lambda s, ops: s.capture),
        ("CONFIG_LAST_TAU", lambda s, ops: last_write(s, ops)),
        ("RECIP_F_TAU", lambda s, ops: s.entries["recip_f"]["start"]),
        ("RECIP_E_TAU", lambda s, ops: s.entries["recip_e"]["start"]),
        ("SINCOS_TAU", lambda s, ops: s.entries["sincos"]["start"]),
        ("EXPO_TAU", lambda s, ops: s.entries["expo"]["start"]),
        ("LOAD_STATE_TAU", lambda s, ops: s.entries["load_state"]["start"]),
        ("LOAD_COVARIANCE_TAU", lambda s, ops: s.entries["load_covariance"]["start"]),
        ("CAPTURE_STATE_TAU", lambda s, ops: s.entries["capture_state"]["start"]),
        ("CAPTURE_COVARIANCE_TAU", lambda s, ops: s.entries["capture_covariance"]["start"]),
    ]
    for name, function in scalars:
        values = [function(schedules[m], operations) if m in schedules else 0 for m in CONFIGURATIONS]
        lines.append("    localparam int %-22s [%d] = %s;" % (name, len(values), sv_list(values)))
    lines.append("")

    lines += ["    // " + "=" * 72, "    // Slot registers", "    // " + "=" * 72, ""]
    for index, name in enumerate(REGISTER_NAMES):
        lines.append("    localparam int %-14s = %d;" % ("REG_" + name.upper(), index))
    lines.append("    localparam int %-14s = %d;" % ("REGISTER_COUNT", len(REGISTER_NAMES)))
    lines.append("")
    widths = [ekf_schedule.register_width(name) for name in REGISTER_NAMES]
    lines.append("    localparam int REGISTER_WIDTH [%d] = %s;" % (len(widths), sv_list(widths)))
    kinds = []
    for name in REGISTER_NAMES:
        if name in DISK:
            kinds.append(1)
        elif name in ekf_schedule.TRACK:
            kinds.append(2)
        else:
            kinds.append(0)
    lines.append("    localparam int REGISTER_KIND  [%d] = %s;" % (len(kinds), sv_list(kinds)))
    lines.append("")
    lines += [
        "    localparam int KIND_STEP  = 0;",
        "    localparam int KIND_DISK  = 1;",
        "    localparam int KIND_TRACK = 2;",
        "",
        "    localparam int BUS_ALU         = %d;" % BUS_ALU,
        "    localparam int BUS_COSINE      = %d;" % BUS_COSINE,
        "    localparam int BUS_SINE        = %d;" % BUS_SINE,
        "    localparam int BUS_RECIP       = %d;" % BUS_RECIP,
        "    localparam int BUS_RECIP_SHIFT = %d;" % BUS_RECIP_SHIFT,
        "    localparam int BUS_EA          = %d;" % BUS_EA,
        "    localparam int BUS_EB          = %d;" % BUS_EB,
        "    localparam int BUS_NONE        = %d;" % BUS_NONE,
        "    localparam int BUS_COUNT       = %d;" % BUS_NONE,
        "",
    ]
    writers = [[writer_bus(schedules[m].entries, operations, name) if m in schedules else BUS_NONE
                 for name in REGISTER_NAMES] for m in CONFIGURATIONS]
    lines += sv_row_table("REGISTER_WRITER", "int", writers)
    lines.append("")
    shared = []
    for m in CONFIGURATIONS:
        names = shared_registers(schedules[m], operations) if m in schedules else []
        shared.append([int(name in names) for name in REGISTER_NAMES])
    lines += sv_row_table("REGISTER_SHARED", "int", shared)
    lines.append("")

    lines += ["    // " + "=" * 72, "    // Adder operations", "    // " + "=" * 72, ""]
    for index, code in enumerate(ALU_CODES):
        lines.append("    localparam int %-19s = %d;" % ("ALU_" + code, index))
    lines.append("")
    lines += [
        "    localparam int PART_FULL = 0;",
        "    localparam int PART_HIGH = 1;",
        "    localparam int PART_LOW  = 2;",
        "",
        "    localparam int CONSTANT_NONE     = 0;",
        "    localparam int CONSTANT_REGISTER = 1;",
        "    localparam int CONSTANT_VALUE    = 2;",
        "",
    ]

    mul_fields = {name: [] for name in (
        "MUL_VALID", "MUL_A", "MUL_B", "MUL_PART", "MUL_C_KIND", "MUL_C", "MUL_SHIFT",
        "MUL_SCALE_A", "MUL_SCALE_B", "MUL_SCALE_N", "MUL_NEGATE", "MUL_FIRST", "MUL_LAST",
        "MUL_DEST", "MUL_WIDTH", "MUL_LAG", "MUL_WIDE", "MUL_C_LAG")}
    alu_fields = {name: [] for name in ("ALU_VALID", "ALU_CODE", "ALU_X", "ALU_Y", "ALU_DEST", "ALU_LAG")}
    for m in CONFIGURATIONS:
        mul, alu, constants = issue_rows(schedules[m], operations) if m in schedules else ([], [], [])
        tables = {name: [[0] * MAX_MULTIPLIERS for _ in range(MAX_ROWS)] for name in mul_fields}
        for row, cells in enumerate(mul):
            for column, cell in enumerate(cells):
                if cell is None:
                    continue
                values = {
                    "MUL_VALID": 1,
                    "MUL_A": register_index(cell["a"]),
                    "MUL_B": register_index(cell["b"]),
                    "MUL_PART": B_PARTS.index(cell["part"]),
                    "MUL_SHIFT": cell["shift"],
                    "MUL_SCALE_A": cell["scale"][0],
                    "MUL_SCALE_B": cell["scale"][1],
                    "MUL_SCALE_N": cell["scale"][2],
                    "MUL_NEGATE": int(cell["negate"]),
                    "MUL_FIRST": int(cell["first"]),
                    "MUL_LAST": int(cell["last"]),
                    "MUL_DEST": register_index(cell["dest"]),
                    "MUL_WIDTH": ekf_schedule.register_width(cell["dest"]),
                    "MUL_LAG": cell["lag"],
                    "MUL_WIDE": int(cell["wide"]),
                }
                for name, value in values.items():
                    tables[name][row][column] = value
        for row, cells in enumerate(constants):
            for column, cell in enumerate(cells):
                if cell is None:
                    continue
                constant = cell["constant"]
                tables["MUL_C_KIND"][row][column] = 1 if isinstance(constant, str) else 2
                tables["MUL_C"][row][column] = register_index(constant) if isinstance(constant, str) else constant
                tables["MUL_C_LAG"][row][column] = cell["lag"]
        for name in mul_fields:
            mul_fields[name].append(tables[name])
        rows = {name: [0] * MAX_ROWS for name in alu_fields}
        for row, cell in enumerate(alu):
            if cell is None:
                continue
            rows["ALU_VALID"][row] = 1
            rows["ALU_CODE"][row] = ALU_CODES.index(cell["code"])
            rows["ALU_X"][row] = register_index(cell["x"])
            rows["ALU_Y"][row] = register_index(cell["y"])
            rows["ALU_DEST"][row] = register_index(cell["dest"])
            rows["ALU_LAG"][row] = cell["lag"]
        for name in alu_fields:
            alu_fields[name].append(rows[name])

    lines += ["    // " + "=" * 72, "    // Multiplier shifters, [config][multiplier]", "    // " + "=" * 72, ""]
    dynamic = []
    masks = []
    for m in CONFIGURATIONS:
        shifts = unit_shifts(schedules[m], operations) if m in schedules else {}
        for unit in range(MAX_MULTIPLIERS):
            full = m in schedules and unit < m and unit in ekf_schedule.dynamic_units(m)
            dynamic.append(int(full))
            mask = 0
            if m in schedules and unit < m and not full:
                for shift in shifts[unit]:
                    mask |= 1 << shift
            masks.append("64'h%016x" % mask)
    lines += sv_row_table("MUL_DYNAMIC", "int", [dynamic[i:i + MAX_MULTIPLIERS] for i in range(0, len(dynamic), MAX_MULTIPLIERS)])
    lines.append("")
    lines += sv_row_table("MUL_SHIFTS", "logic [63:0]", [masks[i:i + MAX_MULTIPLIERS] for i in range(0, len(masks), MAX_MULTIPLIERS)])
    lines.append("")

    lines += ["    // " + "=" * 72, "    // Multiplier issue rows, [config][row][multiplier]", "    // " + "=" * 72, ""]
    for name, data in mul_fields.items():
        lines += sv_table(name, "int", data)
        lines.append("")
    lines += ["    // " + "=" * 72, "    // Adder issue rows, [config][row]", "    // " + "=" * 72, ""]
    for name, data in alu_fields.items():
        lines += sv_row_table(name, "int", data)
        lines.append("")
    lines.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_tables_package(path):
    lines = [BANNER, "// ekf_tables_pkg.sv : generated reciprocal and sine tables", BANNER, "",
             "// Generated by scripts/gen_issue_table.py from model/ekf_step.py. Do not edit.", "",
             "package ekf_tables_pkg;", ""]
    recip = ekf_step.RECIP_TABLE
    lines.append("    localparam logic [15:0] RECIP_TABLE [%d] = '{" % len(recip))
    for start in range(0, len(recip), 8):
        chunk = ", ".join("16'd%d" % v for v in recip[start:start + 8])
        lines.append("        " + chunk + ("," if start + 8 < len(recip) else ""))
    lines.append("    };")
    lines.append("")
    for index, name in ((0, "COSINE_TABLE"), (1, "SINE_TABLE")):
        values = [pair[index] for pair in ekf_step.SINCOS_TABLE]
        lines.append("    localparam logic signed [17:0] %s [%d] = '{" % (name, len(values)))
        for start in range(0, len(values), 8):
            chunk = ", ".join(("-18'sd%d" % -v) if v < 0 else ("18'sd%d" % v) for v in values[start:start + 8])
            lines.append("        " + chunk + ("," if start + 8 < len(values) else ""))
        lines.append("    };")
        lines.append("")
    lines.append("    localparam int TWO_PI_Q13 = %d;" % ekf_step.TWO_PI_Q13)
    lines.append("")
    lines.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Document
# ============================================================================


def rst_table(header, rows):
    cells = [header] + rows
    widths = [max(len(str(row[i])) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def unit_label(op, entry):
    if op.unit in ("mul", "wide"):
        return "mult %d" % entry["multiplier"]
    return op.unit


def write_document(schedules, operations, path):
    lines = [".. generated by scripts/gen_issue_table.py; do not edit", "",
             "=" * 22, "Update engine schedule", "=" * 22, "",
             "The issue table of the update engine is generated by a modulo scheduler from the",
             "disk step program of the reference model. Step cycle tau 0 is the cycle of the",
             "slot's issue turn, and an operation at tau issues in cycle tau of its step on every",
             "slot. A product issued in cycle t can be used by an operation issued in cycle",
             "t + %d, an adder result after %d cycles, the exponent unit after %d, the" % (
                 ekf_schedule.MUL_LATENCY, ekf_schedule.ALU_LATENCY, ekf_schedule.EXPO_LATENCY),
             "reciprocal unit after %d and the sine unit after %d. A product's constant is read" % (
                 ekf_schedule.RECIP_LATENCY, ekf_schedule.SINCOS_LATENCY),
             "%d cycles after its first term issues." % ekf_schedule.CONSTANT_LAG, ""]

    lines += ["1 Summary", "=========", "",
              "The following table gives the figures of the schedule at each multiplier count.", ""]
    rows = []
    for m in CONFIGURATIONS:
        if m not in schedules:
            rows.append([m, 96 // m, 48 // (96 // m), "%d of %d" % (ekf_step.count_products(), 96),
                         "none", "none", "none"])
            continue
        s = schedules[m]
        last_issue = max(e["start"] + ops_by_name(operations)[n].length - 1
                         for n, e in s.entries.items() if ops_by_name(operations)[n].unit not in ("load", "capture"))
        rows.append([m, s.period, s.slots, "%d of %d" % (ekf_step.count_products(), 96),
                     s.capture, last_issue, last_write(s, operations)])
    lines += rst_table(["Multipliers", "Period", "Slots", "Products", "Capture tau", "Last issue", "Last write"], rows)
    lines.append("")

    missing = [m for m in CONFIGURATIONS if m not in schedules]
    for m in missing:
        lines += ["No issue table exists at %d multipliers within these latencies. The solver" % m,
                  "proves the modulo problem infeasible, so the engine cannot be built at that count.", ""]
    lines += ["The following table gives the shifter of each multiplier. A full shifter follows",
              "the slot's exponents and also shifts left. A fixed shifter selects among the right",
              "shifts listed for it. Multiplier 0 alone has the wide mode for the determinant.", ""]
    rows = []
    for m in CONFIGURATIONS:
        if m not in schedules:
            continue
        shifts = unit_shifts(schedules[m], operations)
        for unit in range(m):
            if unit in ekf_schedule.dynamic_units(m):
                rows.append([m, unit, "full", ""])
            else:
                rows.append([m, unit, "fixed", " ".join(str(v) for v in sorted(shifts[unit]))])
    lines += rst_table(["Multipliers", "Multiplier", "Shifter", "Right shifts"], rows)
    lines.append("")
    lines += ["A step register whose last read comes before the next slot's step writes it",
              "has a single copy, held with slot 0, instead of one for each slot. These are the",
              "shared registers at each multiplier count.", ""]
    for m in CONFIGURATIONS:
        if m in schedules:
            names = shared_registers(schedules[m], operations)
            words = ["At %d multipliers:" % m] + names
            text = ""
            for word in words:
                if len(text) + len(word) + 1 > 84:
                    lines.append(text)
                    text = word
                else:
                    text = (text + " " + word) if text else word
            lines += [text, ""]

    section = 2
    for m in CONFIGURATIONS:
        if m not in schedules:
            continue
        s = schedules[m]
        mul, alu, _constants = issue_rows(s, operations)
        title = "%d Issue table at %d multipliers" % (section, m)
        lines += [title, "=" * len(title), "",
                  "Each row is one cycle of the issue period. A cell gives the result and the",
                  "step cycle of the product issued there.", ""]
        units = {}
        for op in operations:
            if op.unit in ("recip", "sincos", "expo"):
                row, _lag = row_and_lag(s.entries[op.name]["start"], s.period)
                units.setdefault(row, []).append("%s@%d" % (op.name, s.entries[op.name]["start"]))
        header = ["Row"] + ["Mult %d" % i for i in range(m)] + ["Adder", "Units"]
        rows = []
        for row in range(s.period):
            cells = [row]
            for cell in mul[row]:
                cells.append("%s@%d" % (cell["op"], cell["tau"]) if cell else "")
            cells.append("%s@%d" % (alu[row]["op"], alu[row]["tau"]) if alu[row] else "")
            cells.append(" ".join(units.get(row, [])))
            rows.append(cells)
        lines += rst_table(header, rows)
        lines.append("")
        section += 1

    s = schedules[DEFAULT_MULTIPLIERS]
    title = "%d Operations at %d multipliers" % (section, DEFAULT_MULTIPLIERS)
    lines += [title, "=" * len(title), "",
              "The following table lists the step's operations in order of issue.", ""]
    rows = []
    by_name = ops_by_name(operations)
    for name, entry in sorted(s.entries.items(), key=lambda item: (item[1]["start"], item[0])):
        op = by_name[name]
        last = entry["start"] + op.length - 1
        ready = "" if op.unit in ("load", "capture") else last + op.latency
        rows.append([name, unit_label(op, entry), entry["start"], last, ready])
    lines += rst_table(["Operation", "Unit", "First tau", "Last tau", "Ready tau"], rows)
    lines.append("")
    section += 1

    title = "%d Step chain at %d multipliers" % (section, DEFAULT_MULTIPLIERS)
    lines += [title, "=" * len(title), "",
              "The following table gives the step cycle by cycle, with every operation that issues",
              "in each cycle. The chain column follows the dependences that set the latest state",
              "write, from the propagation to the state update. That state is read",
              "again by the next step of the slot %d cycles later, so the chain must close within" % STEP_CYCLES,
              "the step.", ""]
    issues = {}
    for name, entry in s.entries.items():
        op = by_name[name]
        cycles = entry.get("terms", [entry["start"]])
        for cycle in cycles:
            issues.setdefault(cycle, []).append(name)
    chain = {}
    for op in critical_chain(s, operations):
        entry = s.entries[op.name]
        for cycle in range(entry["start"], entry["start"] + op.length):
            chain[cycle] = op.name
        ready = entry["start"] + op.length - 1 + op.latency
        chain.setdefault(ready, "(%s ready)" % op.name)
    rows = []
    for cycle in range(0, max(issues) + 1):
        rows.append([cycle, chain.get(cycle, ""), " ".join(sorted(issues.get(cycle, []))) or "(none)"])
    lines += rst_table(["Tau", "Chain", "Issued"], rows)
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def critical_chain(schedule, operations):
    """Operations on the path that sets the latest state write, first one first."""
    writer = ekf_schedule.register_roles(operations)
    by_name = ops_by_name(operations)

    def ready(op):
        return schedule.entries[op.name]["start"] + op.length - 1 + op.latency

    current = max((writer[name] for name in STATE), key=ready)
    chain = [current]
    while True:
        entry = schedule.entries[current.name]
        reads = []
        if current.unit in ("mul", "wide"):
            for cycle, term in zip(entry["terms"], current.terms):
                reads += [(name, cycle) for name in ekf_schedule.term_reads(term)]
            if isinstance(current.constant, str):
                reads.append((current.constant, entry["start"] + ekf_schedule.CONSTANT_LAG))
        else:
            reads = [(name, entry["start"]) for name in current.reads]
        candidates = []
        for name, cycle in reads:
            if name in DISK or name in ekf_schedule.TRACK:
                continue
            source = by_name[writer[name].name]
            candidates.append((ready(source) - cycle, ready(source), source))
        if not candidates:
            break
        current = max(candidates, key=lambda item: (item[0], item[1]))[2]
        chain.append(current)
    return list(reversed(chain))


def ops_by_name(operations):
    return {op.name: op for op in operations}


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--time-limit", type=float, default=300.0)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--cache", default=os.path.join(ROOT, "build", "engine", "schedules.json"))
    parser.add_argument("--reuse", action="store_true", help="take the schedules from the cache")
    parser.add_argument("--only", default="4,6,8", help="multiplier counts to schedule, the rest from the cache")
    arguments = parser.parse_args()

    operations = ekf_schedule.build_operations()
    errors, count, shifts = ekf_schedule.check_program(operations)
    for error in errors:
        print("error: " + error)
    if errors:
        sys.exit(1)
    print("products per step %d of 96, term shifts %d to %d" % (count, shifts[0], shifts[1]))

    schedules = {}
    results = {}
    cached = {}
    if os.path.exists(arguments.cache):
        with open(arguments.cache) as handle:
            cached = json.load(handle)
    only = [int(v) for v in arguments.only.split(",")]
    for m in CONFIGURATIONS:
        if (arguments.reuse and str(m) in cached) or m not in only:
            data = cached.get(str(m))
            if data is None:
                print("error: %d multipliers neither scheduled nor cached" % m)
                sys.exit(1)
            result = ekf_schedule.Schedule(96 // m, m, data["status"])
            result.entries = data["entries"]
            result.capture = data["capture"]
            result.bound = data["bound"]
        else:
            hint = cached.get(str(m), {}).get("entries")
            result = ekf_schedule.schedule(operations, m, arguments.time_limit, arguments.workers, hint)
        results[m] = result
        if result.status == "INFEASIBLE":
            print("%d multipliers: no schedule exists (proven infeasible)" % m)
            continue
        if not result.found:
            print("error: %d multipliers: solver stopped with status %s" % (m, result.status))
            sys.exit(1)
        problems = verify(result, operations)
        for problem in problems:
            print("error: %d multipliers: %s" % (m, problem))
        if problems:
            sys.exit(1)
        print("%d multipliers: period %d, capture tau %d (bound %d, %s), last write %d" % (
            m, result.period, result.capture, result.bound, result.status, last_write(result, operations)))
        schedules[m] = result

    os.makedirs(os.path.dirname(arguments.cache), exist_ok=True)
    with open(arguments.cache, "w") as handle:
        json.dump({str(m): {"status": s.status, "entries": s.entries, "capture": s.capture, "bound": s.bound}
                   for m, s in results.items()}, handle, indent=1)

    write_issue_package(schedules, operations, os.path.join(ROOT, "rtl", "tile", "ekf_issue_pkg.sv"))
    write_tables_package(os.path.join(ROOT, "rtl", "tile", "ekf_tables_pkg.sv"))
    write_document(schedules, operations, os.path.join(ROOT, "doc", "generated", "issue_table.rst"))


if __name__ == "__main__":
    main()
