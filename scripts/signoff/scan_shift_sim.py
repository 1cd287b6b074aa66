#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from netlist import NetlistError, port_bits, read_modules  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
FLAVORS = ["R", "L", "SL"]
CHAINS = {"rdo_lane": 2, "daisy_rdo": 8}
MACRO_MODELS = ["rtl/models/fakeregfile_128x64.sv", "rtl/models/fakeram7_128x64.sv",
                "rtl/models/fakeram7_2048x39.sv"]
EXTRA_CYCLES = 64


class CheckError(Exception):
    pass


def write_cell_library(path):
    # Give every RVT model an LVT and SLVT twin, since the kit ships RVT models only.
    # Flip-flop outputs get 10 ps of delay, so that a flop behind a deeper branch of a
    # zero-delay clock tree still samples its neighbor's old value.
    blocks = []
    primitives = {}
    for name in CELL_FILES:
        text = (CELL_DIR / name).read_text()
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        blocks += re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S)
    if len(blocks) < 200:
        raise CheckError(f"only {len(blocks)} cell models found under {CELL_DIR}")
    outputs = {}
    lines = ["`timescale 1ns/10ps"] + list(primitives.values())
    for block in blocks:
        header = re.match(r"module\s+(\w+)_ASAP7_75t_R\b", block)
        if not header:
            raise CheckError(f"unexpected cell model '{block[:60]}'")
        base = header.group(1)
        block = re.sub(r"\b(buf|not)\s*\(\s*(Q|QN)\s*,", r"\1 #0.01 (\2,", block)
        pins = []
        for group in re.findall(r"\boutput\s+([^;]+);", block):
            pins += [pin.strip() for pin in group.split(",")]
        for flavor in FLAVORS:
            cell = f"{base}_ASAP7_75t_{flavor}"
            outputs[cell] = set(pins)
            lines.append(block.replace(f"{base}_ASAP7_75t_R", cell, 1))
    path.write_text("\n".join(lines) + "\n")
    return outputs


def macro_outputs():
    # Output pins of the SRAM models
    outputs = {}
    for model in MACRO_MODELS:
        text = (ROOT / model).read_text()
        name = re.search(r"\bmodule\s+(\w+)", text).group(1)
        outputs[name] = set(re.findall(r"\boutput\s+logic\s+(?:\[[^\]]+\]\s*)?(\w+)", text))
    return outputs


def trace_chains(module, chains, outputs, lane_chains):
    # Walk back from each scan_out through buffers and inverters to scan flops and lane chains
    drivers = {}
    for master, name, pins in module.instances:
        for pin, nets in pins.items():
            if master in outputs:
                is_output = pin in outputs[master]
            elif master in lane_chains:
                is_output = lane_chains[master]["module"].ports.get(pin) == "output"
            else:
                raise CheckError(f"instance {name} of {master} has no model")
            if not is_output:
                continue
            if master in lane_chains:
                bits = port_bits(lane_chains[master]["module"], pin)
                if len(bits) != len(nets):
                    raise CheckError(f"{name}.{pin}: {len(nets)} nets for {len(bits)} bits")
                for bit, net in zip(bits, nets):
                    drivers.setdefault(net, []).append((master, name, bit, pins))
            else:
                for net in nets:
                    drivers.setdefault(net, []).append((master, name, pin, pins))
    for target in module.aliases:
        drivers.setdefault(target, []).append(("assign", f"assign {target}", "", {}))

    def resolve(net):
        seen = set()
        while net in module.aliases and net not in seen:
            seen.add(net)
            net = module.aliases[net]
        return net

    # A net with two drivers, such as a port that still carries its tie-off, breaks the chain
    def single_driver(chain, net):
        found = drivers.get(net, [])
        if len(found) > 1:
            names = ", ".join(f"{name} ({master})" for master, name, _, _ in found)
            conflicts.append(f"chain {chain}: net {net} has {len(found)} drivers: {names}")
        return [driver for driver in found if driver[0] != "assign"]

    results = []
    conflicts = []

    # Every scan flop must take its shift enable from scan_en through buffers only
    for master, name, pins in module.instances:
        if not master.startswith("SDFH"):
            continue
        net = resolve(pins["SE"][0])
        while net != "scan_en":
            cells = [driver for driver in drivers.get(net, []) if driver[0] != "assign"]
            if len(cells) != 1 or not re.match(r"(BUF|HB)", cells[0][0]):
                conflicts.append(f"{name}: SE is driven from {net}, not from scan_en")
                break
            net = resolve(cells[0][3]["A"][0])

    for chain in range(chains):
        single_driver(chain, f"scan_out[{chain}]")
        net = resolve(f"scan_out[{chain}]")
        flops = 0
        inversions = 0
        path = []
        steps = 0
        while True:
            steps += 1
            if steps > 100000:
                raise CheckError(f"chain {chain} loops")
            if net == f"scan_in[{chain}]":
                break
            cells = single_driver(chain, net)
            if not cells:
                raise CheckError(f"chain {chain}: net {net} has no driver after {flops} flops")
            master, name, pin, pins = cells[0]
            if master.startswith("SDFH") and pin == "QN":
                flops += 1
                inversions += 1
                path.append(name)
                net = resolve(pins["SI"][0])
            elif re.match(r"(BUF|HB)", master) and pin == "Y":
                net = resolve(pins["A"][0])
            elif master.startswith("INV") and pin == "Y":
                inversions += 1
                net = resolve(pins["A"][0])
            elif master in lane_chains and pin.startswith("scan_out["):
                lane_bit = int(pin[len("scan_out["):-1])
                lane = lane_chains[master]["chains"][lane_bit]
                flops += lane["length"]
                inversions += lane["inversions"]
                path.append(f"{name}/chain{lane_bit}")
                lane_inputs = pins["scan_in"]
                net = resolve(lane_inputs[len(lane_inputs) - 1 - lane_bit])
            else:
                raise CheckError(f"chain {chain}: {name} ({master}/{pin}) drives the chain after {flops} flops")
        path.reverse()
        results.append({"chain": chain, "length": flops, "inversions": inversions % 2, "path": path})
    return results, conflicts


