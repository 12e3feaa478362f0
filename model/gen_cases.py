#!/usr/bin/env python3

import argparse
import itertools
import math
import os
import random
import sys
from collections import deque

import tile_model
from tile_model import (ADDRESS_MASK, CHUNKS, LANES, SLOTS, TILE, Engine, GroupState,
                        chunk_header, config_words, context, decode_chunk, encode_chunk,
                        encode_slot, golomb_code, golomb_k, group_word, header, map_error,
                        modulo_error, neighbours, pack_bits, status_word, tile_beats, update)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
GROUP_CYCLES = 1030


# CONTENT

def contone_page(rng, width, height, noise_low, noise_high):
    level = rng.uniform(40, 210)
    slope_x = rng.uniform(-0.6, 0.6)
    slope_y = rng.uniform(-0.6, 0.6)
    disks = [(rng.uniform(0, width), rng.uniform(0, height), rng.uniform(8, 60),
              rng.uniform(-90, 90)) for _ in range(6)]
    waves = [(rng.uniform(0.05, 0.9), rng.uniform(0, 2 * math.pi), rng.uniform(0, 2 * math.pi),
              rng.uniform(3, 25)) for _ in range(3)]
    mix_x = rng.uniform(0.01, 0.05)
    mix_y = rng.uniform(0.01, 0.05)
    mix_phase = rng.uniform(0, 2 * math.pi)

    image = []
    for y in range(height):
        row = []
        for x in range(width):
            value = level + slope_x * x + slope_y * y
            for cx, cy, radius, height_step in disks:
                edge = (math.hypot(x - cx, y - cy) - radius) / 2.5
                value += height_step / (1 + math.exp(min(60.0, edge)))
            for frequency, angle, phase, amplitude in waves:
                along = x * math.cos(angle) + y * math.sin(angle)
                value += amplitude * math.sin(frequency * along + phase)
            mix = 0.5 + 0.5 * math.sin(mix_x * x + mix_phase) * math.cos(mix_y * y)
            value += rng.gauss(0, noise_low + (noise_high - noise_low) * mix)
            row.append(min(255, max(0, int(round(value)))))
        image.append(row)
    return image


def page_tiles(image, tx, ty):
    return [[image[TILE * ty + r][TILE * (tx + i) + c] for r in range(TILE) for c in range(TILE)]
            for i in range(4)]


def contone_group(rng, noise_low=2, noise_high=12):
    return page_tiles(contone_page(rng, 64, 16, noise_low, noise_high), 0, 0)


def flat_group(values):
    return [[value] * 256 for value in values]


def ramp_tile(start, step_x, step_y):
    return [(start + step_x * c + step_y * r) % 256 for r in range(TILE) for c in range(TILE)]


def random_tile(rng):
    return [rng.randrange(256) for _ in range(256)]


def sharing_group(rng):
    # Tiles 0 and 2 are the same ramp, so slots n-4, n-2 and n fall in one context while
    # the noisy tile 1 puts slot n-3 in another.
    ramp = ramp_tile(20, 5, 9)
    noisy = [min(255, max(0, 128 + int(rng.gauss(0, 40)))) for _ in range(256)]
    return [ramp, noisy, list(ramp), ramp_tile(200, 253, 2)]


def worst_group(rng):
    """Chooses every pixel for the longest code, steering the next pixel to a cool context.

    A 12-bit code needs k below 7. Once a context reaches k = 7, an 8-bit code with
    Errval 0 cools it down again.
    """
    state = GroupState()
    for _ in range(SLOTS):
        slot = state.begin()
        tile = state.tiles[slot.tile]
        r, c = divmod(slot.pixel, TILE)
        wanted = 12 if slot.k < 7 else 8
        scored = []
        for value in range(256):
            errval = modulo_error(slot.sign * (value - slot.predicted))
            if golomb_code(map_error(errval, slot.special), slot.k)[1] != wanted:
                continue
            score = 0
            if c < TILE - 1:
                tile[slot.pixel] = value
                index, _ = context(*neighbours(tile, r, c + 1))
                a, _, _, n = state.stats[index]
                score = golomb_k(a, n) * 1000 + a * 64 // n
            scored.append((score, abs(errval), rng.random(), errval))
        state.finish(slot, min(scored)[3])
    return state.tiles


def bias_group(rng, direction):
    """Chooses every pixel for an Errval of 32 or more in the given direction.

    Each such update moves C of its context one step towards 127 or -128, and the pixel
    steers the next one of its tile to the context with C furthest along, so a few
    contexts reach the limit early and keep hitting it.
    """
    state = GroupState()
    errvals = range(32, 128) if direction > 0 else range(-128, -31)
    for _ in range(SLOTS):
        slot = state.begin()
        tile = state.tiles[slot.tile]
        r, c = divmod(slot.pixel, TILE)
        scored = []
        for errval in errvals:
            value = (slot.predicted + slot.sign * errval) % 256
            score = 0
            if c < TILE - 1:
                tile[slot.pixel] = value
                index, _ = context(*neighbours(tile, r, c + 1))
                score = -direction * state.stats[index][2]
            scored.append((score, rng.random(), errval))
        state.finish(slot, min(scored)[2])
    return state.tiles


# PRESS

class Job:
    """One group as the press sends it, with the damage that a malformed case puts in.

    damage maps a chunk number to a function (job, state, words) -> words that replaces the
    payload and its length. cut maps a chunk number to the payload words actually sent, with
    in_last on the last of them and the header still naming the full length. no_last holds
    chunks sent without in_last, and junk maps a chunk number (or "start") to words ending
    with in_last that follow that packet.
    """

    def __init__(self, sep, tx, ty, tiles, damage=None, cut=None, no_last=(), junk=None):
        self.sep = sep
        self.tx = tx
        self.ty = ty
        self.tiles = tiles
        self.damage = damage or {}
        self.cut = cut or {}
        self.no_last = set(no_last)
        self.junk = junk or {}


