TYPE_ROUND = 0x1
TYPE_CONFIG = 0x2
TYPE_OUTPUT = 0x5

ROUND_PAYLOAD_BEATS = 27
ROUND_LIKELIHOODS = 288
ENGINES = 4
ROW_WORDS_PER_ENGINE = 12

RESET_CONFIG = {"max_iter": 24, "data_prior": 10, "norm": 12, "enable": 0xF}


def packet_type(tdata):
    return (tdata >> 60) & 0xF


def config_beat(max_iter, data_prior, norm, enable):
    return (
        (TYPE_CONFIG << 60)
        | (max_iter & 0x3F)
        | ((data_prior & 0x1F) << 8)
        | ((norm & 0xF) << 16)
        | ((enable & 0xF) << 24)
    )


def decode_config(tdata):
    return {
        "max_iter": tdata & 0x3F,
        "data_prior": (tdata >> 8) & 0x1F,
        "norm": (tdata >> 16) & 0xF,
        "enable": (tdata >> 24) & 0xF,
    }


def engine_config(config, engine):
    return {
        "max_iter": config["max_iter"],
        "data_prior": config["data_prior"],
        "norm": config["norm"],
        "enable": (config["enable"] >> engine) & 1,
    }


def round_beats(likelihoods):
    """Header and 27 payload beats for 288 likelihoods (signed, -32..31)."""
    assert len(likelihoods) == ROUND_LIKELIHOODS
    payload = 0
    for n, value in enumerate(likelihoods):
        assert -32 <= value <= 31
        payload |= (value & 0x3F) << (6 * n)
    beats = [TYPE_ROUND << 60]
    for b in range(ROUND_PAYLOAD_BEATS):
        beats.append((payload >> (64 * b)) & ((1 << 64) - 1))
    return beats


def row_words(payload_beats):
    """The 48 row words (36 bits) of a round, index 12e + i."""
    payload = 0
    for b, beat in enumerate(payload_beats):
        payload |= beat << (64 * b)
    return [(payload >> (36 * k)) & ((1 << 36) - 1) for k in range(ENGINES * ROW_WORDS_PER_ENGINE)]


def output_packet(engine, slides, update):
    """Six beats (tdata, tlast) carrying a 144-bit Pauli-frame update."""
    beats = [((TYPE_OUTPUT << 28) | ((slides & 0xFF) << 8) | (engine & 0x3), 0)]
    for k in range(5):
        beats.append(((update >> (32 * k)) & 0xFFFFFFFF, int(k == 4)))
    return beats
