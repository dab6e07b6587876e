#!/usr/bin/env python3
"""Quick self-checks of the reference model against plain loops over the interface rules."""

import filecmp
import subprocess
import sys
import tempfile
import traceback
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))

import codes  # noqa: E402
import srch_model as model  # noqa: E402
from downlink import Cell, Path as RadioPath, burst, phase_gain  # noqa: E402
from make_cases import (  # noqa: E402
    CASES, ENTRY_B, TABLE, WINDOW_GROUP, WINDOW_SLOTS, job, register_write, table_load, table_write, window_cell,
)

RANDOM = np.random.Generator(np.random.PCG64(7))


def random_samples(count):
    return (RANDOM.integers(-8, 8, count).astype(np.int32),
            RANDOM.integers(-8, 8, count).astype(np.int32))


# plain reference loops
def loop_step1_energy(in_phase, quadrature, n, shift):
    ci = sum(int(codes.PSC[i]) * int(in_phase[n + 2 * i]) for i in range(256))
    cq = sum(int(codes.PSC[i]) * int(quadrature[n + 2 * i]) for i in range(256))
    return min((ci * ci + cq * cq) >> shift, 65535)


def loop_peak_list(profile, floor=0):
    entries = []
    size = len(profile)
    for t in range(size):
        value = profile[t]
        if value < profile[(t - 1) % size] or value < profile[(t + 1) % size] or value < floor:
            continue
        place = len(entries)
        for index, (_, energy) in enumerate(entries):
            if energy < value:
                place = index
                break
        entries.insert(place, (t, value))
        del entries[8:]
    return [t for t, _ in entries]


def loop_step2_energy(in_phase, quadrature, slot, code, position):
    si = sq = 0
    for q in range(16):
        bi = bq = 0
        for i in range(16 * q, 16 * q + 16):
            sample = position + 5120 * slot + 2 * i
            bi += int(codes.Z[i]) * int(in_phase[sample])
            bq += int(codes.Z[i]) * int(quadrature[sample])
        sign = -1 if bin(code & q).count("1") % 2 else 1
        si += sign * bi
        sq += sign * bq
    return si * si + sq * sq


def loop_step3_energy(in_phase, quadrature, number, start, phase, coherent, periods, hypothesis,
                      hypotheses, shift):
    si, sq = codes.scrambling_code(number)
    width = 1 if coherent == 512 else 2
    total = 0
    for period in range(periods):
        real = imaginary = 0
        for c in range(period * coherent, (period + 1) * coherent):
            index = phase + hypothesis // 2 + c
            chip = index % 38400
            sample = start + 2 * (index - phase) + hypothesis - hypotheses // 2
            i, q = int(in_phase[sample]), int(quadrature[sample])
            real += i * int(si[chip]) + q * int(sq[chip])
            imaginary += q * int(si[chip]) - i * int(sq[chip])
        values = []
        for value in (real, imaginary):
            value = (value + (1 << (width - 1))) >> width
            values.append(max(-4096, min(4095, value)))
        total += (values[0] ** 2 + values[1] ** 2) >> shift
    return total


def loop_gold(number, count):
    x = 1
    y = (1 << 18) - 1
    xs, ys = [], []
    for _ in range(131072 + number + count):
        xs.append(x & 1)
        ys.append(y & 1)
        x = (x >> 1) | ((((x >> 7) ^ x) & 1) << 17)
        y = (y >> 1) | ((((y >> 10) ^ (y >> 7) ^ (y >> 5) ^ y) & 1) << 17)
    real = [xs[i + number] ^ ys[i] for i in range(count)]
    imaginary = [xs[i + 131072 + number] ^ ys[i + 131072] for i in range(count)]
    return [1 - 2 * v for v in real], [1 - 2 * v for v in imaginary]


