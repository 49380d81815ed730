# Metal revision 1 on the routed database of release 1.2

import argparse
import csv
import hashlib
import math
import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")
GATE_OUTPUTS = {"Y", "QN", "H", "L"}
CLOCK_PORTS = ("clk_core", "clk_axi")


class ChangeError(Exception):
    pass


def log(line):
    print(line, flush=True)
    log.lines.append(line)


log.lines = []


def read_functions(path):
    cells = {}
    order = []
    with open(path) as handle:
        rows = [line for line in handle if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(rows)
    if reader.fieldnames != ["function", "cell", "kind", "clock", "pin", "net"]:
        raise ChangeError(f"{path}: unexpected columns {reader.fieldnames}")
    for number, row in enumerate(reader, start=2):
        name = row["cell"]
        if name not in cells:
            cells[name] = {"function": row["function"], "kind": row["kind"], "clock": row["clock"], "pins": {}}
            order.append(name)
        cell = cells[name]
        if (row["function"], row["kind"], row["clock"]) != (cell["function"], cell["kind"], cell["clock"]):
            raise ChangeError(f"{path} row {number}: cell {name} changes its function, kind or clock")
        if row["pin"] in cell["pins"]:
            raise ChangeError(f"{path} row {number}: pin {name}/{row['pin']} given twice")
        cell["pins"][row["pin"]] = row["net"]
    return cells, order


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(block, name):
    return block.findInst(name) or block.findInst(escaped(name))


def find_net(block, name):
    return block.findNet(name) or block.findNet(escaped(name))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def clock_root(net, block):
    # Follow the clock net back through the tree's buffers and inverters to a port
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if any(bterm.getName() in CLOCK_PORTS for bterm in net.getBTerms()):
            return next(bterm.getName() for bterm in net.getBTerms() if bterm.getName() in CLOCK_PORTS)
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def is_clock_net(net):
    if net.getSigType() == "CLOCK" or net.getName().startswith("clknet"):
        return True
    return any(iterm.getMTerm().getName() == "CLK" for iterm in net.getITerms())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of release 1.2")
    parser.add_argument("--sha256", required=True, help="sha256 that the DEF must have")
    parser.add_argument("--functions", required=True, help="gate-level change, one row for each pin")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--changes", required=True, help="change list with the spare cells taken")
    parser.add_argument("--nets", required=True, help="nets whose wires were removed, to be routed again")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        run(args)
    except ChangeError as error:
        log(f"metal change: ERROR {error}")
        write_log(args.log)
        sys.exit(1)
    write_log(args.log)


def write_log(path):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(log.lines) + "\n")


