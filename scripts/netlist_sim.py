"""Gate-level simulation of the layout's netlist: cell models and the simulator call."""

import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
MACRO_MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeram7_128x64.v"]

# Flops change their output this long after the clock edge (ns). The netlist
# runs without delays, so a register behind a deeper branch of the clock tree
# would otherwise see its neighbour's new value on the same edge.
CLOCK_TO_Q = "0.05"


def cell_models(folder):
    """Writes the kit's cell models for every threshold flavour into folder; returns the files."""
    source = PLATFORM / "verilog" / "stdcell"
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for path in sorted(source.glob("asap7sc7p5t_*.v")) + [source / "empty.v"]:
        text = path.read_text()
        if "_SEQ_" in path.name:
            text = re.sub(r"^(\s*(?:buf|not)) (\(QN?, int_fwire_IQN?\);)", rf"\1 #{CLOCK_TO_Q} \2", text, flags=re.M)
        # The kit gives the regular flavour only; the low and super-low ones
        # have the same function under other names.
        for flavour in ("R", "L", "SL"):
            target = folder / f"{path.stem}_{flavour}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            written.append(target)
    return written


def simulate(files, top, log):
    """Runs the simulator on files with top as root; returns its exit code and output."""
    template = os.environ.get("SIM_RUN")
    if not template:
        sys.exit("SIM_RUN is not set: tools/tools.mk gives the simulator's command, with {files} and {top}")
    listing = log.with_suffix(".f")
    listing.write_text("".join(f"{path}\n" for path in files))
    command = [word.format(files=listing, top=top) for word in shlex.split(template)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    return result.returncode, result.stdout
