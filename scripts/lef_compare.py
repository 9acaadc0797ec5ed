import re
import sys

OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY")
LISTED = 20
NUMBER = r"-?\d+(?:\.\d+)?"
RECT = re.compile(r"RECT(?: %s){4} ;$" % NUMBER)


class LefError(Exception):
    pass


# PARSER
# Every statement inside the macro must stand on a line of its own, as the hand-off writes it.
# Anything else stops the comparison, because a skipped line could hide a real change.
def read_macro(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")

    macro = None
    state = "outside"
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        statement = " ".join(words)
        keyword = words[0]
        simple = len(words) == 3 and words[2] == ";"
        unknown = LefError(f"{path} line {number}: not understood: {statement}")

        if state == "outside":
            if keyword != "MACRO":
                continue
            if len(words) != 2:
                raise unknown
            if macro:
                raise LefError(f"{path} line {number}: a second MACRO {words[1]}")
            macro = {"name": words[1], "outline": {}, "pins": {}, "obstructions": set()}
            state = "macro"

        elif state == "macro":
            if keyword in OUTLINE and len(words) > 2 and words[-1] == ";":
                if keyword in macro["outline"]:
                    raise LefError(f"{path} line {number}: {keyword} given twice")
                macro["outline"][keyword] = " ".join(words[1:-1])
            elif keyword == "PIN" and len(words) == 2:
                pin_name = words[1]
                if pin_name in macro["pins"]:
                    raise LefError(f"{path} line {number}: pin {pin_name} given twice")
                pin = macro["pins"][pin_name] = {"DIRECTION": None, "USE": None, "shapes": set()}
                state = "pin"
            elif statement == "OBS":
                shapes, layer, state = macro["obstructions"], None, "obs"
            elif statement == "END " + macro["name"]:
                state = "outside"
            else:
                raise unknown

        elif state == "pin":
            if keyword in ("DIRECTION", "USE") and simple:
                pin[keyword] = words[1]
            elif statement == "PORT":
                shapes, layer, state = pin["shapes"], None, "port"
            elif statement == "END " + pin_name:
                if not pin["shapes"]:
                    raise LefError(f"{path}: pin {pin_name} has no port shape")
                state = "macro"
            else:
                raise unknown

        elif state in ("port", "obs"):
            if keyword == "LAYER" and simple:
                layer = words[1]
            elif RECT.match(statement) and layer:
                shapes.add((layer, " ".join(words[1:5])))
            elif statement == "END":
                state = "pin" if state == "port" else "macro"
            else:
                raise unknown

    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if state != "outside":
        raise LefError(f"{path}: MACRO {macro['name']} has no END")
    missing = [keyword for keyword in OUTLINE if keyword not in macro["outline"]]
    if missing:
        raise LefError(f"{path}: MACRO {macro['name']} has no {' or '.join(missing)}")
    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {macro['name']} has no pins")
    return macro


# COMPARISON
def by_place(shape):
    layer, rect = shape
    return layer, [float(value) for value in rect.split()]


def shape_differences(label, reference, candidate):
    lines = []
    for side, shapes in (("reference", reference - candidate), ("candidate", candidate - reference)):
        lines += [f"{label}: {layer} RECT {rect} only in the {side}" for layer, rect in sorted(shapes, key=by_place)]
    return lines


def compare(reference, candidate):
    outline, pins, shapes = [], [], []
    if reference["name"] != candidate["name"]:
        outline.append(f"MACRO name: {reference['name']} in the reference, {candidate['name']} in the candidate")
    for keyword in OUTLINE:
        ours, theirs = reference["outline"][keyword], candidate["outline"][keyword]
        if ours != theirs:
            outline.append(f"{keyword}: {ours} in the reference, {theirs} in the candidate")

    for name in sorted(reference["pins"].keys() | candidate["pins"].keys()):
        ours, theirs = reference["pins"].get(name), candidate["pins"].get(name)
        if theirs is None or ours is None:
            pins.append(f"pin {name}: only in the {'reference' if theirs is None else 'candidate'}")
            continue
        for keyword in ("DIRECTION", "USE"):
            if ours[keyword] != theirs[keyword]:
                pins.append(f"pin {name}: {keyword} {ours[keyword]} in the reference, "
                            f"{theirs[keyword]} in the candidate")
        shapes += shape_differences(f"pin {name}", ours["shapes"], theirs["shapes"])

    obstructions = shape_differences("OBS", reference["obstructions"], candidate["obstructions"])
    return {"outline": outline, "pin": pins, "pin shape": shapes, "obstruction": obstructions}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py REFERENCE CANDIDATE")
    try:
        reference, candidate = read_macro(sys.argv[1]), read_macro(sys.argv[2])
    except LefError as error:
        print(f"FAIL LEF abstract: {error}")
        sys.exit(1)

    differences = compare(reference, candidate)
    total = 0
    for kind, lines in differences.items():
        for line in lines[:LISTED]:
            print(line)
        if len(lines) > LISTED:
            print(f"... {len(lines) - LISTED} more {kind} differences, {len(lines)} in all")
        total += len(lines)

    if total:
        print(f"FAIL LEF abstract: {total} difference{'' if total == 1 else 's'}")
        sys.exit(1)
    print(f"PASS LEF abstract: {len(reference['pins'])} pins, "
          f"{len(reference['obstructions'])} obstruction rectangles equal")


if __name__ == "__main__":
    main()
