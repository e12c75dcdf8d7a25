#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py : eqcheck of a level's netlist against its RTL
# ============================================================================
"""Prove a level's laid-out netlist equal to its RTL with eqcheck."""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def rtl_files(list_file):
    folder = Path(list_file).resolve().parent
    files = []
    for line in Path(list_file).read_text().splitlines():
        line = re.sub(r"(//|#).*$", "", line).strip()
        if line and not line.startswith("+"):
            files.append(str(folder / line))
    return files


def without_port(netlist, port):
    """The netlist with an output port turned into a plain wire."""
    text = re.sub(rf"(\bmodule\s+\w+\s*\()([^;]*?)\)", lambda m: m.group(1) + re.sub(
        rf",?\s*\b{port}\b", "", m.group(2), count=1) + ")", netlist, count=1, flags=re.S)
    return re.sub(rf"\boutput(\s*\[[^\]]*\])?\s+{port}\s*;", rf"wire\1 {port};", text, count=1)


def main():
    design = os.environ["DESIGN_NAME"]
    results = Path(os.environ["RESULTS_DIR"])
    netlist = Path(os.environ.get("EQUIV_NETLIST", results / "6_final.v"))
    libraries = os.environ["SLOW_LIB_FILES"].split()
    boxes = os.environ.get("SYNTH_BLACKBOXES", "").split()
    clocks = os.environ["EQUIV_CLOCKS"].split()

    # eqcheck refuses paths through links and inputs in its own folder.
    folder = Path(os.path.realpath(os.environ["EQUIV_DIR"]))
    inputs = folder / "in"
    shutil.rmtree(folder, ignore_errors=True)
    inputs.mkdir(parents=True)

    reference = [os.environ.get("GATESYN", "gatesyn"), "ref", "--top", design, "--remove-port", "scan_out",
                 "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
    for lib in libraries:
        reference += ["--lib", lib]
    for box in boxes:
        reference += ["--blackbox", box]
    for define in os.environ.get("SYNTH_DEFINES", "").split():
        reference += ["-D", define]
    subprocess.run(reference + rtl_files(os.environ["RTL_FILE_LIST"]), check=True)

    # An x that the RTL leaves open (a read past an array's end, say) may take
    # any value, since synthesis fills it freely. Under golden_x: free the
    # top's search found no relation between the registers.
    kinds = {line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    (inputs / "net.v").write_text(without_port(netlist.read_text(), "scan_out"))
    shutil.copytree(results / "1_2_hints", inputs / "hints")

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{design}'",
        f"verilog_design2_top: '{design}'",
        f"liberty_files: [{', '.join(repr(lib) for lib in libraries)}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{', '.join(clocks)}]",
        "hints: ['in/hints']",
        "constants: {scan_en: 0, test_mode: 0}",
        f"threads: {os.environ.get('EQUIV_THREADS', '8')}",
        "budget_wall_s: 3600",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if len(clocks) > 1:
        job.append("control_rule: off")

    (folder / "job.yaml").write_text("\n".join(job) + "\n")

    # Only exit 0 is a proof; 2 is no answer, and fails like a difference.
    return subprocess.run([os.environ.get("EQCHECK", "eqcheck"), "--config", "job.yaml"], cwd=folder).returncode


if __name__ == "__main__":
    sys.exit(main())
