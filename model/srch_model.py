"""Bit-exact model of the cell searcher as seen at its ports.

The model takes the command words and the passes that the sample memory sends,
in order, and returns the result words. Every step is computed on whole numpy
arrays with the widths, shifts and saturation of the interface specification,
so a 15-slot two-antenna job runs in a few seconds. Each job also leaves a
trace (profile, peak list, decoder metrics, step-3 energies) for the signal
generator's checks.
"""

import numpy as np

from codes import FRAME_CHIPS, HADAMARD16, PSC, Z, primary_code_number, scrambling_code

SLOT_SAMPLES = 5120
TAIL_SAMPLES = 512
BEATS_PER_SLOT = 640
TAIL_BEATS = 64
CYCLES_PER_SLOT = 1280

PACKET_JOB = 1
PACKET_REGISTER = 2
PACKET_TABLE = 3

RESULT_PEAKS = 1
RESULT_GROUP = 2
RESULT_CODE = 3
RESULT_ERROR = 15

ERROR_COMMAND = 1
ERROR_EARLY = 2
ERROR_WINDOW = 3
ERROR_SMEM_RESET = 4
ERROR_NO_PEAK = 5

STEP1_SHIFT = 0x00
STEP3_SHIFT = 0x01
STEP1_FLOOR = 0x02

PROFILE_MAX = 65535
ENERGY_MAX = (1 << 32) - 1


class JobError(Exception):
    def __init__(self, code, step):
        super().__init__(f"error {code} in step {step}")
        self.code = code
        self.step = step


class SearcherReset(Exception):
    """rst_srch_n during a job: the command stream resumes at packet ``resume``."""

    def __init__(self, resume):
        super().__init__(f"rst_srch_n, commands resume at packet {resume}")
        self.resume = resume


def pass_beats(slots):
    return slots * BEATS_PER_SLOT + TAIL_BEATS


def unpack_beats(beats):
    """Split 64-bit beats into signed I and Q samples, sample 0 from the low byte."""
    raw = np.asarray(beats, dtype="<u8").view(np.uint8)
    in_phase = (raw & 15).astype(np.int32)
    quadrature = (raw >> 4).astype(np.int32)
    in_phase -= (in_phase & 8) << 1
    quadrature -= (quadrature & 8) << 1
    return in_phase, quadrature


def pack_samples(in_phase, quadrature):
    in_phase = np.asarray(in_phase)
    quadrature = np.asarray(quadrature)
    if in_phase.size % 8:
        raise ValueError("a beat holds eight samples")
    if in_phase.min() < -8 or in_phase.max() > 7 or quadrature.min() < -8 or quadrature.max() > 7:
        raise ValueError("samples must lie within -8..7")
    raw = ((in_phase & 15) | ((quadrature & 15) << 4)).astype(np.uint8)
    return raw.view("<u8").astype(np.uint64)


def job_fields(word):
    return {
        "tag": (word >> 24) & 15,
        "periods": (word >> 20) & 15,
        "long": (word >> 19) & 1,
        "bank": (word >> 18) & 1,
        "peak": (word >> 15) & 7,
        "slots": (word >> 11) & 15,
        "dual": (word >> 10) & 1,
        "steps": word & 7,
    }


def peak_order(profile, floor=0):
    """Indices of the peak list: local maxima at or above the floor, by falling energy, then position."""
    left = np.roll(profile, 1)
    right = np.roll(profile, -1)
    candidates = np.nonzero((profile >= left) & (profile >= right) & (profile >= floor))[0]
    order = np.lexsort((candidates, -profile[candidates].astype(np.int64)))
    return candidates[order][:8]


def best_and_second(values):
    """First index of the maximum in flat order, and the largest other value."""
    flat = np.asarray(values, dtype=np.int64).ravel()
    best = int(np.argmax(flat))
    others = np.delete(flat, best)
    second = int(others.max()) if others.size else 0
    return best, int(flat[best]), second


def window_slot(position, slots, chips, hypotheses):
    """First burst slot b at which the step-3 window fits, or None."""
    last_sample = slots * SLOT_SAMPLES + TAIL_SAMPLES - 1
    for slot in range(slots):
        start = position + SLOT_SAMPLES * slot
        if start - hypotheses // 2 < 0:
            continue
        if start + 2 * chips + 3 * hypotheses // 2 - 5 <= last_sample:
            return slot
    return None


