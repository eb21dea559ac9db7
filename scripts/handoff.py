import argparse
import csv
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tomllib

LEVELS = {"rib_slice": "slice", "rib_top": "top"}
CORNERS = ("slow", "typ", "fast")
RAILS = ("VDD", "VSS")
SOURCED = re.compile(r"^\s*source\s+(constraints/\S+)\s*$")


class Missing(Exception):
    pass


class HandOff:
    def __init__(self, folder):
        self.folder = folder
        self.rows = []

    def take(self, name, source, target):
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            raise Missing(f"{source}, which make {target} should have made, is missing or empty")
        destination = os.path.join(self.folder, name)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copyfile(source, destination)
        self.rows.append((name, target, source))

    def take_all(self, folder, sources, target):
        found = sorted(path for path in glob.glob(sources) if os.path.isfile(path))
        if not found:
            raise Missing(f"nothing matches {sources}, which make {target} should have made")
        for source in found:
            self.take(os.path.join(folder, os.path.basename(source)), source, target)

    def write(self, name, text, sources, target):
        destination = os.path.join(self.folder, name)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        with open(destination, "w") as output:
            output.write(text)
        self.rows.append((name, target, "+".join(sources)))


# SDC OF A MODE
# The mode's files as sign-off reads them, one after the other, with each file that they source
# from constraints/ written in place of its source line. The installed sign-off's sdc.tcl, which
# gives the port budgets their reference register, stays a source line.
def mode_sdc(level, mode, files):
    lines = [f"# {level} mode {mode}, written by scripts/handoff.py from {', '.join(files)}"]
    used = []
    for path in files:
        if not os.path.isfile(path):
            raise Missing(f"{path}, an SDC of mode {mode} in signoff/{level}.toml, is missing")
        used.append(path)
        for line in open(path).read().splitlines():
            match = SOURCED.match(line)
            if not match:
                lines.append(line)
                continue
            inner = match.group(1)
            if not os.path.isfile(inner):
                raise Missing(f"{inner}, sourced by {path}, is missing")
            inner_lines = open(inner).read().splitlines()
            if any(SOURCED.match(text) for text in inner_lines):
                raise Missing(f"{inner} sources another constraint file, which the hand-off does not resolve")
            lines.extend(inner_lines)
            used.append(inner)
    return "\n".join(lines) + "\n", used


def modes(level):
    with open(f"signoff/{level}.toml", "rb") as configuration:
        found = tomllib.load(configuration).get("mode", [])
    names = [mode["name"] for mode in found]
    if sorted(names) != ["bist", "func", "shift"]:
        raise Missing(f"signoff/{level}.toml has the modes {names}, not func, shift and bist")
    return [(mode["name"], mode["sdc"]) for mode in found]


# VIEWS OF EACH LEVEL
def views(handoff):
    for level, side in LEVELS.items():
        build = f"build/{level}"
        handoff.take(f"{level}/{level}.gds", f"{build}/final.gds", f"{side}-gds")
        handoff.take(f"{level}/{level}.lef", f"{build}/views/{level}.lef", f"{side}-views")
        for corner in CORNERS:
            handoff.take(f"{level}/{level}_{corner}.lib", f"{build}/views/{level}_{corner}.lib", f"{side}-views")
        handoff.take(f"{level}/{level}.v", f"{build}/final.v", f"{side}-route")
        for corner in CORNERS:
            handoff.take(f"{level}/{level}_{corner}.spef", f"{build}/final_{corner}.spef", f"{side}-route")
        for mode, files in modes(level):
            text, used = mode_sdc(level, mode, files)
            handoff.write(f"{level}/{level}.{mode}.sdc", text, used, "handoff")


# VIRUS, IR AND SIMULATIONS
def results(handoff, args):
    handoff.take("virus/virus.vcd", args.virus_vcd, "virus-activity")
    for pattern in args.virus_reports.split():
        handoff.take_all("virus", pattern, "virus-report")

    # Every level and rail needs a report and a map, found by the two names in the file's path.
    found = []
    for root, _, names in os.walk(args.ir):
        found.extend(os.path.relpath(os.path.join(root, name), args.ir) for name in names)
    found.sort()
    for level in LEVELS:
        for rail in RAILS:
            named = [path for path in found if level in path and rail in path]
            if not any(path.endswith(".png") for path in named):
                raise Missing(f"no map (.png) of {level} {rail} in {args.ir}, which make ir-reports should have made")
            if not any(not path.endswith(".png") for path in named):
                raise Missing(f"no report of {level} {rail} in {args.ir}, which make ir-reports should have made")
    for path in found:
        handoff.take(os.path.join("ir", path), os.path.join(args.ir, path), "ir-reports")

    for pattern in args.sim_logs.split():
        handoff.take_all("netsim", pattern, args.sims_target)


# MANIFEST
def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode or status.returncode:
        raise Missing(f"no git commit to name: {head.stderr.strip() or status.stderr.strip()}")
    changed = [line[3:] for line in status.stdout.splitlines()]
    return head.stdout.strip(), changed


def manifest(handoff, head, changed):
    tree = "clean" if not changed else "modified"
    with open(os.path.join(handoff.folder, "manifest.csv"), "w", newline="") as output:
        table = csv.writer(output, lineterminator="\n")
        table.writerow(["file", "bytes", "md5", "target", "source", "commit", "tree"])
        for name, target, source in sorted(handoff.rows):
            path = os.path.join(handoff.folder, name)
            digest = hashlib.md5()
            with open(path, "rb") as data:
                for block in iter(lambda: data.read(1 << 20), b""):
                    digest.update(block)
            table.writerow([name, os.path.getsize(path), digest.hexdigest(), target, source, head, tree])
    return tree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--virus-vcd", required=True)
    parser.add_argument("--virus-reports", required=True)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--sim-logs", required=True)
    parser.add_argument("--sims-target", required=True)
    args = parser.parse_args()

    # The hand-off is built aside and moved into place only when complete, so that a failed run
    # leaves no folder that could pass for a hand-off.
    part = args.out + ".part"
    shutil.rmtree(args.out, ignore_errors=True)
    shutil.rmtree(part, ignore_errors=True)
    head, changed = commit()
    handoff = HandOff(part)
    try:
        views(handoff)
        results(handoff, args)
        tree = manifest(handoff, head, changed)
    except Exception:
        shutil.rmtree(part, ignore_errors=True)
        raise
    os.rename(part, args.out)

    print(f"HANDOFF {len(handoff.rows)} files in {args.out}, commit {head}, tree {tree}")
    for path in changed:
        print(f"HANDOFF modified: {path}")
    print("HANDOFF PASS")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Missing as error:
        print(f"HANDOFF FAIL: {error}")
        status = 1
    except Exception as error:
        print(f"HANDOFF ERROR: {error!r}")
        status = 2
    sys.exit(status)
