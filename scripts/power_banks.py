#!/usr/bin/env python3
"""Register banks of 16 flops or more at both levels, with their workload activity, clock and RTL enable."""

import argparse
import csv
import itertools
import json
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import readers  # noqa: E402
from check_scan import BUFFER, CLOCK_GATE, INVERTER, Netlist  # noqa: E402

MIN_FLOPS = 16
LEVELS = ("fex_group", "noatak_fex")
ROOTS = {"fex_group": "noatak_fex_tb.dut.u_group0", "noatak_fex": "noatak_fex_tb.dut"}
RUN_FLAG = "noatak_fex_tb.dut.u_cfg_regs.run"
FLOP = re.compile(r"sg13g2_s?df")
LATCH = re.compile(r"sg13g2_dl[lh]")
SPARE = re.compile(r"spare_\d+_")
TRAILING_INDEX = re.compile(r"^(.+?)((?:\[\d+\])*)$")


class Failure(Exception):
    pass


@dataclass
class Instance:
    label: str          # instance path below the level, as the table shows it
    signal: str         # expression below the level's root in the bench
    key: str            # register name in the netlist, less its trailing indices
    select: tuple = ()  # (position of the index, first, last) when the bank is a slice


@dataclass
class Bank:
    level: str
    module: str
    register: str
    instances: list
    width: int
    enable: str
    anchors: list
    every_cycle: bool = False
    need: str = ""


# bank table

def expand(path, dims):
    """A register path, or the concatenation of its unpacked elements."""
    if not dims:
        return path
    indices = itertools.product(*(range(d) for d in dims))
    return "{" + ", ".join(path + "".join(f"[{i}]" for i in index) for index in indices) + "}"


def bank(level, module, scopes, register, width, anchors, enable=None, gate=None, dims=()):
    """A row gives enable when the RTL has one, or gate, what a gate would need, when the bank loads every cycle."""
    instances = []
    for scope in scopes:
        path = f"{scope}.{register}" if scope else register
        instances.append(Instance(scope or level, expand(path, dims), path))
    return Bank(level, module, register, instances, width, enable or EVERY, anchors, gate is not None, gate or "")


def slices(level, module, scope, register, count, width, anchors, label, enable=None, gate=None, dims=(),
           packed=False):
    """One bank per generate iteration that writes its own part of a register, which is an unpacked element, an
    element of a packed array of vectors or a part of a vector. The netlist keeps the unpacked index and flattens
    the rest."""
    path = f"{scope}.{register}" if scope else register
    instances = []
    for index in range(count):
        if dims:
            signal, select = expand(f"{path}[{index}]", dims), (0, index, index)
        else:
            signal = f"{path}[{index}]" if packed else f"{path}[{index * width}+:{width}]"
            select = (0, index * width, index * width + width - 1)
        instances.append(Instance(label.format(index), signal, path, select))
    return Bank(level, module, register, instances, width, enable or EVERY, anchors, gate is not None, gate or "")


STRIPS = [f"strip[{s}].u_strip" for s in range(2)]
SPLITTER = [f"{s}.u_splitter" for s in STRIPS]
FEATURE = [f"{s}.u_feature" for s in STRIPS]
CF_TIMER = [f"{s}.u_feature.u_cf_timer" for s in STRIPS]
CHARGE = [f"{s}.u_feature.u_charge_float" for s in STRIPS]
BASELINE = [f"{s}.u_baseline" for s in STRIPS]
CFG_BANKS = [f"u_cfg_regs.bank[{g}]" for g in range(4)]

EVERY = "none, loads every cycle"
TIME = "no enable applies, since it follows the time stamp"
LINE = "no enable finer than the pulse gate applies, since the line shifts in every running cycle"
WINDOW = "a change of ``trig_pre`` or ``trig_post`` (a TRIG_WINDOW write), held for two cycles"