def run(args):
    # Start only from the routed database of release 1.2
    found = sha256(args.def_path)
    if found != args.sha256:
        raise ChangeError(f"{args.def_path} has sha256 {found}, not that of release 1.2 ({args.sha256})")
    log(f"base DEF {os.path.basename(args.def_path)} is release 1.2's (sha256 {found})")

    cells, order = read_functions(args.functions)
    log(f"read {len(order)} cells and {sum(len(c['pins']) for c in cells.values())} pins from {args.functions}")

    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_path)
    block = design.getBlock()

    # Mark the spare gates, the ties and the tie nets as the release 1.2 flow
    # does, because the DEF carries no don't-touch flag
    spares = defaultdict(list)
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if match:
            cluster, kind, _ = match.groups()
            spares[kind].append(inst)
            if kind != "dff":
                inst.setDoNotTouch(True)
        elif re.match(r"u_axi_regs\.gen_revision\\?\[\d\\?\]\.u_bit\.u_tie_(high|low)$", inst.getName()):
            inst.setDoNotTouch(True)
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    iterm.getNet().setDoNotTouch(True)
    for net in block.getNets():
        if re.match(r"spare_\d+_(low|high)$", net.getName()):
            net.setDoNotTouch(True)
    log(f"found {sum(len(v) for v in spares.values())} spare cells of {len(spares)} kinds")

    # Check that every spare is still free: inputs on its cluster's tie net,
    # gate outputs open
    def tie_net(inst, level):
        cluster = SPARE_NAME.match(inst.getName()).group(1)
        return block.findNet(f"spare_{cluster}_{level}")

    def is_free(inst):
        kind = SPARE_NAME.match(inst.getName()).group(2)
        ties = {tie_net(inst, "low"), tie_net(inst, "high")}
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if kind == "dff":
                if name == "D" and net not in ties:
                    return False
                continue
            if iterm.isInputSignal() and net not in ties:
                return False
            if iterm.isOutputSignal() and net is not None and kind not in ("tiehi", "tielo"):
                if len(net.getITerms()) > 1:
                    return False
        return True

    # Find the existing instances and nets that the change names
    new_cells = [name for name in order if cells[name]["kind"] not in ("logic", "tiehi", "tielo")]
    for name in order:
        cell = cells[name]
        if cell["kind"] in ("logic", "tiehi", "tielo"):
            inst = find_inst(block, name)
            if inst is None:
                raise ChangeError(f"no instance {name}")
            cell["inst"] = inst
        elif cell["kind"] not in spares:
            raise ChangeError(f"cell {name}: no spare of kind {cell['kind']}")
        for pin, net in cell["pins"].items():
            if net and not net.startswith(("eco_", "@")) and find_net(block, net) is None:
                raise ChangeError(f"cell {name} pin {pin}: no net {net}")
            if net and not net.startswith(("eco_", "@")) and find_net(block, net) is not None \
                    and is_clock_net(find_net(block, net)):
                raise ChangeError(f"cell {name} pin {pin}: {net} is a clock net")

    # Place each new cell at the mean of the logic of release 1.2 that it
    # joins. Cells that join only new cells, such as repeaters, take the mean
    # of their neighbours, which spaces a chain evenly between its ends.
    fixed_points = {}
    net_cells = defaultdict(set)
    for name in new_cells:
        points = []
        for pin, net in cells[name]["pins"].items():
            if not net or net.startswith("@"):
                if net.startswith("@chain:"):
                    net_cells[net.split(":", 1)[1]].add(name)
                continue
            net_cells[net].add(name)
            existing = find_net(block, net)
            if existing is not None:
                points += [location(iterm.getInst()) for iterm in existing.getITerms()
                           if iterm.getInst().getName() not in cells]
        fixed_points[name] = points
    for name in order:
        if cells[name]["kind"] == "logic":
            for net in cells[name]["pins"].values():
                net_cells[net].add(name)
    die = block.getDieArea()
    anchor = {name: ((die.xMin() + die.xMax()) / 2, (die.yMin() + die.yMax()) / 2) for name in new_cells}
    for name in order:
        if "inst" in cells[name]:
            anchor[name] = location(cells[name]["inst"])
    for _ in range(400):
        for name in new_cells:
            points = list(fixed_points[name])
            if points:
                anchor[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                continue
            for pin, net in cells[name]["pins"].items():
                key = net.split(":", 1)[1] if net.startswith("@chain:") else net
                points += [anchor[other] for other in net_cells.get(key, ()) if other != name]
            if points:
                anchor[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Take the nearest free spare of each kind, flops on the named clock
    taken = set()
    for name in new_cells:
        cell = cells[name]
        best = None
        for inst in spares[cell["kind"]]:
            if inst.getName() in taken or not is_free(inst):
                continue
            if cell["clock"]:
                clock = inst.findITerm("CLK").getNet()
                if clock is None or clock_root(clock, block) != cell["clock"]:
                    continue
            x, y = location(inst)
            distance = abs(x - anchor[name][0]) + abs(y - anchor[name][1])
            if best is None or distance < best[0]:
                best = (distance, inst)
        if best is None:
            raise ChangeError(f"cell {name}: no free spare of kind {cell['kind']}"
                              + (f" on {cell['clock']}" if cell["clock"] else ""))
        taken.add(best[1].getName())
        cell["inst"] = best[1]
        x, y = location(best[1])
        log(f"{name} ({cell['function']}): {best[1].getName()} at ({x / 1000:.2f}, {y / 1000:.2f}) um, "
            f"{best[0] / 1000:.1f} um from ({anchor[name][0] / 1000:.1f}, {anchor[name][1] / 1000:.1f})")

    # Resolve every pin's net: the spare's own tie nets, the chain nets that
    # spare flops keep, and the new nets
    aliases = {}
    for name in new_cells:
        inst = cells[name]["inst"]
        for pin, net in cells[name]["pins"].items():
            if net.startswith("@chain:"):
                present = inst.findITerm(pin).getNet()
                if present is None:
                    raise ChangeError(f"{inst.getName()}/{pin} has no net to keep")
                aliases[net.split(":", 1)[1]] = present.getName()
    targets = []
    for name in order:
        inst = cells[name]["inst"]
        master = inst.getMaster()
        for pin, net in cells[name]["pins"].items():
            if master.findMTerm(pin) is None:
                raise ChangeError(f"{inst.getName()} ({master.getName()}) has no pin {pin}")
            present = inst.findITerm(pin).getNet()
            if net in ("@keep",) or net.startswith("@chain:"):
                target = present.getName() if present is not None else ""
            elif net in ("@low", "@high"):
                target = tie_net(inst, net[1:]).getName()
            else:
                target = aliases.get(net, net)
            if target and find_net(block, target) is not None:
                target = find_net(block, target).getName()
            targets.append((name, inst, pin, target))
        # Every signal pin of a spare is given
        if cells[name]["kind"] not in ("logic",):
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                if iterm.getSigType() not in ("POWER", "GROUND") and pin not in cells[name]["pins"]:
                    raise ChangeError(f"cell {name} ({inst.getName()}): pin {pin} is not in the table")

    # Rewire, with the don't-touch flag of each changed cell and net cleared
    # for the edit and set again after it
    changed_nets = set()
    changed_cells = set()
    for name, inst, pin, target in targets:
        iterm = inst.findITerm(pin)
        present = iterm.getNet()
        if (present is None and not target) or (present is not None and target and present == find_net(block, target)):
            continue
        net = find_net(block, target) if target else None
        if target and net is None:
            net = odb.dbNet_create(block, target)
            log(f"created net {target}")
        touched_nets = [n for n in (present, net) if n is not None]
        cell_flag = inst.isDoNotTouch()
        net_flags = [n.isDoNotTouch() for n in touched_nets]
        if cell_flag:
            inst.setDoNotTouch(False)
            log(f"dont_touch cleared on cell {inst.getName()}")
        for n, flag in zip(touched_nets, net_flags):
            if flag:
                n.setDoNotTouch(False)
                log(f"dont_touch cleared on net {n.getName()}")
        iterm.disconnect()
        if net is not None:
            iterm.connect(net)
        log(f"{inst.getName()}/{pin}: {present.getName() if present is not None else '(open)'} -> "
            f"{target or '(open)'}")
        if cell_flag or SPARE_NAME.match(inst.getName()) and cells[name]["kind"] != "dff":
            inst.setDoNotTouch(True)
            log(f"dont_touch set on cell {inst.getName()}")
        for n, flag in zip(touched_nets, net_flags):
            if flag or n.getName().startswith("eco_"):
                n.setDoNotTouch(True)
                log(f"dont_touch set on net {n.getName()}")
        changed_cells.add(inst.getName())
        changed_nets.update(n.getName() for n in touched_nets)

    # Drop the nets that the change left without a pin, and take the wires
    # off every changed net for the router
    for name in sorted(changed_nets):
        net = block.findNet(name)
        if net is not None and is_clock_net(net):
            raise ChangeError(f"the change touches clock net {name}")
    routed = []
    for name in sorted(changed_nets):
        net = block.findNet(name)
        if net is None:
            continue
        if len(net.getITerms()) + len(net.getBTerms()) == 0:
            net.setDoNotTouch(False)
            odb.dbNet_destroy(net)
            log(f"removed net {name}, which has no pin left")
            continue
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
        routed.append(name)
    log(f"changed {len(changed_cells)} cells and {len(changed_nets)} nets; {len(routed)} nets to route")

    # Write the change list, the nets to route and the edited DEF
    with open(args.changes, "w") as handle:
        handle.write("# Generated by make eco_change from the gate-level change and the final DEF of release 1.2\n")
        handle.write("function,kind,instance,pin,net\n")
        for name, inst, pin, target in targets:
            cell = cells[name]
            kind = cell["kind"]
            row = [cell["function"], kind, inst.getName(), pin, target]
            handle.write(",".join(f'"{value}"' if "," in value else value for value in row) + "\n")
    with open(args.nets, "w") as handle:
        handle.write("\n".join(routed) + "\n")
    odb.write_def(block, args.out_def)
    log(f"wrote {args.out_def}, {args.changes} and {args.nets}")


if __name__ == "__main__":
    main()
