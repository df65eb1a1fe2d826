#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : chain tracing and flush bench for a placed netlist
# ============================================================================

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER    = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER  = re.compile(r"^INV\w+_ASAP7_75t_\w+$")
EXTRA     = 20


def fail(message):
    print(f"scan-shift: FAIL {message}")
    sys.exit(1)


# ---- Netlist ---------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
STATEMENT  = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*;", re.M)
ASSIGNMENT = re.compile(r"^\s*assign\s+(\S+(?:\s)?)\s*=\s*(\S+(?:\s)?)\s*;", re.M)
KEYWORDS   = {"module", "input", "output", "wire", "assign", "endmodule", "inout", "reg"}


def net_name(text):
    return text.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        fail(f"{path} must hold exactly one module")
    module = re.search(r"^module\s+(" + IDENTIFIER + r")", text, re.M).group(1).strip()

    ports = []
    for direction, msb, lsb, name in DECLARATION.findall(text):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, name.strip(), width))

    instances = {}
    for master, name, body in STATEMENT.findall(text):
        master = master.strip()
        if master in KEYWORDS:
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        instances[name.strip()] = (master, pins)

    aliases = {net_name(left): net_name(right) for left, right in ASSIGNMENT.findall(text)}
    return module, ports, instances, aliases


def build_loads(instances, aliases):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    for left, right in aliases.items():
        loads.setdefault(right, []).append((left, "assign"))
    return loads


# ---- Chains ----------------------------------------------------------------

def next_stages(net, instances, loads, inversions, seen):
    """Scan inputs and scan ports reached from a net through buffers and inverters."""
    reached = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        reached.append(("port", net, inversions))
    for name, pin in loads.get(net, []):
        if pin == "assign":
            reached += next_stages(name, instances, loads, inversions, seen)
            continue
        master, pins = instances[name]
        if SCAN_FLOP.match(master) and pin == "SI":
            reached.append(("flop", name, inversions))
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and name not in seen:
            seen.add(name)
            step = 1 if INVERTER.match(master) else 0
            reached += next_stages(pins.get("Y", ""), instances, loads, inversions + step, seen)
    return reached


def trace_chain(index, instances, loads):
    net = f"scan_in[{index}]"
    flops = []
    inversions = 0
    on_chain = set()
    while True:
        reached = next_stages(net, instances, loads, 0, set())
        if len(reached) != 1:
            found = ", ".join(target for kind, target, count in reached) or "nothing"
            fail(f"chain {index} branches or ends after {len(flops)} flops at net {net} (reaches {found})")
        kind, target, count = reached[0]
        inversions += count
        if kind == "port":
            if target != f"scan_out[{index}]":
                fail(f"chain {index} from scan_in[{index}] ends at {target}")
            return flops, inversions
        if target in on_chain:
            fail(f"chain {index} loops at {target}")
        on_chain.add(target)
        flops.append(target)
        inversions += 1
        net = instances[target][1].get("QN", "")


def read_report(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) clock (\S+) flops (\d+)", line)
            if match:
                current = int(match.group(1))
                chains[current] = []
            elif line.strip() and current is not None:
                chains[current].append(line.strip())
    return chains


def traced_chains(netlist, report):
    module, ports, instances, aliases = read_netlist(netlist)
    loads = build_loads(instances, aliases)
    widths = {name: width for direction, name, width in ports}
    if "scan_in" not in widths or widths.get("scan_out") != widths["scan_in"]:
        fail(f"{netlist} has no matching scan_in and scan_out ports")

    chains = []
    for index in range(widths["scan_in"]):
        flops, inversions = trace_chain(index, instances, loads)
        chains.append((index, flops, inversions % 2))

    # Every scan flop lies on exactly one chain
    scan_flops = {name for name, (master, pins) in instances.items() if SCAN_FLOP.match(master)}
    chained = [flop for index, flops, parity in chains for flop in flops]
    if len(chained) != len(set(chained)):
        fail("a scan flop lies on two chains")
    missing = scan_flops - set(chained)
    if missing:
        fail(f"{len(missing)} scan flops lie on no chain, first {sorted(missing)[0]}")

    # The stitched order is the one the scan step reported
    if report:
        stitched = read_report(report)
        if sorted(stitched) != [index for index, flops, parity in chains]:
            fail(f"{report} lists chains {sorted(stitched)}, the netlist {len(chains)}")
        for index, flops, parity in chains:
            if [name.replace("\\", "") for name in flops] != \
                    [name.replace("\\", "") for name in stitched[index]]:
                fail(f"chain {index} in the netlist ({len(flops)} flops) differs from {report} "
                     f"({len(stitched[index])} flops)")
    return module, ports, instances, chains


# ---- Bench -----------------------------------------------------------------

def pattern(length, seed):
    """Bits of a 16-bit maximal-length LFSR, never periodic within a chain."""
    state = seed
    bits = []
    for _ in range(length):
        bits.append(state & 1)
        feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
    return bits


