#!/usr/bin/env python3
import argparse
import pathlib

import numpy as np

import gme_model as gm

SEED = 20240611
ROOT = pathlib.Path(__file__).resolve().parents[1]
ORDER_GAP = 200
NO_WAIT = (0, 0, 0)
OTHER_ORDERS = ("sample", "together")
READ_OFFSETS = range(-3, 4)
BOTH_OFFSETS = (-30, -3, -2, -1, 0, 1, 2, 3, 30)
BAD_EST_BEAT = 10
HELD_GAP = 100
HELD_RESPONSES = 42
HELD_SLOT_START_PACKETS = 45
LOAD_ENDED_RES = 20
ERROR_WRITE_GAP = 89
ERROR_WRITE_OFFSETS = range(-2, 3)
PULSE_LOWS = (1, 2, 3)
PULSE_LONG_RES = 40
PULSE_STREAM_BEATS = 24 * gm.RE_BEATS
PULSE_HOLD = 1000
SATURATION_RESET_ROUNDS = 300

# words of a reset's mode
MODE_TEST = 1 << 0
MODE_IDLE = 1 << 1
MODE_STREAMING = 1 << 2


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.samples = []
        self.ests = []
        self.sample_waits = {}
        self.est_waits = {}
        self.drains = set()
        self.resets = []
        self.mf_ready = 0
        self.gram_ready = 0
        self.mf_hold = (0, 0)
        self.measure = False
        self.power_on_low = 8
        self.watchdog = 0
        self.sample_gap = None
        self.est_gap = None
        self.noise = False
        self.groups = []
        self.section_groups = 0
        self.races = []
        self.est_repeats = {}
        self.blocks = []
        self.resumes = []

    # random data

    def channel(self, kind="random"):
        shape = (gm.ANTENNAS, gm.LAYERS)
        if kind == "random":
            return self.rng.integers(-128, 128, shape), self.rng.integers(-128, 128, shape)
        real, imag = kind
        return np.full(shape, real, dtype=np.int64), np.full(shape, imag, dtype=np.int64)

    def re_samples(self, kind="random"):
        if kind == "random":
            return self.rng.integers(-128, 128, gm.ANTENNAS), self.rng.integers(-128, 128, gm.ANTENNAS)
        real, imag = kind
        return np.full(gm.ANTENNAS, real, dtype=np.int64), np.full(gm.ANTENNAS, imag, dtype=np.int64)

    def tuser_noise(self):
        return int(self.rng.integers(0, 256))

    def random_gap(self, profile):
        if profile is None:
            return 0
        draw = self.rng.random()
        if draw < profile[0]:
            return int(self.rng.integers(1, 5))
        if draw < profile[0] + profile[1]:
            return int(self.rng.integers(40, 256))
        return 0

    # streams

    def add_samples(self, beats, gaps=True):
        first = len(self.samples)
        for tdata, tuser, tlast in beats:
            gap = self.random_gap(self.sample_gap) if gaps else 0
            self.samples.append([tdata, tuser, tlast, gap])
        return first, len(self.samples) - 1

    def add_ests(self, beats, gaps=True):
        first = len(self.ests)
        for tdata, tuser, tlast in beats:
            gap = self.random_gap(self.est_gap) if gaps else 0
            self.ests.append([tdata, tuser, tlast, gap])
        return first, len(self.ests) - 1

    def packet(self, address, write=False, data=0, tag=None, tlast=True, gap=0):
        tag = int(self.rng.integers(0, 256)) if tag is None else tag
        tuser = self.tuser_noise() if self.noise else 0
        index = len(self.samples)
        self.samples.append([*gm.packet_beat(address, write, data, tag, tlast, tuser), gap])
        return index

    def wait_sample(self, index, est=0, mf=0, gram=0, gap=None, drain=False):
        wait = self.sample_waits.setdefault(index, [0, 0, 0])
        wait[0] = max(wait[0], est)
        wait[1] = max(wait[1], mf)
        wait[2] = max(wait[2], gram)
        if gap is not None:
            self.samples[index][3] = max(self.samples[index][3], gap)
        if drain:
            self.drains.add(("sample", index))

    def wait_est(self, index, sample=0, mf=0, gram=0, gap=None, drain=False):
        wait = self.est_waits.setdefault(index, [0, 0, 0])
        wait[0] = max(wait[0], sample)
        wait[1] = max(wait[1], mf)
        wait[2] = max(wait[2], gram)
        if gap is not None:
            self.ests[index][3] = max(self.ests[index][3], gap)
        if drain:
            self.drains.add(("est", index))

    def reset(self, sample=0, est=0, mf=0, gram=0, delay=0, low=6, drained=False, mode=0, hold=0, beats=False):
        """A reset once the inputs have taken the given numbers of lines, or of beats where beats is set."""
        self.resets.append({"trigger": [sample, est, mf, gram], "delay": delay, "low": low, "drained": drained,
                            "post_sample": len(self.samples), "post_est": len(self.ests), "mode": mode, "hold": hold,
                            "beats": beats})
        self.section_groups = len(self.groups)

    # repeated blocks

    def repeat(self, sample_first, est_first, rounds):
        """Offers the lines of each input from the given one to the last, rounds times in all."""
        self.blocks.append({"lines": ((sample_first, len(self.samples) - sample_first),
                                      (est_first, len(self.ests) - est_first)), "rounds": rounds})
        return len(self.blocks) - 1

    def block_at(self, kind, line):
        for number, block in enumerate(self.blocks):
            first, lines = block["lines"][kind]
            if first <= line < first + lines:
                return number
        return None

    def shift(self, kind, count, own=None):
        """Beat number of a count of lines of one input (0 samples, 1 estimates), which adds the later rounds of
        every block that it passes. A line of block own counts the other input's part of that block in its round."""
        beats = count
        for number, block in enumerate(self.blocks):
            first, lines = block["lines"][kind]
            end = first + lines
            if number == own:
                if count > end:
                    raise ValueError("%s: a line of a repeated block waits for beats after it" % self.name)
            elif end <= count:
                beats += (block["rounds"] - 1) * lines
            elif first < count:
                raise ValueError("%s: a count outside a repeated block ends inside it" % self.name)
        return beats

    def beat_number(self, kind, line):
        """Beat number of a line, in the first round where it belongs to a block."""
        return self.shift(kind, line, self.block_at(kind, line))

    def block_starts(self):
        return [[self.shift(kind, block["lines"][kind][0]) for block in self.blocks] for kind in (0, 1)]

    def locate(self, kind, beat, starts):
        """Line, block and round of a beat number."""
        added = 0
        for number, block in enumerate(self.blocks):
            first, lines = block["lines"][kind]
            start = starts[kind][number]
            if beat < start:
                break
            span = lines * block["rounds"]
            if beat < start + span:
                round_, position = divmod(beat - start, lines)
                return first + position, number, round_
            added += span - lines
        return beat - added, None, 0

    def beat_waits(self, kind):
        """Waits by beat number, in the first round for a block's lines."""
        table = self.est_waits if kind else self.sample_waits
        waits = {}
        for line, (other, mf, gram) in table.items():
            own = self.block_at(kind, line)
            if own is not None and (mf or gram):
                raise ValueError("%s: a line of a repeated block waits for outputs" % self.name)
            waits[self.beat_number(kind, line)] = [self.shift(1 - kind, other, own), mf, gram]
        return waits

    def check_blocks(self, errors):
        """The testbench skips the estimate lines of a block that a met wait of a later line passes over. That is
        safe where each such wait follows a sample framing error, since the skipped beats would then be dropped,
        and where no skipped line has a slot start. A block gives no outputs, so its outputs cannot be cut."""
        sample_errors = set()
        for _, _, kind, beat in errors:
            if kind == 0:
                sample_errors.add(beat)
            elif self.locate(1, beat, self.block_starts())[1] is not None:
                raise ValueError("%s: an estimate framing error inside a repeated block" % self.name)
        waits = self.beat_waits(1)
        starts = self.block_starts()
        for number, block in enumerate(self.blocks):
            (sample_first, sample_lines), (est_first, est_lines) = block["lines"]
            waiting = [position for position in range(est_lines) if starts[1][number] + position in waits]
            for position in range(est_lines):
                if position not in waiting and self.ests[est_first + position][1] & gm.USER_SLOT_START:
                    raise ValueError("%s: a skippable estimate line has a slot start" % self.name)
            for round_ in range(block["rounds"]):
                for position in waiting:
                    if round_ == 0 and position == 0:
                        continue
                    target = waits[starts[1][number] + position][0]
                    if target >= starts[0][number]:
                        target += round_ * sample_lines
                    if target - 1 < starts[0][number] or target - 1 not in sample_errors:
                        raise ValueError("%s: estimate line %d of block %d waits for a beat that is no sample framing "
                                         "error in round %d" % (self.name, est_first + position, number, round_))

    def sample_error_block(self, rounds):
        """Two slots a round, each a 1-RB estimate group and an RB of one beat followed by a beat without group
        start, so each slot is one sample framing error. A slot-start sample beat waits only for its estimate group
        to open, and the next estimate group for the error."""
        sample_first, est_first = len(self.samples), len(self.ests)
        zero = self.channel((0, 0))
        for parity in (0, 1):
            est, _ = self.add_ests(gm.estimate_group_beats([(*zero, 0)], True, parity), gaps=False)
            self.wait_est(est, sample=len(self.samples))
            first, _ = self.add_samples(self.rb_beats(rb(0, extra=1, exponent=0), True, True, parity), gaps=False)
            self.add_samples(self.rb_beats(rb(0, extra=1, exponent=0), False, False, parity), gaps=False)
            self.wait_sample(first, est=est + 1)
        return self.repeat(sample_first, est_first, rounds)

    # races between the two inputs

    def race(self, sample, est, offset=0):
        """Offers a sample and an estimate beat together, the sample beat offset cycles after the estimate beat."""
        self.wait_sample(sample, est=est, gap=ORDER_GAP + max(offset, 0))
        self.wait_est(est, sample=sample, gap=ORDER_GAP + max(-offset, 0))
        self.races.append((sample, est))

    def est_error(self, copies=1, fence=True):
        """An estimate beat with slot start and tlast, an estimate framing error in any state of the input."""
        index = len(self.ests)
        self.ests.append([0, gm.USER_SLOT_START, 1, 0])
        if copies > 1:
            self.est_repeats[index] = copies - 1
        if fence:
            self.wait_est(index, sample=len(self.samples), gap=ORDER_GAP)
        return index

    def settled(self, address, write=False, data=0, tag=None):
        """A packet sent once every estimate beat so far has had time to act."""
        index = self.packet(address, write, data, tag)
        self.wait_sample(index, est=len(self.ests), gap=ORDER_GAP)
        return index

    def both_framing(self, parity, offset):
        """A sample framing error offered with an early estimate tlast in the group after the slot's first."""
        bad_sample = self.framing_slot(parity)
        h_real, h_imag = self.channel()
        beats = gm.estimate_group_beats([(h_real, h_imag, 0)])[:BAD_EST_BEAT + 1]
        beats[-1] = beats[-1][:2] + (1,)
        _, bad_est = self.add_ests(beats)
        self.race(bad_sample, bad_est, offset)

    def fenced_slot(self, parity, rbs, count=None):
        """Lays a slot of one group once every beat before it has been taken, and returns the group."""
        fence = len(self.samples)
        first_est = (self.resets[-1]["post_est"] if self.resets else 0) == len(self.ests)
        spec = group(rbs, est="free")
        if count is not None:
            spec["count"] = count
        laid = self.lay([slot(parity, [spec])])[0]
        if not first_est:
            self.wait_est(laid["est"][0], sample=fence, gap=ORDER_GAP)
        self.wait_sample(laid["rbs"][0][0], est=laid["est"][1] + 1, gap=ORDER_GAP)
        return laid

    def framing_slot(self, parity, after_error=()):
        """A slot of one 1-RB group whose second RB comes without a group start, with packets right after
        the beat that is the sample framing error."""
        laid = self.fenced_slot(parity, [rb(0, extra=1), rb(0, extra=2, inside={1: list(after_error)})], count=1)
        return laid["rbs"][1][0]

    # slots, groups and RBs

    def rb_beats(self, spec, group_start, slot_start, parity):
        res = [self.re_samples(spec.get("data", "random")) for _ in range(spec.get("res", 1))]
        extra = [int(self.rng.integers(0, 1 << 63)) | (int(self.rng.integers(0, 1 << 63)) << 64)
                 for _ in range(spec.get("extra", 0))]
        if not res and not extra:
            raise ValueError("%s: an RB needs at least one beat" % self.name)
        exponent = spec.get("exponent", int(self.rng.integers(0, 16)))
        noise = self.tuser_noise if self.noise else None
        return gm.sample_rb_beats(res, exponent, group_start, slot_start, parity, extra, noise)

    def lay(self, slots):
        """Lays out slots on both streams with the lead rule, and returns the groups in order."""
        laid = []
        for slot in slots:
            for number, group in enumerate(slot["groups"]):
                slot_start = number == 0 and slot.get("start", True)
                entry = {"slot": slot, "spec": group, "slot_start": slot_start, "parity": slot["parity"],
                         "est": None, "rbs": []}
                if group.get("est", "lead") != "none":
                    rbs = []
                    for rb in group["rbs"][:group.get("count", len(group["rbs"]))]:
                        h_real, h_imag = self.channel(rb.get("channel", "random"))
                        rbs.append((h_real, h_imag, rb.get("est_exponent", int(self.rng.integers(0, 16)))))
                    beats = gm.estimate_group_beats(rbs, slot_start, slot["parity"],
                                                    self.tuser_noise if self.noise else None)
                    entry["est"] = self.add_ests(beats)
                laid.append(entry)
        for entry in laid:
            slot, group = entry["slot"], entry["spec"]
            if group.get("samples", True) is False:
                continue
            for number, rb in enumerate(group["rbs"][:group.get("sent", len(group["rbs"]))]):
                for packet in rb.get("before", []):
                    self.packet(*packet)
                group_start = number == 0 and not rb.get("no_group_start", False)
                slot_start = entry["slot_start"] and number == 0 and not rb.get("no_slot_start", False)
                beats = self.rb_beats(rb, group_start or rb.get("group_start", False),
                                      slot_start or rb.get("slot_start", False), rb.get("parity", slot["parity"]))
                inside = rb.get("inside", {})
                first = len(self.samples)
                for offset, beat in enumerate(beats):
                    for packet in inside.get(offset, []):
                        self.packet(*packet)
                    self.add_samples([beat])
                entry["rbs"].append((first, len(self.samples) - 1))
                for packet in rb.get("after", []):
                    self.packet(*packet)
        earlier = self.groups[self.section_groups:]
        context = earlier[-1:] + laid
        for index, entry in enumerate(context):
            following = context[index + 1] if index + 1 < len(context) else None
            if following is None or not entry["rbs"] or following["est"] is None:
                continue
            timing = following["spec"].get("est", "lead")
            last_rb = entry["rbs"][min(entry["spec"].get("count", len(entry["rbs"])), len(entry["rbs"])) - 1]
            last_rb_first = last_rb[0]
            if timing == "lead":
                self.wait_sample(last_rb_first, est=following["est"][1] + 1)
            elif timing == "late":
                self.wait_est(following["est"][0], sample=last_rb[1] + 1)
            elif timing != "free":
                raise ValueError("%s: unknown estimate timing %s" % (self.name, timing))
        for index, entry in enumerate(context):
            previous = context[index - 1] if index else None
            if entry["slot_start"] and entry["rbs"] and entry["est"] and (previous is None or not previous["rbs"]):
                self.wait_sample(entry["rbs"][0][0], est=entry["est"][0] + 1, gap=ORDER_GAP)
        first_of_slot = {}
        for entry in earlier + laid:
            if entry["slot_start"] and entry["rbs"]:
                first_of_slot[id(entry["slot"])] = entry["rbs"][0][0]
        previous = None
        for entry in earlier + laid:
            if entry["slot_start"]:
                if previous is not None and id(previous) in first_of_slot and entry["est"] is not None:
                    self.wait_est(entry["est"][0], sample=first_of_slot[id(previous)] + 1)
                previous = entry["slot"]
        self.groups.extend(laid)
        return laid

    # expected outputs

    def simulate(self, est_first=True, flips=None, late_write=None):
        """Runs the model over the case, every round of each block. A race goes estimate first unless flips gives
        it another order. late_write, a sample beat and an estimate beat taken before it, has the estimate beats
        from that one on written only after the sample beat."""
        flips = flips or {}
        held_back = []
        races = {(self.beat_number(0, sample), self.beat_number(1, est)): number
                 for number, (sample, est) in enumerate(self.races)}
        if any(self.block_at(0, sample) is not None or self.block_at(1, est) is not None for sample, est in self.races):
            raise ValueError("%s: a race inside a repeated block" % self.name)
        if any(self.block_at(stream == "est", index) is not None for stream, index in self.drains):
            raise ValueError("%s: a beat of a repeated block waits for outputs to drain" % self.name)
        met = set()
        engine = gm.Engine()
        waits = (self.beat_waits(0), self.beat_waits(1))
        starts = self.block_starts()
        bounds = [(0, 0)] + [(self.shift(0, r["post_sample"]), self.shift(1, r["post_est"])) for r in self.resets]
        bounds.append((self.shift(0, len(self.samples)), self.shift(1, len(self.ests))))
        drains = {}
        posts = []
        errors = []
        free_orders = []
        beats = ([tuple(beat[:3]) for beat in self.samples], [tuple(beat[:3]) for beat in self.ests])
        drained = [{index for stream, index in self.drains if stream == name} for name in ("sample", "est")]

        # waits of each block's lines by their place in a round
        block_waits = [[[waits[kind].get(starts[kind][number] + position, NO_WAIT)
                         for position in range(block["lines"][kind][1])]
                        for number, block in enumerate(self.blocks)] for kind in (0, 1)]

        def framing_since(count):
            return len(engine.events) > count and any(event[0] == "framing" for event in engine.events[count:])

        def note_free_orders(count, sample_beat, est_taken):
            for event in engine.events[count:]:
                if event[0] == "order free":
                    free_orders.append((sample_beat, est_taken - event[1]))

        def est_offered():
            """True where the next estimate beat is a slot start whose wait is met, so that it is offered."""
            if e >= e_end:
                return False
            line, _, _, wait = e_place
            return (bool(beats[1][line][1] & gm.USER_SLOT_START) and s >= wait[0] and len(engine.mf) >= wait[1]
                    and len(engine.gram) >= wait[2])

        def place_of(kind, beat, before=None):
            """Line, block, round and wait of a beat, found from the beat before it inside a block."""
            if before is not None and before[1] is not None:
                line, number, round_, _ = before
                first, lines = self.blocks[number]["lines"][kind]
                line += 1
                if line == first + lines:
                    line = first
                    round_ += 1
                if round_ == self.blocks[number]["rounds"]:
                    line, number, round_ = self.locate(kind, beat, starts)
            else:
                line, number, round_ = self.locate(kind, beat, starts)
            if number is None:
                return line, number, round_, waits[kind].get(beat, NO_WAIT)
            wait = block_waits[kind][number][line - self.blocks[number]["lines"][kind][0]]
            if round_ and wait[0] >= starts[1 - kind][number]:
                wait = [wait[0] + round_ * self.blocks[number]["lines"][1 - kind][1], wait[1], wait[2]]
            return line, number, round_, wait

        for section in range(len(bounds) - 1):
            s, e = bounds[section]
            s_end, e_end = bounds[section + 1]
            s_place = e_place = None
            while s < s_end or e < e_end:
                take_sample = False
                if s < s_end:
                    if s_place is None:
                        s_place = place_of(0, s)
                    wait = s_place[3]
                    take_sample = (e >= wait[0] and len(engine.mf) >= wait[1] and len(engine.gram) >= wait[2]
                                   and not engine.sample_blocked(beats[0][s_place[0]][1]))
                take_est = False
                if e < e_end:
                    if e_place is None:
                        e_place = place_of(1, e)
                    wait = e_place[3]
                    take_est = (s >= wait[0] and len(engine.mf) >= wait[1] and len(engine.gram) >= wait[2]
                                and (len(held_back) <= gm.EST_UNWRITTEN_AFTER if late_write and e >= late_write[1]
                                     else not engine.est_blocked()))
                if not take_sample and not take_est:
                    raise RuntimeError("%s: streams wait on each other at sample %d, estimate %d" % (self.name, s, e))
                race = races.get((s, e)) if take_sample and take_est else None
                together = False
                est_goes_first = est_first
                if race is not None:
                    met.add(race)
                    together = flips.get(race) == "together"
                    est_goes_first = flips.get(race) != "sample"
                outputs = len(engine.mf), len(engine.gram)
                if together:
                    for stream, place in enumerate((s_place, e_place)):
                        if place[0] in drained[stream]:
                            drains[(("sample", "est")[stream], place[0])] = outputs
                    before = len(engine.events)
                    sample_error, est_error = engine.beats_together(beats[0][s_place[0]], beats[1][e_place[0]])
                    note_free_orders(before, s, e)
                    if sample_error:
                        errors.append((len(engine.mf), len(engine.gram), 0, s))
                    if est_error:
                        errors.append((len(engine.mf), len(engine.gram), 1, e))
                    in_block = s_place[1] is not None or e_place[1] is not None
                    s += 1
                    e += 1
                    s_place = place_of(0, s, s_place)
                    e_place = place_of(1, e, e_place)
                elif take_est and (est_goes_first or not take_sample):
                    line = e_place[0]
                    if line in drained[1]:
                        drains[("est", line)] = outputs
                    late = late_write is not None and e >= late_write[1]
                    if late:
                        if self.est_repeats.get(line):
                            raise ValueError("%s: a repeated estimate line written late" % self.name)
                        held_back.append(beats[1][line])
                    for _ in range(0 if late else 1 + self.est_repeats.get(line, 0)):
                        before = len(engine.events)
                        engine.est_beat(*beats[1][line])
                        if framing_since(before):
                            errors.append((len(engine.mf), len(engine.gram), 1, e))
                    in_block = e_place[1] is not None
                    e += 1
                    e_place = place_of(1, e, e_place)
                else:
                    line = s_place[0]
                    if line in drained[0]:
                        drains[("sample", line)] = outputs
                    before = len(engine.events)
                    waiting = any(beat[1] & gm.USER_SLOT_START for beat in held_back)
                    engine.sample_beat(*beats[0][line], est_offered=est_offered() or waiting)
                    note_free_orders(before, s, e)
                    if framing_since(before):
                        errors.append((len(engine.mf), len(engine.gram), 0, s))
                    if late_write and s == late_write[0]:
                        for beat in held_back:
                            engine.est_beat(*beat)
                        held_back = []
                        late_write = None
                    in_block = s_place[1] is not None
                    s += 1
                    s_place = place_of(0, s, s_place)
                if in_block and outputs != (len(engine.mf), len(engine.gram)):
                    raise ValueError("%s: a repeated block gives outputs" % self.name)
            if section < len(self.resets):
                posts.append(engine.reset())
        if len(met) != len(self.races):
            raise RuntimeError("%s: races %s never offer both beats at once" % (
                self.name, sorted(set(range(len(self.races))) - met)))
        if late_write:
            raise RuntimeError("%s: sample beat %d of a late write is never taken" % (self.name, late_write[0]))
        self.free_orders = free_orders
        return engine, drains, posts, errors

    def cut_points(self, engine, errors):
        """Where errors cut the outputs, counting MF results only, since responses are never lost."""
        points = []
        for mf, gram, _, _ in errors:
            point = (sum(1 for entry in engine.mf[:mf] if not entry[0]), gram)
            if not points or points[-1] != point:
                points.append(point)
        return points

    def either_span(self, full, short):
        """The MF results and Gram beats that full has and short lacks, where short is full with one run of
        results removed (the responses among them stay). None where both are the same."""
        spans = []
        for stream, response in ((full.mf, lambda entry: entry[0]), (full.gram, lambda entry: False)):
            other = short.mf if stream is full.mf else short.gram
            start = 0
            while start < min(len(stream), len(other)) and stream[start] == other[start]:
                start += 1
            end, other_end = len(stream), len(other)
            while end > start and other_end > start and stream[end - 1] == other[other_end - 1]:
                end -= 1
                other_end -= 1
            removed = [index for index in range(start, end) if not response(stream[index])]
            kept = [stream[index] for index in range(start, end) if response(stream[index])]
            if kept != other[start:other_end]:
                raise RuntimeError("%s: a late estimate write changes more than one run of outputs" % self.name)
            spans.append(removed)
        if not spans[0] and not spans[1]:
            return None
        return spans

    def expected(self):
        engine, drains, posts, errors = self.simulate(est_first=True)
        free_orders = self.free_orders
        self.check_blocks(errors)
        other, other_drains, other_posts, other_errors = self.simulate(est_first=False)
        if (engine.mf != other.mf or engine.gram != other.gram or posts != other_posts or drains != other_drains
                or self.cut_points(engine, errors) != self.cut_points(other, other_errors)
                or self.free_orders != free_orders):
            raise RuntimeError("%s: outputs depend on how the two inputs interleave" % self.name)

        # A slot-start estimate beat taken just before a sample framing error
        # may be written before or after the flush, and its slot or the slot
        # after it may then be delivered in full or not at all. The order
        # that delivers the slot gives the expected outputs.
        either = []
        for sample, est in free_orders:
            late, late_drains, late_posts, late_errors = self.simulate(late_write=(sample, est))
            if len(late.mf) + len(late.gram) > len(engine.mf) + len(engine.gram):
                if len(free_orders) > 1 or self.races:
                    raise RuntimeError("%s: a late estimate write delivers a slot, next to other free orders"
                                       % self.name)
                engine, late = late, engine
                drains, posts, errors = late_drains, late_posts, late_errors
            spans = self.either_span(engine, late)
            if spans is None:
                continue
            first_mf = spans[0][0] if spans[0] else len(engine.mf)
            first_gram = spans[1][0] if spans[1] else len(engine.gram)
            end_mf = spans[0][-1] + 1 if spans[0] else first_mf
            end_gram = spans[1][-1] + 1 if spans[1] else first_gram

            # the testbench passes over a dropped run only when an output after it comes
            if any(first_mf < mf <= end_mf or first_gram < gram <= end_gram
                   for mf, gram in list(drains.values()) + posts):
                raise RuntimeError("%s: a wait or a reset comes at the end of outputs that a late estimate write "
                                   "may drop" % self.name)
            for run in spans:
                for number, index in enumerate(run):
                    entry = engine.mf[index] if run is spans[0] else engine.gram[index]
                    entry[-1] |= gm.DROPPABLE | (gm.RUN_START if number == 0 else 0)
            either.append((end_mf, end_gram, 0, sample))

        # a race may change the data of responses and nothing else
        self.alternatives = []
        races_of = {}
        for race, (sample, _) in enumerate(self.races):
            for number, order in enumerate(OTHER_ORDERS, 1):
                # a packet goes first at one edge, as it does when sample first
                if order != "together" or not self.samples[sample][1] & gm.USER_CONFIG:
                    other, other_drains, other_posts, other_errors = self.simulate(flips={race: order})
                if (other.gram != engine.gram or other_posts != posts or other_drains != drains
                        or len(other.mf) != len(engine.mf)
                        or self.cut_points(other, other_errors) != self.cut_points(engine, errors)):
                    raise RuntimeError("%s: race %d in the order %s changes more than responses" % (
                        self.name, race, order))
                for index, (mine, theirs) in enumerate(zip(engine.mf, other.mf)):
                    if mine == theirs:
                        continue
                    if not mine[0] or mine[:2] != theirs[:2] or mine[3] != theirs[3] or (mine[2] ^ theirs[2]) >> 32:
                        raise RuntimeError("%s: race %d changes m_mf beat %d beyond its data" % (self.name, race, index))
                    if races_of.setdefault(index, race) != race:
                        raise RuntimeError("%s: races %d and %d both change m_mf beat %d" % (
                            self.name, races_of[index], race, index))
                    self.alternatives.append((index, race, number, theirs[2] & 0xFFFFFFFF))
        self.alternatives.sort()

        for (stream, index), (mf, gram) in drains.items():
            if stream == "sample":
                self.wait_sample(index, mf=mf, gram=gram)
            else:
                self.wait_est(index, mf=mf, gram=gram)
        for reset, (mf, gram) in zip(self.resets, posts):
            reset["post_mf"] = mf
            reset["post_gram"] = gram
            if reset["drained"]:
                reset["trigger"][2:] = [mf, gram]
        self.engine = engine
        # later errors that cut the outputs at the same place add nothing
        errors = sorted(errors + either, key=lambda error: error[:2])
        self.errors = [error for number, error in enumerate(errors) if number == 0 or error[:2] != errors[number - 1][:2]]
        return engine

    # files

    def check_release_beats(self):
        starts = [(0, 0)] + [(r["post_sample"], r["post_est"]) for r in self.resets]
        for sample, est in starts:
            for index, beats, waits in ((sample, self.samples, self.sample_waits), (est, self.ests, self.est_waits)):
                if index < len(beats) and (beats[index][3] or index in waits):
                    raise ValueError("%s: the first beat after a release must be offered at once" % self.name)

    def write(self, folder):
        self.check_release_beats()
        engine = self.expected()
        header = "// generated by model/make_cases.py, case %s, seed %d\n" % (self.name, self.seed)
        prefix = folder / self.name

        def dump(suffix, lines):
            (prefix.parent / (prefix.name + suffix)).write_text(header + "".join(line + "\n" for line in lines))

        dump("_samples.hex", ["%02x%x%02x%032x" % (gap, tlast, tuser, tdata) for tdata, tuser, tlast, gap in self.samples])
        dump("_est.hex", ["%02x%x%02x%016x" % (gap, tlast, tuser, tdata) for tdata, tuser, tlast, gap in self.ests])
        dump("_mf.hex", ["%x%x%x%016x" % (flags, tuser, tlast, word) for tuser, tlast, word, flags in engine.mf])
        dump("_gram.hex", ["%x%x%016x" % (flags, tlast, word) for tlast, word, flags in engine.gram])
        waits = []
        for kind in (0, 1):
            table = self.beat_waits(kind)
            waits.append(["%06x%06x%06x%06x" % (beat, *table[beat]) for beat in sorted(table)])
        dump("_sample_waits.hex", waits[0])
        dump("_est_waits.hex", waits[1])

        # every round of a block counts towards the watchdog
        sample_beats = self.shift(0, len(self.samples))
        est_beats = self.shift(1, len(self.ests))
        for line, copies in self.est_repeats.items():
            number = self.block_at(1, line)
            est_beats += copies * (1 if number is None else self.blocks[number]["rounds"])
        cycles = self.watchdog or 20000 + 4 * (sample_beats + est_beats + len(engine.mf) + len(engine.gram))
        control = [len(self.samples), len(self.ests), len(engine.mf), len(engine.gram), len(self.resets),
                   len(waits[0]), len(waits[1]), cycles, self.mf_ready, self.gram_ready,
                   int(self.rng.integers(1, 1 << 32)), int(self.measure), self.power_on_low, len(self.errors),
                   *[self.shift(0, count) for count in self.mf_hold], len(self.alternatives), len(self.est_repeats),
                   len(self.blocks)]
        for reset in self.resets:
            trigger = reset["trigger"]
            if not reset["beats"]:
                trigger = [self.shift(0, trigger[0]), self.shift(1, trigger[1]), *trigger[2:]]
            control += [*trigger, reset["delay"], reset["low"], self.shift(0, reset["post_sample"]),
                        self.shift(1, reset["post_est"]), reset["post_mf"], reset["post_gram"], reset["mode"],
                        reset["hold"]]
        for error in self.errors:
            control += list(error)
        for index, race, order, data in self.alternatives:
            control += [index, (race << 4) | order, data]
        for index in sorted(self.est_repeats):
            control += [index, self.est_repeats[index]]
        for block in self.blocks:
            control += [*block["lines"][0], *block["lines"][1], block["rounds"]]
        dump("_control.hex", ["%08x" % word for word in control])
        return {"name": self.name, "samples": len(self.samples), "est": len(self.ests), "mf": len(engine.mf),
                "gram": len(engine.gram), "resets": len(self.resets), "events": engine.events}


