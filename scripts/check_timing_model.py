#!/usr/bin/env python3
# Liberty models of oxt_ntt against the block's own timing with its SPEF, at SS and FF
import argparse
import os
import re
import subprocess
import sys

CHECK = "check_timing_model"

# Setup and hold are scalars that the model writer takes from the same timer
# and the same paths as the block's figures here, so 1 ps leaves room only for
# rounding. Clock to output is read at the SDC's 10 fF by linear interpolation
# between the table's 5.76 and 11.52 fF points, where the delay curve bends by
# up to about 2.3 ps at SS, hence 3 ps.
TOLERANCE_CHECK_PS = 1.0
TOLERANCE_OUTPUT_PS = 3.0

# A hold requirement below the block's fails however small. Only 0.01 ps is
# forgiven, well above the single-precision rounding of the timer's figures.
HOLD_ROUNDING_PS = 0.01
LOAD_FF = 10.0
CORNERS = ["ss", "ff"]
INPUT_BUSES = ["in_data", "cmd_data", "ring_in_data", "scan_in"]
INPUT_PORTS = ["scan_en"]
OUTPUT_BUSES = ["out_data", "ring_out_data"]
OUTPUT_PORTS = ["in_ready", "cmd_ready", "cmd_done"]


def fail(reason):
    print(f"FAIL {CHECK}: {reason}")
    sys.exit(1)


# the text between the brace after 'start' and its match
def group_body(text, start):
    opening = text.find("{", start)
    if opening < 0:
        fail(f"no group body after offset {start} in the model")
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    fail("unbalanced braces in the model")


def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]
    except ValueError:
        fail(f"unparsed numbers '{text}' in {where}")


# {(related_pin, timing_type, rise|fall): value or (loads, values)} of one pin
def model_arcs(text, pin, path):
    match = re.search(r'\bpin\("' + re.escape(pin) + r'"\)\s*\{', text)
    if not match:
        fail(f"{path} has no pin {pin}")
    body = group_body(text, match.start())
    arcs = {}
    for timing in re.finditer(r"\btiming\(\)\s*\{", body):
        group = group_body(body, timing.start())
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        if not kind:
            fail(f"{path}: a timing group of {pin} has no timing_type")
        related = related.group(1) if related else ""
        for table in re.finditer(r"\b(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)\s*\{", group):
            rf = "rise" if "rise" in table.group(1) else "fall"
            table_body = group_body(group, table.start())
            values = re.search(r'values\(([^)]*)\)', table_body)
            if not values:
                fail(f"{path}: {pin} {kind.group(1)} {table.group(1)} has no values")
            values = numbers(values.group(1).replace('"', ""), f"{path} {pin}")
            index = re.search(r'index_1\("([^"]*)"\)', table_body)
            if table.group(2) == "scalar":
                if len(values) != 1:
                    fail(f"{path}: scalar {table.group(1)} of {pin} holds {len(values)} values")
                arcs[(related, kind.group(1), rf)] = values[0]
            else:
                if not index:
                    fail(f"{path}: {pin} {table.group(1)} has no index_1 (a two-axis table is not expected)")
                loads = numbers(index.group(1), f"{path} {pin}")
                if len(loads) != len(values):
                    fail(f"{path}: {pin} {table.group(1)} has {len(loads)} loads and {len(values)} values")
                arcs[(related, kind.group(1), rf)] = (loads, values)
    return arcs


def interpolate(loads, values, load, where):
    for index in range(len(loads) - 1):
        if loads[index] <= load <= loads[index + 1]:
            share = (load - loads[index]) / (loads[index + 1] - loads[index])
            return values[index] + share * (values[index + 1] - values[index])
    fail(f"{where}: load {load} fF is outside the table ({loads[0]} to {loads[-1]} fF)")


