# ============================================================================
# match.py : functional patch from a resynthesised netlist
# ============================================================================

import argparse
import math
import random
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True)
parser.add_argument("--patched", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--def", dest="def_file")
parser.add_argument("--edits", required=True)
parser.add_argument("--patterns", type=int, default=2048)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--min-count", type=int, default=8)
parser.add_argument("--constants", nargs="*", default=["scan_en", "test_mode"])
parser.add_argument("--max-cells", type=int, default=1000)
parser.add_argument("--attempts", type=int, default=5)
parser.add_argument("--fanout", type=int, default=8, help="the kit's fanout limit, which a tap must keep")
parser.add_argument("--unchanged", action="store_true", help="fail unless every register is found unchanged")
arguments = parser.parse_args()

sys.setrecursionlimit(100000)
WIDTH = arguments.patterns
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"match: FAIL {message}")
    sys.exit(1)


# ============================================================================
# Liberty
# ============================================================================

def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return attributes, children
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                while tokens[position] != ";" and tokens[position] not in "{}":
                    position += 1
                if tokens[position] == ";":
                    position += 1
                attributes[name] = value
                continue
            args = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                sub_attributes, sub_children = group()
                children.append((name, args, sub_attributes, sub_children))
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        return attributes, children

    return group()[1]


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.state = None
        self.next_state = None
        self.clear = None
        self.preset = None
        self.clocked_on = None

    @property
    def sequential(self):
        return self.state is not None

    @property
    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    @property
    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            top = liberty_groups(handle.read())
        for kind, args, attributes, children in top[0][3] if top and top[0][0] == "library" else []:
            if kind != "cell":
                continue
            cell = Cell(args[0])
            for sub_kind, sub_args, sub_attributes, sub_children in children:
                if sub_kind in ("pin", "bus"):
                    name = sub_args[0]
                    cell.direction[name] = sub_attributes.get("direction", "input").strip('"')
                    if "function" in sub_attributes:
                        cell.function[name] = sub_attributes["function"]
                    if "state_function" in sub_attributes:
                        cell.function[name] = sub_attributes["state_function"]
                elif sub_kind in ("ff", "latch", "statetable"):
                    cell.state = sub_kind
                    cell.next_state = sub_attributes.get("next_state")
                    cell.clear = sub_attributes.get("clear")
                    cell.preset = sub_attributes.get("preset")
                    cell.clocked_on = sub_attributes.get("clocked_on")
            if cell.direction:
                cells[cell.name] = cell
    return cells


# Boolean functions compiled to bit-parallel Python on integers
def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            return f"(M ^ {unary()})"
        if token == "(":
            inner = disjunction()
            take()
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = unary()
        while peek() == "^":
            take()
            result = f"({result} ^ {unary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    code = disjunction()
    return eval(f"lambda v, M: {code}")


# ============================================================================
# Structural Verilog
# ============================================================================

def odb_name(identifier):
    if identifier.startswith("\\"):
        return identifier[1:].replace("[", "\\[").replace("]", "\\]")
    return identifier


