import argparse
import os


def main():
    parser = argparse.ArgumentParser()
    # A copy cut to the first scope levels holds the design's ports and nets
    # without the cells' pins.
    parser.add_argument("--depth", type=int)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    dropped_variables = 0
    dropped_changes = 0
    deep_variables = 0
    depth = 0
    real_ids = set()
    with open(args.source, encoding="ascii", errors="strict") as source, \
            open(args.target + ".part", "w", encoding="ascii") as out:
        in_header = True
        for line in source:
            if in_header:
                words = line.split()
                if words[:1] == ["$scope"]:
                    depth += 1
                elif words[:1] == ["$upscope"]:
                    depth -= 1
                # OpenSTA's read_vcd stops (stoll) on the value changes of real
                # variables, which the scan testbench dumps beside the design.
                if len(words) >= 5 and words[0] == "$var" and words[1] == "real":
                    real_ids.add(words[3])
                    dropped_variables += 1
                    continue
                if words[:1] == ["$var"] and args.depth is not None and depth > args.depth:
                    deep_variables += 1
                    continue
                if words[:1] == ["$enddefinitions"]:
                    in_header = False
                out.write(line)
                continue
            if line.startswith("r") or line.startswith("R"):
                words = line.split()
                if len(words) != 2 or words[1] not in real_ids:
                    raise SystemExit(f"vcd_without_reals: real change of an undeclared variable: {line.strip()}")
                dropped_changes += 1
                continue
            out.write(line)
    if in_header:
        raise SystemExit("vcd_without_reals: no $enddefinitions in " + args.source)
    os.replace(args.target + ".part", args.target)
    print(f"vcd_without_reals: {dropped_variables} real variables and {dropped_changes} of their changes dropped")
    if args.depth is not None:
        print(f"vcd_without_reals: {deep_variables} variables below scope level {args.depth} dropped")


if __name__ == "__main__":
    main()
