import argparse
import fnmatch
import os
import re
import subprocess
import tomllib

import odb

# PLAN TARGETS
# The cluster outline is sized for 53% at RTL freeze, the synthesized cells and the banks over the
# core. Scan flops, placement buffers and hold buffers are left out, because they change from run
# to run while the outline stays. The window is the half point that the specification's die-area
# goal for the cluster (13,650 to 13,930 um2) allows.
CLUSTER_UTILIZATION = 0.53
UTILIZATION_WINDOW = 0.005
CHAIN_FLOPS_MAX = 300
CHANNEL_MAX_UM = 12.0                  # plain channels between clusters
CLUSTER_PIN_REACH_UM = 30.0            # cluster pins within this of the north-east corner
# A bank's pin edge needs room for its interface registers and the hold buffers that the
# macro's 50 ps hold asks for, about five cells deep.
PIN_CHANNEL_MIN_UM = 5.0

CLUSTER_ORIENTATIONS = {
    "u_cluster_0": "R0",
    "u_cluster_1": "MY",
    "u_cluster_2": "MX",
    "u_cluster_3": "R180",
}
CLUSTER_SCAN_CHAINS = 20

# Top ports by side. The spine is the gap between the lower clusters, the band the strip above
# the upper clusters.
TOP_PIN_SIDES = [
    ("core_clk", "bottom"), ("core_rst_n", "bottom"), ("sample_*", "bottom"),
    ("result_*", "bottom"), ("scan_*", "bottom"), ("test_mode", "bottom"),
    ("ring_*", "left"),
]

PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
                  "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
                  "ENDCAP_BOTTOMRIGHT", "CORE_TIEHIGH_PHYSICAL"}
PASS_THROUGH = ("BUF", "INV", "CKINV", "HB", "DLL", "DHL")   # buffers, inverters, hold buffers and lockup latches
SCAN_IN = re.compile(r"scan_in\[\d+\]")
SCAN_OUT = re.compile(r"scan_out\[\d+\]")


class Report:
    def __init__(self):
        self.failures = 0

    def rule(self, name, problems, summary=""):
        if problems:
            self.failures += 1
            print(f"FAIL {name}: {summary}".rstrip(": "))
            for problem in problems[:20]:
                print(f"     {problem}")
            if len(problems) > 20:
                print(f"     ... and {len(problems) - 20} more")
        else:
            print(f"ok   {name}: {summary}".rstrip(": "))


# INPUTS
def fail_input(message):
    # OpenROAD's Python turns SystemExit into a traceback and exit code 1, so leave directly.
    print(f"FAIL input: {message}", flush=True)
    os._exit(1)


def load_block(path, lefs):
    if not os.path.isfile(path):
        fail_input(f"no database {path}")
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(database, path)
    else:
        if not lefs:
            fail_input("a DEF needs its LEF files (--lef)")
        for lef in lefs:
            if not os.path.isfile(lef):
                fail_input(f"no LEF {lef}")
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail_input(f"{path} holds no design")
    return chip.getBlock()


