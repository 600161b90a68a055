import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(PROJECT, "build/flow/platform/sky130hd")
RESULTS = os.path.join(PROJECT, "build/flow/results/sky130hd/congaree_trg/base")

# the flow's own estimates at each stage: parasitics, clocks and the setting that holds the
# stage's setup margin
STAGES = {
    "3_place": ("placement", "ideal", "STAGE_MARGIN_PLACE"),
    "4_cts": ("placement", "propagated", "STAGE_MARGIN_CTS"),
    "5_1_grt_repaired": ("global_routing", "propagated", "STAGE_MARGIN_GRT"),
}


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", default=RESULTS)
    parser.add_argument("--stages", nargs="+", default=list(STAGES), choices=list(STAGES))
    parser.add_argument("--sdc", default=os.path.join(PROJECT, "constraints/func.sdc"))
    parser.add_argument("--liberty", nargs="+", default=[
        os.path.join(PLATFORM, "lib/sky130_fd_sc_hd__ss_100C_1v60.lib"),
        *sorted(glob.glob(os.path.join(PLATFORM, "sram/*.lib")))])
    parser.add_argument("--rc", default=os.path.join(PROJECT, "flow/rc_table.tcl"))
    parser.add_argument("--report", default=os.path.join(PROJECT, "build/signoff/congaree_trg/report.json"))
    parser.add_argument("--figure", default="setup_slack_func_ss_100C_1v60_ns")
    parser.add_argument("--config", default=os.path.join(PROJECT, "flow/config.mk"))
    parser.add_argument("--margin", type=float, default=0.250)
    parser.add_argument("--out", default=os.path.join(PROJECT, "build/stage_margins"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


def stage_wns(stage, options):
    """Setup WNS (ns) of one stage's database, in an OpenSTA session of its own."""
    database = os.path.join(options.results, f"{stage}.odb")
    for path in [database, options.sdc, options.rc, *options.liberty]:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    parasitics, clocks, _ = STAGES[stage]
    env = dict(os.environ)
    env.update({
        "STAGE_ODB": database,
        "STAGE_SDC": options.sdc,
        "STAGE_RC": options.rc,
        "STAGE_LIBERTY": " ".join(options.liberty),
        "STAGE_PARASITICS": parasitics,
        "STAGE_CLOCKS": clocks,
    })
    log = os.path.join(options.out, f"{stage}.log")
    command = ["openroad", "-exit", "-no_splash", "-threads", "1",
               os.path.join(PROJECT, "flow/stage_margins.tcl")]
    started = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{stage} timed out after {options.timeout} s, see {log}")
    text = open(log).read()
    errors = re.findall(r"^(?:\[ERROR.*|Error:.*|stage_margins: .*no global routes)$", text, re.MULTILINE)
    if result.returncode != 0 or errors:
        reason = errors[0] if errors else f"exit {result.returncode}"
        raise CheckError(f"{stage}: {reason}, see {log}")
    found = re.findall(r"^stage_margins: setup WNS (\S+) ns$", text, re.MULTILINE)
    if len(found) != 1:
        raise CheckError(f"{stage}: no setup WNS in {log}")
    wns = float(found[0])
    if abs(wns) > 1e6:
        raise CheckError(f"{stage}: no constrained setup path, see {log}")
    return wns, time.time() - started


def stage_margins(options):
    """Each stage's setup margin (ns) from the flow settings."""
    text = open(options.config).read()
    margins = {}
    for stage, (_, _, name) in STAGES.items():
        found = re.findall(rf"^export {name}\s*[:?]?=\s*(\S+)\s*$", text, re.MULTILINE)
        if len(found) != 1:
            raise CheckError(f"{options.config} sets {name} {len(found)} times")
        try:
            margins[stage] = float(found[0])
        except ValueError:
            raise CheckError(f"{options.config}: {name} is {found[0]!r}")
    return margins


def signoff_wns(options):
    if not os.path.isfile(options.report):
        raise CheckError(f"missing {options.report}")
    try:
        report = json.load(open(options.report))
        figures = report["figures"]
        inputs = report["inputs"]
    except (ValueError, KeyError, TypeError):
        raise CheckError(f"{options.report}: no figures or inputs")
    if options.figure not in figures:
        raise CheckError(f"{options.report} has no {options.figure}")
    value = figures[options.figure]
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise CheckError(f"{options.report}: {options.figure} is {value!r}")

    # The sign-off database must come from the same design as the stages: the stages' own run or its
    # ECO variant, which sits beside it.
    databases = [path for path in inputs if path.endswith(".odb")]
    if len(databases) != 1:
        raise CheckError(f"{options.report} names {len(databases)} databases")
    judged = os.path.normpath(os.path.join(PROJECT, databases[0]))
    if os.path.dirname(os.path.dirname(judged)) != os.path.dirname(os.path.normpath(options.results)):
        raise CheckError(f"sign-off judged {judged}, the stages are in {options.results}")
    return float(value), judged


def main():
    options = arguments()
    options.results = os.path.abspath(options.results)
    os.makedirs(options.out, exist_ok=True)

    failures = []
    measured = {}
    try:
        margins = stage_margins(options)
    except CheckError as error:
        print(f"margins: {error}")
        print("Stage margins: FAIL")
        return 1
    with ThreadPoolExecutor(max_workers=options.threads) as pool:
        jobs = {stage: pool.submit(stage_wns, stage, options) for stage in options.stages}
        for stage, job in jobs.items():
            try:
                estimate, seconds = job.result()
                measured[stage] = estimate - margins[stage]
                print(f"{stage}: setup WNS {estimate:+.3f} ns less its margin {margins[stage]:.3f} ns, "
                      f"{measured[stage]:+.3f} ns ({seconds:.0f} s)")
            except CheckError as error:
                failures.append(str(error))
                print(f"{stage}: {error}")

    try:
        reference, judged = signoff_wns(options)
        print(f"sign-off: {options.figure} {reference:+.3f} ns on {judged}")
    except CheckError as error:
        failures.append(str(error))
        print(f"sign-off: {error}")
        reference = None

    if reference is not None and measured:
        print(f"{'stage':10}{'stage WNS':>11}{'sign-off':>10}{'difference':>12}")
        for stage, wns in measured.items():
            difference = wns - reference
            passed = difference <= 0 and difference >= -options.margin
            if not passed:
                failures.append(stage)
            print(f"{stage:10}{wns:+11.3f}{reference:+10.3f}{difference:+12.3f}  {'PASS' if passed else 'FAIL'}")
    print(f"limit: stage WNS at most {options.margin * 1000:.0f} ps below sign-off and never above it")
    passed = not failures and len(measured) == len(options.stages)
    print(f"Stage margins: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
