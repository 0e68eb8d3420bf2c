"""Two-clock driver of the top model: orders the edges and runs packets through the streams."""

from rxeq.top import TopModel

DSP_PS = 1241.2
MGMT_PS = 5000


class Driver:
    """Edges of clk_dsp at even and of clk_mgmt at odd picoseconds, with a free mgmt phase."""

    def __init__(self, float_taps=4, mgmt_phase=1, adc=None):
        self.top = TopModel(float_taps=float_taps)
        self.adc = adc
        self.rst_n = 1
        self.dsp_count = 0
        self.mgmt_count = 0
        self.mgmt_phase = mgmt_phase | 1
        self.stream_in = []
        self.responses = []
        self.current = []
        self.out_ready = 1
        self.dsp_cycles = 0

    def _dsp_time(self, k):
        return 2 * round(k * DSP_PS / 2)

    def _mgmt_time(self, k):
        return k * MGMT_PS + self.mgmt_phase

    def now(self):
        return min(self._dsp_time(self.dsp_count), self._mgmt_time(self.mgmt_count))

    def step(self):
        """Advance one edge of whichever clock comes first."""
        top = self.top
        if self._dsp_time(self.dsp_count) < self._mgmt_time(self.mgmt_count):
            word = self.adc(self.dsp_count) if self.adc else 0
            top.edge_dsp(rst_n=self.rst_n, adc=word)
            self.dsp_count += 1
            return "dsp"
        out = top.outputs_mgmt()
        valid = 0
        data = 0
        last = 0
        if self.stream_in:
            data, last = self.stream_in[0]
            valid = 1
            if out["cfg_in_ready_known"] and out["cfg_in_ready"]:
                self.stream_in.pop(0)
        if out["cfg_out_valid_known"] and out["cfg_out_valid"] and self.out_ready:
            self.current.append(out["cfg_out_data"] if out["cfg_out_data_known"] else None)
            if out["cfg_out_last"]:
                self.responses.append(self.current)
                self.current = []
        top.edge_mgmt(rst_n=self.rst_n, cfg_in_valid=valid, cfg_in_data=data, cfg_in_last=last,
                      cfg_out_ready=self.out_ready)
        self.mgmt_count += 1
        return "mgmt"

    def run_ns(self, ns):
        end = self.now() + ns * 1000
        while self.now() < end:
            self.step()

    def run_mgmt(self, cycles):
        target = self.mgmt_count + cycles
        while self.mgmt_count < target:
            self.step()

    def run_dsp(self, cycles):
        target = self.dsp_count + cycles
        while self.dsp_count < target:
            self.step()

    def reset(self, mgmt_cycles=4):
        self.rst_n = 0
        self.run_mgmt(mgmt_cycles)
        self.rst_n = 1
        self.run_mgmt(4)

    def send(self, words, last_index=None):
        """Queue words; cfg_in_last goes with the final one, or with last_index (-1 for none)."""
        if last_index is None:
            last_index = len(words) - 1
        for i, word in enumerate(words):
            self.stream_in.append((word & 0xFFFFFFFF, 1 if i == last_index else 0))

    def run_until(self, condition, limit_dsp=200000):
        """Step until condition() holds, checked after every edge."""
        start = self.dsp_count
        while not condition():
            self.step()
            if self.dsp_count - start > limit_dsp:
                raise TimeoutError("condition not reached")

    def wait_response(self, count, limit_mgmt=20000):
        """The response with this index, once it has been taken."""
        start = self.mgmt_count
        while len(self.responses) <= count:
            self.step()
            if self.mgmt_count - start > limit_mgmt:
                raise TimeoutError("no response")
        return self.responses[count]

    def transact(self, words, last_index=None, limit_mgmt=20000):
        count = len(self.responses)
        self.send(words, last_index)
        return self.wait_response(count, limit_mgmt)


def header(opcode, target, addr, count):
    return (opcode << 28) | (target << 16) | (addr << 8) | count


def write(target, addr, values):
    return [header(1, target, addr, len(values))] + list(values)


def read(target, addr, count):
    return [header(2, target, addr, count)]


def status(response):
    return (response[0] >> 24) & 0xF