def ready(busy=0, stall_chance=0, stall_max=0):
    return (stall_max << 16) | (stall_chance << 8) | busy


def rb(res=1, **options):
    return dict(res=res, **options)


def group(rbs, **options):
    return dict(rbs=rbs, **options)


def slot(parity, groups, **options):
    return dict(parity=parity, groups=groups, **options)


# cases

def case_workload(seed):
    case = Case("workload", seed)
    case.measure = True
    case.packet(gm.ADDR_ID)
    case.lay([slot(0, [group([rb(144)] * 4), group([rb(144)] * 4)]),
              slot(1, [group([rb(144)])])])
    return case


def case_backpressure(seed):
    case = Case("backpressure", seed)
    case.noise = True
    case.sample_gap = (0.10, 0.004)
    case.est_gap = (0.05, 0.002)
    case.mf_ready = ready(busy=110, stall_chance=3, stall_max=700)
    case.gram_ready = ready(busy=140, stall_chance=4, stall_max=900)
    case.packet(gm.ADDR_RB_COUNT)
    sizes = [[12, 3, 0, 7], [30, 1], [5], [2, 9, 4], [1, 1, 1, 16], [6], [3, 3]]
    extras = {(0, 1): 3, (0, 2): 2, (1, 0): 7, (3, 2): 1}
    slots = []
    number = 0
    for slot_index, layout in enumerate([[0, 1, 2], [3, 4], [5, 6]]):
        groups = []
        for g in layout:
            rbs = []
            for r, res in enumerate(sizes[g]):
                spec = rb(res, extra=extras.get((g, r), 0))
                if number % 5 == 2:
                    spec["before"] = [(gm.ADDR_CONTROL, True, number & 1)]
                if number % 7 == 3:
                    spec["before"] = spec.get("before", []) + [(gm.ADDR_MASK_LO, True, int(case.rng.integers(0, 1 << 32)))]
                rbs.append(spec)
                number += 1
            groups.append(group(rbs))
        slots.append(slot(slot_index & 1, groups))
    case.lay(slots)
    case.packet(gm.ADDR_STATUS)
    case.packet(gm.ADDR_RE_COUNT)
    return case


