#!/usr/bin/env python3
"""Release digest check against altered copies of the release's files."""

import argparse
import os
import shutil
import struct
import subprocess
import sys


def run_check(digest, tile, top):
    command = ["python3", "flow/release_digest.py", "check", "--digest", digest, "--tile-build", tile, "--top-build", top]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()


def link_level(source, target, files):
    os.makedirs(target, exist_ok=True)
    for name in files:
        os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))


def change_text(path):
    """Turn the last digit of the first DIEAREA or cell line by one."""
    text = open(path).read()
    index = text.index("DIEAREA")
    digit = next(position for position in range(index, len(text)) if text[position].isdigit())
    text = text[:digit] + str((int(text[digit]) + 1) % 10) + text[digit + 1:]
    open(path, "w").write(text)


def change_gds(path, dates_only):
    """Change the library date, or one coordinate of the first boundary."""
    data = bytearray(open(path, "rb").read())
    position = 0
    while position < len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if dates_only and kind == 0x0102:
            data[position + 4] ^= 0x01
            break
        if not dates_only and kind == 0x1003:  # XY
            data[position + 7] ^= 0x01
            break
        position += length
    open(path, "wb").write(bytes(data))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--digest", required=True)
    parser.add_argument("--tile-build", required=True)
    parser.add_argument("--top-build", required=True)
    parser.add_argument("--build", required=True, help="scratch folder for the altered copies")
    args = parser.parse_args()
    levels = {"sca_tile": (args.tile_build, ["1_synth.v", "6_final.def", "6_final.gds"]),
              "sca_top": (args.top_build, ["synth.v", "6_final.def", "6_final.gds"])}

    # Alter one file a case and expect the check's verdict
    cases = [("sca_tile", "6_final.def", "text", 1), ("sca_top", "synth.v", "text", 1),
             ("sca_top", "6_final.gds", "gds", 1), ("sca_tile", "6_final.gds", "dates", 0)]
    failed = 0
    for number, (level, name, change, expected) in enumerate(cases):
        folder = os.path.join(args.build, f"case{number}")
        shutil.rmtree(folder, ignore_errors=True)
        for each, (source, files) in levels.items():
            link_level(source, os.path.join(folder, each), files)
        path = os.path.join(folder, level, name)
        os.unlink(path)
        shutil.copyfile(os.path.join(levels[level][0], name), path)
        if change == "text":
            change_text(path) if name.endswith(".def") else open(path, "a").write("// changed\n")
        else:
            change_gds(path, dates_only=change == "dates")
        code, lines = run_check(args.digest, os.path.join(folder, "sca_tile"), os.path.join(folder, "sca_top"))
        verdict = "fails" if code else "passes"
        good = (code != 0) == bool(expected)
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {level}/{name} with {change} changed: the check {verdict}, "
              f"{'a failure' if expected else 'a pass'} expected ({lines[-1] if lines else 'no output'})", flush=True)
        shutil.rmtree(folder)
    if failed:
        sys.exit(f"digest_faults: {failed} of {len(cases)} cases went wrong")
    print(f"digest_faults: {len(cases)} cases as expected")


if __name__ == "__main__":
    main()
