#!/usr/bin/env python3
import argparse
import json
import sys

DEFINE = "SALTATION_REF1K"
WRAPPER = "rtl/sram_1024x64.v"
MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="revision A's design file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", default="rtl", help="folder that stands in for rtl/ in the source list")
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))

    # SOURCES
    files = design["files"]
    if WRAPPER in files or "rtl/sram_512x64.v" not in files:
        raise SystemExit(f"{arguments.design}: expected revision A's sources, with the 512x64 wrapper and without {WRAPPER}")
    design["files"] = sorted(files + [WRAPPER])
    if arguments.rtl != "rtl":
        design["files"] = [arguments.rtl.rstrip("/") + name[len("rtl"):] if name.startswith("rtl/") else name
                           for name in design["files"]]

    # ORGANIZATION
    # The define reaches every simulation of the RTL, the bench's among them, so the bench needs none of its own
    defines = design.get("defines") or []
    if not isinstance(defines, list) or DEFINE in defines or DEFINE in json.dumps(design["bench"].get("defines")):
        raise SystemExit(f"{arguments.design}: defines {defines!r} already hold {DEFINE} or are not a list")
    design["defines"] = defines + [DEFINE]

    # MACROS
    if MACRO in design["macros"]:
        raise SystemExit(f"{arguments.design}: {MACRO} is already listed")
    design["macros"] = design["macros"] + [MACRO]

    design["generator"] = " ".join(["scripts/ref1k_design.py"] + sys.argv[1:])

    with open(arguments.out, "w") as channel:
        json.dump(design, channel, indent=2)
        channel.write("\n")


if __name__ == "__main__":
    main()