def case_config(seed):
    case = Case("config", seed)
    case.noise = True
    for address in range(7):
        case.packet(address, tag=0x10 + address)
    case.packet(gm.ADDR_CONTROL, True, 0xFFFFFFFF, tag=0x20)
    case.packet(gm.ADDR_CONTROL, tag=0x21)
    case.packet(gm.ADDR_MASK_LO, True, 0xA5A5F00F, tag=0x22)
    case.packet(gm.ADDR_MASK_HI, True, 0x0FF05A5A, tag=0x23)
    case.packet(gm.ADDR_MASK_LO, tag=0x24)
    case.packet(gm.ADDR_MASK_HI, tag=0x25)
    for address in (gm.ADDR_ID, gm.ADDR_RE_COUNT, gm.ADDR_RB_COUNT):
        case.packet(address, True, 0x12345678, tag=0x30 + address)
    for address in (0x7, 0x8, 0xF):
        case.packet(address, tag=0x40 + address)
    case.packet(0xC, True, 0xFFFFFFFF, tag=0x4C)
    case.packet(gm.ADDR_STATUS, tag=0x50)
    case.packet(gm.ADDR_STATUS, True, 0xFFFFFFFD, tag=0x51)
    case.packet(gm.ADDR_STATUS, tag=0x52)
    case.packet(gm.ADDR_ID, tlast=False, tag=0x53)
    case.packet(gm.ADDR_MASK_LO, True, 0xFFFFFFFF, tlast=False, tag=0x54)
    case.packet(gm.ADDR_MASK_LO, tag=0x55)
    case.packet(gm.ADDR_STATUS, True, gm.CONFIG_ERROR, tag=0x56)
    case.packet(gm.ADDR_STATUS, tag=0x57)
    case.packet(gm.ADDR_CONTROL, True, 1, tag=0x58)
    case.packet(gm.ADDR_MASK_LO, True, 0, tag=0x59)
    case.packet(gm.ADDR_MASK_HI, True, 0, tag=0x5A)
    mask_mid = (gm.ADDR_MASK_LO, True, 0x00FF0001, 0x60)
    mask_hi = (gm.ADDR_MASK_HI, True, 0x80000000, 0x61)
    gram_off = (gm.ADDR_CONTROL, True, 0, 0x62)
    gram_on = (gm.ADDR_CONTROL, True, 1, 0x63)
    reads = [(gm.ADDR_RE_COUNT, False, 0, 0x64), (gm.ADDR_RB_COUNT, False, 0, 0x65), (gm.ADDR_STATUS, False, 0, 0x66)]
    case.lay([
        slot(0, [
            group([rb(3), rb(2, before=[mask_mid, mask_hi], extra=5), rb(1, before=[gram_off]),
                   rb(2, inside={3: [(gm.ADDR_MASK_LO, True, 0xFFFFFFFF, 0x67)]})]),
            group([rb(2, before=reads + [gram_on, (gm.ADDR_MASK_LO, True, 0, 0x68)]),
                   rb(2, inside={9: [(gm.ADDR_CONTROL, False, 0, 0x69)], 11: [(gm.ADDR_STATUS, False, 0, 0x6A)]}),
                   rb(0, extra=3, before=[(gm.ADDR_STATUS, True, gm.PARTIAL_RE, 0x6B)]),
                   rb(1, after=reads)]),
            group([rb(2, before=[(gm.ADDR_MASK_HI, True, 0xFFFFFFFF, 0x6C), (gm.ADDR_STATUS, True, 0xFFFFFFFF, 0x6D)]),
                   rb(1, before=[(gm.ADDR_MASK_HI, True, 0, 0x6E), (gm.ADDR_MASK_LO, True, 0xFFFFFFFF, 0x6F)]),
                   rb(1, before=[(gm.ADDR_MASK_LO, True, 0x7FFFFFFF, 0x70)])]),
            group([rb(1, before=[(gm.ADDR_MASK_LO, True, 0, 0x71), gram_off], after=reads)])]),
        slot(1, [group([rb(2, before=[gram_on, (gm.ADDR_MASK_HI, True, 0x00000100, 0x72)]), rb(1)])])])
    for address in range(8):
        case.packet(address, tag=0x80 + address)
    case.packet(gm.ADDR_ERRORS, True, 0xFFFFFFFF, tag=0x88)
    case.packet(gm.ADDR_ERRORS, True, 0x00010001, tag=0x89)
    for address in range(8):
        case.packet(address, tag=0x90 + address)
    return case


