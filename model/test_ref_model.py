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


def lists_by_string(result, group):
    return {change["from_string"]: change["members"] for change in result["groups"][str(group)]["payload"]}


def expect_lists(result, group, expected):
    lists = lists_by_string(result, group)
    assert lists == expected, f"group {group} lists {lists}, expected {expected}"


def member_row(result, member, string):
    return result["members"][str(member)][string]


def expect_repeat(result, member, string, pointer):
    # the return string starts at the pointer of the last taken string, so only the cleared mark makes it new
    row = member_row(result, member, string)
    found = (row["start_pointer"], row["last_taken_pointer"], row["repeats_last_taken"],
             row["taken_mark"], row["new"], row["new_by_pointer_alone"])
    assert found == (pointer, pointer, True, False, True, False), \
        f"member {member} string {string}: pointer row {found}, expected a repeat of {pointer}"


def report_of(result, member, string):
    found = [r for r in result["reports"] if r["member"] == member and r["string"] == string]
    return found[0] if found else None


def loss_rows(result, group):
    # member, string, position, loss time, close times, before the close, latest, stops
    keys = ("member", "string", "position", "loss_time", "close_times", "before_close", "latest", "stops")
    return [tuple(loss[k] for k in keys) for loss in result["groups"][str(group)].get("losses", [])]


def epoch_figures(result, group, string):
    epoch = result["groups"][str(group)]["epochs"][string]
    return epoch["reference"], epoch["differential_delay"]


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
        # IDLE member 10 sets no time in epoch 0: member 9 starts at byte time 101, frame 2, index 31,
        # halved 15, so 2 * 35 + 2 * 15 = 100 after member 8 at byte time 1 (frame 0, halved 0)
        result = ref_model.simulate(load("lcas_join_odd_string_vc12"))
        epochs = result["groups"]["0"]["epochs"]
        self.assertEqual((epochs[0]["differential_delay"], epochs[0]["reference"]), (100, 9))
        # in ADD from string 2 member 10 is in its group: byte time 201 is frame 5, index 26, halved 13,
        # so 5 * 35 + 2 * 13 = 201
        self.assertEqual((epochs[2]["differential_delay"], epochs[2]["reference"]), (201, 10))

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


class DelayLimit(unittest.TestCase):
    # the earliest member starts its strings at byte index 1, so a member at an even delay has an odd index and
    # its halved stamp measures the delay exactly, and one a byte time later measures one more

    def limit_case(self, line_type, delays):
        return {
            "line_type": line_type, "strings": 4,
            "groups": [{"group": 0, "lcas": True}],
            "members": [{"member": 10 + k, "group": 0, "delay": delay, "sq": k,
                         "ctrl": "EOS" if k == len(delays) - 1 else "NORM"}
                        for k, delay in enumerate(delays)],
        }

    def expect_limit(self, line_type, delays):
        # the member at the limit is the reference, the one past it is refused in every epoch
        result = ref_model.simulate(self.limit_case(line_type, delays))
        epochs = result["groups"]["0"]["epochs"]
        self.assertEqual([e["excess_delay"] for e in epochs], [[13]] * 4)
        self.assertEqual([e["reference"] for e in epochs], [12] * 4)
        expect_lists(result, 0, {1: [10, 11, 12]})
        for member in (10, 11, 12):
            self.assertEqual({r["status"] for r in reports(result, member)}, {"OK"})
        self.assertEqual({r["status"] for r in reports(result, 13)}, {"FAIL"})

    def test_vc12_at_494(self):
        self.expect_limit("VC-12", [0, 250, 494, 495])

    def test_vc11_at_366(self):
        self.expect_limit("VC-11", [0, 360, 366, 367])

    def test_vc11_at_360(self):
        result = ref_model.simulate(self.limit_case("VC-11", [0, 360]))
        epochs = result["groups"]["0"]["epochs"]
        self.assertEqual([(e["excess_delay"], e["reference"], e["differential_delay"]) for e in epochs],
                         [([], 11, 360)] * 4)


class ReturnAfterLossVc12(unittest.TestCase):
    # start pointer (write_start + 102 + 256 * M) mod 512, so strings two apart start at the same pointer

    def test_lists_by_string(self):
        # member 22 misses epoch 3 and is back after its good string 4, member 20 misses epochs 6 to 8
        result = ref_model.simulate(load("return_vc12"))
        everyone = [20, 21, 22, 23]
        expect_lists(result, 0, {1: everyone, 4: [20, 21, 23], 5: everyone, 7: [21, 22, 23], 10: everyone})
        self.assertEqual(ref_model.payload_bytes(result, 0, 4, 4), [(20, 0), (21, 0), (23, 0), (20, 1)])
        self.assertEqual(ref_model.payload_bytes(result, 0, 8, 3), [(21, 0), (22, 0), (23, 0)])

    def test_boundaries_and_origins(self):
        # b(M + 1) = (M + 1) * 256 mod 4096 - 102, origins (write_start + 102) mod 512
        result = ref_model.simulate(load("return_vc12"))
        boundaries = {c["from_string"]: c["boundary_offset"] for c in result["groups"]["0"]["payload"]}
        self.assertEqual(boundaries, {1: 154, 4: 922, 5: 1178, 7: 1690, 10: 2458})
        self.assertEqual(payload_from(result, 0, 10)["origins"], {"20": 112, "21": 302, "22": 45, "23": 179})
        # member 20 returns at epoch 9: start pointer 368, o(9) = 39168 mod 4096 = 2304, (368 - 2304) mod 512 = 112
        joins = [(j["member"], j["string"], j["start_pointer"], j["offset"], j["origin"], j["previous_origin"])
                 for j in result["groups"]["0"]["joins"] if j["string"] > 0]
        self.assertEqual(joins, [(22, 4, 45, 1024, 45, 45), (20, 9, 368, 2304, 112, 112)])
        self.assertEqual(result["groups"]["0"]["anchor_errors"], [])

    def test_reports_of_the_loss_and_the_return(self):
        # FAIL with the last good string's SQ and MFI base, then OK with the return string's own fields
        result = ref_model.simulate(load("return_vc12"))
        fields = ("sq", "status", "rs_ack", "rx_mst", "rx_mst_base", "in_group", "crc_errors")
        self.assertEqual(tuple(report_of(result, 22, 3)[k] for k in fields), (2, "FAIL", 0, 240, 2, True, 0))
        self.assertEqual(tuple(report_of(result, 22, 4)[k] for k in fields), (2, "OK", 0, 240, 4, True, 0))
        self.assertEqual(tuple(report_of(result, 20, 6)[k] for k in fields), (0, "FAIL", 0, 240, 5, True, 0))
        self.assertEqual(tuple(report_of(result, 20, 9)[k] for k in fields), (0, "OK", 0, 240, 1, True, 0))
        # no new string and no change in strings 7 and 8, so no report, but the member stays FAIL
        self.assertIsNone(report_of(result, 20, 7))
        self.assertIsNone(report_of(result, 20, 8))
        self.assertEqual([(member_row(result, 20, m)["status"], member_row(result, 20, m)["sq"]) for m in (7, 8)],
                         [("FAIL", 0), ("FAIL", 0)])

    def test_rs_ack_and_alarm(self):
        # the sink's own removal and return toggle nothing, and each gap has a member without a string
        result = ref_model.simulate(load("return_vc12"))
        self.assertEqual({r["rs_ack"] for r in result["reports"] if r["group"] == 0}, {0})
        epochs = result["groups"]["0"]["epochs"]
        self.assertEqual([e["rs_ack_from_next"] for e in epochs], [0] * 12)
        self.assertEqual([e["string"] for e in epochs if e["sequence_alarm"]], [])

    def test_written_rules(self):
        # lists with SQ 0, 1, 3 and 1, 2, 3 are gaps, and each of the five list changes toggles, the first list too
        case = load("return_vc12")
        case["rules"] = "written"
        result = ref_model.simulate(case)
        epochs = result["groups"]["0"]["epochs"]
        self.assertEqual([e["string"] for e in epochs if e["sequence_alarm"]], [3, 6, 7, 8])
        self.assertEqual([e["rs_ack_from_next"] for e in epochs], [1, 1, 1, 0, 1, 1, 0, 0, 0, 1, 1, 1])

    def test_reference_moves(self):
        # NT differences: 22 at 300, 21 at 150, 23 at 70, 20 at 0 byte times (odd byte indices, so halving is exact)
        result = ref_model.simulate(load("return_vc12"))
        self.assertEqual(epoch_figures(result, 0, 2), (22, 300))
        self.assertEqual(epoch_figures(result, 0, 3), (21, 150))
        self.assertEqual(epoch_figures(result, 0, 4), (22, 300))
        self.assertEqual(epoch_figures(result, 0, 7), (22, 230))
        self.assertEqual(epoch_figures(result, 0, 9), (22, 300))

    def test_repeated_start_pointer(self):
        # member 22: strings 2 and 4 start at (455 + 102) mod 512 = 45
        # member 20: strings 5 and 9 start at (10 + 102 + 256) = 368, four strings are 0 mod 512
        result = ref_model.simulate(load("return_vc12"))
        expect_repeat(result, 22, 4, 45)
        expect_repeat(result, 20, 9, 368)
        expect_repeat(result, 41, 5, 179)
        # consecutive strings are 256 apart, so the pointer alone would do everywhere else
        repeats = [(n, row["string"]) for n, rows in result["members"].items() for row in rows
                   if row["repeats_last_taken"]]
        self.assertEqual(sorted(repeats), [("20", 9), ("22", 4), ("41", 5)])

    def test_group_without_lcas_stops_and_aligns_again(self):
        # member 41 misses epoch 4, the list for string 5 is empty, and epoch 5 is a new alignment
        result = ref_model.simulate(load("return_vc12"))
        expect_lists(result, 1, {1: [40, 41, 42], 5: [], 6: [40, 41, 42]})
        self.assertEqual(ref_model.payload_bytes(result, 1, 5, 3), [])
        # o(5) = 0, so each origin is its own start pointer (write_start + 102 + 256) mod 512
        restart = payload_from(result, 1, 6)
        self.assertEqual(restart["origins"], {"40": 358, "41": 179, "42": 422})
        self.assertEqual(payload_from(result, 1, 1)["origins"], {"40": 102, "41": 435, "42": 166})
        # b(6) = 4352 mod 4096 - 102 = 154, read (358 + 154) mod 512 = 0 = (0 + 6 * 4352) mod 512
        self.assertEqual(restart["boundary_offset"], 154)
        self.assertEqual([e["anchor"] for e in result["groups"]["1"]["epochs"][3:7]], [0, None, 5, 5])

    def test_group_without_lcas_figures(self):
        # 41 at 249 is the reference, 42 at 41 takes over in epoch 4, and 41 is in its group by provisioning
        result = ref_model.simulate(load("return_vc12"))
        self.assertEqual(epoch_figures(result, 1, 3), (41, 249))
        self.assertEqual(epoch_figures(result, 1, 4), (42, 41))
        self.assertEqual(epoch_figures(result, 1, 5), (41, 249))
        fail, back = report_of(result, 41, 4), report_of(result, 41, 5)
        self.assertEqual((fail["status"], fail["sq"], fail["rx_mst_base"], fail["in_group"]), ("FAIL", 1, 3, True))
        self.assertEqual((back["status"], back["sq"], back["rx_mst_base"], back["in_group"]), ("OK", 1, 5, True))
        self.assertFalse(any(e["sequence_alarm"] for e in result["groups"]["1"]["epochs"]))
        self.assertEqual({r["rs_ack"] for r in result["reports"] if r["group"] == 1}, {0})

    def test_group_without_lcas_alarm_excused_by_the_lost_member(self):
        # with SQ 0, 1, 3 every epoch has a gap, except epoch 4 in which member 41 has no string
        case = load("return_vc12")
        case["members"][6]["sq"] = 3
        result = ref_model.simulate(case)
        alarms = [e["string"] for e in result["groups"]["1"]["epochs"] if e["sequence_alarm"]]
        self.assertEqual(alarms, [0, 1, 2, 3, 5, 6, 7, 8, 9, 10, 11])


    def test_losses_at_position_one(self):
        # at K4 position 1 member 22 (300) is lost at 440, after its own report closes epoch 2, and stays; member
        # 20 (0) is lost at 140, before 22's report at 300, and leaves one string earlier; in group 1, member 42
        # lost at 41 + 140 = 181, before 41's report at 249, stops the group one string earlier
        case = load("return_vc12")
        for index in (0, 2):
            case["members"][index]["lom_position"] = 1
        del case["members"][5]["lom"]
        case["members"][6].update({"lom": [4], "lom_position": 1})
        result = ref_model.simulate(case)
        everyone = [20, 21, 22, 23]
        expect_lists(result, 0, {1: everyone, 4: [20, 21, 23], 5: everyone, 6: [21, 22, 23], 10: everyone})
        self.assertEqual(loss_rows(result, 0), [(22, 3, 1, 440, [300], False, True, False),
                                                (20, 6, 1, 140, [300], True, False, False)])
        expect_lists(result, 1, {1: [40, 41, 42], 4: [], 6: [40, 41, 42]})
        self.assertEqual(loss_rows(result, 1), [(42, 4, 1, 181, [249], True, False, False)])
        self.assertEqual((report_of(result, 20, 5)["status"], report_of(result, 42, 3)["status"]), ("FAIL", "FAIL"))


