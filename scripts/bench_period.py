#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOGGLE = "#(CORE_HALF_NS) core_clk = !core_clk;"
# a bench with two phases must set each from its own statement, which tells which is low
PHASES = {"CORE_LOW_NS": "#(CORE_LOW_NS) core_clk = 1'b1;", "CORE_HIGH_NS": "#(CORE_HIGH_NS) core_clk = 1'b0;"}
MONITOR_NAME = "core_period_monitor.sv"

MONITOR = """module core_period_monitor (input logic core_clk);
  timeunit 1ps;
  timeprecision 100fs;

  localparam realtime EXPECTED_PS = {period}.0;
  localparam realtime TOLERANCE_PS = 0.05;

  realtime last_edge = -1.0;
  realtime shortest = 0.0;
  realtime longest = 0.0;
  longint periods = 0;

  always @(posedge core_clk) begin
    if (last_edge >= 0.0) begin
      if (periods == 0 || $realtime - last_edge < shortest) shortest = $realtime - last_edge;
      if (periods == 0 || $realtime - last_edge > longest) longest = $realtime - last_edge;
      periods++;
    end
    last_edge = $realtime;
  end

  final begin
    if (periods == 0) begin
      $error("CORE-PERIOD: no whole core clock period, expected %.1f ps", EXPECTED_PS);
    end else if (shortest < EXPECTED_PS - TOLERANCE_PS || longest > EXPECTED_PS + TOLERANCE_PS) begin
      $error("CORE-PERIOD: %.1f to %.1f ps over %0d periods, expected %.1f ps", shortest, longest, periods,
             EXPECTED_PS);
    end else begin
      $display("CORE-PERIOD: %.1f ps over %0d periods", shortest, periods);
    end
  end

endmodule

bind dpm_scorer core_period_monitor u_core_period_monitor (.core_clk(core_clk));
"""


class BenchError(Exception):
    pass


def nanoseconds(picoseconds):
    text = f"{picoseconds / 1000:.4f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def declaration(name):
    return re.compile(rf"^([ \t]*)localparam real {name} = ([0-9]+\.[0-9]+);[ \t]*$", re.MULTILINE)


def find_declaration(text, name):
    found = declaration(name).findall(text)
    assigned = len(re.findall(rf"\b{name}\s*=", text))
    if len(found) != 1 or assigned != 1:
        raise BenchError(f"the declaration 'localparam real {name} = N;' is found {len(found)} times "
                         f"and {name} is assigned {assigned} times, expected once each")
    return found[0]


def retime_half(text, period_ps):
    indent, old_half = find_declaration(text, "CORE_HALF_NS")
    old_period_ps = round(float(old_half) * 2000)
    text = declaration("CORE_HALF_NS").sub(f"{indent}localparam real CORE_HALF_NS = {nanoseconds(period_ps / 2)};",
                                           text)

    # an odd period has no whole-ps half, which a bench of 1 ps precision rounds to a
    # period 1 ps off, so the clock is low for the longer half and high for the shorter,
    # as the main bench drives it
    if period_ps % 2:
        toggles = text.count(TOGGLE)
        if toggles != 1:
            raise BenchError(f"the clock statement '{TOGGLE}' is found {toggles} times, expected once")
        low = nanoseconds((period_ps + 1) // 2)
        high = nanoseconds(period_ps // 2)
        text = text.replace(TOGGLE, f"begin #({low}) core_clk = !core_clk; #({high}) core_clk = !core_clk; end")
    return text, old_period_ps


def retime_phases(text, period_ps):
    new_phases = {"CORE_LOW_NS": (period_ps + 1) // 2, "CORE_HIGH_NS": period_ps // 2}
    old_period_ps = 0
    for name, statement in PHASES.items():
        indent, old_phase = find_declaration(text, name)
        statements = text.count(statement)
        if statements != 1:
            raise BenchError(f"the clock statement '{statement}' is found {statements} times, expected once")
        old_period_ps += round(float(old_phase) * 1000)
        text = declaration(name).sub(f"{indent}localparam real {name} = {nanoseconds(new_phases[name])};", text)
    return text, old_period_ps


def retime(text, period_ps):
    half = "CORE_HALF_NS" in text
    phases = any(name in text for name in PHASES)
    if half and phases:
        raise BenchError("both CORE_HALF_NS and a phase CORE_LOW_NS or CORE_HIGH_NS are named, expected one form")
    if half:
        return retime_half(text, period_ps)
    if phases:
        return retime_phases(text, period_ps)
    raise BenchError("neither CORE_HALF_NS nor CORE_LOW_NS and CORE_HIGH_NS is named")


def main():
    parser = argparse.ArgumentParser(description="Write copies of testbench sources with another core clock period")
    parser.add_argument("sources", nargs="+", type=Path,
                        help="bench sources or includes that declare CORE_HALF_NS, or CORE_LOW_NS and CORE_HIGH_NS")
    parser.add_argument("--period-ps", type=int, required=True, help="core clock period in ps")
    parser.add_argument("--output", type=Path, required=True, help="folder for the copies and the period monitor")
    args = parser.parse_args()

    if args.period_ps <= 0:
        print("bench_period: the period must be positive", file=sys.stderr)
        return 1
    names = [source.name for source in args.sources]
    if len(set(names)) != len(names) or MONITOR_NAME in names:
        print("bench_period: two sources share a name in the output folder", file=sys.stderr)
        return 1

    copies = []
    for source in args.sources:
        try:
            text, old_period_ps = retime(source.read_text(), args.period_ps)
        except (OSError, UnicodeDecodeError, BenchError) as error:
            print(f"bench_period: {source}: {error}", file=sys.stderr)
            return 1
        header = (f"// generated by scripts/bench_period.py from {source}, core clock period {args.period_ps} ps "
                  f"in place of {old_period_ps} ps, do not edit\n")
        copies.append((args.output / source.name, header + text))
    copies.append((args.output / MONITOR_NAME,
                   f"// generated by scripts/bench_period.py, checks a core clock period of {args.period_ps} ps, "
                   f"do not edit\n" + MONITOR.format(period=args.period_ps)))

    args.output.mkdir(parents=True, exist_ok=True)
    for path, text in copies:
        path.write_text(text)
        print(f"bench_period: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
