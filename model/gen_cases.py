#!/usr/bin/env python3
# ============================================================
# gen_cases.py  Test vector generator for the cluster testbench
# ============================================================

import argparse
import dataclasses
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import numpy as np

import channel
import framing
import lte

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
WORKERS        = 4

# ------------------------------------------------------------
# Block lists
# ------------------------------------------------------------


@dataclasses.dataclass
class BlockSetup:
    size: int
    iterations: int
    ebn0: float = 2.0
    f1: int = None
    f2: int = None
    beats: int = None
    copy_of: int = None
    uniform: bool = False


def short_case():
    blocks = [BlockSetup(size, iterations)
              for size in (40, 48, 56, 64, 104) for iterations in (1, 2, 3)]
    blocks.append(BlockSetup(40, 3, ebn0=0.0))
    blocks.append(BlockSetup(104, 3, ebn0=3.0))

    # (2, 10) is not a permutation for K = 40, so two SISO2 writes can reach one field.
    blocks.append(BlockSetup(40, 2, f1=2, f2=10))
    return blocks


def mixed_case():
    # With eight engines the long block takes one engine and the 1,024-bit blocks fill the
    # other seven twice, so the second round and the short blocks behind it finish during
    # the long block's last iteration.
    blocks = [BlockSetup(6144, 6, ebn0=1.0)]
    blocks += [BlockSetup(1024, 15, ebn0=1.5) for _ in range(14)]
    blocks += [BlockSetup(40, 2), BlockSetup(48, 3), BlockSetup(64, 1)]
    return blocks


def maxiter_case():
    return [BlockSetup(1024, 15, ebn0=8.0),
            BlockSetup(40, 15, ebn0=8.0),
            BlockSetup(1024, 15, ebn0=0.3)]


def minimal_case():
    return [BlockSetup(40, 1)]


def workload_case():
    return [BlockSetup(6144, 6, ebn0=1.0) for _ in range(16)]


def repeat_case():
    return [BlockSetup(1024, 3, ebn0=0.5),
            BlockSetup(1024, 3, ebn0=0.5),
            BlockSetup(1024, 3, copy_of=1)]


def marginal_case():
    # Few iterations near 0 dB leave many a-posteriori values near zero, so one wrong metric
    # or extrinsic bit flips hard decisions. At 7 dB most channel values sit at -16 or +15,
    # and uniform values carry no codeword at all.
    blocks = [BlockSetup(size, iterations, ebn0=0.0)
              for size, iterations in ((40, 1), (48, 2), (56, 3), (64, 2), (104, 3),
                                       (1024, 1), (1024, 2), (1024, 3))]
    blocks += [BlockSetup(104, 2, ebn0=7.0), BlockSetup(1024, 2, ebn0=7.0)]
    blocks += [BlockSetup(64, 3, uniform=True), BlockSetup(1024, 3, uniform=True)]

    # Coefficients outside the table: with (55, 11) SISO2 reads W1 fields in the step whose
    # SISO1 write carries their word. The last three make it read, a few times per iteration,
    # a word written one step before, while that write still waits in the extrinsic store.
    blocks.append(BlockSetup(1024, 2, ebn0=0.0, f1=55, f2=11))
    blocks += [BlockSetup(size, 4, f1=f1, f2=f2, uniform=True)
               for size, f1, f2 in ((112, 8, 1), (152, 18, 12), (168, 12, 10))]

    # Bits 2,048 and up sit in the upper channel buffer banks
    blocks.append(BlockSetup(6144, 1, ebn0=0.0))
    return blocks


def restart_case():
    # The testbench resets the core after 300 beats of the first block, with the later blocks
    # still queued. The 1,024-bit blocks share one length, so a codeblock paired with the
    # wrong descriptor passes the length check. The last long block uses a permutation
    # outside the table, which gives 18 same-step accesses of each direction an iteration.
    blocks = [BlockSetup(6144, 1)]
    blocks += [BlockSetup(1024, 1) for _ in range(4)]
    blocks.append(BlockSetup(6144, 2, ebn0=0.5, f1=235, f2=834))
    blocks.append(BlockSetup(40, 1))
    return blocks


def conflict_case():
    # Both blocks use non-table coefficients that crowd the SISO2 writes of 16 consecutive
    # indices into the bank of a SISO1 word write. The next SISO1 write to that bank finds
    # its queue full and stalls the engine in the cycle before a seed read, five times per
    # iteration at K = 1,024 (f1 = 464, f2 = 512) and twice at K = 896 (f1 = 48, f2 = 0).
    return [BlockSetup(1024, 3, ebn0=0.0, f1=464, f2=512),
            BlockSetup(896, 4, f1=48, f2=0, uniform=True)]


def errors_case():
    return [BlockSetup(40, 2),
            BlockSetup(40, 0),
            BlockSetup(36, 2, f1=3, f2=10, beats=6),
            BlockSetup(32, 2, f1=3, f2=10, beats=5),
            BlockSetup(6152, 2, f1=263, f2=480, beats=770),
            BlockSetup(40, 2, f1=40, f2=10),
            BlockSetup(40, 2, f1=3, f2=40),
            BlockSetup(48, 2, beats=6),
            BlockSetup(48, 2, beats=8),
            BlockSetup(64, 1)]


