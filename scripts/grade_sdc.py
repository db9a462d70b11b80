#!/usr/bin/env python3
"""Write the 110 MHz grade's functional SDC from the 100 MHz one.

The two grades differ only in the period of clk_core, clk_echo and clk_cal (10 ns and
9.09 ns; specification, section Clocking) and in what follows from it: the DAC port's
budgets, which are 65% and 5% of the period, and the one-period bounds on the reset pins
and the crossings. Every other line is copied. Each rule must match the number of lines
given, or the script fails, so that an edit of the source that a rule no longer fits
stops the build instead of leaving a line at the wrong grade.

    python3 scripts/grade_sdc.py constraints/func.sdc constraints/func_110.sdc
    python3 scripts/grade_sdc.py constraints/func.sdc constraints/func_110.sdc --check
"""
import argparse
import re
import sys

PERIOD = "9.09"
DAC_MAX = "5.91"   # at least 65% of 9.09 ns (5.9085)
DAC_MIN = "0.45"   # at most 5% of 9.09 ns (0.4545)

# (pattern, replacement, lines it must change)
RULES = [
    (r"^# rtg functional mode$",
     "# rtg functional mode, 110 MHz grade\n"
     "# Written by scripts/grade_sdc.py from constraints/func.sdc; do not edit", 1),
    (r"^(create_clock -name clk_(?:core|echo|cal) -period) 10\.0 ", r"\g<1> " + PERIOD + " ", 3),
    (r"^(set_(?:input|output)_delay -clock clk_core -max) 6\.5 ", r"\g<1> " + DAC_MAX + " ", 2),
    (r"^(set_(?:input|output)_delay -clock clk_core -min) 0\.5 ", r"\g<1> " + DAC_MIN + " ", 2),
    (r"^(set_max_delay) 10\.0 (-ignore_clock_latency -from \[get_ports rst_(?:core|echo|cal)_n\])$",
     r"\g<1> " + PERIOD + r" \g<2>", 3),
    (r"^(set_max_delay) 10\.0 (-ignore_clock_latency -from \[get_clocks .*)$", r"\g<1> " + PERIOD + r" \g<2>", 4),
    (r"one 10 ns period", "one " + PERIOD + " ns period", 1),
]


def convert(text):
    lines = text.split("\n")
    counts = [0] * len(RULES)
    out = []
    for line in lines:
        for index, (pattern, replacement, _) in enumerate(RULES):
            new = re.sub(pattern, replacement, line)
            if new != line:
                counts[index] += 1
                line = new
        out.append(line)
    for (pattern, _, expected), count in zip(RULES, counts):
        if count != expected:
            raise SystemExit(f"grade_sdc: FAIL: rule {pattern!r} changed {count} lines, expected {expected}")
    # No number of the 100 MHz grade may be left in a timing command
    for line in out:
        if re.match(r"^(create_clock|set_max_delay|set_(input|output)_delay -clock clk_core)", line) \
                and re.search(r"\s(10\.0|6\.5|0\.5)\s", line) and "clk_ring" not in line:
            raise SystemExit(f"grade_sdc: FAIL: a 100 MHz figure is left in: {line}")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--check", action="store_true", help="fail if the target differs from what would be written")
    args = parser.parse_args()
    with open(args.source) as handle:
        text = convert(handle.read())
    if args.check:
        try:
            with open(args.target) as handle:
                current = handle.read()
        except OSError as error:
            raise SystemExit(f"grade_sdc: FAIL: {error}")
        if current != text:
            raise SystemExit(f"grade_sdc: FAIL: {args.target} differs from what {args.source} gives; run make grade-sdc")
        print(f"grade_sdc: {args.target} matches {args.source}")
        return
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"grade_sdc: wrote {args.target}")


if __name__ == "__main__":
    sys.exit(main())
