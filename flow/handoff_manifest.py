#!/usr/bin/env python3
"""Manifest of one hand-off folder: commit, sources, stamps and sign-off runs of every file."""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest.py: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


class Places:
    """Names a path by the build folder or the checkout, so that a manifest holds on any machine."""

    def __init__(self, build):
        self.build = Path(build).resolve()
        self.checkout = Path(git("rev-parse", "--show-toplevel").strip()).resolve()

    def name(self, path):
        full = Path(path).resolve()
        if full.is_relative_to(self.build):
            return "BUILD/" + str(full.relative_to(self.build))
        if full.is_relative_to(self.checkout):
            return str(full.relative_to(self.checkout))
        sys.exit(f"handoff_manifest.py: {path} lies outside the build folder and the checkout")


def signoff_reports(folders, places):
    """Every sign-off report one folder below the given ones, by the hashes of its inputs."""
    reports = []
    seen = set()
    for folder in folders:
        # A folder of release runs may lie outside the build: it is then named by its own name
        full = Path(folder).resolve()
        if full.is_relative_to(places.build) or full.is_relative_to(places.checkout):
            label = places.name(folder)
        else:
            label = "RUNS/" + full.name
        paths = sorted(Path(folder).glob("*/report.json"))
        print(f"handoff_manifest.py: {len(paths)} sign-off reports in {folder}")
        for path in paths:
            if path.resolve() in seen:
                continue
            seen.add(path.resolve())
            try:
                report = json.loads(path.read_text())
                inputs = set(report["inputs"].values())
                run = {
                    "run": path.parent.name,
                    "report": f"{label}/{path.parent.name}/report.json",
                    "design": report["name"],
                    "verdict": report["verdict"],
                    "version": report["version"],
                }
            except (json.JSONDecodeError, KeyError, AttributeError) as error:
                sys.exit(f"handoff_manifest.py: cannot read {path}: {error}")
            reports.append((inputs, run))
    return reports


def runs_reading(digest, reports):
    return [run for inputs, run in reports if digest in inputs]


def stamp_record(path, places):
    if path == "-":
        return None
    stamp = Path(path)
    if not stamp.is_file():
        sys.exit(f"handoff_manifest.py: stamp {path} is missing")
    return {"path": places.name(path), "inputs_sha256": stamp.read_text().strip()}


def extraction_models(rules):
    text = Path(rules).read_text()
    return sorted(set(re.findall(r"^DensityModel\s+(\d+)", text, re.M)))


def memory_views(libraries):
    views = []
    for path in libraries:
        text = Path(path).read_text()
        corner = re.search(r"operating_conditions\s*\(\s*\"?([^\s\")]+)", text)
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        temperature = re.search(r"nom_temperature\s*:\s*([\d.]+)", text)
        if not corner or not voltage or not temperature:
            sys.exit(f"handoff_manifest.py: no operating conditions in {path}")
        views.append({
            "library": Path(path).name,
            "corner": corner.group(1),
            "voltage_v": float(voltage.group(1)),
            "temperature_c": float(temperature.group(1)),
        })
    return views


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sku", required=True)
    parser.add_argument("--period", type=float, required=True, help="core_clk period in ps")
    parser.add_argument("--folder", required=True, help="hand-off folder; the manifest is written there")
    parser.add_argument("--build", default="build", help="build folder, which paths are named from")
    parser.add_argument("--signoff", action="append", default=[], help="folder of sign-off runs")
    parser.add_argument("--rules", required=True, help="extraction rules of the SPEF")
    parser.add_argument("--memory", action="append", default=[], help="Liberty view of a memory macro")
    parser.add_argument("--database", nargs=4, action="append", default=[],
                        metavar=("LEVEL", "DEF", "STAGE", "STAMP"))
    parser.add_argument("--file", nargs=6, action="append", default=[],
                        metavar=("LEVEL", "KIND", "NAME", "SOURCE", "STAGE", "STAMP"))
    args = parser.parse_args()

    folder = Path(args.folder)
    models = extraction_models(args.rules)
    if len(models) != 1:
        sys.exit(f"handoff_manifest.py: {args.rules} holds {len(models)} extraction models; "
                 "write one SPEF per model before handing off")

    places = Places(args.build)
    changes = git("status", "--porcelain").splitlines()
    reports = signoff_reports(args.signoff, places)
    manifest = {
        "sku": args.sku,
        "core_clk_period_ps": args.period,
        "core_clk_mhz": round(1e6 / args.period, 1),
        "commit": git("rev-parse", "HEAD").strip(),
        "tree_clean": not changes,
        "tree_changes": changes,
        "parasitics": (
            f"one extraction corner: {Path(args.rules).name} holds a single model, so each level's "
            "SPEF serves SS, TT and FF"
        ),
        "memory_views": memory_views(args.memory),
        "memory_note": "the memories have a typical view only, so every figure at SS or FF "
                       "that runs through a memory is an estimate",
        "paths": "BUILD/ stands for the build folder and RUNS/ for a folder of sign-off runs "
                 "outside it; other paths are in the checkout",
        "signoff_reports": [run["report"] for _, run in reports],
        "levels": {},
    }

    for level, def_file, stage, stamp in args.database:
        digest = sha256(def_file)
        manifest["levels"][level] = {
            "database": {
                "def": places.name(def_file),
                "sha256": digest,
                "stage": stage,
                "stamp": stamp_record(stamp, places),
                "signoff_runs": runs_reading(digest, reports),
            },
            "files": [],
        }

    for level, kind, name, source, stage, stamp in args.file:
        if level not in manifest["levels"]:
            sys.exit(f"handoff_manifest.py: file {name} names level {level}, which has no --database")
        path = folder / name
        if not path.is_file():
            sys.exit(f"handoff_manifest.py: {path} is missing")
        digest = sha256(path)
        record = {"file": name, "kind": kind, "sha256": digest}

        # Constraints are resolved on the level's database, every other view is a copy
        if kind.startswith("sdc"):
            record["resolved_from"] = places.name(source)
        else:
            if sha256(source) != digest:
                sys.exit(f"handoff_manifest.py: {path} differs from its source {source}")
            record["copied_from"] = places.name(source)
        record["stage"] = stage
        record["stamp"] = stamp_record(stamp, places)
        record["signoff_runs"] = runs_reading(digest, reports)
        manifest["levels"][level]["files"].append(record)

    (folder / "MANIFEST.json").write_text(json.dumps(manifest, indent=2) + "\n")
    files = sum(len(entry["files"]) for entry in manifest["levels"].values())
    state = "clean" if not changes else f"{len(changes)} changed paths"
    print(f"handoff_manifest.py: {files} files of {args.sku} at commit {manifest['commit'][:7]} ({state})")


if __name__ == "__main__":
    main()