def step1_energy(in_phase, quadrature, slots, shift):
    count = slots * SLOT_SAMPLES
    correlation_i = np.zeros(count, dtype=np.int64)
    correlation_q = np.zeros(count, dtype=np.int64)
    for chip in range(256):
        correlation_i += PSC[chip] * in_phase[2 * chip:2 * chip + count]
        correlation_q += PSC[chip] * quadrature[2 * chip:2 * chip + count]
    energy = (correlation_i * correlation_i + correlation_q * correlation_q) >> shift
    return np.minimum(energy, PROFILE_MAX)


def step2_energy(in_phase, quadrature, slots, position):
    offsets = position + SLOT_SAMPLES * np.arange(slots)[:, None] + 2 * np.arange(256)[None, :]
    block_i = (in_phase[offsets] * Z).reshape(slots, 16, 16).sum(axis=2)
    block_q = (quadrature[offsets] * Z).reshape(slots, 16, 16).sum(axis=2)
    code_i = block_i.astype(np.int64) @ HADAMARD16.T
    code_q = block_q.astype(np.int64) @ HADAMARD16.T
    return code_i * code_i + code_q * code_q


def decoder_metrics(energy, table):
    slots = energy.shape[0]
    shifts = (np.arange(slots)[None, :] + np.arange(15)[:, None]) % 15
    symbols = table[:, shifts]
    return energy[np.arange(slots)[None, None, :], symbols].sum(axis=2)


