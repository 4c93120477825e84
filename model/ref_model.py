#!/usr/bin/env python3
"""Reference model of the deskew engine's groups, at string level."""

import argparse
import json
import sys

LINE_TYPES = {
    "VC-12": {"frame_bytes": 35, "payload": 4352, "region": 512, "ahead": 102, "limit": 494},
    "VC-11": {"frame_bytes": 26, "payload": 3200, "region": 384, "ahead": 75, "limit": 366},
}
CONTROLS = ("FIXED", "ADD", "NORM", "EOS", "IDLE", "DNU")
IN_GROUP = ("ADD", "NORM", "EOS", "DNU")
FRAMES_PER_STRING = 128
EPOCH_TIMER_FRAMES = 142
FORMING_TIMER_FRAMES = 139
STRING_COMPLETE_FRAMES = 124
MFAS_POSITIONS = 11
DELAY_FIELD_MAX = 2047
NT_MODULUS = 1 << 17


class CaseError(ValueError):
    pass


def per_string(value, strings, name):
    # expand a scalar, a list, or a {"from string": value} map to one value a string
    if isinstance(value, list):
        if len(value) != strings:
            raise CaseError(f"{name}: {len(value)} values for {strings} strings")
        return list(value)
    if isinstance(value, dict):
        result = [None] * strings
        for start in sorted(value, key=int):
            for string in range(int(start), strings):
                result[string] = value[start]
        if result[0] is None:
            raise CaseError(f"{name}: no value for string 0")
        return result
    return [value] * strings


class Line:
    def __init__(self, name):
        if name not in LINE_TYPES:
            raise CaseError(f"unknown line type {name}")
        self.name = name
        figures = LINE_TYPES[name]
        self.frame_bytes = figures["frame_bytes"]
        self.payload = figures["payload"]
        self.region = figures["region"]
        self.ahead = figures["ahead"]
        self.limit = figures["limit"]
        self.modulus = 8 * self.region
        self.step = self.payload % self.modulus
        self.string_time = FRAMES_PER_STRING * self.frame_bytes
        self.members = 252 if name == "VC-12" else 336

    def offset(self, strings_since_anchor):
        return strings_since_anchor * self.payload % self.modulus

    def written_offset(self, strings_since_anchor):
        # anchor rule as first written, with the string count taken modulo 32
        return (strings_since_anchor % 32) * self.step % self.modulus

    def boundary(self, offset):
        return (offset - self.ahead) % self.modulus


