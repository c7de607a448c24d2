#!/usr/bin/env python3
import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reference import (BEATS, BLOCKS, ELEMENTS, GROUPS, KIND_HEAD, KIND_TOPK, LANES, LINKS, OP_BROADCAST, OP_READ,
                       OP_RESPONSE, OP_WRITE, SLICES, SLOTS, EngineModel, global_address, header, header_fields,
                       hop_of_slice, mxfp8_flits, ring_header, slice_of, topk_flit)

# BENCH COMMAND CODES
END, RING, TRAFFIC, DRAIN, WAIT, CORE_RESET, RING_RESET, BOTH_RESET = range(8)
EPOCH, EGRESS, FIG_START, FIG_STOP, POLL, CREDITS, EGRESS_SEEN, RANDOM = range(8, 16)
CHECKS, ORDERED, OPEN_LIMIT, RING_SYNC, RING_CYCLES, NO_RESULT = range(16, 22)
RESET_READS, GAP, INTERVAL = range(22, 25)
SCAN = 25
GRANT, MERGE_ORDER, SNAPSHOT_RESET, SNAPSHOT_COUNT, SCAN_SHIFT = range(26, 31)

NO_DATA_CHECK = 0x01
NO_ERROR_CHECK = 0x02
MAY_BE_LOST = 0x04
NO_WAIT = 0x10

RESET_PS = 16000 + 500          # both minimum lengths are 16 ns, the extra keeps edges apart
CORE_RESET_PS = 16000 + 500
RING_RESET_PS = 16000 + 500

REG_GROUP_A = 0x000
REG_GROUP_B = 0x020
REG_SEED = 0x040
REG_COMMAND = 0x050
REG_STATUS = 0x051
REG_CONTRIB = 0x060
REG_COMPLETE = 0x061
REG_PROTO = 0x062
REG_TABLE_FULL = 0x063
REG_SHARE_DROP = 0x064
REG_OVERFLOW = 0x065
REG_GROUP_DONE = 0x080
REG_SCRATCH = 0x0A0
TOP_ID = 0x000
TOP_SCRATCH = 0x001
TOP_INGRESS = 0x010
TOP_EGRESS = 0x014

CORE_SIDE = lambda address: address < 0x051


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.model = EngineModel()
        self.links = [[] for _ in range(LINKS)]
        self.expect = []
        self.commands = []
        self.phase = 1
        self.epoch = 0
        self.scratch = [0] * 9
        self.pending = []

    # COMMANDS
    def command(self, code, argument=0, flags=0, head=0, data=0, expect_head=0, expect_data=0):
        self.commands.append((code, flags, argument, head, data, expect_head, expect_data))

    def traffic(self, settle=50):
        """Release the flits added so far and wait for every result."""
        self.command(TRAFFIC, self.phase)
        self.phase += 1
        if settle is not None:
            self.command(DRAIN, settle)

    # INGRESS
    def add(self, link, flits, gaps=None, process=True, opens=0):
        gaps = gaps or [0] * len(flits)
        first = header_fields(flits[0])
        target = slice_of(first["address"])
        entries = []
        for n, flit in enumerate(flits):
            entry = {"flit": flit, "gap": gaps[n], "phase": self.phase, "opens": int(opens and n == 0),
                     "start": int(n == 0), "slice": target, "group": first["group"]}
            self.links[link].append(entry)
            entries.append(entry)
        if process:
            return self.process(link, entries)
        self.pending.append((link, entries))
        return None

    def process(self, link, entries):
        outcome = None
        for entry in entries:
            delivered = self.model.receive(link, entry["flit"])
            if delivered is not None:
                target, outcome = delivered
                if outcome.get("allocated"):
                    entries[0]["opens"] = 1
                if "result" in outcome:
                    self.expect.append((outcome["result"], target, self.epoch, self.phase))
        return outcome

    def settle_order_free(self):
        """Process the pending contributions of several links in two orders and require the same outcome.

        Both orders take the links in turn, one contribution each, which keeps to the open-block rule."""
        per_link = [[entries for link, entries in self.pending if link == n] for n in range(LINKS)]
        orders = []
        for links in (range(LINKS), range(LINKS - 1, -1, -1)):
            order = []
            for position in range(max(len(l) for l in per_link)):
                for n in links:
                    if position < len(per_link[n]):
                        order.append((n, per_link[n][position]))
            orders.append(order)
        models = [copy.deepcopy(self.model), copy.deepcopy(self.model)]
        results = []
        for model, order in zip(models, orders):
            found = {}
            for link, entries in order:
                for entry in entries:
                    delivered = model.receive(link, entry["flit"])
                    if delivered and "result" in delivered[1]:
                        found.setdefault(delivered[1]["address"], []).append(delivered[1]["result"])
            results.append(found)
        assert results[0] == results[1], "traffic of %s is not order free" % self.name
        for s in range(SLICES):
            assert models[0].slices[s].counters == models[1].slices[s].counters, "counters of %s" % self.name
            assert models[0].slices[s].lfsr == models[1].slices[s].lfsr
        for address, packets in results[0].items():
            for packet in packets:
                self.expect.append((packet, slice_of(address), self.epoch, self.phase))
        self.model = models[0]
        self.pending = []

    def mxfp8(self, link, group, address, scale, elements, gap=0, tail_gap=0, process=True, opens=0):
        head, tail = mxfp8_flits(group, address, scale, elements)
        return self.add(link, [head, tail], [gap, tail_gap], process, opens)

    def topk(self, link, group, address, pairs, gap=0, count=None, process=True, opens=0):
        return self.add(link, [topk_flit(group, address, pairs, count)], [gap], process, opens)

    def contribution(self, link, item, gap=0, tail_gap=0, process=True, opens=0):
        kind, group, address, payload = item
        if kind == "topk":
            return self.topk(link, group, address, payload, gap, process=process, opens=opens)
        scale, elements = payload
        return self.mxfp8(link, group, address, scale, elements, gap, tail_gap, process, opens)

    # RING
    def ring(self, head, data, expect_head, expect_data, flags=0, gap=0):
        self.command(RING, gap, flags, head, data, expect_head, expect_data)

    def write(self, hop, address, data, error=0, apply=True, wait=True):
        self.ring(ring_header(hop, OP_WRITE, address), data, ring_header(0, OP_RESPONSE, address, error), data,
                  0 if wait else NO_WAIT, 0 if wait else 6)
        if apply and not error:
            self.apply(hop, address, data)

    def broadcast(self, address, data, wait=False):
        self.ring(ring_header(0, OP_BROADCAST, address), data, ring_header(0, OP_BROADCAST, address), data,
                  0 if wait else NO_WAIT, 0 if wait else 6)
        for s in range(SLICES):
            self.apply(hop_of_slice(s), address, data)

    def apply(self, hop, address, data):
        if hop == 0:
            if address == TOP_SCRATCH:
                self.scratch[0] = data
        elif address == REG_SCRATCH:
            self.scratch[hop] = data
        elif CORE_SIDE(address):
            slice_model = self.model.slices[[None, 0, 1, 2, 3, 7, 6, 5, 4][hop]]
            if address == REG_COMMAND and data & 0x100:
                slice_model.free_group(data & 31)
            elif address != REG_COMMAND:
                slice_model.write_register(address, data)

    def read(self, hop, address, value=None, error=0, wait=False, flags=0):
        if value is None:
            value = self.value(hop, address)
        self.ring(ring_header(hop, OP_READ, address), 0, ring_header(0, OP_RESPONSE, address, error), value,
                  flags | (0 if wait else NO_WAIT), 0)

    def value(self, hop, address):
        if hop == 0:
            if address == TOP_SCRATCH:
                return self.scratch[0]
            return self.model.top_register(address)
        if address == REG_SCRATCH:
            return self.scratch[hop]
        return self.model.slices[[None, 0, 1, 2, 3, 7, 6, 5, 4][hop]].register(address)

    def ring_sync(self):
        self.command(RING_SYNC)

    def snapshot(self):
        self.broadcast(REG_COMMAND, 0x400)
        self.write(0, REG_COMMAND, 0x400, wait=False)
        self.ring_sync()
        self.command(RING_CYCLES, 8)

    def check_counters(self, registers=(REG_CONTRIB, REG_COMPLETE, REG_PROTO, REG_TABLE_FULL, REG_SHARE_DROP,
                                        REG_OVERFLOW), groups=(), top=True, group_hops=range(1, 9)):
        self.snapshot()
        for hop in range(1, 9):
            for address in registers:
                self.read(hop, address)
            if hop in group_hops:
                for g in groups:
                    self.read(hop, REG_GROUP_DONE + g)
        if top:
            self.read(0, TOP_ID)
            for n in range(LINKS):
                self.read(0, TOP_INGRESS + n)
                self.read(0, TOP_EGRESS + n)
        self.ring_sync()

    def configure(self, group, expected, enable=1, min_exp=0, share=0, limit=None):
        self.broadcast(REG_GROUP_A + group, (expected & 0x7F) | (enable << 7))
        self.broadcast(REG_GROUP_B + group, (min_exp & 0xFF) | ((share & 0x3F) << 8))
        self.command(OPEN_LIMIT, (group & 31) | ((share if limit is None else limit) << 8))

    def seeds(self, values):
        for lane, value in enumerate(values):
            self.broadcast(REG_SEED + lane, value)

    # RESETS
    def start(self, random_start=False, egress=None):
        self.command(CHECKS, 0)
        if egress is not None:
            self.command(EGRESS, egress)
        if random_start:
            self.command(RANDOM, 400)
        self.command(BOTH_RESET, RESET_PS)
        self.command(CHECKS, 1)
        self.command(WAIT, 30)
        self.command(CREDITS, 4)

    def reset(self, kind, length=RESET_PS):
        self.command(kind, length)
        if kind != CORE_RESET:
            # Ring nodes ignore ring_in until their reset synchroniser releases, so the first frame is
            # sampled at the third rising edge after the pin
            self.command(RING_CYCLES, 2)

    def core_reset(self, length=CORE_RESET_PS):
        """Core reset: every open block, residual and setting is lost, so a new epoch of results begins."""
        self.command(CORE_RESET, length)
        self.new_epoch()

    def new_epoch(self):
        self.epoch += 1
        self.command(EPOCH, self.epoch)
        self.model.reset()

    # OUTPUT
    def write_files(self, directory):
        banner = "// generated by model/gen_cases.py, seed %d\n" % self.seed
        with open(os.path.join(directory, "%s_cmd.hex" % self.name), "w") as out:
            out.write(banner)
            for code, flags, argument, head, data, expect_head, expect_data in self.commands + [(END, 0, 0, 0, 0, 0, 0)]:
                word = (code << 120) | (flags << 112) | ((argument & 0xFFFFFFFF) << 80) | (head << 48) | \
                       (data << 32) | (expect_head << 16) | expect_data
                out.write("%032x\n" % word)
        for link in range(LINKS):
            with open(os.path.join(directory, "%s_link%d.hex" % (self.name, link)), "w") as out:
                out.write(banner)
                for e in self.links[link]:
                    word = e["flit"] | (e["gap"] << 192) | (e["phase"] << 200) | (e["opens"] << 208) | \
                           (e["start"] << 209) | (e["slice"] << 210) | (e["group"] << 213)
                    out.write("%064x\n" % word)
                out.write("%064x\n" % (1 << 255))
        with open(os.path.join(directory, "%s_expect.hex" % self.name), "w") as out:
            out.write(banner)
            for (flit0, flit1, flit2), target, epoch, phase in self.expect:
                word = flit0 | (flit1 << 96) | (flit2 << 192) | (target << 288) | (epoch << 296) | (phase << 304)
                out.write("%080x\n" % word)
            out.write("%080x\n" % (1 << 319))
        assert len(self.commands) < 4096 and all(len(l) < 8192 for l in self.links) and len(self.expect) < 16384


