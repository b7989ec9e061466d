# Power by design unit and clock level

import math
import os
import re
import sys
import time
import traceback
from collections import Counter

import odb

signoff_dir = os.environ.get("SIGNOFF_OUT", "build/signoff/hoodoo_corr")
tsv_file = os.environ.get("POWER_TSV", f"{signoff_dir}/power/instances.tsv")
odb_file = os.environ.get("POWER_ODB", "build/flow/results/6_final.odb")
# Read the SPEF of the sign-off power run. It equals 6_final.spef but for its
# header, and the slow and fast files differ from it only in C_UNIT.
spef_file = os.environ.get("POWER_SPEF", f"{signoff_dir}/parasitics/typ_1p20V_25C.spef")
out_dir = os.environ.get("POWER_OUT", "build/power")
tsv_header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
tolerance_mw = 0.01
started = time.time()


def say(text):
    print(f"power breakdown: {text}", flush=True)


def give_up(text):
    say(f"FAIL {text}")
    sys.stdout.flush()
    os._exit(1)


def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    give_up(f"the script stopped: {value}")


sys.excepthook = crashed


def elapsed():
    return f"{time.time() - started:.0f} s"


def milliwatts(figures):
    return [round(value * 1e3, 4) + 0.0 for value in figures]


def add(sums, key, figures):
    entry = sums.setdefault(key, [0.0, 0.0, 0.0, 0.0])
    for index in range(4):
        entry[index] += figures[index]


def plain(name):
    return name.replace("\\", "")


# Check the inputs
for path in (tsv_file, odb_file, spef_file):
    if not os.path.isfile(path):
        give_up(f"{path} is missing")
    if os.path.getsize(path) == 0:
        give_up(f"{path} is empty")
say(f"power {tsv_file}")
say(f"connectivity {odb_file}")
say(f"parasitics {spef_file}")

# Read the instance power
power = {}
with open(tsv_file) as stream:
    header = stream.readline().rstrip("\n").split("\t")
    if header != tsv_header:
        give_up(f"{tsv_file}:1: unexpected header '{chr(9).join(header)}'")
    for number, line in enumerate(stream, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6 or not fields[0] or fields[0] in power:
                raise ValueError
            figures = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) for value in figures):
                raise ValueError
        except ValueError:
            give_up(f"{tsv_file}:{number}: cannot parse '{line.rstrip()}'")
        power[fields[0]] = figures
if not power:
    give_up(f"{tsv_file} has no instance")
report_total = [sum(figures[index] for figures in power.values()) for index in range(4)]
parts_mw = (report_total[0] + report_total[1] + report_total[2] - report_total[3]) * 1e3
say(f"{len(power)} instances, total {report_total[3] * 1e3:.4f} mW "
    f"(internal + switching + leakage differ from it by {parts_mw:.6f} mW)")

# Read the database
say(f"reading {odb_file} ({elapsed()})")
db = odb.dbDatabase.create()
odb.read_db(db, odb_file)
if db.getChip() is None or db.getChip().getBlock() is None:
    give_up(f"{odb_file} holds no block")
block = db.getChip().getBlock()
instances = {}
for inst in block.getInsts():
    name = plain(inst.getName())
    if name in instances:
        give_up(f"two instances are named {name} once the escapes are dropped")
    instances[name] = inst
missing = sorted(set(power) - set(instances))
say(f"{len(instances)} instances in the database, {len(missing)} of the power table not among them")

# Sort the instances by kind
kind = {}
for name, inst in instances.items():
    master = inst.getMaster()
    cell = master.getName()
    if master.isBlock():
        kind[name] = "sram"
    elif master.getType() == "CORE_SPACER" or cell.startswith("sg13g2_fill"):
        kind[name] = "filler"
    elif re.match(r"sg13g2_(sdf|df)", cell):
        kind[name] = "flop"
    elif re.match(r"sg13g2_dl[hl]", cell):
        kind[name] = "latch"
    elif re.match(r"sg13g2_s?lgcp", cell) or "clock_gate" in name:
        kind[name] = "gate"
    elif master.getType() == "CORE_ANTENNACELL" or cell.startswith("sg13g2_antenna"):
        kind[name] = "diode"
    else:
        kind[name] = "logic"