class GroupEncoder:
    """Codes one group chunk by chunk, as the press does.

    After a damaged chunk the press carries on from the state that the engine will have,
    so the codes after the damage stay in step with the decoder.
    """

    def __init__(self, job):
        self.job = job
        self.state = GroupState()
        self.chunk = 0
        self.bits = 0

    def done(self):
        return self.chunk == CHUNKS

    def next_chunk(self):
        """Returns (payload words sent, length named in the header)."""
        before = self.state.copy()
        words, length = encode_chunk(self.state, self.job.tiles)
        self.bits += length
        sent = words
        if self.chunk in self.job.damage:
            sent = self.job.damage[self.chunk](self.job, before.copy(), words)
        declared = len(sent)
        if self.chunk in self.job.cut:
            sent = sent[:self.job.cut[self.chunk]]
        if sent != words:
            self.state = before
            decode_chunk(self.state, sent)
        self.chunk += 1
        return sent, declared


class Stream:
    def __init__(self):
        self.words = []  # [idle, last, data]
        self.jobs = []
        self.bits = 0
        self.chunk_lengths = []
        self.notes = ""

    def packet(self, words, idle=0, last=True):
        for i, data in enumerate(words):
            self.words.append([idle if i == 0 else 0, int(last and i == len(words) - 1), data])

    def config(self, rotation, width, height, separations, idle=0):
        self.packet(config_words(rotation, width, height, separations), idle)

    def status(self, tag, idle=0):
        self.packet([status_word(tag)], idle)

    def start(self, lane, job, idle=0):
        self.packet([group_word(lane, job.sep, job.tx, job.ty)], idle, last="start" not in job.no_last)
        if "start" in job.junk:
            self.packet(job.junk["start"])
        self.jobs.append(job)
        return GroupEncoder(job)

    def chunk(self, lane, encoder, idle=0):
        number = encoder.chunk
        words, declared = encoder.next_chunk()
        self.chunk_lengths.append(declared)
        self.packet([chunk_header(lane, declared)] + words, idle, last=number not in encoder.job.no_last)
        if number in encoder.job.junk:
            self.packet(encoder.job.junk[number])
        if encoder.done():
            self.bits += encoder.bits

    def press(self, jobs, starts_first=False, hook=None, first_turn=None):
        """Sends the lanes' groups with one group open per lane and chunks in lane turns."""
        queues = [deque(jobs.get(lane, [])) for lane in range(LANES)]
        active = [None] * LANES
        first_turn = first_turn or {}
        turn = 0
        while any(queues) or any(active):
            if starts_first:
                for lane in range(LANES):
                    if active[lane] is None and queues[lane]:
                        active[lane] = self.start(lane, queues[lane].popleft())
            for lane in range(LANES):
                if hook:
                    hook(self, turn, lane)
                if turn < first_turn.get(lane, 0):
                    continue
                if active[lane] is None:
                    if not queues[lane]:
                        continue
                    active[lane] = self.start(lane, queues[lane].popleft())
                self.chunk(lane, active[lane])
                if active[lane].done():
                    active[lane] = None
            turn += 1


# CASE CHECKS

def run_engine(stream):
    engine = Engine()
    engine.run([(data, last) for _, last, data in stream.words])
    return engine


def engine_groups(engine):
    return [token for token in engine.tokens if hasattr(token, "state")]


def tile_sets(lanes):
    return 2 if lanes <= 4 else 1


class BoundWatch(Engine):
    """The engine's parse, counting for each open group the group starts that every other
    lane has been sent since its start. Chunks are counted, not decoded."""

    def __init__(self, lanes):
        super().__init__(lanes)
        self.sets = tile_sets(lanes)
        self.starts_since = {}

    def start_group(self, lane, *fields):
        for group, starts in self.starts_since.items():
            if group.lane != lane:
                starts[lane] += 1
        super().start_group(lane, *fields)
        self.starts_since[self.open[lane]] = [0] * self.lanes

    def chunk(self, lane, words):
        for group, starts in self.starts_since.items():
            assert group.lane == lane or starts[lane] <= self.sets, (
                "order past the bound at word %d: lane %d is sent a chunk of its group start %d since "
                "group %d opened on lane %d, which is still open; its tile sets take the chunks of "
                "starts 1 to %d only" % (self.words_seen, lane, starts[lane], group.number, group.lane,
                                         self.sets))
        group = self.open[lane]
        group.chunks += 1
        if group.chunks == CHUNKS:
            self.open[lane] = None
            del self.starts_since[group]

    def status(self, tag):
        """Status requests take no part in the bound."""


def check_bound(words, lanes):
    """Fails on an order that the interface does not allow: while a group is open, each other
    lane may be sent the chunks of as many later groups as it has tile sets, and the start of
    one more. words holds (data, last) pairs."""
    BoundWatch(lanes).run(words)


def check_lossless(engine, stream, skip=()):
    assert not engine.incomplete(), "a group never gets its 32 chunks"
    groups = engine_groups(engine)
    assert len(groups) == len(stream.jobs), "group count differs from the press"
    for number, (group, job) in enumerate(zip(groups, stream.jobs)):
        if number in skip:
            continue
        assert not group.code_errors, "unexpected code error in group %d" % number
        assert group.state.tiles == job.tiles, "group %d does not decode to its tiles" % number


def raw_addresses(group):
    """Beat addresses of a group before the modulo 2^24."""
    addresses = []
    for i in group.tiles_in_band():
        beats = tile_beats([0] * 256, group.rotation, group.width, group.height, group.tx + i,
                           group.ty, 0, group.stride)
        addresses += [group.base + beat[2] for beat in beats]
    return addresses


def fault_reasons(engine):
    return [reason for _, reason in engine.faults]


def separations(rng, wrap=False):
    seps = []
    for sep in range(4):
        base = rng.randrange(1, 1 << 22) + sep * (1 << 22)
        stride = rng.randrange(32, 2048)
        seps.append((base, stride))
    if wrap:
        seps[3] = ((1 << 24) - 40, seps[3][1])
    return seps


# CASES

