import argparse
import itertools
import math
import operator
from dataclasses import dataclass
from fractions import Fraction

# PACKET TYPES
CONFIG = 1
WEIGHTS = 2
DWPARAM = 3
FC1 = 4
FC2 = 5
LATE = 6
KNOWN_TYPES = (CONFIG, WEIGHTS, DWPARAM, FC1, FC2, LATE)

# DEPTHWISE ACTIVATION CODES
ACT_NONE = 0
ACT_RELU = 1
ACT_HSWISH = 2

# LIMITS
COLUMNS = 32
LANES = 16
BANK_PAIR_WORDS = 1024
PARAM_WORDS = 256
LINE_WORDS = 256
FRAME_BYTES = 32768
CYCLE_BUDGET = 68000
SEQ_MODULUS = 65536

# REVISIONS
# Revision 1.2 differs from release 1.1 in status_error alone.
RELEASE_1_1 = "1.1"
REVISION_1_2 = "1.2"
REVISIONS = (RELEASE_1_1, REVISION_1_2)


# ARITHMETIC

def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def clamp(value, low, high):
    return max(low, min(high, value))


def sat8(value):
    return clamp(value, -128, 127)


def sat32(value):
    return clamp(value, -(1 << 31), (1 << 31) - 1)


def rnd(shift):
    return 0 if shift == 0 else 1 << (shift - 1)


@dataclass(frozen=True)
class Param:
    bias: int
    mult: int
    shift: int


def requant(acc, param):
    total = sat32(acc + param.bias)
    return sat8((total * param.mult + rnd(param.shift)) >> param.shift)


def relu(q):
    return max(q, 0)


def hswish(q):
    return (q * clamp(q + 64, 0, 128)) >> 7


def hsigmoid(q):
    return clamp(q + 64, 0, 128)


def dw_activation(q, code):
    if code == ACT_RELU:
        return relu(q)
    if code == ACT_HSWISH:
        return hswish(q)
    return q


def gate_value(d, gate, zp_dw):
    return sat8(((((d - zp_dw) * gate) + 64) >> 7) + zp_dw)


def pool_average(total, pool_mult, pool_shift):
    return sat8((total * pool_mult + rnd(pool_shift)) >> pool_shift)


def dot(first, second):
    return sum(map(operator.mul, first, second))


def pointwise_sums(values, weights):
    return [dot(row, values) for row in weights]


def group_sizes(channels):
    return [min(COLUMNS, channels - COLUMNS * g) for g in range(ceil_div(channels, COLUMNS))]


# LAYER CONFIGURATION

@dataclass
class LayerConfig:
    height: int
    width: int
    cin: int
    cout: int
    cexp: int
    csq: int
    stride: int = 1
    residual: bool = False
    late_load: bool = False
    stage_se: bool = False
    dw_act: int = ACT_HSWISH
    strip_cols: int = 0
    dw_shift: int = 0
    pool_mult: int = 0
    pool_shift: int = 0
    zp_in: int = 0
    zp_exp: int = 0
    zp_dw: int = 0
    zp_out: int = 0
    exp_w_base: int = 0
    prj_w_base: int = 0
    exp_p_base: int = 0
    prj_p_base: int = 0
    se_base: int = 0

    @property
    def hout(self):
        return ceil_div(self.height, self.stride)

    @property
    def wout(self):
        return ceil_div(self.width, self.stride)

    @property
    def pin(self):
        return ceil_div(self.cin, 16)

    @property
    def pout(self):
        return ceil_div(self.cout, 16)

    @property
    def wd(self):
        return ceil_div(self.cexp, 16)

    @property
    def gexp(self):
        return ceil_div(self.cexp, COLUMNS)

    @property
    def gout(self):
        return ceil_div(self.cout, COLUMNS)

    @property
    def gsq(self):
        return ceil_div(self.csq, COLUMNS)

    @property
    def strips(self):
        return ceil_div(self.wout, self.strip_cols)

    def strip_columns(self, strip):
        oc0 = strip * self.strip_cols
        oc1 = min(self.wout, (strip + 1) * self.strip_cols) - 1
        ic0 = max(0, self.stride * oc0 - 1)
        ic1 = min(self.width - 1, self.stride * oc1 + 1)
        return oc0, oc1, ic0, ic1

    def exp_weight_words(self):
        return self.cin * self.gexp

    def prj_weight_words(self):
        return self.cexp * self.gout

    def exp_param_words(self):
        return ceil_div(self.cexp, 4)

    def prj_param_words(self):
        return ceil_div(self.cout, 4)

    def fc1_length(self):
        return sum(2 * self.cexp + ceil_div(n, 2) for n in group_sizes(self.csq))

    def fc2_length(self):
        return sum(2 * self.csq + ceil_div(n, 2) for n in group_sizes(self.cexp))

    def fc1_stage_words(self):
        return self.gsq * self.cexp + ceil_div(self.csq, 4)

    def fc2_stage_words(self):
        return self.gexp * self.csq + ceil_div(self.cexp, 4)

    def stage_words(self):
        return self.fc1_stage_words() + self.fc2_stage_words()


