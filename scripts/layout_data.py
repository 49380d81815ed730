# DEF and LEF reading for the project checks

import gzip
import os
import re

from check_common import CheckError


def open_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    try:
                        sizes[macro] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise CheckError(f"{path}: can't read the size of {macro}: {line.strip()}")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        raise CheckError("no cell sizes found in " + " ".join(paths))
    return sizes


def read_lef_cells(paths):
    # Read each cell's class and the directions of its signal pins
    cells = {}
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    cells[macro] = {"class": "", "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[macro]["class"] = " ".join(words[1:])
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    cells[macro]["pins"][pin] = ""
                elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                    cells[macro]["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                    cells[macro]["pins"].pop(pin, None)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == macro:
                        macro, pin = None, None
                    elif words[1] == pin:
                        pin = None
    if not cells:
        raise CheckError("no cells found in " + " ".join(paths))
    return cells


def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    return [os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef")]


def _section(text, name, path):
    start = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
    if not start:
        raise CheckError(f"{path}: no {name} section")
    end = text.find(f"END {name}", start.end())
    if end < 0:
        raise CheckError(f"{path}: {name} section has no end")
    return int(start.group(1)), text[start.end():end]


def _statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def _location(words, at):
    # Read the origin and orientation after a placement keyword, or None
    place = words[at + 1:at + 6]
    if len(place) < 5 or place[0] != "(" or place[3] != ")":
        return None
    try:
        return int(place[1]), int(place[2]), place[4]
    except ValueError:
        return None


class Layout:
    def __init__(self, path, nets=True):
        self.path = path
        with open_text(path) as handle:
            text = handle.read()

        # Read the header
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not units or not die:
            raise CheckError(f"{path}: no UNITS or DIEAREA line")
        self.units = int(units.group(1))
        self.die = tuple(int(value) / self.units for value in die.groups())

        # Read the rows
        self.rows = []
        for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units, int(count_x), int(count_y),
                              int(step_x) / self.units, int(step_y) / self.units))

        # Read the components
        count, body = _section(text, "COMPONENTS", path)
        self.components = {}
        self.status = {}
        self.locations = {}
        for words in _statements(body):
            if len(words) < 2:
                raise CheckError(f"{path}: can't read component '{' '.join(words)}'")
            self.components[words[0]] = words[1]
            for state in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                if state in words:
                    self.status[words[0]] = state
                    self.locations[words[0]] = _location(words, words.index(state))
        if len(self.components) != count:
            raise CheckError(f"{path}: COMPONENTS says {count}, {len(self.components)} read")

        # Read the pins
        count, body = _section(text, "PINS", path)
        self.pins = {}
        self.directions = {}
        for words in _statements(body):
            if "NET" not in words:
                raise CheckError(f"{path}: pin '{words[0]}' has no net")
            self.pins[words[0]] = words[words.index("NET") + 1]
            if "DIRECTION" in words:
                self.directions[words[0]] = words[words.index("DIRECTION") + 1]
        if len(self.pins) != count:
            raise CheckError(f"{path}: PINS says {count}, {len(self.pins)} read")

        # Read the net connections
        self.nets = {}
        if nets:
            count, body = _section(text, "NETS", path)
            for words in _statements(body):
                name = words[0]
                connections = []
                index = 1
                while index < len(words) and words[index] == "(":
                    if index + 3 >= len(words) or words[index + 3] != ")":
                        raise CheckError(f"{path}: can't read net {name} near '{' '.join(words[index:index + 4])}'")
                    connections.append((words[index + 1], words[index + 2]))
                    index += 4
                self.nets[name] = connections
            if len(self.nets) != count:
                raise CheckError(f"{path}: NETS says {count}, {len(self.nets)} read")

    def core_box(self):
        if not self.rows:
            raise CheckError(f"{self.path}: no rows")
        heights = sorted({row[2] for row in self.rows})
        steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
        if not steps:
            raise CheckError(f"{self.path}: can't find the row height")
        row_height = min(steps)
        return (min(row[1] for row in self.rows), heights[0],
                max(row[1] + row[3] * row[5] for row in self.rows), heights[-1] + row_height)

    def pin_connections(self):
        # Map pins to nets
        connected = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                connected[(inst, pin)] = net
        return connected


SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL|^DHL")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def trace_chains(layout, chains):
    """Follow each chain from scan_in[i] through SI pins, lockup latches, buffers and inverters."""
    connected = layout.pin_connections()
    masters = layout.components

    # Find the next chain pins
    def next_hops(net):
        hops = []
        pending = [(net, 0, 0)]
        seen = {net}
        while pending:
            current, inverted, depth = pending.pop()
            for inst, pin in layout.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        hops.append(("port", pin, None, inverted))
                    continue
                master = masters.get(inst)
                if master is None:
                    raise CheckError(f"{layout.path}: net {current} names an unknown instance {inst}")
                if SCAN_FLOP.match(master) and pin == "SI":
                    hops.append(("flop", inst, connected.get((inst, "QN")), inverted ^ 1))
                elif LATCH.match(master) and pin == "D":
                    hops.append(("latch", inst, connected.get((inst, "Q")), inverted))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and depth < 16:
                    output = connected.get((inst, "Y"))
                    if output is not None and output not in seen:
                        seen.add(output)
                        pending.append((output, inverted ^ (1 if INVERTER.match(master) else 0), depth + 1))
        return hops

    results = []
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        net = layout.pins.get(port)
        if net is None:
            raise CheckError(f"{layout.path}: port {port} is missing")
        flops, latches, inverted = [], [], 0
        parities = []
        visited = set()
        end = None
        while end is None:
            hops = next_hops(net)
            if len(hops) != 1:
                found = ", ".join(f"{kind} {name}" for kind, name, _, _ in hops) or "nothing"
                where = flops[-1] if flops else port
                raise CheckError(f"chain {chain}: after {where} the chain continues to {found}")
            kind, name, output, parity = hops[0]
            inverted ^= parity
            if kind == "port":
                end = name
                break
            if name in visited:
                raise CheckError(f"chain {chain}: loops back to {name}")
            visited.add(name)
            if output is None:
                raise CheckError(f"chain {chain}: {name} has no output net")
            (flops if kind == "flop" else latches).append(name)
            if kind == "flop":
                parities.append(inverted)
            net = output
        results.append({"chain": chain, "flops": flops, "latches": latches, "inverted": inverted, "end": end,
                        "parities": parities})
    return results


def layout_path(path, name):
    # Name the layout that is judged
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    print(f"{name}: reading {path}", flush=True)
    return path
