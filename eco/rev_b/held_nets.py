#!/usr/bin/env python3
import argparse
import collections
import hashlib
import re
import sys


class DefError(Exception):
    pass


# TECHNOLOGY LEF

class Technology:
    def __init__(self, path):
        self.layer_type = {}
        self.width = {}                 # microns
        self.spacing = {}               # microns
        self.via_layers = {}
        with open(path, encoding="latin-1") as handle:
            text = handle.read()
        # Quoted LEF58 properties hold WIDTH and LAYER words of their own.
        text = re.sub(r'"[^"]*"', '""', text)
        text = re.sub(r"#[^\n]*", "", text)
        block = None
        name = None
        for line in text.splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "MACRO", "SITE") and len(words) > 1 \
                        and ";" not in words:
                    block, name = words[0], words[1]
                    if block == "VIA":
                        self.via_layers[name] = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                block = name = None
                continue
            if block == "LAYER":
                if words[0] == "TYPE":
                    self.layer_type[name] = words[1]
                elif words[0] == "WIDTH" and words[2:] == [";"] and name not in self.width:
                    self.width[name] = float(words[1])
                elif words[0] == "SPACING" and words[2:] == [";"] and name not in self.spacing:
                    self.spacing[name] = float(words[1])
            elif block == "VIA" and words[0] == "LAYER":
                self.via_layers[name].append(words[1])
        if not self.width:
            raise DefError("%s: no routing layer widths found" % path)

    def cut_layer(self, layers):
        cuts = [layer for layer in layers if self.layer_type.get(layer) == "CUT"]
        return cuts[0] if len(cuts) == 1 else None


# DEF SECTIONS

def read_def(path):
    with open(path, encoding="latin-1", newline="") as handle:
        return handle.readlines()


def split_sections(lines, path):
    """Returns (name, first, last) for each part; outside sections the name is None."""
    parts = []
    outside = 0
    index = 0
    while index < len(lines):
        match = re.match(r"([A-Z]+)(\s+\d+)?\s*;?\s*$", lines[index])
        if match and (match.group(2) or match.group(1) == "PROPERTYDEFINITIONS"):
            name = match.group(1)
            end = index + 1
            while end < len(lines) and not re.match(r"END\s+%s\s*$" % name, lines[end]):
                end += 1
            if end == len(lines):
                raise DefError("%s:%d: section %s has no END" % (path, index + 1, name))
            if outside < index:
                parts.append((None, outside, index - 1))
            parts.append((name, index, end))
            outside = end + 1
            index = end + 1
        else:
            index += 1
    if outside < len(lines):
        parts.append((None, outside, len(lines) - 1))
    return parts


def find_section(parts, name):
    found = [part for part in parts if part[0] == name]
    return found[0] if found else None


def section_count(line):
    return int(line.split()[1])


def split_entries(lines, section, path):
    """Returns an ordered dict of entry name to (first, last) line of a section."""
    name, first, last = section
    entries = collections.OrderedDict()
    index = first + 1
    while index < last:
        words = lines[index].split()
        if not words:
            index += 1
            continue
        if words[0] != "-" or len(words) < 2:
            raise DefError("%s:%d: expected a new %s entry" % (path, index + 1, name))
        start = index
        while True:
            words = lines[index].split()
            if ";" in words:
                if words.index(";") != len(words) - 1:
                    raise DefError("%s:%d: text after the end of an entry" % (path, index + 1))
                break
            index += 1
            if index >= last:
                raise DefError("%s:%d: entry without its closing ';'" % (path, start + 1))
        entry = lines[start].split()[1]
        if entry in entries:
            raise DefError("%s:%d: %s named twice" % (path, start + 1, entry))
        entries[entry] = (start, index)
        index += 1
    if len(entries) != section_count(lines[first]):
        raise DefError("%s:%d: %s counts %d entries but holds %d"
                       % (path, first + 1, name, section_count(lines[first]), len(entries)))
    return entries


# DEF NETS

class Net:
    def __init__(self):
        self.name = None
        self.connections = []
        self.options = []               # (keyword, value) outside the wiring
        self.rule = None
        self.wiring_line = None         # first line of the wiring, or None
        self.segments = []              # (layer, x1, y1, x2, y2) centre lines
        self.rects = []                 # (layer, xlo, ylo, xhi, yhi) of wires and patches
        self.vias = []                  # (layer, x, y, via)
        self.rule_wires = []            # (layer, rule, box) of wires under a non-default rule

    def header(self):
        return (self.name, sorted(self.connections), self.options)


