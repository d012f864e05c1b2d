import bpd_code as code
import longan_packets as packets
from bpd_engine_model import EngineModel, commit_bits

RESYNC = "resync"
HEADER = "header"
ROUND = "round"
DISCARD = "discard"


class LonganModel:
    """Top level in stream order: parser, configuration, window buffer, engines and output.

    The sink is taken as always ready, and every engine's packet for slide s
    follows its commit of that slide, so each packet composes exactly one slide.
    Packets come out sorted by slide, then by engine.
    """

    def __init__(self, boundary_from_memory=False, trace=None):
        self.trace = trace
        self.engines = [EngineModel(check_type, boundary_from_memory) for check_type in code.ENGINE_CHECK_TYPES]
        self.reset()

    def reset(self):
        for engine in self.engines:
            engine.reset()
        self.state = RESYNC
        self.shadow = dict(packets.RESET_CONFIG)
        self.snapshot = None
        self.payload = []
        self.slide_rounds = []
        self.slide = 0
        self.output = []
        self.records = []
        self.frames = [0] * packets.ENGINES

    def run(self, beats):
        for tdata, tlast in beats:
            self.push(tdata, tlast)
        return self.output, self.records

    # parser

    def push(self, tdata, tlast):
        if self.state == RESYNC or self.state == DISCARD:
            if tlast:
                self.state = HEADER
            return

        if self.state == HEADER:
            kind = packets.packet_type(tdata)
            if kind == packets.TYPE_ROUND:
                if not self.slide_rounds:
                    self.snapshot = dict(self.shadow)
                self.payload = []
                self.state = HEADER if tlast else ROUND
            elif kind == packets.TYPE_CONFIG and tlast:
                self.shadow = packets.decode_config(tdata)
            elif not tlast:
                self.state = DISCARD
            return

        self.payload.append(tdata)
        if len(self.payload) < packets.ROUND_PAYLOAD_BEATS:
            if tlast:
                self.state = HEADER
            return
        if tlast:
            self.state = HEADER
            self._accept_round(self.payload)
        else:
            self.state = DISCARD

    # window buffer and distribution

    def _accept_round(self, payload):
        self.slide_rounds.append(packets.row_words(payload))
        if len(self.slide_rounds) < code.SLIDE_ROUNDS:
            return

        for engine_number, engine in enumerate(self.engines):
            words = []
            for round_words in self.slide_rounds:
                first = packets.ROW_WORDS_PER_ENGINE * engine_number
                words.extend(round_words[first:first + packets.ROW_WORDS_PER_ENGINE])
            cfg = packets.engine_config(self.snapshot, engine_number)
            trace = self.trace(self.slide, engine_number) if self.trace else None
            result = engine.run_slide(words, cfg, trace)
            result.update(slide=self.slide, engine=engine_number, cfg=cfg)
            self.records.append(result)

            if result["commit"] is not None:
                update = commit_bits(result["commit"])
                self.frames[engine_number] ^= update
                self.output.extend(packets.output_packet(engine_number, 1, update))

        self.slide_rounds = []
        self.slide += 1
