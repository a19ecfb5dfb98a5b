import argparse
import glob
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, model_outputs, reconnect  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HAND_MODELS = [
    *sorted(glob.glob(os.path.join(ROOT, "tests/models/ICGx*_ASAP7_75t_L.sv"))),
    os.path.join(ROOT, "tb/models/fakeram_256x128.sv"),
]
BENCH = os.path.join(ROOT, "tests/xcheck_tb.sv")


def abort(detail):
    print(f"FAIL run: {detail}")
    print("xcheck: 0 passed, 1 failed")
    sys.exit(1)


# Flops whose D pin the net reaches through buffers and inverters alone.
def flops_behind(netlist, net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[name]
            if pin == "D" and "CLK" in pins:
                found.append(name)
            elif pin == "A" and master.startswith(("BUF", "HB", "INV")):
                pending.append(netlist.pin_net(name, "Y"))
    return found


# FAULT
# The second stage of the pin's synchronizer loses its output in a copy, so
# the synchronized reset is left undriven.
def cut_reset(netlist, port, path):
    first = flops_behind(netlist, port)
    if len(first) != 1:
        abort(f"{port} reaches {len(first)} flops, expected one synchronizer stage")
    second = flops_behind(netlist, netlist.pin_net(first[0], "QN"))
    if len(second) != 1:
        abort(f"the first stage {first[0]} feeds {len(second)} flops, expected one")
    text = reconnect(netlist.text, second[0], "QN", "reset_cut")
    text = text.replace("\n wire ", "\n wire reset_cut;\n wire ", 1)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"fault: output of {second[0]}, the second stage behind {port}, left undriven")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="cell models written from Liberty")
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default=BENCH, help="four-state bench")
    parser.add_argument("--cut-reset", choices=["rst_n", "reg_rst_n"], help="fault: leave this synchronized reset undriven")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    models = [args.models, *HAND_MODELS]
    outputs = model_outputs(models)
    netlist_path = args.netlist
    try:
        netlist = Netlist(netlist_path)
    except (OSError, ValueError) as error:
        abort(str(error))
    netlist.connect(outputs)
    if args.cut_reset:
        netlist_path = cut_reset(netlist, args.cut_reset, os.path.join(args.work, "faulty.v"))
    stub_file = os.path.join(args.work, "stubs.v")
    try:
        netlist.write_stubs(stub_file)
    except ValueError as error:
        abort(str(error))

    # BUILD AND RUN
    simulator = os.path.join(args.work, "xcheck.vvp")
    build = ["iverilog", "-g2012", "-o", simulator, "-s", "xcheck_tb", *models, stub_file, netlist_path, args.bench]
    with open(os.path.join(args.work, "build.log"), "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            abort(f"iverilog failed, see {log.name}")
    run = subprocess.run(["vvp", "-n", simulator], capture_output=True, text=True)
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)

    passed = failed = 0
    for line in run.stdout.splitlines():
        if line.startswith("pass "):
            passed += 1
            print(line)
        elif line.startswith("FAIL "):
            failed += 1
            print(line)
    if run.returncode != 0 or passed + failed == 0:
        print(f"FAIL run: vvp exited with {run.returncode}, see {args.work}/run.log")
        failed += 1
    print(f"xcheck: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
