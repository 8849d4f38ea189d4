# Write path figures of a routed database: net trees, spans to the macros, worst setup paths and derate

import collections
import os
import re
import statistics
import sys

from openroad import Design, Tech

# Inputs
# The placed DEF tells which repeaters the placer made, and the sign-off's table of slacks gives the endpoints
# near the worst. Without parasitics the timing part is left out.
root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
database = os.environ["REPORT_DB"]
parasitics = os.environ.get("REPORT_SPEF", "")
placed_def = os.environ.get("REPORT_PLACED_DEF", "")
slack_table = os.environ.get("REPORT_SLACKS", "")
out_dir = os.environ.get("REPORT_OUT", ".")
threads = int(os.environ.get("REPORT_THREADS", "3"))
os.makedirs(out_dir, exist_ok=True)

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


# Libraries of the slow corner, as the flow names them
tcl(f"set_thread_count {threads}")
tcl(f"source {root}/flow/settings/kit.tcl")
tcl("suppress_message STA 1212")
tcl("foreach lib $slow_libs { read_liberty $lib }")
tcl(f"read_db {database}")
block = design.getBlock()
dbu = block.getDefUnits()

# Macro groups, as the floorplan settings list the banks
macro_group = {}
for inst in block.getInsts():
    name = inst.getName()
    match = re.search(r"g_bank\\\[(\d+)\\\]", name)
    if inst.getMaster().isBlock() and match:
        bank = int(match.group(1))
        macro_group[name] = "upper" if bank < 6 else ("lower-left" if bank < 12 else "east")
    elif inst.getMaster().isBlock():
        macro_group[name] = "valid"

sequential = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
repeater = re.compile(r"^(BUF|INV|HB)")
kinds = ("rebuffer", "load_slew", "max_cap", "hold")


def kind_of(inst_name):
    base = inst_name.split("/")[-1]
    for kind in kinds:
        if base.startswith(kind):
            return kind
    return "other"


def microns(value):
    return value / dbu


def pin_xy(iterm):
    ok, x, y = iterm.getAvgXY()
    if not ok:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return microns(x), microns(y)


def inst_xy(inst):
    box = inst.getBBox()
    return microns(box.xMin() + box.xMax()) / 2, microns(box.yMin() + box.yMax()) / 2


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def outputs(inst):
    return [it for it in inst.getITerms() if it.isOutputSignal() and it.getNet() is not None]


def wire_length(net):
    wire = net.getWire()
    return microns(wire.getLength()) if wire is not None else 0.0


placed_names = set()
if placed_def:
    with open(placed_def) as channel:
        inside = False
        for line in channel:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                placed_names.add(line.split()[1])


def made_by_placer(inst_name):
    """A repair cell that was already in the placed design."""
    base = inst_name.split("/")[-1]
    return inst_name in placed_names and base.startswith(kinds + ("remap",))


def tree(start):
    """Repeater tree below one register output: nets, repeaters, loads past the repeaters."""
    nets, repeaters, loads, scan_loads = [], [], [], []
    pending = [start.getNet()]
    while pending:
        net = pending.pop()
        nets.append(net)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if not master.isBlock() and repeater.match(master.getName()):
                repeaters.append(inst)
                pending.extend(it.getNet() for it in outputs(inst))
            elif iterm.getMTerm().getName() == "SI":
                scan_loads.append(iterm)
            else:
                loads.append(iterm)
    return nets, repeaters, loads, scan_loads


