"""Cycle-accurate model of one RXEQ lane tile (rxeq_tile)."""

# Register addresses
ADAPT = 0x00
STEP = 0x01
FFE = 0x02
DFE = 0x03
PHASE_CTRL = 0x04
PHASE = 0x05
INFO = 0x06
TAP_POS = 0x10
TAP_WT = 0x18

SYMBOLS = 32
FULL = (1 << SYMBOLS) - 1
MASK_192 = (1 << 192) - 1

STEP_MASK = 0x7777
PHASE_CTRL_MASK = 0x3F0F77
L_RESET = 64

# ADAPT bits
EN_CPRE = 0
EN_CPOST = 1
EN_H1 = 2
EN_L = 3
EN_FLOAT = 4
EN_PHASE = 10


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def unpack_word(word):
    """Split a 192-bit ADC word into its 32 signed samples, sample 0 first."""
    return [signed(word >> (6 * s), 6) for s in range(SYMBOLS)]


def pack_word(samples):
    """Pack 32 signed 6-bit samples (sample 0 at bits 5..0) into a 192-bit word."""
    if len(samples) != SYMBOLS:
        raise ValueError("a word holds 32 samples")
    word = 0
    for s, sample in enumerate(samples):
        if not -32 <= sample <= 31:
            raise ValueError(f"sample {sample} does not fit 6 bits")
        word |= (sample & 63) << (6 * s)
    return word


def float_sum_width(float_taps):
    """Width VW of the floating-tap sum, from the bound 190 + 64 (T + 1)."""
    return 10 if float_taps <= 4 else 11


# Lookup tables
_SHIFTS = tuple(6 * s for s in range(SYMBOLS))
_SIGN6 = tuple(v - 64 if v >= 32 else v for v in range(64))

# Sign bits of eight samples at a time: bit 5 of each 6-bit field
_SIGN_FIELDS = sum(1 << (6 * s + 5) for s in range(8))
_SIGN_GATHER = {sum(1 << (6 * s + 5) for s in range(8) if pattern >> s & 1): pattern
                for pattern in range(256)}

# Spread bit i of a byte to bit 8i, pre-shifted by byte position and tap index
_SPREAD = [[[sum(1 << (8 * i + 64 * position + k) for i in range(8) if b >> i & 1)
             for b in range(256)]
            for position in range(4)]
           for k in range(6)]

# sat(x, 9) over every tap-1 sum, indexed by x + _SAT_OFFSET
_SAT_OFFSET = 1024
_SAT9 = tuple(saturate(x - _SAT_OFFSET, 9) for x in range(2 * _SAT_OFFSET))


def _positive_mask(adc):
    """Bit s is set when sample s is zero or positive."""
    negative = 0
    for chunk in range(4):
        negative |= _SIGN_GATHER[(adc >> (48 * chunk)) & _SIGN_FIELDS] << (8 * chunk)
    return ~negative & FULL


class _Word:
    __slots__ = ("x", "sx", "u", "uk", "q", "qk", "sel", "selk", "v", "vk",
                 "zp", "zm", "zk", "h1", "h1k", "z", "zsk", "d", "dk", "e", "ek",
                 "sums", "sumk")


