# Reference model arithmetic

import pathlib
import re
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import rdo_model as m  # noqa: E402

INIT = 0x80080000


def test_cost_table_matches_package():
    text = (pathlib.Path(__file__).resolve().parents[1] / "rtl" / "rdo_pkg.sv").read_text()
    values = [int(v) for v in re.findall(r"11'd(\d+)", text)]
    assert values == m.COST


def test_cost_table_end_points():
    assert m.COST[0] == 1792
    assert m.COST[32] == 250
    assert m.COST[33] == 239
    assert m.COST[63] == 3
    assert max(m.COST).bit_length() == 11


def test_update_from_init_word():
    # 2048 + 2048/16 = 2176 and 2048 + 2048/32 = 2112
    assert m.update_context(INIT, 1) == (2176 << 20) | (2112 << 8) | 1
    # 2048 - 128 = 1920 and 2048 - 64 = 1984
    assert m.update_context(INIT, 0) == (1920 << 20) | (1984 << 8) | 1


def test_update_slow_window_after_32():
    word = m.pack_context(2048, 2048, 31)
    assert m.unpack_context(m.update_context(word, 1)) == (2176, 2112, 32)
    word = m.pack_context(2048, 2048, 32)
    assert m.unpack_context(m.update_context(word, 1)) == (2176, 2064, 33)
    assert m.unpack_context(m.update_context(word, 0)) == (1920, 2032, 33)


def test_update_limits():
    word = m.pack_context(4095, 4095, 255)
    assert m.unpack_context(m.update_context(word, 1)) == (4095, 4095, 255)
    word = m.pack_context(0, 0, 254)
    assert m.unpack_context(m.update_context(word, 0)) == (0, 0, 255)
    word = m.pack_context(15, 31, 0)
    assert m.unpack_context(m.update_context(word, 0)) == (15, 31, 1)
    word = m.pack_context(4080, 4064, 40)
    assert m.unpack_context(m.update_context(word, 1)) == (4081, 4064, 41)


def test_price():
    assert m.price(INIT, 1) == 250
    assert m.price(INIT, 0) == 250
    # p_mean = (1920 + 1984 + 1) / 2 = 1952, q = 2144, index 33
    assert m.price(m.update_context(INIT, 0), 0) == 239
    # q = 1952, index 30
    assert m.price(m.update_context(INIT, 0), 1) == 274
    # p_mean 0: q clamps from 4096 to 4095
    assert m.price(m.pack_context(0, 0, 0), 0) == 3
    assert m.price(m.pack_context(0, 0, 0), 1) == 1792
    # p_mean = (4095 + 4095 + 1) / 2 = 4095
    assert m.price(m.pack_context(4095, 4095, 9), 1) == 3
    assert m.price(m.pack_context(4095, 4095, 9), 0) == 1792
    # p_mean = (100 + 101 + 1) / 2 = 101, index 1
    assert m.price(m.pack_context(100, 101, 0), 1) == 1386


def test_levels_pack():
    levels = [-2048, 2047, -1, 0, 1, 2, -3] + [0] * 9
    word = m.pack_levels(levels)
    assert word & 0xFFF == 0x800
    assert (word >> 12) & 0xFFF == 0x7FF
    assert (word >> 24) & 0xFFF == 0xFFF
    assert m.unpack_levels(word) == levels


def test_binarize_worked_group():
    levels = [3, 0, -1, 2] + [0] * 12
    bins = m.binarize(levels)
    assert bins[:9] == [
        (1, 0), (1, 16), (1, 24),
        (0, 8),
        (1, 1), (0, 17),
        (1, 9), (1, 17), (0, 25),
    ]
    assert bins[9:] == [(0, 10), (0, 2), (0, 3), (0, 3), (0, 4), (0, 4),
                        (0, 5), (0, 5), (0, 6), (0, 6), (0, 7), (0, 7)]
    assert len(bins) == 21


def test_binarize_counters_saturate_and_second_half():
    levels = [5] * 16
    bins = m.binarize(levels)
    assert len(bins) == 48
    greater1 = [index for bit, index in bins if 16 <= index < 24]
    greater2 = [index for bit, index in bins if index >= 24]
    assert greater1 == [16, 17, 18, 19, 19, 19, 19, 19] + [23] * 8
    assert greater2 == [24, 25, 26, 27, 27, 27, 27, 27] + [31] * 8
    significance = [index for bit, index in bins if index < 16]
    assert significance == [0, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13, 14, 14, 15, 15]