say("instances by kind: " + ", ".join(f"{count} {key}" for key, count in sorted(Counter(kind.values()).items())))


# Leave out the SRAM BIST clocks, which are tied off
def is_clock_pin(name, pin):
    if kind[name] == "sram":
        return pin.endswith("CLK") and "BIST" not in pin
    if kind[name] == "flop":
        return pin == "CLK"
    if kind[name] == "latch":
        return pin in ("GATE", "GATE_N")
    return False


# Collect the net connections
register_pins = 0
drivers = {}
loads = {}
outputs = {}
inputs = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    net_name = net.getName()
    for iterm in net.getITerms():
        name = plain(iterm.getInst().getName())
        pin = iterm.getMTerm().getName()
        if iterm.isOutputSignal():
            drivers[net_name] = (name, pin)
            outputs.setdefault(name, []).append(net_name)
        elif iterm.isInputSignal():
            loads.setdefault(net_name, []).append((name, pin))
            inputs.setdefault(name, []).append(net_name)
            register_pins += is_clock_pin(name, pin)
say(f"{len(drivers)} driven nets, {len(loads)} nets with loads, {register_pins} register clock pins "
    f"connected ({elapsed()})")

# Walk the clock network from the ports
# A net's level comes from its driver: the flow's own clock cells by their
# names (flow/clock_tree.tcl, flow/clock_balance.tcl), clock gates by their
# cell, and the rest (the tree builder's buffers, flow/clock_split.tcl clones)
# by the last clock gate or tap above them and by whether they drive a
# register clock pin.
htree = re.compile(r"clk_core_h([nsew]*)(_split)?$")
clock_nets = {}
clock_cells = {}
clock_pins = Counter()
hanging = {}
for port in ("clk_core", "clk_reg"):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        give_up(f"clock port {port} is missing")
    pending = [(bterm.getNet().getName(), False)]
    while pending:
        net_name, gated = pending.pop(0)
        if net_name in clock_nets:
            continue
        sinks = 0
        below = []
        for name, pin in loads.get(net_name, []):
            cell = instances[name].getMaster().getName()
            if is_clock_pin(name, pin):
                sinks += 1
                clock_pins[(port, gated, kind[name])] += 1
            elif kind[name] == "gate" and pin not in ("GATE", "SCE", "E", "EN"):
                below.append((name, True))
            elif re.match(r"sg13g2_(buf|inv|dlygate)", cell) and pin == "A":
                below.append((name, gated))
            elif kind[name] == "diode":
                hanging[name] = net_name
        driver = drivers.get(net_name, (None, None))[0]
        clock_nets[net_name] = {"clock": port, "gated": gated, "sinks": sinks, "driver": driver}
        for name, gate_below in below:
            nets = [net for net in outputs.get(name, []) if net != net_name]
            if not nets:
                hanging[name] = net_name
            clock_cells[name] = nets
            pending.extend((net, gate_below) for net in nets)
trunk_nets = [net for net, entry in clock_nets.items() if entry["sinks"] == 0]
say(f"{len(clock_nets)} clock nets, {len(trunk_nets)} of them trunk nets (no register clock pin), "
    f"{len(clock_cells)} clock cells, {len(hanging)} of them dummy loads and diodes with no output")

# Give each clock net its level
deepest = max((len(match.group(1)) for match in (htree.match(entry["driver"] or "") for entry in clock_nets.values())
               if match), default=0)
