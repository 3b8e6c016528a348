import cmath
import random
import sys

from . import chip, scrambling, units

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append("%s: got %r, expected %r" % (name, got, expected))


def test_scrambling():
    check("c_init", scrambling.c_init(0, 0, 0), 8193)
    check("c_init wraps", scrambling.c_init(503, 19, 6), (1024 * (7 * 20 + 7) * 1007 + 1007) % (1 << 31))
    for init in (1, 8193, scrambling.c_init(77, 13, 4), (1 << 31) - 1):
        check("gold %d" % init, scrambling.gold_bits(init, 240), scrambling.gold_bits_direct(init, 240))

    # x1 alone for c_init = 0
    direct = scrambling.gold_bits_direct(0, 64)
    x1 = [1] + [0] * 30
    for i in range(1600 + 64):
        x1.append((x1[i + 3] + x1[i]) % 2)
    check("x1 only", direct, x1[1600:1664])

    # the 1600-step matrix against stepping
    state = scrambling.c_init(12, 3, 5)
    check("x2 matrix", scrambling.apply_matrix(scrambling.X2_MATRIX, state),
          scrambling.advance(state, 1600, scrambling.step_x2))

    # first resource block of a 6-block band uses m = 52
    bits = scrambling.gold_bits_direct(scrambling.c_init(5, 2, 5), 2 * 60)
    check("block bits", scrambling.block_bits(5, 6, 2, 5)[0], (bits[104], bits[105]))
    check("symbol bits", scrambling.symbol_bits(5, 6, 1, 5), scrambling.block_bits(5, 6, 2, 5))
    check("second slot", scrambling.symbol_bits(5, 6, 1, 12), scrambling.block_bits(5, 6, 3, 5))


def test_estimator():
    check("descramble 00", units.descramble(100, 50, 0, 0), (150, -50))
    check("descramble 11", units.descramble(100, 50, 1, 1), (-150, 50))
    check("descramble 10", units.descramble(100, 50, 1, 0), (-50, -150))
    check("round 7", units.round_estimate(7), 0)
    check("round 8", units.round_estimate(8), 1)
    check("round -8", units.round_estimate(-8), 0)
    check("round -9", units.round_estimate(-9), -1)
    check("round saturates", units.round_estimate(600000), 32767)
    check("round saturates low", units.round_estimate(-600000), -32768)
    check("ports", units.estimate_ports((40, -40), (8, 8)), ((3, -2), (2, -3)))
    check("half word", units.half_sum_word([(-1, 2), (3, -4)]),
          ((1 << 20) - 1) | (2 << 20) | (3 << 40) | (((1 << 20) - 4) << 60))


def test_covariance():
    terms = units.covariance_terms([(8, 0), (1, 0), (-1, 0), (0, 8)])
    check("diagonal", terms[("d", 0)], 1)
    check("off real floor", terms[("re", 1, 2)], -1)
    check("off imaginary", terms[("im", 0, 3)], (0 * 0 - 8 * 8) >> 6)


def test_former():
    check("reciprocal 128", units.reciprocal(128), 4095)
    check("reciprocal 255", units.reciprocal(255), 2056)
    check("reciprocal 192", units.reciprocal(192), 2730)
    check("normalize 0", units.normalize(0), (0, 128))
    check("normalize 1", units.normalize(1), (0, 128))
    check("normalize 255", units.normalize(255), (7, 255))
    check("normalize 256", units.normalize(256), (8, 128))
    check("normalize max", units.normalize(0xFFFFFFFF), (31, 255))
    check("normalize 3", units.normalize(3), (1, 192))

    # every port 256 on every antenna, noise 2^16: (65536 * 4095) >> 20 = 255 per antenna
    word = units.estimate_word([(256, 0)] * 4)
    cov_word0 = sum(units.put(1 << 16, 32 * a, 32) for a in range(4))
    gram = units.former([word] * 4, [word] * 4, cov_word0)
    check("former flat", gram, [(1020, 0)] * 36)

    # conjugate on the row port
    lo = units.estimate_word([(0, 256), (256, 0), (0, 0), (0, 0)])
    gram = units.former([lo] * 4, [0] * 4, cov_word0)
    check("former (0,1) floors", gram[1], (0, -1024))
    check("former (0,0)", gram[0], (1020, 0))

    # clamp24
    big = units.estimate_word([(32767, 32767)] * 4)
    gram = units.former([big] * 4, [big] * 4, 0)
    check("former clamp", gram[0], (8388607, 0))


