LANES = 8
BEATS = 4
ELEMENTS = LANES * BEATS
SLOTS = 32
GROUPS = 32
BLOCKS = 128
SLICES = 8
LINKS = 4

KIND_HEAD = 0b01
KIND_TAIL = 0b10
KIND_TOPK = 0b11

MAG_MAX = (1 << 31) - 1
S32_MIN = -(1 << 31)
MASK16 = 0xFFFF

LFSR_TAPS = 0xB400


# FORMATS

def slice_of(address):
    return (address & 7) ^ ((address >> 3) & 7) ^ ((address >> 6) & 7)


def local_of(address):
    return (address >> 3) & 0x7F


def global_address(slice_index, local):
    low = slice_index ^ (local & 7) ^ ((local >> 3) & 7)
    return (local << 3) | low


def header(kind, group, address, count=0):
    return (kind & 3) | ((group & 31) << 2) | ((address & 0x3FF) << 7) | ((count & 15) << 17)


def header_fields(flit):
    return {
        "kind": flit & 3,
        "group": (flit >> 2) & 31,
        "address": (flit >> 7) & 0x3FF,
        "count": (flit >> 17) & 15,
    }


def mxfp8_flits(group, address, scale, elements):
    head = header(KIND_HEAD, group, address) | ((scale & 0xFF) << 24)
    for i in range(20):
        head |= (elements[i] & 0xFF) << (32 + 8 * i)
    tail = header(KIND_TAIL, group, address)
    for i in range(20, 32):
        tail |= (elements[i] & 0xFF) << (32 + 8 * (i - 20))
    return head, tail


def topk_flit(group, address, pairs, count=None):
    """pairs: list of (index, bf16); count overrides the pair count field."""
    if count is None:
        count = len(pairs)
    flit = header(KIND_TOPK, group, address, count)
    for j, (index, value) in enumerate(pairs):
        pair = ((index & 31) << 16) | (value & 0xFFFF)
        flit |= pair << (24 + 21 * j)
    return flit


def result_packet(group, address, scale, codes):
    flit0 = KIND_HEAD | ((group & 31) << 2) | ((address & 0x3FF) << 7) | ((scale & 0xFF) << 24)
    for i in range(8):
        flit0 |= codes[i] << (32 + 8 * i)
    flit1 = 0
    for i in range(8, 20):
        flit1 |= codes[i] << (8 * (i - 8))
    flit2 = 0
    for i in range(20, 32):
        flit2 |= codes[i] << (8 * (i - 20))
    return flit0, flit1, flit2


# NUMBER FORMATS

def e4m3_fields(code):
    sign = (code >> 7) & 1
    exponent = (code >> 3) & 15
    mantissa = code & 7
    integer = mantissa if exponent == 0 else 8 + mantissa
    effective = 1 if exponent == 0 else exponent
    nan = exponent == 15 and mantissa == 7
    return sign, integer, effective, nan


def bf16_fields(value):
    sign = (value >> 15) & 1
    exponent = (value >> 7) & 0xFF
    mantissa = value & 0x7F
    integer = mantissa if exponent == 0 else 128 + mantissa
    effective = 1 if exponent == 0 else exponent
    return sign, exponent, integer, effective


def shift(value, amount):
    return value << amount if amount >= 0 else value >> -amount


def e4m3_real(code):
    """Exact value as (numerator, power of two)."""
    sign, integer, effective, nan = e4m3_fields(code)
    assert not nan
    return (-integer if sign else integer), effective - 10


def bf16_real(value):
    sign, exponent, integer, effective = bf16_fields(value)
    assert exponent != 255
    return (-integer if sign else integer), effective - 134


def log2_floor(value):
    return value.bit_length() - 1


# ALIGNMENT

def align_e4m3(code, scale, be):
    sign, integer, effective, nan = e4m3_fields(code)
    magnitude = shift(integer, effective + scale - be + 6)
    overflow = nan or scale == 255 or magnitude > MAG_MAX
    if overflow:
        magnitude = MAG_MAX
    return (-magnitude if sign else magnitude), overflow


def align_bf16(value, be):
    sign, exponent, integer, effective = bf16_fields(value)
    magnitude = shift(integer, effective - be + 9)
    overflow = exponent == 255 or magnitude > MAG_MAX
    if overflow:
        magnitude = MAG_MAX
    return (-magnitude if sign else magnitude), overflow


