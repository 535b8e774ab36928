#!/usr/bin/env python3
# ==============================================================================
# sram_gate_area.py : SRAM input-pin gate area from the kit netlist
# ==============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

NUMBER = re.compile(r"^[0-9]*\.?[0-9]+$")

# Planted faults on the netlist text
PLANTS = {
    "unwired": ("csb1 drives no instance",
                lambda text: re.sub(r"^(Xcontrol1 )csb1 ", r"\1csb1_open ", text, flags=re.M)),
    "device": ("a resistor in the bit cell",
               lambda text: text.replace("* Bitcell Core\n", "* Bitcell Core\nR0 Q Q_bar 1000\n", 1)),
    "subckt": ("the data flop cell renamed",
               lambda text: text.replace(".subckt sky130_fd_bd_sram__openram_dff ",
                                         ".subckt sky130_fd_bd_sram__openram_dff_copy ", 1)),
}


def fail(message):
    sys.exit(f"sram_gate_area: {message}")


# ------------------------------------------------------------------------------
# SPICE reading
# ------------------------------------------------------------------------------

def logical_lines(text, source):
    lines = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = re.sub(r"\s*=\s*", "=", raw.split("$", 1)[0].rstrip())
        if not line.strip() or line.lstrip().startswith("*"):
            continue
        if line.startswith("+"):
            if not lines:
                fail(f"{source}:{number}: continuation without a line")
            lines[-1] = (lines[-1][0], lines[-1][1] + " " + line[1:])
            continue
        lines.append((f"{source}:{number}", line))
    return lines


# Names are folded to lower case as SPICE does. The kit's row_addr_dff
# declares its port clk but wires it to the flops as CLK.
def read_subckts(text, source):
    subckts = {}
    current = None
    for where, line in logical_lines(text, source):
        words = line.lower().split()
        if words[0] == ".subckt":
            if current:
                fail(f"{where}: .subckt inside {current['name']}")
            ports = [word for word in words[2:] if "=" not in word]
            current = {"name": words[1], "ports": ports, "lines": [], "where": where}
        elif words[0] == ".ends":
            if not current:
                fail(f"{where}: .ends outside a subcircuit")
            subckts[current["name"]] = current
            current = None
        elif current:
            current["lines"].append((where, words))
        elif words[0] not in (".end", ".option", ".options", ".param", ".global"):
            fail(f"{where}: unparsed line outside a subcircuit: {line.strip()}")
    if current:
        fail(f"{source}: {current['name']} has no .ends")
    return subckts


def split_instance(where, words):
    nodes = [word for word in words[1:] if "=" not in word]
    params = {}
    for word in words[1:]:
        if "=" in word:
            key, value = word.split("=", 1)
            params[key] = value
    if len(nodes) < 2:
        fail(f"{where}: unparsed device line: {' '.join(words)}")
    return nodes[:-1], nodes[-1], params


# ------------------------------------------------------------------------------
# Kit devices
# ------------------------------------------------------------------------------

# A kit transistor is a subcircuit wrapping one M element (or one X call to
# another kit transistor). Its gate port is found from that element.
class Kit:
    def __init__(self, root):
        self.root = root
        self.gates = {}
        self.files = set()

    def definition(self, name):
        library = name.split("__", 1)[0]
        pattern = os.path.join(self.root, "libs.ref", library, "spice", name + "*.spice")
        for path in sorted(glob.glob(pattern)):
            with open(path, errors="replace") as handle:
                text = handle.read()
            block = re.search(r"^\.subckt\s+" + re.escape(name) + r"\s.*?^\.ends\b.*?$",
                              text, re.M | re.I | re.S)
            if block:
                self.files.add(path)
                return read_subckts(block.group(0), path)[name]
        return None

    def gate_port(self, name):
        if name in self.gates:
            return self.gates[name]
        subckt = self.definition(name)
        if subckt is None:
            self.gates[name] = None
            return None
        elements = [(where, words) for where, words in subckt["lines"] if words[0][0] in "mx"]
        if len(elements) != 1:
            fail(f"{subckt['where']}: {name} is not a single transistor")
        where, words = elements[0]
        nodes, model, _ = split_instance(where, words)
        if words[0][0] == "m":
            gate = nodes[1]
        else:
            inner = self.gate_port(model)
            if inner is None:
                fail(f"{where}: {name} calls {model}, which the kit does not define")
            gate = nodes[inner]
        if gate not in subckt["ports"]:
            fail(f"{where}: gate of {name} is not a port")
        self.gates[name] = subckt["ports"].index(gate)
        return self.gates[name]

    def scale(self):
        path = os.path.join(self.root, "libs.tech", "ngspice", "all.spice")
        if not os.path.exists(path):
            fail(f"{path} is missing")
        with open(path) as handle:
            found = re.search(r"^\.option\s+scale\s*=\s*([0-9.]+)u\s*$", handle.read(), re.M | re.I)
        if not found:
            fail(f"{path} gives no .option scale in u")
        self.files.add(path)
        return float(found.group(1))


