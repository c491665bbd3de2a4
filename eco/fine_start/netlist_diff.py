#!/usr/bin/env python3
# Netlist difference of the fine_start ECO

import argparse
import fnmatch
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, log, read_liberty_directions  # noqa: E402

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")


def liberty_files():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    files = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
    files += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lib", "RM_IHPSG13_*_slow_1p08V_125C.lib")))
    return files


def read(path, directions):
    log(f"netlist_diff: reading {path}")
    netlist = Netlist(path, directions)
    log(f"netlist_diff: {len(netlist.instances)} cells, {len(netlist.flops())} flops, "
        f"{len(netlist.clock_gates())} clock gates, {len(netlist.macros())} macros")
    return netlist


# Follow a clock net forward through buffers to the flops it reaches
def gate_flops(netlist, gate, flop_names):
    flops = set()
    nets = [netlist.instances[gate][1].get("GCLK")]
    while nets:
        net = nets.pop()
        if net is None:
            continue
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[name]
            if name in flop_names and pin == "CLK":
                flops.add(netlist.register(name))
            elif BUFFER.match(master):
                nets.append(pins.get("X"))
    return flops


def match_gates(reference, other, one_to_one):
    """Name each clock gate of both netlists after the reference gate that drives the same flops."""
    reference_flops = {gate: gate_flops(reference, gate, set(reference.flops().values()))
                       for gate in reference.clock_gates()}
    other_flops = {gate: gate_flops(other, gate, set(other.flops().values())) for gate in other.clock_gates()}
    owner = {}
    for gate, flops in reference_flops.items():
        for register in flops:
            owner[register] = gate
    candidates = []
    for gate, flops in other_flops.items():
        counts = {}
        for register in flops:
            if register in owner:
                counts[owner[register]] = counts.get(owner[register], 0) + 1
        if gate in reference_flops and not gate.startswith("clock_gate_"):
            counts = {gate: len(flops) + 1}
        for target, count in counts.items():
            candidates.append((-count, gate, target))
    names = {}
    taken = set()
    for _, gate, target in sorted(candidates):
        if gate in names or (one_to_one and target in taken):
            continue
        names[gate] = target
        taken.add(target)
    for gate in other_flops:
        names.setdefault(gate, f"new:{gate}")
    return {gate: gate for gate in reference_flops}, names, reference_flops, other_flops


# Cut a netlist at its flops, clock gates and macros
def cut_points(netlist, gate_names):
    inputs = {}
    outputs = {}
    flops = netlist.flops()
    copies = {}
    for gate in netlist.clock_gates():
        copies.setdefault(gate_names[gate], []).append(gate)
    for bit, direction in netlist.port_bits:
        net = netlist.net(bit)
        if direction == "input":
            inputs[f"pi:{bit}"] = [net]
        else:
            outputs[f"po:{bit}"] = net
    for register, name in flops.items():
        pins = netlist.instances[name][1]
        for pin, prefix in (("Q", "q"), ("Q_N", "qn")):
            if pin in pins:
                inputs[f"{prefix}:{register}"] = [pins[pin]]
        for pin, prefix in (("D", "d"), ("RESET_B", "r"), ("CLK", "k")):
            outputs[f"{prefix}:{register}"] = pins.get(pin, f"open:{name}/{pin}")
    for name, gates in copies.items():
        for index, gate in enumerate(sorted(gates)):
            pins = netlist.instances[gate][1]
            if "GCLK" in pins:
                inputs.setdefault(f"c:{name}", []).append(pins["GCLK"])
            suffix = f"#{index}" if len(gates) > 1 else ""
            for pin, prefix in (("GATE", "g"), ("SCE", "e"), ("CLK", "l")):
                outputs[f"{prefix}:{name}{suffix}"] = pins.get(pin, f"open:{gate}/{pin}")
    for name in netlist.macros():
        master, pins = netlist.instances[name]
        for pin, net in pins.items():
            key = f"{name}/{pin}"
            if netlist.is_output(master, pin):
                inputs[f"mo:{key}"] = [net]
            else:
                outputs[f"mi:{key}"] = net
    return inputs, outputs, copies


