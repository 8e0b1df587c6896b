#!/usr/bin/env python3
"""TLP ordering reference model"""

import sys
from dataclasses import dataclass

STAMP_MODULUS = 4096
QUEUE_COUNT = 8

POSTED, NONPOSTED, COMPLETION, UIO = "posted", "non-posted", "completion", "uio"

TYPE_CLASS = {
    0: POSTED,
    1: POSTED,
    2: NONPOSTED,
    3: NONPOSTED,
    4: NONPOSTED,
    5: NONPOSTED,
    6: COMPLETION,
    7: COMPLETION,
    8: UIO,
    9: UIO,
}

# Queues that never park leave in arrival order
IN_ORDER_QUEUES = {2, 5, 6, 7}


@dataclass
class Header:
    cycle: int
    lane: int
    descriptor: int
    kind: str
    vc: int
    queue: int
    ro: bool
    ido: bool
    requester: int
    data: int
    stamp: int
    order: int
    granted: bool = False

    @property
    def entry(self):
        return (self.stamp << 52) | self.descriptor


def decode(descriptor):
    code = (descriptor >> 48) & 0xF
    kind = TYPE_CLASS.get(code)
    vc = (descriptor >> 47) & 1
    if kind is None:
        queue = None
    elif code == 8:
        queue = 6
    elif code == 9:
        queue = 7
    else:
        queue = {POSTED: 0, NONPOSTED: 1, COMPLETION: 2}[kind] + 3 * vc
    return {
        "code": code,
        "kind": kind,
        "vc": vc,
        "queue": queue,
        "ro": bool((descriptor >> 46) & 1),
        "ido": bool((descriptor >> 45) & 1),
        "requester": (descriptor >> 29) & 0xFFFF,
        "data": (descriptor >> 20) & 0x1FF,
    }


def may_pass(later, earlier, ro_en, ido_en):
    """Say whether header later may leave before the older header earlier."""
    if later.kind == UIO or earlier.kind == UIO or later.vc != earlier.vc:
        return True
    relaxed_id = ido_en and later.ido and later.requester != earlier.requester
    if earlier.kind == POSTED:
        if later.kind == NONPOSTED:
            return relaxed_id
        return (ro_en and later.ro) or relaxed_id
    if earlier.kind == COMPLETION and later.kind == COMPLETION:
        return False
    return True


