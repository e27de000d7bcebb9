import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="abstract LEF from write_abstract_lef")
    parser.add_argument("target", help="abstract LEF without the dropped layers' obstructions")
    parser.add_argument("--drop", nargs="+", required=True, help="layers whose OBS shapes are left out")
    arguments = parser.parse_args()

    kept = []
    dropped = collections.Counter()
    sections = 0
    in_obs = False
    layer = None
    for line in open(arguments.source):
        words = line.split()
        if words == ["OBS"]:
            in_obs = True
            sections += 1
        elif in_obs and words == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
            if layer in arguments.drop:
                continue
        elif in_obs and words[:1] in (["RECT"], ["POLYGON"]):
            if layer is None:
                sys.exit("%s: OBS shape before any LAYER: %s" % (arguments.source, line.strip()))
            if layer in arguments.drop:
                dropped[layer] += 1
                continue
        elif in_obs and words:
            sys.exit("%s: unexpected line in OBS: %s" % (arguments.source, line.strip()))
        kept.append(line)
    if sections != 1 or in_obs:
        sys.exit("%s: expected one complete OBS section, found %d" % (arguments.source, sections))

    with open(arguments.target, "w") as stream:
        stream.writelines(kept)
    print("OBS shapes left out: %s" % (", ".join("%s %d" % item for item in sorted(dropped.items())) or "none"))


if __name__ == "__main__":
    main()
