#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import sys

SWITCHED = (4, 5, 6, 7)
ALWAYS_ON = (0, 1, 2, 3)
STATEMENT = re.compile(r"^ (\w+) (\\\S+ |\w+) ?\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*((?:\{[^{}]*\})|[^(){}]*?)\s*\)", re.S)
PORT = re.compile(r"^ (input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")


def fail(text):
    print("NETSIM FAIL: %s" % text)
    sys.exit(1)


def statements(text):
    """(master, instance, {pin: net text}) for every cell and block instance."""
    found = []
    for match in STATEMENT.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        found.append((master, name, dict(PIN.findall(body))))
    return found


def bits(net):
    """Nets of a connection, least significant bit first."""
    net = net.strip()
    if net.startswith("{"):
        return [part.strip() for part in reversed(net[1:-1].split(","))]
    return [net]


def reference(path, name, pin):
    """A hierarchical reference; an escaped name keeps its closing space."""
    separator = " ." if name.startswith("\\") else "."
    return "%s.%s%s%s" % (path, name, separator, pin)


def label(scope, name, pin):
    text = "%s/%s/%s" % (scope, name.lstrip("\\"), pin) if scope else "%s/%s" % (name.lstrip("\\"), pin)
    return text.replace("\\", "\\\\").replace('"', '\\"')


def output_pin(pins):
    return "QN" if "QN" in pins else "Q"


# NETLISTS
def read_partition(path):
    text = path.read_text()
    if not re.search(r"^module obr_part\b", text, re.M):
        fail("%s holds no module obr_part" % path)
    ports = [(direction, name, int(msb) if msb else None) for direction, msb, _, name in PORT.findall(text)]
    outputs = [(name, width) for direction, name, width in ports if direction == "output"]
    cells = statements(text)
    registers = [(name, output_pin(pins)) for master, name, pins in cells if REGISTER.match(master)]
    scan_flops = [name for master, name, pins in cells if REGISTER.match(master) and "SI" in pins]
    memories = []
    for master, name, pins in cells:
        shape = re.match(r"^fakeram_(\d+)x(\d+)$", master)
        if shape:
            memories.append((name, int(shape.group(1)), int(shape.group(2))))
    return outputs, registers, scan_flops, memories, cells


def read_top(path):
    text = path.read_text()
    if not re.search(r"^module obr_top\b", text, re.M):
        fail("%s holds no module obr_top" % path)
    cells = statements(text)
    registers = [(name, output_pin(pins)) for master, name, pins in cells if REGISTER.match(master)]
    scan_flops = [name for master, name, pins in cells if REGISTER.match(master) and "SI" in pins]
    clock_gates = [name for master, name, pins in cells if CLOCK_GATE.match(master)]
    clamps = [(master, name, pins) for master, name, pins in cells if ".u_clamp.u_and" in name]
    partitions = {name: pins for master, name, pins in cells if master == "obr_part"}
    return registers, scan_flops, clock_gates, clamps, partitions, cells


# SWITCHED NETS
# Every net that an output of u_part_4 to u_part_7 drives is followed through
# the top's cells until it reaches a clamp, so that cells placed between a
# switched pin and its clamp are listed. The clamp's other input is its
# isolation enable, since the flow may swap the AND gate's pins.
def switched_paths(partitions, outputs, cells, clamps):
    loads = {}
    for master, name, pins in cells:
        if master == "obr_part":
            continue
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                loads.setdefault(net.strip(), []).append((master, name, pin, pins))
    clamp_names = {name for _, name, _ in clamps}
    data_pins = {}
    reached = 0
    idle = 0
    between = []
    unclamped = []
    for index in SWITCHED:
        pins = partitions.get("u_part_%d" % index)
        if pins is None:
            fail("the top netlist has no instance u_part_%d" % index)
        for port, width in outputs:
            if port not in pins:
                idle += 1 if width is None else width + 1
                continue
            for net in bits(pins[port]):
                frontier = [net]
                seen = set()
                found = False
                while frontier:
                    current = frontier.pop()
                    for master, name, pin, cell_pins in loads.get(current, []):
                        if name in clamp_names:
                            found = True
                            data_pins[name] = pin
                        elif name not in seen and re.match(r"^(BUF|HB)", master):
                            seen.add(name)
                            between.append(name)
                            frontier.append(cell_pins["Y"].strip())
                        elif name not in seen:
                            seen.add(name)
                            unclamped.append("u_part_%d/%s -> %s (%s)" % (index, port, name.lstrip("\\"), master))
                if found:
                    reached += 1
                elif not loads.get(net):
                    idle += 1
    missing = clamp_names - set(data_pins)
    if missing:
        fail("%d clamps take no switched output, for example %s" % (len(missing), sorted(missing)[0]))
    return reached, idle, between, unclamped, data_pins


def clamp_data_pins(top, part):
    """{clamp instance: the input pin that the switched output drives}"""
    outputs = read_partition(part)[0]
    cells = statements(top.read_text())
    clamps = [(master, name, pins) for master, name, pins in cells if ".u_clamp.u_and" in name]
    partitions = {name: pins for master, name, pins in cells if master == "obr_part"}
    return switched_paths(partitions, outputs, cells, clamps)[4]