def group_banks():
    g = "fex_group"
    return [
        bank(g, "fex_group", [""], "sample", 24, ["sample <= adc_data;"],
             gate="no enable applies, since the rings store every sample"),
        bank(g, "fex_group", [""], "sample_time", 16, ["sample_time <= ts_time;"], gate=TIME),
        bank(g, "fex_group", [""], "tpl_data_q", 64, ["tpl_data_q <= tpl_data;"],
             gate="``tpl_req``, since the strips read it only while ``tpl_req_q`` is high"),
        bank(g, "ring_buffer", ["ring[0].u_ring"], "read_word", 30, ["read_word <= port_data[29:0];"],
             gate="``u_raw_port.read_ok``, the read enable of the cycle before"),
        bank(g, "ring_buffer", ["ring[0].u_ring"], "bist_rdata", 32, ["bist_rdata <= bist_port_data;"],
             gate="``bist_en``, since only BIST reads it"),
        bank(g, "group_raw_port", ["u_raw_port"], "newest_time", 16, ["newest_time <= write_time;"], gate=TIME),
        bank(g, "group_raw_port", ["u_raw_port"], "word_time", 16,
             ["end else if (accept) begin", "end else if (active) begin"], enable="``accept || active``"),
        bank(g, "group_raw_port", ["u_raw_port"], "word_data", 30, ["word_data <= data_ok ? ring_data : '0;"],
             gate="``data_ok || word_ok``, which also loads the zero after the last good word"),
        slices(g, "group_hit_merge", "u_hit_merge", "entry", 2, 112, ["if (push) begin"], "u_hit_merge.g_queue[{}]",
               enable="``push`` of its strip, slot ``write_slot[s]``", packed=True),
        bank(g, "group_hit_merge", ["u_hit_merge"], "hit_data", 58, ["if (granted) begin"], enable="``granted``"),

        bank(g, "fex_strip", STRIPS, "time_held", 16, ["time_held <= sample_time;"], gate=TIME),
        bank(g, "baseline_tracker", BASELINE, "baseline", 19, ["if (!enable_held) begin", "if (!frozen) begin"],
             enable="``!enable_held || !frozen``"),

        bank(g, "pulse_splitter", SPLITTER, "memory_wdata", 64, ["if (write_go) begin"], enable="``write_go``"),
        bank(g, "pulse_splitter", SPLITTER, "read_data", 64, ["read_data <= memory_rdata;"],
             gate="``fetch_valid || bist_en``, since ``data_valid`` qualifies it and BIST reads it"),
        bank(g, "pulse_splitter", SPLITTER, "age", 21,
             ["if (first_read && decision_slot == 2'(i)) begin", "end else if (allocated[i]) begin"],
             enable="per slot, ``first_read && decision_slot == i``, or ``allocated[i]`` below the hold"),
        bank(g, "pulse_splitter", SPLITTER, "amplitude", 36, ["if (first_read && decision_slot == 2'(i)) begin"],
             enable="per slot, ``first_read && decision_slot == i``"),
        bank(g, "pulse_splitter", SPLITTER, "correction", 56, ["correction[lane] <= product[lane][27:14];"],
             gate="``data_valid``, since the landing and own lanes are zero without it", dims=(4,)),
        bank(g, "pulse_splitter", SPLITTER, "residual", 288, ["residual[0] <= 16'(deconvolved) - landing[0];"],
             gate=LINE),
        bank(g, "pulse_splitter", SPLITTER, "residual_running", 18, ["residual_running[0] <= deconvolved_running;"],
             gate=LINE),
        bank(g, "pulse_splitter", SPLITTER, "residual_saturated", 18,
             ["residual_saturated[0] <= deconvolved_saturated;"], gate=LINE),
        bank(g, "pulse_splitter", SPLITTER, "own_value", 16, ["own_value <= own_sum;"],
             gate="``land_valid``, since the record adds it only with ``own_valid``"),

        bank(g, "feature_unit", FEATURE, "context_amplitude", 24, ["if (decision_valid && new_context == 1'(c)) begin"],
             enable="per context, ``decision_valid && new_context == c``", dims=(2,)),
        bank(g, "feature_unit", FEATURE, "context_position", 16,
             ["if (decision_valid && new_context == 1'(c)) begin", "end else if (context_busy[c]) begin"],
             enable="per context, ``decision_valid && new_context == c``, or ``context_busy[c]``", dims=(2,)),
        bank(g, "feature_unit", FEATURE, "context_sum", 46,
             ["if (decision_valid && new_context == 1'(c)) begin", "if (in_span[c]) begin", "if (edge_running[8]) begin"],
             enable="per context, ``decision_valid && new_context == c``, or "
                    "``context_busy[c] && in_span[c] && edge_running[8]``", dims=(2,)),
        bank(g, "feature_unit", FEATURE, "record_fine", 18,
             [("record_invalid[r] <= record_invalid[r] || !valid_now;",
               "if (transfer[c] && context_slot[c] == 2'(r)) begin")],
             enable="per record, ``transfer[c] && context_slot[c] == r``", dims=(3,)),
        bank(g, "feature_unit", FEATURE, "record_sum", 72,
             ["if (decision_valid && decision_subtract && decision_slot == 2'(r)) begin",
              "record_sum[r] <= record_sum[r] + own_add[r] + span_add[r];"],
             enable="none, loads every cycle outside a new subtracted peak",
             gate="per record, a new subtracted peak of its slot, ``own_valid && own_slot == r``, or a transfer into it",
             dims=(3,)),
        bank(g, "feature_unit", FEATURE, "final_sum", 24, ["final_sum <= taken_sum;"],
             gate="``take_record || take_context``, the next ``final_valid``"),
        bank(g, "feature_unit", FEATURE, "final_fields", 24, ["final_fields <= taken_fields;"],
             gate="``take_record || take_context``, the next ``final_valid``"),
        bank(g, "feature_unit", FEATURE, "round_fields", 24, ["round_fields <= final_fields;"],
             gate="``final_valid``, the next ``round_valid``"),
        bank(g, "feature_unit", FEATURE, "hit", 56,
             ["hit.time_coarse <= time_now - TIME_BITS'(round_delay) - TIME_BITS'(OUTPUT_AGE);"],
             gate="``round_valid``, the next ``hit_valid``, since the time field changes every cycle"),
        bank(g, "charge_float", CHARGE, "magnitude", 24, ["magnitude <= magnitude_next;"],
             gate="``final_valid``, since the packed charge is taken only with ``round_valid``"),

        bank(g, "cf_timer", CF_TIMER, "level", 16, ["level <= 16'(amplitude) * 16'(cf_fraction);"],
             gate="``start``, the next ``search``"),
        bank(g, "cf_timer", CF_TIMER, "crossing_level", 16, ["crossing_level <= level;"],
             gate="``search``, the next ``crossing``"),
        bank(g, "cf_timer", CF_TIMER, "below", 16, ["below <= below_next;"], gate="``search``, the next ``crossing``"),
        bank(g, "cf_timer", CF_TIMER, "above", 16, ["above <= above_next;"], gate="``search``, the next ``crossing``"),
        bank(g, "cf_timer", CF_TIMER, "numerator", 22, ["numerator <= found ?"], gate="``crossing``, the next ``divide``"),
        bank(g, "cf_timer", CF_TIMER, "denominator", 17, ["denominator <= found ?"],
             gate="``crossing``, the next ``divide``"),
        bank(g, "cf_timer", CF_TIMER, "remainder_high", 17, ["remainder_high <= step_high[3];"],
             gate="``divide``, the next ``halfway``"),
        bank(g, "cf_timer", CF_TIMER, "denominator_high", 17, ["denominator_high <= denominator;"],
             gate="``divide``, the next ``halfway``"),
    ]


