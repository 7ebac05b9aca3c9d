#!/usr/bin/env python3
"""Cycle-level reference model of the queue manager at its core ports."""

import argparse
import collections
import random
import sys

NUM_QUEUES = 32
NUM_PORTS = 4
NUM_BANKS = 4
NUM_COLUMNS = 4
QUEUE_CAP = 224
SKID_DEPTH = 2

# interface values, also the defaults of the model parameters
VISIBILITY = 4
LATENCY = 8
WQ_DEPTH = 16

# These fix the internal delays of the throughput part. The port behaviour
# does not depend on them as long as preallocation keeps up.
ALLOC_CYCLES = 8
POP_TO_CREDIT = 3
PUSH_DELAY = 3
READ_TO_MACRO = 2


def bank_of(queue, position):
    return (queue + (position >> 4)) % NUM_BANKS


class QueueManager:
    """Ports of revati_qm, one call of step() per core cycle.

    step() takes the inputs of a cycle and returns the outputs of the same
    cycle: ready values are registered, so they are known before the inputs.
    """

    def __init__(self, visibility=VISIBILITY, latency=LATENCY, wq_depth=WQ_DEPTH, model_credits=True):
        self.visibility = visibility
        self.latency = latency
        self.wq_depth = wq_depth
        self.model_credits = model_credits
        self.cycle = 0

        self.skid = [collections.deque() for _ in range(NUM_PORTS)]
        self.enq_ready = True
        self.limit = [QUEUE_CAP] * NUM_QUEUES
        self.limit_hold = [0] * NUM_PORTS

        self.tail = [0] * NUM_QUEUES
        self.next_valid = [False] * NUM_QUEUES
        self.alloc_done = [ALLOC_CYCLES] * NUM_QUEUES
        self.visible = [0] * NUM_QUEUES
        self.head = [0] * NUM_QUEUES
        self.room_head = [0] * NUM_QUEUES
        self.room_head_updates = collections.defaultdict(list)
        self.store = [dict() for _ in range(NUM_QUEUES)]

        # tail updates in flight to the visible tail, by the cycle they land
        self.visible_updates = collections.defaultdict(list)

        # bank columns: credits at the top, write queues in the banks
        self.credit = [[wq_depth] * NUM_COLUMNS for _ in range(NUM_BANKS)]
        self.write_queue = [[0] * NUM_COLUMNS for _ in range(NUM_BANKS)]
        self.pushes = collections.defaultdict(list)
        self.credit_returns = collections.defaultdict(list)
        self.macro_reads = collections.defaultdict(set)

        self.responses = {}

    # room rule: count after the write may not exceed the limit or the cap
    # a limit of 1 to 3 is stored as 4, the most entries of one set for a queue
    def set_limit(self, queue, value):
        value &= 0xFF
        if 0 < value < NUM_PORTS:
            value = NUM_PORTS
        self.limit[queue] = min(value, QUEUE_CAP)

    def count(self, queue):
        return (self.visible[queue] - self.head[queue]) % 256

    def nonempty(self):
        return [int(self.visible[q] != self.head[q]) for q in range(NUM_QUEUES)]

    def step(self, enq=(), deq=None):
        """enq: up to four (queue, entry) or None per port; deq: queue or None.

        Returns a dict with this cycle's accepted flags and response.
        """
        now = self.cycle
        accepted = [False] * NUM_PORTS
        enq = list(enq) + [None] * (NUM_PORTS - len(enq))

        # events that land in this cycle
        for bank, column in self.pushes.pop(now, []):
            self.write_queue[bank][column] += 1
        for bank, column in self.credit_returns.pop(now, []):
            self.credit[bank][column] += 1
        for queue, position in self.visible_updates.pop(now, []):
            self.visible[queue] = position
        for queue, position in self.room_head_updates.pop(now, []):
            self.room_head[queue] = position

        # write-queue pops, one per column, none in a bank whose macros are read
        reading = self.macro_reads.pop(now, set())
        for bank in range(NUM_BANKS):
            if bank in reading:
                continue
            for column in range(NUM_COLUMNS):
                if self.write_queue[bank][column]:
                    self.write_queue[bank][column] -= 1
                    self.credit_returns[now + POP_TO_CREDIT].append((bank, column))

        # preallocation finishing
        for queue in range(NUM_QUEUES):
            if not self.next_valid[queue] and now >= self.alloc_done[queue]:
                self.next_valid[queue] = True

        # dequeue: accepted now, head stage next cycle; the model runs the
        # head stage now against the visible tail of the next cycle, which is
        # the same because the visible tail changes only at cycle ends.
        response = None
        if deq is not None:
            response = self._head_stage(deq, now)
            self.responses[now + self.latency] = response

        # enqueue set of the heads of the skid buffers
        self._schedule(now)

        # port acceptance with the registered ready of this cycle
        if self.enq_ready:
            for port, item in enumerate(enq):
                if item is not None:
                    self.skid[port].append(item)
                    accepted[port] = True
        self.enq_ready = all(len(buffer) < SKID_DEPTH for buffer in self.skid)

        self.cycle += 1
        return {"accepted": accepted, "response": self.responses.pop(now, None)}

    def _head_stage(self, queue, now):
        head_stage = now + 1
        visible = self.visible[queue]
        for cycle in range(now + 1, head_stage + 1):
            for update_queue, position in self.visible_updates.get(cycle, []):
                if update_queue == queue:
                    visible = position
        head = self.head[queue]
        n = min(4 - (head & 3), (visible - head) % 256)
        mask = 0
        data = [0] * NUM_COLUMNS
        for i in range(n):
            position = (head + i) % 256
            column = position & 3
            mask |= 1 << column
            data[column] = self.store[queue].pop(position)
        if n:
            self.macro_reads[head_stage + READ_TO_MACRO].add(bank_of(queue, head))
        self.head[queue] = (head + n) % 256

        # the room check sees the head written by the head stage one cycle later
        self.room_head_updates[now + 2].append((queue, self.head[queue]))
        return {"queue": queue, "mask": mask, "data": data}

    def _schedule(self, now):
        entries = [(port, self.skid[port][0]) for port in range(NUM_PORTS) if self.skid[port]]
        if not entries:
            return

        # positions, in port order within the cycle
        tail = list(self.tail)
        placed = []
        for port, (queue, entry) in entries:
            placed.append((port, queue, entry, tail[queue]))
            tail[queue] = (tail[queue] + 1) % 256

        # all-or-nothing conditions
        need = collections.Counter()
        held_by_limit = set()
        crossing = set()
        for port, queue, entry, position in placed:
            need[(bank_of(queue, position), position & 3)] += 1
            count_after = (position - self.room_head[queue]) % 256 + 1
            if count_after > self.limit[queue] or count_after > QUEUE_CAP:
                held_by_limit.add(port)
            if (position & 15) == 15:
                crossing.add(queue)
        credit_ok = not self.model_credits or all(
            self.credit[bank][column] >= n for (bank, column), n in need.items())
        pages_ok = all(self.next_valid[queue] for queue in crossing)
        if held_by_limit:
            for port in held_by_limit:
                self.limit_hold[port] += 1
        if not (credit_ok and pages_ok and not held_by_limit):
            return

        # the set goes ahead
        for port, queue, entry, position in placed:
            self.skid[port].popleft()
            self.store[queue][position] = entry
            bank, column = bank_of(queue, position), position & 3
            if self.model_credits:
                self.credit[bank][column] -= 1
                self.pushes[now + PUSH_DELAY].append((bank, column))
        for queue in set(q for _, q, _, _ in placed):
            self.visible_updates[now + self.visibility].append((queue, tail[queue]))
        for queue in crossing:
            self.next_valid[queue] = False
            self.alloc_done[queue] = now + ALLOC_CYCLES
        self.tail = tail


