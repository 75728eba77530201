#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_xcheck.py    Four-state reset check of kinneret_lbt
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

BENCH_TOP   = "reset_xcheck_tb"
BENCH_FILE  = "scripts/reset_xcheck_tb.v"
MODEL_FILES = ["tb/models/fakeram_256x64.v", "tb/models/fakeram7_256x32.v", "tb/clock_gate_cell.v"]
KIT_MODELS  = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v"

CONTROL_OUTPUTS = ["sense_tready", "txin_tready", "txout_tvalid", "txout_tlast",
                   "status_valid", "reg_ack", "scan_out"]
DATA_OUTPUTS    = ["txout_tdata", "status_data", "reg_rdata"]
RESET_OUTPUTS   = ["sense_tready", "txin_tready", "txout_tvalid", "status_valid", "reg_ack"]
QUALIFIER       = {"txout_tdata": "txout_tvalid", "status_data": "status_valid",
                   "reg_rdata": "reg_ack"}

# The kit's cell models carry specify paths that Icarus cannot time. The run
# has no delays, so this notice alone is accepted from the compiler.
KIT_NOTICE = re.compile(r"asap7sc7p5t_SEQ_\S+\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$")

XCHECK_LINE = re.compile(r"XCHECK (\w+) checked (\d+) unknown (\d+) first_ns (-?[\d.]+) "
                         r"idle (\d+) idle_unknown (\d+) rises (\d+)$")
RESET_LINE  = re.compile(r"RESET (\w+) checked (\d+) nonzero (\d+) first_ns (-?[\d.]+) from_high (\d+)$")
COUNT_LINE  = re.compile(r"COUNT (\w+) (\d+)$")
DONE_LINE   = re.compile(r"BENCH DONE core_cycles (\d+) reg_cycles (\d+) time_ns ([\d.]+)$")
NOTE_LINE   = re.compile(r"(XFIRST|RFIRST|ACCESS|BENCH WATCHDOG) ")
FINISH_LINE = re.compile(r"\S+:\d+: \$finish called at \d+ \(1ps\)$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def kit_cell_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, the kit's clock gate model is needed")
    models = sorted(glob.glob(os.path.join(flow_home, KIT_MODELS)))
    if not models:
        raise CheckError("no sequential cell model in $FLOW_HOME/" + KIT_MODELS)
    return models[-1]


def compile_bench(output, rtl):
    rtl_files = sorted(glob.glob(os.path.join(rtl, "*.v")))
    if not rtl_files:
        raise CheckError("no RTL in " + rtl)
    sources = [BENCH_FILE] + rtl_files + MODEL_FILES
    for source in sources:
        if not os.path.isfile(source):
            raise CheckError("missing source " + source)
    image = os.path.join(output, "reset_xcheck.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", image] + sources + [kit_cell_models()]
    result = run_logged(command, os.path.join(output, "compile.log"), 300)
    messages = [line for line in result.splitlines() if line.strip() and not KIT_NOTICE.search(line)]
    if messages:
        raise CheckError("compiler reported: " + messages[0])
    if not os.path.isfile(image):
        raise CheckError("compiler wrote no simulation image")
    return image


