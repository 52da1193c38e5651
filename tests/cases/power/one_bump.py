# Copy of the bump sources that keeps only the first bump of each rail, for seeing the IR check
# fail. The first six points of a rail are the two straps under its first pad.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
for net in ("VDD", "VSS"):
    block = re.search(r"sources\.%s = \[\n(.*?)\n\]" % net, text, re.DOTALL)
    points = block.group(1).split("\n")
    text = text.replace(block.group(1), "\n".join(points[:6]))
with open(target, "w") as handle:
    handle.write(text)