# DATA

def random_e4m3(rng, zero_share=0.1, nan=False):
    if rng.random() < zero_share:
        return rng.choice([0x00, 0x80])
    while True:
        code = rng.randrange(256)
        if nan or (code & 0x7F) != 0x7F:
            return code


def random_bf16(rng, low=118, high=130):
    return (rng.randrange(2) << 15) | (rng.randint(low, high) << 7) | rng.randrange(128)


def random_pairs(rng, count=None, low=118, high=130, beats=None):
    count = count or rng.randint(1, 8)
    choices = list(range(ELEMENTS)) if beats is None else [i for i in range(ELEMENTS) if i >> 3 in beats]
    indices = rng.sample(choices, min(count, len(choices)))
    return [(i, random_bf16(rng, low, high)) for i in indices]


def padded_pairs(rng, count, lane, used=()):
    """count valid pairs, then nonzero pairs in every slot up to 7 at indices of the flit or of used.

    Slot 5 holds the given lane of the lowest beat with a valid pair, at the exponent of the largest valid
    value, so it would change that beat if it were taken."""
    valid = random_pairs(rng, count, low=124, high=130)
    indices = [index for index, _ in valid] + list(used)
    beat = min(index >> 3 for index, _ in valid)
    exponent = max((value >> 7) & 0xFF for _, value in valid)
    padding = []
    for j in range(count, 8):
        if j == 5:
            padding.append((beat * LANES + lane, (rng.randrange(2) << 15) | (exponent << 7) | rng.randrange(128)))
        else:
            padding.append((rng.choice(indices), random_bf16(rng, 124, 130)))
    return valid + padding


def bf16_integer(value, be):
    """BF16 code that aligns to the integer value (1 to 255) at block exponent be."""
    top = value.bit_length() - 1
    return ((be - 16 + top) << 7) | ((value << (7 - top)) & 0x7F)


def local_pool(rng, slice_index, size):
    return [global_address(slice_index, local) for local in rng.sample(range(BLOCKS), size)]


def diagonal(blocks, expected):
    """Contributor r of block t is sent in step t + r, so one block completes per step."""
    order = []
    for step in range(len(blocks) + expected - 1):
        for rank in range(expected):
            t = step - rank
            if 0 <= t < len(blocks):
                order.append((t, blocks[t], rank))
    return order


def interleave(first, second):
    merged = []
    for n in range(max(len(first), len(second))):
        if n < len(first):
            merged.append(first[n])
        if n < len(second):
            merged.append(second[n])
    return merged


# TESTS

def workload(case):
    rng = case.rng
    case.start()
    groups = {0: 0, 1: 0, 2: 130, 3: 126}
    for g, min_exp in groups.items():
        case.configure(g, 4, min_exp=min_exp, share=8)
    case.seeds([rng.randrange(1, 1 << 16) for _ in range(LANES - 1)] + [0])
    case.write(hop_of_slice(2), REG_SEED + 5, 0x1234, wait=False)
    case.ring_sync()

    # Slices n and n+4 share link n, so each slice sees its own link order
    steps = 200
    plans = []
    for s in range(SLICES):
        pool = local_pool(rng, s, 24)
        blocks = [pool[t % len(pool)] for t in range(steps)]
        plan = []
        for t, address, rank in diagonal(blocks, 4):
            plan.append((address, t % 4))
        plans.append(plan)
    for link in range(LINKS):
        for address, group in interleave(plans[link], plans[link + 4]):
            scale = rng.randint(124, 128)
            elements = [random_e4m3(rng) for _ in range(ELEMENTS)]
            if rng.random() < 0.03:
                elements = [0] * ELEMENTS
            case.mxfp8(link, group, address, scale, elements)

    case.command(TRAFFIC, case.phase)
    case.phase += 1
    case.command(WAIT, 500)
    case.command(FIG_START)
    case.command(WAIT, 2000)
    case.command(FIG_STOP, 1)
    case.command(DRAIN, 50)
    case.check_counters(groups=range(4))
    case.command(CREDITS, 4)


def requant(case):
    rng = case.rng
    case.start(random_start=False)
    case.configure(4, 1, min_exp=0, share=16)
    case.configure(5, 1, min_exp=125, share=16)
    case.seeds([rng.randrange(1, 1 << 16) for _ in range(LANES)])
    case.write(hop_of_slice(6), REG_SEED + 0, 0, wait=False)
    case.ring_sync()

    # Single-contribution groups complete a block with every contribution, so issue waits on the buffer.
    # Blocks rotate through a pool of six so that the residual interlock stays out of the measurement,
    # and the same block follows itself only in the last contributions.
    per_slice = 180
    plans = []
    for s in range(SLICES):
        pool = local_pool(rng, s, 6)
        plan = [(pool[n % len(pool)], 4 + rng.randrange(2), rng.random() < 0.5) for n in range(per_slice)]
        plan += [(pool[0], 4, rng.random() < 0.5) for _ in range(6)]
        plans.append(plan)
    for link in range(LINKS):
        for address, group, is_topk in interleave(plans[link], plans[link + 4]):
            if is_topk:
                case.topk(link, group, address, random_pairs(rng), opens=1)
            else:
                elements = [random_e4m3(rng) for _ in range(ELEMENTS)]
                if rng.random() < 0.05:
                    elements = [0] * ELEMENTS
                case.mxfp8(link, group, address, rng.randint(120, 132), elements, opens=1)

    case.command(TRAFFIC, case.phase)
    case.phase += 1
    case.command(WAIT, 300)
    case.command(FIG_START)
    case.command(WAIT, 1000)
    case.command(FIG_STOP, 2)
    case.command(DRAIN, 50)
    case.check_counters(groups=(4, 5))
    case.command(CREDITS, 4)