class ReturnAfterLossVc11(unittest.TestCase):
    # start pointer (write_start + 75 + 128 * M) mod 384, so strings three apart start at the same pointer

    def test_lists_boundaries_and_origins(self):
        # b(M + 1) = (M + 1) * 128 - 75 while (M + 1) * 128 stays below 3072
        result = ref_model.simulate(load("return_vc11"))
        everyone = [100, 101, 102, 103]
        expect_lists(result, 2, {1: everyone, 3: [101, 102, 103], 4: everyone, 6: [100, 101, 103], 8: everyone})
        boundaries = {c["from_string"]: c["boundary_offset"] for c in result["groups"]["2"]["payload"]}
        self.assertEqual(boundaries, {1: 53, 3: 309, 4: 437, 6: 693, 8: 949})
        self.assertEqual(payload_from(result, 2, 8)["origins"], {"100": 80, "101": 206, "102": 325, "103": 11})
        # 100 returns at epoch 3: pointer 80, o(3) = 9600 mod 3072 = 384, origin 80
        # 102 returns at epoch 7: pointer (325 + 896) mod 384 = 69, o(7) = 22400 mod 3072 = 896, origin 325
        joins = [(j["member"], j["string"], j["start_pointer"], j["offset"], j["origin"], j["previous_origin"])
                 for j in result["groups"]["2"]["joins"] if j["string"] > 0]
        self.assertEqual(joins, [(100, 3, 80, 384, 80, 80), (102, 7, 69, 896, 325, 325)])

    def test_reports_rs_ack_and_alarm(self):
        result = ref_model.simulate(load("return_vc11"))
        fields = ("sq", "status", "rs_ack", "rx_mst_base", "in_group")
        self.assertEqual(tuple(report_of(result, 100, 2)[k] for k in fields), (0, "FAIL", 0, 1, True))
        self.assertEqual(tuple(report_of(result, 100, 3)[k] for k in fields), (0, "OK", 0, 3, True))
        self.assertEqual(tuple(report_of(result, 102, 5)[k] for k in fields), (2, "FAIL", 0, 4, True))
        self.assertIsNone(report_of(result, 102, 6))
        self.assertEqual((member_row(result, 102, 6)["status"], member_row(result, 102, 6)["sq"]), ("FAIL", 2))
        self.assertEqual(tuple(report_of(result, 102, 7)[k] for k in fields), (2, "OK", 0, 7, True))
        epochs = result["groups"]["2"]["epochs"]
        self.assertEqual([e["rs_ack_from_next"] for e in epochs], [0] * 10)
        self.assertFalse(any(e["sequence_alarm"] for e in epochs))

    def test_reference_moves(self):
        # NT differences: 102 at 300, 101 at 100, 103 at 50, 100 at 0 byte times
        # In epoch 2, 102 (frame 11, half 7) less 103 (frame 1, half 12) is 10 * 26 - 2 * 5 = 250, where a
        # 17-bit subtraction would read 315 as 9 frames and 27 halves, 288.
        result = ref_model.simulate(load("return_vc11"))
        self.assertEqual(epoch_figures(result, 2, 1), (102, 300))
        self.assertEqual(epoch_figures(result, 2, 2), (102, 250))
        self.assertEqual(epoch_figures(result, 2, 5), (101, 100))
        self.assertEqual(epoch_figures(result, 2, 6), (101, 100))
        self.assertEqual(epoch_figures(result, 2, 7), (102, 300))

    def test_repeated_start_pointer(self):
        # member 102: strings 4 and 7 start at (250 + 75 + 512) mod 384 = 69, 9600 mod 384 = 0
        result = ref_model.simulate(load("return_vc11"))
        expect_repeat(result, 102, 7, 69)
        # a loss of one string leaves 6400 mod 384 = 256 between the strings: 208 then 80
        row = member_row(result, 100, 3)
        self.assertEqual((row["start_pointer"], row["last_taken_pointer"], row["repeats_last_taken"],
                          row["taken_mark"], row["new"], row["new_by_pointer_alone"]),
                         (80, 208, False, False, True, True))
        row = member_row(result, 201, 4)
        self.assertEqual((row["start_pointer"], row["last_taken_pointer"], row["repeats_last_taken"]),
                         (373, 117, False))
        repeats = [(n, row["string"]) for n, rows in result["members"].items() for row in rows
                   if row["repeats_last_taken"]]
        self.assertEqual(repeats, [("102", 7)])

    def test_group_without_lcas_stops_and_aligns_again(self):
        # member 201 misses epoch 3; epoch 4 aligns again with origins (write_start + 75 + 512) mod 384
        result = ref_model.simulate(load("return_vc11"))
        expect_lists(result, 3, {1: [200, 201, 202], 4: [], 5: [200, 201, 202]})
        restart = payload_from(result, 3, 5)
        self.assertEqual(restart["origins"], {"200": 243, "201": 373, "202": 109})
        # b(5) = 3200 mod 3072 - 75 = 53, read (243 + 53) mod 384 = 296 = (40 + 5 * 3200) mod 384
        self.assertEqual(restart["boundary_offset"], 53)
        self.assertEqual(epoch_figures(result, 3, 2), (201, 180))
        self.assertEqual(epoch_figures(result, 3, 3), (200, 26))
        fail = report_of(result, 201, 3)
        self.assertEqual((fail["status"], fail["sq"], fail["rx_mst_base"], fail["in_group"]), ("FAIL", 1, 2, True))
        self.assertEqual(report_of(result, 201, 4)["status"], "OK")
        self.assertFalse(any(e["sequence_alarm"] for e in result["groups"]["3"]["epochs"]))


class JoinAfter35Strings(unittest.TestCase):

    def test_origin_and_boundary(self):
        # pointer (211 + 75 + 112000) mod 384 = 158, o(35) = 112000 mod 3072 = 1408, origin (158 - 1408) mod 384 = 286
        result = expect_join_origin(load("join_35_vc11"), 5, 302, 36, 286)
        change = payload_from(result, 5, 36)
        self.assertEqual(change["members"], [300, 301, 302])
        # b(36) = 115200 mod 3072 - 75 = 1461, read (286 + 1461) mod 384 = 211 = (211 + 36 * 3200) mod 384
        self.assertEqual(change["boundary_offset"], 1461)
        self.assertEqual(change["origins"], {"300": 87, "301": 175, "302": 286})
        expect_lists(result, 5, {1: [300, 301], 36: [300, 301, 302]})

    def test_written_anchor(self):
        # written: o(35) = (35 mod 32) * 128 = 384, origin 158 - 384 = 158, (158 - 286) mod 384 = 256
        result = ref_model.simulate(load("join_35_vc11"))
        join = [j for j in result["groups"]["5"]["joins"] if j["member"] == 302][0]
        self.assertEqual((join["start_pointer"], join["offset"], join["origin"]), (158, 1408, 286))
        self.assertEqual((join["written_rule_offset"], join["written_rule_origin"]), (384, 158))
        errors = result["groups"]["5"]["anchor_errors"]
        self.assertEqual([(e["member"], e["string"], e["error_bytes"]) for e in errors], [(302, 35, 256)])
        # the written origin reads (158 + 1461) mod 384 = 83, 128 bytes below the data at 211
        self.assertEqual((158 + 1461) % 384, 83)

    def test_rs_ack_reference_and_reports(self):
        # 302 enters the sequence with EOS in string 35, so RS-Ack toggles at the boundary of string 36
        result = ref_model.simulate(load("join_35_vc11"))
        epochs = result["groups"]["5"]["epochs"]
        self.assertEqual([e["string"] for e in epochs if e["rs_ack_from_next"]], [35, 36, 37])
        self.assertEqual((report_of(result, 302, 35)["rs_ack"], report_of(result, 302, 36)["rs_ack"]), (0, 1))
        self.assertEqual((report_of(result, 302, 33)["in_group"], report_of(result, 302, 34)["in_group"]),
                         (False, True))
        # 301 at 52 byte times stays the reference, IDLE 302 at 26 sits between
        self.assertEqual({epoch_figures(result, 5, m) for m in range(38)}, {(301, 52)})
        self.assertFalse(any(e["sequence_alarm"] for e in epochs))


