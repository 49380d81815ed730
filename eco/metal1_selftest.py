# Bad inputs of the metal change script

import argparse
import os
import shutil
import subprocess
import sys


def run_change(args, def_path, functions, work):
    command = args.openroad.split() + [
        "-python", "-exit", "eco/metal1.py", "--def", def_path, "--sha256", args.sha256,
        "--functions", functions, "--out-def", os.path.join(work, "out.def"),
        "--changes", os.path.join(work, "changes.csv"), "--nets", os.path.join(work, "nets.txt"),
        "--log", os.path.join(work, "change.log")]
    for lef in args.lef:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sha256", required=True)
    parser.add_argument("--functions", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--build", required=True)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    with open(args.functions) as handle:
        table = handle.read()

    # Damage one input at a time
    cases = []
    damaged_def = os.path.join(args.build, "one_byte.def")
    shutil.copyfile(args.def_path, damaged_def)
    with open(damaged_def, "r+b") as handle:
        handle.seek(-20, os.SEEK_END)
        byte = handle.read(1)
        handle.seek(-20, os.SEEK_END)
        handle.write(b"X" if byte != b"X" else b"Y")
    cases.append(("DEF with one byte changed", damaged_def, table, "not that of release 1.2"))
    cases.append(("net that the layout lacks", args.def_path,
                  table.replace("u_axi_regs._0529_", "u_axi_regs._9999_", 1), "no net u_axi_regs._9999_"))
    cases.append(("cell that the layout lacks", args.def_path,
                  table.replace("u_sample_select._15332_", "u_sample_select._99999_", 1), "no instance"))
    cases.append(("spare kind that no cluster holds", args.def_path,
                  table.replace(",oai22,", ",oai33,"), "no spare of kind oai33"))
    cases.append(("clock net on a data pin", args.def_path,
                  table.replace("u_axi_regs._0528_", "clknet_leaf_4_clk_axi", 1), "is a clock net"))
    cases.append(("pin that the cell lacks", args.def_path,
                  table.replace(",Y,eco_more", ",Z,eco_more", 1), "has no pin Z"))
    cases.append(("spare pin left out of the table", args.def_path,
                  "\n".join(line for line in table.split("\n") if not line.endswith(",SE,@keep")), "is not in the table"))

    failures = 0
    for index, (name, def_path, text, message) in enumerate(cases):
        work = os.path.join(args.build, f"case_{index}")
        os.makedirs(work, exist_ok=True)
        functions = os.path.join(work, "functions.csv")
        with open(functions, "w") as handle:
            handle.write(text)
        if text == table and def_path == args.def_path:
            print(f"metal1 self-test: case '{name}' damages nothing")
            failures += 1
            continue
        status, output = run_change(args, def_path, functions, work)
        if status != 0 and message in output:
            print(f"metal1 self-test: {name}: stopped as expected ({message})")
        else:
            print(f"metal1 self-test: {name}: NOT caught (exit {status})")
            failures += 1
    print(f"metal1 self-test: {len(cases) - failures} of {len(cases)} bad inputs caught")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
