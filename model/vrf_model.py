#!/usr/bin/env python3
# ===========================================================================
# vrf_model.py: reference model of the VRF block at its ports
# ===========================================================================
"""Port-level reference model of the VRF and LDS operand block.

The model takes the transfers accepted at the block's ports, edge by edge,
and predicts what the outputs must carry. Where the interface leaves an
order free, it keeps every value that the order allows. Used from the command
line, it replays the transaction trace that the testbench prints with +trace
and compares every output event.
"""

import argparse
import math
import sys
from collections import deque

LATENCY = 8
WB_FREE_LAST = 5
ID_VALUE = 0x5652_4630
SCRATCH = 0x04
MAPPED = set(range(0x00, 0x24, 4))
NONE, VGPR, LDS, SCALAR = range(4)
PERIOD_NS = 0.938


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def broadcast(value):
    return sum(value << (32 * lane) for lane in range(8))


class Operation:
    def __init__(self, edge, op):
        self.edge = edge
        self.op = op
        self.imm = field(op, 0, 32)
        self.wave = field(op, 32, 3)
        self.tag = field(op, 56, 8)
        self.kinds = [field(op, 40 + 7 * k, 2) for k in range(3)]
        self.vgprs = [field(op, 35 + 7 * k, 5) for k in range(3)]
        self.allowed = [[set() for _ in range(4)] for _ in range(3)]
        self.lds_allowed = set()
        self.lds_any = False
        self.lds_seen = None
        self.quarters = set()

    def reads(self, k):
        return self.wave * 32 + self.vgprs[k] if self.kinds[k] == VGPR else None


class Request:
    def __init__(self, edge, store, lane_en, addr, wdata, dest):
        self.edge = edge
        self.store = store
        self.lanes = [(field(addr, 12 * i, 12), field(wdata, 32 * i, 32))
                      for i in range(8) if lane_en >> i & 1]
        self.lane_en = lane_en
        self.dest = dest
        self.data = 0

    def stored(self):
        """Dword values left by a store, the highest lane winning."""
        return dict(self.lanes)