def cone(loads, limit=20000):
    """Registers and macro pins reached from the loads through logic, with the logic depth to each macro pin."""
    reached_macro_pins, reached_registers = {}, set()
    visited = set()
    frontier = [(iterm, 0) for iterm in loads]
    while frontier:
        iterm, depth = frontier.pop()
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isBlock():
            key = (inst.getName(), iterm.getMTerm().getName())
            reached_macro_pins[key] = max(reached_macro_pins.get(key, 0), depth)
            continue
        if sequential.match(master.getName()):
            reached_registers.add(inst.getName())
            continue
        if inst.getId() in visited:
            continue
        visited.add(inst.getId())
        if len(visited) > limit:
            return reached_macro_pins, reached_registers, True
        step = 0 if repeater.match(master.getName()) else 1
        for output in outputs(inst):
            for load in output.getNet().getITerms():
                if load.isInputSignal() and load.getMTerm().getName() != "SI":
                    frontier.append((load, depth + step))
    return reached_macro_pins, reached_registers, False


def family_of(name):
    name = name.replace("\\", "")
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"g_bank\[\d+\]", "g_bank[*]", re.sub(r"g_macro\[\d+\]", "g_macro[*]", name))


# Register families of the write path and the bank array
families = [
    ("s2_mask_bits", r"u_write_path\.s2_mask_bits\\\["),
    ("s2_row_mask", r"u_write_path\.s2_row_mask\\\["),
    ("s2_merge_banks", r"u_write_path\.s2_merge_banks\\\["),
    ("s2_taken_banks", r"u_write_path\.s2_taken_banks\\\["),
    ("s2_bank", r"u_write_path\.s2_bank\\\["),
    ("s2_word", r"u_write_path\.s2_word\\\["),
    ("s2_merge_line", r"u_write_path\.s2_merge_line\\\["),
    ("s3_data", r"u_write_path\.s3_data\\\["),
    ("s3_written", r"u_write_path\.s3_written\\\["),
    ("s3_word", r"u_write_path\.s3_word\\\["),
    ("bank_line", r"u_write_path\.bank_line\\\["),
    ("bank_merge", r"u_write_path\.bank_merge\\\["),
    ("bank_forward", r"u_write_path\.bank_forward\\\["),
    ("bank_write", r"u_write_path\.bank_write\\\["),
    ("write_data", r"u_bank_array\.g_bank\\\[\d+\\\]\.write_data\\\["),
    ("write_word", r"u_bank_array\.g_bank\\\[\d+\\\]\.write_word\\\["),
    ("write_valid", r"u_bank_array\.g_bank\\\[\d+\\\]\.write_valid"),
    ("s1_drain", r"u_write_path\.s1_drain\\\["),
    ("s1_line", r"u_write_path\.s1_line\\\["),
    ("s1_keep", r"u_write_path\.s1_keep\\\["),
    ("s1_rotate", r"u_write_path\.s1_rotate\\\["),
]
members = collections.defaultdict(list)
for inst in block.getInsts():
    for label, pattern in families:
        if re.search(pattern, inst.getName()):
            members[label].append(inst)
            break

# Macro pins by group, for the distance of each family to every group
group_pins = collections.defaultdict(list)
for inst in block.getInsts():
    if inst.getName() in macro_group:
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                group_pins[macro_group[inst.getName()]].append(pin_xy(iterm))

detail = open(os.path.join(out_dir, "trees.tsv"), "w")
print("register\tnets\twire_um\trepeaters\tby_placer\t" + "\t".join(kinds) + "\tother\tloads\tscan_loads"
      "\tbox_w_um\tbox_h_um\tnear_load_um\tfar_load_um\tmacro_pins\tmacros\tgroups\tnear_macro_um\tfar_macro_um"
      "\tmax_depth_to_macro\tregisters_reached\tcapped", file=detail)
summary = open(os.path.join(out_dir, "families.tsv"), "w")
print("family\tregisters\tx_um\ty_um\tloads_mean\tloads_max\twire_mean_um\twire_max_um\trepeaters_mean\trepeaters_max"
      "\trepeaters_total\tby_placer_total\t" + "\t".join(kinds) + "\tother\tspan_mean_um\tspan_max_um"
      "\tmacros\tmacro_pins_total\tgroups\tnear_macro_um\tfar_macro_um\tregister_families_reached", file=summary)
