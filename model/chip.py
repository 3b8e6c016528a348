import heapq
import os
import sys

from . import units
from .scrambling import symbol_bits
from .units import wrap

ALL_ONES_CONFIG = 0xFFFFFFFF
ALL_ONES_BEAT = (1 << 160) - 1
ALL_ONES_REPORT = (1 << 72) - 1

GLOBAL_REGISTERS = {0x0001: "n_rb", 0x0002: "sb_size", 0x0004: "cqi_offset"}
PROCESS_REGISTERS = ["enable", "rs_config", "rs_id", "rs_period", "rs_offset",
                     "im_config", "im_period", "im_offset", "delay"]
PROCESS_MASKS = [0x1, 0x7, 0x1FF, 0x7, 0x7F, 0xF, 0x7, 0x7F, 0xFF]
PROCESS_LIMITS = [1, 4, 503, 4, None, 9, 4, None, 255]
APERIODIC = 0x0005


class RefusedWrite(Exception):
    pass


def default_config():
    process = dict(enable=0, rs_config=0, rs_id=0, rs_period=1, rs_offset=0,
                   im_config=0, im_period=1, im_offset=0, delay=4)
    return dict(n_rb=100, sb_size=8, cqi_offset=176,
                processes=[dict(process) for _ in range(4)])


