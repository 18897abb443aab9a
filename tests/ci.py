import argparse
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"


def signoff(level, checks):
    return ["signoff", "run", f"signoff/{level}.toml", "--only", checks, "-j", "4", "--out", f"build/signoff/ci_{level}"]


# STEPS
# Each step is a command and its time limit in minutes. Steps in one group run one after the other;
# the groups run side by side.
GROUPS = [
    [
        ("model", ["python3", "model/test_model.py"], 5),
        ("signoff_caloundra_gemm", signoff("caloundra_gemm", "lock,design,bench,coverage,mutants"), 60),
    ],
    [
        ("signoff_gemm_tile", signoff("gemm_tile", "lock,design,bench,coverage,mutants"), 60),
    ],
    [
        ("flow_gemm_tile", ["make", "flow-ci", "NUM_THREADS={threads}"], 60),
        ("early", ["make", "early", "NUM_THREADS={threads}"], 60),
        ("floorplan_caloundra_gemm", ["make", "top-check", "top-check-selftest", "NUM_THREADS={threads}"], 20),
    ],
]


def run_step(name, command, minutes, results):
    log = LOGS / f"{name}.log"
    started = time.time()
    with open(log, "w") as output:
        try:
            completed = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                       timeout=minutes * 60, stdin=subprocess.DEVNULL)
            passed = completed.returncode == 0
            reason = f"exit {completed.returncode}"
        except subprocess.TimeoutExpired:
            passed = False
            reason = f"time-out after {minutes} min"
        except OSError as error:
            passed = False
            reason = f"could not start: {error}"
    results[name] = (passed, reason, time.time() - started, log)
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict}  {name}  ({reason}, {results[name][2]:.0f} s, log {log.relative_to(ROOT)})", flush=True)
    if not passed:
        lines = log.read_text(errors="replace").splitlines()
        for line in lines[-15:]:
            print(f"      {line}", flush=True)


def run_group(group, threads, results):
    for name, command, minutes in group:
        command = [part.format(threads=threads) for part in command]
        run_step(name, command, minutes, results)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", default="8")
    arguments = parser.parse_args()
    LOGS.mkdir(parents=True, exist_ok=True)

    results = {}
    workers = [threading.Thread(target=run_group, args=(group, arguments.threads, results)) for group in GROUPS]
    for worker in workers:
        worker.start()
    for worker in workers:
        worker.join()

    expected = sum(len(group) for group in GROUPS)
    passed = sum(1 for result in results.values() if result[0])
    failed = expected - passed
    print(f"ci: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
