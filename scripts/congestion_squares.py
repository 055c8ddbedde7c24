import argparse
import collections
import re

parser = argparse.ArgumentParser(description="sum a global-route congestion report over squares")
parser.add_argument("report")
parser.add_argument("--square", type=float, default=40.0, help="side of a square in um")
parser.add_argument("--top", type=int, default=12)
args = parser.parse_args()

pattern = re.compile(r"comment: capacity:\d+ usage:\d+ overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)")
text = open(args.report).read()
cells = pattern.findall(text)
if not cells and "violation type" in text:
    raise SystemExit("congestion report not parsed")

squares = collections.Counter()
for overflow, x, y in cells:
    squares[(int(float(x) // args.square), int(float(y) // args.square))] += int(overflow)

print(f"{len(cells)} congested cells, overflow {sum(squares.values())}")
print("x um      y um      overflow")
for (column, row), overflow in squares.most_common(args.top):
    x, y = column * args.square, row * args.square
    print(f"{x:3.0f}-{x + args.square:<4.0f}  {y:3.0f}-{y + args.square:<4.0f}  {overflow}")
