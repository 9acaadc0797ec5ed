import argparse
import collections
import math
import re
import sys


def read_port_slacks(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            name, direction, setup, hold = line.rstrip("\n").split("\t")
            number = lambda text: None if text in ("INF", "-INF", "") else float(text)
            slacks[name] = (direction, number(setup), number(hold))
    return slacks


def sdc_commands(path):
    with open(path) as file:
        text = re.sub(r"\\\n\s*", " ", file.read())
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def names_in(text, kind):
    return re.findall(r"\[get_%s \{([^}]*)\}\]" % kind, text)


def read_signoff(folder):
    """Sign-off's clocked port slacks in ps by (port, side), with the rows that a bound sets apart."""
    ports, clock_of, rows = {}, {}, []
    with open(folder + "/sta.tsv") as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                name, direction, tied, constant, clock = fields[1:6]
                ports[name] = (direction, constant == "1" or tied == "1", clock == "1")
            elif fields[0] == "sink":
                clock_of[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "slack":
                rows.append(fields[1:7])

    port_clock, bound_ports, bound_pairs = {}, set(), set()
    for command in sdc_commands(folder + "/effective.sdc"):
        words = command.split()
        if words[0] in ("set_input_delay", "set_output_delay"):
            clocks = names_in(command, "clocks")
            for port in names_in(command, "ports"):
                port_clock[port] = clocks[0] if clocks else None
        elif words[0] == "set_max_delay" and "-ignore_clock_latency" in words:
            start, _, end = command.partition("-to")
            if "-from" not in command:
                continue
            bound_ports.update(names_in(start, "ports"))
            for source in names_in(start, "clocks"):
                for target in names_in(end, "clocks") or [None]:
                    bound_pairs.add((source, target))

    def crosses(source, target):
        return (source, target) in bound_pairs or (source, None) in bound_pairs

    clocked, bound = {}, {}
    for side, role, at_port, slack, end, start in rows:
        if at_port == "1":
            port = end
            register_clock = clock_of.get(start.rsplit("/", 1)[0])
            is_bound = crosses(register_clock, port_clock.get(port))
        elif ports.get(start, ("",))[0] == "input":
            port = start
            register_clock = clock_of.get(end.rsplit("/", 1)[0])
            is_bound = port in bound_ports or crosses(port_clock.get(port), register_clock)
        else:
            continue
        table = bound if is_bound else clocked
        key = (port, side)
        table[key] = min(table.get(key, math.inf), float(slack) * 1000)
    return ports, clocked, bound


def interface(port, direction):
    base = re.sub(r"\[\d+\]$", "", port)
    return (base.rsplit("_", 1)[0] if "_" in base else base), direction


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def slacks(args):
    failures = []
    lines = []
    for corner, signoff, model_path, block_path in zip(args.corners, args.signoff, args.model, args.block):
        ports, clocked, bound = read_signoff(signoff)
        model = read_port_slacks(model_path)
        block = read_port_slacks(block_path)

        # COVERAGE
        # A port that the block times must be timed through the model too.
        for port, (direction, fixed, is_clock) in sorted(ports.items()):
            if fixed or is_clock or direction not in ("input", "output"):
                continue
            if port not in model:
                failures.append(f"{corner}: {port} is not a pin of the model")
                continue
            for column, side in ((1, "setup"), (2, "hold")):
                expected = block.get(port, (None, None, None))[column] is not None
                expected |= (port, "max" if side == "setup" else "min") in clocked
                if expected and model[port][column] is None:
                    failures.append(f"{corner}: {port} has no {side} path through the model")

        # BY INTERFACE
        groups = collections.defaultdict(lambda: collections.defaultdict(list))
        for port, (direction, fixed, is_clock) in ports.items():
            if fixed or is_clock or direction not in ("input", "output"):
                continue
            values = groups[interface(port, direction)]
            values["model setup"].append(model.get(port, (None, None, None))[1])
            values["model hold"].append(model.get(port, (None, None, None))[2])
            for column, side in ((1, "setup"), (2, "hold")):
                theirs = clocked.get((port, "max" if side == "setup" else "min"))
                own = block.get(port, (None, None, None))[column]
                # Sign-off lists the worst path of each endpoint, so an input's own worst path can be
                # missing there. The block's own slack of the input then stands in.
                if direction == "input" and own is not None and (theirs is None or own < theirs - 0.05):
                    values["block " + side].append(own)
                    theirs = own
                values["signoff " + side].append(theirs)
            values["bound"].append(bound.get((port, "max")))

        lines.append(f"{args.mode} mode at {corner}: worst port slack in ps, model against sign-off")
        lines.append("")
        header = ("Interface", "Dir", "Setup model", "Setup sign-off", "Diff", "Hold model", "Hold sign-off", "Diff",
                  "Bound sign-off")
        rows = [header]
        for (name, direction), values in sorted(groups.items()):
            row = [name + "_*", direction[:3]]
            for side in ("setup", "hold"):
                mine, theirs = worst(values["model " + side]), worst(values["signoff " + side])
                marked = theirs is not None and theirs in values["block " + side]
                row += ["-" if mine is None else f"{mine:.1f}",
                        "-" if theirs is None else f"{theirs:.1f}" + ("*" if marked else " ")]
                if mine is None or theirs is None:
                    row.append("-")
                    continue
                difference = mine - theirs
                row.append(f"{difference:+.1f}")
                if abs(difference) > args.tolerance:
                    failures.append(f"{corner}: {name}_* ({direction}) {side} slack {mine:.1f} ps on the model "
                                    f"and {theirs:.1f} ps at sign-off, {difference:+.1f} ps apart")
            bound_slack = worst(values["bound"])
            row.append("-" if bound_slack is None else f"{bound_slack:.1f}")
            rows.append(row)
        widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
        for row in rows:
            lines.append("  ".join(cell.ljust(width) if index < 2 else cell.rjust(width)
                                   for index, (cell, width) in enumerate(zip(row, widths))))
        lines.append("")

    lines.append(f"Tolerance {args.tolerance:g} ps. Bound: slack of the paths that a set_max_delay "
                 "-ignore_clock_latency bounds, which the model can't carry. *: the block's own slack of an input "
                 "whose worst path sign-off does not list, as another start is worse at its endpoint.")
    for failure in failures:
        lines.append("FAIL " + failure)
    lines.append(f"Model check, {args.mode} mode: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


def rtl_ports(paths, top):
    for path in paths:
        with open(path) as file:
            text = re.sub(r"//[^\n]*", "", file.read())
        header = re.search(r"\bmodule\s+%s\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);" % re.escape(top), text, re.S)
        if header:
            break
    else:
        raise SystemExit(f"no module {top} in {' '.join(paths)}")
    found = {}
    for direction, rest in re.findall(r"\b(input|output|inout)\b([^,]*)", header.group(1)):
        widths = re.search(r"\[(\d+)\s*:\s*(\d+)\]", rest)
        found[rest.split()[-1]] = (direction, abs(int(widths.group(1)) - int(widths.group(2))) + 1 if widths else 1)
    return found


def pins(args):
    expected = rtl_ports(args.rtl, args.top)
    failures = []
    with open(args.lib) as file:
        liberty = file.read()
    cell = liberty[liberty.index('cell ("%s")' % args.top):]
    buses = dict(re.findall(r'type \("([^"]+)"\) \{[^}]*?bit_width : (\d+)', liberty))
    found = {}
    for kind, name in re.findall(r'^\s*(pin|bus)\s*\("([^"]+)"\)', cell, re.M):
        if "[" in name:
            continue
        found[name] = int(buses.get(name, 1)) if kind == "bus" else 1
    with open(args.lef) as file:
        lef = set(re.findall(r"^\s*PIN (\S+)", file.read(), re.M))
    for name, (direction, width) in sorted(expected.items()):
        if found.get(name) != width:
            failures.append(f"{args.lib}: {name} is {found.get(name, 'missing')} bits wide, the RTL's {width}")
        bits = {name} if width == 1 else {f"{name}[{bit}]" for bit in range(width)}
        if not bits <= lef:
            failures.append(f"{args.lef}: {name} lacks {len(bits - lef)} of its {width} pins")
    for name in sorted(set(found) - set(expected)):
        failures.append(f"{args.lib}: {name} is no port of the RTL's {args.top}")
    for failure in failures:
        print("FAIL " + failure)
    print(f"Pin names of {args.lib} and {args.lef}: " + ("FAIL" if failures else f"PASS, {len(expected)} ports"))
    return 1 if failures else 0


def drop_arc(args):
    with open(args.lib) as file:
        text = file.read()
    for match in re.finditer(r'pin\("([^"]+)"\) \{', text):
        following = text.find('pin("', match.end())
        body = text[match.end():following if following > 0 else len(text)]
        check = body.find("timing_type : setup_rising;")
        if check < 0:
            continue
        start = match.end() + body.rfind("timing() {", 0, check)
        depth, end = 0, start
        while True:
            character = text[end]
            end += 1
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
        with open(args.out, "w") as file:
            file.write(text[:start] + text[end:])
        print(match.group(1))
        return 0
    raise SystemExit(f"no setup arc in {args.lib}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
timing = commands.add_parser("slacks")
timing.add_argument("--mode", required=True)
timing.add_argument("--corners", nargs="+", required=True)
timing.add_argument("--signoff", nargs="+", required=True)
timing.add_argument("--model", nargs="+", required=True)
timing.add_argument("--block", nargs="+", required=True)
timing.add_argument("--tolerance", type=float, required=True)
timing.add_argument("--out", required=True)
names = commands.add_parser("pins")
names.add_argument("--rtl", nargs="+", required=True)
names.add_argument("--top", required=True)
names.add_argument("--lib", required=True)
names.add_argument("--lef", required=True)
broken = commands.add_parser("drop-arc")
broken.add_argument("--lib", required=True)
broken.add_argument("--out", required=True)
arguments = parser.parse_args()
sys.exit({"slacks": slacks, "pins": pins, "drop-arc": drop_arc}[arguments.command](arguments))
