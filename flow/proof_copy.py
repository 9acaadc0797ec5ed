"""Proof copies of a netlist for the gate-to-gate equivalence proof of an ECO.

    proof_copy.py functional SYNTH.v OUT.v   takes the scan_out port off a synthesis netlist, whose tie cells
                                             then drive nothing, as in the routed netlist's functional copy
    proof_copy.py scan-free NETLIST.v OUT.v  adds the input scan_free and joins every scan data pin (SI) to it

The copy must keep every instance, and change no line but the port list, the scan_out declaration, and the
tie cells' or scan flops' pins."""

import re
import sys

INSTANCE = re.compile(r"^ *[A-Za-z]\w* +\S+ *\(", re.M)


def fail(message):
    print(f"proof_copy: {message}")
    sys.exit(1)


def functional(text):
    width = re.search(r"\n *output \[(\d+):0\] scan_out;", text)
    if not width:
        fail("no scan_out port")
    text, header = re.subn(r"(module wasat_voq *\([^;]*?)\bscan_out, *", r"\1", text, count=1)
    text, declaration = re.subn(r"\n *output \[\d+:0\] scan_out;", "", text, count=1)
    text, ties = re.subn(r"\.L\(scan_out\[\d+\]\)", ".L()", text)
    if header != 1 or declaration != 1 or ties != int(width.group(1)) + 1 or "scan_out" in text:
        fail(f"scan_out not taken off cleanly (port list {header}, declaration {declaration}, tie cells {ties})")
    return text, f"scan_out taken off, its {ties} tie cells left driving nothing"


def scan_free(text):
    flops = len(re.findall(r"^ *SDFH\w+ ", text, re.M))
    text, pins = re.subn(r"\.SI\([^()]*\)", ".SI(scan_free)", text)
    if pins != flops:
        fail(f"{pins} scan data pins joined, but the netlist has {flops} scan flops")
    header = re.search(r"module wasat_voq *\(", text)
    first_input = re.search(r"\n *input ", text)
    if not header or not first_input:
        fail("no module wasat_voq with inputs")
    text = text[:first_input.start() + 1] + "  input scan_free;\n" + text[first_input.start() + 1:]
    text = text[:header.end()] + "scan_free, " + text[header.end():]
    return text, f"input scan_free added, {pins} scan data pins joined to it"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("functional", "scan-free"):
        fail("usage: proof_copy.py functional|scan-free IN.v OUT.v")
    kind, source, target = sys.argv[1:]
    original = open(source).read()
    copy, summary = (functional if kind == "functional" else scan_free)(original)
    if len(INSTANCE.findall(copy)) != len(INSTANCE.findall(original)):
        fail(f"{target} does not keep every instance of {source}")
    open(target, "w").write(copy)
    print(f"Proof copy {target}: {summary}")


main()