def test_binarize_zero_group():
    bins = m.binarize([0] * 16)
    assert bins == [(0, k >> 1) for k in range(16)]


def test_bypass_bits():
    assert m.bypass_bits([0] * 16) == 0
    assert m.bypass_bits([3, 0, -1, 2] + [0] * 12) == 4
    # r = 1 and r = 2 take three bits, r = 3 takes five
    assert m.bypass_bits([4] + [0] * 15) == 4
    assert m.bypass_bits([5] + [0] * 15) == 4
    assert m.bypass_bits([-6] + [0] * 15) == 6
    # r = 2045 takes 21 bits
    assert m.bypass_bits([-2048] + [0] * 15) == 22
    assert m.bypass_bits([-2048] * 16) == 352
    assert m.bypass_bits([2047] * 16) == 352


def test_zero_group_rate_on_init_page():
    # every significance context is used twice: 250 then 239
    page = [INIT] * 32
    rate, bins = m.price_group(page, [0] * 16)
    assert (rate, bins) == (8 * (250 + 239), 16)
    assert page[0] == (1800 << 20) | (1922 << 8) | 2


def test_worked_group_rate():
    page = [INIT] * 32
    levels = [3, 0, -1, 2] + [0] * 12
    rate, bins = m.price_group(page, levels)
    # bypass 4 bits; the second visits of contexts 9 and 17 see one update
    expected = 4 * 256
    expected += 250 + 250 + 250 + 250
    expected += 250 + 250
    expected += 250 + 274 + 250
    expected += 250 + 250 + 250 + 239 + 250 + 239 + 250 + 239 + 250 + 239 + 250 + 239
    assert (rate, bins) == (expected, 21)


def test_rate_saturates_after_each_addition():
    page = [m.pack_context(0, 0, 0)] * 32
    rate, _ = m.price_group(page, [0] * 16, m.RATE_MAX - 10)
    assert rate == m.RATE_MAX
    page = [INIT] * 32
    rate, _ = m.price_group(page, [-2048] * 16, m.RATE_MAX - 100000)
    assert rate == m.RATE_MAX


def test_long_candidate_saturates():
    groups = [[-2048] * 16] * 1500
    rate, bins = m.price_candidate([INIT] * 32, groups)
    assert bins == 48 * 1500
    assert rate == m.RATE_MAX


def test_tag_and_words():
    tag = m.make_tag(1, 1, 31, 2, 3, 1, 0x12345)
    assert tag == 0xFF69_2345
    fields = m.split_tag(tag)
    assert (fields["stream"], fields["src_set"], fields["page"], fields["round"]) == (31, 2, 3, 1)
    assert m.rate_word(tag, 0b10111, 0x7FFFFFF) == (tag << 32) | (0b10111 << 27) | 0x7FFFFFF
    command = m.make_command(1, 2, 9, 3, 1, 2)
    assert command == 0b1_10_01001_11_01_10_00


def make_block():
    block = m.Block()
    for set_ in range(4):
        block.init(set_)
    return block


def test_engine_round_robin_and_result_slots():
    block = make_block()
    engines = []
    for number in range(3):
        tag = m.make_tag(1, 1, number, 0, 0, 0)
        engines.append(block.group(tag, [0] * 16))
    assert engines == [("go", 0), ("go", 1), ("go", 2)]
    assert block.stores[1].read_page(4, 0)[0] == (1800 << 20) | (1922 << 8) | 2


def test_round_rules():
    block = make_block()
    assert block.group(m.make_tag(1, 0, 0, 0, 0, 1), [0] * 16) == ("go", 0)
    assert block.group(m.make_tag(1, 0, 0, 0, 0, 1), [0] * 16) == ("drop", m.STREAM_ORDER)
    assert block.group(m.make_tag(0, 1, 1, 0, 0, 1), [0] * 16) == ("drop", m.STREAM_ORDER)
    assert block.group(m.make_tag(1, 1, 1, 0, 0, 3), [0] * 16) == ("drop", m.ROUND_ORDER)
    assert block.group(m.make_tag(0, 1, 0, 0, 0, 2), [0] * 16) == ("drop", m.ROUND_ORDER)
    assert block.group(m.make_tag(0, 1, 0, 0, 0, 1), [0] * 16) == ("go", 0)
    assert block.status == (1 << m.STREAM_ORDER) | (1 << m.ROUND_ORDER)


