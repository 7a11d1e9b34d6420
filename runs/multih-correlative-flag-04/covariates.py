#!/usr/bin/env python3
"""Window picks of metric growth less a fitted share of timing-blind statistics of the same window.

Reads the per-window lines of ``multih_search_statistics --dump`` (seed,
window, timing error, then the statistics in the tool's order).
"""
import sys

import numpy as np

NAMES = ["residual", "misses", "growth", "margin", "agreement", "coherence", "product", "energy",
         "timing error", "largest", "coherent growth", "coherent confirm", "plain growth"]
INDEX = {name: k for k, name in enumerate(NAMES)}
WINDOWS = 12

CASES = [
    ("residual", []),
    ("coherent confirm", []),
    ("coherent growth", []),
    ("coherent growth", ["largest"]),
    ("coherent growth", ["product"]),
    ("coherent growth", ["product", "largest", "energy"]),
    ("plain growth", []),
    ("plain growth", ["product"]),
    ("plain growth", ["product", "largest", "energy"]),
    ("growth", ["product", "largest", "energy"]),
]


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: covariates.py DUMP...")
    for name in sys.argv[1:]:
        try:
            data = np.loadtxt(name)
        except ValueError as error:
            sys.exit(f"covariates: {name}: {error}")
        if data.ndim != 2 or data.shape[1] != 3 + len(NAMES) or len(data) % WINDOWS:
            sys.exit(f"covariates: {name} is not a dump of {len(NAMES)} statistics in searches of {WINDOWS} windows")
        searches = len(data) // WINDOWS
        data = data.reshape(searches, WINDOWS, -1)
        nearest = np.abs(data[:, :, 2]).argmin(1)
        values = data[:, :, 3:]
        others = np.ones((searches, WINDOWS), bool)
        others[np.arange(searches), nearest] = False
        print(f"{name}: {searches} searches, nearest window picked by")
        for target, covariates in CASES:
            # The residual is best when least
            score = values[:, :, INDEX[target]] * (-1.0 if target == "residual" else 1.0)
            if covariates:
                # Least squares over the windows that are not the nearest
                design = np.stack([values[:, :, INDEX[c]] for c in covariates] + [np.ones((searches, WINDOWS))], -1)
                weights = np.linalg.lstsq(design[others], score[others], rcond=None)[0]
                score = score - design @ weights
            right = int((score.argmax(1) == nearest).sum())
            print(f"  {target:16s} less {', '.join(covariates) or 'nothing':28s} {right:4d}")


if __name__ == "__main__":
    main()
