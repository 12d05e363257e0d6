"""Accuracy of the fixed-point fit against the double fit over random tracks."""

import argparse
import multiprocessing
import random
import time

from . import cases, engine, kalman

PARAMETERS = ("curv", "phi0", "tanl", "z0")
STUB_COUNTS = range(4, cases.LAYERS + 1)
CONFIG_SETS = ("reset", "random")
CHUNK = 10000

# a four-stub track that the reset configuration rejects
EXAMPLE_SEED = {"curv": 10175, "phi0": 3849, "tanl": 893, "z0": -351}
EXAMPLE_STUBS = [(4, 8212, -101655, 976), (5, 9720, -131778, 1505),
                 (6, 11810, -173296, 1922), (7, 13815, -213112, 2203)]


def random_config(rng):
    """Every word log-uniform within a factor of two of its reset value, clamped to 16 bits."""
    words = [max(1, min(0xFFFF, round(reset * 2.0 ** rng.uniform(-1.0, 1.0)))) for reset in engine.CFG_RESET]
    return engine.Config(words=words).cfg


def measure(task):
    """Fit one chunk of tracks and return (tried, rejected, rejected on chi-square only, worst per parameter)."""
    base_seed, config_set, stub_count, chunk, count, layer_choice, pt_min = task
    rng = random.Random("%d %s %d %d" % (base_seed, config_set, stub_count, chunk))
    reset = engine.Config().cfg
    rejected = 0
    chi_only = 0
    worst = dict.fromkeys(PARAMETERS, 0.0)
    for _ in range(count):

        # track, stubs and seed
        particle = cases.random_particle(rng, pt_min)
        if layer_choice == "outermost":
            layers = range(cases.LAYERS - stub_count, cases.LAYERS)
        else:
            layers = sorted(rng.sample(range(cases.LAYERS), stub_count))
        stubs = [(layer,) + cases.quantize(*particle.crossing(layer, rng)) for layer in layers]
        seed = particle.seed(rng)
        cfg = reset if config_set == "reset" else random_config(rng)

        # fixed-point against double fit
        report = kalman.accuracy(seed, stubs, cfg)
        errors = {name: abs(report[name]["lsb"]) for name in PARAMETERS}
        for name in PARAMETERS:
            worst[name] = max(worst[name], errors[name])
        if not report["accepted"]:
            rejected += 1
            if max(errors.values()) <= kalman.ACCURACY_LSB:
                chi_only += 1
    return count, rejected, chi_only, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tracks", type=int, default=1000000, help="tracks per stub count and configuration set")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--layers", choices=("random", "outermost"), default="random",
                        help="random: sorted sample of the layers, as the jet events of the cases draw them")
    parser.add_argument("--pt-min", type=float, default=4.0, help="lowest pT of random_particle, GeV")
    arguments = parser.parse_args()
    if arguments.tracks < 1:
        parser.error("--tracks must be at least 1")
    start = time.time()

    # known failing track
    example = kalman.accuracy(EXAMPLE_SEED, EXAMPLE_STUBS, engine.Config().cfg)
    print("example track at reset: curv %.2f, phi0 %.2f, tanl %.2f, z0 %.2f LSB, %s"
          % tuple([example[name]["lsb"] for name in PARAMETERS] + ["accepted" if example["accepted"] else "rejected"]))

    # random tracks
    tasks = []
    for config_set in CONFIG_SETS:
        for stub_count in STUB_COUNTS:
            for chunk, first in enumerate(range(0, arguments.tracks, CHUNK)):
                count = min(CHUNK, arguments.tracks - first)
                tasks.append((arguments.seed, config_set, stub_count, chunk, count, arguments.layers, arguments.pt_min))
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(measure, tasks)

    # table
    print("layers %s, pT from %.1f GeV, seed %d" % (arguments.layers, arguments.pt_min, arguments.seed))
    print("%-7s %5s %9s %8s %9s %10s %6s %6s %6s %6s %9s"
          % ("config", "stubs", "tracks", "rejected", "rate", "1 in", "curv", "phi0", "tanl", "z0", "chi only"))
    rows = {}
    for task, result in zip(tasks, results):
        row = rows.setdefault(task[1:3], [0, 0, 0, dict.fromkeys(PARAMETERS, 0.0)])
        for index in range(3):
            row[index] += result[index]
        for name in PARAMETERS:
            row[3][name] = max(row[3][name], result[3][name])
    for (config_set, stub_count), (tried, rejected, chi_only, worst) in rows.items():
        one_in = "%10.0f" % (tried / rejected) if rejected else "%10s" % "-"
        print("%-7s %5d %9d %8d %9.2e %s %6.2f %6.2f %6.2f %6.2f %9d"
              % (config_set, stub_count, tried, rejected, rejected / tried, one_in,
                 worst["curv"], worst["phi0"], worst["tanl"], worst["z0"], chi_only))
    print("run time %.0f s on %d jobs" % (time.time() - start, arguments.jobs))


if __name__ == "__main__":
    main()