placement = open(os.path.join(out_dir, "placement.tsv"), "w")
print("family\tgroup\tnear_pin_um\tfar_pin_um\tfrom_centroid_um", file=placement)
reach = open(os.path.join(out_dir, "own_group.tsv"), "w")
print("family\tgroup\tregisters\tnear_macro_pin_mean_um\tfar_macro_pin_max_um", file=reach)

for label, _ in families:
    rows = []
    reached_families = collections.Counter()
    for inst in members[label]:
        start = outputs(inst)[0]
        origin = pin_xy(start)
        nets, repeaters, loads, scan_loads = tree(start)
        wire = sum(wire_length(net) for net in nets)
        count = collections.Counter(kind_of(r.getName()) for r in repeaters)
        by_placer = sum(1 for r in repeaters if made_by_placer(r.getName()))
        points = [origin] + [pin_xy(it) for it in loads]
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        load_distance = [manhattan(origin, p) for p in points[1:]] or [0.0]
        macro_pins, registers, capped = cone(loads)
        macro_names = sorted({m for m, _ in macro_pins})
        groups = sorted({macro_group[m] for m in macro_names})
        macro_distance = []
        for name, pin in macro_pins:
            iterm = block.findInst(name).findITerm(pin)
            macro_distance.append(manhattan(origin, pin_xy(iterm)))
        for register in registers:
            reached_families[family_of(register)] += 1
        row = dict(
            name=inst.getName(), xy=inst_xy(inst), nets=len(nets), wire=wire, repeaters=len(repeaters),
            by_placer=by_placer, count=count, loads=len(loads), scan=len(scan_loads),
            width=max(xs) - min(xs), height=max(ys) - min(ys), near_load=min(load_distance),
            far_load=max(load_distance), macro_pins=len(macro_pins), macros=len(macro_names), groups=groups,
            near_macro=min(macro_distance) if macro_distance else None,
            far_macro=max(macro_distance) if macro_distance else None,
            depth=max(macro_pins.values()) if macro_pins else None, registers=len(registers), capped=capped)
        rows.append(row)
        print("\t".join(str(v) for v in [
            row["name"].replace("\\", ""), row["nets"], f"{wire:.1f}", row["repeaters"], by_placer]
            + [count.get(k, 0) for k in kinds] + [count.get("other", 0), row["loads"], row["scan"],
            f"{row['width']:.1f}", f"{row['height']:.1f}", f"{row['near_load']:.1f}", f"{row['far_load']:.1f}",
            row["macro_pins"], row["macros"], ",".join(groups) or "-",
            "-" if row["near_macro"] is None else f"{row['near_macro']:.1f}",
            "-" if row["far_macro"] is None else f"{row['far_macro']:.1f}",
            "-" if row["depth"] is None else row["depth"], row["registers"], int(capped)]), file=detail)
    if not rows:
        print("\t".join([label, "0"]), file=summary)
        continue
    centroid = (statistics.mean(r["xy"][0] for r in rows), statistics.mean(r["xy"][1] for r in rows))
    total = collections.Counter()
    for r in rows:
        total.update(r["count"])
    near_macro = [r["near_macro"] for r in rows if r["near_macro"] is not None]
    far_macro = [r["far_macro"] for r in rows if r["far_macro"] is not None]
    macro_union = sum(r["macro_pins"] for r in rows)
    groups = sorted({g for r in rows for g in r["groups"]})
    ranked = sorted(reached_families.items(), key=lambda item: (-item[1], item[0]))
    top_families = ",".join(f"{name}:{n}" for name, n in ranked[:4])
    print("\t".join(str(v) for v in [
        label, len(rows), f"{centroid[0]:.1f}", f"{centroid[1]:.1f}",
        f"{statistics.mean(r['loads'] for r in rows):.1f}", max(r["loads"] for r in rows),
        f"{statistics.mean(r['wire'] for r in rows):.1f}", f"{max(r['wire'] for r in rows):.1f}",
        f"{statistics.mean(r['repeaters'] for r in rows):.1f}", max(r["repeaters"] for r in rows),
        sum(r["repeaters"] for r in rows), sum(r["by_placer"] for r in rows)]
        + [total.get(k, 0) for k in kinds] + [total.get("other", 0),
        f"{statistics.mean(r['width'] + r['height'] for r in rows):.1f}",
        f"{max(r['width'] + r['height'] for r in rows):.1f}",
        max(r["macros"] for r in rows), macro_union, ",".join(groups) or "-",
        f"{min(near_macro):.1f}" if near_macro else "-", f"{max(far_macro):.1f}" if far_macro else "-",
        top_families or "-"]), file=summary)
    for group in ("upper", "lower-left", "east", "valid"):
        reaching = [r for r in rows if r["groups"] == [group]]
        if reaching:
            print(f"{label}\t{group}\t{len(reaching)}\t{statistics.mean(r['near_macro'] for r in reaching):.1f}"
                  f"\t{max(r['far_macro'] for r in reaching):.1f}", file=reach)
    for group in ("upper", "lower-left", "east", "valid"):
        distances = [manhattan(r["xy"], p) for r in rows for p in group_pins[group]]
        from_centroid = [manhattan(centroid, p) for p in group_pins[group]]
        print(f"{label}\t{group}\t{min(distances):.1f}\t{max(distances):.1f}\t{min(from_centroid):.1f}",
              file=placement)
    summary.flush()
