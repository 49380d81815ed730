# Shared pass and fail handling of the project checks

import os
import sys
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CheckError(Exception):
    pass


def run(name, main):
    # Report one verdict line
    try:
        summary = main()
    except CheckError as error:
        print(f"FAIL {name}: {error}", flush=True)
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print(f"FAIL {name}: the check crashed", flush=True)
        sys.exit(1)
    print(f"PASS {name}: {summary}", flush=True)
    sys.exit(0)


def step(name, text):
    print(f"{name}: {text}", flush=True)


def shown_path(path):
    # Name a file inside the checkout by its path from the root
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def defines_of(table):
    # Read the defines of a design or bench entry, given as a table or as NAME=VALUE words
    defines = table.get("defines") or {}
    if isinstance(defines, dict):
        return [f"{name}={value}" for name, value in defines.items()]
    return [str(word) for word in ([defines] if isinstance(defines, str) else defines)]


def unit_prelude(timescale, defines):
    # Set the time unit and the defines in a file that goes ahead of every source
    lines = [f"`timescale {timescale}"]
    for word in defines:
        name, _, value = word.partition("=")
        lines.append(f"`define {name} {value}".rstrip())
    return "\n".join(lines) + "\n"


def kit_models(cells):
    # Find the kit's simulation models that define the cells which the RTL instantiates
    import re
    cell_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    if not os.path.isdir(cell_dir):
        raise CheckError(f"{cell_dir} is missing, so the kit's cell models can't be read")
    found = {}
    for name in sorted(os.listdir(cell_dir)):
        if not name.endswith(".v"):
            continue
        with open(os.path.join(cell_dir, name)) as source:
            defined = set(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
        for cell in cells:
            if cell in defined and cell not in found:
                found[cell] = os.path.join(cell_dir, name)
    missing = [cell for cell in cells if cell not in found]
    if missing:
        raise CheckError(f"no model of {', '.join(missing)} in {cell_dir}")
    return sorted(set(found.values()))


# Kit cells that the RTL instantiates directly, apart from the clock gate, whose model the bench carries
RTL_KIT_CELLS = ["TIEHIx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R"]
