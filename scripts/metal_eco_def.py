"""DEF text of a routed layout: sections, net statements and their wiring, changed in place."""

import re


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


class Def:
    """The text of a DEF, with its NETS statements by net name."""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", self.text, re.M | re.S)
        if not nets:
            raise ValueError(f"{path} has no NETS section")
        self.nets_start, self.nets_end = nets.start(2), nets.end(2)
        self.statements = {}
        self.order = []
        for match in re.finditer(r"^    - (\S+)(.*?) ;\n", nets.group(2), re.M | re.S):
            name = plain(match.group(1))
            self.statements[name] = match.group(0)
            self.order.append(name)
        if len(self.order) != int(nets.group(1)):
            raise ValueError(f"{path}: NETS says {nets.group(1)} nets, {len(self.order)} statements read")
        self.units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M).group(1))

    def section(self, name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", self.text, re.M | re.S)
        return match.group(1) if match else ""

    def write(self, path, statements, order, components=None, vias=None):
        """The same DEF with other net statements, and optionally other COMPONENTS and VIAS sections."""
        head = self.text[:self.nets_start]
        tail = self.text[self.nets_end:]
        head = re.sub(r"^NETS \d+ ;$", f"NETS {len(order)} ;", head, count=1, flags=re.M)
        if components is not None:
            head = re.sub(r"^COMPONENTS \d+ ;\n.*?^END COMPONENTS\n",
                          lambda _: f"COMPONENTS {len(components)} ;\n" + "".join(components) + "END COMPONENTS\n",
                          head, count=1, flags=re.M | re.S)
        if vias is not None:
            head = re.sub(r"^VIAS \d+ ;\n.*?^END VIAS\n",
                          lambda _: f"VIAS {len(vias)} ;\n" + "".join(vias) + "END VIAS\n",
                          head, count=1, flags=re.M | re.S)
        with open(path, "w") as handle:
            handle.write(head)
            for name in order:
                handle.write(statements[name])
            handle.write(tail)


def components(text):
    """COMPONENTS statements, each with its name."""
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS\n", text, re.M | re.S).group(1)
    return [(plain(match.group(1)), match.group(0)) for match in re.finditer(r"^    - (\S+) .*? ;\n", section, re.M | re.S)]


def vias(text):
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS\n", text, re.M | re.S)
    if not section:
        return []
    return [(match.group(1), match.group(0)) for match in re.finditer(r"^    - (\S+) .*? ;\n", section.group(1), re.M | re.S)]


class Net:
    """One net statement: its pins, its other attributes and its wiring paths, each path a list of words."""

    def __init__(self, statement):
        body = statement.strip()
        if not body.startswith("- ") or not body.endswith(";"):
            raise ValueError(f"not a net statement: {body[:80]}")
        body = body[2:-1].strip()
        parts = re.split(r"\s\+ (?=ROUTED|FIXED|COVER|NOSHIELD)", " " + body, maxsplit=1)
        head = parts[0].strip()
        wiring = parts[1] if len(parts) > 1 else ""
        self.name = plain(head.split()[0])
        rest = head[len(head.split()[0]):]
        attributes = rest.find(" + ")
        connection_text = rest if attributes < 0 else rest[:attributes]
        self.attributes = "" if attributes < 0 else rest[attributes:].strip()
        self.pins = [(plain(first), plain(second)) for first, second in
                     re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connection_text)]
        self.paths = []
        self.kind = "ROUTED"
        if wiring:
            self.kind = wiring.split()[0]
            wiring = wiring[len(self.kind):]
            if re.search(r"\+ (?:ROUTED|FIXED|COVER|SHIELD)", wiring):
                raise ValueError(f"net {self.name} has more than one wiring kind")
            for path in re.split(r"\sNEW\s", " " + wiring):
                words = path.split()
                if words:
                    self.paths.append(words)

    def statement(self):
        pins = " ".join(f"( {escape(first) if first != 'PIN' else first} {escape(second)} )" for first, second in self.pins)
        text = f"    - {escape(self.name)}"
        if pins:
            text += f" {pins}"
        if self.attributes:
            text += f" {self.attributes}"
        for position, words in enumerate(self.paths):
            lead = f"\n      + {self.kind} " if position == 0 else "\n      NEW "
            text += lead + " ".join(words)
        return text + " ;\n"


def path_elements(words, via_layers):
    """Segments, vias and rectangles of one wiring path.

    Each element is ("segment", layer, (x1, y1, ext1), (x2, y2, ext2)), ("via", name, (x, y)) or
    ("rect", layer, (x1, y1, x2, y2)) in absolute units. via_layers(name) gives a via's bottom and top layer."""
    elements = []
    layer = words[0]
    point = None
    index = 1
    virtual = False
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            numbers = words[index + 1:close]
            x = point[0] if numbers[0] == "*" else int(numbers[0])
            y = point[1] if numbers[1] == "*" else int(numbers[1])
            extension = None if len(numbers) < 3 or numbers[2] == "*" else int(numbers[2])
            if point is not None and not virtual:
                elements.append(("segment", layer, point, (x, y, extension)))
            point = (x, y, extension)
            virtual = False
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            dx1, dy1, dx2, dy2 = (int(number) for number in words[index + 2:close])
            elements.append(("rect", layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
            index = close + 1
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif re.match(r"^[NSEW]$|^F[NSEW]$", word) and elements and elements[-1][0] == "via":
            index += 1
        else:
            elements.append(("via", word, (point[0], point[1])))
            bottom, top = via_layers(word)
            layer = top if layer == bottom else bottom
            index += 1
    return layer, elements