def comma_free_faults(table):
    """Faults of a group table: repeated shifts, short windows that clash, low distance."""
    faults = []
    words = [list(word) for word in table]
    shifts = {}
    for group, word in enumerate(words):
        for t in range(15):
            key = tuple(word[t:] + word[:t])
            if key in shifts:
                faults.append(f"group {group} shift {t} equals {shifts[key]}")
            shifts[key] = (group, t)
    keys = list(shifts)
    windows = set()
    for key in keys:
        if key[:3] in windows:
            faults.append(f"three-slot window {key[:3]} is not unique")
        windows.add(key[:3])
    for first in range(len(keys)):
        for second in range(first + 1, len(keys)):
            distance = sum(a != b for a, b in zip(keys[first], keys[second]))
            if distance < 13:
                faults.append("distance below 13")
                return faults
    return faults


# checks
def test_psc_and_ssc():
    assert np.all(np.abs(codes.PSC) == 1)
    assert int(codes.PSC @ codes.PSC) == 256
    for a in range(16):
        for b in range(16):
            assert int(codes.ssc(a) @ codes.ssc(b)) == (256 if a == b else 0)


def test_gold_code():
    for number in (0, 16, 8176):
        real, imaginary = codes.scrambling_code(number)
        loop_real, loop_imaginary = loop_gold(number, 200)
        assert list(real[:200]) == loop_real
        assert list(imaginary[:200]) == loop_imaginary
    x, y = codes._gold_sequences()
    assert int(x.sum()) == 131072 and int(y.sum()) == 131072


def test_group_table():
    table = codes.comma_free_table()
    assert table.shape == (64, 15) and table.min() >= 0 and table.max() <= 15
    assert comma_free_faults(table) == []
    bank1 = codes.permuted_table(table)
    assert sorted(map(tuple, bank1)) == sorted(map(tuple, table))
    assert not np.array_equal(bank1, table)


def test_table_check_rejects_bad_table():
    table = codes.comma_free_table().copy()
    table[5] = np.roll(table[9], 4)
    assert comma_free_faults(table)


def test_beat_packing():
    in_phase = np.array([-8, 7, 0, -1, 1, 3, -5, 2] * 2)
    quadrature = np.array([7, -8, -1, 0, 2, -3, 5, -2] * 2)
    beats = model.pack_samples(in_phase, quadrature)
    assert int(beats[0]) & 0xFF == 0x78
    assert (int(beats[0]) >> 8) & 0xFF == 0x87
    back_i, back_q = model.unpack_beats(beats)
    assert list(back_i) == list(in_phase) and list(back_q) == list(quadrature)
    try:
        model.pack_samples(np.full(8, 8), np.zeros(8, dtype=int))
    except ValueError:
        return
    raise AssertionError("a sample of 8 was packed")


def test_step1_energy():
    in_phase, quadrature = random_samples(2 * 5120 + 512)
    in_phase[1000 + 2 * np.arange(256)] = 7 * codes.PSC
    energy = model.step1_energy(in_phase, quadrature, 2, 4)
    for n in (0, 1, 999, 1000, 1001, 5119, 10239):
        assert energy[n] == loop_step1_energy(in_phase, quadrature, n, 4), n
    assert energy[1000] == 65535


def test_peak_list_ties():
    for trial in range(20):
        profile = RANDOM.integers(0, 4, 200)
        profile[:3] = 3
        assert list(model.peak_order(profile)) == loop_peak_list(list(profile)), trial
    flat = np.full(5120, 9)
    assert list(model.peak_order(flat)) == list(range(8))


def test_peak_list_floor():
    for trial in range(40):
        profile = RANDOM.integers(0, 12, 300)
        floor = int(profile[RANDOM.integers(0, 300)]) + int(RANDOM.integers(0, 2))
        wanted = loop_peak_list(list(profile), floor)
        assert list(model.peak_order(profile, floor)) == wanted, trial
        assert all(profile[t] >= floor for t in wanted), trial
        assert len(model.peak_order(profile, 0)) > 0, trial
    profile = np.array([5, 9, 5, 7, 7, 3, 8, 2])
    assert list(model.peak_order(profile, 7)) == [1, 6, 3, 4]
    assert list(model.peak_order(profile, 8)) == [1, 6]
    assert list(model.peak_order(profile, 10)) == []
    # a list that ignores the floor is told apart
    assert loop_peak_list(list(profile), 8) != loop_peak_list(list(profile))