def order_free_block(rng, group, address, expected, be, mxfp8_share=0.5):
    """Contributions whose sum is exact in E4M3, so neither arrival order nor the LFSR changes the result.

    The group's minimum exponent be must be at or above every contribution's scale."""
    top = rng.randint(8, 12)
    totals = [0] * ELEMENTS
    owner = [0] * ELEMENTS
    for i in range(ELEMENTS):
        if rng.random() < 0.6:
            totals[i] = (rng.choice([-1, 1]) * rng.randint(8, 14), top - rng.randint(0, 3))
            owner[i] = rng.randrange(expected)
    items = []
    for rank in range(expected):
        lanes = [i for i in range(ELEMENTS) if totals[i] and owner[i] == rank]
        if rng.random() < mxfp8_share:
            # Element m * 2^(e - 7 - 3) at scale x aligns to m << (e + x - be + 6)
            scale = top + be - 19
            elements = [0] * ELEMENTS
            for i in lanes:
                mantissa, power = totals[i]
                exponent = power - top + 13
                elements[i] = (0x80 if mantissa < 0 else 0) | (exponent << 3) | (abs(mantissa) - 8)
            items.append(("mxfp8", group, address, (scale, elements)))
        else:
            # BF16 (16 m) * 2^(E - 134) aligns to m << (E - be + 13)
            chosen = lanes[:8]
            for i in lanes[8:]:
                owner[i] = -1
                totals[i] = 0
            pairs = []
            for i in chosen:
                mantissa, power = totals[i]
                exponent = power + be - 13
                pairs.append((i, (0x8000 if mantissa < 0 else 0) | (exponent << 7) | ((abs(mantissa) * 16) & 0x7F)))
            if not pairs:
                pairs = [(rng.randrange(ELEMENTS), 0x0000)]
            items.append(("topk", group, address, pairs))
    return items


def random_item(rng, group, address, topk_share=0.5, low=122, high=130):
    if rng.random() < topk_share:
        return ("topk", group, address, random_pairs(rng, low=low - 4, high=high + 4))
    return ("mxfp8", group, address, (rng.randint(low, high), [random_e4m3(rng) for _ in range(ELEMENTS)]))


def random_stream(case, link, slice_index, groups, blocks, open_max, rng, gap_max=0, tail_gap_max=0,
                  pool=None, topk_share=0.5):
    """Random contributions for one slice on one link, at most open_max blocks open at a time."""
    pool = pool or local_pool(rng, slice_index, 16)
    waiting = list(pool)
    open_blocks = []
    started = 0
    while started < blocks or open_blocks:
        if started < blocks and len(open_blocks) < open_max and waiting and (not open_blocks or rng.random() < 0.4):
            address = waiting.pop(0)
            group, expected = rng.choice(groups)
            open_blocks.append([address, group, expected])
            started += 1
        block = rng.choice(open_blocks)
        address, group, _ = block
        case.contribution(link, random_item(rng, group, address, topk_share), rng.randint(0, gap_max),
                          rng.randint(0, tail_gap_max), opens=1)
        block[2] -= 1
        if block[2] == 0:
            open_blocks.remove(block)
            waiting.append(address)


