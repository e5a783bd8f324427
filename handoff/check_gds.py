"""Read-back of the hand-off GDS: one top cell, beam_selector, as large as the die."""

import sys

import klayout.db


def main():
    path, die = sys.argv[1], [float(value) for value in sys.argv[2].split()]
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL: {path} cannot be read: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["beam_selector"]:
        print(f"FAIL: {path} has the top cells {tops}, not beam_selector alone")
        return 1
    box = layout.top_cell().dbbox()
    found = [box.left, box.bottom, box.right, box.top]
    if any(abs(edge - expected) > 0.001 for edge, expected in zip(found, die)):
        print(f"FAIL: {path} spans {found}, the die {die}")
        return 1
    print(f"GDS: top cell beam_selector, {box.width():.3f} by {box.height():.3f} um, "
          f"{layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
