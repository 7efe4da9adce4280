import pathlib
import random
import struct
import sys

import numpy
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import fp32
import gen_cases
import spe_model

ONE = 0x3F800000
TWO = 0x40000000
HALF = 0x3F000000
MINIMUM_NORMAL = 0x00800000
MAXIMUM_FINITE = 0x7F7FFFFF
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
NAN = 0x7FC00000


@pytest.mark.parametrize("a, b, result", [
    (ONE, ONE, TWO),
    (0x3DCCCCCD, 0x3E4CCCCD, 0x3E99999A),
    (ONE, 0xBF800000, POSITIVE_ZERO),
    (0xBF800000, ONE, POSITIVE_ZERO),
    (NEGATIVE_ZERO, NEGATIVE_ZERO, NEGATIVE_ZERO),
    (POSITIVE_ZERO, NEGATIVE_ZERO, POSITIVE_ZERO),
    (NEGATIVE_ZERO, POSITIVE_ZERO, POSITIVE_ZERO),
    (POSITIVE_ZERO, POSITIVE_ZERO, POSITIVE_ZERO),
    (NEGATIVE_ZERO, 0x40400000, 0x40400000),
    (POSITIVE_INFINITY, NEGATIVE_INFINITY, NAN),
    (NEGATIVE_INFINITY, POSITIVE_INFINITY, NAN),
    (POSITIVE_INFINITY, POSITIVE_INFINITY, POSITIVE_INFINITY),
    (NEGATIVE_INFINITY, MAXIMUM_FINITE, NEGATIVE_INFINITY),
    (0x7F800001, ONE, NAN),
    (ONE, 0xFFFFFFFF, NAN),
    (0x7FC00000, POSITIVE_INFINITY, NAN),
])
def test_add_values(a, b, result):
    assert fp32.add(a, b) == result


# rounding: 1 + 2**-24 is a tie to even (down), 1 + 3 * 2**-24 a tie to even (up)
@pytest.mark.parametrize("a, b, result", [
    (ONE, 0x33800000, ONE),
    (0x3F800001, 0x33800000, 0x3F800002),
    (ONE, 0x33800001, 0x3F800001),
    (ONE, 0xB3800000, 0x3F7FFFFF),
])
def test_add_rounding(a, b, result):
    assert fp32.add(a, b) == result


# overflow: the largest finite value plus half its ulp is a tie that rounds up to 2**128
@pytest.mark.parametrize("a, b, result", [
    (MAXIMUM_FINITE, MAXIMUM_FINITE, POSITIVE_INFINITY),
    (MAXIMUM_FINITE, 0x73000000, POSITIVE_INFINITY),
    (MAXIMUM_FINITE, 0x72FFFFFF, MAXIMUM_FINITE),
    (0xFF7FFFFF, 0xF3000000, NEGATIVE_INFINITY),
])
def test_add_overflow(a, b, result):
    assert fp32.add(a, b) == result


# underflow: differences below 2**-126 flush to zero with the sign of the exact result
@pytest.mark.parametrize("a, b, result", [
    (0x01000000, 0x80800000, MINIMUM_NORMAL),
    (0x00800001, 0x80800000, POSITIVE_ZERO),
    (0x80800001, MINIMUM_NORMAL, NEGATIVE_ZERO),
    (0x00C00000, 0x80800001, POSITIVE_ZERO),
    (0x00800002, 0x80800000, POSITIVE_ZERO),
])
def test_add_underflow(a, b, result):
    assert fp32.add(a, b) == result


# subnormal operands are taken as zero of their own sign
@pytest.mark.parametrize("a, b, result", [
    (0x007FFFFF, MINIMUM_NORMAL, MINIMUM_NORMAL),
    (0x00000001, NEGATIVE_ZERO, POSITIVE_ZERO),
    (0x80000001, NEGATIVE_ZERO, NEGATIVE_ZERO),
    (0x80400000, 0x807FFFFF, NEGATIVE_ZERO),
    (0x00400000, ONE, ONE),
])
def test_add_flushes_subnormal_operands(a, b, result):
    assert fp32.add(a, b) == result


