#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_skew.py : per-port skew reports from the measured bits
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

from views_common import fail, read_lines

BITS_PER_PORT = 266
OVER_LIMIT = 3
VERDICT = re.compile(r"^(PASS|FAIL) (receive_spread|transmit_window) (\w+): .*limit (\+/-)?([\d.]+) ps")
PORT_OF_BIT = re.compile(r"^(rx|tx)(\d)_(data\[\d+\]|valid|cal)$")

DESCRIPTIONS = {
    "receive_spread": ("data arrival less clock arrival at the capture flops",
                       "pin to D less the falling edge of rx_clk{port} from its pin to CLK"),
    "transmit_window": ("data offset from the forwarded clock edge at the pins",
                        "arrival at the data pin less that of the rising edge at tx_clk{port}"),
}


def measurement(report_path):
    """Kind, corner, limit and the layout lines of one measure report."""
    lines = read_lines(report_path)
    found = [VERDICT.match(line) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1:
        fail(f"{report_path} has no single verdict with a limit")
    kind, corner, limit = found[0].group(2), found[0].group(3), float(found[0].group(5))
    context = [line for line in lines if line.split()[:1] in (["layout"], ["corner"])]
    if len(context) != 2:
        fail(f"{report_path} does not name its layout and corner")
    return kind, corner, limit, context


def bits_by_port(bits_path, kind):
    """Late and early offset of every bit, with its flop for the receive ports."""
    ports = {}
    for number, line in enumerate(read_lines(bits_path)[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        match = PORT_OF_BIT.match(fields[0])
        expected = 4 if kind == "receive_spread" else 3
        if not match or len(fields) != expected:
            fail(f"{bits_path} line {number} not understood: {line}")
        try:
            late, early = float(fields[-2]), float(fields[-1])
        except ValueError:
            fail(f"{bits_path} line {number} holds no offset: {line}")
        flop = fields[1] if kind == "receive_spread" else ""
        ports.setdefault(f"{match.group(1)}{match.group(2)}", []).append((fields[0], flop, late, early))
    return ports


def port_figures(kind, bits, limit):
    late = [bit[2] for bit in bits]
    early = [bit[3] for bit in bits]
    spread = max(max(late) - min(late), max(early) - min(early))
    lowest, highest = min(late + early), max(late + early)
    if kind == "receive_spread":
        passed = spread <= limit
        judged = f"spread {spread:.1f} ps, limit {limit:.0f} ps"
    else:
        passed = lowest >= -limit and highest <= limit
        judged = f"window {lowest:.1f} to {highest:.1f} ps, limit +/-{limit:.0f} ps"
    return lowest, highest, spread, passed, judged


def write_port(path, port, corner, kind, limit, context, bits):
    title, offset = DESCRIPTIONS[kind]
    lowest, highest, spread, passed, judged = port_figures(kind, bits, limit)
    number = port[2]
    lines = [f"{port} at {corner}: {title}",
             *context,
             f"offset      {offset.format(port=number)}, both late, then both early",
             "limit       " + (f"spread of at most {limit:.0f} ps across the port's bits" if kind == "receive_spread"
                              else f"every bit within +/-{limit:.0f} ps of the forwarded edge"),
             ""]
    if kind == "receive_spread":
        lines.append(f"{'bit':<22} {'capture flop':<48} {'late':>9} {'early':>9}")
        lines.extend(f"{name:<22} {flop:<48} {late:9.1f} {early:9.1f}" for name, flop, late, early in bits)
    else:
        lines.append(f"{'bit':<22} {'late':>9} {'early':>9}")
        lines.extend(f"{name:<22} {late:9.1f} {early:9.1f}" for name, _, late, early in bits)
    late = [bit[2] for bit in bits]
    early = [bit[3] for bit in bits]
    summary = (f"{'PASS' if passed else 'FAIL'} {port} {corner}: {len(bits)} bits, "
               f"late {min(late):.1f} to {max(late):.1f}, early {min(early):.1f} to {max(early):.1f}, "
               f"min {lowest:.1f}, max {highest:.1f}, spread {spread:.1f} ps; {judged}")
    lines.extend(["", summary])
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    return summary, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="a receive_spread or transmit_window report")
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--sdc", required=True, help="the constraints that the measurement read")
    arguments = parser.parse_args()

    kind, corner, limit, context = measurement(arguments.report)
    context.append(f"sdc         {arguments.sdc}")
    ports = bits_by_port(os.path.splitext(arguments.report)[0] + ".bits.rpt", kind)
    side = "rx" if kind == "receive_spread" else "tx"
    expected = [f"{side}{number}" for number in range(3)]
    if sorted(ports) != expected:
        fail(f"{arguments.report}: ports {', '.join(sorted(ports))}, expected {', '.join(expected)}")

    failed = 0
    os.makedirs(arguments.output_dir, exist_ok=True)
    for port in expected:
        if len(ports[port]) != BITS_PER_PORT:
            fail(f"{arguments.report}: {len(ports[port])} bits of {port}, expected {BITS_PER_PORT}")
        path = os.path.join(arguments.output_dir, f"{arguments.prefix}_{port}_{corner}.rpt")
        summary, passed = write_port(path, port, corner, kind, limit, context, ports[port])
        print(summary)
        failed += not passed
    if failed:
        sys.exit(OVER_LIMIT)


if __name__ == "__main__":
    main()
