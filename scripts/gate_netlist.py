import os
import re
import shutil

KIT_MODELS = os.path.join(os.environ.get("FLOW_PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "verilog", "stdcell")
# The kit ships models of its RVT cells only; LVT and SLVT cells have the same functions.
FLAVORS = {"LVT": "L", "SLVT": "SL"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


# KIT MODELS
def kit_models(folder):
    os.makedirs(folder, exist_ok=True)
    paths = []
    sources = sorted(name for name in os.listdir(KIT_MODELS) if re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name))
    if not sources:
        raise NetlistError(f"no cell models in {KIT_MODELS}")
    for name in sources:
        source = os.path.join(KIT_MODELS, name)
        target = os.path.join(folder, name)
        shutil.copyfile(source, target)
        paths.append(target)
        text = open(source).read()
        for vt, suffix in FLAVORS.items():
            target = os.path.join(folder, name.replace("_RVT_", f"_{vt}_"))
            with open(target, "w") as copy:
                copy.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            paths.append(target)
    return paths


def model_outputs(paths):
    outputs = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for module in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            pins = set()
            direction = None
            for item in module.group(2).split(","):
                words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^]]*\]", " ", item))
                direction = next((word for word in words if word in ("input", "output", "inout")), direction)
                if direction == "output" and words:
                    pins.add(words[-1])
            for declaration in re.findall(r"\boutput\b([^;]*);", module.group(3)):
                pins.update(re.findall(r"\b[A-Za-z_]\w*\b", re.sub(r"\[[^]]*\]|\breg\b|\bwire\b", " ", declaration)))
            outputs[module.group(1)] = pins
    return outputs


# PARSING
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(text):
    tokens = TOKEN.findall(strip_comments(text))
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield ["endmodule"]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def plain(name):
    return name[1:] if name.startswith("\\") else name


def parse_range(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
        return (msb, lsb), close + 1
    return None, position


def read_modules(paths):
    modules = {}
    for path in paths:
        module = None
        for words in statements(open(path).read()):
            if not words:
                continue
            if words[0] == "module":
                module = {"name": plain(words[1]), "ports": [], "ranges": {}, "directions": {},
                          "instances": [], "assigns": []}
                modules[module["name"]] = module
                module["ports"] = [plain(word) for word in words[3:] if word not in "(),"]
            elif words[0] == "endmodule":
                module = None
            elif module is None:
                continue
            elif words[0] in ("input", "output", "inout", "wire"):
                bits, position = parse_range(words, 1)
                for name in words[position:]:
                    if name == ",":
                        continue
                    module["ranges"][plain(name)] = bits
                    if words[0] != "wire":
                        module["directions"][plain(name)] = words[0]
            elif words[0] == "assign":
                equal = words.index("=")
                module["assigns"].append((words[1:equal], words[equal + 1:]))
            elif len(words) > 2 and words[2] == "(":
                module["instances"].append((plain(words[0]), plain(words[1]), connections(words[3:-1])))
    return modules


def connections(tokens):
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] == ".":
            pin = plain(tokens[position + 1])
            depth, end = 0, position + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = tokens[position + 3:end]
            position = end + 1
        else:
            position += 1
    return pins


def expression_bits(tokens, ranges):
    # Most significant first, as net names or constants.
    bits = []
    position = 0
    tokens = [token for token in tokens if token not in "{},"]
    while position < len(tokens):
        token = tokens[position]
        constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", token)
        if constant:
            digits = constant.group(2).replace("_", "").lower().rjust(int(constant.group(1)), "0")
            bits.extend(f"1'b{digit}" for digit in digits[-int(constant.group(1)):])
            position += 1
            continue
        name = plain(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
                position += 6
            else:
                bits.append(f"{name}[{tokens[position + 2]}]")
                position += 4
            continue
        bits.extend(declared_bits(name, ranges.get(name)))
        position += 1
    return bits


def declared_bits(name, bits):
    if bits is None:
        return [name]
    msb, lsb = bits
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# FLATTENING
# The level flattened to cells, with nets joined across ports and assigns.
class Design:

    def __init__(self, paths, top=None):
        self.modules = read_modules(paths)
        used = {master for module in self.modules.values() for master, _, _ in module["instances"]}
        tops = [name for name in self.modules if name not in used]
        if top is None:
            if len(tops) != 1:
                raise NetlistError(f"the netlist has {len(tops)} top modules: {', '.join(tops)}")
            top = tops[0]
        if top not in self.modules:
            raise NetlistError(f"no module {top} in the netlist")
        self.top = top
        self.parent = {}
        self.cells = []
        self.own_cells = set()                # cells of the top module itself, not of its blocks
        self.flatten(top, "", {})
        self.loads = {}
        for cell in self.cells:
            for pin, net in cell["pins"].items():
                self.loads.setdefault(self.find(net), []).append((cell, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def flatten(self, name, prefix, outer):
        module = self.modules[name]

        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return outer.get(bit, prefix + bit)

        for left, right in module["assigns"]:
            for first, second in zip(expression_bits(left, module["ranges"]), expression_bits(right, module["ranges"])):
                self.join(net(first), net(second))
        for master, instance, pins in module["instances"]:
            path = prefix + instance
            if master in self.modules:
                child = self.modules[master]
                inner = {}
                for pin, tokens in pins.items():
                    outer_bits = [net(bit) for bit in expression_bits(tokens, module["ranges"])]
                    for bit, outer_net in zip(declared_bits(pin, child["ranges"].get(pin)), outer_bits):
                        inner[bit] = outer_net
                self.flatten(master, path + ".", inner)
            else:
                cell = {"master": master, "name": path, "pins": {}}
                for pin, tokens in pins.items():
                    bits = [net(bit) for bit in expression_bits(tokens, module["ranges"])]
                    if len(bits) == 1:
                        cell["pins"][pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            cell["pins"][f"{pin}[{index}]"] = bit
                self.cells.append(cell)
                if not prefix:
                    self.own_cells.add(path)

    def port_bits(self, name):
        return [self.find(bit) for bit in declared_bits(name, self.modules[self.top]["ranges"].get(name))]

    def ports(self, direction):
        module = self.modules[self.top]
        return [name for name in module["ports"] if module["directions"].get(name) == direction]


# EDITING
def instance_span(text, instance):
    if re.search(r"[^A-Za-z0-9_]", instance):
        name = re.escape("\\" + instance + " ")
    else:
        name = re.escape(instance) + r"\s"
    start = re.search(r"\n\s*\S+\s+" + name + r"\s*\(", text)
    if not start:
        raise NetlistError(f"no instance {instance} in the netlist")
    return start.end(), text.index(";", start.end())


def connection(text, instance, pin):
    start, end = instance_span(text, instance)
    found = re.search(r"\." + re.escape(pin) + r"\(([^()]*)\)", text[start:end])
    if not found:
        raise NetlistError(f"no pin {pin} on {instance}")
    return found.group(1)


# An empty net leaves the pin open.
def rewire(text, instance, pin, net):
    start, end = instance_span(text, instance)
    body, count = re.subn(r"\." + re.escape(pin) + r"\(([^()]*)\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise NetlistError(f"no pin {pin} on {instance}")
    return text[:start] + body + text[end:]