def test_round_full_and_fifth_round():
    block = make_block()
    for number in range(32):
        assert block.group(m.make_tag(1, 1, number, 0, 0, 0), [0] * 16) == ("go", number)
    assert block.group(m.make_tag(1, 1, 0, 0, 0, 0), [0] * 16) == ("drop", m.ROUND_FULL)
    for round_ in (1, 2, 3):
        assert block.group(m.make_tag(1, 1, 0, 0, 0, round_), [0] * 16)[0] == "go"
    assert block.group(m.make_tag(1, 1, 0, 0, 0, 0), [0] * 16) == ("wait", "round")
    assert block.command(m.make_command(1, 0, 5, 0, 0, 0)) == ("commit", False)
    assert block.group(m.make_tag(1, 1, 0, 0, 0, 0), [0] * 16)[0] == "go"


def test_commit_checks():
    block = m.Block(engines_per_lane=3)
    for set_ in range(4):
        block.init(set_)
    block.group(m.make_tag(1, 1, 0, 1, 0, 0), [0] * 16)
    block.group(m.make_tag(1, 1, 1, 2, 0, 1), [0] * 16)
    assert block.command(m.make_command(1, 0, 3, 0, 0, 0)) == ("drop", m.COMMIT_ENGINE)
    assert block.command(m.make_command(1, 2, 0, 0, 0, 0)) == ("drop", m.COMMIT_ROUND)
    assert block.command(m.make_command(1, 0, 1, 0, 0, 0)) == ("drop", m.COMMIT_RESULT)
    assert block.command(m.make_command(1, 0, 0, 2, 1, 0)) == ("commit", True)
    assert block.command(m.make_command(0, 0, 0, 0, 0, 0)) == ("drop", m.COMMIT_ROUND)
    assert block.command(m.make_command(0, 1, 0, 0, 0, 0)) == ("release", None)


def test_commit_copies_other_pages_when_sets_differ():
    block = make_block()
    block.init(1, 0x12345678)
    block.group(m.make_tag(1, 1, 0, 1, 2, 0), [0] * 16)
    winner = block.stores[0].read_page(4, 2)
    block.command(m.make_command(1, 0, 0, 3, 1, 2))
    for engine in (0, 31):
        store = block.stores[engine]
        assert store.read_page(3, 2) == winner
        for page in (0, 1, 3):
            assert store.read_page(3, page) == [0x12345678] * 32
    assert block.stores[5].read_page(1, 2) == [0x12345678] * 32


@pytest.mark.parametrize("level", [-2048, -1, 1, 2047])
def test_single_level_bins(level):
    levels = [level] + [0] * 15
    a = abs(level)
    expected = 16 + (1 if a > 0 else 0) + (1 if a > 1 else 0)
    assert len(m.binarize(levels)) == expected


def test_decided_round_takes_no_first_group():
    block = make_block()
    assert block.group(m.make_tag(1, 1, 0, 0, 0, 2), [0] * 16) == ("go", 0)
    assert block.command(m.make_command(0, 2, 0, 0, 0, 0)) == ("release", None)
    assert block.group(m.make_tag(1, 1, 1, 0, 0, 2), [0] * 16) == ("drop", m.ROUND_ORDER)
    assert block.group(m.make_tag(1, 1, 1, 0, 0, 3), [0] * 16) == ("go", 1)


def test_later_group_keeps_its_round():
    block = make_block()
    assert block.group(m.make_tag(1, 0, 4, 0, 0, 0), [0] * 16) == ("go", 0)
    assert block.group(m.make_tag(0, 1, 4, 0, 0, 1), [0] * 16) == ("drop", m.ROUND_ORDER)
    assert block.group(m.make_tag(0, 1, 4, 0, 0, 0), [0] * 16) == ("go", 0)


