# Scan chain trace

import argparse
import json
import re
import sys

# Cells that a shift path may pass through, with their inversion. Any
# other cell between two scan flops fails the trace.
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp\d+)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_\w+$")
OUTPUT_PINS = ("QN", "Q", "Y", "GCLK", "L", "H", "CON", "SN")
PHYSICAL = re.compile(r"^(FILLER\w*|TAPCELL\w*|DECAP\w*)_ASAP7_75t_\w+$")


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


# read a flat netlist
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
            if not statement:
                continue
        if statement.startswith("module"):
            name = plain(statement.split()[1].split("(")[0])
            module = {"ports": {}, "order": [], "instances": {}, "assigns": {}}
            modules[name] = module
            continue
        if module is None:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            direction, high, low, names = match.groups()
            for port in names.split(","):
                port = plain(port)
                module["ports"][port] = (direction, int(high) if high else None, int(low) if low else None)
                module["order"].append(port)
        elif keyword in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            module["assigns"][plain(left)] = plain(right)
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"{path}: cannot parse '{statement[:80]}'")
            master, name, body = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body.strip(), re.S):
                pins[pin] = plain(net)
            module["instances"][plain(name)] = (master, pins)
    return modules


# net of a port bit as the netlist writes it
def port_net(port, bit):
    return port if bit is None else f"{port}[{bit}]"


class Level:
    """One level's netlist, with a driver table for tracing back."""

    def __init__(self, modules, top):
        if top not in modules:
            fail(f"module {top} not found in the netlist")
        self.name = top
        self.module = modules[top]
        self.drivers = {}
        for instance, (master, pins) in self.module["instances"].items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (instance, pin)
        self.assigns = self.module["assigns"]

    def driver(self, net):
        seen = 0
        while net in self.assigns and net not in self.drivers:
            net = self.assigns[net]
            seen += 1
            if seen > 100:
                fail(f"assign loop at {net}")
        return net, self.drivers.get(net)


# bus pins of submodule instances appear as .scan_out(bus) or bit by bit
def expand_instance_pins(modules, level):
    for instance, (master, pins) in level.module["instances"].items():
        if master not in modules:
            continue
        for pin, net in list(pins.items()):
            direction, high, low = modules[master]["ports"].get(pin, (None, None, None))
            if high is None:
                continue
            bits = [net]
            if net.startswith("{"):
                bits = [plain(part) for part in net.strip("{}").split(",")]
            elif not re.search(r"\[\d+\]$", net):
                bits = [f"{net}[{index}]" for index in range(high, low - 1, -1)]
            for offset, bit_net in enumerate(bits):
                index = high - offset
                pins[f"{pin}[{index}]"] = bit_net
                if direction == "output":
                    level.drivers[bit_net] = (instance, f"{pin}[{index}]")


