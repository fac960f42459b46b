#!/usr/bin/env python3
"""Sets up the scan shift simulation of one level from its netlist and chain listing."""

import argparse
import pathlib
import re
import sys

CHAINS = 8
FIXED_PORTS = {"clk": "clk", "clk_axi": "clk", "scan_en": "scan_en", "test_mode": "test_mode",
               "scan_in": "scan_in", "scan_out": "scan_out", "rst_n": "1'b1", "rst_axi_n": "1'b1"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"ICGx\w+_ASAP7_75t_(R|L|SL)$")
# the kit's Liberty, and so the SDC, counts time in picoseconds
SDC_UNIT_NS = 0.001

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}

# The kit's Liberty gives the clock gates no function, so each is modelled as its enable latch, open while the clock is
# low, and an and gate.
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;
endmodule
"""


class Fault(Exception):
    pass


def read_netlist(path):
    """The module's name, its ports with their widths, and each instance with its master and output pins."""
    name, ports, instances = None, {}, {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            if name is not None:
                raise Fault(f"{path} holds more than one module")
            name = re.match(r"module\s+([\w$]+)", line.strip()).group(1)
            continue
        declared = DECLARATION.match(line)
        if declared:
            direction, _, high, low, names = declared.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            for port in names.split(","):
                ports[port.strip()] = (direction, width)
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            master, instance = match.groups()
            current = instance.lstrip("\\")
            instances[current] = {"master": master, "pins": set()}
        if current is not None:
            instances[current]["pins"].update(re.findall(r"\.(\w+)\(", line))
            if line.rstrip().endswith(";"):
                current = None
    if name is None:
        raise Fault(f"{path} holds no module")
    return name, ports, instances


def read_chains(path):
    """Each chain's flops in order, from the stitch stage's listing of chain, position and instance."""
    chains = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            raise Fault(f"{path}:{number} is not 'chain position instance': {text}")
        chain, position, instance = int(words[0]), int(words[1]), words[2]
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            raise Fault(f"{path}:{number} puts position {position} after {len(flops)} flops of chain {chain}")
        flops.append(instance)
    if sorted(chains) != list(range(CHAINS)):
        raise Fault(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def stages(netlist_path, chains_path, partitions):
    """Flops and inversions of every chain: the level's own flops in order, then each partition's chain."""
    _, _, instances = read_netlist(netlist_path)
    chains = read_chains(chains_path)
    counts = []
    for chain in range(CHAINS):
        flops = inversions = 0
        for name in chains[chain]:
            instance = instances.get(name)
            if instance is None:
                raise Fault(f"chain {chain}: {name} is not in {netlist_path}")
            if not {"SI", "SE"} <= instance["pins"] or not instance["pins"] & {"Q", "QN"}:
                raise Fault(f"chain {chain}: {name} ({instance['master']}) is not a scan flop")
            flops += 1
            inversions += "QN" in instance["pins"]
        for name, instance in sorted(instances.items()):
            if instance["master"] in partitions:
                flops += partitions[instance["master"]][chain][0]
                inversions += partitions[instance["master"]][chain][1]
        counts.append((flops, inversions))
    return counts


def shift_period_ns(sdc):
    periods = re.findall(r"create_clock\b.*?-period\s+([\d.]+)", pathlib.Path(sdc).read_text())
    if len(set(periods)) != 1:
        raise Fault(f"{sdc} should create one scan clock period, found {periods or 'none'}")
    return float(periods[0]) * SDC_UNIT_NS


def defined_modules(paths):
    found = set()
    for path in paths:
        found.update(re.findall(r"^\s*module\s+([\w$]+)", pathlib.Path(path).read_text(), re.M))
    return found


def wrapper(level, ports):
    missing = [port for port in ("clk", "scan_en", "test_mode", "scan_in", "scan_out") if port not in ports]
    if missing:
        raise Fault(f"{level} has no port {', '.join(missing)}")
    for port in ("scan_in", "scan_out"):
        if ports[port][1] != CHAINS:
            raise Fault(f"{level}.{port} is {ports[port][1]} bits wide, not {CHAINS}")
    connections = []
    for port, (direction, width) in ports.items():
        if port in FIXED_PORTS:
            connections.append(f".{port}({FIXED_PORTS[port]})")
        elif direction == "input":
            connections.append(f".{port}({width}'b0)")
    body = ",\n    ".join(connections)
    return (f"module scan_dut (\n  input clk,\n  input scan_en,\n  input test_mode,\n  input [{CHAINS - 1}:0] scan_in,\n"
            f"  output [{CHAINS - 1}:0] scan_out\n);\n\n  {level} level (\n    {body}\n  );\n\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--chains", required=True, help="the level's chain listing")
    parser.add_argument("--partition", action="append", default=[], metavar="NETLIST:CHAINS",
                        help="a hardened partition's netlist and chain listing, once per partition")
    parser.add_argument("--models", action="append", default=[], help="cell or macro models, once per file")
    parser.add_argument("--sdc", required=True, help="the level's shift-mode constraints")
    parser.add_argument("--bench", required=True, help="the testbench")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    args = parser.parse_args()

    try:
        partitions, partition_netlists = {}, []
        for item in args.partition:
            netlist, _, listing = item.partition(":")
            if not listing:
                raise Fault(f"--partition {item} is not NETLIST:CHAINS")
            name, _, _ = read_netlist(netlist)
            partitions[name] = stages(netlist, listing, {})
            partition_netlists.append(netlist)
        level, ports, _ = read_netlist(args.netlist)
        counts = stages(args.netlist, args.chains, partitions)
        period = shift_period_ns(args.sdc)

        netlists = partition_netlists + [args.netlist]
        have = defined_modules(args.models + netlists)
        used = set()
        for path in netlists:
            used.update(instance["master"] for instance in read_netlist(path)[2].values())
        extra = []
        for master in sorted(used - have):
            if CLOCK_GATE.match(master):
                extra.append(CLOCK_GATE_MODEL.format(name=master))
            elif PHYSICAL.match(master):
                extra.append(f"module {master} ();\nendmodule\n")
            else:
                raise Fault(f"no model of {master}")

        out = pathlib.Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        (out / "scan_dut.sv").write_text(wrapper(level, ports))
        (out / "extra_cells.v").write_text("\n".join(extra))
        lengths = ", ".join(str(flops) for flops, _ in counts)
        inversions = ", ".join(str(count) for _, count in counts)
        (out / "scan_setup.svh").write_text(
            f"localparam int LENGTHS [{CHAINS}] = '{{{lengths}}};\n"
            f"localparam int INVERSIONS [{CHAINS}] = '{{{inversions}}};\n"
            f"localparam real SHIFT_PERIOD_NS = {period:g};\n")
        files = [*args.models, str(out / "extra_cells.v"), *netlists, str(out / "scan_dut.sv"), args.bench]
        (out / "files.f").write_text(f"+incdir+{out}\n" + "\n".join(files) + "\n")
    except (Fault, OSError, ValueError) as error:
        print(f"FAIL scan shift setup: {error}")
        return 1

    for chain, (flops, count) in enumerate(counts):
        print(f"{level} chain {chain}: {flops} flops, {count} inversions")
    print(f"{level}: shift clock {period:g} ns, {len(extra)} models added for clock gates and physical cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
