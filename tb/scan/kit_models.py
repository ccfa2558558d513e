#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# kit_models.py    Run-time copies of the kit cell models per threshold
# ------------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stdcell = pathlib.Path(args.platform) / "verilog" / "stdcell"
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    sources = []
    for group in GROUPS:
        found = sorted(stdcell.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            sys.exit(f"kit_models: expected one {group} model in {stdcell}, found {len(found)}")
        sources.append(found[0])
    sources.append(stdcell / "empty.v")
    for source in sources:
        if not source.is_file():
            sys.exit(f"kit_models: missing {source}")

    # The kit ships RVT models only. The other thresholds have the same
    # function, so each copy renames the modules and leaves the primitives to
    # the RVT copy, which defines them once.
    files = []
    for vt in THRESHOLDS:
        for source in sources:
            text = source.read_text()
            if vt != "R":
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            target = out / f"{source.stem}_{vt}.v"
            target.write_text(text)
            files.append(target)

    (out / "models.f").write_text("".join(f"{path.resolve()}\n" for path in files))
    print(f"kit_models: {len(files)} model files in {out}")


if __name__ == "__main__":
    main()