# trace one chain back from its output port
def trace(level, chain, partitions):
    tail = port_net("scan_out", chain)
    net, driver = level.driver(tail)
    flops = []
    inverters = 0
    segments = []
    length = 0
    head = f"scan_in[{chain}]"
    steps = 0
    while True:
        steps += 1
        if steps > 1000000:
            fail(f"chain {chain} does not end")
        if net == head:
            break
        if driver is None:
            fail(f"chain {chain}: net {net} has no driver and is not {head}")
        instance, pin = driver
        master, pins = level.module["instances"][instance]
        if SCAN_FLOP.match(master):
            flops.append(instance)
            inverters += 1
            net = pins.get("SI")
        elif BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            inverters += 1
            net = pins.get("A")
        elif master in partitions:
            bit = int(re.match(r"scan_out\[(\d+)\]$", pin).group(1))
            inner = partitions[master][bit]
            segments.append((instance, bit))
            length += inner["length"]
            inverters += inner["parity"]
            net = pins.get(f"scan_in[{bit}]")
        else:
            fail(f"chain {chain}: cell {master} ({instance}) on the shift path")
        if net is None:
            fail(f"chain {chain}: open shift input at {instance}")
        net, driver = level.driver(net)
    flops.reverse()
    return {"length": length + len(flops), "parity": inverters % 2, "flops": flops,
            "partitions": list(reversed(segments))}


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write the shift bench inputs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the level")
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--partition", action="append", default=[],
                        help="MODULE:NETLIST of a hardened partition")
    parser.add_argument("--out", required=True, help="folder for the netlist copy and bench include")
    arguments = parser.parse_args()

    # partitions first, each traced on its own
    partitions = {}
    netlists = []
    for item in arguments.partition:
        module_name, path = item.split(":", 1)
        print(f"scan: reading partition {module_name} from {path}")
        modules = read_netlist(path)
        level = Level(modules, module_name)
        width = level.module["ports"]["scan_out"]
        chains = {}
        for bit in range(width[2], width[1] + 1):
            chains[bit] = trace(level, bit, {})
            print(f"scan: {module_name} chain {bit}: {chains[bit]['length']} flops, "
                  f"{'inverting' if chains[bit]['parity'] else 'not inverting'}")
        partitions[module_name] = chains
        netlists.append((path, modules))

    # the level itself
    print(f"scan: reading {arguments.top} from {arguments.netlist}")
    modules = read_netlist(arguments.netlist)
    level = Level(modules, arguments.top)
    partition_modules = {}
    for path, found in netlists:
        partition_modules.update(found)
    expand_instance_pins(partition_modules, level)
    ports = level.module["ports"]
    if "scan_out" not in ports or "scan_in" not in ports:
        fail(f"{arguments.top} has no scan_in or scan_out port")
    chain_count = ports["scan_out"][1] - ports["scan_out"][2] + 1
    traced = {chain: trace(level, chain, partitions) for chain in range(chain_count)}

    # every scan flop on exactly one chain
    scan_flops = {name for name, (master, pins) in level.module["instances"].items() if SCAN_FLOP.match(master)}
    on_chains = [flop for chain in traced.values() for flop in chain["flops"]]
    if len(on_chains) != len(set(on_chains)):
        fail("a scan flop lies on two chains")
    missing = scan_flops - set(on_chains)
    print(f"scan: {len(on_chains)} of {len(scan_flops)} scan flops of {arguments.top} lie on its chains")
    if missing:
        fail(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")

    # the stitch record against the netlist
    try:
        lines = [line.rstrip("\n").split("\t") for line in open(arguments.chains)]
    except OSError as error:
        fail(f"cannot read {arguments.chains}: {error}")
    header = lines[0]
    records = {int(row[0]): dict(zip(header, row)) for row in lines[1:] if row and row[0]}
    if sorted(records) != list(range(chain_count)):
        fail(f"{arguments.chains} lists chains {sorted(records)}, the netlist has {chain_count}")
    for chain, result in traced.items():
        record = records[chain]
        flops = result["flops"]
        if int(record["flops"]) != len(flops):
            fail(f"chain {chain}: stitch record has {record['flops']} flops, netlist has {len(flops)}")
        if flops and (plain(record["first"]) != flops[0] or plain(record["last"]) != flops[-1]):
            fail(f"chain {chain}: stitch record runs {plain(record['first'])} to {plain(record['last'])}, "
                 f"netlist runs {flops[0]} to {flops[-1]}")
        if "/" in record["head"]:
            instance, bit = re.match(r"(.+)/scan_out\[(\d+)\]$", record["head"]).groups()
            feeding = result["partitions"][-1] if result["partitions"] else None
            if feeding != (instance, int(bit)):
                fail(f"chain {chain}: stitch record starts at {record['head']}, netlist at {feeding}")
        through = " ".join(f"{name}.{bit}" for name, bit in result["partitions"])
        print(f"scan: chain {chain}: {result['length']} flops, "
              f"{'inverting' if result['parity'] else 'not inverting'}"
              f"{', through ' + through if through else ''}, {len(flops)} at this level, matches the stitch record")

    # clock and reset ports from the design description
    design = json.load(open(arguments.design))
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + design.get("more_resets", [])

    # bench include: chain data and the device under test
    with open(f"{arguments.out}/scan_chains.vh", "w") as out:
        out.write("// Generated by tests/scan/scan_chains.py from the netlist; do not edit\n")
        out.write(f"localparam CHAINS = {chain_count};\n")
        lengths = ", ".join(f"32'd{traced[chain]['length']}" for chain in reversed(range(chain_count)))
        parities = "".join(str(traced[chain]["parity"]) for chain in reversed(range(chain_count)))
        out.write(f"localparam [32*CHAINS-1:0] LENGTHS = {{{lengths}}};\n")
        out.write(f"localparam [CHAINS-1:0] PARITIES = {chain_count}'b{parities};\n")
        out.write(f"localparam integer LONGEST = {max(chain['length'] for chain in traced.values())};\n")
    with open(f"{arguments.out}/scan_dut.vh", "w") as out:
        out.write("// Generated by tests/scan/scan_chains.py from the netlist; do not edit\n")
        connections = []
        for port in level.module["order"]:
            direction, high, low = ports[port]
            width = 1 if high is None else high - low + 1
            if port in clocks:
                value = "clk"
            elif port == "scan_en":
                value = "1'b1"
            elif port == "scan_in":
                value = "scan_in"
            elif port == "scan_out":
                value = "scan_out"
            elif direction == "input":
                reset = [r for r in resets if r["port"] == port]
                inactive = 1 if reset and reset[0]["active"] == "low" else 0
                value = f"{{{width}{{1'b{inactive}}}}}"
            else:
                value = ""
            connections.append(f"    .{port}({value})")
        out.write(f"{arguments.top} dut (\n" + ",\n".join(connections) + "\n);\n")

    # netlist copies without the physical-only cells, which have no model
    for index, path in enumerate([arguments.netlist] + [path for path, _ in netlists]):
        kept = []
        removed = 0
        for line in open(path):
            parts = line.split()
            if len(parts) >= 2 and PHYSICAL.match(parts[0]) and line.rstrip().endswith("();"):
                removed += 1
                continue
            kept.append(line)
        name = f"{arguments.out}/netlist_{index}.v"
        with open(name, "w") as out:
            out.writelines(kept)
        print(f"scan: wrote {name} without {removed} physical-only cells")


if __name__ == "__main__":
    main()
