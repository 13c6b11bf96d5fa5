"""Bit-exact reference model of the LDPC iteration-margin monitor."""

from dataclasses import dataclass, field

import numpy as np

from imm_code import CIRCULANTS, COLUMNS, LAYERS, N, ROW_WEIGHT, Z, Code

BEATS = N // Z
SETTINGS = 8
BINS = 32
MAX_ITERATIONS = 31
LOG_BINS = 8
COUNTER_MAX = 0xFFFFFFFF
TAG_MASK = 0xFF

Q_LIMIT = 63
P_LIMIT = 127
MIN_START = 63

DEFAULT_SETTING = 0x00001F08
DEFAULT_MAX_ITER = 8
DEFAULT_INTERVAL = 16
DEFAULT_ENABLE = 0x01


# Arithmetic

def saturate(value, limit):
    """Symmetric saturation to -limit..+limit."""
    return np.clip(value, -limit, limit)


def stress(llr, scale, clip):
    """Scale in eighths with a floor shift, then clip to +-clip."""
    product = np.asarray(llr, dtype=np.int64) * int(scale)
    return np.clip(product >> 3, -int(clip), int(clip))


def scaled(magnitude):
    """0.75 x magnitude, rounded up."""
    return magnitude - (magnitude >> 2)


def hard(value):
    return np.asarray(value) < 0


def log_bin(unsatisfied):
    """Trajectory bin: 0 for none, else floor(log2 u) + 1 capped at 7."""
    return min(LOG_BINS - 1, int(unsatisfied).bit_length())


def counter_add(count, amount=1):
    return min(COUNTER_MAX, count + amount)


def setting_fields(value):
    """(scale, clip) of a SETTING_s register value."""
    return value & 0xF, (value >> 8) & 0x1F


def effective_max_iter(value):
    return max(1, value & 0x1F)


def two_minimum(magnitude):
    """Check state of one layer from |Q| (36 x lanes), as the running update leaves it.

    The running update uses strict compares from min1 = min2 = 63, so min1 is the
    smallest value, minpos its first position and min2 the smallest of the rest.
    """
    lanes = np.arange(magnitude.shape[1])
    minpos = np.argmin(magnitude, axis=0)
    min1 = magnitude[minpos, lanes]
    rest = magnitude.copy()
    rest[minpos, lanes] = MIN_START
    min2 = np.minimum(rest.min(axis=0), MIN_START)
    return min1, min2, minpos


def check_messages(min1, min2, minpos, sign, edge_sign):
    """R of every edge of a layer (36 x lanes) from its check state and Q signs."""
    positions = np.arange(edge_sign.shape[0])[:, None]
    magnitude = np.where(positions == minpos[None, :], scaled(min2)[None, :], scaled(min1)[None, :])
    return np.where(sign[None, :] ^ edge_sign, -magnitude, magnitude)


# Decoder pass

@dataclass
class PassResult:
    bin: int
    miscorrect: bool
    unsatisfied: list
    sign_changes: list
    posterior: np.ndarray
    decisions: np.ndarray

    @property
    def converged(self):
        return self.bin != 0

    @property
    def iterations(self):
        return len(self.unsatisfied)

    @property
    def deferred(self):
        """True when an iteration had no odd row but changed signs (convergence one later)."""
        return any(u == 0 and c > 0 for u, c in zip(self.unsatisfied, self.sign_changes))