level_of = {}
for net_name, entry in clock_nets.items():
    driver = entry["driver"]
    sinks = "leaf nets" if entry["sinks"] else "upper nets"
    match = htree.match(driver or "")
    if driver is None or driver.startswith("clk_core_root"):
        level = "root"
    elif match:
        depth = len(match.group(1))
        level = f"H-tree level {depth}" + (" (taps)" if depth == deepest else "")
    elif driver.startswith("clk_core_group"):
        level = "gate feeders"
    elif driver.startswith("clk_core_lane"):
        level = "lane taps"
    elif driver.startswith("clk_core_pad"):
        level = "balancing delay cells"
    elif kind[driver] == "gate":
        level = "clock gates"
    elif entry["gated"]:
        level = f"gated leaf trees, {sinks}"
    elif entry["clock"] == "clk_core":
        level = f"tap leaf trees, {sinks}"
    else:
        level = f"clk_reg tree, {sinks}"
    level_of[net_name] = (entry["clock"], level)
hanging_level = {}
for name, net_name in hanging.items():
    clock = clock_nets[net_name]["clock"]
    hanging_level[name] = (clock, "antenna diodes" if kind[name] == "diode" else "dummy loads")

# Name the unit of a register or named cell
lane_bank = re.compile(r"(u_lane\d+)\.u_bank_([iq])\.")
lane = re.compile(r"(u_lane\d+)[./]")
array_group = re.compile(r"u_array\.gen_group\[(\d+)\]\.u_group\.(gen_lag\[\d+\]\.u_lag\.)?")


def unit_of(name):
    match = array_group.match(name)
    if match:
        return f"u_array.gen_group[{match.group(1)}] " + ("lags" if match.group(2) else "group level")
    if name.startswith("u_array."):
        return "u_array top level"
    match = lane_bank.match(name)
    if match:
        return f"{match.group(1)}.u_bank_{match.group(2)}"
    match = lane.match(name)
    if match:
        return f"{match.group(1)} datapath"
    if name.startswith(("u_core_reset.", "u_reg_reset.")):
        return "reset synchronizers"
    if name.startswith("scan_lockup_"):
        return "scan lockup latch"
    if name.startswith("spare_"):
        return "spare cells"
    if "." in name:
        return name.split(".")[0]
    return None


# Index the registers
register_index = {}
register_unit = []
for name, what in kind.items():
    if what in ("flop", "latch", "sram", "gate"):
        unit = unit_of(name)
        if unit is None:
            give_up(f"register {name} has no hierarchical name")
        register_index[name] = len(register_unit)
        register_unit.append(unit)
say(f"{len(register_unit)} registers, SRAMs and clock gates name their units")


# Find the registers reached through the logic from a net
# A combinational loop, should there be one, is cut where the walk meets it.
def reach(start, neighbours, memo):
    stack = [start]
    open_nets = set()
    while stack:
        net_name = stack[-1]
        if net_name in memo:
            stack.pop()
            continue
        registers, nets = neighbours(net_name)
        if net_name not in open_nets:
            open_nets.add(net_name)
            stack.extend(net for net in nets if net not in memo and net not in open_nets)
            continue
        found = set(registers)
        for net in nets:
            found |= memo.get(net, frozenset())
        memo[net_name] = frozenset(found)
        open_nets.discard(net_name)
        stack.pop()
    return memo[start]


def forward(net_name):
    registers = []
    nets = []
    for name, pin in loads.get(net_name, []):
        if name in register_index:
            registers.append(register_index[name])
        elif kind[name] == "logic" and name not in clock_cells:
            nets.extend(outputs.get(name, []))
    return registers, nets


def backward(net_name):
    name = drivers.get(net_name, (None, None))[0]
    if name is None:
        return [], []
    if name in register_index:
        return [register_index[name]], []
    if kind[name] == "logic" and name not in clock_cells:
        return [], inputs.get(name, [])
    return [], []


