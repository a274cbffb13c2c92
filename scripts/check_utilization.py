# ==========================================================================
# check_utilization.py: tile utilization and fabric channel widths
# ==========================================================================

import argparse

import check_report
import layout_files

TURNED = {"E", "W", "FE", "FW"}


# Standard cells and taps over the core, the rows' bounding box, as the
# flow counts it. Fill and decap are left out.
def tile_utilization(report, path, lef, target, tolerance):
    layout = layout_files.read_def(path, lef)
    groups = layout_files.cells_of(layout, lef)
    if groups["macro"]:
        raise check_report.CannotRun(f"{path}: the tile holds a block, {groups['macro'][0][0].name}")

    left, bottom, right, top = layout.core()
    core_area = layout.microns(right - left) * layout.microns(top - bottom)
    cell_area = sum(macro.area for _, macro in groups["cell"])
    tap_area = sum(macro.area for _, macro in groups["tap"])
    utilization = 100.0 * (cell_area + tap_area) / core_area

    report.figure("tile_core_area_um2", f"{core_area:.1f}")
    report.figure("tile_cell_area_um2", f"{cell_area:.1f}")
    report.figure("tile_tap_area_um2", f"{tap_area:.1f}")
    report.figure("tile_utilization_pct", f"{utilization:.2f}")
    report.figure("tile_target_pct", f"{target:g}")
    report.require(abs(utilization - target) <= tolerance,
                   f"tile utilization {utilization:.2f}% lies outside {target:g} +/- {tolerance:g}%")


# The tiles must form a full array, and each gap between neighbours, across
# and up, must lie between 0 and the largest channel.
def fabric_channels(report, path, lef, master, columns, rows, max_channel):
    layout = layout_files.read_def(path, lef)
    block = lef.macros.get(master)
    if block is None:
        raise check_report.CannotRun(f"no LEF macro {master}")
    tiles = [item for item in layout.components if item.master == master]
    if len(tiles) != columns * rows:
        raise check_report.CannotRun(f"{path}: {len(tiles)} instances of {master}, not {columns * rows}")
    unplaced = [item.name for item in tiles if item.x is None]
    if unplaced:
        raise check_report.CannotRun(f"{path}: {unplaced[0]} is not placed")

    # Outlines in um, by the array's column and row
    xs = sorted({item.x for item in tiles})
    ys = sorted({item.y for item in tiles})
    if len(xs) != columns or len(ys) != rows:
        report.require(False, f"the tiles stand in {len(xs)} columns and {len(ys)} rows, "
                              f"not a {columns} by {rows} array")
        return
    outline = {}
    for item in tiles:
        width, height = block.width, block.height
        if item.orientation in TURNED:
            width, height = height, width
        x, y = layout.microns(item.x), layout.microns(item.y)
        outline[xs.index(item.x), ys.index(item.y)] = (item.name, x, y, x + width, y + height)

    across = []
    for row in range(rows):
        for column in range(columns - 1):
            across.append((outline[column + 1, row][1] - outline[column, row][3],
                           outline[column, row][0], outline[column + 1, row][0]))
    up = []
    for column in range(columns):
        for row in range(rows - 1):
            up.append((outline[column, row + 1][2] - outline[column, row][4],
                       outline[column, row][0], outline[column, row + 1][0]))

    for direction, gaps in (("across", across), ("up", up)):
        widest = max(gaps)
        narrowest = min(gaps)
        report.figure(f"channel_{direction}_max_um", f"{widest[0]:.3f}")
        report.figure(f"channel_{direction}_min_um", f"{narrowest[0]:.3f}")
        report.require(widest[0] <= max_channel + 1e-6,
                       f"the channel between {widest[1]} and {widest[2]} is {widest[0]:.3f} um, "
                       f"over {max_channel:g} um")
        report.require(narrowest[0] >= 0,
                       f"{narrowest[1]} and {narrowest[2]} overlap by {-narrowest[0]:.3f} um")
    report.figure("channel_limit_um", f"{max_channel:g}")


def main():
    parser = argparse.ArgumentParser(description="The tile's routed utilization, and the channels between the "
                                                 "fabric's tiles.")
    parser.add_argument("--tile-def", required=True, help="the tile's final DEF")
    parser.add_argument("--fabric-def", required=True, help="the fabric's final DEF")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="technology and cell LEF files, and the tile's LEF that the fabric was made with")
    parser.add_argument("--tile-master", default="tile")
    parser.add_argument("--target", type=float, default=52.0, help="tile utilization, in percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="in percentage points")
    parser.add_argument("--columns", type=int, default=4)
    parser.add_argument("--rows", type=int, default=2)
    parser.add_argument("--max-channel", type=float, default=10.0, help="in um")
    parser.add_argument("--out", required=True, help="figures as key value lines")
    arguments = parser.parse_args()

    def body(report):
        lef = layout_files.read_lef(layout_files.lef_paths(arguments.lef))
        tile_utilization(report, arguments.tile_def, lef, arguments.target, arguments.tolerance)
        fabric_channels(report, arguments.fabric_def, lef, arguments.tile_master,
                        arguments.columns, arguments.rows, arguments.max_channel)

    check_report.run("utilization", arguments.out, body)


if __name__ == "__main__":
    main()
