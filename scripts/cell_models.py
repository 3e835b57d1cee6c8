#!/usr/bin/env python3
# Kit cell models for simulation

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("LVT", "SLVT")

CLOCK_GATE = """
module {name} (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latch;

    always @*
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule
"""


def fail(message):
    print(f"cell_models: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Find the Liberty of each family
    library_dir = Path(arguments.platform) / "lib" / "NLDM"
    sources = []
    for family in FAMILIES:
        for threshold in THRESHOLDS:
            found = sorted(library_dir.glob(f"asap7sc7p5t_{family}_{threshold}_{arguments.corner}_nldm_*.lib*"))
            if not found:
                fail(f"no {family} {threshold} Liberty for corner {arguments.corner} in {library_dir}")
            sources.append(found[0])

    # Unpack run-time copies next to the models
    out = Path(arguments.out)
    work = out.parent / "liberty"
    work.mkdir(parents=True, exist_ok=True)
    copies = []
    for source in sources:
        copy = work / source.name.removesuffix(".gz")
        opener = gzip.open if source.suffix == ".gz" else open
        with opener(source, "rb") as reader, open(copy, "wb") as writer:
            shutil.copyfileobj(reader, writer)
        copies.append(copy)
    print(f"cell_models: {len(copies)} Liberty files from {library_dir}")

    # Convert the cell functions
    # The clock gates carry a state table, which read_liberty leaves out, so they are written below.
    functional = out.with_suffix(".liberty.v")
    script = "read_liberty -ignore_miss_func " + " ".join(str(copy) for copy in copies)
    script += f"; write_verilog -noattr {functional}"
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, env=environment)
    if result.returncode != 0 or not functional.exists():
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail("yosys could not convert the Liberty")

    text = functional.read_text()
    converted = set(re.findall(r"^module (\S+?)\(", text, re.M))

    # Add every clock gate of the kit
    gates = set()
    for copy in copies:
        gates.update(re.findall(r"cell \((ICG\w+)\)", copy.read_text()))
    gates -= converted
    if not gates:
        fail("no clock gate cell in the Liberty")
    text += "".join(CLOCK_GATE.format(name=name) for name in sorted(gates))

    out.write_text(text)
    print(f"cell_models: {len(converted)} cells from Liberty and {len(gates)} clock gates in {out}")


if __name__ == "__main__":
    main()