detail.close()
summary.close()
placement.close()
reach.close()

# Endpoints near the worst setup slack, by register family, from the sign-off's table
if slack_table:
    slacks = []
    with open(slack_table) as channel:
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "max", "setup"]:
                slacks.append((float(fields[4]) * 1000.0, fields[5]))
    worst = min(s for s, _ in slacks)
    with open(os.path.join(out_dir, "near_worst.tsv"), "w") as channel:
        print(f"worst\t{worst:.1f}\tendpoints\t{len(slacks)}", file=channel)
        print("family\twithin_10\twithin_30\twithin_50", file=channel)
        counts = {margin: collections.Counter() for margin in (10, 30, 50)}
        for slack, endpoint in slacks:
            family = family_of(re.sub(r"/[A-Za-z_]+(\[\d+\])?$", "", endpoint)
                               if "u_macro/" not in endpoint else re.sub(r"\[\d+\]$", "", endpoint))
            for margin in counts:
                if slack <= worst + margin:
                    counts[margin][family] += 1
        for family, _ in counts[50].most_common():
            print(f"{family}\t{counts[10][family]}\t{counts[30][family]}\t{counts[50][family]}", file=channel)
        print(f"total\t{sum(counts[10].values())}\t{sum(counts[30].values())}\t{sum(counts[50].values())}",
              file=channel)

    # Worst slack of each family as endpoint and as startpoint, the room that useful skew would take from
    worst_end, worst_start = {}, {}
    with open(slack_table) as channel:
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "max", "setup"]:
                slack = float(fields[4]) * 1000.0
                end_family = family_of(fields[5].rsplit("/", 1)[0]).split("/")[-1]
                start_family = family_of(fields[6].rsplit("/", 1)[0]).split("/")[-1]
                worst_end[end_family] = min(worst_end.get(end_family, 1e9), slack)
                worst_start[start_family] = min(worst_start.get(start_family, 1e9), slack)
    with open(os.path.join(out_dir, "family_slack.tsv"), "w") as channel:
        print("family\tworst_as_endpoint_ps\tworst_as_startpoint_ps", file=channel)
        for label, _ in families + [("s2_lane_kept", ""), ("s2_lane_outside", ""), ("s2_written", "")]:
            ends = [v for f, v in worst_end.items() if f.endswith("." + label)]
            starts = [v for f, v in worst_start.items() if f.endswith("." + label)]
            print(f"{label}\t" + (f"{min(ends):.1f}" if ends else "-") + "\t"
                  + (f"{min(starts):.1f}" if starts else "-"), file=channel)