def tokens_of(lines, first, last):
    for index in range(first, last + 1):
        for word in lines[index].split():
            yield index, word


def parse_net(lines, first, last, path, widths, via_layers):
    """Parses a NETS entry; widths maps a rule name (None for the default) to layer widths."""
    net = Net()
    stream = list(tokens_of(lines, first, last))
    position = 0

    def peek():
        return stream[position][1] if position < len(stream) else None

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise DefError("%s:%d: entry ends early" % (path, last + 1))
        line, word = stream[position]
        if expected is not None and word != expected:
            raise DefError("%s:%d: expected '%s', found '%s'" % (path, line + 1, expected, word))
        position += 1
        return word

    def line_now():
        return stream[min(position, len(stream) - 1)][0] + 1

    def number(star=None):
        word = take()
        if word == "*" and star is not None:
            return star
        if not re.match(r"-?\d+$", word):
            raise DefError("%s:%d: expected an integer, found '%s'" % (path, line_now(), word))
        return int(word)

    take("-")
    net.name = take()
    while peek() == "(":
        take("(")
        group = []
        while peek() != ")":
            group.append(take())
        take(")")
        if len(group) != 2 or group[0] == "+" or group[1] == "+":
            raise DefError("%s:%d: connection %s is not handled" % (path, line_now(), " ".join(group)))
        net.connections.append(tuple(group))

    while peek() == "+":
        take("+")
        keyword = take()
        if keyword in ("USE", "NONDEFAULTRULE"):
            value = take()
            net.options.append((keyword, value))
            if keyword == "NONDEFAULTRULE":
                if value not in widths:
                    raise DefError("%s:%d: rule %s is not in the DEF's NONDEFAULTRULES" % (path, line_now(), value))
                net.rule = value
        elif keyword in ("ROUTED", "FIXED", "COVER"):
            if net.wiring_line is None:
                net.wiring_line = stream[position - 2][0]
            parse_wiring(net, take, peek, number, line_now, path, widths, via_layers)
        else:
            raise DefError("%s:%d: '+ %s' is not handled" % (path, line_now(), keyword))
    take(";")
    if position != len(stream):
        raise DefError("%s:%d: text after the end of %s" % (path, line_now(), net.name))
    return net


def parse_wiring(net, take, peek, number, line_now, path, widths, via_layers):
    while True:
        layer = take()
        rule = net.rule
        if peek() == "TAPER":
            take()
            rule = None
        elif peek() == "TAPERRULE":
            take()
            rule = take()
            if rule not in widths:
                raise DefError("%s:%d: rule %s is not known" % (path, line_now(), rule))
        points = []
        while peek() not in ("NEW", "+", ";", None):
            word = peek()
            if word == "(":
                take("(")
                x = number(points[-1][0] if points else None)
                y = number(points[-1][1] if points else None)
                extension = None
                if peek() != ")":
                    extension = number()
                take(")")
                if points:
                    add_segment(net, layer, widths, rule, points[-1], (x, y, extension), path, line_now())
                points.append((x, y, extension))
            elif word == "RECT":
                take()
                take("(")
                box = [number() for _ in range(4)]
                take(")")
                if not points:
                    raise DefError("%s:%d: patch without a point" % (path, line_now()))
                x, y = points[-1][:2]
                net.rects.append((layer, x + box[0], y + box[1], x + box[2], y + box[3]))
            elif word in ("VIRTUAL", "MASK", "STYLE", "SHAPE"):
                raise DefError("%s:%d: '%s' in wiring is not handled" % (path, line_now(), word))
            else:
                via = take()
                if via not in via_layers:
                    raise DefError("%s:%d: via %s is neither in the LEF nor in VIAS" % (path, line_now(), via))
                if not points:
                    raise DefError("%s:%d: via without a point" % (path, line_now()))
                if peek() not in ("NEW", "+", ";"):
                    raise DefError("%s:%d: wiring goes on after via %s" % (path, line_now(), via))
                x, y = points[-1][:2]
                net.vias.append((layer, x, y, via))
        if not points:
            raise DefError("%s:%d: wiring on %s without a point" % (path, line_now(), layer))
        if peek() != "NEW":
            return
        take("NEW")


