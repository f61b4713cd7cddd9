"""Tap loads in a SPEF

Copies a SPEF and adds a capacitance to ground at the driver of each named net, so that a timing run reads
the load that an ECO's new branches would add before they are routed. Reads lines "NET DRIVER_PIN CAP_FF"
(the driver is named for the reader, the SPEF's own output pin of the net takes the load) and fails on a net
that the SPEF does not hold.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("loads")
    parser.add_argument("output")
    args = parser.parse_args()

    loads = {}
    with open(args.loads) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"tap_load: cannot read '{line.strip()}'")
            loads[fields[0]] = (fields[1], float(fields[2]) * 1e-3)

    names = {}
    done = set()
    current = None
    cap_index = 0
    in_name_map = False
    with open(args.spef) as source, open(args.output, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_name_map = True
            elif in_name_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
                else:
                    in_name_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                current = name if name in loads else None
                cap_index = 0
                driver_node = None
                if current:
                    total = float(fields[2]) + loads[current][1]
                    line = f"*D_NET {fields[1]} {total:g}\n"
            elif current and line.startswith("*I ") and line.split()[2] == "O":
                driver_node = line.split()[1]
            elif current and line[:1].isdigit() and cap_index >= 0:
                cap_index = max(cap_index, int(line.split()[0]))
            elif current and (line.startswith("*RES") or line.startswith("*END")) and cap_index >= 0:
                if not driver_node:
                    sys.exit(f"tap_load: net {current} has no driver in the SPEF")
                target.write(f"{cap_index + 1} {driver_node} {loads[current][1]:g}\n")
                done.add(current)
                cap_index = -1
            target.write(line)

    missing = sorted(set(loads) - done)
    if missing:
        sys.exit(f"tap_load: the SPEF holds no capacitance section for {', '.join(missing)}")
    print(f"tap_load: added load to {len(done)} nets in {args.output}")


if __name__ == "__main__":
    main()
