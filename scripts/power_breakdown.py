#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

TOLERANCE_PCT = 0.5
HOLD_NAME = re.compile(r"^hold\d+$")
PHYSICAL_CELL = re.compile(r"__(fill|decap|tap)")
CLOCK_GATE_CELL = re.compile(r"__s?dlclkp_")
STANDARD_CELL = "sky130_fd_sc_hd__"

UNIT_NAMES = [
    (re.compile(r"^u_datapath\.group_slice\[(\d+)\]\.buffer\."), "Rate-match buffer", "RMB{}"),
    (re.compile(r"^u_datapath\."), "Stream registers and crossbar", ""),
    (re.compile(r"^u_cm\.arbiter\[(\d+)\]\.group_arbiter\."), "Group arbiter", "A{}"),
    (re.compile(r"^u_cm\.arbiter\[(\d+)\]\.tracker\."), "Partial-pathway tracker", "T{}"),
    (re.compile(r"^u_cm\.ingress\[(\d+)\]\.open_ingress\."), "OPEN ingress", "phy {}"),
    (re.compile(r"^u_cm\.conn_table\."), "Connection table", ""),
    (re.compile(r"^u_cm\."), "Connection manager, shared", ""),
    (re.compile(r"^u_regfile\."), "Register file", ""),
    (re.compile(r"^u_axi_slave\."), "AXI4-Lite slave", ""),
    (re.compile(r"^u_passthru\."), "Pass-through", ""),
    (re.compile(r"^(u_reset_sync\.|u_reset_seq\.|phy_ready_q\[|_\d+_(_\d+)?$)"), "Top and resets", ""),
    (re.compile(r"^spare_"), "Spares", ""),
]
UNIT_ORDER = [unit for _, unit, _ in UNIT_NAMES[:-1]] + ["Clock tree", "Hold buffers", "Spares", "Unassigned"]

CLASSES = [
    ("clock buffers and inverters", "instances.tsv, clocks.log (clock, not a gate)"),
    ("clock gates", "instances.tsv, clocks.log (clock, dlclkp/sdlclkp)"),
    ("register clock pins", "rerun of the power session, clock pin alone"),
    ("hold buffers", "instances.tsv (hold<n>, as in hold area)"),
    ("other logic", "instances.tsv less the clock pins"),
    ("SRAMs", "instances.tsv and power.macro_mw"),
    ("leakage", "instances.tsv (leakage_w)"),
]


class Failure(Exception):
    pass


def milliwatts(watts):
    return watts * 1e3


def within(value, reference):
    return abs(value - reference) <= TOLERANCE_PCT / 100 * abs(reference)


def read_text(path, what):
    if not os.path.isfile(path):
        raise Failure(f"{what} {path} is missing")
    with open(path) as handle:
        return handle.read()


# SIGN-OFF FIGURES

def read_figures(run_dir):
    path = os.path.join(run_dir, "report.json")
    try:
        report = json.loads(read_text(path, "report"))
    except json.JSONDecodeError as error:
        raise Failure(f"{path} does not parse ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path} has no figures")
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} has no {', '.join(missing)}")
    return {name: float(figures[name]) for name in wanted}


def read_instances(run_dir):
    path = os.path.join(run_dir, "power", "instances.tsv")
    text = read_text(path, "instance power")
    lines = text.split("\n")
    if lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        raise Failure(f"{path} line 1 is not the header of the instance table")
    if lines[-1] != "":
        raise Failure(f"{path} ends inside line {len(lines)}")
    instances = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = map(float, fields[2:])
        except ValueError:
            raise Failure(f"{path} line {number} does not parse: {line[:80]}")
        # The timer adds the parts in single precision
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise Failure(f"{path} line {number}: internal, switching and leakage do not add up to the total")
        instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        raise Failure(f"{path} has no instances")
    return instances


def read_groups(run_dir):
    path = os.path.join(run_dir, "power", "clocks.log")
    text = read_text(path, "clock groups")
    if not re.search(r"^SCRIPT FINISHED$", text, re.M):
        raise Failure(f"{path} has no SCRIPT FINISHED line")
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        groups[name] = group
    if "clock" not in groups.values() or "sequential" not in groups.values():
        raise Failure(f"{path} has no clock or no sequential group")
    return groups


