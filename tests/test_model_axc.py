"""Rimu-AXC ring model checks"""

import sys
from pathlib import Path

from dataclasses import replace

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from rimu_axc_model import (FRAME_REACH, Ring, RingConfig, Top, align_window,  # noqa: E402
                            window_reads, window_starts, word_address)
import gen_axc_cases  # noqa: E402

NR_128 = dict(symbol_log2=7, long_period=7, prefix_normal=9, prefix_long=73)


def fill(ring, first_word, count, mark_at=None):
    """Write words whose samples equal their ring sample index."""
    for word in range(first_word, first_word + count):
        samples = [4 * word + i for i in range(4)]
        mark = mark_at[1] if mark_at and mark_at[0] == word else None
        ring.data(samples, mark)


def stream(ring, first_word, count, mark_at=None):
    """Write words and read each as soon as it is written."""
    out = []
    for word in range(first_word, first_word + count):
        fill(ring, word, 1, mark_at)
        out += drain(ring)
    return out


def drain(ring, limit=100000):
    out = []
    while ring.ready() and limit:
        word = ring.read()
        if word is not None:
            out.append(word)
        limit -= 1
    return out


def windows_of(words):
    windows = []
    for word in words:
        if word.sos:
            windows.append([])
        windows[-1].extend(word.samples)
    return windows


# Window starts worked by hand
def test_starts_normal_and_long_prefix():
    config = RingConfig(**NR_128)
    assert window_starts(config, 0, 8) == [73, 210, 347, 484, 621, 758, 895, 1096]


def test_three_of_four_starts_inside_a_word():
    config = RingConfig(**NR_128)
    phases = [start % 4 for start in window_starts(config, 0, 4)]
    assert phases == [1, 2, 3, 0]


@pytest.mark.parametrize("advance, expected", [
    (1, [72, 209, 346, 483]),
    (2, [71, 208, 345, 482]),
    (3, [70, 207, 344, 481]),
])
def test_timing_advance(advance, expected):
    config = RingConfig(advance=advance, **NR_128)
    assert window_starts(config, 0, 4) == expected


def test_anchor_at_phase_one():
    config = RingConfig(advance=2, **NR_128)
    starts = window_starts(config, 41, 3)
    assert starts == [112, 249, 386]
    assert [len(window_reads(s, 128)) for s in starts] == [32, 33, 33]


def test_reset_defaults():
    config = RingConfig()
    assert config.symbol_length == 128
    assert window_starts(config, 0, 2) == [10, 147]


# Addresses and aligner
def test_word_address():
    config = RingConfig(base=64, size=64)
    assert word_address(config, 5) == (1, 65)
    assert word_address(config, 1030) == (2, 65)
    assert word_address(config, 255) == (3, 127)
    assert word_address(config, 256) == (0, 64)


def test_aligner_takes_one_extra_read():
    samples = list(range(1000))
    words = align_window(samples, 73, 128)
    assert len(words) == 32
    assert words[0] == [73, 74, 75, 76]
    assert words[31] == [197, 198, 199, 200]
    assert window_reads(73, 128) == list(range(18, 51))
    assert window_reads(72, 128) == list(range(18, 50))


# Ring behaviour
def test_ring_windows_from_phase_one_mark():
    ring = Ring(0, RingConfig(advance=2, **NR_128), enabled=True)
    windows = windows_of(stream(ring, 0, 95, mark_at=(10, 1)))
    assert windows[0] == list(range(112, 240))
    assert windows[1] == list(range(249, 377))
    assert ring.reads == 32 + 33


def test_every_window_matches_formula():
    config = RingConfig(advance=3, **NR_128)
    ring = Ring(5, config, enabled=True)
    windows = windows_of(stream(ring, 0, 700, mark_at=(3, 2)))
    starts = window_starts(config, 14, len(windows))
    assert len(windows) >= 18
    for start, window in zip(starts, windows[:-1]):
        assert window == list(range(start, start + 128))


def test_drift_step():
    config = RingConfig(**NR_128)
    ring = Ring(0, config, enabled=True)
    words = stream(ring, 0, 60, mark_at=(0, 0))
    assert [w[0] for w in windows_of(words)] == [73, 210]
    ring.slip()
    words += stream(ring, 60, 100)
    assert [w[0] for w in windows_of(words)][:4] == [73, 210, 346, 483]
    assert ring.drift == 1


