#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_models import CheckError, read_netlists, used_cells, write_cell_models  # noqa: E402

# chains of each level, as the plan's Scan section gives them
CHAINS = {"dlc_bank": 8, "dlc_top": 40}
BANK = "dlc_bank"
EXTRA_BITS = 160
SHIFT_PERIOD_NS = 10
SRAM_MODELS = ["macros/fakeregfile_128x64.v", "macros/fakeram_256x64.v"]


def progress(text):
    print(f"scan: {text}", flush=True)


def port_bits(module, name):
    port = module["ports"].get(name)
    if port is None:
        raise CheckError(f"no port {name}")
    return port["bits"]


def index_loads(module, modules):
    # every input pin of every cell, by the net bit it reads
    loads = {}
    drivers = {}
    for instance, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        if not directions and cell["type"] in modules:
            directions = {name: port["direction"] for name, port in modules[cell["type"]]["ports"].items()}
        for pin, bits in cell["connections"].items():
            direction = directions.get(pin)
            for position, bit in enumerate(bits):
                if direction == "input":
                    loads.setdefault(bit, []).append((instance, pin, position))
                elif direction == "output":
                    drivers[bit] = (instance, pin, position)
    return loads, drivers


def trace_chains(name, modules, count, inner=None):
    # follow each chain from scan_in[i] through buffers, inverters, scan flops
    # and bank chains to a scan output, counting flops and inversions
    module = modules[name]
    loads, _ = index_loads(module, modules)
    cells = module["cells"]
    outputs = {}
    for position, bit in enumerate(port_bits(module, "scan_out")):
        outputs.setdefault(bit, []).append(f"scan_out[{position}]")
    scan_in = port_bits(module, "scan_in")

    # find the nets that carry test_mode through buffers, for the scan output gates
    test_nets = set(port_bits(module, "test_mode"))
    queue = list(test_nets)
    while queue:
        current = queue.pop()
        for instance, pin, _ in loads.get(current, []):
            if re.match(r"(BUF|HB)", cells[instance]["type"]) and pin == "A":
                output = cells[instance]["connections"]["Y"][0]
                if output not in test_nets:
                    test_nets.add(output)
                    queue.append(output)

    def gated_by_test_mode(instance, pin):
        other = "B" if pin == "A" else "A"
        return cells[instance]["connections"][other][0] in test_nets

    chains = []
    used = set()
    for index in range(count):
        bit = scan_in[index]
        length = 0
        inverted = 0
        flops = 0
        end = None
        problem = None
        for _ in range(200000):
            # widen the net through buffers and inverters
            reached = {bit: 0}
            queue = [bit]
            nexts = []
            ends = []
            while queue:
                current = queue.pop()
                parity = reached[current]
                for port_name in outputs.get(current, []):
                    ends.append((port_name, parity))
                for instance, pin, position in loads.get(current, []):
                    kind = cells[instance]["type"]
                    if kind.startswith("SDF") and pin == "SI":
                        nexts.append(("flop", instance, 0, parity))
                    elif inner is not None and kind == BANK and pin == "scan_in":
                        nexts.append(("bank", instance, position, parity))
                    elif (pin == "A" and re.match(r"(BUF|HB|INV|CKINVDC)", kind)) or (
                            pin in ("A", "B") and kind.startswith("AND2") and gated_by_test_mode(instance, pin)):
                        output = cells[instance]["connections"]["Y"][0]
                        if output not in reached:
                            reached[output] = parity ^ (1 if re.match(r"(INV|CKINVDC)", kind) else 0)
                            queue.append(output)
            if ends and not nexts:
                end = ends
                break
            if len(nexts) != 1 or ends:
                problem = f"{len(nexts)} next elements and {len(ends)} outputs after {length} flops"
                break
            kind, instance, position, parity = nexts[0]
            if (instance, position) in used:
                problem = f"{instance} reached twice"
                break
            used.add((instance, position))
            inverted ^= parity
            if kind == "flop":
                length += 1
                flops += 1
                inverted ^= 1
                bit = cells[instance]["connections"]["QN"][0]
            else:
                segment = inner[position]
                if segment["problem"]:
                    problem = f"{instance} chain {position}: {segment['problem']}"
                    break
                length += segment["length"]
                inverted ^= segment["inverted"]
                bit = cells[instance]["connections"]["scan_out"][position]
        else:
            problem = "no end found"
        if end and len(end) != 1:
            problem = f"reaches {len(end)} outputs"
        if end and not problem:
            expected = f"scan_out[{index}]"
            if end[0][0] != expected:
                problem = f"ends at {end[0][0]}, expected {expected}"
            inverted ^= end[0][1]
        chains.append({"index": index, "length": length, "inverted": inverted, "problem": problem})
    flop_count = sum(1 for cell in cells.values() if cell["type"].startswith("SDF"))
    chained = sum(1 for instance, position in used if cells[instance]["type"].startswith("SDF"))
    return chains, flop_count, chained


