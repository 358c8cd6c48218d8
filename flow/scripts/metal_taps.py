#!/usr/bin/env python3
"""usage: metal_taps.py NETLIST.v LAYOUT.def TAPS.tcl

Finds the nets of the released netlist that the metal revision taps, by their function,
and writes them as Tcl for the metal stage."""

import glob
import gzip
import os
import random
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*?(?:\[\d+\])?)\s*\)")
SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL", "fake", "TAP", "FILL", "DECAP")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def cell_functions():
    functions = {}
    paths = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*"))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        parts = re.split(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
        for index in range(1, len(parts), 2):
            outputs = {}
            for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?(?:\{[^{}]*\}[^{}]*?)*?function\s*:\s*\"([^\"]+)\"",
                                             parts[index + 1], re.S):
                outputs[pin] = function.replace("!", "~").replace("*", "&").replace("+", "|")
            functions[parts[index]] = outputs
    if not functions:
        sys.exit("FAIL metal_taps: no Liberty cell functions read")
    return functions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    cells = []
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        cells.append((master, clean(name), {pin: clean(net) for pin, net in PIN.findall(pins)}))
    if not cells:
        sys.exit(f"FAIL metal_taps: no cell read from {path}")
    return cells


def top_layers(path, names):
    # highest routing layer of each candidate net in the layout
    found = {}
    current = None
    with open(path) as handle:
        in_nets = False
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                current = clean(text.split()[1].replace("\\", ""))
                current = current if current in names else None
            if current:
                for layer in re.findall(r"(?:ROUTED|NEW)\s+M(\d)", text):
                    found[current] = max(found.get(current, 0), int(layer))
    return found


def simulate(cells, functions, sources, width):
    mask = (1 << width) - 1
    values = dict(sources)
    gates = []
    for master, name, pins in cells:
        if master.startswith(SEQUENTIAL) or not functions.get(master):
            continue
        for output, function in functions[master].items():
            if output not in pins:
                continue
            if function == "0":
                values[pins[output]] = 0
            elif function == "1":
                values[pins[output]] = mask
            else:
                inputs = sorted(set(re.findall(r"[A-Za-z]\w*", function)))
                gates.append((pins[output], function, [(pin, pins.get(pin)) for pin in inputs]))
    pending = gates
    while pending:
        waiting = []
        for output, function, inputs in pending:
            if output in values:
                continue
            if all(net in values for _, net in inputs):
                values[output] = eval(function, {}, {pin: values[net] for pin, net in inputs}) & mask
            else:
                waiting.append((output, function, inputs))
        if len(waiting) == len(pending):
            break
        pending = waiting
    return values


def flop_output(cells, name):
    for master, cell, pins in cells:
        if cell == name:
            return pins["QN"]
    sys.exit(f"FAIL metal_taps: no flip-flop {name}")


def matches(values, target):
    return sorted(net for net, value in values.items() if value == target)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist_path, def_path, taps_path = sys.argv[1:]
    functions = cell_functions()
    cells = read_netlist(netlist_path)
    taps = {}

    # read index: every value of the ten flip-flops
    index_width = 1 << 10
    sources = {}
    for bit in range(10):
        net = flop_output(cells, f"u_csr.read_index[{bit}]$_DFFE_PP_")
        taps[f"index_n{bit}"] = [net]
        sources[net] = sum(1 << value for value in range(index_width) if not (value >> bit) & 1)
    values = simulate(cells, functions, sources, index_width)
    taps["index_high_set"] = matches(values, sum(1 << value for value in range(index_width) if value >> 4))
    taps["index_0"] = matches(values, sum(1 << value for value in range(index_width) if value & 1))

    # write-back count: every value of its seven flip-flops
    count_width = 1 << 7
    sources = {}
    for bit in range(7):
        net = flop_output(cells, f"u_wb.count[{bit}]$_SDFF_PP0_")
        sources[net] = sum(1 << value for value in range(count_width) if not (value >> bit) & 1)
    values = simulate(cells, functions, sources, count_width)
    taps["writeback_full"] = matches(values, 1 << 64)

    # the tracker's live count: every value of its eight bits, top bit of the count of 16
    count_width = 1 << 8
    sources = {}
    for bit in range(8):
        net = flop_output(cells, f"u_tracker.live_count[{bit}]$_SDFF_PP0_")
        sources[net] = sum(1 << value for value in range(count_width) if not (value >> bit) & 1)
    values = simulate(cells, functions, sources, count_width)
    full = sum(1 << value for value in range(count_width) if (value >> 4) & 1)
    taps["tracker_full"] = matches(values, full)
    taps["tracker_not_full"] = matches(values, ((1 << count_width) - 1) ^ full)

    # read multiplexer outputs at the read data flip-flops
    for bit in (2, 3, 24):
        for master, cell, pins in cells:
            if cell == f"u_csr.csr_rdata[{bit}]$_DFF_P_":
                taps[f"read_data_{bit}"] = [pins["D"]]
    candidates = {net for nets in taps.values() for net in nets}
    layers = top_layers(def_path, candidates)


    # the tracker's full term in the polarity whose net has the lower wiring
    polarities = [(layers.get(net, 9), key) for key in ("tracker_full", "tracker_not_full") for net in taps[key]]
    if polarities:
        dropped = "tracker_not_full" if min(polarities)[1] == "tracker_full" else "tracker_full"
        del taps[dropped]

    lines = []
    failed = False
    for key in sorted(taps):
        nets = taps[key]
        if not nets:
            print(f"FAIL metal_taps: no net holds {key}")
            failed = True
            continue
        # the lowest wiring first, so that the change leaves the upper layers alone
        chosen = min(nets, key=lambda net: (layers.get(net, 0), net))
        print(f"tap {key}: {chosen} (top layer M{layers.get(chosen, 0)}; {len(nets)} candidates)")
        lines.append(f"set metal_tap({key}) {{{chosen}}}")
    if failed:
        sys.exit(1)
    with open(taps_path, "w") as handle:
        handle.write("# written by flow/scripts/metal_taps.py\n" + "\n".join(lines) + "\n")
    print(f"PASS metal_taps: {len(lines)} taps found by function")


if __name__ == "__main__":
    main()