def test_lane():
    check("w(0)", units.WEIGHTS[0], (2047, 0))
    check("w(4)", units.WEIGHTS[4], (1447, 1447))
    check("w(8)", units.WEIGHTS[8], (0, 2047))
    check("w(16)", units.WEIGHTS[16], (-2047, 0))
    check("w(31)", units.WEIGHTS[31], (2008, -399))
    for value, expected in ((0, 0), (-5, 0), (1, 0), (2, 16), (3, 24), (16, 64), (31, 79), (1000, 159), (2040, 175)):
        check("L(%d)" % value, units.log_metric(value), expected)

    # 256 on the diagonal: S = 8 * ((256 * 2047) >> 11) = 2040, L = 175
    identity = [(256, 0) if i == k else (0, 0) for i, k in units.ENTRIES]
    check("rank 1 identity", units.lane_metrics(identity, 5, 176), [-1, -1, -1, -1])
    check("rank 2 identity", units.lane_metrics(identity, 40, 176), [-34, -34, 0, 0])

    # cross block 0.5 on (0, 4): C = 128 * 2047 >> 11 = 127, P(0) = 2040 + 254
    cross = list(identity)
    cross[units.ENTRIES.index((0, 4))] = (128, 0)
    expected = [units.log_metric(2040 + 254) - 176, units.log_metric(2040) - 176,
                units.log_metric(2040 - 254) - 176, units.log_metric(2040) - 176]
    check("rank 1 cophase", units.lane_metrics(cross, 0, 176), expected)
    check("floor of negative product", units.beam_sums([(-1, 0)] + [(0, 0)] * 35, 0)[0], -1)


def test_selector():
    flat = [[7, 7, 7, 7] for _ in range(48)]
    check("tie", units.best_choice(flat), (0, 0, 7))
    metrics = [[0, 0, 0, 0] for _ in range(48)]
    metrics[40][1] = 9
    metrics[41][2] = 20
    check("rank 2 ignores n = 2", units.best_choice(metrics), (40, 1, 9))
    check("cqi 0", units.cqi(0, 1), 3)
    check("cqi top", units.cqi(121, 1), 15)
    check("cqi low", units.cqi(-37, 1), 0)
    check("cqi scaled", units.cqi(2 * 16 * 13, 32), 5)
    check("saturate sums high", units.accumulate([[32000] * 4] * 48, [[1000] * 4] * 48)[0][0], 32767)
    check("saturate sums low", units.accumulate([[-30870] * 4] * 48, [[-2058] * 4] * 48)[0][0], -32768)
    check("differential", [units.differential_code(s, 7) for s in (7, 8, 9, 12, 6, 0)], [0, 1, 2, 2, 3, 3])
    word0 = units.report_word0(3, 1, (37, 1, 2, 9, -5), 0x1234, 13)
    check("word 0", word0, 3 | 4 | 8 | (37 << 4) | (1 << 10) | (9 << 12) | (0x1234 << 16) | (0xFFFB << 32) | (13 << 48))
    word1 = units.report_word1([(0, 0, 9, 0), (0, 0, 10, 0), (0, 0, 3, 0)], 9)
    check("word 1", word1, 0 | (1 << 2) | (3 << 4))

    # no signal at the largest offsets: rank-2 sums of 16 subbands go below -32768
    silent = units.subband_metrics([(0, 0)] * 36, 1013)
    check("dead channel", units.select([silent] * 16)[0], (0, 0, 1, 0, -16208))


def test_pilot_path():
    # x = (a + jb) z on two blocks, so S0 + S1 = 8 z_even and h_even = z_even / 2
    even = (300, -200)
    odd = (-120, 60)
    pilots = []
    for half in range(2):
        sign = 1 - 2 * half
        z = (even[0] + sign * odd[0], even[1] + sign * odd[1])
        for rb in range(2):
            c0, c1 = (rb + half) % 2, rb
            a, b = 1 - 2 * c0, 1 - 2 * c1
            x = (a * z[0] - b * z[1], a * z[1] + b * z[0])
            pilots.append((half, rb, 1, c0, c1, [x, (0, 0), (0, 0), (0, 0)]))
    words = units.estimator_words(pilots, 2)
    check("estimate pair 1", units.channel_from_words([words[(0, a)][0] for a in range(4)],
                                                      [words[(0, a)][1] for a in range(4)])[0][2:4],
          [(150, -100), (-60, 30)])


