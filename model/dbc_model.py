#!/usr/bin/env python3
# ============================================================================
# dbc_model.py : bit-exact DBSCAN reference model
# ============================================================================

import argparse
import sys
from collections import deque
from pathlib import Path

import numpy as np

# ----------------------------------------------------------------------------
# Engine constants
# ----------------------------------------------------------------------------

MAX_DETECTIONS = 1024
TILE_ROWS      = 256
MATRIX_FILL    = 32
EPSILON_MASK   = (1 << 26) - 1
MIN_MASK       = (1 << 11) - 1
SATURATION     = 255

RESET_EPSILON  = 0x0000_0400
RESET_WEIGHTS  = 0x0101_0101
RESET_MINIMUM  = 4


# ----------------------------------------------------------------------------
# Record fields
# ----------------------------------------------------------------------------

def axes(records):
    """Signed range, azimuth, elevation and Doppler columns of 64-bit records."""
    words = np.asarray(records, dtype=np.uint64)
    columns = []
    for axis in range(4):
        field = ((words >> np.uint64(16 * axis)) & np.uint64(0xFFFF)).astype(np.int64)
        field = np.where(field >= 0x8000, field - 0x10000, field)
        columns.append(field)
    return np.stack(columns, axis=1)


def pack(range_, azimuth, elevation, doppler):
    word = 0
    for axis, value in enumerate((range_, azimuth, elevation, doppler)):
        if not -0x8000 <= value <= 0x7FFF:
            raise ValueError(f"axis value {value} is outside 16 bits")
        word |= (value & 0xFFFF) << (16 * axis)
    return word


def weight_list(weights):
    return [(weights >> (8 * axis)) & 0xFF for axis in range(4)]


# ----------------------------------------------------------------------------
# Distance and adjacency
# ----------------------------------------------------------------------------

def distance_matrix(records, weights):
    points = axes(records)
    total = np.zeros((len(points), len(points)), dtype=np.int64)
    for axis, weight in enumerate(weight_list(weights)):
        # The 17-bit difference of two 16-bit fields is exact in int64.
        column = points[:, axis]
        magnitude = np.abs(column[:, None] - column[None, :])
        magnitude = np.minimum(magnitude, SATURATION)
        total += weight * magnitude * magnitude
    return total


def adjacency(records, epsilon, weights):
    return distance_matrix(records, weights) <= (epsilon & EPSILON_MASK)


# ----------------------------------------------------------------------------
# Clustering
# ----------------------------------------------------------------------------

def cluster(records, epsilon, weights, min_neighbors):
    """Labels (0 is noise) and the cluster count of one frame."""
    count = len(records)
    if count == 0:
        return np.zeros(0, dtype=np.int64), 0
    adjacent = adjacency(records, epsilon, weights)
    core = adjacent.sum(axis=1) >= (min_neighbors & MIN_MASK)
    labels = np.zeros(count, dtype=np.int64)
    clusters = 0

    for seed in range(count):
        if not core[seed] or labels[seed]:
            continue
        clusters += 1
        labels[seed] = clusters
        queue = deque([seed])
        while queue:
            point = queue.popleft()
            for neighbor in np.flatnonzero(adjacent[point]):
                if labels[neighbor]:
                    continue
                labels[neighbor] = clusters
                if core[neighbor]:
                    queue.append(neighbor)

    return labels, clusters


def cluster_by_components(records, epsilon, weights, min_neighbors):
    """Same result found another way, to cross-check cluster()."""
    count = len(records)
    adjacent = adjacency(records, epsilon, weights)
    core = adjacent.sum(axis=1) >= (min_neighbors & MIN_MASK)
    parent = list(range(count))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    core_index = np.flatnonzero(core)
    for first in core_index:
        for second in core_index[adjacent[first, core_index]]:
            low, high = sorted((root(first), root(second)))
            parent[high] = low

    # Components are numbered by their lowest core index, and a border point
    # joins the lowest-numbered component among its core neighbors.
    number = {}
    for point in core_index:
        number.setdefault(root(point), len(number) + 1)
    labels = np.zeros(count, dtype=np.int64)
    for point in range(count):
        if core[point]:
            labels[point] = number[root(point)]
            continue
        reached = [number[root(other)] for other in core_index[adjacent[point, core_index]]]
        if reached:
            labels[point] = min(reached)
    return labels, len(number)


# ----------------------------------------------------------------------------
# Matrix timing
# ----------------------------------------------------------------------------

def matrix_passes(detections, lanes):
    return -(-min(detections, TILE_ROWS) // lanes)


def matrix_cycle_bounds(detections, lanes):
    minimum = matrix_passes(detections, lanes) * detections
    return minimum, minimum + MATRIX_FILL


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_case(path):
    """Configuration and records of a case file.

    Lines hold 'epsilon', 'weights' or 'min_neighbors' with a value, or one
    record of 16 hex digits. Text after '#' is ignored.
    """
    settings = {"epsilon": RESET_EPSILON, "weights": RESET_WEIGHTS,
                "min_neighbors": RESET_MINIMUM}
    records = []
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] in settings:
            settings[words[0]] = int(words[1], 0)
        else:
            records.append(int(words[0], 16))
    return settings, records


def write_labels(path, labels):
    text = "".join(f"{label:04x}\n" for label in labels)
    if path == "-":
        sys.stdout.write(text)
    else:
        Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Expected labels of one frame.")
    parser.add_argument("case", help="case file: settings and hex records")
    parser.add_argument("-o", "--output", default="-", help="labels file, one hex label a line")
    parser.add_argument("--lanes", type=int, default=4, help="lanes in each tile")
    options = parser.parse_args()

    settings, records = read_case(options.case)
    kept = records[:MAX_DETECTIONS]
    labels, clusters = cluster(kept, settings["epsilon"], settings["weights"],
                               settings["min_neighbors"])
    write_labels(options.output, labels)

    low, high = matrix_cycle_bounds(len(kept), options.lanes)
    print(f"detections {len(kept)} clusters {clusters} "
          f"passes {matrix_passes(len(kept), options.lanes)} "
          f"matrix_cycles {low} to {high}", file=sys.stderr)


if __name__ == "__main__":
    main()