def case_late(seed):
    case = Case("late", seed)
    case.mf_ready = ready(busy=30)
    case.packet(gm.ADDR_CONTROL, tag=1)
    mask_a = (gm.ADDR_MASK_LO, True, 0xF0F0F0F0, 0x10)
    mask_b = (gm.ADDR_MASK_HI, True, 0x00000003, 0x11)
    gram_off = (gm.ADDR_CONTROL, True, 0, 0x12)
    gram_on = (gm.ADDR_CONTROL, True, 1, 0x13)
    clear = (gm.ADDR_MASK_LO, True, 0, 0x14)
    case.lay([
        slot(0, [
            group([rb(4), rb(4, before=[mask_a]), rb(4, before=[gram_off])]),
            group([rb(4, before=[gram_on, mask_b]), rb(6), rb(2, before=[clear])], est="late"),
            group([rb(3, before=[mask_a, gram_off])], est="late"),
            group([rb(5, before=[gram_on]), rb(5, before=[mask_b])], est="late")]),
        slot(1, [group([rb(4, before=[clear]), rb(2)], est="late"),
                 group([rb(3, before=[mask_a]), rb(3), rb(3, before=[gram_off]), rb(3, before=[gram_on])])])])
    case.packet(gm.ADDR_STATUS, tag=2)
    return case


def case_extremes(seed):
    case = Case("extremes", seed)
    low, high = (-128, -128), (127, 127)
    mixed_h, mixed_y = (-128, 127), (127, -128)
    case.packet(gm.ADDR_STATUS)
    case.lay([slot(0, [
        group([rb(2, data=low, channel=low, est_exponent=15, exponent=15),
               rb(2, data=high, channel=high, est_exponent=0, exponent=0),
               rb(2, data=mixed_y, channel=mixed_h, est_exponent=15, exponent=0),
               rb(2, data=high, channel=low, est_exponent=7, exponent=15)]),
        group([rb(2, data=low, channel=high), rb(2, data=(-128, 127), channel=(127, -128))]),
    ]), slot(1, [group([rb(2, data=low, channel=low, before=[(gm.ADDR_MASK_LO, True, 0xFFFFFFFE),
                                                              (gm.ADDR_MASK_HI, True, 0xFFFFFFFF)]),
                        rb(1, data=high, channel=high, before=[(gm.ADDR_MASK_LO, True, 0x7FFFFFFF),
                                                                (gm.ADDR_MASK_HI, True, 0xFFFFFFFF)]),
                        rb(1, data=low, channel=low, before=[(gm.ADDR_MASK_LO, True, 0xFFFFFFFF)])])])])
    case.packet(gm.ADDR_MASK_LO, True, 0)
    return case


def case_slot(seed):
    case = Case("slot", seed)
    case.gram_ready = ready(busy=40)
    case.packet(gm.ADDR_CONTROL)
    sizes = [1, 2, 1, 1, 1, 1, 2, 1, 1]
    groups = [group([rb(sizes[(4 * g + r) % len(sizes)]) for r in range(4)]) for g in range(68)]
    case.lay([slot(1, groups + [group([rb(2)])]), slot(0, [group([rb(1), rb(2), rb(1), rb(1)]), group([rb(1)])])])
    case.packet(gm.ADDR_RB_COUNT)
    case.packet(gm.ADDR_RE_COUNT)
    case.packet(gm.ADDR_STATUS)
    return case


def case_reset(seed):
    case = Case("reset", seed)
    case.mf_ready = ready(busy=60)
    case.gram_ready = ready(busy=90, stall_chance=2, stall_max=200)
    case.packet(gm.ADDR_ID)
    case.packet(gm.ADDR_CONTROL, True, 0)
    case.packet(gm.ADDR_MASK_LO, True, 0x00010000)
    sizes = [12, 11, 13, 12]
    laid = case.lay([slot(0, [group([rb(n, before=[(gm.ADDR_CONTROL, True, 1)] if i == 1 else [])
                                     for i, n in enumerate(sizes)]) for _ in range(3)])])
    rb_first = laid[1]["rbs"][2][0]
    case.reset(sample=rb_first + 40, est=laid[2]["est"][0] + 300, delay=3, low=6)
    reads = [(gm.ADDR_CONTROL,), (gm.ADDR_MASK_LO,), (gm.ADDR_STATUS,), (gm.ADDR_RE_COUNT,), (gm.ADDR_ERRORS, False, 0, 0x70)]
    for packet in reads:
        case.packet(*packet)
    laid = case.lay([slot(0, [group([rb(12)] * 2, est="none")], start=False),
                     slot(1, [group([rb(n) for n in sizes]), group([rb(12)] * 4)])])
    case.reset(sample=laid[1]["rbs"][0][0] + 3, est=laid[2]["est"][0] + 5, delay=0, low=1)
    case.packet(gm.ADDR_RB_COUNT)
    case.packet(gm.ADDR_STATUS)
    case.packet(gm.ADDR_ERRORS, tag=0x71)
    laid = case.lay([slot(1, [group([rb(12)] * 4)], start=False),
                     slot(0, [group([rb(12)] * 4), group([rb(14), rb(10)])])])
    case.reset(sample=laid[2]["rbs"][1][0] + 60, est=laid[2]["est"][1], delay=17, low=25)
    case.packet(gm.ADDR_MASK_HI)
    case.packet(gm.ADDR_ERRORS, tag=0x72)
    case.packet(gm.ADDR_CONTROL, True, 0)
    laid = case.lay([slot(0, [group([rb(12)] * 2, est="none")], start=False),
                     slot(1, [group([rb(12), rb(13)]), group([rb(11)])])])
    case.packet(gm.ADDR_STATUS)
    case.packet(gm.ADDR_RE_COUNT)
    return case


