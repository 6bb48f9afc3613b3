#!/usr/bin/env python3
# Scan shift check

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
SRAM_MODELS = [
    "tb/models/fakeram_256x64.sv",
    "tb/models/fakeram7_64x256.sv",
    "tb/models/fakeram7_128x64.sv",
]
FIRST_STAGE = "*sync*stage1*"
FLOP_DELAY_NS = 0.02

# Ports of mesite_dbe as the testbenches declare them
TESTBENCH_PORTS = {
    "clk": 1, "rst_n": 1, "ring_clk": 1, "ring_rst_n": 1,
    "pix_in_data": 40, "pix_in_valid": 1, "pix_in_ready": 1,
    "pix_out_data": 40, "pix_out_valid": 1, "pix_out_ready": 1,
    "traj_data": 64, "traj_valid": 1, "traj_ready": 1,
    "ring_in_data": 8, "ring_in_valid": 1, "ring_out_data": 8, "ring_out_valid": 1,
    "test_mode": 1, "scan_en": 1, "scan_in": 8, "scan_out": 8,
}


class CheckError(Exception):
    pass


def say(message):
    print(message, flush=True)


def kit_model_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    missing = [name for name in KIT_FILES if not (folder / name).is_file()]
    if missing:
        raise CheckError(f"kit simulation models missing in {folder}: {', '.join(missing)}")
    return folder


def model_files():
    folder = kit_model_dir()
    srams = [ROOT / name for name in SRAM_MODELS]
    for path in srams:
        if not path.is_file():
            raise CheckError(f"SRAM model missing: {path}")
    return srams, [folder / name for name in KIT_FILES]