class MissEarlyCloseVc12(unittest.TestCase):
    # group 21 of return_vc12, seed 7: start pointers (write_start + 102 + 256 * M) mod 512, so 400, 145 and 350
    # for members 234, 217 and 200 in even strings and 144, 401 and 94 in odd ones

    def test_report_of_the_latest_member(self):
        # every member that owes a report has reported, so member 234 is OK for string 1 where the engine gave FAIL
        result = ref_model.simulate(load("miss_early_close_vc12"))
        fields = ("sq", "status", "rs_ack", "rx_mst", "rx_mst_base", "in_group", "crc_errors")
        self.assertEqual(tuple(report_of(result, 234, 1)[k] for k in fields), (0, "OK", 0, 224, 1, True, 0))
        # 217 is found lost before epoch 1 closes, so its last report of that epoch is FAIL, and none follows
        # in its lost string 2
        self.assertEqual(tuple(report_of(result, 217, 1)[k] for k in fields), (1, "FAIL", 0, 224, 1, True, 0))
        self.assertIsNone(report_of(result, 217, 2))
        self.assertEqual([(member_row(result, 217, m)["status"], member_row(result, 217, m)["sq"]) for m in (1, 2)],
                         [("FAIL", 1), ("FAIL", 1)])
        # the return string is good and DNU, which is in the group
        self.assertEqual(tuple(report_of(result, 217, 3)[k] for k in fields), (1, "OK", 0, 224, 3, True, 0))

    def test_loss_before_the_close(self):
        # K4 position 1 of string 2 comes 9 + 4 * 35 = 149 byte times after string 1 starts, and epoch 1 closes
        # at the report of member 234 at 271; 234 is the latest, so the group goes on
        result = ref_model.simulate(load("miss_early_close_vc12"))
        self.assertEqual(loss_rows(result, 21), [(217, 2, 1, 149, [271], True, False, False)])

    def test_lists_by_string(self):
        # 217 leaves the list of string 2, so the list of epoch 1 holds 234 and 200 alone;
        # 217 stays out while the far end sends DNU (strings 3 and 4)
        result = ref_model.simulate(load("miss_early_close_vc12"))
        expect_lists(result, 21, {1: [234, 217, 200], 2: [234, 200], 6: [234, 217, 200]})
        self.assertEqual(result["groups"]["21"]["epochs"][1]["next_list"], [234, 200])
        self.assertEqual(ref_model.payload_bytes(result, 21, 1, 4), [(234, 0), (217, 0), (200, 0), (234, 1)])
        self.assertEqual(ref_model.payload_bytes(result, 21, 2, 3), [(234, 0), (200, 0), (234, 1)])

    def test_boundaries_and_origins(self):
        # b(M + 1) = (M + 1) * 256 mod 4096 - 102: 154, 410 and 1434 at strings 1, 2 and 6
        result = ref_model.simulate(load("miss_early_close_vc12"))
        boundaries = {c["from_string"]: c["boundary_offset"] for c in result["groups"]["21"]["payload"]}
        self.assertEqual(boundaries, {1: 154, 2: 410, 6: 1434})
        self.assertEqual(payload_from(result, 21, 2)["origins"], {"234": 400, "200": 350})
        self.assertEqual(payload_from(result, 21, 6)["origins"], {"234": 400, "217": 145, "200": 350})
        # 217 joins again at epoch 5: pointer 401, o(5) = 21760 mod 4096 = 1280, (401 - 1280) mod 512 = 145
        joins = [(j["member"], j["string"], j["start_pointer"], j["offset"], j["origin"], j["previous_origin"])
                 for j in result["groups"]["21"]["joins"] if j["string"] > 0]
        self.assertEqual(joins, [(217, 5, 401, 1280, 145, 145)])
        expect_repeat(result, 217, 3, 401)

    def test_reference_and_delay(self):
        # start times 10, 221 and 272 byte times: 217 frame 0 half 5, 200 frame 6 half 5, 234 frame 7 half 13,
        # so 234 is 7 * 35 + 2 * 8 = 261 after 217, and 35 + 16 = 51 after 200 while 217 is lost; the time of
        # 217's string 1 stays in epoch 1 after its loss
        result = ref_model.simulate(load("miss_early_close_vc12"))
        self.assertEqual([epoch_figures(result, 21, m) for m in range(7)],
                         [(234, 261), (234, 261), (234, 51), (234, 261), (234, 261), (234, 261), (234, 261)])
        epochs = result["groups"]["21"]["epochs"]
        self.assertEqual([e["rs_ack_from_next"] for e in epochs], [0] * 7)
        self.assertFalse(any(e["sequence_alarm"] for e in epochs))

    def test_far_end_keeping_norm(self):
        # without the far end's DNU the member is back from the boundary after its return string 3
        case = load("miss_early_close_vc12")
        case["members"][1]["ctrl"] = "NORM"
        result = ref_model.simulate(case)
        expect_lists(result, 21, {1: [234, 217, 200], 2: [234, 200], 4: [234, 217, 200]})
        self.assertEqual(payload_from(result, 21, 4)["boundary_offset"], 922)
        self.assertEqual(payload_from(result, 21, 4)["origins"]["217"], 145)


class LostAfterCloseVc11(unittest.TestCase):
    # start pointers (write_start + 75 + 128 * M) mod 384, so 85, 175 and 275 for members 60, 61 and 62 at string 0

    def test_loss_after_the_close(self):
        # K4 position 2 of string 2 comes 0 + 4 * 2 * 26 = 208 byte times into epoch 1, which member 62's report
        # closes at 150, more than a frame before
        result = ref_model.simulate(load("lost_after_close_vc11"))
        self.assertEqual(loss_rows(result, 4), [(60, 2, 2, 208, [150], False, False, False)])

    def test_lists_boundaries_and_origins(self):
        # 60 is OK at the close, so it stays in the list of its lost string 2 and leaves at the boundary of 3;
        # b(M + 1) = (M + 1) * 128 - 75 gives 53, 309 and 437
        result = ref_model.simulate(load("lost_after_close_vc11"))
        everyone = [60, 61, 62]
        expect_lists(result, 4, {1: everyone, 3: [61, 62], 4: everyone})
        boundaries = {c["from_string"]: c["boundary_offset"] for c in result["groups"]["4"]["payload"]}
        self.assertEqual(boundaries, {1: 53, 3: 309, 4: 437})
        self.assertEqual(ref_model.payload_bytes(result, 4, 2, 3), [(60, 0), (61, 0), (62, 0)])
        self.assertEqual(payload_from(result, 4, 4)["origins"], {"60": 85, "61": 175, "62": 275})
        # 60 returns at epoch 3: pointer (85 + 384) mod 384 = 85, o(3) = 9600 mod 3072 = 384, origin 85
        joins = [(j["member"], j["string"], j["start_pointer"], j["offset"], j["origin"], j["previous_origin"])
                 for j in result["groups"]["4"]["joins"] if j["string"] > 0]
        self.assertEqual(joins, [(60, 3, 85, 384, 85, 85)])

    def test_reports_and_figures(self):
        # 61 starts at 61 (frame 2, half 4) and 62 at 151 (frame 5, half 10), so 3 * 26 + 2 * 6 = 90 in epoch 2
        result = ref_model.simulate(load("lost_after_close_vc11"))
        fields = ("sq", "status", "rs_ack", "rx_mst_base", "in_group")
        self.assertEqual(tuple(report_of(result, 60, 1)[k] for k in fields), (0, "OK", 0, 1, True))
        self.assertEqual(tuple(report_of(result, 60, 2)[k] for k in fields), (0, "FAIL", 0, 1, True))
        self.assertEqual(tuple(report_of(result, 60, 3)[k] for k in fields), (0, "OK", 0, 3, True))
        self.assertEqual([epoch_figures(result, 4, m) for m in range(6)],
                         [(62, 150), (62, 150), (62, 90), (62, 150), (62, 150), (62, 150)])
        epochs = result["groups"]["4"]["epochs"]
        self.assertEqual([e["rs_ack_from_next"] for e in epochs], [0] * 6)
        self.assertFalse(any(e["sequence_alarm"] for e in epochs))

    def test_position_one_comes_before_the_close(self):
        # at position 1 the loss comes at 104, before the close at 150, and 60 leaves one string earlier
        case = load("lost_after_close_vc11")
        case["members"][0]["lom_position"] = 1
        result = ref_model.simulate(case)
        self.assertEqual(loss_rows(result, 4), [(60, 2, 1, 104, [150], True, False, False)])
        expect_lists(result, 4, {1: [60, 61, 62], 2: [61, 62], 4: [60, 61, 62]})
        self.assertEqual(report_of(result, 60, 1)["status"], "FAIL")

    def test_loss_within_a_frame_is_refused(self):
        # with 62 at 120 the loss at 104 lies 16 byte times before the close
        case = load("lost_after_close_vc11")
        case["members"][0]["lom_position"] = 1
        case["members"][2]["delay"] = 120
        with self.assertRaisesRegex(ref_model.CaseError, "within a frame of the close at 120"):
            ref_model.simulate(case)


