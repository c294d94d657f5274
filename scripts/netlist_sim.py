"""Gate-level simulation of the layout's netlist: cell models, the simulator call and the verdict line."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
MACRO_MODELS = [ROOT / "tb/models/fakeram_256x128.v", ROOT / "tb/models/fakeram7_128x64.v"]
FLOW_BUILD = os.environ.get("FLOW_BUILD", "build/flow")

# Flops change their output this long after the clock edge (ns). The netlist
# runs without delays, so a register behind a deeper branch of the clock tree
# would otherwise see its neighbour's new value on the same edge.
CLOCK_TO_Q = "0.05"


class Failure(Exception):
    """A check that could not run or did not pass; the message is the reason."""


def parser(name, description):
    """An argument parser whose usage errors also end in the verdict line."""

    class Parser(argparse.ArgumentParser):
        def error(self, message):
            self.print_usage(sys.stderr)
            print(f"{name}: FAIL, {message}", flush=True)
            sys.exit(2)

    return Parser(description=description)


def require(paths):
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"{path} is missing")


def cell_models(folder):
    """Writes the kit's cell models for every threshold flavour into folder; returns the files."""
    source = PLATFORM / "verilog" / "stdcell"
    paths = sorted(source.glob("asap7sc7p5t_*.v")) + [source / "empty.v"]
    require(paths)
    if not any("_SEQ_" in path.name for path in paths):
        raise Failure(f"no sequential cell models in {source}")
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for path in paths:
        text = path.read_text()
        if "_SEQ_" in path.name:
            text, delayed = re.subn(r"^(\s*(?:buf|not)) (\(QN?, int_fwire_IQN?\);)", rf"\1 #{CLOCK_TO_Q} \2", text, flags=re.M)
            if delayed == 0:
                raise Failure(f"{path} has no flop output that a clock-to-Q delay could be put on")
        # The kit gives the regular flavour only; the low and super-low ones
        # have the same function under other names.
        for flavour in ("R", "L", "SL"):
            target = folder / f"{path.stem}_{flavour}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            written.append(target)
    return written


def simulate(options, files, top, log, timeout):
    """Runs the simulator on files with top as root; returns its exit code and output."""
    require(files)
    template = os.environ.get("SIM_RUN") or f"sh {ROOT / 'tools/sim_run.sh'}"
    listing = log.with_suffix(".f")
    listing.write_text("".join(f"{word}\n" for word in options) + "".join(f"{Path(path).resolve()}\n" for path in files))
    command = shlex.split(template) + [str(listing), top]

    # The simulator starts a thread for each CPU that it may use, so the run
    # is held to SIM_THREADS CPUs (4 unless set) to keep to its share of the machine.
    threads = os.environ.get("SIM_THREADS", "4")
    if not threads.isdigit() or int(threads) < 1:
        raise Failure(f"SIM_THREADS must be a whole number, not {threads}")
    os.sched_setaffinity(0, sorted(os.sched_getaffinity(0))[:int(threads)])

    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        log.write_text(output)
        raise Failure(f"no result after {timeout} s ({log})")
    log.write_text(output)
    if process.returncode < 0:
        raise Failure(f"the simulator was killed by signal {-process.returncode} ({log})")
    return process.returncode, output


def no_verdict(code, output, log):
    """The failure of a run that ended without the bench's verdict."""
    errors = [line.strip() for line in output.splitlines() if re.search(r"\berror\b", line, re.I)]
    first = f", first error: {errors[0]}" if errors else ""
    return Failure(f"the simulator exited with code {code} and no verdict{first} ({log})")


def run(name, check):
    """Runs check and prints the verdict as the last line; check returns the summary of a pass."""
    try:
        summary = check()
    except Failure as failure:
        print(f"{name}: FAIL, {failure}", flush=True)
        sys.exit(1)
    except Exception as error:
        print(f"{name}: FAIL, {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
    print(f"{name}: PASS, {summary}", flush=True)
