#!/usr/bin/env python3
# Macro power estimate from a sign-off run

import argparse
import csv
import json
import re
import sys
from pathlib import Path

NAME = "macro_power"
MACRO_CELL = "fakeram_256x64"
MACRO_CLOCK_PIN = "clk"
CORE_CLOCK = "clk_core"

# SRAM power of the specification, for a macro accessed every cycle and an idle one
ACTIVE_MW = 2.5
IDLE_MW = 0.1

GROUPS = [
    ("reference banks", "u_ref_tile.gen_bank"),
    ("coefficient copies", "u_coef_store.gen_copy"),
    ("source macros", "u_src_buffer.gen_bank"),
]

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class InputError(Exception):
    pass


def read_report(path):
    """Return the power figures of report.json, in mW and ns."""
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"can't read {path}: {error}")
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        raise InputError(f"{path}: the power check did not pass (status {power.get('status', 'missing')})")
    figures = report.get("figures", {})
    values = {}
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"{path}: no figure {key}")
        values[key] = float(figures[key])
    return values


def read_instances(path):
    """Return the Liberty power of each macro, and the sum of all other instances, in mW."""
    macros = {}
    rest = 0.0
    try:
        with path.open(newline="") as handle:
            rows = csv.DictReader(handle, delimiter="\t")
            if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
                raise InputError(f"{path}: no instance, cell and total_w columns")
            for row in rows:
                try:
                    milliwatts = 1000.0 * float(row["total_w"])
                except (TypeError, ValueError):
                    raise InputError(f"{path}: line {rows.line_num} has no number in total_w")
                if row["cell"] == MACRO_CELL:
                    macros[row["instance"]] = milliwatts
                else:
                    rest += milliwatts
    except OSError as error:
        raise InputError(f"can't read {path}: {error}")
    if not macros:
        raise InputError(f"{path}: no {MACRO_CELL} instance")
    return macros, rest


def read_rates(path, macros):
    """Return the toggle rate of the core clock port and of each macro's clock pin, per second."""
    wanted = {f"{name}.{MACRO_CLOCK_PIN}": name for name in macros}
    wanted[CORE_CLOCK] = CORE_CLOCK
    rates = {}
    try:
        with path.open() as handle:
            for line in handle:
                match = ACTIVITY_LINE.match(line)
                if not match:
                    continue
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    try:
                        rates[wanted[name]] = float(match.group(2))
                    except ValueError:
                        raise InputError(f"{path}: no number in the activity of {name}")
    except OSError as error:
        raise InputError(f"can't read {path}: {error}")
    missing = sorted(set(wanted.values()) - set(rates))
    if missing:
        raise InputError(f"{path}: no activity for {len(missing)} of the {len(wanted)} clock pins "
                         f"(first: {missing[0]}{'' if missing[0] == CORE_CLOCK else '.' + MACRO_CLOCK_PIN})")
    if rates[CORE_CLOCK] <= 0:
        raise InputError(f"{path}: {CORE_CLOCK} does not toggle")
    return rates


def group_of(name):
    """Return the group's order, label and instance pattern."""
    pattern = re.sub(r"\[\d+\]", "[i]", name)
    for order, (label, prefix) in enumerate(GROUPS):
        if name.startswith(prefix + "["):
            return order, label, pattern
    return len(GROUPS), "other macros", pattern


def table(caption, header, rows, widths):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder of the block")
    args = parser.parse_args()
    run = Path(args.run)
    print(f"{NAME}: reading the sign-off run in {run}", flush=True)
    if not run.is_dir():
        raise InputError(f"{run} is not a folder")

    # Read the power report
    figures = read_report(run / "report.json")
    liberty, rest = read_instances(run / "power" / "instances.tsv")
    liberty_total = sum(liberty.values())
    if abs(figures["power_mw"] - figures["macro_power_mw"] - rest) > 0.01:
        raise InputError(f"instances.tsv gives {rest:.3f} mW outside the macros, report.json "
                         f"{figures['power_mw'] - figures['macro_power_mw']:.3f} mW, so they are not of one run")
    added = (figures["macro_power_mw"] - liberty_total) / len(liberty)
    print(f"{NAME}: {len(liberty)} {MACRO_CELL} macros, {liberty_total:.2f} mW in their Liberty view, "
          f"{added:.2f} mW added to each by sign-off, {rest:.2f} mW in the rest of the block", flush=True)

    # Count accesses as rising edges at each gated macro clock pin, per core cycle
    rates = read_rates(run / "activity" / "activity.tcl", liberty)
    cycles = figures["workload_ns"] * 1e-9 * rates[CORE_CLOCK] / 2
    accesses = {name: rates[name] / rates[CORE_CLOCK] for name in liberty}
    over = [name for name, rate in accesses.items() if rate > 1.001]
    if over:
        raise InputError(f"{over[0]} has {accesses[over[0]]:.3f} clock edges a core cycle, more than {CORE_CLOCK}")
    print(f"{NAME}: activity of the workload run, {figures['workload_ns']:.1f} ns, {cycles:,.0f} core cycles",
          flush=True)

    # Estimate each group
    groups = {}
    for name in liberty:
        groups.setdefault(group_of(name), []).append(name)
    rows = []
    estimate_total = 0.0
    for (_, label, pattern), names in sorted(groups.items()):
        rates_of_group = [accesses[name] for name in names]
        estimate = sum(IDLE_MW + (ACTIVE_MW - IDLE_MW) * rate for rate in rates_of_group)
        estimate_total += estimate
        rows.append([f"{label} (``{pattern}``)", str(len(names)), f"{sum(rates_of_group) / len(names):.3f}",
                     f"{min(rates_of_group):.3f} to {max(rates_of_group):.3f}", f"{estimate:.2f}",
                     f"{sum(liberty[name] for name in names):.2f}"])
    rows.append(["all macros", str(len(liberty)), f"{sum(accesses.values()) / len(liberty):.3f}",
                 f"{min(accesses.values()):.3f} to {max(accesses.values()):.3f}", f"{estimate_total:.2f}",
                 f"{liberty_total:.2f}"])

    # Print the tables
    print()
    print(table("Macro power at TT on the sustained workload, estimate (make macro_power)",
                ["macros", "count", "accesses per cycle, mean", "accesses per cycle, min to max",
                 "estimate (mW)", "Liberty view (mW)"], rows, [28, 8, 16, 18, 14, 16]))
    print()
    print(table("Block power for planning at TT on the sustained workload, estimate (make macro_power)",
                ["part", "mW"],
                [["rest of the block, from the sign-off power report", f"{rest:.2f}"],
                 ["macros, estimate from their accesses", f"{estimate_total:.2f}"],
                 ["planning figure", f"{rest + estimate_total:.2f}"],
                 [f"sign-off figure, with the Liberty view and {added:.1f} mW for each macro",
                  f"{figures['power_mw']:.2f}"]], [70, 30]))
    print()
    print(f"{NAME}: planning figure {rest + estimate_total:.2f} mW, sign-off figure {figures['power_mw']:.2f} mW, "
          f"from {run}", flush=True)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"{NAME}: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
