import math

import numpy as np

import bpd_code as code

ENGINES = 4
LLR_SCALE = 4.0


class NoiseModel:
    def __init__(self, p, q, spread=0.3):
        self.p = p
        self.q = q
        self.spread = spread

    @property
    def data_prior(self):
        return min(31, max(0, round(LLR_SCALE * math.log((1 - self.p) / self.p))))

    @property
    def nominal_magnitude(self):
        return LLR_SCALE * math.log((1 - self.q) / self.q)


class RoundSource:
    """Data errors, measurement flips and likelihood magnitudes of a run of rounds.

    Arrays are indexed [round, engine, node]; a syndrome index is 6i + j.
    Starts error free at one magnitude, so directed cases can edit it directly.
    """

    def __init__(self, rounds, magnitude=20.0):
        self.rounds = rounds
        shape = (rounds, ENGINES)
        self.errors = np.zeros(shape + (code.DATA_NODES,), dtype=np.int64)
        self.flips = np.zeros(shape + (code.NODES_PER_SIDE,), dtype=np.int64)
        self.magnitudes = np.full(shape + (code.NODES_PER_SIDE,), float(magnitude))
        self.parity = [code.parity_matrix(check_type).astype(np.int64) for check_type in code.ENGINE_CHECK_TYPES]

    def add_noise(self, noise, seed):
        rng = np.random.default_rng(seed)
        shape = self.errors.shape[:2]
        self.errors ^= (rng.random(shape + (code.DATA_NODES,)) < noise.p).astype(np.int64)
        self.flips ^= (rng.random(shape + (code.NODES_PER_SIDE,)) < noise.q).astype(np.int64)
        spread = 1.0 + noise.spread * rng.standard_normal(shape + (code.NODES_PER_SIDE,))
        self.magnitudes = noise.nominal_magnitude * spread
        return self

    def cumulative_errors(self):
        return np.cumsum(self.errors, axis=0) % 2

    def true_syndromes(self):
        cumulative = self.cumulative_errors()
        return np.stack([(cumulative[:, e, :] @ self.parity[e].T) % 2 for e in range(ENGINES)], axis=1)

    def likelihoods(self):
        """Per round, the 288 likelihoods in packet order (72e + 6i + j)."""
        measured = self.true_syndromes() ^ self.flips
        magnitudes = np.maximum(1, np.rint(self.magnitudes).astype(np.int64))
        values = np.clip(magnitudes * (1 - 2 * measured), -32, 31)
        return [values[r].reshape(-1).tolist() for r in range(self.rounds)]

    def injected(self, last_round):
        return int(self.errors[: last_round + 1].sum() + self.flips[: last_round + 1].sum())

    def residual_checks(self, frames, last_round):
        """Odd checks of the true errors plus all sent corrections, up to a round."""
        if last_round < 0:
            return [0] * ENGINES
        cumulative = self.cumulative_errors()[last_round]
        weights = []
        for e in range(ENGINES):
            frame = np.array([(frames[e] >> n) & 1 for n in range(code.DATA_NODES)], dtype=np.int64)
            weights.append(int(((self.parity[e] @ (cumulative[e] ^ frame)) % 2).sum()))
        return weights
