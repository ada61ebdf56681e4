# Scan shift bench generator
import argparse
import re
import sys

CHAIN_LINE = re.compile(
    r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\S+) length (\d+) inversions (\d+)$")
SCAN_CELL = re.compile(r"^\s*SDF\w+\s")
EXTRA_CYCLES = 256
REPORT_CYCLES = 500


def fail(message):
    print(f"scan_shift: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            line = line.rstrip("\n")
            if line.startswith(("flop ", "block ")):
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line '{line}'")
            index, in_bit, out_bit, clock, length, inversions = match.groups()
            if not (index == in_bit == out_bit):
                fail(f"{path}:{number}: chain {index} is not on scan_in[{index}] and scan_out[{index}]")
            if int(length) == 0:
                fail(f"{path}:{number}: chain {index} is empty")
            chains[int(index)] = (clock, int(length), int(inversions) % 2)
    if sorted(chains) != list(range(len(chains))) or not chains:
        fail(f"{path}: chain indices {sorted(chains)} are not 0 to {len(chains) - 1}")
    return chains


def module_text(path, name):
    with open(path) as netlist:
        text = netlist.read()
    start = text.find(f"module {name} (")
    if start < 0:
        fail(f"{path} holds no module {name}")
    end = text.find("endmodule", start)
    return text[start:end]


def count_scan_cells(text):
    return sum(1 for line in text.splitlines() if SCAN_CELL.match(line))


def count_instances(text, master):
    return len(re.findall(rf"^\s*{master}\s+\S+\s*\(", text, re.MULTILINE))


def write_bench(path, top, chains, ports):
    count = len(chains)
    lengths = ", ".join(str(chains[index][1]) for index in range(count))
    parities = ", ".join(f"1'b{chains[index][2]}" for index in range(count))
    cycles = max(chain[1] for chain in chains.values()) + EXTRA_CYCLES
    clocks = [port for port in ("clk", "axi_clk") if port in ports]
    connections = [f"    .{port}(clk)" for port in clocks]
    connections += ["    .scan_en(scan_en)", "    .test_mode(test_mode)",
                    "    .scan_in(scan_in)", "    .scan_out(scan_out)"]
    lines = f"""// Scan shift bench
module scan_shift_bench;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit PARITY [CHAINS] = '{{{parities}}};

  logic              clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [31:0]       pattern [CHAINS];
  bit                sent [CHAINS][CYCLES];
  int                compared [CHAINS];
  int                mismatches [CHAINS];
  int                failed;
  bit                expected;

  {top} dut (
{(","+chr(10)).join(connections)}
  );

  initial begin
    // Select shift mode with the clocks low
    clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1ace_b00c ^ (chain * 32'h9e37_79b9);
      compared[chain] = 0;
      mismatches[chain] = 0;
      $display("scan_shift: chain %0d has %0d flops, inversion parity %0d", chain, LENGTH[chain],
               PARITY[chain]);
    end
    #10;

    // Shift a pseudo-random sequence into every chain
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {{pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]}};
        sent[chain][cycle] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;

      // Compare each output with the bit sent one chain length earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          expected = sent[chain][cycle - LENGTH[chain] + 1] ^ PARITY[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan_shift: chain %0d cycle %0d gave %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
      end
      if ((cycle + 1) % {REPORT_CYCLES} == 0 || cycle == CYCLES - 1) begin
        $display("scan_shift: cycle %0d of %0d", cycle + 1, CYCLES);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d bits compared, %0d mismatches", chain, compared[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan chain mismatch");
    end
    $display("scan_shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
"""
    with open(path, "w") as bench:
        bench.write(lines)
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=NETLIST")
    parser.add_argument("--bench", required=True)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    top_text = module_text(arguments.netlist, arguments.top)
    header = top_text[:top_text.find(");")]
    ports = set(re.findall(r"\b(\w+)\b", header))
    for port in ("scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in ports:
            fail(f"{arguments.top} has no port {port}")

    # Check that the description covers every scan flop
    flops = count_scan_cells(top_text)
    for entry in arguments.partition:
        name, netlist = entry.split("=", 1)
        instances = count_instances(top_text, name)
        partition_flops = count_scan_cells(module_text(netlist, name))
        print(f"scan_shift: {instances} instances of {name} with {partition_flops} scan flops each")
        flops += instances * partition_flops
    described = sum(chain[1] for chain in chains.values())
    if described != flops:
        fail(f"the chains hold {described} flops, the netlist {flops}")
    print(f"scan_shift: {len(chains)} chains hold all {flops} scan flops")

    cycles = write_bench(arguments.bench, arguments.top, chains, ports)
    print(f"scan_shift: bench shifts {cycles} cycles")


if __name__ == "__main__":
    main()
