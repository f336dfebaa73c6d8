# PAC code and channel

import math

import numpy as np

N = 256
LEVELS = 8
LLR_STEP = 0.5
LLR_LIMIT = 31
DESIGN_EBN0_DB = 2.0


def polar_transform(bits):
    x = np.array(bits, dtype=np.uint8)
    half = 1
    while half < x.shape[-1]:
        blocks = x.reshape(x.shape[:-1] + (-1, 2, half))
        blocks[..., 0, :] ^= blocks[..., 1, :]
        half *= 2
    return x


def precode(u):
    u = np.asarray(u, dtype=np.uint8)
    v = u.copy()
    for delay in (1, 2, 4):
        v[..., delay:] ^= u[..., :-delay]
    return v


def place_message(message, mask):
    mask = np.asarray(mask, dtype=bool)
    message = np.asarray(message, dtype=np.uint8)
    u = np.zeros(message.shape[:-1] + (N,), dtype=np.uint8)
    u[..., mask] = message
    return u


def encode(message, mask):
    return polar_transform(precode(place_message(message, mask)))


def bhattacharyya_mask(k, design_ebn0_db=DESIGN_EBN0_DB):
    mask = np.zeros(N, dtype=bool)
    if k == 0:
        return mask

    # Track log Z down the tree, MSB of the index first
    es_n0 = k / N * 10 ** (design_ebn0_db / 10)
    log_z = np.array([-es_n0])
    for _ in range(LEVELS):
        left = log_z + np.log(2 - np.exp(log_z))
        right = 2 * log_z
        log_z = np.stack([left, right], axis=1).reshape(-1)

    # Keep the K most reliable positions
    mask[np.argsort(log_z, kind="stable")[:k]] = True
    return mask


def random_mask(k, rng):
    mask = np.zeros(N, dtype=bool)
    mask[rng.choice(N, size=k, replace=False)] = True
    return mask


def mask_words(mask):
    mask = np.asarray(mask, dtype=bool)
    return [sum(1 << b for b in range(32) if mask[32 * n + b]) for n in range(8)]


def words_mask(words):
    return np.array([(words[i // 32] >> (i % 32)) & 1 for i in range(N)], dtype=bool)


def noise_sigma(ebn0_db, rate):
    return math.sqrt(1 / (2 * rate * 10 ** (ebn0_db / 10)))


def channel_llrs(x, ebn0_db, rate, rng):
    sigma = noise_sigma(ebn0_db, rate)
    received = 1.0 - 2.0 * np.asarray(x, dtype=float) + rng.normal(0.0, sigma, np.shape(x))
    return 2 * received / sigma**2


def quantize(llrs):
    steps = np.rint(np.asarray(llrs, dtype=float) / LLR_STEP)
    return np.clip(steps, -LLR_LIMIT, LLR_LIMIT).astype(np.int64)
