"""Shared pieces of the check scripts: file lists, simulator commands and run logs."""

import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT_LISTS = {"sky130": ROOT / "tests" / "kit" / "sky130.f", "ihp": ROOT / "tests" / "kit" / "ihp.f"}
KIT_DEFINES = {"sky130": ["FUNCTIONAL", "UNIT_DELAY="], "ihp": ["FUNCTIONAL"]}
DEFAULT_BENCH = ROOT / "tests" / "tb" / "frc_tb.f"


def fail(message):
    print("FAIL  " + message)
    sys.exit(1)


def tool_command(variable, **fields):
    """A command that tools/tools.mk exports, with its fields filled in.

    A field that stands alone as a word may be given a list, which takes that
    word's place.
    """
    template = os.environ.get(variable)
    if not template:
        fail("%s is not set: run this check through make, which takes it from tools/tools.mk" % variable)
    words = []
    for word in shlex.split(template):
        field = re.fullmatch(r"\{(\w+)\}", word)
        if field and isinstance(fields.get(field[1]), (list, tuple)):
            words += [str(item) for item in fields[field[1]]]
        else:
            words.append(word.format(**fields))
    return words


def simulator(files, tops, seed=1, options=(), plusargs=()):
    top_words = [word for top in tops for word in tool_command("SIM_TOP", top=top)]
    return tool_command("SIM_RUN", options=list(options), files=files, tops=top_words, seed=seed) + list(plusargs)


def run(command, log, cwd=ROOT, limit=None):
    """Run a command into a log; returns its exit code, its text and the seconds it took.

    With a limit in seconds, a run that takes longer is stopped and its exit
    code is None. It then runs in a process group of its own, so that the
    simulation that the command starts is stopped with it.
    """
    started = time.time()
    with open(log, "w") as handle:
        handle.write("# " + " ".join(shlex.quote(str(word)) for word in command) + "\n")
        handle.flush()
        words = [str(word) for word in command]
        if limit is None:
            status = subprocess.run(words, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode
        else:
            process = subprocess.Popen(words, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                status = process.wait(timeout=limit)
            except subprocess.TimeoutExpired:
                status = None
            finally:
                if process.poll() is None:
                    os.killpg(process.pid, signal.SIGKILL)
                    process.wait()
    return status, Path(log).read_text(errors="replace"), time.time() - started


def design_files(design=ROOT / "designs" / "frc.json"):
    table = json.loads(Path(design).read_text())
    return [str(ROOT / name) for name in table["files"]]


def netlist_kit(netlist):
    """sky130 or ihp, from the cells that the netlist instantiates."""
    with open(netlist, errors="replace") as handle:
        head = handle.read(4000000)
    if "sky130_fd_sc_hd__" in head:
        return "sky130"
    if "sg13g2_" in head:
        return "ihp"
    fail("%s instantiates cells of neither kit" % netlist)


def kit_models(kit, folder):
    """The kit's cell and memory models from the wrapper test's file list.

    The sky130 memory models print every access unless VERBOSE is 0, so quiet
    copies are written into the folder.
    """
    models = []
    for line in KIT_LISTS[kit].read_text().splitlines():
        if "$PDK_ROOT" not in line:
            continue
        path = Path(os.path.expandvars(line.strip()))
        if not path.exists():
            fail("kit model %s is missing" % path)
        if kit == "sky130" and "sram" in path.name:
            quiet = Path(folder) / path.name
            quiet.write_text(re.sub(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", path.read_text()))
            path = quiet
        models.append(str(path))
    return models


def bench_files(bench_list=DEFAULT_BENCH):
    """Sources named in a testbench file list, relative to the repository."""
    files = []
    for line in Path(bench_list).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith(("//", "#", "+", "-")):
            path = Path(os.path.expandvars(line))
            files.append(str(path if path.is_absolute() else ROOT / path))
    return files


def write_file_list(path, kit, sources, timescale="1ns/1ps"):
    lines = ["--timescale %s" % timescale] + ["+define+%s" % name for name in KIT_DEFINES[kit]]
    Path(path).write_text("\n".join(lines + [str(source) for source in sources]) + "\n")
    return Path(path)


def figures(text):
    return {match[1]: float(match[2]) for match in re.finditer(r"^FIGURE (\w+) (-?[0-9.]+)", text, re.M)}


def bench_verdict(text):
    """PASS, the first BENCH FAIL line, or None when the run printed no verdict."""
    failure = re.search(r"^BENCH FAIL.*", text, re.M)
    if failure:
        return failure[0]
    lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if lines and lines[-1].strip() == "BENCH PASS":
        return "PASS"
    return None


# Flat gate-level netlists

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + IDENTIFIER + r")\s*\((\s*\..*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+)?\s*\)")


def plain_name(name):
    """A netlist or SAIF name without its escapes and spaces."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name.replace("\\", ""))


def read_netlist(path):
    """Cell instances of a flat netlist as (cell, instance, {pin: net})."""
    text = Path(path).read_text()
    start = text.index(");", text.index("module ")) + 2
    cells = []
    for match in INSTANCE.finditer(text, start):
        if match[1] in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {pin[1]: plain_name(pin[2]) for pin in CONNECTION.finditer(match[3]) if pin[2]}
        cells.append((match[1], plain_name(match[2]), pins))
    if not cells:
        fail("no cell instance found in %s" % path)
    return cells
