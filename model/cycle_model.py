#!/usr/bin/env python3
# Musala-GEMV cycle model

import argparse
import os
import random
import re
import sys
from collections import deque

import gemv_model as gm

WORKLOAD_K = 512
WORKLOAD_R = 4096
WORKLOAD_MACS = WORKLOAD_K * WORKLOAD_R // 2
# Required average: 13.5 MACs a cycle for each lane group
GOAL_MACS_PER_GROUP = 13.5
DESIGN_LANE_GROUPS = 3
TOLERANCE = 0.01

# Latencies count from the cycle in which a step is decided to the first
# cycle in which its result can be used.
TIMING = {
    "weight_credits": 16,
    "fifo_depth": 16,
    "fifo_latency": 4,
    "credit_latency": 3,
    "group_stages": 6,
    "psum_credits": 4,
    "psum_latency": 3,
    "psum_credit_latency": 3,
}

STAGE_A1 = 0


class ModelError(Exception):
    pass


def always(cycle):
    return True


def new_partition(lane_groups, timing):
    groups = []
    for _ in range(lane_groups):
        groups.append({"popped": 0, "pipe": [None] * timing["group_stages"], "drain_full": False})
    return {
        "groups": groups,
        "rotation": [0] * gm.BANKS,
        "freed": 0,
        "psum_full": False,
        "psum_credits": timing["psum_credits"],
        "psum_returns": deque(),
        "buffer": deque(),
    }


