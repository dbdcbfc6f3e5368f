# Antenna partition reference model

CELLS = 8
FIFO_DEPTH = 16
RELIEF_LEVEL = 12
CARRIERS = 4

KIND_DATA = 0
KIND_LOSS = 1
KIND_SLIP = 2

ADDRESS_CONTROL = 0x00
ADDRESS_STATUS = 0x04
ADDRESS_DROP_COUNT = 0x08
ADDRESS_CARRIER = 0x10
ADDRESS_SLIP_COUNT = 0x20
ADDRESS_COEFFICIENT = 0x80


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


def pack_sample(in_phase, quadrature):
    return ((quadrature & 0xFFFF) << 16) | (in_phase & 0xFFFF)


def unpack_sample(sample):
    return signed(sample, 16), signed(sample >> 16, 16)


def effective_interpolation(field):
    return 16 if field == 0 else field


def prototype_taps(interpolation):
    return min(CELLS * interpolation, 128)


def folded_index(interpolation, tap):
    """Stored coefficient index of a prototype tap, or None past the prototype."""
    taps = prototype_taps(interpolation)
    if tap >= taps:
        return None
    return min(tap, taps - 1 - tap)


def tap_coefficient(coefficients, interpolation, tap):
    index = folded_index(interpolation, tap)
    return 0 if index is None else coefficients[index]


def filter_output(coefficients, interpolation, sub_filter, history):
    """One output of sub-filter p from a history with x[0] the newest sample."""
    result = []
    for part in (0, 1):
        accumulator = 0
        for cell in range(CELLS):
            coefficient = tap_coefficient(coefficients, interpolation, sub_filter + interpolation * cell)
            accumulator += coefficient * unpack_sample(history[cell])[part]
        result.append(saturate16((accumulator + 512) >> 10))
    return pack_sample(*result)


def trim_step(fraction, trim):
    """Next trim fraction and the step adjustment (+1 carry, -1 borrow, else 0)."""
    total = fraction + trim
    if total >= 1 << 16:
        return total - (1 << 16), 1
    if total < 0:
        return total + (1 << 16), -1
    return total, 0


class CarrierState:
    def __init__(self):
        self.enable = 0
        self.decimation = 0
        self.trim = 0
        self.written = 0
        self.phase = 0
        self.fraction = 0
        self.relief_count = 0
        self.history = [0] * CELLS
        self.partial = []
        self.mark_pending = None
        self.mark_position = None
        self.mark_exact = False
        self.lost = False
        self.outputs_made = 0


