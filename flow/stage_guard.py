# -----------------------------------------------------------------------------
# stage_guard.py: redo flow stages by input content, not by date
# -----------------------------------------------------------------------------
import glob
import hashlib
import os
import re
import sys
import time

CONFIG = "flow/config.mk"

# Inputs of each stage (files, and the titled sections of the settings that
# the stage reads), and the result prefix that the stage writes first
STAGES = [
    ("synth",     ["rtl/*.sv", "flow/synth_keep.tcl", "constraints/beam_refine_func.sdc", "flow/beam_refine_flow.sdc"],
                  ["", "Libraries and corners", "Synthesis"],                      "1_"),
    ("floorplan", ["flow/floorplan.py", "flow/scan_replace.tcl"],
                  ["Floorplan"],                                                   "2_"),
    ("place",     ["flow/global_place_post.tcl", "flow/scan_stitch.tcl", "flow/place_repair.tcl"],
                  ["Placement"],                                                   "3_"),
    ("cts",       ["flow/cts_macro_clocks.tcl", "flow/cts_repair.tcl", "flow/scan_restitch.tcl"],
                  ["Clock tree and repair"],                                       "4_"),
    ("route",     ["flow/final_report_pre.tcl", "flow/global_route_pre.tcl"],
                  ["Routing and finish"],                                          "5_"),
]
LATER_PREFIXES = ["1_", "2_", "3_", "4_", "5_", "6_"]
FINISH_ORDER = {"6_report.log": "6_1_~", "6_1_merged.gds": "6_~1", "6_final.gds": "6_~2"}


def config_sections():
    """Text of each ruled section of the settings, by title; '' is the head."""
    sections = {"": []}
    title = ""
    lines = open(CONFIG).read().splitlines()
    for index, line in enumerate(lines):
        ruled = line.startswith("# ---")
        # The file's banner opens the head
        if ruled and index > 0 and index + 2 < len(lines) and lines[index + 2].startswith("# ---"):
            title = lines[index + 1].lstrip("# ").strip()
            sections.setdefault(title, [])
        sections[title].append(line)
    return sections


def digest(patterns, titles, sections):
    hasher = hashlib.sha256()
    files = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    if not files:
        sys.exit(f"stage_guard: no input file matches {patterns}")
    for path in files:
        hasher.update(path.encode())
        hasher.update(open(path, "rb").read())
    for title in titles:
        if title not in sections:
            sys.exit(f"stage_guard: {CONFIG} has no section '{title}'")
        hasher.update(title.encode())
        hasher.update("\n".join(sections[title]).encode())
    return hasher.hexdigest()


def main(work, stamp_only):
    results = os.path.join(work, "results", "asap7", "beam_refine", "base")
    stamps = os.path.join(work, "stamps")
    os.makedirs(stamps, exist_ok=True)
    sections = config_sections()
    stale = False
    for name, patterns, titles, prefix in STAGES:
        stamp = os.path.join(stamps, name + ".sha256")
        current = digest(patterns, titles, sections)
        previous = open(stamp).read().strip() if os.path.exists(stamp) else None
        stale = stale or current != previous
        if stale and not stamp_only:
            # Remove this stage's results and everything after it
            later = LATER_PREFIXES[LATER_PREFIXES.index(prefix):]
            for path in glob.glob(os.path.join(results, "*")):
                if any(os.path.basename(path).startswith(p) for p in later):
                    os.remove(path)
            print(f"stage_guard: {name} inputs changed, its results are removed")
        open(stamp, "w").write(current + "\n")

    # Unchanged results are made newer than their inputs, in stage order, so
    # that a checkout's dates redo nothing. Files without a stage prefix (the
    # clock period that synthesis reads, for one) come first.
    def stage_order(path):
        name = os.path.basename(path)
        # The final report's log falls between its inputs (6_1_fill.*) and
        # its outputs (6_final.*), and the GDS comes last.
        name = FINISH_ORDER.get(name, name)
        return (any(name.startswith(prefix) for prefix in LATER_PREFIXES), name)

    # The final report's target is its log, so the logs are dated with the
    # results.
    logs = os.path.join(work, "logs", "asap7", "beam_refine", "base")
    dated = glob.glob(os.path.join(results, "*")) + glob.glob(os.path.join(logs, "*.log"))
    now = time.time()
    for index, path in enumerate(sorted(dated, key=stage_order)):
        os.utime(path, (now + index * 0.001, now + index * 0.001))


if __name__ == "__main__":
    # --stamp-only records the current inputs without removing results, for a
    # build that was made from exactly these inputs
    main(sys.argv[1], "--stamp-only" in sys.argv[2:])
