import re

HELD_LAYERS = {"V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"}
CHANGEABLE_METALS = ["M1", "M2", "M3", "M4"]
CHANGEABLE_VIAS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4")}


def plain(name):
    return name.replace("\\", "")


class Lef:
    def __init__(self, paths):
        self.width = {}
        self.spacing = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        lines = open(path).read().splitlines()
        i = 0
        while i < len(lines):
            words = lines[i].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
                i += 1
                while i < len(lines) and lines[i].split()[:2] != ["END", name]:
                    w = lines[i].split()
                    if w[:1] == ["WIDTH"] and name not in self.width:
                        self.width[name] = round(float(w[1]) * 1000)
                    if w[:1] == ["SPACING"] and name not in self.spacing:
                        self.spacing[name] = round(float(w[1]) * 1000)
                    i += 1
            elif words[:1] == ["VIA"] and len(words) >= 2:
                name = words[1]
                rects = {}
                layer = None
                i += 1
                while i < len(lines) and lines[i].split()[:2] != ["END", name]:
                    w = lines[i].replace(";", " ").split()
                    if w[:1] == ["LAYER"]:
                        layer = w[1]
                    elif w[:1] == ["RECT"] and layer:
                        x1, y1, x2, y2 = (round(float(v) * 1000) for v in w[1:5])
                        rects.setdefault(layer, []).append((x1, y1, x2, y2))
                    i += 1
                self.vias[name] = rects
            elif words[:1] == ["MACRO"]:
                name = words[1]
                macro = {"size": (0, 0), "pins": {}}
                pin = None
                layer = None
                i += 1
                while i < len(lines) and lines[i].split()[:2] != ["END", name]:
                    w = lines[i].replace(";", " ").split()
                    if w[:1] == ["SIZE"]:
                        macro["size"] = (round(float(w[1]) * 1000), round(float(w[3]) * 1000))
                    elif w[:1] == ["PIN"]:
                        pin = w[1]
                        macro["pins"][pin] = []
                    elif w[:1] == ["END"] and pin and w[1:2] == [pin]:
                        pin = None
                    elif w[:1] == ["OBS"]:
                        pin = None
                    elif w[:1] == ["LAYER"]:
                        layer = w[1]
                    elif w[:1] == ["RECT"] and pin:
                        x1, y1, x2, y2 = (round(float(v) * 1000) for v in w[1:5])
                        macro["pins"][pin].append((layer, (x1, y1, x2, y2)))
                    i += 1
                self.macros[name] = macro
            i += 1


def place_rect(rect, origin, orient, size):
    x1, y1, x2, y2 = rect
    ox, oy = origin
    w, h = size
    if orient == "N":
        pts = [(x1, y1), (x2, y2)]
    elif orient == "FS":
        pts = [(x1, h - y1), (x2, h - y2)]
    elif orient == "S":
        pts = [(w - x1, h - y1), (w - x2, h - y2)]
    elif orient == "FN":
        pts = [(w - x1, y1), (w - x2, y2)]
    else:
        raise ValueError(f"orientation {orient} is not handled")
    xs = [p[0] + ox for p in pts]
    ys = [p[1] + oy for p in pts]
    return (min(xs), min(ys), max(xs), max(ys))


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# one segment, via or patch of a regular route
class Element:
    def __init__(self, text, lef, ndr_width):
        self.text = text.strip()
        body = self.text
        if body.startswith("+ ROUTED"):
            body = body[len("+ ROUTED"):]
        elif body.startswith("NEW"):
            body = body[3:]
        body = body.rstrip(";").strip()
        tokens = body.replace("(", " ( ").replace(")", " ) ").split()
        self.layer = tokens[0]
        self.taper = "TAPER" in tokens
        rest = [t for t in tokens[1:] if t != "TAPER"]
        points = []
        self.via = None
        self.patch = None
        i = 0
        while i < len(rest):
            if rest[i] == "(":
                j = rest.index(")", i)
                points.append(rest[i + 1:j])
                i = j + 1
            elif rest[i] == "RECT":
                j = rest.index(")", i)
                self.patch = [int(v) for v in rest[i + 2:j]]
                i = j + 1
            else:
                self.via = rest[i]
                i += 1
        self.points = []
        last = None
        for p in points:
            x = last[0] if p[0] == "*" else int(p[0])
            y = last[1] if p[1] == "*" else int(p[1])
            ext = int(p[2]) if len(p) > 2 else None
            self.points.append((x, y, ext))
            last = (x, y)
        width = lef.width[self.layer]
        if ndr_width and not self.taper and self.layer in ndr_width:
            width = ndr_width[self.layer]
        self.width = width
        self.shapes = self._shapes(lef)

    def kind(self):
        if self.via:
            return "via"
        if self.patch:
            return "patch"
        return "segment"

    def layers(self):
        if self.via:
            return set(VIA_LAYERS.get(self.via, (self.layer, self.via)))
        return {self.layer}

    def _shapes(self, lef):
        shapes = []
        if self.patch:
            x, y, _ = self.points[0]
            a, b, c, d = self.patch
            shapes.append((self.layer, (x + a, y + b, x + c, y + d)))
        elif self.via:
            x, y, _ = self.points[-1]
            for layer, rects in lef.vias[self.via].items():
                for r in rects:
                    shapes.append((layer, (x + r[0], y + r[1], x + r[2], y + r[3])))
        if len(self.points) >= 2:
            (x1, y1, e1), (x2, y2, e2) = self.points[0], self.points[1]
            half = self.width // 2
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            if x1 == x2:
                lo, hi = (y1, y2) if y1 <= y2 else (y2, y1)
                elo, ehi = (e1, e2) if y1 <= y2 else (e2, e1)
                shapes.append((self.layer, (x1 - half, lo - elo, x1 + half, hi + ehi)))
            else:
                lo, hi = (x1, x2) if x1 <= x2 else (x2, x1)
                elo, ehi = (e1, e2) if x1 <= x2 else (e2, e1)
                shapes.append((self.layer, (lo - elo, y1 - half, hi + ehi, y1 + half)))
        return shapes

    def metal_shapes(self):
        return [(layer, rect) for layer, rect in self.shapes if layer.startswith("M")]

    # a via missing from the tables counts as held
    def held(self):
        names = {self.layer}
        if self.via:
            names |= set(VIA_CUT.get(self.via, ("?",)))
            names |= set(VIA_LAYERS.get(self.via, ()))
        return bool(names & HELD_LAYERS) or any(n == "?" for n in names)

    def as_line(self, first):
        body = self.text
        if body.startswith("+ ROUTED"):
            body = body[len("+ ROUTED"):]
        elif body.startswith("NEW"):
            body = body[3:]
        body = body.rstrip(";").strip()
        return ("+ ROUTED " if first else "NEW ") + body