class Decoder:
    """Layered normalized min-sum over 64 lanes, one layer at a time.

    storage="aligned" keeps every posterior column in the alignment of its last use
    and rotates on read as the hardware does. storage="natural" keeps P in natural
    bit order and indexes each circulant directly. Rotation only permutes lanes, so
    the two give identical results, and a test runs both.
    """

    def __init__(self, code=None, storage="aligned"):
        if storage not in ("aligned", "natural"):
            raise ValueError(storage)
        self.code = code or Code()
        self.storage = storage
        lanes = np.arange(Z)
        self.layer_columns = []
        self.layer_index = []
        for layer in range(LAYERS):
            columns = self.code.layer_columns(layer)
            if storage == "aligned":
                amount = self.code.layer_deltas(layer)
            else:
                amount = self.code.layer_shifts(layer)
            self.layer_columns.append(columns)
            self.layer_index.append((lanes[None, :] + amount[:, None]) % Z)
        self.init_index = (lanes[None, :] + self.code.column_init_shift[:, None]) % Z
        self.readout_index = (lanes[None, :] - self.code.column_init_shift[:, None]) % Z
        self.all_columns = np.arange(COLUMNS)[:, None]

    def run(self, llr, scale, clip, max_iter, decisions=None):
        """Decode one pass of a natural-order LLR word (4608 values, -32..31)."""
        max_iter = effective_max_iter(max_iter)
        natural = stress(llr, scale, clip).reshape(COLUMNS, Z)
        if self.storage == "aligned":
            posterior = natural[self.all_columns, self.init_index]
        else:
            posterior = natural.copy()

        state = [None] * LAYERS
        unsatisfied = []
        sign_changes = []
        converged = False
        for iteration in range(1, max_iter + 1):
            odd_rows = 0
            changes = 0
            for layer in range(LAYERS):
                columns = self.layer_columns[layer]
                index = self.layer_index[layer]
                read = posterior[columns[:, None], index]

                if state[layer] is None:
                    r_old = 0
                else:
                    r_old = check_messages(*state[layer])
                q = saturate(read - r_old, Q_LIMIT)
                edge_sign = q < 0
                min1, min2, minpos = two_minimum(np.abs(q))
                sign = np.bitwise_xor.reduce(edge_sign, axis=0)
                state[layer] = (min1, min2, minpos, sign, edge_sign)

                r_new = check_messages(min1, min2, minpos, sign, edge_sign)
                written = saturate(q + r_new, P_LIMIT)

                read_sign = read < 0
                odd_rows += int(np.count_nonzero(np.bitwise_xor.reduce(read_sign, axis=0)))
                changes += int(np.count_nonzero((written < 0) != read_sign))

                if self.storage == "aligned":
                    posterior[columns] = written
                else:
                    posterior[columns[:, None], index] = written

            unsatisfied.append(odd_rows)
            sign_changes.append(changes)
            if odd_rows == 0 and changes == 0:
                converged = True
                break

        if self.storage == "aligned":
            final = posterior[self.all_columns, self.readout_index]
        else:
            final = posterior
        final = final.reshape(N)
        hard_decisions = hard(final).astype(np.uint8)

        miscorrect = False
        if converged and decisions is not None:
            miscorrect = bool(np.any(hard_decisions != np.asarray(decisions, dtype=np.uint8)))
        return PassResult(bin=len(unsatisfied) if converged else 0,
                          miscorrect=miscorrect,
                          unsatisfied=unsatisfied,
                          sign_changes=sign_changes,
                          posterior=final,
                          decisions=hard_decisions)


# Histograms

