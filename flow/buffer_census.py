# Census of the top's buffers and inverters by repair, net and place on the die
import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

import odb

STAGES = ["synthesis", "floorplan", "placement", "clock tree", "global route", "final"]
STAGE_FILES = ["1_2_yosys.v", "2_floorplan.def", "3_place.def", "4_cts.def", "5_1_grt.def", "6_final.def"]

# Repairs by stage and name, with the log lines that count what each inserted
REPAIRS = [
    ("placement", "port buffers", "port", r"(input|output)\d+", "3_3_place_gp.log", ["RSZ-0027", "RSZ-0028"]),
    ("placement", "repair_design in global placement", "electrical, placement", r"rebuffer\d+", None, []),
    ("placement", "repair_design after placement", "electrical, placement", r"(load_slew|max_length|wire)\d+",
     "3_4_place_resized.log", ["RSZ-0038"]),
    ("clock tree", "clock tree", "clock tree", None, "4_1_cts.log", ["CTS-0018"]),
    ("clock tree", "setup repair", "setup", r"rebuffer\d+", "4_1_cts.log", ["RSZ-0040"]),
    ("clock tree", "hold repair", "hold", r"hold\d+", "4_1_cts.log", ["RSZ-0032"]),
    ("global route", "repair_design", "electrical, route", r"(load_slew|max_length|wire)\d+", "5_1_grt.log", ["RSZ-0038"]),
    ("global route", "setup repair", "setup", r"(load_slew|max_length|wire)\d+", "5_1_grt.log", ["RSZ-0040"]),
    ("global route", "hold repair", "hold", r"hold\d+", "5_1_grt.log", ["RSZ-0032"]),
]
CAUSES = ["hold", "setup", "electrical, placement", "electrical, route", "port", "unclassified"]
CLASSES = ["bank buses", "packer buses", "top ports", "scan links", "scan enable and resets", "other top logic",
           "not followed"]
COLOURS = {"hold": 0xd62728, "setup": 0x1f77b4, "electrical, placement": 0xff7f0e, "electrical, route": 0x2ca02c,
           "port": 0x9467bd, "unclassified": 0x000000, "clock tree": 0x999999}


def fail(message):
    sys.exit(f"buffer census: {message}")


