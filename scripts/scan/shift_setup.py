#!/usr/bin/env python3
# ============================================================
# shift_setup.py  Cell models and chain header for the flush
# ============================================================

import argparse
import re
import sys

# ------------------------------------------------------------
# Sequential and physical-only cells
# ------------------------------------------------------------
# The Liberty reader leaves out the clock gate and its flop models carry
# the kit's internal state names, so every sequential master gets a
# plain model here. Physical-only masters have no ports.
SEQUENTIAL = [
    (r"^SDF([HL])x\d+_", lambda edge: f"""
  input CLK, D, SE, SI;
  output QN;
  reg state;
  always @({'posedge' if edge == 'H' else 'negedge'} CLK) state <= SE ? SI : D;
  assign QN = ~state;"""),
    (r"^DFF([HL])QNx\d+_", lambda edge: f"""
  input CLK, D;
  output QN;
  reg state;
  always @({'posedge' if edge == 'H' else 'negedge'} CLK) state <= D;
  assign QN = ~state;"""),
    (r"^DFF([HL])Qx\d+_", lambda edge: f"""
  input CLK, D;
  output Q;
  reg state;
  always @({'posedge' if edge == 'H' else 'negedge'} CLK) state <= D;
  assign Q = state;"""),
    (r"^DFFASR(H)QNx1_", lambda edge: """
  input CLK, D, RESETN, SETN;
  output QN;
  reg state;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) state <= 1'b0;
    else if (!SETN) state <= 1'b1;
    else state <= D;
  assign QN = ~state;"""),
    (r"^ICG()x\w+_", lambda edge: """
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;"""),
    (r"^D([HL])Lx\d+_", lambda edge: f"""
  input CLK, D;
  output Q;
  reg state;
  always @(CLK or D) if ({'CLK' if edge == 'H' else '!CLK'}) state = D;
  assign Q = state;"""),
]
PHYSICAL = r"^(TAPCELL|FILLER|DECAP)"
PORTS = {"SDF": "CLK, D, SE, SI, QN", "DFFASR": "CLK, D, RESETN, SETN, QN",
         "ICG": "CLK, ENA, SE, GCLK"}


def port_list(master):
    for prefix, ports in PORTS.items():
        if master.startswith(prefix):
            return ports
    if re.match(r"^DFF[HL]QN", master):
        return "CLK, D, QN"
    return "CLK, D, Q"


def models(arguments):
    masters = set()
    for path in arguments.masters:
        masters.update(line.strip() for line in open(path) if line.strip())
    masters -= set(arguments.known)

    combinational = set(re.findall(r"^module (\w+)\(", open(arguments.liberty).read(), re.M))
    text = ["`timescale 1ns/1ps", ""]
    missing = []
    for master in sorted(masters):
        if master in combinational:
            continue
        if re.match(PHYSICAL, master):
            text += [f"module {master} ();", "endmodule", ""]
            continue
        for pattern, body in SEQUENTIAL:
            match = re.match(pattern, master)
            if match:
                text += [f"module {master} ({port_list(master)});{body(match.group(1))}", "endmodule", ""]
                break
        else:
            missing.append(master)
    if missing:
        print(f"FAIL scan_shift: no simulation model for {' '.join(missing)}")
        return 1
    open(arguments.output, "w").write("\n".join(text))
    return 0


# ------------------------------------------------------------
# Chain header
# ------------------------------------------------------------
# A table line is: chain, flops, parity, status, engine crossed and its
# bit. At the cluster an engine chain's flops and parity are added from
# the engine's table.
def read_table(path):
    chains = {}
    ended = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "end":
            ended = int(fields[1])
            continue
        if len(fields) != 6:
            raise ValueError(f"{path}: unparsed line '{line.strip()}'")
        chain, flops, parity, status, engine, bit = fields
        chains[int(chain)] = (int(flops), int(parity), status, engine, int(bit))
    if ended is None or ended != len(chains) or sorted(chains) != list(range(ended)):
        raise ValueError(f"{path}: table incomplete")
    return chains


def header(arguments):
    try:
        top = read_table(arguments.table)
        engine = read_table(arguments.engine_table) if arguments.engine_table else {}
    except (OSError, ValueError) as error:
        print(f"FAIL scan_shift: {error}")
        return 1

    lengths, inverts, faults = [], [], []
    for chain in sorted(top):
        flops, parity, status, instance, bit = top[chain]
        if status != "whole":
            faults.append(f"chain {chain} broken in the trace")
        if instance != "-":
            if bit not in engine:
                faults.append(f"chain {chain} crosses {instance} at bit {bit} without an engine trace")
                continue
            engine_flops, engine_parity, engine_status, _, _ = engine[bit]
            if engine_status != "whole":
                faults.append(f"chain {chain} crosses engine chain {bit}, which is broken")
            flops += engine_flops
            parity ^= engine_parity
        if flops == 0:
            faults.append(f"chain {chain} holds no flop")
        lengths.append(flops)
        inverts.append(parity)
    if faults:
        for fault in faults[:10]:
            print(f"FAIL scan_shift: {fault}")
        return 1

    with open(arguments.output, "w") as output:
        output.write(f"localparam int CHAINS  = {len(lengths)};\n")
        output.write(f"localparam int LONGEST = {max(lengths)};\n")
        fields = ", ".join(f"16'd{length}" for length in reversed(lengths))
        output.write(f"localparam logic [16*CHAINS-1:0] LENGTHS = {{{fields}}};\n")
        output.write(f"localparam logic [CHAINS-1:0] INVERTS = {len(inverts)}'b{''.join(map(str, reversed(inverts)))};\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("models")
    cells.add_argument("--liberty", required=True)
    cells.add_argument("--known", nargs="*", default=[])
    cells.add_argument("--output", required=True)
    cells.add_argument("masters", nargs="+")
    chains = commands.add_parser("header")
    chains.add_argument("--table", required=True)
    chains.add_argument("--engine-table")
    chains.add_argument("--output", required=True)
    arguments = parser.parse_args()
    return models(arguments) if arguments.command == "models" else header(arguments)


if __name__ == "__main__":
    sys.exit(main())
