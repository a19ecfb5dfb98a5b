import argparse
import glob
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, model_outputs, reconnect  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HAND_MODELS = [
    *sorted(glob.glob(os.path.join(ROOT, "tests/models/ICGx*_ASAP7_75t_L.sv"))),
    os.path.join(ROOT, "tb/models/fakeram_256x128.sv"),
]
BENCH = os.path.join(ROOT, "tests/scan_flush_tb.sv")
CHAINS = 8
PREAMBLE = "00110101"
MARGIN = 64

results = {"passed": 0, "failed": 0}


def verdict(ok, name, detail):
    results["passed" if ok else "failed"] += 1
    print(f"{'pass' if ok else 'FAIL'} {name}: {detail}", flush=True)


def abort(name, detail):
    verdict(False, name, detail)
    print(f"scan-flush: {results['passed']} passed, {results['failed']} failed")
    sys.exit(1)


# CHAIN TRACE
# Walks back from scan_out through the QN to SI links and any buffers or
# inverters between them.
def trace_chain(netlist, chain):
    net = netlist.resolve(f"scan_out[{chain}]")
    flops = []
    inversions = 0
    visited = set()
    while True:
        driver = netlist.driver(net)
        if driver is None:
            return flops[::-1], inversions, f"net {net} has no driver"
        name, pin = driver
        if name == "port":
            if pin == f"scan_in[{chain}]":
                return flops[::-1], inversions, None
            return flops[::-1], inversions, f"reaches port {pin}"
        if name in visited:
            return flops[::-1], inversions, f"loops at {name}"
        visited.add(name)
        master, pins = netlist.instances[name]
        if pin == "QN" and "SI" in pins:
            flops.append(name)
            inversions += 1
            net = netlist.pin_net(name, "SI")
        elif master.startswith(("BUF", "HB")):
            net = netlist.pin_net(name, "A")
        elif master.startswith("INV"):
            inversions += 1
            net = netlist.pin_net(name, "A")
        else:
            return flops[::-1], inversions, f"{name} ({master}) drives the chain"
        if net is None:
            return flops[::-1], inversions, f"{name} has an open input"


