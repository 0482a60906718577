# ============================================================================
# layout_shapes.py : LEF, DEF and GDS readers for the hand-off abstract
# ============================================================================
import re

import klayout.db as db

METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PIN_DATATYPE = 251


class InputError(Exception):
    pass


# ============================================================================
# Layer map and technology
# ============================================================================

def gds_layers(tech_file):
    """Returns the GDS layer number of each metal from the platform's layer map."""
    try:
        text = open(tech_file).read()
    except OSError as error:
        raise InputError(f"{tech_file}: {error}")
    numbers = {}
    for name, number, datatype in re.findall(r"'(M\d) : (\d+)/(\d+)'", text):
        if datatype == "0":
            numbers[name] = int(number)
    missing = [name for name in METALS if name not in numbers]
    if missing:
        raise InputError(f"{tech_file}: no layer map entry for {', '.join(missing)}")
    return numbers


def routing_rules(tech_lef):
    """Returns pitch, width and spacing of each metal from the technology LEF."""
    rules = {}
    layer = None
    try:
        handle = open(tech_lef)
    except OSError as error:
        raise InputError(f"{tech_lef}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and words[1] in METALS and words[1] not in rules:
                layer = words[1]
                rules[layer] = {}
            elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif layer and words[0] in ("PITCH", "WIDTH", "SPACING") and words[0].lower() not in rules[layer]:
                rules[layer][words[0].lower()] = float(words[1])
    # The bump layers give their spacing only as a table
    for values in rules.values():
        if "spacing" not in values and {"pitch", "width"} <= set(values):
            values["spacing"] = round(values["pitch"] - values["width"], 4)
    for name in METALS:
        if not {"pitch", "width", "spacing"} <= set(rules.get(name, {})):
            raise InputError(f"{tech_lef}: no pitch, width or spacing for {name}")
    return rules


# ============================================================================
# LEF
# ============================================================================

def read_lef(path):
    """Returns the macros of a LEF file: size, pins and obstructions by layer.

    Pins map to {"use": USE, "shapes": [(layer, (x0, y0, x1, y1))]} and
    obstructions to [(layer, box)]. The text of each PIN block is kept too.
    """
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    macros = {}
    macro = None
    pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        if head == "MACRO":
            macro = {"name": words[1], "size": None, "pins": {}, "pin_text": [], "obs": [],
                     "start": number}
            macros[words[1]] = macro
            continue
        if macro is None:
            continue
        if pin is not None:
            macro["pin_text"][-1].append(line)
        if head == "SIZE" and pin is None and not in_obs:
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"use": "SIGNAL", "shapes": []}
            macro["pin_text"].append([line])
            layer = None
        elif head == "USE" and pin is not None:
            macro["pins"][pin]["use"] = words[1]
        elif head == "OBS":
            in_obs = True
            layer = None
        elif head == "LAYER":
            layer = words[1]
        elif head == "RECT":
            values = [float(word) for word in words[1:] if word not in (";", "MASK")][:4]
            if len(values) != 4 or layer is None:
                raise InputError(f"{path}:{number}: unparsed RECT")
            box = (min(values[0], values[2]), min(values[1], values[3]),
                   max(values[0], values[2]), max(values[1], values[3]))
            if pin is not None:
                macro["pins"][pin]["shapes"].append((layer, box))
            elif in_obs:
                macro["obs"].append((layer, box))
        elif head in ("POLYGON", "PATH"):
            raise InputError(f"{path}:{number}: {head} is not read")
        elif head == "END" and len(words) > 1:
            if pin is not None and words[1] == pin:
                pin = None
            elif words[1] == macro["name"]:
                macro = None
                in_obs = False
        elif head == "END" and in_obs:
            in_obs = False
    return macros


# ============================================================================
# DEF
# ============================================================================

ORIENTS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
           "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


