#!/usr/bin/env python3
# ============================================================
# siso_vectors.py  SISO unit test vectors from the reference model
# ============================================================

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import channel      # noqa: E402
import lte          # noqa: E402
import tdec_model   # noqa: E402


def block_channel(size, mode, rng):
    f1, f2 = lte.QPP_TABLE[size]
    if mode == "random":
        return rng.integers(channel.VALUE_MIN, channel.VALUE_MAX + 1, size=(3, size + 4))
    if mode == "extreme":
        return rng.choice([channel.VALUE_MIN, channel.VALUE_MAX], size=(3, size + 4))
    ebn0_db = {"low": 0.0, "clean": 6.0}[mode]
    bits = rng.integers(0, 2, size)
    return channel.transmit(lte.encode(bits, f1, f2), ebn0_db, rng)


def record_block(size, iterations, mode, rng, lines, spread):
    f1, f2 = lte.QPP_TABLE[size]
    values = block_channel(size, mode, rng)
    engine = tdec_model.Engine(size, f1, f2, values)

    # Branch inputs as each SISO saw them
    seen = {1: np.zeros(size, dtype=np.int64), 2: np.zeros(size, dtype=np.int64)}
    for number, siso in ((1, engine.siso1), (2, engine.siso2)):
        def forward(index, a_priori, siso_forward=siso.forward, record=seen[number]):
            record[index] = a_priori
            siso_forward(index, a_priori)
        siso.forward = forward

    windows = -(-size // 32)
    last_length = size - 32 * (windows - 1)
    lines.append(f"{size} {windows} {last_length} {iterations} {engine.steps}")

    tail = np.asarray(values[:, size:size + 4], dtype=np.int64).T.reshape(-1)
    lines.append(" ".join(str(int(value)) for value in tail[:12]))

    for index in range(size):
        lines.append(f"{values[0, index]} {values[1, index]} {values[2, index]} "
                     f"{engine.permutation[index]}")

    for _ in range(iterations):
        # Full-scale store contents stretch the metric spread.
        if mode == "extreme":
            engine.w1[:] = rng.choice([-tdec_model.EXTRINSIC_MAX, tdec_model.EXTRINSIC_MAX], size)
            engine.e2[:] = rng.choice([-tdec_model.EXTRINSIC_MAX, tdec_model.EXTRINSIC_MAX], size)
        engine.iterate()
        extrinsic = seen[1] - values[0, :size]
        for index in range(size):
            lines.append(f"{extrinsic[index]} {seen[2][index]}")
        for step in range(engine.steps):
            fields = [0] * 11
            if engine.write1[step] is not None:
                word, data = engine.write1[step]
                hard = sum(int(engine.lapp1[4 * word + lane] < 0) << lane for lane in range(4))
                fields[0:8] = [1, word] + [int(value) for value in data] + [1, hard]
            if engine.write2[step] is not None:
                index, data = engine.write2[step]
                fields[8:11] = [1, index, int(data)]
            lines.append(" ".join(str(value) for value in fields))

    for siso in (engine.siso1, engine.siso2):
        spread[0] = max(spread[0], siso.spread_max)
        spread[1] += siso.spread_events


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--blocks", default="40:clean:3,104:random:4,48:low:3,56:random:2,64:clean:6")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    blocks = [entry.split(":") for entry in arguments.blocks.split(",")]
    lines = [str(len(blocks))]
    spread = [0, 0]
    for size, mode, iterations in blocks:
        record_block(int(size), int(iterations), mode, rng, lines, spread)
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"largest metric spread {spread[0]}, spreads of 512 or more {spread[1]}")


if __name__ == "__main__":
    main()
