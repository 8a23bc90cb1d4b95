import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "floorplan_small.txt"
CHECK = ROOT / "scripts" / "check_floorplan.py"
SETTINGS = ROOT / "flow" / "settings.mk"
KIT_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
UNITS = 1000


def sizes():
    """Width and height of the SRAMs and flops that the case names."""
    found, master = {}, None
    lefs = [KIT_LEF / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
    lefs += sorted((KIT_LEF / "sg13g2_sram" / "lef").glob("RM_IHPSG13_*_c2_bm_bist.lef"))
    for lef in lefs:
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                found[master] = (float(words[1]), float(words[3]))
    return found


def dbu(value):
    return int(round(float(value) * UNITS))


def chain_ports(chain):
    return (f"scan_in[{chain}]", 200.16 + 1.92 * chain), (f"scan_out[{chain}]", 201.12 + 1.92 * chain)


def write_reference(lines, path):
    """A pin table of the case's own pins, in the form of scripts/lef_pins.py."""
    rows, die = [], None
    for line in lines:
        words = line.split("#")[0].split()
        if words[:1] == ["die"]:
            die = [float(value) for value in words[1:3]]
        elif words[:1] == ["pin"]:
            rows.append(words[1:])
        elif words[:1] == ["chain"]:
            chain = sum(1 for row in rows if row[0].startswith("scan_in["))
            rows += [[port, "Metal2", f"{x:.2f}", "0.36"] for port, x in chain_ports(chain)]
    table = ["# made by the test from the case's pins", "pin,direction,use,shapes,antenna", f"SIZE,-,-,{die[0]} {die[1]},"]
    for name, layer, x, y in rows:
        x, y = float(x), float(y)
        across = x < 1.0 or x > die[0] - 1.0
        half_x, half_y = (0.36, 0.10) if across else (0.10, 0.36)
        table.append(f"{name},INPUT,SIGNAL,{layer} {x - half_x:.2f} {y - half_y:.2f} {x + half_x:.2f} {y + half_y:.2f},")
    path.write_text("\n".join(table) + "\n")
    return path


def write_defs(lines, folder, halo=40.0):
    """A floorplan DEF and a placed DEF with stitched chains, from the case's lines."""
    size = sizes()
    macros, pins, chains, area = [], [], [], []
    for line in lines:
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "die":
            die = [float(value) for value in words[1:3]]
        elif words[0] == "core":
            core = [float(value) for value in words[1:5]]
        elif words[0] == "macro":
            macros.append(words[1:])
        elif words[0] == "area":
            area.append((words[1], int(words[2])))
        elif words[0] == "pin":
            pins.append(words[1:])
        elif words[0] == "chain":
            chains.append((words[1], list(zip(words[2::2], words[3::2]))))

    zones = []
    for name, master, x, y, orientation in macros:
        width, height = size[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        zones.append((float(x) - halo, float(y) - halo, float(x) + width + halo, float(y) + height + halo))
    rows = []
    y = core[1]
    while y + ROW_HEIGHT <= core[3] + 1e-6:
        start = core[0]
        for zone in sorted(zones):
            if zone[1] < y + ROW_HEIGHT and y < zone[3] and zone[2] > start and zone[0] < core[2]:
                if zone[0] > start:
                    rows.append((start, y, zone[0]))
                start = max(start, zone[2])
        if start < core[2]:
            rows.append((start, y, core[2]))
        y += ROW_HEIGHT

    head = [f"VERSION 5.8 ;", "DESIGN bsync ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
            f"DIEAREA ( 0 0 ) ( {dbu(die[0])} {dbu(die[1])} ) ;"]
    for index, (start, y, end) in enumerate(rows):
        sites = int((end - start) / SITE_WIDTH)
        head.append(f"ROW ROW_{index} CoreSite {dbu(start)} {dbu(y)} N DO {sites} BY 1 STEP {dbu(SITE_WIDTH)} 0 ;")

    macro_lines = [f"- {name} {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orientation} ;"
                   for name, master, x, y, orientation in macros]
    # A pin is 0.72 um deep from its edge and 0.20 um wide along it.
    def pin_line(name, layer, x, y):
        direction = "OUTPUT" if name.startswith(("fft_", "eq_seed", "eq_wb_ready", "scan_out")) else "INPUT"
        across = float(x) < 1.0 or float(x) > die[0] - 1.0
        shape = "( -360 -100 ) ( 360 100 )" if across else "( -100 -360 ) ( 100 360 )"
        return (f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL "
                f"+ LAYER {layer} {shape} + PLACED ( {dbu(x)} {dbu(y)} ) N ;")

    pin_lines, nets = [], {}
    for name, layer, x, y in pins:
        pin_lines.append(pin_line(name, layer, x, y))
        nets[name] = [f"( PIN {name} )"]
    flop_lines = []
    for chain, (clock, places) in enumerate(chains):
        for port, x in chain_ports(chain):
            pin_lines.append(pin_line(port, "Metal2", x, 0.36))
        previous = f"scan_in[{chain}]"
        nets[previous] = [f"( PIN {previous} )"]
        nets.setdefault(clock, [f"( PIN {clock} )"])
        for index, (x, y) in enumerate(places):
            flop = f"chain{chain}_flop{index}"
            flop_lines.append(f"- {flop} sg13g2_sdfrbpq_1 + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
            nets[previous].append(f"( {flop} SCD )")
            nets[clock].append(f"( {flop} CLK )")
            previous = f"{flop}_q"
            nets[previous] = [f"( {flop} Q )"]
        nets[previous].append(f"( PIN scan_out[{chain}] )")

    def write(path, components, placed_pins):
        body = head + [f"PINS {len(placed_pins)} ;"] + placed_pins + ["END PINS"]
        body += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
        body += [f"NETS {len(nets)} ;"] + [f"- {net} {' '.join(items)} ;" for net, items in nets.items()]
        body += ["END NETS", "END DESIGN"]
        path.write_text("\n".join(body) + "\n")

    fill = [f"- fill{index} {master} ;" for master, count in area for index in range(count)]
    floorplan, placed = folder / "floorplan.def", folder / "placed.def"
    write(floorplan, macro_lines + fill, pin_lines)
    write(placed, macro_lines + flop_lines, pin_lines)
    return floorplan, placed


# The case's outline is the one that the rule derives from its area: the
# north edge's need widens the core to 1,668.00 um.
CASE_CORE_SIZE = "1668.00 1050.84"


def case_settings(core_size=""):
    text = SETTINGS.read_text()
    changed = re.sub(r"^CORE_SIZE =.*$", f"CORE_SIZE = {core_size}".rstrip(), text, flags=re.M)
    assert re.search(r"^CORE_SIZE =", changed, re.M), "CORE_SIZE"
    return changed


def run_check(folder, lines, settings_text=None, reference=None, placed_lines=None):
    floorplan, placed = write_defs(lines, folder)
    if placed_lines is not None:
        (folder / "placed").mkdir()
        _, placed = write_defs(placed_lines, folder / "placed")
    settings = folder / "settings.mk"
    settings.write_text(case_settings() if settings_text is None else settings_text)
    command = [sys.executable, str(CHECK), "--settings", str(settings), "--floorplan", str(floorplan),
               "--placed", str(placed)]
    if reference is not None:
        command += ["--pin-reference", str(reference)]
    return subprocess.run(command, capture_output=True, text=True)


def replace(lines, old, new):
    changed = [line.replace(old, new) for line in lines]
    assert changed != lines, old
    return changed


CASE_LINES = CASE.read_text().splitlines()

BROKEN = {
    "macro turned by 90 degrees": (lambda lines: replace(lines, "30.72 928.62 N", "30.72 928.62 E"), "dl1 orientation"),
    "sample port on the east edge": (lambda lines: replace(lines, "dec_valid Metal3 0.36", "dec_valid Metal3 1729.08"),
                                     "pin sides"),
    "clk_fab chain on clk_core": (lambda lines: replace(lines, "chain clk_fab", "chain clk_core"),
                                  "chain 7 on clk_fab alone"),
    "half the cells at the floorplan": (lambda lines: replace(lines, "sg13g2_dfrbpq_1 9967", "sg13g2_dfrbpq_1 4000"),
                                        "utilization at the floorplan"),
    "more cells than the outline was derived for": (lambda lines: replace(lines, "sg13g2_dfrbpq_1 9967",
                                                                          "sg13g2_dfrbpq_1 10500"), "core of the outline"),
    "seed columns too close": (lambda lines: replace(lines, "1282.08", "1090.08"), "seed columns at least 150 um apart"),
    "sample output above its region": (lambda lines: replace(lines, "fft_valid Metal3 1729.08 600.18",
                                                             "fft_valid Metal3 1729.08 970.20"), "pins inside their regions"),
    "MAC pins over the context SRAM": (lambda lines: replace(lines, "mac_in_valid Metal2 800.16", "mac_in_valid Metal2 950.40"),
                                       "pins inside their regions"),
}


def test_case_passes(tmp_path):
    result = run_check(tmp_path, CASE_LINES)
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("name", sorted(BROKEN))
def test_broken_case_fails(tmp_path, name):
    change, failure = BROKEN[name]
    result = run_check(tmp_path, change(CASE_LINES))
    assert result.returncode == 1, result.stdout
    assert f"FAIL {failure}" in result.stdout


def test_signal_layers_above_metal5_fail(tmp_path):
    settings = case_settings().replace("SIGNAL_LAYERS = Metal2-Metal5", "SIGNAL_LAYERS = Metal2-TopMetal1")
    result = run_check(tmp_path, CASE_LINES, settings)
    assert result.returncode == 1, result.stdout
    assert "FAIL signal layers end at Metal5" in result.stdout


def test_outline_fixed_by_hand(tmp_path):
    result = run_check(tmp_path, CASE_LINES, case_settings(CASE_CORE_SIZE))
    assert result.returncode == 0, result.stdout


def test_core_off_the_fixed_outline_fails(tmp_path):
    result = run_check(tmp_path, CASE_LINES, case_settings("1668.00 1054.62"))
    assert result.returncode == 1, result.stdout
    assert "FAIL core of the outline" in result.stdout


def test_other_margins_fail(tmp_path):
    settings = re.sub(r"^CORE_MARGINS = .*$", "CORE_MARGINS = 15.36 15.12", case_settings(), flags=re.M)
    result = run_check(tmp_path, CASE_LINES, settings)
    assert result.returncode == 1, result.stdout
    assert "FAIL core margins" in result.stdout


def test_pins_as_the_reference(tmp_path):
    reference = write_reference(CASE_LINES, tmp_path / "pins.csv")
    result = run_check(tmp_path, CASE_LINES, reference=reference)
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("old, new, failure", [
    ("dec_valid Metal3 0.36 400.26", "dec_valid Metal3 0.36 402.78", "pin order of the reference on each side"),
    ("mac_in_valid Metal2 800.16", "mac_in_valid Metal4 800.16", "pin layers and shapes of the reference"),
])
def test_pins_off_the_reference_fail(tmp_path, old, new, failure):
    reference = write_reference(CASE_LINES, tmp_path / "pins.csv")
    result = run_check(tmp_path, CASE_LINES, reference=reference, placed_lines=replace(CASE_LINES, old, new))
    assert result.returncode == 1, result.stdout
    assert f"FAIL {failure}" in result.stdout


def add_flop(folder, name):
    """Rewrite the placed DEF with one more scan flop, off every chain, beside the first one."""
    placed = folder / "placed.def"
    lines = placed.read_text().splitlines()
    first = next(line for line in lines if line.startswith("- chain0_flop0 "))
    lines.insert(lines.index(first) + 1, first.replace("chain0_flop0", name))
    placed.write_text("\n".join(lines) + "\n")


@pytest.mark.parametrize("name, failure", [("spare_g00_flop", None), ("lost_flop", "every scan flop on a chain")])
def test_flop_off_the_chains(tmp_path, name, failure):
    floorplan, placed = write_defs(CASE_LINES, tmp_path)
    add_flop(tmp_path, name)
    settings = tmp_path / "settings.mk"
    settings.write_text(case_settings())
    result = subprocess.run([sys.executable, str(CHECK), "--settings", str(settings), "--floorplan", str(floorplan),
                             "--placed", str(placed)], capture_output=True, text=True)
    if failure is None:
        assert result.returncode == 0, result.stdout
    else:
        assert result.returncode == 1, result.stdout
        assert f"FAIL {failure}" in result.stdout


def test_spare_flop_on_a_chain_fails(tmp_path):
    floorplan, placed = write_defs(CASE_LINES, tmp_path)
    placed.write_text(re.sub(r"\bchain0_flop1\b", "spare_g00_flop", placed.read_text()))
    settings = tmp_path / "settings.mk"
    settings.write_text(case_settings())
    result = subprocess.run([sys.executable, str(CHECK), "--settings", str(settings), "--floorplan", str(floorplan),
                             "--placed", str(placed)], capture_output=True, text=True)
    assert result.returncode == 1, result.stdout
    assert "FAIL no spare flop on a chain" in result.stdout
