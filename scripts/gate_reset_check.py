"""Every clock gate in front of a register with a synchronous reset is open while the core reset is asserted.

Reads the flattened RTL with Yosys, finds each gate by its cell, and proves for its enable that
rst = 1 implies ENA = 1, with every register output free (one SAT call a gate).
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys

sys.setrecursionlimit(200000)

ROOT = pathlib.Path(__file__).resolve().parent.parent
GATE = "ICGx2_ASAP7_75t_R"
MACROS = ["fakeram7_256x256", "fakeram7_256x32", "fakeram_256x64", "fakeram7_64x256"]


def run_yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=ROOT,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode:
        raise SystemExit(f"gate_reset_check: yosys failed, see {log}")


def read_design(rtl, out):
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in [GATE] + MACROS)
    files = " ".join(str(path) for path in rtl) + f" tb/cells/{GATE}.sv " + " ".join(f"tb/ram/{m}.sv" for m in MACROS)
    front = f"read_slang {files} --top lucerne_gme {blackboxes} --ignore-assertions; hierarchy -top lucerne_gme; proc; flatten; opt_clean; opt_dff"
    run_yosys(f"{front}; write_json {out / 'design.json'}", out / "read.log")
    return front


def wire_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or names[bit][0].startswith("$")):
                offset = net.get("offset", 0)
                names[bit] = (name, None if len(net["bits"]) == 1 else index + offset)
    return names


def signal(names, bit):
    name, index = names[bit]
    text = "\\" + name
    return text if index is None else f"{text} [{index}]".replace(" ", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL to check")
    parser.add_argument("--out", default=str(ROOT / "build" / "gatecheck"))
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rtl_folder = pathlib.Path(args.rtl)
    rtl = [rtl_folder / "lg_pkg.sv"] + sorted(p for p in rtl_folder.glob("*.sv") if p.name != "lg_pkg.sv")
    front = read_design(rtl, out)
    module = json.loads((out / "design.json").read_text())["modules"]["lucerne_gme"]
    names = wire_names(module)

    gates = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] == GATE:
            gates[cell["connections"]["GCLK"][0]] = (cell_name, cell["connections"]["ENA"][0], cell["connections"]["CLK"][0])

    # drivers of every bit, to follow a reset back through logic but not through registers
    drivers = {}
    for cell in module["cells"].values():
        if cell["type"].startswith("$") and "dff" not in cell["type"]:
            inputs = [bit for port, bits in cell["connections"].items()
                      if cell.get("port_directions", {}).get(port) == "input" for bit in bits]
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        drivers[bit] = inputs
    reset_bit = module["netnames"]["rst"]["bits"][0]

    def follows_reset(bit, seen):
        if bit == reset_bit:
            return True
        if bit in seen or bit not in drivers:
            return False
        seen.add(bit)
        return any(follows_reset(source, seen) for source in drivers[bit])

    # gates in front of registers reset by rst, through nested gates too
    needed = {}
    for cell in module["cells"].values():
        if not cell["type"].startswith("$sdff"):
            continue
        if not follows_reset(cell["connections"]["SRST"][0], set()):
            continue
        clock = cell["connections"]["CLK"][0]
        while clock in gates:
            gate_name, enable, clock = gates[clock]
            needed[gate_name] = enable

    if not needed:
        raise SystemExit("gate_reset_check: no gate in front of a reset register was found")

    failures = []
    proofs = []
    for gate_name, enable in sorted(needed.items()):
        if enable == "1":
            continue
        if enable == "0" or not isinstance(enable, int):
            failures.append(f"{gate_name}: enable tied to {enable}")
            continue
        proofs.append((gate_name, signal(names, enable)))

    script = [front, "async2sync"]
    for gate_name, enable in proofs:
        script.append(f"log GATE {gate_name}")
        script.append(f"sat -seq 1 -ignore_unknown_cells -set \\rst 1 -prove {enable} 1")
    log = out / "sat.log"
    subprocess.run(["yosys", "-l", str(log), "-p", "; ".join(script)], cwd=ROOT,
                   stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)

    text = log.read_text()
    verdicts = re.findall(r"^GATE (\S+)\n.*?(SUCCESS!|FAIL!|ERROR)", text, re.M | re.S)
    decided = {gate: verdict for gate, verdict in verdicts}
    for gate_name, _ in proofs:
        verdict = decided.get(gate_name)
        if verdict is None:
            failures.append(f"{gate_name}: no verdict in {log}")
        elif verdict != "SUCCESS!":
            failures.append(f"{gate_name}: enable can be low while rst is high")

    for line in failures:
        print(f"gate_reset_check: FAIL {line}")
    verdict = "FAIL" if failures else "PASS"
    print(f"gate_reset_check: {verdict} ({len(needed)} gates in front of reset registers, {len(proofs)} proofs)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