def test_unanchored_ring_writes_but_issues_nothing():
    ring = Ring(0, RingConfig(), enabled=True)
    fill(ring, 0, 100)
    assert not ring.ready()
    assert ring.words_written == 100


def test_mark_on_unanchored_ring_anchors_at_once():
    ring = Ring(0, RingConfig(**NR_128), enabled=True)
    fill(ring, 0, 20)
    ring.loss()
    words = stream(ring, 20, 60, mark_at=(25, 3))
    assert ring.anchored and ring.anchor == 103
    assert windows_of(words)[0][0] == 176


def test_loss_cuts_and_unanchors():
    ring = Ring(0, RingConfig(**NR_128), enabled=True)
    words = stream(ring, 0, 30, mark_at=(0, 0))
    assert words and len(words) < 32
    ring.loss()
    fill(ring, 30, 100)
    assert drain(ring) == []
    assert ring.losses == 1


def test_pending_anchor_takes_over_at_threshold():
    config = RingConfig(**NR_128)
    ring = Ring(0, config, enabled=True)
    words = stream(ring, 0, 75, mark_at=(0, 0))
    words += stream(ring, 75, 200, mark_at=(75, 0))
    starts = [w[0] for w in windows_of(words)]
    assert starts[:5] == [73, 210, 373, 510, 647]


def test_whole_frame_moves_no_window():
    config = RingConfig(**NR_128)
    ring = Ring(0, config, enabled=True)
    words = stream(ring, 0, 255, mark_at=(0, 0))
    words += stream(ring, 255, 300, mark_at=(255, 3))
    starts = [w[0] for w in windows_of(words)]
    assert starts[:10] == window_starts(config, 0, 10)


def test_new_frame_counts_slips_since_mark():
    config = RingConfig(**NR_128)
    ring = Ring(0, config, enabled=True)
    words = stream(ring, 0, 60, mark_at=(0, 0))
    ring.slip()
    words += stream(ring, 60, 10, mark_at=(60, 0))
    ring.slip()
    ring.slip()
    words += stream(ring, 70, 200)
    starts = [w[0] for w in windows_of(words)]
    assert starts[:4] == [73, 210, 240 + 73 - 2, 240 + 73 + 128 + 9 - 2]
    assert ring.drift == 2


def test_prefix_change_applies_at_next_window():
    ring = Ring(0, RingConfig(**NR_128), enabled=True)
    words = stream(ring, 0, 60, mark_at=(0, 0))
    ring.set_config(prefix_normal=13, advance=1)
    words += stream(ring, 60, 200)
    starts = [w[0] for w in windows_of(words)]
    assert starts[:4] == [73, 210, 338 + 13 - 1, 338 + 141 + 13 - 1]


def test_period_change_counts_from_last_long_prefix():
    ring = Ring(0, RingConfig(long_period=2, prefix_normal=9, prefix_long=200), enabled=True)
    words = []
    word = 0
    while ring.windows_started < 3:
        words += stream(ring, word, 1, mark_at=(0, 0))
        word += 1
    ring.set_config(long_period=3)
    words += stream(ring, word, 400 - word)
    starts = [w[0] for w in windows_of(words)]
    assert starts[:6] == [200, 337, 665, 802, 939, 1267]


def test_overrun_stops_ring():
    config = RingConfig(base=0, size=8, **NR_128)
    ring = Ring(0, config, enabled=True)
    first = stream(ring, 0, 30, mark_at=(0, 0))
    assert first and first[0].sos
    fill(ring, 30, 60)
    assert ring.overruns == 1 and not ring.anchored
    assert drain(ring) == []


def test_overrun_threshold():
    config = RingConfig(base=0, size=8, symbol_log2=7, prefix_long=0, prefix_normal=0)
    ring = Ring(0, config, enabled=True)
    fill(ring, 0, 28, mark_at=(0, 0))
    assert ring.overruns == 0
    fill(ring, 28, 1)
    assert ring.overruns == 1