# Attribute every other cell
forward_memo = {}
backward_memo = {}
unit = {}
method = {}
votes = {}
for name, what in kind.items():
    if what == "filler":
        unit[name] = "fillers"
        method[name] = "filler"
    elif name in clock_cells or name in hanging:
        unit[name] = "clock network"
        method[name] = "clock"
    elif unit_of(name) is not None:
        unit[name] = unit_of(name)
        method[name] = "name"
pending = [name for name in kind if name not in unit]
walked = set(pending)
say(f"attributing {len(pending)} cells with flat names by connectivity ({elapsed()})")
for count, name in enumerate(pending):
    if count and count % 10000 == 0:
        say(f"  {count} cells attributed ({elapsed()})")
    if kind[name] == "diode":
        own = inputs.get(name, [])
        ahead = own
    else:
        own = outputs.get(name, [])
        ahead = inputs.get(name, [])
    found = set()
    for net_name in own:
        found |= reach(net_name, forward, forward_memo)
    direction = "forward"
    if not found:
        for net_name in ahead:
            found |= reach(net_name, backward, backward_memo)
        direction = "backward"
    tally = Counter(register_unit[index] for index in found)
    if not tally:
        unit[name] = "unattributed"
        method[name] = "unattributed"
        votes[name] = (0, 0)
        continue
    ranked = sorted(tally.items(), key=lambda item: (-item[1], item[0]))
    unit[name] = ranked[0][0]
    votes[name] = (ranked[0][1], len(found))
    if len(ranked) == 1:
        method[name] = f"unanimous {direction}"
        continue
    if ranked[0][1] > ranked[1][1]:
        method[name] = f"majority {direction}"
        continue

    # Break a tie by the registers behind the cell
    tied = [key for key, count in ranked if count == ranked[0][1]]
    behind = set()
    if direction == "forward":
        for net_name in ahead:
            behind |= reach(net_name, backward, backward_memo)
    tally = Counter(register_unit[index] for index in behind if register_unit[index] in tied)
    ranked = sorted(tally.items(), key=lambda item: (-item[1], item[0]))
    if len(ranked) == 1 or (ranked and ranked[0][1] > ranked[1][1]):
        unit[name] = ranked[0][0]
        method[name] = "tie broken backward"
    else:
        method[name] = f"tied {direction}, first by name"
say(f"all {len(pending)} cells attributed ({elapsed()})")

# Sum the power by unit
unit_sums = {}
unit_cells = Counter()
unit_named = Counter()
method_sums = {}
method_cells = Counter()
for name, figures in power.items():
    key = unit.get(name, "unattributed")
    add(unit_sums, key, figures)
    unit_cells[key] += 1
    if method.get(name) == "name":
        unit_named[key] += 1
    if name in walked or name not in unit:
        label = method.get(name, "unattributed")
        add(method_sums, label, figures)
        method_cells[label] += 1

# Sum the clock network by level
level_sums = {}
level_cells = {}
for name in list(clock_cells) + [name for name in hanging if name not in clock_cells]:
    nets = clock_cells.get(name, [])
    key = hanging_level[name] if name in hanging else level_of[nets[0]] if nets else None
    if key is None:
        give_up(f"clock cell {name} drives no clock net")
    add(level_sums, key, power.get(name, [0.0] * 4))
    cell = instances[name].getMaster().getName()
    role = "gate" if kind[name] == "gate" else "diode" if kind[name] == "diode" else \
        "delay" if "dlygate" in cell else "inverter" if "_inv_" in cell else "buffer"
    level_cells.setdefault(key, Counter())[role] += 1
clock_total = sum(level_sums.get(key, [0.0] * 4)[3] for key in level_sums)
if abs(clock_total - unit_sums.get("clock network", [0.0] * 4)[3]) > 1e-12:
    give_up("the clock levels do not add up to the clock network")