# Netlist tokens
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<mark>[()\[\]{},;:.=\#])
""", re.VERBOSE | re.DOTALL)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"unreadable text at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "escaped":
            value = match.group("escaped")
            if not SIMPLE_NAME.match(value):
                value = "\\" + value
            tokens.append(("name", value))
        else:
            tokens.append((kind, match.group(kind)))
    if position != len(text):
        raise CheckError(f"unreadable text at character {position}")
    return tokens


def read_directions(paths):
    directions = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.DOTALL)
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            pins = directions.setdefault(body.group(1), {})
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;)]*)", body.group(2)):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(2))
                for word in re.findall(r"[A-Za-z_]\w*", words):
                    if word in ("input", "output", "inout", "logic", "wire", "reg", "signed", "var"):
                        continue
                    pins[word] = declaration.group(1)
    return directions


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.assigns = []
        self._parse(tokenize(self.path.read_text()))

    def _parse(self, tokens):
        self.tokens = tokens
        self.at = 0
        while self.at < len(tokens):
            kind, value = self._next()
            if value != "module":
                raise CheckError(f"expected a module, found {value!r}")
            if self.module is not None:
                raise CheckError("the netlist holds more than one module, and the check needs a flat one")
            self.module = self._next()[1]
            self._skip_to(";")
            while True:
                kind, value = self._next()
                if value == "endmodule":
                    break
                if value in ("input", "output", "inout", "wire"):
                    self._declaration(value)
                elif value == "assign":
                    left = self._expression()
                    self._expect("=")
                    right = self._expression()
                    self._expect(";")
                    if len(left) != len(right):
                        raise CheckError(f"assign of {len(right)} bits to {len(left)}")
                    self.assigns.extend(zip(left, right))
                elif kind == "name":
                    self._instance(value)
                else:
                    raise CheckError(f"unexpected {value!r} in module {self.module}")
        del self.tokens
        if self.module is None:
            raise CheckError("no module in the netlist")

    def _next(self):
        if self.at >= len(self.tokens):
            raise CheckError("netlist ends early")
        token = self.tokens[self.at]
        self.at += 1
        return token

    def _peek(self):
        return self.tokens[self.at][1] if self.at < len(self.tokens) else None

    def _expect(self, mark):
        value = self._next()[1]
        if value != mark:
            raise CheckError(f"expected {mark!r}, found {value!r}")

    def _skip_to(self, mark):
        while self._next()[1] != mark:
            pass

    def _range(self):
        self._expect("[")
        msb = int(self._next()[1])
        self._expect(":")
        lsb = int(self._next()[1])
        self._expect("]")
        return msb, lsb

    def _declaration(self, kind):
        bits = None
        if self._peek() == "[":
            bits = self._range()
        while True:
            name = self._next()[1]
            if kind != "wire":
                self.ports[name] = kind
            if bits is not None:
                self.buses[name] = bits
            if self._next()[1] == ";":
                return

    def _bits(self, name):
        msb, lsb = self.buses[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def _expression(self):
        kind, value = self._next()
        if value == "{":
            nets = []
            while True:
                nets.extend(self._expression())
                if self._next()[1] == "}":
                    return nets
        if kind == "constant":
            width, digits = value.split("'")
            base = digits.lstrip("sS")[0].lower()
            try:
                number = int(digits.lstrip("sS")[1:].replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[base])
            except ValueError:
                raise CheckError(f"constant {value} is not a plain number")
            width = int(width) if width else 32
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(width))]
        if kind != "name":
            raise CheckError(f"unexpected {value!r} in a connection")
        if self._peek() == "[":
            self._next()
            first = int(self._next()[1])
            if self._peek() == ":":
                self._next()
                last = int(self._next()[1])
                self._expect("]")
                step = -1 if first >= last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)]
            self._expect("]")
            return [f"{value}[{first}]"]
        if value in self.buses:
            return self._bits(value)
        return [value]

    def _instance(self, master):
        if self._peek() == "#":
            raise CheckError(f"parameterized instance of {master}")
        name = self._next()[1]
        self._expect("(")
        pins = {}
        while self._peek() != ")":
            self._expect(".")
            pin = self._next()[1]
            self._expect("(")
            nets = [] if self._peek() == ")" else self._expression()
            self._expect(")")
            pins[pin] = nets
            if self._peek() == ",":
                self._next()
        self._expect(")")
        self._expect(";")
        if name in self.instances:
            raise CheckError(f"instance {name} appears twice")
        self.instances[name] = (master, pins)

    def port_bits(self, name):
        return self._bits(name) if name in self.buses else [name]

    def port_width(self, name):
        return len(self.port_bits(name))


def base_master(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def cell_kind(master):
    base = base_master(master)
    if base == master:
        return "macro"
    for pattern, kind in (
        (r"SDF[HL]x", "scan_flop"),
        (r"(DFF|ASYNC_DFF)", "flop"),
        (r"(DHL|DLL)", "latch"),
        (r"ICG", "clock_gate"),
        (r"INVx", "inverter"),
        (r"(BUFx|HB[1-4]x)", "buffer"),
    ):
        if re.match(pattern, base):
            return kind
    return "logic"


# Pin-level connectivity of a flat netlist
class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.kind = {}
        self.output = {}
        self.drivers = {}
        self.loads = {}
        unknown = set()
        for name, (master, pins) in netlist.instances.items():
            model = directions.get(re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master))
            if model is None:
                unknown.add(master)
                continue
            self.kind[name] = cell_kind(master)
            for pin, nets in pins.items():
                direction = model.get(pin)
                if direction is None:
                    raise CheckError(f"{master} has no pin {pin} (instance {name})")
                for net in nets:
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin))
                        self.output[name] = net
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        if unknown:
            raise CheckError(f"no simulation model for {', '.join(sorted(unknown))}")
        self.assign_source = {}
        for left, right in netlist.assigns:
            name = f"assign {left} = {right}"
            self.kind[name] = "assign"
            self.assign_source[name] = right
            self.output[name] = left
            self.drivers.setdefault(left, []).append((name, "Y"))
            self.loads.setdefault(right, []).append((name, "A"))
        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits(port):
                if direction == "input":
                    self.drivers.setdefault(bit, []).append(("port", bit))
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        return nets[0] if nets else None

    def master(self, instance):
        return self.netlist.instances[instance][0]

    # Follow a net back to the port that drives it
    def source_port(self, net, through=("buffer", "inverter", "assign")):
        for _ in range(256):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            if instance == "port":
                return pin
            kind = self.kind[instance]
            if kind not in through:
                return None
            if kind == "assign":
                net = self.assign_source[instance]
            elif kind == "clock_gate":
                net = self.pin_net(instance, "CLK")
            else:
                net = self.pin_net(instance, "A")
        return None

    # Find the scan inputs and scan_out bits that a net reaches through buffers and inverters
    def forward(self, net):
        inversions = {net: 0}
        queue = [net]
        ends = []
        while queue:
            current = queue.pop()
            for instance, pin in self.loads.get(current, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        ends.append(("port", pin, inversions[current], current))
                    continue
                kind = self.kind[instance]
                if kind == "scan_flop" and pin == "SI":
                    ends.append(("flop", instance, inversions[current], current))
                elif kind in ("buffer", "inverter", "assign") and pin == "A":
                    following = self.output[instance]
                    if following not in inversions:
                        inversions[following] = inversions[current] + (kind == "inverter")
                        queue.append(following)
        return ends, list(inversions)


def trace_chains(graph, chain_count):
    errors = []
    owner = {}
    chains = []
    clock_cache = {}

    def clock_of(flop):
        net = graph.pin_net(flop, "CLK")
        if net not in clock_cache:
            clock_cache[net] = graph.source_port(net, through=("buffer", "inverter", "assign", "clock_gate"))
        return clock_cache[net]

    for index in range(chain_count):
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        nets = []
        complete = False
        while True:
            ends, visited = graph.forward(net)
            nets.extend(visited)
            where = flops[-1] if flops else net
            if not ends:
                errors.append(f"chain {index}: broken after {where}, which reaches no scan input and no scan_out")
                break
            if len(ends) > 1:
                names = ", ".join(end[1] for end in ends[:4])
                errors.append(f"chain {index}: forks after {where} to {names}")
                break
            kind, target, link_inversions, _ = ends[0]
            inversions += link_inversions
            if kind == "port":
                if target != f"scan_out[{index}]":
                    errors.append(f"chain {index}: ends on {target}")
                complete = target == f"scan_out[{index}]"
                break
            if target in owner:
                errors.append(f"chain {index}: reaches {target} again, which is on chain {owner[target]}")
                break
            owner[target] = index
            flops.append(target)
            inversions += 1
            net = graph.pin_net(target, "QN")
            if net is None:
                errors.append(f"chain {index}: {target} has no QN net")
                break
        if complete and not flops:
            errors.append(f"chain {index}: holds no flop")
        clocks = sorted({str(clock_of(flop)) for flop in flops})
        chain = {"index": index, "flops": flops, "inversions": inversions, "clocks": clocks,
                 "complete": complete}
        chains.append(chain)

        # Judge the chain's clock, end and nets
        if "None" in clocks:
            lost = [flop for flop in flops if clock_of(flop) is None]
            errors.append(f"chain {index}: clock of {lost[0]} not traced to a port ({len(lost)} flops)")
        if len([clock for clock in clocks if clock != "None"]) > 1:
            errors.append(f"chain {index}: crosses clock domains ({', '.join(clocks)})")
        if flops and fnmatch.fnmatch(flops[-1].lower(), FIRST_STAGE):
            errors.append(f"chain {index}: ends on synchronizer first stage {flops[-1]}")
        for visited in nets:
            drivers = graph.drivers.get(visited, [])
            if len(drivers) > 1:
                names = ", ".join(instance if instance != "port" else f"port {pin}" for instance, pin in drivers)
                errors.append(f"chain {index}: net {visited} has {len(drivers)} drivers ({names})")

    # Find storage left off the chains
    unchained = sorted(name for name, kind in graph.kind.items()
                       if kind in ("scan_flop", "flop", "latch") and name not in owner)
    for name in unchained[:10]:
        errors.append(f"{name} ({graph.master(name)}) is on no chain")
    if len(unchained) > 10:
        errors.append(f"{len(unchained) - 10} more flops are on no chain")

    # Check the scan enables
    for name, kind in graph.kind.items():
        if kind == "scan_flop" and graph.source_port(graph.pin_net(name, "SE")) != "scan_en":
            errors.append(f"{name}: SE is not driven from scan_en")
        if kind == "clock_gate" and graph.source_port(graph.pin_net(name, "SE")) not in ("scan_en", "test_mode"):
            errors.append(f"clock gate {name}: SE is not driven from scan_en or test_mode, so it can stop the shift clock")
    return chains, errors


# Map every cell to its RVT model and delay the flop outputs
def write_simulation_netlist(source, target):
    text = Path(source).read_text()
    text = re.sub(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text)
    delays = []

    # Delay each flop output, because the models carry no delays and a
    # zero-delay clock tree or clock gate would otherwise race the data.
    def delay_output(match):
        body = re.sub(
            r"\.(QN|Q)\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)",
            lambda pin: rename(pin), match.group(3))
        return f"{match.group(1)}{match.group(2)}({body});"

    def rename(pin):
        wire = f"flop_output_{len(delays)}"
        delays.append(f"  assign #{FLOP_DELAY_NS} {pin.group(2).rstrip()} = {wire};")
        return f".{pin.group(1)}({wire})"

    text = re.sub(r"^(\s*(?:SDF|DFF)\w*_ASAP7_75t_R\s+)(\\\S+\s|\w+)\s*\((.*?)\)\s*;",
                  delay_output, text, flags=re.MULTILINE | re.DOTALL)
    end = text.rfind("endmodule")
    if end < 0:
        raise CheckError("no endmodule in the netlist")
    text = "`timescale 1ns/1ps\n" + text[:end] + "\n".join(delays) + "\n" + text[end:]
    Path(target).write_text(text)
    return len(delays)


# Connect the ports to the testbench signals of the same name
def write_instance(netlist, target):
    connections = []
    for port in netlist.ports:
        width = TESTBENCH_PORTS.get(port)
        if width is None:
            raise CheckError(f"port {port} is unknown to the testbench")
        bits = netlist.port_bits(port)
        if len(bits) > width:
            raise CheckError(f"port {port} has {len(bits)} bits, the testbench {width}")
        if port in netlist.buses:
            msb, lsb = netlist.buses[port]
            connections.append(f"    .{port}({port}[{msb}:{lsb}])")
        else:
            connections.append(f"    .{port}({port})")
    Path(target).write_text(
        f"// Generated by scripts/{Path(sys.argv[0]).name} from {netlist.path}\n"
        f"{netlist.module} dut (\n" + ",\n".join(connections) + "\n);\n")


def compile_and_run(work, top, sources, timeout):
    simulator = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-s", top, "-I", str(work), "-o", str(simulator)]
    command += [str(path) for path in sources]
    say(f"compile: {' '.join(command[:8])} ... ({len(sources)} files)")
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("iverilog is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"iverilog timed out after {timeout} s")
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if "sorry: ifnone with an edge-sensitive path" not in line]
    (work / "compile.log").write_text("\n".join(messages) + "\n")
    if result.returncode != 0:
        say("\n".join(messages[-20:]))
        raise CheckError(f"iverilog failed with code {result.returncode} (see {work / 'compile.log'})")
    say(f"compile: done in {time.time() - started:.0f} s")

    started = time.time()
    lines = []
    with open(work / "simulation.log", "w") as log:
        try:
            process = subprocess.Popen(["vvp", "-n", str(simulator)], stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
        except FileNotFoundError:
            raise CheckError("vvp is not on PATH")
        # Kill a run that outlasts the time-out, even one that prints nothing
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if line.startswith(("progress", "CHAIN", "OUTPUT", "SCAN", "RESET", "release")):
                say(f"  {line}")
        process.wait()
        watchdog.cancel()
        if time.time() - started >= timeout:
            raise CheckError(f"simulation timed out after {timeout} s")
    elapsed = time.time() - started
    say(f"simulate: done in {elapsed:.0f} s, exit code {process.returncode}")
    if process.returncode != 0:
        raise CheckError(f"vvp failed with code {process.returncode} (see {work / 'simulation.log'})")
    return lines, elapsed


def write_chains(chains, target, seed):
    longest = max(len(chain["flops"]) for chain in chains)
    lines = [f"// Generated by scripts/{Path(sys.argv[0]).name}",
             f"localparam int CHAINS = {len(chains)};",
             f"localparam int LONGEST = {longest};",
             "wire [CHAINS-1:0] chain_done;"]
    for chain in chains:
        index = chain["index"]
        clock = chain["clocks"][0]
        lines.append(
            f"scan_chain_check #(.INDEX({index}), .LENGTH({len(chain['flops'])}), "
            f".INVERTED(1'b{chain['inversions'] % 2}), .SEED({seed + 7919 * index})) u_chain_{index} (\n"
            f"  .clock({clock}), .scan_in(scan_in[{index}]), .scan_out(scan_out[{index}]), "
            f".done(chain_done[{index}]));")
    Path(target).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    parser.add_argument("netlist", help="flat gate-level netlist (write_verilog)")
    parser.add_argument("--work", default="build/gate/scan", help="folder for the testbench and logs")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shift pattern")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for compile and for simulation")
    arguments = parser.parse_args()

    started = time.time()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    errors = []
    traced = 0
    try:
        # Read the models and the netlist
        srams, kit = model_files()
        directions = read_directions(srams + kit)
        say(f"read: {len(directions)} cell and SRAM models")
        netlist = Netlist(arguments.netlist)
        say(f"read: {arguments.netlist}, module {netlist.module}, {len(netlist.instances)} instances")
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in netlist.ports:
                raise CheckError(f"the netlist has no port {port}")
        chain_count = netlist.port_width("scan_in")
        if netlist.port_width("scan_out") != chain_count:
            raise CheckError("scan_in and scan_out differ in width")
        graph = Graph(netlist, directions)

        # Trace every chain
        chains, errors = trace_chains(graph, chain_count)
        flop_count = sum(1 for kind in graph.kind.values() if kind == "scan_flop")
        on_chains = sum(len(chain["flops"]) for chain in chains)
        say(f"trace: {chain_count} chains, {on_chains} of {flop_count} scan flops on them")
        for error in errors:
            say(f"trace: FAIL {error}")
        traced = len(errors)

        # Shift a pattern through every complete chain
        results = {}
        elapsed = 0.0
        simulated = False
        runnable = [chain for chain in chains if chain["complete"] and chain["flops"]
                    and len(chain["clocks"]) == 1 and chain["clocks"][0] in ("clk", "ring_clk")]
        if len(runnable) == len(chains):
            write_simulation_netlist(netlist.path, work / "netlist_sim.v")
            write_instance(netlist, work / "scan_dut.svh")
            write_chains(chains, work / "scan_chains.svh", arguments.seed)
            sources = [ROOT / "tb/gate/scan_shift_tb.sv", ROOT / "tb/gate/scan_chain_check.sv",
                       work / "netlist_sim.v"] + srams + kit
            lines, elapsed = compile_and_run(work, "scan_shift_tb", sources, arguments.timeout)
            simulated = True
            for line in lines:
                fields = line.split()
                if fields[:1] == ["CHAIN"]:
                    values = dict(zip(fields[2::2], fields[3::2]))
                    results[int(fields[1])] = values
            if not any(line.startswith("SCAN SHIFT DONE") for line in lines):
                errors.append("the simulation did not finish")
        else:
            errors.append("simulation skipped: not every chain traced to its scan_out on one clock")

        # Report each chain
        say("")
        say(f"{'chain':>5}  {'clock':<9} {'length':>6}  {'inversions':>10}  {'polarity':<8}  {'mismatches':>10}  {'unknown':>7}  result")
        for chain in chains:
            index = chain["index"]
            result = results.get(index)
            if result is None:
                verdict, mismatches, unknowns = "NOT RUN", "-", "-"
            else:
                mismatches, unknowns = result.get("mismatches", "?"), result.get("unknowns", "?")
                verdict = "PASS" if mismatches == "0" and unknowns == "0" else "FAIL"
                if verdict == "FAIL":
                    errors.append(f"chain {index}: {mismatches} mismatches, {unknowns} unknown bits "
                                  f"on scan_out (first at bit {result.get('first', '?')})")
            polarity = "inverted" if chain["inversions"] % 2 else "true"
            say(f"{index:>5}  {'/'.join(chain['clocks']):<9} {len(chain['flops']):>6}  {chain['inversions']:>10}  "
                f"{polarity:<8}  {mismatches:>10}  {unknowns:>7}  {verdict}")
            if result is None and simulated:
                errors.append(f"chain {index}: no result from the simulation")
        say(f"scan shift: {on_chains} flops, simulation {elapsed:.0f} s, total {time.time() - started:.0f} s")
    except (CheckError, OSError, ValueError) as error:
        say(f"scan shift: FAIL {error}")
        return 1
    for error in errors[traced:]:
        say(f"scan shift: FAIL {error}")
    if errors:
        say(f"scan shift: FAIL ({len(errors)} {'problem' if len(errors) == 1 else 'problems'})")
        return 1
    say("scan shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