def test_disable_cuts_window():
    ring = Ring(0, RingConfig(**NR_128), enabled=True)
    stream(ring, 0, 40, mark_at=(0, 0))
    assert ring.window is not None
    ring.set_enable(False)
    fill(ring, 40, 20)
    assert not ring.ready() and not ring.anchored


def test_core_reset_clears_ring():
    ring = Ring(3, RingConfig(**NR_128), enabled=True)
    fill(ring, 0, 40, mark_at=(0, 0))
    ring.core_reset()
    assert not ring.enabled and not ring.anchored and ring.config == RingConfig()


def test_round_robin_between_rings():
    top = Top()
    for number in (2, 9):
        top.rings[number].set_enable(True)
        top.rings[number].set_config(prefix_long=0, advance=0)
        fill(top.rings[number], 0, 40, mark_at=(0, 0))
    tags = [top.cycle().ring for _ in range(6)]
    assert tags == [2, 9, 2, 9, 2, 9]


# Frame marks against the window plan
def run_marks(config, marks, words, size=64):
    """Stream words one at a time, marking the given samples, and return the ring and its windows."""
    ring = Ring(0, replace(config, size=size), enabled=True)
    marked = {mark // 4: (mark // 4, mark % 4) for mark in marks}
    out = []
    for word in range(words):
        out += stream(ring, word, 1, mark_at=marked.get(word))
    return ring, windows_of(out)


def assert_whole_windows(windows, length):
    for window in windows[:-1]:
        assert window == list(range(window[0], window[0] + length))


RESET_V7 = RingConfig(advance=7)
RESET_V9 = RingConfig(advance=9)
FRAME_V7 = window_starts(RESET_V7, 0, 7)


def test_mark_after_plan_reaches_its_window():
    _, windows = run_marks(RESET_V9, [0, 134, 408], 200)
    starts = [w[0] for w in windows]
    assert starts[:5] == [1, 135, 272, 409, 546]
    assert_whole_windows(windows, 128)


def test_mark_just_after_symbol_start_takes_that_symbol():
    _, windows = run_marks(RESET_V7, [0, 963], 360)
    starts = [w[0] for w in windows]
    assert FRAME_V7 == [3, 140, 277, 414, 551, 688, 825]
    assert starts[:10] == FRAME_V7 + window_starts(RESET_V7, 963, 3)
    assert_whole_windows(windows, 128)


@pytest.mark.parametrize("mark, following", [
    (990, [993, 1130]),
    (993, [996, 1133]),
    (994, [963, 997]),
])
def test_hold_sample_bounds_the_marks_of_a_window(mark, following):
    # Symbol 7 starts at 960 and its window at 963: marks up to 963 + 32 - 9 + 7 = 993 apply to it
    _, windows = run_marks(RESET_V7, [0, mark], 400)
    assert [w[0] for w in windows][7:9] == following


def test_first_read_waits_for_hold_word():
    # The window at 963 waits for sample 993, in word 248
    ring, _ = run_marks(RESET_V7, [0], 248)
    assert ring.window["start"] == 963 and ring.window["next_read"] == 240
    stream(ring, 248, 1)
    assert ring.window["next_read"] > 240


@pytest.mark.parametrize("marks, anchor", [
    ([0, 900, 930], 930),
    ([0, 970, 1000], 1000),
])
def test_later_mark_replaces_one_not_reached(marks, anchor):
    _, windows = run_marks(RESET_V7, marks, 400)
    assert [w[0] for w in windows][:9] == FRAME_V7 + window_starts(RESET_V7, anchor, 2)


def test_whole_periods_move_no_window():
    config = RingConfig(symbol_log2=7, long_period=3, prefix_normal=9, prefix_long=20, advance=4)
    frame = 20 + 2 * 9 + 3 * 128
    _, windows = run_marks(config, [0, 2 * frame], 400)
    assert [w[0] for w in windows][:9] == window_starts(config, 0, 9)


NR_4096 = RingConfig(symbol_log2=12, long_period=2, prefix_normal=60, prefix_long=103, advance=16)


@pytest.mark.parametrize("period, change_at, new_period, expected", [
    (2, 1, 30, 8355 + 60 - 16),
    (3, 3, 1, 12511 + 4199 + 103 - 16),
])
def test_period_change_while_reading(period, change_at, new_period, expected):
    ring = Ring(12, replace(NR_4096, long_period=period, size=256), enabled=True)
    words = []
    word = 0
    changed = False
    while len([w for w in words if w.sos]) < change_at + 2:
        words += stream(ring, word, 1, mark_at=(0, 0))
        word += 1
        if not changed and len([w for w in words if w.sos]) == change_at + 1:
            ring.set_config(long_period=new_period)
            changed = True
    starts = [w[0] for w in windows_of(words)]
    assert starts[change_at + 1] == expected


@pytest.mark.parametrize("phase", [0, 1, 2, 3])
def test_ring_of_least_size_keeps_its_windows(phase):
    rows = -(-(FRAME_REACH - 9 + 7 + 32) // 16)
    assert rows == 4
    ring, windows = run_marks(RESET_V7, [phase], 700, size=rows)
    assert ring.overruns == 0 and len(windows) >= 20


def test_small_ring_overruns_in_hold():
    ring, _ = run_marks(RESET_V7, [0], 40, size=3)
    assert ring.overruns == 1 and not ring.anchored


@pytest.mark.parametrize("normal, long, advance", [(100, 120, 0), (288, 352, 0), (288, 352, 288), (9, 10, 9)])
def test_two_rows_and_the_wait_keep_windows(normal, long, advance):
    config = RingConfig(symbol_log2=7, prefix_normal=normal, prefix_long=long, advance=advance)
    rows = max(2, -(-(64 - normal + advance) // 16))
    for phase in range(4):
        ring, windows = run_marks(config, [phase], 1500, size=rows)
        assert ring.overruns == 0 and len(windows) >= 10


# Four carrier rings of one antenna share its 256 rows: each keeps its
# windows in 64 rows at S = 4,096, whatever the advance
NR_4096_FOUR = RingConfig(symbol_log2=12, long_period=14, prefix_normal=288, prefix_long=352)


@pytest.mark.parametrize("advance", [0, 96, 192, 288])
def test_ring_of_64_rows_keeps_windows_of_4096(advance):
    config = replace(NR_4096_FOUR, advance=advance)
    ring, windows = run_marks(config, [5], 3 * 1150, size=64)
    assert ring.overruns == 0 and len(windows) >= 3
    assert_whole_windows(windows, 4096)


# A waiting mark that moves a window earlier: the wait counts from the
# window's new start (S = 1,024, P 9 and 10, period 7, V = 6). Symbol 6 has
# its window at 6,202 to 7,225; the mark on 6,886 makes symbol 7's window
# (7,236) window 0 of the new frame, at 6,890.
RESET_1024_V6 = RingConfig(symbol_log2=10, advance=6)


def test_moved_window_waits_from_its_new_start():
    ring, windows = run_marks(RESET_1024_V6, [0, 6886], 2400, size=24)
    starts = [w[0] for w in windows]
    assert starts[6:9] == [6202, 6890, 6890 + 1024 + 9]
    assert ring.overruns == 0
    assert_whole_windows(windows, 1024)


def test_moved_window_hold_follows_its_start():
    ring, _ = run_marks(RESET_1024_V6, [0, 6886], 1807)
    window = ring.window
    assert window["start"] == 6890
    assert window["hold"] == 6890 + FRAME_REACH - 9 + 6


# A window planned again for a mark waits for the hold sample of its new
# start, so a second mark before that sample replaces the first
def test_replanned_window_takes_a_later_mark():
    _, windows = run_marks(RESET_V7, [0, 990, 1020], 400)
    assert [w[0] for w in windows][:9] == FRAME_V7 + window_starts(RESET_V7, 1020, 2)


# Vectors
def test_vectors_match_model(tmp_path):
    gen_axc_cases.main(tmp_path)
    for name, *settings in gen_axc_cases.CONFIGURATIONS:
        committed = (ROOT / "tests" / "cases" / "axc" / f"windows_{name}.hex").read_text()
        fresh = (tmp_path / f"windows_{name}.hex").read_text()
        assert committed == fresh, name
        assert committed.splitlines()[0] == gen_axc_cases.HEADER
