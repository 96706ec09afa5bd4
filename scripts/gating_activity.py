#!/usr/bin/env python3
# Clock gating activity of the burst window

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe"}
GATE_CELL = "sg13g2_slgcp_1"
FLOP_CLOCK_UW = 1.0
FLOP_LEAF_UW = 0.4


def fail(message):
    print(f"gating_activity: FAIL {message}")
    sys.exit(2)


def read_window(folder):
    path = os.path.join(folder, "window.txt")
    if not os.path.isfile(path):
        fail(f"no window file {path}")
    window = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            window[key] = value
    for key in ("from_ns", "to_ns", "period_ns"):
        if key not in window:
            fail(f"{path} has no {key}")
    try:
        from_ns = float(window["from_ns"])
        to_ns = float(window["to_ns"])
        period_ns = float(window["period_ns"])
    except ValueError:
        fail(f"{path} has a value that is not a number")
    if not to_ns > from_ns + period_ns:
        fail(f"window {from_ns} to {to_ns} ns holds no cycle")
    return from_ns, to_ns, period_ns, window.get("plusargs", "")


# Elaborate the RTL and write its flip-flops and cells as JSON
def elaborate(root, folder):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    libraries = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                 f"{kit}/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    libraries += [f"{kit}/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in design["macros"]]
    for path in libraries:
        if not os.path.isfile(path):
            fail(f"missing Liberty {path}")
    sources = [os.path.join(root, name) for name in design["files"]]
    netlist = os.path.join(folder, "flops.json")
    script = os.path.join(folder, "flops.ys")
    with open(script, "w") as handle:
        for path in libraries:
            handle.write(f"read_liberty -lib {path}\n")
        handle.write(f"read_slang --keep-hierarchy --top {design['top']} {' '.join(sources)}\n")
        handle.write(f"hierarchy -check -top {design['top']}\n")
        handle.write("proc\nflatten\nmemory -nomap\nmemory_map\nopt_clean\nopt_dff -nosdff\nopt_clean\n")
        handle.write(f"write_json {netlist}\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "flops.log"), "-s", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0 or not os.path.isfile(netlist):
        fail(f"Yosys could not elaborate the RTL, see {folder}/flops.log")
    with open(netlist) as handle:
        return design, json.load(handle)["modules"][design["top"]], libraries


def source_line(root, src):
    match = re.match(r"(.*\.sv):(\d+)", src or "")
    if not match:
        return None, None
    path = match.group(1)
    path = os.path.join(root, "rtl", os.path.basename(path))
    return path, int(match.group(2))


# Name the enclosing condition of a register's assignments in its always block
def rtl_condition(root, src, register, cache):
    path, first = source_line(root, src)
    if path is None or not os.path.isfile(path):
        return "array write"
    if path not in cache:
        with open(path) as handle:
            cache[path] = handle.read().split("\n")
    lines = cache[path]
    start = first - 1
    indent = len(lines[start]) - len(lines[start].lstrip())
    conditions = []
    pattern = re.compile(r"^\s*" + re.escape(register) + r"(\s*\[[^\]]*\])*\s*<=")
    index = start + 1
    while index < len(lines):
        line = lines[index]
        if line.strip() == "end" and len(line) - len(line.lstrip()) == indent:
            break
        if pattern.match(line):
            level = len(line) - len(line.lstrip())
            chain = []
            in_reset = False
            for back in range(index - 1, start, -1):
                text = lines[back]
                if not text.strip():
                    continue
                depth = len(text) - len(text.lstrip())
                if depth < level:
                    level = depth
                    stripped = text.strip()
                    if stripped.startswith("if (!rst"):
                        in_reset = True
                    if "rst" in stripped or stripped.startswith("for ") or stripped in ("end else begin", "begin"):
                        continue
                    stripped = re.sub(r"\s*begin$", "", stripped)
                    stripped = re.sub(r"^end\s+", "", stripped)
                    chain.append(stripped)
            if not in_reset:
                conditions.append(" / ".join(reversed(chain)) if chain else "every edge")
        index += 1
    if not conditions:
        return "not parsed"
    unique = sorted(set(conditions), key=conditions.index)
    text = unique[0] if len(unique) == 1 else f"{len(unique)} branches: " + " | ".join(unique)
    return text if len(text) <= 60 else text[:57] + "..."


# Name the source file of the instance that declares a net, across generate scopes
def owner(name, scopes):
    path = name.rpartition(".")[0]
    while path and path not in scopes:
        path = path.rpartition(".")[0]
    return scopes.get(path)


# Find every flip-flop's register, clock and enable
def collect_flops(root, module):
    cells = module["cells"]
    netnames = module["netnames"]
    scopes = {}
    for name, cell in cells.items():
        if cell["type"] == "$scopeinfo":
            scopes[name] = os.path.basename(source_line(root, cell["attributes"].get("module_src", ""))[0] or "")
    aliases = defaultdict(list)
    for name, net in netnames.items():
        if net.get("hide_name"):
            continue
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                aliases[bit].append((name, offset))
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (name, cell["type"])
    groups = {}
    cache = {}
    for name, cell in cells.items():
        if cell["type"] not in FLOP_TYPES:
            continue
        connections = cell["connections"]
        src = cell["attributes"].get("src", "")
        src_file = os.path.basename(source_line(root, src)[0] or "")
        clock_bit = connections["CLK"][0]
        for offset, bit in enumerate(connections["Q"]):
            if not isinstance(bit, int) or not aliases.get(bit):
                continue
            candidates = aliases[bit]
            own = [alias for alias in candidates if src_file and owner(alias[0], scopes) == src_file]
            if own:
                register, index = max(own, key=lambda alias: (alias[0].count("."), alias[0]))
            else:
                # Prefer a name declared in a generate block, since a
                # mapped memory has no source and its other names are wires
                local = [alias for alias in candidates if alias[0].rpartition(".")[0] not in scopes]
                register, index = (max(local, key=lambda alias: (alias[0].count("."), alias[0])) if local
                                   else min(candidates, key=lambda alias: (alias[0].count("."), alias[0])))
            group = groups.setdefault(register, {
                "bits": set(), "clock": clock_bit, "enable": set(), "src": src, "clocks": set(),
                "width": len(netnames[register]["bits"])})
            group["bits"].add(index)
            group["clocks"].add(clock_bit)
            group["enable"].add("EN" in connections)
    for register, group in groups.items():
        instance, _, short = register.rpartition(".")
        group["instance"] = instance
        group["condition"] = rtl_condition(root, group["src"], re.sub(r"\[\d+\]$", "", short), cache)
    return groups, aliases, drivers, cells


def describe_clock(bit, aliases, drivers):
    driver = drivers.get(bit)
    if driver and driver[1] == GATE_CELL:
        return driver[0].rsplit(".", 1)[0]
    return "free"


# Read the VCD header into full names, identifiers and widths
def read_header(handle):
    scope = []
    variables = {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            width = int(words[2])
            code = words[3]
            reference = words[4]
            if len(words) > 6 and words[5].startswith("["):
                reference += words[5]
            name = ".".join(scope + [re.sub(r"\[\d+(:\d+)?\]$", "", reference) if width > 1 or ":" in reference
                                     else reference])
            variables[name] = (code, width)
        elif words[0] == "$enddefinitions":
            return variables
    fail("the VCD header has no $enddefinitions")


# Find a register in the VCD, whole or as the elements of its array
# Yosys names some arrays by their first element, so an element name whose
# width differs from the register's stands for the whole array.
def vcd_names(register, variables, prefix, width=None):
    name = prefix + register
    if name in variables and (width is None or variables[name][1] == width):
        return [name]
    base = re.sub(r"\[0\]$", "", name)
    for stem in dict.fromkeys((name, base)):
        elements = []
        while f"{stem}[{len(elements)}]" in variables:
            elements.append(f"{stem}[{len(elements)}]")
        if elements:
            return elements
    return [name] if name in variables else []


def vcd_name(register, variables, prefix):
    names = vcd_names(register, variables, prefix)
    return names[0] if len(names) == 1 else None


def parse_liberty_clock(path, clock):
    with open(path) as handle:
        text = handle.read()
    start = text.find(f"pin({clock})")
    if start < 0:
        return {}
    end = text.find("pin(", start + 5)
    section = text[start:end]
    energies = {}
    for when, value in re.findall(r'when\s*:\s*"([^"]*)";\s*rise_power\("scalar"\)\{\s*values \(([\d.]+)\)', section):
        key = tuple(not term.strip().startswith("!") for term in when.split("&"))
        energies[key] = float(value)
    return energies


def main():
    parser = argparse.ArgumentParser(description="clock gating activity of the burst window")
    parser.add_argument("--dump", required=True, help="folder with window.vcd and window.txt")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--min-uw", type=float, default=22.0, help="smallest saving of a register listed")
    parser.add_argument("--instances", type=int, default=20, help="instances listed")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    # Check the inputs
    from_ns, to_ns, period_ns, plusargs = read_window(args.dump)
    vcd = os.path.join(args.dump, "window.vcd")
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        fail(f"no VCD {vcd}")
    print(f"gating_activity: window {from_ns:.0f} to {to_ns:.0f} ns")

    # Elaborate
    design, module, libraries = elaborate(root, args.dump)
    groups, aliases, drivers, cells = collect_flops(root, module)
    flop_count = sum(len(group["bits"]) for group in groups.values())
    print(f"gating_activity: {flop_count} flip-flops in {len(groups)} registers")

    # Map registers, clocks and SRAM pins to the VCD
    with open(vcd) as handle:
        variables = read_header(handle)
    prefix = f"{design['bench']['top']}.dut."
    watched = {}
    missing = []
    for register, group in groups.items():
        names = vcd_names(register, variables, prefix, group["width"])
        if not names:
            missing.append(register)
            continue
        group["vcd"] = names
        for name in names:
            watched.setdefault(variables[name][0], []).append(("value", register))
    clock_names = {}
    for register, group in groups.items():
        for bit in group["clocks"]:
            if bit in clock_names:
                continue
            found = None
            for alias, offset in aliases[bit]:
                candidate = vcd_name(alias, variables, prefix)
                if candidate and variables[candidate][1] == 1:
                    found = candidate
                    break
            if found is None:
                fail(f"no clock net of {register} in the VCD")
            clock_names[bit] = found
            watched.setdefault(variables[found][0], []).append(("clock", found))
    root_clock = prefix + design["clocks"][0]["port"]
    if root_clock not in variables:
        fail(f"no {root_clock} in the VCD")
    watched.setdefault(variables[root_clock][0], []).append(("clock", root_clock))
    macros = []
    for name, cell in cells.items():
        if cell["type"] not in design["macros"]:
            continue
        ports = ["A", "B"] if "B_CLK" in cell["connections"] else ["A"]
        for port in ports:
            for side in (port, f"{port}_BIST"):
                pins = {}
                for pin in ("MEN", "WEN", "REN"):
                    candidate = f"{prefix}{name}.{side}_{pin}"
                    if candidate not in variables:
                        fail(f"no {candidate} in the VCD")
                    pins[pin] = candidate
                    watched.setdefault(variables[candidate][0], []).append(("pin", candidate))
                macros.append((name, cell["type"], side, pins))
    unmatched = sum(len(groups[register]["bits"]) for register in missing)
    print(f"gating_activity: {len(missing)} registers ({unmatched} flip-flops) not in the VCD")
    if unmatched > flop_count // 20:
        fail(f"{unmatched} of {flop_count} flip-flops not found in the VCD, first {missing[:5]}")

    # Read the value changes
    changes = defaultdict(set)
    rises = defaultdict(list)
    level = {}
    pins_now = {}
    pins_before = {}
    samples = defaultdict(lambda: defaultdict(int))
    root_code = variables[root_clock][0]
    pin_codes = defaultdict(list)
    for _, _, side, pins in macros:
        for candidate in pins.values():
            pin_codes[variables[candidate][0]].append(candidate)
    time = None
    first_time = None
    last_time = None
    root_rose = False
    with open(vcd) as handle:
        read_header(handle)
        for line in handle:
            head = line[0]
            if head == "#":
                if root_rose:
                    for name, _, side, pins in macros:
                        state = tuple(pins_before.get(pins[pin], "0") == "1" for pin in ("MEN", "WEN", "REN"))
                        samples[(name, side)][state] += 1
                root_rose = False
                time = int(line[1:])
                if first_time is None:
                    first_time = time
                last_time = time
                pins_before = dict(pins_now)
                continue
            if head == "b":
                value, _, code = line[1:].rstrip("\n").partition(" ")
            elif head in "01xz":
                value, code = head, line[1:].rstrip("\n")
            else:
                continue
            entries = watched.get(code)
            if entries is None:
                continue
            if time is None or time == first_time:
                level[code] = value
                for candidate in pin_codes.get(code, ()):
                    pins_now[candidate] = value
                continue
            rising = value == "1" and level.get(code) == "0"
            level[code] = value
            for candidate in pin_codes.get(code, ()):
                pins_now[candidate] = value
            for kind, key in entries:
                if kind == "value":
                    changes[key].add(time)
                elif kind == "clock" and rising:
                    rises[key].append(time)
                    if key == root_clock:
                        root_rose = True
    if first_time is None:
        fail("the VCD holds no values")
    scale = 1e-3 if last_time > to_ns * 10 else 1.0
    if first_time * scale > from_ns + period_ns or last_time * scale < to_ns - period_ns:
        fail(f"the VCD covers {first_time * scale:.0f} to {last_time * scale:.0f} ns, not the window")
    cycles = len(rises[root_clock])
    if cycles == 0:
        fail("no edge of the core clock in the window")
    print(f"gating_activity: {cycles} core clock cycles in the window")

    # Group the registers and their clock gates
    rows = []
    gate_rows = defaultdict(lambda: {"flops": 0, "changes": set()})
    for register, group in groups.items():
        if "vcd" not in group:
            continue
        clock_bit = next(iter(group["clocks"]))
        clock_name = clock_names[clock_bit]
        gate = describe_clock(clock_bit, aliases, drivers)
        edges = len(rises[clock_name])
        changed = len(changes[register])
        width = len(group["bits"])
        enable = "yes" if all(group["enable"]) else ("no" if not any(group["enable"]) else "part")
        gate_rows[gate]["flops"] += width
        gate_rows[gate]["changes"] |= changes[register]
        gate_rows[gate]["clock"] = clock_name
        saving = width * (FLOP_CLOCK_UW + FLOP_LEAF_UW) * max(edges - changed, 0) / cycles
        unit = group["instance"].split(".")[1] if group["instance"].count(".") >= 1 else group["instance"]
        rows.append({
            "unit": unit.removeprefix("u_"), "register": register.removeprefix("u_core."),
            "width": width, "gate": gate.removeprefix("u_core."), "clock": edges / cycles,
            "change": changed / cycles, "enable": enable, "condition": group["condition"],
            "saving": saving})

    # Keep every register's figures beside the dump
    with open(os.path.join(args.dump, "registers.tsv"), "w") as handle:
        handle.write("unit\tregister\tbits\tgate\tclock\tchange\tuW\tenable\tcondition\n")
        for row in sorted(rows, key=lambda row: -row["saving"]):
            handle.write(f"{row['unit']}\t{row['register']}\t{row['width']}\t{row['gate']}\t{row['clock']:.4f}\t"
                         f"{row['change']:.4f}\t{row['saving']:.1f}\t{row['enable']}\t{row['condition']}\n")

    # Write the table
    lines = []
    lines.append(f"Clock gating activity, bench run {plusargs}, RTL")
    lines.append(f"Window {from_ns / 1000:.1f} to {to_ns / 1000:.1f} us, {cycles} cycles of "
                 f"{design['clocks'][0]['port']}, {flop_count} flip-flops")
    lines.append(f"Saving by rule of thumb: {FLOP_CLOCK_UW + FLOP_LEAF_UW:.1f} uW a flip-flop at the full clock "
                 f"({FLOP_CLOCK_UW:.1f} clock pin, {FLOP_LEAF_UW:.1f} leaf wire and buffer),")
    lines.append("times the window cycles in which the clock reaches it but its value does not change.")
    lines.append("")
    lines.append("Registers whose clock runs while the value holds on most edges")
    header = f"{'unit':<10} {'register':<44} {'bits':>5} {'clock gate':<30} {'clock':>6} {'change':>6} " \
             f"{'uW':>6}  {'EN':<4} RTL condition"
    lines.append(header)
    lines.append("-" * len(header))
    listed = [row for row in rows if row["clock"] > 0 and row["change"] < row["clock"] / 2
              and row["saving"] >= args.min_uw]
    listed.sort(key=lambda row: -row["saving"])
    rest = [row for row in rows if row not in listed and row["change"] < row["clock"] / 2]
    for row in listed:
        lines.append(f"{row['unit']:<10} {row['register'][-44:]:<44} {row['width']:>5} {row['gate'][-30:]:<30} "
                     f"{row['clock'] * 100:>5.1f}% {row['change'] * 100:>5.1f}% {row['saving']:>6.0f}  "
                     f"{row['enable']:<4} {row['condition']}")
    lines.append(f"{'listed':<10} {len(listed)} registers, {sum(row['width'] for row in listed)} flip-flops, "
                 f"{sum(row['saving'] for row in listed) / 1000:.2f} mW")
    lines.append(f"{'not listed':<10} {len(rest)} registers under {args.min_uw:.0f} uW, "
                 f"{sum(row['width'] for row in rest)} flip-flops, {sum(row['saving'] for row in rest) / 1000:.2f} mW")
    lines.append("")

    # Sum the same by instance, generate copies together
    lines.append("Instances, generate copies together: flip-flops mostly holding and their saving")
    header = f"{'instance':<44} {'clock gate':<30} {'flops':>6} {'holding':>8} {'uW':>6}"
    lines.append(header)
    lines.append("-" * len(header))
    instances = defaultdict(lambda: [0, 0, 0.0])
    for row in rows:
        instance = re.sub(r"\.g_\w+\[\d+\]", "", row["register"].rpartition(".")[0])
        gate = re.sub(r"\[\d+\]", "[*]", row["gate"])
        entry = instances[(instance, gate)]
        entry[0] += row["width"]
        if row["clock"] > 0 and row["change"] < row["clock"] / 2:
            entry[1] += row["width"]
            entry[2] += row["saving"]
    ranked = sorted(instances.items(), key=lambda item: -item[1][2])
    for (instance, gate), (flops, holding, saving) in ranked[:args.instances]:
        lines.append(f"{instance[-44:]:<44} {gate[-30:]:<30} {flops:>6} {holding:>8} {saving:>6.0f}")
    lines.append("")

    # Clock gates open on edges that change nothing behind them
    lines.append("Clock gates and the free clock: cycles open, and open with no register change behind them")
    header = f"{'clock gate':<40} {'flops':>6} {'open':>7} {'idle open':>10} {'uW':>6}"
    lines.append(header)
    lines.append("-" * len(header))
    for gate, entry in sorted(gate_rows.items(), key=lambda item: item[0]):
        edges = rises[entry["clock"]]
        idle = sum(1 for edge in edges if edge not in entry["changes"])
        saving = entry["flops"] * (FLOP_CLOCK_UW + FLOP_LEAF_UW) * idle / cycles
        lines.append(f"{gate.removeprefix('u_core.')[-40:]:<40} {entry['flops']:>6} {len(edges) / cycles * 100:>6.1f}% "
                     f"{idle / cycles * 100:>9.1f}% {saving:>6.0f}")
    lines.append("")

    # SRAM selects and idle clock pins, from the Liberty's internal power
    lines.append("SRAM ports: cycles selected (MEN) with read (REN) or write (WEN), and idle cycles by pin state")
    lines.append("Energy from the kit's typical Liberty, clock pin internal power by pin state, in pJ a cycle")
    header = f"{'macro':<34} {'port':<7} {'read':>6} {'write':>6} {'no r/w':>6} {'idle':>6} {'idle pJ':>8} " \
             f"{'idle uW':>8} {'select pJ':>9}"
    lines.append(header)
    lines.append("-" * len(header))
    frequency_mhz = 1000.0 / period_ns
    idle_total = 0.0
    for name, cell_type, side, pins in sorted(macros):
        library = next(path for path in libraries if os.path.basename(path).startswith(cell_type + "_"))
        energies = parse_liberty_clock(library, f"{side}_CLK")
        if not energies:
            fail(f"no internal power of {side}_CLK in {library}")
        counts = samples[(name, side)]
        read = sum(count for state, count in counts.items() if state[0] and state[2] and not state[1])
        write = sum(count for state, count in counts.items() if state[0] and state[1])
        neither = sum(count for state, count in counts.items() if state[0] and not state[1] and not state[2])
        idle_energy = sum(energies.get(state, 0.0) * count for state, count in counts.items() if not state[0])
        idle = sum(count for state, count in counts.items() if not state[0])
        idle_uw = idle_energy / cycles * frequency_mhz
        idle_total += idle_uw
        idle_state = max((state for state in counts if not state[0]), key=lambda state: counts[state], default=None)
        select = energies.get((True, False, True), 0.0)
        lines.append(f"{name.removeprefix('u_core.')[-34:]:<34} {side:<7} {read / cycles * 100:>5.1f}% "
                     f"{write / cycles * 100:>5.1f}% {neither / cycles * 100:>5.1f}% {idle / cycles * 100:>5.1f}% "
                     f"{energies.get(idle_state, 0.0) if idle_state else 0.0:>8.4f} {idle_uw:>8.1f} {select:>9.2f}")
    lines.append(f"{'idle clock pin power of all ports':<50} {idle_total:>31.1f} uW")
    lines.append("")
    lines.append(f"{len(missing)} registers ({unmatched} flip-flops) of the RTL were not found in the VCD.")
    if len(lines) > 150:
        fail(f"the table has {len(lines)} lines, raise --min-uw")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"gating_activity: PASS, {len(listed)} registers listed in {args.out}")


if __name__ == "__main__":
    main()
