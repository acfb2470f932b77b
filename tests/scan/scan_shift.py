#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist through every chain, at either level."""

import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys

BRACE = re.compile(r"[{}]")
RESULT_LINE = re.compile(r"^chain (\d+) length (\d+): (\d+) bits compared, (\d+) wrong")

# Sequential cells by family: the body of the model, on the Liberty pin names.
# Flops update with non-blocking assignments, so that a zero-delay clock tree
# cannot let a new value race into the next flop of a chain.
SEQUENTIAL = [
    (r"^SDFH", "  always @(posedge CLK) QN <= ~(SE ? SI : D);\n", {"QN"}),
    (r"^SDFL", "  always @(negedge CLK) QN <= ~(SE ? SI : D);\n", {"QN"}),
    # SETN wins when both are low, as the kit's Liberty has it
    (r"^DFFASRHQN", "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                    "    if (!SETN) QN <= 1'b0;\n    else if (!RESETN) QN <= 1'b1;\n    else QN <= ~D;\n", {"QN"}),
    (r"^DFFHQN", "  always @(posedge CLK) QN <= ~D;\n", {"QN"}),
    (r"^DFFHQ", "  always @(posedge CLK) Q <= D;\n", {"Q"}),
    (r"^DFFLQN", "  always @(negedge CLK) QN <= ~D;\n", {"QN"}),
    (r"^DFFLQ", "  always @(negedge CLK) Q <= D;\n", {"Q"}),
    (r"^DLL", "  always @(CLK or D) if (!CLK) Q <= D;\n", {"Q"}),
    (r"^DHL", "  always @(CLK or D) if (CLK) Q <= D;\n", {"Q"}),
    (r"^ICG", "  reg enabled;\n  always @(CLK or ENA or SE) if (!CLK) enabled <= ENA | SE;\n"
              "  assign GCLK = CLK & enabled;\n", set()),
]


def group_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if not depth:
            return brace.end()
    raise ValueError("unbalanced braces in a Liberty file")


def read_liberty(paths, wanted):
    """{cell: (pins [(name, direction)], {output: function}, sequential)} of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end():group_end(text, match.end())]
            pins, functions = [], {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():group_end(body, pin.end())]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                if direction is None or direction.group(1) not in ("input", "output"):
                    continue
                pins.append((pin.group(1), direction.group(1)))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                if function and direction.group(1) == "output":
                    functions[pin.group(1)] = function.group(1)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
            cells[name] = (pins, functions, sequential)
    return cells


def verilog_function(function):
    expression = function.strip()
    if expression in ("0", "1"):
        return f"1'b{expression}"
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


def write_models(cells, path):
    with open(path, "w") as stream:
        stream.write("// Cell models for the scan shift simulation, made from the Liberty functions\n")
        stream.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            pins, functions, sequential = cells[name]
            ports = ", ".join(pin for pin, _ in pins)
            stream.write(f"\nmodule {name} ({ports});\n")
            body = ""
            registers = set()
            if sequential:
                family = next((entry for entry in SEQUENTIAL if re.match(entry[0], name)), None)
                if family is None:
                    raise ValueError(f"no model for the sequential cell {name}")
                body, registers = family[1], family[2]
            for pin, direction in pins:
                kind = "output reg" if pin in registers else direction
                stream.write(f"  {kind} {pin};\n")
            if not sequential:
                for pin, function in functions.items():
                    body += f"  assign {pin} = {verilog_function(function)};\n"
            stream.write(body)
            stream.write("endmodule\n")


def read_report(path, wanted):
    """Rows of a chain report as {column: text}, by the names in its header line."""
    rows = []
    columns = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if columns is None:
                if fields[:1] == ["chain"]:
                    columns = fields
            elif fields and fields[0].isdigit():
                values = [value.strip() for value in line.split(None, len(columns) - 1)]
                rows.append(dict(zip(columns, values)))
            else:
                break
    absent = [name for name in wanted if name not in (columns or [])]
    if absent:
        raise ValueError(f"{path} has no column {absent[0]}")
    return rows


def partition_chains(path):
    return [{"chain": int(row["chain"]), "length": int(row["length"]),
             "last": row["last_flop"].replace("\\", "")}
            for row in read_report(path, ["chain", "length", "last_flop"])]


def top_chains(path, block_lengths, blocks):
    """Chains of the top: chain k of every partition, then the top's own flops of chain k.

    Lockup latches hold a bit for half a cycle and add no length."""
    chains = []
    for row in read_report(path, ["chain", "head", "top_flops", "lockups"]):
        number = int(row["chain"])
        if number not in block_lengths:
            raise ValueError(f"chain {number} is not in the partition's chain report")
        instance, pin = row["head"].split("/")
        chains.append({"chain": number, "length": blocks * block_lengths[number] + int(row["top_flops"]),
                       "head": (instance, pin), "tail": f"scan_lockup_{number}_{int(row['lockups']) - 1}"})
    return chains


def read_ports(netlist, top):
    """[(name, direction, width)] of the top module."""
    module = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", netlist, re.S | re.M)
    if module is None:
        raise ValueError(f"no module {top} in the netlist")
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", module.group(2), re.M):
        width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        ports.append((match.group(4), match.group(1), width))
    return ports


def break_chain(netlist, chain):
    """The netlist with the scan input of the chain's last flop moved to the chain's head."""
    name = re.escape(chain["last"])
    pattern = re.compile(rf"(\\{name}\s+\(.*?\.SI\()([^)]*)(\))", re.S)
    patched, count = pattern.subn(rf"\g<1>scan_chain{chain['chain']}_head\g<3>", netlist, count=1)
    if count != 1:
        raise ValueError(f"flop {chain['last']} not found in the netlist")
    return patched


def pin_net(netlist, instance, pin):
    """The net on a pin of an instance, or on one bit of a bus pin such as scan_out[3]."""
    name, _, bit = pin.partition("[")
    cell = re.search(rf"^\s*\w+\s+\\?{re.escape(instance)}\s+\((.*?)\);", netlist, re.S | re.M)
    if cell is None:
        raise ValueError(f"instance {instance} not found in the netlist")
    connection = re.search(rf"\.{re.escape(name)}\((\s*\{{.*?\}}|[^)]*)\)", cell.group(1), re.S)
    if connection is None:
        raise ValueError(f"{instance} has no pin {name}")
    nets = [net.strip() for net in connection.group(1).strip().strip("{}").split(",")]
    net = nets[0]
    if bit:
        index = int(bit.rstrip("]"))
        if connection.group(1).strip().startswith("{"):
            net = nets[len(nets) - 1 - index]
        else:
            net = f"{net}[{index}]"
    # an escaped name ends at white space
    return net + " " if net.startswith("\\") else net


def break_top_chain(netlist, chain):
    """The netlist with the tail latch of the chain taking the chain's head, past the top's own flops."""
    head = pin_net(netlist, *chain["head"])
    pattern = re.compile(rf"(^\s*\w+\s+{re.escape(chain['tail'])}\s+\(.*?\.D\()([^)]*)(\))", re.S | re.M)
    patched, count = pattern.subn(lambda match: match.group(1) + head + match.group(3), netlist, count=1)
    if count != 1:
        raise ValueError(f"latch {chain['tail']} not found in the netlist")
    return patched


def write_bench(path, top, ports, clocks, chains, seed):
    lengths = ", ".join(str(chain["length"]) for chain in sorted(chains, key=lambda entry: entry["chain"]))
    cycles = max(chain["length"] for chain in chains) + 64
    connections = []
    for name, direction, width in ports:
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name in ("scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    joined = ",\n    ".join(connections)
    with open(path, "w") as stream:
        stream.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CYCLES-1:0] pattern [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int seed = {seed};

  {top} dut (
    {joined}
  );

  // Shift mode: clock on {" and ".join(clocks)}, scan enable and test mode high,
  // every other input at 0.
  // A bit driven in cycle c leaves a chain of L flops before the rising edge of
  // cycle c + L, inverted once by each flop, since the scan flops have QN only.
  // The chain's last lockup latch passes it while the clock is low.
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      for (int c = 0; c < CYCLES; c++) begin
        pattern[k][c] = $random(seed);
      end
    end
    for (int c = 0; c < CYCLES; c++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][c];
      end
      #4;
      for (int k = 0; k < CHAINS; k++) begin
        if (c >= LENGTH[k]) begin
          compared[k]++;
          if (scan_out[k] !== (pattern[k][c - LENGTH[k]] ^ LENGTH[k][0])) begin
            wrong[k]++;
          end
        end
      end
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d length %0d: %0d bits compared, %0d wrong", k, LENGTH[k], compared[k], wrong[k]);
      if (wrong[k] != 0 || compared[k] == 0) begin
        $error("chain %0d does not shift as its length says", k);
      end
    end
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--liberty", required=True, help="Liberty files of the cells, one string")
    parser.add_argument("--work", required=True, help="run folder, outside the repository")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--top", default="dmp_port")
    parser.add_argument("--clocks", default="core_clk tx_clk", help="ports that take scan_clk, one string")
    parser.add_argument("--block-netlist", help="netlist of the hardened partition, for the top")
    parser.add_argument("--block-chains", help="chain report of the hardened partition, for the top")
    parser.add_argument("--macros", default="", help="models of the macros, one string")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, help="simulate a copy whose chain N has one scan input moved")
    args = parser.parse_args()
    if (args.block_netlist is None) != (args.block_chains is None):
        parser.error("--block-netlist and --block-chains go together")

    try:
        os.makedirs(args.work, exist_ok=True)
        with open(args.netlist) as stream:
            netlist = stream.read()
        sources = [os.path.abspath(path) for path in args.macros.split()]
        masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist, re.M))

        # partition alone, or the top with the partition's chains in each of its instances
        if args.block_netlist is None:
            chains = partition_chains(args.chains)
        else:
            with open(args.block_netlist) as stream:
                block = stream.read()
            module = re.search(r"^module\s+(\w+)", block, re.M)
            if module is None:
                raise ValueError(f"no module in {args.block_netlist}")
            blocks = len(re.findall(rf"^\s*{module.group(1)}\s+\\?\S+\s*\(", netlist, re.M))
            if not blocks:
                raise ValueError(f"no instance of {module.group(1)} in {args.netlist}")
            block_lengths = {chain["chain"]: chain["length"] for chain in partition_chains(args.block_chains)}
            chains = top_chains(args.chains, block_lengths, blocks)
            masters |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", block, re.M))
            sources.append(os.path.abspath(args.block_netlist))
            print(f"{blocks} instances of {module.group(1)} in each chain, "
                  f"{min(block_lengths.values())} to {max(block_lengths.values())} flops each")
        if not chains:
            raise ValueError(f"no chains in {args.chains}")

        ports = read_ports(netlist, args.top)
        cells = read_liberty(args.liberty.split(), masters)
        missing = masters - set(cells)
        if missing:
            raise ValueError(f"{len(missing)} cells are in no Liberty file, such as {sorted(missing)[0]}")
        write_models(cells, os.path.join(args.work, "cells.v"))

        design = os.path.abspath(args.netlist)
        if args.break_chain is not None:
            chain = next(entry for entry in chains if entry["chain"] == args.break_chain)
            design = os.path.join(args.work, "broken.v")
            if "last" in chain:
                broken = break_chain(netlist, chain)
                print(f"chain {args.break_chain}: scan input of {chain['last']} moved to the chain's head")
            else:
                broken = break_top_chain(netlist, chain)
                print(f"chain {args.break_chain}: data input of {chain['tail']} moved to "
                      f"{'/'.join(chain['head'])}, past the top's own flops")
            with open(design, "w") as stream:
                stream.write(broken)
        write_bench(os.path.join(args.work, "scan_shift_tb.sv"), args.top, ports, args.clocks.split(), chains,
                    args.seed)
        files = os.path.join(args.work, "files.f")
        with open(files, "w") as stream:
            stream.write("\n".join([os.path.abspath(os.path.join(args.work, "cells.v"))] + sources + [design,
                                    os.path.abspath(os.path.join(args.work, "scan_shift_tb.sv"))]) + "\n")
    except (OSError, ValueError, StopIteration) as error:
        print(f"scan shift: cannot run: {error}")
        print("0 passed, 1 failed")
        return 1

    command = shlex.split(args.simulator.format(top="scan_shift_tb", files=files))
    run = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.work, "simulation.log"), "w") as stream:
        stream.write(run.stdout + run.stderr)

    results = {}
    for line in run.stdout.splitlines():
        match = RESULT_LINE.match(line.strip())
        if match:
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
    passed = failed = 0
    for chain in chains:
        number = chain["chain"]
        if number not in results:
            print(f"FAIL  chain {number}: no result from the simulation")
            failed += 1
            continue
        length, compared, wrong = results[number]
        good = wrong == 0 and compared > 0 and length == chain["length"]
        print(f"{'PASS' if good else 'FAIL'}  chain {number}: {length} flops, {compared} bits compared, {wrong} wrong")
        passed += good
        failed += not good
    if run.returncode != 0 and not failed:
        print(f"FAIL  simulation ended with exit code {run.returncode}, see {args.work}/simulation.log")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
