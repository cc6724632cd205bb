import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="damaged copies of the hand-off views")
parser.add_argument("--views", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
views = Path(arguments.views)
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)


def without_first_signal_pin(source, target):
    text = source.read_text()
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1\n", text, re.S):
        if "USE POWER" in match.group(2) or "USE GROUND" in match.group(2):
            continue
        target.write_text(text[: match.start()] + "\n" + text[match.end():])
        return match.group(1)
    sys.exit(f"no signal pin in {source}")


# abstracts without one pin
for level in ("telemetry_pipe", "telemetry_quad"):
    name = without_first_signal_pin(views / level / f"{level}.lef", out / f"{level}.lef")
    print(f"{level}.lef: pin {name} taken out")

# partition model with its cell renamed
text = (views / "telemetry_pipe" / "telemetry_pipe_SS.lib").read_text()
renamed, count = re.subn(r'cell \("?telemetry_pipe"?\)', 'cell ("telemetry_pipe_renamed")', text)
if count != 1:
    sys.exit(f"{count} cells named telemetry_pipe in the partition's SS model")
(out / "telemetry_pipe_SS.lib").write_text(renamed)
print("telemetry_pipe_SS.lib: cell renamed telemetry_pipe_renamed")

# GDS cut at half its length
data = (views / "telemetry_pipe" / "telemetry_pipe.gds").read_bytes()
(out / "telemetry_pipe.gds").write_bytes(data[: len(data) // 2])
print(f"telemetry_pipe.gds: {len(data) // 2} of {len(data)} bytes")

# partition abstract that is wider than its layout
text = (views / "telemetry_pipe" / "telemetry_pipe.lef").read_text()
resized, count = re.subn(r"SIZE ([\d.]+) BY", lambda size: f"SIZE {float(size.group(1)) + 1:.3f} BY", text, count=1)
(out / "telemetry_pipe_wider.lef").write_text(resized)
print("telemetry_pipe_wider.lef: 1 um wider")

# SPEF without the first net that has a load
text = (views / "telemetry_pipe" / "telemetry_pipe_ss.spef").read_text()
for match in re.finditer(r"\*D_NET (\S+) .*?\*END\n", text, re.S):
    if match.group(0).count("*I ") + match.group(0).count("*P ") > 1:
        (out / "telemetry_pipe_ss.spef").write_text(text[: match.start()] + text[match.end():])
        print(f"telemetry_pipe_ss.spef: net {match.group(1)} taken out")
        break
else:
    sys.exit("no net with a load in the partition's SPEF")

# netlist with supplies, one instance of an unknown cell
text = (views / "telemetry_pipe" / "telemetry_pipe_pg.v").read_text()
match = re.search(r"^ (\S+_ASAP7_75t_\S+) (\S+) \(", text, re.M)
(out / "telemetry_pipe_pg.v").write_text(text[: match.start(1)] + match.group(1) + "_renamed" + text[match.end(1):])
print(f"telemetry_pipe_pg.v: {match.group(2)} made an instance of {match.group(1)}_renamed")

# shift constraints naming a port that the partition does not have
text = (views / "telemetry_pipe" / "telemetry_pipe_shift.sdc").read_text()
(out / "telemetry_pipe_shift.sdc").write_text(text.replace("[get_ports scan_en]", "[get_ports scan_enable]", 1))
(out / "telemetry_pipe_ports.sdc").write_text((views / "telemetry_pipe" / "telemetry_pipe_ports.sdc").read_text())
print("telemetry_pipe_shift.sdc: scan_en named scan_enable")
