#!/usr/bin/env python3
# ============================================================================
# four_state_sim.py : unknown control outputs after reset, in Icarus
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import scan_shift_sim  # noqa: E402

CONTROLS = ["tx_valid", "fbo_valid", "dec_valid", "dec_last", "dec_abort",
            "enc_ready", "apb_pready", "apb_pslverr", "apb_irq"]
EARLY = ["tx_valid", "fbo_valid", "dec_valid", "enc_ready"]


class CheckError(Exception):
    pass


# ============================================================================
# Sources
# ============================================================================

def rtl_sources(design_path):
    try:
        with open(design_path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {design_path}: {error}")
    files = list(design.get("files", []))
    if not files:
        raise CheckError(f"{design_path} lists no source files")
    for model in sorted(glob.glob("rtl/macros/*.v")):
        if model not in files:
            files.append(model)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing sources: {', '.join(missing)}")

    # Every kit cell that the RTL instantiates needs a model here.
    icg_model = os.path.join(HERE, "icg_sim_model.v")
    with open(icg_model) as handle:
        modelled = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    for path in files:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for cell in set(re.findall(r"\b(\w+_ASAP7_75t_\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", text, re.S)):
            if cell not in modelled:
                raise CheckError(f"{path} instantiates {cell}, which has no simulation model")
    return files + [icg_model], design.get("inc", [])


def netlist_sources(netlist_path, work):
    """Gate-level netlist with cell models built from Liberty."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    macro_models = sorted(glob.glob("rtl/macros/*.v"))
    if not macro_models:
        raise CheckError("no macro models under rtl/macros")
    try:
        macro_ports = scan_shift_sim.macro_port_directions(macro_models)
        netlist = scan_shift_sim.Netlist(netlist_path, macro_ports)
        used = sorted({cell for cell, connections in netlist.instances.values() if connections}
                      - set(macro_ports))
        physical = sorted({cell for cell, connections in netlist.instances.values()} - set(used)
                          - set(macro_ports))
        cells = scan_shift_sim.load_cells(flow_home, used)
        models = [scan_shift_sim.cell_model(cells[name]) for name in used]
    except scan_shift_sim.CheckError as error:
        raise CheckError(str(error))
    models_path = os.path.join(work, "cell_models.v")
    with open(models_path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n" + "\n\n".join(models) + "\n\n")
        handle.write("\n".join(f"module {name} ();\nendmodule" for name in physical) + "\n")
    return [models_path, *macro_models, netlist_path], []


def break_reset(sources, work):
    """Copy of the sources whose reset synchronizers never assert."""
    broken_dir = os.path.join(work, "broken")
    os.makedirs(broken_dir, exist_ok=True)
    copies = []
    replaced = 0
    for path in sources:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^module\s+rst_sync\b.*?\);", text, re.S | re.M)
        if match:
            outputs = re.findall(r"\boutput\s+(?:logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(0))
            if len(outputs) != 1:
                raise CheckError(f"selftest: rst_sync in {path} has {len(outputs)} outputs")
            end = text.index("endmodule", match.end())
            text = text[:match.end()] + f"\n  assign {outputs[0]} = 1'b0;\n" + text[end:]
            replaced += 1
        copy = os.path.join(broken_dir, f"{len(copies):02d}_{os.path.basename(path)}")
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    if replaced != 1:
        raise CheckError(f"selftest: found {replaced} rst_sync modules")
    print(f"four-state selftest: rst_sync output tied to 0 in a copy under {broken_dir}")
    return copies


# ============================================================================
# Simulation
# ============================================================================

def run(command, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s (log {log_path})")
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0 or re.search(r"^(FATAL|ERROR)", text, re.M):
        tail = text.splitlines()[-15:]
        raise CheckError(f"{command[0]} failed (log {log_path}):\n  " + "\n  ".join(tail))


def read_result(path):
    pattern = {
        "window": re.compile(r"window (-?[\d.]+) ([\d.]+) (\d+) (\d+)$"),
        "early": re.compile(r"early (\w+) (\d+) (-?[\d.]+)$"),
        "control": re.compile(r"control (\w+) (\d+) (-?[\d.]+)$"),
        "data": re.compile(r"data (\w+) (\d+) (-?[\d.]+)$"),
    }
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"no simulation result: {error}")
    if not lines or lines[-1] != "done":
        raise CheckError(f"{path} is incomplete")
    result = {"early": {}, "control": {}, "data": {}}
    for line in lines[:-1]:
        kind = line.split(" ", 1)[0]
        match = pattern.get(kind, re.compile("$^")).match(line)
        if match is None:
            raise CheckError(f"unparsed result line '{line}'")
        if kind == "window":
            result["window"] = (float(match.group(1)), float(match.group(2)),
                                int(match.group(3)), int(match.group(4)))
        else:
            result[kind][match.group(1)] = (int(match.group(2)), float(match.group(3)))
    if "window" not in result or set(result["control"]) != set(CONTROLS) or set(result["early"]) != set(EARLY):
        raise CheckError(f"{path} lacks the window or a control output")
    return result


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", default=None)
    parser.add_argument("--work", default="build/checks/four_state")
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--break", dest="break_kind", choices=("reset",), default=None)
    args = parser.parse_args()
    view = "netlist" if args.netlist else "rtl"

    try:
        os.makedirs(args.work, exist_ok=True)
        if args.netlist:
            sources, include_dirs = netlist_sources(args.netlist, args.work)
        else:
            sources, include_dirs = rtl_sources(args.design)
            if args.break_kind:
                sources = break_reset(sources, args.work)

        image = os.path.join(args.work, f"four_state_{view}.vvp")
        result_path = os.path.join(args.work, f"four_state_{view}.txt")
        if os.path.exists(result_path):
            os.remove(result_path)
        # Concurrent assertions are left to the bench, which Icarus cannot run.
        command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", image, "-s", "four_state_tb", f"-Pfour_state_tb.CYCLES={args.cycles}"]
        command += [f"-I{directory}" for directory in include_dirs]
        command += sources + [os.path.join(HERE, "four_state_tb.sv")]
        run(command, os.path.join(args.work, f"iverilog_{view}.log"), args.timeout)
        run(["vvp", "-n", image, f"+result={result_path}"], os.path.join(args.work, f"vvp_{view}.log"), args.timeout)
        result = read_result(result_path)

        # control outputs
        start, end, samples, early_samples = result["window"]
        if samples < args.cycles or early_samples == 0:
            raise CheckError(f"only {samples} samples after reset and {early_samples} during it")
        failing = set()
        for name in EARLY:
            count, first = result["early"][name]
            if count:
                failing.add(name)
                print(f"four-state {view}: {name} unknown in {count} samples during reset, first at {first:.3f} ns FAIL")
        for name in CONTROLS:
            count, first = result["control"][name]
            if count:
                failing.add(name)
                print(f"four-state {view}: {name} unknown in {count} samples after reset, first at {first:.3f} ns FAIL")

        # data outputs, for information
        unknown_data = []
        for name, (count, first) in sorted(result["data"].items()):
            if count:
                unknown_data.append(name)
                print(f"four-state {view}: data output {name} unknown in {count} of {samples} samples, "
                      f"first at {first:.3f} ns (information)")

        verdict = "FAIL" if failing else "PASS"
        print(f"four-state {view} {samples} core_clk cycles from {start:.1f} ns: control outputs unknown "
              f"{len(failing)} of {len(CONTROLS)} (limit 0), data outputs with X {len(unknown_data)} "
              f"of {len(result['data'])} {verdict}")
        return 1 if failing else 0
    except CheckError as error:
        print(f"four-state {view}: {error}")
        print(f"four-state {view} FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