def add_segment(net, layer, widths, rule, start, end, path, line):
    if layer not in widths[rule]:
        raise DefError("%s:%d: no width for %s" % (path, line, layer))
    width = widths[rule][layer]
    if width % 2:
        raise DefError("%s:%d: odd width %d on %s" % (path, line, width, layer))
    half = width // 2
    (x1, y1, extension1), (x2, y2, extension2) = start, end
    extension1 = half if extension1 is None else extension1
    extension2 = half if extension2 is None else extension2
    if (x1, y1) == (x2, y2):
        raise DefError("%s:%d: segment of no length" % (path, line))
    if x1 != x2 and y1 != y2:
        raise DefError("%s:%d: diagonal segment" % (path, line))
    if (x1, y1) > (x2, y2):
        (x1, y1, extension1), (x2, y2, extension2) = (x2, y2, extension2), (x1, y1, extension1)
    if y1 == y2:
        box = (x1 - extension1, y1 - half, x2 + extension2, y1 + half)
    else:
        box = (x1 - half, y1 - extension1, x1 + half, y2 + extension2)
    net.segments.append((layer, x1, y1, x2, y2))
    net.rects.append((layer,) + box)
    if rule is not None:
        net.rule_wires.append((layer, rule, box))


# DESIGN

class Design:
    def __init__(self, path, technology):
        self.path = path
        self.lines = read_def(path)
        self.parts = split_sections(self.lines, path)
        units = [line for line in self.lines[:200] if line.startswith("UNITS DISTANCE MICRONS")]
        if len(units) != 1:
            raise DefError("%s: no UNITS DISTANCE MICRONS line" % path)
        self.units = int(units[0].split()[3])

        self.widths = {None: self.to_units(technology.width)}
        self.spacings = {None: self.to_units(technology.spacing)}
        rules = find_section(self.parts, "NONDEFAULTRULES")
        if rules:
            self.read_rules(rules)

        self.via_layers = dict(technology.via_layers)
        vias = find_section(self.parts, "VIAS")
        if vias:
            for name, (first, last) in split_entries(self.lines, vias, path).items():
                text = " ".join(self.lines[first:last + 1])
                match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                self.via_layers[name] = list(match.groups()) if match else \
                    sorted(set(re.findall(r"\+ RECT (\S+)", text)))

        self.nets_section = find_section(self.parts, "NETS")
        if not self.nets_section:
            raise DefError("%s: no NETS section" % path)
        self.nets = split_entries(self.lines, self.nets_section, path)

    def to_units(self, values):
        result = {}
        for layer, microns in values.items():
            value = microns * self.units
            if abs(value - round(value)) > 1e-6:
                raise DefError("%g um on %s is off the DEF grid" % (microns, layer))
            result[layer] = int(round(value))
        return result

    def read_rules(self, section):
        for name, (first, last) in split_entries(self.lines, section, self.path).items():
            widths = dict(self.widths[None])
            spacings = dict(self.spacings[None])
            for index in range(first + 1, last + 1):
                words = self.lines[index].split()
                if words in (["-", name], [";"]):
                    continue
                if len(words) == 7 and words[:2] == ["+", "LAYER"] and words[3] == "WIDTH" and words[5] == "SPACING":
                    widths[words[2]] = int(words[4])
                    spacings[words[2]] = int(words[6])
                else:
                    raise DefError("%s:%d: rule %s: line not handled" % (self.path, index + 1, name))
            self.widths[name] = widths
            self.spacings[name] = spacings

    def net(self, name):
        first, last = self.nets[name]
        return parse_net(self.lines, first, last, self.path, self.widths, self.via_layers)

    def entry_text(self, name):
        first, last = self.nets[name]
        return "".join(self.lines[first:last + 1])


def read_net_list(path):
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            if len(line.split()) != 1:
                raise DefError("%s:%d: one net a line" % (path, number))
            if line in names:
                raise DefError("%s:%d: %s listed twice" % (path, number, line))
            names.append(line)
    if not names:
        raise DefError("%s: no nets listed" % path)
    return names


def check_listed(design, names):
    missing = [name for name in names if name not in design.nets]
    if missing:
        raise DefError("%s: not in NETS: %s" % (design.path, " ".join(missing)))


# HOLD