def mixed(case):
    rng = case.rng
    case.start()
    for g, expected in ((0, 3), (1, 5), (3, 6)):
        case.configure(g, expected, share=6)
    case.configure(2, 4, min_exp=130, share=6)
    case.configure(6, 2, share=4)
    case.configure(10, 3, min_exp=140, share=4, limit=0)
    case.configure(11, 1, share=8)
    case.configure(7, 3, enable=0)
    case.configure(8, 0, enable=1)
    case.configure(9, 65, enable=1)
    case.ring_sync()

    # Random mixed traffic, one link per slice, gaps and late tails
    for s in range(SLICES):
        random_stream(case, s % 4, s, [(0, 3), (1, 5), (3, 6)], 10, 3, rng, gap_max=3, tail_gap_max=12)
    case.traffic()

    # Slot reuse after a partial top-k first contribution (slot 0 of slice 1)
    a, b = global_address(1, 9), global_address(1, 10)
    big = [rng.choice([0x76, 0xF6, 0x6E]) for _ in range(ELEMENTS)]
    case.mxfp8(1, 6, a, 130, big)
    case.topk(1, 6, a, random_pairs(rng, 4))
    case.topk(1, 6, b, random_pairs(rng, 5, beats={0}))
    case.mxfp8(1, 6, b, 127, [random_e4m3(rng) for _ in range(ELEMENTS)])

    # Back-to-back first contributions and beats to one row (slice 2)
    c, d = global_address(2, 20), global_address(2, 21)
    case.topk(2, 0, c, random_pairs(rng, 3, beats={1}))
    case.topk(2, 0, c, random_pairs(rng, 4, beats={1}))
    case.topk(2, 0, c, random_pairs(rng, 8, beats={1, 2}))
    case.topk(2, 2, d, random_pairs(rng, 2, beats={3}))
    case.topk(2, 2, d, random_pairs(rng, 8, beats={3}))
    case.topk(2, 2, d, random_pairs(rng, 1, beats={3}))
    case.topk(2, 2, d, random_pairs(rng, 6, beats={0, 3}))

    # Zero and small first contributions against the group minimum exponent (slice 3)
    e, f = global_address(3, 30), global_address(3, 31)
    case.mxfp8(3, 2, e, 0, [0] * ELEMENTS)
    for _ in range(3):
        case.mxfp8(3, 2, e, rng.randint(126, 130), [random_e4m3(rng, 0) for _ in range(ELEMENTS)])
    case.topk(3, 2, f, [(3, 0x0081), (17, 0x8001)])
    for _ in range(3):
        case.topk(3, 2, f, random_pairs(rng, 8, low=124, high=138))

    # Top-k scale from exponents at or below 8, which give scale 0, on every link with each pair position
    # holding the largest exponent in turn (links n to slices n and n+4, single-contribution blocks). A
    # generator of its own leaves the data of the later steps as it was.
    small = random.Random(case.seed + 100)
    for link in range(LINKS):
        for j in range(8):
            largest = small.randint(1, 7)
            pairs = [(index, (small.randrange(2) << 15) | (small.randrange(largest) << 7) | small.randrange(128))
                     for index in small.sample(range(ELEMENTS), 8)]
            pairs[j] = (pairs[j][0], (pairs[j][1] & 0x807F) | (largest << 7))
            case.topk(link, 11, global_address(link + 4 * (j // 4), 90 + j), pairs)

    # Duplicate indices, the higher pair position wins (slice 5)
    g = global_address(5, 40)
    case.topk(1, 0, g, [(7, 0x3F00), (9, 0x3F80), (7, 0xBFC0)])
    case.topk(1, 0, g, [(31, 0x4000), (31, 0x4040), (0, 0x3E00), (31, 0xC080)])
    case.topk(1, 0, g, [(12, 0x3F80)] * 8)

    # Protocol errors among legal traffic (slice 6)
    h = global_address(6, 50)
    case.topk(2, 0, h, random_pairs(rng, 3))
    case.add(2, [header(0b00, 0, h) | (rng.getrandbits(168) << 24)])
    case.add(2, [header(0b10, 0, h) | (rng.getrandbits(168) << 24)])
    case.topk(2, 0, h, random_pairs(rng, 3), count=0)
    case.topk(2, 0, h, random_pairs(rng, 8), count=9)
    case.topk(2, 0, h, random_pairs(rng, 8), count=15)
    for disabled in (7, 8, 9):
        case.topk(2, disabled, global_address(6, 51), random_pairs(rng, 2))
        case.mxfp8(2, disabled, global_address(6, 52), 127, [random_e4m3(rng) for _ in range(ELEMENTS)])
    case.topk(2, 0, h, random_pairs(rng, 2))
    case.mxfp8(2, 0, h, 128, [random_e4m3(rng) for _ in range(ELEMENTS)])
    case.traffic()

    # Late tail on one link while two other links wait for the same slice (slice 0, order free)
    blocks = [order_free_block(rng, 10, global_address(0, 60 + n), 3, 140) for n in range(3)]
    for n, items in enumerate(blocks):
        for rank, item in enumerate(items):
            link = (n + rank) % 3
            case.contribution(link, item, gap=rng.randint(0, 4), tail_gap=40 if rank == 0 else 0,
                              process=False, opens=1)
    case.settle_order_free()
    case.command(ORDERED, 0)
    case.traffic()
    case.command(ORDERED, 1)
    case.check_counters(groups=(0, 2, 6))


def overflow(case):
    rng = case.rng
    case.start()
    case.configure(0, 3, share=8)
    case.configure(1, 2, min_exp=254, share=8)
    case.configure(2, 2, min_exp=200, share=8)
    case.configure(3, 4, share=8)
    case.ring_sync()
    nan = [rng.choice([0x7F, 0xFF, 0x38]) for _ in range(ELEMENTS)]
    for s in range(SLICES):
        link = s % 4
        blocks = [global_address(s, 70 + n) for n in range(8)]

        # NaN elements, scale 255, infinite BF16
        case.mxfp8(link, 0, blocks[0], 127, nan)
        case.mxfp8(link, 0, blocks[0], 255, [random_e4m3(rng) for _ in range(ELEMENTS)])
        case.topk(link, 0, blocks[0], [(1, 0x7F80), (2, 0xFF80), (3, 0x7FC1), (4, 0x3F80)])

        # Shift past 2^31 after a small first contribution
        case.mxfp8(link, 0, blocks[1], 100, [random_e4m3(rng) for _ in range(ELEMENTS)])
        case.mxfp8(link, 0, blocks[1], 126 + s, [random_e4m3(rng) for _ in range(ELEMENTS)])
        case.topk(link, 0, blocks[1], random_pairs(rng, 8, low=100, high=140))

        # Sums saturating both ways
        signs = [rng.choice([0x76, 0xF6]) for _ in range(ELEMENTS)]
        case.mxfp8(link, 3, blocks[2], 150, signs)
        for _ in range(3):
            case.mxfp8(link, 3, blocks[2], 156, signs)

        # New scale clamped at 254, elements at 448 and residuals at the largest finite BF16
        case.mxfp8(link, 1, blocks[3], 254, [0x7E] * 16 + [0x01] * 16)
        case.mxfp8(link, 1, blocks[3], 254, [0x7E] * 16 + [0x81] * 16)

        # Scale clamped at 0 with subnormal results
        case.mxfp8(link, 0, blocks[4], 0, [random_e4m3(rng, 0.2) for _ in range(ELEMENTS)])
        case.mxfp8(link, 0, blocks[4], 0, [random_e4m3(rng, 0.2) for _ in range(ELEMENTS)])
        case.mxfp8(link, 0, blocks[4], 1, [random_e4m3(rng, 0.2) for _ in range(ELEMENTS)])

        # A residual left at be 200 read back at a much smaller be overflows
        case.mxfp8(link, 2, blocks[5], 200, [random_e4m3(rng, 0) for _ in range(ELEMENTS)])
        case.mxfp8(link, 2, blocks[5], 201, [random_e4m3(rng, 0) for _ in range(ELEMENTS)])
        case.mxfp8(link, 0, blocks[5], 90, [random_e4m3(rng) for _ in range(ELEMENTS)])
        case.mxfp8(link, 0, blocks[5], 90, [random_e4m3(rng) for _ in range(ELEMENTS)])
        case.mxfp8(link, 0, blocks[5], 90, [random_e4m3(rng) for _ in range(ELEMENTS)])
    case.traffic()
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE, REG_OVERFLOW), top=False)


def credits(case):
    rng = case.rng
    # Few credits returned slowly at random on egress, random gaps on ingress
    case.start(egress=3 | (5 << 8) | (1 << 17))
    case.configure(0, 3, share=6)
    case.configure(11, 4, min_exp=150, share=16, limit=0)
    case.ring_sync()

    # Slices 0 and 5 take order-free blocks from every link, the rest ordered traffic from their own link
    for s in (1, 2, 3, 4, 6, 7):
        random_stream(case, s % 4, s, [(0, 3)], 12, 3, rng, gap_max=6, tail_gap_max=4)
    for s in (0, 5):
        for n in range(10):
            for rank, item in enumerate(order_free_block(rng, 11, global_address(s, 80 + n), 4, 150)):
                case.contribution(rng.randrange(LINKS), item, gap=rng.randint(0, 3), process=False, opens=1)
    case.settle_order_free()
    case.command(ORDERED, 0)
    case.traffic()

    # Credits withheld after the first three, the first one sampled at the first edge after the engine's
    # reset synchroniser releases: exactly three flits may leave on each link
    case.command(EGRESS, 3 | (1 << 16) | (2 << 24))
    case.command(CORE_RESET, CORE_RESET_PS)
    case.new_epoch()
    case.configure(0, 1, share=8)
    case.ring_sync()
    for s in range(SLICES):
        for n in range(3):
            case.topk(s % 4, 0, global_address(s, 90 + n), random_pairs(rng), opens=1)
    case.traffic(settle=None)
    case.command(WAIT, 600)
    for link in range(LINKS):
        case.command(EGRESS_SEEN, link | (3 << 8))
    case.command(EGRESS, 8)
    case.command(DRAIN, 50)
    case.command(ORDERED, 1)
    case.command(CREDITS, 4)

    # All four links feed slice 7 at the far end of the spine with MXFP8 packets, so every slice credit
    # crosses the spine and the west-end arbiter holds each head until its tail. The slice must still
    # take one contribution per 4 cycles.
    case.configure(12, 4, min_exp=150, share=8)
    case.ring_sync()
    for n in range(48):
        items = order_free_block(rng, 12, global_address(7, 10 + n), 4, 150, mxfp8_share=1.0)
        for link in range(LINKS):
            case.contribution(link, items[link], process=False, opens=1)
    case.settle_order_free()
    case.command(ORDERED, 0)
    case.command(TRAFFIC, case.phase)
    case.phase += 1
    case.command(WAIT, 60)
    case.command(FIG_START)
    case.command(WAIT, 400)
    case.command(FIG_STOP, 0)
    case.command(INTERVAL, 7 | (4080 << 16))
    case.command(DRAIN, 50)
    case.command(ORDERED, 1)
    case.command(CREDITS, 4)

    # All four links feed each slice in turn with MXFP8 packets, so every slice's arbiter must keep a
    # granted head's link until its tail. Each slice takes four blocks in a row, since the links fall out
    # of step at each change of slice and a single block would meet little contention.
    case.configure(13, 4, min_exp=150, share=8)
    case.ring_sync()
    for s in range(SLICES):
        for n in range(4):
            items = order_free_block(rng, 13, global_address(s, 100 + n), 4, 150, mxfp8_share=1.0)
            for link in range(LINKS):
                case.contribution(link, items[link], process=False, opens=1)
    case.settle_order_free()
    case.command(ORDERED, 0)
    case.traffic()
    case.command(ORDERED, 1)
    case.command(CREDITS, 4)

    # Merge order after a core reset. The downstream gives no credit until both slices of each column
    # hold finished results, and then one credit a link at a time, so both slices wait at every packet
    # boundary and the packets alternate, slice n first.
    case.command(EGRESS, 0)
    case.core_reset()
    case.configure(0, 1, share=8)
    case.ring_sync()
    plans = [[global_address(s, 110 + n) for n in range(4)] for s in range(SLICES)]
    for link in range(LINKS):
        for address in interleave(plans[link], plans[link + 4]):
            case.topk(link, 0, address, random_pairs(rng), opens=1)
    case.traffic(settle=None)
    case.command(WAIT, 400)
    for link in range(LINKS):
        case.command(EGRESS_SEEN, link)
    case.command(GRANT, 0xF | (1 << 8))
    case.command(DRAIN, 50)
    for link in range(LINKS):
        case.command(MERGE_ORDER, link | (8 << 8))
    case.command(EGRESS, 12)
    case.command(CREDITS, 4)


def table(case):
    rng = case.rng
    case.start()

    # Shares summing past 32 let one slice fill its table (slice 3 on link 3)
    case.configure(1, 2, share=32, limit=0)
    case.configure(2, 2, share=32, limit=0)
    case.configure(3, 3, share=2, limit=0)
    case.configure(4, 3, share=4, limit=0)
    case.configure(0, 2, share=4)
    case.ring_sync()
    full = [global_address(3, n) for n in range(33)]
    for address in full[:32]:
        case.topk(3, 1, address, random_pairs(rng, 2))
    case.topk(3, 2, full[32], random_pairs(rng, 2))                        # table full
    case.topk(3, 1, full[32], random_pairs(rng, 2))                        # over the share of group 1
    for s in (0, 1, 2, 7):
        random_stream(case, s % 4, s, [(0, 2)], 8, 2, rng)                # other slices keep going
    for address in full[:32]:
        case.topk(3, 1, address, random_pairs(rng, 3))
    case.topk(3, 2, full[32], random_pairs(rng, 2))
    case.topk(3, 2, full[32], random_pairs(rng, 2))
    case.traffic()

    # Group over its slot share (slice 5)
    share = [global_address(5, 100 + n) for n in range(3)]
    for address in share:
        case.mxfp8(1, 3, address, 127, [random_e4m3(rng) for _ in range(ELEMENTS)])
    for address in share[:2]:
        for _ in range(2):
            case.topk(1, 3, address, random_pairs(rng))
    case.mxfp8(1, 3, share[2], 127, [random_e4m3(rng) for _ in range(ELEMENTS)])
    case.traffic()

    # Free group command drops open blocks without a result (slice 6)
    opened = [global_address(6, 110 + n) for n in range(3)]
    for address in opened:
        case.topk(2, 4, address, random_pairs(rng))
    case.traffic()
    case.write(hop_of_slice(6), REG_COMMAND, 0x100 | 4)
    case.command(RING_CYCLES, 8)
    for address in opened:
        for _ in range(3):
            case.topk(2, 4, address, random_pairs(rng))
    case.traffic()

    # Every link opens blocks of one group in a common order within the share: no drop, no deadlock
    case.configure(5, 4, min_exp=150, share=3)
    case.ring_sync()
    common = [order_free_block(rng, 5, global_address(1, 120 + n), 4, 150) for n in range(8)]
    for link in range(LINKS):
        for items in common:
            case.contribution(link, items[link], gap=rng.randint(0, 2), process=False, opens=1)
    case.settle_order_free()
    case.command(ORDERED, 0)
    case.traffic()
    case.command(ORDERED, 1)

    # A contributor that reopens a block it holds open (slice 0). Lookup by tag counts both of its
    # contributions in one slot, so the block completes without the other contributor, whose
    # contribution then opens a new block.
    case.configure(7, 2, share=3, limit=0)
    case.ring_sync()
    twice = global_address(0, 77)
    case.topk(0, 7, twice, random_pairs(rng))
    case.topk(0, 7, twice, random_pairs(rng))
    case.traffic()
    case.topk(1, 7, twice, random_pairs(rng))
    case.traffic()
    case.topk(0, 7, twice, random_pairs(rng))
    case.traffic()

    # Each link alone on every slice, one link per slice in each phase
    case.configure(8, 2, share=4, limit=0)
    case.configure(9, 3, min_exp=150, share=4, limit=0)
    case.ring_sync()
    for phase in range(SLICES):
        for link in range(LINKS):
            s = (2 * link + phase) % SLICES
            for n, local in enumerate((0, 1, 0, 1)):
                item = random_item(rng, 8, global_address(s, 8 * phase + 2 * link + local))
                case.contribution(link, item, gap=rng.randint(0, 3) if n < 3 else 0, opens=1)
        case.traffic()

    # Three links contend for every slice while the fourth sends elsewhere or idles
    case.command(ORDERED, 0)
    for idle in range(LINKS):
        for s in range(SLICES):
            links = [n for n in range(LINKS) if n != idle]
            blocks = [order_free_block(rng, 9, global_address(s, 80 + 4 * idle + k), 3, 150) for k in range(2)]
            for items in blocks:
                for rank, link in enumerate(links):
                    case.contribution(link, items[rank], process=False, opens=1)
        case.settle_order_free()
        case.traffic()
    case.command(ORDERED, 1)
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE, REG_PROTO, REG_TABLE_FULL, REG_SHARE_DROP),
                        groups=(1, 2, 3, 4, 5, 7, 8, 9))

    # Every slot counts past one (slice 4)
    # A full table of blocks of three contributions, so each slot takes a middle contribution before its last.
    case.configure(10, 3, share=32, limit=0)
    case.ring_sync()
    full = [global_address(4, 64 + n) for n in range(SLOTS)]
    slots = [case.contribution(0, random_item(rng, 10, address))["slot"] for address in full]
    assert slots == list(range(SLOTS))
    for _ in range(2):
        for address in full:
            case.contribution(0, random_item(rng, 10, address))
    case.traffic()
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE, REG_TABLE_FULL), groups=(10,),
                        group_hops=(hop_of_slice(4),), top=False)


