#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutants.py : writes a copy of RTL with one mutant applied
# ----------------------------------------------------------------------

import argparse
import sys

# Each change is the sign-off mutant as text, the exact lines before and
# after. The copy keeps the module's name, so a proof reads it in place of
# the original.
MUTANTS = {
    "ctx_data_enable": {
        "file": "rtl/txg_req_in.sv",
        "changes": [
            ("      ctx_wr_data <= {seq, base, pos_field, span_last, span_first, len_less_one, span_addr};\n",
             ""),
            ("  // Context write and allocation record\n",
             "  // Context write and allocation record\n"
             "  always_ff @(posedge clk) begin\n"
             "    ctx_wr_data <= {seq, base, pos_field, span_last, span_first, len_less_one, span_addr};\n"
             "  end\n\n"),
        ],
    },
    "ctx_data_broken": {
        "file": "rtl/txg_req_in.sv",
        "changes": [
            ("      ctx_wr_data <= {seq, base, pos_field, span_last, span_first, len_less_one, span_addr};\n",
             "      ctx_wr_data <= {seq, base, pos_field, span_last, span_first, len_less_one, span_addr ^ 9'd1};\n"),
        ],
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("output")
    args = parser.parse_args()

    mutant = MUTANTS[args.name]
    with open(mutant["file"]) as handle:
        text = handle.read()

    for old, new in mutant["changes"]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutants.py: {args.name}: text found {count} times in {mutant['file']}: {old.strip()}")
        text = text.replace(old, new)

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
