# ---------------------------------------------------------------------------
# corner_run.py    Own OpenROAD timing scripts run once per corner
# ---------------------------------------------------------------------------

# Shared by loop_report.py and port_skew.py. Each corner runs in an OpenROAD
# session of its own, because with both loaded a propagated clock mixes
# their latencies. A corner passes only if the script printed its PASS
# verdict, exited with 0 and wrote a report with every named section.

import os
import re
import shutil
import subprocess

CORNERS = ("slow", "fast")
TIME_LIMIT_S = 900


def run_corner(script, tag, corner, environment, report, log, sections, miss):
    if os.path.exists(report):
        os.remove(report)
    try:
        with open(log, "w") as output:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", script],
                                    stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return [f"{corner}: openroad ran past {TIME_LIMIT_S} s (log {log})"]

    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith(f"{tag} "):
            print(line)
    verdicts = [line for line in lines if re.match(rf"^{tag} {corner} (PASS|FAIL)$", line)]
    if not verdicts:
        return [f"{corner}: openroad stopped with status {result.returncode} and no verdict (log {log}):"] + lines[-8:]
    if not os.path.isfile(report):
        return [f"{corner}: no report written"]
    found = [line for line in open(report).read().splitlines() if line.startswith("== ")]
    for section in sections:
        if f"== {section}" not in found:
            return [f"{corner}: the report {report} has no section '{section}'"]
    if verdicts[-1] != f"{tag} {corner} PASS" or result.returncode != 0:
        return [f"{corner}: {miss}, see {report}"]
    return []


def run_check(name, script, files, out, corner_run):
    """Checks the tool and files, empties out and calls corner_run(corner)
    for each corner; prints the problems and returns them."""
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    problems = []
    if not shutil.which("openroad"):
        problems.append("openroad not found")
    for file in [script] + files:
        if file and not os.path.isfile(file):
            problems.append(f"{file} is missing")
    if not problems:
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)
        for corner in CORNERS:
            problems += corner_run(corner)
    for problem in problems:
        print(f"{name} FAIL: {problem}")
    return problems
