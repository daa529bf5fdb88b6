#!/usr/bin/env python3
"""Sites of the spare clusters, planned from where the logic lies."""

import argparse
import sys

import numpy as np

BIN_UM = 10.0
# A site keeps this far from the core's edge, from macros and halos, and
# from the edges of fences, so that its packed cluster starts wholly inside
# or wholly outside a fence.
KEEP_UM = 12.0
NEAR_UM = 60.0
LATTICE_OFFSETS = 4


def read_logic(path):
    core, cells, keepouts, fences, gaps = None, [], [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["core"] and len(words) == 5:
                core = [float(word) for word in words[1:]]
            elif words[:1] == ["cell"] and len(words) == 4:
                cells.append([float(word) for word in words[1:]])
            elif words[:1] == ["keepout"] and len(words) == 5:
                keepouts.append([float(word) for word in words[1:]])
            elif words[:1] == ["fence"] and len(words) == 5:
                fences.append([float(word) for word in words[1:]])
            elif words[:1] == ["gap"] and len(words) == 4:
                gaps.append([float(word) for word in words[1:]])
            else:
                sys.exit(f"spares_plan: {path}:{number}: unreadable line")
    if core is None or not cells or not gaps:
        sys.exit(f"spares_plan: {path} has no core, no cells or no gaps")
    return core, np.array(cells), keepouts, fences, gaps


def convolve(grid, kernel):
    """Same-size 2-D convolution by FFT, rounded to whole counts."""
    rows = grid.shape[0] + kernel.shape[0]
    columns = grid.shape[1] + kernel.shape[1]
    product = np.fft.rfft2(grid, (rows, columns)) * np.fft.rfft2(kernel, (rows, columns))
    full = np.fft.irfft2(product, (rows, columns))
    top, left = kernel.shape[0] // 2, kernel.shape[1] // 2
    return np.rint(full[top:top + grid.shape[0], left:left + grid.shape[1]])


class Grid:
    """Logic area in square bins over the core, and the bins a site may use.

    A site must lie in a bin with logic, clear of the keep-outs, and where a
    row has a free stretch for the flop.
    """

    def __init__(self, core, cells, keepouts, fences, gaps):
        self.core = core
        self.columns = int(np.ceil((core[2] - core[0]) / BIN_UM))
        self.rows = int(np.ceil((core[3] - core[1]) / BIN_UM))
        column = np.clip(((cells[:, 0] - core[0]) // BIN_UM).astype(int), 0, self.columns - 1)
        row = np.clip(((cells[:, 1] - core[1]) // BIN_UM).astype(int), 0, self.rows - 1)
        self.logic = np.zeros((self.rows, self.columns))
        np.add.at(self.logic, (row, column), cells[:, 2])
        self.occupied = self.logic > 0
        rows, columns = np.indices(self.logic.shape)
        self.x = core[0] + (columns + 0.5) * BIN_UM
        self.y = core[1] + (rows + 0.5) * BIN_UM
        free = self.inside(core, -KEEP_UM)
        for box in keepouts:
            free &= ~self.inside(box, KEEP_UM)
        for box in fences:
            free &= self.inside(box, -KEEP_UM) | ~self.inside(box, KEEP_UM)
        flop = np.zeros(self.logic.shape, bool)
        for low, high, y in gaps:
            row = int((y - core[1]) // BIN_UM)
            first = int((low - core[0]) // BIN_UM)
            last = int((high - core[0]) // BIN_UM)
            flop[row, first:last + 1] = True
        # A site may also lie in a free area beside the logic, which serves
        # cells that crowd a pin edge.
        span = int(NEAR_UM // BIN_UM)
        offsets = np.arange(-span, span + 1) * BIN_UM
        kernel = (offsets[:, None] ** 2 + offsets[None, :] ** 2 <= NEAR_UM ** 2).astype(float)
        near = convolve(self.occupied.astype(float), kernel) > 0
        self.usable = near & free & flop
        if not self.usable.any():
            sys.exit("spares_plan: no bin with logic lies clear of the keep-outs")
        self.usable_points = np.column_stack([self.x[self.usable], self.y[self.usable]])

    def inside(self, box, margin):
        """Bins whose centre lies in box grown by margin."""
        x1, y1, x2, y2 = box
        return (self.x > x1 - margin) & (self.x < x2 + margin) & (self.y > y1 - margin) & (self.y < y2 + margin)

    def nearest_usable(self, point):
        return tuple(self.usable_points[np.argmin(((self.usable_points - point) ** 2).sum(axis=1))])

    def disc(self, site, radius):
        return (self.x - site[0]) ** 2 + (self.y - site[1]) ** 2 <= radius ** 2


def cover(grid, radius, offset):
    """Sites on a hexagonal lattice, mended where snapping left logic bare
    and pruned where a site covers nothing alone."""
    pitch_x, pitch_y = np.sqrt(3) * radius, 1.5 * radius
    core = grid.core
    sites = []
    row = 0
    y = core[1] + offset[1] * pitch_y
    while y < core[3] + pitch_y:
        x = core[0] + (offset[0] + 0.5 * (row % 2)) * pitch_x
        while x < core[2] + pitch_x:
            if (grid.occupied & grid.disc((x, y), radius)).any():
                sites.append(grid.nearest_usable((x, y)))
            x += pitch_x
        y += pitch_y
        row += 1
    sites = list(dict.fromkeys(sites))

    count = np.zeros(grid.logic.shape, int)
    for site in sites:
        count += grid.disc(site, radius)
    span = int(radius // BIN_UM)
    offsets = np.arange(-span, span + 1) * BIN_UM
    kernel = (offsets[:, None] ** 2 + offsets[None, :] ** 2 <= radius ** 2).astype(float)
    while (grid.occupied & (count == 0)).any():
        scores = np.where(grid.usable, convolve((grid.occupied & (count == 0)).astype(float), kernel), -1.0)
        row, column = np.unravel_index(np.argmax(scores), scores.shape)
        if scores[row, column] < 1:
            bare = np.argwhere(grid.occupied & (count == 0))[0]
            sys.exit(f"spares_plan: logic at {grid.x[tuple(bare)]:.1f} {grid.y[tuple(bare)]:.1f} um has no usable site "
                     f"within {radius:.1f} um")
        site = (grid.x[row, column], grid.y[row, column])
        sites.append(site)
        count += grid.disc(site, radius)

    for site in sorted(sites, key=lambda site: (grid.logic * grid.disc(site, radius)).sum()):
        disc = grid.disc(site, radius)
        if np.all(count[disc & grid.occupied] >= 2):
            count -= disc
            sites.remove(site)
    return sites


def split_busiest(points, weights, sites, usable):
    """One more site, in the region of the site that serves the most logic.

    Every bin belongs to its nearest site. The new site starts on the bin of
    the busiest region that is heaviest for its distance to that site, and a
    few weighted k-means rounds between the two move the new one only.
    """
    centres = np.array(sites, float)
    nearest = np.argmin(((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2), axis=1)
    busiest = np.argmax(np.bincount(nearest, weights=weights, minlength=len(centres)))
    region, mass = points[nearest == busiest], weights[nearest == busiest]
    old = centres[busiest]
    new = region[np.argmax(mass * ((region - old) ** 2).sum(axis=1))]
    for _ in range(10):
        mine = ((region - new) ** 2).sum(axis=1) < ((region - old) ** 2).sum(axis=1)
        if mass[mine].sum() > 0:
            new = np.average(region[mine], axis=0, weights=mass[mine])
    return usable(new)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logic", required=True, help="core, keep-outs, fences, flop gaps and logic cells, in um, from the stage")
    parser.add_argument("--clusters", type=int, required=True, help="clusters in all")
    parser.add_argument("--reach", type=float, required=True, help="planned distance from a site to the logic it covers, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    core, cells, keepouts, fences, gaps = read_logic(args.logic)
    grid = Grid(core, cells, keepouts, fences, gaps)

    # Coverage. A cell lies within half a bin diagonal of its bin's centre,
    # so the disc is cut by that much. The lattice offset that needs the
    # fewest sites is kept.
    radius = args.reach - BIN_UM / np.sqrt(2)
    steps = np.arange(LATTICE_OFFSETS) / LATTICE_OFFSETS
    covering = min((cover(grid, radius, (dx, dy)) for dx in steps for dy in steps), key=len)
    if len(covering) > args.clusters:
        sys.exit(f"spares_plan: coverage needs {len(covering)} clusters, more than the {args.clusters} asked for")

    # Density. Each extra site splits the region of the busiest one, so
    # that every cluster ends up serving about the same logic area.
    points = np.column_stack([grid.x[grid.occupied], grid.y[grid.occupied]])
    weights = grid.logic[grid.occupied]
    sites = list(covering)
    while len(sites) < args.clusters:
        site = split_busiest(points, weights, sites, grid.nearest_usable)
        if site in sites:
            sys.exit(f"spares_plan: site {site[0]:.1f} {site[1]:.1f} planned twice")
        sites.append(site)

    # Clusters are numbered west to east.
    sites.sort()
    with open(args.out, "w") as handle:
        for site in sites:
            handle.write(f"{site[0]:.2f} {site[1]:.2f}\n")
    print(f"spares_plan: {len(sites)} sites, {len(covering)} for coverage and {len(sites) - len(covering)} by density")


if __name__ == "__main__":
    main()
