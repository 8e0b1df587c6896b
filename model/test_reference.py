#!/usr/bin/env python3
"""Reference model self-test"""

import os
import sys
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from reference import check_trace

MEMORY_WRITE, MESSAGE, MEMORY_READ, CONFIG_READ, CONFIG_WRITE, ATOMIC = 0, 1, 2, 3, 4, 5
COMPLETION, COMPLETION_DATA, UIO_REQUEST, UIO_COMPLETION = 6, 7, 8, 9


def descriptor(code, vc=0, ro=0, ido=0, requester=0, data=0, pointer=0):
    return (
        (code << 48)
        | (vc << 47)
        | (ro << 46)
        | (ido << 45)
        | (requester << 29)
        | (data << 20)
        | pointer
    )


def entry(stamp, value):
    return (stamp << 52) | value


def credit(pool, headers=8, data=64, cycle=0):
    return ("update", cycle, pool, headers, data)


def all_credit(cycle=0):
    return [credit(pool, cycle=cycle) for pool in range(8)]


# Legal traces

def test_posted_then_read_in_order():
    write = descriptor(MEMORY_WRITE, requester=5, data=4, pointer=1)
    read = descriptor(MEMORY_READ, requester=5, pointer=2)
    trace = all_credit() + [
        ("ingress", 10, 0, write),
        ("ingress", 10, 1, read),
        ("grant", 14, 0, entry(0, write)),
        ("grant", 15, 0, entry(1, read)),
    ]
    assert check_trace(trace, drained=True) == []


def test_read_with_ido_passes_other_requester():
    write = descriptor(MEMORY_WRITE, requester=5, data=4)
    read = descriptor(MEMORY_READ, ido=1, requester=6)
    trace = all_credit() + [
        ("ingress", 10, 0, write),
        ("ingress", 10, 1, read),
        ("grant", 14, 0, entry(1, read)),
        ("grant", 15, 0, entry(0, write)),
    ]
    assert check_trace(trace, drained=True) == []


def test_completion_with_ro_passes_posted():
    write = descriptor(MEMORY_WRITE, requester=5, data=4)
    completion = descriptor(COMPLETION_DATA, ro=1, requester=5, data=2)
    trace = all_credit() + [
        ("ingress", 10, 0, write),
        ("ingress", 11, 0, completion),
        ("grant", 15, 0, entry(1, completion)),
        ("grant", 16, 0, entry(0, write)),
    ]
    assert check_trace(trace, drained=True) == []


def test_posted_passes_waiting_read_and_other_vc():
    read = descriptor(MEMORY_READ, requester=1)
    other_vc_read = descriptor(MEMORY_READ, vc=1, requester=1)
    write = descriptor(MEMORY_WRITE, requester=1, data=1)
    trace = all_credit() + [
        ("ingress", 10, 0, read),
        ("ingress", 10, 1, write),
        ("ingress", 11, 0, other_vc_read),
        ("grant", 14, 0, entry(0, write)),
        ("grant", 15, 0, entry(0, other_vc_read)),
        ("grant", 16, 0, entry(0, read)),
    ]
    assert check_trace(trace, drained=True) == []


def test_uio_has_no_obligation():
    write = descriptor(MEMORY_WRITE, data=1)
    uio = descriptor(UIO_REQUEST, data=1)
    trace = all_credit() + [
        ("ingress", 10, 0, write),
        ("ingress", 10, 1, uio),
        ("grant", 14, 0, entry(0, uio)),
        ("grant", 14, 1, entry(0, write)),
    ]
    assert check_trace(trace, drained=True) == []


def test_credit_update_three_cycles_before_grant():
    write = descriptor(MEMORY_WRITE, data=3)
    trace = [
        ("ingress", 10, 0, write),
        ("update", 11, 0, 1, 3),
        ("grant", 14, 0, entry(0, write)),
    ]
    assert check_trace(trace, drained=True) == []


def test_reserved_type_is_dropped():
    reserved = descriptor(12)
    read = descriptor(MEMORY_READ)
    trace = all_credit() + [
        ("ingress", 10, 0, reserved),
        ("ingress", 10, 1, read),
        ("grant", 14, 0, entry(0, read)),
    ]
    assert check_trace(trace, drained=True) == []


# Illegal traces

def test_read_passes_posted_write():
    write = descriptor(MEMORY_WRITE, requester=5, data=4)
    read = descriptor(MEMORY_READ, requester=6)
    trace = all_credit() + [
        ("ingress", 10, 0, write),
        ("ingress", 10, 1, read),
        ("grant", 14, 0, entry(1, read)),
        ("grant", 15, 0, entry(0, write)),
    ]
    violations = check_trace(trace)
    assert len(violations) == 1
    assert "non-posted header 1 passes posted header 0" in violations[0]