def flow_settings(settings, level):
    """Variables of the flow's level settings, read by sourcing them in tclsh."""
    if not os.path.isfile(settings):
        fail_input(f"no flow settings {settings}")
    names = ["max_routing_layer", "scan_chains", "macro_halo"]
    script = (
        "proc unknown {args} {}\n"
        f"source {{{os.path.abspath(settings)}}}\n"
        f"foreach name {{{' '.join(names)}}} {{\n"
        "    if {[info exists ::$name]} { puts \"$name=[set ::$name]\" }\n"
        "}\n"
    )
    environment = dict(os.environ, LEVEL=level, BUILD_DIR=os.environ.get("BUILD_DIR", "build"),
                       NUM_THREADS="1", SDC_FILE="", LIB_DIR="", CLUSTER_VIEWS="")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env=environment, timeout=60)
    if result.returncode != 0:
        fail_input(f"{settings} could not be read: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        if name in names:
            values[name] = value
    return values


def routing_limit(limits_path):
    if not os.path.isfile(limits_path):
        fail_input(f"no limits {limits_path}")
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    try:
        return limits["routing"]["top_layer"]
    except KeyError:
        fail_input(f"{limits_path} names no [routing] top_layer")


# GEOMETRY
def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_boxes(block, bterm):
    boxes = []
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            boxes.append(box_um(block, shape))
    return boxes


def signal_ports(block):
    """Ports other than the supply pins, which the power grid draws on its own layers."""
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def is_physical(master):
    return master.getType() in PHYSICAL_TYPES or master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def pin_edge(block, inst):
    """The side of a macro that its signal pins sit on."""
    left, bottom, right, top = box_um(block, inst.getBBox())
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        xs.append(microns(block, (shape.xMin() + shape.xMax()) / 2))
        ys.append(microns(block, (shape.yMin() + shape.yMax()) / 2))
    if not xs:
        return None
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


# RULES
def synthesized_area(path, lefs, level):
    """Cell area of the synthesized netlist, which holds no placed cell."""
    block = load_block(path, lefs)
    if block.getName() != level:
        fail_input(f"{path} holds {block.getName()}, not {level}")
    area = 0.0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        if inst.getPlacementStatus() not in ("NONE", "UNPLACED"):
            fail_input(f"{path} has placed cells, so it is not the synthesized netlist")
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
        cells += 1
    if cells == 0:
        fail_input(f"{path} holds no standard cells")
    return cells, area


def check_utilization(block, report, level, synthesis):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if core_area <= 0:
        report.rule("utilization", ["the core area is empty"])
        return
    macro_area = 0.0
    placed_area = 0.0
    for inst in block.getInsts():
        if inst.getPlacementStatus() == "NONE" or is_physical(inst.getMaster()):
            continue
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        placed_area += (x1 - x0) * (y1 - y0)
        if inst.getMaster().isBlock():
            macro_area += (x1 - x0) * (y1 - y0)
    cells, cell_area = synthesis
    figure = (cell_area + macro_area) / core_area
    summary = (f"{100 * figure:.1f}% at RTL freeze ({cells} synthesized cells of {cell_area:.1f} um2 and "
               f"{macro_area:.1f} um2 of macros over {core_area:.1f} um2), {100 * placed_area / core_area:.1f}% placed")
    problems = []
    if level == "cor_cluster":
        low = CLUSTER_UTILIZATION - UTILIZATION_WINDOW
        high = CLUSTER_UTILIZATION + UTILIZATION_WINDOW
        summary += f", window {100 * low:.1f}% to {100 * high:.1f}%"
        if not low <= figure <= high:
            problems.append(f"{100 * figure:.1f}% at RTL freeze is outside {100 * low:.1f}% to {100 * high:.1f}%")
    report.rule("utilization", problems, summary)


def notch_box(block):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    return (die[2] - width / 3, die[3] - height / 3, die[2], die[3])


def legal_sites(block):
    """Each row's y with the x span and site width of every row at that height, in DBU."""
    rows = {}
    for row in block.getRows():
        box = row.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row.getSite().getWidth()))
    return rows


def is_legalized(inst, rows):
    box = inst.getBBox()
    return any(x0 <= box.xMin() and box.xMax() <= x1 and (box.xMin() - x0) % step == 0
               for x0, x1, step in rows.get(box.yMin(), []))


def check_keepouts(block, report, level, halo):
    problems = []
    notch = notch_box(block) if level == "stibnite_cor" else None
    macro_boxes = []
    for inst in macros(block):
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        macro_boxes.append((inst.getName(), (x0 - halo[0], y0 - halo[1], x1 + halo[0], y1 + halo[1])))

    # The flow keeps the halo and the notch by cutting rows, and the legalizer holds cells to the
    # rows. Global placement leaves cells off the rows and partly over the banks, so a cell is
    # judged only once it sits on a site, and the rows are judged in every database.
    row_problems = []
    for row in block.getRows():
        box = box_um(block, row.getBBox())
        if notch and overlaps(box, notch):
            row_problems.append(f"row {row.getName()} enters the notch")
        for name, keepout in macro_boxes:
            if overlaps(box, keepout):
                row_problems.append(f"row {row.getName()} enters the halo of {name}")
                break
    rows = legal_sites(block)
    unplaced = 0
    for inst in block.getInsts():
        if inst.getPlacementStatus() == "NONE":
            continue
        master = inst.getMaster()
        if not (master.isBlock() or is_physical(master) or is_legalized(inst, rows)):
            unplaced += 1
            continue
        box = box_um(block, inst.getBBox())
        if notch and overlaps(box, notch):
            problems.append(f"{inst.getName()} lies in the notch")
        if master.isBlock() or is_physical(master):
            continue
        for name, keepout in macro_boxes:
            if overlaps(box, keepout):
                problems.append(f"{inst.getName()} lies within the halo of {name}")
                break
    problems += row_problems
    if notch:
        for bterm in block.getBTerms():
            for box in pin_boxes(block, bterm):
                if overlaps(box, notch) or (notch[0] <= box[0] <= notch[2] and notch[1] <= box[1] <= notch[3]):
                    problems.append(f"pin {bterm.getName()} lies in the notch")
    summary = f"halo {halo[0]:g} x {halo[1]:g} um"
    if notch:
        summary += f", notch x >= {notch[0]:.1f}, y >= {notch[1]:.1f} um"
    if unplaced:
        summary += f", {unplaced} cells not yet legalized (rows judged)"
    report.rule("keep-outs", problems, summary)


