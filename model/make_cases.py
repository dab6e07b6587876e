#!/usr/bin/env python3
"""Write the testbench cases to tests/cases/ from fixed seeds."""

import argparse
import sys
from pathlib import Path as FilePath

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(FilePath(__file__).resolve().parent))

from codes import comma_free_table, permuted_table  # noqa: E402
from downlink import Cell, Path, burst, phase_gain  # noqa: E402
from srch_model import (  # noqa: E402
    SLOT_SAMPLES, TAIL_SAMPLES, Searcher, pack_samples, pass_beats, unpack_beats,
)

ROOT = FilePath(__file__).resolve().parent.parent
GENERATOR = "model/make_cases.py"
END_MARKER_WORD = 0xFFFFFFFFF
END_MARKER_PASS = 0xFFFFFFFF
LIMITS = {"beats": 15 * 640 + 64, "commands": 1024, "expected": 256, "passes": 48, "schedule": 16}
START_BEATS = 64

TABLE = comma_free_table()
TABLE_BANK1 = permuted_table(TABLE)


# command words
def job(tag, steps, slots, dual=False, peak=0, bank=0, long=False, periods=0):
    word = ((1 << 28) | (tag << 24) | (periods << 20) | (int(long) << 19) | (bank << 18)
            | (peak << 15) | (slots << 11) | (int(dual) << 10) | steps)
    return [(1, word)]


def register_write(address, value):
    return [(0, (2 << 28) | address), (1, value)]


def table_write(bank, group, symbols):
    low = sum(int(symbols[i]) << (4 * i) for i in range(8))
    high = sum(int(symbols[8 + i]) << (4 * i) for i in range(7))
    return [(0, (3 << 28) | (bank << 6) | group), (0, low), (1, high)]


def table_load(bank, table):
    words = []
    for group in range(64):
        words += table_write(bank, group, table[group])
    return words


class Commands:
    """A command list that counts its packets, so that a schedule can name them."""

    def __init__(self):
        self.words = []
        self.packets = 0

    def add(self, words):
        first = self.packets
        self.words += words
        self.packets += sum(last for last, _ in words)
        return first


# Schedule of a case (schedule.hex), read by the testbench. A step first offers the command
# packets up to, not including, its packet, then waits for its event and acts. RESULT and OFFER
# name a result packet as (command packet, packet of its results), which build() numbers.
SEND, HOLD, SMEM_CUT, SRCH_CUT = 1, 2, 3, 4
BEAT, TLAST, RESULT, OFFER = 1, 2, 3, 4
END_MARKER_STEP = (1 << 64) - 1


def step(action, event, packet, reference, value=0, cut=0):
    return {"action": action, "event": event, "packet": packet, "reference": reference,
            "value": value, "cut": cut}


# bursts
def make_burst(cells, slots, sigma, seed):
    in_phase, quadrature = burst(cells, TABLE, slots * SLOT_SAMPLES + TAIL_SAMPLES, sigma, seed)
    return pack_samples(in_phase, quadrature)


def frame_slot_of(cell, path=0):
    return cell.timing(path) // SLOT_SAMPLES % 15


def slot_timing(cell, path=0):
    return cell.timing(path) % SLOT_SAMPLES


# checks on the model's own results
def check(condition, case, message):
    if not condition:
        raise AssertionError(f"{case}: {message}")


def check_step1(case, trace, cell, path=0):
    positions = [position for position, _ in trace["peaks"]]
    timing = slot_timing(cell, path)
    check(timing in positions, case, f"slot timing {timing} not in the peak list {positions}")


def check_step2(case, trace, cell, path=0, group=None):
    group = cell.group if group is None else group
    found = (trace["group"], trace["frame_slot"])
    wanted = (group, frame_slot_of(cell, path))
    check(found == wanted, case, f"step 2 found group and slot {found}, the burst has {wanted}")


def check_step3(case, trace, cell, hypotheses, path=0):
    hypothesis = hypotheses // 2 + slot_timing(cell, path) - trace["position"]
    found = (trace["code"], trace["hypothesis"])
    wanted = (cell.code, hypothesis)
    check(found == wanted, case, f"step 3 found code and hypothesis {found}, the burst has {wanted}")


# cases
def workload(hypotheses):
    seed = 101
    random = np.random.Generator(np.random.PCG64(seed))
    gains = [[phase_gain(m, random.uniform(0, 360)) for m in magnitudes]
             for magnitudes in ([1.0, 0.55], [0.85, 0.6])]
    bursts = []
    for antenna in range(2):
        serving = Cell(group=37, code=5, frame_start=1 * SLOT_SAMPLES + 1234, data=0.5,
                       paths=[Path(0, gains[antenna][0]), Path(7, gains[antenna][1])])
        neighbour = Cell(group=12, code=2, frame_start=41234, primary_sync=0.2,
                         secondary_sync=0.2, pilot=0.3, data=0.3,
                         paths=[Path(0, phase_gain(1.0, 40 + 90 * antenna))])
        bursts.append(make_burst([serving, neighbour], 15, 1.2, seed + 1 + antenna))

    commands = table_load(0, TABLE) + job(1, 7, 15, dual=True, periods=6)
    passes = [(0, pass_beats(15)), (1, pass_beats(15))] * 3

    def verify(jobs):
        check_step1("workload", jobs[0], serving)
        check(jobs[0]["peaks"][0][0] == slot_timing(serving), "workload", "the serving cell is not entry 0")
        check_step2("workload", jobs[0], serving)
        check_step3("workload", jobs[0], serving, hypotheses)

    about = ("15 slots, two antennas, steps 1 to 3 on bank 0, N_coh 512, M 6. One cell of group 37, "
             "code 5, with two paths seven half chips apart, a weaker cell of group 12 and noise. "
             "Burst slot 0 is frame slot 14, so the step-3 window of 3,072 chips runs over the "
             "frame end and the generators must restart the code.")
    return bursts, commands, passes, verify, about


def step1(hypotheses):
    seed = 201
    cell = Cell(group=5, code=3, frame_start=11 * SLOT_SAMPLES + 4321,
                paths=[Path(0, phase_gain(1.0, 75))], data=0.4)
    # weaker cells whose slot timings fall in the other two profile macros' ranges
    others = [Cell(group=17, code=1, frame_start=2 * SLOT_SAMPLES + 901, primary_sync=0.35,
                   paths=[Path(0, phase_gain(0.8, 15))]),
              Cell(group=40, code=6, frame_start=7 * SLOT_SAMPLES + 2603, primary_sync=0.45,
                   paths=[Path(0, phase_gain(0.8, 190))])]
    early = Cell(group=22, code=2, frame_start=4 * SLOT_SAMPLES + 6, primary_sync=0.5,
                 paths=[Path(0, phase_gain(1.0, 300))])
    bursts = [make_burst([cell] + others, 2, 1.0, seed), make_burst([early], 2, 1.0, seed + 1)]

    # The 3 extra beats put the next passes off the FIFO's 4-beat grid.
    commands = (job(2, 1, 2) + job(3, 1, 1) + job(4, 1, 1)
                + register_write(0x00, 15) + job(5, 1, 1))
    passes = [(0, pass_beats(2)), (0, pass_beats(1) + 3), (1, pass_beats(1)), (1, pass_beats(1))]

    def verify(jobs):
        check_step1("step1", jobs[0], cell)
        check(jobs[0]["peaks"][0][0] == slot_timing(cell), "step1", "the cell is not entry 0")
        for other in others:
            check_step1("step1", jobs[0], other)
        check(jobs[2]["peaks"][0][0] == slot_timing(early), "step1", "the early cell is not entry 0")
        beats = bursts[1].copy()
        beats[1] = beats[17]
        wrong = Searcher(hypotheses)
        wrong.run(job(4, 1, 1), [bursts[0], beats], passes[2:3])
        check(wrong.jobs[0]["peaks"] != jobs[2]["peaks"], "step1",
              "beat 17 in place of beat 1 gives the same peaks")
        check(jobs[3]["peaks"] == [(position, 0) for position in range(8)], "step1",
              f"the last job's peak list {jobs[3]['peaks']} is not positions 0 to 7 at energy 0")

    about = ("Four step-1 jobs with one antenna. First S = 2 on three cells with slot timings 4321, "
             "901 and 2603, one in the range of each profile macro. Then S = 1 on the same burst, "
             "with a pass of 707 beats, whose last 3 must be dropped. Then S = 1 on a cell with "
             "slot timing 6, whose peak needs samples 8 to 15, and with STEP1_SHIFT = 15 once more, "
             "which leaves every energy at 0, so that positions 0 to 7 fill the peak list.")
    return bursts, commands, passes, verify, about


