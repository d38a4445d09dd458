"""Transaction model of one Riverside-CSI copy: own-word capture, report parsing and configuration."""

import csi_model


class Configuration:
    def __init__(self, enable=0, carrier=0, offsets=(0, 0, 0, 0), rank_allow=csi_model.ALL_RANKS):
        self.enable = enable
        self.carrier = carrier
        self.offsets = list(offsets)
        self.rank_allow = rank_allow

    def copy(self):
        return Configuration(self.enable, self.carrier, self.offsets, self.rank_allow)


class Macro:
    """Feed events in order; completed reports collect in self.reports.

    Events: word(tag, data), commit(configuration), engine_reset(). A commit
    stands for a transfer that has landed in the pending copy; timing is the
    bench's business. engine_reset() clears the pending copy's validity until
    the next commit, as the engine does until its configuration arrives again.
    """

    def __init__(self):
        self.pending = Configuration()
        self.config_valid = False
        self.errors = 0
        self.reports = []
        self.open = None
        self.words_seen = 0

    # CONFIGURATION

    def commit(self, configuration):
        changed = (configuration.enable != self.pending.enable
                   or configuration.carrier != self.pending.carrier)
        self.pending = configuration.copy()
        self.config_valid = True
        if changed and self.open is not None:
            self.open = None

    def engine_reset(self):
        self.open = None
        self.config_valid = False
        self.errors = 0

    # ESTIMATE WORDS

    def capturing(self):
        return self.config_valid and self.pending.enable == 1

    def drop(self):
        self.open = None
        self.errors = min(self.errors + 1, 0xFFFF)

    def word(self, tag, data):
        self.words_seen += 1
        carrier = (tag >> 6) & 3
        start = (tag >> 5) & 1
        subband = tag & 31
        if not self.capturing() or carrier != self.pending.carrier:
            return
        if start:
            if self.open is not None:
                self.drop()
            if subband != 0:
                self.errors = min(self.errors + 1, 0xFFFF)
                return
            self.open = {"config": self.pending.copy(), "words": [data], "start": self.words_seen}
            return
        if self.open is None:
            return
        count = len(self.open["words"])
        if subband != count // csi_model.WORDS:
            self.drop()
            return
        self.open["words"].append(data)
        if len(self.open["words"]) == csi_model.SUBBANDS * csi_model.WORDS:
            self.finish()

    def finish(self):
        config = self.open["config"]
        words = self.open["words"]
        channels = [csi_model.channel_from_words(words[8 * s:8 * s + 8]) for s in range(csi_model.SUBBANDS)]
        result = csi_model.report(channels, config.carrier, config.offsets, config.rank_allow)
        self.reports.append({"words": result, "start": self.open["start"], "end": self.words_seen,
                             "carrier": config.carrier, "rank_allow": config.rank_allow})
        self.open = None


def report_stream(carrier, channels, first_subband=0):
    """Tags and data of one report's 144 words."""
    stream = []
    for subband, channel in enumerate(channels):
        for index, data in enumerate(csi_model.channel_words(channel)):
            start = 1 if subband == 0 and index == 0 else 0
            stream.append((csi_model.make_tag(carrier, start, subband + first_subband), data))
    return stream
