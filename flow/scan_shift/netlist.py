import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DECLARATION = re.compile(
    r"\b(input|output|inout)\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
    r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction, msb, lsb) in header order
        self.ranges = {}         # vector name -> (msb, lsb)
        self.instances = {}      # name -> (master, {pin: [net bits, msb first]})
        self.path = None


def bits_of(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def parse_netlist(path):
    text = open(path).read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    position = 0

    def expression(position, module):
        # returns (bits msb first, next position)
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = expression(position, module)
                bits.extend(part)
            return bits, position + 1
        if token == ")":
            return [], position
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            digits = digits.zfill(int(width))[-int(width):]
            return ["1'b" + digit for digit in digits], position + 1
        name = unescape(token)
        if tokens[position + 1] == "[":
            index = int(tokens[position + 2])
            if tokens[position + 3] == ":":
                low = int(tokens[position + 4])
                step = -1 if index >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(index, low + step, step)], position + 6
            return ["%s[%d]" % (name, index)], position + 4
        return bits_of(name, module.ranges), position + 1

    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError("%s: expected a module at token %d" % (path, position))
        module = Module(unescape(tokens[position + 1]))
        module.path = path
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                msb = lsb = None
                if tokens[position] == "[":
                    msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = unescape(tokens[position])
                        if msb is not None:
                            module.ranges[name] = (msb, lsb)
                        if keyword != "wire":
                            module.ports.append((name, keyword, msb, lsb))
                    position += 1
                position += 1
            elif keyword == "assign":
                raise NetlistError("%s: assign statements are not handled" % path)
            else:
                master, name = keyword, unescape(tokens[position + 1])
                if tokens[position + 2] != "(":
                    raise NetlistError("%s: cannot read instance %s" % (path, name))
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise NetlistError("%s: instance %s has a positional connection" % (path, name))
                    pin = unescape(tokens[position + 1])
                    bits, position = expression(position + 3, module)
                    if tokens[position] != ")":
                        raise NetlistError("%s: cannot read pin %s of %s" % (path, pin, name))
                    pins[pin] = bits
                    position += 1
                module.instances[name] = (master, pins)
                position += 2
        modules[module.name] = module
        position += 1
    return modules


def read_model_ports(paths):
    # pin directions and widths of every module in simulation models: {module: {pin: (dir, width)}}
    ports = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in re.finditer(r"(?ms)^\s*module\s+(\w+)\b(.*?)\bendmodule\b", text):
            pins = {}
            for declaration in DECLARATION.finditer(match.group(2)):
                direction, msb, lsb, names = declaration.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for name in re.split(r"\s*,\s*", names.strip()):
                    pins[name] = (direction, width, int(msb) if msb else None, int(lsb) if lsb else None)
            ports[match.group(1)] = pins
    return ports


def model_blocks(paths):
    # module texts by name, specify blocks removed
    blocks = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"(?ms)^\s*module\s+(\w+)\b.*?\bendmodule\b", text):
            blocks[match.group(1)] = re.sub(r"(?s)\bspecify\b.*?\bendspecify\b", "", match.group(0))
    return blocks


def platform_model_files():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    files = sorted(os.path.join(folder, name) for name in os.listdir(folder)
                   if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not files:
        raise NetlistError("no cell models in %s" % folder)
    return files
