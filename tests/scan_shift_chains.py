#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from collections import defaultdict

CHAIN_LIMIT = 250
PARTITION = "fcb_port"
PARTITION_CHAINS = 23
PORTS = 8
TOP_CHAINS = 232
SEED = 20250101

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
FUNCTIONAL_CLOCK = re.compile(r"^(core_clk|fc_rx_clk|fc_tx_clk)(_\d+)?$")
RESET = re.compile(r"^(core_rst_n|fc_rx_rst_n|fc_tx_rst_n)(_\d+)?$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield statement + [token]
            statement = []
        else:
            statement.append(token)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(tokens, position):
    # a net, a bit of a bus, a whole bus, a constant or a concatenation; returns names, MSB first
    token = tokens[position]
    if token == "{":
        names = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position)
            names.extend(part)
        return names, position + 1
    if "'" in token:
        return ["constant:" + token] * int(token.split("'")[0]), position + 1
    # escaped names keep their backslash, so that \\data[3] stays apart from bit 3 of a bus named data
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
        if tokens[position + 2] == ":":
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
        bit = tokens[position + 1]
        return [f"{name}[{bit}]"], position + 3
    return [("bus:" + name)], position


def parse_netlist(path):
    modules = {}
    module = None
    for statement in statements(tokens_of(path)):
        if not statement:
            continue
        if statement[0] == "module":
            module = Module(net_name(statement[1]))
            modules[module.name] = module
            continue
        if statement[-1] == "endmodule":
            module = None
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            position = 1
            bits = None
            if statement[1] == "[":
                high, low = int(statement[2]), int(statement[4])
                bits = (high, low)
                position = 6
            for token in statement[position:]:
                if token == ",":
                    continue
                name = token if keyword == "wire" else net_name(token)
                if bits:
                    module.ranges[name] = bits
                    module.width[name] = abs(bits[0] - bits[1]) + 1
                if keyword != "wire":
                    module.ports.append(name)
                    module.direction[name] = keyword
            continue
        if keyword == "assign":
            equal = statement.index("=")
            left, _ = parse_expression(statement, 1)
            right, _ = parse_expression(statement, equal + 1)
            module.aliases.append((left, right))
            continue
        # an instance: master name (.PIN(expression), ...)
        master, name = statement[0], net_name(statement[1])
        if statement[1] == "#":
            raise SystemExit(f"{path}: parameters on instance of {master} are not expected in a netlist")
        position = 3
        pins = {}
        while position < len(statement) and statement[position] != ")":
            if statement[position] == ",":
                position += 1
                continue
            pin = statement[position + 1]
            position += 3
            if statement[position] == ")":
                pins[pin] = []
                position += 1
                continue
            names, position = parse_expression(statement, position)
            pins[pin] = names
            position += 1
        module.instances.append((master, name, pins))
    return modules