# Read the net capacitance from the SPEF
say(f"reading {spef_file} ({elapsed()})")
names = {}
net_cap = {}
scale = None
in_map = False
with open(spef_file) as stream:
    for number, line in enumerate(stream, 1):
        if line.startswith("*C_UNIT"):
            fields = line.split()
            factors = {"PF": 1.0, "FF": 1e-3}
            if len(fields) != 3 or fields[2].upper() not in factors:
                give_up(f"{spef_file}:{number}: cannot parse '{line.strip()}'")
            scale = float(fields[1]) * factors[fields[2].upper()]
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
            fields = line.split()
            if len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            elif fields and not fields[0][1:].isdigit():
                in_map = False
        if line.startswith("*D_NET"):
            in_map = False
            fields = line.split()
            try:
                if len(fields) != 3 or scale is None:
                    raise ValueError
                net_cap[plain(names.get(fields[1], fields[1]))] = float(fields[2]) * scale
            except ValueError:
                give_up(f"{spef_file}:{number}: cannot parse '{line.strip()}'")
if not net_cap:
    give_up(f"{spef_file} has no *D_NET")
level_cap = Counter()
uncovered = []
for net_name, key in level_of.items():
    if plain(net_name) in net_cap:
        level_cap[key] += net_cap[plain(net_name)]
    else:
        uncovered.append(net_name)
say(f"{len(net_cap)} nets in the SPEF, {len(uncovered)} clock nets not among them")

# Count the register clock pins
ungated = sum(count for (port, gated, what), count in clock_pins.items() if port == "clk_core" and not gated)
gated = sum(count for (port, gated, what), count in clock_pins.items() if port == "clk_core" and gated)
unclocked = register_pins - sum(clock_pins.values())


def pins_of(port, gated_pins):
    return ", ".join(f"{count} {what}" for (clock, gate, what), count in sorted(clock_pins.items())
                     if clock == port and gate == gated_pins)


register_internal = sum(power.get(name, [0.0])[0] for name in register_index if kind[name] in ("flop", "latch"))
sram_internal = sum(power.get(name, [0.0])[0] for name in register_index if kind[name] == "sram")
delay_cells = sum(1 for name in clock_cells if "dlygate" in instances[name].getMaster().getName())
pad_cells = sum(1 for name in clock_cells if name.startswith("clk_core_pad"))

# Order the rows
group_rows = ["u_array.gen_group[%d] lags", "u_array.gen_group[%d] group level"]
groups = sorted({int(re.search(r"\[(\d+)\]", key).group(1)) for key in unit_sums if key.startswith("u_array.gen_group")})
lanes = sorted({key.split(".")[0].split()[0] for key in unit_sums if key.startswith("u_lane")})
order = [pattern % group for group in groups for pattern in group_rows] + ["u_array top level", "u_input", "u_sequencer"]
order += [f"{name} {part}" if part == "datapath" else f"{name}.{part}" for name in lanes
          for part in ("datapath", "u_bank_i", "u_bank_q")]
order += ["u_readout", "u_regs", "u_bridge", "u_code_mem", "reset synchronizers", "scan lockup latch", "spare cells"]
order += sorted(key for key in unit_sums if key not in order and key not in
                ("clock network", "unattributed", "fillers"))
order += ["clock network", "unattributed", "fillers"]
table_total = [sum(unit_sums.get(key, [0.0] * 4)[index] for key in order) for index in range(4)]
difference_mw = (table_total[3] - report_total[3]) * 1e3

# Write the unit table
os.makedirs(out_dir, exist_ok=True)
share = 100.0 / report_total[3]
with open(os.path.join(out_dir, "units.tsv"), "w") as stream:
    stream.write("unit\tcells\tby_name\tby_connectivity\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_pct\n")
    for key in order + ["total"]:
        figures = table_total if key == "total" else unit_sums.get(key, [0.0] * 4)
        cells = sum(unit_cells.values()) if key == "total" else unit_cells[key]
        named = sum(unit_named.values()) if key == "total" else unit_named[key]
        connected = sum(count for label, count in method_cells.items() if label != "unattributed") \
            if key == "total" else sum(1 for name in pending if unit[name] == key)
        stream.write(f"{key}\t{cells}\t{named}\t{connected}\t" + "\t".join(f"{value:.4f}" for value in milliwatts(figures)) +
                     f"\t{figures[3] * share:.2f}\n")