def throughput(wq_depth, cycles=20000, warmup=2000, seed=1):
    rng = random.Random(seed)
    model = QueueManager(wq_depth=wq_depth)
    enq_count = 0
    deq_count = 0
    turn = 0
    lowest = wq_depth
    for cycle in range(cycles):
        offered = [(rng.randrange(NUM_QUEUES), cycle & 0xFFFFFF) for _ in range(NUM_PORTS)]

        # round robin over the queues that the egress sees as non-empty
        nonempty = model.nonempty()
        request = None
        for i in range(NUM_QUEUES):
            queue = (turn + i) % NUM_QUEUES
            if nonempty[queue]:
                request = queue
                turn = queue + 1
                break

        result = model.step(offered, request)
        if cycle >= warmup:
            enq_count += sum(result["accepted"])
            if result["response"]:
                deq_count += bin(result["response"]["mask"]).count("1")
        lowest = min(lowest, min(min(row) for row in model.credit))
    span = cycles - warmup
    throughput.lowest_credit = lowest
    return 1000.0 * enq_count / span, 1000.0 * deq_count / span


def selftest(args):
    failures = []
    checks = [0]

    def expect(name, condition):
        checks[0] += 1
        if not condition:
            failures.append(name)

    def make():
        return QueueManager(visibility=args.visibility, latency=args.latency, wq_depth=args.wq_depth)

    # visibility: accepted at t, returned by a request at t+4, not at t+3
    for delay, returned in ((3, False), (4, True)):
        model = make()
        model.step([(5, 0xABCDE)])
        for _ in range(delay - 1):
            model.step()
        model.step(deq=5)
        responses = [model.step()["response"] for _ in range(LATENCY + 2)]
        hits = [r for r in responses if r and r["mask"]]
        expect(f"visibility at t+{delay}", bool(hits) == returned)

    # latency: response exactly 8 cycles after the request, empty queue mask 0
    model = make()
    model.step(deq=3)
    seen = [model.step()["response"] for _ in range(LATENCY + 2)]
    arrival = [i + 1 for i, r in enumerate(seen) if r is not None]
    expect("latency 8", arrival == [LATENCY])
    expect("empty queue mask 0", bool(arrival) and seen[arrival[0] - 1]["mask"] == 0)

    # n and mask by column: six entries, reads return 4 then 2 from column 0
    model = make()
    model.step([(7, 1), (7, 2), (7, 3), (7, 4)])
    model.step([(7, 5), (7, 6)])
    for _ in range(VISIBILITY + 2):
        model.step()
    model.step(deq=7)
    model.step(deq=7)
    model.step(deq=7)
    out = [model.step()["response"] for _ in range(LATENCY + 2)]
    out = [r for r in out if r]
    expect("first read 4 lanes", out[0]["mask"] == 0b1111 and out[0]["data"] == [1, 2, 3, 4])
    expect("second read 2 lanes", out[1]["mask"] == 0b0011 and out[1]["data"][:2] == [5, 6])
    expect("third read empty", out[2]["mask"] == 0)

    # n = min(4 - head[1:0], visible - head): head at offset 2 returns lanes 2 and 3
    model = make()
    model.step([(1, 10), (1, 11), (1, 12), (1, 13)])
    model.step([(1, 14), (1, 15)])
    for _ in range(VISIBILITY + 2):
        model.step()
    model.step(deq=1)
    out = [model.step()["response"] for _ in range(LATENCY + 2)]
    out = [r for r in out if r]
    expect("unaligned head lanes", out[0]["mask"] == 0b1111)

    # limit hold: limit 4, fifth entry waits until a dequeue makes room
    model = make()
    model.set_limit(9, 4)
    for entry in range(5):
        model.step([(9, entry)])
        model.step()
    for _ in range(VISIBILITY + 2):
        model.step()
    expect("limit holds fifth entry", model.count(9) == 4 and model.limit_hold[0] > 0)
    model.step(deq=9)
    for _ in range(VISIBILITY + 4):
        model.step()
    expect("fifth entry after room", model.count(9) == 1)

    # a limit of 1 to 3 reads 4, so a whole set fits an empty queue
    model = make()
    model.set_limit(6, 2)
    expect("limit 2 stored as 4", model.limit[6] == NUM_PORTS)
    model.step([(6, 0), (6, 1), (6, 2), None])
    for _ in range(VISIBILITY + 2):
        model.step()
    expect("three entries under limit 2", model.count(6) == 3)

    # cap: limit writes above 224 read back as 224
    model = make()
    model.set_limit(0, 255)
    expect("limit clamps at 224", model.limit[0] == QUEUE_CAP)

    # throughput at the chosen depth
    enq_rate, deq_rate = throughput(args.wq_depth, cycles=8000, warmup=1000)
    expect(f"enqueue rate {enq_rate:.0f} >= 3600", enq_rate >= 3600)
    expect(f"dequeue rate {deq_rate:.0f} >= 3600", deq_rate >= 3600)

    for name in failures:
        print(f"FAIL {name}")
    print(f"selftest: {checks[0] - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--throughput", action="store_true")
    parser.add_argument("--visibility", type=int, default=VISIBILITY)
    parser.add_argument("--latency", type=int, default=LATENCY)
    parser.add_argument("--wq-depth", type=int, default=WQ_DEPTH)
    args = parser.parse_args()

    status = 0
    if args.throughput:
        print("WQ_DEPTH  enqueue/kcycle  dequeue/kcycle  lowest credit")
        for depth in (8, 12, 16, 20, 24):
            enq_rate, deq_rate = throughput(depth)
            print(f"{depth:8d}  {enq_rate:14.0f}  {deq_rate:14.0f}  {throughput.lowest_credit:13d}")
    if args.selftest or not args.throughput:
        status = selftest(args)
    return status


if __name__ == "__main__":
    sys.exit(main())
