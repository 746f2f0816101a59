#!/usr/bin/env python3
"""Cells as placed, four partitions and the top"""

import json
import sys
from pathlib import Path


def placed_cells(report_dir, level):
    path = Path(report_dir) / level / "report.json"
    if not path.is_file():
        raise LookupError(f"no sign-off report {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    if not isinstance(figures.get("placed_cells"), int):
        raise LookupError(f"{path} gives no placed_cells figure")
    return figures["placed_cells"]


def main():
    if len(sys.argv) != 4:
        print("usage: check_cell_count.py SIGNOFF_DIR PARTITIONS MAX_CELLS")
        print("CHECK ERROR: wrong arguments")
        return 2
    report_dir, partitions, limit = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])

    # Read the figure that sign-off measured at each level
    try:
        part = placed_cells(report_dir, "gemv_part")
        top = placed_cells(report_dir, "gemv_top")
    except (LookupError, ValueError) as error:
        print(f"CHECK ERROR: {error}")
        return 2
    total = partitions * part + top
    print(f"cells as placed: gemv_part {part} x {partitions}, gemv_top {top}, total {total}, limit {limit}")

    if total > limit:
        print(f"MISS cells as placed {total} over {limit}")
        print("CHECK FAIL cell count")
        return 1
    print("CHECK PASS cell count")
    return 0


if __name__ == "__main__":
    sys.exit(main())