class VrfModel:
    def __init__(self, period_ns=PERIOD_NS):
        self.vgpr = {}
        self.lds = {}
        self.requests = deque()
        self.pending = [deque() for _ in range(4)]
        self.finished = []
        self.mismatches = []
        self.checked = {"quarters": 0, "requests": 0, "register accesses": 0, "core resets": 0,
                        "register-port resets": 0}

        # register port
        self.request = None
        self.request_edge = None
        self.port_in_reset = False

        # register port across a core reset
        self.scratch = {0}
        self.scratch_before = set()
        self.in_reset = False
        self.reset_seen = False
        self.reset_edge = None
        self.straddle_open = False
        self.straddle_end = None

        # An access in flight when rst_n falls is done either before the
        # reset or, if it was not done yet, once after it. In the second case
        # its acknowledge is seen at the latest when the access has passed
        # the reset synchronizer (2 clk edges), the access (1 edge), the
        # acknowledge synchronizer and the acknowledge register (up to
        # 30 ns), and the bench's sampling on the falling edge of reg_clk
        # (5 ns), counted from the release. One more edge covers a trace line
        # printed as the edge count steps.
        self.straddle_edges = 3 + math.ceil(35.0 / period_ns) + 1

    def mismatch(self, edge, text):
        self.mismatches.append(f"edge {edge}: {text}")

    # ---------------------------------------------------------------------
    # Inputs
    # ---------------------------------------------------------------------

    def writeback(self, edge, s, wave, vgpr, quarter, data):
        reg = wave * 32 + vgpr
        self.vgpr[s, reg, quarter] = data
        for operation in self.pending[s]:
            if 1 <= edge - operation.edge <= WB_FREE_LAST:
                for k in range(3):
                    if operation.reads(k) == reg and operation.allowed[k][quarter] is not None:
                        operation.allowed[k][quarter].add(data)

    def issue(self, edge, s, op):
        operation = Operation(edge, op)
        for k in range(3):
            reg = operation.reads(k)
            for q in range(4):
                if reg is None:
                    continue
                if (s, reg, q) in self.vgpr or self.reset_seen:
                    value = self.vgpr.get((s, reg, q))
                    if value is None:
                        operation.allowed[k][q] = None
                    else:
                        operation.allowed[k][q].add(value)
        if LDS in operation.kinds:
            address = operation.imm & 0xFFF
            if address in self.lds:
                operation.lds_allowed.add(self.lds[address])
            elif self.reset_seen:
                operation.lds_any = True
            for request in self.requests:
                if request.store and address in request.stored():
                    operation.lds_allowed.add(request.stored()[address])
        self.pending[s].append(operation)

    def vmem(self, edge, store, lane_en, addr, wdata, dest):
        request = Request(edge, store, lane_en, addr, wdata, dest)
        if store:
            for s in range(4):
                for operation in self.pending[s]:
                    address = operation.imm & 0xFFF
                    if LDS in operation.kinds and address in request.stored():
                        operation.lds_allowed.add(request.stored()[address])
        else:
            for i in range(8):
                if lane_en >> i & 1:
                    address = field(addr, 12 * i, 12)
                    if address not in self.lds and self.reset_seen:
                        request.data = None
                        break
                    request.data |= self.lds.get(address, 0) << (32 * i)
        self.requests.append(request)

    def done(self, edge):
        """vmem_done is high after this edge; a load was taken by its slice here."""
        if not self.requests:
            self.mismatch(edge, "vmem_done with no request outstanding")
            return None
        request = self.requests.popleft()
        self.checked["requests"] += 1
        if not request.store:
            s, wave, vgpr, quarter = request.dest
            self.vgpr[s, wave * 32 + vgpr, quarter] = request.data
        return request

    def commit_store(self, edge, request, issued):
        for s in issued:
            operation = self.pending[s][-1]
            address = operation.imm & 0xFFF
            if LDS in operation.kinds and address in request.stored():
                operation.lds_allowed.add(request.stored()[address])
        self.lds.update(request.stored())

    def core_reset(self, edge, asserted):
        if asserted and not self.in_reset:
            self.checked["core resets"] += 1
            self.in_reset = True
            self.reset_seen = True

            # everything in flight is discarded
            self.vgpr.clear()
            self.lds.clear()
            self.requests.clear()
            for queue in self.pending:
                self.finished.extend(operation for operation in queue if len(operation.quarters) == 4)
                queue.clear()

            self.scratch_before |= self.scratch
            self.scratch = {0}
            self.reset_edge = edge
            self.straddle_open = True
            self.straddle_end = None
        elif not asserted and self.in_reset:
            self.in_reset = False
            self.straddle_end = edge + self.straddle_edges

    def raise_request(self, edge, write, address, wdata):
        if self.request is not None:
            self.mismatch(edge, "register-port request raised while another is outstanding")
        self.request = (write, address, wdata)
        self.request_edge = edge

    def port_reset(self, edge, asserted):
        if asserted and not self.port_in_reset:
            self.checked["register-port resets"] += 1
            self.port_in_reset = True

            # A request cut by the reset may already have been passed to the
            # core domain, where a write still takes effect unacknowledged.
            if self.request is not None:
                write, address, wdata = self.request
                if write and address == SCRATCH:
                    self.scratch.add(wdata)
                self.request = None
        elif not asserted:
            self.port_in_reset = False

    def register(self, edge, write, address, wdata, rdata):
        if self.port_in_reset:
            self.mismatch(edge, f"register {address:02x} acknowledged while the register port is in reset")
        if self.request != (write, address, wdata):
            self.mismatch(edge, f"register {address:02x} acknowledged with no matching request")
        self.request = None

        # Only the first access acknowledged after rst_n fell can straddle
        # the reset, because every later one was requested after that. One
        # requested after the edge of the fall is done after the release, and
        # one acknowledged while the reset is asserted was done before it.
        raised_edge = self.request_edge
        self.request_edge = None
        straddle = (self.straddle_open and (self.straddle_end is None or edge <= self.straddle_end)
                    and raised_edge is not None and raised_edge <= self.reset_edge)
        before = self.scratch_before if straddle else set()
        self.straddle_open = False
        self.scratch_before = set()

        # A write returns the value held before it. A straddling write that
        # returns the value before the reset was cleared by it, and one that
        # returns the cleared value was done after it.
        self.checked["register accesses"] += 1
        if address == SCRATCH:
            allowed = before if straddle and self.in_reset else self.scratch | before
            if rdata not in allowed:
                values = ", ".join(f"{value:08x}" for value in sorted(allowed))
                self.mismatch(edge, f"register 04 reads {rdata:08x}, expected one of {values}")
            if write and straddle and rdata in before and rdata not in self.scratch:
                self.scratch = {0}
            elif write and straddle and rdata in before:
                self.scratch = {wdata, 0}
            elif write:
                self.scratch = {wdata}
            elif rdata in self.scratch and rdata not in before:
                self.scratch = {rdata}
            return
        if address == 0x00:
            expected = ID_VALUE
        elif address not in MAPPED and address != 0x20:
            expected = 0
        else:
            return
        if rdata != expected:
            self.mismatch(edge, f"register {address:02x} reads {rdata:08x}, expected {expected:08x}")

    # ---------------------------------------------------------------------
    # Outputs
    # ---------------------------------------------------------------------

    def operand(self, edge, s, tag, data):
        due = [o for o in self.pending[s] if 0 <= edge - o.edge - LATENCY <= 3]
        if not due:
            self.mismatch(edge, f"slice {s}: operand quarter with no operation due")
            return
        operation = due[0]
        q = edge - operation.edge - LATENCY
        operation.quarters.add(q)
        self.checked["quarters"] += 1
        where = f"slice {s} operation {operation.op:016x} of edge {operation.edge} quarter {q}"
        if tag != operation.tag:
            self.mismatch(edge, f"{where}: tag {tag:02x}, expected {operation.tag:02x}")
        value = operation.imm
        if LDS in operation.kinds:
            if operation.lds_seen is None:
                k = max(k for k in range(3) if operation.kinds[k] in (LDS, SCALAR))
                operation.lds_seen = data[k] & 0xFFFF_FFFF
                if not operation.lds_any and operation.lds_seen not in operation.lds_allowed:
                    self.mismatch(edge, f"{where}: LDS-direct value {operation.lds_seen:08x} not allowed")
            value = operation.lds_seen
        for k in range(3):
            kind = operation.kinds[k]
            if kind == NONE:
                good = data[k] == 0
            elif kind == VGPR:
                allowed = operation.allowed[k][q]
                good = allowed is None or data[k] in allowed
            else:
                good = data[k] == broadcast(value)
            if not good:
                self.mismatch(edge, f"{where}: source {k} is {data[k]:064x}")

    def retire(self, edge):
        for s in range(4):
            while self.pending[s] and edge - self.pending[s][0].edge - LATENCY >= 3:
                operation = self.pending[s].popleft()
                if operation.quarters != {0, 1, 2, 3}:
                    self.mismatch(edge, f"slice {s}: operation of edge {operation.edge} "
                                        f"sent quarters {sorted(operation.quarters)}")
                self.finished.append(operation)


