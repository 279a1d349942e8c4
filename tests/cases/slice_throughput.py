#!/usr/bin/env python3
# Sustained descriptor rate of one slice under uniform hashing and a saturated port

import os
import random
import sys

# one thread, as the build allows
os.environ["OPENBLAS_NUM_THREADS"] = "1"
os.environ["OMP_NUM_THREADS"] = "1"

import numpy as np

PERIOD_NS = 0.741
DEPTH = 8
AGER_LIMIT = 63


def chain_rate(depth):
    """Accepted descriptors per cycle from the stationary distribution."""
    states = [(fill0, fill1, head, phase)
              for fill0 in range(depth + 1)
              for fill1 in range(depth + 1)
              for head in (0, 1)
              for phase in (0, 1)]
    index = {state: number for number, state in enumerate(states)}
    step = np.zeros((len(states), len(states)))
    accept = np.zeros(len(states))

    for state in states:
        fill = [state[0], state[1]]
        head = state[2]
        phase = state[3]

        # issue, then push, so a push never sees its own cycle's pop
        room = fill[head] < depth
        if fill[phase] > 0:
            fill[phase] -= 1
        if room:
            fill[head] += 1
            accept[index[state]] = 1.0
            for lane in (0, 1):
                step[index[state], index[(fill[0], fill[1], lane, 1 - phase)]] += 0.5
        else:
            step[index[state], index[(fill[0], fill[1], head, 1 - phase)]] += 1.0

    # stationary distribution, with one balance equation replaced by the normalization
    system = step.T - np.eye(len(states))
    system[-1, :] = 1.0
    target = np.zeros(len(states))
    target[-1] = 1.0
    distribution = np.linalg.solve(system, target)
    return float(distribution @ accept)


def simulate(cycles, depth, ager, seed):
    """Accepted descriptors per cycle and forced ager slots per lane slot."""
    rng = random.Random(seed)
    fill = [0, 0]
    since_ager = [0, 0]
    head = rng.getrandbits(1)
    accepted = 0
    forced = 0

    for cycle in range(cycles):
        phase = cycle & 1

        # lane slot: idle slots go to the ager, and after AGER_LIMIT busy slots it takes one
        room = fill[head] < depth
        if fill[phase] == 0:
            since_ager[phase] = 0
        elif ager and since_ager[phase] >= AGER_LIMIT:
            since_ager[phase] = 0
            forced += 1
        else:
            fill[phase] -= 1
            since_ager[phase] += 1

        # blocking input register
        if room:
            fill[head] += 1
            accepted += 1
            head = rng.getrandbits(1)

    return accepted / cycles, forced / cycles


def main():
    cycles = int(sys.argv[1]) if len(sys.argv) > 1 else 2_000_000
    clock_mhz = 1000.0 / PERIOD_NS

    print("depth  chain   2D/(2D+1)  Mdesc/s")
    for depth in (4, 8, 16, 32):
        rate = chain_rate(depth)
        print(f"{depth:5d}  {rate:.4f}  {2 * depth / (2 * depth + 1):.4f}     {rate * clock_mhz:7.1f}")

    plain, _ = simulate(cycles, DEPTH, ager=False, seed=1)
    aged, forced = simulate(cycles, DEPTH, ager=True, seed=1)
    print(f"simulated, depth {DEPTH}, {cycles} cycles")
    print(f"  without ager  {plain:.4f} per cycle  {plain * clock_mhz:7.1f} Mdesc/s")
    print(f"  with ager     {aged:.4f} per cycle  {aged * clock_mhz:7.1f} Mdesc/s"
          f"  forced slots {forced:.4f} of lane slots")

    # lowest of four slices over a short run, as the workload measures it
    short = 20_000
    lowest = [min(simulate(short, DEPTH, True, 4 * trial + port)[0] for port in range(4))
              for trial in range(50)]
    print(f"  lowest of four over {short} cycles, 50 trials: mean {np.mean(lowest) * clock_mhz:.1f}"
          f"  worst {min(lowest) * clock_mhz:.1f} Mdesc/s")


if __name__ == "__main__":
    main()
