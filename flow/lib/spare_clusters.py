"""Spare-cluster centres that bring every register of a level within reach of a cluster."""
import argparse
import sys

import numpy


def read_plan(path):
    core, registers, keepouts = None, [], []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            values = [float(value) for value in fields[1:]]
            if fields[0] == "core":
                core = values
            elif fields[0] == "register":
                registers.append(values)
            elif fields[0] == "keepout":
                keepouts.append(values)
            else:
                sys.exit(f"spare_clusters: unknown line '{line.strip()}' in {path}")
    if core is None or not registers:
        sys.exit(f"spare_clusters: {path} gives no core or no register")
    return core, numpy.array(registers), keepouts


def inside(points, box):
    return (points[:, 0] >= box[0]) & (points[:, 0] <= box[2]) & (points[:, 1] >= box[1]) & (points[:, 1] <= box[3])


def grid(core, keepouts, step, margin):
    xs = numpy.arange(core[0] + margin, core[2] - margin + step / 2, step)
    ys = numpy.arange(core[1] + margin, core[3] - margin + step / 2, step)
    points = numpy.array([(x, y) for y in ys for x in xs])
    free = numpy.ones(len(points), dtype=bool)
    for box in keepouts:
        free &= ~inside(points, [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin])
    return points[free]


def distances(points, registers):
    return numpy.hypot(points[:, None, 0] - registers[None, :, 0], points[:, None, 1] - registers[None, :, 1])


# Each step takes the grid point that reaches the most registers not yet reached, so that clusters follow the
# register density.
def choose_centres(candidates, registers, radius):
    reach = distances(candidates, registers) <= radius
    unreached = numpy.ones(len(registers), dtype=bool)
    centres = []
    while unreached.any():
        gain = reach[:, unreached].sum(axis=1)
        best = int(gain.argmax())
        if gain[best] == 0:
            sys.exit(f"spare_clusters: {int(unreached.sum())} registers lie beyond {radius} um of every free point")
        centres.append(candidates[best])
        unreached &= ~reach[best]
    return numpy.array(centres)


# Each centre moves to the mean of the registers nearest it, where that keeps every one of them in reach.
def settle(centres, registers, radius, keepouts, margin):
    nearest = distances(centres, registers).argmin(axis=0)
    settled = centres.copy()
    for index in range(len(centres)):
        own = registers[nearest == index]
        if len(own) == 0:
            continue
        mean = own.mean(axis=0)
        blocked = any(inside(mean[None, :], [box[0] - margin, box[1] - margin, box[2] + margin,
                                             box[3] + margin])[0] for box in keepouts)
        if not blocked and numpy.hypot(*(own - mean).T).max() <= radius:
            settled[index] = mean
    return settled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan")
    parser.add_argument("output")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--step", type=float, default=10.0)
    parser.add_argument("--margin", type=float, default=15.0)
    arguments = parser.parse_args()

    core, registers, keepouts = read_plan(arguments.plan)
    candidates = grid(core, keepouts, arguments.step, arguments.margin)
    centres = choose_centres(candidates, registers, arguments.radius)
    centres = settle(centres, registers, arguments.radius, keepouts, arguments.margin)
    farthest = distances(centres, registers).min(axis=0).max()
    with open(arguments.output, "w") as output:
        for x, y in sorted(centres.tolist(), key=lambda point: (round(point[1] / 50), point[0])):
            output.write(f"{x:.2f} {y:.2f}\n")
    print(f"spare_clusters: {len(centres)} clusters for {len(registers)} registers, farthest {farthest:.1f} um")


if __name__ == "__main__":
    main()