def read_session(run_dir):
    path = os.path.join(run_dir, "power", "power.tcl")
    text = read_text(path, "power script")
    session = {}
    for name in ("odb", "spef", "annotate"):
        found = re.search(rf'^set ::so::{name} "([^"]*)"$', text, re.M)
        if not found:
            raise Failure(f"{path} sets no ::so::{name}")
        session[name] = found[1]
    found = re.search(r"^set ::so::libs \[list ((?:\"[^\"]*\" ?)+)\]$", text, re.M)
    if not found:
        raise Failure(f"{path} sets no ::so::libs")
    session["libs"] = re.findall(r'"([^"]*)"', found[1])
    session["ports"] = os.path.join(run_dir, "power", "ports.sdc")
    for name in ("odb", "spef", "annotate", "ports"):
        if not os.path.isfile(session[name]):
            raise Failure(f"{session[name]} ({name} of the power run) is missing")
    for lib in session["libs"]:
        if not os.path.isfile(lib):
            raise Failure(f"{lib} (library of the power run) is missing")
    return session


def read_macro_adders(config):
    text = read_text(config, "sign-off config")
    try:
        settings = tomllib.loads(text)
        included = settings.get("include")
        if included:
            root = os.path.dirname(os.path.dirname(os.path.abspath(config)))
            settings = tomllib.loads(read_text(os.path.join(root, included), "included config")) | settings
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{config} does not parse ({error})")
    return {master: float(value) for master, value in settings.get("power", {}).get("macro_mw", {}).items()}


# POWER SESSION
# The flops' clock-pin share is not in the sign-off's tables, so the power run is
# repeated with the same inputs and every flop pin but the clock held still.

