# Successive-cancellation arithmetic

import numpy as np

N = 256
LLR_LIMIT = 31


class LlrRangeError(AssertionError):
    pass


def check_llrs(values, where):
    low = int(np.min(values))
    high = int(np.max(values))
    if low < -LLR_LIMIT or high > LLR_LIMIT:
        raise LlrRangeError(f"{where} LLR outside -31..31 (min {low}, max {high})")


def sat(values):
    return np.clip(values, -LLR_LIMIT, LLR_LIMIT)


def f(a, b):
    sign = np.where((a < 0) != (b < 0), -1, 1)
    result = sign * np.minimum(np.abs(a), np.abs(b))
    check_llrs(result, "f")
    return result


def g(a, b, s):
    result = sat(np.where(s == 1, b - a, b + a))
    check_llrs(result, "g")
    return result


class PathTree:
    """Per-path SC state: the current node LLRs and left partial sums of every stage."""

    def __init__(self, channel, paths, f=f, g=g):
        self.f = f
        self.g = g
        self.channel = np.asarray(channel)[None, :]
        self.paths = paths
        self.llrs = {}
        self.left = {}
        size = N // 2
        while size >= 1:
            self.llrs[size] = np.zeros((paths, size), dtype=self.channel.dtype)
            self.left[size] = np.zeros((paths, size), dtype=np.int8)
            size //= 2

    def bit_llrs(self, i):
        size = N // 2
        while size >= 1:
            parent = self.channel if size == N // 2 else self.llrs[2 * size]
            if i % (2 * size) == 0:
                result = self.f(parent[:, :size], parent[:, size:])
            elif i % (2 * size) == size:
                result = self.g(parent[:, :size], parent[:, size:], self.left[size])
            else:
                size //= 2
                continue
            self.llrs[size] = np.broadcast_to(result, (self.paths, size)).copy()
            size //= 2
        return self.llrs[1][:, 0]

    def select(self, parents):
        parents = np.asarray(parents)
        self.paths = len(parents)
        for size in self.llrs:
            self.llrs[size] = self.llrs[size][parents]
            self.left[size] = self.left[size][parents]

    def decide(self, i, v):
        # Fold the decided bits up to the first left child
        sums = np.asarray(v, dtype=np.int8)[:, None]
        size = 1
        while size < N:
            if (i // size) % 2 == 0:
                self.left[size] = sums
                return
            sums = np.concatenate([self.left[size] ^ sums, sums], axis=1)
            size *= 2
