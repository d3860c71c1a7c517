#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import probes  # noqa: E402


# An escaped name ends at white space, so it keeps a space before ")".
def connection(net):
    net = net.strip()
    return net + " " if net.startswith("\\") else net


# The clamp's AND gate becomes a buffer from its data input, so its output
# follows the switched pin whatever the isolation register holds.
def main():
    parser = argparse.ArgumentParser(description="Copy the top netlist with one isolation clamp bypassed.")
    parser.add_argument("top", type=pathlib.Path)
    parser.add_argument("part", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--clamp", required=True, help="instance name of the clamp's AND gate")
    arguments = parser.parse_args()

    name = "\\" + arguments.clamp
    data_pin = probes.clamp_data_pins(arguments.top, arguments.part).get(name)
    if data_pin is None:
        probes.fail("no clamp named %s in %s" % (arguments.clamp, arguments.top))
    text = arguments.top.read_text()
    pattern = re.compile(r"^ (AND2\w+) %s \((.*?)\);$" % re.escape(name + " "), re.M | re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        probes.fail("%d AND gates named %s in %s, not one" % (len(found), arguments.clamp, arguments.top))
    master, body = found[0]
    pins = dict(probes.PIN.findall(body))
    data = connection(pins[data_pin])
    output = connection(pins["Y"])
    text = pattern.sub(lambda match: " BUFx2_ASAP7_75t_R %s  (.A(%s),\n    .Y(%s));" % (name, data, output), text)
    arguments.out.write_text(text)
    print("NETSIM obr_top: clamp %s (%s) bypassed, %s now follows %s"
          % (arguments.clamp, master, output.strip(), data.strip()))


if __name__ == "__main__":
    main()
