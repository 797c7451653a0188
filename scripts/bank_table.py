#!/usr/bin/env python3
"""Enabled register banks: width, enable, load fraction and enable slack."""

import argparse
import collections
import json
import re
import sys

# unit, register, bits per instance, instances, entries, enable, probe counter, slack bank,
# gated. A probe counter "NAME/N" counts loads of any of N entries, so one entry loads
# in a 1/N share of them.
BANKS = [
    ("trellis engine", "u_metric_store.entries", 2016, 4, 32,
     "advance && alpha_write_address == i", "engine:metric_entry*",
     r"u_trellis_engine\.u_metric_store\.entries", True),
    ("trellis engine", "u_sample_store.entries", 192, 4, 32,
     "advance && front_address == i", "engine:sample_entry*",
     r"u_trellis_engine\.u_sample_store\.entries", True),
    ("trellis engine", "u_window_fetch.u_*_stream.buffer_data, buffer_layout", 344, 4, 8,
     "fill_valid && fill_pointer == i (each stream)", "fill:fill_valid/4",
     r"u_window_fetch\.u_\w+_stream\.buffer_data", True),
    ("trellis engine", "u_window_fetch.u_*_stream.commands", 68, 4, 4,
     "command_push && command_write == i (each stream)", "command:command_push/2",
     r"u_window_fetch\.u_\w+_stream\.commands", True),
    ("trellis engine", "queue", 112, 4, 2, "accept && queue_write == i",
     "engine:queue_entry*", r"u_trellis_engine\.queue", True),
    ("trellis engine", "forward_command, forward_levels, backward_command, backward_levels",
     240, 4, 1, "advance && step == 31", "engine:advance_step31",
     r"u_trellis_engine\.(forward|backward)_(command|levels)", True),
    ("trellis engine", "backward_start", 80, 4, 1, "advance && step == 16",
     "engine:advance_step16", r"u_trellis_engine\.backward_start", True),
    ("trellis engine", "llr_wr_sector, llr_wr_window, llr_wr_word, llr_wr_data", 51, 4, 1,
     "advance && llr_push", "engine:llr_push", r"u_trellis_engine\.llr_wr_(data|window)", True),
    ("trellis engine", "tail_window, tail_sector, tail_write_llr, tail_stats, tail_taps", 35, 4,
     1, "advance && llr_valid[3] && step == 3", "engine:tail",
     r"u_trellis_engine\.tail_(taps|window)", True),
    ("trellis engine", "st_window, st_sum", 22, 4, 1, "advance && statistic_push",
     "engine:statistic_push", r"u_trellis_engine\.st_sum", True),
    ("trellis engine", "intake_window, intake_group, intake_first, intake_last", 14, 4, 1,
     "accept", "engine:accept", r"u_trellis_engine\.intake_window", False),
    ("trellis engine", "packing", 30, 4, 1, "advance && llr_valid[4]", "engine:packing",
     r"u_trellis_engine\.packing", False),
    ("trellis engine", "u_segment_statistic.accumulated", 11, 4, 1,
     "advance && result_valid", "engine:accumulated",
     r"u_segment_statistic\.accumulated", False),
    ("trellis engine", "u_warm_branch, u_forward_branch, u_backward_branch (metrics)", 288, 4,
     1, "advance", "engine:advance", r"u_trellis_engine\.u_\w+_branch\.metrics", False),
    ("trellis engine", "u_warm_array, u_forward_array, u_backward_array (metrics)", 240, 4, 1,
     "advance (load selects the data)", "engine:advance",
     r"u_trellis_engine\.u_\w+_array\.metrics", False),
    ("trellis engine", "u_llr_unit.first_stage, best_stage, llr", 105, 4, 1, "advance",
     "engine:advance", r"u_llr_unit\.(first|best)_stage", False),
    ("trellis engine", "alpha, alpha_write_address, backward_sample, sample_delay", 98, 4, 1,
     "advance", "engine:advance",
     r"u_trellis_engine\.(alpha|alpha_write_address|backward_sample|sample_delay)", False),
    ("trellis engine", "u_segment_statistic.partial", 39, 4, 1, "advance", "engine:advance",
     r"u_segment_statistic\.partial", False),
    ("ingest", "u_adc_fifo.storage", 384, 1, 16, "write_enable && write_binary[3:0] == i",
     "write:write_enable/16", r"u_adc_fifo\.storage", True),
    ("ingest", "u_ingest_framer.hold", 24, 1, 1, "word_take && phase != 2",
     "hold:hold_load", r"u_ingest_framer\.hold", False),
    ("sample buffer", "u_detect_sequencer.win_cmd", 224, 1, 4, "load[i]",
     "load:load_any/4", r"u_detect_sequencer\.win_cmd", True),
    ("sample buffer", "near_data", 216, 1, 6, "read_issued[i]",
     "buffer:near_data_slot_loads/6", r"u_sample_buffer\.near_data", False),
    ("sample buffer", "rd_data", 144, 1, 4, "|served_delay3[i]",
     "buffer:rd_data_engine_loads/4", r"u_sample_buffer\.rd_data", False),
    ("sample buffer", "macro_data", 72, 1, 2, "mapped_valid && mapped_group == i",
     "buffer:macro_data_loads/2", r"u_sample_buffer\.macro_data", False),
    ("llr store", "g_writer[*].u_writer_queue.a_*", 51, 4, 1, "accept", "accept:accept",
     r"u_writer_queue\.a_data", True),
    ("llr store", "g_writer[*].u_writer_queue.b_*", 63, 4, 1, "a_moves", "a:a_moves",
     r"u_writer_queue\.b_data", True),
    ("llr store", "g_writer[*].u_writer_queue.c_*", 63, 4, 1, "b_moves", "b:b_moves",
     r"u_writer_queue\.c_data", True),
    ("output stage", "u_beat_fifo.storage", 252, 1, 6, "push && write_pointer == i",
     "push:push/6", r"u_beat_fifo\.storage", True),
    ("output stage", "u_handover.slot_beat", 42, 1, 1, "load_slot", "slot:load_slot",
     r"u_handover\.slot_beat", False),
    ("output stage", "u_reader.previous_word", 35, 1, 1, "word_arrives",
     "word:word_arrives", r"u_reader\.previous_word", False),
]