class Netlist:
    """One module's connectivity, bit by bit, with sub-blocks known by their port directions."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
        for left, right in module.aliases:
            for a, b in zip(self.expand(left), self.expand(right)):
                self.union(a, b)
        self.loads = defaultdict(list)
        self.driver = {}
        self.masters = {}
        self.pins = {}
        for master, name, pins in module.instances:
            self.masters[name] = master
            bits = {}
            for pin, names in pins.items():
                names = self.expand(names)
                if master in blocks:
                    high, low = blocks[master].ranges.get(pin, (0, 0))
                    if pin in blocks[master].ranges:
                        order = range(high, low - 1, -1) if high >= low else range(high, low + 1)
                        keys = [f"{pin}[{bit}]" for bit in order]
                    else:
                        keys = [pin]
                    output = blocks[master].direction.get(pin) == "output"
                else:
                    keys = [pin]
                    output = pin in OUTPUT_PINS
                for key, net in zip(keys, names):
                    net = self.find(net)
                    bits[key] = net
                    if output:
                        self.driver[net] = (name, key)
                    else:
                        self.loads[net].append((name, key))
            self.pins[name] = bits
        self.port_nets = {}
        self.outputs = defaultdict(list)
        self.clock_ports = defaultdict(list)
        for port in module.ports:
            for bit in self.expand(["bus:" + port]):
                net = self.find(bit)
                self.port_nets[bit] = net
                if module.direction[port] == "output":
                    self.outputs[net].append(bit)
                if FUNCTIONAL_CLOCK.match(bit):
                    self.clock_ports[net].append(bit)
        self.sources = {}

    def expand(self, names):
        result = []
        for name in names:
            if name.startswith("bus:"):
                base = name[4:]
                if base in self.module.ranges:
                    high, low = self.module.ranges[base]
                    order = range(high, low - 1, -1) if high >= low else range(high, low + 1)
                    result.extend(f"{base}[{bit}]" for bit in order)
                else:
                    result.append(base)
            else:
                result.append(name)
        return result

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if b.startswith("constant:"):
                a, b = b, a
            self.parent[b] = a

    def kind(self, instance):
        master = self.masters[instance]
        if master in self.blocks:
            return "block"
        for prefix, kind in (("SDFH", "flop"), ("BUF", "buffer"), ("HB", "buffer"), ("INV", "inverter"),
                             ("AND2", "and"), ("ICG", "gate"), ("DFF", "register")):
            if master.startswith(prefix):
                return kind
        return "logic"

    def fanout(self, net, test_mode):
        """Loads reached from a net through buffers, inverters and the test_mode AND, with the inversion count."""
        reached = []
        reached.extend(("port", port, 0) for port in self.outputs.get(net, []))
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, inversions = queue.pop()
            for instance, pin in self.loads.get(current, []):
                kind = self.kind(instance)
                next_net = None
                if kind in ("buffer", "inverter") and pin == "A":
                    next_net = self.pins[instance].get("Y")
                    step = 1 if kind == "inverter" else 0
                elif kind == "and":
                    other = self.pins[instance].get("B" if pin == "A" else "A")
                    if other in test_mode:
                        next_net = self.pins[instance].get("Y")
                        step = 0
                elif kind == "flop" and pin == "SI":
                    reached.append(("flop", instance, inversions))
                elif kind == "block" and pin.startswith("scan_in"):
                    reached.append(("block", (instance, pin), inversions))
                if next_net and next_net not in seen:
                    seen.add(next_net)
                    count = inversions + step
                    reached.extend(("port", port, count) for port in self.outputs.get(next_net, []))
                    queue.append((next_net, count))
        return reached

    def buffered(self, port):
        nets = {self.port_nets[port]}
        queue = list(nets)
        while queue:
            net = queue.pop()
            for instance, pin in self.loads.get(net, []):
                if self.kind(instance) == "buffer" and pin == "A":
                    output = self.pins[instance].get("Y")
                    if output and output not in nets:
                        nets.add(output)
                        queue.append(output)
        return nets

    def clock_sources(self, net):
        """Functional clock ports behind a clock pin, through the tree, the clock gates and the clock muxes."""
        if net in self.sources:
            return self.sources[net]
        found = set()
        queue = [net]
        seen = {net}
        while queue:
            current = queue.pop()
            found.update(self.clock_ports.get(current, []))
            if current not in self.driver:
                continue
            instance, _ = self.driver[current]
            kind = self.kind(instance)
            if kind in ("flop", "register", "block"):
                continue
            inputs = ["CLK"] if kind == "gate" else [pin for pin in self.pins[instance] if pin not in OUTPUT_PINS]
            for pin in inputs:
                source = self.pins[instance].get(pin)
                if source and source not in seen:
                    seen.add(source)
                    queue.append(source)
        self.sources[net] = found
        return found


def trace_module(netlist, exit_pin):
    """Each chain from a scan_in port: flops in order, inversions, where it ends and any fault on the way."""
    test_mode = netlist.buffered("test_mode")
    chains = {}
    for port in sorted(netlist.port_nets, key=lambda name: (len(name), name)):
        match = re.match(r"^scan_in\[(\d+)\]$", port)
        if not match:
            continue
        index = int(match.group(1))
        chain = {"segments": [], "inversions": 0, "end": None, "faults": []}
        net = netlist.port_nets[port]
        flops = []
        visited = set()
        while True:
            reached = netlist.fanout(net, test_mode)
            onward = [item for item in reached if item[0] in ("flop", "block")]
            ends = [item for item in reached if item[0] == "port" and item[1].startswith("scan_out")]
            if len(onward) + len(ends) > 1:
                names = ", ".join(str(item[1]) for item in onward + ends)
                chain["faults"].append(f"forks after {len(flops)} flops into {names}")
                break
            if not onward and not ends:
                chain["faults"].append(f"stops after {len(flops)} flops" +
                                       (f" at {flops[-1]}" if flops else " at the scan_in port"))
                break
            kind, item, inversions = (onward + ends)[0]
            chain["inversions"] += inversions
            if kind == "port":
                chain["end"] = item
                break
            if kind == "flop":
                if item in visited:
                    chain["faults"].append(f"loops back to {item}")
                    break
                visited.add(item)
                flops.append(item)
                chain["inversions"] += 1
                net = netlist.pins[item].get("QN")
                if net is None:
                    chain["faults"].append(f"stops at {item}, whose QN is open")
                    break
                continue
            # a partition: the walk resumes at the scan_out pin that its own chain reaches
            if flops:
                chain["segments"].append(("flops", flops))
                flops = []
            chain["segments"].append(("block", item))
            instance, pin = item
            inner = exit_pin(instance, pin)
            if inner is None:
                chain["faults"].append(f"enters {instance}.{pin}, whose chain in the partition is broken")
                break
            net = netlist.pins[instance].get(inner)
            if net is None:
                chain["faults"].append(f"ends at {instance}.{inner}, which is open")
                break
        if flops:
            chain["segments"].append(("flops", flops))
        chains[index] = chain
    return chains


def partition_chains(path):
    modules = parse_netlist(path)
    if PARTITION not in modules:
        raise SystemExit(f"{path}: no module {PARTITION}")
    netlist = Netlist(modules[PARTITION], {})
    chains = trace_module(netlist, lambda instance, pin: None)
    flops = [name for name in netlist.masters if netlist.kind(name) == "flop"]
    for chain in chains.values():
        chain["flops"] = [flop for kind, part in chain["segments"] for flop in part]
        domains = set()
        for flop in chain["flops"]:
            domains |= netlist.clock_sources(netlist.pins[flop].get("CLK"))
        chain["domains"] = sorted(domains)
    return modules, netlist, chains, flops


def trace(arguments):
    faults = []
    partition_modules, partition, inner, partition_flops = partition_chains(arguments.partition_netlist)
    if arguments.level == PARTITION:
        module = partition_modules[PARTITION]
        netlist = partition
        chains = inner
        expected = PARTITION_CHAINS
        flops = partition_flops
    else:
        modules = parse_netlist(arguments.netlist)
        if arguments.level not in modules:
            raise SystemExit(f"{arguments.netlist}: no module {arguments.level}")
        module = modules[arguments.level]
        netlist = Netlist(module, {PARTITION: partition_modules[PARTITION]})
        expected = TOP_CHAINS

        def exit_pin(instance, pin):
            index = int(re.match(r"^scan_in\[(\d+)\]$", pin).group(1))
            chain = inner.get(index)
            if not chain or chain["faults"] or not chain["end"]:
                return None
            return chain["end"]

        chains = trace_module(netlist, exit_pin)
        flops = [name for name in netlist.masters if netlist.kind(name) == "flop"]
        for index, chain in chains.items():
            chain["flops"] = []
            domains = set()
            for kind, part in chain["segments"]:
                if kind == "flops":
                    chain["flops"].extend(part)
                    for flop in part:
                        domains |= netlist.clock_sources(netlist.pins[flop].get("CLK"))
                    continue
                instance, pin = part
                partition_index = int(re.match(r"^scan_in\[(\d+)\]$", pin).group(1))
                port = int(re.sub(r"\D", "", instance) or -1)
                chain["inversions"] += inner[partition_index]["inversions"]
                chain["flops"].extend(f"{instance}/{flop}" for flop in inner[partition_index]["flops"])
                domains |= {name if name == "core_clk" else f"{name}_{port}" for name in inner[partition_index]["domains"]}
                # chain 23 N + k runs through chain k of u_portN, and the top's own chains through no partition
                expected_pin = f"u_port{index // PARTITION_CHAINS}.scan_in[{index % PARTITION_CHAINS}]"
                if f"{instance}.{pin}" != expected_pin or index >= PORTS * PARTITION_CHAINS:
                    chain["faults"].append(f"runs through {instance}.{pin}")
            chain["domains"] = sorted(domains)
        used = defaultdict(int)
        for chain in chains.values():
            for kind, part in chain["segments"]:
                if kind == "block":
                    used[part] += 1
        for block in [name for name in netlist.masters if netlist.kind(name) == "block"]:
            for bit in range(PARTITION_CHAINS):
                if used[(block, f"scan_in[{bit}]")] != 1:
                    faults.append(f"{block}.scan_in[{bit}] is entered by {used[(block, f'scan_in[{bit}]')]} chains")

    # chains as a whole
    records = []
    on_chain = defaultdict(int)
    for index in range(expected):
        chain = chains.get(index)
        if chain is None:
            records.append({"index": index, "length": 0, "polarity": "", "domains": [], "faults": ["no scan_in port"]})
            continue
        for flop in chain["flops"]:
            on_chain[flop] += 1
        chain_faults = list(chain["faults"])
        if not chain_faults and chain["end"] != f"scan_out[{index}]":
            chain_faults.append(f"ends at {chain['end']}")
        if len(chain["flops"]) > CHAIN_LIMIT:
            chain_faults.append(f"{len(chain['flops'])} flops, over {CHAIN_LIMIT}")
        if len(chain["domains"]) != 1:
            chain_faults.append("clock domains " + (", ".join(chain["domains"]) or "none found"))
        records.append({
            "index": index,
            "length": len(chain["flops"]),
            "polarity": "inverted" if chain["inversions"] % 2 else "true",
            "domains": chain["domains"],
            "first": chain["flops"][0] if chain["flops"] else "",
            "last": chain["flops"][-1] if chain["flops"] else "",
            "faults": chain_faults,
        })
    extra = sorted(index for index in chains if index >= expected)
    if extra:
        faults.append(f"scan_in ports beyond the {expected} chains: {extra}")
    all_flops = list(flops)
    if arguments.level != PARTITION:
        blocks = [name for name in netlist.masters if netlist.kind(name) == "block"]
        all_flops += [f"{block}/{flop}" for block in blocks for flop in partition_flops]
    missing = [flop for flop in all_flops if on_chain[flop] == 0]
    twice = [flop for flop in all_flops if on_chain[flop] > 1]
    if missing:
        faults.append(f"{len(missing)} of {len(all_flops)} scan flops on no chain, such as {missing[0]}")
    if twice:
        faults.append(f"{len(twice)} scan flops on two chains, such as {twice[0]}")

    # Two runs, a pseudo-random pattern of each chain's own and 0011 on every chain. Each is long enough to
    # fill the longest chain and shift all of it out again.
    longest = max([record["length"] for record in records] + [1])
    cycles = 2 * longest + 16
    generator = random.Random(SEED)
    runs = {
        "random": [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(expected)],
        "flush": [[(0, 0, 1, 1)[cycle % 4] for cycle in range(cycles)] for _ in range(expected)],
    }
    for run, bits in runs.items():
        with open(f"{arguments.out}/{run}.hex", "w") as stimulus:
            for cycle in range(cycles):
                value = sum(bits[index][cycle] << index for index in range(expected))
                stimulus.write(f"{value:0{(expected + 3) // 4}x}\n")

    write_harness(module, expected, f"{arguments.out}/harness.sv")
    summary = {
        "level": arguments.level,
        "chains": records,
        "faults": faults,
        "flops": len(all_flops),
        "cycles": cycles,
        "runs": {run: ["".join(map(str, chain_bits)) for chain_bits in bits] for run, bits in runs.items()},
    }
    json.dump(summary, open(f"{arguments.out}/chains.json", "w"), indent=1)
    print(f"scan_shift: {arguments.level}, {len(records)} chains traced, {len(all_flops)} scan flops, "
          f"faults on {sum(1 for record in records if record['faults'])} chains and {len(faults)} others")


def write_harness(module, chains, path):
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        width = module.width.get(port, 1)
        if port == "scan_clk":
            value = "scan_clk"
        elif port in ("scan_in", "scan_out"):
            if width != chains:
                raise SystemExit(f"{module.name}: {port} has {width} bits, not {chains}")
            value = port
        elif direction == "output":
            value = ""
        elif port in ("test_mode", "scan_en"):
            value = "1'b1"
        elif FUNCTIONAL_CLOCK.match(port):
            value = "1'b0"
        elif RESET.match(port):
            value = "reset_n"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{port}({value})")
    with open(path, "w") as harness:
        harness.write("module scan_shift_harness (\n"
                      "  input  logic scan_clk,\n"
                      "  input  logic reset_n,\n"
                      f"  input  logic [{chains - 1}:0] scan_in,\n"
                      f"  output logic [{chains - 1}:0] scan_out\n"
                      ");\n\n"
                      f"  {module.name} u_dut (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def check(arguments):
    summary = json.load(open(f"{arguments.out}/chains.json"))
    chains = len(summary["chains"])
    cycles = summary["cycles"]
    failures = list(summary["faults"])
    outputs = {}
    for run in summary["runs"]:
        path = f"{arguments.out}/{run}.samples"
        samples = [line.strip() for line in open(path) if line.strip()]
        if len(samples) != cycles:
            failures.append(f"the {run} run gave {len(samples)} samples of {cycles}")
        # one line a cycle, MSB first
        outputs[run] = [[line[chains - 1 - index] if len(line) == chains else "x" for line in samples]
                        for index in range(chains)]
    rows = []
    for record in summary["chains"]:
        index = record["index"]
        length = record["length"]
        invert = record["polarity"] == "inverted"
        faults = list(record["faults"])
        checked = 0
        measured = []
        for run, bits in summary["runs"].items():
            stimulus = bits[index]
            observed = outputs[run][index]
            measured.append(measure(stimulus, observed))
            if not length or len(observed) != cycles:
                continue
            wrong = 0
            for cycle in range(length, cycles):
                checked += 1
                if observed[cycle] != str(int(stimulus[cycle - length]) ^ invert):
                    wrong += 1
            if wrong:
                faults.append(f"{wrong} of {cycles - length} {run} bits wrong")
            if cycles - length < max(length, 16):
                faults.append(f"only {cycles - length} {run} bits checked")
        simulated = measured[0] if len(set(measured)) == 1 else " / ".join(measured)
        rows.append((index, length, record["polarity"], ",".join(record["domains"]), simulated, checked,
                     "pass" if not faults else "FAIL", "; ".join(faults)))
    width = max(len(row[3]) for row in rows)
    print(f"chain  length  polarity  {'domain':<{width}}  simulated      bits  result")
    for index, length, polarity, domain, simulated, bits, result, reason in rows:
        print(f"{index:5d}  {length:6d}  {polarity:<8}  {domain:<{width}}  {simulated:<13}  {bits:4d}  {result}"
              + (f"  {reason}" if reason else ""))
    failed = [row for row in rows if row[6] != "pass"]
    for fault in failures:
        print(f"scan_shift: FAIL, {fault}")
    lengths = [row[1] for row in rows]
    print(f"scan_shift: {summary['level']}, {len(rows)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{summary['flops']} scan flops, {len(rows) - len(failed)} pass, {len(failed)} fail")
    return 1 if failed or failures else 0


def measure(stimulus, observed):
    """The delay and polarity at which the output repeats the input, found from the simulation alone."""
    cycles = len(observed)
    for delay in range(1, min(cycles - 16, 2 * CHAIN_LIMIT)):
        for invert in (0, 1):
            if all(observed[cycle] == str(int(stimulus[cycle - delay]) ^ invert) for cycle in range(delay, cycles)):
                return f"{delay} {'inverted' if invert else 'true'}"
    return "none"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--level", required=True)
    tracing.add_argument("--netlist", required=True)
    tracing.add_argument("--partition-netlist", required=True)
    tracing.add_argument("--out", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        trace(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