def top_banks():
    t = "noatak_fex"
    hub = "noatak_fex"
    buffer = ["u_hit_buffer"]
    merge = ["u_hit_merge"]
    collect = ["u_raw_collect"]
    framer = ["u_readout_framer"]
    port = ["u_reg_port"]
    matcher = ["u_trigger_matcher"]
    rows = [
        bank(t, hub, [""], "group_raw_req_time", 16, ["if (|raw_req_valid) begin"], enable="``|raw_req_valid``"),
        slices(t, hub, "", "raw_word_data_q", 4, 30, ["raw_word_data_q[group*30 +: 30] <= raw_word_data;"],
               "boundary[{}]", gate="the group's clamped ``raw_word_valid``, since the hub reads it only with that"),
        slices(t, hub, "", "hit_data_q", 4, 58, ["hit_data_q[group*GROUP_HIT_BITS +: GROUP_HIT_BITS] <= hit_data;"],
               "boundary[{}]", gate="the group's clamped ``hit_valid``, since the merge reads it only with that"),

        bank(t, "cfg_regs", ["u_cfg_regs"], "tpl_data_low", 32,
             ["end else if (misc_write) begin", "ADDR_TPL_DATA_LOW: begin"],
             enable="``misc_write && access_addr == ADDR_TPL_DATA_LOW``"),
        bank(t, "cfg_regs", ["u_cfg_regs"], "tpl_data_high", 32,
             ["end else if (misc_write) begin", ("tpl_data_low <= access_wdata;", "default: begin")],
             enable="``misc_write`` at ``ADDR_TPL_DATA_HIGH``, the case default"),
    ]
    for register, event in (("lost_hits", "lost_count != 0"), ("dropped_triggers", "trigger_dropped"),
                            ("hits_written", "hit_written"), ("triggers", "trigger_accepted")):
        rows.append(bank(t, "cfg_regs", ["u_cfg_regs"], register, 32,
                         ["end else if (clear_counters) begin", f"{register} <= saturating_add({register},"],
                         gate=f"``clear_counters || {event}``"))
    rows += [
        bank(t, "cfg_regs", ["u_cfg_regs"], "misc_read", 32, ["if (read_enable) begin"], enable="``read_enable``"),
        bank(t, "cfg_regs", CFG_BANKS, "read_data", 32, ["if (read_q) begin"], enable="``read_q``"),

        bank(t, "hit_buffer", buffer, "ahead_time", 128, ["if (fetched_keep) begin"],
             enable="``fetched_keep``, slot ``fetch_entry[2][2:0]``", dims=(8,)),
        bank(t, "hit_buffer", buffer, "candidate", 17, ["candidate <= later(removed, merge_loss);"],
             gate="``removed.valid || merge_loss.valid || candidate.valid``"),
        bank(t, "hit_buffer", buffer, "epoch_head", 48,
             [("epoch_front_valid <= !epoch_empty && !epoch_pop;", "if (epoch_push) begin")],
             enable="``epoch_push``, slot ``epoch_write``", dims=(4,)),
        bank(t, "hit_buffer", buffer, "epoch_time", 32,
             [("epoch_front_valid <= !epoch_empty && !epoch_pop;", "if (epoch_push) begin")],
             enable="``epoch_push``, slot ``epoch_write``", dims=(4,)),
        bank(t, "hit_buffer", buffer, "front_time", 16, ["front_time <= ahead_time[tail[2:0]];"],
             gate="the next ``front_valid``, since ``tail_aged`` reads it only with that"),
        bank(t, "hit_buffer", buffer, "mark", 17, ["mark <= later(mark_kept, candidate);"],
             gate="``bist_active || candidate.valid || mark.valid``"),
        bank(t, "hit_buffer", buffer, "merge_loss", 17,
             ["merge_loss <= '{valid: merge_loss_valid, time_value: merge_loss_time};"],
             gate="``merge_loss_valid || merge_loss.valid``"),
        bank(t, "hit_buffer", buffer, "port_a_data", 64, ["port_a_data <= {fetch_rdata_high, fetch_rdata_low};"],
             gate="``fetch_stage[1]``, and a delayed BIST read of port a"),
        bank(t, "hit_buffer", buffer, "port_b_data", 64, ["port_b_data <= {rdata_high, rdata_low};"],
             gate="``search_stage[1]``, and a delayed BIST read of port b"),
        bank(t, "hit_buffer", buffer, "removed", 17, ["removed <= '{valid: removed_choice.valid"],
             gate="``removed_choice.valid || removed.valid``"),
        bank(t, "hit_buffer", buffer, "removed_choice", 17, ["removed_choice <= '{valid: removed_valid"],
             enable="none, loads every cycle outside BIST",
             gate="``removed_valid || removed_choice.valid || bist_active``"),
        bank(t, "hit_buffer", buffer, "removed_slot_time", 16, ["removed_slot_time <= ahead_time[tail[2:0]];"],
             gate="``remove``, the next ``removed_valid``"),
        bank(t, "hit_buffer", buffer, "write_data_q", 60, ["write_data_q <= write_record;"],
             gate="``writing``, the next ``write_enable_q``"),

        slices(t, "hit_merge", "u_hit_merge", "fifo_data", 4, 116,
               [("fifo_read[g] <= fifo_read[g] + 1'b1;", "if (push[g]) begin")], "u_hit_merge.g_fifo[{}]",
               enable="``push[g]``, slot ``fifo_write[g][0]``", dims=(2,)),
        bank(t, "hit_merge", merge, "candidate", 85, ["candidate[g] <= '{valid: 1'b1, time_value: now};"],
             gate="per element, its next or held valid bit", dims=(5,)),
        bank(t, "hit_merge", merge, "pair", 51, ["pair[0] <= later(candidate[0], candidate[1]);"],
             gate="per element, the valid bits of its inputs or its own", dims=(3,)),
        bank(t, "hit_merge", merge, "quad", 34, ["quad[0] <= later(pair[0], pair[1]);"],
             gate="per element, the valid bits of its inputs or its own", dims=(2,)),
        bank(t, "hit_merge", merge, "reduced", 17, ["reduced <= later(quad[0], quad[1]);"],
             gate="the valid bits of its inputs or its own"),
        bank(t, "hit_merge", merge, "popped_time", 16, ["popped_time <= fifo_data[chosen]"],
             gate="``any_ready``, the next ``popped_valid``"),
        bank(t, "hit_merge", merge, "write_record", 60, ["write_record <= popped;"],
             gate="``keep``, the next ``write_valid``"),

        bank(t, "power_seq", ["u_power_seq"], "ramp", 16, ["if (ramp_write) begin"], enable="``ramp_write``"),
        bank(t, "power_seq", ["u_power_seq"], "count", 16,
             ["if (state_next != state) begin", "end else if (count != 16'd0) begin"],
             enable="``state_next != state || count != 0``"),

        bank(t, "raw_collect", collect, "block_fifo", 66,
             [("word_fifo[word_write[3:0]] <= word_data;", "if (block_push) begin")],
             enable="``block_push``, slot ``block_write[0]``", dims=(2,)),
        bank(t, "raw_collect", collect, "first_time", 16, [("ring <= queued_ring;", "if (trigger_take) begin")],
             enable="``trigger_take``"),
        bank(t, "raw_collect", collect, "window_age", 16,
             [("ring <= queued_ring;", "if (trigger_take) begin"), "window_age <= window_age + 1'b1;"],
             enable="none, counts every cycle", gate="``trigger_take || busy``, since only a busy trigger reads it"),
        bank(t, "raw_collect", collect, "word_data", 30, ["word_data <= raw_word_data[group*30 +: 30];"],
             gate="``raw_word_valid[group]``, the next ``word_valid``"),
        bank(t, "raw_collect", collect, "word_fifo", 480,
             [("block_read <= block_read + 1'b1;", "if (word_push) begin")],
             enable="``word_push``, slot ``word_write[3:0]``", dims=(16,)),

        bank(t, "readout_framer", framer, "low_word", 30,
             [("dropped <= dropped + 1'b1;", "if (item_valid && item_ready && item_kind == ITEM_RECORD) begin")],
             enable="``item_valid && item_ready && item_kind == ITEM_RECORD``"),
        bank(t, "readout_framer", framer, "ro_data", 32, [("skid_valid <= 1'b1;", "if (ro_ready || !ro_valid) begin")],
             enable="``ro_ready || !ro_valid``"),
        bank(t, "readout_framer", framer, "skid_data", 32, ["if (load) begin"], enable="``load``"),

        bank(t, "reg_port", port, "hold_wdata", 32, [("always_ff @(posedge clk_hk) begin", "if (accept) begin")],
             enable="``accept``"),
        bank(t, "reg_port", port, "reg_rdata", 32,
             ["if (accept && local_access) begin", "if (!reg_write) begin", "if (ack_sync) begin",
              "if (!hold_write) begin"],
             enable="in HK_IDLE ``accept && local_access && !reg_write``, in HK_CORE ``ack_sync && !hold_write``"),
        bank(t, "reg_port", port, "access_wdata", 32, ["if ((core_state == CORE_IDLE) && request_sync) begin"],
             enable="``core_state == CORE_IDLE && request_sync``"),
        bank(t, "reg_port", port, "rdata_hold", 32,
             ["if ((core_state == CORE_BUSY) && access_done && !access_write) begin"],
             enable="``core_state == CORE_BUSY && access_done && !access_write``"),

        bank(t, "timestamp", ["u_timestamp"], "now", 16, ["now <= now + 1'b1;"], enable="none, counts every cycle",
             gate="no enable applies to the free-running time stamp"),

        bank(t, "trigger_matcher", matcher, "start_delay", 16,
             ["start_delay <= TIME_BITS'(HIT_LATENCY) + TIME_BITS'(10'd512",
              "start_delay <= TIME_BITS'(HIT_LATENCY) + TIME_BITS'(trig_post);"], gate=WINDOW),
        bank(t, "trigger_matcher", matcher, "close_offset", 16, ["close_offset <= start_delay"], gate=WINDOW),
        bank(t, "trigger_matcher", matcher, "split_offset", 16, ["split_offset <= start_delay"], gate=WINDOW),
        bank(t, "trigger_matcher", matcher, "trigger_in_time", 16, ["trigger_in_time <= trig_time;"],
             gate="``trig_valid``, the next ``trigger_in``"),
        bank(t, "trigger_matcher", matcher, "trigger_fifo", 128,
             [("trigger_dropped <= trigger_in && !accept;", "if (accept) begin")],
             enable="``accept``, slot ``fifo_write[2:0]``", dims=(8,)),
        bank(t, "trigger_matcher", matcher, "raw_head", 16, ["raw_head <= raw_next == fifo_write"],
             gate="``accept || raw_trigger_take && raw_trigger_valid``"),
        bank(t, "trigger_matcher", matcher, "search_head", 16, ["search_head <= search_next == fifo_write"],
             gate="``accept || search_take``"),
        bank(t, "trigger_matcher", matcher, "snapshot_valid", 16, ["end else if (now[SNAPSHOT_SHIFT-1:0] == '0) begin"],
             enable="``now[5:0] == 0``, bit ``now[9:6]``, every 64 cycles"),
        bank(t, "trigger_matcher", matcher, "snapshot_entry", 192,
             [("snapshot_valid[now[9:SNAPSHOT_SHIFT]] <= 1'b1;", "if (now[SNAPSHOT_SHIFT-1:0] == '0) begin")],
             enable="``now[5:0] == 0``, slot ``now[9:6]``, every 64 cycles", dims=(16,)),
        bank(t, "trigger_matcher", matcher, "item_fifo", 248, [("item_read <= item_read + 1'b1;", "if (item_push) begin")],
             enable="``item_push``, slot ``item_write``", dims=(4,)),
        bank(t, "trigger_matcher", matcher, "trigger_age", 16, ["trigger_age <= now - trigger_time;"],
             gate="``state == SEARCH_LOOKUP || state == SEARCH_WAIT``, since only SEARCH_WAIT reads it"),
        bank(t, "trigger_matcher", matcher, "match_record", 60, ["match_record <= read_data;"],
             gate="``ours``, since a record is pushed only with ``match``"),
        bank(t, "trigger_matcher", matcher, "flight_entry", 48, ["flight_entry[0] <= read_entry;"],
             gate="``read_grant || in_flight``", dims=(4,)),
        bank(t, "trigger_matcher", matcher, "trigger_time", 16,
             [("search_number <= search_number + 1'b1;", "if (search_take) begin")], enable="``search_take``"),
        bank(t, "trigger_matcher", matcher, "window_start", 16,
             [("search_number <= search_number + 1'b1;", "if (search_take) begin")], enable="``search_take``"),
    ]
    return rows


