# Deliberate bad input for the flat checks: a copy of the top's parasitics in which
# one loaded net of a flattened module carries a name that the netlist does not have.
import argparse
import os
import pathlib
import re
import shutil
import sys

NET = re.compile(r"^\*D_NET (\*\d+) (\S+)\n\*CONN\n((?:\*[IP] .*\n)+)", re.M)
NAME = re.compile(r"^\*(\d+) (\S+)$", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("--top-out", required=True, help="sign-off output folder of the top")
parser.add_argument("--corner", required=True)
parser.add_argument("--out", required=True, help="folder laid out as the top's sign-off output")
args = parser.parse_args()

source = pathlib.Path(args.top_out)
spef = source / "parasitics" / f"{args.corner}.spef"
netlist = source / "layout" / "final.v"
for path in (spef, netlist):
    if not path.is_file():
        sys.exit(f"case: missing {path}")
text = spef.read_text()
names = {f"*{index}": name for index, name in NAME.findall(text)}

# NET CHOICE
# The first net whose name holds a '/' and that joins a cell's output to a cell's input.
for match in NET.finditer(text):
    name = names.get(match.group(1), "")
    connections = match.group(3)
    drivers = re.findall(r"^\*I (\S+) O", connections, re.M)
    if "/" in name and drivers and re.search(r"^\*I \S+ I", connections, re.M):
        break
else:
    sys.exit(f"case: no loaded net with a flattened name in {spef}")
renamed = f"{name}_renamed"
driver = drivers[0].split(":")
print(f"net {name} renamed to {renamed}, driven by {names.get(driver[0], driver[0])}:{driver[1]}")

# COPY
out = pathlib.Path(args.out)
shutil.rmtree(out, ignore_errors=True)
(out / "parasitics").mkdir(parents=True)
(out / "layout").mkdir()
os.symlink(netlist.resolve(), out / "layout" / "final.v")
start, end = match.span(1)
(out / "parasitics" / f"{args.corner}.spef").write_text(text[:start] + renamed + text[end:])