def saturating_add(partial, contribution):
    total = partial + contribution
    if total > MAG_MAX:
        return MAG_MAX, True
    if total < S32_MIN:
        return S32_MIN, True
    return total, False


def topk_scale(pairs):
    best = 0
    for _, value in pairs:
        exponent = (value >> 7) & 0xFF
        clamped = min(max(exponent, 1), 254)
        best = max(best, clamped - 8)
    return best


# LFSR

def lfsr_step(state):
    return (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)


def lfsr_reset(lane):
    return (0xACE1 + lane) & MASK16


# REQUANTIZER

def residual_value(code, be):
    """Aligned residual and its overflow flag."""
    sign, exponent, integer, effective = bf16_fields(code)
    if exponent == 0 and (code & 0x7F) == 0:
        return 0, False
    magnitude = shift(integer, effective - be + 9)
    overflow = exponent == 255 or magnitude > MAG_MAX
    if overflow:
        magnitude = MAG_MAX
    return (-magnitude if sign else magnitude), overflow


def encode_e4m3(magnitude, d, negative):
    """Encode an integer magnitude on the E4M3 grid, value magnitude * 2^d. Returns code and the magnitude used."""
    if magnitude == 0:
        return 0x00, 0
    units = shift(magnitude, d + 9)
    assert shift(units, -(d + 9)) == magnitude, "value off the E4M3 grid"
    sign = 0x80 if negative else 0
    if units > 448 * 512:
        clamp = shift(448 * 512, -(d + 9))
        assert shift(clamp, d + 9) == 448 * 512
        return sign | 0x7E, clamp
    if units < 8:
        return sign | units, magnitude
    lead = log2_floor(units)
    exponent = lead - 2
    mantissa = (units >> (lead - 3)) & 7
    assert 1 <= exponent <= 15
    return sign | (exponent << 3) | mantissa, magnitude


def encode_residual(difference, be):
    if difference == 0:
        return 0
    magnitude = abs(difference)
    top = log2_floor(magnitude)
    exponent = top + be - 16
    sign = 0x8000 if difference < 0 else 0
    if exponent <= 0:
        return 0
    if exponent >= 255:
        return sign | 0x7F7F
    mantissa = shift(magnitude, 7 - top) & 0x7F
    return sign | (exponent << 7) | mantissa


def requantize(sums, be, residuals, lfsr):
    """sums: 32 lane values; residuals: 32 BF16 codes or None; lfsr: list of 8 states, stepped in place.

    Returns scale, codes, new residual codes and the number of residual overflows."""
    overflows = 0
    totals = []
    for i in range(ELEMENTS):
        aligned = 0
        if residuals is not None:
            aligned, overflow = residual_value(residuals[i], be)
            overflows += overflow
        totals.append(sums[i] + aligned)

    peak = max(abs(t) for t in totals)
    if peak == 0:
        for _ in range(BEATS):
            for lane in range(LANES):
                lfsr[lane] = lfsr_step(lfsr[lane])
        return 0, [0] * ELEMENTS, [0] * ELEMENTS, overflows

    scale = min(max(log2_floor(peak) + be - 24, 0), 254)
    d = be - scale - 16
    codes = [0] * ELEMENTS
    new_residuals = [0] * ELEMENTS
    for beat in range(BEATS):
        for lane in range(LANES):
            i = beat * LANES + lane
            total = totals[i]
            random = lfsr[lane] & 0xFF
            lfsr[lane] = lfsr_step(lfsr[lane])
            magnitude = abs(total)
            if magnitude == 0:
                continue
            top = log2_floor(magnitude)
            position = top - 3 if top + d + 7 >= 1 else -9 - d
            if position <= 0:
                rounded = magnitude
            else:
                kept = magnitude >> position
                fraction = shift(magnitude, 8 - position) & 0xFF
                rounded = (kept + ((fraction + random) >= 256)) << position
            code, rounded = encode_e4m3(rounded, d, total < 0)
            codes[i] = code
            new_residuals[i] = encode_residual(total - (-rounded if total < 0 else rounded), be)
    return scale, codes, new_residuals, overflows


# SLICE

def group_enabled(config):
    return config["enable"] and 1 <= config["expected"] <= 64


