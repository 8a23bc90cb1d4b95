"""Write a corner's SPEF from a nominal one, with every R and C scaled."""

import argparse


def scale_last(line, factor):
    head, _, value = line.rstrip("\n").rpartition(" ")
    return f"{head} {float(value) * factor:.6g}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--resistance", type=float, required=True)
    parser.add_argument("--capacitance", type=float, required=True)
    parser.add_argument("nominal")
    parser.add_argument("out")
    args = parser.parse_args()

    section = None
    with open(args.nominal) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                line = scale_last(line, args.capacitance)
                section = None
            elif line.startswith("*CAP"):
                section = args.capacitance
            elif line.startswith("*RES"):
                section = args.resistance
            elif line.startswith("*"):
                section = None
            elif section is not None and line.strip():
                line = scale_last(line, section)
            target.write(line)


if __name__ == "__main__":
    main()
