#!/usr/bin/env python3
"""Known answers for the reference model, worked out by hand."""

import copy
import json
import pathlib
import sys
import unittest

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import ref_model  # noqa: E402

CASES = HERE.parent / "tests" / "cases"


def load(name):
    with open(CASES / (name + ".json")) as handle:
        return json.load(handle)


def payload_from(result, group, string):
    for change in result["groups"][str(group)]["payload"]:
        if change["from_string"] == string:
            return change
    raise AssertionError(f"no list change at string {string}")


def reports(result, member):
    return [r for r in result["reports"] if r["member"] == member]


def expect_join_origin(case, group, member, string, origin):
    result = ref_model.simulate(case)
    change = payload_from(result, group, string)
    assert member in change["members"], f"member {member} not in the list from string {string}"
    assert change["origins"][str(member)] == origin, \
        f"origin {change['origins'][str(member)]}, expected {origin}"
    return result


def late_join_case(line_type):
    # group of 40 and 41 aligned on string 0, member 42 joins 35 strings later
    return {
        "line_type": line_type, "strings": 37,
        "groups": [{"group": 0, "lcas": True}],
        "members": [
            {"member": 40, "group": 0, "sq": 0, "ctrl": "NORM"},
            {"member": 41, "group": 0, "sq": 1, "ctrl": {"0": "EOS", "35": "NORM"}},
            {"member": 42, "group": 0, "sq": {"0": 63, "34": 2}, "ctrl": {"0": "IDLE", "34": "ADD", "35": "EOS"}},
        ],
    }


class JoinAtOddString(unittest.TestCase):

    def test_vc12_origin_and_boundary(self):
        # member 10 joins at epoch 3: ss_ptr = (300 + 3 * 4352 + 102) mod 512 = 146,
        # o(3) = 13056 mod 4096 = 768, origin = (146 - 768) mod 512 = 402
        result = expect_join_origin(load("lcas_join_odd_string_vc12"), 0, 10, 4, 402)
        change = payload_from(result, 0, 4)
        self.assertEqual(change["members"], [8, 9, 10])
        # b(4) = 17408 mod 4096 - 102 = 922; read (402 + 922) mod 512 = 300, written 300 + 4 * 4352 = 300 mod 512
        self.assertEqual(change["boundary_offset"], 922)
        self.assertEqual((402 + 922) % 512, (300 + 4 * 4352) % 512)
        # an origin taken as ss_ptr alone reads 256 bytes off
        self.assertEqual((146 + 922) % 512, 44)

    def test_vc12_order_and_rs_ack(self):
        result = ref_model.simulate(load("lcas_join_odd_string_vc12"))
        self.assertEqual(payload_from(result, 0, 1)["members"], [8, 9])
        self.assertEqual(ref_model.payload_bytes(result, 0, 4, 6),
                         [(8, 0), (9, 0), (10, 0), (8, 1), (9, 1), (10, 1)])
        self.assertEqual(ref_model.payload_bytes(result, 0, 3, 4), [(8, 0), (9, 0), (8, 1), (9, 1)])
        # member 10 enters the sequence in string 3, so RS-Ack toggles at the boundary of string 4
        acks = {r["string"]: r["rs_ack"] for r in reports(result, 8)}
        self.assertEqual(acks, {0: 0, 1: 0, 2: 0, 3: 0, 4: 1, 5: 1})
        idle = reports(result, 10)[0]
        self.assertEqual((idle["sq"], idle["in_group"]), (63, False))

    def test_vc12_differential_delay(self):
        # member 10 starts at byte time 201: frame 5, index 26, halved 13, so 5 * 35 + 2 * 13 = 201
        result = ref_model.simulate(load("lcas_join_odd_string_vc12"))
        epoch = result["groups"]["0"]["epochs"][0]
        self.assertEqual((epoch["differential_delay"], epoch["reference"]), (201, 10))

    def test_vc11_origin_and_boundary(self):
        # ss_ptr = (300 + 9600 + 75) mod 384 = 375, o(3) = 9600 mod 3072 = 384, origin = 375
        result = expect_join_origin(load("lcas_join_odd_string_vc11"), 3, 42, 4, 375)
        change = payload_from(result, 3, 4)
        # b(4) = 12800 mod 3072 - 75 = 437; read (375 + 437) mod 384 = 44 = (300 + 12800) mod 384
        self.assertEqual(change["boundary_offset"], 437)
        self.assertEqual((375 + 437) % 384, (300 + 4 * 3200) % 384)

    def test_vc11_crc_error_and_lom(self):
        result = ref_model.simulate(load("lcas_join_odd_string_vc11"))
        self.assertEqual(payload_from(result, 3, 6)["members"], [41, 42])
        self.assertEqual(payload_from(result, 3, 7)["members"], [40, 42])
        self.assertEqual(payload_from(result, 3, 8)["members"], [40, 41, 42])
        # member 40 comes back with the same origin, since it slipped no byte
        self.assertEqual(payload_from(result, 3, 7)["origins"]["40"], 75)
        status = {(r["string"], r["member"]): r["status"] for r in result["reports"]}
        self.assertEqual(status[(5, 40)], "FAIL")
        self.assertEqual(status[(6, 41)], "FAIL")
        self.assertEqual(status[(7, 41)], "OK")
        lom = [r for r in reports(result, 41) if r["string"] == 6][0]
        self.assertEqual(lom["rx_mst_base"], 5)
        self.assertFalse(any(e["sequence_alarm"] for e in result["groups"]["3"]["epochs"]))
        acks = [r["rs_ack"] for r in reports(result, 42)]
        self.assertEqual(acks, [0, 0, 0, 0, 1, 1, 1, 1, 1])

    def test_vc11_written_rules(self):
        case = load("lcas_join_odd_string_vc11")
        case["rules"] = "written"
        result = ref_model.simulate(case)
        # lists [41, 42] (SQ 1, 2) and [40, 42] (SQ 0, 2) have gaps
        alarms = [e["string"] for e in result["groups"]["3"]["epochs"] if e["sequence_alarm"]]
        self.assertEqual(alarms, [5, 6])
        acks = [r["rs_ack"] for r in reports(result, 42)]
        self.assertEqual(acks, [0, 1, 1, 1, 0, 0, 1, 0, 1])