def need(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path


def load(lefs, path):
    # one database a DEF, since a database holds one chip
    database = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(database, str(need(Path(lef))))
    chip = odb.read_def(database.getTech(), str(need(path)))
    if chip is None or len(chip.getBlock().getInsts()) == 0:
        fail(f"no instances in {path}")
    return chip.getBlock()


def plain(name):
    return name.replace("\\", "")


def number(name):
    return int(re.search(r"(\d+)$", name).group(1))


def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def is_clock(inst):
    net = inst.findITerm("Y").getNet()
    return net is not None and net.getSigType() == "CLOCK"


def logged(folder, log, messages):
    path = need(folder / "logs" / log)
    counts = []
    for message in messages:
        found = re.findall(rf"\[INFO {message}\] \D*(\d+)", path.read_text())
        counts.append(sum(int(count) for count in found) if found else None)
    return counts


# Ends of a buffer chain
def pin_role(owner, pin):
    base = re.sub(r"\[.*", "", pin)
    if owner in ("bank", "packer", "port"):
        if base in ("scan_in", "scan_out"):
            return "scan"
        if base in ("scan_en", "rst_n", "ring_rst_n"):
            return "control"
        return owner
    if pin == "SI":
        return "scan"
    if pin == "SE":
        return "control"
    return "logic"


def iterm_end(iterm):
    inst = iterm.getInst()
    owner = "logic"
    if inst.getMaster().isBlock():
        owner = "packer" if inst.getName() == "u_packer" else "bank"
    _, x, y = iterm.getAvgXY()
    return owner, iterm.getMTerm().getName(), inst.getName(), x, y


def bterm_end(bterm):
    box = bterm.getBBox()
    return "port", bterm.getName(), bterm.getName(), box.xCenter(), box.yCenter()


def chain_source(net):
    while True:
        for bterm in net.getBTerms():
            return bterm_end(bterm)
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        if not is_buffer(inst) or is_clock(inst):
            return iterm_end(driver)
        net = inst.findITerm("A").getNet()


def chain_sinks(net):
    sinks = []
    nets = [net]
    while nets:
        net = nets.pop()
        sinks += [bterm_end(bterm) for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst) and not is_clock(inst):
                nets.append(inst.findITerm("Y").getNet())
            else:
                sinks.append(iterm_end(iterm))
    return sinks


def net_class(source, sinks):
    if source is None or not sinks:
        return "not followed"
    roles = {pin_role(owner, pin) for owner, pin, *_ in sinks + [source]}
    if "bank" in roles:
        return "bank buses"
    if "packer" in roles:
        return "packer buses"
    if "port" in roles:
        return "top ports"
    if {pin_role(owner, pin) for owner, pin, *_ in sinks} == {"scan"}:
        return "scan links"
    if "control" in roles or re.search(r"(^|[._])(rst|reset)", source[2]):
        return "scan enable and resets"
    return "other top logic"


def table(title, rows, columns, cells):
    width = max(len(row) for row in rows + [title]) + 2
    step = max(len(column) for column in columns) + 2
    lines = [title.ljust(width) + "".join(f"{column:>{step}}" for column in columns + ["total"])]
    for row in rows + ["total"]:
        values = [sum(cells.get((name, column), 0) for name in (rows if row == "total" else [row]))
                  for column in columns]
        lines.append(row.ljust(width) + "".join(f"{value:>{step},}" for value in values + [sum(values)]))
    return lines


def picture(path, block, regions, placed, die):
    import klayout.db as kdb
    import klayout.lay as lay

    layout = kdb.Layout()
    layout.dbu = 1.0 / block.getDbUnitsPerMicron()
    top = layout.create_cell(block.getName())
    outline = layout.layer(1, 0)
    partitions = layout.layer(2, 0)
    labels = layout.layer(3, 0)
    top.shapes(outline).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    for name, box in regions.items():
        top.shapes(partitions).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        top.shapes(labels).insert(kdb.Text(name, kdb.Trans(kdb.Vector(box.xMin() + 2000, box.yCenter()))))

    # markers of 0.8 um, so that one buffer shows at the picture's scale;
    # hold is drawn last, over the others
    size = int(0.4 * block.getDbUnitsPerMicron())
    legend = CAUSES + ["clock tree"]
    colours = {}
    for index, cause in enumerate(["clock tree", "electrical, placement", "electrical, route", "setup", "port",
                                   "unclassified", "hold"]):
        layer = layout.layer(10 + index, 0)
        colours[10 + index] = COLOURS[cause]
        points = placed.get(cause, [])
        for x, y in points:
            top.shapes(layer).insert(kdb.Box(x - size, y - size, x + size, y + size))
        place = legend.index(cause)
        legend_x = die.xMin() + (place % 4) * die.dx() // 4
        legend_y = die.yMin() - (12 + 14 * (place // 4)) * size
        top.shapes(layer).insert(kdb.Box(legend_x, legend_y - 4 * size, legend_x + 8 * size, legend_y + 4 * size))
        label = f"{cause} {len(points):,}"
        top.shapes(labels).insert(kdb.Text(label, kdb.Trans(kdb.Vector(legend_x + 10 * size, legend_y))))
    legend_y = die.yMin() - 30 * size

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.add_missing_layers()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current().dup()
        layer = properties.source_layer
        properties.dither_pattern = 1 if layer == 1 else 0
        properties.frame_color = colours.get(layer, 0x000000)
        properties.fill_color = 0xe8e8e8 if layer == 2 else properties.frame_color
        view.set_layer_properties(node, properties)
        node.next()
    view.max_hier()
    margin = 5 * block.getDbUnitsPerMicron()
    view.zoom_box(kdb.DBox(die.xMin() * layout.dbu - 5, (legend_y - margin) * layout.dbu,
                           die.xMax() * layout.dbu + 5, die.yMax() * layout.dbu + 5))
    view.save_image(str(path), 1600, 840)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="the top's build folder")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True, help="path and stem of the outputs")
    args = parser.parse_args()
    folder = Path(args.level)
    results = folder / "results"

    # Instance lists by stage
    synthesized = set(plain(name) for name in
                      re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", need(results / STAGE_FILES[0]).read_text(), re.M))
    blocks = [load(args.lef, results / file) for file in STAGE_FILES[1:]]
    final = blocks[-1]
    first_stage = {}
    new_buffers = collections.defaultdict(list)
    for stage, block in zip(STAGES[1:], blocks):
        for inst in block.getInsts():
            name = plain(inst.getName())
            if name in first_stage:
                continue
            first_stage[name] = "synthesis" if name in synthesized else stage
            if is_buffer(inst):
                new_buffers[first_stage[name]].append(inst)

    # The repairs after global route give their buffers the same names, from
    # one running number that the nets share. Setup repair runs after
    # repair_design, so its buffers are the log's count of the highest numbers.
    route_setup = logged(folder, "5_1_grt.log", ["RSZ-0040"])[0]
    if route_setup is None:
        fail("no count of the setup repair's buffers in 5_1_grt.log")
    shared = sorted(number(plain(inst.getName())) for inst in new_buffers["global route"]
                    if re.fullmatch(REPAIRS[6][3], plain(inst.getName())))
    if route_setup > len(shared):
        fail(f"the setup repair after global route logged {route_setup} buffers, {len(shared)} found")
    boundary = shared[len(shared) - route_setup - 1] if route_setup < len(shared) else -1

    def repair_of(stage, inst):
        name = plain(inst.getName())
        if stage == "clock tree" and is_clock(inst):
            return 3
        for index, (where, _, _, pattern, _, _) in enumerate(REPAIRS):
            if where != stage or pattern is None or not re.fullmatch(pattern, name):
                continue
            if stage == "global route" and index in (6, 7):
                return 6 if number(name) <= boundary else 7
            return index
        return None

    # Log against databases
    lines = [f"Buffer census of {folder}", ""]
    new_count = collections.Counter()
    for stage, instances in new_buffers.items():
        for inst in instances:
            new_count[repair_of(stage, inst)] += 1
    repair = {}
    for inst in final.getInsts():
        if is_buffer(inst):
            repair[inst.getName()] = repair_of(first_stage[plain(inst.getName())], inst)
    final_count = collections.Counter(repair.values())
    lines.append(f"{'stage':14}{'repair':36}{'cause':24}{'log':>8}{'new':>8}{'final':>8}")
    for index, (stage, what, cause, _, log, messages) in enumerate(REPAIRS):
        counts = logged(folder, log, messages) if log else []
        shown = "none" if not counts else ("absent" if None in counts else str(sum(counts)))
        lines.append(f"{stage:14}{what:36}{cause:24}{shown:>8}{new_count[index]:>8,}{final_count[index]:>8,}")
    lines.append(f"{'':14}{'unclassified':36}{'':24}{'':>8}{new_count[None]:>8,}{final_count[None]:>8,}")
    lines.append("")

    # Cause against net class, and place on the die
    regions = {}
    for inst in final.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            regions[inst.getName()] = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    die = final.getDieArea()
    banks = [box for name, box in regions.items() if name.startswith("u_bank")]
    packer = regions.get("u_packer")
    if len(banks) != 4 or packer is None:
        fail(f"expected four banks and a packer, found {sorted(regions)}")
    bank_west = min(box.xMin() for box in banks)
    bank_east = max(box.xMax() for box in banks)
    channel = (min(box.yMax() for box in banks), max(box.yMin() for box in banks))

    def region(x, y):
        if x < bank_west:
            return "west column"
        if x > packer.xMax():
            return "east column"
        if bank_east < x < packer.xMin():
            return "packer channel"
        if channel[0] <= y <= channel[1]:
            return "bank channel"
        return "south corridor" if y < channel[0] else "north edge"

    by_class = collections.Counter()
    by_region = collections.Counter()
    spans = collections.defaultdict(list)
    hold_sinks = collections.defaultdict(set)
    shared_scan = 0
    placed = collections.defaultdict(list)
    records = ["name\tmaster\tx_um\ty_um\tstage\trepair\tcause\tnet_class\tsource\tsinks\tspan_um"]
    micron = final.getDbUnitsPerMicron()
    for inst in final.getInsts():
        master = inst.getMaster().getName()
        if not (master.startswith("BUF") or master.startswith("INV")):
            continue
        name = plain(inst.getName())
        x, y = inst.getLocation()
        stage = first_stage[name]
        input_net = inst.findITerm("A").getNet()
        output_net = inst.findITerm("Y").getNet()
        source = chain_source(input_net) if input_net else None
        sinks = chain_sinks(output_net) if output_net else []
        kind = net_class(source, sinks)
        span = 0
        if source and sinks:
            span = max(abs(sink[3] - source[3]) + abs(sink[4] - source[4]) for sink in sinks) / micron
        if master.startswith("INV"):
            what, cause = "inverter", "inverter"
        else:
            index = repair[inst.getName()]
            what, cause = ("unclassified", "unclassified") if index is None else REPAIRS[index][1:3]
            placed[cause].append((x, y))
            if cause != "clock tree":
                by_class[(kind, cause)] += 1
                by_region[(region(x, y), cause)] += 1
                spans[(kind, cause)].append(span)
                if cause == "hold":
                    hold_sinks[kind] |= {(sink[2], sink[1]) for sink in sinks}
                if kind == "other top logic" and any(sink[1] == "SI" for sink in sinks):
                    shared_scan += 1
        source_name = f"{source[2]}/{source[1]}" if source and source[0] != "port" else (source[1] if source else "-")
        records.append(f"{name}\t{master}\t{x / micron:.3f}\t{y / micron:.3f}\t{stage}\t{what}\t{cause}\t{kind}\t"
                       f"{source_name}\t{len(sinks)}\t{span:.1f}")
    timing = sum(by_class.values())
    if timing == 0:
        fail("no timing-repair buffer found in the final database")

    lines += table("net class", CLASSES, CAUSES, by_class)
    lines.append(f"timing-repair buffers {timing:,}, clock tree buffers {len(placed['clock tree']):,}")
    lines.append(f"other top logic buffers whose chain also reaches a scan input: {shared_scan:,}")
    lines.append("")
    lines += table("region", ["west column", "bank channel", "south corridor", "north edge", "packer channel",
                              "east column"], CAUSES, by_region)
    lines.append("")
    lines.append("median span from a chain's source to its farthest sink (um), hold buffers per endpoint")
    for kind in CLASSES[:-1]:
        medians = [f"{cause} {statistics.median(spans[(kind, cause)]):.1f}" for cause in CAUSES
                   if spans[(kind, cause)]]
        endpoints = len(hold_sinks[kind])
        per_endpoint = f"{by_class[(kind, 'hold')] / endpoints:.1f}" if endpoints else "-"
        lines.append(f"  {kind}: {', '.join(medians)}; hold per endpoint {per_endpoint} ({endpoints:,} endpoints)")
    lines.append("")

    # Inverters by origin and driver
    inverters = [record.split("\t") for record in records[1:] if record.split("\t")[6] == "inverter"]
    origin = collections.Counter(record[4] for record in inverters)
    lines.append("inverters by stage first seen: " + ", ".join(f"{stage} {count:,}" for stage, count in origin.items()))
    drivers = collections.Counter()
    classes = collections.Counter(record[7] for record in inverters if record[4] == "synthesis")
    feeding_scan = 0
    for inst in final.getInsts():
        if not inst.getMaster().getName().startswith("INV") or first_stage[plain(inst.getName())] != "synthesis":
            continue
        source = chain_source(inst.findITerm("A").getNet())
        if source is None:
            drivers["none"] += 1
        elif source[0] == "logic":
            flop = final.findInst(source[2]).getMaster().getName().startswith("SDFH")
            drivers["flop QN" if flop else "gate"] += 1
        else:
            drivers[source[0]] += 1
        feeding_scan += any(sink[1] == "SI" for sink in chain_sinks(inst.findITerm("Y").getNet()))
    lines.append("synthesis inverters by driver: " + ", ".join(f"{key} {count:,}" for key, count in drivers.most_common()))
    lines.append("synthesis inverters by net class: " + ", ".join(f"{key} {count:,}" for key, count in classes.most_common()))
    lines.append(f"synthesis inverters with a scan input among their sinks: {feeding_scan}")

    report = Path(args.report)
    report.with_suffix(".rpt").write_text("\n".join(lines) + "\n")
    report.with_suffix(".tsv").write_text("\n".join(records) + "\n")
    picture(report.with_suffix(".png"), final, regions, placed, die)
    print("\n".join(lines))


main()
