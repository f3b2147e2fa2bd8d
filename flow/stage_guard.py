# -----------------------------------------------------------------------------
# stage_guard.py: redo flow stages by input content, not by date
# -----------------------------------------------------------------------------
import glob
import hashlib
import os
import sys
import time

# Inputs of each stage, and the result prefixes that the stage and the later
# ones write
STAGES = [
    ("synth",     ["rtl/*.sv", "flow/config.mk", "flow/synth_keep.tcl",
                   "constraints/*.sdc", "flow/beam_refine_flow.sdc"],          "1_"),
    ("floorplan", ["flow/floorplan.py", "flow/scan_replace.tcl"],               "2_"),
    ("place",     ["flow/global_place_post.tcl", "flow/scan_stitch.tcl",
                   "flow/place_repair.tcl"],                                    "3_"),
    ("cts",       ["flow/cts_macro_clocks.tcl", "flow/cts_repair.tcl"],         "4_"),
]
LATER_PREFIXES = ["1_", "2_", "3_", "4_", "5_", "6_"]

def digest(patterns):
    hasher = hashlib.sha256()
    files = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    if not files:
        sys.exit(f"stage_guard: no input file matches {patterns}")
    for path in files:
        hasher.update(path.encode())
        hasher.update(open(path, "rb").read())
    return hasher.hexdigest()

def main(work):
    results = os.path.join(work, "results", "asap7", "beam_refine", "base")
    stamps = os.path.join(work, "stamps")
    os.makedirs(stamps, exist_ok=True)
    stale = False
    for name, patterns, prefix in STAGES:
        stamp = os.path.join(stamps, name + ".sha256")
        current = digest(patterns)
        previous = open(stamp).read().strip() if os.path.exists(stamp) else None
        stale = stale or current != previous
        if stale:
            # Remove this stage's results and everything after it
            later = LATER_PREFIXES[LATER_PREFIXES.index(prefix):]
            for path in glob.glob(os.path.join(results, "*")):
                if any(os.path.basename(path).startswith(p) for p in later):
                    os.remove(path)
            print(f"stage_guard: {name} inputs changed, its results are removed")
        open(stamp, "w").write(current + "\n")

    # Unchanged results are made newer than their inputs, in stage order, so
    # that a checkout's dates redo nothing
    now = time.time()
    for index, path in enumerate(sorted(glob.glob(os.path.join(results, "*")))):
        os.utime(path, (now + index * 0.001, now + index * 0.001))

if __name__ == "__main__":
    main(sys.argv[1])