def simulate(k, r, lane_groups, timing=None, act_valid=always, w_valid=always, res_ready=always):
    t = dict(TIMING)
    t.update(timing or {})
    layer = gm.shape(k, r, lane_groups)
    span = layer["span"]
    per_pass = layer["beats_per_pass"]
    passes = layer["passes"]
    total_beats = passes * per_pass
    real_words = [max(0, min(span, layer["words"] - g * span)) for g in range(lane_groups)]
    stage_d = t["group_stages"] - 1

    parts = [new_partition(lane_groups, t) for _ in range(gm.PARTITIONS)]
    weight_credits = [t["weight_credits"]] * gm.PARTITIONS
    credit_returns = deque()
    fifo_arrivals = deque()
    fifo_written = 0

    act_count = 0
    act_last = None
    w_count = 0
    head_valid = False
    spare_valid = False
    res_count = 0

    stats = {
        "first_weight": None,
        "last_weight": None,
        "first_result": None,
        "w_ready_low": 0,
        "conflicts": 0,
        "drain_holds": 0,
        "max_slip": 0,
        "max_fifo": 0,
        "peak_macs": 0,
        "real_macs": 0,
    }
    limit = 64 * (layer["words"] + total_beats + passes) + 10000

    cycle = 0
    while res_count < passes:
        if cycle > limit:
            raise ModelError(f"no progress after {limit} cycles (K={k} R={r} G={lane_groups})")

        # Apply arrivals due this cycle
        while fifo_arrivals and fifo_arrivals[0] <= cycle:
            fifo_arrivals.popleft()
            fifo_written += 1
        while credit_returns and credit_returns[0][0] <= cycle:
            weight_credits[credit_returns.popleft()[1]] += 1
        for part in parts:
            while part["psum_returns"] and part["psum_returns"][0] <= cycle:
                part["psum_returns"].popleft()
                part["psum_credits"] += 1

        # Load activations
        if act_count < layer["words"] and act_valid(cycle):
            if act_count == 0 and cycle != 0:
                raise ModelError("the first activation beat defines cycle 0")
            act_count += 1
            if act_count == layer["words"]:
                act_last = cycle

        # Accept a weight beat
        weight_phase = act_last is not None and cycle > act_last
        w_ready = weight_phase and w_count < total_beats and min(weight_credits) > 0
        if weight_phase and w_count < total_beats and not w_ready:
            stats["w_ready_low"] += 1
        if w_ready and w_valid(cycle):
            for p in range(gm.PARTITIONS):
                weight_credits[p] -= 1
            fifo_arrivals.append(cycle + t["fifo_latency"])
            w_count += 1
            if stats["first_weight"] is None:
                stats["first_weight"] = cycle
            stats["last_weight"] = cycle

        macs = 0
        for p, part in enumerate(parts):
            groups = part["groups"]

            # Hold a group whose pass total finds its drain register full
            frozen = []
            for group in groups:
                at_drain = group["pipe"][stage_d]
                frozen.append(bool(at_drain and at_drain["last"] and group["drain_full"]))
            if p == 0:
                stats["drain_holds"] += sum(frozen)

            # Arbitrate the requests waiting in A1
            asking = {}
            for g, group in enumerate(groups):
                beat = group["pipe"][STAGE_A1]
                if not frozen[g] and beat and beat["bank"] is not None:
                    asking.setdefault(beat["bank"], []).append(g)
            granted = set()
            for bank, groups_asking in asking.items():
                start = part["rotation"][bank]
                winner = min(groups_asking, key=lambda g: (g - start) % lane_groups)
                part["rotation"][bank] = (winner + 1) % lane_groups
                granted.add(winner)
                if p == 0:
                    stats["conflicts"] += len(groups_asking) - 1

            # Take the drain registers into the tree
            take = all(group["drain_full"] for group in groups) and not part["psum_full"]

            # Push the partial sums to the top
            push = part["psum_full"] and part["psum_credits"] > 0

            # Advance every group by one stage
            for g, group in enumerate(groups):
                if frozen[g]:
                    continue
                pipe = group["pipe"]
                front = pipe[STAGE_A1]
                front_moves = front is None or front["bank"] is None or g in granted

                leaving = pipe[stage_d]
                if leaving and leaving["last"]:
                    group["drain_full"] = True
                elif take:
                    group["drain_full"] = False
                pipe[1:] = [front if front_moves else None] + pipe[1:stage_d]

                popped = None
                beat = group["popped"]
                if front_moves and beat < total_beats and beat < fifo_written:
                    step = beat % per_pass
                    j = step // 2
                    real = j < real_words[g]
                    bank = (g * span + j) % gm.BANKS if real and step % 2 == 0 else None
                    popped = {"last": step == per_pass - 1, "bank": bank}
                    group["popped"] += 1
                    macs += 2 * gm.LANES if real else 0
                pipe[STAGE_A1] = popped if front_moves else front
            for g, group in enumerate(groups):
                if frozen[g] and take:
                    group["drain_full"] = False

            if take:
                part["psum_full"] = True
            if push:
                part["psum_full"] = take
                part["psum_credits"] -= 1
                part["buffer"].append(cycle + t["psum_latency"])

            # Return credits for entries read by every group
            slowest = min(group["popped"] for group in groups)
            fastest = max(group["popped"] for group in groups)
            if slowest > part["freed"]:
                part["freed"] = slowest
                credit_returns.append((cycle + t["credit_latency"], p))
            stats["max_slip"] = max(stats["max_slip"], fastest - slowest)

            # Check the FIFO and buffer bounds
            held = fifo_written - slowest + sum(1 for due in fifo_arrivals if due <= cycle + 1)
            stats["max_fifo"] = max(stats["max_fifo"], held)
            if held > t["fifo_depth"]:
                raise ModelError(f"partition {p} weight FIFO overflow at cycle {cycle}")
            if len(part["buffer"]) > t["psum_credits"]:
                raise ModelError(f"partition {p} result buffer overflow at cycle {cycle}")

        stats["peak_macs"] = max(stats["peak_macs"], macs)
        stats["real_macs"] += macs

        # Hand out the result beat
        taken = head_valid and res_ready(cycle)
        if taken:
            res_count += 1
            if stats["first_result"] is None:
                stats["first_result"] = cycle
        pop = not spare_valid and all(part["buffer"] and part["buffer"][0] <= cycle for part in parts)
        if pop:
            for part in parts:
                part["buffer"].popleft()
                part["psum_returns"].append(cycle + t["psum_credit_latency"])
        if not head_valid or taken:
            head_valid = spare_valid or pop
            spare_valid = False
        elif pop:
            spare_valid = True

        cycle += 1

    if w_count != total_beats or any(g["popped"] != total_beats for part in parts for g in part["groups"]):
        raise ModelError("beats left over at the end of the layer")
    if stats["real_macs"] != r * k // 2:
        raise ModelError(f"{stats['real_macs']} multiplies, expected {r * k // 2}")

    stats["layer_cycles"] = cycle
    stats["macs_per_cycle"] = r * k / 2 / cycle
    stats["layer"] = layer
    return stats