def ring(case):
    rng = case.rng
    case.start()

    # Snapshot registers read before any snapshot
    case.read(1, REG_CONTRIB, value=0, error=1)
    case.read(0, TOP_INGRESS, value=0, error=1)
    case.read(0, TOP_ID)
    case.ring_sync()

    # Scratch of every node by hop, then read back
    values = [rng.randrange(1 << 16) for _ in range(9)]
    for hop in range(9):
        case.write(hop, TOP_SCRATCH if hop == 0 else REG_SCRATCH, values[hop], wait=False)
    for hop in range(9):
        case.read(hop, TOP_SCRATCH if hop == 0 else REG_SCRATCH)
    case.ring_sync()

    # Broadcast reaches every slice but not the top node, and keeps its hop field
    case.ring(ring_header(5, OP_BROADCAST, REG_SCRATCH), 0x5A5A, ring_header(5, OP_BROADCAST, REG_SCRATCH), 0x5A5A)
    for hop in range(1, 9):
        case.scratch[hop] = 0x5A5A
    for hop in range(9):
        case.read(hop, TOP_SCRATCH if hop == 0 else REG_SCRATCH)
    case.ring_sync()

    # Unknown addresses, write-only registers, a hop beyond the ring and a response frame
    for address in (0x048, 0x052, 0x066, 0x0A1, 0x0C0, 0x1FF):
        case.write(3, address, 0x1234, error=1, apply=False)
        case.read(3, address, value=0, error=1)
    for address in (0x002, 0x018, 0x0A0):
        case.write(0, address, 0x4321, error=1, apply=False)
        case.read(0, address, value=0, error=1)
    case.ring(ring_header(0, OP_BROADCAST, 0x1F0), 0x0001, ring_header(0, OP_BROADCAST, 0x1F0, 1), 0x0001)
    for address in (REG_GROUP_A + 5, REG_GROUP_B + 5, REG_SEED + 3):
        case.read(4, address, value=0)
    case.ring(ring_header(12, OP_READ, REG_SCRATCH), 0xBEEF, ring_header(3, OP_READ, REG_SCRATCH), 0xBEEF)
    case.ring(ring_header(0, OP_RESPONSE, 0x123), 0xCAFE, ring_header(0, OP_RESPONSE, 0x123), 0xCAFE)
    case.ring_sync()

    # Group configuration and seeds, node by node
    for hop in range(1, 9):
        case.write(hop, REG_GROUP_A + 12, 2 | 0x80, wait=False)
        case.write(hop, REG_GROUP_B + 12, 0 | (8 << 8), wait=False)
        for lane in range(LANES):
            case.write(hop, REG_SEED + lane, rng.randrange(1 << 16) if lane != hop % 8 else 0, wait=False)
    case.command(OPEN_LIMIT, 12 | (8 << 8))
    case.ring_sync()

    # A second write inside the handshake is refused with E (group 13 stays disabled)
    hop = hop_of_slice(2)
    case.ring(ring_header(hop, OP_WRITE, REG_GROUP_B + 13), 8 << 8, ring_header(0, OP_RESPONSE, REG_GROUP_B + 13),
              8 << 8, NO_WAIT, 0)
    case.ring(ring_header(hop, OP_WRITE, REG_GROUP_A + 13), 0x82, ring_header(0, OP_RESPONSE, REG_GROUP_A + 13, 1),
              0x82, NO_WAIT, 0)
    case.apply(hop, REG_GROUP_B + 13, 8 << 8)
    case.ring_sync()
    case.command(RING_CYCLES, 8)
    case.ring(ring_header(0, OP_BROADCAST, REG_GROUP_B + 14), 8 << 8, ring_header(0, OP_BROADCAST, REG_GROUP_B + 14),
              8 << 8, NO_WAIT, 0)
    case.ring(ring_header(0, OP_BROADCAST, REG_GROUP_A + 14), 0x88, ring_header(0, OP_BROADCAST, REG_GROUP_A + 14, 1),
              0x88, NO_WAIT, 0)
    for s in range(SLICES):
        case.apply(hop_of_slice(s), REG_GROUP_B + 14, 8 << 8)
    case.ring_sync()
    case.command(RING_CYCLES, 8)
    case.configure(14, 8, share=8)
    case.ring_sync()

    # Slice s takes s + 1 contributions, so the counters tell the hops apart
    for s in range(SLICES):
        for n in range(s + 1):
            case.topk(s % 4, 12, global_address(s, n), random_pairs(rng))
    case.topk(1, 13, global_address(2, 50), random_pairs(rng))
    case.traffic()

    # Expected count changed with blocks in flight applies to later blocks only (slice 2)
    x, y = global_address(2, 60), global_address(2, 61)
    for _ in range(5):
        case.topk(2, 14, x, random_pairs(rng))
    case.traffic()
    case.configure(14, 4, share=8)
    case.ring_sync()
    case.command(RING_CYCLES, 8)
    for _ in range(3):
        case.topk(2, 14, x, random_pairs(rng))
    for _ in range(4):
        case.topk(2, 14, y, random_pairs(rng))
    case.traffic()

    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE, REG_PROTO), groups=(12, 14))
    for hop in range(9):
        case.read(hop, REG_STATUS, value=0x0100)
    case.ring_sync()