def write_bench(path, module, ports, chains):
    cycles = max(len(flops) for index, flops, parity in chains) + EXTRA
    count = len(chains)
    lines = []
    add = lines.append
    add("// ============================================================================")
    add("// scan_shift_tb.v : generated by scripts/scan_shift.py")
    add("// ============================================================================")
    add("")
    add("`timescale 1ns / 1ps")
    add("")
    add("module scan_shift_tb;")
    add("")
    add(f"  localparam integer CYCLES = {cycles};")
    add(f"  localparam integer CHAINS = {count};")
    add("")
    for direction, name, width in ports:
        kind = "reg " if direction == "input" else "wire"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        add(f"  {kind} {vector}{name};")
    add("")
    add(f"  reg [CYCLES-1:0] shift_pattern [0:CHAINS-1];")
    add(f"  integer          chain_length  [0:CHAINS-1];")
    add(f"  reg              chain_parity  [0:CHAINS-1];")
    add(f"  reg              chain_failed  [0:CHAINS-1];")
    add("  integer          errors;")
    add("  integer          cycle;")
    add("  integer          chain;")
    add("  reg              expected;")
    add("")
    connections = ",\n".join(f"    .{name}({name})" for direction, name, width in ports)
    add(f"  {module} dut (\n{connections}\n  );")
    add("")
    add("  initial begin")
    for direction, name, width in ports:
        if direction == "input" and name not in ("scan_in",):
            value = "1'b1" if name == "scan_en" else f"{width}'d0"
            add(f"    {name} = {value};")
    for index, flops, parity in chains:
        bits = pattern(cycles, ((0xACE1 ^ (index * 0x1F3D)) & 0xFFFF) or 1)
        text = "".join(str(bit) for bit in reversed(bits))
        add(f"    shift_pattern[{index}] = {cycles}'b{text};")
        add(f"    chain_length[{index}]  = {len(flops)};")
        add(f"    chain_parity[{index}]  = 1'b{parity};")
        add(f"    chain_failed[{index}]  = 1'b0;")
    add("    errors = 0;")
    add("    for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    add("      scan_in[chain] = shift_pattern[chain][0];")
    add("    end")
    add("")
    add("    // One shift per clock, inputs change on the falling edge")
    add("    for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin")
    add("      #5 clk = 1'b1;")
    add("      #5 clk = 1'b0;")
    add("      for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    add("        if (cycle >= chain_length[chain]) begin")
    add("          expected = shift_pattern[chain][cycle - chain_length[chain]] ^ chain_parity[chain];")
    add("          if (scan_out[chain] !== expected && !chain_failed[chain]) begin")
    add("            chain_failed[chain] = 1'b1;")
    add("            errors = errors + 1;")
    add("            $display(\"scan-shift: FAIL chain %0d of %0d flops gives %b for %b at shift %0d\",")
    add("                     chain, chain_length[chain], scan_out[chain], expected, cycle);")
    add("          end")
    add("        end")
    add("        if (cycle < CYCLES) begin")
    add("          scan_in[chain] = shift_pattern[chain][cycle];")
    add("        end")
    add("      end")
    add("    end")
    add("")
    lengths = " ".join(str(len(flops)) for index, flops, parity in chains)
    add("    if (errors == 0) begin")
    add(f"      $display(\"scan-shift: PASS {count} chains of {lengths} flops flushed\");")
    add("      $finish;")
    add("    end")
    add("    $display(\"scan-shift: FAIL %0d of %0d chains\", errors, CHAINS);")
    add("    $fatal(1, \"scan-shift: chains broken\");")
    add("  end")
    add("")
    add("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ---- Broken copy -----------------------------------------------------------

def write_broken(netlist, path, chains, chain_index):
    """Ties the scan input of the middle flop of one chain to 0."""
    index, flops, parity = chains[chain_index]
    victim = flops[len(flops) // 2]
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(r"^\s*\S+\s+" + re.escape(victim) + r"\s*\(", text, re.M)
    if not start:
        fail(f"flop {victim} not found in {netlist}")
    end = text.index(");", start.end())
    body = text[start.end():end]
    broken, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()\s]*)\s*\)", ".SI(1'b0)", body)
    if count != 1:
        fail(f"flop {victim} has no single SI connection")
    with open(path, "w") as handle:
        handle.write(text[:start.end()] + broken + text[end:])
    print(f"scan-shift: chain {index} broken at flop {len(flops) // 2} of {len(flops)} "
          f"({victim.strip()}), SI tied to 0")


# ---- Main ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report")
    parser.add_argument("--bench")
    parser.add_argument("--broken")
    parser.add_argument("--broken-chain", type=int, default=2)
    arguments = parser.parse_args()

    module, ports, instances, chains = traced_chains(arguments.netlist, arguments.report)
    for index, flops, parity in chains:
        print(f"scan-shift: chain {index} has {len(flops)} flops, "
              f"output {'inverted' if parity else 'not inverted'}")

    if arguments.bench:
        write_bench(arguments.bench, module, ports, chains)
    if arguments.broken:
        if not 0 <= arguments.broken_chain < len(chains):
            fail(f"no chain {arguments.broken_chain}")
        write_broken(arguments.netlist, arguments.broken, chains, arguments.broken_chain)


if __name__ == "__main__":
    main()
