"""Floorplan targets of sanok_csi, held against a placed database and the flow settings.

Run with OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py --odb DB --config flow/config.mk
"""

import argparse
import re
import sys

import odb

ASPECT = 2.0
UTILIZATION = 52
CHANNEL_UM = 10.0
BAND_UM = 40.0
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_PIN_LAYER = "M9"
FLUSH_SOUTH = ("u_est_lo", "u_est_hi", "u_cov", "u_rpt")
ORIENTATIONS = ("R0", "MY")

# port name patterns and the edge each must sit on
EDGES = [
    (r"llr_in_", "west"),
    (r"elem_", "west"),
    (r"llr_out_", "east"),
    (r"rpt_", "south"),
    (r"ring_", "north"),
    (r"scan_", "north"),
    (r"(clk|rst_n)$", "north"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def box_um(box, unit):
    return [box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def wrapper_of(inst):
    return re.split(r"[./]", inst.getName())[0]


def pin_edge(inst, unit):
    """Edge that a macro's signal pins face, in R0 or a mirror of it."""
    master = inst.getMaster()
    xs = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                xs.append((geometry.xMin() + geometry.xMax()) / 2)
    west = sum(xs) / len(xs) < master.getWidth() / 2
    if inst.getOrient() in ("MY", "R180"):
        west = not west
    return "west" if west else "east"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--legal", type=int, default=1, help="0 before detailed placement")
    parser.add_argument("--synth-area", type=float, required=True,
                        help="cell and memory area of the synthesized netlist, um2")
    arguments = parser.parse_args()

    config = settings(arguments.config)
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), unit)
    core = box_um(block.getCoreArea(), unit)

    # settings
    outline = {}
    for name in ("DIE_AREA", "CORE_AREA"):
        try:
            outline[name] = [float(value) for value in config[name].split()]
        except (KeyError, ValueError):
            fail(f"{name} is not given as four numbers")
    if len(outline) == 2:
        die_set, core_set = outline["DIE_AREA"], outline["CORE_AREA"]
        if any(abs(a - b) > 0.001 for a, b in zip(die_set, die)):
            fail(f"the die {die} is not DIE_AREA {die_set}")
        width, height = die_set[2] - die_set[0], die_set[3] - die_set[1]
        if abs(width / height - ASPECT) > 1e-3:
            fail(f"DIE_AREA is {width:.3f} x {height:.3f} um, not {ASPECT:g}:1")
        width, height = core_set[2] - core_set[0], core_set[3] - core_set[1]
        starting = 100 * arguments.synth_area / (width * height)
        print(f"starting utilization: {starting:.2f}% ({arguments.synth_area:.0f} um2 synthesized, "
              f"core set to {width:.3f} x {height:.3f} um)")
        if abs(starting - UTILIZATION) >= 0.5:
            fail(f"starting utilization {starting:.2f}% is not {UTILIZATION}%")
    if config.get("MAX_ROUTING_LAYER") != "M7":
        fail(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, signals must stay on M1 to M7")

    # outline
    for name, box in (("die", die), ("core", core)):
        width, height = box[2] - box[0], box[3] - box[1]
        print(f"{name}: {width:.3f} x {height:.3f} um, aspect {width / height:.4f}")
        if abs(width / height - ASPECT) > 0.01 * ASPECT:
            fail(f"{name} aspect ratio {width / height:.4f} is not {ASPECT:g}:1")

    # utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    macros, cells = [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / unit / unit
        if master.isBlock():
            macro_area += area
            macros.append(inst)
        elif not master.isFiller():
            cell_area += area
            cells.append(inst)
    print(f"utilization: {100 * (cell_area + macro_area) / core_area:.1f}% "
          f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")

    # macros
    outlines = {inst.getName(): box_um(inst.getBBox(), unit) for inst in macros}
    for inst in macros:
        name = inst.getName()
        outline = outlines[name]
        orient = inst.getOrient()
        print(f"macro {name}: {inst.getMaster().getName()} {orient} at ({outline[0]:.3f}, {outline[1]:.3f})")
        if orient not in ORIENTATIONS:
            fail(f"{name} is in {orient}, only R0 or MY are allowed")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{name} is not fixed ({inst.getPlacementStatus()})")
        if outline[0] < core[0] or outline[1] < core[1] or outline[2] > core[2] or outline[3] > core[3]:
            fail(f"{name} lies outside the core")
        if wrapper_of(inst) in FLUSH_SOUTH and abs(outline[1] - core[1]) > 0.001:
            fail(f"{name} is {outline[1] - core[1]:.3f} um above the south edge of the core")

        side = pin_edge(inst, unit)
        if side == "west":
            channel = [outline[0] - CHANNEL_UM, outline[1], outline[0], outline[3]]
        else:
            channel = [outline[2], outline[1], outline[2] + CHANNEL_UM, outline[3]]
        if channel[0] < core[0] - 0.001 or channel[2] > core[2] + 0.001:
            fail(f"{name}: the pin channel on its {side} edge leaves the core")
        for other, other_outline in outlines.items():
            if other != name and overlaps(other_outline, outline):
                fail(f"{name} overlaps {other}")
            if other != name and overlaps(other_outline, channel):
                fail(f"{other} lies in the pin channel of {name}")
        rows = [row.getName() for row in block.getRows() if overlaps(box_um(row.getBBox(), unit), channel)]
        if rows:
            fail(f"{len(rows)} rows reach into the {CHANNEL_UM:g} um pin channel of {name}, first {rows[0]}")
        # global placement may still overlap the channel, which has no rows to legalize into
        if arguments.legal:
            crowding = [cell.getName() for cell in cells
                        if cell.isPlaced() and overlaps(box_um(cell.getBBox(), unit), channel)]
            if crowding:
                fail(f"{len(crowding)} cells lie in the {CHANNEL_UM:g} um pin channel of {name}, first {crowding[0]}")

    # pins
    middle = (core[1] + core[3]) / 2
    for bterm in block.getBTerms():
        name = bterm.getName()
        supply = bterm.getSigType() in ("POWER", "GROUND")
        pins = bterm.getBPins()
        if not pins:
            fail(f"port {name} has no pin")
            continue
        for bpin in pins:
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if supply:
                    if layer != SUPPLY_PIN_LAYER:
                        fail(f"supply pin {name} on {layer}, not {SUPPLY_PIN_LAYER}")
                    continue
                if layer not in SIGNAL_LAYERS:
                    fail(f"port {name} on {layer}")
                outline = box_um(box, unit)
                x, y = (outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2
                edge = min((abs(x - die[0]), "west"), (abs(x - die[2]), "east"),
                           (abs(y - die[1]), "south"), (abs(y - die[3]), "north"))[1]
                wanted = next((side for pattern, side in EDGES if re.match(pattern, name)), None)
                if wanted is None:
                    fail(f"port {name} belongs to no edge")
                elif edge != wanted:
                    fail(f"port {name} is on the {edge} edge, not {wanted}")
                if name.startswith("llr_") and abs(y - middle) > BAND_UM / 2:
                    fail(f"port {name} is {y - middle:+.1f} um from mid-height, outside the LLR band")

    # supply grid layers; signal routing is bounded by MAX_ROUTING_LAYER above
    grid_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia():
                    grid_layers.add(sbox.getTechLayer().getName())
    print(f"power grid layers: {' '.join(sorted(grid_layers))}")
    for layer in ("M8", "M9"):
        if layer not in grid_layers:
            fail(f"the power grid has no {layer} straps")

    # scan
    flops = [cell for cell in cells if re.match(r"(DFF|SDF)", cell.getMaster().getName())]
    plain = [cell.getName() for cell in flops if not cell.getMaster().getName().startswith("SDF")]
    print(f"scan: {len(flops) - len(plain)} of {len(flops)} flip-flops are scan flip-flops")
    if plain:
        fail(f"{len(plain)} flip-flops have no scan input, first {plain[0]}")
    stitched = 0
    for cell in flops:
        scan_in = cell.findITerm("SI")
        data = cell.findITerm("D")
        if scan_in and data and scan_in.getNet() and scan_in.getNet() != data.getNet():
            stitched += 1
    print(f"scan: {stitched} scan inputs are stitched; scripts/scan_chains.py judges the chains")

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


main()
