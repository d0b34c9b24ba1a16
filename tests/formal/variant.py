#!/usr/bin/env python3
"""Copy of one RTL file with one edit: a surviving mutant, or a bad input that a proof must reject."""

import argparse
import pathlib
import re
import sys

# name: (source, old text, new text)
VARIANTS = {
    # Survivor of the lane draw, operand0 bit 35 inverted while the register holds, generalized
    # to an unknown in every cycle that it holds
    "lane_operand_unknown": (
        "rtl/vpu_lane.sv",
        "      operand0 <= r0_data;\n    end\n",
        "      operand0 <= r0_data;\n    end\n    else begin\n      operand0[35] <= 1'bx;\n    end\n",
    ),
    # Bad input: the same bit unknown when the register loads, which every BFLY shows
    "lane_operand_unknown_load": (
        "rtl/vpu_lane.sv",
        "      operand0 <= r0_data;\n",
        "      operand0 <= {r0_data[63:36], 1'bx, r0_data[34:0]};\n",
    ),
    # Bad input: the load count survives a vclk reset, so loads reach lanes still in reset
    "dispatch_count_kept": (
        "rtl/vpu_dispatch.sv",
        "      load_count_q <= '0;\n",
        "",
    ),
    # Bad input: the dispatch register repeats its last op while no op is offered
    "dispatch_op_repeated": (
        "rtl/vpu_dispatch.sv",
        "      ctl_op_q <= (op_transfer && op_is_compute) ? opcode[2:0] : OP_NOP;\n",
        "      ctl_op_q <= op_transfer ? (op_is_compute ? opcode[2:0] : OP_NOP) : ctl_op_q;\n",
    ),
    # Bad input: the twiddle read-back of one cycle that the dispatcher had before
    "dispatch_read_latency_5": (
        "rtl/vpu_dispatch.sv",
        "  localparam int TW_READ_LATENCY = 6;\n",
        "  localparam int TW_READ_LATENCY = 5;\n",
    ),
    # Bad input: an access aborted by a vclk reset is answered OKAY
    "cdc_abort_okay": (
        "rtl/vpu_cdc.sv",
        "  assign ahb_resp_error = taken_error || aborted;\n",
        "  assign ahb_resp_error = taken_error;\n",
    ),
    # Bad input: the hclk side starts a request without waiting for the vclk reset state to clear
    "cdc_start_in_reset": (
        "rtl/vpu_cdc.sv",
        "!req && !ack_hclk && !in_reset_hclk;\n",
        "!req && !ack_hclk;\n",
    ),
    # Survivor of ECO 1's draw with seed 2, the swap holdback inverted in host_go: lane accesses go
    # during the hold and the other accesses wait it out
    "dispatch_hold_inverted": (
        "rtl/vpu_dispatch.sv",
        "& ~host_error & (~host_lane_access | (swap_hold_q == 2'd0));\n",
        "& ~host_error & (host_lane_access | (swap_hold_q == 2'd0));\n",
    ),
    # Bad input: the same, with lane accesses let through an error, so that one can go at the edge
    # of the TWSWAP that takes the arm
    "dispatch_hold_inverted_error_ignored": (
        "rtl/vpu_dispatch.sv",
        "& ~host_error & (~host_lane_access | (swap_hold_q == 2'd0));\n",
        "& (~host_error | host_lane_access) & (host_lane_access | (swap_hold_q == 2'd0));\n",
    ),
    # Survivor of ECO 1's draw with seed 3, bit 3 of the rounded value inverted in the saturation
    # compare, here in every call and for every shift
    "butterfly_compare_bit3": (
        "rtl/vpu_butterfly.sv",
        "    if (rounded > 19'sd32767) begin\n",
        "    if ((rounded ^ 19'sd8) > 19'sd32767) begin\n",
    ),
    # Bad input: bit 15 inverted in the same compare, which saturates small values
    "butterfly_compare_bit15": (
        "rtl/vpu_butterfly.sv",
        "    if (rounded > 19'sd32767) begin\n",
        "    if ((rounded ^ 19'sd32768) > 19'sd32767) begin\n",
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", choices=sorted(VARIANTS))
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."),
                        help="folder that holds rtl/, by default the working folder")
    parser.add_argument("--module", help="new name of the module, for a copy read beside the design's")
    args = parser.parse_args()

    name, old, new = VARIANTS[args.name]
    source = args.root / name
    text = source.read_text()

    # The edit must land exactly once, so that a changed source stops the proof instead of weakening it
    if text.count(old) != 1:
        sys.exit(f"variant {args.name}: the text to replace occurs {text.count(old)} times in {source}")
    text = text.replace(old, new)

    if args.module:
        declarations = re.findall(r"^module\s+\w+", text, flags=re.MULTILINE)
        if len(declarations) != 1:
            sys.exit(f"variant {args.name}: {source} declares {len(declarations)} modules, --module needs one")
        text = re.sub(r"^module\s+\w+", f"module {args.module}", text, flags=re.MULTILINE)

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(f"// Written by tests/formal/variant.py {args.name} from {source}\n" + text)


if __name__ == "__main__":
    main()