def bus_range(text, bus, path):
    match = re.search(r'\btype\s*\(\s*"?' + re.escape(bus) + r'"?\s*\)\s*\{', text)
    if not match:
        fail(f"{path} declares no bus {bus}")
    body = group_body(text, match.start())
    bounds = [re.search(rf"{key}\s*:\s*(\d+)", body) for key in ("bit_from", "bit_to")]
    if not all(bounds):
        fail(f"{path}: bus {bus} has no bit_from or bit_to")
    low, high = sorted(int(bound.group(1)) for bound in bounds)
    return [f"{bus}[{bit}]" for bit in sorted({low, (low + high) // 2, high})]


def block_figures(corner, args, ports):
    env = dict(os.environ)
    env.update({"CORNER": corner, "ODB": args.odb, "SPEF": args.spef.replace("CORNER", corner),
                "SDC": args.sdc, "PORTS": " ".join(ports), "LOAD": str(LOAD_FF)})
    for name, default in (("DESIGN", "oxt_ntt"), ("BUILD_DIR", os.path.dirname(args.odb)), ("KIT_DIR", "build/kit"),
                          ("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")),
                          ("THREADS", "4")):
        env.setdefault(name, default)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", "scripts/check_timing_model.tcl"]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        fail("openroad is not on the PATH")
    except subprocess.TimeoutExpired:
        fail(f"the {corner} session took over 30 minutes")
    lines = result.stdout.splitlines()
    errors = [line for line in lines if line.startswith("ERROR ")]
    if result.returncode != 0 or errors or "DONE" not in lines:
        fail(f"the {corner} session failed: {(errors or [(result.stderr or result.stdout).strip()[-300:]])[0]}")
    figures = {}
    for line in lines:
        if not line.startswith("FIGURE"):
            continue
        fields = line.split()
        if len(fields) != 6:
            fail(f"unparsed line from the {corner} session: {line}")
        try:
            figures[(fields[1], fields[2], fields[3], fields[4])] = float(fields[5])
        except ValueError:
            fail(f"unparsed line from the {corner} session: {line}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/oxt_ntt/views")
    parser.add_argument("--odb", default="build/oxt_ntt/6_final.odb")
    parser.add_argument("--spef", default="build/oxt_ntt/6_final_CORNER.spef")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    args = parser.parse_args()

    faults = []
    for corner in args.corners:
        path = os.path.join(args.views, f"oxt_ntt_{corner}.lib")
        for needed in (path, args.odb, args.spef.replace("CORNER", corner), args.sdc):
            if not os.path.isfile(needed):
                fail(f"missing {needed}")
        with open(path) as handle:
            text = handle.read()
        inputs = [pin for bus in INPUT_BUSES for pin in bus_range(text, bus, path)] + INPUT_PORTS
        outputs = [pin for bus in OUTPUT_BUSES for pin in bus_range(text, bus, path)] + OUTPUT_PORTS
        figures = block_figures(corner, args, inputs + outputs)
        print(f"== {corner}: {path} against {args.odb}, {len(figures)} block figures")
        print(f"{'port':<20} {'arc':<22} {'rf':<5} {'model':>10} {'block':>10} {'diff':>8}")

        largest = {}
        for pin in inputs + outputs:
            arcs = model_arcs(text, pin, path)
            block = {key[1:]: value for key, value in figures.items() if key[0] == pin}
            if not block:
                faults.append(f"{corner} {pin}: the block gives no figure")
            for key in sorted(set(arcs) | set(block)):
                related, kind, rf = key
                if kind.endswith("clock_tree_path"):
                    continue
                if key not in arcs:
                    faults.append(f"{corner} {pin}: the model has no {kind} {rf} arc to {related}")
                    continue
                if key not in block:
                    faults.append(f"{corner} {pin}: the block has no path for the model's {kind} {rf} arc to {related}")
                    continue
                if kind == "rising_edge":
                    loads, values = arcs[key]
                    model = interpolate(loads, values, LOAD_FF, f"{corner} {pin} {kind} {rf}")
                    tolerance = TOLERANCE_OUTPUT_PS
                    group = "clock to output"
                elif kind in ("setup_rising", "hold_rising"):
                    model = arcs[key]
                    if isinstance(model, tuple):
                        fail(f"{corner} {pin}: {kind} is a table, a scalar is expected")
                    tolerance = TOLERANCE_CHECK_PS
                    group = kind.split("_")[0]
                else:
                    faults.append(f"{corner} {pin}: arc type {kind} is not compared")
                    continue
                difference = model - block[key]
                print(f"{pin:<20} {kind + ' ' + related:<22} {rf:<5} {model:10.2f} {block[key]:10.2f} {difference:+8.2f}")
                if abs(difference) > abs(largest.get(group, (0.0, ""))[0]):
                    largest[group] = (difference, f"{pin} {rf}")
                if abs(difference) > tolerance:
                    faults.append(f"{corner} {pin} {kind} {rf}: model {model:.2f} ps, block {block[key]:.2f} ps, "
                                  f"{difference:+.2f} ps against {tolerance} ps")
                elif kind == "hold_rising" and difference < -HOLD_ROUNDING_PS:
                    faults.append(f"{corner} {pin} hold {rf}: the model's {model:.2f} ps is below the block's "
                                  f"{block[key]:.2f} ps")
        for group, (difference, where) in sorted(largest.items()):
            print(f"{corner}: largest {group} difference {difference:+.2f} ps ({where})")

    if faults:
        for fault in faults:
            print(f"fault: {fault}")
        fail(f"{faults[0]} ({len(faults)} faults)")
    print(f"PASS {CHECK}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