def all_banks():
    return group_banks() + top_banks()


def bank_id(bank, instance):
    name = instance.key if instance.signal.startswith("{") else instance.signal
    return f"{bank.level}:{name}" + (f"@{instance.label}" if instance.select else "")


def gate_clause(bank):
    if not bank.need:
        return ""
    return bank.need if bank.need.startswith("no enable") else f"a gate would need {bank.need}"


# design files

def design_files(design_path):
    design = json.loads(Path(design_path).read_text())
    files = design["files"] + design["bench"]["files"]
    for name in files:
        if not Path(name).is_file():
            raise Failure(f"the design file {name} is missing")
    return files


def module_file(files, module):
    found = [name for name in files if Path(name).stem == module]
    if len(found) != 1:
        raise Failure(f"no single file of module {module} in the design's list")
    text = Path(found[0]).read_text()
    if not re.search(rf"^\s*module\s+{module}\b", text, re.M):
        raise Failure(f"{found[0]} holds no module {module}")
    return found[0], text.splitlines()


def locate(lines, anchor, name):
    """Line number of the one line that starts with the anchor, or of the first such line below the one
    line that starts with the first text of a pair."""
    start = 0
    if isinstance(anchor, tuple):
        before, anchor = anchor
        hits = [n for n, line in enumerate(lines) if line.strip().startswith(before)]
        if len(hits) != 1:
            raise Failure(f"{name}: '{before}' is found {len(hits)} times, not once")
        start = hits[0] + 1
        hits = [n for n, line in enumerate(lines) if n >= start and line.strip().startswith(anchor)]
        hits = hits[:1]
    else:
        hits = [n for n, line in enumerate(lines) if line.strip().startswith(anchor)]
    if len(hits) != 1:
        raise Failure(f"{name}: '{anchor}' is found {len(hits)} times, not once")
    return hits[0] + 1