class Member:
    def __init__(self, entry, strings, line):
        self.number = int(entry["member"])
        self.group = int(entry["group"])
        if not 0 <= self.number < line.members:
            raise CaseError(f"member {self.number} outside the {line.name} range")
        name = f"member {self.number}"
        self.delay = per_string(entry.get("delay", 0), strings, name + " delay")
        self.sq = per_string(entry.get("sq", 0), strings, name + " sq")
        self.ctrl = per_string(entry.get("ctrl", "NORM"), strings, name + " ctrl")
        self.mst = per_string(entry.get("mst", 255), strings, name + " mst")
        self.rs_ack = per_string(entry.get("rs_ack", 0), strings, name + " rs_ack")
        self.write_start = int(entry.get("write_start", 0)) % line.region
        self.aligned_from = int(entry.get("aligned_from", 0))
        self.crc_errors = set(entry.get("crc_errors", []))
        self.lom = set(entry.get("lom", []))
        self.lom_position = per_string(entry.get("lom_position", MFAS_POSITIONS), strings, name + " lom_position")
        self.slip_given = "slip" in entry
        self.slip = per_string(entry.get("slip", 0), strings, name + " slip")
        self.silent_from = entry.get("silent_from")
        for control in self.ctrl:
            if control not in CONTROLS:
                raise CaseError(f"{name}: unknown CTRL {control}")
        for sq in self.sq:
            if not 0 <= sq < 64:
                raise CaseError(f"{name}: SQ {sq} out of range")
        for delay in self.delay:
            if delay < 0:
                raise CaseError(f"{name}: negative delay")
        for slip in self.slip:
            if not isinstance(slip, int):
                raise CaseError(f"{name}: slip {slip} is not a whole number of bytes")
        for position in self.lom_position:
            if not isinstance(position, int) or not 1 <= position <= MFAS_POSITIONS:
                raise CaseError(f"{name}: lom_position {position} is not an MFAS position 1 to {MFAS_POSITIONS}")

        # refuse a silence that the rules do not place
        # A member whose bytes have stopped finds no multiframe and sees no K4, so it can neither align nor lose
        # its alignment after that.
        if self.silent_from is not None:
            self.silent_from = int(self.silent_from)
            if self.silent_from < self.aligned_from:
                raise CaseError(f"{name}: silent from string {self.silent_from}, before it aligns in string "
                                f"{self.aligned_from}")
            if any(s >= self.silent_from for s in self.lom):
                raise CaseError(f"{name}: lom after its bytes stop in string {self.silent_from}")

        # refuse a slip that no hunt covers
        # A path change keeps the multiframe alignment only when it moves the stream by whole strings, which the
        # model leaves out, so every slip must fall in a lost string or the string after it.
        for string in range(1, strings):
            if self.slip[string] != self.slip[string - 1] and self.aligned(string - 1) and self.aligned(string):
                raise CaseError(f"{name}: slip changes in string {string}, which follows no loss of alignment")

        # state kept by the controller
        self.status_ok = False
        self.rx = None
        self.last_good_string = None
        self.previous_good = False
        self.crc_count = 0
        self.last_taken_pointer = None
        self.taken = False
        self.silent_now = False
        self.missed = False
        self.last_within = True

    def aligned(self, string):
        return string >= self.aligned_from and string not in self.lom

    def silent(self, string):
        return self.silent_from is not None and string >= self.silent_from


def written_address(member, string, column, line):
    # region byte that holds the member's payload column of a string
    return (member.write_start + string * line.payload + member.slip[string] + column) % line.region


def start_pointer(member, string, line):
    # write pointer at the string's first payload byte after its K4 of position 1
    return written_address(member, string, line.ahead, line)


def pointer_bits(pointer):
    # bits 8 to 4, the part of the pointer that the new-string rule compares
    return (pointer >> 4) & 0x1F


def start_time(member, string, line):
    # first payload byte after the K4 of position 1, in byte times
    return member.delay[string] + 1 + string * line.string_time


def normalized_time(member, string, line):
    # NT from the start stamp: frames since the MFI-normalized origin, and the halved byte index
    time = start_time(member, string, line)
    frame = time // line.frame_bytes
    halves = (time % line.frame_bytes) // 2
    mfi = string % 32
    return ((frame - FRAMES_PER_STRING * mfi) % 4096) * 32 + halves


def nt_difference(later, earlier, line):
    # subtract frames and halves apart and convert to byte times
    # A 17-bit subtraction would borrow 32 halves for a frame of 35 or 26 bytes, 29 or 38 byte times too many.
    frames = ((later >> 5) - (earlier >> 5)) % (NT_MODULUS >> 5)
    if frames >= NT_MODULUS >> 6:
        frames -= NT_MODULUS >> 5
    halves = (later & 31) - (earlier & 31)
    return frames * line.frame_bytes + 2 * halves


def time_window(timing, times, line):
    # the earliest member is the one that no other member precedes; the latest lies within the limit of it
    earliest = min(timing, key=lambda n: (-min(nt_difference(times[o], times[n], line) for o in timing), n))
    earliest_nt = times[earliest]
    within = [n for n in timing if nt_difference(times[n], earliest_nt, line) <= line.limit]
    latest = max(within, key=lambda n: (nt_difference(times[n], earliest_nt, line), -n))
    return earliest_nt, times[latest]