@pytest.mark.parametrize("a, b, result", [
    (TWO, 0x40400000, 0x40C00000),
    (0x3DCCCCCD, 0x41200000, ONE),
    (POSITIVE_ZERO, POSITIVE_INFINITY, NAN),
    (NEGATIVE_INFINITY, NEGATIVE_ZERO, NAN),
    (0x00000001, POSITIVE_INFINITY, NAN),
    (NEGATIVE_INFINITY, TWO, NEGATIVE_INFINITY),
    (NEGATIVE_INFINITY, NEGATIVE_INFINITY, POSITIVE_INFINITY),
    (NEGATIVE_ZERO, TWO, NEGATIVE_ZERO),
    (NEGATIVE_ZERO, 0xC0000000, POSITIVE_ZERO),
    (0x7FA00000, ONE, NAN),
    (ONE, 0xFF800001, NAN),
    (MAXIMUM_FINITE, TWO, POSITIVE_INFINITY),
    (MAXIMUM_FINITE, 0xC0000000, NEGATIVE_INFINITY),
    (MINIMUM_NORMAL, ONE, MINIMUM_NORMAL),
    (MINIMUM_NORMAL, HALF, POSITIVE_ZERO),
    (0x80800000, HALF, NEGATIVE_ZERO),
    (0x00000001, 0x7F000000, POSITIVE_ZERO),
    (0x807FFFFF, 0x7F000000, NEGATIVE_ZERO),
])
def test_mul_values(a, b, result):
    assert fp32.mul(a, b) == result


# (1 - 2**-23) * (1 + 2**-23) * 2**-126 = (1 - 2**-46) * 2**-126 is tiny before rounding
# and rounds to 2**-126, so it stays the minimum normal
def test_mul_rounds_up_to_minimum_normal():
    assert fp32.mul(0x3F7FFFFE, 0x00800001) == MINIMUM_NORMAL
    assert fp32.mul(0xBF7FFFFE, 0x00800001) == 0x80800000


# (1 - 2**-24) * 2**-126 is exact at 24 bits and below 2**-126
def test_mul_tiny_after_rounding_flushes():
    assert fp32.mul(0x3F7FFFFF, MINIMUM_NORMAL) == POSITIVE_ZERO
    assert fp32.mul(0x3F7FFFFF, 0x80800000) == NEGATIVE_ZERO


# (1 + 2**-23) * (2 - 2**-22) * 2**127 = 2**128 - 2**82 rounds up to 2**128
def test_mul_rounds_up_to_overflow():
    assert fp32.mul(0x3F800001, 0x7F7FFFFE) == POSITIVE_INFINITY
    assert fp32.mul(0xBF800001, 0x7F7FFFFE) == NEGATIVE_INFINITY
    assert fp32.mul(ONE, MAXIMUM_FINITE) == MAXIMUM_FINITE


def test_stencil_order():
    three = 0x40400000
    result = fp32.stencil(TWO, ONE, ONE, ONE, ONE, ONE, ONE, HALF, three)
    assert result == 0x41980000

    # 2**24 + 1 + 1 is 2**24 in the written order, not 2**24 + 2
    big = 0x4B800000
    result = fp32.stencil(POSITIVE_ZERO, big, ONE, ONE, POSITIVE_ZERO, POSITIVE_ZERO, POSITIVE_ZERO, ONE, ONE)
    assert result == big


def as_float(bits):
    return numpy.array(bits, dtype=numpy.uint32).view(numpy.float32)


def ordinary(bits):
    exponent = (bits >> 23) & 0xFF
    return (exponent >= 2 and exponent <= 254) or (bits & 0x7FFFFFFF) == 0


def random_normal_pairs(seed, count):
    generator = random.Random(seed)
    pairs = []
    for _ in range(count):
        a = generator.getrandbits(31) | (generator.getrandbits(1) << 31)
        if generator.getrandbits(1):
            b = a ^ generator.getrandbits(generator.randint(1, 30))
        else:
            b = generator.getrandbits(32)
        b ^= generator.getrandbits(1) << 31
        if 1 <= (a >> 23) & 0xFF <= 254 and 1 <= (b >> 23) & 0xFF <= 254:
            pairs.append((a, b))
    return pairs


# the results near 2**-126 are left out, since IEEE arithmetic rounds there at subnormal precision
@pytest.mark.parametrize("operation, reference", [
    (fp32.add, numpy.add),
    (fp32.mul, numpy.multiply),
])
def test_against_numpy(operation, reference):
    pairs = random_normal_pairs(7, 100000)
    left = as_float([a for a, _ in pairs])
    right = as_float([b for _, b in pairs])
    with numpy.errstate(all="ignore"):
        expected = reference(left, right).view(numpy.uint32)
    compared = 0
    for (a, b), result in zip(pairs, expected.tolist()):
        if not ordinary(result):
            continue
        assert operation(a, b) == result, f"{a:08x} {b:08x}"
        compared += 1
    assert compared > 50000


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def points_of(beats):
    return spe_model.column_points(beats)


