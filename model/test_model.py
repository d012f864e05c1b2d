import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bpd_arith as arith
import bpd_code as code
import longan_packets as packets
from bpd_engine_model import EngineModel
from longan_model import LonganModel
from syndrome_noise import NoiseModel, RoundSource

# layer inputs 0..5 as (side, row offset, lane offset), typed from the input table
X_INPUTS = [("L", 0, 1), ("L", 0, 2), ("L", 3, 0), ("R", 0, 3), ("R", 1, 0), ("R", 2, 0)]
Z_INPUTS = [("R", 0, -1), ("R", 0, -2), ("R", -3, 0), ("L", 0, 3), ("L", -1, 0), ("L", -2, 0)]
TABLES = {code.CHECK_X: X_INPUTS, code.CHECK_Z: Z_INPUTS}


def support(check_type, row, lane):
    return sorted(code.node_index(side, row + a, lane + b) for side, a, b in TABLES[check_type])


# code tables

def test_check_types_commute():
    h_x = code.parity_matrix(code.CHECK_X).astype(np.int64)
    h_z = code.parity_matrix(code.CHECK_Z).astype(np.int64)
    assert not ((h_x @ h_z.T) % 2).any()
    assert np.linalg.matrix_rank(h_x) > 0


def test_parity_matrices_are_the_polynomials():
    a = code.polynomial_matrix(code.POLYNOMIAL_A)
    b = code.polynomial_matrix(code.POLYNOMIAL_B)
    assert np.array_equal(code.parity_matrix(code.CHECK_X), np.hstack([a, b]))
    assert np.array_equal(code.parity_matrix(code.CHECK_Z), np.hstack([b.T, a.T]))


def test_layer_inputs_follow_the_table():
    for check_type in (code.CHECK_X, code.CHECK_Z):
        for row in range(code.ROWS):
            for lane in range(code.LANES):
                assert sorted(code.check_support(check_type, row, lane)) == support(check_type, row, lane)


def test_bank_map_one_read_per_data_bank():
    for check_type in (code.CHECK_X, code.CHECK_Z):
        for round_number in range(-4, 20):
            for row in range(code.ROWS):
                banks = [
                    code.data_location(check_type, side, row + offset, round_number)[0]
                    for side, offset in code.layer_words(check_type)
                ]
                assert sorted(banks) == [0, 1, 2, 3, 4]
                now = code.syndrome_location(round_number, row)[0]
                before = code.syndrome_location(round_number - 1, row)[0]
                assert {now, before} == {5, 6}


def test_slot_depths():
    for check_type in (code.CHECK_X, code.CHECK_Z):
        used = {bank: set() for bank in range(7)}
        for slot in range(code.SLOTS):
            for row in range(code.ROWS):
                for side in ("L", "R"):
                    bank, address = code.data_location(check_type, side, row, slot)
                    assert address not in used[bank]
                    used[bank].add(address)
                bank, address = code.syndrome_location(slot, row)
                assert address not in used[bank]
                used[bank].add(address)
        depths = [max(used[bank]) + 1 for bank in range(7)]
        assert depths == [40, 40, 40, 60, 60, 60, 60]
        assert all(len(used[bank]) == depths[bank] for bank in range(7))
    messages = {code.message_address(slot, row) for slot in range(code.SLOTS) for row in range(code.ROWS)}
    assert len(messages) == 120 and max(messages) == 119


def test_window_and_loads_use_distinct_slots():
    for slide in range(1, 8):
        rounds = range(3 * slide - 4, 3 * slide + 6)
        assert len({code.round_slot(r) for r in rounds}) == code.SLOTS


def test_schedule_covers_every_layer_once():
    layers = [code.schedule(n) for n in range(code.LAYERS_PER_ITERATION)]
    assert len(set(layers)) == code.LAYERS_PER_ITERATION
    for n in range(code.LAYERS_PER_ITERATION, 3 * code.LAYERS_PER_ITERATION):
        position, row = code.schedule(n)
        next_position, next_row = code.schedule(n + 6)
        assert next_position == position and next_row == (row + 1) % code.ROWS


# arithmetic

def test_check_node_vectors():
    # ties take the lowest index, min2 excludes only that index
    assert arith.check_node([5, 3, 3, 9, 9, 9, 9, 9], 16) == (3, 3, 1, 0)
    # one negative input: every message but its own is negative
    n1, n2, index, signs = arith.check_node([40, -7, 12, 12, 12, 12, 511, 511], 12)
    assert (n1, n2, index) == ((7 * 12) >> 4, (12 * 12) >> 4, 1)
    assert signs == 0b11111101
    assert arith.message_value((n1, n2, index, signs), 1) == 9
    assert arith.message_value((n1, n2, index, signs), 7) == -5
    # two negative inputs: even parity, each message keeps its input's sign
    assert arith.check_node([40, -7, 12, 12, 12, 12, 511, -511], 16)[3] == 0b10000010
    assert arith.sat10(600) == 511 and arith.sat10(-600) == -511
    assert arith.sign_extend(0x20, 6) == -32