def test_next_round_waits_for_open_candidates():
    block = make_block()
    assert block.group(m.make_tag(1, 0, 4, 0, 0, 0), [0] * 16) == ("go", 0)
    assert block.group(m.make_tag(1, 1, 5, 0, 0, 1), [0] * 16) == ("drop", m.ROUND_ORDER)
    assert block.group(m.make_tag(1, 1, 6, 0, 0, 0), [0] * 16) == ("go", 1)
    assert block.group(m.make_tag(0, 1, 4, 0, 0, 0), [0] * 16) == ("go", 0)
    assert block.group(m.make_tag(1, 1, 5, 0, 0, 1), [0] * 16) == ("go", 2)
    assert block.status == 1 << m.ROUND_ORDER


def test_commit_names_a_finished_winner_with_its_first_fields():
    block = make_block()
    assert block.group(m.make_tag(1, 0, 0, 1, 2, 0), [0] * 16) == ("go", 0)
    assert block.group(m.make_tag(1, 1, 1, 1, 3, 0), [0] * 16) == ("go", 1)
    # engine 0 is still open, engine 1 is named with the wrong page, then with the wrong set
    assert block.command(m.make_command(1, 0, 0, 1, 1, 2)) == ("drop", m.COMMIT_RESULT)
    assert block.command(m.make_command(1, 0, 1, 1, 1, 2)) == ("drop", m.COMMIT_RESULT)
    assert block.command(m.make_command(1, 0, 1, 1, 0, 3)) == ("drop", m.COMMIT_RESULT)
    # the later groups carry another page and set, which the check ignores
    assert block.group(m.make_tag(0, 1, 0, 3, 0, 0), [0] * 16) == ("go", 0)
    assert block.command(m.make_command(1, 0, 0, 1, 1, 2)) == ("commit", False)
    assert block.status == 1 << m.COMMIT_RESULT


def test_init_of_an_undecided_source_set():
    block = make_block()
    block.group(m.make_tag(1, 1, 0, 2, 0, 0), [0] * 16)
    block.init(1)
    assert block.status == 0
    block.init(2)
    assert block.status == 1 << m.SET_HAZARD
    block.status = 0
    block.command(m.make_command(0, 0, 0, 0, 0, 0))
    block.init(2)
    assert block.status == 0


def test_timing_of_a_lone_candidate():
    timing = m.Timing()
    # transfer t, lane pins t + 3, first bin in E1 14 later, last bin in E3 two after its E1
    assert timing.lone_e3_offset(16) == 3 + 14 + 15 + 2
    # rate path of 5 cycles from the last bin in E3
    assert timing.lone_rate_delay(40) - timing.lone_e3_offset(40) == 5
    assert timing.commit_delay() == 4
    # commit_valid to the retire at the lane pins: marker 4, armed 3, one page 28 or all pages 76
    assert timing.retire_at_pins(False) == 35
    assert timing.retire_at_pins(True) == 83
    # retire at the lane pins to the decision that sees the round free: armed low 3, then 4 more
    assert timing.RETIRE_TO_DECISION == 7
    # INIT_CMD write to the retire at the lane pins is 43, then 13 to the held candidate's first bin
    assert timing.init_held_rate_delay(16) == 43 + 13 + 15 + 2 + 5


def test_cases_are_current(tmp_path):
    import gen_cases
    written = gen_cases.build(4, tmp_path, [])
    folder = pathlib.Path(__file__).resolve().parent / "cases"
    for path in written:
        assert (folder / path.name).read_text() == path.read_text(), f"{path.name} is stale: run model/gen_cases.py"


# Cycle model against the cycle tables

