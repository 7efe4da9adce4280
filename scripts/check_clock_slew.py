#!/usr/bin/env python3
# usage: scripts/check_clock_slew.py LEVEL FINAL_REPORT CLOCK_SLEW_REPORT
# (6_final.rpt and 6_final.clock_slew.rpt of one level)
import re
import sys

LIMIT_PS = 60.0
FIGURES = {
    "level": r"(\w+)",
    "clock_pins": r"([0-9]+)",
    "clock_slew_worst_ps": r"([0-9]+\.[0-9])",
    "clock_slew_worst_fast_ps": r"([0-9]+\.[0-9])",
    "clock_slew_misses": r"([0-9]+)",
}


def fail(message):
    print(f"{level}: {message}")
    print("CLOCK SLEW FAIL")
    sys.exit(1)


if len(sys.argv) != 4:
    sys.exit("CLOCK SLEW FAIL: usage check_clock_slew.py LEVEL FINAL_REPORT CLOCK_SLEW_REPORT")
level, final_report, slew_report = sys.argv[1:]

# figures of the final report
figures = {}
for line in open(final_report).read().splitlines():
    key = line.split(" ", 1)[0]
    if key not in FIGURES:
        continue
    match = re.fullmatch(rf"{key} {FIGURES[key]}", line)
    if match is None:
        fail(f"unparsed line in {final_report}: {line}")
    if key in figures:
        fail(f"{final_report} gives {key} twice")
    figures[key] = match.group(1)
missing = [key for key in FIGURES if key not in figures]
if missing:
    fail(f"{final_report} has no {', '.join(missing)}")
if figures["level"] != level:
    fail(f"{final_report} is of level {figures['level']}")
pins = int(figures["clock_pins"])
worst = float(figures["clock_slew_worst_ps"])
worst_fast = float(figures["clock_slew_worst_fast_ps"])
counted = int(figures["clock_slew_misses"])

# every pin of both trees, "CLOCK PIN SLOW FAST" in ps
slews = {}
clocks = set()
for number, line in enumerate(open(slew_report).read().splitlines(), 1):
    match = re.fullmatch(r"(clk|reg_clk) (\S+) ([0-9]+\.[0-9]) ([0-9]+\.[0-9])", line)
    if match is None:
        fail(f"unparsed line {number} in {slew_report}: {line}")
    clock, pin, slow, fast = match.groups()
    if pin in slews:
        fail(f"{slew_report} lists {pin} twice")
    slews[pin] = (float(slow), float(fast))
    clocks.add(clock)
if not slews:
    fail(f"{slew_report} lists no clock pins")
if clocks != {"clk", "reg_clk"} and level == "spe":
    fail(f"{slew_report} lists pins of {', '.join(sorted(clocks))} only")
if "clk" not in clocks:
    fail(f"{slew_report} lists no pin of clk")

# each pin against the limit at both corners, and the report's own figures
faults = []
for corner, index in (("SS", 0), ("FF", 1)):
    over = {pin: slew[index] for pin, slew in slews.items() if slew[index] > LIMIT_PS}
    if over:
        pin = max(over, key=over.get)
        faults.append(f"{len(over)} of {len(slews)} clock pins over {LIMIT_PS:.0f} ps at {corner}, "
                      f"worst {over[pin]:.1f} ps at {pin}")
read_worst = max(slew[0] for slew in slews.values())
read_worst_fast = max(slew[1] for slew in slews.values())
read_misses = sum(slew[0] > LIMIT_PS for slew in slews.values())
if pins != len(slews):
    faults.append(f"the report counts {pins} clock pins, its pin list holds {len(slews)}")
if counted != read_misses:
    faults.append(f"the report counts {counted} pins over {LIMIT_PS:.0f} ps at SS, its pin list {read_misses}")
if worst != read_worst:
    faults.append(f"the report's worst {worst:.1f} ps at SS disagrees with the pin list's {read_worst:.1f} ps")
if worst_fast != read_worst_fast:
    faults.append(f"the report's worst {worst_fast:.1f} ps at FF disagrees with the pin list's {read_worst_fast:.1f} ps")

for fault in faults:
    print(f"{level}: {fault}")
if faults:
    print("CLOCK SLEW FAIL")
    sys.exit(1)
pin = max(slews, key=lambda name: slews[name][0])
print(f"{level}: {len(slews)} clock pins of {', '.join(sorted(clocks))}, worst {read_worst:.1f} ps at SS "
      f"({pin}) and {read_worst_fast:.1f} ps at FF, none over {LIMIT_PS:.0f} ps")
print("CLOCK SLEW PASS")
