#!/usr/bin/env python3
# Parameter unit design check

import argparse
import math
import os
import random
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tcmux_model as model  # noqa: E402

TOOL = "param-design-check"
TTI_CODE = {1: 0, 2: 1, 4: 2, 8: 3}
SATURATE_HIGH = 65535
SATURATE_LOW = -65536

# Widths of the one-adder design (rate-matching core page, Datapath)
ADDER_BITS = 38
MULTIPLIER_BITS = 21
SHORT_DIVIDE_BITS = 21
BOUND_WALK = 24

# Deliberately wrong shortcuts, to see the check fail
BREAKS = ("turbo-eini-wrap", "shift-frame-number", "raise-twice", "entry-after-step", "literal-offsets")


class Mismatch(Exception):
    pass


def say(message):
    print(f"{TOOL}: {message}", flush=True)


def signed17(value):
    value &= 0x1FFFF
    return value - 0x20000 if value & 0x10000 else value


def saturate(value):
    return min(max(value, SATURATE_LOW), SATURATE_HIGH)


def trailing_power(q, tti):
    # Smallest of tti and the number of trailing zeros of q, capped at 3 as in the released RTL
    power = 0
    while power < 3 and not (q >> power) & 1:
        power += 1
    return min(power, tti)


def expect(what, released, new, where):
    if released != new:
        raise Mismatch(f"{what}: released {released}, one-adder design {new} ({where})")


class Widths:
    def __init__(self):
        self.largest = {}
        self.walk = 0
        self.walk_case = None

    def note(self, name, value):
        bits = abs(value).bit_length() + (1 if value < 0 else 0)
        if bits > self.largest.get(name, (0, 0))[0]:
            self.largest[name] = (bits, value)


# Frame-level values

def column_of(frames, cfn):
    number = cfn % frames
    tti = TTI_CODE[frames]
    bits = [(number >> k) & 1 for k in range(3)]
    if tti == 0:
        return 0
    if tti == 1:
        return number
    if tti == 2:
        return bits[0] << 1 | bits[1]
    return bits[0] << 2 | bits[1] << 1 | bits[2]


def phase_of(frames, cfn):
    number = cfn % frames
    phase = {1: 1, 4: 1, 7: 1, 2: 2, 5: 2}.get(number, 0)
    if TTI_CODE[frames] == 2:
        phase = 0 if phase == 0 else 3 - phase
    return phase


def released_format(rms, bits, active, min_sf, dual, pl):
    weight = sum(rm * n for rm, n in zip(rms, bits))
    rm_min = rms[0]
    for c in range(1, 4):
        if active[c] and rms[c] < rm_min:
            rm_min = rms[c]
    lowest = min(min_sf, 6)
    base = 150 * rm_min
    code = 6
    while True:
        single = base << (6 - code)
        fits = single >= weight
        if fits or code == lowest:
            data_bits = 150 << (6 - code)
            dpdchs = 1
            if not fits and not (single << 8) >= pl * weight and dual and lowest == 0:
                data_bits, dpdchs = 19200, 2
            return weight, data_bits, code, dpdchs
        code -= 1


def new_format(rms, bits, active, min_sf, dual, pl, widths):
    # W from one multiply per channel, then SET0 by doubling the SF 256 size in temp_q
    weight = 0
    for c in range(4):
        if active[c]:
            widths.note("multiplier N x RM (RM)", rms[c])
            weight += bits[c] * rms[c]
    widths.note("weight_q", weight)
    rm_min = min(rms[c] for c in range(4) if active[c])
    lowest = min(min_sf, 6)
    temp = 150 * rm_min
    code = 6
    while not (temp >= weight or code == lowest):
        temp <<= 1
        code -= 1
    widths.note("temp_q", temp)
    fits = temp >= weight
    data_bits, dpdchs = 150 << (6 - code), 1
    if not fits and dual and lowest == 0:
        widths.note("multiplier PL x W (PL)", pl)
        widths.note("acc_q PL x W", pl * weight)
        widths.note("temp_q << 8", temp << 8)
        if not (temp << 8) >= pl * weight:
            data_bits, dpdchs = 19200, 2
    return weight, data_bits, code, dpdchs


def amounts(rms, bits, data_bits, weight, widths=None):
    totals = []
    running = 0
    last = 0
    for c in range(4):
        running += rms[c] * bits[c]
        if weight:
            product = running * data_bits
            if widths:
                widths.note("acc_q running x N_data", product)
            last = product // weight
        totals.append(last)
    return totals


# Released unit's channel constants (tcmux_param_unit.sv, release 1.1)

