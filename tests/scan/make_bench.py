import argparse
import re
import sys


def top_ports(netlist, top):
    text = open(netlist).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"make_bench: module {top} not found in {netlist}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            name = name.strip()
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports[name] = (direction, width)
    if not ports:
        sys.exit(f"make_bench: no ports read from {top}")
    return ports


def chain_lengths(chain_file):
    lengths = {}
    for number, line in enumerate(open(chain_file), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            sys.exit(f"make_bench: {chain_file}:{number}: expected 'chain instance'")
        chain = int(fields[0])
        lengths[chain] = lengths.get(chain, 0) + 1
    if not lengths:
        sys.exit(f"make_bench: {chain_file} lists no flop")
    return [lengths.get(chain, 0) for chain in range(max(lengths) + 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--top", default="rtr_top")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--high", default="test_mode,scan_en,rst_n,presetn")
    arguments = parser.parse_args()

    ports = top_ports(arguments.netlist, arguments.top)
    lengths = chain_lengths(arguments.chains)
    high = arguments.high.split(",")
    for name in ["scan_in", "scan_out", arguments.clock] + high:
        if name not in ports:
            sys.exit(f"make_bench: {arguments.top} has no port {name}")
    if ports["scan_in"][1] != len(lengths) or ports["scan_out"][1] != len(lengths):
        sys.exit(f"make_bench: {len(lengths)} chains in {arguments.chains}, "
                 f"scan_in has {ports['scan_in'][1]} bits")
    if 0 in lengths:
        sys.exit(f"make_bench: empty chain {lengths.index(0)}")

    longest = max(lengths)
    lines = ["module scan_bench;"]
    for name, (direction, width) in ports.items():
        lines.append(f"  logic [{width - 1}:0] {name};")
    lines.append(f"  {arguments.top} dut (.*);")
    lines += [
        "",
        f"  localparam int CHAINS = {len(lengths)};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"  localparam int FLUSH = {longest + 4};",
        f"  localparam int CYCLES = {2 * longest + 20} + FLUSH;",
        "  bit history [CHAINS][CYCLES + 1];",
        "  int errors [CHAINS];",
        "  int ones [CHAINS];",
        "",
        "  initial begin",
    ]
    for name, (direction, width) in ports.items():
        if direction == "input" and name != "scan_in":
            value = "'1" if name in high else "'0"
            lines.append(f"    {name} = {value};")
    lines += [
        "    scan_in = '0;",
        "    #20;",
        "    for (int t = 1; t <= CYCLES; t++) begin",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        history[c][t] = (t > FLUSH) ? 1'($urandom) : 1'b0;",
        "        scan_in[c] = history[c][t];",
        "      end",
        f"      #10 {arguments.clock} = 1'b1;",
        "      #1;",
        "      if (t > FLUSH)",
        "        for (int c = 0; c < CHAINS; c++) begin",
        "          int source;",
        "          bit expected;",
        "          source = t - LENGTH[c] + 1;",
        "          expected = (source >= 1) ? history[c][source] : 1'b0;",
        "          if (scan_out[c] !== expected) begin",
        "            if (errors[c] < 3)",
        "              $display(\"chain %0d: cycle %0d scan_out %b, expected %b\", c, t, scan_out[c], expected);",
        "            errors[c]++;",
        "          end",
        "          ones[c] += int'(scan_out[c]);",
        "        end",
        f"      #9 {arguments.clock} = 1'b0;",
        "    end",
        "    begin",
        "      int failed;",
        "      failed = 0;",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        $display(\"chain %0d: length %0d, %0d mismatches, %0d ones out\", c, LENGTH[c], errors[c], ones[c]);",
        "        if (errors[c] != 0 || ones[c] == 0)",
        "          failed++;",
        "      end",
        "      if (failed != 0) begin",
        "        $display(\"SCAN FAIL: %0d of %0d chains\", failed, CHAINS);",
        "        $fatal(1);",
        "      end",
        "      $display(\"SCAN PASS: %0d chains\", CHAINS);",
        "      $finish;",
        "    end",
        "  end",
        "endmodule",
    ]
    print("\n".join(lines))


main()