def config_check(cfg):
    """Number of the first configuration check that fails, or 0."""
    if not (1 <= cfg.cin <= 64 and 1 <= cfg.cout <= 64 and 1 <= cfg.cexp <= 256
            and 1 <= cfg.csq <= 64 and cfg.height >= 1 and cfg.width >= 1):
        return 1
    if cfg.hout * cfg.wout * cfg.cexp > FRAME_BYTES:
        return 2
    if cfg.residual and (cfg.stride != 1 or cfg.cin != cfg.cout):
        return 3
    line_columns = min(cfg.width, cfg.stride * (cfg.strip_cols - 1) + 3)
    if not 1 <= cfg.strip_cols <= cfg.wout or line_columns * cfg.wd > LINE_WORDS:
        return 4
    if cfg.dw_act == 3:
        return 5
    regions = [
        cfg.exp_w_base + cfg.exp_weight_words(),
        cfg.prj_w_base + cfg.prj_weight_words(),
        cfg.exp_p_base + cfg.exp_param_words(),
        cfg.prj_p_base + cfg.prj_param_words(),
    ]
    if cfg.stage_se:
        regions.append(cfg.se_base + cfg.stage_words())
    if max(regions) > BANK_PAIR_WORDS:
        return 6
    fit = (cfg.exp_weight_words() + cfg.prj_weight_words()
           + cfg.exp_param_words() + cfg.prj_param_words())
    if not cfg.late_load and fit > BANK_PAIR_WORDS:
        return 7
    return 0


# BEATS AND PACKETS

def pack_bytes(values):
    return int.from_bytes(bytes(value & 0xFF for value in values), "little")


def unpack_bytes(word, count=16, signed=True):
    raw = word.to_bytes(16, "little")[:count]
    return [byte - 256 if signed and byte > 127 else byte for byte in raw]


def field_bytes(value, count):
    return list((value & ((1 << (8 * count)) - 1)).to_bytes(count, "little"))


def encode_header(kind, seq, length, address=0):
    return kind | (seq & 0xFFFF) << 8 | (length & 0xFFFF) << 24 | (address & 0xFFFF) << 40


@dataclass
class Header:
    kind: int
    seq: int
    length: int
    address: int


def decode_header(word):
    return Header(word & 0xF, (word >> 8) & 0xFFFF, (word >> 24) & 0xFFFF, (word >> 40) & 0xFFFF)


def encode_config(cfg):
    flags = ((cfg.stride == 2) | cfg.residual << 1 | cfg.late_load << 2 | cfg.stage_se << 3 | cfg.dw_act << 4)
    first = ([cfg.height, cfg.width, cfg.cin, cfg.cout] + field_bytes(cfg.cexp, 2)
             + [cfg.csq, flags, cfg.strip_cols, cfg.dw_shift] + field_bytes(cfg.pool_mult, 2)
             + [cfg.pool_shift])
    second = ([cfg.zp_in, cfg.zp_exp, cfg.zp_dw, cfg.zp_out]
              + field_bytes(cfg.exp_w_base, 2) + field_bytes(cfg.prj_w_base, 2)
              + field_bytes(cfg.exp_p_base, 2) + field_bytes(cfg.prj_p_base, 2)
              + field_bytes(cfg.se_base, 2))
    return [pack_bytes(first), pack_bytes(second)]


def decode_config(beats):
    first = unpack_bytes(beats[0], signed=False)
    second = unpack_bytes(beats[1], signed=False)
    signed = unpack_bytes(beats[1], signed=True)
    flags = first[7]

    def base(index):
        return (second[index] | second[index + 1] << 8) & 0x3FF

    return LayerConfig(
        height=first[0], width=first[1], cin=first[2], cout=first[3],
        cexp=(first[4] | first[5] << 8) & 0x1FF, csq=first[6],
        stride=2 if flags & 1 else 1, residual=bool(flags & 2), late_load=bool(flags & 4),
        stage_se=bool(flags & 8), dw_act=(flags >> 4) & 3, strip_cols=first[8], dw_shift=first[9] & 63,
        pool_mult=first[10] | first[11] << 8, pool_shift=first[12] & 63,
        zp_in=signed[0], zp_exp=signed[1], zp_dw=signed[2], zp_out=signed[3],
        exp_w_base=base(4), prj_w_base=base(6), exp_p_base=base(8), prj_p_base=base(10),
        se_base=base(12))


def encode_param(param, reserved=0):
    return field_bytes(param.bias, 4) + field_bytes(param.mult, 2) + [param.shift & 0xFF, reserved & 0xFF]


def decode_param(raw):
    bias = int.from_bytes(bytes(raw[0:4]), "little", signed=True)
    return Param(bias, raw[4] | raw[5] << 8, raw[6] & 63)


def split_packets(beats):
    """Cut a list of (tlast, data) beats into packets of data words."""
    packets = []
    current = []
    for last, data in beats:
        current.append(data)
        if last:
            packets.append(current)
            current = []
    if current:
        packets.append(current)
    return packets


def length_error(header, payload, used, check_field):
    """A short or long packet, or a length field that differs from the used length."""
    return len(payload) != used or (check_field and header.length != used)


def frame_packet(words):
    return [(int(index == len(words) - 1), word) for index, word in enumerate(words)]


# LAYER WEIGHTS

@dataclass
class LayerWeights:
    expansion: list = None            # [cexp][cin]
    expansion_params: list = None     # [cexp]
    taps: list = None                 # [9][cexp]
    dw_bias: list = None              # [cexp]
    dw_mult: list = None              # [cexp]
    fc1: list = None                  # [csq][cexp]
    fc1_params: list = None           # [csq]
    fc2: list = None                  # [cexp][csq]
    fc2_params: list = None           # [cexp]
    projection: list = None           # [cout][cexp]
    projection_params: list = None    # [cout]


# LAYER COMPUTATION

def expand_pixel(cfg, weights, pixel):
    sums = pointwise_sums(pixel[:cfg.cin], weights.expansion)
    return [sat8(hswish(requant(acc, param)) + cfg.zp_exp)
            for acc, param in zip(sums, weights.expansion_params)]


def depthwise_sums(cfg, weights, expanded, ic0, row, column):
    sums = [0] * cfg.cexp
    padding = [cfg.zp_exp] * cfg.cexp
    for dy in range(3):
        for dx in range(3):
            in_row = cfg.stride * row - 1 + dy
            in_column = cfg.stride * column - 1 + dx
            inside = 0 <= in_row < cfg.height and 0 <= in_column < cfg.width
            values = expanded[in_row][in_column - ic0] if inside else padding
            taps = weights.taps[3 * dy + dx]
            sums = [acc + value * tap for acc, value, tap in zip(sums, values, taps)]
    return sums