def read_probe(path):
    """Return {(probe, counter): [(count, cycles)]} from the PROBE lines of a run."""
    cycles = {}
    counts = collections.defaultdict(list)
    lines = [line.split() for line in open(path) if line.startswith("PROBE ")]
    for line in lines:
        line[1] = re.sub(r"\.unnamedblk\d+$", "", line[1])
    for _, scope, name, value in lines:
        if name == "cycles":
            cycles[scope] = int(value)
    for _, scope, name, value in lines:
        if name == "cycles":
            continue
        probe = scope.rsplit(".", 1)[1].removeprefix("u_").removesuffix("_probe")
        probe = probe.removesuffix("_enable")
        counts[(probe, name)].append((int(value), cycles[scope]))
    return counts


def load_fraction(counts, key):
    probe, counter = key.split(":")
    share = 1
    if "/" in counter:
        counter, share = counter.split("/")
        share = int(share)
    pattern = re.compile("^" + counter.replace("*", r"\d+") + "$")
    found = [value for (name, label), values in counts.items()
             if name == probe and pattern.match(label) for value in values]
    if not found:
        return None, None
    fractions = [count / cycles / share for count, cycles in found]
    return sum(fractions) / len(fractions), max(fractions)


def read_slacks(path):
    slacks = collections.defaultdict(list)
    with open(path) as table:
        table.readline()
        for line in table:
            bank, entry, bits, pins, slack = line.rstrip("\n").split("\t")[:5]
            if slack != "NA":
                slacks[bank].append(float(slack))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("probe_log", help="workload run log with the enable counters")
    parser.add_argument("slack_table", help="output of enable_slack.tcl")
    parser.add_argument("--gate-bits", type=int, default=32, help="flops a gate at most")
    parser.add_argument("--gate", default="ICGx5", help="gate size for the saving file")
    parser.add_argument("--saving-file", help="write the gated banks for clock_gate_budget.py")
    arguments = parser.parse_args()

    counts = read_probe(arguments.probe_log)
    slacks = read_slacks(arguments.slack_table)
    print(f"read {sum(len(values) for values in counts.values())} counters and "
          f"{sum(len(values) for values in slacks.values())} enable slacks", file=sys.stderr)

    # per-entry figures of the window stores and advance
    for name in ("metric_entry*", "sample_entry*", "advance"):
        mean, worst = load_fraction(counts, f"engine:{name}")
        print(f"{name.rstrip('*')}: mean {mean:.4f}, highest {worst:.4f} of det_clk cycles")
    print()

    print("unit\tregister\tbits\tenable\tload_fraction\tworst_slack_ps\tgated")
    selected = []
    for unit, register, bits, instances, entries, enable, key, slack_bank, gated in BANKS:
        mean, _ = load_fraction(counts, key)
        pattern = re.compile(slack_bank)
        found = [slack for bank, values in slacks.items() if pattern.search(bank)
                 for slack in values]
        slack = f"{min(found):.1f}" if found else "NA"
        fraction = "NA" if mean is None else f"{mean:.4f}"
        width = f"{bits} x {instances}" if instances > 1 else f"{bits}"
        print(f"{unit}\t{register}\t{width}\t{enable}\t{fraction}\t{slack}\t"
              f"{'yes' if gated else 'no'}")
        if gated and mean is not None:
            entry_bits = bits // entries
            selected.append({
                "name": f"{unit}: {register}",
                "flops": entry_bits,
                "groups": entries * instances,
                "flops_per_gate": min(entry_bits, arguments.gate_bits),
                "load_fraction": mean,
                "clock_ghz": 0.4375 if unit == "ingest" else 1.0,
                "gate": arguments.gate,
            })

    if arguments.saving_file:
        with open(arguments.saving_file, "w") as saving_file:
            json.dump(selected, saving_file, indent=1)
        print(f"wrote {arguments.saving_file}", file=sys.stderr)


if __name__ == "__main__":
    main()
