#!/usr/bin/env python3
# Musala-GEMV functional model

import argparse
import random
import sys

PARTITIONS = 4
LANES = 2
BANKS = 4
ROWS_PER_PASS = 8
BLOCK_BITS = 20
ROW_BITS = 32

K_MAX = 8192
R_MAX = 65528


def wrap32(value):
    value &= 0xFFFFFFFF
    if value & 0x80000000:
        value -= 1 << 32
    return value


def shape(k, r, lane_groups):
    if k % 8 or not 8 <= k <= K_MAX:
        raise ValueError(f"K = {k} is not a multiple of 8 from 8 to {K_MAX}")
    if r % 8 or not 8 <= r <= R_MAX:
        raise ValueError(f"R = {r} is not a multiple of 8 from 8 to {R_MAX}")
    if not 3 <= lane_groups <= 6:
        raise ValueError(f"LANE_GROUPS = {lane_groups} is outside 3 to 6")
    words = k // 8
    span = -(-words // lane_groups)
    return {
        "k": k,
        "r": r,
        "lane_groups": lane_groups,
        "words": words,
        "span": span,
        "blocks": k // 4,
        "passes": r // ROWS_PER_PASS,
        "beats_per_pass": 2 * span,
        "slots": PARTITIONS * lane_groups * LANES,
    }


def encode_block(val0, val1, pos0, pos1):
    return (pos1 << 18) | (pos0 << 16) | ((val1 & 0xFF) << 8) | (val0 & 0xFF)


def decode_block(bits):
    val0 = bits & 0xFF
    val1 = (bits >> 8) & 0xFF
    val0 -= 256 if val0 & 0x80 else 0
    val1 -= 256 if val1 & 0x80 else 0
    return val0, val1, (bits >> 16) & 3, (bits >> 18) & 3


# Reference result

def dense_row(blocks):
    row = [0] * (4 * len(blocks))
    for j, (val0, val1, pos0, pos1) in enumerate(blocks):
        row[4 * j + pos0] += val0
        row[4 * j + pos1] += val1
    return row


def reference(weights, acts):
    result = []
    for blocks in weights:
        row = dense_row(blocks)
        result.append(wrap32(sum(w * a for w, a in zip(row, acts))))
    return result


# Stream formats

def activation_beats(acts):
    beats = []
    for n in range(len(acts) // 8):
        word = 0
        for byte in range(8):
            word |= (acts[8 * n + byte] & 0xFF) << (8 * byte)
        beats.append(word)
    return beats


def weight_beats(weights, layer):
    lane_groups = layer["lane_groups"]
    span = layer["span"]
    beats = []
    for q in range(layer["passes"]):
        for t in range(layer["beats_per_pass"]):
            beat = 0
            for p in range(PARTITIONS):
                for g in range(lane_groups):
                    block = 2 * g * span + t
                    if block >= layer["blocks"]:
                        continue
                    for r in range(LANES):
                        slot = 2 * lane_groups * p + 2 * g + r
                        row = ROWS_PER_PASS * q + 2 * p + r
                        bits = encode_block(*weights[row][block])
                        beat |= bits << (BLOCK_BITS * slot)
            beats.append(beat)
    return beats


def result_beats(result):
    beats = []
    for q in range(len(result) // ROWS_PER_PASS):
        beat = 0
        for i in range(ROWS_PER_PASS):
            beat |= (result[ROWS_PER_PASS * q + i] & 0xFFFFFFFF) << (ROW_BITS * i)
        beats.append(beat)
    return beats


# Lane decode path

def lane_results(wbeats, abeats, layer):
    lane_groups = layer["lane_groups"]
    span = layer["span"]
    per_pass = layer["beats_per_pass"]
    if len(wbeats) != layer["passes"] * per_pass:
        raise ValueError(f"{len(wbeats)} weight beats, expected {layer['passes'] * per_pass}")
    if len(abeats) != layer["words"]:
        raise ValueError(f"{len(abeats)} activation beats, expected {layer['words']}")
    if any(beat >> (BLOCK_BITS * layer["slots"]) for beat in wbeats):
        raise ValueError("weight beat wider than the lane slots")

    # Split the activation words into signed bytes
    act_bytes = []
    for word in abeats:
        values = [(word >> (8 * byte)) & 0xFF for byte in range(8)]
        act_bytes.append([v - 256 if v & 0x80 else v for v in values])

    result = [0] * layer["r"]
    for q in range(layer["passes"]):
        for p in range(PARTITIONS):
            for r in range(LANES):
                total = 0
                for g in range(lane_groups):
                    slot = 2 * lane_groups * p + 2 * g + r
                    partial = 0
                    for t in range(per_pass):
                        bits = (wbeats[q * per_pass + t] >> (BLOCK_BITS * slot)) & 0xFFFFF
                        block = 2 * g * span + t
                        if block >= layer["blocks"]:
                            if bits:
                                raise ValueError(f"pass {q} beat {t} slot {slot}: padding is not zero")
                            continue
                        val0, val1, pos0, pos1 = decode_block(bits)
                        word = act_bytes[block // 2]
                        base = 4 * (block % 2)
                        partial = wrap32(partial + val0 * word[base + pos0] + val1 * word[base + pos1])
                    total = wrap32(total + partial)
                result[ROWS_PER_PASS * q + 2 * p + r] = total
    return result


# Random layers

EDGE_VALUES = (-128, 127, -1, 0, 1)


def random_int8(rng, edge_share):
    if rng.random() < edge_share:
        return rng.choice(EDGE_VALUES)
    return rng.randint(-128, 127)


def random_block(rng, edge_share):
    val0 = random_int8(rng, edge_share)
    val1 = random_int8(rng, edge_share)
    pos0 = rng.randrange(4)
    pos1 = pos0 if rng.random() < 0.15 else rng.randrange(4)
    return val0, val1, pos0, pos1


def random_layer(k, r, seed, edge_share=0.1):
    rng = random.Random(seed)

    # Place the extreme activations first
    acts = [random_int8(rng, edge_share) for _ in range(k)]
    for i, value in enumerate((-128, 127, -128, -128, 127, 0, -1, 1)):
        if i < k:
            acts[i] = value

    weights = [[random_block(rng, edge_share) for _ in range(k // 4)] for _ in range(r)]

    # Force the edge rows
    blocks = k // 4
    if r >= 3:
        weights[0] = [(-128, -128, 0, 2) for _ in range(blocks)]
        weights[1] = [(127, -128, 1, 1) for _ in range(blocks)]
        weights[2] = [(random_int8(rng, 0.5), random_int8(rng, 0.5), pos, pos)
                      for pos in (rng.randrange(4) for _ in range(blocks))]
    return acts, weights


# Self-check

def check_layer(k, r, lane_groups, seed):
    layer = shape(k, r, lane_groups)
    acts, weights = random_layer(k, r, seed)
    wbeats = weight_beats(weights, layer)
    abeats = activation_beats(acts)
    expected = result_beats(reference(weights, acts))
    got = result_beats(lane_results(wbeats, abeats, layer))
    return expected == got, layer, wbeats, abeats, expected


def check_formats():
    failures = 0
    for fields in ((-128, 127, 0, 3), (127, -128, 3, 3), (-1, 0, 2, 1), (0, 0, 0, 0)):
        if decode_block(encode_block(*fields)) != fields:
            print(f"  block round trip broken for {fields}")
            failures += 1
    if wrap32(0x7FFFFFFF + 1) != -0x80000000 or wrap32(-0x80000001) != 0x7FFFFFFF:
        print("  32-bit wrap broken")
        failures += 1

    # Check the padding example at K = 40
    layer = shape(40, 8, 4)
    acts, weights = random_layer(40, 8, 1)
    beats = weight_beats(weights, layer)
    for t in range(layer["beats_per_pass"]):
        for g, real in ((2, t < 2), (3, False)):
            bits = (beats[t] >> (BLOCK_BITS * (2 * g))) & 0xFFFFF
            if real and bits != encode_block(*weights[0][2 * g * layer["span"] + t]):
                print(f"  K = 40 group {g} beat {t} does not carry its block")
                failures += 1
            if not real and bits:
                print(f"  K = 40 group {g} beat {t} is not padding")
                failures += 1
    return failures


def check_negative():
    failures = 0
    ok, layer, wbeats, abeats, expected = check_layer(40, 16, 4, 7)

    # Flip one value bit of a real slot
    bad = list(wbeats)
    bad[1] ^= 1 << (BLOCK_BITS * 3 + 4)
    if result_beats(lane_results(bad, abeats, layer)) == expected:
        print("  a corrupted weight beat went unnoticed")
        failures += 1
    else:
        print("  corrupted weight beat detected as expected")

    # Put data into a padding slot
    bad = list(wbeats)
    bad[0] |= 1 << (BLOCK_BITS * 6)
    try:
        lane_results(bad, abeats, layer)
        print("  non-zero padding went unnoticed")
        failures += 1
    except ValueError as error:
        print(f"  non-zero padding detected as expected ({error})")
    return failures


def run_check(seed):
    failures = 0
    print("model: checking block format, wrap and padding")
    failures += check_formats()

    print("model: checking that corrupted streams are caught")
    failures += check_negative()

    print("model: comparing the lane decode path with the dense product")
    for lane_groups in range(3, 7):
        for k in (8, 40, 200, 512, 8184, 8192):
            r = 16 if k <= 512 else 8
            ok = check_layer(k, r, lane_groups, seed + k + lane_groups)[0]
            layer = shape(k, r, lane_groups)
            status = "ok" if ok else "MISMATCH"
            print(f"  G={lane_groups} K={k:5d} R={r:3d} S={layer['span']:4d} "
                  f"beats={layer['passes'] * layer['beats_per_pass']:5d} {status}")
            failures += 0 if ok else 1

    if failures:
        print(f"model: check FAILED ({failures} failures)")
        return 1
    print("model: check passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Musala-GEMV functional model")
    sub = parser.add_subparsers(dest="command", required=True)
    check = sub.add_parser("check", help="self-check the model")
    check.add_argument("--seed", type=int, default=2024)
    layer = sub.add_parser("shape", help="print the stream sizes of a layer")
    layer.add_argument("k", type=int)
    layer.add_argument("r", type=int)
    layer.add_argument("--lane-groups", type=int, default=4)
    args = parser.parse_args()

    if args.command == "check":
        return run_check(args.seed)
    for key, value in shape(args.k, args.r, args.lane_groups).items():
        print(f"{key:15s} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
