import re
import sys
from pathlib import Path

import klayout.db as kdb

RESERVED_EVERY = 4
EDGE_MARGIN_UM = 2.5
CORNERS = {
    "ss_100C_1v60": ("1.60", "100.0"),
    "tt_025C_1v80": ("1.80", "25.0"),
    "ff_n40C_1v95": ("1.95", "-40.0"),
}

handoff = Path(sys.argv[1])
design = sys.argv[2]
reports = Path(sys.argv[3])
failed = []


def check(name, ok, detail=""):
    print(f"{'pass' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not ok:
        failed.append(name)


def view(suffix):
    path = handoff / f"{design}{suffix}"
    if not path.is_file() or path.stat().st_size == 0:
        raise SystemExit(f"HANDOFF CHECK FAIL: {path} is missing or empty")
    return path


def read_lef(path):
    pins, obstructions, size = {}, {}, None
    target, layer, pin = None, None, None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            target = pins.setdefault(pin, {"direction": None, "use": None, "shapes": []})
        elif words[0] == "DIRECTION" and pin:
            target["direction"] = words[1]
        elif words[0] == "USE" and pin:
            target["use"] = words[1]
        elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin:
            target[words[0]] = float(words[1])
        elif words[0] == "OBS":
            pin, target = None, "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if target == "obs":
                obstructions.setdefault(layer, []).append(box)
            else:
                target["shapes"].append((layer, box))
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            pin, target = None, None
    return size, pins, obstructions


def read_blockage_def(path):
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    origin, count, step = (int(value) for value in re.search(r"TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER met4", text).groups())
    blockages = [tuple(int(value) / units for value in match)
                 for match in re.findall(r"- LAYER met4 RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)]
    declared = int(re.search(r"BLOCKAGES (\d+) ;", text).group(1))
    return units, die, (origin, count, step), blockages, declared


def covered(boxes, x, low, high):
    """The parts of [low, high] at abscissa x that no box covers."""
    spans = sorted((box[1], box[3]) for box in boxes if box[0] <= x <= box[2])
    gaps, y = [], low
    for bottom, top in spans:
        if bottom > y + 1e-6:
            gaps.append((y, min(bottom, high)))
        y = max(y, top)
        if y >= high:
            break
    if y < high - 1e-6:
        gaps.append((y, high))
    return gaps


def merged(spans):
    result = []
    for low, high in sorted(spans):
        if result and low <= result[-1][1] + 1e-6:
            result[-1] = (result[-1][0], max(result[-1][1], high))
        else:
            result.append((low, high))
    return result


def netlist_ports(path):
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", path.read_text(), re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


# views this check reads
lef_path = view(".lef")
def_path = view("_reserved_tracks.def")
pins_path = view("_pins.txt")
gds_path = view(".gds")
netlist_path = view(".v")
physical_path = view("_physical.v")
libs = {corner: view(f"_{corner}.lib") for corner in CORNERS}
spefs = {corner: view(f"_{corner}.spef") for corner in CORNERS}
sdcs = {mode: view(f"_{mode}.sdc") for mode in ("func", "shift", "model")}
cell_counts, intrusion_list = reports / "handoff_cells.txt", reports / "handoff_intrusions.txt"
for path in (cell_counts, intrusion_list):
    if not path.is_file():
        raise SystemExit(f"HANDOFF CHECK FAIL: {path} is missing")
rules = view("_rules.txt").read_text()

size, pins, obstructions = read_lef(lef_path)
units, die, (track_origin, track_count, track_step), blockages, declared = read_blockage_def(def_path)
width, height = die[2] - die[0], die[3] - die[1]
ports = netlist_ports(netlist_path)

# outline and pins
check("outline", size is not None and abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
      f"LEF {size}, blockage view {width:.3f} x {height:.3f} um")
signal_pins = {name: pin for name, pin in pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
check("every port a pin", set(signal_pins) == set(ports),
      f"{len(signal_pins)} pins, {len(ports)} ports, missing {sorted(set(ports) - set(signal_pins))[:5]},"
      f" extra {sorted(set(signal_pins) - set(ports))[:5]}")
wrong_direction = [name for name, pin in signal_pins.items()
                   if name in ports and pin["direction"] != ports[name].upper()]
check("pin directions", not wrong_direction, f"{len(wrong_direction)} differ from the netlist {wrong_direction[:5]}")


def on_edge(box):
    return box[0] <= die[0] or box[1] <= die[1] or box[2] >= die[2] or box[3] >= die[3]


no_antenna = [name for name, pin in signal_pins.items()
              if not pin.get("ANTENNAGATEAREA" if pin["direction"] == "INPUT" else "ANTENNADIFFAREA")]
check("antenna areas", not no_antenna, f"{len(no_antenna)} pins without gate area (inputs) or diffusion area"
      f" (outputs) {no_antenna[:5]}")
off_edge = [name for name, pin in signal_pins.items() if not any(on_edge(box) for _, box in pin["shapes"])]
check("pins on the edge", not off_edge, f"{len(off_edge)} pins off the die edge {off_edge[:5]}")

order = {}
for line in pins_path.read_text().splitlines():
    if line.startswith("#"):
        continue
    name, edge, layer, x, y = line.split()
    order.setdefault(name, []).append((edge, layer, float(x), float(y)))
missing_order = sorted(set(ports) - set(order))
check("pin order", not missing_order, f"{len(order)} ports listed, missing {missing_order[:5]}")
misplaced = []
for name, entries in order.items():
    if name not in signal_pins:
        continue
    for edge, layer, x, y in entries:
        if not any(shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                   for shape_layer, box in signal_pins[name]["shapes"]):
            misplaced.append(name)
check("pin order matches the abstract", not misplaced, f"{len(misplaced)} entries without a pin shape {misplaced[:5]}")

# supplies: met5 straps from the west edge to the east edge
for supply, use in (("VPWR", "POWER"), ("VGND", "GROUND")):
    pin = pins.get(supply)
    straps = [box for layer, box in pin["shapes"] if layer == "met5"] if pin else []
    through = [box for box in straps if box[0] <= die[0] + 1e-6 and box[2] >= die[2] - 1e-6]
    check(f"{supply} straps", bool(pin) and pin["use"] == use and straps and len(through) == len(straps),
          f"{len(straps)} met5 straps, {len(through)} reach both edges")

# met1 to met3 closed inside the edge margin, li1 closed
inner = (die[0] + EDGE_MARGIN_UM, die[1] + EDGE_MARGIN_UM, die[2] - EDGE_MARGIN_UM, die[3] - EDGE_MARGIN_UM)
for layer in ("met1", "met2", "met3"):
    closed = any(box[0] <= inner[0] and box[1] <= inner[1] and box[2] >= inner[2] and box[3] >= inner[3]
                 for box in obstructions.get(layer, []))
    check(f"{layer} obstructed inside the margin", closed)
check("li1 obstructed", any(box[0] <= die[0] and box[1] <= die[1] and box[2] >= die[2] and box[3] >= die[3]
                            for box in obstructions.get("li1", [])))

# Reserved tracks: every fourth met4 track from the west edge. The blockage view must lie on them only, and the
# abstract must leave met4 open exactly where the blockages are and nowhere else.
pitch = RESERVED_EVERY * track_step / units
first = (track_origin % (RESERVED_EVERY * track_step)) / units
reserved = [first + n * pitch for n in range(int((die[2] - first) / pitch) + 1) if first + n * pitch < die[2]]
check("reserved-track rule", abs(first - 0.46) < 1e-6 and abs(pitch - 3.68) < 1e-6,
      f"x = {first:.2f} + {pitch:.2f} n um from the met4 grid at {track_origin / units:.2f} um, step {track_step / units:.2f} um")
check("blockage count", declared == len(blockages) and blockages, f"{len(blockages)} blockages, {declared} declared")
by_track = {}
off_track = []
for box in blockages:
    centre = (box[0] + box[2]) / 2
    n = round((centre - first) / pitch)
    if abs(first + n * pitch - centre) > 1e-6:
        off_track.append(box)
    else:
        by_track.setdefault(n, []).append((box[1], box[3]))
check("blockages on reserved tracks", not off_track, f"{len(off_track)} off the rule {off_track[:3]}")

# Along a reserved track the abstract must be open exactly where the blockages are, less the block's own shapes
# that the rules report finds there. Within the band of a wire and its spacing each side it may also be closed
# along a macro's edge, but it must never be open where the track is not reserved, and beyond the band it must
# be closed.
met4 = obstructions.get("met4", [])
band = 0.45
intrusions = {}
for line in intrusion_list.read_text().splitlines():
    x, x0, y0, x1, y1 = (int(value) for value in line.split()[:5])
    intrusions.setdefault(x / units, []).append((x0 / units, y0 / units, x1 / units, y1 / units))
faults = re.search(r"reserved tracks: \d+ met4 shapes, (\d+) on a reserved track", rules)
check("closed shapes as the rules report", faults is not None
      and int(faults.group(1)) == sum(len(boxes) for boxes in intrusions.values()),
      f"{sum(len(boxes) for boxes in intrusions.values())} closed in the abstract,"
      f" {faults.group(1) if faults else 'no count'} in the rules report")


def less(spans, boxes, x):
    cuts = merged((box[1], box[3]) for box in boxes if box[0] <= x <= box[2])
    result = []
    for low, high in spans:
        for bottom, top in cuts:
            if top <= low or bottom >= high:
                continue
            if bottom > low:
                result.append((low, bottom))
            low = max(low, top)
        if high > low:
            result.append((low, high))
    return merged(result)


def within(spans, allowed):
    return all(any(low >= bottom - 1e-6 and high <= top + 1e-6 for bottom, top in allowed) for low, high in spans)


mismatched, leaks = [], []
for n, x in enumerate(reserved):
    spans = merged(by_track.get(n, []))
    closed = [box for track, boxes in intrusions.items() if abs(track - x) < 1e-6 for box in boxes]
    if merged(covered(met4, x, die[1], die[3])) != less(spans, closed, x):
        mismatched.append((round(x, 3), 0.0))
    for offset in (-band + 0.01, band - 0.01):
        if die[0] < x + offset < die[2] and not within(covered(met4, x + offset, die[1], die[3]), less(spans, closed, x + offset)):
            mismatched.append((round(x, 3), offset))
    for offset in (-band - 0.01, band + 0.01):
        if die[0] < x + offset < die[2] and covered(met4, x + offset, die[1], die[3]):
            leaks.append(round(x + offset, 3))
for n in range(track_count):
    x = (track_origin + n * track_step) / units
    nearest = first + round((x - first) / pitch) * pitch
    if abs(x - nearest) > band and x < die[2] and covered(met4, x, die[1], die[3]):
        leaks.append(round(x, 3))
check("met4 open on the reserved tracks as the blockages are", not mismatched,
      f"{len(by_track)} tracks with blockages, {len(mismatched)} samples differ {mismatched[:3]}")
check("met4 closed elsewhere", not leaks, f"{len(leaks)} open places off the reserved tracks {leaks[:5]}")

met5_closed = obstructions.get("met5", []) + [box for supply in ("VPWR", "VGND") if supply in pins
                                              for layer, box in pins[supply]["shapes"] if layer == "met5"]
met5_gaps = [x for x in (die[0] + 0.5, width / 2, die[2] - 0.5) if covered(met5_closed, x, die[1], die[3])]
check("met5 closed but for the supplies", not met5_gaps, f"gaps at x = {met5_gaps}")

# GDS: the same cells as the database, fill included
counts = dict((name, int(count)) for name, count in (line.split() for line in cell_counts.read_text().splitlines()))
layout = kdb.Layout()
layout.read(str(gds_path))
top = layout.top_cells()
check("GDS top cell", len(top) == 1 and top[0].name == design, ", ".join(cell.name for cell in top))
placed = {}
for instance in top[0].each_inst():
    name = layout.cell(instance.cell_index).name
    placed[name] = placed.get(name, 0) + instance.size()

# the DEF reader puts the metal fill in one cell of its own, on the fill datatype 28
metal_fill = placed.pop(f"{design}_DEF_FILL", 0)
fill_layers = {}
if metal_fill:
    fill_cell = layout.cell(f"{design}_DEF_FILL")
    for index in layout.layer_indexes():
        shapes = fill_cell.shapes(index).size()
        if shapes:
            info = layout.get_info(index)
            fill_layers[f"{info.layer}/{info.datatype}"] = shapes
check("GDS metal fill", metal_fill == 1 and fill_layers and all(key.endswith("/28") for key in fill_layers),
      f"{metal_fill} fill cell instances, shapes by layer {fill_layers}")
# def2stream writes the vias of the routing as cells of their own
differ = sorted(name for name in set(counts) | set(placed)
                if counts.get(name, 0) != placed.get(name, 0) and not (name.startswith("VIA") and name not in counts))
fill = sum(count for name, count in placed.items() if "__fill_" in name)
check("GDS cells as the database", not differ,
      f"{sum(placed.get(name, 0) for name in counts)} instances of {len(counts)} masters, {fill} fill cells; differ: "
      + ", ".join(f"{name} {counts.get(name, 0)}/{placed.get(name, 0)}" for name in differ[:5]))
check("GDS holds the fill", fill > 0 and fill == sum(count for name, count in counts.items() if "__fill_" in name))
box = top[0].dbbox()
check("GDS outline", box.left >= die[0] - 1e-3 and box.bottom >= die[1] - 1e-3 and box.right <= die[2] + 1e-3
      and box.top <= die[3] + 1e-3, f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")

# netlists
physical_text = physical_path.read_text()
check("physical netlist", "__fill_" in physical_text and "VPWR" in physical_text,
      "fill cells and supply pins present")
check("logical netlist", "__fill_" not in netlist_path.read_text() and "__tapvpwrvgnd" not in netlist_path.read_text(),
      "no fill or tap cells")

# timing models, parasitics and constraints
for corner, (voltage, temperature) in CORNERS.items():
    text = libs[corner].read_text()
    model_pins = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))
    missing = sorted(set(ports) - model_pins)
    nominal = re.search(r"nom_voltage\s*:\s*(\S+);", text), re.search(r"nom_temperature\s*:\s*(\S+);", text)
    check(f"model {corner}", not missing and all(nominal)
          and float(nominal[0].group(1)) == float(voltage) and float(nominal[1].group(1)) == float(temperature),
          f"{len(model_pins)} pins, missing {missing[:5]}, at {nominal[0].group(1) if nominal[0] else '?'} V"
          f" {nominal[1].group(1) if nominal[1] else '?'} C")
    check(f"model {corner} clock insertion", text.count("max_clock_tree_path") == 2 and text.count("min_clock_tree_path") == 2)
    header = spefs[corner].open().read(400)
    check(f"parasitics {corner}", f'*DESIGN "{design}"' in header)
sizes = {spefs[corner].stat().st_size for corner in CORNERS}
check("parasitics differ by corner", len(sizes) == len(CORNERS))
model_sdc = sdcs["model"].read_text()
check("model constraints without port drivers", "set_driving_cell" not in model_sdc and "create_clock" in model_sdc)
for mode, value in (("func", "0"), ("shift", "1")):
    text = sdcs[mode].read_text()
    check(f"constraints {mode}", "create_clock -name core_clk" in text and "create_clock -name ctl_clk" in text
          and re.search(rf"set_case_analysis {value} \[get_ports {{scan_en}}\]", text) is not None)

print(f"HANDOFF VIEWS {'FAIL ' + ', '.join(failed) if failed else 'PASS'}")
sys.exit(1 if failed else 0)
