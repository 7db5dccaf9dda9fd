#!/usr/bin/env python3
"""Test of the per-layer search in flow/lib/correlate.py on made-up nets.

The search must find values wherever per-layer values exist that meet the target, and must say that none exist
where no per-layer value can follow the nets. Five sets of 2,000 nets:
- C is exactly a per-layer value times length: values exist for every net within 0.1 %.
- The same with one net 0.3 % over: no values put every net within 0.1 %, though values for all but one exist.
- C is a per-layer value times length, with up to 10 % of noise: values exist for 90 % within 20 %.
- A tenth of the nets carry a factor of 0.7 and a tenth 1.3: the most that any values put within 20 % is 1,795,
  so the search must find values for 1,795 and none for 1,796.
- A sixth carry 0.7 and a sixth 1.3: no values put 90 % within 20 %.
The search of the fourth set for 1,800 nets has at most 527 boxes open at once: allowed 527 it must end, and
allowed 526 it must stop undecided.
The count of any values that it returns is worked out again here.

Values above the search's range (reachable_above): in the fourth set every layer over 10 puts more nets outside
than may be, so nothing is left to search; where one layer is carried by only 100 nets, as many as 1,900 of
2,000 may leave out, that layer over 10 must leave the other nets to a search, which finds values where they are
exact and none for 1,796 where they carry the fourth set's factors; and with a range that ends at 0.1, below
every value that fits, none of the 63 sets of layers may be ruled out.
Exits 1 if an answer or a count is wrong."""

import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "lib"))
import correlate  # noqa: E402

LAYER_VALUES = numpy.array([0.156, 0.147, 0.172, 0.148, 0.164, 0.164])
NETS = 2000
BOXES = 3_000_000


def made_up_nets(seed, factors):
    generator = numpy.random.default_rng(seed)
    lengths = generator.exponential(40.0, size=(NETS, len(LAYER_VALUES))) * (generator.random((NETS, 6)) < 0.5)
    lengths[:, 0] += 5.0
    return lengths, (lengths @ LAYER_VALUES) * factors(generator)


def exact(generator):
    return numpy.ones(NETS)


def one_off(generator):
    factors = numpy.ones(NETS)
    factors[generator.integers(NETS)] = 1.003
    return factors


def noise(generator):
    return generator.uniform(0.9, 1.1, NETS)


def tenth(generator):
    return generator.choice([0.7, 1.0, 1.3], size=NETS, p=[0.1, 0.8, 0.1])


def sixth(generator):
    return generator.choice([0.7, 1.0, 1.3], size=NETS, p=[1 / 6, 2 / 3, 1 / 6])


def check_above():
    """Values above the search's range: ruled out by counts, decided on the other nets, or left open."""
    failures = 0
    lengths, references = made_up_nets(3, tenth)
    outside, cases = correlate.reachable_above(lengths, [0.0] * NETS, references, 20.0, fraction=(1796 - 0.5) / NETS)
    right = cases == [] and min(outside) > NETS - 1796
    failures += not right
    print(f"{'PASS' if right else 'FAIL'} a tenth at 0.7 and a tenth at 1.3, values over 10 for 1,796 nets: "
          f"counts {outside} against {NETS - 1796} that may be outside, {len(cases)} sets left to search (expected 0)")

    # The last layer carried by 100 nets only: over 10 it puts them outside, exactly the 100 that 1,900 of 2,000
    # may leave out, and the other 1,900 nets are exact, or carry the fourth set's factors.
    for factors, name, needed, expected in ((exact, "exact C", 1900, "reachable"),
                                            (tenth, "a tenth at 0.7 and a tenth at 1.3", 1796, "unreachable")):
        lengths, references = made_up_nets(4, factors)
        scale = references / (lengths @ LAYER_VALUES)
        lengths[100:, 5] = 0.0
        lengths[:100, 5] += 20.0
        references = (lengths @ LAYER_VALUES) * scale
        limit = 0.1 if factors is exact else 20.0
        outside, cases = correlate.reachable_above(lengths, [0.0] * NETS, references, limit,
                                                   fraction=(needed - 0.5) / NETS)
        found = [(chosen, verdict) for chosen, verdict, _ in cases]
        right = found == [((5,), expected)]
        failures += not right
        print(f"{'PASS' if right else 'FAIL'} {name} with the last layer on 100 nets, values over 10 for {needed} nets "
              f"within {limit:g} %: counts {outside}, sets {found} (expected the last layer alone, {expected})")

    # A range that stops below every value that fits: nothing is ruled out above it.
    lengths, references = made_up_nets(4, exact)
    outside, cases = correlate.reachable_above(lengths, [0.0] * NETS, references, 20.0, fraction=(1800 - 0.5) / NETS,
                                               top=0.1)
    right = len(cases) == 63 and all(verdict == "not ruled out" for _, verdict, _ in cases)
    failures += not right
    print(f"{'PASS' if right else 'FAIL'} exact C, values over 0.1 for 1,800 nets within 20 %: counts {outside}, "
          f"{len(cases)} sets, {sum(verdict == 'not ruled out' for _, verdict, _ in cases)} not ruled out "
          "(expected 63 and 63)")
    return failures


def main():
    failures = 0
    cases = (
        (4, "exact per-layer C", exact, 0.1, 2000, BOXES, "reachable"),
        (4, "exact per-layer C but one net 0.3 % over", one_off, 0.1, 2000, BOXES, "unreachable"),
        (1, "per-layer C with up to 10 % noise", noise, 20.0, 1800, BOXES, "reachable"),
        (3, "a tenth of the nets at 0.7 and a tenth at 1.3", tenth, 20.0, 1795, BOXES, "reachable"),
        (3, "a tenth of the nets at 0.7 and a tenth at 1.3", tenth, 20.0, 1796, BOXES, "unreachable"),
        (2, "a sixth of the nets at 0.7 and a sixth at 1.3", sixth, 20.0, 1800, BOXES, "unreachable"),
        (3, "a tenth of the nets at 0.7 and a tenth at 1.3, 527 boxes open at most", tenth, 20.0, 1800, 527,
         "unreachable"),
        (3, "a tenth of the nets at 0.7 and a tenth at 1.3, 526 boxes open at most", tenth, 20.0, 1800, 526,
         "undecided"),
    )
    for seed, name, factors, limit, needed, boxes_open, expected in cases:
        lengths, references = made_up_nets(seed, factors)
        (answer, values, count), boxes = correlate.reachable_tail(
            lengths, [0.0] * NETS, references, limit, fraction=(needed - 0.5) / NETS, max_boxes=boxes_open)
        estimates = lengths @ numpy.asarray(values)
        within = int((numpy.abs(estimates - references) <= limit / 100 * references).sum())
        right = answer == expected and within == count and (answer != "reachable" or within >= needed)
        failures += not right
        print(f"{'PASS' if right else 'FAIL'} {name}, {needed} needed within {limit:g} %: {answer} (expected "
              f"{expected}), best values seen put {count} within it ({within} recounted), {boxes} boxes")
    failures += check_above()
    print("CORRELATION SEARCH TEST " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