if not parasitics:
    sys.exit(0)

# Extracted timing of the functional mode, as the final stage reads it
tcl(f"sta::set_path_divider [lindex [exec grep -m1 DIVIDER {parasitics}] 1]")
tcl(f"read_spef {parasitics}")
tcl("sta::set_path_divider /")
tcl("set ::MODE func")
tcl("set ::clock_tree_built 1")
tcl(f"read_sdc {root}/constraints/granadilla_rab.sdc")

paths = [
    ("s1_drain to s2_lane_kept", "-to u_switched/u_write_path.s2_lane_kept*/D"),
    ("s1_drain to s2_merge_banks", "-to u_switched/u_write_path.s2_merge_banks*/D"),
    ("to s2_mask_bits", "-to u_switched/u_write_path.s2_mask_bits*/D"),
    ("to s2_row_mask", "-to u_switched/u_write_path.s2_row_mask*/D"),
    ("to s2_taken_banks", "-to u_switched/u_write_path.s2_taken_banks*/D"),
    ("u_ingress.head to s1_drain", "-to u_switched/u_write_path.s1_drain*/D"),
    ("u_drain_sched.address_length to u_context_table.drain", "-to u_switched/u_context_table.drain*/D"),
    ("s2_merge_banks to bank addr_in",
     "-from u_switched/u_write_path.s2_merge_banks* -to u_switched/u_bank_array.g_bank*.u_sram.u_macro/addr_in*"),
    ("s3_data to bank write_data",
     "-from u_switched/u_write_path.s3_data* -to u_switched/u_bank_array.*write_data*/D"),
    ("bank_line to bank write_data",
     "-from u_switched/u_write_path.bank_line* -to u_switched/u_bank_array.*write_data*/D"),
    ("write_data to bank wd_in", "-to u_switched/u_bank_array.g_bank*.u_sram.u_macro/wd_in*"),
    ("to s2_lane_outside", "-to u_switched/u_write_path.s2_lane_outside*/D"),
    ("to s2_mask_next_bits", "-to u_switched/u_write_path.s2_mask_next_bits*/D"),
    ("to s2_mask_live", "-to u_switched/u_write_path.s2_mask_live*/D"),
    ("to s2_written", "-to u_switched/u_write_path.s2_written*/D"),
    ("to s2_merge_line", "-to u_switched/u_write_path.s2_merge_line*/D"),
]
# Window paths through the flags, which all pass the kept high-distance compare
window_families = ("s2_lane_kept", "s2_lane_outside", "s2_merge_banks", "s2_taken_banks", "s2_row_mask",
                   "s2_mask_bits", "s2_mask_next_bits", "s2_written", "s2_merge_line")
paths += [(f"flags to {family}", "-through [get_nets u_switched/u_write_path.high_zero]"
           f" -to u_switched/u_write_path.{family}*/D") for family in window_families]
# Derates as the constraints set them, then on the data paths alone, then none
macros = "[get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]"
derates = {
    "sign-off": None,
    "data only": [
        "set_timing_derate -early 0.95 -cell_delay -data",
        "set_timing_derate -late 1.05 -cell_delay -data",
        "set_timing_derate -early 0.95 -net_delay -data",
        "set_timing_derate -late 1.05 -net_delay -data",
        f"set_timing_derate -early 0.90 -cell_delay -data {macros}",
        f"set_timing_derate -late 1.10 -cell_delay -data {macros}",
    ],
    "none": [],
}
fields = "-fields {fanout cap slew input_pins} -format full_clock_expanded -digits 2"
timing = open(os.path.join(out_dir, "paths.tsv"), "w")
print("path\tderate\tstart\tend\tslack\tlaunch_clock\tcapture_clock\tcrpr\tclk_to_q\tlogic_cells\tlogic_delay"
      "\trepeaters\tby_placer\trepeater_delay\twire_delay\tsetup\tstart_xy\tend_xy\tspan_um\troute_um"
      "\tcrossing_um\tcrossing_repeaters\tcrossing_ps\tbefore_crossing_ps\tafter_crossing_ps\tcells_after"
      "\tcommon_clock\tlaunch_leaf\tcapture_leaf"
      "\tcrossing_driver\tdriver_tree_repeaters\tdriver_tree_loads\tdriver_cone_registers", file=timing)