class LostLatestStopVc12(unittest.TestCase):
    # start pointers (write_start + 102 + 256 * M) mod 512, so 122, 252 and 402 for members 130, 131 and 132
    # at string 0

    def test_loss_before_the_timer(self):
        # 132's IDLE report of string 2 at 300 comes last and does not count, so epoch 2 closes at its timer,
        # 142 frames after 130's string start, at 0 + 18 * 35 = 630; K4 position 1 of string 3 comes at
        # 70 + 4 * 35 = 210, when 131 is the latest and 130 the second latest
        result = ref_model.simulate(load("lost_latest_stop_vc12"))
        self.assertEqual(loss_rows(result, 13), [(131, 3, 1, 210, [630], True, True, False)])
        self.assertEqual(result["groups"]["13"]["losses"][0]["replaced_by"], 130)
        self.assertEqual([e["close"] for e in result["groups"]["13"]["epochs"]], ["report", "report", "timer",
                                                                               "report", "report", "report"])

    def test_second_latest_carries_the_group(self):
        # 130 takes 131's place, so the group stays active under anchor 0 and reads 130 alone from the boundary
        # of string 3, b(3) = 13056 mod 4096 - 102 = 666, with its origin 122
        result = ref_model.simulate(load("lost_latest_stop_vc12"))
        expect_lists(result, 13, {1: [130, 131, 132], 3: [130]})
        self.assertEqual(ref_model.payload_bytes(result, 13, 3, 3), [(130, 0), (130, 1), (130, 2)])
        boundaries = {c["from_string"]: c["boundary_offset"] for c in result["groups"]["13"]["payload"]}
        self.assertEqual(boundaries, {1: 154, 3: 666})
        self.assertEqual(payload_from(result, 13, 3)["origins"], {"130": 122})
        self.assertEqual([e["anchor"] for e in result["groups"]["13"]["epochs"]], [0] * 6)
        self.assertEqual([j for j in result["groups"]["13"]["joins"] if j["string"] > 0], [])

    def test_reports_and_figures(self):
        # 131 starts at 71 (frame 2, half 0) and 132 at 301 (frame 8, half 10), 70 and 300 after 130; from
        # epoch 2 130 is both the earliest and the latest
        result = ref_model.simulate(load("lost_latest_stop_vc12"))
        fields = ("sq", "status", "rs_ack", "rx_mst_base", "in_group")
        self.assertEqual(tuple(report_of(result, 131, 2)[k] for k in fields), (1, "FAIL", 0, 2, True))
        self.assertIsNone(report_of(result, 131, 3))
        self.assertEqual(tuple(report_of(result, 132, 2)[k] for k in fields), (2, "OK", 0, 2, False))
        self.assertEqual(tuple(report_of(result, 130, 3)[k] for k in fields), (0, "OK", 1, 3, True))
        self.assertEqual([epoch_figures(result, 13, m) for m in range(6)],
                         [(132, 300), (132, 300), (130, 0), (130, 0), (130, 0), (130, 0)])
        # 132 leaves the sequence in string 2, so RS-Ack toggles at the boundary of string 3
        epochs = result["groups"]["13"]["epochs"]
        self.assertEqual([e["rs_ack_from_next"] for e in epochs], [0, 0, 1, 1, 1, 1])
        self.assertFalse(any(e["sequence_alarm"] for e in epochs))

    def test_later_member_keeps_the_group(self):
        # with 132 kept as EOS its report at 300 closes the epoch after the loss and makes it the latest
        case = load("lost_latest_stop_vc12")
        case["members"][1]["ctrl"] = "NORM"
        case["members"][2]["ctrl"] = "EOS"
        result = ref_model.simulate(case)
        self.assertEqual(loss_rows(result, 13), [(131, 3, 1, 210, [300], True, False, False)])
        expect_lists(result, 13, {1: [130, 131, 132], 3: [130, 132]})
        self.assertEqual(epoch_figures(result, 13, 2), (132, 300))

    def test_idle_report_within_a_frame_is_refused(self):
        # 132's IDLE report at 90 lies within a frame of 131's at 70, so the epoch closes at 70 or at 630
        case = load("lost_latest_stop_vc12")
        case["members"][2]["delay"] = 90
        with self.assertRaisesRegex(ref_model.CaseError, r"between the possible closes \[70, 630\]"):
            ref_model.simulate(case)


class MissPathChangeVc12(unittest.TestCase):
    # group 5 of return_path_vc12, seed 1: start pointers (write_start + 102 + 256 * M + slip) mod 512

    def test_start_pointers(self):
        # member 140: 285 and 29 before the loss; from string 3 the 114 bytes written twice move it to
        # (183 + 102 + 256 + 114) mod 512 = 143, then 399, where 29 would have repeated string 1
        result = ref_model.simulate(load("miss_path_change_vc12"))
        rows = [(row["start_pointer"], row["slip"]) for row in result["members"]["140"]]
        self.assertEqual(rows, [(285, 0), (29, 0), (285, 0), (143, 114), (399, 114), (143, 114)])
        self.assertFalse(member_row(result, 140, 3)["repeats_last_taken"])
        self.assertEqual([member_row(result, 110, m)["start_pointer"] for m in (0, 1)], [136, 392])
        self.assertEqual([member_row(result, 123, m)["start_pointer"] for m in (0, 1)], [170, 426])
        self.assertNotIn("slip", member_row(result, 110, 0))

    def test_lists_and_new_origin(self):
        # out from the boundary after lost string 2, back from string 4 with origin (143 - 768) mod 512 = 399,
        # since o(3) = 13056 mod 4096 = 768; the origin before the loss was 285, 114 less
        result = expect_join_origin(load("miss_path_change_vc12"), 5, 140, 4, 399)
        expect_lists(result, 5, {1: [110, 123, 140], 3: [110, 123], 4: [110, 123, 140]})
        self.assertEqual(payload_from(result, 5, 1)["origins"], {"110": 136, "123": 170, "140": 285})
        self.assertEqual(payload_from(result, 5, 4)["origins"], {"110": 136, "123": 170, "140": 399})
        join = [j for j in result["groups"]["5"]["joins"] if j["string"] == 3][0]
        self.assertEqual((join["start_pointer"], join["offset"], join["origin"], join["previous_origin"],
                          join["slip"], join["previous_origin_behind"]), (143, 768, 399, 285, 114, 114))
        self.assertEqual(ref_model.payload_bytes(result, 5, 3, 3), [(110, 0), (123, 0), (110, 1)])
        self.assertEqual(ref_model.payload_bytes(result, 5, 4, 3), [(110, 0), (123, 0), (140, 0)])

    def test_addresses_of_string_4(self):
        # b(4) = 17408 mod 4096 - 102 = 922: column 0 of member 140 is written at (183 + 17408 + 114) mod 512 = 297
        case = load("miss_path_change_vc12")
        result = ref_model.simulate(case)
        change = payload_from(result, 5, 4)
        self.assertEqual(change["boundary_offset"], 922)
        line = ref_model.Line("VC-12")
        member = ref_model.Member(case["members"][2], case["strings"], line)
        self.assertEqual(ref_model.written_address(member, 4, 0, line), 297)
        self.assertEqual((change["origins"]["140"] + 922) % 512, 297)
        # the origin kept from before the loss reads 183, the byte 114 columns behind
        self.assertEqual((payload_from(result, 5, 1)["origins"]["140"] + 922) % 512, 183)

    def test_reports_reference_and_delay(self):
        # start times 1, 36 and 154 byte times: 110 frame 0 half 0, 123 frame 1 half 0, 140 frame 4 half 7;
        # on the new path 140 starts at 271, frame 7 half 13, so 7 * 35 + 26 = 271 after 110
        result = ref_model.simulate(load("miss_path_change_vc12"))
        self.assertEqual([epoch_figures(result, 5, m) for m in range(6)],
                         [(140, 154), (140, 154), (123, 35), (140, 271), (140, 271), (140, 271)])
        fields = ("sq", "status", "rs_ack", "rx_mst_base", "in_group")
        self.assertEqual(tuple(report_of(result, 140, 2)[k] for k in fields), (2, "FAIL", 0, 1, True))
        self.assertEqual(tuple(report_of(result, 140, 3)[k] for k in fields), (2, "OK", 0, 3, True))
        epochs = result["groups"]["5"]["epochs"]
        self.assertEqual([e["rs_ack_from_next"] for e in epochs], [0] * 6)
        self.assertFalse(any(e["sequence_alarm"] for e in epochs))

    def test_old_origin_fails_the_address_check(self):
        # take every origin from the pointer without the slip, which keeps 285 for member 140
        def unslipped(member, string, line):
            return (member.write_start + string * line.payload + line.ahead) % line.region

        original = ref_model.start_pointer
        ref_model.start_pointer = unslipped
        try:
            with self.assertRaisesRegex(AssertionError, "member 140 string 4 column 0: reads 183, data at 297"):
                ref_model.simulate(load("miss_path_change_vc12"))
        finally:
            ref_model.start_pointer = original

    def test_slip_without_loss_is_refused(self):
        case = load("miss_path_change_vc12")
        case["members"][2]["slip"] = {"0": 0, "5": 114}
        with self.assertRaisesRegex(ref_model.CaseError, "slip changes in string 5"):
            ref_model.simulate(case)


class BadInput(unittest.TestCase):

    def test_wrong_stimulus_fails_the_known_answer(self):
        # one byte more of write pointer moves the origin to 403, so the check must fail
        case = load("lcas_join_odd_string_vc12")
        case["members"][2]["write_start"] = 301
        with self.assertRaises(AssertionError):
            expect_join_origin(case, 0, 10, 4, 402)

    def test_longer_loss_fails_the_known_lists(self):
        # member 22 lost in strings 3 and 4 comes back only after string 5
        case = load("return_vc12")
        case["members"][2]["lom"] = [3, 4]
        everyone = [20, 21, 22, 23]
        with self.assertRaisesRegex(AssertionError, "group 0 lists"):
            expect_lists(ref_model.simulate(case), 0,
                         {1: everyone, 4: [20, 21, 23], 5: everyone, 7: [21, 22, 23], 10: everyone})

    def test_shorter_loss_fails_the_known_repeat(self):
        # member 102 lost in string 6 alone returns 256 bytes away from its last taken string
        case = load("return_vc11")
        case["members"][2]["lom"] = [6]
        with self.assertRaisesRegex(AssertionError, "expected a repeat of 69"):
            expect_repeat(ref_model.simulate(case), 102, 7, 69)

    def test_kept_taken_mark_is_caught(self):
        # keep the taken mark through the loss, so member 22's string 4 at the old pointer is not new
        class KeptMark(ref_model.Member):
            @property
            def taken(self):
                return self.__dict__.get("kept_taken", False)

            @taken.setter
            def taken(self, value):
                self.__dict__["kept_taken"] = self.taken or value

        original = ref_model.Member
        ref_model.Member = KeptMark
        try:
            with self.assertRaisesRegex(AssertionError, "member 22 string 4: complete but not new"):
                ref_model.simulate(load("return_vc12"))
        finally:
            ref_model.Member = original

    def test_engine_answer_fails_the_known_early_close(self):
        # a bad string 1 at member 234 and a loss of 217 after the close give the answer of the engine that
        # closed the epoch early and kept its lost members: FAIL, and a list of string 2 headed by 217
        case = load("miss_early_close_vc12")
        case["members"][2]["crc_errors"] = [1]
        del case["members"][1]["lom_position"]
        result = ref_model.simulate(case)
        self.assertEqual(report_of(result, 234, 1)["status"], "FAIL")
        self.assertEqual(payload_from(result, 21, 2)["members"], [217, 200])
        with self.assertRaisesRegex(AssertionError, "group 21 lists"):
            expect_lists(result, 21, {1: [234, 217, 200], 2: [234, 200], 6: [234, 217, 200]})

    def test_slip_of_113_fails_the_known_origin(self):
        # four overhead bytes in the repeated stream would leave 113 payload bytes and origin 398
        case = load("miss_path_change_vc12")
        case["members"][2]["slip"] = {"0": 0, "3": 113}
        with self.assertRaisesRegex(AssertionError, "origin 398, expected 399"):
            expect_join_origin(case, 5, 140, 4, 399)

    def test_missing_slip_fails_the_known_origin(self):
        case = load("miss_path_change_vc12")
        del case["members"][2]["slip"]
        with self.assertRaisesRegex(AssertionError, "origin 285, expected 399"):
            expect_join_origin(case, 5, 140, 4, 399)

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