def close_timer(starters, line, active):
    # 142 frames after the string start of the earliest member that starts the close, 18 after its string completes;
    # 139 in a group that is not yet active, whose first close must come before the earliest member writes over the
    # next string's first byte
    if not starters:
        return None
    frames = EPOCH_TIMER_FRAMES if active else FORMING_TIMER_FRAMES
    return min(starters) + (frames - STRING_COMPLETE_FRAMES) * line.frame_bytes


def close_times(owing, held, timer, line):
    # the close comes at the last report that counts
    # A member set to IDLE stays counted until its IDLE report, which does not count, so when that report comes
    # last the epoch closes at the timer. Within a frame of the last counted report either close may come.
    close = max(owing)
    last_held = max(held, default=None)
    if last_held is None or last_held < close - line.frame_bytes or timer is None or timer <= close:
        return [close]
    if last_held > close + line.frame_bytes:
        return [timer]
    return [close, timer]


def track_latest(events, rank):
    # keep the epoch's latest and second latest members through reports and losses, in time order
    # A lost latest member hands its place to the second, and without a second its time stays as a bound that only
    # a later report clears.
    latest, second, bound, stopper = None, None, False, None
    replaced = {}
    for _, kind, number in sorted(events):
        if kind == "report":
            if latest is None or rank(number) > rank(latest):
                second = latest if latest is not None and not bound and latest != number else None
                latest, bound = number, False
            elif number != latest and (second is None or rank(number) > rank(second)):
                second = number
        elif latest == number and not bound:
            if second is None:
                bound, stopper = True, number
            else:
                replaced[number] = second
                latest = second
            second = None
        elif second == number:
            second = None
    return latest, bound, stopper, replaced


def loss_before_close(loss, closes, line, name):
    # refuse a loss within a frame of a close
    # Which of the two comes first then depends on the order of the controller's visits, which the model lacks.
    sides = set()
    for close in closes:
        if abs(loss - close) <= line.frame_bytes:
            raise CaseError(f"{name}: loss at {loss} byte times lies within a frame of the close at {close}")
        sides.add(loss < close)
    if len(sides) > 1:
        raise CaseError(f"{name}: loss at {loss} byte times lies between the possible closes {closes}")
    return sides.pop()


def sequence_key(ctrl, sq):
    return sq if ctrl in ("NORM", "EOS", "DNU") else None


def sequence_alarm(members, proposed, next_list, lcas=True):
    if not proposed:
        # as first written: the payload list must run 0, 1, 2 ... with EOS last
        for position, member in enumerate(next_list):
            ctrl, sq = member.rx["ctrl"], member.rx["sq"]
            if sq != position or (ctrl == "EOS" and position != len(next_list) - 1):
                return True
        return False

    seen = set()
    eos = []
    all_good = True
    for member in members:
        if not member.previous_good:
            all_good = False
            continue
        ctrl, sq = member.rx["ctrl"], member.rx["sq"]
        # every good string of a group without LCAS is in the sequence
        if lcas and sequence_key(ctrl, sq) is None:
            continue
        if sq in seen:
            return True
        seen.add(sq)
        if lcas and ctrl == "EOS":
            eos.append(sq)
    if len(eos) > 1:
        return True
    if eos:
        for member in members:
            if member.previous_good and member.rx["ctrl"] == "NORM" and member.rx["sq"] > eos[0]:
                return True
    if all_good and seen != set(range(len(seen))):
        return True
    return False


