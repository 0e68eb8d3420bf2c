"""Cycle-accurate model of the RXEQ control top (rxeq) with its sixteen lane tiles."""

from rxeq.tile import TileModel

LANES = 16
FULL = (1 << 32) - 1
WORD64 = (1 << 64) - 1

# Packet opcodes, targets and statuses
OP_WRITE = 1
OP_READ = 2
TARGET_TOP = 16
TARGET_MGMT = 17
DONE = 0
BAD_OPCODE = 1
BAD_TARGET = 2
BAD_LENGTH = 3
IN_RESET = 4

# Management and DSP top register addresses
DSP_RESET = 0x00
LANE_RESET = 0x01
SEARCH_CTRL = 0x00
SEARCH_CFG = 0x01
SEARCH_STATUS = 0x02

# Tile tap registers
TAP_POS = 0x10
TAP_WT = 0x18

# Endpoint states
HEAD, WDATA, ACCESS, MREAD, DRAIN, LOAD, RESP = range(7)

# Bridge, DSP side
B_IDLE, B_WAIT, B_ACK = range(3)

# Search engine states
(S_SCAN, S_FILL, S_PASS, S_ENERGY, S_THRESH, S_READ, S_PICK, S_MULT, S_TEST,
 S_WRITE, S_DROP) = range(11)

FILL_CYCLES = 32
ENERGY_CYCLES = 37
THRESH_CYCLES = 5
HISTORY = 12


def hops(lane):
    """Stations between the bus root and lane's station, counting that one."""
    return 8 - lane if lane < 8 else lane - 7


def _upstream(lane):
    """The station nearer the root, or None for stations 7 and 8."""
    if lane in (7, 8):
        return None
    return lane + 1 if lane < 7 else lane - 1


def _downstream(lane):
    """The station further from the root, or None at either end."""
    if lane in (0, 15):
        return None
    return lane - 1 if lane < 8 else lane + 1


def touches_taps(addr, count):
    """A packet's address range, modulo 256, meets 0x10..0x1F."""
    return any(0x10 <= (addr + i) & 0xFF <= 0x1F for i in range(count))


def merge_status(status, found):
    """The status that the table lists first, done standing for none yet."""
    if status == DONE:
        return found
    return min(status, found)


def _bit(value, index):
    if value is None:
        return None
    return (value >> index) & 1


class _Station:
    __slots__ = ("known", "valid", "lane", "we", "addr", "wdata", "reset", "lane_reset",
                 "tile_rst_n", "tile_req", "stage", "ret_valid", "ret_in_reset", "ret_rdata",
                 "ret_rdata_k", "select", "snoop", "snoop_k")

    def __init__(self):
        self.known = False
        self.valid = 0
        self.lane = 0
        self.we = 0
        self.addr = 0
        self.wdata = 0
        self.reset = None
        self.lane_reset = None
        self.tile_rst_n = None
        self.tile_req = 0
        self.stage = [(0, 0)] * 3
        self.ret_valid = 0
        self.ret_in_reset = 0
        self.ret_rdata = 0
        self.ret_rdata_k = False
        self.select = None
        self.snoop = 0
        self.snoop_k = False


