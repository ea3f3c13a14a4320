# ============================================================
# lte.py  LTE turbo encoder and QPP interleaver
# ============================================================

import numpy as np

# ------------------------------------------------------------
# QPP coefficients, 3GPP TS 36.212, Table 5.1.3-3
# ------------------------------------------------------------

QPP_TABLE = {
    40:   (3,   10),
    48:   (7,   12),
    56:   (19,  42),
    64:   (7,   16),
    104:  (7,   26),
    1024: (31,  64),
    6144: (263, 480),
}

# ------------------------------------------------------------
# Interleaver
# ------------------------------------------------------------


def qpp_permutation(size, f1, f2):
    index = np.arange(size, dtype=np.int64)
    return (f1 * index + f2 * index * index) % size


def is_permutation(size, f1, f2):
    addresses = qpp_permutation(size, f1, f2)
    return np.unique(addresses).size == size


# ------------------------------------------------------------
# Constituent code
# ------------------------------------------------------------


def rsc_step(state, bit):
    s1 = (state >> 2) & 1
    s2 = (state >> 1) & 1
    s3 = state & 1
    feedback = bit ^ s2 ^ s3
    parity = feedback ^ s1 ^ s3
    return 4 * feedback + 2 * s1 + s2, parity


def termination_input(state):
    return ((state >> 1) ^ state) & 1


def encode_constituent(bits):
    state = 0
    parity = []
    for bit in bits:
        state, parity_bit = rsc_step(state, int(bit))
        parity.append(parity_bit)

    tail_systematic = []
    tail_parity = []
    for _ in range(3):
        bit = termination_input(state)
        state, parity_bit = rsc_step(state, bit)
        tail_systematic.append(bit)
        tail_parity.append(parity_bit)

    assert state == 0
    return parity, tail_systematic, tail_parity


# ------------------------------------------------------------
# Turbo encoder
# ------------------------------------------------------------


def encode(bits, f1, f2):
    """Return the streams d0, d1 and d2 as rows of a (3, K + 4) array."""
    bits = np.asarray(bits, dtype=np.int64)
    size = bits.size
    permutation = qpp_permutation(size, f1, f2)

    z, x_tail, z_tail = encode_constituent(bits)
    z_second, x_second_tail, z_second_tail = encode_constituent(bits[permutation])

    # Tail positions K to K + 3, 3GPP TS 36.212, section 5.1.3.2.2
    tail_d0 = [x_tail[0], z_tail[1], x_second_tail[0], z_second_tail[1]]
    tail_d1 = [z_tail[0], x_tail[2], z_second_tail[0], x_second_tail[2]]
    tail_d2 = [x_tail[1], z_tail[2], x_second_tail[1], z_second_tail[2]]

    streams = np.zeros((3, size + 4), dtype=np.int64)
    streams[0] = np.concatenate([bits, tail_d0])
    streams[1] = np.concatenate([z, tail_d1])
    streams[2] = np.concatenate([z_second, tail_d2])
    return streams
