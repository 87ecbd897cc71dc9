#!/usr/bin/env python3
"""Hand-off Liberty views against flat timing of the final database (make check-views)."""

import argparse
import importlib.util
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# A figure may differ from the flat one by 5% of the flat figure or 20 ps,
# whichever is larger. A figure on one side only is a fault.
ABSOLUTE_LIMIT = 0.020
RELATIVE_LIMIT = 0.05
KINDS = ("setup", "hold", "out_max", "out_min")
SKIP_REASONS = {
    "clock": "clock source, the reference of every other figure",
    "case": "held constant by set_case_analysis in this mode",
    "supply": "supply port",
}
PATH_DELAY_REASON = ("bounded by set_max_delay -ignore_clock_latency, "
                     "which a Liberty setup arc cannot express")
HEADER = ("check-views: the flat timing is taken without the SDC's set_timing_derate, "
          "like the Liberty model,\n"
          "check-views: which holds no on-chip variation. The chip applies its own derate "
          "on top of the model.\n"
          "check-views: Inputs on both sides are driven at the pin with the slew of the SDC's "
          "driving cell, as when the views are written.")
SCRIPT = Path(__file__).with_name("check_views.tcl")

# The extraction has no typical RC corner, so the typical view and its flat
# timing both use the nominal extraction (dsrx.spef).
SPEF = {"slow": "dsrx_slow.spef", "fast": "dsrx_fast.spef", "typ": "dsrx.spef"}
KIT_LIB = {
    "slow": "sg13g2_stdcell_slow_1p08V_125C.lib",
    "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib",
    "typ": "sg13g2_stdcell_typ_1p20V_25C.lib",
}


class CheckFailure(Exception):
    pass


def require(path):
    if not Path(path).is_file():
        raise CheckFailure(f"{path} does not exist")
    return Path(path)


def load_edit(path):
    if not path:
        return None
    # Loading the edit would otherwise leave a __pycache__ in tests/cases.
    sys.dont_write_bytecode = True
    spec = importlib.util.spec_from_file_location("view_edit", require(path))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.edit


def library_conditions(path):
    text = require(path).read_text()
    found = {}
    for name in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{name}\s*:\s*([-\d.eE+]+)\s*;", text, re.M)
        if not match:
            raise CheckFailure(f"{path} has no {name}")
        found[name] = float(match.group(1))
    return found


def run_session(command, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=3600)
    if result.returncode != 0:
        raise CheckFailure(f"{' '.join(command[:1])} ended with {result.returncode}, see {log}")


