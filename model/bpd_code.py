import numpy as np

ROWS = 12
LANES = 6
NODES_PER_SIDE = ROWS * LANES
DATA_NODES = 2 * NODES_PER_SIDE
WINDOW_ROUNDS = 6
SLIDE_ROUNDS = 3
LAYERS_PER_ITERATION = WINDOW_ROUNDS * ROWS
SLOTS = 10

CHECK_X = 0
CHECK_Z = 1
ENGINE_CHECK_TYPES = (CHECK_X, CHECK_Z, CHECK_X, CHECK_Z)

# data inputs 0..5 of an X layer as (side, row offset, lane offset);
# inputs 6 and 7 are s(r) and s(r-1) in the check's own lane
_X_DATA_INPUTS = (
    ("L", 0, 1),
    ("L", 0, 2),
    ("L", 3, 0),
    ("R", 0, 3),
    ("R", 1, 0),
    ("R", 2, 0),
)

_OTHER_SIDE = {"L": "R", "R": "L"}


def data_inputs(check_type):
    if check_type == CHECK_X:
        return _X_DATA_INPUTS
    return tuple((_OTHER_SIDE[side], -row, (-lane) % LANES) for side, row, lane in _X_DATA_INPUTS)


def layer_words(check_type):
    """Distinct data words of a layer, in input order, as (side, row offset)."""
    words = []
    for side, row, _ in data_inputs(check_type):
        if (side, row) not in words:
            words.append((side, row))
    return tuple(words)


def layer_input_map(check_type):
    """For inputs 0..5, the index into layer_words() and the lane offset."""
    words = layer_words(check_type)
    return tuple((words.index((side, row)), lane) for side, row, lane in data_inputs(check_type))


def node_index(side, row, lane):
    """Commit vector bit of a physical data node: L(i, j) at 6i + j, R(i, j) at 72 + 6i + j."""
    base = 0 if side == "L" else NODES_PER_SIDE
    return base + LANES * (row % ROWS) + lane % LANES


def check_support(check_type, row, lane):
    return [
        node_index(side, row + row_offset, lane + lane_offset)
        for side, row_offset, lane_offset in data_inputs(check_type)
    ]


def parity_matrix(check_type):
    matrix = np.zeros((NODES_PER_SIDE, DATA_NODES), dtype=np.uint8)
    for row in range(ROWS):
        for lane in range(LANES):
            for node in check_support(check_type, row, lane):
                matrix[LANES * row + lane, node] ^= 1
    return matrix


def polynomial_matrix(terms):
    """Matrix of a sum of x^a y^b terms, mapping row (i, j) to column (i + a, j + b)."""
    matrix = np.zeros((NODES_PER_SIDE, NODES_PER_SIDE), dtype=np.uint8)
    for a, b in terms:
        for row in range(ROWS):
            for lane in range(LANES):
                column = LANES * ((row + a) % ROWS) + (lane + b) % LANES
                matrix[LANES * row + lane, column] ^= 1
    return matrix


POLYNOMIAL_A = ((3, 0), (0, 1), (0, 2))
POLYNOMIAL_B = ((0, 3), (1, 0), (2, 0))


def schedule(slot_number):
    """Window position and row issued in issue slot n of an iteration."""
    n = slot_number % LAYERS_PER_ITERATION
    position = n % WINDOW_ROUNDS
    row = (n // WINDOW_ROUNDS + 6 * (position % 2)) % ROWS
    return position, row


def round_slot(round_number):
    return round_number % SLOTS


def data_location(check_type, side, row, round_number):
    """Bank and address of data word side(row) of a round."""
    slot = round_slot(round_number)
    three_bank_side = "R" if check_type == CHECK_X else "L"
    if side == three_bank_side:
        return row % 3, slot * 4 + row // 3
    return 3 + (row // 3) % 2, slot * 6 + row % 3 + 3 * (row // 6)


def syndrome_location(round_number, row):
    return 5 + round_number % 2, (round_slot(round_number) // 2) * ROWS + row


def message_address(round_number, row):
    return round_slot(round_number) * ROWS + row