def test_message_word_layout():
    messages = [(1 + lane, 2, lane % 8, 0x80 | lane) for lane in range(6)]
    low, high = arith.pack_message_word(messages)
    assert low < (1 << 63) and high < (1 << 63)
    word = low | (high << 63)
    for lane, message in enumerate(messages):
        assert arith.unpack_message(word >> (21 * lane)) == message


# engine against a memory-image model

def rotate(values, amount):
    return [values[(lane + amount) % code.LANES] for lane in range(code.LANES)]


class MemoryImageEngine:
    """The engine written against banks, addresses and lane rotations."""

    def __init__(self, check_type):
        self.check_type = check_type
        self.banks = [dict() for _ in range(7)]
        self.message_macros = [dict(), dict()]
        self.boundary = [0] * code.NODES_PER_SIDE
        self.slide = 0

    def data_word(self, side, row, round_number):
        return code.data_location(self.check_type, side, row % code.ROWS, round_number)

    def load_round(self, round_number, prior, syndromes):
        for row in range(code.ROWS):
            for side in ("L", "R"):
                bank, address = self.data_word(side, row, round_number)
                self.banks[bank][address] = arith.pack_posterior_word([prior] * 6)
            bank, address = code.syndrome_location(round_number, row)
            self.banks[bank][address] = arith.pack_posterior_word(syndromes[row])
            for macro in self.message_macros:
                macro[code.message_address(round_number, row)] = 0

    def read(self, location):
        bank, address = location
        return arith.unpack_posterior_word(self.banks[bank][address])

    def write(self, location, values):
        bank, address = location
        self.banks[bank][address] = arith.pack_posterior_word(values)

    def layer(self, round_number, row, at_boundary, norm):
        table = TABLES[self.check_type]
        locations = [self.data_word(side, row + a, round_number) for side, a, _ in table]
        locations.append(code.syndrome_location(round_number, row))
        rotations = [b for _, _, b in table] + [0, 0]
        if not at_boundary:
            locations.append(code.syndrome_location(round_number - 1, row))
            rotations.append(0)
        inputs = [rotate(self.read(location), amount) for location, amount in zip(locations, rotations)]
        if at_boundary:
            inputs.append([-511 if self.boundary[6 * row + j] else 511 for j in range(6)])

        address = code.message_address(round_number, row)
        word = self.message_macros[0][address] | (self.message_macros[1][address] << 63)
        deltas = {location: [0] * 6 for location in locations}
        new = []
        odd = False
        for j in range(6):
            p = [inputs[k][j] for k in range(8)]
            odd |= sum(value < 0 for value in p) % 2 == 1
            old = arith.unpack_message(word >> (21 * j))
            m_old = [arith.message_value(old, k) for k in range(8)]
            q = [arith.sat10(p[k] - m_old[k]) for k in range(8)]
            if at_boundary:
                q[7] = p[7]
            message = arith.check_node(q, norm)
            new.append(message)
            for k in range(len(locations)):
                deltas[locations[k]][(j + rotations[k]) % 6] += arith.message_value(message, k) - m_old[k]
        low, high = arith.pack_message_word(new)
        self.message_macros[0][address] = low
        self.message_macros[1][address] = high

        changed = False
        for location, delta in deltas.items():
            old = self.read(location)
            values = [arith.sat10(value + d) for value, d in zip(old, delta)]
            changed |= any((a < 0) != (b < 0) for a, b in zip(old, values))
            self.write(location, values)
        return not odd and not changed

    def run_slide(self, words, cfg):
        start = 3 * self.slide - 3
        if self.slide == 0:
            for round_number in (-3, -2, -1):
                self.load_round(round_number, cfg["data_prior"], [[511] * 6] * code.ROWS)
        for offset in range(3):
            syndromes = [
                [arith.sign_extend(words[12 * offset + row] >> (6 * j), 6) for j in range(6)] for row in range(12)
            ]
            self.load_round(3 * self.slide + offset, cfg["data_prior"], syndromes)

        limit = 72 * cfg["max_iter"] if cfg["enable"] else 0
        count = 0
        issued = 0
        reached = False
        while issued < limit:
            position, row = code.schedule(issued)
            good = self.layer(start + position, row, position == 0, cfg["norm"])
            count = count + 1 if good else 0
            if count == 72 and not reached:
                reached = True
                limit = min(limit, issued + 9)
            issued += 1

        commit = None
        if self.slide > 0:
            bits = [0] * code.DATA_NODES
            for round_number in range(start, start + 3):
                for side in ("L", "R"):
                    for row in range(12):
                        for j, value in enumerate(self.read(self.data_word(side, row, round_number))):
                            bits[code.node_index(side, row, j)] ^= int(value < 0)
            for row in range(12):
                for j in range(6):
                    self.boundary[6 * row + j] ^= sum(bits[n] for n in support(self.check_type, row, j)) % 2
            commit = [
                sum(bits[6 * row + j] << j for j in range(6)) | sum(bits[72 + 6 * row + j] << (6 + j) for j in range(6))
                for row in range(12)
            ]
        self.slide += 1
        return {"converged": int(count >= 72), "layers": issued, "commit": commit}


