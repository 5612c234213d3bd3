#!/usr/bin/env python3
# ============================================================================
# scan_chain_synthetic.py
# Small stitched krill_ofe stand-in for the scan check
# ============================================================================

# Writes a gate-level module with the krill_ofe ports and eight short chains
# of kit scan flops. The chains pass through buffers, an inverter pair, a
# lockup latch, a clock gate and one inverting Q_N link, as a stitched netlist
# can. With --fault enable one flop's scan enable is tied low, which only the
# shift simulation finds. With --fault open one link is cut, which the chain
# trace finds.

import argparse
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--fault", choices=["none", "enable", "open"], default="none")
options = parser.parse_args()

ports = [("input", "clk", 1), ("input", "rst_n", 1), ("input", "s_tile_tdata", 64), ("input", "s_tile_tvalid", 1),
         ("output", "s_tile_tready", 1), ("input", "s_tile_tlast", 1), ("output", "m_flow_tdata", 64),
         ("output", "m_flow_tvalid", 1), ("input", "m_flow_tready", 1), ("output", "m_flow_tlast", 1),
         ("input", "reg_req", 1), ("input", "reg_we", 1), ("input", "reg_addr", 8), ("input", "reg_wdata", 32),
         ("output", "reg_ack", 1), ("output", "reg_rdata", 32), ("input", "tck", 1), ("input", "trst_n", 1),
         ("input", "tap_sel", 1), ("input", "tap_capture", 1), ("input", "tap_shift", 1), ("input", "tap_update", 1),
         ("input", "tap_tdi", 1), ("output", "tap_tdo", 1), ("input", "test_mode", 1), ("input", "scan_en", 1),
         ("input", "scan_in", 8), ("output", "scan_out", 8)]

lines = [f"module krill_ofe ({', '.join(name for _, name, _ in ports)});"]
for kind, name, width in ports:
    lines.append(f"  {kind} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};")
lines += ["  wire lo;", "  wire hi;", "  wire gated_clk;",
          "  sg13g2_tielo tie_low (.L_LO(lo));", "  sg13g2_tiehi tie_high (.L_HI(hi));",
          "  sg13g2_slgcp_1 clock_gate (.CLK(clk), .GATE(lo), .SCE(scan_en), .GCLK(gated_clk));"]
for kind, name, width in ports:
    if kind == "output" and name != "scan_out":
        for bit in range(width):
            lines.append(f"  assign {name}{'[%d]' % bit if width > 1 else ''} = lo;")

wire_count = 0


def wire():
    global wire_count
    wire_count += 1
    lines.append(f"  wire link_{wire_count};")
    return f"link_{wire_count}"


for chain in range(8):
    length = 3 + 2 * chain
    previous = f"scan_in[{chain}]"
    for position in range(length):
        name = f"chain{chain}_flop{position}"
        scan_data = previous
        if chain == 2 and position == 2:
            first, second = wire(), wire()
            lines.append(f"  sg13g2_inv_1 {name}_inv_a (.A({previous}), .Y({first}));")
            lines.append(f"  sg13g2_inv_2 {name}_inv_b (.A({first}), .Y({second}));")
            scan_data = second
        if chain == 3 and position == 4:
            held = wire()
            lines.append(f"  sg13g2_dllrq_1 {name}_lockup (.D({previous}), .GATE_N(clk), .RESET_B(hi), .Q({held}));")
            scan_data = held
        if chain == 6 and position > 0:
            buffered = wire()
            lines.append(f"  sg13g2_buf_1 {name}_buffer (.A({previous}), .X({buffered}));")
            scan_data = buffered
        if options.fault == "open" and chain == 5 and position == 3:
            scan_data = "lo"
        enable = "lo" if options.fault == "enable" and chain == 6 and position == 3 else "scan_en"
        clock = "gated_clk" if chain == 4 and position >= length // 2 else "clk"
        data, output = wire(), wire()
        lines.append(f"  sg13g2_nand2_1 {name}_logic (.A({previous}), .B(hi), .Y({data}));")
        if chain == 5 and position == 1:
            inverted = wire()
            lines.append(f"  sg13g2_sdfrbp_1 {name} (.CLK({clock}), .D({data}), .RESET_B(rst_n), .SCD({scan_data}), "
                         f".SCE({enable}), .Q({inverted}), .Q_N({output}));")
        else:
            lines.append(f"  sg13g2_sdfrbpq_1 {name} (.CLK({clock}), .D({data}), .RESET_B(rst_n), .SCD({scan_data}), "
                         f".SCE({enable}), .Q({output}));")
        previous = output
    lines.append(f"  sg13g2_buf_4 chain{chain}_out (.A({previous}), .X(scan_out[{chain}]));")
lines.append("endmodule")
Path(options.output).write_text("\n".join(lines) + "\n")