def trace(case):
    import rdo_cycles

    events = {}

    def note(name, cycle):
        events.setdefault(name, []).append(cycle)

    def probe(run):
        cycle = run.edge
        if any(run.row_valid):
            note("marker at pins" if run.row_op else "group at pins", cycle)
        if run.cw_valid or run.cr_valid:
            note("retire at pins" if run.cw_valid and run.cw_kind == rdo_cycles.KIND_RETIRE else "command at pins",
                 cycle)
        for lane in run.lanes:
            if any(lane.credit):
                note("credit", cycle)
            if lane.lrate_valid:
                note("lrate_valid", cycle)
            for engine in lane.engines:
                if engine.active:
                    note("bin in E1", cycle)
        for slot in range(4):
            if all(lane.status_armed[slot] and lane.status_clear[slot] for lane in run.lanes):
                note("armed and clear", cycle)
        if run.collect.rate_valid_q:
            note("rate_valid", cycle)
        if run.commit_valid:
            note("commit_valid", cycle)
        if run.collect.commit_ready:
            note("commit_ready", cycle)

    cycles = rdo_cycles.Run(case.lines, 4, probe).run()
    return events, cycles


def after(events, name, cycle):
    return min(c for c in events[name] if c >= cycle)


def test_cycle_table_of_a_lone_candidate():
    import gen_cases

    case = gen_cases.Case("lone", 4, 1, 5000)
    case.prologue()
    case.wait("cycles", 40)
    lone = case.candidate(0, 0, [gen_cases.levels_with_bins(40)], timed="lone")
    case.wait("idle", case.expected)
    events, cycles = trace(case)
    transfer = cycles.transfers["coef"][0]
    pins = after(events, "group at pins", transfer)
    assert pins - transfer == 3
    assert after(events, "credit", pins) - pins == 14
    first_bin = after(events, "bin in E1", pins)
    assert first_bin - pins == 14
    last_e3 = first_bin + lone.bins - 1 + 2
    assert cycles.e3[0] == last_e3
    assert after(events, "lrate_valid", last_e3) - last_e3 == 3
    assert cycles.rate_valid[0] - last_e3 == 5
    assert cycles.rate_transfer[0] == cycles.rate_valid[0]


@pytest.mark.parametrize("target, retire", [(0, 28), (1, 76)])
def test_cycle_table_of_a_commit(target, retire):
    import gen_cases

    case = gen_cases.Case("commit", 4, 1, 5000)
    case.prologue()
    case.wait("cycles", 40)
    lone = case.candidate(0, 0, [gen_cases.levels_with_bins(20)], timed="lone")
    case.wait("idle", case.expected)
    case.wait("cycles", 40)
    case.commit(0, lone, target)
    case.wait("commits", case.commands)
    case.wait("cycles", 120)
    events, cycles = trace(case)
    offered = after(events, "commit_valid", cycles.rate_transfer[0])
    assert after(events, "commit_ready", offered) - offered == 4
    assert cycles.transfers["commit"][0] == offered + 4
    marker = after(events, "marker at pins", offered)
    assert marker - offered == 4
    armed = after(events, "armed and clear", marker)
    assert armed - marker == 3
    assert after(events, "command at pins", armed) - armed == 4
    assert after(events, "retire at pins", armed) - armed == retire


def test_cycle_table_of_an_init():
    import gen_cases

    case = gen_cases.Case("init", 4, 1, 5000)
    case.prologue()
    case.wait("cycles", 40)
    case.init(2)
    case.wait("cycles", 60)
    events, cycles = trace(case)
    written = cycles.transfers["aw"][-1]
    marker = after(events, "marker at pins", written)
    assert marker - written == 4
    armed = after(events, "armed and clear", marker)
    assert after(events, "command at pins", armed) - armed == 4
    assert after(events, "retire at pins", armed) - armed == 36
    assert after(events, "retire at pins", written) - written == 43


def test_cycle_model_holds_pinned_events():
    import gen_cases
    import rdo_cycles

    case = gen_cases.Case("pin", 4, 1, 5000)
    case.prologue()
    gen_cases.anchor(case)
    case.emit("X c 8")
    case.wait("cycles", 1)
    case.pin("commit", "rst_n_high", 1 + m.Timing.COMMIT_TO_READY)
    case.release(0)
    case.wait("reset")
    case.wait("commits", case.commands)
    rdo_cycles.Run(case.lines, 4).run()

    # Move the pin by one cycle, which the model must refuse
    moved = [line.replace("rst_n_high 5", "rst_n_high 6") for line in case.lines]
    assert moved != case.lines
    with pytest.raises(RuntimeError, match="commit 0 at cycle [0-9]+ is 5 cycles after rst_n_high 1 .*gives 6"):
        rdo_cycles.Run(moved, 4).run()
