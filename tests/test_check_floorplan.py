import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
LEFS = [LEF_DIR / "asap7_tech_1x_201209.lef", LEF_DIR / "asap7sc7p5t_28_R_1x_220121a.lef",
        LEF_DIR / "fakeram_256x64.lef"]
SETTINGS = ROOT / "tests/cases/check_floorplan_settings.tcl"

# CLUSTER OUTLINE, in nm
DIE = (115344, 95040)
CORE_MARGIN = 1080
ROW_HEIGHT = 270
SITE = 54
BANKS = [(12636, "N"), (29356, "FN"), (69282, "N"), (86002, "FN")]
BANK_Y = 2160
BANK_SIZE = (16720, 42000)
HALO = 2000
CHAINS = 20
CHAIN_FLOPS = 10
LOGIC_CELLS = 4881                     # CKINVDCx20 cells that bring the core to 53% at synthesis


def row_spans(y, uncut):
    """Site spans of one row, cut around the banks and their 2 um halo as the flow's tap cells do."""
    left, right = CORE_MARGIN, DIE[0] - CORE_MARGIN
    halos = [(x - HALO, x + BANK_SIZE[0] + HALO) for x, _ in BANKS]
    if uncut or y >= BANK_Y + BANK_SIZE[1] + HALO or y + ROW_HEIGHT <= BANK_Y - HALO:
        return [(left, right)]
    spans = []
    for x0, x1 in sorted(halos):
        if x0 > left:
            spans.append((left, x0))
        left = max(left, x1)
    spans.append((left, right))
    return [(CORE_MARGIN + -(-(x0 - CORE_MARGIN) // SITE) * SITE, x1) for x0, x1 in spans]


def cluster_def(west_pin=None, uncut_rows=False, loose_flop=None):
    """A placed cluster that meets every rule. One port may be moved to the west edge, the rows
    left whole under the banks with a cell in a halo, or one flop left off its chain."""
    rows = (DIE[1] - 2 * CORE_MARGIN) // ROW_HEIGHT
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN cor_cluster ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    for row in range(rows):
        y = CORE_MARGIN + row * ROW_HEIGHT
        for part, (x0, x1) in enumerate(row_spans(y, uncut_rows)):
            lines.append(f"ROW ROW_{row}_{part} asap7sc7p5t {x0} {y} {'FS' if row % 2 else 'N'} "
                         f"DO {(x1 - x0) // SITE} BY 1 STEP {SITE} 0 ;")

    # Cells fill the rows above the banks and their halo, flops first. A buffer that global
    # placement left over bank 0 is not yet on a row.
    cells = [(f"bank_{index}", "fakeram_256x64", x, BANK_Y, orient) for index, (x, orient) in enumerate(BANKS)]
    cells.append(("stray_buffer", "BUFx2_ASAP7_75t_R", 20003, 10007, "N"))
    if uncut_rows:
        cells.append(("halo_buffer", "BUFx2_ASAP7_75t_R", CORE_MARGIN + 200 * SITE, CORE_MARGIN + 160 * ROW_HEIGHT, "N"))
    free = [(CORE_MARGIN + row * ROW_HEIGHT) for row in range(168, rows)]
    x, row = CORE_MARGIN, 0
    placed = []
    for chain in range(CHAINS):
        for flop in range(CHAIN_FLOPS):
            placed.append((f"flop_{chain}_{flop}", "SDFHx1_ASAP7_75t_R", 1350))
    placed += [("return_buffer", "BUFx2_ASAP7_75t_R", 270), ("scan_buffer", "BUFx2_ASAP7_75t_R", 270),
               ("scan_inverter", "INVx1_ASAP7_75t_R", 162)]
    for index in range(LOGIC_CELLS):
        placed.append((f"logic_{index}", "CKINVDCx20_ASAP7_75t_R", 2052))
    for name, master, width in placed:
        if x + width > DIE[0] - CORE_MARGIN:
            x, row = CORE_MARGIN, row + 1
        cells.append((name, master, x, free[row], "FS" if row % 2 else "N"))
        x += -(-width // SITE) * SITE
    lines.append(f"COMPONENTS {len(cells)} ;")
    for name, master, x, y, orient in cells:
        lines.append(f"- {name} {master} + PLACED ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")

    ports = [("core_clk", "INPUT"), ("scan_en", "INPUT"), ("ret_valid", "OUTPUT")]
    ports += [(f"scan_in[{chain}]", "INPUT") for chain in range(CHAINS)]
    ports += [(f"scan_out[{chain}]", "OUTPUT") for chain in range(CHAINS)]
    lines.append(f"PINS {len(ports) + 2} ;")
    for index, (name, direction) in enumerate(ports):
        y = DIE[1] - 1000 - index * 432
        if name == west_pin:
            place = f"+ LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 {y} ) N"
        else:
            place = f"+ LAYER M4 ( -100 -12 ) ( 0 12 ) + PLACED ( {DIE[0]} {y} ) N"
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL {place} ;")

    # Supply pins are the M5 straps across the whole block.
    for offset, supply in enumerate(("VDD", "VSS")):
        use = "POWER" if supply == "VDD" else "GROUND"
        lines.append(f"- {supply} + NET {supply} + SPECIAL + DIRECTION INOUT + USE {use} "
                     f"+ LAYER M5 ( -60 0 ) ( 60 {DIE[1] - 2 * CORE_MARGIN} ) "
                     f"+ FIXED ( {5400 + 192 * offset} {CORE_MARGIN} ) N ;")
    lines.append("END PINS")
    lines += ["SPECIALNETS 2 ;", "- VDD ( PIN VDD ) + USE POWER ;", "- VSS ( PIN VSS ) + USE GROUND ;",
              "END SPECIALNETS"]

    # Scan nets also feed the flops' own logic, and placement buffers some of them.
    nets = []
    flops = [f"flop_{chain}_{flop}" for chain in range(CHAINS) for flop in range(CHAIN_FLOPS)]
    nets.append("- core_clk ( PIN core_clk ) " + " ".join(f"( {flop} CLK )" for flop in flops) + " ;")
    nets.append("- scan_en ( PIN scan_en ) " + " ".join(f"( {flop} SE )" for flop in flops) + " ;")
    for chain in range(CHAINS):
        members = [flop for flop in range(CHAIN_FLOPS) if (chain, flop) != loose_flop]
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( flop_{chain}_{members[0]} SI ) ;")
        for previous, flop in zip(members, members[1:]):
            driver, sink = f"( flop_{chain}_{previous} QN )", f"( flop_{chain}_{flop} SI )"
            if (chain, flop) == (0, 5):
                nets.append(f"- chain_{chain}_{flop} {driver} {sink} ( return_buffer A ) ( bank_0 wd_in[0] ) ;")
            elif (chain, flop) == (1, 3):
                nets.append(f"- chain_{chain}_{flop} {driver} ( scan_buffer A ) ;")
                nets.append(f"- chain_{chain}_{flop}_buffered ( scan_buffer Y ) {sink} ;")
            elif (chain, flop) == (2, 3):
                nets.append(f"- chain_{chain}_{flop} {driver} ( scan_inverter A ) ;")
                nets.append(f"- chain_{chain}_{flop}_inverted ( scan_inverter Y ) {sink} ;")
            else:
                nets.append(f"- chain_{chain}_{flop} {driver} {sink} ;")
        nets.append(f"- scan_out[{chain}] ( PIN scan_out[{chain}] ) ( flop_{chain}_{members[-1]} QN ) ;")
    nets.append("- ret_valid ( PIN ret_valid ) ( return_buffer Y ) ;")
    lines.append(f"NETS {len(nets)} ;")
    lines += nets
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def synthesized_def(extra_cells=0):
    """The cluster's synthesized netlist, unplaced, with plain flops and no placement buffers."""
    cells = [(f"bank_{index}", "fakeram_256x64") for index in range(len(BANKS))]
    cells += [(f"flop_{chain}_{flop}", "DFFHQNx1_ASAP7_75t_R") for chain in range(CHAINS) for flop in range(CHAIN_FLOPS)]
    cells += [(f"logic_{index}", "CKINVDCx20_ASAP7_75t_R") for index in range(LOGIC_CELLS + extra_cells)]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN cor_cluster ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(cells)} ;"]
    lines += [f"- {name} {master} ;" for name, master in cells]
    lines += ["END COMPONENTS", "END DESIGN", ""]
    return "\n".join(lines)


def run_check(tmp_path, text, settings=SETTINGS, synthesis=None):
    path = tmp_path / "cor_cluster.def"
    path.write_text(text)
    synthesized = tmp_path / "synth.def"
    synthesized.write_text(synthesis if synthesis is not None else synthesized_def())
    command = ["openroad", "-python", str(ROOT / "scripts/check_floorplan.py"), "--settings", str(settings),
               "--synthesis", str(synthesized)]
    for lef in LEFS:
        command += ["--lef", str(lef)]
    command.append(str(path))
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)


def test_placed_cluster_passes(tmp_path):
    result = run_check(tmp_path, cluster_def())
    assert result.returncode == 0, result.stdout + result.stderr


def test_pin_on_the_west_edge_fails(tmp_path):
    result = run_check(tmp_path, cluster_def(west_pin="scan_in[3]"))
    assert result.returncode == 1, result.stdout + result.stderr
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    assert len(failed) == 1 and failed[0].startswith("FAIL pin sides"), result.stdout
    assert "scan_in[3] is not on the east edge" in result.stdout


def failed_rules(result):
    assert result.returncode == 1, result.stdout + result.stderr
    return [line.split(":")[0][5:] for line in result.stdout.splitlines() if line.startswith("FAIL")]


def test_cell_in_a_bank_halo_fails(tmp_path):
    result = run_check(tmp_path, cluster_def(uncut_rows=True))
    assert failed_rules(result) == ["keep-outs"], result.stdout
    assert "halo_buffer lies within the halo of bank_0" in result.stdout
    assert "stray_buffer" not in result.stdout


def test_flop_off_its_chain_fails(tmp_path):
    result = run_check(tmp_path, cluster_def(loose_flop=(7, 4)))
    assert failed_rules(result) == ["scan chains"], result.stdout
    assert "flop_7_4" in result.stdout


def test_unlimited_routing_fails(tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text(SETTINGS.read_text().replace("set max_routing_layer M5", ""))
    result = run_check(tmp_path, cluster_def(), settings)
    assert failed_rules(result) == ["routing layers"], result.stdout
    assert "sets no max_routing_layer" in result.stdout


def test_utilization_off_the_synthesis_fails(tmp_path):
    result = run_check(tmp_path, cluster_def(), synthesis=synthesized_def(extra_cells=200))
    assert failed_rules(result) == ["utilization"], result.stdout
    assert "at RTL freeze is outside 52.5% to 53.5%" in result.stdout


def test_placed_database_as_synthesis_fails(tmp_path):
    result = run_check(tmp_path, cluster_def(), synthesis=cluster_def())
    assert result.returncode == 1, result.stdout + result.stderr
    assert "it is not the synthesized netlist" in result.stdout


def test_missing_database_fails(tmp_path):
    command = ["openroad", "-python", str(ROOT / "scripts/check_floorplan.py"), str(tmp_path / "none.odb")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert result.returncode != 0
