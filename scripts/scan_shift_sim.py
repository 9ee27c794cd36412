import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simcheck_common import (apply_case, delayed_netlist, fail, model_files, require_file,
                             run_simulator)

PERIOD = 50
BYPASS_WORD = 0x5A3C96E1
BYPASS_AFTER = 0x0F1E2D3C
BYPASS_LOAD_CYCLES = 6
RESET_FIRST = 100
RESET_CYCLES = 8
CHAIN_COLUMNS = ["chain", "position", "instance", "kind", "clock"]


def read_chains(path):
    require_file(path, "chain list")
    chains = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != CHAIN_COLUMNS:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() \
                    or fields[3] not in ("flop", "lockup"):
                fail(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            chain, position = int(fields[0]), int(fields[1])
            instance = fields[2].replace("\\", "")
            chains.setdefault(chain, []).append((position, instance, fields[3], fields[4]))
    if not chains:
        fail(f"{path}: no chain")
    for chain, cells in chains.items():
        positions = sorted(position for position, *_ in cells)
        if positions != list(range(len(cells))):
            fail(f"{path}: chain {chain} positions are not 0 to {len(cells) - 1}")
    return chains


def netlist_instances(path):
    scan_flops, lockups = set(), set()
    pattern = re.compile(r"^\s*(sg13g2_sdf\w+|sg13g2_dllrq_1)\s+\\?(\S+)\s*\(", re.M)
    for cell, name in pattern.findall(open(path).read()):
        (lockups if cell.startswith("sg13g2_dllrq") else scan_flops).add(name)
    return scan_flops, lockups


def patterns(chain_count, cycles):
    # a different sequence on each chain, so that two crossed chains do not pass
    streams = []
    for chain in range(chain_count):
        generator = random.Random(1000 + chain)
        streams.append([generator.randint(0, 1) for _ in range(cycles)])
    return streams


def write_testbench(folder, chain_count, cycles):
    # the bypass stages load a known word with scan_en at 0, and must keep it through the whole
    # shift while bypass_in changes every cycle and rst_n is low for a stretch
    text = f"""`timescale 1ns/1ps
module tb;
  reg clk = 0, axi_clk = 0;
  reg rst_n = 1;
  reg scan_en = 0;
  reg [127:0] bypass_in = {{4{{32'h{BYPASS_WORD:08x}}}}};
  wire [127:0] bypass_out;
  reg [{chain_count - 1}:0] scan_in = 0;
  wire [{chain_count - 1}:0] scan_out;
  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle, out, bypass;

  merestone_xbar dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n), .axi_rst_n(1'b1),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .ingress_valid(8'b0), .ingress_start(8'b0), .ingress_data(256'b0),
    .egress_valid(), .egress_start(), .egress_data(),
    .bypass_in(bypass_in), .bypass_out(bypass_out),
    .s_axi_awvalid(1'b0), .s_axi_awready(), .s_axi_awaddr(12'b0),
    .s_axi_wvalid(1'b0), .s_axi_wready(), .s_axi_wdata(32'b0), .s_axi_wstrb(4'b0),
    .s_axi_bvalid(), .s_axi_bready(1'b0), .s_axi_bresp(),
    .s_axi_arvalid(1'b0), .s_axi_arready(), .s_axi_araddr(12'b0),
    .s_axi_rvalid(), .s_axi_rready(1'b0), .s_axi_rdata(), .s_axi_rresp());

  initial begin
    $readmemb("pattern.txt", pattern);
    out = $fopen("scan_out.txt", "w");
    bypass = $fopen("bypass_out.txt", "w");

    // load the bypass stages
    for (cycle = 0; cycle < {BYPASS_LOAD_CYCLES}; cycle = cycle + 1) begin
      #25 clk = 1; axi_clk = 1;
      #25 clk = 0; axi_clk = 0;
    end

    // shift
    scan_en = 1;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      bypass_in = {{$random, $random, $random, $random}};
      rst_n = !(cycle >= {RESET_FIRST} && cycle < {RESET_FIRST + RESET_CYCLES});
      #10 $fwrite(out, "%b\\n", scan_out);
      $fwrite(bypass, "%h\\n", bypass_out);
      #15 clk = 1; axi_clk = 1;
      #25 clk = 0; axi_clk = 0;
    end

    // capture again: the held word leaves first, then bypass_in two cycles late
    scan_en = 0;
    rst_n = 1;
    bypass_in = {{4{{32'h{BYPASS_AFTER:08x}}}}};
    for (cycle = 0; cycle < 3; cycle = cycle + 1) begin
      #25 clk = 1; axi_clk = 1;
      #25 clk = 0; axi_clk = 0;
      $fwrite(bypass, "%h\\n", bypass_out);
    end
    $fclose(out);
    $fclose(bypass);
    $display("shift done after %0d cycles", {cycles});
    $finish;
  end
endmodule
"""
    with open(os.path.join(folder, "tb.v"), "w") as out:
        out.write(text)


def compare(length, sent, received):
    mismatch = None
    for cycle in range(length, len(received)):
        if received[cycle] != str(sent[cycle - length]):
            mismatch = cycle
            break
    if mismatch is None:
        return None
    got = received[mismatch]
    text = f"first mismatch at cycle {mismatch}: expected {sent[mismatch - length]}, got {got}"
    for lag in sorted(range(max(1, length - 32), length + 33), key=lambda lag: abs(lag - length)):
        window = range(lag, len(received))
        if all(received[cycle] == str(sent[cycle - lag]) for cycle in window):
            return text + f"; the output follows the input {lag} cycles behind"
    return text + f"; no delay within {length} +-32 matches"


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of the final netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True, help="standard cell models")
    parser.add_argument("--sram-dir", required=True, help="folder of the SRAM models")
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", default=os.environ.get("SIM", ""),
                        help="simulator command; the file list is appended")
    parser.add_argument("--case", help="sed script that breaks a copy of the netlist")
    parser.add_argument("--margin", type=int, default=512, help="cycles shifted past the longest chain")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    require_file(args.netlist, "netlist")
    chains = read_chains(args.chains)
    models = model_files(args.cells, args.sram_dir)
    folder = args.build
    os.makedirs(folder, exist_ok=True)
    netlist = apply_case(args.case, args.netlist, folder) if args.case else args.netlist

    # chain list against the netlist
    scan_flops, lockups = netlist_instances(netlist)
    listed = {instance for cells in chains.values() for _, instance, kind, _ in cells if kind == "flop"}
    listed_lockups = {instance for cells in chains.values() for _, instance, kind, _ in cells if kind == "lockup"}
    problems = []
    if listed - scan_flops:
        problems.append(f"{len(listed - scan_flops)} listed flops are not scan flops of the netlist, "
                        f"e.g. {sorted(listed - scan_flops)[0]}")
    if scan_flops - listed:
        problems.append(f"{len(scan_flops - listed)} scan flops are on no chain, e.g. {sorted(scan_flops - listed)[0]}")
    if listed_lockups != lockups:
        problems.append(f"lockup latches listed {sorted(listed_lockups)}, in the netlist {sorted(lockups)}")
    print(f"netlist: {len(scan_flops)} scan flops, {len(lockups)} lockup latches; "
          f"chain list: {len(listed)} flops, {len(listed_lockups)} lockups in {len(chains)} chains")

    chain_count = max(chains) + 1
    if sorted(chains) != list(range(chain_count)):
        fail(f"chains {sorted(chains)} are not numbered from 0")
    lengths = {chain: sum(1 for cell in cells if cell[2] == "flop") for chain, cells in chains.items()}
    cycles = max(lengths.values()) + args.margin
    streams = patterns(chain_count, cycles)
    with open(os.path.join(folder, "pattern.txt"), "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")
    write_testbench(folder, chain_count, cycles)

    netlist_path, wrapper_path, count = delayed_netlist(netlist, folder)
    output = os.path.join(folder, "scan_out.txt")
    if os.path.exists(output):
        os.remove(output)
    status, log, elapsed = run_simulator(
        args.simulator, folder, models + [wrapper_path, netlist_path, os.path.join(folder, "tb.v")],
        "sim.log", args.timeout)
    print(f"simulation: {cycles} shift cycles at {PERIOD} ns, {elapsed:.0f} s, exit {status}")
    if status != 0 or "shift done" not in log:
        print("\n".join(log.splitlines()[-20:]))
        fail("the simulation did not finish")
    require_file(output, "scan output dump")
    rows = open(output).read().split()
    if len(rows) != cycles or any(len(row) != chain_count for row in rows):
        fail(f"{output}: expected {cycles} rows of {chain_count} bits")

    failed = bool(problems)

    # bypass hold
    bypass_path = os.path.join(folder, "bypass_out.txt")
    require_file(bypass_path, "bypass output dump")
    held = f"{BYPASS_WORD:08x}" * 4
    after = f"{BYPASS_AFTER:08x}" * 4
    bypass_rows = open(bypass_path).read().split()
    if len(bypass_rows) != cycles + 3:
        fail(f"{bypass_path}: expected {cycles + 3} rows")
    bypass_rows, release_rows = bypass_rows[:cycles], [row.lower() for row in bypass_rows[cycles:]]
    if release_rows != [held, after, after]:
        failed = True
        print(f"bypass_out: after scan_en falls {release_rows}, expected {[held, after, after]}")
    else:
        print("bypass_out: after scan_en falls, the held word and then bypass_in two cycles late")
    changed = [cycle for cycle, row in enumerate(bypass_rows) if row.lower() != held]
    if changed:
        failed = True
        print(f"bypass_out: left {held} in {len(changed)} of {cycles} shift cycles, "
              f"first at cycle {changed[0]} ({bypass_rows[changed[0]]})")
    else:
        print(f"bypass_out: held {held} through {cycles} shift cycles")
    for chain in range(chain_count):
        received = [row[chain_count - 1 - chain] for row in rows]
        lockup = sum(1 for cell in chains[chain] if cell[2] == "lockup")
        label = f"chain {chain}: {lengths[chain]} flops" + (f" + {lockup} lockup" if lockup else "")
        result = compare(lengths[chain], streams[chain], received)
        if result:
            failed = True
            print(f"{label}, {result}")
        else:
            print(f"{label}, OK ({cycles - lengths[chain]} bits out after {lengths[chain]} cycles)")
    for problem in problems:
        print(f"chain list: {problem}")
    if failed:
        fail("scan shift")
    print("PASS: every chain shifts its pattern out after its length, and bypass_out holds")


if __name__ == "__main__":
    main()
