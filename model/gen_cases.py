#!/usr/bin/env python3
# Musala-GEMV vector generator

import argparse
import filecmp
import os
import sys
import tempfile

import gemv_model as gm

CASES = {
    "k40_r16": (40, 16, 40016),
    "k200_r24": (200, 24, 200024),
    "k512_r64": (512, 64, 512064),
}


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(folder, k, r, seed, lane_groups):
    layer = gm.shape(k, r, lane_groups)
    acts, weights = gm.random_layer(k, r, seed)
    wbeats = gm.weight_beats(weights, layer)
    abeats = gm.activation_beats(acts)
    rbeats = gm.result_beats(gm.reference(weights, acts))

    # Cross-check through the lane decode path
    if gm.result_beats(gm.lane_results(wbeats, abeats, layer)) != rbeats:
        raise RuntimeError(f"{folder}: lane decode path disagrees with the dense product")

    wt_digits = gm.BLOCK_BITS * layer["slots"] // 4
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "layer.hex"), [f"{k:08x}", f"{r:08x}"])
    write_lines(os.path.join(folder, "act.hex"), [f"{word:016x}" for word in abeats])
    write_lines(os.path.join(folder, "wt.hex"), [f"{beat:0{wt_digits}x}" for beat in wbeats])
    write_lines(os.path.join(folder, "res.hex"), [f"{beat:064x}" for beat in rbeats])
    return layer


def generate(root, lane_groups):
    for name, (k, r, seed) in CASES.items():
        layer = write_case(os.path.join(root, name), k, r, seed, lane_groups)
        print(f"gen_cases: {name} K={k} R={r} G={lane_groups} S={layer['span']} "
              f"act={layer['words']} wt={layer['passes'] * layer['beats_per_pass']} "
              f"res={layer['passes']} beats")


def compare(root, reference_root):
    stale = 0
    for name in CASES:
        for file in ("layer.hex", "act.hex", "wt.hex", "res.hex"):
            fresh = os.path.join(root, name, file)
            kept = os.path.join(reference_root, name, file)
            if not os.path.exists(kept) or not filecmp.cmp(fresh, kept, shallow=False):
                print(f"gen_cases: {kept} differs from a fresh run")
                stale += 1
    return stale


def main():
    parser = argparse.ArgumentParser(description="write the Musala-GEMV test vectors")
    parser.add_argument("--out", default="tests/cases", help="folder of the case folders")
    parser.add_argument("--lane-groups", type=int, default=3)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    args = parser.parse_args()

    if not args.check:
        generate(args.out, args.lane_groups)
        return 0

    # Regenerate and compare with the kept vectors
    os.makedirs("build/model", exist_ok=True)
    with tempfile.TemporaryDirectory(dir="build/model") as scratch:
        generate(scratch, args.lane_groups)
        stale = compare(scratch, args.out)
    if stale:
        print(f"gen_cases: {stale} kept files are stale")
        return 1
    print(f"gen_cases: {args.out} matches the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