class AntennaModel:
    """Partition behaviour at sample level, in the order samples leave the FIFO."""

    def __init__(self):
        self.relief = {}
        self.issued = []
        self.core_reset()
        self.drop_count = 0
        self.fifo = []
        self.flushing = False

    # Resets
    def core_reset(self):
        self.interpolation_field = 4
        self.coefficients = [0] * 64
        self.carriers = [CarrierState() for _ in range(CARRIERS)]
        self.slip_count = [0] * CARRIERS
        self.beats = []
        self.records = [[] for _ in range(CARRIERS)]
        self.fifo = []

    def rx_reset(self):
        self.drop_count = 0
        self.fifo = []
        for carrier, state in enumerate(self.carriers):
            state.history = [0] * CELLS
            state.phase = 0
            state.fraction = 0
            state.partial = []
            state.mark_position = None
            state.mark_exact = False
            state.lost = False
            self._beat(KIND_LOSS, carrier)

    # Registers
    def write(self, address, data):
        address &= 0xFC
        data &= 0xFFFFFFFF
        if address == ADDRESS_CONTROL:
            self.interpolation_field = data & 0x1F
            for state in self.carriers:
                state.phase = 0
                state.fraction = 0
        elif ADDRESS_CARRIER <= address < ADDRESS_CARRIER + 16:
            self.carriers[(address - ADDRESS_CARRIER) >> 2].written = data & 0xFFFF1F01
        elif address >= ADDRESS_COEFFICIENT:
            index = (address - ADDRESS_COEFFICIENT) >> 2
            self.coefficients[2 * index] = signed(data, 12)
            self.coefficients[2 * index + 1] = signed(data >> 16, 12)

    def read(self, address):
        address &= 0xFC
        if address == ADDRESS_CONTROL:
            return self.interpolation_field
        if address == ADDRESS_STATUS:
            return min(len(self.fifo), FIFO_DEPTH) | (int(self.flushing) << 8)
        if address == ADDRESS_DROP_COUNT:
            return self.drop_count & 0xFFFF
        if ADDRESS_CARRIER <= address < ADDRESS_CARRIER + 16:
            return self.carriers[(address - ADDRESS_CARRIER) >> 2].written
        if ADDRESS_SLIP_COUNT <= address < ADDRESS_SLIP_COUNT + 16:
            return self.slip_count[(address - ADDRESS_SLIP_COUNT) >> 2] & 0xFFFF
        if address >= ADDRESS_COEFFICIENT:
            index = (address - ADDRESS_COEFFICIENT) >> 2
            low = self.coefficients[2 * index] & 0xFFF
            high = self.coefficients[2 * index + 1] & 0xFFF
            return (high << 16) | low
        return 0

    # Frame strobe
    def strobe(self, exact=False):
        """Mark each carrier's next output; an exact strobe's marks are also recorded."""
        for state in self.carriers:
            state.mark_pending = "exact" if exact else "timed"

    # FIFO write side
    def receive(self, carrier, data, source=None):
        """A sample from the link: queued, or dropped when the FIFO is full or flushing."""
        if self.flushing or len(self.fifo) >= FIFO_DEPTH:
            self.drop_count += 1
            self.carriers[carrier].lost = True
            return False
        lost = self.carriers[carrier].lost
        self.carriers[carrier].lost = False
        self.fifo.append((carrier, data, source, lost))
        return True

    def service(self, count=1):
        for _ in range(min(count, len(self.fifo))):
            carrier, data, source, lost = self.fifo.pop(0)
            self.sample(carrier, data, source, lost)

    # FIFO read side
    def sample(self, carrier, data, source=None, lost=False):
        """A sample of one carrier leaves the FIFO."""
        state = self.carriers[carrier]
        enable = state.written & 1
        if enable and not state.enable:
            state.phase = 0
            state.fraction = 0
            state.relief_count = 0
        if state.enable and not enable:
            self._loss(carrier)
        state.enable = enable
        state.decimation = (state.written >> 8) & 0x1F
        state.trim = signed(state.written >> 16, 16)
        if not enable:
            return
        if lost:
            self._loss(carrier)
        state.history = [data & 0xFFFFFFFF] + state.history[:-1]
        interpolation = effective_interpolation(self.interpolation_field)
        while state.phase < interpolation:
            self._output(carrier, state, interpolation, source)
        state.phase -= interpolation

    def _output(self, carrier, state, interpolation, source):
        value = filter_output(self.coefficients, interpolation, state.phase, state.history)
        self.issued.append((carrier, state.phase))
        index = state.outputs_made
        state.outputs_made += 1
        self.records[carrier].append(("out", value, source))
        state.partial.append(value)
        if state.mark_pending:
            state.mark_exact = state.mark_pending == "exact"
            state.mark_pending = None
            state.mark_position = len(state.partial) - 1
        if len(state.partial) == 4:
            position = state.mark_position
            word = sum(sample << (32 * slot) for slot, sample in enumerate(state.partial))
            self._beat(KIND_DATA, carrier, word, position)
            if position is not None and state.mark_exact:
                self.records[carrier].append(("mark", position))
            state.partial = []
            state.mark_position = None
            state.mark_exact = False
        state.fraction, adjustment = trim_step(state.fraction, state.trim)
        step = state.decimation + adjustment
        if step < 1:
            step = 1
        if index in self.relief.get(carrier, ()):
            step += 1
            state.relief_count += 1
            if state.relief_count >= state.decimation:
                state.relief_count = 0
                self.slip_count[carrier] += 1
                self._beat(KIND_SLIP, carrier)
        state.phase += step

    def _loss(self, carrier):
        state = self.carriers[carrier]
        state.partial = []
        state.mark_position = None
        state.mark_exact = False
        self._beat(KIND_LOSS, carrier)

    def _beat(self, kind, carrier, data=0, mark_position=None):
        mark = mark_position is not None
        self.beats.append((kind, carrier, data, int(mark), mark_position or 0))
        if kind == KIND_LOSS:
            self.records[carrier].append(("loss",))
        elif kind == KIND_SLIP:
            self.records[carrier].append(("slip",))
