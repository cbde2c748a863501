from collections import deque

import numpy as np

ANTENNAS = 64
LAYERS = 8
TILES = 8
TILE_ANTENNAS = 8
RE_BEATS = 8
EST_BEATS_PER_RB = 128
GRAM_ENTRIES = [(i, j) for i in range(LAYERS) for j in range(i, LAYERS)]
RESULT_BITS = 24
GROUP_SLOTS = 2
EST_BUFFER_BEATS = 2
# a slot-start estimate beat followed by at most this many beats may still be
# waiting to be written
EST_UNWRITTEN_AFTER = 2

# registers
ADDR_ID = 0x0
ADDR_CONTROL = 0x1
ADDR_MASK_LO = 0x2
ADDR_MASK_HI = 0x3
ADDR_STATUS = 0x4
ADDR_RE_COUNT = 0x5
ADDR_RB_COUNT = 0x6
ADDR_ERRORS = 0x7
ID_VALUE = 0x474D4503
READ_ONLY = (ADDR_ID, ADDR_RE_COUNT, ADDR_RB_COUNT, ADDR_ERRORS)
ERROR_COUNT_MAX = 0xFFFF
RESYNC_COUNT_MAX = 0xFFFF

# response status
STATUS_OK = 0
STATUS_IN_RB = 1
STATUS_ADDRESS = 2
STATUS_FORMAT = 3

# STATUS register bits
PARTIAL_RE = 1 << 0
CONFIG_ERROR = 1 << 1
EST_FRAMING = 1 << 2
SAMPLE_FRAMING = 1 << 3
RESYNC = 1 << 4

# sample tuser bits
USER_CONFIG = 1 << 4
USER_GROUP_START = 1 << 5
USER_SLOT_START = 1 << 6
USER_PARITY = 1 << 7

# flags of an expected output beat
DROPPABLE = 1 << 0
RUN_START = 1 << 1
BEFORE_RESET = 1 << 2


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap(value, bits=RESULT_BITS):
    return int(value) & ((1 << bits) - 1)


def pack_complex(real, imag):
    return ((int(imag) & 0xFF) << 8) | (int(real) & 0xFF)


def unpack_complex(word):
    return signed(word, 8), signed(word >> 8, 8)


def pack_lanes(values):
    word = 0
    for index, (real, imag) in enumerate(values):
        word |= pack_complex(real, imag) << (16 * index)
    return word


def unpack_lanes(word, count):
    return [unpack_complex(word >> (16 * index)) for index in range(count)]


def kept_antennas(excluded):
    return np.array([(excluded >> a) & 1 == 0 for a in range(ANTENNAS)])


# arithmetic

def matched_filter(h_real, h_imag, y_real, y_imag, excluded=0):
    keep = kept_antennas(excluded)
    hr = h_real[keep].astype(np.int64)
    hi = h_imag[keep].astype(np.int64)
    yr = y_real[keep].astype(np.int64)[:, None]
    yi = y_imag[keep].astype(np.int64)[:, None]
    z_real = (hr * yr + hi * yi).sum(axis=0)
    z_imag = (hr * yi - hi * yr).sum(axis=0)
    return [(int(z_real[l]), int(z_imag[l])) for l in range(LAYERS)]


def gram(h_real, h_imag, excluded=0):
    keep = kept_antennas(excluded)
    hr = h_real[keep].astype(np.int64)
    hi = h_imag[keep].astype(np.int64)
    g_real = hr.T @ hr + hi.T @ hi
    g_imag = hr.T @ hi - hi.T @ hr
    return [(i, j, int(g_real[i, j]), int(g_imag[i, j])) for i, j in GRAM_ENTRIES]


# output beats

def mf_word(layer, real, imag, exponent):
    return wrap(real) | (wrap(imag) << 24) | (layer << 48) | ((exponent & 0x1F) << 51)


def gram_word(i, j, real, imag, exponent):
    return wrap(real) | (wrap(imag) << 24) | (i << 48) | (j << 51) | ((exponent & 0x1F) << 54)


def response_word(data, tag, address, write, status):
    return (data & 0xFFFFFFFF) | ((tag & 0xFF) << 32) | ((address & 0xF) << 40) | (int(write) << 44) | ((status & 7) << 45)


def packet_word(address, write, data=0, tag=0):
    return (data & 0xFFFFFFFF) | ((tag & 0xFF) << 32) | ((address & 0xF) << 40) | (int(write) << 44)


