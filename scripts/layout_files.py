"""Readers for the DEF, LEF and flow settings (make or Tcl) that the layout scripts check."""

import glob
import os
import re


def unescape(name):
    return name.replace("\\", "")


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def tokenize(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.sub(r"([();])", r" \1 ", text).split()


class Lef:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.layers = []

    def read(self, path):
        macro = None
        pin = None
        layer = None
        with open(path) as handle:
            lines = handle.read().splitlines()
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "LAYER" and macro is None and len(words) == 2 and layer is None:
                layer = words[1]
                continue
            if layer is not None and macro is None:
                if key == "TYPE" and words[1] == "ROUTING" and layer not in self.layers:
                    self.layers.append(layer)
                if key == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                continue
            if key == "SITE" and macro is None:
                site = words[1]
                continue
            if key == "SIZE" and macro is None:
                self.sites[site] = (float(words[1]), float(words[3]))
                continue
            if key == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                self.macros[words[1]] = macro
                continue
            if macro is None:
                continue
            if key == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "RECT":
                pin["rects"].append(tuple(float(w) for w in words[1:5]))
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lef = os.path.join(platform, "lef")
    files = sorted(glob.glob(os.path.join(lef, "asap7_tech_*.lef")))
    files += sorted(glob.glob(os.path.join(lef, "asap7sc7p5t_28_*_1x_*.lef")))
    files += [os.path.join(lef, "fakeram_256x64.lef")]
    return files


def read_lefs(paths):
    lef = Lef()
    for path in paths:
        lef.read(path)
    return lef


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = {}
        self.blockages = []
        self._read(text)

    def _section(self, text, name):
        match = re.search(r"^\s*%s\b[^;]*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    def _point(self, words, at):
        return float(words[at + 1]) / self.units, float(words[at + 2]) / self.units

    def _read(self, text):
        head = text.split("COMPONENTS", 1)[0]
        match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", head)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", head)
        if match:
            values = [float(v) / self.units for v in re.findall(r"-?\d+", match.group(1))]
            xs, ys = values[0::2], values[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(-?\d+)\s+(-?\d+)", head, re.M):
            self.rows.append({
                "name": match.group(1), "site": match.group(2),
                "x": float(match.group(3)) / self.units, "y": float(match.group(4)) / self.units,
                "count_x": int(match.group(6)), "count_y": int(match.group(7)),
                "step_x": float(match.group(8)) / self.units, "step_y": float(match.group(9)) / self.units})

        for words in statements(tokenize(self._section(text, "COMPONENTS"))):
            if words[0] != "-":
                continue
            component = {"name": unescape(words[1]), "master": words[2], "placed": False,
                         "x": 0.0, "y": 0.0, "orient": "N", "halo": None}
            for at, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[at + 1] == "(":
                    component["placed"] = True
                    component["x"], component["y"] = self._point(words, at + 1)
                    component["orient"] = words[at + 5]
                elif word == "HALO":
                    first = at + 2 if words[at + 1] == "SOFT" else at + 1
                    component["halo"] = tuple(float(v) / self.units for v in words[first:first + 4])
            self.components[component["name"]] = component

        for words in statements(tokenize(self._section(text, "PINS"))):
            if words[0] != "-":
                continue
            pin = {"name": unescape(words[1]), "net": None, "direction": "", "use": "SIGNAL",
                   "layer": None, "rect": None, "placed": False, "x": 0.0, "y": 0.0, "orient": "N"}
            for at, word in enumerate(words):
                if word == "NET":
                    pin["net"] = unescape(words[at + 1])
                elif word == "DIRECTION":
                    pin["direction"] = words[at + 1]
                elif word == "USE":
                    pin["use"] = words[at + 1]
                elif word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[at + 1]
                    numbers = [w for w in words[at + 2:at + 12] if w not in ("(", ")")]
                    if words[at + 2] == "MASK" or words[at + 2] == "SPACING" or words[at + 2] == "DESIGNRULEWIDTH":
                        numbers = numbers[2:]
                    pin["rect"] = tuple(float(v) / self.units for v in numbers[:4])
                elif word in ("PLACED", "FIXED", "COVER") and words[at + 1] == "(" and not pin["placed"]:
                    pin["placed"] = True
                    pin["x"], pin["y"] = self._point(words, at + 1)
                    pin["orient"] = words[at + 5]
            self.pins[pin["name"]] = pin

        for words in statements(tokenize(self._section(text, "NETS"))):
            if words[0] != "-":
                continue
            net = {"name": unescape(words[1]), "connections": [], "layers": set()}
            at = 2
            while at < len(words) and words[at] == "(":
                net["connections"].append((unescape(words[at + 1]), unescape(words[at + 2])))
                at += 4
            for index in range(at, len(words) - 1):
                if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and re.match(r"^[A-Za-z]+\d+$", words[index + 1]):
                    net["layers"].add(words[index + 1])
            self.nets[net["name"]] = net

        for words in statements(tokenize(self._section(text, "SPECIALNETS"))):
            if words[0] != "-":
                continue
            layers = set()
            for index in range(2, len(words) - 1):
                if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and re.match(r"^[A-Za-z]+\d+$", words[index + 1]):
                    layers.add(words[index + 1])
            self.special_layers[unescape(words[1])] = layers

    def core(self, lef):
        boxes = []
        for row in self.rows:
            width, height = lef.sites.get(row["site"], (row["step_x"], 0.27))
            x_high = row["x"] + (row["count_x"] - 1) * row["step_x"] + width
            y_high = row["y"] + (row["count_y"] - 1) * row["step_y"] + height
            boxes.append((row["x"], row["y"], x_high, y_high))
        if not boxes:
            return None
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))


def box_of(component, lef):
    width, height = lef.macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_box(pin):
    if pin["rect"] is None:
        return (pin["x"], pin["y"], pin["x"], pin["y"])
    x1, y1, x2, y2 = pin["rect"]
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        orient = pin["orient"]
        turned = {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
                  "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]
        corners.append((pin["x"] + turned[0], pin["y"] + turned[1]))
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


def is_filler(master):
    return re.match(r"^(FILLER|FILL|DECAP)", master) is not None


def is_tap(master, lef):
    cell = lef.macros.get(master)
    return (cell is not None and "WELLTAP" in cell["class"]) or master.startswith("TAPCELL")


def is_macro(master, lef):
    cell = lef.macros.get(master)
    return cell is not None and cell["class"].startswith("BLOCK")


def read_settings(path):
    values = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^set\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}").strip()
            continue
        match = re.match(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = expand(value.strip(), values)
        if operator == "?=" and name in values:
            continue
        if operator == "+=" and name in values:
            value = (values[name] + " " + value).strip()
        values[name] = value
    return values


def expand(value, values):
    def lookup(match):
        name = match.group(1) or match.group(2)
        return values.get(name, os.environ.get(name, match.group(0)))
    return re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)|\$\{([A-Za-z_][A-Za-z0-9_]*)\}", lookup, value)