def case_framing(seed):
    case = Case("framing", seed)
    case.gram_ready = ready(busy=30)
    case.packet(gm.ADDR_STATUS)

    # partial RE, and packets inside RBs
    between_beats = [(gm.ADDR_RE_COUNT, False, 0, 0x31), (gm.ADDR_MASK_LO, True, 0xFFFFFFFF, 0x32)]
    laid = case.lay([slot(0, [
        group([rb(2), rb(1, extra=5), rb(3)]),
        group([rb(3, inside={12: between_beats}), rb(2, inside={15: [(gm.ADDR_ID, False, 0, 0x33)]}),
               rb(2, before=[(gm.ADDR_STATUS, False, 0, 0x34)], inside={1: [(gm.ADDR_ERRORS, False, 0, 0x60)]})]),
        group([rb(2), rb(2)])]),
        slot(1, [group([rb(2), rb(2)]), group([rb(1)])])])

    # a group start one RB early, found after the outputs before it have drained
    early = laid[1]["rbs"][2][0]
    case.samples[early][1] |= gm.USER_GROUP_START
    case.wait_sample(early, drain=True)
    case.wait_est(laid[3]["est"][0], sample=early + 1, gap=ORDER_GAP)
    case.packet(gm.ADDR_STATUS, tag=0x40)
    case.packet(gm.ADDR_ERRORS, tag=0x61)
    case.packet(gm.ADDR_STATUS, True, gm.SAMPLE_FRAMING | gm.PARTIAL_RE | gm.CONFIG_ERROR, tag=0x41)
    case.packet(gm.ADDR_ERRORS, tag=0x62)

    # an RB beyond its group, with outputs still in flight
    cleared_at_once = [(gm.ADDR_STATUS, True, 0xFF, 0x63), (gm.ADDR_STATUS, False, 0, 0x64), (gm.ADDR_ERRORS, False, 0, 0x65)]
    laid = case.lay([slot(0, [group([rb(3), rb(2), rb(2, no_group_start=True, inside={1: cleared_at_once})], count=2),
                              group([rb(2), rb(2)])]),
                     slot(1, [group([rb(2)] * 3)])])
    extra_rb = laid[0]["rbs"][2][0]
    case.wait_est(laid[2]["est"][0], sample=extra_rb + 1, gap=ORDER_GAP)
    case.packet(gm.ADDR_STATUS, tag=0x42)
    case.packet(gm.ADDR_ERRORS, tag=0x66)
    case.packet(gm.ADDR_STATUS, True, 0xFF, tag=0x43)

    # slot parity different from its estimate group
    laid = case.lay([slot(0, [group([rb(2), rb(2)]), group([rb(1), rb(2)])]),
                     slot(1, [group([rb(2, parity=0), rb(1)])]),
                     slot(0, [group([rb(2), rb(1)])])])
    wrong = laid[2]["rbs"][0][0]
    case.wait_sample(wrong, drain=True)
    case.wait_est(laid[3]["est"][0], sample=wrong + 1, gap=ORDER_GAP)
    case.packet(gm.ADDR_STATUS, tag=0x44)
    case.packet(gm.ADDR_ERRORS, tag=0x67)
    case.packet(gm.ADDR_STATUS, True, 0xFF, tag=0x45)

    # estimate tlast early in the first group of a slot
    laid = case.lay([slot(1, [group([rb(2), rb(1)])]), slot(0, [group([rb(2), rb(2)])]),
                     slot(1, [group([rb(1), rb(2)])])])
    bad = laid[1]["est"][0] + 200
    case.ests[bad][2] = 1
    last_rb = laid[0]["rbs"][-1][0]
    case.wait_est(bad, sample=last_rb, gap=ORDER_GAP, drain=True)
    case.wait_sample(last_rb, est=bad + 1, gap=ORDER_GAP)
    case.wait_est(laid[2]["est"][0], sample=laid[1]["rbs"][0][0] + 1, gap=ORDER_GAP)
    case.packet(gm.ADDR_STATUS, tag=0x46)
    case.packet(gm.ADDR_ERRORS, tag=0x68)
    case.packet(gm.ADDR_STATUS, True, 0xFF, tag=0x47)

    # estimate group without tlast on its last beat
    laid = case.lay([slot(0, [group([rb(2), rb(1)]), group([rb(1), rb(1)])]), slot(1, [group([rb(2), rb(1)])])])
    bad = laid[1]["est"][1]
    case.ests[bad][2] = 0
    case.wait_est(bad, sample=laid[0]["rbs"][1][0], gap=ORDER_GAP, drain=True)
    case.packet(gm.ADDR_STATUS, tag=0x48)
    case.packet(gm.ADDR_ERRORS, tag=0x69)
    case.packet(gm.ADDR_STATUS, True, 0xFF, tag=0x49)

    # a group start without slot start, paired with the first group of a slot
    laid = case.lay([slot(0, [group([rb(2), rb(1)])]), slot(1, [group([rb(1, no_slot_start=True), rb(2)])]),
                     slot(0, [group([rb(2), rb(1)])])])
    plain = laid[1]["rbs"][0][0]
    case.wait_sample(plain, drain=True)
    case.wait_est(laid[2]["est"][0], sample=plain + 1, gap=ORDER_GAP)
    case.packet(gm.ADDR_STATUS, tag=0x4A)
    case.packet(gm.ADDR_ERRORS, tag=0x6A)
    case.packet(gm.ADDR_RE_COUNT, tag=0x4B)
    case.packet(gm.ADDR_RB_COUNT, tag=0x4C)

    # a group start one RB early, with m_mf held from the RB before it to the
    # end of the early RB, so that the flush finds the sixth RE between
    # responses that wait for MF credits
    before_sixth = [(gm.ADDR_ID, False, 0, 0x4D), (gm.ADDR_STATUS, False, 0, 0x4E)]
    laid = case.lay([slot(1, [group([rb(6, inside={40: before_sixth}, after=[(gm.ADDR_RE_COUNT, False, 0, 0x4F)]),
                                     rb(6)]),
                              group([rb(2)])]),
                     slot(0, [group([rb(2), rb(1)])])])
    first = laid[0]["rbs"][0][0]
    early = laid[0]["rbs"][1][0]
    case.samples[early][1] |= gm.USER_GROUP_START
    case.wait_sample(first, drain=True)
    case.mf_hold = (first, laid[0]["rbs"][1][1])
    case.wait_est(laid[2]["est"][0], sample=early + 1, gap=ORDER_GAP)
    case.packet(gm.ADDR_STATUS, tag=0x50)
    case.packet(gm.ADDR_ERRORS, tag=0x6B)
    case.packet(gm.ADDR_STATUS, True, 0xFF, tag=0x51)

    # An estimate tlast comes early while RB 1 of the group before waits for
    # its load, with its first RE and a response behind it in the event queue.
    # The flush cuts that load from SRAM 1, and group slot 1 is next taken by
    # a group of 2 RBs. No run can show a write enable of SRAM 1 stuck at 1,
    # and this one comes nearest. Such a load writes every word just after
    # reading it, while the RAM still returns the old word. SRAM 1 is loaded
    # only from a closed group of 2 to 4 RBs, which has written all 128 words
    # of its slot there since the previous load of that slot.
    laid = case.lay([slot(1, [group([rb(2), rb(3, inside={9: [(gm.ADDR_CONTROL, False, 0, 0x52)]})]),
                              group([rb(2)], est="free", samples=False)]),
                     slot(0, [group([rb(2), rb(1)]), group([rb(1), rb(2)])])])
    packet = laid[0]["rbs"][1][0] + 9
    bad = laid[1]["est"][0] + 20
    case.ests[bad][2] = 1
    case.wait_est(bad, sample=packet + 1)
    case.wait_sample(packet + 1, est=bad + 1)
    case.packet(gm.ADDR_STATUS, tag=0x53)
    case.packet(gm.ADDR_ERRORS, tag=0x6C)
    case.packet(gm.ADDR_STATUS, True, 0xFF, tag=0x54)
    case.packet(gm.ADDR_RE_COUNT, tag=0x55)
    case.packet(gm.ADDR_RB_COUNT, tag=0x56)
    return case


def case_slot_resync(seed):
    case = Case("slot_resync", seed)
    case.gram_ready = ready(busy=50)
    pattern = [group([rb(1), rb(1), rb(2), rb(1)]), group([rb(2), rb(1), rb(1), rb(1)]), group([rb(2)])]
    next_first = dict(pattern[0], samples=False)
    delivered = dict(pattern[0], est="none")

    case.packet(gm.ADDR_ID)

    # reset in the last group of slot 0 once slot 1's first group is in
    laid = case.lay([slot(0, pattern), slot(1, [next_first])])
    case.reset(sample=laid[2]["rbs"][0][0] + 5, est=laid[3]["est"][1] + 1, delay=2, low=4)
    case.packet(gm.ADDR_STATUS, tag=1)
    case.packet(gm.ADDR_ERRORS, tag=5)
    laid = case.lay([slot(1, [delivered] + pattern[1:]), slot(0, pattern), slot(1, [next_first])])
    case.wait_est(laid[3]["est"][0], sample=laid[0]["rbs"][0][0] + 1, gap=ORDER_GAP)

    # Slot 0's third group is sent once its slot start has been taken, since
    # slot 0 would otherwise be given up where that group comes first.
    case.wait_est(laid[5]["est"][0], sample=laid[3]["rbs"][0][0] + 1)

    # an RB beyond the last group of slot 0 once slot 1's first group is in
    extra = case.rb_beats(rb(1), False, False, 0)
    first, _ = case.add_samples(extra)
    case.wait_sample(first, est=laid[6]["est"][1] + 1)
    case.packet(gm.ADDR_STATUS, tag=2)
    laid = case.lay([slot(1, [delivered] + pattern[1:]), slot(0, pattern)])
    case.wait_est(laid[3]["est"][0], sample=laid[0]["rbs"][0][0] + 1, gap=ORDER_GAP)
    case.wait_est(laid[5]["est"][0], sample=laid[3]["rbs"][0][0] + 1)
    case.packet(gm.ADDR_STATUS, tag=3)
    case.packet(gm.ADDR_RB_COUNT, tag=4)
    case.packet(gm.ADDR_ERRORS, tag=6)

    # resynchronization stimuli, each after a reset once every output is out
    for number, stimulus in enumerate(RESYNC_STIMULI, 1):
        case.reset(sample=len(case.samples), est=len(case.ests), drained=True, delay=2, low=4)
        stimulus(case, 0x10 * number)
    return case


