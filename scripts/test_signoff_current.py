#!/usr/bin/env python3
"""Cases of scripts/signoff_current.py, on a made-up report in a scratch
folder under build/: a key written after a run is current; an input that
changed, a rewritten report, a pending row that names the configuration and
a key of the other kind (release against whole) each make it stale; a
project's own row (no colon) leaves it current. Exit 1 if any case gives the
wrong answer."""

import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRATCH = "build/test_signoff_current"
CONFIG = "llc_slice_revb"


def run(action, *extra):
    env = dict(os.environ, SIGNOFF_CURRENT_KEYS=f"{SCRATCH}/keys",
               SIGNOFF_CURRENT_PENDING=f"{SCRATCH}/pending")
    out = subprocess.run([sys.executable, "scripts/signoff_current.py", action, CONFIG,
                          "--out", f"{SCRATCH}/run", *extra],
                         cwd=ROOT, env=env, capture_output=True, text=True)
    return out.returncode, (out.stdout + out.stderr).strip()


def write_report(inputs):
    import hashlib
    digests = {p: hashlib.sha256(open(os.path.join(ROOT, p), "rb").read()).hexdigest()
               for p in inputs}
    with open(os.path.join(ROOT, SCRATCH, "run", "report.json"), "w") as f:
        json.dump({"verdict": "OPEN", "inputs": digests}, f)


def main():
    os.chdir(ROOT)
    shutil.rmtree(SCRATCH, ignore_errors=True)
    os.makedirs(f"{SCRATCH}/run")
    netlist = f"{SCRATCH}/netlist.v"
    with open(netlist, "w") as f:
        f.write("module top; endmodule\n")
    with open(f"{SCRATCH}/pending", "w") as f:
        f.write("llc_slice_own_row   a project's own row\n")
    write_report([netlist])

    failures = []

    def expect(label, want_current, *extra):
        status, text = run("check", *extra)
        ok = (status == 0) == want_current
        print(f"{'ok  ' if ok else 'FAIL'} {label}: {text}")
        if not ok:
            failures.append(label)

    expect("no key yet", False)
    status, text = run("write")
    print(f"     write: {text}")
    expect("key just written", True)
    expect("a release key is apart from a whole run's", False, "--release")

    with open(f"{SCRATCH}/pending", "a") as f:
        f.write("llc_other_block:timing   another block's row\n")
    expect("a row of another configuration", True)

    with open(netlist, "a") as f:
        f.write("// changed\n")
    expect("an input changed", False)
    write_report([netlist])
    expect("report rewritten by a new run, key not", False)
    run("write")
    expect("key written again", True)

    with open(f"{SCRATCH}/pending", "a") as f:
        f.write("llc_slice_revb:electrical:slew/*   a row of this run\n")
    expect("a pending row of this configuration", False)
    run("write")
    expect("key written with that row", True)

    os.remove(netlist)
    expect("an input missing", False)

    shutil.rmtree(SCRATCH, ignore_errors=True)
    if failures:
        print("signoff_current cases failing: " + ", ".join(failures))
        return 1
    print("signoff_current cases: all give the expected answer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