def write_bench(path, level, chains):
    # the generated shift testbench: one pseudo-random stream a chain, each
    # compared with the chain's output after the chain's length
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    cycles = longest + EXTRA_BITS
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inversions = ", ".join(str(chain["inverted"]) for chain in chains)
    clocks = "  .clk(clk),\n"
    ties = ""
    if level == "dlc_top":
        clocks += "  .reg_clk(clk),\n  .reg_rst_n(1'b1),\n  .reg_req(1'b0),\n  .reg_write(1'b0),\n" \
                  "  .reg_addr(8'd0),\n  .reg_wdata(32'd0),\n  .reg_ack(),\n  .reg_rdata(),\n"
        ties = "  .ing_valid(4'd0),\n  .ing_ready(),\n  .ing_record(256'd0),\n  .list_valid(),\n" \
               "  .list_ready(1'b0),\n  .list_data(),\n"
    else:
        ties = "  .rec_valid(4'd0),\n  .rec_key(152'd0),\n  .rec_round(4'd0),\n  .rec_credit(),\n" \
               "  .rec_landed0(),\n  .rec_landed1(),\n  .ctl_drain_start(1'b0),\n  .ctl_drain_slot(1'b0),\n" \
               "  .ctl_drain_credit(1'b0),\n  .ctl_spill_credit(1'b0),\n  .drain_valid(),\n  .drain_key(),\n" \
               "  .drain_end(),\n  .drain_none(),\n  .spill_valid(),\n  .spill_region(),\n  .spill_slot(),\n" \
               "  .stat_init_done(),\n  .stat_repeat(),\n"
    text = f"""// Generated by scripts/scan_shift.py: scan shift bench of {level}
`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inversions}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [0:CYCLES];
  logic [31:0] stream [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int checked [CHAINS];
  int failed;

  always #{SHIFT_PERIOD_NS / 2} clk = ~clk;

  {level} dut (
{clocks}  .rst_n(1'b1),
{ties}  .scan_en(1'b1),
  .test_mode(1'b1),
  .scan_in(scan_in),
  .scan_out(scan_out)
  );

  initial begin
    // seed one stream a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193 + 32'h5bd1e995);
    end

    // draw every bit to send
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[chain] = stream[chain] ^ (stream[chain] << 13);
        stream[chain] = stream[chain] ^ (stream[chain] >> 17);
        stream[chain] = stream[chain] ^ (stream[chain] << 5);
        sent[cycle][chain] = stream[chain][7];
      end
    end

    $display("scan: shifting %0d cycles through %0d chains", CYCLES, CHAINS);
    scan_in = sent[0];

    // compare each output after the edge with the bit sent LENGTH edges before
    for (int edges = 1; edges <= CYCLES; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= LENGTH[chain]) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (sent[edges - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
            mismatches[chain]++;
          end
        end
      end
      scan_in = sent[edges];
      if (edges % 500 == 0) begin
        $display("scan: %0d of %0d cycles", edges, CYCLES);
      end
    end

    // report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && unknown[chain] == 0 && checked[chain] > 0) begin
        $display("scan: chain %0d length %0d inverted %0d: %0d bits compared, PASS", chain, LENGTH[chain],
                 INVERTED[chain], checked[chain]);
      end else begin
        $display("scan: chain %0d length %0d inverted %0d: %0d bits compared, %0d wrong, %0d unknown, FAIL",
                 chain, LENGTH[chain], INVERTED[chain], checked[chain], mismatches[chain], unknown[chain]);
        failed++;
      end
    end
    $display("scan: bench done, %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--netlist", required=True, help="the level's stitched netlist")
    parser.add_argument("--bank-netlist", help="the bank's stitched netlist, for the top")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    arguments = parser.parse_args()
    level = arguments.level
    os.makedirs(arguments.out, exist_ok=True)
    started = time.time()

    # read and trace
    netlists = [arguments.netlist]
    if level == "dlc_top":
        if not arguments.bank_netlist:
            raise CheckError("the top needs --bank-netlist")
        netlists.insert(0, arguments.bank_netlist)
    progress(f"{level}: reading {' '.join(netlists)}")
    modules = read_netlists(netlists, arguments.out)
    for name in ([BANK] if level == "dlc_top" else []) + [level]:
        if name not in modules:
            raise CheckError(f"no module {name} in the netlists")
    inner = None
    if level == "dlc_top":
        inner, flops, chained = trace_chains(BANK, modules, CHAINS[BANK])
        progress(f"dlc_bank: {chained} of {flops} scan flops on its {CHAINS[BANK]} chains")
        if chained != flops:
            raise CheckError(f"dlc_bank: {flops - chained} scan flops on no chain")
    chains, flops, chained = trace_chains(level, modules, CHAINS[level], inner)
    progress(f"{level}: {chained} of {flops} own scan flops on its {CHAINS[level]} chains")
    broken = [chain for chain in chains if chain["problem"]]
    for chain in chains:
        progress(f"chain {chain['index']}: length {chain['length']} in the netlist, inverted {chain['inverted']}"
                 + (f", {chain['problem']}" if chain["problem"] else ""))
    if broken:
        raise CheckError(f"{len(broken)} chains could not be traced, first chain {broken[0]['index']}")
    if chained != flops:
        raise CheckError(f"{flops - chained} scan flops on no chain")

    # models and bench
    cells = used_cells(modules, [level])
    models = write_cell_models(cells, os.path.join(arguments.out, "models"))
    bench = os.path.join(arguments.out, "scan_tb.sv")
    cycles = write_bench(bench, level, chains)
    files = models + SRAM_MODELS + netlists + [bench]
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    progress(f"{level}: bench of {cycles} shift cycles in {bench}, {len(cells)} cell types")

    # run the bench
    log = os.path.join(arguments.out, "sim.log")
    if not os.environ.get("SIM"):
        raise CheckError("no simulator command in SIM")
    command = shlex.split(os.environ["SIM"]) + ["-f", file_list, "--top", "scan_tb"]
    progress(f"running {' '.join(command[:2])} on {len(files)} files")
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {arguments.timeout} s")
    with open(log, "w") as handle:
        handle.write(done.stdout)
    lines = done.stdout.splitlines()
    if done.returncode != 0:
        print("\n".join(lines[-20:]))
        raise CheckError(f"the simulation exited with {done.returncode}, see {log}")

    # read the bench's own report
    passed = 0
    for line in lines:
        if line.startswith("scan: "):
            print(line, flush=True)
        match = re.match(r"scan: chain (\d+) length (\d+) .*, (PASS|FAIL)$", line)
        if match and match.group(3) == "PASS":
            passed += 1
    done_line = [line for line in lines if line.startswith("scan: bench done")]
    if not done_line:
        raise CheckError(f"the bench did not finish, see {log}")
    progress(f"{level}: {passed} of {len(chains)} chains shift correctly, {time.time() - started:.0f} s")
    if passed != CHAINS[level]:
        print(f"scan: {level} FAIL")
        return 1
    print(f"scan: {level} PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError) as error:
        # a missing input, an untraceable chain or a failed run fails the check
        print(f"scan: FAIL, {error}")
        sys.exit(1)