def bist(case):
    rng = case.rng
    case.start()
    case.configure(0, 2, share=8)
    case.seeds([rng.randrange(1, 1 << 16) for _ in range(LANES)])
    case.ring_sync()
    for s in range(SLICES):
        blocks = [global_address(s, 5 + n) for n in range(4)]
        for address in blocks:
            case.contribution(s % 4, random_item(rng, 0, address), opens=1)
            case.contribution(s % 4, random_item(rng, 0, address), opens=1)
        case.contribution(s % 4, random_item(rng, 0, blocks[0]), opens=1)    # left open, lost at BIST
    case.traffic()

    # Every slice runs BIST, a second start during the run is ignored
    case.broadcast(REG_COMMAND, 0x200, wait=True)
    case.broadcast(REG_COMMAND, 0x200, wait=True)
    for s in range(SLICES):
        case.model.slices[s].bist()
    for hop in range(1, 9):
        case.command(POLL, 0x00FF | (60 << 16), 0, ring_header(hop, OP_READ, REG_STATUS), 0, 0, 0x0001)

    # Traffic after BIST sees free slots and no residuals
    for s in range(SLICES):
        for n in range(4):
            address = global_address(s, 5 + n)
            case.contribution(s % 4, random_item(rng, 0, address), opens=1)
            case.contribution(s % 4, random_item(rng, 0, address), opens=1)
    case.traffic()
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE, REG_STATUS), top=False)

    # BIST started while slice 0 requantizes single-contribution blocks. Every block is used once, so the
    # results do not depend on where the start falls. The open block of group 17 loses its partial sum,
    # and no result leaves for at least the 2,560 cycles of port operations. The upper bound allows the
    # drain and the first result's own latency.
    case.configure(16, 1, share=4, limit=0)
    case.configure(17, 2, share=4, limit=0)
    case.ring_sync()
    for n, wait in enumerate((110, 113, 117)):
        kept = global_address(0, 120 + n)
        case.contribution(0, random_item(rng, 17, kept), opens=1)
        case.traffic()
        for k in range(36):
            case.contribution(0, random_item(rng, 16, global_address(0, 10 + 36 * n + k)), opens=1)
        case.command(GAP, 0, 0, 0)
        case.command(TRAFFIC, case.phase)
        case.phase += 1
        case.command(WAIT, wait)
        case.write(hop_of_slice(0), REG_COMMAND, 0x200)
        case.model.slices[0].bist()
        case.command(DRAIN, 50)
        case.command(GAP, 2560 | ((2560 + 128) << 16), 1, 0)
        case.command(POLL, 0x00FF | (60 << 16), 0, ring_header(hop_of_slice(0), OP_READ, REG_STATUS), 0, 0, 0x0001)
        for _ in range(2):
            case.contribution(0, random_item(rng, 17, kept), opens=1)
        case.traffic()
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE, REG_PROTO, REG_STATUS), groups=(16, 17),
                        group_hops=(1,), top=False)


def resets(case):
    rng = case.rng
    case.start(random_start=True)

    def setup():
        case.configure(0, 2, share=8)
        case.configure(1, 1, share=8)
        case.seeds([rng.randrange(1, 1 << 16) for _ in range(LANES)])
        case.ring_sync()

    def stream(count):
        for s in range(SLICES):
            for n in range(count):
                address = global_address(s, n % 6)
                group = n % 2
                for _ in range(2 - group):
                    case.contribution(s % 4, random_item(rng, group, address), opens=1)

    setup()
    stream(12)
    case.traffic()
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE), top=True)

    # Core reset alone in mid-traffic, during requantizer write-back
    stream(40)
    case.command(TRAFFIC, case.phase)
    case.phase += 1
    case.command(WAIT, 250)
    case.read(3, REG_SCRATCH, value=0, wait=False)
    case.core_reset()
    case.write(hop_of_slice(4), REG_GROUP_A + 0, 2 | 0x80)                   # first ring cycle after
    case.command(WAIT, 30)
    case.command(CREDITS, 4)
    setup()
    stream(12)                                                              # the same blocks, residuals gone
    case.traffic()
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE), top=True)

    # Ring reset alone in mid-frame and mid-traffic, the core does not notice
    stream(30)
    case.command(TRAFFIC, case.phase)
    case.phase += 1
    case.command(WAIT, 200)
    for hop in range(9):
        case.read(hop, TOP_ID if hop == 0 else REG_SCRATCH, value=0, flags=MAY_BE_LOST | NO_DATA_CHECK)
    case.reset(RING_RESET, RING_RESET_PS)
    case.read(hop_of_slice(7), REG_SCRATCH, value=0, wait=True)            # first ring cycle after
    case.write(hop_of_slice(7), REG_GROUP_A + 1, 1 | 0x80)
    case.command(DRAIN, 50)
    case.command(CREDITS, 4)

    # Both resets at their minimum length in mid-traffic, then an ingress flit at the first credit
    stream(30)
    case.command(TRAFFIC, case.phase)
    case.phase += 1
    case.command(WAIT, 180)
    case.reset(BOTH_RESET)
    case.new_epoch()
    case.command(WAIT, 10)
    case.command(CREDITS, 4)
    setup()
    stream(10)
    case.traffic()
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE), top=True)

    # Core reset with every egress credit withheld after the first six
    case.command(EGRESS, 6 | (1 << 16))
    case.core_reset()
    setup()
    for s in range(SLICES):
        for n in range(4):
            case.contribution(s % 4, random_item(rng, 1, global_address(s, 20 + n)), opens=1)
    case.traffic(settle=None)
    case.command(WAIT, 500)
    for link in range(LINKS):
        case.command(EGRESS_SEEN, link | (6 << 8))
    case.command(EGRESS, 12)
    case.command(DRAIN, 50)
    case.command(CREDITS, 4)

    # Snapshot reads of slice 0 run back to back into a core reset. Each returns the snapshot taken before
    # the reset with E clear, or 0 with E set once the synchronised snapshot valid has fallen.
    for lead, address in ((4, REG_CONTRIB), (5, REG_COMPLETE), (6, REG_PROTO), (5, REG_GROUP_DONE + 1)):
        setup()
        for n in range(2 + lead):
            case.contribution(0, random_item(rng, 1, global_address(0, 30 + n)), opens=1)
        case.add(0, [header(0b00, 1, global_address(0, 40))])
        case.traffic()
        case.snapshot()
        case.command(RESET_READS, (lead << 16) | CORE_RESET_PS, 8, ring_header(1, OP_READ, address), 0,
                     ring_header(0, OP_RESPONSE, address), case.value(1, address))
        case.new_epoch()
        case.command(WAIT, 30)
        case.command(CREDITS, 4)
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE, REG_PROTO, REG_TABLE_FULL, REG_SHARE_DROP,
                                   REG_OVERFLOW, REG_STATUS), groups=range(GROUPS), group_hops=(1,))

    # Core reset while the merge holds results without credits and the slice queue and link FIFO are
    # full. After it each sender holds exactly 4 credits, and nothing from before the reset arrives.
    case.command(EGRESS, 3 | (1 << 16))
    case.core_reset()
    setup()
    for n in range(16):
        case.contribution(0, random_item(rng, 1, global_address(4, 40 + n)), opens=1)
    case.traffic(settle=None)
    case.command(WAIT, 400)
    case.command(EGRESS_SEEN, 0 | (3 << 8))
    case.core_reset()
    case.command(EGRESS, 3)
    case.command(WAIT, 30)
    case.command(CREDITS, 4)
    setup()
    for s in range(SLICES):
        for n in range(3):
            case.contribution(s % 4, random_item(rng, 1, global_address(s, 40 + n)), opens=1)
    case.traffic()
    for link in range(LINKS):
        case.command(EGRESS_SEEN, link | (18 << 8))
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE, REG_PROTO), top=True)
    case.command(EGRESS, 12)
    case.command(CREDITS, 4)

    snapshot_reset(case)
    scan_shift(case)