def loaded_element(column, c0=0, c1=ONE, bound_lo=0, bound_hi=0, coef_len=1):
    element = spe_model.Element()
    element.write_register(spe_model.BOUND_LO, bound_lo)
    element.write_register(spe_model.BOUND_HI, bound_hi)
    element.write_register(spe_model.COEF_LEN, coef_len)
    for entry in range(spe_model.TABLE_ENTRIES):
        element.write_register(spe_model.COEFFICIENT_TABLE + 2 * entry, c0)
        element.write_register(spe_model.COEFFICIENT_TABLE + 2 * entry + 1, c1)
    for beat in spe_model.column_beats(column):
        element.push_halo("xm", beat)
    element.write_register(spe_model.COMMAND, spe_model.LOAD)
    return element


def push_sweep(element, halos=None):
    for link in spe_model.LINKS:
        points = halos[link] if halos and link in halos else [0] * spe_model.POINTS
        for beat in spe_model.column_beats(points):
            element.push_halo(link, beat)


def run(element, sweeps):
    element.write_register(spe_model.SWEEPS, sweeps)
    element.write_register(spe_model.COMMAND, spe_model.RUN)


def test_beat_layout():
    points = list(range(0x11, 0x19))
    beat = spe_model.points_beat(points)
    assert beat & 0xFFFFFFFF == 0x11
    assert beat >> 224 == 0x18
    assert spe_model.beat_points(beat) == points


# c0 = 0 and c1 = 1 with zero halos leave zm + zp, which shows the carries between beats and the bounds
def test_z_neighbours_and_bounds():
    column = [bits(z + 1) for z in range(spe_model.POINTS)]
    element = loaded_element(column, bound_lo=bits(1000), bound_hi=bits(5000))
    push_sweep(element)
    run(element, 1)
    result = points_of(element.output)
    assert result[0] == bits(1000 + 2)
    assert result[7] == bits(7 + 9)
    assert result[8] == bits(8 + 10)
    assert result[2047] == bits(2047 + 5000)
    for z in range(1, spe_model.POINTS - 1):
        assert result[z] == bits(2 * z + 2)


@pytest.mark.parametrize("link", spe_model.LINKS)
def test_halo_link_points(link):
    element = loaded_element([0] * spe_model.POINTS)
    push_sweep(element, {link: [bits(z) for z in range(spe_model.POINTS)]})
    run(element, 1)
    assert points_of(element.output) == [bits(z) for z in range(spe_model.POINTS)]


def test_halo_beats_taken_in_order_per_sweep():
    element = loaded_element([0] * spe_model.POINTS)
    push_sweep(element, {"yp": [bits(1)] * spe_model.POINTS})
    push_sweep(element, {"yp": [bits(2)] * spe_model.POINTS})
    run(element, 2)
    assert points_of(element.output[:256]) == [ONE] * spe_model.POINTS
    assert points_of(element.output[256:]) == [bits(3)] + [bits(4)] * 2046 + [bits(3)]


# with c1 = 0 each sweep multiplies by c0 of its entry, so the output shows the index sequence
def test_coefficient_index_and_sweep_number():
    element = loaded_element([ONE] * spe_model.POINTS, c1=POSITIVE_ZERO, coef_len=3)
    for entry in range(spe_model.TABLE_ENTRIES):
        element.write_register(spe_model.COEFFICIENT_TABLE + 2 * entry, bits(2.0 ** entry))
    assert element.read_register(spe_model.STATUS) == 0x00010000

    for _ in range(5):
        push_sweep(element)
    run(element, 2)
    assert element.read_register(spe_model.STATUS) == 3 << 16
    run(element, 3)
    assert element.read_register(spe_model.STATUS) == 6 << 16
    firsts = [points_of(element.output[256 * s:256 * (s + 1)])[0] for s in range(5)]
    assert firsts == [bits(1), bits(2), bits(8), bits(8), bits(16)]

    # the index steps at the next sweep's start, so a shorter table takes effect there
    element.write_register(spe_model.COEF_LEN, 1)
    push_sweep(element)
    push_sweep(element)
    run(element, 2)
    assert points_of(element.output[-512:-256])[0] == bits(16)
    assert points_of(element.output[-256:])[0] == bits(16)

    # only bits 4:0 are decoded, and a field outside 1 to 16 is ignored
    element.write_register(spe_model.COEF_LEN, 0x3F)
    assert element.read_register(spe_model.COEF_LEN) == 1
    element.write_register(spe_model.COEF_LEN, 0x22)
    assert element.read_register(spe_model.COEF_LEN) == 2
    element.write_register(spe_model.COEF_LEN, 1)

    # LOAD restarts the sweep number and the index
    for beat in spe_model.column_beats([ONE] * spe_model.POINTS):
        element.push_halo("xm", beat)
    element.write_register(spe_model.COEF_LEN, 3)
    element.write_register(spe_model.COMMAND, spe_model.LOAD)
    assert element.read_register(spe_model.STATUS) == 0x00010000
    push_sweep(element)
    run(element, 1)
    assert points_of(element.output[-256:])[0] == bits(1)


