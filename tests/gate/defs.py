"""Test definitions: reading routed netlists, tracing scan chains, and reading and writing the definition files."""

import os
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parents[2]
# the product's committed definitions: tests/defs, or a derivative's folder below it
COMMITTED = ROOT / os.environ.get("GATE_COMMITTED_DEFS", "tests/defs")

# the command that writes the product's definitions again
REWRITE = os.environ.get("GATE_REWRITE", "make test-defs")

CHAIN_FILES = {"stirc_lane": "stirc_lane_chains.def", "stirc": "stirc_chains.def"}
BIST_FILE = "stirc_bist.def"
PINS_FILE = "stirc_test_pins.rst"
MODES = ["func", "jtag", "bist", "shift", "capture"]

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"}
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
LOCKUP_LATCH = re.compile(r"sg13g2_dllrq_\d+$")
TRANSPARENT = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


class DefinitionError(Exception):
    pass


def folder():
    """The definitions a check reads: GATE_DEFS, or the committed ones."""
    return pathlib.Path(os.environ.get("GATE_DEFS", COMMITTED))


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def escaped(name):
    """A netlist name as a Verilog identifier in a hierarchical reference."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# netlists

class Netlist:
    """One flat module of a routed netlist: ports, instances and the loads of each net."""

    def __init__(self, path, modules=None):
        text = path.read_text()
        header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
        if not header:
            raise DefinitionError(f"{path}: no module")
        self.path = path
        self.name = header[1]
        body = text[header.end():text.rindex("endmodule")]

        self.ports = {}
        for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                     body, re.M):
            for port in names.split(","):
                width = abs(int(msb) - int(lsb)) + 1 if msb else 0
                self.ports[port.strip()] = (direction, width)

        self.masters = {}
        self.pins = {}
        self.loads = {}
        modules = modules or {}
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
        for master, instance, connections in statement.findall(body):
            if master in ("input", "output", "inout", "wire"):
                continue
            instance = plain(instance)
            self.masters[instance] = master
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", connections, re.S):
                bits = self.bits(net)
                if len(bits) == 1 and (master not in modules or modules[master].ports[pin][1] == 0):
                    pins[pin] = bits[0]
                    self.add_load(master, modules, instance, pin, bits[0])
                    continue
                width = modules[master].ports[pin][1] if master in modules else len(bits)
                if len(bits) == 1 and width > 1:
                    bits = [f"{bits[0]}[{index}]" for index in range(width - 1, -1, -1)]
                if len(bits) != width:
                    raise DefinitionError(f"{path}: {instance} pin {pin} has {len(bits)} bits, expected {width}")
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
                    self.add_load(master, modules, instance, f"{pin}[{index}]", bit)
            self.pins[instance] = pins
        expected = len(re.findall(r"^\s*(?:sg13g2_\w+|RM_\w+|stirc\w*)\s+\S+\s*\(", body, re.M))
        if expected != len(self.masters):
            raise DefinitionError(f"{path}: read {len(self.masters)} instances of {expected}")

    @staticmethod
    def bits(net):
        net = net.strip()
        if net.startswith("{"):
            return [plain(part) for part in net[1:-1].split(",")]
        return [plain(net)] if net else []

    def add_load(self, master, modules, instance, pin, net):
        if master in modules:
            if modules[master].ports[pin.split("[")[0]][0] != "input":
                return
        elif pin in OUTPUT_PINS:
            return
        self.loads.setdefault(net, []).append((instance, pin))

    def port_bits(self, name):
        direction, width = self.ports[name]
        return [f"{name}[{index}]" for index in range(width)] if width else [name]

    def all_port_bits(self):
        return [bit for name in self.ports for bit in self.port_bits(name)]


def scan_loads(netlist, net, seen, inverted=False):
    """The scan-path loads that a net reaches, through buffers, delay cells and pairs of inverters."""
    found = []
    if net in seen:
        return found
    seen.add(net)
    loads = []
    if net.startswith("scan_out[") and netlist.ports.get("scan_out", ("",))[0] == "output":
        loads.append(("port", net))
    for instance, pin in netlist.loads.get(net, []):
        master = netlist.masters[instance]
        if TRANSPARENT.match(master) and pin == "A":
            found += scan_loads(netlist, netlist.pins[instance]["X"], seen, inverted)
        elif INVERTER.match(master) and pin == "A":
            found += scan_loads(netlist, netlist.pins[instance]["Y"], seen, not inverted)
        elif SCAN_FLOP.match(master) and pin == "SCD":
            loads.append(("flop", instance))
        elif LOCKUP_LATCH.match(master) and pin == "D":
            loads.append(("latch", instance))
        elif pin.startswith("scan_in["):
            loads.append(("block", instance, pin))
    if inverted and loads:
        raise DefinitionError(f"{netlist.name}: the scan path to {' '.join(loads[0][1:])} is inverted")
    return found + loads


def trace_chains(netlist, blocks=None):
    """Every chain from scan_in[k] to a scan_out pin, as the netlist connects it.

    blocks maps an instance's master to that master's chains, which a chain
    passes through from its scan_in pin to its scan_out pin.
    """
    blocks = blocks or {}
    chains = []
    for start in netlist.port_bits("scan_in"):
        elements = []
        net = start
        while True:
            found = scan_loads(netlist, net, set())
            if len(found) != 1:
                names = ", ".join(" ".join(item[1:]) for item in found) or "nothing"
                raise DefinitionError(f"{netlist.name}: the chain from {start} reaches {names} after "
                                      f"{len(elements)} elements")
            kind, *rest = found[0]
            if kind == "port":
                stop = rest[0]
                break
            if kind == "block":
                instance, pin = rest
                master = netlist.masters[instance]
                index = int(re.search(r"\[(\d+)\]", pin)[1])
                inner = blocks[master][index]
                elements.append(("block", instance, index, inner["length"]))
                net = netlist.pins[instance][inner["scan_out"]]
                continue
            instance = rest[0]
            elements.append((kind, instance))
            if len(elements) > 100000:
                raise DefinitionError(f"{netlist.name}: the chain from {start} does not end")
            net = netlist.pins[instance]["Q"]
        length = sum(1 if element[0] == "flop" else element[3] if element[0] == "block" else 0
                     for element in elements)
        chains.append({"scan_in": start, "scan_out": stop, "length": length,
                       "latches": sum(element[0] == "latch" for element in elements), "elements": elements})
    return chains


# chain definitions

def write_chains(path, design, chains, generator, source):
    lines = [f"# generated by {generator} from {source}; {REWRITE} writes it again",
             f"design {design}",
             f"chains {len(chains)}",
             ""]
    for index, chain in enumerate(chains):
        lines.append(f"chain {index} {chain['scan_in']} {chain['scan_out']} length {chain['length']} "
                     f"latches {chain['latches']}")
        for element in chain["elements"]:
            if element[0] == "block":
                lines.append(f"  block {element[1]} chain {element[2]} length {element[3]}")
            else:
                lines.append(f"  {element[0]} {element[1]}")
        lines.append("end")
        lines.append("")
    path.write_text("\n".join(lines))


def read_chains(path):
    """Chains of a definition file, each with its stated length checked against its elements."""
    if not path.exists():
        raise DefinitionError(f"{path} is missing")
    design = None
    chains = []
    count = None
    chain = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{path.name} line {number}"
        if not words or words[0].startswith("#"):
            continue
        if chain is None:
            if words[0] == "design" and len(words) == 2:
                design = words[1]
            elif words[0] == "chains" and len(words) == 2:
                count = int(words[1])
            elif words[0] == "chain" and len(words) == 8 and words[4] == "length" and words[6] == "latches":
                if int(words[1]) != len(chains):
                    raise DefinitionError(f"{where}: chain {words[1]} out of order")
                chain = {"scan_in": words[2], "scan_out": words[3], "length": int(words[5]),
                         "latches": int(words[7]), "elements": []}
            else:
                raise DefinitionError(f"{where}: not understood: {line.strip()}")
            continue
        if words[0] in ("flop", "latch") and len(words) == 2:
            chain["elements"].append((words[0], words[1]))
        elif words[0] == "block" and len(words) == 6 and words[2] == "chain" and words[4] == "length":
            chain["elements"].append(("block", words[1], int(words[3]), int(words[5])))
        elif words == ["end"]:
            flops = sum(1 if element[0] == "flop" else element[3] if element[0] == "block" else 0
                        for element in chain["elements"])
            latches = sum(element[0] == "latch" for element in chain["elements"])
            if (flops, latches) != (chain["length"], chain["latches"]):
                raise DefinitionError(f"{where}: chain {len(chains)} states length {chain['length']} and "
                                      f"{chain['latches']} latches, but lists {flops} flops and {latches} latches")
            chains.append(chain)
            chain = None
        else:
            raise DefinitionError(f"{where}: not understood: {line.strip()}")
    if chain is not None or design is None or count != len(chains):
        raise DefinitionError(f"{path.name}: {len(chains)} whole chains, header says {count}")
    return design, chains


# BIST definition

def read_bist(path):
    if not path.exists():
        raise DefinitionError(f"{path} is missing")
    bist = {"instructions": {}, "registers": {}, "fields": {}, "memories": [], "steps": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{path.name} line {number}"
        if not words or words[0].startswith("#"):
            continue
        try:
            key = words[0]
            if key == "design":
                bist["design"] = words[1]
            elif key == "ir" and words[2] == "capture":
                bist["ir_length"] = int(words[1])
                bist["ir_capture"] = int(words[3], 2)
            elif key == "instruction":
                bist["instructions"][words[1]] = {"code": int(words[2], 2), "register": words[4]}
                if len(words[2]) != bist["ir_length"]:
                    raise DefinitionError(f"{where}: code {words[2]} is not {bist['ir_length']} bits")
            elif key == "register":
                bist["registers"][words[1]] = {"length": int(words[3]), "capture": int(words[5], 16)}
            elif key == "field":
                bist["fields"].setdefault(words[1], {})[words[4]] = (int(words[2]), int(words[3]))
            elif key == "memory":
                bist["memories"].append({"bit": int(words[1]), "instance": words[2], "master": words[3]})
            elif key in ("pass", "fail_mask"):
                bist[key] = int(words[1], 16)
            elif key == "cycles":
                bist["cycles"] = int(words[1])
            elif key == "limit":
                bist["limit"] = int(words[1])
            elif key == "step":
                bist["steps"].append(words[1:])
            else:
                raise DefinitionError(f"{where}: not understood: {line.strip()}")
        except (IndexError, ValueError, KeyError):
            raise DefinitionError(f"{where}: not understood: {line.strip()}")
    for name in ("design", "ir_length", "pass", "fail_mask", "cycles", "limit"):
        if name not in bist:
            raise DefinitionError(f"{path.name}: no {name}")
    if sorted(memory["bit"] for memory in bist["memories"]) != list(range(len(bist["memories"]))):
        raise DefinitionError(f"{path.name}: the memories do not take fail bits 0 to {len(bist['memories']) - 1} once each")
    for name, instruction in bist["instructions"].items():
        if instruction["register"] not in bist["registers"]:
            raise DefinitionError(f"{path.name}: instruction {name} selects no register that the file lists")
    return bist


# test pin list

def read_pins(path):
    """Rows of the first table of the pin list: port, direction, width and a value or role for each mode."""
    if not path.exists():
        raise DefinitionError(f"{path} is missing")
    lines = path.read_text().splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) < 3:
        raise DefinitionError(f"{path.name}: no table")
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        return [line[start:end if number < len(spans) - 1 else None].strip()
                for number, (start, end) in enumerate(spans)]

    heading = cells(lines[rules[0] + 1])
    if heading != ["port", "direction", "width", *MODES]:
        raise DefinitionError(f"{path.name}: the table's columns are {heading}")
    pins = {}
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        port, direction, width, *values = cells(line)
        pins[port.strip("`")] = {"direction": direction, "width": int(width), **dict(zip(MODES, values))}
    return pins


def static_value(pins, port, mode):
    """The value that the pin list holds a port at in a mode: 0, 1 or x."""
    text = pins[port][mode]
    match = re.match(r"([01x])\b", text)
    return match[1] if match else None


def mode_plusargs(mode, ports):
    """Plusargs that set a bench's test pins as the pin list gives them in a mode."""
    pins = read_pins(folder() / PINS_FILE)
    words = []
    for port in ports:
        if port not in pins:
            raise DefinitionError(f"the pin list has no {port}")
        text = pins[port][mode]
        level = static_value(pins, port, mode)
        clock = re.match(r"clock ([0-9.]+) ns", text)
        if clock:
            words.append(f"+pin_{port}=clock:{clock[1]}")
        elif level:
            words.append(f"+pin_{port}={level}")
        elif text.startswith(("reset", "data")):
            words.append(f"+pin_{port}={text.split(',')[0].split()[0]}")
        else:
            raise DefinitionError(f"the pin list gives {port} the role '{text}' in mode {mode}, "
                                  "which the bench can't drive")
    return words