def case_errors(seed):
    case = Case("errors", seed)
    tags = iter(range(1, 256))
    case.packet(gm.ADDR_ERRORS, tag=next(tags))
    case.packet(gm.ADDR_ID, tag=next(tags))

    # sample framing errors, read at once, the last one cleared at once
    case.framing_slot(0, [(gm.ADDR_ERRORS, False, 0, next(tags)), (gm.ADDR_STATUS, False, 0, next(tags))])
    case.framing_slot(1, [(gm.ADDR_ERRORS, False, 0, next(tags))])
    case.framing_slot(0, [(gm.ADDR_STATUS, True, 0xFFFFFFFF, next(tags)), (gm.ADDR_STATUS, False, 0, next(tags)),
                          (gm.ADDR_ERRORS, False, 0, next(tags))])

    # estimate framing errors, with the STATUS bit set and after a clear
    case.est_error()
    case.settled(gm.ADDR_ERRORS, tag=next(tags))
    case.est_error()
    case.settled(gm.ADDR_STATUS, tag=next(tags))
    case.packet(gm.ADDR_STATUS, True, gm.EST_FRAMING | gm.SAMPLE_FRAMING, tag=next(tags))
    case.packet(gm.ADDR_ERRORS, tag=next(tags))
    case.est_error()
    case.settled(gm.ADDR_STATUS, tag=next(tags))
    case.packet(gm.ADDR_ERRORS, tag=next(tags))

    # An estimate framing error while m_mf is held and its FIFO is full of
    # responses, with more responses waiting for credits. Those must wait
    # through the flush, since each would overwrite one in the full FIFO.
    first = len(case.samples)
    for number in range(HELD_RESPONSES):
        case.packet(number % 7, tag=0x80 | number)
    bad = case.est_error(fence=False)
    case.wait_est(bad, sample=len(case.samples), gap=HELD_GAP)
    release = case.settled(gm.ADDR_ERRORS, tag=next(tags))
    case.mf_hold = (first, release)

    # a write to ERRORS is refused and leaves every register as it was
    case.packet(gm.ADDR_CONTROL, True, 0, tag=next(tags))
    case.packet(gm.ADDR_MASK_LO, True, 0x89ABCDEF, tag=next(tags))
    case.packet(gm.ADDR_MASK_HI, True, 0x01234567, tag=next(tags))
    case.packet(gm.ADDR_STATUS, True, gm.CONFIG_ERROR, tag=next(tags))
    for address in range(8):
        case.packet(address, tag=next(tags))
    case.packet(gm.ADDR_ERRORS, True, 0xFFFFFFFF, tag=next(tags))
    case.packet(gm.ADDR_ERRORS, True, 0, tag=next(tags))
    for address in range(8):
        case.packet(address, tag=next(tags))

    # a read of ERRORS and an estimate framing error offered together
    for offset in READ_OFFSETS:
        read = case.packet(gm.ADDR_ERRORS, tag=next(tags))
        case.race(read, case.est_error(fence=False), offset)
        case.settled(gm.ADDR_ERRORS, tag=next(tags))

    # a STATUS clear and an estimate framing error offered together
    for offset in READ_OFFSETS:
        clear = case.packet(gm.ADDR_STATUS, True, 0xFFFFFFFF, tag=next(tags))
        case.race(clear, case.est_error(fence=False), offset)
        case.settled(gm.ADDR_STATUS, tag=next(tags))
        case.packet(gm.ADDR_ERRORS, tag=next(tags))
    case.settled(gm.ADDR_STATUS, True, 0xFFFFFFFF, tag=next(tags))

    # a framing error on each input offered together, then a reset
    tags = iter(range(0x80, 0x100))
    for number, offset in enumerate(BOTH_OFFSETS):
        case.both_framing(number & 1, offset)
        case.settled(gm.ADDR_STATUS, tag=next(tags))
        case.packet(gm.ADDR_ERRORS, tag=next(tags))
        case.reset(sample=len(case.samples), est=len(case.ests), drained=True, delay=number % 4, low=2 + number % 5)
        case.packet(gm.ADDR_ERRORS, tag=next(tags))
    case.packet(gm.ADDR_STATUS, tag=next(tags))
    return case


