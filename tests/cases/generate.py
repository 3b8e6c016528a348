#!/usr/bin/env python3
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import chip, units  # noqa: E402
from model.scrambling import symbol_bits  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


class Process:
    def __init__(self, rs_config, rs_id, rs_period, rs_offset, im_config, im_period, im_offset,
                 delay=4, amplitude=3000, noise=150, interference=(800, 800, 800, 800),
                 gains=None, interference_gains=None):
        self.registers = dict(enable=1, rs_config=rs_config, rs_id=rs_id, rs_period=rs_period,
                              rs_offset=rs_offset, im_config=im_config, im_period=im_period,
                              im_offset=im_offset, delay=delay)
        self.amplitude = amplitude
        self.noise = noise
        self.interference = interference
        self.gains = gains
        self.interference_gains = interference_gains


class Case:
    def __init__(self, name, seed, n_rb, sb_size, cqi_offset, processes, description):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.n_rb = n_rb
        self.sb_size = sb_size
        self.cqi_offset = cqi_offset
        self.processes = processes
        self.description = description
        self.beats = []
        self.sent = []
        self.lengths = {}
        self.stream_writes = []
        self.first_writes = None
        self.variants = chip.timing_variants()
        self.background = 400

    # configuration

    def writes(self):
        writes = [(0x0001, self.n_rb), (0x0002, self.sb_size), (0x0004, self.cqi_offset)]
        default = chip.default_config()["processes"][0]
        for p, process in enumerate(self.processes):
            if process is None:
                continue
            base = 0x10 * (p + 1)
            registers = process.registers
            index = chip.PROCESS_REGISTERS.index
            for kind in ("rs", "im"):
                period = (base + index(kind + "_period"), registers[kind + "_period"])
                offset = (base + index(kind + "_offset"), registers[kind + "_offset"])
                if registers[kind + "_offset"] < units.PERIODS[default[kind + "_period"]]:
                    writes += [offset, period]
                else:
                    writes += [period, offset]
            for name in ("rs_config", "rs_id", "im_config", "delay"):
                writes.append((base + index(name), registers[name]))
            writes.append((base, 1))
        return writes

    def change(self, p, **registers):
        """New register values for the subframes that follow, written during the stream."""
        if self.first_writes is None:
            self.first_writes = self.writes()
        self.processes[p].registers.update(registers)

    # element data

    def channel(self):
        """Two-tap channel per port and antenna over the resource blocks."""
        rb = np.arange(self.n_rb)
        taps = (self.rng.normal(size=(2, 8, 4)) + 1j * self.rng.normal(size=(2, 8, 4))) / np.sqrt(2)
        delay = self.rng.uniform(0.02, 0.2)
        return taps[0][:, :, None] + 0.6 * taps[1][:, :, None] * np.exp(2j * np.pi * delay * rb)[None, None, :]

    def subframe(self, n, requests=(), symbols=14, writes=(), lengths=None):
        """Appends one subframe; requests are (symbol, position, process), writes are
        (symbol, position, address, data).

        lengths maps a symbol to its number of beats when that differs from 12 * N_RB. A short symbol
        keeps its first beats, and a long one continues with background beats above the band.
        """
        subframe = n % 10
        sfn = (n // 10) % 1024
        width = 12 * self.n_rb
        grid = np.zeros((14, width, 4), dtype=complex)
        rb = np.arange(width) // 12
        kr = np.arange(width) % 12
        rs_done = set()
        im_done = set()
        for p, process in enumerate(self.processes):
            if process is None:
                continue
            registers = process.registers
            if units.occasion_falls(registers["rs_period"], registers["rs_offset"], subframe, sfn):
                resource = (registers["rs_config"], registers["rs_id"])
                if resource not in rs_done:
                    rs_done.add(resource)
                    self.add_pilots(grid, process, subframe, rb, kr)
            if units.occasion_falls(registers["im_period"], registers["im_offset"], subframe, sfn):
                if registers["im_config"] not in im_done:
                    im_done.add(registers["im_config"])
                    self.add_interference(grid, process, kr)
        level = self.background
        background = (self.rng.integers(-level, level + 1, size=grid.shape)
                      + 1j * self.rng.integers(-level, level + 1, size=grid.shape))
        grid = np.where(grid == 0, background, grid)
        grid = np.clip(np.rint(grid.real), -32767, 32767) + 1j * np.clip(np.rint(grid.imag), -32767, 32767)
        marks = {(l, k): q for l, k, q in requests}
        write_marks = {}
        for l, k, address, data in writes:
            assert (l, k) not in marks and (l, k) not in write_marks
            self.stream_writes.append((address, data))
            write_marks[(l, k)] = len(self.stream_writes)
        first = len(self.beats)
        lengths = lengths or {}
        for l in range(symbols):
            length = lengths.get(l, width)
            for k in range(length):
                if k < width:
                    samples = [(int(grid[l, k, a].real), int(grid[l, k, a].imag)) for a in range(4)]
                else:
                    samples = [tuple(int(v) for v in self.rng.integers(-400, 401, size=2)) for a in range(4)]
                beat = chip.Beat(units.pack_element(samples), int(k == length - 1))
                if l == 0 and k == 0:
                    beat.user = 1 | (subframe << 1) | (sfn << 5)
                if (l, k) in marks:
                    beat.request = 1
                    beat.request_process = marks[(l, k)]
                beat.write = write_marks.get((l, k), 0)
                self.beats.append(beat)
        self.sent.append((n, first, [q for _, _, q in requests]))
        self.lengths[n] = lengths

    def add_pilots(self, grid, process, subframe, rb, kr):
        registers = process.registers
        channel = self.channel() * process.amplitude / np.sqrt(2)
        if process.gains is not None:
            channel = channel * np.asarray(process.gains, dtype=float)[None, None, :]
        l0 = units.first_symbol(registers["rs_config"])
        for pair_kr, pair in units.rs_positions(registers["rs_config"]).items():
            columns = np.nonzero(kr == pair_kr)[0]
            for half in range(2):
                bits = symbol_bits(registers["rs_id"], self.n_rb, subframe, l0 + half)
                sign = 1 - 2 * half
                for column in columns:
                    c0, c1 = bits[rb[column]]
                    pilot = (1 - 2 * c0) + 1j * (1 - 2 * c1)
                    block = rb[column]
                    value = (channel[2 * pair, :, block] + sign * channel[2 * pair + 1, :, block]) * pilot
                    noise = process.noise * (self.rng.normal(size=4) + 1j * self.rng.normal(size=4))
                    grid[l0 + half, column, :] += value + noise

    def add_interference(self, grid, process, kr):
        registers = process.registers
        l0 = units.first_symbol(registers["im_config"])
        scale = np.array(process.interference, dtype=float)
        for position in units.im_positions(registers["im_config"]):
            for column in np.nonzero(kr == position)[0]:
                gain = 1.0 if process.interference_gains is None else process.interference_gains[column // 12]
                for half in range(2):
                    grid[l0 + half, column, :] += gain * scale * (self.rng.normal(size=4) + 1j * self.rng.normal(size=4))

    # output

    def write(self):
        folder = os.path.join(HERE, self.name)
        os.makedirs(folder, exist_ok=True)
        writes = self.first_writes or self.writes()
        config = chip.config_from_writes(writes)
        result = chip.run(config, self.beats, self.variants, self.stream_writes)
        for beat in self.beats:
            if beat.write:
                beat.write_code = result.codes[beat.write]
        with open(os.path.join(folder, "config.hex"), "w") as handle:
            for address, data in writes:
                handle.write("%04x%04x\n" % (address, data))
            handle.write("ffffffff\n")
            if self.stream_writes:
                for address, data in self.stream_writes:
                    handle.write("%04x%04x\n" % (address, data))
                handle.write("ffffffff\n")
        with open(os.path.join(folder, "elements.hex"), "w") as handle:
            for beat in self.beats:
                handle.write("%040x\n" % beat.encode())
            handle.write("f" * 40 + "\n")
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            for line in chip.expected_lines(result):
                handle.write("%018x\n" % line)
            handle.write("f" * 18 + "\n")
        with open(os.path.join(folder, "memories.hex"), "w") as handle:
            for line in memory_lines(result.memories):
                handle.write("%036x\n" % line)
            handle.write("f" * 36 + "\n")
        with open(os.path.join(folder, "info.txt"), "w") as handle:
            handle.write(self.info(config, result))
        return result

    def info(self, config, result):
        lines = [self.description, ""]
        lines.append("N_RB %d, SB_SIZE %d, NUM_SB %d, CQI_OFFSET %d" % (
            config["n_rb"], config["sb_size"], chip.num_sb(config), config["cqi_offset"]))
        lines.append("beats %d, subframes sent %d" % (len(self.beats), len(self.sent)))
        lines.append("")
        lines.append("sent subframes (n, first beat, aperiodic requests):")
        for n, first, requests in self.sent:
            text = "  n %4d  beat %6d" % (n, first)
            if requests:
                text += "  requests for process %s" % ", ".join(str(q) for q in requests)
            if self.lengths[n]:
                text += "  beats of symbol %s" % ", ".join(
                    "%d: %d" % (l, length) for l, length in sorted(self.lengths[n].items()))
            lines.append(text)
        if self.stream_writes:
            lines.append("")
            lines.append("writes during the stream (index, beat, address, data, response code):")
            for i, beat in enumerate(self.beats):
                if beat.write:
                    address, data = self.stream_writes[beat.write - 1]
                    lines.append("  %d  beat %6d  0x%04x = 0x%04x  code %d" % (
                        beat.write, i, address, data, beat.write_code))
        suspended = [p for _, kind, p in result.trace if kind == "suspend"]
        if suspended:
            lines.append("preempted at nominal timing: process %s" % ", ".join(str(p) for p in suspended))
        lines.append("")
        for p, process in enumerate(config["processes"]):
            if not process["enable"]:
                lines.append("process %d disabled" % p)
                continue
            lines.append("process %d: RS config %d id %d period %d offset %d, IM config %d period %d offset %d, delay %d" % (
                p, process["rs_config"], process["rs_id"], units.PERIODS[process["rs_period"]],
                process["rs_offset"], process["im_config"], units.PERIODS[process["im_period"]],
                process["im_offset"], process["delay"]))
            for search, wideband, subbands in result.details[p]:
                h, n, rank, wideband_cqi, value = wideband
                lines.append("  search: RS from n %d, IM from n %d, count %d, rank %d, h %d, n %d, CQI %d, metric %d%s" % (
                    self.sent[search.rs_subframe][0], self.sent[search.im_subframe][0], search.count,
                    rank, h, n, wideband_cqi, value, ", with aperiodic report" if search.aperiodic else ""))
                lines.append("    subband CQI %s" % " ".join(str(s[2]) for s in subbands))
            lines.append("  reports %d, words %d, overruns %d" % (
                sum(last for _, last in result.reports[p]), len(result.reports[p]), result.overruns[p]))
        return "\n".join(lines) + "\n"


def memory_lines(memories):
    """Every value that a u_cov or u_rpt word takes, in order, the last one flagged."""
    kinds = {"cov": 0, "rpt": 1}
    entries = [(name, address, value) for name, address, value in memories.history if name in kinds]
    last = {}
    for index, (name, address, _) in enumerate(entries):
        last[(name, address)] = index
    lines = []
    for index, (name, address, value) in enumerate(entries):
        final = last[(name, address)] == index
        lines.append(value | (address << 128) | (kinds[name] << 136) | (int(final) << 137))
    return lines


def filler(case, n, count):
    for i in range(count):
        case.subframe(n + i)


def small():
    case = Case("small", 11, 6, 6, 150, [
        Process(2, 17, 1, 2, 4, 1, 2, amplitude=2500, noise=120, interference=(700, 900, 600, 1100)),
        None, None, None],
        "One process on a 6-block band with one subband, two searches, the second with an aperiodic report.")
    case.subframe(2)
    filler(case, 3, 5)
    case.subframe(12, requests=[(0, 3, 0)])
    return case


def im_after_rs():
    case = Case("im_after_rs", 23, 8, 2, 170, [
        Process(1, 101, 0, 1, 9, 1, 8, amplitude=3500, noise=150, interference=(600, 800, 1000, 700)),
        Process(4, 202, 1, 1, 5, 1, 1, amplitude=700, noise=100, interference=(1500, 1200, 900, 1800)),
        Process(2, 303, 2, 6, 7, 2, 1, amplitude=4500, noise=200, interference=(400, 500, 450, 350)),
        None],
        "CSI-IM after CSI-RS on the first occasions after reset. Process 0 takes CSI-RS at n 1, skips "
        "the one at n 6 and takes CSI-IM at n 8. Process 1 has CSI-IM before CSI-RS in one subframe. "
        "Process 2 takes CSI-IM at n 1 and CSI-RS at n 6.")
    case.subframe(1)
    case.subframe(6)
    case.subframe(8)
    return case


def shared():
    im = (900, 1300, 700, 1000)
    case = Case("shared", 37, 8, 4, 185, [
        Process(1, 11, 1, 0, 0, 0, 0, amplitude=3000, noise=150, interference=im),
        Process(2, 22, 1, 0, 0, 0, 0, amplitude=800, noise=150, interference=im),
        Process(3, 33, 2, 0, 0, 2, 0, delay=6, amplitude=4200, noise=200, interference=im),
        Process(3, 33, 2, 0, 9, 2, 0, delay=6, amplitude=4200, noise=200, interference=(2500, 400, 1200, 600)),
    ], "Processes 0, 1 and 2 share one CSI-IM resource at n 0 and processes 2 and 3 one CSI-RS resource. "
       "At n 5 processes 0 and 1 skip a CSI-IM occasion. At n 30 processes 0 and 1 alone share the CSI-IM resource.")
    case.subframe(0)
    case.subframe(5)
    filler(case, 6, 4)
    filler(case, 11, 4)
    case.subframe(30)
    return case


def preempt():
    case = Case("preempt", 41, 16, 1, 176, [
        Process(0, 7, 4, 0, 1, 4, 0, amplitude=3500, noise=150, interference=(700, 900, 1100, 800)),
        Process(4, 8, 4, 0, 6, 4, 0, amplitude=1200, noise=150, interference=(1500, 1300, 1600, 1400)),
        None, None],
        "Process 0 is ready after symbol 10 and process 1 after symbol 13 of n 0. While process 0 is "
        "searched, an aperiodic request for process 1 preempts it at a subband boundary, and a later "
        "request for process 0 is answered from the same search as its periodic report.")
    case.subframe(0)
    case.subframe(1, requests=[(0, 100, 1), (6, 20, 0)])
    return case


def stall():
    im = (1000, 700, 1300, 900)
    case = Case("stall", 53, 6, 3, 172, [
        Process(3, 61, 4, 1, 6, 4, 1, amplitude=2600, noise=150, interference=im),
        Process(1, 62, 4, 1, 4, 4, 1, amplitude=3800, noise=150, interference=(500, 600, 700, 800)),
        Process(1, 62, 4, 1, 6, 4, 1, amplitude=3800, noise=150, interference=im),
        Process(4, 64, 4, 0, 1, 4, 0, amplitude=3000, noise=150, interference=(1500, 900, 600, 1200)),
    ], "Processes 0, 1 and 2 select 8 of the 12 subcarriers of symbols 9 and 10 in n 1, with processes 1 and 2 "
       "on one CSI-RS resource and processes 0 and 2 on one CSI-IM resource, so most entries are served twice. "
       "Every search ends with an aperiodic report, and every process is searched twice.")
    case.subframe(0, requests=[(0, 5, 3)])
    case.subframe(1, requests=[(0, 5, 0), (2, 9, 1), (11, 40, 2)])
    filler(case, 2, 8)
    case.subframe(80, requests=[(0, 7, 3), (1, 3, 0)])
    case.subframe(81, requests=[(0, 2, 1), (0, 9, 2)])
    return case


def workload():
    processes = [
        Process(0, 100 + 41 * p, 4, 20 * p, (6, 7, 8, 1)[p], 4, 20 * p,
                amplitude=(3000, 2200, 4000, 900)[p], noise=150,
                interference=[(900, 700, 1100, 800), (600, 600, 900, 1300),
                              (1500, 1000, 700, 500), (1200, 1000, 1400, 1100)][p])
        for p in range(4)]
    for p, config in enumerate((0, 1, 2, 3)):
        processes[p].registers["rs_config"] = config
    case = Case("workload", 67, 16, 1, 176, processes,
                "Sustained searches: four processes of 16 subbands, ready one subframe apart, and process 0 "
                "searched again in a second round that is queued before the first ends.")
    for n in (0, 20, 40, 60, 61):
        case.subframe(n)
    case.subframe(80, symbols=11)
    case.variants = chip.timing_variants(searches=((240, 100), (320, 150), (480, 300), (510, 400)),
                                         beats=(1.0, 1.4), requests=(60,), reports=(10, 60))
    return case


def window():
    n_rb = 12
    fall = [2.0 ** (-rb) for rb in range(n_rb)]
    rise = [2.0 ** (rb - n_rb + 1) for rb in range(n_rb)]
    quiet = [0.001 if rb % 4 == 1 else 12.0 * 2.0 ** (-rb) for rb in range(n_rb)]
    processes = [
        Process(0, 5, 4, 0, 9, 4, 10, amplitude=9000, noise=20, interference=(1500, 900, 2500, 1200),
                gains=fall, interference_gains=quiet),
        Process(1, 6, 4, 0, 9, 4, 10, amplitude=20000, noise=2, interference=(1500, 900, 2500, 1200), gains=rise),
        Process(2, 7, 4, 0, 9, 4, 10, amplitude=300, noise=100, interference=(1500, 900, 2500, 1200)),
        Process(3, 8, 1, 0, 9, 1, 0, delay=2, amplitude=6000, noise=400, interference=(1500, 900, 2500, 1200),
                gains=[1.0 if rb % 2 else 0.05 for rb in range(n_rb)]),
    ]
    case = Case("window", 71, n_rb, 1, 176, processes,
                "Four processes on one CSI-IM resource, with channel and interference levels that change by up "
                "to 2^11 across the band. At n 0 all four take their CSI-RS occasion and process 3 alone its "
                "CSI-IM occasion, so it is searched first. At n 10 all four take the CSI-IM occasion, so the "
                "covariance sums are accumulated after a report, and process 3, with the earliest deadline, is "
                "searched again before the others. Meant for window reads during accumulation and search.")
    case.subframe(0)
    filler(case, 1, 5)
    case.subframe(10)
    return case


def short_symbols():
    processes = [
        Process(0, 13, 0, 0, 5, 0, 0, amplitude=3200, noise=150, interference=(800, 1100, 700, 900)),
        Process(3, 14, 0, 1, 6, 0, 1, amplitude=2800, noise=150, interference=(1200, 700, 900, 1000)),
        Process(4, 15, 0, 2, 9, 0, 2, amplitude=3600, noise=150, interference=(600, 900, 1300, 800)),
        None]
    case = Case("short_symbols", 89, 6, 8, 170, processes,
                "Three processes with CSI-RS and CSI-IM in every fifth subframe, at offsets 0, 1 and 2, in symbols "
                "5 and 6, 9 and 10, and 12 and 13. In every subframe the symbol before the pilot symbols of its "
                "process has another length than 12 * N_RB, from 1 to 90 beats. Meant for elements sent back to back.")
    lengths = (1, 24, 56, 2, 40, 66, 6, 50, 12, 90, 56, 1)
    for index, length in enumerate(lengths):
        p = index % 3
        l0 = units.first_symbol(processes[p].registers["rs_config"])
        case.subframe(5 * (index // 3) + p, lengths={l0 - 1: length})
    case.variants = chip.timing_variants(reports=(10, 60))
    return case


def dead(name, cqi_offset):
    silent = Process(0, 9, 1, 0, 1, 1, 0, amplitude=0, noise=0, interference=(0, 0, 0, 0))
    case = Case(name, 83, 16, 1, cqi_offset, [silent, None, None, None],
                "One process on 16 subbands with every input sample 0 and CQI_OFFSET %d. Each rank-2 "
                "wideband sum falls below -32768 and saturates, so the report gives a rank-1 hypothesis "
                "and CQI 0." % cqi_offset)
    case.background = 0
    case.subframe(0)
    return case


def dead_channel():
    return dead("dead_channel", 1013)


def dead_channel_max():
    return dead("dead_channel_max", 1023)


def lost_occasion():
    case = Case("lost_occasion", 83, 6, 8, 176, [
        Process(1, 29, 0, 0, 0, 0, 0, amplitude=3000, noise=150, interference=(800, 1000, 700, 900)),
        None, None, None],
        "Symbol 10 of n 0 is a single beat, so the CSI-RS occasion there has no element in its second "
        "symbol and is dropped. ENABLE is cleared and set again in n 1, which drops the complete CSI-IM "
        "occasion of n 0. Both occasions of n 5 are taken and reported.")
    case.subframe(0, symbols=11, lengths={10: 1})
    case.subframe(1, symbols=1, writes=[(0, 1, 0x0010, 0), (0, 2, 0x0010, 1)])
    case.subframe(5, symbols=11)
    case.variants = chip.timing_variants(reports=(10, 60))
    return case


def reconfigure():
    case = Case("reconfigure", 89, 6, 8, 176, [
        Process(0, 17, 1, 0, 5, 1, 5, amplitude=3000, noise=150, interference=(900, 700, 1100, 800)),
        None, None, None],
        "The CSI-RS occasion of n 0 completes. In n 1 ENABLE is cleared, which drops it, RS_CONFIG and "
        "RS_ID are changed and ENABLE is set again. The CSI-IM occasion of n 5 waits for the CSI-RS "
        "occasion of n 10, taken with the new configuration.")
    case.subframe(0, symbols=7)
    case.change(0, rs_config=2, rs_id=321)
    case.subframe(1, symbols=1, writes=[(0, 1, 0x0010, 0), (0, 2, 0x0011, 2), (0, 3, 0x0012, 321),
                                        (0, 4, 0x0010, 1)])
    case.subframe(5, symbols=7)
    case.subframe(10, symbols=11)
    case.variants = chip.timing_variants(reports=(10, 60))
    return case


def geometry_lock():
    im = (800, 1200, 900, 700)
    case = Case("geometry_lock", 97, 6, 2, 176, [
        Process(0, 5, 1, 0, 5, 1, 0, delay=0, amplitude=3000, noise=150, interference=im),
        Process(0, 5, 1, 0, 5, 1, 0, delay=200, amplitude=3000, noise=150, interference=im),
        None, None],
        "Processes 0 and 1 share their occasions in n 0 and are disabled after its start beat. Both are "
        "ready at its end, process 0 is searched first, and a write of N_RB 8 at the start of n 1 is "
        "refused because both still hold their occasions. Both report 3 subbands.")
    case.subframe(0, symbols=7, writes=[(0, 1, 0x0010, 0), (0, 2, 0x0020, 0)])
    case.subframe(1, symbols=1, writes=[(0, 0, 0x0001, 8)])
    case.variants = chip.timing_variants(reports=(10, 60))
    return case


CASES = [small, im_after_rs, shared, preempt, stall, workload, window, short_symbols, dead_channel,
         dead_channel_max, lost_occasion, reconfigure, geometry_lock]


def main(names):
    for build in CASES:
        if names and build.__name__ not in names:
            continue
        case = build()
        result = case.write()
        reports = [sum(last for _, last in row) for row in result.reports]
        print("%-12s beats %6d  reports per process %s" % (case.name, len(case.beats), reports))


if __name__ == "__main__":
    main(sys.argv[1:])
