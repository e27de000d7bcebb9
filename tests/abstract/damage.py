import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()

# One met2 obstruction 100 um inside the die's north-east corner, in the keep-out
size = next(line for line in lines if line.split()[:1] == ["SIZE"]).split()
width, height = float(size[1]), float(size[3])
obs = lines.index("  OBS")
lines[obs + 1:obs + 1] = ["    LAYER met2 ;", "      RECT  %.3f %.3f %.3f %.3f ;" % (width - 102, height - 102, width - 100, height - 100)]

# The first signal pin left out
start = next(number for number, line in enumerate(lines)
             if line.startswith("  PIN ") and "USE SIGNAL ;" in lines[number + 2])
name = lines[start].split()[1]
end = lines.index("  END %s" % name, start)
del lines[start:end + 1]

open(target, "w").write("\n".join(lines) + "\n")
print("damaged abstract: met2 obstruction at %.3f %.3f, pin %s removed" % (width - 102, height - 102, name))