# ------------------------------------------------------------------------------
# Gate area per port
# ------------------------------------------------------------------------------

# W is the total width over all fingers in the kit's models (BSIM nf), so nf
# does not multiply the area. Only the instance multiplier m does.
def device_area(where, params, scale):
    values = {}
    for key in ("w", "l", "m"):
        value = params.get(key, "1" if key == "m" else None)
        if value is None or not NUMBER.match(value):
            fail(f"{where}: unparsed {key}={value}")
        values[key] = float(value)
    if not 0.05 <= values["l"] <= 100 or not 0.05 <= values["w"] <= 1000:
        fail(f"{where}: w={values['w']} l={values['l']} are not in um")
    return values["w"] * values["l"] * values["m"] * scale * scale


class Netlist:
    def __init__(self, subckts, kit):
        self.subckts = subckts
        self.kit = kit
        self.scale = kit.scale()
        self.memo = {}

    # Gate area behind a subcircuit port
    def port_area(self, name, port):
        key = (name, port)
        if key in self.memo:
            return self.memo[key]
        subckt = self.subckts[name]
        net = subckt["ports"][port]
        area = 0.0
        count = 0
        for where, words in subckt["lines"]:
            nodes, model, params = split_instance(where, words)
            if net not in nodes:
                continue
            if model in self.subckts:
                for index, node in enumerate(nodes):
                    if node == net:
                        child_area, child_count = self.port_area(model, index)
                        area += child_area
                        count += child_count
            elif nodes[self.kit.gate_port(model)] == net:
                area += device_area(where, params, self.scale)
                count += 1
        self.memo[key] = (area, count)
        return area, count

    # Every line of every subcircuit is checked first, so a bad line fails
    # even where no input pin reaches it
    def check_all(self):
        for subckt in self.subckts.values():
            for where, words in subckt["lines"]:
                if words[0][0] != "x":
                    fail(f"{where}: unparsed device line: {' '.join(words)}")
                nodes, model, params = split_instance(where, words)
                if model in self.subckts:
                    ports = self.subckts[model]["ports"]
                    if len(nodes) != len(ports):
                        fail(f"{where}: {len(nodes)} nodes for the {len(ports)} ports of {model}")
                    continue
                if self.kit.gate_port(model) is None:
                    fail(f"{where}: subcircuit {model} is defined neither in the netlist nor in the kit")
                device_area(where, params, self.scale)


def lef_inputs(path):
    pins = []
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:3] == ["DIRECTION", "INPUT", ";"] and pin:
                pins.append(pin)
    return pins


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Gate area behind each SRAM input pin")
    parser.add_argument("netlist")
    parser.add_argument("lef")
    parser.add_argument("--kit", default="/opt/pdk/sky130A")
    parser.add_argument("--cell", default="sky130_sram_1kbyte_1rw1r_32x256_8")
    parser.add_argument("--plant", choices=sorted(PLANTS))
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.plant:
        planted = PLANTS[args.plant][1](text)
        if planted == text:
            fail(f"planted fault {args.plant} changed nothing")
        text = planted
        print(f"# planted fault: {PLANTS[args.plant][0]}")

    subckts = read_subckts(text, args.netlist)
    top = args.cell.lower()
    if top not in subckts:
        fail(f"{args.netlist} does not define {args.cell}")
    netlist = Netlist(subckts, Kit(args.kit))
    netlist.check_all()

    pins = lef_inputs(args.lef)
    if not pins:
        fail(f"{args.lef} has no input pins")

    print(f"# {args.cell} gate area per input pin, um2 (W x L x m at .option scale={netlist.scale}u)")
    print(f"# generated by scripts/sram_gate_area.py from {args.netlist}")
    for path in sorted(netlist.kit.files):
        print(f"# kit device file {path}")

    classes = defaultdict(list)
    unwired = []
    for pin in pins:
        if pin.lower() not in subckts[top]["ports"]:
            fail(f"LEF input {pin} is not a port of {args.cell}")
        area, count = netlist.port_area(top, subckts[top]["ports"].index(pin.lower()))
        print(f"pin    {pin:<12} {area:8.4f}  {count:3d} gates")
        if count == 0:
            unwired.append(pin)
        classes[pin.split("[")[0]].append(area)

    print("#      class        smallest  largest   count")
    for name, areas in classes.items():
        print(f"class  {name:<12} {min(areas):8.4f}  {max(areas):8.4f}  {len(areas):3d} pins")

    if unwired:
        fail(f"no gate behind {', '.join(unwired)}")


if __name__ == "__main__":
    main()