def run_session(session, registers, out_dir, openroad, threads):
    with open(os.path.join(out_dir, "registers.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(registers)))
    environment = dict(os.environ, POWER_OUT_DIR=out_dir, POWER_LIBS=" ".join(session["libs"]),
                       POWER_ODB=session["odb"], POWER_SPEF=session["spef"], POWER_PORTS=session["ports"],
                       POWER_ACTIVITY=session["annotate"], POWER_REGISTERS=os.path.join(out_dir, "registers.txt"))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_clock_pins.tcl")
    log = os.path.join(out_dir, "clock_pins.log")
    for name in ("clock_pins.tsv", "nets.tsv"):
        if os.path.exists(os.path.join(out_dir, name)):
            os.remove(os.path.join(out_dir, name))
    try:
        with open(log, "w") as handle:
            status = subprocess.run([openroad, "-no_splash", "-no_init", "-threads", str(threads), "-exit", script],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"the power session did not run ({error})")
    if status != 0 or not re.search(r"^power clock pins: \d+ registers$", read_text(log, "session log"), re.M):
        raise Failure(f"the power session stopped (status {status}, see {log})")


def read_clock_pins(out_dir, registers):
    path = os.path.join(out_dir, "clock_pins.tsv")
    lines = read_text(path, "clock pin table").split("\n")
    if lines[0] != "instance\tcell\tinternal_w\tclock_pin_internal_w\tclock_density" or lines[-1] != "":
        raise Failure(f"{path} is not a whole clock pin table")
    table = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            table[fields[0]] = (float(fields[2]), float(fields[3]))
        except (ValueError, IndexError):
            raise Failure(f"{path} line {number} does not parse: {line[:80]}")
    if missing := registers - table.keys():
        raise Failure(f"{path} lacks {len(missing)} registers, {sorted(missing)[0]} among them")
    return table


def read_nets(out_dir):
    path = os.path.join(out_dir, "nets.tsv")
    drivers, loads = collections.defaultdict(list), collections.defaultdict(list)
    inputs, outputs = collections.defaultdict(list), collections.defaultdict(list)
    for number, line in enumerate(read_text(path, "net table").splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise Failure(f"{path} line {number} does not parse: {line[:80]}")
        net = fields[0]
        for name in fields[1].split():
            drivers[net].append(name)
            outputs[name].append(net)
        for name in fields[2].split():
            loads[net].append(name)
            inputs[name].append(net)
    return drivers, loads, inputs, outputs


# UNITS
# A cell that the flow added (port and repair buffers) has no hierarchy in its
# name. It goes to the unit of the cells that drive it, or, where its input
# comes from a port, to the unit of the cells it drives.

def named_unit(name):
    for pattern, unit, copy in UNIT_NAMES:
        found = pattern.match(name)
        if found:
            return unit, copy.format(*found.groups()) if copy else ""
    return None


def assign_units(instances, clock_cells, hold_cells, nets):
    drivers, loads, inputs, outputs = nets
    cells = {name for name in inputs.keys() | outputs.keys() if not name.startswith("port:")}
    if strangers := cells - instances.keys():
        raise Failure(f"the layout has {len(strangers)} cells that instances.tsv lacks, {sorted(strangers)[0]} among them")
    named = {}
    for name in instances:
        if name in clock_cells:
            named[name] = ("Clock tree", "")
        elif name in hold_cells:
            named[name] = ("Hold buffers", "")
        elif (unit := named_unit(name)) is not None:
            named[name] = unit

    def majority(found):
        found = [unit for unit in found if unit is not None]
        if not found:
            return None
        counts = collections.Counter(found)
        return max(sorted(counts), key=counts.get)

    # Hold buffers are passed through, because they carry the signal of another cell
    def trace(name, step, memo, seen):
        if name in memo:
            return memo[name]
        seen.add(name)
        found = []
        for neighbour in step(name):
            if neighbour.startswith("port:") or neighbour in clock_cells or neighbour in seen:
                continue
            if neighbour in named and neighbour not in hold_cells:
                found.append(named[neighbour])
            elif neighbour in instances:
                found.append(trace(neighbour, step, memo, seen))
        memo[name] = majority(found)
        return memo[name]

    def backward(name):
        return [driver for net in inputs.get(name, []) for driver in drivers[net]]

    def forward(name):
        return [load for net in outputs.get(name, []) for load in loads[net]]

    units = dict(named)
    traced = set()
    back_memo, forward_memo = {}, {}
    sys.setrecursionlimit(100000)
    for name in instances:
        if name in units:
            continue
        unit = trace(name, backward, back_memo, set()) or trace(name, forward, forward_memo, set())
        units[name] = unit or ("Unassigned", "")
        if unit:
            traced.add(name)
    return units, traced


# BREAKDOWN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-limit-mw", type=float, required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    figures = read_figures(options.run)
    instances = read_instances(options.run)
    groups = read_groups(options.run)
    session = read_session(options.run)
    adders = read_macro_adders(options.config)
    if unknown := set(groups) - instances.keys():
        raise Failure(f"instances.tsv lacks {len(unknown)} instances that clocks.log names, "
                      f"{sorted(unknown)[0]} among them")

    macros = {name for name, (cell, *_) in instances.items() if not cell.startswith(STANDARD_CELL)}
    clock_cells = {name for name, group in groups.items() if group == "clock" and name not in macros}
    registers = {name for name, group in groups.items()
                 if group == "sequential" and name not in macros and name not in clock_cells}
    hold_cells = {name for name, (cell, *_) in instances.items()
                  if HOLD_NAME.match(name) and not PHYSICAL_CELL.search(cell) and name not in macros
                  and name not in clock_cells and name not in registers}
    stray_gates = [name for name, (cell, *_) in instances.items()
                   if CLOCK_GATE_CELL.search(cell) and name not in clock_cells]

    run_session(session, registers, options.out, options.openroad, options.threads)
    clock_pins = read_clock_pins(options.out, registers)
    units, traced = assign_units(instances, clock_cells, hold_cells, read_nets(options.out))

    # classes
    dynamic = {name: internal + switching for name, (_, internal, switching, _) in instances.items()}
    leakage = {name: values[3] for name, values in instances.items()}
    adder = {name: adders.get(instances[name][0], 0.0) / 1e3 for name in macros}
    if missing := sorted({instances[name][0] for name in macros} - adders.keys()):
        print(f"power breakdown: no power.macro_mw for {', '.join(missing)}, Liberty power alone")
    own_clock_pin = {name: clock_pins[name][1] for name in registers}
    gates = {name for name in clock_cells if CLOCK_GATE_CELL.search(instances[name][0])}
    classes = {
        "clock buffers and inverters": sum(dynamic[name] for name in clock_cells - gates),
        "clock gates": sum(dynamic[name] for name in gates),
        "register clock pins": sum(own_clock_pin.values()),
        "hold buffers": sum(dynamic[name] for name in hold_cells),
        "SRAMs": sum(dynamic[name] + adder[name] for name in macros),
        "leakage": sum(leakage.values()),
    }
    apart = clock_cells | hold_cells | macros
    classes["other logic"] = sum(dynamic[name] for name in instances if name not in apart) \
        - classes["register clock pins"]

    # checks against the sign-off
    total = sum(classes.values())
    group_power = collections.defaultdict(float)
    for name in instances:
        group = "macro" if name in macros else groups.get(name, "combinational")
        group_power[group] += dynamic[name] + leakage[name] + adder.get(name, 0.0)
    clock_tree = group_power["clock"]
    register_internal = sum(instances[name][1] for name in registers)
    rerun_internal = sum(clock_pins[name][0] for name in registers)
    checks = [
        ("classes", total, figures["power_mw"] / 1e3),
        ("clock group", clock_tree, figures["clock_power_mw"] / 1e3),
        ("sequential group", group_power["sequential"], figures["sequential_power_mw"] / 1e3),
        ("combinational group", group_power["combinational"], figures["combinational_power_mw"] / 1e3),
        ("macro group", group_power["macro"], figures["macro_power_mw"] / 1e3),
        ("leakage", classes["leakage"], figures["leakage_power_mw"] / 1e3),
        ("rerun flop internal", rerun_internal, register_internal),
    ]

    # units
    unit_power = collections.defaultdict(float)
    unit_clock_pins = collections.defaultdict(float)
    unit_traced = collections.defaultdict(float)
    copies = collections.defaultdict(lambda: collections.defaultdict(float))
    for name in instances:
        unit, copy = units[name]
        watts = dynamic[name] + leakage[name] + adder.get(name, 0.0)
        unit_power[unit] += watts
        unit_clock_pins[unit] += own_clock_pin.get(name, 0.0)
        if name in traced:
            unit_traced[unit] += watts
        if copy:
            copies[unit][copy] += watts

    # report
    print(f"power breakdown of {options.run}, tt_025C_1v80 workload, in mW")
    print(f"{'class':<30} {'mW':>8} {'share':>7}  source")
    for name, source in CLASSES:
        print(f"{name:<30} {milliwatts(classes[name]):8.3f} {100 * classes[name] / total:6.2f}%  {source}")
    print(f"{'sum':<30} {milliwatts(total):8.3f}          power_mw {figures['power_mw']:.3f}, "
          f"residual {milliwatts(total) - figures['power_mw']:+.2e}")
    print()
    print(f"{'unit':<30} {'copies':>6} {'mW':>8} {'share':>7} {'clock pins':>10} {'traced':>8}")
    for unit in UNIT_ORDER:
        count = len(copies[unit]) or ""
        print(f"{unit:<30} {count:>6} {milliwatts(unit_power[unit]):8.3f} {100 * unit_power[unit] / total:6.2f}% "
              f"{milliwatts(unit_clock_pins[unit]):10.3f} {milliwatts(unit_traced[unit]):8.3f}")
    print(f"{'sum':<30} {'':>6} {milliwatts(sum(unit_power.values())):8.3f}")
    print()
    print(f"hold buffers: {len(hold_cells):,}, clock cells: {len(clock_cells):,} ({len(gates)} gates), "
          f"registers: {len(registers):,}, SRAMs: {len(macros)}, traced cells: {len(traced):,}")
    if stray_gates:
        print(f"clock gates outside the clock group: {len(stray_gates)}, counted as other logic")

    with open(os.path.join(options.out, "power_breakdown.csv"), "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["kind", "name", "copy", "mw", "share_pct", "clock_pins_mw", "source"])
        for name, source in CLASSES:
            table.writerow(["class", name, "", f"{milliwatts(classes[name]):.4f}",
                            f"{100 * classes[name] / total:.2f}", "", source])
        for unit in UNIT_ORDER:
            table.writerow(["unit", unit, "", f"{milliwatts(unit_power[unit]):.4f}",
                            f"{100 * unit_power[unit] / total:.2f}", f"{milliwatts(unit_clock_pins[unit]):.4f}", ""])
            for copy in sorted(copies[unit], key=lambda text: int(re.sub(r"\D", "", text))):
                table.writerow(["unit", unit, copy, f"{milliwatts(copies[unit][copy]):.4f}",
                                f"{100 * copies[unit][copy] / total:.2f}", "", ""])

    failed = False
    for name, value, reference in checks:
        if not within(value, reference):
            print(f"power breakdown: {name} {milliwatts(value):.3f} mW against {milliwatts(reference):.3f} mW, "
                  f"more than {TOLERANCE_PCT}% apart")
            failed = True
    over = milliwatts(clock_tree) > options.clock_limit_mw
    clock_leakage = sum(leakage[name] for name in clock_cells)
    print(f"clock tree: tree cells {milliwatts(classes['clock buffers and inverters']):.3f} + gates "
          f"{milliwatts(classes['clock gates']):.3f} + their leakage {clock_leakage * 1e6:.2f} uW, "
          f"clock_power_mw {figures['clock_power_mw']:.3f}")
    print(f"clock tree power: {milliwatts(clock_tree):.2f} mW (limit {options.clock_limit_mw:g} mW), "
          f"{'failed' if over else 'passed'}")
    if failed or over:
        print("power breakdown: failed")
        return 1
    print("power breakdown: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"power breakdown: {failure}, failed")
        sys.exit(1)
