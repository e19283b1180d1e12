# Hold-buffer chains of a routed netlist
#
# Usage: python3 scripts/hold_chains.py NETLIST.v
# Reads the flat netlist that the flow writes, finds the cells that hold
# repair added (instances named hold*), follows each chain to the pins that
# its last buffer drives and counts those pins by module and pin name, and
# each chain's start by what drives it (a port or a cell), and the hold
# buffers by class of their chain's start: request inputs (ports req*), AHB
# inputs (ports ahb_*), other ports, station hops (driven by a station, the
# west request or the east response register) and other cells. Prints
# tables; exits 1 when the netlist can't be read or holds no hold buffer.
import collections
import re
import sys


def fail(message):
    print(f"hold_chains: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("give one netlist")
try:
    with open(sys.argv[1]) as handle:
        text = handle.read()
except OSError as error:
    fail(f"can't read {sys.argv[1]}: {error}")

# one instance: CELL NAME ( .PIN(NET), ... );
instances = re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S)
if not instances:
    fail(f"no instance read from {sys.argv[1]}")
outputs = ("Y", "Q", "QN", "CON", "SN", "GCLK")
cells = {}
loads = collections.defaultdict(list)
driver = {}
for cell, name, body in instances:
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells[name] = (cell, pins)
    for pin, net in pins.items():
        if pin in outputs:
            driver[net] = name
        else:
            loads[net].append((name, pin))
hold = {name for name in cells if name.startswith("hold")}
if not hold:
    fail("no hold buffer (no instance named hold*)")


# module of an instance: its first name part, such as u_req_west
def module(name):
    match = re.match(r"\\?(u_[a-z_]+)", name)
    return match.group(1) if match else "(top)"


ends = collections.Counter()
starts = collections.Counter()
chains = 0
for name in hold:
    cell, pins = cells[name]
    # a chain's start: a hold buffer not driven by another
    source = pins.get("A", "")
    if driver.get(source) not in hold:
        chains += 1
        starts["port" if source not in driver else module(driver[source])] += 1
    # a chain's end: the pins that a hold buffer drives outside its chain
    for load, pin in loads.get(pins.get("Y", ""), []):
        if load not in hold:
            ends[(module(load), pin)] += 1

print(f"hold_chains: {len(hold)} hold buffers in {chains} chains, {sum(ends.values())} pins at their ends")
print("hold_chains: ends by module and pin")
for (name, pin), count in ends.most_common():
    print(f"  {count:6d}  {name}.{pin}")
print("hold_chains: starts by driver (port, or the module of the driving cell)")
for name, count in starts.most_common():
    print(f"  {count:6d}  {name}")


# each hold buffer by the class of its chain's start
def chain_start(name):
    seen = set()
    while name in hold and name not in seen:
        seen.add(name)
        source = cells[name][1].get("A", "")
        if driver.get(source) in hold:
            name = driver[source]
        else:
            return source
    fail(f"hold chain through {name} has no start")


classes = collections.Counter()
masters = collections.Counter()
for name in hold:
    masters[cells[name][0]] += 1
    source = chain_start(name)
    # an input that meets logic enters through a buffer named after its port
    port = None
    if source not in driver:
        port = source.lstrip("\\")
    elif driver[source].startswith("port_buffer_"):
        port = driver[source][len("port_buffer_"):]
    if port is not None:
        if port.startswith("req"):
            classes["request inputs"] += 1
        elif port.startswith("ahb_"):
            classes["AHB inputs"] += 1
        else:
            classes["other ports"] += 1
    elif re.match(r"\\?u_(req|rsp|update)_(station\d*|west|east)\.", driver[source]):
        classes["station hops"] += 1
    else:
        classes["other cells"] += 1
print("hold_chains: hold buffers by class of their chain's start")
for name in ("request inputs", "AHB inputs", "other ports", "station hops", "other cells"):
    print(f"  {classes[name]:6d}  {name}")
print("hold_chains: hold buffers by cell")
for name, count in masters.most_common():
    print(f"  {count:6d}  {name}")