class TopModel:
    """RXEQ top with sixteen TileModel lanes, advanced one clock edge at a time.

    The caller orders the edges of clk_dsp and clk_mgmt by time and passes each pin at
    its level in the cycle before the edge. outputs_dsp() returns dec (512 bits), pi
    (128 bits), dec_known and pi_known (one bit a lane). outputs_mgmt() returns
    cfg_in_ready, cfg_out_valid, cfg_out_data and cfg_out_last, each with a
    NAME_known flag. Values that the model cannot know read 0 with the flag clear.
    """

    def __init__(self, float_taps=2):
        self.float_taps = float_taps
        self.tiles = [TileModel(float_taps=float_taps) for _ in range(LANES)]
        self.stations = [_Station() for _ in range(LANES)]

        # management domain
        self.mgmt_known = False
        self.rst_m = [None, None]
        self.ack_sync = [None, None]
        self.state = HEAD
        self.ready = 0
        self.out_valid = 0
        self.out_data = 0
        self.out_data_k = True
        self.out_last = 0
        self.opcode = 0
        self.target = 0
        self.base = 0
        self.count = 0
        self.status = DONE
        self.index = 0
        self.words = 0
        self.lock = 0
        self.access_last = 0
        self.access_phase = 0
        self.access_in_reset = 0
        self.buffer = [0] * 16
        self.buffer_k = [True] * 16
        self.dsp_soft = 0
        self.lane_soft = 0
        self.req = 0
        self.req_fields = (0, 0, 0, 0, 0, 0)

        # DSP domain: resets
        self.dsp_known = False
        self.rst_d = [None, None]
        self.soft_sync = [None, None]
        self.dsp_reset = None
        self.lane_reset = None

        # bridge, DSP side
        self.req_sync = [None, None]
        self.bstate = B_IDLE
        self.bvalid = 0
        self.bfields = (0, 0, 0, 0, 0, 0)
        self.ack = None
        self.brdata = 0
        self.brdata_k = True
        self.bin_reset = 0

        # bus root and DSP top registers
        self.busy = 0
        self.owner = 0
        self.local = 0
        self.out_req = 0
        self.out_lane = 0
        self.out_we = 0
        self.out_addr = 0
        self.out_wdata = 0
        self.out_reset = None
        self.out_lane_reset = None
        self.out_lock = 0
        self.out_hold = 0
        self.resp_bridge = 0
        self.resp_search = 0
        self.resp_rdata = 0
        self.resp_rdata_k = True
        self.resp_in_reset = 0
        self.sw_lock = 0
        self.sw_lane = 0
        self.eng_lock = 0
        self.search_ctrl = 0
        self.search_cfg = 0

        self._init_engine()

    # Search engine state
    def _init_engine(self):
        taps = self.float_taps
        self.e_state = S_SCAN
        self.next_lane = 0
        self.e_lane = 0
        self.select_valid = 0
        self.k_exp = 0
        self.e_shift = 0
        self.ratio = 0
        self.scale = 0
        self.count_q = 0
        self.pass_index = 0
        self.sweeps = 0
        self.moves = 0
        self.sweep_known = True
        self.snoop_in = 0
        self.snoop_in_k = False
        self.hist = [0] * HISTORY
        self.hist_k = [False] * HISTORY
        self.err = 0
        self.err_k = False
        self.err2 = 0
        self.window = 0
        self.window_k = False
        self.v1 = 0
        self.first1 = 0
        self.group1 = 0
        self.pc = [0] * 8
        self.pc_k = False
        self.v2 = 0
        self.first2 = 0
        self.group2 = 0
        self.acc = [0] * 32
        self.va = self.vb = self.vc = 0
        self.ja = self.jb = self.jc = 0
        self.shifted = 0
        self.m_q = 0
        self.product = 0
        self.m_c = 0
        self.total = 0
        self.kept = [(0, 0, 0)] * taps
        self.threshold = 0
        self.qual = [0] * taps
        self.s_valid = 0
        self.s_we = 0
        self.s_addr = 0
        self.s_wdata = 0
        self.s_lock = 0
        self.outstanding = 0
        self.read_index = 0
        self.pos = [0] * taps
        self.weight = [0] * taps
        self.reads_k = True
        self.moved = [0] * taps
        self.candidate = 0
        self.tap = 0

    # ------------------------------------------------------------------
    # Outputs

    def outputs_dsp(self):
        dec = 0
        pi = 0
        dec_known = 0
        pi_known = 0
        for lane, tile in enumerate(self.tiles):
            dec |= tile.dec << (32 * lane)
            pi |= tile.pi_code << (8 * lane)
            if tile.dec_k:
                dec_known |= 1 << lane
            if tile.pi_code_k:
                pi_known |= 1 << lane
        return {"dec": dec, "pi": pi, "dec_known": dec_known, "pi_known": pi_known}

    def outputs_mgmt(self):
        known = self.mgmt_known
        data_known = known and self.out_data_k
        return {
            "cfg_in_ready": self.ready if known else 0,
            "cfg_out_valid": self.out_valid if known else 0,
            "cfg_out_data": self.out_data if data_known else 0,
            "cfg_out_last": self.out_last if known else 0,
            "cfg_in_ready_known": known,
            "cfg_out_valid_known": known,
            "cfg_out_data_known": data_known,
            "cfg_out_last_known": known,
        }

    # ------------------------------------------------------------------
    # Unknown control

    def _lose_control(self):
        """An unknown value reached a control decision: nothing is known until reset."""
        self.mgmt_known = False
        self.dsp_known = False
        for station in self.stations:
            station.known = False
        for tile in self.tiles:
            self._forget_tile(tile)

    @staticmethod
    def _forget_tile(tile):
        tile._forget_bank()
        tile.pending_k = False

    # ------------------------------------------------------------------
    # clk_mgmt

    def _mgmt_register(self, addr):
        if addr == DSP_RESET:
            return self.dsp_soft
        if addr == LANE_RESET:
            return self.lane_soft
        return 0

    def _target_in_reset(self, target):
        if target < LANES:
            return bool(self.dsp_soft or (self.lane_soft >> target) & 1)
        if target == TARGET_TOP:
            return bool(self.dsp_soft)
        return False

    def edge_mgmt(self, rst_n=1, cfg_in_valid=0, cfg_in_data=0, cfg_in_last=0, cfg_out_ready=1):
        rst_sync = self.rst_m[1]
        ack_seen = self.ack_sync[1]
        dsp_ack = self.ack if self.dsp_known else None

        # synchronizers
        self.rst_m = [1 if rst_n else 0, self.rst_m[0]]
        if rst_sync == 0:
            self.ack_sync = [0, 0]
        else:
            self.ack_sync = [dsp_ack, self.ack_sync[0]]

        if rst_sync is None:
            self.mgmt_known = False
            return
        if rst_sync == 0:
            self._reset_mgmt()
            return
        if not self.mgmt_known:
            return
        self._endpoint(cfg_in_valid, cfg_in_data & FULL, cfg_in_last, cfg_out_ready, ack_seen)

    def _reset_mgmt(self):
        self.mgmt_known = True
        self.state = HEAD
        self.ready = 0
        self.out_valid = 0
        self.out_data = 0
        self.out_data_k = True
        self.out_last = 0
        self.status = DONE
        self.index = 0
        self.words = 0
        self.access_phase = 0
        self.access_in_reset = 0
        self.dsp_soft = 0
        self.lane_soft = 0
        self.req = 0

    def _raise(self, we, addr, wdata, hold):
        self.req = 1
        self.req_fields = (we, self.target, addr & 0xFF, wdata & FULL, self.lock,
                           1 if hold and self.lock else 0)
        self.access_phase = 1

    def _length_status(self):
        """Status once the packet's last word is known."""
        if self.opcode == OP_WRITE and self.words != self.count:
            return merge_status(self.status, BAD_LENGTH)
        return self.status

    def _endpoint(self, valid, data, last, out_ready, ack_seen):
        take = valid and self.ready
        state = self.state

        if state == HEAD:
            if not take:
                self.ready = 1
                return
            opcode = data >> 28
            target = (data >> 16) & 0x1F
            base = (data >> 8) & 0xFF
            count = data & 0xFF
            self.opcode = opcode
            self.target = target
            self.base = base
            self.count = count
            self.index = 0
            self.words = 0
            if opcode not in (OP_WRITE, OP_READ):
                status = BAD_OPCODE
            elif target > TARGET_MGMT:
                status = BAD_TARGET
            elif (count == 0 or count > 16 or (opcode == OP_READ and not last)
                  or (opcode == OP_WRITE and last)):
                status = BAD_LENGTH
            elif self._target_in_reset(target):
                status = IN_RESET
            else:
                status = DONE
            self.status = status
            self.lock = 1 if target < LANES and touches_taps(base, count) else 0
            if status != DONE:
                if last:
                    self.state = LOAD
                    self.ready = 0
                else:
                    self.state = DRAIN
            elif opcode == OP_WRITE:
                self.state = WDATA
            elif target == TARGET_MGMT:
                self.state = MREAD
                self.ready = 0
            else:
                self.state = ACCESS
                self.ready = 0
                self.access_last = 0
                self._raise(0, base, 0, count > 1)
            return

        if state == WDATA:
            if not take:
                return
            index = self.index
            addr = (self.base + index) & 0xFF
            self.words = min(self.words + 1, 31)
            if self.target == TARGET_MGMT:
                if addr == DSP_RESET:
                    self.dsp_soft = data & 1
                elif addr == LANE_RESET:
                    self.lane_soft = data & 0xFFFF
                if last:
                    self.status = self._length_status()
                    self.state = LOAD
                    self.ready = 0
                elif index == self.count - 1:
                    self.status = merge_status(self.status, BAD_LENGTH)
                    self.state = DRAIN
                else:
                    self.index = index + 1
            else:
                self.access_last = 1 if last else 0
                self.state = ACCESS
                self.ready = 0
                self._raise(1, addr, data, not last and index < self.count - 1)
            return

        if state == ACCESS:
            if self.access_phase == 1:
                if ack_seen is None:
                    self._lose_control()
                    return
                if ack_seen:
                    self.req = 0
                    self.access_phase = 2
                    self.access_in_reset = self.bin_reset if self.dsp_known else 0
                    if self.opcode == OP_READ:
                        self.buffer[self.index] = self.brdata
                        self.buffer_k[self.index] = self.brdata_k and self.dsp_known
                return
            if ack_seen is None:
                self._lose_control()
                return
            if ack_seen:
                return
            # handshake complete
            self.access_phase = 0
            index = self.index
            if self.opcode == OP_WRITE:
                if self.access_in_reset:
                    self.status = merge_status(self.status, IN_RESET)
                if self.access_last:
                    self.status = self._length_status()
                    self.state = LOAD
                elif self.access_in_reset:
                    self.state = DRAIN
                    self.ready = 1
                elif index == self.count - 1:
                    self.status = merge_status(self.status, BAD_LENGTH)
                    self.state = DRAIN
                    self.ready = 1
                else:
                    self.index = index + 1
                    self.state = WDATA
                    self.ready = 1
            else:
                if self.access_in_reset:
                    self.status = merge_status(self.status, IN_RESET)
                    self.state = LOAD
                elif index == self.count - 1:
                    self.state = LOAD
                else:
                    self.index = index + 1
                    self._raise(0, self.base + index + 1, 0, index + 1 < self.count - 1)
            return

        if state == MREAD:
            index = self.index
            self.buffer[index] = self._mgmt_register((self.base + index) & 0xFF)
            self.buffer_k[index] = True
            if index == self.count - 1:
                self.state = LOAD
            else:
                self.index = index + 1
            return

        if state == DRAIN:
            if not take:
                return
            self.words = min(self.words + 1, 31)
            if last:
                self.status = self._length_status()
                self.state = LOAD
                self.ready = 0
            return

        if state == LOAD:
            self.out_valid = 1
            self.out_data = ((self.opcode << 28) | (self.status << 24) | (self.target << 16)
                             | (self.base << 8) | self.count)
            self.out_data_k = True
            self.out_last = 0 if self.opcode == OP_READ and self.status == DONE else 1
            self.index = 0
            self.state = RESP
            return

        if state == RESP:
            if not (self.out_valid and out_ready):
                return
            if self.out_last:
                self.out_valid = 0
                self.out_last = 0
                self.state = HEAD
                self.ready = 1
            else:
                index = self.index
                self.out_data = self.buffer[index]
                self.out_data_k = self.buffer_k[index]
                self.out_last = 1 if index == self.count - 1 else 0
                self.index = index + 1

    # ------------------------------------------------------------------
    # clk_dsp
    #
    # Every unit reads the registers as they stand before the edge and writes its
    # next values into one dict, which is applied once all units have run.

    def edge_dsp(self, rst_n=1, adc=0):
        tiles = self.tiles
        tile_out = [tile.outputs() for tile in tiles]
        n = {}
        self._lost = False

        # values from the management domain
        mgmt_req = self.req if self.mgmt_known else None
        mgmt_soft = ((self.lane_soft << 1) | self.dsp_soft) if self.mgmt_known else None

        self._resets(n, rst_n, mgmt_soft)
        grant_bridge, grant_search = self._arbitrate()
        self._root(n, grant_bridge, grant_search)
        self._bridge(n, mgmt_req, grant_bridge)
        self._engine(n, grant_search)
        stations = self._stations(tile_out)

        # tile inputs come from the station registers before the edge
        tile_inputs = []
        for station in self.stations:
            if not station.known or station.tile_rst_n is None:
                tile_inputs.append(None)
            else:
                tile_inputs.append((station.tile_rst_n, station.tile_req, station.we,
                                    station.addr, station.wdata))

        if self.dsp_reset is None:
            n["dsp_known"] = False
        elif self.dsp_reset == 1:
            n["dsp_known"] = True

        self.__dict__.update(n)
        self.stations = stations

        for lane, tile in enumerate(tiles):
            word = (adc >> (192 * lane)) & ((1 << 192) - 1)
            inputs = tile_inputs[lane]
            if inputs is None:
                self._forget_tile(tile)
                tile.edge(rst_n=1, adc=word)
            else:
                rst, req, we, addr, wdata = inputs
                tile.edge(rst_n=rst, adc=word, req=req, we=we, addr=addr, wdata=wdata)

        if self._lost:
            self._lose_control()

    # rst_n and the soft reset bits into clk_dsp
    def _resets(self, n, rst_n, mgmt_soft):
        rst_sync = self.rst_d[1]
        soft = self.soft_sync[1]
        n["rst_d"] = [1 if rst_n else 0, self.rst_d[0]]
        if rst_sync == 0:
            n["soft_sync"] = [0, 0]
            n["dsp_reset"] = 1
            n["lane_reset"] = 0xFFFF
        elif rst_sync is None:
            n["soft_sync"] = [None, None]
            n["dsp_reset"] = None
            n["lane_reset"] = None
        else:
            n["soft_sync"] = [mgmt_soft, self.soft_sync[0]]
            if soft is None:
                n["dsp_reset"] = None
                n["lane_reset"] = None
            else:
                n["dsp_reset"] = soft & 1
                n["lane_reset"] = 0xFFFF if soft & 1 else soft >> 1

    def _lane_in_reset(self, lane):
        """The lane's reset as the root sees it before the edge; None if unknown."""
        if self.lane_reset is None:
            return None
        return (self.lane_reset >> lane) & 1

    # Bus root: grant on the values before the edge
    def _arbitrate(self):
        if not self.dsp_known or self.dsp_reset != 0 or self.busy:
            return False, False
        target = self.bfields[1]
        lock = self.bfields[4]
        bridge_ok = bool(self.bvalid) and not (lock and target < LANES and self.eng_lock
                                               and self.e_lane == target)
        search_ok = bool(self.s_valid) and not (self.sw_lock and self.sw_lane == self.e_lane)
        if bridge_ok:
            return True, False
        return False, search_ok

    def _top_register(self, addr):
        if addr == SEARCH_CTRL:
            return self.search_ctrl
        if addr == SEARCH_CFG:
            return self.search_cfg
        if addr == SEARCH_STATUS:
            busy = 0 if self.e_state == S_SCAN else 1
            return busy | (self.e_lane << 4) | (self.sweeps << 8) | (self.moves << 16)
        return 0

    def _root(self, n, grant_bridge, grant_search):
        west = self.stations[7]
        east = self.stations[8]
        dsp_reset = self.dsp_reset
        n["out_reset"] = dsp_reset
        n["out_lane_reset"] = self.lane_reset
        if dsp_reset is None:
            return
        if dsp_reset:
            n.update(busy=0, owner=0, local=0, out_req=0, resp_bridge=0, resp_search=0,
                     resp_in_reset=0, sw_lock=0, eng_lock=0, search_ctrl=0, search_cfg=0)
            return
        if not self.dsp_known:
            return
        if not (west.known and east.known):
            self._lost = True
            return

        # answer of the open access
        resp_bridge = 0
        resp_search = 0
        sw_release = False
        if self.local:
            resp_bridge = 1
            if self.out_we:
                if self.out_addr == SEARCH_CTRL:
                    n["search_ctrl"] = self.out_wdata & 0xFFFF0001
                elif self.out_addr == SEARCH_CFG:
                    n["search_cfg"] = self.out_wdata & 0xFFFFFF
                n["resp_rdata"] = 0
            else:
                n["resp_rdata"] = self._top_register(self.out_addr)
            n["resp_rdata_k"] = True
            n["resp_in_reset"] = 0
            n["busy"] = 0
        elif west.ret_valid or east.ret_valid:
            in_reset = west.ret_in_reset | east.ret_in_reset
            n["resp_rdata"] = west.ret_rdata | east.ret_rdata
            n["resp_rdata_k"] = west.ret_rdata_k and east.ret_rdata_k
            n["resp_in_reset"] = in_reset
            if self.owner == 0:
                resp_bridge = 1
                if self.out_lock and (not self.out_hold or in_reset):
                    sw_release = True
            else:
                resp_search = 1
            n["busy"] = 0
        n["resp_bridge"] = resp_bridge
        n["resp_search"] = resp_search

        # lane locks
        sw_in_reset = self._lane_in_reset(self.sw_lane)
        eng_in_reset = self._lane_in_reset(self.e_lane)
        if self.sw_lock and (sw_release or sw_in_reset):
            n["sw_lock"] = 0
        if self.eng_lock and (not self.s_lock or eng_in_reset):
            n["eng_lock"] = 0

        # grant
        n["local"] = 0
        n["out_req"] = 0
        if grant_bridge:
            we, target, addr, wdata, lock, hold = self.bfields
            n.update(busy=1, owner=0, out_we=we, out_addr=addr, out_wdata=wdata,
                     out_lock=lock, out_hold=hold)
            if target == TARGET_TOP:
                n["local"] = 1
            else:
                n["out_req"] = 1
                n["out_lane"] = target
                if lock:
                    n["sw_lock"] = 1
                    n["sw_lane"] = target
        elif grant_search:
            n.update(busy=1, owner=1, out_we=self.s_we, out_addr=self.s_addr,
                     out_wdata=self.s_wdata, out_lock=1, out_hold=1, out_req=1,
                     out_lane=self.e_lane, eng_lock=1)

    # Bridge, DSP side
    def _bridge(self, n, mgmt_req, grant_bridge):
        dsp_reset = self.dsp_reset
        req_seen = self.req_sync[1]
        if dsp_reset is None:
            n["req_sync"] = [None, None]
            return
        if dsp_reset:
            n.update(req_sync=[0, 0], bstate=B_IDLE, bvalid=0, ack=0, bin_reset=0)
            return
        n["req_sync"] = [mgmt_req, self.req_sync[0]]
        if not self.dsp_known:
            return
        if self.bstate == B_IDLE:
            if req_seen is None:
                self._lost = True
            elif req_seen:
                n.update(bfields=self.req_fields, bvalid=1, bstate=B_WAIT)
        elif self.bstate == B_WAIT:
            if grant_bridge:
                n["bvalid"] = 0
            if self.resp_bridge:
                n.update(ack=1, brdata=self.resp_rdata, brdata_k=self.resp_rdata_k,
                         bin_reset=self.resp_in_reset, bstate=B_ACK)
        else:
            if req_seen is None:
                self._lost = True
            elif not req_seen:
                n.update(ack=0, bstate=B_IDLE)

    # Stations and their snoop stages
    def _stations(self, tile_out):
        old = self.stations
        new = []
        for lane in range(LANES):
            station = old[lane]
            up_index = _upstream(lane)
            down_index = _downstream(lane)
            down = old[down_index] if down_index is not None else None
            if up_index is None:
                up_known = self.dsp_known
                up_valid = self.out_req
                up_lane = self.out_lane
                up_fields = (self.out_we, self.out_addr, self.out_wdata)
                up_reset = self.out_reset
                up_lane_reset = self.out_lane_reset
                up_select = (self.select_valid, self.e_lane) if self.dsp_known else None
            else:
                up = old[up_index]
                up_known = up.known
                up_valid = up.valid
                up_lane = up.lane
                up_fields = (up.we, up.addr, up.wdata)
                up_reset = up.reset
                up_lane_reset = up.lane_reset
                up_select = up.select

            s = _Station()
            s.reset = up_reset
            s.lane_reset = up_lane_reset
            lane_reset = _bit(up_lane_reset, lane)
            s.tile_rst_n = None if lane_reset is None else 1 - lane_reset
            s.lane, s.we, s.addr, s.wdata = station.lane, station.we, station.addr, station.wdata

            if up_reset is None:
                s.known = False
            elif up_reset == 1:
                s.known = True
            elif not (station.known and up_known):
                s.known = False
            else:
                s.known = True
                own = up_valid and up_lane == lane
                s.valid = 1 if up_valid and not own else 0
                if up_valid:
                    s.lane = up_lane
                    s.we, s.addr, s.wdata = up_fields
                s.tile_req = 1 if own and not lane_reset else 0
                s.stage = [(1 if own else 0, lane_reset if own else 0)] + station.stage[:2]
                answer, answer_reset = station.stage[2]
                ack = tile_out[lane]["ack"]
                down_valid = down.ret_valid if down is not None else 0
                down_reset = down.ret_in_reset if down is not None else 0
                s.ret_valid = 1 if answer or down_valid else 0
                s.ret_in_reset = 1 if (answer and (answer_reset or not ack)) or down_reset else 0

            # answer data, without reset
            contribute = station.known and station.stage[2][0] and not station.stage[2][1] \
                and tile_out[lane]["ack"]
            rdata = tile_out[lane]["rdata"] if contribute else 0
            rdata_k = station.known and (not contribute or tile_out[lane]["reg_known"])
            if down is not None:
                rdata |= down.ret_rdata
                rdata_k = rdata_k and down.ret_rdata_k
            s.ret_rdata = rdata
            s.ret_rdata_k = rdata_k

            # snoop stage, without reset
            s.select = up_select
            select = station.select
            if select is None:
                snoop = 0
                snoop_k = False
            elif select[0] and select[1] == lane:
                snoop = tile_out[lane]["snp"]
                snoop_k = tile_out[lane]["snp_known"]
            else:
                snoop = 0
                snoop_k = True
            if down is not None:
                snoop |= down.snoop
                snoop_k = snoop_k and down.snoop_k
            s.snoop = snoop
            s.snoop_k = snoop_k
            new.append(s)
        return new

    # ------------------------------------------------------------------
    # Search engine

    def _engine(self, n, grant_search):
        dsp_reset = self.dsp_reset
        enabled = self.search_ctrl & 1
        if dsp_reset is not None and not dsp_reset and self.dsp_known \
                and self.e_state == S_SCAN and not enabled:
            return
        self._engine_datapath(n)
        if dsp_reset is None:
            return
        if dsp_reset:
            n.update(e_state=S_SCAN, next_lane=0, e_lane=0, select_valid=0, sweeps=0, moves=0,
                     s_valid=0, s_lock=0, outstanding=0, v1=0, v2=0, va=0, vb=0, vc=0,
                     count_q=0, pass_index=0)
            return
        if not self.dsp_known:
            return
        self._engine_control(n, grant_search)

    def _engine_datapath(self, n):
        taps = self.float_taps
        west = self.stations[7]
        east = self.stations[8]
        state = self.e_state
        count = self.count_q
        p = self.pass_index

        # input register, history and window
        snoop = self.snoop_in
        n["snoop_in"] = west.snoop | east.snoop
        n["snoop_in_k"] = west.snoop_k and east.snoop_k
        n["hist"] = [snoop & FULL] + self.hist[:HISTORY - 1]
        n["hist_k"] = [self.snoop_in_k] + self.hist_k[:HISTORY - 1]
        n["err"] = snoop >> 32
        n["err_k"] = self.snoop_in_k
        # a word every fourth cycle, moved by eight delays in the cycles after
        if count % 4 == 0:
            n["window"] = (self.hist[3 + p] << 32) | self.hist[4 + p]
            n["window_k"] = self.hist_k[3 + p] and self.hist_k[4 + p] and self.err_k
            n["err2"] = self.err
        else:
            n["window"] = (self.window << 8) & WORD64
        n["v1"] = 1 if state == S_PASS else 0
        n["first1"] = 1 if count < 4 else 0
        n["group1"] = count % 4

        # agreements at eight delays
        window = self.window
        errors = self.err2
        n["pc"] = [(~(errors ^ (window >> (32 - i))) & FULL).bit_count() for i in range(8)]
        n["pc_k"] = self.window_k
        n["v2"] = self.v1
        n["first2"] = self.first1
        n["group2"] = self.group1

        if self.v2:
            acc = list(self.acc)
            base = 8 * self.group2
            for i in range(8):
                previous = 0 if self.first2 else acc[base + i]
                acc[base + i] = previous + 2 * self.pc[i] - 32
            n["acc"] = acc
            if not self.pc_k:
                n["sweep_known"] = False

        # energies, one candidate a cycle
        rotate = state == S_ENERGY and 2 <= count <= 33
        if rotate:
            n["shifted"] = self.acc[count - 2] >> self.e_shift
        n["va"] = 1 if rotate else 0
        n["ja"] = count - 2
        n["vb"] = self.va
        n["jb"] = self.ja
        if state == S_THRESH and count == 0:
            n["m_q"] = (self.total >> 8) & 0xFF
        elif state == S_THRESH and count == 1:
            n["m_q"] = (self.total >> 16) & 0xFF
        else:
            n["m_q"] = min(abs(self.shifted), 255)
        if state == S_THRESH:
            operand = self.ratio
        elif state == S_MULT:
            operand = self.scale
        else:
            operand = self.m_q
        n["product"] = self.m_q * operand
        n["m_c"] = self.m_q
        n["vc"] = self.vb
        n["jc"] = self.jb

        # sweep sum and kept list
        if self.vc:
            n["total"] = self.total + self.product
            m = self.m_c
            kept = self.kept
            if m > kept[taps - 1][0]:
                place = next(i for i in range(taps) if m > kept[i][0])
                entry = (m, self.product, 32 * p + self.jc)
                n["kept"] = kept[:place] + [entry] + kept[place:taps - 1]

    def _finish(self, n, counted):
        n.update(e_state=S_SCAN, s_valid=0, s_lock=0, select_valid=0,
                 next_lane=(self.e_lane + 1) & 15)
        if counted:
            n["sweeps"] = (self.sweeps + 1) & 0xFF

    def _engine_control(self, n, grant_search):
        taps = self.float_taps
        state = self.e_state
        count = self.count_q

        if state == S_SCAN:
            lane = self.next_lane
            in_reset = self._lane_in_reset(lane)
            if in_reset is None:
                self._lost = True
                return
            if (self.search_ctrl >> (16 + lane)) & 1 and not in_reset:
                config = self.search_cfg
                n.update(e_state=S_FILL, e_lane=lane, select_valid=1, count_q=0, pass_index=0,
                         k_exp=config & 0xF, e_shift=(config >> 4) & 0xF,
                         ratio=(config >> 8) & 0xFF, scale=(config >> 16) & 0xFF,
                         total=0, kept=[(0, 0, 0)] * taps, sweep_known=True,
                         moved=[0] * taps)
            else:
                n["next_lane"] = (lane + 1) & 15
            return

        if state == S_DROP:
            if self.resp_search:
                n["outstanding"] = 0
                self._finish(n, False)
            return

        # a lane in reset, or an answer "in reset", drops the sweep
        in_reset = self._lane_in_reset(self.e_lane)
        if in_reset is None:
            self._lost = True
            return
        answer = self.resp_search
        if in_reset or (answer and self.resp_in_reset):
            # The energies still in the squarer belong to the dropped sweep. The next lane
            # can be selected at the next edge, and its sweep sum would take them.
            n.update(va=0, vb=0, vc=0)
            if grant_search or (self.outstanding and not answer):
                n.update(e_state=S_DROP, outstanding=1, s_valid=0, s_lock=0, select_valid=0)
            else:
                n["outstanding"] = 0
                self._finish(n, False)
            return

        if state == S_FILL:
            if count == FILL_CYCLES - 1:
                n.update(e_state=S_PASS, count_q=0)
            else:
                n["count_q"] = count + 1
        elif state == S_PASS:
            if count == (4 << self.k_exp) - 1:
                n.update(e_state=S_ENERGY, count_q=0)
            else:
                n["count_q"] = count + 1
        elif state == S_ENERGY:
            if count == ENERGY_CYCLES - 1:
                last = self.pass_index == 7
                n.update(e_state=S_THRESH if last else S_PASS, count_q=0,
                         pass_index=(self.pass_index + 1) & 7)
            else:
                n["count_q"] = count + 1
        elif state == S_THRESH:
            n["count_q"] = count + 1
            if count == 2:
                n["threshold"] = self.product
            elif count == 3:
                n["threshold"] = (self.threshold + (self.product << 8)) >> 4
            elif count == THRESH_CYCLES - 1:
                n.update(e_state=S_READ, count_q=0,
                         qual=[1 if entry[1] > self.threshold else 0 for entry in self.kept],
                         s_valid=1, s_we=0, s_addr=TAP_POS, s_wdata=0, s_lock=1,
                         read_index=0, reads_k=True)
        elif state == S_READ:
            if grant_search:
                n.update(s_valid=0, outstanding=1)
            if answer:
                index = self.read_index
                value = self.resp_rdata
                n["outstanding"] = 0
                n["reads_k"] = self.reads_k and self.resp_rdata_k
                if index < taps:
                    pos = list(self.pos)
                    pos[index] = value & 0xFF
                    n["pos"] = pos
                else:
                    weight = list(self.weight)
                    field = value & 0x7F
                    weight[index - taps] = field - 128 if field & 0x40 else field
                    n["weight"] = weight
                if index == 2 * taps - 1:
                    n.update(e_state=S_PICK, candidate=0)
                else:
                    following = index + 1
                    address = TAP_POS + following if following < taps \
                        else TAP_WT + following - taps
                    n.update(read_index=following, s_valid=1, s_addr=address)
        elif state == S_PICK:
            if not (self.sweep_known and self.reads_k):
                self._lost = True
                return
            choice = self._pick()
            if choice is None:
                self._finish(n, True)
            else:
                candidate, tap = choice
                n.update(e_state=S_MULT, candidate=candidate, tap=tap,
                         m_q=self.kept[candidate][0])
        elif state == S_MULT:
            n["e_state"] = S_TEST
        elif state == S_TEST:
            if (self.product >> 4) > abs(self.weight[self.tap]):
                n.update(e_state=S_WRITE, s_valid=1, s_we=1, s_addr=TAP_POS + self.tap,
                         s_wdata=self.kept[self.candidate][2])
            else:
                self._finish(n, True)
        elif state == S_WRITE:
            if grant_search:
                n.update(s_valid=0, outstanding=1)
            if answer:
                moved = list(self.moved)
                moved[self.tap] = 1
                n.update(outstanding=0, moved=moved, moves=(self.moves + 1) & 0xFF,
                         candidate=self.candidate + 1, e_state=S_PICK)

    def _pick(self):
        """The next remaining candidate at or after the current one, and its tap."""
        taps = self.float_taps
        kept = self.kept
        pos = self.pos
        qual = self.qual
        stay = [any(qual[i] and kept[i][2] == pos[k] for i in range(taps)) for k in range(taps)]
        free = [k for k in range(taps) if not stay[k] and not self.moved[k]]
        if not free:
            return None
        for i in range(self.candidate, taps):
            if qual[i] and all(pos[k] != kept[i][2] for k in range(taps)):
                tap = min(free, key=lambda k: (abs(self.weight[k]), k))
                return i, tap
        return None