def step2_s5(hypotheses):
    seed = 301
    first = Cell(group=20, code=1, frame_start=8 * SLOT_SAMPLES + 700, primary_sync=0.6,
                 secondary_sync=0.6, paths=[Path(0, phase_gain(1.0, 10))])
    # burst slot 0 is frame slot 9, so the frame starts at burst slot 6, after the pass
    second = Cell(group=45, code=6, frame_start=6 * SLOT_SAMPLES + 2900, primary_sync=0.4,
                  secondary_sync=0.4, paths=[Path(0, phase_gain(1.0, 200))], data=0.3)
    bursts = [make_burst([first], 15, 1.0, seed), make_burst([second], 5, 1.0, seed + 1)]
    commands = (table_load(0, TABLE) + job(3, 3, 15)
                + job(4, 7, 5, periods=4))
    passes = [(0, pass_beats(15))] * 2 + [(1, pass_beats(5))] * 3

    def verify(jobs):
        check_step1("step2_s5", jobs[0], first)
        check_step2("step2_s5", jobs[0], first)
        check_step1("step2_s5", jobs[1], second)
        check_step2("step2_s5", jobs[1], second)
        check(jobs[1]["frame_slot"] == 6, "step2_s5", "the frame does not start at burst slot 6")
        check_step3("step2_s5", jobs[1], second, hypotheses)
        # the first job's slots 5 to 14 must change the decision if they were summed
        stale = jobs[0]["ssc_energy"][5:15]
        fresh = jobs[1]["ssc_energy"]
        table = TABLE
        shifts = (np.arange(15)[None, :] + np.arange(15)[:, None]) % 15
        wrong = np.concatenate([fresh, stale])[np.arange(15)[None, None, :], table[:, shifts]].sum(axis=2)
        check(int(np.argmax(wrong)) // 15 != second.group, "step2_s5",
              "stale energies would not change the decoded group")

    about = ("A 15-slot job with steps 1 and 2 on a cell of group 20, then a 5-slot job with steps 1 "
             "to 3 on a cell of group 45 whose burst starts at frame slot 9. The second decoder must "
             "use slots 0 to 4 only. Summing the first job's slots 5 to 14 as well gives another group.")
    return bursts, commands, passes, verify, about


