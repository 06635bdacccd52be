# Gate netlist, DEF and LEF readers
import glob
import gzip
import os
import re


# Raised on anything not understood, so that a check fails instead of counting part of a design
class ReadError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def is_block(self):
        return self.kind.startswith("BLOCK")

    def is_physical_only(self):
        return self.kind in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL")


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}
        self.placed = None


class Design:
    def __init__(self, top):
        self.top = top
        self.ports = {}
        self.port_bits = []
        self.instances = {}
        self.aliases = []
        self.die = []
        self.rows = []
        self.units = 1000


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))


def open_text(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: no such file")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lefs(paths, sites=None):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        site = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and cell is None and len(words) == 2:
                    site = words[1]
                elif site is not None and words[0] == "SIZE":
                    if sites is not None:
                        sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    cell = Cell(words[1])
                    cells[cell.name] = cell
                    pin = None
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cell.kind = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE" and pin is None:
                    cell.width = float(words[1])
                    cell.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    cell.pins[pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    cell.pins[pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    cell.pins[pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == cell.name:
                        cell = None
    if not cells:
        raise ReadError("no LEF macro was read")
    return cells


# Verilog netlist

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{}:;,.=#])"
    r"|(?P<other>.)",
    re.S,
)


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise ReadError(f"{path}:{line}: unexpected character {value!r}")
        if kind == "escaped":
            kind = "name"
            value = value[1:]
        tokens.append((kind, value))
    return tokens


class TokenStream:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise ReadError(f"{self.path}: unexpected end of file")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            context = " ".join(t[1] for t in self.tokens[max(0, self.position - 6):self.position + 3])
            raise ReadError(f"{self.path}: expected {expected!r}, found {value!r} near: {context}")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass


def constant_bits(literal):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", literal)
    if not match:
        return [f"1'b{int(literal) & 1}"]
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def read_verilog(path, top=None):
    with open_text(path) as handle:
        text = handle.read()
    stream = TokenStream(tokenize(text, path), path)
    modules = {}
    while stream.peek() is not None:
        word = stream.take()
        if word != "module":
            raise ReadError(f"{path}: expected 'module', found {word!r}")
        design = read_module(stream)
        modules[design.top] = design
    if not modules:
        raise ReadError(f"{path}: no module")
    if top is None:
        instantiated = {i.master for d in modules.values() for i in d.instances.values()}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise ReadError(f"{path}: cannot tell the top module among {sorted(tops)}")
        top = tops[0]
    if top not in modules:
        raise ReadError(f"{path}: no module {top}")
    design = modules[top]
    nested = [i.name for i in design.instances.values() if i.master in modules]
    if nested:
        raise ReadError(f"{path}: {top} is hierarchical ({nested[0]} and {len(nested) - 1} more); a flat netlist is needed")
    return design


def read_range(stream):
    stream.take("[")
    msb = int(stream.take())
    stream.take(":")
    lsb = int(stream.take())
    stream.take("]")
    return msb, lsb


def bit_names(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_module(stream):
    design = Design(stream.take())
    widths = {}
    if stream.peek() == "#":
        raise ReadError(f"{stream.path}: parameters in module {design.top}")
    if stream.peek() == "(":
        stream.take("(")
        while stream.peek() != ")":
            word = stream.take()
            if word in ("input", "output", "inout"):
                bounds = None
                while stream.peek() in ("wire", "logic", "reg"):
                    stream.take()
                if stream.peek() == "[":
                    bounds = read_range(stream)
                name = stream.take()
                design.ports[name] = (word, bounds)
                widths[name] = bounds
            elif word != ",":
                if word not in design.ports:
                    design.ports[word] = (None, None)
        stream.take(")")
    stream.take(";")
    while True:
        word = stream.take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            bounds = None
            if stream.peek() == "[":
                bounds = read_range(stream)
            while True:
                name = stream.take()
                widths[name] = bounds
                if word in ("input", "output", "inout"):
                    design.ports[name] = (word, bounds)
                if word == "supply0":
                    design.aliases.append((name, "1'b0"))
                if word == "supply1":
                    design.aliases.append((name, "1'b1"))
                if stream.take() == ";":
                    break
        elif word == "assign":
            left = read_expression(stream, widths)
            stream.take("=")
            right = read_expression(stream, widths)
            stream.take(";")
            if len(left) != len(right):
                raise ReadError(f"{stream.path}: assign of {len(right)} bits to {len(left)} bits in {design.top}")
            design.aliases.extend(zip(left, right))
        else:
            read_instance(stream, design, word, widths)
    for name, (direction, bounds) in design.ports.items():
        if direction is None:
            raise ReadError(f"{stream.path}: port {name} of {design.top} has no direction")
        for bit in bit_names(name, bounds):
            design.port_bits.append((bit, direction))
    return design


def read_expression(stream, widths):
    word = stream.take()
    if word == "{":
        bits = []
        while True:
            bits.extend(read_expression(stream, widths))
            if stream.take() == "}":
                return bits
    if re.fullmatch(r"\d*'.*|\d+", word):
        return constant_bits(word)
    if stream.peek() == "[":
        stream.take("[")
        first = int(stream.take())
        if stream.peek() == ":":
            stream.take(":")
            last = int(stream.take())
            stream.take("]")
            return bit_names(word, (first, last))
        stream.take("]")
        return [f"{word}[{first}]"]
    return bit_names(word, widths.get(word))


def read_instance(stream, design, master, widths):
    if stream.peek() == "#":
        raise ReadError(f"{stream.path}: parameters on an instance of {master}")
    instance = Instance(stream.take(), master)
    stream.take("(")
    while stream.peek() != ")":
        stream.take(".")
        pin = stream.take()
        stream.take("(")
        bits = [] if stream.peek() == ")" else read_expression(stream, widths)
        stream.take(")")
        if len(bits) == 1:
            instance.pins[pin] = bits[0]
        else:
            for index, bit in enumerate(reversed(bits)):
                instance.pins[f"{pin}[{index}]"] = bit
        if stream.peek() == ",":
            stream.take(",")
    stream.take(")")
    stream.take(";")
    design.instances[instance.name] = instance


# DEF

def def_name(text):
    return text.replace("\\", "")


def read_def(path, with_nets=True):
    design = Design(None)
    section = None
    statement = []
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design.top = words[1]
                elif words[0] == "UNITS":
                    design.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    design.die = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] == "ROW":
                    read_row(design, words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS" and not with_nets:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                read_component(design, statement)
            elif section == "PINS":
                read_pin(design, statement)
            elif section == "NETS":
                read_net(design, statement)
            statement = []
    if design.top is None:
        raise ReadError(f"{path}: no DESIGN statement")
    return design


def read_row(design, words):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    x, y = int(words[3]), int(words[4])
    count_x, count_y = 1, 1
    step_x, step_y = 0, 0
    if "DO" in words:
        index = words.index("DO")
        count_x, count_y = int(words[index + 1]), int(words[index + 3])
    if "STEP" in words:
        index = words.index("STEP")
        step_x, step_y = int(words[index + 1]), int(words[index + 2])
    design.rows.append({"site": words[2], "x": x, "y": y, "count_x": count_x,
                        "count_y": count_y, "step_x": step_x, "step_y": step_y})


def read_component(design, words):
    if words[0] != "-":
        raise ReadError(f"DEF component statement not understood: {' '.join(words[:6])}")
    instance = Instance(def_name(words[1]), words[2])
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            index = words.index(keyword)
            instance.placed = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    design.instances[instance.name] = instance


def read_pin(design, words):
    name = def_name(words[1])
    direction = "input"
    if "DIRECTION" in words:
        direction = words[words.index("DIRECTION") + 1].lower()
    net = def_name(words[words.index("NET") + 1]) if "NET" in words else name
    if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
        return
    design.port_bits.append((name, direction))
    if net != name:
        design.aliases.append((name, net))


def read_net(design, words):
    if words[0] != "-":
        raise ReadError(f"DEF net statement not understood: {' '.join(words[:6])}")
    net = def_name(words[1])
    index = 2
    while index < len(words) and words[index] == "(":
        owner, pin = def_name(words[index + 1]), def_name(words[index + 2])
        if owner == "PIN":
            if pin != net:
                design.aliases.append((pin, net))
        else:
            instance = design.instances.get(owner)
            if instance is None:
                raise ReadError(f"DEF net {net} names unknown component {owner}")
            instance.pins[pin] = net
        index += 3
        while index < len(words) and words[index] != ")":
            index += 1
        index += 1


def read_design(path, top=None):
    if re.search(r"\.def(\.gz)?$", path):
        return read_def(path)
    return read_verilog(path, top)


# Nets after aliases, with the driver and the loads of each
class Connectivity:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.parent = {}
        for left, right in design.aliases:
            self.union(left, right)
        self.driver = {}
        self.loads = {}
        for bit, direction in design.port_bits:
            net = self.find(bit)
            if direction == "input":
                self.driver.setdefault(net, []).append(("port", bit))
            else:
                self.loads.setdefault(net, []).append(("port", bit))
        for instance in design.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                raise ReadError(f"no LEF macro for {instance.master} (instance {instance.name})")
            for pin, bit in instance.pins.items():
                if pin not in cell.pins:
                    raise ReadError(f"{instance.master} has no pin {pin} (instance {instance.name})")
                net = self.find(bit)
                if cell.pins[pin]["direction"] == "OUTPUT":
                    self.driver.setdefault(net, []).append((instance.name, pin))
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        # Keep constants as the representative so that tied nets stay recognizable
        if right.startswith("1'b"):
            left, right = right, left
        self.parent[right] = left

    def net_of(self, instance_name, pin):
        bit = self.design.instances[instance_name].pins.get(pin)
        return None if bit is None else self.find(bit)

    def driver_of(self, net):
        drivers = self.driver.get(net, [])
        if net.startswith("1'b"):
            return ("constant", net)
        if len(drivers) != 1:
            return None
        return drivers[0]


# Simulation models

def write_cell_models(source, folder):
    files = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_*.v")))
    files += glob.glob(os.path.join(source, "empty.v"))
    if not files:
        raise ReadError(f"no cell models in {source}")
    os.makedirs(folder, exist_ok=True)
    models = []
    for path in files:
        with open(path) as handle:
            text = handle.read()

        # Delay flop outputs by one time step, because with a zero-delay clock tree a flop on
        # a deeper clock branch would otherwise take its neighbour's new value.
        text = re.sub(r"(module\s+(?:DFF|SDF|ASYNC_DFF)\w*\s*\(.*?endmodule)",
                      lambda m: re.sub(r"\bbuf\s*\((QN?),\s*(\w+)\);", r"assign #0.01 \1 = \2;", m.group(1)),
                      text, flags=re.S)

        # Trace the pins of each cell and none of its inner nets
        text = re.sub(r"(module\s+\w+\s*\([^)]*\);\s*(?:(?:input|output|inout)\b[^;]*;\s*)*)",
                      r"\1/*verilator tracing_off*/\n", text)
        text = text.replace("endmodule", "/*verilator tracing_on*/\nendmodule")

        # Copy the RVT models for the LVT and SLVT flavours
        for flavour in ("R", "L", "SL"):
            target = os.path.join(folder, os.path.basename(path)[:-2] + f"_{flavour}.v")
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(target)
    return models