class MissFirstCrcVc12(unittest.TestCase):
    # group 5 of first_crc_vc12: start pointers (write_start + 102 + 256 * M) mod 512, so 136 and 209 at string 0

    def test_list_without_the_bad_member(self):
        # member 150's first string is bad, so epoch 0 closes with member 151 alone and the group reads
        # string 1 from b(1) = 256 - 102 = 154, where the engine sent no byte of that string
        result = ref_model.simulate(load("miss_first_crc_vc12"))
        expect_lists(result, 5, {1: [151], 2: [150, 151]})
        self.assertEqual(payload_from(result, 5, 1)["boundary_offset"], 154)
        self.assertEqual(payload_from(result, 5, 1)["origins"], {"151": 209})
        # 150 joins at epoch 1: pointer (34 + 4352 + 102) mod 512 = 392, o(1) = 256, origin 136, b(2) = 410
        self.assertEqual(payload_from(result, 5, 2)["origins"], {"150": 136, "151": 209})
        self.assertEqual(payload_from(result, 5, 2)["boundary_offset"], 410)

    def test_reference_and_delay(self):
        # 150 at byte time 1 (frame 0, halved 0), 151 at 76 (frame 2, index 6, halved 3): 2 * 35 + 2 * 3 = 76
        epochs = ref_model.simulate(load("miss_first_crc_vc12"))["groups"]["5"]["epochs"]
        self.assertEqual((epochs[0]["reference"], epochs[0]["differential_delay"]), (151, 0))
        self.assertEqual((epochs[1]["reference"], epochs[1]["differential_delay"]), (151, 76))

    def test_wrong_stimulus_fails(self):
        # without the CRC error the first list holds both members
        case = load("miss_first_crc_vc12")
        del case["members"][0]["crc_errors"]
        result = ref_model.simulate(case)
        with self.assertRaises(AssertionError):
            expect_lists(result, 5, {1: [151], 2: [150, 151]})



class AddedMemberWithShorterPath(unittest.TestCase):
    # members 0 to 2 carry payload 550 to 620 byte times late, member 3 comes up in ADD 550 byte times earlier

    def added_case(self, delay):
        return {
            "line_type": "VC-12", "strings": 6,
            "groups": [{"group": 0, "lcas": True}],
            "members": [
                {"member": 0, "group": 0, "delay": 550, "sq": 0, "ctrl": "NORM"},
                {"member": 1, "group": 0, "delay": 580, "sq": 1, "ctrl": "NORM"},
                {"member": 2, "group": 0, "delay": 620, "sq": 2, "ctrl": "EOS"},
                {"member": 3, "group": 0, "delay": delay, "sq": 3, "ctrl": "ADD", "aligned_from": 2},
            ],
        }

    def test_added_member_is_refused(self):
        # 620 - 0 = 620 byte times lies past the limit of 494, so member 3 is refused and the list stays
        result = ref_model.simulate(self.added_case(0))
        expect_lists(result, 0, {1: [0, 1, 2]})
        epochs = result["groups"]["0"]["epochs"]
        self.assertEqual([e["excess_delay"] for e in epochs], [[], [], [3], [3], [3], [3]])
        self.assertEqual([e["reference"] for e in epochs], [2] * 6)
        self.assertEqual({r["status"] for r in reports(result, 3)}, {"FAIL"})
        self.assertEqual({r["status"] for r in reports(result, 0)}, {"OK"})

    def test_added_member_within_the_limit_sets_the_earliest(self):
        # at 200 byte times member 3 lies 420 before member 2, within the limit, so the delay grows to 420
        result = ref_model.simulate(self.added_case(200))
        epochs = result["groups"]["0"]["epochs"]
        self.assertEqual([e["excess_delay"] for e in epochs], [[]] * 6)
        self.assertEqual([e["differential_delay"] for e in epochs], [70, 70, 420, 420, 420, 420])
        self.assertEqual({r["status"] for r in reports(result, 3)}, {"OK"})

    def test_group_that_aligns_with_the_added_member(self):
        # member 3 is aligned and in ADD from string 0, but members 0 to 2 carry payload and take the times over,
        # so member 3 is OK for string 0 and refused from string 1 on
        case = self.added_case(0)
        del case["members"][3]["aligned_from"]
        result = ref_model.simulate(case)
        expect_lists(result, 0, {1: [0, 1, 2]})
        epochs = result["groups"]["0"]["epochs"]
        self.assertEqual([e["excess_delay"] for e in epochs], [[]] + [[3]] * 5)
        self.assertEqual([e["reference"] for e in epochs], [2] * 6)
        self.assertEqual([r["status"] for r in reports(result, 3)], ["OK"] + ["FAIL"] * 5)
        self.assertEqual({r["status"] for r in reports(result, 0)}, {"OK"})


class LostLatestSilentVc12(unittest.TestCase):
    # start pointers (write_start + 102 + 256 * M) mod 512, so 142, 272 and 432 for members 90, 91 and 92 at
    # string 0

    def test_timer_close_and_loss(self):
        # silent 91 owes its report of string 2, so epoch 2 closes at its timer, 142 frames after 90's string
        # start, at 0 + 18 * 35 = 630; K4 position 1 of string 3 comes at 300 + 4 * 35 = 440, when 92 is the
        # latest and 90 the second latest
        result = ref_model.simulate(load("lost_latest_silent_vc12"))
        self.assertEqual(loss_rows(result, 9), [(92, 3, 1, 440, [630], True, True, False)])
        self.assertEqual(result["groups"]["9"]["losses"][0]["replaced_by"], 90)
        epochs = result["groups"]["9"]["epochs"]
        self.assertEqual([e["close"] for e in epochs], ["report", "report", "timer", "report", "report", "report"])
        self.assertEqual([e["missed"] for e in epochs], [[], [], [91], [], [], []])

    def test_earliest_member_carries_the_group(self):
        # 90 takes 92's place and carries the group alone from b(3) = 13056 mod 4096 - 102 = 666; 92 joins again
        # at epoch 4 with pointer 432, o(4) = 17408 mod 4096 = 1024, origin (432 - 1024) mod 512 = 432, and reads
        # from b(5) = 21760 mod 4096 - 102 = 1178
        result = ref_model.simulate(load("lost_latest_silent_vc12"))
        expect_lists(result, 9, {1: [90, 92, 91], 3: [90], 5: [90, 92]})
        boundaries = {c["from_string"]: c["boundary_offset"] for c in result["groups"]["9"]["payload"]}
        self.assertEqual(boundaries, {1: 154, 3: 666, 5: 1178})
        self.assertEqual(payload_from(result, 9, 1)["origins"], {"90": 142, "91": 272, "92": 432})
        self.assertEqual(payload_from(result, 9, 3)["origins"], {"90": 142})
        self.assertEqual(payload_from(result, 9, 5)["origins"], {"90": 142, "92": 432})
        self.assertEqual(ref_model.payload_bytes(result, 9, 3, 3), [(90, 0), (90, 1), (90, 2)])
        self.assertEqual([e["anchor"] for e in result["groups"]["9"]["epochs"]], [0] * 6)
        joins = [(j["member"], j["string"], j["start_pointer"], j["offset"], j["origin"], j["previous_origin"])
                 for j in result["groups"]["9"]["joins"] if j["string"] > 0]
        self.assertEqual(joins, [(92, 4, 432, 1024, 432, 432)])

    def test_reports_and_figures(self):
        # 92 starts at 301 (frame 8, half 10), 300 after 90; from epoch 2 to 3 90 is both earliest and latest
        result = ref_model.simulate(load("lost_latest_silent_vc12"))
        fields = ("sq", "status", "rs_ack", "rx_mst_base", "in_group")
        self.assertEqual(tuple(report_of(result, 91, 2)[k] for k in fields), (2, "FAIL", 0, 1, True))
        self.assertEqual([report_of(result, 91, m) for m in (3, 4, 5)], [None] * 3)
        self.assertEqual(tuple(report_of(result, 92, 2)[k] for k in fields), (1, "FAIL", 0, 2, True))
        self.assertIsNone(report_of(result, 92, 3))
        self.assertEqual(tuple(report_of(result, 92, 4)[k] for k in fields), (1, "OK", 0, 4, True))
        self.assertEqual({r["status"] for r in reports(result, 90)}, {"OK"})
        self.assertEqual([epoch_figures(result, 9, m) for m in range(6)],
                         [(92, 300), (92, 300), (90, 0), (90, 0), (92, 300), (92, 300)])
        epochs = result["groups"]["9"]["epochs"]
        self.assertEqual([e["rs_ack_from_next"] for e in epochs], [0] * 6)
        self.assertFalse(any(e["sequence_alarm"] for e in epochs))

    def test_silent_member_rows(self):
        # 91 stays aligned and takes no string from string 2, so it has no start pointer there
        result = ref_model.simulate(load("lost_latest_silent_vc12"))
        rows = [(row["aligned"], row["silent"], row["new"], row["start_pointer"], row["status"])
                for row in result["members"]["91"]]
        self.assertEqual(rows, [(True, False, True, 272, "OK"), (True, False, True, 16, "OK")]
                         + [(True, True, False, None, "FAIL")] * 4)