def read_def(path):
    """Returns die box, layer and placement blockages and pin shapes of a DEF, in um."""
    die = None
    scale = None
    blockages = []
    placement = []
    pins = {}
    section = None
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error}")
    with handle:
        for line in handle:
            head = line.split(" ", 1)[0].strip()
            if section is None:
                if head == "UNITS":
                    scale = int(line.split()[3])
                elif head == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = values[:4]
                elif head in ("BLOCKAGES", "PINS"):
                    section = head
                    statement = ""
                elif head == "NETS":
                    break
                continue
            if head == "END":
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.replace("(", " ").replace(")", " ").split()
            statement = ""
            if section == "BLOCKAGES":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise InputError(f"{path}: unparsed blockage {' '.join(words)}")
                if words[1] == "LAYER":
                    blockages.append((words[2], numbers))
                elif words[1] == "PLACEMENT":
                    placement.append(numbers)
            else:
                pins[words[1]] = def_pin_shapes(words, path)
    if die is None or not scale:
        raise InputError(f"{path}: no DIEAREA or UNITS")
    micron = 1.0 / scale
    to_um = lambda box: tuple(value * micron for value in box)
    return {
        "die": to_um(die),
        "blockages": [(layer, to_um(box)) for layer, box in blockages],
        "placement": [to_um(box) for box in placement],
        "pins": {name: [(layer, to_um(box)) for layer, box in shapes] for name, shapes in pins.items()},
    }


def def_pin_shapes(words, path):
    """Absolute shapes of one DEF pin statement, split into words."""
    ports = []
    shapes = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "PORT":
            shapes = []
            ports.append(shapes)
        elif word == "LAYER":
            if not ports:
                shapes = []
                ports.append(shapes)
            values = [int(value) for value in words[index + 2:index + 6]]
            shapes.append((words[index + 1], values))
            index += 5
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 1]), int(words[index + 2]), words[index + 3]
            shapes.append(("@", (x, y, orient)))
            index += 3
        index += 1
    result = []
    for port in ports:
        where = [values for layer, values in port if layer == "@"]
        if not where:
            raise InputError(f"{path}: pin {words[1]} has no placement")
        x, y, orient = where[0]
        trans = db.Trans(ORIENTS[orient], db.Vector(x, y))
        for layer, values in port:
            if layer == "@":
                continue
            box = trans * db.Box(values[0], values[1], values[2], values[3])
            result.append((layer, (box.left, box.bottom, box.right, box.top)))
    return result


# ============================================================================
# GDS
# ============================================================================

def gds_regions(gds_path, top_name, layer_numbers, black_box_lefs):
    """Returns a region in um of every metal of the GDS, per layer.

    Leaf cells (library cells and vias) stand as one box a layer, their
    bounding box on it, so that a region covers every shape of the cell.
    Empty black-box cells take the pins and obstructions of their LEF.
    """
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        raise InputError(f"{gds_path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise InputError(f"{gds_path}: no cell {top_name}")

    indexes = {}
    for name, number in layer_numbers.items():
        indexes[name] = [layout.layer(number, 0), layout.layer(number, PIN_DATATYPE)]

    used = set(top.called_cells()) | {top.cell_index()}
    for lef in black_box_lefs:
        for name, macro in read_lef(lef).items():
            cell = layout.cell(name)
            if cell is None or cell.cell_index() not in used or not cell.is_empty():
                continue
            shapes = macro["obs"] + [shape for pin in macro["pins"].values() for shape in pin["shapes"]]
            for layer, box in shapes:
                if layer in indexes:
                    cell.shapes(indexes[layer][0]).insert(db.DBox(*box))

    for index in used:
        cell = layout.cell(index)
        if index == top.cell_index() or cell.child_cells() > 0:
            continue
        for pair in indexes.values():
            for layer_index in pair:
                box = cell.bbox(layer_index)
                if box.empty():
                    continue
                cell.shapes(layer_index).clear()
                cell.shapes(layer_index).insert(box)

    regions = {}
    unit = db.ICplxTrans(layout.dbu / 0.001)
    for name, pair in indexes.items():
        region = db.Region()
        for layer_index in pair:
            region.insert(db.Region(top.begin_shapes_rec(layer_index)))
        region.merge()
        # Regions leave here in nanometres, the LEF database unit
        regions[name] = region.transformed(unit)
    return regions


def nm_box(box):
    """Box in nanometres from a box in um."""
    return db.Box(*(int(round(value * 1000)) for value in box))


def nm_region(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(nm_box(box))
    region.merge()
    return region