def simulate(case):
    strings = int(case["strings"])
    if strings < 1:
        raise CaseError("strings must be at least 1")
    line = Line(case["line_type"])
    rules = case.get("rules", "proposed")
    if rules not in ("proposed", "written"):
        raise CaseError(f"unknown rules {rules}")
    proposed = rules == "proposed"

    groups = {}
    for entry in case["groups"]:
        number = int(entry["group"])
        if number in groups:
            raise CaseError(f"group {number} given twice")
        groups[number] = {"lcas": bool(entry.get("lcas", True)), "disabled": set(entry.get("disabled", []))}
    members = {}
    for entry in case["members"]:
        member = Member(entry, strings, line)
        if member.number in members:
            raise CaseError(f"member {member.number} given twice")
        if member.group not in groups:
            raise CaseError(f"member {member.number} in unknown group {member.group}")
        members[member.number] = member

    result = {"line_type": line.name, "rules": rules, "strings": strings, "groups": {}, "reports": [],
              "members": {str(n): [] for n in sorted(members)}}

    for number, group in sorted(groups.items()):
        group_members = sorted((m for m in members.values() if m.group == number), key=lambda m: m.number)
        state = {"active": False, "anchor": None, "list": [], "origin": {}, "rs_ack": 0, "joined": set(),
                 "window": None, "closed": False}
        epochs = []
        payload = []
        anchor_errors = []
        joins = []
        losses = []
        left_origin = {}
        result["groups"][str(number)] = {
            "lcas": group["lcas"], "epochs": epochs, "payload": payload, "anchor_errors": anchor_errors,
            "joins": joins, "losses": losses,
        }

        for string in range(strings):
            times = {}
            changed_key = False
            disabled = string in group["disabled"]

            # clear a disabled group's joins, times and RS-Ack, so that it aligns afresh when enabled
            if disabled:
                state.update({"rs_ack": 0, "joined": set(), "window": None, "closed": False})
                for member in group_members:
                    member.missed = False

            # take each member's string M
            status_before = {m.number: m.status_ok for m in group_members}
            ctrl_before = {m.number: m.rx["ctrl"] if m.rx else m.ctrl[string] for m in group_members}
            sq_before = {m.number: m.rx["sq"] if m.rx else None for m in group_members}
            took = set()
            rows = {}
            # a group that aligns anew drops every join
            if not state["active"]:
                state["joined"] = set()
            for member in group_members:
                aligned = member.aligned(string)
                silent = member.silent(string)
                complete = aligned and not silent
                member.silent_now = silent

                # judge the string as new by the start pointer and the taken mark
                pointer = None if silent else start_pointer(member, string, line)
                last = member.last_taken_pointer
                repeats = complete and last is not None and pointer_bits(pointer) == pointer_bits(last)
                new = complete and (not member.taken or not repeats)
                rows[member.number] = {
                    "string": string, "aligned": aligned, "start_pointer": pointer,
                    "pointer_bits": None if pointer is None else pointer_bits(pointer), "last_taken_pointer": last,
                    "repeats_last_taken": repeats, "taken_mark": member.taken, "new": new,
                    "new_by_pointer_alone": complete and not repeats,
                }
                if member.slip_given:
                    rows[member.number]["slip"] = member.slip[string]
                if member.silent_from is not None:
                    rows[member.number]["silent"] = silent
                if complete and not new:
                    raise AssertionError(f"member {member.number} string {string}: complete but not new")

                if not aligned:
                    member.status_ok = False
                    member.previous_good = False
                    member.taken = False
                    state["joined"].discard(member.number)
                    continue
                if silent:
                    continue
                member.last_taken_pointer = pointer
                member.taken = True
                times[member.number] = normalized_time(member, string, line)
                took.add(member.number)
                good = string not in member.crc_errors
                if good:
                    new = {"ctrl": member.ctrl[string], "sq": member.sq[string],
                           "mst": member.mst[string], "rs_ack": member.rs_ack[string], "mfi": string % 32}
                    if member.previous_good:
                        if sequence_key(member.rx["ctrl"], member.rx["sq"]) != sequence_key(new["ctrl"], new["sq"]):
                            changed_key = True
                    member.rx = new
                    member.last_good_string = string
                else:
                    member.crc_count = min(member.crc_count + 1, 255)
                member.previous_good = good
                member.status_ok = good

            # give a disabled group no epoch
            if disabled:
                times = {}

            # epoch close: earliest, latest, excess delay and reference
            excess = []
            reference = None
            spread = None
            # only members in their group set the earliest and latest times; in an active group a member that
            # joins is first measured against the times of the joined members, or of the last close without them
            # Before the group's first close a bad string gives no times and is not measured.
            timed = {n: t for n, t in times.items() if state["closed"] or string not in members[n].crc_errors}
            in_group = [n for n in timed
                        if not group["lcas"] or members[n].rx and members[n].rx["ctrl"] in IN_GROUP]
            timing = [n for n in in_group if not state["active"] or n in state["joined"]]
            # in a group that aligns, members that carry payload take the times over from the others, which
            # are not judged and do not join in that epoch
            carrying_times = [n for n in timing if not group["lcas"] or members[n].rx["ctrl"] in ("NORM", "EOS")]
            waiting = []
            if not state["active"] and carrying_times:
                waiting = [n for n in timing if n not in carrying_times]
                timing = carrying_times
                in_group = [n for n in in_group if n not in waiting]
            window = state["window"] if state["active"] else None
            beyond = []
            if timing:
                window = time_window(timing, times, line)
            if window and len(timing) < len(in_group):
                # a joining member ahead of the earliest is measured back from the latest
                earliest_nt, latest_nt = window
                timing += [n for n in in_group if n not in timing
                           and max(nt_difference(times[n], earliest_nt, line),
                                   nt_difference(latest_nt, times[n], line)) <= line.limit]
                window = time_window(timing, times, line) if timing else window
            if window:
                earliest_nt, latest_nt = window
                offsets = {n: nt_difference(t, earliest_nt, line) for n, t in timed.items()}
                spread = max(offsets[n] for n in in_group)
                beyond = [n for n, value in offsets.items() if value > line.limit]
                beyond += [n for n in in_group if n not in timing and n not in beyond]
                excess = sorted(n for n in beyond if n in in_group)
                within = [n for n in in_group if n not in beyond]
                if within:
                    reference = max(within, key=lambda n: (offsets[n], -n))
                for n in beyond:
                    members[n].status_ok = False
                # a good string within the limit joins its member
                state["joined"] |= {n for n in times if n not in beyond and n not in waiting
                                    and string not in members[n].crc_errors}
                state["window"] = window

            # find how the epoch ends
            # Before the first close, an epoch of bad strings alone gets no MFI and is dropped by the next string.
            starters = [n for n in (timing if state["active"] else carrying_times) if n not in beyond]
            timer = close_timer([members[n].delay[string] for n in starters], line, state["active"])
            counted = [m for m in group_members if m.number in times and m.number not in beyond
                       and (not group["lcas"] or ctrl_before[m.number] != "IDLE")]
            owing = [m.delay[string] for m in counted
                     if not group["lcas"] or string in m.crc_errors or m.ctrl[string] != "IDLE"]
            held = [m.delay[string] for m in counted
                    if group["lcas"] and string not in m.crc_errors and m.ctrl[string] == "IDLE"]
            silent_owing = [m for m in group_members if m.silent_now and m.last_within and not m.missed
                            and (not group["lcas"] or ctrl_before[m.number] != "IDLE")]
            closes = []
            if not times:
                close = None
                if not disabled and any(m.silent_now and not m.missed for m in group_members):
                    raise CaseError(f"group {number} epoch {string}: no member reports, so no close fails the "
                                    f"members that owe a report")
            elif not state["closed"] and all(string in members[n].crc_errors for n in times):
                close = "dropped"
            elif silent_owing:
                if timer is None:
                    raise CaseError(f"group {number} epoch {string}: member {silent_owing[0].number} owes a report "
                                    f"that never comes, and no member starts the timer")
                close, closes = "timer", [timer]
            elif owing:
                closes = close_times(owing, held, timer, line)
                close = "report" if closes == [max(owing)] else "timer" if len(closes) == 1 else "report_or_timer"
            else:
                close = "sweep"

            # fail a member that missed its report
            # With LCAS it owes none from then on, so it holds no later epoch open.
            missed = []
            if close in ("report", "timer", "report_or_timer", "sweep"):
                state["closed"] = True
                for member in silent_owing:
                    member.status_ok = False
                    member.missed = group["lcas"]
                    missed.append(member.number)
                for n in times:
                    members[n].last_within = n not in beyond

            # place each loss of alignment in string M + 1 against this close
            lost = []
            if string + 1 < strings and not disabled:
                for member in group_members:
                    if not member.status_ok or member.aligned(string + 1):
                        continue
                    if not closes:
                        raise CaseError(f"member {member.number} string {string + 1}: no report counts in epoch "
                                        f"{string}, so the loss has no close to be placed against")
                    position = member.lom_position[string + 1]
                    loss = member.delay[string] + 4 * position * line.frame_bytes
                    name = f"member {member.number} string {string + 1}"
                    before = loss_before_close(loss, closes, line, name)
                    lost.append((member, position, loss, before))

            # follow the latest and second latest members through the reports and the losses before the close
            candidates = [n for n in in_group if n not in beyond and n in state["joined"]]
            rank = lambda n: (offsets[n], -n)
            reports_in_time = [(members[n].delay[string], "report", n) for n in candidates]
            losses_in_time = [(loss, "loss", member.number) for member, _, loss, before in lost if before]
            outcome = track_latest(reports_in_time + losses_in_time, rank)
            for loss_time, _, lost_number in losses_in_time:
                # refuse a loss within a frame of another report when their order decides the latest member
                for report_time, _, reporter in reports_in_time:
                    if reporter == lost_number or abs(report_time - loss_time) > line.frame_bytes:
                        continue
                    orders = []
                    for side in (-0.5, 0.5):
                        moved = [(report_time + side, "loss", lost_number) if event[2] == lost_number else event
                                 for event in losses_in_time]
                        orders.append(track_latest(reports_in_time + moved, rank)[:2])
                    if orders[0] != orders[1]:
                        raise CaseError(f"member {lost_number} string {string + 1}: loss at {loss_time} byte times "
                                        f"lies within a frame of the report of member {reporter} at {report_time}")
            final_latest, bound, stopper, replaced = outcome
            latest = max(candidates, key=rank) if candidates else None

            # take out each member lost before the close
            for member, _, _, before in lost:
                if before:
                    member.status_ok = False

            # give the reference to the member that took the latest place
            if replaced:
                reference = final_latest
                spread = max(offsets[n] for n in in_group if n not in replaced)
                state["window"] = (state["window"][0], times[final_latest])

            # give the reference to the latest listed member that is OK when no member is left to take the place
            # The times keep the lost member's time until the next close, and the delay figure is the spread of the
            # listed members, which the engine measures by the bytes that each has written.
            listed = [m.number for m in group_members if group["lcas"] and m.status_ok
                      and m.rx["ctrl"] in ("NORM", "EOS")]
            from_list = bound and bool(listed)
            stop = bound and group["lcas"] and not from_list
            if from_list:
                listed.sort(key=rank, reverse=True)
                if len(listed) > 1 and offsets[listed[0]] - offsets[listed[1]] <= line.frame_bytes:
                    raise CaseError(f"group {number} epoch {string}: members {listed[0]} and {listed[1]} lie within "
                                    f"a frame of each other, so the bytes they have written decide the reference")
                reference = listed[0]
                spread = max(offsets[n] for n in listed) - min(offsets[n] for n in listed)
            for member, position, loss, before in lost:
                taken_over = listed[0] if from_list and member.number == stopper else replaced.get(member.number)
                losses.append({"member": member.number, "string": string + 1, "position": position,
                               "loss_time": loss, "close_times": closes, "before_close": before,
                               "latest": member.number == latest, "replaced_by": taken_over,
                               "stops": before and stop and member.number == stopper})

            # payload list for string M + 1
            ok_members = [m for m in group_members if m.status_ok]
            if group["lcas"]:
                carrying = [m for m in ok_members if m.rx["ctrl"] in ("NORM", "EOS")]
            elif len(ok_members) == len(group_members):
                carrying = list(group_members)
            else:
                carrying = []
            if stop or close in (None, "dropped") or string + 1 in group["disabled"]:
                carrying = []
            carrying.sort(key=lambda m: (m.rx["sq"], m.number))
            next_list = [m.number for m in carrying]
            alarm = sequence_alarm([m for m in group_members if not m.silent_now], proposed, carrying,
                                   group["lcas"])

            # alignment, joins and origins
            previous_list = state["list"]
            if next_list:
                if not state["active"]:
                    state["active"] = True
                    state["anchor"] = string
                    state["origin"] = {}
                since = string - state["anchor"]
                offset = line.offset(since)
                for n in next_list:
                    if n not in state["origin"]:
                        member = members[n]
                        ss_ptr = start_pointer(member, string, line)
                        origin = (ss_ptr - offset) % line.region
                        state["origin"][n] = origin
                        written_offset = line.written_offset(since)
                        written = (ss_ptr - written_offset) % line.region
                        if written != origin:
                            anchor_errors.append({"member": n, "string": string, "origin": origin,
                                                  "written_rule_origin": written,
                                                  "error_bytes": (written - origin) % line.region})
                        join = {"member": n, "string": string, "from_string": string + 1,
                                "anchor": state["anchor"], "start_pointer": ss_ptr, "offset": offset,
                                "origin": origin, "previous_origin": left_origin.get(n),
                                "written_rule_offset": written_offset, "written_rule_origin": written}
                        if member.slip_given:
                            # bytes by which the origin kept from before the loss would read behind the data
                            previous = left_origin.get(n)
                            join["slip"] = member.slip[string]
                            join["previous_origin_behind"] = None if previous is None \
                                else (origin - previous) % line.region
                        joins.append(join)
                for n, origin in state["origin"].items():
                    if n not in next_list:
                        left_origin[n] = origin
                state["origin"] = {n: o for n, o in state["origin"].items() if n in next_list}
            else:
                state["active"] = False
                state["anchor"] = None
                state["origin"] = {}
                left_origin = {}
            state["list"] = next_list

            # reports of string M carry the RS-Ack value from before this boundary
            for member in group_members:
                n = member.number
                if member.rx is None:
                    continue
                if n not in took and member.status_ok == status_before[n] and member.rx["sq"] == sq_before[n]:
                    continue
                result["reports"].append({
                    "string": string, "group": number, "member": n, "sq": member.rx["sq"],
                    "status": "OK" if member.status_ok else "FAIL", "rs_ack": state["rs_ack"],
                    "rx_mst": member.rx["mst"], "rx_mst_base": member.rx["mfi"] % 8,
                    "rx_rs_ack": member.rx["rs_ack"],
                    "in_group": not group["lcas"] or member.rx["ctrl"] in ("ADD", "NORM", "EOS", "DNU"),
                    "crc_errors": member.crc_count,
                })

            # RS-Ack toggles at the boundary of string M + 1
            toggle = (next_list != previous_list) if not proposed else changed_key
            if toggle and group["lcas"]:
                state["rs_ack"] ^= 1

            boundary = None
            if next_list:
                boundary = line.boundary(line.offset(string + 1 - state["anchor"]))
            epochs.append({
                "string": string, "mfi": string % 32, "next_list": next_list, "active_from_next": bool(next_list),
                "reference": reference, "differential_delay": spread,
                "differential_delay_field": None if spread is None else min(spread, DELAY_FIELD_MAX),
                "excess_delay": excess, "sequence_alarm": alarm, "rs_ack_from_next": state["rs_ack"],
                "boundary_offset": boundary, "anchor": state["anchor"], "close": close, "missed": missed,
                "disabled": disabled, "reference_from_list": from_list,
            })
            if next_list != previous_list or (next_list and not payload):
                payload.append({"from_string": string + 1, "boundary_offset": boundary, "members": next_list,
                                "origins": {str(n): state["origin"][n] for n in next_list}})

            # record each member's status and last good SQ at the close
            reported = {r["member"] for r in result["reports"] if r["string"] == string and r["group"] == number}
            for member in group_members:
                row = rows[member.number]
                row.update({"good": member.number in took and string not in member.crc_errors,
                            "status": "OK" if member.status_ok else "FAIL",
                            "sq": member.rx["sq"] if member.rx else None,
                            "report": member.number in reported})
                result["members"][str(member.number)].append(row)

            # read and write addresses of every byte position agree
            if next_list and string + 1 < strings:
                for n in next_list:
                    for column in (0, 1, line.payload - 1):
                        read = (state["origin"][n] + boundary + column) % line.region
                        wrote = written_address(members[n], string + 1, column, line)
                        if read != wrote:
                            raise AssertionError(f"member {n} string {string + 1} column {column}: "
                                                 f"reads {read}, data at {wrote}")
    return result


