#!/usr/bin/env python3
# =============================================================================
# views_manifest.py
# File listing of the hand-off views
# =============================================================================

import argparse
import fnmatch
import hashlib
import os
import subprocess
import sys
import time

ORIGINS = [
    ("gfpm.gds", "copy of the final stage's 6_final.gds"),
    ("gfpm.v", "copy of the final stage's 6_final.v"),
    ("gfpm.spef", "flow/views_extract.tcl, OpenRCX with the platform's only rule deck; serves SS, TT and FF"),
    ("gfpm.lef", "flow/views_extract.tcl, write_abstract_lef -bloat_occupied_layers"),
    ("gfpm_*.lib", "flow/views.tcl, functional mode at the corner in the name, with gfpm.spef"),
    ("gfpm_*.sdc", "flow/write_sdc.tcl from constraints/gfpm_<mode>.sdc at SS with gfpm.spef"),
    ("reports/sdc_compare_*.txt", "scripts/compare_sdc_timing.py, written SDC against its sources at SS"),
    ("reports/lef_check.txt", "scripts/check_lef.py"),
    ("reports/liberty_arcs.txt", "scripts/check_liberty.tcl"),
    ("reports/clock_*", "scripts/clock_report.tcl, func mode, written func SDC, gfpm.spef"),
    ("reports/cross_ratio_skew_*", "scripts/clock_report.tcl, func mode, written func SDC, gfpm.spef"),
    ("reports/skew_summary.rst", "scripts/skew_summary.py"),
    ("work/sdc_timing_*", "scripts/sdc_timing.tcl"),
    ("work/gfpm_func_model.sdc", "flow/views.tcl, written func SDC less the clock port's driving cell"),
    ("work/ports.txt", "flow/views_extract.tcl"),
    ("work/steps/*.done", "make step stamp"),
    ("logs/*", "tool log"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--variant", required=True)
    parser.add_argument("--stamp", required=True, help="stamp file of the final stage")
    parser.add_argument("--run", default="", help="name of the run, as the run records give it")
    parser.add_argument("--required", nargs="+", required=True, help="files relative to --views")
    options = parser.parse_args()

    missing = [name for name in options.required
               if not os.path.isfile(os.path.join(options.views, name))
               or os.path.getsize(os.path.join(options.views, name)) == 0]
    if missing:
        sys.exit(f"views_manifest: missing or empty: {' '.join(missing)}")

    try:
        commit = git("rev-parse", "HEAD")
        if git("status", "--porcelain"):
            commit += "-dirty"
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"views_manifest: cannot read the git commit: {error}")

    database = os.path.join(options.results, "6_final.odb")
    if not os.path.isfile(database):
        sys.exit(f"views_manifest: no {database}")
    stamp = open(options.stamp).read().strip() if os.path.isfile(options.stamp) else "none"

    files = []
    for folder, _, names in os.walk(options.views):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), options.views)
            if relative != "MANIFEST.txt":
                files.append(relative)
    rows = []
    for relative in sorted(files):
        path = os.path.join(options.views, relative)
        origin = next((text for pattern, text in ORIGINS if fnmatch.fnmatch(relative, pattern)), "")
        if not origin:
            sys.exit(f"views_manifest: {relative} has no known origin")
        rows.append((relative, os.path.getsize(path), sha256(path), origin))

    lines = [
        "Hand-off views of gfpm",
        f"Written by scripts/views_manifest.py on {time.strftime('%Y-%m-%d %H:%M:%S %Z')}",
        "",
        f"Commit      {commit}",
        f"Run         {options.run or 'not named'}; make views, variant {options.variant}, from the final stage",
        f"Results     {options.results}",
        f"Stage stamp {stamp}",
        f"Database    6_final.odb, {os.path.getsize(database)} bytes, sha256 {sha256(database)}, "
        f"modified {time.strftime('%Y-%m-%d %H:%M:%S', time.localtime(os.path.getmtime(database)))}",
        "",
        "The platform has one extraction rule deck, so gfpm.spef is the single extraction and serves",
        "SS, TT and FF alike. The Liberty views model functional mode.",
        "",
        f"{'file':<40} {'bytes':>11}  {'sha256':<64}  origin",
    ]
    for relative, size, digest, origin in rows:
        lines.append(f"{relative:<40} {size:>11}  {digest}  {origin}")
    with open(os.path.join(options.views, "MANIFEST.txt"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"views_manifest: {len(rows)} files listed, commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