class SliceModel:
    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        self.groups = [{"enable": 0, "expected": 0, "min_exp": 0, "share": 0} for _ in range(GROUPS)]
        self.lfsr = [lfsr_reset(lane) for lane in range(LANES)]
        self.residual = [[0] * ELEMENTS for _ in range(BLOCKS)]
        self.residual_valid = [False] * BLOCKS
        self.counters = {"contrib": 0, "complete": 0, "proto_err": 0, "table_full": 0,
                         "share_drop": 0, "overflow": 0}
        self.group_done = [0] * GROUPS
        self.bist_done = 0
        self.clear_slots()

    def clear_slots(self):
        self.slots = [None] * SLOTS
        self.in_use = [0] * GROUPS

    def bist(self):
        self.clear_slots()
        self.residual_valid = [False] * BLOCKS
        self.bist_done = 1

    # Ring writes that reach the core side
    def write_register(self, address, data):
        if address < 0x20:
            self.groups[address]["expected"] = data & 0x7F
            self.groups[address]["enable"] = (data >> 7) & 1
        elif address < 0x40:
            self.groups[address - 0x20]["min_exp"] = data & 0xFF
            self.groups[address - 0x20]["share"] = (data >> 8) & 0x3F
        elif 0x40 <= address < 0x48:
            self.lfsr[address - 0x40] = (data & MASK16) or 1
        elif address == 0x50:
            if data & 0x100:
                self.free_group(data & 31)
            if data & 0x200:
                self.bist()
        else:
            raise ValueError("not a core-side register: 0x%03x" % address)

    def free_group(self, group):
        for s in range(SLOTS):
            if self.slots[s] is not None and self.slots[s]["group"] == group:
                self.slots[s] = None
                self.in_use[group] -= 1

    def count(self, name, amount=1):
        self.counters[name] = min(self.counters[name] + amount, MASK16)

    def register(self, address):
        c = self.counters
        table = {0x060: c["contrib"] & MASK16, 0x061: c["complete"] & MASK16, 0x062: c["proto_err"],
                 0x063: c["table_full"], 0x064: c["share_drop"], 0x065: c["overflow"],
                 0x051: 0x100 | self.bist_done}
        if address in table:
            return table[address]
        if 0x080 <= address < 0x0A0:
            return self.group_done[address - 0x080] & 0xFF
        raise ValueError(address)

    def issue(self, flits):
        """One contribution as it leaves the slice queue (a top-k flit or an MXFP8 head and tail).

        Returns a dict with the outcome and, for a last contribution, the result."""
        fields = header_fields(flits[0])
        kind = fields["kind"]
        group = fields["group"]
        address = fields["address"]
        local = local_of(address)
        if kind == KIND_HEAD:
            scale_field = (flits[0] >> 24) & 0xFF
            elements = [(flits[0] >> (32 + 8 * i)) & 0xFF for i in range(20)]
            elements += [(flits[1] >> (32 + 8 * (i - 20))) & 0xFF for i in range(20, 32)]
            scale = min(scale_field, 254)
            pairs = None
        elif kind == KIND_TOPK and 1 <= fields["count"] <= 8:
            pairs = []
            for j in range(fields["count"]):
                pair = (flits[0] >> (24 + 21 * j)) & 0x1FFFFF
                pairs.append(((pair >> 16) & 31, pair & 0xFFFF))
            scale = topk_scale(pairs)
        else:
            self.count("proto_err")
            return {"outcome": "proto_err"}

        slot = None
        for s in range(SLOTS):
            if self.slots[s] is not None and self.slots[s]["tag"] == local:
                slot = s
                break
        allocated = False
        if slot is None:
            config = self.groups[group]
            if not group_enabled(config):
                self.count("proto_err")
                return {"outcome": "proto_err"}
            if self.in_use[group] >= config["share"]:
                self.count("share_drop")
                return {"outcome": "share_drop"}
            free = [s for s in range(SLOTS) if self.slots[s] is None]
            if not free:
                self.count("table_full")
                return {"outcome": "table_full"}
            slot = free[0]
            self.slots[slot] = {"tag": local, "group": group, "count": 0, "expected": config["expected"],
                                "be": max(config["min_exp"], scale), "sums": [0] * ELEMENTS}
            self.in_use[group] += 1
            allocated = True

        entry = self.slots[slot]
        entry["count"] += 1
        last = entry["count"] == entry["expected"]
        be = entry["be"]
        self.counters["contrib"] += 1

        # Lane contributions per element
        contribution = [0] * ELEMENTS
        flagged = [False] * ELEMENTS
        if pairs is None:
            for i in range(ELEMENTS):
                contribution[i], flagged[i] = align_e4m3(elements[i], scale_field, be)
            beats = list(range(BEATS))
        else:
            present = {}
            for index, value in pairs:
                present[index] = value
            for index, value in present.items():
                contribution[index], flagged[index] = align_bf16(value, be)
            beats = list(range(BEATS)) if last else sorted({index >> 3 for index in present})

        overflow_lanes = 0
        for beat in beats:
            for lane in range(LANES):
                i = beat * LANES + lane
                total, saturated = saturating_add(entry["sums"][i], contribution[i])
                entry["sums"][i] = total
                overflow_lanes += flagged[i] or saturated
        self.count("overflow", overflow_lanes)

        outcome = {"outcome": "issued", "allocated": allocated, "last": last, "slot": slot, "be": be}
        if last:
            self.slots[slot] = None
            self.in_use[entry["group"]] -= 1
            self.counters["complete"] += 1
            self.group_done[entry["group"]] += 1
            residuals = self.residual[local] if self.residual_valid[local] else None
            scale_new, codes, new_residuals, residual_overflows = requantize(entry["sums"], be, residuals, self.lfsr)
            self.count("overflow", residual_overflows)
            self.residual[local] = new_residuals
            self.residual_valid[local] = True
            block_address = global_address(self.index, local)
            outcome["result"] = result_packet(entry["group"], block_address, scale_new, codes)
            outcome["scale"] = scale_new
            outcome["codes"] = codes
            outcome["group"] = entry["group"]
            outcome["address"] = block_address
        return outcome


