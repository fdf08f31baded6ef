import argparse
import fnmatch
import re
import sys


def top_ports(files, top):
    for path in files:
        text = open(path).read()
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if match:
            break
    else:
        sys.exit(f"make_bench: module {top} not found")
    body = re.sub(r"//[^\n]*", "", match.group(1))
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?"
            r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b)[A-Za-z_]\w*)*)", body):
        for name in names.split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports[name.strip()] = (direction, width)
    if not ports:
        sys.exit(f"make_bench: no ports read from {top}")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    parser.add_argument("--top", default="rtr_top")
    parser.add_argument("--clocks", default="core_clk=7.5,fab*_clk_in=15,pclk=20")
    parser.add_argument("--resets", default="rst_n,presetn")
    parser.add_argument("--data", default="*_data,*prdata")
    parser.add_argument("--run-ns", type=float, default=3000)
    arguments = parser.parse_args()

    ports = top_ports(arguments.files, arguments.top)
    clocks = dict(item.split("=") for item in arguments.clocks.split(","))
    resets = arguments.resets.split(",")
    data = arguments.data.split(",")
    for name in resets:
        if name not in ports:
            sys.exit(f"make_bench: {arguments.top} has no reset {name}")

    lines = ["`timescale 1ns/10ps", "module xprop_bench;"]
    for name, (direction, width) in ports.items():
        lines.append(f"  logic [{width - 1}:0] {name};")
    lines += [f"  {arguments.top} dut (.*);", "", "  logic checking = 1'b0;", ""]

    # clocks, each with its own phase so that no two edges meet
    phase = 0.0
    clocked = []
    for pattern, period in clocks.items():
        for name in ports:
            if ports[name][0] == "input" and fnmatch.fnmatch(name, pattern):
                phase += 0.37
                half = float(period) / 2
                lines.append(f"  initial begin {name} = 1'b0; #{phase:.2f}; forever #{half} {name} = ~{name}; end")
                clocked.append(name)
    if not clocked:
        sys.exit("make_bench: no clock input found")

    lines += ["", "  initial begin"]
    for name, (direction, width) in ports.items():
        if direction == "input" and name not in clocked:
            lines.append(f"    {name} = '0;")
    lines += ["    #100;"]
    lines += [f"    {name} = 1'b1;" for name in resets]
    lines += ["    checking = 1'b1;", f"    #{arguments.run_ns};", "    checking = 1'b0;", "    report;", "  end", ""]

    controls = [name for name, (direction, width) in ports.items()
                if direction == "output" and not any(fnmatch.fnmatch(name, p) for p in data)]
    if not controls:
        sys.exit("make_bench: no control output")
    lines += [f"  int unknown [{len(controls)}];", f"  real first [{len(controls)}];", ""]
    lines += ["  always #0.5", "    if (checking) begin"]
    for index, name in enumerate(controls):
        lines += [f"      if ($isunknown({name})) begin",
                  f"        if (unknown[{index}] == 0) first[{index}] = $realtime;",
                  f"        unknown[{index}]++;",
                  "      end"]
    lines += ["    end", "", "  task automatic report;", "    int failed = 0;"]
    for index, name in enumerate(controls):
        lines += [f"    if (unknown[{index}] != 0) begin",
                  f"      $display(\"{name}: unknown at %0d samples, first at %0.1f ns, value %b\", "
                  f"unknown[{index}], first[{index}], {name});",
                  "      failed++;",
                  "    end"]
    lines += [f"    $display(\"checked {len(controls)} control outputs for %0.0f ns after reset\", {arguments.run_ns});",
              "    if (failed != 0) begin",
              "      $display(\"XPROP FAIL: %0d outputs unknown\", failed);",
              "      $fatal(1);",
              "    end",
              "    $display(\"XPROP PASS\");",
              "    $finish;",
              "  endtask",
              "endmodule"]
    print("\n".join(lines))


main()