class VrfModelA1(VrfModel):
    """Stepping A1: STATUS bit 0 is the sticky LDS conflict flag.

    The model does not follow the LDS arbitration cycle by cycle. It keeps the
    edges at which an LDS-direct read and a lane of a vector-memory request
    could have wanted one bank, and accepts bit 0 set only after such an edge
    that no reset or clear has certainly removed. Bits 31:1 must read zero.
    """

    STATUS = 0x20
    REG_PERIOD_NS = 10.0

    def __init__(self, period_ns=PERIOD_NS):
        super().__init__(period_ns)
        self.ldsd_reads = []
        self.open_requests = []
        self.set_windows = []
        self.flag_floor = -1

        # An access is made at one clk edge after its rp_req is sampled and
        # before rp_ack rises, at most eight reg_clk edges apart.
        self.access_edges = math.ceil(9 * self.REG_PERIOD_NS / period_ns) + 2

    def window(self, issue_edge, request_edge, request_done):
        """Edges at which a read of one operation and a lane could meet."""
        first = max(issue_edge + 2, request_edge + 1)
        last = issue_edge + 5 if request_done is None else min(issue_edge + 5, request_done)
        if first <= last:
            self.set_windows.append((first, last))

    def issue(self, edge, s, op):
        super().issue(edge, s, op)
        operation = self.pending[s][-1]
        if LDS in operation.kinds:
            bank = operation.imm & 0xF
            self.ldsd_reads.append((edge, bank))
            for accepted, banks, request in self.open_requests:
                if bank in banks:
                    self.window(edge, accepted, None)

    def vmem(self, edge, store, lane_en, addr, wdata, dest):
        super().vmem(edge, store, lane_en, addr, wdata, dest)
        banks = {field(addr, 12 * i, 4) for i in range(8) if lane_en >> i & 1}
        self.open_requests.append((edge, banks, self.requests[-1]))
        self.ldsd_reads = [(issued, bank) for issued, bank in self.ldsd_reads if issued + 5 > edge]
        for issued, bank in self.ldsd_reads:
            if bank in banks:
                self.window(issued, edge, None)

    def done(self, edge):
        request = super().done(edge)
        self.open_requests = [entry for entry in self.open_requests if entry[2] is not request]
        return request

    def core_reset(self, edge, asserted):
        super().core_reset(edge, asserted)
        if asserted:
            self.ldsd_reads = []
            self.open_requests = []
            self.set_windows = []
            self.flag_floor = edge

    def register(self, edge, write, address, wdata, rdata):
        super().register(edge, write, address, wdata, rdata)
        if address != self.STATUS:
            return

        # a write returns the value before it, so both are judged
        self.set_windows = [(first, last) for first, last in self.set_windows if last > self.flag_floor]
        may_be_set = any(first < edge for first, last in self.set_windows)
        if rdata >> 1:
            self.mismatch(edge, f"STATUS reads {rdata:08x}, bits 31:1 must be zero")
        elif rdata & 1 and not may_be_set:
            self.mismatch(edge, f"STATUS reads {rdata:08x} with no conflict possible since the last clear")
        if write and wdata & 1:
            self.flag_floor = max(self.flag_floor, edge - self.access_edges)


