# Antenna partition model tests

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
import rimu_ant_model as model  # noqa: E402


def configure(antenna, interpolation, coefficients, carriers):
    antenna.write(model.ADDRESS_CONTROL, interpolation)
    for index in range(32):
        word = ((coefficients[2 * index + 1] & 0xFFF) << 16) | (coefficients[2 * index] & 0xFFF)
        antenna.write(model.ADDRESS_COEFFICIENT + 4 * index, word)
    for carrier, (enable, decimation, trim) in enumerate(carriers):
        antenna.write(model.ADDRESS_CARRIER + 4 * carrier, ((trim & 0xFFFF) << 16) | (decimation << 8) | enable)


def outputs(antenna, carrier=0):
    return [record[1] for record in antenna.records[carrier] if record[0] == "out"]


def sub_filters(interpolation, decimation, samples, trim=0, relief=()):
    antenna = model.AntennaModel()
    configure(antenna, interpolation, [0] * 64, [(1, decimation, trim)])
    antenna.relief = {0: set(relief)}
    for _ in range(samples):
        antenna.sample(0, 0)
    return [sub_filter for _, sub_filter in antenna.issued], antenna


def test_pass_through_delays_by_three():
    antenna = model.AntennaModel()
    coefficients = [0] * 64
    coefficients[6] = 1024
    configure(antenna, 2, coefficients, [(1, 2, 0)])
    inputs = [model.pack_sample(100 * n - 700, -37 * n) for n in range(1, 21)]
    for data in inputs:
        antenna.sample(0, data)
    assert outputs(antenna) == [0, 0, 0] + inputs[:-3]


def test_saturation_both_ways():
    coefficients = [2047] * 64
    history = [model.pack_sample(32767, -32768)] * model.CELLS
    value = model.filter_output(coefficients, 1, 0, history)
    assert model.unpack_sample(value) == (32767, -32768)


def test_rounding_half_up_with_arithmetic_shift():
    coefficients = [0] * 64
    coefficients[0] = 512
    # Tap 0 and, folded, tap 7 read coefficient 0 at L = 1
    cases = {3: 2, 1: 1, 0: 0, -1: 0, -2: -1, -3: -1, 5: 3}
    for sample, expected in cases.items():
        history = [model.pack_sample(sample, -sample)] + [0] * (model.CELLS - 1)
        in_phase, _ = model.unpack_sample(model.filter_output(coefficients, 1, 0, history))
        assert in_phase == expected


def test_folded_index():
    assert model.prototype_taps(16) == 128
    assert model.prototype_taps(4) == 32
    assert model.effective_interpolation(0) == 16
    assert [model.folded_index(16, tap) for tap in (0, 63, 64, 127)] == [0, 63, 63, 0]
    assert model.folded_index(16, 128) is None
    assert [model.folded_index(3, tap) for tap in (0, 11, 12, 23)] == [0, 11, 11, 0]
    assert model.folded_index(3, 24) is None
    # Every stored coefficient is read at L = 16
    assert {model.folded_index(16, p + 16 * k) for p in range(16) for k in range(model.CELLS)} == set(range(64))


def test_sub_filter_order_at_four_thirds():
    sequence, _ = sub_filters(4, 3, 6)
    assert sequence == [0, 3, 2, 1, 0, 3, 2, 1]


def test_two_thirds_skips_samples():
    sequence, _ = sub_filters(2, 3, 6)
    assert sequence == [0, 1, 0, 1]


def test_trim_carry_adds_a_step():
    # A quarter step of trim carries on every fourth output
    sequence, _ = sub_filters(4, 4, 8, trim=16384)
    assert sequence == [0, 0, 0, 0, 1, 1, 1, 1]
    sequence, _ = sub_filters(4, 4, 5, trim=-16384)
    assert sequence == [0, 3, 3, 3, 3, 2]


def test_relief_steps_and_slip():
    sequence, antenna = sub_filters(4, 3, 6, relief=(0, 1, 2))
    # Steps of 4 for the first three outputs, then 3
    assert sequence == [0, 0, 0, 0, 3, 2, 1]
    kinds = [record[0] for record in antenna.records[0]]
    assert kinds.count("slip") == 1
    assert antenna.read(model.ADDRESS_SLIP_COUNT) == 1


