#!/usr/bin/env python3
# Scan input reach

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def say(text):
    print(f"scan inputs: {text}", flush=True)


def fail(text):
    say(text)
    print("SCAN INPUTS FAIL")
    sys.exit(1)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_module(path, module):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {module} in {path}")
    return match.group(1)


def port_directions(body):
    directions = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = [int(value) for value in width.strip("[]").split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    directions[f"{name}[{bit}]"] = kind
            else:
                directions[name] = kind
    return directions


def read_netlist(body):
    aliases = {}

    def find(net):
        while aliases.get(net, net) != net:
            net = aliases[net]
        return net

    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            left, right = find(clean(assign.group(1))), find(clean(assign.group(2)))
            if left != right:
                aliases[left] = right
            continue
        cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not cell or cell.group(1) in {"input", "output", "wire", "module"}:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", cell.group(3)):
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit:
                        pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = clean(net)
        instances.append((cell.group(1), clean(cell.group(2)), pins))
    return instances, find


def main():
    parser = argparse.ArgumentParser(description="Check that scan inputs reach only scan multiplexer inputs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", help="hardened block under the top, as MODULE=NETLIST")
    arguments = parser.parse_args()

    body = read_module(arguments.netlist, arguments.top)
    directions = port_directions(body)
    block_name = None
    block_directions = {}
    if arguments.block:
        block_name, block_netlist = arguments.block.split("=", 1)
        block_directions = port_directions(read_module(block_netlist, block_name))
    instances, find = read_netlist(body)
    say(f"{len(instances)} instances in {arguments.top} from {arguments.netlist}")

    # Drivers and loads of each net
    drivers = {}
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            net = find(net)
            if cell == block_name:
                output = block_directions.get(pin) == "output" or block_directions.get(re.sub(r"\[\d+\]$", "", pin)) == "output"
            else:
                output = pin in OUTPUT_PINS
            if output:
                drivers[net] = (cell, name, pin, pins)
            else:
                loads.setdefault(net, []).append((cell, name, pin, pins))
    for port, kind in directions.items():
        if kind == "input":
            drivers[find(port)] = ("port", port, port, {})

    # Trace a select net back through buffers and inverters to a port
    def select_source(net):
        inversions = 0
        for _ in range(100):
            driver = drivers.get(find(net))
            if driver is None:
                return None, inversions
            cell, name, pin, pins = driver
            if cell == "port":
                return name, inversions
            if cell.startswith("BUF") or cell.startswith("INV") or cell.startswith("HB"):
                inversions += cell.startswith("INV")
                net = pins.get("A")
                if net is None:
                    return None, inversions
                continue
            return f"{cell} {name}/{pin}", inversions
        return None, inversions

    # Walk forward from each scan input
    scan_inputs = sorted((port for port, kind in directions.items() if kind == "input" and port.startswith("scan_in")),
                         key=lambda port: int(re.search(r"\d+", port).group()))
    if not scan_inputs:
        fail(f"no scan_in port on {arguments.top}")
    bad = []
    reached = 0
    for port in scan_inputs:
        before = reached
        frontier = [find(port)]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in directions and directions[net] == "output":
                bad.append(f"{port} reaches output port {net}")
            for cell, name, pin, pins in loads.get(net, []):
                if cell.startswith("BUF") or cell.startswith("INV") or cell.startswith("HB"):
                    if "Y" in pins:
                        frontier.append(find(pins["Y"]))
                elif cell.startswith("SDF") and pin == "SI":
                    source, inversions = select_source(pins.get("SE", ""))
                    if source != "scan_en" or inversions % 2:
                        bad.append(f"{port} reaches {name}/SI, whose SE comes from {source} with {inversions} inversions")
                    else:
                        reached += 1
                elif cell == block_name and pin.startswith("scan_in"):
                    source, inversions = select_source(pins.get("scan_en", ""))
                    if source != "scan_en" or inversions % 2:
                        bad.append(f"{port} reaches {name}/{pin}, whose scan_en comes from {source} with {inversions} inversions")
                    else:
                        reached += 1
                else:
                    bad.append(f"{port} reaches {cell} {name}/{pin}")
        if reached == before:
            bad.append(f"{port} reaches no scan multiplexer input")
    for line in bad[:20]:
        say(line)
    if bad:
        fail(f"{len(bad)} loads of the scan inputs are not scan multiplexer inputs selected by scan_en")
    say(f"{len(scan_inputs)} scan inputs reach {reached} scan multiplexer inputs, each selected by scan_en")
    print("SCAN INPUTS PASS")


if __name__ == "__main__":
    main()