def step3_energy(in_phase, quadrature, group, start, phase, coherent, periods, hypotheses, shift):
    """Energies per code, hypothesis and period for one pass."""
    chips = coherent * periods
    hypothesis = np.arange(hypotheses)
    offset = np.arange(chips)
    code_index = (phase + hypothesis[:, None] // 2 + offset[None, :]) % FRAME_CHIPS
    sample_index = (start + 2 * (hypothesis[:, None] // 2) + 2 * offset[None, :]
                    + (hypothesis[:, None] - hypotheses // 2))
    sample_i = in_phase[sample_index][None]
    sample_q = quadrature[sample_index][None]

    codes = [scrambling_code(primary_code_number(group, k)) for k in range(8)]
    chip_i = np.stack([code[0] for code in codes]).astype(np.int32)[:, code_index]
    chip_q = np.stack([code[1] for code in codes]).astype(np.int32)[:, code_index]

    real = sample_i * chip_i + sample_q * chip_q
    imaginary = sample_q * chip_i - sample_i * chip_q
    shape = (8, hypotheses, periods, coherent)
    sum_real = real.reshape(shape).sum(axis=3, dtype=np.int64)
    sum_imaginary = imaginary.reshape(shape).sum(axis=3, dtype=np.int64)
    if max(np.abs(sum_real).max(), np.abs(sum_imaginary).max()) > 32767:
        raise AssertionError("step-3 correlator overflow")

    width = 1 if coherent == 512 else 2
    copy_real = np.clip((sum_real + (1 << (width - 1))) >> width, -4096, 4095)
    copy_imaginary = np.clip((sum_imaginary + (1 << (width - 1))) >> width, -4096, 4095)
    energy = (copy_real * copy_real + copy_imaginary * copy_imaginary) >> shift
    return energy, sum_real, sum_imaginary


class Searcher:
    def __init__(self, hypotheses=16):
        if hypotheses % 2 or not 8 <= hypotheses <= 24:
            raise ValueError("HYPOTHESES must be even, 8 to 24")
        self.hypotheses = hypotheses
        self.table = np.zeros((2, 64, 15), dtype=np.int32)
        self.table_loaded = np.zeros((2, 64), dtype=bool)
        self.jobs = []
        self.reset()

    def reset(self):
        """clk_srch reset: registers, peak list, group and frame slot. The table stays."""
        self.step1_shift = 4
        self.step3_shift = 0
        self.step1_floor = 0
        self.peaks = []
        self.group = 0
        self.frame_slot = 0

    # command stream
    def run(self, commands, bursts, passes, cuts=None):
        """Results for a command stream, with passes as (burst number, beats sent).

        A group table write takes effect in command order: a job decodes the table as it stood
        when its job packet was taken, with every earlier write and no later one.

        ``cuts`` maps a pass index to a reset during that pass. ("smem", step) is a rst_smem_n,
        which ends the job with error 4 in that step. ("srch", packet) is a rst_srch_n, which
        drops the job, the packets that the searcher had taken behind it and every register,
        and the command stream goes on at that packet. Either reset uses the pass up.
        ``packet_results`` then gives the first result packet and the count of each command
        packet.
        """
        self.bursts = [np.asarray(burst, dtype=np.uint64) for burst in bursts]
        self.passes = list(passes)
        self.cuts = dict(cuts or {})
        self.next_pass = 0
        self.packet_results = []
        results = []
        packet = []
        resume = 0
        for last, word in commands:
            packet.append(word)
            if not last:
                continue
            first = sum(end for end, _ in results)
            if len(self.packet_results) >= resume:
                try:
                    results.extend(self.packet(packet))
                except SearcherReset as cut:
                    results.extend(self.sent)
                    self.reset()
                    resume = cut.resume
            self.packet_results.append((first, sum(end for end, _ in results) - first))
            packet = []
        return results

    def packet(self, words):
        kind = words[0] >> 28
        if kind == PACKET_JOB:
            if len(words) != 1:
                return self.error((words[0] >> 24) & 15, 0, ERROR_COMMAND)
            return self.job(words[0])
        if kind == PACKET_REGISTER:
            address = words[0] & 0xFF
            if len(words) != 2 or address not in (STEP1_SHIFT, STEP3_SHIFT, STEP1_FLOOR):
                return self.error(0, 0, ERROR_COMMAND)
            if address == STEP1_SHIFT:
                self.step1_shift = words[1] & 15
            elif address == STEP3_SHIFT:
                self.step3_shift = words[1] & 31
            else:
                self.step1_floor = words[1] & 0xFFFF
            return []
        if kind == PACKET_TABLE:
            if len(words) != 3:
                return self.error(0, 0, ERROR_COMMAND)
            bank = (words[0] >> 6) & 1
            group = words[0] & 63
            symbols = [(words[1] >> (4 * i)) & 15 for i in range(8)]
            symbols += [(words[2] >> (4 * i)) & 15 for i in range(7)]
            self.table[bank, group] = symbols
            self.table_loaded[bank, group] = True
            return []
        return self.error(0, 0, ERROR_COMMAND)

    @staticmethod
    def error(tag, step, code):
        return [(1, (RESULT_ERROR << 28) | (tag << 24) | (step << 4) | code)]

    # jobs
    def job(self, word):
        fields = job_fields(word)
        tag = fields["tag"]
        steps = fields["steps"]
        if steps == 0 or fields["slots"] == 0 or (steps & 4 and fields["periods"] == 0):
            self.jobs.append({"word": word, "error": ERROR_COMMAND})
            return self.error(tag, 0, ERROR_COMMAND)

        trace = {"word": word, **fields, "passes": [], "dropped": []}
        self.jobs.append(trace)
        self.job_trace = trace
        first_pass = self.next_pass
        # The packets sent so far, which a rst_srch_n leaves behind
        results = self.sent = []
        try:
            if steps & 1:
                results += self.step1(fields, trace)
                # An empty list ends the job before the step that would run next
                if steps & 6 and not self.peaks:
                    raise JobError(ERROR_NO_PEAK, 2 if steps & 2 else 3)
            if steps & 2:
                results += self.step2(fields, trace)
            if steps & 4:
                results += self.step3(fields, trace)
        except JobError as failure:
            trace["error"] = failure.code
            trace["error_step"] = failure.step
            if failure.code in (ERROR_EARLY, ERROR_WINDOW, ERROR_NO_PEAK):
                expected = bin(steps).count("1") * self.antennas(fields)
                self.drop_passes(first_pass + expected - self.next_pass)
            results += self.error(tag, failure.step, failure.code)
        return results

    def next_pass_index(self):
        if self.next_pass >= len(self.passes):
            raise ValueError("the job needs more passes than the list holds")
        self.next_pass += 1
        return self.next_pass - 1

    def drop_passes(self, count):
        """Take the job's remaining passes up to their tlast, whatever their length, and ignore them."""
        for _ in range(count):
            self.job_trace["dropped"].append(self.next_pass_index())

    def take_pass(self, slots, step):
        index = self.next_pass_index()
        self.job_trace["passes"].append(index)
        if index in self.cuts:
            kind, value = self.cuts[index]
            if kind == "smem":
                raise JobError(ERROR_SMEM_RESET, value)
            self.job_trace["error"] = "rst_srch_n"
            raise SearcherReset(value)
        burst, sent = self.passes[index]
        needed = pass_beats(slots)
        if sent < needed:
            raise JobError(ERROR_EARLY, step)
        beats = self.bursts[burst]
        if beats.size < needed:
            raise ValueError(f"burst {burst} holds {beats.size} beats, the pass needs {needed}")
        return unpack_beats(beats[:needed])

    def antennas(self, fields):
        return 2 if fields["dual"] else 1

    def selected_position(self, fields):
        entry = fields["peak"]
        return self.peaks[entry][0] if entry < len(self.peaks) else 0

    def step1(self, fields, trace):
        slots = fields["slots"]
        profile = None
        for _ in range(self.antennas(fields)):
            in_phase, quadrature = self.take_pass(slots, 1)
            energy = step1_energy(in_phase, quadrature, slots, self.step1_shift)
            total = energy.reshape(slots, SLOT_SAMPLES).sum(axis=0)
            profile = total if profile is None else profile + total
            profile = np.minimum(profile, PROFILE_MAX)

        self.peaks = [(int(t), int(profile[t])) for t in peak_order(profile, self.step1_floor)]
        cycles = slots * CYCLES_PER_SLOT * self.antennas(fields)
        trace.update(profile=profile, peaks=list(self.peaks), step1_cycles=cycles, floor=self.step1_floor)

        words = [(RESULT_PEAKS << 28) | (fields["tag"] << 24) | len(self.peaks), cycles & 0xFFFF]
        for entry in range(8):
            if entry < len(self.peaks):
                position, value = self.peaks[entry]
                words.append((1 << 31) | (position << 16) | value)
            else:
                words.append(0)
        return [(int(i == 9), w) for i, w in enumerate(words)]

    def step2(self, fields, trace):
        slots = fields["slots"]
        position = self.selected_position(fields)
        energy = np.zeros((slots, 16), dtype=np.int64)
        for _ in range(self.antennas(fields)):
            in_phase, quadrature = self.take_pass(slots, 2)
            energy += step2_energy(in_phase, quadrature, slots, position)
        if energy.max() >= 1 << 31:
            raise AssertionError("step-2 energy beyond 31 bits")

        bank = fields["bank"]
        if not self.table_loaded[bank].all():
            raise ValueError(f"group table bank {bank} is used before it is loaded")
        metrics = decoder_metrics(energy, self.table[bank])
        best, best_metric, second_metric = best_and_second(metrics)
        if best_metric > ENERGY_MAX or second_metric > ENERGY_MAX:
            raise AssertionError("decoder metric beyond 32 bits")
        self.group, shift = divmod(best, 15)
        self.frame_slot = (15 - shift) % 15
        trace.update(position=position, ssc_energy=energy, metrics=metrics,
                     group=self.group, frame_slot=self.frame_slot)

        words = [(RESULT_GROUP << 28) | (fields["tag"] << 24),
                 self.group | (self.frame_slot << 8),
                 best_metric,
                 second_metric]
        return [(int(i == 3), w) for i, w in enumerate(words)]

    def step3(self, fields, trace):
        slots = fields["slots"]
        coherent = 1024 if fields["long"] else 512
        periods = fields["periods"]
        position = self.selected_position(fields)
        slot = window_slot(position, slots, coherent * periods, self.hypotheses)
        if slot is None:
            raise JobError(ERROR_WINDOW, 3)
        phase = 2560 * ((slot - self.frame_slot) % 15)
        start = position + SLOT_SAMPLES * slot

        total = None
        largest_sum = 0
        for _ in range(self.antennas(fields)):
            in_phase, quadrature = self.take_pass(slots, 3)
            energy, sum_real, sum_imaginary = step3_energy(
                in_phase, quadrature, self.group, start, phase, coherent, periods,
                self.hypotheses, self.step3_shift)
            largest_sum = max(largest_sum, int(np.abs(sum_real).max()), int(np.abs(sum_imaginary).max()))
            pass_total = energy.sum(axis=2)
            total = pass_total if total is None else total + pass_total
            total = np.minimum(total, ENERGY_MAX)

        best, best_energy, second_energy = best_and_second(total)
        code, hypothesis = divmod(best, self.hypotheses)
        trace.update(position=position, window_slot=slot, code_phase=phase, step3_energy=total,
                     code=code, hypothesis=hypothesis, largest_sum=largest_sum)

        words = [(RESULT_CODE << 28) | (fields["tag"] << 24),
                 code | (hypothesis << 8) | ((8 * self.group + code) << 16),
                 best_energy,
                 second_energy]
        return [(int(i == 3), w) for i, w in enumerate(words)]