# Predictions

def predict(lane_groups, timing=None):
    return simulate(WORKLOAD_K, WORKLOAD_R, lane_groups, timing)


def print_predictions(timing=None):
    print(f"cycle_model: workload K={WORKLOAD_K} R={WORKLOAD_R}, {WORKLOAD_MACS} multiplies, "
          f"all streams always valid and ready")
    print("  G   S  beats/pass  weight beats  layer_cycles  MACs/cycle  peak  conflicts  "
          "w_ready low  max slip")
    results = {}
    for lane_groups in range(3, 7):
        stats = predict(lane_groups, timing)
        layer = stats["layer"]
        results[lane_groups] = stats
        print(f"  {lane_groups}  {layer['span']:2d}  {layer['beats_per_pass']:10d}  "
              f"{layer['passes'] * layer['beats_per_pass']:12d}  {stats['layer_cycles']:12d}  "
              f"{stats['macs_per_cycle']:10.2f}  {stats['peak_macs']:4d}  "
              f"{stats['conflicts']:9d}  {stats['w_ready_low']:11d}  {stats['max_slip']:8d}")
    return results


# Bench comparison

FIGURE_LINE = re.compile(r"^FIGURE\s+layer_cycles\s+(\d+)\s*$")


def read_figure(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ModelError(f"cannot read {path}: {error}")
    values = set()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:2] != ["FIGURE", "layer_cycles"]:
            continue
        match = FIGURE_LINE.match(line.strip())
        if not match:
            raise ModelError(f"{path}:{number}: cannot read '{line.strip()}'")
        values.add(int(match.group(1)))
    if not values:
        raise ModelError(f"{path}: no FIGURE layer_cycles line")
    if len(values) > 1:
        raise ModelError(f"{path}: conflicting layer_cycles figures {sorted(values)}")
    return values.pop()


def compare(path, lane_groups, tolerance):
    try:
        measured = read_figure(path)
    except ModelError as error:
        print(f"cycle_model: compare ERROR: {error}")
        return 2
    predicted = predict(lane_groups)["layer_cycles"]
    deviation = (measured - predicted) / predicted
    print(f"cycle_model: bench {measured} cycles, model {predicted} cycles at G={lane_groups}, "
          f"deviation {100 * deviation:+.2f}% (limit {100 * tolerance:.1f}%)")
    if abs(deviation) > tolerance:
        print("cycle_model: compare FAILED")
        return 1
    print("cycle_model: compare passed")
    return 0


# Self-check

def expect_error(label, action):
    try:
        action()
    except ModelError as error:
        print(f"  {label}: caught as expected ({error})")
        return 0
    print(f"  {label}: NOT caught")
    return 1