def case_workload():
    """Sustained workload: 4 lanes, 16 groups each in lane turns, mixed contone, no gaps."""
    rng = random.Random(1001)
    stream = Stream()
    stream.config(1, 16, 4, separations(rng))
    jobs = {}
    for lane in range(LANES):
        low, high = [(1, 10), (2, 12), (2, 14), (1, 12)][lane]
        image = contone_page(rng, 16 * TILE, 4 * TILE, low, high)
        jobs[lane] = [Job(lane, 4 * (number % 4), number // 4, page_tiles(image, 4 * (number % 4), number // 4))
                      for number in range(16)]
    stream.press(jobs)
    engine = run_engine(stream)
    check_lossless(engine, stream)
    assert not engine.error
    return stream, engine


def rotation_case(seed, rotation, first, second):
    rng = random.Random(seed)
    stream = Stream()
    layouts = [first, second]

    def hook(stream, turn, lane):
        if turn == CHUNKS and lane == 0:
            width, height, _ = layouts[1]
            stream.config(rotation, width, height, separations(rng, wrap=rotation == 2))

    width, height, _ = first
    stream.config(rotation, width, height, separations(rng))
    jobs = {lane: [] for lane in range(LANES)}
    for layout in layouts:
        for lane, (tx, ty) in enumerate(layout[2]):
            jobs[lane].append(Job((lane + len(jobs[lane])) % 4, tx, ty, contone_group(rng)))
    stream.press(jobs, hook=hook)
    engine = run_engine(stream)
    check_lossless(engine, stream)
    assert not engine.error

    groups = engine_groups(engine)
    assert {g.sep for g in groups} == {0, 1, 2, 3}
    assert all(g.rotation == rotation for g in groups)
    partial = [g for g in groups if 0 < len(g.tiles_in_band()) < 4]
    assert partial, "no group crosses the band edge"
    assert any(g.width % 4 for g in groups)
    return stream, engine


def case_rot0():
    """Rotation 0: bands 5x2 then 7x1, a group below the band, tx near 255."""
    return rotation_case(2001, 0, (5, 2, [(0, 0), (4, 0), (0, 1), (4, 1)]),
                         (7, 1, [(0, 0), (4, 0), (0, 1), (253, 0)]))


def case_rot90():
    """Rotation 90: band 8x2 (tile positions move), then 6x3 with partial groups."""
    stream, engine = rotation_case(2002, 1, (8, 2, [(0, 0), (4, 0), (0, 1), (4, 1)]),
                                   (6, 3, [(0, 2), (4, 2), (4, 0), (0, 1)]))
    first = engine_groups(engine)[1]
    assert (first.width, first.height, first.tx, first.ty) == (8, 2, 4, 0)
    return stream, engine


def case_rot180():
    """Rotation 180: bands 6x2 then 9x1, one separation wraps the 24-bit address."""
    stream, engine = rotation_case(2003, 2, (6, 2, [(0, 0), (4, 0), (0, 1), (4, 1)]),
                                   (9, 1, [(8, 0), (4, 0), (0, 0), (6, 0)]))
    assert any(raw >> 24 for group in engine_groups(engine) for raw in raw_addresses(group)), "no address wraps"
    return stream, engine


def case_rot270():
    """Rotation 270: bands 7x2 then 5x3."""
    return rotation_case(2004, 3, (7, 2, [(0, 0), (4, 0), (0, 1), (4, 1)]),
                         (5, 3, [(0, 2), (4, 1), (1, 0), (4, 2)]))


class StaleBypass(GroupState):
    """A faulty lane: when slot n-4 wrote the context of slot n, slot n gets the word of n-3."""

    def begin(self):
        n = self.slot
        pending = {writer: (index, stats) for writer, index, stats in self.writes}
        slot = super().begin()
        if n - 4 in pending and n - 3 in pending and pending[n - 4][0] == slot.context:
            slot.use(pending[n - 3][1])
        return slot


def sharing_checks(job):
    """Counts the sharing events of a group and shows that other sharing rules decode it differently."""
    encoder = GroupState()
    chunks = [encode_chunk(encoder, job.tiles)[0] for _ in range(CHUNKS)]
    contexts = [entry[1] for entry in encoder.trace]
    written = [entry[4] for entry in encoder.trace]

    reuse = [n for n in range(4, SLOTS) if contexts[n - 4] == contexts[n] != contexts[n - 3]]
    lost = [n for n in range(4, SLOTS) if contexts[n - 2] == contexts[n] and contexts[n - 4] == contexts[n]
            and written[n - 2] != encoder.trace[n][3]]
    assert len(reuse) >= 100, "one context in slots n-4 and n with another in n-3 is rare"
    assert len(lost) >= 100, "lost updates of slot n-2 are rare"

    for faulty in [GroupState(1), GroupState(2), GroupState(3), GroupState(5), StaleBypass()]:
        errors = [decode_chunk(faulty, words) for words in chunks]
        assert faulty.tiles != job.tiles or any(errors), "a faulty sharing rule decodes the same"
    return "reuse %d lost %d" % (len(reuse), len(lost))


def case_share():
    """Sharing rule: one context in slots n-4 and n, another in n-3, lost update of n-2."""
    rng = random.Random(3001)
    stream = Stream()
    stream.config(0, 4, 1, separations(rng))
    stream.press({0: [Job(0, 0, 0, sharing_group(rng))]})
    stream.notes = sharing_checks(stream.jobs[0])
    engine = run_engine(stream)
    check_lossless(engine, stream)
    assert not engine.error
    return stream, engine


def case_step():
    """Lanes in step: four group starts back to back, then chunks in turns, twice."""
    rng = random.Random(3002)
    stream = Stream()
    stream.config(0, 8, 2, separations(rng))
    jobs = {}
    for lane in range(LANES):
        first = sharing_group(rng) if lane % 2 == 0 else contone_group(rng)
        jobs[lane] = [Job(lane, 4 * (lane % 2), lane // 2, first),
                      Job(3 - lane, 4 * (lane % 2), lane // 2, contone_group(rng))]
    stream.press(jobs, starts_first=True)
    engine = run_engine(stream)
    check_lossless(engine, stream)
    assert not engine.error
    first_starts = [i for i, word in enumerate(stream.words) if word[2] >> 60 == 3][:4]
    assert first_starts == list(range(first_starts[0], first_starts[0] + 4))
    stream.notes = sharing_checks(jobs[0][0]) + ", " + sharing_checks(jobs[2][0])
    return stream, engine


def case_stalls():
    """Input idle gaps of many lengths on ordinary traffic, one group with the sharing content."""
    rng = random.Random(4001)
    stream = Stream()
    stream.config(2, 8, 1, separations(rng))
    jobs = {lane: [Job(lane, 4 * (lane % 2), 0, sharing_group(rng) if lane == 0 else contone_group(rng)),
                   Job((lane + 1) % 4, 4 * ((lane + 1) % 2), 0, contone_group(rng))] for lane in range(LANES)}
    stream.press(jobs)
    lengths = [1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 15, 16, 17, 31, 32, 33, 63, 64, 100, 127, 128, 200, 255]
    for i, word in enumerate(stream.words[1:], 1):
        if i <= len(lengths):
            word[0] = lengths[i - 1]
        elif rng.random() < 0.12:
            word[0] = rng.choice(lengths[:12]) if rng.random() < 0.9 else rng.choice(lengths[12:])
    engine = run_engine(stream)
    check_lossless(engine, stream)
    assert not engine.error
    assert len({word[0] for word in stream.words}) >= len(lengths)
    return stream, engine


def case_late():
    """First chunk late, band ends with no next group, then a status request."""
    rng = random.Random(5001)
    stream = Stream()
    stream.config(0, 8, 1, separations(rng))
    late = stream.start(0, Job(0, 0, 0, contone_group(rng)))
    early = stream.start(1, Job(1, 4, 0, contone_group(rng)))
    for _ in range(6):
        stream.chunk(1, early)
    stream.chunk(0, late, idle=250)
    while not late.done():
        stream.chunk(0, late)
        if not early.done():
            stream.chunk(1, early)
    stream.status(0x3C, idle=200)
    engine = run_engine(stream)
    check_lossless(engine, stream)
    assert not engine.error
    assert engine.tokens[-1].groups == 2
    return stream, engine


def case_config():
    """Configuration sent while groups are in flight, status request while groups are open."""
    rng = random.Random(5002)
    stream = Stream()
    stream.config(0, 8, 2, separations(rng))
    first = [stream.start(0, Job(0, 0, 0, contone_group(rng))),
             stream.start(1, Job(1, 4, 1, contone_group(rng)))]
    for _ in range(5):
        for lane in range(2):
            stream.chunk(lane, first[lane])
    stream.config(3, 12, 3, separations(rng))
    second = [stream.start(2, Job(2, 4, 0, contone_group(rng))),
              stream.start(3, Job(3, 8, 2, contone_group(rng)))]
    encoders = first + second
    queued = {0: Job(1, 0, 2, contone_group(rng)), 1: Job(0, 8, 1, contone_group(rng))}
    sent_status = False
    while any(e is not None for e in encoders):
        for lane in range(LANES):
            if encoders[lane] is None:
                continue
            stream.chunk(lane, encoders[lane])
            if encoders[lane].done():
                job = queued.pop(lane, None)
                encoders[lane] = stream.start(lane, job) if job else None
            if lane == 3 and encoders[3] is not None and encoders[3].chunk == 9 and not sent_status:
                stream.status(0x81)
                sent_status = True
    engine = run_engine(stream)
    check_lossless(engine, stream)
    assert not engine.error
    groups = engine_groups(engine)
    assert [g.rotation for g in groups] == [0, 0, 3, 3, 3, 3]
    status = [t for t in engine.tokens if not hasattr(t, "state")]
    assert len(status) == 1 and status[0].groups == 4 and len(status[0].waiting) == 4
    return stream, engine


def case_status2():
    """Two back-to-back status requests while groups are open: the second is dropped."""
    rng = random.Random(5003)
    stream = Stream()
    stream.config(1, 8, 1, separations(rng))
    encoders = [stream.start(lane, Job(lane, 4 * (lane % 2), 0, contone_group(rng, 1, 6)))
                for lane in range(2)]
    for turn in range(CHUNKS):
        for lane in range(2):
            stream.chunk(lane, encoders[lane])
        if turn == 12:
            stream.status(0x5A)
            stream.status(0xA5)
    engine = run_engine(stream)
    check_lossless(engine, stream)
    assert fault_reasons(engine) == ["second status request"]
    return stream, engine


# LANES AHEAD

def lead_section(stream, rng, held_lane, leading, places):
    """A group of held_lane stays open while each leading lane goes as far ahead as the bound
    allows: whole groups for its tile sets in lane turns, then one more start. The open group's
    32 chunks follow, then the leading lanes' last groups in lane turns."""
    sets = tile_sets(LANES)
    first = len(stream.words)

    def job(lane):
        tx, ty = next(places)
        return Job((tx // 4 + ty) % 4, tx, ty, contone_group(rng))

    held = stream.start(held_lane, job(held_lane))
    stream.press({lane: [job(lane) for _ in range(sets)] for lane in leading})
    last = {lane: stream.start(lane, job(lane)) for lane in leading}
    while not held.done():
        stream.chunk(held_lane, held)

    # The order queue holds every group started while the held group is open
    headers = [data for number, (_, _, data) in enumerate(stream.words)
               if number >= first and stream.words[number - 1][1]]
    starts = [data >> 48 & 7 for data in headers if data >> 60 == 3]
    assert all(starts.count(lane) <= sets + 1 for lane in range(LANES)), "a lane with too many groups in flight"
    assert len(starts) <= 3 * LANES + 1, "more groups in flight than the order queue holds"

    while not all(encoder.done() for encoder in last.values()):
        for lane in leading:
            if not last[lane].done():
                stream.chunk(lane, last[lane])


def case_lane_ahead():
    """Lanes as far ahead of an older open group as the interface allows: lane 1 ahead of
    lane 0, then every other lane ahead of lane 0, then every other lane ahead of the highest."""
    rng = random.Random(5004)
    stream = Stream()
    stream.config(0, 16, 4, separations(rng))
    places = itertools.cycle([(tx, ty) for ty in range(4) for tx in (0, 4, 8, 12)])
    lead_section(stream, rng, 0, [1], places)
    lead_section(stream, rng, 0, list(range(1, LANES)), places)
    lead_section(stream, rng, LANES - 1, list(range(LANES - 1)), places)
    engine = run_engine(stream)
    check_lossless(engine, stream)
    assert not engine.error
    assert all(len(group.tiles_in_band()) == 4 for group in engine_groups(engine))
    return stream, engine


def case_past_bound():
    """The order seen to stop the block: lane 1 is sent chunks of the group it starts after
    filling its tile sets, ahead of the open group of lane 0. Made only when named."""
    rng = random.Random(5007)
    sets = tile_sets(LANES)
    stream = Stream()
    stream.config(0, 16, 4, separations(rng))
    held = stream.start(0, Job(0, 0, 0, contone_group(rng)))
    jobs = [Job(1, tx, ty, contone_group(rng)) for tx, ty in [(4, 0), (4, 1), (8, 0)][:sets + 1]]
    stream.press({1: jobs[:-1]})
    ahead = stream.start(1, jobs[-1])

    # Chunks 0 to 7 with two tile sets, as seen, and with one set chunks past 15 payload words
    payload = 0
    while ahead.chunk < 8 if sets == 2 else payload <= 15:
        stream.chunk(1, ahead)
        payload += stream.chunk_lengths[-1]
    assert min(stream.chunk_lengths[-ahead.chunk:]) >= 2, "a chunk sent ahead is shorter than two words"
    while not held.done():
        stream.chunk(0, held)
    while not ahead.done():
        stream.chunk(1, ahead)
    engine = run_engine(stream)
    check_lossless(engine, stream)
    assert not engine.error
    return stream, engine


# MALFORMED TRAFFIC

def malformed_case(seed, hook=None, jobs_for=None, skip=()):
    """Two lanes in turns (more if jobs_for says so) with malformed packets put in by hook."""
    rng = random.Random(seed)
    stream = Stream()
    stream.config(0, 8, 1, separations(rng))
    jobs = jobs_for(rng) if jobs_for else {lane: [Job(lane, 4 * lane, 0, contone_group(rng, 2, 10))]
                                          for lane in range(2)}
    stream.press(jobs, hook=hook)
    engine = run_engine(stream)
    check_lossless(engine, stream, skip=skip)
    assert engine.error
    return stream, engine


def at(turn, lane, *packets):
    def hook(stream, now, current):
        if (now, current) == (turn, lane):
            for words in packets:
                stream.packet(words)
    return hook


def case_bad_kind():
    """Unknown kinds 0 and 15, one with a payload that looks like packets."""
    def hook(stream, turn, lane):
        if (turn, lane) == (5, 1):
            stream.packet([header(0, 2, lane=1), group_word(2, 1, 0, 0), chunk_header(1, 1)])
        if (turn, lane) == (9, 0):
            stream.packet([header(15, 0) | 0x123])
    stream, engine = malformed_case(6001, hook)
    assert fault_reasons(engine) == ["unknown kind"] * 2
    return stream, engine


def case_bad_length():
    """Lengths not allowed: configuration 3, status 1, group start 1, chunk 0 and 7."""
    def hook(stream, turn, lane):
        if (turn, lane) == (3, 0):
            stream.packet([header(1, 3, low=0x20203), 0x10_0000_0040, 0x10_0000_0080, 0x10_0000_00C0])
        if (turn, lane) == (7, 1):
            stream.packet([header(2, 1, low=0x11), status_word(0x12)])
            stream.packet([header(3, 1, lane=2), group_word(3, 0, 0, 0)])
        if (turn, lane) == (11, 0):
            stream.packet([header(4, 0, lane=0)])
            stream.packet([header(4, 7, lane=1)] + [chunk_header(0, 1)] * 7)
    stream, engine = malformed_case(6002, hook)
    assert fault_reasons(engine) == ["length"] * 5
    groups = engine_groups(engine)
    assert groups[0].rotation == 0 and groups[0].width == 8
    return stream, engine


def case_bad_lane():
    """Group starts and chunks to lanes 4 to 7."""
    def hook(stream, turn, lane):
        if (turn, lane) == (4, 1):
            stream.packet([group_word(4, 0, 0, 0)])
            stream.packet([chunk_header(7, 2), 0, 0])
        if (turn, lane) == (20, 0):
            stream.packet([group_word(5, 2, 4, 0)])
            stream.packet([chunk_header(4, 1), 0xFFFF_FFFF_FFFF_FFFF])
    stream, engine = malformed_case(6003, hook)
    assert fault_reasons(engine) == ["lane"] * 4
    return stream, engine


def case_no_group():
    """Chunks to lanes with no open group."""
    def hook(stream, turn, lane):
        if (turn, lane) == (2, 0):
            stream.packet([chunk_header(2, 3), status_word(1), group_word(2, 0, 0, 0), 0])
        if (turn, lane) == (31, 1):
            stream.packet([chunk_header(3, 1), group_word(3, 0, 0, 0)])
    stream, engine = malformed_case(6004, hook)
    assert fault_reasons(engine) == ["chunk with no open group"] * 2
    assert len(engine.tokens) == 2
    return stream, engine


def case_dup_start():
    """Group start to a lane whose group is open: dropped, the group keeps its geometry."""
    stream, engine = malformed_case(6005, at(10, 0, [group_word(0, 3, 4, 0)]))
    assert fault_reasons(engine) == ["group start to an open lane"]
    assert [(g.sep, g.tx) for g in engine_groups(engine)] == [(0, 0), (1, 4)]
    return stream, engine


def case_early_last():
    """in_last early on a chunk (cut after two of its words, or on its header) and on a configuration."""
    new_base, new_stride = (1 << 23) + 0x1234, 640

    def jobs_for(rng):
        return {0: [Job(0, 0, 0, contone_group(rng, 4, 16), cut={8: 2}), Job(0, 4, 0, contone_group(rng))],
                1: [Job(1, 4, 0, contone_group(rng), cut={5: 0}), Job(1, 0, 0, contone_group(rng))]}

    def hook(stream, turn, lane):
        if (turn, lane) == (CHUNKS, 0):
            stream.packet([config_words(2, 8, 1, [])[0], new_base | new_stride << 32])

    stream, engine = malformed_case(6006, hook, jobs_for, skip=(0, 1))
    groups = engine_groups(engine)
    assert [error[0] for error in groups[0].code_errors] == [8]
    # A chunk with no payload word decodes every slot with M = 0 from its first
    assert groups[1].code_errors == [(5, 0, "code runs past the chunk")]
    bare = [i for i, (_, last, data) in enumerate(stream.words)
            if last and data >> 60 == 4 and data >> 48 & 7 == 1 and stream.words[i - 1][1]]
    assert len(bare) == 1, "no chunk header with in_last on lane 1"
    assert fault_reasons(engine) == ["early in_last", "code: code runs past the chunk"] * 2 + ["early in_last"]
    assert (groups[2].sep, groups[2].base, groups[2].stride, groups[2].rotation) == (0, new_base, new_stride, 2)
    assert groups[3].sep == 1 and groups[3].base == groups[1].base and groups[3].rotation == 2
    return stream, engine


def case_no_last():
    """in_last missing on a chunk and on a group start; words up to the next in_last are dropped."""
    junk_after_chunk = [group_word(2, 0, 0, 0), chunk_header(1, 1), 0x5555_5555_5555_5555]
    junk_after_start = [status_word(7)]

    def jobs_for(rng):
        return {0: [Job(0, 0, 0, contone_group(rng, 2, 10))],
                1: [Job(1, 4, 0, contone_group(rng, 2, 10), no_last={6}, junk={6: junk_after_chunk})],
                2: [Job(2, 4, 0, contone_group(rng, 2, 10), no_last={"start"}, junk={"start": junk_after_start})]}

    rng = random.Random(6007)
    stream = Stream()
    stream.config(0, 8, 1, separations(rng))
    stream.press(jobs_for(rng), first_turn={2: 9})
    engine = run_engine(stream)
    check_lossless(engine, stream)
    assert fault_reasons(engine) == ["no in_last", "no in_last"]
    assert len(engine.tokens) == 3
    return stream, engine


def replace_code(job, state, position, bits, count):
    """Codes the slots ahead of position as the press would, then puts in the given bits."""
    codes = []
    for _ in range(position):
        n = state.slot
        codes.append(encode_slot(state, job.tiles[n & 3][n >> 2]))
    slot = state.begin()
    codes.append((bits, count))
    return pack_bits(codes)[0], slot


def code_error_case(seed, damage, chunk, reason, content=None):
    def jobs_for(rng):
        tiles = content(rng) if content else contone_group(rng, 4, 16)
        return {0: [Job(0, 0, 0, tiles, damage={chunk: damage})],
                1: [Job(1, 4, 0, contone_group(rng, 2, 10))]}

    stream, engine = malformed_case(seed, None, jobs_for, skip=(0,))
    group = engine_groups(engine)[0]
    assert fault_reasons(engine) == ["code: " + reason]
    assert [error[0] for error in group.code_errors] == [chunk]
    assert group.state.tiles != stream.jobs[0].tiles
    return stream, engine, group


def case_zeros():
    """A code with four leading zeros at slot 13 of chunk 10."""
    def damage(job, state, words):
        return replace_code(job, state, 13, 0b0000_1011_0110, 12)[0]
    stream, engine, group = code_error_case(6008, damage, 10, "four leading zeros")
    assert group.code_errors[0][1] == 13
    return stream, engine


def case_big_m():
    """001 and seven ones at a slot with k = 7 gives M = 383."""
    found = []

    def damage(job, state, words):
        for position in range(4, 32):
            trial = state.copy()
            words, slot = replace_code(job, trial, position, 0b001_1111111, 10)
            if slot.k == 7:
                found.append(position)
                return words
        raise AssertionError("no slot with k = 7 in the chunk")

    stream, engine, group = code_error_case(6009, damage, 12, "M above 255",
                                            content=lambda rng: [random_tile(rng) for _ in range(4)])
    assert group.code_errors[0][1] == found[0]
    return stream, engine


def case_overrun():
    """A chunk whose length names one word too few, so its codes run past the last word."""
    def damage(job, state, words):
        assert len(words) >= 2
        return words[:-1]
    stream, engine, group = code_error_case(6010, damage, 20, "code runs past the chunk")
    return stream, engine


# WORST CASE AND SMALL

def case_worst():
    """Pixels chosen for 12-bit codes, two groups per lane on four lanes."""
    rng = random.Random(7001)
    stream = Stream()
    stream.config(0, 8, 2, separations(rng))
    jobs = {lane: [Job(lane, 4 * (lane % 2), lane // 2, worst_group(rng)),
                   Job(lane, 4 * (lane % 2), lane // 2, worst_group(rng))] for lane in range(LANES)}
    stream.press(jobs)
    engine = run_engine(stream)
    check_lossless(engine, stream)
    assert not engine.error
    assert min(stream.chunk_lengths) == 6, "a chunk of the worst case is shorter than six words"
    return stream, engine


def case_flat():
    """Flat tiles, so slot after slot lands in one context."""
    rng = random.Random(7002)
    stream = Stream()
    stream.config(3, 8, 2, separations(rng))
    jobs = {lane: [Job(lane, 4 * (lane % 2), lane // 2, flat_group([0, 255, 128, 17 * lane + 1]))]
                for lane in range(LANES)}
    stream.press(jobs)
    engine = run_engine(stream)
    check_lossless(engine, stream)
    assert not engine.error
    return stream, engine


def case_small():
    """One group on one lane, replayed by the bench after each reset."""
    rng = random.Random(8001)
    stream = Stream()
    stream.config(0, 4, 1, separations(rng))
    stream.press({0: [Job(2, 0, 0, contone_group(rng))]})
    engine = run_engine(stream)
    check_lossless(engine, stream)
    assert not engine.error
    return stream, engine


def clamp_hits(tiles, limit):
    """Slots that find C at the limit with an update that would move it further."""
    step = 1 if limit > 0 else -1
    state = GroupState()
    hits = 0
    for _ in range(SLOTS):
        slot = state.begin()
        errval = modulo_error(slot.sign * (tiles[slot.tile][slot.pixel] - slot.predicted))
        a, b, c, n = slot.stats
        if c == limit and update((a, b, 0, n), errval)[2] == step:
            hits += 1
        state.finish(slot, errval)
    return hits


def case_clamp():
    """C held at 127 and at -128, addresses that carry from bit 5 to 6, 11 to 12 and 17 to 18."""
    rng = random.Random(8002)
    stream = Stream()
    # Bases and strides with runs of ones below bits 6, 12 and 18, so row steps and the
    # second half of a row carry across them.
    seps = [(0x7DF7DF, 0x7E0), (0xFBEFBE, 0x1041), (0x03FFFF, 0xFFFF), (0xBEFBFF, 0x7FF)]
    stream.config(0, 8, 1, seps)
    jobs = {lane: [Job(lane, 4 * (lane % 2), 0, bias_group(rng, 1 if lane % 2 == 0 else -1))]
            for lane in range(LANES)}
    stream.press(jobs)
    engine = run_engine(stream)
    check_lossless(engine, stream)
    assert not engine.error
    groups = engine_groups(engine)
    up = [clamp_hits(g.state.tiles, 127) for g in groups if g.lane % 2 == 0]
    down = [clamp_hits(g.state.tiles, -128) for g in groups if g.lane % 2 == 1]
    assert min(up) >= 100 and min(down) >= 100, "C rarely sits at its limit"
    carries = set()
    for group in groups:
        for raw in raw_addresses(group):
            for bit in (6, 12, 18):
                mask = (1 << bit) - 1
                if (group.base & mask) + ((raw - group.base) & mask) > mask:
                    carries.add(bit)
    assert carries == {6, 12, 18}, "an address part never carries"
    stream.notes = "C at 127 %d, at -128 %d" % (min(up), min(down))
    return stream, engine


def case_count():
    """Over 256 group starts, most with every tile outside the band, then a status request
    between two rounds of groups in the band."""
    rng = random.Random(8003)
    stream = Stream()
    stream.config(2, 4, 12, separations(rng))
    rows = iter(range(12))

    def job(lane, inside):
        values = [rng.randrange(256) for _ in range(4)]
        if inside:
            return Job(lane, 0, next(rows), flat_group(values))
        if rng.random() < 0.5:
            return Job(lane, 4 + rng.randrange(252), rng.randrange(256), flat_group(values))
        return Job(lane, rng.randrange(256), 12 + rng.randrange(244), flat_group(values))

    outside = 64
    stream.press({lane: [job(lane, number >= outside) for number in range(outside + 2)]
                  for lane in range(LANES)})
    stream.status(0xC3)
    stream.press({lane: [job(lane, True)] for lane in range(LANES)})
    engine = run_engine(stream)
    check_lossless(engine, stream)
    assert not engine.error
    status = [t for t in engine.tokens if not hasattr(t, "state")]
    assert len(status) == 1 and status[0].groups == LANES * (outside + 2) > 256
    assert engine.tokens[-5] is status[0]
    assert sum(1 for g in engine_groups(engine) if g.tiles_in_band()) == 12
    return stream, engine


# PADDING WORDS

def case_padding():
    """Chunks sent with whole padding words after their codes, up to six payload words.

    The padding is ignored (specification, Chunk), so the groups decode as without it. Each
    padding word is zeros, ones or random bits, and a lane's next chunk follows at once. The
    padding goes in through each job's damage map, whose function returns the words sent.
    """
    rng = random.Random(9001)
    pads = []
    chunks_sent = {}

    def pad(job, state, words):
        chunk = chunks_sent[job.number] = chunks_sent.get(job.number, -1) + 1
        if chunk == CHUNKS - 1 and job.number % 2 == 0:
            extra = [1, 2, 1, 5][job.number // 2]  # the first group's last chunk, the next group behind it
        else:
            extra = rng.choice([0, 1, 1, 2, 2, 3, 4, 5])
        extra = min(extra, 6 - len(words))
        pads.append((job.number, chunk, len(words), extra))
        fill = [rng.choice([0, (1 << 64) - 1, rng.getrandbits(64)]) for _ in range(extra)]
        return words + fill

    stream = Stream()
    stream.config(1, 8, 2, separations(rng))
    jobs = {}
    for lane in range(LANES):
        contents = [contone_group(rng), flat_group([rng.randrange(256) for _ in range(4)])]
        if lane % 2:
            contents.reverse()
        jobs[lane] = []
        for number, tiles in enumerate(contents):
            job = Job(lane, 4 * (lane % 2), lane // 2 if number == 0 else 1 - lane // 2, tiles,
                      damage={chunk: pad for chunk in range(CHUNKS)})
            job.number = 2 * lane + number
            jobs[lane].append(job)
    stream.press(jobs)
    engine = run_engine(stream)
    check_lossless(engine, stream)
    assert not engine.error

    # Every count of padding words (five only after a chunk of one word), two or more after a
    # longer chunk, and one and more on the last chunk of a group with the next group behind it
    counts = {extra for _, _, _, extra in pads}
    assert counts == {0, 1, 2, 3, 4, 5}, "a count of padding words is missing: %s" % sorted(counts)
    assert any(length >= 2 and extra >= 2 for _, _, length, extra in pads), "no longer chunk padded twice"
    last = {extra for number, chunk, _, extra in pads if chunk == CHUNKS - 1 and number % 2 == 0}
    assert 1 in last and last & {2, 3, 4, 5}, "no first group's last chunk with one and with more padding words"
    stream.notes = "padding words %d of %d, chunks padded %d" % (
        sum(extra for _, _, _, extra in pads), sum(length + extra for _, _, length, extra in pads),
        sum(1 for _, _, _, extra in pads if extra))
    return stream, engine


# FIVE LANES

def five_lane_workload(rng, content):
    """24 groups per lane in lane turns with no gaps, every tile in a band of 16 by 6."""
    assert LANES == 5, "a five-lane case, made with --lanes 5"
    stream = Stream()
    stream.config(1, 16, 6, separations(rng))
    jobs = {lane: [Job(lane % 4, 4 * (number % 4), number // 4, content(lane, number)) for number in range(24)]
            for lane in range(LANES)}
    stream.press(jobs)
    engine = run_engine(stream)
    check_lossless(engine, stream)
    assert not engine.error
    assert all(len(group.tiles_in_band()) == 4 for group in engine_groups(engine))
    return stream, engine


def case_workload_five():
    """Sustained workload on five lanes, mixed contone."""
    rng = random.Random(1002)
    images = [contone_page(rng, 16 * TILE, 6 * TILE, low, high)
              for low, high in [(1, 10), (2, 12), (2, 14), (1, 12), (2, 10)]]
    return five_lane_workload(rng, lambda lane, number: page_tiles(images[lane], 4 * (number % 4), number // 4))


def case_workload_five_worst():
    """Sustained workload on five lanes with pixels chosen for 12-bit codes."""
    rng = random.Random(7003)
    stream, engine = five_lane_workload(rng, lambda lane, number: worst_group(rng))
    assert min(stream.chunk_lengths) == 6, "a chunk of the workload is shorter than six words"
    return stream, engine


# CASE TABLE

# A case holds at most one status request that gets a reply, because whether an earlier reply
# has left the output bus depends on the bench's backpressure. A second request is sent only
# while a group ahead of the first is still open, where its drop is certain. The engine model
# raises TimingDependent for anything else.

CASES = [
    ("workload", case_workload),
    ("rot0", case_rot0),
    ("rot90", case_rot90),
    ("rot180", case_rot180),
    ("rot270", case_rot270),
    ("step", case_step),
    ("share", case_share),
    ("stalls", case_stalls),
    ("late", case_late),
    ("config", case_config),
    ("status2", case_status2),
    ("bad_kind", case_bad_kind),
    ("bad_length", case_bad_length),
    ("bad_lane", case_bad_lane),
    ("no_group", case_no_group),
    ("dup_start", case_dup_start),
    ("early_last", case_early_last),
    ("no_last", case_no_last),
    ("zeros", case_zeros),
    ("big_m", case_big_m),
    ("overrun", case_overrun),
    ("worst", case_worst),
    ("flat", case_flat),
    ("small", case_small),
    ("clamp", case_clamp),
    ("count", case_count),
    ("lane_ahead", case_lane_ahead),
    ("padding", case_padding),
]

# Made only when named: the five-lane workloads, and the order past the bound, whose bench
# run stops with the input bus held.
NAMED_CASES = [
    ("workload_five", case_workload_five),
    ("workload_five_worst", case_workload_five_worst),
    ("past_bound", case_past_bound),
]
PAST_BOUND = {"past_bound"}


# OUTPUT

def cycle_estimate(stream, engine, beats):
    """Lower bound in cycles: the input words with their gaps, the busiest lane, the output beats."""
    words = sum(1 + idle for idle, _, _ in stream.words)
    per_lane = {}
    for group in engine_groups(engine):
        per_lane[group.lane] = per_lane.get(group.lane, 0) + 1
    decode = max(per_lane.values(), default=0) * GROUP_CYCLES
    return max(words, decode, len(beats))


def write_case(name, builder, root=CASES_DIR):
    stream, engine = builder()
    if name not in PAST_BOUND:
        check_bound([(data, last) for _, last, data in stream.words], LANES)
    beats = engine.beats()
    pixel_beats = sum(1 for beat in beats if not beat[0])

    # The specification names the half of a row by its address, so a row whose two halves
    # straddle the 2^24 wrap would have no certain order.
    for group in engine_groups(engine):
        raw = raw_addresses(group)
        for tile in range(0, len(raw), 32):
            for position in range(32):
                if position & 4 == 0:
                    assert (raw[tile + position] & ADDRESS_MASK) != ADDRESS_MASK, "row straddles the wrap"
    title = "// generated by model/gen_cases.py, case %s\n" % name
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)

    lines = []
    for idle, last, data in stream.words:
        assert 0 <= idle <= 255
        lines.append("%020x" % (idle << 72 | last << 64 | data))
    with open(os.path.join(folder, "input.hex"), "w") as handle:
        handle.write(title + "\n".join(lines) + "\n")

    lines = ["%024x" % (status << 89 | last << 88 | addr << 64 | data) for status, last, addr, data in beats]
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        handle.write(title + "\n".join(lines) + "\n")

    meta = [len(stream.words), len(beats), int(engine.error), pixel_beats, LANES, 0, 0, 0]
    with open(os.path.join(folder, "meta.hex"), "w") as handle:
        handle.write(title + "\n".join("%08x" % value for value in meta) + "\n")

    pixels = SLOTS * sum(1 for job in stream.jobs)
    return {
        "name": name,
        "words": len(stream.words),
        "beats": len(beats),
        "pixel_beats": pixel_beats,
        "error": int(engine.error),
        "bpp": 64.0 * sum(stream.chunk_lengths) / pixels if pixels else 0.0,
        "code": stream.bits / pixels if pixels else 0.0,
        "notes": stream.notes,
        "cycles": cycle_estimate(stream, engine, beats),
    }


def use_lanes(count):
    global LANES
    LANES = count
    tile_model.LANES = count


def main():
    parser = argparse.ArgumentParser(description="Writes the bench's case files from the model.")
    parser.add_argument("names", nargs="*", help="cases to write, by default every case of the table")
    parser.add_argument("--lanes", type=int, choices=(3, 4, 5), default=LANES)
    parser.add_argument("--out", default=CASES_DIR, help="folder for the case folders")
    args = parser.parse_args()

    # The table's cases are written for four lanes, so another count makes only named cases
    if args.lanes != LANES and not args.names:
        parser.error("name the cases to make at %d lanes" % args.lanes)
    use_lanes(args.lanes)
    table = CASES + NAMED_CASES
    unknown = set(args.names) - {name for name, _ in table}
    if unknown:
        sys.exit("unknown case: " + ", ".join(sorted(unknown)))
    chosen = [(name, builder) for name, builder in table if name in args.names] if args.names else CASES

    width = max(11, *(len(name) for name, _ in chosen))
    print("%-*s %7s %7s %7s %5s %6s %6s %8s  %s" % (width, "case", "words", "beats", "pixel", "error", "bus",
                                                      "code", "cycles", "notes"))
    total = 0
    for name, builder in chosen:
        row = write_case(name, builder, args.out)
        total += row["cycles"]
        print("%-*s %7d %7d %7d %5d %6.2f %6.2f %8d  %s" % (
            width, row["name"], row["words"], row["beats"], row["pixel_beats"], row["error"], row["bpp"],
            row["code"], row["cycles"], row["notes"]))
    print("cycles at least %d over %d cases at %d lanes" % (total, len(chosen), LANES))


if __name__ == "__main__":
    main()