def payload_bytes(result, group, string, count):
    """Member and column of the first count output bytes of a group's string."""
    entry = None
    for change in result["groups"][str(group)]["payload"]:
        if change["from_string"] <= string:
            entry = change
    if entry is None or not entry["members"]:
        return []
    members = entry["members"]
    return [(members[n % len(members)], n // len(members)) for n in range(count)]


def main():
    parser = argparse.ArgumentParser(description="Expected group behaviour for one stimulus case.")
    parser.add_argument("case", help="JSON case file")
    parser.add_argument("--bytes", type=int, default=0, help="list the first N output bytes of each group string")
    parser.add_argument("--rules", choices=("proposed", "written"), help="override the case's rules")
    arguments = parser.parse_args()

    with open(arguments.case) as handle:
        case = json.load(handle)
    if arguments.rules:
        case["rules"] = arguments.rules
    print(f"ref_model: {arguments.case}, {case['line_type']}, {case['strings']} strings", file=sys.stderr)
    result = simulate(case)
    if arguments.bytes:
        for group in result["groups"]:
            result["groups"][group]["bytes"] = {
                str(string): payload_bytes(result, int(group), string, arguments.bytes)
                for string in range(result["strings"])
            }
    json.dump(result, sys.stdout, indent=1)
    print()
    for group, entry in result["groups"].items():
        print(f"ref_model: group {group}: {len(entry['payload'])} list changes, "
              f"{len(entry['anchor_errors'])} anchor errors", file=sys.stderr)
    for group, entry in result["groups"].items():
        for join in entry["joins"]:
            if join.get("previous_origin_behind"):
                print(f"ref_model: group {group}: member {join['member']} joins again at string {join['string']} "
                      f"with origin {join['origin']}, so its origin from before reads "
                      f"{join['previous_origin_behind']} bytes behind", file=sys.stderr)
    for group, entry in result["groups"].items():
        for loss in entry["losses"]:
            side = "before" if loss["before_close"] else "after"
            closes = " or ".join(str(close) for close in loss["close_times"])
            stops = ", the latest member, so the group stops" if loss["stops"] else ""
            if loss["replaced_by"] is not None:
                stops = f", the latest member, so member {loss['replaced_by']} takes its place"
            print(f"ref_model: group {group}: member {loss['member']} loses its alignment at K4 position "
                  f"{loss['position']} of string {loss['string']}, {loss['loss_time']} byte times, {side} the close "
                  f"of epoch {loss['string'] - 1} at {closes}{stops}", file=sys.stderr)
    for group, entry in result["groups"].items():
        for epoch in entry["epochs"]:
            for member in epoch["missed"]:
                print(f"ref_model: group {group}: member {member} misses its report to epoch {epoch['string']}, "
                      f"which closes at the timer", file=sys.stderr)
    for member, rows in result["members"].items():
        for row in rows:
            if row["repeats_last_taken"]:
                print(f"ref_model: member {member} string {row['string']} starts at {row['start_pointer']}, "
                      f"the pointer of its last taken string", file=sys.stderr)


if __name__ == "__main__":
    main()