def cut_cells(netlist):
    skip = set(netlist.flops().values()) | set(netlist.clock_gates()) | set(netlist.macros())
    return [name for name in netlist.instances if name not in skip and netlist.instances[name][1]]


def side_net(prefix, net):
    return net if net.startswith("1'b") else f"{prefix}:{net}"


def escape(name):
    return name if name.startswith("1'b") else f"\\{name} "


def write_cut(netlist, inputs, outputs, input_names, output_names, path):
    cut_nets = {}
    for name, nets in inputs.items():
        for net in nets:
            if net in cut_nets:
                raise ValueError(f"netlist_diff: {net} is both {cut_nets[net]} and {name}")
            cut_nets[net] = name
    with open(path, "w") as out:
        out.write(f"// Cut of {netlist.path}, written by netlist_diff.py\n")
        ports = [escape(name) for name in input_names + output_names]
        out.write("module cut(" + ", ".join(ports) + ");\n")
        for name in input_names:
            out.write(f"  input {escape(name)};\n")
        for name in output_names:
            out.write(f"  output {escape(name)};\n")
        nets = set()
        for name in cut_cells(netlist):
            nets.update(netlist.instances[name][1].values())
        for name in input_names:
            nets.update(inputs.get(name, []))
        nets.update(outputs[name] for name in output_names)
        for net in sorted(nets):
            if not net.startswith("1'b"):
                out.write(f"  wire {escape('n:' + net)};\n")
        for name in input_names:
            for net in inputs.get(name, []):
                out.write(f"  assign {escape('n:' + net)} = {escape(name)};\n")
        for name in output_names:
            net = outputs[name]
            source = net if net.startswith("1'b") else "n:" + net
            out.write(f"  assign {escape(name)} = {escape(source)};\n")
        for name in cut_cells(netlist):
            master, pins = netlist.instances[name]
            connections = []
            for pin, net in pins.items():
                if net in cut_nets and netlist.is_output(master, pin):
                    raise ValueError(f"netlist_diff: {name}/{pin} drives the cut net {net}")
                source = net if net.startswith("1'b") else "n:" + net
                connections.append(f".{pin}({escape(source)})")
            out.write(f"  {master} {escape('i:' + name)} (" + ", ".join(connections) + ");\n")
        out.write("endmodule\n")


def prepare(arguments):
    directions = read_liberty_directions(liberty_files())
    reference = read(arguments.reference, directions)
    other = read(arguments.other, directions)
    reference_names, other_names, reference_flops, other_flops = match_gates(
        reference, other, arguments.mode == "diff")
    reference_inputs, reference_outputs, reference_copies = cut_points(reference, reference_names)
    other_inputs, other_outputs, other_copies = cut_points(other, other_names)

    # Give both sides the same gate outputs, a replicated single gate facing a split one
    for name in set(reference_copies) & set(other_copies):
        counts = (len(reference_copies[name]), len(other_copies[name]))
        if counts[0] > 1 and counts[1] > 1 and counts[0] != counts[1]:
            raise ValueError(f"netlist_diff: gate {name} has {counts[0]} and {counts[1]} copies")
        for outputs, copies, count in ((reference_outputs, reference_copies, counts[1]),
                                       (other_outputs, other_copies, counts[0])):
            if len(copies[name]) == 1 and count > 1:
                for prefix in "gel":
                    net = outputs.pop(f"{prefix}:{name}")
                    for index in range(count):
                        outputs[f"{prefix}:{name}#{index}"] = net

    # Leave out the ports that scan insertion rewired
    for outputs in (reference_outputs, other_outputs):
        for name in [name for name in outputs if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.exclude)]:
            del outputs[name]

    input_names = sorted(set(reference_inputs) | set(other_inputs))
    output_names = sorted(set(reference_outputs) & set(other_outputs))
    os.makedirs(arguments.out, exist_ok=True)
    write_cut(reference, reference_inputs, reference_outputs, input_names, output_names,
              os.path.join(arguments.out, "cut_reference.v"))
    write_cut(other, other_inputs, other_outputs, input_names, output_names,
              os.path.join(arguments.out, "cut_other.v"))
    with open(os.path.join(arguments.out, "points.txt"), "w") as out:
        for name in output_names:
            out.write(f"compared {name}\n")
        for name in sorted(set(reference_outputs) - set(other_outputs)):
            out.write(f"removed {name}\n")
        for name in sorted(set(other_outputs) - set(reference_outputs)):
            out.write(f"added {name}\n")
        for gate, name in sorted(other_names.items()):
            out.write(f"gate {gate} {name} {len(other_flops[gate])}\n")
    log(f"netlist_diff: {len(input_names)} cut inputs, {len(output_names)} compared endpoints, "
        f"{len(set(reference_outputs) - set(other_outputs))} only in {arguments.reference}, "
        f"{len(set(other_outputs) - set(reference_outputs))} only in {arguments.other}")


