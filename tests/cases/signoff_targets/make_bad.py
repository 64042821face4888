import argparse
import json
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--stream-report", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--clock-pins", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

# IR DROP OVER THE SPLIT
# The partition's VDD drop is raised to 2.95%, so that with any top drop the
# sum passes 3%.
report = json.loads(Path(arguments.stream_report).read_text())
for item in report["checks"]["ir"]["items"]:
    if item["name"] == "drop/VDD":
        item["text"] = re.sub(r"^[0-9.]+ %", "2.95 %", item["text"])
(out / "stream_ir.json").write_text(json.dumps(report))

# REPORT WITHOUT ITS IR CHECK
del report["checks"]["ir"]
(out / "stream_no_ir.json").write_text(json.dumps(report))

# EXCHANGE BYPASSING THE TOP REGISTER
# u_stream1 takes bit 3 of its partner's start straight from u_stream0's pin.
text = Path(arguments.top_netlist).read_text()
instances = dict(re.findall(r"\n\s*pbl_stream (u_stream\d) \((.*?)\);", text, flags=re.DOTALL))
def pin_span(body, pin):
    match = re.search(r"\." + pin + r"\(\{(.*?)\}\)", body, flags=re.DOTALL)
    return match, [net.strip() for net in match.group(1).split(",")]
source = pin_span(instances["u_stream0"], "xw_out_start")[1][15 - 3]
body = instances["u_stream1"]
match, nets = pin_span(body, "xw_in_start")
nets[15 - 3] = source
patched = body[:match.start(1)] + ",\n    ".join(net + " " if net.startswith("\\") else net for net in nets) + body[match.end(1):]
(out / "top_bypass.v").write_text(text.replace(body, patched, 1))

# LATE CLOCK PIN
# u_stream3's clk_smp arrives 300 ps later at the slow corner.
lines = []
for line in Path(arguments.clock_pins).read_text().splitlines():
    fields = line.split()
    if fields[1] == "u_stream3" and fields[2] == "clk_smp":
        fields[4] = f"{float(fields[4]) + 0.3:.4f}"
    lines.append(" ".join(fields))
(out / "clock_pins_slow.txt").write_text("\n".join(lines) + "\n")