def pin_position(name):
    """Place of a pin named as the timer names it."""
    instance, pin = name.rsplit("/", 1)
    inst = block.findInst(instance.replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        inst = block.findInst(instance)
    if inst is None:
        return None
    iterm = inst.findITerm(pin)
    return pin_xy(iterm) if iterm is not None else inst_xy(inst)


def parse(report):
    """Figures of one full_clock_expanded report, in ps."""
    lines = report.splitlines()
    start = re.search(r"Startpoint: (\S+)", report).group(1)
    end = re.search(r"Endpoint: (\S+)", report).group(1)
    slack = float(re.search(r"(-?[\d.]+)\s+slack", report).group(1))
    period = 0.0
    values = dict(start=start, end=end, slack=slack, crpr=0.0, setup=0.0)
    section = "launch"
    logic, logic_delay, repeaters, repeater_delay, wire_delay, clk_to_q = 0, 0.0, 0, 0.0, 0.0, 0.0
    route = []
    steps = []
    placer_made = 0
    clock_pins = {"launch": [], "capture": []}
    for line in lines:
        numbers = re.findall(r"-?\d+\.\d+", line)
        if "data arrival time" in line and section == "data":
            section = "capture"
            continue
        if section == "capture" and "rise edge" in line:
            period = float(numbers[-1])
        pin = re.search(r"[\^v] (\S+) \((\S+)\)", line)
        if "clock reconvergence pessimism" in line:
            values["crpr"] = float(numbers[0])
        if "library setup time" in line:
            values["setup"] = float(numbers[0])
        if not pin:
            continue
        name, master = pin.group(1), pin.group(2)
        time = float(numbers[-1])
        delay = float(numbers[-2])
        if section in ("launch", "capture") and name.endswith("/Y"):
            clock_pins[section].append(name.rsplit("/", 1)[0])
        if section == "launch" and name == start + "/CLK":
            values["launch_clock"] = time
            section = "data"
            continue
        if section == "data":
            instance = name.rsplit("/", 1)[0]
            driving = len(numbers) == 4
            if not driving:
                wire_delay += delay
            elif instance == start:
                clk_to_q = delay
            elif kind_of(instance) != "other" or repeater.match(master):
                repeaters += 1
                repeater_delay += delay
                placer_made += made_by_placer(instance)
            else:
                logic += 1
                logic_delay += delay
            route.append(name)
            steps.append((name, instance != start and (kind_of(instance) != "other" or repeater.match(master)), time))
        if section == "capture" and name in (end + "/CLK", end + "/clk", end.rsplit("/", 1)[0] + "/clk"):
            values["capture_clock"] = time - period
    located = [(name, pin_position(name)) for name in route]
    values["located"] = located
    points = [p for _, p in located if p is not None]
    values["route_um"] = sum(manhattan(a, b) for a, b in zip(points, points[1:]))
    values["span_um"] = manhattan(points[0], points[-1]) if points else 0.0
    values["start_xy"] = points[0] if points else (0.0, 0.0)
    values["end_xy"] = points[-1] if points else (0.0, 0.0)
    values["placer_made"] = placer_made

    # Longest run of repeaters, from the logic output before it to the logic input after it
    values.update(crossing_um=0.0, crossing_ps=0.0, crossing_repeaters=0, crossing_driver="", before_ps=0.0,
                  after_ps=0.0, after_cells=0)
    index = 0
    while index < len(steps):
        if not steps[index][1]:
            index += 1
            continue
        first = index
        while index < len(steps) and steps[index][1]:
            index += 1
        before, after = steps[max(first - 1, 0)], steps[min(index, len(steps) - 1)]
        a, b = pin_position(before[0]), pin_position(after[0])
        if a and b and manhattan(a, b) > values["crossing_um"]:
            values.update(crossing_um=manhattan(a, b), crossing_ps=after[2] - before[2],
                          crossing_repeaters=(index - first) // 2, crossing_driver=before[0],
                          before_ps=before[2] - values["launch_clock"], after_ps=steps[-1][2] - after[2],
                          after_cells=sum(1 for step in steps[index:] if step[0].endswith("/Y")))
    common_pins = [name for name in clock_pins["launch"] if name in clock_pins["capture"]]
    values["common"] = common_pins[-1] if common_pins else "-"
    values["launch_leaf"] = clock_pins["launch"][-1] if clock_pins["launch"] else "-"
    values["capture_leaf"] = clock_pins["capture"][-1] if clock_pins["capture"] else "-"
    values.update(clk_to_q=clk_to_q, logic=logic, logic_delay=logic_delay, repeaters=repeaters,
                  repeater_delay=repeater_delay, wire_delay=wire_delay)
    return values


def fanout(values):
    """Repeater tree and register cone of the net that the path's longest repeater run carries."""
    if not values["crossing_driver"]:
        return ["-", "-", "-", "-"]
    instance, pin = values["crossing_driver"].rsplit("/", 1)
    iterm = block.findInst(instance.replace("[", "\\[").replace("]", "\\]")).findITerm(pin)
    _, repeaters, loads, _ = tree(iterm)
    _, registers, capped = cone(loads)
    return [values["crossing_driver"], len(repeaters), len(loads), f"{len(registers)}{'+' if capped else ''}"]


for derate, commands in derates.items():
    if commands is not None:
        tcl("unset_timing_derate")
        for command in commands:
            tcl(command)
    for label, selection in paths:
        stem = re.sub(r"\W+", "_", label) + "_" + derate.replace(" ", "_")
        report_file = os.path.join(out_dir, f"path_{stem}.rpt")
        tcl(f"report_checks -path_delay max {selection} {fields} > {report_file}")
        with open(report_file) as channel:
            report = channel.read()
        if "Startpoint" not in report:
            print(f"{label}\t{derate}\tno path", file=timing)
            continue
        v = parse(report)
        with open(report_file.replace(".rpt", ".xy"), "w") as channel:
            for name, point in v["located"]:
                print(f"{name}\t%.1f\t%.1f" % (point or (0.0, 0.0)), file=channel)
        print("\t".join(str(x) for x in [
            label, derate, v["start"], v["end"], f"{v['slack']:.1f}", f"{v.get('launch_clock', 0):.1f}",
            f"{v.get('capture_clock', 0):.1f}", f"{v['crpr']:.1f}", f"{v['clk_to_q']:.1f}", v["logic"],
            f"{v['logic_delay']:.1f}", v["repeaters"], v["placer_made"], f"{v['repeater_delay']:.1f}",
            f"{v['wire_delay']:.1f}", f"{v['setup']:.1f}", "%.1f,%.1f" % v["start_xy"], "%.1f,%.1f" % v["end_xy"],
            f"{v['span_um']:.1f}", f"{v['route_um']:.1f}", f"{v['crossing_um']:.1f}", v["crossing_repeaters"],
            f"{v['crossing_ps']:.1f}", f"{v['before_ps']:.1f}", f"{v['after_ps']:.1f}", v["after_cells"],
            v["common"], v["launch_leaf"], v["capture_leaf"]] + fanout(v)), file=timing)
    timing.flush()
    tcl(f"report_worst_slack -max -digits 2 > {out_dir}/worst_{derate.replace(' ', '_')}.rpt")
timing.close()