def check_scan_in_fanout(module, chains, outputs, lane_chains):
    # The func constraints take the scan_in ports out of setup timing, because with scan_en low they reach only
    # scan inputs that the multiplexers do not select. Walk forward from each scan_in through buffers and
    # inverters: every load must be a scan flop's SI or a lane's scan_in, and every lane's scan_en must come
    # from scan_en through buffers.
    groups = {}
    for target in module.aliases:
        net = target
        seen = set()
        while net in module.aliases and net not in seen:
            seen.add(net)
            net = module.aliases[net]
        groups.setdefault(net, set()).add(target)
    loads = {}
    drivers = {}
    for master, name, pins in module.instances:
        for pin, nets in pins.items():
            if master in lane_chains:
                direction = lane_chains[master]["module"].ports.get(pin)
                bits = port_bits(lane_chains[master]["module"], pin)
                if len(bits) != len(nets):
                    raise CheckError(f"{name}.{pin}: {len(nets)} nets for {len(bits)} bits")
            elif master in outputs:
                direction = "output" if pin in outputs[master] else "input"
                bits = [pin] * len(nets)
            else:
                raise CheckError(f"instance {name} of {master} has no model")
            for bit, net in zip(bits, nets):
                if direction == "output":
                    drivers.setdefault(net, []).append((master, name, bit, pins))
                else:
                    loads.setdefault(net, []).append((master, name, bit, pins))

    def members(net):
        root = net
        seen = set()
        while root in module.aliases and root not in seen:
            seen.add(root)
            root = module.aliases[root]
        return {root} | groups.get(root, set())

    conflicts = []
    reached = 0
    for chain in range(chains):
        pending = [f"scan_in[{chain}]"]
        visited = set()
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for member in members(net):
                visited.add(member)
                if member in module.ports and module.ports[member] == "output":
                    conflicts.append(f"scan_in[{chain}] reaches the output {member}")
                for master, name, pin, pins in loads.get(member, []):
                    reached += 1
                    if master.startswith("SDFH") and pin == "SI":
                        continue
                    if master in lane_chains and pin.startswith("scan_in["):
                        continue
                    if re.match(r"(BUF|HB|INV)", master) and pin == "A":
                        pending += pins["Y"]
                        continue
                    conflicts.append(f"scan_in[{chain}] reaches {name}/{pin} ({master}), not only scan inputs")
    for master, name, pins in module.instances:
        if master not in lane_chains:
            continue
        net = pins["scan_en"][0]
        while True:
            root = min(members(net), key=lambda member: member != "scan_en")
            if root == "scan_en":
                break
            cells = [driver for member in members(net) for driver in drivers.get(member, [])]
            if len(cells) != 1 or not re.match(r"(BUF|HB)", cells[0][0]):
                conflicts.append(f"{name}: scan_en is driven from {net}, not from the scan_en port")
                break
            net = cells[0][3]["A"][0]
    return reached, conflicts