def released_channel(n, outputs, coded_turbo, frames, cfn):
    tti = TTI_CODE[frames]
    mask = frames - 1
    column = column_of(frames, cfn)
    delta = outputs - n
    amount = abs(delta)
    turbo = coded_turbo and delta < 0
    result = {"puncture": delta <= 0, "turbo": turbo,
              "positions": outputs if delta > 0 else n, "triplets": n, "stale_slots": []}

    # Stream constants: minus, plus, initial state
    streams = {}
    if delta == 0:
        streams["a"] = (0, 2 * n, 1)
        streams["b"] = (0, 0, 0)
    elif not turbo:
        if tti == 0:
            shift = 0
        else:
            work = amount % n if delta > 0 else outputs
            small = work != 0 and 2 * work <= n
            quotient, remainder = divmod(n, work if small else n - work)
            q = quotient + (remainder != 0) if small else -quotient
            step = 8 * q + (0 if q & 1 else (8 >> tti) << trailing_power(q, tti))
            shift = 0
            for x in range(frames):
                v = abs((x * step) >> 3)
                if v & mask == column:
                    shift = v >> tti
        e_ini = (2 * shift * amount + 1) % (2 * n)
        if delta < 0:
            streams["a"] = (2 * amount, 2 * n, e_ini - 2 * amount)
        else:
            streams["a"] = (2 * amount, 2 * n + 2 * amount, e_ini)
        streams["b"] = (0, 0, 0)
    else:
        third, tail = divmod(n, 3)
        result["triplets"] = n - tail
        streams["b"] = (0, third, 1)
        for name, part, parity_two in (("a", (amount + 1) >> 1, False), ("b", amount >> 1, True)):
            if part == 0:
                continue
            q = third // part
            small = q <= 2
            step = 1 if small else q
            step = 8 * step - (0 if step & 1 else (8 >> tti) << trailing_power(step, tti))
            shift = 0
            for x in range(frames):
                v = abs(-((-x * step) >> 3))
                entry = v & 1 if small else v >> tti
                place = (3 * (v & mask) + (2 if parity_two else 1)) & mask
                if place == column:
                    shift = entry
            scale = 1 if parity_two else 2
            e_ini = (scale * shift * part + third) % (scale * third)
            if e_ini == 0:
                e_ini = scale * third
            streams[name] = (scale * part, scale * third, e_ini - scale * part)
    result["streams"] = streams

    # Thresholds: slots 0 to 8 saturated, the rest wrapped to 17 bits
    slots = [None] * 14
    rows = [(k, w) for k in range(1, 5) for w in range(k + 1)]
    minus, plus, _ = streams["a"]
    for slot in range(14):
        if turbo and slot >= 10:
            result["stale_slots"].append(slot)
            continue
        if turbo and slot >= 5:
            k, w = rows[slot - 5]
            minus, plus, _ = streams["b"]
        else:
            k, w = rows[slot]
        value = k * minus - w * plus
        slots[slot] = saturate(value) if slot < 9 else signed17(value)
    result["thresholds"] = slots

    # Entry states, events and streams from a walk of four positions
    phase = phase_of(frames, cfn)
    state = {"a": streams["a"][2], "b": streams["b"][2]}
    entry = [None] * 4
    events = []
    kinds = []
    for position in range(4):
        kind = (0 if position >= result["triplets"] else phase) if turbo else 1
        if not turbo:
            entry[position] = signed17(state["a"])
        elif position == 0:
            entry[0], entry[2] = signed17(state["a"]), signed17(state["b"])
        elif position == 3:
            entry[1], entry[3] = signed17(state["a"]), signed17(state["b"])
        name = "b" if kind == 2 else "a"
        event = state[name] <= 0 and kind in (1, 2)
        if position < 3:
            events.append(event and position < result["positions"])
            kinds.append(kind)
        if kind in (1, 2):
            minus, plus, _ = streams[name]
            state[name] = state[name] - minus + (plus if event else 0)
        phase = (phase + (2 if tti & 1 else 1)) % 3
    result["entry"] = entry
    result["events"] = events
    result["kinds"] = kinds
    return result


# One-adder design's channel constants (rate-matching core page, Parameter unit)

def new_shift(frames, column, value_of, place_of, breaks):
    # Every column must be set exactly once, or stopping early changes the entry
    places = sorted(place_of(value_of(x)) for x in range(frames))
    if places != list(range(frames)):
        raise Mismatch(f"shift table sets columns {places}, not each of 0 to {frames - 1} once")

    # Walk x until the frame's own column is reached
    chosen = None
    for x in range(frames):
        v = value_of(x)
        if place_of(v) == column:
            chosen = v
            if "shift-last-column" not in breaks:
                break
    return chosen


