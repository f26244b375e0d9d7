"""Cycle-level reference model of the Vologda-CGRA tile."""

import random

from isa import (
    MASK16, MASK32, CONTROL_OPS, MULTIPLY_FUNCS,
    OP_ALU, OP_LW, OP_SW, OP_LWA, OP_SWA, OP_SETA, OP_SETS, OP_MOVHI, OP_MOVI,
    OP_HALT, OP_BR, OP_BNZ, OP_BZ, OP_ARR, OP_ALUI,
    alu, sext, decode_slot, decode_ctx, ctx_imm,
)

SPM_WORDS64 = 1024
IMEM_BUNDLES = 512
CTX_ENTRIES = 256

LATENCY_ALU = 1
LATENCY_MULTIPLY = 2
LATENCY_LOAD = 4

COUNTED_OPS = (OP_ALU, OP_LW, OP_SW, OP_LWA, OP_SWA, OP_SETA, OP_SETS, OP_MOVHI, OP_MOVI)


class ProgramError(Exception):
    pass


class WriteEvent:
    __slots__ = ("slot", "reg", "value", "cycle")

    def __init__(self, slot, reg, value, cycle):
        self.slot = slot
        self.reg = reg
        self.value = value
        self.cycle = cycle


class MemoryRequest:
    __slots__ = ("slot", "store", "word", "data", "event")

    def __init__(self, slot, store, word, data=0, event=None):
        self.slot = slot
        self.store = store
        self.word = word & 0x7FF
        self.data = data
        self.event = event

    @property
    def bank(self):
        return (self.word >> 1) & 3