class Histograms:
    """Iteration and trajectory histograms with 32-bit saturating counters."""

    def __init__(self):
        self.iteration = [[0] * BINS for _ in range(SETTINGS)]
        self.trajectory = [[[0] * LOG_BINS for _ in range(BINS)] for _ in range(SETTINGS)]

    def clear(self):
        self.__init__()

    def bin_pass(self, setting, result):
        self.iteration[setting][result.bin] = counter_add(self.iteration[setting][result.bin])
        for number, unsatisfied in enumerate(result.unsatisfied):
            row = self.trajectory[setting][number]
            row[log_bin(unsatisfied)] = counter_add(row[log_bin(unsatisfied)])

    def iter_word(self, word):
        """ITER_HIST word w = setting * 32 + bin."""
        return self.iteration[word // BINS][word % BINS]

    def traj_word(self, word):
        """TRAJ_HIST word w = setting * 256 + (i - 1) * 8 + log bin."""
        setting, rest = divmod(word, BINS * LOG_BINS)
        return self.trajectory[setting][rest // LOG_BINS][rest % LOG_BINS]

    def write_iter_word(self, word, value):
        self.iteration[word // BINS][word % BINS] = value & COUNTER_MAX

    def write_traj_word(self, word, value):
        setting, rest = divmod(word, BINS * LOG_BINS)
        self.trajectory[setting][rest // LOG_BINS][rest % LOG_BINS] = value & COUNTER_MAX


# Capture, sampling and pairing

@dataclass
class Frame:
    """Framing state of one tap."""
    open: bool = False
    beats: int = 0
    tag: int = 0
    extra: bool = False


@dataclass
class Slot:
    tag: int
    sequence: int
    state: str = "llr"
    llr: np.ndarray = field(default_factory=lambda: np.zeros((BEATS, Z), dtype=np.int64))
    decisions: np.ndarray = field(default_factory=lambda: np.zeros((BEATS, Z), dtype=np.uint8))
    llr_beats: int = 0
    decision_beats: int = 0


class Monitor:
    """Event-level model of the whole monitor, driven beat by beat.

    Pass timing is abstracted: passes run only when run_passes() is called, which
    stands for the testbench waiting until the monitor is idle. Until then every
    ready sample holds its slot. Within one cycle() the decision beat is taken
    before the LLR beat, so a decision start in the cycle of the 72nd LLR beat does
    not pair. A sample whose 72nd decision beat comes in the cycle still waits for
    that cycle's LLR beat: a restart drops it, and a due start is dropped. When an
    LLR start both drops a waiting sample (tag restart) and is due, the drop comes
    first and the new codeword can take the freed slot.
    SAMPLE_INTERVAL is loaded into a countdown at every due start, so a new value
    takes effect after the next due start.
    """

    def __init__(self, code=None):
        self.decoder = Decoder(code)
        self.histograms = Histograms()
        self.reset_registers()
        self.reset_core()

    # Registers and resets

    def reset_registers(self):
        self.enable = False
        self.sample_interval = DEFAULT_INTERVAL
        self.max_iter = DEFAULT_MAX_ITER
        self.setting_enable = DEFAULT_ENABLE
        self.settings = [DEFAULT_SETTING] * SETTINGS

    def reset_core(self):
        self.samples = 0
        self.drops = 0
        self.tap_errors = 0
        self.miscorrections = 0
        self.results = []
        self.slots = [None, None]
        self.sequence = 0
        self.completing = None
        self._restart_capture()

    def _restart_capture(self):
        self.llr_frame = Frame()
        self.decision_frame = Frame()
        self.capturing = None
        self.countdown = 0
        self.previous_llr_tag = None

    def axi_reset(self):
        self.reset_registers()
        self._empty_slots()

    def set_enable(self, enable):
        if self.enable and not enable:
            self._empty_slots()
        if enable and not self.enable:
            self._restart_capture()
        self.enable = bool(enable)

    def _empty_slots(self):
        # Disable discards captures, waiting and ready samples without counting drops.
        self.slots = [None, None]
        self.capturing = None

    # Slot helpers

    def _waiting(self):
        for number, slot in enumerate(self.slots):
            if slot is not None and slot.state in ("waiting", "decisions"):
                return number
        return None

    def _drop(self, number):
        self.slots[number] = None
        if self.capturing == number:
            self.capturing = None
        self.drops = counter_add(self.drops)

    # Taps

    def cycle(self, llr=None, dec=None):
        """One core cycle. llr and dec are (sof, tag, data) tuples or None when not valid."""
        self.completing = False
        if dec is not None:
            self.dec_beat(*dec)
        if llr is not None:
            self.llr_beat(*llr)
        slot, self.completing = self.completing, None
        if slot and any(kept is slot for kept in self.slots):
            self._complete(slot)

    def llr_beat(self, sof, tag=0, data=None):
        if not self.enable:
            return
        frame = self.llr_frame
        if sof:
            if frame.open and frame.beats < BEATS:
                self.tap_errors = counter_add(self.tap_errors)
                if self.capturing is not None:
                    self._drop(self.capturing)

            waiting = self._waiting()
            restart = self.previous_llr_tag is not None and tag != (self.previous_llr_tag + 1) & TAG_MASK
            if waiting is not None and restart:
                self._drop(waiting)
            self.previous_llr_tag = tag

            frame.open = True
            frame.beats = 1
            frame.tag = tag
            frame.extra = False

            due = self.countdown == 0
            if due:
                self.countdown = max(1, self.sample_interval & 0xFFFF) - 1
            else:
                self.countdown -= 1
            if due:
                free = [number for number, slot in enumerate(self.slots) if slot is None]
                if free and self._waiting() is None:
                    self.capturing = free[0]
                    self.slots[free[0]] = Slot(tag=tag, sequence=self.sequence)
                    self.sequence += 1
                else:
                    self.drops = counter_add(self.drops)
            self._store_llr(0, data)
            return

        if not frame.open:
            return
        if frame.beats < BEATS:
            self._store_llr(frame.beats, data)
            frame.beats += 1
        elif not frame.extra:
            frame.extra = True
            self.tap_errors = counter_add(self.tap_errors)

    def _store_llr(self, beat, data):
        if self.capturing is None:
            return
        slot = self.slots[self.capturing]
        if data is not None:
            slot.llr[beat] = data
        slot.llr_beats = beat + 1
        if slot.llr_beats == BEATS:
            slot.state = "waiting"
            self.capturing = None

    def dec_beat(self, sof, tag=0, data=None):
        if not self.enable:
            return
        frame = self.decision_frame
        if sof:
            if frame.open and frame.beats < BEATS:
                self.tap_errors = counter_add(self.tap_errors)
                waiting = self._waiting()
                if waiting is not None and self.slots[waiting].state == "decisions":
                    self._drop(waiting)

            frame.open = True
            frame.beats = 1
            frame.tag = tag
            frame.extra = False

            waiting = self._waiting()
            if waiting is not None:
                slot = self.slots[waiting]
                ahead = (tag - slot.tag) & TAG_MASK
                if ahead == 0:
                    slot.state = "decisions"
                    self._store_decisions(slot, 0, data)
                elif ahead <= 127:
                    self._drop(waiting)
            return

        if not frame.open:
            return
        if frame.beats < BEATS:
            waiting = self._waiting()
            if waiting is not None and self.slots[waiting].state == "decisions":
                self._store_decisions(self.slots[waiting], frame.beats, data)
            frame.beats += 1
        elif not frame.extra:
            frame.extra = True
            self.tap_errors = counter_add(self.tap_errors)

    def _store_decisions(self, slot, beat, data):
        if data is not None:
            slot.decisions[beat] = data
        slot.decision_beats = beat + 1
        if slot.decision_beats == BEATS:
            if self.completing is False:
                self.completing = slot
            else:
                self._complete(slot)

    def _complete(self, slot):
        slot.state = "ready"
        self.samples = counter_add(self.samples)

    def feed_llr(self, tag, llr=None, beats=BEATS):
        """Send an LLR codeword (natural order, 4608 values) of the given length."""
        words = None if llr is None else np.asarray(llr).reshape(BEATS, Z)
        for beat in range(beats):
            data = None if words is None else words[beat % BEATS]
            self.llr_beat(beat == 0, tag, data)

    def feed_decisions(self, tag, bits=None, beats=BEATS):
        words = None if bits is None else np.asarray(bits).reshape(BEATS, Z)
        for beat in range(beats):
            data = None if words is None else words[beat % BEATS]
            self.dec_beat(beat == 0, tag, data)

    # Passes

    def run_passes(self):
        """Run every ready sample, oldest first, and bin its passes."""
        while True:
            ready = [(slot.sequence, number) for number, slot in enumerate(self.slots)
                     if slot is not None and slot.state == "ready"]
            if not ready:
                return
            number = min(ready)[1]
            slot = self.slots[number]
            llr = slot.llr.reshape(N)
            decisions = slot.decisions.reshape(N)
            for setting in range(SETTINGS):
                if not (self.setting_enable >> setting) & 1:
                    continue
                scale, clip = setting_fields(self.settings[setting])
                result = self.decoder.run(llr, scale, clip, self.max_iter, decisions)
                self.histograms.bin_pass(setting, result)
                if result.miscorrect:
                    self.miscorrections = counter_add(self.miscorrections)
                self.results.append((slot.tag, setting, result))
            self.slots[number] = None