def test_read_with_ido_passes_same_requester():
    write = descriptor(MEMORY_WRITE, requester=5, data=4)
    read = descriptor(MEMORY_READ, ido=1, requester=5)
    trace = all_credit() + [
        ("ingress", 10, 0, write),
        ("ingress", 10, 1, read),
        ("grant", 14, 0, entry(1, read)),
    ]
    assert any("passes posted" in v for v in check_trace(trace))


def test_ro_pass_with_ro_disabled():
    write = descriptor(MEMORY_WRITE, data=4)
    completion = descriptor(COMPLETION, ro=1)
    trace = all_credit() + [
        ("ingress", 10, 0, write),
        ("ingress", 10, 1, completion),
        ("grant", 14, 0, entry(1, completion)),
    ]
    assert check_trace(trace, ro_en=True) == []
    assert any("passes posted" in v for v in check_trace(trace, ro_en=False))


def test_completion_passes_completion():
    first = descriptor(COMPLETION, requester=1, pointer=1)
    second = descriptor(COMPLETION, requester=1, pointer=2)
    trace = all_credit() + [
        ("ingress", 10, 0, first),
        ("ingress", 10, 1, second),
        ("grant", 14, 0, entry(0, second)),
    ]
    assert any("completion header 1 passes completion header 0" in v for v in check_trace(trace))


def test_uio_out_of_queue_order():
    first = descriptor(UIO_REQUEST, pointer=1)
    second = descriptor(UIO_REQUEST, pointer=2)
    trace = all_credit() + [
        ("ingress", 10, 0, first),
        ("ingress", 10, 1, second),
        ("grant", 14, 0, entry(1, second)),
    ]
    assert any("queue 6 entry 1 leaves before entry 0" in v for v in check_trace(trace))


def test_duplicated_grant():
    write = descriptor(MEMORY_WRITE, data=1)
    trace = all_credit() + [
        ("ingress", 10, 0, write),
        ("grant", 14, 0, entry(0, write)),
        ("grant", 15, 0, entry(0, write)),
    ]
    assert any("matches no waiting header" in v for v in check_trace(trace))


def test_lost_header():
    write = descriptor(MEMORY_WRITE, data=1)
    read = descriptor(MEMORY_READ)
    trace = all_credit() + [
        ("ingress", 10, 0, write),
        ("ingress", 10, 1, read),
        ("grant", 14, 0, entry(0, write)),
    ]
    assert check_trace(trace) == []
    assert any("never granted" in v for v in check_trace(trace, drained=True))


def test_wrong_stamp():
    write = descriptor(MEMORY_WRITE, data=1)
    read = descriptor(MEMORY_READ)
    trace = all_credit() + [
        ("ingress", 10, 0, write),
        ("ingress", 10, 1, read),
        ("grant", 14, 0, entry(0, write)),
        ("grant", 15, 0, entry(0, read)),
    ]
    assert any("matches no waiting header" in v for v in check_trace(trace))


def test_grant_without_credit():
    write = descriptor(MEMORY_WRITE, data=3)
    trace = [
        ("ingress", 10, 0, write),
        ("update", 12, 0, 1, 3),
        ("grant", 14, 0, entry(0, write)),
    ]
    assert any("header credit" in v for v in check_trace(trace))


def test_too_little_data_credit():
    write = descriptor(MEMORY_WRITE, data=4)
    trace = [
        ("update", 0, 0, 1, 3),
        ("ingress", 10, 0, write),
        ("grant", 14, 0, entry(0, write)),
    ]
    assert any("data credit" in v for v in check_trace(trace))


def test_grant_too_soon():
    write = descriptor(MEMORY_WRITE, data=1)
    trace = all_credit() + [
        ("ingress", 10, 0, write),
        ("grant", 13, 0, entry(0, write)),
    ]
    assert any("before its header can reach egress" in v for v in check_trace(trace))


def test_lane_one_alone():
    write = descriptor(MEMORY_WRITE, data=1)
    trace = all_credit() + [
        ("ingress", 10, 1, write),
    ]
    assert any("lane 1 without lane 0" in v for v in check_trace(trace))


# Stamps

def test_stamps_follow_posted_sequence():
    trace = [credit(0, headers=4100, data=0), credit(1, headers=1, data=0)]
    grants = []
    for number in range(4100):
        write = descriptor(MEMORY_WRITE, data=0, pointer=number)
        trace.append(("ingress", 10 + number, 0, write))
        grants.append(("grant", 14 + number, 0, entry(number % 4096, write)))
    read = descriptor(MEMORY_READ)
    trace.append(("ingress", 5000, 0, read))
    grants.append(("grant", 5004, 0, entry(4100 % 4096, read)))
    events = sorted(trace + grants, key=lambda event: event[1])
    assert check_trace(events, drained=True) == []


def run_all():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_all())