def test_best_and_second():
    values = np.array([[3, 7, 1], [7, 2, 7]])
    assert model.best_and_second(values) == (1, 7, 7)
    assert model.best_and_second(np.array([[5, 1], [2, 3]])) == (0, 5, 3)


def test_step2_energy_and_decoder():
    slots, position = 3, 4000
    in_phase, quadrature = random_samples(slots * 5120 + 512)
    energy = model.step2_energy(in_phase, quadrature, slots, position)
    for slot, code in ((0, 0), (1, 5), (2, 15)):
        assert energy[slot, code] == loop_step2_energy(in_phase, quadrature, slot, code, position)
    table = codes.comma_free_table()
    metrics = model.decoder_metrics(energy, table)
    for group, shift in ((0, 0), (17, 4), (63, 14)):
        wanted = sum(energy[j, table[group, (j + shift) % 15]] for j in range(slots))
        assert metrics[group, shift] == wanted


def test_step3_energy():
    hypotheses, coherent, periods, slots = 8, 512, 2, 1
    in_phase, quadrature = random_samples(slots * 5120 + 512)
    start, phase, group = 300, 2560 * 14 + 1000, 3
    energy, _, _ = model.step3_energy(in_phase, quadrature, group, start, phase, coherent, periods,
                                      hypotheses, 2)
    totals = energy.sum(axis=2)
    for code, hypothesis in ((0, 0), (5, 3), (7, 7)):
        wanted = loop_step3_energy(in_phase, quadrature, codes.primary_code_number(group, code),
                                   start, phase, coherent, periods, hypothesis, hypotheses, 2)
        assert totals[code, hypothesis] == wanted, (code, hypothesis)


def test_step3_code_wraps_at_frame_end():
    in_phase, quadrature = random_samples(5120 + 512)
    phase = 38400 - 100
    energy, _, _ = model.step3_energy(in_phase, quadrature, 0, 100, phase, 512, 1, 8, 0)
    wanted = loop_step3_energy(in_phase, quadrature, 0, 100, phase, 512, 1, 6, 8, 0)
    assert energy[0, 6, 0] == wanted


def running_code(number):
    """Scrambling code chips from generators that run on past chip 38,399 instead of restarting."""
    x, y = codes._gold_sequences()
    index = np.arange(codes.GOLD_PERIOD)
    shifted = (index + 131072) % codes.GOLD_PERIOD
    real = x[(index + number) % codes.GOLD_PERIOD] ^ y[index]
    imaginary = x[(shifted + number) % codes.GOLD_PERIOD] ^ y[shifted]
    return (1 - 2 * real.astype(np.int8)), (1 - 2 * imaginary.astype(np.int8))