def decode_mf_word(word):
    return {"real": signed(word, 24), "imag": signed(word >> 24, 24), "layer": (word >> 48) & 7,
            "exponent": (word >> 51) & 0x1F, "spare": word >> 56}


def decode_gram_word(word):
    return {"real": signed(word, 24), "imag": signed(word >> 24, 24), "i": (word >> 48) & 7,
            "j": (word >> 51) & 7, "exponent": (word >> 54) & 0x1F, "spare": word >> 59}


def decode_response(word):
    return {"data": word & 0xFFFFFFFF, "tag": (word >> 32) & 0xFF, "address": (word >> 40) & 0xF,
            "write": (word >> 44) & 1, "status": (word >> 45) & 7, "spare": word >> 48}


# tile schedule

def re_cycles(lanes):
    return -(-ANTENNAS // lanes)


def gram_entry_cycles(lanes):
    return 1 if lanes == TILE_ANTENNAS else 2


def rb_cycles(lanes, res):
    return re_cycles(lanes) * res + gram_entry_cycles(lanes) * len(GRAM_ENTRIES)


def mf_schedule(lanes):
    products = [(layer, antenna) for layer in range(LAYERS) for antenna in range(TILE_ANTENNAS)]
    return [products[start:start + lanes] for start in range(0, len(products), lanes)]


def gram_schedule(lanes):
    steps = []
    for i, j in GRAM_ENTRIES:
        if lanes == TILE_ANTENNAS:
            steps.append((i, j, list(range(TILE_ANTENNAS))))
        else:
            steps.append((i, j, list(range(lanes))))
            steps.append((i, j, list(range(lanes, TILE_ANTENNAS))))
    return steps


def tile_matched_filter(h_real, h_imag, y_real, y_imag, mask, lanes=8):
    sums = [[0, 0] for _ in range(LAYERS)]
    for cycle in mf_schedule(lanes):
        for layer, antenna in cycle:
            if (mask >> antenna) & 1:
                continue
            hr, hi = int(h_real[antenna, layer]), int(h_imag[antenna, layer])
            yr, yi = int(y_real[antenna]), int(y_imag[antenna])
            sums[layer][0] += hr * yr + hi * yi
            sums[layer][1] += hr * yi - hi * yr
    return [tuple(pair) for pair in sums]


def tile_gram(h_real, h_imag, mask, lanes=8):
    sums = {}
    for i, j, antennas in gram_schedule(lanes):
        entry = sums.setdefault((i, j), [0, 0])
        for antenna in antennas:
            if (mask >> antenna) & 1:
                continue
            ar, ai = int(h_real[antenna, i]), int(h_imag[antenna, i])
            br, bi = int(h_real[antenna, j]), int(h_imag[antenna, j])
            entry[0] += ar * br + ai * bi
            entry[1] += ar * bi - ai * br
    return [(i, j, sums[(i, j)][0], sums[(i, j)][1]) for i, j in GRAM_ENTRIES]


def chained_matched_filter(h_real, h_imag, y_real, y_imag, excluded=0, lanes=8):
    chain = [(0, 0)] * LAYERS
    for tile in range(TILES):
        part = slice(TILE_ANTENNAS * tile, TILE_ANTENNAS * (tile + 1))
        contribution = tile_matched_filter(h_real[part], h_imag[part], y_real[part], y_imag[part],
                                           (excluded >> (TILE_ANTENNAS * tile)) & 0xFF, lanes)
        chain = [(wrap(c[0] + t[0]), wrap(c[1] + t[1])) for c, t in zip(chain, contribution)]
    return [(signed(real, 24), signed(imag, 24)) for real, imag in chain]


def chained_gram(h_real, h_imag, excluded=0, lanes=8):
    chain = [(0, 0)] * len(GRAM_ENTRIES)
    for tile in range(TILES):
        part = slice(TILE_ANTENNAS * tile, TILE_ANTENNAS * (tile + 1))
        contribution = tile_gram(h_real[part], h_imag[part], (excluded >> (TILE_ANTENNAS * tile)) & 0xFF, lanes)
        chain = [(wrap(c[0] + t[2]), wrap(c[1] + t[3])) for c, t in zip(chain, contribution)]
    return [(i, j, signed(real, 24), signed(imag, 24)) for (i, j), (real, imag) in zip(GRAM_ENTRIES, chain)]


def layer_done_steps(lanes):
    return [(TILE_ANTENNAS * layer + TILE_ANTENNAS - 1) // lanes for layer in range(LAYERS)]


def job_steps(lanes, gram_job):
    return gram_entry_cycles(lanes) * len(GRAM_ENTRIES) if gram_job else re_cycles(lanes)


def tile_job_edges(start_edge, gram_job, lanes=8):
    """(output, step that completes it, edge at which chain_in is sampled for it, edge that updates chain_out)."""
    if gram_job:
        done = [gram_entry_cycles(lanes) * o + gram_entry_cycles(lanes) - 1 for o in range(len(GRAM_ENTRIES))]
    else:
        done = layer_done_steps(lanes)
    # below 8 lanes one more register joins the two parts of a split output
    join = 0 if lanes == TILE_ANTENNAS else 1
    return [(o, step, start_edge + 5 + join + step, start_edge + 6 + join + step) for o, step in enumerate(done)]


def next_job_edge(start_edge, gram_job, lanes=8):
    return start_edge + job_steps(lanes, gram_job)


# estimate and sample streams

def estimate_group_beats(rbs, slot_start=False, parity=0, noise=None):
    """Beats (tdata, tuser, tlast) of one group, rbs a list of (h_real, h_imag, exponent)."""
    count = len(rbs)
    beats = []
    for antenna in range(ANTENNAS):
        for rb, (h_real, h_imag, exponent) in enumerate(rbs):
            for half in range(2):
                layers = range(4 * half, 4 * half + 4)
                tdata = pack_lanes([(h_real[antenna, l], h_imag[antenna, l]) for l in layers])
                first = antenna == 0 and rb == 0 and half == 0
                tuser = noise() & 0xBF if noise else 0
                if antenna == 0 and half == 0:
                    tuser = (tuser & ~0xF) | (exponent & 0xF)
                if first:
                    tuser = (tuser & 0x0F) | ((count - 1) << 4) | (int(slot_start) << 6) | (parity << 7)
                beats.append([tdata, tuser, 0])
    beats[-1][2] = 1
    return [tuple(beat) for beat in beats]


def sample_rb_beats(res, exponent, group_start=False, slot_start=False, parity=0, extra=(), noise=None):
    """Beats of one RB, res a list of (y_real, y_imag) and extra a list of leftover beat words."""
    words = []
    for y_real, y_imag in res:
        for beat in range(RE_BEATS):
            antennas = range(TILE_ANTENNAS * beat, TILE_ANTENNAS * beat + TILE_ANTENNAS)
            words.append(pack_lanes([(y_real[a], y_imag[a]) for a in antennas]))
    words.extend(extra)
    beats = []
    for index, tdata in enumerate(words):
        tuser = noise() & 0xAF if noise else 0
        if index == 0:
            tuser = exponent & 0xF
            tuser |= (int(group_start or slot_start) << 5) | (int(slot_start) << 6) | (parity << 7)
        beats.append((tdata, tuser, int(index == len(words) - 1)))
    return beats


def packet_beat(address, write=False, data=0, tag=0, tlast=True, tuser=0):
    return (packet_word(address, write, data, tag), (tuser & ~USER_CONFIG & 0xFF) | USER_CONFIG, int(tlast))



class EstimateGroup:
    def __init__(self, first_tuser, parity):
        self.rbs = ((first_tuser >> 4) & 3) + 1
        self.slot_start = bool((first_tuser >> 6) & 1)
        self.parity = parity
        self.beats = []

    @property
    def length(self):
        return EST_BEATS_PER_RB * self.rbs

    def channel(self, rb):
        h_real = np.zeros((ANTENNAS, LAYERS), dtype=np.int64)
        h_imag = np.zeros((ANTENNAS, LAYERS), dtype=np.int64)
        for antenna in range(ANTENNAS):
            for half in range(2):
                tdata, _ = self.beats[2 * (antenna * self.rbs + rb) + half]
                for m, (real, imag) in enumerate(unpack_lanes(tdata, 4)):
                    h_real[antenna, 4 * half + m] = real
                    h_imag[antenna, 4 * half + m] = imag
        exponent = self.beats[2 * rb][1] & 0xF
        return h_real, h_imag, exponent


class Engine:
    """Transaction model of gme_top, one call per beat taken at an input."""

    def __init__(self):
        self.mf = []
        self.gram = []
        self.events = []
        self._cut_mf = 0
        self._cut_gram = 0
        self._hard_reset()

    def _hard_reset(self):
        self.control = 1
        self.mask = 0
        self.status = 0
        self.re_count = 0
        self.rb_count = 0
        self.sample_errors = 0
        self.est_errors = 0
        self.est_buffer = deque()
        self.sample_dropped = False
        self.slot_start_taken = False

        # the slot given up last, and the count of its estimate RBs against
        # the RBs started from its late sample slot start on
        self.given_up_parity = None
        self.tracking = False
        self.counting = False
        self.counted_beats = 0
        self.given_up_rbs = 0
        self.dropped_rbs = 0
        self.dropped_rb_open = False
        self._lose_sync()

    def _lose_sync(self):
        self._clear_estimates()
        self.sample_sync = False
        self.slot_parity = 0
        self.group = None
        self.group_rbs_started = 0
        self.group_rbs_ended = 0
        self.rb = None

    def _clear_estimates(self):
        self.est_sync = False
        self.est_parity = 0
        self.est_current = None
        self.est_groups = deque()
        self.est_skip = False

    # cuts in the expected outputs

    def _mark_run(self):
        for stream, start in ((self.mf, self._cut_mf), (self.gram, self._cut_gram)):
            first = True
            for index in range(start, len(stream)):
                # a response is never lost, because every packet is answered
                if stream is self.mf and stream[index][0]:
                    continue
                stream[index][-1] |= DROPPABLE | (RUN_START if first else 0)
                first = False
        self._cut_mf = len(self.mf)
        self._cut_gram = len(self.gram)

    def reset(self):
        for stream, start in ((self.mf, self._cut_mf), (self.gram, self._cut_gram)):
            for index in range(start, len(stream)):
                stream[index][-1] |= BEFORE_RESET
        self._cut_mf = len(self.mf)
        self._cut_gram = len(self.gram)
        self.events.append(("reset",))
        self._hard_reset()
        return len(self.mf), len(self.gram)

    def _framing_error(self, bit, reason, slot_start=False, behind=False):
        self.status |= bit
        if bit == SAMPLE_FRAMING:
            self.sample_errors = min(self.sample_errors + 1, ERROR_COUNT_MAX)
        else:
            self.est_errors = min(self.est_errors + 1, ERROR_COUNT_MAX)
        # A slot-start estimate beat taken just before a sample framing error
        # may still be waiting to be written, and then opens its group after
        # the flush. The ports cannot show which, so the caller is told. Where
        # the error's beat is a sample slot start, such a beat is skipped
        # after the flush instead, and its slot is dropped in either order.
        current = self.est_current
        if bit == SAMPLE_FRAMING and not slot_start and current is not None and current.slot_start \
                and len(current.beats) <= 1 + EST_UNWRITTEN_AFTER:
            self.events.append(("order free", len(current.beats)))
        self.events.append(("framing", reason))
        self._mark_run()
        self._lose_sync()
        if behind:
            self.est_skip = True

    # estimate input

    def est_waiting_groups(self):
        return len(self.est_groups)

    def est_blocked(self):
        """True while the input buffer is full, so that the port takes no estimate beat."""
        return len(self.est_buffer) >= EST_BUFFER_BEATS

    def _held_groups(self):
        # a paired group gives its group slot up, since its loads begin with
        # its first RB at the latest
        return len(self.est_groups) + (self.est_current is not None)

    def _unloaded(self, sram):
        """The RBs held in one SRAM that are not yet loaded. The loads run one RB ahead of the RBs started, so
        RB r of the paired group is loaded once RB r - 1 has started, and the oldest waiting group's RB 0 once
        every RB of the paired group has started."""
        count = 0
        next_loaded = True
        if self.group is not None:
            started = self.group_rbs_started
            count += started < sram < self.group.rbs
            next_loaded = started >= self.group.rbs
        for index, group in enumerate(self.est_groups):
            count += sram < group.rbs and not (index == 0 and sram == 0 and next_loaded)
        current = self.est_current
        if current is not None:
            count += sram < current.rbs and len(current.beats) > 2 * sram
        return count

    def _abandons(self, tuser):
        """While the sample input drops, a beat that opens a third group without slot start belongs to the slot whose
        two groups are held, and the upstream may hold that slot's next sample RB until the third group is in. The
        slot is given up unless its sample slot start is known to be still to come: after reset while no sample beat
        was dropped and no slot start taken, or after the late slot start of the slot given up last while the RBs
        started since then are no more than that slot's estimate RBs."""
        if self.sample_sync or not self.est_sync or self.est_current is not None or tuser & USER_SLOT_START:
            return False
        if self._held_groups() < GROUP_SLOTS:
            return False
        if self.tracking:
            return self.dropped_rbs > self.given_up_rbs or self.given_up_rbs == RESYNC_COUNT_MAX
        return self.slot_start_taken or self.sample_dropped

    def _relocks(self, tuser):
        """A slot-start estimate beat that finds the estimate input in sync while the sample input is not belongs to
        a later slot than the one held, whose sample slot start has passed, so the held groups will never pair."""
        return bool(tuser & USER_SLOT_START) and self.est_sync and not self.sample_sync

    def _write_waits(self, tuser):
        if self._relocks(tuser):
            return False
        opens = self.est_current is None and (self.est_sync or bool(tuser & USER_SLOT_START))
        if opens:
            return self._held_groups() >= GROUP_SLOTS or self._unloaded(0) >= 2
        # the first beat of each RB needs one of the two halves of its SRAM
        current = self.est_current
        position = len(current.beats) if current is not None else None
        return position is not None and position < 2 * current.rbs and position % 2 == 0 \
            and self._unloaded(position // 2) >= 2

    def est_beat(self, tdata, tuser, tlast):
        if self.est_blocked():
            raise RuntimeError("estimate beat taken with the input buffer full")
        self.est_buffer.append((tdata, tuser, tlast))
        self._write_estimates()

    def _write_estimates(self):
        while self.est_buffer:
            if self._abandons(self.est_buffer[0][1]):
                self._give_up()
            elif self._write_waits(self.est_buffer[0][1]):
                break
            self._write_est(*self.est_buffer.popleft())

    def _write_est(self, tdata, tuser, tlast):
        if self._relocks(tuser):
            self._clear_estimates()
            self.given_up_parity = None
            self.tracking = False
            self.events.append(("estimates relock",))
        if self.counting:
            self._count_given_up(tuser)
        if self.est_current is None:
            if not self.est_sync:
                if not (tuser >> 6) & 1:
                    return
                if self.est_skip:
                    self.est_skip = False
                    self.events.append(("slot skipped",))
                    return
                self.est_sync = True
            if (tuser >> 6) & 1:
                self.est_parity = (tuser >> 7) & 1
            self.est_current = EstimateGroup(tuser, self.est_parity)
        group = self.est_current
        group.beats.append((tdata, tuser))
        position = len(group.beats) - 1
        if position == group.length - 1:
            if tlast:
                self.est_groups.append(group)
                self.est_current = None
            else:
                self._framing_error(EST_FRAMING, "estimate group without tlast")
        elif tlast:
            self._framing_error(EST_FRAMING, "estimate tlast at beat %d of %d" % (position, group.length))

    def _give_up(self):
        self.given_up_parity = self.est_groups[0].parity
        self.tracking = False
        self.counting = True
        self.counted_beats = 0
        self.given_up_rbs = sum(group.rbs for group in self.est_groups)
        self._clear_estimates()
        self.events.append(("estimates abandon",))

    def _count_given_up(self, tuser):
        """The slot given up has the RBs of the two groups held, and one for every 128 beats dropped after it, up to
        the next slot-start beat."""
        if tuser & USER_SLOT_START:
            self.counting = False
            return
        self.counted_beats += 1
        if self.counted_beats % EST_BEATS_PER_RB == 0:
            self.given_up_rbs = min(self.given_up_rbs + 1, RESYNC_COUNT_MAX)

    def _oldest_group(self):
        return self.est_groups[0] if self.est_groups else self.est_current

    def _restart_estimates(self, skip):
        """A dropped sample slot start frees both group slots. A slot-start estimate beat that was offered or
        waiting when the sample beat was taken belongs to the dropped slot, so that slot is skipped too."""
        self._clear_estimates()
        self.est_skip = skip
        self.events.append(("estimates restart", skip))

    def _slot_start_waiting(self):
        return any(beat[1] & USER_SLOT_START for beat in self.est_buffer)

    # sample input

    def sample_blocked(self, tuser):
        """True while the beat would wait for an estimate group that has not closed."""
        if tuser & USER_CONFIG or self.est_groups:
            return False
        if not self.sample_sync:
            oldest = self._oldest_group()
            return bool(tuser & USER_SLOT_START) and oldest is not None and oldest.parity == (tuser >> 7) & 1
        if self.rb is not None or not tuser & (USER_GROUP_START | USER_SLOT_START):
            return False
        return self.group is None or self.group_rbs_ended >= self.group.rbs

    def sample_beat(self, tdata, tuser, tlast, est_offered=False):
        """Takes a sample beat. est_offered tells that a slot-start estimate beat is offered and not yet taken."""
        if tuser & USER_CONFIG:
            self._packet(tdata, tlast)
            return
        self._sample(tdata, tuser, tlast, est_offered)
        self._write_estimates()

    def _sample(self, tdata, tuser, tlast, est_offered):
        if tuser & USER_SLOT_START:
            self._note_slot_start((tuser >> 7) & 1)
        if not self.sample_sync:
            # an RB starts at the first dropped beat after a tlast
            rb_start = not self.dropped_rb_open
            self.dropped_rb_open = not tlast
            if not tuser & USER_SLOT_START:
                self.sample_dropped = True
                if rb_start:
                    self.dropped_rbs = min(self.dropped_rbs + 1, RESYNC_COUNT_MAX)
                return
            oldest = self._oldest_group()
            if oldest is None or oldest.parity != (tuser >> 7) & 1:
                self.status |= RESYNC
                self.events.append(("resync drop",))
                self._restart_estimates(est_offered or self._slot_start_waiting())
                return
            self.sample_sync = True
            self.group = None
            self.group_rbs_ended = 0
            self.events.append(("resync",))
        if self.rb is None and not self._start_rb(tuser, est_offered):
            return
        rb = self.rb
        rb["beats"].append(tdata)
        if len(rb["beats"]) == RE_BEATS:
            self._finish_re(rb)
            rb["beats"] = []
        if tlast:
            if rb["beats"]:
                self.status |= PARTIAL_RE
            self.rb_count = (self.rb_count + 1) & 0xFFFFFFFF
            self.group_rbs_ended += 1
            self.rb = None

    def _note_slot_start(self, parity):
        """The first sample slot start after a give-up with the parity of the slot given up is that slot's late slot
        start, from which the dropped RBs are counted at their first beat, its own RB included. Any other sample slot
        start ends the count."""
        self.slot_start_taken = True
        self.tracking = self.given_up_parity == parity
        self.given_up_parity = None
        if self.tracking:
            self.dropped_rbs = 1

    def _start_rb(self, tuser, est_offered=False):
        group_start = bool(tuser & (USER_GROUP_START | USER_SLOT_START))
        # a slot-start estimate beat offered or waiting when a sample slot
        # start is taken is skipped if that sample beat is a framing error
        slot_start = bool(tuser & USER_SLOT_START)
        behind = slot_start and (est_offered or self._slot_start_waiting())
        if group_start:
            if self.group is not None and self.group_rbs_ended < self.group.rbs:
                self._framing_error(SAMPLE_FRAMING, "group start after %d of %d RBs" % (self.group_rbs_ended, self.group.rbs),
                                    slot_start, behind)
                return False
            if not self.est_groups:
                raise RuntimeError("sample group start with no estimate group closed")
            group = self.est_groups.popleft()
            if tuser & USER_SLOT_START:
                self.slot_parity = (tuser >> 7) & 1
                if group.parity != self.slot_parity:
                    self._framing_error(SAMPLE_FRAMING, "slot parity differs from the estimate group", slot_start, behind)
                    return False
            elif group.slot_start:
                self._framing_error(SAMPLE_FRAMING, "group start paired with a slot-start estimate group")
                return False
            self.group = group
            self.group_rbs_started = 0
            self.group_rbs_ended = 0
        elif self.group is None or self.group_rbs_ended >= self.group.rbs:
            self._framing_error(SAMPLE_FRAMING, "RB beyond its group without a group start")
            return False
        self.rb = {"group": self.group, "number": self.group_rbs_ended, "exponent": tuser & 0xF, "mask": self.mask,
                   "gram": self.control & 1, "beats": []}
        self.group_rbs_started += 1
        if self.rb["gram"]:
            h_real, h_imag, est_exponent = self._channel(self.rb)
            for index, (i, j, real, imag) in enumerate(gram(h_real, h_imag, self.mask)):
                word = gram_word(i, j, real, imag, 2 * est_exponent)
                self.gram.append([int(index == len(GRAM_ENTRIES) - 1), word, 0])
        return True

    # estimates are unpacked when an RB first needs them, since an RB of no
    # RE without Gram never does
    def _channel(self, rb):
        if "h_real" not in rb:
            rb["h_real"], rb["h_imag"], rb["est_exponent"] = rb["group"].channel(rb["number"])
        return rb["h_real"], rb["h_imag"], rb["est_exponent"]

    def _finish_re(self, rb):
        y_real = np.zeros(ANTENNAS, dtype=np.int64)
        y_imag = np.zeros(ANTENNAS, dtype=np.int64)
        for beat, tdata in enumerate(rb["beats"]):
            for lane, (real, imag) in enumerate(unpack_lanes(tdata, TILE_ANTENNAS)):
                y_real[TILE_ANTENNAS * beat + lane] = real
                y_imag[TILE_ANTENNAS * beat + lane] = imag
        h_real, h_imag, est_exponent = self._channel(rb)
        exponent = rb["exponent"] + est_exponent
        z = matched_filter(h_real, h_imag, y_real, y_imag, rb["mask"])
        for layer, (real, imag) in enumerate(z):
            self.mf.append([0, int(layer == LAYERS - 1), mf_word(layer, real, imag, exponent), 0])
        self.re_count = (self.re_count + 1) & 0xFFFFFFFF

    # both inputs at one edge

    def beats_together(self, sample, estimate):
        """Takes a sample and an estimate beat that meet, and returns which of them were framing errors."""
        # A packet goes first, so that an error in the cycle of a STATUS clear
        # leaves its bit set. Otherwise each input is judged on the state that
        # both had before the edge, and an error on either drops both.
        if sample[1] & USER_CONFIG:
            self.sample_beat(*sample)
            return False, self._framing_in(self.est_beat, estimate)
        held = (self.est_sync, self.est_parity, self.est_current, deque(self.est_groups), self.est_skip)
        offered = bool(estimate[1] & USER_SLOT_START)
        sample_error = self._framing_in(lambda *beat: self.sample_beat(*beat, est_offered=offered), sample)
        if sample_error:
            self.est_sync, self.est_parity, self.est_current, self.est_groups, self.est_skip = held
        est_error = self._framing_in(self.est_beat, estimate)
        if sample_error:
            self._lose_sync()
            self.est_skip = bool(sample[1] & USER_SLOT_START) and self._slot_start_waiting()
        return sample_error, est_error

    def _framing_in(self, take, beat):
        count = len(self.events)
        take(*beat)
        return any(event[0] == "framing" for event in self.events[count:])

    # configuration

    def register(self, address):
        return {ADDR_ID: ID_VALUE, ADDR_CONTROL: self.control, ADDR_MASK_LO: self.mask & 0xFFFFFFFF,
                ADDR_MASK_HI: self.mask >> 32, ADDR_STATUS: self.status, ADDR_RE_COUNT: self.re_count,
                ADDR_RB_COUNT: self.rb_count, ADDR_ERRORS: (self.est_errors << 16) | self.sample_errors}[address]

    def _packet(self, tdata, tlast):
        data = tdata & 0xFFFFFFFF
        tag = (tdata >> 32) & 0xFF
        address = (tdata >> 40) & 0xF
        write = (tdata >> 44) & 1
        # precedence of the error codes: format, then in_rb, then address
        if not tlast:
            status = STATUS_FORMAT
        elif self.sample_sync and self.rb is not None:
            status = STATUS_IN_RB
        elif address > ADDR_ERRORS or (write and address in READ_ONLY):
            status = STATUS_ADDRESS
        else:
            status = STATUS_OK
        # an applied write answers with the data it wrote, and a refused packet with 0
        value = 0
        if status == STATUS_OK:
            if write:
                value = data
                if address == ADDR_CONTROL:
                    self.control = data & 1
                elif address == ADDR_MASK_LO:
                    self.mask = (self.mask & ~0xFFFFFFFF) | data
                elif address == ADDR_MASK_HI:
                    self.mask = (self.mask & 0xFFFFFFFF) | (data << 32)
                elif address == ADDR_STATUS:
                    self.status &= ~data
            else:
                value = self.register(address)
        else:
            self.status |= CONFIG_ERROR
        self.events.append(("packet", address, write, status))
        self.mf.append([1, 1, response_word(value, tag, address, write, status), 0])