def test_run_split_equals_one_run():
    case = gen_cases.relaxed_case("split", 11, 3, 3)
    whole = case.expected()
    element = spe_model.Element()
    case.configure(element)
    for beat in spe_model.column_beats(case.column):
        element.push_halo("xm", beat)
    element.write_register(spe_model.COMMAND, spe_model.LOAD)
    for halo in case.halos:
        push_sweep(element, halo)
    run(element, 1)
    run(element, 2)
    assert element.output == whole


def test_send_reads_the_last_written_plane():
    column = [bits(z) for z in range(spe_model.POINTS)]
    element = loaded_element(column, c0=ONE, c1=POSITIVE_ZERO)
    element.write_register(spe_model.COMMAND, spe_model.SEND)
    assert points_of(element.output) == column

    element.write_register(spe_model.COEFFICIENT_TABLE, TWO)
    push_sweep(element)
    run(element, 1)
    element.output.clear()
    element.write_register(spe_model.COMMAND, spe_model.SEND)
    assert points_of(element.output) == [bits(2 * z) for z in range(spe_model.POINTS)]


def test_discard_takes_one_sweep_of_every_link():
    element = loaded_element([ONE] * spe_model.POINTS)
    push_sweep(element, {link: [bits(9)] * spe_model.POINTS for link in spe_model.LINKS})
    push_sweep(element)
    element.write_register(spe_model.COMMAND, spe_model.DISCARD)
    run(element, 1)
    assert points_of(element.output) == [ONE] + [bits(2)] * 2046 + [ONE]


def test_registers():
    element = spe_model.Element()
    assert element.read_register(spe_model.COEF_LEN) == 1
    for value in (0, 17, 0x1F):
        element.write_register(spe_model.COEF_LEN, value)
        assert element.read_register(spe_model.COEF_LEN) == 1
    element.write_register(spe_model.COEF_LEN, 16)
    assert element.read_register(spe_model.COEF_LEN) == 16
    element.write_register(spe_model.SWEEPS, 0x12345)
    assert element.read_register(spe_model.SWEEPS) == 0x2345
    element.write_register(0x5F, 0xDEADBEEF)
    assert element.read_register(0x5F) == 0xDEADBEEF
    element.write_register(spe_model.STATUS, 0xFFFFFFFF)
    assert element.read_register(spe_model.STATUS) == 0x00010000
    assert element.read_register(spe_model.COMMAND) == 0
    assert element.read_register(0x06) == 0
    assert element.read_register(0x60) == 0

    element.reset_core()
    assert element.read_register(spe_model.COEF_LEN) == 1
    assert element.read_register(0x5F) == 0


def test_reset_drops_waiting_beats_and_keeps_planes():
    column = [bits(z) for z in range(spe_model.POINTS)]
    element = loaded_element(column, c0=ONE, c1=POSITIVE_ZERO)
    push_sweep(element)
    element.reset_core()
    with pytest.raises(spe_model.ModelError):
        run(element, 1)
    element.write_register(spe_model.COMMAND, spe_model.SEND)
    assert points_of(element.output) == column


def test_sweeps_zero_finishes_at_once():
    element = loaded_element([ONE] * spe_model.POINTS)
    run(element, 0)
    assert element.output == []
    assert element.read_register(spe_model.STATUS) == 0x00010000


def test_case_files_are_current():
    assert gen_cases.check(list(gen_cases.GROUPS)) == 0