def num_sb(config):
    return -(-config["n_rb"] // config["sb_size"])


def register_write(config, address, data, held=(False, False, False, False)):
    """Applies one ring write as the register bank does, or raises RefusedWrite.

    held[p] tells whether process p holds an occasion.
    """
    any_enabled = any(p["enable"] for p in config["processes"])
    if address in GLOBAL_REGISTERS:
        name = GLOBAL_REGISTERS[address]
        if any_enabled or any(held):
            raise RefusedWrite("global register locked while a process is enabled or holds an occasion")
        if name == "cqi_offset":
            config[name] = data & 0x3FF
            return
        value = data & (0x7F if name == "n_rb" else 0xF)
        trial = dict(config)
        trial[name] = value
        if name == "n_rb" and not 6 <= value <= 110:
            raise RefusedWrite("N_RB out of range")
        if name == "sb_size" and not 1 <= value <= 8:
            raise RefusedWrite("SB_SIZE out of range")
        if num_sb(trial) > 16:
            raise RefusedWrite("more than 16 subbands")
        config[name] = value
        return
    if address == APERIODIC:
        return
    if 0x0010 <= address < 0x0050 and (address & 0xF) < len(PROCESS_REGISTERS):
        process = config["processes"][(address >> 4) - 1]
        offset = address & 0xF
        name = PROCESS_REGISTERS[offset]
        value = data & PROCESS_MASKS[offset]
        if offset != 0 and (process["enable"] or held[(address >> 4) - 1]):
            raise RefusedWrite("process registers locked while enabled or holding an occasion")
        limit = PROCESS_LIMITS[offset]
        if name.endswith("offset"):
            limit = units.PERIODS[process[name.replace("offset", "period")]] - 1
        if value > limit:
            raise RefusedWrite("%s out of range" % name)
        if name.endswith("period") and process[name.replace("period", "offset")] >= units.PERIODS[value]:
            raise RefusedWrite("offset not below the new period")
        process[name] = value
        return
    raise RefusedWrite("read-only or unmapped address 0x%04x" % address)


def config_from_writes(writes):
    config = default_config()
    for address, data in writes:
        register_write(config, address, data)
    return config


# element stream

class Beat:
    __slots__ = ("data", "last", "user", "request", "request_process", "write", "write_code")

    def __init__(self, data, last=0, user=0, request=0, request_process=0, write=0, write_code=0):
        self.data = data
        self.last = last
        self.user = user
        self.request = request
        self.request_process = request_process
        self.write = write
        self.write_code = write_code

    def encode(self):
        return (self.data | (self.last << 128) | (self.user << 129)
                | (self.request << 144) | (self.request_process << 145)
                | (self.write << 147) | (self.write_code << 155))

    @classmethod
    def decode(cls, value):
        return cls(value & ((1 << 128) - 1), (value >> 128) & 1, (value >> 129) & 0x7FFF,
                   (value >> 144) & 1, (value >> 145) & 3, (value >> 147) & 0xFF, (value >> 155) & 3)


class Subframe:
    def __init__(self, index, start, count, subframe, sfn):
        self.index = index
        self.start = start
        self.count = count
        self.subframe = subframe
        self.sfn = sfn
        self.symbols = {}
        self.cut = None
        self.end = None


def parse_stream(beats):
    """Subframes as the extractor counts them.

    symbols[l] = (first beat, tlast beat). A symbol that the next subframe start
    cuts is kept as cut = (l, first beat, last beat), and end is that start beat.
    """
    subframes = []
    count = 0
    current = None
    symbol = 0
    first = 0
    for i, beat in enumerate(beats):
        if beat.user & 1:
            if current is not None:
                current.end = i
                if first < i and symbol < 14:
                    current.cut = (symbol, first, i - 1)
            count = (count + 1) & 0xFFFF
            current = Subframe(len(subframes), i, count, (beat.user >> 1) & 0xF, beat.user >> 5)
            subframes.append(current)
            symbol = 0
            first = i
        if current is None:
            continue
        if beat.last:
            if symbol < 14:
                current.symbols[symbol] = (first, i)
            symbol += 1
            first = i + 1
    return subframes


def symbol_span(subframe, symbol):
    """(first beat, last beat, beat that ends the symbol), None if it never began or never ends."""
    if symbol in subframe.symbols:
        first, last = subframe.symbols[symbol]
        return first, last, last
    if subframe.cut is not None and subframe.cut[0] == symbol:
        return subframe.cut[1], subframe.cut[2], subframe.end
    return None


def occasion_end(subframe, positions, n_rb, symbol):
    """("complete" or "drop", beat) for an occasion whose second symbol is symbol.

    An occasion completes at the end of its second symbol when the process has an
    element there, and is dropped otherwise. None while the symbol has not ended.
    """
    span = symbol_span(subframe, symbol)
    if span is None:
        if subframe.end is None:
            return None
        return "drop", subframe.end
    first, last, end = span
    for i in range(first, last + 1):
        k = i - first
        if k // 12 < n_rb and k % 12 in positions:
            return "complete", end
    return "drop", end


def occasion_beats(subframe, symbol):
    span = symbol_span(subframe, symbol)
    if span is None:
        return None
    return span[0], span[1]


def rs_pilots(beats, subframe, process, n_rb):
    l0 = units.first_symbol(process["rs_config"])
    positions = units.rs_positions(process["rs_config"])
    pilots = []
    for half in range(2):
        span = occasion_beats(subframe, l0 + half)
        if span is None:
            continue
        first, last = span
        bits = symbol_bits(process["rs_id"], n_rb, subframe.subframe, l0 + half)
        for i in range(first, last + 1):
            k = i - first
            rb = k // 12
            if rb >= n_rb or k % 12 not in positions:
                continue
            c0, c1 = bits[rb]
            pilots.append((half, rb, positions[k % 12], c0, c1,
                           units.unpack_element(beats[i].data)))
    return pilots


def im_elements(beats, subframe, process, n_rb):
    l0 = units.first_symbol(process["im_config"])
    positions = units.im_positions(process["im_config"])
    elements = []
    for half in range(2):
        span = occasion_beats(subframe, l0 + half)
        if span is None:
            continue
        first, last = span
        for i in range(first, last + 1):
            k = i - first
            if k // 12 < n_rb and k % 12 in positions:
                elements.append((half, k // 12, units.unpack_element(beats[i].data)))
    return elements


# arbiter and occasion scheduling

NOMINAL_TIMING = dict(beat_cycles=1.0, subband_cycles=320, search_tail=150,
                      complete_latency=20, request_cycles=300, report_cycles=20, start_latency=10)


def timing_variants(searches=((200, 80), (240, 100), (320, 150), (480, 300), (560, 800)),
                    beats=(1.0, 1.4), requests=(60, 900), reports=(10, 1500)):
    """Timings over which a case must give the same per-process searches."""
    variants = []
    for subband_cycles, search_tail in searches:
        for beat_cycles in beats:
            for request_cycles in requests:
                for report_cycles in reports:
                    variants.append(dict(beat_cycles=beat_cycles, subband_cycles=subband_cycles,
                                         search_tail=search_tail, complete_latency=40,
                                         request_cycles=request_cycles,
                                         report_cycles=report_cycles, start_latency=10))
    return variants


class Occasion:
    def __init__(self, process, kind, subframe, config):
        self.process = process
        self.kind = kind
        self.subframe = subframe
        self.settings = dict(config["processes"][process])
        self.n_rb = config["n_rb"]
        self.sb_size = config["sb_size"]
        self.fate = "held"

    def key(self):
        return (self.kind, self.subframe, self.fate)


class Search:
    def __init__(self, process, rs, im, count, aperiodic, geometry):
        self.process = process
        self.rs = rs
        self.im = im
        self.rs_subframe = rs.subframe
        self.im_subframe = im.subframe
        self.count = count
        self.aperiodic = aperiodic
        self.geometry = geometry

    def key(self):
        return (self.process, self.rs_subframe, self.im_subframe, self.count, self.aperiodic,
                num_sb(self.geometry))


class Schedule:
    def __init__(self):
        self.searches = [[] for _ in range(4)]
        self.occasions = [[] for _ in range(4)]
        self.overruns = [0] * 4
        self.codes = {}
        self.trace = []

    def key(self):
        return ([[s.key() for s in row] for row in self.searches],
                [[o.key() for o in row] for row in self.occasions],
                self.overruns, sorted(self.codes.items()))


def schedule(config, beats, subframes, timing=NOMINAL_TIMING, stream_writes=()):
    """Occasions taken and dropped, searches, aperiodic answers and the outcome of
    the writes made during the stream, for one timing.

    stream_writes[w - 1] is the (address, data) that a beat with write index w sends.
    """
    config = dict(config, processes=[dict(process) for process in config["processes"]])
    processes = config["processes"]
    beat_cycles = timing["beat_cycles"]
    request_cycles = timing["request_cycles"]
    out = Schedule()

    ring_beats = [i for i, beat in enumerate(beats) if beat.request or beat.write]
    beat_time = []
    delay = 0
    next_ring = 0
    for i in range(len(beats)):
        if next_ring < len(ring_beats) and ring_beats[next_ring] == i:
            delay += request_cycles * (beats[i].request + (beats[i].write != 0))
            next_ring += 1
        beat_time.append(i * beat_cycles + delay)

    events = []
    sequence = [0]

    def post(time, order, kind, payload=None):
        sequence[0] += 1
        heapq.heappush(events, (time, order, sequence[0], kind, payload))

    for i in ring_beats:
        if beats[i].request:
            post(beat_time[i] - request_cycles / 2, 1, "request", beats[i].request_process)
        if beats[i].write:
            post(beat_time[i] - request_cycles / 2, 1, "write", beats[i].write)
    for subframe in subframes:
        post(beat_time[subframe.start], 2, "start", subframe)

    state = ["collecting"] * 4
    held = [{"rs": None, "im": None} for _ in range(4)]
    done = [{"rs": False, "im": False} for _ in range(4)]
    flag = [False] * 4
    deadline = [0] * 4
    take_count = [0] * 4
    next_subband = [0] * 4
    geometry = [None] * 4
    core = {"current": None, "busy_until": 0.0, "decision_pending": False}
    other = {"rs": "im", "im": "rs"}

    def wake(time):
        if not core["decision_pending"]:
            core["decision_pending"] = True
            post(max(time + timing["start_latency"], core["busy_until"]), 4, "decide")

    def better(q, best):
        if flag[q] != flag[best]:
            return flag[q]
        difference = wrap(deadline[q] - deadline[best], 16)
        return difference < 0

    def choose(flagged_only):
        best = None
        for q in range(4):
            if state[q] not in ("ready", "suspended"):
                continue
            if flagged_only and not flag[q]:
                continue
            if best is None or better(q, best):
                best = q
        return best

    def drop(p, kind_name):
        held[p][kind_name].fate = "dropped"
        held[p][kind_name] = None
        done[p][kind_name] = False

    def settle(p):
        # a disabled process keeps no complete occasion without a partner
        if processes[p]["enable"]:
            return
        for kind_name in ("rs", "im"):
            if done[p][kind_name] and held[p][other[kind_name]] is None:
                drop(p, kind_name)

    while events:
        time, _, _, kind, payload = heapq.heappop(events)
        if kind == "release":
            p = payload
            state[p] = "collecting"
            for kind_name in ("rs", "im"):
                held[p][kind_name].fate = "searched"
            held[p] = {"rs": None, "im": None}
            done[p] = {"rs": False, "im": False}
            next_subband[p] = 0
        elif kind == "request":
            flag[payload] = True
            if core["current"] is not None or choose(False) is not None:
                wake(time)
        elif kind == "write":
            address, data = stream_writes[payload - 1]
            try:
                register_write(config, address, data,
                               [held[p]["rs"] is not None or held[p]["im"] is not None for p in range(4)])
                out.codes[payload] = 0
            except RefusedWrite:
                out.codes[payload] = 3
            if address == APERIODIC and data & 0x8000:
                flag[data & 3] = True
                if core["current"] is not None or choose(False) is not None:
                    wake(time)
            for p in range(4):
                settle(p)
        elif kind == "start":
            subframe = payload
            for p, process in enumerate(processes):
                if not process["enable"]:
                    continue
                for kind_name in ("rs", "im"):
                    falls = units.occasion_falls(process[kind_name + "_period"],
                                                 process[kind_name + "_offset"],
                                                 subframe.subframe, subframe.sfn)
                    if not falls:
                        continue
                    if held[p][kind_name] is not None:
                        out.overruns[p] = min(out.overruns[p] + 1, 0xFFFF)
                        continue
                    occasion = Occasion(p, kind_name, subframe.index, config)
                    out.occasions[p].append(occasion)
                    held[p][kind_name] = occasion
                    take_count[p] = subframe.count
                    code = process[kind_name + "_config"]
                    positions = units.rs_positions(code) if kind_name == "rs" else units.im_positions(code)
                    end = occasion_end(subframe, positions, config["n_rb"], units.first_symbol(code) + 1)
                    if end is None:
                        continue
                    if end[0] == "complete":
                        post(beat_time[end[1]] + timing["complete_latency"], 3, "complete", occasion)
                    else:
                        post(beat_time[end[1]], 1, "drop", occasion)
        elif kind == "drop":
            occasion = payload
            p = occasion.process
            if held[p][occasion.kind] is not occasion:
                continue
            drop(p, occasion.kind)
            settle(p)
        elif kind == "complete":
            occasion = payload
            p = occasion.process
            if held[p][occasion.kind] is not occasion:
                continue
            done[p][occasion.kind] = True
            if done[p]["rs"] and done[p]["im"] and state[p] == "collecting":
                state[p] = "ready"
                deadline[p] = (take_count[p] + processes[p]["delay"]) & 0xFFFF
                wake(time)
            settle(p)
        elif kind == "decide":
            core["decision_pending"] = False
            current = core["current"]
            chosen = None
            if current is not None:
                chosen = current
                if not flag[current]:
                    rival = choose(True)
                    if rival is not None:
                        state[current] = "suspended"
                        out.trace.append((time, "suspend", current))
                        chosen = rival
            else:
                chosen = choose(False)
            if chosen is None:
                continue
            p = chosen
            out.trace.append((time, "issue", p))
            state[p] = "searching"
            core["current"] = p
            subband = next_subband[p]
            if subband == 0:
                geometry[p] = dict(n_rb=config["n_rb"], sb_size=config["sb_size"],
                                   cqi_offset=config["cqi_offset"])
            next_subband[p] += 1
            finish = time + timing["subband_cycles"]
            core["busy_until"] = finish
            if subband == num_sb(geometry[p]) - 1:
                state[p] = "waiting"
                core["current"] = None
                post(finish + timing["search_tail"], 0, "result", p)
            wake(finish - timing["start_latency"])
        elif kind == "result":
            p = payload
            rs = held[p]["rs"]
            im = held[p]["im"]
            count = subframes[max(rs.subframe, im.subframe)].count
            out.searches[p].append(Search(p, rs, im, count, flag[p], geometry[p]))
            out.trace.append((time, "result", p))
            words = 2 if flag[p] else 1
            flag[p] = False
            state[p] = "reporting"
            post(time + words * timing["report_cycles"], 0, "release", p)
    return out


def robust_schedule(config, beats, subframes, variants, stream_writes=()):
    """Schedule at nominal timing and check that no timing variant differs."""
    nominal = schedule(config, beats, subframes, NOMINAL_TIMING, stream_writes)
    for variant in variants:
        if schedule(config, beats, subframes, variant, stream_writes).key() != nominal.key():
            raise ValueError("case depends on timing: %r" % (variant,))
    return nominal


# memories and datapath

def est_address(p, sb, a):
    return (p << 6) | (sb << 2) | a


def rpt_address(p, word):
    return (p << 6) | word


class Memories:
    def __init__(self):
        self.est_lo = {}
        self.est_hi = {}
        self.cov = {}
        self.rpt = {}
        self.history = []

    def write(self, memory, address, value):
        getattr(self, memory)[address] = value
        self.history.append((memory, address, value))

    def read(self, memory, address):
        if address not in memory:
            raise ValueError("read of a never-written word at 0x%02x" % address)
        return memory[address]


def write_estimates(memories, p, pilots, sb_size):
    sums = units.pilot_sums(pilots, sb_size)
    for (half, sb) in sorted(sums):
        pairs = sums[(half, sb)]
        for a in range(4):
            address = est_address(p, sb, a)
            if half == 0:
                memories.write("est_lo", address, units.half_sum_word([pairs[q][a] for q in (0, 1)]))
                memories.write("est_hi", address, units.half_sum_word([pairs[q][a] for q in (2, 3)]))
                continue
            ports = []
            for q in range(4):
                word = memories.read(memories.est_lo if q < 2 else memories.est_hi, address)
                first = (units.field(word, 40 * (q % 2), 20), units.field(word, 40 * (q % 2) + 20, 20))
                ports.extend(units.estimate_ports(first, pairs[q][a]))
            memories.write("est_lo", address, units.estimate_word(ports[0:4]))
            memories.write("est_hi", address, units.estimate_word(ports[4:8]))


def write_covariance(memories, p, elements, sb_size):
    for half in range(2):
        part = [(rb, samples) for h, rb, samples in elements if h == half]
        for (sb, w), word in sorted(units.covariance_words(part, sb_size).items()):
            address = est_address(p, sb, w)
            if half == 1:
                old = memories.read(memories.cov, address)
                word = sum(units.put(units.field(old, 32 * j, 32, False) + units.field(word, 32 * j, 32, False),
                                     32 * j, 32) for j in range(4))
            memories.write("cov", address, word)


def search_report(memories, config, search, gram_log=None):
    p = search.process
    sb_count = num_sb(config)
    per_subband = []
    for sb in range(sb_count):
        est_lo = [memories.read(memories.est_lo, est_address(p, sb, a)) for a in range(4)]
        est_hi = [memories.read(memories.est_hi, est_address(p, sb, a)) for a in range(4)]
        cov_word0 = memories.read(memories.cov, est_address(p, sb, 0))
        gram = units.former(est_lo, est_hi, cov_word0)
        if gram_log is not None:
            gram_log.append(gram)
        per_subband.append(units.subband_metrics(gram, config["cqi_offset"]))
    wideband, sums, subbands = units.select(per_subband)

    # the wideband sums also pass through their partial values, one per subband
    partial = None
    for sb, metrics in enumerate(per_subband[:-1]):
        partial = units.accumulate(partial, metrics)
        for h in range(units.HYPOTHESES):
            memories.history.append(("rpt", rpt_address(p, h), units.metric_word(partial[h])))
    for h in range(units.HYPOTHESES):
        memories.write("rpt", rpt_address(p, h), units.metric_word(sums[h]))
    for sb, (h, n, subband_cqi, value) in enumerate(subbands):
        memories.write("rpt", rpt_address(p, 48 + sb), units.subband_word(h, n, subband_cqi, value))
    word0 = units.report_word0(p, 0, wideband, search.count, sb_count)
    reports = [(word0, 1)]
    if search.aperiodic:
        word1 = units.report_word1(subbands, wideband[3])
        reports += [(word0 | (1 << 2), 0), (word1, 1)]
    return reports, wideband, subbands


class Result:
    def __init__(self):
        self.reports = [[] for _ in range(4)]
        self.searches = [[] for _ in range(4)]
        self.overruns = [0] * 4
        self.memories = Memories()
        self.details = [[] for _ in range(4)]


def run(config, beats, variants=(), stream_writes=()):
    """Report words of every process: reports[p] = [(word, tlast), ...]."""
    subframes = parse_stream(beats)
    plan = robust_schedule(config, beats, subframes, variants, stream_writes)
    result = Result()
    result.trace = plan.trace
    result.searches = plan.searches
    result.overruns = plan.overruns
    result.codes = plan.codes
    for p in range(4):
        # every occasion taken writes its sums as it arrives, and a search follows its later occasion
        steps = [((o.subframe, 0, 0), o) for o in plan.occasions[p]]
        steps += [((max(s.rs_subframe, s.im_subframe), 1, i), s) for i, s in enumerate(plan.searches[p])]
        for _, step in sorted(steps, key=lambda item: item[0]):
            if isinstance(step, Occasion):
                subframe = subframes[step.subframe]
                if step.kind == "rs":
                    write_estimates(result.memories, p, rs_pilots(beats, subframe, step.settings, step.n_rb),
                                    step.sb_size)
                else:
                    write_covariance(result.memories, p, im_elements(beats, subframe, step.settings, step.n_rb),
                                     step.sb_size)
                continue
            search_config = dict(config, **step.geometry)
            reports, wideband, subbands = search_report(result.memories, search_config, step)
            result.reports[p].extend(reports)
            result.details[p].append((step, wideband, subbands))
    return result


# case files

def read_hex(path, terminator, groups=1):
    """Values up to the terminator line, or a list of the first groups runs of them."""
    runs = [[]]
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            value = int(line, 16)
            if value == terminator:
                if len(runs) == groups:
                    break
                runs.append([])
                continue
            runs[-1].append(value)
    runs += [[] for _ in range(groups - len(runs))]
    return runs[0] if groups == 1 else runs


def load_case(folder):
    """Writes before the stream, the beats, and the writes made during the stream."""
    before, during = read_hex(os.path.join(folder, "config.hex"), ALL_ONES_CONFIG, 2)
    writes = [(value >> 16, value & 0xFFFF) for value in before]
    stream_writes = [(value >> 16, value & 0xFFFF) for value in during]
    beats = [Beat.decode(value) for value in read_hex(os.path.join(folder, "elements.hex"), ALL_ONES_BEAT)]
    return writes, beats, stream_writes


def expected_lines(result):
    lines = []
    for p in range(4):
        for word, last in result.reports[p]:
            lines.append(word | (last << 64) | (p << 65))
    return lines


def print_memories(result):
    for name in ("cov", "rpt"):
        memory = getattr(result.memories, name)
        digits = 32 if name == "cov" else 16
        for address in sorted(memory):
            print("%s %02x %0*x" % (name, address, digits, memory[address]))


def main(arguments):
    show_memories = "--memories" in arguments
    arguments = [a for a in arguments if a != "--memories"]
    if len(arguments) != 1:
        print("usage: python3 -m model.chip [--memories] tests/cases/<case>")
        return 2
    writes, beats, stream_writes = load_case(arguments[0])
    config = config_from_writes(writes)
    result = run(config, beats, stream_writes=stream_writes)
    for index in sorted(result.codes):
        address, data = stream_writes[index - 1]
        print("write %d  0x%04x = 0x%04x  code %d" % (index, address, data, result.codes[index]))
    for p in range(4):
        for search, wideband, subbands in result.details[p]:
            h, n, rank, wideband_cqi, value = wideband
            print("process %d  subframe count %d  rank %d  h %d  n %d  cqi %d  metric %d%s"
                  % (p, search.count, rank, h, n, wideband_cqi, value,
                     "  aperiodic" if search.aperiodic else ""))
    for line in expected_lines(result):
        print("%018x" % line)
    if show_memories:
        print_memories(result)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
