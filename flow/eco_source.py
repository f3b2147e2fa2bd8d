#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_source.py: patched copy of the project for the ECO
# -----------------------------------------------------------------------------

import argparse
import filecmp
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["Makefile", "design.json", "rtl", "model", "tb", "tests", "constraints", "flow", "checks",
          "formal", "doc"]


def fail(message):
    sys.exit(f"eco_source: FAIL {message}")


def same_tree(left, right):
    if pathlib.Path(left).is_file():
        return pathlib.Path(right).is_file() and filecmp.cmp(left, right, shallow=False)
    compare = filecmp.dircmp(left, right)
    if compare.left_only or compare.diff_files or compare.funny_files:
        return False
    _, mismatch, errors = filecmp.cmpfiles(left, right, compare.common_files, shallow=False)
    if mismatch or errors:
        return False
    return all(same_tree(pathlib.Path(left) / name, pathlib.Path(right) / name) for name in compare.common_dirs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder of the patched copy")
    parser.add_argument("--design", required=True, help="design description of the patched copy")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    copy = pathlib.Path(args.copy)

    # Copy and patch
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for name in COPIED:
        source = root / name
        if source.is_dir():
            shutil.copytree(source, copy / name)
        else:
            shutil.copy2(source, copy / name)
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(root / patch)],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            fail(f"{patch} does not apply")
        if list(copy.rglob("*.rej")) or list(copy.rglob("*.orig")):
            fail(f"{patch} left rejects or backups")

    # Cases from the patched model
    for command in (["model/beam_refine_model.py", "--selftest"], ["model/gen_cases.py"]):
        result = subprocess.run([sys.executable] + command, cwd=copy, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            fail(f"{' '.join(command)} in the patched copy")

    # Every case of the project must come out unchanged from the patched
    # model, since software that never writes the new register sees release
    # 1.1's results.
    project_cases = root / "tests" / "cases"
    added = []
    for case in sorted((copy / "tests" / "cases").iterdir()):
        if not case.is_dir():
            continue
        committed = project_cases / case.name
        if not committed.exists():
            added.append(case.name)
        elif not same_tree(committed, case):
            fail(f"case {case.name} differs from the project's after the patch")
    for case in sorted(project_cases.iterdir()):
        if not case.is_dir():
            continue
        if not (copy / "tests" / "cases" / case.name).exists():
            fail(f"case {case.name} is missing after the patch")
    print(f"eco_source: {len(added)} cases added by the patched model: {' '.join(added)}")

    # The design description names the copy's files from the project's root,
    # where the sign-off run and the bench start.
    design = json.loads((copy / "design.json").read_text())
    prefix = copy.as_posix().rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
    # The groups run reads the cases that the patched model wrote.
    design["bench"]["plusargs"] = [entry + f" +groups_cases={prefix}tests/cases" if "+test=groups" in entry.split() else entry
                                   for entry in design["bench"]["plusargs"]]
    design["spec"] = prefix + design["spec"]
    design["model"] = prefix + design["model"]
    design["flow"]["config"] = prefix + design["flow"]["config"]
    design["flow"]["sdc"] = [prefix + name for name in design["flow"]["sdc"]]
    pathlib.Path(args.design).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: PASS patched copy in {copy}, design in {args.design}")


if __name__ == "__main__":
    main()
