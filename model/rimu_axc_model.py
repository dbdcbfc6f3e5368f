"""Rimu-AXC ring and window model"""

from dataclasses import dataclass, field, replace

SAMPLES_PER_WORD = 4
BANKS = 4
OVERRUN_MARGIN_WORDS = 4
# A mark makes window 0 of its frame out of the first window whose old start
# is at or beyond A' + P_normal - V - FRAME_REACH
FRAME_REACH = 32


@dataclass
class RingConfig:
    symbol_log2: int = 7
    long_period: int = 7
    prefix_normal: int = 9
    prefix_long: int = 10
    advance: int = 0
    base: int = 0
    size: int = 64

    @property
    def symbol_length(self):
        return 1 << self.symbol_log2

    @property
    def capacity_words(self):
        return BANKS * self.size

    def is_long(self, symbol, last_long=0):
        """Symbol 0 and every symbol a period or more after the last long one."""
        return symbol == 0 or symbol - last_long >= self.long_period

    def prefix(self, symbol, last_long=None):
        if last_long is None:
            last_long = symbol - (symbol % self.long_period or self.long_period)
        if self.is_long(symbol, last_long):
            return self.prefix_long
        return self.prefix_normal


def window_starts(config, anchor, count, drift=0):
    """Start sample of windows 0 to count-1 of one frame with a fixed configuration."""
    starts = []
    symbol_start = anchor
    for i in range(count):
        starts.append(symbol_start + config.prefix(i) - config.advance - drift)
        symbol_start += config.prefix(i) + config.symbol_length
    return starts


