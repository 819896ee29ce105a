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
CHAINS = 20
CHAIN_FLOPS = 10
LOGIC_CELLS = 5045                     # CKINVDCx20 cells that bring the core to about 54%


def cluster_def(west_pin=None):
    """A placed cluster that meets every rule, with one port moved to the west edge if named."""
    rows = (DIE[1] - 2 * CORE_MARGIN) // ROW_HEIGHT
    sites = (DIE[0] - 2 * CORE_MARGIN) // SITE
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN cor_cluster ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    for row in range(rows):
        y = CORE_MARGIN + row * ROW_HEIGHT
        lines.append(f"ROW ROW_{row} asap7sc7p5t {CORE_MARGIN} {y} {'FS' if row % 2 else 'N'} "
                     f"DO {sites} BY 1 STEP {SITE} 0 ;")

    # Cells fill the rows above the banks and their halo, flops first.
    cells = [(f"bank_{index}", "fakeram_256x64", x, BANK_Y, orient) for index, (x, orient) in enumerate(BANKS)]
    free = [(CORE_MARGIN + row * ROW_HEIGHT) for row in range(168, rows)]
    x, row = CORE_MARGIN, 0
    placed = []
    for chain in range(CHAINS):
        for flop in range(CHAIN_FLOPS):
            placed.append((f"flop_{chain}_{flop}", "SDFHx1_ASAP7_75t_R", 1350))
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

    ports = [("core_clk", "INPUT"), ("scan_en", "INPUT")]
    ports += [(f"scan_in[{chain}]", "INPUT") for chain in range(CHAINS)]
    ports += [(f"scan_out[{chain}]", "OUTPUT") for chain in range(CHAINS)]
    lines.append(f"PINS {len(ports)} ;")
    for index, (name, direction) in enumerate(ports):
        y = DIE[1] - 1000 - index * 432
        if name == west_pin:
            place = f"+ LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 {y} ) N"
        else:
            place = f"+ LAYER M4 ( -100 -12 ) ( 0 12 ) + PLACED ( {DIE[0]} {y} ) N"
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL {place} ;")
    lines.append("END PINS")

    nets = []
    flops = [f"flop_{chain}_{flop}" for chain in range(CHAINS) for flop in range(CHAIN_FLOPS)]
    nets.append("- core_clk ( PIN core_clk ) " + " ".join(f"( {flop} CLK )" for flop in flops) + " ;")
    nets.append("- scan_en ( PIN scan_en ) " + " ".join(f"( {flop} SE )" for flop in flops) + " ;")
    for chain in range(CHAINS):
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( flop_{chain}_0 SI ) ;")
        for flop in range(1, CHAIN_FLOPS):
            nets.append(f"- chain_{chain}_{flop} ( flop_{chain}_{flop - 1} QN ) ( flop_{chain}_{flop} SI ) ;")
        nets.append(f"- scan_out[{chain}] ( PIN scan_out[{chain}] ) ( flop_{chain}_{CHAIN_FLOPS - 1} QN ) ;")
    lines.append(f"NETS {len(nets)} ;")
    lines += nets
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def run_check(tmp_path, text):
    path = tmp_path / "cor_cluster.def"
    path.write_text(text)
    command = ["openroad", "-python", str(ROOT / "scripts/check_floorplan.py"), "--settings", str(SETTINGS)]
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


def test_missing_database_fails(tmp_path):
    command = ["openroad", "-python", str(ROOT / "scripts/check_floorplan.py"), str(tmp_path / "none.odb")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert result.returncode != 0
