import re
import sys

mode, source, target = sys.argv[1:4]
text = open(source).read()

if mode == "liberty":
    # Every timing group of the first loaded input with a setup arc is removed
    for match in re.finditer(r'\n( *)pin\("([^"]+)"\) \{\n\s*direction : input;\n\s*capacitance : ([\d.]+);', text):
        end = text.index("\n%s}" % match.group(1), match.end())
        if float(match.group(3)) > 0 and "setup_rising" in text[match.end():end]:
            break
    else:
        sys.exit("no loaded input with a setup arc in %s" % source)
    body = text[match.end():end]
    kept = []
    position = 0
    for timing in re.finditer(r"\n\s*timing\(\) \{", body):
        if timing.start() < position:
            continue
        depth = 0
        for index in range(timing.end() - 1, len(body)):
            depth += {"{": 1, "}": -1}.get(body[index], 0)
            if depth == 0:
                break
        kept.append(body[position:timing.start()])
        position = index + 1
    kept.append(body[position:])
    text = text[:match.end()] + "".join(kept) + text[end:]
    print("damaged model: timing groups of input %s removed" % match.group(2))

elif mode == "lef":
    # Cut inside the tenth pin's port
    lines = text.splitlines()
    pins = [number for number, line in enumerate(lines) if line.startswith("  PIN ")]
    if len(pins) < 10:
        sys.exit("fewer than ten pins in %s" % source)
    port = next(number for number in range(pins[9], len(lines)) if lines[number].strip() == "PORT")
    text = "\n".join(lines[:port + 2]) + "\n"
    print("damaged abstract: cut after line %d, inside pin %s" % (port + 2, lines[pins[9]].split()[1]))

elif mode == "report":
    lines = text.splitlines()
    kept = [line for line in lines if not line.startswith("dec_clk insertion offset_ns")]
    if len(kept) != len(lines) - 1:
        sys.exit("no single insertion offset line in %s" % source)
    text = "\n".join(kept) + "\n"
    print("damaged clock report: insertion offset line removed")

else:
    sys.exit("unknown mode %s" % mode)

open(target, "w").write(text)