class TileModel:
    """One lane tile, advanced one clk_dsp edge at a time.

    Word t is the ADC word captured at the t-th call of edge(), counting from 0.
    Values that the model cannot know are carried as 0 with a cleared known flag.
    """

    def __init__(self, float_taps=2, trace=False):
        if not 2 <= float_taps <= 6:
            raise ValueError("float_taps must be 2 to 6")
        self.float_taps = float_taps
        self.vw = float_sum_width(float_taps)
        self.adapt_mask = 0xF | (((1 << float_taps) - 1) << EN_FLOAT) | (1 << EN_PHASE)
        self.trace = trace
        self.time = 0
        self.words = {}
        self._tables = {}

        # decision history, newest word at bits 287..256
        self.hist = 0
        self.hist_k = 0

        # register bank and integrators, unknown until a reset
        taps = float_taps
        self.adapt = 0
        self.adapt_k = False
        self.step = 0
        self.step_k = False
        self.phase_ctrl = 0
        self.phase_ctrl_k = False
        self.i_cpre = 0
        self.i_cpre_k = False
        self.i_cpost = 0
        self.i_cpost_k = False
        self.i_h1 = 0
        self.i_h1_k = False
        self.i_level = 0
        self.i_level_k = False
        self.i_f = [0] * taps
        self.i_f_k = [False] * taps
        self.q = [0] * taps
        self.q_k = [False] * taps
        self.pi_a = 0
        self.pi_i = 0
        self.pi_k = False

        # request register
        self.pending = None
        self.pending_k = False

        # output registers
        self.dec = 0
        self.dec_k = False
        self.snp = 0
        self.snp_k = False
        self.pi_code = 0
        self.pi_code_k = False
        self.ack = 0
        self.rdata = 0
        self.reg_k = False

    # Taps as the datapath sees them
    @property
    def c_pre(self):
        return self.i_cpre >> 12

    @property
    def c_post(self):
        return self.i_cpost >> 12

    @property
    def h1(self):
        return self.i_h1 >> 11

    @property
    def level(self):
        return self.i_level >> 10

    @property
    def f(self):
        return [value >> 11 for value in self.i_f]

    def outputs(self):
        return {
            "dec": self.dec,
            "pi": self.pi_code,
            "ack": self.ack,
            "rdata": self.rdata,
            "snp": self.snp,
            "dec_known": self.dec_k,
            "pi_known": self.pi_code_k,
            "snp_known": self.snp_k,
            "reg_known": self.reg_k,
        }

    def _tap_table(self, weights):
        table = self._tables.get(weights)
        if table is None:
            if len(self._tables) > 4096:
                self._tables.clear()
            table = []
            for pattern in range(1 << len(weights)):
                total = 0
                for k, weight in enumerate(weights):
                    total += -weight if pattern >> k & 1 else weight
                table.append(total)
            self._tables[weights] = table
        return table

    def read_register(self, addr):
        """Register value and its known flag, as a read would return it now."""
        taps = self.float_taps
        if addr == ADAPT:
            return self.adapt, self.adapt_k
        if addr == STEP:
            return self.step, self.step_k
        if addr == FFE:
            value = ((self.i_cpre >> 12) & 0x3F) | (((self.i_cpost >> 12) & 0x3F) << 8)
            return value, self.i_cpre_k and self.i_cpost_k
        if addr == DFE:
            value = ((self.i_h1 >> 11) & 0x7F) | (((self.i_level >> 10) & 0xFF) << 8)
            return value, self.i_h1_k and self.i_level_k
        if addr == PHASE_CTRL:
            return self.phase_ctrl, self.phase_ctrl_k
        if addr == PHASE:
            return (self.pi_a >> 16) & 0xFF, self.pi_k
        if addr == INFO:
            return taps, True
        if TAP_POS <= addr < TAP_POS + taps:
            k = addr - TAP_POS
            return self.q[k], self.q_k[k]
        if TAP_WT <= addr < TAP_WT + taps:
            k = addr - TAP_WT
            return (self.i_f[k] >> 11) & 0x7F, self.i_f_k[k]
        return 0, True

    def _write_register(self, addr, data):
        taps = self.float_taps
        if addr == ADAPT:
            self.adapt = data & self.adapt_mask
            self.adapt_k = True
        elif addr == STEP:
            self.step = data & STEP_MASK
            self.step_k = True
        elif addr == FFE:
            self.i_cpre = signed(data, 6) << 12
            self.i_cpost = signed(data >> 8, 6) << 12
            self.i_cpre_k = self.i_cpost_k = True
        elif addr == DFE:
            self.i_h1 = signed(data, 7) << 11
            self.i_level = signed(data >> 8, 8) << 10
            self.i_h1_k = self.i_level_k = True
        elif addr == PHASE_CTRL:
            self.phase_ctrl = data & PHASE_CTRL_MASK
            self.phase_ctrl_k = True
        elif addr == PHASE:
            self.pi_a = (data & 0xFF) << 16
            self.pi_i = 0
            self.pi_k = True
        elif TAP_POS <= addr < TAP_POS + taps:
            k = addr - TAP_POS
            self.q[k] = data & 0xFF
            self.q_k[k] = True
            self.i_f[k] = 0
            self.i_f_k[k] = True
        elif TAP_WT <= addr < TAP_WT + taps:
            k = addr - TAP_WT
            self.i_f[k] = signed(data, 7) << 11
            self.i_f_k[k] = True

    def _reset(self):
        taps = self.float_taps
        self.adapt = self.step = self.phase_ctrl = 0
        self.i_cpre = self.i_cpost = self.i_h1 = 0
        self.i_level = L_RESET << 10
        self.i_f = [0] * taps
        self.q = [0] * taps
        self.pi_a = self.pi_i = 0
        self.adapt_k = self.step_k = self.phase_ctrl_k = True
        self.i_cpre_k = self.i_cpost_k = self.i_h1_k = self.i_level_k = True
        self.i_f_k = [True] * taps
        self.q_k = [True] * taps
        self.pi_k = True
        self.pi_code = 0
        self.pi_code_k = True
        self.ack = 0
        self.rdata = 0
        self.reg_k = True
        self.pending = None
        self.pending_k = True

    def _forget_bank(self):
        taps = self.float_taps
        self.adapt_k = self.step_k = self.phase_ctrl_k = False
        self.i_cpre_k = self.i_cpost_k = self.i_h1_k = self.i_level_k = False
        self.i_f_k = [False] * taps
        self.q_k = [False] * taps
        self.pi_k = False

    def edge(self, rst_n=1, adc=0, req=0, we=0, addr=0, wdata=0):
        """One rising edge of clk_dsp, with these pin values held in the cycle before it."""
        t = self.time
        words = self.words
        taps = self.float_taps

        # IN: capture word t
        adc &= MASK_192
        word = _Word()
        word.x = [_SIGN6[(adc >> shift) & 63] for shift in _SHIFTS]
        word.sx = _positive_mask(adc)
        words[t] = word

        # FFE-A: u of word t-2
        word = words.get(t - 2)
        if word is not None:
            older = words.get(t - 3)
            samples = word.x
            pre = self.i_cpre >> 12
            post = self.i_cpost >> 12
            after = samples[1:]
            after.append(words[t - 1].x[0])
            before = [older.x[31] if older is not None else 0]
            before.extend(samples[:31])
            if pre or post:
                word.u = [2 * a + ((pre * b + post * c) >> 4)
                          for a, b, c in zip(samples, after, before)]
            else:
                word.u = [2 * a for a in samples]
            known = FULL if self.i_cpre_k and self.i_cpost_k else 0
            if older is None and post != 0:
                known &= FULL - 1
            word.uk = known

        # PRESEL: q of word t-3
        word = words.get(t - 3)
        if word is not None:
            word.q = tuple(self.q)
            word.qk = tuple(self.q_k)

        # FLT: floating taps of word t-4, newest decisions from word t-7
        word = words.get(t - 4)
        if word is not None:
            hist = self.hist
            hist_k = self.hist_k
            selected = [(hist >> (256 - q)) & FULL for q in word.q]
            selected_k = [(hist_k >> (256 - q)) & FULL if qk else 0
                          for q, qk in zip(word.q, word.qk)]
            word.sel = selected
            word.selk = selected_k
            weights = tuple(value >> 11 for value in self.i_f)
            known = word.uk
            for k in range(taps):
                if not self.i_f_k[k]:
                    known = 0
                elif weights[k]:
                    known &= selected_k[k]
            word.vk = known
            if any(weights):
                table = self._tap_table(weights)
                combined = 0
                for k in range(taps):
                    spread = _SPREAD[k]
                    mask = selected[k]
                    combined |= (spread[0][mask & 255] | spread[1][(mask >> 8) & 255]
                                 | spread[2][(mask >> 16) & 255] | spread[3][mask >> 24])
                patterns = combined.to_bytes(32, "little")
                word.v = [a + table[p] for a, p in zip(word.u, patterns)]
            else:
                word.v = word.u

        # SPEC: both tap-1 sums of word t-5
        word = words.get(t - 5)
        if word is not None:
            h1 = self.i_h1 >> 11
            plus = _SAT_OFFSET - h1
            minus = _SAT_OFFSET + h1
            word.zp = [_SAT9[a + plus] for a in word.v]
            word.zm = [_SAT9[a + minus] for a in word.v] if h1 else word.zp
            word.h1 = h1
            word.h1k = self.i_h1_k
            word.zk = word.vk if self.i_h1_k else 0

        # RES: decisions of word t-6, resolved by the last decision of word t-7
        word = words.get(t - 6)
        resolved = 0
        resolved_k = 0
        if word is not None:
            previous = words.get(t - 7)
            if previous is not None:
                carry = previous.d >> 31
                carry_k = previous.dk >> 31
            else:
                carry = 0
                carry_k = 0
            zp = word.zp
            zm = word.zm
            if zp is zm:
                chosen = zp
                for s in range(SYMBOLS):
                    if zp[s] >= 0:
                        resolved |= 1 << s
            else:
                chosen = [0] * SYMBOLS
                d = carry
                for s in range(SYMBOLS):
                    z = zp[s] if d else zm[s]
                    chosen[s] = z
                    d = z >= 0
                    if d:
                        resolved |= 1 << s
            word.z = chosen
            # Known bits: both slicers agreeing settle a decision whose carry is unknown,
            # but the chosen sum, and so the error bit, still needs the carry.
            zk = word.zk
            if word.h1 == 0:
                resolved_k = chosen_k = zk
            elif zk == FULL and carry_k:
                resolved_k = chosen_k = FULL
            else:
                resolved_k = chosen_k = 0
                known = carry_k
                for s in range(SYMBOLS):
                    if zk >> s & 1:
                        if known:
                            chosen_k |= 1 << s
                        known = known or (zp[s] >= 0) == (zm[s] >= 0)
                    else:
                        known = False
                    if known:
                        resolved_k |= 1 << s
            word.d = resolved
            word.dk = resolved_k
            word.zsk = chosen_k
        self.hist = (self.hist >> 32) | (resolved << 256)
        self.hist_k = (self.hist_k >> 32) | (resolved_k << 256)

        # ERR: error bits of word t-7
        word = words.get(t - 7)
        snoop = 0
        snoop_k = False
        if word is not None:
            level = self.i_level >> 10
            errors = 0
            decisions_w = word.d
            for s, z in enumerate(word.z):
                if decisions_w >> s & 1:
                    if z - level >= 0:
                        errors |= 1 << s
                elif z + level >= 0:
                    errors |= 1 << s
            word.e = errors
            word.ek = word.zsk if self.i_level_k else 0
            snoop = (errors << 32) | decisions_w
            snoop_k = word.dk == FULL and word.ek == FULL

        # SUM: sign-product sums of word t-8
        word = words.get(t - 8)
        if word is not None:
            older = words.get(t - 9)
            newer = words[t - 7]
            errors = word.e
            errors_k = word.ek
            decisions_w = word.d
            decisions_k = word.dk
            positive = word.sx
            if older is not None:
                last_e = older.e >> 31
                last_ek = older.ek >> 31
                last_d = older.d >> 31
                last_dk = older.dk >> 31
                last_sx = older.sx >> 31
                last_sxk = 1
            else:
                last_e = last_ek = last_d = last_dk = last_sx = last_sxk = 0
            d_before = ((decisions_w << 1) | last_d) & FULL
            d_before_k = ((decisions_k << 1) | last_dk) & FULL
            e_before = ((errors << 1) | last_e) & FULL
            e_before_k = ((errors_k << 1) | last_ek) & FULL
            sx_after = (positive >> 1) | ((newer.sx & 1) << 31)
            sx_before = ((positive << 1) | last_sx) & FULL
            sx_before_k = (FULL - 1) | last_sxk

            sums = [
                2 * (errors ^ sx_after).bit_count() - 32,
                2 * (errors ^ sx_before).bit_count() - 32,
                32 - 2 * (errors ^ d_before).bit_count(),
                32 - 2 * (errors ^ decisions_w).bit_count(),
            ]
            known = [
                errors_k == FULL,
                errors_k & sx_before_k == FULL,
                errors_k & d_before_k == FULL,
                errors_k & decisions_k == FULL,
            ]
            for k in range(taps):
                sums.append(32 - 2 * (errors ^ word.sel[k]).bit_count())
                known.append(errors_k & word.selk[k] == FULL)
            sums.append(2 * (e_before ^ decisions_w).bit_count()
                        - 2 * (errors ^ d_before).bit_count())
            known.append(errors_k & decisions_k & d_before_k & e_before_k == FULL)
            word.sums = sums
            word.sumk = known

        # Read data as the bank stands before this edge
        access = self.pending if rst_n else None
        request_k = self.pending_k
        read_value = 0
        read_k = True
        if access is not None and not access[0]:
            read_value, read_k = self.read_register(access[1])

        # PI: the code register follows the old accumulator
        pi_code = (self.pi_a >> 16) & 0xFF
        pi_code_k = self.pi_k

        # INT: integrators and phase filter, from word t-9
        word = words.get(t - 9)
        self._integrate(word)

        # Access: a write wins over this edge's update. Before the first reset the
        # request register is unknown and might have written any register.
        if not request_k:
            self._forget_bank()
        elif access is not None and access[0]:
            self._write_register(access[1], access[2])

        # Output registers
        self.dec = resolved
        self.dec_k = resolved_k == FULL
        self.snp = snoop
        self.snp_k = snoop_k
        self.pi_code = pi_code
        self.pi_code_k = pi_code_k
        self.ack = 1 if access is not None else 0
        self.rdata = read_value
        self.reg_k = request_k and read_k

        # Request register
        if rst_n and req:
            self.pending = (1 if we else 0, addr & 0xFF, wdata & FULL)
        else:
            self.pending = None

        # Reset wins over every update and access
        if not rst_n:
            self._reset()

        if not self.trace:
            words.pop(t - 9, None)
        self.time = t + 1

    def _integrate(self, word):
        adapt = self.adapt
        if not self.adapt_k:
            self._forget_bank_integrators()
            return
        if not adapt:
            return
        if word is None:
            sums = None
            known = None
        else:
            sums = word.sums
            known = word.sumk
        taps = self.float_taps
        step = self.step
        step_k = self.step_k
        ffe_step = step & 7
        h1_step = (step >> 4) & 7
        float_step = (step >> 8) & 7
        level_step = (step >> 12) & 7
        c_pre = self.i_cpre >> 12
        c_pre_k = self.i_cpre_k

        def update(index, integrator, integrator_k, shift):
            if not (integrator_k and step_k and sums is not None and known[index]):
                return integrator, False
            return saturate(integrator + (sums[index] << shift), 18), True

        if adapt >> EN_CPRE & 1:
            self.i_cpre, self.i_cpre_k = update(0, self.i_cpre, self.i_cpre_k, ffe_step)
        if adapt >> EN_CPOST & 1:
            self.i_cpost, self.i_cpost_k = update(1, self.i_cpost, self.i_cpost_k, ffe_step)
        if adapt >> EN_H1 & 1:
            self.i_h1, self.i_h1_k = update(2, self.i_h1, self.i_h1_k, h1_step)
        if adapt >> EN_L & 1:
            self.i_level, self.i_level_k = update(3, self.i_level, self.i_level_k, level_step)
        for k in range(taps):
            if adapt >> (EN_FLOAT + k) & 1:
                self.i_f[k], self.i_f_k[k] = update(4 + k, self.i_f[k], self.i_f_k[k],
                                                    float_step)

        if adapt >> EN_PHASE & 1:
            index = 4 + taps
            if not (self.pi_k and self.phase_ctrl_k and c_pre_k
                    and sums is not None and known[index]):
                self.pi_k = False
                return
            control = self.phase_ctrl
            kp = control & 7
            ki = (control >> 4) & 7
            gain = signed(control >> 8, 4)
            target = signed(control >> 16, 6)
            error = sums[index] + gain * (c_pre - target)
            integral = self.pi_i
            self.pi_i = saturate(integral + (error << ki), 20)
            self.pi_a = (self.pi_a + (error << kp) + (integral >> 8)) & 0xFFFFFF

    def _forget_bank_integrators(self):
        taps = self.float_taps
        self.i_cpre_k = self.i_cpost_k = self.i_h1_k = self.i_level_k = False
        self.i_f_k = [False] * taps
        self.pi_k = False