def test_packing_and_disable_loss():
    antenna = model.AntennaModel()
    coefficients = [0] * 64
    coefficients[6] = 1024
    configure(antenna, 2, coefficients, [(1, 2, 0)])
    for n in range(10):
        antenna.sample(0, model.pack_sample(n + 1, -(n + 1)))
    data = [beat for beat in antenna.beats if beat[0] == model.KIND_DATA]
    assert len(data) == 2
    word = data[1][2]
    assert [model.unpack_sample(word >> (32 * slot))[0] for slot in range(4)] == [2, 3, 4, 5]
    antenna.write(model.ADDRESS_CARRIER, 2 << 8)
    antenna.sample(0, 0)
    assert antenna.beats[-1][:2] == (model.KIND_LOSS, 0)
    assert antenna.carriers[0].partial == []


def test_register_fields():
    antenna = model.AntennaModel()
    assert antenna.read(model.ADDRESS_CONTROL) == 4
    antenna.write(model.ADDRESS_CARRIER + 5, 0xFFFFFFFF)
    assert antenna.read(model.ADDRESS_CARRIER + 4) == 0xFFFF1F01
    antenna.write(model.ADDRESS_COEFFICIENT + 8, 0xFFFFFFFF)
    assert antenna.read(model.ADDRESS_COEFFICIENT + 8) == 0x0FFF0FFF
    antenna.write(0x0C, 0xFFFFFFFF)
    assert antenna.read(0x0C) == 0
    antenna.write(model.ADDRESS_CONTROL, 0)
    assert antenna.read(model.ADDRESS_CONTROL) == 0


def test_fifo_drops_when_full_and_reports_loss():
    antenna = model.AntennaModel()
    configure(antenna, 4, [0] * 64, [(1, 3, 0)])
    for n in range(model.FIFO_DEPTH + 2):
        antenna.receive(0, n)
    assert antenna.read(model.ADDRESS_DROP_COUNT) == 2
    antenna.service(model.FIFO_DEPTH)
    antenna.receive(0, 99)
    antenna.service(1)
    assert [beat[0] for beat in antenna.beats].count(model.KIND_LOSS) == 1
    assert antenna.records[0][-2:] == [("loss",), ("out", 0, None)]


def test_mark_on_first_output_after_strobe():
    antenna = model.AntennaModel()
    configure(antenna, 4, [0] * 64, [(1, 3, 0)])
    for _ in range(2):
        antenna.sample(0, 0)
    antenna.strobe()
    for _ in range(4):
        antenna.sample(0, 0)
    # Three outputs come before the strobe, so the next one is slot 3 of the first word
    data = [beat for beat in antenna.beats if beat[0] == model.KIND_DATA]
    assert [(beat[3], beat[4]) for beat in data] == [(1, 3), (0, 0)]


def test_receive_reset_loses_the_mark_of_a_partial_word():
    antenna = model.AntennaModel()
    configure(antenna, 4, [0] * 64, [(1, 3, 0)])
    antenna.sample(0, 0)
    antenna.strobe(exact=True)
    antenna.sample(0, 0)
    assert antenna.carriers[0].mark_position is not None
    antenna.rx_reset()
    for _ in range(6):
        antenna.sample(0, 0)
    data = [beat for beat in antenna.beats if beat[0] == model.KIND_DATA]
    assert data and all(beat[3] == 0 for beat in data)
    assert all(record[0] != "mark" for record in antenna.records[0])


def test_receive_reset_keeps_a_mark_still_to_be_made():
    antenna = model.AntennaModel()
    configure(antenna, 4, [0] * 64, [(1, 3, 0)])
    antenna.strobe(exact=True)
    antenna.rx_reset()
    for _ in range(3):
        antenna.sample(0, 0)
    data = [beat for beat in antenna.beats if beat[0] == model.KIND_DATA]
    assert [(beat[3], beat[4]) for beat in data] == [(1, 0)]
    assert ("mark", 0) in antenna.records[0]
