#!/usr/bin/env python3
import argparse
import json
import re
import sys

CONTROL = re.compile(r"(_n$|valid|ready|(^|_)de$|sync|_ctl|(^|_)en$|enable|_we|_ce|adv|irq|led|reset|rst|"
                     r"start|done|busy|error|drop|lost|event|stall|req$|ack$|push|pop|full|empty)")


# The JSON netlist gives an unpacked array port as one flat vector, so its
# element count is read from the port declaration in the source.
def array_sizes(sources, top, names):
    text = ""
    for source in sources:
        with open(source) as handle:
            body = re.sub(r"//.*", "", handle.read())
        match = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", body, re.S)
        if match:
            text = match.group(1)
            break
    sizes = {}
    for name in names:
        match = re.search(rf"\b(input|output|inout)\b[^;()]*?\b{name}\s*((\[[^\]]*\]\s*)+)[,)]", text)
        if not match:
            continue
        dimensions = re.findall(r"\[([^\]]*)\]", match.group(2))
        if len(dimensions) != 1:
            sys.exit(f"make_harness: {top}.{name} has more than one unpacked dimension")
        bounds = [part.strip() for part in dimensions[0].split(":")]
        if not all(re.fullmatch(r"\d+", bound) for bound in bounds):
            sys.exit(f"make_harness: {top}.{name} has an unpacked size that is not a number: [{dimensions[0]}]")
        numbers = [int(bound) for bound in bounds]
        sizes[name] = numbers[0] if len(numbers) == 1 else abs(numbers[0] - numbers[1]) + 1
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--plant", help="output forced unknown for 20 ns after checking starts")
    parser.add_argument("--sources", nargs="*", default=[], help="source files, read for unpacked array ports")
    args = parser.parse_args()

    with open(args.json) as handle:
        design = json.load(handle)
    if args.top not in design["modules"]:
        sys.exit(f"make_harness: module {args.top} not in {args.json}")
    ports = design["modules"][args.top]["ports"]

    clocks, resets, inputs, outputs, inouts = [], [], [], [], []
    for name, port in ports.items():
        width = len(port["bits"])
        direction = port["direction"]
        if direction == "input" and width == 1 and re.search(r"(^|_)(clk|clock)(_|$)|clk$", name):
            clocks.append(name)
        elif direction == "input" and width == 1 and re.search(r"(^|_)(rst|reset)(_|$)|rst_n|reset_n", name):
            resets.append(name)
        elif direction == "input":
            inputs.append((name, width))
        elif direction == "output":
            outputs.append((name, width))
        else:
            inouts.append((name, width))
    if not outputs:
        sys.exit(f"make_harness: {args.top} has no output")

    # ARRAY PORTS
    sizes = array_sizes(args.sources, args.top, list(ports))
    for name, count in sizes.items():
        if len(ports[name]["bits"]) % count:
            sys.exit(f"make_harness: {args.top}.{name} is {len(ports[name]['bits'])} bits, not {count} equal elements")

    def elements(name, width):
        if name not in sizes:
            return [(name, width)]
        return [(f"{name}[{index}]", width // sizes[name]) for index in range(sizes[name])]

    def declaration(kind, name, width):
        if name not in sizes:
            return f"  {kind} [{width - 1}:0] {name};"
        return f"  {kind} [{width // sizes[name] - 1}:0] {name} [{sizes[name]}];"

    # A field of a bundle with its own valid is only checked through that valid.
    valids = [name[:-len("valid")] for name, _ in outputs if name.endswith("_valid")]
    control = [(name, width) for name, width in outputs
               if (width == 1 or CONTROL.search(name)) and not any(name.startswith(prefix) and
                                                                    not name.endswith("valid") for prefix in valids)]
    data = [(name, width) for name, width in outputs if (name, width) not in control]

    lines = ["`timescale 1ns / 1ps", "", f"module xcheck_{args.top};", ""]
    for name in clocks + resets:
        lines.append(f"  logic {name};")
    for name, width in inputs + outputs:
        kind = "logic" if (name, width) in inputs else "wire"
        lines.append(declaration(kind, name, width))
    # An inout reads low when the unit leaves it undriven, as a pull-down would.
    for name, width in inouts:
        lines.append(declaration("wire", name, width))
        for element, _ in elements(name, width):
            lines.append(f"  assign (weak0, weak1) {element} = '0;")
    lines.append("")

    # CLOCKS
    # Each clock gets its own period between 6 and 13 ns, so domains drift.
    lines.append("  // CLOCKS")
    for index, name in enumerate(clocks):
        half = 3.0 + 0.37 * index + 0.11 * (index % 3)
        lines.append(f"  initial {name} = 1'b0;")
        lines.append(f"  always #{half:.3f} {name} = !{name};")
    lines.append("")

    lines.append(f"  {args.top} dut (")
    connections = [f"    .{name}({name})" for name in clocks + resets] + \
                  [f"    .{name}({name})" for name, _ in inputs + outputs + inouts]
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    def concat(items):
        names = [element for name, width in items for element, _ in elements(name, width)]
        return "{" + ", ".join(names) + "}" if names else "1'b0"

    lines.append(f"  wire [{sum(w for _, w in control) - 1 if control else 0}:0] xc_control = {concat(control)};")
    lines.append(f"  wire [{sum(w for _, w in data) - 1 if data else 0}:0] xc_data = {concat(data)};")
    lines.append("")
    lines.append("  logic xc_armed = 1'b0;")
    lines.append("  logic xc_random = 1'b0;")
    lines.append("  int   xc_unknown_idle = 0, xc_unknown_random = 0, xc_unknown_data = 0, xc_changes = 0;")
    lines.append("")

    # STIMULUS
    # Inputs are idle (active-low names high, others low) through reset and
    # for 2 us after it, then random known values on every clock of the
    # first clock for 2 us.
    lines.append("  // STIMULUS")
    lines.append("  task automatic xc_idle_inputs;")
    for name, width in inputs:
        for element, element_width in elements(name, width):
            value = f"{{{element_width}{{1'b1}}}}" if name.endswith("_n") else "'0"
            lines.append(f"    {element} = {value};")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic xc_random_values;")
    for name, width in inputs:
        for element, element_width in elements(name, width):
            words = (element_width + 31) // 32
            lines.append(f"    {element} = {{" + ", ".join(["$urandom"] * words) + "};")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    xc_idle_inputs();")
    for name in resets:
        active = "1'b0" if name.endswith("_n") else "1'b1"
        lines.append(f"    {name} = {active};")
    lines.append("    #300;")
    if clocks:
        lines.append(f"    @(negedge {clocks[0]});")
    for name in resets:
        inactive = "1'b1" if name.endswith("_n") else "1'b0"
        lines.append(f"    {name} = {inactive};")
    lines.append("    #1000 xc_armed = 1'b1;")
    if args.plant:
        lines.append(f"    #100 force dut.{args.plant} = 1'bx;")
        lines.append(f"    #20 release dut.{args.plant};")
    lines.append("    #2000 xc_random = 1'b1;")
    lines.append("    #2000;")
    lines.append("    if (xc_unknown_idle || xc_unknown_random)")
    lines.append(f"      $display(\"FAIL xcheck {args.top}: %0d unknown control values with idle inputs, "
                 f"%0d with random inputs, %0d changes\", xc_unknown_idle, xc_unknown_random, xc_changes);")
    lines.append("    else")
    lines.append(f"      $display(\"PASS xcheck {args.top}: no unknown control output in 4 us after reset "
                 f"({len(control)} outputs, %0d changes)\", xc_changes);")
    lines.append(f"    $display(\"xcheck {args.top}: %0d unknown values on data outputs\", xc_unknown_data);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    if clocks and inputs:
        lines.append(f"  always @(posedge {clocks[0]}) if (xc_random) #0.5 xc_random_values();")
        lines.append("")

    # CHECK
    lines.append("  // CHECK")
    lines.append("  always @(xc_control) begin")
    lines.append("    xc_changes++;")
    lines.append("    if (xc_armed && $isunknown(xc_control)) begin")
    lines.append("      if (xc_random) xc_unknown_random++;")
    lines.append("      else xc_unknown_idle++;")
    lines.append("      if (xc_unknown_idle + xc_unknown_random <= 5)")
    lines.append(f"        $display(\"xcheck {args.top}: %0.3f us unknown control output %b\", $realtime / 1000.0, "
                 "xc_control);")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  always @(xc_data) if (xc_armed && $isunknown(xc_data)) xc_unknown_data++;")
    lines.append("")
    lines.append("endmodule")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    names = ", ".join(name for name, _ in control)
    print(f"make_harness: {args.top}: clocks {clocks or 'none'}, resets {resets or 'none'}, control outputs {names}")


if __name__ == "__main__":
    main()