class LateJoinAnchor(unittest.TestCase):

    def test_vc11_mod_32_anchor_is_256_bytes_off(self):
        # o(35) = 112000 mod 3072 = 1408, the mod-32 rule gives 3 * 128 = 384: 1024 mod 384 = 256
        result = ref_model.simulate(late_join_case("VC-11"))
        errors = result["groups"]["0"]["anchor_errors"]
        self.assertEqual(len(errors), 1)
        self.assertEqual((errors[0]["member"], errors[0]["string"], errors[0]["error_bytes"]), (42, 35, 256))

    def test_vc12_mod_32_anchor_holds(self):
        result = ref_model.simulate(late_join_case("VC-12"))
        self.assertEqual(result["groups"]["0"]["anchor_errors"], [])

    def test_self_check_catches_the_mod_32_anchor(self):
        original = ref_model.Line.offset
        ref_model.Line.offset = ref_model.Line.written_offset
        try:
            with self.assertRaises(AssertionError):
                ref_model.simulate(late_join_case("VC-11"))
        finally:
            ref_model.Line.offset = original


class DelayOf33Milliseconds(unittest.TestCase):

    def test_excess_delay(self):
        # 33 ms = 264 frames = 9240 byte times, far over 494
        result = ref_model.simulate(load("delay_33ms_vc12"))
        for epoch in result["groups"]["1"]["epochs"]:
            self.assertEqual(epoch["differential_delay"], 9240)
            self.assertEqual(epoch["differential_delay_field"], 2047)
            self.assertEqual(epoch["excess_delay"], [1])
            self.assertEqual((epoch["next_list"], epoch["reference"]), ([0], 0))
        self.assertEqual({r["status"] for r in reports(result, 1)}, {"FAIL"})
        self.assertEqual({r["status"] for r in reports(result, 0)}, {"OK"})

    def test_one_string_modulus_would_alias(self):
        # taken modulo one string of 4480 byte times the same delay looks like 280, inside the limit
        self.assertEqual(9240 % 4480, 280)
        case = load("delay_33ms_vc12")
        case["members"][1]["delay"] = 280
        result = ref_model.simulate(case)
        self.assertEqual(result["groups"]["1"]["epochs"][0]["excess_delay"], [])


class BadInput(unittest.TestCase):

    def test_wrong_stimulus_fails_the_known_answer(self):
        # one byte more of write pointer moves the origin to 403, so the check must fail
        case = load("lcas_join_odd_string_vc12")
        case["members"][2]["write_start"] = 301
        with self.assertRaises(AssertionError):
            expect_join_origin(case, 0, 10, 4, 402)

    def test_malformed_cases_are_refused(self):
        base = load("lcas_join_odd_string_vc12")
        duplicate = copy.deepcopy(base)
        duplicate["members"][1]["member"] = 8
        unknown_group = copy.deepcopy(base)
        unknown_group["members"][0]["group"] = 5
        bad_ctrl = copy.deepcopy(base)
        bad_ctrl["members"][0]["ctrl"] = "NORMAL"
        short_list = copy.deepcopy(base)
        short_list["members"][0]["sq"] = [0, 0]
        for case in (duplicate, unknown_group, bad_ctrl, short_list):
            with self.assertRaises(ref_model.CaseError):
                ref_model.simulate(case)


if __name__ == "__main__":
    unittest.main(verbosity=2)
