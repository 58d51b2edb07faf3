import argparse
import sys

from .sim import run_file


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m rttmodel.run")
    parser.add_argument("stimulus")
    parser.add_argument("-o", "--output")
    parser.add_argument("--log", help="one line per engine operation")
    parser.add_argument("--descriptors", help="every descriptor a port offers, in order")
    parser.add_argument("--results", help="every result message, in order")
    options = parser.parse_args(arguments)
    simulation = run_file(options.stimulus, log=bool(options.log),
                          descriptors=bool(options.descriptors),
                          results=bool(options.results))
    lines = simulation.expect_lines()
    if options.output:
        write(options.output, lines)
    else:
        sys.stdout.write("\n".join(lines) + "\n")
    if options.log:
        write(options.log, simulation.log)
    if options.descriptors:
        write(options.descriptors, simulation.descriptors)
    if options.results:
        write(options.results, simulation.results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