def depthwise_pixel(cfg, weights, sums):
    return [sat8(dw_activation(requant(acc, Param(bias, mult, cfg.dw_shift)), cfg.dw_act) + cfg.zp_dw)
            for acc, bias, mult in zip(sums, weights.dw_bias, weights.dw_mult)]


def expand_depthwise(cfg, weights, strip_frames):
    """Depthwise output frame [hout][wout][cexp], strip by strip as the engine runs it."""
    output = [[None] * cfg.wout for _ in range(cfg.hout)]
    for strip, local in enumerate(strip_frames):
        oc0, oc1, ic0, _ = cfg.strip_columns(strip)
        expanded = [[expand_pixel(cfg, weights, pixel) for pixel in row] for row in local]
        for row in range(cfg.hout):
            for column in range(oc0, oc1 + 1):
                sums = depthwise_sums(cfg, weights, expanded, ic0, row, column)
                output[row][column] = depthwise_pixel(cfg, weights, sums)
    return output


def pool_sums(cfg, depthwise):
    totals = [0] * cfg.cexp
    for row in depthwise:
        for pixel in row:
            totals = [total + value for total, value in zip(totals, pixel)]
    return totals


def squeeze(cfg, weights, averages):
    sums = pointwise_sums(averages, weights.fc1)
    return [relu(requant(acc, param)) for acc, param in zip(sums, weights.fc1_params)]


def excite(cfg, weights, squeezed):
    sums = pointwise_sums(squeezed, weights.fc2)
    return [hsigmoid(requant(acc, param)) for acc, param in zip(sums, weights.fc2_params)]


def se_gates(cfg, weights, depthwise):
    averages = [pool_average(total, cfg.pool_mult, cfg.pool_shift) for total in pool_sums(cfg, depthwise)]
    return excite(cfg, weights, squeeze(cfg, weights, averages))


def project_pixel(cfg, weights, gated, residual_pixel):
    sums = pointwise_sums(gated, weights.projection)
    output = []
    for k, (acc, param) in enumerate(zip(sums, weights.projection_params)):
        residual = residual_pixel[k] - cfg.zp_in if cfg.residual else 0
        output.append(sat8(requant(acc, param) + cfg.zp_out + residual))
    return output


def project(cfg, weights, depthwise, gates, residual_frame):
    output = []
    for row in range(cfg.hout):
        out_row = []
        for column in range(cfg.wout):
            gated = [gate_value(d, g, cfg.zp_dw) for d, g in zip(depthwise[row][column], gates)]
            residual_pixel = residual_frame[row][column] if cfg.residual else None
            out_row.append(project_pixel(cfg, weights, gated, residual_pixel))
        output.append(out_row)
    return output


def strip_frames(cfg, frame):
    frames = []
    for strip in range(cfg.strips):
        _, _, ic0, ic1 = cfg.strip_columns(strip)
        frames.append([row[ic0:ic1 + 1] for row in frame])
    return frames


def compute_layer(cfg, weights, frame):
    """Output frame of a legal layer straight from its weights and input frame."""
    depthwise = expand_depthwise(cfg, weights, strip_frames(cfg, frame))
    gates = se_gates(cfg, weights, depthwise)
    return project(cfg, weights, depthwise, gates, frame)


# ACTIVATION STREAMS

def pixel_beats(pixel, beats, filler=None):
    padded = list(pixel) + [0] * (16 * beats - len(pixel))
    if filler is not None:
        padded = list(pixel) + filler[:16 * beats - len(pixel)]
    return [pack_bytes(padded[16 * b:16 * b + 16]) for b in range(beats)]


def frame_pass(pixels, beats, filler=None):
    words = [word for pixel in pixels for word in pixel_beats(pixel, beats, filler)]
    return frame_packet(words)


def act_in_stream(cfg, frame, filler=None):
    """Strip-ordered input pass, then the row-major residual pass when the residual is on."""
    pixels = []
    for strip in range(cfg.strips):
        _, _, ic0, ic1 = cfg.strip_columns(strip)
        for row in frame:
            pixels.extend(row[ic0:ic1 + 1])
    stream = frame_pass(pixels, cfg.pin, filler)
    if cfg.residual:
        stream += frame_pass([pixel for row in frame for pixel in row], cfg.pin, filler)
    return stream


def act_out_stream(cfg, output):
    return frame_pass([pixel for row in output for pixel in row], cfg.pout)


def rejected_frame(cfg):
    height = max(cfg.height, 1)
    width = max(cfg.width, 1)
    cout = min(max(cfg.cout, 1), 64)
    pixel = [cfg.zp_out] * cout
    pixels = [pixel] * (ceil_div(height, cfg.stride) * ceil_div(width, cfg.stride))
    return frame_pass(pixels, ceil_div(cout, 16))


# MEMORY IMAGES

def expansion_image(cfg, weights):
    """Pair-word address to 32 bytes for the expansion weights and parameters."""
    image = {}
    for g in range(cfg.gexp):
        for c in range(cfg.cin):
            word = [0] * 32
            for j in range(min(COLUMNS, cfg.cexp - COLUMNS * g)):
                word[j] = weights.expansion[COLUMNS * g + j][c]
            image[cfg.exp_w_base + g * cfg.cin + c] = word
    image.update(param_image(cfg.exp_p_base, weights.expansion_params))
    return image