def guard_strips(net, spacings):
    """Strips around each wire of a non-default rule, so that new wire keeps the rule's spacing from it."""
    strips = []
    for layer, rule, (xlo, ylo, xhi, yhi) in net.rule_wires:
        if layer not in spacings[None]:
            raise DefError("no spacing for %s in the technology LEF" % layer)
        extra = spacings[rule][layer] - spacings[None][layer]
        if extra <= 0:
            continue
        # The DEF reader wants an even side on every rect.
        gap = extra // 2 - (extra - extra // 2) % 2
        outer = extra
        strips += [(layer, xlo - outer, ylo - outer, xlo - gap, yhi + outer),
                   (layer, xhi + gap, ylo - outer, xhi + outer, yhi + outer),
                   (layer, xlo - gap, ylo - outer, xhi + gap, ylo - gap),
                   (layer, xlo - gap, yhi + gap, xhi + gap, yhi + outer)]
    return strips


def special_entry(net):
    out = ["    - %s" % net.name]
    for index in range(0, len(net.connections), 8):
        group = " ".join("( %s %s )" % connection for connection in net.connections[index:index + 8])
        out.append((" " if index == 0 else "\n      ") + group)
    for keyword, value in net.options:
        if keyword == "USE":
            out.append(" + USE %s" % value)
    out.append("\n")
    for layer, xlo, ylo, xhi, yhi in net.rects:
        out.append("      + RECT %s ( %d %d ) ( %d %d )\n" % (layer, xlo, ylo, xhi, yhi))
    for index, (layer, x, y, via) in enumerate(net.vias):
        out.append("      %s %s 0 ( %d %d ) %s\n" % ("+ ROUTED" if index == 0 else "NEW", layer, x, y, via))
    out.append("      ;\n")
    return "".join(out)


def hold(arguments):
    technology = Technology(arguments.tech_lef)
    design = Design(arguments.input, technology)
    routed = read_net_list(arguments.nets)
    check_listed(design, routed)
    routed = set(routed)
    lines = design.lines

    held = []
    shapes = 0
    strips = []
    for name in design.nets:
        if name in routed:
            continue
        net = design.net(name)
        strips += guard_strips(net, design.spacings)
        shapes += len(net.rects) + len(net.vias)
        held.append(special_entry(net))

    # The strips belong to a net of their own, which the route script removes
    # before its final check.
    if strips:
        if arguments.guard_net in design.nets:
            raise DefError("%s: the guard net %s exists" % (design.path, arguments.guard_net))
        guard = Net()
        guard.name = arguments.guard_net
        guard.options = [("USE", "SIGNAL")]
        guard.rects = strips
        held.append(special_entry(guard))

    specials = find_section(design.parts, "SPECIALNETS")
    nets_first, nets_last = design.nets_section[1:]
    out = []
    if specials:
        _, first, last = specials
        out += lines[:first]
        out.append("SPECIALNETS %d ;\n" % (section_count(lines[first]) + len(held)))
        out += lines[first + 1:last]
        out += held
        out += lines[last:nets_first]
    else:
        out += lines[:nets_first]
        out.append("SPECIALNETS %d ;\n" % len(held))
        out += held
        out.append("END SPECIALNETS\n")
    out.append("NETS %d ;\n" % len(routed))
    for name in design.nets:
        if name in routed:
            out.append(design.entry_text(name))
    out += lines[nets_last:]
    with open(arguments.output, "w", encoding="latin-1", newline="") as handle:
        handle.writelines(out)
    print("held %d nets as special nets with %d shapes, %d guard strips, %d nets left to route"
          % (len(design.nets) - len(routed), shapes, len(strips), len(routed)))


# SPLICE

