#!/usr/bin/env python3
"""Count the memory macros' clock energy per access from a run's pin activity."""

import argparse
import re
import sys

# Clock-pin energy per rising edge (pJ) from the typical-corner Liberty of each
# macro: read (A_MEN, A_REN), write (A_MEN, A_WEN), and the idle states
ENERGY = {
    "256x32": {"read": 26.0060, "write": 33.4496, "idle_read": 0.3024, "idle_write": 0.5036},
    "64x64": {"read": 39.0507, "write": 50.4983, "idle_read": 0.2514, "idle_write": None},
}
MACROS = {"u_xcorr0": "256x32", "u_xcorr1": "256x32", "u_xcorr2": "256x32",
          "u_seq.u_seq_a": "256x32", "u_seq.u_seq_b": "256x32", "u_avg": "64x64", "u_result": "64x64"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("activity", help="pin activity of a run of the 1.1 RTL (A_REN, A_WEN within A_MEN)")
    parser.add_argument("--mhz", type=float, default=137.5)
    args = parser.parse_args()

    duty = {}
    for line in open(args.activity):
        match = re.match(r'set "::so::activity\((\S+)\.u_macro\.(A_MEN|A_REN|A_WEN)\)" \{(\S+) (\S+)\}', line)
        if match:
            duty[(match.group(1), match.group(2))] = float(match.group(4))

    # Each access once at its own energy
    total = 0.0
    print(f"{'macro':<16}{'reads':>8}{'writes':>8}{'access mW':>11}")
    for name, kind in MACROS.items():
        try:
            reads, writes = duty[(name, "A_REN")], duty[(name, "A_WEN")]
        except KeyError:
            print(f"memory-energy: FAIL: no activity for {name}")
            return 1
        power = (reads * ENERGY[kind]["read"] + writes * ENERGY[kind]["write"]) * args.mhz * 1e-3
        total += power
        print(f"{name:<16}{reads:8.4f}{writes:8.4f}{power:11.3f}")
    print(f"{'total':<16}{'':16}{total:11.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
