import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

# PATTERN
# The flush that stays in the chains is a maximal-length sequence of order 12, so the last 12 bits that
# every member held form a code of its own (up to 4,083 members a chain).
SEED = 1
MARGIN = 16
CODE_BITS = 12
CODE_TAPS = (12, 6, 4, 1)
SIM_TIMEOUT = 900
TB_TOP = "scan_shift_tb"

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|`[^\n]*|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)",
    re.S,
)
CHAIN_LINE = re.compile(r"chain (\d+) (\S+) (\S+) (\S+) (\d+)$")
PORT_DIRECTIONS = ("input", "output", "inout")
SKIPPED_STATEMENTS = ("wire", "reg", "assign", "supply0", "supply1", "tri")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def reference(name):
    return name + " " if name.startswith("\\") else name


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.instances = {}


def read_netlist(path, modules):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error.strerror}")
    statement = []
    module = None
    for match in TOKEN.finditer(text):
        token = next((group for group in match.groups() if group), None)
        if token is None:
            continue
        if token == "endmodule":
            module = None
            statement = []
        elif token == ";":
            module = read_statement(statement, module, modules, path)
            statement = []
        else:
            statement.append(token)
    if not modules:
        raise CheckError(f"no module in {path}")


def read_statement(statement, module, modules, path):
    if not statement:
        return module
    head = statement[0]
    if head == "module":
        module = Module(plain(statement[1]))
        module.port_order = [plain(token) for token in statement[2:] if token not in "(),"]
        modules[module.name] = module
        return module
    if module is None:
        raise CheckError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
    if head in PORT_DIRECTIONS:
        rest = [token for token in statement[1:] if token not in ("wire", "reg", "logic")]
        msb = lsb = None
        if rest and rest[0] == "[":
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[5:]
        for name in rest:
            if name != ",":
                module.ports[plain(name)] = (head, msb, lsb)
        return module
    if head in SKIPPED_STATEMENTS:
        return module
    position = 1
    if statement[position] == "#":
        depth = 0
        for position in range(2, len(statement)):
            depth += {"(": 1, ")": -1}.get(statement[position], 0)
            if depth == 0:
                break
        position += 1
    name = statement[position]
    pins = {}
    index = position + 2
    while index < len(statement):
        if statement[index] == ".":
            pin = statement[index + 1]
            depth, start = 0, index + 2
            for end in range(start, len(statement)):
                depth += {"(": 1, ")": -1}.get(statement[end], 0)
                if depth == 0:
                    break
            pins[pin] = " ".join(statement[start + 1:end])
            index = end
        index += 1
    module.instances[plain(name)] = (head, name, pins)
    return module


# CHAINS
def read_chains(path):
    chains = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read chains {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        match = CHAIN_LINE.match(line)
        if match:
            bit = int(match.group(1))
            if match.group(3) != f"scan_in[{bit}]" or match.group(4) != f"scan_out[{bit}]":
                raise CheckError(f"{path}:{number}: chain {bit} is not on scan_in[{bit}] and scan_out[{bit}]")
            chains.append({"bit": bit, "clock": match.group(2), "count": int(match.group(5)), "members": []})
        elif line.startswith("  ") and chains and len(line.split()) == 1:
            chains[-1]["members"].append(line.strip())
        elif line.strip():
            raise CheckError(f"{path}:{number}: unreadable line: {line.strip()[:60]}")
    if not chains:
        raise CheckError(f"no chain in {path}")
    return chains


# PLAN
def scan_width(module):
    widths = []
    for port in ("scan_in", "scan_out"):
        if port not in module.ports:
            raise CheckError(f"{module.name} has no port {port}")
        direction, msb, lsb = module.ports[port]
        if msb is None or lsb != 0:
            raise CheckError(f"{module.name}.{port} is not a vector [N:0]")
        widths.append(msb + 1)
    if widths[0] != widths[1]:
        raise CheckError(f"{module.name} has {widths[0]} scan inputs and {widths[1]} scan outputs")
    return widths[0]


def check_members(module, chains, scope, problems, label):
    by_member = {}
    for chain in chains:
        found = []
        for name in chain["members"]:
            instance = module.instances.get(name)
            if instance is None:
                problems.append(f"{label} chain {chain['bit']}: {name} is not in {module.name}")
            elif not instance[0].startswith("SDF") or "QN" not in instance[2] or "SI" not in instance[2]:
                problems.append(f"{label} chain {chain['bit']}: {name} is a {instance[0]}, not a scan flop")
            else:
                found.append(scope + reference(instance[1]) + ".QN")
            if name in by_member:
                problems.append(f"{label}: {name} is on chains {by_member[name]} and {chain['bit']}")
            by_member[name] = chain["bit"]
        if len(chain["members"]) != chain["count"]:
            problems.append(f"{label} chain {chain['bit']}: {len(chain['members'])} members listed for {chain['count']}")
        chain["references"] = found if len(found) == len(chain["members"]) == chain["count"] else None
        chain["unchecked"] = "not checked"
    # Every scan flop is on a chain, the spare flops too: their D is tied until a fix takes one, and
    # scan must reach it then as any other register.
    loose = sorted(name for name, (cell, _, _) in module.instances.items() if cell.startswith("SDF") and name not in by_member)
    spares = [name for name in loose if name.startswith("spare_")]
    if len(loose) > len(spares):
        problems.append(f"{label}: {len(loose) - len(spares)} scan flops on no chain, "
                        f"first {next(n for n in loose if not n.startswith('spare_'))}")
    if spares:
        problems.append(f"{label}: {len(spares)} spare flops on no chain, first {spares[0]}")


def build_plan(args):
    modules = {}
    read_netlist(args.netlist, modules)
    if args.top not in modules:
        raise CheckError(f"{args.netlist} has no module {args.top}")
    top = modules[args.top]
    width = scan_width(top)
    problems = []

    chains = read_chains(args.chains)
    check_members(top, chains, "dut.", problems, args.top)
    for chain in chains:
        chain["label"] = args.top
        chain["length"] = chain["count"]

    parts = {}
    for module_name, netlist, chains_file, clock in args.part or []:
        part_modules = {}
        read_netlist(netlist, part_modules)
        if module_name not in part_modules:
            raise CheckError(f"{netlist} has no module {module_name}")
        parts[module_name] = (part_modules[module_name], read_chains(chains_file), clock, netlist)

    for place in args.place or []:
        try:
            instance_name, module_name, base = place.split(":")
            base = int(base)
        except ValueError:
            raise CheckError(f"partition place {place} is not INSTANCE:MODULE:BASE")
        if module_name not in parts:
            raise CheckError(f"partition {module_name} has no netlist and chains (--part)")
        instance = top.instances.get(instance_name)
        if instance is None or instance[0] != module_name:
            raise CheckError(f"{args.top} has no {module_name} instance {instance_name}")
        part_module, part_chains, _, _ = parts[module_name]
        scope = "dut." + reference(instance[1]) + "."
        if args.stub:
            scope = None
        for part_chain in part_chains:
            chain = dict(part_chain, members=list(part_chain["members"]))
            chain["bit"] = base + part_chain["bit"]
            chain["label"] = f"{instance_name} {part_chain['bit']}"
            chain["length"] = chain["count"]
            chains.append(chain)
        if scope:
            check_members(part_module, chains[-len(part_chains):], scope, problems, instance_name)
        else:
            for chain in chains[-len(part_chains):]:
                chain["references"] = None
                chain["unchecked"] = "stub"

    bits = {}
    for chain in chains:
        if not 0 <= chain["bit"] < width:
            raise CheckError(f"chain {chain['bit']} ({chain['label']}) is outside scan_out[{width - 1}:0]")
        if chain["bit"] in bits:
            problems.append(f"scan_out[{chain['bit']}] is listed for {bits[chain['bit']]} and {chain['label']}")
        bits[chain["bit"]] = chain["label"]
    missing = [bit for bit in range(width) if bit not in bits]
    if missing:
        problems.append(f"scan_out bits on no listed chain: {', '.join(map(str, missing))}")
    chains.sort(key=lambda chain: chain["bit"])
    return top, parts, chains, width, problems


# STIMULUS
def stimulus(bit, segment, flush):
    generator = random.Random(SEED * 100003 + bit)
    bits = [(index >> 1) & 1 for index in range(segment)]
    bits += [1] + [0] * (segment - 1)
    bits += [0] + [1] * (segment - 1)
    bits += [generator.getrandbits(1) for _ in range(segment)]
    state = generator.randrange(1, 1 << CODE_BITS)
    for _ in range(flush):
        bits.append(state & 1)
        feedback = 0
        for tap in CODE_TAPS:
            feedback ^= (state >> (CODE_BITS - tap)) & 1
        state = (state >> 1) | (feedback << (CODE_BITS - 1))
    return "".join(map(str, bits))


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


# BENCH
def port_connection(name, direction, args):
    if name in args.clock:
        return "clock"
    if name in args.hold:
        return args.hold[name]
    if name in ("scan_in", "scan_out"):
        return name
    if direction == "input":
        return "'0"
    return ""


def write_bench(work, top, chains, width, cycles, args):
    lines = [
        "`timescale 1ns/10ps",
        f"module {TB_TOP};",
        "",
        "  reg clock = 1'b0;",
        f"  reg [{width - 1}:0] scan_in;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer observed;",
        "  integer members;",
        "",
        f"  {top.name} dut (",
    ]
    connections = []
    for name in top.port_order:
        connections.append(f"    .{name} ({port_connection(name, top.ports[name][0], args)})")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // SHIFT",
        "  // scan_out is sampled just before each rising edge, so cycle t shows the bit sent at t - length.",
        "  // The members are read after each of the last edges.",
        "  initial begin",
        f"    $readmemb(\"{(work / 'stimulus.txt').resolve()}\", stimulus);",
        f"    observed = $fopen(\"{(work / 'observed.txt').resolve()}\", \"w\");",
        f"    members = $fopen(\"{(work / 'members.txt').resolve()}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stimulus[cycle];",
        "      #4 $fwrite(observed, \"%b\\n\", scan_out);",
        "      #1 clock = 1'b1;",
        "      #5 clock = 1'b0;",
        f"      if (cycle >= {cycles - CODE_BITS}) begin",
    ]
    for chain in chains:
        if chain["references"]:
            joined = ",\n          ".join(chain["references"])
            lines.append(f"        $fwrite(members, \"%0d {chain['bit']} %b\\n\", cycle, {{\n          {joined}}});")
    lines += [
        "      end",
        "    end",
        "    $fclose(observed);",
        "    $fclose(members);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    (work / "tb.sv").write_text("\n".join(lines) + "\n")


def write_stub(module, chains, clock):
    lines = [f"module {module.name} ({', '.join(module.port_order)});"]
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        vector = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {direction}{vector} {name};")
    lines.append("")
    width = module.ports["scan_out"][1] + 1
    by_bit = {chain["bit"]: chain["count"] for chain in chains}
    outputs = []
    for bit in range(width):
        length = by_bit.get(bit)
        if not length:
            outputs.append("1'b0")
            continue
        lines.append(f"  reg [{length - 1}:0] chain_{bit};")
        shifted = f"scan_in[{bit}]" if length == 1 else f"{{chain_{bit}[{length - 2}:0], scan_in[{bit}]}}"
        lines.append(f"  always @(posedge {clock}) if (scan_en) chain_{bit} <= ~{shifted};")
        outputs.append(f"chain_{bit}[{length - 1}]")
    lines.append(f"  assign scan_out = {{{', '.join(reversed(outputs))}}};")
    for name in module.port_order:
        direction = module.ports[name][0]
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# JUDGE
def find_delay(seen, sent, segment):
    cycles = len(sent)
    inverted = invert(sent)
    for delay in range(cycles - segment + 1):
        if seen[delay:] == sent[:cycles - delay]:
            return delay, False
        if seen[delay:] == inverted[:cycles - delay]:
            return delay, True
    return None


def judge(chain, stimuli, seen, members, segment):
    sent = stimuli[chain["bit"]]
    cycles = len(sent)
    length = chain["length"]
    expected = invert(sent) if length % 2 else sent
    result = {"bit": chain["bit"], "clock": chain["clock"], "label": chain["label"], "length": length,
              "unchecked": chain["unchecked"]}
    result["shift"] = seen[length:] == expected[:cycles - length]
    result["observed"] = find_delay(seen, sent, segment)
    result["source"] = chain["bit"]
    if result["observed"] is None and set(seen[cycles - segment:]) <= {"0", "1"}:
        for bit, other in stimuli.items():
            if bit != chain["bit"]:
                result["observed"] = find_delay(seen, other, segment)
                if result["observed"]:
                    result["source"] = bit
                    break
    if not result["shift"]:
        wrong = [cycle for cycle in range(length, cycles) if seen[cycle] != expected[cycle - length]]
        result["wrong"] = (len(wrong), cycles - length, wrong[0])
    result["members"] = None
    if chain["references"]:
        codes = ["".join(sent[cycle - index] for cycle in range(cycles - CODE_BITS, cycles)) for index in range(length)]
        if len(set(codes)) != length:
            raise CheckError(f"the flush gives two members of chain {chain['bit']} the same code")
        codes = [code if index % 2 else invert(code) for index, code in enumerate(codes)]
        if members is None or len(members) != CODE_BITS or any(len(snapshot) != length for snapshot in members):
            raise CheckError(f"the members of chain {chain['bit']} were not read back")
        held = ["".join(snapshot[index] for snapshot in members) for index in range(length)]
        wrong = [index for index in range(length) if held[index] != codes[index]]
        first = chain["members"][wrong[0]] if wrong else ""
        result["members"] = (length - len(wrong), length, first)
    passed = result["shift"] and result["observed"] == (length, length % 2 == 1) and result["source"] == chain["bit"]
    if result["members"] and result["members"][0] != length:
        passed = False
    result["passed"] = passed
    return result


def write_report(path, header, results, problems, failure):
    lines = list(header)
    if results:
        lines.append(f"{'bit':>4}  {'clock':<10}  {'chain':<12}  {'length':>6}  {'observed':<26}  {'members':<12}  result")
    for result in results:
        observed = "none"
        if result["observed"]:
            delay, inverted = result["observed"]
            observed = f"{delay} {'inverted' if inverted else 'true'}"
            if result["source"] != result["bit"]:
                observed += f" from scan_in[{result['source']}]"
        members = result["unchecked"] if result["members"] is None else f"{result['members'][0]}/{result['members'][1]}"
        lines.append(f"{result['bit']:>4}  {result['clock']:<10}  {result['label']:<12}  {result['length']:>6}  "
                     f"{observed:<26}  {members:<12}  {'PASS' if result['passed'] else 'FAIL'}")
    for result in results:
        if result.get("wrong"):
            count, compared, first = result["wrong"]
            lines.append(f"chain {result['bit']}: {count} of {compared} shifted bits wrong, first at cycle {first}")
        if result["members"] and result["members"][0] != result["members"][1]:
            lines.append(f"chain {result['bit']}: members differ from the listing, first {result['members'][2]}")
    for problem in problems:
        lines.append(f"problem: {problem}")
    failed = sum(not result["passed"] for result in results)
    if failure:
        lines.append(f"FAIL: could not run: {failure}")
    elif failed or problems:
        lines.append(f"FAIL: {failed} of {len(results)} chains failed, {len(problems)} problems")
    else:
        lines.append(f"PASS: {len(results)} of {len(results)} chains")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failure or failed or problems else 0


def run(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("observed.txt", "members.txt", "stubs.v"):
        (work / stale).unlink(missing_ok=True)
    header = [f"scan shift of {args.top}: {args.netlist}, {args.chains}"]
    results, problems = [], []
    try:
        args.hold = dict(item.split("=", 1) for item in args.hold)
        args.hold = {name: f"1'b{value}" for name, value in args.hold.items()}
        top, parts, chains, width, problems = build_plan(args)
        for name in list(args.clock) + list(args.hold):
            if name not in top.ports:
                raise CheckError(f"{top.name} has no port {name}")

        longest = max(chain["length"] for chain in chains)
        segment = (longest + MARGIN + 3) // 4 * 4
        flush = longest + MARGIN
        cycles = 4 * segment + flush
        sent = {chain["bit"]: stimulus(chain["bit"], segment, flush) for chain in chains}
        rows = []
        for cycle in range(cycles):
            rows.append("".join(sent[bit][cycle] if bit in sent else "0" for bit in reversed(range(width))))
        (work / "stimulus.txt").write_text("\n".join(rows) + "\n")

        files = [args.cells] + list(args.models or [])
        if args.stub:
            stubs = [write_stub(module, part_chains, clock) for module, part_chains, clock, _ in parts.values()]
            (work / "stubs.v").write_text("\n".join(stubs))
            files.append(str(work / "stubs.v"))
        else:
            files += [netlist for _, _, _, netlist in parts.values()]
        files.append(args.netlist)
        write_bench(work, top, chains, width, cycles, args)
        files.append(str(work / "tb.sv"))
        (work / "files.f").write_text("\n".join(str(Path(name).resolve()) for name in files) + "\n")
        for name in files:
            if not Path(name).is_file():
                raise CheckError(f"missing file {name}")

        holds = ", ".join(f"{name} {value[-1]}" for name, value in args.hold.items())
        partitions = ""
        if parts:
            partitions = ", partitions as " + ("shift register models" if args.stub else "their netlists")
        header.append(f"{cycles} shift cycles, clocks {' '.join(args.clock)} together, {holds}{partitions}")

        start = time.time()
        with open(work / "sim.log", "w") as log:
            try:
                status = subprocess.run(args.sim, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=SIM_TIMEOUT).returncode
            except subprocess.TimeoutExpired:
                raise CheckError(f"simulation ran past {SIM_TIMEOUT} s, see {work / 'sim.log'}")
        if status != 0:
            raise CheckError(f"simulator exited {status}, see {work / 'sim.log'}")
        header.append(f"simulation took {time.time() - start:.1f} s")

        observed_file = work / "observed.txt"
        if not observed_file.is_file():
            raise CheckError(f"the testbench wrote no {observed_file}")
        seen_rows = observed_file.read_text().split()
        if len(seen_rows) != cycles or any(len(row) != width for row in seen_rows):
            raise CheckError(f"{observed_file} has {len(seen_rows)} rows for {cycles} cycles of {width} bits")
        loaded = {}
        members_file = work / "members.txt"
        if members_file.is_file():
            for line in members_file.read_text().splitlines():
                _, bit, bits = line.split()
                loaded.setdefault(int(bit), []).append(bits.lower())
        for chain in chains:
            column = width - 1 - chain["bit"]
            seen = "".join(row[column] for row in seen_rows).lower()
            results.append(judge(chain, sent, seen, loaded.get(chain["bit"]), segment))
    except CheckError as error:
        return write_report(args.report, header, results, problems, str(error))
    except (OSError, ValueError, IndexError, KeyError) as error:
        return write_report(args.report, header, results, problems, f"{type(error).__name__} {error}")
    return write_report(args.report, header, results, problems, None)


# PLANTED FAULTS
def instance_span(text, name):
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name
    match = re.search(r"\s" + re.escape(escaped) + r"\s*\(", text)
    if not match:
        raise CheckError(f"no instance {name} in the netlist")
    return match.start(), text.index(";", match.end())


def connection(text, name, pin, new=None):
    start, end = instance_span(text, name)
    block = text[start:end]
    match = re.search(r"\." + pin + r"\(([^()]*)\)", block)
    if not match:
        raise CheckError(f"{name} has no pin {pin}")
    if new is None:
        return match.group(1)
    block = block[:match.start(1)] + new + block[match.end(1):]
    return text[:start] + block + text[end:]


def plant(args):
    text = Path(args.netlist).read_text()
    chains_text = Path(args.chains).read_text()
    chains = read_chains(args.chains)
    if len(chains) < 2 or min(len(chain["members"]) for chain in chains[:2]) < 3:
        raise CheckError("a fault needs two chains of three members or more")
    first = chains[0]["members"]
    victim = first[len(first) // 2]
    if args.fault == "swap":
        other = chains[1]["members"]
        partner = other[len(other) // 3]
        victim_net = connection(text, victim, "SI")
        partner_net = connection(text, partner, "SI")
        text = connection(text, victim, "SI", partner_net)
        text = connection(text, partner, "SI", victim_net)
        detail = f"SI of {victim} (chain {chains[0]['bit']}) and {partner} (chain {chains[1]['bit']}) swapped"
    elif args.fault == "gate":
        match = re.search(r"\sICG\w*\s+(\\\S+|\w+)\s*\(", text)
        if not match:
            raise CheckError("no clock gate in the netlist")
        gate = plain(match.group(1))
        text = connection(text, gate, "SE", "1'b0")
        detail = f"test enable of clock gate {gate} tied to 0"
    elif args.fault == "stuck":
        text = connection(text, victim, "SI", "1'b0")
        detail = f"SI of {victim} (chain {chains[0]['bit']}) tied to 0"
    elif args.fault == "spare":
        # A spare flop taken off its chain: what it fed takes its scan input, its SI is tied low, and
        # the listing drops it, so that the chain still shifts and only the membership shows the fault.
        listed = [(chain, name) for chain in chains for name in chain["members"] if name.startswith("spare_")]
        if not listed:
            raise CheckError("no spare flop on a chain")
        chain, spare = listed[0]
        position = chain["members"].index(spare)
        if position == len(chain["members"]) - 1:
            raise CheckError(f"{spare} ends chain {chain['bit']}")
        following = chain["members"][position + 1]
        before = connection(text, spare, "SI")
        text = connection(text, following, "SI", before)
        text = connection(text, spare, "SI", "1'b0")
        bit = chain["bit"]
        old_head = f"chain {bit} {chain['clock']} scan_in[{bit}] scan_out[{bit}] {chain['count']}\n"
        if old_head not in chains_text or f"  {spare}\n" not in chains_text:
            raise CheckError(f"chain {chain['bit']} or {spare} not found in the listing")
        chains_text = chains_text.replace(old_head, old_head.replace(f" {chain['count']}\n", f" {chain['count'] - 1}\n"), 1)
        chains_text = chains_text.replace(f"  {spare}\n", "", 1)
        detail = f"spare flop {spare} taken off chain {chain['bit']}: {following} takes its scan input {before}"
    else:
        following = first[len(first) // 2 + 1]
        pair = f"  {victim}\n  {following}\n"
        if pair not in chains_text:
            raise CheckError(f"{victim} and {following} are not listed one after the other")
        chains_text = chains_text.replace(pair, f"  {following}\n  {victim}\n", 1)
        detail = f"{victim} and {following} (chain {chains[0]['bit']}) listed in the wrong order"
    Path(args.output_netlist).write_text(text)
    Path(args.output_chains).write_text(chains_text)
    print(f"planted: {detail}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("run")
    check.add_argument("--top", required=True)
    check.add_argument("--netlist", required=True)
    check.add_argument("--chains", required=True)
    check.add_argument("--clock", action="append", required=True)
    check.add_argument("--hold", action="append", default=[])
    check.add_argument("--part", nargs=4, action="append", metavar=("MODULE", "NETLIST", "CHAINS", "CLOCK"))
    check.add_argument("--place", action="append", metavar="INSTANCE:MODULE:BASE")
    check.add_argument("--stub", action="store_true")
    check.add_argument("--cells", required=True)
    check.add_argument("--models", nargs="*")
    check.add_argument("--sim", required=True)
    check.add_argument("--work", required=True)
    check.add_argument("--report", required=True)
    fault = commands.add_parser("plant")
    fault.add_argument("--fault", choices=("swap", "stuck", "gate", "order", "spare"), required=True)
    fault.add_argument("--netlist", required=True)
    fault.add_argument("--chains", required=True)
    fault.add_argument("--output-netlist", required=True)
    fault.add_argument("--output-chains", required=True)
    args = parser.parse_args()
    if args.command == "plant":
        try:
            plant(args)
        except (CheckError, OSError) as error:
            print(f"plant: {error}")
            return 2
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