def source_lines(files, bank):
    path, lines = module_file(files, bank.module)
    numbers = [locate(lines, anchor, f"{Path(path).name}") for anchor in bank.anchors]
    return f"{Path(path).name}:{', '.join(str(n) for n in numbers)}"


# monitor

def write_monitor(banks, path):
    lines = ["`timescale 1ns / 1ps", "", "module power_banks_monitor (", "  input logic clk_core", ");", "",
             "  longint edges;", "  longint run_edges;", "  logic running;", "  logic changed;", "  int counts;",
             "  string counts_path;", ""]
    entries = []
    for bank in banks:
        for instance in bank.instances:
            entries.append((bank_id(bank, instance), f"{ROOTS[bank.level]}.", bank.width, instance.signal))
    for number, (name, root, width, signal) in enumerate(entries):
        lines.append(f"  logic [{width - 1}:0] held_{number};")
        lines.append(f"  longint changes_{number};")
        lines.append(f"  longint run_changes_{number};")
    lines += ["", "  initial begin", "    edges = 0;", "    run_edges = 0;"]
    for number in range(len(entries)):
        lines += [f"    changes_{number} = 0;", f"    run_changes_{number} = 0;"]
    lines += ["    if (!$value$plusargs(\"power_banks_counts=%s\", counts_path))",
              "      $fatal(1, \"power_banks_monitor: no +power_banks_counts=FILE\");", "  end", ""]

    # Blocking updates, so that the counts hold the edge at which $finish is called.
    lines += ["  always @(posedge clk_core) begin", "    edges = edges + 1;",
              f"    running = {RUN_FLAG} === 1'b1;", "    if (running) run_edges = run_edges + 1;"]
    for number, (name, root, width, signal) in enumerate(entries):
        value = qualify(signal, root)
        lines += [f"    changed = edges > 1 && {value} !== held_{number};",
                  f"    if (changed) changes_{number} = changes_{number} + 1;",
                  f"    if (changed && running) run_changes_{number} = run_changes_{number} + 1;",
                  f"    held_{number} = {value};"]
    lines += ["  end", "", "  final begin", "    counts = $fopen(counts_path, \"w\");",
              "    $fdisplay(counts, \"edges %0d\", edges);",
              "    $fdisplay(counts, \"run_edges %0d\", run_edges);",
              "    $fdisplay(counts, \"finish_ns %0.3f\", $realtime);"]
    for number, (name, root, width, signal) in enumerate(entries):
        lines.append(f"    $fdisplay(counts, \"bank {name} %0d %0d %0d\", $bits({qualify(signal, root)}), "
                     f"changes_{number}, run_changes_{number});")
    lines += ["    $fclose(counts);", "  end", "", "endmodule", "",
              "bind noatak_fex_tb power_banks_monitor u_power_banks (.clk_core(clk_core));", ""]
    Path(path).write_text("\n".join(lines))
    return len(entries)