# FAULTS
# Planted in a copy of the netlist, in the middle flop of a chain: SI moved
# onto an undriven net (the trace and the shift both break), or SE tied low
# (the trace holds and only the shift breaks).
def plant_faults(netlist, cut_chain, enable_chain, path):
    text = netlist.text
    for chain, pin, net in ((cut_chain, "SI", "scan_cut"), (enable_chain, "SE", "1'b0")):
        if chain is None:
            continue
        flops, _, problem = trace_chain(netlist, chain)
        if problem or len(flops) < 3:
            abort("fault", f"chain {chain} cannot take a fault: {problem or 'too short'}")
        victim = flops[len(flops) // 2]
        text = reconnect(text, victim, pin, net)
        print(f"fault: {pin} of {victim}, flop {len(flops) // 2 + 1} of chain {chain}, on {net}")
    text = text.replace("\n wire ", "\n wire scan_cut;\n wire ", 1)
    with open(path, "w") as handle:
        handle.write(text)
    return path


# SIMULATION
def simulate(netlist_path, models, work, cycles, patterns, jobs):
    pattern_file = os.path.join(work, "patterns.hex")
    trace_file = os.path.join(work, "scan_out.hex")
    with open(pattern_file, "w") as handle:
        for n in range(cycles):
            word = sum(int(patterns[c][n]) << c for c in range(CHAINS))
            handle.write(f"{word:02x}\n")

    build = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
        "-Wno-MULTIDRIVEN", "-Wno-PINMISSING", "--top-module", "scan_flush_tb", "--Mdir", os.path.join(work, "obj"),
        "-o", "flush", "-j", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
        *models, netlist_path, BENCH,
    ]
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            abort("shift/build", f"verilator failed, see {log.name}")
    run = [os.path.join(work, "obj", "flush"), f"+cycles={cycles}", f"+patterns={pattern_file}", f"+trace={trace_file}"]
    with open(os.path.join(work, "run.log"), "w") as log:
        if subprocess.run(run, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            abort("shift/run", f"the simulation stopped, see {log.name}")

    with open(trace_file) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    if len(words) != cycles:
        abort("shift/run", f"the simulation wrote {len(words)} of {cycles} cycles")
    return ["".join(str((word >> c) & 1) for word in words) for c in range(CHAINS)]


# The lag and polarity at which scan_out repeats scan_in, found from the
# waveform alone, so the trace and the simulation check each other.
def measure(sent, seen):
    inverted = sent.translate(str.maketrans("01", "10"))
    for lag in range(len(sent) - MARGIN + 1):
        if seen[lag:] == sent[:len(sent) - lag]:
            return lag, 0
        if seen[lag:] == inverted[:len(sent) - lag]:
            return lag, 1
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="cell models written from Liberty")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cut-link", type=int, metavar="CHAIN", help="fault: leave one SI of this chain undriven")
    parser.add_argument("--tie-enable", type=int, metavar="CHAIN", help="fault: tie one SE of this chain low")
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    models = [args.models, *HAND_MODELS]
    outputs = model_outputs(models)
    netlist_path = args.netlist
    try:
        netlist = Netlist(netlist_path)
    except (OSError, ValueError) as error:
        abort("netlist", str(error))
    netlist.connect(outputs)
    if args.cut_link is not None or args.tie_enable is not None:
        netlist_path = plant_faults(netlist, args.cut_link, args.tie_enable, os.path.join(args.work, "faulty.v"))
        netlist = Netlist(netlist_path)
        netlist.connect(outputs)
    stub_file = os.path.join(args.work, "stubs.v")
    try:
        netlist.write_stubs(stub_file)
    except ValueError as error:
        abort("models", str(error))

    # TRACE
    traces = []
    chained = set()
    for chain in range(CHAINS):
        flops, inversions, problem = trace_chain(netlist, chain)
        traces.append((len(flops), inversions % 2) if problem is None else None)
        chained.update(flops)
        if problem is None:
            detail = f"{len(flops)} flops from scan_in[{chain}], {inversions} inverting links"
        else:
            detail = f"broken after {len(flops)} flops back from scan_out[{chain}]: {problem}"
        verdict(problem is None, f"trace/chain{chain}", detail)
    scan_flops = {name for name, (_, pins) in netlist.instances.items() if "SI" in pins}
    verdict(chained == scan_flops, "trace/coverage", f"{len(chained & scan_flops)} of {len(scan_flops)} scan flops on a chain")

    # SHIFT
    known = [trace[0] for trace in traces if trace]
    cycles = 2 * (max(known) if known else len(scan_flops)) + MARGIN
    patterns = []
    for chain in range(CHAINS):
        generator = random.Random(chain)
        tail = "".join(generator.choice("01") for _ in range(cycles - len(PREAMBLE)))
        patterns.append(PREAMBLE + tail)
    print(f"shifting {cycles} cycles at 10 ns, scan_en high", flush=True)
    seen = simulate(netlist_path, [*models, stub_file], args.work, cycles, patterns, args.jobs)

    for chain in range(CHAINS):
        lag, polarity = measure(patterns[chain], seen[chain])
        name = f"shift/chain{chain}"
        if lag is None:
            verdict(False, name, "scan_out never repeats the pattern shifted in")
            continue
        detail = f"pattern out after {lag} cycles, {'inverted' if polarity else 'true'}, {cycles - lag} bits compared"
        if traces[chain] is None:
            verdict(False, name, detail + ", but the chain has no trace to compare")
        elif traces[chain] != (lag, polarity):
            length, parity = traces[chain]
            verdict(False, name, detail + f", trace gives {length} flops, {'inverted' if parity else 'true'}")
        else:
            verdict(True, name, detail)

    print(f"scan-flush: {results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