def word_address(config, word):
    """Bank and row of word w of a ring."""
    return word % BANKS, config.base + (word // BANKS) % config.size


def window_reads(start, symbol_length):
    """Ring words read for one window, the aligner fill first when the start is inside a word."""
    first = start // SAMPLES_PER_WORD
    last = (start + symbol_length - 1) // SAMPLES_PER_WORD
    return list(range(first, last + 1))


def align_window(ring_samples, start, symbol_length):
    """Output words of a window: word k holds samples start+4k to start+4k+3."""
    return [ring_samples[start + 4 * k:start + 4 * k + 4] for k in range(symbol_length // 4)]


@dataclass
class OutputWord:
    ring: int
    sos: bool
    samples: list


@dataclass
class Ring:
    """One ring at word level: writer, anchors, frames, windows, overrun and aligner."""

    number: int
    config: RingConfig = field(default_factory=RingConfig)
    enabled: bool = False

    def __post_init__(self):
        self.memory = {}
        self.words_written = 0
        self.anchored = False
        self.anchor = 0
        self.symbol = 0
        self.last_long = 0
        self.symbol_start = 0
        self.drift = 0
        self.pending_anchor = None
        self.slips_since_mark = 0
        self.window = None
        self.losses = 0
        self.overruns = 0
        self.windows_started = 0
        self.reads = 0

    # Register effects
    def set_enable(self, enable):
        if self.enabled and not enable:
            self.unanchor()
        self.enabled = enable
        if enable:
            self.words_written = 0

    def set_config(self, **changes):
        self.config = replace(self.config, **changes)

    def unanchor(self):
        self.anchored = False
        self.window = None
        self.pending_anchor = None

    def core_reset(self):
        self.__init__(self.number)

    # Partition beats
    def data(self, samples, mark_pos=None):
        if not self.enabled:
            return
        word = self.words_written
        if self.anchored and word >= self.oldest_needed_word() + self.config.capacity_words - OVERRUN_MARGIN_WORDS:
            self.overruns += 1
            self.unanchor()
        self.memory[word % self.config.capacity_words] = (word, list(samples))
        self.words_written += 1
        if mark_pos is not None:
            self.mark(SAMPLES_PER_WORD * word + mark_pos)

    def mark(self, anchor):
        self.slips_since_mark = 0
        if not self.anchored:
            self.anchored = True
            self.drift = 0
            self.pending_anchor = None
            self.begin_frame(anchor)
            self.plan_window()
        elif self.window is not None and anchor <= self.window["hold"]:
            # The window waits for this mark: it becomes window 0 of the new
            # frame, and waits in turn for the hold sample of its new start
            self.begin_frame(anchor)
            self.open_window()
        else:
            self.pending_anchor = anchor

    def loss(self):
        self.losses += 1
        self.unanchor()

    def slip(self):
        self.drift += 1
        self.slips_since_mark += 1

    # Window arithmetic
    def old_window_start(self):
        """Start of the next window under the frame in force."""
        config = self.config
        return self.symbol_start + config.prefix(self.symbol, self.last_long) - config.advance - self.drift

    def hold_sample(self, start):
        """Last sample whose mark can still make a window at start window 0 of a new frame."""
        config = self.config
        return start + FRAME_REACH - config.prefix_normal + config.advance

    def takes_pending(self, old_start):
        if self.pending_anchor is None:
            return False
        config = self.config
        threshold = self.pending_anchor + config.prefix_normal - config.advance - FRAME_REACH
        return old_start >= threshold

    def next_window_start(self):
        """Start of the next window, and whether it begins a pending frame."""
        old_start = self.old_window_start()
        if self.takes_pending(old_start):
            config = self.config
            return self.pending_anchor + config.prefix(0) - config.advance - self.slips_since_mark, True
        return old_start, False

    def oldest_needed_word(self):
        if self.window is not None:
            return self.window["next_read"]
        start, _ = self.next_window_start()
        return start // SAMPLES_PER_WORD

    def begin_frame(self, anchor):
        self.anchor = anchor
        self.symbol = 0
        self.last_long = 0
        self.symbol_start = anchor
        self.drift = self.slips_since_mark
        self.pending_anchor = None

    def open_window(self):
        start = self.old_window_start()
        length = self.config.symbol_length
        self.window = {
            "start": start,
            "length": length,
            "hold": self.hold_sample(start),
            "next_read": start // SAMPLES_PER_WORD,
            "last_read": (start + length - 1) // SAMPLES_PER_WORD,
            "words_out": 0,
            "aligner": None,
        }
        self.symbol_start += self.config.prefix(self.symbol, self.last_long) + length
        if self.config.is_long(self.symbol, self.last_long):
            self.last_long = self.symbol
        self.symbol += 1

    def plan_window(self):
        """Plan the next window as the last one ends; its first read waits for its hold sample."""
        if self.takes_pending(self.old_window_start()):
            self.begin_frame(self.pending_anchor)
        self.open_window()
        self.windows_started += 1

    # Read side
    def ready(self):
        if not (self.enabled and self.anchored):
            return False
        if self.window is None:
            return False
        hold_word = self.window["hold"] // SAMPLES_PER_WORD
        return self.window["next_read"] < self.words_written and hold_word < self.words_written

    def read(self):
        """One granted read: returns an output word, or None for an aligner fill."""
        window = self.window
        word = window["next_read"]
        stored_word, samples = self.memory[word % self.config.capacity_words]
        if stored_word != word:
            raise AssertionError(f"ring {self.number} word {word} read after overwrite")
        self.reads += 1
        window["next_read"] += 1
        offset = window["start"] % SAMPLES_PER_WORD
        if offset:
            previous = window["aligner"]
            window["aligner"] = samples
            if previous is None:
                return None
            out = previous[offset:] + samples[:offset]
        else:
            out = samples
        sos = window["words_out"] == 0
        window["words_out"] += 1
        if window["words_out"] == window["length"] // SAMPLES_PER_WORD:
            self.window = None
            self.plan_window()
        return OutputWord(self.number, sos, list(out))


class Top:
    """Sixteen rings served one read per cycle in round-robin order."""

    def __init__(self):
        self.rings = [Ring(r) for r in range(16)]
        self.last_served = 15

    def core_reset(self):
        for ring in self.rings:
            ring.core_reset()
        self.last_served = 15

    def cycle(self):
        """One read slot: the first ready ring after the last one served."""
        for step in range(1, 17):
            number = (self.last_served + step) % 16
            ring = self.rings[number]
            if ring.ready():
                self.last_served = number
                return ring.read()
        return None