# Write the clock level table
level_words = ["root", "H-tree", "gate feeders", "lane taps", "balancing", "clock gates", "tap leaf", "gated leaf", "clk_reg",
               "dummy", "antenna"]


def level_rank(key):
    word = next((word for word in level_words if key[1].startswith(word)), None)
    return key[0] != "clk_core", level_words.index(word) if word else len(level_words), key[1]


level_order = sorted(set(level_of.values()) | set(hanging_level.values()), key=level_rank)
with open(os.path.join(out_dir, "clock_levels.tsv"), "w") as stream:
    stream.write("clock\tlevel\tnets\ttrunk_nets\tregister_clock_pins\tcells\tbuffers\tinverters\tdelay_cells\t"
                 "clock_gates\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\twire_cap_pf\n")
    for key in level_order:
        nets = [net for net in clock_nets if level_of[net] == key]
        cells = level_cells.get(key, Counter())
        figures = milliwatts(level_sums.get(key, [0.0] * 4))
        stream.write(f"{key[0]}\t{key[1]}\t{len(nets)}\t{sum(1 for net in nets if not clock_nets[net]['sinks'])}\t"
                     f"{sum(clock_nets[net]['sinks'] for net in nets)}\t{sum(cells.values())}\t{cells['buffer']}\t"
                     f"{cells['inverter']}\t{cells['delay']}\t{cells['gate']}\t" +
                     "\t".join(f"{value:.4f}" for value in figures) + f"\t{level_cap[key]:.4f}\n")

# Write the attribution of every cell walked
with open(os.path.join(out_dir, "attribution.tsv"), "w") as stream:
    stream.write("instance\tcell\tunit\tmethod\tvotes_for_unit\tregisters_reached\ttotal_mw\n")
    for name in pending:
        stream.write(f"{name}\t{instances[name].getMaster().getName()}\t{unit[name]}\t{method[name]}\t"
                     f"{votes[name][0]}\t{votes[name][1]}\t{power.get(name, [0.0] * 4)[3] * 1e3:.6f}\n")

# Write the summary
walked_total = sum(figures[3] for figures in method_sums.values())
lines = [
    "Power breakdown by unit and clock level",
    "",
    f"Power:        {tsv_file}",
    f"Connectivity: {odb_file}",
    f"Parasitics:   {spef_file} (C_UNIT {scale:g} pF)",
    f"Total {report_total[3] * 1e3:.4f} mW over {len(power)} instances; the tables add up to "
    f"{table_total[3] * 1e3:.4f} mW, {difference_mw:+.6f} mW apart.",
    "",
    f"  {'unit (mW)':<32} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}",
]
for key in order:
    figures = unit_sums.get(key, [0.0] * 4)
    lines.append(f"  {key:<32} " + " ".join(f"{value:9.4f}" for value in milliwatts(figures)) +
                 f" {figures[3] * share:6.2f}%")
lines.append(f"  {'total':<32} " + " ".join(f"{value:9.4f}" for value in milliwatts(table_total)))
lines += [
    "",
    "Registers, SRAMs and cells with hierarchical names count in their unit by name. Each other cell",
    "(flat _N_ names and the flow's buffers and diodes) counts in the unit of most of the registers,",
    "SRAMs and clock gates that its output reaches through combinational cells, or, when it reaches",
    "none, of those that reach its inputs. A tie goes to the tied unit most of the registers behind the",
    "cell belong to. A clock gate counts as its lag's register here, but its power is the clock network's.",
    "",
    f"Cells attributed by connectivity: {len(pending)} of {len(power)}",
]
labels = ["unanimous forward", "unanimous backward", "majority forward", "majority backward", "tie broken backward",
          "tied forward, first by name", "tied backward, first by name", "unattributed"]