def engine_words(likelihoods, engine):
    words = []
    for round_values in likelihoods:
        for row in range(12):
            words.append(sum((round_values[72 * engine + 6 * row + j] & 0x3F) << (6 * j) for j in range(6)))
    return words


def test_engine_matches_memory_image():
    source = RoundSource(12).add_noise(NoiseModel(0.02, 0.02), 5)
    rounds = source.likelihoods()
    for engine in (0, 1):
        cfg = {"max_iter": 3, "data_prior": 15, "norm": 13, "enable": 1}
        model = EngineModel(code.ENGINE_CHECK_TYPES[engine])
        image = MemoryImageEngine(code.ENGINE_CHECK_TYPES[engine])
        for slide in range(4):
            words = engine_words(rounds[3 * slide:3 * slide + 3], engine)
            expected = image.run_slide(words, cfg)
            result = model.run_slide(words, cfg)
            assert {key: result[key] for key in expected} == expected


# top level

def stream_for(rounds, configs=()):
    beats = [(0, 1)]
    for max_iter, data_prior, norm, enable in configs:
        beats.append((packets.config_beat(max_iter, data_prior, norm, enable), 1))
    for likelihoods in rounds:
        round_beats = packets.round_beats(likelihoods)
        beats += [(tdata, int(k == len(round_beats) - 1)) for k, tdata in enumerate(round_beats)]
    return beats


def test_clean_stream_commits_zero():
    rounds = RoundSource(9).likelihoods()
    output, records = LonganModel().run(stream_for(rounds, [(24, 20, 12, 0xF)]))
    assert len(output) == 2 * 4 * 6
    assert all(record["converged"] and record["layers"] == 80 for record in records)
    headers = output[0::6]
    assert [tdata for tdata, _ in headers] == [0x5000_0100 | e for e in range(4)] * 2
    assert all(tdata == 0 for k, (tdata, _) in enumerate(output) if k % 6)
    assert [tlast for _, tlast in output] == [0, 0, 0, 0, 0, 1] * 8


def test_parser_framing():
    rounds = RoundSource(6).add_noise(NoiseModel(0.01, 0.01), 3).likelihoods()
    reference_output, _ = LonganModel().run(stream_for(rounds))

    good = stream_for(rounds)
    round_zero = packets.round_beats(rounds[0])
    # beats before the first tlast are discarded after reset
    noisy = [(packets.config_beat(1, 1, 1, 0), 0)] + good[:1]
    # early tlast, late tlast, unknown type and configuration without tlast
    noisy += [(tdata, int(k == 5)) for k, tdata in enumerate(round_zero[:6])]
    noisy += [(tdata, 0) for tdata in round_zero] + [(0, 1)]
    noisy += [(0x3 << 60, 0), (0, 1)]
    noisy += [(packets.config_beat(1, 1, 1, 0), 0), (0, 1)]
    noisy += good[1:]
    output, _ = LonganModel().run(noisy)
    assert output == reference_output


def test_configuration_applies_from_next_slide_start():
    rounds = RoundSource(9).likelihoods()
    beats = stream_for(rounds[:4], [(24, 20, 12, 0xF)])
    beats.append((packets.config_beat(5, 20, 12, 0x5), 1))
    beats += stream_for(rounds[4:])[1:]
    _, records = LonganModel().run(beats)
    enables = [(r["slide"], r["engine"], r["cfg"]["enable"], r["cfg"]["max_iter"]) for r in records]
    assert enables[4:8] == [(1, e, 1, 24) for e in range(4)]
    assert enables[8:] == [(2, 0, 1, 5), (2, 1, 0, 5), (2, 2, 1, 5), (2, 3, 0, 5)]
    assert [r["layers"] for r in records[8:]] == [80, 0, 80, 0]


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
