import argparse
import os
import resource
import signal
import subprocess
import sys
import time


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--minutes", type=float, default=60)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    if options.command[:1] == ["--"]:
        options.command = options.command[1:]
    return options


def main():
    options = arguments()
    os.makedirs(options.out, exist_ok=True)
    log_path = os.path.join(options.out, "session.log")

    # session in a process group of its own, so that a time-out also ends the router below make
    start = time.monotonic()
    timed_out = False
    with open(log_path, "w") as log:
        session = subprocess.Popen(options.command, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = session.wait(timeout=options.minutes * 60)
        except subprocess.TimeoutExpired:
            timed_out = True
            os.killpg(session.pid, signal.SIGTERM)
            try:
                status = session.wait(timeout=60)
            except subprocess.TimeoutExpired:
                os.killpg(session.pid, signal.SIGKILL)
                status = session.wait()
    minutes = (time.monotonic() - start) / 60
    peak_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1e6

    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    figures = [line for line in lines if line.startswith("route_check ")]
    results = [line for line in lines if line.startswith("ROUTE CHECK ")]
    errors = [line for line in lines if line.startswith("[ERROR ")]

    # a session that gave no result, or whose result and exit status disagree, fails
    if timed_out:
        summary = f"ROUTE CHECK FAIL: time-out after {options.minutes:g} minutes"
    elif not results:
        reason = errors[-1] if errors else "no result line"
        summary = f"ROUTE CHECK FAIL: session ended with status {status} ({reason})"
    elif results[-1] == "ROUTE CHECK PASS" and status != 0:
        summary = f"ROUTE CHECK FAIL: session ended with status {status} after its result"
    elif results[-1] != "ROUTE CHECK PASS" and not results[-1].startswith("ROUTE CHECK FAIL: "):
        summary = f"ROUTE CHECK FAIL: unknown result line {results[-1]!r}"
    else:
        summary = results[-1]

    stopped = any(line.startswith("route_check detailed route stopped") for line in figures)
    report = [
        f"database: {os.path.abspath(options.odb)}",
        f"session: {minutes:.1f} minutes, peak memory {peak_gb:.1f} GB, exit status {status}",
        *figures,
    ]
    if stopped:
        report.append("The router stopped before it wrote any wire back, so the comparison shows the "
                      "database as read.")
    report.append(summary)
    with open(os.path.join(options.out, "report.txt"), "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if summary == "ROUTE CHECK PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