def splice(arguments):
    technology = Technology(arguments.tech_lef)
    design = Design(arguments.input, technology)
    routed_design = Design(arguments.routed, technology)
    names = read_net_list(arguments.nets)
    check_listed(design, names)
    check_listed(routed_design, names)

    replaced = {}
    summary = []
    for name in names:
        before = design.net(name)
        after = routed_design.net(name)
        if before.header() != after.header():
            raise DefError("%s: connections or options of %s differ from the input" % (arguments.routed, name))
        if after.wiring_line is None:
            raise DefError("%s: %s has no wiring" % (arguments.routed, name))
        unknown = [via for _, _, _, via in after.vias if via not in design.via_layers]
        if unknown:
            raise DefError("%s: %s uses vias that the input lacks: %s" % (arguments.routed, name, " ".join(unknown)))
        replaced[name] = routed_design.entry_text(name)
        summary.append(wiring_summary(after, design, technology))

    out = []
    position = 0
    for name in design.nets:
        if name in replaced:
            first, last = design.nets[name]
            out += design.lines[position:first]
            out.append(replaced[name])
            position = last + 1
    out += design.lines[position:]
    with open(arguments.output, "w", encoding="latin-1", newline="") as handle:
        handle.writelines(out)

    report = format_summary(summary, design.units)
    faults = rule_spacing_faults(design, names, [routed_design.net(name) for name in names])
    report += "rule_spacing_faults %d\n" % len(faults)
    report += "".join("rule_spacing %s %s %s gap %d under %d at ( %d %d )\n" % fault for fault in faults)
    print(report, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(report)


def rule_spacing_faults(design, names, routed):
    """New wire closer to a held wire of a non-default rule than that rule's spacing."""
    faults = []
    for name, (first, last) in design.nets.items():
        if name in names:
            continue
        header = []
        for index in range(first, last + 1):
            words = design.lines[index].split()
            if "ROUTED" in words:
                header += words[:words.index("ROUTED")]
                break
            header += words
        if "NONDEFAULTRULE" not in header:
            continue
        held = design.net(name)
        for layer, rule, box in held.rule_wires:
            spacing = design.spacings[rule].get(layer, 0)
            for net in routed:
                for other_layer, xlo, ylo, xhi, yhi in net.rects:
                    if other_layer != layer:
                        continue
                    dx = max(box[0] - xhi, xlo - box[2], 0)
                    dy = max(box[1] - yhi, ylo - box[3], 0)
                    gap = (dx * dx + dy * dy) ** 0.5
                    if gap < spacing:
                        faults.append((net.name, name, layer, gap, spacing, (xlo + xhi) // 2, (ylo + yhi) // 2))
    return faults


def wiring_summary(net, design, technology):
    length = collections.Counter()
    for layer, x1, y1, x2, y2 in net.segments:
        length[layer] += abs(x2 - x1) + abs(y2 - y1)
    cuts = collections.Counter()
    for _, _, _, via in net.vias:
        cut = technology.cut_layer(design.via_layers[via])
        if cut is None:
            raise DefError("via %s has no single cut layer" % via)
        cuts[cut] += 1
    return net.name, len(net.connections), length, cuts, len(net.rects) - len(net.segments)


def format_summary(summary, units):
    lines = ["net pins wire_um layers vias patches"]
    total = 0
    layers = collections.Counter()
    cuts = collections.Counter()
    for name, pins, length, via_count, patches in summary:
        total += sum(length.values())
        layers.update(length)
        cuts.update(via_count)
        lines.append("%s %d %.3f %s %s %d" % (
            name, pins, sum(length.values()) / units,
            ",".join("%s:%.3f" % (layer, length[layer] / units) for layer in sorted(length)),
            ",".join("%s:%d" % (cut, via_count[cut]) for cut in sorted(via_count)), patches))
    lines.append("nets_routed %d" % len(summary))
    lines.append("wire_um %.3f" % (total / units))
    lines.append("wire_layers %s" % " ".join(sorted(layers)))
    lines.append("via_layers %s" % " ".join(sorted(cuts)))
    return "\n".join(lines) + "\n"


# COMPARE

def digest(lines):
    return hashlib.sha256("".join(lines).encode("latin-1")).hexdigest()[:16]


def compare(arguments):
    before = read_def(arguments.input)
    after = read_def(arguments.output)
    names = set(read_net_list(arguments.nets))
    parts_before = split_sections(before, arguments.input)
    parts_after = split_sections(after, arguments.output)
    labels_before = [part[0] or "(outside)" for part in parts_before]
    labels_after = [part[0] or "(outside)" for part in parts_after]
    if labels_before != labels_after:
        raise DefError("sections differ: %s against %s" % (labels_before, labels_after))

    faults = 0
    print("%-18s %9s %9s %-16s %-16s %s" % ("section", "lines_in", "lines_out", "sha256_in", "sha256_out", "verdict"))
    for (name, first, last), (_, first_out, last_out) in zip(parts_before, parts_after):
        text_before = before[first:last + 1]
        text_after = after[first_out:last_out + 1]
        if name != "NETS":
            same = text_before == text_after
            faults += not same
            print("%-18s %9d %9d %-16s %-16s %s" % (name or "(outside)", len(text_before), len(text_after),
                                                   digest(text_before), digest(text_after),
                                                   "identical" if same else "DIFFERS"))
            continue
        entries_before = split_entries(before, (name, first, last), arguments.input)
        entries_after = split_entries(after, (name, first_out, last_out), arguments.output)
        if list(entries_before) != list(entries_after):
            raise DefError("NETS entries differ in names or order")
        held_before, held_after, changed = [], [], []
        for net, (start, end) in entries_before.items():
            start_out, end_out = entries_after[net]
            if net in names:
                if before[start:end + 1] != after[start_out:end_out + 1]:
                    changed.append(net)
                continue
            held_before += before[start:end + 1]
            held_after += after[start_out:end_out + 1]
        same = held_before == held_after and before[first] == after[first_out] and before[last] == after[last_out]
        faults += not same
        print("%-18s %9d %9d %-16s %-16s %s" % ("NETS held", len(held_before), len(held_after),
                                               digest(held_before), digest(held_after),
                                               "identical" if same else "DIFFERS"))
        unchanged = sorted(names - set(changed))
        print("NETS rerouted: %d of %d listed changed%s" % (len(changed), len(names),
              "" if not unchanged else ", unchanged: " + " ".join(unchanged)))
    if faults:
        print("FAIL: %d parts differ outside the listed nets" % faults)
        return 1
    print("PASS: every part outside the listed nets' NETS entries is byte-identical")
    return 0


# FROZEN TABLE

def used_layers(net, design, technology):
    layers = set(layer for layer, *_ in net.rects)
    for _, _, _, via in net.vias:
        layers.update(design.via_layers[via])
    return layers


def frozen(arguments):
    technology = Technology(arguments.tech_lef)
    start = Design(arguments.start, technology)
    final = Design(arguments.final, technology)
    names = read_net_list(arguments.nets)
    changed = set()
    for name in names:
        if name in start.nets:
            changed |= used_layers(start.net(name), start, technology)
        if name not in final.nets:
            raise DefError("%s: listed net %s is missing" % (arguments.final, name))
        changed |= used_layers(final.net(name), final, technology)
    layers = [layer for layer, kind in technology.layer_type.items() if kind in ("ROUTING", "CUT")]
    held = [layer for layer in layers if layer not in changed]
    with open(arguments.output, "w") as handle:
        handle.write("# Generated by eco/rev_b/held_nets.py frozen from the layouts of cpr_top_eco and\n"
                     "# revision B: the layers that the patch's nets used before or use after are left\n"
                     "# out of layers, and every other layer is held.\n")
        handle.write("[frozen]\n")
        handle.write('start = "%s"\n' % arguments.start)
        handle.write('keep = ["ports", "pins", "pin_order", "outline", "base_layers"]\n')
        handle.write("layers = [%s]\n" % ", ".join('"%s"' % layer for layer in held))
        handle.write('reason = "metal-only revision: no cell moves, and only the layers that the '
                     'patch\'s nets use change"\n')
    print("changed layers: %s" % " ".join(layer for layer in layers if layer in changed))
    print("held layers: %s" % " ".join(held))
    return 0


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(prog="held_nets.py")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="move every unlisted net's wiring into SPECIALNETS")
    command.add_argument("tech_lef")
    command.add_argument("input")
    command.add_argument("nets")
    command.add_argument("output")
    command.add_argument("--guard-net", default="held_rule_guard")
    command = commands.add_parser("splice", help="put the listed nets' new wiring into the input DEF")
    command.add_argument("tech_lef")
    command.add_argument("input")
    command.add_argument("nets")
    command.add_argument("routed")
    command.add_argument("output")
    command.add_argument("--report")
    command = commands.add_parser("compare", help="check that only the listed nets' NETS entries differ")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("nets")
    command = commands.add_parser("frozen", help="write the frozen table that holds every layer the nets leave alone")
    command.add_argument("tech_lef")
    command.add_argument("start")
    command.add_argument("final")
    command.add_argument("nets")
    command.add_argument("output")
    arguments = parser.parse_args()
    try:
        if arguments.command == "hold":
            hold(arguments)
        elif arguments.command == "splice":
            splice(arguments)
        elif arguments.command == "frozen":
            return frozen(arguments)
        else:
            return compare(arguments)
    except DefError as error:
        print("held_nets: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