def test_step3_code_restarts_in_window():
    # Frame slot 0 at burst slot 2 and p = 1,000 put the window at b = 0 with phase
    # 2,560 x 13 = 33,280, so chips 5,120 to 10,239 of the 10,240-chip window lie
    # after the frame end.
    hypotheses, position, first_slot = 8, 1000, 2
    cell = Cell(group=22, code=5, frame_start=first_slot * 5120 + position, pilot=1.0,
                paths=[RadioPath(0, phase_gain(2.0, 35))])
    in_phase, quadrature = burst([cell], TABLE, 15 * 5120 + 512, 1.5, 11)
    beats = model.pack_samples(in_phase, quadrature)

    def step3_job():
        searcher = model.Searcher(hypotheses)
        searcher.peaks = [(position, 0)]
        searcher.group = cell.group
        searcher.frame_slot = first_slot
        results = searcher.run(job(2, 4, 15, long=True, periods=10), [beats], [(0, 15 * 640 + 64)])
        return searcher.jobs[0], results

    trace, results = step3_job()
    assert (trace["window_slot"], trace["code_phase"]) == (0, 33280), (trace["window_slot"], trace["code_phase"])
    assert (trace["code"], trace["hypothesis"]) == (cell.code, hypotheses // 2), (trace["code"], trace["hypothesis"])
    best = results[2][1]

    saved = model.FRAME_CHIPS, model.scrambling_code
    model.FRAME_CHIPS, model.scrambling_code = codes.GOLD_PERIOD, running_code
    try:
        _, running_results = step3_job()
    finally:
        model.FRAME_CHIPS, model.scrambling_code = saved
    running_best = running_results[2][1]
    ratio = best / max(running_best, 1)
    print(f"     best energy {best} with the restart, {running_best} without (ratio {ratio:.2f})")
    assert ratio > 1.5, f"the restart gains only a factor {ratio:.2f}"


def test_window_rule():
    hypotheses, slots = 16, 2
    last = slots * 5120 + 511
    chips = 2048
    position = last - 2 * chips - 3 * hypotheses // 2 + 5
    assert model.window_slot(position, slots, chips, hypotheses) == 0
    assert model.window_slot(position + 1, slots, chips, hypotheses) is None
    assert model.window_slot(7, slots, chips, hypotheses) == 1
    assert model.window_slot(8, slots, chips, hypotheses) == 0
    assert model.window_slot(0, 1, 1024 * 15, hypotheses) is None


def test_bad_commands():
    searcher = model.Searcher()
    commands = ([(1, 0x40000000)]
                + [(0, 0x20000001), (0, 9), (1, 0)]
                + [(1, 0x20000001)]
                + register_write(0x03, 1)
                + [(0, 0x17000000 | (1 << 11) | 1), (1, 0)]
                + job(6, 0, 1)
                + register_write(0x01, 0x25))
    results = searcher.run(commands, [], [])
    assert [word for _, word in results] == [0xF0000001] * 4 + [0xF7000001, 0xF6000001], \
        [hex(word) for _, word in results]
    assert all(last == 1 for last, _ in results)
    assert searcher.step1_shift == 4 and searcher.step3_shift == 5


def test_floor_register():
    searcher = model.Searcher()
    assert searcher.step1_floor == 0
    results = searcher.run([(0, 0x20000002), (1, 0xBEEF1234)] + register_write(0x03, 7), [], [])
    assert results == [(1, 0xF0000001)], [hex(word) for _, word in results]
    assert searcher.step1_floor == 0x1234
    searcher.run([(0, 0x20000102), (1, 5)], [], [])
    assert searcher.step1_floor == 5
    searcher.reset()
    assert searcher.step1_floor == 0


def test_no_peak_error():
    # Floor 65,535 on random samples: every step-1 list is empty
    bursts = [model.pack_samples(*random_samples(5120 + 512)) for _ in range(2)]
    table = codes.comma_free_table()
    setup = table_load(0, table) + register_write(0x02, 0xFFFF)

    # the last pass comes from the second burst
    def run(commands, count, searcher_class=model.Searcher):
        searcher = searcher_class()
        results = searcher.run(setup + commands, bursts, [(0, 704)] * (count - 1) + [(1, 704)])
        return searcher, [word for _, word in results]

    failing = job(2, 7, 1, dual=True, periods=1) + register_write(0x02, 0) + job(3, 1, 1)
    searcher, words = run(failing, 7)
    assert words[0] == 0x12000000 and words[2:10] == [0] * 8, [hex(word) for word in words[:10]]
    assert words[10] == 0xF2000025, hex(words[10])
    assert searcher.jobs[0]["dropped"] == [2, 3, 4, 5] and searcher.jobs[1]["passes"] == [6]
    assert searcher.jobs[1].get("error") is None and words[11] == 0x13000008

    searcher, words = run(job(4, 5, 1, periods=1), 2)
    assert words[10] == 0xF4000035 and searcher.jobs[0]["dropped"] == [1], hex(words[10])

    # without step 1 an invalid entry still gives position 0
    searcher, words = run(job(5, 2, 1, peak=3), 1)
    assert searcher.jobs[0]["position"] == 0 and words[0] == 0x25000000

    # a job that keeps its passes gives other packets
    assert run(failing, 7, SearcherWithoutDrop)[1] != words


def test_table_write_layout():
    searcher = model.Searcher()
    symbols = list(range(1, 16))
    words = table_write(1, 42, symbols)
    assert words[0][1] == 0x3000006A
    assert words[1][1] == 0x87654321
    assert words[2][1] == 0x0FEDCBA9
    searcher.run(words, [], [])
    assert list(searcher.table[1, 42]) == symbols


def test_short_pass_and_packets():
    in_phase, quadrature = random_samples(5120 + 512)
    in_phase[600 + 2 * np.arange(256)] = 3 * codes.PSC
    beats = model.pack_samples(in_phase, quadrature)
    searcher = model.Searcher()
    results = searcher.run(job(3, 1, 1) + job(4, 1, 1), [beats], [(0, 703), (0, 704)])
    assert results[0] == (1, 0xF3000012)
    header, count = results[1][1], results[2][1]
    assert header >> 24 == 0x14 and header & 15 == 8
    assert count == 1280
    assert [last for last, _ in results[1:]] == [0] * 9 + [1]
    first = results[3][1]
    assert first >> 31 == 1 and (first >> 16) & 0x1FFF == 600


class SearcherWithoutDrop(model.Searcher):
    def drop_passes(self, count):
        pass


def test_error_jobs_drop_their_passes():
    # case: failing job, the passes it drops, next job, the pass that job takes
    named = {"window_error": (0, [0, 1], 1, [2]),
             "errors": (3, [1, 2, 3], 4, [4])}
    for name, (failing, dropped, following, taken) in named.items():
        bursts, commands, passes, _, _ = CASES[name](8)
        searcher = model.Searcher(8)
        results = searcher.run(commands, bursts, passes)
        assert searcher.jobs[failing]["dropped"] == dropped, (name, searcher.jobs[failing]["dropped"])
        assert searcher.jobs[following]["passes"] == taken, (name, searcher.jobs[following]["passes"])
        assert searcher.next_pass == len(passes), (name, searcher.next_pass)
        assert all(passes[index][0] == 1 for index in dropped), name
        assert all(passes[index][0] == 0 for index in taken), name

        keeping = SearcherWithoutDrop(8)
        assert keeping.run(commands, bursts, passes) != results, f"{name}: dropping changes no packet"


def test_noise_case_drops_after_error_5():
    bursts, commands, passes, _, _ = CASES["noise"](8)
    inputs = [bursts[entry[0]][entry[2] if len(entry) == 3 else 0:] for entry in passes]
    numbered = [(number, entry[1]) for number, entry in enumerate(passes)]
    searcher = model.Searcher(8)
    results = searcher.run(commands, inputs, numbered)
    failing = searcher.jobs[2]
    assert (failing["error"], failing["error_step"], failing["dropped"]) == (5, 2, [7, 8, 9, 10]), failing["dropped"]
    assert searcher.jobs[3]["passes"] == [11] and searcher.next_pass == len(passes)
    keeping = SearcherWithoutDrop(8)
    try:
        kept = keeping.run(commands, inputs, numbered)
    except ValueError:
        return
    assert kept != results, "dropping changes no packet"


def test_table_used_before_loading():
    in_phase, quadrature = random_samples(5120 + 512)
    beats = model.pack_samples(in_phase, quadrature)
    searcher = model.Searcher()
    searcher.run(table_load(0, codes.comma_free_table()), [], [])
    try:
        searcher.run(job(1, 2, 1, bank=1), [beats], [(0, 704)])
    except ValueError:
        return
    raise AssertionError("a job ran on an unloaded bank")


def window_groups(results):
    """Group word and best metric of every group packet."""
    words = [word for _, word in results]
    return [(words[index + 1], words[index + 2]) for index, word in enumerate(words) if word >> 28 == 2]


def test_table_writes_in_command_order():
    # A job decodes the table as it stood at its job word, so a write behind the job word
    # reaches only the jobs after it.
    _, bursts = window_cell(1201)
    full = (0, model.pass_beats(WINDOW_SLOTS))
    write = table_write(0, WINDOW_GROUP, ENTRY_B)
    behind = model.Searcher().run(table_load(0, TABLE) + job(1, 2, WINDOW_SLOTS) + write + job(2, 2, WINDOW_SLOTS),
                                  bursts, [full] * 2)
    ahead = model.Searcher().run(table_load(0, TABLE) + write + job(1, 2, WINDOW_SLOTS) + job(2, 2, WINDOW_SLOTS),
                                 bursts, [full] * 2)
    behind, ahead = window_groups(behind), window_groups(ahead)
    assert behind[0] != ahead[0] and behind[1] == ahead[0] == ahead[1], (behind, ahead)
    assert behind[0][0] & 63 == WINDOW_GROUP


def test_resets_in_a_pass():
    _, bursts = window_cell(1201)
    full = (0, model.pass_beats(WINDOW_SLOTS))
    load = table_load(0, TABLE)
    packets = 64
    commands = (load + register_write(0x00, 6) + job(1, 3, WINDOW_SLOTS)
                + table_write(0, WINDOW_GROUP, ENTRY_B) + job(2, 2, WINDOW_SLOTS))
    plain = window_groups(model.Searcher().run(load + job(2, 2, WINDOW_SLOTS), bursts, [full]))

    # rst_smem_n: error 4 in step 1, nothing dropped, the write behind the job still taken
    searcher = model.Searcher()
    results = searcher.run(commands, bursts, [full] * 2, cuts={0: ("smem", 1)})
    assert results[0] == (1, 0xF1000014), hex(results[0][1])
    assert searcher.next_pass == 2 and searcher.jobs[0]["dropped"] == []
    assert window_groups(results)[0] != plain[0]
    assert searcher.packet_results[packets + 1:] == [(0, 1), (1, 0), (1, 1)], searcher.packet_results

    # rst_srch_n: the job and the write behind it are dropped, the registers and peak list
    # return to reset, the table stays
    searcher = model.Searcher()
    results = searcher.run(commands, bursts, [full] * 2, cuts={0: ("srch", packets + 3)})
    assert window_groups(results) == plain and len(results) == 4, results
    assert searcher.step1_shift == 4 and searcher.peaks == [] and searcher.table_loaded[0].all()
    assert searcher.packet_results[packets + 1:] == [(0, 0), (0, 0), (0, 1)], searcher.packet_results


def test_cases_are_current():
    cases = ROOT / "tests" / "cases"
    assert cases.is_dir(), "tests/cases is missing"
    with tempfile.TemporaryDirectory(dir=ROOT / "build" if (ROOT / "build").is_dir() else None) as out:
        subprocess.run([sys.executable, str(ROOT / "model" / "make_cases.py"), "--out", out],
                       check=True, capture_output=True)
        comparison = filecmp.dircmp(out, cases)
        names = sorted(set(comparison.left_list) | set(comparison.right_list))
        assert names == sorted(comparison.common_dirs), f"case folders differ: {names}"
        for name in names:
            files = sorted(p.name for p in (Path(out) / name).iterdir())
            match, mismatch, errors = filecmp.cmpfiles(Path(out) / name, cases / name, files, shallow=False)
            assert not mismatch and not errors, f"{name}: {mismatch + errors} differ"


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    selected = sys.argv[1:]
    passed = failed = 0
    for name, function in tests:
        if selected and name not in selected:
            continue
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