VIA_LAYERS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4"), "VIA45": ("M4", "M5"),
              "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7")}
VIA_CUT = {"VIA12": ("V1",), "VIA23": ("V2",), "VIA34": ("V3",), "VIA45": ("V4",), "VIA56": ("V5",),
           "VIA67": ("V6",)}


def segment_line(layer, taper, p1, p2, first):
    def point(p, last):
        x, y, ext = p
        if last and x == last[0]:
            text = f"( * {y}"
        elif last and y == last[1]:
            text = f"( {x} *"
        else:
            text = f"( {x} {y}"
        return text + (f" {ext} )" if ext is not None else " )")
    head = ("+ ROUTED " if first else "NEW ") + layer + (" TAPER" if taper else "")
    return f"{head} {point(p1, None)} {point(p2, p1)}"


class Def:
    def __init__(self, path):
        self.lines = open(path).read().splitlines()
        self.sections = {}
        current = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if current is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS",
                                                 "NONDEFAULTRULES", "BLOCKAGES", "GROUPS", "REGIONS"):
                current = words[0]
                start = index
            elif current and words[:2] == ["END", current]:
                self.sections[current] = (start, index)
                current = None
        self.components = {}
        start, end = self.sections["COMPONENTS"]
        for line in self.lines[start + 1:end]:
            m = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if m:
                self.components[plain(m.group(1))] = (m.group(2), (int(m.group(3)), int(m.group(4))), m.group(5))
        self.ndr = {}
        if "NONDEFAULTRULES" in self.sections:
            start, end = self.sections["NONDEFAULTRULES"]
            rule = None
            for line in self.lines[start + 1:end]:
                w = line.split()
                if w[:1] == ["-"]:
                    rule = w[1]
                    self.ndr[rule] = {}
                elif w[:2] == ["+", "LAYER"] and rule:
                    self.ndr[rule][w[2]] = int(w[4])
        self.nets = {}
        self.raw_names = {}
        self.net_order = []
        start, end = self.sections["NETS"]
        block = None
        for index in range(start + 1, end):
            line = self.lines[index]
            if line.startswith("    - "):
                block = [index, index]
                name = line.split()[1]
                self.nets[plain(name)] = block
                self.raw_names[plain(name)] = name
                self.net_order.append(plain(name))
            if block is not None:
                block[1] = index
                if line.rstrip().endswith(";"):
                    block = None

    def net_text(self, name):
        start, end = self.nets[plain(name)]
        return self.lines[start:end + 1]

    def net_parts(self, name, lef):
        lines = self.net_text(name)
        header = []
        elements = []
        routing = False
        text = " ".join(lines)
        m = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        ndr_width = self.ndr.get(m.group(1)) if m else None
        for line in lines:
            s = line.strip()
            if s.startswith("+ ROUTED") or s.startswith("NEW "):
                routing = True
            if routing:
                elements.append(Element(s, lef, ndr_width))
            else:
                header.append(line.rstrip().rstrip(";").rstrip() if s.endswith(";") else line.rstrip())
        pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(header))
        return header, elements, pins

    def pin_shapes(self, inst, pin, lef):
        if inst == "PIN":
            return []
        master, origin, orient = self.components[plain(inst)]
        macro = lef.macros[master]
        return [(layer, place_rect(rect, origin, orient, macro["size"])) for layer, rect in macro["pins"][pin]]


def connected(a_shapes, b_shapes):
    for la, ra in a_shapes:
        for lb, rb in b_shapes:
            if la == lb and touches(ra, rb):
                return True
    return False