def qualify(signal, root):
    if signal.startswith("{"):
        return "{" + ", ".join(root + part for part in signal[1:-1].split(", ")) + "}"
    return root + signal


# counts and log

def read_counts(path, banks):
    if not Path(path).is_file():
        raise Failure(f"no count file {path}")
    totals, finish, counts = {}, None, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] in ("edges", "run_edges") and words[1].isdigit():
            if words[0] in totals:
                raise Failure(f"{path}:{number}: a second {words[0]} line")
            totals[words[0]] = int(words[1])
        elif len(words) == 2 and words[0] == "finish_ns" and re.fullmatch(r"\d+\.\d+", words[1]):
            finish = float(words[1])
        elif len(words) == 5 and words[0] == "bank" and all(word.isdigit() for word in words[2:]):
            if words[1] in counts:
                raise Failure(f"{path}:{number}: a second count of {words[1]}")
            counts[words[1]] = tuple(int(word) for word in words[2:])
        else:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
    for name in ("edges", "run_edges"):
        if not totals.get(name):
            raise Failure(f"{path}: no {name} count, or a count of 0")
    if finish is None:
        raise Failure(f"{path}: no finish time")
    expected = {bank_id(bank, instance): bank for bank in banks for instance in bank.instances}
    for name in counts:
        if name not in expected:
            raise Failure(f"{path}: a count of {name}, which is no bank")
    for name, bank in expected.items():
        if name not in counts:
            raise Failure(f"{path}: no count for bank {name}")
        bits = counts[name][0]
        if bits != bank.width:
            raise Failure(f"{path}: {name} is {bits} bits in the simulation, and the table has {bank.width}")
    return totals["edges"], totals["run_edges"], finish, counts


def read_run_log(path):
    if not Path(path).is_file():
        raise Failure(f"no simulation log {path}")
    text = Path(path).read_text()
    header = re.search(r"^test (\S+) seed (\d+) period ([\d.]+) ns$", text, re.M)
    figure = re.search(r"^FIGURE hit_records_per_kcycle (\d+)$", text, re.M)
    if not header or header.group(1) != "workload":
        raise Failure(f"{path}: no workload run")
    if re.search(r"^BENCH FAIL", text, re.M) or not re.search(r"^BENCH PASS$", text, re.M):
        raise Failure(f"{path}: the workload run did not pass")
    if not figure:
        raise Failure(f"{path}: no FIGURE line")
    return {"seed": int(header.group(2)), "period": float(header.group(3)), "figure": int(figure.group(1))}


# netlist

@dataclass
class Level:
    name: str
    flops: dict = field(default_factory=dict)     # instance -> (key, indices)
    spares: int = 0
    clock: dict = field(default_factory=dict)     # instance -> root of its clock pin


def flop_key(name):
    name = name.split("$")[0]
    match = TRAILING_INDEX.match(name)
    return match.group(1), [int(i) for i in re.findall(r"\d+", match.group(2))]