def parse_figures(path):
    ports = {}
    figures = {"plain": {}, "derated": {}}
    missing_pins = []
    skipped = {}
    ended = False
    for number, line in enumerate(require(path).read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["port"] and len(fields) == 3:
            ports[fields[1]] = fields[2]
        elif (fields[:1] == ["figure"] and len(fields) == 7 and fields[1] in figures
              and fields[2] in KINDS):
            try:
                value = float(fields[5])
            except ValueError:
                raise CheckFailure(f"{path}:{number} cannot be parsed: {line}")
            figures[fields[1]][(fields[2], fields[3], fields[4])] = (value, fields[6])
        elif fields[:1] == ["skip"] and len(fields) == 3 and fields[2] in SKIP_REASONS:
            skipped[fields[1]] = SKIP_REASONS[fields[2]]
        elif fields[:1] == ["slew"] and len(fields) == 4:
            pass
        elif fields[:1] == ["nopin"] and len(fields) == 2:
            missing_pins.append(fields[1])
        elif fields == ["end"]:
            ended = True
        else:
            raise CheckFailure(f"{path}:{number} cannot be parsed: {line}")
    if not ended:
        raise CheckFailure(f"{path} is incomplete")
    if not figures["plain"]:
        raise CheckFailure(f"{path} holds no figures")
    return ports, figures, missing_pins, skipped


def write_wrapper(ports, path):
    buses = {}
    for name, direction in ports.items():
        if direction not in ("input", "output"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": direction, "indices": []})
        if entry["direction"] != direction:
            raise CheckFailure(f"port {base} has bits of both directions")
        if index is not None:
            entry["indices"].append(index)
    lines = [f"module dsrx_wrapper ({', '.join(buses)});"]
    for base, entry in buses.items():
        indices = entry["indices"]
        width = f" [{max(indices)}:{min(indices)}]" if indices else ""
        lines.append(f"  {entry['direction']}{width} {base};")
    connections = ",\n    ".join(f".{base}({base})" for base in buses)
    lines += [f"  dsrx u_dsrx (\n    {connections});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def compare(corner, flat, model, report):
    flat_ports, flat_sets, _, skipped = flat
    model_ports, model_sets, missing_pins, model_skipped = model
    flat_figures = flat_sets["plain"]
    model_figures = model_sets["plain"]
    faults = [f"{corner}: the Liberty cell has no pin {name}" for name in missing_pins]
    for name in sorted(set(flat_ports) - set(model_ports)):
        if flat_ports[name] not in ("input", "output"):
            continue
        faults.append(f"{corner}: port {name} is missing from the wrapper")
    for name in sorted(set(skipped) ^ set(model_skipped)):
        if flat_ports.get(name) in ("input", "output"):
            faults.append(f"{corner}: {name} is left out on one side only")

    # Ports under set_max_delay are left out, as long as both sides agree.
    not_compared = {name: [reason] for name, reason in skipped.items()}
    rows = []
    for key in sorted(set(flat_figures) | set(model_figures)):
        kind, port, clock = key
        if port in skipped:
            continue
        if key not in model_figures:
            faults.append(f"{corner}: {kind} of {port} against {clock} is missing from the Liberty view")
            continue
        if key not in flat_figures:
            faults.append(f"{corner}: {kind} of {port} against {clock} is in the Liberty view only")
            continue
        flat_value, flat_end = flat_figures[key]
        model_value, model_end = model_figures[key]
        if "path_delay" in (flat_end, model_end):
            if flat_end != model_end:
                faults.append(f"{corner}: {kind} of {port} against {clock} ends at {flat_end} "
                              f"in the flat timing and at {model_end} in the Liberty view")
            else:
                not_compared.setdefault(port, []).append(f"{kind} against {clock}, {PATH_DELAY_REASON}")
            continue
        difference = model_value - flat_value
        limit = max(ABSOLUTE_LIMIT, RELATIVE_LIMIT * abs(flat_value))
        rows.append((abs(difference) / limit, kind, port, clock, flat_value, model_value,
                     difference, limit, flat_end))
        if abs(difference) > limit:
            faults.append(f"{corner}: {kind} of {port} against {clock} differs by "
                          f"{difference:+.3f} ns (flat {flat_value:.3f}, Liberty {model_value:.3f}, "
                          f"limit {limit:.3f})")

    timed = {key[1] for key in flat_figures} | {key[1] for key in model_figures}
    for name in flat_ports:
        if name not in timed and name not in not_compared:
            not_compared[name] = ["no timed path in the flat timing or the Liberty view"]

    print(f"check-views: {corner}: {len(rows)} figures compared, "
          f"{sum(1 for row in rows if row[0] > 1)} beyond the limit", file=report)
    print(f"{'corner':6} {'figure':7} {'port':20} {'clock':8} {'flat':>8} {'Liberty':>8} "
          f"{'diff':>7} {'limit':>6} flat end", file=report)
    for kind in KINDS:
        ranked = sorted((row for row in rows if row[1] == kind), reverse=True)
        for row in ranked[:5]:
            _, kind, port, clock, flat_value, model_value, difference, limit, flat_end = row
            print(f"{corner:6} {kind:7} {port:20} {clock:8} {flat_value:8.3f} {model_value:8.3f} "
                  f"{difference:+7.3f} {limit:6.3f} {flat_end}", file=report)

    # OCV share, for the integration notes only
    derated = flat_sets["derated"]
    print(f"check-views: {corner}: OCV share the model does not hold "
          f"(flat with derate minus flat without, largest per figure)", file=report)
    for kind in KINDS:
        shares = []
        for row in rows:
            key = (row[1], row[2], row[3])
            if row[1] != kind:
                continue
            if key not in derated:
                faults.append(f"{corner}: {kind} of {key[1]} against {key[2]} is missing "
                              f"from the flat timing with derate")
                continue
            shares.append((abs(derated[key][0] - row[4]), derated[key][0] - row[4], key[1], key[2]))
        if shares:
            _, share, port, clock = max(shares)
            print(f"{corner:6} {kind:7} {port:20} {clock:8} {share:+8.3f}", file=report)
        else:
            print(f"{corner:6} {kind:7} none compared", file=report)

    print(f"check-views: {corner}: not compared", file=report)
    for name in sorted(not_compared):
        for reason in not_compared[name]:
            print(f"{corner:6} {name:20} {reason}", file=report)
    return faults


def check_corner(corner, arguments, edit, report):
    out = Path(arguments.out) / corner
    out.mkdir(parents=True, exist_ok=True)
    views = Path(arguments.views)
    library = require(views / f"dsrx_{corner}.lib")
    spef = require(views / SPEF[corner])
    database = require(arguments.db)
    for sdc in arguments.sdc:
        require(sdc)

    checked = out / library.name
    text = library.read_text()
    if edit:
        text = edit(library.name, text)
    checked.write_text(text)

    kit = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib" / KIT_LIB[corner]
    view_conditions = library_conditions(checked)
    kit_conditions = library_conditions(kit)
    faults = []
    if view_conditions != kit_conditions:
        faults.append(f"{corner}: {library.name} is made at {view_conditions}, "
                      f"the kit's corner at {kit_conditions}")

    common = dict(os.environ, CHECK_CORNER=corner, CHECK_SDC=" ".join(arguments.sdc),
                  CHECK_THREADS=str(arguments.threads))
    flat_file = out / "flat.txt"
    model_file = out / "model.txt"
    wrapper = out / "dsrx_wrapper.v"
    for stale in (flat_file, model_file, wrapper):
        stale.unlink(missing_ok=True)

    run_session(["openroad", "-exit", "-no_init", "-threads", str(arguments.threads), str(SCRIPT)],
                dict(common, CHECK_SIDE="flat", CHECK_OUT=str(flat_file), CHECK_DB=str(database),
                     CHECK_SPEF=str(spef)),
                out / "flat.log")
    flat = parse_figures(flat_file)
    write_wrapper(flat[0], wrapper)
    run_session(["sta", "-exit", "-no_init", "-no_splash", "-threads", str(arguments.threads), str(SCRIPT)],
                dict(common, CHECK_SIDE="model", CHECK_OUT=str(model_file), CHECK_LIB=str(checked),
                     CHECK_WRAPPER=str(wrapper), CHECK_SLEWS=str(flat_file)),
                out / "model.log")
    model = parse_figures(model_file)
    return faults + compare(corner, flat, model, report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast", "typ"])
    parser.add_argument("--edit", default="")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    for tool in ("openroad", "sta"):
        if not shutil.which(tool):
            print(f"check-views: FAIL, {tool} is not installed")
            return 1
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    faults = []
    try:
        edit = load_edit(arguments.edit)
        with open(Path(arguments.out) / "report.txt", "w") as report_file:
            print(HEADER, file=report_file)
            for corner in arguments.corners:
                if corner not in SPEF:
                    raise CheckFailure(f"unknown corner {corner}")
                print(f"check-views: {corner} corner, {arguments.views}"
                      f"{' with ' + arguments.edit if arguments.edit else ''}", flush=True)
                faults += check_corner(corner, arguments, edit, report_file)
                report_file.flush()
        print((Path(arguments.out) / "report.txt").read_text(), end="")
    except (CheckFailure, subprocess.TimeoutExpired, OSError) as error:
        print(f"check-views: FAIL, {error}")
        return 1
    for fault in faults[:40]:
        print(f"check-views: {fault}")
    if len(faults) > 40:
        print(f"check-views: {len(faults) - 40} more faults, in the report above by kind")
    if faults:
        print(f"check-views: FAIL, {len(faults)} faults")
        return 1
    print("check-views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