class Reference:
    def __init__(self, ro_en=True, ido_en=True, min_latency=4, credit_latency=3):
        self.ro_en = ro_en
        self.ido_en = ido_en
        self.min_latency = min_latency
        self.credit_latency = credit_latency
        self.psn_next = [0, 0]
        self.uio_count = 0
        self.headers = []
        self.waiting = []
        self.updates = [[] for _ in range(QUEUE_COUNT)]
        self.given = [[0, 0] for _ in range(QUEUE_COUNT)]
        self.spent = [[0, 0] for _ in range(QUEUE_COUNT)]
        self.last_cycle = None
        self.lanes_seen = {}
        self.violations = []
        self.dropped = 0

    def fail(self, cycle, text):
        self.violations.append(f"cycle {cycle}: {text}")

    def check_time(self, cycle):
        if self.last_cycle is not None and cycle < self.last_cycle:
            self.fail(cycle, "trace goes back in time")
        self.last_cycle = cycle

    def check_lane(self, port, cycle, lane):
        if self.lanes_seen.get(port, (None,))[0] != cycle:
            self.lanes_seen[port] = (cycle, set())
        seen = self.lanes_seen[port][1]
        if lane in seen:
            self.fail(cycle, f"{port} lane {lane} used twice")
        if lane == 1 and 0 not in seen:
            self.fail(cycle, f"{port} lane 1 without lane 0")
        if lane not in (0, 1):
            self.fail(cycle, f"{port} lane {lane} does not exist")
        seen.add(lane)

    # Stamp and queue an ingress header
    def ingress(self, cycle, lane, descriptor):
        self.check_time(cycle)
        self.check_lane("ingress", cycle, lane)
        fields = decode(descriptor)
        if fields["kind"] is None:
            self.dropped += 1
            return None
        if fields["kind"] == UIO:
            stamp = self.uio_count
            self.uio_count = (self.uio_count + 1) % STAMP_MODULUS
        else:
            vc = fields["vc"]
            stamp = self.psn_next[vc]
            if fields["kind"] == POSTED:
                self.psn_next[vc] = (stamp + 1) % STAMP_MODULUS
        header = Header(
            cycle=cycle,
            lane=lane,
            descriptor=descriptor,
            kind=fields["kind"],
            vc=fields["vc"],
            queue=fields["queue"],
            ro=fields["ro"],
            ido=fields["ido"],
            requester=fields["requester"],
            data=fields["data"],
            stamp=stamp,
            order=len(self.headers),
        )
        self.headers.append(header)
        self.waiting.append(header)
        return header

    def update(self, cycle, pool, headers, data):
        self.check_time(cycle)
        if not 0 <= pool < QUEUE_COUNT:
            self.fail(cycle, f"credit update for pool {pool} that does not exist")
            return
        self.updates[pool].append((cycle, headers, data))

    # Count updates taken early enough to pay for a grant at this cycle
    def credit_given(self, pool, cycle):
        pending = self.updates[pool]
        while pending and pending[0][0] <= cycle - self.credit_latency:
            _, header_count, data_count = pending.pop(0)
            self.given[pool][0] += header_count
            self.given[pool][1] += data_count
        return self.given[pool]

    # Match a grant to the oldest waiting header with that entry
    def grant(self, cycle, lane, entry):
        self.check_time(cycle)
        self.check_lane("egress", cycle, lane)
        waiting = [h for h in self.waiting if h.entry == entry]
        if not waiting:
            self.fail(cycle, f"grant {entry:016x} matches no waiting header (lost or duplicated)")
            return None
        early = [h for h in waiting if cycle - h.cycle >= self.min_latency]
        if not early:
            self.fail(cycle, f"grant {entry:016x} comes before its header can reach egress")
            return None
        header = early[0]

        for other in self.waiting:
            if other.order >= header.order:
                break
            if not may_pass(header, other, self.ro_en, self.ido_en):
                self.fail(
                    cycle,
                    f"{header.kind} header {header.order} passes {other.kind} header {other.order}",
                )
            elif header.queue == other.queue and header.queue in IN_ORDER_QUEUES:
                self.fail(cycle, f"queue {header.queue} entry {header.order} leaves before entry {other.order}")

        spent = self.spent[header.queue]
        spent[0] += 1
        spent[1] += header.data
        given_headers, given_data = self.credit_given(header.queue, cycle)
        if spent[0] > given_headers:
            self.fail(cycle, f"pool {header.queue} spends header credit it was not given")
        if spent[1] > given_data:
            self.fail(cycle, f"pool {header.queue} spends data credit it was not given")

        header.granted = True
        self.waiting.remove(header)
        return header

    def finish(self, drained=False):
        if drained:
            for header in self.waiting:
                if not header.granted:
                    self.fail(self.last_cycle, f"header {header.order} ({header.kind}) never granted")
        return self.violations


def check_trace(events, drained=False, **options):
    """Run a list of events and return the violations found."""
    reference = Reference(**options)
    for event in events:
        kind, cycle = event[0], event[1]
        # Start afresh after a core reset, which discards every queued header and credit
        if kind == "reset":
            reference = Reference(**options)
        elif kind == "ingress":
            reference.ingress(cycle, event[2], event[3])
        elif kind == "grant":
            reference.grant(cycle, event[2], event[3])
        elif kind == "update":
            reference.update(cycle, event[2], event[3], event[4])
        else:
            raise ValueError(f"unknown event {kind}")
    return reference.finish(drained)


def read_trace(path):
    """Read lines of I cycle lane descriptor, G cycle lane entry, U cycle pool headers data, R cycle."""
    names = {"I": "ingress", "G": "grant", "U": "update", "R": "reset"}
    events = []
    with open(path) as trace:
        for line in trace:
            words = line.split("#")[0].split()
            if not words:
                continue
            kind = names[words[0]]
            if kind == "reset":
                events.append((kind, int(words[1])))
            elif kind == "update":
                events.append((kind, int(words[1]), int(words[2]), int(words[3]), int(words[4])))
            else:
                events.append((kind, int(words[1]), int(words[2]), int(words[3], 16)))
    return events


def main(argv):
    if len(argv) < 2:
        print("usage: reference.py TRACE [--drained]")
        return 2
    events = read_trace(argv[1])
    violations = check_trace(events, drained="--drained" in argv)
    print(f"reference: {len(events)} events read from {argv[1]}")
    for violation in violations:
        print(f"reference: {violation}")
    if violations:
        print(f"reference: FAIL, {len(violations)} violations")
        return 1
    print("reference: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