def write_bench(path, module, chains, shift_cycles, seed):
    # Drive every input to a known value, hold scan_en high and compare each scan_out with the delayed scan_in
    lines = ["`timescale 1ns/10ps", "module scan_shift_bench;"]
    connections = []
    for port, direction in module.ports.items():
        width = module.widths[port]
        size = abs(width[0] - width[1]) + 1 if width else 1
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{size - 1}:0] port_{port};")
        connections.append(f".{port}(port_{port})")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int CYCLES = {shift_cycles};")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inversions = ", ".join(str(chain["inversions"]) for chain in chains)
    lines.append(f"  int lengths [CHAINS] = '{{{lengths}}};")
    lines.append(f"  logic inversions [CHAINS] = '{{{inversions}}};")
    lines.append("  logic [CYCLES-1:0] pattern [CHAINS];")
    lines.append("  int errors [CHAINS];")
    lines.append("  int compared [CHAINS];")
    lines.append("  int unknown [CHAINS];")
    lines.append("  logic clock = 0;")
    lines.append("  assign port_clk = clock;")
    lines.append("  always #5 clock = ~clock;")
    lines.append(f"  int seed = {seed};")
    lines.append("  initial begin")
    for port, direction in module.ports.items():
        if direction == "input" and port not in ("clk", "scan_in"):
            value = "'1" if port in ("scan_en", "rst_n", "s_axi_aresetn") else "'0"
            lines.append(f"    port_{port} = {value};")
    lines += [
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      errors[chain] = 0;",
        "      compared[chain] = 0;",
        "      unknown[chain] = 0;",
        "      for (int cycle = 0; cycle < CYCLES; cycle++) pattern[chain][cycle] = $random(seed);",
        "      port_scan_in[chain] = pattern[chain][0];",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(posedge clock);",
        "      @(negedge clock);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle - lengths[chain] + 1 >= 0) begin",
        "          compared[chain]++;",
        "          if (port_scan_out[chain] !== (pattern[chain][cycle - lengths[chain] + 1] ^ inversions[chain])) begin",
        "            errors[chain]++;",
        "            if (port_scan_out[chain] !== 1'b0 && port_scan_out[chain] !== 1'b1) unknown[chain]++;",
        "            if (errors[chain] <= 3)",
        "              $display(\"chain %0d: cycle %0d scan_out %b, expected %b\", chain, cycle, port_scan_out[chain],",
        "                       pattern[chain][cycle - lengths[chain] + 1] ^ inversions[chain]);",
        "          end",
        "        end",
        "        if (cycle + 1 < CYCLES) port_scan_in[chain] = pattern[chain][cycle + 1];",
        "      end",
        "      if (cycle % 500 == 499) begin",
        "        $display(\"shifted %0d of %0d cycles\", cycle + 1, CYCLES);",
        "        $fflush();",
        "      end",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"RESULT chain %0d length %0d inverted %0d compared %0d errors %0d unknown %0d\",",
        "               chain, lengths[chain], inversions[chain], compared[chain], errors[chain], unknown[chain]);",
        "    $display(\"DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level.")
    parser.add_argument("--level", choices=sorted(CHAINS), default=os.environ.get("CHECK_LEVEL", "rdo_lane"))
    parser.add_argument("--netlist", help="the level's scan-stitched netlist (default: its final.v)")
    parser.add_argument("--lane-netlist", help="the lane's netlist, for the top (default: its final.v)")
    parser.add_argument("--work", help="scratch folder (default: build/checks/scan_shift/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true", help="check the chains' structure without simulating")
    args = parser.parse_args()
    level = args.level
    netlist = pathlib.Path(args.netlist or os.environ.get("SCAN_NETLIST") or ROOT / f"build/flow/{level}/final.v")
    lane_netlist = pathlib.Path(args.lane_netlist or os.environ.get("SCAN_LANE_NETLIST")
                                or ROOT / "build/flow/rdo_lane/final.v")
    # Resolve the folder, since the simulator runs inside it
    work = pathlib.Path(args.work or ROOT / f"build/checks/scan_shift/{level}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Cell and macro models
    print(f"scan_shift_sim: {level} from {netlist}")
    library = work / "asap7_cells.v"
    outputs = write_cell_library(library)
    outputs.update(macro_outputs())
    print(f"wrote {len(outputs)} cell and macro models to {library}")

    # Lane chains, for the top
    lane_chains = {}
    sources = [netlist]
    conflicts = []
    if level == "daisy_rdo":
        lane_modules = read_modules(lane_netlist)
        if "rdo_lane" not in lane_modules:
            raise CheckError(f"{lane_netlist} holds no rdo_lane module")
        lane = lane_modules["rdo_lane"]
        chains, lane_conflicts = trace_chains(lane, CHAINS["rdo_lane"], outputs, {})
        conflicts += [f"rdo_lane {conflict}" for conflict in lane_conflicts]
        lane_loads, lane_fanout = check_scan_in_fanout(lane, CHAINS["rdo_lane"], outputs, {})
        conflicts += [f"rdo_lane {conflict}" for conflict in lane_fanout]
        print(f"lane scan_in fan-out: {lane_loads} loads, {len(lane_fanout)} outside the scan inputs")
        lane_chains["rdo_lane"] = {"module": lane, "chains": chains}
        for chain in chains:
            print(f"lane chain {chain['chain']}: {chain['length']} flops, inverted {chain['inversions']}")
        sources.append(lane_netlist)

    # Chains of this level
    modules = read_modules(netlist)
    if level not in modules:
        raise CheckError(f"{netlist} holds no {level} module")
    module = modules[level]
    for port in ("clk", "scan_en", "scan_in", "scan_out"):
        if port not in module.ports:
            raise CheckError(f"{level} has no port {port}")
    flops = sum(1 for master, _, _ in module.instances if master.startswith("SDFH"))
    chains, level_conflicts = trace_chains(module, CHAINS[level], outputs, lane_chains)
    conflicts += level_conflicts
    fanout_loads, fanout_conflicts = check_scan_in_fanout(module, CHAINS[level], outputs, lane_chains)
    conflicts += fanout_conflicts
    print(f"{level} scan_in fan-out: {fanout_loads} loads, {len(fanout_conflicts)} outside the scan inputs")
    for conflict in conflicts:
        print(f"FAIL {conflict}")
    traced = 0
    for chain in chains:
        own = sum(1 for element in chain["path"] if "/chain" not in element)
        traced += own
        print(f"chain {chain['chain']}: {chain['length']} flops ({own} of this level), inverted {chain['inversions']}")
    if traced != flops:
        raise CheckError(f"the chains hold {traced} of the level's {flops} scan flops")
    print(f"traced {len(chains)} chains over {flops} scan flops of {level}")
    if args.trace_only:
        if conflicts:
            print(f"scan_shift_sim: {level} FAILED, {len(conflicts)} nets or pins")
            return 1
        print(f"scan_shift_sim: {level} chains traced, simulation left out")
        return 0

    # Simulation
    shift_cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    bench = work / "scan_shift_bench.sv"
    write_bench(bench, module, chains, shift_cycles, args.seed)
    binary = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_bench", str(bench), str(library)]
    command += [str(source) for source in sources] + [str(ROOT / model) for model in MACRO_MODELS]
    print(f"compiling {len(sources)} netlists with iverilog")
    compiled = subprocess.run(command, capture_output=True, text=True)
    (work / "iverilog.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr[-3000:])
        raise CheckError(f"iverilog failed, see {work / 'iverilog.log'}")
    print(f"shifting {shift_cycles} cycles through {len(chains)} chains")
    results = {}
    finished = False
    with open(work / "vvp.log", "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(binary)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=work)
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            match = re.match(r"RESULT chain (\d+) length (\d+) inverted (\d) compared (\d+) errors (\d+) unknown (\d+)", line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            elif line == "DONE":
                finished = True
            elif line.startswith(("chain ", "shifted ")):
                print(line)
        process.wait()
    if process.returncode != 0 or not finished:
        raise CheckError(f"vvp stopped before the end (status {process.returncode}), see {work / 'vvp.log'}")

    # Verdict
    failures = 0
    print("chain  length  inverted  compared  errors")
    for chain in chains:
        if chain["chain"] not in results:
            raise CheckError(f"no result for chain {chain['chain']}")
        length, inverted, compared, errors, unknown = results[chain["chain"]]
        print(f"{chain['chain']:5}  {length:6}  {inverted:8}  {compared:8}  {errors:6}")
        if errors or compared < EXTRA_CYCLES:
            failures += 1
            print(f"FAIL chain {chain['chain']}: {errors} of {compared} bits wrong ({unknown} unknown)")
    print(f"simulated in {time.time() - start:.0f} s")
    failures += len(conflicts)
    if failures:
        print(f"scan_shift_sim: {level} FAILED, {failures} chains or nets")
        return 1
    print(f"scan_shift_sim: {level} passed, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL {error}")
        print("scan_shift_sim: check could not run")
        sys.exit(1)