def projection_image(cfg, weights):
    image = {}
    for g in range(cfg.gout):
        for j in range(cfg.cexp):
            word = [0] * 32
            for k in range(min(COLUMNS, cfg.cout - COLUMNS * g)):
                word[k] = weights.projection[COLUMNS * g + k][j]
            image[cfg.prj_w_base + g * cfg.cexp + j] = word
    image.update(param_image(cfg.prj_p_base, weights.projection_params))
    return image


def param_image(base, params):
    image = {}
    for index in range(ceil_div(len(params), 4)):
        word = []
        for channel in range(4 * index, 4 * index + 4):
            if channel < len(params):
                word += encode_param(params[channel])
            else:
                word += [0] * 8
        image[base + index] = word
    return image


def param_store_image(cfg, weights):
    image = []
    for q in range(cfg.wd):
        channels = range(16 * q, 16 * q + 16)
        for t in range(9):
            image.append([weights.taps[t][j] if j < cfg.cexp else 0 for j in channels])
        block = []
        for j in channels:
            if j < cfg.cexp:
                block += field_bytes(weights.dw_bias[j], 4) + field_bytes(weights.dw_mult[j], 2)
            else:
                block += [0] * 6
        image.extend(block[16 * n:16 * n + 16] for n in range(6))
    return image


def bank_payload(words):
    payload = []
    for word in words:
        payload.append(pack_bytes(word[:16]))
        payload.append(pack_bytes(word[16:]))
    return payload


def fc_payload(matrix, params, outputs, inputs):
    payload = []
    for g, count in enumerate(group_sizes(outputs)):
        for i in range(inputs):
            column = [matrix[COLUMNS * g + k][i] if k < count else 0 for k in range(COLUMNS)]
            payload += [pack_bytes(column[:16]), pack_bytes(column[16:])]
        for pair in range(ceil_div(count, 2)):
            raw = []
            for k in (2 * pair, 2 * pair + 1):
                raw += encode_param(params[COLUMNS * g + k]) if k < count else [0] * 8
            payload.append(pack_bytes(raw))
    return payload


def decode_fc(payload, outputs, inputs):
    matrix = [[0] * inputs for _ in range(outputs)]
    params = []
    position = 0
    for g, count in enumerate(group_sizes(outputs)):
        for i in range(inputs):
            column = unpack_bytes(payload[position]) + unpack_bytes(payload[position + 1])
            position += 2
            for k in range(count):
                matrix[COLUMNS * g + k][i] = column[k]
        for pair in range(ceil_div(count, 2)):
            raw = unpack_bytes(payload[position], signed=False)
            position += 1
            params.append(decode_param(raw[0:8]))
            if 2 * pair + 1 < count:
                params.append(decode_param(raw[8:16]))
    return matrix, params


# ENGINE

@dataclass
class LayerRecord:
    config: LayerConfig
    rejected: bool
    act_out_start: int
    status_error: int = 0


