#!/usr/bin/env python3
import argparse
import re
import sys

# fabric-side registers that can raise or qualify a start, with their widths
REGISTERS = [
    ("u_fabric_reset_sync.first_stage", 1),
    ("u_fabric_reset_sync.second_stage", 1),
    ("u_ahb_slave.data_valid", 1),
    ("u_ahb_slave.data_write", 1),
    ("u_ahb_slave.data_word", 1),
    ("u_ahb_slave.data_reset", 1),
    ("u_ahb_slave.data_index", 14),
    ("u_ahb_slave.decide", 1),
    ("u_ahb_slave.start_bit", 1),
    ("u_ahb_slave.start_request", 1),
    ("u_ahb_slave.commit_request", 1),
    ("u_ahb_slave.release_pending", 1),
    ("u_ahb_slave.handshake_commit", 1),
    ("u_ahb_slave.accepted", 1),
    ("u_ahb_slave.error_last", 1),
    ("u_config_registers.clear_pending", 1),
    ("u_config_registers.start_refused_sticky", 1),
    ("u_config_registers.commit_refused_sticky", 1),
    ("u_config_registers.reg_width", 7),
    ("u_config_registers.reg_height", 8),
    ("u_config_registers.reg_level", 4),
    ("u_config_registers.reg_shift", 4),
    ("u_config_registers.reg_threshold", 16),
    ("u_config_registers.reg_bias0", 16),
    ("u_config_registers.reg_bias1", 16),
    ("u_config_registers.reg_mask0", 9),
    ("u_config_registers.reg_mask1", 9),
    ("u_config_sync.u_acknowledge_sync.first_stage", 1),
    ("u_config_sync.u_acknowledge_sync.sync_out", 1),
    ("u_config_sync.u_accepted_sync.first_stage", 1),
    ("u_config_sync.u_accepted_sync.sync_out", 1),
    ("u_filter_load_sync.u_acknowledge_sync.first_stage", 1),
    ("u_filter_load_sync.u_acknowledge_sync.sync_out", 1),
    ("u_filter_load_sync.u_accepted_sync.first_stage", 1),
    ("u_filter_load_sync.u_accepted_sync.sync_out", 1),
] + [
    (f"u_config_registers.g_part[{part}].{name}", width)
    for part in range(9)
    for name, width in (("anchor_x", 4), ("anchor_y", 3), ("cost", 32))
]

# flip-flops of the kit with and without scan, whose models store the complement of D in
# a table primitive fed by int_fwire_d and clocked by delayed_CLK
FLOP_CELL = re.compile(r"^\s*((?:SDFH|DFFHQN)x\d+_ASAP7_75t_\w+)\s+\\(\S+)\s+\(")


def rtl_lines():
    lines = []
    for path, width in REGISTERS:
        lines.append(f'    dut.{path} = powerup_value("{path}");')
        lines.append(f"    deposited += {width};")
    return lines


def netlist_flops(netlist):
    flops = {}
    with open(netlist) as handle:
        for line in handle:
            match = FLOP_CELL.match(line)
            if match:
                instance = match.group(2)
                flops.setdefault(instance.split("$")[0], []).append(instance)
    return flops


# the table primitive cannot be assigned, so each flop is given one private clock edge
# at 1 ps with its data input forced, before either clock rises
def netlist_lines(netlist):
    flops = netlist_flops(netlist)
    bits = []
    missing = []
    for path, width in REGISTERS:
        for index in range(width):
            name = path if width == 1 else f"{path}[{index}]"
            instances = flops.get(name, [])
            if len(instances) != 1:
                missing.append(f"{name} ({len(instances)} flops)")
                continue
            bits.append((path, index, f"dut.\\{instances[0]} "))
    if missing:
        sys.exit("powerup_deposits: not exactly one flop for " + ", ".join(missing))

    lines = []
    for path, index, cell in bits:
        lines.append(f'    if (powerup_bit("{path}", {index})) force {cell}.int_fwire_d = 1\'b0;')
        lines.append(f"    else force {cell}.int_fwire_d = 1'b1;")
        lines.append(f"    force {cell}.delayed_CLK = 1'b0;")
    lines.append("    #(0.001);")
    for path, index, cell in bits:
        lines.append(f"    force {cell}.delayed_CLK = 1'b1;")
    lines.append("    #(0.001);")
    for path, index, cell in bits:
        lines.append(f"    release {cell}.delayed_CLK;")
        lines.append(f"    release {cell}.int_fwire_d;")
    for path, index, cell in bits:
        lines.append(f'    if ({cell}.QN !== !powerup_bit("{path}", {index})) begin')
        lines.append(f'      $error("deposit of {path}[{index}] did not take");')
        lines.append("      errors++;")
        lines.append("    end")
    lines.append(f"    deposited += {len(bits)};")
    return lines


def main():
    parser = argparse.ArgumentParser(description="power-up deposits for the start test")
    parser.add_argument("--netlist", help="scan netlist; without it the deposits are for the RTL")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = netlist_lines(args.netlist) if args.netlist else rtl_lines()
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