def check_cluster_pins(block, report):
    die = box_um(block, block.getDieArea())
    problems = []
    ports = signal_ports(block)
    lowest = 0.0
    for bterm in ports:
        boxes = pin_boxes(block, bterm)
        if not boxes:
            problems.append(f"{bterm.getName()} has no pin shape")
            continue
        for box in boxes:
            lowest = max(lowest, die[3] - box[1])
            if abs(box[2] - die[2]) > 1e-3:
                problems.append(f"{bterm.getName()} is not on the east edge (x {box[2]:.3f})")
            elif box[1] < die[3] - CLUSTER_PIN_REACH_UM:
                problems.append(f"{bterm.getName()} is {die[3] - box[1]:.1f} um below the north-east corner")
    report.rule("pin sides", problems, f"{len(ports)} ports on the east edge, the lowest {lowest:.1f} um below "
                f"the north-east corner (at most {CLUSTER_PIN_REACH_UM:g})")


def cluster_boxes(block):
    boxes = {}
    for inst in macros(block):
        if inst.getName() in CLUSTER_ORIENTATIONS:
            boxes[inst.getName()] = box_um(block, inst.getBBox())
    return boxes


def check_top_pins(block, report):
    die = box_um(block, block.getDieArea())
    clusters = cluster_boxes(block)
    problems = []
    if len(clusters) < 4:
        report.rule("pin sides", ["the four clusters are needed to place the spine and the band"])
        return
    spine = (clusters["u_cluster_0"][2], clusters["u_cluster_1"][0])
    band_bottom = max(clusters["u_cluster_2"][3], clusters["u_cluster_3"][3])
    for bterm in signal_ports(block):
        name = bterm.getName()
        side = next((side for pattern, side in TOP_PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if side is None:
            problems.append(f"{name} has no side in the plan")
            continue
        boxes = pin_boxes(block, bterm)
        if not boxes:
            problems.append(f"{name} has no pin shape")
        for box in boxes:
            if side == "bottom":
                if abs(box[1] - die[1]) > 1e-3:
                    problems.append(f"{name} is not on the bottom edge")
                elif box[0] < spine[0] or box[2] > spine[1]:
                    problems.append(f"{name} at x {box[0]:.2f} is outside the spine ({spine[0]:.1f} to {spine[1]:.1f})")
            else:
                if abs(box[0] - die[0]) > 1e-3:
                    problems.append(f"{name} is not on the left edge")
                elif box[1] < band_bottom:
                    problems.append(f"{name} at y {box[1]:.2f} is below the band ({band_bottom:.1f})")
    report.rule("pin sides", problems,
                f"spine x {spine[0]:.1f} to {spine[1]:.1f}, band above y {band_bottom:.1f}")


def check_macros(block, report, level):
    problems = []
    placed = macros(block)
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    if level == "stibnite_cor":
        clusters = cluster_boxes(block)
        for name, orientation in CLUSTER_ORIENTATIONS.items():
            inst = block.findInst(name)
            if inst is None:
                problems.append(f"{name} is missing")
            elif inst.getOrient() != orientation:
                problems.append(f"{name} is {inst.getOrient()}, the plan places it {orientation}")
        if len(clusters) == 4:
            for lower, upper in (("u_cluster_0", "u_cluster_2"), ("u_cluster_1", "u_cluster_3")):
                gap = clusters[upper][1] - clusters[lower][3]
                if not 0 <= gap <= CHANNEL_MAX_UM:
                    problems.append(f"the channel between {lower} and {upper} is {gap:.1f} um")
            band_bottom = max(clusters["u_cluster_2"][3], clusters["u_cluster_3"][3])
            for inst in placed:
                if inst.getName() not in clusters and box_um(block, inst.getBBox())[1] < band_bottom:
                    problems.append(f"{inst.getName()} is below the band")
    else:
        for inst in placed:
            box = box_um(block, inst.getBBox())
            if box[1] - core[1] > 2 * 2.16 + 1e-3:
                problems.append(f"{inst.getName()} is {box[1] - core[1]:.2f} um above the south edge of the core")
    problems += pin_channel_problems(block, placed, die)
    names = sorted({inst.getMaster().getName() for inst in placed})
    report.rule("macros", problems, f"{len(placed)} placed ({', '.join(names)})")


def pin_channel_problems(block, placed, die):
    """Every SRAM's pin edge must face open core, not another macro or the die edge."""
    problems = []
    for inst in placed:
        if inst.getMaster().getName().startswith("cor_cluster"):
            continue
        edge = pin_edge(block, inst)
        box = box_um(block, inst.getBBox())
        reach = PIN_CHANNEL_MIN_UM
        front = {"west": (box[0] - reach, box[1], box[0], box[3]),
                 "east": (box[2], box[1], box[2] + reach, box[3]),
                 "south": (box[0], box[1] - reach, box[2], box[1]),
                 "north": (box[0], box[3], box[2], box[3] + reach)}.get(edge)
        if front is None:
            continue
        if front[0] < die[0] or front[2] > die[2] or front[1] < die[1] or front[3] > die[3]:
            problems.append(f"{inst.getName()} has its pins on its {edge} edge against the die edge")
            continue
        for other in placed:
            if other is not inst and overlaps(front, box_um(block, other.getBBox())):
                problems.append(f"{inst.getName()} has its pins on its {edge} edge facing {other.getName()}")
    return problems


# SCAN CHAINS
def is_flop(master):
    if master.isBlock() or master.getName().startswith(("DLL", "DHL", "ICG")):
        return False
    return master.findMTerm("CLK") is not None


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def chain_sinks(net, seen):
    """Scan inputs, cluster scan inputs and scan output ports that a net reaches through buffers,
    inverters and lockups. The flop's QN also feeds its own logic, and that fanout is no part of
    the chain."""
    found = []
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and SCAN_OUT.fullmatch(bterm.getName()):
                found.append(("port", bterm))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            pin = iterm.getMTerm().getName()
            if master.isBlock():
                if SCAN_IN.fullmatch(pin):
                    found.append(("block", iterm))
            elif is_flop(master) and pin == "SI":
                found.append(("flop", iterm))
            elif master.getName().startswith(PASS_THROUGH) and pin in ("A", "D"):
                out = output_iterm(iterm.getInst())
                if out is not None:
                    pending.append(out.getNet())
    return found


def clock_source(inst):
    """The port or block pin at the root of a flop's clock, through buffers and clock gates."""
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None:
            return None
        cell = driver.getInst()
        if cell.getMaster().isBlock():
            return f"{cell.getName()}/{driver.getMTerm().getName()}"
        iterm = cell.findITerm("CLK") or cell.findITerm("A")
    return None


def bus_ports(block, name):
    ports = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(rf"{name}\[(\d+)\]", bterm.getName())
        if match:
            ports[int(match.group(1))] = bterm
    return [ports[index] for index in sorted(ports)]


def trace_chain(start):
    """Flops of one chain from its scan input port, and where it ends."""
    flops = []
    seen = set()
    net = start.getNet()
    while True:
        sinks = chain_sinks(net, seen)
        if len(sinks) != 1:
            kinds = ", ".join(kind for kind, _ in sinks) or "nothing"
            return flops, None, f"reaches {kinds} after {len(flops)} flops"
        kind, item = sinks[0]
        if kind != "flop":
            return flops, item, None
        flops.append(item.getInst())
        out = output_iterm(item.getInst())
        net = out.getNet() if out is not None else None


def check_scan(block, report, level, settings):
    problems = []
    inputs = bus_ports(block, "scan_in")
    outputs = bus_ports(block, "scan_out")
    chained = set()
    lengths = []
    chain_clocks = set()
    own_chains = int(settings.get("scan_chains", CLUSTER_SCAN_CHAINS if level == "cor_cluster" else -1))
    if own_chains < 0:
        problems.append("the flow settings give no scan_chains")
    expected_ports = own_chains + (4 * CLUSTER_SCAN_CHAINS if level == "stibnite_cor" else 0)
    if len(inputs) != expected_ports or len(outputs) != expected_ports:
        problems.append(f"{len(inputs)} scan inputs and {len(outputs)} scan outputs, "
                        f"the flow settings give {own_chains} chains")
    for index, port in enumerate(inputs):
        if index >= len(outputs):
            break
        flops, end, error = trace_chain(port)
        if index >= own_chains >= 0:
            # Chains beyond the top's own pass through a cluster in order, 20 to a cluster.
            cluster, chain = divmod(index - own_chains, CLUSTER_SCAN_CHAINS)
            expected = f"u_cluster_{cluster}/scan_in[{chain}]"
            if end is None or not hasattr(end, "getInst") or \
                    f"{end.getInst().getName()}/{end.getMTerm().getName()}" != expected or flops:
                problems.append(f"{port.getName()} does not run straight to {expected}")
            continue
        if error:
            problems.append(f"chain {index} {error}")
            continue
        if not hasattr(end, "getIoType") or end.getName() != outputs[index].getName():
            problems.append(f"chain {index} ends at {getattr(end, 'getName', lambda: '?')()}, not {outputs[index].getName()}")
        if len(flops) > CHAIN_FLOPS_MAX:
            problems.append(f"chain {index} has {len(flops)} flops")
        if not flops:
            problems.append(f"chain {index} has no flops")
        clocks = {clock_source(flop) for flop in flops}
        chain_clocks.update(clocks)
        if len(clocks) > 1:
            problems.append(f"chain {index} mixes clocks {', '.join(sorted(map(str, clocks)))}")
        if flops and re.search(r"sync.*stage1", flops[-1].getName()):
            problems.append(f"chain {index} ends on a synchronizer's first stage {flops[-1].getName()}")
        chained.update(flop.getId() for flop in flops)
        lengths.append(len(flops))
    loose = [inst.getName() for inst in block.getInsts()
             if is_flop(inst.getMaster()) and inst.getId() not in chained]
    if loose:
        problems.append(f"{len(loose)} flops are on no chain, for example {loose[0]}")
    summary = f"{len(lengths)} chains"
    if lengths:
        summary += f" of {min(lengths)} to {max(lengths)} flops, on {', '.join(sorted(map(str, chain_clocks)))}"
    report.rule("scan chains", problems, summary)


def wire_layers(wire):
    layers = {}
    if wire is None:
        return []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            layers[layer.getName()] = layer
    return list(layers.values())


def check_routing(block, report, level, settings, limit):
    tech = block.getDataBase().getTech()
    limit_layer = tech.findLayer(limit)
    problems = []
    if limit_layer is None:
        report.rule("routing layers", [f"the limit's layer {limit} is not in the technology"])
        return
    top = limit_layer.getRoutingLevel()
    flow_layer = settings.get("max_routing_layer")
    if not flow_layer:
        problems.append(f"flow/{level}.tcl sets no max_routing_layer")
    elif tech.findLayer(flow_layer) is None:
        problems.append(f"max_routing_layer {flow_layer} is not in the technology")
    elif tech.findLayer(flow_layer).getRoutingLevel() > top:
        problems.append(f"the flow routes signals up to {flow_layer}, above {limit}")
    if block.getMaxRoutingLayer() > top:
        problems.append(f"the database allows signal routing up to level {block.getMaxRoutingLayer()}")
    for bterm in signal_ports(block):
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    problems.append(f"pin {bterm.getName()} is on {layer.getName()}")
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        for layer in wire_layers(net.getWire()):
            if layer.getRoutingLevel() > top:
                problems.append(f"net {net.getName()} is routed on {layer.getName()}")
                break
    report.rule("routing layers", problems, f"signals up to {limit} ({flow_layer or 'not set'} in the flow)")


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed level and its flow settings to the floorplan and scan targets. "
                    "Run in OpenROAD's Python from the repository root; exits with 1 on any failed rule.")
    parser.add_argument("database", help="placed .odb, or .def with --lef")
    parser.add_argument("--lef", action="append", default=[], help="LEF file for a DEF, technology first")
    parser.add_argument("--settings", help="flow settings to source (default flow/common.tcl)")
    parser.add_argument("--limits", help="limits file (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--synthesis", help="synthesized netlist as .odb, or .def with --lef "
                                            "(default synth.odb beside the database)")
    args = parser.parse_args()

    block = load_block(args.database, args.lef)
    level = block.getName()
    if level not in ("cor_cluster", "stibnite_cor"):
        fail_input(f"{level} is neither cor_cluster nor stibnite_cor")
    settings = flow_settings(args.settings or "flow/common.tcl", level)
    limit = routing_limit(args.limits or f"signoff/{level}.limits.toml")
    halo = tuple(float(value) for value in settings.get("macro_halo", "0 0").split()[:2])
    synthesis = synthesized_area(args.synthesis or os.path.join(os.path.dirname(args.database), "synth.odb"),
                                 args.lef, level)

    print(f"{level}: {args.database}")
    report = Report()
    check_utilization(block, report, level, synthesis)
    check_keepouts(block, report, level, halo)
    if level == "cor_cluster":
        check_cluster_pins(block, report)
    else:
        check_top_pins(block, report)
    check_macros(block, report, level)
    check_scan(block, report, level, settings)
    check_routing(block, report, level, settings, limit)
    if report.failures:
        print(f"check_floorplan: {report.failures} rule(s) failed", flush=True)
        os._exit(1)
    print("check_floorplan: all rules met", flush=True)


if __name__ == "__main__":
    main()
