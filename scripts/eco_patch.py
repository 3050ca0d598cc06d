#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py  Functional patch of a routed database, as odb edits
# ----------------------------------------------------------------------------
# Run as: openroad -python -no_init -exit -threads 1 eco_patch.py ARGS
import argparse
import math
import random
import re
import sys
from collections import defaultdict

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--routed", required=True, help="routed database of the frozen design")
parser.add_argument("--frozen", required=True, help="synthesized database of the frozen RTL")
parser.add_argument("--patched", required=True, help="synthesized database of the patched RTL")
parser.add_argument("--liberty", required=True, help="Liberty file with the cells' functions")
parser.add_argument("--chains", required=True, help="scan chains by clock port, as clk:16,17,18 ring_clk:19")
parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
parser.add_argument("--edits", required=True, help="Tcl file of odb edits to write")
args = parser.parse_args()

sys.setrecursionlimit(100000)

FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|clkbuf)")
DIODE = re.compile(r"^sg13g2_antenna")
FANOUT = 8
CLOCK_BUFFER = "sg13g2_buf_8"
BITS = 1 << 16
MASK = (1 << BITS) - 1


def fail(message):
    print(f"eco_patch.py: FAIL {message}")
    sys.exit(1)


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    return database, database.getChip().getBlock()


def master_of(inst):
    return inst.getMaster().getName()


def is_state(inst):
    name = master_of(inst)
    return bool(FLOP.match(name) or CLOCK_GATE.match(name)) or inst.getMaster().isBlock()


