import numpy as np

import bpd_code as code
from bpd_arith import CLEARED_MESSAGE, POSTERIOR_MAX, check_node, message_values, sat10, sign_extend

ROWS = code.ROWS
LANES = code.LANES


class EngineModel:
    """One decoding engine with sequential layer semantics.

    With boundary_from_memory set, the window's first checks read the boundary
    round's syndrome posteriors from the syndrome store and write them back like
    any other node. That variant exists only to show what the boundary register
    prevents; the test vectors never use it.
    """

    def __init__(self, check_type, boundary_from_memory=False):
        self.check_type = check_type
        self.boundary_from_memory = boundary_from_memory
        self.words = code.layer_words(check_type)
        input_map = code.layer_input_map(check_type)
        self.locations = [
            [(index, (lane + offset) % LANES) for index, offset in input_map] for lane in range(LANES)
        ]
        self.parity = code.parity_matrix(check_type).astype(np.int64)
        self.supports = [
            [code.check_support(check_type, row, lane) for lane in range(LANES)] for row in range(ROWS)
        ]
        self.reset()

    def reset(self):
        self.slide = 0
        self.boundary = [[0] * LANES for _ in range(ROWS)]
        self.frame = np.zeros(code.DATA_NODES, dtype=np.int64)
        self.data = {}
        self.syndrome = {}
        self.messages = {}

    # window load

    def _clear_round(self, round_number, data_prior):
        self.data[round_number] = {
            "L": [[data_prior] * LANES for _ in range(ROWS)],
            "R": [[data_prior] * LANES for _ in range(ROWS)],
        }
        for row in range(ROWS):
            self.messages[(round_number, row)] = [CLEARED_MESSAGE] * LANES

    def _initialise(self, data_prior):
        # rounds -3..-1 and the boundary slot: no error, syndrome zero at full confidence
        for round_number in (-4, -3, -2, -1):
            self._clear_round(round_number, data_prior)
            self.syndrome[round_number] = [[POSTERIOR_MAX] * LANES for _ in range(ROWS)]

    def _load(self, words, data_prior):
        first = code.SLIDE_ROUNDS * self.slide
        for offset in range(code.SLIDE_ROUNDS):
            round_number = first + offset
            self._clear_round(round_number, data_prior)
            self.syndrome[round_number] = [
                [sign_extend(words[ROWS * offset + row] >> (6 * lane), 6) for lane in range(LANES)]
                for row in range(ROWS)
            ]

        oldest = self.window_start() - 1
        for store in (self.data, self.syndrome):
            for round_number in [r for r in store if r < oldest]:
                del store[round_number]
        for key in [k for k in self.messages if k[0] < oldest]:
            del self.messages[key]

    def window_start(self):
        return code.SLIDE_ROUNDS * self.slide - code.SLIDE_ROUNDS

    # one layer

    def _layer(self, round_number, row, at_boundary, norm):
        data = self.data[round_number]
        words = [data[side][(row + offset) % ROWS] for side, offset in self.words]
        syndrome_now = self.syndrome[round_number][row]
        from_register = at_boundary and not self.boundary_from_memory
        if from_register:
            syndrome_before = [-POSTERIOR_MAX if bit else POSTERIOR_MAX for bit in self.boundary[row]]
        else:
            syndrome_before = self.syndrome[round_number - 1][row]
        old_messages = self.messages[(round_number, row)]

        word_deltas = [[0] * LANES for _ in self.words]
        now_deltas = [0] * LANES
        before_deltas = [0] * LANES
        new_messages = []
        posteriors = []
        parity_even = True

        for lane in range(LANES):
            locations = self.locations[lane]
            p = [words[index][position] for index, position in locations]
            p.append(syndrome_now[lane])
            p.append(syndrome_before[lane])
            posteriors.append(p)

            hard = 0
            for value in p:
                if value < 0:
                    hard ^= 1
            if hard:
                parity_even = False

            old_values = message_values(old_messages[lane])
            q = [sat10(value - message) for value, message in zip(p, old_values)]
            if from_register:
                q[7] = p[7]

            new = check_node(q, norm)
            new_messages.append(new)
            deltas = [value - message for value, message in zip(message_values(new), old_values)]
            for k, (index, position) in enumerate(locations):
                word_deltas[index][position] += deltas[k]
            now_deltas[lane] = deltas[6]
            before_deltas[lane] = deltas[7]

        self.messages[(round_number, row)] = new_messages

        changed = False
        written = list(zip(words, word_deltas)) + [(syndrome_now, now_deltas)]
        if not from_register:
            written.append((syndrome_before, before_deltas))
        new_words = []
        for word, deltas in written:
            for lane in range(LANES):
                old_value = word[lane]
                new_value = sat10(old_value + deltas[lane])
                if (new_value < 0) != (old_value < 0):
                    changed = True
                word[lane] = new_value
            new_words.append(list(word))

        return parity_even and not changed, posteriors, new_words

    # slide

    def run_slide(self, words, cfg, trace=None):
        assert len(words) == 36
        if self.slide == 0:
            self._initialise(cfg["data_prior"])
        self._load(words, cfg["data_prior"])
        start = self.window_start()
        committed_syndrome = self.syndrome_decisions(start - 1)

        limit = code.LAYERS_PER_ITERATION * cfg["max_iter"] if cfg["enable"] else 0
        stop = limit
        count = 0
        issued = 0
        stop_layer = None
        while issued < stop:
            position, row = code.schedule(issued)
            good, posteriors, new_words = self._layer(start + position, row, position == 0, cfg["norm"])
            count = count + 1 if good else 0
            if count == code.LAYERS_PER_ITERATION and stop_layer is None:
                stop_layer = issued
                stop = min(limit, issued + 9)
            if trace is not None:
                trace(issued, position, row, posteriors, new_words, good, count)
            issued += 1

        converged = count >= code.LAYERS_PER_ITERATION
        if converged:
            unsatisfied = self.unsatisfied_checks()
            assert not unsatisfied, f"converged with odd checks {unsatisfied[:4]}"

        # only the memory variant can change the boundary round
        final_syndrome = self.syndrome_decisions(start - 1)
        boundary_flips = sum(
            before != after
            for row_before, row_after in zip(committed_syndrome, final_syndrome)
            for before, after in zip(row_before, row_after)
        )

        result = {
            "converged": int(converged),
            "iterations": -(-issued // code.LAYERS_PER_ITERATION),
            "layers": issued,
            "stop_layer": stop_layer,
            "boundary_flips": boundary_flips,
            "commit": None,
        }
        if self.slide > 0:
            result["commit"] = self._commit()
        self.slide += 1
        return result

    # final hard decisions

    def hard_decisions(self, round_number):
        vector = np.zeros(code.DATA_NODES, dtype=np.int64)
        for side in ("L", "R"):
            for row in range(ROWS):
                for lane in range(LANES):
                    if self.data[round_number][side][row][lane] < 0:
                        vector[code.node_index(side, row, lane)] = 1
        return vector

    def syndrome_decisions(self, round_number):
        return [[int(value < 0) for value in self.syndrome[round_number][row]] for row in range(ROWS)]

    def unsatisfied_checks(self):
        start = self.window_start()
        failures = []
        for position in range(code.WINDOW_ROUNDS):
            round_number = start + position
            data_parity = (self.parity @ self.hard_decisions(round_number)) % 2
            now = self.syndrome_decisions(round_number)
            if position == 0 and not self.boundary_from_memory:
                before = self.boundary
            else:
                before = self.syndrome_decisions(round_number - 1)
            for row in range(ROWS):
                for lane in range(LANES):
                    if data_parity[LANES * row + lane] ^ now[row][lane] ^ before[row][lane]:
                        failures.append((round_number, row, lane))
        return failures

    # commit and boundary

    def _commit(self):
        start = self.window_start()
        vector = np.zeros(code.DATA_NODES, dtype=np.int64)
        for round_number in range(start, start + code.SLIDE_ROUNDS):
            vector ^= self.hard_decisions(round_number)

        for row in range(ROWS):
            for lane in range(LANES):
                flip = 0
                for node in self.supports[row][lane]:
                    flip ^= int(vector[node])
                self.boundary[row][lane] ^= flip

        self.frame ^= vector
        implied = (self.parity @ self.frame) % 2
        register = np.array([bit for row in self.boundary for bit in row])
        assert np.array_equal(implied, register), "boundary differs from the parity of the sent commits"

        beats = []
        for row in range(ROWS):
            left = 0
            right = 0
            for lane in range(LANES):
                left |= int(vector[code.node_index("L", row, lane)]) << lane
                right |= int(vector[code.node_index("R", row, lane)]) << lane
            beats.append(left | (right << 6))
        return beats


def commit_bits(beats):
    """The 144-bit update carried by the twelve commit beats."""
    value = 0
    for row, beat in enumerate(beats):
        value |= (beat & 0x3F) << (LANES * row)
        value |= ((beat >> 6) & 0x3F) << (code.NODES_PER_SIDE + LANES * row)
    return value