# INCLUDE FILE
def write_include(out, top, part, seed):
    outputs, part_registers, part_scan, memories, part_cells = read_partition(part)
    top_registers, top_scan, clock_gates, clamps, partitions, top_cells = read_top(top)
    if not part_registers or not top_registers:
        fail("no registers found in %s or %s" % (part, top))
    if len(clock_gates) != 8:
        fail("%d clock gates in %s, expected 8" % (len(clock_gates), top))
    if not clamps:
        fail("no clamp (u_clamp.u_and) in %s" % top)
    reached, idle, between, unclamped, data_pins = switched_paths(partitions, outputs, top_cells, clamps)

    aon = [("dut", "", name, pin) for name, pin in top_registers]
    for index in ALWAYS_ON:
        aon += [("dut.u_part_%d" % index, "u_part_%d" % index, name, pin) for name, pin in part_registers]
    switched = []
    for index in SWITCHED:
        switched += [("dut.u_part_%d" % index, "u_part_%d" % index, name, pin) for name, pin in part_registers]
    preload = len(top_scan) + len(ALWAYS_ON) * len(part_scan)

    rng = random.Random(seed)
    lines = ["// Written by sim/netsim/probes.py from %s and %s." % (top, part)]
    lines += [
        "localparam int AON_REGISTERS = %d;" % len(aon),
        "localparam int SWITCHED_REGISTERS = %d;" % len(switched),
        "localparam int CLOCK_GATE_PINS = %d;" % (2 * len(clock_gates)),
        "localparam int CLAMPS = %d;" % len(clamps),
        "logic [AON_REGISTERS-1:0] aon_q;",
        "logic [SWITCHED_REGISTERS-1:0] switched_q;",
        "logic [CLOCK_GATE_PINS-1:0] clock_gate_pins;",
        "logic [CLAMPS-1:0] clamp_out;",
        "logic [CLAMPS-1:0] clamp_isolate_n;",
        "string aon_names [AON_REGISTERS];",
        "string clock_gate_names [CLOCK_GATE_PINS];",
        "string clamp_names [CLAMPS];",
        "",
    ]

    lines.append("task automatic sample_aon();")
    for index, (path, scope, name, pin) in enumerate(aon):
        lines.append("  aon_q[%d] = %s;" % (index, reference(path, name, pin)))
    for index, name in enumerate(clock_gates):
        lines.append("  clock_gate_pins[%d] = %s;" % (2 * index, reference("dut", name, "ENA")))
        lines.append("  clock_gate_pins[%d] = %s;" % (2 * index + 1, reference("dut", name, "SE")))
    lines.append("endtask\n")

    lines.append("task automatic sample_clamps();")
    # A clamp cell with one input has lost its enable, and is judged by the
    # enable of the first whole clamp.
    whole = [(name, "A" if data_pins[name] == "B" else "B") for master, name, pins in clamps if len(pins) == 3]
    if not whole:
        fail("no clamp in %s has both inputs" % top)
    for index, (master, name, pins) in enumerate(clamps):
        enable = (name, "A" if data_pins[name] == "B" else "B") if len(pins) == 3 else whole[0]
        if len(pins) != 3:
            print("NETSIM probes: clamp %s (%s) has no isolation input" % (name.lstrip("\\"), master))
        lines.append("  clamp_out[%d] = %s;" % (index, reference("dut", name, "Y")))
        lines.append("  clamp_isolate_n[%d] = %s;" % (index, reference("dut", *enable)))
    lines.append("endtask\n")

    lines.append("task automatic sample_switched();")
    for index, (path, scope, name, pin) in enumerate(switched):
        lines.append("  switched_q[%d] = %s;" % (index, reference(path, name, pin)))
    lines.append("endtask\n")

    # A preload gives every scan flop of a group a known value through its
    # scan input on one shift edge, as a full scan load would. The SRAMs get
    # random words once the preloaded registers drive their pins, because an
    # access with an unknown address spoils every word of the model.
    for group, paths in (("aon", ["dut"] + ["dut.u_part_%d" % index for index in ALWAYS_ON]),
                         ("switched", ["dut.u_part_%d" % index for index in SWITCHED])):
        flops = [(path, name) for path in paths for name in (top_scan if path == "dut" else part_scan)]
        lines.append("task automatic force_%s_preload();" % group)
        for path, name in flops:
            lines.append("  force %s = 1'b%d;" % (reference(path, name, "SI"), rng.getrandbits(1)))
            if group == "switched":
                lines.append("  force %s = 1'b1;" % reference(path, name, "SE"))
        lines.append("endtask\n")
        lines.append("task automatic release_%s_preload();" % group)
        for path, name in flops:
            lines.append("  release %s;" % reference(path, name, "SI"))
            if group == "switched":
                lines.append("  release %s;" % reference(path, name, "SE"))
        lines.append("endtask\n")
        lines.append("task automatic load_%s_memories();" % group)
        for path in paths:
            if path == "dut":
                continue
            for name, words, width in memories:
                random_word = "{%s}" % ", ".join(["$urandom"] * ((width + 31) // 32))
                macro = "%s.%s%s" % (path, name, " " if name.startswith("\\") else "")
                lines.append("  for (int word = 0; word < %d; word++)" % words)
                lines.append("    %s.mem[word] = %d'(%s);" % (macro, width, random_word))
        lines.append("endtask\n")

        # The model's read register starts unknown and goes unknown again on
        # every edge without a read, so a macro that is idle at the end of the
        # preload still gives an unknown word. It gets a random word once the
        # preload ends, as the macro's output holds some value after power-up.
        # Otherwise a register without reset can take the unknown on the first
        # edge under reset, as the book's link stage does when the preloaded
        # state has a transfer pending.
        lines.append("task automatic load_%s_read_words();" % group)
        for path in paths:
            if path == "dut":
                continue
            for name, words, width in memories:
                random_word = "{%s}" % ", ".join(["$urandom"] * ((width + 31) // 32))
                macro = "%s.%s%s" % (path, name, " " if name.startswith("\\") else "")
                lines.append("  %s.rd_out = %d'(%s);" % (macro, width, random_word))
        lines.append("endtask\n")

    # The always-on partitions' clocks are off from the end of the preload
    # until the venue sequencers start them after the top's reset, with the
    # partitions' resets held, and each partition's reset register still
    # holds its preloaded value on the first edge. On that edge the partition
    # runs one cycle on its power-up state, and on the next edge its registers
    # without reset can still load from that state. The bench therefore gives
    # a partition's macros random read words again after the first edge of
    # its clock, as the macro's output holds some value after power-up; from
    # the second edge on, the model's unknown on an idle edge is free to reach
    # any register.
    lines.append("task automatic load_aon_part_read_words(int part);")
    lines.append("  case (part)")
    for index in ALWAYS_ON:
        lines.append("    %d: begin" % index)
        for name, words, width in memories:
            random_word = "{%s}" % ", ".join(["$urandom"] * ((width + 31) // 32))
            macro = "dut.u_part_%d.%s%s" % (index, name, " " if name.startswith("\\") else "")
            lines.append("      %s.rd_out = %d'(%s);" % (macro, width, random_word))
        lines.append("    end")
    lines.append("  endcase")
    lines.append("endtask\n")

    lines.append("task automatic force_switched_outputs();")
    for index in SWITCHED:
        for port, width in outputs:
            value = "1'bx" if width is None else "%d'bx" % (width + 1)
            lines.append("  force dut.u_part_%d.%s = %s;" % (index, port, value))
    lines.append("endtask\n")
    lines.append("task automatic release_switched_outputs();")
    for index in SWITCHED:
        for port, width in outputs:
            lines.append("  release dut.u_part_%d.%s;" % (index, port))
    lines.append("endtask\n")

    lines.append("initial begin")
    for index, (path, scope, name, pin) in enumerate(aon):
        lines.append('  aon_names[%d] = "%s";' % (index, label(scope, name, pin)))
    for index, name in enumerate(clock_gates):
        lines.append('  clock_gate_names[%d] = "%s";' % (2 * index, label("", name, "ENA")))
        lines.append('  clock_gate_names[%d] = "%s";' % (2 * index + 1, label("", name, "SE")))
    for index, (master, name, pins) in enumerate(clamps):
        lines.append('  clamp_names[%d] = "%s";' % (index, label("", name, "Y")))
    lines.append("end")

    out.write_text("\n".join(lines) + "\n")

    switched_outputs = len(SWITCHED) * sum(1 if width is None else width + 1 for _, width in outputs)
    print("NETSIM probes: %d always-on registers (top %d, u_part_0 to u_part_3 %d each), %d of them preloaded"
          % (len(aon), len(top_registers), len(part_registers), preload))
    print("NETSIM probes: %d registers in u_part_4 to u_part_7, %d clock gates, %d clamps, %d SRAMs a partition"
          % (len(switched), len(clock_gates), len(clamps), len(memories)))
    print("NETSIM probes: %d switched outputs, %d reach a clamp, %d drive nothing, %d buffers stand between a pin and its clamp"
          % (switched_outputs, reached, idle, len(between)))
    print("NETSIM probes: %d of %d clamps have their pins swapped, with the isolation enable on A"
          % (sum(1 for pin in data_pins.values() if pin == "B"), len(clamps)))
    for text in unclamped[:20]:
        print("NETSIM probes: switched output reaches a cell that is no clamp or buffer: %s" % text)
    if unclamped:
        print("NETSIM FAIL: %d cells that are no clamp or buffer take a switched output" % len(unclamped))
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Write the probes of the netlist four-state simulation.")
    parser.add_argument("--top", type=pathlib.Path, required=True)
    parser.add_argument("--part", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    for path in (arguments.top, arguments.part):
        if not path.is_file():
            fail("no netlist at %s" % path)
    write_include(arguments.out, arguments.top, arguments.part, arguments.seed)


if __name__ == "__main__":
    main()