def signal_terms(inst):
    return [term for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND")]


def input_terms(inst):
    return [term for term in signal_terms(inst) if term.isInputSignal()]


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    return None


def load_count(net):
    terms = [term for term in net.getITerms() if term.isInputSignal() and not DIODE.match(master_of(term.getInst()))]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return len(terms) + len(ports)


def function_class(master):
    return re.sub(r"_\d+$", "", master)


def tcl(name):
    if "{" in name or "}" in name:
        fail(f"name {name} cannot be quoted in braces")
    return "{" + name + "}"


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
functions = {}
cell = None
pin = None
with open(args.liberty) as handle:
    for line in handle:
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell:
            text = match.group(1)
            if re.search(r"[^\w\s!*+^()]", text):
                fail(f"unread function {text} of {cell}/{pin}")
            python = text.replace("!", "~").replace("*", "&").replace("+", "|")
            python = re.sub(r"\b0\b", "0", re.sub(r"\b1\b", "MASK", python))
            functions[(cell, pin)] = compile(python, f"{cell}/{pin}", "eval")


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------
# Register outputs, macro outputs and ports are cut points with random
# values, shared by name between the netlists, so that two nets of equal
# value compute one function with near certainty. Sign-off's equivalence
# check proves the result.
# Quarters of the bits are drawn with a one density of 1/2, 1/8, 7/8 and
# 1/32, so that conditions on wide words are met too. Two independent draws
# are kept, and a net counts as equal to another only if both agree.
class Draws:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.values = {}

    def __call__(self, key):
        if key not in self.values:
            words = [self.random.getrandbits(BITS // 4) for _ in range(5)]
            sparse = words[0] & words[1] & words[2]
            dense = words[0] | words[1] | words[2]
            rare = sparse & words[3] & words[4]
            quarter = BITS // 4
            self.values[key] = (words[0] | sparse << quarter | dense << (2 * quarter) | rare << (3 * quarter)) & MASK
        return self.values[key]


cut = Draws(1)
check_cut = Draws(2)


class Simulation:
    def __init__(self, block, draws):
        self.block = block
        self.draws = draws
        self.values = {}

    def of(self, net):
        if net is None:
            return 0
        name = net.getName()
        if name in self.values:
            return self.values[name]
        self.values[name] = None
        source = driver(net)
        if source is None:
            value = 0
        elif isinstance(source, odb.dbBTerm):
            value = self.draws("port:" + source.getName())
        else:
            inst = source.getInst()
            output = source.getMTerm().getName()
            if is_state(inst):
                value = self.draws("state:" + inst.getName() + "/" + output)
            else:
                code = functions.get((master_of(inst), output))
                if code is None:
                    fail(f"no function for {master_of(inst)}/{output} ({inst.getName()})")
                pins = {term.getMTerm().getName(): self.of(term.getNet()) for term in input_terms(inst)}
                pins["MASK"] = MASK
                value = eval(code, {}, pins) & MASK
        if self.values[name] is not None:
            fail(f"combinational loop through {name}")
        self.values[name] = value
        return value


frozen_db, frozen = load(args.frozen)
patched_db, patched = load(args.patched)
routed_db, routed = load(args.routed)
frozen_values = Simulation(frozen, cut)
patched_values = Simulation(patched, cut)
routed_values = Simulation(routed, cut)
frozen_check = Simulation(frozen, check_cut)
patched_check = Simulation(patched, check_cut)
routed_check = Simulation(routed, check_cut)

# ----------------------------------------------------------------------------
# Changed endpoints
# ----------------------------------------------------------------------------
# Every input pin of a register, clock gate or macro, and every output port,
# whose value differs between the frozen and the patched netlist
def endpoints(block, simulation):
    found = {}
    for inst in block.getInsts():
        if is_state(inst):
            for term in input_terms(inst):
                found[(inst.getName(), term.getMTerm().getName())] = simulation.of(term.getNet())
    for bterm in block.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found[("port", bterm.getName())] = simulation.of(bterm.getNet())
    return found


# A patched net that reads a new register, clock gate or port can equal no
# old net, whatever the draws say: a difference under a rare condition would
# otherwise pass for equality.
new_memo = {}


def reads_new(net):
    if net is None:
        return False
    name = net.getName()
    if name in new_memo:
        return new_memo[name]
    new_memo[name] = False
    source = driver(net)
    if source is None:
        result = False
    elif isinstance(source, odb.dbBTerm):
        result = frozen.findBTerm(source.getName()) is None
    else:
        inst = source.getInst()
        if is_state(inst):
            result = frozen.findInst(inst.getName()) is None
        else:
            result = any(reads_new(term.getNet()) for term in input_terms(inst))
    new_memo[name] = result
    return result


frozen_ends = endpoints(frozen, frozen_values)
patched_ends = endpoints(patched, patched_values)
frozen_check_ends = endpoints(frozen, frozen_check)
patched_check_ends = endpoints(patched, patched_check)
if set(frozen_ends) - set(patched_ends):
    fail(f"the patch removes endpoints: {sorted(set(frozen_ends) - set(patched_ends))[:5]}")

new_states = sorted({end[0] for end in patched_ends if end[0] != "port" and frozen.findInst(end[0]) is None})
def reads_new_at(end):
    if end[0] == "port":
        return reads_new(patched.findBTerm(end[1]).getNet())
    return reads_new(patched.findInst(end[0]).findITerm(end[1]).getNet())


changed = sorted(end for end, value in patched_ends.items()
                 if end[0] not in new_states and (frozen_ends[end] != value or reads_new_at(end)
                                                  or frozen_check_ends[end] != patched_check_ends[end]))
for end in changed:
    if end[0] == "port" or routed.findInst(end[0]) is None:
        fail(f"changed endpoint {end} is no register pin of the routed design")

# The routed design must compute what the frozen netlist computes
for end in changed:
    routed_term = routed.findInst(end[0]).findITerm(end[1])
    if routed_values.of(routed_term.getNet()) != frozen_ends[end] or \
            routed_check.of(routed_term.getNet()) != frozen_check_ends[end]:
        fail(f"routed {end[0]}/{end[1]} differs from the frozen netlist")

# ----------------------------------------------------------------------------
# Routed nets by value
# ----------------------------------------------------------------------------
# Clock nets are left out, since clock pins get a leaf of their own tree.
CLOCK_PINS = {"CLK", "clk", "A_CLK", "B_CLK"}
clock_nets = set()
for inst in routed.getInsts():
    for term in input_terms(inst):
        if term.getMTerm().getName() in CLOCK_PINS and term.getNet() is not None:
            clock_nets.add(term.getNet().getName())
# So are the buffered ways from the chains' last flops to the scan ports,
# since the stitching below rewires them
scan_nets = set()
for bterm in routed.getBTerms():
    if not bterm.getName().startswith("scan_out") or bterm.getNet() is None:
        continue
    net = bterm.getNet()
    while isinstance(driver(net), odb.dbITerm) and not is_state(driver(net).getInst()):
        scan_nets.add(net.getName())
        net = input_terms(driver(net).getInst())[0].getNet()
by_value = defaultdict(list)
for net in routed.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getName() in clock_nets or net.getName() in scan_nets:
        continue
    # A port meets only its own buffer
    if net.getBTerms():
        continue
    if driver(net) is None:
        continue
    by_value[routed_values.of(net)].append(net)


def place_of(object_):
    box = object_.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def nearest(nets, near):
    def distance(net):
        if near is None:
            return 0
        source = driver(net)
        x, y = place_of(source.getInst() if isinstance(source, odb.dbITerm) else source)
        return abs(x - near[0]) + abs(y - near[1])
    free = [net for net in nets if load_count(net) + loaded[net.getName()] < FANOUT]
    pool = free if free else nets
    return min(pool, key=lambda net: (distance(net), load_count(net) + loaded[net.getName()]))


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
edits = []
added = []
loaded = defaultdict(int)
unloaded = defaultdict(int)
links = defaultdict(list)
patch_loads = defaultdict(list)
pin_nets = {}
names = {}
new_nets = {}
realized = {}
counter = [0]


def new_name(kind):
    counter[0] += 1
    return f"{args.prefix}_{kind}{counter[0]}"


def create_net(name):
    edits.append(f"set eco_net({name}) [odb::dbNet_create $block {tcl(name)}]")
    new_nets[name] = []
    return ("new", name)


def net_ref(net):
    return f"$eco_net({net[1]})" if net[0] == "new" else f"[$block findNet {tcl(net[1])}]"


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def connect(inst_ref, pin, net):
    edits.append(f"[{inst_ref} findITerm {pin}] connect {net_ref(net)}")
    links[inst_ref].append(net)
    pin_nets[(inst_ref, pin)] = net
    if pin not in OUTPUT_PINS:
        patch_loads[net].append((inst_ref, pin))
    if net[0] == "new":
        new_nets[net[1]].append((inst_ref, pin))
    else:
        loaded[net[1]] += 1


def create_inst(master, name, near=None):
    if routed_db.findMaster(master) is None:
        fail(f"no master {master} in the routed design")
    key = len(added)
    edits.append(f"set eco_inst({key}) [odb::dbInst_create $block [$db findMaster {master}] {tcl(name)}]")
    added.append([name, master, f"$eco_inst({key})"])
    names[f"$eco_inst({key})"] = name
    return f"$eco_inst({key})"


# Patched state cells: flops take the scan twin that the flow gives. The
# routed database keeps the module hierarchy, which a new cell does not
# join, so its name takes no hierarchy separator: a SPEF reader would look
# for it in a module instance.
state_refs = {}
state_names = {}
state_outputs = {}
for name in new_states:
    inst = patched.findInst(name)
    master = master_of(inst)
    if FLOP.match(master) and not master.startswith("sg13g2_s"):
        master = master.replace("sg13g2_", "sg13g2_s", 1)
    state_refs[name] = create_inst(master, name.replace("/", "_"))
    state_names[state_refs[name]] = name
    for term in signal_terms(inst):
        if term.isOutputSignal() and term.getNet() is not None:
            output = create_net(new_name("net"))
            connect(state_refs[name], term.getMTerm().getName(), output)
            state_outputs[(name, term.getMTerm().getName())] = output


def room(net):
    return FANOUT - load_count(net) - loaded[net.getName()] + unloaded[net.getName()]


# An old net is reused only with room for two more loads, which the fanout
# pass below may need for its buffers; a full net's gate is copied instead
def equal_nets(net):
    check = patched_check.of(net)
    return [other for other in by_value.get(patched_values.of(net), [])
            if routed_check.of(other) == check and room(other) >= 2]


def realize(net, near=None):
    """A net of the routed design, old or new, with the value of a patched net."""
    name = net.getName()
    if name in realized:
        return realized[name]
    source = driver(net)
    if isinstance(source, odb.dbITerm) and (source.getInst().getName(), source.getMTerm().getName()) in state_outputs:
        result = state_outputs[(source.getInst().getName(), source.getMTerm().getName())]
    elif equal_nets(net) and not reads_new(net):
        result = ("old", nearest(equal_nets(net), near).getName())
    elif source is None or isinstance(source, odb.dbBTerm):
        fail(f"patched net {name} has no counterpart in the routed design")
    elif BUFFER.match(master_of(source.getInst())):
        result = realize(input_terms(source.getInst())[0].getNet(), near)
    else:
        inst = source.getInst()
        gate = create_inst(master_of(inst), new_name("cell"))
        for term in input_terms(inst):
            connect(gate, term.getMTerm().getName(), realize(term.getNet(), near))
        result = create_net(new_name("net"))
        connect(gate, source.getMTerm().getName(), result)
    realized[name] = result
    return result


# Changed pins of old registers
swept = []
for inst_name, pin in changed:
    term = patched.findInst(inst_name).findITerm(pin)
    target = realize(term.getNet())
    old = routed.findInst(inst_name).findITerm(pin).getNet()
    edits.append(f"[[$block findInst {tcl(inst_name)}] findITerm {pin}] disconnect")
    connect(f"[$block findInst {tcl(inst_name)}]", pin, target)
    swept.append(old)
    print(f"eco_patch.py: rewired {inst_name}/{pin}")

# Data pins of new cells; clock, reset and scan pins follow placement
LATE_PINS = {"CLK", "RESET_B", "SCE", "SCD"}
for name in new_states:
    for term in input_terms(patched.findInst(name)):
        if term.getMTerm().getName() not in LATE_PINS:
            connect(state_refs[name], term.getMTerm().getName(), realize(term.getNet()))

# ----------------------------------------------------------------------------
# Placement estimates
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells on its nets, old cells fixed
def anchor(net):
    if net[0] == "new":
        return None
    source = driver(routed.findNet(net[1]))
    return place_of(source.getInst() if isinstance(source, odb.dbITerm) else source)


members = defaultdict(list)
for inst_ref, nets in links.items():
    for net in nets:
        if net[0] == "new":
            members[net[1]].append(inst_ref)
places = {}
for _ in range(30):
    for inst_ref, nets in links.items():
        points = []
        for net in nets:
            point = anchor(net)
            if point is not None:
                points.append(point)
            else:
                points += [places[other] for other in members[net[1]] if other != inst_ref and other in places]
        if points:
            places[inst_ref] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
unplaced = [inst_ref for inst_ref in links if inst_ref not in places]
if unplaced:
    fail(f"no placement estimate for {unplaced[:5]}")

# ----------------------------------------------------------------------------
# Clock, reset and scan enable of new cells
# ----------------------------------------------------------------------------
def clock_root(net):
    source = driver(net)
    if source is None:
        fail(f"undriven clock net {net.getName()}")
    if isinstance(source, odb.dbBTerm):
        return ("port", source.getName())
    inst = source.getInst()
    if BUFFER.match(master_of(inst)):
        return clock_root(input_terms(inst)[0].getNet())
    return ("gate", inst.getName())


def domain(net):
    root = clock_root(net)
    while root[0] == "gate":
        root = clock_root(patched.findInst(root[1]).findITerm("CLK").getNet())
    return root[1]


# Routed clock nets of old cells, by the patched clock root that drives them
leaves = defaultdict(list)
for inst in patched.getInsts():
    if not is_state(inst) or inst.getName() in new_states:
        continue
    term = inst.findITerm("CLK")
    if term is None or term.getNet() is None:
        continue
    routed_net = routed.findInst(inst.getName()).findITerm("CLK").getNet()
    leaves[(clock_root(term.getNet()), function_class(master_of(inst))[:13])].append(routed_net)

scan_enable = [net for net in by_value[cut("port:scan_en")] if routed_check.of(net) == check_cut("port:scan_en")]
gated = defaultdict(list)
roots = {}
flops_by_domain = defaultdict(list)
for name in new_states:
    inst = patched.findInst(name)
    ref = state_refs[name]
    near = places[ref]
    clock = inst.findITerm("CLK").getNet()
    root = clock_root(clock)
    roots[ref] = root
    if root[0] == "gate" and root[1] in new_states:
        gated[root[1]].append(ref)
    else:
        candidates = leaves.get((root, function_class(master_of(inst))[:13])) or \
            [net for (key, _), nets in leaves.items() if key == root for net in nets]
        if not candidates:
            fail(f"no clock leaf for {name} on {root}")
        connect(ref, "CLK", ("old", nearest(candidates, near).getName()))
    if inst.findITerm("RESET_B") is not None:
        connect(ref, "RESET_B", realize(inst.findITerm("RESET_B").getNet(), near))
    connect(ref, "SCE", ("old", nearest(scan_enable, near).getName()))
    if FLOP.match(master_of(inst)):
        flops_by_domain[domain(clock)].append(ref)

# A new clock gate drives at most FANOUT registers. Beyond that it is cloned,
# one clone a group of registers by location, so that no weak gate drives a
# long net: clones share the gate's clock, enable and test enable. Each
# drives its registers through one clock buffer, as the tree's leaves do,
# since a gate alone gives their clock pins over twice the slew limit.
for gate, sinks in sorted(gated.items()):
    gate_ref = state_refs[gate]
    groups = math.ceil(len(sinks) / FANOUT)
    ordered = sorted(sinks, key=lambda ref: places[ref])
    for index in range(groups):
        group = ordered[index * len(ordered) // groups:(index + 1) * len(ordered) // groups]
        if index == 0:
            clone = gate_ref
            output = state_outputs[(gate, "GCLK")]
        else:
            clone = create_inst(master_of(patched.findInst(gate)), f"{names[gate_ref]}_clone{index}")
            for pin in ("CLK", "GATE", "SCE"):
                connect(clone, pin, pin_nets[(gate_ref, pin)])
            output = create_net(new_name("clknet"))
            connect(clone, "GCLK", output)
        buffer = create_inst(CLOCK_BUFFER, new_name("clkbuf"))
        connect(buffer, "A", output)
        leaf = create_net(new_name("clknet"))
        connect(buffer, "X", leaf)
        for sink in group:
            connect(sink, "CLK", leaf)
        places[clone] = (sum(places[ref][0] for ref in group) // len(group),
                         sum(places[ref][1] for ref in group) // len(group))
        places[buffer] = places[clone]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# New flops of a domain go into one of its chains, between the two
# neighbouring chain flops nearest to them, in nearest-neighbour order. The
# chain's ends and ports stay as they are.
chains = {}
for entry in args.chains.split():
    clock, indexes = entry.split(":")
    chains[clock] = [int(index) for index in indexes.split(",")]


def chain_flops(index):
    """The flops of a chain from its scan port back, each with its scan input's net."""
    port = routed.findBTerm(f"scan_out[{index}]")
    if port is None:
        fail(f"no port scan_out[{index}]")
    members = []
    net = port.getNet()
    while True:
        source = driver(net)
        while isinstance(source, odb.dbITerm) and not FLOP.match(master_of(source.getInst())):
            if not BUFFER.match(master_of(source.getInst())) and not master_of(source.getInst()).startswith("sg13g2_inv"):
                fail(f"chain {index} passes {master_of(source.getInst())} {source.getInst().getName()}")
            net = input_terms(source.getInst())[0].getNet()
            source = driver(net)
        if not isinstance(source, odb.dbITerm):
            return members
        members.append(source.getInst())
        net = source.getInst().findITerm("SCD").getNet()


stitched = []
for clock, refs in sorted(flops_by_domain.items()):
    if clock not in chains:
        fail(f"no scan chain of domain {clock}")
    center = (sum(places[ref][0] for ref in refs) // len(refs), sum(places[ref][1] for ref in refs) // len(refs))
    best = None
    for index in chains[clock]:
        members = chain_flops(index)
        for following, first in zip(members, members[1:]):
            x, y = place_of(first)
            distance = abs(x - center[0]) + abs(y - center[1])
            if best is None or distance < best[0]:
                best = (distance, index, first, following, len(members))
    _, index, first, following, length = best
    # Flops behind one clock gate follow each other, so that only the hops
    # between gates need hold delay
    order = []
    point = place_of(first)
    pool = list(refs)
    while pool:
        ref = min(pool, key=lambda candidate: (bool(order) and roots[candidate] != roots[order[-1]],
                                               abs(places[candidate][0] - point[0]) + abs(places[candidate][1] - point[1])))
        pool.remove(ref)
        order.append(ref)
        point = places[ref]
    previous = ("old", first.findITerm("Q").getNet().getName())
    for ref in order:
        connect(ref, "SCD", previous)
        previous = state_outputs[(state_names[ref], "Q")]
    old_scan = following.findITerm("SCD").getNet()
    edits.append(f"[[$block findInst {tcl(following.getName())}] findITerm SCD] disconnect")
    connect(f"[$block findInst {tcl(following.getName())}]", "SCD", previous)
    swept.append(old_scan)
    stitched.append((clock, index, first.getName(), following.getName(), len(order)))
    print(f"eco_patch.py: chain {index} ({clock}, {length} flops) takes {len(order)} flops between "
          f"{first.getName()} and {following.getName()}")

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------
# Where the patch's loads take a net over the fanout limit, they move to
# buffers beside them, and the net keeps its old loads and the buffers
def place_of_ref(inst_ref):
    if inst_ref in places:
        return places[inst_ref]
    return place_of(routed.findInst(re.search(r"findInst \{(.*)\}\]", inst_ref).group(1)))


for net, moved in list(patch_loads.items()):
    if net[0] == "old":
        kept = load_count(routed.findNet(net[1])) - unloaded[net[1]]
    else:
        kept = 0
    if kept + len(moved) <= FANOUT:
        continue
    if any(pin == "CLK" for _, pin in moved):
        fail(f"clock net {net[1]} would drive {kept + len(moved)} pins")
    buffers = math.ceil(len(moved) / FANOUT)
    if kept + buffers > FANOUT:
        fail(f"net {net[1]} keeps {kept} loads and has no room for {buffers} buffers")
    moved = sorted(moved, key=lambda load: place_of_ref(load[0]))
    for index in range(buffers):
        group = moved[index * len(moved) // buffers:(index + 1) * len(moved) // buffers]
        buffer = create_inst("sg13g2_buf_2", new_name("fanout"))
        connect(buffer, "A", net)
        branch = create_net(new_name("net"))
        connect(buffer, "X", branch)
        for inst_ref, pin in group:
            edits.append(f"[{inst_ref} findITerm {pin}] disconnect")
            connect(inst_ref, pin, branch)
        points = [place_of_ref(inst_ref) for inst_ref, _ in group]
        places[buffer] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    print(f"eco_patch.py: {net[1]} gives {len(moved)} new loads to {buffers} buffers beside its {kept} own")
# ----------------------------------------------------------------------------
# Dead cells
# ----------------------------------------------------------------------------
# The old cones of rewired pins lose their loads, and what drives nothing else
# is removed, back to registers and ports
removed = []
dead_nets = []
for net in swept:
    unloaded[net.getName()] += 1
work = list(swept)
while work:
    net = work.pop()
    if net.getName() in dead_nets:
        continue
    if load_count(net) + loaded[net.getName()] - unloaded[net.getName()] > 0 or net.getBTerms():
        continue
    source = driver(net)
    if not isinstance(source, odb.dbITerm):
        continue
    inst = source.getInst()
    if is_state(inst) or inst.getName() in removed:
        continue
    outputs = [term.getNet() for term in signal_terms(inst) if term.isOutputSignal() and term.getNet() is not None]
    if any(load_count(other) + loaded[other.getName()] - unloaded[other.getName()] > 0 for other in outputs):
        continue
    removed.append(inst.getName())
    for other in outputs:
        dead_nets.append(other.getName())
        for term in other.getITerms():
            if DIODE.match(master_of(term.getInst())) and term.getInst().getName() not in removed:
                removed.append(term.getInst().getName())
    for term in input_terms(inst):
        if term.getNet() is not None:
            unloaded[term.getNet().getName()] += 1
            work.append(term.getNet())

for name in removed:
    edits.append(f"odb::dbInst_destroy [$block findInst {tcl(name)}]")
for name in dead_nets:
    edits.append(f"odb::dbNet_destroy [$block findNet {tcl(name)}]")

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
with open(args.edits, "w") as handle:
    handle.write("# Generated by scripts/eco_patch.py\n")
    handle.write("set db [ord::get_db]\nset block [ord::get_db_block]\n")
    for line in edits:
        handle.write(line + "\n")
    for name, master, ref in added:
        x, y = places[ref]
        handle.write(f"{ref} setOrient R0\n{ref} setLocation {x} {y}\n{ref} setPlacementStatus PLACED\n")

masters = defaultdict(int)
for _, master, _ in added:
    masters[master] += 1
print(f"eco_patch.py: {len(changed)} pins rewired, {len(added)} cells added, {len(removed)} removed, "
      f"{len(new_nets)} nets added, {len(dead_nets)} removed")
print("eco_patch.py: added " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
for name in removed:
    print(f"eco_patch.py: removed {name}")