def clock_root(netlist, instance):
    """The clock gate or port that the CLK pin reaches through buffers and inverters."""
    net = netlist.pin_net.get((instance, "CLK"))
    for _ in range(200):
        if net is None:
            return "unconnected"
        if net in netlist.port_of:
            return "port " + netlist.port_of[net][0]
        driver = netlist.driver.get(net)
        if driver is None:
            return "undriven"
        master = netlist.masters[driver[0]]
        if CLOCK_GATE.match(master):
            return "gate " + driver[0]
        if BUFFER.match(master) or INVERTER.match(master):
            net = netlist.pin_net.get((driver[0], "A"))
            continue
        return f"cell {master}"
    return "loop"


def read_level(path, top, lef):
    if not Path(path).is_file():
        raise Failure(f"no netlist {path}")
    netlist = Netlist(path, top, lef)
    level = Level(top)
    for instance, master in netlist.masters.items():
        if LATCH.match(master):
            raise Failure(f"{path}: latch {instance} ({master}), which the table does not cover")
        if not FLOP.match(master):
            continue
        if SPARE.match(instance):
            level.spares += 1
            continue
        level.flops[instance] = flop_key(instance)
        level.clock[instance] = clock_root(netlist, instance)
    if not level.flops:
        raise Failure(f"{path}: no flops")
    return level


def claimed(level, instance):
    names = []
    for flop, (key, indices) in level.flops.items():
        if key != instance.key:
            continue
        if instance.select:
            position, first, last = instance.select
            if len(indices) <= position or not first <= indices[position] <= last:
                continue
        names.append(flop)
    return names


def match_netlist(level, banks):
    """Flops of each bank instance, and a check that every register of 16 flops or more has its rows."""
    owner, result = {}, {}
    for bank in banks:
        for instance in bank.instances:
            flops = claimed(level, instance)
            if len(flops) < MIN_FLOPS:
                raise Failure(f"{level.name}: {instance.key} ({instance.label}) has {len(flops)} flops in the netlist")
            for flop in flops:
                if flop in owner:
                    raise Failure(f"{level.name}: {flop} falls in two banks")
                owner[flop] = instance
            result[id(instance)] = flops
    totals = {}
    for flop, (key, _) in level.flops.items():
        totals.setdefault(key, []).append(flop)
    for key, flops in totals.items():
        left = [flop for flop in flops if flop not in owner]
        if len(flops) >= MIN_FLOPS and left:
            raise Failure(f"{level.name}: register {key} has {len(flops)} flops and {len(left)} of them in no row")
    return result, len(level.flops) - len(owner)


def gate_status(level, flops):
    roots = sorted({level.clock[flop] for flop in flops})
    gates = [root.split(" ", 1)[1] for root in roots if root.startswith("gate ")]
    ports = [root.split(" ", 1)[1] for root in roots if root.startswith("port ")]
    other = [root for root in roots if not root.startswith(("gate ", "port "))]
    if other:
        raise Failure(f"{level.name}: clock pins reach {', '.join(other)}")
    if gates and ports:
        return "partly", gates, ports
    return ("yes" if gates else "no"), gates, ports


# report

def percent(value):
    if value == 0:
        return "0"
    if value >= 10:
        return f"{value:.1f}"
    if value >= 0.1:
        return f"{value:.2f}"
    return f"{value:.2g}"


def share_text(shares):
    low, high = min(shares), max(shares)
    return percent(low) if percent(low) == percent(high) else f"{percent(low)} to {percent(high)}"


def instance_text(bank):
    labels = [instance.label for instance in bank.instances]
    if len(labels) == 1:
        return labels[0] or bank.level
    first, last = labels[0], labels[-1]
    common = re.sub(r"\[\d+\]", "[*]", first)
    if all(re.sub(r"\[\d+\]", "[*]", label) == common for label in labels):
        numbers = [re.search(r"\[(\d+)\]", label).group(1) for label in (first, last)]
        return re.sub(r"\[\d+\]", f"[{numbers[0]}..{numbers[1]}]", first, count=1)
    return ", ".join(labels)


def gate_text(status, gates, ports):
    clocks = "" if ports <= {"clk_core"} else f" ({', '.join(sorted(ports))})"
    if status == "no":
        return "no" + clocks
    names = sorted({re.sub(r"\[\d+\]", "[*]", gate).removesuffix(".u_cell") for gate in gates})
    return f"{status}, {', '.join(names)}{clocks}"