# TOP

class EngineModel:
    def __init__(self):
        self.slices = [SliceModel(s) for s in range(SLICES)]
        self.reset()

    def reset(self):
        for s in self.slices:
            s.reset()
        self.head = [None] * LINKS
        self.ingress_flits = [0] * LINKS
        self.egress_packets = [0] * LINKS

    def receive(self, link, flit):
        """A flit accepted on an ingress link, in the order the target slice takes it.

        Returns (slice, outcome) when a contribution is complete at the slice, else None."""
        self.ingress_flits[link] += 1
        if self.head[link] is not None:
            head = self.head[link]
            self.head[link] = None
            target = slice_of(header_fields(head)["address"])
            return target, self.deliver(target, [head, flit])
        target = slice_of(header_fields(flit)["address"])
        if header_fields(flit)["kind"] == KIND_HEAD:
            self.head[link] = flit
            return None
        return target, self.deliver(target, [flit])

    def deliver(self, target, flits):
        outcome = self.slices[target].issue(flits)
        if "result" in outcome:
            self.egress_packets[target % LINKS] += 1
        return outcome

    def broadcast(self, address, data):
        for s in self.slices:
            s.write_register(address, data)

    def top_register(self, address):
        if address == 0x000:
            return 0xA7E0
        if 0x010 <= address < 0x014:
            return self.ingress_flits[address - 0x010] & MASK16
        if 0x014 <= address < 0x018:
            return self.egress_packets[address - 0x014] & MASK16
        raise ValueError(address)


# RING

RING_HOPS = [None, 0, 1, 2, 3, 7, 6, 5, 4]   # slice at each hop, top node at hop 0
OP_WRITE, OP_READ, OP_BROADCAST, OP_RESPONSE = 0, 1, 2, 3


def ring_header(hop, op, address, error=0):
    return ((hop & 15) << 12) | ((op & 3) << 10) | ((error & 1) << 9) | (address & 0x1FF)


def hop_of_slice(slice_index):
    return RING_HOPS.index(slice_index)


# SELF TESTS

