"""Symbol-by-symbol lane tile, written straight from the formulas, to check TileModel's bit tricks."""

from rxeq.tile import (ADAPT, STEP, FFE, DFE, PHASE_CTRL, PHASE, INFO, TAP_POS, TAP_WT,
                       saturate, signed, unpack_word)


def sign(bit):
    return 1 if bit else -1


class PlainTile:

    def __init__(self, float_taps):
        self.taps = float_taps
        self.time = 0
        self.x = {}
        self.u = {}
        self.v = {}
        self.zp = {}
        self.zm = {}
        self.d = {}
        self.e = {}
        self.picked = {}
        self.word_q = {}
        self.word_sums = {}
        self.reset_bank()
        self.pending = None
        self.dec = 0
        self.snp = 0
        self.pi = 0
        self.ack = 0
        self.rdata = 0

    def reset_bank(self):
        self.bank = {"adapt": 0, "step": 0, "ctrl": 0}
        self.integ = {"cpre": 0, "cpost": 0, "h1": 0, "L": 64 << 10}
        for k in range(self.taps):
            self.integ[f"f{k}"] = 0
        self.q = [0] * self.taps
        self.pi_a = 0
        self.pi_i = 0

    def tap(self, name):
        shift = {"cpre": 12, "cpost": 12, "h1": 11, "L": 10}.get(name, 11)
        return self.integ[name] >> shift

    def read(self, addr):
        if addr == ADAPT:
            return self.bank["adapt"]
        if addr == STEP:
            return self.bank["step"]
        if addr == FFE:
            return (self.tap("cpre") & 63) | (self.tap("cpost") & 63) << 8
        if addr == DFE:
            return (self.tap("h1") & 127) | (self.tap("L") & 255) << 8
        if addr == PHASE_CTRL:
            return self.bank["ctrl"]
        if addr == PHASE:
            return self.pi_a >> 16
        if addr == INFO:
            return self.taps
        if TAP_POS <= addr < TAP_POS + self.taps:
            return self.q[addr - TAP_POS]
        if TAP_WT <= addr < TAP_WT + self.taps:
            return self.tap(f"f{addr - TAP_WT}") & 127
        return 0

    def write(self, addr, data):
        if addr == ADAPT:
            used = 0b1111 | ((1 << self.taps) - 1) << 4 | 1 << 10
            self.bank["adapt"] = data & used
        elif addr == STEP:
            self.bank["step"] = data & 0x7777
        elif addr == FFE:
            self.integ["cpre"] = signed(data, 6) << 12
            self.integ["cpost"] = signed(data >> 8, 6) << 12
        elif addr == DFE:
            self.integ["h1"] = signed(data, 7) << 11
            self.integ["L"] = signed(data >> 8, 8) << 10
        elif addr == PHASE_CTRL:
            self.bank["ctrl"] = data & 0x3F0F77
        elif addr == PHASE:
            self.pi_a = (data & 255) << 16
            self.pi_i = 0
        elif TAP_POS <= addr < TAP_POS + self.taps:
            self.q[addr - TAP_POS] = data & 255
            self.integ[f"f{addr - TAP_POS}"] = 0
        elif TAP_WT <= addr < TAP_WT + self.taps:
            self.integ[f"f{addr - TAP_WT}"] = signed(data, 7) << 11

    def edge(self, rst_n=1, adc=0, req=0, we=0, addr=0, wdata=0):
        t = self.time
        x = self.x
        for s, sample in enumerate(unpack_word(adc)):
            x[32 * t + s] = sample

        # FFE of word t-2
        w = t - 2
        if w >= 0:
            pre, post = self.tap("cpre"), self.tap("cpost")
            for n in range(32 * w, 32 * w + 32):
                self.u[n] = 2 * x[n] + ((pre * x[n + 1] + post * x.get(n - 1, 0)) >> 4)

        # PRESEL of word t-3
        if t - 3 >= 0:
            self.word_q[t - 3] = list(self.q)

        # FLT of word t-4
        w = t - 4
        if w >= 0:
            weights = [self.tap(f"f{k}") for k in range(self.taps)]
            for n in range(32 * w, 32 * w + 32):
                total = self.u[n]
                for k in range(self.taps):
                    bit = self.d.get(n - 96 - self.word_q[w][k], 0)
                    self.picked[(k, n)] = bit
                    total -= sign(bit) * weights[k]
                self.v[n] = total

        # SPEC of word t-5
        w = t - 5
        if w >= 0:
            h1 = self.tap("h1")
            for n in range(32 * w, 32 * w + 32):
                self.zp[n] = saturate(self.v[n] - h1, 9)
                self.zm[n] = saturate(self.v[n] + h1, 9)

        # RES of word t-6
        w = t - 6
        if w >= 0:
            word = 0
            for n in range(32 * w, 32 * w + 32):
                z = self.zp[n] if self.d.get(n - 1, 0) else self.zm[n]
                self.d[n] = 1 if z >= 0 else 0
                word |= self.d[n] << (n - 32 * w)
            self.dec = word

        # ERR of word t-7
        w = t - 7
        if w >= 0:
            level = self.tap("L")
            errors = 0
            for n in range(32 * w, 32 * w + 32):
                z = self.zp[n] if self.d.get(n - 1, 0) else self.zm[n]
                self.e[n] = 1 if z - sign(self.d[n]) * level >= 0 else 0
                errors |= self.e[n] << (n - 32 * w)
            decisions = sum(self.d[n] << (n - 32 * w) for n in range(32 * w, 32 * w + 32))
            self.snp = errors << 32 | decisions

        # SUM of word t-8
        w = t - 8
        if w >= 0:
            sums = {name: 0 for name in self.integ}
            td = 0
            for n in range(32 * w, 32 * w + 32):
                e = sign(self.e[n])
                sums["cpre"] += -e * sign(x[n + 1] >= 0)
                sums["cpost"] += -e * sign(x.get(n - 1, 0) >= 0)
                sums["h1"] += e * sign(self.d.get(n - 1, 0))
                sums["L"] += e * sign(self.d[n])
                for k in range(self.taps):
                    sums[f"f{k}"] += e * sign(self.picked[(k, n)])
                td += e * sign(self.d.get(n - 1, 0)) - sign(self.e.get(n - 1, 0)) * sign(self.d[n])
            self.word_sums[w] = (sums, td)

        # Access read before any update of this edge
        access = self.pending if rst_n else None
        read_value = 0
        if access is not None and not access[0]:
            read_value = self.read(access[1])
        pi_code = self.pi_a >> 16

        # INT of word t-9
        w = t - 9
        if w >= 0:
            sums, td = self.word_sums[w]
            adapt = self.bank["adapt"]
            step = self.bank["step"]
            shifts = {"cpre": step & 7, "cpost": step & 7, "h1": step >> 4 & 7,
                      "L": step >> 12 & 7}
            enables = {"cpre": 0, "cpost": 1, "h1": 2, "L": 3}
            for k in range(self.taps):
                shifts[f"f{k}"] = step >> 8 & 7
                enables[f"f{k}"] = 4 + k
            c_pre = self.tap("cpre")
            for name in self.integ:
                if adapt >> enables[name] & 1:
                    self.integ[name] = saturate(self.integ[name] + (sums[name] << shifts[name]), 18)
            if adapt >> 10 & 1:
                ctrl = self.bank["ctrl"]
                p = td + signed(ctrl >> 8, 4) * (c_pre - signed(ctrl >> 16, 6))
                old_i = self.pi_i
                self.pi_i = saturate(old_i + (p << (ctrl >> 4 & 7)), 20)
                self.pi_a = (self.pi_a + (p << (ctrl & 7)) + (old_i >> 8)) % (1 << 24)

        if access is not None and access[0]:
            self.write(access[1], access[2])
        self.ack = 1 if access is not None else 0
        self.rdata = read_value
        self.pi = pi_code
        self.pending = (we, addr, wdata) if rst_n and req else None
        if not rst_n:
            self.reset_bank()
            self.pi = 0
            self.ack = 0
            self.rdata = 0
        self.time += 1