CASES = {
    "minimal":  (minimal_case,  11),
    "short":    (short_case,    12),
    "mixed":    (mixed_case,    13),
    "maxiter":  (maxiter_case,  14),
    "repeat":   (repeat_case,   15),
    "errors":   (errors_case,   16),
    "workload": (workload_case, 17),
    "marginal": (marginal_case, 18),
    "restart":  (restart_case,  19),
    "conflict": (conflict_case, 20),
}

# ------------------------------------------------------------
# Block generation
# ------------------------------------------------------------


@dataclasses.dataclass
class Block:
    descriptor: framing.Descriptor
    descriptor_beats: list
    beats: list
    bits: np.ndarray
    raw_bits: np.ndarray


def make_block(setup, tag, rng):
    default_f1, default_f2 = lte.QPP_TABLE.get(setup.size, (0, 0))
    f1 = default_f1 if setup.f1 is None else setup.f1
    f2 = default_f2 if setup.f2 is None else setup.f2
    descriptor = framing.Descriptor(setup.size, setup.iterations, tag, f1, f2)

    if setup.uniform:
        values = rng.integers(channel.VALUE_MIN, channel.VALUE_MAX + 1, (3, setup.size + 4))
        bits = None
        raw_bits = None
    elif setup.beats is None and setup.size in lte.QPP_TABLE and f1 < setup.size and f2 < setup.size:
        bits = rng.integers(0, 2, setup.size)
        values = channel.transmit(lte.encode(bits, f1, f2), setup.ebn0, rng)
        raw_bits = (values[0, :setup.size] < 0).astype(np.int64)
    else:
        # Malformed block of random channel values
        beats = framing.block_beats(setup.size) if setup.beats is None else setup.beats
        values = rng.integers(channel.VALUE_MIN, channel.VALUE_MAX + 1, (3, 8 * beats - 4))
        bits = None
        raw_bits = None

    return Block(descriptor, framing.pack_descriptor(descriptor),
                 framing.pack_beats(values), bits, raw_bits)


def retagged(block, tag):
    descriptor = dataclasses.replace(block.descriptor, tag=tag)
    return dataclasses.replace(block, descriptor=descriptor,
                               descriptor_beats=framing.pack_descriptor(descriptor))


def make_blocks(name):
    builder, seed = CASES[name]
    setups = builder()
    rng = np.random.default_rng(seed)
    tags = rng.choice(1 << 15, size=len(setups), replace=False)
    blocks = []
    for setup, tag in zip(setups, tags):
        if setup.copy_of is None:
            blocks.append(make_block(setup, int(tag), rng))
        else:
            blocks.append(retagged(blocks[setup.copy_of], int(tag)))
    return blocks


def block_frame(block):
    return framing.expected_frame(block.descriptor_beats, block.beats)


# ------------------------------------------------------------
# Files
# ------------------------------------------------------------


def write_memh(path, width, values):
    with open(path, "w") as handle:
        handle.write("// %s  generated by model/gen_cases.py\n" % os.path.basename(path))
        for value in values:
            handle.write("%0*x\n" % (width // 4, value))


def write_case(name, blocks, frames):
    stem = os.path.join(CASE_DIRECTORY, name)
    write_memh(stem + ".desc.memh", 32,
               [beat for block in blocks for beat in block.descriptor_beats])
    write_memh(stem + ".beats.memh", 128,
               [beat for block in blocks for beat in block.beats])
    write_memh(stem + ".frames.memh", 96,
               [word.packed() for words in frames for word in words])

    with open(stem + ".info", "w") as handle:
        handle.write("%d\n" % len(blocks))
        for block, words in zip(blocks, frames):
            descriptor = block.descriptor
            handle.write("%d %d %d %d %d %d %d\n" % (
                descriptor.tag, descriptor.size, descriptor.iterations,
                descriptor.f1, descriptor.f2, len(block.beats), len(words)))


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------


def generate(name, pool):
    start = time.time()
    blocks = make_blocks(name)
    outcomes = list(pool.map(block_frame, blocks))
    frames = [words for words, _ in outcomes]
    write_case(name, blocks, frames)

    raw_errors = 0
    decoded_errors = 0
    spread_events = 0
    errored = 0
    same_step = dict.fromkeys(("w1", "w1_changed", "e2", "e2_changed"), 0)
    for block, (words, result) in zip(blocks, outcomes):
        if result is None:
            errored += 1
            continue
        spread_events += result.spread_events
        for key in same_step:
            same_step[key] += result.same_step[key]
        if block.bits is None:
            continue
        raw_errors += int(np.count_nonzero(block.raw_bits != block.bits))
        decoded_errors += int(np.count_nonzero(result.bits != block.bits))

    print("%-9s %3d blocks  %2d error frames  raw bit errors %6d  decoded bit errors %6d"
          "  spread events %d  %.1f s"
          % (name, len(blocks), errored, raw_errors, decoded_errors, spread_events,
             time.time() - start))
    print("%-9s same-step W1 reads %d (%d changed), E2 reads %d (%d changed)"
          % (name, same_step["w1"], same_step["w1_changed"], same_step["e2"],
             same_step["e2_changed"]))


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of tests/cases.")
    parser.add_argument("cases", nargs="*", help="cases to write, from %s (default: all)"
                        % ", ".join(CASES))
    arguments = parser.parse_args()
    unknown = [name for name in arguments.cases if name not in CASES]
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))

    os.makedirs(CASE_DIRECTORY, exist_ok=True)
    with ProcessPoolExecutor(max_workers=WORKERS) as pool:
        for name in arguments.cases or list(CASES):
            generate(name, pool)
    return 0


if __name__ == "__main__":
    sys.exit(main())