def report(args):
    banks = all_banks()
    files = design_files(args.design)
    sources = {id(bank): source_lines(files, bank) for bank in banks}
    run = read_run_log(args.log)
    edges, run_edges, finish, counts = read_counts(args.counts, banks)
    lef = readers.read_lef(args.lef)
    levels = {"fex_group": read_level(args.group_netlist, "fex_group", lef),
              "noatak_fex": read_level(args.top_netlist, "noatak_fex", lef)}

    rows, records, coverage = [], [], {}
    for name in LEVELS:
        level_banks = [bank for bank in banks if bank.level == name]
        flops, outside = match_netlist(levels[name], level_banks)
        coverage[name] = (len(levels[name].flops), len(levels[name].flops) - outside, outside, levels[name].spares,
                          len(level_banks), sum(len(bank.instances) for bank in level_banks))
        for bank in level_banks:
            shares, run_shares, counted, statuses, gates, clocks = [], [], [], [], [], set()
            for instance in bank.instances:
                _, changes, run_changes = counts[bank_id(bank, instance)]
                share = 100.0 * changes / edges
                run_share = 100.0 * run_changes / run_edges
                status, instance_gates, ports = gate_status(levels[name], flops[id(instance)])
                shares.append(share)
                run_shares.append(run_share)
                counted.append(len(flops[id(instance)]))
                statuses.append(status)
                gates += instance_gates
                clocks.update(ports)
                records.append({
                    "level": name, "module": bank.module, "register": bank.register, "instance": instance.label,
                    "signal": f"{ROOTS[name]}.{instance.signal if not instance.signal.startswith('{') else instance.key}",
                    "rtl_bits": bank.width, "flops": len(flops[id(instance)]), "changes": changes, "edges": edges,
                    "share_percent": f"{share:.4f}", "run_changes": run_changes, "run_edges": run_edges,
                    "run_share_percent": f"{run_share:.4f}", "gated": status, "clock": " ".join(instance_gates + ports),
                    "enable": strip_marks(bank.enable), "every_cycle": "yes" if bank.every_cycle else "no",
                    "gate_needs": strip_marks(gate_clause(bank)), "source": sources[id(bank)]})
            status = statuses[0] if len(set(statuses)) == 1 else "partly"
            flop_text = str(counted[0]) if len(set(counted)) == 1 else "/".join(str(c) for c in counted)
            if len(bank.instances) > 1:
                flop_text = f"{len(bank.instances)} x {flop_text}"
            enable = f"{bank.enable} ({sources[id(bank)]})"
            if bank.every_cycle:
                enable += f"; {gate_clause(bank)}"
            rows.append((name, f"{bank.module}.{bank.register}", instance_text(bank), flop_text, share_text(shares),
                         share_text(run_shares), gate_text(status, gates, clocks), enable))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "banks.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(records[0]))
        writer.writeheader()
        writer.writerows(records)
    write_rst(out / "banks.rst", rows, coverage, run, edges, run_edges, finish, args)
    with open(out / "flops.tsv", "w") as handle:
        handle.write("level\tbank\tinstance\tflop\n")
        for name in LEVELS:
            flops, _ = match_netlist(levels[name], [bank for bank in banks if bank.level == name])
            for bank in banks:
                if bank.level != name:
                    continue
                for instance in bank.instances:
                    for flop in flops[id(instance)]:
                        handle.write(f"{name}\t{bank.module}.{bank.register}\t{instance.label or name}\t{flop}\n")

    for name in LEVELS:
        total, inside, outside, spares, bank_count, instance_count = coverage[name]
        print(f"{name}: {bank_count} rows, {instance_count} banks, {inside} of {total} flops in banks, "
              f"{outside} outside, {spares} spare flops besides")
    print(f"workload: {edges} clk_core edges to {finish:.3f} ns, {run_edges} of them with run set, "
          f"figure {run['figure']}")
    print(f"written: {out / 'banks.rst'}, {out / 'banks.csv'}")


def strip_marks(text):
    return text.replace("``", "")


def write_rst(path, rows, coverage, run, edges, run_edges, finish, args):
    lines = ["Register banks of release 1.2", "=============================", "",
             f"Banks of {MIN_FLOPS} flops or more at both levels. A bank is one RTL register as one always_ff block "
             f"of one instance writes it, and a generate iteration counts as an instance. The change share is the "
             f"share of clk_core rising edges of the workload run at which the bank differs from its value at the "
             f"edge before, over the whole run and over the edges with CTRL.run set. Banks on clk_hk are sampled at "
             f"the same clk_core edges.", "",
             f"The partition is measured in u_group0 and its paths start there, and the top's paths start at the "
             f"top. The run passed with {run['figure']} hit records per 1000 cycles over {edges} clk_core edges, to "
             f"{finish:.3f} ns, and run was set in {run_edges} of them. Flop counts and clocks are read from "
             f"{args.group_netlist} and {args.top_netlist}.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - level", "     - bank", "     - instances", "     - flops", "     - change share (%)",
             "     - share while run (%)", "     - gated now", "     - RTL enable"]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines += ["", "Coverage", "--------", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - level", "     - flops", "     - in banks", "     - outside banks", "     - spare flops",
              "     - rows", "     - banks"]
    for name in LEVELS:
        total, inside, outside, spares, bank_count, instance_count = coverage[name]
        lines += [f"   * - {name}", f"     - {total}", f"     - {inside}", f"     - {outside}", f"     - {spares}",
                  f"     - {bank_count}", f"     - {instance_count}"]
    lines.append("")
    Path(path).write_text("\n".join(lines))


def monitor(args):
    banks = all_banks()
    files = design_files(args.design)
    for bank in banks:
        source_lines(files, bank)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    count = write_monitor(banks, out / "monitor.sv")
    (out / "sources.f").write_text("\n".join(files + [str(out / "monitor.sv")]) + "\n")
    print(f"monitor: {count} banks in {len(banks)} rows, {out / 'monitor.sv'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("monitor", help="write the monitor module and the source list of the run")
    make.add_argument("--design", required=True)
    make.add_argument("--out", required=True)
    table = commands.add_parser("report", help="read the counts and netlists and write the table")
    table.add_argument("--design", required=True)
    table.add_argument("--counts", required=True)
    table.add_argument("--log", required=True)
    table.add_argument("--group-netlist", required=True)
    table.add_argument("--top-netlist", required=True)
    table.add_argument("--lef", action="append", default=[])
    table.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        monitor(args) if args.command == "monitor" else report(args)
    except (Failure, OSError, ValueError) as failure:
        print(f"FAIL  power_banks: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
