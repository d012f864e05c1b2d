import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"\d+'[sS]?[bBoOdDhH]")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


def kit_lefs():
    platform = os.environ.get("FLOW_HOME")
    if not platform:
        raise NetlistError("FLOW_HOME is not set, so the ASAP7 LEFs cannot be found")
    folder = os.path.join(platform, "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += [os.path.join(folder, f"{macro}.lef") for macro in ("fakeregfile_64x64", "fakeregfile_128x64",
                                                                  "fakeram_256x64")]
    missing = [path for path in paths if not os.path.isfile(path)]
    if len(paths) < 6 or missing:
        raise NetlistError(f"ASAP7 LEFs missing in {folder}")
    return paths


def read_lef(path):
    """Macros of a LEF: name to size, class and pins with direction, use and rectangles."""
    macros = {}
    macro = pin = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"name": words[1], "size": None, "class": None, "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append((layer, *map(float, words[1:5])))
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[1] == macro["name"]:
                macro = None
    return macros


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_expression(tokens, index, module):
    """One connection expression, as a list of net bits from the most significant."""
    token = tokens[index]
    if token == ")":
        return [], index
    if token == "{":
        bits = []
        index += 1
        while True:
            part, index = parse_expression(tokens, index, module)
            bits += part
            if tokens[index] == ",":
                index += 1
            elif tokens[index] == "}":
                return bits, index + 1
            else:
                raise NetlistError(f"{module.name}: unexpected '{tokens[index]}' in a concatenation")
    if CONSTANT.match(token):
        width = int(token.split("'")[0])
        return [token] * width, index + 1
    name = plain(token)
    index += 1
    if tokens[index] == "[":
        if tokens[index + 2] != "]":
            raise NetlistError(f"{module.name}: part select of {name} is not supported")
        return [f"{name}[{tokens[index + 1]}]"], index + 3
    return module.bits(name), index


def read_netlist(path):
    """Modules of a structural netlist as written by OpenROAD."""
    tokens = tokens_of(path)
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        module = Module(plain(tokens[index + 1]))
        modules[module.name] = module
        while tokens[index] != ";":
            index += 1
        index += 1
        while tokens[index] != "endmodule":
            keyword = tokens[index]
            if keyword in KEYWORDS:
                end = tokens.index(";", index)
                words = tokens[index + 1:end]
                width = None
                if words and words[0] == "[":
                    width = (int(words[1]), int(words[3]))
                    words = words[5:]
                if keyword == "assign":
                    target, _ = parse_expression(tokens, index + 1, module)
                    equals = tokens.index("=", index)
                    source, _ = parse_expression(tokens, equals + 1, module)
                    if len(target) != len(source):
                        raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
                    module.assigns += list(zip(target, source))
                else:
                    for word in words:
                        if word == ",":
                            continue
                        name = plain(word)
                        if width is not None:
                            module.widths[name] = width
                        if keyword in ("input", "output", "inout"):
                            module.ports[name] = keyword
                index = end + 1
                continue
            cell = plain(keyword)
            name = plain(tokens[index + 1])
            if tokens[index + 2] != "(":
                raise NetlistError(f"{path}: cannot read the statement at {keyword} {tokens[index + 1]}")
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    raise NetlistError(f"{path}: {name} has a connection by position")
                pin = plain(tokens[index + 1])
                if tokens[index + 2] != "(":
                    raise NetlistError(f"{path}: cannot read pin {pin} of {name}")
                bits, index = parse_expression(tokens, index + 3, module)
                if tokens[index] != ")":
                    raise NetlistError(f"{path}: cannot read pin {pin} of {name}")
                index += 1
                pins[pin] = bits
            if tokens[index + 1] != ";":
                raise NetlistError(f"{path}: missing ';' after {name}")
            index += 2
            module.instances[name] = (cell, pins)
        index += 1
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - offset}]", bit) for offset, bit in enumerate(bits)]


class Connectivity:
    """Drivers and loads of every net bit of one module, with assigns merged."""

    def __init__(self, module, macros):
        self.module = module
        self.macros = macros
        self.alias = {}
        for target, source in module.assigns:
            self.alias[target] = source
        self.driver = {}
        self.loads = {}
        for name, direction in module.ports.items():
            for bit in module.bits(name):
                net = self.net(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for name, (cell, pins) in module.instances.items():
            macro = macros.get(cell)
            if macro is None:
                raise NetlistError(f"{module.name}: no LEF macro for {cell} ({name})")
            for pin, bits in pins.items():
                for pin_bit, bit in pin_bits(pin, bits):
                    if pin_bit not in macro["pins"]:
                        raise NetlistError(f"{module.name}: {cell} has no pin {pin_bit} ({name})")
                    if CONSTANT.match(bit):
                        continue
                    net = self.net(bit)
                    if macro["pins"][pin_bit]["direction"] == "OUTPUT":
                        if net in self.driver:
                            raise NetlistError(f"{module.name}: net {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def net(self, bit):
        seen = set()
        while bit in self.alias:
            if bit in seen:
                raise NetlistError(f"{self.module.name}: assign loop at {bit}")
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def pin_net(self, instance, pin):
        cell, pins = self.module.instances[instance]
        base = pin.split("[")[0]
        if base not in pins:
            return None
        for pin_bit, bit in pin_bits(base, pins[base]):
            if pin_bit == pin:
                return None if CONSTANT.match(bit) else self.net(bit)
        return None

    def cell(self, instance):
        return self.module.instances[instance][0]
