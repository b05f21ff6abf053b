# Sextans-SSB block model

import numpy as np

import accumulator
import detect
import packets
from arithmetic import to_signed, to_unsigned
from rotator import advance_phase, rotate

BEAMS = 8
WINDOW = 256
BUFFER_WORDS = 512
COUNT_LIMIT = 0xFFFF
SSB_COUNT_LIMIT = 255
LANES = 3

# Result word 1 bits 27 and 28 and words 5 and 6 follow the time port.
RESULT_MASKS = [packets.FULL_MASK, packets.FULL_MASK & ~(3 << 27), packets.FULL_MASK,
                packets.FULL_MASK, packets.FULL_MASK, 0, 0]


class BeamSsb:
    """Progress of one beam's SSB between its first PSS and last SSS sample."""

    def __init__(self, valid_at_start):
        self.valid_at_start = valid_at_start
        self.written = 0
        self.correlation = (0, 0)


class Block:
    def __init__(self):
        self.trace = {"ssbs": [], "loop_updates": [], "beams": [], "passes": []}
        self.reset_core()

    # Core reset

    def reset_core(self):
        self.increments = [0] * BEAMS
        self.phases = [0] * BEAMS
        self.pss_starts = [1024 * b for b in range(BEAMS)]
        self.sss_offset = 548
        self.period_last = 153599
        self.armed = True
        self.next_index = 0
        self.timing_lost = False
        self.words_taken = 0
        self.samples_taken = 0
        self.pending_increments = []

        self.shift = 3
        self.loop_enabled = True
        self.gain = 3
        self.valid = [False] * BEAMS
        self.ssb_counts = [0] * BEAMS
        self.saturation_count = 0
        self.buffers = [[None] * BUFFER_WORDS for _ in range(BEAMS)]
        self.ssbs = [None] * BEAMS

        self.sss_adjustment = 10
        self.threshold = 53
        self.reference_loaded = False
        self.reference_words = [0] * WINDOW
        self.refused_count = 0

        self.drop_count = 0
        self.error_count = 0

    # Sample timeline

    def period(self):
        return self.period_last + 1

    def sss_start(self, beam):
        return (self.pss_starts[beam] + self.sss_offset) % self.period()

    def sss_last(self, beam):
        return (self.sss_start(beam) + WINDOW - 1) % self.period()

    def window_word(self, beam, index):
        """Return the buffer word that sample index fills for this beam, or None."""
        w = (index - self.pss_starts[beam]) % self.period()
        if w < WINDOW:
            return w
        w = (index - self.sss_start(beam)) % self.period()
        if w < WINDOW:
            return WINDOW + w
        return None

    def window_owner(self, index):
        for beam in range(BEAMS):
            word = self.window_word(beam, index)
            if word is not None:
                return beam, word
        return None, None

    def take_sample(self, x_i, x_q, gap=False):
        # Ignore the gap flag of the first word after a core reset, which the write side always sets.
        first_word = self.words_taken == 0
        self.words_taken += 1
        if gap and not first_word:
            self.lose_timing()
            return
        if not self.armed:
            return

        index = self.next_index
        self.start_ssbs(index)
        self.write_window(index, x_i, x_q)
        self.finish_ssbs(index)
        self.advance_phases()
        self.samples_taken += 1
        self.next_index = 0 if index == self.period_last else index + 1

    def lose_timing(self):
        self.armed = False
        self.timing_lost = True
        self.ssbs = [None] * BEAMS
        self.clear_beams(0xFF)

    def arm(self, index):
        self.armed = True
        self.timing_lost = False
        self.next_index = index

    # Accumulator

    def start_ssbs(self, index):
        for beam in range(BEAMS):
            if index == self.pss_starts[beam]:
                self.ssbs[beam] = BeamSsb(self.valid[beam])

    def write_window(self, index, x_i, x_q):
        beam, word = self.window_owner(index)
        if beam is None:
            return
        rotated = rotate(x_i, x_q, self.phases[beam])
        stored = self.buffers[beam][word]
        valid = self.valid[beam]
        if valid and stored is None:
            raise RuntimeError(f"beam {beam} word {word} read before it was written")

        # Correlate against the stored word
        ssb = self.ssbs[beam]
        if valid and ssb is not None:
            ssb.correlation = accumulator.add_correlation(
                ssb.correlation, accumulator.correlation_terms(stored, rotated))

        # Write back with forgetting
        new_word, clamped = accumulator.accumulate_word(stored, rotated, self.shift, valid)
        self.buffers[beam][word] = new_word
        if clamped:
            self.saturation_count = min(COUNT_LIMIT, self.saturation_count + 1)
        if ssb is not None:
            ssb.written += 1

    def finish_ssbs(self, index):
        for beam in range(BEAMS):
            ssb = self.ssbs[beam]
            if ssb is None or index != self.sss_last(beam):
                continue
            self.ssbs[beam] = None
            if ssb.valid_at_start and self.loop_enabled:
                self.update_loop(beam, ssb, index)
            if ssb.written == BUFFER_WORDS:
                self.valid[beam] = True
                self.ssb_counts[beam] = min(SSB_COUNT_LIMIT, self.ssb_counts[beam] + 1)
            self.trace["ssbs"].append({
                "beam": beam, "sample": self.samples_taken, "valid_at_start": ssb.valid_at_start,
                "written": ssb.written, "c_re": ssb.correlation[0], "c_im": ssb.correlation[1],
                "ssb_count": self.ssb_counts[beam], "saturation_count": self.saturation_count})

    def update_loop(self, beam, ssb, index):
        c_re, c_im = ssb.correlation
        new_increment, values = accumulator.loop_update(self.increments[beam], c_re, c_im, self.gain)
        if values is None:
            return

        # Take effect two phase updates after the last SSS sample
        effective = self.samples_taken + 2
        self.pending_increments.append((effective, beam, new_increment))
        values.update({"beam": beam, "index": index, "sample": self.samples_taken, "effective_sample": effective})
        self.trace["loop_updates"].append(values)

    def settle_increments(self, sample=None):
        remaining = []
        for effective, beam, value in self.pending_increments:
            if sample is None or effective <= sample:
                self.increments[beam] = value
            else:
                remaining.append((effective, beam, value))
        self.pending_increments = remaining

    def advance_phases(self):
        self.settle_increments(self.samples_taken)
        for beam in range(BEAMS):
            self.phases[beam] = advance_phase(self.phases[beam], self.increments[beam])

    def clear_beams(self, mask):
        for beam in range(BEAMS):
            if mask >> beam & 1:
                self.valid[beam] = False
                self.ssb_counts[beam] = 0

    def valid_flags(self):
        return sum(1 << beam for beam in range(BEAMS) if self.valid[beam])

    def units_idle(self, margin=16):
        """Check that no beam's busy span is near the timeline, so a register access is granted at once."""
        if not self.armed:
            return True
        period = self.period()
        last = (self.next_index - 1) % period
        for beam in range(BEAMS):
            begin = (self.pss_starts[beam] - 2 - margin) % period
            span = self.sss_offset + WINDOW + 2 + 2 * margin
            for index in (last, self.next_index):
                if (index - begin) % period < span:
                    return False
        return not self.pending_increments and all(ssb is None for ssb in self.ssbs)

    # Registers

    def register_exists(self, unit, address):
        if unit == packets.ROTATOR:
            return address <= 0x12 or 0x18 <= address <= 0x1F
        if unit == packets.ACCUMULATOR:
            return address <= 0x02 or 0x08 <= address <= 0x0F
        if unit == packets.CORRELATOR:
            return address <= 0x02
        return False

    def read_register(self, unit, address):
        self.settle_increments()
        if unit == packets.ROTATOR:
            if address < 0x08:
                return self.increments[address]
            if address < 0x10:
                return self.pss_starts[address - 0x08]
            if address == 0x10:
                return self.sss_offset
            if address == 0x11:
                return self.period_last
            if address == 0x12:
                return self.next_index | (self.armed << 24) | (self.timing_lost << 25)
            if 0x18 <= address <= 0x1F:
                return self.phases[address - 0x18]
            return 0
        if unit == packets.ACCUMULATOR:
            if address == 0x00:
                return self.shift | (self.loop_enabled << 8) | (self.gain << 16)
            if address == 0x01:
                return self.valid_flags()
            if address == 0x02:
                return self.saturation_count
            if 0x08 <= address <= 0x0F:
                return self.ssb_counts[address - 0x08]
            return 0
        if address == 0x00:
            return to_unsigned(self.sss_adjustment, 6)
        if address == 0x01:
            return int(self.reference_loaded)
        if address == 0x02:
            return to_unsigned(self.threshold, 10)
        return 0

    def write_register(self, unit, address, value):
        self.settle_increments()
        if unit == packets.ROTATOR:
            if address < 0x08:
                self.increments[address] = value & 0xFFFFFF
            elif address < 0x10:
                self.pss_starts[address - 0x08] = value & 0x3FFFF
            elif address == 0x10:
                self.sss_offset = value & 0x3FF
            elif address == 0x11:
                self.period_last = value & 0x3FFFF
            elif address == 0x12:
                self.arm(value & 0x3FFFF)
        elif unit == packets.ACCUMULATOR:
            if address == 0x00:
                shift = value & 7
                if shift != self.shift:
                    self.clear_beams(0xFF)
                self.shift = shift
                self.loop_enabled = bool(value >> 8 & 1)
                self.gain = value >> 16 & 0xFF
            elif address == 0x01:
                self.clear_beams(value & 0xFF)
        elif unit == packets.CORRELATOR:
            if address == 0x00:
                self.sss_adjustment = to_signed(value, 6)
            elif address == 0x02:
                self.threshold = to_signed(value, 10)

    # Packets

    def handle_packet(self, words):
        """Process one packet in and return its packet-out words."""
        kind, unit, address, length = packets.split_header(words[0])
        payload = words[1:]
        if kind not in packets.IN_LENGTHS or length != packets.IN_LENGTHS[kind] or len(payload) != length:
            return self.count_error()
        if kind in (packets.WRITE, packets.READ) and not self.register_exists(unit, address):
            return self.count_error()

        if kind == packets.WRITE:
            self.write_register(unit, address, payload[0])
            return []
        if kind == packets.READ:
            value = self.read_register(unit, address)
            return packets.out_packet([packets.header(packets.READ_REPLY, unit, address, 1), value])
        if kind == packets.REFERENCE:
            self.reference_words = list(payload)
            self.reference_loaded = True
            return []
        if kind == packets.DETECT:
            return self.detect_pass(address)
        return packets.out_packet([packets.header(packets.STATUS_REPLY, 0, 0, 3)] + self.status_words())

    def count_error(self):
        self.error_count = min(COUNT_LIMIT, self.error_count + 1)
        return []

    def status_words(self):
        return [
            self.drop_count | (self.saturation_count << 16),
            int(self.reference_loaded) | (self.armed << 1) | (self.timing_lost << 2) | (self.valid_flags() << 8)
            | (LANES << 20),
            self.error_count | (self.refused_count << 16),
        ]

    # Detect pass

    def detect_pass(self, mask):
        self.settle_increments()
        if not self.reference_loaded:
            self.refused_count = min(COUNT_LIMIT, self.refused_count + 1)
            self.trace["passes"].append({"mask": mask, "refused": True})
            return self.pass_end(mask, refused=True)

        self.trace["passes"].append({"mask": mask, "refused": False})
        reference = detect.unpack_reference(self.reference_words)
        words = []
        for beam in range(BEAMS):
            if mask >> beam & 1:
                words += self.beam_result(beam, reference)
        return words + self.pass_end(mask, refused=False)

    def pass_end(self, mask, refused):
        return packets.out_packet([packets.header(packets.PASS_END, 0, 0, 1), mask | (refused << 8)])

    def beam_buffer(self, beam):
        buffer = self.buffers[beam]
        i_part = np.array([word[0] for word in buffer], dtype=np.int64)
        q_part = np.array([word[1] for word in buffer], dtype=np.int64)
        return i_part[:WINDOW], q_part[:WINDOW], i_part[WINDOW:], q_part[WINDOW:]

    def beam_result(self, beam, reference):
        count = self.ssb_counts[beam]
        increment = self.increments[beam]
        if not self.valid[beam]:
            word1, word2, word3 = 0, 0, count << 24
            self.trace["beams"].append({"beam": beam, "valid": False, "ssb_count": count, "increment": increment})
        else:
            pss_i, pss_q, sss_i, sss_q = self.beam_buffer(beam)
            found = detect.compute_beam(pss_i, pss_q, sss_i, sss_q, reference, self.threshold, self.sss_adjustment)
            word1 = (found["pci"] | (found["n_id2"] << 10) | (found["tau"] << 16)
                     | (int(found["detected"]) << 24) | (1 << 25))
            word2 = found["rsrp"] | (to_unsigned(found["sinr"], 10) << 16)
            word3 = found["sss_metric"] | (found["sss_shift"] << 16) | (count << 24)
            found.update({"beam": beam, "valid": True, "ssb_count": count, "increment": increment,
                          "buffer": (pss_i, pss_q, sss_i, sss_q)})
            self.trace["beams"].append(found)
        header = packets.header(packets.RESULT, beam, 0, 6)
        return packets.out_packet([header, word1, word2, word3, increment, 0, 0], RESULT_MASKS)