class LostTwoLatestVc12(unittest.TestCase):
    # start pointers (write_start + 102 + 256 * M) mod 512, so 162, 252, 442 and 352 for members 160 to 163
    # in even strings

    def test_losses_of_the_two_latest(self):
        # epoch 2 closes at 630, the timer of 160; 161 is lost at 100 + 8 * 35 = 380 as the second latest, after
        # 162's report at 300, and 162 at 300 + 4 * 35 = 440 as the latest with no second left, so the close
        # takes 160, the one listed member that is OK
        result = ref_model.simulate(load("lost_two_latest_vc12"))
        self.assertEqual(loss_rows(result, 10), [(161, 3, 2, 380, [630], True, False, False),
                                                 (162, 3, 1, 440, [630], True, True, False)])
        self.assertEqual([loss["replaced_by"] for loss in result["groups"]["10"]["losses"]], [None, 160])
        self.assertEqual([e["reference_from_list"] for e in result["groups"]["10"]["epochs"]],
                         [False, False, True, False, False, False])

    def test_listed_member_carries_the_group(self):
        # the group stays active under anchor 0 and reads 160 alone from b(3) = 13056 mod 4096 - 102 = 666;
        # 161 and 162 join again at epoch 4 with pointers 252 and 442, o(4) = 17408 mod 4096 = 1024, so with
        # their old origins, and read from b(5) = 21760 mod 4096 - 102 = 1178
        result = ref_model.simulate(load("lost_two_latest_vc12"))
        expect_lists(result, 10, {1: [160, 161, 162, 163], 3: [160], 5: [160, 161, 162]})
        self.assertEqual(report_of(result, 160, 2)["status"], "OK")
        self.assertEqual(ref_model.payload_bytes(result, 10, 3, 3), [(160, 0), (160, 1), (160, 2)])
        boundaries = {c["from_string"]: c["boundary_offset"] for c in result["groups"]["10"]["payload"]}
        self.assertEqual(boundaries, {1: 154, 3: 666, 5: 1178})
        self.assertEqual(payload_from(result, 10, 3)["origins"], {"160": 162})
        self.assertEqual(payload_from(result, 10, 5)["origins"], {"160": 162, "161": 252, "162": 442})
        self.assertEqual([e["anchor"] for e in result["groups"]["10"]["epochs"]], [0] * 6)
        joins = [(j["member"], j["string"], j["start_pointer"], j["offset"], j["origin"], j["previous_origin"])
                 for j in result["groups"]["10"]["joins"] if j["string"] > 0]
        self.assertEqual(joins, [(161, 4, 252, 1024, 252, 252), (162, 4, 442, 1024, 442, 442)])

    def test_reference_and_delay(self):
        # 160 is the reference of epoch 2, and the delay is the spread of the listed members, 160 alone
        result = ref_model.simulate(load("lost_two_latest_vc12"))
        self.assertEqual([epoch_figures(result, 10, m) for m in range(6)],
                         [(162, 300), (162, 300), (160, 0), (160, 0), (162, 300), (162, 300)])
        fields = ("sq", "status", "rs_ack", "rx_mst_base", "in_group")
        self.assertEqual([tuple(report_of(result, m, 2)[k] for k in fields) for m in (161, 162, 163)],
                         [(1, "FAIL", 0, 2, True), (2, "FAIL", 0, 2, True), (3, "FAIL", 0, 1, True)])
        self.assertEqual([report_of(result, m, 3) for m in (161, 162, 163)], [None] * 3)
        epochs = result["groups"]["10"]["epochs"]
        self.assertEqual([e["rs_ack_from_next"] for e in epochs], [0] * 6)
        self.assertFalse(any(e["sequence_alarm"] for e in epochs))

    def test_no_listed_member_stops_the_group(self):
        # with 160 sent DNU from string 2 it is OK at the close but not listed, so the group stops at the boundary
        # of string 3 and the time of 162 stays as the bound of epoch 2
        case = load("lost_two_latest_vc12")
        case["members"][0]["ctrl"] = {"0": "NORM", "2": "DNU"}
        result = ref_model.simulate(case)
        self.assertEqual(loss_rows(result, 10), [(161, 3, 2, 380, [630], True, False, False),
                                                 (162, 3, 1, 440, [630], True, True, True)])
        self.assertEqual(lists_by_string(result, 10)[3], [])
        self.assertEqual(report_of(result, 160, 2)["status"], "OK")
        self.assertEqual(epoch_figures(result, 10, 2), (162, 300))
        self.assertEqual(result["groups"]["10"]["epochs"][2]["anchor"], None)

    def test_loss_before_the_later_report_keeps_the_group(self):
        # at position 1 161 is lost at 240 as the latest before 162 reports at 300, so 160 takes its place, becomes
        # the second latest at 162's report and takes 162's place in turn
        case = load("lost_two_latest_vc12")
        case["members"][1]["lom_position"] = 1
        result = ref_model.simulate(case)
        self.assertEqual(loss_rows(result, 10), [(161, 3, 1, 240, [630], True, False, False),
                                                 (162, 3, 1, 440, [630], True, True, False)])
        self.assertEqual([loss["replaced_by"] for loss in result["groups"]["10"]["losses"]], [160, 160])
        expect_lists(result, 10, {1: [160, 161, 162, 163], 3: [160], 5: [160, 161, 162]})
        self.assertEqual(epoch_figures(result, 10, 2), (160, 0))

    def test_loss_within_a_frame_of_a_report_is_refused(self):
        # with 161 at 180 its loss at 320 lies 20 byte times after 162's report, and the order decides whether 160
        # takes the place as the second latest, with its own delay, or from the list, with the delay of 162
        case = load("lost_two_latest_vc12")
        case["members"][1].update({"delay": 180, "lom_position": 1})
        with self.assertRaisesRegex(ref_model.CaseError, "within a frame of the report of member 162 at 300"):
            ref_model.simulate(case)


class FirstStringsBadVc12(unittest.TestCase):
    # start pointers (write_start + 102 + 256 * M) mod 512, so 370, 498 and 146 for members 70, 71 and 72 at
    # string 1

    def test_first_epoch_is_dropped(self):
        # the bad strings of string 0 open an epoch that no good string of that string names, and the good
        # strings of string 1 drop it with its reports
        result = ref_model.simulate(load("first_strings_bad_vc12"))
        epochs = result["groups"]["7"]["epochs"]
        self.assertEqual([e["close"] for e in epochs], ["dropped", "report", "report", "report"])
        self.assertEqual((epochs[0]["next_list"], epochs[0]["reference"], epochs[0]["anchor"]), ([], None, None))
        for member in (70, 71, 72):
            rows = result["members"][str(member)]
            self.assertEqual([(row["good"], row["status"]) for row in rows],
                             [(False, "FAIL")] + [(True, "OK")] * 3)
            self.assertIsNone(report_of(result, member, 0))

    def test_group_active_from_string_2(self):
        # epoch 1 aligns the group with o(1) = 0, so each origin is the member's start pointer of string 1,
        # and b(2) = 4352 mod 4096 - 102 = 154
        result = ref_model.simulate(load("first_strings_bad_vc12"))
        expect_lists(result, 7, {2: [70, 71, 72]})
        change = payload_from(result, 7, 2)
        self.assertEqual((change["boundary_offset"], change["origins"]), (154, {"70": 370, "71": 498, "72": 146}))
        self.assertEqual(ref_model.payload_bytes(result, 7, 1, 3), [])
        self.assertEqual(ref_model.payload_bytes(result, 7, 2, 4), [(70, 0), (71, 0), (72, 0), (70, 1)])
        self.assertEqual([e["anchor"] for e in result["groups"]["7"]["epochs"]], [None, 1, 1, 1])

    def test_reports_and_figures(self):
        # 72 starts at 281 (frame 8, half 0), 280 after 70 at 1; every report counts the one CRC error
        result = ref_model.simulate(load("first_strings_bad_vc12"))
        fields = ("sq", "status", "rs_ack", "rx_mst_base", "in_group", "crc_errors")
        self.assertEqual(tuple(report_of(result, 70, 1)[k] for k in fields), (0, "OK", 0, 1, True, 1))
        self.assertEqual(tuple(report_of(result, 71, 1)[k] for k in fields), (1, "OK", 0, 1, True, 1))
        self.assertEqual(tuple(report_of(result, 72, 1)[k] for k in fields), (2, "OK", 0, 1, True, 1))
        self.assertEqual([epoch_figures(result, 7, m) for m in range(4)],
                         [(None, None), (72, 280), (72, 280), (72, 280)])
        self.assertFalse(any(e["sequence_alarm"] for e in result["groups"]["7"]["epochs"]))

    def test_enable_after_good_strings(self):
        # disabled in strings 0 and 1, the group is enabled with every string 2 bad; the bad strings give no times
        # before its first close, although each member has a good CTRL, and their FAIL reports carry it
        case = load("first_strings_bad_vc12")
        case["strings"] = 6
        case["groups"][0]["disabled"] = [0, 1]
        for member in case["members"]:
            member["crc_errors"] = [2]
        result = ref_model.simulate(case)
        epochs = result["groups"]["7"]["epochs"]
        self.assertEqual([e["close"] for e in epochs], [None, None, "dropped", "report", "report", "report"])
        self.assertEqual(epoch_figures(result, 7, 2), (None, None))
        expect_lists(result, 7, {4: [70, 71, 72]})
        self.assertEqual(payload_from(result, 7, 4)["origins"], {"70": 370, "71": 498, "72": 146})
        self.assertEqual([(r["member"], r["status"], r["sq"]) for r in result["reports"] if r["string"] == 2],
                         [(70, "FAIL", 0), (71, "FAIL", 1), (72, "FAIL", 2)])

    def test_later_bad_string_fails_the_known_lists(self):
        # a bad string 1 at member 71 keeps it out of the first list, so the known lists must fail
        case = load("first_strings_bad_vc12")
        case["members"][1]["crc_errors"] = [0, 1]
        result = ref_model.simulate(case)
        self.assertEqual(payload_from(result, 7, 2)["members"], [70, 72])
        with self.assertRaisesRegex(AssertionError, "group 7 lists"):
            expect_lists(result, 7, {2: [70, 71, 72]})


