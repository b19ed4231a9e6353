#!/usr/bin/env python3
"""Whether a whole sign-off run of a configuration is still current.

make signoff runs four whole sign-offs in series, which together take longer
than one sitting on an 11-core machine. This key lets it take up again
where it stopped: a configuration's run is skipped only when nothing that it
read has changed since it ended with exit 0.

  signoff_current.py write CONFIG [--out DIR] [--release]
      after a run that ended with exit 0
  signoff_current.py check CONFIG [--out DIR] [--release]
      exit 0 if that run is current, else 1

--out names the run's folder when it is not the default
build/signoff/NAME; --release keeps the key of a run with the release bars
apart from that of a whole run.

The key (build/signoff/current/[release-]CONFIG.json) holds the sign-off command's
version, the digests of the configuration and the files it includes, the
pending rows that name the configuration, and the digest of the run's
report.json. The report lists every other file that the run read with its
digest; check compares each of them with the file as it is now. Anything
missing, unread or unequal means the run is not current.
"""

import fnmatch
import hashlib
import json
import os
import subprocess
import sys
import tomllib

KEY_DIR = os.environ.get("SIGNOFF_CURRENT_KEYS", "build/signoff/current")
PENDING = os.environ.get("SIGNOFF_CURRENT_PENDING", "signoff/pending")


def digest(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def config_files(path, seen=None):
    """The configuration and every file that it includes, in order."""
    seen = [] if seen is None else seen
    if path in seen:
        return seen
    seen.append(path)
    with open(path, "rb") as f:
        data = tomllib.load(f)
    include = data.get("include", [])
    for name in [include] if isinstance(include, str) else include:
        config_files(name, seen)
    return seen


def run_name(path):
    """The run's name with its variant, which names its report folder."""
    with open(path, "rb") as f:
        data = tomllib.load(f)
    stem = os.path.splitext(os.path.basename(path))[0]
    name = data.get("name", stem)
    for var, value in data.get("vars", {}).items():
        name = name.replace("$" + var, str(value))
    if "$" in name:
        raise SystemExit(f"{path}: name {name!r} keeps an unset variable")
    return stem, name


def pending_rows(stem, name):
    """Rows of the pending list whose NAME part can cover this run."""
    if not os.path.exists(PENDING):
        return []
    base = name.split("-")[0]
    rows = []
    with open(PENDING) as f:
        for line in f:
            key = line.split(None, 1)[0] if line.strip() else ""
            if ":" not in key or key.startswith("#"):
                continue
            pattern = key.split(":", 1)[0]
            if any(fnmatch.fnmatchcase(n, pattern) for n in (stem, name, base)):
                rows.append(line.rstrip("\n"))
    return rows


def version():
    out = subprocess.run([os.environ.get("SIGNOFF", "signoff"), "--version"],
                         capture_output=True, text=True, check=True)
    return out.stdout.strip()


def state(config, out, release):
    path = f"signoff/{config}.toml"
    stem, name = run_name(path)
    report = f"{out or 'build/signoff/' + name}/report.json"
    return {
        "release": release,
        "version": version(),
        "config": {p: digest(p) for p in config_files(path)},
        "pending": pending_rows(stem, name),
        "report": report,
    }


def key_path(config, release):
    return f"{KEY_DIR}/{'release-' if release else ''}{config}.json"


def write(config, out, release):
    now = state(config, out, release)
    report = now["report"]
    with open(report) as f:
        data = json.load(f)
    if not data.get("inputs"):
        raise SystemExit(f"{report}: no inputs listed; key not written")
    now["report_digest"] = digest(report)
    now["verdict"] = data.get("verdict")
    os.makedirs(KEY_DIR, exist_ok=True)
    with open(key_path(config, release), "w") as f:
        json.dump(now, f, indent=1, sort_keys=True)
    print(f"{config}: key written ({now['verdict']})")


def check(config, out, release):
    key = key_path(config, release)
    if not os.path.exists(key):
        return "no key of an earlier run"
    with open(key) as f:
        old = json.load(f)
    now = state(config, out, release)
    for field in ("release", "version", "config", "pending", "report"):
        if old.get(field) != now[field]:
            return f"{field} changed"
    report = now["report"]
    if not os.path.exists(report) or digest(report) != old.get("report_digest"):
        return f"{report} missing or rewritten"
    with open(report) as f:
        inputs = json.load(f).get("inputs") or {}
    if not inputs:
        return f"{report} lists no inputs"
    for path, value in sorted(inputs.items()):
        if not os.path.exists(path):
            return f"{path} missing"
        if digest(path) != value:
            return f"{path} changed"
    print(f"{config}: the run of {old.get('verdict')} is current "
          f"({len(inputs)} inputs and the configuration unchanged); not run again")
    return None


def main():
    args = sys.argv[1:]
    release = "--release" in args
    args = [a for a in args if a != "--release"]
    out = None
    if "--out" in args:
        i = args.index("--out")
        if i + 1 >= len(args):
            raise SystemExit(__doc__)
        out = args[i + 1].rstrip("/")
        del args[i:i + 2]
    if len(args) != 2 or args[0] not in ("check", "write"):
        raise SystemExit(__doc__)
    action, config = args
    if action == "write":
        write(config, out, release)
        return 0
    reason = check(config, out, release)
    if reason:
        print(f"{config}: to run ({reason})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