STEPPINGS = {"a0": VrfModel, "a1": VrfModelA1}


def replay(lines, flip_opnd=None, period_ns=PERIOD_NS, stepping="a0"):
    """Replay traced transfers edge by edge and return the model."""
    model = STEPPINGS[stepping](period_ns)
    events = {}
    opnd_count = 0
    for line in lines:
        words = line.split()
        if len(words) < 3 or words[0] != "TRACE":
            continue
        edge, kind, args = int(words[1]), words[2], words[3:]
        if kind == "OPND":
            opnd_count += 1
            if opnd_count == flip_opnd:
                args[2] = f"{int(args[2], 16) ^ 1:064x}"
        events.setdefault(edge, []).append((kind, args))

    for edge in sorted(events):
        step = events[edge]
        finished = None
        for kind, args in step:
            if kind == "DONE":
                finished = model.done(edge)
        for kind, args in step:
            if kind == "WB":
                s, wave, vgpr, quarter = map(int, args[:4])
                model.writeback(edge, s, wave, vgpr, quarter, int(args[4], 16))
        issued = []
        for kind, args in step:
            if kind == "ISS":
                model.issue(edge, int(args[0]), int(args[1], 16))
                issued.append(int(args[0]))
        if finished is not None and finished.store:
            model.commit_store(edge, finished, issued)
        for kind, args in step:
            if kind == "VM":
                dest = tuple(map(int, args[4:8]))
                model.vmem(edge, args[0] == "1", int(args[1], 16), int(args[2], 16), int(args[3], 16), dest)
            elif kind == "OPND":
                data = [int(word, 16) for word in args[2:5]]
                model.operand(edge, int(args[0]), int(args[1], 16), data)

        # The bench traces no core transfer once rst_n is low, so a reset
        # comes after the transfers of its edge. It also goes ahead of an
        # acknowledge on that edge, which allows the wider set of values.
        for kind, args in step:
            if kind == "RST":
                model.core_reset(edge, args[0] == "0")
        model.retire(edge)
        for kind, args in step:
            if kind == "RQ":
                model.raise_request(edge, args[0] == "1", int(args[1], 16), int(args[2], 16))
            elif kind == "RRST":
                model.port_reset(edge, args[0] == "0")
            elif kind == "RP":
                model.register(edge, args[0] == "1", int(args[1], 16), int(args[2], 16), int(args[3], 16))
    if model.requests:
        model.mismatch(max(events), f"{len(model.requests)} requests never completed")
    return model


def main():
    parser = argparse.ArgumentParser(description="Replay a VRF testbench trace against the reference model.")
    parser.add_argument("trace", help="testbench output of a run with +trace")
    parser.add_argument("--flip-opnd", type=int, metavar="N",
                        help="flip one data bit of the Nth operand event before replaying")
    parser.add_argument("--period-ns", type=float, default=PERIOD_NS,
                        help="clk period of the traced run (+period_ns)")
    parser.add_argument("--stepping", choices=sorted(STEPPINGS), default="a0",
                        help="stepping of the traced design")
    options = parser.parse_args()
    with open(options.trace) as handle:
        model = replay(handle, options.flip_opnd, options.period_ns, options.stepping)
    for text in model.mismatches[:10]:
        print("MISMATCH", text)
    counts = ", ".join(f"{number} {name}" for name, number in model.checked.items())
    print(f"model: {len(model.finished)} operations, {counts}, {len(model.mismatches)} mismatches")
    if not model.checked["quarters"]:
        print("MISMATCH no operand event in the trace")
        return 1
    return 1 if model.mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