def snapshot_reset(case):
    """Back-to-back snapshot reads of slice 1 and of the top with a core reset falling among them.

    A section of the resets test. Each step moves the fall a quarter ring cycle earlier against the
    data word of the fourth read, from 0.2 to 2.95 ring cycles, so that some data words pass the node
    after the reset has cleared the snapshot valid in the core while the synchronised valid is still
    high."""
    rng = case.rng
    case.start()
    case.new_epoch()
    case.scratch = [0] * 9
    steps = 12
    reads = 8
    target = 3
    hold = 60
    for hop, address, link, flits in ((hop_of_slice(1), REG_CONTRIB, 1, 1), (0, TOP_INGRESS, 0, 4)):
        for step in range(steps):
            lead_ps = 800 + 1000 * step
            case.configure(0, 1, share=8)
            case.ring_sync()
            for n in range(flits):
                case.topk(link, 0, global_address(1, 4 * step + n), random_pairs(rng))
            case.traffic(settle=10)
            case.write(hop, REG_COMMAND, 0x400)
            case.command(RING_CYCLES, 8)
            case.read(hop, address, wait=True)
            snapshot = case.value(hop, address)
            assert snapshot == flits
            case.command(SNAPSHOT_RESET, lead_ps | (target << 16) | (hold << 24), reads,
                         ring_header(hop, OP_READ, address), 0, ring_header(0, OP_RESPONSE, address), snapshot)
            case.new_epoch()
            case.command(WAIT, 30)
            case.command(CREDITS, 4)
    case.command(SNAPSHOT_COUNT, 1)

    # A snapshot after the last reset is valid again
    case.configure(0, 1, share=8)
    case.ring_sync()
    case.topk(1, 0, global_address(1, 60), random_pairs(rng))
    case.traffic()
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE), top=True)


def scan_shift(case):
    """Random shift and capture, then both resets at their minimum length and checked traffic.

    A section of the resets test, after the snapshot reads."""
    rng = case.rng
    case.command(CHECKS, 0)
    case.command(SCAN_SHIFT, 400 | (RESET_PS << 16))
    case.new_epoch()
    case.scratch = [0] * 9
    case.command(CHECKS, 1)
    case.command(WAIT, 30)
    case.command(CREDITS, 4)

    case.configure(0, 2, share=8)
    case.configure(1, 1, share=8)
    case.seeds([rng.randrange(1, 1 << 16) for _ in range(LANES)])
    case.ring_sync()
    for s in range(SLICES):
        for n in range(4):
            address = global_address(s, n)
            for _ in range(2):
                case.contribution(s % 4, random_item(rng, 0, address), opens=1)
            case.contribution(s % 4, random_item(rng, 1, global_address(s, 8 + n)), opens=1)
    case.traffic()
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE, REG_PROTO), top=True)
    case.command(CREDITS, 4)


def scan(case):
    """Both resets, group 3 enabled in every slice, then the bench's own scan test.

    The bench drives the scan ports itself in that test (chain flush, shift and capture);
    this case only brings the engine out of reset with one group configured."""
    case.command(CHECKS, 0)
    case.command(BOTH_RESET, RESET_PS)
    case.command(CHECKS, 1)
    case.command(WAIT, 30)
    case.command(CREDITS, 4)
    case.broadcast(REG_GROUP_A + 3, 1 | (1 << 7))
    case.broadcast(REG_GROUP_B + 3, 32 << 8)
    case.ring_sync()
    case.command(RING_CYCLES, 8)
    case.command(SCAN)


def handshake(case):
    rng = case.rng
    case.start()

    # A minimum-length reset in every cycle of a ring-to-core transfer, then a ring and a core-side access
    iteration = 0
    for kind in (CORE_RESET, RING_RESET, BOTH_RESET):
        for offset in range(0, 36, 4):
            hop = iteration % 9
            iteration += 1
            lost = MAY_BE_LOST if kind != CORE_RESET else 0
            case.ring(ring_header(hop, OP_WRITE, REG_COMMAND), 0x0400, ring_header(0, OP_RESPONSE, REG_COMMAND),
                      0x0400, NO_WAIT | lost, 0)
            case.command(WAIT, offset + rng.randrange(4))
            case.reset(kind)
            if kind != RING_RESET:
                case.new_epoch()
            if kind != CORE_RESET:
                case.scratch = [0] * 9
            scratch = TOP_SCRATCH if hop == 0 else REG_SCRATCH
            value = rng.randrange(1 << 16)
            case.write(hop, scratch, value)
            case.read(hop, scratch)
            case.write(hop, REG_COMMAND, 0x0400)
            case.command(RING_CYCLES, 6)
            case.read(hop, REG_STATUS, value=0x0100, wait=True)
            case.command(CREDITS, 4)

    # The core still works
    case.configure(0, 2, share=8)
    case.ring_sync()
    for s in range(SLICES):
        for n in range(2):
            for _ in range(2):
                case.contribution(s % 4, random_item(rng, 0, global_address(s, n)), opens=1)
    case.traffic()
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE), top=False)


def groups(case):
    rng = case.rng
    case.start()

    # Every group enabled with one contribution per block
    for g in range(GROUPS):
        case.configure(g, 1, share=2, limit=0)
    case.ring_sync()

    # Slice 0 completes a different number of blocks in each group, and group 9 wraps its counter.
    # Group 4 completes one block six times in a row, so each completion waits for the residual of the last.
    sequence = [(9, n % 96) for n in range(256)] + [(4, 127)] * 6
    counts = [1 + (g * 5) % 12 for g in range(GROUPS)]
    for position in range(max(counts)):
        for g in range(GROUPS):
            if position < counts[g]:
                sequence.append((g, (position * GROUPS + g) % 96))
    done = [0] * GROUPS
    for g, local in sequence:
        done[g] += 1
    # The last completion sets bit 3 of its group's counter while group 13 keeps it clear
    assert done[sequence[-1][0]] & 8 and not done[13] & 8
    for g, local in sequence:
        case.contribution(0, random_item(rng, g, global_address(0, local)), opens=1)
    case.traffic()
    case.check_counters(groups=range(GROUPS), group_hops=(1,), top=False)

    # Every group disabled, by the enable bit or by an expected count of 0 or above 64
    for g in range(GROUPS):
        if g in (3, 17, 26, 30):
            value = 0x80
        elif g in (5, 22, 31):
            value = 0x80 | (65 + g)
        else:
            value = 1
        case.broadcast(REG_GROUP_A + g, value)
    case.ring_sync()
    for g in range(GROUPS):
        case.contribution(0, random_item(rng, g, global_address(0, 64 + g)))
    case.traffic(settle=50)
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE, REG_PROTO, REG_TABLE_FULL, REG_SHARE_DROP), top=False)

    # Each group opens its share of blocks and its next first contribution is a share drop.
    # Groups g and g + 16 run side by side, so one group's slot count never covers for the other's.
    for g in range(GROUPS):
        case.configure(g, 2, share=1 + g % 3, limit=0)
    case.ring_sync()
    for g in range(GROUPS // 2):
        pair = (g, g + 16)
        blocks = {h: [global_address(0, 100 + 8 * (h // 16) + k) for k in range(1 + h % 3 + 1)] for h in pair}
        for h in pair:
            for address in blocks[h][:-1]:
                case.contribution(0, random_item(rng, h, address))
        for h in pair:
            case.contribution(0, random_item(rng, h, blocks[h][-1]))
        for h in pair:
            for address in blocks[h][:-1]:
                case.contribution(0, random_item(rng, h, address))
        for h in pair:
            for _ in range(2):
                case.contribution(0, random_item(rng, h, blocks[h][-1]))
    case.traffic()
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE, REG_PROTO, REG_TABLE_FULL, REG_SHARE_DROP), top=False)

    # Free group while slice 0 issues a busy stream of group 24, so the command meets a tracker that is
    # rarely idle. Later contributions to the freed blocks start new blocks.
    case.configure(24, 4, share=8, limit=0)
    for freed in (20, 21, 22, 23):
        case.configure(freed, 3, share=8, limit=0)
    case.ring_sync()
    for n, freed in enumerate((20, 21, 22, 23)):
        opened = [global_address(0, 40 + 4 * n + k) for k in range(3)]
        for address in opened:
            case.contribution(0, random_item(rng, freed, address), opens=1)
        case.traffic()
        stream = [global_address(0, 60 + k) for k in range(24)]
        for t, address, rank in diagonal(stream, 4):
            case.mxfp8(0, 24, address, rng.randint(124, 128), [random_e4m3(rng) for _ in range(ELEMENTS)])
        case.command(TRAFFIC, case.phase)
        case.phase += 1
        case.command(WAIT, 40 + 5 * n)
        case.write(hop_of_slice(0), REG_COMMAND, 0x100 | freed)
        case.command(DRAIN, 50)
        for address in opened:
            for _ in range(3):
                case.contribution(0, random_item(rng, freed, address), opens=1)
        case.traffic()
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE, REG_PROTO, REG_SHARE_DROP),
                        groups=(20, 21, 22, 23, 24), group_hops=(1,), top=False)
    case.command(CREDITS, 4)

    # Top-k pairs at or above the pair count are ignored, on blocks of two contributions and of one
    # Every lane of slot 5 is tried on a first beat of pairs and on a last contribution.
    case.configure(25, 2, share=4, limit=0)
    case.configure(26, 1, share=4, limit=0)
    case.ring_sync()
    for lane in range(LANES):
        for count in range(1, 6):
            address = global_address(0, 64 + 5 * lane + count - 1)
            first = padded_pairs(rng, count, lane)
            second = padded_pairs(rng, 6 - count, lane, used=[index for index, _ in first[:count]])
            case.topk(0, 25, address, first, count=count)
            case.topk(0, 25, address, second, count=6 - count)
            case.topk(0, 26, global_address(0, 104 + lane), padded_pairs(rng, count, lane), count=count)
    case.traffic()
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE, REG_PROTO, REG_OVERFLOW), groups=(25, 26),
                        group_hops=(1,), top=False)

    # Share 0 drops every first contribution while share 1 still completes
    # A free-group command to either group lands in mid-stream, and the contribution that issues right after
    # it must meet the same share test as the others.
    case.configure(27, 1, share=0, limit=0)
    case.configure(28, 1, share=1, limit=0)
    case.ring_sync()
    for n in range(6):
        freed = 27 if n % 2 == 0 else 28
        for k in range(96):
            if k % 3 == 2:
                case.contribution(0, random_item(rng, 28, global_address(0, 32 + (k // 3 + 8 * n) % 32)), opens=1)
            else:
                case.contribution(0, random_item(rng, 27, global_address(0, k % 32)))
        case.command(TRAFFIC, case.phase)
        case.phase += 1
        case.command(WAIT, 30 + 7 * n)
        case.write(hop_of_slice(0), REG_COMMAND, 0x100 | freed)
        case.command(DRAIN, 50)
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE, REG_PROTO, REG_TABLE_FULL, REG_SHARE_DROP),
                        groups=(27, 28), group_hops=(1,), top=False)
    case.command(CREDITS, 4)

    # Free group in a stream of share drops, every group
    # All four links send to slice 0, so drops wait in its queue and one issues right after the command.
    for g in range(GROUPS):
        case.configure(g, 1, share=0, limit=0)
    case.ring_sync()
    for g in range(GROUPS):
        for link in range(LINKS):
            for k in range(48):
                case.topk(link, g, global_address(0, (8 * link + k) % BLOCKS), random_pairs(rng))
        case.command(TRAFFIC, case.phase)
        case.phase += 1
        case.command(WAIT, 10 + 2 * (g % 8))
        case.write(hop_of_slice(0), REG_COMMAND, 0x100 | g)
        case.command(DRAIN, 50)
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE, REG_PROTO, REG_TABLE_FULL, REG_SHARE_DROP),
                        groups=range(GROUPS), group_hops=(1,), top=False)
    case.command(CREDITS, 4)
    every_slice(case)


