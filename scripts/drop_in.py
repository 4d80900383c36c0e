#!/usr/bin/env python3
import sys
from collections import Counter

# LEF READER

# Blocks that END closes with their name, with their keyword again, or alone.
NAMED_BLOCKS = {"MACRO", "PIN"}
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}
BLOCKS = NAMED_BLOCKS | KEYWORD_BLOCKS | {"PORT", "OBS"}


class Unreadable(Exception):
    pass


def tokens(path):
    with open(path) as file:
        for line in file:
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                yield word


def coordinates(words, scale, path):
    try:
        return tuple(round(float(word) * scale) for word in words)
    except ValueError:
        raise Unreadable(f"{path}: coordinates {' '.join(words)} are not numbers") from None


def read_abstract(path):
    scale = 1000
    macros = []
    stack = []
    layer = None
    words = iter(tokens(path))
    for word in words:
        if word in BLOCKS:
            name = next(words, None) if word in NAMED_BLOCKS else None
            stack.append((word, name))
            if word == "MACRO":
                macros.append({"name": name, "size": None, "pins": {}, "obstructions": set()})
            elif word == "PIN":
                if not stack[:-1] or stack[-2][0] != "MACRO":
                    raise Unreadable(f"{path}: pin {name} outside a macro")
                macros[-1]["pins"][name] = {"direction": None, "use": None, "shapes": Counter()}
            layer = None
            continue
        if word == "END":
            if not stack:
                if next(words, None) != "LIBRARY":
                    raise Unreadable(f"{path}: END with no open block")
                break
            block, name = stack.pop()
            closing = block if block in KEYWORD_BLOCKS else name
            if closing is not None and next(words, None) != closing:
                raise Unreadable(f"{path}: {block} {name or ''} is not closed by END {closing}")
            continue

        statement = [word]
        for word in words:
            if word == ";":
                break
            statement.append(word)
        else:
            raise Unreadable(f"{path}: statement {' '.join(statement[:4])} has no ';'")
        context = stack[-1][0] if stack else None
        keyword = statement[0]

        if context == "UNITS" and statement[:2] == ["DATABASE", "MICRONS"]:
            scale = int(statement[2])
        elif context == "MACRO" and keyword == "SIZE":
            if len(statement) != 4 or statement[2] != "BY":
                raise Unreadable(f"{path}: SIZE {' '.join(statement[1:])} is not 'W BY H'")
            macros[-1]["size"] = coordinates(statement[1::2], scale, path)
        elif context == "PIN" and keyword in ("DIRECTION", "USE"):
            macros[-1]["pins"][stack[-1][1]][keyword.lower()] = statement[1]
        elif context in ("PORT", "OBS") and keyword == "LAYER":
            layer = statement[1]
            if context == "OBS":
                macros[-1]["obstructions"].add(layer)
        elif context == "PORT" and keyword in ("RECT", "POLYGON", "VIA"):
            pin = macros[-1]["pins"][stack[-2][1]]
            numbers = statement[3:] if statement[1] == "MASK" else statement[1:]
            if keyword == "VIA":
                pin["shapes"][("VIA", numbers[-1], coordinates(numbers[:-1], scale, path))] += 1
            elif layer is None:
                raise Unreadable(f"{path}: {keyword} of pin {stack[-2][1]} before any LAYER")
            else:
                pin["shapes"][(layer, keyword, coordinates(numbers, scale, path))] += 1

    if stack:
        raise Unreadable(f"{path}: {stack[-1][0]} {stack[-1][1] or ''} is never closed")
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, not one")
    macro = macros[0]
    if macro["size"] is None or not macro["pins"]:
        raise Unreadable(f"{path}: macro {macro['name']} has no SIZE or no pins")
    return macro, scale


# COMPARISON

def shape_text(shape, scale):
    layer, kind, numbers = shape
    return f"{layer} {' '.join(f'{n / scale:g}' for n in numbers)}"


def compare(reference, block, scale):
    findings = []
    if reference["size"] != block["size"]:
        findings.append(("size", "%g x %g um against %g x %g um" % (
            *(n / scale for n in block["size"]), *(n / scale for n in reference["size"]))))

    for name in sorted(reference["pins"].keys() - block["pins"].keys()):
        findings.append(("pin", f"{name} is missing"))
    for name in sorted(block["pins"].keys() - reference["pins"].keys()):
        findings.append(("pin", f"{name} is not in the reference"))

    for name in sorted(reference["pins"].keys() & block["pins"].keys()):
        ours, theirs = block["pins"][name], reference["pins"][name]
        for item in ("direction", "use"):
            if ours[item] != theirs[item]:
                findings.append((item, f"{name} is {ours[item]}, not {theirs[item]}"))
        if ours["shapes"] != theirs["shapes"]:
            extra = sorted((ours["shapes"] - theirs["shapes"]).elements())
            lacking = sorted((theirs["shapes"] - ours["shapes"]).elements())
            if len(extra) == 1 and len(lacking) == 1:
                text = f"{name} at {shape_text(extra[0], scale)}, not {shape_text(lacking[0], scale)}"
            else:
                text = f"{name} has {len(extra)} shapes of its own and lacks {len(lacking)} of the reference's"
                shown = extra[:1] or lacking[:1]
                text += f", such as {shape_text(shown[0], scale)}"
            findings.append(("pin-place", text))

    for layers, side in ((block["obstructions"] - reference["obstructions"], "only here"),
                         (reference["obstructions"] - block["obstructions"], "only in the reference")):
        if layers:
            findings.append(("obstruction", f"layers {', '.join(sorted(layers))} {side}"))
    return findings


# VERDICT

def main(argv):
    if len(argv) != 3:
        print("usage: drop_in.py REFERENCE_LEF LEF")
        print("FAIL drop-in: wrong arguments")
        return 2
    reference_path, block_path = argv[1:]
    abstracts = []
    for path in (reference_path, block_path):
        try:
            abstracts.append(read_abstract(path))
        except (OSError, UnicodeDecodeError, Unreadable) as problem:
            print(f"FAIL drop-in: cannot read the abstracts ({problem})")
            return 1
        except (ValueError, IndexError) as problem:
            print(f"FAIL drop-in: cannot read the abstracts ({path}: {problem})")
            return 1
    (reference, reference_scale), (block, block_scale) = abstracts
    if reference_scale != block_scale:
        print(f"FAIL drop-in: {block_scale} units a micron in {block_path}, {reference_scale} in {reference_path}")
        return 1

    findings = compare(reference, block, block_scale)
    for kind, text in findings:
        print(f"FAIL {kind}: {text}")

    pins = len(reference["pins"])
    shapes = sum(sum(pin["shapes"].values()) for pin in reference["pins"].values())
    layers = len(reference["obstructions"])
    if findings:
        kinds = Counter(kind for kind, text in findings)
        counts = ", ".join(f"{kinds[kind]} {kind}" for kind in sorted(kinds))
        print(f"FAIL drop-in: {len(findings)} finding{'s' if len(findings) > 1 else ''} ({counts}) in {block_path} "
              f"against {reference_path}, {pins} pins")
        return 1
    print(f"PASS drop-in: {block_path} as {reference_path}: {pins} pins with {shapes} shapes, "
          f"size and {layers} obstruction layers")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