def new_channel(n, outputs, coded_turbo, frames, cfn, widths, breaks):
    tti = TTI_CODE[frames]
    mask = frames - 1
    column = cfn % frames if "shift-frame-number" in breaks else column_of(frames, cfn)
    delta = outputs - n
    amount = abs(delta)
    turbo = coded_turbo and delta < 0
    result = {"puncture": delta <= 0, "turbo": turbo,
              "positions": outputs if delta > 0 else n, "triplets": n}
    widths.note("amount_q", amount)
    streams = {}
    if delta == 0:
        streams["a"] = (0, 2 * n, 1)
        streams["b"] = (0, 0, 0)
    elif not turbo:
        shift = 0
        if tti:
            remainder = delta % n
            widths.note("short divide dividend (R)", amount)
            if remainder != 0 and 2 * remainder <= n:
                q = -(-n // remainder)
            else:
                q = -(-n // (remainder - n))
            widths.note("short divide dividend (q)", n)
            step = 8 * q + (8 * math.gcd(abs(q), frames) // frames if q % 2 == 0 else 0)
            widths.note("temp_q shift step", step)
            widths.note("acc_q shift sum", (frames - 1) * step)
            v = new_shift(frames, column, lambda x: abs((x * step) // 8), lambda v: v % frames, breaks)
            if v is None:
                raise Mismatch(f"shift table of N {n}, dN {delta}, F {frames} never sets column {column}")
            shift = v // frames
        product = shift * amount
        widths.note("multiplier S (S x dN)", shift)
        widths.note("acc_q S x dN", product)
        e_ini = 2 * (product % n) + 1
        if delta < 0:
            streams["a"] = (2 * amount, 2 * n, e_ini - 2 * amount)
        else:
            streams["a"] = (2 * amount, 2 * n + 2 * amount, e_ini)
        streams["b"] = (0, 0, 0)
    else:
        third = n // 3
        result["triplets"] = 3 * third
        widths.note("third_q", third)
        streams["b"] = (0, third, 1)
        for name, part, b in (("a", -(delta // 2), 2), ("b", (-delta) // 2, 3)):
            if part == 0:
                continue
            scale = 2 if b == 2 else 1
            q = third // part
            if q <= 2:
                values = {r: r % 2 for r in range(frames)}
                v = new_shift(frames, column, lambda x: x, lambda v: (3 * (v % frames) + b - 1) % frames, breaks)
                shift = values[v]
            else:
                step = 8 * q - (8 * math.gcd(q, frames) // frames if q % 2 == 0 else 0)
                v = new_shift(frames, column, lambda x: -(-(x * step) // 8),
                              lambda v: (3 * (v % frames) + b - 1) % frames, breaks)
                if v is None:
                    raise Mismatch(f"turbo shift table of X {third}, dN_b {part}, F {frames} never sets "
                                   f"column {column}")
                shift = v // frames
            product = shift * part
            widths.note("acc_q S x dN", product)
            widths.note("multiplier S (S x dN)", shift)
            remainder = product % third
            if scale == 1:
                e_ini = remainder if remainder else third
            elif "turbo-eini-wrap" in breaks:
                e_ini = 2 * remainder + third
            elif 2 * remainder < third:
                e_ini = 2 * remainder + third
            elif 2 * remainder > third:
                e_ini = 2 * remainder - third
            else:
                e_ini = 2 * third
            streams[name] = (scale * part, scale * third, e_ini - scale * part)
    for name in ("a", "b"):
        widths.note("minus_q", streams[name][0])
        widths.note("plus_q", streams[name][1])
        widths.note("start_q", streams[name][2])
    result["streams"] = streams

    # Thresholds from the unsaturated constants
    slots = [None] * 14
    rows = [(k, w) for k in range(1, 5) for w in range(k + 1)]
    for slot in range(10 if turbo else 14):
        if turbo and slot >= 5:
            (k, w), (minus, plus, _) = rows[slot - 5], streams["b"]
        else:
            (k, w), (minus, plus, _) = rows[slot], streams["a"]
        value = k * minus - w * plus
        slots[slot] = saturate(value) if slot < 9 else signed17(value)
    result["thresholds"] = slots

    # Entry from the initial states, each parity stream stepped at most once
    phase = phase_of(frames, cfn)
    events = []
    kinds = []
    if not turbo:
        minus, plus, state = streams["a"]
        entry = []
        for position in range(4):
            entry.append(signed17(state))
            event = state <= 0
            if position < 3:
                events.append(event and position < result["positions"])
                kinds.append(1)
            state = state - minus + (plus if event else 0)
    else:
        after = {}
        for position in range(3):
            kind = (phase + position * (2 if tti & 1 else 1)) % 3
            if position >= result["triplets"]:
                kind = 0
            kinds.append(kind)
            name = "b" if kind == 2 else "a"
            minus, plus, start = streams[name]
            event = kind in (1, 2) and start <= 0
            if "entry-after-step" in breaks and kind in (1, 2):
                event = start - minus <= 0
            events.append(event and position < result["positions"])
            if kind in (1, 2):
                after[name] = start - minus + (plus if event else 0)
        entry = [signed17(streams["a"][2]), signed17(after.get("a", streams["a"][2])),
                 signed17(streams["b"][2]), signed17(after.get("b", streams["b"][2]))]
    result["entry"] = entry
    result["events"] = events
    result["kinds"] = kinds
    return result


# Segment starts

def floor_events_released(numerator, divisor, minus):
    # Released RTL: divide the magnitude, then ~q + 2 or ~q + 1 for a negative numerator
    quotient, remainder = divmod(abs(numerator), divisor)
    if numerator < 0:
        events = -quotient + (1 if remainder == 0 else 0)
        base = divisor if remainder == 0 else remainder
    else:
        events = quotient + 1
        base = divisor - remainder
    return events, base - minus


def floor_events_new(numerator, divisor, minus, widths, breaks):
    # One-adder design: a numerator that can be negative is raised by its divisor
    raised = numerator + divisor * (2 if "raise-twice" in breaks else 1)
    if raised < 0:
        raise Mismatch(f"raised numerator {raised} is still negative (numerator {numerator}, divisor {divisor})")
    widths.note("long divide dividend (segment)", raised)
    events, remainder = divmod(raised, divisor)
    return events, divisor - minus - remainder


def released_segment(channel, u):
    minus_a = channel["thresholds"][0]
    plus_a = minus_a - channel["thresholds"][1]
    init_a = channel["entry"][0]
    if channel["turbo"]:
        minus_b = channel["thresholds"][5]
        plus_b = minus_b - channel["thresholds"][6]
        init_b = channel["entry"][2]
    else:
        minus_b = plus_b = init_b = 0
    state = {"a": init_a, "b": init_b}
    streams = {"a": (minus_a, plus_a), "b": (minus_b, plus_b)}
    walk = 0
    if not channel["puncture"]:
        if u == 0:
            return {"position": 0, "input": 0, "prime": 0, "a": init_a, "b": 0, "walk": 0}
        events, state_a = floor_events_released((u - 1) * minus_a - init_a, plus_a, minus_a)
        return {"position": u, "input": u - events, "prime": 1, "a": state_a, "b": 0, "walk": 0}
    if not channel["turbo"]:
        if u == 0:
            return {"position": 0, "input": 0, "prime": 0, "a": init_a, "b": 0, "walk": 0}
        numerator = u * plus_a - init_a - minus_a
        quotient, remainder = divmod(numerator, plus_a - minus_a)
        return {"position": quotient + 1, "input": quotient + 1, "prime": 0,
                "a": plus_a - minus_a - remainder - minus_a, "b": 0, "walk": 0}
    position = produced = 0
    if u >= 2:
        punctured = channel["triplets_frame"] - channel["outputs"]
        work = channel["triplets"] - punctured
        j0 = (u - 2) * channel["triplets"] // (3 * work)
        position = produced = 3 * j0
        if j0:
            events, state["a"] = floor_events_released((j0 - 1) * minus_a - init_a, plus_a, minus_a)
            produced -= events
            events, state["b"] = floor_events_released((j0 - 1) * minus_b - init_b, plus_b, minus_b)
            produced -= events
    phase = channel["phase"]
    while produced != u and position != channel["positions"]:
        kind = 0 if position >= channel["triplets"] else (phase + position * channel["phase_step"]) % 3
        event = False
        if kind in (1, 2):
            name = "b" if kind == 2 else "a"
            event = state[name] <= 0
            state[name] = state[name] - streams[name][0] + (streams[name][1] if event else 0)
        produced += 0 if event else 1
        position += 1
        walk += 1
    return {"position": position, "input": position, "prime": 0, "a": state["a"], "b": state["b"], "walk": walk}


def new_segment(channel, u, widths, breaks):
    minus_a, plus_a, init_a = channel["streams"]["a"]
    minus_b, plus_b, init_b = channel["streams"]["b"]
    # The released unit's own cases at u = 0 (and u < 2 for a turbo channel), which the design must keep
    literal = "literal-offsets" in breaks
    if not channel["puncture"]:
        if u == 0 and not literal:
            return {"position": 0, "input": 0, "prime": 0, "a": init_a, "b": 0, "walk": 0}
        widths.note("multiplier u - 1", u - 1)
        events, state_a = floor_events_new((u - 1) * minus_a - init_a, plus_a, minus_a, widths, breaks)
        return {"position": u, "input": u - events, "prime": 1, "a": state_a, "b": 0, "walk": 0}
    if not channel["turbo"]:
        if u == 0 and not literal:
            return {"position": 0, "input": 0, "prime": 0, "a": init_a, "b": 0, "walk": 0}
        numerator = u * plus_a - init_a - minus_a
        widths.note("long divide dividend (segment)", numerator)
        if numerator < 0:
            raise Mismatch(f"puncturing numerator {numerator} is negative")
        quotient, remainder = divmod(numerator, plus_a - minus_a)
        return {"position": quotient + 1, "input": quotient + 1, "prime": 0,
                "a": plus_a - minus_a - remainder - minus_a, "b": 0, "walk": 0}
    state = {"a": init_a, "b": init_b if channel["turbo"] else 0}
    position = produced = 0
    if u >= 2 or literal:
        punctured = channel["triplets_frame"] - channel["outputs"]
        j0 = (u - 2) * channel["triplets"] // (3 * (channel["triplets"] - punctured))
        widths.note("spare_q j0 - 1", j0 - 1)
        position = produced = 3 * j0
        if j0 or literal:
            events, state["a"] = floor_events_new((j0 - 1) * minus_a - init_a, plus_a, minus_a, widths, breaks)
            produced -= events
            events, state["b"] = floor_events_new((j0 - 1) * minus_b - init_b, plus_b, minus_b, widths, breaks)
            produced -= events
    walk = 0
    streams = channel["streams"]
    while produced != u and position != channel["positions"]:
        kind = 0 if position >= channel["triplets"] else (channel["phase"] + position * channel["phase_step"]) % 3
        event = False
        if kind in (1, 2):
            name = "b" if kind == 2 else "a"
            event = state[name] <= 0
            state[name] = state[name] - streams[name][0] + (streams[name][1] if event else 0)
        produced += 0 if event else 1
        position += 1
        walk += 1
    return {"position": position, "input": position, "prime": 0, "a": state["a"], "b": state["b"], "walk": walk}


def truth_walk(channel):
    """Walk the one-state form over the channel and return, for every output offset u, the start."""
    streams = channel["streams"]
    state = {"a": streams["a"][2], "b": streams["b"][2]}
    starts = {}
    produced = 0
    events_so_far = 0
    for position in range(channel["positions"] + 1):
        if channel["puncture"]:
            if produced not in starts:
                starts[produced] = {"position": position, "input": position, "a": state["a"],
                                    "b": state["b"] if channel["turbo"] else 0}
        else:
            starts[position] = {"position": position, "input": position - events_so_far, "a": state["a"], "b": 0}
        if position == channel["positions"]:
            break
        if channel["turbo"]:
            kind = 0 if position >= channel["triplets"] else (channel["phase"] + position * channel["phase_step"]) % 3
        else:
            kind = 1
        event = False
        if kind in (1, 2):
            name = "b" if kind == 2 else "a"
            event = state[name] <= 0
            state[name] = state[name] - streams[name][0] + (streams[name][1] if event else 0)
        if channel["puncture"]:
            produced += 0 if event else 1
        else:
            events_so_far += 1 if event else 0
    return starts


def check_one_state_form(channel, n, delta, coding, frames, cfn):
    """The one-state form must keep or repeat exactly the bits that the model's pattern does."""
    bits = list(range(n))
    expected = model.rate_match(bits, delta, coding, frames, cfn % frames)
    streams = channel["streams"]
    state = {"a": streams["a"][2], "b": streams["b"][2]}
    out = []
    taken = 0
    for position in range(channel["positions"]):
        if channel["turbo"]:
            kind = 0 if position >= channel["triplets"] else (channel["phase"] + position * channel["phase_step"]) % 3
        else:
            kind = 1
        event = False
        if kind in (1, 2):
            name = "b" if kind == 2 else "a"
            event = state[name] <= 0
            state[name] = state[name] - streams[name][0] + (streams[name][1] if event else 0)
        if channel["puncture"]:
            if not event:
                out.append(bits[position])
        elif event:
            out.append(bits[taken - 1])
        else:
            out.append(bits[taken])
            taken += 1
    if out != expected:
        first = next((k for k, (a, b) in enumerate(zip(out, expected)) if a != b), min(len(out), len(expected)))
        raise Mismatch(f"one-state form differs from the model at output {first} "
                       f"(N {n}, dN {delta}, {coding}, F {frames}, CFN {cfn})")


# Whole frames

def check_frame(frame, engines_list, widths, breaks, truth=True, verbose=False):
    rms, bits, codings, frames_of = frame["rms"], frame["bits"], frame["codings"], frame["frames"]
    active = [c < frame["channels"] for c in range(4)]
    cfn = frame["cfn"]
    where = f"frame {frame}"

    released = released_format(rms, bits, active, frame["min_sf"], frame["dual"], frame["pl"])
    new = new_format(rms, bits, active, frame["min_sf"], frame["dual"], frame["pl"], widths)
    expect("format", released, new, where)
    count = frame["channels"]
    fmt = model.select_format(rms[:count], bits[:count], frame["min_sf"], frame["dual"], frame["pl"])
    expect("format against the model", (fmt.bits, fmt.sf_code, fmt.dpdchs), released[1:], where)
    weight, data_bits = released[0], released[1]

    totals = amounts(rms, bits, data_bits, weight, widths)
    deltas = model.rate_match_amounts(rms[:count], bits[:count], data_bits)
    channels = []
    before = 0
    for c in range(4):
        outputs = totals[c] - before
        if c < count:
            expect(f"dN of channel {c} against the model", deltas[c], outputs - bits[c], where)
        coded_turbo = codings[c] == "turbo"
        old = released_channel(bits[c], outputs, coded_turbo, frames_of[c], cfn)
        one = new_channel(bits[c], outputs, coded_turbo, frames_of[c], cfn, widths, breaks)
        for key in ("puncture", "turbo", "positions", "triplets", "entry", "events", "kinds"):
            expect(f"channel {c} {key}", old[key], one[key], where)
        for slot in range(14):
            if slot not in old["stale_slots"]:
                expect(f"channel {c} threshold slot {slot}", old["thresholds"][slot], one["thresholds"][slot], where)

        # Check the stream constants against the model's e_ini, e_plus and e_minus
        patterns = dict(model.frame_patterns(bits[c], outputs - bits[c], codings[c], frames_of[c],
                                             cfn % frames_of[c])) if bits[c] else {}
        for name, stream in (("a", 0 if not one["turbo"] else 2), ("b", 3)):
            if stream in patterns:
                pattern = patterns[stream]
                minus, plus, start = one["streams"][name]
                e_minus, e_plus = pattern.e_minus, pattern.e_plus + (0 if pattern.puncture else pattern.e_minus)
                e_start = pattern.e_ini - (pattern.e_minus if pattern.puncture else 0)
                expect(f"channel {c} stream {name} constants against the model", (e_minus, e_plus, e_start),
                       (minus, plus, start), where)
        for key in ("a", "b"):
            expect(f"channel {c} stream {key} constants", old["streams"][key], one["streams"][key], where)

        one.update({"outputs": outputs, "triplets_frame": bits[c], "phase": phase_of(frames_of[c], cfn),
                    "phase_step": 2 if TTI_CODE[frames_of[c]] & 1 else 1})
        old.update({"outputs": outputs, "triplets_frame": bits[c],
                    "phase": one["phase"], "phase_step": one["phase_step"]})
        if one["turbo"] and bits[c] >= 3:
            kinds = model.turbo_streams(bits[c], frames_of[c], cfn % frames_of[c])
            expect(f"channel {c} stream of frame bit 0", kinds[0] - 1, one["phase"], where)
            expect(f"channel {c} stream step", (kinds[1] - 1 - one["phase"]) % 3, one["phase_step"], where)
        if truth and bits[c] and outputs != bits[c]:
            check_one_state_form(one, bits[c], outputs - bits[c], codings[c], frames_of[c], cfn)
        channels.append((old, one, before, outputs))
        before = totals[c]

    # Segment starts at every engine count
    for engines in engines_list:
        for e in range(1, engines):
            start = e * data_bits // engines
            target = next((c for c in range(4) if totals[c] > start), None)
            if target is None:
                continue
            old, one, before_target, outputs = channels[target]
            u = start - before_target
            got_old = released_segment(old, u)
            try:
                got_new = new_segment(one, u, widths, breaks)
            except Mismatch as error:
                raise Mismatch(f"{error}, engine {e} of {engines}, channel {target}, u {u} ({where})") from None
            for key in ("position", "input", "prime", "a", "b"):
                expect(f"engine {e} of {engines} start {key} (channel {target}, u {u})", got_old[key], got_new[key],
                       where)
            if got_new["walk"] > widths.walk:
                widths.walk = got_new["walk"]
                widths.walk_case = (dict(frame), engines, e, target, u)
            if truth:
                known = truth_walk(one)
                if u in known:
                    for key in ("position", "input", "a", "b"):
                        expect(f"engine {e} of {engines} start {key} against a walk (channel {target}, u {u})",
                               known[u][key], got_new[key], where)
            if verbose:
                say(f"  NUM_ENGINES {engines}, engine {e}: t_e {start} in channel {target} at u {u}: "
                    f"position {got_new['position']}, input {got_new['input']}, states {got_new['a']} "
                    f"and {got_new['b']}, turbo walk {got_new['walk']}")
    return released, totals, channels


def random_frame(rng):
    count = rng.randint(1, 4)
    frames = [rng.choice((1, 2, 4, 8)) for _ in range(4)]
    codings = [rng.choice(("none", "conv12", "conv13", "turbo", "turbo")) for _ in range(4)]
    rms = [rng.choice((1, 2, 3, rng.randint(1, 256), 255, 256)) for _ in range(4)]
    budget = 32768
    bits = [0] * 4
    for c in range(count):
        if rng.random() < 0.1:
            continue
        limit = budget // frames[c] // max(1, count - c)
        if limit < 1:
            continue
        size = rng.choice((rng.randint(1, 3), rng.randint(1, 200), rng.randint(1, limit), limit))
        size = min(size, limit)
        bits[c] = size
        budget -= -(-size * frames[c] // 32) * 32
    return {"channels": count, "frames": frames, "codings": codings, "rms": rms, "bits": bits,
            "cfn": rng.randrange(256), "min_sf": rng.randint(0, 7), "dual": rng.random() < 0.5,
            "pl": rng.choice((0, 1, 128, 200, 255, rng.randint(0, 255)))}


def legal(frame):
    count = frame["channels"]
    try:
        released = released_format(frame["rms"], frame["bits"], [c < count for c in range(4)], frame["min_sf"],
                                   frame["dual"], frame["pl"])
        deltas = model.rate_match_amounts(frame["rms"][:count], frame["bits"][:count], released[1])
        for c in range(count):
            if frame["bits"][c]:
                model.frame_patterns(frame["bits"][c], deltas[c], frame["codings"][c], frame["frames"][c],
                                     frame["cfn"] % frame["frames"][c])
    except model.CaseError:
        return False
    return True


# Shift tables and e_ini over whole ranges of N and dN

def sweep_tables(limit, widths, breaks):
    checked = 0
    for n in range(1, limit + 1):
        for frames in (2, 4, 8):
            for delta in range(-n, min(n, 300) + 1):
                if delta == 0:
                    continue
                for cfn in range(frames):
                    old = released_channel(n, n + delta, False, frames, cfn)
                    one = new_channel(n, n + delta, False, frames, cfn, widths, breaks)
                    expect("conv stream constants", old["streams"]["a"], one["streams"]["a"], f"N {n}, dN {delta}, F {frames}, n {cfn}")
                    checked += 1
                if n >= 3:
                    third = n // 3
                    if -delta <= 2 * third and delta < 0:
                        for cfn in range(frames):
                            old = released_channel(n, n + delta, True, frames, cfn)
                            one = new_channel(n, n + delta, True, frames, cfn, widths, breaks)
                            for key in ("a", "b"):
                                expect(f"turbo stream {key} constants", old["streams"][key], one["streams"][key],
                                       f"N {n}, dN {delta}, F {frames}, n {cfn}")
                            checked += 1
        if n % 100 == 0:
            say(f"tables: N up to {n}, {checked} checked")
    return checked


def sweep_turbo_walk(rng, cases, widths, breaks):
    """Every boundary offset u of punctured turbo channels, for the longest walk."""
    checked = 0
    for k in range(cases):
        frames = rng.choice((1, 2, 4, 8))
        n = rng.choice((rng.randint(3, 60), rng.randint(3, 2000), rng.randint(3000, 32768 // frames)))
        third = n // 3
        delta = -rng.randint(1, 2 * third)
        cfn = rng.randrange(256)
        one = new_channel(n, n + delta, True, frames, cfn, widths, breaks)
        old = released_channel(n, n + delta, True, frames, cfn)
        one.update({"outputs": n + delta, "triplets_frame": n, "phase": phase_of(frames, cfn),
                    "phase_step": 2 if TTI_CODE[frames] & 1 else 1})
        old.update({"outputs": n + delta, "triplets_frame": n, "phase": one["phase"],
                    "phase_step": one["phase_step"]})
        known = truth_walk(one)
        for u in range(n + delta):
            try:
                got_new = new_segment(one, u, widths, breaks)
            except Mismatch as error:
                raise Mismatch(f"{error}, turbo channel N {n}, dN {delta}, F {frames}, u {u}") from None
            got_old = released_segment(old, u)
            for key in ("position", "a", "b"):
                expect(f"turbo start {key}", got_old[key], got_new[key], f"N {n}, dN {delta}, F {frames}, u {u}")
                expect(f"turbo start {key} against a walk", known[u][key], got_new[key],
                       f"N {n}, dN {delta}, F {frames}, CFN {cfn}, u {u}")
            if got_new["walk"] > widths.walk:
                widths.walk = got_new["walk"]
                widths.walk_case = ({"N": n, "dN": delta, "F": frames, "cfn": cfn}, None, None, None, u)
            checked += 1
        if (k + 1) % 100 == 0:
            say(f"turbo walks: {k + 1} channels, {checked} offsets, longest walk {widths.walk}")
    return checked


def describe_channel(c, channel, bits, frames, coding):
    streams = channel["streams"]
    text = (f"channel {c}: {frames * 10} ms {coding}, N {bits}, output {channel['outputs']}, "
            f"dN {channel['outputs'] - bits}")
    if channel["outputs"] == bits:
        return text + ", passed unchanged"
    kind = "punctured turbo" if channel["turbo"] else ("punctured" if channel["puncture"] else "repeated")
    text += f", {kind}, E_m {streams['a'][0]}, E_p {streams['a'][1]}, s_0 {streams['a'][2]}"
    if channel["turbo"]:
        text += f"; parity 2 E_m {streams['b'][0]}, E_p {streams['b'][1]}, s_0 {streams['b'][2]}"
    return text


def worked_frame(title, frame, engines_list, widths, breaks):
    say(f"case {title}")
    released, totals, channels = check_frame(frame, engines_list, widths, breaks, truth=True, verbose=True)
    say(f"  W {released[0]}, N_data {released[1]}, SF code {released[2]}, {released[3]} DPDCH, Z {totals}")
    for c, (old, one, before, outputs) in enumerate(channels):
        if c < frame["channels"]:
            say("  " + describe_channel(c, one, frame["bits"][c], frame["frames"][c], frame["codings"][c]))
    return released, totals, channels


def turbo_detail(n, delta, frames, breaks, widths):
    third = n // 3
    for cfn in range(frames):
        one = new_channel(n, n + delta, True, frames, cfn, widths, breaks)
        old = released_channel(n, n + delta, True, frames, cfn)
        patterns = dict(model.frame_patterns(n, delta, "turbo", frames, cfn))
        parts = {2: -(delta // 2), 3: (-delta) // 2}
        for stream, name in ((2, "a"), (3, "b")):
            if stream not in patterns:
                continue
            pattern = patterns[stream]
            q = third // parts[stream]
            say(f"  frame {cfn}: parity {stream - 1}, |dN_b| {parts[stream]}, q {q} ({'q <= 2' if q <= 2 else 'q > 2'}),"
                f" model e_ini {pattern.e_ini} e_plus {pattern.e_plus} e_minus {pattern.e_minus}; released s_0 "
                f"{old['streams'][name][2]}, one-adder s_0 {one['streams'][name][2]}")
            expect(f"turbo parity {stream - 1} constants", old["streams"][name], one["streams"][name],
                   f"N {n}, dN {delta}, F {frames}, frame {cfn}")


def find_frame(rng, wanted, tries=200000):
    for _ in range(tries):
        frame = random_frame(rng)
        if legal(frame) and wanted(frame):
            return frame
    raise Mismatch("no frame of the wanted kind found")


def outputs_of(frame):
    count = frame["channels"]
    released = released_format(frame["rms"], frame["bits"], [c < count for c in range(4)], frame["min_sf"],
                               frame["dual"], frame["pl"])
    totals = amounts(frame["rms"], frame["bits"], released[1], released[0])
    return released, [totals[c] - (totals[c - 1] if c else 0) for c in range(4)], totals


def check_derived_fields(breaks):
    # Column and turbo phase from the held CFN, against the model's P1 and stream order
    for frames in (1, 2, 4, 8):
        for cfn in range(256):
            column = cfn % frames if "shift-frame-number" in breaks else column_of(frames, cfn)
            expect("column", model.P1[frames][cfn % frames], column, f"F {frames}, CFN {cfn}")
            kinds = model.turbo_streams(9, frames, cfn % frames)
            expect("turbo phase", kinds[0] - 1, phase_of(frames, cfn), f"F {frames}, CFN {cfn}")
    say("derived fields: column and turbo phase agree with the model for every F and CFN")


def worked_cases(widths, breaks):
    # (a) Four channels of 10, 20, 40 and 80 ms, some punctured and some repeated
    frame = {"channels": 4, "frames": [1, 2, 4, 8], "codings": ["conv13", "turbo", "conv12", "turbo"],
             "rms": [230, 150, 256, 180], "bits": [500, 900, 300, 450], "cfn": 13, "min_sf": 2, "dual": False,
             "pl": 160}
    worked_frame("(a): four TTIs, punctured and repeated", frame, (1, 2, 3, 4), widths, breaks)

    # (b) Punctured turbo channels, both parity streams, q > 2 and q <= 2, every frame of an 80 ms TTI
    for n, delta in ((900, -100), (900, -401), (901, -300)):
        say(f"case (b): punctured turbo, 80 ms, N {n}, dN {delta}")
        turbo_detail(n, delta, 8, breaks, widths)

    # (c) A frame with W = 0
    frame = {"channels": 3, "frames": [1, 2, 8, 1], "codings": ["conv12", "turbo", "none", "none"],
             "rms": [7, 1, 256, 1], "bits": [0, 0, 0, 0], "cfn": 5, "min_sf": 0, "dual": True, "pl": 255}
    released, totals, _ = worked_frame("(c): W = 0", frame, (1, 2, 3, 4), widths, breaks)
    if released[1:] != (150, 6, 1) or any(totals):
        raise Mismatch(f"W = 0 frame gave {released}, Z {totals}")

    # (e) Four engines with boundaries in a channel of one to three bits and in punctured turbo channels
    rng = random.Random(7)

    def short_and_turbo(frame):
        released, outputs, totals = outputs_of(frame)
        hits = set()
        for e in range(1, 4):
            start = e * released[1] // 4
            c = next((k for k in range(4) if totals[k] > start), None)
            if c is None:
                return False
            if 1 <= outputs[c] <= 3:
                hits.add("short")
            if frame["codings"][c] == "turbo" and outputs[c] < frame["bits"][c]:
                hits.add("turbo")
        return hits == {"short", "turbo"}

    frame = find_frame(rng, short_and_turbo)
    worked_frame("(e): NUM_ENGINES 4, boundaries in a short and a punctured turbo channel", frame, (4,), widths,
                 breaks)

    def turbo_everywhere(frame):
        released, outputs, totals = outputs_of(frame)
        for e in range(1, 4):
            start = e * released[1] // 4
            c = next((k for k in range(4) if totals[k] > start), None)
            if c is None or frame["codings"][c] != "turbo" or outputs[c] >= frame["bits"][c]:
                return False
        return True

    frame = find_frame(rng, turbo_everywhere)
    worked_frame("(e): NUM_ENGINES 4, every boundary in a punctured turbo channel", frame, (4,), widths, breaks)


def main():
    parser = argparse.ArgumentParser(description="Check the one-adder parameter unit's shortcuts against the "
                                                 "released unit's formulas and the reference model.")
    parser.add_argument("--frames", type=int, default=20000, help="random frames to check")
    parser.add_argument("--table-limit", type=int, default=300, help="largest N of the table sweep")
    parser.add_argument("--turbo-channels", type=int, default=400, help="turbo channels swept over every offset")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="breaks", action="append", default=[], choices=BREAKS,
                        help="use a deliberately wrong shortcut, which the check must catch")
    args = parser.parse_args()
    breaks = set(args.breaks)
    rng = random.Random(args.seed)
    widths = Widths()
    started = time.time()
    if breaks:
        say(f"deliberately wrong: {', '.join(sorted(breaks))}")

    try:
        check_derived_fields(breaks)
        worked_cases(widths, breaks)

        say(f"tables: every N up to {args.table_limit}, dN, F and frame")
        tables = sweep_tables(args.table_limit, widths, breaks)
        say(f"tables: {tables} channels agree")

        say(f"turbo walks: {args.turbo_channels} punctured turbo channels at every offset")
        offsets = sweep_turbo_walk(rng, args.turbo_channels, widths, breaks)
        say(f"turbo walks: {offsets} offsets agree, longest walk {widths.walk} positions")

        say(f"frames: {args.frames} random frames at NUM_ENGINES 1 to 4")
        done = 0
        skipped = 0
        while done < args.frames:
            frame = random_frame(rng)
            if not legal(frame):
                skipped += 1
                continue
            check_frame(frame, (1, 2, 3, 4), widths, breaks, truth=done % 4 == 0)
            done += 1
            if done % 2000 == 0:
                say(f"frames: {done} checked, {skipped} illegal ones skipped, {time.time() - started:.0f} s")
        say(f"frames: {done} agree ({skipped} illegal ones skipped)")
    except Mismatch as error:
        say(f"FAIL: {error}")
        return 1

    say("largest values (bits including sign):")
    for name in sorted(widths.largest):
        bits, value = widths.largest[name]
        say(f"  {name}: {bits} bits ({value})")
    say(f"longest turbo walk: {widths.walk} positions at {widths.walk_case}")
    limits = {"acc_q S x dN": ADDER_BITS, "acc_q running x N_data": ADDER_BITS,
              "long divide dividend (segment)": ADDER_BITS, "weight_q": 24, "temp_q": 24, "third_q": 15,
              "minus_q": 18, "plus_q": 18, "start_q": 19, "amount_q": 16,
              "short divide dividend (R)": SHORT_DIVIDE_BITS, "short divide dividend (q)": SHORT_DIVIDE_BITS,
              "multiplier S (S x dN)": MULTIPLIER_BITS, "multiplier u - 1": MULTIPLIER_BITS}
    failed = False
    for name, limit in limits.items():
        bits = widths.largest.get(name, (0, 0))[0]
        if bits > limit:
            say(f"FAIL: {name} needs {bits} bits, the design gives {limit}")
            failed = True
    if widths.walk > BOUND_WALK:
        say(f"FAIL: a turbo segment start walks {widths.walk} positions, the design's bound is {BOUND_WALK}")
        failed = True
    if failed:
        return 1
    say(f"PASS in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