class Netlist:
    def __init__(self, path, cells):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path, cells)

    def bits(self, tokens, position):
        token = tokens[position]
        if token == "{":
            result = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = self.bits(tokens, position)
                result += part
            return result, position + 1
        constant = re.fullmatch(r"(\d+)'([bhdBHD])([0-9a-fA-F_]+)", token)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()])
            return [f"$const{(value >> i) & 1}" for i in reversed(range(width))], position + 1
        name = odb_name(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            first = int(tokens[position + 2])
            if tokens[position + 3] == ":":
                last = int(tokens[position + 4])
                step = -1 if first >= last else 1
                return [f"{name}[{i}]" for i in range(first, last + step, step)], position + 6
            return [f"{name}[{first}]"], position + 4
        if name in self.ranges:
            first, last = self.ranges[name]
            step = -1 if first >= last else 1
            return [f"{name}[{i}]" for i in range(first, last + step, step)], position + 1
        return [name], position + 1

    def read(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
        tokens = re.findall(r"\\\S+|\d+'[bhdBHD][0-9a-fA-F_xXzZ]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;:=#]", text)
        position = tokens.index("module")
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            end = tokens.index(";", position)
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                declared = None
                if tokens[position] == "[":
                    declared = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = [odb_name(token) for token in tokens[position:end] if token != ","]
                for name in names:
                    if declared:
                        self.ranges[name] = declared
                    if keyword != "wire":
                        for bit in self.bits([name], 0)[0]:
                            self.ports[bit] = keyword
                position = end + 1
                continue
            if keyword == "assign":
                fail(f"{path}: assign statements are not supported")
            master = keyword
            name = odb_name(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    pins[pin] = []
                    position += 4
                    continue
                pins[pin], position = self.bits(tokens, position + 3)
                position += 1
            position = tokens.index(";", position) + 1
            if master not in cells:
                fail(f"{path}: no Liberty cell {master} for {name}")
            self.instances[name] = (master, pins)
            cell = cells[master]
            for pin, bits in pins.items():
                way = cell.direction.get(pin)
                for index, bit in enumerate(bits):
                    if way == "output":
                        if bit in self.driver:
                            fail(f"{path}: {bit} has two drivers")
                        self.driver[bit] = (name, pin, len(bits) - 1 - index)
                    else:
                        self.loads[bit].append((name, pin, len(bits) - 1 - index))
        for bit, way in self.ports.items():
            if way == "input":
                self.driver[bit] = ("$port", bit, 0)


# ============================================================================
# Bit-parallel evaluation
# ============================================================================

# Each leaf gets one random word per block of 64 patterns. Every group of
# leaves (the bits of one bus or register array) draws its own density per
# block, so that wide decodes such as an address compare also see a hit.
DENSITIES = ["half", "half", "sparse", "dense", "rare", "common", "low", "low"]


def group_of(key):
    return re.sub(r"\\?\[\d+\\?\]", "[]", re.sub(r"\$_[A-Z0-9_]+_$", "", key))


def bit_index(key):
    found = re.findall(r"\\?\[(\d+)\\?\]", re.sub(r"\$_[A-Z0-9_]+_$", "", key))
    return int(found[-1]) if found else 0


class Stimulus:
    def __init__(self, seed):
        self.seed = seed
        self.cache = {}

    def density(self, group, block):
        generator = random.Random(f"{self.seed}/{group}/{block}")
        return generator.choice(DENSITIES)

    def value(self, key):
        if key in self.cache:
            return self.cache[key]
        generator = random.Random(f"{self.seed}:{key}")
        group = group_of(key)
        index = bit_index(key)
        result = 0
        for block in range(0, WIDTH, 64):
            kind = self.density(group, block)
            word = generator.getrandbits(64)
            if kind == "sparse":
                word &= generator.getrandbits(64) & generator.getrandbits(64)
            elif kind == "dense":
                word |= generator.getrandbits(64) | generator.getrandbits(64)
            elif kind == "rare":
                for _ in range(5):
                    word &= generator.getrandbits(64)
            elif kind == "common":
                for _ in range(5):
                    word |= generator.getrandbits(64)
            elif kind == "low" and index >= 4:
                word = 0
            result |= word << block
        result &= MASK
        self.cache[key] = result
        return result


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Evaluator:
    def __init__(self, netlist, cells, stimulus, constants):
        self.netlist = netlist
        self.cells = cells
        self.stimulus = stimulus
        self.constants = set(constants)
        self.values = {"$const0": 0, "$const1": MASK}
        self.compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.cells[master].function[pin])
        return self.compiled[key]

    def leaf(self, bit):
        instance, pin, index = self.netlist.driver[bit]
        if instance == "$port":
            return 0 if bit in self.constants else self.stimulus.value("port:" + bit)
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        if not cell.sequential:
            return None
        if cell.state == "statetable":
            return self.stimulus.value(f"gate:{instance}")
        state = self.stimulus.value("reg:" + register_key(instance))
        inverted = cell.function.get(pin, "IQ").replace(" ", "") in ("IQN", "!IQ", "IQ'", "!(IQ)")
        return MASK ^ state if inverted else state

    def macro_output(self, bit):
        instance, pin, index = self.netlist.driver[bit]
        return self.stimulus.value(f"macro:{instance}/{pin}[{index}]")

    def value(self, bit):
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.netlist.driver:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin, index = self.netlist.driver[current]
            if instance != "$port" and self.cells[self.netlist.instances[instance][0]].direction.get(pin) == "output" \
                    and len(self.netlist.instances[instance][1][pin]) > 1:
                self.values[current] = self.macro_output(current)
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf
                stack.pop()
                continue
            master, pins = self.netlist.instances[instance]
            cell = self.cells[master]
            if pin not in cell.function:
                self.values[current] = self.macro_output(current)
                stack.pop()
                continue
            missing = [pins[name][0] for name in cell.inputs if pins.get(name) and pins[name][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values[pins[name][0]] if pins.get(name) else 0 for name in cell.inputs}
            self.values[current] = self.function(master, pin)(inputs, MASK)
            stack.pop()
        return self.values[bit]

    def pin_value(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        return self.value(bits[0]) if bits else 0

    def state_function(self, instance, expression):
        if not expression:
            return 0
        master, pins = self.netlist.instances[instance]
        inputs = {name: self.pin_value(instance, name) for name in self.cells[master].inputs}
        return compile_function(expression)(inputs, MASK)


def registers(netlist, cells):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if cells[master].state == "ff":
            key = register_key(name)
            if key in found:
                fail(f"two registers named {key}")
            found[key] = name
    return found


# Clock source behind a clock pin, through buffers and inverters
def clock_root(netlist, cells, instance, pin="CLK"):
    bits = netlist.instances[instance][1].get(pin)
    bit = bits[0] if bits else None
    for _ in range(64):
        if bit is None or bit not in netlist.driver:
            return "none"
        driver, driver_pin, _index = netlist.driver[bit]
        if driver == "$port":
            return "port:" + bit
        master, pins = netlist.instances[driver]
        cell = cells[master]
        if cell.sequential or len(cell.inputs) != 1:
            return "gate:" + driver
        bit = pins[cell.inputs[0]][0]
    return "none"


# ============================================================================
# Placement of the released cells
# ============================================================================

def read_locations(path):
    locations = {}
    if not path:
        return locations
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                found = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    locations[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    return locations


# ============================================================================
# Compare the two netlists
# ============================================================================

print(f"match: {WIDTH} patterns, seed {arguments.seed}")
cells = read_liberty(arguments.liberty)
released = Netlist(arguments.released, cells)
patched = Netlist(arguments.patched, cells)
print(f"match: released {len(released.instances)} cells, patched {len(patched.instances)} cells")

stimulus = Stimulus(arguments.seed)
confirm_stimulus = Stimulus(arguments.seed + 1000)
old = Evaluator(released, cells, stimulus, arguments.constants)
new = Evaluator(patched, cells, stimulus, arguments.constants)
old_confirm = Evaluator(released, cells, confirm_stimulus, arguments.constants)
new_confirm = Evaluator(patched, cells, confirm_stimulus, arguments.constants)

old_registers = registers(released, cells)
new_registers = registers(patched, cells)
missing = sorted(set(old_registers) - set(new_registers))
if missing:
    fail(f"{len(missing)} released registers are absent from the patched netlist, first {missing[0]}")


def next_state_differs(key):
    old_name = old_registers[key]
    new_name = new_registers[key]
    old_cell = cells[released.instances[old_name][0]]
    new_cell = cells[patched.instances[new_name][0]]
    for evaluator_old, evaluator_new in ((old, new), (old_confirm, new_confirm)):
        for attribute in ("next_state", "clear", "preset"):
            before = evaluator_old.state_function(old_name, getattr(old_cell, attribute))
            after = evaluator_new.state_function(new_name, getattr(new_cell, attribute))
            if before != after:
                return attribute
    if clock_root(released, cells, old_name) != clock_root(patched, cells, new_name):
        return "clock"
    return None


# A register is changed when its next state, reset or clock source differs,
# or when its data cone reaches a new register
new_keys = sorted(set(new_registers) - set(old_registers))


def cone_leaves(netlist, bits):
    leaves = set()
    seen = set()
    stack = list(bits)
    while stack:
        bit = stack.pop()
        if bit in seen or bit not in netlist.driver:
            continue
        seen.add(bit)
        instance, pin, index = netlist.driver[bit]
        if instance == "$port":
            continue
        master, pins = netlist.instances[instance]
        cell = cells[master]
        if cell.sequential or pin not in cell.function:
            leaves.add(instance)
            continue
        stack.extend(pins[name][0] for name in cell.inputs if pins.get(name))
    return leaves


# Nets that a new register's output reaches through logic
def reached_from(netlist, instances):
    reached = set()
    stack = []
    for instance in instances:
        master, pins = netlist.instances[instance]
        stack += [bits[0] for pin, bits in pins.items() if bits and pin in cells[master].outputs]
    while stack:
        bit = stack.pop()
        if bit in reached:
            continue
        reached.add(bit)
        for load, pin, index in netlist.loads.get(bit, []):
            master, pins = netlist.instances[load]
            cell = cells[master]
            if cell.sequential:
                continue
            stack += [bits[0] for name, bits in pins.items() if bits and name in cell.function]
    return reached


tainted = reached_from(patched, [new_registers[key] for key in new_keys])
changed = {}
for key in sorted(set(new_registers) & set(old_registers)):
    reason = next_state_differs(key)
    if reason is None:
        master, pins = patched.instances[new_registers[key]]
        data = [bits[0] for pin, bits in pins.items() if bits and pin in cells[master].inputs and pin != "CLK"]
        if any(bit in tainted for bit in data):
            reason = "new register in cone"
    if reason:
        changed[key] = reason

print(f"match: {len(new_registers)} registers, {len(new_keys)} new, {len(changed)} changed, "
      f"{len(new_registers) - len(new_keys) - len(changed)} unchanged")
for key, reason in sorted(changed.items()):
    print(f"match: changed {key} ({reason})")

if arguments.unchanged and (new_keys or changed):
    fail(f"{len(new_keys)} new and {len(changed)} changed registers where none were expected")

# Random values miss rare conditions of a changed register's own logic, such as
# one address decode among many, so the cone of each changed register is copied
# from the patched netlist down to registers and ports and never tapped
exact = set()
for key in changed:
    master, pins = patched.instances[new_registers[key]]
    stack = [bits[0] for pin, bits in pins.items() if bits and pin in cells[master].inputs and pin != "CLK"]
    while stack:
        bit = stack.pop()
        if bit in exact or bit not in patched.driver:
            continue
        instance, pin, index = patched.driver[bit]
        if instance == "$port":
            continue
        master, pins = patched.instances[instance]
        cell = cells[master]
        if cell.sequential or pin not in cell.function:
            continue
        exact.add(bit)
        stack.extend(pins[name][0] for name in cell.inputs if pins.get(name))
print(f"match: {len(exact)} nets in the cones of changed registers are copied, not tapped")

for key, reason in changed.items():
    if reason == "clock":
        fail(f"{key} changed its clock source, which the edit list cannot express")

# Outputs and macro inputs must keep their function
for bit, way in sorted(patched.ports.items()):
    if way == "output" and bit in released.ports:
        if new.value(bit) != old.value(bit) and not bit.startswith("scan_out"):
            fail(f"output {bit} changed its function")


# ============================================================================
# Net signatures of the released design
# ============================================================================

def signature_usable(value):
    count = bin(value).count("1")
    return arguments.min_count <= count <= WIDTH - arguments.min_count


by_signature = defaultdict(list)
for bit, (instance, pin, index) in released.driver.items():
    if instance != "$port":
        cell = cells[released.instances[instance][0]]
        if cell.sequential or pin not in cell.function or cell.name.startswith("sg13g2_tie"):
            continue
        if cell.name.startswith("sg13g2_dlygate"):
            continue
    value = old.value(bit)
    if signature_usable(value):
        by_signature[value].append(bit)

locations = read_locations(arguments.def_file)
print(f"match: {len(by_signature)} distinct usable signatures in the released design, "
      f"{len(locations)} placed cells read")


def driver_location(bit):
    instance, pin, index = released.driver[bit]
    return locations.get(instance)


def distance(first, second):
    if first is None or second is None:
        return math.inf
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ============================================================================
# Cone resolution
# ============================================================================

class Edits:
    def __init__(self):
        self.cells = []
        self.registers = []
        self.reconnect = []
        self.nets = []
        self.taps = {}
        self.tap_source = []
        self.inverters = {}
        self.resolved = {}
        self.register_outputs = {}
        self.count = {"net": 0, "cell": 0}

    def new_net(self):
        self.count["net"] += 1
        name = f"eco1_net_{self.count['net']}"
        self.nets.append(name)
        return name

    def new_cell(self):
        self.count["cell"] += 1
        return f"eco1_cell_{self.count['cell']}"


def released_pin_net(instance, pin, index=0):
    bits = released.instances[instance][1].get(pin)
    if not bits:
        return None
    return bits[len(bits) - 1 - index]


def tie_net(value):
    name = edits.new_net()
    master = "sg13g2_tiehi" if value else "sg13g2_tielo"
    pin = "L_HI" if value else "L_LO"
    edits.cells.append((edits.new_cell(), master, [(pin, name)]))
    return name


def is_buffer(cell, pin):
    return not cell.sequential and len(cell.inputs) == 1 and cell.function.get(pin, "").strip("()") == cell.inputs[0]


def has_room(net):
    return len(released.loads.get(net, [])) + edits.taps.get(net, 0) < arguments.fanout


def use(net):
    edits.taps[net] = edits.taps.get(net, 0) + 1
    return net


# Nets of the released design are chosen again for every load, near that
# load, so that no tapped net goes over the fanout limit. Repair could not
# buffer such a net, since its released loads are kept from change.
def resolve(bit, anchor):
    if bit in edits.resolved:
        return edits.resolved[bit]
    instance, pin, index = patched.driver.get(bit, (None, None, None))
    if instance is None:
        fail(f"patched net {bit} has no driver")
    if instance != "$port" and patched.instances[instance][0].startswith("sg13g2_tie"):
        return tie_net(new.value(bit) != 0)
    if instance == "$port":
        return match(bit, anchor) or use(bit)
    master, pins = patched.instances[instance]
    cell = cells[master]
    if is_buffer(cell, pin):
        return resolve(pins[cell.inputs[0]][0], anchor)
    if cell.state == "ff" and (register_key(instance), pin) in edits.register_outputs:
        return edits.register_outputs[(register_key(instance), pin)]
    if cell.state == "ff":
        key = register_key(instance)
        if key not in old_registers:
            fail(f"no output {pin} of {key} in the released design")
        held = released_pin_net(old_registers[key], pin)
    elif cell.sequential or pin not in cell.function:
        if instance not in released.instances:
            fail(f"{instance} is not in the released design")
        held = released_pin_net(instance, pin, index)
    else:
        return match(bit, anchor) or copy(bit, anchor)
    if held is not None and has_room(held):
        return use(held)
    found = match(bit, anchor, any_driver=True)
    if not found:
        fail(f"{bit} and every copy of it in the released design are at the fanout limit")
    return found


# A net that a new register reaches cannot exist in the released design, even
# where random patterns never show the difference
def match(bit, anchor, any_driver=False):
    value = new.value(bit)
    confirm = new_confirm.value(bit)
    if (bit in tainted and not any_driver) or bit in exact or not signature_usable(value):
        return None
    for polarity, wanted, wanted_confirm in ((0, value, confirm), (1, MASK ^ value, MASK ^ confirm)):
        candidates = [candidate for candidate in by_signature.get(wanted, [])
                      if old_confirm.value(candidate) == wanted_confirm and (bit, candidate) not in forbidden
                      and has_room(candidate)]
        if not candidates:
            continue
        best = min(candidates, key=lambda candidate: (distance(driver_location(candidate), anchor), candidate))
        if polarity == 0:
            result = use(best)
        elif best in edits.inverters:
            result = edits.inverters[best]
        else:
            result = edits.new_net()
            edits.cells.append((edits.new_cell(), "sg13g2_inv_1", [("A", use(best)), ("Y", result)]))
            edits.inverters[best] = result
        edits.tap_source.append((bit, best, result))
        return result
    return None


def copy(bit, anchor):
    instance, pin, index = patched.driver[bit]
    master, pins = patched.instances[instance]
    output = edits.new_net()
    edits.resolved[bit] = output
    connections = []
    for name in cells[master].inputs:
        if pins.get(name):
            connections.append((name, resolve(pins[name][0], anchor)))
    connections.append((pin, output))
    edits.cells.append((edits.new_cell(), master, connections))
    if len(edits.cells) > arguments.max_cells:
        fail(f"more than {arguments.max_cells} new cells, last for {bit}")
    return output


# ============================================================================
# New registers and the cones of changed ones
# ============================================================================

SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
             "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}


def location_of(instance):
    return locations.get(instance)


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))


# A new register is anchored at the released registers and macros in its data
# cone, looking through new registers twice at most
def register_anchor(key, depth=0):
    instance = new_registers[key]
    if key in old_registers:
        return location_of(old_registers[key])
    master, pins = patched.instances[instance]
    leaves = cone_leaves(patched, [pins["D"][0]]) if pins.get("D") else set()
    points = []
    for leaf in leaves:
        leaf_key = register_key(leaf)
        if leaf_key in old_registers and leaf_key not in new_keys:
            points.append(location_of(old_registers[leaf_key]))
        elif leaf in released.instances:
            points.append(location_of(leaf))
        elif leaf_key in new_registers and depth < 2 and leaf_key != key:
            points.append(register_anchor(leaf_key, depth + 1))
    return centroid(points)


# Registers on the same clock net in the patched design that the released one
# holds, nearest first
def clock_siblings(instance, anchor):
    clock = patched.instances[instance][1]["CLK"][0]
    siblings = []
    for load, pin, index in patched.loads[clock]:
        key = register_key(load)
        if pin == "CLK" and key in old_registers and key not in new_keys:
            siblings.append(old_registers[key])
    if not siblings:
        root = clock_root(patched, cells, instance)
        for key, other in new_registers.items():
            if key in old_registers and clock_root(patched, cells, other) == root:
                siblings.append(old_registers[key])
    return sorted(siblings, key=lambda sibling: (distance(location_of(sibling), anchor), sibling))


def build():
    for key in new_keys:
        instance = new_registers[key]
        master, pins = patched.instances[instance]
        for pin in cells[master].outputs:
            if pins.get(pin):
                net = pins[pin][0]
                if net in released.driver or net in released.loads:
                    net = edits.new_net()
                else:
                    edits.nets.append(net)
                edits.register_outputs[(key, pin)] = net

    for key in new_keys:
        instance = new_registers[key]
        master, pins = patched.instances[instance]
        if master not in SCAN_TWIN:
            fail(f"new register {key} is a {master}, which has no scan twin here")
        anchor = register_anchor(key)
        siblings = clock_siblings(instance, anchor)
        if not siblings:
            fail(f"new register {key} shares its clock with no released register")
        connections = [("D", resolve(pins["D"][0], anchor))]
        reset = pins["RESET_B"][0]
        reset_driver = patched.driver.get(reset, ("$none", "", 0))[0]
        if reset_driver != "$port" and patched.instances.get(reset_driver, ("",))[0].startswith("sg13g2_tiehi"):
            connections.append(("RESET_B", tie_net(1)))
        else:
            connections.append(("RESET_B", resolve(reset, anchor)))
        for pin in cells[master].outputs:
            if pins.get(pin):
                connections.append((pin, edits.register_outputs[(key, pin)]))
        edits.registers.append((instance, SCAN_TWIN[master], siblings[0], connections))

    for key in sorted(changed):
        old_name = old_registers[key]
        master, pins = patched.instances[new_registers[key]]
        anchor = location_of(old_name)
        for pin in ("D", "RESET_B"):
            bit = pins[pin][0]
            current = released_pin_net(old_name, pin)
            same = bit not in tainted and new.value(bit) == old.value(current) \
                and new_confirm.value(bit) == old_confirm.value(current)
            if not same:
                edits.reconnect.append((old_name, pin, resolve(bit, anchor)))


# ============================================================================
# Check of the edited released netlist
# ============================================================================

# The edits are applied to a copy of the released netlist, which is evaluated
# again on fresh patterns. Every register must then have the next state that
# it has in the patched netlist.
def apply_edits():
    instances = dict(released.instances)
    for name, master, connections in edits.cells:
        instances[name] = (master, {pin: [net] for pin, net in connections})
    for name, master, sibling, connections in edits.registers:
        pins = {pin: [net] for pin, net in connections}
        pins["SCE"] = ["scan_en"]
        pins["CLK"] = list(released.instances[sibling][1]["CLK"])
        instances[name] = (master, pins)
    for name, pin, net in edits.reconnect:
        master, pins = instances[name]
        pins = dict(pins)
        pins[pin] = [net]
        instances[name] = (master, pins)
    edited = Netlist.__new__(Netlist)
    edited.ports = released.ports
    edited.ranges = released.ranges
    edited.instances = instances
    edited.driver = {}
    edited.loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                if cells[master].direction.get(pin) == "output":
                    if bit in edited.driver:
                        fail(f"edit gives {bit} a second driver")
                    edited.driver[bit] = (name, pin, len(bits) - 1 - index)
    for bit, way in released.ports.items():
        if way == "input":
            edited.driver[bit] = ("$port", bit, 0)
    return edited


def differing_registers(edited, check_edited, check_patched):
    edited_registers = registers(edited, cells)
    wrong = []
    for key, new_name in new_registers.items():
        if key not in edited_registers:
            wrong.append(f"{key} missing")
            continue
        old_name = edited_registers[key]
        old_cell = cells[edited.instances[old_name][0]]
        new_cell = cells[patched.instances[new_name][0]]
        for attribute in ("next_state", "clear", "preset"):
            before = check_edited.state_function(old_name, getattr(old_cell, attribute))
            after = check_patched.state_function(new_name, getattr(new_cell, attribute))
            if before != after:
                wrong.append(f"{key} {attribute}")
                break
    return wrong


# A tap whose function differs from its net only on rare patterns shows up on
# fresh ones. It is barred, and the list is built again.
forbidden = set()
for attempt in range(arguments.attempts):
    edits = Edits()
    build()
    edited = apply_edits()
    check_stimulus = Stimulus(arguments.seed + 2000 + attempt)
    check_edited = Evaluator(edited, cells, check_stimulus, arguments.constants)
    check_patched = Evaluator(patched, cells, check_stimulus, arguments.constants)
    wrong = differing_registers(edited, check_edited, check_patched)
    if not wrong:
        break
    for item in wrong[:20]:
        print(f"match: attempt {attempt + 1}, edited design differs at {item}")
    barred = {(bit, source) for bit, source, result in edits.tap_source
              if check_patched.value(bit) != check_edited.value(result)}
    for bit, source in barred:
        print(f"match: attempt {attempt + 1}, {bit} differs from {source} on fresh patterns")
    if not barred:
        fail(f"{len(wrong)} registers of the edited design differ, with no tap to blame")
    forbidden.update(barred)
else:
    fail(f"the edited design still differs after {arguments.attempts} attempts")

# ============================================================================
# Edit list
# ============================================================================

with open(arguments.edits, "w") as out:
    out.write(f"# released {arguments.released}\n# patched  {arguments.patched}\n")
    out.write(f"# {len(new_keys)} new registers, {len(changed)} changed, {len(edits.cells)} new cells, "
              f"{len(edits.taps)} nets tapped\n")
    for name in edits.nets:
        out.write(f"net {name}\n")
    for name, count in sorted(edits.taps.items()):
        out.write(f"tap {name} {count}\n")
    for name, master, connections in edits.cells:
        out.write(f"cell {name} {master} " + " ".join(f"{pin} {net}" for pin, net in connections) + "\n")
    for name, master, sibling, connections in edits.registers:
        out.write(f"register {name} {master} {sibling} " + " ".join(f"{pin} {net}" for pin, net in connections) + "\n")
    for name, pin, net in edits.reconnect:
        out.write(f"reconnect {name} {pin} {net}\n")

print(f"match: {len(new_keys)} new registers, {len(edits.reconnect)} pins reconnected, "
      f"{len(edits.cells)} new cells, {len(edits.taps)} released nets tapped")
print(f"match: edited design checked on {WIDTH} fresh patterns after {attempt + 1} attempts, every register as patched")
print(f"match: PASS {arguments.edits}")