class Tile:
    def __init__(self, array_rows=2, seed=None):
        if not 1 <= array_rows <= 3:
            raise ValueError("array_rows must be 1 to 3")
        self.array_rows = array_rows
        self.units = 4 * (array_rows + 1)
        fill = random.Random(seed) if seed is not None else None

        def word(bits):
            return fill.getrandbits(bits) if fill else 0

        # Memories
        self.spm = [word(64) for _ in range(SPM_WORDS64)]
        self.imem = [word(128) for _ in range(IMEM_BUNDLES)]
        self.ctx = [[word(32) for _ in range(CTX_ENTRIES)] for _ in range(self.units)]
        self.staging = 0

        # Architectural state
        self.regs = [word(32) for _ in range(32)]
        self.address = [word(16) for _ in range(4)]
        self.stride = [word(16) for _ in range(4)]
        self.wreg = [word(32) for _ in range(4)]
        self.output = [word(32) for _ in range(self.units)]
        self.local = [[word(32) for _ in range(4)] for _ in range(self.units)]

        # Counters
        self.cycles = 0
        self.ops = 0
        self.stalls = 0

        self.errors = []
        self.written = set()
        self.array_runs = 0

    # Block-transfer map

    def write64(self, addr, data):
        addr &= 0xFFFF
        data &= (1 << 64) - 1
        if addr < 0x0400:
            self.spm[addr] = data
        elif 0x1000 <= addr < 0x1400:
            if addr & 1:
                self.imem[(addr >> 1) & 0x1FF] = data << 64 | self.staging
            else:
                self.staging = data
        elif 0x2000 <= addr < 0x2800:
            pair = (addr >> 8) & 7
            entry = addr & 0xFF
            for unit, value in ((2 * pair, data & MASK32), (2 * pair + 1, data >> 32)):
                if unit < self.units:
                    self.ctx[unit][entry] = value

    def read64(self, addr):
        addr &= 0xFFFF
        if addr < 0x0400:
            return self.spm[addr]
        if 0x1000 <= addr < 0x1400:
            bundle = self.imem[(addr >> 1) & 0x1FF]
            return bundle >> 64 if addr & 1 else bundle & ((1 << 64) - 1)
        if 0x2000 <= addr < 0x2800:
            pair = (addr >> 8) & 7
            entry = addr & 0xFF
            words = [self.ctx[unit][entry] if unit < self.units else 0
                     for unit in (2 * pair, 2 * pair + 1)]
            return words[0] | words[1] << 32
        return 0

    def load(self, image):
        for addr, data in image:
            self.write64(addr, data)

    def read32(self, word):
        word &= 0x7FF
        return (self.spm[word >> 1] >> (32 * (word & 1))) & MASK32

    def write32(self, word, value):
        word &= 0x7FF
        shift = 32 * (word & 1)
        row = self.spm[word >> 1] & ~(MASK32 << shift)
        self.spm[word >> 1] = row | (value & MASK32) << shift

    # Run

    def run(self, entry, max_cycles=100000):
        self.errors = []
        self.written = set()
        self.array_runs = 0

        pending = {}        # W cycle -> [WriteEvent]
        port = {}           # (slot, W cycle) -> WriteEvent
        xstage = {}         # X cycle -> [MemoryRequest]
        stalls_at = {}
        ops_at = {}
        merged = set()      # banks taken by a merged store write in the next real cycle

        # Every event is scheduled in t, which counts the cycles that are not
        # stalled. A stall adds to real alone, so it moves every later event.
        pc = entry & 0x1FF
        next_d = 2
        halted = False
        array = None
        window = None
        real = 0
        t = 0

        while real < max_cycles:

            # Register visibility and W registers
            for event in sorted(pending.get(t + 1, ()), key=lambda e: e.slot):
                self.regs[event.reg] = event.value
            for event in sorted(pending.pop(t, ()), key=lambda e: e.slot):
                self.wreg[event.slot] = event.value

            # Bank arbitration of the X stage
            stall, merged = self._arbitrate(xstage.pop(t, []), merged)
            stalls_at[t] = stall
            real += stall

            # Array-row units
            updates = None
            if array and array["a"] + 4 <= t <= array["last"]:
                step = t - array["a"] - 4
                updates, count = self._array_step(array["seq"][step])
                ops_at[t] = ops_at.get(t, 0) + count

            # D stage
            if array and array["a"] + 3 <= t < array["last"]:
                step = t - array["a"] - 3
                words = [self.ctx[column][array["seq"][step]] for column in range(4)]
                self._issue(words, t, True, pending, port, xstage, ops_at)
            elif not halted and not (array and t <= array["last"]) and t >= next_d:
                words = [(self.imem[pc] >> (32 * s)) & MASK32 for s in range(4)]
                action = self._issue(words, t, False, pending, port, xstage, ops_at)
                if action is not None:
                    kind, value = action
                    next_d = t + 1
                    pc = (pc + 1) & 0x1FF
                    if kind == "branch":
                        pc = value
                        next_d = t + 3
                    elif kind == "halt":
                        halted = True
                    elif kind == "arr":
                        array = self._start_array(t, *value)
                        self.array_runs += 1
                        window = (t + 1, array["last"])
                        next_d = array["last"] + 3

            # Array-row registers
            if updates:
                for unit, output, entry, value in updates:
                    self.output[unit] = output
                    if entry is not None:
                        self.local[unit][entry] = value

            real += 1
            t += 1

            if halted and not pending and not xstage:
                break

        # Counters of the last array run
        if window:
            first, last = window
            stalled = sum(stalls_at.get(c, 0) for c in range(first, last + 1))
            self.cycles = last - first + 1 + stalled
            self.ops = sum(ops_at.get(c, 0) for c in range(first, last + 1))
            self.stalls = stalled

        return dict(cycles=self.cycles, ops=self.ops, stalls=self.stalls,
                    halted=halted and not pending and not xstage, total_cycles=real)

    # Array sequencing

    def _start_array(self, a, descriptor, count):
        start = descriptor & 0xFF
        end = (descriptor >> 8) & 0xFF
        lstart = (descriptor >> 16) & 0xFF
        lend = (descriptor >> 24) & 0xFF
        count = count & MASK16 or 1
        if not start <= lstart <= lend <= end:
            raise ProgramError(f"ARR at cycle {a}: addresses out of order "
                               f"(start {start}, lstart {lstart}, lend {lend}, end {end})")
        seq = list(range(start, lend + 1))
        seq += list(range(lstart, lend + 1)) * (count - 1)
        seq += list(range(lend + 1, end + 1))
        return dict(a=a, seq=seq, last=a + 3 + len(seq))

    def _array_step(self, entry):
        updates = []
        count = 0
        for unit in range(4, self.units):
            row, column = divmod(unit, 4)
            word = decode_ctx(self.ctx[unit][entry])
            if not word["en"]:
                continue
            count += 1

            left = self.output[4 * row + (column - 1) % 4]
            right = self.output[4 * row + (column + 1) % 4]
            if row == 1:
                above = self.wreg
            else:
                above = self.output[4 * (row - 1):4 * row]
            immediate = ctx_imm(word["imm"], word["simd"])
            own = self.output[unit]
            local = self.local[unit]

            def source(select, local_entry):
                if select == 0:
                    return own
                if select == 1:
                    return left
                if select == 2:
                    return right
                if select == 3:
                    return local[local_entry]
                if select <= 7:
                    return above[select - 4]
                if select == 8:
                    return immediate
                return 0

            a = source(word["srca"], word["la"])
            b = source(word["srcb"], word["lb"])
            result = alu(word["func"], word["simd"], a, b, multiply=False)

            entry_written = None
            value = None
            if word["lwe"]:
                entry_written = word["lwa"]
                if word["lws"]:
                    capture = (own, left, right, immediate)
                    csel = word["csel"]
                    value = capture[csel] if csel < 4 else above[csel - 4]
                else:
                    value = result
            updates.append((unit, result, entry_written, value))
        return updates, count

    # D stage

    def _read(self, reg, array_mode):
        if array_mode and reg >= 28:
            return self.output[4 * self.array_rows + reg - 28]
        return self.regs[reg]

    def _issue(self, words, d, array_mode, pending, port, xstage, ops_at):
        fields = [decode_slot(word) for word in words]

        # Writes and their W cycles
        plan = []
        for s, f in enumerate(fields):
            op = f["op"]
            latency = None
            if op == OP_ALU:
                latency = LATENCY_MULTIPLY if f["func"] in MULTIPLY_FUNCS else LATENCY_ALU
            elif op >= OP_ALUI:
                latency = LATENCY_MULTIPLY if (op & 0x1F) in MULTIPLY_FUNCS else LATENCY_ALU
            elif op in (OP_MOVHI, OP_MOVI):
                latency = LATENCY_ALU
            elif op in (OP_LW, OP_LWA):
                latency = LATENCY_LOAD
            plan.append(None if latency is None else d + latency + 1)

        # Write-port collisions
        collided = [w is not None and (s, w) in port for s, w in enumerate(plan)]
        if any(collided):
            if not array_mode:
                return None
            for s, hit in enumerate(collided):
                if hit:
                    self.errors.append(f"write-port collision in array mode: slot {s}, "
                                       f"W cycle {plan[s]}, D cycle {d}")

        def write(s, reg, value):
            if collided[s]:
                return None
            event = WriteEvent(s, reg, value, plan[s])
            pending.setdefault(plan[s], []).append(event)
            port[(s, plan[s])] = event
            return event

        def request(req):
            xstage.setdefault(d + 2, []).append(req)

        counted = 0
        action = ("next", None)
        for s, f in enumerate(fields):
            op = f["op"]
            ra = self._read(f["ra"], array_mode)
            rb = self._read(f["rb"], array_mode)
            rd_value = self._read(f["rd"], array_mode)
            imm = sext(f["imm"], 16)

            if op in COUNTED_OPS or op >= OP_ALUI:
                counted += 1

            if op == OP_ALU:
                write(s, f["rd"], alu(f["func"], f["simd"], ra, rb))
            elif op >= OP_ALUI:
                write(s, f["rd"], alu(op & 0x1F, 0, ra, imm & MASK32))
            elif op == OP_MOVI:
                write(s, f["rd"], imm & MASK32)
            elif op == OP_MOVHI:
                write(s, f["rd"], (f["imm"] << 16) | (ra & MASK16))
            elif op == OP_LW:
                request(MemoryRequest(s, False, ra + imm, event=write(s, f["rd"], None)))
            elif op == OP_LWA:
                request(MemoryRequest(s, False, self.address[s], event=write(s, f["rd"], None)))
                self.address[s] = (self.address[s] + self.stride[s]) & MASK16
            elif op == OP_SW:
                request(MemoryRequest(s, True, ra + imm, data=rd_value))
            elif op == OP_SWA:
                request(MemoryRequest(s, True, self.address[s], data=rd_value))
                self.address[s] = (self.address[s] + self.stride[s]) & MASK16
            elif op == OP_SETA:
                self.address[s] = (ra + imm) & MASK16
            elif op == OP_SETS:
                self.stride[s] = (ra + imm) & MASK16
            elif s == 0 and not array_mode and op in CONTROL_OPS:
                target = f["imm"] & 0x1FF
                if op == OP_HALT:
                    action = ("halt", None)
                elif op == OP_BR:
                    action = ("branch", target)
                elif op == OP_BNZ and ra != 0:
                    action = ("branch", target)
                elif op == OP_BZ and ra == 0:
                    action = ("branch", target)
                elif op == OP_ARR:
                    action = ("arr", (ra, rb))

        ops_at[d + 1] = ops_at.get(d + 1, 0) + counted
        return action

    # Scratchpad banks

    def _arbitrate(self, requests, merged):
        """Grant the X stage's requests. Returns the stall cycles and the banks
        that a merged store write takes in the real cycle after the last grant."""
        waiting = sorted(requests, key=lambda r: r.slot)
        stall = 0
        while True:
            taken = set()
            for bank in range(4):
                if bank in merged:
                    continue
                for req in waiting:
                    if req.bank == bank:
                        self._perform(req)
                        waiting.remove(req)
                        if req.store:
                            taken.add(bank)
                        break
            merged = taken
            if not waiting:
                return stall, merged
            stall += 1

    def _perform(self, req):
        # A store reads and merges at its grant and writes in the next cycle, which
        # no other request of the bank can take, so its effect is placed at the grant.
        if req.store:
            self.write32(req.word, req.data)
            self.written.add(req.word)
        elif req.event is not None:
            req.event.value = self.read32(req.word)