for label in labels + sorted(set(method_cells) - set(labels)):
    if label not in method_sums:
        method_sums[label] = [0.0] * 4
    lines.append(f"  {label:<30} {method_cells[label]:6d} cells {100.0 * method_cells[label] / max(len(pending), 1):6.2f}%"
                 f"  {method_sums[label][3] * 1e3:9.4f} mW {100.0 * method_sums[label][3] / max(walked_total, 1e-30):6.2f}%")
lines += ["", "Clock network by level (mW, pF)", f"  {'clock':<9}{'level':<34}{'nets':>6}{'trunk':>6}{'pins':>6}"
          f"{'cells':>6}{'total':>10}{'wire cap':>10}"]
for key in level_order:
    nets = [net for net in clock_nets if level_of[net] == key]
    lines.append(f"  {key[0]:<9}{key[1]:<34}{len(nets):6d}{sum(1 for net in nets if not clock_nets[net]['sinks']):6d}"
                 f"{sum(clock_nets[net]['sinks'] for net in nets):6d}{sum(level_cells.get(key, {}).values()):6d}"
                 f"{level_sums.get(key, [0.0] * 4)[3] * 1e3:10.4f}{level_cap[key]:10.4f}")
lines += [
    f"  clock network total {clock_total * 1e3:.4f} mW, wire cap {sum(level_cap.values()):.4f} pF; "
    f"all {len(net_cap)} nets {sum(net_cap.values()):.4f} pF",
    "",
    f"Trunk nets (drive no register clock pin): {len(trunk_nets)}; delay cells in the clock network: "
    f"{delay_cells} dlygate, {pad_cells} balancing cells named clk_core_pad*",
    f"clk_core register clock pins on every edge: {ungated} ({pins_of('clk_core', False)})",
    f"clk_core register clock pins behind a clock gate: {gated} ({pins_of('clk_core', True)})",
    f"clk_reg register clock pins: {sum(count for (port, g, w), count in clock_pins.items() if port == 'clk_reg')} "
    f"({pins_of('clk_reg', False)}); register clock pins the walk did not reach: {unclocked}",
    f"Internal power of the register cells: {register_internal * 1e3:.4f} mW flip-flops and latches, "
    f"{sram_internal * 1e3:.4f} mW SRAMs (their clock pins included)",
    "",
    "Clock levels: root is each port net and the net of clk_core_root; the H-tree is the nets of the",
    "clk_core_h<sides> buffers of flow/clock_tree.tcl, the level being the number of sides; gate feeders",
    "are the clk_core_group* buffers; lane taps the clk_core_lane* buffers; balancing delay cells the",
    "clk_core_pad* cells of flow/clock_balance.tcl;",
    "clock gates the nets driven by the lgcp/slgcp cells. The rest, built by the tree builder (and the",
    "flow/clock_split.tcl clones), is a gated leaf tree below a clock gate or a tap leaf tree otherwise, split",
    "into upper nets and leaf nets by whether the net drives a register clock pin. Dummy loads are tree",
    "cells with no output net. A cell counts at the level of the net it drives.",
]
if uncovered:
    lines.append(f"Clock nets missing from the SPEF: {len(uncovered)}, first {uncovered[0]}")
if missing:
    lines.append(f"Instances of the power table missing from the database: {len(missing)}, first {missing[0]}")
with open(os.path.join(out_dir, "summary.txt"), "w") as stream:
    stream.write("\n".join(lines) + "\n")
for line in lines[7:]:
    say(line)
say(f"tables in {out_dir} ({elapsed()})")

# Check the totals
if abs(difference_mw) >= tolerance_mw:
    give_up(f"the tables add up to {table_total[3] * 1e3:.4f} mW, the report to {report_total[3] * 1e3:.4f} mW")
say(f"PASS the tables add up to the report's {report_total[3] * 1e3:.4f} mW within {abs(difference_mw):.6f} mW")