class Engine:
    """Decoder, memories and layer sequencing, packet by packet.

    status_trace lists each change of status_error with the NoC beat that caused
    it: the header for a decision, the beat that is dropped for a write past the
    end, and the last beat of a CONFIG for its clearing.
    """

    def __init__(self, revision=RELEASE_1_1):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.banks = [[0] * 32 for _ in range(BANK_PAIR_WORDS)]
        self.param_store = [[0] * 16 for _ in range(PARAM_WORDS)]
        self.state = "idle"
        self.config = None
        self.expected = None
        self.ahead = False
        self.status_error = 0
        self.status_trace = []
        self.records = []
        self.record_open = False
        self.act_out = []

    # PACKET INPUT

    def load(self, noc_beats):
        self.packets = split_packets(noc_beats)
        self.heads = list(itertools.accumulate([0] + [len(words) for words in self.packets[:-1]]))
        self.position = 0

    def next_packet(self):
        """Next packet whose sequence number is taken; stale packets are discarded."""
        while self.position < len(self.packets):
            words = self.packets[self.position]
            header = decode_header(words[0])
            distance = 0 if self.expected is None else (self.expected - header.seq) % SEQ_MODULUS
            if 1 <= distance < SEQ_MODULUS // 2:
                self.position += 1
                continue
            self.ahead = distance >= SEQ_MODULUS // 2
            return header, words[1:]
        return None, None

    def finish_packet(self, header):
        self.position += 1
        self.expected = (header.seq + 1) % SEQ_MODULUS

    def head_beat(self):
        if self.position < len(self.packets):
            return self.heads[self.position]
        return self.heads[-1] + len(self.packets[-1]) - 1 if self.packets else 0

    def payload_beat(self, n):
        """NoC beat of payload beat n of the current packet; a padded beat counts at tlast."""
        last = len(self.packets[self.position]) - 1
        return self.heads[self.position] + min(1 + n, last)

    # STATUS

    def set_status(self, value, beat):
        if value != self.status_error:
            assert not self.status_trace or beat >= self.status_trace[-1][0], "status events out of NoC order"
            self.status_error = value
            self.status_trace.append((beat, value))

    def flag_error(self, beat=None):
        self.set_status(1, self.head_beat() if beat is None else beat)

    def flag_gap(self):
        """A header ahead of the expected number is an error from revision 1.2."""
        if self.revision == REVISION_1_2 and self.ahead:
            self.flag_error()

    def flag_past_end(self, n):
        if self.revision == REVISION_1_2:
            self.flag_error(self.payload_beat(n))

    def used_payload(self, header, payload, used, check_field):
        if length_error(header, payload, used, check_field):
            self.flag_error()
        return (payload + [0] * used)[:used]

    # MEMORY WRITES

    def write_banks(self, address, payload):
        for n, beat in enumerate(payload):
            word = address + n // 2
            if word < BANK_PAIR_WORDS:
                half = 16 * (n % 2)
                self.banks[word][half:half + 16] = unpack_bytes(beat, signed=False)
            else:
                self.flag_past_end(n)

    def write_param_store(self, address, payload):
        for n, beat in enumerate(payload):
            if address + n < PARAM_WORDS:
                self.param_store[address + n] = unpack_bytes(beat, signed=False)
            else:
                self.flag_past_end(n)

    def write_staged(self, start, payload, inputs):
        """Stage an FC payload from pair-word start; returns the pair-word after it.

        Each group takes whole pair-words: when its beat count is odd, the odd half
        of its last pair-word is left as it was.
        """
        full = 2 * inputs + COLUMNS // 2
        word, half = start, 0
        group_left = min(len(payload), full)
        for n, beat in enumerate(payload):
            if word < BANK_PAIR_WORDS:
                self.banks[word][16 * half:16 * half + 16] = unpack_bytes(beat, signed=False)
            closes = half == 1 or group_left == 1
            group_left = min(len(payload) - n - 1, full) if group_left == 1 else group_left - 1
            word, half = (word + 1, 0) if closes else (word, 1)
        return word

    def read_staged(self, start, outputs, inputs):
        matrix = [[0] * inputs for _ in range(outputs)]
        params = []
        word = start
        for g, count in enumerate(group_sizes(outputs)):
            for i in range(inputs):
                for k in range(count):
                    matrix[COLUMNS * g + k][i] = self.bank_byte(word + i, k)
            params += [self.bank_param(word + inputs, k) for k in range(count)]
            word += inputs + ceil_div(count, 4)
        return matrix, params

    def bank_byte(self, address, byte):
        value = self.banks[address][byte]
        return value - 256 if value > 127 else value

    def bank_param(self, base, channel):
        start = 8 * (channel % 4)
        return decode_param(self.banks[base + channel // 4][start:start + 8])

    def read_expansion(self, cfg, weights):
        weights.expansion = [[self.bank_byte(cfg.exp_w_base + (j // COLUMNS) * cfg.cin + c, j % COLUMNS)
                              for c in range(cfg.cin)] for j in range(cfg.cexp)]
        weights.expansion_params = [self.bank_param(cfg.exp_p_base, j) for j in range(cfg.cexp)]
        weights.taps = [[0] * cfg.cexp for _ in range(9)]
        weights.dw_bias = []
        weights.dw_mult = []
        for q in range(cfg.wd):
            for t in range(9):
                word = self.param_store[15 * q + t]
                for i in range(16):
                    if 16 * q + i < cfg.cexp:
                        weights.taps[t][16 * q + i] = word[i] - 256 if word[i] > 127 else word[i]
            block = [byte for n in range(6) for byte in self.param_store[15 * q + 9 + n]]
            for i in range(min(16, cfg.cexp - 16 * q)):
                raw = bytes(block[6 * i:6 * i + 6])
                weights.dw_bias.append(int.from_bytes(raw[0:4], "little", signed=True))
                weights.dw_mult.append(int.from_bytes(raw[4:6], "little"))

    def read_projection(self, cfg, weights):
        weights.projection = [[self.bank_byte(cfg.prj_w_base + (k // COLUMNS) * cfg.cexp + j, k % COLUMNS)
                               for j in range(cfg.cexp)] for k in range(cfg.cout)]
        weights.projection_params = [self.bank_param(cfg.prj_p_base, k) for k in range(cfg.cout)]

    # ACTIVATION INPUT

    def take_act_in(self, count):
        beats = self.act_in[self.act_in_position:self.act_in_position + count]
        if len(beats) != count:
            raise ValueError("act_in stream ends inside a layer")
        self.act_in_position += count
        return [data for _, data in beats]

    def take_pixels(self, cfg, count):
        words = self.take_act_in(count * cfg.pin)
        pixels = []
        for index in range(count):
            raw = [byte for word in words[index * cfg.pin:(index + 1) * cfg.pin] for byte in unpack_bytes(word)]
            pixels.append(raw[:cfg.cin])
        return pixels

    def skip_act_in_pass(self):
        while True:
            if self.act_in_position >= len(self.act_in):
                raise ValueError("act_in stream ends inside a rejected layer")
            last, _ = self.act_in[self.act_in_position]
            self.act_in_position += 1
            if last:
                return

    # LAYERS

    def run(self, noc_beats, act_in_beats):
        self.load(noc_beats)
        self.act_in = act_in_beats
        self.act_in_position = 0
        while True:
            header, payload = self.next_packet()
            if header is None:
                break
            self.handle_packet(header, payload)
        self.close_record()
        return self.act_out, self.records

    def open_record(self, cfg, rejected):
        self.records.append(LayerRecord(cfg, rejected, len(self.act_out)))
        self.record_open = True

    def close_record(self):
        if self.record_open:
            self.records[-1].status_error = self.status_error
            self.record_open = False

    def handle_packet(self, header, payload):
        kind = header.kind
        if kind != CONFIG:
            self.flag_gap()
        if kind not in KNOWN_TYPES:
            self.flag_error()
        elif kind == CONFIG:
            self.apply_config(header, payload)
        elif self.state == "loading" and kind == WEIGHTS:
            self.write_banks(header.address, self.used_payload(header, payload, header.length, False))
        elif self.state == "loading" and kind == DWPARAM:
            self.write_param_store(header.address, self.used_payload(header, payload, header.length, False))
        elif self.state == "loading" and kind == FC1:
            self.run_layer(header, payload)
            return
        elif self.state != "rejected":
            self.flag_error()
        self.finish_packet(header)

    def apply_config(self, header, payload):
        """The flag ends as the CONFIG's own errors and its layer check give it."""
        self.close_record()
        self.flag_gap()
        own_error = (self.revision == REVISION_1_2 and self.ahead) or length_error(header, payload, 2, True)
        cfg = decode_config(self.used_payload(header, payload, 2, True))
        self.config = cfg
        rejected = bool(config_check(cfg))
        last_beat = self.heads[self.position] + len(self.packets[self.position]) - 1
        self.set_status(int(own_error or rejected), last_beat)
        if rejected:
            self.state = "rejected"
            self.open_record(cfg, True)
            self.skip_act_in_pass()
            if cfg.residual:
                self.skip_act_in_pass()
            self.act_out += rejected_frame(cfg)
        else:
            self.state = "loading"

    def se_packet(self, kind):
        """Payload of the next SE packet of this kind, or None when a CONFIG comes first."""
        while True:
            header, payload = self.next_packet()
            if header is None or header.kind == CONFIG:
                self.flag_error()
                return None, None
            self.flag_gap()
            if header.kind == kind:
                return header, payload
            self.flag_error()
            self.finish_packet(header)

    def run_layer(self, fc1_header, fc1_payload):
        cfg = self.config
        self.state = "running"
        self.open_record(cfg, False)
        weights = LayerWeights()
        self.read_expansion(cfg, weights)

        frames = []
        for strip in range(cfg.strips):
            _, _, ic0, ic1 = cfg.strip_columns(strip)
            local_width = ic1 - ic0 + 1
            pixels = self.take_pixels(cfg, cfg.height * local_width)
            frames.append([pixels[r * local_width:(r + 1) * local_width] for r in range(cfg.height)])
        depthwise = expand_depthwise(cfg, weights, frames)

        payload = self.used_payload(fc1_header, fc1_payload, cfg.fc1_length(), True)
        self.finish_packet(fc1_header)
        if cfg.stage_se:
            fc2_base = self.write_staged(cfg.se_base, payload, cfg.cexp)
            weights.fc1, weights.fc1_params = self.read_staged(cfg.se_base, cfg.csq, cfg.cexp)
        else:
            weights.fc1, weights.fc1_params = decode_fc(payload, cfg.csq, cfg.cexp)

        # A missing FC2 packet is supplied as zero beats, which are staged like any other.
        header, payload = self.se_packet(FC2)
        if header is None:
            payload = [0] * cfg.fc2_length()
        else:
            payload = self.used_payload(header, payload, cfg.fc2_length(), True)
            self.finish_packet(header)
        if cfg.stage_se:
            self.write_staged(fc2_base, payload, cfg.csq)
            weights.fc2, weights.fc2_params = self.read_staged(fc2_base, cfg.cexp, cfg.csq)
        else:
            weights.fc2, weights.fc2_params = decode_fc(payload, cfg.cexp, cfg.csq)
        gates = se_gates(cfg, weights, depthwise)

        if cfg.late_load and header is not None:
            header, payload = self.se_packet(LATE)
            if header is not None:
                self.write_banks(header.address, self.used_payload(header, payload, header.length, False))
                self.finish_packet(header)
        self.read_projection(cfg, weights)

        residual_frame = None
        if cfg.residual:
            pixels = self.take_pixels(cfg, cfg.height * cfg.width)
            residual_frame = [pixels[r * cfg.width:(r + 1) * cfg.width] for r in range(cfg.height)]
        output = project(cfg, weights, depthwise, gates, residual_frame)
        self.act_out += act_out_stream(cfg, output)
        self.state = "idle"


def run_engine(noc_beats, act_in_beats, revision=RELEASE_1_1):
    return Engine(revision).run(noc_beats, act_in_beats)


def status_before(trace, beat):
    """status_error once the decoder has handled every NoC beat before this one."""
    value = 0
    for at, changed in trace:
        if at >= beat:
            break
        value = changed
    return value


# CYCLE MODEL

NOC_PERIOD_NS = Fraction("1.25")  # noc_clk period, the same in every grade
PIXEL_READY = 2                  # last act_in beat to the first step of the pixel
SUM_LATENCY = 7                  # step issue to the first drained sum (bank read 3, distribution, multiply, accumulate)
REQUANT_LATENCY = 5              # two multiply stages, round and shift, activation, zero point
LINE_WRITE_LATENCY = 3           # word register, free macro cycle, write
DW_WORD_CYCLES = 15              # nine taps and six parameter words through the parameter store
DW_LATENCY = 14                  # last parameter read to the frame-buffer and pooling writes
POOL_READ_LATENCY = 5            # pooling read and the average multiply
FIFO_DEPTH = 8
FIFO_WRITE_LATENCY = 4           # NoC-side write to a beat the decoder can read
FIFO_FREE_LATENCY = 4            # decoder read to a free entry on the NoC side
GATE_LATENCY = 6                 # frame-buffer read and gate scaling ahead of the first projection step
OUTPUT_LATENCY = 2               # residual add and output packer
STAGE_OPEN_LATENCY = 4           # expansion done to the first staged beat read
STAGE_SEEN_LATENCY = 3           # staged beat read to the issue seeing its pair-word
HEADER_CYCLES = 2                # FC2 header read to its first payload beat
AVERAGE_LATENCY = 18             # depthwise done to the first staged FC1 step (phase start, settling, average)
SQUEEZE_LATENCY = 9              # FC1 done to the first staged FC2 step
STAGED_PARAM_LATENCY = 14        # staged group's last step to its first parameter at the drain
STAGED_GROUP_GAP = 2             # staged group's last step to the next group's first step

# GRADES
# Cycles that a grade adds to the latencies above. The 1,250 MHz grade splits
# the column products (sum), the lane products and the depthwise requantizer's
# scale and hard-swish products (depthwise), the scale and hard-swish products
# of the drain's requantizer (requant), the gate scaler's product (gate) and
# the pooled average's scale (average) over one more stage each. Its drain
# also pops parameter entries a cycle later, so the staged parameter fetch,
# which takes priority over the array, costs one more cycle a group.
GRADE_PERIOD_NS = {"released": Fraction("0.9375"), "fast": Fraction("0.8")}
GRADE_EXTRA_CYCLES = {
    "released": {},
    "fast": {"sum": 1, "depthwise": 3, "requant": 2, "gate": 1, "average": 1, "staged_group": 1},
}


@dataclass(frozen=True)
class CycleTiming:
    """Core clock period and pipeline latencies of one grade."""

    core_period_ns: Fraction = GRADE_PERIOD_NS["released"]
    grade: str = "released"

    def extra(self, name):
        return GRADE_EXTRA_CYCLES[self.grade].get(name, 0)

    @property
    def noc_cycle(self):
        """noc_clk period in core cycles."""
        return NOC_PERIOD_NS / self.core_period_ns

    @property
    def sum_latency(self):
        return SUM_LATENCY + self.extra("sum")

    @property
    def dw_latency(self):
        return DW_LATENCY + self.extra("depthwise")

    @property
    def requant_latency(self):
        return REQUANT_LATENCY + self.extra("requant")

    @property
    def gate_latency(self):
        return GATE_LATENCY + self.extra("gate")

    @property
    def average_latency(self):
        return AVERAGE_LATENCY + self.extra("average")

    @property
    def staged_group_gap(self):
        return STAGED_GROUP_GAP + self.extra("staged_group")


def grade_timing(grade, core_period_ns=None):
    period = GRADE_PERIOD_NS[grade] if core_period_ns is None else Fraction(str(core_period_ns))
    return CycleTiming(period, grade)


RELEASED = CycleTiming()


class PointwiseArray:
    """Step issue of the array: one step a cycle, and a group no shorter than the previous drain."""

    def __init__(self):
        self.next_free = 0
        self.drain_free = 0

    def run_group(self, earliest, inputs, channels, last_earliest=0):
        first = max(earliest, self.next_free)
        last = max(first + inputs - 1, self.drain_free, last_earliest)
        self.next_free = last + 1
        self.drain_free = last + channels
        return last


def drain_done(last_step, channels, timing):
    return last_step + timing.sum_latency + channels - 1 + timing.requant_latency


def expansion_depthwise_cycles(cfg, array, timing):
    """Times of the last expansion step, its last line-buffer write and the last depthwise write."""
    beat_free = 0
    slot_free = [0, 0]
    dw_free = 0
    strip_gate = 0
    last_step = 0
    dw_words = cfg.wd * DW_WORD_CYCLES
    for strip in range(cfg.strips):
        oc0, oc1, ic0, ic1 = cfg.strip_columns(strip)
        written = {}
        row_end = {}
        dw_pixels = [(r, c) for r in range(cfg.hout) for c in range(oc0, oc1 + 1)]
        dw_next = 0

        def schedule_depthwise(until_row):
            nonlocal dw_next, dw_free
            while dw_next < len(dw_pixels) and dw_pixels[dw_next][0] < until_row:
                r, c = dw_pixels[dw_next]
                needed = (min(cfg.height - 1, cfg.stride * r + 1), min(ic1, cfg.stride * c + 1))
                start = max(dw_free, strip_gate, written[needed] + 1)
                dw_free = start + dw_words
                row_end[r] = dw_free
                dw_next += 1

        for row in range(cfg.height):
            rows_held = 0 if row <= 3 else ceil_div(row - 2, cfg.stride)
            schedule_depthwise(rows_held)
            row_gate = row_end[rows_held - 1] if rows_held else strip_gate
            for column in range(ic0, ic1 + 1):
                for beat in range(cfg.pin):
                    beat_free = max(beat_free, slot_free[0]) + 1
                ready = beat_free - 1 + PIXEL_READY
                earliest = max(ready, row_gate)
                for g, channels in enumerate(group_sizes(cfg.cexp)):
                    last_step = array.run_group(earliest, cfg.cin, channels)
                slot_free = [slot_free[1], last_step + 1]
                written[(row, column)] = drain_done(last_step, channels, timing) + LINE_WRITE_LATENCY
        schedule_depthwise(cfg.hout)
        strip_gate = dw_free
    return last_step, written[(cfg.height - 1, ic1)], dw_free + timing.dw_latency


class NocFifo:
    """Ingress FIFO that starts full and refills at the NoC rate."""

    def __init__(self, start, timing):
        self.start = start
        self.noc_cycle = timing.noc_cycle
        self.writes = []
        self.reads = []

    def read(self, earliest):
        n = len(self.reads)
        if n < FIFO_DEPTH:
            visible = self.start
        else:
            write = self.reads[n - FIFO_DEPTH] + FIFO_FREE_LATENCY
            if self.writes:
                write = max(write, self.writes[-1] + self.noc_cycle)
            self.writes.append(write)
            visible = math.ceil(write + FIFO_WRITE_LATENCY)
        previous = self.reads[-1] + 1 if self.reads else self.start
        time = max(visible, earliest, previous)
        self.reads.append(time)
        return time


def fc_cycles(fifo, array, inputs, outputs, earliest, timing):
    """One FC packet through the array at two beats a step; returns its last drain."""
    done = earliest
    for channels in group_sizes(outputs):
        first_step = None
        beat = earliest
        for step in range(inputs):
            fifo.read(beat)
            beat = fifo.read(beat)
            if first_step is None:
                first_step = beat + 1
        last_step = array.run_group(first_step, inputs, channels, beat + 1)
        param_read = last_step
        for pair in range(ceil_div(channels, 2)):
            param_read = fifo.read(last_step + timing.sum_latency + 2 * pair - 1)
        done = max(drain_done(last_step, channels, timing), param_read + 1 + timing.requant_latency)
        earliest = last_step + 1
    return done


def staging_cycles(cfg, start, timing):
    """Times at which each staged group of FC1 and of FC2 becomes visible to the array."""
    fifo = NocFifo(start, timing)
    visible = []
    beat = start
    for packet, (inputs, outputs) in enumerate(((cfg.cexp, cfg.csq), (cfg.csq, cfg.cexp))):
        if packet:
            beat = fifo.read(beat + 1) + HEADER_CYCLES
        for channels in group_sizes(outputs):
            for _ in range(2 * inputs + ceil_div(channels, 2)):
                beat = fifo.read(beat)
            visible.append(beat + STAGE_SEEN_LATENCY)
    return visible[:cfg.gsq], visible[cfg.gsq:]


def staged_fc_cycles(array, inputs, outputs, earliest, visible, timing):
    """One staged FC layer through the array at one step a cycle; returns its last drain.

    A group starts once all of its pair-words are staged, one cycle after the previous
    group, and its parameters are fetched after its last step.
    """
    done = earliest
    for channels, staged in zip(group_sizes(outputs), visible):
        last_step = array.run_group(max(earliest, staged), inputs, channels)
        params = last_step + STAGED_PARAM_LATENCY
        done = max(drain_done(last_step, channels, timing), params + channels + timing.requant_latency)
        earliest = last_step + timing.staged_group_gap
    return done


def projection_cycles(cfg, array, start, timing):
    """Time of the last act_out beat; act_in residual beats arrive at full rate."""
    beat_free = start
    slot_free = [start, start]
    earliest = start + timing.gate_latency
    last_beat = start
    for pixel in range(cfg.hout * cfg.wout):
        residual_ready = 0
        if cfg.residual:
            for beat in range(cfg.pin):
                beat_free = max(beat_free, slot_free[0]) + 1
            residual_ready = beat_free - 1 + PIXEL_READY
        for g, channels in enumerate(group_sizes(cfg.cout)):
            last_step = array.run_group(earliest, cfg.cexp, channels, residual_ready)
            for first in range(0, channels, 16):
                last_channel = min(channels, first + 16) - 1
                last_beat = last_step + timing.sum_latency + last_channel + timing.requant_latency + OUTPUT_LATENCY
        slot_free = [slot_free[1], drain_done(last_step, channels, timing)]
    return last_step, last_beat


def layer_cycles(cfg, late_beats=0, timing=RELEASED):
    """Phase lengths of one legal layer, with cycle 0 at the first act_in transfer.

    On the benchmark the depthwise tail is 16 pixels of 150 cycles, 2,400 rather than
    the 1,320 to 2,250 of the throughput budget, because every 16-channel word costs 15
    parameter-store reads. Streamed, the SE phase also carries 100 parameter beats
    beside the 1,040 weight beats and waits for the 80 pooling reads of the averages.
    Staged, the NoC fills the banks during the depthwise tail, and the SE phase runs
    at one step a cycle.
    """
    array = PointwiseArray()
    expansion_end, expansion_written, depthwise_done = expansion_depthwise_cycles(cfg, array, timing)

    se_start = depthwise_done + 1
    array = PointwiseArray()
    if cfg.stage_se:
        fc1_visible, fc2_visible = staging_cycles(cfg, expansion_written + STAGE_OPEN_LATENCY, timing)
        fc1_done = staged_fc_cycles(array, cfg.cexp, cfg.csq, se_start + timing.average_latency, fc1_visible, timing)
        fc2_done = staged_fc_cycles(array, cfg.csq, cfg.cexp, fc1_done + SQUEEZE_LATENCY, fc2_visible, timing)
        fifo = NocFifo(fc2_done, timing)
    else:
        averages_done = se_start + ceil_div(cfg.cexp, 2) + POOL_READ_LATENCY
        fifo = NocFifo(se_start, timing)
        fc1_done = fc_cycles(fifo, array, cfg.cexp, cfg.csq, averages_done, timing)
        fifo.read(se_start)
        fc2_done = fc_cycles(fifo, array, cfg.csq, cfg.cexp, fc1_done + 1, timing) + 1
    se_done = fc2_done
    if cfg.late_load:
        fifo.read(fc2_done)
        for beat in range(late_beats):
            se_done = fifo.read(fc2_done) + 2

    projection_start = se_done + 1
    projection_end, last_beat = projection_cycles(cfg, PointwiseArray(), projection_start, timing)
    return {
        "expansion": expansion_end + 1,
        "depthwise tail": depthwise_done - expansion_end - 1,
        "squeeze-excitation": projection_start - depthwise_done,
        "projection": projection_end + 1 - projection_start,
        "drain": last_beat - projection_end,
        "total": last_beat + 1,
    }


def benchmark_config():
    return LayerConfig(height=14, width=14, cin=32, cout=32, cexp=160, csq=40, stride=1,
                       residual=True, stage_se=True, dw_act=ACT_HSWISH, strip_cols=14,
                       exp_p_base=160, prj_w_base=200, prj_p_base=360, se_base=368)


def main():
    parser = argparse.ArgumentParser(description="Cycle count of the benchmark layer.")
    parser.add_argument("--grade", choices=sorted(GRADE_PERIOD_NS), default="released",
                        help="pipeline of the released RTL or of the 1,250 MHz grade")
    parser.add_argument("--period", type=str, default=None, metavar="NS",
                        help="core_clk period in ns (default: the grade's own)")
    options = parser.parse_args()
    timing = grade_timing(options.grade, options.period)

    print(f"grade {options.grade}, core_clk {float(timing.core_period_ns):g} ns, "
          f"noc_clk {float(timing.noc_cycle):.4f} core cycles")
    phases = layer_cycles(benchmark_config(), timing=timing)
    for name, cycles in phases.items():
        print(f"{name:20s} {cycles:7d}")
    margin = CYCLE_BUDGET - phases["total"]
    print(f"{'margin':20s} {margin:7d}  ({100 * margin / CYCLE_BUDGET:.2f}% of {CYCLE_BUDGET})")


if __name__ == "__main__":
    main()