# Write the cones of the changed endpoints for the edit
def cones(arguments):
    directions = read_liberty_directions(liberty_files())
    patched = read(arguments.other, directions)
    flops = patched.flops()
    changed = []
    gate_name = {}
    with open(arguments.changes) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "gate":
                gate_name[words[1]] = words[2]
            elif words[0] in ("changed", "added"):
                changed.append(words[1])

    # Name the source of each flop's clock: its gate, or the net above its buffers
    def clock_source(net):
        while True:
            name, pin = patched.driver.get(net, ("", net))
            if not name:
                return f"net:{net}"
            master, pins = patched.instances[name]
            if BUFFER.match(master):
                net = pins["A"]
            elif name in gate_name:
                return f"gate:{gate_name[name]}"
            else:
                return f"net:{net}"

    sources = {register: clock_source(patched.instances[flops[register]][1]["CLK"]) for register in flops}
    flop_names = set(flops.values())
    matches = {}
    if arguments.matches:
        with open(arguments.matches) as handle:
            for line in handle:
                patched_net, base_net = line.split()
                matches[patched_net] = base_net
    emitted = set()
    lines = []

    def cone(net):
        stack = [(net, False)]
        while stack:
            net, expanded = stack.pop()
            if net in emitted:
                continue
            if net.startswith("1'b"):
                emitted.add(net)
                lines.append(f"leaf {net} const {net[-1]}")
                continue
            if net in matches:
                emitted.add(net)
                lines.append(f"leaf {net} net {matches[net]}")
                continue
            name, pin = patched.driver.get(net, (None, None))
            if name is None:
                raise ValueError(f"netlist_diff: {net} has no driver in {patched.path}")
            if name == "":
                emitted.add(net)
                lines.append(f"leaf {net} pi {pin}")
                continue
            master, pins = patched.instances[name]
            if name in flop_names:
                emitted.add(net)
                lines.append(f"leaf {net} {'q' if pin == 'Q' else 'qn'} {patched.register(name)}")
                continue
            if master.startswith("RM_"):
                emitted.add(net)
                lines.append(f"leaf {net} mo {name} {pin}")
                continue
            if master in ("sg13g2_tiehi", "sg13g2_tielo"):
                emitted.add(net)
                lines.append(f"leaf {net} const {1 if master == 'sg13g2_tiehi' else 0}")
                continue
            if name in gate_name:
                raise ValueError(f"netlist_diff: the gated clock {net} feeds logic")
            inputs = [(p, n) for p, n in pins.items() if not patched.is_output(master, p)]
            if not expanded:
                stack.append((net, True))
                for _, input_net in inputs:
                    if input_net not in emitted:
                        stack.append((input_net, False))
                continue
            emitted.add(net)
            words = [f"{p} {n}" for p, n in inputs]
            lines.append(f"cell {name} {master} {pin} {net} " + " ".join(words))

    pin_of = {"d": "D", "r": "RESET_B", "g": "GATE", "e": "SCE"}
    for point in changed:
        kind, key = point.split(":", 1)
        if kind in ("d", "r"):
            net = patched.instances[flops[key]][1][pin_of[kind]]
            cone(net)
            lines.append(f"connect {kind} {key} {net}")
        elif kind in ("g", "e"):
            name = key.split("#")[0]
            for gate in sorted(gate for gate, mapped in gate_name.items() if mapped == name):
                net = patched.instances[gate][1][pin_of[kind]]
                cone(net)
                lines.append(f"connect {kind} {gate} {net}")
        elif kind == "mi":
            instance, pin = key.split("/", 1)
            net = patched.instances[instance][1][pin]
            cone(net)
            lines.append(f"connect mi {instance} {pin} {net}")
        elif kind == "po":
            net = patched.net(key)
            cone(net)
            lines.append(f"connect po {key} {net}")
        elif kind == "k":
            lines.append(f"clock {key} {sources[key]}")
        elif kind == "l" and key.startswith("new:"):
            gate = key[len("new:"):]
            lines.append(f"gateclock {gate} {clock_source(patched.instances[gate][1]['CLK'])}")
        elif kind in ("q", "qn", "pi", "mo", "c", "l"):
            raise ValueError(f"netlist_diff: no edit for the changed point {point}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
        for register in sorted(flops):
            out.write(f"source {register} {sources[register]}\n")
            out.write(f"flopname {register} {flops[register]}\n")
        for gate in sorted(gate_name):
            registers = sorted(gate_flops(patched, gate, flop_names))
            out.write(f"gateflops {gate} " + " ".join(registers) + "\n")
            out.write(f"gatesource {gate} {gate_name[gate]} {clock_source(patched.instances[gate][1]['CLK'])}\n")
    log(f"netlist_diff: {sum(1 for line in lines if line.startswith('cell '))} cells in the changed cones")


# Put the database's logic and the patched cones in one netlist over the same cut points
# Every output of a database logic cell and every net of the cones becomes an output, so that
# SAT sweeping can show which cone nets the database already computes.
def match(arguments):
    directions = read_liberty_directions(liberty_files())
    patched = read(arguments.other, directions)
    base = read(arguments.base, directions)
    _, base_names, _, _ = match_gates(patched, base, False)
    base_inputs, _, _ = cut_points(base, base_names)
    patched_inputs, _, _ = cut_points(patched, {gate: gate for gate in patched.clock_gates()})
    cone_cells = set()
    with open(arguments.cones) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "cell":
                cone_cells.add(words[1])
    input_names = sorted(set(base_inputs) | set(patched_inputs))
    outputs = {}
    sides = []
    for prefix, netlist, inputs, cells, exposed in (
            ("a", base, base_inputs, cut_cells(base), "x"),
            ("b", patched, patched_inputs, [name for name in cut_cells(patched) if name in cone_cells], "y")):
        cut_nets = {net for nets in inputs.values() for net in nets}
        for name in cells:
            master, pins = netlist.instances[name]
            if prefix == "a" and (BUFFER.match(master) or master.startswith("sg13g2_tie")):
                continue
            for pin, net in pins.items():
                if netlist.is_output(master, pin) and net not in cut_nets and not net.startswith("1'b"):
                    outputs[f"{exposed}:{net}"] = f"{prefix}:{net}"
        sides.append((prefix, netlist, inputs, cells))
    output_names = sorted(outputs)
    with open(os.path.join(arguments.out, "match.v"), "w") as out:
        out.write(f"// Logic of {arguments.base} and the cones of {arguments.other}, written by netlist_diff.py\n")
        out.write("module cut(" + ", ".join(escape(name) for name in input_names + output_names) + ");\n")
        for name in input_names:
            out.write(f"  input {escape(name)};\n")
        for name in output_names:
            out.write(f"  output {escape(name)};\n")
        for prefix, netlist, inputs, cells in sides:
            nets = set()
            for name in cells:
                nets.update(netlist.instances[name][1].values())
            for nets_of_input in inputs.values():
                nets.update(nets_of_input)
            for net in sorted(nets):
                if not net.startswith("1'b"):
                    out.write(f"  wire {escape(prefix + ':' + net)};\n")
            for name, nets_of_input in inputs.items():
                for net in nets_of_input:
                    out.write(f"  assign {escape(prefix + ':' + net)} = {escape(name)};\n")
            for name in cells:
                master, pins = netlist.instances[name]
                connections = [f".{pin}({escape(side_net(prefix, net))})" for pin, net in pins.items()]
                out.write(f"  {master} {escape(prefix + ':i:' + name)} (" + ", ".join(connections) + ");\n")
        for name in output_names:
            out.write(f"  assign {escape(name)} = {escape(outputs[name])};\n")
        out.write("endmodule\n")
    with open(os.path.join(arguments.out, "match_outputs.txt"), "w") as out:
        out.write("\n".join(output_names) + "\n")
    log(f"netlist_diff: {sum(1 for name in output_names if name.startswith('x:'))} database nets and "
        f"{sum(1 for name in output_names if name.startswith('y:'))} cone nets to match")


# Read the swept AIG and pair each cone net with a database net on the same node
def matched(arguments):
    # Name the outputs by the map, which leaves out those driven by constants
    with open(os.path.join(arguments.out, "match_outputs.txt")) as handle:
        expected = set(handle.read().split())
    index_name = {}
    with open(os.path.join(arguments.out, "match.map")) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "output":
                if words[3] not in expected:
                    raise ValueError(f"netlist_diff: match.aig has the unknown output {words[3]}")
                index_name[int(words[1])] = words[3]
    with open(arguments.aig, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig":
            raise ValueError(f"netlist_diff: {arguments.aig} is no binary AIGER file")
        latches, count = int(header[3]), int(header[4])
        if latches:
            raise ValueError(f"netlist_diff: {arguments.aig} has latches")
        literals = [int(handle.readline().split()[0]) for _ in range(count)]
    if count != len(expected):
        raise ValueError(f"netlist_diff: {count} outputs in {arguments.aig} for {len(expected)} nets")
    names = [index_name.get(index, "") for index in range(count)]
    base = {}
    for name, literal in zip(names, literals):
        if name.startswith("x:") and literal > 1:
            base.setdefault(literal, name[2:])
    pairs = 0
    inverted = 0
    with open(os.path.join(arguments.out, "matches.txt"), "w") as out:
        for name, literal in zip(names, literals):
            if not name.startswith("y:") or literal <= 1:
                continue
            if literal in base:
                out.write(f"{name[2:]} {base[literal]}\n")
                pairs += 1
            elif literal ^ 1 in base:
                inverted += 1
    log(f"netlist_diff: {pairs} cone nets found in the database, {inverted} more only inverted")


def main():
    parser = argparse.ArgumentParser(description="Compare two gate-level netlists endpoint by endpoint")
    sub = parser.add_subparsers(dest="command", required=True)
    step = sub.add_parser("prepare")
    step.add_argument("reference")
    step.add_argument("other")
    step.add_argument("out")
    step.add_argument("--mode", choices=["diff", "verify"], default="diff")
    step.add_argument("--exclude", action="append", default=[], help="endpoints left out, as glob patterns")
    step = sub.add_parser("cones")
    step.add_argument("other")
    step.add_argument("changes")
    step.add_argument("out")
    step.add_argument("--matches")
    step = sub.add_parser("match")
    step.add_argument("base")
    step.add_argument("other")
    step.add_argument("cones")
    step.add_argument("out")
    step = sub.add_parser("matched")
    step.add_argument("aig")
    step.add_argument("out")
    arguments = parser.parse_args()
    {"prepare": prepare, "cones": cones, "match": match, "matched": matched}[arguments.command](arguments)


if __name__ == "__main__":
    main()