def every_slice(case):
    """Group, slot and adder checks of slice 0 repeated on every slice."""
    rng = case.rng

    # Every group enabled, then disabled by an expected count above 64
    for g in range(GROUPS):
        case.configure(g, 1, share=2, limit=0)
    case.ring_sync()
    for s in range(SLICES):
        for g in range(GROUPS):
            case.contribution(s % 4, random_item(rng, g, global_address(s, g)), opens=1)
    case.traffic()
    for g in range(GROUPS):
        case.broadcast(REG_GROUP_A + g, 0x80 | rng.randint(65, 127))
    case.ring_sync()
    for s in range(SLICES):
        for g in range(GROUPS):
            case.contribution(s % 4, random_item(rng, g, global_address(s, 32 + g)))
    case.traffic()
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE, REG_PROTO, REG_SHARE_DROP),
                        groups=range(GROUPS), top=False)

    # Slot reuse: every slot holds old sums when a top-k first contribution writes one beat of it
    case.configure(29, 2, share=32, limit=0)
    case.ring_sync()
    for link in range(LINKS):
        for s in (link, link + 4):
            for reuse, beat in enumerate((None, 3, 0, 1)):
                addresses = [global_address(s, 32 * reuse + n) for n in range(SLOTS)]
                for address in addresses:
                    if beat is None:
                        case.mxfp8(link, 29, address, rng.randint(124, 130),
                                   [random_e4m3(rng, 0) for _ in range(ELEMENTS)])
                    else:
                        case.topk(link, 29, address, random_pairs(rng, rng.randint(1, 8), beats=[beat]))
                for address in addresses:
                    case.mxfp8(link, 29, address, rng.randint(124, 130),
                               [random_e4m3(rng, 0) for _ in range(ELEMENTS)])
    case.traffic()

    # Sums over the whole adder width, both signs, every lane
    minimum = {10: 112, 11: 127, 12: 140}
    for g, be in minimum.items():
        case.configure(g, 4, min_exp=be, share=8, limit=0)
    case.ring_sync()
    for link in range(LINKS):
        plans = []
        for s in (link, link + 4):
            blocks = [global_address(s, 96 + n) for n in range(32)]
            plans.append([(address, 10 + t % 3) for t, address, rank in diagonal(blocks, 4)])
        for address, g in interleave(*plans):
            be = minimum[g]
            item = random_item(rng, g, address, 0.3, low=be - 14, high=be + 12)
            case.contribution(link, item, opens=1)
    case.traffic()
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE, REG_PROTO, REG_TABLE_FULL, REG_SHARE_DROP,
                                   REG_OVERFLOW), groups=(10, 11, 12, 29), top=False)

    # Small sums exact to the last bit, with carries through the low bits of every lane's adder. Each
    # value is an integer from 1 to 255 at be 140, so the result shows every bit of the sum.
    carries = [(100, 4), (127, 1), (255, 1), (15, 241), (85, 171), (36, 28), (200, 56), (119, 137)]
    case.configure(13, 2, min_exp=140, share=8, limit=0)
    case.ring_sync()
    for link in range(LINKS):
        plans = []
        for s in (link, link + 4):
            plan = []
            for k in range(2 * len(carries)):
                beat = k % BEATS
                sign = 0x8000 if k >= len(carries) else 0
                first = []
                second = []
                for lane in range(LANES):
                    a, c = carries[(k + lane) % len(carries)]
                    first.append((beat * LANES + lane, sign | bf16_integer(a, 140)))
                    second.append((beat * LANES + lane, sign | bf16_integer(c, 140)))
                plan.append((global_address(s, 64 + k), first, second))
            plans.append(plan)
        for address, first, second in interleave(*plans):
            case.topk(link, 13, address, first, opens=1)
            case.topk(link, 13, address, second, opens=1)
    case.traffic()

    # Every group holds its share of one slot, which fills the table. A last contribution gives the slot
    # back to its own group alone, so that group opens its next block at once, while the next group is
    # still at its share and drops its probe as a share drop, not as a table-full drop.
    for g in range(GROUPS):
        case.configure(g, 2, share=1, limit=0)
    case.ring_sync()
    for link in range(LINKS):
        plans = []
        for s in (link, link + 4):
            held = [global_address(s, g) for g in range(GROUPS)]
            spare = [global_address(s, 32 + g) for g in range(GROUPS)]
            probe = [global_address(s, 96 + g) for g in range(GROUPS)]
            plan = [(g, held[g]) for g in range(GROUPS)] + [(g, spare[g]) for g in range(GROUPS)]
            for g in range(GROUPS):
                h = (g + 1) % GROUPS
                plan += [(g, held[g]), (g, spare[g]), (h, probe[h])]
            plan += [(g, spare[g]) for g in range(GROUPS)]
            plans.append(plan)
        for g, address in interleave(*plans):
            case.topk(link, g, address, random_pairs(rng))
    case.traffic()
    case.check_counters(registers=(REG_CONTRIB, REG_COMPLETE, REG_PROTO, REG_TABLE_FULL, REG_SHARE_DROP),
                        groups=(0, 13, 23, 31), top=False)


TESTS = {
    "workload": (workload, 1),
    "requant": (requant, 2),
    "mixed": (mixed, 3),
    "overflow": (overflow, 4),
    "credits": (credits, 5),
    "table": (table, 6),
    "ring": (ring, 7),
    "bist": (bist, 8),
    "resets": (resets, 9),
    "handshake": (handshake, 10),
    "groups": (groups, 11),
    "scan": (scan, 12),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("tests", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.tests or TESTS:
        build, seed = TESTS[name]
        case = Case(name, seed)
        build(case)
        case.write_files(args.out)
        print("%s: %d commands, %s flits, %d results" % (name, len(case.commands),
                                                        "/".join(str(len(l)) for l in case.links), len(case.expect)))


if __name__ == "__main__":
    main()