def run_check():
    failures = 0

    print("cycle_model: running small layers at every G")
    for lane_groups in range(3, 7):
        for k, r in ((8, 64), (40, 16), (200, 24), (512, 64), (8192, 8)):
            stats = simulate(k, r, lane_groups)
            layer = stats["layer"]
            floor = layer["words"] + layer["passes"] * layer["beats_per_pass"]
            status = "ok" if stats["layer_cycles"] > floor else "BELOW FLOOR"
            failures += status != "ok"
            print(f"  G={lane_groups} K={k:5d} R={r:3d} cycles={stats['layer_cycles']:6d} "
                  f"floor={floor:6d} max FIFO={stats['max_fifo']:2d} slip={stats['max_slip']} {status}")

    print("cycle_model: throttling the result stream and the inputs")
    rng = random.Random(5)
    gaps = [rng.random() < 0.3 for _ in range(1 << 16)]
    for case in (
        ("K=40 R=512, res_ready 1 in 8", 40, 512, 512, {"res_ready": lambda c: c % 8 == 0}),
        ("K=512 R=256, res_ready low 2000 cycles", 512, 256, 2500,
         {"res_ready": lambda c: not 500 <= c < 2500}),
        ("K=512 R=256, w_valid and act_valid with gaps", 512, 256, 1024 * 10 // 7,
         {"w_valid": lambda c: not gaps[c % len(gaps)], "act_valid": lambda c: c == 0 or not gaps[c % 977]}),
    ):
        label, k, r, floor, kwargs = case
        stats = simulate(k, r, 4, **kwargs)
        status = "ok" if stats["layer_cycles"] > floor else "BELOW FLOOR"
        failures += status != "ok"
        print(f"  {label}: cycles={stats['layer_cycles']} floor={floor} max FIFO={stats['max_fifo']} "
              f"w_ready low={stats['w_ready_low']} {status}")

    print("cycle_model: checking compare on logs near and far from the prediction")
    predicted = predict(4)["layer_cycles"]
    os.makedirs("build/model", exist_ok=True)
    for label, text, expected in (
        ("0.5% over", f"FIGURE layer_cycles {round(predicted * 1.005)}\n", 0),
        ("2% under", f"FIGURE layer_cycles {round(predicted * 0.98)}\n", 1),
        ("no figure", "BENCH PASS\n", 2),
        ("garbled figure", "FIGURE layer_cycles 16k\n", 2),
    ):
        path = os.path.join("build/model", "compare_check.log")
        with open(path, "w") as handle:
            handle.write(text)
        status = compare(path, 4, TOLERANCE)
        verdict = "ok" if status == expected else f"WRONG (exit {status}, expected {expected})"
        failures += status != expected
        print(f"  {label}: {verdict}")

    print("cycle_model: checking that broken settings are caught")
    failures += expect_error("20 credits on a 16-entry FIFO", lambda: simulate(
        512, 256, 4, {"weight_credits": 20}, res_ready=lambda c: not 500 <= c < 2500))
    failures += expect_error("a result stream that never drains", lambda: simulate(
        40, 16, 4, res_ready=lambda c: False))

    if failures:
        print(f"cycle_model: check FAILED ({failures} failures)")
        return 1
    print("cycle_model: check passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Musala-GEMV cycle model")
    sub = parser.add_subparsers(dest="command", required=True)
    sub.add_parser("check", help="self-check the cycle model")
    sub.add_parser("predict", help="predict layer_cycles of the workload at G = 3 to 6")
    run = sub.add_parser("run", help="simulate one layer")
    run.add_argument("k", type=int)
    run.add_argument("r", type=int)
    run.add_argument("--lane-groups", type=int, default=3)
    bench = sub.add_parser("compare", help="compare a bench log with the prediction")
    bench.add_argument("log")
    bench.add_argument("--lane-groups", type=int, default=3)
    bench.add_argument("--tolerance", type=float, default=TOLERANCE)
    args = parser.parse_args()

    if args.command == "check":
        return run_check()
    if args.command == "compare":
        return compare(args.log, args.lane_groups, args.tolerance)
    if args.command == "run":
        stats = simulate(args.k, args.r, args.lane_groups)
        for key, value in stats.items():
            if key != "layer":
                print(f"{key:15s} {value}")
        return 0

    results = print_predictions()
    groups = DESIGN_LANE_GROUPS
    average = results[groups]["macs_per_cycle"]
    goal = GOAL_MACS_PER_GROUP * groups
    if average < goal:
        print(f"cycle_model: G={groups} averages {average:.2f} MACs/cycle, below the goal of {goal}")
        return 1
    print(f"cycle_model: G={groups} averages {average:.2f} MACs/cycle, goal {goal} met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
