"""Writes the switching activity of a sign-off power run as lines for scripts/power_estimate.tcl.

The sign-off run keeps the activity of its workload, one net end a line, in the folder of its
activity step. Each such line names a port, or an instance's pin with a dot before the pin name,
with its toggle rate in 1/s and its duty. This writes 'port NAME RATE DUTY' or
'pin INSTANCE/PIN RATE DUTY' and stops at a line that it cannot read.
"""
import argparse
import re
import sys

LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("activity", help="activity file of a sign-off run")
    parser.add_argument("out", help="lines for power_estimate.tcl")
    args = parser.parse_args()
    count = 0
    with open(args.activity) as source, open(args.out, "w") as out:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"{args.activity}:{number}: cannot read: {line}")
            name, rate, duty = match.groups()
            split = name.rfind(".")
            if split < 0:
                out.write(f"port {{{name}}} {rate} {duty}\n")
            else:
                out.write(f"pin {{{name[:split]}/{name[split + 1:]}}} {rate} {duty}\n")
            count += 1
    if not count:
        sys.exit(f"{args.activity}: no activity lines")
    print(f"{count} net ends")


if __name__ == "__main__":
    main()