def run_logged(command, log_path, timeout):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(command[0] + " is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError("%s timed out after %d s" % (command[0], timeout))
    with open(log_path, "a") as log:
        log.write(result.stdout)
    if result.returncode != 0:
        raise CheckError("%s exited with %d, see %s" % (command[0], result.returncode, log_path))
    return result.stdout


# ----------------------------------------------------------------------------
# Parse
# ----------------------------------------------------------------------------

def parse_run(text):
    outputs = {}
    resets = {}
    counts = {}
    notes = []
    done = None
    unparsed = []
    for line in text.splitlines():
        line = line.rstrip()
        if not line:
            continue
        match = XCHECK_LINE.match(line)
        if match:
            name = match.group(1)
            if name in outputs:
                raise CheckError("output reported twice: " + name)
            outputs[name] = {"checked": int(match.group(2)), "unknown": int(match.group(3)),
                             "first_ns": float(match.group(4)), "idle": int(match.group(5)),
                             "idle_unknown": int(match.group(6)), "rises": int(match.group(7))}
            continue
        match = RESET_LINE.match(line)
        if match:
            resets[match.group(1)] = {"checked": int(match.group(2)), "nonzero": int(match.group(3)),
                                      "first_ns": float(match.group(4)), "from_high": int(match.group(5))}
            continue
        match = COUNT_LINE.match(line)
        if match:
            counts[match.group(1)] = int(match.group(2))
            continue
        match = DONE_LINE.match(line)
        if match:
            done = (int(match.group(1)), int(match.group(2)), float(match.group(3)))
            continue
        if NOTE_LINE.match(line):
            notes.append(line)
            continue
        if FINISH_LINE.match(line):
            continue
        unparsed.append(line)
    return outputs, resets, counts, notes, done, unparsed


# ----------------------------------------------------------------------------
# Judge
# ----------------------------------------------------------------------------

def judge(outputs, resets, counts, notes, done, unparsed, core_cycles):
    failures = []
    for line in unparsed:
        failures.append("unparsed line: " + line)
    for line in notes:
        if line.startswith("BENCH WATCHDOG") or line.startswith("ACCESS"):
            failures.append(line)
    if done is None:
        failures.append("no BENCH DONE line")
    elif done[0] < core_cycles:
        failures.append("ran %d core cycles of %d" % (done[0], core_cycles))

    for name in CONTROL_OUTPUTS + DATA_OUTPUTS:
        entry = outputs.get(name)
        if entry is None:
            failures.append(name + " not reported")
        elif entry["checked"] == 0:
            failures.append(name + " never checked")
        elif entry["unknown"] != 0:
            failures.append("%s unknown in %d of %d cycles, first at %.3f ns"
                            % (name, entry["unknown"], entry["checked"], entry["first_ns"]))
    for name in RESET_OUTPUTS:
        entry = resets.get(name)
        if entry is None:
            failures.append(name + " reset check not reported")
        elif entry["checked"] == 0:
            failures.append(name + " never checked in reset")
        elif entry["nonzero"] != 0:
            failures.append("%s not 0 in reset in %d of %d samples, first at %.3f ns"
                            % (name, entry["nonzero"], entry["checked"], entry["first_ns"]))
        elif entry["from_high"] == 0:
            failures.append(name + " was never high when its reset was asserted")

    required = ["ack_in_core_reset", "core_resets", "reg_resets", "sense_accepted", "txin_accepted",
                "txout_taken", "accesses_issued", "accesses_acknowledged", "accesses_timed_out",
                "accesses_cut", "accesses_across_reset", "id_reads", "id_mismatches"]
    missing = [name for name in required if name not in counts]
    if missing:
        failures.append("counts not reported: " + ", ".join(missing))
        return failures
    if counts["ack_in_core_reset"]:
        failures.append("reg_ack rose %d times in a core reset" % counts["ack_in_core_reset"])
    if counts["core_resets"] < 2:
        failures.append("rst_core_n asserted %d times, 2 expected" % counts["core_resets"])
    if counts["reg_resets"] < 3:
        failures.append("rst_reg_n asserted %d times, 3 expected" % counts["reg_resets"])
    if counts["accesses_across_reset"] == 0:
        failures.append("no register request was waiting at the core reset")
    if counts["accesses_timed_out"] or counts["accesses_acknowledged"] != counts["accesses_issued"]:
        failures.append("%d of %d register accesses acknowledged"
                        % (counts["accesses_acknowledged"], counts["accesses_issued"]))
    if counts["id_mismatches"] or counts["id_reads"] == 0:
        failures.append("ID read back wrong in %d of %d reads" % (counts["id_mismatches"], counts["id_reads"]))

    # Traffic must have moved the handshakes, or the check proves little
    activity = {"status_valid": 2, "txout_tvalid": 1, "txout_tlast": 1, "sense_tready": 2, "txin_tready": 2}
    for name, least in activity.items():
        entry = outputs.get(name)
        if entry is not None and entry["rises"] < least:
            failures.append("%s rose %d times, at least %d expected" % (name, entry["rises"], least))
    return failures


def print_table(outputs, resets, counts, done):
    print("%-14s %-18s %8s %8s %9s %8s %10s %6s" % ("Output", "Judged", "Samples", "Unknown", "In reset",
                                                  "Nonzero", "Cleared 1", "Rises"))
    for name in CONTROL_OUTPUTS + DATA_OUTPUTS:
        entry = outputs.get(name)
        reset = resets.get(name)
        if name in CONTROL_OUTPUTS:
            judged = "every clk_reg" if name == "reg_ack" else "every clk_core"
        else:
            judged = "with " + QUALIFIER[name]
        if entry is None:
            print("%-14s %-18s %8s" % (name, judged, "missing"))
            continue
        print("%-14s %-18s %8d %8d %9s %8s %10s %6s" % (
            name, judged, entry["checked"], entry["unknown"],
            "-" if reset is None else str(reset["checked"]),
            "-" if reset is None else str(reset["nonzero"]),
            "-" if reset is None else str(reset["from_high"]),
            str(entry["rises"]) if name in CONTROL_OUTPUTS else "-"))
    for name in DATA_OUTPUTS:
        entry = outputs.get(name)
        if entry is not None:
            print("%-14s unknown in %d of %d cycles without %s (allowed)"
                  % (name, entry["idle_unknown"], entry["idle"], QUALIFIER[name]))
    for name in sorted(counts):
        print("%-24s %d" % (name, counts[name]))
    if done is not None:
        print("core cycles judged %d, register cycles %d, simulated %.1f ns" % done)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of kinneret_lbt")
    parser.add_argument("output", nargs="?", default=os.path.join(ROOT, "build", "reset_xcheck"))
    parser.add_argument("--core-cycles", type=int, default=6000)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--timeout", type=int, default=180)
    parser.add_argument("--leave-reset-x", action="store_true",
                        help="drive rst_core_n unknown and never assert it")
    options = parser.parse_args()

    output = os.path.abspath(options.output)
    rtl = os.path.abspath(options.rtl)
    os.chdir(ROOT)

    try:
        os.makedirs(output, exist_ok=True)
        image = compile_bench(output, rtl)
        plusargs = ["+core_cycles=%d" % options.core_cycles]
        if options.leave_reset_x:
            plusargs.append("+leave_reset_x")
        text = run_logged(["vvp", "-n", image] + plusargs, os.path.join(output, "run.log"), options.timeout)
        outputs, resets, counts, notes, done, unparsed = parse_run(text)
        for line in notes:
            print(line)
        print_table(outputs, resets, counts, done)
        failures = judge(outputs, resets, counts, notes, done, unparsed, options.core_cycles)
    except CheckError as error:
        failures = [str(error)]
    except Exception as error:
        failures = ["check crashed: %s: %s" % (type(error).__name__, error)]

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("RESET XCHECK FAIL")
        return 1
    print("RESET XCHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