class SilentReenableVc12(unittest.TestCase):
    # start pointers (write_start + 102 + 256 * M) mod 512, so 122, 262 and 412 for members 180, 181 and 182
    # in even strings

    def test_closes_and_misses(self):
        # silent 181 holds epoch 2 open to the timer and owes no report after it; the enable clears that, so it
        # holds epoch 5 open to the timer too, and that close activates the group
        result = ref_model.simulate(load("silent_reenable_vc12"))
        epochs = result["groups"]["11"]["epochs"]
        self.assertEqual([e["close"] for e in epochs],
                         ["report", "report", "timer", "report", None, "timer", "report", "report", "report"])
        self.assertEqual([e["string"] for e in epochs if e["missed"] == [181]], [2, 5])
        self.assertEqual([e["string"] for e in epochs if e["disabled"]], [4])

    def test_group_forms_again_without_the_silent_member(self):
        # 180 and 182 carry the group from string 3, nothing is read while it is disabled in string 4, and
        # epoch 5 aligns it with o(5) = 0 and each member's own start pointer of the odd string, 122 + 256 = 378
        # and 412 + 256 = 156 modulo 512, reading from b(6) = 154
        result = ref_model.simulate(load("silent_reenable_vc12"))
        expect_lists(result, 11, {1: [180, 182, 181], 3: [180, 182], 4: [], 6: [180, 182]})
        self.assertEqual([e["anchor"] for e in result["groups"]["11"]["epochs"]],
                         [0, 0, 0, None, None, 5, 5, 5, 5])
        change = payload_from(result, 11, 6)
        self.assertEqual((change["boundary_offset"], change["origins"]), (154, {"180": 378, "182": 156}))
        self.assertEqual(ref_model.payload_bytes(result, 11, 5, 2), [])
        self.assertEqual(ref_model.payload_bytes(result, 11, 6, 3), [(180, 0), (182, 0), (180, 1)])

    def test_reports_and_figures(self):
        # 181 reports FAIL once, at the close that it misses first; 180 and 182 stay OK throughout
        result = ref_model.simulate(load("silent_reenable_vc12"))
        fail = report_of(result, 181, 2)
        self.assertEqual((fail["status"], fail["sq"], fail["rx_mst_base"]), ("FAIL", 2, 1))
        self.assertEqual([r["string"] for r in reports(result, 181)], [0, 1, 2])
        for member in (180, 182):
            self.assertEqual([r["status"] for r in reports(result, member)], ["OK"] * 9)
        self.assertEqual([epoch_figures(result, 11, m) for m in range(9)],
                         [(182, 300)] * 4 + [(None, None)] + [(182, 300)] * 4)
        epochs = result["groups"]["11"]["epochs"]
        self.assertEqual([e["rs_ack_from_next"] for e in epochs], [0] * 9)
        self.assertFalse(any(e["sequence_alarm"] for e in epochs))

    def test_group_without_lcas_stays_stopped(self):
        # without LCAS the silent member owes a report in every epoch, so every epoch closes at the timer with
        # the member FAIL, and the group stops at string 3 and never forms again
        case = load("silent_reenable_vc12")
        case["groups"][0]["lcas"] = False
        for member in case["members"]:
            member["ctrl"] = "FIXED"
        result = ref_model.simulate(case)
        expect_lists(result, 11, {1: [180, 182, 181], 3: []})
        epochs = result["groups"]["11"]["epochs"]
        self.assertEqual([e["close"] for e in epochs][2:], ["timer", "timer", None, "timer", "timer", "timer", "timer"])

    def test_silence_before_alignment_is_refused(self):
        case = load("silent_reenable_vc12")
        case["members"][1].update({"aligned_from": 3, "silent_from": 2})
        with self.assertRaisesRegex(ref_model.CaseError, "silent from string 2, before it aligns in string 3"):
            ref_model.simulate(case)


class SilentFirstVc12(unittest.TestCase):
    # start pointers (write_start + 102 + 256 * M) mod 512, so 132 and 502 for members 190 and 192 in even
    # strings; 191 never takes a string

    def test_first_close_fails_the_silent_member(self):
        # 191 owes a report in epoch 0, the epoch open when it aligned, so that epoch closes at the timer of 190,
        # 0 + 18 * 35 = 630; 191 owes none after it, and every later epoch closes at the report of 192
        result = ref_model.simulate(load("silent_first_vc12"))
        epochs = result["groups"]["15"]["epochs"]
        self.assertEqual([e["close"] for e in epochs], ["timer"] + ["report"] * 4)
        self.assertEqual([e["missed"] for e in epochs], [[191], [], [], [], []])
        rows = [(row["aligned"], row["silent"], row["new"], row["start_pointer"], row["status"], row["report"])
                for row in result["members"]["191"]]
        self.assertEqual(rows, [(True, True, False, None, "FAIL", False)] * 5)

    def test_group_forms_from_string_1(self):
        # the timer close of epoch 0 activates the group with o(0) = 0, so each origin is the member's own start
        # pointer, and it reads from b(1) = 4352 mod 4096 - 102 = 154
        result = ref_model.simulate(load("silent_first_vc12"))
        expect_lists(result, 15, {1: [190, 192]})
        change = payload_from(result, 15, 1)
        self.assertEqual((change["boundary_offset"], change["origins"]), (154, {"190": 132, "192": 502}))
        self.assertEqual([e["anchor"] for e in result["groups"]["15"]["epochs"]], [0] * 5)
        self.assertEqual(ref_model.payload_bytes(result, 15, 0, 2), [])
        self.assertEqual(ref_model.payload_bytes(result, 15, 1, 3), [(190, 0), (192, 0), (190, 1)])

    def test_reports_and_figures(self):
        # 192 starts at 301 (frame 8, half 10), 300 after 190; 191 has no good string, so it gives no report row
        result = ref_model.simulate(load("silent_first_vc12"))
        self.assertEqual(reports(result, 191), [])
        for member in (190, 192):
            self.assertEqual([r["status"] for r in reports(result, member)], ["OK"] * 5)
        self.assertEqual([epoch_figures(result, 15, m) for m in range(5)], [(192, 300)] * 5)
        epochs = result["groups"]["15"]["epochs"]
        self.assertEqual([e["rs_ack_from_next"] for e in epochs], [0] * 5)
        self.assertFalse(any(e["sequence_alarm"] for e in epochs))

    def test_vc11(self):
        # timer at 0 + 18 * 26 = 468; origins (write_start + 75) mod 384, 105 and 91; b(1) = 3200 mod 3072 - 75 = 53
        case = load("silent_first_vc12")
        case["line_type"] = "VC-11"
        result = ref_model.simulate(case)
        expect_lists(result, 15, {1: [190, 192]})
        change = payload_from(result, 15, 1)
        self.assertEqual((change["boundary_offset"], change["origins"]), (53, {"190": 105, "192": 91}))
        self.assertEqual([e["missed"] for e in result["groups"]["15"]["epochs"]], [[191], [], [], [], []])

    def test_member_that_aligns_in_an_active_group(self):
        # aligned and silent from string 2, 191 holds epoch 2 open to the timer and leaves the list unchanged
        case = load("silent_first_vc12")
        case["members"][1].update({"aligned_from": 2, "silent_from": 2})
        result = ref_model.simulate(case)
        epochs = result["groups"]["15"]["epochs"]
        self.assertEqual([e["close"] for e in epochs], ["report", "report", "timer", "report", "report"])
        self.assertEqual([e["missed"] for e in epochs], [[], [], [191], [], []])
        expect_lists(result, 15, {1: [190, 192]})

    def test_group_without_lcas_never_forms(self):
        # without LCAS 191 owes a report in every epoch and is FAIL at every close, so the group carries nothing
        case = load("silent_first_vc12")
        case["groups"][0]["lcas"] = False
        for member in case["members"]:
            member["ctrl"] = "FIXED"
        result = ref_model.simulate(case)
        self.assertEqual(result["groups"]["15"]["payload"], [])
        epochs = result["groups"]["15"]["epochs"]
        self.assertEqual([e["missed"] for e in epochs], [[191]] * 5)


class SilentLongDisableVc12(unittest.TestCase):
    # start pointers (write_start + 102 + 256 * M) mod 512, so 152, 322 and 482 for members 195 to 197 in even
    # strings and 408, 66 and 226 in odd ones

    def test_closes_and_misses(self):
        # 196 misses epoch 2 and owes nothing until the group is disabled; the enable makes it owe a report in
        # epoch 19, which closes at the timer
        result = ref_model.simulate(load("silent_long_disable_vc12"))
        epochs = result["groups"]["16"]["epochs"]
        self.assertEqual([e["close"] for e in epochs],
                         ["report", "report", "timer", "report"] + [None] * 15 + ["timer", "report", "report"])
        self.assertEqual([e["string"] for e in epochs if e["missed"] == [196]], [2, 19])
        self.assertEqual([e["string"] for e in epochs if e["disabled"]], list(range(4, 19)))

    def test_group_forms_at_the_first_epoch_after_the_enable(self):
        # epoch 19 aligns the group with o(19) = 0 and the start pointers of the odd string, 408 and 226, and it
        # reads from b(20) = 154
        result = ref_model.simulate(load("silent_long_disable_vc12"))
        expect_lists(result, 16, {1: [195, 197, 196], 3: [195, 197], 4: [], 20: [195, 197]})
        change = payload_from(result, 16, 20)
        self.assertEqual((change["boundary_offset"], change["origins"]), (154, {"195": 408, "197": 226}))
        self.assertEqual([e["anchor"] for e in result["groups"]["16"]["epochs"]],
                         [0, 0, 0] + [None] * 16 + [19, 19, 19])
        self.assertEqual(ref_model.payload_bytes(result, 16, 19, 2), [])
        self.assertEqual(ref_model.payload_bytes(result, 16, 20, 3), [(195, 0), (197, 0), (195, 1)])

    def test_reports_and_figures(self):
        result = ref_model.simulate(load("silent_long_disable_vc12"))
        fail = report_of(result, 196, 2)
        self.assertEqual((fail["status"], fail["sq"], fail["rx_mst_base"]), ("FAIL", 2, 1))
        self.assertEqual([r["string"] for r in reports(result, 196)], [0, 1, 2])
        epochs = result["groups"]["16"]["epochs"]
        self.assertEqual([epoch_figures(result, 16, m) for m in (2, 3, 19, 20, 21)], [(197, 300)] * 5)
        self.assertEqual([e["rs_ack_from_next"] for e in epochs], [0] * 22)
        self.assertFalse(any(e["sequence_alarm"] for e in epochs))

    def test_every_disable_length(self):
        # a short disable and one of 15, 16 or more strings all give the list from the string after the first
        # epoch after the enable
        for length in (1, 2, 14, 15, 16, 17, 31):
            enable = 4 + length
            case = load("silent_long_disable_vc12")
            case["strings"] = enable + 3
            case["groups"][0]["disabled"] = list(range(4, enable))
            with self.subTest(length=length):
                result = ref_model.simulate(case)
                expect_lists(result, 16, {1: [195, 197, 196], 3: [195, 197], 4: [], enable + 1: [195, 197]})
                epoch = result["groups"]["16"]["epochs"][enable]
                self.assertEqual((epoch["close"], epoch["missed"], epoch["anchor"]), ("timer", [196], enable))