def self_test():
    # E4M3 and BF16 encodings
    assert e4m3_real(0x38) == (8, -3)                          # 1.0
    assert e4m3_real(0x7E) == (14, 5)                          # 448
    assert e4m3_real(0x08) == (8, -9)                          # 2^-6
    assert e4m3_real(0x01) == (1, -9)                          # 2^-9
    assert e4m3_real(0xC0) == (-8, -2)                         # -2.0
    assert bf16_real(0x3F80) == (128, -7)                      # 1.0
    assert bf16_real(0xC040) == (-192, -6)                     # -3.0
    assert e4m3_fields(0x7F)[3] and not e4m3_fields(0x7E)[3]

    # MXFP8 element 1.0 at scale 2^0 and be 127 is 2^16 in lane units
    assert align_e4m3(0x38, 127, 127) == (1 << 16, False)
    assert align_e4m3(0xB8, 130, 127) == (-(1 << 19), False)
    assert align_e4m3(0x38, 127, 140) == (8, False)
    assert align_e4m3(0x01, 127, 140) == (0, False)           # truncated away
    assert align_e4m3(0x7F, 127, 127) == (MAG_MAX, True)      # NaN
    assert align_e4m3(0x38, 255, 127) == (MAG_MAX, True)      # scale 255
    assert align_e4m3(0x7E, 150, 127) == (MAG_MAX, True)      # 448 * 2^23 overflows

    # BF16 1.0 at be 127: 128 << 9
    assert align_bf16(0x3F80, 127) == (1 << 16, False)
    assert align_bf16(0x7F80, 127) == (MAG_MAX, True)
    assert topk_scale([(0, 0x3F80)]) == 119
    assert topk_scale([(0, 0x0000)]) == 0

    assert saturating_add(MAG_MAX, 1) == (MAG_MAX, True)
    assert saturating_add(S32_MIN, -1) == (S32_MIN, True)

    # LFSR
    assert lfsr_step(0xACE1) == 0xACE1 >> 1 ^ LFSR_TAPS
    assert lfsr_step(0x0002) == 0x0001
    state, period = 1, 0
    while True:
        state = lfsr_step(state)
        period += 1
        if state == 1:
            break
    assert period == 65535

    # One lane at 1.0 (2^16 at be 127) gives scale 119 (2^-8) and element 256 (0x78)
    lfsr = [lfsr_reset(l) for l in range(LANES)]
    sums = [0] * ELEMENTS
    sums[0] = 1 << 16
    scale, codes, residuals, _ = requantize(sums, 127, None, lfsr)
    assert scale == 119 and codes[0] == 0x78 and residuals == [0] * ELEMENTS
    assert lfsr[0] == lfsr_step(lfsr_step(lfsr_step(lfsr_step(lfsr_reset(0)))))

    # 1.0 and 1.0625 (2^16 + 2^12): the second is between 1.0 and 1.125, rounding by LFSR byte
    sums[1] = (1 << 16) + (1 << 12)
    for random, expected_code in ((0x00, 0x78), (0x7F, 0x78), (0x80, 0x79), (0xFF, 0x79)):
        lfsr = [lfsr_reset(l) for l in range(LANES)]
        lfsr[1] = random
        scale, codes, residuals, _ = requantize(sums, 127, None, lfsr)
        assert codes[1] == expected_code, (random, codes[1])
        expected_residual = 0x3D80 if expected_code == 0x78 else 0xBD80
        assert residuals[1] == expected_residual, hex(residuals[1])
        value, power = bf16_real(residuals[1])
        assert value * 2 ** power == (1 if expected_code == 0x78 else -1) * 2 ** -4

    # Residual feeds back: 1.0 + residual 0.0625 at the same be is 1.0625 again
    assert residual_value(0x3D80, 127) == (1 << 12, False)

    # Zero block steps every LFSR four times
    lfsr = [5] * LANES
    assert requantize([0] * ELEMENTS, 127, None, lfsr)[0] == 0
    assert lfsr == [lfsr_step(lfsr_step(lfsr_step(lfsr_step(5))))] * LANES

    # Clamp to 448 when the largest lane is 480 or more at the new scale
    sums = [0] * ELEMENTS
    sums[0] = 0x1F << 15
    lfsr = [0] * LANES
    scale, codes, residuals, _ = requantize(sums, 127, None, lfsr)
    assert codes[0] == 0x7E and scale == 122

    # Hash and its inverse
    for address in range(1024):
        assert global_address(slice_of(address), local_of(address)) == address

    # Flit layouts
    head, tail = mxfp8_flits(3, 0x155, 127, list(range(32)))
    assert head & 3 == 1 and (head >> 2) & 31 == 3 and (head >> 7) & 0x3FF == 0x155
    assert (head >> 24) & 0xFF == 127 and (head >> (32 + 8 * 19)) & 0xFF == 19
    assert (tail >> 32) & 0xFF == 20 and (tail >> 120) & 0xFF == 31 and tail >> 128 == 0
    flit = topk_flit(1, 2, [(5, 0x3F80), (31, 0xBF80)])
    assert (flit >> 17) & 15 == 2 and (flit >> (24 + 21)) & 0x1FFFFF == (31 << 16) | 0xBF80
    return True


if __name__ == "__main__":
    self_test()
    print("reference model self test passed")
