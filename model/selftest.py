#!/usr/bin/env python3
# ============================================================
# selftest.py  Decoding sanity test of the reference model
# ============================================================

import argparse
import sys

import numpy as np

import channel
import framing
import lte
import tdec_model

SIZE        = 1024
ITERATIONS  = 6
SEED        = 7

# A permutation outside the table at K = 6,144 with same-step accesses in both directions
SAME_STEP_SIZE   = 6144
SAME_STEP_F1     = 235
SAME_STEP_F2     = 834
SAME_STEP_EBN0   = 0.5
SAME_STEP_ITERS  = 2

# ------------------------------------------------------------
# Faults
# ------------------------------------------------------------


def decoder_inputs(values, f1, f2, fault):
    if fault == "interleaver":
        return values, f1 + 2, f2
    if fault == "streams":
        return values[[0, 2, 1]], f1, f2
    return values, f1, f2


# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------


def check_permutations():
    table_ok = all(lte.is_permutation(size, f1, f2)
                   for size, (f1, f2) in lte.QPP_TABLE.items())
    rejected = not lte.is_permutation(40, 2, 10)
    print("QPP table rows are permutations: %s, (40, 2, 10) rejected: %s" % (table_ok, rejected))
    return table_ok and rejected


def check_framing(rng):
    descriptor = framing.Descriptor(6144, 15, 0x7FFF, 263, 480)
    beats = framing.pack_descriptor(descriptor)
    descriptor_ok = (framing.unpack_descriptor(beats) == descriptor
                     and framing.descriptor_valid(beats))

    values = rng.integers(channel.VALUE_MIN, channel.VALUE_MAX + 1, (3, 44))
    channel_ok = np.array_equal(framing.unpack_beats(framing.pack_beats(values), 40), values)

    print("descriptor round trip: %s, beat round trip: %s" % (descriptor_ok, channel_ok))
    return descriptor_ok and channel_ok


def decode_errors(ebn0, blocks, fault, rng):
    f1, f2 = lte.QPP_TABLE[SIZE]
    raw_errors = 0
    decoded_errors = 0
    for _ in range(blocks):
        bits = rng.integers(0, 2, SIZE)
        values = channel.transmit(lte.encode(bits, f1, f2), ebn0, rng)
        decoder_values, decoder_f1, decoder_f2 = decoder_inputs(values, f1, f2, fault)
        result = tdec_model.decode(SIZE, decoder_f1, decoder_f2, decoder_values, ITERATIONS)
        raw_errors += int(np.count_nonzero((values[0, :SIZE] < 0) != bits))
        decoded_errors += int(np.count_nonzero(result.bits != bits))
    return raw_errors, decoded_errors


def check_decoding(fault, rng):
    passed = True

    # Error free at 3 dB
    raw_errors, decoded_errors = decode_errors(3.0, 2, fault, rng)
    clean = decoded_errors == 0
    print("Eb/N0 3.0 dB: raw bit errors %5d, decoded bit errors %5d, error free: %s"
          % (raw_errors, decoded_errors, clean))
    passed &= clean

    # Fewer errors than raw below the waterfall
    raw_errors, decoded_errors = decode_errors(0.0, 2, fault, rng)
    fewer = decoded_errors < raw_errors
    print("Eb/N0 0.0 dB: raw bit errors %5d, decoded bit errors %5d, fewer than raw: %s"
          % (raw_errors, decoded_errors, fewer))
    passed &= fewer

    # Most errors corrected in the waterfall
    for ebn0 in (0.5, 1.0):
        raw_errors, decoded_errors = decode_errors(ebn0, 2, fault, rng)
        corrected = 2 * decoded_errors < raw_errors
        print("Eb/N0 %.1f dB: raw bit errors %5d, decoded bit errors %5d, most corrected: %s"
              % (ebn0, raw_errors, decoded_errors, corrected))
        passed &= corrected

    return passed


def schedule_coincidences(size, f1, f2, write_lag):
    """Same-step accesses per iteration, from the issue steps of the specification alone."""
    permutation = lte.qpp_permutation(size, f1, f2)
    windows = -(-size // tdec_model.WINDOW)
    siso1_writes = {}
    siso2_writes = {}
    for window in range(windows):
        length = min(tdec_model.WINDOW, size - tdec_model.WINDOW * window)
        for offset in range(length):
            index = tdec_model.WINDOW * window + offset
            step = tdec_model.WINDOW * (window + 1) + (length - 1 - offset) + write_lag
            siso2_writes[step] = permutation[index]
            if index % 4 == 0:
                siso1_writes[step] = index // 4
    w1 = sum(1 for step in range(size) if siso1_writes.get(step) == permutation[step] // 4)
    e2 = sum(1 for step in range(0, size, 4)
             if step in siso2_writes and siso2_writes[step] // 4 == step // 4)
    return w1, e2


def check_same_step(fault, rng):
    bits = rng.integers(0, 2, SAME_STEP_SIZE)
    values = channel.transmit(lte.encode(bits, SAME_STEP_F1, SAME_STEP_F2), SAME_STEP_EBN0, rng)
    result = tdec_model.decode(SAME_STEP_SIZE, SAME_STEP_F1, SAME_STEP_F2, values, SAME_STEP_ITERS)
    swapped = tdec_model.decode(SAME_STEP_SIZE, SAME_STEP_F1, SAME_STEP_F2, values, SAME_STEP_ITERS,
                                tdec_model.SWAPPED_ORDER)

    write_lag = tdec_model.WRITE_LAG + (1 if fault == "lag" else 0)
    w1, e2 = schedule_coincidences(SAME_STEP_SIZE, SAME_STEP_F1, SAME_STEP_F2, write_lag)
    counted = result.same_step
    agree = (counted["w1"] == SAME_STEP_ITERS * w1 and counted["e2"] == SAME_STEP_ITERS * e2)
    exercised = counted["w1_changed"] > 0 and counted["e2_changed"] > 0
    differing = int(np.count_nonzero(result.bits != swapped.bits))
    print("same-step accesses at K = %d, (%d, %d), %d iterations: W1 %d (%d changed), E2 %d (%d changed),"
          " from the issue steps %d and %d per iteration, agree: %s"
          % (SAME_STEP_SIZE, SAME_STEP_F1, SAME_STEP_F2, SAME_STEP_ITERS, counted["w1"],
             counted["w1_changed"], counted["e2"], counted["e2_changed"], w1, e2, agree))
    print("swapped same-step order changes %d hard decisions" % differing)
    return agree and exercised and differing > 0


def main():
    parser = argparse.ArgumentParser(description="Decoding sanity test of the reference model.")
    parser.add_argument("--fault", choices=["interleaver", "streams", "lag"],
                        help="feed the decoder a wrong interleaver or swapped parity streams, or "
                             "count same-step accesses with a write lag one step too long")
    arguments = parser.parse_args()

    rng = np.random.default_rng(SEED)
    passed = check_permutations()
    passed &= check_framing(rng)
    passed &= check_decoding(arguments.fault, rng)
    passed &= check_same_step(arguments.fault, rng)

    print("selftest %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