def test_against_float():
    rng = random.Random(5)
    for trial in range(20):
        h = [[complex(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(8)] for _ in range(4)]
        noise = [rng.randint(1000, 3000000) for _ in range(4)]
        lo = [units.estimate_word([(int(v.real), int(v.imag)) for v in h[a][0:4]]) for a in range(4)]
        hi = [units.estimate_word([(int(v.real), int(v.imag)) for v in h[a][4:8]]) for a in range(4)]
        cov_word0 = sum(units.put(noise[a], 32 * a, 32) for a in range(4))
        gram = units.former(lo, hi, cov_word0)
        full = [[0j] * 8 for _ in range(8)]
        for (i, k), (re, im) in zip(units.ENTRIES, gram):
            exact = 256 * sum(h[a][i].conjugate() * h[a][k] / noise[a] for a in range(4))
            if abs(complex(re, im) - exact) > 0.01 * abs(exact) + 8 and max(abs(re), abs(im)) < (1 << 23) - 1:
                failures.append("gram (%d,%d): %r against %r" % (i, k, (re, im), exact))
            full[i][k] = complex(re, im)
            full[k][i] = complex(re, -im)
        for beam in (0, 3, 17, 30):
            s, c_re, c_im = units.beam_sums(gram, beam)
            v = [cmath.exp(2j * cmath.pi * beam * i / 32) for i in range(4)]
            for n in range(4):
                w = v + [(1j ** n) * x for x in v]
                exact = sum((w[i].conjugate() * full[i][k] * w[k]).real for i in range(8) for k in range(8))
                scale = sum(abs(full[i][k]) for i in range(8) for k in range(8))
                power = s + 2 * units.cophase_real(c_re, c_im, n)
                if abs(power - exact) > 0.001 * scale + 40:
                    failures.append("power beam %d n %d: %d against %.1f" % (beam, n, power, exact))


def test_registers():
    config = chip.default_config()
    chip.register_write(config, 0x0001, 16)
    chip.register_write(config, 0x0002, 1)
    check("num_sb", chip.num_sb(config), 16)
    for address, data in ((0x0002, 0), (0x0001, 17), (0x0013, 5), (0x0000, 1)):
        try:
            chip.register_write(config, address, data)
            failures.append("write 0x%04x = %d was not refused" % (address, data))
        except chip.RefusedWrite:
            pass
    chip.register_write(config, 0x0014, 9)
    try:
        chip.register_write(config, 0x0013, 0)
        failures.append("period below the offset was not refused")
    except chip.RefusedWrite:
        pass
    chip.register_write(config, 0x0010, 1)
    try:
        chip.register_write(config, 0x0004, 10)
        failures.append("CQI_OFFSET was not locked")
    except chip.RefusedWrite:
        pass
    chip.register_write(config, 0x0010, 0)
    for address, data in ((0x0001, 8), (0x0011, 2)):
        try:
            chip.register_write(config, address, data, held=(True, False, False, False))
            failures.append("write 0x%04x = %d was not locked by a held occasion" % (address, data))
        except chip.RefusedWrite:
            pass
    chip.register_write(config, 0x0021, 2, held=(True, False, False, False))
    check("occasion 5", units.occasion_falls(0, 2, 7, 3), True)
    check("occasion 20", units.occasion_falls(2, 13, 3, 5), True)
    check("occasion 80", units.occasion_falls(4, 73, 3, 7), True)
    check("occasion 80 miss", units.occasion_falls(4, 73, 3, 6), False)


def main():
    for test in (test_scrambling, test_estimator, test_pilot_path, test_covariance, test_former,
                 test_lane, test_against_float, test_selector, test_registers):
        test()
    for failure in failures:
        print("FAIL " + failure)
    print("selftest %s" % ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