def case_saturation(seed):
    case = Case("saturation", seed)
    case.packet(gm.ADDR_ID, tag=1)

    # estimate framing errors at one a cycle up to the count's limit and past it
    case.est_error(copies=gm.ERROR_COUNT_MAX - 1, fence=False)
    case.settled(gm.ADDR_ERRORS, tag=2)
    case.est_error()
    case.settled(gm.ADDR_ERRORS, tag=3)
    case.est_error(copies=5)
    case.settled(gm.ADDR_ERRORS, tag=4)

    # sample framing errors in a repeated block up to the limit and past it,
    # with Gram off so that the RBs without estimates give no output
    case.packet(gm.ADDR_CONTROL, True, 0, tag=5)
    case.sample_error_block((gm.ERROR_COUNT_MAX - 1) // 2)
    case.settled(gm.ADDR_ERRORS, tag=6)
    case.framing_slot(0, [(gm.ADDR_ERRORS, False, 0, 7)])
    case.framing_slot(1, [(gm.ADDR_ERRORS, False, 0, 8)])
    case.packet(gm.ADDR_STATUS, True, 0xFFFFFFFF, tag=9)
    case.packet(gm.ADDR_ERRORS, True, 0, tag=10)
    case.packet(gm.ADDR_ERRORS, tag=11)
    case.packet(gm.ADDR_STATUS, tag=12)

    # resets in the middle of runs of errors on each input
    case.est_error(copies=300)
    case.est_error(copies=300, fence=False)
    case.reset(est=len(case.ests) - 1, delay=40, low=3, drained=True)
    case.packet(gm.ADDR_ERRORS, tag=13)
    case.packet(gm.ADDR_STATUS, tag=14)
    case.packet(gm.ADDR_CONTROL, True, 0, tag=15)
    case.add_ests([(0, 0, 0)], gaps=False)
    block = case.sample_error_block(SATURATION_RESET_ROUNDS)
    sample_start = case.block_starts()[0][block]
    case.reset(sample=sample_start + SATURATION_RESET_ROUNDS * 2, delay=40, low=3, drained=True, beats=True)
    case.packet(gm.ADDR_ERRORS, tag=16)
    case.packet(gm.ADDR_STATUS, tag=17)
    case.packet(gm.ADDR_CONTROL, tag=18)

    # counting from zero again
    case.framing_slot(0, [(gm.ADDR_ERRORS, False, 0, 19)])
    case.est_error(copies=2)
    case.settled(gm.ADDR_ERRORS, tag=20)
    return case


def case_reset_pulse(seed):
    case = Case("reset_pulse", seed)
    tags = iter(range(1, 256))
    case.packet(gm.ADDR_ID, tag=next(tags))
    pulses = [(low, test, idle) for low in PULSE_LOWS for test in (False, True) for idle in (False, True)]
    reads = [gm.ADDR_MASK_HI, gm.ADDR_RE_COUNT, gm.ADDR_RB_COUNT]

    # After a reset m_mf is held while a response and 5 REs take the 40
    # credits, and the FIFO with them. The mask write after those REs then
    # waits for a credit, and one credit too many would overwrite a result.
    def traffic(parity, long_rb):
        mask = int(case.rng.integers(1, 1 << 32))
        groups = [group([rb(5, after=[(gm.ADDR_MASK_HI, True, mask, next(tags))])])]
        if long_rb:
            groups.append(group([rb(PULSE_LONG_RES)]))
        laid = case.lay([slot(parity, groups)])
        if long_rb:
            case.wait_sample(laid[1]["rbs"][0][0], drain=True)
        return laid

    laid = traffic(0, not pulses[0][2])
    for number, (low, test, idle) in enumerate(pulses):
        mode = (MODE_TEST if test else 0) | (MODE_IDLE if idle else MODE_STREAMING)
        if idle:
            case.reset(sample=len(case.samples), est=len(case.ests), drained=True, delay=20 + number, low=low,
                       mode=mode, hold=PULSE_HOLD)
        else:
            case.reset(sample=laid[1]["rbs"][0][0] + PULSE_STREAM_BEATS, est=len(case.ests), delay=number % 3,
                       low=low, mode=mode, hold=PULSE_HOLD)

        # a beat and a packet offered at once, the packet first after an idle reset
        read = (reads[number % len(reads)], False, 0, next(tags))
        stray = (int(case.rng.integers(0, 1 << 63)) << 64 | int(case.rng.integers(0, 1 << 63)), 0, 0)
        if idle:
            case.packet(*read)
            case.add_samples([stray])
        else:
            case.add_samples([stray])
            case.packet(*read)
        last = number + 1 == len(pulses)
        laid = traffic((number + 1) & 1, not last and not pulses[number + 1][2])
    case.packet(gm.ADDR_STATUS, tag=next(tags))
    case.packet(gm.ADDR_ERRORS, tag=next(tags))
    case.packet(gm.ADDR_RE_COUNT, tag=next(tags))
    return case


def two_groups(parity, **options):
    return slot(parity, [group([rb(1), rb(2)]), group([rb(2), rb(1)])], **options)


def resync_reads(case, tag, addresses=(gm.ADDR_STATUS, gm.ADDR_ERRORS, gm.ADDR_RE_COUNT, gm.ADDR_RB_COUNT)):
    for number, address in enumerate(addresses):
        case.packet(address, tag=tag + number)


def resumes_at(case, laid, first, name):
    """Notes that every group laid from the first one on must be delivered in full."""
    specs = [spec for entry in laid[first:] for spec in entry["spec"]["rbs"]]
    case.resumes.append({"name": name, "section": len(case.resets), "res": sum(spec["res"] for spec in specs),
                         "rbs": len(specs)})


# resynchronization stimuli, each laid after a reset

def resync_bad_slot_start(case, tag, groups=2):
    case.packet(gm.ADDR_ID, tag=tag)

    # Slot 0's estimates fill both group slots before its slot start comes
    # with the other parity, and the slots after it must all be delivered.
    # A third group in slot 0 waits for a group slot, so that only the
    # restart lets slot 1's estimates through.
    slots = [two_groups(0)] + [two_groups(parity & 1) for parity in range(1, 5)]
    slots[0]["groups"] += [group([rb(1), rb(1)])] * (groups - 2)
    slots[0]["groups"][0]["rbs"][0]["parity"] = 1
    laid = case.lay(slots)
    case.wait_sample(laid[0]["rbs"][0][0], est=laid[1]["est"][1] + 1, gap=ORDER_GAP)
    resumes_at(case, laid, groups, "bad slot start, %d groups" % groups)
    resync_reads(case, tag + 1)


def resync_no_slot_start(case, tag, groups=2):
    case.packet(gm.ADDR_ID, tag=tag)

    # reset in the middle of a slot
    laid = case.lay([two_groups(1)])
    case.reset(sample=laid[1]["rbs"][0][0] + 3, est=len(case.ests), delay=2, low=6)
    case.packet(gm.ADDR_STATUS, tag=tag + 1)

    # Slot 0's first RB has a group start without slot start, once its
    # estimates have filled both group slots. The upstream holds slot 0's
    # last RB until slot 1's first group has been taken.
    slots = [two_groups(0)] + [two_groups(parity & 1) for parity in range(1, 5)]
    slots[0]["groups"] += [group([rb(1), rb(1)])] * (groups - 2)
    slots[0]["groups"][0]["rbs"][0]["no_slot_start"] = True
    laid = case.lay(slots)
    case.wait_sample(laid[0]["rbs"][0][0], est=laid[1]["est"][1] + 1, gap=ORDER_GAP)
    resumes_at(case, laid, groups, "no slot start after a reset")
    resync_reads(case, tag + 2)


def slot_start_error(case, tag, form, groups, gap=None):
    case.packet(gm.ADDR_ID, tag=tag)

    # Slot A is sent with the first of its two RBs only, so that slot B's
    # slot start ends A's group early. B's first estimate beats come during
    # the load of A's RB, the second one before the error and the third after
    # it (form waits), or once a long RB has let the load end (form written),
    # or only after the error (form after). The upstream holds B's last RB
    # until C's first group has been taken.
    a_res = LOAD_ENDED_RES if form == "written" else 1
    slots = [slot(0, [group([rb(2), rb(1)])]),
             slot(1, [group([rb(a_res), rb(1)], sent=1)]),
             slot(0, [group([rb(1), rb(2)], est="free"), group([rb(2), rb(1)])]
                  + [group([rb(1), rb(1)])] * (groups - 2)),
             two_groups(1), two_groups(0)]
    laid = case.lay(slots)
    error = laid[2]["rbs"][0][0]
    first_est = laid[2]["est"][0]
    if form == "after":
        case.wait_est(first_est, sample=error + 1)
    else:
        case.wait_sample(error, est=first_est + 2, gap=gap)
        case.wait_est(first_est + 2, sample=error + 1)
    resumes_at(case, laid, 2 + groups, "slot start error, form %s%s" % (form, "" if gap is None else ", gap %d" % gap))
    resync_reads(case, tag + 1)


# Three groups in B need the skip at the framing error, since the third has
# no slot start and would wait on the two others. With B's estimates sent
# after the error, B locks the estimate input and only two groups let the
# relock free it.
def resync_error_waits(case, tag):
    slot_start_error(case, tag, "waits", 3)


def resync_error_written(case, tag):
    slot_start_error(case, tag, "written", 3)


def resync_error_after(case, tag):
    slot_start_error(case, tag, "after", 2)


def resync_group_error(case, tag):
    case.packet(gm.ADDR_ID, tag=tag)

    # Slot A's second group starts after the first RB of its first group, a
    # sample framing error without slot start, while slot B's first estimate
    # beats wait for a group slot. They may be written before or after the
    # flush, so B is delivered in full or not at all.
    slots = [slot(0, [group([rb(2), rb(1)])]),
             slot(1, [group([rb(1), rb(1)], sent=1), group([rb(1), rb(1)])]),
             two_groups(0), two_groups(1), two_groups(0)]
    laid = case.lay(slots)
    error = laid[2]["rbs"][0][0]
    first_est = laid[3]["est"][0]
    case.wait_sample(error, est=first_est + 2)
    case.wait_est(first_est + 2, sample=error + 1)
    resumes_at(case, laid, 5, "group start without slot start")

    # STATUS and the counts depend on whether B was dropped
    resync_reads(case, tag + 1, (gm.ADDR_ERRORS, gm.ADDR_ID))


def parity_stimulus(case, tag, groups):
    case.packet(gm.ADDR_ID, tag=tag)

    # Slot 1's first RB has a group start without slot start. Slot 2's
    # estimates lock the estimate input, but its slot start has the other
    # parity, and slot 3 must then be delivered.
    slots = [slot(0, [group([rb(2), rb(1)])]),
             slot(1, [group([rb(1, no_slot_start=True), rb(2)])]),
             slot(0, [group([rb(1, parity=1), rb(2)])] + [group([rb(2), rb(1)])] * (groups - 1)),
             two_groups(1), two_groups(0)]
    laid = case.lay(slots)
    error = laid[1]["rbs"][0][0]
    case.wait_est(laid[2]["est"][0], sample=error + 1, gap=ORDER_GAP)
    resumes_at(case, laid, 2 + groups, "other parity after a framing error, %d groups" % groups)
    resync_reads(case, tag + 1)


def resync_parity(case, tag):
    parity_stimulus(case, tag, 1)


def resync_parity_groups(case, tag):
    parity_stimulus(case, tag, 2)


def resync_held(case, tag, packets=HELD_SLOT_START_PACKETS):
    case.packet(gm.ADDR_ID, tag=tag)

    # As resync_parity, with m_mf held while packets fill the MF FIFO and
    # the queues behind it, so that slot 2's slot start waits in the input
    # buffer behind a packet when slot 3's first estimate beat is offered.
    # The packets come once the load of slot 2's first RB has ended, so that
    # slot 3's first estimate beat could be written at once. With one packet
    # fewer the slot start is taken at once, and with two more it is never
    # taken while m_mf is held.
    reads = [(gm.ADDR_ID, False, 0, 0x80 + number, True, ORDER_GAP if number == 0 else 0)
             for number in range(packets)]
    slots = [slot(0, [group([rb(2), rb(1)])]),
             slot(1, [group([rb(1, no_slot_start=True), rb(2)])]),
             slot(0, [group([rb(1, parity=1, before=reads), rb(2)])]),
             two_groups(1), two_groups(0)]
    laid = case.lay(slots)
    error = laid[1]["rbs"][0][0]
    case.wait_est(laid[2]["est"][0], sample=error + 1, gap=ORDER_GAP)
    held = laid[2]["rbs"][0][0]
    case.mf_hold = (held - packets, held)
    resumes_at(case, laid, 3, "slot start held in the input buffer")
    resync_reads(case, tag + 1)


def resync_bad_slot_start_three_groups(case, tag):
    resync_bad_slot_start(case, tag, 3)


# B's slot-start sample beat is taken one edge after the write of B's first
# estimate beat, which empties the first entry of a full input buffer, and
# at two edges either side of that one. ERROR_WRITE_GAP gives that edge in
# the testbench's timing, and must be found anew if the load or the input
# buffers change.
def error_edge_stimulus(offset):
    def stimulus(case, tag):
        slot_start_error(case, tag, "waits", 3, gap=ERROR_WRITE_GAP + offset)

    stimulus.__name__ = "resync_error_edge_%s%d" % ("minus_" if offset < 0 else "", abs(offset))
    return stimulus


# Slots whose sample slot start has passed, or was never seen after a reset,
# with a third group that the upstream sends before its next sample RB, and
# a paired group that the sample stream cuts short, followed by a group of
# one RB whose RB waits for the group after it.

def resync_reset_three_groups(case, tag):
    case.packet(gm.ADDR_ID, tag=tag)

    # reset in the first group of a slot of three groups
    def three_groups(first_samples=True):
        return slot(0, [group([rb(1), rb(2)], samples=first_samples), group([rb(2), rb(1)]), group([rb(1), rb(1)])])

    laid = case.lay([three_groups()])
    case.reset(sample=laid[0]["rbs"][1][0] + 3, est=len(case.ests), delay=2, low=6)
    case.packet(gm.ADDR_STATUS, tag=tag + 1)

    # The upstream sends the slot's estimates again from its slot start and
    # its samples from the second group on. The first two groups fill both
    # group slots, and the second group's last RB waits for the third.
    laid = case.lay([three_groups(first_samples=False), two_groups(1), two_groups(0)])
    resumes_at(case, laid, 3, "reset in a slot of three groups, sent again")
    resync_reads(case, tag + 2)


def resync_no_slot_start_three_groups(case, tag):
    resync_no_slot_start(case, tag, 3)


def resync_error_after_three_groups(case, tag):
    slot_start_error(case, tag, "after", 3)


def resync_short_group(case, tag):
    case.packet(gm.ADDR_ID, tag=tag)

    # A 3-RB group sent with its first RB only is never loaded in full, since
    # its last RB loads only once the RB before it starts. The next group's
    # RB, which ends the short group with a framing error, waits for the
    # group after it.
    laid = case.lay([slot(0, [group([rb(1), rb(2)]), group([rb(1)] * 3, sent=1), group([rb(1)]), group([rb(1)])]),
                     two_groups(1), two_groups(0)])
    resumes_at(case, laid, 4, "paired group cut short")
    resync_reads(case, tag + 1)


THREE_GROUPS = [[1, 2], [2, 1], [1, 1]]
SHORT_GROUPS = [[1], [2]]
SINGLE_GROUPS = [[1], [1], [1]]
MIXED_GROUPS = [[1], [1, 1, 1, 1], [1, 1, 1]]


def sized_slot(parity, sizes, slot_start=True, bare=(), short=False):
    """A slot of groups of the given RE counts. The first RB of each group numbered in bare has no group start, and
    a short slot's last group is sent with its first RB only."""
    made = slot(parity, [group([rb(res) for res in rbs]) for rbs in sizes])
    made["groups"][0]["rbs"][0]["no_slot_start"] = not slot_start
    for number in bare:
        made["groups"][number]["rbs"][0]["no_group_start"] = True
    if short:
        made["groups"][-1]["sent"] = 1
    return made


def lay_held_slots(case, before, b_sizes, b_start, c_sizes=SHORT_GROUPS, c_start=True, after=1, b_bare=(), c_bare=(),
                   b_short=False, c_split=False):
    """Lays the slots before B, then B, C and the given number of slots of one group of 2 RBs. The first RB of B,
    and of C where it has three groups or more, waits until the slot's third group has been taken, with a gap that
    lets the estimate input judge that group first. A split C sends the first beat of its first RB, and its tlast
    beat waits until the whole third group has been taken, which comes only after that first beat. Returns the
    groups and the numbers of the first groups of B and C."""
    parity = 1 - before[-1]["parity"]
    slots = before + [sized_slot(parity, b_sizes, b_start, b_bare, b_short),
                      sized_slot(1 - parity, c_sizes, c_start, c_bare)]
    slots += [sized_slot((parity + number) & 1, [[2, 1]]) for number in range(after)]
    laid = case.lay(slots)
    b_first = sum(len(earlier["groups"]) for earlier in before)
    c_first = b_first + len(b_sizes)
    for first, sizes in ((b_first, b_sizes), (c_first, c_sizes)):
        if len(sizes) <= 2:
            continue
        first_beat, last_beat = laid[first]["rbs"][0]
        third = laid[first + 2]["est"]
        if first == c_first and c_split:
            case.wait_est(third[0], sample=first_beat + 1, gap=ORDER_GAP)
            case.wait_sample(last_beat, est=third[1] + 1, gap=ORDER_GAP)
        else:
            case.wait_sample(first_beat, est=third[0] + 1, gap=ORDER_GAP)
    return laid, b_first, c_first


# A sample framing error ends slot A: a group start after the first RB of A's
# first group (form group), or A's slot start after the first RB of the
# second group of slot Z (form slot start). Slot B's estimates come only
# after the error and lock the estimate input, and B's third group comes
# before B's sample stream goes on. Since a sample slot start has been
# taken, B is given up at its third group.
def error_stimulus(case, tag, form, b_start=False, b_sizes=THREE_GROUPS, c_start=True, c_sizes=SHORT_GROUPS, res=1,
                   after=1, b_bare=(), c_bare=(), b_short=False, c_split=False):
    case.packet(gm.ADDR_ID, tag=tag)
    if form == "group":
        before = [slot(0, [group([rb(2), rb(1)])]),
                  slot(1, [group([rb(res), rb(res)], sent=1), group([rb(res), rb(res)])])]
    else:
        before = [slot(0, [group([rb(res)]), group([rb(res), rb(res)], sent=1)]), slot(1, [group([rb(res), rb(res)])])]
    laid, b_first, c_first = lay_held_slots(case, before, b_sizes, b_start, c_sizes, c_start, after, b_bare, c_bare,
                                            b_short, c_split)
    error = laid[2]["rbs"][0][0]
    case.wait_est(laid[b_first]["est"][0], sample=error + 1, gap=ORDER_GAP)
    return laid, c_first


# B's first RB has no slot start, so B is dropped, and C and D must be
# delivered. C has two groups of one RB.
def resync_fault_after_error(case, tag):
    laid, c_first = error_stimulus(case, tag, "group")
    resumes_at(case, laid, c_first, "slot start missing after a group start error")
    resync_reads(case, tag + 1)


def resync_fault_after_error_16_beats(case, tag):
    laid, c_first = error_stimulus(case, tag, "group", b_sizes=[[2, 2]] * 3, res=2)
    resumes_at(case, laid, c_first, "slot start missing after a group start error, RBs of 16 beats")
    resync_reads(case, tag + 1)


def resync_fault_after_slot_start_error(case, tag):
    laid, c_first = error_stimulus(case, tag, "slot start", b_sizes=[[1, 1]] * 3)
    resumes_at(case, laid, c_first, "slot start missing after a slot start error")
    resync_reads(case, tag + 1)


def resync_fault_after_slot_start_error_16_beats(case, tag):
    laid, c_first = error_stimulus(case, tag, "slot start", b_sizes=[[2, 2]] * 3, res=2)
    resumes_at(case, laid, c_first, "slot start missing after a slot start error, RBs of 16 beats")
    resync_reads(case, tag + 1)


# B's first RB has its slot start, which comes late and is dropped. C's
# third group also comes before C's slot start, and C is kept, since the
# RBs started from B's late slot start on are no more than B's estimate RBs.
def resync_late_slot_start(case, tag, b_sizes=THREE_GROUPS):
    laid, c_first = error_stimulus(case, tag, "group", b_start=True, b_sizes=b_sizes, c_sizes=[[1], [2], [1]])
    resumes_at(case, laid, c_first, "late slot start after a group start error, B of %d groups" % len(b_sizes))
    resync_reads(case, tag + 1)


def resync_late_slot_start_four_groups(case, tag):
    resync_late_slot_start(case, tag, THREE_GROUPS + [[1]])


# As resync_late_slot_start, with no slot start on C's first RB and C's
# groups of 2 RBs. C's first RB is one more than B's estimate RBs, so C is
# given up, and D and E must be delivered.
def resync_fault_after_late_slot_start(case, tag, b_sizes=THREE_GROUPS):
    laid, c_first = error_stimulus(case, tag, "group", b_start=True, b_sizes=b_sizes, c_start=False,
                                   c_sizes=THREE_GROUPS, after=2)
    resumes_at(case, laid, c_first + 3, "slot start missing after a late slot start, B of %d groups" % len(b_sizes))
    resync_reads(case, tag + 1)


def resync_fault_after_late_slot_start_four_groups(case, tag):
    resync_fault_after_late_slot_start(case, tag, THREE_GROUPS + [[1]])


# After B's late slot start, slot C has three groups of one RB, and its
# second group's RB waits until C's third group has been taken. C is given up
# once its first RB is one more than B's estimate RBs, and D and E must be
# delivered. Group starts would not show that RB in either form: B's second
# group has no group start (missing group start), or C's first RB has none
# (no group start).
def resync_fault_after_missing_group_start(case, tag):
    laid, c_first = error_stimulus(case, tag, "group", b_start=True, b_bare=(1,), c_start=False, c_sizes=SINGLE_GROUPS,
                                   after=2)
    resumes_at(case, laid, c_first + 3, "slot start missing after a late slot start, a group start missing in B")
    resync_reads(case, tag + 1)


def resync_fault_without_group_start(case, tag):
    laid, c_first = error_stimulus(case, tag, "group", b_start=True, c_start=False, c_sizes=SINGLE_GROUPS, c_bare=(0,),
                                   after=2)
    resumes_at(case, laid, c_first + 3, "slot and group start missing after a late slot start")
    resync_reads(case, tag + 1)


# B's groups of 1, 4 and 3 RBs give 8 estimate RBs: 5 in the two groups held
# and 3 in the 384 beats dropped after the give-up. C, of three groups of one
# RB, is kept with its slot start after B's 8 RBs, and given up without it
# once its first RB makes 9.
def resync_late_slot_start_mixed_groups(case, tag):
    laid, c_first = error_stimulus(case, tag, "group", b_start=True, b_sizes=MIXED_GROUPS, c_sizes=SINGLE_GROUPS)
    resumes_at(case, laid, c_first, "late slot start after a group start error, B of 1, 4 and 3 RBs")
    resync_reads(case, tag + 1)


def resync_fault_after_late_slot_start_mixed_groups(case, tag):
    laid, c_first = error_stimulus(case, tag, "group", b_start=True, b_sizes=MIXED_GROUPS, c_start=False,
                                   c_sizes=SINGLE_GROUPS, after=2)
    resumes_at(case, laid, c_first + 3, "slot start missing after a late slot start, B of 1, 4 and 3 RBs")
    resync_reads(case, tag + 1)


# C's first RB has no slot start, and the upstream sends it up to its tlast
# beat, then waits until C's third group has been taken. The first beat starts
# C's first RB, one more than B's 6 estimate RBs, so C is given up, and D and E
# must be delivered.
def resync_fault_first_rb_held(case, tag):
    laid, c_first = error_stimulus(case, tag, "group", b_start=True, c_start=False, c_sizes=SINGLE_GROUPS, after=2,
                                   c_split=True)
    resumes_at(case, laid, c_first + 3, "slot start missing after a late slot start, C's first RB held before tlast")
    resync_reads(case, tag + 1)


# The same with B's last group sent with its first RB only, so that B's RBs
# after its late slot start fall one short of its 6 estimate RBs. C's first
# RB then makes 6, C is kept, and both streams stop for good. The Interface
# states this outcome, so the stimulus is not laid in slot_resync.
def resync_fault_after_short_late_slot(case, tag):
    laid, c_first = error_stimulus(case, tag, "group", b_start=True, c_start=False, c_sizes=SINGLE_GROUPS, after=2,
                                   b_short=True, c_split=True)
    resumes_at(case, laid, c_first + 3, "slot start missing after a late slot one RB short, C's first RB held")
    resync_reads(case, tag + 1)


def resync_fault_after_reset(case, tag):
    case.packet(gm.ADDR_ID, tag=tag)

    # reset in slot Z once the first group of slot A has been taken
    laid = case.lay([slot(0, [group([rb(1)]), group([rb(2), rb(1)])]), slot(1, [group([rb(1), rb(2)])])])
    case.reset(sample=laid[1]["rbs"][0][0] + 3, est=laid[2]["est"][1] + 1, delay=2, low=6)
    case.packet(gm.ADDR_STATUS, tag=tag + 1)

    # The upstream goes on with Z's last RB, then A's second group and A's
    # samples. A's first group was lost in the reset, so A's slot start is
    # dropped. B's first RB has no slot start, and C and D must be delivered.
    before = [slot(0, [group([rb(1, no_group_start=True)], est="none")], start=False),
              slot(1, [group([rb(1), rb(2)], est="none"), group([rb(2)])])]
    laid, _, c_first = lay_held_slots(case, before, THREE_GROUPS, False)
    resumes_at(case, laid, c_first, "slot start missing after a reset")
    resync_reads(case, tag + 2)


def resync_fault_after_bad_slot_start(case, tag):
    case.packet(gm.ADDR_ID, tag=tag)

    # Slot A's estimates fill both group slots before its slot start comes
    # with the other parity. B's first RB has no slot start, and C and D
    # must be delivered.
    before = [sized_slot(1, SHORT_GROUPS)]
    before[0]["groups"][0]["rbs"][0]["parity"] = 0
    laid, _, c_first = lay_held_slots(case, before, THREE_GROUPS, False)
    case.wait_sample(laid[0]["rbs"][0][0], est=laid[1]["est"][1] + 1, gap=ORDER_GAP)
    resumes_at(case, laid, c_first, "slot start missing after a bad slot start")
    resync_reads(case, tag + 1)


def resync_clean_three_groups(case, tag):
    case.packet(gm.ADDR_ID, tag=tag)

    # After a reset with no sample beat dropped, a slot of three groups of
    # one RB whose third group comes before its slot-start sample beat is
    # delivered: nothing says that its sample slot start has passed.
    laid = case.lay([slot(0, [group([rb(1)]), group([rb(1)]), group([rb(1)])]), two_groups(1)])
    resumes_at(case, laid, 0, "clean slot of three groups after a reset")
    resync_reads(case, tag + 1)


# Slot 0's slot start comes with the other parity once both its groups have
# been taken, and the upstream then sends slot 0's samples again from a
# slot-start beat of the right parity, without its estimates. Only the
# restart at the dropped slot start frees slot 0's groups before that beat,
# since slot 1's first estimate beat, which would relock the estimate input,
# comes only once the beat has been taken. Slot 0 sent again is dropped too.
def resync_bad_slot_start_sent_again(case, tag):
    case.packet(gm.ADDR_ID, tag=tag)
    slots = [two_groups(0), two_groups(0)] + [two_groups(parity & 1) for parity in range(1, 4)]
    slots[0]["groups"][0]["rbs"][0]["parity"] = 1
    for spec in slots[1]["groups"]:
        spec["est"] = "none"
    laid = case.lay(slots)
    case.wait_sample(laid[0]["rbs"][0][0], est=laid[1]["est"][1] + 1, gap=ORDER_GAP)
    case.wait_est(laid[4]["est"][0], sample=laid[2]["rbs"][0][0] + 1, gap=ORDER_GAP)
    resumes_at(case, laid, 4, "bad slot start, slot sent again")
    resync_reads(case, tag + 1)


RESYNC_STIMULI = [resync_bad_slot_start, resync_no_slot_start, resync_error_waits, resync_error_written,
                  resync_error_after, resync_group_error, resync_parity, resync_parity_groups, resync_held,
                  resync_bad_slot_start_three_groups] + [error_edge_stimulus(offset) for offset in ERROR_WRITE_OFFSETS] \
                 + [resync_reset_three_groups, resync_no_slot_start_three_groups, resync_error_after_three_groups,
                    resync_short_group, resync_late_slot_start, resync_clean_three_groups, resync_fault_after_error,
                    resync_fault_after_error_16_beats, resync_fault_after_slot_start_error,
                    resync_fault_after_slot_start_error_16_beats, resync_fault_after_reset,
                    resync_fault_after_bad_slot_start, resync_fault_after_late_slot_start,
                    resync_late_slot_start_four_groups, resync_fault_after_late_slot_start_four_groups,
                    resync_fault_after_missing_group_start, resync_fault_without_group_start,
                    resync_late_slot_start_mixed_groups, resync_fault_after_late_slot_start_mixed_groups,
                    resync_fault_first_rb_held, resync_bad_slot_start_sent_again]


def stimulus_case(stimulus, seed, name=None):
    """A case of one resynchronization stimulus alone."""
    case = Case(name or stimulus.__name__, seed)
    stimulus(case, 0x10)
    return case


CASES = [case_workload, case_backpressure, case_config, case_late, case_reset, case_framing, case_slot,
         case_slot_resync, case_extremes, case_errors, case_saturation, case_reset_pulse]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases of gme_top.")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--events", action="store_true", help="print the model's events of each case")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for number, make in enumerate(CASES):
        case = make(arguments.seed + number)
        if arguments.only and case.name not in arguments.only:
            continue
        summary = case.write(arguments.out)
        print("%-14s samples %6d  est %6d  mf %6d  gram %5d  resets %d" % (
            summary["name"], summary["samples"], summary["est"], summary["mf"], summary["gram"], summary["resets"]))
        if arguments.events:
            for event in summary["events"]:
                if event[0] != "packet":
                    print("    ", *event)


if __name__ == "__main__":
    main()
