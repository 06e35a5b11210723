#!/usr/bin/env python3
"""Put register stations in front of a partition's ports in a gate-level netlist, as a planted fault
for the latency monitors (doc/verification.rst)."""

import argparse
import re
import sys

STATIONS_MODULE = """
module vsu_planted_stations #(parameter WIDTH = 1, parameter DEPTH = 1) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);
  reg [WIDTH-1:0] stage [0:DEPTH-1];
  integer index;

  always @(posedge clk) begin
    stage[0] <= d;
    for (index = 1; index < DEPTH; index = index + 1)
      stage[index] <= stage[index - 1];
  end

  assign q = stage[DEPTH-1];
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True, help="the partition's module")
    parser.add_argument("--prefix", required=True, help="ports whose names start with this")
    parser.add_argument("--stations", type=int, default=2)
    parser.add_argument("--clock", default="clk")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    instance_pattern = re.compile(r"^\s*" + re.escape(arguments.module) + r"\s+(\S+)\s*\((.*?)\);", re.M | re.S)
    port_pattern = re.compile(r"\.(" + re.escape(arguments.prefix) + r"\w*)\((\{[^}]*\}|[^()]*)\)")

    planted = []
    pieces = []
    position = 0
    for instance in instance_pattern.finditer(text):
        name = instance.group(1)
        connections = instance.group(2)

        def replace(match):
            port, expression = match.group(1), match.group(2).strip()
            width = len(expression.strip("{}").split(",")) if expression.startswith("{") else 1
            wire = f"planted_{name}_{port}"
            planted.append(f"  wire [{width - 1}:0] {wire};\n"
                           f"  vsu_planted_stations #(.WIDTH({width}), .DEPTH({arguments.stations})) {wire}_stations "
                           f"(.clk({arguments.clock}), .d({expression}), .q({wire}));\n")
            return f".{port}({wire})"

        changed, count = port_pattern.subn(replace, connections)
        if count == 0:
            sys.exit(f"plant_stations: instance {name} has no port starting with {arguments.prefix}")
        pieces.append(text[position:instance.start(2)])
        pieces.append(changed)
        position = instance.end(2)
    if not planted:
        sys.exit(f"plant_stations: no instance of {arguments.module}")
    pieces.append(text[position:])
    result = "".join(pieces)

    # the stations go into the module that holds the instances
    first = instance_pattern.search(result).start()
    end = result.index("endmodule", first)
    result = result[:end] + "".join(planted) + result[end:] + STATIONS_MODULE
    open(arguments.output, "w").write(result)
    print(f"plant_stations: {len(planted)} ports given {arguments.stations} stations each")


if __name__ == "__main__":
    main()