class LostTwoLatestOkVc12(unittest.TestCase):
    # start pointers (write_start + 102 + 256 * M) mod 512, so 112, 192, 272 and 362 for members 170 to 173
    # in even strings

    def test_losses_of_the_two_latest(self):
        # epoch 2 closes at 630, the timer of 170; K4 position 1 of string 3 comes at 100 + 140 = 240 for 172, the
        # second latest, and at 150 + 140 = 290 for 173, the latest, with no second left
        result = ref_model.simulate(load("lost_two_latest_ok_vc12"))
        self.assertEqual(loss_rows(result, 17), [(172, 3, 1, 240, [630], True, False, False),
                                                 (173, 3, 1, 290, [630], True, True, False)])
        self.assertEqual([loss["replaced_by"] for loss in result["groups"]["17"]["losses"]], [None, 170])
        epochs = result["groups"]["17"]["epochs"]
        self.assertEqual([e["close"] for e in epochs], ["report", "report", "timer", "report", "report", "report"])
        self.assertEqual([e["missed"] for e in epochs], [[], [], [171], [], [], []])
        self.assertEqual([e["reference_from_list"] for e in epochs], [False, False, True, False, False, False])

    def test_listed_member_carries_the_group(self):
        # 170 alone from b(3) = 666 under anchor 0, every byte of strings 3 and 4 from 170, 4,352 a string;
        # 172 and 173 join again at epoch 4 with their old origins and read from b(5) = 1178
        result = ref_model.simulate(load("lost_two_latest_ok_vc12"))
        expect_lists(result, 17, {1: [170, 172, 173, 171], 3: [170], 5: [170, 172, 173]})
        boundaries = {c["from_string"]: c["boundary_offset"] for c in result["groups"]["17"]["payload"]}
        self.assertEqual(boundaries, {1: 154, 3: 666, 5: 1178})
        self.assertEqual(payload_from(result, 17, 1)["origins"], {"170": 112, "171": 192, "172": 272, "173": 362})
        self.assertEqual(payload_from(result, 17, 3)["origins"], {"170": 112})
        self.assertEqual(payload_from(result, 17, 5)["origins"], {"170": 112, "172": 272, "173": 362})
        for string in (3, 4):
            carried = ref_model.payload_bytes(result, 17, string, 4352)
            self.assertEqual(carried, [(170, column) for column in range(4352)])
        self.assertEqual([e["anchor"] for e in result["groups"]["17"]["epochs"]], [0] * 6)
        joins = [(j["member"], j["string"], j["start_pointer"], j["offset"], j["origin"], j["previous_origin"])
                 for j in result["groups"]["17"]["joins"] if j["string"] > 0]
        self.assertEqual(joins, [(172, 4, 272, 1024, 272, 272), (173, 4, 362, 1024, 362, 362)])

    def test_reference_and_delay(self):
        # 173 starts at 151 (frame 4, half 5), 150 after 170; the delay of epoch 2 is the spread of the listed
        # members, 170 alone
        result = ref_model.simulate(load("lost_two_latest_ok_vc12"))
        self.assertEqual([epoch_figures(result, 17, m) for m in range(6)],
                         [(173, 150), (173, 150), (170, 0), (170, 0), (173, 150), (173, 150)])
        fields = ("sq", "status", "rs_ack", "rx_mst_base", "in_group")
        self.assertEqual([tuple(report_of(result, m, 2)[k] for k in fields) for m in (170, 171, 172, 173)],
                         [(0, "OK", 0, 2, True), (3, "FAIL", 0, 1, True), (1, "FAIL", 0, 2, True),
                          (2, "FAIL", 0, 2, True)])
        self.assertEqual([tuple(report_of(result, m, 4)[k] for k in fields) for m in (172, 173)],
                         [(1, "OK", 0, 4, True), (2, "OK", 0, 4, True)])
        epochs = result["groups"]["17"]["epochs"]
        self.assertEqual([e["rs_ack_from_next"] for e in epochs], [0] * 6)
        self.assertFalse(any(e["sequence_alarm"] for e in epochs))

    def test_vc11(self):
        # losses at 100 + 104 = 204 and 150 + 104 = 254, before the timer at 468; origins (write_start + 75)
        # mod 384, b(3) = 9600 mod 3072 - 75 = 309
        case = load("lost_two_latest_ok_vc12")
        case["line_type"] = "VC-11"
        result = ref_model.simulate(case)
        self.assertEqual(loss_rows(result, 17), [(172, 3, 1, 204, [468], True, False, False),
                                                 (173, 3, 1, 254, [468], True, True, False)])
        expect_lists(result, 17, {1: [170, 172, 173, 171], 3: [170], 5: [170, 172, 173]})
        change = payload_from(result, 17, 3)
        self.assertEqual((change["boundary_offset"], change["origins"]), (309, {"170": 85}))
        self.assertEqual(epoch_figures(result, 17, 2), (170, 0))


class LostThreeLatestVc12(unittest.TestCase):
    # start pointers (write_start + 102 + 256 * M) mod 512, so 122, 202, 252, 342 and 432 for members 175 to 179
    # in even strings

    def test_losses_of_the_three_latest(self):
        # reports at 0, 80, 150 and 230 leave 179 the latest and 178 the second; 179 is lost at 230 + 140 = 370
        # and 178 takes its place, 178 is lost at 150 + 280 = 430 with no second left, and 177 at 80 + 420 = 500
        result = ref_model.simulate(load("lost_three_latest_vc12"))
        self.assertEqual(loss_rows(result, 18), [(177, 3, 3, 500, [630], True, False, False),
                                                 (178, 3, 2, 430, [630], True, False, False),
                                                 (179, 3, 1, 370, [630], True, True, False)])
        self.assertEqual([loss["replaced_by"] for loss in result["groups"]["18"]["losses"]], [None, 175, 178])
        self.assertEqual([e["reference_from_list"] for e in result["groups"]["18"]["epochs"]],
                         [False, False, True, False, False, False])

    def test_listed_member_carries_the_group(self):
        result = ref_model.simulate(load("lost_three_latest_vc12"))
        expect_lists(result, 18, {1: [175, 177, 178, 179, 176], 3: [175], 5: [175, 177, 178, 179]})
        boundaries = {c["from_string"]: c["boundary_offset"] for c in result["groups"]["18"]["payload"]}
        self.assertEqual(boundaries, {1: 154, 3: 666, 5: 1178})
        self.assertEqual(payload_from(result, 18, 3)["origins"], {"175": 122})
        self.assertEqual(payload_from(result, 18, 5)["origins"], {"175": 122, "177": 252, "178": 342, "179": 432})
        self.assertEqual(ref_model.payload_bytes(result, 18, 3, 3), [(175, 0), (175, 1), (175, 2)])
        self.assertEqual([e["anchor"] for e in result["groups"]["18"]["epochs"]], [0] * 6)

    def test_reference_and_delay(self):
        # the delay of epoch 2 is the spread of the listed members, 175 alone
        result = ref_model.simulate(load("lost_three_latest_vc12"))
        self.assertEqual([epoch_figures(result, 18, m) for m in range(6)],
                         [(179, 230), (179, 230), (175, 0), (175, 0), (179, 230), (179, 230)])
        self.assertEqual([report_of(result, m, 2)["status"] for m in range(175, 180)],
                         ["OK", "FAIL", "FAIL", "FAIL", "FAIL"])
        epochs = result["groups"]["18"]["epochs"]
        self.assertEqual([e["rs_ack_from_next"] for e in epochs], [0] * 6)
        self.assertFalse(any(e["sequence_alarm"] for e in epochs))

    def test_later_listed_member_is_taken(self):
        # with 177 kept, the close takes it, the latest listed member that is OK, over 175
        case = load("lost_three_latest_vc12")
        del case["members"][2]["lom"]
        result = ref_model.simulate(case)
        expect_lists(result, 18, {1: [175, 177, 178, 179, 176], 3: [175, 177], 5: [175, 177, 178, 179]})
        self.assertEqual(epoch_figures(result, 18, 2), (177, 80))
        self.assertEqual([loss["replaced_by"] for loss in result["groups"]["18"]["losses"]], [177, 178])

    def test_listed_members_within_a_frame_are_refused(self):
        # with 177 kept at 20 byte times, the two listed members lie 20 apart
        case = load("lost_three_latest_vc12")
        del case["members"][2]["lom"]
        case["members"][2]["delay"] = 20
        with self.assertRaisesRegex(ref_model.CaseError, "members 177 and 175 lie within a frame of each other"):
            ref_model.simulate(case)

    def test_no_member_left_stops_the_group(self):
        # with 175 lost too, at 0 + 560 = 560, no listed member is OK and the group stops at the boundary of
        # string 3, its bound 178 with 150; every member returns in string 4 and the group aligns again
        case = load("lost_three_latest_vc12")
        case["members"][0].update({"lom": [3], "lom_position": 4})
        result = ref_model.simulate(case)
        self.assertEqual(loss_rows(result, 18)[0], (175, 3, 4, 560, [630], True, False, False))
        self.assertEqual([loss["stops"] for loss in result["groups"]["18"]["losses"]], [False, False, True, False])
        expect_lists(result, 18, {1: [175, 177, 178, 179, 176], 3: [], 5: [175, 177, 178, 179]})
        self.assertEqual(epoch_figures(result, 18, 2), (178, 150))
        self.assertEqual([e["anchor"] for e in result["groups"]["18"]["epochs"]], [0, 0, None, None, 4, 4])


if __name__ == "__main__":
    unittest.main(verbosity=2)
