# Liberty join

# Keeps the header of the first library and appends the cell groups of
# every library, so that one file serves both mapping steps.
import re
import sys

def cell_groups(text):
    body = text[:text.rstrip().rfind("}")]
    start = body.find("\n  cell")
    if start < 0:
        start = re.search(r"\n\s*cell\s*\(", body).start()
    return body[:start], body[start:]

print("joining", len(sys.argv) - 1, "libraries", file=sys.stderr)
header = None
cells = []
for path in sys.argv[1:]:
    with open(path) as handle:
        head, groups = cell_groups(handle.read())
    if header is None:
        header = head
    cells.append(groups)
sys.stdout.write(header + "".join(cells) + "\n}\n")