def step3_full_scale(hypotheses):
    # A pilot turned by -45 degrees puts every on-time sample at +7 or -8 in line with the
    # code, so the on-time sums reach about 15 per chip (16-bit sums near 15,300).
    cell = Cell(group=0, code=3, frame_start=0, primary_sync=0.0, secondary_sync=0.0,
                pilot=1.0, paths=[Path(0, 12 * (1 - 1j) / 2)])
    first = make_burst([cell], 2, 0.0, 401)
    commands = job(5, 4, 2, long=True, periods=1)
    passes = [(0, pass_beats(2), 0)]

    # Sweep of the correlator cells
    # Each job sees two pilots of group 0, a strong one at cell (k, d) and a weaker one at
    # another code, where d = h - H/2 is the sample offset. Job j puts the strong pilot on
    # code j mod 8 at offset j div 8 - 4 and the weaker one on code j + 3 mod 8 at offset
    # j div 8, so the 32 jobs make every cell of eight hypotheses the best or the second.
    # The first two run on p = 0 with S = 2, so the window sits at slot 1 and the
    # generators jump a slot of code phase. A step-1 job then puts p = 20 in peak entry 0,
    # where the window fits at slot 0 of a one-slot pass and every period ends on the first
    # chip of a beat, so a gap in the samples can fall just before it. Entry 1 gets
    # p = 1,000 for a job that is cut at the end of its first period.
    sweep = [(j % 8, j // 8 - 4, (j + 3) % 8, j // 8) for j in range(32)]
    phase_jobs = [0, 8]
    sweep = [sweep[j] for j in phase_jobs] + [sweep[j] for j in range(32) if j not in phase_jobs]
    periods = [2] * 32
    periods[sweep.index((1, -1, 4, 3))] = 3
    periods[sweep.index((6, -1, 1, 3))] = 5
    timing = 20
    late_timing = 1000
    half = hypotheses // 2
    cut_before = sweep.index((4, -3, 7, 1))
    flush_before = sweep.index((2, -4, 5, 0))

    # Passes start on 64-beat boundaries of the two bursts, each job's window samples
    # behind the last one's. The margins are those of 24 hypotheses.
    samples = [np.zeros((2, LIMITS["beats"] * 8), dtype=np.int32) for _ in range(2)]
    in_phase, quadrature = unpack_beats(first)
    samples[0][0, :in_phase.size] = in_phase
    samples[0][1, :in_phase.size] = quadrature
    place = [pass_beats(2), 0]

    def region(beats, used):
        for burst_number in range(2):
            start = place[burst_number]
            if start + beats <= LIMITS["beats"]:
                place[burst_number] = start + -(-used // (8 * START_BEATS)) * START_BEATS
                return burst_number, start
        raise AssertionError("step3_full_scale: the sweep does not fit in two bursts")

    def lay(burst_number, start, cells, low, high, seed):
        in_phase, quadrature = burst(cells, TABLE, high, 0.0, seed)
        offset = 8 * start
        samples[burst_number][0, offset + low:offset + high] = in_phase[low:high]
        samples[burst_number][1, offset + low:offset + high] = quadrature[low:high]

    def pilots(strong_code, strong_offset, weak_code, weak_offset, position, number):
        return [Cell(group=0, code=strong_code, frame_start=position, primary_sync=0.0, secondary_sync=0.0,
                     pilot=1.0, paths=[Path(strong_offset, phase_gain(1.8, 37 * number))]),
                Cell(group=0, code=weak_code, frame_start=position, primary_sync=0.0, secondary_sync=0.0,
                     pilot=1.0, paths=[Path(weak_offset, phase_gain(1.3, 200 + 53 * number))])]

    tags = []
    for number, cells in enumerate(sweep):
        tag = 6 + number % 10
        slots = 2 if number < len(phase_jobs) else 1
        position = 0 if slots == 2 else timing
        chips = 512 * periods[number]
        used = position + SLOT_SAMPLES * (slots - 1) + 2 * chips + 36
        burst_number, start = region(pass_beats(slots), used)
        lay(burst_number, start, pilots(*cells, position, number), position + SLOT_SAMPLES * (slots - 1) - 12,
            used, 410 + number)

        if number == len(phase_jobs):
            synchronization = [Cell(group=0, code=0, frame_start=timing, primary_sync=1.5, secondary_sync=0.0,
                                    pilot=0.0, paths=[Path(0, phase_gain(1.0, 30))]),
                               Cell(group=0, code=0, frame_start=late_timing, primary_sync=1.1,
                                    secondary_sync=0.0, pilot=0.0, paths=[Path(0, phase_gain(1.0, 100))])]
            step1_burst, step1_start = region(pass_beats(1), pass_beats(1) * 8)
            lay(step1_burst, step1_start, synchronization, 0, pass_beats(1) * 8, 409)
            commands += job(4, 1, 1)
            passes.append((step1_burst, pass_beats(1), step1_start))
        if number == flush_before:
            # tlast on the beat whose third chip ends the period at p = 1,000, so the searcher
            # aborts in the cycles between that chip and the copy, and the next job starts
            # while a drain of the copy would still run
            window_ready = (late_timing + half + 2) // 2 - 1 + half
            commands += job(2, 4, 1, peak=1, periods=1)
            passes.append((burst_number, (window_ready + 512) // 4 + 1, start))
        if number == cut_before:
            # early tlast in the middle of the first period, on the next job's own samples
            commands += job(3, 4, 1, periods=periods[number])
            passes.append((burst_number, 100, start))
        commands += job(tag, 4, slots, periods=periods[number])
        passes.append((burst_number, pass_beats(slots), start))
        tags.append(tag)

    ends = [max(start + count for burst_number, count, start in passes if burst_number == number)
            for number in range(2)]
    bursts = [pack_samples(samples[number][0, :8 * ends[number]], samples[number][1, :8 * ends[number]])
              for number in range(2)]

    def verify(jobs):
        trace = jobs[0]
        check(trace["position"] == 0 and trace["window_slot"] == 1, "step3_full_scale",
              "the window does not start at burst slot 1 with p = 0")
        check_step3("step3_full_scale", trace, cell, hypotheses)
        check(trace["largest_sum"] >= 15000, "step3_full_scale",
              f"largest correlator sum {trace['largest_sum']} is not near full scale")

        peaks = [position for position, _ in jobs[len(phase_jobs) + 1]["peaks"]]
        check(peaks[:2] == [timing, late_timing], "step3_full_scale",
              f"the step-1 job puts {peaks[:2]} in entries 0 and 1")
        sweep_jobs = [trace for trace in jobs[1:] if "code" in trace and trace is not jobs[0]]
        check(len(sweep_jobs) == len(sweep), "step3_full_scale", "a sweep job gave no code packet")
        cut = [trace for trace in jobs if trace.get("error") is not None]
        check([trace["error"] for trace in cut] == [2, 2], "step3_full_scale", "the short passes did not give error 2")
        seen = set()
        for number, (trace, (strong_code, strong_offset, weak_code, weak_offset)) in enumerate(zip(sweep_jobs, sweep)):
            energy = trace["step3_energy"].astype(np.int64)
            strong = (strong_code, strong_offset + half)
            weak = (weak_code, weak_offset + half)
            order = np.sort(energy.ravel())[::-1]
            check((trace["code"], trace["hypothesis"]) == strong, "step3_full_scale",
                  f"sweep job {number} found {trace['code'], trace['hypothesis']}, not {strong}")
            check(energy[weak] == order[1] and 4 * order[0] > 5 * order[1] and 4 * order[1] > 5 * order[2],
                  "step3_full_scale", f"sweep job {number}: {weak} is not a clear second")
            check(trace["window_slot"] == (1 if number < len(phase_jobs) else 0), "step3_full_scale",
                  f"sweep job {number} has its window in slot {trace['window_slot']}")
            seen |= {strong, weak}
        if hypotheses == 8:
            check(len(seen) == 64, "step3_full_scale", f"the sweep reaches {len(seen)} of 64 cells")

    about = ("Step 3 only, right after reset (p = 0, group 0, frame slot 0), S = 2, N_coh 1024, M 1. "
             "A clean pilot of group 0, code 3, frame at burst sample 0, with every on-time sample "
             "at full scale, so the on-time 16-bit sums reach 15,335. The 13-bit copy does "
             "not saturate, because with 4-bit samples a sum of 1,024 chips rounds to at most "
             "4,096 and reaches it only if every chip gives 16.\n"
             "Then a sweep of 32 step-3 jobs at N_coh 512, each on two clean pilots of group 0, a "
             "strong one that must be the best cell and a weaker one that must be the second. "
             "Over the sweep every code and every sample offset from -4 to 3 is the best or the "
             "second once. The first two jobs run on p = 0 with S = 2 (window at slot 1), then a "
             "step-1 job with S = 1 puts p = 20 and 1,000 in peak entries 0 and 1, and the others "
             "run on entry 0 with S = 1 (window at slot 0). Most jobs have M 2, one M 3 and one "
             "M 5. Two step-3 passes end early (error 2): one after 100 beats, ahead of the job "
             "whose samples it holds, and one on entry 1 that ends with the beat holding the last "
             "chip of its first period. Each pass starts at a multiple of 64 beats in burst 0 or 1 "
             "(bits 27:20 of its passes.hex entry).")
    return bursts, commands, passes, verify, about


def window_error(hypotheses):
    # Frame chip 0 at p = 3,576 (for 8 hypotheses) gives frame slot 0, so the last step-3 job
    # runs on the reset group and frame slot, and its window of 1,024 chips at b = 0 ends on
    # the last sample of the pass.
    position = SLOT_SAMPLES + TAIL_SAMPLES + 4 - 2 * 1024 - 3 * hypotheses // 2
    cell = Cell(group=0, code=6, frame_start=position, paths=[Path(0, phase_gain(1.2, 300))])
    # the dropped step-3 passes hold another cell and have other lengths
    other = Cell(group=50, code=2, frame_start=6 * SLOT_SAMPLES + 1700,
                 paths=[Path(0, phase_gain(1.2, 110))])
    bursts = [make_burst([cell], 1, 0.8, 501), make_burst([other], 2, 0.8, 502)]
    commands = (job(6, 4, 1, dual=True, long=True, periods=15) + job(7, 1, 1)
                + job(8, 4, 1, periods=2))
    passes = [(1, pass_beats(2)), (1, 300), (0, pass_beats(1)), (0, pass_beats(1))]

    # Error 3 while the tail of an over-long pass is still being dropped. The tail of 5,056
    # beats lasts about 7,000 cycles, longer than the peak list scan and the peaks packet.
    tail = 5056
    bursts[0] = np.concatenate([bursts[0], pack_samples(*burst([], TABLE, 8 * tail, 0.8, 503))])
    commands += job(9, 5, 1, long=True, periods=15) + job(10, 4, 1, periods=2)
    passes += [(0, pass_beats(1) + tail), (1, 300), (0, pass_beats(1))]

    def verify(jobs):
        check(jobs[0].get("error") == 3, "window_error", "the long window did not give error 3")
        check(jobs[0]["dropped"] == [0, 1], "window_error", f"dropped passes {jobs[0]['dropped']}")
        check(jobs[1]["passes"] == [2], "window_error", f"the step-1 job took passes {jobs[1]['passes']}")
        check_step1("window_error", jobs[1], cell)
        wrong = Searcher(hypotheses)
        wrong.run(job(7, 1, 1), bursts, passes[:1])
        check(wrong.jobs[0]["peaks"][0] != jobs[1]["peaks"][0], "window_error",
              "the first dropped pass gives the same peak")
        check(jobs[1]["peaks"][0][0] == slot_timing(cell), "window_error", "the cell is not entry 0")
        check(jobs[2]["window_slot"] == 0, "window_error", "the last window is not at burst slot 0")
        last = jobs[2]["position"] + 2 * 1024 + 3 * hypotheses // 2 - 5
        check(last == SLOT_SAMPLES + TAIL_SAMPLES - 1, "window_error",
              f"the last window ends at sample {last}, not at the end of the pass")
        check_step3("window_error", jobs[2], cell, hypotheses)

        check((jobs[3].get("error"), jobs[3]["passes"], jobs[3]["dropped"]) == (3, [4], [5]), "window_error",
              "the job of steps 1 and 3 did not take its over-long pass and drop its step-3 pass")
        check(jobs[3]["peaks"] == jobs[1]["peaks"] and jobs[4]["passes"] == [6]
              and (jobs[4]["code"], jobs[4]["hypothesis"]) == (jobs[2]["code"], jobs[2]["hypothesis"]),
              "window_error", "the last step-3 job does not repeat the earlier one")
        wrong = Searcher(hypotheses)
        wrong.peaks = jobs[3]["peaks"]
        check(wrong.run(job(10, 4, 1, periods=2), bursts, passes[5:6])[0][1] >> 28 == 15, "window_error",
              "the dropped step-3 pass gives the last job a result")

    about = ("A two-antenna step-3 job with S = 1, N_coh 1024 and M 15, whose window fits nowhere "
             "(error 3). Its two step-3 passes are taken and dropped before the error packet: "
             "burst 1, another cell, once with 1,344 beats and once with 300. Then a step-1 job "
             "with S = 1 on burst 0, and a step-3 job with S = 1, N_coh 512 and M 2 on the peak "
             f"it found ({position:,}), the reset group 0 and frame slot 0. Its window needs the "
             "last sample of the pass, so the correlators must finish after the pass's last chip.\n"
             "Then the same window fits nowhere in a job of steps 1 and 3 with S = 1, whose step-1 "
             f"pass is {tail:,} beats too long (noise behind the burst). Its tail is still being "
             "dropped when the peaks packet has gone out and step 3 finds no window, so error 3 "
             "must not end that drop, and the step-3 pass of 300 beats is dropped after it. The "
             "step-3 job of before then runs again on its own pass.")
    return bursts, commands, passes, verify, about


def tables(hypotheses):
    # Slot timing 5,100 puts each slot's window in step 2 at the end of the slot, so the last
    # energies are written after the pass's last quad has been taken.
    cell = Cell(group=10, code=4, frame_start=13 * SLOT_SAMPLES + 5100,
                paths=[Path(0, phase_gain(1.0, 130))], data=0.3)
    bursts = [make_burst([cell], 3, 1.0, 601)]
    reversed_group = 63 - cell.group
    # Error 1 for a table write of four words, whose entry must not be written, and for a
    # job word with steps 0 and peak 7 that stands right ahead of a step-2 job on peak 0.
    overlong = table_write(1, reversed_group, TABLE_BANK1[0])
    overlong = overlong[:2] + [(0, overlong[2][1]), (1, 0)]
    commands = (table_load(0, TABLE) + job(8, 3, 3)
                + table_load(1, TABLE_BANK1) + overlong + job(12, 0, 3, peak=7)
                + job(9, 2, 3, bank=1))
    passes = [(0, pass_beats(3))] * 3

    def verify(jobs):
        check_step1("tables", jobs[0], cell)
        check(jobs[0]["peaks"][0][0] == slot_timing(cell), "tables", "the cell is not entry 0")
        check_step2("tables", jobs[0], cell)
        check(jobs[1].get("error") == 1, "tables", "the job word with steps 0 is not refused")
        check_step2("tables", jobs[2], cell, group=reversed_group)
        written = Searcher(hypotheses)
        written.run(table_load(0, TABLE) + job(8, 3, 3) + table_load(1, TABLE_BANK1)
                    + table_write(1, reversed_group, TABLE_BANK1[0]) + job(9, 2, 3, bank=1),
                    bursts, passes)
        check(written.jobs[1]["metrics"].max() != jobs[2]["metrics"].max(), "tables",
              "writing the overlong entry changes no result")
        elsewhere = Searcher(hypotheses)
        elsewhere.run(table_load(0, TABLE) + job(8, 3, 3) + table_load(1, TABLE_BANK1)
                      + job(9, 2, 3, bank=1, peak=7), bursts, passes)
        check(elsewhere.jobs[1]["position"] != jobs[2]["position"]
              and elsewhere.jobs[1]["metrics"].max() != jobs[2]["metrics"].max(), "tables",
              "peak list entry 7 gives the same step-2 result")

    about = ("Bank 0 is loaded, a job with steps 1 and 2 runs on it (S = 3), bank 1 is loaded with "
             "the groups in reverse order while that job runs, then a step-2 job runs on bank 1. "
             "The cell is group 10, which bank 1 holds as group 53. Its slot timing of 5,100 puts "
             "the last step-2 window 5 quads before the end of each pass. Between the jobs stand "
             "a group table write of four words to bank 1 group 53 and a job word with steps 0 "
             "and peak 7, each giving error 1.")
    return bursts, commands, passes, verify, about


def errors(hypotheses):
    cell = Cell(group=33, code=7, frame_start=5 * SLOT_SAMPLES + 250,
                paths=[Path(0, phase_gain(1.0, 20))])
    other = Cell(group=21, code=4, frame_start=9 * SLOT_SAMPLES + 4100,
                 paths=[Path(0, phase_gain(1.0, 240))])
    bursts = [make_burst([cell], 1, 0.8, 701), make_burst([other], 2, 0.8, 702)]
    commands = ([(0, 0x70000000), (1, 0x12345678)]
                + [(0, 0x20000000), (0, 0x00000005), (1, 0x00000000)]
                + register_write(0x05, 3)
                + job(10, 1, 0)
                + job(11, 0, 1)
                + job(12, 4, 1, periods=0)
                + job(13, 3, 1, dual=True)
                + job(14, 1, 1))
    passes = [(0, 500), (1, pass_beats(1)), (1, pass_beats(2)), (1, 120), (0, pass_beats(1))]

    def verify(jobs):
        codes = [trace.get("error") for trace in jobs]
        check(codes == [1, 1, 1, 2, None], "errors", f"job errors {codes}")
        check(jobs[3]["dropped"] == [1, 2, 3], "errors", f"dropped passes {jobs[3]['dropped']}")
        check(jobs[4]["passes"] == [4], "errors", f"the last job took passes {jobs[4]['passes']}")
        check_step1("errors", jobs[4], cell)
        wrong = Searcher(hypotheses)
        wrong.run(job(14, 1, 1), bursts, passes[1:2])
        check(wrong.jobs[0]["peaks"][0] != jobs[4]["peaks"][0], "errors",
              "the first dropped pass gives the same peak")

    about = ("Error 1 for a packet of unknown type (two words), a register write of three words, a "
             "register write to address 0x05, and jobs with slots 0, steps 0, and periods 0 with "
             "step 3. Then a two-antenna job with steps 1 and 2 whose first pass ends after 500 of "
             "704 beats (error 2 in step 1). Its other three passes come from burst 1, another "
             "cell, with 704, 1,344 and 120 beats, and are dropped before the error packet. Then "
             "a step-1 job with S = 1 on burst 0 that succeeds. The register writes that fail "
             "leave STEP1_SHIFT at 4.")
    return bursts, commands, passes, verify, about


def config(hypotheses):
    cell = Cell(group=58, code=7, frame_start=9 * SLOT_SAMPLES + 3333,
                paths=[Path(0, phase_gain(1.0, 60)), Path(60, phase_gain(0.7, 250))], data=0.3)
    bursts = [make_burst([cell], 3, 0.8, 801)]
    commands = (register_write(0x00, 6) + register_write(0x01, 3) + table_load(0, TABLE)
                + job(15, 7, 3, peak=1, long=True, periods=2))
    passes = [(0, pass_beats(3))] * 3

    def verify(jobs):
        check(jobs[0]["peaks"][1][0] == slot_timing(cell, 1), "config",
              "the second path is not peak list entry 1")
        check_step2("config", jobs[0], cell, path=1)
        check_step3("config", jobs[0], cell, hypotheses, path=1)

    about = ("STEP1_SHIFT = 6 and STEP3_SHIFT = 3, then steps 1 to 3 with S = 3, one antenna, "
             "N_coh 1024, M 2, on peak list entry 1, which is the second of two paths, "
             "30 chips after the first. The cell uses code 7 of its group.")
    return bursts, commands, passes, verify, about


def noise(hypotheses):
    head = [make_burst([], 2, 2.5, 901), make_burst([], 2, 2.5, 902)]
    # Each burst runs on to 15 slots with weaker noise, so that the largest profile value of
    # a two-antenna 15-slot job stays near 9,000, well under a floor of 20,000.
    tail = [pack_samples(*burst([], TABLE, 13 * SLOT_SAMPLES, 2.2, seed)) for seed in (903, 904)]
    bursts = [np.concatenate([head[number], tail[number]]) for number in range(2)]
    commands = (table_load(0, TABLE) + job(0, 6, 2, dual=True, periods=4)
                + register_write(0x00, 12) + job(1, 1, 2))
    passes = [(0, pass_beats(2)), (1, pass_beats(2))] * 2 + [(0, pass_beats(2))]

    # Floor above every energy
    floor = 20000
    full = [(0, pass_beats(15)), (1, pass_beats(15))]
    commands += (register_write(0x00, 4) + register_write(0x02, floor)
                 + job(2, 7, 15, dual=True, periods=4) + job(3, 2, 2) + job(4, 1, 15, dual=True)
                 + job(5, 5, 2, periods=2))
    passes += full * 3 + [(1, pass_beats(2), 3200)] + full + [(0, pass_beats(2)), (1, pass_beats(2))]

    def verify(jobs):
        check(jobs[0].get("error") is None and "code" in jobs[0], "noise", "step 3 did not finish")
        check(jobs[1].get("error") is None and "peaks" in jobs[1], "noise", "step 1 did not finish")

        largest = int(jobs[2]["profile"].max())
        check(8000 < largest < floor, "noise", f"the largest profile value {largest} is not near 9,000")
        check(jobs[2]["peaks"] == [] and (jobs[2].get("error"), jobs[2].get("error_step")) == (5, 2),
              "noise", "the job of steps 1 to 3 did not end with error 5 in step 2")
        check(jobs[2]["dropped"] == list(range(7, 11)), "noise", f"dropped passes {jobs[2]['dropped']}")
        check(jobs[3]["position"] == 0 and jobs[3]["passes"] == [11], "noise",
              "the step-2 job does not run on position 0 with its own pass")
        stale = jobs[1]["peaks"][0][0]
        check(stale != 0, "noise", "the earlier list's entry 0 is at position 0")
        for position, number in ((stale, 11), (0, 7)):
            burst_number, count, *start = passes[number]
            other = Searcher(hypotheses)
            other.peaks = [(position, 0)]
            other.run(table_load(0, TABLE) + job(3, 2, 2), [bursts[burst_number][sum(start):]], [(0, count)])
            check(other.jobs[0]["metrics"].max() != jobs[3]["metrics"].max(), "noise",
                  f"a step-2 job on position {position} and pass {number} gives the same metrics")
        check(jobs[4]["peaks"] == [] and jobs[4].get("error") is None
              and np.array_equal(jobs[4]["profile"], jobs[2]["profile"]), "noise",
              "the step-1 job on the same passes does not end with an empty list")
        check((jobs[5].get("error"), jobs[5].get("error_step"), jobs[5]["dropped"]) == (5, 3, [15]), "noise",
              "the job of steps 1 and 3 did not end with error 5 in step 3")

    about = ("Two jobs on noise alone. First steps 2 and 3 right after reset, so on position 0 of an "
             "empty peak list, with S = 2, two antennas, N_coh 512, M 4. No correlator stands out, "
             "so a fault that biases any one of them makes it the best or second, and position 0 "
             "needs no skip before the first slot in step 2. Then step 1 with S = 2 and "
             "STEP1_SHIFT = 12, which leaves energies of a few LSB, so a fault that biases one lane "
             "of a profile slice fills the peak list with that lane.\n"
             "Then STEP1_SHIFT = 4 and STEP1_FLOOR = 20,000, and a job of steps 1 to 3 with S = 15 "
             "and two antennas on the bursts run on to 15 slots, whose largest profile value is "
             "about 9,000. Its peaks packet has no valid entry, its four passes of steps 2 and 3 are "
             "dropped, and it ends with error 5 in step 2. A step-2 job on entry 0 of that empty "
             "list follows, on position 0, with a pass that starts 3,200 beats into burst 1. "
             "A step-1 job on the two 15-slot passes then gives an empty list without an error, and "
             "a job of steps 1 and 3 with S = 2 ends with error 5 in step 3 after dropping its "
             "step-3 pass.")
    return bursts, commands, passes, verify, about


def floor(hypotheses):
    cells = [Cell(group=44, code=1, frame_start=3 * SLOT_SAMPLES + 1777, primary_sync=1.0, data=0.3,
                  paths=[Path(0, phase_gain(1.0, 40)), Path(9, phase_gain(0.6, 120))]),
             Cell(group=9, code=4, frame_start=10 * SLOT_SAMPLES + 3050, primary_sync=0.9,
                  paths=[Path(0, phase_gain(1.0, 250))]),
             Cell(group=61, code=0, frame_start=6 * SLOT_SAMPLES + 4600, primary_sync=0.6,
                  paths=[Path(0, phase_gain(0.9, 330))])]
    bursts = [make_burst(cells, 2, 1.0, 1001)]
    shift = 2

    # Floors from the list at floor 0: equal to entry 3, halfway between entries 1 and 2,
    # and equal to entry 5, a noise peak close to its neighbours
    probe = Searcher(hypotheses)
    probe.run(register_write(0x00, shift) + job(1, 1, 2), bursts, [(0, pass_beats(2))])
    energies = [energy for _, energy in probe.jobs[0]["peaks"]]
    equal = energies[3]
    between = (energies[1] + energies[2]) // 2
    low = energies[5]

    commands = (register_write(0x00, shift) + job(1, 1, 2)
                + register_write(0x02, equal) + job(2, 1, 2)
                + [(0, (2 << 28) | 0x02), (1, (0xA5A5 << 16) | between)]
                + register_write(0x03, 0) + job(3, 1, 2)
                + register_write(0x02, low) + job(4, 1, 2))

    # One above entries 1, 2 and 3: between them these floors set every bit from 0 to 15, so a
    # floor bit that reads 0 lets the entry below in.
    above = [energies[entry] + 1 for entry in (1, 2, 3)]
    for tag, value in enumerate(above, 5):
        commands += register_write(0x02, value) + job(tag, 1, 2)
    passes = [(0, pass_beats(2))] * (4 + len(above))

    def verify(jobs):
        counts = [len(trace["peaks"]) for trace in jobs if "peaks" in trace]
        check(counts == [8, 4, 2, 6, 1, 2, 3], "floor", f"the lists hold {counts} entries")
        bits = 0
        for value in above:
            bits |= value
        check(bits == 0xFFFF, "floor", f"the floors one above an entry set only bits {bits:04x}")
        first = jobs[0]["peaks"]
        check(jobs[1]["peaks"] == first[:4] and first[3][1] == equal and first[4][1] < equal, "floor",
              "the floor equal to entry 3 does not keep exactly entries 0 to 3")
        check(first[1][1] > between > first[2][1] and between >= 1 << 15, "floor",
              "the second floor does not lie between entries 1 and 2 with bit 15 set")
        refused = Searcher(hypotheses).run(register_write(0x03, 0), [], [])
        check(refused == [(1, 0xF0000001)] and jobs[2]["peaks"] == first[:2], "floor",
              "the write to 0x03 is not refused, or it changed the floor")
        check(jobs[3]["peaks"] == first[:6] and first[5][1] == low, "floor",
              "the floor equal to entry 5 does not keep exactly entries 0 to 5")
        positions = [position for position, _ in first[:4]]
        for cell, path in ((cells[0], 0), (cells[1], 0), (cells[2], 0), (cells[0], 1)):
            check(slot_timing(cell, path) in positions, "floor", f"slot timing {slot_timing(cell, path)} "
                  f"not in entries 0 to 3 {positions}")

    about = ("Step-1 jobs with S = 2 and one antenna on three cells and noise, with STEP1_SHIFT = 2. "
             "The first runs at floor 0 and fills the list. Then STEP1_FLOOR is set to the energy "
             f"of entry 3 ({equal:,}), and the job word right behind it gives entries 0 to 3, the "
             "last one equal to the floor. Then STEP1_FLOOR = "
             f"{between:,}, between entries 1 and 2, written with 0xA5A5 in the unused bits 31:16, "
             "and a write to address 0x03, which is error 1 and leaves the floor alone, so the next "
             f"list holds two entries. Then the floor equal to entry 5 ({low:,}), a noise peak "
             "close to its neighbours, keeps entries 0 to 5. Last, floors one above entries 1, 2 "
             f"and 3 ({above[0]:,}, {above[1]:,} and {above[2]:,}) keep the entries ahead of them. "
             "Each bit from 0 to 15 is set in one of these three floors, and taking it away lets "
             "the entry below in.")
    return bursts, commands, passes, verify, about


def abort_reset(hypotheses):
    # The testbench sends these jobs one at a time, each followed by the step-1 job of tag 1,
    # and moves rst_smem_n across the error of each. The dropped passes are short, because a
    # drop takes a pass of any length up to its tlast.
    cell = Cell(group=29, code=3, frame_start=8 * SLOT_SAMPLES + 2222,
                paths=[Path(0, phase_gain(1.0, 160))], data=0.3)
    other = Cell(group=14, code=5, frame_start=3 * SLOT_SAMPLES + 777,
                 paths=[Path(0, phase_gain(1.0, 20))])
    bursts = [make_burst([cell], 1, 1.0, 1101), make_burst([other], 1, 1.0, 1102)]
    short = 20
    dropped = 96

    # Floor one above the largest energy of the two-antenna step-1 job
    probe = Searcher(hypotheses)
    probe.run(job(5, 1, 1, dual=True), bursts, [(0, pass_beats(1)), (0, pass_beats(1))])
    floor = probe.jobs[0]["peaks"][0][1] + 1

    normal = job(1, 1, 1)
    commands = (normal
                + job(2, 1, 1, dual=True)
                + job(3, 7, 1, dual=True, periods=2)
                + job(4, 4, 1, dual=True, long=True, periods=15)
                + register_write(0x02, floor) + job(5, 7, 1, dual=True, periods=2) + register_write(0x02, 0)
                + normal)
    passes = ([(0, pass_beats(1))]
              + [(0, short), (1, dropped)]
              + [(0, short)] + [(1, dropped)] * 5
              + [(1, dropped)] * 2
              + [(0, pass_beats(1))] * 2 + [(1, dropped)] * 4
              + [(0, pass_beats(1))])

    def verify(jobs):
        check_step1("abort_reset", jobs[0], cell)
        check(jobs[0]["peaks"][0][0] == slot_timing(cell), "abort_reset", "the cell is not entry 0")
        found = [(trace.get("error"), trace.get("error_step"), trace["dropped"]) for trace in jobs[1:5]]
        check(found == [(2, 1, [2]), (2, 1, [4, 5, 6, 7, 8]), (3, 3, [9, 10]), (5, 2, [13, 14, 15, 16])],
              "abort_reset", f"errors, steps and dropped passes {found}")
        check(jobs[4]["peaks"] == [], "abort_reset", "the floor leaves an entry")
        check(jobs[5]["peaks"] == jobs[0]["peaks"], "abort_reset", "the last job differs from the first")
        wrong = Searcher(hypotheses)
        wrong.run(normal, bursts, [(1, pass_beats(1))])
        check(wrong.jobs[0]["peaks"][0] != jobs[0]["peaks"][0], "abort_reset",
              "a pass of burst 1 gives the same peak")

    about = ("Jobs for the rst_smem_n sweep across error 2, 3 and 5, all with S = 1. A step-1 job "
             "with one antenna on a cell of slot timing 2,222 (burst 0), which the testbench sends "
             "after each of the others. A two-antenna step-1 job whose first pass ends after "
             f"{short} beats (error 2), and a two-antenna job of steps 1 to 3 whose first pass ends "
             f"after {short} beats, dropping one and five passes. A two-antenna step-3 job with "
             "N_coh 1024 and M 15, whose window fits nowhere (error 3), dropping two passes. Then "
             f"STEP1_FLOOR = {floor:,}, one above the largest energy, and a two-antenna job of steps "
             "1 to 3, whose peaks packet has no entry and which drops four passes before error 5. "
             f"Every dropped pass has {dropped} beats from burst 1, which holds another cell. "
             "STEP1_FLOOR goes back to 0 and the step-1 job runs once more.")
    return bursts, commands, passes, verify, about


# Group table writes that meet a job (release 2.2). Every job of these cases decodes the entry of
# the cell's group, and the table writes switch that entry between the right word (A), another
# group's word (B) and the right word turned by five slots (C), which give three different
# group packets. The cell's slot timing is 0, so a step-2 job finds it on an empty peak list too.
WINDOW_GROUP = 40
WINDOW_SLOTS = 3
ENTRY_A = TABLE[WINDOW_GROUP]
ENTRY_B = TABLE[17]
ENTRY_C = np.roll(TABLE[WINDOW_GROUP], 5)
BANK1_GROUP = 63 - WINDOW_GROUP
SPARE_GROUPS = (5, 6, 7)


def window_cell(seed):
    cell = Cell(group=WINDOW_GROUP, code=2, frame_start=4 * SLOT_SAMPLES, data=0.3,
                paths=[Path(0, phase_gain(1.0, 70))])
    return cell, [make_burst([cell], WINDOW_SLOTS, 1.0, seed)]


def spare_write(number):
    """A write of bank 1 that leaves its entry as loaded, to stand behind a waiting write."""
    group = SPARE_GROUPS[number % len(SPARE_GROUPS)]
    return table_write(1, group, TABLE_BANK1[group])


def window_job(tag, steps, bank=0, **fields):
    return job(tag, steps, WINDOW_SLOTS, bank=bank, **fields)


def entry_state(trace):
    return trace["group"], trace["frame_slot"], int(trace["metrics"].max())


def check_states(case, jobs, cell, wanted):
    """Each step-2 job against the group packets that the states of the entry give on its bank."""
    probe = {}
    for state, entry in (("A", ENTRY_A), ("B", ENTRY_B), ("C", ENTRY_C)):
        commands = (table_load(0, TABLE) + table_load(1, TABLE_BANK1)
                    + table_write(0, WINDOW_GROUP, entry) + table_write(1, BANK1_GROUP, entry)
                    + window_job(1, 2) + window_job(2, 2, bank=1))
        searcher = Searcher()
        searcher.run(commands, [cell[1][0]] * 2, [(0, pass_beats(WINDOW_SLOTS)), (1, pass_beats(WINDOW_SLOTS))])
        for bank in range(2):
            probe[bank, state] = entry_state(searcher.jobs[bank])
    for bank in range(2):
        states = [probe[bank, state] for state in "ABC"]
        check(len(set(states)) == 3, case, f"the entry's states on bank {bank} give {states}")
    check(probe[0, "A"][:2] == (WINDOW_GROUP, frame_slot_of(cell[0])), case, "state A does not find the cell")
    decoded = [trace for trace in jobs if "group" in trace]
    found = "".join(state for trace in decoded for state in "ABC"
                    if entry_state(trace) == probe[trace["bank"], state])
    check(found == wanted, case, f"the step-2 jobs saw the entry in states {found}, not {wanted}")


def table_window(hypotheses):
    cell, bursts = window_cell(1201)
    full = (0, pass_beats(WINDOW_SLOTS))
    commands = Commands()
    schedule = []
    commands.add(table_load(0, TABLE) + table_load(1, TABLE_BANK1))

    # Ahead of the job word, then behind it while step 1 runs. The second job's word and a
    # write stand behind that write, so the stream stops until the group packet.
    commands.add(table_write(0, WINDOW_GROUP, ENTRY_B))
    commands.add(window_job(1, 2))
    commands.add(window_job(2, 3))
    commands.add(table_write(0, WINDOW_GROUP, ENTRY_A))
    commands.add(window_job(3, 2))
    commands.add(spare_write(0))

    # In step 2's pass, and during the decode, each with two writes behind it
    send = commands.add(table_write(0, WINDOW_GROUP, ENTRY_B))
    schedule.append(step(SEND, BEAT, send, 3, 1000))
    commands.add(spare_write(1) + spare_write(2))
    commands.add(window_job(4, 2))
    send = commands.add(table_write(0, WINDOW_GROUP, ENTRY_A))
    schedule.append(step(SEND, TLAST, send, 4, 100))
    commands.add(spare_write(0) + spare_write(1))
    fifth = commands.add(window_job(5, 6, periods=2))

    # In step 2's pass of a job that goes on to step 3, where the write waits only until the
    # group packet, then one in step 3, taken at once
    send = commands.add(table_write(0, WINDOW_GROUP, ENTRY_B))
    schedule.append(step(SEND, BEAT, send, 5, 1000))
    commands.add(spare_write(2) + spare_write(0))
    send = commands.add(table_write(0, WINDOW_GROUP, ENTRY_C))
    schedule.append(step(SEND, RESULT, send, (fifth, 0), 300))
    commands.add(spare_write(1))
    sixth = commands.add(window_job(6, 2))

    # After the job, then the other bank during the decode, then a job without step 2
    send = commands.add(table_write(0, WINDOW_GROUP, ENTRY_A))
    schedule.append(step(SEND, RESULT, send, (sixth, 0), 0))
    commands.add(window_job(7, 2))
    send = commands.add(table_write(1, BANK1_GROUP, ENTRY_B))
    schedule.append(step(SEND, TLAST, send, 8, 100))
    commands.add(spare_write(2) + spare_write(0))
    commands.add(window_job(8, 2, bank=1))
    commands.add(window_job(9, 1))
    send = commands.add(table_write(0, WINDOW_GROUP, ENTRY_B))
    schedule.append(step(SEND, BEAT, send, 10, 500))
    commands.add(spare_write(1) + spare_write(2))
    commands.add(window_job(10, 2))
    passes = [full] * 12

    def verify(jobs):
        check_step1("table_window", jobs[1], cell)
        check(jobs[1]["peaks"][0][0] == 0, "table_window", "the cell is not entry 0")
        check_step3("table_window", jobs[4], cell, hypotheses)
        check_states("table_window", jobs, (cell, bursts), "BBABACABB")

    about = ("Group table writes to the bank of a running job (bank 0), all on a cell of group "
             f"{WINDOW_GROUP} at slot timing 0 with S = {WINDOW_SLOTS}. Banks 0 and 1 are loaded, "
             "then the entry of the cell's group is written with another group's word (B) right "
             "ahead of a step-2 job, which decodes it. Then it is written back (A) right behind "
             "the job word of a job with steps 1 and 2, which must still see B, with a job word "
             "and a write of bank 1 behind it. The entry changes again at beat 1,000 of a step-2 "
             "pass, 100 cycles after the tlast of a step-2 pass (during the decode), at beat "
             "1,000 of the step-2 pass of a job with steps 2 and 3 (N_coh 512, M 2), and 300 "
             "cycles after that job's group packet, in step 3, to the right word turned by five "
             "slots (C). Each of the first three has two writes of bank 1 behind it, which leave "
             "their entries as loaded. Then the entry is written in the cycle after a job's "
             "last result word, the other bank's entry of the cell (bank 1 group "
             f"{BANK1_GROUP}) is written 100 cycles after the tlast of a bank-0 step-2 job, and "
             "a bank-0 write comes at beat 500 of a step-1 job. Each step-2 job must see the "
             "entry as it stood at its job word: B, B, A, B, A, C, A, then B on bank 1, then B.")
    return bursts, commands.words, passes, verify, about, {"schedule": schedule}


def table_window_errors(hypotheses):
    cell, bursts = window_cell(1301)
    full = (0, pass_beats(WINDOW_SLOTS))
    commands = Commands()
    passes = []
    cuts = {}
    commands.add(table_load(0, TABLE) + table_load(1, TABLE_BANK1))

    # Error 2 in step 2, with the write waiting from the job word
    commands.add(window_job(1, 2))
    passes.append((0, 500))
    commands.add(table_write(0, WINDOW_GROUP, ENTRY_B))
    commands.add(spare_write(0) + spare_write(1))
    commands.add(window_job(2, 2))
    passes.append(full)

    # Error 3: the write waits only until the group packet
    commands.add(window_job(3, 6, long=True, periods=15))
    third_pass = len(passes)
    passes += [full, (0, 100)]
    third_write = commands.add(table_write(0, WINDOW_GROUP, ENTRY_A))
    commands.add(spare_write(2) + spare_write(0))
    commands.add(window_job(4, 2))
    passes.append(full)

    # Error 4 from a rst_smem_n in step 1's pass
    commands.add(window_job(5, 3))
    fifth_pass = len(passes)
    cuts[fifth_pass] = ("smem", 1)
    passes.append(full)
    commands.add(table_write(0, WINDOW_GROUP, ENTRY_B))
    commands.add(spare_write(1) + spare_write(2))
    commands.add(window_job(6, 2))
    passes.append(full)

    # Error 4 from a rst_smem_n while the group packet of a job with steps 2 and 3 waits: the
    # job ends with the error packet, and the write waits for it
    seventh = commands.add(window_job(7, 6, periods=2))
    seventh_pass = len(passes)
    cuts[seventh_pass + 1] = ("smem", 2)
    passes += [full, full]
    seventh_write = commands.add(table_write(0, WINDOW_GROUP, ENTRY_A))
    commands.add(spare_write(0) + spare_write(1))
    commands.add(window_job(8, 2))
    passes.append(full)

    # Error 5: every profile value lies below the floor
    commands.add(register_write(0x02, 0xFFFF))
    commands.add(window_job(9, 3))
    passes += [full, (0, 100)]
    commands.add(table_write(0, WINDOW_GROUP, ENTRY_B))
    commands.add(spare_write(2) + spare_write(0))
    commands.add(register_write(0x02, 0))
    commands.add(window_job(10, 2))
    passes.append(full)

    # rst_srch_n while the write waits: the write is dropped
    commands.add(window_job(11, 3))
    eleventh_pass = len(passes)
    passes.append(full)
    commands.add(table_write(0, WINDOW_GROUP, ENTRY_A))
    commands.add(spare_write(1))
    resume = commands.add(window_job(12, 2))
    cuts[eleventh_pass] = ("srch", resume)
    passes.append(full)

    # A job on bank 1 ends with error 5, a bad command follows and leaves the sequencer's bank
    # and step fields as they were, then writes of bank 1 behind it
    commands.add(register_write(0x02, 0xFFFF))
    thirteenth = commands.add(window_job(13, 3, bank=1))
    passes += [full, (0, 100)]
    commands.add(register_write(0x05, 0))
    commands.add(table_write(1, BANK1_GROUP, ENTRY_B))
    commands.add(spare_write(2) + spare_write(0) + spare_write(1))
    commands.add(register_write(0x02, 0))
    commands.add(window_job(14, 2, bank=1))
    passes.append(full)
    end = commands.packets

    schedule = [
        step(SEND, BEAT, third_write, third_pass, 1000),
        step(SMEM_CUT, BEAT, seventh_write, fifth_pass, 800, cut=fifth_pass),
        step(SEND, BEAT, seventh_write, seventh_pass, 1000),
        step(HOLD, TLAST, resume, seventh_pass, 100),
        step(SMEM_CUT, OFFER, resume, (seventh, 0), 20, cut=seventh_pass + 1),
        step(SRCH_CUT, BEAT, resume, eleventh_pass, 800, cut=eleventh_pass),
        step(HOLD, RESULT, end, (thirteenth, 1), 300),
    ]

    def verify(jobs):
        errors = [(trace.get("error"), trace.get("error_step")) for trace in jobs]
        check(errors == [(2, 2), (None, None), (3, 3), (None, None), (4, 1), (None, None), (4, 2),
                         (None, None), (5, 2), (None, None), ("rst_srch_n", None), (None, None),
                         (5, 2), (None, None)], "table_window_errors", f"errors {errors}")
        check(jobs[8]["peaks"] == [] and jobs[12]["peaks"] == [], "table_window_errors",
              "a profile value reaches the floor")
        check_states("table_window_errors", jobs, (cell, bursts), "BBABBABBB")

    about = ("Group table writes to the bank of a job that ends in an error, on the cell of "
             f"table_window (group {WINDOW_GROUP}, slot timing 0, S = {WINDOW_SLOTS}). A step-2 "
             "job whose pass ends after 500 beats (error 2), with a write of the cell's entry and "
             "two writes of bank 1 behind its job word. A job with steps 2 and 3 whose window "
             "fits nowhere (N_coh 1024, M 15, error 3), with the write at beat 1,000 of its "
             "step-2 pass. A job with steps 1 and 2 cut by rst_smem_n at beat 800 of its step-1 "
             "pass (error 4 in step 1). A job with steps 2 and 3 (M 2) whose group packet waits "
             "on res_ready while rst_smem_n falls, so that error 4 in step 2 follows the group "
             "packet, with the write at beat 1,000 of its step-2 pass. A job with steps 1 and 2 "
             "at STEP1_FLOOR 65,535 (error 5). A job with steps 1 and 2 cut by rst_srch_n at "
             "beat 800 of its step-1 pass, which drops the write behind it. Last, a job with "
             "steps 1 and 2 on bank 1 ends in error 5, a register write to 0x05 follows (error 1, "
             "whose packet waits 300 cycles on res_ready), and four writes of bank 1 behind it "
             "must be taken at once. A step-2 job behind each reads the entry. The group packets "
             "must show B, B (the error-3 job), A, B, B (the job cut after its group packet), A, "
             "B, B (the write was dropped), then B on bank 1.")
    timing = {"schedule": schedule, "cuts": cuts}
    return bursts, commands.words, passes, verify, about, timing


def table_window_stall(hypotheses):
    cell, bursts = window_cell(1401)
    full = (0, pass_beats(WINDOW_SLOTS))
    commands = Commands()
    commands.add(table_load(0, TABLE) + table_load(1, TABLE_BANK1))
    first = commands.add(window_job(1, 3))
    commands.add(table_write(0, WINDOW_GROUP, ENTRY_B))
    commands.add(spare_write(0) + spare_write(1))
    commands.add(window_job(2, 2))
    end = commands.packets
    passes = [full] * 3
    schedule = [step(HOLD, TLAST, end, 0, 4000)]

    def verify(jobs):
        check_step1("table_window_stall", jobs[0], cell)
        check(jobs[0]["peaks"][0][0] == 0, "table_window_stall", "the cell is not entry 0")
        check_states("table_window_stall", jobs, (cell, bursts), "AB")

    about = ("A job with steps 1 and 2 on bank 0 (group "
             f"{WINDOW_GROUP} at slot timing 0, S = {WINDOW_SLOTS}), with a write of the cell's "
             "entry right behind its job word, two writes of bank 1 and a step-2 job behind "
             "that. res_ready is held low from the tlast of the step-1 pass until 4,000 cycles "
             "after the peaks packet is offered, so both streams stop. The job must then see "
             "the entry as loaded (A) and the step-2 job behind it the new word (B).")
    return bursts, commands.words, passes, verify, about, {"schedule": schedule}


CASES = {
    "workload": workload,
    "step1": step1,
    "step2_s5": step2_s5,
    "step3_full_scale": step3_full_scale,
    "window_error": window_error,
    "tables": tables,
    "errors": errors,
    "config": config,
    "noise": noise,
    "floor": floor,
    "abort_reset": abort_reset,
    "table_window": table_window,
    "table_window_errors": table_window_errors,
    "table_window_stall": table_window_stall,
}


# files
def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(folder, bursts, commands, passes, expected, about, hypotheses, schedule):
    folder.mkdir(parents=True, exist_ok=True)
    for number in range(2):
        beats = bursts[number] if number < len(bursts) else np.zeros(1, dtype=np.uint64)
        write_lines(folder / f"burst{number}.hex", [f"{int(beat):016x}" for beat in beats])
    write_lines(folder / "passes.hex",
                [f"{(burst << 28) | (start // START_BEATS << 20) | count:08x}" for burst, count, start in passes]
                + [f"{END_MARKER_PASS:08x}"])
    write_lines(folder / "commands.hex",
                [f"{(last << 32) | word:09x}" for last, word in commands] + [f"{END_MARKER_WORD:09x}"])
    write_lines(folder / "expected.hex",
                [f"{(last << 32) | word:09x}" for last, word in expected] + [f"{END_MARKER_WORD:09x}"])
    if schedule:
        write_lines(folder / "schedule.hex",
                    [f"{entry['action']:x}{entry['event']:x}{entry['packet']:03x}{entry['reference']:03x}"
                     f"{entry['cut']:03x}{entry['value']:05x}" for entry in schedule]
                    + [f"{END_MARKER_STEP:016x}"])
    header = f"Generated by {GENERATOR} (HYPOTHESES = {hypotheses}); do not edit."
    (folder / "about.txt").write_text(header + "\n" + about + "\n")


# A pass may start at a multiple of START_BEATS into its burst, given as a third field.
# The model reads every pass from the start of a burst, so it gets one burst per pass.
def model_inputs(bursts, passes):
    own = [bursts[burst][start:] for burst, _, start in passes]
    return own, [(number, count) for number, (_, count, _) in enumerate(passes)]


def resolve(name, entry, model):
    """A schedule step with its result packet numbered in the case's expected list."""
    entry = dict(entry)
    if isinstance(entry["reference"], tuple):
        packet, number = entry["reference"]
        first, count = model.packet_results[packet]
        check(number < count, name, f"command packet {packet} has {count} result packets")
        entry["reference"] = first + number
    check(entry["packet"] < 1 << 12 and entry["reference"] < 1 << 12 and entry["cut"] < 1 << 12
          and entry["value"] < 1 << 20, name, f"schedule step {entry} does not fit its fields")
    return entry


def build(name, hypotheses):
    made = CASES[name](hypotheses)
    bursts, commands, passes, verify, about = made[:5]
    timing = made[5] if len(made) > 5 else {}
    passes = [entry if len(entry) == 3 else (*entry, 0) for entry in passes]
    model = Searcher(hypotheses)
    expected = model.run(commands, *model_inputs(bursts, passes), cuts=timing.get("cuts"))
    check(model.next_pass == len(passes), name, f"the jobs took {model.next_pass} of {len(passes)} passes")
    verify(model.jobs)
    schedule = [resolve(name, entry, model) for entry in timing.get("schedule", [])]

    for burst_beats in bursts:
        check(burst_beats.size <= LIMITS["beats"], name, "burst too long")
    for burst, count, start in passes:
        check(burst < len(bursts) and start % START_BEATS == 0 and start + count <= bursts[burst].size, name,
              f"a pass of {count} beats from beat {start} runs past burst {burst}")
    check(len(commands) <= LIMITS["commands"], name, "too many command words")
    check(len(expected) <= LIMITS["expected"], name, "too many result words")
    check(len(passes) <= LIMITS["passes"], name, "too many passes")
    check(len(schedule) <= LIMITS["schedule"], name, "too many schedule steps")
    return bursts, commands, passes, expected, about, model, schedule


def summary(name, model, expected):
    parts = []
    for trace in model.jobs:
        tag = (trace["word"] >> 24) & 15
        found = []
        if "peaks" in trace:
            if trace["peaks"]:
                position, energy = trace["peaks"][0]
                found.append(f"peak {position}/{energy}")
            else:
                found.append(f"no peak at or above {trace['floor']:,}")
        if trace.get("error"):
            parts.append(f"tag {tag} " + ", ".join(found + [f"error {trace['error']}"]))
            continue
        if "group" in trace:
            found.append(f"group {trace['group']} slot {trace['frame_slot']}")
        if "code" in trace:
            found.append(f"code {trace['code']} h {trace['hypothesis']} b {trace['window_slot']}")
        parts.append(f"tag {tag} " + ", ".join(found))
    return f"{name:17s} {len(expected):3d} words: " + "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"), help="case folder")
    parser.add_argument("--hypotheses", type=int, default=8)
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args()

    out = FilePath(arguments.out)
    for name in arguments.names or CASES:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        bursts, commands, passes, expected, about, model, schedule = build(name, arguments.hypotheses)
        write_case(out / name, bursts, commands, passes, expected, about, arguments.hypotheses, schedule)
        print(summary(name, model, expected))
        if name == "workload":
            trace = model.jobs[0]
            print(f"workload step 1: {trace['step1_cycles']} clk_srch cycles "
                  f"({trace['slots']} slots x 1280 x {1 + trace['dual']} passes)")


if __name__ == "__main__":
    main()
