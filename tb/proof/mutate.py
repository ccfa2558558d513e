# ------------------------------------------------------------------------------
# mutate.py    Writes a mutated copy of one RTL module
# ------------------------------------------------------------------------------

import argparse
import pathlib
import sys

# Each edit is applied to exactly one place of the named source. The module
# is renamed with the suffix _mutant so that both copies can be elaborated
# side by side.
MUTATIONS = {
    # Bank request bit 3 (engine 1, bit 0) forced to 0 in the hold path
    "lbuf_bank_hold": (
        "rtl/rbe_lbuf.sv",
        "        end else begin\n          request_valid[e] <= 1'b0;\n        end\n",
        "        end else begin\n          request_valid[e] <= 1'b0;\n"
        "          if (e == 1) request_bank[e][0] <= 1'b0;\n        end\n",
    ),
    # Same bit forced to 0 in the path that issues the next word
    "lbuf_bank_main": (
        "rtl/rbe_lbuf.sv",
        "          request_bank[e] <= engine_bank[e];\n",
        "          request_bank[e] <= engine_bank[e];\n"
        "          if (e == 1) request_bank[e][0] <= 1'b0;\n",
    ),
    # Group flagged written at channel 6 of the last window as well
    "pp_group_written": (
        "rtl/rbe_pp.sv",
        "result_channel == 3'd7;",
        "{result_channel[2:1], 1'b1} == 3'd7;",
    ),
    # Group never flagged written
    "pp_group_written_never": (
        "rtl/rbe_pp.sv",
        "result_channel == 3'd7;",
        "result_channel == 3'd7 && 1'b0;",
    ),
}

parser = argparse.ArgumentParser()
parser.add_argument("mutation", choices=sorted(MUTATIONS))
parser.add_argument("output")
args = parser.parse_args()

source, old, new = MUTATIONS[args.mutation]
text = pathlib.Path(source).read_text()
if text.count(old) != 1:
    sys.exit(f"mutate: {args.mutation} matches {text.count(old)} places of {source}, not one")
text = text.replace(old, new)

module = pathlib.Path(source).stem
header = f"module {module} "
if text.count(header) != 1:
    sys.exit(f"mutate: no single module {module} in {source}")
text = text.replace(header, f"module {module}_mutant ")

pathlib.Path(args.output).write_text(text)
print(f"mutate: {args.mutation} applied to {source}")
